Anti-replay models
==================

Each slice reads the anti-replay window of a descriptor's slot, checks the sequence number and writes the updated window back a few cycles later, while the register port can write the same entry. Two Murphi models check these rules. The first follows the messages between ingress, the window port, the check stage and the register port with any timing. The second follows the slice's lookup pipeline cycle by cycle, with its read and write slots, its stalls and its bypass. You run both with ``make model``, which generates the verifiers with rumur, compiles them and runs them, together with weakened copies that must fail. A reference model in Python gives the transaction-level results of the whole engine, and the cases that the models found are listed for the testbench in ``tests/cases/model_counterexamples.rst``.

Serial order
------------

Both models compare the design with one serial order, which is what the interface specification promises for the window of one slot:

* The slice checks its descriptors in the order in which it accepted them.
* Every verdict and every window entry equals the result of applying, one at a time, the descriptor checks and the register commits of that slot in the order in which they reach the check stage.
* A register commit takes its place in that order when it joins the window's writes, behind every update already checked. In the slice that is the write slot in which it is written, which lies between ``cfg_req`` and ``cfg_ack``.

A descriptor that is checked after a commit therefore sees the new entry, whether or not it had read the window before the commit. This is the rule of the interface specification, section Collisions, and it leaves free only which descriptors accepted before ``reg_ack`` are checked before the commit.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How the models check it
   * - No duplicate is accepted
     - An abstract set of accepted sequence numbers for each slot. A fresh verdict for a number in the set is an error. A register commit empties the set of its slot.
   * - No fresh descriptor is dropped
     - Each verdict and each window update is compared with the serial reference window of the slot.
   * - A register write is never undone
     - Every window write carries its place in the serial order. A write that reaches the SRAM after a later write of the same slot is an error.
   * - Data
     - Whenever no window write waits, the table equals the serial reference in every slot.
   * - Order
     - Descriptors reach the check stage in acceptance order.
   * - Group entry
     - A descriptor accepted after a group-entry write sees the new entry (pipeline model).
   * - Messages
     - A read response or a write completion that reaches an agent in a state that does not expect it is an error (message model).
   * - Register access
     - A register write of the window or the group entry takes its SRAM within 8 cycles of reaching the lookup, the bound of the interface specification, section Collisions (pipeline model).
   * - Deadlock
     - Rumur's ``liveness`` property: from every reachable state, a state with all descriptors finished and no write queued can be reached. A state with no enabled rule is also an error.

Window message model
--------------------

``formal/window_messages.m`` holds one window port, the check stage, ingress and one register agent. The messages travel in first-in first-out channels.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected state of the receiver
   * - read request
     - ingress, window port
     - descriptor queued
   * - read response (window word)
     - window port, check stage
     - descriptor read, response on its way
   * - write request (slot, word, place in order)
     - check stage or register agent, window port
     - any
   * - write completion
     - window port, check stage or register agent
     - descriptor or register write waiting for it

The window port serves its read queue and its write queue in any interleaving, so the model covers every slot schedule and every stall of the pipeline, and any number of descriptors can be between their read and their check. When the port commits a write, every descriptor of that slot whose read has been served captures the word. At its check a descriptor takes, newest first, the last queued write of its slot, the last captured word or the word it read.

Lookup pipeline model
---------------------

``formal/lookup_pipeline.m`` follows the slice's lookup (``mre_slice_lookup``) once per rule, one rule per clock cycle. Every register that holds window state is in the model.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
   * - Ingress queue
     - 4 entries, filled from one offered descriptor a cycle
   * - Window SRAM
     - alternates between a read slot and a write slot. In a read slot the head of the queue is issued when the walker's pending queue has room for it and for every descriptor ahead of it.
   * - Group table
     - read in the same cycle as the window. A register write of the group entry holds back every issue and is taken once the lookup is empty.
   * - Probe stage
     - the cycle in which the issued descriptor's word leaves the SRAM. The stage registers that word, or a word written to the same slot in this cycle: the check stage's update or a register commit.
   * - Check stage
     - judges the sequence number against the registered word and group entry. It never waits.
   * - Verdict stage
     - writes a fresh descriptor's update in the next cycle, which is always a write slot, and passes the list to the walker.
   * - Register write of a window entry
     - waits for a write slot that no update uses. While it waits, a descriptor is not issued in a read slot in which the check stage holds another one, so that the wait ends.
   * - Walker
     - only its pending count. In every cycle a context may take one pending list.

Fields of empty stages are undefined, so that states differ only in live data.

Size and results
----------------

Both models have two slots, sequence numbers 0 to 3, a window of 2 bits (so ``H - s >= 2`` is stale and a jump of 2 or more leaves ``B = 1``), three descriptors and one register write of a window entry with any value. The pipeline model also has one register write that toggles the group entry's enable, and a pending queue of 4 lists. This is the smallest size at which two descriptors of one slot meet a register write and a third descriptor uses the other slot. Slots are a scalarset, so rumur's symmetry reduction treats the two slots alike. Two larger runs of the pipeline model were tried and cut back, because their liveness checks ran over five minutes. With a 3-bit window and sequence numbers 0 to 4, its search of about 15 million states found no error in about one minute. With four descriptors and without the register access bound, its search of 21.1 million states found no error in one minute.

The runs below used three threads (``rumur --threads 3 --deadlock-detection stuck``, ``cc -O2 -mcx16 -pthread``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Window messages
     - 4,836,453
     - 13,077,284
     - 57 s
     - no error
   * - Lookup pipeline
     - 3,181,629
     - 7,228,748
     - 46 s
     - no error

Each model has constants that weaken the design. ``make model`` runs a copy of the model with each of them set to 1 and requires an error trace.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Weakened design
     - First error reported
   * - Window messages
     - ``PENDING_ONLY``
     - the check compares queued writes only, not committed ones (the plan's first bypass)
     - window update or verdict differs from the serial reference (MC4, and MC2 without register writes)
   * - Window messages
     - ``DIRECT_REGISTER``
     - a register write reaches the window on its own path, not through the write slot
     - an older window write overwrote a newer one (MC5)
   * - Window messages
     - ``LATE_CAPTURE``
     - committed writes are captured only once the word has reached the check stage
     - window update differs from the serial reference, or duplicate accepted (MC1)
   * - Lookup pipeline
     - ``NO_UPDATE_BYPASS``
     - the probe stage ignores the check stage's update of its slot
     - verdict or window update differs from the serial reference, or duplicate accepted (MC1)
   * - Lookup pipeline
     - ``NO_REGISTER_BYPASS``
     - the probe stage ignores a register commit of its slot
     - verdict differs from the serial reference (MC4)

The three threads search in parallel, so the first error that a weakened copy reports can differ from run to run. The register access bound was seen to fail when it is lowered to 4 cycles, so the longest wait in the model is 4 cycles and the access takes the SRAM in the fifth. That happens to a window write that arrives while two fresh descriptors issued back to back hold the next two write slots. The deadlock checks were seen to fail once each on a broken copy: the pipeline model's liveness property when the last queued descriptor is never issued, and the message model's stuck state when the register write's completion is never delivered.

What the models leave out
-------------------------

* The walker, the list contexts and the egress. Only the number of lists waiting for a context is modelled, and a context may take one in any cycle.
* Copy order and the group hold after a group-entry write. These are checked by the reference model's order checker and the testbench.
* Register reads of a window entry, the staging register and the words of an entry, because a commit is one SRAM write.
* Full-size numbers. The window rule is scaled to 2 bits, which keeps every case of the rule (fresh above ``H``, fresh and replayed inside the window, stale, and a jump of at least the window's width).
* More than three descriptors (see above), more than one register write of a window entry, and more than one slice. The slices share no window state.
* Resets, and the register port's clock crossing. The register write may be requested in any cycle, which covers any delay of the crossing.

Findings and decisions
----------------------

The plan's rule, that the check compares its slot with every window write issued after its own read, pending or committed, and takes the newest, passes both models. So does a register write that goes through the write slot as the newest write of its slot. Either one taken away gives a duplicate or a lost re-key (cases MC1, MC2, MC4 and MC5). In the slice's lookup the rule takes a simple form. A descriptor is checked two cycles after its read, and the only write slot between the two is the cycle in which its word leaves the SRAM, so the probe stage captures a write of its slot in that cycle and no later write can precede the check.

The following points were open in the plan or the specification. The models are written with the decisions below.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision or proposed rule
   * - When a committed write starts to count for a descriptor
     - From the cycle after the SRAM took its read address. A write committed while the word is in the SRAM's output register or in any stage between it and the check must be captured, so a register or wire stage added in that path must capture writes too. The message model fails with ``LATE_CAPTURE`` set (case MC1). Proposed wording for the specification, section Collisions: "A descriptor checked after the commit sees it, whatever stage it was in at the commit."
   * - Where a descriptor waits while the lists are full
     - Before its window read. A descriptor is issued only when the walker's pending queue has room for it and for every descriptor ahead of it, so the check never waits and no committed write can fall between a read and a late check. The message model, which lets a check wait any time, shows that a design that does wait there needs the full bypass (case MC2).
   * - How a register write gets its SRAM cycle
     - A window write takes a write slot that no update uses, so an update that has been checked is always written before it (case MC5). While the write waits, no descriptor is issued in a read slot in which the check stage holds one, so the wait ends. A window read takes a read slot in which nothing is issued. Either can delay one descriptor's issue by two cycles, because the read slot returns only every second cycle. Proposed wording for the specification, section Collisions, row register access and traffic on one SRAM: "... stops traffic on that SRAM for one cycle. On the window table this can delay one descriptor's window read by two cycles."
   * - Writes of dropped descriptors
     - A replayed, stale or disabled descriptor writes nothing. Only a fresh verdict changes the window.
   * - Check and register commit in one cycle
     - Cannot happen, because checks fall in read slots and commits in write slots. A descriptor in the probe stage in the cycle of a commit takes the committed word, and comes after the commit in the serial order.
   * - Group-entry write and traffic
     - A group-entry write holds back every issue and is taken once the lookup is empty, so a descriptor sees the whole old entry or the whole new one.
   * - Acknowledge of a window register write
     - ``cfg_ack`` is raised after the write has been taken in its write slot, so that a register read after ``reg_ack`` returns it or a later traffic update. The message model sends the register agent's completion from the window port.

Running the models
------------------

``make model`` installs rumur with ``apt-get`` when it is missing, and writes everything under ``build/model/``: the copies of the models, the generated C, the verifiers and one log for each run (for example ``build/model/lookup_pipeline.log``). It fails when a model reports an error, when a weakened copy reports none, or when any run takes more than 300 s. To read a trace, open the weakened copy's log, for example ``build/model/lookup_pipeline-NO_UPDATE_BYPASS.log``. Rumur prints the first state in full and then only the fields that each rule changed.

Reference model
---------------

``model/mre_model.py`` follows the interface specification at transaction level, one descriptor at a time in acceptance order. It holds every table as the register map lays it out, with the staging register and commits, and it gives each descriptor's verdict, its copies bit for bit and the counters. Its order checker, ``check_trace``, takes the model's results and an egress trace of (cycle, port, copy) and fails on a wrong or missing copy, on copies of one descriptor out of list order, and on a copy for one receiver that overtakes the copy of an earlier descriptor of the same group. Copies transferred in one cycle on both ports may be taken in either order. The checker matches copies by value, so give every descriptor of a test its own handle.

To print the copies of a case, run ``python3 -m model.mre_model tests/cases/CASE.json``. A case is a list of steps, each of which writes a table entry through the register port (``template``, ``node``, ``window``, ``group``), writes a register (``register``) or sends a descriptor (``descriptor``), and an ``expect`` section that ``tests/test_model.py`` compares.

The reference model does not model timing, the sensor registers, the busy and drain bits (lists finish at once), the group hold after a group-entry write, or resets other than the core reset's effect on counters and registers.
