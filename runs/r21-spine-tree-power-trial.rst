r21: spine clock tree with small leaf buffers, a power trial
============================================================

Release 1.2 (r20) draws 7.8 uW more idle and 116 uW more at full load than release 1.1 besides its spares, and r20's record traces the whole rise to the spine's clock tree: the tree builder now drives most sink clusters with BUFx8 (377 of them, 39 BUFx4) where r15 used BUFx4 (273, and 149 BUFx8). This trial gives the tree builder the leaf buffer explicitly, OpenROAD's ``clock_tree_synthesis -sink_clustering_buffer BUFx4_ASAP7_75t_L`` next to the existing skew bound, and leaves every other setting as in r20. r15's tree drove most of its clusters of up to 16 flops with BUFx4 and met the clock slew limit, so the stronger leaves are not needed for the limits.

The top was built again from r20's slice, in a scratch clone of commit ``7c2b849`` (the flow of release 1.2) with that one line changed, and the sign-off's power check was run on it in both windows of the bench, as ``idle-power`` does. No whole sign-off was run, and nothing of it is in the release.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r20
     - r21
   * - Spine clock buffers, BUFx4 / BUFx8 / BUFx12
     - 273 / 149 / 54
     - 39 / 377 / 49
     - 461 / 8 / 51
   * - Spine clock tree, idle / load
     - 0.338 / 0.870 mW
     - 0.351 / 0.993 mW
     - 0.327 / 0.852 mW
   * - Spine standard cells, idle / load
     - 0.674 / 5.143 mW
     - 0.684 / 5.255 mW
     - 0.676 / 5.154 mW
   * - Engine without spares, idle / load (``spare_power.py``)
     - 1.409 / 27.73 mW
     - 1.4168 / 27.8462 mW
     - 1.4087 / 27.7457 mW
   * - Spine hold buffers
     - 178
     - 135
     - 59
   * - Spine cells, placed
     - 17,095
     - 17,918
     - 17,796
   * - Spine spares, share, largest distance
     - none
     - 672, 3.02%, 24.2 um
     - 756 in 27 clusters, 3.42%, 24.1 um
   * - Top setup at SS / hold at FF, layout tool at the end of the flow
     - +35.0 / +12.1 ps
     - +34.7 / +12.4 ps
     - +22.6 / +12.3 ps

.. code-block:: text

   engine idle: 1.4156 mW, spares 0.0069 mW, without spares 1.4087 mW against 1.4090 mW: met
   engine load: 27.7526 mW, spares 0.0069 mW, without spares 27.7457 mW against 27.7300 mW: MISSED

The tree's own power falls below r15's at both windows, and the idle target is met. Full load stays 15.7 uW (0.06%) above r15 besides the spares: against r15 the spine's logic draws 73 uW more and its port buffers 23 uW more, while registers, repair and hold buffers draw 69 uW less. Those are the spread of a new placement rather than one cause. The floorplan check passes on this layout, but the top's setup at the end of the flow is 12 ps lower than r20's, and it has not been signed off.

What follows
------------

The leaf buffer setting is a candidate for the next release. It needs the whole flow and sign-off, the flat run, and a way to find the last 16 uW at full load, where the spine's logic and port buffers are the first places to read. The engine's power target of release 1.2 stays open.
