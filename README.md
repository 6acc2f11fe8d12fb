# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.2 GHz (833 ps) and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png) ![Routed column derivative: the same engine 1.3 times as tall as wide, egress on the north edge](doc/layout_column.png)

The current release is 1.6, commit `e08804b`. It adds the column derivative, the same engine hardened as `mre_col_slice` and `mre_col_top` for a column between the forwarding pipeline to the south and the egress fabric to the north, 1.3 times as tall as wide with its egress on the north edge (`doc/plan.rst`, section Column derivative). Its figures come from run r35 (`runs/r35-release-1-6.rst`), one clean `make signoff` of commit `613ce17` that built and signed off all four levels. Main after release 1.6 also holds the column top's recovery change of run r36's attempt 2, which no release run has signed off yet, and a shared placement procedure for the slice's node banks that rebuilds both products' slices byte for byte. Release 1.5 (commit `e0cdff0`, run r33) stands beside it, and earlier releases are in [doc/releases.rst](doc/releases.rst). SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**All four levels are signed off at 833 ps**, the lock check included. Every own check of `make signoff` passes for the released engine, which reproduces release 1.5's layouts byte for byte and its figures to the last digit. For the column derivative every own check passes except its two idle power bounds, which stand in `signoff/pending` (Status below). The release bars on r35's build gave SIGNOFF PASS for `mre_slice` (29 passed) and `mre_top` (30 passed), the record check included. Those of the column levels gave SIGNOFF PASS for `mre_col_slice` (29 passed) and `mre_col_top` (30 passed), the record check included.

The released engine, release 1.5 against this run:

| Target | Limit | Release 1.5 (r33) | Release 1.6 (r35) |
|---|---|---|---|
| Slice, setup SS / hold FF | at least 0 | +15.1 / +13.1 ps | the same |
| Top, setup SS / hold FF | at least 0 | +14.2 / +11.6 ps | the same |
| Flat, both modes, setup SS / hold FF | at least 0 | +1.8 / +11.6 ps | the same |
| Spine's share of a slice's `rst_n` / `wake` | 225 ps | at most 115.4 / 216.3 ps | the same |
| IR VDD / VSS, slice / top / sensor pins | 0.7% / 1.8% / 1% | 0.25 / 0.23%, 0.85 / 0.81%, 0.43 / 0.45% | the same |
| Engine idle / without spares | 1.465 / 1.409 mW | 1.356 / 1.350 mW | the same |
| Engine full load, idle ratio | 15% | 24.365 mW, 5.6% | the same |
| SLVT a slice / the spine, engine share | 32% of cells | 168 / 487, 1.22% | the same |
| Top hold buffers | at most 492 | 166 | the same |
| Hand-off read-back | within 18.8 ps of the sign-off | within 2.7 ps | the same |

The column derivative against the released engine, both from run r35:

| Target | Limit | Released engine | Column derivative |
|---|---|---|---|
| Core clock | 833 ps | met at both levels | met at both levels |
| Slice, setup SS / hold FF | at least 0 | +15.1 / +13.1 ps | +14.9 / +13.8 ps |
| Top, setup SS / hold FF | at least 0 | +14.2 / +11.6 ps | +15.8 / +10.5 ps |
| Flat, both modes, setup SS / hold FF | at least 0 | +1.8 / +11.6 ps | +10.5 / +10.6 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +14.5 ps (egress setup at SS) | +11.2 ps (egress hold at FF) |
| Spine's share of a slice's `rst_n` / `wake` | 225 ps at every slice | at most 115.4 / 216.3 ps | at most 137.9 / 190.8 ps |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, one core period | +5.44 ns / +112.0 ps, +3.43 ns, +823.1 ps | +5.49 ns / +137.9 ps, +3.31 ns, +819.9 ps |
| Die area, slice / top | 20,458 / 104,637 (released), 110,400 (column) um2 | 20,457.7 / 104,636.4 um2 | 20,423.7 / 110,224.8 um2 |
| Aspect, width over height | about 1.3 (released), 0.75 to 0.79 (column) | 1.307 | 0.771 |
| Channels between stacked slices | at most 10 um | 6.48 um | 6.48 um |
| Slice utilization, final | 53%, band 50% to 56% | 54.2% | 54.2% |
| IR VDD / VSS, slice / top / sensor pins | 0.7% / 1.8% / 1% | 0.25 / 0.23%, 0.85 / 0.81%, 0.43 / 0.45% | 0.20 / 0.21%, 0.64 / 0.61%, 0.48 / 0.51% |
| SLVT a slice / the spine, engine share | 32% of cells | 168 / 487, 1.22% | 234 / 1,079, 2.08% |
| Leakage at SS, idle, a slice / the spine | none | 0.135 / 0.134 mW | 0.133 / 0.203 mW |
| Engine idle standard-cell power | 1.465 mW | 1.356 mW | 1.495 mW, open |
| The same without the spares | 1.409 mW | 1.350 mW | 1.488 mW, open |
| Engine full load on the workload's event window, idle ratio | idle within 15% | 24.365 mW, 5.6% | 24.015 mW, 6.2% |
| First copy / copies a cycle | 14 cycles / 2.0 | 12 / 2.000 | 12 / 2.000 |
| Egress share, four loaded, both ports ready | 25% each, wait at most 2 cycles | 25%, 2 cycles (RTL, shared) | the same |
| Top hold buffers | at most 492 | 166 | 327 |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.38%, 21.0 um / 3.38%, 23.8 um | 2.67%, 21.2 um / 3.63%, 29.7 um |
| Coverage, lines and branches | 90% | slice 100% and 99.6%, top 99.8% and 99.5% | the same |
| Mutants caught, all and control | 85% and 70% | slice 100% and 95.0%, top 96.7% and 100% | the same |
| Scan shift, four-state reset | every chain, no unknown control output | pass | pass |
| Hand-off read-back at SS, TT and FF | within 18.8 ps of the sign-off | within 2.7 ps | within 3.5 ps |

`ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing). Release 1.5's README gave the slice's control mutants as 100%. The sign-off reports 95.0% in both r33 and r35, over the bar of 70%.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make PRODUCT=column TARGET` | Any target below for the column derivative (`mre_col_slice`, `mre_col_top`) in place of the released engine. Each level's outline, pin edges and SRAM places are in `flow/levels/`. |
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off with the egress share and rate testbenches, the egress share test and the egress power model's traces, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check, then the same for the column derivative with its top placed and checked. This is the test command that CI runs, and a clean clone took about 39 minutes on 3 cores beside other runs (27.7 minutes on 4 cores alone) with it. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make signoff` | All four levels from their sources, the whole sign-off of each with `--record`, slice before top, every own check of both products (the spine's equivalence and the workload window among them) and the egress share test, and the hand-off views with their read-back. |
| `make handoff` | Both levels to GDS and their hand-off views (`doc/integration.rst`, section Hand-off views). |
| `make handoff-readback` | Reads every hand-off view of both levels back in a fresh session at SS, TT and FF against the sign-off. |
| `make eco-trials` | The metal-only trial fix of each level on its routed database, for `signoff run signoff/trial/NAME.toml`. The trials were made on release 1.5's layouts, which release 1.6 kept, and run at commit `e08804b`. They are outside `make signoff` and CI, and were not made on release 1.7's layouts. |
| `make slice-pin-share` | The spine's share of `rst_n` and `wake` at each slice, held within 225 ps of the slice's 250 ps budget. |
| `make workload-window` | Finds the full-load window of the power workload by its own events, for `make idle-power`. |
| `make power-causes` | Threshold, path class, stage and clock tree tables of a build's power (`runs/r28-power-causes.rst`). |
| `make equiv-spine` | Proves the spine's modules equal to release 1.4's, but for the register core and the sensor controller, which are listed as changed with the testbenches that hold them. |
| `make egress-power-model` | The toggle model of the egress data path (`runs/r25-egress-power-bound.rst`). |

Make `build/` a link to a folder outside the checkout to keep results across a clean clone. A stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, resets, power, sizing and the column derivative.
- [doc/interface.rst](doc/interface.rst): ports, descriptor layouts, register map and collision rules.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/verification.rst](doc/verification.rst): testbench runs, equivalence and surviving mutants.
- [doc/integration.rst](doc/integration.rst): chip integration, with the hand-off views, the slice budgets as met, the supply, the sensor, the ECO trials and the column derivative.
- [doc/releases.rst](doc/releases.rst): each release with its commit, run and changes.
- [runs/runs.rst](runs/runs.rst): every run that decided something.

## Status

What each release closed is in `doc/releases.rst`. Open in release 1.6:

- The column engine's idle standard-cell power is 1.495 mW against the bound of 1.465 mW, and 1.488 mW without the spares against 1.409 mW (`signoff/pending`). Its slices draw what the released slices draw. Its spine draws 0.925 mW against 0.781 mW, from the clock tree over a 378 um spine (0.479 against 0.395 mW) and the SLVT cells that the top's recovery keeps whole on every port path. Three attempts are recorded (`runs/r36-column-idle-attempts.rst`): recovering the port paths under the flat run's budgets gives 1.437 mW, which meets the first bound, and 1.429 mW without spares, which misses the second by 20 uW. That change is on main after release 1.6 and is not in its run. Trees of smaller buffers saved 3 to 9 uW more and broke the hold buffer bound.
- The column derivative was not given the ECO trials, which are not repeated for it. Its flow settings that differ from the released levels' are derived from its own runs (`doc/plan.rst`, section Column derivative).
- The released engine's flat run passes with +1.8 ps at SS, on the top's `eg1_ready` inputs, and its slices' egress outputs are the tightest boundary group at +14.5 ps, because release 1.5's recovery used the slack that the slice's own budgets leave there. The column slice keeps 40 ps on its port paths in recovery, and its egress group has +69.7 ps of setup.
- The released spine holds 487 SLVT cells and 166 hold buffers, against 398 and 143 in release 1.4.
- The egress skid banks' clock gate opens at every edge of a saturated port (review row P7); run r28 bounds the saving at 0.864 mW at full load, and the change was not made.
- The ECO trials' benches do not exercise the fixes, and the scan shift check cannot show that the slice trial's gate opens in shift (review rows T1 to T6, with the top trial's cost under register polling).
- The egress rule is release 1.3's: with three slices loaded one slice gets 50% and the others 25% (row C11), a stalled `eg0` can hold copies of two slices (row C13), and while lists end a slice can wait 3 cycles once (`doc/interface.rst`, section Egress share). The share figures are held by the egress share testbench and `tests/cases/egress_share.sh`, which run on the RTL that both products share.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants).
- No window of the locked workload holds the same descriptors at 833 and 941 ps in the sign-off's simulator (`runs/r31-power-window.rst`). `make egress-power-model` runs its benches at the bench's default period and does not match the 833 ps activity.
- The equivalence proof covers the top with `scan_en` at 0, and `make equiv-spine` compares each spine module alone. The four-state reset testbench is locked with a fixed 941 ps clock, and its result is in cycles.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only. The walker channel between the slice's node banks stays empty in both products. SRAM figures are estimates.
