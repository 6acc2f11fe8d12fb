r16: spare cells in both levels
===============================

The spare clusters of *Moundbuilder-MRE plan*, section Spare cells, were put into both levels in two attempts, each restarting from the floorplan of the release 1.1 build (the settings file is an input of every stage), with 8 threads. The first placed the clusters at detailed placement and was given up. The second places them at global route, after the last repair that moves cells, and is the flow of release 1.2.

First attempt: clusters at detailed placement
---------------------------------------------

The flow of commit ``f3475d5`` placed the clusters after the chains were stitched and before repair, with 22 slice clusters (814 spares) and 25 spine clusters (925 spares). The slice reached its final layout, and ``--only structure,equiv,rtl`` and ``--only slack,electrical,placement`` passed on it. But the repairs of the new placement chose far more SLVT cells, and the tree came out deeper:

.. list-table:: Slice, release 1.1 (r15) against the first attempt
   :header-rows: 1

   * - Figure
     - r15
     - First attempt
   * - SLVT cells after CTS, after global route, final
     - 931, 585, 585
     - 1,359, 2,359, 2,359
   * - Standard-cell leakage at SS (OpenROAD ``report_power``, final DEF)
     - 0.129 mW
     - 0.249 mW
   * - Clock insertion at SS, mean and spread (ps)
     - 263.0, 32.2
     - 291.6, 45.3
   * - Sign-off setup / hold (ps)
     - +46.8 / +12.2
     - +52.6 / +11.2

Before the global route's repair the worst path was ``rst_n`` into ``u_registers.cfg_rdata[10]`` at -18.4 ps (r15: +6.3 ps for the stage), through a long wire beside the register block's cluster, and the repair then sized the whole block for slack. The leakage of the spares themselves is 1.3 uW a slice, so the rise came from the repair's choices, and it would have taken the engine's idle power past its limit. At the top the run stopped at the global route's gate (-16.3 ps, ``scan_in[28]`` into ``u_slice3/scan_in[4]``, on the slice's changed views), setup repair put buffers up to 31.5 um from a cluster in a strip at the spine's north end that held no cell, and the spine was heading for about 18,280 cells against its 18,000 target.

Second attempt: clusters at global route
----------------------------------------

The flow of commit ``5a2dddd`` places the clusters in the global-route stage, after repair and before the stage's last legalisation and incremental route, in the emptiest room near each unit. Added clusters go where they cover the most uncovered points, and at the top the free rows between the slice columns count as points to cover. The spine's mix takes larger drives (28 cells, 4.64 um2 a cluster). Every stage before global route is as in release 1.1, and the global route's repair sees the same design:

.. code-block:: text

   global route: setup 29.7 ps at SS, hold 11.3 ps at FF        (release 1.1 build: 30.1, 11.3)
   spare cells: 740 spares in 20 clusters, 86.9 um2, 2.73% of the standard-cell area with them
   spare cells: largest distance from a cell to a cluster 20.9 um (stated 28 um)
   spare check: 740 spares, 740 placed at detailed placement, 0 faults

   spare cells: 784 spares in 28 clusters, 121.7 um2, 3.52% of the standard-cell area with them
   spare cells: largest distance from a cell to a cluster 23.8 um (stated 28 um)
   spare check: 784 spares, 784 placed at detailed placement, 0 faults

The floorplan check on both final DEFs passed (slice 2.68% of 3,244.9 um2, largest distance 20.9 um; top 3.52% of 3,460.9 um2, largest 23.8 um; no spare in a chain).

.. list-table:: Release 1.1 build against the second attempt (layout tool's figures at the end of each flow)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Second attempt
   * - Slice placed cells, final
     - 17,640
     - 18,376 (740 spares)
   * - Slice SLVT cells, final
     - 585
     - 585
   * - Slice standard-cell leakage at SS
     - 0.129 mW
     - 0.130 mW
   * - Slice setup / hold at the end of the flow (ps)
     - +35.7 / +14.5
     - +35.8 / +14.5
   * - Spine placed cells, final
     - 17,095
     - 17,890 (784 spares)
   * - Spine SLVT cells, final
     - 571
     - 603
   * - Top setup / hold at the end of the flow (ps)
     - +35.0 / +12.1
     - +33.3 / +12.2

The sign-off figures of this flow come from the release run.

The check seen to fail
----------------------

Both bad inputs below were run on the slice's placed DEF of the first attempt, with the check of that commit (``f3475d5``), which still judged spares at placement. The check now judges them on the final DEF, with the same code.

.. code-block:: text

   $ python3 scripts/check_floorplan.py --def build/mre_slice/7_detail_place.def --level slice --stage placed \
       --settings flow/slice/settings.tcl --spare-distance 15
   FAIL  every placed cell lies within 15.0 um of a spare cluster (largest 21.3 um, at clockgate$_220)
   1 checks failed

   $ python3 scripts/check_floorplan.py --def no_spares.def --level slice --stage placed --settings flow/slice/settings.tcl
   0 spares in 0 clusters, 0.0 of 2783.4 um2 of standard cells
   FAIL  spare cells take 0.00% of the standard-cell area (2% to 4%)
   FAIL  every placed cell lies within 25.0 um of a spare cluster (largest inf um, at None)
   2 checks failed

``no_spares.def`` is the same DEF with every ``spare_*`` component taken out. Both runs exited with 1.

Open
----

- The cause of the slower ``rst_n`` path of the first attempt was read from the path report only. The second attempt avoids it rather than mending it.
- The spine's 17,890 placed cells leave 110 cells below its 18,000 target, so a larger spine mix would not fit.
