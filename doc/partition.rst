Units and their interfaces
==========================

The slice is built from a top (``slc_slice``) and four copies of one hardened
bank partition (``slc_bank``). This document fixes the module boundaries inside
the slice: the bank's pins, the sub-bank, the SRAM wrappers with their BIST
collars, the control block at the top, and the small wrappers for clock gates,
clock muxes and synchronizers. The slice's own ports and registers are in the
interface document.

All signals of one module run on one clock unless a table says otherwise. Every
reset inside the slice is synchronous and active low, because the kit's scan
flops have no reset pin. Every output of a unit named "registered" comes
straight from a flop.

Bank numbering
--------------

Bank 0 is north-west, bank 1 north-east, bank 2 south-west and bank 3
south-east. Row 0 holds banks 0 and 1, row 1 holds banks 2 and 3. The west
banks are placed R0 and the east banks MY, so that every bank's pins face the
spine. A bank does not know its own number.

Bank pins (``slc_bank``)
------------------------

Parameter ``SUB_BANKS`` (2, or 1). Every input except ``clk``, ``test_mode``,
``scan_en``, ``scan_in`` and ``out_ready`` is registered at the bank edge (the bank command
register of cycle 2), and every output except ``scan_out`` is registered. With
``SUB_BANKS`` at 1, ``fill_id[2]`` is ignored, and ``occ_count1``, bit 1 of
``ecc_corrected`` and ``ecc_uncorrected``, and ``out_hdr[54]`` are 0.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in func, the bank's shift clock in shift, ``test_clk`` in capture
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset register
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls; ``scan_en`` is the top's sampled enable and forces clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25
     - scan chains (``scan_out`` is driven 0 in the RTL; chains are stitched in the layout)
   * - ``cmd_valid``
     - in
     - 1
     - a command: ``cmd_req``, ``cmd_wdata`` and ``cmd_wbe`` hold a mesh request
   * - ``cmd_req``
     - in
     - 75
     - mesh request, bits 74:0 of the request format of the interface document (bits 95:75 are reserved, and the bank neither stores nor passes them)
   * - ``cmd_wdata``
     - in
     - 512
     - write data of a command, or the line of a fill
   * - ``cmd_wbe``
     - in
     - 64
     - byte enables of a command
   * - ``fill_valid``
     - in
     - 1
     - a fill on ``cmd_wdata``; never in the same cycle as ``cmd_valid``
   * - ``fill_id``
     - in
     - 3
     - miss register of the fill: [2] sub-bank, [1:0] register
   * - ``fill_poison``
     - in
     - 1
     - with ``fill_valid``: memory returned the line with its poison mark, and every word is installed uncorrectable
   * - ``cmd_credit``
     - out
     - 1
     - one pulse for each command slot freed, in the cycle after the sub-bank takes the command, and used unregistered by the top's pick; the top's count for each bank resets to 4
   * - ``out_valid``
     - out
     - 1
     - a transfer on the out path
   * - ``out_kind``
     - out
     - 2
     - 0 response, 1 memory read command, 2 writeback (command with data)
   * - ``out_hdr``
     - out
     - 64
     - response: [31:0] response header, [63:32] zero; command: the memory command format, see below
   * - ``out_data``
     - out
     - 512
     - response or writeback data
   * - ``out_ready``
     - in
     - 1
     - registered in the top's skid buffer and used unregistered by the bank's out register: a transfer takes place in each cycle with ``out_valid`` and ``out_ready`` high
   * - ``policy_valid``
     - in
     - 1
     - write one class of the probability table
   * - ``policy_class``
     - in
     - 4
     - class written
   * - ``policy_insert``, ``policy_promote``
     - in
     - 8
     - ``P_insert`` and ``P_promote`` of that class
   * - ``occ_class``
     - in
     - 4
     - class whose line counts are returned
   * - ``occ_count0``, ``occ_count1``
     - out
     - 10
     - lines held by ``occ_class`` in sub-bank 0 and 1, at most 4 cycles after ``occ_class`` changes
   * - ``bist_start``
     - in
     - 1
     - pulse: run march C- over the bank's 30 macros, then the invalidation sweep
   * - ``bist_done``
     - out
     - 1
     - pulse at the end of a BIST run, sweep included
   * - ``bist_fail``, ``bist_fail_macro``
     - out
     - 1, 5
     - with ``bist_done``: some macro failed, and the lowest numbered one
   * - ``ready``
     - out
     - 1
     - high once the reset sweep has ended; low during a BIST run
   * - ``busy``
     - out
     - 1
     - some command, miss, fill, writeback or out transfer is held in the bank. It follows the bank's state one cycle late, rising two cycles after ``cmd_valid`` and falling in the cycle after the bank holds nothing
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - out
     - 2
     - pulses, one bit per sub-bank, one event each
   * - ``inject_tag``, ``inject_data``, ``inject_double``
     - in
     - 1
     - pulse: arm an error for the next tag word or data write of the bank

A read command carries its request's line address. A bank rebuilds the line
address of a writeback from the stored tag as if its own number were 0, and the
top puts the bank number into ``line[8:7]`` of a writeback by exclusive-or
(``u[2:1]``). The top puts the bank number into ``mem_cmd[56:55]`` of both.
Inside the bank, the victim buffer compare brings the request's line to the
same bank-0 form. The bank drives ``out_hdr[54:52]`` with the sub-bank and
miss register (read) or victim entry (writeback), ``out_hdr[56:55]`` zero, and
``out_hdr[63:57]`` zero.

The bank's 30 macros are numbered for BIST as: sub-bank ``s`` macros ``15s + i``
with ``i`` 0 and 1 the tag arrays (ways 0 to 3, 4 to 7), 2 the RRPV array, 3 to
10 the data arrays (group ``g`` = ``(i-3)/2``, half ``(i-3)%2``), 11 to 14 the
check-bit arrays of groups 0 to 3.

Sub-bank (``slc_subbank``)
--------------------------

Parameters ``SUB_BANKS``, ``SEED`` (the LFSR's start value, never zero) and
``PHASE`` (the slot phase after reset, 1 for the second sub-bank of a bank, so
that the two work a cycle apart). The bank's intake gives it commands, and fills
go straight to it.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     - to the test input of the sub-bank's clock gates
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - command handshake from the intake queue
   * - ``req``, ``req_wdata``, ``req_wbe``
     - in
     - 96, 512, 64
     - the command
   * - ``fill_valid``, ``fill_reg``, ``fill_data``, ``fill_poison``
     - in
     - 1, 2, 512, 1
     - a fill for miss register ``fill_reg`` with its poison mark, always accepted
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - out handshake to the bank's output arbiter
   * - ``out_kind``, ``out_hdr``, ``out_data``
     - out
     - 2, 64, 512
     - as at the bank's pins, with ``out_hdr[54]`` left 0 (the bank puts the sub-bank number there)
   * - ``policy_table``
     - in
     - 256
     - ``{P_promote, P_insert}`` of class ``c`` in bits ``16c+15:16c``
   * - ``occ_class``, ``occ_count``
     - in, out
     - 4, 10
     - line count of a class, registered
   * - ``sweep``
     - in
     - 1
     - pulse: invalidate every set and clear the class counters
   * - ``ready``
     - out
     - 1
     - high when no sweep is running (low from reset until the reset sweep ends)
   * - ``busy``
     - out
     - 1
     - some command, miss, fill, writeback or out transfer is held
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - out
     - 1
     - pulses
   * - ``inject_tag``, ``inject_data``, ``inject_double``
     - in
     - 1
     - levels: an error is armed (sub-bank 1's tag and data levels drop in a cycle in which sub-bank 0 plants)
   * - ``inject_tag_taken``, ``inject_data_taken``
     - out
     - 1
     - pulse: the armed error was planted
   * - ``bist_*``
     - in
     -
     - the BIST collar bus, see below, passed to the sub-bank's 15 wrappers
   * - ``bist_error``
     - out
     - 15
     - the collars' error flags, bit ``i`` for macro ``i``

The sweep starts by itself after reset. ``rst_n`` low clears all state, and the
sub-bank then sweeps its 64 sets (tag words written invalid with good check
bits, RRPVs written 7) before it raises ``ready``.

SRAM wrappers
-------------

Each wrapper holds one macro and its BIST collar, and every SRAM is reached only
through one. The macros are ``fakeram7_64x256``, ``fakeram_256x128``,
``fakeram7_256x32`` (single port: ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in``, ``rd_out``) and ``fakeregfile_64x64``, ``fakeregfile_128x64`` (two
port: ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``). Read data appears after the rising
edge that follows the read and holds until the next read.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - functional pins
   * - ``slc_sram_64x256``
     - ``fakeram7_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``slc_sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``slc_sram_256x32``
     - ``fakeram7_256x32``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``
   * - ``slc_rf_64x64``
     - ``fakeregfile_64x64``
     - ``clk``, ``re``, ``raddr[5:0]``, ``rdata[63:0]``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``, ``wmask[63:0]``
   * - ``slc_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``re``, ``raddr[6:0]``, ``rdata[63:0]``, ``we``, ``waddr[6:0]``, ``wdata[63:0]``, ``wmask[63:0]``

Every wrapper also has the collar pins, shared by all wrappers of a BIST
controller:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - meaning
   * - ``bist_mode``
     - in
     - the collar drives the macro; functional inputs are ignored
   * - ``bist_clear``
     - in
     - clears ``bist_error``
   * - ``bist_we``, ``bist_re``
     - in
     - write, or read and compare, at ``bist_addr``
   * - ``bist_addr[7:0]``
     - in
     - word address; a macro with fewer words acts only below its depth
   * - ``bist_bit``
     - in
     - data background: every data bit written, or expected, equals it
   * - ``bist_error``
     - out
     - sticky: some read returned a bit different from the expected one

The march controller walks addresses 0 to 255. The collar registers the expected
value and compares it with the read data one cycle later. The two-port files are
written through their write port and read through their read port.

The project's own behavioural model of each macro stands in ``tb/macros``, with
the macro's name and pins, a plain array with no OR on write, two working ports
for the register files, and write masks honoured.

Clock and test wrappers
-----------------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - pins
     - contents
   * - ``slc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``ICGx1_ASAP7_75t_R`` (latch-based, enable sampled while ``clk`` is low)
   * - ``slc_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``clk_out`` is ``clk1`` when ``select`` is 1, built from kit cells
   * - ``slc_sync2``
     - ``clk``, ``d``, ``q``
     - two flops in series; ``q`` is ``d`` two edges later

Top control block (``slc_control``)
-----------------------------------

``slc_control`` holds the AXI4-Lite front end (on ``axi_clk``), the register
storage, the policy controller, the shadow monitor with the top's three SRAMs,
and the top's BIST sequencer. All its pins are on ``core_clk`` except the AXI
pins and ``axi_rst_sync_n``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     - the top's core and AXI trees
   * - ``core_rst_sync_n``, ``axi_rst_sync_n``
     - in
     - 1
     - synchronized resets of the two domains
   * - ``scan_en``
     - in
     - 1
     - to clock-gate test inputs
   * - ``axi_*``
     - 
     -
     - the AXI4-Lite pins of the interface document
   * - ``policy_valid``, ``policy_class``, ``policy_insert``, ``policy_promote``
     - out
     - 1, 4, 8, 8
     - to every bank, registered
   * - ``occ_class``
     - out
     - 4
     - to every bank, registered
   * - ``occ_count``
     - in
     - 80
     - bank ``b`` sub-bank ``s`` in bits ``20b+10s+9:20b+10s``
   * - ``sample_valid``, ``sample_line``, ``sample_class``
     - in
     - 1, 46, 4
     - one mesh request leaving the request buffer towards a bank
   * - ``banks_ready``
     - in
     - 4
     - each bank's ``ready``
   * - ``slice_idle``
     - in
     - 1
     - nothing in the ingress register, request buffer, banks, memory interface or egress (registered state only)
   * - ``hold_dispatch``
     - out
     - 1
     - from an accepted BIST start until BIST and its sweep end: dispatch nothing
   * - ``ready``
     - out
     - 1
     - all banks ready and the top's own sweep ended; the request credits are released when it first rises
   * - ``bist_start``
     - out
     - 1
     - pulse to every bank
   * - ``bank_bist_done``, ``bank_bist_fail``
     - in
     - 4, 4
     - each bank's pulse and result
   * - ``bank_bist_fail_macro``
     - in
     - 20
     - bank ``b`` in bits ``5b+4:5b``
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - in
     - 8, 8
     - bank ``b`` sub-bank ``s`` in bit ``2b+s``
   * - ``inject_tag``, ``inject_data``, ``inject_double``
     - out
     - 4, 4, 4
     - pulses, one bit per bank

The register front end keeps ``axi_awready``, ``axi_wready`` and
``axi_arready`` low from a core reset until ``ready`` first rises. A BIST run,
which takes the banks' ``ready`` low again, does not stall the register port.
