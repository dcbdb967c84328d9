Mutant check, baseline and first draw
=====================================

``signoff run signoff/slc_slice.toml --only design,mutants`` first stopped
before drawing mutants. With no mutant on, five of the twelve bench runs
(regs, policy, shadow, reset and bist) failed on the RTL as Yosys reads it,
while all twelve passed on the RTL source::

    ERROR mutants  0 of 1 items passed, 156 s
      error run: with no mutant on, run test=policy of slc_tb does not pass on
      the RTL as Yosys reads it: ... 41 errors

    regs    cycle 14077: TARGET[0] after writing ones (0100) reads 000000ff,
            expected 00001fff
    policy  cycle 4721: first epoch: HELD[1] 0, expected 1

The failing runs all read registers written through a slice at a variable
offset (``target[13*class_id +: 8] <= ...``). Yosys turns such a write into a
shift by the negative offset and writes it out as a part-select of a narrow
vector at a negative index. The standard reads the bits outside the vector as
X, which Icarus does, but the Verilator that the sign-off uses wraps the index
instead, so every write at a nonzero offset lands outside its mask. A
three-line reproduction shows ``data[$signed(-4) +: 16]`` reading
``xxxx10100101xxxx`` in Icarus and ``0000000000001010`` in Verilator.

The four such writes (class targets, held counts, probabilities, shadow access
counters) now loop over the classes with constant slices. Behaviour is
unchanged, and all twelve runs pass on both readings.

The first draw then ran. Four new bench checks (class counters after a
full-set eviction in every sub-bank, a tag error planted in every sub-bank,
dirty victims queued behind held responses, and an AXI read racing a write)
caught four survivors.

========================== ============== ================
run                        all modules    control logic
========================== ============== ================
slice, before new checks   19 of 30       8 of 20
slice, after               22 of 30       9 of 20
bank, all twelve runs      26 of 30       17 of 20
bars                       26 of 30       14 of 20
========================== ============== ================

The bank passes both bars. The slice misses them. Its survivors are BIST fault
detection (five mutants that show only when a memory is faulty, which no bench
can make without reaching inside the design), BIST timing alone (three),
resets lost on copies of a register that is always written before use
(two, probably equivalent, but the slice is too large for the proof), a tag bit
beyond the two that the injector flips, the LFSR seed, and one that only
delays a policy delivery by a cycle. They stand in the pending list.

Coverage with all twelve runs: slice 98.4% of lines and 97.5% of branches, bank
99.3% and 99.1%. Not reached: BIST failure paths, saturation of 32-bit
counters, and AXI transfers cut off by a core reset.
