.. ------------------------------------------------------------------
.. 2026-12-20-ir-drop.rst  static drop of both rails, grid rework
.. ------------------------------------------------------------------

==================================
Run record: static IR drop
==================================

1 Run
=====

Every layout below was built with ``make final THREADS=8`` (about 75 s from
the floorplan to GDS) and judged with ``signoff run signoff/btb.toml --only
power,ir -j 4``, each run into its own folder under ``build/signoff/``. The
routed layout of 899f9fd failed the drop check on both rails:

.. code-block:: text

   FAIL  ir   0 of 2 items passed
         fail drop/VDD: 9.2376 % (at most 3), 64.7 mV at bank[0].bank.slot_memories[1]... (10.52, 65.568)
         fail drop/VSS: 5.0784 % (at most 3), 35.5 mV at bank[0].bank.slot_memories[0]... (10.52, 22.944)
         note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 14 points

The power check gives 46.1 mW, of which 43.2 mW is in the ten macros
(Liberty power plus the estimates of 1.6 and 2.8 mW). The drop is therefore
the supply of the macro columns, and the figures are estimates as the
macro power is.

2 Feed points
=============

``scripts/power_sources.py`` took the core as the box around the rows. The
rows stop at the outer slot columns, so the core came out as 22.9 to
287.0 um and the VDD points at x = 20 and 300 um were left out. The core is
now the box around the rows and the placed blocks (their sizes from the
macro LEFs), which gives 2.16 to 307.80 um, the floorplan's own core. A
component with a halo whose master is in no LEF stops the script, since it
would shrink the core unseen. The script has no test of its own. It was run
by hand on three bad inputs, and each ended with exit 1:

.. code-block:: text

   power_sources: no_rows.def: fewer than two horizontal rows, so the core is unknown
   power_sources: no_point.def: no VDD or VSS point lies inside the core
   power_sources: 1_floorplan.def: bank\[0\]...memory has a halo but its master
                  fakeram_256x64 is in no LEF given

With 16 VDD points the same layout gave 3.21% (22.5 mV) on VDD, and VSS
stayed at 5.08%.

3 Diagnosis
===========

OpenROAD's grid analysis was run by hand on the same layout, with the
kit's resistances and the instance powers of the power check. It gave the
same worst drops as the check (22.5 and 35.5 mV). The resistance of one
layer at a time was then set to 1% of its value. The worst drops that
followed are listed below.

.. table:: Worst drop with one layer nearly ideal (mV)

   ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
   Rail    none   M7     V6     M6     V5     M5     V4     M4     M2
   ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
   VDD     22.5   9.7    21.3   10.6   21.8   19.2   21.9   21.0   22.3
   VSS     35.5   20.9   33.5   10.7   34.8   31.2   34.7   32.9   34.2
   ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

The voltage map shows where it builds up. On VSS the standard cells in the
bank channel between the west slot column and the tag macro sit at 22 to
28 mV, those in the centre at 2 to 7 mV, and the west slot macros at 35 mV.
The segment currents of the check show how unevenly the points are loaded.
The VSS point at (40, 40) um carries 12.0 mA and the one at (40, 80) um
7.5 mA, against 4.7 mA on average, because the west columns draw on them
first. Their current leaves on one 0.544 um M7 strap (0.74 ohm per um) and
crosses 21 to 38 um sideways to the slot column on M6, the only horizontal
strap layer. So most of the drop is the spread out of these points on M7
and M6, and about 8 to 10 mV lies between the channel and the macro, in the
macro grid (0.12 um M5 at 6 um pitch, two cuts at each M4 pin). The VDD
points at x = 20 and 60 um lie on or beside the west columns and carry 6.3
to 7.1 mA each.

Further hand runs rebuilt the grid on the placed database with the same
powers. They showed that the number of straps matters less than where they
run. M6 at 6.4 um pitch instead of 7.2 (22.0% of the tracks) left VSS at
35.4 mV, and M7 at 10 um pitch instead of 8 changed it by 0.2 mV. M5 of
0.984 um in the core and over the macros brought it to 27.6 mV, a pair of M6
straps beside each VSS feed row then to 19.5 mV, and a second pair 3 to 4 mV
lower. In the core, though, the wide M5 gets via stacks down to the rails
with 0.95 um wide M3 and M4 pads at every rail, which would close most M3
tracks over the cells. The core M5 was therefore left as it was, and the
wide M5 kept to the macro grid.

4 Fix
=====

The grid now puts M6 where the feed current spreads:

- One VSS M6 strap every 8 um and one VDD strap every 40 um, placed so that
  every feed row (VDD at y = 20 and 60 um, VSS at 40 and 80 um) runs on a
  strap of its net and each feed point sits on an M6 and M7 crossing.
- Four more VSS straps beside each VSS feed row (1.2 and 2.4 um either
  side), and one more VDD strap 1.2 um above each VDD feed row.
- A macro grid of 0.408 um M5 at 1.5 um pitch, with 7 cuts at each
  crossing of an M4 power pin (two before).

M7 and the core M5 are unchanged. The grid stage stops when a pitch does not
put the feed rows on straps. Three layouts were judged, and all passed. The
first carried two VDD straps beside each VDD row and a macro grid of
0.984 um M5 at 3 um pitch, the widest that the technology LEF allows. The
second kept one VDD strap per row, which brings M6 under the 20% target.
The kit's DRC deck then showed that M5 may be at most 480 nm wide (rule
M5.W.2, 19 markers on the macro straps in the windows checked). Sign-off
passes that rule class because stock blocks break it too, but the third
layout keeps to it with 0.408 um straps at half the pitch. The results are
listed below. The strap shares are those of ``checks/strap_share.py`` on
the routed DEF.

.. table:: Drop and strap share before and after

   =====================  ========  ========  =========  =========  =========
   Figure                 Before    Points    Attempt 1  Attempt 2  Attempt 3
   =====================  ========  ========  =========  =========  =========
   commit                 899f9fd   05612fc   b7c2661    ce477e8    db603e0
   feed points VDD / VSS  12 / 14   16 / 14   16 / 14    16 / 14    16 / 14
   power (mW)             46.12     46.12     46.10      46.02      46.06
   VDD drop               9.24%     3.21%     1.62%      2.24%      2.30%
   VSS drop               5.08%     5.08%     2.43%      2.42%      2.45%
   worst VDD (mV)         64.7      22.5      11.4       15.6       16.1
   worst VSS (mV)         35.5      35.5      17.0       17.0       17.1
   M6 strap share         19.38%    19.38%    21.05%     19.22%     19.22%
   M7 strap share         17.59%    17.59%    17.59%     17.59%     17.59%
   =====================  ========  ========  =========  =========  =========

The worst VDD point moved to the east inner slot column (246, 65.6 um) and
the worst VSS point stayed at the west slot column. Attempts 2 and 3 were
built after a change of the RTL (74c5359) and so have a newly synthesized
netlist. Their power differs by less than 0.1 mW, and the floorplan and
macros are the same. The global router's M5 capacity fell from 907,254 to
725,498 because of the macro grid, and M5 use is 7.8% of it.

5 Other checks
==============

The third layout was then judged with ``signoff run signoff/btb.toml --only
routing,drc,lvs,grid,slack -j 4``, and all five checks passed:

.. code-block:: text

   PASS  grid     7 of 7 items passed
   PASS  lvs      7 of 7 items passed
   PASS  routing  6 of 6 items passed
   PASS  slack    36 of 36 items passed
   PASS  drc      3 of 3 items passed
         note: the deck ran on 56 of the die's 279 windows; --seed draws others
         note: 38070 markers lie in 12 rules that stock blocks break too, and are not judged

Setup slack is 146.3 ps and hold slack 6.9 ps. The second layout, checked
in the same windows, showed 13 such rules, M5.W.2 among them. The third
shows no M5.W.2 marker. ``checks/strap_share.py`` passes on the routed DEF with
19.22% on M6 and 17.59% on M7.

6 Not checked or open
=====================

The figures rest on the estimated macro power, and the check's supplies
are ideal at the feed points. The DRC deck ran on 56 of the 279 windows, so
the rest of the die, and with it some of the macro grid, was not checked. ``checks/strap_share.py`` measures the share
over the box around the rows, which leaves out the outer slot columns. Over
the whole core the third layout gives 19.05% on M6 and 17.27% on M7. The
hand runs of the grid analysis are estimates beside the check, not a
sign-off result.
