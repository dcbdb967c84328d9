Sangju-SLC slice specification
==============================

The Sangju-SLC slice is one of the 64 slices of the 16 MB system cache on the
server mesh. A slice holds 256 KB of 64-byte lines, 8 ways to a set, and shares
that capacity among 16 capacity classes. Requests come in from the mesh stop on
the north edge, misses and writebacks go out to the memory-side agent on the
south edge, and the registers are reached over AXI4-Lite on the west edge, next
to the test pins.

The slice is built as a top (``slc_slice``) and four copies of one hardened
bank partition (``slc_bank``). Each bank holds two sub-banks, and a sub-bank
holds 64 sets of 8 ways with its own tag, replacement and data arrays. The top
holds the mesh and memory edges, the register block, the policy controller, the
shadow monitor and the test clock generator.

Everything seen at the ports and registers is fixed in the interface
specification, and the unit boundaries, bank pins and wrappers in Units and
their interfaces. This document explains how the design meets them and where
its sizes and margins come from.

Sizes and rates
---------------

256 KB in 64-byte lines is 4,096 lines, and at 8 ways that is 512 sets. Four
banks of two sub-banks give eight sub-banks of 64 sets each. The sizing
parameter ``SUB_BANKS`` may also be 1 (set for the whole design by the macro
``SLC_SUB_BANKS``), which leaves one sub-bank per bank, 256 sets and 128 KB.

The ports carry one 64-byte line per core cycle in each direction, which is
71 GB/s at 1.11 GHz. A sub-bank works in fixed two-cycle slots and delivers at
most one line per slot, so eight sub-banks can deliver four lines per cycle. The
arrays therefore run at a quarter of their slot rate when the ports are full,
and that margin absorbs fills, partial writes (which take two slots), replays
and uneven spreading over the sub-banks. With ``SUB_BANKS`` at 1 the arrays can
still deliver two lines per cycle, so the port rate holds.

Traffic that stays in one bank is limited by the bank. A sub-bank starts a
lookup in every slot while it has requests, so read hits to the lines of one
sub-bank come back at one line every two cycles. The two sub-banks of a bank run
their slots a cycle apart, and with work for both a bank takes about one command
per cycle, which is what its out register carries. How close it comes depends on
how evenly the requests alternate between the two sub-banks, because each takes
a command only every other cycle and the request buffer can reorder only the
requests that it holds. The table gives the rates that verification checks,
measured at the north pins with a request in every cycle that holds a request
credit and each response credit returned in the cycle after its response.

.. list-table::
   :header-rows: 1

   * - read hits
     - lines per cycle
   * - to 32 lines of one sub-bank, in random order
     - at least 0.49
   * - to 64 lines of one bank, 32 in each sub-bank, every line once in each
       round of 64 requests, in random order
     - at least 0.95
   * - to the same 64 lines, each request to a line drawn at random
     - at least 0.85 (about 0.9)
   * - to the lines of one bank with ``SUB_BANKS`` at 1
     - at least 0.49

With lines drawn at random, runs of requests to one sub-bank that are longer
than the request buffer can reorder leave the other sub-bank idle, and a request
to the line one slot ahead waits a slot (see Slots and same-set hazards).

The throughput goal is at least 970 lines per 1,000 cycles with read hits spread
over all banks. The 3% we give away covers the cycles in which a bank's out path
carries a read command or a writeback instead of a response.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - module
     - contents
   * - top
     - ``u_ingress``
     - ``slc_ingress``
     - north input registers, 12-entry request buffer with a head per bank,
       bank hash, per-bank dispatch and command credits, request credit return
   * - top
     - ``u_egress``
     - ``slc_egress``
     - per-bank two-entry skid buffers, the row stages, the 2:1 row select, the
       north output registers and the response credit count
   * - top
     - ``u_mem_if``
     - ``slc_mem_if``
     - command and writeback arbitration, ``mem_`` output registers, fill intake
       and in-order fill routing
   * - top
     - ``u_control``
     - ``slc_control``
     - AXI4-Lite front end, registers, policy controller, shadow monitor with
       the top's three SRAMs, the top's BIST sequencer
   * - top
     - ``u_test_clock``
     - ``slc_test_clock``
     - test clock generator with the five group clock gates
   * - top
     - ``u_reset``
     - ``slc_reset``
     - reset synchronizers and the reset register towards the banks
   * - top
     - ``u_clock_mux_*``
     - ``slc_clock_mux``
     - one group clock mux per bank, and one each for the top's core and AXI
       trees
   * - bank
     - ``u_intake``
     - ``slc_bank_intake``
     - 4-entry command queue, sub-bank select, command credits
   * - bank
     - ``u_subbank0``, ``u_subbank1``
     - ``slc_subbank``
     - tag pipeline, RRPV, miss registers with fill and victim buffers, data
       array control, class counters, LFSR
   * - bank
     - ``u_out``
     - ``slc_bank_out``
     - round-robin output arbiter and the bank out register
   * - bank
     - ``u_bist``
     - ``slc_bank_bist``
     - march C- controller for the bank's 30 macros

We plan for 60,000 cells in each bank and 38,000 at the top, 278,000 in
all. These are estimates until the first synthesis counts them.

Address mapping
---------------

The physical address has 52 bits, so a line address (``line``) has 46. The
mesh spreads lines over the 64 slices by a hash in which ``line[5:0]`` enters
linearly by exclusive-or. A slice therefore sees every value of
``u = line[45:6]`` exactly once, and ``line[5:0]`` is a function of ``u``. We
index only from ``u`` and keep ``line[5:0]`` in the tag, so the slice never
needs its own number and works with any hash of that kind.

An earlier mapping took the set from ``line[8:3]``. Under slice interleaving a
slice sees only the lines whose low bits hash to it, so that mapping would have
used as little as one eighth of the sets.

The set index is ``u[8:3]``. A three-bit fold
``f = u[2:0] ^ u[5:3] ^ u[8:6] ^ u[11:9]`` picks the bank (``f[2:1]``) and the
sub-bank (``f[0]``). The fold spreads strided streams over the banks, because a
stride that keeps ``u[2:0]`` fixed still changes the higher groups. The stored
tag is ``{line[45:15], line[5:0], f[0]}``, 38 bits. For a writeback the sub-bank
rebuilds ``u[2:0] = f ^ u[5:3] ^ u[8:6] ^ u[11:9]`` from the set, the tag and
the fold. A bank does not know its number, so it rebuilds with ``f[2:1]`` at
zero, and the top puts the bank number into ``line[8:7]`` by exclusive-or.

Keeping ``f[0]`` in the tag costs one bit with ``SUB_BANKS`` at 2. With
``SUB_BANKS`` at 1 it is what tells apart two lines that differ only in that
fold bit, which would otherwise share bank, set and tag.

As an example, take ``u = 0x2C5B3`` in a slice whose hash gives
``line[5:0] = 0x30``, so ``line = 0xB16CF0``. Then ``u[2:0] = 3``,
``u[5:3] = 6``, ``u[8:6] = 6`` and ``u[11:9] = 2``. The set is
``u[8:3] = 54``, the fold is ``3 ^ 6 ^ 6 ^ 2 = 1``, so the line lives in bank 0,
sub-bank 1, set 54. It is not a sampled set, because ``u[5:3]`` is not zero.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - per sub-bank
     - at the top
     - in all
   * - tags, ways 0 to 3 and 4 to 7
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - 2 (shadow stacks)
     - 18
   * - RRPV, 8 ways x 3 bits per set
     - ``fakeregfile_64x64``, two-port
     - 8.36 x 28.00
     - 1
     -
     - 8
   * - data, 128 bits of a half-line
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     -
     - 64
   * - data check bits, 4 x 8 per half-line
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 4
     -
     - 32
   * - shadow hit counters
     - ``fakeregfile_128x64``, two-port
     - 8.36 x 33.60
     -
     - 1
     - 1

That is 123 macros, 30 in each bank and 3 at the top. A bank's macros cover
4 x 33.25 x 46.80 + 2 x 8.36 x 28.00 + 16 x 16.72 x 84.00 + 8 x 8.36 x 42.00 =
31,973 um2.

The capacities check out as follows. A sub-bank's data is 64 sets x 8 ways x
512 bits = 262,144 bits, which is exactly eight 256x128. The check bits add 8
per 64-bit word, 32,768 bits or four 256x32. The tags take one 64-bit word per
way, 64 x 8 x 64 bits = two 64x256. The RRPVs use 24 of the 64 bits in each
row of the 64x64.

A tag word holds a SEC-DED code word in bits 50:0 over 44 data bits (38-bit
tag, valid, dirty and a 4-bit class) with 7 check bits, and bits 63:51 are
zero. The all-zero word is a valid code word for an invalid way, which is what
the sweep writes. The 64x256 has no write mask, so every tag update rewrites
the whole four-way word.

The data array has four groups, picked by way bits 2:1. A group is two 256x128
side by side (``u_data_g<G>_h0`` and ``_h1``, the low and high 128 bits of a
256-bit half-line) and one 256x32 (``u_check_g<G>``) with the four 8-bit check
fields of that half. The word address is ``{set, way[0], half}``. The two halves
of a line are consecutive words of one group and are read in consecutive
cycles.

The SRAM models have only a typical timing view. Their clock-to-data time is
218 ps typical and 240 ps with the 10% derate that sign-off applies to a
typical-only view, and every figure that rests on them is an estimate. Each
macro is reached only through its wrapper, which also holds its BIST collar. The
kit's Verilog for these macros cannot run a march test (some OR writes into the
array, the 64x256 is an empty box and the register files are modelled
single-port), so simulation uses the project's own behavioural models.

Read hit pipeline
-----------------

Cycle 0 is the cycle in which the request is at the north pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - 0
     - top, north edge
     - request at the pins, captured into the ingress registers
   * - 1
     - top
     - hash, request buffer (bypassed when nothing older waits for the bank),
       dispatch register loaded
   * - 2
     - spine, bank edge
     - spine crossing, bank command register loaded
   * - 3
     - sub-bank
     - tag and RRPV addresses to the SRAMs, in the first cycle of a slot
   * - 4
     - sub-bank
     - tag words out, check bits and the raw 8-way compare
   * - 5
     - sub-bank
     - hit way, victim, RRPV update, data address
   * - 6
     - sub-bank
     - first half out of the data SRAMs
   * - 7
     - sub-bank
     - first half corrected, second half out
   * - 8
     - bank
     - second half corrected, the line in the bank out register
   * - 9
     - spine
     - row register, level with the bank row
   * - 10
     - top, north edge
     - 2:1 select of the two rows into the egress register
   * - 11
     - north pins
     - ``mesh_rsp_valid`` high

The slot phase of a sub-bank runs freely from reset, and the second sub-bank of
a bank runs a cycle behind the first. When cycle 3 falls on the second cycle of
a slot, the tag read waits one cycle and every later step moves by one, so a
lone hit answers in cycle 11 or 12 depending on its arrival phase.
An earlier budget counted 11 cycles and one spare stage, because it left out
this wait. With the wait, the worst case is exactly the limit of 12, so no stage
may be added anywhere on this path, and a stage that must be added has to
remove another.

The tight cycles are cycle 1 (the 12:1 buffer select on 672 bits and the hash),
cycle 2 (up to about 400 um of spine from a dispatch register to the south
banks), and cycles 4 and 6, which start with the 240 ps SRAM clock-to-data time
and so leave about 600 ps for logic and wire at the slow corner.

Slots and same-set hazards
--------------------------

A sub-bank works in fixed two-cycle slots. Tag and RRPV reads take the first
cycle of a slot and their writes the second. The only same-set hazard left is
therefore a lookup in the very next slot, which would read the arrays one cycle
before the previous slot's write lands. That lookup takes the pending tag word
and RRPV word by forwarding instead.

Without the slots the 64x256's missing write mask loses updates. For example, a
fill picks way 1 of a set, and a write to way 2 of the same set two cycles later
writes back the four-way word it read before the fill landed, so way 1 loses its
new tag. The slots and the forwarding make such pairs behave as if served one
after the other.

Fills and partial writes hold their data group for four cycles. A fill with a
dirty victim reads the victim's two halves and then writes the fill's two
halves, and a partial write reads, merges the enabled bytes, re-encodes and
writes. Both take two slots, which is known when they start, and a read of the
same line waits for the merged write. A miss register is freed only once its
fill's tag write is visible to lookups.

The pipeline model (see the models document) added two rules. A request's
same-line check must also see a miss register taken in the same cycle, because
otherwise two reads of one absent line in consecutive slots both miss and send
two read commands. A request to the same line as the one a slot ahead therefore
waits one slot. And a lookup cancelled by a tag check error writes back the
corrected word that it looked at, which is the forwarded word when it took one,
so that the previous slot's write (a dirty bit, say) is not undone.

Misses, fills and writebacks
----------------------------

Each sub-bank has four miss registers. Each comes with a fill buffer entry
(512 bits, a 64-bit byte mask and the fill's poison mark) and a victim buffer
entry (512 bits, line, class and poison), reserved together when the miss is
taken. A write miss merges its bytes into the fill buffer entry at once, and
the fill later supplies only the bytes not written. Full-line writes also fetch
the line, as every miss sends one read command.

A fill is always accepted into the entry reserved for it, and it is installed
ahead of any waiting request of its sub-bank. The victim is chosen only when the
fill arrives. It is the lowest numbered invalid way, or else the lowest numbered
way with RRPV 7 after the aging pass. A dirty victim is read into its victim
buffer entry and leaves as a writeback on the out path. Because the buffer was
reserved with the miss, a fill never waits for the out path or for either edge.
This is what keeps the slice free of deadlock when the miss registers are all
busy and memory applies back-pressure.

A request waits at the head of its sub-bank's queue while:

- its line has an outstanding miss,
- its line sits in a victim buffer entry whose writeback has not yet left the
  sub-bank, or
- no miss register and victim buffer entry of its sub-bank are free.

A waiting request blocks the later requests of its own sub-bank, but never a
fill and never the other sub-bank.

The second rule closes a hazard that an earlier version had. A dirty line is
evicted into a victim buffer, and a read of the same line misses and sends its
read command. If that command reaches memory before the writeback, memory
returns the old data. Now the read waits until the writeback has left the
sub-bank, and from there on the order holds all the way out. Each sub-bank and
each bank keep their out items in order, the top keeps each bank's order to
``mem_cmd`` and sends a writeback's data on ``mem_wb`` in the order of the
commands, and the memory agent keeps the order of commands to one line,
including a writeback whose data is still waiting on ``mem_wb``.

Memory returns fills in the order of its read commands. The memory interface
keeps a queue of ``{bank, sub-bank, miss register}`` for every read command
sent, 32 deep (4 banks x 2 sub-banks x 4 registers), and sends each fill to its
bank on that bank's command data wires with ``fill_valid``, ``fill_id`` and the
fill's poison mark (``fill_poison``). A fill takes priority over a command to
the same bank in that cycle and needs no credit. ``mem_fill_ready`` is high
whenever the slice is out of reset and its sweep has ended, because every fill
has its buffer reserved.

Credits and buffers
-------------------

.. list-table::
   :header-rows: 1

   * - buffer
     - depth
     - credit loop
   * - request buffer (top)
     - 12 requests with their data and byte enables
     - mesh request credits, returned as requests leave towards a bank
   * - bank command queue
     - 4 commands
     - the top's command credit count per bank, reset to 4
   * - sub-bank out queue
     - 3 responses
     - none needed, a sub-bank issues a request only into room that it
       reserves
   * - bank out skid buffer (top)
     - 2 transfers per bank
     - registered ``out_ready``, so each bank can send every cycle
   * - mesh stop response buffer (outside)
     - 8 responses
     - the slice's response credit count, reset to 8
   * - fill order queue (top)
     - 32 read commands
     - none needed, bounded by the 32 miss registers

The request buffer alone is 12 x (96 + 512 + 64) = 8,064 flops. A request leaves
it when it is loaded into a dispatch register. Each bank has a head, the oldest
request for the sub-bank that it did not send to last, or else its oldest
request. Dispatch takes the oldest head of the banks that hold a credit, so one
full bank does not stop requests to the others. With 12 credits the mesh can
keep sending one request per cycle as long as each credit comes back within 12
cycles of the request that spent it, of which the slice takes about 3. The
throughput run is what confirms the depth.

A command credit goes round in four cycles. A sub-bank takes a command in cycle
0, the bank sends the credit pulse in cycle 1, and the request buffer uses the
pulse in the cycle it arrives to pick the bank's next request. The pick,
dispatch and bank edge registers bring that request to the bank in cycle 4, the
first cycle of the sub-bank's next slot, so four credits carry one command per
cycle. The credit can return this early because the command's slot in the queue
is free from cycle 2.

Two choices keep both sub-banks of a bank busy on four credits. The sub-banks
run their slots a cycle apart, so they take commands and return credits in
alternate cycles, and the heads alternate between the sub-banks, so the request
picked with a sub-bank's credit is mostly one for that sub-bank and arrives in
its slot. In the same phase the sub-banks would return two credits in one cycle,
the bank's single credit pin would send the second a cycle later, and its
command would miss the slot. Without the alternation a run of requests for one
sub-bank fills the command queue while the other sub-bank waits.

A read hit reaches its sub-bank's out queue five cycles after its issue, so a
sub-bank that issues in every slot has two responses on their way when it issues
the next one. It issues only while its queue has room for all of them even if
the bank stops taking responses, which takes three entries. An entry that leaves
the queue in the issue cycle counts as free. Its grant comes from bank
registers, so this does not lengthen the issue path.

Errors
------

Tags carry a SEC-DED code on each way's word, and data a (72,64) code on each
64-bit word.

Any tag check error in the looked-up set cancels the lookup. The corrected words
are written back in the slot's write cycle and the request replays in its next
slot. Without this, a single error in the hit way's tag makes the raw compare
miss, the request fetches the line again, and the set ends up holding it twice.
A way whose tag is uncorrectable is written back invalid and never hits, and its
data is lost. Its class field cannot be trusted, so the class counters are left
as they are, and the lost line stays counted in its class until the next sweep.

A read with a single data error returns corrected data and flags it. The array
is not rewritten, so the next read corrects it again. A read of a line with an
uncorrectable word returns the stored bits with the error flag. A partial write
into an uncorrectable word keeps the word uncorrectable, so merging new bytes
cannot launder bad data, and an evicted dirty line with an uncorrectable word
leaves with the poison bit set. A full-line write replaces the word with good
data.

When a line that left with the poison bit is fetched again, memory returns it
with its poison mark (``mem_fill_poison``). Such a fill is installed with two
check bits of every word flipped, as a merge into an uncorrectable word is, so
the line is flagged on every later read and leaves with the poison bit again
when it is evicted dirty. The read miss that the fill serves is answered with
the error flag but not counted as an uncorrectable event, because the slice
decoded nothing. Every later read of the line counts once, like a read of any
line with an uncorrectable word. A partial write miss merges its bytes into the
uncorrectable words, and a full-line write miss keeps none of the fill's bytes
and installs good data.

Each sub-bank reports corrected and uncorrectable events as one-cycle pulses,
and the register block counts them. Error injection arms a bank to flip bit 0,
and bit 1 for a double error, of the next tag code word or first data word that
it writes for a request or a fill. One arming plants one error. The two
sub-banks write in the same phase of their slots, so when both write in one
cycle, sub-bank 0 takes the error and sub-bank 1 is disarmed for that cycle.
The outcomes are listed in the interface specification, section Errors.

Replacement and the policy controller
-------------------------------------

Replacement is RRIP with a 3-bit value per way, kept in the two-port 64x64 so
that the read of one slot and the write of another never collide. Inserting near
means RRPV 2 and distant means 7, and a hit either promotes the way to 0 or
leaves it. The aging pass raises all RRPVs of a set by the same amount until the
largest is 7, in the same slot as the victim choice.

Each sub-bank runs its own 16-bit LFSR (``x^16 + x^14 + x^13 + x^11 + 1``),
started from the sub-bank's ``SEED`` and stepped every cycle, and draws its low
8 bits against the class's probability at each insertion and each hit. The
probability table (16 classes x two 8-bit values) sits in the bank and is sent
to both sub-banks as one 256-bit bus.

Once every 4,096 cycles the policy controller walks the 16 classes. For each it
sets ``occ_class``, waits for the eight sub-bank counts (at most 4 cycles),
adds them, computes the two probabilities and sends them to all banks in one
cycle. A class takes about 6 cycles, so an update takes about 100 and requests
are served throughout it. The formula, the registers it reads and the order
against a register write are in the interface specification, section
Replacement and capacity sharing.

As an example, with the reset values (``INSERT_BASE`` 128, ``GAIN`` 3) a class
with a target of 256 lines that holds 512 gets ``e = -256``, ``d = -32`` and
``P_insert = 96``, so about 38% of its new lines go in near instead of 50%.

The class counters are 10 bits per class in each sub-bank, enough for the 512
lines that a sub-bank holds. A counter goes up when a line of that class is
installed and down when a valid line of that class is evicted, and the sweep
clears it.

Shadow monitor
--------------

The monitor samples the 64 sets whose set index bits 2:0 are zero, 8 in every
sub-bank, and keeps a 32-entry recency stack of partial tags for each. A stack
row is addressed by ``{f[2:1], f[0], set[5:3]}``. Positions 0 to 15 sit in
``u_shadow_stack0`` and 16 to 31 in ``u_shadow_stack1``, each a 16-bit field of
valid and a 15-bit partial tag (``line[29:15] ^ line[44:30]``). The hit counters
sit in ``u_shadow_hits``, one word of four 16-bit counters per class and
position group (word address ``{class, position[4:2]}``).

The monitor sees each request as it leaves the request buffer. It takes one
sampled request every four cycles. In that time it reads both stack rows, finds
the match, shifts the younger entries down by one and writes both rows back, and
then reads, increments and writes the counter word. At one request per cycle,
one request in eight goes to a sampled set, so the monitor runs at half its rate
on average and a four-entry queue absorbs bursts. A sampled request that finds
the queue full is counted as dropped.

A partial tag has 15 bits, so an access can hit on a different line with the
same partial tag. With 32 entries per stack this happens on about
32 / 32,768 = 0.1% of lookups, which is small against the counts that a miss
curve is built from.

Registers and the AXI front end
-------------------------------

The AXI4-Lite front end runs on ``axi_clk`` and the register storage in the core
domain. ``axi_clk`` is made outside from the core clock at 1:2 with rising edges
aligned, so the paths between the two are timed as synchronous and carry no
synchronizer. The front end passes each transaction to the core side through a
level handshake registered at both ends, which gives every crossing path at
least one full core cycle. The register map is in the interface specification,
section Register port. The read mux over about 200 registers is pipelined, so a
read may take a few core cycles.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and are synchronized by two
flops each in their own domain. Every reset inside the slice is then
synchronous, because the kit's scan flops have no reset pin. The core reset
reaches the banks through a register at the top and another at the bank edge.

After a core reset every sub-bank sweeps its 64 sets, writing invalid tag words
with good check bits and RRPV 7 and clearing the class counters, and the shadow
monitor clears its 64 stack rows and 128 counter words. The slice releases its
12 request credits once all sweeps have ended, which takes about 130 cycles and
at most 200. The behaviour of each reset alone is in the interface
specification, section Resets, and the reset tree in Clocks, resets and test
clocking.

Test and BIST
-------------

The design is full scan with clock gating. The scan groups are the four banks
and the top, and every chain stays inside its group, so no chain crosses the
staggered shift edges. Bank chains start and end at bank pins. A top chain that
passes between the core tree and the AXI tree gets a lockup latch (``DLLx1``,
open while the launching clock is low). Clock gates are forced open by the scan
enable in shift. The test clock generator, the shift timing and the tester's
rules are described in Clocks, resets and test clocking.

The first synthesis of the bank gave 22,359 flops (the estimate below is
close), and the top's datapath and control about 23,600. With at most 1,000
flops a chain and about 10% spare, that makes 25 chains a bank and 26 at the
top, 126 chains and 252 scan pins, in place of the plan's 81. The chain check
in CI holds every chain to the limit. The three-entry out queues brought the
bank to 24,930 flops, 998 in its longest chain, so a bank now has room for
only 70 more flops within its 25 chains.

.. list-table::
   :header-rows: 1

   * - storage in one bank
     - flops (estimate)
   * - edge input registers
     - 707
   * - command queue, 4 x 672
     - 2,688
   * - bank out register
     - 579
   * - fill buffers, 2 x 4 x 576
     - 4,608
   * - victim buffers, 2 x 4 x 563
     - 4,504
   * - sub-bank out queues, 2 x 3 x 578
     - 3,468
   * - read data registers, 2 x (2 x 288 + 512)
     - 2,176
   * - write data held for the data write, 2 x 576
     - 1,152
   * - tag and RRPV pipeline, miss registers, class counters, policy table,
       BIST (estimate)
     - about 2,000
   * - total
     - about 21,900

At the top, the request buffer (12 x 651), the skid buffers (4 x 2 x 579), the
dispatch registers (4 x 677), the row and egress registers and the register
block come to about 23,000 flops.

Every SRAM gets a march C- test through its collar, with the elements
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Each bank runs
its own controller over its 30 macros and the top runs one over its three, all
at core speed and in parallel. Every controller walks addresses 0 to 255, and a
smaller macro acts only below its depth. The march takes 10 x 256 = 2,560
cycles, and with the invalidation sweep and the handshakes a run ends within
3,000 cycles of the start.

BIST clears every array, so a start is refused while the slice holds any
request, miss, fill, writeback or response. The idle check covers the ingress
register, and the hold on dispatch starts at the same edge that accepts the
start, so a request arriving in the cycle of the start reaches the ingress
register already held. The request pin itself stays off the start logic, which
keeps the north input paths short. Once a start is accepted, requests
that arrive are held in the request buffer until BIST and the following sweep
have ended. Credits keep flowing, so the mesh may fill the buffer. Without this
hold, a request that arrived during the march was dispatched into arrays under
test. A run ends with the invalidation sweep and cleared class counters, shadow
stacks and shadow counters, and the result names the lowest numbered failing
macro.

Model checking
--------------

The miss handling and the sub-bank pipeline are model-checked before the
sub-bank RTL is frozen, each in a small Murphi model run by ``make model``. The
message model covers the mesh, the slice and memory for two lines that collide
in a one-way set. The pipeline model covers one sub-bank cycle by cycle with its
tag, RRPV and miss tables and only the stalls and bypasses stated here. What
they check, what they leave out and each counterexample with its fix are
recorded with the models.
