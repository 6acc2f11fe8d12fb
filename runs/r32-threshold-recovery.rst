r32: threshold recovery on the routed levels
============================================

Run r28 found every SLVT cell of release 1.4's slice on paths with more than 40 ps of setup slack at SS, and no stage after the slice's repairs that gives that slack back. This record covers the stage that now does, the margins that were tried beside it, and a fault of the top's clock balance that the recovered slice views brought out. Every layout here was built with 4 or 3 threads, and the flow's runs repeat to the digit at 4 and 8 threads. Slack is the flow's own reading on its extraction unless a line says sign-off.

Recovery stage
--------------

``flow/vt_recovery.tcl`` runs after the routed ECO at both levels (``flow/slice/recover.tcl``, ``flow/top/recover.tcl``), before fill. Every threshold of an ASAP7 cell has the same footprint and pins and differs only in its implant layers, so a move changes no placement or wire. The stage times the routed level on its own extraction, then tries every SLVT cell as LVT and afterwards every LVT cell as RVT, from the most slack down. A move stays when the worst setup slack over the cell's pins and over the outputs that drive its inputs is at least the margin (10 ps) and, for a register, its hold slack does not fall below the hold margin. Cells that drive a clock net, clock gates, held cells and spares keep their threshold. Moves are timed one at a time, so moves that share a path can together take it below the margin, and the stage then undoes moves on the worst path until setup and hold are back at their floors. It stops with an error if a slew or capacitance limit is still broken after undoing the moves next to it. Its counts are in each run's ``12_recover.log`` (slice) and ``14_recover.log`` (top).

The sign-off reads the slice about 5 ps better than the flow's extraction (+46.7 against +40.7 ps in r27), and the flat run reads the slice's own paths as the slice does (r27: +46.7 ps in both), so 10 ps is kept on every slice path. At the top the paths to the core clock's outputs are kept out, because the flat run counts their budgets from the engine's mean clock arrival and reads them about 50 ps lower than the top's timer (r27: +17.7 against +68.6 ps on ``eg0_desc[189]``), and so are the paths into the slices' ``rst_n`` and ``wake``, whose share is bounded on its own (run r30). The sensor interface keeps its cells because its clock's latency is set by hand for each corner.

On release 1.4's routed slice (r27's ``11_eco.odb``, unchanged inputs):

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - After recovery
   * - SLVT / LVT / RVT cells
     - 1,524 / 3,026 / 14,513
     - 168 / 2,051 / 16,844
   * - Flow's setup at SS / hold at FF
     - +40.7 / +10.9 ps
     - +10.1 / +13.1 ps
   * - Sign-off slack check, setup / hold
     - +46.7 / +10.8 ps
     - +15.1 / +13.1 ps
   * - Standard cells idle, at SS in the bench's idle window (sign-off power check)
     - 0.274 mW (leakage 0.265)
     - 0.144 mW (leakage 0.135)

The stage moved 1,367 SLVT cells to LVT and 2,331 LVT cells to RVT in 44 s, and undid 11 moves on shared paths. On r27's routed top, with r27's slice views, it left 24 of 398 SLVT cells and the spine's idle standard-cell power fell from 0.771 to 0.712 mW (leakage 0.138 to 0.082 mW).

Margins tried
-------------

Each of the following was built from the same database as the line it compares with.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - Slice repair margin 10 ps instead of 20 ps after the tree and at global route
     - 110 fewer placed cells (18,953), but the ECO's hold repair took setup from +28.9 to +5.1 ps, recovery could not reach its margin (+4.7 ps) and left 201 SLVT cells against 168
     - no, 20 ps stays
   * - Top repair margin 10 ps instead of 25 ps
     - 1,986 SLVT cells before recovery and 489 after, 373 hold buffers, flow's setup +2.3 ps at the end
     - no, 25 ps stays
   * - Slice recovery with every port path kept out (8,825 cells)
     - 560 SLVT cells left against 168; the top's loss of setup that prompted it came from the clock balance below, not from the slice's port paths
     - no

Run r28 found at most about 0.034 mW in the margins on r27's database. The trials agree: the margin sets how many cells repair sizes, and the recovery stage takes back the thresholds on the paths that the margin does not need.

Top clock balance
-----------------

The first top built on the recovered slice views (with run r30's placement) had 2,720 SLVT cells after its global route repair, against 398 in r27, and 440 hold buffers. The cause was in the tree stage's balance of the spine's registers against the slices'. It adds a 24 ps delay stage to the earlier side while the gap is over 10 ps. Here the spine started 134.7 ps early, five stages left it 11.7 ps early, and the sixth took it 12.5 ps past the slices. The loop then delayed the slices by a 40 ps stage and the spine again, so every register's insertion delay grew by about 40 ps:

::

   cts: delay stage 5, spine flops 434.9 ps, slice flops 446.6 ps at SS
   cts: delay stage 6, spine flops 459.1 ps, slice flops 446.6 ps at SS
   cts: delay stage 7, spine flops 459.1 ps, slice flops 486.1 ps at SS
   cts: delay stage 8, spine flops 483.3 ps, slice flops 486.1 ps at SS

Stopping at the first crossing removed the 40 ps but left the spine 12.9 ps behind the slices, so the hold repair at global route padded 228 paths from the slices' outputs into the return registers. The loop now adds a stage only while the gap is over half of what the last stage added, which ended the spine 11.3 ps ahead, as r27's 6.9 ps.

.. list-table::
   :header-rows: 1

   * - Balance
     - Spine / slice flops at SS
     - Tree stage setup
     - SLVT before / after recovery
     - Hold buffers
   * - r27
     - 439.7 / 446.6 ps
     - +20.1 ps
     - 398 / -
     - 143
   * - stop at the first crossing
     - 459.3 / 446.4 ps
     - +1.7 ps
     - 1,758 / 453
     - 440
   * - half of the last stage
     - 435.1 / 446.4 ps
     - +4.2 ps
     - 456 / 140
     - 126

The tree stage's setup stays below r27's because run r30's bound on the slices' gate inputs is active during that repair, and the worst paths are the descriptor port's paths into the ingress wake flags (``in_desc[3]`` to ``u_ingress.head_slice[1]``).

Whole sign-off on main
----------------------

A trial ``make signoff`` of ``f213488`` ran on a build of its own with 8 threads (the slice's whole sign-off and the top's, then every own check). It used the bench's own full-load window, since run r31's had not landed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``mre_slice``
     - SIGNOFF PASS, 28 passed, +15.1 / +13.1 ps
   * - ``mre_top``
     - SIGNOFF FAIL on ``electrical``: 40 pins of ``scan_enable_0_231`` at 346 ps of slew against 320 ps
   * - flat run
     - FAIL, -18.5 ps at SS on ``scan_in[32]`` to ``u_egress.u_port1.main_valid``, -9.3 ps on ``eg1_ready`` paths
   * - idle power
     - PASS, engine 1.303 mW idle and 24.295 mW at full load (5.4%)
   * - spare power, hold buffers, SLVT share, pin share, clock insertion, scan shift, reset check, sensor drop, floorplans, egress share, equivalence of the spine, hand-off views and read-back
     - PASS (126 hold buffers, SLVT at most 0.88% of a level's cells)

Both failures were at the top and neither came from the slice:

* The recovery had moved cells on paths from the top's inputs. The sign-off reads those about 10 ps and the flat run about 20 ps below the layout tool's timer. The stage now keeps the fan-out of the core clock's inputs and the fan-in of ``scan_out`` out, with the constant trees of ``scan_en`` and ``test_mode``, whose slack and slew the timer does not see in either mode.
* The slew fault was older than the recovery. The global route's repairs took ``scan_enable_buffer_0_231`` (40 loads) from ``BUFx8`` to ``BUFx2``, because both modes hold the enable constant and the timer sees no slew on its tree. The scan enable's buffers are now held during those repairs.

With both fixed, the flat run still failed by a few ps on one group of the top's ports after another, because the paths that the flat run reads lowest were not the ones repair worked on. Each line below was rebuilt from the line before it, from the stage named.

.. list-table::
   :header-rows: 1

   * - Change
     - From
     - Sign-off setup / hold, electrical
     - Flat at SS, worst path
   * - recovery keeps the input paths
     - recovery
     - +12.2 / +11.3 ps, slew fails
     - not run
   * - scan enable buffers held at global route
     - global route
     - +9.1 / +11.2 ps, pass
     - -6.9 ps, ``eg1_desc[253]``
   * - tree and global route repair with 25 ps more input and 50 ps more output delay on the core ports, ``scan_out`` kept out of recovery
     - tree
     - +15.1 / +11.1 ps, pass
     - -2.8 ps, ``scan_out[34]``, whose 81 ps wire from the spine's edge to the west port is driven by a ``BUFx6f``
   * - ``BUFx12f`` on every west port
     - detailed placement
     - +3.5 / +11.1 ps, slew fails at ``port_buffer_reg_wdata_16/A`` (352 ps)
     - +3.8 ps
   * - ``BUFx12f`` on west outputs only
     - detailed placement
     - +14.2 / +11.6 ps, pass
     - -5.4 ps, ``eg1_ready``
   * - the ECO stage repairs setup with the same port delays
     - ECO
     - +14.2 / +11.6 ps, pass
     - +1.8 ps, ``eg1_ready`` to ``u_egress.u_port1.main_desc[219]``

The first three lines also ran the ECO stage's ``repair_design`` once in shift mode, which did not touch the scan enable tree (shift holds the enable at 1), and it was taken out before the fourth. The third line without ``scan_out`` kept out of recovery read -17.4 ps on ``scan_out[33]``. The last line is commit ``64bb8f2``, with 487 SLVT and 166 hold buffers at the top. Its margin in the flat run is thin, and the release run (r33) measured it again.

Not run
-------

The recovery judges setup at SS and hold at FF in one session with both corners loaded, as the flow's other stages do, and the sign-off confirms each level afterwards. It moves no clock tree cell, so the slices' trees stay LVT (53.8 uW of a slice's idle leakage, r28), and no trial of an RVT tree was run.
