r02: slice routing
==================

``make route-slice`` takes the slice from the tree through global routing (``9_global_route``), detailed routing on M2 to M6 (``10_detail_route``), a hold and setup ECO on the extracted routes (``11_eco``) and fill (``final.odb``, ``final.def``). Global routing uses a 25% adjustment on every layer and stops the flow if its slack at SS falls below -15 ps, so that detailed routing starts only from a route that is nearly met. Each stage took under 10 s on 8 threads.

.. image:: r02_slice_routed.png
   :width: 400

Abutted node banks
------------------

The first detailed route ended with four markers that no iteration removed, all on M4 at the line where the stacked node banks met:

::

   violation type: Short
   	srcs: net:_04875_ inst:u_node_bank3.u_macro
   	bbox = (34.1280, 67.9680) - (34.2010, 67.9920) on Layer M4
   [WARNING DRT-9934] 1 pins can be entered only through a routing blockage or too near one (first: u_node_bank1.u_macro/rd_out[0]).

The lowest pin of each upper bank (``rd_out[0]``) lies 48 nm above the macro's edge, and the lower bank's M1 to M4 obstruction ended exactly there. The floorplan now parts the stacked banks by ``bank_gap`` (2.16 um, eight rows of halo). The next route had no marker.

Timing on the routed wires
--------------------------

The first routed report gave +94.2 ps of setup and -11.8 ps of hold with a flop insertion delay of 217 ps at SS, against 314 ps estimated at the tree. The timer had seen no wires at all, because the router only uses an extraction once it has been written and read back as SPEF. The routed stages now extract, write the SPEF and read it. With the wires in, the same layout read +36.0 ps and +10.8 ps, and the ECO repaired hold on those figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router markers
   * - tree, placement estimates
     - +33.4
     - +10.0
     -
     -
   * - global route, after repair
     - +24.0
     - +11.7
     - 0 (7 edges over the adjusted capacity, all with free tracks)
     -
   * - detailed route, extracted
     - +20.1
     - +11.2
     -
     - 0
   * - ECO, fill, extracted
     - +20.2
     - +14.3
     -
     - 0

These are the flow's own figures in functional mode for the present netlist, after the port buffers and the shift-mode hold repair of the sign-off record.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Note
   * - synthesis
     - 13,098
     - 4,728 registers
   * - detailed placement
     - 14,652
     - scan, repair and 198 port buffers, without taps and macros
   * - routed
     - 17,700
     - with the tree (752 cells) and about 2,300 hold buffers, without fill, taps and macros

The routed count is 1.35 times the synthesized one. The slice's limit is 52,000 and the estimate 26,000 placed cells. The utilization of the routed core is 53.5% with taps and macros, and 7.1% of the placed cells are SLVT.

Weaknesses
----------

The placer leaves the walker channel between the two node-bank columns empty and puts the walker east of the templates, so every node bank is wired across one or two macros (the west banks' clocks come from 44 to 53 um away). The node-bank paths still meet timing, but the channel is wasted area, and the plan (section Floorplan) puts the walker between the banks. Pulling the walker into the channel needs a placement region or a change of the bank orientation, which was not tried.

Not run
-------

Antenna repair is not needed, since the kit has no antenna rules. No decap cells are placed. The typical-only SRAM views make every path through an SRAM an estimate.
