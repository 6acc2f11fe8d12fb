r04: own checks on the routed slice and top
===========================================

The sign-off command judges each level on its own. The project's own checks cover what it does not measure: timing across the slice boundary, the scan chains, the IR drop at the sensor's supply pins, the idle power ratio and the SLVT share. Each is a make target, and ``make signoff`` (``scripts/signoff.sh``) runs them after a whole sign-off of both levels. They were run here one at a time on the final layouts of both levels as built at commit 2d25096, outside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
     - Result
   * - ``make flat-timing``
     - final netlists of both levels, each level's SPEF (the slice's once for each instance), the top's SDC of each mode
     - no negative slack at SS or FF
     - pass, +32.5 ps setup, +10.8 ps hold
   * - ``make scan-shift``
     - routed netlists of the slice alone and of the top with the slices linked
     - every bit out as shifted in
     - pass, 8 and 37 chains
   * - ``make reset-xcheck``
     - RTL of the top
     - no control output unknown after reset
     - pass, 251 checks
   * - ``make sensor-ir``
     - ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the top's whole sign-off run, the sensor LEF and the top's final DEF
     - 1% of 0.63 V
     - fails at first, the top's whole run has no IR result; pass after f3f3989, 0.505% VDD and 0.613% VSS (see below)
   * - ``make idle-power``
     - the sign-off's power check in the load and idle windows of the workload run, at SS
     - idle at most 15% of full load
     - fails at first, the top's power check stops on an error; pass after f3f3989, 10.0% (see below)
   * - ``make slvt-share``
     - final netlists of both levels
     - 32% of cells
     - pass, 3.58% over the engine

Flat timing
-----------

The top's final netlist is linked with the slice's, and the slice's SPEF is read once for each of ``u_slice0`` to ``u_slice3`` with ``-path``. Each mode and corner is one session. The sign-off's extraction of each level comes from a run on an earlier layout, so both levels were read with the flow's extraction (``12_finish.spef`` and ``14_finish.spef``). The table printed beside the flat figures marks those earlier runs' figures as old. A loaded net without parasitics, an unclocked register or a slice port with no timed path fails the check.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup across a slice boundary (ps)
     - Worst hold across a slice boundary (ps)
   * - func, SS
     - +32.5
     - +30.1
     - +32.5
     - +104.6
   * - func, FF
     - +230.8
     - +10.8
     - +449.5
     - +43.5
   * - shift, SS
     - +202.5
     - +30.1
     - +9091.5
     - +104.6
   * - shift, FF
     - +538.9
     - +10.8
     - +9508.5
     - +43.5

::

   func SS (ps)                             flat      mre_slice        mre_top
   worst setup slack                        32.5     23.7 (old)     38.0 (old)
   worst hold slack                         30.1     38.5 (old)     39.7 (old)
   worst setup path:     32.5 ps  u_slice2/u_registers.cfg_ack$_SDFF_PP0_/QN -> u_reg_core.cmd_rdata[7]$_DFFE_PP_/D
   u_slice2 into   hold      43.5 ps  u_ingress.send_valid[2]$_DFF_P_/QN -> u_slice2/u_ingress.write_pointer[0]$_SDFFE_PP0P_/D
   FLAT TIMING PASS: func and shift at SS and FF

The worst flat path at SS crosses the boundary, from a slice's ``cfg_ack`` into the spine's read data register. Its 32.5 ps is 5.5 ps below the top's own figure from its earlier run, in which the slice is timed by its Liberty view. Hold at FF is 10.8 ps, on a spine path. Paths through the SRAMs use their typical-only views with the 10% derate, so their slacks are estimates. None of the paths above passes an SRAM.

The first version of the script left some clocks ideal, because the constraints do not propagate them. It now propagates every clock after reading the constraints, as the sign-off does. All figures here are from that version.

The same check was also run on an earlier build of the top after detailed routing, before its ECO and fill, with a netlist written from that database. It failed on the top's own port paths, which pass on the final layouts. The cause was not traced:

::

   worst setup path:   -177.8 ps  in_desc[78] -> u_ingress.head_desc[76]$_DFFE_PP_/D
   worst hold path:     -15.1 ps  u_egress.u_port1.main_desc[180]$_DFFE_PP_/QN -> eg1_desc[180]
   FLAT TIMING FAIL: func SS

.. list-table::
   :header-rows: 1

   * - func, SS (ps)
     - Earlier top after detailed routing
     - Final layouts at 2d25096
   * - worst setup
     - -177.8
     - +32.5
   * - setup TNS
     - -9521.7
     - 0
   * - worst hold
     - -15.1
     - +30.1
   * - worst setup across a boundary
     - +43.8
     - +32.5
   * - worst hold across a boundary
     - +65.1
     - +104.6

Note that the port budgets count from the mean clock arrival, which the flat run takes over the slices' registers as well as the spine's, so a port path in the flat run can differ from the top's own run.

Scan shift
----------

The chains are traced from each ``scan_out`` back through buffers, inverters and scan flops to the ``scan_in`` of the same index, and at the top through the slices' own chains. Every scan flop must be on exactly one chain. The simulator then shifts a random pattern twice the longest chain long through every chain at 100 MHz, with ``scan_en`` and ``test_mode`` high and both clock ports driven, and compares every ``scan_out`` bit after the chain's length is reached. The kit's combinational cell models are read from the platform. The scan flops, plain flops and clock gates are modelled with nonblocking updates, because the kit's models update in the same region as the clock tree's buffers and race against them without delays.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Inversion
     - Bits checked a chain
     - Errors
   * - ``mre_slice``
     - 8
     - 591
     - odd
     - 607
     - 0
   * - ``mre_top``, slice chains 0 to 31
     - 32
     - 591
     - odd
     - 2,383
     - 0
   * - ``mre_top``, spine ``clk`` chains 32 to 35
     - 4
     - 1,479
     - odd
     - 1,495
     - 0
   * - ``mre_top``, ``reg_clk`` chain 36
     - 1
     - 83
     - odd
     - 2,891
     - 0

Every chain holds an odd number of SDFH flops, which have only QN, and no inverter lies between them, so every chain inverts.

Power and IR drop
-----------------

The idle ratio uses the sign-off's power check, run with ``--only power`` into ``build/checks/idle_power`` once for each window, with ``[power] from_ns`` and ``to_ns`` set to the figures that the workload run prints (``load_from_ns`` and so on). Only standard cells are counted, so the SRAMs and the sensor are left out. The slice's run takes ``u_slice0`` of the top's workload, and the four slices are counted at its power.

.. list-table::
   :header-rows: 1

   * - Level
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - ``mre_slice``
     - 5.647
     - 0.184
     - 3.3%
   * - ``mre_top`` spine, estimate
     - 7.374
     - 2.260
     - 30.6%
   * - engine, estimate
     - 29.96
     - 3.00
     - 10.0%

The top's power check ends in an error, here and in the top's whole run, so the check fails:

::

   ERROR power        0 of 1 items passed, 191 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

The top's limits give ``macro_mw`` for the three SRAMs, which are macros of the slice and not of the top. The spine figures above are read from the power table that the check wrote before it stopped, with the windows applied, so they are estimates. They show that the spine's clock tree leaves on ``clk`` take 1.23 mW of the spine's 2.26 mW when idle. The engine stays under 15% because the slices' clocks stop when idle, while the spine alone is at 31%.

The sensor-pin IR drop needs the ``ir`` folder of the top's whole run, and the same power error stopped the top's IR check there. The slice's last whole run has no IR result either, because its bench did not build then. The pin matching was tried on the slice's earlier IR run, on the group table SRAM (``u_group_table.u_macro``). The analysis reports one node for each of its supply pins, on its M4 pin strips but labelled M1, so the script takes an instance's own rows by location alone:

::

   sensor ir: the analysis gives u_group_table.u_macro VDD on M1 at (104.708, 107.568): 0.629235 V
   VDD        1     0.629235      0.765     0.121%       0.263%

SLVT share
----------

Fill, decap and tap cells and macros are not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
   * - ``mre_slice``
     - 17,640
     - 585
     - 3.32%
   * - ``mre_top`` spine
     - 20,813
     - 928
     - 4.46%
   * - engine (four slices and the spine)
     - 91,373
     - 3,268
     - 3.58%

Failing inputs
--------------

Each script was run once on a bad input, made as a scratch copy under ``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Last lines printed
   * - ``scan-shift``
     - slice netlist with ``SE`` of ``u_ingress.count[1]`` tied to 0
     - ``chain 1 after edge 591: scan_out x, expected 0``, ``SCAN SHIFT FAIL: mre_slice, 1 of 8 chains failed``
   * - ``flat-timing``
     - the placed top, before its clock tree, with no parasitics
     - ``15402 loaded nets have no parasitics``, ``setup slack is -2263.4 ps``, ``FLAT TIMING FAIL: func SS``
   * - ``sensor-ir``
     - voltage files with the sensor's VDD pin nodes at 0.6201 V
     - ``VDD drop at the sensor is 1.571%, over 1.0%``, ``SENSOR IR FAIL``
   * - ``idle-power``
     - the slice's idle power table with every standard cell's power ten times higher
     - ``mre_slice: idle power is 28.7% of full load, over 15%``, ``IDLE POWER FAIL``
   * - ``slvt-share``
     - slice netlist with every RVT logic cell renamed to its SLVT twin
     - ``mre_slice: SLVT share 88.88% is over 32%``, ``SLVT SHARE FAIL``

A missing input fails each of them too. The sensor check prints ``SENSOR IR FAIL`` on the current builds because the top's whole run is missing.

Not run
-------

``make signoff`` was not run. The whole runs of both levels were made on earlier layouts than the one checked here, so flat timing used the flow's extraction of both levels instead of the sign-off's. The sensor-pin IR drop was not measured. The engine's idle ratio rests on a power check that stopped on an error, and stays open until the top's limits let the top's power and IR checks run.

Sensor-pin drop and idle power
------------------------------

The top's power and drop checks stop in the sign-off configuration, because the locked limits give each fakeram 2 mW at the top, where the SRAMs lie only inside the hardened slices (``power.macro_mw: fakeram7_256x32 must be a macro of the layout``). From commit ``f3f3989`` on, ``make top-power`` writes a copy of the configuration without those three entries (``scripts/top_power_config.py``) and runs the sign-off's power and drop checks on it with their own output folder. The slices count with the 24.91 mW of their own run, which holds their SRAMs' power. The sign-off item itself stays open in ``signoff/pending``.

The drop analysis ties the sensor's current to one node at the sensor's centre, labelled with its instance name, and puts no node on its M5 pin shapes. ``scripts/sensor_ir.py`` then takes that row for the pins and says so.

::

   VDD        1     0.626820      3.180     0.505%       0.143%
   VSS        1     0.003862      3.862     0.613%       0.122%
   SENSOR IR PASS: worst drop at the sensor pins 0.613% of 0.63 V, limit 1.0%

The same run gives 2.36% on VDD and 2.60% on VSS over the whole top, against its 1.8% share, worst inside ``u_slice3`` and ``u_slice0``. That miss is recorded in ``r05-top-grid``.

``make idle-power`` runs the sign-off's power check in the workload run's load window (33,345 to 36,171 ns) and idle window (46,405 to 48,289 ns), at SS, for each level. The four slices count at ``u_slice0``'s power.

::

   level         load (mW)    idle (mW)    ratio
   mre_slice         5.647        0.184     3.3%
   mre_top           7.374        2.260    30.7%
   engine           29.960        2.995    10.0%
   IDLE POWER PASS: engine idle power 10.0% of full load, limit 15%

The spine alone idles at 30.7% of its load power, because its clock tree keeps running (1.23 mW of its 2.26 mW idle). The engine meets its 15% because the slices' root gates stop their clocks. Both figures rest on the typical-only SRAM views and are estimates.
