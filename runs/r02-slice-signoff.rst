r02: first sign-off of the routed slice
=======================================

The routed slice was signed off twice in whole with ``signoff run signoff/mre_slice.toml -j 8`` (about 8 minutes each), with a timing run (``--only slack,electrical,clocks,sdc,constrained,exceptions``) after each layout between them. Neither whole run is signed off. The layout of the second run is the one in ``r02-slice-route`` and ``r02-slice-clock-tree``.

.. image:: r02_slice_routed.png
   :width: 400

First run
---------

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_req, in_valid, out_credit, wake
   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error: tb/mre_tb_tests.svh:1138:5: Package/class for ':: reference' not found: 'tsensor_stim_pkg'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mre_slice: run once with --record, and commit it
   SIGNOFF FAIL mre_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, electrical, record

Coverage, mutants, gate simulation, power and IR drop all stopped on the bench, which does not build from ``designs/mre_slice.json``: the bench sets the sensor model's stimulus (``tsensor_stim_pkg``), and the slice's bench list names neither ``views/tsensor_stim_pkg.sv`` nor ``views/tsensor.sv``. Placement, routing, DRC (0 markers beyond the stock ones), LVS, grid, equivalence, clocks and slack passed. Hold in shift mode passed by only 0.5 ps at FF.

Fixes
-----

Ports. Repair had left some ports wired straight to gates, so detailed placement now puts a kept BUFx4 at every port that meets logic (198 of them), before the placement repair.

Shift-mode hold. The flow repaired hold in functional mode alone, with ``scan_en`` held at 0 and 20 ps of minimum input delay. After the tree the scan enable is now left free, so that the shift paths into the scan inputs are repaired too, and the ECO repairs hold a second time with the shift constraints read, whose inputs have no minimum delay. The timing run between the two fixes showed the second cause:

::

   FAIL  slack        33 of 36 items passed
           fail hold/shift/FF: -0.004876 ns (at least 0), in_desc[4] to u_ingress.entries[0][4]$_DFFE_PP_/D; 1 of 10787 endpoints miss

The ECO's second pass added 335 hold buffers, and the next timing run passed every item.

Second run
----------

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL mre_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (ns)
     - 0.044
     - 0.024
   * - hold slack (ns)
     - 0.0005 (shift, FF)
     - 0.014 (FF)
   * - clock latency at SS (ns)
     - 0.274
     - 0.257
   * - clock skew (ns)
     - 0.022
     - 0.034
   * - port skew (ns)
     - 0.011
     - 0.021
   * - clock slew (ps)
     - 21.2
     - 21.6
   * - placed cells
     - 16,518
     - 17,700
   * - utilization (%)
     - 52.8
     - 53.5
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - items failed
     - 8
     - 7

The RTL changed between the runs (4,650 to 4,728 registers), so the two columns are different netlists. The second run's remaining failures are the bench list and the missing row in ``runs/signoff.csv``.

Bench list
----------

A scratch copy of the configuration under ``build/``, whose bench list also names ``views/tsensor_stim_pkg.sv`` and ``views/tsensor.sv`` after ``rtl/mre_top.sv``, was run on the second layout with ``--only bench`` (2 egress copies a cycle, the first copy after 11 cycles) and then ``--only power,ir,gatesim,coverage,mutants``:

::

   PASS  bench        15 of 15 items passed, 46 s
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The slice draws 24.9 mW at SS in the workload, 23.7 mW of it in the SRAMs, and its static drop is 0.27% (1.7 mV) against the slice's 0.7%. The power and drop rest on the typical-only SRAM views and are estimates. The five mutants that survive are in the testbench's reach, not the layout's: the root gate's enable stuck at 1, the rewriter's ``busy`` term ``!queue_empty`` stuck at 0, an address bit of the walker's ``context_group`` read in ``context_blocked``, ``list_drain`` inverted in the walker's ``pending_drain``, and the rewriter's ``queue_valid`` clear stuck at 1.

Not run
-------

Flat timing across both levels was not run, and the top has not yet read the routed views in ``build/mre_slice/handoff/``.
