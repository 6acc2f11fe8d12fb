r15: release 1.1, clean make signoff of both levels
===================================================

``make signoff`` with ``THREADS=8`` ran once from a clean clone of commit ``c56004d`` with ``build/`` a new, empty folder. The clone lay beside the project's folder, so the sign-off's lock check compared the locked limits and testbench inside the recorded run. It built both levels from their sources to GDS, ran the whole sign-off of ``mre_slice`` and then of ``mre_top`` with ``--record``, then every own check, and built and read back the hand-off views. It started at 15:25 and took 5,873 s (1 h 38 min) with 8 threads for the tools and 3 for the own checks, on 15 cores; a CI run of ``.ci/run`` shared the machine during its first half hour.

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, and the lock check passed in both (``3 of 3 items passed``). ``signoff/pending`` is empty. Both levels meet their outline goals, and the recorded figures are in ``runs/signoff.csv``.

The slice's layout and figures equal r09's (same setup, hold, cell area, wire length and power); only the bench's first copy reads 12 cycles against 11, from the latency run with the idle gap after each core reset that r10 added. The top's layout is that of run H of r14: the flow ended at +35.0 ps setup at SS and +12.1 ps hold at FF with 178 hold buffers, as run H did. Global routing left 24 gcell edges of the top on M7 (8 of the slice) above the router's adjusted capacity, all with free tracks, and detailed routing ended with no marker at either level.

.. image:: r15_top_final.png
   :width: 700

The picture shows the routed top, with the slices as their abstracts and the M7 straps across them.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mre_slice``
     - ``mre_top`` (r09 in brackets)
   * - setup slack at SS (func)
     - +46.8 ps
     - +16.8 ps (+10.1)
   * - hold slack at FF (func)
     - +12.2 ps
     - +11.7 ps (+8.4)
   * - setup slack at SS (shift)
     - +5520.9 ps
     - +234.3 ps (+217.3)
   * - placed cells
     - 17,640
     - 17,095 (19,200), 178 hold buffers (984)
   * - cells after synthesis
     - 12,999
     - 12,705 (13,367)
   * - cell area
     - 3,158 um2
     - 3,340 um2 (3,721)
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD and VSS
     - 0.22% and 0.22% (fed at the top's M7 crossings)
     - 0.84% and 0.80% (the same)
   * - power at SS
     - 24.9 mW
     - 102.2 mW for the engine (103.8)
   * - mean ``clk`` arrival at the port registers, SS and FF
     - 261.8 and 148.5 ps behind the slice's pin
     - 438.8 and 247.8 ps (435 and 243)
   * - mutants caught, all and control
     - 100% and 100% (100% and 95% by the top-level bench alone)
     - 96.7% and 100% (90% and 95%)
   * - lines and branches covered
     - 100% and 99.6%
     - 99.8% and 99.5%

The top's worst setup path runs from the port ``scan_in[15]`` into ``u_slice1/scan_in[7]``, a scan path that ``func`` times at the core's input budget. Its worst functional path is ``in_desc[5]`` into ``u_ingress.skid_slice[1]``, +51.2 ps (``timing/func/SS/sta.tsv`` of the run).

Mutants
-------

This is the first whole run of the tests that r10 added for the survivors of r09. The slice's draw caught 30 of 30 (1 proved equivalent) and 20 of 20 in control logic; by the top-level bench alone, which the release bars judge, it caught 30 of 30 and 19 of 20 (100% and 95%), the one left being caught by the slice unit testbench (``[[extra_bench]]``). The top's draw caught 29 of 30 (1 proved equivalent) and 20 of 20 (2 proved equivalent). The one survivor is number 24, the access term of ``u_slice2``'s ``busy``, which r10 left with its reason (*Moundbuilder-MRE verification*, section Surviving mutants). The same survivor, and no other, came out of ``signoff run signoff/mre_top.toml --only mutants -j 4`` on ``6809502`` before the run.

Flat timing
-----------

``make flat-timing`` read both levels' netlists and the sign-off's own extraction of each level, after checking that both runs judged the layouts as built. No loaded net was left without parasitics, and no register without a clock.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
     - ``mre_slice`` alone, setup and hold
     - ``mre_top`` alone, setup and hold
   * - func SS
     - +13.3
     - +25.8
     - +46.8, +37.2
     - +16.8, +26.9
   * - func FF
     - +193.1
     - +11.7
     - +267.7, +13.8
     - +214.8, +11.7
   * - shift SS
     - +233.1
     - +28.0
     - +5520.9, +37.2
     - +234.3, +27.0
   * - shift FF
     - +549.5
     - +11.7
     - +5726.7, +12.2
     - +556.4, +11.7

Against r09 (+6.8 ps setup, +8.5 ps hold) both worst figures rose. The worst setup is the scan input path of the top, 3.5 ps tighter flat. The worst hold is a scan path inside the spine (``u_return.g_buffer[3].entry[935]`` into ``entry[912]``'s scan input, +11.7 ps at FF), the same figure as at the top alone.

Across each slice boundary in ``func``, the worst setup paths at SS are the scan inputs (+13.3 to +36.5 ps) and scan outputs (+25.9 to +88.8 ps); the worst functional ones are ``wake`` into a slice (+163.7 ps) and the egress out of it (+174.8 ps). The worst hold at FF is the egress, +24.9 ps (``u_slice2``, ``out_desc[195]``; +22.0 ps in r09). The worst scan output fell from +42.7 ps in r09 to +25.9 ps (``u_slice2`` to ``scan_out[17]``); the flat run times output budgets in the layout tool's timer, which takes the reference register's early arrival (r13). The port groups in both modes and corners are in ``doc/integration.rst``, section Slice budgets.

The sensor interface, flat, ``func``: ``REQ`` +6379.8 ps setup at SS and +48.0 ps hold at FF, ``DATA`` at least +4658.8 ps and ``DONE`` +4255.1 ps setup at SS, ``ALARM`` +929.8 ps against its bound of 941 ps.

Own checks
----------

The summary that ``make signoff`` printed::

   step                   result  seconds  last line
   build-mre_slice        pass        107
   build-mre_top          pass        193
   signoff-mre_slice      pass       1436  SIGNOFF PASS mre_slice: 28 passed; ...
   signoff-mre_top        pass       2144  SIGNOFF PASS mre_top: 29 passed; ...
   flat-timing            pass         48
   scan-shift             pass         27
   reset-xcheck           pass          1
   sensor-ir              pass          5
   idle-power             pass       1637
   spine-power            pass          6
   hold-buffers           pass          5
   slvt-share             pass         11
   check-floorplan-slice  pass          6  all checks passed
   check-floorplan-top    pass          7  all checks passed
   handoff                pass        125
   handoff-readback       pass        115
   logs in build/checks/signoff; 5873 s in all with 8 threads, at commit c56004d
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
     - 0.428% on VDD (2.70 mV) and 0.446% on VSS (2.81 mV), limit 1%
   * - idle power, the sign-off's power check in the bench's idle and load windows
     - engine 1.409 mW against 27.729 mW, 5.1% (slice 3.3%, spine 13.1%), limit 15%; spine at most 15%, engine idle at most 1.465 mW and load at most 29.78 mW, all met
   * - spine power by kind
     - clock tree 0.338 / 0.870 mW idle / load, registers 0.192 / 2.064, repair buffers 0.047 / 0.899, port buffers 0.032 / 0.291, logic 0.049 / 0.989, hold buffers 0.005 / 0.010, 35 clock gates 0.009 / 0.018, total 0.674 / 5.143 mW
   * - hold buffers by class
     - 178 (limit 492): slice ports 128, top ports 23, crossings 18, scan shift 8, spine function 1
   * - SLVT share
     - 2,911 of 87,655 placed cells, 3.32% (slice 3.32%, spine 3.34%), limit 32%
   * - floorplan and scan, both levels' final DEF
     - all checks passed
   * - hand-off views
     - both GDS files with one top cell, the signed-off outline and the expected macros; both LEFs at the signed-off outline (492 and 939 pins); the top's netlist linked with 4 slices and its SPEF and constraints gave +16.8 ps setup at SS and +11.7 ps hold at FF in ``func``, +234.3 and +11.7 ps in ``shift``, each equal to the sign-off's to 0.1 ps (tolerance 18.8 ps)

Not read back: the typical views, and the slice's hand-off netlist, SPEF and constraints.

The clock arrivals behind the spine's gates and at the slices' clock pins, from the layout tool's timer at the end of the top's flow in this build, are in *Moundbuilder-MRE plan*, section Spine clock gates, and in ``doc/integration.rst``, section Timing at the ports.

Release bars
------------

The sign-off refuses ``--release`` together with ``--record``, so the release bars were applied afterwards to the same clean build and its new record, one level at a time, with ``signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL.release``::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and record checks passed in both (``record`` 20 of 20 and 21 of 21 items), so every recorded figure lies within its tolerance of this run. The slice's bar ran from 17:02 to 17:25 and the top's from 17:25 to 18:04, one after the other.
