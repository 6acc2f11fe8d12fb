Verification
============

The top-level testbench ``mre_tb`` drives ``mre_top`` through its ports only, the way the forwarding pipeline and the control processor do. It programs every table entry that traffic uses through the register port, keeps a shadow of each table, and predicts from that shadow every copy that the engine must send. Each run is self-checking and ends with ``BENCH PASS`` or ``BENCH FAIL``. The bench is written from *Moundbuilder-MRE interface* and does not look inside the design.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mre_tb.sv``
     - bench top: clocks, resets, ingress driver, egress ready patterns, port monitors, register master, table helpers
   * - ``tb/mre_tb_tests.svh``
     - the runs, included by ``mre_tb.sv``
   * - ``tb/mre_ref_pkg.sv``
     - record type, slice hash, anti-replay check, copy builder
   * - ``tb/mre_ref_model.sv``
     - reference model: shadow tables, staging registers, counters, descriptor records and the copy checker
   * - ``tb/mre_tb.f``
     - file list, relative to the repository root
   * - ``tb/unit/slice_tb.sv``
     - slice unit testbench, which drives the ports of ``mre_slice`` alone (see Slice unit testbench)
   * - ``tb/egress_share_tb.sv``
     - egress share testbench, which drives ``mre_top`` through its ports (see Egress share testbench)
   * - ``tb/egress_rate_tb.sv``
     - egress rate testbench (see Egress rate testbench)
   * - ``tb/collision_tb.sv``
     - collision testbench, which drives ``mre_top`` through its ports (see Collision testbench)
   * - ``tb/scan_port_tb.sv``
     - scan port testbench, which drives random scan inputs with ``scan_en`` and ``test_mode`` low and then high, and checks that every scan output reads 0, as the RTL's chains are empty and the slice chains' ports are gated with ``scan_en``. It failed with the output gate turned into an OR, and it runs in the top's sign-off, where no other bench raises ``scan_en``

Running
-------

You build the bench once and choose the run with ``+test``:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 3 --top-module mre_tb -f tb/mre_tb.f -Mdir build/tb/obj
   build/tb/obj/Vmre_tb +test=workload +period_ns=0.833

The file list names the kit's sequential, inverter and AND-OR cell models through ``$FLOW_HOME``, because the clock gate and the sensor clock mux are kit cells. The same list runs in the project's simulator (see ``tools/``). The twelve runs take about 10 s together in Verilator (10.4 s of run time in the bench check of ``signoff run signoff/mre_top.toml --only design,bench``, which passed 16 of 16 items).

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - run to perform
   * - ``+seed=N``
     - 1
     - seed of every random choice (tables, traffic, ready patterns)
   * - ``+period_ns=P``
     - 0.941
     - ``clk`` period. Every sign-off run and CI pass 0.833, the 1.2 GHz grade. ``reg_clk`` is always 5 ns with a phase offset of 1.37 ns
   * - ``+queue_ahead=N``
     - 6
     - short lists queued ahead of the descriptor in MC4
   * - ``+watchdog_cycles=N``
     - 600000
     - ``clk`` cycles after which the run fails

Inputs are driven 20% of a period after the rising edge, and outputs are sampled at the edge. Nothing is judged before both resets have been low for 40 ``clk`` cycles, so a run may start from any state.

Reference model
---------------

The model sees each register write when its ``reg_ack`` arrives and each descriptor at the edge at which ``in_valid`` and ``in_ready`` are both high. It keeps the staging register of each slice word by word, so partial writes and mixed entries are predicted as the engine builds them. A table word that has never been written is unknown, and a descriptor that would use it stops the run with a bench error.

At acceptance the model reads the group entry, applies the window rules in acceptance order for each slice, and records the verdict. The handle of every descriptor is unique, so each copy on either port is matched to its descriptor. The copy is then compared bit for bit with the one built from the shadow node and template tables.

Where the interface allows two outcomes, the record holds both:

* A descriptor of a group whose entry is being written may use the old or the new entry. The first copy picks one, and the rest must follow it.
* A descriptor in flight while its window is written may be checked against the old or the new window. It must then send all of its copies or none.

A core reset discards every open record, marks the windows of descriptors in flight as unknown, clears the staging register shadow and zeroes the counters. The runs write those windows again before they use them.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Content
     - each copy equals the predicted one in every bit, ``last`` only on the last copy
   * - Count
     - no copy with an unknown handle, no extra copy, no copy of a dropped or reset descriptor, none missing once the engine is idle
   * - List order
     - the copies of one descriptor leave in list order. Two copies of one descriptor that leave at one edge may be in either port
   * - Place order
     - copies that descriptors of one group send to one place of the list (node and receiver) leave in acceptance order. A walk that loops counts each visit of a place separately
   * - Group entry order
     - after a group-entry write, no copy of a descriptor that saw the older entry leaves after a copy of one that saw the newer entry
   * - Slice order
     - no copy of a slice is loaded into a port while an older copy of that slice waits at the other port
   * - Egress hold
     - ``eg*_valid`` never falls and ``eg*_desc`` never changes before the transfer
   * - Reset outputs
     - ``in_ready``, ``eg0_valid`` and ``eg1_valid`` are 0 at every edge at which ``rst_n`` is low, and ``in_ready`` rises within 12 cycles of the release
   * - Register handshake
     - ``reg_ack`` within 40 ``reg_clk`` cycles (except a group write behind a hold, and accesses held by a core reset), ``reg_rdata`` 0 with a write ack, no ack without a request, ack low during ``reg_rst_n``, no ack rising during a core reset (after the first 4 ``reg_clk`` cycles, in which an access done just before the reset may still be acknowledged)
   * - Counters
     - every slice counter, ``INGRESS_COUNT`` and ``EGRESS_COUNT`` match the model whenever the engine is idle, and ``STATUS`` reads idle
   * - Unknowns
     - ``in_ready``, ``eg*_valid``, ``reg_ack`` and read data are never unknown after reset

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it does and checks
     - Review finding
   * - ``workload``
     - Eight groups in each slice with lists of 4 to 14 receivers and four senders each. Saturated ingress with a few replayed and stale descriptors and withdrawn offers, both ports ready. Each new descriptor goes to the slice that owes the fewest copies, so that the ingress never waits behind one slice's backlog while another runs dry. Measures copies a cycle over 3,000 cycles and lists any cycle without two transfers, then random egress readiness, drains and idles for 2,000 cycles with clocks running
     -
   * - ``latency``
     - A single descriptor into the idle engine, 32 times, accepted on even and odd cycles after idle gaps of 20 to 27 cycles, and 32 more accepted 0 to 7 cycles after the previous descriptor's last copy, while the slice clock may still run, in each slice. Cycles from acceptance to the first transfer must be at most 14. Then, in each slice, eight core resets, each followed by 0 to 7 idle cycles after ``in_ready`` rises and one descriptor. Its first copy must take the same number of cycles after every reset (*Moundbuilder-MRE interface*, section Performance), which a slice clock that runs while the slice is idle would change by moving the phase of its window slots
     - R13
   * - ``replay``
     - Window edges (distance 63 and 64, jumps of 64 and more, the all-zero window, numbers near 2\ :sup:`64`). Duplicates and near-duplicates of one slot at spacings of 1 to 4 cycles, on even and odd cycles, interleaved with another slot. One sender on groups 0 and 5 of slice 0 with two slots. A disabled group, a count of 0, and a count larger than a looping list. Eight window rewrites while descriptors of the slot are in flight, followed by readback and descriptors at and around the new ``H``
     - R2, R3, C3
   * - ``order``
     - ``ACTIVE_LISTS`` from ``CONFIG``. With ``QUOTA`` 4 and 0, a third long list starts before the first two are half done. With every context holding a long list and ``QUOTA`` 8 and 2, a two-receiver list must send its first copy within the bound of *Moundbuilder-MRE interface*, section Performance, for the receivers that the shortest active list has left, plus the 14 cycles of latency. Forty rounds of 19-, 10- and 12-receiver lists, most of them of one group, with ``QUOTA`` from 1 to 4 and random egress readiness, check that a list sent to the back of the order is never passed by a later list of its group. A 60-node list is replaced under slow egress, with the receiver of its last node placed first in the new list, ``STATUS`` must show the group hold, and a second group write is made behind the hold. Then, in every slice with both ports ready, the turn rounds, the shared-group rounds, the pair rounds, the behind rounds and the placement rounds of section Walker turns
     - R7, C1
   * - ``backpressure``
     - Each port stalled alone for 150 to 400 cycles at a time under traffic, then both ports random. After a core reset with all slices idle, rounds of one-receiver descriptors with both ports stalled (up to 13 for a slice, more than its return buffer holds), each slice left idle for 300 cycles before the ports open. Last, the egress turn rounds (section Egress turns)
     - R1, R4
   * - ``registers``
     - Reset values, every table of slices 2 and 3 written and read back while slices 0 and 1 carry traffic, staging before and after a commit, staging shared between tables, the last entry of each table, reserved bits, unmapped addresses read and written (including aliases of mapped registers), every slice and spine register, counters written near their wrap, ``DRAIN`` and ``STATUS`` with a marked list and a later unmarked one, ``DRAIN`` read across the start of a held list (section DRAIN at a held list), ``DRAIN`` and busy with copies queued in a slice and with lists that wait for a context (section Queued copies and waiting lists), and accesses in the first cycle after a core reset and a register-port reset
     -
   * - ``sensor``
     - Four conversions over the reading's bits with the time to reading valid, a second request during a conversion, the alarm (now, seen, clear, clear while high), a core reset during a conversion followed by a request in the first cycle after it, the reading invalid after a reset, and a conversion request raised during a core reset, which must be acknowledged after the release and complete. A core reset swept in steps of 2.5 ns over a conversion request, so that it meets ``REQ`` high: one request never starts two conversions, none starts after the release for a request acknowledged before the reset, and no conversion stays in progress. Four conversions in capture mode (``test_mode`` 1, ``scan_en`` 0, entered and left during a core reset), in which ``sns_clk`` is ``clk``, so the first ``SENSOR_STATUS`` read after the request must show the new reading valid. The sensor model answers in 0.2 ns there, so this case shows the logic of capture mode and not its timing (the interface specification, section Test)
     - R5, C4, C8
   * - ``resets``
     - Four core resets of 32 cycles in mid-traffic, each with a descriptor and a register read in the first cycle after it and checks of counters and ``QUOTA``. A register-port reset of 8 ``reg_clk`` cycles at each of the first 20 cycles of a node commit and of a group write (before ``reg_ack``, with it high, and after the handshake), with address and data dropped during the reset. The written entry must hold the old or the new value, the entry at the dropped address must not change, and an access follows in the first cycle after the release. A core reset at each of 16 cycles of a group write, which must then complete. Both resets together with traffic and a write in flight
     - C5
   * - ``full_group``
     - One group using all 1,024 nodes of slice 3 with a count of 2,048, two fresh descriptors and a replayed one
     - R6
   * - ``model_cases``
     - The anti-replay counterexamples of *Anti-replay counterexample cases* on slice 1: the list walk with its copies compared with the listed values, MC1 and MC5 A at spacings of 1 to 4 cycles with and without busy contexts, MC2, the MC3 re-key swept over 0 to 40 cycles after the descriptor (which also covers MC5 B), and MC4. Each case runs on even and odd cycles and ends with a readback of the window against the listed values. Busy contexts hold lists of 2,048 receivers on nodes 10 to 1023
     - R2, R3
   * - ``soak``
     - Six groups in each slice with lists of 1 to 20 receivers, 10% replayed or stale descriptors, withdrawn offers, gaps, and egress readiness that changes every few hundred cycles. Register traffic on ``QUOTA``, ``DRAIN``, ``STATUS``, group entries and unused templates, and one core reset of 32 to 47 cycles in the middle. Run with seeds 2 and 3
     - R4

The sign-off configuration runs twelve: each run above with its default seed, and ``soak`` with ``+seed=2`` and ``+seed=3``.

Walker turns
~~~~~~~~~~~~

A slice's copies leave in the order in which it built them, so the first copy of each node gives the order of the slice's node reads. While you run these rounds, the model logs that order for the slice under test, and each list is then split into turns. Two reads of one list that are more than two reads apart belong to different turns, because a list in flight reads every other node and a list sent to the back waits for at least two reads of other lists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rounds
     - Stimulus and check
   * - turn
     - Twenty bursts of nine lists of distinct groups, more than the contexts, with 6 to 54 receivers and ``QUOTA`` 0 to 4, five in each slice. A turn that ends with the list sent to the back must have read exactly ``QUOTA`` nodes (one for 0), and a turn may not go on past ``QUOTA`` nodes once three lists are active. The last lists of each burst wait for a context, so the first turn of a list that waited is checked too
   * - shared group
     - Forty rounds of ten descriptors, about half of them of one group and the rest of nine other groups, with ``QUOTA`` 1 to 4 and gaps of up to 11 cycles. One round in three has random egress readiness. The place order check catches a later list that passes an older one
   * - pair
     - Two lists of one group alone in an idle slice. Once the later list has read a node, the walker must alternate between the two until the older one ends
   * - behind
     - Four lists of other groups (two long, two short) and then two 40-receiver lists of one group, 0 to 39 idle cycles apart, with ``QUOTA`` 1 or 2. The older list of the group still has several turns to go when the later one is admitted, and is ahead of it after its first read, so the later list must read its first node before the older list reads its last
   * - placement
     - Ninety rounds, three for each ordered pair of contexts, with ``QUOTA`` 1 or 2. Six lists are sent back to back: lists of other groups (48 receivers) for every context but the pair's two, and 12- or 24-receiver lists of two more groups for those. The two lists of one group are sent as these end, so that with the lowest free context taken first the older list lands in one context of the pair and the later list in the other. The later list (6 to 10 receivers, or 32 to 38 when it takes the lower context) must read its first node before the older list reads its last, and the place order check applies as in every round

The turn check needs lists of distinct groups. A list that gives up its turn to an older list of its group makes a turn look shorter, so the shared-group rounds rely on the place order check alone.

DRAIN at a held list
~~~~~~~~~~~~~~~~~~~~

``registers`` checks that ``DRAIN`` bit 0 stays high for the single cycle in which a marked list's last copy is between the walker and the slice's output queue. With both ports stalled, slice 3 runs an 8-receiver list, its group entry is rewritten to a one-receiver list, and a second descriptor of the group is held behind the write. ``DRAIN`` is written and then read while the ports are opened for one edge at a time. When the first list has sent its last copy, the held list starts, and its only copy is built while the spine is full. Each of 96 trials moves the opening edge by one ``clk`` cycle (0 to 23) or the read by a quarter ``reg_clk`` period.

The spine can hold at most six copies of one slice while both ports are stalled (its return register, four return entries and one egress port, because the other port takes no later copy of the slice). ``DRAIN`` must therefore read 1 whenever more than six marked copies have not been transferred.

Queued copies and waiting lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice that has read the last node of a list may still hold its copies while the spine is full. ``registers`` stalls both ports and gives one slice 7 to 9 copies, either as one list or as one-receiver lists, so that the walk ends and at least one copy stays in the slice. After 200 cycles, the slice's bit in the spine's ``STATUS`` must be 1 and every other bit 0, and the slice's own ``STATUS`` must show busy. ``DRAIN`` is then written, and the ports are opened for one edge at a time. Before each opening, while more than six copies are left, ``DRAIN`` and the slice's bit in the spine's ``STATUS`` must both read 1. Once the ports are ready and the copies have left, both must read 0. There are eight rounds, two in each slice.

A list that passes its window check after a ``DRAIN`` write is not marked, even if it then waits for a context. ``ACTIVE_LISTS`` lists of 100 to 120 receivers fill every context, ``DRAIN`` is written, and two lists of 240 and 220 receivers are sent. Each marked list must still have more than eight copies to go when the second later list is accepted, so both later lists wait for a context. ``DRAIN`` must read 1 at that point. Forty cycles after the last copy of the marked lists has been transferred, ``DRAIN`` must read 0 and ``STATUS`` must show busy without a pending drain, while each later list still has more than eight copies to go. There are two rounds in each slice, and ``QUOTA`` is 1 to 4.

Egress turns
~~~~~~~~~~~~

``backpressure`` ends with six rounds that check that ``eg0`` takes the slices in turn while ``eg1`` is stalled (*Moundbuilder-MRE interface*, section Copy order). With both ports stalled, a two-receiver list of slice 2 fills ``eg0`` (its second copy cannot go to ``eg1`` while the first waits at ``eg0``), and a two-receiver list of slice 3 then goes to ``eg1``. ``eg0`` is then opened and a 40-receiver list is sent to each of slices 0, 1 and 2, in each of the six orders. From 20 cycles after the last of them is accepted, and while each still has more than 12 copies to go, ``eg0`` must never take two copies of one slice in a row. The set-up is checked at the ports (slice 2 shown at ``eg0`` and slice 3 at ``eg1``), and all 120 copies must leave on ``eg0`` before ``eg1`` opens.

Slice unit testbench
~~~~~~~~~~~~~~~~~~~~

``tb/unit/slice_tb.sv`` drives one ``mre_slice`` the way the spine does, keeps its own copy of the tables and checks every copy, the counters and the register reads. It covers what the top cannot reach at the slice's ports:

* ``busy`` must be high from the edge that takes ``cfg_req`` to the edge that sees ``cfg_ack``, and ``wake`` falls as soon as a request is taken, so that the slice's own ``busy`` must keep its clock running.
* A one-cycle reset is swept over a descriptor of a zero-receiver group, 0 to 15 cycles after its ``in_valid``, and the window word is read back after each. Once a reset keeps the update, every later one must keep it too, and the sweep must hold both outcomes.

You run it with ``tests/cases/slice_unit.sh`` (seeds 7, 1 and 2), and the sign-off of ``mre_slice`` runs it with seeds 7 and 2 beside ``mre_tb`` (the ``[[extra_bench]]`` entry in ``signoff/mre_slice.toml``). Each seed takes about 0.2 s.

Egress share testbench
~~~~~~~~~~~~~~~~~~~~~~

The egress share testbench drives ``mre_top`` through its ports and checks how the spine shares the two egress ports among the slices. It gives each slice one group whose list is one node that points to itself, so that a descriptor with a count of n sends n copies, and tells the slices apart by the receiver tag and the handle of each copy. The descriptors are sent back to back, starting at slice ``seed`` mod 4. The runs print each slice's count on each port, its share and its longest wait in every window, and end with ``BENCH PASS``, or with ``BENCH FAIL`` and a fatal error.

The bench holds the merge of *Moundbuilder-MRE interface*, section Egress share. Lists have 1,000 copies unless a run says otherwise, and a window is 300 edges. A run is judged at every edge, over windows and over spans. Release 1.2's form of the bench, in which port 0 keeps one slice, stays with release 1.2's commit (``32cfa77``).

At every edge, each copy must belong to a list, the copies of a slice must alternate between receiver 0 and receiver 1 of its node, ``last`` must be set on the final copy of a list only, and no slice may transfer on both ports at one edge. After the drain each slice must have sent exactly its lists.

A window is a stretch of edges in which the loaded slices do not change, and it fails when they do. With both ports ready, a window is held to the interface's figures exactly:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Loaded slices
     - Ports
     - Copies of each slice in 300 edges
     - Longest wait
   * - 4
     - both at every edge, neither port keeps one slice, and ``eg0`` never takes one slice at two edges in a row
     - 150
     - 2 cycles
   * - 3
     - both at every edge, ``eg1`` keeps one slice and ``eg0`` none
     - 300 for the slice on ``eg1``, 150 for each other
     - 1 cycle on ``eg1``, 2 on ``eg0``
   * - 2
     - both at every edge, each keeping one slice
     - 300
     - 1 cycle
   * - 1
     - ``eg0`` at every edge, and ``eg1`` takes no copy in the whole run
     - 300
     - 1 cycle

With one port stalled, the slices that it holds are read from its first two copies after it opens, and the first of them must be the copy that it showed while stalled. The ready port must take the m other loaded slices in turn, never idle, each with 300 / m copies and a longest wait of exactly m cycles.

A span runs through the changes of the loaded slices with both ports ready, from the first window of a run to the end of its drain, and is judged edge by edge:

* ``eg0`` must not take the slice of its previous copy again if, one edge earlier, three or more slices had two or more copies left, and otherwise it must keep that slice while the slice stays loaded. Two copies left stands in for a slice that is sure to stay loaded, because every list is sent at full rate and the bench cannot see the return entries.
* While n slices are loaded, at least min(n, 2) ports transfer.
* No slice moves to the other port at the edge after it transferred.
* No loaded slice waits more than 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and check
   * - ``idle_start``
     - Both ports ready from before four descriptors into an idle engine. The first copy must leave on ``eg0`` alone, from the first slice. A window with four loaded starts 40 edges after the last descriptor is accepted, and a span runs from it through the drain.
   * - ``three_loaded``, ``two_loaded``, ``one_loaded``
     - As ``idle_start``, with three, two or one slice loaded.
   * - ``stalled_start``
     - Both ports stalled for 60 cycles after the last descriptor, then opened at one edge. Both ports must transfer at the first two open edges. The window with four loaded starts at the third, its waits counted from the second, and a span follows through the drain.
   * - ``handover``
     - The first slice gets a 150-copy list. A window of 96 edges with four loaded, then a window with three loaded from four edges after that slice's last copy, and one span over both and the drain.
   * - ``drain``
     - Four lists of 150 to 999 copies, their lengths drawn from the seed, so that the loads fall from four to none at different edges. A span only.
   * - ``eg0_stalled``, ``eg1_stalled``
     - Lists of 1,000, 1,200, 1,400 and 1,600 copies. The named port is stalled from an idle engine, then both ports are opened. The same port is stalled again in traffic and opened, and a third time until the lists that the ready port takes have ended, which leaves one of them alone for the last edges. Each stall is judged as a window with one port stalled (the third from four edges after the second-last of those lists ends to the end of the last), each opening by a window with four loaded, and the edges between them as spans.

A run with windows of four loaded slices prints ``FIGURE egress_share_min_pct``, the smallest share of any slice in them, and ``FIGURE egress_wait_max_cycles``, the longest wait. Every run also prints the falls below three loaded slices and the longest wait of its spans.

You run it with ``tests/cases/egress_share.sh``, which ``make ci`` and ``make signoff`` also run. It builds the bench on the RTL and runs eleven starts: ``idle_start`` with seeds 1 and 4, ``stalled_start`` with seed 2, ``handover`` with seed 3, ``three_loaded`` with seed 1, ``two_loaded`` with seed 2, ``one_loaded`` with seed 3, ``drain`` with seeds 3 and 6, ``eg0_stalled`` with seed 1 and ``eg1_stalled`` with seed 2. The two ``drain`` runs were added after r24, because they are the runs that tell finding C10's first proposed rule from release 1.3's where lists end near each other. It then takes the smallest share and the longest wait that these runs print and fails unless the share is at least 25.0% and the wait at most 2 cycles, and last it runs the egress rate testbench. The sign-off of ``mre_top`` runs the same eleven starts in its coverage and mutants checks (the first ``[[extra_bench]]`` entry in ``signoff/mre_top.toml``), and not on the netlists. Release 1.3's sign-off of the fixed top (r24) ran nine of them on the RTL copy that its ECO stage patched. Each run takes 0.02 to 0.05 s in Verilator.

Every run with seeds 1 to 32, 288 in all, passed on release 1.3's patched RTL in Verilator, in a scratch folder outside the repository, with the figures below. The release run (r24) runs the nine starts again.

.. list-table::
   :header-rows: 1

   * - Loads
     - Ports
     - Share of each slice
     - Longest wait
   * - 4 loaded
     - both ports at every edge, ``eg0`` never takes one slice at two edges in a row
     - 25.0%
     - 2 cycles
   * - 3 loaded
     - ``eg1`` keeps one slice, ``eg0`` alternates between the other two
     - 50% on ``eg1``, 25% on ``eg0``
     - 1 cycle on ``eg1``, 2 on ``eg0``
   * - 2 loaded
     - each port keeps one slice
     - 50%
     - 1 cycle
   * - 1 loaded
     - ``eg0`` alone
     - 100%
     - 1 cycle
   * - ``eg0`` or ``eg1`` stalled from idle
     - the stalled port holds two copies of one slice, the other port takes the three others in turn
     - 33.3%
     - 3 cycles
   * - ``eg0`` or ``eg1`` stalled in traffic
     - the stalled port holds copies of two slices, the other port takes the remaining two in turn
     - 50%
     - 2 cycles

The bench was seen to fail on three kinds of changed RTL, all in the same scratch folder:

* On release 1.2's RTL, every run failed but ``two_loaded`` and ``one_loaded``, in which release 1.2 shares the ports in the same way. In ``idle_start`` with seed 1, ``eg0`` kept slice 1 at all 300 edges, and slices 0, 2 and 3 each sent 16.7% of the copies and waited 3 cycles (``four loaded, but eg0 kept slice 1 and eg1 slice -1``, ``slice 0 waited up to 3 cycles, stated 2``).
* On the rule's first form (*Moundbuilder-MRE design review*, row C12), ``idle_start``, ``three_loaded``, ``handover`` and ``drain`` failed in their spans where a list ended (``eg0 left slice 3 for 1 at edge 1966, while only 2 slices had 2 or more copies left``), and all but ``idle_start`` also found an edge at which one port was idle while two slices were loaded. The other five runs passed.
* Each of nine changed copies of release 1.3's arbiter failed at least one of the nine starts that the share test then ran. The bar registered without port 1's room failed ``eg1_stalled`` alone, and a slice counted as sure to stay loaded without the copy arriving from it failed ``three_loaded`` and ``handover`` alone.

``tests/cases/egress_share.sh`` stops at its first start on release 1.2's RTL, rebuilt by reversing ``scripts/egress_share_rule.patch``, where ``idle_start`` with seed 1 ends with ``BENCH FAIL: 1940 errors``.

The twelve runs of ``mre_tb`` also passed on release 1.3's patched RTL, in the bench check of a partial sign-off of the fixed top (``mre_top_egress``) on r22's build, with 2.000 copies a cycle in ``workload`` and the first copy within 12 cycles.

Egress rate testbench
~~~~~~~~~~~~~~~~~~~~~

``tb/egress_rate_tb.sv`` checks that the merge keeps both ports busy while the number of loaded slices keeps changing. Slices 0 and 1 get lists of 2,000 receivers, and slice 2 gets a one-receiver descriptor every ``+spacing`` cycles, 250 in all, so that it has a copy now and then and none in between. Both ports stay ready. Over the stream, less 20 edges at each end, every edge must carry two copies, neither long list may end, and the rate must be at least 1.99 copies an edge. Slice 2 must have sent all but at most 20 of its copies by the end of the stream. The run prints ``FIGURE egress_copies_per_edge`` and the number of edges with fewer than two transfers.

``tests/cases/egress_share.sh`` runs it on the RTL with spacings of 2, 3, 4 and 6 cycles, and the sign-off of ``mre_top`` runs the same four in its coverage and mutants checks (the second ``[[extra_bench]]`` entry). Built in a scratch folder outside the repository, it gave 2.000 copies an edge on release 1.3's patched RTL at each of these spacings, with no edge short of two copies. On the RTL of the rule's first form (run r23g in ``runs/r23-egress-share-eco.rst``) it gave 2.000 at spacing 2, but 1.832, 1.750 and 1.833 copies an edge at spacings 3, 4 and 6, and failed at those three.

Collision testbench
~~~~~~~~~~~~~~~~~~~

``tb/collision_tb.sv`` drives seven cases from *Moundbuilder-MRE interface*, sections Collisions, Resets and Spine registers, each with its own ``+test``. It programs its lists, templates and windows through the register port, predicts every copy (tag, next hop, ``last``, count and the order within a group across an entry change) and fails on any other copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
   * - ``group_hold``
     - A list of 2,000 receivers runs in one slice, both ports ready. 100 to 300 cycles later the entry of a group with no list in the slice is committed, as a new 6-receiver list and as its unchanged value, and a descriptor of that group follows within 20 cycles of ``reg_ack``, then 40 descriptors over all four slices. Then a second write, to another unused group. Then a write of the running list's own group.
     - The unheld descriptor's first copy leaves within 16 cycles of its acceptance, beside the long list. The 40 descriptors see no stall at the ingress and each sends a first copy within the context wait of section Performance plus one turn of each list. The second write's ``reg_ack`` comes within 40 ``reg_clk`` cycles. For the own group, STATUS bit 2 reads 1 while the old list runs and 0 after it, and the new descriptor's first copy leaves only after the old list's last
   * - ``reset_group_write``
     - Three lists of one group run, with both ports ready or stalled. A write of the group's entry is acknowledged, a second one waits for the hold, and 20 ``reg_clk`` cycles after its ``reg_req`` ``reg_rst_n`` is low for 8 ``reg_clk`` cycles. A read of CONFIG of another slice is raised in the first ``reg_clk`` cycle after the reset.
     - The read is acknowledged within 40 ``reg_clk`` cycles, and once the old lists have ended the group entry reads the first write's value, never the cut write's
   * - ``sensor_status``
     - Conversions requested through SENSOR_CONTROL, with SENSOR_STATUS read at random spacings and once each aimed at the end of the conversion.
     - No read after a request shows bits 13:12 as 00. A read shows 10 while converting and 01 after, and SENSOR_CONTROL bit 0 agrees with bit 13
   * - ``template_access``
     - One slice sends one copy a cycle from two lists of 2,000 receivers, both ports ready, while template words are read, templates that no list uses are committed and nodes are read, one at a time.
     - No access leaves more than one cycle without a copy of the slice, no window without an access leaves any, and read data equals what was written
   * - ``hold_unlisted_group``
     - A list of 2,000 receivers of group A runs in one slice, and the entry of group B, whose index differs from A's in one bit and which has no list, is written 48 times. In each trial both ports are stalled 0 to 23 cycles after ``reg_req``, so that copies of A wait in the slice around the commit.
     - STATUS bit 2 reads 0 after every such write while A's copies wait
   * - ``hold_queued_copies``
     - With both ports stalled, a list of 7 to 10 receivers ends its walk with copies still in the slice, and its group's entry is then committed, in 8 rounds.
     - STATUS bit 2 reads 1 after the commit and while a new descriptor of the group waits, the new descriptor sends nothing before the old list's last copy, and bit 2 reads 0 after that copy
   * - ``hold_last_receiver``
     - A list with an even count of 20 to 32, so that its last copy is receiver 1 of its last node, has its group's entry committed while it still has nodes to read, and the ports then release one copy an edge, in 4 rounds.
     - STATUS bit 2 reads 1 at every read while more than 6 copies are left (the slice's four output credits and the two registers of the one port that may hold its copies), and 0 after the last copy

The first four runs fail on the RTL of release 1.6 (commit ``e08804b``) and pass on the current RTL, in Verilator over seeds 1 to 20 and in the project's simulator with seed 1. The three hold runs pass on the current RTL over seeds 1 to 10 in Verilator and with their sign-off seeds in the simulator, and each failed on copies of the RTL in which a commit left queued copies unmarked, marked a receiver whatever its group, dropped receiver 1's mark, or lost one bit of the group index that a copy carries. The checks were also seen to fail on six faults put into copies of the bench outside the repository: a wrong next hop, ``last`` flag, copy order, sensor reading, SENSOR_CONTROL bit 0 and template read data in the expected values. The 16-cycle bound of ``group_hold`` holds without contention from other slices, so the 40 descriptors are sent after the first copy or 20 cycles after the acceptance. The read aimed at the end of a conversion is timed from the first six conversions of the run. The three hold runs judge STATUS bit 2 at 0 only after the old list's last copy has been transferred, so a hold that ends a few cycles late is not seen. ``hold_unlisted_group`` places the commit by sweeping the stall over 0 to 23 cycles after ``reg_req`` (the commit came 16 to 17 cycles after it on this RTL), ``hold_queued_copies`` reaches copies queued after the walk has ended only because the slice's output queue holds 6, and ``hold_last_receiver`` relies on the spine holding its 6 copies of the slice at the read with 7 left, none of which the interface states. The seed picks the slice of a run, and ``+slice=N`` names it instead for ``group_hold``, ``reset_group_write``, ``template_access`` and ``hold_unlisted_group``. ``+index_bit=K`` names the table index bit that separates the two groups of ``hold_unlisted_group`` (3 by default). A run fails at once on a value out of range or on one of these plusargs that its test does not take. The sign-off of every level runs the seven runs with their own seeds, ``template_access`` once more in slices 0, 1 and 2, and ``hold_unlisted_group`` on bit 6 in every slice, 14 runs in about 3 s of Verilator time, in its coverage and mutants checks (an ``[[extra_bench]]`` entry). A mutant of the top's draw sits in one slice, so these runs reach every slice: a template access granted while receiver 1 needs the template port, and a group index that loses bit 6 in the node stage, each made by hand in ``u_slice3`` alone on a copy of the RTL, failed ``template_access`` and ``hold_unlisted_group`` in that slice on every seed from 1 to 10. At a release, where extra benches do not count, only the design's own bench does.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``egress_copies_per_cycle``
     - ``workload``
     - copies transferred on both ports a cycle over the saturated window. The specification asks for 2.0
   * - ``load_from_ns``, ``load_to_ns``
     - ``workload``
     - the testbench's saturated window. Since run r31 the power check's full-load window is found instead by ``make workload-window``, which opens it at the 100th accepted descriptor for 3,000 cycles, and the power runs must print these figures as the probe's run did
   * - ``idle_from_ns``, ``idle_to_ns``
     - ``workload``
     - the idle window with clocks running
   * - ``first_copy_cycles``
     - ``latency``
     - the largest number of cycles from acceptance to the first transfer. The specification asks for at most 14
   * - ``egress_share_min_pct``, ``egress_wait_max_cycles``
     - egress share testbench, runs with four slices loaded
     - the smallest share of a slice and the longest wait in the windows with four loaded. ``tests/cases/egress_share.sh`` asks for at least 25.0% and at most 2 cycles
   * - ``egress_copies_per_edge``
     - egress rate testbench
     - copies transferred on both ports an edge over the stream. The bench itself asks for at least 1.99

The sign-off takes figures from ``mre_tb`` only, so the last three figures are not sign-off goals. They are held only by their benches and by ``tests/cases/egress_share.sh``.

Egress power model
~~~~~~~~~~~~~~~~~~

``make egress-power-model`` runs the ``workload`` test, seed 1, in Verilator on the RTL and on release 1.2's RTL, with ``scripts/egress_toggle_probe.sv`` bound into ``mre_spine_egress``. It rebuilds release 1.2's RTL by reversing ``scripts/egress_share_rule.patch`` on a copy of ``rtl/``, with no fuzz, and stops when the patch does not reverse. The probe writes, at each edge, the bits changed on both ports, on the two granted-head multiplexers and on the four heads, with the grants and the granted copies. ``scripts/egress_power_model.py`` sums these over the ``load_from_ns`` to ``load_to_ns`` window and fails unless the port toggles agree within 0.002 per bit and edge with a replay of the loads and with the sign-off power check's own activity of each top that it is given. It also fails on an unreadable or short trace line, a grant that is not one-hot, a window with no edge and an RTL whose slices did not get equal copies. It then works out the toggles of every schedule that gives each slice 25% with a wait of 2 cycles, from the copies in the trace, and scales them to the spine's power along the line through the two measured tops (run r25). The target reads the top's activity from ``make idle-power`` in ``build/checks``. Release 1.2's top is no longer built on this line, so its activity, and the power of both tops, come only from ``EGRESS_MODEL_RELEASE``, the checks folder of a build that made release 1.2's top at the same clock. With ``EGRESS_MODEL_CHECKS`` and ``EGRESS_MODEL_RELEASE`` set to r24's ``build/checks/egress`` and ``build/checks``, it gave r25's table of schedules unchanged. ``make ci`` runs the traces and replay without the sign-off's files, and ``tests/cases/egress_power_model_cases.py``, which ``make ci`` also runs, shows the model failing on another top's activity, on an unfair trace and on a short line. The estimates assume that the spine's power follows the ports' toggles as it did between r22 and r24, and no layout of another schedule was built.

Surviving mutants
-----------------

The mutants check of the sign-off (``signoff run signoff/mre_slice.toml --only mutants`` and the same for ``signoff/mre_top.toml``) left six survivors on the bench before the checks above were added. Each now has a test, or a reason why none can see it. The verdicts after are from the same check run again on the extended benches (r10), which caught 30 of 30 drawn mutants and 20 of 20 in control logic in the slice, and 29 of 30 and 20 of 20 in the top. The clean sign-off of r09, on the bench before these checks, caught 30 of 30 and 19 of 20 in the slice and 27 of 30 and 19 of 20 in the top. In r09 the slice's clock gate mutant (9) was counted as caught only because one of its runs hung past the check's time limit on a loaded machine, where an earlier run of the same check had it survive (29 of 30). That verdict was not a failing check, and the test in ``latency`` is what now catches it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Draw
     - Mutant
     - Test or reason
     - After
   * - slice 9
     - ``mre_clock_gate.sv``: ``enable`` stuck at 1 at the gate cell's ``ENA``
     - ``latency``, after each core reset. A clock that runs while the slice is idle toggles its window slot phase, so the first copy took 11 and 12 cycles in turn with the idle gap, against 12 every time
     - caught by ``test=latency``
   * - top 21
     - ``mre_clock_gate.sv``: ``test_enable`` of ``u_slice2`` stuck at 1
     - ``latency``, as above, in slice 2
     - caught by ``test=latency``
   * - top 17
     - ``mre_clock_mux.sv``: ``select_test`` stuck at 0 at ``u_mux/A1``, so ``sns_clk`` stays low in test mode
     - ``sensor``, capture mode. The sensor side's reset synchroniser never releases after the core reset, so the first register access after it gets no ``reg_ack``
     - caught by ``test=sensor``
   * - top 104
     - ``mre_spine_egress.sv``: ``grant0 != 4'd0`` stuck at 0, so ``eg0``'s round-robin pointer stays at slice 0
     - ``backpressure``, egress turns. ``eg0`` took slice 0 for every copy while slices 1 and 2 waited
     - caught by ``test=backpressure``
   * - slice 102
     - ``mre_slice_lookup.sv``: reset of ``verdict_update`` lost
     - Slice unit testbench, one-cycle reset sweep (see below)
     - caught by ``slice_tb`` with ``+seed=7``
   * - top 24
     - ``mre_slice_registers.sv``: ``state != IDLE`` stuck at 0 in ``busy`` of ``u_slice2``
     - None at the top's ports (see below). The slice unit testbench's ``busy`` check fails on it at the slice's ports
     - survives

The lost reset of ``verdict_update`` leaves the register at its value from before the reset for the first cycle of a slice reset only. In that cycle the window SRAM's enable is gated with ``rst_n``, and from the second reset cycle on the register takes 0 from the cleared check stage. The output that would differ is the window word, and with it the verdict of a later descriptor of the slot, when a reset of exactly one cycle comes in the cycle before a descriptor's window write. A core reset reaches a slice through the spine's reset synchroniser and two pipeline stages, so the slice's ``rst_n`` is low for at least two cycles, however short the pulse on ``rst_n``, and no input at the top's ports can reach the mutant. The slice unit testbench drives ``mre_slice`` alone with one-cycle resets, which the slice interface allows. On a copy of the RTL with the reset removed by hand, the sweep kept the update for a reset 3 cycles after ``in_valid`` and lost it for one 4 cycles after.

The access term of a slice's ``busy`` goes to two places in the top: the slice's clock gate and the spine's ``STATUS`` register. The register core holds the slice's ``wake`` from two cycles before ``cfg_req`` until it sees ``cfg_ack``, so the gate stays open through every access with or without the term. A core reset clears the register core one or two cycles before the slice's own reset arrives, and the mutant can then stop the slice's clock in the middle of an access, but the reset clears the slice and the access is performed again in full after it (*Moundbuilder-MRE interface*, section Resets), so every table and register ends the same. ``STATUS`` is read by an access of its own, which the register core takes only after the slice's ``cfg_ack``, so it never samples a slice that holds an access. The mutant therefore changes no output at the top's ports. At the slice's ports it lowers ``busy`` during an access, and the slice unit testbench drops ``wake`` once a request is taken and checks ``busy``. On a copy of the RTL with the term removed by hand, the unit testbench failed at its first register access. The slice's own draw does not hold this mutant, so the sign-off has not run it against the unit testbench.

The sign-off's gate-level runs of the extended benches, on the synthesized and routed netlists of r09, passed at both levels (r10). The scan shift simulation was not run again, since neither it nor the netlists changed.

The release 1.1 run (r15) is the first whole sign-off of these tests, on the gated spine. The slice's draw caught 30 of 30 and 20 of 20 in control logic, of which the top-level bench alone caught 30 and 19 (mutant 102 is left to the slice unit testbench). The top's draw caught 29 of 30 and 20 of 20, and its one survivor is again number 24, the access term of ``u_slice2``'s ``busy``. Three mutants of the top's draw sat on the spine's new gate enables in r12 and were caught or proved equivalent by the sign-off (``runs/r12-spine-clock-gates.rst``, section Mutants). The gate-level runs passed at both levels in the same run.

Release 1.7's RTL changed the draw of both levels. In run r38, whose sign-off listed only the collision testbench's first four runs, four mutants of the slice's group marks survived (a copy's group index losing bit 3 in the rewriter, queued copies left unmarked by a commit, receiver 1 marked whatever its group, and receiver 1 losing its mark), and in the top one of the marks (bit 6 of the node stage's group index in ``u_slice3``) beside the access term of ``busy``. The three hold runs and the runs in every slice were written for them, and with all 14 runs the function checks of ``make ci`` on ``2c589a2`` caught 30 of 30 and 20 of 20 in the slice and 29 of 30 and 20 of 20 in the top, the access term of ``busy`` surviving as before. The design's own bench alone catches 93.3% and 85.0% of the slice's draw and 93.3% and 95.0% of the top's, which binds at a release.

Draw of the top with the egress share rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's draw comes from the RTL with the egress share rule, and its benches are ``mre_tb``, the egress share testbench and the egress rate testbench. Release 1.3 drew it in the fixed top's own configuration (``mre_top_egress``) from the patched RTL. In the release run (r24), with release 1.3's testbench, it caught 29 of 30 drawn mutants (96.7%, one more proved equivalent) and 19 of 20 in control logic (95.0%, two more proved equivalent). An earlier partial run on r22's build, with an earlier form of the patched share bench, gave the same figures and survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Draw
     - Mutant
     - Test or reason
     - After
   * - 24
     - ``mre_slice_registers.sv:284``: ``state != IDLE`` stuck at 0 in ``busy`` of ``u_slice2``
     - The same mutant as top 24 above, which no input at the top's ports can reach. The slice unit testbench's ``busy`` check failed on it on a copy of the RTL, but the slice's own draw does not hold it
     - survives
   * - 99
     - ``mre_slice_walker.sv:533``: ``!second_valid`` stuck at 1 in ``cfg_template_grant`` of ``u_slice3.u_walker``
     - A register access to a template can then take the template port in the cycle in which a node's second receiver reads its template. ``soak`` with ``+seed=2`` caught the same mutant in release 1.2's draw (r22), and the slice's draw holds the same change as its mutant 106, which ``soak`` with ``+seed=2`` caught in r22 with release 1.2's spine. No run of the design's own bench meets that cycle on the fixed top. ``soak`` with ``+seed=6`` does: run on the mutants check's own build of r22's partial run, it failed with the mutant in (``eg1 ... copy 7 of 11 differs``) and passed without it, as did ``+seed=7``
     - caught by ``soak`` ``+seed=6``, an ``[[extra_bench]]`` of the fixed top since r24 and of ``signoff/mre_top.toml`` now

Both survivors are in the slice's RTL, which the rule does not change. The run for mutant 99 was added to the fixed top's configuration after r24, so r24's sign-off did not run it. On commit ``dd088e2`` the fixed top's mutants check in ``make ci`` caught all 20 control mutants, mutant 99 included, and 29 of 30 of all, the ``busy`` term surviving. ``make ci`` now runs ``soak`` with ``+seed=6`` in the top's own mutants check.

Equivalence of the spine
------------------------

Each netlist of the slice is proved equal to its RTL by the equivalence checker (``tools/README.rst``, section Equivalence). The spine's RTL is held to release 1.4 as well, so that a change made for power does not change what the spine does. ``make equiv-spine`` takes five spine modules (``mre_spine_return``, ``mre_spine_egress_port``, ``mre_spine_egress``, ``mre_spine_ingress`` and ``mre_spine_reg_core``), synthesizes each alone from ``rtl/`` and proves it equal, register by register and with ``scan_en`` at 0, to the same module at release 1.4's commit ``c5dfc9d``. The reference is built from that commit's files in git, so a clean clone has it, and the check fails when the commit or one of its files is missing. ``make signoff`` runs it as the step ``equiv-spine``.

A module whose function is meant to change from release 1.4 is listed in ``tools/equiv.mk`` with the testbenches that hold its new function, and is then reported and not proved. A listed module without a testbench fails the check. The other spine sources and ``rtl/mre_top.sv`` are not proved, so they must match release 1.4 exactly unless they are listed. Two modules are listed: ``mre_spine_reg_core``, which takes a group-entry write only while its slice shows no group hold, held by the ``reset_group_write`` and ``group_hold`` runs of the collision testbench and by ``registers`` and ``resets`` of ``mre_tb``, and ``mre_spine_sensor``, whose conversion stays in progress until the reading is valid, held by ``sensor_status`` and by ``sensor``. With them listed, ``make equiv-spine`` proved the other four modules equivalent.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Result
   * - ``rtl/`` at ``c9ce2b6``
     - ``make equiv-spine THREADS=2``
     - all five modules equivalent, about 12 s
   * - copy of ``rtl/`` in which ``mre_spine_egress_port`` drops ``skid_valid`` from the next ``main_valid``
     - ``make -k equiv-spine THREADS=2 EQUIV_SPINE_RTL=build/equiv_bad/rtl EQUIV_SPINE_DIR=build/equiv_bad/check``
     - ``mre_spine_egress_port`` and ``mre_spine_egress`` not equivalent, the other three equivalent, make exits 2
   * - reference commit missing (``EQUIV_SPINE_BASE=0123abc``)
     - ``make equiv-spine EQUIV_SPINE_BASE=0123abc``
     - stops before any proof, make exits 2
   * - copy of ``rtl/`` with one space added in ``mre_spine_sensor.sv``, not listed
     - ``make equiv-spine EQUIV_SPINE_RTL=build/equiv_bad/rtl_sensor``
     - fails, the file differs from release 1.4 and is neither proved nor listed

The faulty copies were made in the build folder and never committed. The proofs say nothing of scan mode or of the top's netlist, because each module is synthesized alone. ``mre_spine_reg_front``, ``mre_spine_reset``, ``mre_spine_sensor`` and the top's own logic in ``mre_top`` are compared as text only.

Limits of the bench
-------------------

* The model cannot see when a slice takes a list context, so the ``ACTIVE_LISTS`` bound is checked on the first transfer with 14 cycles added, and the remaining receivers are counted from transfers, which overstates them by the copies in flight.
* In MC4 six short lists are queued behind the waiting filler descriptor. With two or fewer, the slice checks the descriptor before the re-key commits, which the interface allows, and the window ends at ``H = 0``, ``B = 1`` instead of the listed ``H = 1``, ``B = 3``. ``+queue_ahead=N`` sets the number.
* ``DRAIN`` bit 0 is checked only while more than eight copies of a marked list are still to be transferred (six with both ports stalled), and after the marked list has ended while an unmarked one still has more than eight. Between these points the engine may still hold copies in the spine.
* The spine reads each slice's ``busy`` into its ``STATUS``, but the register port makes one access at a time, so ``STATUS`` is never read while a slice still holds a register access. The access term of ``busy`` is seen only at the ports of ``mre_slice``, which the slice unit testbench drives.
* Shift mode is not run by this bench, since the interface defines nothing but shifting there. Capture mode is run only in ``sensor``.
* The interface does not say which free context a list takes. The placement rounds reach every pair of contexts only in a slice that takes the lowest free one, and they vary the placement whatever the rule.
* The egress turn rounds of ``mre_tb`` check ``eg0`` alone, while ``eg1`` is stalled. ``eg1`` alone is checked only by the egress share testbench (``eg0_stalled``).
* The share and wait figures are not sign-off goals, because the sign-off takes figures from ``mre_tb`` only. It runs the two egress benches in its coverage and mutants checks alone, not in its bench and gate-level checks and not at a release, so they are never run on a netlist. The figures are held only by the benches and by ``tests/cases/egress_share.sh``.
* The egress share testbench does not predict the slice of each port at every edge. Port 1's choice is judged only through the counts and waits of the windows, and of the two ports only ``eg0`` is checked for taking one slice at two edges in a row with four loaded.
* While the loaded slices change (four to three, two, one and none in the spans, and in ``drain``), only ``eg0``'s bar, the number of ports that transfer, the slice order across the ports, the order and count of each slice's copies and a wait limit are checked, and no share.
* The spans allow a wait of 3 cycles, one more than the interface's bound of 2 cycles for any loads. Release 1.3's RTL was seen to need it. In ``idle_start``, whose four lists end within four edges of each other, ``eg0`` takes its slice again once fewer than three slices stay loaded, ``eg1`` serves the others in turn, and the last of them waits 3 cycles (slice 3 with seed 1, and the same at every start). ``drain`` with seed 32 did the same. The interface's bound is not met there, and the bench does not fail on it.
* The bench counts a slice as sure to stay loaded from the copies left in its list, not from the return entries in the spine, which it cannot see. This holds only for lists sent at full rate, as in every run.
* ``one_loaded`` requires the copies on ``eg0``, where the interface says only that one port takes them.
* ``drain`` runs with seeds 3 and 6 only, in ``tests/cases/egress_share.sh`` and in the top's sign-off list (in the fixed top's since commit ``738aacd``). r24's sign-off ran the nine starts without them.
* The egress rate testbench checks only the number of copies at each edge and the number that slice 2 sent. It checks no content, order, share or wait, and runs at spacings of 2, 3, 4 and 6 cycles only.
* The egress turn rounds assume that the copies of slices 0 to 2 are waiting in the spine while each has more than 12 to go, because a slice builds one copy a cycle and ``eg0`` takes at most one a cycle from three slices. They cannot see the second copy that ``eg1`` holds behind the one it shows.
* A window rewrite under traffic is predicted only where the descriptors in flight would be stale against the new window, so their own window updates cannot be told apart. The runs keep to that case.
* Reserved bits of the status registers are not checked, and neither is ``STATUS`` during traffic beyond the busy and list fields in ``registers``.
* The sensor's conversion time is measured from register acknowledgements, so it carries up to about 60 ns of register-port latency.
* The phase of a slice's window slots cannot be seen at the ports. The latency run varies the arrival cycle, but cannot show that both phases were met.
