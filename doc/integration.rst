.. ------------------------------------------------------------------
.. integration.rst  notes for placing btb in the core
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Integration Notes
=======================================

1 Block at the core level
=========================

``btb`` is a flat hard block that sits between instruction fetch to its north
and decode and branch resolution to its south. Its long edges face those two
neighbours, and its short edges carry no pins, so it can be abutted on the
east and west. It uses the ASAP7 kit with M8, M9, V7 and V8 removed. Signals
and the power grid share M1 to M7, and nothing of the block lies above M7.

The ports and the behaviour of each link are given in *Jarnsaxa BTB:
Interface*. The sizes, the floorplan and the clocking are given in *Jarnsaxa
BTB: Specification*.

Release 1.1 adds one configuration field, the conditional-branch enable in
``update_target[3]`` of a configuration packet (*Jarnsaxa BTB: Interface*,
section 6.4). Its reset value of 1 keeps the behaviour of release 1.0, so a
core that sends no configuration packet sees no change. A configuration
packet written for release 1.0 carries 0 in that bit and now also stops
conditional branches from being predicted taken, so every packet must set
``update_target[3]`` to 1 unless firmware means to clear the enable as its
errata workaround. The change was made as an
ECO on the layout of release 1.0, so the outline, the pins and their order,
the placement of every released cell and the clock tree are unchanged, and
the views below replace those of release 1.0 one for one.

Release 1.2 adds a second field, the tail-call disable in
``update_target[4]`` (*Jarnsaxa BTB: Interface*, section 6.4). While it is
1, tail calls are predicted as jumps to their slot targets and leave the
speculative stack alone. Unlike ``update_target[3]``, it is a disable with
reset value 0, so a configuration packet written for release 1.1, which
carries 0 in bit 4, keeps tail calls predicted, and a core that sends no
configuration packet sees no change. A packet sets bit 4 only when firmware
means to turn tail-call prediction off. The core must still send
``retire_action`` 3 for every tail call, whatever its prediction, because
the retire-side stack is what a full restore copies. While the field is 1,
a return after a tail call can predict the entry that the tail call
replaced, and is redirected like any mispredicted return. Release 1.2 was
made on the layout of release 1.1 in the metal layers alone (section 8), so
its outline, pins, cells and clock tree are those of release 1.1, and the
views below, built from the release 1.2 layout (final DEF sha256
0c46dd47...), replace those of release 1.1 one for one.

Release 2.0 is the 1 GHz grade of the block. It has the function of
release 1.2 and closes at a core clock of 1000 ps, and it was laid out by
the whole flow, so its cells, clock tree, grid and spare groups are its
own. Its outline, its pins, their order and their positions are those of
release 1.2, so the SoC floorplan takes either grade in the same place.
The func constraints of each grade give its own period (1176 ps for
release 1.2, 1000 ps for release 2.0), and the port budgets of section 4
are the same in both. The views of release 2.0 have the same names as
those of release 1.2 and are built from its final layout (final DEF sha256
4cf6faba...) into ``build/btb_1g/handoff/``.

Release 1.3 is the 850 MHz grade on the masks of release 2.0. Its layout
is release 2.0's, byte for byte, and it is signed off at 1176 ps with the
850 MHz limits, so one die serves both grades: the SoC takes a die of
release 2.0's masks and runs it at 850 MHz under the views of release
1.3, or at 1 GHz under those of release 2.0. The dies of releases 1.0 to
1.2 are a different mask set, with their own grid, and stay open on the
drop at SS (section 9). For each grade the SoC takes the views listed
below. The GDS, the LEF, the netlist, the Liberty models and the SPEF of
the two releases are the same files byte for byte, so the physical views
and the timing models of the one die serve both grades. Only the func
constraint files differ, in the period of ``clk`` (*Run record: 850 MHz
grade on the masks of release 2.0*, section 6).

Releases 2.1 and 1.4 are releases 2.0 and 1.3 signed off again with a
stronger testbench and with proofs of the mutants that it does not catch.
They change no RTL, constraint or layout. Their views are built in the
same folders, and from a clean checkout of 967ab5f every view but the GDS
was byte for byte that of the release run of releases 1.3 and 2.0, and
the GDS differs only in its write dates (*Run record: releases 2.1 and
1.4*). An SoC that holds the views of releases 2.0 and 1.3 therefore
takes no new file for releases 2.1 and 1.4.

.. table:: Views of each grade

   ==============================  ==============================  ==============================
   View                            850 MHz, release 1.3            1 GHz, release 2.0
   ==============================  ==============================  ==============================
   GDS, LEF, netlist               ``build/btb_1_3/handoff/``,     ``build/btb_1g/handoff/``
                                   the same files as release 2.0
   Liberty model and SPEF of       the same files as release 2.0   as built
   each corner
   func constraints of each        ``clk`` at 1176 ps              ``clk`` at 1000 ps
   corner
   shift constraints of each       the same as release 2.0 apart   as built
   corner                          from the header
   clock insertion, SS, TT, FF     220.0, 163.9, 132.9 ps          220.0, 163.9, 132.9 ps
   mean clock-to-output, SS, TT,   334.6, 242.2, 190.0 ps          334.6, 242.2, 190.0 ps
   FF
   ==============================  ==============================  ==============================

2 Views handed over
===================

The views that chip integration receives are built by ``make handoff`` from
the final databases of both current releases, each with its grade's
settings, those of release 1.4 (release 1.3's layout) into
``build/btb_1_3/handoff/`` and those of release 2.1 (release 2.0's) into
``build/btb_1g/handoff/``. ``make handoff-1.4`` and ``make handoff-2.1``,
or ``make handoff-1.3`` and ``make handoff-2.0``, build the views of one
release, and ``make handoff-1.2``
those of release 1.2 into ``build/eco_1_2/handoff/``. They are never kept in the
repository. Each is rebuilt whenever the final database changes. The files
and the way each is made are listed below.

.. table:: Hand-off views

   ======================================  ===============================================  =====================================
   File                                    Contents                                         Made by
   ======================================  ===============================================  =====================================
   ``btb.gds``                             the routed block, cells as instances, M1 to M7   the flow's GDS stage, a copy
   ``btb.lef``                             outline, signal pins on M5, supply pins on M7,   abstract writer on the final database
                                           obstructions on M1 to M7
   ``btb_SS.lib``                          timing model at PVT_0P63V_100C                   model writer, one session a corner
   ``btb_TT.lib``                          timing model at PVT_0P7V_25C                     model writer, one session a corner
   ``btb_FF.lib``                          timing model at PVT_0P77V_0C                     model writer, one session a corner
   ``btb.v``                               the final netlist with scan stitched, without    the ECO stage, a copy
                                           taps and fill
   ``btb_SS.spef``, ``_TT``, ``_FF``       parasitics of the final layout, per corner       extraction with the derived rules
   ``btb_func_SS.sdc``, ``_TT``, ``_FF``   stand-alone constraints of each mode, per        ``flow/handoff_sdc.tcl``, one
   ``btb_shift_SS.sdc``, ``_TT``, ``_FF``  corner                                           session a mode and corner
   ``derive_stack.py``                     the stack-derivation script                      a copy of ``scripts/derive_stack.py``
   ======================================  ===============================================  =====================================

2.1 Timing models
-----------------

Each corner's model is written in a run of its own with only that corner's
cell libraries loaded, because with several corners loaded the fast model
would carry the slow clock-to-output and hide hold misses at the top. The
run extracts the corner's parasitics with the derived stack's rules,
propagates the built clock tree, and reads a copy of the constraints without
the ``set_driving_cell`` lines, since the driving cell of the clock port
would otherwise be counted into every arc. ``scan_en`` is left free in that
copy, so one model serves both modes. It carries setup and hold on every
input that reaches a register (``scan_en`` and ``scan_in`` included) and
clock-to-output on every output (``scan_out`` included). The top must hold
``scan_en`` at 0 in func mode and at 1 in shift mode. The ``scan_en`` hold
requirement is large, because ``scan_en`` reaches every scan flop through a
buffer tree that starts after the clock insertion. The model writer gives no
operating conditions, so the group of the kit's cell libraries for the
corner is copied into each model under the kit's name.

The clock insertion delay and mean clock-to-output delay of each grade's
models are listed below with the mean register clock arrival that its
constraint files state (``make handoff`` on the layouts of releases 1.2,
2.0 and 1.3, hand-off check report and file headers). The models of
release 1.3 are those of release 2.0, byte for byte, so its figures at
850 MHz are the same.

.. table:: Clock figures of the timing models

   ======  =======  =================  ========================  ==========================
   Corner  Release  Clock insertion    Mean clock-to-output      Mean register clock arrival
   ======  =======  =================  ========================  ==========================
   SS      1.2      220.3 ps           342.9 ps                  245.1 ps
   SS      2.0      220.0 ps           334.6 ps                  240.4 ps
   SS      1.3      220.0 ps           334.6 ps                  240.4 ps
   TT      1.2      164.3 ps           248.5 ps                  177.5 ps
   TT      2.0      163.9 ps           242.2 ps                  174.7 ps
   TT      1.3      163.9 ps           242.2 ps                  174.7 ps
   FF      1.2      132.9 ps           194.8 ps                  140.6 ps
   FF      2.0      132.9 ps           190.0 ps                  138.5 ps
   FF      1.3      132.9 ps           190.0 ps                  138.5 ps
   ======  =======  =================  ========================  ==========================

2.2 Constraints
---------------

The constraint files ``btb_MODE_CORNER.sdc`` are written by ``make
handoff`` from the committed constraints of each mode and the final
database, and need no other file. Each holds the clock and its
uncertainties, the case analysis on ``scan_en``, the derates, the driving
cell and load, and the port delays. The port delays count from the clock
arrival at a reference pin, the register clock pin of the built tree nearest
the mean register arrival at the file's corner, and carry a guard of 2 ps.
The header names that pin, gives the mean arrival and the pin's arrival at
that corner, states the guard, and names the database with its checksum.
Each file must be used at its own corner only.

The files are per corner because the sign-off command loads one corner a
session and takes the register nearest the mean at that corner, which is a
different register at each corner. A single file with one register for all
three corners read some output setup and hold slacks up to 7.8 ps kinder
than the committed constraints at SS, and up to 4.8 ps at FF, in
one-corner sessions of the layout tool (*Run record: hand-off constraints
per corner*). Each file is written in a session with only its corner
loaded, from the reference pin that the committed constraints take there.

The sign-off command extracts the layout itself and times it in the
open-source timer, which may take another register near the mean. Without
a guard, that timer with sign-off's parasitics read the files kinder than
sign-off's own figures for the committed constraints by up to 1.49 ps on
the layout of release 1.0 (input hold, SS) and 0.90 ps on that of release
1.1 (output hold, SS). On release 1.1 the difference was the same at every
port of a corner and check. It is the clock arrival of one reference
register less that of the other, late for setup and early for hold,
because that timer gives a port delay no credit for a shared clock path.
The early and late arrivals do not move together: at TT the file's
register arrived 0.49 ps later than sign-off's at the late edge and
0.69 ps earlier at the early edge.

Every max port delay is therefore written 2 ps longer and every min port
delay 2 ps shorter than the committed constraints give (``HANDOFF_GUARD``
in ``flow/handoff.mk``). The guard is 0.5 ps above the largest difference
seen, and it takes 2 ps from every port slack that the top sees. The
guard rests on these two layouts, not on a bound, so ``make handoff``
measures the difference again on every layout that it hands off, as
section 2.3 describes. The largest amounts by which the files read
kinder than sign-off on the release 1.1 layout, in both modes, are listed
below in ps (*Run record: hand-off constraint guard*). A negative amount
is harsher than sign-off.

.. table:: Hand-off files against sign-off's figures, open-source timer

   ======  ============  =============  ============  =============
   Corner  Input setup   Input hold     Output setup  Output hold
   ======  ============  =============  ============  =============
   SS      0.55, -1.45   -0.90, -2.90   -0.55, -2.55  0.90, -1.10
   TT      -0.49, -2.49  -0.69, -2.69   0.49, -1.51   0.69, -1.31
   FF      0.44, -1.56   0.08, -1.92    -0.44, -2.44  -0.08, -2.08
   ======  ============  =============  ============  =============

Each entry gives the amount without the guard and then with it.

The session that writes a file reads it back and fails unless every port
slack, for setup and hold, equals that of the committed constraints less
the guard within 0.001 ps. It keeps the committed constraints' port slacks
for the hand-off check, which times each file in the layout tool at its
corner and fails when any port reads more than 0.001 ps kinder than those
slacks less the guard. On release 1.2, as on release 1.1, the worst port
slack that the files leave in the layout tool is 10.1 ps, input hold at FF,
and on release 2.0 it is 10.4 ps at the same check. In shift mode the
test enable of every clock gate is held at 1, and the reference pins of the
shift files lie behind such a gate. Both timers time every port of them on
release 1.1.

2.3 Other views and the check
-----------------------------

The SRAM macros have only a typical Liberty view, which serves all three
corners with the 10% derate of the constraints, so the macro arcs in every
model are estimates. The derived rules hold one process model, so the three
SPEF files carry the same parasitics apart from rounding. The GDS holds the
ten SRAM instances as empty cells named ``fakeram_256x64`` and
``fakeram_256x128``, which the memory layouts fill at chip assembly.

``checks/handoff_check.py`` runs at the end of ``make handoff`` and fails the
target on any of the following:

* the LEF size differs from the die of the final DEF,
* the LEF signal pins are not exactly the netlist's ports with the same
  directions, on M5, the ``fetch_`` pins on the north edge and the rest on
  the south edge,
* a layer above M7 is named in the LEF or a SPEF, or M1 to M7 lack an
  obstruction,
* a Liberty model lacks the kit's operating conditions for its corner
  (0.63 V, 0.7 V and 0.77 V), a port as a pin, a setup or hold arc on an
  input that reaches a register, or a clock-to-output arc on an output,
* a model differs by more than 0.05 ps from one written from the shift
  constraints,
* the clock insertion delay and the mean clock-to-output delay do not fall
  from SS to TT to FF,
* an SDC file sources a file, calls a command or uses a variable that it
  does not define, lacks its generated label, its clock, the mode's
  ``scan_en`` value or a derate, or leaves a port without an input or
  output delay,
* an SDC file, timed by the check in a session of the layout tool with only
  its corner loaded, times other ports than the committed constraints, or
  reads any port's setup or hold slack more than 0.001 ps kinder than the
  committed constraints, less the 2 ps guard of section 2.2, did at that
  corner when the file was written.

``make handoff-check-damaged`` runs the check on damaged copies of the views
with 26 planted faults and passes only when every fault is named. Among them
are a typical-corner func file whose north output delay is 1 ps short and a
fast-corner shift file written without the guard.

The guard of section 2.2 is measured by ``make handoff`` at each corner in
func mode. The files read exactly the guard below the committed
constraints in the layout tool, which wrote them, so the difference is
read in a second timer, OpenROAD's, which the sign-off command also uses.
It reads the final DEF and the hand-off SPEF of the corner, one corner a
session. The committed constraints there take the reference register that
this timer finds nearest the mean, and each file takes its own. The
difference is the amount by which a port of the file, without its guard,
reads kinder than the committed constraints. ``checks/handoff_guard.py``
fails the target when it exceeds the guard at any port, when the two
timings cover different ports, or when the file states another guard than
``HANDOFF_GUARD``. Ports held by case analysis (``scan_en``) are left out.
The results on the layouts of releases 1.2 and 2.0 are listed below in ps
(``make handoff`` of both releases, guard reports of each corner). On
release 1.1 the largest was 0.289 ps (*Run record: hand-off guard measured
by make*). The joined spare flop of release 1.2 moved the mean register
arrival, and with it the reference registers.

.. table:: Hand-off guard measured in the second timer, func mode

   ======  =======  ============  ============  ============  ============  ======
   Corner  Release  Input setup   Input hold    Output setup  Output hold   Guard
   ======  =======  ============  ============  ============  ============  ======
   SS      1.2      -0.654        -0.745        0.655         0.746         2
   SS      2.0      -0.680        -0.739        0.681         0.740         2
   TT      1.2      -0.122        -0.203        0.123         0.204         2
   TT      2.0      0.431         0.411         -0.430        -0.410        2
   FF      1.2      0.407         0.378         -0.406        -0.377        2
   FF      2.0      -0.302        -0.320        0.303         0.321         2
   ======  =======  ============  ============  ============  ============  ======

The largest difference is 0.746 ps on release 1.2 and 0.740 ps on release
2.0, both at SS. Release 1.3 gave the figures of release 2.0 at every
corner, since its files differ only in the period (*Run record: 850 MHz
grade on the masks of release 2.0*, section 6). The hand-off check passed
all 644 of its items on the views of each release.

The second timer passes no clock edge through a clock gate whose test
enable is held at 1, so in shift mode it leaves most ports, and the
reference registers of the shift files, untimed. A shift file is covered
instead by taking the same reference register and guard as the func file
of its corner, which the check requires. The figures leave out the
sign-off command's own extraction, which gave up to 0.90 ps on an earlier
ECO build of release 1.1 (section 2.2). ``make handoff-guard-damaged``
writes a func file at SS with a guard of 0 and passes only when the check
stops it.

2.4 Derived stack
-----------------

The derived technology is made at build time from the installed kit:

.. code-block:: sh

   python3 scripts/derive_stack.py --out build/platform/asap7_m7

The script removes the M8, M9, V7 and V8 layers, their vias and via rules
from the technology LEF, and their lines from the routing and extraction
set-up, and copies every other file unchanged. It also removes V9 and the pad
layer, which stand on M9 and would otherwise leave the router a cut layer
without vias. ``scripts/test_derive_stack.py`` compares the copy with the kit.

3 Pins
======

Every signal pin is an M5 stub 24 nm wide and 84 nm deep on the die edge,
centred on an M5 track. The fetch link's pins lie along the north edge
above the block's centre, where the output queue sits. The pins of the redirect, update and
retire links, the reset and the scan ports lie along the south edge, and
``clk`` enters near the middle of the south edge. The order follows the port
order of *Jarnsaxa BTB: Interface*, section 2, so the neighbours can route
their buses straight across. Release 2.0 keeps every pin of release 1.2 at
the same place, which the ``frozen`` check of its sign-off run confirms,
and release 1.3 is release 2.0's layout.
The pin groups are listed below with their x range from the block's origin
(final layout of 2ee4596).

.. table:: Pins by edge

   ======  =====================================================  =====  ===================
   Edge    Ports                                                  Pins   x (um)
   ======  =====================================================  =====  ===================
   north   ``fetch_valid``, ``fetch_epoch``, ``fetch_id``         7      79.116 to 87.468
   north   ``fetch_start``                                        46     88.860 to 151.500
   north   ``fetch_end``, ``fetch_taken``, ``fetch_type``         7      152.892 to 161.244
   north   ``fetch_next``                                         46     162.636 to 225.276
   north   ``fetch_hit``, ``fetch_way``, ``fetch_ready``          4      226.668 to 230.844
   south   ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``      34     77.868 to 95.292
   south   ``redirect_*`` and ``redirect_ready``                  102    95.820 to 149.148
   south   ``update_valid``, ``update_config``, ``update_pc``     48     149.676 to 175.020
   south   ``clk``                                                1      154.956
   south   ``update_type``, ``update_target``, ``update_taken``,  55     175.548 to 203.532
           ``update_hit``, ``update_way``, ``update_ready``
   south   ``retire_*`` and ``retire_ready``                      55     204.060 to 232.572
   ======  =====================================================  =====  ===================

The supply pins ``VDD`` and ``VSS`` are the M7 straps of the block's grid
(section 6).

4 Timing at the boundary
========================

Every input is registered at the port and every output is driven from a
register, except ``fetch_ready``. The budgets the block was closed to are
listed below. They count from the mean clock arrival at the block's
registers.

=============================================  ===========  ============  ======
Ports                                          Input delay  Output delay  Mode
=============================================  ===========  ============  ======
``fetch_*``                                    470 ps       470 ps        func
``redirect_*``, ``update_*``, ``retire_*``,    590 ps       590 ps        func
``rst_n``, ``scan_*``
every port                                     4000 ps      4000 ps       shift
=============================================  ===========  ============  ======

``fetch_ready`` reaches the fetch output register's load enable, the output
queue's read pointer and the ``redirect_ready`` register, so the fetch unit
must drive it early enough to meet the 470 ps input budget. The minimum
input delay is 0, so the inputs carry hold buffers that make up for the
derated clock paths between the reference and the port registers.

5 Clock, reset and scan
=======================

``clk`` carries the core clock (1176 ps in releases 1.0 to 1.3, 1000 ps in
release 2.0) in functional mode and the scan shift clock (10000 ps) in
shift mode, on the same pin at x 154.956 um of the south edge. The core's
clock controller selects between them upstream, so the two never run
together. The block's tree starts at the ``clk`` pin, and its insertion
delay is given by the timing models (section 2.1). The core's clock tree
must balance the block at that insertion delay. The skew inside the block,
macros included, is 70.0 ps at SS in release 1.2 and 61.5 ps in releases
2.0 and 1.3 against the 80 ps limit (the project's clock skew check on each final
layout).

``rst_n`` is synchronous and active low. It is registered at the port like
every input and has the 590 ps input budget of the south edge. One rising
edge of ``clk`` with it low resets the block. After it rises, the block runs
its invalidation walk and starts no lookup until the first redirect, so the
core must send a redirect to the reset address to start fetching.

``scan_en`` selects shift mode and must be held at 0 in func mode. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 386 or 387 flops
each (6,188 in all). They are stitched group by group of clock gate and
balanced to within one flop. The scan flops have only an inverted output,
so a chain inverts or not according to its length of inverting stages. The
order of every chain and whether it inverts are written by ``make chains``
to ``build/eco_1_1/scan_chains.json``. Release 1.1 added one register, the
conditional-branch enable, to chain 11, which had 386 flops. Release 2.0 is
stitched anew by its own flow into 16 chains of 386 or 387 flops (6,189 in
all), and its order is written to ``build/btb_1g/scan_chains.json``, of
which release 1.3 holds a copy.

6 Power
=======

The chip feeds the block at M7 points of one feed pattern, which is an
input to every mask set of the block: VDD and VSS points on a 40 um pitch
in both axes, with every VSS point at (+20, +20) um from a VDD point. A
release chooses where its VDD points fall in its die, and its VSS points
follow from the pattern; the SoC chooses only where it places the block.
The flow takes the pattern from one place, the common grid settings, and
``make feed-pattern`` refuses sign-off feed points that are off it, lie
outside the core or lie on no M7 strap of their net. Releases 1.0 to 2.1,
1.3 and 1.4 have VDD at (20 + 40i, 20 + 40j) um and VSS at
(40 + 40i, 40 + 40j) um from the block's origin, and release 3.1 the
points of section 11. Release 3.0's VSS points are off the pattern
(section 10). Every feed point inside the core lies on an M7 strap of its
net, so the chip's grid connects by vias from above M7 or by abutting M7
straps. The block needs 0.7 V at TT (0.63 V at SS) at these points. In
releases 1.0 to
1.2 the straps take 19.22% of the M6 and 17.59% of the M7 tracks. Release
2.0 has a grid of its own, with M6 and M7 straps 0.608 um wide instead of
0.544 um, a second VDD strap beside each VDD row, a fifth VSS strap beside
each VSS row and the macro grid's M5 at 1 um pitch. Its straps take 24.77%
of the M6 and 19.19% of the M7 tracks (strap share report of its grid
stage). The remaining tracks are free for routing over the block.

The block's own static IR drop must stay within its share of the chip's
budget, because the drops of the levels add. The block's own limit is 3% per
rail, with its feed points as the sources. At SS the block draws 45.9 mW on
the sustained workload (45.85 mW in release 1.0, 45.87 mW in release 1.2),
of which the ten macros' estimated 18.4 mW is part. The figure of about
46 mW given before (46.1 mW) was taken at the typical corner. Release 2.0
draws 53.80 mW at SS, of which the macros' estimated 21.72 mW is part
(1.89 mW per 256x64 and 3.30 mW per 256x128 macro, scaled by the clock).
Release 1.3, the same layout at 850 MHz, draws 45.93 mW at SS with the
850 MHz estimates.

The power, leakage and drop of each grade at SS are listed below, for
release 1.2 from *Run record: power and drop at SS*, for release 2.0
from the whole sign-off run of ``signoff/btb_1g.toml`` and for release 1.3
from that of ``signoff/btb_1_3.toml`` (*Run record: 850 MHz grade on the
masks of release 2.0*). The limits take power at SS, so leakage at TT
comes from ``make leakage`` on each final layout, which gives 1.32 mW in
both grades, 1.29 mW of it in the macros' typical view (*Jarnsaxa BTB:
Release Notes*, section 5).

.. table:: Power and drop of each grade at SS

   =========================  ===============  ===============  ===============
   Figure                     Release 1.2      Release 2.0      Release 1.3
   =========================  ===============  ===============  ===============
   clock                      1176 ps          1000 ps          1176 ps
   power on the workload      45.87 mW         53.80 mW         45.93 mW
   of which macro estimates   18.40 mW         21.72 mW         18.40 mW
   leakage                    1.63 mW          1.63 mW          1.63 mW
   VDD drop                   2.84%, 17.9 mV   2.10%, 13.2 mV   1.79%, 11.3 mV
   VSS drop                   3.02%, 19.0 mV   2.97%, 18.7 mV   2.53%, 15.9 mV
   =========================  ===============  ===============  ===============

The drop of the layouts of releases 1.0, 1.1 and 1.2, which share one grid,
is listed below at SS and at the typical corner of the earlier figures, with
ideal supplies at the feed points (*Run record: power and drop at SS*).

.. table:: Static IR drop of releases 1.0 to 1.2

   ====  ==============  ==============  ======================================
   Rail  SS, 0.63 V      TT, 0.7 V       Worst point
   ====  ==============  ==============  ======================================
   VDD   2.84%, 17.9 mV  2.30%, 16.1 mV  east inner slot column, (246, 65.6) um
   VSS   3.02%, 19.0 mV  2.45%, 17.1 mV  west slot column, (10.5, 22.9) um
   ====  ==============  ==============  ======================================

The VSS drop at SS is 0.02 points over the block's limit and stays open in
these releases (section 9), so the chip's budget must allow 3.02% for the
block on VSS. Release 2.0 is within the limit on both rails, with its worst
points at the same two macros as releases 1.0 to 1.2, and the chip's
budget must allow 2.10% on VDD and 2.97% on VSS for it at 1 GHz. The same
die at 850 MHz, release 1.3, needs 1.79% on VDD and 2.53% on VSS.

7 Fetch-side obligations
========================

The fetch unit must keep its own epoch bit, toggle it at the edge at which
its redirect is accepted, and drop every prediction whose ``fetch_epoch``
differs. A redirect must name a block that fetch has received, and must set
``redirect_keep`` to 1 when that block will still retire and to 0 when it
is discarded. Retires must come in program order and never before the same
block's redirect. Fetch must not hold ``fetch_ready`` low waiting for a
redirect to be accepted, because a redirect waits until the old-epoch
prediction has been taken.

8 Spare cells
=============

Release 1.1 places 32 groups of spare cells in the standard-cell rows, so
that a later functional fix can be made in the metal layers alone. Each
group holds 17 cells named ``spare_gNN_<kind>_<n>``, with its own tie cells
``spare_gNN_tielo_0`` and ``spare_gNN_tiehi_0`` driving the nets
``spare_gNN_low`` and ``spare_gNN_high``. The contents of a group are listed
below.

.. table:: Cells of one spare group

   =======  ====================  =====  ======================
   Kind     Cell                  Count  Inputs tied high
   =======  ====================  =====  ======================
   inv      INVx1_ASAP7_75t_L     2      none
   buf      BUFx2_ASAP7_75t_L     1      A
   nand2    NAND2x1_ASAP7_75t_L   2      none
   nor2     NOR2x1_ASAP7_75t_L    2      A, B
   and2     AND2x2_ASAP7_75t_L    1      none
   or2      OR2x2_ASAP7_75t_L     1      A, B
   aoi21    AOI21x1_ASAP7_75t_L   1      A1, A2, B
   oai21    OAI21x1_ASAP7_75t_L   1      none
   xor2     XOR2x1_ASAP7_75t_L    1      none
   ao22     AO22x1_ASAP7_75t_L    1      A1, A2, B1, B2
   flop     SDFHx1_ASAP7_75t_L    2      CLK
   tielo    TIELOx1_ASAP7_75t_L   1      -
   tiehi    TIEHIx1_ASAP7_75t_L   1      -
   =======  ====================  =====  ======================

Every other input is tied low, which puts each cell in its state of least
leakage, and every output is left open. The kit has no mux cell, so the AO22
with a spare inverter on its select serves as one. The spare flops are on
neither the clock tree nor a scan chain until a fix takes one. Their clock
is tied high, so the tree and its skew are those of release 1.0.

The groups are placed where the logic is. The rows are divided into regions
of about 28 by 28 um, and each region that holds 10 or more logic cells gets
one group for every started 1,000 of them, at the centroid of that logic.
This gives 22 groups over the dense logic between x = 135 and 203 um, eight
over the sparser logic on either side, and one in each macro channel. The
544 spare cells are 2.7% of the logic cells and 1.7% of the cell area (65.3
um2). A logic cell lies 9.3 um from its nearest group on average, and 99% lie
within 18.5 um. An x1 spare driving 40 um of wire takes about 55 ps at SS,
well inside the worst setup slack.

A fix takes cells from the groups nearest its logic. It moves their inputs
from the tie nets to the functional nets, and joins a flop's clock to the
nearest leaf net of the clock tree and the flop to a scan chain. Only the
touched nets are routed again, so the base layers stay as they are.

Release 1.2 is such a fix. It uses 15 spare cells in the groups g07 to g11,
g17 and g18, among them the flop ``spare_g08_flop_0``, which holds the
tail-call disable and sits on clock leaf net ``clknet_leaf_40_clk`` and scan
chain 12. Its wiring changes only M1 to M4 and the vias V1 to V3, so a die
of release 1.2 differs from one of release 1.1 in those seven masks alone,
and M5 to M7 and V4 to V6 are shared (*Jarnsaxa BTB: Release Notes*,
section 6). 529 spare cells are left, with 63 flops, and the 25 other groups
are whole. The own scan and clock checks leave out only spare flops whose
clock is still tied.

Release 2.0 places 32 groups of the same 17 cells by the same rule, in a
stage of its own flow between the clock tree and global routing, so their
places are its own. None is used, so all 544 spare cells are left, with 64
flops whose clock is tied. They are 2.7% of the 20,325 logic cells, no
placed cell was moved for them, and a logic cell lies 9.2 um from its
nearest group on average and 99% lie within 19.0 um (spares stage report
of ``make release-2.0``).

9 Estimates and open items
==========================

The figures below rest on estimates and must be checked again when the
real memories arrive:

* every path into or out of a macro, because the macros have only a
  typical timing view,
* the power and static IR drop, because the macros' power is the estimate
  of 1.6 mW per 256x64 and 2.8 mW per 256x128 macro (1.89 and 3.30 mW in
  release 2.0),
* the skew and hold at the macro clock pins, which use the same view.

The open items of the release are listed in the README with their
figures. The static drop on VSS is 3.02% at SS in releases 1.0 to 1.2, over
the 3% limit, and a wider grid, which would change masks, was left to a
later release (section 6). Release 1.3 is that release: the 850 MHz grade
on release 2.0's masks reads 2.53%. Release 2.0 reads 2.97% there at
1 GHz, with 0.03 points of margin, and its M6 straps take 24.77% of the tracks against the 25% share,
so its grid cannot widen further on M6 if the real macros draw more than
the estimates. The starting utilization is 44.2% against 48% in both
grades, because the core cannot be lower than the upright tag macros. The
block holds 20,287 placed cells (macros included) and 544 spare cells in
release 1.2, and 20,635 and 544 in releases 2.0 and 1.3, against the estimate of
about 50,000 instances.

10 Compact derivative, release 3.0
==================================

Release 3.0 is the block in a smaller die, with the function, pins and
port budgets of releases 2.1 and 1.4 (*Jarnsaxa BTB: Specification*,
section 19). It is a new outline, not a drop-in for the released grades:
the die, the pin positions, the feed points and the macros differ, and
the pin names, their edges and their order do not. Both grades are one
mask set, closed at 1 GHz and signed off again at 850 MHz, as releases
2.0 and 1.3 are. The sections above hold for it where this section gives
no other figure.

The outline and the macros are listed below (final DEF sha256
c395a502...). The macros are the kit's ``fakeram_256x64``, upright, in one
band against the north edge, and they obstruct M1 to M4 only.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
die                             297.648 x 85.050 um (3.5:1), 25,315 um2
core                            293.328 x 80.730 um from (2.16, 2.16) um
macros                          12 ``fakeram_256x64``, each 16.72 x 42.0 um,
                                all at y = 40.77 um: bank 0 at x = 4.160,
                                28.880, 47.600, 72.320, 91.040, 115.760 um,
                                bank 1 mirrored at 165.168 to 276.768 um
pins                            110 north and 294 south on M5, in the order
                                of section 3
==============================  ==============================================

The pin groups lie along the edges in the order of section 3, at a pitch
of 1.056 um on the north edge and 0.912 um on the south edge, as listed
below. Every pin is the M5 stub of section 3. The exact place of each pin
is in the LEF abstract.

=====  =====  ======================  ===========
Edge   Pins   x (um)                  Pitch (um)
=====  =====  ======================  ===========
north  110    91.260 to 206.364       1.056
south  294    15.660 to 282.876       0.912
=====  =====  ======================  ===========

``clk`` lies at x = 148.812 um of the south edge.

Release 3.0's feed points are off the chip's feed pattern (section 6):
its VSS points lie (-4, +4) um from its VDD points, not (+20, +20) um, so
a chip with the pattern cannot feed both nets at these points. Release
3.1, which replaces it, has its points on the pattern (section 11), and
release 3.0 keeps its masks. Its drop below was signed off from these
points:

======  ==========================  ==========================
Net     x from the die origin (um)  y from the die origin (um)
======  ==========================  ==========================
VDD     10 + 40 i, 10 to 290        30 + 40 j, 30 and 70
VSS     6 + 40 i, 6 to 286          34 + 40 j, 34 and 74
======  ==========================  ==========================

The views are built by ``make handoff-3.0`` into ``build/btbc_1g/handoff/``
(1 GHz) and ``build/btbc/handoff/`` (850 MHz), with the names of section 2.
The GDS, the LEF, the netlist, the Liberty models and the SPEF of the two
grades are the same files byte for byte, and only the six constraint files
differ, the func files in the period of ``clk``. Both sets passed the
hand-off check (644 items each) and the guard measurement, whose largest
difference is 0.874 ps at TT (0.269 ps at SS, 0.557 ps at FF) against the
2 ps guard. The clock insertion and
the mean clock-to-output of the timing models are listed below.

=================================  ==============================  ==============================
Figure                             850 MHz, ``build/btbc``         1 GHz, ``build/btbc_1g``
=================================  ==============================  ==============================
clock insertion, SS, TT, FF        236.4, 175.5, 143.1 ps          236.4, 175.5, 143.1 ps
mean clock-to-output, SS, TT, FF   360.7, 259.2, 201.5 ps          360.7, 259.2, 201.5 ps
skew inside the block, SS          76.4 ps                         76.4 ps
=================================  ==============================  ==============================

The core's clock tree must balance the block at its insertion delay, which
is 16.4 ps longer at SS than that of release 2.0.

Power and drop at SS on the workload are listed below, from the whole
sign-off runs of both grades, with leakage at TT from ``make leakage``
on the final layout. Every macro is clocked only while read or written,
so the twelve macros draw less than the ten free-running macros of
release 2.0.

=========================  ===============  ===============
Figure                     850 MHz          1 GHz
=========================  ===============  ===============
power on the workload      41.80 mW         48.92 mW
of which the macros        39.07 mW         45.77 mW
leakage at SS              1.90 mW          1.90 mW
leakage at TT              1.58 mW          1.58 mW
VDD drop                   1.90%, 12.0 mV   2.23%, 14.0 mV
VSS drop                   0.89%, 5.6 mV    1.04%, 6.6 mV
=========================  ===============  ===============

The macro figure holds the Liberty power of the macros and the estimate
added per macro (1.6 mW at 850 MHz and 1.89 mW at 1 GHz), so power and
drop are estimates. The chip's budget must allow 2.23% on VDD and 1.04%
on VSS for the block at 1 GHz.

11 Release 3.1
==============

Release 3.1 is release 3.0 with fewer macro clock edges (*Jarnsaxa BTB:
Specification*, section 20). It takes release 3.0's place in the SoC
floorplan: the die, the core, the macros and every pin shape and its
position are those of section 10, and its LEF abstract gives every one of
the 406 pin shapes at the same place as release 3.0's. The function and
every port in every cycle are those of release 3.0. Both grades are one
mask set (final DEF sha256 7376be61...), closed at 1 GHz and signed off
again at 850 MHz.

Its feed points lie on the chip's feed pattern (section 6). The VDD
points are release 3.0's and the VSS points lie (+20, +20) um from them,
so the SoC that placed release 3.0 with its VDD points on the chip's VDD
points places release 3.1 at the same spot and meets both nets:

======  ==========================  ==========================
Net     x from the die origin (um)  y from the die origin (um)
======  ==========================  ==========================
VDD     10 + 40 i, 10 to 290        30 + 40 j, 30 and 70
VSS     30 + 40 i, 30 to 270        10 + 40 j, 10 and 50
======  ==========================  ==========================

Each point lies on an M7 strap of its net. The M6 straps beside the feed
rows follow each net's rows, so the grid differs from release 3.0's in M6
and the vias to it, and the GDS and the LEF's supply shapes are new.

The views are built by ``make handoff-3.1`` into
``build/btbc31_1g/handoff/`` (1 GHz) and ``build/btbc31/handoff/``
(850 MHz). The GDS, the LEF, the netlist, the Liberty models and the
SPEF of the two grades are the same files. The constraint files differ in
the period of ``clk`` and in the name of the database in their heading.
Both sets passed the hand-off check (644 items each) and the guard
measurement, whose largest difference is 0.549 ps at SS (0.321 ps at TT,
0.019 ps at FF) against the 2 ps guard.
The clock insertion and the mean clock-to-output of the timing models are
listed below beside release 3.0's.

=================================  ==============================  ==============================
Figure                             Release 3.0                     Release 3.1
=================================  ==============================  ==============================
clock insertion, SS, TT, FF        236.4, 175.5, 143.1 ps          213.4, 159.6, 130.9 ps
mean clock-to-output, SS, TT, FF   360.7, 259.2, 201.5 ps          340.8, 247.5, 194.8 ps
skew inside the block, SS          76.4 ps                         61.0 ps
=================================  ==============================  ==============================

The register root of release 3.1 has two delay stages instead of three,
so its clock insertion is 23.0 ps shorter at SS, and the core's clock
tree must balance the block at the new figure when it replaces release
3.0.

Power and drop at SS on the workload are listed below, from the whole
sign-off runs of both grades, with leakage at TT from ``make leakage`` on
the final layout.

=========================  ===============  ===============
Figure                     850 MHz          1 GHz
=========================  ===============  ===============
power on the workload      38.75 mW         45.34 mW
of which the macros        36.02 mW         42.19 mW
leakage at SS              1.88 mW          1.88 mW
leakage at TT              1.58 mW          1.58 mW
VDD drop                   1.35%, 8.5 mV    1.59%, 10.0 mV
VSS drop                   1.34%, 8.5 mV    1.57%, 9.9 mV
=========================  ===============  ===============

As in release 3.0, the macro figure holds the macros' Liberty power and
the estimate added per macro, so power and drop are estimates. The drop
is taken with ideal supplies at the points of the table above, so the
chip's budget must allow 1.59% on VDD and 1.57% on VSS for the block at
1 GHz with its supplies at those points. The
workload's power falls with the macro accesses, so a fetch stream with
fewer discarded lookups and fewer repeated updates saves less.
