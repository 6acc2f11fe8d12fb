r10: tests for the surviving mutants
====================================

The mutants check of both levels had left survivors: the slice clock gate's enable stuck at 1, the test-mode select of the sensor clock mux, the access term of a slice's ``busy``, the reset of the lookup's ``verdict_update``, and two more that the draw showed (a slice's clock gate ``test_enable`` stuck at 1, and the egress round-robin pointer of ``eg0`` held at slice 0). The testbench gained checks for each, and the slice gained a unit testbench on its own ports, run by its sign-off as an ``[[extra_bench]]``. The design was not changed. ``doc/verification.rst``, section Surviving mutants, gives each mutant, its test or the reason none can see it.

The checks of the function group were run on the extended benches with ``signoff run signoff/mre_top.toml --only bench,coverage,mutants,gatesim -j 4`` and the same for ``signoff/mre_slice.toml``, on the routed layouts of r09 (equal byte for byte to that run's DEF files), on the commit after release 1.0 (``669c7cf``) that adds these tests::

   PASS  bench        16 of 16 items passed, 539 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 2070 s
           all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

   PASS  bench        15 of 15 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1560 s
           all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and control, bench of r09
     - The same, extended benches (r10)
     - Lines and branches covered (r10)
   * - ``mre_slice``
     - 30 of 30 and 19 of 20, the clock gate mutant counted by a hang
     - 30 of 30 and 20 of 20
     - 100% and 99.6%
   * - ``mre_top``
     - 27 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
     - 99.8% and 99.5%

In r09 the slice's clock gate mutant (number 9 of the draw) was counted as caught only because one of its runs hung past the time limit while the machine was loaded. An earlier run of the same check on the same bench had it survive. With the extended bench the ``latency`` run fails on it.

The gate-level runs of the extended bench (synthesized and routed netlists, from three random starts and all ones) passed at both levels. The twelve runs of the top's bench took 8.0 s of simulation together, against the 40 s the sign-off allows.

The survivor left in the top's draw is the access term of ``u_slice2``'s ``busy``, which no input at the top's ports can show (reason in ``doc/verification.rst``). The slice unit testbench fails on it at the slice's ports, shown on a copy of the RTL with the term removed by hand, because the slice's own draw does not hold it.

Not run: a whole sign-off with the extended benches. The sign-off does not count an ``[[extra_bench]]`` under the release bars, so the slice's unit testbench counts here but not in a release run. The scan shift simulation was not rerun, since neither it nor the netlists changed.
