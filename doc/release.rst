.. ------------------------------------------------------------------
.. release.rst  what release 1.0 of btb holds
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Release Notes
=======================================

1 Release 1.0
=============

Release 1.0 is the routed ``btb`` block at ``RAS_DEPTH`` 40, closed flat on
the ASAP7 kit with M8, M9, V7 and V8 removed, at 850 MHz. It is tagged
``v1.0``. The layout is that of commit 2ee4596, which later commits rebuild
byte for byte, and it passes the whole sign-off run in func and shift mode at
SS, TT and FF (*Run record: sign-off with the frozen outline*). From a clean
checkout of the tag, ``make signoff``, ``make handoff`` and the sign-off
command's release run passed (*Run record: release 1.0 run*).

2 Contents
==========

The release holds the RTL, the testbench and reference model, the
constraints of both modes, the layout flow from synthesis to GDS with its
settings, the sign-off configuration, the project's own checks, the
documents and the run records. Every view is rebuilt from these files and
the installed tools. The views handed to chip integration are listed below
with the check that each passed.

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
                                     netlist; own scan shift simulation through 16 chains
   SPEF per corner                   hand-off check: every net and port, no layer above M7
   SDC of func and shift mode        hand-off check: no source line, no undefined command or
                                     variable, clock, mode, derates and every port's delays;
                                     port slacks equal to the committed constraints' in the
                                     session that writes them
   stack-derivation script           stack test against the installed kit
   ================================  ===========================================================

3 Open items
============

The starting utilization is 44.2% against 48%, because the core cannot be
lower than the upright tag macros. It is listed in ``signoff/pending``. The
other known limits are listed in the README with their figures: one
surviving mutant of the default draw and one more of a review draw, the
clock tree structure, the derived stack's removal of V9 and Pad, the reach
of the DRC deck, the hand-off SDC reference pin and the hold buffers at the
input ports.
