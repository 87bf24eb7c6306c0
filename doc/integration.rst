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

The views that chip integration receives are built by ``make handoff`` from
the final database into ``build/btb/handoff/``. They are never kept in the
repository. Each is rebuilt whenever the final database changes, and the
target runs the flow first when its inputs have changed. The files are listed
below.

=====================================  ==============================================
File                                   Contents
=====================================  ==============================================
``btb.gds``                            the routed block, cells as instances, M1 to M7
``btb.lef``                            outline, signal pins on M5, supply pins on M7,
                                       obstructions on M1 to M7
``btb_SS.lib``                         timing model at PVT_0P63V_100C
``btb_TT.lib``                         timing model at PVT_0P7V_25C
``btb_FF.lib``                         timing model at PVT_0P77V_0C
``btb.v``                              the final netlist with scan stitched, without
                                       taps and fill
``btb_SS.spef``, ``_TT``, ``_FF``      parasitics of the final layout, per corner
``btb_func.sdc``, ``btb_shift.sdc``    the func and shift constraints as committed
``derive_stack.py``                    the stack-derivation script
=====================================  ==============================================

Each timing model is written in a run of its own with only that corner's cell
libraries loaded, because with several corners loaded the fast model would
carry the slow clock-to-output and hide hold misses at the top. The run
extracts the corner's parasitics with the derived stack's rules, propagates
the built clock tree, and reads a copy of the func constraints without the
``set_driving_cell`` lines, since the driving cell of the clock port would
otherwise be counted into every arc. The models therefore describe func mode
only, and ``scan_en``, which that mode holds at 0, has no arcs. The model
writer gives no operating conditions, so the group of the kit's cell
libraries for the corner is copied into each model under the kit's name.

The SRAM macros have only a typical Liberty view, which serves all three
corners with the 10% derate of the constraints, so the macro arcs in every
model are estimates. The derived rules hold one process model, so the three
SPEF files carry the same parasitics apart from rounding. The GDS holds the
ten SRAM instances as empty cells named ``fakeram_256x64`` and
``fakeram_256x128``, which the memory layouts fill at chip assembly. The SDC
files source the sign-off command's helper for the port budgets against the
mean register clock arrival (section 4).

``checks/handoff_check.py`` runs at the end of ``make handoff`` and fails the
target on any of the following:

* the LEF size differs from the die of the final DEF,
* the LEF signal pins are not exactly the netlist's ports with the same
  directions, on M5, the ``fetch_`` pins on the north edge and the rest on
  the south edge,
* a layer above M7 is named in the LEF or a SPEF, or M1 to M7 lack an
  obstruction,
* a Liberty model lacks the kit's operating conditions for its corner
  (0.63 V, 0.7 V and 0.77 V), a port as a pin, a setup and hold arc on an
  input that reaches a register, or a clock-to-output arc,
* the clock insertion delay and the mean clock-to-output delay do not fall
  from SS to TT to FF.

``make handoff-check-damaged`` runs the check on damaged copies of the views
with eleven planted faults and passes only when every fault is named.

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
