.. ------------------------------------------------------------------
.. 2026-12-20-closure-signoff.rst  sign-off with the chains by clock gate
.. ------------------------------------------------------------------

==============================================
Run record: sign-off with the frozen outline
==============================================

1 Run
=====

The limits were taken from the lock after RTL freeze: the size bound is
now 34,000 cells and a goal holds the die to at most 27,451 um2. The
layout of commit 2ee4596 (chains stitched by clock gate, the stage scripts
opening their database through one procedure) was built with ``make final
THREADS=8`` and judged with ``signoff run signoff/btb.toml --record -j 8
--out build/signoff/btb`` in 19 minutes. The layout is byte-identical to
that of 0e22460, before the stage scripts were merged. The own checks of
``make signoff`` were run on the same database one by one (hand-off views
and their damaged copies, GDS layers, scan shift, clock skew, hold classes,
four-state reset, SLVT and strap share, floorplan check and its damaged
copy). All passed.

2 Result
========

The run ended ``SIGNOFF PASS btb: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable (record wrote
``runs/signoff.csv``). Lines from the report are shown below.

.. code-block:: text

   PASS  size         2 of 2 items passed
         note: the design has 16965 of the 34000 cells planned
   PASS  goals        5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 100 (control): rtl/btb_return_stack.sv:235:
         return_stack.checkpoint_write stuck at 1 ...
   figures: ... die_area_um2=27450 cell_area_um2=3741.5 wire_length_um=3.1883e+05
            power_mw=46.077 setup_slack_ns=0.14416 hold_slack_ns=0.00888

The figures before and after the change of chain order are listed below.

.. table:: Sign-off and own figures

   =================================  ====================  ====================
   Figure                             38b5e87               2ee4596
   =================================  ====================  ====================
   setup, func SS                     +146.3 ps             +144.2 ps
   hold, func FF                      +6.9 ps               +8.9 ps
   setup, shift SS                    +5613 ps              +5607 ps
   IR drop VDD, VSS                   2.30%, 2.45%          2.30%, 2.45%
   power on the workload              46.06 mW              46.08 mW
   cell area (sign-off)               3,948.9 um2           3,741.5 um2
   wire length                        304,801 um            318,830 um
   placed cells, no taps or fill      23,172                20,272
   hold buffers                       3,863                 953
   clock skew, SS TT FF (own)         69.3, 51.4, 42.0 ps   70.0, 51.9, 42.2 ps
   strap share M6, M7                 19.22%, 17.59%        19.22%, 17.59%
   SLVT share                         0%                    0%
   =================================  ====================  ====================

The worst setup path is unchanged (in-flight count to
``inflight.next_id[3]``). The cell area fell by the 2,910 hold buffers that
the chain order saved. The wire grew by the longer scan hops within each
clock gate's group.

3 Not run
=========

The run was made in the working build folder, not on a clean checkout.
