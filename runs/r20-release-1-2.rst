r20: release 1.2, both levels signed off with spares
=====================================================

One ``make signoff`` of commit ``dc846ef`` from a clone beside the project's folder, with an empty build folder, an empty home folder and 8 threads, took 6,561 s. It built both levels from their sources to GDS with the spare clusters in, signed off each level whole with ``--record``, ran the ECO stage's reach check, built the metal-only ECO trial of each level on the routed release and signed each off whole, and ran every own check and the hand-off views with their read-back. Both levels gave SIGNOFF PASS, and every own check passed. The run ended in ``SIGN-OFF FAIL`` only because the two trials' sign-offs were not recorded, so their record check found no row. Every other check of both trials passed, ``frozen`` included.

.. code-block:: text

   signoff-mre_slice      pass   929  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-mre_top        pass  1543  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco-reach-check        pass     2
   signoff-mre_slice_eco  FAIL   770  SIGNOFF FAIL mre_slice_eco (not signed off): 29 passed; failed: record
   signoff-mre_top_eco    FAIL  1382  SIGNOFF FAIL mre_top_eco (not signed off): 30 passed; failed: record
   flat-timing            pass    23  (also clock-insertion, scan-shift, reset-xcheck, sensor-ir, idle-power,
                                       spine-power, hold-buffers, slvt-share, both floorplan checks, handoff,
                                       handoff-readback: all pass)
   SIGN-OFF FAIL: 2 of 22 steps failed

The record check wants a row under the configuration's own name (``runs/signoff.csv has no row for mre_slice_eco: run once with --record``). The trials are now signed off with ``--record`` under their own names, apart from the release's rows (commit ``7c2b849``). Both trials were then signed off whole again on this run's build, one after the other, with ``--record``, as the changed ``make signoff`` does:

.. code-block:: text

   SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars were then applied to the same build, one level at a time. Their record check compared every recorded figure with this run's and passed at both levels:

.. code-block:: text

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Layouts
-------

The layouts equal r19's: the same cells, spares, slack and power at both levels. The flow is unchanged since r19, apart from the flat run's and the assertions' fixes, which touch no layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.1)
     - r20
   * - Slice setup at SS / hold at FF, sign-off
     - +46.8 / +12.2 ps
     - +47.4 / +13.9 ps
   * - Top setup at SS / hold at FF, sign-off
     - +16.8 / +11.7 ps
     - +48.5 / +12.4 ps
   * - Flat, worst setup (func SS) / hold (FF, both modes)
     - +13.3 / +11.7 ps
     - +33.1 / +12.4 ps
   * - Slice spares, share of standard-cell area, largest distance to a cluster
     - none
     - 740 in 20 clusters, 2.68%, 20.9 um
   * - Top spares, share, largest distance
     - none
     - 672 in 24 clusters, 3.02%, 24.2 um
   * - Slice final utilization (floorplan check)
     - 53.5%
     - 54.0%
   * - Slice cells, placed (flow's count)
     - 17,640
     - 18,376 (740 spares)
   * - Spine cells, placed (flow's count)
     - 17,095
     - 17,918 (672 spares)
   * - Spine hold buffers
     - 178
     - 135
   * - SLVT share, engine / worst level
     - 3.3% / 3.34%
     - 3.24% / 3.49%
   * - Static IR slice / top / sensor pins
     - 0.22% / 0.84% / 0.45%
     - 0.22% / 0.84% / 0.45%
   * - Engine power at SS in the workload
     - 102.2 mW
     - 102.2 mW
   * - Engine idle / full-load standard-cell power
     - 1.409 / 27.73 mW
     - 1.424 / 27.853 mW (5.1%)
   * - Mutants caught, slice / top (all and control)
     - 100% and 100% / 96.7% and 100%
     - 100% and 100% / 96.7% and 100%

The flat run's worst setup is a scan output, ``u_slice3`` to ``scan_out[29]`` at +33.1 ps, and its worst hold +12.4 ps is inside the register core's scan path (``cmd_addr[12]`` to ``cmd_wdata[30]``), in func and shift at FF. The hand-off read-back met the sign-off within its tolerance at SS, TT and FF at both levels (worst difference 2.2 ps, top func setup at TT), and the clock insertion gave the gated banks between 3.9 ps before and 8.3 ps after the spine's free-running registers at SS, with the slices' clock pins 1.4 ps apart.

ECO trials
----------

The trials start from this run's routed databases (the fixes are in ``eco/trial_slice`` and ``eco/trial_top``):

.. code-block:: text

   eco: gate request_enable   or2    -> spare_c02_or2_0        OR2x2_ASAP7_75t_R      at (124.79, 52.24) um, 8.5 um from its pins' centre
   eco: 0 router markers after the ECO
   eco: gate core_busy        inv    -> spare_c00_inv_1        INVx2_ASAP7_75t_R      at (156.71, 153.50) um, 7.4 um from its pins' centre
   eco: gate wake0            or2    -> spare_c12_or2_0        OR2x4_ASAP7_75t_R      at (157.90, 23.09) um, 14.9 um from its pins' centre
   eco: gate wake1            or2    -> spare_c17_or2_0        OR2x4_ASAP7_75t_R      at (174.20, 189.94) um, 24.2 um from its pins' centre
   eco: gate wake2            or2    -> spare_c16_or2_1        OR2x4_ASAP7_75t_R      at (199.37, 42.52) um, 18.9 um from its pins' centre
   eco: gate wake3            or2    -> spare_c09_or2_1        OR2x4_ASAP7_75t_R      at (205.69, 178.06) um, 11.8 um from its pins' centre
   eco: 0 router markers after the ECO

.. list-table::
   :header-rows: 1

   * - Trial
     - Release, setup / hold (sign-off)
     - Fixed, setup / hold (sign-off)
   * - Slice: the clock gate also opens on ``cfg_req``
     - +47.4 / +13.9 ps
     - +18.6 / +13.9 ps
   * - Top: every slice's wake held while the register core is busy
     - +48.5 / +12.4 ps
     - +47.9 / +12.4 ps

The slice trial's worst setup fell by 28.8 ps. The worst path is now ``rst_n`` into the enable of the slice's clock gate, through the spare or2, which adds 43.3 ps there. The gate sits at the root of the tree and is checked against the root's early clock, so its enable path has less room than a register's:

.. code-block:: text

   1    4.4301    0.0410    0.0433    0.8541 ^ spare_c02_or2_0/Y (OR2x2_ASAP7_75t_R)
                  0.0413    0.0019    0.8561 ^ u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                      0.0186   slack (MET) ``eco-reach-check`` stopped on its 18th inverter at 30.1 um, naming the gate, as it must.

Engine power
------------

The engine's standard cells draw 1.424 mW idle and 27.853 mW at full load (``idle-power``), against r15's 1.409 and 27.73 mW. ``make spare-power`` (added after this run, commit ``992f8b5``, and run by hand on this run's tables) splits the spares' own power off: 1.2 uW in each slice and 1.7 uW in the spine in either window, 6.7 uW for the engine, nearly all leakage, because no spare input toggles and no spare flop is clocked. Without the spares the engine draws 1.4168 and 27.8462 mW, 7.8 uW and 116 uW above r15, so this target of the job is missed:

.. code-block:: text

   engine idle: 1.4235 mW, spares 0.0067 mW, without spares 1.4168 mW against 1.4090 mW: MISSED
   engine load: 27.8529 mW, spares 0.0067 mW, without spares 27.8462 mW against 27.7300 mW: MISSED
   SPARE POWER FAIL: the engine draws more than the limit besides its spares

To find where, release 1.1 was rebuilt from commit ``c56004d`` in a folder of its own, and the same power check was run on it in both windows. It gave r15's figures again (slice 0.184 and 5.647 mW, spine 0.674 and 5.143 mW), and its instance tables were compared with this run's, cell by cell:

.. list-table::
   :header-rows: 1

   * - Part
     - idle, r15 -> r20 (mW)
     - load, r15 -> r20 (mW)
   * - one slice, spares aside
     - 0.1837 -> 0.1837
     - 5.6466 -> 5.6484
   * - one slice's spares
     - 0 -> 0.0012
     - 0 -> 0.0012
   * - spine clock tree (476 -> 465 buffers)
     - 0.3382 -> 0.3505
     - 0.8704 -> 0.9928
   * - spine registers
     - 0.1918 -> 0.1903
     - 2.0637 -> 2.0217
   * - spine logic, repair, port, hold and scan-enable buffers
     - 0.1355 -> 0.1326
     - 2.1905 -> 2.2200
   * - spine spares
     - 0 -> 0.0017
     - 0 -> 0.0017

The slice is the same layout up to its spares, and apart from them it draws the same idle power and 1.8 uW more at full load, from the rerouted wires around the clusters. The spine's whole rise is its clock tree: the tree builder now uses 377 BUFx8, 39 BUFx4 and 49 BUFx12 where r15 had 149, 273 and 54, and the stronger buffers draw 12 uW more idle and 122 uW more at full load. The tree is built before the spares are placed, and no spare has a clock. It changed because the spine is synthesized and placed against the slice's hand-off views, which changed with the slice's spares and its new extraction (12,696 cells after synthesis, against 12,705 in r15), so the tree builder started from another netlist and placement. The release keeps this tree, and the target stays open with these figures. A trial with BUFx4 leaves is record r21.

What was not done
-----------------

- No ``make signoff`` of commit ``7c2b849`` or later, which records the trials and runs ``spare-power``, was run from a clean clone. The trials' recorded sign-offs above ran on r20's build with the same configuration files, which ``7c2b849`` does not change, and ``spare-power`` ran by hand on r20's tables.
- ``spare-power`` was seen to fail on a table without spares and on a limit set below the engine's figure, besides on r20's own figures. It stands in ``signoff/pending``.
- The spine's clock-tree power was not recovered in this run; a first trial is record r21. The rebuild of release 1.1 that gave the comparison is not part of the project's build.
- The layout picture (``runs/r20_top_final.png``, also ``doc/layout.png``) was drawn from this run's final top DEF with ``flow/top/picture.tcl``.
