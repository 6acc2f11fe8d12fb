r09: clean make signoff of both levels
======================================

``make signoff THREADS=8`` ran once from a clean clone of commit ``676b81a`` with ``build/`` a new, empty folder. It built both levels from their sources to GDS, ran the whole sign-off of ``mre_slice`` and then of ``mre_top`` with ``--record``, then every own check, and built and read back the hand-off views. It started at 06:51 and took 6,903 s (1 h 55 min) with 8 threads for the tools and 3 for the own checks, beside other runs on the 15 cores. Two earlier starts were stopped: one to add the release bars to the whole runs (``5382ea3``), and one (``ee9221a``) whose whole runs stopped at once, because the sign-off refuses ``--release`` together with ``--record``.

::

   SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels are signed off. ``signoff/pending`` is empty. The lock check had nothing to compare in the clean clone, which lies outside the project's folder (the sign-off found no lock folder beside it), so the locked limits were compared by ``signoff lock`` in the project itself (``LOCK PASS``) and by CI. Both levels meet their outline goals (``die_area_um2`` 20,457.7 of 20,458 and 104,636.3 of 104,637 um2). The recorded figures are in ``runs/signoff.csv``.

.. image:: r09_top_final.png
   :width: 700

The picture shows the routed top, with the slices as their abstracts and the M7 straps across them.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mre_slice``
     - ``mre_top``
   * - setup slack at SS (func)
     - +46.8 ps
     - +10.1 ps
   * - hold slack at FF (func)
     - +12.2 ps
     - +8.4 ps
   * - placed cells
     - 17,640
     - 19,200 (spine, 984 hold buffers)
   * - cell area
     - 3,158 um2
     - 3,721 um2
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS
     - 0.22% and 0.22% (fed at the top's M7 crossings)
     - 0.84% and 0.80%
   * - power at SS
     - 24.9 mW
     - 103.8 mW for the engine
   * - mutants caught, all and control
     - 100% and 95% (the clock gate mutant counted by a hung run, see r10)
     - 90% and 95%
   * - lines and branches covered
     - 100% and 99.6%
     - 99.8% and 99.5%

The top's worst setup path runs from the port ``scan_in[31]`` into ``u_slice3/scan_in[7]``, a scan path that ``func`` times at the core's input budget. Its worst functional path is the ingress, ``in_valid`` to ``u_ingress.head_desc[83]`` with +44.8 ps (r08 gives the change that took the register core's read path from +5.6 ps to about +200 ps). With the fakeram entries gone from the top's limits, its power and drop checks judge it now, and each slice counts with the 24.91 mW of its own run.

Flat timing
-----------

``make flat-timing`` read both levels' netlists and the sign-off's own extraction of each level (``build/signoff/LEVEL/parasitics/CORNER.spef``, the slice's once for each of the four instances), after checking that both runs judged the layouts as built. No loaded net was left without parasitics, and no register without a clock.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
     - ``mre_slice`` alone, setup and hold
     - ``mre_top`` alone, setup and hold
   * - func SS
     - +6.8
     - +27.6
     - +46.8, +37.2
     - +10.1, +27.7
   * - func FF
     - +206.8
     - +8.5
     - +267.7, +13.8
     - +214.6, +8.4
   * - shift SS
     - +213.8
     - +27.6
     - +5520.9, +37.2
     - +217.3, +27.7
   * - shift FF
     - +540.5
     - +8.5
     - (shift at FF is not in the slice's figures)
     - (as before)

The worst setup, in ``func`` at SS, is the same scan input path as at the top, 3.3 ps tighter flat: the flat run places the port budget's reference at the mean arrival over the slices' registers as well. The worst hold is inside the spine (``u_egress.u_port0.skid_desc[109]`` to ``main_desc[132]``'s scan input, +8.5 ps at FF).

Across each slice boundary, the worst paths of the four copies in ``func`` were:

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup at SS
     - Hold at FF
   * - into a slice
     - +6.8 ps (``scan_in[31]`` into ``u_slice3``); functional ports +128.9 ps (``rst_n``)
     - +55.2 ps (``u_slice0``, ``in_desc``)
   * - out of a slice
     - +42.7 ps (``u_slice2``, ``scan_out``); functional ports +179.8 ps (``cfg_rdata``)
     - +22.0 ps (``u_slice2``, ``out_desc``)

The port groups in both modes and corners are in ``doc/integration.rst``, section Slice budgets.

The sensor interface in the flat run, ``func``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clocks (launch, capture)
     - Setup at SS
     - Hold at FF
   * - ``REQ``
     - ``sns_clk`` falling, the sensor's rising ``CLK``
     - +6271.8 ps (1 ns setup in the view)
     - +55.2 ps
   * - ``DATA``
     - the sensor's rising ``CLK``, ``sns_clk`` falling
     - +4673.7 ps (2.5 ns to valid in the view)
     - +7498.0 ps
   * - ``DONE``
     - as ``DATA``
     - +4602.8 ps
     - +7516.0 ps
   * - ``ALARM``
     - none, bound of 941 ps to the synchroniser
     - +925.9 ps
     - cut (asynchronous)

Own checks
----------

The summary that ``make signoff`` printed::

   step                   result  seconds  last line
   build-mre_slice        pass        129
   build-mre_top          pass        227
   signoff-mre_slice      pass       1465  SIGNOFF PASS mre_slice: 27 passed; ...
   signoff-mre_top        pass       2880  SIGNOFF PASS mre_top: 28 passed; ...
   flat-timing            pass         58
   scan-shift             pass         38
   reset-xcheck           pass          1
   sensor-ir              pass          4
   idle-power             pass       2034
   slvt-share             pass         10
   check-floorplan-slice  pass          6  all checks passed
   check-floorplan-top    pass          7  all checks passed
   handoff                pass         30
   handoff-readback       pass         13
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 slice chains of 591 flops, and all 37 chains of the top (83 to 1,479 flops), shift a pattern through on the routed netlists
   * - four-state reset
     - 251 checks over 200 cycles after release, no unknown control output
   * - sensor-pin drop, from the top's whole run
     - 0.440% on VDD (2.77 mV) and 0.453% on VSS (2.85 mV), limit 1%. The solver ties the sensor's current to one node at its centre, which stands for its pins
   * - idle power, the sign-off's power check in the bench's idle and load windows
     - engine 2.93 mW against 29.78 mW, 9.8% (slice 3.3%, spine 30.4%), limit 15%
   * - SLVT share
     - 3,135 of 89,760 placed cells, 3.49% (slice 3.32%, spine 4.14%), limit 32%
   * - floorplan and scan, both levels' final DEF
     - all checks passed
   * - hand-off views
     - ``make handoff`` wrote both levels' views. The read-back found both GDS files with one top cell each, the outline of the sign-off run and the expected macros (8 SRAMs in the slice, 4 slices and the sensor in the top), both LEFs at the signed-off outline (492 and 939 pins), and the top's Liberty with 937 signal pins. The top's netlist linked with 4 slices and its SPEF and ``func`` constraints gave +40.9 ps setup at SS and +8.5 ps hold at FF with the slice's Liberty view, and its ``shift`` constraints read without error

Not read back: the typical views, and the slice's hand-off netlist and SPEF. The flat run reads the sign-off's own netlists and extraction instead. The read-back's setup figure (+40.9 ps) is higher than the sign-off's +10.1 ps, and the difference was not traced. The hand-off constraints carry the port budgets' reference pin as the layout session resolved it, which may differ from the pin that the sign-off chose, so the sign-off's figure is the one that counts.

Release bars
------------

The sign-off refuses ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the release bars were applied afterwards to the same clean build and its new record, one level at a time, with ``signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL.release``::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed in both, so every recorded figure lies within its tolerance of this run.
