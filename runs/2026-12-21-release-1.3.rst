.. ------------------------------------------------------------------
.. 2026-12-21-release-1.3.rst  release run from a clean checkout of 572ac3c
.. ------------------------------------------------------------------

==============================
Run record: release 1.3 run
==============================

1 Run
=====

The release commit 572ac3c was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder. With an empty
``HOME``, ``TMPDIR=/tmp`` as in CI, and the machine's tools, the commands
below were run on 8 threads each. The first two ran side by side, then
the third, then the next two side by side, then the rest one after the
other:

.. code-block:: sh

   make release-2.0 THREADS=8
   make release-1.0 release-1.1 release-1.2 THREADS=8
   make release-1.3 THREADS=8

   signoff run signoff/btb_1_3.toml --release --out build/signoff/release -j 8
   make signoff THREADS=8

   make handoff THREADS=8
   make handoff-1.2 THREADS=8
   make LAYOUT_DIR=build/btb leakage timing-classes        # and build/eco_1_1,
   make LAYOUT_DIR=build/btb_1g GRADE=1g leakage timing-classes   # build/eco_1_2
   make LAYOUT_DIR=build/btb_1_3 GRADE=1g_at_850 leakage timing-classes

``make signoff`` found the five layouts already built and checked by the
first three commands. It then ran, for each release, the whole sign-off
run with its own configuration and the own checks on its layout, followed
by the checks of the design and the hand-off views of both current
releases, 1.3 and 2.0. This was the first whole ``make signoff`` since the
refactors of the make and report scripts at e5fb862 and f247a84, and the
first with the sign-off runs moved to ``signoff-run`` (d420a48).

2 Result
========

The results are listed below.

.. table:: Release run of release 1.3

   ==================================  ====  ========  ==================================================
   Command                             Exit  Time      Result
   ==================================  ====  ========  ==================================================
   ``make release-2.0``                0     1.5 min   final DEF sha256 4cf6faba..., GDS digest
                                                       23b54bf5...
   ``make release-1.0`` to ``1.2``     0     3.3 min   the three final DEFs match; mask comparison of
                                                       release 1.2 passed
   ``make release-1.3``                0     15 s      sources equal to release 2.0's but for ``clk``;
                                                       seven files byte for byte release 2.0's; DEF
                                                       sha256 and GDS digest of release 2.0
   ``signoff run ... --release``       0     13.8 min  SIGNOFF PASS, 30 passed, release bars applied
   on ``btb_1_3.toml``
   ``make signoff``                    0     70 min    SIGNOFF PASS for ``btb_1_3`` and ``btb_1g`` (30
                                                       passed each); SIGNOFF OPEN for ``btb`` (28
                                                       passed), ``btb_1_1`` and ``btb_1_2`` (29 each),
                                                       open only on ``ir``, the VSS drop at SS listed
                                                       in ``signoff/pending``; every own check passed
                                                       and every damaged input was stopped
   ``make handoff``                    0     18 s      views of releases 1.3 and 2.0 up to date from
                                                       ``make signoff``
   ``make handoff-1.2``                0     1.3 min   views of release 1.2 built and checked
   ``make leakage timing-classes``     0     3 s each  reports on the five layouts
   ==================================  ====  ========  ==================================================

``make signoff`` exits 0 with SIGNOFF OPEN, because the sign-off command
returns 0 when every failed item is listed in ``signoff/pending``. Releases
1.0 to 1.2 are therefore not signed off on the drop at SS, as the README
says. The figures of release 1.3 in both its runs here equal those of the
run recorded on the content of 572ac3c (*Run record: 850 MHz grade on the
masks of release 2.0*), all but the simulation time. Lines from the
release run are shown below.

.. code-block:: text

   build/btb_1g/final.def: OK
   gds_digest: PASS build/btb_1g/final.gds is the released stream apart from its write dates
   build/btb/final.def: OK
   build/eco_1_1/final.def: OK
   mask comparison: PASS
   build/eco_1_2/final.def: OK
   build/btb_1_3/src: release 2.0's sources with clk at 1.176 ns
   build/btb_1_3: final.def final.gds final.odb final.v final_power.v final.spef scan_chains.json byte for byte those of build/btb_1g
   build/btb_1_3/final.def: OK
   gds_digest: PASS build/btb_1_3/final.gds is the released stream apart from its write dates

   signoff run signoff/btb_1_3.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 42 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  bench        15 of 15 items passed, 445 s
   PASS  power        3 of 3 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  ir           2 of 2 items passed, 687 s
           drop/VDD 1.7911 %, drop/VSS 2.5305 % (at most 3)
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=17034 ... power_mw=45.928 period_ns=1.176
            setup_slack_ns=0.24194 hold_slack_ns=0.00956 ...
   SIGNOFF PASS btb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make signoff
   SIGNOFF OPEN btb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check of ``btb_1_3.toml`` has two items, the locked files and the
pending rows, where that of ``btb_1g.toml`` has a third for a locked limits
file named after the configuration; ``btb_1_3.toml`` includes the locked
``signoff/btb.limits.toml``.

3 Own checks and hand-off
=========================

On the layout of release 1.3, ``make signoff`` gave the lines below, the
same as on release 2.0 but for the damaged copies' folders.

.. code-block:: text

   strap_share: PASS, within 25% on M6 and M7
   slvt_share: PASS, within 32%
   gds_layers: PASS, no shape on M8, M9, V7 or V8
   PASS scan shift of build/btb_1_3/final.v
   clock skew: PASS against 80 ps
   hold classes failed on the damaged copy, as they must
   the released-DEF comparison of release 1.3 refused the changed DEF, as it must
   the GDS comparison of release 1.3 refused the changed GDS, as it must

``make handoff`` built the views of releases 1.3 and 2.0. The hand-off
check passed 644 items on each, and the guard was at most 0.740 ps at SS,
0.431 ps at TT and 0.321 ps at FF on each. ``make handoff-1.2`` built those
of release 1.2, with 644 items passed and a guard of at most 0.746 ps.
The GDS, LEF, netlist, Liberty models and SPEF of releases 1.3 and 2.0
were byte for byte alike. The func constraint files differ in the period
line and in the database folder of the header, and the shift files in the
header alone. The models give a clock insertion of 220.0, 163.9 and
132.9 ps and a mean clock-to-output of 334.6, 242.2 and 190.0 ps at SS,
TT and FF. ``make timing-classes`` on release 1.3 gave the figures of
*Run record: 850 MHz grade on the masks of release 2.0*, section 5, and
``make leakage`` 1.61 mW at SS and 1.32 mW at TT.
