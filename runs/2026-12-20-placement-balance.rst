.. ------------------------------------------------------------------
.. 2026-12-20-placement-balance.rst  why the centre logic sits east
.. ------------------------------------------------------------------

===========================================
Run record: placement balance of the centre
===========================================

1 Run
=====

``make final THREADS=4`` was run at commit 5fe4376. The layout has the
same cell count (23,172) and clock skew (69.3 ps slow, 42.0 ps fast) as
the recorded one, and its placed picture is identical to
``runs/btb_placed.png``. In that picture the logic stands east of the
middle of the centre, and the rows between bank 0's inner slot column
(72.32 um) and the logic are nearly empty.

The global placement DEF was read for the position of each unit. Registers
carry their unit in their names, and each combinational cell was given the
unit of most of its neighbours. The bank buses were measured as the nets
on the macro pins and as the distance from each macro pin to every register
on a path through it. Setup paths through the macro pins of each bank were
reported with ``report_checks``, with placement parasitics after global
placement and with the extracted SPEF after the ECO stage. To find the
cause, global placement alone was run again on the same scan database
with one thing changed at a time.

2 Cause
=======

The placement is listed below by unit (global placement, x of the
area-weighted centroid). The middle of the die is at x = 154.98 um.

==========================  ===============  ======
Unit                        Cell area (um2)  x (um)
==========================  ===============  ======
retire-side stack           1,149.6          185.7
speculative stack           1,057.8          178.8
update engine               721.4            157.7
in-flight unit              291.1            153.5
lookup                      186.7            148.4
retire port registers       27.9             214.1
redirect port registers     50.7             137.1
all cells                   3,568            172.6
==========================  ===============  ======

The south pins are placed in the order of the netlist's ports. The reset
and scan ports come first and take x = 77.9 to 95.3 um, followed by
redirect (95.8 to 149.1 um), update (149.7 to 203.5 um, with ``clk`` at
154.96 um) and retire (204.1 to 232.6 um). The retire-side stack has no
macro pin and follows its port registers under the retire pins, and the
speculative stack follows it through the restore bus, which loads every
speculative entry from the retire-side stack. The two stacks hold 62% of
the cell area, so they set where the whole logic stands. The reset and
scan ports at the west end do not balance this. Until the chains are
stitched, the scan inputs are unconnected, the scan outputs are driven by
tie cells and ``scan_en`` is held constant, so these 34 ports pull on
almost nothing.

The runs of global placement that isolate the cause are listed below.

========================================  ========  =============  ===========  ========
Change                                    Cells x   Retire-side    Placer HPWL  WNS (ps)
                                          (um)      stack x (um)   (um)
========================================  ========  =============  ===========  ========
none                                      172.6     185.7          255,487      46.5
placement not timing-driven               173.5     187.4          217,814      -433.6
target density 0.45                       165.4     180.6          275,042      142.2
target density 0.75                       171.7     183.1          246,599      60.6
south pins mirrored about the middle      135.1     119.2          257,140      47.0
retire pins at the west end               144.6     127.0          255,653      99.3
retire pins at the middle                 143.3     130.6          260,258      143.7
========================================  ========  =============  ===========  ========

Mirroring the south pins mirrors the layout (the cells stand 19.9 um west
of the middle against 17.6 um east), and moving the retire pins alone takes
the stacks with them. Timing weights and the target density move the
centroid by 7.2 um at most. The run without timing-driven placement leaves
out the placer's repair, so its WNS is not comparable. The macro pins are
symmetric about the middle. Bank 0 faces the centre at 18.88, 36.88 and
72.32 um and bank 1 at 291.08, 273.08 and 237.64 um, each pair the same
distance from x = 154.98 um. The fetch pins are spread evenly about the
middle, and the fetch output registers stand at 153.5 um.

3 Cost to the banks
===================

The gap does not lengthen bank 0's paths. The registers that capture a
read (the lookup's F2 registers and the update engine's read registers,
at x = 136 to 155 um) stand west of the stacks, and so do most registers
that drive the address pins. Bank 0's data nets are longer at the macro pins, because its first
compare and way-select gates are spread over the gap, but the length only
moves along the path. Bank 1's read paths cross the stacks, and the
block's worst path after global placement is one of them:

.. code-block:: text

   Startpoint: bank[1].bank.tag_memory.memory
   Endpoint: update.read_slot_row[0]$_DFFE_PP_
                               46.5   slack (MET)

The figures of each bank are listed below, for the layout as built.

=================================================  ==========  ==========
Figure                                             Bank 0      Bank 1
=================================================  ==========  ==========
data nets on macro pins, placer HPWL (um)          29,696      28,358
data nets on macro pins, routed (um)               30,334      25,976
index nets (address, enables), routed (um)         1,434       1,482
macro output to capturing register, mean (um)      127.0       136.6
launching register to address pin, mean (um)       137.7       151.1
launching register to chip enable, mean (um)       179.0       149.5
read paths to registers, routed (um)               37,327      39,068
worst read slack, global placement (ps)            268.5       46.5
worst slack into address pins, global (ps)         339.1       306.4
worst read slack after the ECO stage (ps)          278.6       265.6
worst slack into address pins, after ECO (ps)      281.1       247.1
lookup to address pins, after ECO (ps)             352.3       301.4
=================================================  ==========  ==========

Of the register distances, only that of the chip enable is longer for
bank 0, because the update queue that drives it stands at 170.8 um. The clock tree stage's
repair takes bank 1's worst read path from 46.5 to 191.8 ps, and the
block's worst path after the ECO stage (135.3 ps) lies within the in-flight
unit, away from the macros. Moving the stacks west hands the long read
paths to bank 0. With the south pins mirrored, bank 0's worst read slack
after global placement falls from 268.5 to 47.0 ps and bank 1's rises to
250.2 ps. The stacks must stand on one side of the lookup and the update
engine, and the bank on that side has the longer read paths.

4 Candidate taken through routing
=================================

The smallest pin change that the cause points to was taken through the
whole flow. The scan ports of chains 8 to 15 were moved to the east end of
the south edge, next to the strips that those chains stitch, so that the
functional pins are centred on the middle within 1 um. The figures before
and after are listed below.

=============================================  ==========  ==========
Figure                                         As built    Candidate
=============================================  ==========  ==========
placer HPWL (um)                               255,487     256,531
centroid of the cells, x (um)                  172.6       169.2
WNS after global placement (ps)                46.5        79.2
WNS after the clock tree, slow (ps)            135.8       137.3
hold after the clock tree, fast (ps)           5.8         4.4
routed wire (um)                               304,307     305,536
router violations                              0           0
WNS after the ECO stage, slow (ps)             135.3       136.5
hold after the ECO stage, fast (ps)            7.3         9.2
clock skew, slow (ps)                          69.3        72.4
bank 0 into address pins, after ECO (ps)       281.1       268.6
bank 0 lookup to address pins, after ECO (ps)  352.3       268.6
bank 0 worst read, after ECO (ps)              278.6       277.4
cells                                          23,172      23,502
=============================================  ==========  ==========

The candidate moves the logic 3.4 um west. It lengthens the wire by 0.4%,
adds 330 cells and 3.1 ps of skew, and leaves bank 0's paths shorter of
slack after the ECO stage. The gain in WNS after global placement is gone
once the clock tree stage has repaired. The change was therefore not kept,
and no flow file or setting was changed. ``runs/btb_placed.png`` stays the
placed picture of the block.

5 Not checked or open
=====================

Each placement was drawn once, with the placer's default seed, so
differences of a few picoseconds were not checked against other draws.
The unit of each combinational cell is an estimate from its neighbours,
so the unit centroids are approximate. The pins of every changed run were
moved on the scan database ahead of global placement, not in the floorplan
script, so the floorplan check was not run on them. Sign-off was not run
on the candidate, and its skew comes from ``checks/clock_skew.py`` on its
final database, as ``make clock-skew`` runs it for the layout as built. The
length of the scan wiring to the ports was not measured. Whether the
stacks could stand north of the lookup and the update engine, off the
line between the banks, was not tried, since an order of the pins moves
the units only along the long axis.
