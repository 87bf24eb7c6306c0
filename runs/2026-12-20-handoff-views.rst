.. ------------------------------------------------------------------
.. 2026-12-20-handoff-views.rst  stand-alone constraints, two-mode models
.. ------------------------------------------------------------------

===========================================
Run record: hand-off views that stand alone
===========================================

1 Run
=====

``make handoff`` was run on the final database of 2ee4596, after the SDC
generator and the two-mode timing models were added, and then ``make
handoff-check-damaged`` and ``make handoff-sdc-damaged``. Before the change
the hand-off SDC files were copies of ``constraints/``, which source the
sign-off command's SDC procedures from a path on the build machine, and the models
were written with ``scan_en`` held at 0, so it had no arc.

2 Findings
==========

The first models of the new script were written with the macro views read
after the corner's cell libraries. The model writer takes its nominal
voltage from the last library read, so the SS and FF models named 0.7 V.
The hand-off check caught it on the real views, and the cell libraries are
now read last.

The generator reads the committed constraints with the SDC procedures, writes them
out, regroups the commands and reads the result back in the same session.
It compares every port's slack for setup and hold at the three corners and
stops above 0.001 ps. The func mode report is shown below.

.. code-block:: text

   corner check  ports     committed  stand-alone largest change
   SS     setup  inputs      259.858      259.858          0.000
   SS     setup  outputs     249.044      249.044          0.000
   SS     hold   inputs       27.975       27.975          0.000
   FF     hold   inputs       12.343       12.343          0.000
   FF     hold   outputs      38.975       38.975          0.000

``make handoff-sdc-damaged`` runs a copy of the generator that writes the
north input delay as 471 ps, and passes only when the comparison stops it:

.. code-block:: text

   Error: handoff_sdc.tcl, 362 .../sdc_damaged/btb_func.sdc changes a port slack
   by 1.000 ps against constraints/func.sdc

3 Result
========

The hand-off check passed 518 items. Lines from its report are shown below.

.. code-block:: text

   func SDC: 24 commands, clocks on clk, scan_en held at 0
   shift SDC: 22 commands, clocks on clk, scan_en held at 1
   SS Liberty against the shift-constraint model: 810 arcs, largest difference 0.00 ps
   clock insertion: SS 220.3 ps, TT 164.3 ps, FF 132.9 ps
   mean clock-to-output: SS 342.7 ps, TT 248.5 ps, FF 194.7 ps
   handoff_check: 518 items passed, 0 failed

On the damaged copies the check named all 21 planted faults, among them:

.. code-block:: text

   FAIL func SDC sources /opt/signoff/sdc.tcl
   FAIL shift SDC calls commands it does not define: at_mean_arrival
   FAIL SS Liberty has no setup_rising arc to clk on registered inputs scan_en
   FAIL TT Liberty differs from the shift-constraint model by 1.00 ps at scan_in[0] hold_rising
   handoff_check: PASS, the damaged views failed with all 21 planted faults named

4 Open
======

The hand-off SDC uses one reference register for the three corners. The
sign-off command, which loads one corner a session, takes the register
nearest the mean at each corner, and a check in one-corner sessions of the
layout tool read output setup slacks up to 8.3 ps better with the hand-off
files. The open-source timer passes no clock through a clock gate whose test
enable is held at 1, so it times no port in the shift file, whose reference
register sits behind such a gate. The committed shift constraints time only
7 of 275 inputs there for the same reason.
