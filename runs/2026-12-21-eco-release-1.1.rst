.. ------------------------------------------------------------------
.. 2026-12-21-eco-release-1.1.rst  functional ECO of release 1.1
.. ------------------------------------------------------------------

==============================
Run record: release 1.1 ECO
==============================

1 Run
=====

The conditional-branch enable (RTL of 5d776b3) was put into the layout of
release 1.0 as a functional ECO by ``make final THREADS=8`` at commit
82d24f0. The stages and
their inputs are listed below.

.. table:: ECO stages

   ===============  ============================================  =============================
   Stage            Work                                          Output
   ===============  ============================================  =============================
   release-1.0      files of af43d81 copied, their own flow run,  ``build/release-1.0/``
                    final DEF compared with the released sha256
   synth            the changed RTL synthesised as before         ``build/btb/synth.v``
   11_derive        patch derived from the released and the new   ``build/eco/11_patch.tcl``
                    netlist (``flow/eco_patch.py``)
   11_patch         patch added with released cells locked,       ``build/eco/11_patch.odb``
                    register joined to a chain, incremental
                    global route
   12_spares        spare groups placed, released cells locked    ``build/eco/12_spares.odb``
   13_route         detailed route of the nets without wires,     ``build/eco/final.odb``
                    patch paths held to the repair margins, fill
   14_chains,       chain trace, GDS merge                        ``build/eco/final.gds``
   15_gds
   ===============  ============================================  =============================

The released final DEF rebuilt by ``make release-1.0`` matched the recorded
sha256 4786e59b... The ECO's final DEF was written twice from an empty
``build/eco`` with the same sha256, before the isolating buffers of section
3 were added. The layout was then judged by the whole sign-off run with
``--record`` (SIGNOFF PASS, 29 checks) and by every own check of ``make
signoff``, all of which passed: the patched netlist's proof, the frozen
exceptions and their damaged copy, the route stage's margin stop, the
hand-off views (644 items, 26 planted faults named), GDS layers, scan shift
through 16 chains, clock skew (70.0, 51.9 and 42.2 ps at SS, TT and FF),
hold classes (953 hold buffers, none added by the ECO), reset, strap and
SLVT share and the floorplan check.

2 Patch
=======

The derivation simulates both netlists on 32,768 random patterns at seven
densities of ones, and on as many again around the patterns where an
endpoint that may have changed takes its rarer value. It reuses an old net
wherever a net of the new netlist has the same values and the same leaves
(registers, macro outputs and ports, matched by name), and copies a gate of
the new netlist only where no such net exists. Random values alone did not
show the two changed registers: a conditional slot that the enable
suppresses needs a hit, a taken counter and the enable at 0 together.
Endpoints whose logic reads a new register are therefore taken as changed
as well. A first patch removed a cell whose output the patch itself read;
the equivalence run stopped on the undriven net, and old cells that feed the
patch are now kept.

.. code-block:: text

   changed endpoints   2 (2 seen by support only)
       lookup.f2_slot_taken[0]$_DFFE_PP_/D
       lookup.f2_slot_taken[1]$_DFFE_PP_/D
   new registers       1
       update.conditional_enable$_DFFE_PP_ (clock, scan enable and place of update.walk_set[0]$_DFFE_PP_)
   cells added         25
   cells swept         18

The patch stage added the 25 gates and the register (an ``SDFHx1``), which
joined chain 11 (386 flops) before ``retire_stack.entry[4].return_address[28]``,
so the chains hold 386 and 387 flops. The patched netlist was proved equal to
the RTL by the equivalence checker (``make eco-equiv``) and by sign-off's
``equiv`` and ``rtl`` checks.

3 Timing
========

With the patch alone, sign-off read the worst setup path of the block on a
new path, from ``lookup.f1_address[3]`` to ``lookup.f1_address[44]``, at
+136.9 ps against +144.2 ps for release 1.0. The flow's timer read that
path at +151.5 ps in release 1.0 and +128.5 ps after the patch, because
the clock-to-output of ``f1_address[3]`` had grown from 78.9 to 98.4 ps:
two patch gates read its output and lengthened the net. Every released
register that the patch reads now drives the patch cells through a
``BUFx2`` of its own (seven buffers), and the flow's worst setup returned
to 132.6 ps.

.. table:: Worst slack before and after (ps)

   ===========================  ===========  ===========  ==================
   Figure                       Release 1.0  Release 1.1  Timer
   ===========================  ===========  ===========  ==================
   setup, func, SS              +144.2       +144.2       sign-off
   hold, func, FF               +8.9         +8.9         sign-off
   setup, slow corner           132.4        132.6        flow, extracted
   hold, fast corner            9.3          9.3          flow, extracted
   setup through the patch      (none)       157.8        flow, extracted
   hold through the patch       (none)       15.3         flow, extracted
   ===========================  ===========  ===========  ==================

The worst setup path of release 1.0 runs from ``inflight.in_flight[4]`` to
``inflight.next_id[3]``, and that of release 1.1 runs there as well, at +144.2 ps. The worst
hold path is the same in both, the scan hop from
``return_stack.entry[21].return_address[11]`` to ``[44]``. No patch path
missed the repair margins of 5 ps (setup) and 2 ps (hold), so no repair
was run. ``make eco-route-margin-damaged`` shows the route stage stopping
when the setup margin is raised to 1000 ps.

4 Changes to the layout
=======================

Sign-off's ``frozen`` check compared the final layout with the released
DEF. Its figures are listed below, with the flow's own counts.

.. table:: ECO figures

   ====================================  ===========  ========================================
   Figure                                Value        Source
   ====================================  ===========  ========================================
   cells added                           577          sign-off; 33 patch cells (25 gates, the
                                                      register, 7 buffers) and 544 spares
   cells removed                         18           sign-off; the old slot-taken logic
   cells resized                         0            sign-off
   cells moved                           0            sign-off; the patch and spare stages
                                                      also compare every released place
   nets routed again                     257          sign-off; the flow counts 232 nets whose
                                                      wire differs, 165 of them without a wire
                                                      before detailed routing
   placement, pins, pin order, outline,  0 changes    sign-off, with 83 changes excepted
   clock tree
   ====================================  ===========  ========================================

The exceptions are the new register (a new clock sink), the 64 spare flops
by one pattern and the 18 removed cells, with one reason that names each
kind. ``make eco-except`` holds the list to the derivation and spare
reports, and fails on a copy with one name taken out.

5 Run times
===========

The stage times of the ECO, from an empty ``build/eco`` on 8 threads, are
listed beside those of the full flow that rebuilt release 1.0 on the same
machine.

.. table:: Run time of each stage (s)

   ===========================  ====  ===========================  ====
   Full flow (release 1.0)      s     ECO (release 1.1)            s
   ===========================  ====  ===========================  ====
   synthesis                    6     synthesis of the new RTL     6
   floorplan, grid, scan swap   3     patch derivation             17
   global placement, stitch     11    patch and placement          2
   detailed placement           2     spare groups                 1
   clock tree and repair        22    detailed route and fill      8
   global route                 12    chain trace                  1
   detailed route               14    GDS                          5
   repair and fill              12
   GDS, chain trace             9
   total                        91    total                        40
   ===========================  ====  ===========================  ====

6 Runs that failed
==================

The runs below failed and each changed the flow or the configuration. All
were made on the ECO layout before the isolating buffers, with the output
folder named.

.. table:: Failed runs

   ==========================  ==================================================  ==============================
   Run (``--out``)             Failure                                             Change
   ==========================  ==================================================  ==============================
   ``eco1``, frozen            the start database could not be read by the         ``[frozen]`` starts from the
                               sign-off tools (newer schema)                       released DEF
   ``eco2``, frozen            18 released cells removed, not excepted             the removed cells listed
   ``eco-full1``, whole run    bench, coverage, mutants, gatesim and power         the bench's packets carry
                               failed: release 1.0's bench packets leave           bit 3 (*Run record:
                               bit 3 at 0; every layout check passed, setup        conditional-branch enable in
                               +136.9 ps on ``f1_address[3]`` to ``[44]``          the testbench*); section 3
   ``eco-spares1``, frozen     the 64 spare flops counted as clock tree            spare flops excepted by one
                               changes                                             pattern
   ``make scan-shift``         the spare flops counted as unchained scan flops     own checks leave spares out
   ==========================  ==================================================  ==============================

The report lines were:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 84 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   FAIL  frozen       5 of 6 items passed, 114 s
           fail placement: 18 changes: _20048_ (removed), _20078_ (removed), _20079_ (removed), ...
   FAIL  bench        9 of 13 items passed, 943 s
           fail run/test=workload: BENCH FAIL, after: ERROR edge 2589 (3044000): prediction id 28 ...
           differs from the model: [taken 1 end 6 type 1 next 0000000102e0 hit 1 way 0]
   FAIL  frozen       5 of 6 items passed, 193 s
           fail clock_tree: 64 changes: spare_g00_flop_0 (added), spare_g00_flop_1 (added), ...
   FAIL scan shift of build/eco/final.v
       the chain file holds 6188 flops, the netlist 6252 scan flops

7 Not run or open
=================

The derivation's matching of nets by values is checked only by the
equivalence proofs that follow it, which passed. The spare cells were
placed but no metal-only fix was tried with them. The ECO's DRC ran on the
56 of 279 windows that sign-off draws, so not every patch cell and spare
group was under the deck.
