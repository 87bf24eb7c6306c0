.. ------------------------------------------------------------------
.. 2026-12-21-release-1.2.rst  release run from a clean checkout of b751abd
.. ------------------------------------------------------------------

==============================
Run record: release 1.2 run
==============================

1 Run
=====

The release commit b751abd was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder. With an empty
``HOME``, ``TMPDIR`` set as in CI, and the machine's tools, three commands
were run one after the other on 8 threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/btb_1_2.toml --release --out build/signoff/release -j 8

``make signoff`` built release 1.0 from the checkout's files, release 1.1
and release 1.2 from the patches in ``eco/``, each checked against its
released final DEF, and then ran for each release the whole sign-off run
with its own configuration and the own checks on its layout, followed by
the checks of the design and of the newest release's hand-off.

2 Result
========

The results are listed below.

.. table:: Release run

   ==========================  ========  ========  ================================================
   Command                     Exit      Time      Result
   ==========================  ========  ========  ================================================
   ``make signoff``            0         74 min    three layouts built and matched; SIGNOFF PASS
                                                   for ``btb`` (29 checks), ``btb_1_1`` and
                                                   ``btb_1_2`` (30 each), lock and record compared;
                                                   every own check passed
   ``make handoff``            0         25 s      views up to date; hand-off check 644 items
                                                   passed; guard at most 0.746 ps
   ``signoff run --release``   0         17 min    SIGNOFF PASS, 30 passed, release bars applied
   ==========================  ========  ========  ================================================

Lines from ``make signoff`` are shown below.

.. code-block:: text

   build/btb/final.def: OK
   build/eco_1_1/final.def: OK
   mask comparison: PASS
   build/eco_1_2/final.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 142 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 151 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock skew: PASS against 80 ps
   the mask comparison failed on the damaged copy, as it must
   handoff_check: 644 items passed, 0 failed
   handoff_guard: PASS, largest difference 0.746 ps within the 2 ps guard

3 Releases rebuilt without history
==================================

The release commit was exported with ``git archive b751abd`` into a folder
without ``.git``, with an empty ``build/``, and ``make release-1.0
release-1.1 release-1.2 THREADS=8`` was run there (5 min 25 s, beside other
runs). Each target checks its final DEF:

.. code-block:: text

   build/btb/final.def: OK
   build/eco_1_1/final.def: OK
   build/eco_1_2/final.def: OK

4 Runs before the release commit
================================

The runs below were made on the working checkout before the release
commit. The later commits up to b751abd change documents, the README and
the tools notes only.

.. table:: Runs before the release

   ==========================================  ==========  ==================================================
   Run                                         Commit      Result
   ==========================================  ==========  ==================================================
   whole sign-off, ``signoff/btb.toml``        599029f     SIGNOFF PASS, 29 checks, record compared (the
   (release 1.0 rebuilt from the checkout)                 figures recorded at af43d81)
   whole sign-off, ``signoff/btb_1_1.toml``    b7fe445     SIGNOFF PASS, 30 checks, record compared (the
                                                           figures recorded for release 1.1)
   whole sign-off, ``signoff/btb_1_2.toml``    b286d99     SIGNOFF PASS, 29 checks, figures recorded under
   with ``--record``                                       ``btb_1_2``
   own checks of ``make signoff``, all three   2696911     every check passed
   layouts, without the sign-off runs
   ``make handoff`` on release 1.2             e95923f     644 items passed; guard at most 0.746 ps
   ``--only drc --seed 1`` and ``--seed 2``    b751abd     PASS on 56 windows each; with the default draw,
   on release 1.2                                          1,385 of the 1,402 routing points of the 45
                                                           changed nets lie in a checked window
   ``.ci/run`` on a clean clone, empty         b751abd     ``ci: 18 passed, 0 failed`` in 591 s, 9 min 59 s
   ``HOME``                                                with the package installs
   ==========================================  ==========  ==================================================

5 Runs that failed
==================

The runs below failed, and each changed a file or the way the run was made.

.. table:: Failed runs

   ==========================================  ==================================================  ==============================
   Run                                         Failure                                             Change
   ==========================================  ==================================================  ==============================
   first whole sign-off of ``btb_1_1.toml``    every check but lock: there is no file              ``make release-1.1`` also
   after ``make release-1.1`` (34e3f54)        ``build/eco_1_1/design.json``; only CI's function   writes the copy's design.json
                                               target had made it                                  (b7fe445)
   ``make handoff`` while                      ``mv: cannot stat 'build/eco_1_1/src.inputs.new'``  run again alone; two make
   ``make readme-picture`` ran                 (two make calls stamped the same patched copy)      calls on one build folder are
                                                                                                   not supported
   first release run, cloned into a folder     the lock check reads N/A without the locked         stopped and made again in a
   away from the locked limits                 limits beside the clone, as seen in the CI clone    clone beside the limits
   ==========================================  ==================================================  ==============================

6 Not run or open
=================

The DRC deck runs on windows that the sign-off command draws, 56 of the
die's 279 in each run. The default draw and the draws of ``--seed 1`` and
``--seed 2`` on release 1.2 all passed. ``scripts/drc_window_cover.py``,
which takes each window as the box of its clipped V2 shapes, counts 888,
1,104 and 1,246 of the 1,402 routing points of the 45 changed nets inside
the windows of the three draws, and 1,385 inside one of them:

.. code-block:: sh

   $PYTHON_EXE scripts/drc_window_cover.py --def build/eco_1_2/final.def \
       --nets build/eco_1_2/16_map_nets.txt build/signoff/btb_1_2 \
       build/signoff/drc12_seed1 build/signoff/drc12_seed2

The other 17 points lie outside every checked window. The router reported
no violation on the changed nets, and the mask comparison found no change
to M5, M6, M7, V4, V5 or V6. The bench, coverage and mutants of releases
1.0 and 1.2 also ran in CI. The items of ``signoff/pending`` stay open as
the README lists them.

7 Checks added after the release run
====================================

Two checks of the release had not been seen failing: the mapping's test of
the structure it expects, and the released-DEF comparison of releases 1.1
and 1.2 (that of release 1.0 had its damaged copy). ``make
eco-1.2-map-damaged`` swaps the AO221 at the D of the conditional enable
for an OA221 in a copy of the start database, and ``make
release-1.1-damaged`` and ``release-1.2-damaged`` change one coordinate in
a copy of each final DEF. Each stopped as it must, and both join the own
checks of their release in ``make signoff``:

.. code-block:: text

   Error: eco_metal_map.tcl, 247 eco_cell_22 is a OA221x2_ASAP7_75t_L, not AO221*
   the mapping stopped on the unexpected structure, as it must
   the released-DEF comparison of release 1.1 refused the changed DEF, as it must
   the released-DEF comparison of release 1.2 refused the changed DEF, as it must

The layouts and their DEFs are unchanged. ``make signoff`` has not been run
again with these targets in it.
