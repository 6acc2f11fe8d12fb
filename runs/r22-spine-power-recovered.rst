r22: clean make signoff with the spine's power recovered
========================================================

One ``make signoff`` of commit ``204d797`` from a clone beside the project's folder, with an empty build folder and 8 threads, took 6,904 s. The commit carries release 1.2's design and adds the two settings of record r21 to the spine's flow: BUFx4 leaves in its clock tree (``ef6d8fb``) and a power recovery after the global route's setup repair (``204d797``). The slice is built as in r20 and equals it. The run records both trials' sign-offs under their own names, as ``make signoff`` does since ``7c2b849``, and it runs ``spare-power``.

.. code-block:: text

   signoff-mre_slice      pass   991  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-mre_top        pass  1656  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-mre_slice_eco  pass   852  SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-mre_top_eco    pass  1502  SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   spare-power            pass     4  SPARE POWER PASS (engine load without spares 27.6139 mW against 27.7300 mW)
   (also eco-reach-check, flat-timing, clock-insertion, scan-shift, reset-xcheck, sensor-ir, idle-power,
    spine-power, hold-buffers, slvt-share, both floorplan checks, handoff, handoff-readback: all pass)
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

The release bars were applied to this build afterwards, one level at a time, and both passed, their record checks included (the top's took 1,642 s, its DRC on 215 of 1,073 windows). This run is release 1.2, named in the README and in ``runs.rst``; it replaces the first landing of release 1.2 at ``46e97f1`` (run r20), which missed the engine's power beside its spares.

.. code-block:: text

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.1)
     - r20 (release 1.2)
     - r22
   * - Slice setup at SS / hold at FF, sign-off
     - +46.8 / +12.2 ps
     - +47.4 / +13.9 ps
     - +47.4 / +13.9 ps
   * - Top setup at SS / hold at FF, sign-off
     - +16.8 / +11.7 ps
     - +48.5 / +12.4 ps
     - +36.1 / +13.3 ps
   * - Flat, worst setup (func SS) / hold (FF, both modes)
     - +13.3 / +11.7 ps
     - +33.1 / +12.4 ps
     - +24.0 / +13.4 ps
   * - Engine idle / full-load standard-cell power
     - 1.409 / 27.73 mW
     - 1.424 / 27.853 mW
     - 1.355 / 27.621 mW (4.9%)
   * - Engine without spares (``spare-power``)
     - 1.409 / 27.73 mW
     - 1.4168 / 27.8462 mW, missed
     - 1.3480 / 27.6139 mW, met
   * - Spine idle ratio
     - 13.1%
     - 13.0%
     - 12.2% (0.615 of 5.022 mW)
   * - Spine cells, placed / hold buffers
     - 17,095 / 178
     - 17,918 / 135
     - 17,702 / 56
   * - SLVT share, engine / worst level
     - 3.3% / 3.34%
     - 3.24% / 3.49%
     - 2.71% / 3.18%
   * - Spine spares, share, largest distance
     - none
     - 672 in 24 clusters, 3.02%, 24.2 um
     - 672 in 24 clusters, 3.05%, 24.1 um
   * - Engine power at SS in the workload
     - 102.2 mW
     - 102.2 mW
     - 102.1 mW
   * - Top ECO trial, setup / hold (sign-off)
     - no trial
     - +47.9 / +12.4 ps
     - +36.0 / +13.3 ps

The top's worst setup path is now functional, a carry of the register core's ingress counter (``u_reg_core.ingress_count[1]`` to ``ingress_count[30]``, +36.1 ps), where the recovery gave back slack above the repair's 10 ps margin. The top's margins stay above release 1.1's (+16.8 / +11.7 ps), but the setup is 12.4 ps below release 1.2's.

ECO trials
----------

The slice trial took the same spare as in r20 (``spare_c02_or2_0``, 8.5 um) and signed off as in r20. The top trial's inverter and four or2 gates took spares 7.2 to 24.3 um from their pins' centres, with no router marker.

.. code-block:: text

   SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Notes
-----

- ``runs/signoff.csv`` holds this run's recorded figures (the top's and both trials' changed, the slice's equal r20's), and the release bars above compared the build with them. The file at ``46e97f1`` holds r20's.
- ``signoff/pending`` listed ``spare-power`` at the start of this run, as the first landing of release 1.2 missed it. The check passed here, so the row is taken out.
- The layout picture is ``runs/r22_top_final.png``, also ``doc/layout.png``.
