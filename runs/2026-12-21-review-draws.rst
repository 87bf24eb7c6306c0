.. ------------------------------------------------------------------
.. 2026-12-21-review-draws.rst  other draws of mutants and DRC windows
.. ------------------------------------------------------------------

===================================================
Run record: review draws of mutants and DRC windows
===================================================

1 Run
=====

The sign-off command samples the DRC windows and draws the mutants, and a
run with ``--seed`` draws others. On the signed-off layout of 2ee4596 (the
release layout), four runs were made with their own output folders:

.. code-block:: sh

   signoff run signoff/btb.toml --only drc --seed 1 --out build/signoff/drc_seed1 -j 6
   signoff run signoff/btb.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 6
   signoff run signoff/btb.toml --only lock,design,bench,mutants --seed 1 --out build/signoff/mutants_seed1 -j 6
   signoff run signoff/btb.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/mutants_seed2 -j 6

2 Result
========

The results are listed below next to the default draw of the release run.

.. table:: Review draws

   ===============  ==========================================  =============================================
   Draw             DRC (56 of 279 windows each)                Mutants caught, all and control
   ===============  ==========================================  =============================================
   default          pass, 38,646 stock markers not judged       30 of 30, 19 of 20 (survivor 100)
   ``--seed 1``     pass, 38,001 stock markers not judged       30 of 30 (1 proved equivalent), 20 of 20
   ``--seed 2``     pass, 36,102 stock markers not judged       28 of 30, 20 of 20 (survivors 7 and 21)
   ===============  ==========================================  =============================================

Each DRC run found no missing wire, via, pin or cell between the GDS and the
database, and no judged marker. The two survivors of the second draw are
shown below as the report gives them.

.. code-block:: text

   survivor 7 (all): rtl/clock_gate.sv:11: ...clk inverted at pin CLK of
       retire_stack.entry[5].gate.gate
   survivor 21 (all): rtl/btb_bank.sv:120: '~(|hit_vector[1:0])' stuck at 1
       in 'hit_vector[2] & ~(|hit_vector[1:0])', in the logic of bank[1].bank.way_select

3 Diagnosis and follow-up
=========================

Survivor 7 gives the registers of one return stack entry the inverted
clock. They load at the falling edge the values that they would load at the
next rising edge, so a bench without delays sees the same ports. Survivor 21
changes which way a bank selects when ways 2 and 0 or 1 hit together. The
update rule never writes a tag into a second way of its set, so the case
does not arise.

The bench that the sign-off command runs may not reach inside the design,
because it also runs on the netlists. The project's own bench script
therefore binds two more checks into the RTL: every gated clock rises only
while ``clk`` is high and is low while ``clk`` is low, and at most one way
of a bank hits at each use of the tag compare. Damaged RTL copies show each
check stopping its run:

.. code-block:: text

   pass  simulator clock_gate: ERROR 2099000: clock gate check:
         btb_tb.dut.retire_stack.entry[5].gate.gate_check: gated_clk rises while clk is 0
   pass  simulator victim_way: ERROR 522000: one-hot hit check:
         btb_tb.dut.bank[0].bank.hit_check: lookup of set 2 with tag 00000a50 hits ways 0 and 1

All ten bench runs pass with the three bound checks, in the simulator and in
Verilator. A sign-off run of the bench, coverage and mutants at the default
draw after the change gave the same figures as before.

4 Not run
=========

The seed 2 draw was not run again, because its bench is unchanged and both
survivors stay in the sign-off draw. Survivor 21 stays listed. Other seeds
were not drawn.
