# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The current release is 1.2, commit `32cfa77`. Its figures come from run r22 (`runs/r22-spine-power-recovered.rst`), one clean `make signoff` of commit `204d797`, and release 1.1's from run r15 (commit `c56004d`). Earlier releases are in [doc/releases.rst](doc/releases.rst). SRAM timing, power and drop rest on typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off**, the lock check included. Both ECO trials are signed off whole with `frozen`, every own check passed and `signoff/pending` is empty. The release bars on r22's build gave SIGNOFF PASS for `mre_slice` (29 passed) and `mre_top` (30 passed).

| Target | Limit | Release 1.1 (r15) | Release 1.2 (r22) |
|---|---|---|---|
| Slice, setup SS / hold FF | at least 0 and r15's | +46.8 / +12.2 ps | +47.4 / +13.9 ps |
| Top, setup SS / hold FF | at least 0 and r15's | +16.8 / +11.7 ps | +36.1 / +13.3 ps |
| Flat, both modes, setup SS / hold FF | at least 0 and r15's | +13.3 / +11.7 ps | +24.0 / +13.4 ps |
| Slice port budgets, flat, tightest functional | at least 0 | +24.9 ps | +28.1 ps (egress hold at FF) |
| Sensor slack, flat: REQ setup / hold, DATA and DONE, ALARM | 1 ns setup, 2.5 ns, 941 ps | +6.38 ns / +48.0 ps, +4.26 ns, +929.8 ps | +6.28 ns / +53.0 ps, +4.58 ns, +930.9 ps |
| Router and DRC markers | none | 0 and 0 | 0 and 0 |
| IR VDD / VSS, slice | 0.7% | 0.22 / 0.22% | the same |
| IR VDD / VSS, top | 1.8% | 0.84 / 0.80% | the same |
| IR VDD / VSS, both levels added | 2.5% | 1.06 / 1.02% | the same |
| IR VDD / VSS, sensor pins | 1% | 0.43 / 0.45% | the same |
| Idle standard-cell power, engine (a slice, spine) | 15% of full load (engine, spine) | 5.1% (3.3%, 13.1%) | 4.9% (3.3%, 12.2%) |
| Engine standard-cell power, idle / full load | 1.465 / 29.78 mW | 1.409 / 27.73 mW | 1.355 / 27.621 mW |
| The same without the spares | r15's plus the spares' 6.7 uW | no spares | 1.3480 / 27.6139 mW |
| Egress throughput | 2.0 copies a cycle | 2.000 | 2.000 |
| First copy | within 14 cycles | 12 cycles | 12 cycles |
| SLVT share, engine (worst level) | 32% of cells | 3.3% (3.34%) | 2.71% (3.18%, slice) |
| Slice / top outline | 20,458 / 104,637 um2, unchanged | 20,457.7 / 104,636.3 um2, aspect 1.307 | the same |
| Slice utilization, final | 53%, check's band 50% to 56% | 53.5% | 54.0% |
| Channel between slices | 10 um | 6.48 um (r01) | the same |
| Spare cells, slice / spine | 2% to 4% of cell area, within 30 um | none | 2.68%, 20.9 um / 3.05%, 24.1 um |
| ECO trials with `frozen` | both levels signed off | no ECO stage | both |
| Placed cells, slice | about 26,000 | 17,640 | 18,376 (740 spares) |
| Placed cells, spine (hold buffers) | about 16,000, 18,000 at most (492) | 17,095 (178) | 17,702 (56) |
| Placed cells, engine | about 120,000 | 87,655 | 91,206 |
| Hand-off read-back | within 18.8 ps of the sign-off | met (func) | within 0.9 ps at SS, TT and FF |
| Coverage, lines and branches | 90% | slice 100% and 99.6%, top 99.8% and 99.5% | the same |
| Mutants caught, all and control | 85% and 70% | slice 100% and 100%, top 96.7% and 100% | the same |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | the same |

`ACTIVE_LISTS` is 6, the value nearest the slice's estimate, and no logic was added to reach a size (`doc/plan.rst`, section Sizing). The spine's port and repair buffers take it above its estimate.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make handoff` | Both levels to GDS and their hand-off views (`doc/integration.rst`, section Hand-off views). |
| `make handoff-readback` | Reads every hand-off view back in a fresh session at SS, TT and FF against the sign-off. |
| `make signoff` | Every level from its sources, the whole sign-off of each level with `--record`, the metal-only ECO trial of each level, signed off whole, every own check (clock insertion and spare power included) and the hand-off views with their read-back. |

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
- One mutant of the top's draw survives, the access term of a slice's `busy`, which only the slice unit testbench can catch (`doc/verification.rst`, section Surviving mutants).
- With both egress ports ready, port 0 favours the slice it took last, which then sends 50% of the copies (`doc/interface.rst`, section Egress share). Its fix is left to the next release, and the RTL is unchanged (`doc/design_review.rst`, row C10).
- The equivalence proof of release 1.1 covers the five spine modules one by one with `scan_en` at 0, not the whole top. The wiring of `scan_en` rests on the testbench and the scan shift check.
- Every corner's SPEF is the same extraction, so the read-back cannot detect a wrong corner's SPEF, and each LEF is checked for its outline and pins only.
- The slice ECO trial's fix leaves +18.6 ps of setup (`doc/integration.rst`, section Metal-only ECO).
- The walker channel between the slice's node banks stays empty, since timing is met with the banks wired across it.
