r29: the ECO trials at 833 ps
=============================

Both trial fixes were redesigned for the 1.2 GHz grade and built with ``make eco-trials`` (3 threads) on run r27's routed levels, copied unchanged from r27's build. Each was checked with ``signoff run signoff/trial/NAME.toml --only slack,frozen,electrical -j 3``, each run in a folder of its own. Every figure below comes from those runs on r27's build, not from a new release build. Both trials pass all three checks.

Slice trial
-----------

The trial lets the slice serve a register request that arrives without ``wake``. In r27 an ``or2`` after the enable's OR5 took ``cfg_req`` from behind its port buffer, and the path missed by 67.9 ps. ``cfg_req`` keeps a data port's 400 ps budget, counted from the registers' mean clock arrival, while the root gate's latch closes on the root clock 266 ps earlier and needs 66 ps of setup. The port buffer, which drives eight loads, took 73 ps of what was left.

The gate ORs its enable with its test enable, so the request now takes the test enable alone, from its port through two inverters beside the gate. The port's net must meet an inverter or buffer first. ``scan_en`` moves onto the enable through an ``or2`` after the enable's OR5, which lengthens the paths from ``rst_n`` and ``wake`` by one gate. Those paths keep +48.3 ps at SS in the layout tool. The patched RTL gives ``clock_enable || scan_en`` to the gate's enable and ``cfg_req`` to its test enable to match. Three spares are used, within 3.7 um of their pins' centre. The first inverter's farthest pin is the port buffer's input, 60.3 um away, because the port lies 59 um from the gate. The worst path of ``so_slice_4``::

   0.6987 ^ input external delay
   0.7267 ^ cfg_req (in)                       10.7 fF
   0.7479 v spare_c01_inv_1/Y (INVx1_ASAP7_75t_R)
   0.7648 ^ spare_c01_inv_0/Y (INVx1_ASAP7_75t_R)
   0.7746   data required time (setup 63.4 ps at u_clock_gate.u_cell/SE)
   0.0096   slack (MET)

Other forms were timed first. The request through an inverter and a ``nand2`` with the inverted ``scan_en`` on the test enable left the enable's paths as released but missed by 1.4 ps (``so_slice_1`` and ``so_slice_3``). An ``or2`` read straight from the port gave +6.4 ps (``so_slice_2``) but failed ``electrical`` with ``port_buffers: 1 ports meet logic with no buffer or pad between: cfg_req``. In the layout tool a ``nor2`` and an inverter were 2.9 ps slower than the inverter and ``nand2``, an inverter halfway to the gate 24 ps slower, and a ``buf`` in place of the two inverters 1.7 ps slower.

A registered request does not serve the trial's case. ``cfg_req`` is high for one cycle (the interface specification, section Slice protocol), so a flop that registers it opens the gate one edge after the request is gone. A flop on the gated tree sees no edge while the gate is closed. One on the root clock would be a port register clocked 266 ps ahead of the others, which the sign-off's clock check does not allow, and it would miss hold into the leaves by about the tree's depth.

Top trial
---------

The trial keeps every slice awake while the register core is busy. In r27 an inverter near ``busy_q`` and an ``or2`` beside each wake pin added two gates and up to 150 um of wire to the wake path and missed by 41.8 ps at ``u_slice2``.

Each slice's wake driver is a ``nand2`` of the ingress's and the register core's wake registers. The fix adds the busy level at that ``nand2`` from a copy of ``busy_q``: a spare flop beside the driver takes the next state of ``busy_q`` (its data net, which holds the core's reset), so it holds the same level in the same cycle, and its ``QN`` goes through an ``and2`` into the driver's input on the side whose register stands near it. That is the ingress side for ``u_slice0`` and ``u_slice2`` and the register core's side for ``u_slice1`` and ``u_slice3``, because the far side carries the long wire that the slice's wake budget binds. A spare ``buf`` beside ``busy_q`` repeats the next state for the 120 um up and down the spine. No cycle is added, and the patched RTL is r27's. Nine spares are used, each within 11.0 um of its pins' centre. The fix names every pin through registers and slice pins (``u_ingress.wake_q[0]$_DFF_P_/QN>u_slice0/wake`` finds ``_14894_/A``), so it does not depend on the names that synthesis gave the drivers.

A first form without the repeater left ``busy_q``'s ``AO32x1`` driving all four copies, and ``electrical`` failed with ``slew/func/SS: 6 pins over; worst spare_c01_dff_0/D 0.4112 ns (at most 0.32)`` (``so_top_1``). A form that added the term at the ingress wake registers' data pins missed by 29.3 ps in the layout tool, since those pins are reached from ``in_desc`` with 54 ps to spare.

``make slice-pin-share``'s script, run on ``so_top_3`` and r27's slice sign-off, puts the spine's share of ``wake`` at 230.2, 208.5, 219.2 and 247.8 ps for ``u_slice0`` to ``u_slice3``, against 222.9, 206.7, 211.8 and 245.9 ps for r27's top. Each stays within the 250 ps budget. The unchanged wires next to the new ones carry a few ps more coupling.

Function
--------

Neither fix adds a cycle. Each trial was also checked with ``--only design,bench,equiv,rtl``, in folders of their own. All four checks passed at both levels. ``equiv`` proved each fixed netlist equal to its patched RTL's synthesis and ``rtl`` matched it to the patched RTL, both with ``scan_en`` at 0, and the top's four flops were taken as copies of ``busy_q``. The benches passed on the patched RTL (slice 15 of 15 items, top 16 of 16).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, r27
     - Slice, r29
     - Top, r27
     - Top, r29
   * - Setup at SS, sign-off (ps)
     - -67.9
     - +9.6
     - -41.8
     - +53.6
   * - Hold at FF, sign-off (ps)
     - +10.8
     - +10.8
     - not recorded
     - +11.3
   * - ``frozen`` / ``electrical``
     - pass / pass
     - pass / pass
     - pass / pass
     - pass / pass
   * - Spares, largest distance from their pins' centre (um)
     - 16.6
     - 3.7
     - 24.2
     - 11.0
   * - Farthest pin joined (um)
     - 47.5
     - 60.3
     - 24.2
     - 120.1 (the repeater)
   * - Nets routed again
     - 4
     - 8
     - 15
     - 23

The top's setup at SS equals release 1.4's, since its worst path does not pass the fix. The r27 distances were measured by the earlier form of the stage, which placed a gate at the centre of its sinks and of its inputs' nearest pins.

ECO stage
---------

The stage gained what the fixes needed. A pin can be named as ``FROM>TO``, a net as ``port:NAME``, and a gate can be placed ``near=`` a pin. A gate is placed beside the pins that it drives, so that long wires are driven by the design's cells. Each gate's reach to the farthest pin that it joins is reported beside its distance from the pins' centre (``eco: reach``, ``reports/spare_map.tsv``). The 30 um bound from the pins' centre is unchanged. ``make eco-reach-check`` on r27's slice stopped where r27's did and now also states the farthest pin::

   eco: FAIL gate invert16 (line 18): the nearest free inv spare, spare_c02_inv_0, is 36.7 um from its pins' centre, beyond the plan's 30.0 um, and 36.7 um from its farthest pin (u_clock_gate.u_cell/ENA)
   ECO REACH CHECK PASS: the stage stopped on a gate out of reach and stated its reach to the farthest pin

With the farthest pin taken out of the stage's failure line, the check failed with ``ECO REACH CHECK FAIL: the stage stopped without stating the spare's reach to its farthest pin``.

Not checked
-----------

- Neither trial was signed off whole, and neither was recorded in ``runs/signoff.csv``. Coverage, mutants, gate-level simulation, structure, crossings, clocks, power, IR, routing, DRC and LVS were not run on either fixed layout.
- With ``scan_en`` at 1 the slice's gate opens through the new ``or2``, which no check of this record covers: the equivalence checks hold ``scan_en`` at 0, and the scan shift simulation was not run on the trial.
- The top's four copies of ``busy_q`` have no scan input and no reset, like release 1.3's copies of ``retake_q``, so the scan shift simulation does not cover them. Each copy is clocked from the leaf of the wake register beside it, which adds a load to that leaf.
- Both fixes were built on r27's databases. The slice trial's margin of 9.6 ps rests on the depth of the slice's tree below the root gate, and its ``or2`` takes about 44 ps of the enable's paths from ``rst_n`` and ``wake``, which keep +48.3 ps in the layout tool. The top trial's margin lies in the slack at the slices' wake pins (at least 90.6 ps at SS in the layout tool, 118.5 ps through the fix). A Vt recovery that changes either needs the trials built and checked again.
