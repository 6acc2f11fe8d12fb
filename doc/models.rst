Anti-replay models
==================

Each slice reads the anti-replay window of a descriptor's slot, checks the sequence number and writes the updated window back a few cycles later, while the register port can write the same entry. Two Murphi models check these rules before the slice RTL is written. The first follows the messages between ingress, the window port, the check stage and the register port with any timing. The second follows the slice's lookup pipeline cycle by cycle, with its read and write slots, its stalls and its bypass. ``make model`` generates both verifiers with rumur, compiles them and runs them, together with weakened copies that must fail. A reference model in Python (``model/mre_model.py``) gives the transaction-level results of the whole engine, and the cases that the models found are in ``tests/cases/model_counterexamples.rst``.

Serial order
------------

Both models compare the design with one serial order, which is what the interface specification promises for the window of one slot:

* The slice checks its descriptors in the order in which it accepted them.
* Every verdict and every window entry equals the result of applying, one at a time, the descriptor checks and the register commits of that slot in the order in which they reach the check stage.
* A register commit takes its place in that order in the cycle in which it enters the window write queue. That cycle lies between ``cfg_req`` and ``cfg_ack``. A descriptor checked in the same cycle comes before the commit.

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
     - Whenever no window write is queued, the table equals the serial reference in every slot.
   * - Order
     - Descriptors reach the check stage in acceptance order.
   * - Group entry
     - A descriptor accepted after a group-entry write sees the new entry (pipeline model).
   * - Messages
     - A read response or a write completion that reaches an agent in a state that does not expect it is an error (message model).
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

``formal/lookup_pipeline.m`` advances every register of the slice's lookup path once per rule, one rule per clock cycle. The cycle number's parity gives the window SRAM's slot.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
   * - Ingress queue
     - 4 entries, filled from one offered descriptor a cycle
   * - Window SRAM
     - even cycles read one descriptor's window, odd cycles write the oldest queued write. With two writes queued, a read slot is used as a write slot.
   * - Group table
     - read in the same cycle as the window. A register write of the group entry takes it for one cycle, so no descriptor is read in that cycle.
   * - Check stage
     - holds the window word and the group entry read, captures every write of its slot committed after its read, and at its check takes the newest queued write of its slot in preference to that word
   * - Admission register
     - a checked fresh descriptor waits here while all list contexts are busy, and the check stage waits behind it. Whether the contexts are busy is chosen in every cycle.
   * - Window write queue
     - 2 entries. A fresh verdict queues its new word, and a register write of a window entry queues its word after it as the newest write of its slot.

Fields of empty stages are undefined, so that states differ only in live data.

Size and results
----------------

Both models have two slots, sequence numbers 0 to 3, a window of 2 bits (so ``H - s >= 2`` is stale and a jump of 2 or more leaves ``B = 1``), three descriptors and one register write of a window entry with any value. The pipeline model also has one register write that toggles the group entry's enable. This is the smallest size at which two descriptors of one slot meet a register write and a third descriptor uses the other slot. Slots are a scalarset, so rumur's symmetry reduction treats the two slots alike. A run with a 3-bit window and sequence numbers 0 to 4 did not finish the pipeline model in five minutes.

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
     - 4,022,339
     - 9,656,346
     - 45 s
     - no error

Each model has two constants that weaken the design, and ``make model`` runs a copy with each set to 1 and requires an error trace.

.. list-table::
   :header-rows: 1

   * - Constant
     - Weakened design
     - Window messages
     - Lookup pipeline
   * - ``PENDING_ONLY``
     - the check stage compares queued writes only, not committed ones (the fault of the plan's first bypass)
     - window update differs from the serial reference (case MC4)
     - duplicate accepted (case MC1), 9 steps
   * - ``DIRECT_REGISTER``
     - a register write goes to the window SRAM on its own path
     - an older window write overwrote a newer one (case MC3)
     - verdict differs from the serial reference (case MC3)

The liveness property was seen to fail once on a copy of the pipeline model in which the last queued descriptor is never read.

What the models leave out
-------------------------

* The walker, the list contexts and the egress. Only whether a context is free is modelled, as a choice in every cycle.
* Copy order and the group hold after a group-entry write. These are checked by the reference model's order checker and the testbench.
* Register reads of a window entry, the staging register and the words of an entry, because a commit is one SRAM write.
* Full-size numbers. The window rule is scaled to 2 bits, which keeps every case of the rule (fresh above ``H``, fresh and replayed inside the window, stale, and a jump of at least the window's width).
* More than three descriptors, more than one register write of a window entry, and more than one slice. The slices share no window state.
* Resets, and the register port's clock crossing. The register write is taken in any cycle, which covers any delay of the crossing.

Findings and decisions
----------------------

The plan's bypass, which compares the check stage's slot with every window write issued after its own read, pending or committed, and takes the newest, passes both models. So does a register write that goes through the write slot as the newest write of its slot. Either one taken away gives a duplicate or a lost re-key (cases MC1 to MC4).

The following points were not stated by the plan or the specification, and the models fixed them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision or proposed rule
   * - When a committed write starts to count for a descriptor
     - From the cycle after the SRAM took its read address. A write committed while the word is in the SRAM's output register or in any stage between it and the check (a wire stage added for the floorplan included) must be captured. The message model fails if the capture starts only when the word reaches the check stage (case MC5). Proposed wording for the specification, section Collisions: "A descriptor checked after the commit sees it, whatever stage it was in at the commit."
   * - Depth of the window write queue
     - Two entries. A register write next to full-rate traffic of one slice needs the second entry. The pipeline model passes with a queue of 2.
   * - How the register write gets its SRAM cycle
     - When two writes are queued, the next read slot is used as a write slot. A descriptor waiting for that slot is read two cycles later, because the read slot returns only every second cycle. Proposed wording for the specification, section Collisions, row register access and traffic on one SRAM: "... stops traffic on that SRAM for one cycle. On the window table this can delay one descriptor's window read by two cycles."
   * - Writes of dropped descriptors
     - A replayed, stale or disabled descriptor queues no window write. Only a fresh verdict changes the window.
   * - Check and register commit in one cycle
     - The descriptor checked in that cycle comes first in the serial order, and its write is queued ahead of the register write.
   * - Group-entry write and the window read
     - Both tables are read in one cycle, so a group-entry write that takes the group table in a read slot also delays the window read to the next read slot.

Running the models
------------------

``make model`` installs rumur with ``apt-get`` when it is missing, and writes everything under ``build/model/``: the copies of the models, the generated C, the verifiers and one log for each run (for example ``build/model/lookup_pipeline.log``). It fails when a model reports an error, when a weakened copy reports none, or when any run takes more than 300 s. To read a trace, open the weakened copy's log, for example ``build/model/lookup_pipeline-PENDING_ONLY.log``. Rumur prints the first state in full and then only the fields that each rule changed.
