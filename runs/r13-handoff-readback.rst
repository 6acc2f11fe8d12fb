r13: hand-off views read back against the sign-off
==================================================

Release 1.0 handed over both levels' views, and its read-back timed the top's netlist, SPEF and ``func`` constraints with the slice's Liberty at +40.9 ps setup at SS. The top's sign-off gave +10.1 ps on the same layout (r09). The worst path is the same in both, ``scan_in[31]`` into ``u_slice3/scan_in[7]``, a scan input that ``func`` times at the core's 425 ps input budget. This run traced the 30.8 ps and changed the hand-off and the read-back so that the two agree.

All figures come from a rebuild of both levels at commit ``f3da3c2`` whose DEF files equal those of r09. ``signoff run signoff/mre_top.toml --only timing -j 4 --out build/signoff_timing`` reproduced the sign-off's figures (``setup_slack_func_SS_ns`` 0.010084, ``hold_slack_func_FF_ns`` 0.008443, ``setup_slack_shift_SS_ns`` 0.217294, ``hold_slack_shift_FF_ns`` 0.008443; 8 checks passed, SIGNOFF PARTIAL). ``make handoff-readback`` of release 1.0 stopped at once in this build, because it reads the outlines from whole sign-off runs that the build did not hold (``READ GDS FAIL``, then a Tcl error in ``read_views.tcl``). Its timing steps were therefore run by hand in the same timer, on the release views, and gave +40.9 ps setup at SS and +8.5 ps hold at FF as in r09.

Cause
-----

Both timers were stepped through the path with the same netlist, one input changed at a time:

.. list-table::
   :header-rows: 1

   * - Session
     - SPEF
     - Reference pin of the budget
     - Timer
     - Setup at SS (ps)
   * - release read-back
     - hand-off (layout tool's extraction)
     - ``u_ingress.head_desc[116]``
     - layout tool
     - +40.888
   * - SPEF replaced
     - sign-off's extraction
     - ``u_ingress.head_desc[116]``
     - layout tool
     - +11.595
   * - timer replaced
     - sign-off's extraction
     - ``u_ingress.head_desc[116]``
     - OpenROAD
     - +11.486
   * - SDC replaced
     - sign-off's extraction
     - ``u_return.g_buffer[0].entry[0][22]``
     - OpenROAD
     - +10.084

The SPEF makes 29.3 ps of the 30.8 ps, the reference pin 1.4 ps and the timer 0.1 ps. Within the 29.3 ps, the later clock arrival at the reference register costs 9.3 ps (455.6 to 464.9 ps), the data path from the port to the slice pin 26.0 ps (188.4 to 214.3 ps, of which 16.2 ps in the port's driver and wire), the later capture at ``u_slice3/clk`` gives back 6.2 ps (161.2 to 167.4 ps) and the slice's setup value 0.2 ps. From the two reports, with the release SPEF and then the sign-off's::

                    425.000  880.589 v input external delay
   40.529  133.092   41.744  922.333 v scan_in[31] (in)
           168.149   37.904  960.238 v rebuffer55/A (BUFx3_ASAP7_75t_SL)

                    425.000  889.924 v input external delay
   43.457  148.586   21.517  911.442 v scan_in[31] (in)
           251.595   74.340  985.781 v rebuffer55/A (BUFx3_ASAP7_75t_SL)

The hand-off SPEF was written by the layout tool's own extraction, and the sign-off extracts afresh with OpenROAD. Both give the port's net about the same totals (1,990 and 1,994 ohm, 39.9 and 42.8 fF), but the layout tool spreads them over 42 segments, while OpenROAD keeps one 1,865 ohm segment and puts most of the coupling capacitance on its far node::

   *D_NET *889 0.042828
   *CAP
   5 *889:12 0.00240221
   13 *889:12 *902:22 0.00876082
   23 *889:12 *934:44 0.00907073
   ...
   *RES
   1 scan_in[31] *889:10 22.5831
   2 *889:10 *889:12 1864.56

The hand-off SDC was written by ``write_sdc`` in a session that had read the routed database without any parasitics, so ``at_mean_arrival`` chose its register from unloaded wires. The sign-off resolves the pin in each of its sessions from its own extraction. The other candidates made no difference. Apart from the reference pins and the number format, the hand-off SDC holds exactly the constraints that the sign-off read (``timing/func/SS/effective.sdc``): the same driving cells, derates, uncertainties and loads, and no sensor clock latency in either. ASAP7 has one set of RC rules, so the SPEF of every corner is the same extraction on both sides, and the slice's Liberty that the read-back reads is the file that the sign-off run judged (its digest is in the run's report).

Fix
---

The top's hand-off SPEF is now extracted by OpenROAD from ``final.def``, with the kit's RC rules and the via resistances of ``setRC.tcl`` (``flow/top/handoff_extract.tcl``). It equals the sign-off's ``parasitics/SS.spef`` line for line, the date aside. Each mode's SDC is written in an OpenROAD session that has read that SPEF at SS, so it holds the sign-off's own pins at SS: ``u_return.g_buffer[0].entry[0][22]`` and ``u_reg_front.hold_addr[6]`` in ``func``, ``u_ingress.skid_desc[125]`` and ``u_reg_front.hold_addr[6]`` in ``shift``. The top's Liberty views are written on the new SPEF. The rules are in ``mk/top_handoff.mk``, because ``mk/top.mk`` is an input of every top stage and editing it would rebuild the layout. A rebuild of the hand-off from an empty folder gave the same files, the SPEF's date aside.

OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1, and in ``shift`` the kit's own flop views left 7,499 endpoints of the top untimed, with a worst hold still within 1 ps of the sign-off's. The OpenROAD sessions of the hand-off and the read-back therefore read copies of the kit's SEQ views in which each clock gate's first CLK to GCLK arc has no condition (``scripts/clock_gate_liberty.py``, 10 gates in each file). Without them the ``shift`` SDC would name ``u_ingress.send_valid[3]`` and read 7.4 ps off the sign-off at SS.

``make handoff-readback`` now times the top in OpenROAD, the sign-off's timer, in ``func`` and ``shift`` at SS and FF. It fails when the worst setup at SS or hold at FF differs from the figure of that mode and corner in the top's sign-off run by more than the record's tolerance (2% of the period, 18.8 ps), when an endpoint has no setup check, when a loaded net has no parasitics, or when the sign-off runs did not judge the layouts and slice views as built. The outlines and figures come from ``build/signoff/mre_slice`` (``--only placement``, 1 check passed) and ``build/signoff/mre_top`` (``--only placement,timing``, 9 checks passed, 466 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Sign-off
     - Read-back, release 1.0
     - Read-back, this run
   * - ``func``, setup at SS
     - +10.1
     - +40.9
     - +10.1
   * - ``func``, hold at FF
     - +8.4
     - +8.5
     - +8.4
   * - ``shift``, setup at SS
     - +217.3
     - not timed (+228.2 in OpenROAD)
     - +217.3
   * - ``shift``, hold at FF
     - +8.4
     - not timed (+8.4 in OpenROAD)
     - +8.4

The read-back printed::

   read views: worst setup slack in func at slow +10.1 ps, sign-off +10.1 ps, tolerance 18.8 ps
   read views: worst hold slack in func at fast +8.4 ps, sign-off +8.4 ps, tolerance 18.8 ps
   read views: worst setup slack in shift at slow +217.3 ps, sign-off +217.3 ps, tolerance 18.8 ps
   read views: worst hold slack in shift at fast +8.4 ps, sign-off +8.4 ps, tolerance 18.8 ps
   HANDOFF READBACK PASS: GDS, LEF, Liberty, netlist, SPEF and both modes' SDC at SS and FF

The check was made to fail three times, each time with one file replaced in ``build/`` and then restored:

.. list-table::
   :header-rows: 1

   * - Input
     - Result of ``make handoff-readback``
   * - release 1.0's SDC and SPEF of the top
     - ``setup slack +41.1 ps differs from the sign-off's +10.1 ps by more than 18.8 ps``, FAIL at ``func`` SS
   * - the ``shift`` SDC in place of the ``func`` one
     - ``setup slack +217.3 ps differs from the sign-off's +10.1 ps by more than 18.8 ps``, FAIL at ``func`` SS
   * - the kit's own SEQ views in place of the copies
     - ``7499 endpoints untimed in shift at slow, such as eg0_desc[0]``, FAIL at ``shift`` SS and FF

Not checked
-----------

The SDC is resolved at SS. In its FF session the sign-off picks another register (``u_return.g_buffer[3].entry[0][147]`` in ``func``), so setup at FF reads +212.4 ps against the sign-off's +214.6 ps. Hold at FF is not affected, and setup at FF is not compared.

The timers differ on output budgets. On the same views the layout tool's timer takes the early arrival of the reference register at the capture edge, and OpenROAD's the late one, so the worst output port at SS reads +29.6 ps there against +92.4 ps (``scan_out[16]``), and the ``scan_out`` ports 62 ps apart. The specification counts port budgets from the mean arrival, which lies between the two. The flat timing check still runs in the layout tool's timer, so its output figures in r09 carry that difference.

The slice's SPEF and SDC are still written by the layout tool, the SPEF from its own extraction and the SDC in a session without parasitics, and neither is read back. The slice's Liberty views were written on that extraction too. They were left unchanged, because the top's layout and sign-off were made with them. The top's Liberty views are checked for their pins only, and the typical views are not read back.
