r40: release 1.8, the clock and recovery fix of release 1.7's power and hold buffers from one clean make signoff
=================================================================================================================

Run r40 is one ``make signoff`` of commit ``153a750`` in a clean clone beside the project's folder, with an empty build folder and 11 threads. The commit holds the fix that run r39 traced and tried: each slice's root clock gate is moved beside its tree's first buffer, the tops recover their core port paths under the flat run's budgets, and the last stage of the tops' clock balance takes the buffer that leaves the smallest gap. The run built ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top`` from their sources, signed each off whole with ``--record``, slice before top and one at a time, ran the RTL's shared checks once and every layout check for both products, and built both products' hand-off views with their read-back. All four levels gave SIGNOFF PASS, and the run ended with ``SIGN-OFF DONE``. The column engine's two idle bounds stay open and listed. The layouts are those of run r39's trial C: the column slice's ``final.def`` is the same file, and every figure that both runs took is the same.

.. code-block:: text

   step                   result  seconds  last line
   build-mre_slice        pass         86  make[1]: Leaving directory '/work/rel19'
   build-mre_top          pass        195  make[1]: Leaving directory '/work/rel19'
   build-mre_col_slice    pass        104  make[1]: Leaving directory '/work/rel19'
   build-mre_col_top      pass        176  make[1]: Leaving directory '/work/rel19'
   signoff-mre_slice      pass        798  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
   signoff-mre_top        pass       1353  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-mre_col_slice  pass        910  SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, f
   signoff-mre_col_top    pass       1423  SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, rec
   equiv-spine            pass         11  make[1]: Leaving directory '/work/rel19'
   reset-xcheck           pass          1  make[1]: Leaving directory '/work/rel19'
   egress-share           pass         68  egress share test: passed, 11 starts and 4 spacings
   eco-reach-check        pass          3  make[1]: Leaving directory '/work/rel19'
   flat-timing            pass         38  make[1]: Leaving directory '/work/rel19'
   slice-pin-share        pass          9  make[1]: Leaving directory '/work/rel19'
   clock-insertion        pass         80  make[1]: Leaving directory '/work/rel19'
   scan-shift             pass         15  make[1]: Leaving directory '/work/rel19'
   sensor-ir              pass          2  make[1]: Leaving directory '/work/rel19'
   idle-power             pass       1263  make[1]: Leaving directory '/work/rel19'
   spine-power            pass          4  make[1]: Leaving directory '/work/rel19'
   spare-power            pass          5  make[1]: Leaving directory '/work/rel19'
   hold-buffers           pass          4  make[1]: Leaving directory '/work/rel19'
   slvt-share             pass          7  make[1]: Leaving directory '/work/rel19'
   check-floorplan-slice  pass          4  all checks passed
   check-floorplan-top    pass          6  all checks passed
   handoff                pass        156  make[1]: Leaving directory '/work/rel19'
   handoff-readback       pass        251  make[1]: Leaving directory '/work/rel19'
   column-eco-reach-check pass          3  make[1]: Leaving directory '/work/rel19'
   column-flat-timing     pass         34  make[1]: Leaving directory '/work/rel19'
   column-slice-pin-share pass          7  make[1]: Leaving directory '/work/rel19'
   column-clock-insertion pass         99  make[1]: Leaving directory '/work/rel19'
   column-scan-shift      pass         21  make[1]: Leaving directory '/work/rel19'
   column-sensor-ir       pass          3  make[1]: Leaving directory '/work/rel19'
   column-idle-power      open       1363  make[1]: Leaving directory '/work/rel19'
   column-spine-power     pass          5  make[1]: Leaving directory '/work/rel19'
   column-spare-power     open          6  make[1]: Leaving directory '/work/rel19'
   column-hold-buffers    pass          5  make[1]: Leaving directory '/work/rel19'
   column-slvt-share      pass          8  make[1]: Leaving directory '/work/rel19'
   column-floorplan-slice pass          6  all checks passed
   column-floorplan-top   pass         11  all checks passed
   column-handoff         pass        171  make[1]: Leaving directory '/work/rel19'
   column-readback        pass        279  make[1]: Leaving directory '/work/rel19'
   logs in build/checks/signoff; 8993 s in all with 11 threads, at commit 153a750
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

Released engine
---------------

The RTL is release 1.7's, and the layouts are new, because the slice's tree stage and the top's tree and recovery stages changed. Their figures against release 1.7 (run r38) are in the README. The slice registers' mean clock arrival at the tree stage is 308.5 ps at SS against 337.8 ps, the top balances the spine against the slices with seven delay stages, the last a ``BUFx8_ASAP7_75t_R``, and ends the spine 2.2 ps behind the slices at SS. Recovery on the core port paths leaves 82 SLVT cells in the spine against 830.

.. code-block:: text

   level            load (mW)    idle (mW)    ratio
   mre_slice            4.373        0.155     3.5%
   mre_top              7.688        0.714     9.3%
   engine              25.181        1.333     5.3%
   IDLE POWER PASS: engine idle power 5.3% of full load, limit 15%
   engine idle: 1.3332 mW, spares 0.0076 mW, without spares 1.3256 mW against 1.4090 mW: met
   hold summary: 228 hold buffers

The spine draws 0.714 mW idle against 0.853 mW, its clock tree 0.362 mW against 0.445 mW, and its idle leakage is 0.106 mW against 0.158 mW. A slice draws 0.155 mW against 0.160 mW, with 217 SLVT cells against 271. The flat run passed in both modes with +1.3 ps of setup at SS and +11.1 ps of hold at FF. Its worst setup path, and the tightest slice port group, is the configuration outputs, from ``u_slice0``'s ``cfg_rdata[2]`` into the register core's wake flags, which recovery took to the flow's 10 ps and the sign-off and the flat run read at +1.4 and +1.3 ps. The spine takes at most 146.9 ps of ``rst_n`` and 195.3 ps of ``wake``. The sensor interface reads REQ +5.41 ns / +133.5 ps, DATA and DONE +3.44 ns and ALARM +820.9 ps at SS. The hand-off views read back within 4.2 ps of the sign-off.

.. code-block:: text

   FLAT TIMING PASS: func SS, setup 1.3 ps, hold 24.2 ps
   FLAT TIMING PASS: func FF, setup 174.0 ps, hold 11.1 ps
   READBACK SUMMARY PASS: mre_slice, mre_top, func and shift at SS, TT and FF

Column derivative
-----------------

The column slice's mean arrival at the tree stage is 278.1 ps against 316.7 ps, and the column top balances with two delay stages, the last a ``BUFx3_ASAP7_75t_R``, and ends the spine 3.0 ps behind the slices at SS. The top holds 409 hold buffers against 532, within the bound of 492. The flat run passed with +10.2 ps of setup at SS, on ``cfg_ack`` from ``u_slice1`` into the register core's wake flags, and +2.3 ps of hold at FF, on ``eg0_desc[251]``. The spine takes at most 123.2 ps of ``rst_n`` and 173.6 ps of ``wake``, and the sensor interface reads REQ +5.49 ns / +205.3 ps, DATA and DONE +3.72 ns and ALARM +819.4 ps. The hand-off views read back within 0.8 ps of the sign-off at SS, TT and FF.

.. code-block:: text

   level            load (mW)    idle (mW)    ratio
   mre_col_slice        4.282        0.159     3.7%
   mre_col_top          7.746        0.891    11.5%
   engine              24.876        1.529     6.1%
   engine idle: 1.5293 mW, spares 0.0065 mW, without spares 1.5229 mW against 1.4090 mW: MISSED

The column engine draws 1.529 mW idle and 1.523 mW without its spares, against 1.636 and 1.629 mW in release 1.7, but above release 1.6's 1.495 and 1.488 mW. Its spine draws 0.891 mW against 1.048 mW, with its clock tree at 0.464 mW against 0.597 mW. Its slices draw 0.159 mW each against 0.147 mW, with 297 SLVT and 2,301 LVT cells, because their global route reached repair with no end inside its margin and so without the sizing pass that moved thousands of cells to higher thresholds in every earlier slice (run r39, section What C leaves open). ``column-idle-power`` and ``column-spare-power`` stay in ``signoff/pending`` with these figures.

Not run
-------

The release bars (``signoff run --release``) were not applied to this build. The ECO trials were not made on these layouts.

The engine top's layout picture is ``runs/r40_top_final.png``, and ``doc/layout.png`` and ``doc/layout_column.png`` are this run's two tops at a smaller size.
