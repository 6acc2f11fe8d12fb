r34: the column derivative's first layouts
==========================================

This record covers the first builds of ``mre_col_slice`` and ``mre_col_top`` from the plan's section "Column derivative" and review rows D1 to D4, their sign-offs and own checks, and the flow settings that the column took from them. Every layout was built with 8 or 6 threads, and the released levels were rebuilt after every change to a shared script and compared with run r33's DEFs, which they matched byte for byte. Slack is the flow's own reading unless a line says sign-off or flat.

Slice
-----

The column slice (commit ``31b6e30``) is 111.240 x 183.600 um with its SRAMs stacked in two groups and its pins in the column's data-flow order. Threshold recovery keeps 30 ps more on its port paths, so 40 ps in all, because in release 1.5 recovery used the slack that the port budgets leave and took the flat run's egress group from +72.7 to +14.5 ps. It left 234 SLVT cells (released slice 168).

.. code-block:: text

   SIGNOFF PASS mre_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=20424 core_area_um2=19791 cell_area_um2=3257.6 ... setup_slack_ns=0.014885 hold_slack_ns=0.01375
   drop/VDD 0.20444 % (at most 0.7), drop/VSS 0.20952 % (at most 0.7)
   pass  final utilization 54.2% is 53% within 3 points

Top
---

.. list-table::
   :header-rows: 1

   * - Build
     - What failed
     - Cause
     - Fix
   * - ``0c28db3``, first global route
     - global route stopped at -57.8 ps
     - Hold repair put delay cells on the descriptor ports' nets, and the port buffering that follows repair took them for logic and added a second 104 ps delay cell behind each (``in_desc[101]``).
     - The port buffering counts hold repair's delay cells as buffers (``3a04632``). Global route then ended at +41.0 ps.
   * - ``4cc766d``
     - sign-off slack, -0.6 ps on ``send_desc[108]`` to ``u_slice3/in_desc[108]``; floorplan check, spares 4.25% of the cell area
     - Recovery had moved the repeaters of the 270 um descriptor path to the upper slices down to 10 ps by the flow's timer, which the sign-off read 10.8 ps lower. The 378 um spine took 38 spare clusters at the released 24 um radius.
     - The column top keeps the paths into the slices' ``in_valid`` and ``in_desc`` out of recovery, and places spare clusters to 27 um with a stated distance of 30 um (``596a4aa``): 28 clusters, 3.17%, 29.2 um.
   * - ``596a4aa``
     - flat run -31.6 ps (``scan_out[34]``) and -4.4 ps (``scan_out[33]``); spine's share of ``wake`` 254.2 ps (``u_slice1``) and 257.1 ps (``u_slice3``)
     - The flat run counts the output budgets from the engine's mean clock, 70 ps before the column spine's registers, against 45 ps in release 1.5. The flow's own share estimate at global route was 162.9 ps, because it counts from the slice view's latest register clock on global routes, and so repair had no reason to work on ``wake``.
     - The column top repairs its core clock outputs with 95 ps of extra output delay and its slice gate inputs 90 ps under the share bound (``fa77c50``).

The sign-off of ``596a4aa`` passed every check but the record, which failed only because that run was made without ``--record`` and ``runs/signoff.csv`` had no row for the new level yet:

.. code-block:: text

   SIGNOFF FAIL mre_col_top (not signed off): 29 passed; failed: record
   figures: ... die_area_um2=1.1022e+05 ... setup_slack_ns=0.016103 hold_slack_ns=0.011319
   drop/VDD 0.6446 % (at most 1.8), drop/VSS 0.60952 % (at most 1.8)

The settings of ``fa77c50`` were built in a folder of their own, with the sign-off's slack check and the flat and share checks on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``596a4aa``
     - ``fa77c50``
   * - Sign-off slack check, setup / hold
     - +16.1 / +11.3 ps
     - +15.8 / +10.5 ps
   * - Flat run, func at SS, setup / hold
     - -31.6 / +18.6 ps
     - +10.5 / +28.6 ps
   * - Flat run, func at FF, hold
     - +11.3 ps
     - +10.6 ps
   * - Spine's share of ``wake``, ``u_slice1`` / ``u_slice3``
     - 254.2 / 257.1 ps
     - 177.1 / 190.8 ps
   * - Spine's share of ``rst_n``, at most
     - 138.2 ps
     - 137.9 ps

No stage was added on ``wake`` or the descriptor: the layout brings the share under 225 ps.

Own checks on ``596a4aa``
-------------------------

.. code-block:: text

   SENSOR IR PASS: worst drop at the sensor pins 0.508% of 0.63 V, limit 1.0%
   hold summary: 410 hold buffers
   SLVT SHARE PASS: at most 6.09% against 32%
   insertion summary: SS clk at the slice pins 195.3 to 204.3 ps, spread 9.0 ps
   SCAN SHIFT PASS: mre_col_slice and mre_col_top
   ECO REACH CHECK PASS: mre_col_slice's stage stopped on a gate out of reach and stated its reach to the farthest pin
   engine              24.084        1.518     6.3%
   idle power: engine: idle power 1.518 mW, over 1.465 mW

The engine's idle standard-cell power misses its bound. The four slices draw 0.142 mW each idle against 0.144 mW in r33, and the spine 0.948 mW against 0.781 mW:

.. list-table::
   :header-rows: 1

   * - Spine, idle (mW)
     - r33
     - r34
   * - clock tree
     - 0.395 (522 cells)
     - 0.509 (618 cells)
   * - repair buffers
     - 0.048 (3,186)
     - 0.092 (5,668)
   * - logic
     - 0.058
     - 0.073
   * - leakage, all spine cells
     - 0.134
     - 0.200

The spine's tree spans 378 um against 283 um, its trunk of BUFx12 draws 0.148 mW idle against 0.064 mW, and three delay stages at its root were needed to meet the slices' insertion. Both idle bounds stand in ``signoff/pending`` with these figures.

What was not run on these builds: the hand-off read-back of ``fa77c50``'s layout, the whole sign-off of ``fa77c50`` (only its slack check), and the ECO trials, which are not repeated for the derivative.
