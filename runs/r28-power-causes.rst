r28: where release 1.4's power goes
===================================

Every figure measured for this record comes from run r27's build, the clean ``make signoff`` of commit ``629b3b1`` that is release 1.4, read without change. No layout was built. The tables come from ``make power-causes`` at commit ``c8a1f11`` with 3 threads::

   make power-causes CAUSE_BUILD=<r27 build> CAUSE_SLICE_SLVT=1524

For each level, ``scripts/threshold_slack.tcl`` reads the final database in the layout tool's timer as the flow does (``load_built`` and ``time_extracted`` of the level's ``settings.tcl``: both corners, the ``func`` constraints, propagated clocks, the flow's own extraction, and at the top the sensor clock's slow latency). It walks each clock from its port to the register pins, and then swaps every SLVT cell, and every LVT cell off the clock, to each higher threshold one at a time with ``replace_cell``, reads the worst setup slack over the cell's pins and swaps it back. ``scripts/threshold_stages.py`` names the stage that chose each SLVT cell from the synthesis netlist and the DEF saved beside each stage's database. ``scripts/threshold_causes.py`` gives each cell the class of its worst path (``scripts/path_classes.py``, extended by five classes for paths that it leaves as other), ``scripts/power_groups.py`` splits r27's ``power/instances.tsv`` of the idle and load windows, and ``scripts/hold_paths.py`` groups r27's ``hold_buffers.tsv``. The flow's timer reads the slice at +40.7 ps and the top at +33.5 ps of setup at SS, where the sign-off read +46.7 and +53.6 ps. That difference was not traced.

SLVT cells by path class and stage
----------------------------------

A cell is counted at the first stage from which it stays SLVT up to the final database. Placement covers the stages from the floorplan to detailed placement.

.. list-table:: ``mre_slice``, 1,524 SLVT cells
   :header-rows: 1

   * - Path class
     - Synthesis
     - Placement
     - Clock tree repair
     - Global route repair
     - All
   * - window check read-modify-write
     - 129
     - 145
     - 64
     - 260
     - 598
   * - walker
     - 55
     - 197
     - 85
     - 37
     - 374
   * - reset (from ``rst_n``)
     - 1
     - 106
     - 48
     - 55
     - 210
   * - slice outputs
     - 29
     - 21
     - 37
     - 13
     - 100
   * - clock gate enables
     - 14
     - 29
     - 25
     - 9
     - 77
   * - scan enable
     - 0
     - 0
     - 66
     - 4
     - 70
   * - statistics and registers
     - 12
     - 20
     - 6
     - 11
     - 49
   * - rewriter, SRAM access, other
     - 16
     - 17
     - 9
     - 4
     - 46
   * - all
     - 256
     - 535
     - 340
     - 393
     - 1,524

.. list-table:: ``mre_top``, 398 SLVT cells
   :header-rows: 1

   * - Path class
     - Synthesis
     - Placement
     - Clock tree repair
     - Global route repair
     - All
   * - egress arbiter and masks (``u_egress``, ``u_return``)
     - 38
     - 49
     - 28
     - 224
     - 339
   * - slice boundary
     - 0
     - 5
     - 16
     - 3
     - 24
   * - register core counters and registers
     - 6
     - 2
     - 4
     - 5
     - 17
   * - ingress and egress ports
     - 3
     - 1
     - 5
     - 2
     - 11
   * - unconstrained, clock gate enables
     - 0
     - 1
     - 4
     - 2
     - 7
   * - all
     - 47
     - 58
     - 57
     - 236
     - 398

Detailed routing, the routed ECO and the finish stage chose no SLVT cell at either level. The slice's 70 cells on ``scan_en`` paths come from its flow's reading with ``scan_en`` free (``free_scan_enable``), so the repair after the tree sized the scan enable's paths at the functional period, 66 of them at the tree. At the slice, 733 of the 1,524 came from the two repairs after the tree, which keep the 20 ps margin, and 791 from synthesis and placement. At the top, 236 of 398 came from the global route stage, whose power recovery runs after its repair in the same stage.

Slack at a higher threshold
---------------------------

Every SLVT cell of the slice sits on paths with more than 40 ps of setup slack at SS, and every constrained one of the top too. Each cell swapped alone gives the counts below, by slack bin in ps. Two top cells are unconstrained.

.. list-table::
   :header-rows: 1

   * - Level, cells, swapped to
     - below 0
     - 0 to 10
     - 10 to 20
     - 20 to 40
     - above 40
   * - ``mre_slice``, 1,524 SLVT, as LVT
     - 0
     - 0
     - 0
     - 77
     - 1,447
   * - ``mre_slice``, 1,524 SLVT, as RVT
     - 0
     - 7
     - 22
     - 242
     - 1,253
   * - ``mre_slice``, 2,271 LVT off the clock, as RVT
     - 0
     - 2
     - 3
     - 149
     - 2,109
   * - ``mre_top``, 398 SLVT, as LVT
     - 0
     - 0
     - 0
     - 11
     - 385
   * - ``mre_top``, 398 SLVT, as RVT
     - 0
     - 1
     - 8
     - 196
     - 191
   * - ``mre_top``, 3,253 LVT off the clock, as RVT
     - 0
     - 1
     - 10
     - 264
     - 2,961

By class, the slice's cells that fall below 20 ps as RVT are on the window check (12), the statistics registers (9), the walker (6), a clock gate enable (1) and the rewriter (1). By stage, 22 of those 29 were chosen by synthesis or placement. At the top, the 9 below 20 ps are all on the egress arbiter (``u_egress``, ``u_return``), and the arbiter holds 194 of the 196 cells between 20 and 40 ps. The full tables by class and by stage for each case are written to ``build/checks/power_causes/LEVEL/causes.txt``.

One cell at a time overstates what can move, because most SLVT cells share paths. Moving together the 1,495 slice cells that keep 20 ps alone left the slice at -356.8 ps (``u_window.u_macro/wd_in[105]``), and the 363 top cells that keep 25 ps alone left the top at -136.2 ps (the core reset synchronizer's reset pin). The script therefore also runs a trial recovery on the timer. It moves one cell after another, SLVT cells first and within each kind the cells with the most slack first, keeps a move when the cell's own pins keep the level's margin with the earlier moves in place, and tries LVT where RVT fails. No layout is changed, and legality, hold and the sign-off's timing were not checked on the result.

.. list-table:: Trial recovery at each level's repair margin
   :header-rows: 1

   * - Level, margin
     - SLVT to RVT
     - SLVT to LVT
     - SLVT kept
     - LVT to RVT
     - Setup at SS after
     - Idle leakage of the moved cells as built
   * - ``mre_slice``, 20 ps
     - 966
     - 167
     - 391
     - 1,431
     - +18.8 ps
     - 116.5 uW a slice
   * - ``mre_top``, 25 ps
     - 165
     - 124
     - 109
     - 2,523
     - +24.2 ps
     - 60.1 uW

The same command with ``CAUSE_SLICE_MARGIN=10 CAUSE_TOP_MARGIN=10 CAUSE_DIR=build/checks/power_causes_margin10`` repeats the trial at 10 ps, the margin of both levels before release 1.4:

.. list-table:: Trial recovery at 10 ps
   :header-rows: 1

   * - Level
     - SLVT to RVT
     - SLVT to LVT
     - SLVT kept
     - LVT to RVT
     - Setup at SS after
     - Idle leakage of the moved cells as built
   * - ``mre_slice``
     - 1,006
     - 175
     - 343
     - 1,502
     - +8.6 ps
     - 123.2 uW a slice
   * - ``mre_top``
     - 241
     - 90
     - 67
     - 2,693
     - +9.1 ps
     - 67.0 uW

The kept counts include the cells that missed the margin when swapped alone. The check on a cell's own pins does not see the delay that its new input load adds to the driver, so each level ends about 1 ps under its margin. The last column is the leakage that the moved cells draw in r27's idle window, an upper bound on the saving, since their new masters still leak.

Leakage by threshold and cell group
-----------------------------------

In r27's idle window, leakage is 264.8 uW of a slice's 274.1 uW and 137.8 of the spine's 771.3 uW, 1.197 of the engine's 1.868 mW. The clock tree is every cell that the walk from each clock port reached, gates included. Leakage depends on the cells' states, so the load window gives 233.3 uW a slice and 116.4 uW for the spine.

.. list-table:: Idle window, uW (cells)
   :header-rows: 1

   * - Level, group
     - RVT
     - LVT
     - SLVT
     - All
   * - slice, clock tree
     - 2.10 (588)
     - 53.81 (755)
     - 0 (0)
     - 55.91
   * - slice, sequential
     - 17.27 (4,443)
     - 7.75 (236)
     - 9.05 (49)
     - 34.07
   * - slice, buffers and inverters
     - 10.21 (5,478)
     - 10.03 (728)
     - 46.89 (621)
     - 67.13
   * - slice, logic
     - 6.65 (3,338)
     - 18.83 (1,307)
     - 81.09 (854)
     - 106.56
   * - slice, spares
     - 1.12 (666)
     - 0
     - 0
     - 1.12
   * - slice, all
     - 37.34 (14,513)
     - 90.42 (3,026)
     - 137.03 (1,524)
     - 264.79
   * - spine, clock tree
     - 0.14 (35)
     - 14.78 (505)
     - 0.15 (4)
     - 15.07
   * - spine, sequential
     - 22.78 (5,979)
     - 1.12 (44)
     - 1.18 (7)
     - 25.09
   * - spine, buffers and inverters
     - 7.90 (3,687)
     - 27.13 (2,012)
     - 26.81 (263)
     - 61.85
   * - spine, logic
     - 9.36 (4,242)
     - 15.11 (1,197)
     - 9.48 (124)
     - 33.95
   * - spine, spares
     - 1.85 (728)
     - 0
     - 0
     - 1.85
   * - spine, all
     - 42.03 (14,671)
     - 58.15 (3,758)
     - 37.63 (398)
     - 137.80

The engine's SLVT cells leak 0.586 mW at idle (four slices at 137.0 uW and the spine's 37.6 uW), 31% of its idle power. In the slice an SLVT cell leaks 90 nW on average and an RVT cell 2.6 nW, each over its own mix of cells.

Idle clock power by tree level
------------------------------

Power is the cells' own internal, switching and leakage power. The clock pins of registers and SRAMs are counted with their cells, not with the tree.

.. list-table:: One slice, uW
   :header-rows: 1

   * - Part of the tree
     - Cells
     - Idle
     - Load
   * - the root buffer above the root gate (``clkbuf_0_clk``)
     - 1
     - 9.00
     - 9.00
   * - the root gate (``u_clock_gate.u_cell``)
     - 1
     - 0.33
     - 1.55
   * - buffers between the root gate and the register gates
     - 86
     - 4.20
     - 1,199.91
   * - register gates
     - 578
     - 2.07
     - 351.51
   * - buffers below the register gates
     - 677
     - 49.60
     - 683.22
   * - all
     - 1,343
     - 65.21
     - 2,245.20

While the slice is idle its root gate is closed, and everything below it draws only leakage (55.9 uW, 53.8 of it in the LVT tree buffers). The spine's tree is another matter:

.. list-table:: Spine, uW
   :header-rows: 1

   * - Part of the tree
     - Cells
     - Idle
     - Load
   * - root buffers of ``clk``, free-running
     - 40
     - 272.89
     - 272.89
   * - branch to the four slices' clock pins (``slice_clock_*``)
     - 7
     - 77.11
     - 77.11
   * - delay chain (``spine_clock_delay_*``)
     - 5
     - 13.07
     - 13.07
   * - gate level, less the egress ports
     - 24
     - 8.04
     - 16.55
   * - leaves behind those gates
     - 359
     - 10.82
     - 348.47
   * - egress port gates, skid and main
     - 2 and 2
     - 0.67 and 0.67
     - 3.17 and 3.16
   * - leaves behind the egress gates, skid and main
     - 36 and 35
     - 1.08 and 1.05
     - 261.13 and 257.92
   * - sensor clock branch, from the clock mux on
     - 12
     - 3.57
     - 3.57
   * - ``reg_clk``
     - 22
     - 8.68
     - 8.67
   * - all
     - 544
     - 397.64
     - 1,265.72

The spine's tree draws 51.6% of the spine's idle power, and 363 uW of it (91%) is the free-running upper part: the root buffers, the slice branch and the delay chain. The engine's idle clock power is 0.659 mW, of which the four slices' trees take 0.261 mW, nearly all as leakage.

At full load the egress banks draw:

.. list-table:: Egress port banks, load window, uW
   :header-rows: 1

   * - Bank
     - Registers
     - Registers' power
     - Tree behind the bank's gate
   * - port 0 main / skid
     - 261 / 261
     - 475.8 / 299.9
     - 131.0 / 134.1
   * - port 1 main / skid
     - 261 / 261
     - 476.9 / 300.0
     - 130.1 / 130.2

Hold buffers of the top
-----------------------

The 143 hold buffers of r27, by the start and end of the path through each, with the hold slack through the buffer at FF (``hold_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Buffers
     - Slack at FF (ps)
   * - top port
     - ``in_valid``
     - ``u_ingress.skid_desc`` D
     - 39
     - 22.3 to 27.1
   * - top port
     - ``in_desc``
     - ``u_ingress`` skid and head registers, ``wake_q``
     - 24
     - 13.0 to 36.1
   * - slice port
     - ``u_slice1``, ``u_slice0``, ``u_slice3``
     - ``u_return.g_buffer`` D
     - 32, 13, 2
     - 31.6 to 62.2
   * - scan shift
     - ``u_return``, ``u_egress``, ``u_reset``, ``u_reg_core``, ``u_ingress``
     - the next flop's SI
     - 18
     - 18.0 to 50.6
   * - crossing
     - ``u_sensor_control``, ``u_reset.u_core_reset_sync``
     - ``u_sensor_control``
     - 12
     - 17.2 to 73.8
   * - spine function
     - ``u_sensor_control``, ``u_reset``
     - the same units
     - 3
     - 42.4 to 85.7

Release 1.3's 56 buffers (r24, which took the count from release 1.2's top in r22) were not recorded by path, and no build of release 1.3 was at hand, so the two are not compared path by path. The hold margin at the top is 10 ps, and 47 slice-port buffers end at 31.6 to 62.2 ps.

Causes
------

(a) The setup margins of repair apply to every path. Supported in part. The flow's settings give ``setup_margin`` (slice 20 ps, top 25 ps) to every ``repair_timing -setup`` after the tree with no path filter, and at the slice 972 SLVT cells lie on the window check and the walker, which have nothing to do with the flat run's egress outputs (the slice's outputs hold 100). On the final database the margin alone holds few cells, however: swapped alone, 29 slice and 35 top SLVT cells fall below their margin as RVT, and none falls below 0. The trial recovery at 10 ps moves 48 more slice SLVT cells than at 20 ps (1,181 against 1,133) and 42 more at the top than at 25 ps (331 against 289), with 6.7 uW more idle leakage a slice and 6.9 uW more at the top. On this database the raised margin therefore holds at most about 0.034 mW of the engine's idle power. How much it added when repair chose cells on estimated wires at placement, tree and global route was not measured, because that needs a rebuild.

(b) The slice has no power recovery after its repair, and the top has one at global route. Supported. Every slice SLVT cell has more than 40 ps, and the trial recovery at the slice's own 20 ps margin moved 1,133 of its 1,524 SLVT cells and 1,431 LVT cells, which draw 116.5 uW of a slice's idle leakage as built (0.466 mW for four slices, against the 0.403 mW by which the engine misses 1.465 mW). The top's recovery at global route still leaves 289 of its 398 SLVT cells and 2,523 LVT cells that the trial moved at 25 ps, so it recovers far less than it could.

(c) The spine's tree grew at 833 ps. Not supported as growth. The tree has 505 buffers (448 BUFx4, 6 BUFx8, 51 BUFx12), against 520 (461, 8, 51) in r21b, the trial whose tree settings release 1.2 kept and releases 1.3 and 1.4 build with. The spine's tree drew 0.387 mW idle in r27 (``spine_power.tsv``) against 0.328 mW in r21b at 941 ps, 0.370 mW scaled to 833 ps, so 0.017 mW is left beside the clock's scaling. Its idle power lies in the free-running upper tree (363 uW), which no gate can stop, not in its leaves (10.8 uW behind the gates). r24's idle tree figure was not recorded, so release 1.3 is not compared directly.

(d) The egress skid banks' gate (review row P7). Supported at full load. The tree behind each port's skid gate draws as much as the tree behind its main gate (134.1 against 131.0 uW at port 0, 130.2 against 130.1 at port 1), so the skid gate opens at about every edge that the main gate does, and each skid bank's 261 registers draw 300 uW. The two skid banks and their trees draw 0.864 mW at full load, which bounds what gating them on the raw ready can save. At idle they draw 16.3 uW. The saving itself needs the changed RTL and was not measured.

Not run
-------

No layout was built and no sign-off was run. A cell's slack is the timer's worst setup slack over both loaded corners. The corners were not read apart, on the expectation that setup is tighter at SS. The trial recovery ran on the timer only, without legalization, hold or the sign-off's extraction. The new masters' leakage was not read, so the recovery figures are upper bounds. Release 1.3's hold buffers and idle tree were not compared path by path or level by level, because no build of it was kept.
