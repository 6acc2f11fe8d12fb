# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.2 GHz (833 ps) and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png) ![Routed column derivative: the same engine 1.3 times as tall as wide, egress on the north edge](doc/layout_column.png)

The current release is 1.9, commit `2e699d8`. It keeps release 1.8's RTL and three of its four layouts, and lays out the column top again: its threshold recovery now takes the paths into the slices with 15 ps more setup margin than the rest, where release 1.8 kept them out of recovery whole (`doc/releases.rst`, Release 1.9). Its figures come from run r42 (`runs/r42-release-1-9.rst`), one clean `make signoff` of commit `bfc5045` that built all four levels and gave SIGNOFF PASS at each, and run r41 (`runs/r41-column-idle-trials.rst`) records where the column engine's idle power goes and the trials. Release 1.8 (commit `c4ca3ee`, run r40) stands beside it, and run r39 (`runs/r39-idle-power-causes.rst`) traces release 1.7's figures. SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_col_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**All four levels pass the sign-off at 833 ps**, the lock check included, **but the design is not signed off as a whole**. Run r42 ended with `SIGN-OFF DONE: every step passed or is listed in signoff/pending`. The column engine now draws 1.484 mW idle and 1.478 mW without its spares, within release 1.6's 1.495 and 1.488 mW, but still over the check's own bounds of 1.465 and 1.409 mW, which stand in `signoff/pending` (Status below). Every other own check passed, the engine's idle bounds, the column top's hold bound, the flat runs and the hand-off read-back among them. The release bars on r42's build, run afterwards one level at a time from commit `e65fc7f`, gave SIGNOFF PASS for `mre_slice` (29 passed), `mre_top` (30 passed), `mre_col_slice` (29 passed) and `mre_col_top` (30 passed), the record check included. The bars judge the sign-off's checks only, and the project's own checks stand as `make signoff` left them.

The released engine, releases 1.6 and 1.7 against releases 1.8 and 1.9, whose engine layouts and figures are the same:

| Target | Limit | Release 1.6 (r35) | Release 1.7 (r38) | Releases 1.8 (r40) and 1.9 (r42) |
|---|---|---|---|---|
| Slice, setup SS / hold FF | at least 0 | +15.1 / +13.1 ps | +10.5 / +11.9 ps | +6.7 / +11.2 ps |
| Top, setup SS / hold FF | at least 0 | +14.2 / +11.6 ps | +12.0 / +12.3 ps | +1.4 / +11.1 ps |
| Flat, both modes, setup SS / hold FF | at least 0 | +1.8 / +11.6 ps | +12.1 / +10.8 ps | +1.3 / +11.1 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +14.5 ps (egress setup at SS) | +12.3 ps (configuration outputs, setup at SS) | +1.3 ps (configuration outputs, setup at SS) |
| Spine's share of a slice's `rst_n` / `wake` | 225 ps | at most 115.4 / 216.3 ps | at most 161.4 / 193.0 ps | at most 146.9 / 195.3 ps |
| IR VDD / VSS, slice / top / sensor pins | 0.7% / 1.8% / 1% | 0.25 / 0.23%, 0.85 / 0.81%, 0.43 / 0.45% | 0.22 / 0.22%, 0.82 / 0.78%, 0.44 / 0.45% | 0.22 / 0.22%, 0.82 / 0.78%, 0.43 / 0.45% |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, one core period | +5.44 ns / +112.0 ps, +3.43 ns, +823.1 ps | +5.44 ns / +116.1 ps, +3.71 ns, +819.4 ps | +5.41 ns / +133.5 ps, +3.44 ns, +820.9 ps |
| Engine idle / without spares | 1.465 / 1.409 mW | 1.356 / 1.350 mW | 1.491 / 1.483 mW, open | 1.333 / 1.326 mW |
| Engine full load, idle ratio | 15% | 24.365 mW, 5.6% | 25.303 mW, 5.9% | 25.181 mW, 5.3% |
| SLVT a slice / the spine, engine share | 32% of cells | 168 / 487, 1.22% | 271 / 830, 1.96% | 217 / 82, 0.97% |
| Leakage at SS, idle, a slice / the spine | none | 0.135 / 0.134 mW | 0.150 / 0.158 mW | 0.145 / 0.106 mW |
| Slice utilization, final | 53%, band 50% to 56% | 54.2% | 54.6% | 54.7% |
| Top hold buffers | at most 492 | 166 | 386 | 228 |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.38%, 21.0 um / 3.38%, 23.8 um | 2.96%, 21.0 um / 3.37%, 23.5 um | 2.95%, 21.0 um / 3.25%, 23.7 um |
| Hand-off read-back | within 18.8 ps of the sign-off | within 2.7 ps | within 2.6 ps | within 4.2 ps |

The column derivative against the released engine, both from run r42:

| Target | Limit | Released engine | Column derivative |
|---|---|---|---|
| Core clock | 833 ps | met at both levels | met at both levels |
| Slice, setup SS / hold FF | at least 0 | +6.7 / +11.2 ps | +16.5 / +11.4 ps |
| Top, setup SS / hold FF | at least 0 | +1.4 / +11.1 ps | +10.4 / +10.5 ps |
| Flat, both modes, setup SS / hold FF | at least 0 | +1.3 / +11.1 ps | +10.2 / +2.3 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +1.3 ps (configuration outputs, setup at SS) | +10.2 ps (configuration outputs, setup at SS) |
| Spine's share of a slice's `rst_n` / `wake` | 225 ps at every slice | at most 146.9 / 195.3 ps | at most 123.2 / 173.6 ps |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, one core period | +5.41 ns / +133.5 ps, +3.44 ns, +820.9 ps | +5.49 ns / +205.3 ps, +3.72 ns, +819.4 ps |
| Die area, slice / top | 20,458 / 104,637 (released), 110,400 (column) um2 | 20,457.7 / 104,636.4 um2 | 20,423.7 / 110,224.8 um2 |
| Aspect, width over height | about 1.3 (released), 0.75 to 0.79 (column) | 1.307 | 0.771 |
| Channels between stacked slices | at most 10 um | 6.48 um | 6.48 um |
| Slice utilization, final | 53%, band 50% to 56% | 54.7% | 54.4% |
| IR VDD / VSS, slice / top / sensor pins | 0.7% / 1.8% / 1% | 0.22 / 0.22%, 0.82 / 0.78%, 0.43 / 0.45% | 0.20 / 0.20%, 0.63 / 0.59%, 0.48 / 0.51% |
| SLVT a slice / the spine, engine share | 32% of cells | 217 / 82, 0.97% | 297 / 399, 1.62% |
| Leakage at SS, idle, a slice / the spine | none | 0.145 / 0.106 mW | 0.150 / 0.141 mW |
| Engine idle standard-cell power | 1.465 mW | 1.333 mW | 1.484 mW, open (release 1.6: 1.495 mW, release 1.8: 1.529 mW) |
| The same without the spares | 1.409 mW | 1.326 mW | 1.478 mW, open (release 1.6: 1.488 mW, release 1.8: 1.523 mW) |
| Engine full load on the workload's event window, idle ratio | idle within 15% | 25.181 mW, 5.3% | 24.833 mW, 6.0% |
| First copy / copies a cycle | 14 cycles / 2.0 | 12 / 2.000 | 12 / 2.000 |
| Egress share, four loaded, both ports ready | 25% each, wait at most 2 cycles | 25%, 2 cycles (RTL, shared) | the same |
| Top hold buffers | at most 492 | 228 | 409 |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | 2.95%, 21.0 um / 3.25%, 23.7 um | 2.37%, 21.2 um / 3.16%, 26.9 um |
| Coverage, lines and branches, with every bench | 90% | slice 100% and 99.6%, top 99.8% and 99.5% | the same |
| Mutants caught, all and control, with every bench | 85% and 70% | slice 100% and 100%, top 96.7% and 100% | the same |
| Scan shift, four-state reset | every chain, no unknown control output | pass | pass |
| Hand-off read-back at SS, TT and FF | within 18.8 ps of the sign-off | within 4.2 ps | within 0.8 ps |

Coverage and mutants with every bench come from run r42's sign-off, which runs the collision testbench's 14 runs beside the others, and the function checks of `make ci` on commit `2c589a2` gave the same. The design's own bench alone, which binds at a release, catches 93.3% and 85.0% of the slice's mutants and 93.3% and 95.0% of the top's, and covers 100% and 99.6% of the slice's lines and branches and 99.2% and 99.2% of the top's.

`ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing). Release 1.5's README gave the slice's control mutants as 100%. The sign-off reports 95.0% in both r33 and r35, over the bar of 70%.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make PRODUCT=column TARGET` | Any target below for the column derivative (`mre_col_slice`, `mre_col_top`) in place of the released engine. Each level's outline, pin edges and SRAM places are in `flow/levels/`. |
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off with the egress share, egress rate and collision testbenches, the egress share test and the egress power model's traces, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check, then the same for the column derivative with its top placed and checked. This is the test command that CI runs, and a clean clone of `d04640d` took about 22 minutes with an empty home folder on an otherwise idle machine (28 of 28 passed). |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make signoff` | All four levels from their sources, the whole sign-off of each with `--record`, slice before top, every own check of both products (the spine's equivalence and the workload window among them) and the egress share test, and the hand-off views with their read-back. |
| `make handoff` | Both levels to GDS and their hand-off views (`doc/integration.rst`, section Hand-off views). |
| `make handoff-readback` | Reads every hand-off view of both levels back in a fresh session at SS, TT and FF against the sign-off. |
| `make eco-trials` | The metal-only trial fix of each level on its routed database, for `signoff run signoff/trial/NAME.toml`. The trials were made on release 1.5's layouts, which release 1.6 kept, and run at commit `e08804b`. They are outside `make signoff` and CI, and were not made on the layouts of releases 1.7 to 1.9. |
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

What each release closed is in `doc/releases.rst`. Release 1.9 brings the column engine's idle standard-cell power within release 1.6's figures (1.484 mW and 1.478 mW without the spares, against 1.495 and 1.488 mW), and keeps release 1.8's engine idle bounds and column top hold bound. Open in release 1.9:

- The column engine's idle standard-cell power is 1.484 mW against the check's bound of 1.465 mW, and 1.478 mW without the spares against 1.409 mW (`signoff/pending`). Its slices draw 0.159 mW each against 0.142 mW in release 1.6, with 297 SLVT and 2,301 LVT cells, because their global route reached repair with no end inside its margin and so without the sizing pass that moved thousands of cells to higher thresholds in every earlier slice (run r39). Each slice's clock tree of LVT buffers, 639 of them `BUFx12`, draws 63.6 of its 159.5 uW idle; trees of RVT buffers took the tops to 1,402 and 1,208 hold buffers, and trees of `BUFx4` and `BUFx8` left the column top's input path from `eg0_ready` 46.2 ps short at global route (run r41).
- The engine top's setup slack is +1.4 ps at the sign-off and +1.3 ps in the flat run, on the path from a slice's `cfg_rdata` into the register core's wake flags, where recovery keeps the flow's 10 ps. The column's flat hold is +2.3 ps, on `eg0_desc[251]`.
- A register-port reset within one `reg_clk` period and five `clk` cycles before a group hold ends can find the waiting group write already taken, and it is then performed without `reg_ack` (review row G1, stated in `doc/interface.rst`, section Collisions).
- The metal-only ECO trials were made on release 1.5's layouts and run at commit `e08804b`. They were not made on the layouts of releases 1.7 to 1.9, and the column derivative was never given them. Its flow settings that differ from the released levels' are derived from its own runs (`doc/plan.rst`, section Column derivative).
- The egress skid banks' clock gate opens at every edge of a saturated port (review row P7); run r28 bounds the saving at 0.864 mW at full load, and the change was not made.
- The ECO trials' benches do not exercise the fixes, and the scan shift check cannot show that the slice trial's gate opens in shift (review rows T1 to T6, with the top trial's cost under register polling).
- The egress rule is release 1.3's: with three slices loaded one slice gets 50% and the others 25% (row C11), a stalled `eg0` can hold copies of two slices (row C13), and while lists end a slice can wait 3 cycles once (`doc/interface.rst`, section Egress share). The share figures are held by the egress share testbench and `tests/cases/egress_share.sh`, which run on the RTL that both products share.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants). The collision testbench's hold runs find the commit's cycle by sweeping a stall and rest on the slice's and the spine's queue depths, which the interface does not state (`doc/verification.rst`, section Collision testbench).
- No window of the locked workload holds the same descriptors at 833 and 941 ps in the sign-off's simulator (`runs/r31-power-window.rst`). `make egress-power-model` runs its benches at the bench's default period and does not match the 833 ps activity.
- The equivalence proof covers the top with `scan_en` at 0, and `make equiv-spine` compares each spine module alone and lists the register core and the sensor controller as changed from release 1.4, held by their testbenches rather than proved. The four-state reset testbench is locked with a fixed 941 ps clock, and its result is in cycles.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only. The walker channel between the slice's node banks stays empty in both products. SRAM figures are estimates.
