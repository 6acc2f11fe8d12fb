r11: where the spine's idle power and hold buffers go
=====================================================

Release 1.0 was rebuilt from commit ``f3da3c2`` (its design and layout scripts are those of ``v1.0``; only tests follow it) on an empty build with 8 threads. The rebuild reproduced r09: 19,200 placed spine cells, 984 hold buffers, and in ``make idle-power`` the same 7.197 mW of full-load and 2.191 mW of idle standard-cell power for the top's own cells (30.4%), 5.647 and 0.184 mW for a slice. The two tables below were taken from that build before any RTL change, and they are the reason for the changes of release 1.1.

Power by kind and unit
----------------------

``scripts/spine_power.py`` sums the instance table of the sign-off's power check (``power/instances.tsv``) in the two windows of ``make idle-power``: load from 33,345 to 36,171 ns and idle from 46,405 to 48,289 ns of the workload run. Cells are sorted by kind from their names and masters. Combinational cells carry no unit in the flat netlist, so only registers and clock gates are split by unit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Idle (mW)
     - Load (mW)
     - Share of idle
   * - clock tree buffers
     - 825
     - 1.313
     - 2.293
     - 59.9%
   * - clock gates inferred by synthesis
     - 724
     - 0.220
     - 0.455
     - 10.1%
   * - registers, all units
     - 6,029
     - 0.284
     - 2.089
     - 13.0%
   * - hold buffers
     - 984
     - 0.139
     - 0.029
     - 6.3%
   * - repair buffers
     - 3,088
     - 0.098
     - 1.009
     - 4.5%
   * - port buffers
     - 619
     - 0.088
     - 0.308
     - 4.0%
   * - combinational logic
     - 6,627
     - 0.048
     - 1.012
     - 2.2%
   * - scan enable tree
     - 304
     - 0.002
     - 0.002
     - 0.1%
   * - total
     -
     - 2.191
     - 7.197
     - 30.4%

.. list-table:: Registers by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Idle (mW)
     - Load (mW)
   * - register core
     - 164
     - 0.091
     - 0.094
   * - ingress
     - 548
     - 0.062
     - 0.160
   * - sensor interface
     - 30
     - 0.019
     - 0.019
   * - reset
     - 18
     - 0.017
     - 0.017
   * - return paths 0 to 3
     - 4 x 1,033
     - 0.013 to 0.014 each
     - 0.145 to 0.413
   * - egress ports 0 and 1
     - 2 x 523
     - 0.014 each
     - 0.395 and 0.530
   * - register front end (``reg_clk``)
     - 87
     - 0.008
     - 0.008
   * - egress arbiter
     - 4
     - 0.004
     - 0.007

The clock network draws 70% of the spine's idle power. The RTL has no clock gate, so synthesis gated every register group of eight or more flops with an enable on its own (724 gates of ``ICGx1``), and each of those gates is a sink of the core clock's tree. The tree therefore reaches 724 gates and every free-running register in every idle cycle, through 825 buffers. The registers behind the inferred gates draw little in idle (0.014 mW for each return path, mostly leakage), but the register core's 164 flops draw as much idle as under load, because its counters and command registers are clocked in every cycle. The hold buffers draw more in the idle window than under load, because the testbench keeps the descriptor inputs moving while ``in_valid`` is low, and 589 of them sit on those inputs.

The fix is a small number of gates in the RTL, one for each bank that loads as a whole, so that the tree above the gates reaches a few dozen gates and the few hundred registers that must run.

Hold buffers by path class
--------------------------

``scripts/hold_buffers.tcl`` times the worst hold path through each hold buffer of the routed top at FF (``func`` mode with ``scan_en`` free, as the flow repairs it, on the flow's own extraction) and names its class from its two ends. ``scripts/hold_summary.py`` gives the table. Launch and capture are the clock network delays at the two ends, with the 5% early and late derates.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Ends
     - Clocks
     - Launch (ps)
     - Capture (ps)
     - Capture minus launch
   * - top port (``in_desc`` to the ingress skid buffer)
     - 589
     - 224
     - clk to clk
     - 217
     - 249 to 254
     - 36.0 ps
   * - scan shift (``u_return`` 298, ``u_egress`` 41, others 11)
     - 350
     - 342
     - clk to clk
     - 210 to 226
     - 247 to 262
     - 34.8 ps
   * - crossing into the sensor interface
     - 41
     - 5
     - clk to ``sns_clk`` falling, and reset removal
     - 218 to 326
     - 251 to 380
     - 133.4 ps
   * - spine function (sensor interface)
     - 4
     - 2
     - clk to clk
     - 218 to 221
     - 253
     - 34.1 ps
   * - total
     - 984
     -
     -
     -
     -
     -

The descriptor inputs have no minimum input delay, so at FF each path from ``in_desc`` must outlast the skid register's late clock against the early clock of the port's reference register, about 36 ps plus the 8 ps of uncertainty and the flow's 10 ps of margin. The repair added two or three ``BUFx2`` at each of the 224 D pins, although one delay at the port would serve the ``skid_desc`` and ``head_desc`` bits behind it. The scan shift buffers sit on chains that the stitch ordered by place alone: a chain runs through registers of several leaf clusters, and wherever it shifts into a cluster clocked 30 to 44 ps later, the end needs a buffer. The crossings are paths from ``clk`` registers into the sensor interface, whose ``sns_clk`` registers are clocked about 110 ps (FF) after the core registers, because the divided clock starts at the divider's register behind the core tree.

What was not measured here: the split of combinational power by unit, and hold buffers inside the slices, which stay as in r09.
