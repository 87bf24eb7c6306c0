.. ------------------------------------------------------------------
.. release.rst  what each release of btb holds
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Release Notes
=======================================

1 Release 1.2
=============

Release 1.2 adds the tail-call disable, configuration field
``update_target[4]`` with a reset value of 0 (*Jarnsaxa BTB: Interface*,
section 6.4). With the field at 1, a tail-call slot predicted taken is
predicted as a jump to its slot target, reported with ``fetch_type`` 2,
and leaves the speculative stack alone. Packets written for release 1.1
carry 0 in bit 4 and keep tail calls predicted. The RTL change is the
patch ``eco/1.2/rtl.patch`` (commit 77384ba) on the RTL of release 1.1.
Release 1.2 is commit b751abd, and its release run from a clean checkout
passed (*Run record: release 1.2 run*).

The layout is a metal-only ECO on the layout of release 1.1, made by the
scripted stages of ``make release-1.2`` (section 4). No cell is added,
removed, moved or resized, fill and tie cells included, and the logic is
built from 15 spare cells of release 1.1. The masks that a die of release
1.2 changes against release 1.1 are listed below with their shape counts
(*Run record: release 1.2 ECO*). M5, M6, M7 and the vias V4, V5 and V6 are
unchanged, in the DEF and in the GDS.

.. table:: Masks of release 1.2 against release 1.1

   =====  ===========  =============  ================
   Mask   DEF shapes   DEF shapes     GDS XOR polygons
          added        removed
   =====  ===========  =============  ================
   M1     197          175            27
   V1     170          175            345
   M2     1,119        772            479
   V2     496          271            767
   M3     1,372        628            522
   V3     355          87             442
   M4     608          176            216
   V4     0            0              0
   M5     0            0              0
   V5     0            0              0
   M6     0            0              0
   V6     0            0              0
   M7     0            0              0
   =====  ===========  =============  ================

The spare cells used are listed below by group. The new register is
``spare_g08_flop_0``, joined to the clock leaf net ``clknet_leaf_40_clk``
and to scan chain 12, which now holds 387 flops.

.. table:: Spare cells used by release 1.2

   =====  ==================  =====================================================
   Group  Place (um)          Cells used
   =====  ==================  =====================================================
   g07    143.8, 16.9         ``inv_1`` (disable, true polarity), ``aoi21_0`` (slot
                              0 pop)
   g08    151.8, 17.1         ``flop_0`` (register), ``nor2_0`` (load value),
                              ``ao22_0`` (next state), ``aoi21_0`` (slot 0 push)
   g09    138.9, 44.7         ``aoi21_0`` (slot 1 push)
   g10    149.3, 43.7         ``aoi21_0`` (slot 1 pop), ``ao22_0`` (push bit of the
                              taken slot)
   g11    145.0, 66.8         ``xor2_0`` (type bit 1)
   g17    160.0, 72.4         ``nand2_1``, ``or2_0``, ``nor2_0`` (tail call as jump),
                              ``xor2_0`` (type bit 0)
   g18    168.1, 72.4         ``xor2_0`` (type bit 2)
   =====  ==================  =====================================================

529 spare cells are left. The 25 groups not named above are whole, and
the spares left by kind are listed below. The places of all 32 groups are
given in *Jarnsaxa BTB: Integration Notes*, section 8.

.. table:: Spare cells left after release 1.2

   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   Count  flop   xor2  ao22  aoi21  oai21  nand2  nor2  and2  or2  buf  inv
   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   left   63     29    30    28     32     63     62    32    31   32   63
   of     64     32    32    32     32     64     64    32    32   32   64
   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===

The figures of the ECO are listed below.

.. table:: ECO of release 1.2

   ===================================  ==============================================
   Item                                 Figure
   ===================================  ==============================================
   registers changed                    16 endpoints (push and pop bits of both
                                        slots, reported type into the queue and the
                                        fetch outputs), 1 added (``tail_call_disable``)
   cells added, removed, moved,         0
   resized
   spare cells used                     15 in 7 groups
   connections made or broken           71
   nets routed again                    45, on M1 to M4
   setup slack, func, SS                +144.1 ps (release 1.1: +144.2 ps)
   hold slack, func, FF                 +8.9 ps (release 1.1: +8.9 ps)
   ===================================  ==============================================

The whole sign-off run with ``signoff/btb_1_2.toml`` gives SIGNOFF PASS in
func and shift mode at SS, TT and FF, with ``[frozen]`` holding the base
layers, placement, pins, pin order, outline, clock tree and the masks M5 to
M7 and V4 to V6 to the layout of release 1.1. The joined spare flop is the
only exception. The bench of release 1.2 passes its twelve runs there, with
all lines and branches covered and 30 of 30 and 19 of 20 mutants caught.
The hand-off views of release 1.2 replace those of release 1.1 one for one
(*Jarnsaxa BTB: Integration Notes*, section 2).

2 Release 1.1
=============

Release 1.1 adds the conditional-branch enable, configuration field
``update_target[3]`` with a reset value of 1 (*Jarnsaxa BTB: Interface*,
section 6.4). Firmware clears it as a workaround for core errata, and every
conditional slot is then predicted not taken whatever its counter. With the
field at 1 the block behaves as release 1.0. The change is the only RTL
change after freeze (commit 5d776b3).

The release commit is named in the README and in *Run record: release 1.1
run*. Its layout is an ECO on the layout of release 1.0, made by the
scripted stages of ``make release-1.1`` (section 4). Every cell of
release 1.0 keeps its place, and the pins, their order, the outline and the
clock tree are unchanged. The patch was derived from the resynthesised RTL
and only the nets whose pins changed were routed again. The figures of the
ECO are listed below (*Run record: release 1.1 ECO*).

.. table:: ECO of release 1.1

   ===================================  ==============================================
   Item                                 Figure
   ===================================  ==============================================
   registers changed                    2 (``f2_slot_taken[1:0]``), 1 added
                                        (``conditional_enable``, on scan chain 11)
   patch cells added                    33: 25 gates, the new register and 7
                                        buffers in front of released registers
   released cells removed               18, left without a load by the patch
   released cells moved or resized      0
   spare cells added                    544 in 32 groups
   nets routed again                    257
   setup slack, func, SS                +144.2 ps (release 1.0: +144.2 ps)
   hold slack, func, FF                 +8.9 ps (release 1.0: +8.9 ps)
   ===================================  ==============================================

The whole sign-off run gives SIGNOFF PASS in func and shift mode at SS, TT
and FF, with ``[frozen]`` holding placement, pins, pin order, outline and
clock tree to the released DEF. The new register, the spare flops and the
removed cells are the only exceptions, each named with its reason. From a
clean checkout of the release commit, ``make signoff``, ``make handoff`` and
the sign-off command's release run passed (*Run record: release 1.1 run*).

The hand-off views of release 1.1 replace those of release 1.0 one for one.
The stand-alone constraints are now one file per mode and corner, each no
kinder than sign-off at its corner (*Jarnsaxa BTB: Integration Notes*,
section 2.2). The spare groups are described in section 8 of the same notes.

3 Release 1.0
=============

Release 1.0 is commit af43d81, the routed ``btb`` block at ``RAS_DEPTH`` 40,
closed flat on the ASAP7 kit with M8, M9, V7 and V8 removed, at 850 MHz.
Its layout passed the whole sign-off run in func and shift mode at SS, TT
and FF (*Run record: sign-off with the frozen outline*). From a clean
checkout of af43d81, ``make signoff``, ``make handoff`` and the sign-off
command's release run passed (*Run record: release 1.0 run*).

Release 1.0 is the frozen design. Its RTL, model, testbench and cases are
the files in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` of the checkout,
and ``make release-1.0`` rebuilds its layout from them (section 4). Bench
cases added after the release that pass on its RTL are kept there.

4 How each release is built
===========================

The frozen design's RTL and flow scripts are never changed for a later
release. Each ECO release keeps its RTL and bench changes as patches in
``eco/RELEASE/`` and its own stages in ``eco/RELEASE/eco.mk``. make applies
the patches of every release up to that one, in order, to a copy of the
frozen ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` in
``build/eco_RELEASE/src``, and the ECO's stages start from the layout of
the release below it. The release targets and what each one checks are
listed below.

.. table:: Release targets

   ======================  ====================  ==========================================
   Target                  Layout                Check
   ======================  ====================  ==========================================
   ``make release-1.0``    ``build/btb/``        full flow on the frozen files, final DEF
                                                 sha256 4786e59b...
   ``make release-1.1``    ``build/eco_1_1/``    patched copy synthesised, ECO stages on
                                                 ``build/btb/``, final DEF sha256 3931acbb...
   ``make release-1.2``    ``build/eco_1_2/``    patched copy synthesised, metal-only stages
                                                 on ``build/eco_1_1/``, final DEF sha256
                                                 0c46dd47..., masks compared
   ``make final``          newest release        the newest release's target (1.2)
   ======================  ====================  ==========================================

The layouts are built with 8 threads, since the router's result depends on
the thread count. The patches are listed below.

.. table:: Patches of the ECO releases

   ========================  ===========================================================
   Patch                     Change
   ========================  ===========================================================
   ``eco/1.1/rtl.patch``     conditional-branch enable register in the update engine
                             and its gate on the F1 slot-taken bits
   ``eco/1.1/bench.patch``   enable in the reference model and the bench model, bit 3
                             in every packet that means all enables on, the directed
                             cases, the ``conditional`` and ``enable_edge`` runs
   ``eco/1.2/rtl.patch``     tail-call disable register in the update engine, its
                             clear of the F1 push and pop bits and the jump type at F2
   ``eco/1.2/bench.patch``   disable in the reference model and every lookup check,
                             bit 4 drawn in random packets, directed cases and the
                             ``tailcall`` run
   ========================  ===========================================================

Each release has its own sign-off configuration, ``signoff/btb.toml`` for
release 1.0, ``signoff/btb_1_1.toml`` for release 1.1 and
``signoff/btb_1_2.toml`` for release 1.2, with the same limits. The ECO's configuration holds the ``[frozen]`` table against the
layout of release 1.0 and the planned bounds of the ECO as goals on the
``frozen`` check's figures, listed below with the figures of the release
1.1 ECO (*Run record: release 1.1 ECO*).

.. table:: Planned ECO bounds of release 1.1

   ====================  ============  ==========
   Figure                Bound         Measured
   ====================  ============  ==========
   ``cells_moved``       0             0
   ``cells_resized``     0             0
   ``cells_added``       at most 600   577
   ``cells_removed``     at most 20    18
   ``nets_rerouted``     at most 300   257
   ====================  ============  ==========

The configuration of release 1.2 holds its layout to that of release 1.1
with ``[frozen]`` keeping base layers, placement, pins, pin order, outline
and clock tree, and the masks M5 to M7 and V4 to V6. Its planned bounds
are no cell added, removed, resized or moved, and at most 45 nets routed
again, the nets whose pins the mapping changes.

``make signoff`` builds every release and runs each configuration, with
the project's own checks on each layout.

5 Contents
==========

A release holds the RTL, the testbench and reference model, the
constraints of both modes, the layout flow from synthesis to GDS with its
settings, the ECO stages, the sign-off configuration, the project's own
checks, the documents and the run records. Every view is rebuilt from these
files and the installed tools. The views handed to chip integration are
listed below with the check that each passed.

.. table:: Views and their checks

   ================================  ===========================================================
   View                              Checked by
   ================================  ===========================================================
   GDS                               sign-off DRC, LVS and routing checks on the same layout;
                                     own check of no shape on M8, M9, V7 or V8
   LEF abstract (M1 to M7)           hand-off check: size equal to the die, pins equal to the
                                     netlist's ports on M5 on their edges, obstructions on M1
                                     to M7 and no layer above
   Liberty model per corner          hand-off check: operating conditions, every port, setup
                                     and hold on every registered input, clock-to-output on
                                     every output, agreement with a model written from the
                                     shift constraints, insertion and delays falling from SS
                                     to FF
   netlist                           sign-off gate-level bench and equivalence on the routed
                                     netlist; own proof of the patched netlist against the
                                     RTL; own scan shift simulation through 16 chains
   SPEF per corner                   hand-off check: every net and port, no layer above M7
   SDC of each mode and corner       hand-off check: no source line, no undefined command or
                                     variable, clock, mode, derates and every port's delays;
                                     each port slack no kinder than the committed
                                     constraints' at the same corner
   stack-derivation script           stack test against the installed kit
   ================================  ===========================================================

6 Open items
============

The starting utilization is 44.2% against 48%, because the core cannot be
lower than the upright tag macros. It is listed in ``signoff/pending``. The
``enable_edge`` bench run is listed there too: it asserts the previous
enables for the lookup that starts one cycle after a configuration packet,
which the interface leaves open and which the RTL, like release 1.0, does
not give in every case.

The static IR drop on VSS of releases 1.0, 1.1 and 1.2 is 3.02% (19.0 mV of
0.63 V) at SS, 0.02 points over the 3% limit, and it is listed in
``signoff/pending`` for each of them. At SS the block draws 45.85 to
45.87 mW on the workload and VDD drops by 2.84%. The sign-off runs of these
releases took power and drop at the typical corner (46.08 to 46.09 mW, VDD
2.30%, VSS 2.45%), and the limits locked since take them at SS, the corner
of the targets. A wider grid would change masks of the 850 MHz line, so the
fix is left to a later release (*Run record: power and drop at SS*). The
figures are estimates, as the macros' power is. The other known limits are
listed in the README with their figures.
