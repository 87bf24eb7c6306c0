.. ------------------------------------------------------------------
.. 2026-12-22-power-recovery.rst  accesses, layout and sign-off of 3.1
.. ------------------------------------------------------------------

==================================
Run record: macro power recovery
==================================

1 Run
=====

Release 3.1 is release 3.0 with macro chip enables that leave a macro
unclocked for a discarded lookup read, a write that would not change its
row, and a slot read of another way in an update whose hit bit is set.
``make build/btbc31_1g/design.json`` copies the sources with the patches
of releases 1.1, 1.2, 2.0, 3.0 and ``eco/3.1/rtl.patch`` into
``build/btbc31_1g/src``, and the whole flow runs there with
``GRADE=c31g`` at 8 threads. The RTL patch of ce3a78c is the one laid out.
The final layout is that of af4371f (DEF sha256 84ed72cc..., GDS digest
7d34850a...), and its files were copied into ``build/btbc31`` for the
850 MHz grade.

2 Accesses before the change
============================

The access count (``tb/btb_access_count.sv``) is bound into the design
beside the locked testbench and counts each rising edge at the clock pin
of each macro, under the bank request that caused it. It reads the
requests at the bank's ports and the engine's state, never the macro
enables, so a changed enable shows up as an edge without a cause, which
fails the table. A write whose data equals the stored row is counted as
silent. The runs were made in the simulator at 1.000 ns:

.. code-block:: sh

   make access-table                                          # release 3.0, build/access/btbc_1g
   make access-table RTL_DIR=build/btbc31_1g/src/rtl          # release 3.1, build/access/btbc31_1g

The totals of the table are listed below. The table by macro and cause is
in *Jarnsaxa BTB: Specification*, section 20.2.

.. code-block:: text

   workload: 3855 cycles, 7.9629 accesses a cycle, 0 unexplained, 24 unknown in reset     (3.0)
   random: 12505 cycles, 6.2453 accesses a cycle, 0 unexplained, 24 unknown in reset      (3.0)
   workload: 3855 cycles, 6.6387 accesses a cycle, 0 unexplained, 24 unknown in reset     (3.1)
   random: 12505 cycles, 4.4236 accesses a cycle, 0 unexplained, 24 unknown in reset      (3.1)

On release 3.0's workload the tag macros were clocked in 80.5% of the
cycles, slot 0 in 67.2% and slots 1 to 3 in 56.6%, the figures of the
power check of release 3.0. The estimate from release 3.0's table was
1.341 accesses a cycle less on the workload (0.798 for discarded lookups,
0.542 for silent writes, 0 for way-directed reads) and 1.822 on the
random run. Release 3.1 measured 1.324 and 1.822 less. The 0.017 a cycle
still silent on the workload are 64 first writes of an allocation, which
the plan keeps, into slot 0 ways whose slot row the configuration walk
did not clear. Counts of the chip enables at each wrapper, made once by
hand, gave the same edges as the monitor apart from the two reset edges
of each macro. The first version of the monitor read a single tag write
bit and left 310 edges of release 3.1's random run without a cause; it
now reads the write request of each half.

3 RTL and synthesis
===================

The patch changes ``btb.sv``, ``btb_bank.sv``, ``btb_update.sv`` and
``sram_tag.sv``. Synthesis at 1000 ps gave 17,461 cells and 6,189
registers (17,049 and 6,189 in release 3.0), 2,994.9 um2 of cells. The
412 more cells make the new enables, among them the three 64-bit compares
of the silent-write check.

4 Layout
========

The floorplan script kept release 3.0's die and reported:

.. code-block:: text

   cells 2994.9 um2, macros 8426.9 um2 (12)
   die 297.648 x 85.050 um, 25315.0 um2, aspect 3.500
   core 293.328 x 80.730 um at (2.160, 2.160), 299 rows
   utilization 48.23 %

Given a start of 49% with the same die, the script stops (``make
floorplan-die-3.1-damaged``):

.. code-block:: text

   die_size 297.648 x 85.05 um starts at 48.23 %, under the 49.0 % target

The congestion map of the flow's own global route (``make congestion-map
BUILD_DIR=build/btbc31_1g GRADE=c31g``) counts each net once on every
global routing cell edge that its guides cross in the layer's direction,
against the tracks clear of macros and power shapes. Its demand per layer
is within 4% of the router's own table, and its capacity 4 to 15% above
the router's resource figure, because the router takes out tracks that
the map does not model. Its summary reads:

.. code-block:: text

   layer   capacity   demand  use %                   router  mean %  p99 %  max %  over 100%
   M4        615756   138173  22.44      139839/584046 23.94    23.6   75.0   91.7     0  0.0%
   M6        573326   151712  26.46      152676/552327 27.64    25.3   80.0  100.0     0  0.0%
   all      4000601   538341  13.46     541606/3725883 14.54    14.9   50.7   72.7     0  0.0%
   Router's tightest area (216.6, 47.9) (218.9, 50.2) um, 119% of what detailed routing can fill
     over bank 1 tag high: 35.1% here over all layers, above 92.7% of all windows

The router's tightest-area figure measures what detailed routing can fill
there, which the map does not reproduce. The map shows no cell over its
tracks, and the layout routed with no violation. The same map of release
3.0's layout gives a 99th percentile of 89% on M6 against 80% here. The
map is seen to fail on five damaged inputs (``make
congestion-map-damaged``).

5 Clock
=======

Release 3.0's routed latency report (``8_route_clock_tree.rpt`` and the
skew check's arrivals) names the extreme sinks at SS:

.. code-block:: text

   sink macro    217.459 251.879  bank[1].bank.slot_memories[0].slot_memory.memory/clk   (earliest)
   sink register 244.896 293.83   retire_stack.entry[23].return_address[2]$_DFF_P_/CLK  (latest)
   slow  register spread  22.7 ps (246.7 to 269.4)   macros against mean  -22.6 to -2.2 ps

The earliest sink ends the east macro feed, whose chain drives hops of
41 to 51 um. The latest are the gated return and retire stack entries
east of the centre, behind short wires. Wire capacitance on global routes
reads 20 to 35% above extraction (``clknet_0_clk`` 26.9 against 19.2 fF),
and the hop from a gate to its macro pin was estimated at 74.5 ps and
routed at 61.3 ps, so the long-wire chains arrived 9 to 10 ps early once
routed. After the tree the fast-corner guard held the macros 12 to 31 ps
before the mean at SS and added a third root stage for two groups that
were within 1 ps of it. The runs below tried the causes one by one on
release 3.0's RTL (4 threads, own skew check at SS, TT and FF).

.. table:: Clock runs on release 3.0's RTL

   ===  =====================================  ================  ================  ============  ================
   Run  Change                                 After the tree    Routed            Hold buffers  Setup, SS
   ===  =====================================  ================  ================  ============  ================
   A    release 3.0 rebuilt (byte for byte)    78.3, 52.0, 39.0  76.4, 57.1, 47.9  905           +88.0 ps
   B    fast guard at the mean, BUFx12f feeds  70.2, 45.5, 36.9  not routed        not counted   +52.1 ps, global
   D    retune on extracted wires alone        78.3, 52.0, 39.0  68.4, 48.7, 40.6  920           +93.9 ps
   E    B, retune and the best feed head size  60.5, 42.3, 35.6  67.0, 52.0, 46.3  1,076         +79.2 ps
   G    E with trunk cells left alone          60.5, 42.3, 35.6  61.2, 43.8, 37.1  1,078         +77.4 ps
   ===  =====================================  ================  ================  ============  ================

Run B had two root stages instead of three. Run E lost 7 ps of its gain because a trunk buffer that the retune resized
was routed again in another shape. A run between B and E (four versions)
showed that a macro gate driven by a weak cell over a long hop moves by
several ps after rerouting, so stages that drive more than 10 um keep a
``BUFx12f`` or larger. The settings of run G are those of
``flow/settings_c31g/cts.tcl``.

Release 3.1 was first laid out with release 3.0's clock settings: 70.2,
47.2 and 35.3 ps after the tree and 67.8, 51.4 and 42.9 ps routed, setup
+94.1 ps at SS and 45.34 mW in sign-off (``build/signoff/s31_try1``). With
the settings of run G the final layout gives:

.. code-block:: text

   FIGURE clock_skew_ss 58.2     (after the tree)
   FIGURE clock_skew_ss 57.5     (routed)
       ss: latest 267.5 ps at return_stack.checkpoint[14].saved_pointer[4]$_DFF_P_/CLK,
           earliest 210.0 ps at inflight.in_flight[2]$_DFF_P_/CLK
   slow  macros against mean       -11.7 to -1.7 ps (limit 0.0 ps)
   fast  macros against mean        -6.7 to -2.4 ps (limit 0.0 ps)
   slow  port registers off mean     8.2 ps (limit 50.0, 404 registers)

The hold buffers rose from 905 to 939, and those at macro inputs fell
from 60 to 7 (``make hold-classes``), as listed below by class.

.. table:: Hold buffers by class, all repair stages

   =====  =====  ======================================  ===========  ===========
   Class  Mode   Path                                    Release 3.0  Release 3.1
   =====  =====  ======================================  ===========  ===========
   a      shift  Q to SI across clock gating groups      14           14
   b      shift  Q to SI within one clock gating group   16           42
   c      func   into or out of a macro                  60           7
   d      func   from an input port or to an output      695          839
                 port
   d      shift  from scan_in or to scan_out             27           17
   e      func   register to register                    93           20
   all                                                   905          939
   =====  =====  ======================================  ===========  ===========

The port classes take 144 more buffers and the register-to-register
class 73 fewer. By stage, release 3.1's hold repair after the tree adds
659 port buffers (543 in release 3.0) and the repair at global route 174
(73), while the scripted ECO stage adds 14 buffers in all, against 141.
The register-to-register class follows the skew: the late spread of the
registers at FF is 16.4 ps, against 30.0 ps in release 3.0.

The port classes follow the clock of the port registers. The port budgets
count from the mean register clock arrival with a minimum input delay of
0, so a port register clocked after the mean needs that much more data
delay on each bit. ``make port-arrivals-3.1`` lists each input group's
registers against the mean, from the clock skew check's sink arrivals on
the final layouts of both releases, beside the group's port hold buffers
from ``make hold-classes`` (``flow/port_registers.tcl`` and
``scripts/port_arrivals.py``; ``make port-arrivals-3.1-damaged`` fails it
on a copy of the arrivals without one port register and on a hold report
with one line cut short). It was run after the release on the layouts of
a clean checkout of dcb7346, which ``make signoff`` had rebuilt byte for
byte. The groups that gained most are listed below, with the median early
arrival at FF less the mean of all 6,189 registers (136.4 ps in release
3.0, 126.1 ps in release 3.1).

.. table:: Port registers' clock at FF against the mean, and port hold buffers

   ===============  ===========  ===========  ============  ============
   Input group      3.0 median   3.1 median   3.0 buffers   3.1 buffers
   ===============  ===========  ===========  ============  ============
   update_target    -7.3 ps      -2.9 ps      43            105
   redirect_return  -2.4 ps      +2.1 ps      154           198
   update_pc        -3.7 ps      +0.3 ps      119           153
   redirect_target  -3.0 ps      +2.0 ps      161           187
   retire_return    -1.0 ps      +0.4 ps      170           140
   ===============  ===========  ===========  ============  ============

The south port registers stand 4.0 to 5.0 ps later against the mean at
FF in release 3.1 in the four groups that gained. Their 184 registers
took 166 more port buffers, more than the 144 added in all; the retire
return group, 1.4 ps later at its median, took 30 fewer, and the other
groups together 8 more. At FF the mean itself fell by 10.3 ps and these port registers' own
arrival by about 6 ps, so they now stand after the mean or nearer it.
Where in the tree that difference arises was not traced further. The
clock runs on release 3.0's RTL with the same clock settings also took
more hold buffers (1,078 in run G against 905), which points to the
clock settings rather than the RTL change; that is an inference from
those runs, not a separate run. In those runs the buffers added by the
new settings came from the hold repair at global route, mostly at the
return stack entries.

Releases 1.0, 2.0 and 3.0 rebuilt with the changed scripts in scratch
folders gave their released DEFs byte for byte.

6 Timing and power
==================

The classes of the final layout against release 3.0 are in *Jarnsaxa BTB:
Specification*, section 20.7. The worst gate-enable path is the slot row
compare of the silent-write check:

.. code-block:: text

   Startpoint: update.working_pc[1]$_DFFE_PP_
   Endpoint: bank[1].bank.slot_memories[2].slot_memory.gate.gate
     259.8  clock network delay (propagated)
     970.4  data arrival time
    1058.6  data required time
      88.2  slack (MET)

Both whole sign-off runs with ``--record`` on the final layout ended:

.. code-block:: text

   SIGNOFF PASS btbc_3_1_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=45.3 period_ns=1 setup_slack_ns=0.08223 hold_slack_ns=0.009401
   drop/VDD 2.0886 % (at most 3), 13.2 mV at bank[0].bank.slot_memories[1].slot_memory.memory (37.24, 61.968)
   SIGNOFF PASS btbc_3_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=38.718 period_ns=1.176 setup_slack_ns=0.25823 hold_slack_ns=0.009401
   drop/VDD 1.7835 % (at most 3), 11.2 mV at bank[0].bank.slot_memories[1].slot_memory.memory (37.24, 61.968)

.. table:: Power at SS on the workload

   ==========================  ==========  ==========  ==========  ==========
   Figure                      3.0, 1 GHz  3.1, 1 GHz  3.0, 850    3.1, 850
   ==========================  ==========  ==========  ==========  ==========
   total, mW                   48.92       45.30       41.80       38.72
   macros, mW                  45.77       42.19       39.07       36.03
   target, mW                              46.5                    39.7
   ==========================  ==========  ==========  ==========  ==========

The groups are given in the specification, section 20.8. The grid was
judged on routed layouts only: sign-off's power check is the final
netlist's power with extracted parasitics, and a placed DEF has no routed
net for it. The drop of release 3.1 is lower than release 3.0's on both
rails, because the macros draw less.

7 Verification
==============

The proofs of release 3.1 were run on its patched copy, each target on
its own, and the same targets on the released copies (``rtl``, releases
1.1, 1.2, 2.0, 1.3 and 3.0) before and after the harnesses changed. All
passed. Every proof closed by k-induction.

.. table:: Proofs on release 3.1

   ===============================  ==========================================  ========
   Target                           Result                                      Time
   ===============================  ==========================================  ========
   ``proof-ports``                  proved, depth 1 (Z3)                        170 s
   ``proof-ports-damaged``          5 of 5 copies fail, steps 3 to 8            111 s
   ``proof-ports-mutants``          24, 99a, 99b, 26a, 26b proved; the damaged  380 s
                                    mutant harness fails
   ``proof-measures``               proved                                      21 s
   ``proof-measures-damaged``       9 of 9 copies fail                          19 s
   ``proof-bank``                   proved (restated row invariants)            37 s
   ``proof-bank-damaged``           11 of 11 copies fail                        123 s
   ``proof-bank-engine``            proved                                      33 s
   ``proof-split``, ``-damaged``    proved; 4 of 4 copies fail                  1 s
   ``proof-gated-read``,            proved; 5 of 5 copies fail                  2 s, 6 s
   ``-damaged``
   ``proof-checkpoint``,            proved; the damaged copy fails              74 s, 95 s
   ``-damaged``
   ===============================  ==========================================  ========

The port proof first timed out on the Yices solver (base case 10 minutes,
induction past 15 minutes) and closes on Z3. A first rewrite of the
restated ``compare_rows`` made release 3.0's ``slots_design`` induction
time out at 900 s, so the earlier releases keep their own expression. The
mutant proofs needed two harness settings of their own: mutant 24 sets
``engine_compare`` in cycles whose compare nobody uses, so that register
is compared only where it is used, and mutant 26 needed the invariant
that the captured hit vector and way match the captured tag row in the
write cycle. The unmutated proof keeps its harness text.

The draws were made with their own output folders and four threads:

.. code-block:: sh

   signoff run signoff/btbc_3_1_1g.toml --only lock,design,bench,mutants,coverage --out build/signoff/draw31_default -j 4
   signoff run signoff/btbc_3_1_1g.toml --only lock,design,bench,mutants,coverage --seed 2 --out build/signoff/draw31_seed2 -j 4

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught      (default)
   control  90 % (at least 70), 18 of 20 caught
   all      96.667 % (at least 85), 29 of 30 caught      (--seed 2)
   control  100 % (at least 70), 20 of 20 caught
   lines    100 % (at least 90), 359 of 359 covered
   branches 100 % (at least 90), 200 of 200 covered

The survivors are 24, 26, 99 and 100 of the default draw and 23 of
``--seed 2``. The report does not name the loop index of 99 or the half of
26, so both are proved. Mutant 100 is the checkpoint mutant of earlier
releases and 23 the way-select mutant of the bank proof ``tags``. Mutant
26 drops a write only where the new half differs from the row read in
tag bit 28 alone, and no update makes such a half. The locked bench ran
every run of the design description with the bound checks compiled in at
1.000 and 1.176 ns (``make bench-bound-checks-3.1``, 24 of 24 passed).

8 Not checked or weak
=====================

- The port proof starts both copies from one power-up state with the
  engine idle. Power-up states that differ between the copies are not
  covered, and it holds ``scan_en`` at 0.
- The damaged runs of the port and gated-read proofs are bounded runs
  from the end of the walk after reset, which is argued to be reachable
  and not shown by a run.
- The measures proof assumes that the lookup reads at most one bank a
  cycle, as ``btb_lookup`` drives it. This is read from the RTL.
- The mutation of each survivor in the port proofs was written by hand from the
  draw's report, not taken from the draw's own netlist.
- The SS Liberty models of the two grades differ by 0.01 ps in one entry,
  a rounding of the model writer, and the rest of the views are the same
  files.
- The access table counts edges in simulation without cell delays, as
  the power check's own activity does, and prices them at 2.69 pJ a
  cycle; the power figures come from sign-off alone.
