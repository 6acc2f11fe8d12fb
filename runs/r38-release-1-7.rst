r38: release 1.7, the group-hold RTL on all four levels from one clean make signoff
===================================================================================

Run r38 is one ``make signoff`` of commit ``a3b02e7`` in a clean clone beside the project's folder, with an empty build folder and 11 threads. The commit holds the RTL change of ``c2229b5`` and the two fixes that run r37 called for: the engine top's repair takes the core clock's ports with 80 ps more output delay, and the ECO stage's reach check asks for 48 inverters. The run built ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top`` from their sources, signed each off whole with ``--record``, slice before top and one at a time, ran the RTL's shared checks once and every layout check for both products, and built both products' hand-off views with their read-back. All four levels gave SIGNOFF PASS, and the run ended with ``SIGN-OFF FAIL`` on three own checks that ``signoff/pending`` did not yet list. The column's two idle bounds were listed and are open.

.. code-block:: text

   step                   result  seconds  last line
   build-mre_slice        pass         96  make[1]: Leaving directory '/work/rel18'
   build-mre_top          pass        144  make[1]: Leaving directory '/work/rel18'
   build-mre_col_slice    pass         76  make[1]: Leaving directory '/work/rel18'
   build-mre_col_top      pass        180  make[1]: Leaving directory '/work/rel18'
   signoff-mre_slice      pass        757  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, re
   signoff-mre_top        pass       1362  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebu
   signoff-mre_col_slice  pass        890  SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna
   signoff-mre_col_top    pass       1371  SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, 
   equiv-spine            pass         10  make[1]: Leaving directory '/work/rel18'
   reset-xcheck           pass          1  make[1]: Leaving directory '/work/rel18'
   egress-share           pass         58  egress share test: passed, 11 starts and 4 spacings
   eco-reach-check        pass          3  make[1]: Leaving directory '/work/rel18'
   flat-timing            pass         26  make[1]: Leaving directory '/work/rel18'
   slice-pin-share        pass          6  make[1]: Leaving directory '/work/rel18'
   clock-insertion        pass         64  make[1]: Leaving directory '/work/rel18'
   scan-shift             pass         15  make[1]: Leaving directory '/work/rel18'
   sensor-ir              pass          2  make[1]: Leaving directory '/work/rel18'
   idle-power             FAIL       1225  make[1]: Leaving directory '/work/rel18'
   spine-power            pass          4  make[1]: Leaving directory '/work/rel18'
   spare-power            FAIL          4  make[1]: Leaving directory '/work/rel18'
   hold-buffers           pass          5  make[1]: Leaving directory '/work/rel18'
   slvt-share             pass          6  make[1]: Leaving directory '/work/rel18'
   check-floorplan-slice  pass          4  all checks passed
   check-floorplan-top    pass          6  all checks passed
   handoff                pass        166  make[1]: Leaving directory '/work/rel18'
   handoff-readback       pass        249  make[1]: Leaving directory '/work/rel18'
   column-eco-reach-check pass          3  make[1]: Leaving directory '/work/rel18'
   column-flat-timing     pass         30  make[1]: Leaving directory '/work/rel18'
   column-slice-pin-share pass          7  make[1]: Leaving directory '/work/rel18'
   column-clock-insertion pass         84  make[1]: Leaving directory '/work/rel18'
   column-scan-shift      pass         19  make[1]: Leaving directory '/work/rel18'
   column-sensor-ir       pass          2  make[1]: Leaving directory '/work/rel18'
   column-idle-power      open       1132  make[1]: Leaving directory '/work/rel18'
   column-spine-power     pass          4  make[1]: Leaving directory '/work/rel18'
   column-spare-power     open          6  make[1]: Leaving directory '/work/rel18'
   column-hold-buffers    FAIL          5  make[1]: Leaving directory '/work/rel18'
   column-slvt-share      pass          8  make[1]: Leaving directory '/work/rel18'
   column-floorplan-slice pass          4  all checks passed
   column-floorplan-top   pass          7  all checks passed
   column-handoff         pass        136  make[1]: Leaving directory '/work/rel18'
   column-readback        pass        237  make[1]: Leaving directory '/work/rel18'
   logs in build/checks/signoff; 8414 s in all with 11 threads, at commit a3b02e7
   SIGN-OFF FAIL: 3 of 41 steps failed

Released engine
---------------

The engine's layouts are new, because the RTL of both levels changed. Its figures against release 1.6 (run r35) are in the README. The slice has 13,618 cells after synthesis and 3,375.6 um2 of standard cells, and the group index that every receiver in flight now carries costs it 103 more SLVT cells and 0.015 mW more leakage at idle. The flat run passed in both modes with +12.1 ps of setup at SS (``eg1_desc[120]``) and +10.8 ps of hold at FF, where r37 had read ``scan_out[33]`` at -3.1 ps with the released 50 ps of extra output delay. Its tightest slice port group is the configuration outputs (``cfg_ack``, ``cfg_rdata``) at +12.3 ps, on the path from a slice's STATUS bit 2 into the register core's state. The spine takes at most 161.4 ps of ``rst_n`` and 193.0 ps of ``wake``. The sensor interface reads REQ +5.44 ns / +116.1 ps, DATA and DONE +3.71 ns and ALARM +819.4 ps at SS.

.. code-block:: text

   level            load (mW)    idle (mW)    ratio
   mre_slice            4.373        0.160     3.6%
   mre_top              7.811        0.853    10.9%
   engine              25.303        1.491     5.9%
   idle power: engine: idle power 1.491 mW, over 1.465 mW
   engine idle: 1.4907 mW, spares 0.0077 mW, without spares 1.4830 mW against 1.4090 mW: MISSED

The engine's idle power rose from 1.356 mW, for three reasons that the run's own checks show. Each slice draws 0.160 mW against 0.142 mW, of which leakage 0.150 mW against 0.135 mW, with 271 SLVT cells against 168. The spine draws 0.853 mW against 0.781 mW: its 830 SLVT cells (487) leak 0.158 mW against 0.134 mW, and its clock tree draws 0.445 mW against 0.395 mW after seven delay stages at the root. Which paths hold the added SLVT cells, and how much of them the 80 ps of extra output delay on the core ports costs, was not traced. No recovery has been tried on this layout, so ``idle-power`` and ``spare-power`` stand in ``signoff/pending`` with these figures.

Column derivative
-----------------

The column levels' layouts are the same files as in run r37. Their figures against the released engine's are in the README. The flat run passed with +12.3 ps of setup at SS, in the spine's egress port, and +10.3 ps of hold at FF, on a slice's egress output. The spine takes at most 119.0 ps of ``rst_n`` and 177.1 ps of ``wake``, and the sensor interface reads REQ +5.40 ns / +91.9 ps, DATA and DONE +3.71 ns and ALARM +821.8 ps.

The column engine draws 1.636 mW idle and 1.629 mW without its spares, against 1.495 and 1.488 mW in release 1.6 and 1.437 and 1.429 mW in run r36's attempt 2, whose recovery change this layout holds. Its slices draw 0.147 mW each (0.142) and its spine 1.048 mW, of which the clock tree draws 0.597 mW against 0.479 mW. Its tree needed four delay stages at the root, the last of which left the spine's registers 9.4 ps behind the slices' at SS (517.8 against 508.0 ps). The top holds 532 hold buffers against the bound of 492: 242 for scan shift in the egress ports, 138 at the descriptor inputs, 89 on the slices' copy outputs into the return registers and 63 elsewhere. A spine late on the slices costs hold on the return registers, but the rest of the growth from release 1.6's 327 is not traced. ``column-idle-power``, ``column-spare-power`` and ``column-hold-buffers`` stand in ``signoff/pending``.

Testbenches at this commit and after
------------------------------------

The sign-off of this run listed the collision testbench's first four runs. Its slice draw caught 28 of 30 mutants and 18 of 20 in control logic, and its top draw 28 of 30 and 20 of 20, with the survivors named in ``doc/verification.rst``, section Surviving mutants. The three hold runs and the runs in every slice came after the run's commit and change neither RTL nor layout. With them, the function checks of ``make ci`` on commit ``2c589a2`` (``--only lock,design,bench,coverage,mutants``) caught 30 of 30 and 20 of 20 in the slice and 29 of 30 and 20 of 20 in the top, and covered 100% and 99.6% of the slice's lines and branches and 99.8% and 99.5% of the top's.

Release bars
------------

The release bars were applied to this build afterwards, one level at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release -j 8 --out build/signoff/NAME.release``), from a clone of commit ``e0a5593``, which holds this run's ``runs/signoff.csv`` and adds to the configurations only the collision testbench's runs, which do not count at a release. ``mre_slice`` gave SIGNOFF PASS with 29 passed, ``mre_top`` with 30, ``mre_col_slice`` with 29 and ``mre_col_top`` with 30, the record check included in each.

The engine top's layout picture is ``runs/r38_top_final.png``, and ``doc/layout.png`` and ``doc/layout_column.png`` are this run's two tops at a smaller size.
