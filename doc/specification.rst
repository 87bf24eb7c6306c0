.. ------------------------------------------------------------------
.. specification.rst  datasheet of the branch target buffer
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Specification
=======================================

1 Design
========

``btb`` is the branch target buffer of a mobile CPU core, with the speculative
and retire-side return stacks built in. It sits between instruction fetch on
its north edge and decode and branch resolution on its south edge. In each
cycle it names the next 32-byte fetch block, so fetch runs ahead without
waiting for decode to find the branches. Decode and branch resolution send
back redirects, branch updates and retires. Each core of the SoC carries one.

The block is implemented as one flat level with top module ``btb``, on ASAP7
with M8, M9, V7 and V8 removed, at 850 MHz (1176 ps) at SS, 0.63 V, 100 C. It
is not partitioned, because the taken-branch loop spans the whole outline and
any cut would fall inside it.

The main figures are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core clock                      850 MHz (1176 ps)
Scan shift clock                100 MHz (10000 ps), shift mode only
Addresses                       48-bit virtual, 4-byte instructions
Prediction rate                 one 32-byte block per cycle on sequential code
Taken-branch cost               one bubble
Redirect to first prediction    4 cycles
BTB capacity                    2 banks x 256 sets x 4 ways x 2 slots
Return stacks                   ``RAS_DEPTH`` entries each (40 as built)
Blocks in flight                32 at most
SRAM macros                     2 x ``fakeram_256x128``, 8 x ``fakeram_256x64``
Placed instances                about 50,000 (section 15)
Outline                         3.5:1, long edges north and south
==============================  ==============================================

The ports, the link rules and the word formats are given in *Jarnsaxa BTB:
Interface*.

2 Units
=======

The units are listed below with the RTL module that holds each.

============================  =====================================================
Module                        Unit
============================  =====================================================
``btb``                       port registers, reset register, unit wiring
``btb_bank`` (2)              five macro wrappers, tag compare and way select
``btb_lookup``                F0 to F2 control, next-fetch mux, slot select
``btb_return_stack``          speculative stack, top-of-stack register, checkpoints
``btb_retire_stack``          retire-side stack
``btb_inflight``              block IDs in flight and the output queue
``btb_update``                update queue, read-modify-write engine,
                              configuration and invalidation walk
``sram_tag``, ``sram_slot``   wrappers of the two macro types
``clock_gate``                wrapper of the integrated clock gate
============================  =====================================================

3 Lookup pipeline
=================

3.1 Stages
----------

A lookup passes three stages. F0 is the address selection that ends at the
macro address pins, which the macros capture at the edge that starts F1. F0
therefore shares its cycle with F1 of the block before on sequential code, and
with F2 of the block before after a taken branch. The stages are listed below.

=====  =========  ==============================================================
Stage  Name       Work
=====  =========  ==============================================================
F0     index      next-fetch mux selects the block address, bank and set index
                  drive the address pins of the bank's five macros
F1     read       the five macros are read, the four tags are compared, the
                  hitting way's 64-bit slot row and the hit are registered
F2     select     first-taken slot select, stack pop and push select, the
                  prediction is written to the output queue
=====  =========  ==============================================================

3.2 Next-fetch selection
------------------------

The next-fetch mux chooses the address of the next lookup by the priority
below.

========  ===========================  ========================================
Priority  Source                       Address
========  ===========================  ========================================
1         registered redirect          ``redirect_target``
2         taken branch in F2           stack top for a return or tail call,
                                       slot target otherwise
3         held next address            the address saved when a lookup could
                                       not start
4         sequential                   F1 block address plus 32 bytes
========  ===========================  ========================================

The held next address is a register with a valid bit. It is loaded whenever
the chosen address cannot start a lookup, so neither a stalled fetch link nor
a lack of free IDs loses the next block. The fetch-level rule that each
prediction starts at the previous one's next address is given in *Jarnsaxa
BTB: Interface*, section 3.1.

3.3 Taken-branch loop
---------------------

The loop runs from the F2 slot select through the stack select and the
next-fetch mux to the address pins of ten macros spread along the long axis,
and closes in one cycle. The cycles around a taken branch in block A with
target T are shown below.

=====  ==================  =====================  ==========
Cycle  F0 (address out)    F1                     F2
=====  ==================  =====================  ==========
1      A+32                A                      
2      T                   A+32, discarded        A
3      T+32                T                      (bubble)
4      T+64                T+32                   T
=====  ==================  =====================  ==========

The lookup of A+32 is discarded when F2 finds the taken branch, which is the
one bubble per taken branch. Without taken branches one block leaves F2 in each
cycle.

3.4 Redirect latency
--------------------

A redirect is registered at the port. The events that follow a redirect
accepted at edge *t*, with ``fetch_ready`` high and a free block ID, are
listed below.

=======  =============================================================
Edge     Event
=======  =============================================================
*t*      redirect accepted into the port register, epoch toggled
*t* + 1  the bank's macros capture ``redirect_target`` (F0 ends)
*t* + 2  F1 result registered
*t* + 3  F2 writes the prediction into the fetch output register
*t* + 4  the prediction is transferred to fetch
=======  =============================================================

The latency of 4 cycles is within the limit of five cycles from a fetch
address to its prediction.

4 Block IDs and output queue
============================

4.1 Lookup start and fetch link
-------------------------------

Every prediction takes a 5-bit block ID when it leaves F2. The IDs form a ring
with a 6-bit in-flight count, so up to 32 blocks are in flight. A retire frees
the oldest ID, and a redirect moves the allocation point back over the IDs
that it discards. The pointer checkpoint of each block (section 6.2) is kept at
its ID.

The output queue holds four predictions, and its head is the fetch output
register. A lookup starts only when, from registered values, the free queue
entries and the free IDs are each at least the number of lookups in F1 and F2
plus one. A live ID is thus not given out twice, and the queue does not
overflow. The rule as seen at the ports is in *Jarnsaxa BTB: Interface*,
section 3.2.

``fetch_ready`` is the one input that is not registered at the port. It drives
only the read pointer of the output queue and the load enable of the fetch
output register. The start rule reads the registered pointers, so no path
runs from ``fetch_ready`` into the loop or to another output. Its timing is
given in section 14.2.

4.2 Redirects
-------------

The cases below are settled in *Jarnsaxa BTB: Interface*, section 3.3 and
section 5.3, and the design follows them.

- An accepted redirect toggles an epoch bit, which predictions carry
  on ``fetch_epoch``. An old-epoch prediction already in the fetch output
  register stays valid until it is transferred, and fetch drops it.
  ``redirect_ready`` stays low for two cycles after a redirect and while such a
  prediction is waiting, so one epoch bit is enough.
- ``redirect_keep`` tells whether the named block still retires. At 1 (a
  mispredicted branch) it stays in flight. At 0 (an exception) it is
  discarded with the younger blocks, and its ID is freed.
- The redirect's lookup starts only if an ID is free after its discards.
  Otherwise its target waits in the held next address until a retire frees
  an ID.
- After reset no lookup starts until the first redirect is accepted, because
  the sequential address is not reset. That redirect names no block in
  flight.
- A retire and a redirect for the same block may be accepted at one edge. The
  retire is applied first, and the redirect does not apply the block's stack
  action again. A block never retires before its own redirect.

5 Memories
==========

Each bank holds one tag macro and four slot macros, ten macros in all. The
bank is VA[5], so sequential blocks alternate between banks, and the set index
is VA[13:6]. The macros are listed below.

======================  =====  ==============  ===================================
Macro                   Count  Size (um)       Row
======================  =====  ==============  ===================================
``fakeram_256x128``     2      16.72 x 84.0    four way tags of 32 bits
``fakeram_256x64``      8      16.72 x 42.0    the two 32-bit slots of one way
======================  =====  ==============  ===================================

The tag is VA[43:14], with VA[47:44] folded into its top four bits by
exclusive-or. A slot holds the branch offset, type, 24-bit target and a 2-bit
counter. The bit positions of both rows are given in *Jarnsaxa BTB:
Interface*, section 4. The macros have no write mask, so each write carries a
whole row. Only a typical Liberty view of them exists, and timing derates them
by 10%. Their signal and power pins are on M4, the signal pins along the left
edge of the unrotated macro.

6 Return stacks
===============

6.1 Actions and depth
---------------------

The speculative stack and the retire-side stack each hold ``RAS_DEPTH``
entries of 46 bits (VA[47:2]). The speculative stack keeps its top entry in a
register, and only that register feeds the next-fetch mux. The actions of
each branch type and the ring behaviour of a full or empty stack are given in
*Jarnsaxa BTB: Interface*, table 4 and section 5.1. Only a predicted-taken
branch acts on the speculative stack, and each taken branch costs a bubble,
so stack operations come at most in alternate cycles. A tail call pops and
then pushes in the same block.

``RAS_DEPTH`` is a parameter that may lie anywhere from 24 to 40 without
changing throughput. It is 40 as built, because the first synthesis came in
far below the planned size even at that depth (section 15).

6.2 Restore
-----------

The pointer and occupancy before each block's action are written into a
32-entry checkpoint table at the block's ID. A redirect rebuilds the
speculative stack in one of two ways, as given in *Jarnsaxa BTB: Interface*,
section 5.3. When no block older than the named one is in flight, every entry,
the pointer and the occupancy are copied from the retire-side stack. Otherwise
only the pointer and occupancy come from the checkpoint, and the top register
is reloaded from the entry below the pointer.

The full copy loads every speculative-stack bit at once (1,472 entry bits at
``RAS_DEPTH`` 32, with the pointer and the occupancy). It is started from
registered state, and its enable is driven from register copies, one per four
entries, so the net has a whole cycle and no copy drives more than 184 flop
enables.

7 Update engine
===============

Updates enter an 8-entry queue from the update link. Each branch update is a
read-modify-write of one set, with a read cycle of the bank's five macros, a
modify cycle, and a write cycle of the tag macro and at most one slot macro.
The bank's compare and way-select logic serves the read, so only the tag
row, the selected slot row and the hit vector travel to the engine. The
update rule is given in *Jarnsaxa BTB: Interface*, section 6.1.

The engine reads and writes a bank only in cycles in which no lookup uses it,
and does not take a cycle from the lookup. Without redirects a lookup uses
one bank at most two cycles in a row, so each bank is free at least once in
three cycles and the engine always progresses. An update does not read its
set before the previous update to that set has written it. The drain rates
that the link guarantees are given in *Jarnsaxa BTB: Interface*, section 6.2.
``update_ready`` is low while the queue is full.

Configuration packets travel in the same queue and take effect in queue
order. They set the BTB enable and the stack enable and can start an
invalidation walk, which writes a zero tag row into all 256 sets of both
banks in free bank cycles. The walk also runs after each reset, and lookups
miss while it runs.

8 Clocks, reset, modes and scan
===============================

8.1 Modes
---------

The block has one clock port, ``clk``, and one clock domain. The scan shift
clock arrives on the same port, because the core's clock controller selects
it upstream, so the two clocks do not run together. The modes are listed below
with the clock names used in the constraints and the sign-off limits.

=========  ==================  ==========  ================
Mode       Clock on ``clk``    Period      Case analysis
=========  ==================  ==========  ================
``func``   ``clk``             1176 ps     ``scan_en`` = 0
``shift``  ``scan_clk``        10000 ps    ``scan_en`` = 1
=========  ==================  ==========  ================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates early and late. Setup is timed at SS, 0.63 V, 100 C, and hold
also at FF.

8.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. It is registered once at
the south edge into the internal reset, which reaches the control registers
through a path of one whole cycle. Only control state is reset. The ready
outputs and ``fetch_valid`` are cleared straight from the pin, so no port
accepts a transfer while the logic behind it is in reset. The edges at which
they fall and rise, and the state after reset, are given in *Jarnsaxa BTB:
Interface*, section 7. With one clock domain, a reset always resets the
whole block.

8.3 Scan
--------

Every flop is a scan flop. The flops are stitched by location into 16 chains,
from ``scan_in[15:0]`` to ``scan_out[15:0]``, after a first global placement.
The macros are not part of the chains. Each clock gate has its test pin tied
to ``scan_en``, so all gated clocks run during shift. In ``shift`` mode each
port has 4.0 ns of input and output delay against ``scan_clk``.

9 Ports
=======

Each input is registered at the port and each output is driven from a
register, except ``fetch_ready`` (section 4.1). The port groups are listed
below, and each field is described in *Jarnsaxa BTB: Interface*, section 2.

=======  ==========================================  =========  ====
Edge     Ports                                       Direction  Pins
=======  ==========================================  =========  ====
north    ``fetch_*`` payload and ``fetch_valid``     out        109
north    ``fetch_ready``                             in         1
south    ``redirect_*`` with ``redirect_keep``       in         101
south    ``update_*``                                in         101
south    ``retire_*``                                in         54
south    ``redirect_ready``, ``update_ready``,       out        3
         ``retire_ready``
south    ``clk``, ``rst_n``, ``scan_en``,            in, out    35
         ``scan_in[15:0]``, ``scan_out[15:0]``
=======  ==========================================  =========  ====

The north edge carries 110 pins and the south edge 294. No pin is placed on
the short edges. The port budgets of ``func`` mode are listed below.

==================================================================  ===========  ============
Ports                                                               Input delay  Output delay
==================================================================  ===========  ============
``fetch_*``                                                         470 ps       470 ps
``redirect_*``, ``update_*``, ``retire_*``, ``rst_n``, ``scan_*``   590 ps       590 ps
==================================================================  ===========  ============

10 Metal stack
==============

The cost-down variant of the SoC has no M8 and M9 masks. A build-time script
derives the block's technology from the installed kit by removing M8, M9, V7
and V8 from the technology LEF, the routing tracks, the layer RC set-up and
the extraction rules, and changes nothing else. The kit's DRC and LVS decks
therefore apply as shipped. The derived files are written to the build area
and are not committed. Signals and the power grid share M1 to M7, as listed
below.

=====  ==========  =======  ================================================
Layer  Direction   Pitch    Use
=====  ==========  =======  ================================================
M1     vertical    36 nm    cell pins, followpins
M2     horizontal  36 nm    followpins, local routing
M3     vertical    36 nm    local routing
M4     horizontal  48 nm    macro pins and macro power pins, routing
M5     vertical    48 nm    straps, macro grid, port pins, routing
M6     horizontal  64 nm    straps, buses across the macro columns
M7     vertical    64 nm    straps with the feed points, routing
=====  ==========  =======  ================================================

The macros block M1 to M4 over their whole area. Wires that cross a macro
column therefore use M5 to M7, and the horizontal buses from the centre to
the outer columns run on M6.

The kit's cut layer V9 and the pad layer above it stand on M9. With M9 gone
they would have no layer below them, no via could be defined on V9, and the
router refuses a cut layer without vias. The script therefore removes V9 and
Pad as well. A block never uses the pad layer. In the extraction rules M8, M9
and Pad are levels 8 to 10, so their tables are removed and the layer count
becomes 7, while M1 to M7 keep their level numbers and every other line stays
as shipped. The script's test extracts a probe layout and runs the router's
DRC checker on it, and both give the same results with the derived files as
with the kit's.

11 Floorplan
============

11.1 Outline and core
---------------------

The die is 3.5 times as wide as it is high, with the long edges north and
south. The macros stand upright (R0 or MY), because their M4 pins can be
reached only by horizontal M4 from the side. Rotated by 90 degrees, a pin
would need a V4 from M5 whose M4 enclosure (46 nm wide) overlaps the macro's
M4 obstruction. The core is therefore at least 312 rows of 0.27 um (84.24 um)
high, the fewest whole rows that hold an 84.0 um macro column.

The core is sized for 48% utilization from the synthesized cell area and
the fixed macro area. The die adds a margin *m* of 2.16 um (8 rows) on each
side, which holds the pin stubs on M5. No power ring is needed, because the
supply arrives only at the M7 feed points (section 13). With the die height
*D* the core is (3.5 *D* - 2 *m*) wide and (*D* - 2 *m*) high, which gives
the sizes below (areas in um2, lengths in um).

::

   A_macro = 2 x 16.72 x 84.0 + 8 x 16.72 x 42.0 = 8,427
   A_core  = (A_cell + A_macro) / 0.48
   D       = (9 m + sqrt(25 m^2 + 14 A_core)) / 7

The core height is then rounded up to whole rows and not set below 312
rows, and the core width is rounded to whole sites of 0.054 um. At the height
floor the die is 309.96 x 88.56 um and the core 305.64 x 84.24 um (25,747
um2). That core reaches 48% at about 3,930 um2 of cells, and below that cell
area the core stays at the floor with a lower utilization. The design is not
padded to fill it. The first synthesized cell area fixes the outline, and
the resulting die and core sizes are kept with that run (see runs/). The
outline joins the sign-off limits at RTL freeze.

11.2 Macro columns
------------------

The ten macros stand in six columns of 84 um along the long axis. Each slot
column holds two ``fakeram_256x64`` macros stacked. Bank 1 mirrors bank 0
about the vertical centre line. The columns of bank 0 are listed below from
west to east.

=====================  ==============  ===========  ==============================
Column                 Macros          Orientation  Pin edge
=====================  ==============  ===========  ==============================
slot, ways 0 and 1     2 x 256x64      MY           east, into the bank channel
bank channel           cells           (18.36 um)
tag                    1 x 256x128     R0           west, into the bank channel
slot, ways 2 and 3     2 x 256x64      MY           east, into the centre
=====================  ==============  ===========  ==============================

The outer slot column stands against the core edge. The tag column and the
inner slot column stand back to back, abutting or with their gap under a
placement keep-out, so no short row is left between them. A keep-out of
2.16 um runs along the pin edge of each macro for the pin escapes on M4 and
M5. Each bank channel is 18.36 um (340 sites) wide, which leaves 14.04 um of
rows between its two keep-outs. Tap insertion leaves row segments shorter
than 14 um beside a macro without taps, and cells placed there would be out
of a tap's reach. Macros and channels take 137.04 um of the core width, and the centre
takes the rest (168.6 um at the height floor).

The centre holds the loop logic, the top-of-stack register, the return
stacks, the output queue against the north edge, and the port registers and
update engine against the south edge. The bank channels hold the tag compare
and the way select of ways 0 and 1, next to the macro pins that they read.

The pins are on M5. The fetch pins lie on the north edge above the output
queue, and the south pins lie below their port registers, both within the
span of the centre. ``clk`` enters at the middle of the south edge.

12 Clock tree
=============

The clock tree is built from a trunk that runs from ``clk`` to mid-height and
then east and west along the long axis. Its upper levels use a non-default
rule of double width and double spacing. The tree builder is given all
gated nets below the trunk taps, so the branches of all clock gates (about
110) are balanced together. The macro clock pins hang on the register tree,
not on a separate tree, and arrive no later than the mean register
arrival. An early macro clock keeps hold into the macros within about five
buffers per pin. The targets of the tree are listed below.

===========================================  =====================
Target                                       Value
===========================================  =====================
spread of arrivals over all sinks            55 ps
OCV allowance                                25 ps
skew, macros included                        80 ps at most
macro clock pins                             no later than the mean
                                             register arrival
port registers                               within 58.8 ps (5% of
                                             the period) of the mean
===========================================  =====================

The shift clock uses the same tree.

13 Power grid
=============

The grid uses M1 and M2 followpins on the rows, M5 vertical straps, M6
horizontal straps and M7 vertical straps. The macros' M4 power pins join the
M5 straps over each macro in a macro grid. Power arrives at M7 feed points on
the chip's 40 um pitch, offset so that each point falls on a strap of its
net inside the core. The points are listed below, with *i* and *j* counting
from 0 and the coordinates measured from the die origin.

====  =================================  ====================================
Net   Feed point (um)                    M7 straps
====  =================================  ====================================
VDD   (20 + 40 *i*, 20 + 40 *j*)         at *x* = 20 + 40 *i*
VSS   (40 + 40 *i*, 40 + 40 *j*)         at *x* = 40 + 40 *i*
====  =================================  ====================================

Only the points inside the core are used, and sign-off is given exactly
these as its power sources. At the height floor there are 16 VDD points and
14 VSS points. The straps take at most 25% of the M6 and of the M7 tracks,
because the fetch-to-macro buses need the rest, and the target is 20%. At the
target, the straps of both nets together block 8 um of tracks in each 40 um
of M7 width and of M6 height, counting the spacing that each strap blocks.

Static IR drop is held within 3% of the supply on each rail. The block is one
flat level, so the whole 3% belongs to it. The macros are uncharacterized, and
their power is estimated as listed below.

=====================  =====  =============  ==========
Macro                  Count  Each           Total
=====================  =====  =============  ==========
``fakeram_256x64``     8      1.6 mW         12.8 mW
``fakeram_256x128``    2      2.8 mW         5.6 mW
=====================  =====  =============  ==========

The cell power comes from the sustained workload's activity on the final
netlist.

14 Timing budget
================

14.1 Loop stages
----------------

Both stages of the taken-branch loop must close in one cycle. The budget of
each is derived below at SS with 5% OCV. The macro figures carry the 10%
derate of a typical-only view (218 ps clock-to-output becomes 240 ps and
50 ps setup becomes 55 ps). The logic and wire figures are estimates made
before synthesis.

==============================================  ========  ========
Item (ps)                                       F1        F2
==============================================  ========  ========
period                                          1176      1176
setup uncertainty                               -35       -35
skew budget                                     -80       -80
available for the path                          1061      1061
macro clock-to-output, derated                  240
compare, way select, bank mux, wire to F2       360
select logic, next-fetch mux, index fan-out               545
macro setup, derated                                      55
path estimate                                   600       600
margin                                          461       461
==============================================  ========  ========

The index fan-out runs about 190 um from the centre to the address pins of
the outer slot columns, over the macro columns on M6. The macro inputs need
about 50 ps of hold at each corner, and up to five hold buffers per macro
input are allowed for.

14.2 Ports
----------

A port budget counts from the mean clock arrival at the registers, and a port
register may arrive up to 58.8 ps from that mean. The time left inside the
block for each edge is derived below.

========================  ============  =================  ===================
Edge                      Outside (ps)  Left (1176 - 35    Left after 58.8 ps
                                        - outside)         offset
========================  ============  =================  ===================
north                     470           671                612
south                     590           551                492
========================  ============  =================  ===================

The registered ports use these budgets for the wire between pin and register,
which is short because each register stands next to its pin. ``fetch_ready``
runs from its pin above the output queue through a buffer tree to the read
pointer of the output queue and to the load enable of the 109 flops of the
fetch output register, which stands against the north edge. That path has the
612 ps of the north edge and no other load.

15 Size estimate
================

The estimate by unit at ``RAS_DEPTH`` 32 is listed below. It was made before
synthesis and falls well below the stated 50,000 placed instances. The first
synthesis corrects it, and runs/ holds the synthesized count and the placed
count with hold buffers and taps (see runs/).

================================  ======  =======
Unit                              Flops   Cells
================================  ======  =======
return stacks and checkpoints     3,140   9,500
update engine                     1,150   3,500
lookup, banks, next-fetch         400     3,000
output queue and IDs in flight    450     1,300
port registers and control        350     900
total                             5,490   18,200
================================  ======  =======

``RAS_DEPTH`` moves about 2,200 cells over its range. If the synthesized cell
area falls short of the 3,930 um2 that fills the core at the height floor,
``RAS_DEPTH`` is raised to 40 and any remaining shortfall is listed with its
figure.

16 Sign-off and status
======================

The sign-off command judges ``btb`` in both modes against the targets given
here.
Short scripts of the project check the targets that it does not measure:
the SLVT share (at most 32% of cells), the skew of section 12 with the macro
clock pins, the strap share of section 13, the absence of shapes on M8, M9,
V7 and V8 in the GDS, the outline, pin edges and utilization of section 11,
a scan shift through each chain, and a four-state simulation in which no
control output is unknown after reset.

The sustained testbench run reports the figures below.

======================================  ======
Figure                                  Target
======================================  ======
``sequential_cycles_per_prediction``    1.0
``bubbles_per_taken_branch``            1.0
``redirect_latency_cycles``             5 at most (4 by design)
======================================  ======

RTL freeze is not yet declared. The results of each run are recorded in
runs/.
