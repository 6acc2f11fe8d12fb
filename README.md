# Moundbuilder-MRE

Moundbuilder-MRE is the multicast IPsec replication engine of a carrier router chip. It takes one 256-bit packet descriptor a cycle from the forwarding pipeline, checks the sender's anti-replay window, walks the group's receiver list and sends one 256-bit copy descriptor for each receiver on two egress ports, with the receiver's outer IPv6 header built from a template. It is a spine and four copies of one hardened slice (`mre_slice`, eight SRAMs each) with an on-die temperature sensor at the spine's center, built in ASAP7 for 1.0625 GHz and signed off at SS, 0.63 V, 100 C.

![Placed top level](doc/layout.png)

The figures below come from commit `bee78fb` (run r01 in `runs/`) unless the row says otherwise. The design is **not signed off**: it has been placed at both levels, and no clock tree, routing or whole sign-off run has been made yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice, placed | 941 ps, WNS at least -47 ps at placement | +82.3 ps (ideal clocks) | r01 |
| Core clock at SS, top, placed | 941 ps, WNS at least -47 ps at placement | +66.3 ps (ideal clocks) | r01 |
| Slice cells, placed | about 26,000 | 13,710 (`ACTIVE_LISTS` = 6) | r01 |
| Spine cells, placed | about 16,000 | 15,891 | r01 |
| Slice utilization | 53% on the final layout | 51.1% placed | r01 |
| Channel between slices | at most 10 um | 6.48 um | r01 |
| Die aspect | about 1.3 | 1.307 (369.8 x 283.0 um) | r01 |
| SLVT share | at most 32% of cells | 8.2% slice, 2.4% spine, placed | r01 |
| Global-route overflow | none | 0 at both levels | r01 |
| Egress throughput | 2.0 copies a cycle | not yet measured by the top testbench | |
| First copy | within 14 cycles | not yet measured by the top testbench | |
| Static IR, sensor pins, idle power ratio, flat timing | 2.5% and 1%, 15%, met | not run | |

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, testbench, coverage and mutants through the sign-off, the slice through global placement with its equivalence check, the early sign-off of both levels and the floorplan check. This is the test command that CI runs. |
| `make test` | The reference model's tests. |
| `make model` | The Murphi models of the anti-replay protocol (outside CI). |
| `make place-slice`, `make slice-abstract`, `make top-place` | The layout of each level through detailed placement. |
| `make signoff` | Every level from a clean build, and the sign-off. |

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

Closed: the specification and interface, the protocol models (`make model` passes, and each weakened bypass fails), the reference model, the RTL of both levels at full size, and placement of both levels on their designed floorplans.

Open: the top-level testbench's results, the clock trees, routing, GDS and the whole sign-off of both levels, flat timing, IR drop at the sensor pins, the idle power ratio, the scan shift simulation and the four-state reset simulation. `signoff/pending` lists every sign-off item that is known to fail, with its reason.
