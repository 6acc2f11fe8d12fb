r21: spine power trials, small leaf buffers and power recovery
==============================================================

Release 1.2 (r20) draws 7.8 uW more idle and 116 uW more at full load than release 1.1 besides its spares, and r20's record traces the whole rise to the spine's clock tree: the tree builder now drives most sink clusters with BUFx8 (377 of them, 39 BUFx4) where r15 used BUFx4 (273, and 149 BUFx8). Two trials followed, each a build of the top from r20's slice in a scratch clone of commit ``7c2b849`` (the flow of release 1.2), with the sign-off's power check run in both windows of the bench as ``idle-power`` does. No whole sign-off was run on either, and neither is in release 1.2.

- r21a gives the tree builder the leaf buffer, OpenROAD's ``clock_tree_synthesis -sink_clustering_buffer BUFx4_ASAP7_75t_L`` next to the existing skew bound. r15's tree drove most of its clusters of up to 16 flops with BUFx4 and met the clock slew limit, so the stronger leaves are not needed for the limits.
- r21b adds to r21a a power recovery after the global route's setup repair, ``repair_timing -recover_power 100 -setup_margin 10``, which gives the slack above the repair's 10 ps margin back as smaller and slower cells. r21a showed that the tree alone left full load 15.7 uW high, spread over the spine's logic and port buffers, which the setup repair had sized for more slack than the margin asks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r20
     - r21a
     - r21b
   * - Spine clock buffers, BUFx4 / BUFx8 / BUFx12
     - 273 / 149 / 54
     - 39 / 377 / 49
     - 461 / 8 / 51
     - 461 / 8 / 51
   * - Spine clock tree, idle / load (mW)
     - 0.338 / 0.870
     - 0.351 / 0.993
     - 0.327 / 0.852
     - 0.328 / 0.853
   * - Spine repair buffers, load (mW)
     - 0.899
     - 0.920
     - 0.872
     - 0.832
   * - Spine standard cells, idle / load (mW)
     - 0.674 / 5.143
     - 0.684 / 5.255
     - 0.676 / 5.154
     - 0.615 / 5.022
   * - Engine without spares, idle / load (mW, ``spare_power.py``)
     - 1.409 / 27.73
     - 1.4168 / 27.8462
     - 1.4087 / 27.7457
     - 1.3480 / 27.6139
   * - Spine hold buffers
     - 178
     - 135
     - 59
     - 56
   * - Spine cells, placed, and SLVT share
     - 17,095
     - 17,918, 3.49%
     - 17,796, 3.84%
     - 17,702, 0.75%
   * - Spine spares, share, largest distance
     - none
     - 672, 3.02%, 24.2 um
     - 756 in 27 clusters, 3.42%, 24.1 um
     - 672 in 24 clusters, 3.05%, 24.1 um
   * - Top setup at SS / hold at FF, layout tool at the end of the flow
     - +35.0 / +12.1 ps
     - +34.7 / +12.4 ps
     - +22.6 / +12.3 ps
     - +24.1 / +13.1 ps

.. code-block:: text

   r21a  engine idle: 1.4156 mW, spares 0.0069 mW, without spares 1.4087 mW against 1.4090 mW: met
   r21a  engine load: 27.7526 mW, spares 0.0069 mW, without spares 27.7457 mW against 27.7300 mW: MISSED
   r21b  engine idle: 1.3547 mW, spares 0.0067 mW, without spares 1.3480 mW against 1.4090 mW: met
   r21b  engine load: 27.6206 mW, spares 0.0067 mW, without spares 27.6139 mW against 27.7300 mW: met
   r21b  SPARE POWER PASS

With BUFx4 leaves the tree's own power falls below r15's in both windows, and the idle target is met, but full load stays 15.7 uW above: against r15 the spine's logic draws 73 uW more and its port buffers 23 uW more. The power recovery takes the spine's leakage from 0.115 to 0.073 mW at full load and its repair buffers' power down by 40 uW, and puts the engine 61 uW below r15 idle and 116 uW below at full load. The spine's SLVT cells fell from 683 to 132 and its LVT cells from 1,692 to 1,451. Both trials pass the floorplan check. The top's setup at the end of the flow is 10 to 12 ps below r20's and hold is as r20's, so the sign-off margins have to be read in a whole run.

What follows
------------

Both settings are in the flow from commits ``ef6d8fb`` and ``204d797``, and a clean ``make signoff`` of ``204d797`` is the next run.
