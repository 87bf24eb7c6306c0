.. ------------------------------------------------------------------
.. 2026-12-23-feed-pattern.rst  feed points on the chip's pattern
.. ------------------------------------------------------------------

==================================================
Run record: feed points on the chip's pattern
==================================================

1 Case and the check before the change
======================================

The chip feeds every mask set of the block at M7 points of one pattern:
VDD and VSS on a 40 um pitch, every VSS point at (+20, +20) um from a VDD
point, the pattern of releases 1.0 to 2.1, 1.3 and 1.4. Releases 3.0 and
3.1 (dcb7346) had VDD at (10 + 40i, 30 + 40j) um and VSS at
(6 + 40i, 34 + 40j) um, so VSS lay (-4, +4) um from VDD, and their drop
was signed off from those points. Nothing in the flow held a layout to
one pattern: each grade set both nets' points.

``checks/feed_pattern.py`` was written first and run on release 3.1 as
it stood: the grid of ``make release-3.1`` at dcb7346 on this machine
(``build/btbc31_1g/2_pdn.def``, sha256 f92da540...) with its sign-off
points ``signoff/btbc.power.toml``, against the pattern as the common grid
settings now state it. It failed with 30 faults: each of the 16 VSS
points lies (36, 4) um from the VDD lattice modulo 40 um, where the
pattern puts VSS at (20, 20), and the 14 pattern points (30 + 40i,
10 + 40j) inside the core were not sources. The same check passed release
2.0's grid with ``signoff/btb.power.toml``.

2 Grids tried
=============

With VDD kept where release 3.0 has it, the pattern puts VSS at
(30 + 40i, 10 + 40j) um. The M7 straps alternate VSS and VDD every 4 um,
and x = 30 um falls on a VSS strap, so the grid of dcb7346 already had an
M7 strap of the right net under every point. Three grids were judged by
``signoff run --only power,ir`` at 1 GHz, each with its own points
written by ``scripts/power_sources.py``:

.. table:: Drop at SS, 1 GHz, by grid

   ====  ==============================================  ========  ========
   Grid  Feed points and M6 row straps                   VDD       VSS
   ====  ==============================================  ========  ========
   A     dcb7346's layout unchanged, points VDD (10,     2.09%     2.43%
         30) and VSS (30, 10); VSS row straps still at
         34 and 74 um
   B1    new layout, VDD (10, 30), VSS (30, 10); row      1.59%     1.57%
         straps beside each net's own rows
   B2    new layout, VDD (10, 14), VSS (30, 34); row      1.76%     1.28%
         straps beside each net's own rows
   ====  ==============================================  ========  ========

Grid A keeps the masks but leaves 0.57 points of VSS margin, and its M6
straps stay where the old VSS rows were. B1 and B2 also lower VDD from
2.09%, with the same VDD points as A in B1. The M6 shapes of the grid
stage show why: in dcb7346's grid each VDD feed row has straps at 28.8
and 30.0 um only. The strap the settings ask for 1.2 um above the row, at
31.2 um, would overlap the VSS strap 2.4 um below the VSS row at 34 um
(31.6 um, 0.4 um away with 0.608 um straps), and the grid generator left
it out without an error. In B1 and B2 the rows of the two nets are 20 um
apart and every VDD row has its three straps (24 M6 shapes, 23.41% of the
M6 tracks, against 22 and 21.55%). B1 has the lower worse rail and keeps
VDD where release 3.0 has it, and was taken.

3 Changes
=========

The commit e4abee4 holds the changes below.

- ``flow/settings/pdn.tcl`` states the pattern once (``feed_pitch``,
  ``vss_feed_offset``) with the default VDD point. A grade's settings
  give only ``vdd_feed`` and ``vdd_feed_y``. ``flow/pdn.tcl`` derives the
  VSS point and stops on settings that set ``vss_feed`` or
  ``vss_feed_y``.
- Release 3.0 keeps its masks. Its off-pattern VSS point stands alone in
  ``flow/settings_c30_feeds/pdn.tcl`` (``vss_feed_off_pattern``), which
  only its grade reads. ``flow/settings_c1g/pdn.tcl``, shared with
  release 3.1, now gives the VDD point alone.
- ``scripts/power_sources.py`` reads the same grid settings
  (``--settings``) instead of ``--feed`` arguments, so the grade files
  lose ``POWER_FEEDS``. ``signoff/btbc31.power.toml`` holds release 3.1's
  points, and both of its configurations include it. Release 3.0 keeps
  ``signoff/btbc.power.toml``.
- ``make feed-pattern`` (in ``ci-flow`` on the frozen design) and ``make
  feed-pattern-3.1`` (in CI, release 3.1's grid stage) run the check. ``make
  feed-pattern-damaged`` (in ``ci-flow``) passes only when the check
  refuses three inputs: release 3.0's points, the frozen design's points
  moved 4 um onto the other net's straps, and its list with one point
  missing. ``make power-sources-bad`` now also needs the generator to
  refuse settings with a VSS point of their own, and
  ``power-sources-3.0-damaged`` settings without the pattern.

4 Layout and sign-off
=====================

``make grade-3.1`` laid release 3.1 out again from the changed settings
(the flow's timer: setup +76.3 ps at SS, hold +5.7 ps at FF, no DRC or
antenna fault). The final DEF is sha256 7376be61..., and the GDS digest is
635c8809..., which ``eco/3.1/eco.mk`` now holds. ``make release-3.1``
then passed, with the 850 MHz copy checked byte for byte. Both whole
sign-off runs were made with ``--record`` in the working checkout of
e4abee4, side by side at ``-j 4``, each in about 27 minutes.

.. table:: Sign-off of release 3.1 on the chip's pattern

   ===============================  ==================  ==================  ========================
   Figure                           1 GHz               850 MHz             dcb7346's layout (1 GHz,
                                                                            850 MHz)
   ===============================  ==================  ==================  ========================
   verdict                          SIGNOFF PASS, 29    SIGNOFF PASS, 29    SIGNOFF PASS, 29
   setup, func, SS                  +87.5 ps            +263.5 ps           +82.2, +258.2 ps
   hold, func, FF                   +6.4 ps             +6.4 ps             +9.4 ps
   power on the workload, SS        45.34 mW            38.75 mW            45.30, 38.72 mW
   drop VDD, SS                     1.59%, 10.0 mV      1.35%, 8.5 mV       2.09%, 1.78%
   drop VSS, SS                     1.57%, 9.9 mV       1.34%, 8.5 mV       0.95%, 0.81%
   port registers off the mean      5.3 ps              5.3 ps              8.4 ps
   mutants caught, all and control  28 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20
   cell area                        3,940.8 um2         3,940.8 um2         3,904.8 um2
   ===============================  ==================  ==================  ========================

Excerpt of the two runs' output and of the drop items of their reports:

.. code-block:: text

   signoff run signoff/btbc_3_1_1g.toml --record
   PASS  frozen       3 of 3 items passed, 139 s
   PASS  ir           2 of 2 items passed, 1228 s
   SIGNOFF PASS btbc_3_1_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     drop/VDD  1.5857 % (at most 3), 9.99 mV at bank[0].bank.slot_memories[1].slot_memory.memory (37.24, 61.968)
     drop/VSS  1.5737 % (at most 3), 9.91 mV at bank[0].bank.slot_memories[0].slot_memory.memory (12.52, 61.584)
     note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 14 points of power.sources
   signoff run signoff/btbc_3_1.toml --record
   PASS  ir           2 of 2 items passed, 1146 s
   SIGNOFF PASS btbc_3_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     drop/VDD  1.3541 % (at most 3), 8.53 mV at bank[0].bank.slot_memories[1].slot_memory.memory (37.24, 61.968)
     drop/VSS  1.3438 % (at most 3), 8.47 mV at bank[0].bank.slot_memories[0].slot_memory.memory (12.52, 61.584)

The worst VDD node is bank 0's slot 1 macro at (37.24, 61.97) um and the
worst VSS node bank 0's slot 0 macro at (12.52, 61.58) um, in both
grades. ``runs/signoff.csv`` holds the recorded figures of both
configurations.

5 Own checks, clock, hold and hand-off
======================================

On the same files, with ``GRADE=c31g`` and ``LAYOUT_DIR=build/btbc31_1g``:

- ``make grade-3.1-checks`` (equivalence of the netlists with the RTL, the
  floorplan check, the reset check, the committed feed points and the
  feed-pattern check), ``release-3.1-damaged``,
  ``release-3.1-gds-damaged`` and ``floorplan-die-3.1-damaged`` passed;
- ``gds-layers``, ``scan-shift``, ``clock-skew`` and ``hold-classes``
  passed, and their damaged runs failed as they must;
- ``make handoff-3.1`` built and checked the views of both grades (644
  items each); the guard's largest difference is 0.549 ps at SS, 0.321 ps
  at TT and 0.019 ps at FF. The GDS, LEF, netlist, Liberty models and
  SPEF of the two grades are the same files. Clock insertion 213.4,
  159.6 and 130.9 ps and mean clock-to-output 340.8, 247.5 and 194.8 ps
  at SS, TT and FF;
- ``make leakage``: 1.88 mW at SS and 1.58 mW at TT;
- ``make release-3.1-pictures`` drew the pictures in ``runs/`` and the
  congestion map (no cell over its tracks; hottest window 62.4% near bank
  0's slot 3; the router's tightest area over bank 1's high tag macro,
  M6 81%).

The own skew check gives 57.7, 41.6 and 34.6 ps after the tree and 61.0,
44.0 and 38.4 ps routed at SS, TT and FF (dcb7346: 58.2 after the tree
and 57.5, 42.7, 35.3 ps routed). The macros sit 9.9 to 6.3 ps before the
register mean at SS and 12.7 to 5.0 ps before it at FF.

.. table:: Hold buffers by class (make hold-classes)

   =====  =====  ===========================================  ======  ========  =====
   Class  Mode   Path                                         3.0     dcb7346   3.1
   =====  =====  ===========================================  ======  ========  =====
   c      func   into or out of a macro                       60      7         13
   d      func   from an input port or to an output port      695     839       855
   e      func   register to register                         93      20        112
   all                                                        905     939       1038
   =====  =====  ===========================================  ======  ========  =====

``make port-arrivals-3.1`` on the final layouts of 3.0 and of this
layout lists the port registers' early clock arrival against the mean at
FF (136.4 ps in release 3.0, 128.1 ps here). The four groups that gained
most port hold buffers against release 3.0 are listed below.

.. table:: Port groups with most hold buffers gained, FF

   ===================  ===========  ===========  ============  ============
   Input group          3.0 median   3.1 median   3.0 buffers   3.1 buffers
   ===================  ===========  ===========  ============  ============
   ``update_target``    -7.3 ps      -0.3 ps      43            112
   ``redirect_return``  -2.4 ps      +1.7 ps      154           189
   ``redirect_target``  -3.0 ps      +1.8 ps      161           180
   ``update_pc``        -3.7 ps      -1.4 ps      119           145
   ===================  ===========  ===========  ============  ============

As on dcb7346's layout, these registers are clocked later against the
mean than in release 3.0, so their hold paths from the ports, whose
minimum input delay counts from the mean, need more delay. The
register-to-register class also grew, from 20 to 112, all but four of
them added at the repair after the global route. Where in the tree the
later port clocks arise was not traced.

6 Other releases
================

``make release-1.0`` and ``make release-3.0`` (which builds release 2.0)
ran with the changed settings and scripts: releases 1.0, 2.0 and 3.0
gave their released final DEFs byte for byte and releases 2.0 and 3.0
their GDS digests, so the pattern held in the common settings and
release 3.0's own VSS point leave their grids unchanged. ``make
power-sources`` and ``make feed-pattern`` passed on the frozen design,
whose points and grid are on the pattern, and ``make
feed-pattern-damaged``, ``make power-sources-bad`` and ``make
dry-run-test`` passed.

7 Release run and CI
====================

Release 3.1 is commit b9c0158. It was cloned into two new folders beside
the locked limits, each with ``build/`` a link to an empty cache folder,
and with an empty ``HOME`` and ``TMPDIR=/tmp`` the release commands ran in
one and ``.ci/run`` in the other, side by side.

.. code-block:: sh

   make release-3.1
   signoff run signoff/btbc_3_1_1g.toml --release --out build/signoff/btbc_3_1_1g_release -j 4
   signoff run signoff/btbc_3_1.toml --release --out build/signoff/btbc_3_1_release -j 4   # beside the first
   make handoff-3.1

.. table:: Release run of release 3.1 on the chip's pattern

   ============================================  ====  ========  ==================================================
   Command                                       Exit  Time      Result
   ============================================  ====  ========  ==================================================
   ``make release-3.1``                          0     536 s     releases 2.0 and 3.0 built byte for byte, release
                                                                 3.1's final DEF sha256 7376be61... and GDS digest
                                                                 635c8809...; 850 MHz copy byte for byte, sources
                                                                 equal but for ``clk``
   ``signoff run btbc_3_1_1g.toml --release``    0     33 min    SIGNOFF PASS, 30 passed, release bars applied
   ``signoff run btbc_3_1.toml --release``       0     33 min    SIGNOFF PASS, 30 passed, release bars applied
   ``make handoff-3.1``                          0     12.5 min  views of both grades, 644 items each passed,
                                                                 guard at most 0.549 ps (SS)
   ``.ci/run``                                   0     3,222 s   ``ci: 28 passed, 0 failed`` (``ci took 3212 s``)
   ============================================  ====  ========  ==================================================

Both ``--release`` runs gave the figures of the record runs: setup
+87.5 ps at 1 GHz and +263.5 ps at 850 MHz at SS, hold +6.4 ps at FF,
45.34 and 38.75 mW, and 17,449 cells in sign-off's count.

8 Row straps in the grid stage
==============================

The commit after the release run makes the grid stage check its row
straps. After the grid is built, ``flow/pdn.tcl`` looks for an M6 strap of
each net at every place that the settings ask for beside a feed row, and
stops when one is missing and the settings do not list it in
``row_straps_left_out``. Only ``flow/settings_c30_feeds`` lists any:
release 3.0's VDD straps at 31.2 and 71.2 um. ``make
pdn-straps-damaged`` (in ``ci-flow``) passes only when the stage stops on
the frozen floorplan with a VDD row strap asked for 19.6 um above each
VDD row, on the VSS strap of the VSS row 0.4 um away; it stopped naming
the straps at 39.60 and 79.60 um. ``make release-1.0`` and ``make
release-3.1`` then rebuilt releases 1.0, 2.0, 3.0 and 3.1 byte for byte,
with every asked row strap built (release 3.0: all but its two listed).
This commit is 94de7c4. From a clean clone of it with an empty ``HOME``,
``make release-1.0`` and ``make release-3.1`` rebuilt the four releases
byte for byte in 571 s, and beside them ``.ci/run`` gave ``ci: 28
passed, 0 failed`` (``ci took 2813 s``).

9 Parallel make and the platform
================================

The first ``make -j3 release-3.1`` on this machine, with an empty
``build/``, failed: the sub-makes of releases 2.0, 3.0 and 3.1 each
derived the M1-to-M7 platform at once, and the copies collided
(``derive_stack: [Errno 17] File exists`` and ``No rule to make target
'build/platform/asap7_m7/lef/fakeram_256x64.lef'``). After ``make
platform`` alone the same command passed. The commit after ab4d73e makes
``release-1.0`` and ``grade-2.0``, ``grade-3.0`` and ``grade-3.1`` depend
on the platform's tech LEF, so the top-level make derives it once before
the sub-makes start; from an empty platform folder ``make -j3
release-3.1`` then derived it once and rebuilt releases 2.0, 3.0 and 3.1
byte for byte. The same commit adds to ``make pdn-straps-damaged`` a run
of the grid stage with settings that set ``vss_feed``, which stopped with
``the settings place VSS feed points of their own``.

10 Not run
==========

The whole ``make signoff`` was not run on e4abee4; of what it runs, the
per-release checks of release 3.1 above, the rebuilds of releases 1.0,
2.0 and 3.0 and both sign-off runs of release 3.1 were run. The proofs,
the mutant proofs, the access table and the bound checks of release 3.1
were not run again, since its RTL and testbench are those of dcb7346.
The sign-off runs of releases 1.0 to 3.0 were not run again; their layouts
rebuilt byte for byte.
