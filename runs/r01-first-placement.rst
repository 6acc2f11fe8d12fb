r01: first placement of both levels
===================================

Commit ``bee78fb``. Both levels were taken from synthesis through detailed placement by ``make place-slice slice-abstract top-place`` with 4 threads. The top used the placed slice's views (``make slice-abstract``), written one corner a session. Slack is at SS with ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV, the SRAMs' 10% derate and the uncertainties. Hold is at FF with ideal clocks, before any hold repair.

.. image:: r01_top_placed.png
   :width: 400

Sizing
------

``ACTIVE_LISTS`` was tried at 4 and 6. The slice estimate is 26,000 placed cells, and the largest accepted value comes nearest, so the package now sets 6.

.. list-table::
   :header-rows: 1

   * - ``ACTIVE_LISTS``
     - Synthesized cells
     - Placed cells
     - Growth
     - Utilization
     - WNS (ps)
   * - 4
     - 11,903
     - 13,241
     - 1.11
     - 50.6%
     - +41.2
   * - 6
     - 12,335
     - 13,710
     - 1.11
     - 51.1%
     - +82.3

The placed count leaves out the clock tree and hold repair. About 750 SRAM inputs need hold buffers at FF, so the routed count will be higher (see the plan, section Sizing). The spine synthesizes to 13,613 cells and places at 15,891 against its 16,000 estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Global-route overflow
     - SLVT share
   * - ``mre_slice``
     - +82.3
     - 0
     - -6.2
     - 0
     - 8.2%
   * - ``mre_top``
     - +66.3
     - 0
     - -5.2
     - 0
     - 2.4%

The slice's worst paths are the window check (64-bit subtract, bitmap test and verdict, about 780 ps of cells) and the synchronous reset's fan-out from the ``rst_n`` pin to about 4,500 flops. The top's worst are the slice scan outputs to the west scan ports, the egress select into 256 multiplexer bits and the 32-bit ingress counter. Hold misses are on SRAM write data inputs (50 ps of SRAM hold) and on inputs with 0 ps minimum delay, which hold repair after the clock tree takes.

At the top the first global routes overflowed by 12,005 tracks at the sensor's pin edge. Moving the sensor's signal pins from its west edge (at the mouth of the channel between the slices) to its east edge, and two more router iterations, gave no overflow. 180 nets cross the sensor's middle on M7 over it, and 185 on M7, 214 on M5 and 319 on M3 beside it.

Checks
------

``scripts/check_floorplan.py`` passes on both placed DEFs: macro orientations R0 and MY, slice pins on M4 in the middle 80% of the east edge with the clock at the middle, slice origins on the row and M4 grids, a 6.48 um channel, the sensor at the spine's center with no cell in its keep-out, pin sides, routing layers, and every chain from ``scan_in`` to ``scan_out`` (8 slice chains of 559 and 560 flops, 4 spine chains of 1,479 on ``clk`` and one of 83 on ``reg_clk``). Turning the window macro to S in a copy of the slice DEF made it fail on that macro.

The early sign-off of the top on its placed DEF passes lock, placement, constrained and exceptions. Its sdc check is open on the input delay that starts the alarm's paths at ``u_sensor/ALARM``, listed as a tool fault in ``signoff/pending`` with ``scripts/check_alarm_arc.py`` standing in. That script fails on a copy of the sensor Liberty with an arc on ``ALARM``.

Not run: the clock tree, routing, extraction and the whole sign-off.
