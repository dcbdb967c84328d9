Models of miss handling and the sub-bank pipeline
=================================================

Two Murphi models check the ordering and replay rules of the slice before the
sub-bank RTL is frozen. The message model follows requests, responses, memory
commands, writebacks and fills between the mesh, the slice and the memory agent.
The pipeline model follows one sub-bank cycle by cycle, with its tag and RRPV
words, miss registers, fill and victim buffers, data port and out queue. Both
are kept at the smallest size at which requests collide, and both check
ownership, data, order and deadlock.

The models are in ``formal/`` and run outside CI with ``make model`` (or
``make -f formal/model.mk model`` from the top of the tree). The checker is
Rumur, from the Debian package ``rumur``, which the target installs when it is
missing. Its C output is compiled with ``cc -O2 -mcx16`` and run in
``build/work_formal``. A run that takes longer than five minutes fails, and so
does any error, failed property or deadlock.

Results
-------

The figures below are from ``make -f formal/model.mk model`` on the 15-core
development machine, with every design rule in place.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``slc_messages``
     - 899,969
     - 3,288,012
     - 15 s
     - no error, liveness proved
   * - ``slc_pipeline``
     - 3,943,988
     - 12,645,021
     - 67 s
     - no error, liveness proved

Both models use symmetry reduction over lines and request numbers. Without
it, the message model had 10.6 million states (115 s), and the pipeline model
had 43.6 million states and did not finish its liveness check within four
minutes. With no bound on the number of requests, the pipeline model passed
564 million states before it ran out of memory, which is why a run now has
three requests.

Each rule found by the models has a constant near the top of its model file.
Setting that constant to ``false`` and running ``make model`` again replays the
counterexample listed under `Counterexamples and rules`_.

Message model
-------------

``formal/slc_messages.m`` has two lines that map to one set of one way in one
sub-bank, so every miss evicts the other line. The mesh sends reads and writes
against its request credits, and the slice answers through the out path against
the response credits. A miss takes a miss register and the victim buffer entry
paired with it, and sends a read command. The fill goes to its reserved fill
buffer, is installed ahead of any waiting request, answers the request held in
the miss register, and moves a dirty victim to the victim entry. The victim
entry later sends its writeback on the out path. At the top, a writeback is
split into a command on ``mem_cmd`` and data on ``mem_wb``. The memory agent
queues commands, keeps the order of commands to one line (including a
writeback whose data has not arrived yet), returns fills in the order of its
read commands, and may reorder commands to different lines.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines, sets, ways
     - 2, 1, 1
   * - data values per line
     - 3
   * - requests outstanding at the mesh
     - 3
   * - request credits, response credits
     - 2, 1
   * - intake queue, out queue
     - 2, 2
   * - miss registers (each with a victim entry)
     - 2
   * - memory command queue, ``mem_wb`` data registers
     - 2, 1 at the top and 1 at the memory

A write stores the line's previous value plus one, modulo three, so every read
has exactly one correct answer and a stale one differs from it. The mesh side
keeps, for every line, the requests in arrival order and the value each read
must return.

The properties are:

- Ownership. Each line has at most one dirty copy among the way, the victim
  entries, the out queue and the writebacks not yet applied by memory.
- Data. Every read returns the value left by the writes that arrived before it.
- Order. Responses to one line come in arrival order, and every response
  matches an outstanding request.
- Unexpected messages. A fill with no read command, a fill for a miss register
  that is not waiting, a second read command of a line, a fill of a line that is
  present, and a credit beyond the count are all errors.
- Deadlock. A state with no enabled rule is an error, and the liveness property
  says that from every reachable state some continuation answers every
  outstanding request. Rumur checks liveness in this form (a good state stays
  reachable), without fairness.

Pipeline model
--------------

``formal/slc_pipeline.m`` has three lines that map to one set of two ways, so
every lookup collides with the op of the previous slot. The sub-bank issues on
two-cycle slots. In the first cycle of a slot the issued op reads the tag and
RRPV words, and the op of the previous slot computes its result. In the second
cycle the previous op writes its pending tag and RRPV words, and the issued op
checks its word. It takes the pending word instead of the array word when the
previous op writes one. These are the only bypass and the only same-set stall
in the model:

- Fills and partial writes take two slots, and nothing issues in the second.
- A request waits at the head of the intake while its line has a miss register,
  while its line sits in a victim entry that has not sent its writeback, and
  while no miss register with a free victim entry is left.
- A fill issues ahead of requests, and a replay ahead of both.
- An op issues only when the out queue has room for its one message.

The data port is modelled cycle by cycle. A read hit reads in its third cycle
and a full write writes then. A partial write and a fill read then and write
two cycles later (the merged line, or the fill with any write merged in). Two
data accesses in one cycle are an error. A miss register is freed in the cycle
in which its fill's tag write is made.

A read may see a single tag check error. The lookup is then cancelled, the
corrected word is written back in the second cycle of the next slot, and the
request replays in the first cycle of that slot (so it takes the corrected word
by forwarding).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines, sets, ways
     - 3, 1, 2
   * - bytes per line, values per byte
     - 2 (one check word), 2
   * - RRPV range, near, distant
     - 0 to 3, 2, 3
   * - requests in one run, outstanding
     - 3, 3
   * - intake queue, out queue
     - 2, 2
   * - miss registers (each with a fill buffer and a victim entry)
     - 2

A run starts from any content of the set: each way invalid or holding any line,
clean or dirty, with any RRPV. A dirty line holds ones and memory holds zeros.
Three requests then arrive at any cycles, fills come back at any time after
their read command has left the out queue, and the out queue drains at any
rate. The LFSR draws (near or distant on a fill, promote or not on a hit) are
free choices.

The properties are:

- Serial reference. Every op is also applied at once to a reference copy of the
  set, in issue order, when the pipeline computes its result. Whenever the
  pipeline is empty, the tag word, dirty bits, RRPVs and the bytes of every
  valid way equal the reference.
- Data and order. Every read returns the bytes left by the writes that arrived
  before it, and responses to one line come in arrival order.
- Ownership. A line is never both in the set (as the next lookup sees it) and
  in a victim entry.
- Unexpected events. A second miss on one line, a miss with no free miss
  register, a data port conflict, a fill for a register that is not waiting,
  and a fill of a line that is present are all errors.
- Deadlock. The same liveness property as in the message model. The clock
  always ticks, so a state with no enabled rule cannot occur here and the
  liveness property carries the check.

Decisions
---------

The documents leave these points open, and the models fix them as follows. The
RTL must follow them or the models must be changed first.

- The intake serves its requests in order. A waiting request also holds back
  the requests behind it, but never a fill.
- Each miss register has its own victim entry, reserved when the miss is taken.
  A request waits for a free pair even when it would hit, as the interface
  specification says.
- A write that misses is answered when its fill is installed, with the write
  merged into the fill.
- A two-slot op leaves the whole next slot of its sub-bank empty, not just its
  data group.
- A replay goes first in its next slot, ahead of a waiting fill.
- A victim entry sends its writeback into the out queue only into room that no
  issued op has reserved.

Counterexamples and rules
-------------------------

Each entry gives the trace in short form, the rule that fixed it, and the
directed test that the testbench should hold. Lines are A, B and C, all in one
set of one sub-bank.

Fills behind requests (message model, ``FILL_BUFFERS``)
   With fills entering the intake queue like requests, the trace was: read B
   misses, write A misses, a second read of B waits at the head of the intake
   for B's miss, B's fill enters the intake behind it, and A's fill finds the
   intake full. Nothing can move (deadlock, 15 rules from reset).
   Rule: a fill goes straight to the fill buffer reserved with its read command,
   needs no command credit, and never waits behind a request.
   Test (``pressure``): miss on one line, then send requests to that line until
   the bank's command slots are full, with ``mem_fill_valid`` held back and then
   released. Every request must be answered.

Second read command of a line (message model, ``WAIT_ON_MISS``)
   Without the wait on an outstanding miss, two reads of B both missed and sent
   two read commands of B (11 rules).
   Rule: a request waits while its line has a miss register.
   Test (``collide``): two reads of one absent line in consecutive cycles. The
   testbench must see one read command of that line and two responses in order.

Re-read of an evicted dirty line (message model, ``WAIT_ON_VICTIM``)
   Without the wait on the victim buffer, the trace was: B is written and is
   dirty in the way, a read of A misses and its fill moves B to a victim entry,
   a write of B misses before that entry has sent its writeback, and B's fill
   installs B dirty. Two dirty copies of B exist, and the later writeback would
   overwrite the newer data in memory (33 rules).
   Rule: a request waits while its line sits in a victim entry that has not sent
   its writeback.
   Test (``collide``): write line A, fill the set with eight other lines of the
   same set (with ``POLICY`` set so that every line is inserted distant, the
   victim is the lowest way), read A in the cycle after the miss that evicts
   it, and hold ``mem_wb_ready`` low for a while. The read must return the
   written data, and ``mem_cmd`` must show A's writeback before A's read.

Memory agent order (message model, ``MEMORY_LINE_ORDER``)
   With a memory agent that may serve a read ahead of an older writeback of the
   same line whose data has not arrived, a read of B returned the value from
   before B's writeback (43 rules).
   Rule: the memory agent keeps the order of commands to one line, including a
   writeback whose data is still waiting on ``mem_wb``. This is the interface
   specification's rule for the agent. The testbench's memory agent must keep
   it, and assert that it never answers a read of a line while an older
   writeback of that line waits for data.
   Test (``collide``): the same sequence as the re-read test above, with
   ``mem_wb_ready`` held low until after the read command has been accepted.

Lost promotion (pipeline model, ``FORWARD_PENDING``)
   Without forwarding, the trace was: A is clean in way 0 at RRPV 2, a read of
   A promotes it to 0, and a write of A in the next slot reads the old word and
   writes it back dirty at RRPV 2. The promotion is lost and the set differs
   from the serial reference.
   Rule: a lookup in the slot after a same-set op takes that op's pending tag
   and RRPV words.
   Test (``collide``): a read hit and a write hit of one line in consecutive
   slots of one sub-bank, then the fill, write and victim-read cases of the
   interface specification. The hit bits of later requests must match the
   reference model, and the written line must be written back when evicted.

Partial write against the next read (pipeline model, ``TWO_SLOT_OPS``)
   With partial writes taking one slot, a partial write of A (dirty) reads the
   line in its third cycle and writes the merged line two cycles later, and a
   read of A in the next slot reaches the data port in that same cycle (data
   port conflict).
   Rule: fills and partial writes take two slots, and nothing issues in the
   second.
   Test (``collide``): a partial write and a read of the same line in
   consecutive cycles, and a fill followed at once by a read of another line
   of the same set. The read must return the merged bytes.

Miss allocated in the cycle of the next issue (pipeline model, ``MISS_CHECK_SEES_ALLOCATION``)
   When the issue check looked only at the miss registers as registered, two
   reads of absent line B in consecutive slots both missed. The first read takes
   its miss register in the first cycle of the next slot, which is the cycle in
   which the second read is checked, so the second read missed again and took a
   second miss register for B.
   Rule: the issue check of a request also sees the miss register and victim
   entry being taken in the same cycle, both for the same-line wait and for the
   count of free registers.
   Test (``collide``): two requests to one absent line in consecutive cycles to
   one sub-bank (read then read, and write then read). The testbench must see
   one read command of that line.

Corrected word over a forwarded word (pipeline model, ``REPLAY_WRITES_FORWARDED``)
   When a cancelled lookup wrote back the corrected array word, the trace was:
   A is clean in way 0, a write of A sets its dirty bit, and a read of C in the
   next slot takes the forwarded word but sees a check error in the array word.
   Its corrected array word, without the dirty bit, is written over the write's
   word, and A's dirty bit is lost.
   Rule: when the lookup took the forwarded word, the word written back after a
   check error is the forwarded word.
   Test (``ecc``): with A and B clean in two ways of one set, arm a tag error,
   then send three requests to that set in consecutive slots of one sub-bank: a
   write of A (its tag write takes the error), a write of B, and a read of C. ``ECC_CORRECTED``
   must count one, and A and B must both be written back when evicted.

Early free of a miss register (pipeline model, ``FREE_MISS_AT_TAG_WRITE``)
   Freeing the miss register one cycle before the fill's tag write gave no
   error (3,720,466 states). Fills take two slots and go ahead of requests, so
   no lookup issues between the fill's result and its tag write. The model
   keeps the rule of the slice architecture (section Read hit pipeline), and
   the RTL should keep it too, so that it does not depend on the two-slot fill.

What the models leave out
-------------------------

The message model leaves out:

- the pipeline timing of a lookup, which is one atomic step, and the two-slot
  ops, replays and tag errors
- partial writes (a write replaces the whole value), data errors and poison
- RRPV, classes, the policy and the shadow monitor
- more than one set, way, sub-bank or bank, so the egress merge of four banks
  and the memory interface's arbitration between banks are not covered
- credit pulses in flight (a credit is returned in the step that frees it)
- reset, the sweep and BIST
- fairness, since liveness is checked as "some continuation answers every
  request"

The pipeline model leaves out:

- more than one set, so traffic to different sets and the forwarding compare
  on the set index are not covered
- four ways in a tag word and eight in a set (two ways here), and RRPV values
  above 3
- the two halves of a line, which are one data access of two cycles here
- the mesh credits, the top and the memory agent, which is a list of read
  commands in order that takes its data when the command leaves the out queue
- tag check errors on fills and writes, uncorrectable and stored tag errors
  (an error here is seen by one read and is not kept in the array), data
  errors and poison
- more than three requests in one run, and states that need more than three
  requests after the starting content of the set
- classes, occupancy counters, the LFSR itself, the sweep and BIST
- fairness, as above
