# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The current release is 1.3, commit `71a77c8`. Its figures come from run r24 (`runs/r24-release-1-3.rst`), one clean `make signoff` of commit `2caba3d`, and release 1.2's from run r22 (commit `204d797`). The bound on the egress power comes from run r25, a toggle model of commit `8ab1ea6` on r24's build. Release 1.3 is release 1.2's layout with a metal-only ECO on the top that makes the egress merge fair (`mre_top_egress`, `doc/integration.rst`, section Egress share fix). The slice and release 1.2's top are built and signed off unchanged beside it. Earlier releases are in [doc/releases.rst](doc/releases.rst). SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS mre_top_egress: 30 passed; not applicable: antenna, rebuilt, faults, record
```

**All three are signed off**, the lock check included, and the fixed top with `frozen` keeping release 1.2's base layers, pins and outline. Every own check passed on release 1.2's top, and on the fixed top the checks that the flat run must hold (flat timing in both modes at SS and FF with the slice port budgets and the sensor interface, the sensor-pin drop, the idle ratio, scan shift, the four-state reset), the egress share and rate testbenches, the mask layer list and the hand-off read-back. `signoff/pending` is empty. The release bars on r24's build gave SIGNOFF PASS for `mre_slice` (29 passed) and `mre_top` (30 passed), and `mre_top_egress` (31 passed, the record check included).

| Target | Limit | Release 1.2 (r22) | Release 1.3 (r24) |
|---|---|---|---|
| Slice, setup SS / hold FF | at least 0 and r22's | +47.4 / +13.9 ps | the same |
| Top, setup SS / hold FF | at least 0 and r22's | +36.1 / +13.3 ps | +30.8 / +13.3 ps (fixed top) |
| Flat, both modes, setup SS / hold FF | at least 0 and r22's | +24.0 / +13.4 ps | +22.9 / +13.3 ps (fixed top) |
| Slice port budgets, flat, tightest functional | at least 0 | +28.1 ps (egress hold at FF) | the same |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, 941 ps | +6.28 ns / +53.0 ps, +4.58 ns, +930.9 ps | the same on the fixed top |
| Router and DRC markers | none | 0 and 0 | 0 and 0 |
| IR VDD / VSS, slice | 0.7% | 0.22 / 0.22% | the same |
| IR VDD / VSS, top | 1.8% | 0.84 / 0.80% | 0.84 / 0.80% |
| IR VDD / VSS, sensor pins | 1% | 0.43 / 0.45% | 0.43 / 0.45% (fixed top) |
| Idle standard-cell power, engine (a slice, spine) | 15% of full load (engine, spine) | 4.9% (3.3%, 12.2%) | 4.8% (3.3%, 10.7%) (fixed top) |
| Engine standard-cell power, idle / full load | r22's plus the fix's own | 1.355 / 27.621 mW | 1.361 / 28.383 mW: both missed, idle by 1.9 uW, full load by 0.76 mW (at least about 0.72 mW for any fair rule, r25) |
| Egress share, four loaded, both ports ready | 25% each, wait at most 2 cycles, both ports every edge | 50% / 16.7%, 3 cycles | 25%, 2 cycles, both ports |
| Egress throughput | 2.0 copies a cycle | 2.000 | 2.000 |
| First copy | within 14 cycles | 12 cycles | 12 cycles |
| Fix on spares, metal only | every gate on a spare within 30 um, `frozen` base layers, pins, outline | no fix | 22 gates and 4 flops, at most 20.8 um; `frozen` passed; M2 to M7 and V1 to V6 changed |
| SLVT share, engine (worst level) | 32% of cells | 2.71% (3.18%, slice) | the same |
| Slice / top outline | 20,458 / 104,637 um2, unchanged | 20,457.7 / 104,636.3 um2 | the same |
| Slice utilization, final | 53%, check's band 50% to 56% | 54.0% | the same |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.68%, 20.9 um / 3.05%, 24.1 um | the same, 26 of the spine's used |
| Placed cells, engine | about 120,000 | 91,206 | the same |
| Hand-off read-back | within 18.8 ps of the sign-off | within 0.9 ps at SS, TT and FF | the same, fixed top within 1.2 ps |
| Coverage, lines and branches | 90% | slice 100% and 99.6%, top 99.8% and 99.5% | the same, fixed top 99.8% and 99.5% |
| Mutants caught, all and control | 85% and 70% | top 96.7% and 100% | fixed top 96.7% and 95.0% |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | the same on the fixed top |

`ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing). The spine's port and repair buffers take it above its estimate.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off with the egress share and rate testbenches, the egress share test and the egress power model's traces, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make handoff` | Both levels to GDS and their hand-off views (`doc/integration.rst`, section Hand-off views). |
| `make handoff-readback` | Reads every hand-off view of both levels back in a fresh session at SS, TT and FF against the sign-off. |
| `make egress-power-model` | The toggle model of the egress data path on the RTL and on release 1.2's rule, rebuilt by reversing `scripts/egress_share_rule.patch` (`runs/r25-egress-power-bound.rst`). It reads the activity of `make idle-power`, and release 1.2's activity and power only from a build named by `EGRESS_MODEL_RELEASE`. |
| `make signoff` | Every level from its sources, the whole sign-off of the slice and the top with `--record`, every own check and the egress share test, and the hand-off views with their read-back. |

Make `build/` a link to a folder outside the checkout to keep results across a clean clone. A stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, resets, power and sizing.
- [doc/interface.rst](doc/interface.rst): ports, descriptor layouts, register map and collision rules.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/verification.rst](doc/verification.rst): testbench runs and surviving mutants.
- [doc/integration.rst](doc/integration.rst): chip integration, with the hand-off views, the slice budgets as met, the supply and the sensor.
- [doc/releases.rst](doc/releases.rst): each release with its commit, run and changes.
- [runs/runs.rst](runs/runs.rst): every run that decided something.

## Status

What each release closed is in `doc/releases.rst`. Open:

- The flat run's worst setup in `func` is a scan port timed at the core's 425 and 470 ps budgets (`scan_in[31]` into `u_slice3`). The top's own worst is the carry of `u_reg_core.ingress_count`, where the power recovery gave back slack above the repair's 10 ps margin. The flat run's timer takes the early arrival of the reference register, so its output budgets read lower than OpenROAD's (r13).
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants). In the fixed top's draw a second survives, a walker term (`mre_slice_walker.sv:533`) that the soak runs of r24 no longer reach. After r24 the fixed top's sign-off runs one more soak seed, which fails with that mutant in and passes without it (`doc/verification.rst`, section Surviving mutants), and `make ci` runs the mutants check with it: on `dd088e2` it caught 20 of 20 control mutants, that one included, and 29 of 30 of all.
- Release 1.3's egress rule is not the one that row C10 first proposed, which needed 146 gates, or 40 with nine more gate levels than the slack allows, against 69 to 92 spares within reach (`runs/r23-egress-share-eco.rst`). With three slices loaded one slice still gets 50% and the others 25% (row C11), a stalled `eg0` can hold copies of two slices (row C13), and while lists end a slice can wait 3 cycles once (`doc/interface.rst`, section Egress share).
- The top's setup margin fell from +36.1 to +30.8 ps with the fix, on the paths from port 1's skid slice flags through the fix's masks into the egress arbiter. The flat run's fell from +24.0 to +22.9 ps on the same scan path as before (`scan_in[31]` into `u_slice3`), whose stages are unchanged: the input budget's reference register, the clock pin nearest the mean clock arrival, moved from `u_slice3/u_walker.context_group[0][5]` to `u_slice0/u_ingress.entries[3][18]`, whose late arrival is 1.1 ps later (r25). Its hold fell from +13.4 to +13.3 ps because the capture clock of `u_reg_core.cmd_wdata[0]` arrives 0.1 ps later at FF, on a leaf other than the one that clocks the fix's flops; how that 0.1 ps arises was not traced.
- The engine's full-load standard-cell power is 28.383 mW (r24), 0.762 mW above release 1.2's 27.621 mW, where the target allows the fix's own 6.5 uW. Three attempts miss it (`runs/r25-egress-power-bound.rst`): release 1.3's rule as measured, every other fair schedule with fixed port places, and the best port assignment at each edge with every copy known in advance, which is not buildable and still gives about 28.35 mW by a toggle model held to the sign-off's activity. What limits it is the share target itself. Giving each of four loaded slices 25% with a wait of 2 cycles makes each port carry a different slice's copy at every edge, and copies of two lists differ in about twice as many bits as two copies of one list. The idle power is 1.9 uW above r22's plus the fix's cells, 1.4 uW of it in the clock leaf buffer that now drives the fix's four flops. The requirement's 29.78 mW and the idle ratio, 4.8%, are met.
- The share figures are held by the egress share testbench itself and by `tests/cases/egress_share.sh`, not by sign-off goals, because the sign-off takes figures only from the design's own testbench.
- The ECO stage measures a spare's reach from the centre of the pins that it joins (at most 20.8 um). Gates of the fix that join return counters of slices far apart have pins up to 88.7 um from their spare.
- The equivalence proof of release 1.1 covers the five spine modules one by one with `scan_en` at 0, not the whole top. The wiring of `scan_en` rests on the testbench and the scan shift check.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only.
- The ECO trials of release 1.2 are no longer in `make signoff` and were not run for release 1.3. `make eco-trials` still builds them.
- The walker channel between the slice's node banks stays empty, since timing is met with the banks wired across it.
