r31: a full-load power window set by the workload's own events
==============================================================

The full-load window of ``make idle-power`` now opens at the core edge that accepts the workload test's 100th descriptor and lasts 3,000 core cycles. ``make workload-window`` finds it with ``scripts/workload_window_probe.sv``, which is bound into ``mre_top`` beside the locked testbench, in a Verilator run with the sign-off's build options and plusargs (``scripts/workload_window.py``). The check fails unless both ports move a copy at every edge of the window, and ``make idle-power`` passes the two times to each level's power check as numbers. The idle window stays on the testbench's ``idle_from_ns`` and ``idle_to_ns``, because it holds no traffic and lasts 2,000 core cycles at any period.

A power run counts only if its own workload run printed the same figures as the probe's run (``load_from_ns``, ``load_to_ns``, ``idle_from_ns``, ``idle_to_ns`` and ``egress_copies_per_cycle``), since the window's times name edges of that one run. Release 1.4's four power runs all matched it.

Where the window stood
----------------------

The probe ran the RTL testbench at both periods (``workload_window.py run`` and ``compare``, with ``--period-ns 0.941`` for the second). In the sign-off's simulator:

.. list-table::
   :header-rows: 1

   * - Window, period
     - Opens after the first accept
     - Descriptors
     - ``u_slice0`` share of descriptors / copies
   * - Testbench's, 833 ps
     - 398 cycles
     - 628
     - 22.5% / 25.0%
   * - Testbench's, 941 ps
     - 398 cycles
     - 660
     - 21.8% / 25.0%
   * - Probe's, 833 ps
     - 217 cycles
     - 626
     - 22.0% / 25.0%
   * - Probe's, 941 ps
     - 215 cycles
     - 664
     - 21.7% / 25.0%

The testbench's window was already at the same place in the workload at both periods. It opens at another absolute cycle (40,679 against 35,398) only because the register programming before it lasts 40,280 core cycles at 833 ps and 34,999 at 941 ps. What differs is the traffic itself. The two periods' runs share no descriptor handle, from the first accept on, so neither window holds the same descriptors or copies at both periods::

   workload window: probe window, descriptors in both runs: 0 of 626 and 664
   workload window: probe window, copies in both runs: 0 of 6000 and 6000
   workload window: the probe's windows hold different descriptors and copies at periods of 0.833 and 0.941 ns

In Verilator every process of the testbench draws from one random stream. The ingress driver draws at every core edge while the register port programs the tables, and that phase lasts a different number of core cycles at each period, so the descriptors that follow come from another point of the stream. This cannot be changed without changing the testbench or the sign-off's simulator. The project's simulator draws for each process from a stream of its own. There, both periods make the same 2,600 descriptors, and the probe's window holds 680 of the same descriptors at both periods (of 689 and 680) and 5,031 of 6,000 copies. The rest differ because the ingress driver's 3% withdrawals reorder the queue on other edges.

In every saturated window each slice moves exactly 25.0% of the copies, since the egress rule serves four loaded slices in turn. ``u_slice0``, whose activity stands for all four slices, gets 22.0% of the descriptors in the probe's window at 833 ps and 21.7% at 941 ps, 0.3 points apart (the testbench's window: 22.5% and 21.8%). Between the other slices the descriptor shares differ by up to 6.0 points (``u_slice3``, 20.8% against 26.8%).

Release 1.4 on the new window
-----------------------------

``make idle-power`` on run r27's whole sign-off runs of both levels, read-only, with the power checks in this run's build folder::

   idle power: mre_slice load window: activity is counted from 33775.7 to 36277.7 ns of the run's 48783.9, standard cells 4.362 mW (leakage 0.234 mW), macros and blocks 27.172 mW
   idle power: mre_top load window: activity is counted from 33775.7 to 36277.7 ns of the run's 48783.9, standard cells 7.570 mW (leakage 0.116 mW), macros and blocks 0.378 mW
   level         load (mW)    idle (mW)    ratio
   mre_slice         4.362        0.274     6.3%
   mre_top           7.570        0.771    10.2%
   engine           25.017        1.868     7.5%
   idle power: engine: idle power 1.868 mW, over 1.465 mW
   IDLE POWER FAIL

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Testbench's window (r27)
     - Probe's window (r31)
   * - ``mre_slice`` at full load / idle
     - 4.363 / 0.274 mW
     - 4.362 / 0.274 mW
   * - ``mre_top`` at full load / idle
     - 7.569 / 0.771 mW
     - 7.570 / 0.771 mW
   * - Engine at full load / idle
     - 25.022 / 1.868 mW
     - 25.017 / 1.868 mW
   * - Idle ratio, engine
     - 7.5%
     - 7.5%

The engine's full load is 0.005 mW lower on the probe's window (25.0168 against 25.0224 mW), well within release 1.1's bound of 29.78 mW, and the idle figures are unchanged. The idle bounds stay missed, so ``idle-power`` and ``spare-power`` still fail and stay in ``signoff/pending``. Beside the spares, ``make spare-power`` gives 25.0105 mW at full load (bound 27.73 mW, met) and 1.8613 mW idle (bound 1.409 mW, missed).

Commands
--------

::

   make workload-window
   make idle-power CHECK_THREADS=3 SIGNOFF_RUNS=/var/cache/mre/rel14b/build/signoff
   make spare-power
   python3 scripts/workload_window.py run --out build/checks/workload_window --period-ns 0.941 --accepts 100 --cycles 3000
   python3 scripts/workload_window.py compare build/checks/workload_window/workload_0p833.json \
       build/checks/workload_window/workload_0p941.json

``build/mre_slice`` and ``build/mre_top`` held links to r27's layouts and slice views, and ``build/signoff/mre_slice`` a copy of r27's slice report, which the top's power check reads. The window JSON was copied to ``workload_0p833.json`` before the compare. The power checks ran one at a time with 3 threads.

Failing cases
-------------

Each of these was run and failed as stated:

- ``--accepts 5000``: "the run accepted 2600 descriptors, and the window opens at accept 5000", ``WORKLOAD WINDOW FAIL``. ``make idle-power WINDOW_ACCEPTS=5000`` stopped there, before any power run.
- ``--accepts 1`` and ``--accepts 2500``: "5979 copies on 2990 edges in 3000 cycles" and "1438 copies on 828 edges", "the window is not saturated".
- ``idle_power.py`` with no window file: ``IDLE POWER FAIL`` before any power run.
- ``idle_power.py --reuse`` on this run's power checks, given a window whose ``load_from_ns`` figure was changed to 33926.8: "the power run's workload is not the probe's: load_from_ns 33926.7 against 33926.8" for all four runs, ``IDLE POWER FAIL``.
- The same with the window moved one edge later: "the power check says 'activity is counted from 33775.7 to 36277.7 ns ...', not 33776.583 to 36278.583 ns" for both load runs. ``spare_power.py`` with that window: "the mre_slice load run did not count 33776.583 to 36278.583 ns".

Not done
--------

Release 1.3 (r24, 941 ps) was not measured again, so the two releases' full-load figures stay apart, and in the sign-off's simulator they are drawn from different traffic in any window. ``make egress-power-model`` fails on this run's activity and on r27's alike, and for a reason older than this change. Its workload runs take the testbench's default period of 941 ps, so at 833 ps they are another random stream than the sign-off's, and it sums them over the testbench's window::

   egress power model: fix: eg0_desc toggles 0.4336 in the sign-off's activity against 0.4023 in the trace
   egress power model: fix: eg1_desc toggles 0.4332 in the sign-off's activity against 0.4399 in the trace
   EGRESS POWER MODEL FAIL

With r27's activity the first line reads 0.4335. The model needs the clock's period in its runs and the probe's window before it can be compared with the sign-off at this grade. Neither was changed here.
