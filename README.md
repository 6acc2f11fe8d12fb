# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.2 GHz (833 ps) and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The current release is 1.5, commit `e0cdff0`, the 1.2 GHz grade with its power recovered. Its figures come from run r33 (`runs/r33-release-1-5.rst`), one clean `make signoff` of commit `64bb8f2`, and the figures of release 1.4 (commit `c5dfc9d`, run r27) stand beside them. Earlier releases are in [doc/releases.rst](doc/releases.rst). SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off at 833 ps**, the lock check included, and every own check of `make signoff` passes, release 1.1's idle power bounds among them. The release bars on r33's build gave SIGNOFF PASS for `mre_slice` (29 passed) and `mre_top` (30 passed), the record check included. Both metal-only ECO trials, built by `make eco-trials` on that build, gave SIGNOFF PASS whole (`mre_slice_eco` 29 passed, `mre_top_eco` 30 passed).

| Target | Limit | Release 1.4 (r27) | Release 1.5 (r33) |
|---|---|---|---|
| Core clock | 1.2 GHz in this grade | 833 ps, period goal met at both levels | the same |
| Slice, setup SS / hold FF | at least 0 | +46.7 / +10.8 ps | +15.1 / +13.1 ps |
| Top, setup SS / hold FF | at least 0 | +53.6 / +11.4 ps | +14.2 / +11.6 ps |
| Flat, both modes, setup SS / hold FF | at least 0 | +17.7 / +10.8 ps | +1.8 / +11.6 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +26.0 ps (egress hold at FF) | +14.5 ps (egress setup at SS) |
| Spine's share of a slice's `rst_n` / `wake` | 225 ps of the 250 ps budget (new in 1.5) | at most 195.8 / 245.9 ps | at most 115.4 / 216.3 ps |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, one core period | +5.42 ns / +113.7 ps, +3.72 ns, +819.7 ps | +5.44 ns / +112.0 ps, +3.43 ns, +823.1 ps |
| Router and DRC markers | none | 0 and 0 | 0 and 0 |
| IR VDD / VSS, slice / top / sensor pins | 0.7% / 1.8% / 1% | 0.25 / 0.23%, 0.85 / 0.81%, 0.43 / 0.45% | the same |
| Engine idle standard-cell power | release 1.1's 1.465 mW | 1.868 mW | 1.356 mW |
| The same without the spares | release 1.1's 1.409 mW | 1.861 mW | 1.350 mW |
| Engine full load, on the workload's event window | at most release 1.4's | 25.017 mW (r31) | 24.365 mW |
| Idle ratio, engine (a slice, spine) | 15% of full load | 7.5% (6.3%, 10.2%) | 5.6% (3.4%, 10.3%) |
| SLVT cells, a slice / the spine | 32% of cells; release 1.3 had 585 a slice | 1,524 / 398 | 168 / 487 |
| SLVT share, engine | 32% of cells | 6.83% | 1.22% |
| Top hold buffers | at most 492 | 143 | 166 |
| Egress share, four loaded, both ports ready | 25% each, wait at most 2 cycles | 25%, 2 cycles | 25%, 2 cycles |
| Egress throughput / first copy | 2.0 copies a cycle / 14 cycles | 2.000 / 12 cycles | the same |
| ECO trials on spares, metal only | signed off whole at 833 ps | setup misses: slice -67.9 ps, top -41.8 ps | both signed off whole: slice +8.5 / +13.1 ps, top +13.5 / +11.6 ps; farthest pin 60.3 and 134.1 um |
| Slice / top outline | 20,458 / 104,637 um2 | unchanged | unchanged |
| Slice utilization, final | 53%, check's band 50% to 56% | 54.2% | 54.2% |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.38%, 21.0 um / 3.16%, 24.0 um | 2.38%, 21.0 um / 3.38%, 23.8 um |
| Placed cells, engine | about 120,000 | 95,079 | 95,342 |
| Hand-off read-back | within 18.8 ps of the sign-off | within 2.2 ps | within 2.7 ps |
| Coverage, lines and branches | 90% | slice 100% and 99.6%, top 99.8% and 99.5% | the same |
| Mutants caught, all and control | 85% and 70% | slice 100% and 100%, top 96.7% and 100% | the same |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | the same |

`ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing). The power split by leakage, clock tree, registers and logic is in the run record.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off with the egress share and rate testbenches, the egress share test and the egress power model's traces, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make signoff` | Every level from its sources, the whole sign-off of the slice and the top with `--record`, every own check (the spine's equivalence and the workload window among them) and the egress share test, and the hand-off views with their read-back. |
| `make handoff` | Both levels to GDS and their hand-off views (`doc/integration.rst`, section Hand-off views). |
| `make handoff-readback` | Reads every hand-off view of both levels back in a fresh session at SS, TT and FF against the sign-off. |
| `make eco-trials` | The metal-only trial fix of each level on its routed database, for `signoff run signoff/trial/NAME.toml`. |
| `make slice-pin-share` | The spine's share of `rst_n` and `wake` at each slice, held within 225 ps of the slice's 250 ps budget. |
| `make workload-window` | Finds the full-load window of the power workload by its own events, for `make idle-power`. |
| `make power-causes` | Threshold, path class, stage and clock tree tables of a build's power (`runs/r28-power-causes.rst`). |
| `make equiv-spine` | Proves the spine's modules equal to release 1.4's. |
| `make egress-power-model` | The toggle model of the egress data path (`runs/r25-egress-power-bound.rst`). |

Make `build/` a link to a folder outside the checkout to keep results across a clean clone. A stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, resets, power and sizing.
- [doc/interface.rst](doc/interface.rst): ports, descriptor layouts, register map and collision rules.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/verification.rst](doc/verification.rst): testbench runs, equivalence and surviving mutants.
- [doc/integration.rst](doc/integration.rst): chip integration, with the hand-off views, the slice budgets as met, the supply, the sensor and the ECO trials.
- [doc/releases.rst](doc/releases.rst): each release with its commit, run and changes.
- [runs/runs.rst](runs/runs.rst): every run that decided something.

## Status

What each release closed is in `doc/releases.rst`. Open in release 1.5:

- The flat run passes with +1.8 ps at SS, on the top's `eg1_ready` inputs. It counts the top's port budgets from the whole engine's mean clock arrival and reads the top's inputs about 12 ps and its outputs up to about 50 ps below the top's own timer, so the top's flow repairs the core ports with that much more delay (`runs/r32-threshold-recovery.rst`). The slices' egress outputs, at +14.5 ps, are the tightest boundary group, against +72.7 ps in release 1.4, because the recovery used the slack that the slice's own budgets leave there.
- The spine holds 487 SLVT cells against 398 in release 1.4, on the port paths that the flow repairs with those delays and the recovery keeps out, and 166 hold buffers against 143. Its idle power is 10 uW above release 1.4's. The slices' clock trees stay LVT.
- The egress skid banks' clock gate opens at every edge of a saturated port (review row P7); run r28 bounds the saving at 0.864 mW at full load, and the change was not made.
- The ECO trials' benches do not exercise the fixes, and the scan shift check cannot show that the slice trial's gate opens in shift (review rows T1 to T6, with the top trial's cost under register polling).
- The egress rule is release 1.3's: with three slices loaded one slice gets 50% and the others 25% (row C11), a stalled `eg0` can hold copies of two slices (row C13), and while lists end a slice can wait 3 cycles once (`doc/interface.rst`, section Egress share). The share figures are held by the egress share testbench and `tests/cases/egress_share.sh`.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants).
- No window of the locked workload holds the same descriptors at 833 and 941 ps in the sign-off's simulator, so release 1.3's full load is not compared (`runs/r31-power-window.rst`). `make egress-power-model` runs its benches at the bench's default period and does not match the 833 ps activity.
- The equivalence proof covers the top with `scan_en` at 0, and `make equiv-spine` compares each spine module alone. The four-state reset testbench is locked with a fixed 941 ps clock, and its result is in cycles.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only. The walker channel between the slice's node banks stays empty. SRAM figures are estimates.
