r23: egress share fix as a metal-only ECO on release 1.2's top
==============================================================

Finding C10 asks for a fair egress merge in release 1.3, made on release 1.2's routed top with the spine's spare cells. Every run below starts from release 1.2's routed top of run r22 (``build/mre_top/final.odb`` of a build of ``32cfa77``) and runs the ECO stage (``flow/top/spare_eco.tcl``) in a folder of its own. The setup and hold figures are the layout tool's, at SS and FF on its own extraction at the end of the stage, except where the sign-off is named.

Gate-level difference
---------------------

The spine's netlist is flat, and the egress arbiter is about 146 gates after synthesis, with both grants computed side by side from the flops (``available_q``, the two ports' ``main_slice``, ``skid_slice`` and ``skid_valid``, and both pointers). The grant nets were found by simulating the routed netlist on 1,024 random states of those flops and matching each net against the RTL's functions. Port 0's grant exists as four nets (``_12002_``, ``_11994_``, ``_12020_``, ``_12030_``) with their inverters and buffer trees, and port 1's as four more, but port 1's grant is computed from the flops directly, not from port 0's nets, and ``pop[2]`` and one pointer bit take inner nets of both. Changing port 0's grant therefore means rebuilding port 1's too.

The arbiter's paths in r22 have 65.7 to 139 ps of setup slack in the layout tool (from port 0's ``skid_slice[1]`` 65.7 ps, from ``available_q[1]`` 67.5 ps, ending at ``main_desc`` bits and at ``available_q[1]``).

Attempts at the C10 rule
------------------------

- The rule as C10 states it: an open synthesis of both grants from the eligible sets and pointers onto the spares' cell types (``INVx2``, ``NAND2x2``, ``AOI21x1`` and the rest of the spare mix) needs 146 gates. The three clusters within 25 um of the arbiter (``c02``, ``c22``, ``c14``) hold 69 free combinational spares, and the four within 30 um 92, with three ``AO22`` and one of each complex gate per cluster. It does not fit.
- A smaller form of the same function: keep the old arbiter as the source of both grants and feed port 0's side of it a masked eligible set, which makes port 1's grant follow. The mask needs port 0's round-robin choice, whether it is in both ports' sets, and whether port 1 keeps a second slice: about 40 gates and nine gate levels in front of the arbiter's own six to seven, on paths with 66 to 90 ps of slack, at 25 to 35 ps a level at SS. This form was worked out on the netlist model and not run through the stage, because its depth alone exceeds the slack by more than 150 ps.
- Spares of farther clusters add wire to the same depth, so they were not tried.

Since the spares within reach cannot hold C10's rule within the timing, the release takes a different rule, stated in *Moundbuilder-MRE interface*, section Egress share: port 0 does not take again the slice of the copy in its own output register at an edge after which three or more slices stay loaded and port 1's skid register is empty. The rule is applied through the same masked eligible set, with a register (``retake_q``) in place of the deep logic, so that the mask reaches the arbiter one or two gates after a flop.

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 58 12 12 12

   * - Run
     - Fix
     - Spares
     - Setup
     - Hold
   * - r23a
     - Condition registered from the available flags, ANDed with port 1's ``space`` and each ``main_slice`` in two levels after the flop
     - 18
     - -83.5
     - +13.2
   * - r23b
     - Stopped by the stage: a gate named a net that a later line creates (``eco: FAIL line 5: no net eco_crowded_q``)
     - -
     - -
     - -
   * - r23c
     - ``space1`` taken from its inverter into one gate, the mask gates in cluster ``c02``
     - 13
     - -58.1
     - +13.2
   * - r23d
     - Port 1's room at the next edge folded into the register (D of ``skid_valid``), two copies of the flop
     - 14
     - -1.4
     - +13.1
   * - r23e
     - Three copies of the flop, one for slice 1's mask alone
     - 15
     - +4.9
     - +13.2
   * - r23f
     - Slice 3's mask as ``OAI22`` in ``c02`` instead of ``AOI21`` in ``c22``
     - 17
     - +10.7
     - +13.1
   * - r23g
     - Four copies of the flop
     - 18
     - +12.0
     - +13.1
   * - r23h
     - Condition from the slices that stay loaded at the next edge (a copy arrives or two are held), which removes fault C12 (below)
     - 26
     - +17.0
     - +13.1

In r23a the flop's output drove five gates in three clusters (13.1 fF, 160 ps clock to output) and reached the arbiter 140 ps after the flags it masks. In r23c the worst path ran from ``skid_valid`` of port 1 through its inverter (ten loads, 83 ps slew) and a ``NOR2`` in ``c22``. From r23d on, the flop holds ``!(crowded && space1_next)``, so its output is the bar itself and only one mask gate stands between a flop and the arbiter. The remaining margin in r23g was set by slice 1's mask (``AOI22x1`` after port 1's ``skid_slice[1]`` inverter, 12.0 ps).

The design review of r23g's rule found fault C12 (*Moundbuilder-MRE design review*): registered from the available flags, the bar still applied at the edge after the third slice had run empty, and with two long lists and a third slice sending every 3, 4 or 6 cycles egress fell to 1.83, 1.75 and 1.83 copies an edge. r23h counts only slices that stay loaded whatever the edge pops, so the bar never applies with fewer than three slices loaded, and ``tb/egress_rate_tb.sv`` gives 2.000 copies an edge at spacings of 2 to 7 cycles on the fixed RTL (1.832 and 1.750 at spacings 3 and 4 on r23g's).

r23h is the fix of release 1.3 (``eco/egress_share/fix.eco``): 22 combinational gates and four flops, each on a spare within 30 um of its pins (largest 20.8 um), 62 nets routed again, no cell moved, no router marker.

Sign-off of r23h, before the release run
----------------------------------------

``signoff run signoff/mre_top_egress.toml --only frozen,equiv,rtl,slack,electrical`` on r23h::

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          6 of 6 items passed, 42 s
   PASS  frozen       3 of 3 items passed, 58 s
   PASS  electrical   13 of 13 items passed, 74 s
   PASS  slack        48 of 48 items passed, 74 s
   figures: period_ns=0.941 setup_slack_ns=0.030849 hold_slack_ns=0.013324

The top's setup margin falls from +36.1 to +30.8 ps, on the paths from port 1's skid slice flags through the masks into the arbiter. r23g's rule gave +26.0 ps in the same checks.

Mask layers
-----------

``scripts/mask_layers.py`` compares release 1.2's top GDS with the fixed one layer by layer. On r23g it found changes on M2 to M7 and V1 to V6 only, and it was seen to fail on a layout with one added fin shape (``tests/cases/mask_layers_cases.py``).

Not run here
------------

The whole sign-off, the own checks in the flat run and the hand-off of the fixed top are in the release run's record. The smaller form of C10's rule was not run through the stage.
