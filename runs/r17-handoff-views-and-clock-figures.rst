r17: slice hand-off from the sign-off's extractor, read-back at three corners, clock insertion on the sign-off's extraction
==========================================================================================================================

Release 1.1 handed over the slice's SPEF and constraints as the layout tool wrote them, read back neither, and read back no typical view at either level. Its clock insertion figures behind the spine's gates and at the slices' clock pins came from the layout tool's timer and extraction at the end of the top's flow. This run changed all three and measured them on a rebuild of release 1.1 (commit ``0112cdb``), whose whole sign-off runs of both levels gave SIGNOFF PASS with r15's figures (slice +46.8 / +12.2 ps, top +16.8 / +11.7 ps). The layouts were not rebuilt.

Slice hand-off
--------------

``make handoff-slice`` now extracts the routed slice in OpenROAD from ``final.def`` (``flow/slice/handoff_extract.tcl``), writes each mode's SDC in OpenROAD on that SPEF at SS, and writes the Liberty views one corner a session on it. The new SPEF equals the slice sign-off's ``parasitics/SS.spef`` line for line, the date aside. The SDC names the sign-off's own reference pin at SS, ``u_walker.context_older[4][1]``, in both modes, where release 1.1's named ``u_registers.disabled[24]``, chosen without parasitics. The LEF and netlist are unchanged, and the Liberty views move by up to 0.5 ps (``max_clock_tree_path`` at SS 284.77 to 284.81 ps). The top's synthesis and floorplan checksum the slice's Liberty views, so the next build rebuilds the top with them.

Read-back
---------

``make handoff-readback`` times both levels in ``func`` and ``shift`` at SS, TT and FF. The sign-off also reports TT, without a limit, so each corner's worst setup and hold is compared with the sign-off's figure of that mode and corner, within 18.8 ps, and TT must lie between SS and FF.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Release 1.1 views, setup / hold (ps)
     - New slice views, setup / hold (ps)
     - Sign-off, setup / hold (ps)
   * - slice, func
     - SS
     - +41.2 / +38.6
     - +46.8 / +37.2
     - +46.8 / +37.2
   * - slice, func
     - TT
     - +191.5 / +23.4
     - +193.0 / +22.5
     - +193.8 / +22.5
   * - slice, func
     - FF
     - +264.7 / +14.5
     - +265.0 / +13.8
     - +267.7 / +13.8
   * - slice, shift
     - SS
     - +5512.8 / +38.6
     - +5520.9 / +37.2
     - +5520.9 / +37.2
   * - slice, shift
     - TT
     - +5650.5 / +23.4
     - +5652.0 / +22.5
     - +5652.8 / +21.2
   * - slice, shift
     - FF
     - +5723.7 / +12.8
     - +5724.0 / +13.8
     - +5726.7 / +12.2
   * - top, func
     - SS / TT / FF
     - +16.8 / +26.9, +150.8 / +18.3, +212.1 / +11.7
     - not judged (see below)
     - +16.8 / +26.9, +149.0 / +19.9, +214.8 / +11.7
   * - top, shift
     - SS / TT / FF
     - +234.3 / +27.0, +442.1 / +19.3, +557.5 / +11.7
     - not judged
     - +234.3 / +27.0, +441.2 / +19.9, +556.4 / +11.7

With release 1.1's views every session passed (``HANDOFF READBACK PASS``), the slice's setup at SS 5.6 ps short of its sign-off. With the new slice views the slice's sessions equal the sign-off at SS to 0.1 ps, and the target failed as it must::

   signoff runs: the run at build/signoff/mre_top judged another build/mre_slice/handoff/mre_slice_slow.lib than the one in the build
   READBACK SUMMARY PASS: mre_slice, mre_top, func and shift at SS, TT and FF
   HANDOFF READBACK FAIL

The top's sign-off had judged release 1.1's slice views, and the top was not rebuilt with the new ones, so the top's read-back passes only after a build and a whole sign-off of the top with them.

The check was made to fail on a bad input: the net ``_00200_`` (``*D_NET *200``) was deleted from release 1.1's ``mre_slice_typical.spef``, and ``make handoff-readback READBACK_LEVELS=mre_slice`` was run, then the file restored::

   read views: 1 loaded nets without parasitics, such as the one driven by u_walker.context_quota_used\[5\]\[2\]$_DFFE_PP_/QN
   READ VIEWS FAIL: mre_slice func at typical
   mre_slice  func   typical             +191.5 (+193.8)              +23.4 (+22.5) 1 failures
   mre_slice  shift  typical           +5650.5 (+5652.8)              +23.4 (+21.2) 1 failures
   READBACK SUMMARY FAIL

Clock insertion
---------------

``make clock-insertion`` reads the layout and the SS and FF parasitics of the top's whole sign-off run and times ``func`` in OpenROAD, one corner a session. Its worst slack equalled the sign-off's at both corners (+16.8 ps setup at SS, +11.7 ps hold at FF), and its ``reg_clk`` mean equals the sign-off's ``clock_arrival_reg_clk_func`` figures (183.8 and 110.1 ps).

.. list-table::
   :header-rows: 1

   * - Mean arrival (ps)
     - Layout tool, end of the top's flow (r15)
     - Sign-off's layout and extraction, SS
     - Layout tool (r15), FF
     - Sign-off's, FF
   * - free-running spine registers on ``clk``
     - 430.7
     - 436.0
     - 244.1
     - 248.4
   * - gated banks on ``clk``
     - 426.6 to 446.3
     - 431.3 to 452.3
     - 236.4 to 256.7
     - 240.3 to 261.4
   * - slice clock pins
     - 174.5 to 175.4
     - 181.9 to 183.8
     - 100.9 to 101.6
     - 107.3 to 108.6

The layout tool's figures were 4 to 8 ps early at SS and 4 to 7 ps early at FF, at every group. The spread of the banks about the free-running registers is about the same (4.7 ps before to 16.3 ps after at SS). The table of every bank is in *Moundbuilder-MRE plan*, section Spine clock gates, and the summary in the integration notes, section Timing at the ports.

Not checked
-----------

ASAP7 has one set of RC rules, so every corner's SPEF is the same extraction and a SPEF of the wrong corner cannot be detected. The constraints are written once, at SS, for all corners, which is why setup at FF reads up to 2.7 ps off the sign-off. The arrival at the slices' registers is the pin's arrival plus the slice's own sign-off figure, not a flat measurement. The clock insertion check was seen to fail only on slice views that the top's sign-off had not judged (the new ones in this build)::

   signoff runs: the run at build/signoff/mre_top judged another build/mre_slice/handoff/mre_slice_slow.lib than the one in the build
   CLOCK INSERTION FAIL

Its comparison of each session's worst slack with the sign-off's was not made to fail.
