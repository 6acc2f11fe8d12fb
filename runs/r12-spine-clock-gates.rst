r12: clock gates in the spine
=============================

In r09 the spine kept 30.4% of its full-load standard-cell power when idle, against 3.3% for each
slice, and held 19,200 placed cells. Its RTL had no clock gate, so every wide data register and its
share of the clock tree toggled in every idle cycle, and each of those registers had a load
multiplexer in front of it. The spine now clocks its wide data banks through 28 instances of the
clock gate wrapper, each opened exactly when its bank loads, with ``scan_en`` on the test enable. The
plan, section Spine clock gates, lists every gate with its enable. The function at the ports is
unchanged, and the testbench under ``tb/`` is byte for byte that of ``f3da3c2``.

.. list-table::
   :header-rows: 1

   * - Module
     - Gates
     - Gated flops
     - Banks
   * - ``mre_spine_return``
     - 16
     - 4,096
     - ``entry[k]`` of each return buffer
   * - ``mre_spine_egress_port`` (two instances)
     - 4
     - 1,024
     - ``main_desc``, ``skid_desc``
   * - ``mre_spine_ingress``
     - 4
     - 516
     - ``head_desc`` and ``head_slice``, ``skid_desc`` and ``skid_slice``, ``up_desc``, ``send_desc``
   * - ``mre_spine_reg_core``
     - 4
     - 145
     - command registers, ``cmd_rdata``, ``ingress_count``, ``egress_count``
   * - Spine
     - 28
     - 5,781
     -

The RTL is in commit ``2db1e32``, with the return entries made a packed vector in ``4cc0e04``
(see Mutants below).

Testbench
---------

``signoff run signoff/mre_top.toml --only design,bench,coverage -j 4 --out build/signoff_bench`` on
``4cc0e04``::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 159 s
   figures: bench_egress_copies_per_cycle=2 ... bench_first_copy_cycles=12

Lines are covered to 99.768% (861 of 863) and branches to 99.455% (365 of 367). The lines left out
are the default arm of the register core's state machine and a branch of the walker, as in r10. The spine unit testbench
(``bash tests/cases/spine_unit.sh``) passed with both seeds. The four-state reset simulation
(``make reset-xcheck``) passed with ``reset check: 251 checks, 0 errors``, so no control output is
unknown after reset with the gates in place.

Equivalence
-----------

``make equiv-spine`` (``tools/equiv.mk``) synthesizes each changed spine module on its own with the
flow's synthesis script and proves it against the same module of release 1.0, taken from
``f3da3c2``. The claim is register by register, from the first frame, with each clock gate read as
the enable of the flops behind it and ``scan_en`` held at 0. A flop may pair with its partner's
complement, which the kit's inverting flip-flops need, and the netlist's clocks and resets must be
plain. All five modules end EQUIVALENT (exit 0):

.. list-table::
   :header-rows: 1

   * - Module
     - Flops, release 1.0
     - Flops and gate latches, new
     - Outputs compared
     - Time
   * - ``mre_spine_return``
     - 4,132
     - 4,148
     - 1,032
     - 11.5 s
   * - ``mre_spine_egress_port``
     - 523
     - 525
     - 263
     - 1.4 s
   * - ``mre_spine_egress``
     - 1,050
     - 1,054
     - 520
     - 4.9 s
   * - ``mre_spine_ingress``
     - 548
     - 552
     - 138
     - 1.5 s
   * - ``mre_spine_reg_core``
     - 164
     - 168
     - 91
     - 1.5 s

The equivalence checker refuses a port that only one design has, even when the job holds it at a
constant, so the release 1.0 source of each module is given the ``scan_en`` input, unread, before
its reference is written.

The check was seen to fail on a copy of ``rtl/`` in ``build/equiv_bad/rtl`` with two enable terms
dropped: ``skid_valid`` from ``main_load`` (so ``u_clock_gate_main`` stays shut when the skid
register moves up) and ``!rst_n`` from ``ingress_count_load`` (so the counter's reset never reaches it
in an idle spine). ``make -k equiv-spine EQUIV_SPINE_RTL=build/equiv_bad/rtl
EQUIV_SPINE_DIR=build/equiv_bad/check`` gave::

   equiv: mre_spine_return: passed
   equiv: mre_spine_egress_port: verdict: NOT-EQUIVALENT (exit 1) ...
   equiv: mre_spine_egress: verdict: NOT-EQUIVALENT (exit 1) ...
   equiv: mre_spine_ingress: passed
   equiv: mre_spine_reg_core: verdict: NOT-EQUIVALENT (exit 1) ...

and make exited 2.

Not proved: ``mre_top`` itself, so the wiring of ``scan_en`` to the four modules rests on the
testbench alone. Synthesis of the whole spine infers seven gates of its own on the register front
end's 49 hold flops, which have no partner in a job that pairs registers. Scan mode is not covered,
because ``scan_en`` is held at 0. The modules are checked as synthesized alone, not as the top's
netlist, and the glitch rule on gated clocks is only the checker's best effort.

Mutants
-------

The first run of ``signoff run signoff/mre_top.toml --only mutants -j 4 --out
build/signoff_mutants`` on ``2db1e32`` passed its bars but proved nothing::

   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The return buffer's ``entry`` was an unpacked array written from four processes on four gated
clocks. Synthesis for the proof read it as one memory with four write clocks and could not map it to
flops, so the proof stopped for the whole design. The survivors were the gate enable
``send_load`` stuck at 1, two slice mutants (numbers 29 and 93) and the access term of
``u_slice2``'s ``busy``. In ``4cc0e04`` the entries of each buffer are one packed vector, which reads
as plain flops. The logic, the register name ``entry`` and the gates are unchanged, and the
equivalence check pairs every bit with release 1.0. The same run on ``4cc0e04`` gave::

   PASS  mutants      2 of 2 items passed, 414 s
           all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Three mutants of the draw sit on the new gate enables. ``entry_load`` of buffer 1, entry 3, with
``slice_valid[1]`` stuck at 0 is caught by ``latency``, and the egress ``skid_load`` inverted by
``backpressure``. ``send_load`` stuck at 1 loads ``send_desc`` in every cycle, which no port shows,
because a slice takes ``in_desc`` only with ``in_valid``, and the sign-off proved it equivalent, as
it did 29 and 93. The
one survivor is the access term of ``u_slice2``'s ``busy``, which r10 left for the reason given in
*Moundbuilder-MRE verification*, section Surviving mutants. No new test was needed.

Before and after
----------------

The synthesized counts come from ``tools/synth.tcl`` run on ``mre_top`` with the slices and the
sensor as black boxes, without the slices' Liberty views, once on the RTL of ``f3da3c2`` and once on
``4cc0e04``. They are not the flow's own synthesis and cannot be set against placed counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
   * - Clock gates in the spine's RTL
     - 0
     - 28
   * - Flops behind a gate of the RTL
     - 0
     - 5,781
   * - Spine cells, synthesized
     - 21,079
     - 13,169
   * - Clock gates inferred by synthesis
     - 208, on 1,638 flops
     - 7, on the register front end's 49 hold flops
   * - Spine flops, synthesized
     - 6,029
     - 6,029
   * - Spine idle power, share of its full load
     - 30.4% (r09)
     - from the layout run
   * - Engine idle power, share of its full load
     - 9.8% (r09)
     - from the layout run
   * - Spine cells, placed
     - 19,200 (r09)
     - from the layout run

Note that synthesis already turns enables of 8 flops or more into its own gates. In the run of
release 1.0 above it gated 1,638 spine flops that way, but it left the 4,096 return entries ungated,
because their enable came from the black-boxed slices and was untimed. Whether the flow's synthesis
of release 1.0, which reads the slices' Liberty views, gated the return entries was not checked. The
idle figure of r09 therefore does not show how much of the spine was gated then.

Not checked
-----------

Idle and full-load power, placed cells, timing (the enables of the egress and ingress gates come
from ports with 425 ps of input delay), the gate-level runs of the sign-off, the scan shift
simulation and the top's own equivalence check all need the layout and were not run here.
