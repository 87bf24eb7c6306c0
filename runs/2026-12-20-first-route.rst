.. ------------------------------------------------------------------
.. 2026-12-20-first-route.rst  first routed database and its fixes
.. ------------------------------------------------------------------

====================================
Run record: first routed database
====================================

1 Run
=====

``make route THREADS=8`` was run on the first global route (no overflow
after the extra rounds, setup slack 161.0 ps at the slow corner, hold slack
6.2 ps at the fast one). Detailed routing took about one minute and ended
with four violations, which the router could not open:

.. code-block:: text

   Violations left: 4 Metal Spacing on M4.
   bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4
   bbox = (72.2960, 44.1600) - (72.3200, 44.2080) on Layer M4
   bbox = (237.6400, 44.1600) - (237.6640, 44.2080) on Layer M4
   bbox = (291.0800, 44.1600) - (291.1040, 44.2080) on Layer M4

2 Diagnosis
===========

All four lie at y = 44.16 um, where the two slot macros of a column abut.
The lowest pin of the upper macro (``rd_out[0]``) sits 48 nm above its edge,
and the wire into it faces the M4 obstruction of the macro below. That
obstruction is wide metal, which the technology LEF's spacing table holds
to 72 nm, so no wire can reach the pin. The core was at its height floor of
84.24 um, which leaves 0.24 um beside two 42 um macros.

The same run showed two more faults. The trunk rule of double width was
written as tapers of least width (852 um of trunk wire), and the rows were
filled with the two narrowest fill cells only, 379,524 instances, which
made the DEF and the GDS large.

3 Fix
=====

The floorplan now stands stacked slot macros ``stack_gap`` (0.24 um, five
M4 tracks) apart, the upper one flush with the top of the core. The trunk
rule doubles the spacing alone. The rows are filled with the decap and fill
cells of the kit, largest first, ahead of detailed routing, so the router
sees them.

.. table:: Before and after

   ============================  ===============  ===============
   Figure                        First route      After the fix
   ============================  ===============  ===============
   router violations             4                0
   fill and decap instances      379,524          54,729
   trunk wire written as taper   852 um           2 um
   setup slack, slow (routed)    141.4 ps         110.0 ps
   hold slack, fast (routed)     1.1 ps           5.3 ps
   ============================  ===============  ===============

The setup figures come from different clock trees (the macro feeds changed
between the runs), so they are not a result of the fix.

4 Not checked here
==================

The kit has no antenna rules, so ``check_antennas`` found nothing, as
expected. The DRC and LVS decks were not run on this database.
