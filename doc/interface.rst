.. ------------------------------------------------------------------
.. interface.rst  ports, registers and link behaviour of btb
.. ------------------------------------------------------------------

=======================================
Jarnsaxa BTB: Interface
=======================================

1 Overview
==========

``btb`` names the next 32-byte fetch block every cycle. Addresses are 48-bit
virtual addresses with 4-byte instructions, so every address field carries
VA[47:2] as a 46-bit word address. Bits [2:0] of a word address are the
position of an instruction in its fetch block (the offset), bit [3] is VA[5]
and selects the bank, and bits [11:4] are VA[13:6], the set index.

The block has one clock port, ``clk``, and one synchronous active-low reset,
``rst_n``. Four valid/ready links connect it to its neighbours. The fetch link
leaves on the north edge. The redirect, update and retire links, the reset and
the scan ports enter on the south edge.

A transfer on a link happens at a rising edge of ``clk`` at which both valid
and ready are high. Every input is registered at the port and every output is
driven from a register, except ``fetch_ready`` (section 3.1). A valid output
stays high, with its payload unchanged, until it is transferred, except that
reset clears ``fetch_valid`` (section 7). Ready outputs never depend
combinationally on a valid input.

2 Ports
=======

The ports are listed below by edge. Widths are in bits. Payload fields are
only meaningful while their link's valid is high.

.. table:: North edge

   ===================  =====  ====  ==================================================
   Port                 Dir.   Bits  Meaning
   ===================  =====  ====  ==================================================
   ``fetch_valid``      out    1     a prediction is offered
   ``fetch_epoch``      out    1     redirect epoch of the prediction
   ``fetch_id``         out    5     block ID given to the prediction
   ``fetch_start``      out    46    word address of the first instruction to fetch
   ``fetch_end``        out    3     offset of the last instruction of the block used
   ``fetch_taken``      out    1     the block ends in a predicted-taken branch
   ``fetch_type``       out    3     type of that branch (0 when not taken)
   ``fetch_next``       out    46    word address of the next block's first instruction
   ``fetch_hit``        out    1     the lookup hit in the BTB
   ``fetch_way``        out    2     way that hit (0 on a miss)
   ``fetch_ready``      in     1     fetch takes the prediction at this edge
   ===================  =====  ====  ==================================================

.. table:: South edge

   =====================  =====  ====  ================================================
   Port                   Dir.   Bits  Meaning
   =====================  =====  ====  ================================================
   ``redirect_valid``     in     1     a redirect is offered
   ``redirect_id``        in     5     block in which the redirect was found
   ``redirect_target``    in     46    word address to fetch from
   ``redirect_action``    in     2     resolved stack action of that block (table 5)
   ``redirect_return``    in     46    return address pushed by that action
   ``redirect_keep``      in     1     1: the named block still retires; 0: it is discarded
   ``redirect_ready``     out    1
   ``update_valid``       in     1     an update or configuration packet is offered
   ``update_config``      in     1     1: configuration packet (section 6.4)
   ``update_pc``          in     46    word address of the branch
   ``update_type``        in     3     resolved branch type (table 4)
   ``update_target``      in     46    resolved target word address
   ``update_taken``       in     1     resolved direction
   ``update_hit``         in     1     the block's prediction hit (its ``fetch_hit``)
   ``update_way``         in     2     the way that predicted it (its ``fetch_way``)
   ``update_ready``       out    1
   ``retire_valid``       in     1     a block retires
   ``retire_id``          in     5     its block ID, always the oldest in flight
   ``retire_action``      in     2     its stack action (table 5)
   ``retire_return``      in     46    return address pushed by that action
   ``retire_ready``       out    1
   ``clk``                in     1     core clock; scan shift clock in shift mode
   ``rst_n``              in     1     synchronous reset, active low
   ``scan_en``            in     1     scan shift enable
   ``scan_in``            in     16    chain inputs
   ``scan_out``           out    16    chain outputs
   =====================  =====  ====  ================================================

The branch types carried by ``fetch_type``, ``update_type`` and the BTB slots
are encoded as below.

.. table:: Table 4, branch types

   ======  ===========  ============================  ======================
   Code    Type         Predicted target              Speculative stack
   ======  ===========  ============================  ======================
   0       empty        none (no branch)              none
   1       conditional  slot target if counter >= 2   none
   2       jump         slot target                   none
   3       call         slot target                   push return address
   4       return       stack top                     pop
   5       tail call    stack top                     pop, then push return address
   6, 7    reserved     treated as empty              none
   ======  ===========  ============================  ======================

A tail call is the branch that returns and links at once (a call through the
return-address register). A compiler's plain tail call has no stack action
and is recorded as a jump. The return address of a branch is its own word
address plus 1. While the tail-call disable is set, a tail call is predicted
with the target and stack action of a jump and reported with type 2
(section 6.4).

The stack actions carried by ``redirect_action`` and ``retire_action`` are
encoded as below.

.. table:: Table 5, stack actions

   ======  =========================================
   Code    Action
   ======  =========================================
   0       none
   1       push the return address
   2       pop
   3       pop, then push the return address
   ======  =========================================

3 Links
=======

3.1 Fetch link
--------------

One prediction is offered per cycle. ``fetch_valid`` and the payload come from
the fetch output register, the head of a four-entry output queue. ``fetch_ready``
is the one input that is not registered. It drives the queue's read pointer,
the output register's load enable and the next state of the
``redirect_ready`` register (which rises once an old-epoch prediction has
left), and reaches nothing in the lookup pipeline.

Every prediction starts where the previous prediction of the same epoch said
the next block starts: ``fetch_start`` equals the earlier ``fetch_next``. The
first prediction after a redirect starts at ``redirect_target``.

A prediction is formed as follows. Let ``s`` be ``fetch_start[2:0]`` and the
block address be ``fetch_start[45:3]``.

1. The set ``fetch_start[11:4]`` of bank ``fetch_start[3]`` is read. The
   lookup hits in way ``w`` when the way is valid and its tag equals the tag
   of ``fetch_start`` (section 4.1), the BTB is enabled and no invalidation
   walk is running. If several ways hit, the lowest wins.
2. On a hit, a slot of way ``w`` is a candidate when its type is 1 to 5 and
   its offset is at least ``s``. A candidate is predicted taken when it is not
   a conditional, or when its counter is 2 or 3. The taken slot is slot 0 if
   it is a taken candidate, else slot 1 if it is one.
3. With a taken slot: ``fetch_taken`` is 1, ``fetch_end`` is the slot's offset,
   ``fetch_type`` its type. ``fetch_next`` is ``{fetch_start[45:24], target}``
   for a conditional, jump or call. For a return or tail call it is the
   speculative stack's top when the stack is enabled and not empty, and
   ``{fetch_start[45:24], target}`` otherwise. While the tail-call disable
   is set, a tail call is predicted as a jump (section 6.4).
4. Without a taken slot: ``fetch_taken`` is 0, ``fetch_end`` is 7,
   ``fetch_type`` is 0 and ``fetch_next`` is ``{fetch_start[45:3] + 1, 3'b000}``.
5. ``fetch_hit`` and ``fetch_way`` give the result of step 1 (way 0 on a miss).

Sequential blocks stream at one per cycle. A predicted-taken branch costs one
bubble, because the lookup of the sequential block behind it is discarded. A
stalled link loses no next address: the block waits and resumes from it.

3.2 Block IDs
-------------

Each prediction takes a 5-bit block ID, given in order modulo 32 when the
prediction leaves the last lookup stage. An ID is in flight from then until
its block retires or a redirect discards it, so at most 32 blocks are in
flight. A lookup starts in every cycle in which the block has an address to
fetch and, counted from registered state, the free IDs and the free
output-queue entries are each at least one more than the lookups already in
the pipeline, and in no other cycle. The block therefore never gives out a
live ID and never overfills the output queue, and with retires held off it
gives out exactly 32 IDs. Because the retire link is registered at the port,
an ID freed by a retire accepted at edge *t* is counted as free from edge
*t* + 1; at a redirect's own edge the retire counts at once (section 5.3).

3.3 Redirect link
-----------------

A redirect names the block in which the core found a wrong prediction or an
exception, and gives the address to fetch from. When a redirect is accepted
at edge *t*:

- The epoch bit toggles at *t*. Predictions made before the redirect carry
  the old epoch; fetch keeps its own copy of the bit, toggles it when its
  redirect is accepted, and drops every prediction whose ``fetch_epoch``
  differs. A prediction of the old epoch that is already in the fetch output
  register stays there, with ``fetch_valid`` high, until it is transferred.
  A prediction transferred at edge *t* itself is of the old epoch too. After
  edge *t* at most one prediction of the old epoch is offered.
- The lookups in the pipeline and the output-queue entries behind the output
  register are discarded.
- The blocks younger than ``redirect_id`` are discarded and their IDs freed.
  With ``redirect_keep`` at 0 the named block is discarded too, because it will
  never retire (an exception in it); with 1 it stays in flight and retires
  later (a mispredicted branch in it). The next ID given is ``redirect_id``
  + 1 with keep 1 and ``redirect_id`` with keep 0 (modulo 32). With no block
  in flight the next ID is unchanged.
- The speculative stack is restored (section 5.3).
- The next lookup starts at ``redirect_target``. It waits only if no block
  ID is free, in which case the address is held until a retire frees one.

With ``fetch_ready`` high and a free ID, the first prediction of the new epoch
is transferred at edge *t* + 4, so the redirect latency is 4 cycles.

``redirect_ready`` is low during reset, for the two cycles after each
accepted redirect, and while the fetch output register holds a prediction of
the old epoch. A redirect is therefore accepted at most once every three
cycles, and a one-bit epoch never aliases.

After reset no lookup starts until the first redirect is accepted. At that
point no block is in flight. ``redirect_id`` names nothing. The stack is
loaded from the empty retire-side stack, and the action is applied unless
``redirect_keep`` is 0, as for any redirect.

A block's retire never comes before its own redirect. A redirect that names
a block that is not in flight while other blocks are is outside this
specification.

3.4 Retire link
---------------

Blocks retire in program order, one per transfer. ``retire_id`` is the oldest
block in flight. An accepted retire applies ``retire_action`` with
``retire_return`` to the retire-side stack and frees the ID. ``retire_ready``
is low only during reset. A retire sent with no block in flight updates the
retire-side stack. It frees a block that leaves the lookup pipeline at the
retire's edge, and otherwise nothing.

3.5 Update link
---------------

Updates enter an eight-entry queue and are applied in queue order.
``update_ready`` is low during reset and while the queue is full. A packet
with ``update_config`` high is a configuration packet (section 6.4); every
other packet is a branch update (section 6).

4 Memories and word formats
===========================

4.1 Tag row
-----------

Each bank keeps one 256 x 128 tag macro, one row per set. Way *w* occupies
bits [32w+31:32w] of the row. Release 3.0 keeps the same row in two 256 x 64
macros, bits [63:0] (ways 0 and 1) in one and bits [127:64] (ways 2 and 3)
in the other, read and written together, so the row and every behaviour
at the ports are unchanged (*Jarnsaxa BTB: Specification*, section 19.2).
Release 3.0 differs from releases 2.1 and 1.4 at no port. Release 3.1
clocks a macro only for the reads and writes that change a row or feed a
result (*Jarnsaxa BTB: Specification*, section 20), and differs from
release 3.0 at no port in any cycle, which is proved.

.. table:: Tag of one way

   =======  =========  ===============================================
   Bits     Field      Meaning
   =======  =========  ===============================================
   [31]     valid      the way holds a block
   [30]     nru        1: the way was not used recently
   [29:0]   tag        VA[43:14], with VA[47:44] folded into [29:26]
   =======  =========  ===============================================

The tag of a word address ``a`` is ``{a[41:38] ^ a[45:42], a[37:12]}``.

4.2 Slot row
------------

Each bank keeps four 256 x 64 slot macros, macro *w* holding the two slots
of way *w*. Slot 0 occupies bits [31:0] and slot 1 bits [63:32]. When both
slots are used, slot 0 has the lower offset; when one is used, it is slot 0.

.. table:: One slot

   =======  =========  ===============================================
   Bits     Field      Meaning
   =======  =========  ===============================================
   [31:29]  offset     position of the branch in its block
   [28:26]  type       table 4
   [25:2]   target     VA[25:2] of the target
   [1:0]    counter    2-bit taken counter (conditionals)
   =======  =========  ===============================================

The upper bits of a predicted target come from the fetch block's own address.

5 Return stacks
===============

5.1 Structure
-------------

The speculative stack and the retire-side stack each hold ``RAS_DEPTH``
entries of 46 bits (24 to 40; 40 as built), a pointer and an occupancy count
from 0 to ``RAS_DEPTH``. The entries form a ring. A push writes the entry at
the pointer, advances the pointer and raises the occupancy unless it is
already full, so a push onto a full stack overwrites the oldest entry. A pop
of a non-empty stack steps the pointer back and lowers the occupancy; a pop
of an empty stack changes nothing. The top is the entry below the pointer,
and the speculative stack keeps a copy of it in a register.

5.2 Speculative actions
-----------------------

Only a predicted-taken branch acts on the speculative stack, and only while
the stack is enabled: a call pushes its return address, a return pops, a
tail call pops and then pushes its return address. A tail call predicted as
a jump (section 6.4) does not act on it. When a prediction leaves
the lookup pipeline, the pointer and occupancy before its action are written
to a 32-entry checkpoint table at its block ID.

5.3 Restore on redirect
-----------------------

The state at the redirect's edge is first brought up to date with a retire
accepted at the same edge, which is applied first. The speculative stack is
then rebuilt:

1. When no block older than ``redirect_id`` is in flight (this includes the
   case of no block in flight at all), every entry, the pointer and the
   occupancy are loaded from the retire-side stack.
2. Otherwise the pointer and occupancy are loaded from the checkpoint of
   ``redirect_id``, the entries are kept, and the top register is reloaded
   from the entry below the new pointer.
3. The resolved ``redirect_action`` is applied with ``redirect_return``,
   unless ``redirect_keep`` is 0, or the retire accepted at the same edge is
   for ``redirect_id`` (whose action that retire has already applied).

Case 2 keeps entries that wrong-path calls may have overwritten, so a
prediction after it can be wrong; this is the accepted cost of not saving
entries per block. The restored stack serves the first block of the new
epoch.

6 Update engine
===============

6.1 Branch update
-----------------

Each branch update is a read-modify-write of one set. The engine reads the
set's tag row and the slot rows of the bank ``update_pc[3]`` at set
``update_pc[11:4]``, compares the tag as a lookup does, whatever the BTB
enable, writes back the tag row and at most one slot row, and leaves the
other slot macros unchanged. The macros have no write mask, so whole rows
are written.

The engine uses a bank only in a cycle in which no lookup uses it. Without
redirects a lookup uses one bank at most two cycles in a row, so the engine
always progresses. A lookup whose read falls between an update's read and
its write sees the old row.

The update rule, with offset ``o = update_pc[2:0]``:

1. An update of a conditional, jump or call whose target lies outside the
   branch's own 64 MiB region (``update_target[45:24]`` differs from
   ``update_pc[45:24]``) is dropped, because a slot cannot hold it.
2. With ``update_hit`` at 1, only way ``update_way`` may be written, and only
   if the read still finds the tag there; otherwise the update is dropped,
   because the block was replaced after its prediction. With ``update_hit``
   at 0, the way that the read finds is used, if any.
3. In the way found, a valid slot with offset ``o`` is updated: its type
   becomes ``update_type`` and, when taken, its target becomes
   ``update_target[23:0]``. A conditional's counter moves up when taken and
   down when not, saturating at 3 and 0; other types get counter 3. An update
   of type 0 only removes a slot, and slot 1 moves down to slot 0 if needed.
   With no slot at ``o``, also with no way found, it writes nothing.
4. In the way found, with no slot at ``o``, a taken branch is inserted in
   offset order (a conditional starts at counter 2). When both slots are
   used, the new branch takes the place of slot 1 and the pair is put in
   offset order. A not-taken branch is not inserted.
5. With no way found and the branch taken, a victim is chosen: the lowest
   invalid way, else the lowest way whose nru bit is 1, else way 0. Its tag
   is written valid with the branch's tag, and its slot row holds the branch
   alone in slot 0 (a conditional starts at counter 2). A not-taken branch
   with no way found writes nothing.
6. A way is written when a slot of it is updated, removed or inserted, or
   when it is allocated. Whenever a way is written, its nru bit becomes 0;
   if that leaves no valid way of the set with nru 1, the nru bits of the
   other ways become 1.

An update of a reserved type (6 or 7) is dropped.

6.2 Order and capacity
----------------------

Updates and configuration packets take effect in queue order. An update does
not read its set before the previous update to that set has written it. With
no lookups running the queue drains at one update every three cycles or
faster; while sequential lookups stream, at one update every six cycles or
faster. ``update_ready`` is low while the queue is full, so a core that sends
faster is held off.

6.3 Invalidation walk
---------------------

The walk writes a zero tag row into all 256 sets of both banks, using bank
cycles that lookups leave free. It runs after every reset and when a
configuration packet asks for it. Lookups made while it runs miss. The walk
bit takes effect at the same lookup as the settings (section 6.4). A
configuration packet leaves the queue when it takes effect, so eight packets
can wait behind a walk. Queue entries wait until a walk ends, also the walk
after reset. With no lookups running it takes 256 to 260 cycles; while
sequential lookups stream, each bank is free every other cycle and the walk
takes about 512 cycles.

6.4 Configuration packet
------------------------

A configuration packet carries its settings in ``update_target``; its other
payload fields are ignored.

.. table:: Configuration fields

   =====================  ===================  ==========================================
   Field                  Reset value          Effect
   =====================  ===================  ==========================================
   ``update_target[0]``   1                    BTB enable; 0 makes every lookup miss
   ``update_target[1]``   1                    stack enable; 0 stops the pushes and pops
                                               of predicted branches, and returns use
                                               the slot target. A redirect still
                                               restores the stack and applies its
                                               action.
   ``update_target[2]``   (walk after reset)   1 starts an invalidation walk
   ``update_target[3]``   1                    conditional-branch enable; 0 predicts
                                               every conditional slot not taken
   ``update_target[4]``   0                    tail-call disable; 1 predicts every tail
                                               call as a jump
   =====================  ===================  ==========================================

A configuration packet takes effect when it reaches the head of the queue,
after every earlier update has been written. Its settings apply to lookups
that start two or more cycles later. With the queue empty and no walk
running, a packet is at the head from the edge *t* at which it is accepted.
The lookups that start in the cycles after edge *t* + 2 and later use its
settings, and the lookup that starts in the cycle after edge *t* uses the
previous ones (the lookup of a redirect accepted at edge *t* starts in the
cycle after *t*). A new stack enable already applies to that lookup,
because the stack enable is read one stage later than the other settings.
The lookup that starts in the cycle after edge *t* + 1 can use either, and
firmware must not rely on which. Branch updates are applied whatever the
enables are, so conditional counters go on training while the conditional-branch
enable is 0.

With the conditional-branch enable at 0, a conditional slot is treated as a
slot whose counter is below 2, whatever its counter holds. Selection goes on
to the next slot of the block, or to the sequential block when no later slot
is taken. Jumps, calls, returns and tail calls are predicted as before.
Firmware clears the enable to work around core errata.

With the tail-call disable at 1, a tail call that is predicted taken is
predicted as a jump. ``fetch_type`` is 2, ``fetch_next`` is
``{fetch_start[45:24], target}`` of its slot, and the speculative stack
neither pops nor pushes. A lookup reads the field once, so its type, its
next address and its stack action follow the same value, also while the
value changes. The retire-side stack still applies the ``retire_action``
that the core gives, which for such a block is 3. Returns, calls,
conditional branches and the other fields are unchanged.

While the field is 1, the speculative stack therefore no longer follows the
retire-side stack across tail calls. On a stack that is not empty, a pop
followed by a push leaves the pointer and occupancy where they were, so the
two stacks differ only in the top entry. The speculative top still holds the entry that the tail call would
have popped, which is the return address of the call before it, while the
retire side holds the tail call's own return address. A later return
predicts that older entry. If the tail call met an empty speculative stack,
the retire side holds one entry more, and the return predicts its own slot
target (section 5.1). The redirect of such a return restores the
checkpoint taken before it and applies its pop (section 5.3), which removes
the replaced entry. The stacks are equal again after a redirect that loads
the speculative stack in full from the retire side, once the tail call has
retired, or after a redirect of the tail call's own block with action 3. A
checkpoint restore for another block keeps the entries, so the replaced
entry stays until it is popped or overwritten.

7 Reset
=======

``rst_n`` is sampled at each rising edge of ``clk``. It is registered once
at the south edge into the internal reset, which reaches every control
register one cycle later. Control state is reset; data held in the stacks,
queues and macros is not. The three ready outputs and ``fetch_valid`` are
cleared at the edge at which ``rst_n`` is first sampled low, straight from
the pin, so no port accepts a transfer while the logic behind it is in
reset. A transfer completed at that same edge is lost with the rest of the
state.

.. table:: State after reset

   ==============================  ================================================
   State                           After reset
   ==============================  ================================================
   blocks in flight                none; the next ID given is 0
   lookups                         stopped until the first redirect
   epoch                           0
   both stacks                     empty, pointer 0
   update queue                    empty
   BTB, stack and                  1
   conditional-branch enables
   tail-call disable               0
   invalidation walk               started
   ``redirect_ready``,             set at the edge at which ``rst_n`` is first
   ``update_ready``,               sampled high, so the first transfer can come
   ``retire_ready``                at the next edge
   ==============================  ================================================

The block has one clock domain, so a reset of that domain resets the whole
block.

8 Requests that meet
====================

The outcome of every case in which requests meet on one address or resource
is given below.

.. table:: Meeting requests

   ================================================  ==================================================
   Case                                              Outcome
   ================================================  ==================================================
   lookup and update read or write one bank          the lookup uses the bank; the update waits
   lookup and update on one set                      a lookup reading before the update's write sees
                                                     the old row, after it the new row
   two updates on one set                            queue order; the second reads after the first
                                                     writes
   update and configuration packet                   queue order
   invalidation walk and lookups                     lookups miss while the walk runs
   invalidation walk and queued updates              updates behind the packet wait for the walk
   redirect and lookup start in one cycle            the redirect wins; the lookup is discarded
   redirect and retire accepted at one edge          the retire is applied first (section 5.3)
   retire and redirect naming one block              the retire applies the action; the redirect
                                                     does not apply it again
   redirect naming the oldest block                  full load from the retire-side stack
   redirect naming the youngest block                no ID freed with keep 1; if all 32 IDs are in
                                                     flight, the lookup waits for a retire
   redirect with no block in flight                  full load; no ID freed
   redirect while fetch is stalled                   old-epoch prediction stays valid; next redirect
                                                     waits until it has left
   second redirect within two cycles                 held off by ``redirect_ready``
   push onto a full stack                            the oldest entry is overwritten
   pop of an empty stack                             no change; a return predicts the slot target
   33rd block with retires held off                  not started until an ID is freed
   update faster than the engine                     ``update_ready`` low while the queue is full
   ================================================  ==================================================
