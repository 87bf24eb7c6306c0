.. ------------------------------------------------------------------
.. 2026-12-20-hold-repair.rst  hold buffers by class, chains by clock gate
.. ------------------------------------------------------------------

==============================================
Run record: hold buffers and scan chain order
==============================================

1 Run
=====

The block was built with ``make final THREADS=4`` at commit 5fe4376 (chains
stitched by location) and again at 96d8f3c (chains stitched by clock gate).
Each routed block was judged with ``signoff run signoff/btb.toml --only
slack,electrical,clocks -j 4`` and the own clock skew check. The block of
96d8f3c was also checked with ``make scan-shift scan-shift-damaged
floorplan-check floorplan-check-bad THREADS=4``. The hold buffers
were counted with ``make hold-classes``, which follows each buffer to the
end pins it drives and takes the class from the worst fast-corner hold path
into them. It classifies the clock stage database on placement estimates
and the final database on its extracted parasitics, and it stops on a
buffer that it cannot place in a class. ``make hold-classes-damaged``
showed it failing on a copy in which a clock tree buffer carries a hold
buffer's name:

.. code-block:: text

   FAIL hold_damaged: no hold path into inflight.output_gate.gate/CLK (301 of 301 ends)
   hold classes failed on the damaged copy, as they must

2 Hold buffers before the fix
=============================

The routed block of 5fe4376 carries 3,863 hold buffers on 6,187 flops,
1,933 of them from the clock stage. Three quarters serve shift hops whose
two flops sit behind different clock gates.

.. code-block:: text

   class mode  path                                          cts     groute      eco        total
   a     shift Q to SI across clock gating groups     1154  86.8  761 55.5  965 70.3  2880 212.6
   b     shift Q to SI within one clock gating group    17   1.3    1  0.1    7  0.5    25   1.9
   d     func  from an input port or to an output port 733  69.9  179 13.3    0  0.0   912  83.3
   d     shift from scan_in or to scan_out              29   2.7    6  0.4    6  0.4    41   3.6
   e     func  register to register                      0   0.0    0  0.0    5  0.4     5   0.4
   total                                              1933 160.7  947 69.3  983 71.7  3863 301.6

3 Cause
=======

The chains were cut into strips along the long axis and each strip was
walked by location, so a chain passed from one clock gate's flops to
another's at 4,568 of its 6,171 hops. The tree hangs each clock gate on a
leaf buffer of the top tree, so two flops behind different gates often
share only the clock pin, the root delay stages and the root buffer. Such a
hop sees the 5% derates on both clock paths below that point, 70 to 85 ps
of each at the fast corner, and the later arrival of a gated branch,
against a launch flop's clock-to-QN of about 30 ps. In the clock stage
database with its hold buffers removed, 543 scan inputs fell within the
5 ps hold margin at the fast corner. The worst hop between registers ran
from the free clock to a return stack entry (timer report, shortened):

.. code-block:: text

   124.8   return_stack.top[36]$_DFFE_PP_/CLK (free clock, early)
   155.5 v return_stack.entry[28].return_address[42]$_DFF_P_/SI
   152.1   return_stack.entry[28].return_address[42]$_DFF_P_/CLK (behind its gate, late)
     8.0   clock uncertainty
    -9.2   clock reconvergence pessimism
     6.5   library hold time
    -1.9   slack (VIOLATED)

The 1,603 hops within one gate needed only 25 buffers.

4 Fix
=====

The scan stage now groups the flops by the clock gate behind their clock
pin (128 groups with the free clock, 12 to 638 flops each), walks each group
as a serpentine that starts and ends at its south side, and joins the walks
west to east by the mean x of each group. The sequence is cut into the 16
chains of 386 and 387 flops, so a shift hop changes gate only where one
group ends and the next begins. The stitch report gives 127 such hops. The
chain ends stay on the ``scan_in`` and ``scan_out`` ports of the south edge.

The price is wire. A group's flops are spread among those of other groups,
so its hops are longer: the flop-to-flop wire of the stitch report rose
from 7,987 to 22,747 um and the global route from 356,724 to 372,111 um,
with no overflow and no router violation.

5 Result
========

The hold buffers of the routed block of 96d8f3c are listed below by class.

.. code-block:: text

   class mode  path                                          cts     groute      eco        total
   a     shift Q to SI across clock gating groups        7   0.6   32  2.3    0  0.0    39   2.9
   b     shift Q to SI within one clock gating group     8   0.7   27  2.0    0  0.0    35   2.7
   d     func  from an input port or to an output port 741  72.4   99  7.8    7  0.5   847  80.7
   d     shift from scan_in or to scan_out               8   0.7   10  0.8    3  0.2    21   1.7
   e     func  register to register                      0   0.0   11  0.8    0  0.0    11   0.8
   total                                               764  74.4  179 13.7   10  0.8   953  88.8

Measured as in section 3, 6 scan inputs now fall within the hold margin
before repair, against 543. The classes are compared below in cells, with
their area in um2.

.. table:: Hold buffers of the routed block by class

   =====  =====  ================================  ===============  ============
   Class  Mode   Path                              5fe4376          96d8f3c
   =====  =====  ================================  ===============  ============
   a      shift  Q to SI across clock gates        2,880 (212.6)    39 (2.9)
   b      shift  Q to SI within one clock gate     25 (1.9)         35 (2.7)
   c      func   into or out of a macro            0                0
   d      func   input or output port              912 (83.3)       847 (80.7)
   d      shift  ``scan_in`` or ``scan_out``       41 (3.6)         21 (1.7)
   e      func   register to register              5 (0.4)          11 (0.8)
   f             other                             0                0
   total                                           3,863 (301.6)    953 (88.8)
   =====  =====  ================================  ===============  ============

The figures of both builds are listed below. Cells are counted in the DEF
without taps and fill, macros included. The clock stage skew is taken
before repair from its clock tree report, and the own check measures the
final database.

.. table:: Before and after

   =====================================  ===================  ===================
   Figure                                 5fe4376              96d8f3c
   =====================================  ===================  ===================
   placed cells (``5_place``)             18,932               18,947
   placed area (``5_place_area.rpt``)     12,078 um2, 47%      12,079 um2, 47%
   hold buffers added at the clock stage  1,933                764
   setup WNS at the clock stage, slow     135.8 ps             134.2 ps
   skew with derates, clock stage         55.9 ps slow         56.6 ps slow
                                          33.7 ps fast         32.4 ps fast
   register tree root delay stages        2                    3
   cells after the ECO stage              23,182               20,272
   area after ECO (``9_eco_area.rpt``)    12,458 um2, 48%      12,250 um2, 48%
   hold buffers in the routed block       3,863                953
   sign-off setup, func SS                +146.3 ps            +144.2 ps
   sign-off hold, FF                      +6.9 ps              +8.9 ps
   sign-off clock skew, port skew         14.2 ps, 3.5 ps      13.2 ps, 7.6 ps
   own clock skew, SS TT FF               69.3, 51.4, 42.0 ps  70.0, 51.9, 42.2 ps
   =====================================  ===================  ===================

The sign-off setup path is the same in both (in-flight count to
``inflight.next_id[3]``) and has no scan or hold cell on it. It lost 2.1 ps
because its data path came out 7 ps slower in the new placement. The own
skew rose by 0.7 ps. The macro feed tuning of the clock stage gave the
register tree a third root delay stage, because the west macro feed came
out 1.3 ps late at the fast corner with two. Neither change comes from the
chain order itself, but neither figure was held at its earlier value. The
scan shift simulation passed through all 16 chains, its damaged copy failed
as it must, and the floorplan check passed and failed on its damaged copy,
as it must.

6 Variants not kept
===================

Four other runs were made and are not kept, because each left more skew.
The walks of the first two take the column count that gives the shortest
walk and run each group in the direction that starts nearer the end of the
group before. The clock stage of the last three steps down a feed's second
stage, not its head, for the fine delay, and the last also gives each feed
the stage count that reaches its macros earliest at the worse corner.

.. table:: Variants

   ======================================================  ==========  ============  ========
   Variant                                                 Scan wire   Hold buffers  Own skew
   ======================================================  ==========  ============  ========
   shortest walks                                          20,108 um   1,178         77.0 ps
   shortest walks, second stage trimmed                    20,108 um   1,214         78.0 ps
   kept chains, second stage trimmed                       22,747 um   930           72.2 ps
   kept chains, second stage trimmed, earliest feeds       22,747 um   1,261         83.0 ps
   ======================================================  ==========  ============  ========

Trimming the second stage removed the late macro of the clock stage report
(section 7). The earliest feeds saved the third root delay stage, but the
short chains ran earlier against the register tree at the slow corner and
widened the skew past its limit. The chain walks alone moved the own skew
by 7 ps (70.0 and 77.0 ps), and over all these layouts the flow's setup
slack after the ECO stage lay between 132.0 and 135.6 ps.

7 Open and not run
==================

The clock stage report of 96d8f3c shows one macro group 1.9 ps after the
mean register arrival at the fast corner. The feed tuning measures the
mean once, and the head stages that it then steps down in size take load
off the clock pin, which moves the register mean about 6 ps earlier. The
routed block has every macro 4.8 ps or more before the mean at the fast
corner, and no macro input has a hold buffer.

The largest class is now the input ports (847 buffers on 255 inputs, mostly
three each). Their minimum input delay of 0 ps counts from one register's
clock, taken early, while the port register's clock is taken late, so a bit
needed about 30 ps of delay at the fast corner before repair. The
constraints set this, and they were not changed here.

The whole sign-off run, DRC, LVS, the equivalence proof of the placed
netlist and the early sign-off were not run on this layout. The
specification's figures of chain stitching and hold buffers and the
README's targets table still describe the layout of 38b5e87.
