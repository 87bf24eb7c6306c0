.. ------------------------------------------------------------------
.. 2026-12-21-power-at-ss.rst  power and static drop at SS
.. ------------------------------------------------------------------

================================
Run record: power and drop at SS
================================

1 Run
=====

The limits locked at 4379de2 take power and static IR drop at SS (0.63 V,
100 C), the corner of the targets. Every release so far had its power and
drop judged at the sign-off command's default, the typical corner (0.7 V,
25 C). The three 850 MHz layouts were judged again as released (final DEF
sha256 4786e59b... for release 1.0, 3931acbb... for 1.1 and 0c46dd47...
for 1.2), at 4379de2, with the power and drop checks alone:

.. code-block:: sh

   signoff run signoff/btb.toml --only power,ir --record --out build/signoff/ss_btb -j 4
   signoff run signoff/btb_1_1.toml --only power,ir --record --out build/signoff/ss_btb_1_1 -j 4
   signoff run signoff/btb_1_2.toml --only power,ir --record --out build/signoff/ss_btb_1_2 -j 4

The power check took about 7 minutes and the drop check about 11 on each
layout. The power figures were written to ``runs/signoff.csv``.

2 Result
========

The power check passes on every layout, and the drop check fails on VSS on
every layout, 0.02 points over the 3% limit. The figures at both corners are
listed below. The TT figures are those of the whole sign-off runs of the
releases, whose power stood in ``runs/signoff.csv`` before this run.

.. table:: Power and drop at TT and SS

   =======  ======  ==========  ==============  ==============  =========
   Release  Corner  Power (mW)  VDD drop        VSS drop        ir check
   =======  ======  ==========  ==============  ==============  =========
   1.0      TT      46.08       2.30%, 16.1 mV  2.45%, 17.1 mV  pass
   1.0      SS      45.85       2.84%, 17.9 mV  3.02%, 19.0 mV  fail
   1.1      TT      46.09       2.30%, 16.1 mV  2.45%, 17.1 mV  pass
   1.1      SS      45.86       2.84%, 17.9 mV  3.02%, 19.0 mV  fail
   1.2      TT      46.09       2.30%, 16.1 mV  2.45%, 17.1 mV  pass
   1.2      SS      45.87       2.84%, 17.9 mV  3.02%, 19.0 mV  fail
   =======  ======  ==========  ==============  ==============  =========

The worst points are those found at TT. VDD is worst at the east inner slot
column, ``bank[1].bank.slot_memories[3]`` at (246, 65.568) um, and VSS at
the west slot column, ``bank[0].bank.slot_memories[0]`` at (10.52,
22.944) um. The log of release 1.0 reads:

.. code-block:: text

   PASS  power        3 of 3 items passed, 434 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           1 of 2 items passed, 638 s
           fail drop/VSS: 3.0202 % (at most 3), 19 mV at bank[0].bank.slot_memories[0].slot_memory.memory (10.52, 22.944)
           note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 14 points of power.sources
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=45.85
   SIGNOFF FAIL btb (not signed off): 1 passed; failed: ir; not applicable: record; not run: lock, ...

The passed items of its report read:

.. code-block:: text

   total       45.85 mW on the run test=workload, mode func, corner SS
   period/clk  the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.176 ns
   drop/VDD    2.8427 % (at most 3), 17.9 mV at bank[1].bank.slot_memories[3].slot_memory.memory (246, 65.568)

The logs of releases 1.1 and 1.2 differ only in the power (45.86 and
45.87 mW) and in the fourth decimal of the VDD drop. The power of each
group is listed below, in mW. Clock, sequential, combinational and macro
power add up to the total. Internal, switching and leakage power add up to
27.45 mW at SS, and the other 18.40 mW is the estimate added for the ten
macros (eight of 1.6 mW and two of 2.8 mW).

.. table:: Power by group (mW)

   =============  ===========  ===========  ===========  ===========
   Group          1.0, TT      1.0, SS      1.1, SS      1.2, SS
   =============  ===========  ===========  ===========  ===========
   internal       24.58        24.31        24.32        24.32
   switching      1.77         1.51         1.52         1.52
   leakage        1.32         1.63         1.63         1.63
   clock          1.05         0.86         0.86         0.87
   sequential     1.08         1.02         1.02         1.03
   combinational  0.73         0.75         0.76         0.76
   macro          43.22        43.22        43.22        43.22
   total          46.08        45.85        45.86        45.87
   =============  ===========  ===========  ===========  ===========

The workload runs 4,532.892 ns at the signed-off period of 1.176 ns in both
corners. At SS leakage rises by 0.30 mW and internal and switching power
fall by 0.53 mW. The macro power is the same at both corners within
0.01 mW, since the macros have only a typical Liberty view.

3 Cause
=======

Power fell by 0.23 mW, but the drop follows the current. At 0.63 V the block
draws 72.8 mA, against 65.8 mA at 0.7 V, and the limit falls from 21.0 to
18.9 mV. The TT drops scaled by the ratio of the currents give 18.9 mV on
VSS and 17.8 mV on VDD, within 0.1 mV of the figures measured at SS, so the
grid carries the current as it did at TT, and its margin was smaller than
the TT figures showed.

The drop is still the supply of the macro columns (*Run record: static IR
drop*, section 3). The macros draw 43.2 of the 45.9 mW (estimates), and
their current reaches the outer slot columns from the VSS feed points at
x = 40 um over M6 and M7 straps of 544 nm. A wider grid there changes the
grid's masks of the 850 MHz line, which releases 1.1 and 1.2 share with
release 1.0, so the fix is left to a later release. The 1 GHz grade
(release 2.0) is built with M6 and M7 straps of 608 nm and a VSS M7 strap
on either side of each VSS feed column.

4 Open and not run
==================

The VSS drop at SS is listed in ``signoff/pending`` for each configuration
(``btb:ir:drop/VSS``, ``btb_1_1:ir:drop/VSS`` and ``btb_1_2:ir:drop/VSS``)
with its figure and cause. Under the locked limits the three 850 MHz
releases are therefore not signed off on static drop. Their SIGNOFF PASS
was given with power and drop at TT.

Only the power and drop checks were run. The whole sign-off run, the lock
check and the project's own checks were not repeated, and the layouts were
not rebuilt. The power figures were written without comparison with the
record. The 1 GHz grade was not judged.

The figures are estimates. The macro power is the estimate of 1.6 and
2.8 mW per macro on top of the macros' typical-only Liberty, the activity
leaves out glitches, and the supplies are ideal at the feed points. They
must be measured again when characterized macros are available.
