# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The figures below are release 1.2's and come from run r22 (`runs/r22-spine-power-recovered.rst`), one `make signoff` from a clean clone of commit `204d797` beside the project's folder, with an empty build folder: both levels from their sources to GDS with their spare cells, the whole sign-off of each level with its figures recorded, the metal-only ECO trial of each level with its whole sign-off recorded under its own name, every own check, and the hand-off views with their read-back. Release 1.1's figures come from r15 (commit `c56004d`) and release 1.0's from r09 (commit `676b81a`). SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off**, the lock check included, both ECO trials are signed off whole with `frozen`, and every own check passed in the same run, which ended `SIGN-OFF DONE: every step passed or is listed in signoff/pending` with `signoff/pending` empty. The release bars passed on the same build (section Release 1.2).

| Target | Limit | Release 1.1 (r15) | Release 1.2 (r22) |
|---|---|---|---|
| Core clock 1.0625 GHz at SS, slice | setup slack at least 0 | +46.8 ps (hold at FF +12.2 ps) | +47.4 ps (hold at FF +13.9 ps) |
| Core clock 1.0625 GHz at SS, top | setup slack at least 0 | +16.8 ps (hold at FF +11.7 ps) | +36.1 ps (hold at FF +13.3 ps), worst path the register core's ingress counter |
| Flat timing across both levels, func and shift at SS and FF | no negative slack | +13.3 ps setup (func SS, `scan_in[15]` into `u_slice1`), +11.7 ps hold (FF) | +24.0 ps setup (func SS, `scan_in[31]` into `u_slice3`), +13.4 ps hold (FF, the register core's scan path) |
| Slice port budgets in the flat run | no negative slack at any port group | every group met, tightest functional one +24.9 ps (egress hold at FF) | every group met, tightest functional one +28.1 ps (egress hold at FF), table in `doc/integration.rst` |
| Sensor interface in the flat run | REQ 1 ns setup, reading 2.5 ns after the edge, alarm within one period | REQ +6.38 ns setup and +48.0 ps hold, DATA and DONE at least +4.26 ns, ALARM +929.8 ps against 941 ps | REQ +6.28 ns setup and +53.0 ps hold, DATA and DONE at least +4.58 ns, ALARM +930.9 ps against 941 ps |
| Router and DRC markers | none | 0 and 0 at both levels | 0 and 0 at both levels |
| Static IR, slice | 0.7% | 0.22% on each rail, fed at the top's M7 crossings | 0.22% on each rail |
| Static IR, top | 1.8% | 0.84% VDD, 0.80% VSS | 0.84% VDD, 0.80% VSS |
| Static IR, engine (slice and top added) | 2.5% | 1.06% VDD, 1.02% VSS | 1.06% VDD, 1.02% VSS |
| IR at the sensor's supply pins | 1% | 0.43% VDD, 0.45% VSS | 0.43% VDD, 0.45% VSS |
| Idle standard-cell power | at most 15% of full load | 5.1% over the engine (each slice 3.3%, the spine 13.1%) | 4.9% over the engine (each slice 3.3%, the spine 12.2%) |
| Egress throughput | 2.0 copies a cycle | 2.000 | 2.000 |
| First copy | within 14 cycles | 12 cycles | 12 cycles |
| SLVT share | at most 32% of cells | 3.3% of the engine, at most 3.34% at one level | 2.71% of the engine, at most 3.18% at one level (the slice) |
| Slice outline | 20,458 um2 | 20,457.7 um2 (150.336 x 136.080 um) | the same |
| Top outline | 104,637 um2 | 104,636.3 um2 (369.792 x 282.960 um), aspect 1.307 | the same |
| Slice utilization | 53% on the final layout | 53.5% | 54.0%, spares included (the floorplan check's band is 50% to 56%) |
| Channel between slices | at most 10 um | 6.48 um (r01) | the same floorplan |
| Slice cells, placed | about 26,000 | 17,640 | 18,376, of them 740 spares |
| Spine cells, placed | about 16,000 | 17,095 (with 178 hold buffers) | 17,702, of them 672 spares (with 56 hold buffers) |
| Engine cells, placed | about 120,000 | 87,655 | 91,206 |
| Coverage, lines and branches | 90% | 100% and 99.6% slice, 99.8% and 99.5% top | the same |
| Mutants caught, all and control | 85% and 70% | 100% and 100% slice, 96.7% and 100% top | the same |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | the same, no spare on a chain |

Release 1.1's own targets still hold:

| Target | Limit | Release 1.1 (r15) | Release 1.2 (r22) |
|---|---|---|---|
| Spine idle standard-cell power | at most 15% of its own full load | 13.1% (0.674 of 5.143 mW) | 12.2% (0.615 of 5.022 mW) |
| Engine idle standard-cell power | at most half of r09's, 1.465 mW | 1.409 mW | 1.355 mW |
| Engine full-load standard-cell power, same window | not above 29.78 mW | 27.73 mW | 27.621 mW |
| Spine cells, placed | at most 18,000 | 17,095 | 17,702 |
| Spine hold buffers | at most 492 | 178 | 56 |
| Hand-off read-back against the sign-off | within 18.8 ps | +16.8 / +11.7 ps against the same (func) | every view at SS, TT and FF of both levels within 0.9 ps of the sign-off |

Release 1.2's own targets:

| Target | Limit | Release 1.1 (r15) | Release 1.2 (r22) |
|---|---|---|---|
| Spare cells, slice | 2% to 4% of the standard-cell area, every cell within 30 um of a cluster | none | 740 in 20 clusters, 2.68%, at most 20.9 um (plan's bound 28 um) |
| Spare cells, spine | the same | none | 672 in 24 clusters, 3.05%, at most 24.1 um |
| ECO trials signed off with `frozen` | both levels | no ECO stage | both, with `frozen` passing (base layers, pins and outline unchanged); see section Release 1.2 |
| Outlines | unchanged | | unchanged at both levels |
| Slice final utilization | within the floorplan check's band | 53.5% | 54.0% |
| Margins, slice | at least +46.8 / +12.2 ps | +46.8 / +12.2 ps | +47.4 / +13.9 ps |
| Margins, top | at least +16.8 / +11.7 ps | +16.8 / +11.7 ps | +36.1 / +13.3 ps |
| Margins, flat, both modes | at least +13.3 / +11.7 ps | +13.3 / +11.7 ps | +24.0 / +13.4 ps |
| Engine idle and full-load standard-cell power | no higher than r15's by more than the spares' own (6.7 uW) | 1.409 and 27.73 mW | 1.355 and 27.621 mW, 1.3480 and 27.6139 mW without the spares, 61 and 116 uW below r15 |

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
| `make signoff` | Every level from its sources, the whole sign-off of each level in turn with `--record`, the metal-only ECO trial of each level on the routed release with its own whole sign-off, recorded under the trial's name and the stage's reach check, every own check (flat timing, clock insertion on the top's sign-off extraction, scan shift, four-state reset, sensor-pin drop, idle power with the spine's and the engine's limits, the engine's power beside its spares against release 1.1, the spine's power by kind, the hold buffers by class, SLVT share, floorplan), and the hand-off views with their read-back. |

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

Closed: the specification and interface, the protocol models (`make model` passes, and each weakened bypass fails), the reference model, the RTL of both levels at full size (the slice frozen at `decbcd9`, its assertions changed since in `1519f36` with the synthesized netlist unchanged; the spine's clock gates and input hold of release 1.1 in `2db1e32`, `4cc0e04` and `f644ea7`, each spine module proved equal to release 1.0 register by register by `make equiv-spine`, r12), the testbench (twelve runs, locked as for release 1.1) and the slice unit testbench, both levels routed to GDS with spare cells and signed off (SIGNOFF PASS at both, r22), the metal-only ECO stage with a trial fix at each level signed off whole with `frozen`, flat timing across both levels, the slice budgets as met, scan shift, the four-state reset check, the sensor-pin drop, the idle power ratio, the spine's power and hold-buffer targets of release 1.1, the engine's power beside its spares, the SLVT share, the spare share and distance, and the hand-off views of both levels, read back in a fresh session at SS, TT and FF and equal to the sign-off's timing. `signoff/pending` is empty.

Open:

- The flat run's setup margin in `func` rests on scan ports, which `func` times at the core's 425 ps input and 470 ps output budgets: `scan_in[31]` into `u_slice3` is its worst path (+24.0 ps, r22). At the top alone the worst path is functional, a carry of the register core's ingress counter (`u_reg_core.ingress_count`, +36.1 ps), where the power recovery gave back the slack above the repair's 10 ps margin. The flat run times output budgets in the layout tool's timer, which takes the early arrival of the reference register (r13), so its output figures read lower than OpenROAD's would.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which no input at the top's ports can show (`doc/verification.rst`, section Surviving mutants). The slice unit testbench catches it at the slice's ports.
- With both egress ports ready, port 0 keeps the slice it took last while that slice has copies ready (`doc/interface.rst`, section Egress share). With four slices loaded, that slice sends 50% of the copies and the others 16.7% each, with a wait of at most 3 cycles. This is a functional finding for the next release (`doc/design_review.rst`, row C10); the RTL is unchanged.
- The equivalence proof of release 1.1 covers the five spine modules one by one with `scan_en` at 0, not the whole top; the wiring of `scan_en` to the gates rests on the testbench and the scan shift check.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a SPEF of the wrong corner, and each LEF is checked for its outline and pins only.
- The slice trial's fix leaves +18.6 ps of setup (the release has +47.4 ps). Its or2 adds 43 ps to the enable of the slice's clock gate, which sits at the root of the tree and is checked against the root's early clock, so that path (from `rst_n`) becomes the slice's worst. A fix on that enable with a longer cone would need the gate's own timing looked at first.
- The walker channel between the slice's node banks stays empty (the banks are wired across it, and timing is met).
- SRAM timing, power and drop rest on typical-only views and are estimates.

## Release 1.2

Release 1.2 is commit `32cfa77`. Its figures come from run r22, the clean `make signoff` of commit `204d797` from a clone beside the project's folder. The commits after `204d797` change only documents, run records, `runs/signoff.csv`, which the run wrote, and `signoff/pending`, from which the row of `spare-power` was taken out once the check passed. Nothing in the build depends on a tag.

Release 1.2 first landed as commit `46e97f1`, with run r20 (the clean `make signoff` of `dc846ef`). Both levels and both trials were signed off there, but the engine drew 7.8 uW more idle and 116 uW more at full load than release 1.1 besides its spares' own 6.7 uW, which this release's targets do not allow. The rise was in the spine's clock tree, which the tree builder made of BUFx8 leaves on a spine synthesized against the slice's new views (found by rebuilding release 1.1 and comparing the instance tables, r20). Commits `ef6d8fb` and `204d797` give the spine's tree BUFx4 leaves and recover power on paths with slack after the global route's setup repair (trials r21), and r22 is their clean `make signoff`. `46e97f1` stays buildable, and its record is `runs/r20-release-1-2.rst`.

What changed from 1.1:

- Spare cells in both levels (`doc/plan.rst`, section Spare cells; r16): clusters of the kit's gates and flops in RVT, placed by the flow after the global route's repair in the emptiest room near the units that a fix would touch, inputs tied, outputs open, flop clocks tied, fixed and kept from every repair. The floorplan check reports their count, share and distance, and fails outside the plan's figures.
- A metal-only ECO stage (`flow/spare_eco.tcl`, `doc/integration.rst`, section Metal-only ECO; r18): a fix written as a short file of gates, cuts and connections is mapped onto the nearest free spares of each function, the touched nets are routed again, and the stage stops naming the gate when no spare lies within 30 um. `make signoff` runs it on a trial fix at each level (`eco/trial_slice`, `eco/trial_top`) and signs each off, recorded under the trial's name, with `frozen` keeping the base layers, pins and outline of the release's routed DEF.
- The slice's hand-off SPEF and constraints come from OpenROAD's extraction, as the top's do, and `make handoff-readback` reads every view of both levels at SS, TT and FF (r17). `make clock-insertion` gives the clock behind every gate of the spine and at the slices' pins from the top's sign-off extraction.
- The egress share with both ports ready is specified and tested (`doc/interface.rst`, section Egress share; `tb/egress_share_tb.sv`).
- The slice's assertions arm after 16 cycles of reset (r19); the behaviour at every port is unchanged, and the locked testbench passes as it stands.
- The spine's clock tree has BUFx4 leaves, and its flow recovers power after the global route's setup repair (r21, r22). `make spare-power` checks the engine's power beside its spares against release 1.1.

What is signed off: `mre_slice` and `mre_top`, with SIGNOFF PASS in r22, the lock check included, both ECO trials signed off whole with `frozen`, and every own check of that run:

```
SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
```

The release bars were applied to r22's build afterwards, one level at a time (`signoff run signoff/LEVEL.toml --release`), and the record check passed in both:

```
SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Every target of the requirements, of release 1.1 and of release 1.2 is met. What stays open is listed under Status above. Against r20, the top's setup margin fell from +48.5 to +36.1 ps and the flat run's from +33.1 to +24.0 ps, both still above release 1.1's.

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
