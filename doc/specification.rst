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
Planned size                    16,982 synthesized and 23,172 placed
                                cells, corrected from the estimate of
                                about 50,000 instances (section 15)
Outline                         309.96 x 88.56 um (3.5:1), long edges
                                north and south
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
``sram_tag`` (2),             wrappers of the two macro types
``sram_slot`` (8)
``clock_gate``                wrapper of the integrated clock gate (127 in the
                              synthesized netlist)
``btb_pkg``                   package of widths, word formats and encodings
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
2         taken branch in F2           stack top for a return, and for a
                                       tail call while the tail-call disable
                                       is 0, slot target otherwise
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
only the read pointer of the output queue, the load enable of the fetch
output register and the next state of the ``redirect_ready`` register, as
*Jarnsaxa BTB: Interface*, section 3.1 gives. The start rule reads the
registered pointers, so no path runs from ``fetch_ready`` into the loop or
combinationally to an output. Its timing is given in section 14.2.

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
then pushes in the same block, except while the tail-call disable of
section 7 is set, which predicts it as a jump with no stack action.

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

The full copy loads every speculative-stack bit at once (1,840 entry bits at
``RAS_DEPTH`` 40, with the pointer and the occupancy). Each entry has a clock
gate of its own, and the copy opens the gates of all entries. Its enable is
registered in one copy per group of eight entries and reaches the gates one
cycle after the redirect, so the net has a whole cycle and no copy drives
more than eight gate enables. The first block of the new epoch reaches F2 one
cycle later, and F2 is empty in between.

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
order. They set the BTB enable, the stack enable, the conditional-branch
enable and the tail-call disable, and can start an invalidation walk, which
writes a zero tag row into all 256 sets of both banks in free bank cycles.
The walk also runs after each reset, and lookups miss while it runs. The four
settings are single flops with a load enable and no clock gate, since clock
gates serve only the wide registers of the ports, queues and stacks. The
conditional-branch enable (added in release 1.1) is applied in F1 beside the
BTB enable: a conditional slot that it suppresses is not taken at F2, so the
next-fetch select and the stacks see a block without that branch.

The tail-call disable (added in release 1.2) is also read in F1. While it is
1, the push and pop bits of a tail-call slot are cleared before the F2
register, so the F2 stack select passes the slot target and the stacks see no
action. At F2 a taken tail call whose push bit is clear is reported as a jump.
The type, the next address and the stack action of a lookup thus follow the
one value it read in F1. The type select feeds only the output queue, and the
F2 slot select, stack select and next-fetch mux are the same as in release
1.1, so cycle two of the loop gains no logic. In F1 the field adds one gate to
the push and pop bits ahead of the F2 register. Its reset value is 0, so that
a configuration packet written for release 1.1 keeps tail calls predicted. The
effect on the speculative stack and what a later return predicts are given in
*Jarnsaxa BTB: Interface*, section 6.4.

The configuration fields, their reset values and the rule for the lookups
that see a change are given in *Jarnsaxa BTB: Interface*, section 6.4. With
the queue empty, a packet accepted at edge *t* leaves the lookup that starts
after edge *t* with the previous settings, the lookup that starts after edge
*t* + 1 may use either, and every later lookup uses the new ones. As built,
the settings registers load at edge *t* + 2 and are read in F1, so the
lookup that starts after edge *t* + 1 already uses the new settings. This
holds for the BTB enable since release 1.0, for the conditional-branch
enable and for the tail-call disable alike. The stack enable is read in F2,
so the lookup that starts after edge *t* already uses a new stack enable.
The ``enable_edge`` run still
requires the previous settings for the lookup that starts after edge *t* + 1
and stays a listed miss (section 16.1).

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

Every flop is a scan flop. The flops are stitched into 16 chains, from
``scan_in[15:0]`` to ``scan_out[15:0]``, after a first global placement. The
flops are grouped by the clock gate behind their clock pin (128 groups with
the free clock), each group is walked as a serpentine that starts and ends
at its south side, and the groups follow one another west to east. The
sequence is then cut into the 16 chains, so that a shift hop changes clock
gate only where one group ends and the next begins. A hop between two gated
branches sees the derated clock paths of both, which made three quarters of
the hold buffers when the chains were stitched by location alone (*Run
record: hold buffers and scan chain order*). The macros are not part of the
chains. Each clock gate has its test pin tied
to ``scan_en``, so all gated clocks run during shift. In ``shift`` mode each
port has 4.0 ns of input and output delay against ``scan_clk``. As built, the
6,188 scan flops of release 1.1 stand in chains of 386 and 387 flops. The
register that release 1.1 added joined chain 11 at the nearest hop, because
that chain was one of the four with 386 flops. The 64 spare flops of section
17.1 stand off the chains.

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
the extraction rules. The cut and pad layers that stand on M9 go with them,
and nothing else changes, so the kit's DRC and LVS decks apply as shipped. The derived files are written to the build area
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
the outer columns run on M6, the only horizontal layer above the macros.

The kit's cut layer V9 and the pad layer above it stand on M9. With M9 gone
they would have no layer below them, no via could be defined on V9, and the
router refuses a cut layer without vias. The script therefore removes V9 and
Pad as well, and no block uses the pad layer. In the extraction rules M8, M9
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
is reached only by a V4 from M5 whose M4 landing (46 nm, 84 nm with the
minimum-area patch) overlaps the macro's M4 obstruction. A trial floorplan
with every macro turned on a 300-row core (47.7% at the start) gave 1,646
such shorts, one at each macro signal pin, and 3,579 router violations
(*Run record: macros turned by 90 degrees*). The core is therefore at least
312 rows of 0.27 um (84.24 um) high, the fewest whole rows that hold an
84.0 um macro column.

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
rows, and the core width is rounded to whole sites of 0.054 um. The first
synthesis at ``RAS_DEPTH`` 40 gave 2,942.7 um2 of cells (section 15), for
which the formula asks for a core of only 80.7 um. The core is therefore
held at the height floor, and the outline as built is listed below (floorplan
stage of the build of ce477e8, whose cells come from the present synthesis).

====================================  ==========================================
Figure                                Value
====================================  ==========================================
die                                   309.96 x 88.56 um, aspect 3.500
core                                  305.64 x 84.24 um from (2.16, 2.16) um,
                                      312 rows, 25,747 um2
macro area                            8,426.9 um2
synthesized cell area                 2,940.9 um2
cell area that would fill 48%         3,931.7 um2
utilization at the floorplan          44.2%
shortfall against 48%                 990.8 um2 of cells (3.8 points)
====================================  ==========================================

The starting utilization of 48% is not reached, because the core cannot be
lower than the macro columns and the design is not padded with logic to fill
it. Placement repair, the clock tree and hold repair add buffers later, and
in the routed layout the cells and macros take 48.5% of the core with the tap
cells (12,481 um2, runs table, 17ba40b). The outline joins the sign-off
limits at RTL freeze.

11.2 Macro columns
------------------

The ten macros stand in six columns of 84 um along the long axis. Each slot
column holds two ``fakeram_256x64`` macros, ways 0 and 2 below and ways 1
and 3 above. Bank 1 mirrors bank 0 about the vertical centre line. The
positions as built are listed below, as the lower left corner of each macro
in die coordinates.

=========================  ==========  ========  =============  ===========  ==========
Column                     Macros      x (um)    y (um)         Orientation  Pin edge
=========================  ==========  ========  =============  ===========  ==========
bank 0 slot, ways 0 and 1  2 x 256x64  2.16      2.16, 44.40    MY           east
bank 0 tag                 256x128     36.88     2.16           R0           west
bank 0 slot, ways 2 and 3  2 x 256x64  55.60     2.16, 44.40    MY           east
bank 1 slot, ways 2 and 3  2 x 256x64  237.64    2.16, 44.40    R0           west
bank 1 tag                 256x128     256.36    2.16           MY           east
bank 1 slot, ways 0 and 1  2 x 256x64  291.08    2.16, 44.40    R0           west
=========================  ==========  ========  =============  ===========  ==========

The outer slot column stands against the core edge, and its pins face the
bank channel, as do the pins of the tag. The tag column and the inner slot
column stand back to back, 2.0 um apart. Every macro carries a placement
keep-out of 4.0 um on its east and west sides and 1.0 um above and below,
which holds the pin escapes on M4. The keep-out is the same on both sides, so
the gap between the tag and the inner slot column lies wholly under it and
leaves no short rows. The spans across the long axis are listed below from
west to east, and bank 1 repeats them in mirror image.

=========================  ================  ==========  ===========================
Span                       x (um)            Width (um)  Rows between keep-outs (um)
=========================  ================  ==========  ===========================
bank 0 outer slot column   2.16 to 18.88     16.72
bank 0 channel             18.88 to 36.88    18.00       10.00
bank 0 tag column          36.88 to 53.60    16.72
column gap                 53.60 to 55.60    2.00        none
bank 0 inner slot column   55.60 to 72.32    16.72
centre                     72.32 to 237.64   165.32      157.32
bank 1                     237.64 to 307.80  70.16
=========================  ================  ==========  ===========================

The two slot macros of a column stand 0.24 um apart, the upper one flush
with the top of the core, which is what the 84.24 um core leaves. The lowest
pins of a slot macro sit 48 nm above its edge. Against an abutting macro
below, the wire into such a pin faces that macro's M4 obstruction, which the
wide-metal spacing table holds to 72 nm, so the router could not reach the
pin. The gap of five M4 tracks removes the four spacing violations of the
first routed layout (*Run record: first routed database*, sections 2 and 3).

The centre holds the loop logic, the return stacks, the output queue, the
in-flight unit, the update engine and the port registers. As built, the
placer puts nearly all logic there. The bank channels hold 45 and 61 cells
beside the 624 tap cells of each (build of ce477e8), so the tag compare and
way select stand in the centre, not in the channels.

The pins are on M5, within the span of the centre less its keep-outs. The
110 fetch pins lie on the north edge from x = 79.1 to 230.8 um at 1.392 um
pitch, and the 294 south pins from x = 77.9 to 232.6 um at 0.528 um pitch.
``clk`` enters at x = 154.96 um, the middle of the south edge.

12 Clock tree
=============

12.1 Structure
--------------

The clock tree is one tree, built by the tree builder from the ``clk`` pin
over the 6,187 registers and 127 clock gates, so the branches behind the
clock gates are balanced against each other and against the registers on
the free clock. A trunk of its own along the long axis, with separately
built trees below its taps, was tried first. The tree builder then built
each tap net and gated net as a tree of its own, with latencies that were
never matched, and the skew with derates came to 191.9 ps (*Run record:
clock tree and macro clocks*, section 2). The registers fill the centre and
only the macros stand at the ends, so no long register trunk is needed.

The ten macro clock pins are taken off the clock net before the tree is
built and hung on it afterwards through feed chains. Macro pins within 25 um
of each other along the long axis share a feed buffer, which gives four
groups of two or three pins, and each feed buffer hangs on the clock pin
through a chain of stages, one per 80 um of the way. The far groups, 150 to
200 um from the clock pin, cannot arrive before the mean register arrival
from any level of the tree, so the register tree is delayed at its root by
two stages. The nearer groups then take delay stages until they arrive
within 20 ps before the mean, with a guard of 4 ps for legalizing and
routing. Because every macro is clocked before the registers that feed it,
none of the 868 macro input pins needs a hold buffer, and none has one.

The trunk is the part of the tree that drives only buffers, which is the
clock pin's net, the root delay stages, the first level of the tree and the
feed chains (26 nets). It takes a non-default rule of double spacing at the
least width. The router drew a rule of double width as tapers of least width
on every layer (852 um of trunk wire), so the rule doubles the spacing alone,
and 2 um of trunk wire remain tapered at pins. Clock wires use M4 to M7. The
shift clock uses the same tree.

12.2 Skew
---------

Skew is measured over every register and macro clock pin as the latest late
arrival less the earliest early one, so the 5% derates are part of it. The
figures of the routed layout of 17ba40b after the ECO stage are listed below
against their limits (*Run record: clock tree and macro clocks*, section 5).

==================================  ===================  =============  =============
Figure                              Limit                Slow           Fast
==================================  ===================  =============  =============
skew with derates, macros included  80 ps                73.3 ps        42.8 ps
register spread                                          17.6 ps        10.5 ps
mean register arrival                                    247.2 ps       142.7 ps
port registers off the mean         58.8 ps (5% of the   9.1 ps         5.8 ps
                                    period)
macros against the mean             before the mean      -28.3 to       -19.1 to
                                                         -7.9 ps        -4.3 ps
==================================  ===================  =============  =============

The macros drift about 10 ps earlier from the clock tree stage to the routed
layout, which takes 10 to 15 ps of the skew limit. Sign-off's clock check
passed on the same layout with 17.6 ps of clock skew and 8.9 ps of port
register skew (*Run record: sign-off of the first routed layout*, section 3).
The project's clock skew check (section 16.3) gave 69.3, 51.3 and 41.6 ps at
SS, TT and FF on the routed layout of ce477e8, and 70.0, 51.9 and 42.2 ps on
that of 2ee4596.

The clock tree stage judges the macros on wires estimated from placement,
so it holds them to the hold budget at their inputs rather than to the
mean. A macro may clock after the mean register arrival by as much as the
least hold slack at its inputs exceeds the 5 ps margin of hold repair,
because up to there no hold buffer is placed in front of it. The stage stops
on any failure of its clock report, and the reports of the routed stages
hold every macro before the mean. At the clock tree stage of release 1.0,
the latest macro clocked 1.9 ps after the mean at FF with 44.5 ps allowed,
and on the final layout every macro clocked at least 4.8 ps before the mean
(*Run record: clock tree stage verdict on the macros*).

13 Power grid
=============

The grid uses M1 and M2 followpins on the rows, M5 vertical straps, M6
horizontal straps and M7 vertical straps. Power arrives at M7 feed points of
the chip's feed pattern, VSS (+20, +20) um from VDD on a 40 um pitch, which
every mask set but release 3.0's takes (section 19.6; *Jarnsaxa BTB:
Integration Notes*, section 6), offset
so that each point falls on a crossing of an M6 and an M7 strap of its net
inside the core. The points are listed below,
with *i* and *j* counting from 0 and the coordinates measured from the die
origin.

====  ===========================  ======  ====================  ==============================
Net   Feed point (um)              Points  M7 straps at x (um)   M6 straps at y (um)
====  ===========================  ======  ====================  ==============================
VDD   (20 + 40 *i*, 20 + 40 *j*)   16      4 + 8 *k*             20 + 40 *k*, 21.2 + 40 *k*
VSS   (40 + 40 *i*, 40 + 40 *j*)   14      8 *k*                 8 *k*, 40 *k* +/- 1.2,
                                                                 40 *k* +/- 2.4
====  ===========================  ======  ====================  ==============================

Here *k* is any integer that puts a strap inside the core. Only the points
inside the core (2.16 to 307.80 um by 2.16 to 86.40 um) are used, and
sign-off is given exactly these 16 VDD and 14 VSS points as its power
sources. The straps as built are listed below, with widths and the pitch of
one net in um.

==================  =======  ==============  =============================================
Straps              Width    Pitch           Placement
==================  =======  ==============  =============================================
M1, M2 followpins   0.018    0.54            on the row boundaries
M5 in the core      0.12     5.4             VDD and VSS alternate 2.7 um apart
M5 over the macros  0.408    1.5             macro grid, 7 cuts at each crossing of an
                                             M4 power pin
M6                  0.544    VSS 8, VDD 40   through the feed rows, with the extra
                                             straps of the table above
M7                  0.544    8               VSS and VDD alternate 4 um apart
==================  =======  ==============  =============================================

The M6 straps stand where the feed current spreads. In the layout of 899f9fd
most of the drop lay on the way from the feed points to the outer slot
columns, 21 to 38 um from the nearest VSS points. It built up on M7 and M6,
and 8 to 10 mV of it in a macro grid of 0.12 um M5 at 6 um pitch (*Run
record: static IR drop*, sections 3 and 4). Macro straps of 0.984 um at
3 um pitch (ce477e8) broke the kit's DRC rule that holds M5 to at most
480 nm (M5.W.2), so the macro grid now takes 0.408 um at 1.5 um pitch.
Wider M5 is kept out of the core, because there it would need M3 and M4 via
pads at every rail, which would close most M3 tracks over the cells.

The straps take at most 25% of the M6 and of the M7 tracks, because the
fetch-to-macro buses need the rest, and the target is 20%. The strap share
check (section 16.3) on the routed layout of db603e0 gives 19.22% on M6 and
17.59% on M7. It measures over the box around the rows, which leaves out the
outer slot columns, and over the whole core the shares are 19.05% and
17.27%.

Static IR drop is held within 3% of the supply on each rail. The block is one
flat level, so the whole 3% belongs to it. Sign-off's drop check on the
routed layout of db603e0 gave 2.30% (16.1 mV) on VDD, at the east inner slot
column, and 2.45% (17.1 mV) on VSS, at the west outer slot column (*Run
record: static IR drop*, section 4). The check takes the supplies as ideal at
the feed points. The block draws 46.06 mW on the workload run at TT, most of
it in the macros, whose power is estimated as listed below because they are
uncharacterized. The drop figures are therefore estimates.

=====================  =====  =============  ==========
Macro                  Count  Each           Total
=====================  =====  =============  ==========
``fakeram_256x64``     8      1.6 mW         12.8 mW
``fakeram_256x128``    2      2.8 mW         5.6 mW
=====================  =====  =============  ==========

14 Timing budget
================

14.1 Loop stages
----------------

Both stages of the taken-branch loop must close in one cycle. The budget of
each is derived below at SS with 5% OCV. The macro figures carry the 10%
derate of a typical-only view (218 ps clock-to-output becomes 240 ps and
50 ps setup becomes 55 ps). The logic and wire figures are estimates made
before synthesis, and section 14.3 gives the figures as built.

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

The index fan-out runs from the centre to the address pins of the outer slot
columns at x = 18.88 and 291.08 um, about 136 um from the middle of the die,
over the macro columns on M5 to M7. The macro inputs need about 50 ps of hold
at each corner, for which up to five hold buffers per macro input were
allowed.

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

The registered ports use these budgets for the wire between pin and register.
``fetch_ready`` runs from its pin to the read pointer of the output queue,
the load enable of the 109 flops of the fetch output register and the
``redirect_ready`` register, and these paths have the 612 ps of the north
edge.

14.3 As built
-------------

The routed layout of 2ee4596 meets setup with 144.2 ps of slack at SS and
hold with 8.9 ps at FF in sign-off's timing with extracted parasitics
(*Run record: sign-off with the frozen outline*). The ECO layout of release
1.1 gives the same two figures on the same paths (*Run record: release 1.1
ECO*), and the paths through its patch have 157.8 ps of setup and 15.3 ps
of hold slack in the flow's timing. The flow's own figures
for the same layout are 132.4 ps and 9.3 ps, and the worst setup path runs
from the in-flight count to the next block ID, not through the taken-branch
loop. Paths that touch the macros are estimates, because their timing view
is typical only. No hold buffer stands in front of a macro input (section
12.1). The layout carries 953 hold buffers, 847 of them on the input ports,
whose minimum input delay of 0 counts from the reference register's early
clock while the port register's clock is taken late (*Run record: hold
buffers and scan chain order*).

15 Size
=======

The synthesized counts at the three allowed return stack depths are listed
below (``make synth-counts`` at dead784). Cells include the ten macros, and
the cell area leaves them out.

=============  ========  =========  =================
``RAS_DEPTH``  Cells     Registers  Cell area (um2)
=============  ========  =========  =================
24             12,651    4,643      2,230.9
32             15,046    5,415      2,596.9
40             17,022    6,187      2,942.7
=============  ========  =========  =================

Each eight entries of depth add about 2,000 to 2,400 cells and 350 um2. The
plan had estimated 18,200 cells at a depth of 32. The block is built at
``RAS_DEPTH`` 40, the top of the allowed range, because even there it falls
far below the planned size. Its cell area fills the core at the height floor
to 44.2% instead of 48% (section 11.1), and its cell count is a third of the
stated instances. The present synthesis (RTL of 74c5359) gives 16,992 cells,
6,187 registers and 2,940.9 um2.

The placed counts of the routed layout of 2ee4596, with the buffers of
placement repair, the clock tree and hold repair, are listed below.

======================================  ========
Instances                               2ee4596
======================================  ========
synthesized cells with macros           16,982
placed, without taps and fill           20,272
hold buffers among them                 953
tap cells                               2,814
fill and decap cells                    53,447
======================================  ========

Release 1.1 resynthesises to 16,886 cells with 6,188 registers (RTL of
5d776b3). Its ECO layout keeps the 20,272 released cells less the 18 that
the patch removed and adds 33 patch cells and 544 spare cells, 20,831 in
all. Sign-off counts 20,821, because it leaves the ten macros out.

The requirements estimate about 50,000 placed instances. The design reaches
16,982 synthesized cells with ``RAS_DEPTH`` at the top of its range, and the
routed layout of 38b5e87 held 23,172 placed cells, so the planned size was
corrected at RTL freeze to these counts. With the chains stitched by clock
gate, the layout of 2ee4596 holds 20,272. The sign-off size bound is twice
the synthesized count (34,000 cells). The estimate of 50,000 is kept beside
the corrected figure, and the design is not padded with logic to reach it.

16 Verification
===============

16.1 Testbench runs
-------------------

The self-checking testbench drives ``btb`` from the specification and
*Jarnsaxa BTB: Interface*. It checks every prediction against its own model
of the branch table and the stacks, checks ``fetch_valid`` in every cycle
against the lookup start rule, and keeps one stack model for each depth
from 24 to 40, dropping a depth when a prediction contradicts it. The runs
are listed below by their ``+test`` argument.

=================  ==============================================================
Run                Covers
=================  ==============================================================
``workload``       sequential code with one update offered per block, a loop of
                   taken branches of every type, six timed redirects, and
                   configuration packets and a walk while the loop runs
``random``         12,000 cycles of random traffic on all links with stalls,
(seeds 1 and 2)    redirects, retires, updates, configuration packets (the
                   conditional-branch enable at 0 and the tail-call disable
                   at 1, each in about 30% of them) and reserved types, then
                   a drain
``directed``       the eighteen cases of the update rule, the configuration and
                   the fetch link that the reference model writes, among them
                   ``fetch_ready`` patterns, 20-cycle stalls, three cases of
                   the conditional-branch enable (both values with
                   conditionals alone, in both slots and before a jump or a
                   call, counters trained while it is 0, and a reset after
                   it was cleared) and three of the tail-call disable (both
                   values with the stack enabled and disabled, a tail call
                   in slot 1 on an empty stack, the three kinds of restore
                   after tail calls predicted as jumps, and a reset after it
                   was set)
``stack``          the fifteen return stack cases of the reference model, among
                   them a full restore from every entry position, call chains
                   of 40 and 41 levels read back through both kinds of
                   restore, and a checkpoint restore of every block ID
``reset``          reset in mid-traffic with a request held on every link, an
                   access on every link in the first cycle after it, and no
                   lookup before the first redirect
``reset_queue``    one-cycle resets while the update queue is full
``ids``            retires held off (exactly 32 blocks), redirects of the
                   youngest block with and without a retire at the same edge
                   (with one, the first prediction 4 cycles later) and of the
                   oldest block, exceptions with keep 0, mispredicts with
                   keep 1, and a redirect into a full queue
``epoch``          redirect latency with keep 1 and 0, a redirect while fetch
                   is stalled, and stalls around taken branches
``update``         a burst faster than the engine, an update in every cycle
                   during sequential lookups, configuration packets in queue
                   order, and lookups racing updates to the same sets
``conditional``    the conditional-branch enable while blocks stream: its reset
                   value with no configuration packet, conditionals falling
                   through at 0 while jumps stay predicted, a reset in
                   mid-stream with the enable at 0, and flips in both
                   directions checked at the lookups that start two and three
                   cycles after the packet
``tailcall``       the tail-call disable: its reset value with no configuration
                   packet, a call, tail call and return with each value, a
                   full restore once the tail call has retired, a checkpoint
                   restore that keeps the replaced entry and a redirect of the
                   tail call itself, flips in both directions checked at
                   tail calls that start from three cycles before to four
                   after the packet (either value one cycle after), and a
                   reset in mid-stream with the field at 1
``enable_edge``    flips of the conditional-branch enable and of the BTB enable
                   in both directions, checked at the lookups that start at
                   and one cycle after the packet
=================  ==============================================================

The sign-off command makes every run above but ``enable_edge``, which
fails on the RTL of 5d776b3 and which the bench script ``tb/run_bench.sh``
makes with the others. In its trials a configuration packet is accepted at
edge *t* into an empty queue while the blocks stream, and the lookup that
starts after edge *t* + 1 already uses the new value, where the run
requires the previous one and *Jarnsaxa BTB: Interface*, section 6.4,
allows either (section 7). The trials fail in the same way for the BTB
enable on the RTL of release 1.0 (af43d81), so the conditional-branch
enable follows the other enables, and the run stays a listed miss (*Run
record: conditional-branch enable in the testbench*). The ``tailcall`` run
accepts either value at that lookup. While any run fails, the
sign-off measures no coverage and draws no mutant, so ``enable_edge`` joins
the sign-off's runs only once it passes.

The workload run reports the figures below. Sign-off's bench check passed
every run of its list with them at a3754e6, and the twelve runs of release
1.2 at 599029f (RTL of 77384ba).

======================================  ========================  ========
Figure                                  Target                    Measured
======================================  ========================  ========
``sequential_cycles_per_prediction``    1.0                       1.0
``bubbles_per_taken_branch``            1.0                       1.0
``redirect_latency_cycles``             5 at most (4 by design)   4
======================================  ========================  ========

16.2 Reference model, coverage and mutants
------------------------------------------

A reference model of the block in Python, with its own self-test, writes the
directed and stack cases into the test cases folder, and ``make model-test``
fails when the committed cases differ from what the model writes. Sign-off's
function checks at a3754e6 (RTL of 5d776b3) measured 100% of lines (347) and
of branches (188) covered. At the default draw they caught 30 of 30 mutants
of the whole design and 19 of 20 of the control logic. One of them holds the
load of the conditional-branch enable at 1, and the ``conditional`` run
catches it. The surviving mutant holds the checkpoint write enable at 1 in
the clock gate enable of checkpoint 25. Such a write is harmless when the written
checkpoint belongs to a free ID or to the oldest block in flight, because a
redirect that names the oldest block restores from the retire-side stack,
and a proof by induction now shows it (below).
A check bound into every bench run of the project's own script
(``tb/btb_checkpoint_check.sv``) asserts in every cycle that the checkpoint
ID names a free ID or the oldest block whenever no checkpoint is written,
and that a redirect restores in full exactly when it names the oldest
block.

A second draw of mutants (``--seed 2``) left two more survivors: the clock
of one clock gate inverted, whose registers then load at the falling edge
with the values of the next rising edge, and the way-select priority of a
bank that matters only when two ways of a set hit at once. Two more bound
checks (``tb/btb_structure_check.sv``) cover them. Every gated clock must
rise only while ``clk`` is high and be low while ``clk`` is low, which
stops the first mutant. At most one way of a bank may hit whenever a lookup
or an update read uses the tag compare, which is the invariant that makes
the second harmless. A proof by induction now shows that invariant, and a
stack case catches the first through the ports (below). ``make
bench-bound-checks`` runs every bench run, ``enable_edge`` included, with the
three checks, and ``make bench-bound-checks-damaged`` shows each check
stopping a run of a damaged RTL copy. The sign-off command's bench runs do
not include these checks, because they reach inside the design (*Run
record: review draws of mutants and DRC windows*).

On the RTL of 5d776b3 the second draw also held a mutant that leaves the
read select of retire-side entry 19 open, so that a full restore with 20
entries on the retire side loads 0 into the top register. The stack case
``full_restore_every_entry`` restores in full after 1 to 41 retired calls
and predicts a return after each, and it catches the mutant. With it, the
second draw caught 28 of 30 mutants of the whole design (one proved
equivalent) and 20 of 20 of the control logic at a3754e6, and the two
survivors above remain.

The draw with ``--seed 1`` on the RTL of 5d776b3 left one survivor, which
holds the retire term of the redirect room at 1. A redirect that keeps the
youngest of 32 blocks in flight then waits one cycle for its lookup even when
a retire accepted at its edge frees an ID, which section 4.2 and *Jarnsaxa
BTB: Interface*, section 3.2, count as free at once. The ``ids`` run now makes
that case and requires the first prediction 4 cycles after the redirect, and
``make bench-bound-checks-damaged`` holds a copy of the RTL with the mutant.
At 0a8b8e9 the draw caught 30 of 30 mutants of the whole design (one proved
equivalent) and 20 of 20 of the control logic, and the default and second
draws gave the figures above (*Run record: survivor of the first mutant
draw*).

On the RTL of release 1.2 (77384ba) with the testbench of 599029f,
sign-off's function checks measured 100% of lines (353) and of branches
(190) covered. The default draw caught 30 of 30 mutants of the whole design
and 19 of 20 of the control logic, and the second draw 28 of 30 (one proved
equivalent) and 20 of 20. The survivors are 100, 7 and 21 as before, and
no mutant of the new logic survived. One mutant of the default draw holds
a bit of the type reported for a tail call predicted as a jump, and the
``reset`` run catches it (*Run record: tail-call disable in the
testbench*).

Each survivor of the draws on release 2.0's copy now has a test through
the ports or a proof, listed below (*Run record: mutant survivors and
wider draws*). The sign-off command's draw is not changed by a proof, so
a proved mutant still counts as a survivor there.

.. table:: Survivors and their answers

   ============  ==============================================  ==========================================
   Mutant        Change                                          Answer
   ============  ==============================================  ==========================================
   100, default  checkpoint 25 written whenever the next ID is   ``make proof-checkpoint``: the mutated
                 25                                              return stack gives the design's ``top``
                                                                 and ``filled`` in every cycle after reset
   7, seed 2     retire-side entry 5 clocked at the falling      stack case ``retire_after_full_restore``
                 edge
   21, seed 2    way 2 of bank 1 selected beside a hit in way 0  ``make proof-bank``: at most one way hits
                 or 1                                            wherever the compare is used
   107, seed 4   reserved slot types counted as branches by the  ``make proof-bank``: every slot of a valid
                 update engine                                   way has a type from 0 to 5
   ============  ==============================================  ==========================================

Mutant 7 shows when a retire with no block in flight, which section 3.4 of
*Jarnsaxa BTB: Interface* allows at any time, is accepted at the edge after
a redirect that leaves no block in flight. The retire is applied after the
full restore, and a tail call retired there replaces the entry that the
restore loads into the top register, so the first return of the new epoch
must predict the entry as it was before the retire. The stack case makes
this at every position of the ring, from 1 to 41 entries on the retire
side.

The proofs run in SymbiYosys by k-induction. The checkpoint proof holds
the design's return stack and the mutated copy beside one lookup pipeline
and in-flight unit, with free port registers, bank results and retire-side
stack. It needs the in-flight count plus the lookups in F1 and F2 to stay
at or below 32, and checkpoint 25 to differ only while ID 25 is the oldest
block or not in flight. The bank proof models one arbitrary set of each
macro and holds both banks and the update engine with free lookup inputs.
After the walk passes that set, no two valid ways hold one tag and every
slot of a valid way has a type from 0 to 5. ``make mutant-proofs`` runs
both proofs and a run of each on a damaged RTL copy that breaks its
invariant, which must end in a counterexample, in about 6 minutes. The
draw with ``--seed 3`` left no survivor, and the draw with ``--seed 4``
left mutant 107.

16.3 Own checks
---------------

The project's own checks cover what sign-off does not measure. Each fails on
a damaged input of its own, and ``make ci`` or ``make signoff`` runs it. They
are listed below with their results.

=====================  ===================================================  ===================================
Check                  Holds                                                Result (layout of 2ee4596)
=====================  ===================================================  ===================================
reset four-state       no control output is unknown after reset, over       pass, no unknown output
                       1,000 cycles of traffic, on the RTL at depths 24,
                       32 and 40 and on the synthesized netlist
scan shift             a pattern shifted through all 16 chains of the       pass, 386 and 387 flops
                       final netlist, each chain's length and inversion
                       against the chain list of the layout
clock skew             arrival at every register and macro clock pin at     70.0, 51.9 and 42.2 ps
                       SS, TT and FF with derates, within 80 ps
SLVT share             SLVT cells at most 32% of the standard cells         0.00%, all LVT
strap share            power straps on at most 25% of the M6 and of the     19.22% and 17.59%
                       M7 tracks
GDS layers             no shape on M8, M9, V7 or V8 in the final GDS        0 shapes
floorplan check        aspect, core height floor, utilization, upright      pass
                       macros with keep-outs that no cell enters, pin
                       edges and layer, routing layers up to M7, every
                       flop a scan flop, 16 chains traced and balanced
hold classes           every hold buffer of the final database is placed    pass, 953 of 953 classified
                       in a class by the hold path it serves
bound checks           no checkpoint of a live block other than the         no check fires in the 13 bench
                       oldest is written without a write, a redirect        runs (RTL of 77384ba)
                       restores in full exactly when it names the
                       oldest, every gated clock rises only with ``clk``,
                       and at most one way of a bank hits
hand-off check         the hand-off views against the layout, the           pass, 644 items
                       netlist and the kit (*Jarnsaxa BTB: Integration
                       Notes*, section 2)
=====================  ===================================================  ===================================

17 Sign-off and status
======================

The sign-off command judges ``btb`` in both modes against the targets given
here, and ``make signoff`` runs it on the layout of every release together
with the checks of section 16.3. What is signed off and what is open is
kept in the README. RTL freeze is declared at commit 74c5359, after which
an RTL change needs a reason from a report, a review or a failing test.
Two such changes were made, each as an ECO on the layout of the release
below it: the conditional-branch enable of release 1.1 and the tail-call
disable of release 1.2. Release 2.0 is the 1 GHz grade of release 1.2,
laid out by the whole flow without an RTL change (section 18). Releases
2.1 and 1.4 are releases 2.0 and 1.3 signed off again on the same layouts
with the testbench and proofs of section 16.2. The results of each run
are recorded in runs/.

The frozen design is release 1.0. Its RTL, model, testbench and flow are
the files of the checkout, and ``make release-1.0`` rebuilds its layout
from them and holds the final DEF to the released one byte for byte. The
RTL, model and testbench changes of each later release are patches in
``eco/RELEASE/``, which make applies in order to a copy of the frozen
files. Each release has its own sign-off configuration with the same
limits and a ``[frozen]`` table against the layout below it. Cases and
checks that test the frozen function, such as those added for releases
2.1 and 1.4, are made in the frozen testbench and model, so the patched
copy of every release runs them.

17.1 Release 1.1 ECO
--------------------

Release 1.1 is made as a functional ECO on the layout of release 1.0. The
ECO keeps every released cell in its place, the pins, their order, the
outline and the clock tree. Its stages are listed below.

=================  ============================================================
Stage              Work
=================  ============================================================
derivation         The changed RTL is synthesised as before. Both netlists are
                   simulated on random patterns, registers, macro outputs and
                   ports being matched by name. An endpoint whose values differ,
                   or whose logic reads a new register, has changed. Its logic
                   is copied from the new netlist, reusing every old net with
                   the same values and leaves. Old cells left without a load
                   are removed.
patch              The patch cells and the new register are added with every
                   released cell locked. The register takes the clock leaf
                   net and scan enable of a neighbouring register and joins
                   the nearest hop of a chain with the fewest flops. A
                   released register that the patch reads drives the patch
                   through a buffer of its own, so its released paths keep
                   their load.
spares             32 groups of 17 spare cells are placed near the logic with
                   the released cells locked (*Jarnsaxa BTB: Integration
                   Notes*, section 8).
route              Only the nets without wires are routed. The stage stops if
                   a path through the patch misses the repair margins of 5 ps
                   (setup) and 2 ps (hold); otherwise no repair is run. Fill
                   is placed again.
=================  ============================================================

The patched netlist is proved equal to the RTL (``make eco-equiv``), and
sign-off's ``frozen`` check compares the layout with the released DEF. The
new register, the spare flops and the 18 removed cells are the only
exceptions. The figures are given in *Run record: release 1.1 ECO*.

17.2 Release 1.2 metal-only ECO
-------------------------------

Release 1.2 is made on the layout of release 1.1 with wires and vias
alone. Every cell, fill and tie cells included, keeps its master and its
place, and the logic of the change is built from the spare cells that
release 1.1 placed. M5, M6 and M7 and the vias V4, V5 and V6 carry the
grid and the buses between the fetch logic and the macros, and are held,
so a die of release 1.2 differs from one of release 1.1 only in the masks
of M1 to M4 and V1 to V3. The stages are listed below.

=================  ============================================================
Stage              Work
=================  ============================================================
derivation         The patched RTL is synthesised, and the endpoints whose next
                   state differs from the release 1.1 netlist are listed. The
                   gates of that netlist are not used.
mapping            A script finds the nets of the changed endpoints by register
                   and pin name, checks the structure it expects, and rewires
                   the nearest free spare cells into the logic. The new
                   register is a spare flop, joined to the nearest clock leaf
                   net and to the nearest hop of a chain with the fewest flops.
route              In a session read from the DEF every other net is held as
                   special wiring, and only the nets whose pins changed are
                   routed, on M1 to M4, to their wiring above M4, which stays.
                   The new wiring is spliced into the DEF.
final              The views are written from the spliced DEF, parasitics are
                   extracted and the masks are compared layer by layer with
                   the release 1.1 DEF and GDS.
=================  ============================================================

The rewired netlist is proved equal to the patched RTL
(``make eco-1.2-equiv``). Sign-off's ``frozen`` check keeps the base
layers, placement, pins, pin order, outline, clock tree and the held masks
against the release 1.1 DEF. The joined spare flop, a new sink of the
clock tree, is the only exception. The figures are given in *Run record:
release 1.2 ECO*.

18 The 1 GHz grade
==================

18.1 Grade
----------

Release 2.0 is the 1 GHz grade of the block. It has the function of release
1.2 and can take its place in the SoC. The outline, the pin order and the pin
positions are those of the release 1.2 layout, so the SoC floorplan takes
either grade in the same place. The macros stand where section 11.2 places
them. The grade is not an ECO. It is laid out by the whole flow at a
1.000 ns core clock, from the release 1.2 sources (the frozen design with
the patches of releases 1.1 and 1.2) and one patch of its own, which gives
``clk`` at 1.000 ns in the design description. No RTL change was made for
the grade, because no placed or routed timing report called for one
(section 18.3). The main figures are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core clock                      1 GHz (1000 ps) at SS, 0.63 V, 100 C
Function                        that of release 1.2
Outline                         309.96 x 88.56 um (3.5:1), as release 1.2
Pins                            110 north and 294 south on M5, in the order
                                and at the positions of release 1.2
Macros                          the places and orientations of section 11.2
Sources                         release 1.2 RTL, model and testbench, with
                                ``clk`` at 1.000 ns in ``design.json``
                                (``eco/2.0/design.patch``)
Build                           ``make release-2.0``, layout in
                                ``build/btb_1g/``
Sign-off configuration          ``signoff/btb_1g.toml``
Synthesized size                17,044 cells, 6,189 registers (LVT only)
Utilization at the floorplan    44.2%, core at the height floor
==============================  ==============================================

The grade's limits differ from the 850 MHz limits only in the period and in
the macro power estimates, which are scaled by the clock to 1.89 mW per
``fakeram_256x64`` and 3.30 mW per ``fakeram_256x128``. Uncertainty, port
budgets, skew, drop, strap shares, layers, the cell bound and the outline
bound are those of sections 10 to 15. Both grades take power and drop at
SS. The ``[frozen]`` table of the grade's configuration keeps ``outline``,
``pins`` and ``pin_order`` against the release 1.2 DEF. The 850 MHz
releases 1.0, 1.1 and 1.2 must still build byte for byte with the grade's
scripts in place.

18.2 Settings
-------------

The period is one setting per grade, ``CLOCK_PERIOD_PS``, which the
functional constraints read. The 850 MHz configurations give 1176 ps and
the grade gives 1000 ps. ``make GRADE=1g`` reads the grade's settings from
``flow/settings_1g/``, and each stage reads the grade's Tcl settings after
the common ones, so a grade setting overrides its common value. The grade's
settings are listed below by stage.

==============  ==================================  ================================
Stage           Setting                             Grade (common value)
==============  ==================================  ================================
synthesis       period                              1000 ps (1176 ps)
layout          threshold voltages read             LVT and SLVT (LVT)
                faster cells for setup repair       ``*_ASAP7_75t_SL`` (none)
power grid      M6 and M7 strap width               0.608 um (0.544 um)
                VSS straps beside each VSS row      -3.6, -2.4, -1.2, 1.2, 2.4 um
                                                    (without -3.6)
                VDD straps beside each VDD row      -1.2, 1.2 um (1.2 um)
                macro grid M5 pitch                 1.0 um (1.5 um)
clock tree      port registers off the mean         50.0 ps (58.8 ps)
                skew check after the tree           on (off)
spares          spare groups before routing         on (off)
global route    register tree tuned on routes       on (off)
                macro feeds tuned on routes         on (off)
==============  ==================================  ================================

Synthesis maps to LVT cells alone, and setup repair in the layout sizes
with LVT cells first. Only if the worst slack then stays under the stage's
margin does a second repair, limited to the cells of the failing paths,
take SLVT cells, so SLVT is placed by slack and never by a blanket swap.
Repair across all paths placed SLVT mostly on paths that already met, which costs hold margin at FF and leakage (SLVT leaks about
six times as much as LVT at SS). The SLVT share must stay within 32% of the
cells.

18.3 Timing budget
------------------

The loop stages of section 14.1 are restated below at 1000 ps. The path
estimates rest on the typical-only timing view of the macros, so the
margins are estimates.

==============================================  ========  ========
Item (ps)                                       F1        F2
==============================================  ========  ========
period                                          1000      1000
setup uncertainty                               -35       -35
skew budget                                     -80       -80
available for the path                          885       885
path estimate (section 14.1)                    600       600
margin                                          285       285
==============================================  ========  ========

A port budget counts from the mean register arrival as in section 14.2, and
at 1000 ps a port register may arrive up to 50 ps (5% of the period) from
that mean. The time left inside the block for each edge is listed below.

========================  ============  =================  ===================
Edge                      Outside (ps)  Left (1000 - 35    Left after 50 ps
                                        - outside)         offset
========================  ============  =================  ===================
north                     470           495                445
south                     590           375                325
========================  ============  =================  ===================

The ``fetch_ready`` paths (section 4.1) have the 445 ps of the north edge.
The worst path of release 1.2 at SS, from the in-flight count to the next
block ID, used 1032 ps of the 1176 ps period with uncertainty and derates,
so it was expected to miss 1000 ps by about 32 ps. The grade's worst
slack was -27.1 ps after synthesis and -34.5 ps after placement with ideal
clocks, from the tag macros to the update engine's slot row. Before setup
repair at the clock tree stage the worst slack was
-58.1 ps on 93 endpoints, from the tag macros to the update engine's slot
row and the F2 slot target. LVT repair left +61.5 ps against the 10 ps
margin, so no SLVT cell was placed, and every later stage met the period
with LVT alone (*Run record: release 2.0 grade*, section 2).

18.4 Clock
----------

The grade keeps the released tree of section 12.1, which is one tree from
the ``clk`` pin with its root delayed by delay stages and the macro clock
pins on feed chains. The spread is budgeted at 55 ps at SS, so that 25 ps of
OCV still fits within the 80 ps limit.

The only whole flow of the released tree on a changed netlist, that of the
release 1.1 RTL, gave 80.4 ps with derates after routing. Its latest sink
was ``return_stack.entry[6].return_address[3]``, eight levels down behind
its clock gate, and its earliest the clock pin of the bank 1 slot 1 macro,
at the end of a feed chain. The 80.4 ps are made up as listed below.

========================================================  =========
Part of the skew (SS, with derates)                       ps
========================================================  =========
latest register above the mean register arrival           12.3
mean register arrival above the earliest macro midpoint   31.6
half window of the latest register (late derate)          23.2
half window of the earliest macro (early derate)          13.3
total                                                     80.4
========================================================  =========

The derates account for 22.0 ps of it (58.4 ps without). Two effects of
routing raised it from 59.2 ps at the tree stage. The feed chains routed
15.2 ps faster than the placement estimate on which the tree stage had
tuned them, which added 15.4 ps, and the gated branches of the return
stacks routed slower, which added 6.7 ps (the 200 latest gated registers
lost 8.4 ps).

The grade therefore tunes the tree a second time after the first global
route, on the routed wires. The branch buffers above the latest and the
earliest register (up to three levels) take one size step at a time toward
the mean, at most 60 steps. A step is kept only if it brings its register
at least 0.3 ps closer to the mean and widens the register spread by no
more than 0.05 ps. Each macro feed group then takes a head stage while it arrives more
than 8 ps before the mean at SS, and smaller head sizes after that, each
kept only while the group stays at least 6 ps before the mean at both
corners. The 850 MHz releases build without this step.

The project's clock skew check (section 16.3) runs on the tree database,
with wires estimated from placement, at SS, TT and FF, and stops the flow
above 80 ps before anything is routed. Port registers must arrive within
50 ps of the mean register arrival. The skew of both layouts before and
after the retune is listed below, at SS with derates (*Run record: release
2.0 grade*, section 4).

===============================  =========  =============  =========
Layout                           Tree       Global route   Final
===============================  =========  =============  =========
release 1.1 RTL, before          59.2 ps    84.0 ps        80.4 ps
release 1.1 RTL, retuned         59.2 ps    64.0 ps        63.3 ps
grade, retuned (cf43e41)         55.4 ps    58.1 ps        61.5 ps
===============================  =========  =============  =========

18.5 Power grid
---------------

The grade's grid keeps the structure and feed points of section 13. At SS
the macro estimates stay fixed in mW while the supply falls to 0.63 V, and
at 1 GHz the macros draw 1000/850 times the power, so the 850 MHz grid
would read about 3.34% on VDD and 3.55% on VSS (the SS figures of section
13 scaled by 53.85/45.85 mW). The grid was widened in the steps below, each
judged by sign-off's power and drop checks at SS on a whole layout of the
grade. Shares are of the M6 and M7 tracks, in percent.

========================================================  =====  =====  =====  =====
Grid                                                      M6     M7     VDD    VSS
========================================================  =====  =====  =====  =====
850 MHz grid, estimated                                   19.22  17.59  3.34   3.55
A: M6 and M7 straps of 0.608 um                           21.12  19.19  3.08   3.26
G: A with VSS M7 straps 1.2 um either side of each VSS    21.12  23.43  3.08   3.20
feed column
F: A with a VSS M7 strap 1.2 um west of each VSS feed     21.12  23.28  3.08   3.23
column and a VDD strap 1.2 um east of each VDD one
H2: A with a second VDD M6 strap 1.2 um below each VDD    22.95  19.19  2.10   3.17
row and the macro grid's M5 at 1 um pitch
H: H2 with a fifth VSS M6 strap 3.6 um below each VSS     24.77  19.19  2.10   2.97
row (as built)
========================================================  =====  =====  =====  =====

Each step has its reason. The kit's deck holds M6 and M7 to 640 nm and
flags any width that is an even multiple of 32 nm, so 0.608 um (19 x 32 nm)
is the widest strap. The M7 straps beside the feed columns gained little,
because the drop map of G puts the drop on the way from the feed points to
the outer slot columns, not at the feed columns. On VSS it read 20.2 and
19.8 mV at the west outer slot macros, 14 to 15.5 mV at the cells of the
bank channel, 3.4 to 4.6 mV in the centre and 15.4 and 14.4 mV at the east
outer slot macros. They were dropped, and M7 keeps the share of grid A. The
current of the outer slot columns crosses M6 from the VSS feed points at
x = 40 um, so the VSS rows take a fifth strap. About 5 mV lies between the
bank channel and the outer slot macros, so the macro grid takes M5 at 1 um.
The inner slot columns draw on two VDD straps alone, so each VDD row takes
a second one below it.

The grid as built takes 24.77% of the M6 and 19.19% of the M7 tracks. M6
is over the 20% target of section 13 and 0.23 points under the 25% limit,
so no further M6 strap fits. The grade draws 53.81 mW on the workload at
SS, with 2.10% (13.2 mV) on VDD and 2.97% (18.7 mV) on VSS, the worst VSS
point at the west outer slot column. The power and drop figures rest on
the macro estimates and are estimates (*Run record: release 2.0 grade*,
section 3).

18.6 Spare groups
-----------------

The grade places its spare cells before routing, in a stage between the
clock tree and global routing, so that later metal-only fixes find them as
release 1.2 found those of release 1.1. The groups, their cells and their
tied inputs are those of *Jarnsaxa BTB: Integration Notes*, section 8, and
no placed cell moves. The stage's figures in the build of cf43e41 are
listed below.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
groups                     32 of 17 cells
spare cells                544 (2.7% of the 20,325 logic cells)
spare cell area            65.32 um2
spare flops                64, clock pin tied
placed cells moved         0
=========================  ==============================================

The spare flops have their clock tied, so the clock reports and the skew
check leave them out.

18.7 As built
-------------

The flow's figures for the trial build of cf43e41 are listed below, from
the flow's own timing with extracted parasitics and its clock report. The
slacks of paths through the macros are estimates.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
setup, SS, after the ECO stage          +52.4 ps
hold, FF, after the ECO stage           +9.9 ps
skew with derates                       61.5 ps SS, 40.9 ps FF
macros against the mean                 -19.2 to -7.1 ps SS
port registers off the mean             6.1 ps SS (limit 50 ps)
SLVT cells                              0
placed cells without taps and fill      21,179 with the ten macros
======================================  ==========================================

The worst slack of each path class on the final layout of 4426608, before
the clock retune, is listed below (``make timing-classes``, the flow's
timer with extracted parasitics). The F1 and F2 figures rest on the macros'
typical-only view and are estimates.

==============================  ===============  ===============
Class                           Setup, SS (ps)   Hold, FF (ps)
==============================  ===============  ===============
F1, macro to way select         162.6            176.6
F2, next fetch to macro inputs  114.4            29.2
in-flight ID                    52.2             53.8
north inputs                    175.9            22.2
north outputs                   286.4            34.2
south inputs                    126.0            18.8
south outputs                   148.0            48.6
all paths                       52.2             9.8
==============================  ===============  ===============

The sign-off figures of the grade are given in the README and in *Run
record: release 2.0 grade*.

18.8 One mask set for both grades
---------------------------------

Release 1.3 is the 850 MHz grade on the masks of release 2.0. The layout
is release 2.0's, unchanged, and the grade is signed off at 1176 ps
against the 850 MHz limits (``signoff/btb.limits.toml``: 1176 ps, macro
power 1.6 and 2.8 mW, power and drop at SS). A die of release 2.0's masks
is therefore sold at either grade, under the views of release 2.0 at
1 GHz or of release 1.3 at 850 MHz. The views differ only in the period of
``clk`` in the func constraints.

The rules for release 1.3 are listed below.

- ``make release-1.3`` builds no layout. It fails unless the final DEF and
  GDS are release 2.0's byte for byte (DEF sha256 4cf6faba..., GDS digest
  with the write dates set to zero 23b54bf5...).
- The sources are release 1.2's, whose design description gives ``clk`` at
  1.176 ns, so that sign-off runs every bench run and the power workload
  at 850 MHz. They must equal release 2.0's sources apart from that clock.
- ``signoff/btb_1_3.toml`` holds the netlist, the clock tree and the ports
  to release 2.0's final netlist, with no cell added, removed or resized.
- A finding of the 850 MHz sign-off on these masks is listed, not fixed:
  any layout change is a later release of both grades.

The dies of releases 1.0 to 1.2 are a different mask set. They stay as
released, rebuild byte for byte, and stay open on the VSS drop at SS
(3.02%).

19 The compact derivative
=========================

19.1 Derivative
---------------

Release 3.0 is the block in a smaller die. The function, the pins and
their order, the port budgets, the modes and both speed grades are those
of releases 2.1 and 1.4, and the core starts at 48% utilization, which the
released outline cannot reach (section 11.1). Each bank keeps its tags in
two ``fakeram_256x64`` macros instead of one ``fakeram_256x128``, so every
macro is 42.0 um high and the core needs no height floor. Both grades
share one mask set, as releases 2.0 and 1.3 do: the layout is closed by
the whole flow at 1.000 ns, and the same files are signed off again at
1176 ps. The main figures are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core clock                      1 GHz (``signoff/btbc_1g.toml``) and 850 MHz
                                (``signoff/btbc.toml``) on the same layout
Function and pins               those of releases 2.1 and 1.4, 110 north and
                                294 south pins in the same order
Macros                          twelve ``fakeram_256x64``, 8,426.9 um2
Outline                         297.648 x 85.050 um (3.5:1), 25,315 um2
Sources                         release 1.2 RTL, model and testbench with
                                ``eco/2.0/design.patch`` and
                                ``eco/3.0/rtl.patch``
Build                           ``make release-3.0``, layout in
                                ``build/btbc_1g/``, 850 MHz copy in
                                ``build/btbc/``
Synthesized size                17,049 cells, 6,189 registers (LVT only)
Utilization at the floorplan    48.04%
==============================  ==============================================

The derivative is a patch of its own on the sources of release 2.0, with
its own flow settings (``flow/settings_c1g``, read by ``make GRADE=c1g``)
and its own floorplan script, so that no released build reads a changed
setting. The scripts that the released builds share with the derivative
were changed only where their behaviour is unchanged without the
derivative's settings, and releases 1.0 to 2.0 rebuild byte for byte with
them.

19.2 Memories
-------------

The tag row of a bank (four ways of 32 bits, section 5) is split over two
macros. The low macro holds ways 0 and 1 (row bits 63:0) and the high
macro ways 2 and 3 (bits 127:64). Both take the bank's chip enable, write
enable and set address, so a read returns the whole row in the same cycle
as before, and every tag write and walk write replaces both halves. An
allocation can change the not-recently-used bits of all four ways, so a
write of one half alone would not serve. The compare, the way select and
every signal that the bound checks and proofs name keep their names. Each
bank then has six macros:

==============  ============================  ==========================
Macro           Instance                      Contents
==============  ============================  ==========================
slot 0 to 3     ``slot_memories[w]``          slot row of way *w*
tag low         ``tag_memory.memory_low``     tags of ways 0 and 1
tag high        ``tag_memory.memory_high``    tags of ways 2 and 3
==============  ============================  ==========================

19.3 Macro clock gating
-----------------------

Each macro's clock passes an integrated clock gate whose enable is that
macro's chip enable, with ``scan_en`` on its test pin. A macro is then
clocked only in the cycles in which it is read or written. The function
does not change, because a macro does nothing at an edge with its chip
enable low, as its model gives it, and the design uses read data only
after an edge at which the macro was enabled, which is proved (section
19.9).

The gates are needed for power. Sign-off adds the ``macro_mw`` estimate to
each macro's Liberty power, and the Liberty view charges 1.345 pJ at each
clock edge whatever the macro's size. Two more free-running macros would
add about 6.4 mW at 1 GHz. On the sign-off workload the macro clock pins
toggle in 56 to 81% of the cycles, as listed below (activity of the power
check of ``signoff/btbc_1g.toml``), 66% on average, so the gates remove
about a third of the macros' clock power.

==================  ==========================  ==========================
Macros              Bank 0 (cycles clocked)     Bank 1 (cycles clocked)
==================  ==========================  ==========================
slot 0              67.5%                       66.7%
slot 1 to 3         56.8%                       56.4%
tag low and high    80.9%                       80.1%
==================  ==========================  ==========================

The flow feeds each gate as a macro: the gate stands in the row below its
macro's keep-out, under the macro's clock pin, at the end of its feed chain
(section 19.7). The gate drives the clock pin at the top of the macro,
43 um above it, and is an ``ICGx4`` for that wire; an ``ICGx1`` gave
slews up to 0.394 ns against the 0.32 ns limit. The enable must meet setup
at the gate's clock pin, which arrives one gate delay before the macro's,
on the F2 path (section 19.8).

19.4 Outline
------------

The outline follows the formula of section 11.1 with the derivative's
synthesized cell area and no height floor. The core height is taken down
to whole rows and the width to whole sites, so the core is the largest
3.5:1 core whose start is still at least 48%:

::

   A_macro = 12 x 16.72 x 42.0 = 8,426.9
   A_cell  = 2,948.5 (floorplan stage of the derivative's synthesis)
   A_core  = (A_cell + A_macro) / 0.48 = 23,698.8
   D       = (9 m + sqrt(25 m^2 + 14 A_core)) / 7 = 85.08, so the core
             height is at most 80.76 um, which is 299 rows of 0.27 um

==============================  ==========================================
Figure                          Value
==============================  ==========================================
die                             297.648 x 85.050 um, aspect 3.500,
                                25,315.0 um2 (limit 25,500)
core                            293.328 x 80.730 um from (2.16, 2.16) um,
                                299 rows, 23,680.4 um2
utilization at the floorplan    48.04% (target 48%)
==============================  ==========================================

The floorplan check holds the start to at least 48% for the derivative
(``min_utilization`` of its settings). The design is not padded.

19.5 Macro band
---------------

A 42 um macro cannot share a column with another in an 81 um core, so the
twelve macros stand upright in one band of twelve columns against the
north edge of the core. Bank 0 holds the west end and bank 1 the east end.
From the outer edge inwards a bank's columns are slot 0, slot 1, tag low,
tag high, slot 2 and slot 3, in pairs whose pin edges face a channel
between them. The released 18 um channels do not fit, so the width of the
core is budgeted as listed below.

==========================  =====  ==========  ==========
Item                        Count  Width (um)  Total (um)
==========================  =====  ==========  ==========
macros                      12     16.72       200.64
pin channels                6      8.00        48.00
back-to-back gaps           4      2.00        8.00
core-edge keep-outs         2      2.00        4.00
centre                      1      32.688      32.688
core                                           293.328
==========================  =====  ==========  ==========

Every macro keeps the keep-out of section 11.2, 4.0 um beside it and
1.0 um above and below, so a channel of 8 um holds no rows. The positions
as built are listed below, as the lower left corner of each macro. Every
macro stands at y = 40.77 um, and bank 1 mirrors bank 0.

==========  ===========  ==========  ==========  ===========
Bank 0      x (um)       Orient.     Pin edge    Channel
==========  ===========  ==========  ==========  ===========
slot 0      4.160        MY          east        20.88 to 28.88
slot 1      28.880       R0          west
tag low     47.600       MY          east        64.32 to 72.32
tag high    72.320       R0          west
slot 2      91.040       MY          east        107.76 to 115.76
slot 3      115.760      R0          west
==========  ===========  ==========  ==========  ===========

Each pin escapes on M4 into its channel and turns up to M5 there, and M5
to M7 run over the macros, which obstruct only M1 to M4. Below the band a
strip of 140 rows (37.8 um) runs the whole length. It holds the bank logic,
the return stacks, the update engine and the port registers, and the
centre between the two banks holds rows as well. The placer puts the logic
in the middle of the strip (``runs/btbc_placed.png``). The routed layout
uses 48 to 117 of the 167 M5 tracks of a channel (*Run record: compact
derivative*), and the routed trial of the band gave no overflow and no
router violation.

The 110 fetch pins lie on the north edge from x = 91.260 to 206.364 um at
1.056 um pitch, over the centre and the inner columns of both banks on
M5. The 294 south pins lie from x = 15.660 to 282.876 um at 0.912 um
pitch, with ``clk`` at 148.812 um. No pin is on a short edge, and every
pin keeps the name, edge and order of release 2.0.

The band against the south edge, the other candidate of the plan, was not
tried, because the runs of the north band showed no cause that it would
remove: global routing left no overflow, the busiest channel used 117 of
its 167 M5 tracks, and every loop class kept more than 100 ps of setup
slack at SS (section 19.8).

19.6 Power grid
---------------

The grid is that of section 18.5 with its own feed points and straps. At
the released points the VDD points at x = 300 um would fall outside a die
297.6 um long and leave the east slot columns 17 to 34 um from VDD.
Release 3.0's points lie at the offsets below from the die origin, so
that both nets have a point within 6 um of each end of the band, and one
feed row of each net runs through the strip and one through the band.
Its VSS points lie (-4, +4) um from its VDD points, which is off the
chip's feed pattern (*Jarnsaxa BTB: Integration Notes*, section 6), so
release 3.0 keeps its masks with these points and release 3.1 takes the
pattern (section 20.5).

======  ===================  ====================  ==========
Net     x (um)               y (um)                Points
======  ===================  ====================  ==========
VDD     10 + 40 i, to 290    30 + 40 j: 30, 70     16
VSS     6 + 40 i, to 286     34 + 40 j: 34, 74     16
======  ===================  ====================  ==========

``signoff/btbc.power.toml`` gives sign-off exactly these points, and is
written from the floorplan by ``scripts/power_sources.py`` from the grid
settings (``make GRADE=c1g BUILD_DIR=build/btbc_1g power-sources``
compares them). The M6 straps are those of section 18.5 less one VSS
strap beside each VSS feed row. The VDD strap planned 1.2 um above each
VDD feed row would overlap the VSS strap 2.4 um below the VSS feed row
4 um above it, and the grid generator leaves it out, so each VDD feed row
has two straps. Release 3.0's settings list the two straps as left out
(``row_straps_left_out``), and the grid stage stops on any other row
strap that is missing. The M6 straps take 21.55% of the M6 tracks of the 80.73
um core, and the M7 straps take 19.90%. The macro grid keeps the M5
straps of section 13 at 1.5 um pitch. The grid was planned for the
power that sign-off computes with the gated macro clocks, and the first
placed and routed layout gave 2.23% on VDD and 1.04% on VSS at SS before
it was frozen. The worst node of each net is listed below (final layout,
``signoff/btbc_1g.toml``).

======  =======  ==========================================  ==========================
Net     Drop     Worst node                                  Nearest feed point
======  =======  ==========================================  ==========================
VDD     2.23%    bank 0 slot 1 macro at (37.24, 61.97) um    (50, 70), 20.8 um apart
VSS     1.04%    bank 1 tag high macro at (216.97, 61.58)    (206, 74), 23.4 um apart
======  =======  ==========================================  ==========================

The distances are Manhattan. Both worst nodes lie inside a macro in the
band, between the two feed rows of their net, where the current of the
macro's supply pins reaches the M7 straps through the macro grid and M6.
The drop at 850 MHz is given in the README.

19.7 Clock
----------

The tree keeps the structure of section 18.4. The registers hang on one
tree whose root is delayed, and the macro clocks are fed by chains from
the clock pin, retuned on the global routes. A chain ends at the clock
pins of the two gates of a channel's macros, so there are six feed groups,
one per channel. The gates of the outer groups lie about 165 um
(Manhattan) from ``clk``, so the register root is delayed by three stages
to let every group arrive before the mean register arrival.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
root delay                      3 stages
skew after the tree             78.3 ps SS, 52.0 ps TT, 39.0 ps FF
                                (own check, placement parasitics)
skew, routed                    76.4 ps SS, 57.1 ps TT, 47.9 ps FF
macros against the mean         -22.6 to -2.2 ps SS, -17.6 to -2.4 ps FF
port registers off the mean     9.7 ps (sign-off, limit 50 ps)
clock insertion (sign-off)      257.1 ps SS, 187.3 ps TT, 149.2 ps FF
==============================  ==========================================

The routed skew is within the 80 ps limit at every corner, with 3.6 ps
left at SS. Its earliest sinks are the macros of bank 1's outer channel,
whose chains route faster than the placement estimate that tuned them.

19.8 Timing
-----------

The worst slack of each path class on the final layout is listed below
(``make GRADE=c1g LAYOUT_DIR=build/btbc_1g timing-classes``, the flow's
timer with extracted parasitics) beside release 2.0's final layout, both
measured by the same script on the same day. The paths through the macros
rest on their typical-only view and are estimates.

=================================  =============  =============  ===========
Class                              Release 2.0    Release 3.0    Hold, FF
                                   setup, SS      setup, SS      (3.0)
=================================  =============  =============  ===========
F1, macro to way select            127.0          109.2          170.2
F2, next fetch to macro inputs     138.5          138.6          18.1
F2, next fetch to macro gates      none           120.0          153.8
in-flight ID                       58.5           88.0           51.3
north inputs                       171.4          133.7          27.6
north outputs                      259.4          237.7          35.3
south inputs                       100.3          93.7           12.3
south outputs                      132.8          145.1          51.0
all paths                          58.5           88.0           9.2
=================================  =============  =============  ===========

F1 lost 17.8 ps, because the tag rows of a bank now come from two macros
up to 40 um apart and the compare stands below the band. F2 kept its
slack, and the gate enables keep 120.0 ps. No path called for an RTL
change, and none was made beyond those of section 19.2 and 19.3.
Sign-off gives +95.2 ps of setup slack at SS, so SS setup would just be
met at a period of about 905 ps, and +8.6 ps of hold at FF. No SLVT cell
was needed. Scan shift keeps 5.60 ns at SS.

19.9 Verification
-----------------

The locked testbench of releases 2.1 and 1.4 runs unchanged on the
derivative. Sign-off runs it on the RTL and the netlists at 1.000 ns and
at 1176 ps, and ``make bench-bound-checks-3.0`` runs every bench run with
the bound checks compiled in, on the derivative's RTL at both clocks. The
proofs below apply to the derivative.

- The split tag memory behaves as the 256x128 macro at the wrapper's ports
  (``make proof-split``).
- The bank uses a macro's read data only after an edge at which that macro
  was enabled, so the gated clocks change no output
  (``make proof-gated-read``).
- The bank proofs of survivors 21 and 107, the engine proof of 107
  with every set free, and the checkpoint proof of survivor 100 pass on
  the derivative's RTL (``make mutant-proofs-3.0``).

Each proof fails on damaged copies of its RTL. The locked testbench's
macro model gives unknown data after an edge with the chip enable low,
which no gated macro sees, so the testbench alone would catch a stale
read only where another read changed the data; the second proof above
covers it.

The mutant draws and their survivors are given in *Run record: mutant
draws on the compact derivative*.

20 Release 3.1, macro power recovery
====================================

20.1 Release
------------

Release 3.1 is release 3.0 with fewer macro clock edges. A macro is no
longer clocked for a lookup read whose result F1 discards, for a write
that would leave its row as it is, or, in an update that names its way,
for the slot row of another way. The function, the ports and every cycle
at them, the pins, the die and the band floorplan are those of release
3.0, so the SoC places release 3.1 where release 3.0 stood. Its feed
points follow the chip's feed pattern (section 20.5), which release 3.0's
do not. The RTL changes, so release 3.1 is a new mask set,
closed by the whole flow at 1.000 ns and signed off again on the same
files at 1176 ps, as release 3.0 is. The main figures are listed below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core clock                      1 GHz (``signoff/btbc_3_1_1g.toml``) and
                                850 MHz (``signoff/btbc_3_1.toml``) on the
                                same layout
Sources                         release 3.0's with ``eco/3.1/rtl.patch``
Build                           ``make release-3.1``, layout in
                                ``build/btbc31_1g/``, 850 MHz copy in
                                ``build/btbc31/``, settings
                                ``flow/settings_c1g`` then
                                ``flow/settings_c31g`` (``GRADE=c31g``)
Feed points                     chip's pattern, VDD at (10 + 40i, 30 + 40j)
                                um, VSS at (30 + 40i, 10 + 40j) um
Synthesized size                17,461 cells (17,049 in release 3.0), 6,189
                                registers, LVT only
Outline                         release 3.0's die, 297.648 x 85.050 um
Utilization at the floorplan    48.23% (2,994.9 um2 of cells)
==============================  ==============================================

20.2 Macro accesses
-------------------

Each macro edge of the sign-off workload at 1.000 ns and of the ``random``
run (seed 1) was counted by macro and cause before the RTL changed, by a
monitor bound beside the testbench (``make access-table``). Release 3.0's
counts are listed below, in edges of all twelve macros a cycle. A lookup
read or an engine read clocks the six macros of its bank, an update write
the two tag halves and the written slot macro, and a walk write the two
tag halves of its bank.

==========================================  ========  ========
Cause, release 3.0                          Workload  Random
==========================================  ========  ========
lookup read, lookup enable high in F1       4.725     2.715
lookup read, lookup enable low in F1        0.798     1.391
engine read, hit bit clear                  1.265     0.985
engine read, hit bit set                    0         0.449
update write of a tag half                  0.422     0.305
update write of a slot macro                0.211     0.152
walk write                                  0.533     0.246
in reset or after the last edge             0.008     0.002
all (cycles)                                7.963     6.245
                                            (3,855)   (12,505)
of the update writes, rows left unchanged   0.542     0.206
==========================================  ========  ========

The clocked share of the cycles on the workload was 80.5% for the tag
macros, 67.2% for slot 0 and 56.6% for slots 1 to 3, as in section 19.3.
At 2.69 pJ for each cycle in which a macro is not clocked, one access a
cycle is worth 2.69 mW at 1 GHz and 2.29 mW at 850 MHz, so the 5% target
(46.5 and 39.7 mW) needs about 0.90 and 0.92 accesses a cycle less. The
three measures below were estimated from the table first.

================================  ==========  ==========  ====================
Measure                           Workload    Random      Workload at 1 GHz,
                                  (a cycle)   (a cycle)   850 MHz (estimate)
================================  ==========  ==========  ====================
no discarded lookup read          0.798       1.391       2.15, 1.83 mW
no silent write                   0.542       0.206       1.46, 1.24 mW
way-directed engine read          0           0.225       0, 0 mW
all                               1.341       1.822       3.61, 3.07 mW
================================  ==========  ==========  ====================

The configuration walk of the workload runs with the loop streaming, and
every lookup then reads for nothing, which is most of the first measure.
Silent writes are mostly updates of a branch that is already held, whose
tag row and slot row do not change (the recently-used bits are already
set and the counter is saturated). Every update of the workload is built
with its hit bit clear, so the third measure saves nothing there and is
counted on the random run.

20.3 Measures
-------------

Each measure changes only macro chip enables and write enables and the
logic that makes them. The bank grants are unchanged: a lookup still holds
its bank in its cycle, selects the macro address and masks the engine's
write there, so the walk and the update engine keep their timing, and the
loop stays at two cycles.

Discarded lookup read. F1 takes a hit only while the lookup enable
(``btb_enable`` and no walk running) is high in F1's cycle. The update
engine gives each bank the value that the enable takes at the next edge if
the lookup takes that bank (``lookup_enable_next``), from registers alone:
the BTB enable that a configuration packet taken at this edge would load,
and the walk state, in which the lookup's own bank cannot advance at this
edge and the other bank ends its walk there if it writes its last set. A
reset or a packet that starts a walk gives 0. The bank clocks its macros
for the lookup only when that value is 1 (``lookup_used``). The late bank
choice of F0 meets it only at the macro enables. A read gated by the F0
value of the enable would leave F1 with rows that no edge read when the
enable rises, because a configuration packet loads the BTB enable at edge
t + 2 and a walk starts at the edge after its packet is taken.

Silent write. In its write cycle the engine compares each half of the new
tag row with the half it read, and the new slot row with the slot row it
read, and writes only what differs. The slot row read is that of the
written way only when the block was found, so the first write of an
allocation is always made. Walk writes are always made. A skipped write
leaves the macro's row as it was, which is the row the write would have
stored.

Way-directed engine read. An update with its hit bit set may write only
the way that predicted it (section 6), so its read clocks both tag halves
and that way's slot macro alone. The way and the hit bit come from the
queue head when the read is made at the edge that takes the packet, and
from the working registers while the engine waits in ``READ``.

The tag memory wrapper takes a chip enable and a write enable for each
half (``chip_enable[1:0]``, ``write_enable[1:0]``), so a write may leave a
half alone.

20.4 Measured accesses
----------------------

The same monitor on release 3.1's RTL gave the figures below. No edge was
left without a cause.

==========================================  ================  ================
Figure                                      Workload          Random
==========================================  ================  ================
accesses a cycle, release 3.0               7.963             6.245
accesses a cycle, release 3.1               6.639             4.424
saved a cycle                               1.324             1.822
lookup reads with the enable low in F1      0                 0
update writes left unchanged                0.017             0
engine reads, hit bit set, edges a read     3                 3
==========================================  ================  ================

The 0.017 of the workload are 64 first writes of an allocation into slot
0 that store the row the way already held, since a walk clears the tag
rows and not the slot rows and the workload allocates the same branches
again after its configuration walk. The clocked share of the cycles on the
workload is now 65.1% for the tag macros, 51.8% for slot 0 and 50.0% for
slots 1 to 3.

20.5 Layout
-----------

The floorplan is release 3.0's (section 19.4 to 19.6). The floorplan script
keeps release 3.0's die (``die_size`` of ``flow/settings_c31g``) and
refuses it when the start would fall under the 48% target, which it does
for 49% (``make floorplan-die-3.1-damaged``). The synthesized cell area of
2,994.9 um2 (2,948.5 um2 in release 3.0) gives 48.23%. The macros, the
pins and their positions are unchanged, and the 1 GHz configuration holds
the outline, the pins and their order to release 3.0's final DEF
(``[frozen]``). The placed and routed layout is in
``runs/btbc31_placed.png`` and ``runs/btbc31_layout.png``.

The grid is release 3.0's (section 19.6) but for its feed points and the
M6 straps beside them. The chip feeds every mask set at points of one
pattern, VSS (+20, +20) um from VDD on a 40 um pitch (*Jarnsaxa BTB:
Integration Notes*, section 6), which the common grid settings hold; a
grade gives only its VDD point. Release 3.1 keeps release 3.0's VDD
points, so its VSS points lie at the offsets below. Along the band VDD
has a point within 4 um of each end and VSS one within 24 um, and each
net has one feed row through the strip below the band and one through the
band, 20 um from the other net's rows.

======  ===================  ====================  ==========
Net     x (um)               y (um)                Points
======  ===================  ====================  ==========
VDD     10 + 40 i, to 290    30 + 40 j: 30, 70     16
VSS     30 + 40 i, to 270    10 + 40 j: 10, 50     14
======  ===================  ====================  ==========

The M7 straps are release 3.0's, since VSS and VDD straps alternate every
4 um and both nets' points fall on a strap of their own net. The M6 straps
beside each feed row move with the rows. With the rows of the two nets
20 um apart, every VDD row has the three straps that the settings ask for
(two in release 3.0), and the M6 straps take 23.41% of the M6 tracks.
``signoff/btbc31.power.toml`` gives sign-off these points, written from
the grid settings, and ``make feed-pattern-3.1`` (in CI) checks that they
lie on the pattern, inside the core and on an M7 strap of their net. The
drop at SS is listed below (``signoff/btbc_3_1_1g.toml``, 1 GHz).

======  =======  ==========================================  ==========================
Net     Drop     Worst node                                  Nearest feed point
======  =======  ==========================================  ==========================
VDD     1.59%    bank 0 slot 1 macro at (37.24, 61.97) um    (50, 70), 20.8 um apart
VSS     1.57%    bank 0 slot 0 macro at (12.52, 61.58) um    (30, 50), 29.1 um apart
======  =======  ==========================================  ==========================

The distances are Manhattan. Both worst nodes lie inside a macro at the
west end of the band, the VDD node between its net's two feed rows and
the VSS node 11.6 um above the upper VSS row.

The congestion map is now drawn from the guides of the flow's own global
route (``make congestion-map``, ``runs/btbc31_congestion_all.png`` and
``runs/btbc31_congestion_m6.png``), not from a route of the picture tool.
A net counts once on each global routing cell edge that its guides cross
in the layer's direction, against the tracks that cross the cell clear of
macros and power shapes. No cell is over its tracks on any layer, and the
demand per layer is within 4% of the router's own table. The busiest
windows of 4 x 4 cells lie in the strip just below the band near bank 0's
slot 3, at 62% over all layers. The router's tightest area lies over bank
1's high tag macro, where only M5 to M7 are free and M6 reads 81%. M6 is
the busiest layer, with 99% of its cells at 89% or less.

20.6 Clock
----------

Release 3.0's routed skew of 76.4 ps at SS ran from bank 1's outer slot
macros (earliest, 217.5 ps) to the gated return and retire stack entries
east of the centre (latest, 293.8 ps). The tree is tuned on estimates that
price long clock wires higher than extraction does: the wire capacitance
on global routes reads 20 to 35% above the extracted figure, and the hop
from a gate to its macro pin was estimated at 74.5 ps and routed at
61.3 ps. Chains with long hops, the outer macro feeds and the west
register branch, therefore arrived 9 to 10 ps earlier once routed, while
the short-wire stack branches stayed where they were and became the
latest. About 42 ps of the 76.4 ps is the early and late derate, about
17% of the insertion delay, so every stage of insertion also costs skew.
After the tree the macros sat 12 to 31 ps before the mean at SS, because
the fast-corner guard held them early at FF, where the estimate makes the
feeds look slow, and the same guard added a third root stage for two
groups that were within 1 ps of it.

Release 3.1 removes these causes with settings of its own
(``flow/settings_c31g/cts.tcl``). The fast-corner guard is the mean itself,
the feed buffer is a ``BUFx12f``, and the head of each feed takes the size
that brings its group latest while still before the mean, so the register
root needs two delay stages instead of three. After routing, the flow
sizes the clock buffers and gates once more on the extracted wires: the
register tree is balanced by resizing cells on the paths of the extreme
registers (trunk nets of several loads are left alone, since a rerouted
trunk changes shape), and each macro feed is resized until its latest
macro is 3 ps before the mean at both corners or no size brings it
nearer (3.1 to 3.9 ps before it at SS on the final layout). Resizing keeps
the wires, so the result holds after the wires are routed again, within
about 3 ps.
The figures below are from the own skew check.

==============================  ========================  ========================
Figure                          Release 3.0               Release 3.1
==============================  ========================  ========================
root delay                      3 stages                  2 stages
skew after the tree, SS/TT/FF   78.3, 52.0, 39.0 ps       57.7, 41.6, 34.6 ps
skew routed, SS/TT/FF           76.4, 57.1, 47.9 ps       61.0, 44.0, 38.4 ps
macros against the mean, SS     -22.6 to -2.2 ps          -9.9 to -6.3 ps
macros against the mean, FF     -17.6 to -2.4 ps          -12.7 to -5.0 ps
port registers off the mean     9.7 ps                    5.3 ps (sign-off)
hold buffers                    905 (60 at macro inputs)  1,038 (13 at macro inputs)
==============================  ========================  ========================

The flow's settings for release 3.1 are read after release 3.0's, and every
change to the shared scripts is off unless a grade's settings turn it on,
so releases 1.0 to 3.0 rebuild byte for byte.

20.7 Timing
-----------

The worst slack of each path class on the final layouts of both releases
is listed below (``make timing-classes``, the flow's timer with extracted
parasitics, run on both on the same day). Paths through the macros rest on
their typical-only view and are estimates.

=================================  =============  =============  ===========
Class                              Release 3.0    Release 3.1    Hold, FF
                                   setup, SS      setup, SS      (3.1)
=================================  =============  =============  ===========
F1, macro to way select            109.2          104.1          171.4
F2, next fetch to macro inputs     138.6          108.5          25.1
F2, next fetch to macro gates      120.0          88.8           138.4
in-flight ID                       88.0           76.3           54.2
north inputs                       133.7          127.8          26.7
north outputs                      237.7          268.5          40.8
south inputs                       93.7           100.3          15.3
south outputs                      145.1          130.0          48.9
all paths                          88.0           76.3           5.7
=================================  =============  =============  ===========

The new enable terms reach the macro gates in the same cycle as before.
The deepest gate-enable logic starts at the engine's working address and
runs through the slot match, the new slot row and its 64-bit compare with
the row read to a slot macro's gate; the class has 88.8 ps left. The
lookup's term meets the late bank choice only in the last mux before the
gate. The flow's worst path runs from the in-flight count to the next
block ID (76.3 ps), as in release 3.0. The other classes moved with the
new tree. The setup repair after the tree stops once every path has its
10 ps margin, so where a path lands above that margin changes with the
tree, and a run of release 3.0's RTL with the new tree settings also lost
about 10 ps on its worst path. Sign-off gives +87.5 ps of setup slack at
SS, so SS setup would just be met at a period of about 913 ps, and
+6.4 ps of hold at FF. No SLVT cell was needed.

20.8 Power
----------

Power at SS on the workload is listed below, from the whole sign-off
runs of both releases (``--record``), in mW. The other cells are the
total less the macros.

=========================  ==========  ==========  ==========  ==========
Group                      3.0, 1 GHz  3.1, 1 GHz  3.0, 850    3.1, 850
=========================  ==========  ==========  ==========  ==========
macros                     45.77       42.19       39.07       36.02
other cells                3.15        3.15        2.73        2.73
total                      48.92       45.34       41.80       38.75
internal power, all cells  23.15       19.61       19.68       16.67
leakage, all cells         1.90        1.91        1.90        1.91
=========================  ==========  ==========  ==========  ==========

The macro figure holds each macro's Liberty power and the fixed estimate
added to it (1.89 mW at 1 GHz and 1.6 mW at 850 MHz for each of twelve),
so only the Liberty part can change, and the fall of the internal power
is that part. The saving of 3.58 mW at 1 GHz lies in the macros: the
1.324 accesses a cycle of section 20.4 at 2.69 pJ (3.56 mW). The other
cells draw 3.15 mW in both releases. Release 3.1 draws 7.3% less than
release 3.0 at both clocks, against the 5% target. The static drop at SS
is 1.59% on VDD and 1.57% on VSS at 1 GHz, and 1.35% and 1.34% at
850 MHz, with the worst nodes of section 20.5.

20.9 Verification
-----------------

The locked testbench of releases 3.0, 2.1 and 1.4 runs unchanged. Sign-off
runs it on the RTL and the netlists at 1.000 ns and at 1176 ps, and
``make bench-bound-checks-3.1`` runs every bench run with the bound
checks compiled in, on release 3.1's RTL at both clocks (24 of 24
passed). The proofs below apply to release 3.1, and each fails on damaged
copies of its RTL.

- Every output of the block equals release 3.0's in every cycle from
  reset, by a miter of the two RTLs at the block's ports with one-set
  macro models, proved by k-induction (``make proof-ports``). Its
  invariants hold the control registers and the free set's macro rows
  equal, and each data register equal where its valid, hit or found
  qualifier is set. It fails on a lookup read gated by the F0 value of
  the enable, on a tag-half write and a slot write dropped when the rows
  differ, and on a read of another way's slot macro when ``found`` can be
  set (``make proof-ports-damaged``). Both copies start from one power-up
  state with the internal reset asserted and the update engine idle.
- Each measure holds, by properties that fail on a copy with the measure
  turned off or wrong (``make proof-measures``, ``make
  proof-measures-damaged``): no macro of a bank is clocked for a lookup
  whose F1 sees the lookup enable low, no update writes a tag half or a
  found slot row with the row it holds, and an engine read for an update
  with the hit bit set clocks no slot macro of another way.
- The bank properties of section 19.9 hold under their use conditions: F1
  rows only while the lookup enable is high, compare-cycle rows only of
  the macros that were clocked, and the captured slot row only where
  ``found`` can be set (``make mutant-proofs-3.1``). The split tag memory
  is compared with a reference that has a write enable for each half, and
  the read-after-enabled-edge proof covers the rows that each reader now
  uses.

The default draw and the draw of ``--seed 2`` on release 3.1's RTL caught
28 of 30 and 18 of 20, and 29 of 30 and 20 of 20 (all and control), with
359 of 359 lines and 200 of 200 branches covered. Their survivors are
listed below. Each is answered by a proof, since the testbench is locked.

========  ====================================================  ===========================
Mutant    Change                                                Proof
========  ====================================================  ===========================
24        bank 1's engine read request without ``take &         ``make proof-ports-mutants``:
          head_reads``, so the engine reads bank 1 in idle      no output changes
          cycles
26        bit 28 of the row read inverted in a tag half's       ``make proof-ports-mutants``:
          change compare                                        no output changes
99        the other bank's last walk set taken as reached in    ``make proof-ports-mutants``:
          the next lookup enable                                no output changes
100       a return stack checkpoint written at every edge       ``make mutant-proofs-3.1``
23        the way-select term of way 2 without the lower ways   ``make mutant-proofs-3.1``
          (``--seed 2``)                                        (bank proof ``tags``)
========  ====================================================  ===========================

Mutant 26 writes a half that would not change, which costs power only,
and drops a write only when the new half differs from the row read in
that tag bit alone, which no update produces: a hit keeps the way's tag,
and a miss that replaces a recently used way also changes another way's
not-recent bit. Mutants 24 and 99 clock macros for reads whose rows no
reader takes. The draws and their survivors are given in *Run record:
macro power recovery*.
