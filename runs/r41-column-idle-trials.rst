r41: the column engine's idle power, trials on the slices' clock trees and on the column top's recovery
=======================================================================================================

Release 1.8 (run r40) left the column engine at 1.529 mW idle and 1.523 mW without its spares, above release 1.6's 1.495 and 1.488 mW. This run read where that power goes in run r40's own idle-power reports, tried four changes, each in a build folder of its own that started from copies of run r40's databases and redid only the stages whose inputs changed, and timed the one kept with the sign-off's slack check (``--only slack``), the flat run, ``make hold-buffers``, ``make idle-power`` and ``make spare-power``. None of the trials was signed off whole. Every build used 3 to 8 threads; the top's global placement gave the same DEF with 5 and 11 threads.

Where the idle power goes
-------------------------

The power check writes each instance's power at SS. Summed by threshold and kind over run r40's column slice in the idle window (``build/checks/column/idle_power/mre_col_slice_idle/power/instances.tsv``):

.. code-block:: text

   cells                                  count   leakage (uW)   total (uW)
   clock tree, LVT (639 BUFx12, 54 BUFx4, 17 BUFx8)   710     54.06          63.57
   logic, SLVT                              268     24.76          24.76
   registers and gates, SLVT                 29      5.43           5.43
   logic, LVT                             1,396     19.02          19.02
   registers and gates, LVT                 195      5.46           5.46
   logic, RVT                            11,138     20.87          20.87
   registers and gates, RVT               5,245     20.04          20.37
   standard cells                                                  159.48

The slice's clock tree is the largest single item: the tree builder, offered ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, built nearly every stage of 4,808 registers' tree from ``BUFx12_ASAP7_75t_L`` (the kit's SS Liberty gives that cell about seven times the leakage of its RVT twin). In the column top, the SLVT cells after recovery stood mostly on the paths into the slices' ``in_valid`` and ``in_desc``, which the column top kept out of recovery whole since run r34; one such path, from ``u_ingress.send_desc[7]`` into ``u_slice1/in_desc[7]``, ran through six SLVT buffers with 209.7 ps of setup slack at SS.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice registers' mean arrival at finish, SS / FF, engine and column
     - Top delay stages; spine against slices at FF
     - Top hold buffers, engine and column
     - Outcome
   * - run r40
     - 293.6 / 168.0 and 262.0 / 147.4 ps
     - 7 and 2; spine 17.8 and 21.0 ps early
     - 228 and 409
     - column engine 1.529 / 1.523 mW
   * - G: slice trees in RVT buffers
     - 336.7 / 176.8 and 323.2 / 170.4 ps
     - 8 and 6; spine 0.7 and 0.8 ps late
     - 1,402 and 1,208
     - stopped: the slices' copy outputs into the return registers took 971 and 943 hold buffers, and the column top ended its ECO at -1.9 ps
   * - H: slice trees of ``BUFx4`` only
     - column 357.2 / 191.9 ps
     - not reached
     - not reached
     - stopped: the column slice ended at -15.8 ps at SS, and the engine slice's recovery left a slew violation
   * - I: slice trees of ``BUFx4`` and ``BUFx8``
     - 278.1 / 153.3 and 278.1 / 155.0 ps
     - 6 and 4; spine 3.2 and 17.0 ps early
     - 377 and not reached
     - stopped: the column top's global route ended at -46.2 ps at SS
   * - J: column top recovers the paths into the slices with 15 ps more setup margin
     - as run r40
     - as run r40
     - 228 and 409
     - column engine 1.484 / 1.478 mW, kept

G's trees cost the tops more than they save. An RVT tree is slower at SS by more than at FF (its registers' arrival grew by 43 and 61 ps at SS, 9 and 23 ps at FF), and the tops, which balance at SS, then clocked the spine level with the slices at FF where run r40 clocked it about 20 ps early. The return registers behind every slice lost that hold slack.

Trial I built the slices' trees from 656 and 673 ``BUFx8_ASAP7_75t_L`` cells (with 118 and 70 ``BUFx4``), and recovery then left 74 and 143 SLVT cells against 217 and 297. The engine slice's tree began with two buffers below the root gate, so this trial's tree stage moved the gate to the centre of its first buffers instead of beside the one first buffer. The slices' timing views changed and the tops were synthesized anew. The engine top met its flow's margins with 377 hold buffers. The column top's repair at global route could not close the input path from ``eg0_ready`` to ``u_egress.u_port0.main_desc[67]``: hold repair had put three hold buffers (115 ps) on it, because the constraints' port budgets count from a return register whose clock arrived 67 ps after the egress registers' at SS but 39 ps before them at FF (tree stage). Its idle power was not measured.

J changes only the column top's recovery stage, so every database before it is run r40's, and the released top's recovery is unchanged (its ``final.def`` is run r40's). Recovery now takes the paths into the slices with 43 ps of setup uncertainty at the slices' clock pins, the constraints' 28 ps and 15 ps more, where the sign-off had read that path 10.8 ps below the flow's timer (run r34), and takes the uncertainty off before the stage saves and reports.

.. code-block:: text

   recover: 6808 cells kept on the excluded paths
   recover: with 43 ps of setup uncertainty at the slices' clock pins: setup -11.3 ps at SS, hold 12.0 ps at FF
   recover: SL to L, 2216 candidates, 1868 moved, 154 kept by the margin of 10.0 ps, 194 below it before, 10 s
   recover: L to R, 5276 candidates, 3837 moved, 1254 kept by the margin of 10.0 ps, 185 below it before, 34 s
   recover: after: cells RVT 19712, LVT 1987, SLVT 399

   level            load (mW)    idle (mW)    ratio
   mre_col_slice        4.282        0.159     3.7%
   mre_col_top          7.703        0.846    11.0%
   engine              24.833        1.484     6.0%
   engine idle: 1.4840 mW, spares 0.0065 mW, without spares 1.4775 mW against 1.4090 mW: MISSED

   signoff run signoff/mre_col_top.toml --only slack: setup_slack_ns=0.010387 hold_slack_ns=0.010543
   FLAT TIMING PASS: func SS, setup 10.2 ps, hold 28.5 ps
   FLAT TIMING PASS: func FF, setup 167.4 ps, hold 2.3 ps
   hold buffers: 409

The column top keeps 399 SLVT cells against 889, and its idle leakage in the full-load window fell from 0.158 to 0.122 mW. The column engine draws 1.484 mW idle and 1.478 mW without its spares, within release 1.6's 1.495 and 1.488 mW, and still above the check's own bounds of 1.465 and 1.409 mW. The sign-off slack, the flat run and the hold buffers are run r40's. J is the change of commit ``bfc5045``.

What stays open
---------------

The column slice's own mix (297 SLVT, 2,301 LVT) and its ``BUFx12`` tree are unchanged. Trial I's tree would draw less, but it moves the slices' clock, which makes the tops synthesize and balance anew, and the column top's port paths then missed at global route; the cause there, the reference register's place in the top's tree, was read and not mended.
