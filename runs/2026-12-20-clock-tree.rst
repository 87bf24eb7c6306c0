.. ------------------------------------------------------------------
.. 2026-12-20-clock-tree.rst  trunk taps against one tree, macro feeds
.. ------------------------------------------------------------------

=========================================
Run record: clock tree and macro clocks
=========================================

1 Run
=====

``make cts THREADS=8`` was run on the placed database of ``RAS_DEPTH`` 40
(6,187 scan flops, 127 clock gates, ten macros), first with an own trunk and
then with the tree built from the clock pin. Each variant was judged by the
stage's own clock report (``6_cts_clock_tree.rpt``), which measures every
register and macro clock pin at the slow and the fast corner. Skew there is
the latest late arrival less the earliest early one, so the 5% derates are
part of it.

2 Own trunk with taps
=====================

The first variant placed a binary trunk of BUFx16f buffers along the long
axis at mid-height, moved every register and clock gate to its nearest tap,
and gave the tree builder the four tap nets and the 127 gated nets as
``-clk_nets``. The log shows each listed net built as a tree of its own, with
latencies that were never matched against each other:

.. code-block:: text

   Clock net "clock_trunk_2_0" has 16 sinks.    Latency 28.4 - 29.0 ps
   Clock net "clock_trunk_2_1" has 513 sinks.   Latency 70.0 - 71.2 ps
   Clock net "clock_trunk_2_2" has 148 sinks.   Latency 49.2 - 51.9 ps
   (gated nets)                                 Latency 71.3 - 103.0 ps

   slow  skew with derates         191.9 ps (limit 80.0)
   slow  port registers off mean    93.9 ps (limit 58.8)

Hold repair then ran into its buffer cap after 4,467 buffers. A tree from
the clock pin with the trunk buffers kept (``set_dont_touch``) still left
137.7 ps. The placed design also does not need a long register trunk: the
registers fill the centre (about 130 to 215 um of the 310 um outline), and
only the macros stand at the ends.

3 One tree and macro feeds
==========================

The tree is now built from the clock pin as one tree, which balances the
gated branches with the free ones. The macro clock pins are taken off before
it and hung on it after, through feed chains from the clock pin. The steps
that led to the present scheme are listed below (slow corner unless noted).

.. table:: Macro feed variants

   ===========================================  ==========  ===============  ============
   Variant                                      Skew (ps)   Macros vs mean   Verdict
   ===========================================  ==========  ===============  ============
   own trunk, taps and gated nets listed        191.9       not hung         failed
   one tree, feeds from level 1, one BUFx4f     71.9        -17.1 to +28.9   macros late
   one stage per 40 um, BUFx4f                  167.2       +28.5 to +121.7  macros late
   one stage per 80 um, BUFx12f                 93.5        -6.0 to +51.4    macros late
   from the clock pin, two root delay stages    62.4        -20.6 to -3.4    fast +2.2
   as above with a 4 ps guard and trims         58.8        -15.9 to -4.6    kept
   ===========================================  ==========  ===============  ============

The two far groups (bank channels, 150 to 200 um from the clock pin) cannot
reach their pins before the mean register arrival from any tree level. The
register tree is therefore delayed at its root until every group can arrive
before the mean, and the nearer groups take delay stages until they arrive
within 20 ps of it. The 4 ps guard was added after the fast corner saw a
macro 2.2 ps after the mean.

4 Trunk rule
============

The trunk is now the part of the tree that drives only buffers: the clock
pin's net, the root delay stages, the tree's first level and the feed
chains, 26 nets in all. A rule of double width and spacing was written by
the router as tapers of least width on every layer, so the rule now doubles
the spacing alone. With it, 2 um of the trunk wire is tapered (at pins),
against 852 um before.

5 Result and what was not checked
=================================

After routing and the ECO stage the clock report reads as below, and
signoff's ``clocks`` check passed (clock skew 17.6 ps, port skew 8.9 ps,
clock slew 27.4 ps, latency 246 ps).

.. table:: Clock tree of the final database

   =========================  ==========  ==========
   Figure                     slow        fast
   =========================  ==========  ==========
   mean register arrival      247.2 ps    142.7 ps
   register spread            17.6 ps     10.5 ps
   skew with derates          73.3 ps     42.8 ps
   port registers off mean    9.1 ps      5.8 ps
   macros against mean        -28.3 to    -19.1 to
                              -7.9 ps     -4.3 ps
   =========================  ==========  ==========

No hold buffer was added in front of any of the 868 macro input pins in any
stage, since every macro is clocked before the registers that feed it. The
macros drift about 10 ps earlier from the clock tree stage to the routed
database, which takes 10 to 15 ps of the 80 ps skew budget. The trunk does
not run the length of the die as the plan draws it, and the typical corner
is not in the stage's report (signoff judged it).
