r35: release 1.6, both products from one clean make signoff
============================================================

Run r35 is one ``make signoff`` of commit ``613ce17`` in a clean clone beside the project's folder, with an empty build folder and 12 threads. It built ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top`` from their sources, signed each off whole with ``--record``, slice before top and one at a time, ran the RTL's shared checks once and every layout check for both products, and built both products' hand-off views with their read-back.

.. code-block:: text

   step                   result  seconds  last line
   build-mre_slice        pass        133  make[1]: Leaving directory '/work/rel16'
   build-mre_top          pass        201  make[1]: Leaving directory '/work/rel16'
   build-mre_col_slice    pass        105  make[1]: Leaving directory '/work/rel16'
   build-mre_col_top      pass        190  make[1]: Leaving directory '/work/rel16'
   signoff-mre_slice      pass        879  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, re
   signoff-mre_top        pass       1300  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebu
   signoff-mre_col_slice  pass        752  SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna
   signoff-mre_col_top    pass       1432  SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna,
   equiv-spine            pass         11  make[1]: Leaving directory '/work/rel16'
   reset-xcheck           pass          0  make[1]: Leaving directory '/work/rel16'
   egress-share           pass         65  egress share test: passed, 11 starts and 4 spacings
   eco-reach-check        pass          3  make[1]: Leaving directory '/work/rel16'
   flat-timing            pass         33  make[1]: Leaving directory '/work/rel16'
   slice-pin-share        pass          9  make[1]: Leaving directory '/work/rel16'
   clock-insertion        pass         86  make[1]: Leaving directory '/work/rel16'
   scan-shift             pass         20  make[1]: Leaving directory '/work/rel16'
   sensor-ir              pass          3  make[1]: Leaving directory '/work/rel16'
   idle-power             pass       1387  make[1]: Leaving directory '/work/rel16'
   spine-power            pass          5  make[1]: Leaving directory '/work/rel16'
   spare-power            pass          6  make[1]: Leaving directory '/work/rel16'
   hold-buffers           pass          6  make[1]: Leaving directory '/work/rel16'
   slvt-share             pass         10  make[1]: Leaving directory '/work/rel16'
   check-floorplan-slice  pass          7  all checks passed
   check-floorplan-top    pass          8  all checks passed
   handoff                pass        211  make[1]: Leaving directory '/work/rel16'
   handoff-readback       pass        355  make[1]: Leaving directory '/work/rel16'
   column-eco-reach-check pass          4  make[1]: Leaving directory '/work/rel16'
   column-flat-timing     pass         42  make[1]: Leaving directory '/work/rel16'
   column-slice-pin-share pass         10  make[1]: Leaving directory '/work/rel16'
   column-clock-insertion pass        113  make[1]: Leaving directory '/work/rel16'
   column-scan-shift      pass         27  make[1]: Leaving directory '/work/rel16'
   column-sensor-ir       pass          4  make[1]: Leaving directory '/work/rel16'
   column-idle-power      open       1486  make[1]: Leaving directory '/work/rel16'
   column-spine-power     pass          5  make[1]: Leaving directory '/work/rel16'
   column-spare-power     open          6  make[1]: Leaving directory '/work/rel16'
   column-hold-buffers    pass          5  make[1]: Leaving directory '/work/rel16'
   column-slvt-share      pass          8  make[1]: Leaving directory '/work/rel16'
   column-floorplan-slice pass          4  all checks passed
   column-floorplan-top   pass          9  all checks passed
   column-handoff         pass        169  make[1]: Leaving directory '/work/rel16'
   column-readback        pass        299  make[1]: Leaving directory '/work/rel16'
   logs in build/checks/signoff; 9409 s in all with 12 threads, at commit 613ce17
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

Released engine
---------------

Both released levels rebuilt byte for byte as in run r33 (``final.def``, ``final.v`` and the slice's Liberty views compared), and their sign-offs and own checks gave r33's figures to the last digit: setup and hold +15.1 / +13.1 ps (slice) and +14.2 / +11.6 ps (top), the flat run +1.8 / +11.6 ps, the spine's share at most 115.4 / 216.3 ps, engine idle 1.356 mW against 24.365 mW at full load, 166 hold buffers and read-back within 2.7 ps. No shared script change reached their layouts.

Column derivative
-----------------

The column levels gave SIGNOFF PASS at their first whole runs in this release run, with these figures (sign-off figures from each level's ``report.json``, the rest from the own checks' logs of the run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mre_col_slice``
     - ``mre_col_top``
   * - setup SS / hold FF
     - +14.9 / +13.8 ps
     - +15.8 / +10.5 ps
   * - die area
     - 20,423.7 um2 (goal 20,458)
     - 110,224.8 um2 (goal 110,400), width over height 0.771
   * - IR VDD / VSS
     - 0.20 / 0.21% (limit 0.7%)
     - 0.64 / 0.61% (limit 1.8%), sensor pins 0.48 / 0.51% (limit 1%)
   * - standard-cell area, wire
     - 3,257.6 um2, 178,259 um
     - 3,834.6 um2, 364,345 um
   * - utilization, spares
     - 54.2%, 2.67% within 21.2 um
     - spares 3.63% within 29.7 um (stated 30 um)

The flat run across both column levels passed in both modes at SS and FF, with +10.5 ps of setup (inside a slice) and +10.6 ps of hold. Its tightest functional boundary groups are the slices' egress outputs in hold (+11.2 ps at FF) and their configuration outputs in setup (+16.6 ps at SS), and the egress outputs have +69.7 ps of setup against the released engine's +14.5 ps. The spine takes at most 137.9 ps of ``rst_n`` and 190.8 ps of ``wake`` (``u_slice3``). The sensor interface reads REQ +5.49 ns / +137.9 ps, DATA and DONE +3.31 ns and ALARM +819.9 ps at SS. The top has 327 hold buffers, and the SLVT share is 234 SLVT cells a slice and 1,079 in the spine, 2.08% of the engine. Clock insertion, scan shift through all 37 chains, the ECO stage's reach check and the floorplan checks passed. The engine draws 1.495 mW of standard-cell power idle and 24.015 mW at full load (6.2%), 1.488 mW idle without its spares, so ``column-idle-power`` and ``column-spare-power`` are open and listed in ``signoff/pending`` (run r36 records three attempts). The hand-off views of both column levels read back within 3.5 ps of the sign-off at SS, TT and FF.

Release bars
------------

The release bars were applied to this build afterwards, one level at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release``): ``mre_slice`` gave SIGNOFF PASS with 29 passed and ``mre_top`` with 30 passed, the record check included in each. The release bars of the column levels followed on the same build, one at a time: ``mre_col_slice`` gave SIGNOFF PASS with 29 passed and ``mre_col_top`` with 30 passed, the record check included in each.

The column top's layout picture is ``runs/r35_col_top_final.png``, and ``doc/layout_column.png`` is the same layout at a smaller size.
