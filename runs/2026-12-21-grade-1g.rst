.. ------------------------------------------------------------------
.. 2026-12-21-grade-1g.rst  whole flow of the 1 GHz grade
.. ------------------------------------------------------------------

==================================
Run record: release 2.0 grade
==================================

1 Run
=====

Release 2.0 is the release 1.2 function laid out by the whole flow at a
1000 ps core clock, at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup and
8 ps hold uncertainty. ``make release-2.0`` copies the release 1.2 sources
with the patch that gives ``clk`` at 1.000 ns into ``build/btb_1g/src`` and
runs the flow there with ``GRADE=1g`` at 8 threads. Every run below used 8
threads.

Synthesis at 1000 ps with LVT cells alone gave 17,044 cells, 6,189
registers and 11,201.5 um2 in synthesis's own area figure, with a worst
slack of -27.1 ps (17,012 cells in release 1.2). The floorplan is that of
release 1.2, with a die of 309.960 x 88.560 um (3.50:1), a core of
305.640 x 84.240 um in 312 rows, the same macro places and 110 north and
294 south pins on M5.
The core stays at the height floor, at 44.2% utilization and 986 um2 of
cells short of 48%.

The structure was landed first (6cb8dca, 94a879a, d469a1f). The threshold
voltages were settled on the flow of 94a879a (section 2), the grid at
4426608 (section 3) and the clock at cf43e41 (section 4). The clock
figures after the fix come from a trial build of cf43e41 in
``build/btb_1g_b``, while ``build/btb_1g`` was rebuilt by the final flow.

2 Threshold voltages
====================

The grade may use SLVT only where setup needs it. Three ways of repairing
setup were compared on the same placed database, judged after global
routing, as listed below.

.. table:: Setup repair and threshold voltage

   ===============================================  ===============  =========  ================
   Repair                                           Setup, SS        Hold, FF   SLVT cells
   ===============================================  ===============  =========  ================
   all paths sized together, SLVT free              +116.4 ps        +9.3 ps    542 (2.58%)
   failing paths alone, SLVT free                   +44.2 ps         +9.2 ps    21 (0.10%)
   LVT only                                         +48.9 ps         +8.8 ps    0
   ===============================================  ===============  =========  ================

Sizing all paths together made 974 threshold voltage swaps at the clock
tree stage, and the repair's own note says that most of them fall on paths
that already met. That costs hold margin at FF and leakage for no need.
Repair of the failing paths alone with SLVT free left -26.6 ps on 46
endpoints at the clock tree stage. The flow therefore repairs with LVT
first, and only a path still short of the margin after that repair may take
SLVT (``repair_setup``).

Before repair at the clock tree stage the worst slack was -58.1 ps on 93
endpoints, all F1 paths from a tag macro to ``update.read_slot_row`` and
``lookup.f2_slot_target``. Placement with ideal clocks had left -34.5 ps.
LVT repair met the margin at every stage, so no SLVT cell was placed. The
flow log of the trial build reads:

.. code-block:: text

   setup repair: worst slack 61.5 ps meets the 10.0 ps margin without *_ASAP7_75t_SL
   setup repair: worst slack 52.4 ps meets the 5.0 ps margin without *_ASAP7_75t_SL
   setup repair: worst slack 49.5 ps meets the 5.0 ps margin without *_ASAP7_75t_SL

No timing report called for an RTL change, so ``eco/2.0`` holds only the
``design.json`` patch.

3 Power grid
============

The 850 MHz grid read VDD 2.84% and VSS 3.02% at SS (*Run record: power
and drop at SS*). Scaled by the power at 1 GHz (53.85/45.85 mW) it would
read about 3.34% and 3.55%. Each grid below was judged on a whole layout of
the grade at 1 GHz by ``signoff --only power,ir`` at SS. Shares are of the
M6 and M7 tracks, in percent.

.. table:: Grid attempts at SS

   ============================================  =====  =====  ===============  ===============  ========
   Grid                                          M6     M7     VDD              VSS              Power
   ============================================  =====  =====  ===============  ===============  ========
   850 MHz grid, estimated                       19.22  17.59  about 3.34%      about 3.55%
   A: M6 and M7 at 608 nm                        21.12  19.19  3.08%, 19.4 mV   3.26%, 20.5 mV   53.85 mW
   G: A, VSS M7 straps 1.2 um either side of     21.12  23.43  3.08%            3.20%, 20.2 mV   53.85 mW
   each VSS feed column
   F: A, VSS M7 strap 1.2 um west and VDD        21.12  23.28  3.08%            3.23%            53.84 mW
   strap 1.2 um east of their feed columns
   H2: A, VDD row straps at -1.2 and 1.2 um,     22.95  19.19  2.10%, 13.2 mV   3.17%, 19.9 mV   53.80 mW
   macro M5 at 1 um pitch, VSS row straps at
   -2.4, -1.2, 1.2 and 2.4 um
   H: H2 with a VSS row strap at -3.6 um         24.77  19.19  2.10%, 13.2 mV   2.97%, 18.7 mV   53.81 mW
   ============================================  =====  =====  ===============  ===============  ========

The kit's deck holds M6 and M7 to 640 nm (M6.W.2, M7.W.2) and flags even
multiples of 32 nm (M6.W.3, M7.W.3), so 608 nm is the widest strap (grid
A). The M7 straps beside the feed columns (G and F) cost about 4 points of
the M7 share and took at most 0.06 points off VSS. The drop map of G shows
why. The drop lies between the feed points and the outer slot columns, not
at the feed columns:

.. table:: VSS drop map of grid G

   ==========================================  ============
   Place                                       VSS drop
   ==========================================  ============
   west outer slot macros                      20.2, 19.8 mV
   cells of the bank channel, x = 20 to 30 um  14 to 15.5 mV
   centre                                      3.4 to 4.6 mV
   east outer slot macros                      15.4, 14.4 mV
   ==========================================  ============

The worst VSS point is at ``bank[0].bank.slot_memories[0]`` (10.52,
22.944) um and the worst VDD point at ``bank[1].bank.slot_memories[3]``
(246, 65.568) um. The column straps were dropped again, and the width went
into the M6 row straps, which carry the current across to the outer slot
columns, and into the macro grid. The macro grid took M5 at 1 um, because
about 5 mV lies between the bank channel and the outer slot macros, and
each VDD row took a second strap (H2). VDD fell to 2.10%, but VSS only to
3.17%. A fifth VSS strap below each VSS row brought VSS under the limit
(H, 4426608). The own strap share check of the trial build reads:

.. code-block:: text

   FIGURE strap_share_m6_pct 24.77
   FIGURE strap_share_m7_pct 19.19
   strap_share: PASS, within 25% on M6 and M7

4 Clock
=======

The full flow of the release 1.1 RTL with the released tree gave 80.4 ps
with derates on the final layout. Its clock report after the ECO stage
reads:

.. code-block:: text

   slow  skew with derates          80.4 ps (limit 80.0)
   slow  port registers off mean    11.2 ps (limit 58.8, 408 registers, worst inflight.queue_count[0]$_DFF_P_/CLK)
   slow  macros against mean       -31.6 to -13.7 ps (limit 0.0 ps)
   FAIL slow skew 80.4 ps over 80.0 ps

The latest sink was ``return_stack.entry[6].return_address[3]``, eight
levels down behind its clock gate through a BUFx6f and then a BUFx4f, and
the earliest the clock pin of the bank 1 slot 1 macro at the end of the
``macro_feed_3`` chain. The latest register stood 12.3 ps above the mean
register arrival, the mean 31.6 ps above the earliest macro midpoint, and
the derate half windows added 23.2 and 13.3 ps. The derates make up 22.0 ps
of the 80.4 ps (58.4 ps without). From the tree stage to the final layout
the feed chains routed 15.2 ps faster than the placement estimate that the
tree stage had tuned them with, which added 15.4 ps, and the gated return
stack branches routed slower, which added 6.7 ps (the 200 latest gated
registers lost 8.4 ps).

The fix (cf43e41) tunes the tree again after the first global route. The
branch buffers above the latest and earliest registers, up to three
levels, take size steps toward the mean (at most 60), and each macro feed
group takes head stages while it arrives more than 8 ps early at SS and
then smaller heads while it stays 6 ps before the mean at both corners. The
850 MHz releases build without it. In the trial build seven buffers were
resized and no feed stage was added:

.. code-block:: text

   start  register spread 15.1 ps
   end  7 buffers resized, register spread 13.9 ps
   macro_clock_3  0 stages added  head BUFx3_ASAP7_75t_L  slow  -24.4 to  -11.0 ps  fast  -14.9 to  -10.6 ps

The skew check after the tree (``6_cts_skew.rpt``, on the tree database
with wires estimated from placement) stops the flow above 80 ps. In the
trial build it read 55.4 ps at SS, 40.4 ps at TT and 33.8 ps at FF:

.. code-block:: text

   FIGURE clock_skew_ss 55.4
       ss: latest 272.8 ps at return_stack.entry[27].return_address[10]$_DFF_P_/CLK, earliest 217.4 ps at bank[1].bank.slot_memories[1].slot_memory.memory/clk
   clock skew: PASS against 80 ps

The skew with derates at SS before and after the fix is listed below. The
tree stage figures come from the flow's clock report on wires estimated
from placement. The grade before the fix is the layout of 4426608 in
``build/btb_1g``. The fix acts only after the tree stage, so both grade
builds share its tree.

.. table:: Skew before and after the retune (SS, with derates)

   ============================  =========  =============  =========  ==========
   Layout                        Tree       Global route   Final      Final, FF
   ============================  =========  =============  =========  ==========
   release 1.1 RTL, before       59.2 ps    84.0 ps        80.4 ps    46.7 ps
   release 1.1 RTL, retuned      59.2 ps    64.0 ps        63.3 ps
   grade, before (4426608)       55.4 ps    71.0 ps        71.9 ps    42.3 ps
   grade, retuned (cf43e41)      55.4 ps    58.1 ps        61.5 ps    40.9 ps
   ============================  =========  =============  =========  ==========

On the final layout of the trial build the macros clock 19.2 to 7.1 ps
before the mean at SS (16.9 to 3.5 ps at FF), and the port registers lie
within 6.1 ps of the mean against the 50 ps limit.

5 Timing classes
================

``make timing-classes`` gave the worst slack of each path class on the
final layout of 4426608, before the clock fix, in the flow's timer with
extracted parasitics. The F1 and F2 figures rest on the macros' typical
view and are estimates.

.. table:: Worst slack by class (layout of 4426608)

   ==============================  ===============  ===============
   Class                           Setup, SS (ps)   Hold, FF (ps)
   ==============================  ===============  ===============
   F1, macro to way select         162.6            176.6
   F2, next fetch to macro inputs  114.4            29.2
   in-flight ID                    52.2             53.8
   north inputs                    175.9            22.2
   north outputs                   286.4            34.2
   south inputs                    126.0            18.8
   south outputs                   148.0            48.6
   all paths                       52.2             9.8
   ==============================  ===============  ===============

The loop stages keep 162.6 and 114.4 ps, where *Jarnsaxa BTB:
Specification*, section 18.3, estimates 285 ps each at 1000 ps. The worst path of the block remains the in-flight count to
the next block ID, at +52.2 ps. The trial build of cf43e41 gave +52.4 ps
setup at SS and +9.9 ps hold at FF after the ECO stage.

6 Spare groups
==============

The spares stage places the groups on the tree database before global
routing. The trial build's report reads:

.. code-block:: text

   spare groups         32
   spare cells          544 (2.7% of 20325 logic cells)
   spare cell area      65.32 um2
   existing cells moved 0

Each group holds 17 cells, two of them flops with their clock tied. The
flow's clock report counted the 64 spare flops as sinks without an arrival
until cf43e41, which leaves them out as the own skew check does.

7 Failed and not checked
========================

The first attempt built ``build/btb_1g`` once from the wrong RTL, by a make
call without ``RTL_DIR``, which took the checkout's RTL of release 1.0
instead of the patched copy. That build was discarded. ``make
release-2.0`` sets ``RTL_DIR`` to the patched copy.

The release 1.1 RTL figures of section 4 (80.4 ps and the retuned 63.3 ps)
come from builds in worktrees outside the repository, which were not kept.
A worktree build of the grade before the fix gave 70.3 ps, against 71.9 ps
for the layout of 4426608.

The spread budget of 55 ps at SS was reached at the tree stage (55.4 ps)
but not after routing (61.5 ps). The 80 ps limit holds with 18.5 ps to
spare. The VSS drop of the chosen grid has 0.03 points of margin, and M6
has 0.23 points left below its 25% share, so the grid cannot grow further
on M6. The power and drop figures rest on the macro estimates (1.89 and
3.30 mW) and ideal supplies at the feed points.

The timing classes of section 5 were measured on the layout before the
clock fix, and ``make timing-classes`` was run again on the final layout
(section 8). Releases 1.0, 1.1 and 1.2 were rebuilt byte for byte with the
scripts of 94a879a and d469a1f, and again with those of cf43e41 (``make
release-1.2`` at 8 threads, ``build/btb/final.def: OK``,
``build/eco_1_1/final.def: OK``, ``build/eco_1_2/final.def: OK``).

8 Sign-off
==========

``make release-2.0`` was run twice at 8 threads at cf43e41, in
``build/btb_1g_b`` and in ``build/btb_1g``, and both gave the final DEF of
sha256 4cf6faba..., which the target now holds. The whole sign-off run
``signoff run signoff/btb_1g.toml --record -j 8`` on that DEF gave SIGNOFF
PASS, and its figures are committed in ``runs/signoff.csv`` at 2b0db2a.
Its last lines are shown below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  frozen       3 of 3 items passed, 262 s
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1523 s
   figures: ... power_mw=53.805 period_ns=1 setup_slack_ns=0.065945 hold_slack_ns=0.00956 ...
   SIGNOFF PASS btb_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of that run and of the own checks on the same DEF are
listed below.

.. table:: Release 2.0 at sign-off

   ======================================  ======================================================
   Figure                                  Value
   ======================================  ======================================================
   setup, func, SS                         +65.9 ps, ``inflight.in_flight[1]`` to
                                           ``inflight.next_id[4]``
   hold, func, FF                          +9.6 ps, within the output queue's stored prediction
   setup, shift, SS                        +5650 ps
   headroom                                SS setup would just be met at about 934 ps
   port registers off the mean, SS         6.0 ps (limit 50 ps), 0 of 403 over
   clock latency, SS, TT, FF               239.1, 173.8, 138.0 ps
   skew with derates (own check)           61.5 ps SS, 47.9 ps TT, 40.9 ps FF
   power on the workload, SS               53.8 mW (macros 50.74 mW, of which 21.72 mW estimates)
   drop, SS                                VDD 2.10% (13.2 mV), VSS 2.97% (18.7 mV)
   cells                                   17,034 synthesized, 21,169 placed, no SLVT
   DRC, LVS                                0 violations in the windows drawn, LVS clean
   coverage                                100% of lines and branches
   mutants                                 default draw PASS (survivor 100); ``--seed 2``
                                           PASS (survivors 7 and 21), as on release 1.2
   hold buffers (``make hold-classes``)    1,110: 964 on ports, 123 on scan hops, 23 register
                                           to register, 0 at macro inputs
   ======================================  ======================================================

The worst setup path of each class on the final layout, from ``make
timing-classes`` with the flow's timer and the flow's extraction, is listed
below in ps.

.. table:: Worst slack by class on the final layout

   ==============================  ===========  ==========
   Class                           Setup, SS    Hold, FF
   ==============================  ===========  ==========
   F1 macro to way select          147.8        176.5
   F2 next fetch to macro inputs   125.8        27.4
   in-flight ID                    52.4         53.7
   north inputs                    174.8        23.1
   north outputs                   279.9        29.3
   south inputs                    126.1        17.4
   south outputs                   146.1        49.6
   all paths                       52.4         9.9
   ==============================  ===========  ==========

The flow's timer reads the in-flight class 13.5 ps below sign-off's, with
its own extraction. The DRC deck ran on the windows that the command draws,
and no other draw was run on release 2.0.
