Sangju-SLC slice interface
==========================

The slice (``slc_slice``) is one system-cache slice of 256 KB, 8-way, with
64-byte lines and 16 capacity classes. This document specifies everything that
can be seen at its ports and registers, so that a testbench can be written from
it alone. The numbers and rules below are given once and are binding.

All functional ports except the AXI4-Lite port are sampled and driven on the
rising edge of ``core_clk``. The AXI4-Lite port uses ``axi_clk``, which is
``core_clk`` divided by two with rising edges aligned.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.11 GHz (0.9009 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 555 MHz, rising edges aligned with ``core_clk``
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 750 MHz, asynchronous to the others
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI front-end reset, active low
   * - ``mesh_req_valid``
     - in
     - 1
     - core
     - a request is present (only while the mesh holds a request credit)
   * - ``mesh_req``
     - in
     - 96
     - core
     - request, see `Request format`_
   * - ``mesh_req_wdata``
     - in
     - 512
     - core
     - write data, byte ``i`` in bits ``8i+7:8i``, same cycle as the request
   * - ``mesh_req_wbe``
     - in
     - 64
     - core
     - byte enables of a write, bit ``i`` for byte ``i``, ignored in a read
   * - ``mesh_req_credit``
     - out
     - 1
     - core
     - one pulse returns one request credit
   * - ``mesh_rsp_valid``
     - out
     - 1
     - core
     - a response is present (only while the slice holds a response credit)
   * - ``mesh_rsp_hdr``
     - out
     - 32
     - core
     - response header, see `Response format`_
   * - ``mesh_rsp_data``
     - out
     - 512
     - core
     - line data of a read response
   * - ``mesh_rsp_credit``
     - in
     - 1
     - core
     - one pulse returns one response credit
   * - ``mem_cmd_valid``, ``mem_cmd_ready``
     - out, in
     - 1
     - core
     - memory command handshake
   * - ``mem_cmd``
     - out
     - 64
     - core
     - memory command, see `Memory command format`_
   * - ``mem_wb_valid``, ``mem_wb_ready``
     - out, in
     - 1
     - core
     - writeback data handshake
   * - ``mem_wb_data``
     - out
     - 512
     - core
     - writeback data, same byte order as ``mesh_req_wdata``
   * - ``mem_fill_valid``, ``mem_fill_ready``
     - in, out
     - 1
     - core
     - fill handshake
   * - ``mem_fill_data``
     - in
     - 512
     - core
     - fill data of the oldest outstanding read command
   * - ``mem_fill_poison``
     - in
     - 1
     - core
     - poison mark of the fill, transferred with ``mem_fill_data``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     -
     - axi
     - AXI4-Lite, see `Register port`_
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - test
     - 1 for shift, 0 for capture (sampled by the test clock generator)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 126
     - shift
     - scan chains: 25 per bank (bits ``25b+24:25b`` for bank ``b``), then 26 of the top (bits 125:100)

Handshakes
----------

``mem_cmd``, ``mem_wb`` and ``mem_fill`` are valid/ready channels. A transfer
takes place in every cycle in which valid and ready are both high. Once valid is
raised it stays high, with its payload unchanged, until the transfer. Ready may
rise and fall freely.

The mesh request and response channels are credited. The mesh sends a request
(``mesh_req_valid`` high for one cycle) only while it holds a request credit,
and spends one credit for it. The slice sends a response only while it holds a
response credit. A credit pulse is high for one cycle and returns one credit;
pulses can come in consecutive cycles.

Request credits
   There are 12 request credits (the depth of the request buffer). After a core
   reset both sides hold none. The slice returns the 12 credits, one pulse a
   cycle, once its invalidation sweep has ended (at most 200 cycles after
   ``core_rst_n`` rises). After that, one credit pulse comes for each request
   that leaves the request buffer. The first request may arrive in the cycle
   after the first pulse.

Response credits
   The slice's response credit count resets to 8, the depth of the mesh stop's
   response buffer, which the mesh stop empties with ``core_rst_n``.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - ``line``
     - line address (physical address bits 51:6)
   * - 46
     - ``write``
     - 1 for a write, 0 for a read
   * - 50:47
     - ``class``
     - capacity class 0 to 15
   * - 66:51
     - ``id``
     - transaction number, returned in the response
   * - 74:67
     - ``source``
     - requesting node, returned in the response
   * - 95:75
     - reserved
     - ignored

A read returns the whole line. A write stores the bytes whose enables are set; a
write with all 64 enables set is a full-line write, any other is a partial write.
A write with no enable set is a valid request that changes no byte.

Every request gets exactly one response. A write's response is an
acknowledgement that carries no data.

Slice interleaving
   The mesh spreads lines over the 64 slices by a hash in which line address
   bits 5:0 enter linearly by exclusive-or, for example ``line[5:0]`` alone or
   ``line[5:0] ^ line[11:6] ^ line[17:12]``. A slice therefore sees every value
   of ``line[45:6]``, and ``line[5:0]`` follows from it. The slice indexes its
   sets, banks and sampled sets from ``line[45:6]`` only and stores
   ``line[5:0]`` in the tag, so it does not need to know its own number and
   works with any such hash. A testbench must send the lines of one slice only.

Address mapping
   Within the slice, with ``u = line[45:6]``, the set index is ``u[8:3]``
   (``line[14:9]``). A 3-bit fold ``f = u[2:0] ^ u[5:3] ^ u[8:6] ^ u[11:9]``
   selects the bank (``f[2:1]``) and the sub-bank (``f[0]``). The stored tag is
   ``{line[45:15], line[5:0], f[0]}``, from which, with set and fold, a
   writeback rebuilds the whole line address. The sampled sets of the shadow
   monitor are those with ``line[11:9]`` zero.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``id``
     - the request's transaction number
   * - 23:16
     - ``source``
     - the request's source node
   * - 27:24
     - ``class``
     - the request's class
   * - 28
     - ``write``
     - 1 for a write acknowledgement
   * - 29
     - ``hit``
     - 1 if the line was present when the request looked it up
   * - 30
     - ``error``
     - read only: some 64-bit word of the line has an uncorrectable error
   * - 31
     - ``corrected``
     - read only: a single-bit error was corrected in the returned data

``mesh_rsp_data`` carries the line of a read. In a word with an uncorrectable
error it carries the stored bits as read. In a write acknowledgement it is zero.
``error`` and ``corrected`` are 0 in a write acknowledgement.

Memory command format
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - ``line``
     - line address
   * - 46
     - ``write``
     - 1 for a writeback, whose data is the next transfer on ``mem_wb``
   * - 47
     - ``poison``
     - writeback only: the line holds an uncorrectable error
   * - 51:48
     - ``class``
     - class of the line
   * - 56:52
     - ``miss``
     - for a read, the miss register (bank, sub-bank, register); for a writeback, the victim buffer entry of the miss register whose fill evicted the line (entry ``n`` belongs to miss register ``n``)
   * - 63:57
     - reserved
     - zero

A writeback's data is transferred on ``mem_wb`` only after its command has been
transferred on ``mem_cmd``, at the earliest in the next cycle, and the data of
writebacks follow in the order of their commands.

The memory agent returns fills in the order of its read commands, one fill for
each read command. It sets ``mem_fill_poison`` with a fill whose line was last
written back with ``poison`` set, and clears it otherwise. It keeps the order of
commands to the same line, including a writeback whose data is still waiting on
``mem_wb``: a read command that follows a writeback of the same line returns the
written data. The slice never has two read commands of one line outstanding, and
a read command of a line whose writeback has not yet been sent waits until that
writeback command has been sent. ``mem_fill_ready`` is high whenever the slice
is out of reset and its reset sweep has ended, because every fill has a buffer
reserved when its read command was sent.

Cache behaviour
---------------

Reads and writes allocate. A miss sends one read command, and the line is
installed when its fill arrives. A write's bytes are merged into the filled line
before it is installed, and the line is then dirty. A write hit makes the line
dirty, even when no byte is enabled. A read miss installs the line clean. A
dirty line that is evicted is sent as a writeback. A clean line that is evicted
is dropped.

Requests to the same line are answered in the order in which they arrived at
the pins, and each read returns the line as the writes before it left it.
Responses to different lines may come in any order. The testbench must match
responses to requests by ``id``.

A request waits, without blocking fills, while its line has an outstanding miss,
while its line sits in a victim buffer that has not yet sent its writeback, and
while all miss registers or victim buffer entries of its sub-bank are in use.

Same set and same line in consecutive slots
   Requests to the same set in consecutive slots of a sub-bank behave as if
   served one after the other. In particular a fill followed by a write to
   another way of the same set, a write followed by a fill, and a fill followed
   by a read of the line that it evicted all give the results of serial
   execution: no tag, dirty bit, recency value or byte is lost.

Fill against hit
   A fill is installed ahead of any waiting request of its sub-bank. Fills
   waiting together in one sub-bank are installed lowest numbered miss register
   first.

Read hit latency
   A read hit without contention is answered 11 or 12 cycles after the request
   cycle (``mesh_rsp_valid`` high in cycle 11 or 12 for a request in cycle 0),
   depending on the phase of the sub-bank's two-cycle slot. The limit is
   12. A partial write or a fill in the same sub-bank delays it.

Throughput
   With read hits spread over all banks, the slice answers one line per cycle
   while the response credits last. The testbench measures at least 970 lines
   per 1,000 cycles. Read hits to the lines of one sub-bank are answered at one
   line every two cycles, and to the lines of one bank with both its sub-banks
   loaded at about one line per cycle (the specification's rate table gives
   the floors).

Replacement and capacity sharing
--------------------------------

Each way has a 3-bit re-reference value (RRPV). The victim is the lowest
numbered invalid way, else the lowest numbered way whose RRPV is 7. If no way
has 7, all RRPVs of the set are first raised by the same amount so that the
largest becomes 7 (the aging pass). A line is inserted with RRPV 2 (near) or 7
(distant), and a hit sets the RRPV to 0 (promotion) or leaves it. A line keeps
the class of the request that installed it.

Each sub-bank draws an 8-bit number ``r`` from its own 16-bit LFSR
(``x^16 + x^14 + x^13 + x^11 + 1``) for each insertion and each hit. The line is
inserted near if ``r < P_insert[class]``, and a hit promotes if
``r < P_promote[class]``, where class is the request's class.

Each epoch of 4,096 core cycles, counted from the end of the reset sweep, the
policy controller reads every class's lines held (the sum of eight sub-bank
counters, 0 to 4,096) and sets, for each class ``c``::

   e          = TARGET[c] - held[c]                  (signed)
   d          = e >>> GAIN                           (arithmetic shift)
   P_insert   = clamp(INSERT_BASE  + d, 0, 255)
   P_promote  = clamp(PROMOTE_BASE + d, 0, 255)

A class below its target therefore inserts near and promotes more often, and a
class above it is pushed out sooner. With ``CONTROL`` bit 0 (policy enable) at 0, the update
writes ``INSERT_BASE`` and ``PROMOTE_BASE`` to every class unchanged. After a
core reset every class has 128 and 128 until the first update. The update of all
16 classes takes about 100 cycles, and requests are served during it; a request
uses the old or the new probabilities of its class.

Register write against the epoch update
   The update reads ``TARGET[c]``, ``POLICY`` and the counters when it reaches
   class ``c``. A register write that lands earlier is used, one that lands later
   waits for the next epoch. The order between the two is free.

Shadow monitor
--------------

The shadow monitor samples the 64 sets whose set index bits 2:0 are zero (8 in
every sub-bank). For each it keeps a 32-entry recency stack of 15-bit partial
tags with a valid bit, position 0 the most recent. The partial tag is
``line[29:15] ^ line[44:30]``. Every
request to a sampled set, read or write, looks its partial tag up. If it is at
position ``p``, the counter of (class, ``p``) is raised by one (saturating at
65,535) and the entry moves to position 0. Otherwise it is inserted at position
0 and the entry at position 31 drops out. ``SHADOW_ACCESS[class]`` counts every
monitored request, so misses beyond 32 ways are accesses minus all hits. While
``CONTROL.shadow_enable`` is 0 no request is monitored or counted.

The monitor takes one sampled request every four cycles. It queues up to four,
and a sampled request that finds the queue full is not monitored and counts in
``SHADOW_DROPS``. The stacks, ``SHADOW_HITS``, ``SHADOW_ACCESS`` and
``SHADOW_DROPS`` are cleared after a core reset and by ``CONTROL.shadow_clear``.

Errors
------

Tags carry a SEC-DED code on each way, and data a (72,64) SEC-DED code on each
64-bit word.

- Any tag check error in the looked-up set cancels the lookup. The corrected set
  is written back and the request replays in its next slot. A single error
  counts in ``ECC_CORRECTED``. A way with an uncorrectable tag is written back
  invalid, never hits, counts in ``ECC_UNCORRECTED``, and its data is lost.
  Its class field can't be trusted, so no class counter is changed, and
  ``HELD`` may count one line too many until the next sweep.
- A read of a line with a single data error returns corrected data with
  ``corrected`` set, and counts in ``ECC_CORRECTED``. The array is not rewritten.
- A read of a line with an uncorrectable word returns ``error`` set and counts in
  ``ECC_UNCORRECTED``.
- A partial write corrects a single-bit error in the bytes that it keeps and
  does not count it. Into a word with an uncorrectable error it stores check
  bits that still decode as uncorrectable. A full-line write replaces the word
  with good data.
- An evicted dirty line is written back with corrected data, and a single error
  is not counted. A line with an uncorrectable word is written back with
  ``poison`` set.
- Neither a partial write into an uncorrectable word nor a writeback with
  ``poison`` counts in ``ECC_UNCORRECTED``.
- A fill with ``mem_fill_poison`` set is installed so that every 64-bit word of
  the line reads as uncorrectable. The read miss that it serves returns
  ``error`` set and does not count in ``ECC_UNCORRECTED``. Later reads of the
  line count as above and a partial write keeps its words uncorrectable. A
  full-line write replaces the line with good data, also when it is the write
  miss that the fill serves.

``ECC_INJECT`` plants errors for test. Arming it in a bank corrupts the next tag
word or the next data write that the bank makes after the arming: bit 0 is
flipped (and bit 1 too for a double error) of the way's tag code word, or of the
first 64-bit data word of the line written, as stored. One arming plants one
error. If both sub-banks of the bank write in the same cycle, the write of
sub-bank 0 (fold bit ``f[0]`` of 0) takes it. A read miss is answered with the
data of its fill, so an error planted when the fill is installed shows, and is
counted, only on later reads.

Register port
-------------

AXI4-Lite with 16-bit addresses and 32-bit data on ``axi_clk``: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[15:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.
Address bits 1:0 are ignored. The port takes one transaction at a time, a write
when address and data have both been accepted. Write strobes select bytes. An
unmapped address answers SLVERR (``2'b10``) and a read of it returns zero; a
write to a read-only field is ignored and answers OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x534C_4301
     - constant
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ready, 0 from a core reset and from an accepted BIST start until the sweep that follows has ended, [1] bist_busy, [2] bist_done, [3] bist_fail, [4] bist_refused
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0x3
     - [0] policy enable, [1] shadow enable, [2] shadow_clear (write 1, reads 0)
   * - 0x000C
     - ``BIST``
     - WO
     -
     - write [0] = 1 to start BIST; write [1] = 1 clears bist_done, bist_fail and bist_refused; reads as 0
   * - 0x0010
     - ``BIST_RESULT``
     - RO
     - 0
     - [6:0] first failing macro (see `BIST`_), [8] set when a macro failed, 0 after a passing run
   * - 0x0014
     - ``EPOCH``
     - RO
     - 0
     - number of epoch updates since reset, each counted when it has written class 15
   * - 0x0018
     - ``POLICY``
     - RW
     - 0x0003_8080
     - [7:0] INSERT_BASE, [15:8] PROMOTE_BASE, [18:16] GAIN
   * - 0x0020
     - ``ECC_CORRECTED``
     - RO
     - 0
     - count of corrected errors, saturating
   * - 0x0024
     - ``ECC_UNCORRECTED``
     - RO
     - 0
     - count of uncorrectable errors, saturating
   * - 0x0028
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] arm tag, [1] arm data, [2] double, [5:4] bank; [0] and [1] clear once the arming has been passed to the bank, two cycles after the write
   * - 0x002C
     - ``SHADOW_DROPS``
     - RO
     - 0
     - sampled requests not monitored
   * - 0x0100 + 4c
     - ``TARGET[c]``
     - RW
     - 256
     - [12:0] target lines of class ``c``
   * - 0x0140 + 4c
     - ``HELD[c]``
     - RO
     - 0
     - [12:0] lines held by class ``c`` at the last update
   * - 0x0180 + 4c
     - ``PROB[c]``
     - RO
     - 0x8080
     - [7:0] P_insert, [15:8] P_promote of class ``c``
   * - 0x01C0 + 4c
     - ``SHADOW_ACCESS[c]``
     - RO
     - 0
     - sampled requests of class ``c``
   * - 0x1000 + 4(32c + p)
     - ``SHADOW_HITS[c][p]``
     - RO
     - 0
     - [15:0] shadow hits of class ``c`` at stack position ``p``

Counters are 32 bits unless the table says otherwise. Bits that the table does
not list read as zero, and writes to them are ignored.

BIST
----

A write of ``BIST.start`` runs a march C- test over all 123 SRAMs (30 in each
bank, 3 at the top) at core speed. It is refused, with ``STATUS.bist_refused``
set and nothing else changed, while any request is in the ingress register, the
request buffer or a bank, and while any miss, fill, writeback or response is
outstanding. Once a start is accepted, requests that arrive, including one in
the cycle of the write, are held in the request buffer until BIST and the
following invalidation sweep have ended. Credits keep flowing as usual, so the
mesh may fill the buffer.

The march clears every array. The run ends with the invalidation sweep and
cleared class counters, shadow stacks, ``SHADOW_HITS``, ``SHADOW_ACCESS`` and
``SHADOW_DROPS``, and then sets ``bist_done``, with ``bist_fail`` and
``BIST_RESULT`` giving the lowest numbered failing macro. Macro numbers are
``30b + i`` for macro ``i`` of bank ``b`` and 120 to 122 for the top's. A run
ends within 3,000 cycles of the start.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous. Each is synchronized into its
own clock domain by two flops, and acts through up to four register stages, so
it must stay low for at least 8 cycles of its clock with the clock running.

Core reset alone
   Clears the cache (an invalidation sweep of all 64 sets in every sub-bank,
   about 70 cycles after the synchronized reset ends), the class counters, the
   shadow monitor, the request buffer and all queues, drops any error arming
   that a bank holds and has not yet used, and resets every register to its
   default. Outstanding requests are dropped without a response, and dirty
   lines are lost. From reset until the sweep ends the slice returns no request
   credit, drives no ``mem_`` valid, holds ``mem_fill_ready`` low and holds the
   AXI ready signals low. The mesh stop empties its response buffer and resets
   its credits, and the memory agent drops its queue for this slice, with the
   same reset. An AXI transaction in flight when the core reset arrives ends with
   SLVERR (a read returns zero) once the core reset is over, and has no effect,
   unless its register access was made at least two core cycles before the
   reset acted, in which case it answers normally.

AXI reset alone
   Resets only the AXI front end: a transaction in flight is dropped without a
   response, but a write whose address and data had both been accepted before
   ``axi_rst_n`` fell takes effect. Registers, counters and traffic are
   untouched, and an error arming already passed to a bank is kept.

Test modes
----------

``test_mode`` is 0 in functional operation. In test mode the five scan groups
(four banks and the top) are clocked from ``test_clk`` through clock gates. The
test clock generator samples ``scan_en`` and drives every scan enable with its
copy:

- Shift: while the sampled enable is 1, each group gets one clock pulse in five
  ``test_clk`` cycles, bank 0 first and the top last, 1.333 ns apart, and the
  chains shift by one flop per pulse. ``scan_en`` is then sampled only in the
  last slot of each frame of five ``test_clk`` cycles.
- Capture: while the sampled enable is 0, every ``test_clk`` pulse clocks all
  five groups at once, and ``scan_en`` is sampled on every ``test_clk`` pulse.
  The tester must stop ``test_clk`` for at least five periods around each change
  of ``scan_en`` in this state.

The sampled enable leaves the shift state at the end of a frame and enters it on
the first ``test_clk`` pulse that sees ``scan_en`` high. That pulse is itself a
capture in every group. In shift, ``scan_en`` may change only in the
``test_clk`` period after the top group's pulse, so that it is stable for five
periods before the next sampling edge. Chains hold at most 1,000
flops. Each bank's chains start and end at that bank; the top's stay in the top.
Scan chains invert where the kit's scan flop gives only an inverted output: the
shift data of each chain is given with the netlist.
