r42: release 1.9, the column top's recovery on the paths into the slices, from one clean make signoff
=====================================================================================================

Run r42 is one ``make signoff`` of commit ``bfc5045`` in a clean clone beside the project's folder, with an empty build folder and 11 threads. The commit holds run r41's trial J: the column top's threshold recovery takes the paths into the slices with 43 ps of setup uncertainty at the slices' clock pins, 15 ps more than the constraints, instead of keeping them out of recovery whole. The run built ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top`` from their sources, signed each off whole with ``--record``, slice before top and one at a time, ran the RTL's shared checks once and every layout check for both products, and built both products' hand-off views with their read-back. All four levels gave SIGNOFF PASS, and the run ended with ``SIGN-OFF DONE``. The column engine's two idle bounds of the check stay open and listed, and its figures are now within release 1.6's.

.. code-block:: text

   step                   result  seconds  last line
   build-mre_slice        pass        107  make[1]: Leaving directory '/work/rel20'
   build-mre_top          pass        237  make[1]: Leaving directory '/work/rel20'
   build-mre_col_slice    pass        123  make[1]: Leaving directory '/work/rel20'
   build-mre_col_top      pass        192  make[1]: Leaving directory '/work/rel20'
   signoff-mre_slice      pass        881  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
   signoff-mre_top        pass       1345  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-mre_col_slice  pass        753  SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, f
   signoff-mre_col_top    pass       1318  SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, rec
   equiv-spine            pass         10  make[1]: Leaving directory '/work/rel20'
   reset-xcheck           pass          0  make[1]: Leaving directory '/work/rel20'
   egress-share           pass         53  egress share test: passed, 11 starts and 4 spacings
   eco-reach-check        pass          3  make[1]: Leaving directory '/work/rel20'
   flat-timing            pass         24  make[1]: Leaving directory '/work/rel20'
   slice-pin-share        pass          6  make[1]: Leaving directory '/work/rel20'
   clock-insertion        pass         63  make[1]: Leaving directory '/work/rel20'
   scan-shift             pass         17  make[1]: Leaving directory '/work/rel20'
   sensor-ir              pass          3  make[1]: Leaving directory '/work/rel20'
   idle-power             pass       1230  make[1]: Leaving directory '/work/rel20'
   spine-power            pass          5  make[1]: Leaving directory '/work/rel20'
   spare-power            pass          5  make[1]: Leaving directory '/work/rel20'
   hold-buffers           pass          4  make[1]: Leaving directory '/work/rel20'
   slvt-share             pass          6  make[1]: Leaving directory '/work/rel20'
   check-floorplan-slice  pass          5  all checks passed
   check-floorplan-top    pass          6  all checks passed
   handoff                pass        147  make[1]: Leaving directory '/work/rel20'
   handoff-readback       pass        251  make[1]: Leaving directory '/work/rel20'
   column-eco-reach-check pass          3  make[1]: Leaving directory '/work/rel20'
   column-flat-timing     pass         25  make[1]: Leaving directory '/work/rel20'
   column-slice-pin-share pass          7  make[1]: Leaving directory '/work/rel20'
   column-clock-insertion pass         80  make[1]: Leaving directory '/work/rel20'
   column-scan-shift      pass         24  make[1]: Leaving directory '/work/rel20'
   column-sensor-ir       pass          4  make[1]: Leaving directory '/work/rel20'
   column-idle-power      open       1078  make[1]: Leaving directory '/work/rel20'
   column-spine-power     pass          5  make[1]: Leaving directory '/work/rel20'
   column-spare-power     open          6  make[1]: Leaving directory '/work/rel20'
   column-hold-buffers    pass          5  make[1]: Leaving directory '/work/rel20'
   column-slvt-share      pass          7  make[1]: Leaving directory '/work/rel20'
   column-floorplan-slice pass          5  all checks passed
   column-floorplan-top   pass         11  all checks passed
   column-handoff         pass        145  make[1]: Leaving directory '/work/rel20'
   column-readback        pass        231  make[1]: Leaving directory '/work/rel20'
   logs in build/checks/signoff; 8430 s in all with 11 threads, at commit bfc5045
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

The layouts of ``mre_slice``, ``mre_top`` and ``mre_col_slice`` are run r40's: each ``final.def`` is the same file. The column top's ``final.def`` is that of run r41's trial J, and differs from run r40's only in the thresholds of cells, the recovered logic's and the fill's, with every cell in the same place. Of the figures that the sign-off recorded, only the column top's power changed, from 100.923 to 100.879 mW (``runs/signoff.csv``).

Released engine
---------------

Every figure is run r40's: the slice +6.7 / +11.2 ps and the top +1.4 / +11.1 ps at the sign-off, the flat run +1.3 / +11.1 ps, 1.333 mW idle and 1.326 mW without the spares, 228 hold buffers and a read-back within 4.2 ps.

.. code-block:: text

   engine              25.181        1.333     5.3%
   IDLE POWER PASS: engine idle power 5.3% of full load, limit 15%
   engine idle: 1.3332 mW, spares 0.0076 mW, without spares 1.3256 mW against 1.4090 mW: met
   FLAT TIMING PASS: func SS, setup 1.3 ps, hold 24.2 ps
   FLAT TIMING PASS: func FF, setup 174.0 ps, hold 11.1 ps
   hold summary: 228 hold buffers

Column derivative
-----------------

The column top keeps 399 SLVT cells against 889, and the column engine's SLVT share is 1.62% against 2.12%. The spine draws 0.846 mW idle against 0.891 mW, and its idle leakage at SS is 0.141 mW against 0.186 mW. The sign-off reads the column top at +10.4 / +10.5 ps as before, the top holds 409 hold buffers, the flat run passes at +10.2 ps of setup at SS and +2.3 ps of hold at FF on the same paths as in run r40, the sensor interface reads as in run r40, and the hand-off views read back within 0.8 ps of the sign-off at SS, TT and FF.

.. code-block:: text

   level            load (mW)    idle (mW)    ratio
   mre_col_slice        4.282        0.159     3.7%
   mre_col_top          7.703        0.846    11.0%
   engine              24.833        1.484     6.0%
   engine idle: 1.4840 mW, spares 0.0065 mW, without spares 1.4775 mW against 1.4090 mW: MISSED
   mre_col_top spine     22098    19712     1987      399    1.81%
   engine                98022    85244    11191     1587    1.62%
   FLAT TIMING PASS: func SS, setup 10.2 ps, hold 28.5 ps
   FLAT TIMING PASS: func FF, setup 167.4 ps, hold 2.3 ps
   hold summary: 409 hold buffers

The column engine draws 1.484 mW idle and 1.478 mW without its spares, against release 1.6's 1.495 and 1.488 mW and release 1.8's 1.529 and 1.523 mW. The check's own bounds of 1.465 and 1.409 mW are still missed: its slices draw 0.159 mW each against 0.142 mW in release 1.6, for the cause that run r39 found, and run r41's trials on their clock trees did not keep the tops' hold buffers or timing. ``column-idle-power`` and ``column-spare-power`` stay in ``signoff/pending`` with these figures.

Release bars, CI and what was not run
-------------------------------------

The release bars were applied to this build afterwards, one level at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release -j 11 --out build/signoff/NAME.release``), in the run's clone brought to commit ``e65fc7f``, which adds this run's ``runs/signoff.csv`` to ``bfc5045``: ``mre_slice`` gave SIGNOFF PASS with 29 passed, ``mre_top`` with 30, ``mre_col_slice`` with 29 and ``mre_col_top`` with 30, the record check included in each.

.. code-block:: text

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_col_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_col_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO trials were not made on these layouts. CI (``.ci/run``) passed on a clean clone of ``bfc5045`` with an empty home folder, 28 of 28 in about 32 minutes, pinned to four cores while this run used the other eleven.

The column top's layout picture is ``runs/r42_col_top_final.png``, and ``doc/layout_column.png`` is the same at a smaller size. The engine's pictures are run r40's.
