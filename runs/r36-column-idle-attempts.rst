r36: three attempts at the column engine's idle power
=====================================================

Release 1.6's column engine draws 1.495 mW of standard-cell idle power against the bound of 1.465 mW, and 1.488 mW without its spares against 1.409 mW (run r35). Its four slices draw 0.142 mW each, 2 uW less than the released slices, so the whole rise is the spine's: 0.925 mW against the released spine's 0.781 mW. Run r35's spine power table splits it:

.. list-table::
   :header-rows: 1

   * - Spine, idle (mW)
     - r33 (released)
     - r35 (column)
   * - clock tree
     - 0.395 (522 cells)
     - 0.479 (515 cells)
   * - repair buffers
     - 0.048 (3,186)
     - 0.107 (5,534)
   * - logic
     - 0.058
     - 0.061
   * - leakage of the spine's SLVT / LVT / RVT cells
     - 0.050 / 0.039 / 0.046
     - 0.117 / 0.034 / 0.052

Of the clock tree's idle power, 110 toggling buffers draw 0.476 mW, BUFx12 cells 0.224 mW of it, because the free-running trunk reaches gates and registers over a 378 um spine against 283 um. The SLVT leakage comes from 1,079 SLVT cells that the top's threshold recovery keeps whole on the paths from and to every core port and into the slices (``flow/top/recover.tcl``).

Each attempt below was built from release 1.6's sources (commit ``613ce17``) with one change to the column top's settings, in a build folder of its own with 3 threads, then timed by the sign-off's slack check (``--only slack``), the flat run and the share check on that slack run, and measured by ``make PRODUCT=column idle-power`` and ``spare-power``. None of them was signed off whole, and none is in release 1.6.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Sign-off setup / hold
     - Flat, worst setup / hold
     - ``wake`` share, at most
     - Top hold buffers
     - Spine idle
     - Engine idle / without spares
   * - r35 (release 1.6)
     - none
     - +15.8 / +10.5 ps
     - +10.5 / +10.6 ps
     - 190.8 ps
     - 327
     - 0.925 mW
     - 1.495 / 1.488 mW
   * - 1
     - spine tree of BUFx4 and BUFx8 only, spares to 26 um
     - +17.9 / +8.6 ps
     - +10.5 / 0.0 ps
     - 199.6 ps
     - 425
     - 0.922 mW
     - 1.492 / 1.485 mW
   * - 2
     - recovery takes the core ports' paths under the flat run's budgets (+25 / +95 ps) instead of keeping them whole
     - +15.1 / +10.4 ps
     - +10.5 / +10.4 ps
     - 190.8 ps
     - 327
     - 0.867 mW
     - 1.437 / 1.429 mW
   * - 3
     - attempt 2, with the spine tree and the slices' branch of BUFx4 and BUFx8 only
     - +11.1 / +10.4 ps
     - not run
     - not run
     - 984
     - 0.858 mW
     - 1.428 / 1.421 mW

Attempt 1 needed only two delay stages at the tree's root, but its trunk drew as much and its flat hold fell to 0.0 ps. Attempt 2 left 452 SLVT cells in the spine against 1,079 and meets the idle bound of 1.465 mW, with every timing figure kept, but misses the bound without spares by 20 uW. Attempt 3 saved 9 uW more, but its weaker slice branch put the slices' registers 498 ps behind the clock against the spine's 503 ps after three delay stages, and hold repair then needed 984 buffers, over the bound of 492, so it is not a candidate.

The idle bound of 1.465 mW is therefore met by attempt 2 (1.437 mW), and the bound without spares of 1.409 mW by none of the three, the best being attempt 2's 1.429 mW among those that keep every other target. What limits it is the spine's free-running clock tree over the taller die, 0.08 mW above the released spine's. Attempt 2's change is in ``flow/top/recover.tcl`` and ``flow/levels/mre_col_top.tcl`` on main after release 1.6, for the next release run, which must sign it off whole.
