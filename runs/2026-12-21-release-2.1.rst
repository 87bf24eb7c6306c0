.. ------------------------------------------------------------------
.. 2026-12-21-release-2.1.rst  release runs of releases 2.1 and 1.4
.. ------------------------------------------------------------------

====================================
Run record: releases 2.1 and 1.4
====================================

1 Run
=====

Releases 2.1 and 1.4 are releases 2.0 and 1.3 with the testbench and
mutant proofs of 967ab5f (*Run record: mutant survivors and wider draws*).
Their whole sign-off runs with ``--record`` were made in the working
checkout on the content of 967ab5f, one after the other, with the layouts
of ``make release-2.0`` and ``make release-1.3``:

.. code-block:: sh

   signoff run signoff/btb_1g.toml --record --out build/signoff/record-2.1 -j 6
   signoff run signoff/btb_1_3.toml --record --out build/signoff/record-1.4 -j 6

The sign-off command refuses ``--record`` together with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the release bars were applied in runs of
their own. Commit 967ab5f was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder, and with an empty
``HOME`` and ``TMPDIR=/tmp`` the commands below were run there on 8
threads. The first two ran side by side, the rest one after the other:

.. code-block:: sh

   make release-2.0 THREADS=8
   make release-1.0 release-1.1 release-1.2 THREADS=8
   make release-1.3 THREADS=8
   make release-2.1 release-1.4 THREADS=8
   make signoff THREADS=8
   make handoff THREADS=8
   make handoff-1.2 THREADS=8
   signoff run signoff/btb_1g.toml --release --out build/signoff/release-2.1 -j 8
   signoff run signoff/btb_1_3.toml --release --out build/signoff/release-1.4 -j 8

``make signoff`` and the two record runs overlapped, and CI on a second
clean clone of 967ab5f ran beside ``make signoff``.

2 Result
========

The results are listed below.

.. table:: Release run of releases 2.1 and 1.4

   ========================================  ====  ========  ==================================================
   Command                                   Exit  Time      Result
   ========================================  ====  ========  ==================================================
   ``signoff run btb_1g.toml --record``      0     13.9 min  SIGNOFF PASS, 29 passed; every figure equal to its
                                                             row in ``runs/signoff.csv``
   ``signoff run btb_1_3.toml --record``     0     13.8 min  SIGNOFF PASS, 29 passed; every figure equal to its
                                                             row in ``runs/signoff.csv``
   ``make release-2.0``, ``1.0`` to ``1.2``  0     2.6 min   the four final DEFs match; GDS digest 23b54bf5...
   side by side                                              of release 2.0; mask comparison of release 1.2
                                                             passed
   ``make release-1.3``                      0     11 s      release 2.0's files copied byte for byte, sources
                                                             equal but for ``clk``
   ``make release-2.1 release-1.4``          0     7.7 min   both proofs on the patched copies of releases 2.0
                                                             and 1.3 passed
   ``make signoff``                          0     80 min    SIGNOFF PASS for ``btb_1g`` and ``btb_1_3`` (30
                                                             passed each); SIGNOFF OPEN for ``btb`` (28
                                                             passed), ``btb_1_1`` and ``btb_1_2`` (29 each),
                                                             open only on ``ir``, the VSS drop at SS listed in
                                                             ``signoff/pending``; every own check passed, every
                                                             damaged input was stopped, and ``make
                                                             mutant-proofs`` passed
   ``make handoff``                          0     30 s      views of releases 1.4 and 2.1 up to date from
                                                             ``make signoff``
   ``make handoff-1.2``                      0     1.8 min   views of release 1.2 built and checked
   ``signoff run btb_1g.toml --release``     0     12.4 min  SIGNOFF PASS, 30 passed, release bars applied
   ``signoff run btb_1_3.toml --release``    0     11.1 min  SIGNOFF PASS, 30 passed, release bars applied
   ========================================  ====  ========  ==================================================

Every figure of the release bars' runs equals that of the record runs
(setup +65.9 and +241.9 ps at SS, hold +9.6 ps at FF, 53.81 and 45.93 mW,
VSS 2.97% and 2.53% at SS), and the record check passed its 17 items in
each. Lines from the runs are shown below.

.. code-block:: text

   signoff run signoff/btb_1g.toml --release
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  bench        15 of 15 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/btb_1_3.toml --release
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make signoff
   SIGNOFF OPEN btb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECKPOINT PROOF PASS: mutant of checkpoint 25 gives the design's outputs (build/btb_1g/src/rtl)
   pass  tags on build/btb_1g/src/rtl: status PASS in 22 s (...), proved by k-induction
   pass  slots on build/btb_1g/src/rtl: status PASS in 35 s (...), proved by k-induction
   handoff_check: 644 items passed, 0 failed
   handoff_guard: PASS, largest difference 0.740 ps within the 2 ps guard

The whole runs of releases 1.0 to 1.2 ran the new testbench on their own
RTL, and they stay open on the drop at SS alone, as before. In every whole
run the bench check passed all its runs (ten in release 1.0, eleven in
release 1.1 and twelve from release 1.2 on), coverage was 100% of lines
and branches (345 and 188 in release 1.0, 347 and 188 in release 1.1, 353
and 190 from release 1.2 on), and the default draw caught 30 of 30 and 19
of 20 mutants, with mutant 100 the only survivor.

3 Hand-off views
================

The views of releases 2.1 and 1.4 were compared with those of the release
run of release 1.3, which built the views of releases 1.3 and 2.0 from a
clean checkout of 572ac3c. In each folder 15 of the 16 files, the LEF, the
netlist, the Liberty models and SPEF of the three corners, the six
constraint files and the stack-derivation script, are byte for byte the
same. The GDS files differ, and both have the released digest 23b54bf5...,
so they differ only in the write dates of their headers. The hand-off
check passed 644 items on each, and the guard measured at most 0.740 ps at
SS, 0.431 ps at TT and 0.321 ps at FF, as in release 2.0.

4 CI
====

CI on a clean clone of 967ab5f with an empty ``HOME`` gave ``ci: 22
passed, 0 failed`` in 676 s, run beside ``make signoff``. It holds the new
step ``mutant-proofs``, which ran the two proofs and both damaged runs
side by side.

5 After the release commit
==========================

The proofs were reviewed after the release run, and 0bdd7b5 adds a damaged
run that fails the checkpoint proof's output assertions and takes the bank
proofs' mutants from mutated RTL copies (*Run record: mutant survivors and
wider draws*, section 6). On 0bdd7b5, ``make release-2.1 release-1.4``
passed in 11.6 min, with both proofs passed on the patched copies of
releases 2.0 and 1.3, ``make mutant-proofs`` passed on the frozen RTL in
5.8 min, and CI on a clean clone gave ``ci: 22 passed, 0 failed`` in 722
s. 75c3bf8 then mends the check of the bank proofs' free data and adds a
damaged case of the bench's retire timing check, ``make mutant-proofs``
passed on it in 5.5 min, and CI on a clean clone gave ``ci: 22 passed, 0
failed`` in 701 s. The sign-off runs and ``make signoff`` were not run
again; of what they run, only the proofs and the damaged cases changed.

6 Not run
=========

The draws of ``--seed 2`` to ``--seed 4`` and the DRC draws of other seeds
were not repeated in the release run; the mutant draws were made on the
content of 56bfc8a (*Run record: mutant survivors and wider draws*).
