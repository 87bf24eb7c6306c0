.. ------------------------------------------------------------------
.. 2026-12-21-handoff-guard-measured.rst  hand-off guard measured by make
.. ------------------------------------------------------------------

===========================================
Run record: hand-off guard measured by make
===========================================

1 Run
=====

The release 1.1 layout (final DEF sha256 3931acbb...) was copied into a
build folder of its own, with its final database, netlist, SPEF and GDS,
so that no stage of the flow was rebuilt. The hand-off targets were run on
the copy:

.. code-block:: sh

   make handoff LAYOUT_DIR=build/layout11 THREADS=4
   make handoff-check-damaged LAYOUT_DIR=build/layout11 THREADS=4
   make handoff-sdc-damaged LAYOUT_DIR=build/layout11 THREADS=4
   make handoff-guard-damaged LAYOUT_DIR=build/layout11 THREADS=4

2 Cause
=======

The 2 ps guard of the hand-off constraints rested on differences measured
by hand against sign-off's figures for the committed constraints, at most
1.49 ps (*Run record: hand-off constraint guard*). ``make handoff`` did not
measure them again, so a new layout could hand off files whose guard no
longer covers another timer.

3 Fix
=====

The files read exactly the guard below the committed constraints in the
layout tool, which wrote them, so the flow's own timer cannot show the
difference. The hand measurement timed the committed constraints and the
files in OpenROAD with sign-off's parasitics, and there reproduced
sign-off's port slacks. ``make handoff`` now runs that measurement with the
project's own inputs: OpenROAD's timer on the final DEF and the hand-off
SPEF of each corner, one session for the committed constraints, which take
the reference register that this timer finds nearest the mean, and one for
the stand-alone file. ``checks/handoff_guard.py`` fails the target when a
port of the file without its guard reads kinder than the committed
constraints by more than the guard. Only the extraction differs from the
hand measurement.

The second timer leaves most shift-mode ports untimed, because it passes
no clock edge through a clock gate whose test enable is held at 1. The
committed shift constraints gave 28 port checks there against 806 in func
mode, and the shift files' reference registers had no rising arrival. The
measurement is therefore made in func mode, and each shift file must name
the same reference register and guard as the func file of its corner.

4 Result
========

The reference registers of the two timings are listed below with their
clock arrival in the second timer, in ps.

.. code-block:: text

   corner  committed constraints                            hand-off file
   SS      retire_stack.entry[27].return_address[27]        update.entry[4].stored_packet[34]
           early 222.968  late 267.389                      early 223.119  late 267.199
   TT      return_stack.entry[28].return_address[44]        inflight.entry[0].stored_prediction[87]
           early 162.234  late 192.801                      early 162.489  late 192.512
   FF      return_stack.entry[25].return_address[6]         inflight.entry[0].stored_prediction[16]
           early 129.163  late 152.057                      early 129.222  late 151.962

The largest amount by which a port of a file without its guard reads
kinder than the committed constraints is listed below in ps. As on the
hand-measured layouts, it is the same at every port of a corner and check
within 0.001 ps (274 inputs and 128 outputs), and equals the arrival
difference of the two reference registers.

.. table:: Difference in the second timer, func mode, release 1.1

   ======  ============  ============  ============  ============  ======
   Corner  Input setup   Input hold    Output setup  Output hold   Guard
   ======  ============  ============  ============  ============  ======
   SS      0.191         0.151         -0.190        -0.150        2
   TT      0.289         0.256         -0.288        -0.255        2
   FF      0.095         0.060         -0.094        -0.059        2
   ======  ============  ============  ============  ============  ======

The largest difference, 0.289 ps at TT, lies 1.71 ps below the guard, and
the target passed. With the guard, the worst port slack in the second
timer is 10.019 ps (input hold, FF). The report of SS reads:

.. code-block:: text

   mode   corner check  ports     committed  stand-alone  difference  guard  port
   func   SS     setup  inputs      259.702      257.892       0.191      2  update_way[1]
   func   SS     setup  outputs     273.569      271.379      -0.190      2  fetch_way[0]
   func   SS     hold   inputs       26.783       24.933       0.151      2  retire_return[43]
   func   SS     hold   outputs      97.214       95.063      -0.150      2  scan_out[13]
   handoff_guard: PASS, largest difference 0.191 ps within the 2 ps guard

``make handoff-guard-damaged`` wrote the func file at SS with a guard of 0,
below the 0.191 ps measured there, and passed because the check stopped it:

.. code-block:: text

   FAIL func SS input setup: the file without its guard reads update_way[1] 0.191 ps kinder than the committed constraints, more than the 0 ps guard
   FAIL func SS input hold: the file without its guard reads retire_return[43] 0.151 ps kinder than the committed constraints, more than the 0 ps guard

A damaged guard of half the measured difference (0.09 ps) was tried first.
The generator's own comparison then missed by 0.001 ps at every check kind
and stopped before the guard check ran, so the damaged case uses 0.

The timing views were checked at the same time. Each corner's Liberty
model and SPEF are written in a session that reads only that corner's
cell libraries and the macros' typical view, as the logs of
``handoff_SS``, ``handoff_TT`` and ``handoff_FF`` show, and each SDC file
and each timing of the check loads one corner too. No view was written
with several corners loaded, so nothing was changed. The mean
clock-to-output of the models is 342.8 ps at SS, 248.5 ps at TT and
194.7 ps at FF.

5 Open
======

The measurement leaves out sign-off's own extraction. Against sign-off's
figures the same kind of difference was 0.90 ps on an earlier ECO build of
release 1.1 and 1.49 ps on release 1.0, above the 0.29 ps read here, so
the 0.5 ps margin of the guard over the hand figures still rests on those
two layouts. The shift files are not timed in the second timer. The six
guard sessions took 50 to 67 s each on a fully loaded machine, about six
minutes added to ``make handoff``. No whole sign-off run was made.
