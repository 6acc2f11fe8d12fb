r25: the full-load power of a fair egress merge
===============================================

Release 1.3 (run r24) draws 28.383 mW of standard-cell power at full load in the engine, against 27.621 mW in release 1.2 (r22). The release's own target allows release 1.2's figure plus the fix's own. This run asks whether any rule that meets the release's share target could meet that power target, and it makes two more attempts beside r24's rule. No layout was built. The run is the workload test of the locked testbench, seed 1, on release 1.2's RTL and on the fixed RTL (``build/eco_egress/rtl``), which are those of release 1.3, with the scripts of commit ``8ab1ea6`` on r24's build, with a probe bound into ``mre_spine_egress`` that writes each edge's changed bits, grants and granted heads (``make egress-power-model``, ``scripts/egress_power_model.sh`` and ``scripts/egress_power_model.py``). The figures are toggles per bit and edge in the testbench's full-load window (3,000 edges).

The fix's own share
-------------------

The fix's 26 cells draw 6.5 uW at full load and 4.0 uW idle in r24's power check, where as tied spares in r22 they drew 0.1 uW. Against that, the spine's full-load power rose by 762.4 uW and its idle power by 5.8 uW. At idle, 1.4 uW of the rest is the clock leaf buffer (``clkbuf_leaf_27_clk``) that now clocks the fix's four flops, and 0.5 uW lies in state-dependent flops elsewhere (``u_return.g_buffer[1].read_pointer``). At full load, 756 uW lies outside the fix's cells, in the egress data path named in r24.

Where the rise comes from
-------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.2 (r22 RTL)
     - Fixed top (r24 RTL)
   * - ``eg0_desc``
     - 0.2096
     - 0.4023
   * - ``eg1_desc``
     - 0.4378
     - 0.4399
   * - Heads of slices 0 to 3
     - 0.2096, 0.0689, 0.0642, 0.0690
     - 0.1040, 0.1031, 0.0926, 0.1012
   * - Sign-off power check's ``eg0_desc``, ``eg1_desc``
     - 0.2094, 0.4374
     - 0.4019, 0.4395

The probe agrees with the sign-off's own activity to 0.0004 on both ports of both tops, and the port toggles replayed from the loads agree with the probe to 0.0002. The granted-head multiplexers toggle as the ports do. Consecutive copies of one slice differ in 0.20 of their bits (the per-receiver fields), and copies of two slices in 0.40 to 0.44. In release 1.2, port 0 carried slice 0 at every edge, and so only its per-receiver fields changed. In the fixed top each port changes slice at every edge, and port 0's toggles rise to port 1's.

Every fair schedule changes slice at every edge
-----------------------------------------------

With four slices loaded and both ports ready there are two transfers an edge. A share of 25% gives each slice one transfer every two edges on average, and a longest wait of 2 cycles gives it at least one in every two edges. Both hold only if every slice moves exactly once in every two edges, so no slice moves at two edges in a row, and each port carries a copy of another slice than at the edge before. The heads change once for each copy of their slice whatever the order, so they toggle alike in every fair schedule. What a rule can still choose is which two slices move together and which port takes which.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port toggles, both ports
     - Spine at full load
   * - Release 1.2 (r22, for comparison)
     - 0.6474
     - 5.022 mW, measured
   * - 1. Release 1.3's rule (r24): slices 0 and 1, then 2 and 3, port 0 takes 0 and 2
     - 0.8422
     - 5.785 mW, measured
   * - 2. Every other fair schedule with fixed places: three pairings, four port assignments each
     - 0.8417 to 0.8716
     - 5.783 to 5.900 mW, estimated
   * - 3. The best port assignment at each edge, chosen with every copy known in advance, for each pairing
     - 0.8337, 0.8514, 0.8351
     - 5.751 mW at best, estimated

The estimates scale the toggle difference from r24 along the line through the two measured tops, 3.914 mW for each toggle per bit and edge of the two ports. Attempt 2's best schedule is r24's own (0.8417 against 0.8422 measured; the model counts whole rounds of the window and leaves out its ends). Attempt 3 is a bound, not a design: it compares both assignments' 256-bit distances to each port's last copy at every edge, which is thousands of gates and is not buildable on the spares, and it still leaves 96% of the rise. Its 5.751 mW gives an engine of about 28.35 mW against 27.627 mW allowed (r22's 27.621 mW and the fix's 6.5 uW).

The project's simulator runs the same test with a random stream of its own (22,311 copies in all on the fixed RTL, against 22,980 in Verilator, which the sign-off runs), so its window cannot be compared with the sign-off's activity. It was run on both RTLs in a scratch folder, and the model read its traces. On that stream, release 1.2 gives 0.6477, release 1.3's rule 0.8878, the best fixed schedule 0.8528 (port 0 takes 0 and 3) and attempt 3 at best 0.8467, so 83% of the rise remains under the best schedule there. The pairing that suits one stream does not suit the other.

From the output of ``make egress-power-model``::

   egress power model: release: the sign-off's activity gives eg0_desc 0.2094, eg1_desc 0.4374
   egress power model: fix: the sign-off's activity gives eg0_desc 0.4019, eg1_desc 0.4395
   egress power model: port toggles, eg0_desc and eg1_desc together: release 0.6474, fix 0.8422
   egress power model: spine standard cells at full load: release 5.022 mW, fix 5.785 mW; 3.914 mW for each toggle per bit and edge of the two ports
   egress power model: fair schedule 01|23, best assignment at each edge: 0.8337, spine about 5.751 mW
   egress power model: least port toggles of any fair schedule: 0.8337, against 0.6474 on release 1.2's RTL
   EGRESS POWER MODEL PASS: the trace, its replay and the sign-off's activity agree; table in build/checks/egress/power_model/schedules.tsv

No layout was built in this run, so it has no picture of its own. The fixed top's is r24's.

Flat margins
------------

r24's flat run on the fixed top lost 1.1 ps of setup and 0.1 ps of hold against r22, on the same paths. Both reports (``build/checks/flat_timing`` and ``build/checks/egress/flat_timing`` of r24's build) were compared stage by stage. On ``scan_in[31]`` into ``u_slice3/u_rewriter.queue_copy[2][211]`` at SS every stage and the capture clock (404.7 ps) are unchanged, and only the launch clock under the input budget moved, from 469.5 to 470.6 ps. The budgets are set at the clock pin nearest the mean clock arrival (``at_mean_arrival`` in the constraints). A session of the flat run's own script, stopped after the constraints were read (``func`` at SS, in a scratch folder), printed that pin for each top: ``u_slice3/u_walker.context_group[0][5]/CLK`` in release 1.2 and ``u_slice0/u_ingress.entries[3][18]/CLK`` in the fixed top. The mean moved with the fix, which adds four clocked flops and rerouted nets, and the new nearest pin arrives 1.1 ps later. Whether the flops or the wires moved the mean was not separated.

The hold path, ``u_return.g_buffer[0].read_pointer[1]`` into ``u_reg_core.cmd_wdata[0]`` at FF, launches at the same 224.6 ps, and its capture clock arrives at 252.0 against 251.9 ps, with a library hold time 0.1 ps larger. That flop is on ``clknet_leaf_7__07212_``, and the fix's flops are on ``clknet_leaf_27_clk``. How the 0.1 ps reaches leaf 7 was not traced.

Result
------

The full-load target stays open. Its best measured figure is r24's 28.383 mW, and no rule that gives every slice 25% with a wait of at most 2 cycles can come within 0.7 mW of the target on this workload by the estimate, because each port must carry copies of two different lists in turn. The share target and this power target conflict on the workload, and the release keeps the share. The idle figure is above r22's plus the fix's cells by 1.9 uW, 1.4 uW of it in the clock leaf that drives the fix's flops.

``make egress-power-model`` passed (``EGRESS POWER MODEL PASS``). ``tests/cases/egress_power_model_cases.py`` shows it failing on another top's activity, on an unfair trace and on a short line, and it failed on the real traces when release 1.2's activity was given for the fixed top (``eg0_desc toggles 0.2094 in the sign-off's activity against 0.4023 in the trace``). Not run: a layout of attempts 2 and 3, and the power check on any layout other than r22's and r24's.
