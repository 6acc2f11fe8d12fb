r02: slice clock tree and SRAM clocks
=====================================

The slice's tree is built by ``make cts-slice`` (``flow/slice/cts.tcl``) below the root gate ``u_clock_gate.u_cell``. It uses LVT buffers of sizes 4, 8 and 12, clusters of at most 16 sinks within 30 um, clock wires estimated on M5 and a skew bound of 30 ps. The SRAM clock pins are taken off the gated clock before the tree is built. After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the mean arrival at the flops, and setup and hold are repaired at SS and FF. All runs below were made with 8 threads on the uncommitted flow on top of ``85ecb9d``.

.. image:: r02_slice_cts.png
   :width: 400

SRAMs on the nearest leaf net
-----------------------------

The first tree hung each SRAM on the leaf net nearest its clock pin. Most flops sit behind the 572 inferred clock gates, so only a few leaf nets lie above the gates, and four SRAMs shared one of them across up to 106 um. The SRAM clocks then arrived far behind the flops, and hold into the SRAM inputs could not be repaired:

::

   cts: insertion slow  mean 313.9 ps, 302.6 to 627.1 ps, spread 324.5 ps over 4658 flops and SRAMs
   cts: u_node_bank1.u_macro slow (clk ^) r 586.1:668.1
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3405 buffers
   worst slack min -187.1   (u_template0.u_macro/wd_in[78], FF)

Fix
---

Each SRAM now joins the nearest net above the gates that arrives at least 80 ps ahead of the flops' mean at SS. A BUFx4 LVT buffer drives the SRAM pin, and BUFx2 RVT buffers are added ahead of it until the SRAM's arrival is within 10 ps below the flops' mean. With a BUFx2 as the driver the node banks still came 55 to 60 ps late, because that cell is slow into the SRAM clock pin, so the driver was made a BUFx4.

.. list-table::
   :header-rows: 1

   * - Tree
     - SRAM arrival at SS, mean of early and late (ps)
     - Flop mean at SS (ps)
     - Hold buffers at the tree
     - Setup after repair (ps)
     - Hold at FF after repair (ps)
   * - nearest leaf net
     - 340 to 627
     - 313.9
     - 3,526 (capped)
     - +1.6
     - -187.1
   * - padded, BUFx2 driver
     - 325 to 377
     - 313.4
     - 2,794
     - +31.1
     - +10.0
   * - padded, BUFx4 driver
     - 306 to 329
     - 313.4
     - 1,103
     - +12.8
     - +10.0

These figures are placement estimates on the netlist of 12,335 cells. The present netlist of 13,098 cells gives at the tree stage a flop mean of 270.9 ps at SS (264.9 to 303.6 ps) and 153.8 ps at FF, with the SRAMs at 266.0 to 290.9 ps at SS.

Insertion delay on the routed slice
-----------------------------------

From the clock pin to the registers, on extracted wires of the routed slice (``make route-slice``, ``12_finish.spef``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Mean (ps)
     - Range (ps)
     - Spread (ps)
   * - SS
     - 4,728 flops
     - 258.0
     - 252.4 to 285.9
     - 33.4
   * - SS
     - 8 SRAMs
     - 264.5
     - 252.9 to 270.8
     - 17.9
   * - FF
     - 4,728 flops
     - 146.0
     - 140.6 to 162.8
     - 22.3
   * - FF
     - 8 SRAMs
     - 148.9
     - 137.7 to 154.6
     - 17.0

The sign-off's own figures on the same layout are a mean arrival of 256.8 ps at SS, 185.6 ps at TT and 145.6 ps at FF, a clock skew of 34.0 ps, a port skew of 21.0 ps and a clock slew of 21.6 ps. The tree below the gate is rebuilt identically from the same placement, which a second build from unchanged inputs confirmed, so each instance at the top sees these figures behind its clock pin. The SRAM views are typical only, so the SRAM arrivals and every path through an SRAM are estimates.
