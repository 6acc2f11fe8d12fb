r03: first whole sign-off of the routed top
===========================================

The routed top of ``r03-top-route`` (second layout, with the port buffers) was signed off in whole once, with ``signoff run signoff/mre_top.toml -j 8`` on 8 pinned cores, in about 17 minutes, most of them in drc and mutants. A timing run (``--only slack,electrical,clocks,sdc,constrained,exceptions``) on the first layout came before it. The slices are read from the slice's hand-off views (``build/mre_slice/handoff/``), and the top is not signed off.

::

   SIGNOFF FAIL mre_top (not signed off): 21 passed; failed: gatesim, structure, crossings, routing, power, ir, levels, record; open: sdc; not applicable: frozen, antenna, rebuilt, faults

Placement, macros, grid, LVS and DRC (0 markers beyond the 101,763 in rules that stock blocks break too) passed, so the power grid reaches every slice and the sensor. Slack, electrical, clocks, corners, constrained and exceptions passed in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional at SS (ns)
     - 0.038
   * - hold slack, functional and shift at FF (ns)
     - 0.014
   * - clock arrival at SS: ``clk``, ``reg_clk``, ``sns_clk`` (ns)
     - 0.432, 0.188, 0.641
   * - clock arrival at FF: ``clk``, ``reg_clk``, ``sns_clk`` (ns)
     - 0.240, 0.110, 0.351
   * - clock skew (ns)
     - 0.077
   * - port skew (ns)
     - 0.021
   * - router violations
     - 46
   * - placed spine cells, synthesized cells
     - 21,094 and 13,327
   * - cells of both levels
     - 65,644
   * - wire length (um)
     - 346,908

Failing items
-------------

routing. ``rules/Metal_Spacing/M4`` (32) and ``rules/Short/M5`` (14), all at the sensor's signal pins, as ``r03-top-route`` explains. The sensor LEF's M4 obstruction must stop 0.072 um from each pin, not 0.048 um. A scratch route with that change had no marker.

power and ir. Both stopped before running:

::

   error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

The top's limits give each SRAM 2 mW, but the SRAMs lie inside the hardened slices and are no macros of the top's layout, whose macros are the slices and the sensor. No drop was computed, so ``ir/VDD.voltage.csv`` does not exist and the sensor-pin drop script has nothing to read. The SRAMs' power belongs to the slice's own run, which the top takes for each slice by default.

gatesim. All 24 runs (12 tests on the synthesized and on the final netlist) stop at time 0 on the walker's assertion inside a slice:

::

   [0] %Error: mre_slice_walker.sv:285: Assertion failed in mre_tb.dut.u_u_slice2.u_walker: 'assert' failed.

The slices run as RTL under the spine's netlist, which starts from random values, so a slice can see its ``rst_n`` high with a random pending count before the first reset edge. The same tests pass on the RTL (bench, 16 of 16).

structure. ``unread_input``: 126 inputs are not read (``in_desc[130]`` to ``in_desc[255]``), which the configuration does not list under ``[[allow]]``.

crossings. ``unlisted/func``: 91 crossings have no ``[[crossing]]`` entry, among them both reset synchronisers, the register port's request, done and busy synchronisers, the sensor alarm, and the held address, write data and read data of the register handshake.

levels. The slice's own whole run says FAIL and is older than the last change to ``rtl/slice/mre_slice_walker.sv``. This was expected, since the slice has not had a passing whole run on the present RTL and GDS.

record. ``runs/signoff.csv`` has no row for ``mre_top``, because no run was made with ``--record``.

sdc. ``no_help/func`` and ``no_help/shift`` on ``u_sensor/ALARM`` stay open, as listed in ``signoff/pending``.

Not run
-------

No flat timing across both levels was run, and the slices are timed by their Liberty views, whose SRAM paths rest on typical-only views, so every path through a slice is an estimate. The drop at the sensor's supply pins and the top's IR drop are unknown until the power check runs. The whole run was made once; none of the fixes above has been through a second one.
