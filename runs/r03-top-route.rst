r03: top routing
================

``make route-top`` takes the top from the tree through global routing on M2 to M7 (``11_global_route``), detailed routing (``12_detail_route``), a hold and setup ECO on the extracted routes in both modes (``13_eco``) and fill (``final.odb``, ``final.def``). ``make gds-top`` merges the slice's own GDS and the kit's cells into ``final.gds``, with the sensor as an empty cell. Every stage took under a minute on 8 threads. The stages and settings follow the slice's (``r02-slice-route``): a 25% adjustment on every layer, and detailed routing only from a global route within -15 ps of setup at SS.

.. image:: r03_top_routed.png
   :width: 700

Sensor band
-----------

The global route has no overflow before or after repair. Its tightest place is the strip east of the sensor, at the edge of the keep-out:

::

   [INFO GRT-9038] Overflow of the first routes: 17015 tracks on 4701 gcell edges, 2272 edges short of tracks.
   [INFO GRT-9038] Overflow: 42 tracks on 42 gcell edges, 0 edges short of tracks.
   Total          4543889        610979           13.45%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (199.5, 130.0) (201.8, 132.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

A global route of the repaired placement gave 0 overflow again, with the tightest area at (198.4, 144.8) um at 97%. The nets whose vertical guides cross the sensor's middle line, from the route guides:

.. list-table::
   :header-rows: 1

   * - Place
     - Layer
     - Nets
   * - over the sensor
     - M7
     - 195
   * - beside the sensor
     - M3
     - 323
   * - beside the sensor
     - M5
     - 226
   * - beside the sensor
     - M7
     - 190

The map below shows the routing congestion of the sensor band (about 150 to 220 um across, 110 to 175 um up), from a global route by OpenROAD itself of the placed DEF ``11_global_route.def``. The sensor shows dark because it blocks M1 to M5, and the darker column at its east edge is the strip that carries most of the crossing.

.. image:: r03_top_congestion.png
   :width: 700

Only M7 runs vertically over the sensor, as planned. The strips beside it also carry M3, because the placer puts the spine's logic right up to the keep-out.

Sensor pins
-----------

Every detailed route ends with 46 markers that no iteration removes, all at the sensor's 16 signal pins:

::

   violation type: Metal Spacing
   	srcs: net:_07198_ inst:u_sensor
   	bbox = (196.5490, 134.0160) - (196.8000, 134.0640) on Layer M4
   violation type: Short
   	srcs: net:_07198_ inst:u_sensor
   	bbox = (196.5600, 134.0050) - (196.5840, 134.0990) on Layer M5
   [WARNING DRT-9910] 46 violations are left after 4 rounds; this layout does not close.

The sensor's pins are 0.024 um high on M4 at its east edge, and its M4 obstruction leaves 0.048 um above and below each pin. The obstruction is wide metal, and ASAP7's M4 spacing table asks 0.072 um between wide metal and any wire. No wire can reach a pin on M4 without breaking that rule, and the router then drops a via through the sensor's M5 obstruction. The flow cannot mend this, because the sign-off holds the layout to the sensor's own LEF. A scratch route of the same global route with a copy of ``views/tsensor.lef`` whose 17 pin-side M4 obstruction rectangles stop 0.072 um from the pins (for example ``RECT 23.664 4.560 24.000 5.400`` in place of ``RECT 23.664 4.536 24.000 5.424``) ended with 0 markers, against 46 with the committed LEF.

Port buffers and slew
---------------------

The timing sign-off of the first routed layout (``--only slack,electrical,clocks,sdc,constrained,exceptions``) passed slack, clocks, constrained and exceptions, and failed electrical:

::

   fail slew/func/SS: 1 pins over; worst hold7766/A 0.3387 ns (at most 0.32)
   fail port_buffers: 28 ports meet logic with no buffer or pad between: eg0_ready, eg1_ready, eg1_valid, in_desc[0], in_desc[1] and 23 more
   figures: period_ns=0.941 setup_slack_ns=0.030696 hold_slack_ns=0.013829

Detailed placement now puts a kept BUFx4 at every port that meets logic (617 ports), beside the port at the spine's edge, as the slice does. The ECO runs repair_design after its hold repair, so that the nets that hold buffers lengthened keep the slew limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - First layout, setup at SS (ps)
     - Hold at FF (ps)
     - Second layout, setup at SS (ps)
     - Hold at FF (ps)
   * - tree, placement estimates
     - -8.4
     - +10.0
     - -5.8
     - +10.0
   * - global route, after repair
     - +30.8
     - +11.2
     - +41.4
     - +10.6
   * - detailed route, extracted
     - +29.4
     - +9.3
     - +48.8
     - +9.5
   * - ECO and fill, extracted
     - +29.4
     - +14.5
     - +44.7
     - +14.3
   * - timing sign-off
     - +30.7
     - +13.8
     - see ``r03-top-signoff``
     -

The flow's figures are in functional mode. The router's 46 markers are the same in both layouts.

Clocks and cell counts
----------------------

From the second layout's fill stage, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``clk``, 5,924 spine registers
     - 426.5
     - 31.5
     - 236.1
     - 25.4
   * - ``clk``, four slice pins
     - 167.0
     - 2.4 (spread)
     - 97.0
     - 1.8 (spread)
   * - ``reg_clk``, 89 registers
     - 174.1
     - 15.8
     - 97.4
     - 7.6
   * - ``sns_clk``, 16 registers
     - 642.5
     - 33.1
     - 349.2
     - 18.4

.. list-table::
   :header-rows: 1

   * - Stage
     - Spine cells
     - Note
   * - synthesis
     - 13,332
     - 6,029 registers
   * - detailed placement
     - 15,984
     - scan, repair and 617 port buffers, without taps and macros
   * - routed
     - 21,094
     - with 1,561 clock cells and 2,845 hold buffers, without fill, taps and macros

3.8% of the routed spine's cells are SLVT.

Not run
-------

No decap cells are placed. Antenna repair is not needed, since the kit has no antenna rules. The slice's SRAM paths rest on typical-only views inside the slice's Liberty, so every figure that crosses a slice is an estimate. Flat timing across both levels was not run here.
