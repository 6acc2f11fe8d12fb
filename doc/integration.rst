Moundbuilder-MRE integration
============================

Moundbuilder-MRE is delivered as one hardened block, ``mre_top``, which contains four placed instances of the hardened slice ``mre_slice`` and the temperature sensor ``u_sensor``. You place ``mre_top`` in the chip with its south edge facing the forwarding pipeline and its west edge facing the register bus, and you connect its power mesh to the chip's bumps. Its ports and registers are specified in :doc:`the interface specification <interface>`, and its structure, floorplan and budgets in :doc:`plan`.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases. It writes those of the top into ``build/mre_top/handoff/`` and those of the slice into ``build/mre_slice/handoff/``. Each Liberty view and each constraint file is written in a session of its own, so that one corner's delays cannot leak into another's view.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level (``mre_top`` shown)
   * - GDS
     - ``mre_top.gds``
   * - LEF abstract
     - ``mre_top.lef``
   * - Liberty
     - ``mre_top_slow.lib``, ``mre_top_typical.lib``, ``mre_top_fast.lib`` (SS, TT and FF)
   * - netlist (Verilog)
     - ``mre_top.v``
   * - SPEF
     - ``mre_top_slow.spef``, ``mre_top_typical.spef``, ``mre_top_fast.spef``
   * - SDC
     - ``mre_top.func.sdc``, ``mre_top.shift.sdc``, with each port budget counted from a named register clock pin

Sign-off judges SS and FF. The typical views are written for the chip's own runs, and the read-back below compares them with the sign-off's timing at TT, which it reports without a limit. The Liberty views are timed without a driving cell at the ports, so that the clock port's driver is not counted into every arc.

The top's netlist instantiates ``mre_slice`` four times. For a flat timing run of the chip you read the top's netlist and SPEF together with those of the slice, the slice's once for each instance (``read_spef -path``). In a hierarchical run the slice's Liberty view stands in for the slice.

The SPEF of each level is extracted by OpenROAD with the kit's RC rules and via resistances, as the sign-off extracts it, and is the same file at every corner because ASAP7 has one set of rules. The Liberty views of each level are written on that SPEF. The constraints count each port budget from the clock pin of the register nearest the mean clock arrival (``-reference_pin``). That register is chosen on the extracted wires at SS, and it is the one that the level's sign-off chose in its SS sessions (``u_rewriter.out_desc[30]`` in the slice in run r22). If you read the constraints with no parasitics, or with an extraction of your own, the budgets keep that register but its arrival moves with your wires. The release 1.0 views had the SPEF of the layout tool's own extraction and a register chosen without parasitics, and their worst setup at SS read 30.8 ps better than the sign-off's (run r13).

``make handoff-readback`` reads every view back in a fresh session, as you would: both GDS files in the layout viewer's library, and the LEFs, the Liberty views and each level's netlist with its SPEF and each mode's constraints in OpenROAD's timer at SS, TT and FF, the top with the slices as their Liberty view. The sign-off judges SS and FF, and it also reports the worst slack at TT, so the typical views are compared with that figure. In run r22, the clean ``make signoff`` of commit ``204d797``, the read-back gave these figures, with the sign-off's figure of the same mode and corner in brackets:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at SS (ps)
     - Setup at TT (ps)
     - Hold at TT (ps)
     - Hold at FF (ps)
   * - ``mre_slice``, ``func``
     - +47.4 (sign-off +47.4)
     - +192.7 (+193.2)
     - +22.5 (+22.5)
     - +13.9 (+13.8)
   * - ``mre_slice``, ``shift``
     - +5517.7 (+5517.7)
     - +5651.7 (+5652.2)
     - +22.5 (+22.1)
     - +13.9 (+13.8)
   * - ``mre_top``, ``func``
     - +36.1 (+36.1)
     - +162.1 (+162.2)
     - +21.6 (+21.6)
     - +13.3 (+13.3)
   * - ``mre_top``, ``shift``
     - +183.8 (+183.8)
     - +414.4 (+414.6)
     - +21.6 (+21.6)
     - +13.3 (+13.3)

The top's figures were read with the slice views of the same build, which the top was built and signed off with. The top's setup at SS is +36.1 ps, against +16.8 ps in release 1.1 (r15). The first build of release 1.2 (r20) had +48.5 ps, before the spine's flow recovered power on its paths with slack. The slice views of release 1.1 (the layout tool's extraction, and constraints written without parasitics) read +41.2 ps setup at SS against the slice's sign-off +46.8 ps (r17).

The check fails when a setup or hold figure at any corner is more than 2% of the clock period (18.8 ps) away from the sign-off's of the same mode and corner, when a typical figure lies outside the slow and fast ones, when an endpoint has no setup check, when a loaded net has no parasitics, or when a level's whole sign-off run did not judge the layout and slice views in the build. Note these differences when you time the views yourself:

* OpenSTA passes no rising edge through an ASAP7 clock gate (``ICG``) whose ``SE`` is held at 1, so in ``shift`` it leaves every register behind a clock gate untimed (7,499 endpoints of the top in release 1.0, before the spine had gates of its own; not counted again). The read-back reads copies of the kit's SEQ views, in ``build/mre_top/sta_libs/`` and ``build/mre_slice/sta_libs/``, in which each clock gate's first CLK to GCLK arc has no condition. Use them, or check that your timer clocks those registers.
* At FF the sign-off chooses another reference register, so ``func`` setup at FF reads +216.7 ps at the top with these constraints against the sign-off's +216.8 ps, and +263.8 ps in the slice against +264.7 ps (r22). Hold is not affected.
* Timers differ in which arrival of the reference register they take for an output budget. OpenROAD takes the late arrival at the capture edge, and the layout tool's timer the early one, so on release 1.0's views the worst output port at SS read +92.4 ps in the first and +29.6 ps in the second (``scan_out[16]``, r13).
* The SPEF of every corner is the same extraction, so a SPEF of the wrong corner cannot be told apart, and the constraints are written once for all corners. The Liberty views of the top are checked for their pins and through the top's timing at each corner, and each level's LEF for its outline and pins only.

The sensor is a black box whose views are written by the project from the sensor's specification:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract, 24 x 24 um, M1 to M5 blocked, supply pins on M5
     - ``views/tsensor.lef``
   * - timing at SS, TT and FF
     - ``views/tsensor_ss.lib``, ``views/tsensor_tt.lib``, ``views/tsensor_ff.lib``
   * - behaviour for simulation
     - ``views/tsensor.sv``

The views model the pin timing of the interface specification, section Sensor. ``REQ`` is sampled at the rising edge of ``CLK`` with 1 ns of setup, and ``DATA`` and ``DONE`` change up to 2.5 ns after a rising edge. ``ALARM`` is asynchronous and has no timing arc. The sensor draws 0.6 mA from ``VDD`` through its M5 pins. The engine launches ``REQ`` and captures ``DATA`` and ``DONE`` on the falling edge of ``sns_clk``, half a sensor period (6.7 ns at 833 ps) away from the sensor's own edge. The analog team's layout and views replace the project's views in the chip, and the engine's sensor timing has to be checked again with them.

The SRAM macros and the sensor stand in the GDS as cells under their library names, so the chip's GDS merge can insert their layouts.

Timing at the ports
-------------------

The port budgets are in :doc:`plan`, section Timing constraints. They count from the mean arrival of ``clk`` (or ``reg_clk``) at the engine's registers, not from the clock pin. When you balance the chip's clock tree, take the engine's insertion delay behind its ``clk`` pin into account, so that the forwarding pipeline's registers and the engine's registers see the same edge. Otherwise the difference comes out of the budgets. The mean arrival of ``clk`` at the spine's port registers is 423.5 ps at SS and 234.9 ps at FF (``clock_arrival_clk_func_*`` in the top's sign-off run of r33, against r27's 431.5 and 242.3 ps). ``reg_clk`` arrives after 165.8 ps at SS and 98.1 ps at FF (``clock_arrival_reg_clk_func_*``, against 170.7 and 101.7 ps in r27).

Since release 1.1 most of the spine's registers sit behind 28 clock gates (:doc:`plan`, section Spine clock gates). ``make clock-insertion`` times ``func`` in OpenROAD on the layout and extracted parasitics of the top's whole sign-off run, one corner a session, and prints the arrival behind every gate and at every slice's clock pin. In run r33 it gave the figures below. Release 1.1's, in the last column, were read on a rebuild of its commit ``0112cdb`` whose sign-off figures equal r15's (r17).

.. list-table::
   :header-rows: 1

   * - Registers or pin
     - SS, mean (ps)
     - FF, mean (ps)
     - Release 1.1, SS and FF (ps)
   * - 144 free-running spine registers on ``clk``
     - 421.3 (416.7 to 424.7)
     - 235.5 (230.7 to 240.4)
     - 436.0 and 248.4
   * - 28 gated banks on ``clk``
     - 0.3 ps before to 8.5 ps after the free-running registers
     - 5.6 ps before to 6.3 ps after them
     - 431.3 to 452.3 and 240.3 to 261.4
   * - ``clk`` at the four slices' clock pins
     - 178.8 to 180.9, 2.1 ps apart
     - 104.4 to 106.5, 2.1 ps apart
     - 181.9 to 183.8 and 107.3 to 108.6
   * - 89 registers on ``reg_clk``, 49 of them behind 7 gates
     - 165.8 (154.0 to 176.1)
     - 98.1 (92.7 to 103.0)
     - 183.8 and 110.1

The mirrored slices are clocked together. Behind its pin a slice's registers take a mean of 273.2 ps at SS and 154.2 ps at FF (the slice's sign-off, r33, as in r27). That puts them at about 452 to 454 ps at SS and 259 to 261 ps at FF, 29 to 31 ps and 24 to 26 ps after the spine's port registers. These sums add two sessions of the same timer and extraction. The flat run, which times both levels together, meets every boundary path (section Slice budgets).

The engine's models of its neighbours are a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. A stronger load or a weaker driver on the chip side must be checked in the chip's timing run. ``reg_clk`` is asynchronous to ``clk``, and the engine synchronises every level that crosses, so the chip needs no timing relation between the two.

Slice budgets
-------------

The slice is signed off with every input arriving 400 ps after the mean clock arrival at its registers (20 ps at the earliest) and every output due 400 ps after it, in ``func``, except ``rst_n``, ``wake`` and ``scan_en``, which arrive within 250 ps because they feed the slice's root clock gate (:doc:`plan`, section Timing constraints). In ``shift`` every port has 4 ns both ways. The spine may take at most 225 ps of ``rst_n`` and ``wake``, and takes at most 115.4 ps of ``rst_n`` and 216.3 ps of ``wake`` on any copy (``make slice-pin-share``, r33). The table gives, for each port group over the four slice copies, the worst slack of the flat run across both levels at 833 ps (r33, extracted parasitics of both levels' sign-off runs).

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Setup, shift SS (ps)
     - Hold, shift FF (ps)
   * - ingress (``in_valid``, ``in_desc``)
     - into the slice
     - +68.2
     - +47.4
     - +9235.2
     - +47.4
   * - credits (``out_credit``)
     - into the slice
     - +225.6
     - +79.6
     - +9392.6
     - +79.6
   * - credits (``in_credit``)
     - out of the slice
     - +89.9
     - +109.9
     - +9256.9
     - +109.9
   * - egress (``out_valid``, ``out_desc``)
     - out of the slice
     - +14.5
     - +28.8
     - +9181.5
     - +28.8
   * - configuration (``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``)
     - into the slice
     - +162.3
     - +59.9
     - +9329.3
     - +59.9
   * - configuration (``cfg_ack``, ``cfg_rdata``)
     - out of the slice
     - +16.1
     - +93.0
     - +9183.1
     - +93.0
   * - wake
     - into the slice
     - +113.2
     - +189.5
     - +9280.2
     - +189.5
   * - busy
     - out of the slice
     - +235.0
     - +114.4
     - +9402.0
     - +114.4
   * - reset (``rst_n``)
     - into the slice
     - +122.9
     - +50.3
     - +9289.9
     - +50.3
   * - scan (``scan_en``, ``scan_in``)
     - into the slice
     - no path
     - no path
     - +5376.6
     - +92.8
   * - scan (``scan_out``)
     - out of the slice
     - no path
     - no path
     - +5386.7
     - +120.8

The slice chains' scan ports are gated with ``scan_en`` at the spine, so in ``func`` they carry constants and have no path. The tightest setup path of the engine is a top input, from ``eg1_ready`` to ``u_egress.u_port1.main_desc[219]`` at +1.8 ps, because the flat run counts the top's port budgets from the mean clock arrival of the whole engine. The egress outputs of the slices (+14.5 ps at SS) are the tightest functional boundary: the recovery stage moved cells on the slice's own output paths, which its 400 ps budgets allow, and release 1.4 had +72.7 ps there.

Supply and bumps
----------------

Each slice has M1 and M2 rails, M5 and M6 straps and straps over each SRAM, with its supply pins on M6. The top reaches them with VDD and VSS M7 straps 0.096 um apart, a pair every 10.8 um across each slice, one pair astride the middle of the slice's pins. Above them an M8 mesh of 1.6 um straps, one of each rail every 6.25 um, runs across the whole die, and four 1.6 um M9 straps fill each bump pad. The spine has its own M5, M6 and M7 straps, and M6 straps over the sensor reach its M5 pins.

The engine's IR results assume VDD and VSS bumps of 16 um on a 50 um grid for each rail over the whole die, each bump feeding the mesh at 16 points across its pad (560 a rail), and a VDD and VSS pair directly over the sensor. If the chip's bump map differs, the engine's drop has to be measured again with the chip's bumps.

The specification's drop limits count from the bumps, and the drop in the package and the bumps is the chip's. The engine's 2.5% a rail is shared as :doc:`plan`, section Power, derives, because a slice cell sees the top's drop down to the slice's pins and the slice's own drop below them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``mre_slice``, fed at the top's M7 crossings
     - 0.7%
     - 0.22% (1.39 mV)
     - 0.22% (1.40 mV)
     - r22
   * - ``mre_top``
     - 1.8%
     - 0.84% (5.28 mV)
     - 0.80% (5.03 mV)
     - r22
   * - engine, the two added
     - 2.5%
     - 1.06%
     - 1.02%
     - r22
   * - sensor supply pins, at the top
     - 1%
     - 0.43% (2.69 mV)
     - 0.45% (2.80 mV)
     - r22

Every drop lies within 0.02 mV of release 1.1's (r15).

The power assumptions are 2 mW for each SRAM and 0.6 mA for the sensor at SS. Each slice draws 24.9 mW in the workload run, and the engine 102.1 mW (r22, against 102.2 mW in release 1.1 and 103.8 mW in release 1.0).

Idle power
----------

With ``clk`` running and no traffic or register access, the engine's standard cells draw 5.3% of their power in the sustained workload (1.333 mW against 25.181 mW, limit 15%, run r40). The figures are measured with the sign-off's power check in the testbench's idle window and in the full-load window that ``make workload-window`` finds by the workload's own events (``make idle-power``). Each slice stops its clock and falls to 3.5% of its load power, almost all of it leakage (0.145 of 0.155 mW), most of that in its LVT clock tree. The spine's clock gates stop its wide data registers, and it falls to 9.3% of its own load (0.714 against 7.688 mW). Half of what it still draws idle is the clock tree above the gates and the slices' clock branch (0.362 mW), which runs for the free-running registers, the gates and the slices' own gates. Without the spares' own 7.6 uW the engine draws 1.326 mW idle, within release 1.1's 1.409 mW (``make spare-power``). A recovery stage on each routed level moves logic to higher thresholds where the timing allows it (:doc:`plan`, section Power), which took a slice's idle power from 0.274 mW in release 1.4 to 0.144 mW.

Egress share fix
----------------

From release 1.4 the egress share rule is part of the RTL, and the top is built and signed off with it like any other logic. The rest of this section describes release 1.3, which stays buildable from its own commit (``71a77c8``).

Release 1.3 changes the rule by which the spine's egress merge shares the two ports among the slices (the interface specification, section Egress share), as a metal-only ECO on release 1.2's routed top. The slice, the top's ports, pins, outline and placement, and every port budget are those of release 1.2. What you see at the ports is the share: with four slices loaded and both ports ready each slice now sends 25% of the copies and waits at most 2 cycles, where release 1.2 gave one slice 50%.

The fix (``eco/egress_share/fix.eco`` of release 1.3, run record r23) adds a register, ``retake_q``, in four copies, and masks the slices that port 0 may take with it. It uses 22 gates and the four flops from the spine's spares, each within 20.8 um of the centre of the pins that it joins, and moves, adds or removes no cell. The gates that count the loaded slices join return counters along the whole spine, so their wires run up to 88.7 um. The four flops are off the scan chains and have no reset; they are loaded at every edge from flags that reset clears.

.. list-table:: Spares used by the fix, run r24
   :header-rows: 1

   * - Cluster
     - Spares
     - Use
   * - ``c02``, beside the egress arbiter
     - 14: 4 ``dff``, ``aoi21``, ``aoi22``, ``oai22``, 2 ``ao22``, ``inv``, ``or2``, 2 ``nand2``, ``nor2``
     - ``retake_q``, the masks of the four slices, and part of the count
   * - ``c05``, ``c21``, ``c09``, ``c23``
     - 3, 2, 2, 2 gates
     - the count of slices that stay loaded
   * - ``c16``, ``c07``, ``c19``
     - one ``nor2`` each
     - whether a slice stays loaded, beside its return counter

The spine keeps 598 of its 624 spare gates and flops. Cluster ``c22``, 10 um from the arbiter, is untouched, and ``c02`` keeps 14 of its 28.

Release 1.3's build writes the fixed top's hand-off views in ``build/eco_egress/handoff`` beside release 1.2's in ``build/mre_top/handoff``, with the same scripts. The GDS differs from release 1.2's on M2 to M7 and V1 to V6 only (``make egress-mask-layers`` of release 1.3, run r24, with the table of changed shapes in ``build/checks/egress/mask_layers.tsv``), so the base layers' masks are release 1.2's. The LEF is that of release 1.2 in outline and pins. The netlist differs in the fix's gates and 65 rerouted nets, and the SPEF, the Liberty views and the constraints are written again from the fixed layout. ``make handoff-readback`` reads them back against the fixed top's sign-off, and in r24 every setup and hold figure at SS, TT and FF lay within 1.2 ps of it.

The fixed top was signed off whole in run r24 with ``frozen`` keeping release 1.2's base layers, pins and outline (0 cells added, moved, resized or removed), ``equiv`` proving the fixed netlist equal to the patched RTL's synthesis and ``rtl`` matching it to the patched RTL. Its setup at SS is +30.8 ps, against release 1.2's +36.1 ps, because the masks lie on the paths from port 1's skid slice flags into the arbiter, and its hold at FF is +13.3 ps, as before.

Budget the fixed engine's standard cells at 28.383 mW at full load and 1.361 mW idle (run r24), against release 1.2's 27.621 and 1.355 mW. The fix's own 26 cells draw 6.5 uW of the rise at full load. The rest lies in the egress data path, because with four slices loaded each port now carries copies of two slices in turn, and copies of two lists differ in about twice as many bits as two copies of one list. Any rule that gives every slice 25% with a wait of at most 2 cycles has each port change slice at every edge, and a toggle model of the data path (``make egress-power-model``, run r25) puts the best such rule, with every copy known in advance, at about 28.35 mW. The requirement's 29.78 mW holds.

Reset sequence
--------------

The interface specification, section Resets, states what each reset does and its minimum length. At power-up you follow these steps:

1. Start ``clk`` and ``reg_clk``.
2. Hold ``rst_n`` and ``reg_rst_n`` low for at least their minimum lengths, with both clocks running.
3. Release both. You may raise ``reg_req`` at once, because a request waits without ``reg_ack`` until the engine can serve it. The forwarding pipeline waits for ``in_ready`` as in normal operation.
4. Initialise the tables as described below before you send traffic.

A core reset keeps the tables, so after a later ``rst_n`` alone you need not write them again. The counters, QUOTA, DRAIN and the group hold are back at their reset values, and descriptors and copies in flight are lost.

After a reset of the register port alone, the access that was in progress may or may not have been performed. Repeat it. Any access can be repeated safely, because table and counter writes take the written value and DRAIN and the sensor request only start again.

Table initialisation
--------------------

The tables are SRAMs without reset. After power-up they hold unknown values, and a descriptor of a group whose entry was never written walks an unknown list. You must write every entry that traffic will use, and every group entry of every slice.

1. Compute the slice and table index of each group as the interface specification, section Slice and table index, defines them.
2. Write the templates and nodes of each list that is used. An entry is committed by the write of its last word, so write that word last.
3. Allocate one window slot in the group's slice to each (group SA, sender) pair, and write the window entry of each slot. A window of all zeros accepts sequence number 0 once.
4. Write the group entry of every used group with ``enable`` at 1, and the entry of every unused group (4 x 256 = 1,024 in all, less the used ones) with ``enable`` at 0.

Each slice has one staging register. If two masters write table entries, they must not interleave the words of two entries in one slice.

The forwarding pipeline puts the allocated slot in each descriptor's slot field. A sender that uses two group SAs that hash to one slice needs two slots, because sequence numbers are counted for each SA.

Changing a group's list
-----------------------

A group entry can be changed under traffic. Nodes and templates cannot, so you change a list in this order:

1. Write the new list into nodes (and templates) that no list in use reads.
2. Commit the new group entry with one write. Descriptors accepted after ``reg_ack`` use it, and the slice holds each of them until the group's older lists have finished, so the copies for each receiver stay in order. A second group-entry write to the same slice is taken and acknowledged only after that hold has ended, and a reset of the register port before then drops it.
3. Write DRAIN, and read it until bit 0 is 0. All lists that started before the write have then sent their last copy.
4. Only then rewrite or reuse the old nodes and templates.

To re-key a sender, write its window entry. The commit is the newest write to the slot and applies to the descriptors checked after it.

Scan
----

The engine has 37 scan chains, 8 in each slice, 4 on ``clk`` in the spine and 1 on ``reg_clk``. The interface specification, section Test, gives their port numbers and the shift mode. The chains are stitched by location, the spine's gate by gate so that each clock gate's registers follow each other, so their order is read from the routed netlist in the hand-off views.

Metal-only ECO
--------------

Both levels carry spare cells (the plan, section Spare cells), so that a functional fix after tape-out can be made in the metal layers alone. The ECO stage takes the routed database of a release (``build/mre_slice/final.odb`` or ``build/mre_top/final.odb``) and a fix file, maps each new gate of the fix onto the nearest free spare of its function, wires it, removes the wires of every net whose pins changed and routes those nets again. It adds, moves, resizes and removes no cell, so it does no buffering, hold repair or antenna repair. The released RTL and scripts stay as they are, and ``make`` still rebuilds the frozen layout from them.

Writing a fix
~~~~~~~~~~~~~

You write the change twice: as an RTL patch (``eco/NAME/rtl.patch``, applied to a copy of ``rtl/``) and as a fix file (``eco/NAME/fix.eco``) that builds the same logic from the routed netlist's own nets. A fix file has one statement a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``gate NAME FUNCTION PIN=NET ... [near=PIN]``
     - a new gate of that function (``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi21``, ``oai21``, ``ao22``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``dff``), with the kit cell's pin names. An input that you leave out stays on its tie cell. The output net is made if it does not exist. ``near`` places the gate beside a pin, as for a repeater beside a weak driver.
   * - ``cut PIN``
     - takes the pin off its net
   * - ``connect PIN NET``
     - puts a cut pin on a net, usually a new gate's output

A pin is written as ``INSTANCE/PIN``, or as ``FROM>TO``, which means the input through which the signal of the output pin ``FROM`` enters the gate that drives the input pin ``TO``, with buffers allowed on either side of that gate. The second form finds a gate that synthesis or repair named by the registers and ports around it, and the stage stops when it names no pin or more than one. A net is named by its name in the routed netlist, as ``pin:PIN``, which means the net on that pin before anything is cut, or as ``port:NAME``, the net on a port ahead of its buffer. Registers keep their RTL names in the netlist (for example ``u_reg_core.busy_q$_DFFE_PP_``), but flip-flops drive only ``QN``, so a register's true value needs an inverter, or a copy of the register whose ``QN`` gives the polarity that the fix wants. The slice trial is a complete example:

::

   gate enable or2 A=pin:u_clock_gate.u_cell/ENA B=pin:u_clock_gate.u_cell/SE Y=eco_enable
   gate request inv A=eco_request_n Y=eco_request
   gate request_n inv A=port:cfg_req Y=eco_request_n
   cut u_clock_gate.u_cell/ENA
   cut u_clock_gate.u_cell/SE
   connect u_clock_gate.u_cell/ENA eco_enable
   connect u_clock_gate.u_cell/SE eco_request

A spare flop needs its clock pin connected to a leaf net of the clock tree, which you name as ``pin:`` on the clock pin of a register beside it, and its data pin to the next-state logic. It has no scan input and no reset, so a register made from a spare is outside the chains. A copy of an existing register takes that register's data net, whose next state already holds the reset. The top trial makes four such copies of ``busy_q``.

The sign-off's electrical check fails a port whose net meets logic before a buffer. In run record r29 an ``or2`` on ``cfg_req`` failed it and an inverter passed, so a gate that reads a port directly should be an ``inv`` or a ``buf``.

Choosing spares
~~~~~~~~~~~~~~~

Spares are found by name (``spare_CLUSTER_FUNCTION_INDEX``) and master. A spare is free while its output drives nothing and its inputs are on its cluster's tie nets. Gates are mapped in the order of the file. Each gate is placed beside the pins that it drives: the pins that the fix connects to its output and the inputs of gates mapped before it that read its output. The long wires of a fix are then driven by the design's own cells rather than by the small spares, so list a gate before the gates that feed it. A gate that drives no such pin is placed by the nets that it reads, at the centre of one pin from each net, the one nearest the centre of all their pins. A gate written with ``near`` goes beside that pin. The nearest free spare of the function to the centre of those pins is taken. The stage stops with ``eco: FAIL gate NAME`` when no free spare of the function is left, or when the nearest one is more than 30 um from that centre. Where that happens, you can split the fix so that another function serves (an ``or2`` as ``nor2`` and ``inv``, for example), or the change needs new base layers.

The 30 um bound is kept from the pins' centre. The stage also states each spare's reach to the farthest pin that it joins, since that sets the length of the new wires. An input joins its net at the net's nearest pin and an output reaches every pin that it drives. The fix's other spares count only on a net that no pin of the design is on, so a net that several spares read shows its full reach. The figure is stated and not bounded, because a gate that joins two distant pins, such as a port and the root clock gate, reaches one of them from any place.

Running it
~~~~~~~~~~

Each level has its own target, build folder and sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Build folder
     - Sign-off configuration
   * - ``mre_slice``
     - ``make eco-trial-slice``
     - ``build/eco_trial_slice``
     - ``signoff/trial/mre_slice_eco.toml``
   * - ``mre_top``
     - ``make eco-trial-top``
     - ``build/eco_trial_top``
     - ``signoff/trial/mre_top_eco.toml``

A target builds the release's layout if it is missing, copies its routed DEF as ``start.def``, patches and synthesizes the RTL copy (``synth.v``, the sign-off's ``files.synth``), runs the stage (``logs/2_spare_eco.log``) and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``. ``reports/spare_map.tsv`` lists each gate's spare with its distance from the pins' centre and its reach to the farthest pin, which the log also gives (``eco: reach``, with the largest of each over the fix), and the log ends with the stage's timing on extracted wires. The sign-off configuration has the level's limits, modes and budgets, and a ``[frozen]`` table that keeps the base layers, pins and outline of ``start.def``, so that ``equiv`` and ``rtl`` compare the fixed netlist with the patched RTL. To use the stage for a new fix, you give it a folder under ``eco/`` and a target and configuration of its own on the same pattern. Release 1.2's ``make signoff`` built both trials and signed each off whole, and release 1.3's built the egress share fix instead (``make egress``, signed off as ``mre_top_egress``). From release 1.4 ``make signoff`` runs no ECO, and the trials are built only by ``make eco-trials``.

``make eco-reach-check`` runs the slice's stage on ``tests/cases/spare_eco_out_of_reach.eco``, which asks for 48 inverters at the slice's clock gate, and passes only when the stage stops on the first one out of reach and states that spare's distance from the pins' centre and its reach to the farthest pin.

Both trials were made again on the routed layouts of release 1.5 (run r33) by ``make eco-trials``, and each was signed off whole with ``--record`` (record r33, section ECO trials and release bars). Release 1.6 kept those layouts, so the trials run at its commit ``e08804b``. Release 1.7 changed the RTL of both levels and has new layouts, on which the trials were not made, and neither ``make signoff`` nor CI runs them. Neither left a router marker. Their design was first tried on release 1.4's layouts (run record r29).

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares, farthest pin
     - Release 1.5, setup / hold (sign-off)
     - Fixed, setup / hold (sign-off)
   * - Slice: the clock gate also opens on ``cfg_req``
     - two ``inv`` from the port into the gate's test enable, ``or2`` of the enable and ``scan_en``; 3.7 um from the pins' centre, 60.3 um to the farthest pin
     - +15.1 / +13.1 ps
     - +8.5 / +13.1 ps, SIGNOFF PASS (29 passed)
   * - Top: every slice awake while the register core is busy
     - four ``dff`` copies of ``busy_q``, four ``and2``, one ``buf``; 18.1 um from the pins' centre, 134.1 um to the farthest pin
     - +14.2 / +11.6 ps
     - +13.5 / +11.6 ps, SIGNOFF PASS (30 passed)

The slice trial shows how little room a term has at the root clock gate against the slice's budgets. ``cfg_req`` has a data port's 400 ps budget, and the gate's latch closes on the root's clock, 266 ps ahead of the registers' mean arrival, so within that budget the request can pass only the inverter that its port needs and one more inverter. The spine itself took only 123.6 to 234.0 ps of ``cfg_req`` on release 1.4's layout (review row T4), so the limit is the budget, not the layout. The request therefore takes the gate's test enable alone, and ``scan_en`` moves onto the enable's paths, which have the slack for an ``or2``. The patched RTL is the reference for this metal fix only: the flow's scan swap connects every clock gate's test enable to ``scan_en``, so a layout rebuilt from it would lose the request (row T2). A request is high for one cycle, so it cannot be registered first: nothing in the slice is clocked while the gate is closed. The top trial adds no gate to the far side of any slice's wake driver. Its copies of ``busy_q`` sit beside the wake drivers, so the one buffer that feeds all four reaches its farthest copy 134.1 um away (``spare_c12_dff_0``). The stage's 30 um bound counts from the centre of a gate's pins and does not cover that wire, which the sign-off's slack and electrical checks judge.

Because no buffer can be added, a fix lengthens the path it sits on by its spare's own delay and wire, and a long new net can break the slew limit or an antenna rule. Read the stage's timing, its antenna report (``reports/spare_eco_antenna.rpt``) and the sign-off's slack, electrical and routing checks before you take a fix.

Column derivative
-----------------

The column derivative is the same engine for a chip that places it in a column between the forwarding pipeline to the south and the egress fabric to the north. It is delivered as ``mre_col_top``, with four instances of its own hardened slice ``mre_col_slice``. Both keep the module names of the released engine (``mre_top`` and ``mre_slice``), so their netlists, ports and registers are those of :doc:`interface`, and only the outlines, the pin edges and the figures below differ. ``make PRODUCT=column handoff`` builds their views into ``build/mre_col_top/handoff/`` and ``build/mre_col_slice/handoff/``, with the file names of the table in Hand-off views, and ``make PRODUCT=column handoff-readback`` reads them back.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mre_col_top``
   * - outline
     - 291.600 x 378.000 um (110,224.8 um\ :sup:`2`), width over height 0.771
   * - south edge, facing the forwarding pipeline
     - ``clk``, ``rst_n``, ``in_valid``, ``in_desc``, ``in_ready``, 260 pins under the spine from 114.4 to 177.2 um, on M5 and M7 by turns, 0.242 um apart
   * - north edge, facing the egress fabric
     - ``eg0_*`` then ``eg1_*``, 516 pins over the same stretch, on M5 and M7 by turns, 0.122 um apart
   * - west edge, at the channel between the slice rows
     - ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, 161 pins from 185.96 to 192.04 um, on M4 and M6 by turns
   * - slice
     - ``mre_col_slice``, 111.240 x 183.600 um, at 2.160 / 2.160 and 2.160 / 192.240 um (R0) and 178.200 / 2.160 and 178.200 / 192.240 um (MY)
   * - sensor
     - ``u_sensor`` at the spine's centre, 133.920 / 177.120 um

The port budgets, the slice budgets, the bump model and the IR shares are those of the released engine. The spine takes at most 123.2 ps of ``rst_n`` and 173.6 ps of ``wake`` of the slice's 250 ps, within the bound of 225 ps (``make PRODUCT=column slice-pin-share``, run r42). The flat run across both levels gives, over the four slice copies (run r42):

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Setup, shift SS (ps)
     - Hold, shift FF (ps)
   * - ingress (``in_valid``, ``in_desc``)
     - into the slice
     - +22.6
     - +37.8
     - +9189.6
     - +37.8
   * - credits (``out_credit``)
     - into the slice
     - +161.3
     - +89.3
     - +9328.3
     - +89.3
   * - credits (``in_credit``)
     - out of the slice
     - +114.4
     - +77.2
     - +9281.4
     - +77.2
   * - egress (``out_valid``, ``out_desc``)
     - out of the slice
     - +25.7
     - +22.7
     - +9192.7
     - +22.7
   * - configuration (``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``)
     - into the slice
     - +34.5
     - +57.5
     - +9201.5
     - +57.5
   * - configuration (``cfg_ack``, ``cfg_rdata``)
     - out of the slice
     - +10.2
     - +112.3
     - +9177.2
     - +112.3
   * - wake
     - into the slice
     - +157.5
     - +182.8
     - +9324.5
     - +182.8
   * - busy
     - out of the slice
     - +240.7
     - +108.6
     - +9407.7
     - +108.6
   * - reset (``rst_n``)
     - into the slice
     - +150.6
     - +70.0
     - +9317.6
     - +70.0
   * - scan (``scan_en``, ``scan_in``)
     - into the slice
     - no path
     - no path
     - +5296.7
     - +84.3
   * - scan (``scan_out``)
     - out of the slice
     - no path
     - no path
     - +5399.8
     - +99.0

The tightest functional boundary groups are the slices' configuration outputs (``cfg_ack``, ``cfg_rdata``) and ingress inputs in setup at SS (+10.2 and +22.6 ps), and their egress outputs in hold at FF (+22.7 ps). The ingress inputs had +86.1 ps in release 1.8, when the column top's recovery left their paths whole; it now takes them with 15 ps more margin than the rest (:doc:`plan`, section Flow settings of the derivative). The worst setup path of the flat run is a configuration output into the register core's wake flags (+10.2 ps at SS), and the worst hold is +2.3 ps at FF, on the spine's output ``eg0_desc[251]``.

.. list-table::
   :header-rows: 1

   * - Drop
     - Share
     - VDD
     - VSS
   * - ``mre_col_slice``, fed at the top's M7 crossings
     - 0.7%
     - 0.20% (1.25 mV)
     - 0.20% (1.29 mV)
   * - ``mre_col_top``
     - 1.8%
     - 0.63% (3.96 mV)
     - 0.59% (3.74 mV)
   * - sensor supply pins, at the top
     - 1%
     - 0.48% (3.02 mV)
     - 0.51% (3.20 mV)

The drops above are from run r42. The derivative's idle standard-cell power is 1.484 mW against the bound of 1.465 mW, and 1.478 mW without the spares against 1.409 mW, so both bounds are open; both figures lie within release 1.6's 1.495 and 1.488 mW (run r42, README section Status). Its slices draw 0.159 mW each and its spine 0.846 mW. The ECO trials are not repeated for the derivative. Its spares and ECO stage are those of the released engine, and ``make PRODUCT=column eco-reach-check`` shows the stage stopping at a gate beyond its spares' reach.

State of sign-off
-----------------

All four levels pass the sign-off in release 1.9, and the design is not signed off as a whole. One ``make signoff`` of commit ``bfc5045`` from a clean checkout beside the project's folder (run r42) gave SIGNOFF PASS for ``mre_slice``, ``mre_top``, ``mre_col_slice`` and ``mre_col_top`` at 833 ps, the lock check included, and ended with ``SIGN-OFF DONE: every step passed or is listed in signoff/pending``. Every own check passed for both products but the column derivative's idle power bounds (1.484 mW against 1.465 mW, 1.478 mW without the spares against 1.409 mW), which stand in ``signoff/pending``. The checks that passed are the flat runs, the spine's share of the slices' gate inputs, the clock insertion, scan shift, the four-state reset check, the drop at the sensor's pins, the engine's idle power with and without its spares, the idle ratio, the spine's power and both products' hold buffers, the SLVT share, the floorplan and spares of every level, the spine's equivalence against release 1.4 with two modules listed as changed, the ECO stage's reach check, the egress share test and both products' hand-off read-back. The release bars on that build, run afterwards one level at a time from commit ``e65fc7f``, gave SIGNOFF PASS for ``mre_slice`` (29 passed), ``mre_top`` (30 passed), ``mre_col_slice`` (29 passed) and ``mre_col_top`` (30 passed), the record check included.

Timing, power and drop that involve the SRAMs rest on their typical-only views, which are derated by 10% either way, and are estimates. The sensor's timing and current are those of the project's views, so the figures above hold only as long as the analog team's views agree with them.
