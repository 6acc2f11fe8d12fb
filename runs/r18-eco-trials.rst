r18: metal-only ECO trials on the spare cells
=============================================

The metal-only ECO stage (``flow/spare_eco.tcl``, with ``flow/slice/spare_eco.tcl`` and ``flow/top/spare_eco.tcl``) was run once at each level on a small change of function, and the fixed layouts were checked with ``signoff run --only``. The slice trial started from the routed slice with spares of record r16 (commit ``f3475d5``). The top with spares did not reach detailed routing in r16, so the top trial started from a scratch copy of release 1.1's routed top into which 13 spare-like cells had been placed in gaps of the fill and routed to their tie cells. That copy is not a build of the project, and the top trial shows the stage and the logic checks only.

Trial changes
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Change (``eco/trial_*/rtl.patch``)
     - Gates of the fix (``eco/trial_*/fix.eco``)
   * - ``mre_slice``
     - The slice's clock gate also opens in a cycle with ``cfg_req`` high, so that the slice serves a register request that arrives without ``wake``.
     - one ``or2`` between the gate's old enable and ``cfg_req_port``
   * - ``mre_top``
     - Every slice's ``wake`` is also high while the register core is busy (``core_busy_level``), not only the addressed slice's.
     - one ``inv`` on ``u_reg_core.busy_q``'s ``QN`` and one ``or2`` at each slice's ``wake`` pin

Neither change can be seen by the locked testbench. The spine raises ``wake`` two cycles before every register request, and the slice unit testbench does the same, so the new term in the slice's enable is never the only one high. A slice with its clock running and no work keeps its state, which the slice unit testbench shows by running most of its tests with ``wake`` held high, so waking idle slices during an access changes only their power.

Mapping and routing
-------------------

The slice's stage found 770 free spares in 22 clusters and took the nearest ``or2``:

.. code-block:: text

   eco: gate request_enable   or2    -> spare_c01_or2_2        OR2x2_ASAP7_75t_R      at (122.80, 70.33) um, 6.0 um from its pins' centre, farthest pin 30.4 um
   eco: cut u_clock_gate.u_cell/ENA from _08402_
   eco: connect u_clock_gate.u_cell/ENA to request_enable
   eco: 4 nets to route again: _08402_ cfg_req_port request_enable spare_c01_tielo
   eco: base layers unchanged, 309003 cells in their places
   eco: 0 router markers after the ECO
   eco: after, setup 8.2 ps at SS, hold 11.3 ps at FF

The farthest pin is the nearest pin of ``cfg_req_port`` (the port buffer's net fans out to the address capture gates at the south end of the register block), 30.4 um from the spare. The antenna check of the stage found no violation. The stage took 22 s with 4 threads.

On the scratch top, the inverter went to the cluster at the register core and each ``or2`` to the cluster nearest its slice's ``wake`` pin and driver, 13.8, 25.1, 28.9 and 27.6 um from their pins' centres. Fourteen nets were routed again with no marker and no antenna violation, and the top's worst setup and hold in the layout tool stayed at +35.0 and +12.1 ps. Those distances come from four scratch clusters, not from the plan's 25 clusters, and say nothing about the top's mix.

Checks
------

.. list-table::
   :header-rows: 1

   * - Run (``--out``)
     - Checks
     - Result
   * - ``build/signoff/eco_slice_logic``
     - frozen, structure, equiv, rtl
     - PASS, 4 of 4 (frozen: 0 cells added, removed, resized or moved, 4 nets rerouted)
   * - ``build/signoff/eco_slice_sim``
     - bench, gatesim
     - PASS, 15 of 15 and 24 of 24 items
   * - ``build/signoff/eco_slice_timing``
     - slack, electrical, routing
     - PASS, 36 of 36, 13 of 13 and 6 of 6 items
   * - ``build/signoff/eco_top_logic_scratch``
     - frozen, structure, equiv, rtl
     - PASS, 4 of 4 (frozen: 0 cells added, removed, resized or moved, 14 nets rerouted)

The logic checks were seen to fail on the unfixed layout. A copy of the slice's trial configuration that names the spares build's own ``final.def`` (``--only rtl,equiv --out build/signoff/eco_slice_unfixed``) failed both, ``rtl`` with ``1636 of 4729 registers' next states differ from the RTL: u_clock_gate.u_cell, ...``, so the passes above rest on the fix.

The frozen check was seen to fail once on a stale start. The first slice run compared the fixed layout with the DEF of release 1.1 instead of the spares build, and ``base_layers`` failed with 120,941 changes, the first of them ``FILLER_0_1760 (FILLER_ASAP7_75t_R gone from 96.12 1.08 R0)``. The make rule now copies the start DEF in the same step as the ECO, so that the two always match.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slice before (r16)
     - Slice after
     - Top before (r15)
     - Top after (scratch)
   * - setup at SS, layout tool
     - +49.3
     - +8.2
     - +35.0
     - +35.0
   * - hold at FF, layout tool
     - +11.3
     - +11.3
     - +12.1
     - +12.1
   * - setup at SS, sign-off
     - +52.6
     - +14.0
     - +16.8
     - not run
   * - hold at FF, sign-off
     - +11.2
     - +11.2
     - +11.7
     - not run

The slice's worst path before and after ends at the enable of its clock gate, whose clock arrives about 290 ps before the registers' and which needs 50 ps of setup. Before the fix it started at ``rst_n`` with +52.6 ps. After it, the path from ``wake`` passes the old OR5 and OR2x6 and then the spare ``OR2x2_ASAP7_75t_R`` (43 ps at SS with its wire), and ends at +14.0 ps. The next path, into the window SRAM, has +66.2 ps. Hold did not move, since its worst path is the scan hop inside ``u_lookup`` of r16.

The stage seen to fail
----------------------

``make eco-reach-check`` runs the slice's stage on ``tests/cases/spare_eco_out_of_reach.eco``, which asks for 28 inverters on the clock gate's enable net. The first 20 fit in the five clusters within reach, and the stage stopped on the 21st with exit 1:

.. code-block:: text

   eco: gate invert19         inv    -> spare_c21_inv_3        INVx1_ASAP7_75t_R      at (145.66, 65.47) um, 29.1 um from its pins' centre, farthest pin 29.1 um
   eco: FAIL gate invert20 (line 22): the nearest free inv spare, spare_c00_inv_3, is 33.7 um away, beyond the plan's 30.0 um
   ECO REACH CHECK PASS: the stage stopped on a gate out of reach

Findings for the plan
---------------------

- The mix served the slice's fix with the nearest cluster, 6 um away. The distance bound held.
- A spare in the path to the slice's clock gate costs about 40 ps there, because the gate's clock is early and the RVT ``OR2x2`` is slow. The slice keeps +14.0 ps after this fix, so a second gate in the same path would not fit. The plan should say that an enable of the slice's clock gate can take one spare gate, or give the clusters near the gate (``c01``, ``c03``) a faster ``or2``.
- Registers drive only ``QN`` in the netlist, so a fix that reads a register's true value needs an inverter first. The top's trial took one for four gates. The four inverters of each cluster cover that.
- The plan bounds the distance from a cell to a cluster (22 um placed, 25 um stated), but not from a fixed gate to its spare. The stage uses 30 um. The plan should state that figure.

On the layouts of r19
---------------------

Both trials were made again with ``make eco-trial-slice`` and ``make eco-trial-top`` on the routed layouts of run r19 (spares placed at global route), with 4 threads. Neither was signed off.

.. code-block:: text

   eco: gate request_enable   or2    -> spare_c02_or2_0        OR2x2_ASAP7_75t_R      at (124.79, 52.24) um, 8.5 um from its pins' centre, farthest pin 28.1 um
   eco: 0 router markers after the ECO
   eco: after, setup 10.8 ps at SS, hold 14.5 ps at FF

   eco: gate core_busy        inv    -> spare_c00_inv_1        INVx2_ASAP7_75t_R      at (156.71, 153.50) um, 7.4 um from its pins' centre, farthest pin 7.4 um
   eco: gate wake0            or2    -> spare_c12_or2_0        OR2x4_ASAP7_75t_R      at (157.90, 23.09) um, 14.9 um from its pins' centre, farthest pin 14.9 um
   eco: gate wake1            or2    -> spare_c17_or2_0        OR2x4_ASAP7_75t_R      at (174.20, 189.94) um, 24.2 um from its pins' centre, farthest pin 24.2 um
   eco: gate wake2            or2    -> spare_c16_or2_1        OR2x4_ASAP7_75t_R      at (199.37, 42.52) um, 18.9 um from its pins' centre, farthest pin 18.9 um
   eco: gate wake3            or2    -> spare_c09_or2_1        OR2x4_ASAP7_75t_R      at (205.69, 178.06) um, 11.8 um from its pins' centre, farthest pin 11.8 um
   eco: 0 router markers after the ECO
   eco: after: setup 34.6 ps at SS, hold 12.4 ps at FF

Before the fixes the layout tool read +35.8 / +14.5 ps (slice) and +34.7 / +12.4 ps (top) at the end of r19's flows. ``make eco-reach-check`` on r19's slice stopped on the 19th inverter (``spare_c16_inv_2``, 30.1 um away) and passed.

Not checked
-----------

- The whole sign-off of both trials on r19's layouts, with ``frozen``.
- The whole sign-off of either fixed layout, with coverage, mutants, crossings, power, IR, DRC and LVS. Neither trial's new term can be seen by the benches, so a mutant that removes it is likely to survive.
- The frozen check's ``pins`` and ``outline`` items are the only guard on the slice's pins in this record.
