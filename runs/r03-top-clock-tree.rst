r03: top clock tree on the slice's hand-off views
=================================================

The top now reads the routed slice's hand-off views (``build/mre_slice/handoff/``: LEF, Liberty for each corner written one corner a session without the driving cell, and GDS) in place of the placed slice's abstract. ``make cts-top`` runs the whole top flow from synthesis to the tree (``10_cts``). The placed WNS with ideal clocks went from +66.3 ps on the abstract to +59.8 ps on the hand-off views.

The slice view carries its clock-pin insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. Their mean at the sharpest slew is 260.8 ps at SS and 147.8 ps at FF.

Slice branch
------------

The tree builder would put the four slice clock pins on a macro tree of their own, and the slices' flops would then be clocked late against the spine's. The tree script takes the four pins off ``clk``, builds the spine's trees, and hangs the slices on a branch of their own: one root buffer below the sensor's keep-out, one buffer in each column beside the sensor, and one buffer at each slice pin. The branch is mirrored about the spine's axis, so the four pins see the same wire. The spine's registers and the slices' flops (pin arrival plus the view's insertion delay) are then balanced at SS by delay buffers on whichever side is earlier.

::

   cts: before balance, spine flops 280.2 ps, slice flops 447.4 ps at SS
   cts: delay stage 6, spine flops 443.7 ps, slice flops 446.7 ps at SS
   cts: balance fast spine flops 249.2 ps, slice pins 113.5 ps, slice flops 261.2 ps
   cts: slice clock pins slow spread 2.1 ps

Six delay buffers went in front of the spine's tree. The slices' own tree is longer than the spine's, so the spine's registers wait for it. These lines are from the second layout of ``r03-top-route``, with the port buffers. The first layout needed four.

Sensor clock latency
--------------------

The first tree repaired 1,041 hold buffers in functional mode and ended at -375 ps of setup. The failing paths ran from ``u_slice2/cfg_ack`` into ``u_reg_core.cmd_rdata``, with 14 hold buffers on a gate that they share with the sensor's reading:

::

   Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reg_core.cmd_rdata[6]$_DFFE_PP_
     1    0.6   15.1   40.8 1244.9 v hold4056/Y (BUFx4_ASAP7_75t_R)
   ...
                              -375.3   slack (VIOLATED)

The layout tool's timer puts the latency of ``sns_clk`` (through the divider and the clock mux) at the mux output, 549 to 644 ps at SS, but leaves it out of the paths behind it, whose clock network delay read 21 ps. OpenROAD's timer, which the sign-off uses, read 647 to 768 ps on the same DEF. The hold repair therefore padded every path from ``sns_clk`` into ``clk`` by about 500 ps. The flow now measures the latency at the mux output and sets it as the clock's source latency, from the slow corner for setup repair and reports and from the fast corner for hold repair. Shift mode is read with the functional mode's sensor clock and mux arc taken back. The table is from the first layout.

.. list-table::
   :header-rows: 1

   * - Figure (first layout)
     - Without the sensor latency
     - With it
   * - setup after repair at SS (ps)
     - -375.3
     - -8.4
   * - hold at FF (ps)
     - +10.0
     - +10.0
   * - hold buffers, functional and shift
     - 1,045 and 234
     - 1,051 and 234

The setup misses that remain at the tree (-5.8 ps on the second layout) are slice scan outputs of the east slices (``scan_out[17]`` to ``[19]`` and ``[31]`` on the first layout), which cross the die to the west edge within the functional output budget. Global routing repair met them.

Clocks after the tree
---------------------

Figures from ``make cts-top`` on placement estimates, for the second layout. The spread at the slice pins is the difference between the earliest and latest of the four.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``clk``, spine
     - 5,924
     - 443.6
     - 31.1
     - 249.2
     - 26.0
   * - ``clk``, slice pins
     - 4
     - 185.8
     - 2.1
     - 113.5
     - 2.1
   * - ``reg_clk``
     - 89
     - 207.7
     - 14.6
     - 123.6
     - 6.8
   * - ``sns_clk``
     - 16
     - 656.2
     - 33.4
     - 360.4
     - 18.8

``sns_clk`` has 16 registers behind the clock mux and an inverter, and the tree builder left them on gates. Each net from a gate to register clock pins now gets a buffer (three nets). Its insertion counts from the edge of ``clk`` at the port, through the divider and the mux.

Weaknesses
----------

The spine's tree is delayed by about 100 ps to meet the slices' own insertion, so the clock's whole insertion at SS is about 440 ps, and every crossing between the spine and the sensor clock carries that much more on-chip variation than a short tree would. The slice views are the routed slice's, so the balance holds only as long as the slice's tree stays as it is.
