.. ------------------------------------------------------------------
.. 2026-12-22-compact-derivative.rst  whole flow of release 3.0
.. ------------------------------------------------------------------

========================================
Run record: compact derivative
========================================

1 Run
=====

Release 3.0 is the release 1.2 function with each bank's tags in two
256x64 macros and a clock gate in front of every macro clock, laid out by
the whole flow at 1000 ps in a die sized for 48% starting utilization.
``make release-3.0`` copies the release 1.2 sources with the patches of
``eco/2.0`` and ``eco/3.0`` into ``build/btbc_1g/src`` and runs the flow
there with ``GRADE=c1g`` at 8 threads, then copies the final files into
``build/btbc`` for the 850 MHz grade. Every flow run below used 8 threads.
The final layout is that of cb486ef (DEF sha256 c395a502..., GDS digest
ef47eb01...). The first layout was built on the flow of ab32270 with the
derivative's settings as they then stood, and it is rebuilt here from
the present scripts with those settings in ``build/btbc_trya``, which gives
the first run's figures again (setup +57.1 ps at SS and hold +7.7 ps at
FF after the ECO stage).

Synthesis at 1000 ps with LVT cells alone gave 17,049 cells and 6,189
registers, with a worst slack of -49.4 ps in synthesis's own estimate
(17,044 cells in release 2.0, which has two macros and twelve gates
fewer).

2 Outline and band
==================

The floorplan script ``flow/floorplan_band.py`` sized the die from the
synthesized cells (2,948.5 um2) and the twelve macros (8,426.9 um2) at
48%, with no height floor, and its report reads:

.. code-block:: text

   cells 2948.5 um2, macros 8426.9 um2 (12)
   die 297.648 x 85.050 um, 25315.0 um2, aspect 3.500
   core 293.328 x 80.730 um at (2.160, 2.160), 299 rows
   utilization 48.04 %
   band from y 40.770 um, centre 132.480 to 165.168 um (32.688 um)
   pins 110 north at 1.056 um, 294 south at 0.912 um, on M5

The floorplan check of the placed layout passed (48.0%, 12 macros,
upright, no cell in a keep-out, 110 north and 294 south pins, 16 chains
of 386 to 387 flops). The width budget, the positions of the macros and
the pin spans are given in *Jarnsaxa BTB: Specification*, section 19.5,
and the floorplan in ``runs/btbc_floorplan.png``.

3 Routed trial of the band
==========================

The first layout was the trial of the band, with 8 um channels. Global
routing left no overflow on any layer, detailed routing ended with no
violation, and sign-off's DRC deck found no violation on its windows. The
global routes used 14.90% of the routing resources, with no overflow on
M2 to M7 (``reports/7_groute_usage.rpt``). By the router's own estimate
the busiest area lay in the centre, below the band at x = 130 to 132 um,
y = 41 to 43 um, not in a channel, and 3.6% of the die was estimated over
what detailed routing can fill, which detailed routing then completed
without a violation.

The signal wiring in each channel of the final layout is listed below
(``python3 scripts/channel_use.py build/btbc_1g/final.def``). Every pin
escapes on M4 into its channel and the wires turn to M5 there. The busiest
channel uses 117 of its 167 M5 tracks. The script fails on a layout
without a band (release 2.0's DEF: 0 channels).

.. code-block:: text

   channel                             width    M5 tracks   M5 um   M4 um
   bank 0 slot 0 | bank 0 slot 1        8.00    48 of  167     429     721
   bank 0 tag low | bank 0 tag high     8.00   117 of  167    1412     750
   bank 0 slot 2 | bank 0 slot 3        8.00   115 of  167    1565    1110
   bank 1 slot 3 | bank 1 slot 2        8.00   101 of  167     953     996
   bank 1 tag high | bank 1 tag low     8.00    81 of  167     631     646
   bank 1 slot 1 | bank 1 slot 0        8.00    59 of  167     544     604

The congestion maps ``runs/btbc_congestion.png`` (all layers) and
``runs/btbc_congestion_m4.png`` (M4) come from ``make congestion-pictures
LAYOUT_DIR=build/btbc_1g GRADE=c1g``. The picture tool keeps no global
routes of the layout, so it routes the placed netlist of the global
routing stage again on the flow's layers (0 overflow, 14.55% of the
resources), and its map is an image of that routing, not of the flow's.
Over a macro it reads full on M1 to M4, which the macro takes whole. The
channels read low, and the hot cells lie in the row of the strip just
below the band and in the middle of the strip. The band against the south
edge was therefore not tried.

4 Clock
=======

The tree builder leaves the macros off the register tree. The flow finds
a macro behind its own clock gate by the gate's output, which drives the
macro alone, puts the gate in the row below the macro's keep-out under
its clock pin, and feeds it as it fed the macro pins of release 2.0. The
six channels give six feed groups of two gates each.

The first layout kept the gates at ``ICGx1``. Each drives the macro's
clock pin at the top of the band, 43 um above the gate, and sign-off
found the twelve gated clocks at 0.368 to 0.394 ns of slew against the
0.32 ns limit. The slow gates also delayed the macro groups, so the
register root took 9 delay stages and the routed layout read 83.4 ps of
skew with derates at SS in the flow's report. The flow now sizes each
macro gate to ``ICGx4`` where it places it (``macro_gate_master``). The
root then takes 3 stages and the skew is within the limit at every
corner:

.. table:: Clock before and after the gate size

   =================================  ===============  ===============
   Figure                             ICGx1 (trial)    ICGx4 (final)
   =================================  ===============  ===============
   register root delay                9 stages         3 stages
   skew after the tree, SS            73.6 ps          78.3 ps
   skew, routed, SS (flow report)     83.4 ps          76.4 ps
   slew at the macro clock pins       0.368-0.394 ns   within 0.32 ns
   =================================  ===============  ===============

The routed skew of the final layout by the own check
(``make LAYOUT_DIR=build/btbc_1g GRADE=c1g clock-skew``) is 76.4 ps at SS,
57.1 ps at TT and 47.9 ps at FF. Its earliest sinks are the macros of
bank 1's outer channel (217.5 ps at SS against a register mean of
280.5 ps), whose chains route faster than the placement estimate that
tuned them, and the retune on global routes added one or two stages to
each group. The margin at SS is 3.6 ps.

5 Slew of the test nets
=======================

With ``ICGx4`` gates and a 10% slew margin in repair, sign-off still
found three pins over the limit, the test pins of two macro gates and the
inverter that drives one of them:

.. code-block:: text

   bank[1].bank.slot_memories[1].slot_memory.gate.gate/SE    0.320000    0.356750   -0.036750 (VIOLATED)
   rebuffer479/Y                           0.320000    0.346460   -0.026460 (VIOLATED)
   bank[1].bank.slot_memories[0].slot_memory.gate.gate/SE    0.320000    0.330145   -0.010145 (VIOLATED)

``scan_en`` is held at 0 by the functional constraints, so the flow's
timer gave its nets no slew and repair left them alone, while sign-off
times them in both modes. The derivative's settings now name ``scan_en``
(``repair_test_ports``), whose nets are repaired a second time with the
case lifted. The final layout has no electrical violation.

6 Timing
========

The worst slack of each path class at SS and hold at FF is listed below
for the trial, the layout with the larger gates and the final layout, from
``make timing-classes`` (the flow's timer with extracted parasitics), beside
release 2.0's final layout measured by the same script.

.. table:: Worst slack by class (ps)

   =================================  ===========  ==========  ==========  ==========  ==========
   Class                              Release 2.0  Trial       ICGx4       Final       Final,
                                      setup, SS    setup, SS   setup, SS   setup, SS   hold, FF
   =================================  ===========  ==========  ==========  ==========  ==========
   F1, macro to way select            127.0        101.3       122.1       109.2       170.2
   F2, next fetch to macro inputs     138.5        145.8       144.9       138.6       18.1
   F2, next fetch to macro gates      none         79.1        121.7       120.0       153.8
   in-flight ID                       58.5         74.5        89.3        88.0        51.3
   north inputs                       171.4        101.9       141.1       133.7       27.6
   north outputs                      259.4        235.7       228.0       237.7       35.3
   south inputs                       100.3        57.0        93.8        93.7        12.3
   south outputs                      132.8        162.6       157.3       145.1       51.0
   all paths                          58.5         57.0        89.3        88.0        9.2
   =================================  ===========  ==========  ==========  ==========  ==========

The late register clock of the trial (9 root stages) cost the south
inputs and the gate enables. With 3 stages every class keeps more than
88 ps. No path called for an RTL change. Sign-off gives +95.2 ps at SS, so
SS setup would just be met at about 905 ps, and +8.6 ps of hold at FF. No
SLVT cell was taken. Scan shift keeps +5604 ps of setup at SS in
sign-off, against +5650 ps in release 2.0.

Hold buffers, by the class of path they serve (``make hold-classes``), are
listed below. The macro inputs take 60 buffers, at most two on a pin,
because the macros clock up to 22.6 ps before the mean.

.. table:: Hold buffers by class

   ====================================  ================  ================
   Class                                 Release 2.0       Release 3.0
   ====================================  ================  ================
   Q to SI, across or within groups      101               30
   into or out of a macro                0                 60
   ports, func                           964               695
   ports, shift                          22                27
   register to register                  23                93
   total                                 1110 (97.9 um2)   905 (78.7 um2)
   ====================================  ================  ================

The hold-class report could not class two buffers at first, which sit in
front of gates that end no path (``_28383_/C1`` and ``_28362_/B``). It now
follows such a load through to the endpoint of its worst path.

7 Power and drop
================

The grid was planned for the power that sign-off computes, with the
gated macro clocks, and the trial's sign-off run gave 48.94 mW and a drop
of 2.23% on VDD and 1.04% on VSS at SS before the floorplan was frozen.
Sign-off cannot give the drop of a placed layout: a run with ``--only
power,ir`` on the derivative's placed DEF (own ``--out``) stopped on both
checks with ``extraction found no routed net``. The routed trial stands
in for it, and the item is listed in ``signoff/pending`` as a ``tool:``
row.
The final layout gives the figures below. Power is by group at SS on the
sign-off workload, against releases 2.1 and 1.4 (*Run record: releases
2.1 and 1.4*).

.. table:: Power at SS by group (mW)

   ===============  ===========  ===========  ===========  ===========
   Group            2.1, 1 GHz   3.0, 1 GHz   1.4, 850     3.0, 850
   ===============  ===========  ===========  ===========  ===========
   macros           50.74        45.77        43.27        39.07
   clock            0.98         1.12         0.84         0.96
   sequential       1.18         1.18         1.03         1.02
   combinational    0.91         0.85         0.80         0.75
   total            53.81        48.92        45.93        41.80
   leakage, in all  1.64         1.90         1.64         1.90
   ===============  ===========  ===========  ===========  ===========

The macros of release 3.0 draw 4.96 mW less at 1 GHz with two more
macros, because each is clocked only when read or written. On the
workload the macro clock pins toggle in 56.4 to 80.9% of the cycles,
66.3% on average (activity of the power check). The drop at SS is
2.23% on VDD and 1.04% on VSS at 1 GHz and 1.90% on VDD and 0.89% on VSS at 850 MHz.

8 Own checks
============

Every own check passed on the final layout of cb486ef:

.. table:: Own checks

   ======================================  ==========================================
   Check                                   Result
   ======================================  ==========================================
   floorplan check                         48.0% start, 12 macros, pins, chains
   feed points (``power-sources``)         16 VDD and 16 VSS points as committed
   strap shares                            M6 21.55%, M7 19.90%
   SLVT share                              0.0% of 21,532 standard cells
   GDS layers                              no shape on M8, M9, V7 or V8
   clock skew, routed                      76.4, 57.1, 47.9 ps at SS, TT, FF
   scan shift simulation                   16 chains, up to 387 flops, 0 faults;
                                           the damaged copy fails
   hold classes                            905 of 905 classed; the damaged copy
                                           fails
   bench with the bound checks             24 of 24 runs, 1.000 and 1.176 ns
   ======================================  ==========================================

Every proof and damaged run on the derivative's RTL passed in
``make mutant-proofs-3.0`` on 35b5d78 (6.0 min, four at a time), as listed
below. Each proof closes by k-induction, and each damaged copy ends in a
counterexample.

.. table:: Proofs on release 3.0's RTL

   ==============================  ===========================  ========================================
   Target                          Proof                        Damaged copies
   ==============================  ===========================  ========================================
   ``proof-split``                 proved in 1 s                high half written with the low half's
                                                                data, low write enable tied off, high
                                                                gate opened on writes only: each fails
                                                                at step 1
   ``proof-gated-read``            proved in 4 s                engine skipping its read, slot macros
                                                                enabled without the lookup, F1 reading
                                                                the other bank: steps 5 to 7
   ``proof-checkpoint``            proved, k = 3                room copy step 35, output copy step 9
   ``proof-bank``                  tags 143 s, slots 312 s      four copies fail at steps 11 to 23,
                                                                clean searches find none
   ``proof-bank-engine``           slots_design 110 s, engine   without the lemma the engine copy
                                   93 s                         fails (64 s)
   ==============================  ===========================  ========================================

9 Sign-off
==========

``signoff run signoff/btbc_1g.toml --record`` gave SIGNOFF PASS with 29
checks, and ``signoff run signoff/btbc.toml --record`` on the copy that
``make release-3.0`` made gave SIGNOFF PASS with 29 checks, with the
netlist, clock tree and ports held to the 1 GHz final netlist and no cell
added, removed or resized. The main figures are listed below and recorded
in ``runs/signoff.csv``.

.. table:: Sign-off of release 3.0 (final layout of cb486ef)

   ================================  ==================  ==================
   Figure                            1 GHz               850 MHz
   ================================  ==================  ==================
   setup, func, SS                   +95.2 ps            +271.2 ps
   hold, func, FF                    +8.6 ps             +8.6 ps
   setup, shift, SS                  +5604 ps            +5604 ps
   port registers off the mean       9.7 ps              9.7 ps
   power on the workload, SS         48.92 mW            41.80 mW
   drop, SS, VDD and VSS             2.23%, 1.04%        1.90%, 0.89%
   mutants, all and control          30/30, 19/20        30/30, 19/20
   lines and branches covered        353/353, 190/190    353/353, 190/190
   ================================  ==================  ==================

10 Checks seen to fail
======================

The checks added for the derivative were each run once on a bad input, as
listed below. All four damaged targets run in ``make signoff`` with the
derivative's release checks, and the bench one in CI.

.. table:: Damaged inputs

   ==================================  ==========================================  ==========================================
   Target                              Bad input                                   Result
   ==================================  ==========================================  ==========================================
   ``bench-bound-checks-3.0-damaged``  high tag macro written with the low half    ``+test=directed`` stopped by the one-hot
                                                                                   hit check (set 2 hits ways 0 and 2)
   ``floorplan-check-3.0-damaged``     release 2.0's placed layout against the     ``8 macros, not 12`` and ``utilization
                                       derivative's settings                       44.17 % under the 48.0 % start``
   ``power-sources-3.0-damaged``       feed points at the released offsets; a      the comparison differs (14 points a net
                                       feed list without VSS                       against 16); the list is refused
   ``scripts/channel_use.py``          release 2.0's final DEF                     ``FAIL, 0 channels, not 6``
   ==================================  ==========================================  ==========================================

11 Runs that went wrong
=======================

Twice a report target was called with the derivative's build folder and
without its sources (``make GRADE=c1g BUILD_DIR=build/btbc_1g timing-classes``),
and make rebuilt the folder's synthesis from the frozen RTL, whose
floorplan then stopped on ``Couldn't find a macro named
bank[0].bank.tag_memory.memory_low``. The second time an 850 MHz sign-off
run was reading the folder; it was stopped and run again after ``make
grade-3.0`` had rebuilt the same DEF. The derivative's ``grade.mk`` now
binds its build folder to its own sources.

12 Not run or open
==================

The congestion maps are from the picture tool's own routing. The channel
figures were read from the final layout, not from the trial. The worst
drop nodes were located, and their path to the feed points was not
traced. The skew margin at SS is 3.6 ps.
