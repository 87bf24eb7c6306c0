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

2 Views handed over
===================

The views that chip integration receives are listed below. They are built
from a clean checkout and are never kept in the repository. The README says
which of them the current build produces.

============================  ==============================================
View                          Contents
============================  ==============================================
GDS                           the routed block, cells as instances, M1 to M7
LEF abstract                  outline, pins on M5, obstructions on M1 to M7
Liberty timing model          one file per corner (SS, TT, FF)
netlist                       the final Verilog netlist with scan stitched
SPEF                          parasitics of the final layout, per corner
SDC                           the func and shift constraints
stack-derivation script       ``scripts/derive_stack.py``
============================  ==============================================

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

The fetch link's 110 pins lie on M5 along the north edge above the block's
centre, where the output queue sits. The 294 pins of the redirect, update and
retire links, the reset and the scan ports lie on M5 along the south edge,
and ``clk`` enters at the middle of the south edge. The pin order follows the
port order of *Jarnsaxa BTB: Interface*, section 2, so the fetch and decode
neighbours can route their buses straight across.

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
must drive it early enough to meet the 470 ps input budget.

5 Clock, reset and scan
=======================

``clk`` carries the core clock (1176 ps) in functional mode and the scan
shift clock (10000 ps) in shift mode. The core's clock controller selects
between them upstream, so the two never run together. The block's tree
starts at the ``clk`` pin, and the Liberty model gives its insertion delay.

``rst_n`` is synchronous and active low, and one rising edge of ``clk`` with
it low resets the block. After it rises, the block runs its invalidation walk
and starts no lookup until the first redirect, so the core must send a
redirect to the reset address to start fetching.

``scan_en`` selects shift mode. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, stitched by location and balanced to within one flop. The
chain order and the inversion of each chain are written with the netlist.

6 Power
=======

VDD and VSS are fed at M7 points on the chip's 40 um pitch: VDD at
(20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um from the block's
origin. Every such point inside the core lies on an M7 strap of its net, so
the chip's grid connects by vias from above M7 or by abutting M7 straps. The
straps take at most 25% of the M6 and M7 tracks, and the remaining tracks are
free for routing over the block.

The block's own static IR drop must stay within its share of the chip's
budget, because the drops of the levels add. The block's own limit is 3% per
rail, with its feed points as the sources.

7 Fetch-side obligations
========================

The fetch unit must keep its own epoch bit, toggle it at the edge at which
its redirect is accepted, and drop every prediction whose ``fetch_epoch``
differs. A redirect must name a block that fetch has received, and must set
``redirect_keep`` to 1 when that block will still retire and to 0 when it
is discarded. Retires must come in program order and never before the same
block's redirect.
