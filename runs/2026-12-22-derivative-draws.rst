.. ------------------------------------------------------------------
.. 2026-12-22-derivative-draws.rst  mutant draws on release 3.0's RTL
.. ------------------------------------------------------------------

==================================================
Run record: mutant draws on the compact derivative
==================================================

1 Run
=====

Release 3.0 keeps each bank's tag row in two 256x64 macros and puts a clock
gate in front of every macro's clock. Its RTL is the patched copy in
``build/btbc_1g/src``, which ``make build/btbc_1g/design.json`` makes from
the patches of releases 1.1, 1.2 and 2.0 and then ``eco/3.0/rtl.patch``.
The copy differs from release 2.0's (``build/btb_1g/src``) only in
``btb.sv``, ``btb_bank.sv``, ``sram_slot.sv`` and ``sram_tag.sv``. Its
testbench, case files and model are the same, because the testbench is
locked for this release. The default draw and the draws of ``--seed 1``
and ``--seed 2`` were made on f02e90c, with ``eco/3.0/``,
``signoff/btbc_1g.toml`` and ``signoff/btbc.power.toml`` not yet
committed, as were the checkpoint runs of section 5. The draws of
``--seed 3`` and ``--seed 4`` and the bank runs of section 5 were made on
21c12a0, which commits those files, and the patch of ab32270 has the same
digest as the one applied. The patched copy was made once, before the
first draw, and every input that it lists is the same at cb486ef. Each
draw had its own output folder, ran alone and used four threads:

.. code-block:: sh

   signoff run signoff/btbc_1g.toml --only lock,design,bench,mutants,coverage --out build/signoff/draw3_default -j 4
   signoff run signoff/btbc_1g.toml --only lock,design,bench,mutants,coverage --seed 2 --out build/signoff/draw3_seed2 -j 4
   signoff run signoff/btbc_1g.toml --only lock,design,bench,mutants,coverage --seed 1 --out build/signoff/draw3_seed1 -j 4
   signoff run signoff/btb_1g.toml  --only lock,design,bench,mutants,coverage --seed 1 --out build/signoff/draw20_seed1 -j 4
   signoff run signoff/btbc_1g.toml --only lock,design,bench,mutants,coverage --seed 3 --out build/signoff/draw3_seed3 -j 4
   signoff run signoff/btbc_1g.toml --only lock,design,bench,mutants,coverage --seed 4 --out build/signoff/draw3_seed4 -j 4

The draw of ``--seed 1`` had not been made with the testbench of 56bfc8a.
It was made here on release 2.0's copy and on the derivative. Make
remade release 2.0's copy during that draw, and the report gives the same
digests of the RTL, the bench and ``design.json`` as the earlier draws
(``btb.sv`` 6114c652...). The remade copy differs from the derivative's
only in the four RTL files and ``design.json``. The draws of ``--seed 3``
and ``--seed 4`` were added on the derivative so that every earlier draw
has a counterpart.

2 Draws
=======

Every run ended ``SIGNOFF PARTIAL`` with lock, design, bench, coverage and
mutants passed. The figures are listed below beside those of release 2.0's
copy with the same testbench (*Run record: mutant survivors and wider
draws*, section 4).

.. table:: Mutants caught, all and control

   =============  ==========================  ==========================  ==========================================
   Draw           Release 2.0                 Release 3.0                 Release 3.0 folder, survivors, time
   =============  ==========================  ==========================  ==========================================
   default        30 of 30, 19 of 20          30 of 30, 19 of 20          ``draw3_default``: 100, 2.5 min
   ``--seed 1``   30 of 30, 20 of 20          30 of 30, 20 of 20          ``draw3_seed1``: none, 1.6 min
   ``--seed 2``   29 of 30, 20 of 20          29 of 30, 20 of 20          ``draw3_seed2``: 21, 2.3 min
   ``--seed 3``   30 of 30, 20 of 20          30 of 30, 20 of 20          ``draw3_seed3``: none, 2.6 min
   ``--seed 4``   30 of 30, 19 of 20          30 of 30, 19 of 20          ``draw3_seed4``: 107, 3.2 min
   =============  ==========================  ==========================  ==========================================

The release 2.0 figure of ``--seed 1`` is the new draw
``build/signoff/draw20_seed1`` (1.7 min), which left no survivor and
proved mutant 28 equivalent. The survivors of the derivative's draws are
given below as the report gives them.

.. code-block:: text

   survivor 100 (control): build/btbc_1g/src/rtl/btb_return_stack.sv:235: return_stack.checkpoint_write
       stuck at 1 in 'checkpoint_write & (checkpoint_id == ID_WIDTH'(i))', in the logic of
       return_stack.checkpoint[25].gate.enable
   survivor 21 (all): build/btbc_1g/src/rtl/btb_bank.sv:123: '~(|hit_vector[1:0])' stuck at 1 in
       'hit_vector[2] & ~(|hit_vector[1:0])', in the logic of bank[1].bank.way_select
   survivor 107 (control): build/btbc_1g/src/rtl/btb_pkg.sv:55: 'branch_type <= TYPE_TAIL_CALL' stuck at 1,
       in the logic of update.low_used

Each draw holds the same mutants as release 2.0's, with the same
verdicts, apart from one mutant of each draw (two of ``--seed 1``) that
falls on the tag and slot wrappers. These now hold the clock gates and
the split row. Every such mutant was caught: a write data bit of
``memory_high`` (``directed``), ``low_gate``'s gated clock stuck at 0
(``conditional``), a slot macro's gated clock stuck at 1 (``directed``),
an address bit of ``memory_low`` (``conditional``), the chip enable of
``memory_low`` stuck at 0 (``ids``) and the write enable of ``memory_low``
inverted (``conditional``). The mutants proved equivalent or set aside by
the command's rule are those of release 2.0's draws (the default draw's
mutant 8 was number 10 there), listed below.

.. table:: Mutants not counted in the derivative's draws

   =============  ======  ==========  ===================================================================
   Draw           Mutant  Verdict     Change
   =============  ======  ==========  ===================================================================
   default        8       set aside   address bit 5 inverted at the pins of slot macro 2 of bank 0
   default        23      set aside   ``take & head_reads`` stuck at 1 in bank 1's ``engine_read``
   default        107     set aside   ``f1_valid`` stuck at 1 in the load of ``f2_slot_type``
   ``--seed 1``   28      equivalent  bit 1 of ``return 2'd3`` stuck at 1 in ``victim_way``
   ``--seed 2``   5       equivalent  slot type bit inverted in ``branch_type <= TYPE_TAIL_CALL``
   ``--seed 2``   13      set aside   ``f2_slot_taken[1]`` stuck at 1 in the load under ``f1_valid``
   ``--seed 3``   24      equivalent  ``queue_write[1]`` stuck at 0 in the gate enable of queue entry 1
   ``--seed 3``   109     set aside   ``engine_slot_write[2]`` stuck at 1 in the chip enable of bank 1's
                                      slot macro 2
   =============  ======  ==========  ===================================================================

Mutant 109 of ``--seed 3`` now also opens the macro's clock gate in every
cycle. The macro then reads at every edge, and its output is used only in
the cycle after a lookup or engine read, which still reads the addressed
set. The command set it aside by its rule and no proof was made.

3 Coverage and bench
====================

Every run covered 353 of 353 lines and 190 of 190 branches, passed all
twelve bench runs and gave 1.0 cycles per sequential prediction, 1.0
bubbles per taken branch and a redirect latency of 4 cycles. These
figures are those of release 2.0's copy.

The testbench's macro model drives random data on its output at an edge
without chip enable, so a design that uses a stale read fails. In the
derivative the clock gate of a macro passes no edge without chip enable,
except in shift, so that branch is never reached and the output holds the
last row read, as a gated macro does. A mutant that uses a row one cycle
late is then caught only where another read has changed the output.
Every mutant that the two releases' draws share has the same verdict in
both. This was found by reading the model and the wrappers, not by a
run.

4 Survivors
===========

The three survivors are the mutations of release 2.0's survivors with the
same numbers, and each has its proof. The answers are listed below.

.. table:: Survivors of the derivative's draws

   ============  ========================================  ======================================================
   Mutant        Change                                    Answer on release 3.0's RTL
   ============  ========================================  ======================================================
   100, default  ``checkpoint_write`` stuck at 1 in the    proof: ``make proof-checkpoint``, the same sources as
                 clock gate enable of checkpoint 25        release 2.0
   21, seed 2    way 2 selected in bank 1 when way 0 or    proof: ``make proof-bank``, ``tags``, with the split
                 1 also hits                               row and gated macros
   107, seed 4   reserved types 6 and 7 of slot 0 counted  proof: ``make proof-bank``, ``slots``, with the split
                 as a branch by the engine's ``low_used``  row and gated macros
   ============  ========================================  ======================================================

The checkpoint proof reads ``btb_pkg.sv``, ``btb_lookup.sv``,
``btb_inflight.sv`` and ``btb_return_stack.sv``, which release 3.0 leaves
as they are, and the mutated line is still line 235. Its argument does not
touch the banks, so it holds for the derivative as written.

Survivors 21 and 107 rest on the macro contents: at most one valid way of
a set holds a given tag, and every slot of a valid way has a type from 0
to 5. In the derivative the low and high macros of a tag row take the same
chip enable, write enable and address, so a row is still read and written
whole in one cycle. The clock gate of a macro opens on its chip enable,
and the macro model reads and writes only with its chip enable high, so
the macros load the same rows as before. The bank harness that was run
(section 5) reads the derivative's own ``sram_tag.sv`` and
``sram_slot.sv`` with their clock gates when ``btb_bank.sv`` passes
``scan_en`` to its macros, and models only the 256x64 macro. The mutated
line of survivor 21 moved from line 120 to 123, and the script found its
text exactly once.

No survivor needed a new proof or a bench test, so no proof was added
under ``formal/`` and no test is listed as a miss.

5 Proofs on release 3.0's RTL
=============================

The proofs and damaged runs were made on ``build/btbc_1g/src/rtl`` with
their work folders under ``build/draws3``:

.. code-block:: sh

   make -j 3 proof-checkpoint proof-checkpoint-damaged RTL_DIR=build/btbc_1g/src/rtl CHECKPOINT_DIR=build/draws3/checkpoint
   make proof-bank RTL_DIR=build/btbc_1g/src/rtl BANK_PROOF_DIR=build/draws3/bank
   make proof-bank-damaged RTL_DIR=build/btbc_1g/src/rtl BANK_PROOF_DIR=build/draws3/bank

``formal/bank`` held uncommitted changes for the split row and gated
macros during these runs. The first ``make proof-bank-damaged`` stopped
with ``line 216: ...: command not found`` because ``run_proof.sh`` was
edited while it ran. Both bank targets were therefore run again from one
copy of ``formal/bank`` taken at that time, with the script's own
arguments (``run_proof.sh [--damaged] --rtl ... --work ...``).
The results are listed below.

.. table:: Proofs and damaged runs on release 3.0's RTL

   ============================  ==========================================  ==========
   Target                        Result                                      Time
   ============================  ==========================================  ==========
   ``proof-checkpoint``          proved by k-induction, k = 3                123 s
   ``proof-checkpoint-damaged``  room copy: counterexample at step 35;       3.0 min
                                 output copy: ``same_filled`` and            for all
                                 ``same_top`` fail at step 9                 three
   ``proof-bank``, ``tags``      proved by k-induction                       118 s
   ``proof-bank``, ``slots``     proved by k-induction                       284 s
   ``proof-bank-damaged``        ``one_hit`` fails at step 17, the bank      2.4 min
                                 copy's outputs at step 23, ``slot_types``   for all
                                 at step 11, the engine copy's outputs at    six
                                 step 13; no counterexample on the clean
                                 copy in either search
   ============================  ==========================================  ==========

An earlier ``make proof-bank`` on the working folder, a few minutes before
the copy was taken, also proved both (``tags`` 73 s, ``slots`` 148 s).
The first damaged run had finished five of its six searches with the
same results before it stopped. The bank proofs as committed in 35b5d78
were run again on the derivative's RTL: ``make proof-bank`` proved
``tags`` and ``slots`` (185 s in all) and ``make proof-bank-damaged``
gave the same four counterexamples at the same steps with both clean
searches finding none (241 s). ``make mutant-proofs-3.0`` runs every
proof and damaged run on the derivative's RTL (*Run record: compact
derivative*).

6 Not run
=========

Only the checks that need the RTL were run here. Gate-level runs and the
layout checks were not part of these runs, and no proof covers a
netlist. The table's bank results hold for the copy of ``formal/bank``
that was run, and the committed folder gave the same results (section 5).
The set-aside mutants were not proved harmless, and
no simulation of a survivor was made beyond the draws themselves.
