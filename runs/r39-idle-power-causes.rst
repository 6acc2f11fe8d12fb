r39: causes of release 1.7's idle power and hold buffers, and the trials of their fix
=====================================================================================

Release 1.7 (run r38) missed three bounds that release 1.6 met: the engine drew 1.491 mW idle against 1.465 mW and 1.483 mW without its spares against 1.409 mW, and the column top held 532 hold buffers against 492. The column engine drew 1.636 mW idle against release 1.6's 1.495 mW. This run rebuilt release 1.6 from commit ``e08804b`` in a build folder of its own, which gave release 1.6's figures again (168 SLVT cells a slice, 487 in the spine, 1.356 mW idle, 166 and 327 top hold buffers), and compared its logs and databases with run r38's build stage by stage. The trial builds below then started from run r38's databases, redid each stage whose inputs changed, and were timed by the sign-off's slack check (``--only slack``), the flat run on those slack runs, ``make hold-buffers``, ``make idle-power`` and ``make spare-power``. None of them was signed off whole. Every build used 3 to 8 threads.

Causes
------

The slice's clock tree had grown by about 50 ps. The tree builder places its first buffer near the centre of the slice's registers, and the root clock gate, an ICGx1, stays where placement left it near the logic of its enable. In release 1.6 the two happened to stand side by side. In release 1.7 the gate stood 18.4 um (engine) and 22.0 um (column) from that buffer and drove the wire with a slow edge:

.. code-block:: text

   release 1.6  u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)   1.38 fF  slew 25.3 ps  delay 35.5 ps
   release 1.7  u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)   4.02 fF  slew 64.7 ps  delay 54.2 ps

The slow edge carried on through the first buffer, and the engine slice's tree also took one more level. The registers' mean arrival at the tree stage rose from 287.6 to 337.8 ps in the engine slice and from 273.2 to 316.7 ps in the column slice. Each top balances its spine against the slices with delay stages of about 24 ps, so the engine top went from four stages to seven and the column top from three to four, and the column's fourth stage left the spine 9.4 ps late, which padded the return registers.

Run r38 had given the slice's added SLVT cells to the group index that receivers in flight now carry, but the slice's netlist grew by only 80 registers and 10 clock gates, and in both builds the SLVT cells sit mostly on paths that the change did not touch: the window's read-modify-write into its SRAM held 128 of them in release 1.7 and 65 in release 1.6. How many such cells a slice keeps moves from build to build with its clock and placement (168 to 303 in the builds of this record).

The engine top's SLVT cells were on its core port paths. The top kept every cell on the paths from and to the core clock's ports out of threshold recovery, while repair had taken those ports with 80 ps of extra output delay since run r37. Of run r38's 830 SLVT cells, 763 lay on paths through the egress and return units, 644 of them with over 40 ps of setup slack as built (``make power-causes``). The column top already recovered those paths under the flat run's budgets (run r36).

The rest of the spine's clock tree power in run r38 (0.445 against 0.395 mW) was in the tree that the tree builder drew for the spine's own registers: 46 root buffers against 36 (0.264 against 0.239 mW), 27 sensor clock cells against 20 (0.065 against 0.046 mW) and seven delay stages against four (0.018 against 0.011 mW).

Trials
------

.. list-table:: Released engine
   :header-rows: 1

   * - Build
     - Slice registers' mean arrival at the tree, SS
     - Top delay stages, spine against slices at SS
     - Top SLVT cells
     - Top hold buffers
     - Flat run, setup / hold
     - Slice / top idle
     - Engine idle / without spares
   * - release 1.6 rebuilt
     - 287.6 ps
     - 4, 5.8 ps early
     - 487
     - 166
     - +1.8 / +11.6 ps (r35)
     - 0.144 / 0.781 mW
     - 1.356 / 1.350 mW
   * - release 1.7 (r38)
     - 337.8 ps
     - 7, 0.1 ps late
     - 830
     - 386
     - +12.1 / +10.8 ps
     - 0.160 / 0.853 mW
     - 1.491 / 1.483 mW
   * - A: root gate beside the tree's first buffer
     - 308.5 ps
     - 7, 6.6 ps late
     - 2,070
     - 442
     - not run
     - 0.155 / 0.844 mW
     - 1.464 / 1.456 mW
   * - B: A, and the top's core port paths recovered under the flat run's budgets
     - 308.5 ps
     - 7, 6.6 ps late
     - 78
     - 442
     - +4.8 / +11.2 ps
     - 0.155 / 0.709 mW
     - 1.328 / 1.321 mW
   * - C: B, and the last stage's buffer chosen for the smallest gap
     - 308.5 ps
     - 7 (the last a ``BUFx8_ASAP7_75t_R``), 2.2 ps late
     - 82
     - 228
     - +1.3 / +11.1 ps
     - 0.155 / 0.714 mW
     - 1.333 / 1.326 mW

.. list-table:: Column derivative
   :header-rows: 1

   * - Build
     - Slice registers' mean arrival at the tree, SS
     - Top delay stages, spine against slices at SS
     - Top SLVT cells
     - Top hold buffers
     - Flat run, setup / hold
     - Slice / top idle
     - Engine idle / without spares
   * - release 1.6 rebuilt
     - 273.2 ps
     - 3, 2.9 ps early
     - 1,079
     - 327
     - +10.5 / +10.6 ps (r35)
     - 0.142 / 0.925 mW (r35)
     - 1.495 / 1.488 mW
   * - release 1.7 (r38)
     - 316.7 ps
     - 4, 9.4 ps late
     - 866
     - 532
     - +12.3 / +10.3 ps
     - 0.147 / 1.048 mW
     - 1.636 / 1.629 mW
   * - A: root gate beside the tree's first buffer
     - 278.1 ps
     - 2, 8.7 ps early
     - 640
     - 417
     - -3.2 / -0.7 ps, fail
     - 0.159 / 0.879 mW
     - 1.517 / 1.511 mW
   * - C: A, and the last stage's buffer chosen for the smallest gap
     - 278.1 ps
     - 2 (the last a ``BUFx3_ASAP7_75t_R``), 3.0 ps late
     - 889
     - 409
     - +10.2 / +2.3 ps
     - 0.159 / 0.891 mW
     - 1.529 / 1.523 mW
   * - D: A, with a stage added while the spine is more than a quarter stage early
     - 278.1 ps
     - 3, 15.1 ps late
     - not reached
     - not reached
     - global route -51.4 ps, stopped
     - not run
     - not run

Trial A moved the gate after the tree was built. Moving it before the tree, to the centre of its 779 sinks, changed nothing, because the tree builder placed its first buffer in the same spot and the gate's wire stayed as long (337.8 ps again). In the engine, A made the spine's own tree 40 ps faster by chance (279.8 against 319.3 ps before balance), so the top still took seven stages and ended 6.6 ps late. A left 2,866 SLVT cells in the top before recovery, and 9,820 cells stood on the paths that recovery kept out. B lets recovery work on them under the budgets that the flat run reads, and 78 are left.

In the column, A's spine ended 8.7 ps early at SS and 21.8 ps early at FF. The flat run counts the core ports' budgets from the whole engine's mean arrival, which then lies behind the spine's registers, and it failed ``eg0_ready`` into the egress skid by 3.2 ps at SS and ``eg0_desc[207]`` in hold by 0.7 ps at FF. D ended the spine 15.1 ps late instead, which global route could not repair (-51.4 ps). Its first build had also let the slices take a stage whenever the spine ended over half a stage late, which crossed back and forth (five stages, every register 40 ps later, as in run r32), and it was stopped at the tree. C keeps release 1.6's rule for the number of stages and chooses only the last stage's buffer, from ``BUFx2`` to ``BUFx16f`` in RVT and LVT, by the gap it leaves.

Trial C is the change of commit ``153a750``. It meets the engine's bounds (1.333 and 1.326 mW against 1.465 and 1.409 mW) and the column top's hold bound (409 against 492), and both flat runs pass, but the column engine draws 1.529 mW, 34 uW above release 1.6.

What C leaves open
------------------

The column slice draws 0.159 mW idle against 0.142 mW in release 1.6, with 297 SLVT and 2,301 LVT cells after recovery against 234 and 1,725. Global route's setup repair sizes every cell together for slack and area, and so moves thousands of cells to higher thresholds, only when some end is inside its margin. It did so in every slice build before this change (2,299 to 4,427 threshold moves), but the column slice with the gate moved reached global route with +29.6 ps and none inside the 20 ps margin, so it moved none, and the recovery stage afterwards left more low-threshold cells. Two more trials worked on that cause, each on top of C, and neither is in the change:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice SLVT / LVT after recovery, engine and column
     - Engine idle / without spares
     - Column idle / without spares
     - Top hold buffers, engine and column
     - Flat run, engine and column, setup / hold
   * - C
     - 217 / 1,867 and 297 / 2,301
     - 1.333 / 1.326 mW
     - 1.529 / 1.523 mW
     - 228 and 409
     - +1.3 / +11.1 and +10.2 / +2.3 ps
   * - E: ``repair_timing -recover_power 100`` after the setup repair at global route
     - 303 / 3,165 and 287 / 2,312
     - not run
     - not run
     - not run
     - not run
   * - F: setup repair at global route aims at 30 ps instead of 20 ps, so that every slice build so far has ends inside it
     - 250 / 1,990 and 208 / 1,824
     - 1.389 / 1.382 mW
     - 1.491 / 1.485 mW
     - 382 and 639
     - +6.6 / +10.5 and +11.8 / +5.5 ps

E's power pass moved only 584 thresholds at global route in the column slice and left as many low-threshold cells after recovery, so it does not stand in for the sizing pass. F brought the column slice to 0.150 mW idle and the column engine within release 1.6's figures, but it made the engine slice's mix worse (0.162 mW) and its column top needed 639 hold buffers, 255 of them on the upper slices' copy outputs into the return registers, over the bound of 492. The column engine's idle power therefore stays above release 1.6's in this change.

The sign-off's slack check read the engine top +1.4 ps in setup at SS on trial C, and the flat run +1.3 ps on ``cfg_rdata`` from ``u_slice0`` into the register core's wake flags. The flow's own timer keeps 10 ps there after recovery.
