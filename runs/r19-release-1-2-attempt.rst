r19: first clean make signoff of release 1.2, not signed off
============================================================

One ``make signoff`` of commit ``6defe52`` (spares at both levels, hand-off read-back at SS, TT and FF, clock insertion on the sign-off's extraction, the egress share bench), from a clone beside the project's folder with an empty build folder and 8 threads, took 6,277 s. The slice was signed off. The top failed one check, ``gatesim``, and the flat run failed on the spare flops. The ECO trials were built from this run's layouts but not signed off, and the release bars were not run.

.. code-block:: text

   signoff-mre_slice      pass       1445  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-mre_top        FAIL       2249  SIGNOFF FAIL mre_top (not signed off): 28 passed; failed: gatesim
   flat-timing            FAIL         43
   SIGN-OFF FAIL: 2 of 17 steps failed

Every other step passed: both builds, the clock insertion, scan shift, the four-state reset check, the sensor-pin drop, idle power, the spine's power, the hold buffers, the SLVT share, both floorplan checks, the hand-off views and their read-back at SS, TT and FF for both levels.

Top gate simulation
-------------------

All twelve tests of the top's synthesized netlist failed from the third random start, at the first microsecond, in the slice's credit check:

.. code-block:: text

   fail synth/test=latency: fails from seed3: %Error: mre_slice_rewriter.sv:186: Assertion failed in mre_tb.dut.u_u_slice3.u_rewriter: 'assert' failed.

The slices run as RTL in the top's gate simulation. The spine's reset pipeline and its credit returns power up at random, so the slice can see a reset of a cycle or two before the real one, which armed the check, and then a credit from the spine's unreset state. The check armed at the first reset cycle it saw. r15 passed the same tests, and the synthesized netlist changed only a little (12,696 cells against 12,705) together with the compiled bench (the new egress share bench is in the configuration), so the random start that exposed it is new. The assertions now arm after 16 cycles of reset, half the shortest core reset (commit ``1519f36``). With that change the bench compiled on this run's netlist passed the latency, workload and resets tests from the same seed. The whole ``gatesim`` check was not run again.

Flat run
--------

Every session failed with ``flat timing: 440 registers have no clock``. These are the CLK pins of the spare flops (80 in each slice copy, 120 in the spine), which are tied on purpose. The flat run now passes the spare flops by name and fails on any other unclocked pin (commit ``900e8a9``). On this run's layouts, func at SS then read ``0 unclocked registers besides 440 tied spare flops`` and passed at +33.1 ps setup. With the spare pattern broken on purpose it failed with 440 unclocked registers.

Figures
-------

These figures are from a run that did not pass and are not release figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r19
   * - Slice setup / hold, sign-off
     - +46.8 / +12.2 ps
     - +47.4 / +13.9 ps
   * - Top setup / hold, sign-off
     - +16.8 / +11.7 ps
     - +48.5 / +12.4 ps
   * - Flat func SS setup (after the fix above)
     - +13.3 ps
     - +33.1 ps
   * - Engine idle and full-load standard-cell power
     - 1.409 and 27.73 mW
     - 1.424 and 27.853 mW
   * - Idle ratio
     - 5.1%
     - 5.1%
   * - Spine hold buffers
     - 178
     - 135
   * - Spine cells, placed (flow's count)
     - 17,095
     - 17,918 (672 spares)
   * - Slice cells, placed (flow's count)
     - 17,640
     - 18,376 (740 spares)

The engine's idle power rose by 0.015 mW and its full-load power by 0.12 mW over r15. The spares' own leakage is about 1.3 uW a slice (OpenROAD ``report_power`` at SS on the routed slice), so the idle rise is larger than the spares' own power by about 0.008 mW, and the full-load rise was not traced. This target of the job stays open.

What was not done
-----------------

- No whole sign-off passed at the top, so the release bars and the whole sign-off of the ECO trials were not run.
- The assertion change leaves the slice's synthesized netlist as it was: a synthesis of commit ``1519f36`` equals this run's ``synth.v`` line for line, headers aside. The top's netlist was not compared.
