r07: the sensor alarm's bound
=============================

The top's sdc check had failed the input delay that started the sensor alarm's paths at ``u_sensor/ALARM``, an output of a black box that no timing arc reaches. Without that input delay the alarm could not be bounded in sign-off 1.2, so the row ``mre_top:sdc:no_help/*`` stood open. This run tried the forms that bound the alarm without an input delay on an inner pin, on the sign-off command now installed (1.6d).

Each form was written into copies of both mode constraints, in place of the three alarm lines, and judged with ``signoff run CONFIG --only sdc,constrained,exceptions -j 2 --out build/checks/alarm/FORM`` on the routed top of commit ``00d398a``. The copies and their configurations were scratch files outside the repository.

.. list-table::
   :header-rows: 1

   * - Form
     - Alarm lines in both modes
     - sdc
     - constrained
     - exceptions
   * - O (as committed before)
     - ``set_input_delay {*}$core_edge 0`` on ``u_sensor/ALARM``, then ``set_max_delay 941 -ignore_clock_latency -from`` it and ``set_false_path -hold -from`` it
     - OPEN, 21 of 23
     - PASS, 19 of 19
     - PASS, 3 of 3
   * - A
     - ``set_max_delay 941 -ignore_clock_latency -from [get_pins u_sensor/ALARM]`` and ``set_false_path -hold -from`` the same pin, no input delay
     - PASS, 23 of 23
     - PASS, 19 of 19
     - PASS, 3 of 3
   * - B
     - as A, each line also ``-to [get_pins {u_sensor_control.u_alarm_sync.sync_stage1*/D}]``
     - PASS, 23 of 23
     - PASS, 19 of 19
     - PASS, 3 of 3
   * - C
     - as A, with ``-probe`` on the ``set_max_delay``
     - PASS, 23 of 23
     - PASS, 19 of 19
     - PASS, 3 of 3

Form O, the lines that failed::

   OPEN  sdc          21 of 23 items passed, 1166 s
           fail no_help/func: u_sensor/ALARM: set_input_delay on an inner pin replaces the paths that reach it
           fail no_help/shift: u_sensor/ALARM: set_input_delay on an inner pin replaces the paths that reach it
   PASS  exceptions   3 of 3 items passed, 1165 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths
           inside one clock, at constraints/mre_top.func.sdc:98, constraints/mre_top.shift.sdc:92

Form A::

   PASS  constrained  19 of 19 items passed, 1198 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 1198 s
   PASS  sdc          23 of 23 items passed, 1199 s
           note: nothing fails under the pending row mre_top:sdc:no_help/* in signoff 1.6d: remove the row if its fault is mended

Forms B and C printed the same three verdicts and notes as A.

The timer takes the inner ``-from`` pin as the start of a path delay, so the alarm is timed without a clock at its source. The layout tool times it the same way: on the routed top of this run, the path from ``u_sensor/ALARM`` to the synchroniser's first flop has 2.8 ps of wire and cell delay against the 941 ps bound (``report_checks -from``). Its check of unconstrained endpoints lists that flop's D pin, because no clock reaches it, while the path delay times it.

Decision
--------

Form A is used in ``constraints/mre_top.func.sdc`` and ``constraints/mre_top.shift.sdc``. It needs no register name from synthesis, and every path from the pin ends at the synchroniser anyway. The rows ``mre_top:sdc:no_help/*`` and ``early/mre_top:sdc:no_help/*`` are removed from ``signoff/pending``, and ``scripts/check_alarm_arc.py``, which stood in for the check, is retired. The hold cut from the alarm is no longer a false path inside one clock, since the path starts with no clock.

Not run here: the whole sign-off of the top with form A, which is part of the clean ``make signoff`` run that follows.
