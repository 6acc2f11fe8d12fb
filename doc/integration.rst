Moundbuilder-MRE integration
============================

Moundbuilder-MRE is delivered as one hardened block, ``mre_top``, which contains four placed instances of the hardened slice ``mre_slice`` and the temperature sensor ``u_sensor``. You place ``mre_top`` in the chip with its south edge facing the forwarding pipeline and its west edge facing the register bus, and you connect its power mesh to the chip's bumps. Its ports and registers are specified in :doc:`the interface specification <interface>`, and its structure, floorplan and budgets in :doc:`plan`.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases. It writes those of the top into ``build/mre_top/handoff/`` and those of the slice into ``build/mre_slice/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Variants
   * - GDS
     - one
   * - LEF abstract
     - one
   * - Liberty
     - one for each sign-off corner (SS and FF)
   * - netlist (Verilog)
     - one
   * - SPEF
     - one for each sign-off corner
   * - SDC
     - one for each mode (``func`` and ``shift``)

The top's netlist instantiates ``mre_slice`` four times. For a flat timing run of the chip you read the top's netlist and SPEF together with those of the slice. In a hierarchical run the slice's Liberty view stands in for the slice.

The sensor is a black box whose views are written by the project from the sensor's specification:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract, 24 x 24 um, M1 to M5 blocked, supply pins on M5
     - ``views/tsensor.lef``
   * - timing at SS, TT and FF
     - ``views/tsensor_ss.lib``, ``views/tsensor_tt.lib``, ``views/tsensor_ff.lib``
   * - behaviour for simulation
     - ``views/tsensor.sv``

The SRAM macros and the sensor stand in the GDS as cells under their library names, so the chip's GDS merge can insert their layouts. The analog team's layout and views of the sensor replace the project's views in the chip. The pin timing that the engine relies on is given in the interface specification, section Sensor.

Timing at the ports
-------------------

The port budgets are in :doc:`plan`, section Timing constraints. They count from the mean arrival of ``clk`` (or ``reg_clk``) at the engine's registers, not from the clock pin. When you balance the chip's clock tree, take the engine's insertion delay behind its ``clk`` pin into account, so that the forwarding pipeline's registers and the engine's registers see the same edge. Otherwise the difference comes out of the budgets.

The engine's models of its neighbours are a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. A stronger load or a weaker driver on the chip side must be checked in the chip's timing run. ``reg_clk`` is asynchronous to ``clk``, and the engine synchronises every level that crosses, so the chip needs no timing relation between the two.

Supply and bumps
----------------

The top's power grid ends in an M8 and M9 mesh that is densest over the spine's center. The engine's IR results assume VDD and VSS bumps on a 50 um grid for each rail over the whole die, each bump feeding the mesh across its pad, and a VDD and VSS pair directly over the sensor. If the chip's bump map differs, the engine's drop has to be measured again with the chip's bumps.

The specification's drop limits count from the bumps. The engine's share of a rail is 2.5%, split between the top and the slices as :doc:`plan`, section Power, derives. The drop in the package and the bumps is the chip's. The sensor's VDD pins must see at most 1% from the bumps, because its reading tracks VDD. The power assumptions are 2 mW for each SRAM and 0.6 mA for the sensor at SS.

Reset sequence
--------------

The interface specification, section Resets, states what each reset does and its minimum length. At power-up you follow these steps:

1. Start ``clk`` and ``reg_clk``.
2. Hold ``rst_n`` and ``reg_rst_n`` low for at least their minimum lengths, with both clocks running.
3. Release both. You may raise ``reg_req`` at once, because a request waits without ``reg_ack`` until the engine can serve it. The forwarding pipeline waits for ``in_ready`` as in normal operation.
4. Initialise the tables as described below before you send traffic.

A core reset keeps the tables, so after a later ``rst_n`` alone you need not write them again. The counters, QUOTA, DRAIN and the group hold are back at their reset values, and descriptors and copies in flight are lost.

After a reset of the register port alone, the access that was in progress may or may not have been performed. Repeat it. Any access can be repeated safely, because table and counter writes take the written value and DRAIN and the sensor request only start again.

Table initialisation
--------------------

The tables are SRAMs without reset. After power-up they hold unknown values, and a descriptor of a group whose entry was never written walks an unknown list. You must write every entry that traffic will use, and every group entry of every slice.

1. Compute the slice and table index of each group as the interface specification, section Slice and table index, defines them.
2. Write the templates and nodes of each list that is used. An entry is committed by the write of its last word, so write that word last.
3. Allocate one window slot in the group's slice to each (group SA, sender) pair, and write the window entry of each slot. A window of all zeros accepts sequence number 0 once.
4. Write the group entry of every used group with ``enable`` at 1, and the entry of every unused group (4 x 256 = 1,024 in all, less the used ones) with ``enable`` at 0.

Each slice has one staging register. If two masters write table entries, they must not interleave the words of two entries in one slice.

The forwarding pipeline puts the allocated slot in each descriptor's slot field. A sender that uses two group SAs that hash to one slice needs two slots, because sequence numbers are counted for each SA.

Changing a group's list
-----------------------

A group entry can be changed under traffic. Nodes and templates cannot, so you change a list in this order:

1. Write the new list into nodes (and templates) that no list in use reads.
2. Commit the new group entry with one write. Descriptors accepted after ``reg_ack`` use it, and the slice holds each of them until the group's older lists have finished, so the copies for each receiver stay in order. A second group-entry write to the same slice is acknowledged only after that hold has ended.
3. Write DRAIN, and read it until bit 0 is 0. All lists that started before the write have then sent their last copy.
4. Only then rewrite or reuse the old nodes and templates.

To re-key a sender, write its window entry. The commit is the newest write to the slot and applies to the descriptors checked after it.

Scan
----

The engine has 37 scan chains, 8 in each slice, 4 on ``clk`` in the spine and 1 on ``reg_clk``. The interface specification, section Test, gives their port numbers and the shift mode. The chains are stitched by location, so their order is read from the routed netlist in the hand-off views.

State of sign-off
-----------------

The results of sign-off for both levels, including the slice's port budgets as met, the drop at the sensor's supply pins and the idle power ratio, are recorded in the README and in runs/. Items that are not yet met stand in ``signoff/pending`` with their figures. Check the README for the state of the views that you take.
