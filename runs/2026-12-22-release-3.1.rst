.. ------------------------------------------------------------------
.. 2026-12-22-release-3.1.rst  release run of release 3.1
.. ------------------------------------------------------------------

================================
Run record: release 3.1 run
================================

1 Run
=====

Release 3.1 is commit dcb7346. Its whole sign-off runs with ``--record``
were made in the working checkout on the final DEF of af4371f, whose
layout files the later commits leave unchanged (*Run record: macro power
recovery*). Commit dcb7346 was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder, and with an empty
``HOME`` and ``TMPDIR=/tmp`` the commands below were run there.
``make signoff`` ran beside the two ``--release`` runs and the hand-off,
which ran one after the other, and CI ran on another clean clone of the
same commit at the start.

The machine of that run was replaced before ``make signoff`` had ended,
and the output of the checks that it runs after the sign-off runs was
lost with it. ``make signoff`` was therefore run a second time on the new
machine, from a new clean clone of dcb7346 with an empty ``HOME`` and
``TMPDIR=/tmp``, beside two CI runs of later commits, the port arrival
trace and single proof runs. The table gives that second run, whose log
was read in full for its sign-off verdicts and its failures.

.. code-block:: sh

   make release-3.1
   make signoff                                                                      # beside the rest
   signoff run signoff/btbc_3_1_1g.toml --release --out build/signoff/btbc_3_1_1g_release -j 4
   signoff run signoff/btbc_3_1.toml --release --out build/signoff/btbc_3_1_release -j 4
   make handoff-3.1

2 Result
========

The results are listed below.

.. table:: Release run of release 3.1

   ============================================  ====  ========  ==================================================
   Command                                       Exit  Time      Result
   ============================================  ====  ========  ==================================================
   ``make release-3.1``                          0     149 s     releases 2.0 and 3.0 built, release 3.1's final
                                                                 DEF sha256 84ed72cc... and GDS digest
                                                                 7d34850a...; 850 MHz copy byte for byte,
                                                                 sources equal but for ``clk``
   ``signoff run btbc_3_1_1g.toml --release``    0     11.7 min  SIGNOFF PASS, 30 passed, release bars applied
   ``signoff run btbc_3_1.toml --release``       0     13.0 min  SIGNOFF PASS, 30 passed, release bars applied
   ``make handoff-3.1``                          0     4.2 min   views of both grades, 644 items each passed,
                                                                 guard at most 0.737 ps (SS)
   ``make signoff``, second run                  2     4.9 h     every released DEF byte for byte (releases 1.0,
                                                                 1.1, 1.2, 2.0, 3.0 and 3.1, and the copies of 1.3,
                                                                 3.0 and 3.1 at 850 MHz); SIGNOFF PASS for
                                                                 ``btb_1g``, ``btbc_1g``, ``btbc``,
                                                                 ``btbc_3_1_1g``, ``btbc_3_1`` and ``btb_1_3`` (30
                                                                 passed each); SIGNOFF OPEN for ``btb`` (28 passed),
                                                                 ``btb_1_1`` and ``btb_1_2`` (29 each), open only
                                                                 on the VSS drop at SS listed in
                                                                 ``signoff/pending``; every other step passed but
                                                                 three proof runs that ran out of their 900 s
                                                                 limit (section 3)
   ============================================  ====  ========  ==================================================

Both ``--release`` runs gave the figures of the record runs of af4371f:
setup +82.2 ps at 1 GHz and +258.2 ps at 850 MHz at SS, hold +9.4 ps at
FF, 45.30 and 38.72 mW, and the die of 25,315 um2, with the outline, pins
and pin order held to release 3.0's final DEF, which ``make release-3.1``
built in the same checkout.

.. code-block:: text

   SIGNOFF PASS btbc_3_1_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btbc_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Proof time-outs
=================

Three proof runs of the second ``make signoff`` ended on their time-out
of 900 s, each in a target that make signoff runs on one release's RTL:

- ``mutant-proofs-3.0``: the tag proof of ``proof-bank`` on release 3.0's
  RTL (143 s in *Run record: compact derivative*), with the base case
  passed and the induction step not finished;
- ``mutant-proofs-3.1``: ``proof-ports`` (170 s in *Run record: macro
  power recovery*), with the base case passed;
- ``mutant-proofs``: the clean tag run of ``proof-bank-damaged`` on the
  frozen RTL, a bounded run to depth 24 that passed depth 19 in 94 s and
  then stayed at depth 20.

Every other run of these targets passed, every damaged copy failed as it
must, and the mutant proofs of release 3.1 were proved. The same clean
tag run also ran out of 900 s in a CI run of 15b41cf beside that
``make signoff``. Run again on the new machine beside lighter work, the
port proof passed in 818 s, ``make proof-bank`` on release 3.0's sources
proved the tags in 795 s and the slots in 405 s, and the clean tag run of
the frozen RTL passed in 2,104 s, of which about 1,835 s went to depth 20.
The proofs are the same; the new machine takes longer for them.

Commit 5214308 gives the bank, engine and port proofs a limit of 40
minutes, and 3313be3 gives the clean tag run 90 minutes. A run that
reaches its limit still fails. In a CI run of 5214308 on a clean clone
with an empty ``HOME``, the clean tag run of the frozen RTL passed in
1,670 s within the 40 minutes it then had and the port proof in 925 s,
and ``.ci/run`` gave ``ci: 27 passed, 0 failed`` in 3,930 s.
