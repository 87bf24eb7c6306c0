.. ------------------------------------------------------------------
.. 2026-12-21-handoff-corners.rst  hand-off constraints per corner
.. ------------------------------------------------------------------

===========================================
Run record: hand-off constraints per corner
===========================================

1 Run
=====

The release 1.0 layout (final DEF sha256 4786e59b...) was copied into a
build folder of its own, and the hand-off targets were run on the copy, so
that no stage of the flow was rebuilt:

.. code-block:: sh

   make handoff LAYOUT_DIR=build/layout10 THREADS=4
   make handoff-check-damaged LAYOUT_DIR=build/layout10 THREADS=4
   make handoff-sdc-damaged LAYOUT_DIR=build/layout10 THREADS=4

This was done once with the generator of 50ae3dd and once with that of
051052d. Each func file was then timed with only its corner loaded, in the
layout tool with the hand-off parasitics, and in OpenROAD with the
parasitics of sign-off's own run on the same layout. Both used a session
script outside the repository. Sign-off's port slacks were read from the
timing reports of that run and were not run again.

2 Cause
=======

The committed constraints take their reference register from the sign-off
SDC procedure, which picks the register nearest the mean arrival at every corner
that the session has loaded. The generator of 50ae3dd loaded SS, TT and FF
together and wrote one file a mode, with
``retire_stack.entry[10].return_address[18]`` as the reference. Sign-off
loads one corner a session and so takes another register at each corner.
Dozens of registers lie within 0.1 ps of the mean, so the pick is decided
by tenths of a picosecond.

The layout tool takes the reference register's early arrival for an output
setup check and credits the clock path that it shares with the launching
register. Another reference register therefore moves each port's slack by
a different amount, between 8.4 ps harsher and 7.8 ps kinder at SS.

3 Fix
=====

The generator now runs once for each mode and corner with only that corner
loaded, so the SDC procedure takes the same register as in a one-corner sign-off
session of the layout tool: ``update.working_target[7]`` at SS,
``inflight.entry[0].stored_prediction[85]`` at TT and
``retire_stack.entry[4].return_address[33]`` at FF. It writes
``btb_MODE_CORNER.sdc`` and keeps the committed constraints' slack of
every port and check. The hand-off check times each file in a session of
its own at its corner and fails when any port reads more than 0.001 ps
kinder. The old single files, copied to the three corner names, fail it:

.. code-block:: text

   FAIL func SS SDC reads output setup slack 7.759 ps kinder than the committed constraints, at fetch_next[13]
   FAIL func SS SDC reads output hold slack 7.685 ps kinder than the committed constraints, at scan_out[0]
   FAIL func FF SDC reads output setup slack 4.701 ps kinder than the committed constraints, at scan_out[0]

4 Result
========

The worst func output setup slack and the largest amount by which any
port's output setup slack reads kinder than the committed constraints are
listed below, in ps.

.. table:: Output setup slack, func mode

   ======  =========  =============  =============  =========  =============  =============
   Corner  Layout tool, hand-off parasitics         OpenROAD, sign-off's parasitics
   ------  ---------------------------------------  ---------------------------------------
   \       committed  50ae3dd file   051052d file   sign-off   50ae3dd file   051052d file
   ======  =========  =============  =============  =========  =============  =============
   SS      249.108    249.044, 7.76  249.108, 0.00  281.864    280.837, none  281.591, none
   TT      339.881    340.193, 0.31  339.881, 0.00  362.063    361.873, none  362.510, 0.45
   FF      396.940    392.279, 4.70  396.940, 0.00  409.153    408.792, none  409.406, 0.25
   ======  =========  =============  =============  =========  =============  =============

In the layout tool the corner files now equal the committed constraints at
every port, for setup and hold, in both modes (644 check items pass). The
damaged views fail with all 22 planted faults named, among them:

.. code-block:: text

   FAIL func TT SDC reads output setup slack 1.000 ps kinder than the committed constraints, at fetch_way[1]
   handoff_check: PASS, the damaged views failed with all 22 planted faults named

``make handoff-sdc-damaged`` still stops the generator's copy that writes
471 ps (``changes a port slack by 1.000 ps``).

5 Open
======

With sign-off's parasitics, OpenROAD reproduced sign-off's setup and hold
slack at all 128 outputs within 0.001 ps, taking the reference registers
that sign-off took (``retire_stack.entry[28].return_address[1]`` at SS),
which are not those of the layout tool. Against sign-off, the corner files
then read within 1.5 ps at every port. They were kinder by up to 0.45 ps on
output setup (TT), 0.27 ps on input setup (SS), 1.49 ps on input hold (SS)
and 0.33 ps on output hold (FF). The files of 50ae3dd were kinder by up to
1.03 ps there (input setup, SS). Sign-off extracts the layout itself, and
its pick among the registers near the mean follows its own parasitics, so
no file written from the hand-off parasitics is sure to match it.

For an output setup check OpenROAD took the reference register's late
arrival, without credit for a shared clock path (``scan_out[2]`` at SS).
On the same parasitics its output setup figures lie 25.5, 16.8 and 10.4 ps
above the layout tool's at SS, TT and FF. The shift files were not timed in OpenROAD.
