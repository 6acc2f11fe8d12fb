r27: release 1.4, the 1.2 GHz grade signed off from one clean make signoff
=========================================================================

Run r27 is ``make signoff`` of commit ``629b3b1`` with 8 threads, in a clone beside the project's folder with an empty build folder. It built both levels from their sources at 833 ps, signed both off whole with ``--record``, ran every own check and the egress share test, and built the hand-off views with their read-back. It ended::

   step                   result  seconds
   signoff-mre_slice      pass       1014
   signoff-mre_top        pass       1619
   flat-timing            pass         23
   slice-pin-share        pass          5
   idle-power             open       1230
   spare-power            open          5
   handoff-readback       pass        354
   (every other step pass)
   logs in build/checks/signoff; 4882 s in all with 8 threads, at commit 629b3b1
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

Two own checks are open in ``signoff/pending``, both release 1.1's power bounds, which were set at 941 ps (section Power).

.. image:: r27_top_final.png
   :width: 600

Sign-off
--------

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=25.247 period_ns=0.833 setup_slack_ns=0.046708 hold_slack_ns=0.010847
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=104.09 period_ns=0.833 setup_slack_ns=0.053624 hold_slack_ns=0.01136

The period goal (``period_ns`` at most 0.833) passed at both levels. Mutants: slice 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the survivor is the access term of a slice's ``busy``, known since r10. Coverage: slice 100% of lines and 99.6% of branches, top 99.8% and 99.5%. IR at SS: slice 0.247 / 0.231%, top 0.849 / 0.810% (VDD / VSS).

Worst setup paths at SS in ``func``:

::

   slice  +46.7 ps  u_registers.stale[0] -> u_registers.stale[31]
          +46.9 ps  u_registers.copies[0] -> u_registers.copies[30]
          +48.4 ps  u_lookup.check_sequence[0] -> u_window.u_macro/wd_in[55]
   top    +53.6 ps  eg0_ready -> u_egress.u_port0.main_desc[188]
          +53.6 ps  eg1_ready -> u_egress.u_port1.main_desc[148]
          +53.8 ps  eg0_ready -> u_egress.u_port0.main_desc[247]
   flat   +17.7 ps  u_egress.u_port0.main_desc[189] -> eg0_desc[189]
          +18.1 ps  u_egress.u_port0.main_desc[137] -> eg0_desc[137]
          +20.9 ps  u_egress.u_port0.main_desc[55] -> eg0_desc[55]

The slice's worst are its 32-bit statistics counters, the top's the new data enable of the egress descriptor registers, and the flat run's the egress outputs, whose budget the flat run counts from the whole engine's mean clock arrival. Hold at FF: slice +10.8 ps (``u_lookup.check_window`` scan path), top +11.4 ps, flat +10.8 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (r24, fixed top)
     - Release 1.4 (r27)
   * - Flat timing, setup SS / hold FF
     - +22.9 / +13.3 ps
     - +17.7 / +10.8 ps, both modes
   * - Tightest slice port group, flat
     - egress hold +28.1 ps
     - egress hold +26.0 ps
   * - Spine's share of ``rst_n`` / ``wake`` (``make slice-pin-share``)
     - not budgeted
     - at most 195.8 / 245.9 ps of 250 ps
   * - Sensor, REQ setup / hold, DATA and DONE, ALARM
     - +6.28 ns / +53.0 ps, +4.58 ns, +930.9 ps
     - +5.42 ns / +113.7 ps, +3.72 ns, +819.7 ps
   * - Drop at the sensor pins, VDD / VSS
     - 0.427 / 0.445%
     - 0.428 / 0.446%
   * - Idle ratio, engine (slice, spine)
     - 4.8% (3.3%, 10.7%)
     - 7.5% (6.3%, 10.2%)
   * - Engine standard cells, idle / load
     - 1.361 / 28.383 mW
     - 1.868 / 25.022 mW
   * - SLVT share, engine (slice, spine)
     - 2.71% (3.18%, 0.75%)
     - 6.83% (7.99%, 2.11%)
   * - Placed cells, engine (slice, spine)
     - 91,206
     - 95,079 (19,063, 18,827)
   * - Spares, share and reach, slice / spine
     - 2.68%, 20.9 um / 3.05%, 24.1 um
     - 2.38%, 21.0 um / 3.16%, 24.0 um
   * - Hold buffers at the top (at most 492)
     - 56
     - 143
   * - Scan shift, four-state reset, clock insertion, floorplan, egress share
     - pass
     - pass
   * - Hand-off read-back, worst difference
     - 1.2 ps
     - 2.2 ps (tolerance 16.7 ps, 2% of the period)

Power
-----

``scripts/power_split.py`` scales release 1.3's internal and switching power by 941/833, keeps its leakage, and compares with r27 group by group::

   power split: engine idle: 1.361 mW before, 1.434 mW from the clock's scaling alone, 1.868 mW after; scaling +0.074 mW, the rest +0.433 mW
   power split: engine load: 28.383 mW before, 31.974 mW from the clock's scaling alone, 25.022 mW after; scaling +3.591 mW, the rest -6.952 mW

At idle the rest is the slices' leakage, +0.088 mW a slice, from the SLVT cells that repair chose at 833 ps (585 to 1,524 a slice), and 0.081 mW in the spine, mostly its clock tree. At full load the spine's rest is +1.044 mW: the egress port registers (+0.43 mW, the skid banks now clocked at every edge of a saturated port, review row P7), the spine's logic and repair buffers (+0.50 mW) and its clock tree (+0.27 mW), less the port buffers. The slice's full-load figure fell by 2.0 mW beside the scaling, mostly in its registers and clock tree. The power check takes the slice's activity from ``u_slice0`` in the workload's saturated window, and at 833 ps that window starts at cycle 40,729 rather than 35,436, because the register port's 5 ns clock moves the traffic against the core clock, so ``u_slice0`` carries a different share of the work. The engine's full-load figure therefore does not compare directly with r24's, and the split's rest holds that difference besides the cells. The engine's idle power misses release 1.1's 1.465 mW bound, and the same without the spares misses 1.409 mW, so ``idle-power`` and ``spare-power`` stand in ``signoff/pending``. The idle ratio holds.

How the run was reached
-----------------------

Run r26 named the paths that fail at 833 ps and their causes, and the changes were reviewed before the RTL changed (``doc/design_review.rst``, rows P1 to P10). Trial builds in the project's folder, each timed with the sign-off's own slack check and the flat run, then fixed what the review and the trials found:

- The slice's root clock gate: its enable inputs ``rst_n``, ``wake`` and ``scan_en`` take a 250 ps budget. A trial at 275 ps gave the slice a clock tree 74 ps deeper (mean insertion 364.5 against 290.3 ps at SS), and the flat run then missed on the egress outputs by 8.4 ps, so the budget stays at 250 ps. ``make slice-pin-share`` holds the spine to it on all four slices.
- The scan ports: the slice chains are gated with ``scan_en`` at the spine. The top's flow then had to time ``func`` with ``scan_en`` at 0, as the sign-off does (row P1), the scan stitch had to count the 64 gate inputs (row P2), and both chain traces had to pass them (row P3).
- The egress port clock gates open without the raw ``eg_ready``. In the first form, synthesis inferred a second gate from the new data enable, which delayed the egress registers' launch by one gate, and the flat run read -9.1 ps on the egress outputs. Synthesis now leaves those registers' enables as multiplexers (``TOP_UNGATED`` in ``mk/top.mk``), and the flat run read +16.6 ps.
- The flat run counts the top's output budgets from the whole engine's mean clock arrival, which lies behind the slices' trees, and read the egress outputs 40 to 70 ps lower than the top's own timer. The top's setup repair margin rose from 10 to 25 ps and the slice's from 10 to 20 ps.

The first clean ``make signoff`` of these changes (commit ``ad7f9d3``) signed off the slice and failed the top's electrical check on one port::

   FAIL  electrical   12 of 13 items passed, 82 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The global route's repair had moved ``u_reset.u_port_reset_sync.sync_stage2`` onto the ``rst_n`` port's net, where release 1.3 had a repair buffer. The port buffering of detailed placement became a procedure that the global route and ECO stages call again after their repairs (commit ``629b3b1``). On a trial build the global route buffered ``rst_n`` again, and the top's electrical and slack checks passed. That first run's own checks ran to the end and are not used here.

ECO trials
----------

``make eco-trials`` built both trial fixes on this run's routed levels, and each was signed off whole with ``--record`` after the run, one at a time::

   SIGNOFF FAIL mre_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
           fail setup/func/SS: -0.067897 ns (at least 0), cfg_req to u_clock_gate.u_cell/ENA; 1 of 10787 endpoints miss
   FAIL  slack        47 of 48 items passed, 194 s
           fail setup/func/SS: -0.041795 ns (at least 0), u_reg_core.busy_q$_DFFE_PP_/QN to u_slice2/wake; 4 of 12782 endpoints miss

The slice trial ORs ``cfg_req`` into the root clock gate's enable, and ``cfg_req`` keeps the 400 ps budget of a data port, so it misses the gate's early clock by 67.9 ps, the cause that run r26 found for ``rst_n``. A fix of that kind needs ``cfg_req`` in the gate inputs' 250 ps budget, which the released constraints do not give. The top trial ORs the register core's busy level into each slice's ``wake`` through an inverter and an OR gate on spares up to 24.2 um away, which adds two gates to a path that the slice's 250 ps budget for ``wake`` now binds, and it misses by 41.8 ps at ``u_slice2``. Its whole sign-off was stopped after the checks above had run (frozen, equivalence, rtl, electrical, clocks, sdc, grid, lvs and power passed), so that the release bars could run in the session's time; its verdict could only be FAIL, and its figures were not recorded, so ``runs/signoff.csv`` still holds release 1.2's rows for ``mre_top_eco``. Both trials stay open with these figures.

Release bars
------------

Applied afterwards on this build, one at a time, each in a folder of its own (``signoff run signoff/NAME.toml --release``)::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first attempt stopped when the machine's disk filled during the slice's routing check, and it was run again from an empty folder.

Not run
-------

The rest of the top trial's whole sign-off (see above). The spine's equivalence per module against release 1.0 (``make equiv-spine``) was not run and fails on the three modules that the egress rule changed.
