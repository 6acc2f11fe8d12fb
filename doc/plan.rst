Moundbuilder-MRE plan
=====================

Moundbuilder-MRE is the multicast replication engine of the carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver, with the receiver's outer IPv6 header built from a template. Packet data never enters the engine. The engine is built in ASAP7 at 1.2 GHz (833 ps) and signed off at SS, 0.63 V and 100 C with on-chip variation, with hold also checked at FF.

The engine is a spine and four identical slices. The spine hashes each descriptor's group to one slice, carries the descriptor to it and merges the copies of the four slices onto two egress ports. A slice holds the tables of the groups that hash to it and does all the work of a group. The slice is hardened once as ``mre_slice`` and placed four times in ``mre_top``. The engine holds about 120,000 placed cells, 32 SRAM macros and the on-die temperature sensor ``tsensor``.

This document is the specification of the engine's structure, floorplan and clocking. Everything that can be seen at the ports and registers is in :doc:`the interface specification <interface>`, which this document does not repeat.

Data flow
---------

1. The spine accepts a descriptor when ``in_valid`` and ``in_ready`` are both high, selects the slice from the group and sends the descriptor up the spine to that slice over a credited link.
2. The slice reads the group entry (list head and receiver count) and the window entry of the descriptor's slot in the same cycle.
3. While the window check decides whether the descriptor is fresh, the head node is read speculatively from the group entry. The copies of a dropped descriptor are squashed before they leave the slice.
4. A fresh descriptor takes one of ``ACTIVE_LISTS`` list contexts. The walker reads the nodes of two lists in flight, alternating between them, and forms each next node address in the cycle in which the node returns.
5. Each node gives two receivers. For each receiver the rewriter reads the tunnel template, fills in the fields of the copy and writes the copy to the slice's output register.
6. The spine takes the copies of the four slices and drives them on ``eg0_*`` and ``eg1_*``, keeping the order of each slice.

Slice and table index
~~~~~~~~~~~~~~~~~~~~~

The slice and the table index of a group are defined in the interface specification, section Slice and table index. The slice is the XOR of the five 2-bit fields of the group, so groups that software numbers in sequence are spread over all four slices. You can compute the place of every group in software and fill its tables there.

Slice pipeline
--------------

Edges are counted from E0, the rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. The window SRAM alternates between a read slot and a write slot, so a descriptor that reaches the slice when the window port is in its write slot waits one cycle. The table gives both cases.

.. list-table::
   :header-rows: 1

   * - Register or event
     - Place
     - Read slot free
     - Write slot first
   * - ingress skid buffer, and ``wake`` to the selected slice (the hash is formed before E0)
     - spine, south edge
     - E0
     - E0
   * - descriptor on its way up the spine
     - spine, middle
     - E1
     - E1
   * - descriptor at the slice's pins
     - spine, beside the slice
     - E2
     - E2
   * - slice ingress register
     - slice pin edge
     - E3
     - E3
   * - wait for the window read slot
     - slice
     -
     - E4
   * - group table and window SRAMs take the address
     - slice
     - E4
     - E5
   * - node bank takes the head pointer, window word registered
     - slice
     - E5
     - E6
   * - template SRAMs take receiver 0's template index, verdict registered
     - slice
     - E6
     - E7
   * - template word registered
     - slice
     - E7
     - E8
   * - copy built in the slice output register
     - slice pin edge
     - E8
     - E9
   * - spine return register
     - spine
     - E9
     - E10
   * - egress register, ``eg*_valid`` high
     - spine, south edge
     - E10
     - E11
   * - copy transferred
     -
     - E11
     - E12

The slice's ``wake`` must be high from two cycles before its ``in_valid`` (see the interface specification, section Slice protocol). ``wake`` leaves the spine with the skid buffer at E0, so the descriptor is presented at the slice's pins from E2 and the slice takes it at E3. The stage at E2 also splits the wire up the spine.

The specification's limit is a first copy within 14 cycles of E0 when nothing else is in flight. The worst case transfers at E12, so 14 - 12 = 2 cycles are left for register stages that the wires of the floorplan may need. At 833 ps that is 10.0 ns against 11.7 ns, and release 1.4 adds no stage (the latency run gave 12 cycles in run r27). A slice sends one copy a cycle on four return credits only while the loop from sending a copy to getting its credit back takes at most four cycles. A wire stage added on a slice link lengthens that loop, so it needs a return credit added with it.

SRAM-to-SRAM paths
~~~~~~~~~~~~~~~~~~

Two paths run from one SRAM's output to another SRAM's address in a single cycle, and they are the hardest paths of the slice. The group table's head pointer goes to the node banks for the speculative head read (E5), and receiver 0's template index goes from the node bank to the template SRAMs (E6). Each holds the SRAM's access, a bank-select or pointer mux and the fan-out to the address pins of several macros.

The walker registers each following node's next pointer in its list context in the cycle in which the node returns, and reads the next node one cycle later. A node gives two receivers, and each receiver takes one cycle of the template port, so a list needs a node only every two cycles and the registered pointer costs no throughput (one list was measured at 1.000 copies a cycle in the slice's unit test). This takes the pointer chase, which the plan had as the walker's loop, off the critical paths.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 833
   * - node SRAM access, 218 ps with the 10% derate for typical-only views
     - 240
   * - SRAM address setup
     - 50
   * - setup uncertainty
     - 28
   * - left for the muxes, the fan-out and their wires
     - 833 - 240 - 50 - 28 = 515

The logic and wires in those 515 ps carry the 5% OCV derate, so they may take about 515 / 1.05 = 490 ps before the derate. These figures rest on the typical-only SRAM views and are estimates. The banks stand round the walker with their pin edges facing it, so the fan-out wire stays short (see Floorplan).

Memories
--------

Each slice holds eight single-port SRAM macros, 32 in the engine. Each SRAM sits behind a wrapper. The entry layouts are in the interface specification, section Address map. Sizes are taken from the macros' LEF views.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
     - Traffic use
   * - group table
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - 351.12
     - one read a descriptor
   * - anti-replay windows
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84
     - 1,404.48
     - one read and one write a descriptor
   * - node banks
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 4 x 702.24 = 2,808.96
     - one read a node, bank ``node[9:8]``
   * - tunnel templates
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84
     - 2 x 1,404.48 = 2,808.96
     - one read a copy, both macros together

The macros of one slice cover 351.12 + 1,404.48 + 2,808.96 + 2,808.96 = 7,373.52 um\ :sup:`2`, and those of the engine 4 x 7,373.52 = 29,494.08 um\ :sup:`2`. The SRAMs have no reset, so you must write every entry that traffic will use before traffic starts (see :doc:`integration`). Their timing views are typical only, so every timing run derates them by 10% instead of the 5% OCV of the standard cells.

Anti-replay windows
-------------------

The window SRAM has one port, which serves a read slot and a write slot in alternate cycles. A descriptor reads its window entry in a read slot and its update is written in a later write slot, so a slice starts at most one descriptor every two cycles. The reads and writes of successive descriptors still overlap, so a second descriptor of one slot can read the window before the first one's update is written, and it must see that update.

The check stage uses this rule. It compares its slot with every window write issued after its own read, whether the write is still pending or already committed to the SRAM, and takes the newest of them in place of the word that it read. If there is none, it uses the word it read. Comparing only pending writes is not enough, because a write that commits between the read and the check is then missed and a duplicate is accepted.

A register write to a window entry is committed through the same write slot. It is written after every traffic update whose check came before it, so it is the newest write to its slot. It takes part in the same comparison, so a descriptor that is already past its read but is checked after the commit checks against the new word, and its update is computed from it. The outcome for software is in the interface specification, section Collisions.

The descriptor's slot field names a window, not a sender. Sequence numbers are counted for each security association, so two group SAs of one sender in one slice need two windows. The specification's rule is that software allocates one slot to each (group SA, sender) pair in a slice and the engine uses only the slot that the descriptor names.

These rules are checked in the Murphi models described in :doc:`models`.

List contexts and the walker
----------------------------

A slice holds ``ACTIVE_LISTS`` list contexts, set in the package ``mre_pkg``. The planned value was 4, and 2 to 6 are accepted. It is set to 6 (see Sizing). A fresh descriptor takes a free context. When every context is busy it waits, and the interface specification gives the worst wait in section Performance.

The contexts are kept in admission order. The first two are in flight, and the walker alternates its node reads between them, the older one first. A list that has read ``QUOTA`` nodes in its turn while another list waits goes to the back of the order, and the next list in the order comes into flight. A new list joins at the back. Preemption moves a list only within the contexts and does not park it outside them, because a later list of the same group could then overtake it.

A later list of a group never overtakes an earlier list of the same group. Both lists walk the same nodes from the same head (the group-entry hold below makes sure of that), so the one with more receivers left is behind. Each context keeps its group index and a record of which contexts were busy when it was admitted, which are the older ones. A list whose older list of the same group has as many receivers left or more, and so has not yet read the node that the later list would read next, gives up its turn: it goes to the back of the order when other lists wait, and otherwise lets the other list in flight read. The oldest list of each group is never held back, so the rotation always moves.

The quota alone does not keep this order. Two lists of one group in flight with no other list waiting read without preemption and both pass their quota. When a third list arrives, whichever of the two reads first goes to the back first, and the later list can then stand ahead of the earlier one in the order. The testbench's order run found that case (a later list read node 667 of group 32 before the earlier one), and the rule above was added for it.

The rewriter takes receivers in the order of the node reads, and the egress merge keeps each slice's order, so the copies for a receiver leave in the order of the descriptors.

Group-entry hold and DRAIN
~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument above needs two lists of one group to use the same list. When software commits a new group entry while the group has traffic, a later descriptor would otherwise start on the new list while an earlier one is still on the old list. With a 500-node list that has receiver R last, and a new list that has R first, the later descriptor's copy for R would leave hundreds of cycles before the earlier one's.

The specification's rule is the group-entry hold. Each started list keeps the index of its group. A descriptor that reads a group entry committed after older lists of its group started waits, before it takes a context, until those older lists have sent their last copy. The commit marks only those lists: the contexts and queued lists of the group by their index, and their receivers in flight by the group index that each carries through the walker and the rewriter's queue. Lists of other groups run on. While such a hold is pending, a second group-entry write waits, so a slice has at most one hold at a time. STATUS bit 2 shows the hold.

Nodes and templates of a list in use are not protected in this way. DRAIN marks every list that has passed its window check and reads 1 until each marked list has sent its last copy to the spine. The safe way to change a list is in :doc:`integration`.

Rewriter
--------

For each receiver the rewriter reads both template macros in one cycle and builds the copy as the interface specification, section Copy descriptor, defines it. It adds the descriptor's length to the template's payload length field, copies the handle and the receiver's tag, takes the next hop from template bits 206:192 and sets ``last`` on the last copy of the descriptor. A dropped descriptor's copies are squashed here, because the verdict (E6) arrives after the speculative head read (E5).

The 256-bit copy has room for 192 header bits, the 32-bit handle, the 16-bit tag, a 15-bit next hop and the last flag, and for nothing more. The specification's rule is therefore that the next hop is 15 bits and the template's bits 255:207 are reserved. The IPv6 source address is the same for all copies and has no room in the copy. The specification's rule is that the engine holds no source address and the forwarding pipeline adds it.

Egress merge
------------

Each slice has a spine return register and four return entries behind it, which it uses by credit. Both egress ports can take a copy from any slice, and the two ports do not take the same slice in one cycle. A copy of a slice goes to a port only when no older copy of that slice waits at the other port. Without this rule a copy stalled at one port would be passed by a later copy of the same slice on the other port, and a receiver could see two copies out of order. Copies of different slices may leave in any order. To sustain two copies a cycle, the arbiter must load both ports in a cycle in which two slices have copies and both ports are free.

The arbiter has one more rule (:doc:`design_review`, row C10), which release 1.3 added as a metal-only ECO on release 1.2's routed top and which is part of the RTL from release 1.4. Port 0 does not take again the slice whose copy it transfers when three or more slices are sure to stay loaded at the next edge and port 1 will have room then. With four slices loaded each slice then sends a quarter of the copies, where release 1.2's port 0 kept one slice for as long as that slice had copies. The interface specification, section Egress share, states the rule and the shares that follow from it. The condition is formed one edge ahead, from the copies arriving from the slices, the counts of the return entries and the next state of port 1's skid register, and held in a register (``retake_q``), so that the mask reaches the arbiter one gate after a flop. The register runs on the free-running ``clk`` and has no reset, because it is loaded at every edge from flags that the reset clears.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period ``func``
     - Period ``shift``
     - Uncertainty hold / setup
     - Domain
   * - ``clk``
     - port ``clk``
     - 833 ps
     - 10 ns
     - 8 / 28 ps
     - spine and slices
   * - ``reg_clk``
     - port ``reg_clk``
     - 5 ns
     - 10 ns
     - 8 / 150 ps
     - register port front end, asynchronous to ``clk``
   * - ``sns_clk``
     - generated, ``clk`` divided by 16
     - 16 x 833 = 13,328 ps
     - not defined (``clk`` is selected)
     - 8 / 28 ps
     - sensor interface

The divider is a counter in the spine, clocked by ``clk`` and held while the core is in reset. Its output passes through a clock mux that selects ``clk`` when ``test_mode`` is high. ``sns_clk`` is created on the mux output as a clock generated from ``clk``, not on the counter's register, and the two are timed as related clocks, so paths between the sensor interface and the core are checked like any other path. The sensor's ``CLK`` pin is driven by ``sns_clk`` itself.

Sensor interface
~~~~~~~~~~~~~~~~

The sensor's timing is known only as its latest output time (2.5 ns after its rising edge) and its ``REQ`` setup (1 ns). Its earliest output time and its ``REQ`` hold are not known. The specification's rule is that the engine launches ``REQ`` and captures ``DATA`` and ``DONE`` on the falling edge of ``sns_clk``. The divider toggles its output every 8 ``clk`` cycles, so ``sns_clk`` has a duty cycle of exactly 50% and its falling edge lies 8 x 833 = 6,664 ps from the sensor's rising edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin before the engine's delays
   * - ``REQ`` setup at the sensor
     - 6,664 - 1,000 - 28 = 5,636 ps, less the launch flop and wire
   * - ``REQ`` hold at the sensor
     - 6,664 - 8 = 6,656 ps, whatever hold the sensor needs below that
   * - ``DATA`` and ``DONE`` setup at the engine
     - 6,664 - 2,500 - 28 = 4,136 ps, less wire and flop setup
   * - ``DATA`` and ``DONE`` hold at the engine
     - 6,664 - 8 = 6,656 ps, even if the outputs change at once after the edge

Any earliest output time and any ``REQ`` hold up to about 6.6 ns is therefore met, so neither unstated value matters. The sensor's Liberty views use 0 ns for both.

Slice clock gate
~~~~~~~~~~~~~~~~

Each slice has one clock gate at its clock pin, with its test enable on ``scan_en``. Its enable is the OR of ``wake``, the slice's reset, the slice's own work and any output credit that the spine still owes it. The reset term makes sure that a synchronous reset acts in an idle slice, and the credit term makes sure that every credit the spine returns after ``busy`` falls is counted. Without them an idle slice keeps its power-up state through reset, or loses credits until the engine hangs.

The gate sits inside the slice and not in the spine. All four instances then carry the same gate and the same tree behind their clock pins, and the top's clock tree has to balance only the four pins. A gate in the spine would give the mirrored instances different insertion delays.

Once the slice's tree is built, the flow moves the gate beside the tree's first buffer, which the tree builder puts near the centre of the registers. Left where placement puts it, near the logic of its enable, the ICGx1 drives the wire to that buffer with a slow edge, and every register of the slice comes 30 to 40 ps later (run r39). Each picosecond of the slice's insertion delay is one that the top must add to the spine's tree.

The top's tree stage balances the spine's registers against the slices' by delay stages of about 24 ps on the earlier branch. A stage is added only while the gap is over half of what the last stage added, so the two branches end within half a stage of each other. The last stage then takes the buffer, from ``BUFx2`` to ``BUFx16f`` in RVT or LVT, that leaves the smallest gap at SS. A spine that ends behind the slices costs setup and hold between the slices and the 1,024 return registers behind every slice, and one that ends ahead of them costs the flat run's input setup and output hold at the core ports, which count from the whole engine's mean arrival. Half a stage either way was too much in the column (run r39). A loop that crossed back and forth added about 40 ps to every register's insertion delay (run r32).

Spine clock gates
~~~~~~~~~~~~~~~~~

The spine's wide data registers take ``clk`` through 28 instances of the clock gate wrapper
(``mre_clock_gate``). Most are opened exactly in the cycles in which their bank loads, and the registers
behind them load on every edge of the gated clock, so they need no multiplexer to hold their value. The
egress ports' gates are the exception. Their enables may not wait for the raw ``eg_ready``, which arrives
too late for a gate's early clock at 833 ps, so they open whenever a bank may load, and ``eg_ready`` holds
the bank through a multiplexer (run r26). Synthesis is told to put no second gate on those registers. Every gate
has ``scan_en`` on its test enable, as the slice's gate has. In ``shift`` all gates are open and every
chain shifts. In capture ``scan_en`` is 0 and the gates act as in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 22 6 8

   * - Bank
     - Module
     - Enable
     - Gate instance
     - Flops
     - Insertion behind ``clk`` (ps)
   * - ``entry[k]`` of return buffer ``s`` (16 gates, 4,096 flops)
     - ``mre_spine_return``
     - ``slice_valid[s] && write_pointer == k``
     - ``u_return.g_buffer[s].g_entry[k].u_clock_gate``
     - 256 each
     - SS 424.9 to 427.9 (115.1 to 120.6 behind the gate), FF 232.9 to 239.4 (62.5 to 64.9)
   * - ``main_desc`` of each egress port (2 gates)
     - ``mre_spine_egress_port``
     - ``skid_valid || load``, and the bank loads when ``move = !main_valid || eg_ready``
     - ``u_egress.u_port0.u_clock_gate_main``, ``u_egress.u_port1.u_clock_gate_main``
     - 256 each
     - SS 424.2 to 425.6 (117.0 to 117.2 behind the gate), FF 234.6 to 235.8 (63.6 to 63.7)
   * - ``skid_desc`` of each egress port (2 gates)
     - ``mre_spine_egress_port``
     - ``main_valid && load``, and the bank loads when ``!move``
     - ``u_egress.u_port0.u_clock_gate_skid``, ``u_egress.u_port1.u_clock_gate_skid``
     - 256 each
     - SS 424.7 to 425.2 (116.9 to 117.7 behind the gate), FF 234.8 to 235.5 (63.4 to 63.9)
   * - ``head_desc``, ``head_slice``
     - ``mre_spine_ingress``
     - ``load_head_from_skid || load_head_from_input``
     - ``u_ingress.u_clock_gate_head``
     - 130
     - SS 425.6 (92.9 behind the gate), FF 237.2 (51.2)
   * - ``skid_desc``, ``skid_slice``
     - ``mre_spine_ingress``
     - ``load_skid``
     - ``u_ingress.u_clock_gate_skid``
     - 130
     - SS 425.5 (92.7 behind the gate), FF 237.3 (51.2)
   * - ``up_desc``
     - ``mre_spine_ingress``
     - ``head_go``
     - ``u_ingress.u_clock_gate_up``
     - 128
     - SS 426.1 (93.0 behind the gate), FF 237.8 (51.4)
   * - ``send_desc``
     - ``mre_spine_ingress``
     - ``up_valid != 0``
     - ``u_ingress.u_clock_gate_send``
     - 128
     - SS 425.4 (92.3 behind the gate), FF 237.5 (51.0)
   * - ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - ``mre_spine_reg_core``
     - ``state == IDLE && request_seen && access_enable``
     - ``u_reg_core.u_clock_gate_command``
     - 49
     - SS 429.7 (88.4 behind the gate), FF 237.9 (48.5)
   * - ``cmd_rdata``
     - ``mre_spine_reg_core``
     - ``(state == TAKEN && !slice_access) || (state == WAIT_ACK && cfg_ack[cmd_slice])``
     - ``u_reg_core.u_clock_gate_rdata``
     - 32
     - SS 424.8 (78.4 behind the gate), FF 232.7 (40.0)
   * - ``ingress_count``
     - ``mre_spine_reg_core``
     - ``!rst_n || write_ingress_count || accepted``
     - ``u_reg_core.u_clock_gate_ingress_count``
     - 32
     - SS 428.8 (85.0 behind the gate), FF 240.7 (46.6)
   * - ``egress_count``
     - ``mre_spine_reg_core``
     - ``!rst_n || write_egress_count || egress_increment != 0``
     - ``u_reg_core.u_clock_gate_egress_count``
     - 32
     - SS 427.7 (82.1 behind the gate), FF 237.7 (45.4)

The last column gives the mean clock arrival at the bank's registers, counted from the ``clk`` port of
``mre_top`` at SS and at FF, and in brackets the part of it behind the gate's own clock pin. The
figures come from ``make clock-insertion``, which times ``func`` in OpenROAD on the layout and the
extracted parasitics of the top's whole sign-off run, one corner a session, and takes the mean of the
early and late arrival at each register. They were read in run r22, the clean ``make signoff`` of
commit ``204d797``, which prints them in the same table. The 143 free-running spine registers on
``clk`` arrive at 425.7 ps at SS and 238.5 ps at FF, so the gated banks lie between 1.5 ps before and
4.0 ps after them at SS, and between 5.8 ps before and 2.2 ps after them at FF. The register core's
four gates, 144 to 166 um from the south edge, lie at 424.8 to 429.7 ps at SS, and its command and
ingress counter gates are the latest of all. Return buffers 1 and 3 in the spine's north half (171 to
192 um) lie at 425.3 to 427.9 ps, and the banks of the south half at 424.2 to 427.0 ps. The gates sit
at the middle of their registers (the flow moves each gate there before detailed placement), and the
tree builder buffers each gated branch.

In release 1.1 the banks lay at 431.3 to 452.3 ps at SS and 240.3 to 261.4 ps at FF, between 4.7 ps
before and 16.3 ps after its free-running registers (436.0 ps) at SS, with the north half's banks the
latest. Those figures were read on a rebuild of commit ``0112cdb`` whose sign-off figures equal r15's
(r17). The layout tool's own timer and extraction at the end of the top's flow, which gave this table
in release 1.1, put every bank 4 to 6 ps earlier at SS and 4 to 5 ps earlier at FF.

The gates hold 5,781 flops in all. The two counters are the only gated registers with a reset, and
their enables hold ``!rst_n`` because a synchronous reset acts only on an edge that reaches the flops.
The data registers have no reset, as in release 1.0, and their contents count only while a valid flag
that the reset clears is set.

The synchronisers, the reset logic (``mre_spine_reset`` and the reset synchronisers), every valid
flag and credit counter, the egress pointers, the register core's state machine, the divider and the
sensor interface stay on the free-running ``clk``. The register front end stays on ``reg_clk``.

Note that the enables of the egress gates depend on ``eg_ready`` and those of the ingress head and
skid gates on ``in_valid``, both ports with an input delay of 425 ps. A gate needs its enable before
its own clock pin rises, which is earlier than the flops behind it, so these are the tightest paths
into the gates.

Resets
------

The interface specification, section Resets, states what each reset does. This section gives the structure behind it and derives the minimum lengths.

``rst_n`` and ``reg_rst_n`` are each asserted asynchronously and released through a two-stage synchroniser in the spine. All other registers use synchronous reset, because ASAP7 scan flops have no asynchronous reset. The spine carries the core reset to each slice through two pipeline stages, one for each half of the wire. The sensor interface has a third synchroniser, on ``sns_clk``. It is asserted with the core reset and released two ``sns_clk`` edges after the divider starts, because the divider does not run while the core is in reset and the sensor interface would otherwise see no edge with its reset applied.

While the core is in reset, and until every slice has left reset, ``in_ready`` is low and both egress ports are idle. A register request waits without ``reg_ack`` until the core is out of reset and the sensor interface is out of reset too. The specification's rule is that the second condition holds for every register request, not only for the sensor's, because a conversion request acknowledged while the sensor interface was still in reset would be lost.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - What ``rst_n`` must cover, with ``clk`` running
     - ``clk`` cycles
   * - core synchroniser, which asserts at once
     - 0
   * - reset pipeline to the slices
     - 2
   * - slice clock gate opening on the reset, and one edge at the slice's registers
     - 2
   * - two ``sns_clk`` periods
     - 2 x 16 = 32

The reset pipeline and the slices need 4 cycles. The length is set by the sensor side at two ``sns_clk`` periods, 32 cycles, so that one minimum applies to all registers that ``rst_n`` clears, the sensor interface's included, however the pulse falls against the divider's count.

.. list-table::
   :header-rows: 1

   * - What ``reg_rst_n`` must cover, with ``reg_clk`` running
     - ``reg_clk`` cycles
   * - front-end synchroniser, which asserts at once, and the request level falling
     - 1
   * - core seeing the request level fall and lowering its done level (two ``clk`` stages and one more edge, 3 x 833 ps, within one ``reg_clk`` cycle)
     - 1
   * - done and core-busy levels through their two-stage synchronisers
     - 2

These add to 4 cycles. The specification doubles them to 8 ``reg_clk`` cycles, so that the front end leaves reset with the core's true levels in both synchronisers whatever the phase of ``clk`` against ``reg_clk``.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port front end runs on ``reg_clk`` and the access is made on ``clk``. Three levels cross: the request level into ``clk``, and the done level and the core-busy level back into ``reg_clk``, each through a two-stage synchroniser. The direction, address and write data cross as qualified data, held in registers that have no reset. These registers load only when the front end is idle and sees the core idle, and they stay unchanged until the core has finished.

The specification's rule is that these registers have no reset, because a reset of the register port alone can come in the middle of a write. If it cleared the address while the core was still using it, the core would write the data to an unrelated entry. The core instead completes the access it took with the address and data it took, and the front end waits for the core-busy level to fall before it loads the next access. Read data crosses the same way, held stable by the done level.

The core takes a group-entry write only while its slice has no group hold pending. It first reads the slice's STATUS, again while bit 2 is 1, and issues the write once bit 2 reads 0. Only the core issues group writes, so no hold can start between that read and the write. Until then the access is not taken: if the request level falls, because the register port was reset, the core drops the write, lowers its busy level and performs nothing. The core looks at the request level only when a STATUS read shows the hold, and the level's fall reaches it one ``reg_clk`` edge and two ``clk`` stages after the reset, so a reset within one ``reg_clk`` period and five ``clk`` cycles before the hold ends can find the write taken (review row G1).

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is about 150 x 135 um, fixed at RTL freeze so that cells, taps and macros fill 53% of the core on the final layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - cells, 26,000 at an assumed average of 0.12 um\ :sup:`2` (about eight 54 nm sites of a 0.27 um row, with scan flops, clock tree and repair buffers)
     - 3,120
   * - taps and end caps, about 7,400 ``TAPCELL_ASAP7_75t_R`` of 0.029 um\ :sup:`2` (six a row every 25 um over 500 rows, and both ends of each row and of each row cut at a macro)
     - 216
   * - macros
     - 7,373.52
   * - total
     - 10,709.52

At 53% this needs 10,709.52 / 0.53 = 20,207 um\ :sup:`2`, or 149.7 um at a height of 135 um. The height holds a template macro (84 um) and a node bank (42 um) on top of each other with 9 um to spare. The width is rounded to a whole number of 0.108 um (two sites, three M1 and M3 tracks), 150.012 um, so that the mirrored instances keep their rows on the site grid. The height, 135 um, is 500 rows. The utilization of the 150.012 x 135 um outline is 10,709.52 / 20,251.6 = 52.9%. The average cell area is an assumption, and the outline is set again from the placed count at RTL freeze.

Inside the slice, logic takes a band along the pin edge. The four node banks stand close round the walker with their pin edges towards it, the templates next to the rewriter, and the group and window tables near the ingress logic. Macros are placed R0 or MY only, because their pins are on a vertical edge on M4.

Top die
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - die
     - about 370 x 285 um, 370 / 285 = 1.30 times as wide as tall
   * - ``u_slice0``
     - south-west, R0
   * - ``u_slice1``
     - north-west, R0
   * - ``u_slice2``
     - south-east, MY
   * - ``u_slice3``
     - north-east, MY
   * - spine
     - 65 um wide between the slice columns, full die height
   * - channel between stacked slices
     - about 6 um, at most 10 um
   * - ``u_sensor``
     - 24 x 24 um at the spine's center, 4 um placement keep-out all round

The width is 150 + 65 + 150 = 365 um of slices and spine with 2.5 um at each side. The height is 135 + 5.4 + 135 = 275.4 um (see the channel below) with about 5 um at the bottom and top. The right slices are mirror images of the left ones about the spine, so every slice's pins face the spine. The upper slices are copies of the lower ones moved up and not flipped, so their pins stay on the top's M4 tracks.

Each slice's origin lies on the row grid (0.27 um) and on the M4 track grid (0.048 um). Both grids meet every 2.16 um, so the offset between a lower and an upper slice is a multiple of 2.16 um. The offset nearest to 135 + 6 um is 65 x 2.16 = 140.40 um, which gives a channel of 5.40 um.

Slice pins are on M4 only, spread over the middle 80% of the spine-facing edge (108 um of 135 um), with the clock pin at the middle. The sensor is centered on the spine and on the channel between the slices. Its keep-out reaches 12 + 4 = 16 um above and below the channel's center, and the nearest slice pins are 2.7 + 13.5 = 16.2 um from it, so the spine's logic for the slice pins need not sit in the sensor's band.

The spine's width is set by its buses, not by its cells. 16,000 cells at 0.12 um\ :sup:`2` need 1,920 um\ :sup:`2`, about 11% of the 65 x 285 um spine less the sensor. Near the south edge about 1,300 wires run vertically on M5 (0.048 um pitch) and M7 (0.064 um pitch), which offer 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um. The 65 um spine has 2,370 such tracks, so the buses use about 55% of them.

Bus crossing at the sensor
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sensor blocks M1 to M5, so only M7 runs vertically over it. The wires that pass the sensor's height are those of the two upper slices.

.. list-table::
   :header-rows: 1

   * - Wires past the sensor
     - Count
   * - copy returns of ``u_slice1`` and ``u_slice3`` (256 bits and valid)
     - 2 x 257 = 514
   * - descriptor to the upper slices, shared, with a valid for each
     - 128 + 2 = 130
   * - ``wake``, ``in_credit``, ``out_credit``, ``busy`` and reset, each slice
     - 2 x 5 = 10
   * - register access out (shared write, address and data, a request each) and back (``cfg_ack`` and ``cfg_rdata``, each slice)
     - 47 + 2 + 2 x 33 = 115
   * - scan, 8 in and 8 out for each slice, and ``scan_en``
     - 2 x 16 + 1 = 33
   * - total
     - 802

The data and control wires alone are 654, and the register and scan wires bring the total to 802. The tracks are:

.. list-table::
   :header-rows: 1

   * - Where
     - Tracks
   * - over the sensor, M7 on 24 um
     - 24 / 0.064 = 375, less the power vias that feed the sensor
   * - two strips of (65 - 24) / 2 = 20.5 um beside it, M5 and M7
     - 2 x (427 + 320) = 1,494
   * - total
     - about 1,870

The strips alone hold the 802 wires at 54% of their tracks, so the crossing uses M7 over the sensor and M5 and M7 beside it, and the sensor's power vias are kept out of the bus columns. Repeaters and registers for the crossing are placed above and below the sensor, outside its keep-out.

Top-level pins
~~~~~~~~~~~~~~

Besides ``clk`` and ``rst_n``, the south edge carries ``in_*``, ``in_ready`` and both egress ports, 1 + 256 + 1 + 2 x 258 = 774 pins. Placed on every second track of M5 and M7 over the spine's 65 um, it has room for 65 / 0.096 + 65 / 0.128 = 677 + 507 = 1,184 pins. The west edge carries the register port, the resets, ``reg_clk``, ``scan_en``, ``test_mode`` and the 74 scan pins.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Share of the 2.5% IR limit
   * - ``mre_slice``
     - M1 and M2 rails, M5 and M6 straps, straps over each SRAM, pins on M6
     - 0.7% (4.4 mV at 0.63 V)
   * - ``mre_top``
     - spine rails and M5 and M6 straps, M8 and M9 mesh, vertical M7 straps over the slices that cross every slice M6 pin, M6 straps over the sensor
     - 1.8% (11.3 mV)

A cell in a slice sees the drop of the top grid down to the slice's pins and the drop of the slice's grid below them, so the two add, and 0.7% + 1.8% = 2.5% (15.75 mV). M6 and M8 both run horizontally, so the top reaches the slices through vertical M7 straps that cross the slices' M6 pins. The slice's own run is fed at those crossing points and not along its whole M6 pins, so the drop along M6 is counted at the slice level.

The top is fed at VDD and VSS bumps on a 50 um grid for each rail. Each bump is modelled as feed points spread across its pad, not as one point, and a VDD and VSS pair sits over the sensor. M8 is the only layer above M6 that runs across the slices, so it carries each slice's current sideways to the bumps and is a uniform mesh, one strap of each rail every 6.25 um over the whole die. Four M9 straps fill each bump pad. The sensor's reading tracks VDD, so its VDD pins must see at most 1% (6.3 mV) at the top. M6 straps over the sensor reach its M5 pins.

Power and drop are taken at SS with an assumed 2 mW for each SRAM (16 mW a slice, 64 mW in all, 101.6 mA at 0.63 V) and 0.6 mA for the sensor (0.378 mW).

Idle standard-cell power must be at most 15% of the full-load figure, because multicast is rare most hours. Three things make that ratio:

* the slice root gates, which stop a whole slice that has no work
* enable gates on the wide registers, so that the descriptor, template and copy registers are clocked only when they load
* a spine that runs no clock for idle work, with its wide ingress, return and egress registers gated as well

Full load is the sustained workload run of the testbench. Idle is the same engine with ``clk`` running and no traffic or register access.

Full load is measured over 3,000 core cycles from the edge that accepts the workload's 100th descriptor, which ``make workload-window`` finds in a run of the same testbench (run r31), so the window does not depend on how long the register port takes to program the engine.

Repair at 833 ps picks low-threshold cells for the paths that it works on, and most of them keep far more slack than the margin once the level is routed. Each level therefore has a recovery stage after its routed ECO that moves cells up a threshold (SLVT to LVT, then LVT to RVT) wherever the setup slack after the move stays at 10 ps or more. Every threshold of a cell has the same footprint and pins, so no cell or wire moves. The clock tree keeps its cells. The top recovers the paths of its core clock's ports under the budgets that the flat run reads (the repair's extra port delays), and keeps the cells on the register port's input paths and on the constant scan enable tree, which the sign-off reads lower than the layout tool's timer. The stage undoes moves that together take a path below its floor or a pin past its slew or capacitance limit. In run r32 it took release 1.4's slice from 1,524 to 168 SLVT cells and its idle standard-cell power from 0.274 to 0.144 mW. In release 1.5 (run r33) the engine's standard cells draw 1.356 mW idle and 24.365 mW at full load (5.6%), against 1.868 and 25.017 mW in release 1.4 on the same windows.

Timing constraints
------------------

The SDC is in ps and fF, one file for each mode and level, arranged by clock and interface. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and each chain shifts at 100 MHz on its functional clock. ``sns_clk`` exists only in ``func``.

Port delays count from the mean clock arrival at the block's registers, so the clock's insertion delay does not eat into a budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``in_*``, ``eg*_ready``, ``in_ready``, ``eg*_valid``, ``eg*_desc``
     - ``func``
     - 425 ps
     - 470 ps
   * - ``reg_*``
     - ``func``
     - 2.0 ns
     - 2.0 ns
   * - all ports
     - ``shift``
     - 40% of the period
     - 40% of the period
   * - slice ports (``mre_slice``) but the three below
     - ``func``
     - 400 ps
     - 400 ps
   * - slice ``rst_n``, ``wake``, ``scan_en``
     - ``func``
     - 250 ps
     -

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. Each input register on ``in_*`` and ``eg*_ready`` is a skid buffer, so ``in_ready`` and both ``eg*_valid`` come straight from registers. A top input then has 833 - 425 - 28 = 380 ps to its first register, less setup, and an output has 833 - 470 - 28 = 335 ps from the clock. The budgets are absolute, so they take a larger share of the 1.2 GHz cycle than of the 941 ps cycle of release 1.3.

The slice budgets come from the top floorplan. Slice inputs go to registers near the pin edge and slice outputs come from them, so the slice needs far less than its 833 - 400 - 28 = 405 ps. The spine registers at the other end of each slice link (E2 and the return register) stand beside the slice's pins, so the top's 400 ps hold a clock-to-output and a short wire. The long wires run between spine registers, from E1 at the spine's middle up to about 160 um to the farthest upper-slice pins, with a full cycle for them. The flat timing run checks every path across the boundary with extracted parasitics.

The slice's ``rst_n``, ``wake`` and ``scan_en`` feed its root clock gate, whose enable is checked against the gate's own clock, about 40 ps behind the slice's clock pin, while the budgets count from the registers' mean arrival, 290 to 350 ps behind it. A 400 ps budget left under 30 ps for the port buffer and the enable's OR at 833 ps (run r26). The spine drives ``rst_n`` and ``wake`` from its reset and wake registers, so their budget is 250 ps. The spine may take at most 225 ps of it at any slice, so that a tenth of the budget is left, and ``make slice-pin-share`` holds it to that bound on all four slices. On release 1.4's layout (run r27) the spine took at most 195.8 ps of ``rst_n`` (``u_slice2``) and 245.9 ps of ``wake`` (``u_slice3``). The layout now places the reset flops and the register core's wake flags beside each slice's pins, while the ingress wake flags stay at the descriptor port, whose input delay leaves their inputs no room for the wire. Run r30 took at most 122.7 ps of ``rst_n`` and 169.8 ps of ``wake``, and the release 1.5 layout (run r33) 115.4 and 216.3 ps. A budget of 275 ps gave the slice a clock tree 74 ps deeper and cost the flat run its margin on the egress outputs. ``scan_en`` is constant in ``func`` at the top.

The flat run counts the top's port budgets from the mean clock arrival at all the engine's registers, which lies about 45 to 60 ps before the spine's registers, so it reads the top's input paths about 20 ps and its output paths up to 59 ps below the top's own timer (``scan_out[33]`` in run r37). The top's layout flow therefore repairs with 25 ps more input delay and 80 ps more output delay on the ports of the core clock (in the tree, global route, ECO and threshold recovery stages, taken back before every report), while the sign-off constraints keep the budgets above. Ports on the west edge reach the spine through the channel, and their outputs take a ``BUFx12f`` buffer at the spine's edge to drive that wire.

Each crossing between ``clk`` and ``reg_clk`` and each asynchronous input (``rst_n``, ``reg_rst_n`` and the sensor's ``ALARM``) is bounded by ``set_max_delay`` of one core period (833 ps), with its hold check cut. The sensor's Liberty views give 2.5 ns as the latest clock-to-output and 1 ns of setup on ``REQ``.

Timing runs from the first placement on include scan flops, clock gates, the uncertainties and 5% OCV. SRAM arcs are derated by 10% instead, because their views are typical only. The OCV derate covers random process variation of path delay, which is discussed in AVATAR: NN-Assisted Variation Aware Timing Analysis and Reporting for Hardware Trojan Detection, section III.B.

Spare cells
-----------

Both levels carry clusters of unused cells, so that a functional fix after tape-out can be made in the metal layers alone (:doc:`integration`, section Metal-only ECO). The flow places them in the global-route stage, after the last repair that moves cells and before detailed routing (``flow/spare_cells.tcl``, with the mix, radius and units in each level's ``settings.tcl``). They are ordinary instances, so they count in the placed cells, the utilization and the power.

Spares are placed after repair and not at detailed placement, because cells that arrive before timing repair change what the repair does. With the clusters placed at detailed placement (record r16), the slice's repairs chose four times release 1.1's SLVT cells, its standard-cell leakage at SS rose from 0.129 to 0.249 mW, and its clock tree came out 30 ps deeper. Placed in the room that repair leaves, they leave every earlier stage as it was.

Mix
~~~

Every cluster of a level holds the same mix, in the RVT cells that the flow already uses. The flow's list of barred cells keeps out the ``xp`` and ``x1p`` sizes. The mix is chosen for the fixes that this design is most likely to need: a term added to an enable or a state machine's next state, a mux select, a polarity, a register-map bit, a counter's enable and a clock gate's enable. The slice takes the smallest allowed size of each function, because its logic lies in a dense band and its fixes are local. The spine takes stronger sizes and more flops, because its fixes drive wires along the spine and its register core holds the spine's part of the register map.

.. list-table::
   :header-rows: 1

   * - Function
     - Slice cell, count
     - Spine cell, count
     - Use in a fix
   * - ``inv``
     - ``INVx1``, 4
     - ``INVx2``, 2
     - Inverts a polarity, or gives the complement that a new term needs.
   * - ``buf``
     - ``BUFx2``, 2
     - ``BUFx4``, 2
     - Drives a net that a fix loads with new pins, or adds delay where a changed path misses hold.
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``, 4 each
     - ``NAND2x2``, ``NOR2x2``, 2 each
     - Add a term to an enable or a next-state equation in the inverting form, which is the smallest and fastest.
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``, 3 each
     - ``AND2x4``, ``OR2x4``, 2 each
     - Qualify an enable, a counter's enable or a clock gate's enable (``ENA``), and form the synchronous reset in front of a spare flop's data pin.
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``, 2 each
     - ``AOI21x1``, ``OAI21x1``, 1 each
     - Add a condition to an existing two-level term, such as a hold or a clear on a counter's enable.
   * - ``ao22``
     - ``AO22x1``, 2
     - ``AO22x2``, 3
     - Forms a two-way mux. It serves a changed mux select and the read-mux term of a new register-map bit.
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``, 1 each
     - ``AOI22x1``, ``OAI22x1``, 1 each
     - A mux with inverted output, or a next-state term of two pairs.
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, 2, ``XNOR2x1``, 1
     - ``XOR2x2``, 1, ``XNOR2x1``, 1
     - A polarity that depends on a signal, a compare bit, or the toggle term of a counter bit.
   * - ``dff``
     - ``DFFHQNx1``, 4
     - ``DFFHQNx2``, 5
     - A register-map bit or a state bit. With an ``and2`` in front of its data pin it has the design's synchronous reset, and an ``ao22`` adds it to the read data.

A cluster also holds one ``TIELOx1`` and one ``TIEHIx1``. A slice cluster has 37 cells (4.35 um2) and a spine cluster 28 cells (4.64 um2). Every cell has the ``_ASAP7_75t_R`` suffix.

Places
~~~~~~

The flow seeds one cluster beside each unit that a fix would most likely touch, at the emptiest spot within 8 um of the centroid of the unit's cells (found by instance name). Spots count as free only where rows reach and no macro, macro halo, blockage or keep-out lies, and a spot's fullness is the cell area in a 6.5 by 3.2 um window around it. The flow then adds clusters until every placed standard cell (taps and fill aside) lies within the placement radius of one. At the top, the free rows of the spine between the slice columns are covered as well, because the repair of the routed top can put cells where none stood at global route. Each added cluster goes where it covers the most uncovered points among the places that still cover the farthest one, and then to the emptiest spot nearby. The stated distance is 28 um at both levels. The placement radius is 21 um in the slice and 26 um in the spine, which leaves room for the moves of legalisation and for the cells that the last repair adds. No cluster comes closer than 3 um to the sensor's keep-out. A metal-only fix takes a spare within 30 um of the pins that it joins (:doc:`integration`, section Metal-only ECO), so the 28 um bound leaves a spare of each function within reach of any cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Radius
   * - ``mre_slice``
     - walker (``u_walker``), lookup (``u_lookup``), window check (``u_lookup.check_window``), rewriter (``u_rewriter``), register block (``u_registers``)
     - 21 um
   * - ``mre_top``
     - register core and front (``u_reg_core``, ``u_reg_front``), ingress (``u_ingress``), egress arbiter (``u_egress.pointer``), egress ports (``u_egress.u_port0``, ``u_egress.u_port1``), sensor interface (``u_sensor_control``)
     - 26 um

The flow prints every cluster's place, and the floorplan check prints them again from the final DEF.

Ties, scan and clock
~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to one of its own cluster's two tie cells, and every output is left open. The ``nand2``, ``and2``, ``aoi21``, ``oai21``, ``ao22``, ``aoi22`` and ``oai22`` inputs go to the high tie and the rest to the low one, so the two nets share the pins. The kit's tie cells carry no capacitance limit, the kit and the constraints set no fanout limit, and the sign-off's electrical check reads only those limits. One pair of tie cells a cluster is therefore enough, and it keeps each tie net inside its cluster. A spare flop has its clock and data pins on the low tie, so it draws no clock power and is not in any clock tree. The spare flops are plain ``DFFHQN`` cells, placed after the chains are stitched, so no spare is on a scan chain.

Names
~~~~~

Every spare is ``spare_<cluster>_<function>_<index>``, with the cluster as ``c00``, ``c01`` and so on, and the function as in the mix table (``spare_c03_nand2_1``, ``spare_c03_dff_0``). The tie cells are ``spare_<cluster>_tielo_0`` and ``spare_<cluster>_tiehi_0``, on the nets ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``. Nothing else in either level is named ``spare_*``. A metal-only fix finds its spares by these names.

Protection
~~~~~~~~~~

Every spare, tie cells included, and both tie nets of every cluster are marked dont_touch, so no repair, resizing, buffering or removal changes them. After legalisation the spares are FIRM, so no later legalisation moves them. The global-route stage lists every spare with its cell, place and tie nets in ``reports/spare_cells.rpt``. The finish stage fails when a spare is missing, moved, changed in cell or ties, no longer FIRM or no longer dont_touch, or when a cell named ``spare_*`` was not in the list.

Figures
~~~~~~~

The floorplan check (``scripts/check_floorplan.py``) reports, on the final DEF, the spares by cell, their share of the standard-cell area with the spares counted in, and the largest distance from a placed standard cell to a cluster centroid. It fails when the share is outside 2% to 4% or the distance is above the settings' ``spare_distance`` (28 um, or ``--spare-distance``). On the placed DEF it checks only that no spare stands yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Clusters
     - Share of standard-cell area
     - Largest distance to a cluster
     - Own power, idle and load
   * - ``mre_slice``
     - 740
     - 20
     - 2.68% (86.9 of 3,244.9 um2)
     - 20.9 um
     - 1.2 uW
   * - ``mre_top`` (spine)
     - 672
     - 24
     - 3.05% (104.3 of 3,414.4 um2)
     - 24.1 um
     - 1.7 uW

The figures are from the floorplan checks and ``make spare-power`` of run r22. The spare power is read from the sign-off's power check at its default corner, in the testbench's idle and load windows. A spare's power is its leakage alone, the same in both windows, because none of its inputs toggles and no spare flop is clocked. The engine's four slices and spine hold 6.7 uW of spares.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress share fix of release 1.3 (``eco/egress_share/fix.eco`` of commit ``71a77c8``) takes 26 spares of the spine, 22 combinational gates and 4 flops, and routes 62 nets again. The ECO stage of run r24 mapped them as below. Each spare lies within 20.8 um of the centre of the pins that it joins (``unsure_1`` on ``spare_c07_nor2_0`` is the farthest). The gates that combine the flags of slices on both sides of the spine have pins far apart, and the farthest pin of one (``pair_low_n``) is 88.7 um from its spare.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares taken
   * - ``c02``
     - ``nand2`` 2, ``nor2`` 1, ``or2`` 1, ``inv`` 1, ``aoi21`` 1, ``ao22`` 2, ``aoi22`` 1, ``oai22`` 1, ``dff`` 4
   * - ``c05``
     - ``nand2`` 2, ``and2`` 1
   * - ``c09``, ``c23``
     - ``nand2`` 1 and ``or2`` 1 each
   * - ``c21``
     - ``nand2`` 2
   * - ``c07``, ``c16``, ``c19``
     - ``nor2`` 1 each

The spine keeps 598 of its 624 spare gates and flops free, besides its 48 tie cells. Of the functions that the fix used, 40 ``nand2``, 44 ``nor2``, 45 ``or2``, 47 ``and2``, 47 ``inv``, 23 each of ``aoi21``, ``aoi22`` and ``oai22``, 70 ``ao22`` and 116 ``dff`` are left. Cluster ``c02``, one of the three within 25 um of the arbiter, keeps 12 of its 26 cells and no ``nand2``, ``aoi21``, ``aoi22`` or ``oai22``, so a later fix of the arbiter must reach farther for those.

The four flops hold copies of ``retake_q`` on the arbiter's clock leaf and, unlike unused spares, draw clock power. Like every spare they were placed after the chains were stitched and are on no scan chain. The scan shift simulation therefore does not cover them, and they have no reset (see Egress merge).

Test
----

Scan uses ASAP7's ``SDFH`` flops. They are swapped in after the floorplan and stitched by location after the first global placement. A slice has 8 chains of balanced length, each on a top-level scan port of its own. The spine has separate chains for each functional clock, four on ``clk`` and one on ``reg_clk``, 4 x 8 + 4 + 1 = 37 in all. The sensor interface runs on ``clk`` in ``shift`` through the clock mux, so its flops are in ``clk`` chains.

No chain ends on a synchroniser's first stage. That flop must drive only its second stage, to keep the most time for a metastable state to resolve. The chain order and the port numbering are in the interface specification, section Test.

The spine gates each slice chain's scan input and its scan output with ``scan_en``. In ``func`` no flop selects its scan input and no slice chain carries data that the chip reads, so with ``scan_en`` at 0 the timer sees constants at both ends and the 32 slice chains need no exception. Without the gates those paths would be timed at the core's 425 and 470 ps port budgets across the die (``scan_in[31]`` into ``u_slice3`` was 85 ps short at 833 ps, run r26). The spine's own chains start and end in the spine beside the west edge and keep their direct ports.

A scan shift simulation runs a pattern through every chain of the routed netlists.

Sizing
------

The estimates are 26,000 cells a slice and 16,000 in the spine, 4 x 26,000 + 16,000 = 120,000 in the engine. They are placed counts: scan flops, clock tree and repair buffers are in, and fill, decap and taps are out. Placed counts are used because hold and tree buffers add a share that a synthesized count does not show. A slice has 42 + 138 + 4 x 74 + 2 x 138 = 752 SRAM input pins (address, write data, chip enable and write enable), and each may need hold repair at FF.

The specification's ``cells`` limits are 52,000 for the slice and 32,000 for the top, twice the estimates. They are ceilings against a runaway synthesis, not sizing targets, because synthesis settings alone move the count by about half. The estimates are the sizing targets.

``ACTIVE_LISTS`` moves the slice's size more than any other setting. It is set from the first synthesis, using the growth from synthesis to placement seen on the first placed slice, and checked again on the routed slice. When you change it, record the counts at synthesis, placement and routing in runs/, as for every value tried before.

The first placed slice grew by a factor of 1.11 from synthesis to placement. At 4 contexts it placed at 13,241 cells, and at 6 at 13,710 (run r01 in runs/). No accepted value comes near 26,000, so ``ACTIVE_LISTS`` is 6, the value nearest the estimate. The estimate assumed more logic than the design needs; the difference is not padded.

RTL freeze
----------

The RTL is frozen at commit ``decbcd9``. From then on an RTL change needs a reason from a sign-off report, a review finding or a failing test, named in its commit message, and the testbench, constraints and layout scripts change around it.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Utilization on the final layout
   * - ``mre_slice``
     - 150.336 x 136.080
     - 20,457.7
     - 54.0% with the spares (cells, taps and macros over the core, the slice's whole sign-off run in r22, against 53.5% in release 1.1)
   * - ``mre_top``
     - 369.792 x 282.960
     - 104,636.4
     - aspect 1.307, channel 6.48 um between stacked slices

The slice outline sits on the row and M4 track grids (504 rows, 2,835 M4 pitches high), so every slice origin at the top stays on the top's tracks. The top outline follows from two slice columns, the 64.8 um spine between them and the 6.48 um channel, each rounded to the same grids.

Column derivative
-----------------

The column derivative is the same engine for a chip that places it in a column between the forwarding pipeline to the south and the egress fabric to the north. It is built from the released RTL, testbenches and sign-off constraints and hardened as two more levels, ``mre_col_slice`` (module ``mre_slice``) and ``mre_col_top`` (module ``mre_top``, with ``mre_col_slice`` as its slice). The released levels ``mre_slice`` and ``mre_top`` keep building as before. Both products run through the same stage scripts, and each level's outline, pin edges and SRAM places come from its own file in ``flow/levels/``. ``make PRODUCT=column`` builds and checks the derivative, and ``make`` alone the released engine.

.. list-table::
   :header-rows: 1

   * - Item
     - Released engine
     - Column derivative
   * - top die
     - 369.792 x 282.960 um, 1.307 times as wide as tall
     - 291.600 x 378.000 um, width over height 0.771
   * - slice outline
     - 150.336 x 136.080 um
     - 111.240 x 183.600 um
   * - slice places
     - ``u_slice0`` SW R0, ``u_slice1`` NW R0, ``u_slice2`` SE MY, ``u_slice3`` NE MY
     - the same
   * - spine
     - 64.800 um, full die height
     - the same
   * - channel between stacked slices
     - 6.480 um
     - 6.480 um
   * - ``clk``, ``rst_n``, ``in_*``
     - south
     - south
   * - ``eg0_*``, ``eg1_*``
     - south
     - north
   * - ``reg_*``, ``scan_*``, ``test_mode``
     - west, at the channel
     - west, at the channel
   * - sensor
     - spine centre, 4 um keep-out
     - the same

Grids
~~~~~

Rows are 0.270 um and sites 0.054 um. Slice pins are on M4, whose tracks are 0.048 um apart with a 0.012 um offset. Both the row and the M4 grids meet every 2.160 um, so every slice origin at the top lies on a multiple of 2.160 um in y. A mirrored slice keeps its rows on the site grid when its width is a whole number of 0.108 um steps (two sites). The slice outline is therefore a multiple of 0.108 um wide and of 2.160 um tall.

Slice outline
~~~~~~~~~~~~~

The derivative's slice holds the same cells, taps and SRAMs as the released one (10,709.52 um\ :sup:`2` planned, 7,373.52 of them SRAMs), so it keeps the released slice's area and its spine-facing edge becomes the long one. 1,030 steps of 0.108 um give 111.240 um, and 85 steps of 2.160 um give 183.600 um, 20,423.7 um\ :sup:`2` against the limit of 20,458. The next steps up, 111.348 um or 185.760 um, would be over it. With the same 1.080 um margin the core is 109.080 x 181.440 um, 19,791.5 um\ :sup:`2`, against the released 19,843.7, so the final utilization is expected 0.1 point above the released slice's 54.2% (run r33), inside the band of 50% to 56%.

A node bank is 16.72 x 42.0 um, a template or window SRAM 16.72 x 84.0 um and the group table 8.36 x 42.0 um. The released slice stands them in five columns across its 148 um core, which the 109 um core can't hold beside a logic band, so the derivative stacks them in two groups along the pin edge in the order of the data flow. The south group holds the node banks round the walker and the lookup tables beside the ingress logic. The north group holds the templates round the rewriter, next to the copy pins.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_node_bank0``, ``u_node_bank1``
     - MY
     - 1.080, 2.160 and 1.080, 46.320
     - the walker channel
   * - ``u_node_bank2``, ``u_node_bank3``
     - R0
     - 34.128, 2.160 and 34.128, 46.320
     - the walker channel
   * - ``u_window``
     - MY
     - 50.848, 1.080
     - the pin edge
   * - ``u_group_table``
     - MY
     - 50.848, 86.400
     - the pin edge
   * - ``u_template0``
     - MY
     - 1.080, 97.200
     - the rewriter channel
   * - ``u_template1``
     - R0
     - 34.128, 97.200
     - the rewriter channel

The walker and rewriter channels are 16.3 um wide as in the released slice, and the stacked banks keep the released 2.16 um gap. The node banks end at 88.32 um and the templates start at 97.20 um, which leaves an 8.9 um channel for the walker's template index and receiver fields on their way to the rewriter. East of the SRAMs the logic band is 42.6 um wide beside the window, 51.0 um beside the group table and 59.3 um above it, against the released 32 um band along a shorter edge.

The pins stand on M4 over the middle 80% of the east edge, from 18.36 to 165.24 um, with ``clk`` on the track at 91.788 um. Their order follows the column's data flow from the bottom of the band up: ``rst_n``, ``wake`` and the descriptor nearest the ingress at the die's south end, then ``in_credit``, ``busy``, ``scan_en`` and the register port toward the register core at the die's middle, and above the clock the copy descriptor, with ``out_valid`` and ``out_credit`` at the top, nearest the egress at the north end. The released order, kept by ``mre_slice``, would put a lower slice's ``out_valid`` 283 um from the egress pins, 70 um farther than in release 1.5, on the paths into the egress arbiter that set the top's worst slack (review row D1). The 223 pins below the clock are 0.327 um apart and the 266 above it 0.274 um apart, every one on its own M4 track. The scan ports stand in pairs among them as in the released slice.

Top die
~~~~~~~

The top follows from the slice and the spine as in the released engine. The die is 2 x 2.160 + 2 x 111.240 + 64.800 = 291.600 um wide and 2 x 2.160 + 2 x 183.600 + 6.480 = 378.000 um tall, 110,224.8 um\ :sup:`2` against the limit of 110,400, and its width over height is 0.771 (band 0.75 to 0.79). The channel between stacked slices is the released 6.480 um, the nearest multiple of 2.160 um above 6 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_slice0``
     - R0
     - 2.160, 2.160
   * - ``u_slice1``
     - R0
     - 2.160, 192.240
   * - ``u_slice2``
     - MY
     - 178.200, 2.160
   * - ``u_slice3``
     - MY
     - 178.200, 192.240
   * - ``u_sensor``
     - R0
     - 133.920, 177.120

The spine runs from 113.400 to 178.200 um. The sensor stands at its centre, snapped to the 0.432 um and 2.160 um grids, with its keep-out from 173.12 to 205.12 um in y. The lower slices' pins end at 167.40 um and the upper slices' begin at 210.60 um, so no spine logic for a slice pin needs to stand in the sensor's band. Rows stand in the spine only, as in the released top.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Stretch
     - Spacing
   * - south
     - ``in_valid``, ``in_desc``, ``clk``, ``rst_n``, ``in_ready``, with the clock and reset in the middle of the descriptor
     - 260
     - under the spine, 114.4 to 177.2 um
     - 0.242 um, on M5 and M7 by turns (0.483 um on each layer)
   * - north
     - ``eg0_valid``, ``eg0_desc``, ``eg0_ready``, then the same of ``eg1``
     - 516
     - under the spine, 114.4 to 177.2 um
     - 0.122 um, on M5 and M7 by turns (0.243 um on each layer)
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` and the register port
     - 161
     - the channel, 185.96 to 192.04 um
     - 0.038 um, on M4 and M6 by turns (0.076 um on each layer)

Every pin is on its own track of its layer, at least the track pitch (0.048 um on M4 and M5, 0.064 um on M6 and M7) from the next pin of that layer.

Spine and buses
~~~~~~~~~~~~~~~

Data flows from south to north. The ingress skid, the hash and the wake flags sit at the spine's south end beside the descriptor pins, and the descriptor bus runs up the spine on M5 and M7 to the slices' pin bands. Each slice's copy bus runs up to the egress merge, whose skid banks and output registers sit at the north end beside the egress pins. Credits return down the spine. The register core sits below the sensor's keep-out, across the spine from 151.12 to 173.12 um, near the west channel's pins, held there by a placement region of the top's level file. Its request and wake flags for each slice stand beside that slice's pins. Above the keep-out, the path from a lower slice's ``cfg_ack`` through the core's read multiplexer to the wake flags beside the lower slices would be about 100 um longer than in release 1.5, where it had 15.5 ps to spare (review row D3). The clock enters at the south, and its tree spans the spine to the four slice clock pins, which stand at 93.948 um (lower) and 284.028 um (upper), with the slices' insertion balanced as in the released top.

The wires that pass the sensor's height are about as many as in the released engine, because the copy buses of the lower slices now pass it instead of those of the upper slices.

.. list-table::
   :header-rows: 1

   * - Wires past the sensor
     - Count
   * - copy buses of ``u_slice0`` and ``u_slice2`` up to the egress (256 bits and valid)
     - 2 x 257 = 514
   * - descriptor to the upper slices, shared, with a valid for each
     - 128 + 2 = 130
   * - ``wake``, ``in_credit``, ``busy`` and reset of each upper slice, and ``out_credit`` of each lower slice
     - 2 x 5 = 10
   * - register access to and from the slices on the far side of the register core
     - at most 115
   * - scan, 8 in and 8 out for each of two slices, and ``scan_en``
     - 33
   * - total
     - at most 802

The strips beside the sensor are (64.8 - 24) / 2 = 20.4 um wide and offer 20.4 / 0.048 + 20.4 / 0.064 = 743 vertical tracks each on M5 and M7, 1,486 in both, and M7 adds 375 over the sensor. The 802 wires use 54% of the strips alone, as in the released engine, so the spine keeps its 64.8 um width. Up to about 130 wires of the west pins also turn vertically in the west strip within the sensor's band, which fills that strip to at most 71%. A narrower spine would need a crossing table of its own and a global route with no overflow in the sensor band.

Budgets
~~~~~~~

The port budgets, the slice budgets and the spine's 225 ps share of ``rst_n`` and ``wake`` are those of the released engine. The paths that grow are those from the south end to the upper slices. The descriptor to an upper slice now runs up to about 270 um from its spine register, against about 200 um, with the full cycle less the slice's 400 ps budget for it. ``wake`` leaves the ingress's wake flags at the descriptor pins and must reach the upper slices' root gates within the slice's 250 ps budget. In release 1.5 (run r33) the spine took at most 216.3 ps of it, from a flag at 27.8 um to ``u_slice1``'s pin at 179.48 um. With ``wake`` second from the bottom of the derivative's pin band, the upper slices' pins stand at 211.1 um, 31.6 um farther, which at 0.24 to 0.48 ps/um (the rates of run r33's slice outputs and of review row X1) gives about 224 to 231 ps. ``rst_n`` does not grow, because its last stages stand beside each slice's pins. The flow logs the spine's share at global placement and global route, and the derivative's first global route decides. If the layout can't bring it under 225 ps, ``wake`` and the descriptor to the upper slices get one more stage together through a spine parameter whose released value leaves the released netlist unchanged, so that ``wake`` still leads the descriptor by two cycles and the first copy stays within 14 cycles. No stage goes on a slice's copy link or credit return, because a slice sends one copy a cycle only while its credit loop is four cycles.

The copy buses of the lower slices now run north to the egress, as far as those of the upper slices ran south in the released engine, so their paths keep the released lengths.

Flow settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few flow-only settings of the derivative differ from the released levels'. Each comes from the derivative's own reports (runs r34 and r41), and none changes the sign-off constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Reason
   * - ``mre_col_slice``
     - threshold recovery keeps 40 ps on the port paths, 30 ps more than elsewhere
     - In release 1.5 recovery used the slack that the port budgets leave, which took the flat run's egress group from +72.7 to +14.5 ps.
   * - ``mre_col_top``
     - threshold recovery keeps 15 ps more setup margin on the paths into the slices (43 ps of setup uncertainty at the slices' clock pins against the constraints' 28 ps)
     - The shared descriptor register at the south end drives the upper slices over about 270 um, and the sign-off read that path 10.8 ps below the flow's timer after recovery, 0.6 ps short. Kept out of recovery whole, those paths left the top with 889 SLVT cells, against 399 with this margin (run r41).
   * - ``mre_col_top``
     - repair with 95 ps of extra output delay on the core clock's outputs (released 80 ps)
     - The flat run counts the output budgets from the engine's mean clock arrival, 70 ps before the column spine's registers, and read ``scan_out[34]`` 31.6 ps short with 50 ps.
   * - ``mre_col_top``
     - repair the slices' gate inputs 90 ps under the 225 ps bound by the flow's estimate (released 10 ps)
     - The flow's estimate counts from the slice view's latest register clock on global routes and read ``wake`` 94 ps below the flat check (162.9 against 257.1 ps).
   * - ``mre_col_top``
     - spare clusters to a 27 um radius and a stated distance of 30 um (released 24 and 28 um)
     - At the released radius the 378 um spine took 38 clusters, 4.25% of the standard-cell area.

Power
~~~~~

The grids, bump model and IR shares are the released engine's, laid out for the new outlines: 0.7% in the slice, 1.8% at the top and 1% at the sensor's pins. The bumps lie on the 50 um grid centred on the sensor, with a VDD and VSS pair over it.

Verification and sign-off
-------------------------

The specification and the Python reference model in model/ come before the RTL. The reference model gives the copies and register values that a stream of descriptors and register accesses must produce.

The anti-replay rules are model-checked in Murphi before the slice RTL is written. One model covers the descriptor and window messages, the other the slice's lookup pipeline cycle by cycle with its read and write slots and bypasses. ``make model`` runs them. What they check, what they leave out and what their writing settled are in :doc:`models`. Each counterexample becomes a testbench run.

Equivalence of each netlist to the RTL is proven formally, after synthesis and on the last netlist of the layout flow. Why a netlist comparison catches what the tools change is discussed in Approaches for FPGA Design Assurance, section 4.1.3.

The top-level testbench is self-checking and written from the specification. It checks each copy bit for bit, and :doc:`verification` describes its runs. The workload run prints ``FIGURE egress_copies_per_cycle`` over a saturated window and gives the activity for power. The latency run prints ``FIGURE first_copy_cycles`` for single descriptors sent into an idle engine in each slot phase. The sign-off command holds both figures to the specification's goals.

The sign-off command judges both levels, the slice first and then the top with the slices as hardened blocks:

.. code-block:: sh

   signoff run signoff/mre_slice.toml
   signoff run signoff/mre_top.toml

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the command and the project's own checks. These cover flat timing across both levels, the scan shift simulation, a four-state reset simulation in which no control output is unknown after reset, the IR drop at the sensor's pins, the idle power ratio, utilization, channel widths, the die's aspect ratio and the SLVT share (at most 32% of cells). Results are recorded in the README and runs/.
