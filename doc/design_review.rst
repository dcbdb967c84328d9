Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. R1 to R17 are the findings of that
review and S1 to S5 the cases found in a second review of the fixed design.
Every fix below is now part of the specification. Findings are serious unless
marked minor. A run marked planned is not written yet, and one marked after
routing needs a routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Same-set updates are lost. The 64x256 has no write mask, so a fill into
       way 1 and a write to way 2 of the same set two cycles later each write
       back a four-way word read before the other landed. RRPV had the same gap
       at three cycles.
     - serious
     - Fixed two-cycle slots with reads in the first cycle and writes in the
       second, forwarding of the pending tag and RRPV words to a same-set
       lookup in the next slot, and a miss register freed only once its fill's
       tag write is visible.
     - pipeline model, collide
   * - R2
     - Fills deadlock behind requests. Fills on the command credits stop when a
       busy sub-bank fills the queue, and in-order fill routing then stops
       every bank. A read command waiting on ``mem_cmd_ready`` while memory
       waits to drain its fills hangs the same way.
     - serious
     - Fills need no credit and go into a fill buffer and victim buffer entry
       reserved with the miss, so a fill never waits on the out path or an
       edge. A request blocked on a miss never blocks fills.
     - message model (deadlock), pressure
   * - R3
     - No request credits after a core reset if the mesh stop clears its count,
       and a lost request if it reloads it. Response credits had the same gap.
     - serious
     - Both request counts start at zero and the slice sends 12 pulses after
       its sweep. The slice's response count resets to 8 while the mesh stop
       empties its buffer.
     - reset
   * - R4
     - ``scan_en`` drove the 750 MHz generator directly. Its 3.333 ns budget
       failed setup against the 1.333 ns ``test_clk`` by about 2 ns, a fall in
       mid-frame gave the groups unequal shift counts, and the ring could start
       empty or with two ones.
     - serious
     - The generator samples ``scan_en`` and drives every scan enable with that
       copy, the pin path is a five-cycle multicycle with a written reason and a
       bench assertion, and the ring is reset to slot 0 while the copy is low.
       S5 changed when the pin is sampled.
     - scan, sign-off timing in shift (after routing), netlist shift simulation
   * - R5
     - A fill with a dirty victim and a partial write keep a data group busy for
       four cycles, so a read two cycles behind collides on the single port or
       reads stale data.
     - serious
     - Such operations take two slots, known when they start, and a same-line read
       waits for the merged write.
     - pipeline model, collide, workload
   * - R6
     - One transfer in four cycles per bank on the out path, and about 3,450
       spine wires at mid-height without a row merge.
     - serious
     - A two-entry skid buffer per bank with registered ready, and a 2:1 merge
       at each row before the spine.
     - workload (at least 970 lines per 1,000 cycles), congestion map of the
       top placement
   * - R7
     - A single tag error makes the raw compare miss and the set holds the line
       twice. Two errors can turn one tag into another and give a false hit.
     - serious
     - Any check error in the set cancels the lookup, the corrected words are
       written back and the request replays. A way with an uncorrectable tag
       never hits, is written invalid and is reported.
     - ecc, pipeline model (replay)
   * - R8
     - An uncorrectable data word was laundered by a partial write's re-encode
       and written back to memory as good.
     - serious
     - A merge into such a word keeps it uncorrectable, a writeback carries the
       poison bit and a read response the error bit.
     - ecc
   * - R9
     - The read-hit table claimed 10 cycles, but the egress register drives the
       pins in cycle 11.
     - serious
     - Table corrected. S4 later added the slot wait.
     - latency
   * - R10
     - The top holds about 13,400 flops in its named registers against 9,000
       planned, so ten chains would pass 1,000 flops, and 15 bank chains left
       7% spare.
     - serious
     - Chain counts set from the first synthesis: 22,359 flops a bank and
       about 23,600 at the top give 25 chains a bank and 26 at the top (126
       chains, 252 scan pins), each under 1,000 flops with about 10% spare.
     - first synthesis cell counts, floorplan and scan check (CI)
   * - R11
     - The bank did not fit its cells at 62%. A 300 x 215 um bank left
       0.057 um2 per logic cell after the SRAMs and scan flops.
     - serious
     - Outlines set from the first synthesis: 332 x 234 um per bank (64% at
       detailed placement) and 790 x 484 um for the top.
     - floorplan and scan check (CI), placement
   * - R12
     - The core clock entered on the west edge, 300 um from the spine. The
       claimed loss of port budget does not hold, because budgets count from the
       mean arrival, but the port registers must still sit near that mean.
     - minor
     - The core clock enters at the spine's north end, the port registers sit
       on balanced branches, and the clocking document keeps an
       insertion-delay table for both levels.
     - sign-off clocks and port budgets (after routing), flat timing script
   * - R13
     - With ``SUB_BANKS`` at 1, two lines that differ only in the sub-bank fold
       bit share bank, set and tag, and each hits on the other's data.
     - serious
     - That fold bit is stored and compared with the tag.
     - rate and collide with ``SUB_BANKS`` at 1, outside sign-off
       (``make bench-one-sub-bank``)
   * - R14
     - BIST could start with traffic in flight, so a fill during the march fails
       a good macro and dirty lines are lost.
     - serious
     - A start is refused while anything is outstanding, and every run ends with
       the sweep and cleared counters.
     - bist
   * - R15
     - The kit's macro models cannot run a march test (OR writes, an empty
       64x256, single-port register files).
     - serious
     - The project's own behavioural models, named in the sign-off
       configuration.
     - bist
   * - R16
     - The SRAM views ask for 50 ps of hold. With the SRAM clocks on the macro
       tree, each of a bank's 3,884 SRAM input pins needs about two hold
       buffers, about 70% of the 7% allowance.
     - minor
     - SRAM clock pins are taken off the macro tree and balanced with their
       input registers, and the inputs pass the collar's mux.
     - hold-buffer script after the clock tree
   * - R17
     - The mesh port paths have 289 ps (900.9 less 585 less 27 ps), not 315 ps.
     - minor
     - Budget corrected.
     - sign-off port budgets at the top (after routing)
   * - S1
     - A read of a dirty line that was just evicted can overtake its writeback
       and return old data from memory.
     - serious
     - A request waits while its line sits in a victim buffer whose writeback
       has not left. Each bank's commands keep their order to ``mem_cmd``, and
       the memory agent keeps same-line order, including a writeback whose
       data is still waiting on ``mem_wb``.
     - collide
   * - S2
     - Set and sub-bank were taken from low line-address bits, but one slice
       sees only the lines that the mesh hash sends it, so as little as one
       eighth of the cache could be used.
     - serious
     - The mesh hash takes ``line[5:0]`` linearly by exclusive-or. The slice
       indexes from ``line[45:6]`` only and keeps ``line[5:0]`` in the tag.
     - every bench run (all send one slice's lines only), random
   * - S3
     - Requests that arrived after an accepted BIST start were dispatched into
       arrays under test.
     - serious
     - Requests are held in the request buffer from an accepted start until
       BIST and its sweep end. The idle check includes the ingress register,
       and the hold starts at the edge that accepts the start, so a request
       arriving in that cycle is held too.
     - bist
   * - S4
     - The latency budget left out the wait for a two-cycle slot. A lone hit
       takes 11 or 12 cycles by arrival phase, so the claimed spare stage does
       not exist.
     - serious
     - Worst case 12, at the limit, and no stage may be added.
     - latency (both phases, every sub-bank)
   * - S5
     - The generator could never enter shift. The low copy held the ring at
       slot 0, and ``scan_en`` was sampled only in the ring's last slot. The
       obvious repairs broke either the five-cycle exception or the capture.
     - serious
     - While the copy is low, ``scan_en`` is sampled on every ``test_clk``
       pulse, and the tester stops ``test_clk`` for five periods around each
       change of ``scan_en`` in that state. The bench asserts the rule.
     - scan, netlist shift simulation
