r14: the gated spine in layout
==============================

The spine's RTL with its 28 clock gates (r12) was taken through the top's flow, with the slice of r09 unchanged, and each change below was judged on the routed top: the flow's own timing, the cell counts, the hold buffers by class (``make hold-buffers``), the sign-off's timing (``signoff run --only timing``) and the spine's power in the two windows of ``make idle-power`` (``make spine-power``). The runs were made with 6 or 8 threads in scratch clones, and each is named below by its letter. Run H is the flow of commit ``6809502`` on the RTL of ``f644ea7``.

Clock structure
---------------

The gates are moved to the middle of their registers before detailed placement, and the tree builder balances the branches behind them against the free-running registers. On run H, whose layout the release run r15 reproduced (same flow slack and hold buffers), the mean arrival of each gate's registers lies between 4.1 ps before and 15.6 ps after that of the free-running registers at SS (7.7 ps before and 12.6 ps after at FF; r15's figures, in *Moundbuilder-MRE plan*, section Spine clock gates). The tree behind a gate takes 78 to 116 ps at SS, and the rest of the insertion lies above the gate. The whole clock network above the gates is now 32 buffers, against 825 tree buffers and 724 inferred gates in r09.

The scan stitch keeps each gate's registers together in a chain, in the gates' order along the spine, each run looping out from the ports and back. A chain then shifts from one register into the next inside one branch of the tree: the scan shift hold buffers fell from 350 to 5 on run A and stayed under 10 after.

Hold repair and ports
---------------------

With the gates alone (run A) the descriptor inputs needed more hold buffers than before (646), because the skid registers now take ``in_desc`` without the load multiplexer that used to delay it. Three changes followed from the paths of ``make hold-buffers``:

- The hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow's list of barred cells otherwise holds back, and only while it repairs hold. One delay cell then covers what took two or three buffers.
- The descriptor's 120 data inputs get a delay cell (``HB4xp67``) as their port buffer, because each needs about 45 ps of path at FF and one cell at the port serves both registers behind it. The ten group bits feed the slice hash and the wake flags, which have less setup slack, and keep the plain buffer (run E showed ``in_desc[8]`` to ``wake_q[1]`` at +7.9 ps with a delay cell there).
- Every port on the west edge gets a ``BUFx6f`` at the spine's edge. These ports reach the spine through the channel between the slices, which has no rows, and in run C the 150 um of wire left ``scan_in[31]`` at 125 ps of slew into a ``BUFx2`` of 71 ps, and the sign-off at +1.9 ps of setup.

The sign-off of run E read the hold of ``in_desc[16]`` into ``u_ingress.skid_desc[14]`` at +7.0 ps, 2.8 ps below the flow's own figure, so the routed top's hold repair now keeps 12 ps instead of 8 (run F on).

Idle power
----------

With the gates, the spine still idled at 15.8% of its full load (run E). The breakdown showed why: the testbench keeps ``in_desc`` moving while ``in_valid`` is low, and each move reached the skid and head registers' inputs, the delay cells and the repair buffers behind the ports (about 0.18 mW of the 0.807 mW). A tree of smaller cells (run G, ``BUFx4`` and ``BUFx8`` below a ``BUFx12`` root) changed the tree's idle power by less than 1% and cost 16 ps of flow setup, so it was not kept. The RTL now holds the 120 fields behind the group at 0 while ``in_valid`` is low (commit ``f644ea7``), and run H idles at 13.1%.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Spine cells placed
     - Hold buffers
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Spine idle / load (mW)
   * - r09
     - release 1.0
     - 19,200
     - 984
     - +42.6 / +8.5
     - +10.1 / +8.4
     - 2.191 / 7.197 (30.4%)
   * - A
     - 28 gates, gates at their registers, chains by gate
     - 18,127
     - 796
     - +47.8 / +11.2
     - not run
     - not run
   * - B
     - A and delay cells in hold repair
     - 17,860
     - 441
     - +2.6 / +11.1
     - not run
     - not run
   * - C
     - B and a delay cell on every ``in_desc`` port
     - 17,316
     - 110
     - +9.4 / +10.4
     - +1.9 / +10.4
     - not run
   * - D
     - C and ``BUFx6f`` at the west ports
     - 17,300
     - 108
     - +7.9 / +9.9
     - not run
     - not run
   * - E
     - D with the group bits on the plain buffer
     - 17,364
     - 107
     - +37.2 / +9.8
     - +18.2 / +7.0
     - 0.807 / 5.096 (15.8%)
   * - F
     - E with 12 ps of hold margin on the routed top
     - 17,412
     - 155
     - +37.1 / +12.1
     - not run
     - 0.813 / 5.097 (16.0%)
   * - G
     - F with a tree of ``BUFx4`` and ``BUFx8``
     - 17,191
     - 46
     - +20.9 / +12.2
     - not run
     - 0.803 / 5.082 (15.8%)
   * - H
     - F with the fields held while ``in_valid`` is low
     - 17,095
     - 178
     - +35.0 / +12.1
     - +16.8 / +11.7
     - 0.674 / 5.143 (13.1%)

Run H's hold buffers by class (``make hold-buffers``)::

   class           buffers  ends clocks                         launch (ps)    capture (ps) capture-launch
   top port             23    19 clk>clk:23                    226 to    226    254 to    255   28.6 mean
   slice port          128   127 clk>clk:128                    95 to     96    252 to    272  168.0 mean
   scan shift            8     8 clk>clk:8                     219 to    234    255 to    272   35.7 mean
   crossing             18     4 clk>sns_clk':11 clk>none:7    232 to    232    264 to    396  112.6 mean
   spine function        1     1 clk>clk:1                     232 to    232    264 to    264   31.3 mean
   total               178

The slice ports are the return buffers' data inputs, which now come straight from the slices' outputs without a load multiplexer, and the crossings are the sensor interface's, whose ``sns_clk`` registers sit about 110 ps after the core registers at FF.

.. list-table:: Spine power by kind, r09 against run H
   :header-rows: 1

   * - Kind
     - r09 idle / load (mW)
     - Run H idle / load (mW)
   * - clock tree buffers
     - 1.313 / 2.293
     - 0.338 / 0.870
   * - clock gates
     - 0.220 / 0.455 (724 inferred)
     - 0.009 / 0.018 (35)
   * - registers
     - 0.284 / 2.089
     - 0.192 / 2.064
   * - hold buffers
     - 0.139 / 0.029
     - 0.005 / 0.010
   * - repair buffers
     - 0.098 / 1.009
     - 0.047 / 0.899
   * - port buffers
     - 0.088 / 0.308
     - 0.032 / 0.291
   * - combinational logic
     - 0.048 / 1.012
     - 0.049 / 0.989
   * - scan enable tree
     - 0.002 / 0.002
     - 0.002 / 0.002
   * - total
     - 2.191 / 7.197
     - 0.674 / 5.143

With the slice of r09 (0.184 mW idle and 5.647 mW under load each), run H gives the engine 1.410 mW idle, against 2.926 mW in r09, and 27.73 mW under load, against 29.78 mW. What limits the spine now is the tree above the gates and the slices' clock branch (0.338 mW together), which must run for the free-running registers, the gates and the slices' own gates.

Not run here: the whole sign-off, the flat timing and the other own checks of the new layout, which the release run makes.
