Moundbuilder-MRE releases
=========================

Each release of the engine is named by its own commit, so a clone without tags finds it, and nothing in the build depends on a tag. Its figures come from one clean ``make signoff`` recorded in runs/, and the run's commit is the one that this ``make signoff`` built. The README gives the current release's figures beside the previous one's. The releases are listed here with the newest first, and ``runs/runs.rst``, section Releases, lists the same commits.

Release 1.9
-----------

Release 1.9 is commit ``2e699d8``. It keeps release 1.8's RTL, testbenches, sign-off constraints and the layouts of ``mre_slice``, ``mre_top`` and ``mre_col_slice``, changes the column top's threshold recovery, and lays out ``mre_col_top`` again. Its figures come from run r42 (``runs/r42-release-1-9.rst``), one ``make signoff`` of commit ``bfc5045`` from a clean clone beside the project's folder, with an empty build folder and 11 threads. The run built all four levels from their sources, signed each off whole with its figures recorded, slice before top and one at a time, ran every own check of both products and the RTL's shared checks, and built both products' hand-off views with their read-back. All four levels gave ``SIGNOFF PASS``, and the run ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 8,430 s. The three unchanged levels rebuilt to the same ``final.def`` as in release 1.8. The release bars were applied to that build afterwards, one level at a time, each in a folder of its own, from commit ``e65fc7f``, which adds this run's ``runs/signoff.csv`` to ``bfc5045``: ``mre_slice`` gave SIGNOFF PASS with 29 passed, ``mre_top`` with 30, ``mre_col_slice`` with 29 and ``mre_col_top`` with 30, the record check included in each. The commits after ``bfc5045`` change documents, run records, pictures, ``signoff/pending`` and ``runs/signoff.csv``, which the run wrote, and no layout.

The column engine draws 1.484 mW idle and 1.478 mW without its spares, within release 1.6's 1.495 and 1.488 mW and below release 1.8's 1.529 and 1.523 mW, and still over the check's own bounds of 1.465 and 1.409 mW, so the design is not signed off as a whole. The engine's figures, the column top's 409 hold buffers and both flat runs are release 1.8's. Run r41 (``runs/r41-column-idle-trials.rst``) records where the column engine's idle power goes and the trials on the slices' clock trees that were not kept.

Changes from release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~

* The column top's threshold recovery takes the paths into the slices' ``in_valid`` and ``in_desc`` with 43 ps of setup uncertainty at the slices' clock pins, 15 ps more than the constraints' 28 ps, where release 1.8 kept them out of recovery whole. The uncertainty holds through the stage's settle step and is taken off before the stage saves and reports. The column top keeps 399 SLVT cells against 889, and its idle leakage at SS is 0.141 mW against 0.186 mW. The released top sets no such margin, and its recovery is unchanged.

Release 1.8
-----------

Release 1.8 is commit ``c4ca3ee``. It keeps release 1.7's RTL, testbenches and sign-off constraints, changes the slice's tree stage and the top's tree and recovery stages, and lays out all four levels again, ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top``, each of which passes the sign-off. Its figures come from run r40 (``runs/r40-release-1-8.rst``), one ``make signoff`` of commit ``153a750`` from a clean clone beside the project's folder, with an empty build folder and 11 threads. The run built all four levels from their sources, signed each off whole with its figures recorded, slice before top and one at a time, ran every own check of both products and the RTL's shared checks, and built both products' hand-off views with their read-back. All four levels gave ``SIGNOFF PASS``, and the run ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 8,993 s. The release bars were not applied to this build. The commits after ``153a750`` change documents, run records, pictures, ``signoff/pending`` and ``runs/signoff.csv``, which the run wrote, and no layout.

The engine draws 1.333 mW idle and 1.326 mW without its spares again within its bounds of 1.465 and 1.409 mW, and the column top holds 409 hold buffers against the bound of 492. The column engine draws 1.529 mW idle and 1.523 mW without its spares, below release 1.7's 1.636 and 1.629 mW but above release 1.6's 1.495 and 1.488 mW, so the design is not signed off as a whole. Run r39 (``runs/r39-idle-power-causes.rst``) traces the causes of release 1.7's figures and records the trials.

Changes from release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~

* The slice's tree stage moves the root clock gate beside the tree's first buffer once the tree is built. The slice's registers are clocked 29 ps earlier in the released slice and 39 ps earlier in the column slice, and the column top's spine takes two delay stages instead of four.
* The tops' threshold recovery works on the paths of the core clock's ports under the budgets that the flat run reads, in both products, and keeps only the register port's input paths whole. The released spine keeps 82 SLVT cells, against 830.
* The last delay stage of the tops' clock balance takes the buffer, from ``BUFx2`` to ``BUFx16f`` in RVT or LVT, that leaves the smallest gap between the spine's registers and the slices' at SS: 2.2 ps in the released top and 3.0 ps in the column top.

Release 1.7
-----------

Release 1.7 is commit ``336466f``. It mends four faults seen at the top's ports, in the RTL that both products share, and lays out all four levels again, ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top``, each of which passes the sign-off. Its figures come from run r38 (``runs/r38-release-1-7.rst``), one ``make signoff`` of commit ``a3b02e7`` from a clean clone beside the project's folder, with an empty build folder and 11 threads. The run built all four levels from their sources, signed each off whole with its figures recorded, slice before top and one at a time, ran every own check of both products and the RTL's shared checks, and built both products' hand-off views with their read-back. All four levels gave ``SIGNOFF PASS``. The run ended with ``SIGN-OFF FAIL`` after 8,414 s, on three own checks that were not yet listed and now stand in ``signoff/pending``: both products' idle power bounds and the column top's hold buffers. The release bars were applied to that build afterwards, one level at a time, each in a folder of its own, from commit ``e0a5593``, whose sign-off configurations and recorded figures are those of the run: ``mre_slice`` gave SIGNOFF PASS with 29 passed, ``mre_top`` with 30, ``mre_col_slice`` with 29 and ``mre_col_top`` with 30, the record check included in each. The commits after ``a3b02e7`` change the collision testbench and the sign-off's list of its runs, documents, run records, pictures, ``signoff/pending`` and ``runs/signoff.csv``, which the run wrote, and no layout.

The design is therefore not signed off as a whole in this release. The engine draws 1.491 mW idle against 1.465 mW and 1.483 mW without its spares against 1.409 mW, where release 1.6 drew 1.356 and 1.350 mW, because its slices and spine hold more SLVT cells and its spine's tree draws more. The column engine draws 1.636 and 1.629 mW, and its top holds 532 hold buffers against 492. The run before it, r37 (``runs/r37-group-hold-first-signoff.rst``), had signed off all four levels on the same RTL and failed the engine's flat run by 3.1 ps, which the engine top's repair now covers with 80 ps more output delay on the core clock's ports.

Changes from release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

* A group-entry write marks only the lists of its own group: the contexts and queued lists by their index, and the receivers in flight by a group index that each carries through the walker and the rewriter's output queue. A descriptor of another group is no longer held, and a second write to an unused group is taken at once (:doc:`interface`, section Collisions).
* The register core takes a group-entry write only while its slice shows no group hold. It reads the slice's STATUS first, again while bit 2 is 1, and drops the write if the register port is reset meanwhile. A reset within one ``reg_clk`` period and five ``clk`` cycles before the hold ends can find the write taken (review row G1).
* SENSOR_STATUS keeps bit 13 at 1 until bit 12 rises, at the same edge.
* A register access to a template stops the walk only before its grant, so it costs the copy stream one cycle.
* ``tb/collision_tb.sv`` tests each of these at the top's ports, and its 14 runs join every level's coverage and mutants checks. The specification now states capture mode's sensor timing and eight behaviours that it left open.
* The engine top's repair takes the core clock's ports with 80 ps more output delay (50 ps before), and the ECO stage's reach check asks for 48 inverters (28 before), which the new slice's spares no longer all hold within reach.
* ``make equiv-spine`` lists the register core and the sensor controller as changed from release 1.4, with the testbenches that hold them, and proves the other four spine modules.

Release 1.6
-----------

Release 1.6 is commit ``e08804b``. It adds the column derivative of the engine, ``mre_col_slice`` and ``mre_col_top``, the same RTL, testbenches and sign-off constraints hardened for a column between the forwarding pipeline to the south and the egress fabric to the north, and keeps the released levels ``mre_slice`` and ``mre_top`` as they were. Its figures come from run r35 (``runs/r35-release-1-6.rst``), one ``make signoff`` of commit ``613ce17`` from a clean clone beside the project's folder, with an empty build folder and 12 threads. The run built all four levels from their sources, signed each off whole with its figures recorded, slice before top and one at a time, ran every own check of both products and the RTL's shared checks, and built both products' hand-off views with their read-back. It ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 9,409 s. All four levels gave ``SIGNOFF PASS``. The release bars were applied to that build afterwards, one level at a time, each in a folder of its own: ``mre_slice`` gave SIGNOFF PASS with 29 passed and ``mre_top`` with 30 passed, the record check included in each. The release bars of the column levels followed on the same build, one at a time: ``mre_col_slice`` gave SIGNOFF PASS with 29 passed and ``mre_col_top`` with 30 passed, the record check included in each. The commits after ``613ce17`` change documents, run records, ``runs/signoff.csv``, which the run wrote, and the column's layout picture.

The released levels rebuild byte for byte as in release 1.5 and give r33's sign-off figures and own checks to the last digit. The column derivative meets every target but its two idle power bounds: its engine draws 1.495 mW idle against 1.465 mW and 1.488 mW without the spares against 1.409 mW, because its spine's clock tree spans a 378 um spine and its recovery keeps the port paths whole. Run r36 records three attempts, and the best that keeps every other target meets the first bound and misses the second by 20 uW. That change came after the run and is not in this release.

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

* ``make PRODUCT=column`` builds and checks the derivative with the same stage scripts. Each level's outline, SRAM places, pin edges and the settings it sets apart stand in ``flow/levels/``, and every check and make target takes the level pair that the product names.
* The column slice is 111.240 x 183.600 um with its SRAMs in two groups along the pin edge and its pins in the column's data-flow order (review rows X4 and D1). Its recovery keeps 40 ps on its port paths.
* The column top is 291.600 x 378.000 um with the ingress on the south edge, both egress ports on the north edge and the register core held below the sensor's keep-out (row D3). Its repair bounds the slices' gate inputs 90 ps under the share bound and repairs its core outputs with 95 ps of extra output delay, its recovery keeps the descriptor paths into the slices, and its spares are spread to 27 um (run r34).
* Shared scripts changed without changing the released layouts: the port buffering counts hold repair's delay cells as buffers, the westmost VSS bump pads get straps of their own when the pad grid needs them, and a level may hold groups of spine cells in placement regions.
* ``scripts/check_floorplan.py`` holds the column to its aspect, die area, spine width, pin plan and origin grids, and ``make ci`` takes the derivative slice through global placement with its equivalence check, its hand-off, the derivative top's synthesis and placement, and both levels' early sign-offs and floorplan checks.
* No stage was added on ``wake`` or the descriptor, and the RTL is release 1.5's (review rows X1 to X4 and D1 to D4 of :doc:`design_review`).

Release 1.5
-----------

Release 1.5 is commit ``e0cdff0``, the power recovery of the 1.2 GHz grade, in the outlines and at the period of release 1.4. Its figures come from run r33 (``runs/r33-release-1-5.rst``), one ``make signoff`` of commit ``64bb8f2`` from a clean clone beside the project's folder, with an empty build folder and 12 threads. The run built both levels from their sources, signed both off whole with their figures recorded, ran every own check and the egress share test, and built the hand-off views with their read-back. It ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 4,451 s. Both levels gave ``SIGNOFF PASS`` with the period goal of 0.833 ns. ``make eco-trials`` built both trial fixes on that build, and each was signed off whole with ``--record``: ``mre_slice_eco`` gave SIGNOFF PASS with 29 passed (+8.5 / +13.1 ps) and ``mre_top_eco`` with 30 passed (+13.5 / +11.6 ps), both with ``frozen`` keeping their base layers, pins and outline. The release bars were applied to that build afterwards, one at a time, each in a folder of its own: ``mre_slice`` gave SIGNOFF PASS with 29 passed and ``mre_top`` with 30 passed, the record check included in each. The commits after ``64bb8f2`` change documents, run records, ``runs/signoff.csv``, which the run wrote, and ``signoff/pending``.

The engine's idle standard-cell power is 1.356 mW, within release 1.1's bound of 1.465 mW, and 1.350 mW without the spares, within 1.409 mW, so ``idle-power`` and ``spare-power`` have left ``signoff/pending``. The README gives every figure beside release 1.4's.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

* Run r28 split release 1.4's power by threshold, path class, the stage that chose each SLVT cell and the clock tree's levels (``make power-causes``). Every SLVT cell of the slice had more than 40 ps of setup slack.
* Each level has a threshold recovery stage after its routed ECO (run r32). It moves cells up a threshold where the setup slack after the move stays at 10 ps or more and changes no placement or wire. The top keeps its port paths and the constant scan enable tree out of it.
* The top's clock balance adds a delay stage only while the gap is over half of the last stage's delay. With release 1.4's loop the recovered slice's views made the tree cross back and forth and add about 40 ps to every register (run r32).
* The top's tree, global route and ECO stages repair with 25 ps more input and 50 ps more output delay on the core clock's ports, which the flat run reads lower than the top's timer, and the sign-off constraints are unchanged. West outputs take a ``BUFx12f`` port buffer. The scan enable's buffers are held during the global route's repairs, whose timer sees the enable constant.
* The spine places each slice's reset and register wake flops beside the slice's pins and bounds those paths for its repair, so its share of ``rst_n`` and ``wake`` is at most 225 ps at every slice, and ``make slice-pin-share`` fails above that (run r30).
* Full load is measured in a window found by the workload's own events (``make workload-window``, run r31), and release 1.4 measured on it gives 25.017 mW.
* ``make equiv-spine`` proves the spine's modules against release 1.4 and runs in ``make signoff``.
* Both ECO trials are redesigned for 833 ps (run r29): the slice trial's request reaches the root gate's test enable, and the top trial wakes each slice from copies of the register core's busy level beside each wake driver. The ECO stage finds its pins by query and states each spare's reach to its farthest pin.
* The repair margins stay at 20 ps (slice) and 25 ps (top): lower margins gave fewer cells but less slack and more SLVT cells after recovery (run r32). The egress skid banks' clock gate (row P7) is unchanged. Run r28 bounds what it can save at full load to 0.864 mW, the full-load target is met without it, and splitting each bank over gates beside its registers, which would let them see the raw ready again, was not tried.

Release 1.4
-----------

Release 1.4 is commit ``c5dfc9d``, the 1.2 GHz grade of the engine, at a core period of 833 ps in release 1.3's outlines. Its figures come from run r27 (``runs/r27-release-1-4.rst``), one ``make signoff`` of commit ``629b3b1`` from a clean clone beside the project's folder, with an empty build folder and 8 threads. The run built both levels from their sources, signed both off whole with their figures recorded, ran every own check and the egress share test, and built the hand-off views with their read-back. It ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 4,882 s. Both levels gave ``SIGNOFF PASS`` with the period goal of 0.833 ns. ``make eco-trials`` built both trial fixes on that build, and each was signed off afterwards: both passed ``frozen`` with their base layers, pins and outline, and both miss setup on the slice's root gate enable (slice -67.9 ps, top -41.8 ps), so they stay open. The release bars were applied to that build afterwards, one at a time, each in a folder of its own: ``mre_slice`` gave SIGNOFF PASS with 29 passed and ``mre_top`` with 30 passed, the record check included in each. The commits after ``629b3b1`` change documents, run records, ``runs/signoff.csv``, which the run wrote, and ``signoff/pending``'s text.

Release 1.4 misses two own checks, both release 1.1's power bounds set at 941 ps: the engine's idle power is 1.868 mW against 1.465 mW, and 1.861 mW without the spares against 1.409 mW. The rise over release 1.3 is the clock's own scaling and the slices' leakage from the SLVT cells that repair chose at 833 ps. Every other target of the requirements is met, and the figures beside release 1.3's are in the README.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

* The core clock is 833 ps in both levels' constraints, designs and sign-off configurations, with a goal on the period figure, and every bench runs at 0.833 ns. The sensor clock is core/16 (13.328 ns), and every crossing, reset and alarm bound is one core period.
* Release 1.3's egress rule is in the RTL and the egress share testbench in ``tb/``, so release 1.4 behaves as release 1.3 at every port. The ECO stage of the egress fix is gone from the main line.
* The slice chains' scan ports are gated with ``scan_en`` at the spine, so they carry constants in ``func`` (run r26), and ``tb/scan_port_tb.sv`` checks them in both modes.
* The egress ports' clock gates open without the raw ``eg_ready``, which steers the descriptor registers as a data enable, and synthesis puts no second gate on those registers.
* The slice's ``rst_n``, ``wake`` and ``scan_en`` have a 250 ps budget, because they feed the root clock gate, and ``make slice-pin-share`` holds the spine to it.
* The top's flow keeps ``scan_en`` at 0 in ``func``, buffers again every port that repair wires straight to logic, and repairs setup to 25 ps (slice 20 ps).
* The plan's review of these changes is rows P1 to P10 of :doc:`design_review`.

Release 1.3
-----------

Release 1.3 is commit ``71a77c8``. Its figures come from run r24 (``runs/r24-release-1-3.rst``), one ``make signoff`` of commit ``2caba3d`` from a clean clone beside the project's folder, with an empty build folder and 8 threads. The run built the slice and release 1.2's top from their sources, as release 1.2 builds them, made the egress share fix on that routed top, and signed off all three whole with their figures recorded: ``mre_slice`` and ``mre_top`` with release 1.2's figures to the last digit, and ``mre_top_egress`` with ``frozen`` keeping release 1.2's base layers, pins and outline. It ran every own check on release 1.2's top and the same checks on the fixed top, and the hand-off views of all three with their read-back. It ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending`` after 6,638 s, and ``signoff/pending`` is empty. The commits after ``2caba3d`` change documents, run records, ``runs/signoff.csv``, which the run wrote, and the fixed top's sign-off configuration, which gained one ``soak`` run for a surviving mutant (``doc/verification.rst``, section Surviving mutants).

Release 1.3 misses one target of its own: the engine's full-load standard-cell power is 28.383 mW, 0.762 mW above release 1.2's, because the fair share makes the egress data toggle more (``runs/r24-release-1-3.rst``). Run r25 (``runs/r25-egress-power-bound.rst``) shows that no rule giving each slice 25% with a wait of 2 cycles comes within about 0.72 mW of that target on the workload, so the target stays open and the release keeps the share. Its idle power is 1.9 uW above release 1.2's plus the fix's cells. The top's setup margin fell from +36.1 to +30.8 ps, on the paths through the fix's masks.

The release bars were applied to r24's build afterwards, one at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release``), and the record check passed in each::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_top_egress: 31 passed; not applicable: antenna, rebuilt, faults

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* The egress merge is fair with four slices loaded (row C10): port 0 no longer takes again the slice whose copy it transfers while at least three slices stay loaded and port 1 has room (:doc:`interface`, section Egress share). The change is a metal-only ECO on release 1.2's routed top (``eco/egress_share``, :doc:`integration`, section Egress share fix, run records r23 and r24): 22 gates and four flops on the spine's spares, with M2 to M7 and V1 to V6 changed. The released RTL, constraints and flow are release 1.2's, and ``make`` builds release 1.2's levels before the fix.
* Finding C10's own proposal did not fit the spares and the timing (r23), and the design review of the new rule gave rows C11 to C13.
* ``tb/egress_rate_tb.sv`` checks two copies at every edge while the number of loaded slices changes, and the egress share testbench is patched to the new statement (``eco/egress_share/tb.patch``).
* ``make signoff`` no longer builds release 1.2's ECO trials. ``scripts/mask_layers.py`` lists the mask layers that the fix changes, and the own checks run on the fixed top as on release 1.2's.
* The README keeps the current release only, and the earlier ones are here.

Release 1.2
-----------

Release 1.2 is commit ``32cfa77``. Its figures come from run r22 (``runs/r22-spine-power-recovered.rst``), one ``make signoff`` of commit ``204d797`` from a clean clone beside the project's folder, with an empty build folder. The run built both levels from their sources to GDS with their spare cells and ran the whole sign-off of each level with its figures recorded. It built the metal-only ECO trial of each level and signed it off whole, recorded under the trial's own name, and it ran every own check and the hand-off views with their read-back. It ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending``, and ``signoff/pending`` is empty. The commits after ``204d797`` change only documents, run records, ``runs/signoff.csv``, which the run wrote, and ``signoff/pending``, from which the row of ``spare-power`` was taken out once the check passed.

First landing
~~~~~~~~~~~~~

Release 1.2 first landed as commit ``46e97f1``, with run r20 (the clean ``make signoff`` of ``dc846ef``, record ``runs/r20-release-1-2.rst``). Both levels and both trials were signed off there. The engine drew 7.8 uW more idle and 116 uW more at full load than release 1.1 besides its spares' own 6.7 uW, which this release's targets do not allow. The rise was in the spine's clock tree, which the tree builder made of BUFx8 leaves on a spine synthesized against the slice's new views. It was found by rebuilding release 1.1 and comparing the instance tables (r20). Commits ``ef6d8fb`` and ``204d797`` give the spine's tree BUFx4 leaves and recover power on paths with slack after the global route's setup repair (trials r21), and r22 is their clean ``make signoff``. ``46e97f1`` stays buildable.

Against r20, the top's setup margin fell from +48.5 to +36.1 ps and the flat run's from +33.1 to +24.0 ps, both still above release 1.1's.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* Both levels carry spare cells (:doc:`plan`, section Spare cells, r16). They are clusters of the kit's gates and flops in RVT, placed by the flow after the global route's repair in the emptiest room near the units that a fix would touch. Their inputs are tied, their outputs open and their flop clocks tied, and they are fixed and kept from every repair. The floorplan check reports their count, share and distance, and fails outside the plan's figures. No spare is on a scan chain.
* A metal-only ECO stage (``flow/spare_eco.tcl``, :doc:`integration`, section Metal-only ECO, r18) maps a fix, written as a short file of gates, cuts and connections, onto the nearest free spares of each function and routes the touched nets again. The stage stops and names the gate when no spare lies within 30 um. ``make signoff`` runs it on a trial fix at each level (``eco/trial_slice``, ``eco/trial_top``) and signs each trial off, recorded under the trial's name, with ``frozen`` keeping the base layers, pins and outline of the release's routed DEF.
* The slice's hand-off SPEF and constraints come from OpenROAD's extraction, as the top's do, and ``make handoff-readback`` reads every view of both levels at SS, TT and FF (r17). ``make clock-insertion`` gives the clock behind every gate of the spine and at the slices' pins from the top's sign-off extraction.
* The egress share with both ports ready is specified and tested (:doc:`interface`, section Egress share, ``tb/egress_share_tb.sv``).
* The slice's assertions arm after 16 cycles of reset (commit ``1519f36``, r19). The synthesized netlist and the behaviour at every port are unchanged, and the locked testbench passes as it stands.
* The spine's clock tree has BUFx4 leaves, and its flow recovers power after the global route's setup repair (r21, r22). ``make spare-power`` checks the engine's power beside its spares against release 1.1.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (r22)
   * - Spare cells, slice
     - 2% to 4% of the standard-cell area, every cell within 30 um of a cluster
     - 740 in 20 clusters, 2.68%, at most 20.9 um (the plan's bound is 28 um)
   * - Spare cells, spine
     - the same
     - 672 in 24 clusters, 3.05%, at most 24.1 um
   * - ECO trials
     - signed off with ``frozen`` at both levels
     - both, with ``frozen`` passing (base layers, pins and outline unchanged)
   * - Outlines
     - unchanged
     - unchanged at both levels
   * - Slice final utilization
     - within the floorplan check's band
     - 54.0%, spares included (53.5% in release 1.1)
   * - Margins, slice
     - at least +46.8 / +12.2 ps
     - +47.4 / +13.9 ps
   * - Margins, top
     - at least +16.8 / +11.7 ps
     - +36.1 / +13.3 ps
   * - Margins, flat, both modes
     - at least +13.3 / +11.7 ps
     - +24.0 / +13.4 ps
   * - Engine idle and full-load standard-cell power
     - no higher than r15's by more than the spares' own (6.7 uW)
     - 1.355 and 27.621 mW, 1.3480 and 27.6139 mW without the spares, 61 and 116 uW below r15

Every target of the requirements, of release 1.1 and of release 1.2 is met. The flat run's worst setup is ``scan_in[31]`` into ``u_slice3`` (+24.0 ps, func at SS), and its worst hold (+13.4 ps at FF) is on the register core's scan path. The top's worst setup path is the carry of the register core's ingress counter (``u_reg_core.ingress_count``, +36.1 ps). Every hand-off view of both levels reads back within 0.9 ps of the sign-off at SS, TT and FF.

The slice trial's fix leaves +18.6 ps of setup, against the release's +47.4 ps. Its or2 adds 43 ps to the enable of the slice's clock gate, which sits at the root of the tree and is checked against the root's early clock, so that path (from ``rst_n``) becomes the slice's worst. A fix on that enable with a longer cone would need the gate's own timing looked at first.

Sign-off
~~~~~~~~

``mre_slice`` and ``mre_top`` gave SIGNOFF PASS in r22, the lock check included, and both ECO trials were signed off whole with ``frozen`` in the same run:

.. code-block:: text

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars were applied to r22's build afterwards, one level at a time (``signoff run signoff/LEVEL.toml --release``), and the record check passed in both:

.. code-block:: text

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Work closed at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The following is closed at release 1.2, counting the work of the earlier releases:

* the specification and interface
* the protocol models (``make model`` passes, and each weakened bypass fails) and the reference model
* the RTL of both levels at full size, with the slice frozen at ``decbcd9`` and its assertions changed since in ``1519f36`` with the synthesized netlist unchanged, and the spine's clock gates and input hold of release 1.1 in ``2db1e32``, ``4cc0e04`` and ``f644ea7``, each spine module proved equal to release 1.0 register by register by ``make equiv-spine`` (r12)
* the testbench (twelve runs, locked as for release 1.1) and the slice unit testbench
* both levels routed to GDS with spare cells and signed off (SIGNOFF PASS at both, r22)
* the metal-only ECO stage, with a trial fix at each level signed off whole with ``frozen``
* flat timing across both levels, the slice budgets as met, scan shift, the four-state reset check, the sensor-pin drop, the idle power ratio and the SLVT share
* the spine's power and hold-buffer targets of release 1.1, the engine's power beside its spares, and the spare share and distance
* the hand-off views of both levels, read back in a fresh session at SS, TT and FF and equal to the sign-off's timing

Release 1.1
-----------

Release 1.1 is commit ``0112cdb``. Its figures come from run r15 (``runs/r15-release-1-1.rst``), the clean ``make signoff`` of commit ``c56004d`` from a clone beside the project's folder, so the lock was compared inside the recorded run. The commits after ``c56004d`` up to ``0112cdb`` change only the CI entry, documents, run records and ``runs/signoff.csv``, which the run wrote. A clone may carry the tag ``v1.1`` on that commit.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The spine gates the clocks of its wide data registers through 28 clock gates (:doc:`plan`, section Spine clock gates, commit ``2db1e32``).
* The spine holds the descriptor's fields at 0 while ``in_valid`` is low (``f644ea7``) and keeps its return entries in packed vectors (``4cc0e04``). Each spine module was proved equal to release 1.0 register by register by ``make equiv-spine`` (r12).
* The top's flow places each gate at its registers, stitches the spine's scan chains gate by gate, repairs hold with the kit's delay cells and buffers the west channel's ports at the spine's edge (r14).
* The top's hand-off SPEF comes from the sign-off's extractor, and its port budgets are resolved on it (r13).

The behaviour at every port is unchanged, and the locked testbench passes as it stands. The slice is unchanged.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (r15)
     - Release 1.2 (r22)
   * - Spine idle standard-cell power
     - at most 15% of its own full load
     - 13.1% (0.674 of 5.143 mW)
     - 12.2% (0.615 of 5.022 mW)
   * - Engine idle standard-cell power
     - at most half of r09's, 1.465 mW
     - 1.409 mW
     - 1.355 mW
   * - Engine full-load standard-cell power, same window
     - not above 29.78 mW
     - 27.73 mW
     - 27.621 mW
   * - Spine cells, placed
     - at most 18,000
     - 17,095
     - 17,702
   * - Spine hold buffers
     - at most 492
     - 178
     - 56
   * - Hand-off read-back against the sign-off
     - within 18.8 ps
     - +16.8 / +11.7 ps against the same (func)
     - every view at SS, TT and FF of both levels within 0.9 ps

In r15 the flat run's worst setup was ``scan_in[15]`` into ``u_slice1`` (+13.3 ps). The spine had 12,705 cells after synthesis, and its port and repair buffers took it above its 16,000-cell estimate at placement.

Sign-off
~~~~~~~~

Both levels, ``mre_slice`` and ``mre_top``, gave SIGNOFF PASS in one run, the lock check included, and every own check passed. None of what stayed open was a sign-off item. Every target of release 1.1 was met, and no margin of r09 was given away.

The release bars were applied to the same build afterwards, one level at a time (``signoff run signoff/LEVEL.toml --release``), since they refuse a run that records its figures. The record check passed in both, so every recorded figure lies within its tolerance of this run:

.. code-block:: text

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0
-----------

Release 1.0 is commit ``669c7cf`` and stays buildable from that commit. Its figures come from run r09 (``runs/r09-clean-signoff.rst``), the clean ``make signoff`` of commit ``676b81a``, and are listed in that record. The release bars on its build gave SIGNOFF PASS for ``mre_slice`` (28 passed) and ``mre_top`` (29 passed), with the lock not applicable in a clone outside the project's folder.
