r33: release 1.5, the 1.2 GHz grade with its power recovered
=============================================================

Run r33 is ``make signoff`` of commit ``64bb8f2`` with 12 threads, in a clone beside the project's folder with an empty build folder. It built both levels from their sources at 833 ps, signed both off whole with ``--record``, ran every own check and the egress share test, and built the hand-off views with their read-back. It ended::

   step                   result  seconds  last line
   build-mre_slice        pass        130  make[1]: Leaving directory '/work/rel15'
   build-mre_top          pass        191  make[1]: Leaving directory '/work/rel15'
   signoff-mre_slice      pass        783  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault
   signoff-mre_top        pass       1194  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco-reach-check        pass          3  make[1]: Leaving directory '/work/rel15'
   equiv-spine            pass         12  make[1]: Leaving directory '/work/rel15'
   flat-timing            pass         30  make[1]: Leaving directory '/work/rel15'
   slice-pin-share        pass          6  make[1]: Leaving directory '/work/rel15'
   clock-insertion        pass         76  make[1]: Leaving directory '/work/rel15'
   scan-shift             pass         16  make[1]: Leaving directory '/work/rel15'
   reset-xcheck           pass          1  make[1]: Leaving directory '/work/rel15'
   sensor-ir              pass          2  make[1]: Leaving directory '/work/rel15'
   idle-power             pass       1359  make[1]: Leaving directory '/work/rel15'
   spine-power            pass          4  make[1]: Leaving directory '/work/rel15'
   spare-power            pass          7  make[1]: Leaving directory '/work/rel15'
   hold-buffers           pass          5  make[1]: Leaving directory '/work/rel15'
   slvt-share             pass         10  make[1]: Leaving directory '/work/rel15'
   check-floorplan-slice  pass          7  all checks passed
   check-floorplan-top    pass          7  all checks passed
   egress-share           pass         69  egress share test: passed, 11 starts and 4 spacings
   handoff                pass        209  make[1]: Leaving directory '/work/rel15'
   handoff-readback       pass        329  make[1]: Leaving directory '/work/rel15'
   logs in build/checks/signoff; 4451 s in all with 12 threads, at commit 64bb8f2
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

No own check is open, and ``signoff/pending`` lost its two rows after the run.

Sign-off
--------

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The period goal (``period_ns`` at most 0.833) passed at both levels. Mutants: slice 100% and 100% (control), top 96.7% and 100%, the survivor being the access term of a slice's ``busy`` as before. IR at SS: slice 0.246%, top 0.845%, sensor pins 0.445% at most.

Worst setup paths at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - ``mre_slice``
     - +15.1 ps
     - ``u_walker.context_remaining[2][3]`` to ``u_walker.node_handle[25]``
   * - ``mre_top``
     - +14.2 ps
     - ``u_slice3`` to ``u_return.g_buffer[3].available_q``
   * - flat
     - +1.8 ps
     - ``eg1_ready`` to ``u_egress.u_port1.main_desc[219]``

The slice's worst paths are now its walker's, which the recovery left at its 10 ps margin in the flow's reading. The flat run's worst is a top input, read about 12 ps below the top's own timer. Hold at FF: slice +13.1 ps, top +11.6 ps, flat +11.6 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - r27
     - r33
   * - flat run, func at SS / FF (setup, hold)
     - +17.7 / +10.8 ps
     - +1.8 / +11.6 ps
   * - flat run, shift
     - passed
     - passed (setup +142.0 ps, hold +32.3 ps at SS)
   * - slice port groups, tightest functional
     - +26.0 ps, egress hold at FF
     - +14.5 ps, egress setup at SS
   * - spine's share of ``rst_n`` / ``wake``, worst slice (bound 225 ps)
     - 195.8 / 245.9 ps
     - 115.4 / 216.3 ps (``u_slice2`` / ``u_slice1``)
   * - sensor: REQ setup / hold, DATA, DONE, ALARM
     - +5.42 ns / +113.7 ps, +3.80 ns, +3.72 ns, +819.7 ps
     - +5.44 ns / +112.0 ps, +3.81 ns, +3.43 ns, +823.1 ps
   * - clock at the slice pins, spread SS / FF
     - -
     - 2.1 / 2.1 ps
   * - top hold buffers (at most 492)
     - 143
     - 166: 92 top ports into ``u_ingress``, 56 scan shift, 16 sensor crossings, 2 spine function
   * - SLVT share (at most 32%)
     - 6.83%
     - 1.22%, slice 0.88%, spine 2.55%
   * - spares, slice / spine
     - 2.38%, 21.0 um / 3.16%, 24.0 um
     - 2.38%, 21.0 um / 3.38%, 23.8 um
   * - scan shift, reset check, clock insertion, floorplans, egress share, sensor drop, equivalence of the spine, ECO reach check
     - passed
     - passed

The flat run's margin is thin. It reads the top's input paths about 12 ps and its output paths up to about 50 ps below the top's own timer, and the top's flow repairs the core ports with that much more delay (run r32). The slice's port groups lost margin because the recovery moved cells on the slice's own output paths, which its 400 ps budgets allow. The spine's ``wake`` share at ``u_slice1`` is 216.3 ps, against 169.8 ps in run r30, on a layout whose tree and repairs changed since.

Power
-----

Standard-cell power at SS in the bench's idle window and in the workload's event window at full load (``make idle-power``), split by the kinds of ``scripts/spine_power.py``:

.. list-table::
   :header-rows: 1

   * - Level, window
     - Leakage
     - Clock tree and gates
     - Registers
     - Logic and buffers
     - Total
   * - ``mre_slice``, idle
     - 0.135
     - 0.009
     - 0.000
     - 0.000
     - 0.144 mW
   * - ``mre_slice``, full load
     - 0.118
     - 2.074
     - 1.174
     - 0.837
     - 4.203 mW
   * - ``mre_top`` spine, idle
     - 0.134
     - 0.389
     - 0.189
     - 0.068
     - 0.781 mW
   * - ``mre_top`` spine, full load
     - 0.113
     - 1.257
     - 2.840
     - 3.342
     - 7.552 mW

The engine draws 1.356 mW idle (four slices and the spine) and 24.365 mW at full load, 5.6%. Against release 1.4 measured on the same windows (run r31: 1.868 and 25.017 mW), ``scripts/power_split.py`` gives -0.130 mW idle and -0.158 mW at full load a slice, and +0.010 and -0.018 mW at the spine. Without the spares' 6.5 uW the engine draws 1.350 mW idle, within release 1.1's 1.409 mW.

Leakage in the idle window by threshold, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT r27 / r33
     - LVT r27 / r33
     - RVT r27 / r33
   * - ``mre_slice``
     - 0.137 / 0.016
     - 0.090 / 0.076
     - 0.037 / 0.042
   * - ``mre_top`` spine
     - 0.038 / 0.050
     - 0.058 / 0.039
     - 0.042 / 0.046

A slice holds 168 SLVT cells (r24: 585, r27: 1,524), and most of its remaining LVT leakage is its clock tree, which the recovery leaves alone. The spine holds 487 SLVT cells against r27's 398, on the port paths that the flow repairs with the flat run's extra delays and that the recovery keeps out. The spine's idle power is 10 uW above r27's: its leakage fell by 4 uW and its dynamic power rose by 14 uW, which was not split further.

ECO trials and release bars
---------------------------

The release bars were applied to this build, one at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release``), the slice's beside the run's own power checks and the top's after the run. ``make eco-trials`` built both trial fixes on this build while its own checks ran (the flow reads +1.4 ps at SS after the slice's fix and +1.6 ps after the top's), and each was signed off whole with ``--record`` after the release bars, one at a time::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice trial gave +8.5 / +13.1 ps, the top trial +13.5 / +11.6 ps. ``frozen`` kept the base layers, pins and outline of both. The slice trial's gate lies 3.7 um from the centre of its pins and 60.3 um from its farthest pin, the request's port buffer. The top trial's farthest pin is 134.1 um from its spare, the input of the farthest of four copies of ``busy_q``, fed by one buffer. ``runs/signoff.csv`` now holds the trials' rows from this release.

Not run
-------

The trials' testbenches do not exercise their fixes (review row T3), and the scan shift check cannot show that the slice trial's gate opens in shift (row T1). Release 1.3's build, at 941 ps, was not measured on the new full-load window. The power split takes the slices' activity from ``u_slice0`` for all four, as the sign-off's power check does.
