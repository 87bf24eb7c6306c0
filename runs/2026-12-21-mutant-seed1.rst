.. ------------------------------------------------------------------
.. 2026-12-21-mutant-seed1.rst  survivor of the first mutant draw
.. ------------------------------------------------------------------

===============================================
Run record: survivor of the first mutant draw
===============================================

1 Run
=====

The draw of mutants with ``--seed 1`` was made on the RTL of 5d776b3 with
the testbench of 9acb7f4, and again with the testbench of 0a8b8e9. The RTL
is the same in both. Each sign-off run had its own output folder and
``-j 8``:

.. code-block:: sh

   signoff run signoff/btb.toml --only lock,design,bench,mutants --seed 1 --out build/signoff/mut-seed1 -j 8
   signoff run signoff/btb.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/mut-seed2 -j 8
   signoff run signoff/btb.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut-default -j 8

The run at 9acb7f4 was made from an exported copy of that commit, where the
lock check had nothing to compare (N/A). ``make bench-bound-checks`` and
``make bench-bound-checks-damaged`` were run with ``THREADS=8``.

2 Cause
=======

The draw at 9acb7f4 left one survivor:

.. code-block:: text

   survivor 1 (all): rtl/btb_inflight.sv:102: '~retire_valid' stuck at 1, in the logic of
       inflight.redirect_room

The redirect room is low only when all 32 IDs are in flight, the redirect
keeps the youngest block and no retire is accepted at the redirect's edge.
The mutant drops the last term. A retire accepted at the redirect's edge is
applied first (Specification, section 4.2) and its ID counts as free at once
(*Jarnsaxa BTB: Interface*, section 3.2), so the redirect's lookup must start
in the next cycle and its first prediction must be transferred at edge
*t* + 4, as section 3.4 gives. With the mutant the lookup waits one cycle in
the held next address. The ``ids`` run redirected the youngest of 32 blocks
only with the retire link idle, so no run made the case.

3 Fix
=====

The ``ids`` run now repeats that redirect with a retire of the oldest block
driven only in the cycle in which the redirect is accepted. It fails unless
both transfers are taken at one edge, the first prediction of the new epoch
follows 4 cycles later, and no second prediction follows while the 32 IDs are
in flight again. The run prints the case:

.. code-block:: text

   ids: redirect of youngest block 0, 32 in flight, retire of block 1 at edge 841: ID 1 after 4 cycles

A copy of the RTL with the mutant failed the ``ids`` run in Verilator and in
the simulator, first at the lookup start rule that the bench checks in every
cycle and then at the new latency check:

.. code-block:: text

   ERROR edge 844 (993000): fetch_valid 0, the issue rule gives 1 queued (32 in flight, stages 00)
   ids: redirect of youngest block 0, 32 in flight, retire of block 1 at edge 841: ID 1 after 5 cycles
   ERROR edge 846 (994000): redirect of the youngest with a retire at its edge: first prediction
       after 5 cycles, expected 4

The copy now stands in ``tb/bound_checks_damaged.sh`` as ``redirect_room``,
so ``make bench-bound-checks-damaged`` shows the check stopping it. The RTL
was not changed.

4 Result
========

The figures before and after are listed below.

.. table:: Mutant draws and bench runs

   ==================================  ============================  ============================
   Figure                              Testbench 9acb7f4             Testbench 0a8b8e9
   ==================================  ============================  ============================
   ``--seed 1``, all and control       29 of 30, 20 of 20            30 of 30, 20 of 20
   ``--seed 1`` survivors              1                             none (1 caught by ``ids``)
   ``--seed 2``, all and control       28 of 30, 20 of 20            28 of 30, 20 of 20
   ``--seed 2`` survivors              7, 21                         7, 21
   default draw, all and control       30 of 30, 19 of 20            30 of 30, 19 of 20
   default draw survivors              100                           100
   lines and branches covered          347 of 347, 188 of 188        347 of 347, 188 of 188
   sign-off bench runs                 11 of 11                      11 of 11
   ``make bench-bound-checks``         not run                       11 passed, 1 open
   damaged copies stopped              4 of 4                        5 of 5
   ==================================  ============================  ============================

The ``--seed 1`` draw at 0a8b8e9 proved one more mutant equivalent, and the
``--seed 2`` draw proved one equivalent and set one aside. The open run is
``enable_edge``, listed in ``signoff/pending``. Every bench run of the
sign-off passed with the workload's figures of 1.0, 1.0 and 4 cycles. Only the
``--seed 1`` draw was run on 9acb7f4 here. Its other figures are taken from
*Run record: conditional-branch enable in the testbench* (a3754e6), whose
RTL and testbench are the same as those of 9acb7f4.

5 Not run
=========

Gate-level runs were not made, and the new case was not run on the netlists.
Survivors 7, 21 and 100 remain as the specification lists them (section
16.2).
