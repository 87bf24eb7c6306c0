.. ------------------------------------------------------------------
.. 2026-12-20-tag-macro-r90.rst  turned macros and their pin access
.. ------------------------------------------------------------------

=========================================
Run record: macros turned by 90 degrees
=========================================

1 Run
=====

The core is held at 312 rows because an upright tag macro is 84.0 um high.
Turned by 90 degrees it is 16.72 um high, and 48% at 3.5:1 then needs a core
of only 81.00 um. This run tested whether the router can reach the M4 pins
of a turned macro. It was made on commit 5fe4376 with the floorplan and grid
scripts changed for the run, in a build folder of its own with
``make final THREADS=6``, and it stopped in detailed routing. None of the
changed scripts was kept.

The outline came from the formula of the *Specification*, section 11.1,
without the height floor, as listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
die                             298.62 x 85.32 um, aspect 3.500
core                            294.30 x 81.00 um from (2.16, 2.16) um,
                                300 rows
utilization at the floorplan    47.7% (2,940.9 um2 of cells, 8,426.9 um2
                                of macros)
==============================  ==============================================

Each bank was a stack 84 um wide at its end of the core, with the address
pins of every macro at the end that faces the centre. The lower slot row
faces north and the upper slot row faces south into the slot channel
between them (18.6 um), and the tag, flush with the top of the core, faces
south into the tag channel (12.2 um). The two slot macros of a row stand
0.24 um apart, and every macro has a keep-out of 4.0 um on each side. The
lower left corners of the second variant are listed below in die
coordinates, with OpenROAD's orientation names.

==============  ==========  ================  ==================  ========  ===============  =====
Row             Macros      x, bank 0 (um)    x, bank 1 (um)      y (um)    Orientation      Pins
==============  ==========  ================  ==================  ========  ===============  =====
lower slot row  ways 0, 1   2.160, 44.400     254.424, 212.184    2.168     R270, MYR90      north
upper slot row  ways 2, 3   2.160, 44.400     254.424, 212.184    37.488    MXR90, R90       south
tag             tag         2.160             212.424             66.432    MXR90, R90       south
==============  ==========  ================  ==================  ========  ===============  =====

Both variants put every pin centre on an M5 track (0.012 + 0.048 *k* um),
which moved bank 1 by 36 nm toward the centre. The first variant placed the
rows at y = 2.160, 37.530 and 66.440 um, on the core edge and the row grid.
The second moved them by less than one track, so that the pin centres also
lie on M4 tracks (0.012 + 0.048 *k* um). The 404 ports stayed on the north
and south edges as before.

Turned, the macros' M4 supply pins run vertically, parallel to the M5 straps
of the macro grid, which then met none of them, and the grid stage's
connectivity check failed on all ten macros. For the run the macro grid used
M6 straps of 0.288 um at 4.0 um pitch (offset 1.0 um), joined to M4 by
stacked vias and to M7 at the M6-to-M7 cut pitch of the core grid. The
strap shares were then 19.21% on M6 and 17.46% on M7.

2 Pin access
============

2.1 Pins off the M4 tracks
--------------------------

With the pins on M5 tracks alone, the router found no access point on any
signal pin of the ten macros, 1,646 in all (139 on each slot macro, 267 on
each tag), in each of the four orientations, and stopped before its first
round:

.. code-block:: text

   [ERROR DRT-0073] No access point for bank\[0\].bank.slot_memories\[3\].slot_memory.memory/rd_out[0] (fakeram_256x64).

2.2 Pins on M4 and M5 tracks
----------------------------

With the pins on both, every pin got an access point, a V4 from M5 onto the
pin. The violations levelled off near 2,190 from the seventh round on, the
router ended after 16 rounds with 3,579, and extraction then stopped on one
net left open, so no routed database was written. The report lists 3,515
violations, and 3,508 of them lie on the pin edges of the macros, as listed
below.

=======================  ======  ======  ===============================================
Violation                Layer   Count   Between
=======================  ======  ======  ===============================================
short                    M4      1,646   a signal net and the macro, one at every pin
metal spacing            M4      1,300   a signal net and the macro's VDD or VSS pins
corner spacing           M4      345     a signal net and the macro's VDD or VSS pins
end-of-line spacing      M4      207     a signal net and the macro's VDD or VSS pins
end-of-line keep-out     M4      10      signal nets at the pins
cut spacing, min. area   other   7       signal nets in the channels
=======================  ======  ======  ===============================================

One short and the wiring at its pin (``wd_in[12]`` of a slot macro, which
spans 24.720 to 24.744 um) are shown below, from the report and the DEF.

.. code-block:: text

   violation type: Short
           srcs: net:net2335 inst:bank\[0\].bank.slot_memories\[0\].slot_memory.memory
           bbox = (24.7090, 18.8640) - (24.7930, 18.8880) on Layer M4

         NEW M4 ( 24732 18876 ) RECT ( 11 -12 61 12 )
         NEW M4 ( 24732 18876 ) VIA45

3 Cause
=======

The pins of both macros are squares of 24 x 24 nm on M4 at the master's
left edge, and the macro's M4 obstruction covers its whole area, pins
included. Upright, a pin lies on an M4 track, and a horizontal M4 wire
reaches it along that track from outside the macro, so none of the net's
metal enters the obstruction beyond the pin. Turned, the M4 tracks run along
the pin edge and not into it. The only way in is a V4 from M5, whose M4
landing is 46 nm long in the via itself and must be 84 nm long to meet the
M4 minimum area of 0.002 um2. The router drew exactly that, and 60 nm of it
lies in the obstruction beside the pin, which is the short at every pin. The
macro's own M4 supply pins end 48 nm from the pin edge, within the M4
spacing of the same landing.

Putting the pins on M4 tracks was needed for any access point (section
2.1), but it cannot make the landing shorter, so no position of a turned
macro removes the shorts. The variants in the orientation (R90, R270 and
their mirrors) turn the same pins to other edges and fail alike.

4 Sign-off DRC deck
===================

A GDS was streamed by the flow's GDS merge from the routed DEF of section
2.2 and judged with
``signoff run signoff/btb.toml --only drc --out build/signoff/r90_drc -j 6``,
which gave the lines below.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 558 s
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (37.72, 37.12) in btb; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 54 of the die's 270 windows; --seed draws others

The one judged marker is one of the router's cut spacing violations in the
bank 0 slot channel, 0.37 um from the pins. One window (59.2 to 70.2 um by
65.7 to 75.6 um) covers 38 pins of the bank 0 tag, and the deck marks
nothing at them, because the GDS holds the macros' pins but none of the
metal behind their obstruction. The deck therefore cannot show this fault,
and the router's shorts stand as the verdict.

5 Outcome
=========

The macros stay upright, the core stays at 312 rows, and the starting
utilization stays an open item at 44.2%. The figures of the turned layout
are compared below with the upright layout rebuilt from 5fe4376 in the same
session at 6 threads (timing at global route, in ps).

=====================================  ===================  ======================
Figure                                 Upright (5fe4376)    Turned, pins on tracks
=====================================  ===================  ======================
die (um)                               309.96 x 88.56       298.62 x 85.32
core rows                              312                  300
utilization at the floorplan           44.2%                47.7%
strap share at the grid, M6 and M7     19.22%, 17.59%       19.21%, 17.46%
setup slack, slow                      133.5                112.6
hold slack, fast                       6.4                  6.6
global route overflow                  0                    0
router violations left                 0                    3,579
pins without access point, off track   0                    1,646
=====================================  ===================  ======================

6 Not checked
=============

- No wrong-way M4 stub from outside the macro onto a pin was drawn. The
  router offered none, no setting was tried to force one, and whether the
  kit's deck accepts such a stub is unknown.
- The macro LEFs were not changed. The obstruction stands for the macro's
  own metal, and the LEFs are the kit's.
- Only detailed routing and the DRC deck ran on the turned layout. Timing
  after routing, LVS, IR drop and the own checks were not run, and the
  timing at global route rests on the M6 macro grid written for the run.
