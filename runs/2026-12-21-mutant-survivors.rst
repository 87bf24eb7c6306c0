.. ------------------------------------------------------------------
.. 2026-12-21-mutant-survivors.rst  survivors answered by a test or a proof
.. ------------------------------------------------------------------

==============================================
Run record: mutant survivors and wider draws
==============================================

1 Run
=====

Three mutants of the sign-off command's draws survived the testbench of
release 2.0: number 100 of the default draw and numbers 7 and 21 of the
draw with ``--seed 2``. Two more draws were made first on release 2.0's
patched copy with that testbench (0a507bf), each with its own output
folder:

.. code-block:: sh

   signoff run signoff/btb_1g.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/draw_seed3 -j 6
   signoff run signoff/btb_1g.toml --only lock,design,bench,mutants --seed 4 --out build/signoff/draw_seed4 -j 6

The third draw left no survivor, and the fourth left number 107. Each
survivor was then worked through the RTL and *Jarnsaxa BTB: Interface* to
find a state that shows it at the ports. Where one exists a stack case was
added. Where none exists the invariant that makes the mutant harmless was
proved by induction with SymbiYosys, and each proof was run once on a
damaged RTL copy that breaks its invariant. With the testbench of 56bfc8a,
the default draw (with coverage) and the draws of seeds 2, 3 and 4 were
repeated on release 2.0's patched copy with the commands above (folders
``build/signoff/draw21_*``, ``-j 4``).

2 Survivors
===========

The survivors and what now answers each are listed below.

.. table:: Survivors of the four draws

   ============  ==================================================  ================================================
   Mutant        Change                                              Answer
   ============  ==================================================  ================================================
   100, default  ``checkpoint_write`` stuck at 1 in the clock gate   proof: no output differs after reset
                 enable of checkpoint 25                             (``make proof-checkpoint``)
   7, seed 2     clock of the gate of retire-side entry 5 inverted   test: stack case
                                                                     ``retire_after_full_restore``, caught
   21, seed 2    way 2 selected in bank 1 when way 0 or 1 also hits  proof: at most one way hits where the compare
                                                                     is used (``make proof-bank``, ``tags``)
   107, seed 4   reserved types 6 and 7 of slot 0 counted as a       proof: every slot of a valid way has a type
                 branch by the engine's ``low_used``                 from 0 to 5 (``make proof-bank``, ``slots``)
   ============  ==================================================  ================================================

Survivor 7 gives the registers of retire-side entry 5 the inverted clock,
so a push loads them at the falling edge inside the cycle in which it is
applied. The only readers of the retire-side entries are the full restore's
copy and its top register, which sample them at the edge that ends the
cycle after a redirect's port cycle. A retire of the kept block right after
its own redirect applies the redirect's action and value, so it writes the
same entry with the same value and shows nothing. A retire with no block in
flight is legal at any time (*Jarnsaxa BTB: Interface*, section 3.4). After
a redirect that leaves no block in flight, such a retire accepted at the
next edge is applied after the full restore. A tail call retired there
replaces the entry below the retire-side pointer, which the restore loads
into the top register, so the first return of the new epoch must predict
the entry before the tail call. The mutant predicts the new one.

The new stack case makes that sequence at every ring position. It pushes one
entry with a retire taken after a redirect, replaces it with the retire of a
tail call taken after the next redirect, and predicts a return, for 1 to 41
entries. The bench fails unless such a retire is taken exactly one edge
after its redirect. On an RTL copy with the mutant it fails as below, and
the same damage at entries 0 and 39 failed too (a scratch run, not kept).

.. code-block:: text

   ERROR edge 9025 ...: case retire_after_full_restore: prediction ... next 2aaaaaaa8028 ...,
       the model gives: 0 a50fa0 0 1 4 155555554028 1 0

Survivor 100 writes checkpoint 25 in every cycle in which the next ID is
25, also with no prediction leaving F2. A checkpoint is read only by a
redirect that names a block behind the oldest one. The next ID lies in the
in-flight window only when 32 blocks are in flight, and then it is the
oldest, so the mutant only writes a checkpoint that no redirect reads
before the ID is given out again, which writes it in both designs. The
proof drives the design's return stack and the mutated copy from one lookup
pipeline and in-flight unit, with free redirect and retire port registers,
bank results and retire-side stack, and shows ``top`` and ``filled`` equal
in every cycle after reset. The rest of the block sees the return stack
only through these two outputs. Induction (k = 3) needed ``in_flight``
plus the lookups in F1 and F2 to be at most 32, and checkpoint 25 of the
two copies to differ only while ID 25 is the oldest block or not in
flight.

Survivors 21 and 107 change the banks' outputs only in states that follow
from the macro contents. After reset the walk zeroes every tag row, and
afterwards only the update engine writes, one read-modify-write at a time.
It writes a tag only into the way that hits on it, or into a victim when no
way hits and the hit bit is 0, and a way becomes valid only in a write that
also writes its slot row from that way's slots or zero and a type that a
read packet carried. Packets of types 6 and 7 are dropped unread. The proof
models one set of each macro exactly and returns free data for every other
address. It holds both banks and the engine with the update port register,
and free lookup inputs that drive the banks and the engine's view of them.
Induction (8 steps, 4 cycles) shows that at most one way hits in every
cycle in which a lookup with the BTB enabled or the engine uses the
compare, that the row the engine captures is zero or holds types 0 to 5,
and that the mutated way select and slot check give the design's values
there.

3 Proofs and damaged copies
===========================

Each proof passes only on a full proof by induction. A time-out or an
undecided run fails the target, as a run of ``proof-checkpoint`` with a
40 s limit showed. Each damaged run passes only when the proof ends in a
counterexample on its damaged copy. The results on the frozen RTL, run by
``make mutant-proofs`` on 967ab5f, are listed below.

.. table:: Proofs and damaged runs

   ============================  ==================================  ============================================  =======
   Target                        Copy                                Result                                        Time
   ============================  ==================================  ============================================  =======
   ``proof-checkpoint``          design and mutant 100               proved by k-induction, k = 3                  2.3 min
   ``proof-checkpoint-damaged``  issue room that admits a 33rd       counterexample at step 35 on the room         3.0 min
                                 block (``31 - n`` made ``32 - n``)  invariant
   ``proof-bank``, ``tags``      design and mutant 21                proved by k-induction, 8 steps                47 s
   ``proof-bank``, ``slots``     design and mutant 107               proved by k-induction, 8 steps                49 s
   ``proof-bank-damaged``        engine that writes a victim         counterexample with hit vector 0011 in F1 of  76 s for
                                 although another way hits           a lookup, and mutant 21 differing             both
   ``proof-bank-damaged``        reserved types not dropped          counterexample on the slot types, and
                                                                     mutant 107 differing
   ============================  ==================================  ============================================  =======

``make mutant-proofs`` ran the four targets side by side in 3.0 min. The
same proofs and damaged runs passed on the patched copies of releases 1.2
and 2.0. The bank's damaged runs are bounded searches that start where the
walk after reset ends, with the tag rows zero, because a search from reset
had not crossed the 256-cycle walk after 28 minutes. That start is argued
from the reset values and the walk, not proved. The same searches on the
undamaged copy found no counterexample to the depth at which the damaged
copies fail. The checkpoint proof covers runs that start with a reset,
since ``top``, the entries and the checkpoints have no reset. Scan shift is
held off in every proof.

The equivalence tool was tried first on survivor 100, in its mode from
reset against the RTL, and gave no answer within its 1,200 s budget in two
runs (*Jarnsaxa BTB: Tools*, section 4). The banks' survivors depend on the
macro contents, which that tool compares only at the macro pins, so it was
not tried on them.

4 Draws
=======

The draws before and after the new case are listed below. The sign-off
command's draw is unchanged, so a proved survivor still counts as a
survivor in it.

.. table:: Draws on release 2.0's patched copy

   =============  ============================  ============================  =================================
   Draw           Testbench 0a507bf             Testbench 56bfc8a             Survivors and their answers
   =============  ============================  ============================  =================================
   default        30 of 30, 19 of 20            30 of 30, 19 of 20            100 (proof)
   ``--seed 2``   28 of 30, 20 of 20            29 of 30, 20 of 20            7 caught by ``stack``; 21 (proof)
   ``--seed 3``   30 of 30, 20 of 20            30 of 30, 20 of 20            none
   ``--seed 4``   30 of 30, 19 of 20            30 of 30, 19 of 20            107 (proof)
   =============  ============================  ============================  =================================

The default figures before the change are those of the release 2.0 run,
and the ``--seed 2`` figures before it those of *Run record: release 2.0
grade*. Each draw also set aside or proved equivalent one or two mutants,
which the command replaced by others: the default draw set aside three by
its rule on RAM pins, the second proved one equivalent and set one aside,
the third proved one equivalent and set one aside, and the fourth none.
With the new case, coverage on release 2.0's copy is 353 of 353 lines and
190 of 190 branches, and every bench run gives 1.0 cycles per sequential
prediction, 1.0 bubbles per taken branch and a redirect latency of 4
cycles. The draw with ``--seed 2`` on the frozen RTL also caught mutant 7
by ``test=stack`` (``build/signoff/bench7_seed2``).

5 Testbench changes
===================

The changes to the testbench against that of release 2.0 are listed
below. No case or check was removed and no expected value was changed.

.. table:: Testbench against release 2.0

   ==================================  ================================================================
   File                                Change
   ==================================  ================================================================
   ``model/cases.py``                  stack case ``retire_after_full_restore`` (82 predictions, 41
                                       steps of two redirects and retires); a retire with no block in
                                       flight is written also right after a redirect that leaves none
   ``model/selftest.py``               test of that rule and of the retire applied after the restore
   ``tests/cases/stack.txt``           written again by the model, 249 lines added
   ``tb/btb_tb.sv``                    such a retire must be taken one edge after its redirect; a case
                                       mismatch names its case
   ``tb/run_bench.sh``                 ``BOUND_CHECKS=0`` builds the bench as sign-off does, without
                                       the bound checks
   ``tb/bound_checks_damaged.sh``      ``retire_entry_early``: mutant 7's damage in the bench without
                                       bound checks, which must fail on the new case's mismatch
   ``eco/1.1/bench.patch``,            the same hunks at the new line numbers
   ``eco/1.2/bench.patch``
   ==================================  ================================================================

The ``enable_edge`` run is unchanged, stays out of the sign-off run list
and stays listed in ``signoff/pending``.

6 Review of the proofs
======================

The two proofs were then reviewed for unsound assumptions and vacuity on
scratch copies with cover statements. Every cover reached: a restore from
checkpoint 25 at cycle 31, checkpoint 25 differing between the two copies
at cycle 32 while ID 25 was not in flight, 32 blocks in flight, compares on
set S with a hit in the engine and in a lookup with the BTB enabled, a
lookup hit in way 2, and a write of set S with ``low_used`` at 1. The end
of the walk was reached from reset at step 513. The review found nothing
that breaks a claim and three weaker points, which 0bdd7b5 mends:

- The checkpoint proof's damaged run failed only on a helper invariant,
  never on the output assertions. They are now labelled ``same_filled``
  and ``same_top``, and ``make proof-checkpoint-damaged`` also runs a
  copy whose mutant writes checkpoint 1 in every cycle, which must fail
  on those two alone. It fails at step 9 under a fixed stimulus from a
  zero start, in 4 s. With all inputs free no engine found such a
  failure, and on checkpoint 25 under the fixed stimulus the search found
  it once in 855 s and not within 1,500 s in a second run.
- The bank proofs rebuilt both mutants as expressions in the harness. The
  script now copies ``btb_bank.sv`` and ``btb_update.sv`` and replaces the
  mutated line, and each replacement must match exactly once. The engine
  copy's outputs and registers must equal the design's. Its registers are
  assumed equal after a write of a set other than S, whose rows are free
  data in the one-set model. The proof with S at that set covers that
  write, which is an argument and not a run.
- The macro models' free data relied on an undriven wire. It is now driven
  from ``anyseq`` by the script, which fails if any other driver remains.

On 0bdd7b5, ``make mutant-proofs`` passed in 5.8 min beside a CI run:
``tags`` proved in 87 s and ``slots`` in 247 s, the six bank runs on
damaged and clean copies as required, the checkpoint proof, and both
checkpoint damaged runs.

A last reading of the change found two checks that had not been seen to
fail. The bench's check that a retire with no block in flight is taken one
edge after its redirect now has the damaged case ``retire_late`` in
``tb/bound_checks_damaged.sh``, a case file with one idle cycle between
the redirect and that retire, which the check stops:

.. code-block:: text

   pass  simulator retire_late: ERROR edge 8973 (10552000): case file: retire with no block in
       flight taken 2 edges after the redirect, expected 1

The bank proofs' check that every free-data wire of the macro models is
driven from ``anyseq`` passed when that driver was left out, because a
wire tied to x has no driving cell. It now selects the marked wires that
no ``$anyseq`` cell drives, and a run of the script without the driver
step stopped on it (``Assertion failed: selection is not empty``) while
the full script passed.

7 Not run
=========

The draw of ``--seed 1`` was not repeated. No proof covers a netlist. The
new case ran on the synthesized and final netlists only in the gate-level
bench of the whole sign-off runs of releases 2.1 and 1.4, where it passed
(*Run record: releases 2.1 and 1.4*).
