.. ------------------------------------------------------------------
.. release.rst  what each release of btb holds
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Release Notes
=======================================

1 Release 1.1
=============

Release 1.1 adds the conditional-branch enable, configuration field
``update_target[3]`` with a reset value of 1 (*Jarnsaxa BTB: Interface*,
section 6.4). Firmware clears it as a workaround for core errata, and every
conditional slot is then predicted not taken whatever its counter. With the
field at 1 the block behaves as release 1.0. The change is the only RTL
change after freeze (commit 5d776b3).

The release commit is named in the README and in *Run record: release 1.1
run*. Its layout is an ECO on the layout of
release 1.0, made by the scripted stages of ``make final``. Every cell of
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

2 Release 1.0
=============

Release 1.0 is commit af43d81, the routed ``btb`` block at ``RAS_DEPTH`` 40,
closed flat on the ASAP7 kit with M8, M9, V7 and V8 removed, at 850 MHz.
Its layout passed the whole sign-off run in func and shift mode at SS, TT
and FF (*Run record: sign-off with the frozen outline*). From a clean
checkout of af43d81, ``make signoff``, ``make handoff`` and the sign-off
command's release run passed (*Run record: release 1.0 run*).

Release 1.0 stays buildable. ``make release-1.0`` copies the files of
commit af43d81 into ``build/release-1.0/src`` and runs its own flow there
with 8 threads. The target fails unless the final DEF is byte for byte the
released one (sha256 4786e59b...). The ECO of release 1.1 starts from that
database.

3 Contents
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

4 Open items
============

The starting utilization is 44.2% against 48%, because the core cannot be
lower than the upright tag macros. It is listed in ``signoff/pending``. The
``enable_edge`` bench run is listed there too: it asserts the previous
enables for the lookup that starts one cycle after a configuration packet,
which the interface leaves open and which the RTL, like release 1.0, does
not give in every case. The other known limits are listed in the README
with their figures.
