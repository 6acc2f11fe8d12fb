# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C.

![Routed top level](doc/layout.png)

The figures below come from the whole sign-off runs of both levels recorded in run r06 (`runs/r06-signoff-both-levels.rst`, figures in `runs/signoff.csv`) on the RTL frozen at commit `decbcd9`, and from the project's own checks in runs r04 and r05. **`mre_slice` is signed off (SIGNOFF PASS). `mre_top` is not signed off**: its whole run says SIGNOFF OPEN, with three items open on faults of the sign-off command (`signoff/pending`), for which the project's own checks stand in. SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1.0625 GHz at SS, slice | setup slack at least 0 | +46.8 ps (hold at FF +12.2 ps) | r06 |
| Core clock 1.0625 GHz at SS, top | setup slack at least 0 | +4.9 ps (hold at FF +13.0 ps) | r06 |
| Flat timing across both levels | no negative slack, SS and FF, both modes | +32.5 ps setup, +10.8 ps hold (layout before r05's grid) | r04 |
| Router and DRC markers | none | 0 and 0 at both levels | r06 |
| Static IR, slice | 0.7% | 0.22% on each rail, fed at the top's M7 crossings | r06 |
| Static IR, top | 1.8% | 0.84% VDD, 0.80% VSS (own run of the sign-off's check) | r05 |
| IR at the sensor's supply pins | 1% | 0.44% VDD, 0.45% VSS | r05 |
| Idle standard-cell power | at most 15% of full load | 10.0% over the engine | r04 |
| Egress throughput | 2.0 copies a cycle | 2.000 | r06 |
| First copy | within 14 cycles | 11 cycles | r06 |
| SLVT share | at most 32% of cells | 3.6% of the engine | r04 |
| Slice utilization | 53% on the final layout | 53.5% | r06 |
| Channel between slices | at most 10 um | 6.48 um | r01 |
| Die aspect | about 1.3 | 1.307 (369.8 x 283.0 um) | r01 |
| Slice cells, placed | about 26,000 | 17,640 (`ACTIVE_LISTS` = 6, the nearest accepted value) | r06 |
| Spine cells, placed | about 16,000 | 21,122 (with 2,845 hold buffers) | r06 |
| Coverage, lines and branches | 90% | 100% and 99.6% slice, 99.8% and 99.5% top | r06 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% slice, 90% and 95% top | r06 |
| Scan shift through every chain | all bits | 8 slice chains of 591, 37 top chains | r04 |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off, the slice through global placement with its equivalence check and on to its hand-off views, the top's synthesis, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make handoff-slice`, `make gds-top handoff-top` | Each level to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC). |
| `make signoff` | Every level from its sources, the whole sign-off of each level in turn, and every own check (flat timing, scan shift, reset, sensor-pin drop, idle power, SLVT share, floorplan). |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. A stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan, clocking, resets, power and sizing.
- [doc/interface.rst](doc/interface.rst): ports, descriptor layouts, register map and collision rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/verification.rst](doc/verification.rst): the testbench's runs.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): every run that decided something.

## Status

Closed: the specification and interface, the protocol models (`make model` passes, and each weakened bypass fails), the reference model, the RTL of both levels at full size (frozen at `decbcd9`), the testbench (twelve runs), both levels routed to GDS, the slice's sign-off (SIGNOFF PASS), flat timing, scan shift, the four-state reset check, the sensor-pin drop, the idle power ratio and the SLVT share.

Open, each in `signoff/pending` with its reason and the check that stands in:

- `mre_top:power` and `mre_top:ir`: the locked limits give 2 mW for each fakeram at the top, where the SRAMs lie only inside the hardened slices, and the sign-off's power check stops on them. `make top-power` runs the same checks on a configuration copy without those entries.
- `mre_top:sdc:no_help`: the input delay that starts the asynchronous sensor alarm's paths at `u_sensor/ALARM` is read as hiding paths, though no timing arc reaches that pin. `scripts/check_alarm_arc.py` stands in.

The top's setup margin is small (+4.9 ps), and the flat timing figure in r04 predates r05's grid change.
