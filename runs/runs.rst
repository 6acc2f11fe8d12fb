Runs
====

Each row is one run of the flow that decided something. The record of each run is in the file named in the first column. WNS, TNS and hold are at SS (hold at FF where given), in ps. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01-first-placement
     - mre_slice
     - bee78fb
     - detailed placement
     - +82.3
     - 0
     - -6.2
     - 0
     -
     - 2,771
   * - r01-first-placement
     - mre_top
     - bee78fb
     - detailed placement
     - +66.3
     - 0
     - -5.2
     - 0
     -
     - 3,411
   * - r02-slice-clock-tree
     - mre_slice
     - after 85ecb9d
     - clock tree
     - +33.4
     - 0
     - +10.0
     -
     -
     -
   * - r02-slice-route
     - mre_slice
     - after 85ecb9d
     - routed and filled
     - +20.2
     - 0
     - +14.3
     - 0
     - 0
     - 3,157
   * - r02-slice-signoff
     - mre_slice
     - after 85ecb9d
     - whole sign-off
     - +23.7
     - 0
     - +14.0
     - 0
     - 0
     - 3,157
   * - r03-top-clock-tree
     - mre_top
     - after d31e2ac
     - clock tree
     - -5.8
     - -5.8
     - +10.0
     -
     -
     -
   * - r03-top-route
     - mre_top
     - after d31e2ac
     - routed and filled
     - +44.7
     - 0
     - +14.3
     - 0
     - 46
     - 3,863
   * - r03-top-signoff
     - mre_top
     - after d31e2ac
     - whole sign-off
     - +38.0
     - 0
     - +14.0
     - 0
     - 46
     - 3,863
   * - r05-top-grid
     - mre_top
     - after 0724d72
     - routed and filled
     - +4.9
     - 0
     - +13.0
     - 0
     - 0
     - 3,878
   * - r06-signoff-both-levels
     - mre_slice
     - after decbcd9
     - whole sign-off, PASS
     - +46.8
     - 0
     - +12.2
     - 0
     - 0
     - 3,158
   * - r06-signoff-both-levels
     - mre_top
     - after decbcd9
     - whole sign-off, OPEN
     - +4.9
     - 0
     - +13.0
     - 0
     - 0
     - 3,878
   * - r07-alarm-bound
     - mre_top
     - 00d398a
     - sdc, constrained and exceptions checks of four forms
     - -
     - -
     - -
     - -
     - -
     - -
   * - r08-top-hold-repair
     - mre_top
     - 61d4786, then 00d398a
     - routed and filled
     - +5.6, then +42.6 (flow)
     - 0
     - +13.4, then +8.5 (flow)
     - 0
     - 0
     - 3,721
   * - r09-clean-signoff
     - mre_slice
     - 676b81a
     - whole sign-off from a clean checkout, PASS
     - +46.8
     - 0
     - +12.2
     - 0
     - 0
     - 3,158
   * - r09-clean-signoff
     - mre_top
     - 676b81a
     - whole sign-off from a clean checkout, PASS
     - +10.1
     - 0
     - +8.4
     - 0
     - 0
     - 3,721
   * - r10-surviving-mutants
     - both
     - after 669c7cf
     - bench, coverage, mutants and gatesim on the r09 layouts
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11-spine-power-and-hold
     - mre_top
     - a7caec8
     - spine power and hold buffers measured on the r09 layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r12-spine-clock-gates
     - mre_top
     - 4cc0e04
     - bench, coverage, mutants and equivalence of the spine modules on RTL, no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13-handoff-readback
     - mre_top
     - f3da3c2, then d4dd93e
     - hand-off views read back against the timing sign-off
     - +10.1
     - -
     - +8.4
     - -
     - -
     - -
   * - r14-spine-layout
     - mre_top
     - f644ea7 and 6809502 (run H)
     - routed top with the gated spine, timing sign-off and spine power only
     - +16.8
     - 0
     - +11.7
     - -
     - -
     - -
   * - r15-release-1-1
     - mre_slice
     - c56004d
     - clean make signoff, SIGNOFF PASS, release 1.1
     - +46.8
     - 0
     - +12.2
     - 8 (adjusted capacity, free tracks left)
     - 0
     - 3,158
   * - r15-release-1-1
     - mre_top
     - c56004d
     - clean make signoff, SIGNOFF PASS, release 1.1
     - +16.8
     - 0
     - +11.7
     - 24 (adjusted capacity, free tracks left)
     - 0
     - 3,340
   * - r17-handoff-views-and-clock-figures
     - both
     - 0112cdb, then 06fc023
     - hand-off views of both levels read back at SS, TT and FF; clock insertion on the sign-off's extraction
     - +46.8, +16.8
     - -
     - +13.8, +11.7
     - -
     - -
     - -
   * - r16-spare-cells
     - both
     - f3475d5, then 5a2dddd
     - spares at detailed placement (given up), then at global route; routed at both levels
     - +35.8, +33.3 (flow)
     - 0
     - +14.5, +12.2 (flow)
     - -
     - -
     - 3,245, 3,461
   * - r18-eco-trials
     - both
     - feb1ab7, then b3f8f4e
     - metal-only ECO trials on the spares, logic, bench and timing checks by --only
     - +14.0 (slice, after the fix)
     - -
     - +11.2
     - -
     - 0
     - -
   * - r19-release-1-2-attempt
     - mre_slice
     - 6defe52
     - clean make signoff, SIGNOFF PASS
     - +47.4
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r19-release-1-2-attempt
     - mre_top
     - 6defe52
     - clean make signoff, SIGNOFF FAIL (gatesim)
     - +48.5
     - 0
     - +12.4
     - -
     - 0
     - 3,447
   * - r20-release-1-2
     - mre_slice
     - dc846ef
     - clean make signoff, SIGNOFF PASS
     - +47.4
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r20-release-1-2
     - mre_top
     - dc846ef
     - clean make signoff, SIGNOFF PASS
     - +48.5
     - 0
     - +12.4
     - -
     - 0
     - 3,447
   * - r20-release-1-2
     - mre_slice_eco
     - dc846ef
     - metal-only ECO trial, whole sign-off with frozen
     - +18.6
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r20-release-1-2
     - mre_top_eco
     - dc846ef
     - metal-only ECO trial, whole sign-off with frozen
     - +47.9
     - 0
     - +12.4
     - -
     - 0
     - 3,447
   * - r21-spine-tree-power-trial
     - mre_top
     - after 7c2b849
     - BUFx4 leaves (r21a), routed and filled, power check only
     - +22.6
     - 0
     - +12.3
     - -
     - 0
     - -
   * - r21-spine-tree-power-trial
     - mre_top
     - after 7c2b849
     - BUFx4 leaves and power recovery (r21b), routed and filled, power check only
     - +24.1
     - 0
     - +13.1
     - -
     - 0
     - -
   * - r22-spine-power-recovered
     - mre_slice
     - 204d797
     - clean make signoff, SIGNOFF PASS
     - +47.4
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r22-spine-power-recovered
     - mre_top
     - 204d797
     - clean make signoff, SIGNOFF PASS
     - +36.1
     - 0
     - +13.3
     - -
     - 0
     - 3,414
   * - r22-spine-power-recovered
     - mre_slice_eco
     - 204d797
     - metal-only ECO trial, whole sign-off with frozen
     - +18.6
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r22-spine-power-recovered
     - mre_top_eco
     - 204d797
     - metal-only ECO trial, whole sign-off with frozen
     - +36.0
     - 0
     - +13.3
     - -
     - 0
     - 3,414
   * - r23-egress-share-eco
     - mre_top_egress
     - 2caba3d
     - egress share fix on r22's top, ECO stage runs and a partial sign-off
     - +30.8
     - 0
     - +13.3
     - -
     - -
     - 3,414
   * - r24-release-1-3
     - mre_slice
     - 2caba3d
     - clean make signoff, SIGNOFF PASS
     - +47.4
     - 0
     - +13.9
     - -
     - 0
     - 3,245
   * - r24-release-1-3
     - mre_top
     - 2caba3d
     - clean make signoff, SIGNOFF PASS
     - +36.1
     - 0
     - +13.3
     - -
     - 0
     - 3,414
   * - r24-release-1-3
     - mre_top_egress
     - 2caba3d
     - clean make signoff, egress share fix, whole sign-off with frozen, SIGNOFF PASS
     - +30.8
     - 0
     - +13.3
     - -
     - 0
     - 3,414
   * - r25-egress-power-bound
     - mre_top_egress
     - 8ab1ea6
     - toggle model of the egress data path on r24's build, no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r26-paths-at-833
     - mre_slice
     - 611a069
     - release 1.3's routed slice timed at 833 ps, no layout
     - -60.6
     - -12,980
     - +13.9
     - -
     - -
     - 3,245
   * - r26-paths-at-833
     - mre_top_egress
     - 611a069
     - release 1.3's routed top timed at 833 ps, no layout
     - -77.2
     - -7,795
     - +13.3
     - -
     - -
     - 3,414
   * - r27-release-1-4
     - mre_slice
     - ad7f9d3
     - first clean make signoff at 833 ps, SIGNOFF PASS; the top failed its electrical check (rst_n)
     - +46.7
     - 0
     - +10.8
     - -
     - 0
     - 3,282
   * - r27-release-1-4
     - mre_slice
     - 629b3b1
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +46.7
     - 0
     - +10.8
     - -
     - 0
     - 3,282
   * - r27-release-1-4
     - mre_top
     - 629b3b1
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +53.6
     - 0
     - +11.4
     - -
     - 0
     - 3,574
   * - r28-power-causes
     - mre_slice
     - c8a1f11
     - r27's final database read by the flow's timer with threshold swaps, no layout
     - +40.7
     - -
     - -
     - -
     - -
     - -
   * - r28-power-causes
     - mre_top
     - c8a1f11
     - r27's final database read by the flow's timer with threshold swaps, no layout
     - +33.5
     - -
     - -
     - -
     - -
     - -
   * - r29-eco-trials-833
     - mre_slice_eco
     - 0acaf1f
     - ECO trial on r27's slice, slack, frozen and electrical by --only
     - +9.6
     - 0
     - +10.8
     - -
     - 0
     - -
   * - r29-eco-trials-833
     - mre_top_eco
     - 0acaf1f
     - ECO trial on r27's top, slack, frozen and electrical by --only
     - +53.6
     - 0
     - +11.3
     - -
     - 0
     - -
   * - r30-slice-pin-share
     - mre_top
     - 7599cc5
     - routed, sign-off slack check only; spine's share of ``rst_n`` and ``wake`` at most 169.8 ps
     - +40.1
     - 0
     - +11.7
     - 0
     - 0
     - 3,572
   * - r31-power-window
     - mre_slice, mre_top
     - 8277024
     - power checks of r27's layouts on the workload's event window, no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r32-threshold-recovery
     - mre_slice
     - f213488
     - trial make signoff with the recovery stage, SIGNOFF PASS
     - +15.1
     - 0
     - +13.1
     - -
     - 0
     - 3,282
   * - r32-threshold-recovery
     - mre_top
     - f213488
     - trial make signoff, SIGNOFF FAIL on slew, flat run -18.5 ps
     - +0.2
     - 0
     - +11.3
     - -
     - 0
     - 3,565
   * - r32-threshold-recovery
     - mre_top
     - 64bb8f2
     - rebuilt from detailed placement, slack and electrical by --only, flat run +1.8 ps
     - +14.2
     - 0
     - +11.6
     - -
     - -
     - -
   * - r33-release-1-5
     - mre_slice
     - 64bb8f2
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +15.1
     - 0
     - +13.1
     - -
     - 0
     - 3,282
   * - r33-release-1-5
     - mre_top
     - 64bb8f2
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +14.2
     - 0
     - +11.6
     - -
     - 0
     - 3,597
   * - r34-column-first-layouts
     - mre_col_slice
     - 31b6e30
     - whole sign-off, SIGNOFF PASS
     - +14.9
     - 0
     - +13.8
     - -
     - 0
     - 3,258
   * - r34-column-first-layouts
     - mre_col_top
     - 4cc766d
     - whole sign-off, slack 0.6 ps short
     - -0.6
     - -0.6
     - +10.9
     - -
     - 0
     - 3,889
   * - r34-column-first-layouts
     - mre_col_top
     - 596a4aa
     - whole sign-off, all but the record passed; flat run and wake share missed
     - +16.1
     - 0
     - +11.3
     - -
     - 0
     - 3,847
   * - r35-release-1-6
     - mre_slice
     - 613ce17
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +15.1
     - 0
     - +13.1
     - -
     - 0
     - 3,282
   * - r35-release-1-6
     - mre_top
     - 613ce17
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +14.2
     - 0
     - +11.6
     - -
     - 0
     - 3,597
   * - r35-release-1-6
     - mre_col_slice
     - 613ce17
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +14.9
     - 0
     - +13.8
     - -
     - 0
     - 3,258
   * - r35-release-1-6
     - mre_col_top
     - 613ce17
     - clean make signoff at 833 ps, SIGNOFF PASS
     - +15.8
     - 0
     - +10.5
     - -
     - 0
     - 3,835
   * - r36-column-idle-attempts
     - mre_col_top
     - 613ce17 + attempt 2
     - routed, sign-off slack check only
     - +15.1
     - 0
     - +10.4
     - -
     - -
     - -
   * - r37-group-hold-first-signoff
     - mre_slice
     - f506fc4
     - clean make signoff at 833 ps, SIGNOFF PASS; engine flat run -3.1 ps
     - +10.5
     - 0
     - +11.9
     - -
     - 0
     - 3,376
   * - r37-group-hold-first-signoff
     - mre_top
     - f506fc4
     - clean make signoff at 833 ps, SIGNOFF PASS; engine flat run -3.1 ps
     - +11.6
     - 0
     - +10.6
     - -
     - 0
     - 3,650
   * - r37-group-hold-first-signoff
     - mre_col_slice
     - f506fc4
     - clean make signoff at 833 ps, SIGNOFF PASS; engine flat run -3.1 ps
     - +15.1
     - 0
     - +12.2
     - -
     - 0
     - 3,336
   * - r37-group-hold-first-signoff
     - mre_col_top
     - f506fc4
     - clean make signoff at 833 ps, SIGNOFF PASS; engine flat run -3.1 ps
     - +13.0
     - 0
     - +10.2
     - -
     - 0
     - 3,912
   * - r38-release-1-7
     - mre_slice
     - a3b02e7
     - clean make signoff at 833 ps, SIGNOFF PASS; idle power and column hold buffers open
     - +10.5
     - 0
     - +11.9
     - -
     - 0
     - 3,376
   * - r38-release-1-7
     - mre_top
     - a3b02e7
     - clean make signoff at 833 ps, SIGNOFF PASS; idle power and column hold buffers open
     - +12.0
     - 0
     - +12.3
     - -
     - 0
     - 3,608
   * - r38-release-1-7
     - mre_col_slice
     - a3b02e7
     - clean make signoff at 833 ps, SIGNOFF PASS; idle power and column hold buffers open
     - +15.1
     - 0
     - +12.2
     - -
     - 0
     - 3,336
   * - r38-release-1-7
     - mre_col_top
     - a3b02e7
     - clean make signoff at 833 ps, SIGNOFF PASS; idle power and column hold buffers open
     - +13.0
     - 0
     - +10.2
     - -
     - 0
     - 3,912
   * - r39-idle-power-causes
     - mre_top
     - 153a750
     - trial build to GDS, sign-off slack check only; engine idle 1.333 mW
     - +1.4
     - 0
     - +11.1
     - -
     - -
     - -
   * - r39-idle-power-causes
     - mre_col_top
     - 153a750
     - trial build to GDS, sign-off slack check only; column idle 1.529 mW, over release 1.6
     - +10.4
     - 0
     - +10.5
     - -
     - -
     - -
   * - r40-release-1-8
     - mre_slice
     - 153a750
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power open
     - +6.7
     - 0
     - +11.2
     - -
     - 0
     - 3,393
   * - r40-release-1-8
     - mre_top
     - 153a750
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power open
     - +1.4
     - 0
     - +11.1
     - -
     - 0
     - 3,613
   * - r40-release-1-8
     - mre_col_slice
     - 153a750
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power open
     - +16.5
     - 0
     - +11.4
     - -
     - 0
     - 3,303
   * - r40-release-1-8
     - mre_col_top
     - 153a750
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power open
     - +10.4
     - 0
     - +10.5
     - -
     - 0
     - 3,855
   * - r41-column-idle-trials
     - mre_col_top
     - bfc5045
     - trial recovery stage on run r40's databases, sign-off slack check only; column idle 1.484 mW
     - +10.4
     - 0
     - +10.5
     - -
     - -
     - -
   * - r42-release-1-9
     - mre_slice
     - bfc5045
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power within release 1.6, its bounds open
     - +6.7
     - 0
     - +11.2
     - -
     - 0
     - 3,393
   * - r42-release-1-9
     - mre_top
     - bfc5045
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power within release 1.6, its bounds open
     - +1.4
     - 0
     - +11.1
     - -
     - 0
     - 3,613
   * - r42-release-1-9
     - mre_col_slice
     - bfc5045
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power within release 1.6, its bounds open
     - +16.5
     - 0
     - +11.4
     - -
     - 0
     - 3,303
   * - r42-release-1-9
     - mre_col_top
     - bfc5045
     - clean make signoff at 833 ps, SIGNOFF PASS; column idle power within release 1.6, its bounds open
     - +10.4
     - 0
     - +10.5
     - -
     - 0
     - 3,855

Releases
--------

Each release is named by its own commit, so a clone without tags finds it. The run gives the figures, and its commit is the one that the clean ``make signoff`` built. Release 1.2 first landed as commit ``46e97f1`` with run r20 (``dc846ef``), which missed the engine's power beside its spares. It was named again on run r22, which meets that target, and ``46e97f1`` stays buildable.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Run's commit
   * - 1.0
     - 669c7cf
     - r09-clean-signoff
     - 676b81a
   * - 1.1
     - 0112cdb
     - r15-release-1-1
     - c56004d
   * - 1.2
     - 32cfa77
     - r22-spine-power-recovered
     - 204d797
   * - 1.3
     - 71a77c8
     - r24-release-1-3
     - 2caba3d
   * - 1.4
     - c5dfc9d
     - r27-release-1-4
     - 629b3b1
   * - 1.5
     - e0cdff0
     - r33-release-1-5
     - 64bb8f2
   * - 1.6
     - e08804b
     - r35-release-1-6
     - 613ce17
   * - 1.7
     - 336466f
     - r38-release-1-7
     - a3b02e7
   * - 1.8
     - c4ca3ee
     - r40-release-1-8
     - 153a750
   * - 1.9
     - 2e699d8
     - r42-release-1-9
     - bfc5045
