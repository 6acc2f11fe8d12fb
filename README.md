# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C, hold also at FF.

![Routed top level: four slices left and right of the spine, the sensor at its center](doc/layout.png)

The figures below come from run r09 (`runs/r09-clean-signoff.rst`), one `make signoff` from a clean checkout of commit `676b81a` with an empty build folder: both levels from their sources to GDS, the whole sign-off of each level with its figures recorded, every own check, and the hand-off views. SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

```
SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

**Both levels are signed off**, and every own check passed in the same run. The lock check had nothing to compare in the clean clone outside the project's folder, and `signoff lock` in the project passes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1.0625 GHz at SS, slice | setup slack at least 0 | +46.8 ps (hold at FF +12.2 ps) | r09 |
| Core clock 1.0625 GHz at SS, top | setup slack at least 0 | +10.1 ps (hold at FF +8.4 ps) | r09 |
| Flat timing across both levels, func and shift at SS and FF | no negative slack | +6.8 ps setup (func SS, a scan input into `u_slice3`), +8.5 ps hold (FF) | r09 |
| Slice port budgets in the flat run | no negative slack at any port group | every group met, tightest functional one +22.0 ps (egress hold at FF), table in `doc/integration.rst` | r09 |
| Sensor interface in the flat run | REQ 1 ns setup, reading 2.5 ns after the edge, alarm within one period | REQ +6.27 ns setup and +55.2 ps hold, DATA and DONE at least +4.60 ns, ALARM +925.9 ps against 941 ps | r09 |
| Router and DRC markers | none | 0 and 0 at both levels | r09 |
| Static IR, slice | 0.7% | 0.22% on each rail, fed at the top's M7 crossings | r09 |
| Static IR, top | 1.8% | 0.84% VDD, 0.80% VSS | r09 |
| Static IR, engine (slice and top added) | 2.5% | 1.06% VDD, 1.02% VSS | r09 |
| IR at the sensor's supply pins | 1% | 0.44% VDD, 0.45% VSS | r09 |
| Idle standard-cell power | at most 15% of full load | 9.8% over the engine (each slice 3.3%, the spine 30.4%) | r09 |
| Egress throughput | 2.0 copies a cycle | 2.000 | r09 |
| First copy | within 14 cycles | 11 cycles | r09 |
| SLVT share | at most 32% of cells | 3.5% of the engine, at most 4.1% at one level | r09 |
| Slice outline | 20,458 um2 | 20,457.7 um2 (150.336 x 136.080 um) | r09 |
| Top outline | 104,637 um2 | 104,636.3 um2 (369.792 x 282.960 um), aspect 1.307 | r09 |
| Slice utilization | 53% on the final layout | 53.5% | r09 |
| Channel between slices | at most 10 um | 6.48 um | r01 |
| Slice cells, placed | about 26,000 | 17,640 | r09 |
| Spine cells, placed | about 16,000 | 19,200 (with 984 hold buffers) | r09 |
| Engine cells, placed | about 120,000 | 89,760 (four slices and the spine) | r09 |
| Coverage, lines and branches | 90% | 100% and 99.6% slice, 99.8% and 99.5% top | r09 |
| Mutants caught, all and control | 85% and 70% | 100% and 95% slice (one counted by a hung run), 90% and 95% top; with the tests of r10, 100% and 100% slice, 96.7% and 100% top | r09, r10 |
| Scan shift through every chain | all bits | 8 slice chains of 591 flops, 37 top chains | r09 |

The slice moves most with the number of lists it walks at once (`ACTIVE_LISTS` in `rtl/mre_pkg.sv`). That number stands at 6, the top of its accepted range of 2 to 6 and the value that comes nearest the slice's 26,000-cell estimate (r01 counted both 4 and 6), so the engine stays below 120,000 cells. No logic was added to reach a size. The spine is above its estimate by its hold, port and repair buffers (13,367 cells after synthesis).

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make handoff` | Both levels to GDS and their hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and the SDC of each mode. |
| `make handoff-readback` | Reads every hand-off view back in a fresh session. |
| `make signoff` | Every level from its sources, the whole sign-off of each level in turn with `--record`, every own check (flat timing, scan shift, four-state reset, sensor-pin drop, idle power, SLVT share, floorplan), and the hand-off views with their read-back. |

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

Closed: the specification and interface, the protocol models (`make model` passes, and each weakened bypass fails), the reference model, the RTL of both levels at full size (frozen at `decbcd9`), the testbench (twelve runs) and the slice unit testbench, both levels routed to GDS and signed off (SIGNOFF PASS at both, r09), flat timing across both levels, the slice budgets as met, scan shift, the four-state reset check, the sensor-pin drop, the idle power ratio, the SLVT share and the hand-off views, read back in a fresh session. `signoff/pending` is empty.

Open:

- The top's setup margin in `func` rests on a scan input: `scan_in[31]` into `u_slice3` has +10.1 ps at the top and +6.8 ps flat, because `func` times the scan inputs at the core's 425 ps input budget. The functional paths have at least +44.8 ps.
- One mutant of the top's draw survives, the access term of a slice's `busy`, which no input at the top's ports can show (`doc/verification.rst`, section Surviving mutants). The slice unit testbench catches it at the slice's ports. The tests that catch the other survivors of r09 came after release 1.0 and were judged by the function checks alone (r10), not by a whole run.
- Egress turns are specified and checked only while one port is stalled. The interface gives no bound for both ports ready.
- The walker channel between the slice's node banks stays empty (the banks are wired across it, and timing is met).
- SRAM timing, power and drop rest on typical-only views and are estimates.

## Release 1.0

Release 1.0 is commit `669c7cf`, tagged `v1.0`. Its figures come from run r09, the clean `make signoff` of commit `676b81a`, and the commits between the two change only documents and run records. The testbench checks of r10 came after it. What is signed off: both levels, `mre_slice` and `mre_top`, with SIGNOFF PASS in one run, and every own check. What stays open is listed under Status above, and none of it is a sign-off item.

The release bars were applied to the same build afterwards, one level at a time (`signoff run signoff/LEVEL.toml --release`), since they refuse a run that records its figures:

```
SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
```
