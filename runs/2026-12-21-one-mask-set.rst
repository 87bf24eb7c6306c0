.. ------------------------------------------------------------------
.. 2026-12-21-one-mask-set.rst  the 850 MHz grade on the masks of 2.0
.. ------------------------------------------------------------------

=====================================================
Run record: 850 MHz grade on the masks of release 2.0
=====================================================

1 Run
=====

Under the locked limits, which take power and drop at SS, releases 1.0 to
1.2 read 3.02% on VSS and stay SIGNOFF OPEN (*Run record: power and drop
at SS*). Release 2.0 has the same function, outline, pins and pin order,
and a grid that reads 2.97% on VSS with the 1 GHz currents. Release 1.3 is
the 850 MHz grade on release 2.0's layout, unchanged, signed off against
the 850 MHz limits (1176 ps, macro power 1.6 and 2.8 mW, power and drop at
SS). This record gives the structure, the whole sign-off run at 850 MHz,
the own checks, the timing classes, power and drop, and the hand-off views
of release 1.3. It also gives the test that a dry run of make starts no
tool.

The work was landed in three commits: 1c3ec04 (a digest of the GDS that
leaves out its write dates), d420a48 (dry runs of make) and 572ac3c
(release 1.3). The runs below used 8 threads for sign-off and 4 for the
own checks and the hand-off, in the build folder of the working checkout,
where ``build/btb_1g`` held release 2.0 as ``make release-2.0`` had built
it. The whole sign-off run with ``--record`` ran on the content of
572ac3c before it was committed.

2 Structure and identity
========================

``make release-1.3`` builds no layout. It builds release 2.0 if needed,
makes the patched copy of release 1.2's sources in ``build/btb_1_3/src``,
and copies release 2.0's final DEF, GDS, database, netlists, SPEF and scan
chain file into ``build/btb_1_3``, each only where it differs. It then
fails unless the sources equal those of release 2.0 apart from the clock
of the design description, every copy is byte for byte release 2.0's
file, the DEF has release 2.0's sha256 and the GDS release 2.0's digest.
The lines of the run are shown below.

.. code-block:: text

   diff -r -x design.json build/btb_1g/src build/btb_1_3/src
   build/btb_1_3/src: release 2.0's sources with clk at 1.176 ns
   build/btb_1_3: final.def final.gds final.odb final.v final_power.v final.spef scan_chains.json byte for byte those of build/btb_1g
   build/btb_1_3/final.def: OK
   gds_digest: build/btb_1_3/final.gds: 23b54bf58ff4ba97f3de5315f1df41208bd019f89d2de5154930d776e517de32 (107 dated headers set to zero)
   gds_digest: PASS build/btb_1_3/final.gds is the released stream apart from its write dates

A GDS stream holds the time of its writing in the header of the library
and of each structure, so two builds of one DEF are not byte for byte
alike. The GDS of release 2.0 built in the working checkout and the one
built from a clean checkout of 18592f1 (*Run record: release 2.0 run*)
differ in 642 bytes. ``checks/gds_digest.py`` sets the 24 date bytes of
each such header to zero and takes the sha256 of the rest. Both builds of
release 2.0 gave 23b54bf5..., and both builds of release 1.2 gave
e69cdee4.... ``make release-2.0`` now also checks the GDS digest.
``release-2.0-gds-damaged`` and ``release-1.3-gds-damaged`` move one shape
point of a copy of the GDS by one database unit, and the comparison
refuses it:

.. code-block:: text

   gds_digest: build/btb_1_3/release_damaged/final.gds: the point at byte 20724790 moved by one unit
   gds_digest: FAIL build/btb_1_3/release_damaged/final.gds is not the released stream 23b54bf5...
   the GDS comparison of release 1.3 refused the changed GDS, as it must

``checks-test`` covers the digest on a small generated stream: a copy with
other dates passes, and a copy with a point moved or cut short fails.

The first configuration of ``signoff/btb_1_3.toml`` held the layout to
release 2.0 with a ``[frozen]`` table whose start was release 2.0's final
DEF, keeping the netlist, placement, base layers, clock tree, ports,
pins, pin order and outline, and the wires and vias of M1 to M7. Sign-off
refused it. Its first whole run stopped the check with:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 4 s
           error run: frozen.start is the final layout itself

The start and the final DEF are the same bytes, because release 1.3 is
release 2.0's layout. Release 2.0's database cannot serve as the start,
because sign-off's tools cannot read the layout tool's database
("incompatible database schema revision 0.139 > 0.129"). The table
therefore starts from release 2.0's final netlist and keeps the netlist,
the clock tree and the ports, with goals of 0 on ``cells_added``,
``cells_removed`` and ``cells_resized``. The figures ``cells_moved`` and
``nets_rerouted`` need a DEF start and have no goal. The placement, the
base layers, the pins, their order, the outline and every wire and via
are held by ``make release-1.3`` with the DEF's sha256, and the masks by
the GDS digest. That run was stopped, and the run of section 3 used the
table as committed.

3 Sign-off at 850 MHz
=====================

``signoff run signoff/btb_1_3.toml --record`` ran the whole run in func and
shift mode at SS, TT and FF, with the locked testbench, power and drop at
SS, and ``clk`` at 1.176 ns in the design description. It took 12.5
minutes. The lines of the report are shown below, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 37 s
           pass netlist: 0 changes / clock_tree: 0 changes / ports: 0 changes
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  rtl          6 of 6 items passed, 95 s
   PASS  slack        36 of 36 items passed, 96 s
   PASS  clocks       10 of 10 items passed, 325 s
   PASS  bench        15 of 15 items passed, 485 s
           clock/clk: period_ns is 1.176; the runs applied 1.176 ns
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  power        3 of 3 items passed, 572 s
           total: 45.93 mW on the run test=workload, mode func, corner SS
           period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.176 ns
   PASS  ir           2 of 2 items passed, 654 s
           drop/VDD: 1.7911 % (at most 3), 11.3 mV at bank[1].bank.slot_memories[3].slot_memory.memory (246, 65.568)
           drop/VSS: 2.5305 % (at most 3), 15.9 mV at bank[0].bank.slot_memories[0].slot_memory.memory (10.52, 22.944)
   PASS  drc          3 of 3 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 747 s
           all: 30 of 30 caught; control: 19 of 20 caught, survivor 100
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=17034 die_area_um2=27450 power_mw=45.928 period_ns=1.176
            setup_slack_ns=0.24194 hold_slack_ns=0.00956 ...
   SIGNOFF PASS btb_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner is listed below in ps, with those
of release 1.2 (*Jarnsaxa BTB: Release Notes*) and release 2.0. Release
1.3 is release 2.0 with 176 ps more period, so setup gains exactly that
and hold is unchanged.

.. table:: Worst slack by mode and corner (ps)

   ===================  ===========  ===========  ===========
   Check                Release 1.2  Release 2.0  Release 1.3
   ===================  ===========  ===========  ===========
   func setup, SS       +144.1       +65.9        +241.9
   func setup, TT       +355.6       +199.6       +375.6
   func setup, FF       +403.6       +239.7       +415.7
   func hold, SS        +27.5        +24.6        +24.6
   func hold, TT        +15.3        +16.5        +16.5
   func hold, FF        +8.9         +9.6         +9.6
   shift setup, SS      +5606.5      +5650.4      +5650.4
   shift setup, TT      +5716.4      +5741.1      +5741.1
   shift setup, FF      +5776.0      +5789.5      +5789.5
   ===================  ===========  ===========  ===========

The worst setup path at SS runs from ``inflight.in_flight[1]`` to
``inflight.next_id[4]``, as in release 2.0. Sign-off's clock figures at
SS are a mean register arrival of 239.1 ps, port registers at most 6.0 ps
off the mean (limit 58.8 ps, 5% of 1176 ps), a clock skew figure of
13.9 ps, and a clock slew of 34.4 ps at TT (limit 60 ps).

Power and drop at SS are listed below against release 1.2 and release 2.0
(*Run record: power and drop at SS*, *Run record: release 2.0 grade*). The
macros' power is the estimate of the limits (1.6 and 2.8 mW per macro at
850 MHz), so both are estimates.

.. table:: Power and drop at SS

   ==========================  ===========  ===========  ===========
   Figure                      Release 1.2  Release 2.0  Release 1.3
   ==========================  ===========  ===========  ===========
   clock                       1176 ps      1000 ps      1176 ps
   internal (mW)               24.32        28.57        24.30
   switching (mW)              1.52         1.88         1.60
   leakage (mW)                1.63         1.63         1.63
   clock group (mW)            0.87         0.98         0.84
   sequential group (mW)       1.03         1.18         1.03
   combinational group (mW)    0.76         0.91         0.80
   macro group (mW)            43.22        50.74        43.27
   total (mW)                  45.87        53.80        45.93
   workload energy (nJ)        207.9        207.4        208.2
   drop, VDD                   2.84%        2.10%        1.79%, 11.3 mV
   drop, VSS                   3.02%        2.97%        2.53%, 15.9 mV
   ==========================  ===========  ===========  ===========

The worst VSS drop lies at the west slot column, as in both other
releases. Release 2.0's grid carries the 850 MHz currents with 0.47
points of margin on VSS, where release 1.2's grid missed by 0.02.
``make leakage`` on the same layout, one corner's libraries at a time,
gave 1.61 mW at SS and 1.32 mW at TT, of which the macros' typical view
gives 1.29 mW and the standard cells 0.322 mW at SS and 0.033 mW at TT,
the figures of release 2.0, since the cells are the same.

4 Own checks
============

The own checks of ``make signoff`` ran on ``build/btb_1_3`` with
``GRADE=1g_at_850``. Each passed, and each damaged copy was stopped. Their
lines are shown below.

.. code-block:: text

   gds_layers: PASS, no shape on M8, M9, V7 or V8
   FIGURE scan_chains 16 / scan_flops_on_chains 6189 / spare_flops_clock_tied 64
   FIGURE scan_chain_length_min 386 / scan_chain_length_max 387
   PASS scan shift of build/btb_1_3/final.v
   FIGURE clock_skew_ss 61.5 / clock_skew_tt 47.9 / clock_skew_ff 40.9
   clock skew: PASS against 80 ps
   hold buffers 1110, classified 1110
   strap_share: PASS, within 25% on M6 and M7 (M6 24.77%, M7 19.19%)
   slvt_share: PASS, within 32% (21169 standard cells, SL 0)
   build/btb_1_3/release_damaged/final.def: FAILED
   FAIL hold_damaged: no hold path into inflight.output_gate.gate/CLK (249 of 249 ends)

The clock skew check reads the layout with its macros at SS, TT and FF and
gives the figures of release 2.0, since the tree is the same. The port
registers' distance from the mean is sign-off's clocks figure of section
3. The hold classes, timing classes and leakage reports first failed on
the copied folder, because it had no report folder. The three targets now
make it (572ac3c). The starting utilization stays 44.2% against 48% and stays
listed in ``signoff/pending``.

5 Timing classes
================

``make timing-classes`` at 1176 ps on release 1.3, with the same target on
release 1.2 and at 1000 ps on release 2.0, gave the worst setup slack at
SS and hold slack at FF of each class below, in ps, in the layout tool's
timer.

.. table:: Worst slack by path class (ps)

   =============================  ==============  ==============  ==============
   Class                          1.2 setup/hold  2.0 setup/hold  1.3 setup/hold
   =============================  ==============  ==============  ==============
   F1 macro to way select         183.7 / 172.8   147.8 / 176.5   323.8 / 176.5
   F2 next fetch to macro inputs  208.4 / 30.7    125.8 / 27.4    301.8 / 27.4
   in-flight ID                   132.3 / 46.9    52.4 / 53.7     228.4 / 53.7
   north inputs                   315.3 / 20.1    174.8 / 23.1    350.8 / 23.1
   north outputs                  439.5 / 34.5    279.9 / 29.3    455.9 / 29.3
   south inputs                   259.3 / 15.4    126.1 / 17.4    302.1 / 17.4
   south outputs                  338.9 / 54.5    146.1 / 49.6    322.1 / 49.6
   all paths                      132.3 / 9.3     52.4 / 9.9      228.4 / 9.9
   =============================  ==============  ==============  ==============

Each setup figure of release 1.3 is release 2.0's plus 176.0 ps. Every
class but the south outputs has more setup slack than in release 1.2, from
16.4 ps more on the north outputs to 140.1 ps more on F1. The south
outputs have 16.8 ps less and stay 322 ps clear. Sign-off gives release 2.0's
layout +65.9 ps at 1000 ps, so the 850 MHz grade on these masks has
241.9 ps of headroom at SS, 20.6% of its period; release 1.2 had
144.1 ps.

6 Hand-off views
================

``make handoff-1.3`` built the views of release 1.3 from the copied
database with the grade's settings at 1176 ps, and ``make handoff-2.0``
those of release 2.0 beside them. The hand-off check passed 644 items on
each, and the guard measured in the second timer was at most 0.740 ps at
SS, 0.431 ps at TT and 0.321 ps at FF on each, within the 2 ps guard. The
views of release 1.3 against those of release 2.0 are listed below.

.. table:: Views of release 1.3 against release 2.0

   ===================================  ===========================  =================================
   View                                 Byte for byte release 2.0's  Difference
   ===================================  ===========================  =================================
   ``btb.gds``                          yes                          none
   ``btb.lef``                          yes                          none
   ``btb.v``                            yes                          none
   ``btb_SS.lib``, ``_TT``, ``_FF``     yes                          none: the model holds no period
   ``btb_SS.spef``, ``_TT``, ``_FF``    yes                          none
   ``btb_func_SS.sdc``, ``_TT``,        no                           ``create_clock -period 1176``
   ``_FF``                                                           where 2.0 has 1000, and the
                                                                     database folder named in the
                                                                     header
   ``btb_shift_SS.sdc``, ``_TT``,       no                           only the database folder named
   ``_FF``                                                           in the header
   ``derive_stack.py``                  yes                          none
   ===================================  ===========================  =================================

The clock figures of the models at 850 MHz are those of release 2.0,
since the models are the same files: clock insertion 220.0 ps at SS,
163.9 ps at TT and 132.9 ps at FF, and mean clock-to-output 334.6, 242.2
and 190.0 ps. The constraint files state a mean register arrival of
240.4 ps at SS.

7 Dry runs of make
==================

``make -n signoff`` had started real sign-off runs, because make runs a
recipe line that names ``$(MAKE)`` even under ``-n``, and the line that
ran each configuration also called the sign-off command and the share
checks. In d420a48 that line calls sub-makes alone, and the sign-off run
and the share checks of one configuration stand in a target of their
own, ``signoff-run``, which a dry run only prints. The damaged-patch test,
whose sub-make is expected to fail, no longer names make's variable on its
line.

``scripts/dry_run_test.sh`` puts stubs of the sign-off command, openroad,
yosys, klayout, python3 and the four tools that the make include names
first on ``PATH``, each of which records its call and fails. Its first
version ran ``make -n`` on each ``.PHONY`` target once, as it stands. On a
fresh checkout of 59dfa50 that version passed ``make -n signoff`` without
reaching its recipe: make stopped at the first ECO stage, since a fresh
checkout has no ``build/btb/final.def``, and then at the platform, which
the test now derives first. The test therefore runs each target twice,
as it stands and with the other ``.PHONY`` targets taken as up to date,
so that each target's own recipe is reached even in a checkout without
layouts. On 572ac3c it passed 91 targets in 9 s. On a fresh checkout of
59dfa50, with the platform derived, it failed:

.. code-block:: text

   FAIL signoff: whole: none (exit 2, 87 lines); own: 12 tool calls, first: signoff run signoff/btb.toml --out build/signoff/btb -j 8
   dry_run_test: 87 targets in 4 s, stubs: signoff openroad yosys klayout python3 ...
   86 passed, 1 failed

The stub list ends with the four tools that the make include names, left
out above (``tools/README.rst`` lists them).

CI runs it as ``dry-run-test``. In a checkout without layouts, ``make
-n`` of a target as it stands stops at the first file that only a real
run makes, so the second run of each target is the one that reaches its
recipe there.

Read again before landing, the test still passed a target whose ``make
-n`` failed for any reason, and the copy and source checks of ``make
release-1.3`` had never been seen to fail. In 9ebbddb a failed ``make -n``
counts only when every error of make is a missing file under ``build/``,
and ``dry-run-test-damaged`` (in CI) passes only when the test fails on a
makefile that adds a recipe line naming make and calling the sign-off
command and a prerequisite without a rule:

.. code-block:: text

   FAIL dry-run-tool: whole: 1 tool calls, first: signoff run signoff/btb.toml; own: 1 tool calls, ...
   FAIL dry-run-rule: whole: make -n failed (exit 2): make: *** No rule to make target 'dry-run-no-such-file', ...
   PASS signoff: whole: none (exit 0, 2577 lines); own: none (exit 0, 2366 lines)
   the dry-run test failed on the damaged Makefile, as it must

The strengthened test passed 93 targets on the working build and on a
fresh clone of 9ebbddb. In c687887 the copy, source and design-description
checks of ``make release-1.3`` became ``checks/release_copy.py``, and
``release-1.3-copy-damaged`` passes only when it names a changed RTL line,
another design field and a changed final netlist in a scratch copy:

.. code-block:: text

   release_copy: FAIL final.v: build/btb_1_3/copy_damaged/final.v is not byte for byte build/btb_1g/final.v
   release_copy: FAIL src/rtl/btb.sv: differs
   release_copy: FAIL design.json: field top differs
   the copy check failed on the damaged copy, as it must

Both were added after the release run of 572ac3c (*Run record: release
1.3 run*), which therefore ran neither, and they change no layout, view
or sign-off figure.
