.. ------------------------------------------------------------------
.. 2026-12-21-handoff-guard.rst  hand-off constraint guard
.. ------------------------------------------------------------------

========================================
Run record: hand-off constraint guard
========================================

1 Run
=====

The release 1.1 ECO layout (final DEF sha256 40ad08fe...) was copied into a
build folder of its own, together with the synthesized netlist that the
sign-off configuration names, so that no stage of the flow was rebuilt. The
timing group of sign-off was run on it, and the hand-off targets were run
once with the generator of 3cff0fb and once with that of d4ebf8c:

.. code-block:: sh

   signoff run signoff/btb.toml --only timing --out build/signoff/guard-timing -j 4
   make handoff LAYOUT_DIR=build/layout11 THREADS=4
   make handoff-check-damaged LAYOUT_DIR=build/layout11 THREADS=4
   make handoff-sdc-damaged LAYOUT_DIR=build/layout11 THREADS=4

The timing group passed in every mode and corner (setup slack 137.35 ps,
hold slack 8.88 ps). A session script outside the repository then timed,
in OpenROAD with one corner loaded and sign-off's layout, libraries and
parasitics, the committed constraints with the sign-off SDC procedures and each
hand-off file, and wrote the worst setup and hold slack of every port. For
the committed constraints these sessions gave sign-off's own slack at all
128 outputs within 0.001 ps in both modes and at all three corners, and at
547 of the 548 input checks that sign-off reports as a path start.

2 Cause
=======

The layout tool with the hand-off parasitics and sign-off's timer with its
own parasitics each take a different register as the one nearest the mean
clock arrival. The pairs are listed below. The shift mode takes the same
registers as the func mode.

.. code-block:: text

   corner  hand-off files                                sign-off
   SS      retire_stack.entry[0].return_address[13]      retire_stack.entry[23].return_address[20]
   TT      retire_stack.entry[32].return_address[36]     return_stack.entry[26].return_address[35]
   FF      return_stack.entry[26].return_address[17]     return_stack.entry[35].return_address[37]

In the open-source timer a port path gets no credit for the clock path that
its register shares with the reference register (``clock reconvergence
pessimism 0.000`` in its reports). The difference between a file and
sign-off was the same at every port of a corner and check, to within
0.002 ps. It is the arrival of one reference register less the other's,
late for setup and early for hold. So two of the four check kinds read
kinder at each corner, up to 0.90 ps (output hold, SS).

3 Fix
=====

The generator now writes every max port delay 2 ps longer and every min
delay 2 ps shorter (``set_input_delay 472``, ``592`` and ``-2`` in place of
470, 590 and 0), and states the guard in the header. Its own comparison
holds every port to the committed slack less the guard:

.. code-block:: text

   corner check  ports     committed  stand-alone    guard largest miss
   SS     setup  inputs      258.996      256.996    2.000        0.000
   SS     setup  outputs     248.139      246.139    2.000        0.000
   SS     hold   inputs       26.670       24.670    2.000        0.000
   SS     hold   outputs      71.666       69.666    2.000        0.000

The hand-off check takes the guard from the make file and fails on any
port that reads more than 0.001 ps kinder than the committed slack less
the guard. It passed 644 items. The damaged views now include a shift file
at FF written without the guard, and the check names it at every check
kind. All 26 planted faults were named:

.. code-block:: text

   FAIL func TT SDC reads output setup slack 1.000 ps kinder than the committed constraints less the 2 ps guard, at fetch_way[1]
   FAIL shift FF SDC reads input setup slack 2.000 ps kinder than the committed constraints less the 2 ps guard, at update_way[1]
   FAIL shift FF SDC reads output hold slack 2.000 ps kinder than the committed constraints less the 2 ps guard, at update_ready
   handoff_check: PASS, the damaged views failed with all 26 planted faults named

The generator's damaged copy writes the north input max delay 1 ps short of
its guard and is stopped:

.. code-block:: text

   Error: handoff_sdc.tcl, 371 .../sdc_damaged/btb_func_SS.sdc reads a port slack
   1.000 ps off that of constraints/func.sdc less the guard

4 Result
========

The largest amount by which any port of the hand-off files reads kinder
than sign-off's figure for the committed constraints, in OpenROAD with
sign-off's parasitics, is listed below in ps. A negative amount is harsher.
The func and shift files gave the same amounts within 0.001 ps, and the
func figures are shown.

.. table:: Largest kinder amount against sign-off, before and after the guard

   ======  ============  =============  =============  =============  =============
   Corner  Files         Input setup    Input hold     Output setup   Output hold
   ======  ============  =============  =============  =============  =============
   SS      3cff0fb       0.552          -0.898         -0.552         0.898
   SS      d4ebf8c       -1.448         -2.898         -2.552         -1.102
   TT      3cff0fb       -0.492         -0.690         0.492          0.690
   TT      d4ebf8c       -2.492         -2.690         -1.508         -1.310
   FF      3cff0fb       0.439          0.081          -0.439         -0.080
   FF      d4ebf8c       -1.561         -1.919         -2.439         -2.080
   ======  ============  =============  =============  =============  =============

With the guard the largest amount is -1.102 ps (output hold, SS), so no
port at any corner or check reads kinder than sign-off. In the layout tool
the worst port slack of the files is 10.130 ps (input hold, FF), against
12.130 ps for the committed constraints.

5 Open
======

The guard of 2 ps lies 0.51 ps above the largest difference seen on the
two layouts (1.49 ps, input hold at SS on release 1.0). It is a measured
margin, not a bound. The measurement runs outside the repository and is not
part of ``make handoff``, so a new layout must be timed again in the same
way. Sign-off's own figures for the inputs come from the reproducing
sessions, because its reports give the input checks by endpoint register.
On release 1.1 both timers timed every port of the shift files. The
release 1.0 note that the open-source timer times no port of a shift file
was not checked again on that layout.
