# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The figures below come from run r15 (`runs/r15-release-1-1.rst`), one `make signoff` from a clean clone of commit `c56004d` beside the project's folder, with an empty build folder: both levels from their sources to GDS, the whole sign-off of each level with its figures recorded, every own check, and the hand-off views with their read-back. Release 1.0's figures come from r09 (commit `676b81a`). SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off**, the lock check included, and every own check passed in the same run.

| Target | Limit | Release 1.0 (r09) | Release 1.1 (r15) |
|---|---|---|---|
| Core clock 1.0625 GHz at SS, slice | setup slack at least 0 | +46.8 ps (hold at FF +12.2 ps) | +46.8 ps (hold at FF +12.2 ps), same slice layout |
| Core clock 1.0625 GHz at SS, top | setup slack at least 0 | +10.1 ps (hold at FF +8.4 ps) | +16.8 ps (hold at FF +11.7 ps) |
| Flat timing across both levels, func and shift at SS and FF | no negative slack | +6.8 ps setup (func SS, `scan_in[31]` into `u_slice3`), +8.5 ps hold (FF) | +13.3 ps setup (func SS, `scan_in[15]` into `u_slice1`), +11.7 ps hold (FF, a scan path inside the spine's return buffer 3) |
| Slice port budgets in the flat run | no negative slack at any port group | every group met, tightest functional one +22.0 ps (egress hold at FF) | every group met, tightest functional one +24.9 ps (egress hold at FF), table in `doc/integration.rst` |
| Sensor interface in the flat run | REQ 1 ns setup, reading 2.5 ns after the edge, alarm within one period | REQ +6.27 ns, DATA and DONE at least +4.60 ns, ALARM +925.9 ps against 941 ps | REQ +6.38 ns setup and +48.0 ps hold, DATA and DONE at least +4.26 ns, ALARM +929.8 ps against 941 ps |
| Router and DRC markers | none | 0 and 0 at both levels | 0 and 0 at both levels |
| Static IR, slice | 0.7% | 0.22% on each rail | 0.22% on each rail, fed at the top's M7 crossings |
| Static IR, top | 1.8% | 0.84% VDD, 0.80% VSS | 0.84% VDD, 0.80% VSS |
| Static IR, engine (slice and top added) | 2.5% | 1.06% VDD, 1.02% VSS | 1.06% VDD, 1.02% VSS |
| IR at the sensor's supply pins | 1% | 0.44% VDD, 0.45% VSS | 0.43% VDD, 0.45% VSS |
| Idle standard-cell power | at most 15% of full load | 9.8% over the engine (each slice 3.3%, the spine 30.4%) | 5.1% over the engine (each slice 3.3%, the spine 13.1%) |
| Egress throughput | 2.0 copies a cycle | 2.000 | 2.000 |
| First copy | within 14 cycles | 11 cycles | 12 cycles, in the latency run with the idle gap after each core reset that r10 added (11 before it) |
| SLVT share | at most 32% of cells | 3.5% of the engine, at most 4.1% at one level | 3.3% of the engine, at most 3.34% at one level |
| Slice outline | 20,458 um2 | 20,457.7 um2 (150.336 x 136.080 um) | the same |
| Top outline | 104,637 um2 | 104,636.3 um2 (369.792 x 282.960 um), aspect 1.307 | the same |
| Slice utilization | 53% on the final layout | 53.5% | 53.5% |
| Channel between slices | at most 10 um | 6.48 um (r01) | the same floorplan |
| Slice cells, placed | about 26,000 | 17,640 | 17,640 |
| Spine cells, placed | about 16,000 | 19,200 (with 984 hold buffers) | 17,095 (with 178 hold buffers) |
| Engine cells, placed | about 120,000 | 89,760 (four slices and the spine) | 87,655 |
| Coverage, lines and branches | 90% | 100% and 99.6% slice, 99.8% and 99.5% top | the same |
| Mutants caught, all and control | 85% and 70% | 100% and 95% slice (one counted by a hung run), 90% and 95% top | 100% and 100% slice (100% and 95% by the top-level bench alone, without the slice unit testbench), 96.7% and 100% top |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | 8 slice chains of 591 flops, 37 top chains |

Release 1.1's own targets, from the spine's power and area recovery:

| Target | Limit | Release 1.0 (r09) | Release 1.1 (r15) |
|---|---|---|---|
| Spine idle standard-cell power | at most 15% of its own full load | 30.4% (2.191 of 7.197 mW) | 13.1% (0.674 of 5.143 mW) |
| Engine idle standard-cell power | at most half of r09's, 1.465 mW | 2.926 mW | 1.409 mW |
| Engine full-load standard-cell power, same window | not above 29.78 mW | 29.78 mW | 27.73 mW |
| Spine cells, placed | at most 18,000 | 19,200 | 17,095 |
| Spine hold buffers | at most 492 | 984 | 178 |
| Slice margins | at least +46.8 / +12.2 ps | +46.8 / +12.2 ps | +46.8 / +12.2 ps |
| Top margins | at least +10.1 / +8.4 ps | +10.1 / +8.4 ps | +16.8 / +11.7 ps |
| Flat margins, both modes | at least +6.8 / +8.5 ps | +6.8 / +8.5 ps | +13.3 / +11.7 ps |
| Hand-off read-back against the sign-off | within 18.8 ps | +40.9 ps against +10.1 ps (untraced) | +16.8 / +11.7 ps against the same +16.8 / +11.7 ps (func), +234.3 / +11.7 ps (shift); cause of the old gap traced in r13 |

The slice moves most with the number of lists it walks at once (`ACTIVE_LISTS` in `rtl/mre_pkg.sv`). That number stands at 6, the top of its accepted range of 2 to 6 and the value that comes nearest the slice's 26,000-cell estimate (r01 counted both 4 and 6), so the engine stays below 120,000 cells. No logic was added to reach a size. The spine is above its 16,000 estimate by its port and repair buffers (12,705 cells after synthesis).

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make handoff` | Both levels to GDS and their hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and the SDC of each mode. |
| `make handoff-readback` | Reads every hand-off view of both levels back in a fresh session, at SS, TT and FF, against the sign-off's figures. |
| `make signoff` | Every level from its sources, the whole sign-off of each level in turn with `--record`, the metal-only ECO trial of each level on the routed release with its own whole sign-off, recorded under the trial's name and the stage's reach check, every own check (flat timing, clock insertion on the top's sign-off extraction, scan shift, four-state reset, sensor-pin drop, idle power with the spine's and the engine's limits, the spine's power by kind, the hold buffers by class, SLVT share, floorplan), and the hand-off views with their read-back. |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. A stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan, clocking, resets, power and sizing.
- [doc/interface.rst](doc/interface.rst): ports, descriptor layouts, register map and collision rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/verification.rst](doc/verification.rst): the testbench's runs and the mutants left alive.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views, the slice budgets as met, the supply and the sensor.
- [runs/runs.rst](runs/runs.rst): every run that decided something.

## Status

Closed: the specification and interface, the protocol models (`make model` passes, and each weakened bypass fails), the reference model, the RTL of both levels at full size (the slice frozen at `decbcd9`; the spine's clock gates and input hold of release 1.1 in `2db1e32`, `4cc0e04` and `f644ea7`, each spine module proved equal to release 1.0 register by register by `make equiv-spine`, r12), the testbench (twelve runs, locked for release 1.1) and the slice unit testbench, both levels routed to GDS and signed off (SIGNOFF PASS at both, r15), flat timing across both levels, the slice budgets as met, scan shift, the four-state reset check, the sensor-pin drop, the idle power ratio, the spine's power and hold-buffer targets of release 1.1, the SLVT share and the hand-off views, read back in a fresh session and equal to the sign-off's timing. `signoff/pending` is empty.

Open:

- The top's setup margin in `func` rests on scan inputs: `scan_in[15]` into `u_slice1` has +13.3 ps flat (at the top alone the same path is the worst, at +16.8 ps), because `func` times the scan inputs at the core's 425 ps input budget. The worst functional path at the top is `in_desc[5]` into `u_ingress.skid_slice[1]`, at +51.2 ps (+44.8 ps in r09).
- The flat run's worst scan output into the slices' boundary table fell from +42.7 ps (r09) to +25.9 ps (`u_slice2` to `scan_out[17]`, func SS). The flat run times output budgets in the layout tool's timer, which takes the early arrival of the reference register (r13), so its output figures read lower than OpenROAD's would.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which no input at the top's ports can show (`doc/verification.rst`, section Surviving mutants). The slice unit testbench catches it at the slice's ports. The slice's own draw counts 100% and 100% with the unit testbench and 100% and 95% by the top-level bench alone.
- The equivalence proof of release 1.1 covers the five spine modules one by one with `scan_en` at 0, not the whole top; the wiring of `scan_en` to the gates rests on the testbench and the scan shift check.
- The hand-off read-back covers both levels' views at SS, TT and FF (r17). Every corner's SPEF is the same extraction, so a SPEF of the wrong corner cannot be detected, and each LEF is checked for its outline and pins only.
- The walker channel between the slice's node banks stays empty (the banks are wired across it, and timing is met).
- SRAM timing, power and drop rest on typical-only views and are estimates.

## Release 1.2, in progress

Release 1.2 adds spare cells to both levels (`doc/plan.rst`, section Spare cells; r16), a metal-only ECO stage with a trial fix at each level (`doc/integration.rst`, section Metal-only ECO; r18), the slice's hand-off SPEF and constraints from the sign-off's extractor with every hand-off view read back at SS, TT and FF, the clock insertion behind the spine's gates and at the slices' clock pins on the sign-off's extraction (r17), and the egress share with both ports ready (`doc/interface.rst`, section Egress share, tested by `tb/egress_share_tb.sv`). It is not signed off yet. Its first clean `make signoff` (r19, commit `6defe52`) gave SIGNOFF PASS for `mre_slice` and SIGNOFF FAIL for `mre_top`, on its gate simulation from one random start, and the flat run failed on the tied spare flops. Both causes are fixed since (`runs/r19-release-1-2-attempt.rst`), and the release run, its release bars and the whole sign-off of both ECO trials are still to be made. Until then the figures above are release 1.1's.

Open for release 1.2:

- The clean `make signoff`, the release bars and the trials' whole sign-off with `frozen`.
- The engine's idle and full-load power in r19 (1.424 and 27.853 mW) lie above r15's by more than the spares' own leakage (about 1.3 uW a slice), by 0.008 mW idle; the full-load rise is not traced.
- With both egress ports ready, port 0 keeps the slice it took last while that slice has copies ready (`doc/interface.rst`, section Egress share). With four slices loaded, that slice sends 50% of the copies and the others 16.7% each, with a wait of at most 3 cycles. This is a functional finding for the next release (`doc/design_review.rst`, row C10).

## Release 1.1

Release 1.1 is commit `0112cdb`. Its figures come from run r15, the clean `make signoff` of commit `c56004d` from a clone beside the project's folder, so the lock was compared inside the recorded run. The commits after `c56004d` up to `0112cdb` change only the CI entry, documents, run records and `runs/signoff.csv`, which the run wrote. A clone may carry the tag `v1.1` on that commit, but nothing in the build depends on a tag.

What changed from 1.0: the spine gates the clocks of its wide data registers through 28 clock gates (`doc/plan.rst`, section Spine clock gates), holds the descriptor's fields at 0 while `in_valid` is low, and keeps its return entries in packed vectors; the top's flow places each gate at its registers, stitches the spine's scan chains gate by gate, repairs hold with the kit's delay cells and buffers the west channel's ports at the spine's edge (r14); the top's hand-off SPEF comes from the sign-off's extractor and its port budgets are resolved on it (r13). The behaviour at every port is unchanged: the locked testbench passes as it stands. The slice is unchanged.

What is signed off: both levels, `mre_slice` and `mre_top`, with SIGNOFF PASS in one run, the lock check included, and every own check. What stays open is listed under Status above, and none of it is a sign-off item. Every target of release 1.1 is met (second table above), and no margin of r09 was given away.

The release bars were applied to the same build afterwards, one level at a time (`signoff run signoff/LEVEL.toml --release`), since they refuse a run that records its figures, and the record check passed in both, so every recorded figure lies within its tolerance of this run:

```
SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

## Release 1.0

Release 1.0 is commit `669c7cf` and stays buildable from that commit. Its figures come from run r09, the clean `make signoff` of commit `676b81a`, and are in the first table above. The release bars on its build gave SIGNOFF PASS `mre_slice` (28 passed) and `mre_top` (29 passed), with the lock not applicable in a clone outside the project's folder.
