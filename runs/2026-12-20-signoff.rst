.. ------------------------------------------------------------------
.. 2026-12-20-signoff.rst  sign-off of the first routed database
.. ------------------------------------------------------------------

===============================================
Run record: sign-off of the first routed layout
===============================================

1 Runs
======

The database of commit 17ba40b (``make final THREADS=8``, 1 min 53 s from
the floorplan to GDS) and its two successors were judged as follows, each
run at 4 threads:

- ``signoff run signoff/btb.toml --only slack,electrical,clocks --out
  build/signoff-timing1``
- ``signoff run signoff/btb.toml --out build/signoff-full``, the one whole
  run, 27 minutes
- after the naming fix (433ebcc), ``--only slack,electrical,clocks,parasitics
  --out build/signoff-timing2``
- after the stack lost V9 and Pad (899f9fd), a partial run of the checks
  that the whole run could not judge (section 4)

2 Whole run
===========

The whole run ended ``SIGNOFF FAIL``. Nineteen checks passed, among them
drc, lvs, placement, grid, macros, slack, clocks, electrical, sdc, bench and
mutants. The failures had three causes.

.. code-block:: text

   ERROR rtl  ... final.v:78638: ERROR: Cannot add cell `\clock_root_stage_1'
         because a signal with the same name was already created
   FAIL  parasitics  fail SS: 24 of 24469 loaded nets have no or partial
         parasitics: clock_root_stage_1, ..., macro_clock_0, ...
   ERROR routing  [ERROR DRT-0233] V9 does not have any vias.
   ERROR record   runs/signoff.csv has no row for btb

The clock stage named its root delay buffers and macro feed buffers like
the nets they drive. The database takes that, but Yosys refuses the
netlist, which stopped rtl, structure, crossings, equiv, gatesim, power and
ir, and the parasitics of those 24 nets were lost. The buffers are now
named ``clock_root_delay_N`` and ``macro_feed_*``, and no instance shares
a name with a net (checked on the DEF).

The routing check reads every routing layer of the derived technology LEF.
That LEF keeps V9 and Pad above M7, while VIA9Pad left with M9, so the
router's checker stops before it checks anything. The flow cannot change
this. It rests with the stack derivation or the sign-off configuration.

The record check wants a row in ``runs/signoff.csv`` from a whole run with
``--record``, which was not made.

3 After the fix
===============

The second partial run passed all four checks. Slack, clocks and
electrical gave the same figures as before the fix, and parasitics now
passes.

.. table:: Flow against sign-off

   ===============================  ============  ============
   Figure                           Flow (ECO)    Sign-off
   ===============================  ============  ============
   setup slack, slow                110.0 ps      121.2 ps
   hold slack, fast                 8.2 ps        7.6 ps
   hold slack, slow                 22.6 ps       23.2 ps
   clock latency, slow              247.2 ps      246.4 ps
   clock skew (sign-off's measure)  n/a           17.6 ps
   port registers off mean, slow    9.1 ps        8.9 ps
   clock slew at typical            n/a           27.4 ps
   ===============================  ============  ============

The flow's hold figure lies within 1 ps of the sign-off's, and its setup
figure 11 ps below it.

4 Stack without V9 and Pad
==========================

The stack derivation then dropped V9 and Pad, and the Makefile now reruns
the layout when the technology or cell LEFs change (before, only synthesis
saw the new LEF). The rebuilt database (commit 899f9fd) gave the same
figures, and a partial run of the checks that the whole run could not judge
(``--only slack,electrical,clocks,parasitics,routing,equiv,rtl,structure,
crossings,gatesim,power,ir --out build/signoff-layout2``) passed all but
one:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed      power_mw=46.122
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.2376 % (at most 3), 64.7 mV at bank[0].bank.slot_memories[1]...
         fail drop/VSS: 5.0784 % (at most 3), 35.5 mV at bank[0].bank.slot_memories[0]...

The worst drops lie at the outer slot macros, which draw 1.6 mW each at
the ends of the die. The VDD feed points at x = 20 and 300 um are missing
from ``signoff/btb.power.toml``: its generator takes the core as the box
around the rows, which stop at the outer macro columns, so it drops the
points above those columns. OpenROAD's ``analyze_power_grid``, run by hand
on the database that the check exported, with its resistances and instance
powers and those four points added, gave 20.6 mV (2.94%) on VDD.
VSS has its points right (the first at x = 40 um), and its west macros lie
21 to 38 um from them. With each layer's resistance set near zero in turn,
the VSS drop fell from 34.0 mV to 7.8 (M6), 20.4 (M7), 29.1 (M5) and
30.9 mV (V4 to V6), so the straps of M6 and M7 carry the drop. Halving
their resistance together, about what straps over the 25% share limit
would give, still left 19.6 mV (2.80%), and the share allowed now (about
1.25 times the present straps) 28.1 mV (4.0%). Most of the drop is the
spread of each bump's current out of one 0.544 um strap: with the feed taken
at nine points on the VSS straps under a 16 um pad at each bump, the same
hand run gave 18.3 mV (2.62%).

5 Hold buffers
==============

The layout carries 4,125 hold buffers on 6,187 flops: 2,348 from the clock
stage (margin 5 ps), 860 from global routing (3 ps) and 903 from the ECO
stage. Most lie on scan inputs. A chain stitched by location crosses gated
clock branches, whose common path is only the root, so the 5% derates of
about 140 ps of latency at the fast corner fall on each hop. In one clock
stage run before hold repair, 41 scan inputs missed hold outright and 3,566
fell within the 10 ps margin first tried. The ECO stage added its buffers at a margin of 2 ps
because the repair pads endpoints that meet hold narrowly. No hold buffer
stands in front of a macro input.

6 Not run or not met
====================

IR drop fails on both rails (section 4). The hand runs of the grid
analysis are estimates beside the check, not a sign-off result. The record row is missing. drc,
lvs, bench, coverage and mutants were judged in the whole run only, on the
database before the stack lost V9 and Pad, whose metal is the same.
