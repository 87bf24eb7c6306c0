.. ------------------------------------------------------------------
.. 2026-12-21-release-2.0.rst  release run from a clean checkout of 18592f1
.. ------------------------------------------------------------------

==============================
Run record: release 2.0 run
==============================

1 Run
=====

The release commit 18592f1 was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder. The commits after
2b0db2a, at which the grade's sign-off figures were recorded, change
documents, the tools notes, a leakage report target and one procedure of
the clock reports that was moved into the report procedures; the four released
DEFs were rebuilt byte for byte after that move. With an empty ``HOME``,
``TMPDIR=/tmp`` as in CI, and the machine's tools, the commands below were
run on 8 threads each. The first two ran side by side, then the next two
side by side, then the rest one after the other:

.. code-block:: sh

   make release-2.0 THREADS=8
   make release-1.0 release-1.1 release-1.2 THREADS=8

   signoff run signoff/btb_1g.toml --release --out build/signoff/release -j 8
   make signoff THREADS=8

   make handoff THREADS=8
   make LAYOUT_DIR=build/btb leakage timing-classes        # and build/eco_1_1,
   make LAYOUT_DIR=build/btb_1g GRADE=1g leakage timing-classes   # build/eco_1_2

``make signoff`` found the four layouts already built and checked by the
first two commands, and then ran for each release the whole sign-off run
with its own configuration and the own checks on its layout, followed by
the checks of the design and of both current releases' hand-off views.

2 Result
========

The results are listed below.

.. table:: Release run of release 2.0

   ==================================  ====  ========  ==================================================
   Command                             Exit  Time      Result
   ==================================  ====  ========  ==================================================
   ``make release-2.0``                0     1.5 min   final DEF matches sha256 4cf6faba...
   ``make release-1.0`` to ``1.2``     0     3.7 min   the three final DEFs match; mask comparison of
                                                       release 1.2 passed
   ``signoff run ... --release``       0     14 min    SIGNOFF PASS, 30 passed, release bars applied;
   on ``btb_1g.toml``                                  lock 3 of 3 (locked bench included)
   ``make signoff``                    0     62 min    SIGNOFF PASS for ``btb_1g`` (30 passed); SIGNOFF
                                                       OPEN for ``btb`` (28 passed), ``btb_1_1`` and
                                                       ``btb_1_2`` (29 each), open only on
                                                       ``ir``, the VSS drop at SS listed in
                                                       ``signoff/pending``; every own check passed and
                                                       every damaged input was stopped
   ``make handoff``                    0     26 s      views of releases 1.2 and 2.0 up to date from
                                                       ``make signoff``
   ``make leakage timing-classes``     0     4 s each  reports on the four layouts
   ==================================  ====  ========  ==================================================

``make signoff`` exits 0 with SIGNOFF OPEN, because the sign-off command
returns 0 when every failed item is listed in ``signoff/pending``. The
850 MHz releases are therefore not signed off on the drop at SS, as the
README says. Lines from the release run are shown below.

.. code-block:: text

   build/btb_1g/final.def: OK
   build/btb/final.def: OK
   build/eco_1_1/final.def: OK
   mask comparison: PASS
   build/eco_1_2/final.def: OK

   signoff run signoff/btb_1g.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  bench        15 of 15 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  ir           2 of 2 items passed, 769 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=17034 ... power_mw=53.805 period_ns=1
            setup_slack_ns=0.065945 hold_slack_ns=0.00956 ...
   SIGNOFF PASS btb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make signoff
   SIGNOFF OPEN btb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN btb_1_2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 3.0202 % (at most 3), 19 mV at bank[0].bank.slot_memories[0].slot_memory.memory
           (the same in each of the three 850 MHz runs)

The own checks of ``make signoff`` on release 2.0 are shown below; those of
releases 1.0 to 1.2 gave the same kinds of lines, with strap shares of M6 19.22% (23 straps)
and M7 17.59% (75 straps), and 0 SLVT cells of 20,262 (release 1.0) and
20,821 (releases 1.1 and 1.2).

.. code-block:: text

   strap_share: M6: 27 strap shapes over 1316 tracks of the core
   FIGURE strap_share_m6_pct 24.77
   strap_share: M7: 75 strap shapes over 4128 tracks of the core
   FIGURE strap_share_m7_pct 19.19
   strap_share: PASS, within 25% on M6 and M7
   slvt_share: 21169 standard cells (L 21169, R 0, SL 0, SRAM 0), 55849 tap, filler and decap cells left out
   slvt_share: PASS, within 32%
   gds_layers: top cell btb, 1736151 shapes on M1 to M7
   gds_layers: PASS, no shape on M8, M9, V7 or V8
   PASS scan shift of build/btb_1g/final.v
   clock skew: PASS against 80 ps
   floorplan check passed
   FIGURE reset_x_unknown 0                      (four-state reset, RTL at depths 24, 32, 40 and netlist)
   the released-DEF comparison of release 2.0 refused the changed DEF, as it must
   handoff_check: 644 items passed, 0 failed     (release 1.2 and release 2.0 alike)
   handoff_guard: PASS, largest difference 0.746 ps within the 2 ps guard    (release 1.2, SS)
   handoff_guard: PASS, largest difference 0.740 ps within the 2 ps guard    (release 2.0, SS)
   the copy stopped on the damaged hunk, as it must

The damaged-input checks of each layout (scan shift, hold classes, clock tree,
released DEF, hand-off views, hand-off guard, constraint generator, mask
comparison, spare mapping, patched copy) each printed their failure and
then the line that it was stopped as it must.

3 Reports on the final layouts
==============================

``make timing-classes`` on release 2.0 gave the worst slack by path class,
setup at SS and hold at FF, as recorded before in *Run record: release 2.0
grade*:

.. code-block:: text

   class                            setup slow    hold fast  worst setup endpoint
   F1 macro to way select             147.8 ps     176.5 ps  update.read_slot_row[32]$_DFFE_PP_/D
   F2 next fetch to macro inputs      125.8 ps      27.4 ps  bank[1].bank.slot_memories[3].slot_memory.memory/ce_in
   in-flight ID                        52.4 ps      53.7 ps  inflight.next_id[4]$_DFF_P_/D
   north inputs                       174.8 ps      23.1 ps  inflight.output_gate.gate/ENA
   north outputs                      279.9 ps      29.3 ps  fetch_valid
   south inputs                       126.1 ps      17.4 ps  redirect_gate.gate/ENA
   south outputs                      146.1 ps      49.6 ps  retire_ready
   all paths                           52.4 ps       9.9 ps  inflight.next_id[4]$_DFF_P_/D

These are the layout tool's timer with the final SPEF; the sign-off
figures (+65.9 ps setup at SS, +9.6 ps hold at FF) come from the sign-off
command. ``make leakage`` gave 1.61 mW of leakage at SS and 1.32 mW at TT
for release 2.0, and 1.60 and 1.32 mW for release 1.0, as in the release
notes.

4 After the release run
=======================

``.ci/run`` on a clean clone of 18592f1 with an empty ``HOME`` gave ``ci:
19 passed, 0 failed`` in 498 s (8 min 25 s with the package installs),
while the release run's own reports ran beside it.
At 4fb635f, after the commits below, the same run on a clean clone gave
``ci: 19 passed, 0 failed`` in 453 s (7 min 38 s).
At f247a84, which sets each later release's configuration variables by
one make procedure, it gave ``ci: 19 passed, 0 failed`` in 502 s (8 min
28 s). Every derived variable and every rule's prerequisites expanded as
before that commit, and ``make release-1.0 release-1.1 release-1.2
release-2.0`` found each released DEF byte for byte; ``make signoff`` was
not run again after it.

Commit e5fb862 made the search for a net's driver one procedure of the
clock reports, used by the macro hold count and the retune on global
routes. ``make release-1.0 release-1.1 release-1.2 release-2.0 THREADS=8``
in the working checkout then gave all four released DEFs byte for byte,
and the 95 stage reports that both builds wrote are equal to those of the
release run but for the synthesis run time. The whole sign-off runs were
not made again after that commit.

On that rebuilt DEF, ``signoff run signoff/btb_1g.toml --only drc --seed
1`` and ``--seed 2`` (4 threads each, side by side, each with its own
``--out``) drew other windows and both passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 679 s      (--seed 1)
           note: the deck ran on 56 of the die's 279 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 714 s      (--seed 2)

5 Not run or open
=================

An earlier release run of this grade and a CI run started beside it were
both ended by a restart of the machine before they gave a result; the
cache folder with their builds was lost with it, and neither counts here. The
run above started from an empty build folder.

The DRC deck ran on 56 of the die's 279 windows in each run: the default
draw in the release run, and the draws of ``--seed 1`` and ``--seed 2`` on
release 2.0 after it; the windows of no draw were counted against the
die. The items of ``signoff/pending``
stay open as the README lists them: the VSS drop at SS of the three 850
MHz releases, the starting utilization of both grades and the
``enable_edge`` bench run. CI on a clean clone is recorded in the runs
table.
