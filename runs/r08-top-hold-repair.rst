r08: the top's setup margin
===========================

The top's setup slack at SS had fallen from +38.0 ps in r03 to +4.9 ps in r05, on a path from ``u_slice2``'s ``cfg_ack`` into the register core's read data. This run read that path on a fresh build of the same scripts (commit ``61d4786``), found the cause and changed the hold repair of the top's flow (commits ``d6d5931`` and ``00d398a``).

Cause
-----

The worst path of the rebuilt top, from the flow's report at SS (``report_checks -sort_by_slack``), had six hold buffers in front of the read data register::

   182.2 ^ u_slice2/clk (mre_slice)
   712.2 v u_slice2/cfg_ack (mre_slice)            530 ps inside the slice
   883.2 v _14811_/Y (AO332x2_ASAP7_75t_SL)         fanout 14
   947.6 v _16413_/Y (AND2x2_ASAP7_75t_SL)          fanout 28, the load enable
  1073.0 v _16427_/Y (AO221x1_ASAP7_75t_L)
  1283.3 v u_reg_core.cmd_rdata[8]$_DFFE_PP_/D      after hold4808, hold5220, hold5221, hold5555, hold5556, hold5557
     5.6   slack (MET)

The six buffers took 210 ps at SS. They were added by the hold repair after global routing, although that end did not need them: on the database before that repair, the shortest path into ``cmd_rdata[8]`` (from ``u_reg_core.egress_count[8]``) met hold by 58.2 ps at FF, and the sensor reading's path by 34.8 ps at SS, against a hold margin of 10 ps. The router's hold repair also pads ends that already meet the margin, and a buffer at a register's D pin delays every path into it, the long one from the slice too. Global routing added 1,094 hold buffers for 122 failing ends, and the ECO another 881 under the same padding (its log: "1335 endpoints meet hold too narrowly for coupling and variation. They are padded"). The layouts of r03 and r05 were not kept, so how much padding each held was not measured. The rebuilt top shows the padding as the cause of the present loss.

What limits the path is the slice's own 530 ps from its clock pin to ``cfg_ack`` (the slice's output budget is 400 ps of the 941 ps period) and the two levels of select and enable logic in front of the 32 read data registers. Without the padding the path has about 200 ps to spare at SS, so no RTL change is needed.

Fix
---

The top's hold repair now works only on ends that miss the hold margin. The option sits in the tool hook (``tools/hooks/top_settings.tcl``), and the layout scripts pass it through one setting (``hold_repair_options`` in ``flow/top/settings.tcl``). The hook file is now among the top's stage inputs, so a change to it reruns the layout.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, routed top)
     - Before
     - After
   * - setup slack at SS
     - +5.6 ps
     - +42.6 ps
   * - hold slack at FF
     - +13.4 ps
     - +8.5 ps
   * - hold buffers
     - 2,792
     - 984
   * - worst setup path
     - ``u_slice2/cfg_ack`` to ``u_reg_core.cmd_rdata[8]``
     - a scan input to a slice's scan input, timed in ``func``

The sign-off of the new layout (r09) found +10.1 ps of setup at SS and +8.4 ps of hold at FF. Its worst setup path runs from the port ``scan_in[31]`` to ``u_slice3/scan_in[7]``, a scan path that the ``func`` mode times at the core's 425 ps input budget, with 137 ps of wire across the die to the slice and four hold buffers inside the slice. The worst functional path is the ingress (``in_valid`` to ``u_ingress.head_desc[83]``, +44.8 ps). In the flat run the configuration return into the register core has +179.8 ps at SS.

Not done here: the scan inputs keep the core's input budget in ``func``. A tighter budget model for them would give the top more margin, but it is a constraint change that the specification does not ask for.
