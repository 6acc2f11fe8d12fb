# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.2 GHz (833 ps) and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The current release is 1.4, commit `c5dfc9d`, the 1.2 GHz grade in the outlines of release 1.3. Its figures come from run r27 (`runs/r27-release-1-4.rst`), one clean `make signoff` of commit `629b3b1`. Release 1.3 (commit `71a77c8`, run r24) is the 1.0625 GHz grade and stays buildable from its commit. Earlier releases are in [doc/releases.rst](doc/releases.rst). SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off at 833 ps**, the lock check included, and the flat run's own checks pass at 833 ps. Two own checks stay open in `signoff/pending`: the engine's idle power against release 1.1's bound, and the same beside the spares (section Status). The release bars on r27's build gave SIGNOFF PASS for `mre_slice` (29 passed) and `mre_top` (30 passed), the record check included.

| Target | Limit | Release 1.3 (r24) | Release 1.4 (r27) |
|---|---|---|---|
| Core clock | 1.2 GHz in this grade | 1.0625 GHz (941 ps) | 1.2 GHz (833 ps), period goal met at both levels |
| Slice, setup SS / hold FF | at least 0 | +47.4 / +13.9 ps | +46.7 / +10.8 ps |
| Top, setup SS / hold FF | at least 0 | +30.8 / +13.3 ps | +53.6 / +11.4 ps |
| Flat, both modes, setup SS / hold FF | at least 0 | +22.9 / +13.3 ps | +17.7 / +10.8 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +28.1 ps (egress hold at FF) | +26.0 ps (egress hold at FF) |
| Spine's share of a slice's `rst_n` / `wake` | 250 ps (new in this grade) | not budgeted | at most 195.8 / 245.9 ps |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, one core period | +6.28 ns / +53.0 ps, +4.58 ns, +930.9 ps | +5.42 ns / +113.7 ps, +3.72 ns, +819.7 ps |
| Router and DRC markers | none | 0 and 0 | 0 and 0 |
| IR VDD / VSS, slice | 0.7% | 0.22 / 0.22% | 0.25 / 0.23% |
| IR VDD / VSS, top | 1.8% | 0.84 / 0.80% | 0.85 / 0.81% |
| IR VDD / VSS, sensor pins | 1% | 0.43 / 0.45% | 0.43 / 0.45% |
| Idle standard-cell power, engine (a slice, spine) | 15% of full load | 4.8% (3.3%, 10.7%) | 7.5% (6.3%, 10.2%) |
| Engine standard-cell power, idle / full load | stated, with the rise split | 1.361 / 28.383 mW | 1.868 / 25.022 mW (clock scaling +0.074 / +3.591 mW; see Status) |
| Egress share, four loaded, both ports ready | 25% each, wait at most 2 cycles | 25%, 2 cycles | 25%, 2 cycles |
| Egress throughput | 2.0 copies a cycle | 2.000 | 2.000 |
| First copy | within 14 cycles | 12 cycles (11.3 ns) | 12 cycles (10.0 ns) |
| ECO trials on spares, metal only | `frozen` base layers, pins, outline | not run | built on spares within 24.2 um, `frozen` passed at both; setup misses: slice -67.9 ps, top -41.8 ps, both on the root gate's enable (open) |
| SLVT share, engine (slice, spine) | 32% of cells | 2.71% (3.18%, 0.75%) | 6.83% (7.99%, 2.11%) |
| Slice / top outline | 20,458 / 104,637 um2, unchanged | 20,457.7 / 104,636.3 um2 | the same |
| Slice utilization, final | 53%, check's band 50% to 56% | 54.0% | 54.2% |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.68%, 20.9 um / 3.05%, 24.1 um | 2.38%, 21.0 um / 3.16%, 24.0 um |
| Placed cells, engine | about 120,000 | 91,206 | 95,079 |
| Hand-off read-back | within 18.8 ps of the sign-off | within 1.2 ps | within 2.2 ps (16.7 ps at 833 ps) |
| Coverage, lines and branches | 90% | top 99.8% and 99.5% | slice 100% and 99.6%, top 99.8% and 99.5% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | slice 100% and 100%, top 96.7% and 100% |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | the same |

The worst setup paths, the power split and the changes are in the run record. The egress rule of release 1.3 is in the RTL, so release 1.4 behaves as release 1.3 at every port. `ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing).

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
| `make slice-pin-share` | The spine's share of `rst_n` and `wake` at each slice, held within 225 ps of the slice's 250 ps budget, from both levels' sign-off runs. |
| `make eco-trials` | The metal-only trial fix of each level on its routed database, for `signoff run signoff/trial/NAME.toml`. |
| `make signoff` | Every level from its sources, the whole sign-off of the slice and the top with `--record`, every own check and the egress share test, and the hand-off views with their read-back. |

Make `build/` a link to a folder outside the checkout to keep results across a clean clone. A stage is redone only when the content of its inputs changes.

## Documents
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

What each release closed is in `doc/releases.rst`. Open in release 1.4:

- The engine's idle standard-cell power is 1.868 mW (r27), above release 1.1's bound of 1.465 mW (1.861 against 1.409 mW without the spares), so `idle-power` and `spare-power` stand in `signoff/pending`. Of the 0.507 mW above release 1.3, 0.074 mW is the clock's own scaling (941/833), 0.35 mW the slices' leakage from the SLVT cells that repair chose at 833 ps (585 to 1,524 a slice), and 0.08 mW the spine, mostly its clock tree. The idle ratio (7.5%) holds. The full-load figure, 25.022 mW, is below r24's 28.383 mW, but the saturated window of the workload starts at another cycle at this period and `u_slice0`, whose activity stands for all four slices, carries a different share of it, so the two do not compare directly (`runs/r27-release-1-4.rst`, section Power). Beside the scaling (+3.591 mW) the spine's full load rose by 1.04 mW, 0.43 mW of it in the egress port registers, whose skid banks are now clocked at every edge of a saturated port (review row P7).
- The slice's ECO trial misses setup by 67.9 ps at 833 ps: its fix ORs `cfg_req`, which keeps a data port's 400 ps budget, into the root clock gate's enable. The top's trial, which ORs the register core's busy level into every slice's `wake` through two spare gates, misses by 41.8 ps against the slice's 250 ps `wake` budget, and its whole sign-off was stopped after that check to leave time for the release bars (`runs/r27-release-1-4.rst`, section ECO trials).
- The spine takes 245.9 ps of a slice's `wake` against the slice's 250 ps budget (`u_slice3`), 4.1 ps to spare.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants).
- The egress rule is release 1.3's: with three slices loaded one slice gets 50% and the others 25% (row C11), a stalled `eg0` can hold copies of two slices (row C13), and while lists end a slice can wait 3 cycles once (`doc/interface.rst`, section Egress share). The share figures are held by the egress share testbench and `tests/cases/egress_share.sh`, not by sign-off goals.
- The flat run counts the top's output budgets from the whole engine's mean clock arrival, which lies behind the slices' trees, so it reads the egress outputs 51 ps lower than the top's own timer (+17.7 against +68.6 ps on `eg0_desc[189]`). The top's repair keeps a 25 ps setup margin for it.
- The ECO stage measures a spare's reach from the centre of the pins that it joins; the slice trial's gate has a pin 47.5 um from its spare.
- The equivalence proof covers the top with `scan_en` at 0. `make equiv-spine`, which `make signoff` runs, proves five spine modules equal to release 1.4 one by one and holds the other spine sources to its text (`doc/verification.rst`, section Equivalence of the spine). The four-state reset testbench is locked with a fixed 941 ps clock, and its result is in cycles.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only. The walker channel between the slice's node banks stays empty. SRAM figures are estimates.
