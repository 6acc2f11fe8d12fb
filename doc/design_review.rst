Moundbuilder-MRE design review
==============================

Before design work started, the plan was reviewed against the requirements and the specification's limits, independently of its writing. Each finding was worked through as a concrete case and kept only if the case fails. Rows R1 to R13 are those findings. Rows C1 to C9 were found later by working further cases through the plan, and were reviewed in the same way. Row C10 was found on the release 1.1 design and is fixed in release 1.3. Rows C11 to C13 were found by reviewing release 1.3's change to the egress merge, independently of its writing, with the requirements, the interface and the change, by working loads of one to four slices, stalls, slices that become loaded or run empty, and resets through it. Rows P1 to P10 were found by reviewing the changes of the 1.2 GHz grade (release 1.4) before the RTL was changed, independently of their writing, with the requirements, the specification, the interface and the planned changes: the first copy, a slice at one copy a cycle with both egress ports stalled and released, two lists with a preemption, back-to-back descriptors through the window check, a reset of each domain in mid-traffic, and scan shift through the new gates. Rows X1 to X4 were found by reviewing the plan of the column derivative against its budgets and geometry, and rows D1 to D4 by reviewing that plan's floorplan and pin plan before the derivative's floorplan was built, independently of its writing, with the requirements, the specification, the interface and release 1.5's layout: the descriptor and copy buses at SS with OCV, the credit loops, the register port, the scan chains, the clock tree over the taller spine, the sensor's supply and the pins on each edge. Rows T1 to T6 were found by reviewing release 1.5's two redesigned ECO trials, independently of their writing, with the requirements, the specification, the interface and the trial patches: a register access to an idle slice and after a reset, a reset of each domain in mid-traffic, scan shift and capture through the changed root gate, the top trial's copies of the busy level after reset, and glitches on the gate enable. Row G1 was found by reviewing release 1.7's RTL change (the group hold's marks, the register core's STATUS read before a group write, the sensor's status at a conversion's end and the template access), independently of its writing, with the requirements, the plan, the interface and the change: register-port and core resets in each state of the new sequence, copy order under random group changes and egress stalls (three seeds of 900 descriptors over all four slices, with 70 to 89 group writes each), the marks at the commit's cycle, a conversion request in the cycle in which the last one ends, and a template access against receiver 1's template read. No other case failed. Every row gives the outcome in this design and the test or run that covers it. The testbench runs are described in :doc:`verification` and the models in :doc:`models`.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - An idle slice's clock gate stays closed through reset, so its synchronous reset never acts and its credit counter and contexts keep their power-up values. Credits that the spine returns after ``busy`` has fallen are not counted either. A few one-receiver descriptors with egress backpressure use up the slice's credits, and the engine hangs.
     - The gate's enable is the OR of ``wake``, the slice's reset, its own work and any output credit still owed. ``in_ready`` stays low until every slice has left reset.
     - Testbench: reset from a random state with all slices idle, and more one-receiver descriptors than the return entries hold under egress backpressure. Four-state reset simulation.
   * - R2
     - serious
     - Two descriptors of one slot arrive back to back. The second reads the window before the first one's write commits and is checked after it, so it sees neither the new SRAM word nor a pending write, and a duplicate is accepted.
     - The check stage compares its slot with every window write issued after its own read, pending or committed, and takes the newest.
     - Murphi lookup pipeline model. Testbench: duplicates and near-duplicates of one slot at spacings of 1 to 4 cycles.
   * - R3
     - serious
     - Software rewrites the window of slot s while a descriptor of s is between its read and its write. The descriptor's update, computed from the old word, lands after ``reg_ack`` and overwrites the new entry, so the re-keyed sender's packets are dropped as stale.
     - A register write to a window is committed through the window write slot as the newest write to its slot and takes part in the same comparison.
     - Murphi lookup pipeline model with register writes. Testbench: window write while traffic of that slot is in flight.
   * - R4
     - serious
     - One egress port stalls holding a copy of slice s. A later copy of s for the same receiver leaves on the other port first.
     - A copy of a slice goes to a port only when no older copy of that slice waits at the other port.
     - Testbench: each egress port stalled alone under traffic, with a per-receiver order check.
   * - R5
     - moderate
     - The divider is held in core reset, so ``sns_clk`` has no edge during reset and the sensor interface keeps its power-up state.
     - A third reset synchroniser on ``sns_clk``, asserted with the core reset and released two ``sns_clk`` edges after the divider starts.
     - Four-state reset simulation. Testbench: core reset during a conversion, and a conversion requested in the first cycle after reset.
   * - R6
     - moderate
     - A group that uses all 1,024 nodes of a slice has 2,048 receivers, which does not fit an 11-bit count.
     - The receiver count is 12 bits.
     - Testbench: one group that uses every node of a slice.
   * - R7
     - moderate
     - When every list context holds a long list, a short list waits until one of them ends, and with 2 contexts the quota preempts nothing.
     - None. A list parked outside its context could be overtaken by a later list of its group and break copy order. The quota shares the walker among the active lists, and the interface specification states the worst wait.
     - Testbench: ``ACTIVE_LISTS`` long lists and a short one, checking the stated bound.
   * - R8
     - serious
     - The locked ``cells`` limits are twice the estimates, so synthesis may reach three times an estimate before the size check fails.
     - None. ``cells`` is a ceiling against a runaway synthesis, because settings alone move the count by about half. The estimates are the sizing targets for ``ACTIVE_LISTS`` and are measured on the placed design.
     - Cell counts at synthesis and placement in runs/ for each ``ACTIVE_LISTS`` tried.
   * - R9
     - serious
     - M6 and M8 both run horizontally, so a top grid of M8 and M9 with vias through M7 does not reliably reach the slices' M6 pins, and the drop along M6 is counted at neither level. Bumps modelled as single points on a 50 um grid give about 2% at the top and miss 1% at the sensor.
     - Vertical M7 straps over the slices cross every slice M6 pin, and the slice's own run is fed at those crossings. Bumps are modelled as feed points across the pad, with a VDD and VSS pair over the sensor.
     - Sign-off grid and IR checks at both levels. The project's sensor-pin drop script.
   * - R10
     - moderate
     - The estimates are placed counts, but sizing on the synthesized count lets hold and tree buffers (about 750 SRAM inputs a slice need hold repair) push the engine to about 140,000 cells.
     - ``ACTIVE_LISTS`` is set against placed counts, using the growth seen on the first placed slice.
     - Cell counts at synthesis, placement and routing in runs/.
   * - R11
     - moderate
     - Slices flipped about the x axis cannot keep their pins on both M4 and M6 on the top's tracks. One layer is 8 nm off, and the router marks spacing errors on about 500 pins.
     - Upper slices are translated copies (R0 and MY). Slice pins are on M4 only, and every slice origin lies on the row and M4 track grids.
     - Sign-off routing checks at the top. The CI floorplan script checks the pin layer and the origins.
   * - R12
     - moderate
     - The crossing at the sensor was counted as 900 vertical tracks, but only M7 runs vertically over the sensor (375 tracks) and 650 to 800 wires must pass.
     - The buses use M7 over the sensor and M5 and M7 in the strips beside it, about 1,870 tracks in all. The sensor's power vias stay out of the bus columns.
     - Top global route with no overflow in the sensor band, with the congestion map in the run record.
   * - R13
     - moderate
     - The latency table left out the wait of one cycle for the window read slot.
     - The table gives the wait. With it, and with the spine stage that gives ``wake`` its two cycles ahead of ``in_valid``, the first copy transfers at E12, within the limit of 14.
     - Latency run with descriptors arriving in each slot phase.
   * - C1
     - serious
     - A group's list is changed under traffic. D1 walks the old 500-node list, on which receiver R is last. Software commits a new list with R first, and D2, accepted after ``reg_ack``, reaches R hundreds of cycles before D1 and overtakes it.
     - Each started list keeps its group. A descriptor that sees a changed group entry waits until the older lists of its group have finished, and a second group-entry write waits while such a hold is pending.
     - Testbench order run.
   * - C2
     - serious
     - A 256-bit copy that carries 192 header bits and 64 bits of next hop has no room for the buffer handle and the receiver tag.
     - The copy carries 192 header bits, the 32-bit handle, the 16-bit tag, a 15-bit next hop and a last flag. The template's other bits are reserved.
     - All testbench runs check copies bit for bit.
   * - C3
     - serious
     - One sender sends to two group SAs that hash to one slice. Both SAs share the sender's window, their sequence numbers interleave, and valid packets are dropped as replayed or stale.
     - The descriptor's sender field is a window slot that software allocates to each (group SA, sender) pair in a slice.
     - Testbench replay run.
   * - C4
     - moderate
     - A conversion request made just after reset is acknowledged while the sensor interface is still in reset, and is lost.
     - Register requests wait until the sensor interface has left reset.
     - Testbench sensor run.
   * - C5
     - serious
     - A reset of the register port alone during a write clears the address that the core is still using, and the data is written to an unrelated table entry.
     - Address, direction and data are held in registers without reset that load only when the front end is idle and sees the core idle.
     - Testbench reset runs.
   * - C6
     - moderate
     - Hold at the sensor's pins depends on values that are not specified, the sensor's earliest output time and its ``REQ`` hold.
     - ``REQ`` is launched and ``DATA`` and ``DONE`` are captured on the falling edge of ``sns_clk``, 7.5 ns from the sensor's edge.
     - Hold timing at FF in sign-off, and the project's flat timing run.
   * - C7
     - minor
     - The shared source address was to be held in an engine register, but no output can carry it, because the copy holds the header less the source address.
     - The engine holds no source address, and the forwarding pipeline adds it to the copies.
     - All testbench runs check copies bit for bit.
   * - C8
     - moderate
     - The core reset asserts while ``REQ`` is high and ``sns_clk`` is low. The divider stops with ``REQ`` frozen high, and the sensor starts a conversion that nobody requested at the first ``sns_clk`` edge after the restart.
     - ``REQ`` is gated by the sensor interface's reset, which asserts at once with the core reset.
     - Testbench sensor run (core reset during a conversion) and the four-state reset simulation.
   * - C9
     - moderate
     - The walker's pointer chase (node SRAM to bank select to pointer mux to four banks' address pins in one cycle) was the planned critical path, but the template port takes one receiver a cycle, so a list can use a node only every two cycles and the combinational loop buys nothing.
     - The next pointer is registered in the list context and the next node is read one cycle later. The remaining single-cycle SRAM-to-SRAM paths are the speculative head read and the template address, given in the plan, section SRAM-to-SRAM paths.
     - Slice unit test at 1.000 copies a cycle on one list, and the workload run's egress figure.
   * - C10
     - moderate
     - All four slices loaded, both egress ports ready. Slice 1 sends first after an idle time, takes ``eg0`` and keeps it, because port 0 prefers the slice that only it can take, which is always the one it took at the previous edge. Slice 1 then sends 50% of the copies, one at every edge, while slices 0, 2 and 3 share ``eg1`` at 16.7% each and wait 3 cycles between copies. A 2,048-receiver list holds ``eg0`` for 2,048 cycles, and which slice gets it depends on the order of earlier traffic, not on the loads. Nothing is lost or reordered and the engine still sends two copies a cycle, but the merge is not fair.
     - Fixed in release 1.3 by a metal-only ECO on release 1.2's top (``eco/egress_share`` of commit ``71a77c8``), and in the RTL from release 1.4. The rule first proposed, in which port 0 takes its round-robin choice and falls back to a slice that only it can take when its choice would leave port 1 without a slice, needs 146 gates, or about 40 in a smaller form with nine gate levels ahead of paths that have 66 to 90 ps of slack, against 69 to 92 free spares within reach, and gives the same 50% to one slice with three loaded (row C11). Release 1.3 instead keeps port 0 off the slice whose copy it transfers while at least three slices stay loaded and port 1 has room (*Moundbuilder-MRE interface*, section Egress share). With four loaded, both ports transfer at every edge, each slice gets 25% and waits at most 2 cycles.
     - Egress share testbench, in the sign-off of ``mre_top`` and ``tests/cases/egress_share.sh``. The workload run's egress figure.
   * - C11
     - moderate
     - Three slices loaded, both ports ready, in release 1.3. Port 0's choice always leaves port 1 only the slice that it transferred at the previous edge, so that slice keeps ``eg1`` and sends 50% of the copies while the other two alternate on ``eg0`` at 25% each. Which slice keeps ``eg1`` depends on earlier traffic. The rule first proposed for row C10 gives the same split.
     - None in release 1.3. A fair split needs port 1 to fall back in turn after port 0's grant, which is a second round-robin in series and beyond the spares and the timing of release 1.2's layout. The interface states the split and a wait of at most 2 cycles.
     - Egress share testbench run ``three_loaded`` and the three-slice window of ``handover``, which check the stated split.
   * - C12
     - serious
     - Release 1.3's first form of the rule barred port 0 from its own slice when three slices had been loaded at the previous edge. Slices 0, 1 and 2 loaded, slice 1's list ends: at the next edge port 0 is still barred from slice 2, takes slice 0, and port 1 has no slice that it may take. With two long lists and a third slice that sends one copy every 3, 4 or 6 cycles, egress carried 1.83, 1.75 and 1.83 copies an edge, against 2.00 in release 1.2.
     - The bar counts only slices that stay loaded at the next edge whatever that edge pops, because a copy arrives or two are held, and it is registered with port 1's room at the next edge. With three slices sure to stay loaded, each port keeps a slice that it may take.
     - ``tb/egress_rate_tb.sv`` with a third slice every 2, 3, 4 and 6 cycles, which needs two copies at every edge (in the sign-off of ``mre_top`` and ``tests/cases/egress_share.sh``). It fails on the first form.
   * - C13
     - moderate
     - Three slices loaded and ``eg0`` stalled in release 1.3. The bar can make ``eg0`` load a copy of a second slice into its skid register, so it holds copies of two slices, and ``eg1`` has one slice fewer to take until ``eg0`` is ready. If the slice that ``eg1`` serves then runs empty, ``eg1`` stays idle for the rest of the stall, where release 1.2 kept sending.
     - None in release 1.3. Avoiding it needs the raw ``eg0_ready`` in the arbiter, which the design keeps out of it for timing. The interface states that a stalled port holds copies of one or two slices.
     - Egress share testbench runs ``eg0_stalled`` and ``eg1_stalled``, which check the stated stall shares.
   * - P1
     - serious
     - The scan enable gates on the slice chains do not take the scan port paths out of the top's own flow, which timed ``func`` with ``scan_en`` free. The gates are then ordinary logic, the scan port paths stay timed at the core's port budgets, and global route stops at its slack gate (-125.6 ps at 833 ps).
     - The top's flow keeps ``scan_en`` at 0 in ``func`` as the sign-off does, and repairs shift hold in a pass in ``shift`` mode.
     - The top's flow through global route at 833 ps (run r27).
   * - P2
     - serious
     - The scan stitch stage counts every sink of ``scan_en`` against the scan flops and clock gates, so the 64 new gate inputs stop it.
     - The stitch counts gates whose output drives a hardened block's ``scan_in`` or a ``scan_out`` port as sinks, and prints their number.
     - The top's scan stitch log (64 gates) in every build.
   * - P3
     - serious
     - Both chain traces (the scan shift simulation and the floorplan check) stop at a gate on a chain. One AND gate inserted before ``u_slice3/scan_in[7]`` made the scan shift check fail on chain 31.
     - Both traces pass an AND gate only when its other input comes from ``scan_en`` through buffers. Any other gate still fails the trace.
     - The scan shift check and the top's floorplan check in ``make signoff``. The floorplan check failed with one gate's enable input moved off ``scan_en``.
   * - P4
     - serious
     - The slice's port budget entry requires every input's budget to be at least 400 ps, so a 250 ps budget for three ports fails the sign-off's constraint check.
     - The three ports get an entry of their own ahead of the general one (``signoff/mre_slice.toml``).
     - The slice's early sign-off in CI (constraint check passed).
   * - P5
     - serious
     - On release 1.3's layout at 833 ps the spine takes 275.3 ps of ``rst_n`` into ``u_slice2`` and 256.9 ps of its ``wake``, above the planned 250 ps. The planned figures of 134 and 227 ps came from a probe that found no path into the mirrored slices.
     - The budget stays 250 ps, measured on the rebuilt layout, where the spine's registers are placed for it: the spine takes at most 245.9 ps of ``wake`` (``u_slice3``) and 195.8 ps of ``rst_n`` (``u_slice2``) in run r27, measured at each slice's port buffer against that slice's mean register clock. A budget of 275 ps was tried: the rebuilt slice's clock tree came out 74 ps deeper and the flat run missed on the egress outputs by 8.4 ps (run r27). The 4.1 ps left on ``wake`` is listed as open.
     - The flat run's boundary groups and the spine's share of both ports on all four slices (run r27).
   * - P6
     - serious
     - At 1.2 GHz the dynamic power scales by 941/833, so the engine's full load is at least about 31.9 mW, above release 1.1's bound of 29.78 mW and release 1.3's figure, whatever the egress rule.
     - None by design. The power is stated beside release 1.3's with the rise split into the clock's scaling and the cells that this grade adds (run r27).
     - The sign-off's power check and the idle power check on the rebuilt levels.
   * - P7
     - moderate
     - With both ports ready the skid gate now opens at every edge of a saturated port and clocks 256 flops a port that hold their value, which costs an estimated 0.4 mW at full load. The skid's hold multiplexer is redundant, because the arbiter loads a port only while its skid is empty.
     - The hold multiplexer stays, because without it the skid's data would toggle at every edge and cost more. Splitting each bank over gates beside its registers would let the gate see the raw ready again, and is left open.
     - The power check's figure for the egress port registers (run r27). A lockstep run of release 1.3's port against the changed one over 1.2 million cycles matched at every cycle.
   * - P8
     - minor
     - The egress rate testbench and the design files ran at 941 ps. The locked four-state reset bench keeps a fixed period.
     - Every bench that takes a period runs at 0.833 ns. The four-state reset bench's period is fixed in a locked file and does not change its result, which is in cycles.
     - Bench logs.
   * - P9
     - minor
     - The plan still gave the egress gate enables as they were, the 941 ps figures and the sensor's 7.5 ns half period.
     - The plan and the interface are brought to the 1.2 GHz grade.
     - This document set.
   * - P10
     - minor
     - No bench raises ``scan_en``, so a mutant of the new output gate would survive.
     - ``tb/scan_port_tb.sv`` drives random scan inputs in both modes and checks every scan output. It failed with the output gate turned into an OR.
     - The top's sign-off bench and mutant checks.
   * - T1
     - moderate
     - The scan shift check passes a slice trial whose root gate never sees ``scan_en``. With the new ``or2``'s ``scan_en`` input tied to 0 in a copy of the trial's netlist, the gate's enable was unknown for 120 cycles and then 1, because the shifted data set ``busy``, and the four-state simulation counts an unknown clock edge as a rising one. All 8 chains shifted without an error.
     - None in this release. The scan shift check should require each clock gate's enable or test enable to be exactly 1 during shift and shift a pattern that clears the gate's other enable terms. The trial's scan shift is therefore not shown by that check.
     - The mutant netlist above, which the improved check must fail (open).
   * - T2
     - moderate
     - The slice trial's RTL patch puts ``cfg_req`` on the root gate's test enable, but the flow's scan swap connects every clock gate's test enable to ``scan_en``. A layout rebuilt from the patched RTL would lose the request term, and its equivalence check would fail.
     - None needed for the metal fix, which is checked against this patch. A base-layer change would add ``cfg_req`` to the gate's enable and keep ``scan_en`` on its test enable.
     - Stated in :doc:`integration`, section Metal-only ECO. Not run.
   * - T3
     - moderate
     - No testbench of either trial's sign-off exercises the fix. The slice unit testbench always raises ``wake`` two cycles before ``cfg_req``, and the top's spine always wakes a slice first, so the trials' bench runs show only that nothing regressed. No-wake register accesses in a copy of the slice testbench (local registers, every table, a request in the first cycle after reset) failed on the released RTL and passed on the patched one, with seeds 7 and 2.
     - None in this release. A testbench patch under ``eco/trial_slice/`` with those accesses, and a gate-level run of the top trial that asserts each slice's ``wake`` while the busy level is high, would cover them.
     - The no-wake accesses above, run outside the project (open).
   * - T4
     - minor
     - The slice trial's margin at the gate (+9.6 ps on release 1.4) comes from ``cfg_req``'s 400 ps data budget. The spine takes only 123.6 to 234.0 ps of it on release 1.4's layout, so across both levels the path has about 190 ps more, and the trial's statement that the request has no room for a second input holds only against the budget.
     - None in this release. A budget of its own for ``cfg_req`` at the root gate, from the measured share, would give the trial room.
     - A probe of the spine's share of ``cfg_req`` on r27's sign-off netlists. Flat timing of the trial was not run.
   * - T5
     - minor
     - The top trial opens all four slices' gates during every register access, also to the spine's own registers. At 44% busy duty an open, idle slice draws about 3.3 mW, so continuous polling of a status register would take idle power to about 31% of full load (estimate from r27's power tables).
     - None in the trial. A fix for a real part would add the busy level only for the addressed slice. The project's idle window holds no register traffic and would not see it.
     - Estimate only. No power run with register polling.
   * - T6
     - minor
     - In the top trial's capture cycle, ``wake`` comes from the four copies of the busy level, which load its functional next state while ``busy_q`` loads chain data, so test patterns computed from the RTL can mismatch there.
     - None needed for function. Pattern generation, which the project does not have, would have to know it.
     - None.
   * - X1
     - serious
     - ``wake`` to an upper slice grows from about 209 um to 253 um in the column. At release 1.5's 216.3 ps share and about 0.48 ps/um, the share becomes about 237 ps, over the 225 ps bound and near the 250 ps budget.
     - ``wake`` is named among the paths that grow, and the plan holds a further stage on ``wake`` and the upper slices' descriptor in reserve behind a spine parameter. The derivative puts ``wake`` at the bottom of the slice's pin band and repairs the slices' gate inputs 90 ps under the bound by the flow's estimate, which reads them low. No stage was needed.
     - ``make slice-pin-share`` on the column top: 257.1 ps on the first build, at most 190.8 ps with the repair bound (run r34). The latency run gives 12 cycles on the column top's sign-off.
   * - X2
     - serious
     - A 48 um spine would shrink the strips beside the sensor to 2 x 12 um, 875 tracks on M5 and M7 against 1,494, for the same 650 to 800 wires, about 92% full. The area and aspect limits first given capped the spine at about 52.5 um.
     - The spine keeps the released 64.8 um, set by the buses past the sensor, and the die limit is 110,400 um\ :sup:`2`.
     - The column top's global route: 187 nets over the sensor on M7 and 200 on M7, 227 on M5 and 345 on M3 beside it, with 4 gcell edges over their adjusted capacity and all of them with free tracks (run r34). The floorplan check holds the spine at 64.8 um.
   * - X3
     - moderate
     - A stage on a lower slice's copy link would make its credit loop five cycles, so that slice sends 0.8 copies a cycle and the two lower slices 1.6 copies a cycle against 2.0.
     - No stage goes on a copy link or a credit return. The RTL is the released one.
     - The column top's sign-off bench: 2.000 copies a cycle and the egress rate bench (run r34). ``make equiv-spine`` proves the spine equal to release 1.4's.
   * - X4
     - moderate
     - 115 x 178 um is 20,470 um\ :sup:`2`, over the 20,458 um\ :sup:`2` limit, and off the 0.27 um row grid and the 0.108 um mirror step.
     - The slice is 111.240 x 183.600 um (20,423.7 um\ :sup:`2`), 1,030 mirror steps by 85 row pairs.
     - The die area goal of ``mre_col_slice`` and the floorplan checks of the slice outline and the top's slice origins (run r34).
   * - D1
     - serious
     - With the released pin order, a lower slice's ``out_valid`` would stand 283 um from the north egress pins, 70 um farther than the upper slices' in release 1.5. ``out_valid`` feeds the arbiter's paths that set the top's worst slack there (+14.2 ps), so at 0.24 to 0.48 ps/um they miss by 2 to 19 ps.
     - The column slice orders its pins by the column's data flow, with ``out_valid`` and ``out_credit`` at the top of the band (164.84 um in the slice).
     - The column slice's floorplan DEF. The column top's sign-off slack check, +16.1 ps on its second build (run r34), with its worst path inside the egress ports (``skid_slice`` to ``main_desc``) and no path from a slice's ``out_valid`` among the worst.
   * - D2
     - moderate
     - The plan understated the growth of ``wake``: the upper slices' pin moves 59.7 um farther from the ingress wake flags, which gives 231 to 245 ps. ``rst_n`` does not grow, because its last stages stand beside each slice.
     - ``wake`` stands second from the bottom of the slice's band, 31.6 um farther than in release 1.5, and the flow bounds it as under X1. The plan no longer lists ``rst_n`` among the paths that grow.
     - ``make slice-pin-share``: ``rst_n`` at most 138.2 ps, ``wake`` at most 190.8 ps (run r34).
   * - D3
     - moderate
     - With the register core above the sensor's keep-out, a lower slice's ``cfg_ack`` runs through the core's read multiplexer to the wake flags held beside the lower slices over 343.5 um, 104 um more than in release 1.5, where the path had 15.5 ps to spare.
     - The column top holds the register core below the keep-out in a placement region, with its per-slice request and wake flags left beside their slices.
     - The global placement log (160 cells in the region) and the flat run's configuration group, +72.4 ps into and +18.0 ps out of the slices at SS (run r34).
   * - D4
     - minor
     - The plan gave the slice clock pin and the west pins off their tracks, the slice core's area as 19,791.9 um\ :sup:`2`, the upper slices' ``out_credit`` as crossing the sensor's band, and left out the west pins' wires that turn in the west strip.
     - The plan gives the flow's positions (``clk`` at 91.788 um, west pins from 185.96 to 192.04 um, 0.038 um apart), 19,791.5 um\ :sup:`2`, the lower slices' ``out_credit``, and the west strip at most 71% full.
     - The pin placement log and the floorplan checks (run r34).
   * - G1
     - minor
     - A second write of group G's entry waits in the register core while G's old lists end, with both egress ports stalled and then released. ``reg_rst_n`` is asserted, with ``reg_req`` low, less than about 7 ns before the hold ends. The request level's fall reaches the core one ``reg_clk`` edge and two ``clk`` stages later, and a STATUS read that returns bit 2 at 0 issues the write whatever that level is, so the cut write was committed, without ``reg_ack``, in 9 of 33 trials (reset 1 to 7 ns before the hold's end).
     - The interface, section Collisions, and the plan, section Register port crossing, state the window: a ``reg_rst_n`` asserted within one ``reg_clk`` period and five ``clk`` cycles of the wait's end can find the write already taken, and it is then performed without ``reg_ack``. Checking the request level again before the write would narrow the window by one STATUS read and cannot close it, and is not made in release 1.7.
     - A sweep of the reset over the hold's end on a scratch copy of the collision testbench. The collision testbench's ``reset_group_write`` places its reset well before the hold ends.
