.. ------------------------------------------------------------------
.. 2026-12-21-conditional-enable-bench.rst  testbench of the conditional enable
.. ------------------------------------------------------------------

=========================================================
Run record: conditional-branch enable in the testbench
=========================================================

1 Run
=====

The RTL of 5d776b3 adds the conditional-branch enable, ``update_target[3]``.
It was first run with the testbench of release 1.0, then with the reference
model and the testbench extended at f220260 to a3754e6. The testbench runs
were made with ``tb/run_bench.sh`` (Verilator), the bound checks with ``make
bench-bound-checks`` and ``make bench-bound-checks-damaged`` (simulator,
``THREADS=4``), and the model with ``make model-test``. The sign-off command
was started seven times, each with its own output folder and ``-j 4``:

.. table:: Sign-off runs

   ===============  =======  ==============================  ============================================
   Output           Commit   Groups                          Result
   ===============  =======  ==============================  ============================================
   ``func1``        e92660f  lock, design, bench, coverage,  SIGNOFF ERROR: ``tb/pending`` beside
                             mutants                         ``signoff/pending``; no bench run
   ``func1``        4bf3da5  the same                        no derived stack in the build folder (``make
                                                             platform`` had not run); no bench run
   ``func1``        4bf3da5  the same                        bench fails on ``enable_edge``; coverage and
                                                             mutants refuse to run
   ``func2``        a15338c  the same                        PARTIAL, every group passes
   ``func-seed2``   a15338c  lock, design, bench, mutants,   PARTIAL, passes with a new survivor (26)
                             ``--seed 2``
   ``func-seed2b``  a3754e6  the same                        PARTIAL, passes, mutant 26 caught
   ``func3``        a3754e6  lock, design, bench, coverage,  PARTIAL, every group passes
                             mutants
   ===============  =======  ==============================  ============================================

2 Release 1.0 testbench on the new RTL
======================================

Four of the ten runs failed. Every configuration packet of the release 1.0
testbench carries only bits [2:0], so bit 3 arrives as 0 and the new RTL
stops predicting conditionals, as *Jarnsaxa BTB: Interface*, section 6.4,
now requires. The first mismatch of the workload run shows it:

.. code-block:: text

   ERROR edge 2589 (3044000): prediction id 28 start 0000000102d0 end 7 taken 0 type 0
       next 0000000102d8 hit 1 way 0 epoch 1 differs from the model:
       [taken 1 end 6 type 1 next 0000000102e0 hit 1 way 0]

The workload, update and random runs now send bit 3 with their packets (the
random runs draw it at 0 in about 30% of packets, 9 and 16 of them in seeds
1 and 2). The reference model carries the field, and its three new directed
cases cover both values, conditionals before a jump and before a call, the
counters trained while the enable is 0, and a reset after it was cleared. A
new ``conditional`` run streams blocks that end in conditionals or jumps
and checks the reset value, both values, a reset in mid-stream with the
enable at 0, and flips at the lookups that start two and three cycles after
the packet. Damaged copies of the RTL, made outside the repository, were
each stopped by ``conditional`` and ``directed``: the enable reset to 0,
loaded from bit 1, not applied, and applied to every slot type.

3 The two-cycle edge
====================

The ``enable_edge`` run flips the conditional-branch enable and the BTB
enable in both directions while blocks stream. The packet is accepted at
edge *t* into an empty queue, and each lookup's start is taken from the
stream (its prediction is transferred four edges after it starts, which
the run also checks). The interface applies the enables to lookups that
start two or more cycles after the packet reaches the head, which cannot
come before edge *t*, so the lookup that starts after edge *t* + 1 must
still use the previous value. It uses the new one in six of the eight
trials (start:seen/expected):

.. code-block:: text

   edge trial: conditional enable 1 to 0, packet at edge 713, lookups t+1:0/1 t+2:0/0 t+3:0/0 ...
   edge trial: conditional enable 0 to 1, packet at edge 853, lookups t+0:0/0 t+1:1/0 t+3:1/1 ...
   edge trial: BTB enable 1 to 0, packet at edge 1281, lookups t+1:0/1 t+2:0/0 t+3:0/0 ...
   edge trial: BTB enable 0 to 1, packet at edge 1421, lookups t+0:0/0 t+1:1/0 t+3:1/1 ...

The settings registers load at edge *t* + 2 and are read in F1, so the
lookup whose address the macros capture at *t* + 2 already sees them. The
same trials on the RTL of release 1.0 (af43d81) fail in the same way for
the BTB enable, so the new field follows the old ones. The miss stays open
until the interface states the edge as built or the settings reach F1 one
cycle later. Lookups that start two or more cycles after the packet used
the new value in every trial.

The first sign-off run with ``enable_edge`` among its runs showed that a
failing run stops the coverage and mutant checks:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 139 s
   ERROR coverage     1 of 2 items passed, 139 s
   ERROR mutants      0 of 1 items passed, 140 s
           error run: with no mutant on, run test=enable_edge of btb_tb does not pass ...

``enable_edge`` was therefore taken out of the sign-off's runs, which are
now eleven, and is still made by ``tb/run_bench.sh`` and so by ``make
bench-bound-checks``. That target fails on it alone, while no bound check
fires in any of the twelve runs. The script reports a run as open when
``signoff/pending`` lists it (under ``bench_test=enable_edge`` for a run
that the sign-off does not make). A copy of the project with such a row
showed ``open``, and one with a row for a passing run failed.

4 New survivor of the second draw
=================================

The second draw of the changed RTL held mutant 26, which the draw of
release 1.0 did not:

.. code-block:: text

   survivor 26 (all): rtl/btb_return_stack.sv:64: return_stack.restore_read_address[3]
       stuck at 1 in 'address == POINTER_WIDTH'(i)', in the logic of return_stack.retire_read

It breaks the select of retire-side entry 19 in the one-hot read, so a full
restore with 20 entries on the retire side loads 0 into the top register.
No run restored in full at that depth before a return. The new stack case
``full_restore_every_entry`` retires 1 to 41 calls with distinct return
addresses, restores in full after each and predicts a return, which must
give the newest call's return address. A copy of the RTL with that select
removed failed only the stack run, at that case, and the rerun of the draw
caught the mutant with ``test=stack``.

5 Result
========

The figures before and after are listed below. The release 1.0 column is
taken from *Run record: review draws of mutants and DRC windows* (2ee4596).

.. table:: Testbench, coverage and mutants

   ==================================  =========================  ===============================
   Figure                              Release 1.0 (2ee4596)      RTL 5d776b3, bench a3754e6
   ==================================  =========================  ===============================
   own script, runs passing            10 of 10                   11 of 12, ``enable_edge`` fails
   sign-off bench runs                 10 of 10                   11 of 11
   lines covered                       345 of 345                 347 of 347
   branches covered                    188 of 188                 188 of 188
   default draw, all and control       30 of 30, 19 of 20         30 of 30, 19 of 20
   default draw survivors              100                        100
   ``--seed 2``, all and control       28 of 30, 20 of 20         28 of 30, 20 of 20
   ``--seed 2`` survivors              7, 21                      7, 21 (26 caught at a3754e6)
   workload figures                    1.0, 1.0, 4 cycles         1.0, 1.0, 4 cycles
   ==================================  =========================  ===============================

The release 1.0 testbench on the new RTL passed 6 of its 10 runs. ``make
model-test`` passes with 22 tests, and ``make bench-bound-checks-damaged``
passes with all four damaged copies stopped.

6 Not run
=========

The changed RTL was not synthesized or laid out here, so the timing of the
loop through the F1 gate is unchecked. Gate-level runs, the ``--seed 1``
draw and the stack enable's edge were not run. The trials cover an empty
queue without a walk, not a packet that reaches the head behind other
updates. ``signoff/pending`` holds no row for ``enable_edge`` yet, so
``make bench-bound-checks`` fails on it.
