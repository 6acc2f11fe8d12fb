r26: release 1.3 timed at 833 ps
================================

This run asks which paths keep the engine from 1.2 GHz (833 ps) and why, before any RTL is changed. Release 1.3's layouts (run r24: the slice, release 1.2's routed top with the egress share fix) were timed at 833 ps with every other constraint as released. The period and the bounds of the crossings, resets and alarm (941 to 833 ps) were the only edits to the constraints, in a scratch copy. Three views were read:

- the routed layouts, with the sign-off's own timing check (``signoff run ... --only slack``) on r24's databases, and the project's flat run (``scripts/flat_timing.tcl``) on those extractions;
- the placed layouts of r24 (``7_detail_place.odb`` of the slice, ``9_detail_place.odb`` of release 1.2's top, before the fix) with placement parasitics and an ideal clock (``scripts/placed_paths.tcl``);
- the same RTL rebuilt by the flow with the 833 ps constraints, read at global route (slice) and after the clock tree (top, ``scripts/placed_paths.tcl`` on the tree's database with propagated clocks).

``scripts/path_classes.py`` sorts every failing setup endpoint into the classes below by the names of its endpoint and startpoint. No hold check failed at FF in any of them.

Release 1.3's layouts at 833 ps
-------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, routed
     - Slice, placed
     - Top, routed (fixed top)
     - Top, placed (release 1.2)
   * - Walker quota rotation (``context_remaining`` to ``order``)
     - 67, -60.6 ps
     - 56, -56.7 ps
     -
     -
   * - Window check read-modify-write (check stage to the window SRAM's write data)
     - 124, -58.3 ps
     - 82, -70.9 ps
     -
     -
   * - Rewriter (``template_length`` to ``out_desc``)
     - 36, -50.3 ps
     - 8, -16.6 ps
     -
     -
   * - Slice reset fan-out from ``rst_n``
     - 292, -45.2 ps
     - 203, -71.6 ps
     -
     -
   * - SRAM enables from ``rst_n``
     -
     - 4, -50.1 ps
     -
     -
   * - Clock gate enables
     - 37, -49.3 ps (root gate from ``rst_n``; leaf gates from the walker)
     -
     - 5, -28.4 ps (egress port gates from ``eg1_ready``)
     -
   * - Egress arbiter and masks
     -
     -
     - 347, -77.2 ps (port 1's skid flags to the return buffers)
     - 9, -19.8 ps
   * - Register core's 32-bit counters
     -
     -
     - 10, -71.9 ps (``ingress_count``)
     - 12, -108.8 ps
   * - Ingress port into the hash (``in_desc`` to ``wake_q``)
     -
     -
     - 7, -30.2 ps
     -
   * - Scan ports in ``func``
     -
     -
     - 43, -69.2 ps
     - 52, -90.6 ps

The cells are the count of failing endpoints and the worst slack. The worst paths were:

::

   slice  -60.6 ps  u_walker.context_remaining[3][1] -> u_walker.order[5][0]   (26 cells)
   top    -77.2 ps  u_egress.u_port1.skid_slice[1] -> u_return.g_buffer[1].available_q
   flat   -85.1 ps  scan_in[31] -> u_slice3/u_rewriter.queue_copy[2][211]/SI
   flat   -84.2 ps  u_slice3/u_rewriter.out_desc[211] -> scan_out[30]

The flat run at SS in ``func`` read -85.1 ps, and every failing path that crosses a slice boundary was a scan port. The functional boundary paths all met at 833 ps: ingress +72.8 ps, egress out of the slices +51.9 ps, reset into the slices +51.8 ps, wake into the root gates +73.2 ps, configuration +25.3 ps. Shift mode and every hold check met.

What the flow repairs by itself
-------------------------------

Release 1.3's layouts were repaired for 941 ps, so most of these paths say only that the repair had no reason to go further. The same RTL rebuilt with the 833 ps constraints shows which do not close:

- The slice reached global route at -125.2 ps. Every path but two met (the next was +0.2 ps): ``rst_n`` and ``scan_en`` into the root clock gate ``u_clock_gate``. The gate sits at the clock root, so its enable is checked against a clock that arrives 38 ps behind the pin, while the 400 ps input budget counts from the registers' mean arrival, 352 ps behind it. With the gate's 68 ps setup and 28 ps uncertainty that left 23 ps for the port buffer and the enable's OR.
- On release 1.3's layout the spine drives ``rst_n`` into the slices within 134 ps of the slice registers' mean arrival and ``wake`` within 227 ps (a probe of the flat session). The 400 ps budget for these two ports was therefore a share never used. With a budget of 250 ps for ``rst_n``, ``wake`` and ``scan_en``, the rebuilt slice reached global route at +19.8 ps and hold +10.1 ps, and ended at +5.1 ps in the flow's own timer.
- The rebuilt top (release 1.2's RTL) after its clock tree failed only in two classes: the scan ports (64 endpoints, -157.3 ps) and the four egress port clock gates from ``eg0_ready`` and ``eg1_ready`` (-43.2 ps). The register core's counters, the ingress hash and the arbiter paths of release 1.2 were repaired. Global route stopped at its gate at -125.6 ps, on scan outputs.

Causes and fixes
----------------

- Root clock gate of the slice: the budget, not the logic. The slice's input budget for ``rst_n``, ``wake`` and ``scan_en`` becomes 250 ps (``doc/integration.rst``, section Slice budgets). No RTL change.
- Scan ports in ``func``: the paths do not exist in that mode. With ``scan_en`` at 0 no flop selects its scan input, and a slice chain's output carries nothing that the chip reads. The spine now gates each slice chain's input and output with ``scan_en``, so the timer sees constants in ``func`` and the ports need no exception.
- Egress port clock gates: the enables took the raw ``eg_ready`` input, which a gate checks against its early clock. The gates now open on registered state alone, and ``eg_ready`` steers the descriptor registers as a data enable.
- Walker, window check, rewriter, reset fan-out, counters, ingress hash: repaired by the flow at 833 ps, no change. Release 1.3's egress rule adds the arbiter masks again, so that class is judged on the rebuilt RTL with the rule (run r27).

No register stage is needed, so latency and the credit loops stay as they are.

Not checked
-----------

The placed views use an ideal clock, so they cannot show clock gate enables. The release 1.2 top was placed, not the fixed top, which has no placement stage of its own. The rebuilt levels were not signed off in this run.
