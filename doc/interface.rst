Moundbuilder-MRE interface
==========================

Moundbuilder-MRE takes one 256-bit packet descriptor a cycle from the forwarding pipeline and returns one 256-bit copy descriptor for each receiver of the descriptor's multicast group, on two egress ports. This document gives everything that is seen at the ports of ``mre_top`` and ``mre_slice`` and at the register port, completely enough to verify the engine from. The timing budgets and the floorplan are in the Moundbuilder-MRE plan.

All vectors are little-endian: bit 0 is the least significant bit. Where a field holds an IPv6 header field, the header's first bit on the wire is the field's most significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (833 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``, ``in_desc``
     - in
     - 1, 256
     - ``clk``
     - packet descriptor
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the engine takes ``in_desc`` at this edge when ``in_valid`` is also high
   * - ``eg0_valid``, ``eg0_desc``
     - out
     - 1, 256
     - ``clk``
     - copy descriptor, egress port 0
   * - ``eg0_ready``
     - in
     - 1
     - ``clk``
     - egress port 0 takes the copy
   * - ``eg1_valid``, ``eg1_desc``, ``eg1_ready``
     - out, out, in
     - 1, 256, 1
     - ``clk``
     - egress port 1, as port 0
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - both 0 in functional mode, both 1 while shifting, ``test_mode`` 1 and ``scan_en`` 0 to capture (see Test)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - ``clk`` or ``reg_clk``
     - scan chains (see Test)

Valid and ready
~~~~~~~~~~~~~~~

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. ``in_ready``, ``eg0_valid``, ``eg0_desc``, ``eg1_valid`` and ``eg1_desc`` come straight from registers. The engine never lowers ``eg0_valid`` or ``eg1_valid``, nor changes the descriptor, before the transfer. The forwarding pipeline may raise and lower ``in_valid`` and ``eg*_ready`` in any cycle. ``in_ready`` may be high while ``in_valid`` is low.

Packet descriptor (``in_desc``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - group
     - the group SA, a 10-bit group index
   * - 17:10
     - slot
     - the anti-replay window slot that software has allocated to this (group SA, sender) pair in the group's slice
   * - 81:18
     - sequence
     - the packet's 64-bit extended sequence number
   * - 113:82
     - handle
     - buffer handle, carried to every copy
   * - 129:114
     - length
     - the length of the protected packet in bytes, used for the outer payload length
   * - 255:130
     - reserved
     - ignored

A sender that sends to two group SAs in one slice needs a window slot for each, because sequence numbers are counted for each SA. Software allocates slots, and the engine only uses the slot that a descriptor names.

Slice and table index
~~~~~~~~~~~~~~~~~~~~~

A descriptor of group ``g`` is handled by slice ``g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6] ^ g[9:8]`` at table index ``g[9:2]``. Two groups with the same index differ in ``g[1:0]`` and therefore in their slice, so every group has exactly one place.

Copy descriptor (``eg0_desc``, ``eg1_desc``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 191:188
     - version
     - template
   * - 187:180
     - traffic class
     - template
   * - 179:160
     - flow label
     - template
   * - 159:144
     - payload length
     - descriptor length plus the template's payload length field, modulo 2\ :sup:`16`
   * - 143:136
     - next header
     - template
   * - 135:128
     - hop limit
     - template
   * - 127:0
     - destination address
     - template
   * - 223:192
     - handle
     - descriptor
   * - 239:224
     - receiver tag
     - node
   * - 254:240
     - next hop
     - template bits 206:192
   * - 255
     - last
     - 1 on the last copy of a descriptor

Bits 191:0 are the outer IPv6 header less its source address. The source address is the same for every copy and is added by the forwarding pipeline, which owns it. The template's payload length field holds the bytes that the outer encapsulation adds to the protected packet.

Replication
-----------

For each accepted descriptor, the group's slice does the following.

1. It reads the group entry and the window entry of the descriptor's slot.
2. A descriptor whose group entry has ``enable`` at 0 is dropped and counted as disabled. Its window is not changed.
3. Otherwise the sequence number ``s`` is checked against the window's highest accepted number ``H`` and bitmap ``B``, in which bit ``k`` set means that ``H - k`` has been accepted:

   * ``s > H``: fresh. The window becomes ``H = s``, ``B = (B << (s - H)) | 1``, with ``B = 1`` when ``s - H`` is 64 or more.
   * ``H - s >= 64``: stale. Dropped and counted as stale.
   * otherwise, with ``d = H - s``: if ``B[d]`` is 1, replayed, dropped and counted as replayed; if it is 0, fresh, and ``B[d]`` is set.

   Sequence numbers are unsigned 64-bit numbers and do not wrap. A window of all zeros accepts sequence 0 once.
4. A fresh descriptor is counted as accepted and emits one copy for each of the group's ``count`` receivers. Receivers are taken from the list that starts at node ``head``, two to a node, receiver 0 before receiver 1, and the walk follows ``next`` from node to node. When ``count`` is odd, receiver 1 of the last node is not used. A count of 0 emits nothing. The walk never checks ``next`` against a limit, so a count larger than the list revisits nodes as the pointers say.
5. Each copy reads template ``template index`` of its receiver and is built as in the table above. The last copy of a descriptor has ``last`` set.

Copy order
~~~~~~~~~~

* The copies of one descriptor leave in list order, on either port.
* Copies that descriptors of one group send to one place of the group's list (one node and receiver) leave in the order in which the descriptors were accepted. Across a change of the group entry, every copy of a descriptor that saw the old entry leaves before any copy of a descriptor that saw the new one. A receiver that appears once in each list therefore gets its copies in acceptance order. A list that visits a receiver more than once (a count larger than the list) keeps the order only among the k-th copies that descriptors send to each place.
* Copies of one slice leave in the order in which that slice built them. A copy of a slice is not loaded into one egress port while an older copy of the same slice still waits at the other.
* While one egress port is stalled and takes no more copies, the other port takes the slices that have copies waiting for it in turn. It takes a second copy of one slice only after a copy of each other slice that has one waiting. A slice whose older copy waits at the stalled port has none waiting for the other port.
* Otherwise, copies of different slices, and of different groups in one slice, may leave in any order.

Performance
~~~~~~~~~~~

* A slice starts at most one descriptor every two cycles and builds at most one copy a cycle. The engine takes one descriptor a cycle while no slice is sent more than one descriptor in any two cycles and every slice has a free list context. The engine sustains two copies a cycle at egress while at least two slices have copies to send and both ports are ready.
* The first copy of a descriptor accepted into an idle engine is transferred at most 14 cycles after the edge at which it was accepted (E0 in the Moundbuilder-MRE plan, section Slice pipeline), when the egress port is ready. At the 1.2 GHz grade's 833 ps the bound is 11.7 ns, and the latency run gave 12 cycles (10.0 ns) in run r27.
* A slice with no work stops its clock and keeps its state, so the length of an idle time changes nothing that follows it. Two runs that differ only in how many cycles the engine stays idle, with no descriptor, copy or register access in progress, send every later copy the same number of cycles after its descriptor is accepted.
* Each slice holds ``ACTIVE_LISTS`` (6) list contexts. A descriptor that has passed its window check waits while all contexts are busy. The walker works on two lists at a time, in the order in which they were admitted, and a list that has read ``QUOTA`` nodes while another list waits goes to the back of that order. A list whose next node has not yet been read by an older list of its group gives up its turn. A node takes two cycles of the template port. With every context holding a list and the egress ready, a waiting descriptor takes a context within 2 x ``ACTIVE_LISTS`` x ``QUOTA`` x ceil(r / (2 x ``QUOTA``)) + 32 cycles, where r is the number of receivers that the shortest active list has left.

Egress share
~~~~~~~~~~~~

This section holds while both egress ports are ready at every edge. A slice is loaded while it has a copy at the head of its return entries in the spine, and the spine takes that copy by loading it into one egress port. The wait of a slice is the number of cycles from the edge at which a copy becomes the head of its return entries to the edge at which the spine takes it. With both ports ready, a copy taken at one edge is transferred at the next, so the wait is also the distance in edges between two transfers of the slice.

At each edge port 0 chooses first. It takes a loaded slice that only it may take, if there is one, and otherwise the first loaded slice that it may take in the order 0, 1, 2, 3, 0, starting after the slice that it took last. Port 1 then takes the first loaded slice that it may take, in the same order from after its own last slice, skipping port 0's choice. A port may not take a slice of which an older copy still waits at the other port, and this includes the copy that the other port transfers at this edge.

Port 0 does not take again the slice whose copy it transfers at this edge when, at the previous edge, at least three slices were sure to stay loaded and port 1 was to have room at this edge. A slice is sure to stay loaded when a copy from it arrives in the spine or two of its copies are held there, so that the edge cannot empty it. This rule keeps port 0 from holding one slice for as long as that slice has copies. With both ports ready it never leaves a port idle, because the three loaded slices leave each port a slice that it may take. While port 0 is stalled, it can make port 0 hold copies of two different slices in its two registers where release 1.2 held two copies of one.

.. list-table:: Share and wait with both ports ready
   :header-rows: 1

   * - Loaded slices
     - Ports
     - Share of each slice
     - Wait of each slice
   * - 4
     - both ports at every edge, and neither port takes one slice at two edges in a row
     - 25%
     - 2 cycles
   * - 3
     - both ports at every edge; ``eg1`` keeps one slice and ``eg0`` alternates between the other two
     - 50% for the slice on ``eg1``, 25% for each other slice
     - 1 cycle on ``eg1``, 2 cycles on ``eg0``
   * - 2
     - both ports at every edge, each keeping one slice
     - 50%
     - 1 cycle
   * - 1
     - one port at every edge, the other idle
     - 100%
     - 1 cycle

The engine transfers two copies a cycle whenever at least two slices are loaded. While the number of loaded slices stays the same, a loaded slice waits at most 2 cycles. While it changes, as lists end, a slice can wait 3 cycles once, because port 0 takes its own slice again when the bar lifts while port 1 serves the others in turn, so that 3 cycles is the bound for any loads, as in release 1.2. These figures count from the second edge at which both ports are ready, because a port that was stalled may still hold a second copy, which it transfers at that edge. Which slice keeps ``eg1`` with three slices loaded depends on the order of earlier traffic.

While one port is stalled, it holds copies of one or two slices in its two registers, and those slices wait until it is ready again. The other port takes each remaining loaded slice in turn, one copy every m cycles for m such slices.

Nothing is lost or reordered within a slice under any of these rules.

The engine has had this rule since release 1.3, and release 1.4 behaves as release 1.3 at every port. Release 1.2 (commit ``32cfa77``) has no such rule. Its port 0 keeps the slice whose copy it took at the previous edge for as long as that slice stays loaded, because that slice is the one that only port 0 may take. With four slices loaded, that slice sends 50% of the copies and the other three 16.7% each, with a wait of 3 cycles, and a 2,048-receiver list can hold ``eg0`` for 2,048 cycles.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake in the ``reg_clk`` domain.

1. The master drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``. It keeps them stable until ``reg_ack`` is high.
2. The engine performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0.
3. The master lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The master may raise ``reg_req`` for the next access once it has seen ``reg_ack`` low.

``reg_ack`` rises at most 40 ``reg_clk`` cycles after ``reg_req`` for every access but a group-table write that waits for an earlier one (see Collisions). The engine takes each access exactly once.

Address map
~~~~~~~~~~~

Addresses are 32-bit word addresses. ``reg_addr[15:14]`` selects a slice for addresses whose bits 13:12 are not both 1, and the slice sees ``reg_addr[13:0]`` as ``cfg_addr``. Addresses ``0x3000`` to ``0x3FFF`` belong to the spine. Unmapped addresses, including ``0x7000`` to ``0x7FFF``, ``0xB000`` to ``0xBFFF`` and ``0xF000`` to ``0xFFFF``, read 0 and ignore writes. Both are acknowledged.

.. list-table:: Slice space (``cfg_addr``)
   :header-rows: 1

   * - Address
     - Content
     - Word selection
   * - ``0x0000`` to ``0x07FF``
     - templates, 256 entries of 8 words
     - entry ``cfg_addr[10:3]``, word ``cfg_addr[2:0]``
   * - ``0x0800`` to ``0x0FFF``
     - nodes, 1,024 entries of 2 words
     - node ``cfg_addr[10:1]``, word ``cfg_addr[0]``
   * - ``0x1000`` to ``0x13FF``
     - windows, 256 entries of 4 words
     - slot ``cfg_addr[9:2]``, word ``cfg_addr[1:0]``
   * - ``0x1400`` to ``0x14FF``
     - group entries, 256 of 1 word
     - index ``cfg_addr[7:0]``
   * - ``0x2000`` to ``0x2008``
     - slice registers
     -

Word ``w`` of an entry holds bits ``32w + 31`` to ``32w`` of the entry.

.. list-table:: Table entries
   :header-rows: 1

   * - Table
     - Bits
     - Field
   * - group
     - 9:0, 21:10, 22, 31:23
     - head node, receiver count (0 to 2,048), enable, reserved
   * - window
     - 63:0, 127:64
     - highest accepted sequence number ``H``, bitmap ``B``
   * - node
     - 7:0, 23:8, 31:24, 47:32, 57:48, 63:58
     - receiver 0 template index, receiver 0 tag, receiver 1 template index, receiver 1 tag, next node, reserved
   * - template
     - 191:0, 206:192, 255:207
     - outer header less source address (its payload length field is the encapsulation's own length), next hop, reserved

Node ``n`` lies in node bank ``n[9:8]`` at word ``n[7:0]``. Reserved bits are stored and read back, and have no effect.

The tables are SRAMs with no reset: software writes every entry that traffic will use. A write to a word of an entry other than its last word goes to the slice's staging register. A write to the last word commits the entry in one SRAM write, made of the staged words and the written one. The staging register keeps its words after a commit. A group entry has one word and commits at once. A read returns the addressed word of the entry as the SRAM holds it. The words of one entry are read by separate accesses, so traffic can change a window entry between them.

.. list-table:: Slice registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x2000``
     - STATUS
     - R
     - bit 0 busy (the access that reads STATUS is not counted), bit 1 drain pending, bit 2 group hold pending (1 from a group entry's commit until the lists that its descriptors wait for have sent their last copy), bits 6:4 lists active
   * - ``0x2001``
     - DRAIN
     - R/W
     - a write marks every list that has passed its window check, those waiting for a context included. Bit 0 reads 1 until each marked list has sent its last copy to the spine
   * - ``0x2002``
     - QUOTA
     - R/W
     - bits 7:0, nodes a list reads in its turn while another waits. Reset value 8. 0 acts as 1
   * - ``0x2003``
     - ACCEPTED
     - R/W
     - fresh descriptors with an enabled group
   * - ``0x2004``
     - REPLAYED
     - R/W
     - descriptors dropped as replayed
   * - ``0x2005``
     - STALE
     - R/W
     - descriptors dropped as stale
   * - ``0x2006``
     - DISABLED
     - R/W
     - descriptors dropped for a disabled group
   * - ``0x2007``
     - COPIES
     - R/W
     - copies sent to the spine
   * - ``0x2008``
     - CONFIG
     - R
     - bits 2:0 ``ACTIVE_LISTS``

Counters are 32 bits, wrap, reset to 0, and take the written value. An event in the cycle in which a counter is written is not counted.

.. list-table:: Spine registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x3000``
     - STATUS
     - R
     - bits 3:0 busy of slices 0 to 3
   * - ``0x3001``
     - SENSOR_CONTROL
     - R/W
     - writing bit 0 as 1 requests a conversion, ignored while one is in progress. Bit 0 reads 1 while a conversion is in progress
   * - ``0x3002``
     - SENSOR_STATUS
     - R
     - bits 11:0 last reading, bit 12 reading valid, bit 13 conversion in progress, bit 14 alarm now, bit 15 alarm seen
   * - ``0x3003``
     - ALARM_CLEAR
     - W
     - writing bit 0 as 1 clears alarm seen. It sets again while the alarm is high
   * - ``0x3004``
     - INGRESS_COUNT
     - R/W
     - descriptors accepted on ``in_*``
   * - ``0x3005``
     - EGRESS_COUNT
     - R/W
     - copies transferred on both egress ports

Bits that a register's row does not name read 0 and ignore writes. ALARM_CLEAR reads 0.

Reading valid goes to 0 when a conversion is requested and to 1 when it ends. Alarm now is the synchronised alarm level, and alarm seen is set in every cycle in which alarm now is 1.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - register write of a group entry and descriptors of that group
     - The new entry applies to every descriptor accepted after ``reg_ack``. A descriptor accepted earlier sees the old or the new entry. The commit waits until no descriptor is between its group read and its window check. A descriptor of that group that sees the new entry then waits until every list of that group started before the commit has sent its last copy, so copy order holds across the change. Lists admitted after it wait behind it.
   * - two group-entry writes to one slice
     - A group-entry write is taken only while its slice has no such wait pending. The second is therefore taken only after the first one's wait has ended, so its ``reg_ack`` may be late by the time that the old lists take, and a ``reg_rst_n`` before then drops it. A ``reg_rst_n`` asserted within one ``reg_clk`` period and five ``clk`` cycles before the wait ends can find the write already taken, and it is then performed without ``reg_ack``.
   * - register write of a window entry and descriptors of that slot
     - The commit is the newest write to the slot. It takes its place behind every traffic update already checked. A descriptor checked after the commit sees it, whatever stage it was in at the commit, and no earlier traffic update overwrites it. Which descriptors accepted before ``reg_ack`` are checked against the old entry is free. Replayed, stale and disabled descriptors write nothing to the window.
   * - register write of a node or template and a list that uses it
     - The copy gets the old or the new entry. Software writes only nodes and templates of lists that are not in use, using DRAIN to find when the lists started before a change have finished.
   * - register read of a window entry and traffic of that slot
     - The read returns the SRAM word before or after a traffic update. An update that is still in the write slot is not seen.
   * - register access and traffic on one SRAM
     - The access takes the SRAM within 8 cycles and stops traffic on that SRAM for one cycle. On the window table it can delay one descriptor's window read by two cycles. A first copy that meets such an access can leave up to 3 cycles later than from an idle engine.
   * - staging register and a second master
     - There is one staging register a slice. Interleaving the words of two entries of one slice gives mixed entries.
   * - conversion request while a conversion is in progress
     - The request is ignored and acknowledged.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 32 ``clk`` cycles, with ``clk`` running
     - Clears the spine, the slices and the sensor interface. Descriptors and copies in flight are lost, and a window update that is not yet written is lost. Counters, QUOTA, DRAIN and the group hold return to their reset values, and the reading becomes invalid. Tables and the staging register keep their contents. A register request that waits or that the core has not finished waits until the core is out of reset, and is then performed in full.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, with ``reg_clk`` running
     - Clears the register front end and lowers ``reg_ack``. An access that the core had already taken is completed with the address and data that it took, and is not acknowledged. An access not yet taken is dropped. The master starts again with ``reg_req`` low. Traffic is not affected.
   * - both
     - both lengths
     - As ``rst_n``, and the register request is dropped.

Both resets are asserted asynchronously and released synchronously. While ``rst_n`` is low, ``in_ready``, ``eg0_valid`` and ``eg1_valid`` are 0 and no register access is performed. After ``rst_n`` rises, ``in_ready`` rises within 12 ``clk`` cycles, once every slice has left reset, and register accesses are performed once the sensor interface has also left reset, within 48 ``clk`` cycles. A request that is raised in the first cycle after either reset ends is served as usual. Before a reset ends, ``in_valid`` and ``reg_req`` may be driven with any value.

Sensor
------

The sensor ``tsensor`` (instance ``u_sensor``) measures the die temperature. It is clocked by ``sns_clk``, ``clk`` divided by 16, and the engine drives its clock pin with that clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - ``CLK``
     - in
     - sensor clock, ``sns_clk``
   * - ``REQ``
     - in
     - sampled at each rising edge of ``CLK``. High at an edge starts a conversion. Setup 1 ns, hold 0 ns
   * - ``DATA[11:0]``, ``DONE``
     - out
     - reading and done flag. ``DONE`` falls and ``DATA`` may change after the edge that starts a conversion. ``DONE`` rises, with ``DATA`` valid, after the fourth rising edge that follows. Both change from 0 to 2.5 ns after a rising edge of ``CLK``, and hold otherwise
   * - ``ALARM``
     - out
     - asynchronous, high while the die is over temperature
   * - ``VDD``, ``VSS``
     - supply
     - 0.6 mA from ``VDD``, on M5

The engine launches ``REQ`` and captures ``DATA`` and ``DONE`` on the falling edge of ``sns_clk``, half a period (6.7 ns) away from the sensor's own edge. ``REQ`` is high for one ``sns_clk`` period for each conversion. A conversion takes five to seven ``sns_clk`` periods from the register write to reading valid.

Test
----

``scan_in[8s+c]`` and ``scan_out[8s+c]`` are chain ``c`` of slice ``s``, for ``s`` from 0 to 3 and ``c`` from 0 to 7. ``scan_in[35:32]`` and ``scan_out[35:32]`` are the spine's chains on ``clk``, and ``scan_in[36]`` and ``scan_out[36]`` its chain on ``reg_clk``. In shift mode (``scan_en`` and ``test_mode`` at 1) each chain shifts at each rising edge of its clock, at up to 100 MHz, and ``sns_clk`` is ``clk``. In functional mode ``scan_out`` carries no meaning.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), the engine works as in functional mode except that ``sns_clk`` is ``clk``. The sensor interface then runs at the rate of ``clk``, a conversion takes five to seven ``clk`` periods, ``REQ`` meets the sensor's edge half a ``clk`` period after it leaves, and the sensor's outputs are captured half a ``clk`` period after its edge. Half a period must therefore cover the 2.5 ns in which ``DATA`` and ``DONE`` may change and the capture path behind them (0.7 to 0.9 ns in the flat runs r33 and r35), so run ``clk`` at the 100 MHz shift rate or slower in capture. At the core clock's 833 ps the sensor's pin timing is not met, and no mode's constraints time capture. Change ``test_mode`` only while ``rst_n`` is low.

Slice ports (``mre_slice``)
---------------------------

All slice ports are in the ``clk`` domain, on the slice's spine-facing edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock. The slice gates it behind its own clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``wake``
     - in
     - 1
     - opens the slice's clock gate
   * - ``in_valid``, ``in_desc``
     - in
     - 1, 128
     - slice descriptor
   * - ``in_credit``
     - out
     - 1
     - one ingress queue entry freed
   * - ``out_valid``, ``out_desc``
     - out
     - 1, 256
     - copy descriptor
   * - ``out_credit``
     - in
     - 1
     - one spine return entry freed
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 14, 32
     - table and register access
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - access done, read data
   * - ``busy``
     - out
     - 1
     - the slice holds work
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Slice descriptor
~~~~~~~~~~~~~~~~

The slice's ``in_desc`` holds the index ``g[9:2]`` in bits 7:0, the slot in bits 15:8, the sequence number in bits 79:16, the handle in bits 111:80 and the length in bits 127:112.

Slice protocol
~~~~~~~~~~~~~~

* ``in_valid`` is a one-cycle transfer. The spine sends only with a credit. It holds 4 credits after reset, and ``in_credit`` returns one each cycle in which it is high.
* ``out_valid`` is a one-cycle transfer. The slice sends only with a credit. It holds 4 credits after reset, and ``out_credit`` returns one each cycle in which it is high.
* ``cfg_req`` is high for one cycle, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle. The spine has at most one access outstanding for each slice. ``cfg_ack`` is high for one cycle when the access is done, with ``cfg_rdata`` valid for a read and 0 for a write.
* ``wake`` is high from at least two cycles before ``in_valid`` or ``cfg_req`` until that cycle. The slice's clock runs while ``wake``, ``rst_n`` low, its own work or any output credit still owed to it calls for it, so a reset and every credit return are clocked.
* ``busy`` is high while the slice holds a descriptor, a list, a copy or an access. It holds an access from the cycle after ``cfg_req`` to the cycle in which ``cfg_ack`` is high.
* ``rst_n`` may be low for any number of cycles from one. The slice drives its outputs to 0 and returns no credit while ``rst_n`` is low, and starts again with full credits on both links. A window update that is not written before the first cycle in which ``rst_n`` is low is lost.
