r24: release 1.3, the egress share fix signed off from one clean make signoff
=============================================================================

Run r24 is ``make signoff`` of commit ``2caba3d`` with 8 threads, in a clone beside the project's folder with an empty build folder. It built the slice and release 1.2's top from their sources, made the egress share fix of run r23 on that routed top (``make egress``), signed off all three whole with ``--record``, ran every own check on release 1.2's top, the flat-run checks on the fixed top, and the hand-off views of all three with their read-back. It took 6,638 s and ended::

   logs in build/checks/signoff; 6638 s in all with 8 threads, at commit 2caba3d
   SIGN-OFF DONE: every step passed or is listed in signoff/pending

``signoff/pending`` is empty.

.. image:: r24_egress_top_final.png
   :width: 600

Sign-off
--------

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_top_egress: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's and release 1.2's top's recorded figures equal r22's to the last digit (``runs/signoff.csv`` unchanged in those rows), so release 1.2's layout was rebuilt exactly. For ``mre_top_egress``::

   PASS  frozen       3 of 3 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 1303 s
   figures: ... setup_slack_ns=0.030849 hold_slack_ns=0.013324 cells_added=0 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=65

Mutants: 96.7% of all (29 of 30) and 95.0% of control (19 of 20). The survivors are the access term of a slice's ``busy`` (known since r10) and ``mre_slice_walker.sv:533`` in ``u_slice3``, which r22's draw of release 1.2 caught with ``soak`` seed 2 and which the fixed top's runs no longer reach. After this run ``soak`` seed 6 was added to the fixed top's configuration as an ``[[extra_bench]]``; it fails with that mutant in and passes without it (``doc/verification.rst``, section Surviving mutants). This run did not run it.

Release bars, afterwards on this build, one at a time, each in a folder of its own::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_top_egress: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's top (r22)
     - Release 1.2's top (r24)
     - Fixed top (r24)
   * - Flat timing, setup SS / hold FF
     - +24.0 / +13.4 ps
     - +24.0 / +13.4 ps
     - +22.9 / +13.3 ps
   * - Tightest slice port group, flat
     - egress hold +28.1 ps
     - the same
     - the same
   * - Sensor, REQ setup / hold, ALARM
     - +6.28 ns / +53.0 ps, +930.9 ps
     - the same
     - the same
   * - Drop at the sensor pins, VDD / VSS
     - 0.427 / 0.445%
     - the same
     - 0.427 / 0.445%
   * - Static IR of the top, VDD / VSS (sign-off)
     - 0.838 / 0.799%
     - the same
     - 0.838 / 0.799%
   * - Idle ratio, engine (spine)
     - 4.9% (12.2%)
     - the same
     - 4.8% (10.7%)
   * - Engine standard cells, idle / load
     - 1.355 / 27.621 mW
     - the same
     - 1.361 / 28.383 mW
   * - Scan shift, reset check
     - pass
     - pass
     - pass
   * - Egress share, four loaded; rate with a slow third slice
     - not stated
     - not run
     - 25.0%, wait 2; 2.000 copies an edge
   * - Hand-off read-back, worst difference
     - 0.9 ps
     - 0.9 ps
     - 1.2 ps

Clock insertion, spine and spare power, hold buffers (56), SLVT share (2.71%, at most 3.18%) and both floorplan checks ran on release 1.2's top and gave r22's figures. The fixed top's flat setup falls by 1.1 ps on ``scan_in[31]`` into ``u_slice3`` and its hold by 0.1 ps; the cause was not traced.

Mask layers
-----------

``make egress-mask-layers`` compared release 1.2's top GDS with the fixed one::

   mask layers: M2 (20/0) differs in 731 shapes, 2.1475 um2
   mask layers: M3 (30/0) differs in 679 shapes, 5.9283 um2
   mask layers: M4 (40/0) differs in 359 shapes, 6.9678 um2
   mask layers: M5 (50/0) differs in 245 shapes, 8.0670 um2
   mask layers: M6 (60/0) differs in 153 shapes, 6.1999 um2
   mask layers: M7 (70/0) differs in 63 shapes, 9.1929 um2
   mask layers: 12 of 47 pairs changed, on M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
   MASK LAYERS PASS: only via and metal layers changed, table in build/checks/egress/mask_layers.tsv

Power
-----

The engine's full-load standard-cell power rose by 0.762 mW, where the job allows only the fix's own cells. ``scripts/spine_power.py`` on the two windows of both tops splits the spine's rise (5.022 to 5.785 mW at load):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2's top, load (mW)
     - Fixed top, load (mW)
   * - logic
     - 0.989
     - 1.263
   * - repair buffers
     - 0.832
     - 1.070
   * - port buffers
     - 0.315
     - 0.429
   * - egress port 0 registers
     - 0.377
     - 0.478
   * - return entries, slices 0 to 3
     - 0.408, 0.151, 0.144, 0.151
     - 0.216, 0.219, 0.209, 0.220
   * - clock tree
     - 0.853
     - 0.859

The rise lies in the egress data path and its port buffers. With four slices loaded, each port now takes a different slice at every edge, so the 256-bit copy registers, the head multiplexers and the ``eg*_desc`` port buffers see copies of unrelated lists back to back, where release 1.2's port 0 carried one list's copies, which differ only in their per-receiver fields. The return entries' power moves from slice 0, which held port 0 in release 1.2's workload, to an even spread. The fix's own four flops draw about 4 uW. The idle power rises by 6 uW. The full-load target stays open with this figure. No second attempt was made: the rise follows from the fair share that the job asks for, not from the fix's cells.

Not run
-------

The ECO trials of release 1.2, which ``make signoff`` no longer builds. The ``soak`` seed 6 run in a whole sign-off of the fixed top.
