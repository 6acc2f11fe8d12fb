r30: the spine's share of the slices' wake and rst_n
=====================================================

Each slice's root clock gate takes ``rst_n`` and ``wake`` within the slice's 250 ps budget, counted from the mean clock arrival at the slice's registers. In release 1.4 (run r27) the spine took up to 245.9 ps of it, on ``wake`` of ``u_slice3``. This run brings the spine's share to at most 225 ps at every slice, so that a tenth of the budget is left, without a change to the RTL or to the sign-off constraints. ``make slice-pin-share`` now fails above 225 ps.

The run is the top's flow of commit ``7599cc5`` with 4 threads, from the floorplan to the routed top, on r27's synthesized top and r27's slice views (``build/mre_top``). The routed top was timed by the sign-off's own slack check (``signoff run signoff/mre_top.toml --only slack -j 4 --out build/so_top``), and ``make slice-pin-share`` read that run with r27's slice sign-off run (``SHARE_RUN_mre_top=build/so_top``). The flow was run twice from the floorplan, and both runs gave the same ``final.def`` and ``final.v``.

Cause
-----

A slice's ``wake`` is the OR of two flags, one from the ingress and one from the register core, and its ``rst_n`` comes from the last stage of the reset pipeline. In r27 all three sat far from the pins that they drive. The slice pins stand at y = 36.9 um (lower slices) and 179.5 um (upper slices), on the spine's edges.

.. list-table::
   :header-rows: 1

   * - Launch flops (r27)
     - Place, y
     - Farthest pin
   * - ``u_ingress.wake_q[0..3]``
     - 30 to 31 um, beside the descriptor port
     - ``u_slice1`` and ``u_slice3``, about 150 um
   * - ``u_reg_core.wake_q[0..3]``
     - 145 to 156 um, at the register core
     - ``u_slice0`` and ``u_slice2``, about 110 um
   * - ``u_reset.slice_reset_stage2[0..3]``
     - 112 to 133 um, at the reset pipeline
     - ``u_slice0`` and ``u_slice2``, about 95 um

Every one is an ``SDFHx1``. The worst path, read with ``report_checks`` through the slice's port buffer on r27's sign-off parasitics, spends 120 ps in the flop driving a buffer, and two more buffers carry the wire::

   455.9 ^ u_ingress.wake_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   576.2 v u_ingress.wake_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   635.8 v rebuffer1732/Y (BUFx5_ASAP7_75t_L)
   679.6 ^ _15108_/Y (NAND2x1_ASAP7_75t_L)
   725.5 ^ rebuffer219/Y (BUFx2_ASAP7_75t_L)
   730.4 ^ u_slice3/port_buffer_wake/A (BUFx4_ASAP7_75t_R)

The slice's registers have a mean arrival of 484.5 ps, so the share is 245.9 ps. The launch flop is clocked 28.6 ps before that mean, so the clock tree is not the cause. Repair never worked on these paths: the slice view's check at ``u_slice3/wake`` left 92.3 ps of slack in the top's timer, because the gate's own clock sits close behind the slice's clock pin while the budget counts from the registers' mean arrival.

Fix
---

Both changes are in the top's flow (``flow/top/settings.tcl``, section Slice gate inputs):

- Global placement holds the flops that launch each slice's ``rst_n`` and ``wake`` in the spine beside that slice's pins, found by walking back from the pins through the gates in front of them. A flop whose input comes from a top port stays where placement puts it, because the descriptor port's 425 ps input delay leaves that side about 40 ps. Only the ingress wake flags stay for that reason.
- The placement, tree and global route stages bound each gate input for repair by ``set_max_delay``, set so that the required time at the pin is the slice's register arrival plus 215 ps (the 225 ps bound less a 10 ps margin). The register arrival is the slice clock pin's latest arrival plus the slice view's latest insertion delay, or the ideal edge before the tree. The bound is taken back before every report, so the reports, the route gate and the sign-off see only the released constraints. Each of these stages writes the share as its timer sees it into its log.

The flow's share reads 7 to 12 ps above the check's on a routed top (257.7 against 245.9 ps on r27's, 176.5 against 169.8 ps on this run's), because the slice view's insertion delay lies below the flat run's mean.

Each idea was judged at placement and global route in a trial build (``build/trials``), from the same scan-swapped database, with a copy of the flow that left out the other change. Figures are the flow's share, at most over the eight pins. r27's were read on its placed database and on a global route redone on its ``11_global_route.odb``.

.. list-table::
   :header-rows: 1

   * - Build
     - Placed, before repair
     - Placed, after repair
     - Global route
     - Global route, setup at SS
   * - r27
     - not read
     - 306.0 ps
     - 289.5 ps
     - +26.7 ps
   * - Flops held, no bound
     - 319.7 ps
     - 306.0 ps
     - 214.9 ps
     - +25.0 ps
   * - Bound alone
     - 323.8 ps
     - 162.9 ps
     - 186.9 ps
     - +7.6 ps
   * - Both (this run)
     - 319.7 ps
     - 165.3 ps
     - 182.1 ps
     - +11.2 ps

Holding the flops alone left the ingress flags' 150 um to the upper slices, which repair did not shorten. The bound did most of the work, and the held flops took off a few ps more, so both stay. The top's setup at global route fell in both builds with the bound (+7.6 and +11.2 ps against +25.0 and +26.7 ps). Their worst paths are the core reset's asynchronous bound and the return buffers' read pointers into the egress registers, which the bound does not cover, and the bound was already met before the global route's repair. Whether the bound's repair at placement and after the tree costs those paths, or the spread lies in placement, was not tested further. The routed top came out at +37.8 ps in the flow and +40.1 ps in the sign-off's check.

Results
-------

``make slice-pin-share`` (r27's slice sign-off run with r27's top run, then with this run's top)::

   slice pin share: u_slice1 wake   169.8 ps, bound 225 ps of the 250 ps budget (register mean 479.3 ps)
   slice pin share: u_slice3 wake   158.5 ps, bound 225 ps of the 250 ps budget (register mean 480.5 ps)
   SLICE PIN SHARE PASS: every pin within 225 ps

.. list-table::
   :header-rows: 1

   * - Slice
     - ``rst_n``, r27
     - ``rst_n``, r30
     - ``wake``, r27
     - ``wake``, r30
   * - ``u_slice0``
     - 169.7 ps
     - 112.4 ps
     - 222.9 ps
     - 130.6 ps
   * - ``u_slice1``
     - 150.5 ps
     - 122.7 ps
     - 206.7 ps
     - 169.8 ps
   * - ``u_slice2``
     - 195.8 ps
     - 109.8 ps
     - 211.8 ps
     - 136.2 ps
   * - ``u_slice3``
     - 173.4 ps
     - 93.5 ps
     - 245.9 ps
     - 158.5 ps

The worst path is now the ingress flag of ``u_slice1``, which repair made an SLVT flop and which drives the 150 um to the upper slice through two buffers (``BUFx3``, ``BUFx6f``) into the OR gate beside the pin. The reset and register wake flops stand 2 to 5 um from their pins.

The check was seen to fail: on r27's top at 225 ps (1 pin, ``u_slice3`` wake), at 200 ps on r27's top (4 pins), and at 150 ps on this run's top (2 pins). A bound above the 250 ps budget stops it with an error.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r30
   * - Top, sign-off slack check, setup SS / hold FF
     - +53.6 / +11.4 ps
     - +40.1 / +11.7 ps (48 of 48 items passed)
   * - Top's worst setup path
     - ``eg0_ready`` to ``u_egress.u_port0.main_desc[188]``
     - ``in_desc[4]`` to ``u_ingress.wake_q[0]``
   * - Flat, func SS setup / FF hold
     - +17.7 / +10.8 ps
     - +16.6 / +10.8 ps
   * - Flat, slice ports ``wake`` and ``busy`` into the slice, setup SS
     - +100.3 ps
     - +186.2 ps
   * - Flat, slice port ``rst_n``, setup SS / hold FF
     - +89.3 / +82.9 ps
     - +166.2 / +54.4 ps
   * - Flat, tightest functional slice port group
     - egress hold at FF, +26.0 ps
     - egress hold at FF, +20.2 ps
   * - Spine SLVT cells
     - 398 (2.11%)
     - 286 (1.52%)
   * - Top standard-cell area, without fill and taps
     - 3,573.9 um2
     - 3,571.7 um2
   * - Global route overflow, router markers after the ECO stage
     - 0, 0
     - 0, 0

The top's worst setup path is now the ingress wake flag of ``u_slice0``, whose input takes the group bits from the descriptor port. Repair made that flop an ``SDFHx3``, and hold repair put a delay cell on its input. It passes at +40.1 ps. The flat figures come from ``scripts/flat_timing.tcl`` run by hand in each mode and corner on r27's slice sign-off run and ``build/so_top`` (``build/checks/flat_timing``), not from ``make flat-timing``, whose first step needs a whole sign-off run of each level.

Not run
-------

Only the slack check of the sign-off ran on this top. The whole sign-off, the GDS (``build/mre_top/final.gds`` is still r27's), the scan shift, equivalence, idle power and the ECO trials were not run on it, and the hand-off views were not rebuilt. The top's ECO trial joins the register core's busy level into each ``wake`` through spares, and its reach to the wake gates, which now stand beside the slice pins, was not measured. ``make check-floorplan-top`` passed on the placed top. ``doc/integration.rst`` and the README keep r27's shares until a release run renews them.
