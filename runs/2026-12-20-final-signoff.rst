.. ------------------------------------------------------------------
.. 2026-12-20-final-signoff.rst  whole sign-off of the reworked grid
.. ------------------------------------------------------------------

=======================================
Run record: whole sign-off, first pass
=======================================

1 Run
=====

The layout of commit 38b5e87 (grid settings of db603e0, netlist of the
RTL at 74c5359) was built with ``make final THREADS=8`` and judged with
``signoff run signoff/btb.toml --record -j 8 --out build/signoff/btb``, in
23 minutes. The project's own checks were run on the same database with
``make reset-x scan-shift scan-shift-damaged clock-skew gds-layers
floorplan-check`` and the strap and SLVT share scripts. At HEAD, after two
comment-only commits to the grid and clock scripts, ``make final`` reran
those stages and wrote a byte-identical final DEF and netlist.

2 Result
========

The run ended ``SIGNOFF PASS btb: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable (record wrote
``runs/signoff.csv``, which later runs are compared with). Lines from the
report are shown below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 100 (control): rtl/btb_return_stack.sv:235:
         return_stack.checkpoint_write stuck at 1 ...
   figures: ... synth_cells=16982 cell_area_um2=3948.9 power_mw=46.063
            setup_slack_ns=0.14625 hold_slack_ns=0.006881

The figures of both modes at the three corners are listed below.

.. table:: Slack by mode and corner (ns)

   ======  ======  ========  =======
   Mode    Corner  Setup     Hold
   ======  ======  ========  =======
   func    SS      0.146     0.024
   func    TT      0.360     0.013
   func    FF      0.407     0.0069
   shift   SS      5.613     0.024
   shift   TT      5.717     0.013
   shift   FF      5.776     0.0069
   ======  ======  ========  =======

The project's own checks gave the figures below.

.. table:: Own checks on the signed-off database

   ===============================  =============================  =======
   Check                            Figure                         Limit
   ===============================  =============================  =======
   clock skew, all sinks, derated   69.3 ps SS, 51.4 TT, 42.0 FF   80 ps
   SLVT share                       0.00%                          32%
   strap share M6, M7               19.22%, 17.59%                 25%
   shapes on M8, M9, V7, V8         0                              0
   scan shift                       16 chains of 386 to 387 flops  all
   four-state reset                 0 unknown control outputs      0
   floorplan check                  passed                         all
   ===============================  =============================  =======

3 From a clean checkout
=======================

``make signoff THREADS=4`` was run in a fresh clone of 38b5e87 with an empty
HOME, from synthesis to the whole sign-off and the own checks, in about 40
minutes. Every sign-off check passed except record, which failed because
the clone predates the committed ``runs/signoff.csv``:

.. code-block:: text

   ERROR record  0 of 1 items passed
         error run: runs/signoff.csv has no row for btb
   SIGNOFF FAIL btb (not signed off): 27 passed; failed: record

The own checks all passed there, and each damaged case failed as it must.
The layout of that run was built at 4 threads, so its figures are not the
recorded ones, which come from 8 threads, the Makefile's default since
38fb0fe.

4 Not checked or open
=====================

The DRC deck ran on 56 of the die's 279 windows, as sign-off draws them,
and 38,070 markers of rules that stock blocks also break were not judged.
The macros' power and timing rest on typical-only views and the stated
estimates (1.6 and 2.8 mW), so slack through the macros, power and drop
are estimates. One mutant survived: a checkpoint entry's clock gate
enable stuck at 1 for ID 25. It was judged unreachable by reasoning (only
the checkpoint of a free ID or of the oldest block can be overwritten, and
a redirect naming the oldest block never reads its checkpoint), not by a
proof. The placed design holds 23,172 cells, against the stated 50,000
instances.
