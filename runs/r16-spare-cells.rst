r16: spare cells in both levels
===============================

The spare clusters of *Moundbuilder-MRE plan*, section Spare cells, were placed into both levels by the flow of commit ``f3475d5``, restarting from the floorplan of the release 1.1 build (the settings file is an input of every stage). The slice was taken to its final layout and hand-off views, and its logic, slack, electrical and placement checks were run with ``signoff run --only``. The top was taken through the clock tree and stopped at the global route's slack gate. Both runs used 8 threads.

Slice
-----

The slice has 22 clusters, five of them seeded at the walker, the lookup, the window check, the rewriter and the register block, and 814 spares. The flow's own report at detailed placement:

.. code-block:: text

   spare cells: 814 spares in 22 clusters, 95.6 um2, 3.33% of the standard-cell area with them
   spare cells: largest distance from a cell to a cluster 21.1 um (stated 25 um)

The finish stage found every spare as placed:

.. code-block:: text

   spare check: 814 spares, 814 placed at detailed placement, 0 faults

The floorplan check on ``final.def`` passed: 2.95% of 3,244.7 um2, largest distance 21.1 um, final utilization 54.0%. ``signoff run signoff/mre_slice.toml --only structure,equiv,rtl --out build/signoff/spares_slice_logic`` passed all three checks with no new ``[[allow]]`` or ``[[inserted]]`` entry. ``--only slack,electrical,placement --out build/signoff/spares_slice_slack`` passed all three, and its electrical check notes that neither Liberty nor the SDC limits fanout.

.. list-table:: Slice, release 1.1 (r15) against spares (r16)
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Cells placed, final
     - 17,640
     - 18,552 (814 spares)
   * - Utilization, placed and final
     - 51.6% and 53.5%
     - 52.1% and 54.0%
   * - SLVT cells, final
     - 585
     - 2,359 (12.7%)
   * - Flow setup / hold at the end of the flow (ps)
     - +35.7 / +14.5
     - +49.3 / +11.3
   * - Sign-off setup / hold (ps)
     - +46.8 / +12.2
     - +52.6 / +11.2
   * - Clock insertion at SS, mean and spread (ps)
     - 263.0, 32.2
     - 291.6, 45.3

Setup gained 5.8 ps and hold lost 1.0 ps at sign-off. The worst hold path is a scan hop from ``u_lookup.check_sequence[21]`` to ``u_lookup.check_sequence[23]``, a direct ``QN`` to ``SI`` connection whose capture clock arrives 26 ps after the launch clock. The hold repair of the routed slice stops at its 8 ps margin, and the clock tree built around the new placement is 28.6 ps deeper at SS with a wider spread, so this hop keeps less than in r15. The repairs of the new placement also chose about four times as many SLVT cells, which raises the slice's leakage. Neither the power nor the reason for the deeper tree was examined in this run.

Top
---

The top has 25 clusters, six of them seeded at the register core and front, the ingress, the egress arbiter, both egress ports and the sensor interface, and 925 spares (3.29% at the flow's report). The run stopped at global route:

.. code-block:: text

   cts: setup -38.0 ps at SS, hold 10.0 ps at FF
   global route: setup -16.3 ps at SS, hold 10.1 ps at FF
   Error: global_route.tcl, 66 global route: setup slack -16.3231201171875 ps is below -15 ps, so detailed routing would not converge

The failing path runs from ``scan_in[28]`` through the channel to ``u_slice3/scan_in[4]``, with the port buffer and two repair buffers on the way. At ``u_slice3`` the slice's new timing view gives 85.9 ps of setup against 200.6 ps of clock at its pin. r15 reached +3.6 ps at the same stage. The slice's new views differ from r15's at every scan input (at ``scan_in[4]`` the rising setup table moved from -85.9 to -102.4 ps at its first slew, and the hold table from 162.6 to 181.8 ps), which follows the slice's deeper clock tree, but the path was not compared with r15's in detail.

The floorplan check on the placed top fails on the distance, because the setup repair after the spares are placed puts buffers in a strip at the north end of the spine that held no cell before:

.. code-block:: text

   $ python3 scripts/check_floorplan.py --def build/mre_top/9_detail_place.def --level top --stage placed \
       --lef build/mre_top/views/mre_slice.lef --lef views/tsensor.lef --settings flow/top/settings.tcl
   925 spares in 25 clusters, 108.6 of 3283.3 um2 of standard cells
   pass  spare cells take 3.31% of the standard-cell area (2% to 4%)
   FAIL  every placed cell lies within 25.0 um of a spare cluster (largest 31.5 um, at rebuffer151)

The spine placed 16,432 cells at detailed placement against 15,248 in r15. r15 grew by 1,847 cells from there to its final 17,095, so the same growth would take the spine past its 18,000-cell target by about 280.

The check seen to fail
----------------------

Both bad inputs below were run on the slice's placed DEF of this run.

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

- The top is not routed with spares, and its logic and slack checks were not run.
- The top's clusters must also cover the places that repair fills later, for example by seeding from the rows as well as from the cells.
- The spine's cell target leaves room for about 900 cells over r15, so the spine's mix or cluster count must shrink toward the 2% end.
- The slice's deeper clock tree, its hold loss of 1.0 ps and its SLVT growth were not traced to a cause.
