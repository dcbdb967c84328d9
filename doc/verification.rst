Verification plan
=================

The slice is verified at three levels. Two small Murphi models check the miss
handling and the sub-bank pipeline before the sub-bank RTL is frozen. A
self-checking top-level testbench, written from the interface specification by
someone other than the RTL's authors, runs twelve directed and random runs
against a reference model. The sign-off command then runs that bench on the RTL
and on the netlists and checks timing, layout and power, and a few scripts of
our own cover the targets that it does not measure.

Testbench
---------

The bench instantiates ``slc_slice`` once as ``dut`` and surrounds it with
three agents:

- a mesh stop that keeps to the request credits, holds a response buffer of
  depth 8 and returns its credits,
- a memory agent with random back-pressure on ``mem_cmd_ready`` and
  ``mem_wb_ready``, fills in command order after a latency of a few tens of
  cycles, and same-line order kept even for writeback data still waiting on
  ``mem_wb``. It keeps the poison of each line's last writeback with its data
  and returns it on ``mem_fill_poison``,
- an AXI4-Lite master on ``axi_clk``.

The reference model tracks memory and the cache line by line and predicts what
every read returns, given that requests to one line are answered in arrival
order and that responses are matched by ``id``. It also models the registers,
the policy formula and the outcome of every injected error. A line that memory
holds with poison reads with ``error`` set, whether the read is answered from
the fill or from the array, until a full-line write replaces it. All addresses
belong to one slice, built so that ``line[5:0] = S ^ line[11:6] ^ line[17:12]``
for a fixed ``S``, which exercises the interleaving rule. The pressure and rate
runs use ``S ^ line[17:12] ^ line[23:18]`` instead. There ``line[5:0]`` does not
follow ``u[5:0]``, so two lines of one set and tag can differ in fold bit 0
alone, which only that bit of the stored tag tells apart when ``SUB_BANKS`` is
1.

Assertions run in every run: credits are never exceeded, a valid payload stays
stable until it is taken, and no ``mem_`` valid and no credit pulse appear
during a reset. Each run is selected by ``+test=NAME``, takes an optional
``+seed=N``, and ends with ``BENCH PASS`` when every check held. The twelve runs
together must finish within 40 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review cases
   * - workload
     - sustained read hits over all banks with some fills, measuring
       ``read_lines_per_kcycle`` over a steady window (goal at least 970). Its
       activity is also the workload for power and IR drop.
     - R5, R6
   * - latency
     - lone read hits in both slot phases in every sub-bank, reporting the
       worst ``hit_latency_cycles`` (limit 12)
     - R9, S4
   * - collide
     - same-line and same-set requests in consecutive slots: fill then write to
       another way of the set, write then fill, fill then read of the evicted
       line, partial writes, a re-read of an evicted dirty line while its
       writeback waits behind memory back-pressure, and full-line write hits
       one a slot over lines with complementary tags, so that forwarded tag
       words carry both values of the tag bits
     - R1, R5, S1
   * - pressure
     - all miss registers of a sub-bank busy, a hot line with many waiters, and
       memory back-pressure, with no deadlock and all data right, then the
       rate run's steps
     - R2
   * - rate
     - read hits at the full request rate, each response credit back in the
       next cycle, over 32 lines of one sub-bank in rounds of random order
       (``subbank_lines_per_kcycle``, at least 490), then 64 lines of both
       sub-banks of that bank in rounds of random order
       (``bank_lines_per_kcycle``, at least 950) and with each line drawn at
       random (``bank_random_lines_per_kcycle``, at least 850), each over
       2,000 cycles; with ``SUB_BANKS`` at 1 every floor is 490. Sign-off runs it at
       the end of the pressure run, because a sign-off bench has at most twelve
       runs, and pressure reports no goal figure that a failure would lose.
     -
   * - ecc
     - single and double errors planted in tags and data, a partial write into
       a double error, a poisoned eviction seen on ``mem_cmd``, and the error
       counters. One arming against full-line write hits to both sub-banks of a
       bank, one or two cycles apart in both cycle parities, must corrupt
       exactly one tag word or first data word. A poisoned writeback read back
       from memory must flag ``error`` on every read until a full-line write,
       and its next writeback carries no poison. In every sub-bank, a
       full-line write that replays after a tag error must keep its own data
       while two more writes of the sub-bank wait behind it. Then a dirty line
       over a stuck tag bit in bank 3 and a line over a stuck data bit in bank
       1, bits that the injector never flips. The data line is read and then
       merged by partial writes that leave the faulty byte alone, and later
       reads must still correct it. A BIST at the end must name the stuck data
       bit (macro 36)
     - R7, R8
   * - policy
     - class targets and one or two epoch updates, with ``HELD`` and ``PROB``
       checked against the formula; then hits at a promotion probability of
       128 in every sub-bank, whose outcomes must follow the sub-banks' LFSR
       sequences from their seeds
     -
   * - shadow
     - requests to sampled sets with known recency, with the hit counters and
       ``SHADOW_ACCESS`` checked
     -
   * - bist
     - BIST after traffic: a refused start while busy, then an accepted start
       with requests sent throughout, all answered correctly afterwards, an
       empty cache and no failure, and a second BIST after more traffic
     - R14, R15, S3
   * - scan
     - staggered shift of random data, a capture and back, with assertions on
       the tester's rules for ``scan_en`` and ``test_clk``, then a reset,
       normal traffic, and a BIST that must name a stuck check bit planted in
       bank 3 (macro 117)
     - R4, S5
   * - reset
     - a core reset alone in mid-traffic and a request in the cycle after the
       first credit, then an AXI reset alone in mid-traffic and an AXI access in
       the first cycle after it, with no transfer accepted during either reset
     - R3
   * - regs
     - reset value and access type of every register, SLVERR on an unmapped
       address, write strobes, and a BIST that must find a coupling fault
       planted in a shadow stack (macro 120), which only the descending march
       elements show
     -
   * - random
     - random mixed reads, full and partial writes over a small set of lines
       and sets, checked against the model
     - S2

Every run sends the lines of one slice only, so every run also covers S2.

The SRAM models in ``tb/macros`` can hold a planted fault, named by the run's
plusargs with the macro's path below the design: a stuck-at bit
(``+stuck_bit:PATH=WORD,BIT,VALUE``), which reads of that word return at the
given value, or a coupling fault (``+coupled_bit:PATH=FROM,TO,BIT``), where a
write that raises the bit in one word also sets it in another. Without these
plusargs the models behave as before. The bench reads the same plusargs, keeps
its traffic out of the sets that hold a faulty word, and ends the run with a
BIST whose ``bist_fail`` and ``BIST_RESULT`` must name the lowest numbered
faulty macro. The ecc run plants stuck bits in banks 1 and 3 and must see bank
1 named. In the bank's own sign-off bench it plants one stuck data bit instead,
in word 3 of a line half in bank 0 sub-bank 1 (macro 19). The scan run plants
one stuck bit in a check array of bank 3, and the regs run a coupling fault in
a shadow stack with every bank passing. A fault in a
top macro belongs in a run that sends no request to a sampled set, because the
shadow monitor writes those macros.

The scan run works on the RTL, where ``scan_out`` is driven 0 and the chains do
not exist yet. It checks the test clock generator and the tester's rules, not
the chains themselves.

Models
------

``make model`` runs both models outside CI.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - checks
   * - message model
     - mesh, slice and memory for two lines that collide in a one-way set:
       reads and writes, misses with read commands, fills, evictions with
       writebacks, the victim buffer, the memory agent's ordered queue and its
       separate writeback data channel, response credits
     - one copy of dirty data, every read returns the last write, same-line
       answers in arrival order, no deadlock
   * - pipeline model
     - one sub-bank cycle by cycle with its tag, RRPV, miss, fill and victim
       tables, the two-cycle slots, forwarding, two-slot operations, the miss
       register release rule and the replay after a tag check error
     - no tag, dirty bit, RRPV or byte lost against a serial reference, no
       deadlock

What each model leaves out, and each counterexample with the rule that fixed it
and the bench run that now holds it, are recorded with the models.

Sign-off and our own scripts
----------------------------

The sign-off command runs the bench on the RTL and on the synthesized and final
netlists (the bist run among them), and checks coverage, mutants, equivalence,
clock-domain crossings, timing in every mode at both corners, electrical rules,
placement, routing, the power grid, static IR drop at the workload's power, DRC
and LVS. It also holds the two bench figures to their goals. It times the top
with the bank's timing view and counts skew only among each level's own
registers, so flat timing and skew across the hierarchy are ours to check.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - state
   * - first synthesis cell and flop counts per level
     - 60,000 cells a bank and 38,000 at the top (planned), chain count
     - written
   * - floorplan and scan check (CI): utilization, keep-outs, pin sides and
       layers, macro orientations, chain count and length, routing layers
     - 62% bank utilization, 1,000 flops per chain
     - written
   * - placement with timing and congestion report at both levels
     - worst slack and TNS per path group, congestion map of the spine
     - written
   * - clock skew of each level and across the hierarchy
     - skew at most 120 ps, port registers within 45 ps of their mean
     - written (``make check-skew``)
   * - hold-buffer share after the clock tree
     - under 7% of cell area
     - written (``make check-cells``)
   * - SLVT share of cells
     - at most 32%
     - written (``make check-cells``)
   * - flat timing of the whole slice with both levels' parasitics
     - no negative slack in any mode, skew at most 120 ps across the hierarchy
       and within each shift group
     - written (``make flat-timing``)
   * - final-netlist shift simulation through every chain, counting each
       group's pulses
     - every chain shifts its pattern through, every group gets equal frames
     - written (``make scan-shift``)
   * - final-netlist BIST simulation
     - every macro passes its march test
     - written (``make bist-netlist``)
   * - four-state simulation after reset
     - no control output unknown after reset
     - written (``make xcheck``)
   * - static IR drop of the staggered shift workload, and maps of both
       workloads
     - 0.8% in a bank and 1.6% at the top at the workload's power
     - written (``make ir-drop``)
   * - equivalence of each level's final netlist with the RTL, scan held off
     - proved
     - written (``make equivalence``)
   * - rate and collide runs on a build with ``SUB_BANKS`` at 1
     - no aliasing between lines that differ only in fold bit 0, and 490 lines
       per 1,000 cycles from the one sub-bank of a bank
     - written (``make bench-one-sub-bank``), builds once the slice takes
       ``SUB_BANKS``

Written means that the script exists, and its figures are kept with the runs.
A check that is planned has not been written or run, and its target counts as
unmet until it has. The read-hit workload's IR drop is part of the sign-off run. The
shift workload's is not, because the sign-off power check takes only the bench's
workload run.
