.. ------------------------------------------------------------------
.. 2026-12-21-tail-call-bench.rst  testbench of the tail-call disable
.. ------------------------------------------------------------------

=================================================
Run record: tail-call disable in the testbench
=================================================

1 Run
=====

The RTL of 77384ba adds the tail-call disable of release 1.2,
``update_target[4]``. It was first run with the testbench of release 1.1,
then with the reference model and testbench of 599029f. The runs were made
on a working copy of the files before they became the patches
``eco/1.2/rtl.patch`` (77384ba) and ``eco/1.2/bench.patch`` (599029f),
which hold the same RTL, model and testbench. The testbench runs were made with ``tb/run_bench.sh`` (Verilator), the bound
checks with ``make bench-bound-checks`` and ``make
bench-bound-checks-damaged`` (simulator, ``THREADS=4``), and the model with
``make model-test``. The sign-off runs used a copy of ``signoff/btb.toml``
in the build folder, with the same ``design.json``:

.. code-block:: sh

   signoff run build/fn12.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn12 -j 4
   signoff run build/fn12.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/fn12-seed2 -j 4

The second draw takes ``--seed 2``, as the review draws of release 1.1 did.
Both runs ended in ``SIGNOFF PARTIAL`` with every group passed:

.. code-block:: text

   fn12        PASS  bench        15 of 15 items passed, 236 s
               PASS  coverage     3 of 3 items passed, 238 s
               PASS  mutants      2 of 2 items passed, 368 s
   fn12-seed2  PASS  bench        15 of 15 items passed, 152 s
               PASS  mutants      2 of 2 items passed, 267 s

2 Testbench of release 1.1 on the new RTL
=========================================

Every run of the release 1.1 testbench passed on the new RTL, and
``enable_edge`` failed in its six trials as before. Its configuration
packets carry only bits [3:0], so bit 4 arrives as 0 and tail calls stay
predicted, which is why the field is a disable with reset value 0.

3 Model and testbench
=====================

The reference model carries the field. A tail call predicted with it at 1
is reported as a jump to its slot target and leaves the speculative stack,
while the core still resolves it with action 3. Three directed cases cover
both values with the stack enabled and disabled, a tail call in slot 1 on an
empty stack, the three kinds of restore after tail calls predicted as jumps,
and the reset value after the field was set. The testbench follows the
field in every lookup it checks, and its random runs draw bit 4 at 1 in 19
and 16 packets (seeds 1 and 2).

The new ``tailcall`` run streams a chain in which each call at offset 7
enters a callee whose tail call has the next chain block as its slot target.
That block is also the stack top the call left, so both values give the same
addresses and only the type and the stacks differ, and a return at the end
of the chain reads the stack back. The run checks the reset value, a call,
tail call and return with each value, the three restores, flips in both
directions, and a reset in mid-stream with the field at 1. In the flips, a
tail call that starts after the packet's edge *t* or earlier must use the
previous value, one that starts at *t* + 1 may use either, and the rest the
new value:

.. code-block:: text

   tail trial: field 0 to 1, packet at edge 2252, tail calls (start:seen/expected) t+0:0/0 t+4:1/1 t+8:1/1 ...
   tail trial: field 1 to 0, packet at edge 3044, tail calls (start:seen/expected) t-2:1/1 t+2:0/0 t+6:0/0 ...
   tail trial: field 0 to 1, packet at edge 3203, tail calls (start:seen/expected) t-3:0/0 t+1:1/x t+5:1/1 ...
   tail restore 1: return predicts 000001380045, expected 000001380045
   tail restore 2: return predicts 000001380003, expected 000001380003
   tail restore 3: return predicts 000001380045, expected 000001380045

Restore 2, a checkpoint restore while the tail call is in flight, keeps the
entry that the tail call replaced, so the return predicts the caller's
return address (``...0003``). The full restore and the redirect of the tail
call itself give the tail call's return address (``...0045``). As in the
enable trials, the lookup that starts after *t* + 1 already uses the new
value.

4 Damaged copies
================

Five copies of the RTL, made in the build folder and not kept, were each
run with ``tailcall`` and ``directed``. The results are listed below.

.. table:: Damaged copies of the tail-call disable

   ===============  ==============================================  ==============  ==============
   Copy             Damage                                          ``tailcall``    ``directed``
   ===============  ==============================================  ==============  ==============
   ``reset_one``    the field resets to 1                           fails           fails
   ``from_bit3``    the field loads from bit 3                      fails           fails
   ``not_applied``  the push and pop bits ignore the field          fails           fails
   ``push_kept``    the push bit ignores the field, the type        fails           fails
                    follows the pop bit
   ``f2_sample``    the type follows the field at F2, the stack     fails           passes
                    action the value read in F1
   ===============  ==============================================  ==============  ==============

The ``push_kept`` copy reports a jump with the right target, so only the
return at the end of the chain shows it (first line below). The
``f2_sample`` copy differs only for the tail call whose lookup starts at the
packet's edge (second line):

.. code-block:: text

   ERROR edge 1410 (1658000): prediction id 12 start 000001301000 end 0 taken 1 type 4
       next 000001300858 hit 1 way 0 epoch 1 differs from the model: [taken 1 end 0 type 4
       next 000001301040 hit 1 way 0]
   ERROR edge 2280 (2681000): field 0 to 1: a tail call used the wrong value of the field,
       t+0:1/0 t+4:1/1 t+8:1/1 t+12:1/1 t+16:1/1 t+20:1/1

5 Result
========

The figures before and after are listed below. The release 1.1 column is
taken from *Run record: survivor of the first mutant draw* (0a8b8e9).

.. table:: Testbench, coverage and mutants

   ==================================  =========================  ===============================
   Figure                              Release 1.1 (0a8b8e9)      RTL 77384ba, bench 599029f
   ==================================  =========================  ===============================
   own script, runs passing            11 of 12, ``enable_edge``  12 of 13, ``enable_edge``
                                       open                       open
   sign-off bench runs                 11 of 11                   12 of 12
   lines covered                       347 of 347                 353 of 353
   branches covered                    188 of 188                 190 of 190
   default draw, all and control       30 of 30, 19 of 20         30 of 30, 19 of 20
   default draw survivors              100                        100
   ``--seed 2``, all and control       28 of 30, 20 of 20         28 of 30, 20 of 20
   ``--seed 2`` survivors              7, 21                      7, 21
   workload figures                    1.0, 1.0, 4 cycles         1.0, 1.0, 4 cycles
   ``make bench-bound-checks``         11 passed, 1 open          12 passed, 1 open
   damaged copies stopped              5 of 5                     5 of 5
   ==================================  =========================  ===============================

One mutant of the default draw lies in the new logic. It holds bit 2 of the
type reported for a tail call predicted as a jump at 0, and the ``reset``
run catches it. The second draw proved one mutant equivalent and set one
aside. ``make model-test`` passes with 24 tests. No disagreement between the
testbench and the RTL was found.

6 Not run
=========

The changed RTL was not synthesized or laid out, so the F1 gate and the
output type select are not timed. Gate-level runs, the ``--seed 1`` draw
and the equivalence check were not run. The flips cover an empty queue
without a walk, not a packet that reaches the head behind other updates.
