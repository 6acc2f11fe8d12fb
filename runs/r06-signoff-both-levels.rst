r06: whole sign-off of both levels
==================================

Both levels were signed off in whole, one after the other, with ``signoff run signoff/mre_slice.toml -j 8 --record`` and then ``signoff run signoff/mre_top.toml -j 8 --record``, on the RTL frozen at ``decbcd9``, the slice fed at the top's M7 crossings (``flow/slice/feeds.toml``) and the top's grid of r05. The recorded figures are in ``runs/signoff.csv`` (commit ``c62fc34``).

::

   SIGNOFF PASS mre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN mre_top (not signed off): 26 passed; open: power, ir, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The slice is signed off. The top passes every check that can judge it, levels included (the slice's run says PASS on the same GDS and RTL). Its three open items are faults of the command, listed in ``signoff/pending`` with the project's own checks that stand in: the power and drop checks stop on the locked limits' fakeram entries, which name macros that at the top lie only inside the slices (``make top-power`` and ``make sensor-ir`` measure both on a configuration copy), and the sdc check reads the input delay that starts the sensor alarm's paths as hiding paths (``scripts/check_alarm_arc.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mre_slice``
     - ``mre_top``
   * - setup slack at SS (ps)
     - +46.8
     - +4.9
   * - hold slack at FF (ps)
     - +12.2
     - +13.0
   * - placed cells
     - 17,640
     - 21,122 (spine)
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - IR drop
     - 0.22% (fed at the top's crossings)
     - 0.84% VDD, 0.80% VSS (own run, r05)
   * - mutants caught, all and control
     - 96.7% and 95%
     - 90% and 95%
   * - lines and branches covered
     - 100% and 99.6%
     - 99.8% and 99.5%

The top's setup margin fell from +38.0 ps in r03 to +4.9 ps; its worst path runs from ``u_slice2``'s ``cfg_ack`` into the register core's read data. The paths through the SRAMs rest on their typical-only views and are estimates. Not run here: the project's own checks after these runs (they were run on the same layouts in r04 and r05).

From a clean clone of this commit with an empty HOME, ``.ci/run`` passed all 15 steps in about 8 minutes, and ``make gds-top handoff-top`` then took both levels to GDS and their hand-off views in about a minute on 8 threads, with 0 router markers and a top DEF equal byte for byte to the one signed off here. The whole ``make signoff`` was not run end to end in one go.
