.. ------------------------------------------------------------------
.. 2026-12-21-clock-verdict.rst  clock tree stage verdict on the macros
.. ------------------------------------------------------------------

==================================================
Run record: clock tree stage verdict on the macros
==================================================

1 Run
=====

The clock tree report of release 1.0 (``6_cts_clock_tree.rpt``) ends its
fast corner with a failure that the stage never acted on:

.. code-block:: text

   fast  macros against mean        -6.5 to 1.9 ps
   FAIL fast a macro clock arrives after the mean register arrival

The clock tree, global route and final databases of a copy of the release
1.0 layout were judged again with the report of c3d8d9c in sessions of the
layout tool outside the repository. On the current RTL, ``make cts
THREADS=4`` was run with the stage scripts of 50ae3dd and of c3d8d9c in
separate build folders, then ``make final THREADS=4`` with c3d8d9c, and
``make clock-tree-damaged`` on both clock tree databases.

2 Cause
=======

The stage places each macro group with a feed chain and stops adding delay
while the group's mean arrival is at least 4 ps before the mean register
arrival at both corners. It measures this before legalizing, against a
register mean taken before the groups' head stages were added, and it
checks nothing afterwards. The report measures every macro pin after
legalizing, with the constraints read behind the tree, and prints FAIL when
one clocks after the mean at all. In release 1.0 the latest group read
4.8 ps early at FF in the stage (142.0 against 146.8 ps) and 1.9 ps late in
the report (145.3 against 143.4 ps).

The flow still accepted the state for two reasons. After routing, the
latest macro clocked 3.6 ps (global route) and 4.8 ps (final) before the
mean at FF, because the feed chains route faster than the placement
estimate. The hold slack at the late
macro's inputs was 47.6 ps at FF, so hold repair placed no buffer in front
of any of the 868 macro inputs.

3 Fix
=====

The report now holds each macro at the clock tree stage to the lateness
that the hold at its inputs allows: the macro's own lateness plus the least
hold slack at its inputs, less the 5 ps margin of hold repair. Below that,
no hold buffer is needed in front of it. The routed stages keep the limit
of the specification, every macro before the mean. The clock tree stage
stops on any failure of its report, before and after repair. The report
changed nothing in the layout. With the scripts of 50ae3dd and of c3d8d9c,
the current RTL gave byte-identical clock tree databases (DEF sha256
00d28c20...).

4 Result
========

The macro lines of the reports are listed below.

.. table:: Macros against the mean register arrival, ps

   ====================================  ===========================  ===========================
   Database and report                   slow                         fast
   ====================================  ===========================  ===========================
   1.0 clock tree, report of 50ae3dd     -14.6 to -1.5                -6.5 to 1.9, FAIL
   1.0 clock tree, report of c3d8d9c     -14.6 to -1.5, limit 89.6    -6.5 to 1.9, limit 44.5
   1.0 global route                      -24.4 to -8.5, limit 0       -15.6 to -3.6, limit 0
   1.0 final                             -27.6 to -9.0, limit 0       -18.2 to -4.8, limit 0
   current RTL clock tree, c3d8d9c       -16.0 to -6.2, limit 138.7   -7.5 to -0.7, limit 44.2
   ====================================  ===========================  ===========================

``make clock-tree-damaged`` puts eight buffers between the first feed
buffer and its three macros in a copy of the clock tree database. Its
report fails at both corners on the 1.0 layout and on the current RTL:

.. code-block:: text

   fast  macros against mean        -6.5 to 148.3 ps (limit 22.4 ps for the latest, from the hold slack at its inputs)
   FAIL fast skew 181.3 ps over 80.0 ps
   FAIL fast macro clock bank[0].bank.tag_memory.memory/clk arrives 148.3 ps after the mean register arrival, over the 22.4 ps allowed
   the clock tree report failed on the damaged copy, as it must

5 Open
======

The routed stages print their verdicts but do not stop on them. On the
current RTL the full flow read skew with derates above its limit at the
slow corner and went on, as before this change:

.. code-block:: text

   7_groute  FAIL slow skew 84.0 ps over 80.0 ps
   8_route   FAIL slow skew 80.4 ps over 80.0 ps
   9_eco     FAIL slow skew 80.4 ps over 80.0 ps

Stopping there would end the full flow of the current RTL at global
routing. The released layout is not affected (70.0 ps at SS after the ECO
stage), and the own clock skew check judges the final layout.
