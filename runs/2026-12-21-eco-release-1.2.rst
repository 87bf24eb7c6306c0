.. ------------------------------------------------------------------
.. 2026-12-21-eco-release-1.2.rst  metal-only ECO of release 1.2
.. ------------------------------------------------------------------

==============================
Run record: release 1.2 ECO
==============================

1 Run
=====

The tail-call disable (``eco/1.2/rtl.patch``, 77384ba) was put into the
layout of release 1.1 by rewiring its spare cells, with every cell in its
place and M5 to M7 and V4 to V6 unchanged. The layout was first built by
the stages of ``eco/1.2/eco.mk`` with 4 threads at commit 67498c6 from an
empty folder, on the release 1.1 layout (final DEF sha256 3931acbb...) and
the 1.2 RTL synthesised apart. ``make release-1.2`` now runs the same
stages on ``build/eco_1_1`` and on the patched copy synthesised in
``build/eco_1_2/synth``, and gives the same final DEF. The stages are
listed below.

.. table:: ECO stages

   ==============  ================================================  ============================
   Stage           Work                                              Output
   ==============  ================================================  ============================
   15_derive       changed endpoints of the start and new netlists   ``reports/15_derive.rpt``
                   (``flow/eco_patch.py``; its gate patch unused)
   16_map          spare cells taken and rewired by                  ``16_map.odb``, ``.def``,
                   ``eco/1.2/map.tcl``, cells compared before and    ``16_map_nets.txt``,
                   after, changed nets listed                        ``16_map_chains.txt``
   17_route        scratch session from the DEF: other nets held     ``17_scratch.def``
                   as special wiring, changed nets routed on M1 to
                   M4 to pins on their held upper wiring
   17_splice       new wiring of the changed nets spliced into the   ``17_route.def``
                   rewired DEF, their wiring above M4 kept
   18_final        DEF read back, views written, parasitics          ``final.odb``, ``final.def``,
                   extracted, timing and clock tree reported         ``final.v``, ``final.spef``
   19_chains,      chain trace against the new plan, GDS merge,      ``scan_chains.json``,
   19_gds          mask comparison                                   ``final.gds``
   ==============  ================================================  ============================

The fill of release 1.1 is kept as it is, since no cell moves. The final
DEF of a second build from an empty folder had the same sha256
(0c46dd47...).

2 Patch
=======

The derivation compared the release 1.1 netlist with the new one on 65,536
patterns and found 16 changed endpoints and one new register:

.. code-block:: text

   changed endpoints   16 (4 seen by support only)
       inflight.entry[0..2].stored_prediction[49..51]$_DFF_P_/D   (9)
       inflight.fetch_type[0..2]$_DFF_P_/D                        (3)
       lookup.f2_slot_pop[0..1]$_DFFE_PP_/D                       (2)
       lookup.f2_slot_push[0..1]$_DFFE_PP_/D                      (2)
   new registers       1
       update.tail_call_disable$_DFFE_PP_

The mapping script finds every net by register and pin name and checks
the structure it expects before it rewires. The new register is
D = hold ? Q : (~reset & target[4]), with the hold and load terms of the
release 1.1 conditional enable (the AO221 at its D) and the inverted
target bit at the B input of the OAI21 in front of ``working_target[4]``.
The push and pop bits lose their F1 valid input to
valid & ~(disable & type bit), with t0 for a pop and t2 for a push. The
type bit is read at the D of the slot's ``f2_slot_type`` register, which
equals it while F1 is valid. The prediction type is XORed with
jump = p0 & p2 & ~(p1 | push of the taken slot), which turns 5 into 2.
The spare cells used are listed below.

.. table:: Spare cells used

   ==============================  ==================  =====  ===============  ==========================================
   Function                        Spare cell          Group  Place (um)       Nets (inputs, output)
   ==============================  ==================  =====  ===============  ==========================================
   tail-call disable register      ``flop_0`` SDFHx1   g08    150.69, 18.77    ``tail_call_disable_next``,
                                                                               clknet_leaf_40_clk, net457, _00819_;
                                                                               ``tail_call_disable_n``
   disable, true polarity          ``inv_1``           g07    145.12, 16.88    ``tail_call_disable_n``;
                                                                               ``tail_call_disable``
   load value ~reset & target[4]   ``nor2_0``          g08    152.50, 16.88    _16032_ (reset), _16448_;
                                                                               ``tail_call_disable_loaded``
   next state                      ``ao22_0``          g08    150.96, 17.95    _16253_ (hold), disable, _16254_
                                                                               (load), loaded; ``tail_call_disable_next``
   slot 0 pop valid                ``aoi21_0``         g07    143.75, 17.41    disable, _11853_, net2339;
                                                                               ``slot0_pop_valid``
   slot 0 push valid               ``aoi21_0``         g08    151.52, 17.95    disable, _11867_, net2339;
                                                                               ``slot0_push_valid``
   slot 1 pop valid                ``aoi21_0``         g10    149.85, 44.41    disable, _11874_, net2339;
                                                                               ``slot1_pop_valid``
   slot 1 push valid               ``aoi21_0``         g09    139.59, 44.69    disable, _11888_, net2339;
                                                                               ``slot1_push_valid``
   push bit of the taken slot      ``ao22_0``          g10    148.96, 43.88    _07142_, _07577_, net725, _07576_;
                                                                               ``taken_slot_push``
   type is not 5                   ``nand2_1``         g17    160.97, 72.50    _12136_, _12138_;
                                                                               ``prediction_type_not_5``
   type 2 or pushed                ``or2_0``           g17    160.97, 72.22    _12137_, taken_slot_push;
                                                                               ``prediction_type_keep``
   tail call as jump               ``nor2_0``          g17    160.65, 72.22    not_5, keep; ``prediction_tail_as_jump``
   prediction type bit 0           ``xor2_0``          g17    159.14, 72.50    _12136_, jump; ``prediction_type_0``
   prediction type bit 1           ``xor2_0``          g11    144.23, 66.83    _12137_, jump; ``prediction_type_1``
   prediction type bit 2           ``xor2_0``          g18    167.13, 71.95    _12138_, jump; ``prediction_type_2``
   ==============================  ==================  =====  ===============  ==========================================

The 15 cells came from seven groups (g07 to g11, g17, g18), and 71
connections were made or broken, each listed in ``reports/16_map.rpt``.
Outside the spares, the F1 valid input of the four push and pop AO32s
moved to the new nets, the four loads of each prediction type bit (three
queue entries and the fetch output mux) moved behind its XOR, and the scan
input of ``retire_stack.entry[34].return_address[0]`` moved to the new
register's output. The register joined clock leaf net ``clknet_leaf_40_clk``
and chain 12 (386 flops, now 387), so the chains hold 386 and 387 flops.

The spares left are listed below by kind. Groups other than g07 to g11,
g17 and g18 are untouched.

.. table:: Spare cells left

   ======  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   Total   flop   xor2  ao22  aoi21  oai21  nand2  nor2  and2  or2  buf  inv
   ======  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   left    63     29    30    28     32     63     62    32    31   32   63
   of      64     32    32    32     32     64     64    32    32   32   64
   ======  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===

3 Routing and masks
===================

45 nets changed their pins: 15 new nets, 17 functional nets that gained or
lost a pin, the clock leaf, the scan enable and hop nets, and 10 spare tie
nets that lost pins.
In the scratch session the other 21,371 nets were held as special wiring.
The wiring of each changed net above M4, with the vias from M4 upwards,
was kept, and each connected group of it became a pin of the net on its M4
landings (24 groups). The router then routed the changed nets on M1 to M4
with no violation (1,061 um of new wiring, 9 s). The splice took 2,694 new
routing statements and kept 124.

The routed shapes of the two DEFs and the merged shapes of the two GDS
files were compared per layer (``make eco-1.2-masks``). The figures are
listed below; a via is counted on its cut layer and on both metal layers.

.. table:: Shapes changed per layer

   =====  =========  ===========  ================  ====
   Layer  DEF added  DEF removed  GDS XOR polygons  Held
   =====  =========  ===========  ================  ====
   M1     197        175          27
   V1     170        175          345
   M2     1,119      772          479
   V2     496        271          767
   M3     1,372      628          522
   V3     355        87           442
   M4     608        176          216
   V4     0          0            0                 yes
   M5     0          0            0                 yes
   V5     0          0            0                 yes
   M6     0          0            0                 yes
   V6     0          0            0                 yes
   M7     0          0            0                 yes
   =====  =========  ===========  ================  ====

A release 1.2 die therefore changes the masks of M1 to M4 and V1 to V3
only. ``make eco-1.2-masks-damaged`` shows the comparison failing on a
copy of the final DEF with one M5 wire moved by 36 nm
(``FAIL M5: 1 shapes added and 1 removed on a held layer``).

4 Timing
========

The worst paths of the flow's timer on the extracted layout, before and
after the fix, are listed below.

.. table:: Worst slack before and after (ps)

   ===========================  ===========  ===========  ===================
   Figure                       Release 1.1  Release 1.2  Timer
   ===========================  ===========  ===========  ===================
   setup, func, SS              +144.2       +144.1       sign-off
   hold, func, FF               +8.9         +8.9         sign-off
   setup, slow corner           132.4        132.3        flow, extracted
   hold, slow corner            27.0         27.0         flow, extracted
   setup, fast corner           392.2        392.2        flow, extracted
   hold, fast corner            9.3          9.3          flow, extracted
   setup through the spares     (none)       133.7        flow, extracted
   hold through the spares      (none)       37.8         flow, extracted
   ===========================  ===========  ===========  ===================

For sign-off and for the flow's timer alike, the worst setup path runs
from ``inflight.in_flight[4]`` to ``inflight.next_id[3]`` in both
releases, and the worst hold path is the scan hop from
``return_stack.entry[21].return_address[11]`` to ``[44]``.
The worst path through the spares ends at ``lookup.f2_slot_pop[1]``, whose
slack fell from 242.9 to 133.7 ps: slot 1's type bit is read at y = 14 um
and its pop gate stands at y = 42 um. The next-fetch select is kept off the
patch: the F1 address registers and the macro address pins lost at most
2.5 ps. Of 383 endpoints that lost more than 5 ps, the queue entries' type
bits lost most (830 to 568 ps), and 308 return stack entries lost up to
14.9 ps through the rerouted push bits. No hold endpoint lost more than
0.8 ps, and hold repair added no buffer (``make eco-1.2-hold-classes``:
953 hold buffers, none in the fix).

5 Checks
========

The sign-off runs and the own checks on the final layout are listed below.

.. table:: Checks run

   ============================================  ===========================================================
   Command                                       Result
   ============================================  ===========================================================
   ``--only frozen,equiv,rtl,goals``             equiv, rtl and frozen PASS (13 of 13, layers M5 to M7 and V4
   (``--out build/signoff/m12-logic``)           to V6 with 0 changes, one clock tree change excepted); own
                                                 goals pass: cells added, removed, resized, moved 0,
                                                 nets rerouted 45 (at most 45); goals ERROR on the four
                                                 locked goals whose figures only bench and size measure
   ``--only routing,antenna,placement``          routing PASS (6 of 6), placement PASS (4 of 4), antenna N/A
   ``--only slack,electrical,clocks``            slack PASS (36 of 36; setup +144.1 ps at SS, hold +8.9 ps at
                                                 FF), electrical PASS (13 of 13), clocks PASS (10 of 10)
   ``--only drc,lvs``                            drc PASS (3 of 3, on 56 of 279 windows), lvs PASS (7 of 7,
                                                 metal and vias traced to the cells' pins)
   ``make scan-shift L=build/eco_1_2``           PASS, 16 chains of 386 and 387 flops, 63 tied spares left out
   ``make clock-skew L=build/eco_1_2``           PASS, 70.0, 51.9 and 42.2 ps at SS, TT and FF, 6,189 register
                                                 sinks (the joined flop among them), 63 tied spares left out
   ``make eco-1.2-hold-classes``                 953 hold buffers, all classified, none added by the fix
   ``make gds-layers L=build/eco_1_2``           PASS, no shape on M8, M9, V7 or V8
   ``make eco-1.2-equiv``                        the rewired netlist equivalent to the 1.2 RTL
   ``make eco-1.2-spares-damaged``               chain trace, scan shift and clock skew each fail on a spare
                                                 flop with its clock untied
   ============================================  ===========================================================

6 Run times
===========

The stage times of the build from an empty folder on 4 threads are listed
below.

.. table:: Run time of each stage (s)

   ===========================  ====
   Stage                        s
   ===========================  ====
   derivation                   25
   mapping                      2
   scratch routing              9
   splice                       4
   final views and timing       9
   GDS                          5
   chain trace                  0
   mask comparison              about 135
   ===========================  ====

7 Runs that failed
==================

The runs below failed or were replaced, and each changed the fix or a check.

.. table:: Failed runs

   ================================  ==================================================  ==================================
   Run                               Failure                                             Change
   ================================  ==================================================  ==================================
   first chain trace                 ``FAIL 6189 of 6188 scan flops are on a chain``:    the trace, scan shift and clock
                                     the joined spare flop was left out by name          skew checks leave out only spares
                                                                                         whose clock is tied
   first mapping, timing             slot-taken slack 156.9 to 112.2 ps: the push and    the gates read the type bits at
                                     pop gates loaded the late F1 slot-type nets         the type registers' D instead
   second mapping, timing            the push select stood 33 um from the taken bit's    the select stands beside the cells
                                     driver, and paths through the branch offset lost    that read both push bits
                                     up to 68.7 ps
   first spare damaged copy          the clock skew check read a data arrival at a       the damaged copy leaves the clock
                                     spare clock moved onto a data net, and failed       open
                                     on skew instead
   first ``m12-logic``               stopped: the layout was rebuilt under it            run again on the final layout
   ================================  ==================================================  ==================================

8 Not run or open
=================

These runs were restricted to the checks named above. The whole sign-off
run of ``signoff/btb_1_2.toml`` was made afterwards, on the same final DEF
built by ``make release-1.2`` at b286d99, with the bench, model and cases
of ``eco/1.2/bench.patch``. It gave SIGNOFF PASS with 29 checks, and its
figures were recorded; the release run repeated it (*Run record: release
1.2 run*). The DRC ran on the 56 windows of 279 that sign-off draws, and
two more draws passed there too. The router reported no violation on the
changed nets in the scratch session, where every held shape was an
obstacle, and LVS traced every net of the GDS. The scan hop to chain 12 is
42 um long, because the shortest chains lie away from the register.
