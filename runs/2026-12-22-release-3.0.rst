.. ------------------------------------------------------------------
.. 2026-12-22-release-3.0.rst  release run of release 3.0
.. ------------------------------------------------------------------

================================
Run record: release 3.0 run
================================

1 Run
=====

Release 3.0 is commit 600160a. Its whole sign-off runs with ``--record``
were made in the working checkout on the final DEF of cb486ef, whose
layout files the later commits leave unchanged (*Run record: compact
derivative*). Commit 600160a was cloned into a new folder beside the
locked limits, with ``build/`` a link to an empty cache folder, and with
an empty ``HOME`` and ``TMPDIR=/tmp`` the commands below were run there on
8 threads, the two ``--release`` runs side by side and the rest one after
the other:

.. code-block:: sh

   make release-3.0
   signoff run signoff/btbc_1g.toml --release --out build/signoff/btbc_1g_release -j 8
   signoff run signoff/btbc.toml --release --out build/signoff/btbc_release -j 6
   make signoff
   make handoff-3.0
   signoff run signoff/btbc_1g.toml --release --out build/signoff/btbc_1g_release -j 8

The first ``--release`` run of ``signoff/btbc_1g.toml`` stopped on its
``frozen`` check, because that configuration holds the pin order to
release 2.0's final DEF, which ``make release-3.0`` of 600160a did not
build:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/btb_1g/final.def

``make signoff`` built release 2.0 in the same checkout, and the run was
made again after it. The commit after the release makes ``make
release-3.0`` build release 2.0 as well, which changes no built file.

2 Result
========

The results are listed below.

.. table:: Release run of release 3.0

   ========================================  ====  ========  ==================================================
   Command                                   Exit  Time      Result
   ========================================  ====  ========  ==================================================
   ``make release-3.0``                      0     76 s      final DEF sha256 c395a502..., GDS digest
                                                             ef47eb01...; 850 MHz copy byte for byte, sources
                                                             equal but for ``clk``
   ``signoff run btbc_1g.toml --release``,   1     10.2 min  SIGNOFF FAIL on ``frozen`` alone: no release 2.0
   first                                                     DEF to hold the pin order to
   ``signoff run btbc.toml --release``       0     12.4 min  SIGNOFF PASS, 30 passed, release bars applied
   ``make signoff``                          0     82 min    every released DEF byte for byte (releases 1.0,
                                                             1.1, 1.2, 2.0 and 3.0, and the copies of 1.3 and
                                                             3.0 at 850 MHz); SIGNOFF PASS for ``btb_1g``,
                                                             ``btb_1_3``, ``btbc_1g`` and ``btbc`` (30 passed
                                                             each); SIGNOFF OPEN for ``btb`` (28 passed),
                                                             ``btb_1_1`` and ``btb_1_2`` (29 each), open only
                                                             on the VSS drop at SS listed in
                                                             ``signoff/pending``; every own check passed,
                                                             every damaged input was stopped, and every proof
                                                             closed and failed on its damaged copies
   ``make handoff-3.0``                      0     3.9 min   views of both grades, 644 items each passed,
                                                             guard at most 0.874 ps (TT)
   ``signoff run btbc_1g.toml --release``,   0     10.4 min  SIGNOFF PASS, 30 passed, release bars applied
   after ``make signoff``
   ========================================  ====  ========  ==================================================

The second ``--release`` run of ``signoff/btbc_1g.toml`` overlapped the
last sign-off runs of ``make signoff``. Both ``--release`` runs gave the
figures of the record runs of cb486ef: setup +95.2 ps at 1 GHz and
+271.2 ps at 850 MHz at SS, hold +8.6 ps at FF, 48.92 and 41.80 mW, and
the die of 25,315 um2.

In ``make signoff`` the layout checks of both grades of release 3.0 passed
on their own layout folders: no shape on M8, M9, V7 or V8, the scan shift
simulation through 16 chains and its damaged copy, skew of 76.4, 57.1 and
47.9 ps at SS, TT and FF, 905 of 905 hold buffers classed and the damaged
copy refused. Its release checks passed too: the equivalence of the
placed netlist with the RTL, the floorplan check (48.0%, 12 macros), the
four-state reset simulation at ``RAS_DEPTH`` 24, 32 and 40 and on the
netlist, the feed points, the damaged DEF, GDS and copy comparisons, and
``make mutant-proofs-3.0``.

The hand-off views of both grades are those of the working build byte for
byte, 30 files of 32, and the two GDS files differ only in the write dates
of their headers, with the released digest ef47eb01....

3 Not run
=========

CI ran on a clean clone of fb719a9, whose files differ from 600160a only
in ``doc/specification.rst``: ``ci: 24 passed, 0 failed`` in 923 s alone
on the machine. The DRC deck ran on the windows that the sign-off command
draws (54 of 270 on release 3.0), and no other draw was made.
