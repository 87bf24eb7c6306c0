.. ------------------------------------------------------------------
.. 2026-12-20-release.rst  release run from a clean checkout of af43d81
.. ------------------------------------------------------------------

==============================
Run record: release 1.0 run
==============================

1 Run
=====

The release commit af43d81 was cloned into a new folder
beside the locked limits and checked out with no build folder. With an
empty ``HOME`` and the machine's tools, three commands were run one after
the other on 8 threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/btb.toml --release --out build/signoff/release -j 8

``make signoff`` derived the stack, built the block from the RTL to GDS,
ran the whole sign-off run and then the own checks. The final DEF it built
is byte-identical to that of the layout of 2ee4596 (sha256 4786e59b...).
Before the release commit, ``.ci/run`` passed on a clean clone with an
empty ``HOME``: ``ci: 16 passed, 0 failed`` in 423 s.

2 Result
========

Every command exited 0. The results are listed below.

.. table:: Release run

   ==========================  ========  ======  ================================================
   Command                     Exit      Time    Result
   ==========================  ========  ======  ================================================
   ``make signoff``            0         26 min  SIGNOFF PASS, 29 passed (lock and record
                                                 compared); every own check passed
   ``make handoff``            0         18 s    views up to date; hand-off check 518 items
                                                 passed
   ``signoff run --release``   0         21 min  SIGNOFF PASS, 29 passed, release bars applied
   ==========================  ========  ======  ================================================

Lines from the release run are shown below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
         note: the design has 16965 of the 34000 cells planned
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 56 of the die's 279 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
         note: survivor 100 (control): rtl/btb_return_stack.sv:235: ...
   PASS  record       17 of 17 items passed
   figures: ... die_area_um2=27450 cell_area_um2=3741.5 power_mw=46.077
            setup_slack_ns=0.14416 hold_slack_ns=0.00888
   SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` gave these figures: strap share 19.22%
on M6 and 17.59% on M7, SLVT share 0.00%, clock skew 70.0 ps at SS, 16
chains shifted, hold classes 953 of 953, and the damaged copies of the
hand-off views, the scan chains and the floorplan failed with every planted
fault named.

3 Not run
=========

The starting utilization of 44.2% against 48% stays in
``signoff/pending`` under a key of the project's own, which the release
bars do not judge. The DRC deck judged the windows it draws by default and
no other seed.
