.. ------------------------------------------------------------------
.. release.rst  what each release of btb holds
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Release Notes
=======================================

1 Release 3.1
=============

Release 3.1 is release 3.0 with less macro power. A macro is clocked only
for the reads whose rows are used and the writes that change its row: a
lookup read whose F1 will see the lookup enable low clocks no macro, a
tag half or slot row that an update would leave as it is is not written,
and an update with its hit bit set reads the slot macro of its own way
alone. The function, the ports and every cycle at them, the pins and
their positions, the die and the band floorplan are those of release 3.0,
so release 3.1 takes release 3.0's place in an SoC. Its feed points lie on
the chip's feed pattern, VSS (+20, +20) um from VDD on a 40 um pitch: VDD
at (10 + 40i, 30 + 40j) um, where release 3.0's lie, and VSS at
(30 + 40i, 10 + 40j) um, where release 3.0 has its VSS points at
(6 + 40i, 34 + 40j) um, off the pattern. The M6 straps beside the feed
rows follow the rows. The RTL changes, so it is a new mask set. The
release is described in *Jarnsaxa BTB: Specification*, section 20, and
its integration in *Jarnsaxa BTB: Integration Notes*, section 11.

``make release-3.1`` applies ``eco/3.1/rtl.patch`` after release 3.0's
patches, runs the whole flow with ``GRADE=c31g`` (release 3.0's settings
and then ``flow/settings_c31g``), and holds the final DEF to sha256
7376be61... and the GDS to digest 635c8809.... It builds release 3.0 too,
whose final DEF the 1 GHz configuration holds the outline and pins to,
and copies the final files to ``build/btbc31`` beside the sources whose
design description gives ``clk`` at 1.176 ns. ``signoff/btbc_3_1_1g.toml``
signs off the 1 GHz grade and ``signoff/btbc_3_1.toml`` the 850 MHz grade
with the netlist, the clock tree and the ports held to the 1 GHz final
netlist.

The figures of both grades are listed below from the whole sign-off runs
with ``--record`` on the final DEF of e4abee4, beside release 3.0's.

.. table:: Figures of release 3.1

   ==================================  ==============  ==============  ===============
   Figure                              1 GHz           850 MHz         Source
   ==================================  ==============  ==============  ===============
   setup slack, func, SS               +87.5 ps        +263.5 ps       sign-off
   hold slack, func, FF                +6.4 ps         +6.4 ps         sign-off
   power on the workload, SS           45.34 mW        38.75 mW        sign-off
   against release 3.0                 48.92 mW        41.80 mW        sign-off
   static drop, VDD and VSS, SS        1.59%, 1.57%    1.35%, 1.34%    sign-off
   starting utilization                48.23%          48.23%          floorplan
   clock skew, SS, TT, FF              61.0, 44.0,     61.0, 44.0,     own check
                                       38.4 ps         38.4 ps
   macro accesses a cycle, workload    6.64 (7.96)     6.64 (7.96)     access table
   ==================================  ==============  ==============  ===============

Each whole run gave SIGNOFF PASS with 29 checks. Both grades draw 7.3%
less than release 3.0, against the 5% target. The ports of release 3.1
are proved equal to release 3.0's in every cycle from reset (``make
proof-ports``), and each measure has a property that fails on a copy
without it (``make proof-measures``). The hand-off views of both grades
are built by ``make handoff-3.1``.

Release 3.1 is commit b9c0158, whose layout is that of e4abee4, the
commit that puts its feed points on the chip's pattern. Its RTL,
testbench and proofs are those of dcb7346, whose proofs, mutant draws and
access table stand for it. From a clean checkout of b9c0158 with an empty
``HOME``, ``make release-3.1`` rebuilt the layout to its released DEF and
GDS digest, both ``--release`` runs gave SIGNOFF PASS with 30 checks and
``make handoff-3.1`` built and checked the views of both grades (*Run
record: feed points on the chip's pattern*).

2 Release 3.0
=============

Release 3.0 is the compact derivative, the same block in a smaller die
with other memories. Its function, pins and pin order, port budgets,
modes and testbench are those of releases 2.1 and 1.4. Each bank keeps
its tags in two ``fakeram_256x64`` macros instead of one
``fakeram_256x128``, and every macro clock passes a clock gate opened by
the macro's chip enable. The die of 297.648 x 85.050 um (25,315 um2,
against 27,450 um2 for release 2.0) starts at 48.04% utilization, which
the released outline cannot reach. Both speed grades are one mask set: the
layout is closed at 1 GHz and signed off again at 850 MHz, so a die of
release 3.0 is sold at either grade. The derivative is described in
*Jarnsaxa BTB: Specification*, section 19, and its integration in
*Jarnsaxa BTB: Integration Notes*, section 10.

The derivative does not replace releases 2.1 and 1.4 in an SoC that holds
their outline, since the outline, the pin positions, the feed points and
the macro list differ. The pin names, edges and order are the same, so
the fetch and back-end buses reach it in the same order. Its VSS feed
points lie (-4, +4) um from its VDD points, off the chip's feed pattern,
and its drop is signed off from those points. Release 3.1, which replaces
it, has its points on the pattern; release 3.0 keeps its masks.

``make release-3.0`` applies ``eco/2.0/design.patch`` and
``eco/3.0/rtl.patch`` after the patches of releases 1.1 and 1.2, runs the
whole flow with ``GRADE=c1g``, and holds the final DEF to sha256
c395a502... and the GDS to digest ef47eb01.... It then copies the final
files to ``build/btbc`` beside a copy of the sources whose design
description gives ``clk`` at 1.176 ns, and checks that the copy equals the
1 GHz files but for that clock. ``signoff/btbc_1g.toml`` signs off the
1 GHz grade and keeps the pin order of release 2.0, and
``signoff/btbc.toml`` signs off the 850 MHz grade with the netlist, the
clock tree and the ports held to the 1 GHz final netlist.

The figures of both grades are listed below from the whole sign-off runs
with ``--record`` on the final DEF of cb486ef. Power and drop rest on the
macro estimates (1.89 and 1.6 mW a macro).

.. table:: Figures of release 3.0

   ==================================  ==============  ==============  ===============
   Figure                              1 GHz           850 MHz         Source
   ==================================  ==============  ==============  ===============
   core clock                          1000 ps         1176 ps         sign-off
   setup slack, func, SS               +95.2 ps        +271.2 ps       sign-off
   hold slack, func, FF                +8.6 ps         +8.6 ps         sign-off
   power on the workload, SS           48.92 mW        41.80 mW        sign-off
   against releases 2.1 and 1.4        53.81 mW        45.93 mW        sign-off
   static drop, VDD and VSS, SS        2.23%, 1.04%    1.90%, 0.89%    sign-off
   die, starting utilization           25,315 um2,     25,315 um2,     sign-off,
                                       48.04%          48.04%          floorplan check
   clock skew, SS, TT, FF              76.4, 57.1,     76.4, 57.1,     own check
                                       47.9 ps         47.9 ps
   bench runs                          12 of 12        12 of 12        sign-off
   mutants caught, all and control     30 of 30,       30 of 30,       sign-off
                                       19 of 20        19 of 20
   ==================================  ==============  ==============  ===============

Each whole run gave SIGNOFF PASS with 29 checks. The macros draw less
power than the ten free-running macros of release 2.1, because on the
workload each is clocked in only 56 to 81% of the cycles. The survivors of
the draws on the derivative are mutants 100, 21 and 107, the same
mutations as in release 2.0, and their proofs pass on the derivative's
RTL (``make mutant-proofs-3.0``). The split tag memory and the gated
clocks have proofs of their own (``make proof-split`` and ``make
proof-gated-read``). The hand-off views of both grades are built by
``make handoff-3.0``.

Release 3.0 is commit 600160a. From a clean checkout of it with an empty
``HOME``, both ``--release`` runs gave SIGNOFF PASS with 30 checks, ``make
signoff`` rebuilt every released layout byte for byte and gave SIGNOFF
PASS for releases 2.1, 1.4 and both grades of 3.0, and ``make
handoff-3.0`` built and checked the views of both grades (*Run record:
release 3.0 run*). The 1 GHz ``--release`` run needs release 2.0's final
DEF, whose pin order it holds, and ``make release-3.0`` builds it after
600160a.

3 Releases 2.1 and 1.4
======================

Releases 2.1 and 1.4 are releases 2.0 and 1.3 signed off again with a
stronger testbench and with proofs of the mutants that its runs do not
catch. They change no RTL, no constraint and no layout: a die of release
2.0's masks is a die of both, at 1 GHz under release 2.1 and at 850 MHz
under release 1.4. A release number names a signed-off state of the block,
the masks together with the function, the views and the verification that
signed it off. When only the verification changes, the minor number
steps and the masks and views keep the numbers of the release that first
built them, so an SoC that already holds the views of releases 2.0 and 1.3
takes no new file.

The testbench gains the stack case ``retire_after_full_restore``. A retire
with no block in flight, which *Jarnsaxa BTB: Interface*, section 3.4,
allows at any time, is taken at the edge after a redirect that leaves no
block in flight, so it is applied after the full restore. A tail call
retired there replaces the entry that the restore loads into the top
register, and the first return of the new epoch must predict the entry
before it was replaced. The case makes this at every position of the
ring. It catches mutant 7 of the sign-off command's draw with ``--seed
2``, which clocks retire-side entry 5 at the falling edge and survived the
testbench of release 2.0. The mutants that still survive, 100 of the
default draw, 21 of ``--seed 2`` and 107 of ``--seed 4``, are proved to
change no output by induction (``make mutant-proofs``), and each proof
fails on a damaged RTL copy (*Jarnsaxa BTB: Specification*, section 16.2,
and *Run record: mutant survivors and wider draws*).

``make release-2.1`` and ``make release-1.4`` build releases 2.0 and 1.3,
hold their final DEF to sha256 4cf6faba... and their GDS to digest
23b54bf5..., and run the proofs on each release's patched copy. Release
2.1 is signed off with ``signoff/btb_1g.toml`` and release 1.4 with
``signoff/btb_1_3.toml``, the configurations of releases 2.0 and 1.3,
which run the new testbench because it stands in the frozen files that
every patched copy starts from.

Their figures are those of releases 2.0 and 1.3, listed below from the
whole sign-off runs of ``signoff/btb_1g.toml`` and ``signoff/btb_1_3.toml``
with ``--record`` on the content of 967ab5f, which wrote the same values
into ``runs/signoff.csv``. Power and drop rest on the macro estimates.

.. table:: Figures of releases 2.1 and 1.4

   ==================================  ==============  ==============  ===============
   Figure                              Release 2.1     Release 1.4     Source
   ==================================  ==============  ==============  ===============
   core clock                          1000 ps         1176 ps         sign-off
   setup slack, func, SS               +65.9 ps        +241.9 ps       sign-off
   hold slack, func, FF                +9.6 ps         +9.6 ps         sign-off
   power on the workload, SS           53.81 mW        45.93 mW        sign-off
   static drop, VDD and VSS, SS        2.10%, 2.97%    1.79%, 2.53%    sign-off
   bench runs                          12 of 12        12 of 12        sign-off
   lines and branches covered          353 of 353,     353 of 353,     sign-off
                                       190 of 190      190 of 190
   mutants caught, all and control     30 of 30,       30 of 30,       sign-off
                                       19 of 20        19 of 20
   sequential prediction, taken        1.0 cycles,     1.0 cycles,     sign-off
   branch, redirect latency            1.0 bubble, 4   1.0 bubble, 4
                                       cycles          cycles
   ==================================  ==============  ==============  ===============

Each whole run gave SIGNOFF PASS with 29 checks. The survivor of the
default draw is mutant 100, which ``make proof-checkpoint`` proves to
change no output. The hand-off views are built by ``make handoff-2.1`` and
``make handoff-1.4`` into the folders of releases 2.0 and 1.3. From a clean
checkout of 967ab5f every view but the GDS was byte for byte that of the
release run of release 1.3, in which the views of releases 1.3 and 2.0 were
built, and the GDS differs only in the write dates of its headers, with
the released digest. The constraint and timing views are unchanged.

Releases 2.1 and 1.4 are commit 967ab5f. From a clean checkout of it with
an empty ``HOME``, ``signoff run signoff/btb_1g.toml --release`` and
``signoff run signoff/btb_1_3.toml --release`` gave SIGNOFF PASS with 30
checks each, with the same figures, and ``make signoff`` rebuilt releases
1.0 to 1.2 and 2.0 byte for byte, gave SIGNOFF PASS for releases 2.1 and
1.4 and SIGNOFF OPEN for releases 1.0 to 1.2 on the VSS drop at SS alone,
and passed every own check and both proofs (*Run record: releases 2.1 and
1.4*). The starting utilization (44.2%) and the ``enable_edge`` bench run
stay listed (section 10). After a review of the proofs, 0bdd7b5 adds a
damaged run that fails the checkpoint proof's output assertions and takes
the bank proofs' mutants from mutated RTL copies. The proofs passed again
on the frozen RTL and on the patched copies of both releases, and no
sign-off run depends on them.

4 Release 1.3
=============

Release 1.3 is the 850 MHz grade built on the layout of release 2.0,
unchanged. Under the limits locked since, which take power and drop at SS,
the corner of the targets, the 850 MHz releases 1.0 to 1.2 read 3.02% on
VSS and are SIGNOFF OPEN on that item alone (section 10). Release 2.0 has
the same function, outline, pins and pin order, and a grid of its own. One
mask set, release 2.0's, therefore serves both speed grades: a die of it
is signed off at 1 GHz by release 2.0 and at 850 MHz by release 1.3. The
dies of releases 1.0 to 1.2 are a different mask set, and they stay open
on the drop at SS.

Release 1.3 is built by ``make release-1.3`` (section 8), which builds no
layout. It takes release 2.0's final DEF and GDS, with its database,
netlists, parasitics and scan chain file, into ``build/btb_1_3``, and
fails unless every file is byte for byte release 2.0's, the DEF has
release 2.0's sha256 (4cf6faba...) and the GDS release 2.0's digest
(23b54bf5..., the sha256 with the stream's write dates set to zero, since
each build of a GDS holds the time it was written). Its sources are those
of release 1.2, whose design description gives ``clk`` at 1.176 ns, so
that sign-off runs every bench run and the power workload at 850 MHz. The
target fails unless they equal release 2.0's sources apart from that
clock. The own checks and the hand-off read the layout with
``GRADE=1g_at_850``, the 1 GHz grade's settings with the clock at 1176 ps.

The grade is signed off with ``signoff/btb_1_3.toml``, which includes the
850 MHz limits (1176 ps, macro power 1.6 and 2.8 mW, power and drop at SS).
Its ``[frozen]`` table holds the netlist, the clock tree and the ports to
release 2.0's final netlist, with no cell added, removed or resized.
Sign-off refuses release 2.0's final DEF as the start of that table,
because the start is then the final layout itself, byte for byte, so the
placement, base layers, pins, pin order, outline, wires and vias are held
by the release target's sha256 and digest instead (*Run record: 850 MHz
grade on the masks of release 2.0*, section 2).

Its figures are listed below against those of release 1.2, the 850 MHz
release it succeeds, and of release 2.0, the same layout at 1 GHz. Those
of release 1.3 come from the whole sign-off run of
``signoff/btb_1_3.toml`` with ``--record`` on the content of 572ac3c, and
from the own checks, ``make timing-classes`` and ``make leakage`` on the
same layout (same record). Power and drop rest on the macro estimates, and
slack through the macros on their typical view.

.. table:: Figures of release 1.3 against releases 1.2 and 2.0

   ==================================  ==============  ==============  ==============  ===============
   Figure                              Release 1.2     Release 2.0     Release 1.3     Source
   ==================================  ==============  ==============  ==============  ===============
   core clock                          1176 ps         1000 ps         1176 ps         sign-off
   layout                              own masks       own masks       release 2.0's   ``make
                                                                                       release-1.3``
   setup slack, func, SS               +144.1 ps       +65.9 ps        +241.9 ps       sign-off
   hold slack, func, FF                +8.9 ps         +9.6 ps         +9.6 ps         sign-off
   setup slack, shift, SS              +5606.5 ps      +5650.4 ps      +5650.4 ps      sign-off
   port registers off the mean, SS     7.7 ps          6.0 ps          6.0 ps (limit   sign-off
                                                                       58.8 ps)
   skew with derates, macros included  70.0 ps SS      61.5 ps SS      61.5 ps SS,     own check
                                                                       47.9 TT, 40.9
                                                                       FF
   power on the workload, SS           45.87 mW        53.80 mW        45.93 mW        sign-off
   leakage, SS and TT                  1.63, 1.32 mW   1.63, 1.32 mW   1.63, 1.32 mW   sign-off,
                                                                                       ``make leakage``
   static drop, VDD, SS                2.84%           2.10%           1.79%, 11.3 mV  sign-off
   static drop, VSS, SS                3.02%, open     2.97%           2.53%, 15.9 mV  sign-off
   strap share of M6 and M7 tracks     19.22%, 17.59%  24.77%, 19.19%  24.77%, 19.19%  own check
   SLVT cells                          0               0               0               own check
   cells synthesized, placed           17,012, 20,821  17,034, 21,169  17,034, 21,169  sign-off
   ==================================  ==============  ==============  ==============  ===============

Setup gains exactly the 176 ps of period over release 2.0, and hold and
every layout figure are release 2.0's. The grade has 241.9 ps of setup
headroom at SS on these masks, against 144.1 ps on its own masks in
release 1.2, and release 2.0's grid carries the 850 MHz currents with 0.47
points of margin on VSS. The power by group at SS is 24.30 mW internal,
1.60 mW switching and 1.63 mW leakage, or 0.84 mW clock, 1.03 mW
sequential, 0.80 mW combinational and 43.27 mW macro, for a workload of
4,532.892 ns that draws 208.2 nJ.

The hand-off views of release 1.3 are built by ``make handoff-1.3`` into
``build/btb_1_3/handoff/``. The GDS, the LEF, the netlist, the Liberty
models and the SPEF of every corner are byte for byte those of release
2.0, because the models hold no period. The six constraint files differ:
the func files give ``clk`` at 1176 ps, and every file names its own
database folder in its header (*Jarnsaxa BTB: Integration Notes*, section
2). The hand-off check passed 644 items, and the guard measured at most
0.740 ps.

Release 1.3 is commit 572ac3c. Its whole sign-off run gives SIGNOFF PASS
with 29 checks in func and shift mode at SS, TT and FF, with the locked
testbench and power and drop at SS. From a clean checkout of 572ac3c,
``signoff run signoff/btb_1_3.toml --release`` gave SIGNOFF PASS with 30
checks and the release bars, and ``make signoff`` rebuilt releases 1.0 to
1.2 and 2.0 byte for byte, gave SIGNOFF PASS for releases 1.3 and 2.0,
passed every own check, and built the hand-off views of releases 1.3 and
2.0 (*Run record: release 1.3 run*). The starting utilization (44.2%) and
the ``enable_edge`` bench run stay listed, as in release 2.0 (section 10).

5 Release 2.0
=============

Release 2.0 is the 1 GHz grade of the block. It has the function of release
1.2 and closes at a core clock of 1000 ps at SS (0.63 V, 100 C), where
releases 1.0 to 1.2 close at 1176 ps (850 MHz). The outline, the pins with
their order and positions, and the macro places are those of release 1.2,
so the SoC floorplan takes either grade in the same place. Releases 1.0 to
1.2 stay as released, and they were rebuilt byte for byte with the scripts
of release 2.0 in place (commit 3d7b284).

Release 2.0 is built by ``make release-2.0`` (section 8). It applies the
patches of releases 1.1 and 1.2 and its own ``eco/2.0/design.patch``, which
gives ``clk`` at 1.000 ns in ``design.json``, to a copy of the frozen
sources in ``build/btb_1g/src``. The whole flow then runs on that copy in
``build/btb_1g/`` with the grade's settings in ``flow/settings_1g/``, and
the target then checks the final DEF against its sha256, which begins
4cf6faba. Two whole flows at 8 threads in separate build folders gave that
DEF alike. The grade is signed off with ``signoff/btb_1g.toml``, whose
``[frozen]`` table holds the outline, the pins and the pin order to the
release 1.2 DEF.

The grade differs from release 1.2 in the items listed below (*Jarnsaxa
BTB: Specification*, section 18).

.. table:: Release 2.0 against release 1.2

   ================================  ===============================  =====================================
   Item                              Release 1.2                      Release 2.0
   ================================  ===============================  =====================================
   core clock                        1176 ps (850 MHz)                1000 ps (1 GHz)
   RTL                               release 1.1 with                 that of release 1.2, unchanged
                                     ``eco/1.2/rtl.patch``
   layout                            metal-only ECO on release 1.1    whole flow, every cell placed anew
   outline, pins, pin order and      those of release 1.0             those of release 1.2
   pin positions, macro places
   threshold voltages                LVT                              LVT, with SLVT open to setup repair
                                                                      of paths still short after LVT
                                                                      repair (none placed)
   M6 and M7 strap width             0.544 um                         0.608 um
   M6 straps beside each VDD row     one                              two
   M6 straps beside each VSS row     four                             five
   macro grid M5 pitch               1.5 um                           1.0 um
   clock tree                        tuned at the tree stage          tuned again after the first global
                                                                      route
   spare groups                      32 of 17 cells, placed by the    32 of 17 cells, placed before global
                                     release 1.1 ECO, 15 cells used   routing, none used
   ================================  ===============================  =====================================

No RTL change was made, because no placed or routed timing report called
for one. After placement with ideal clocks the worst slack was -34.5 ps, on
paths from the tag macros to the update engine's slot row, and setup repair
at the clock tree stage closed every failing path. Setup repair sizes with
LVT cells first and takes SLVT cells only on paths still short of its
margin. LVT repair left +61.5 ps against the 10 ps margin at the clock tree
stage and met the margin at every later stage, so no path needed SLVT and
the layout holds none (*Run record: release 2.0 grade*, section 2).

Scaled by the power at 1 GHz, the 850 MHz grid would read about 3.34% on
VDD and 3.55% on VSS. The grade's grid therefore takes the widest M6 and M7
strap that the kit's deck allows (608 nm, or 19 x 32 nm), a second VDD
strap below each VDD row, a fifth VSS strap 3.6 um below each VSS row and
the macro grid's M5 at 1 um pitch (*Run record: release 2.0 grade*, section
3). The clock tree keeps the structure of release 1.2. It is tuned a second
time on the first global routes, because the only whole flow of that tree
on a changed netlist, the release 1.1 RTL, gave 80.4 ps of skew with
derates once routed. The grade read 71.9 ps before that step and 61.5 ps
after it (same record, section 4). The spare groups are placed between the
clock tree and global routing, so that a later metal-only fix finds them as
release 1.2 found those of release 1.1. The 64 spare flops keep their clock
tied (spares stage report of ``make release-2.0``).

The figures of the grade are listed below against those of release 1.2. The
sign-off figures of release 2.0 come from the whole sign-off run of
``signoff/btb_1g.toml`` on the final DEF of ``make release-2.0``, recorded
at 2b0db2a. Those of release 1.2 come from its whole sign-off run (*Run
record: release 1.2 ECO*), except power, leakage and drop at SS, which come
from *Run record: power and drop at SS*. The own checks of release 1.2 come
from its release run (*Run record: release 1.2 run*). Those of release 2.0
are ``checks/slvt_share.py`` on its synthesized netlist and final DEF,
``checks/clock_skew.py`` on its final database with the final SPEF, and the
strap share report of its grid stage. Power and drop rest on the macro
estimates (1.6 and 2.8 mW per macro at 850 MHz, 1.89 and 3.30 mW at 1 GHz),
and the slack of paths through the macros rests on their typical-only view,
so these figures are estimates.

.. table:: Figures of release 2.0 against release 1.2

   ========================================  ==================  ==================  ===============
   Figure                                    Release 1.2         Release 2.0         Source
   ========================================  ==================  ==================  ===============
   cells synthesized, macros aside           17,012              17,034              sign-off
   standard cells placed, 544 spares         20,821              21,169              sign-off
   included
   SLVT cells, synthesized and placed        0                   0                   own check
   utilization at the floorplan              44.2%               44.2%               floorplan check
   setup slack, func, SS                     +144.1 ps           +65.9 ps            sign-off
   hold slack, func, FF                      +8.9 ps             +9.6 ps             sign-off
   skew with derates, macros included        70.0 ps SS,         61.5 ps SS,         own check
                                             42.2 ps FF          40.9 ps FF
   clock skew figure of sign-off             13.2 ps             13.9 ps             sign-off
   port registers off the mean, SS           7.7 ps (limit       6.0 ps (limit       sign-off
                                             58.8 ps)            50 ps)
   mean register clock arrival, SS           244.4 ps            239.1 ps            sign-off
   clock slew, TT (limit 60 ps)              24.0 ps             34.4 ps             sign-off
   power on the workload, SS                 45.87 mW            53.80 mW            sign-off
   leakage, SS                               1.63 mW             1.63 mW             sign-off
   leakage, TT                               1.32 mW             1.32 mW             ``make leakage``
   leakage of the standard cells, SS         0.317 mW            0.322 mW            ``make leakage``
   leakage of the standard cells, TT         0.032 mW            0.033 mW            ``make leakage``
   static drop, VDD, SS                      2.84%, 17.9 mV      2.10%, 13.2 mV      sign-off
   static drop, VSS, SS                      3.02%, 19.0 mV      2.97%, 18.7 mV      sign-off
   strap share of M6 tracks (limit 25%)      19.22%              24.77%              own check
   strap share of M7 tracks (limit 25%)      17.59%              19.19%              own check
   ========================================  ==================  ==================  ===============

The limits take power at SS, so the leakage at TT comes from ``make
leakage``, which reads each final layout with one corner's cell libraries
at a time and reports power by group in the layout tool's timer. Its SS
totals lie within 0.03 mW of sign-off's. The macros' 1.29 mW comes from their
typical view at every corner, and the standard cells leak about ten times
as much at SS as at TT. The grade adds 1.6% of standard-cell leakage with
1.7% more cells and no SLVT cell. The release 1.2 whole sign-off run at the
typical corner gave 1.33 mW.

The worst slack of each mode and corner is listed below in ps. Hold in
shift mode equals hold in func mode at every corner in both releases.

.. table:: Worst slack by mode and corner (ps)

   ===================  ===========  ===========
   Check                Release 1.2  Release 2.0
   ===================  ===========  ===========
   func setup, SS       +144.1       +65.9
   func setup, TT       +355.6       +199.6
   func setup, FF       +403.6       +239.7
   func hold, SS        +27.5        +24.6
   func hold, TT        +15.3        +16.5
   func hold, FF        +8.9         +9.6
   shift setup, SS      +5606.5      +5650.4
   shift setup, TT      +5716.4      +5741.1
   shift setup, FF      +5776.0      +5789.5
   ===================  ===========  ===========

The worst setup path of release 2.0 at SS runs from
``inflight.in_flight[1]`` to ``inflight.next_id[4]``, the path class that
also limits release 1.2. The power of each group at SS is listed below in
mW. Clock, sequential, combinational and macro power add up to the total,
and internal, switching and leakage power add up to the total less the
macro estimates (18.40 mW at 850 MHz and 21.72 mW at 1 GHz).

.. table:: Power by group at SS (mW)

   =============  ===========  ===========
   Group          Release 1.2  Release 2.0
   =============  ===========  ===========
   internal       24.32        28.57
   switching      1.52         1.88
   leakage        1.63         1.63
   clock          0.87         0.98
   sequential     1.03         1.18
   combinational  0.76         0.91
   macro          43.22        50.74
   total          45.87        53.80
   =============  ===========  ===========

The workload takes 3,854.5 ns at 1.000 ns against 4,532.892 ns at
1.176 ns, and draws 207.4 nJ in release 2.0 against 207.9 nJ in release
1.2.

The whole sign-off run of ``signoff/btb_1g.toml`` gives SIGNOFF PASS with
29 checks passed in func and shift mode at SS, TT and FF, with power and
drop at SS and ``[frozen]`` holding the outline, the pins and the pin order
to the release 1.2 DEF. The bench of release 1.2 passes its twelve runs at
1.000 ns there, with all lines and branches covered and 30 of 30 and 19 of
20 mutants caught, and the final netlist is proved equal to the synthesized
netlist and to the RTL with ``scan_en`` at 0. The hand-off views of release
2.0 are built beside those of release 1.2 (*Jarnsaxa BTB: Integration
Notes*, section 2). Release 2.0 is commit 18592f1. From a clean checkout
of it, ``signoff run signoff/btb_1g.toml --release`` gave SIGNOFF PASS with
the release bars, and ``make signoff`` rebuilt all four released DEFs byte
for byte, gave SIGNOFF PASS for release 2.0 and passed every own check
(*Run record: release 2.0 run*).

The starting utilization stays open for the grade as for the 850 MHz line.
The core is held at the height of the upright tag macros, so the grade
starts at 44.2% against 48%, 986 um2 of cells short. The ``enable_edge``
bench run of section 10 stays open for the grade too, because the grade
carries the bench of release 1.2, and it is out of the sign-off run list of
both. The static drop of the grade is within the limit on both rails, with
0.03 points of margin on VSS, and M6 is 0.23 points under its 25% share, so
the grid cannot grow further on M6.

6 Release 1.2
=============

Release 1.2 adds the tail-call disable, configuration field
``update_target[4]`` with a reset value of 0 (*Jarnsaxa BTB: Interface*,
section 6.4). With the field at 1, a tail-call slot predicted taken is
predicted as a jump to its slot target, reported with ``fetch_type`` 2,
and leaves the speculative stack alone. Packets written for release 1.1
carry 0 in bit 4 and keep tail calls predicted. The RTL change is the
patch ``eco/1.2/rtl.patch`` (commit 77384ba) on the RTL of release 1.1.
Release 1.2 is commit b751abd, and its release run from a clean checkout
passed (*Run record: release 1.2 run*).

The layout is a metal-only ECO on the layout of release 1.1, made by the
scripted stages of ``make release-1.2`` (section 8). No cell is added,
removed, moved or resized, fill and tie cells included, and the logic is
built from 15 spare cells of release 1.1. The masks that a die of release
1.2 changes against release 1.1 are listed below with their shape counts
(*Run record: release 1.2 ECO*). M5, M6, M7 and the vias V4, V5 and V6 are
unchanged, in the DEF and in the GDS.

.. table:: Masks of release 1.2 against release 1.1

   =====  ===========  =============  ================
   Mask   DEF shapes   DEF shapes     GDS XOR polygons
          added        removed
   =====  ===========  =============  ================
   M1     197          175            27
   V1     170          175            345
   M2     1,119        772            479
   V2     496          271            767
   M3     1,372        628            522
   V3     355          87             442
   M4     608          176            216
   V4     0            0              0
   M5     0            0              0
   V5     0            0              0
   M6     0            0              0
   V6     0            0              0
   M7     0            0              0
   =====  ===========  =============  ================

The spare cells used are listed below by group. The new register is
``spare_g08_flop_0``, joined to the clock leaf net ``clknet_leaf_40_clk``
and to scan chain 12, which now holds 387 flops.

.. table:: Spare cells used by release 1.2

   =====  ==================  =====================================================
   Group  Place (um)          Cells used
   =====  ==================  =====================================================
   g07    143.8, 16.9         ``inv_1`` (disable, true polarity), ``aoi21_0`` (slot
                              0 pop)
   g08    151.8, 17.1         ``flop_0`` (register), ``nor2_0`` (load value),
                              ``ao22_0`` (next state), ``aoi21_0`` (slot 0 push)
   g09    138.9, 44.7         ``aoi21_0`` (slot 1 push)
   g10    149.3, 43.7         ``aoi21_0`` (slot 1 pop), ``ao22_0`` (push bit of the
                              taken slot)
   g11    145.0, 66.8         ``xor2_0`` (type bit 1)
   g17    160.0, 72.4         ``nand2_1``, ``or2_0``, ``nor2_0`` (tail call as jump),
                              ``xor2_0`` (type bit 0)
   g18    168.1, 72.4         ``xor2_0`` (type bit 2)
   =====  ==================  =====================================================

529 spare cells are left. The 25 groups not named above are whole, and
the spares left by kind are listed below. The places of all 32 groups are
given in *Jarnsaxa BTB: Integration Notes*, section 8.

.. table:: Spare cells left after release 1.2

   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   Count  flop   xor2  ao22  aoi21  oai21  nand2  nor2  and2  or2  buf  inv
   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===
   left   63     29    30    28     32     63     62    32    31   32   63
   of     64     32    32    32     32     64     64    32    32   32   64
   =====  =====  ====  ====  =====  =====  =====  ====  ====  ===  ===  ===

The figures of the ECO are listed below.

.. table:: ECO of release 1.2

   ===================================  ==============================================
   Item                                 Figure
   ===================================  ==============================================
   registers changed                    16 endpoints (push and pop bits of both
                                        slots, reported type into the queue and the
                                        fetch outputs), 1 added (``tail_call_disable``)
   cells added, removed, moved,         0
   resized
   spare cells used                     15 in 7 groups
   connections made or broken           71
   nets routed again                    45, on M1 to M4
   setup slack, func, SS                +144.1 ps (release 1.1: +144.2 ps)
   hold slack, func, FF                 +8.9 ps (release 1.1: +8.9 ps)
   ===================================  ==============================================

The whole sign-off run with ``signoff/btb_1_2.toml`` gives SIGNOFF PASS in
func and shift mode at SS, TT and FF, with ``[frozen]`` holding the base
layers, placement, pins, pin order, outline, clock tree and the masks M5 to
M7 and V4 to V6 to the layout of release 1.1. The joined spare flop is the
only exception. The bench of release 1.2 passes its twelve runs there, with
all lines and branches covered and 30 of 30 and 19 of 20 mutants caught.
The hand-off views of release 1.2 replace those of release 1.1 one for one
(*Jarnsaxa BTB: Integration Notes*, section 2).

7 Release 1.1
=============

Release 1.1 adds the conditional-branch enable, configuration field
``update_target[3]`` with a reset value of 1 (*Jarnsaxa BTB: Interface*,
section 6.4). Firmware clears it as a workaround for core errata, and every
conditional slot is then predicted not taken whatever its counter. With the
field at 1 the block behaves as release 1.0. The change is the only RTL
change after freeze (commit 5d776b3).

The release commit is named in the README and in *Run record: release 1.1
run*. Its layout is an ECO on the layout of release 1.0, made by the
scripted stages of ``make release-1.1`` (section 8). Every cell of
release 1.0 keeps its place, and the pins, their order, the outline and the
clock tree are unchanged. The patch was derived from the resynthesised RTL
and only the nets whose pins changed were routed again. The figures of the
ECO are listed below (*Run record: release 1.1 ECO*).

.. table:: ECO of release 1.1

   ===================================  ==============================================
   Item                                 Figure
   ===================================  ==============================================
   registers changed                    2 (``f2_slot_taken[1:0]``), 1 added
                                        (``conditional_enable``, on scan chain 11)
   patch cells added                    33: 25 gates, the new register and 7
                                        buffers in front of released registers
   released cells removed               18, left without a load by the patch
   released cells moved or resized      0
   spare cells added                    544 in 32 groups
   nets routed again                    257
   setup slack, func, SS                +144.2 ps (release 1.0: +144.2 ps)
   hold slack, func, FF                 +8.9 ps (release 1.0: +8.9 ps)
   ===================================  ==============================================

The whole sign-off run gives SIGNOFF PASS in func and shift mode at SS, TT
and FF, with ``[frozen]`` holding placement, pins, pin order, outline and
clock tree to the released DEF. The new register, the spare flops and the
removed cells are the only exceptions, each named with its reason. From a
clean checkout of the release commit, ``make signoff``, ``make handoff`` and
the sign-off command's release run passed (*Run record: release 1.1 run*).

The hand-off views of release 1.1 replace those of release 1.0 one for one.
The stand-alone constraints are now one file per mode and corner, each no
kinder than sign-off at its corner (*Jarnsaxa BTB: Integration Notes*,
section 2.2). The spare groups are described in section 8 of the same notes.

8 Release 1.0
=============

Release 1.0 is commit af43d81, the routed ``btb`` block at ``RAS_DEPTH`` 40,
closed flat on the ASAP7 kit with M8, M9, V7 and V8 removed, at 850 MHz.
Its layout passed the whole sign-off run in func and shift mode at SS, TT
and FF (*Run record: sign-off with the frozen outline*). From a clean
checkout of af43d81, ``make signoff``, ``make handoff`` and the sign-off
command's release run passed (*Run record: release 1.0 run*).

Release 1.0 is the frozen design. Its RTL, model, testbench and cases are
the files in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` of the checkout,
and ``make release-1.0`` rebuilds its layout from them (section 8). Bench
cases added after the release that pass on its RTL are kept there.

8 How each release is built
===========================

The frozen design's RTL and flow scripts are never changed for a later
release. Each ECO release keeps its RTL and bench changes as patches in
``eco/RELEASE/`` and its own stages in ``eco/RELEASE/eco.mk``. make applies
the patches of every release up to that one, in order, to a copy of the
frozen ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` in
``build/eco_RELEASE/src``, and the ECO's stages start from the layout of
the release below it.

Release 2.0 is a grade, not an ECO. Its patch and its make stages stand in
``eco/2.0/`` like those of an ECO release, and make applies the patches of
releases 1.1, 1.2 and 2.0 to a copy in ``build/btb_1g/src``. The whole
flow then runs on that copy from synthesis with ``GRADE=1g``, which reads
``flow/settings_1g/grade.mk`` and lets each stage read the grade's Tcl
settings in ``flow/settings_1g/`` after the common ones. The 850 MHz
releases 1.0 to 1.2 build without them.

Release 3.0 is a grade of its own. Its patch and make rules stand in
``eco/3.0/``, and make applies the patches of releases 1.1, 1.2, 2.0 and
3.0 to a copy in ``build/btbc_1g/src``. The whole flow runs there with
``GRADE=c1g``, which reads ``flow/settings_c1g/`` after the common
settings, and whose floorplan comes from ``flow/floorplan_band.py`` and
the settings in that folder. The 850 MHz copy in ``build/btbc`` takes
the patches of releases 1.1, 1.2 and 3.0, and its own checks and hand-off
run with ``GRADE=c1g_at_850``.

Releases 2.1 and 1.4 build no layout and have no patch. Their make rules
stand in ``eco/2.1/`` and ``eco/1.4/`` and call those of releases 2.0 and
1.3, and their testbench changes are made in the frozen testbench, which
every patched copy starts from.

Release 1.3 builds no layout. Its make rules stand in ``eco/1.3/``. make
applies the patches of releases 1.1 and 1.2 to a copy in
``build/btb_1_3/src``, checks it against release 2.0's copy, and copies
release 2.0's final files into ``build/btb_1_3``. Its own checks and
hand-off run with ``GRADE=1g_at_850``, whose
``flow/settings_1g_at_850/grade.mk`` reads the 1 GHz grade's settings and
sets the clock to 1176 ps. The release targets and what each one checks
are listed below.

.. table:: Release targets

   ======================  ====================  ==========================================
   Target                  Layout                Check
   ======================  ====================  ==========================================
   ``make release-1.0``    ``build/btb/``        full flow on the frozen files, final DEF
                                                 sha256 4786e59b...
   ``make release-1.1``    ``build/eco_1_1/``    patched copy synthesised, ECO stages on
                                                 ``build/btb/``, final DEF sha256 3931acbb...
   ``make release-1.2``    ``build/eco_1_2/``    patched copy synthesised, metal-only stages
                                                 on ``build/eco_1_1/``, final DEF sha256
                                                 0c46dd47..., masks compared
   ``make release-2.0``    ``build/btb_1g/``     patched copy synthesised at 1000 ps, whole
                                                 flow with ``GRADE=1g``, final DEF sha256
                                                 4cf6faba..., GDS digest 23b54bf5...
   ``make release-1.3``    ``build/btb_1_3/``    release 2.0's final files copied byte for
                                                 byte, final DEF sha256 4cf6faba..., GDS
                                                 digest 23b54bf5..., sources equal to
                                                 release 2.0's but for ``clk``
   ``make release-2.1``    ``build/btb_1g/``     ``make release-2.0``, then both mutant proofs
                                                 on its patched copy
   ``make release-1.4``    ``build/btb_1_3/``    ``make release-1.3``, then both mutant proofs
                                                 on its patched copy
   ``make release-3.0``    ``build/btbc_1g/``,   patched copy synthesised at 1000 ps, whole
                           ``build/btbc/``       flow with ``GRADE=c1g``, final DEF sha256
                                                 c395a502..., GDS digest ef47eb01...; final
                                                 files copied to ``build/btbc`` byte for byte
   ``make final``          newest release of     the targets of releases 1.2, 1.3, 1.4, 2.0,
                           each grade            2.1 and 3.0
   ======================  ====================  ==========================================

The layouts are built with 8 threads, since the router's result depends on
the thread count. ``make handoff`` builds the hand-off views of the newest
release of each grade with that grade's settings, those of release 1.3 in
``build/btb_1_3/handoff/`` and those of release 2.0 in
``build/btb_1g/handoff/``. ``make handoff-1.3`` and ``make handoff-2.0``
build the views of one release, and ``make handoff-1.2`` those of release
1.2 in ``build/eco_1_2/handoff/``. The patches are listed below.

.. table:: Patches of the later releases

   ========================  ===========================================================
   Patch                     Change
   ========================  ===========================================================
   ``eco/1.1/rtl.patch``     conditional-branch enable register in the update engine
                             and its gate on the F1 slot-taken bits
   ``eco/1.1/bench.patch``   enable in the reference model and the bench model, bit 3
                             in every packet that means all enables on, the directed
                             cases, the ``conditional`` and ``enable_edge`` runs
   ``eco/1.2/rtl.patch``     tail-call disable register in the update engine, its
                             clear of the F1 push and pop bits and the jump type at F2
   ``eco/1.2/bench.patch``   disable in the reference model and every lookup check,
                             bit 4 drawn in random packets, directed cases and the
                             ``tailcall`` run
   ``eco/2.0/design.patch``  ``clk`` at 1.000 ns in ``design.json``, so that the bench
                             and the power workload run at the grade's period
   ``eco/3.0/rtl.patch``     tag row of each bank in two 256x64 macros, a clock gate
                             in front of every macro clock, one macro kind in
                             ``design.json``
   ========================  ===========================================================

Each release has its own sign-off configuration, ``signoff/btb.toml`` for
release 1.0, ``signoff/btb_1_1.toml`` for release 1.1,
``signoff/btb_1_2.toml`` for release 1.2, ``signoff/btb_1g.toml`` for
releases 2.0 and 2.1, ``signoff/btb_1_3.toml`` for releases 1.3 and
1.4, and ``signoff/btbc_1g.toml`` and ``signoff/btbc.toml`` for the two
grades of release 3.0, with limits of their own (a 256x64 macro alone,
a die of at most 25,500 um2). The 850 MHz
releases, release 1.3 included, share one set of limits. Those of the
grade differ only in the period and in the macro power estimates (1.89 and
3.30 mW), and both sets take power and drop at SS. The configuration of
release 1.1 holds the ``[frozen]`` table against the layout of release 1.0
and the planned bounds of the ECO as goals on the ``frozen`` check's
figures, listed below with the figures of the release 1.1 ECO (*Run record:
release 1.1 ECO*).

.. table:: Planned ECO bounds of release 1.1

   ====================  ============  ==========
   Figure                Bound         Measured
   ====================  ============  ==========
   ``cells_moved``       0             0
   ``cells_resized``     0             0
   ``cells_added``       at most 600   577
   ``cells_removed``     at most 20    18
   ``nets_rerouted``     at most 300   257
   ====================  ============  ==========

The configuration of release 1.2 holds its layout to that of release 1.1
with ``[frozen]`` keeping base layers, placement, pins, pin order, outline
and clock tree, and the masks M5 to M7 and V4 to V6. Its planned bounds
are no cell added, removed, resized or moved, and at most 45 nets routed
again, the nets whose pins the mapping changes. The configuration of
release 2.0 keeps only the outline, the pins and the pin order of the
release 1.2 DEF, because every cell of the grade is placed anew. The
configuration of release 1.3 holds the netlist, the clock tree and the
ports to release 2.0's final netlist, with no cell added, removed or
resized (section 3).

``make signoff`` builds every release and runs each configuration, with
the project's own checks on each layout.

9 Contents
==========

A release holds the RTL, the testbench and reference model, the
constraints of both modes, the layout flow from synthesis to GDS with the
common settings and those of the 1 GHz grade in ``flow/settings_1g/``, the
stages of the later releases in ``eco/``, the sign-off configurations, the
project's own checks, the documents and the run records. Every view is
rebuilt from these files and the installed tools. Releases 1.2, 1.3 and
2.0 hand over the same set of views, listed below with the check that each
passed. On release 2.0, the hand-off check, the whole sign-off run, the
own check of the GDS layers (report of the GDS stage of ``make
release-2.0``) and the own scan shift simulation through its 16 chains of
6,189 flops passed.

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
                                     netlist; own proof of the patched netlist against the
                                     RTL; own scan shift simulation through 16 chains
   SPEF per corner                   hand-off check: every net and port, no layer above M7
   SDC of each mode and corner       hand-off check: no source line, no undefined command or
                                     variable, clock, mode, derates and every port's delays;
                                     each port slack no kinder than the committed
                                     constraints' at the same corner
   stack-derivation script           stack test against the installed kit
   ================================  ===========================================================

10 Open items
=============

The starting utilization is 44.2% against 48% in every release of the
released outline, releases 1.3, 1.4, 2.0 and 2.1 included, because the
core cannot be lower than the upright tag macros. It is listed in
``signoff/pending``. Release 3.0 starts at 48.04% in its own outline. The
``enable_edge`` bench run is listed there too: it asserts the previous
enables for the lookup that starts one cycle after a configuration packet,
which the interface leaves open and which the RTL, like release 1.0, does
not give in every case.

The static IR drop on VSS of releases 1.0, 1.1 and 1.2 is 3.02% (19.0 mV of
0.63 V) at SS, 0.02 points over the 3% limit, and it is listed in
``signoff/pending`` for each of them. At SS the block draws 45.85 to 45.87
mW on the workload and VDD drops by 2.84%. The sign-off runs of these
releases took power and drop at the typical corner (46.08 to 46.09 mW, VDD
2.30%, VSS 2.45%), and the limits locked since take them at SS, the corner
of the targets. A wider grid would change masks of the 850 MHz line, so the
fix was left to a later release (*Run record: power and drop at SS*).
Release 2.0 has a grid of its own and reads 2.10% on VDD and 2.97% on VSS
at SS (section 4). Release 1.3 is that later release of the 850 MHz grade:
on release 2.0's masks it reads 1.79% on VDD and 2.53% on VSS at SS and
is signed off (section 3). The dies of releases 1.0 to 1.2 keep their own
masks, and their rows stay listed. The figures are estimates, as the macros' power is. The
other known limits are listed in the README with their figures.