.. ------------------------------------------------------------------
.. design_review.rst  faults found in the plan and their fixes
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Design review
=======================================

This table records the faults that were found before design work by working
concrete cases through the implementation plan, its budgets and its hazards.
Every row gives the failing case, its severity, the fix now in *Jarnsaxa BTB:
Specification* or *Jarnsaxa BTB: Interface*, and the testbench run
(``+test=NAME``), own check or run record that covers the case. Every
testbench run named passed in sign-off's bench check at 2ee4596
(*Jarnsaxa BTB: Specification*, section 16). A later change to the architecture is worked
through in the same way and adds its rows here.

.. list-table:: Faults found in the plan
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With ``fetch_ready`` registered, a taken prediction is seen one edge
       late, so it is sent twice or ``fetch_valid`` drops every other cycle
       (0.5 predictions per cycle).
     - high
     - ``fetch_ready`` alone is unregistered and drives only the queue read
       pointer, the output register enable and the ``redirect_ready``
       register (Specification 4.1 and 14.2).
     - ``+test=workload`` (1.0 cycles per prediction), ``+test=random``,
       ``+test=epoch`` (stalls around taken branches), sign-off timing in
       *Run record: sign-off of the first routed layout*
   * - 2
     - With retires held off, nothing stops new lookups at 32 blocks in
       flight. The 33rd block reuses ID 0 and overwrites its checkpoint.
     - high
     - 6-bit in-flight count. A lookup starts only when free IDs and free
       queue entries each exceed the lookups in F1 and F2 (Specification 4.1).
     - ``+test=ids`` (retire held low 100 cycles, exactly 32 outstanding, then
       redirects to the oldest and youngest block)
   * - 3
     - A next address that cannot start a lookup is lost. A taken target met
       during a stall is replaced by the sequential block, a long fetch stall
       ends in deadlock, and a redirect into a full queue disappears.
     - high
     - Held next address with a valid bit, mux priority redirect, taken
       target, held address, sequential. A redirect flushes the pipeline and
       the queue (Specification 3.2).
     - ``+test=directed`` (``fetch_ready`` patterns, 20-cycle ready gaps),
       ``+test=ids`` (redirect into a full queue), ``+test=random``
   * - 4
     - The ready outputs stay high in the first cycle of internal reset, so
       a transfer is acknowledged at the edge that clears its state.
     - high
     - Ready registers cleared from ``rst_n`` at the pin at the edge that
       starts the internal reset, and set no earlier than its release
       (Specification 8.2, Interface 7).
     - ``+test=reset`` (reset mid-traffic with every valid high, an access on
       each link in the first cycle after reset), ``+test=reset_queue``
       (one-cycle resets with the update queue full)
   * - 5
     - Restore took the entries from the retire-side stack and the pointer
       from a checkpoint. A call not yet retired loses its return address on
       a redirect inside the callee, and the first redirect after reset reads
       an unwritten checkpoint.
     - medium
     - Full copy from the retire-side stack only when no older block is in
       flight, else pointer from the checkpoint with the entries kept, and a
       retire at the same edge first (Specification 6.2, Interface 5.3).
     - ``+test=stack`` (redirect inside the callee, both restores at depth,
       every checkpoint ID), four-state reset check at ``RAS_DEPTH`` 24, 32
       and 40
   * - 6
     - The update engine took lookup cycles when its queue filled. At one
       update per block the lookup stream fell to about 0.67 predictions per
       cycle.
     - medium
     - No stolen cycles. ``update_ready`` falls while the queue is full, and
       a bank is free once in three cycles, so updates progress
       (Specification 7, Interface 6.2).
     - ``+test=workload`` (1.0 cycles per prediction with one update per
       block), ``+test=update`` (burst faster than the engine)
   * - 7
     - A tail call defined as pop, push, slot target mispredicts the return
       of the tail-called function.
     - medium
     - The tail call is the return-and-link branch. A plain compiler tail
       call is a jump (Specification 6.1, Interface table 4).
     - ``+test=stack`` (call, tail call, return, call through the return
       register, cases of the reference model)
   * - 8
     - The size estimate of 18,200 cells is far below 50,000 instances, and
       a core sized from it at 48% would be lower than the 84.24 um macro
       height.
     - medium
     - Outline from the first synthesized area at 48%, core not below 312
       rows. Built at ``RAS_DEPTH`` 40, and the shortfall is listed
       (Specification 11.1 and 15).
     - ``make synth-counts`` and the runs table (Specification 15), floorplan
       check
   * - 9
     - The 80 ps skew is at risk with about 110 clock gates and ten macro
       clock pins, and with late macro clocks five hold buffers per macro
       input fall about 20 ps short at FF.
     - medium
     - One tree from the clock pin balances every gated branch, and the
       macro clocks hang on feed chains that arrive before the mean
       register arrival (Specification 12).
     - *Run record: clock tree and macro clocks* (73.3 ps slow, no hold
       buffer at any macro input), clock skew check
   * - 10
     - VDD feed points on a 40 um grid from the die origin fall on the die
       edge, where no strap runs, so the IR drop check cannot run.
     - low
     - VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um,
       each on an M7 strap of its net inside the core (Specification 13).
     - *Run record: static IR drop* (16 VDD and 14 VSS points, 2.30% and
       2.45%)
   * - 11
     - With 32 blocks in flight, a redirect for the youngest frees no ID, yet
       its lookup starts and hands out ID 0 while block 0 is still live.
     - high
     - A redirect's lookup waits in the held next address until an ID is
       free (Specification 4.2, Interface 3.3).
     - ``+test=ids`` (redirect of the youngest waits for a retire)
   * - 12
     - A wrong-path prediction stalled in the fetch output register is sent
       after the redirect, and fetch cannot tell it from the new path, whose
       block may carry the same ID.
     - high
     - Epoch bit on ``fetch_epoch``. Fetch drops old-epoch predictions, and
       no further redirect is taken until the old one has left
       (Specification 4.2, Interface 3.3).
     - ``+test=epoch`` (redirect while fetch is stalled), ``+test=random``
   * - 13
     - Whether a redirect frees the named block's ID is open. Keeping it
       hangs the block after 32 faulting blocks that never retire, and
       freeing it lets a later retire free a new block's ID.
     - high
     - ``redirect_keep`` says whether the named block still retires, and its
       ID is freed only at 0 (Specification 4.2, Interface 3.3).
     - ``+test=ids`` (faults with keep 0, mispredicts with keep 1)
   * - 14
     - After reset the sequential address is unknown, yet lookups start, and
       fetch receives predictions from a random address before any redirect.
     - high
     - No lookup starts after reset until the first redirect, which names no
       block (Specification 4.2, Interface 3.3 and 7).
     - ``+test=reset`` (no lookup before the first redirect), four-state
       reset check
   * - 15
     - A block whose retire and redirect come at one edge has its stack
       action applied by both, so the speculative stack holds its return
       address twice.
     - medium
     - The retire is applied first and the redirect then skips the action. A
       retire never comes before its own redirect (Specification 4.2,
       Interface 5.3).
     - ``+test=stack`` (retire and redirect at one edge)

The layout work changed three parts of the architecture. Each change was
worked through in the same way, and its rows are listed below.

.. list-table:: Faults found in the layout's changes to the plan
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The clock trunk along the long axis with its taps given to the tree
       builder as separate nets gives trees that are never balanced against
       each other: 191.9 ps of skew at SS against the 80 ps limit.
     - high
     - One tree from the clock pin, the macros on feed chains that arrive
       before the mean register arrival, and a trunk rule of double spacing
       (Specification 12).
     - clock skew check (69.3 ps at SS), *Run record: clock tree and macro clocks*,
       *Run record: whole sign-off, first pass*
   * - 17
     - The derived stack keeps V9 and Pad above M7 once M9 is removed. No via
       can be defined on V9, and the router's checker stops with DRT-0233,
       so no routing check can run.
     - high
     - V9 and Pad are removed with M9, and the extraction rules end at M7
       (Specification 10).
     - stack test (router's checker on a probe), sign-off routing check
   * - 18
     - Feed points taken only over the rows leave out the VDD points above
       the outer macro columns, and the grid carries the feed current
       sideways on thin M6: the drop reaches 9.24% on VDD and 5.08% on VSS.
     - high
     - Feed points over the whole core, M6 straps along the feed rows and a
       denser macro grid within the M5 width rule (Specification 13).
     - sign-off ir (2.30% and 2.45%), strap share check,
       *Run record: static IR drop*

The frozen design and its first signed-off layout were worked through again
for the outline, the repair load, the placement and the hand-off views. The
findings are listed below.

.. list-table:: Findings on the frozen design and its views
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The planned size of about 50,000 instances cannot be reached: with
       ``RAS_DEPTH`` at 40 the design has 16,982 synthesized and 23,172
       placed cells.
     - medium
     - The planned size is corrected to the measured counts, and the size
       bound is twice the synthesized count (Specification 15). Nothing is
       padded.
     - sign-off size check, ``make synth-counts``
   * - 20
     - The 84.24 um height floor, which keeps the start at 44.2% instead of
       48%, rested on reasoning about turned macros, not on a run.
     - medium
     - None possible. Turned macros reach their pins only by a V4 whose M4
       landing shorts to the macro obstruction (1,646 shorts), so the
       macros stay upright and the miss stays listed (Specification 11.1).
     - *Run record: macros turned by 90 degrees*, floorplan check
   * - 21
     - Chains stitched by location change clock gate at 4,568 of 6,171
       shift hops. Each such hop sees the derated clock paths of two gated
       branches, and 2,880 of the 3,863 hold buffers of the routed block
       serve them.
     - medium
     - The chains are stitched group by group of clock gate, west to east,
       and cut into the 16 balanced chains (Specification 8.3). 127 hops
       change gate.
     - ``make hold-classes``, scan shift check, *Run record: hold buffers
       and scan chain order*
   * - 22
     - The centre logic stands east of the middle, so the rows beside bank
       0's inner slot column are nearly empty and bank 0's data nets at the
       macro pins are longer.
     - low
     - None. The return stacks follow the retire pins at the east end of the
       south edge, and bank 0 loses no slack by it. A centred pin order
       gained nothing after the clock stage.
     - *Run record: placement balance of the centre*
   * - 23
     - The surviving mutant (checkpoint 25's write enable held at 1) was
       argued harmless, but no run checked the argument.
     - low
     - A bound check in every bench run asserts that a cycle without a
       checkpoint write names a free ID or the oldest block, and that a
       redirect restores in full exactly when it names the oldest block.
       The mutant stays listed.
     - ``make bench-bound-checks``, ``make bench-bound-checks-damaged``
   * - 24
     - The hand-off constraints source the sign-off command's SDC procedures from a
       path on the build machine, which an integrator does not have.
     - medium
     - The hand-off SDC files are written from the final database with the
       port delays against a reference pin of the built tree, and need no
       other file (Integration Notes 2).
     - hand-off check and its damaged copies
   * - 25
     - The timing models describe func mode only, so ``scan_en`` has no arc
       and top-level shift timing cannot be checked.
     - medium
     - Each corner's model is written with ``scan_en`` free and serves both
       modes (Integration Notes 2).
     - hand-off check, against a model written from the shift constraints
   * - 26
     - A second draw of mutants inverts the clock at one clock gate. Its
       registers load at the falling edge with the values of the next
       rising edge, so no port of the bench sees a difference.
     - low
     - A bound check asserts that every gated clock rises only while
       ``clk`` is high and is low while ``clk`` is low. The sign-off bench
       cannot run it, so the mutant survives there.
     - ``make bench-bound-checks``, ``make bench-bound-checks-damaged``,
       *Run record: review draws of mutants and DRC windows*
   * - 27
     - The same draw holds a bank's way-select priority open, which matters
       only when two ways of a set hit at once.
     - low
     - None in the design: the update rule writes the way that the read
       finds and allocates only when none is found, so a tag is never held
       twice. A bound check asserts at most one hit at every use of the tag
       compare. The mutant stays listed.
     - ``make bench-bound-checks``, ``make bench-bound-checks-damaged``
   * - 28
     - The hand-off constraints take one reference register for all three
       corners, while sign-off takes the register nearest the mean at each
       corner. In one-corner sessions on the layout of release 1.0, that
       file read some output setup and hold slacks up to 7.8 ps kinder
       than the committed constraints.
     - medium
     - One hand-off file per mode and corner, each written with only its
       corner loaded from the register that the committed constraints take
       there, and every port delay moved 2 ps to the harsh side, since
       another timer can take another register near the mean (Integration
       Notes 2.2).
     - hand-off check, which times each file at its corner against the
       committed constraints, and its damaged copies; *Run record: hand-off
       constraints per corner*
   * - 29
     - The clock tree stage report printed a FAIL line for a macro 1.9 ps
       after the mean at FF, a state that the flow accepted and released.
     - low
     - Before routing, a macro may clock after the mean as far as the hold
       slack at its inputs exceeds the hold repair margin, and the stage
       stops on any failure of its report (Specification 12.2).
     - ``make clock-tree-damaged``; *Run record: clock tree stage verdict on
       the macros*

Release 1.1 adds the conditional-branch enable, ``update_target[3]``. The
change and what it can break were worked through in the same way, with the
RTL of 5d776b3 and the testbench of a3754e6 (*Run record: conditional-branch
enable in the testbench*). Every run named passed in sign-off's bench check
there, except ``+test=enable_edge``, which only the bench script makes and
which fails (row 32). The findings are listed below.

.. list-table:: Findings on the conditional-branch enable
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - A configuration packet written for release 1.0 carries 0 in
       ``update_target[3]``, so it now also stops every conditional from
       being predicted taken. The release 1.0 testbench sends such packets,
       and four of its ten runs failed on the new RTL.
     - medium
     - None in the design, because the reset value keeps the old
       behaviour until the first packet. A packet that keeps conditionals
       predicted must carry bit 3 at 1 (Interface 6.4), and the
       testbench's packets now set it.
     - ``+test=workload``, ``+test=update``, ``+test=random`` (seeds 1
       and 2, bit 3 drawn at 0 in 9 and 16 packets)
   * - 31
     - The enable acts on the cycle-two loop. Gated at the F2 slot select,
       it would add a level between the first-taken select and the
       next-fetch mux. A suppressed slot 0 must still let slot 1, the stack
       action and the sequential block through, at one block per cycle.
     - medium
     - The enable gates the conditional slots in F1 beside the BTB enable,
       ahead of the F2 register, so the F2 select and the next-fetch mux
       are unchanged (Specification 7).
     - ``+test=directed`` (conditional before a jump, before a call whose
       callee returns past a conditional, conditionals in both slots),
       ``+test=conditional`` (each prediction transferred four edges after
       its lookup starts); in the ECO layout the paths through the patch
       have 157.8 ps of setup slack at SS (*Run record: release 1.1 ECO*).
   * - 32
     - The enables apply to lookups that start two or more cycles after
       the packet reaches the head (Interface 6.4). A packet accepted at
       edge *t* into an empty queue is already used by the lookup that
       starts after edge *t* + 1, for the conditional-branch enable and for
       the BTB enable of release 1.0 alike.
     - low
     - None in the design, which keeps the timing of the release 1.0
       enables. The interface now states the edge as built: lookups two or
       more cycles after the packet use its enables, the lookup one cycle
       after can use either (Interface 6.4). The run still asserts the
       previous value there and stays in as a listed miss.
     - ``+test=enable_edge`` fails in 6 of 8 trials, ``+test=conditional``
       passes; the same trials fail on the RTL of af43d81 for the BTB
       enable
   * - 33
     - Firmware that cleared the enable must not keep conditionals off
       after a core reset until it writes another packet.
     - medium
     - Reset value 1 (Interface 6.4 and 7).
     - ``+test=conditional`` (reset in mid-stream with the enable at 0,
       conditionals taken with no packet), ``+test=directed`` (case
       ``conditional_reset``)
   * - 34
     - The second mutant draw (``--seed 2``) of the changed RTL holds the
       read select of retire-side entry 19 open. A full restore with 20
       entries on the retire side then loads 0 into the top register, and
       no run restored in full at that depth before a return.
     - low
     - None in the design. A stack case of the reference model restores in
       full after 1 to 41 retired calls and predicts a return after each,
       so the top is read from every entry position.
     - ``+test=stack`` (case ``full_restore_every_entry``), sign-off
       mutants ``--seed 2`` at a3754e6 (mutant 26 caught)

The ECO that put the change into the layout of release 1.0 was reviewed on
its own runs (*Run record: release 1.1 ECO*). The findings are listed below.

.. list-table:: Findings on the release 1.1 ECO
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 35
     - Random values on the two netlists never showed the changed slot
       registers, because a suppressed slot needs a hit, a taken counter
       and the enable at 0 together. A patch derived from values alone
       would have left them unchanged.
     - high
     - An endpoint whose logic reads a new register is taken as changed,
       and nets are reused only where their leaves match as well.
     - derivation report (2 endpoints seen by their leaves);
       ``make eco-equiv``, sign-off ``equiv`` and ``rtl``
   * - 36
     - The first patch removed an old cell whose output the patch itself
       read, leaving the net undriven.
     - high
     - Old cells that feed the patch are kept.
     - the equivalence run stopped on the undriven net; it passed after
       the fix
   * - 37
     - Patch gates on the output of ``lookup.f1_address[3]`` raised its
       clock-to-output by 19.5 ps, and the worst setup path of the block
       fell to +136.9 ps.
     - medium
     - Each released register that the patch reads drives the patch
       through a buffer of its own (seven ``BUFx2``).
     - sign-off setup +144.2 ps, the release 1.0 figure and path
   * - 38
     - The spare flops were counted as unchained scan flops by the chain
       trace and the scan shift check, as clock sinks without a clock by
       the skew check, and as added sinks by ``frozen``.
     - low
     - The own checks leave out flops named ``spare_*`` (the skew check
       only those without a clock arrival) and say how many, and
       ``frozen`` excepts them by one pattern that ``make eco-except``
       holds to the spare report.
     - ``make scan-shift``, ``make clock-skew``, ``make eco-except`` and
       ``eco-except-damaged``

The draw of mutants with ``--seed 1`` on the RTL of 5d776b3 was worked
through against the block's ID rules (*Run record: survivor of the first
mutant draw*). The finding is listed below.

.. list-table:: Findings on the first mutant draw of release 1.1
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 39
     - With 32 blocks in flight, a redirect that keeps the youngest block
       and a retire accepted at the same edge must start the redirect's
       lookup at once, because the retire is applied first and frees an ID.
       No run made that case, so a mutant that refuses the lookup there and
       delays the first prediction to edge *t* + 5 survived.
     - low
     - None in the design. The ``ids`` run makes the case and requires the
       first prediction at edge *t* + 4, and a damaged RTL copy with the
       mutant stands in ``make bench-bound-checks-damaged``.
     - ``+test=ids``, sign-off mutants ``--seed 1`` at 0a8b8e9 (mutant 1
       caught)

Release 1.2 adds the tail-call disable, ``update_target[4]``. The change and
what it can break were worked through in the same way, with the RTL of
77384ba and the testbench of 599029f (*Run record: tail-call disable in the
testbench*). Every run named passed in sign-off's bench check there. The
findings are listed below.

.. list-table:: Findings on the tail-call disable
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 40
     - While the field is 1, a tail call leaves the speculative stack alone
       and the retire side pops and pushes. A later return predicts the
       entry that the tail call replaced (the caller's return address), or
       its own slot target on an empty stack, and a checkpoint restore for
       a later block keeps that entry.
     - medium
     - None in the design, because stopping the tail call's stack action
       is the purpose of the field. Interface 6.4 states what a later
       return predicts and which redirects make the stacks equal again, and
       the core keeps sending ``retire_action`` 3 for a tail call
       (Integration Notes 1).
     - ``+test=tailcall`` (a tail call and its return with each value, a
       full restore after the tail call retired, a checkpoint restore that
       keeps the replaced entry, a redirect of the tail call itself),
       ``+test=directed`` (case ``tail_call_restore``), ``+test=random``
   * - 41
     - The field acts on the cycle-two loop. Applied at the F2 slot select,
       it would add a level between the first-taken select, the stack
       select and the next-fetch mux.
     - medium
     - The push and pop bits of a tail-call slot are cleared in F1, ahead
       of the F2 register. At F2 only the reported type changes, and that
       select feeds the output queue, not the next-fetch mux
       (Specification 7).
     - ``+test=tailcall`` (each prediction transferred four edges after its
       lookup starts), ``+test=workload`` (1.0 cycles per prediction, 1.0
       bubbles per taken branch). On the release 1.2 layout the F1
       address registers and the macro address pins lost at most 2.5 ps,
       and the worst path through the spare cells has 133.7 ps of setup
       slack (*Run record: release 1.2 ECO*).
   * - 42
     - A lookup that read the field in F1 for its stack action and again
       at F2 for its type would, at a change of the field, report a jump
       while it popped and pushed, or a tail call while it did not.
     - low
     - The F2 type follows the push bit registered in F1, so the type, the
       next address and the stack action follow one value (Interface 6.4).
     - ``+test=tailcall`` (flips in both directions, tail calls from three
       cycles before to four after the packet); a damaged copy that takes
       the type from the field at F2 fails it
   * - 43
     - Firmware that set the field must not keep tail calls predicted as
       jumps after a core reset until it writes another packet.
     - medium
     - Reset value 0 (Interface 6.4 and 7).
     - ``+test=tailcall`` (reset value with no packet, reset in mid-stream
       with the field at 1), ``+test=directed`` (case ``tail_call_reset``)
   * - 44
     - A configuration packet written for release 1.0 or 1.1 carries 0 in
       ``update_target[4]``. An enable with reset value 1 in that bit
       would turn tail-call prediction off with every such packet, as bit
       3 did for the packets of release 1.0 (row 30).
     - medium
     - The field is a disable with reset value 0, so such packets keep
       tail calls predicted (Integration Notes 1).
     - ``+test=workload``, ``+test=update``, ``+test=conditional`` and the
       directed cases written before release 1.2, whose packets carry bit
       4 at 0; the testbench of release 1.1 passed its eleven sign-off
       runs on the RTL of 77384ba

The review of release 1.1 reported the three faults below, each with its
case.

.. list-table:: Findings of the release 1.1 review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 45
     - Release 1.1 changed the RTL, model and testbench in place and rebuilt
       release 1.0 from the repository's history, so an exported source
       tree or a shallow clone could build neither release, and the frozen
       design's configuration had become the ECO's.
     - high
     - The checkout holds the frozen design (release 1.0). Each later
       release is a set of patches in ``eco/RELEASE/`` that make applies in
       order to a copy, with its own stages and its own sign-off
       configuration (Specification 17, Release Notes 6).
     - ``make release-1.0``, ``make release-1.1`` and ``make release-1.2``
       with their sha256 checks, from a tree exported without ``.git``;
       *Run record: release 1.2 run*
   * - 46
     - The README picture showed the routing so densely that the macros,
       the standard-cell area and the patch and spare cells could not be
       told apart at its size.
     - low
     - A floorplan picture drawn from the final DEF without wires: macros
       outlined and named by bank and kind, faint standard cells, patch
       cells and used and unused spare cells in their own colours, pins,
       and a legend. The routed picture stays in runs/.
     - ``make readme-picture``
   * - 47
     - The 2 ps guard of the hand-off constraints rested on timer
       differences measured by hand on two layouts, so a layout with a
       larger difference would have been handed off unchecked.
     - medium
     - ``make handoff`` times the committed constraints and each hand-off
       file on the layout that it hands off, in a second timer, and fails
       when the difference exceeds the guard (Integration Notes 2.3).
     - ``make handoff``, ``make handoff-guard-damaged``; *Run record:
       hand-off guard measured by make*

The plan of the 1 GHz grade (release 2.0) was worked through in the same
way, against the requirements and the grade's limits. Its review reported
the five faults below, each with its case.

.. list-table:: Findings of the 1 GHz grade plan review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 48
     - Power and drop were judged at the sign-off command's default, the
       typical corner (0.7 V), while the targets are at SS (0.63 V,
       100 C). The macro estimates stay fixed in mW, so at SS they draw
       11% more current against a 10% smaller allowance. The 850 MHz grid
       then reads about 2.7 to 3.0%, and the same grid at 1 GHz about 3.2
       to 3.6%.
     - high
     - Both locked limits files take power and drop at SS. The grade's
       grid has 0.608 um M6 and M7 straps, a fifth VSS strap below each
       VSS row, a second VDD strap below each VDD row and the macro grid's
       M5 at 1 um, within the 25% strap shares (Specification 18.5).
     - *Run record: power and drop at SS* (every 850 MHz configuration at
       SS, VSS 3.02% listed in ``signoff/pending``); the grade's grid
       estimated at 3.34% and 3.55% before its first sign-off run, and
       its steps to 2.10% and 2.97% at M6 24.77% and M7 19.19% in *Run
       record: release 2.0 grade*
   * - 49
     - The locked testbench defaults to 1.176 ns and its own script passes
       that period, so a workload left at it would run the grade at
       850 MHz (too kind on power) or fail sign-off's rule that the
       workload runs within 1% of the signed-off period.
     - medium
     - The grade's design description gives ``clk`` at 1.000 ns
       (``eco/2.0/design.patch``), so the sign-off command runs every bench
       run and the power workload at 1.000 ns (Specification 18.1).
     - Sign-off's bench and power checks of ``btb_1g.toml``, whose report
       gives the workload period and ``workload_ns``;
       ``make signoff-function-grades`` in CI
   * - 50
     - The plan still named the trunk tree that gave 192 ps, not the
       released single tree, and gave no cause for the 80.4 ps of the full
       flow of the release 1.1 RTL, so the grade's first full flow would be
       expected to miss 80 ps.
     - high
     - The grade keeps the released tree. The cause was found (feed chains
       that route 15.2 ps faster than their placement estimate, gated
       stack branches that route slower), and the tree is tuned again
       after the first global route. Spread budgeted at 55 ps at SS, and
       the skew check after the tree stops the flow above 80 ps
       (Specification 18.4).
     - Skew check after the tree, 55.4, 40.4 and 33.8 ps at SS, TT and
       FF; release 1.1 RTL 80.4 to 63.3 ps routed; grade 61.5 ps SS and
       40.9 ps FF in the trial build of cf43e41 (*Run record: release 2.0
       grade*)
   * - 51
     - The outline bound is an area alone, so a smaller or reshaped die
       passes it, and nothing holds the pins to release 1.2, which a
       drop-in grade needs.
     - medium
     - ``[frozen]`` in ``signoff/btb_1g.toml`` keeps ``outline``,
       ``pins`` and ``pin_order`` against the release 1.2 DEF
       (Specification 18.1).
     - Frozen check of the first whole sign-off run of ``btb_1g.toml``:
       PASS, 3 of 3 items
   * - 52
     - Figures tied to 1176 ps stood unchanged: port registers within
       58.8 ps of the mean where 5% of the period is 50 ps at 1 GHz, loop
       stages with 461 ps of margin (285 ps at 1 GHz), and 612 ps for the
       ``fetch_ready`` paths (445 ps).
     - low
     - The budgets are restated at 1000 ps, the loop figures marked as
       estimates on the macros' typical view, and the port register limit
       of the clock tree stage set to 50 ps (Specification 18.3).
     - ``make timing-classes`` on the grade's final layout of 4426608
       (F1 162.6 ps, F2 114.4 ps, north inputs 175.9 ps at SS); port
       registers 6.1 ps off the mean (*Run record: release 2.0 grade*)

No change to the RTL's timing was made for the grade, because no placed or
routed timing report called for one, so the table has no row for one.

The review of release 1.2 reported the two faults below, each with its
case.

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 53
     - Two make calls on one build folder both remake the patched copy of
       an ECO release, and one moves the other's stamp away or deletes the
       copy under it (seen once with ``make handoff`` beside ``make
       readme-picture``; 10 of 10 trials of two calls failed).
     - medium
     - The copy is made under a lock in a scratch folder and renamed into
       place whole, each stamp is written in a scratch folder of its own,
       and a call that finds a complete copy of the same stamp leaves it
       alone.
     - 45 trials of two and four calls at once, all passed and equal to a
       serial build (*Run record: patched copy made by two calls at
       once*)
   * - 54
     - The rule that applies the patches had no permanent damaged target,
       so a change that let a stale patch apply with fuzz would go
       unseen.
     - low
     - ``make eco-patch-apply-damaged`` damages one hunk of the newest
       release's patches and passes only when the copy stops on it and
       leaves nothing behind.
     - ``make eco-patch-apply-damaged``, among the checks of ``make
       signoff``

The review after release 2.0 reported the two faults below, each with its
case.

.. list-table:: Findings of the review after release 2.0
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 55
     - The 850 MHz masks of releases 1.0 to 1.2 miss the drop limit at SS
       by 0.02 points (VSS 3.02%), so under the locked limits the block
       is not signed off at the grade that the requirements name.
     - high
     - Release 1.3 signs off the 850 MHz grade on release 2.0's masks,
       whose grid reads 2.97% at 1 GHz: ``make release-1.3`` copies
       release 2.0's layout and fails unless its DEF and GDS are release
       2.0's, and ``signoff/btb_1_3.toml`` judges it at 1176 ps with the
       850 MHz limits. The dies of releases 1.0 to 1.2 keep their own
       masks and stay listed in ``signoff/pending``.
     - Whole sign-off run of ``btb_1_3.toml`` with ``--record``: SIGNOFF
       PASS, VDD 1.79% and VSS 2.53% at SS, 45.93 mW (*Run record: 850
       MHz grade on the masks of release 2.0*, section 3);
       ``signoff run signoff/btb_1_3.toml --release`` from a clean
       checkout of 572ac3c: SIGNOFF PASS, 30 checks (*Run record: release
       1.3 run*)
   * - 56
     - ``make -n signoff`` started real sign-off runs, because make runs
       a recipe line that names ``$(MAKE)`` even under ``-n``, and the
       line that ran each configuration also called the sign-off command
       and the share checks.
     - medium
     - Every recipe line that names ``$(MAKE)`` calls sub-makes alone.
       The sign-off run and share checks of one configuration moved to
       the target ``signoff-run``, which a dry run only prints, and the
       damaged-patch test no longer names make's variable on the line of
       its sub-make.
     - ``scripts/dry_run_test.sh`` (``make dry-run-test``, in CI): stubs
       of the tools that record each call, ``make -n`` on every
       ``.PHONY`` target; 91 passed on 572ac3c, and on a fresh checkout of
       59dfa50 ``make -n signoff`` failed with 12 tool calls; ``make
       dry-run-test-damaged`` in CI (same record, section 7)

The verification behind releases 1.3 and 2.0 was reviewed against the
sign-off command's mutant draws. The review reported two faults: C, three
survivors without a test or proof (rows 57 to 59), and D, three draws only
(rows 60 and 61). Each row below answers one survivor or one draw (*Run
record: mutant survivors and wider draws*).

.. list-table:: Findings of the verification review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 57
     - C: three survivors had neither a test nor a proof. The bound checks
       asserted the reasoning only on the stimuli that the bench runs, and
       survivor 100 of the default draw (checkpoint 25 written whenever
       the next ID is 25) was one of them.
     - medium
     - Proof by induction that the mutated return stack gives the
       design's ``top`` and ``filled`` in every cycle after reset, with
       the in-flight count plus the lookups in F1 and F2 at most 32.
     - ``make proof-checkpoint`` (proved, k = 3);
       ``make proof-checkpoint-damaged``: an issue room that admits a
       33rd block ends in a counterexample at step 35, and a copy that
       writes checkpoint 1 in every cycle fails the output assertions at
       step 9
   * - 58
     - C: survivor 7 of ``--seed 2`` (retire-side entry 5 clocked at the
       falling edge) shows at the ports. A retire with no block in flight
       accepted at the edge after a redirect that leaves none must come
       after the full restore, and with the mutant a tail call retired
       there reaches the top that the next return predicts. The record
       of the review draws had taken it as unseen at the ports.
     - medium
     - Stack case ``retire_after_full_restore`` at every ring position,
       and a bench check that such a retire is taken one edge after its
       redirect.
     - ``+test=stack`` catches mutant 7 in the sign-off draw on the
       frozen RTL and on release 2.0's copy;
       ``make bench-bound-checks-damaged`` (``retire_entry_early``,
       without the bound checks)
   * - 59
     - C: survivor 21 of ``--seed 2`` (way 2 of bank 1 selected beside a
       hit in way 0 or 1) rested on the one-hot hit, which only the
       bench's stimuli asserted.
     - medium
     - Proof by induction on one arbitrary set of each macro that no two
       valid ways hold one tag after the walk has passed it, and that the
       mutated way select gives the design's slot row and taken bits
       wherever they are used.
     - ``make proof-bank`` (``tags``, proved); ``make proof-bank-damaged``:
       an engine that writes a victim although another way hits ends in
       a counterexample
   * - 60
     - D: only three draws had been made, so the survivors of other draws
       were unknown.
     - low
     - Draws of ``--seed 3`` and ``--seed 4`` on release 2.0's copy, and
       the default and ``--seed 2`` draws repeated with the new case.
       Each survivor is answered in rows 57 to 59 and 61.
     - default: 30 of 30, 19 of 20 (100); ``--seed 2``: 29 of 30, 20 of
       20 (21); ``--seed 3``: 30 of 30, 20 of 20; ``--seed 4``: 30 of 30,
       19 of 20 (107)
   * - 61
     - D: survivor 107 of ``--seed 4`` (reserved slot types 6 and 7
       counted as branches by the engine's ``low_used``) had neither a
       test nor a proof. The walk writes no slot row, so slot macros hold
       power-up data.
     - low
     - Proof that every slot of a valid way has a type from 0 to 5, so the
       row that the engine reads never holds a reserved type, and that the
       mutated check gives the design's value in the write cycle.
     - ``make proof-bank`` (``slots``, proved); ``make
       proof-bank-damaged``: a copy that keeps reserved types ends in a
       counterexample

The plan of the compact derivative (*Jarnsaxa BTB: Specification*,
section 19) was reviewed by reading, against the derivative's limits, for
failures in ordinary operation, at limits and mode changes, and against
the budgets. Rows 62 to 66 answer its findings, rows 67 and 68 the two
findings of the review of releases 2.1 and 1.4 (E and F), and rows 69
and 70 two faults that the derivative's first layout showed. No path of a
timing report called for an RTL change beyond the two of the derivative,
so no row records one (*Run record: compact derivative*, section 6).

.. list-table:: Findings of the compact derivative review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 62
     - Only the macros' width was budgeted. With the released 18 um
       channels, 2 um gaps and 4 um keep-outs the band needs 324.6 um,
       while the 48% core is about 293 um wide, and 110 fetch pins over a
       31 um centre would stand at about 0.27 um.
     - high
     - Width budget of six 8 um channels without rows, four 2 um gaps,
       2 um core-edge keep-outs and a 32.7 um centre; the bank logic in
       the strip below the band; pin escapes turned to M5 in the channel;
       fetch pins spread over 115 um of the band at 1.056 um.
     - Routed trial of the band: no global routing overflow, no router
       violation, no DRC violation; 48 to 117 of 167 M5 tracks used per
       channel (``scripts/channel_use.py``); floorplan picture with every
       macro named; pin pitch 1.056 um north and 0.912 um south
   * - 63
     - The extra macro power was put at 1 mW. Sign-off charges each macro
       1.345 pJ at every clock edge plus its estimate, so two more
       free-running macros add about 6.4 mW at 1 GHz, and the VSS drop of
       release 2.0 (2.97%) would become about 3.3%.
     - high
     - A clock gate in front of each macro, opened by its chip enable,
       ``scan_en`` on its test pin; the grid planned for the power that
       sign-off computes.
     - Power at SS by group: 48.92 mW at 1 GHz against 53.81 mW of release
       2.1, 41.80 mW at 850 MHz against 45.93 mW of release 1.4; macro
       clock pins active in 56.4 to 80.9% of the workload's cycles;
       ``make proof-gated-read`` and its damaged copies; the locked bench
       in every sign-off run on the gated RTL and netlists at both clocks
   * - 64
     - The M6 straps of release 2.0 would take about 25.6% of an 81 um
       core, and at the released offsets the VDD points at x = 300 um fall
       outside a 297.6 um die, leaving the east slot columns 17 to 34 um
       from VDD.
     - high
     - Feed points on the 40 um pitch at VDD (10, 30) and VSS (6, 34) um
       from the die origin, so that both nets are fed within 6 um of both
       band ends; four VSS straps beside each VSS row instead of five.
       These VSS points are off the chip's feed pattern; release 3.1
       takes the pattern (row 78).
     - Strap shares 21.55% of M6 and 19.90% of M7 tracks; drop at SS on
       the trial layout before the floorplan was frozen and on the final
       one: VDD 2.23%, VSS 1.04% at 1 GHz, VDD 1.90%, VSS 0.89% at
       850 MHz, worst nodes 20.8 and 23.4 um from their nearest points
   * - 65
     - The macro clock pins were put on the register tree, which cannot
       bring groups about 165 um from ``clk`` in before the mean.
     - medium
     - The feed chains of release 2.0, one group per channel, each ending
       in its pair's clock gates, with the retune on global routes; each
       gate an ``ICGx4`` beside its macro.
     - Own skew check after the tree (78.3 ps SS) and on the routed layout
       (76.4, 57.1, 47.9 ps at SS, TT, FF); with ``ICGx1`` gates the first
       layout read 83.4 ps and 0.394 ns of clock slew; hold buffers at the
       macro inputs at most two a pin (60 in all, none in release 2.0)
   * - 66
     - Smaller slips: 294 south pins; the loop baseline is release 2.0's
       measured slack, not the 285 ps estimate; the index nets span about
       95 um; the floorplan settings and check were the released build's.
     - low
     - Plan corrected; ``flow/settings_c1g`` and ``flow/floorplan_band.py``
       of its own, the floorplan check given the derivative's settings
       (twelve macros, no height floor, 48% as a lower bound).
     - Timing classes at SS against release 2.0 (F1 109.2 against
       127.0 ps, F2 138.6 against 138.5 ps); releases 1.0 to 2.0 rebuilt
       byte for byte with the changed scripts
   * - 67
     - E: the engine proof for survivor 107 assumed that the mutated
       engine's registers equal the design's after a write of another set,
       by symmetry over the free set, which was argued and not run.
     - low
     - Two runs instead of the assumption: the slot row seen in the
       compare cycle is zero or holds types 0 to 5 for every set, proved
       on the design alone (``slots_design``), and the mutated engine
       against the design's with the bank results of every set free but
       for that lemma, equal outputs and registers in every cycle
       (``engine``).
     - ``make proof-bank-engine`` proved on the frozen RTL and on the
       copies of releases 2.0, 1.3 and 3.0 (53 to 79 s);
       ``make proof-bank-engine-damaged``: without the lemma the engine
       copy's outputs fail at step 7 on all four
   * - 68
     - F: ``--seed 1`` had not been drawn again with the strengthened
       testbench.
     - low
     - Draws of ``--seed 1`` on release 2.0's copy and on the derivative,
       and the default and ``--seed 2`` to ``--seed 4`` draws on the
       derivative.
     - ``--seed 1``: 30 of 30 and 20 of 20 on both, no survivor; the
       derivative's other draws leave only 100, 21 and 107, whose proofs
       pass on its RTL (*Run record: mutant draws on the compact
       derivative*)
   * - 69
     - ``scan_en`` is held at 0 by the functional constraints, so the
       flow's timer saw no slew on its nets and repair left them alone,
       while sign-off times them in both modes: three pins at the macro
       gates' test inputs read up to 0.357 ns against 0.32 ns.
     - medium
     - Nets of the ports named by the grade (``repair_test_ports``)
       repaired a second time with the case lifted.
     - Sign-off electrical check of the final layout with no violation
       in either mode
   * - 70
     - The hold-class report found no path into two hold buffers placed
       in front of gates that end no path, and stopped.
     - low
     - Such a load is classed by the worst path through it to its
       endpoint.
     - ``make hold-classes`` on release 3.0: 905 of 905 classed; ``make
       hold-classes-damaged`` still fails

The plan of release 3.1 (*Jarnsaxa BTB: Specification*, section 20) was
reviewed by reading, against the locked workload and the derivative's
limits. Rows 71 and 72 answer its two findings and rows 73 to 75 the
findings G to I of the review of release 3.0. Row 76 records the RTL
timing change that the new enables made, and row 77 a fault of the
access count that its first run on release 3.1 showed.

.. list-table:: Findings of the power recovery review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 71
     - The 5% target could not be met with the measures first planned.
       Every update of the workload is built with its hit bit clear, so
       the way-directed read saves nothing there, the BTB is off for only
       about a cycle between its two configuration packets, and silent
       writes alone give at most about 0.65 accesses a cycle (3.7%). The
       saving was also priced at the average 2.9 pJ instead of the
       2.69 pJ that gating removes.
     - high
     - A lookup read is withheld whenever its F1 will see the lookup
       enable low, which covers the configuration walk with the loop
       streaming; savings priced at 2.69 pJ (0.90 and 0.92 accesses a
       cycle needed); the way-directed read kept and counted on the
       random run.
     - Access table by macro and cause before and after the change
       (``make access-table``): 7.963 to 6.639 accesses a cycle on the
       workload, 6.245 to 4.424 on the random run; 45.34 and 38.75 mW at
       SS in the whole sign-off runs (48.92 and 41.80 mW in release 3.0)
   * - 72
     - The planned miter claimed that every register outside the macros
       stays equal. With a lookup read withheld, F1 loads the F2 slot
       fields from the row the macro still holds, and with a way-directed
       read the engine can capture an unread macro's held row, so the
       miter and the bank properties fail on the new RTL. The split
       proof's reference had one write enable for both halves.
     - high
     - The releases compared at the block's ports, with invariants that
       control registers and the free set's rows are equal and data
       registers equal where their qualifier is set; the bank properties
       restated under their use conditions; a reference with a write
       enable for each half.
     - ``make proof-ports`` (proved by k-induction); ``make
       proof-ports-damaged``: a lookup read gated by the F0 enable, a
       dropped tag-half write, a dropped slot write and a read of another
       way's slot macro each end in a counterexample; the bank, engine,
       split and read proofs on release 3.1's RTL (``make
       mutant-proofs-3.1``)
   * - 73
     - G: the ``ir_placed_trial`` row blamed sign-off for refusing the
       drop of a placed DEF, although its power check is documented as
       the final netlist's power with extracted parasitics.
     - low
     - Row removed; the grid is judged on routed layouts, which the run
       record says.
     - ``signoff/pending`` without the row; drop of release 3.1 at SS in
       both whole sign-off runs (1.59% and 1.35% on VDD)
   * - 74
     - H: release 3.0 kept only 3.6 ps of the 80 ps skew limit at SS. The
       tree was tuned on estimates that price long clock wires 20 to 35%
       above extraction, so long-hop macro feeds arrived 9 to 10 ps early
       once routed, and the fast-corner guard held the macros 12 to 31 ps
       before the mean and added a third root stage.
     - medium
     - Release 3.1's tree settings: the fast guard at the mean,
       ``BUFx12f`` feed buffers, the best feed head size, and a retune
       of the register tree and macro feeds on the extracted wires.
     - Own skew check: 57.7 ps after the tree and 61.0, 44.0, 38.4 ps
       routed at SS, TT, FF (76.4, 57.1, 47.9 ps in release 3.0);
       releases 1.0, 2.0 and 3.0 rebuilt byte for byte with the changed
       scripts
   * - 75
     - I: the congestion pictures came from the picture tool's own
       re-route of the placed netlist, not from the flow's global route.
     - low
     - A map drawn from the guides of the flow's global route, with the
       router's tightest area marked on it.
     - ``make congestion-map`` on release 3.1 (no cell over its tracks,
       ``runs/btbc31_congestion_all.png``); ``make
       congestion-map-damaged`` refuses five damaged inputs
   * - 76
     - The silent-write compare adds a 64-bit compare of the new slot row
       to the path into the slot macros' gate enables, and the lookup's
       term a mux before each gate.
     - low
     - None needed: the enables still reach the gates in the same cycle.
     - Timing classes at SS: gate enables 88.8 ps (120.0 ps in release
       3.0), F2 to the macro inputs 108.5 ps, all paths 76.3 ps; sign-off
       setup +87.5 ps at SS
   * - 77
     - The access count read one tag write request for both halves, so
       a half written alone counted as an edge without a cause (310 on
       the random run of release 3.1), and the table failed.
     - low
     - The count reads the write request of each half.
     - ``make access-table`` on releases 3.0 and 3.1 with no edge
       without a cause; ``make access-table-damaged``
   * - 78
     - The chip feeds every mask set at points of one pattern, VSS
       (+20, +20) um from VDD on a 40 um pitch, the pattern of releases
       1.0 to 2.1. Releases 3.0 and 3.1 had VSS (-4, +4) um from VDD, so
       placed with its VDD points on the chip's, release 3.1 met no chip
       VSS point, and its drop was signed off from points the chip does
       not have. Nothing held a layout to the pattern. In the same grids
       the VDD strap 1.2 um above each VDD row overlapped a VSS strap
       0.4 um away and was left out by the grid generator.
     - high
     - The pattern held once in the common grid settings, a grade giving
       only its VDD point; the grid stage and the feed-point generator
       derive VSS and refuse settings with VSS points of their own;
       release 3.1 laid out again with VSS at (30 + 40i, 10 + 40j) um and
       its M6 row straps beside its own rows; release 3.0 keeps its masks
       with its points named as off the pattern; the grid stage stops on a
       row strap that the generator left out, unless the settings list it
       (release 3.0's two).
     - ``make feed-pattern`` (frozen design) and ``make
       feed-pattern-3.1`` in CI; before the change the check failed on
       release 3.1 with 30 faults; ``make feed-pattern-damaged`` refuses
       release 3.0's points, points moved off their straps and a missing
       point; ``make pdn-straps-damaged`` stops the grid stage on a row
       strap left out; drop of release 3.1 at SS 1.59% on VDD and 1.57% on
       VSS at 1 GHz in the whole sign-off run
