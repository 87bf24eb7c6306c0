.. ------------------------------------------------------------------
.. 2026-12-21-release-1.1.rst  release run from a clean checkout of 405ff69
.. ------------------------------------------------------------------

==============================
Run record: release 1.1 run
==============================

1 Run
=====

The release commit 405ff69 was cloned into a new folder beside the locked
limits, with ``build/`` a link to an empty cache folder. With an empty
``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set as in CI, and the
machine's tools, three commands were run one after the other on 8 threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/btb.toml --release --out build/signoff/release -j 8

``make signoff`` rebuilt release 1.0 from the files of af43d81, whose final
DEF matched the released sha256 (``build/release-1.0/src/build/btb/final.def:
OK``). It then synthesised the RTL of release 1.1, ran the ECO stages, the
whole sign-off run with the lock and the record compared, and every own
check. The ECO's final DEF (sha256 3931acbb...) is byte-identical to that
of the layout judged in *Run record: release 1.1 ECO*. Before the release
commit, ``.ci/run`` passed on a clean clone of 0c9d6a2 with an empty
``HOME``: ``ci: 16 passed, 0 failed`` in 333 s; the commits after it change
documents only. After the release run it passed again on a clean clone of
da60bcf (371 s), whose flow scripts share one reporting procedure and
rebuild the same final DEF.

2 Result
========

The results are listed below.

.. table:: Release run

   ==========================  ========  ======  ================================================
   Command                     Exit      Time    Result
   ==========================  ========  ======  ================================================
   ``make signoff``            0         22 min  SIGNOFF PASS, 30 passed (lock, frozen and record
                                                 compared); every own check passed
   ``make handoff``            0         18 s    views up to date; hand-off check 644 items
                                                 passed
   ``signoff run --release``   0         17 min  SIGNOFF PASS, 30 passed, release bars applied
   ==========================  ========  ======  ================================================

Lines from ``make signoff`` are shown below.

.. code-block:: text

   build/release-1.0/src/build/btb/final.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
         note: the design has 16869 of the 34000 cells planned
   PASS  frozen       6 of 6 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1015 s
         note: survivor 100 (control): rtl/btb_return_stack.sv:235: ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan chains: 16, 386 to 387 flops, 6188 of 6188 scan flops
   handoff_check: 644 items passed, 0 failed
   handoff_check: PASS, the damaged views failed with all 26 planted faults named
   clock skew: PASS against 80 ps

The own checks that show a failure on a damaged input printed their FAIL
lines and then passed, as they must: the frozen exception list with a name
taken out, the route stage with a raised margin, the hand-off views, the
constraint generator, the scan shift, the hold classes and the clock tree
report.

3 Stage times
=============

The stage times of this run, from empty folders, were (seconds): release
1.0 full flow 69 (synthesis 5, floorplan to scan swap 3, global placement 7,
detailed placement 2, clock tree 18, global route 9, detailed route 10,
repair 9, GDS 5, chains 1); synthesis of release 1.1 4; ECO 38 (derivation
18, patch 2, spares 1, route and fill 9, GDS 7, chains 1); proof of the
patched netlist 10.

4 Review draws and what was not run
===================================

After the release run, the DRC deck was run on the same layout (built in the
working folder, final DEF sha256 3931acbb...) with two more draws of
windows, ``--only drc --seed 1`` and ``--seed 2``, each on 56 of the 279
windows. Both passed (3 of 3 items each), so three draws of 56 windows each
came out clean on this layout. The second mutant draw was run on the RTL of
release 1.1 before the layout (*Run record: conditional-branch enable in the
testbench*). The first draw, ``--seed 1``, was run after the release and
left one survivor in the redirect room logic, which a case added to the
bench's ``ids`` run now catches (*Run record: survivor of the first mutant
draw*). That case is not in the release commit.
