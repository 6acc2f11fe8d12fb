r05: top power grid
===================

The top's grid was rebuilt so that both rails stay well inside the top's 1.8% share of the IR limit. The grid script (``flow/top/pdn.tcl``), its settings and the bump feed points (``flow/top/bumps.tcl``) changed. You rebuild the top with ``make gds-top handoff-top`` and then ``make top-bumps``, which took about three minutes on 7 pinned cores, and measure it with ``make sensor-ir``. Routing, grid and slack were checked with ``signoff run signoff/mre_top.toml --only routing,grid,slack``. Power and drop rest on the slices' typical-only SRAM views and are estimates.

.. image:: r05_top_grid.png
   :width: 700

The picture shows the grid of ``5_pdn`` over the middle of ``u_slice3`` (x 250 to 340 um, y 160 to 250 um). Four M9 straps run under each bump pad, the M8 mesh runs across the whole die, and the VDD and VSS M7 pairs cross the slice, one pair astride the middle of its pins.

Cause
-----

The sign-off's solver draws a hardened block's current at one node in the middle of each of its supply pins, with the block's pins joined inside. In the slices that node lies at x = 77.328 um (``u_slice0``, ``u_slice1``) and x = 292.464 um (``u_slice2``, ``u_slice3``), and 79 mA entered there on each rail for each pair of slices. The old M7 straps crossed the pins every 10.8 um but missed that point, by 1.43 um on one side and 9.37 um on the other. Each pin's current therefore ran along 0.288 um wide M6 before it reached a strap. The current map of the old run shows it on a VDD pin of ``u_slice1``::

   M6,67.9600,184.4970,M6,77.3280,184.4970,7.746e-04
   M6,77.3280,184.4970,M6,78.7600,184.4970,3.151e-03

At 1.32 ohm/um, the 9.37 um piece drops 9.6 mV and the 1.43 um piece 6.0 mV. That is most of the 14.9 mV on VDD, and the same holds on every pin of every slice.

From the M7 straps the current went up to an M8 mesh with one strap of each rail every 25 um, and sideways along it to the M9 straps of its rail. The pins' middle of ``u_slice2`` and ``u_slice3`` lies under a VSS pad and 16 um from the nearest VDD strap, and that of ``u_slice0`` and ``u_slice1`` under a VDD pad and 14 um from the nearest VSS strap. This is why the worst VDD point was at ``u_slice3`` and the worst VSS point at ``u_slice0``. The spine's own cells saw at most 2.8 mV on VDD and 4.4 mV on VSS. The old M9 straps also stood 0.8 um west of their pads' centres, because the script took pdngen's offset to be a strap's edge, where it is the strap's centre line.

Fix
---

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - M7 over the slices
     - VDD and VSS straps 2.0 um apart, a pair every 10.8 um from 1.0 um into the slice
     - VDD and VSS straps 0.096 um apart, a pair every 10.8 um, one pair astride the pins' middle
   * - M8
     - 1.6 um straps, one of each rail every 25 um, four more over the sensor
     - 1.6 um straps, one of each rail every 6.25 um over the whole die
   * - M9
     - two 1.6 um straps under each 16 um pad
     - four 1.6 um straps filling each pad, centred on it
   * - feed points
     - 8 a pad, 280 a rail
     - 16 a pad, 560 a rail

The pair over the pins' middle is placed from the bounding box of ``u_slice0``'s VDD pin, so it follows the slice's LEF. Each slice's current now goes straight up that pair, and on VDD the largest current along M6 fell from 3.15 mA to 0.32 mA. M8 is the only layer above M6 that runs across, so it carries all of a slice's current sideways to the pads, and it is now as dense as its V7 and V8 arrays allow (1.525 um spacing, above the 1.0 um that the LEF asks of long wide runs). The M9 straps fill each pad out to its edges, and the feed points cover the pad in a grid of four by four. The bump pitch of 50 um a rail and the VDD and VSS pair over the sensor are unchanged. The spine's M5, M6 and M7 straps, and so the sensor's bus columns, are unchanged too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - After
   * - VDD drop
     - 1.8%
     - 2.36% (14.9 mV) at ``u_slice3``
     - 0.84% (5.28 mV) at ``u_slice2``
   * - VSS drop
     - 1.8%
     - 2.60% (16.4 mV) at ``u_slice0``
     - 0.80% (5.03 mV) at ``u_slice0``
   * - sensor VDD pins
     - 1%
     - 0.505%
     - 0.440%
   * - sensor VSS pins
     - 1%
     - 0.613%
     - 0.453%
   * - total power at SS
     -
     - 103.9 mW
     - 103.9 mW
   * - router markers
     - 0
     - 0
     - 0
   * - setup slack at SS
     - 0
     - not measured on that layout
     - +4.9 ps
   * - hold slack at FF
     - 0
     - not measured on that layout
     - +13.0 ps

The power and ir checks of ``make top-power`` passed on 560 feed points a rail::

   PASS  power        4 of 4 items passed, 146 s
           note: each mre_slice counts with the 24.91 mW of its own run
   PASS  ir           2 of 2 items passed, 265 s
   figures: power_mw=103.91

``make sensor-ir`` then passed at 0.453% of 0.63 V. The slice's own drop (0.143% on VDD, 0.122% on VSS) comes on top of the top's figures, so a slice cell sees at most 0.98% in all.

The sign-off run of routing, grid and slack passed all three::

   PASS  grid         7 of 7 items passed, 106 s
   PASS  slack        48 of 48 items passed, 132 s
   PASS  routing      6 of 6 items passed, 166 s
   figures: wire_length_um=3.4668e+05 period_ns=0.941 setup_slack_ns=0.004919 hold_slack_ns=0.012958

The global route ended with no overflow, and its tightest place is still the strip east of the sensor (97%).

Open points
-----------

The worst setup path runs from ``u_slice2/cfg_ack`` into ``u_reg_core.cmd_rdata[8]``, with 4.9 ps to spare. That is 33 ps less than the top's sign-off found in ``r03-top-signoff``, on an older layout. The make flow also redid synthesis in this run, because its inputs had changed since the last top build, and no slack was recorded for the layout measured before, so the loss is not attributed. Flat timing was not run.

The solver lumps each slice pin's current at its middle, and the slice's own run is fed along its whole M6 pins, since ``signoff/mre_slice.toml`` names no power sources. The drop along M6 between the top's crossings is therefore counted at neither level. The plan's Power section has the slice's run fed at the crossing points, which needs those points in the slice's configuration.

A first ``make top-power`` of this layout read only 4.3 mW and gave 0.45%, because the slice's whole sign-off was being rerun in ``build/signoff/mre_slice`` at the same time and the top takes each slice's power from that run. That result was discarded, and the figures above come from a second run after the slice's run had ended.

DRC and LVS were not run on this layout. The new M7 pairs keep the 0.096 um spacing of the spine's M6 pairs, which passed DRC in ``r03-top-signoff``.

M9 is still densest over the spine's centre, where a VDD and a VSS strap lie between the sensor's pads. M8 no longer has extra straps there, since the whole mesh is now four times as dense as that centre band was.
