Clock slew, scan enable placement and the test modes' input budgets
===================================================================

Runs 016 to 019 rebuilt both levels against the sign-off findings of record
012 that the layout scripts and constraints can reach: clock-pin slew at the
typical corner at both levels, the bank's slews over 320 ps, the shift
budget of ``scan_en`` and the AXI inputs' setup in capture. Each run was
judged by the flow gate (``make check-flow``, extracted wires), and the
last by sign-off.

Clock-pin slew (commit ``c950eea``)
-----------------------------------

Sign-off had found 131 bank and 55 top register clock pins over 60 ps at the
typical corner (worst 83.9 and 104.1 ps). The flow's own extraction of the
run 015 databases showed why: the tree builder meets its 70 ps sink slew on
its own wire estimate, and the routed leaves came out at up to 124.5 ps
(bank, ``clkbuf_leaf_203_clk``, a BUFx10 driving 30 pins) and 150.9 ps
(top, ``clkbuf_leaf_54__026777_``, a BUFx5 driving 19 registers and a
shadow SRAM's clock pin) at the slow corner. The ratio of typical to slow
slew on those pins was 0.70.

Stage 10 now swaps every clock buffer that drives a pin over
``clock_slew_target`` (70 ps at the slow corner, global route parasitics)
for the next stronger buffer of its threshold voltage, and gives one that is
already a BUFx24 a twin on the same input net that drives the farther half
of its sinks, then repeats up the tree. Tried on the extracted run 015
databases before the run, it took the bank from 124.5 to 70.5 ps (41
resized, 7 split) and the top from 150.9 to 66.1 ps (13 resized).

In the same commit the bank takes the top's slew repair on routed wires, 15%
below the limit, for its five pins over 320 ps.

Test-mode constraints (commit ``eb74037``)
------------------------------------------

- ``scan_en`` in shift was constrained on ``test_clk`` itself, and sign-off
  measured its budget at -295.9 to 3,037 ps of the mean arrival, against at
  least 3,333 ps. It now counts from the mean test clock arrival
  (``at_mean_arrival test_clk``), as the other scan ports do.
- In capture every functional pin had half the test period outside, which
  left the AXI inputs 666.7 ps inside against 901.8 ps in func, and
  ``axi_arvalid`` missed capture setup by 121.9 ps. The AXI pins now keep
  their func inside time in capture (431.5 ps outside).

Run 016: both levels, flow of ``eb74037``
-----------------------------------------

Flow gate, setup / hold in ps:

============ ======================== ========================
mode         bank, slow / fast        top, slow / fast
============ ======================== ========================
func         +22.6 / +21.7,           -114.0 / +19.4,
             +190.1 / +3.8            +82.2 / +6.2
shift        +2,730.8 / +21.7,        -181.2 / +19.1,
             +2,988.6 / +3.8          +407.6 / -4.3
capture      +249.3 / +21.7,          -181.2 / +19.1,
             +406.5 / +3.8            +299.3 / -4.3
============ ======================== ========================

The top's func setup gained 68 ps, and the bank outputs into the egress were
no longer the worst paths: the 651 mesh input ends were, worst
``mesh_req[72]`` into ``u_ingress.in_entry[72]`` at -114.0 ps. That path
carried five hold buffers (about 230 ps) that the hold repair had placed for
the test modes, where the functional inputs had a min input delay of 0.

Shift and capture setup fell to -181.2 ps on the sampled scan enable into
the scan enables of ``u_control.u_axi_front``: legalization had moved those
24 registers out of the west repeater channel to the spine's edge, and left
their enable leaf buffer, which is kept as built, 190 um west of them. Their
enable pins saw 930 ps of slew.

A whole sign-off run of the run 016 bank (``-j 6``) was stopped by the
machine's memory limit while the top was being built beside it; started
again at ``-j 4``, it passed every group that it reached in 1 h 35 min
(lock, size, design, structure, equivalence, LVS, placement, bench, RTL,
coverage, crossings, parasitics, slack 54 of 54, corners, grid, gatesim,
power, DRC, IR, routing, macros, mutants) but electrical: the five slews of
record 012 were gone, and two new pins were over 320 ps at the slow corner,
``scan_enable_l2_8/A`` at 344.3 ps and ``scan_enable_l2_12/A`` at 336.0 ps,
on a 324 um branch of the scan enable tree, which the repairs skip. It was
stopped for run 018 before the clocks group.

Run 017: top, flow of ``c611686``
---------------------------------

Two changes, for the two findings of run 016 at the top:

- ``3e8b91c``: after each eviction of logic from the repeater channels, every
  scan enable buffer more than 30 um from the centre of its loads goes to
  the load nearest that centre, leaves first (36 buffers on the run 016
  detailed placement).
- ``c611686``: in shift and capture the functional inputs get a min input
  delay of 333 ps, a quarter of the test clock period: the tester holds them
  that long after each edge. Their max delays and the func budgets are
  unchanged.

Flow gate, setup / hold in ps: func -78.2 / +10.9 slow, +106.9 / +1.8
fast; shift +134.2 / +18.1 slow, +471.9 / +7.0 fast; capture +129.4 / +18.1
slow, +312.2 / +7.0 fast. The worst routed clock-pin slew in the flow's
extraction was 74.1 ps at the slow corner.

Run 018: bank enable tree in the slew repair, flow of ``9dfb640``
-----------------------------------------------------------------

The last slew repair after global route now freed the scan enable tree's
buffers and nets. At the bank the two pins came to 137.8 and 126.7 ps in the
flow's extraction, and the gate gave func +21.6 / +16.5 slow and
+187.9 / +2.9 fast, shift +2,739.4 / +16.5 and +2,992.4 / +2.9, capture
+257.9 / +16.5 and +404.3 / +2.9.

At the top the gate gave hold in shift and capture at the slow corner of
-270.3 ps (208 ends of ``u_control.u_policy.held``, and 6,900 scan enable
pins in all in shift), and func hold of -29.7 ps. This was read at the time
as the repair sizing up the top's enable tree and undoing the hold delay
placed for it, and commit ``984aad4`` limited the repair to levels whose
enable is constant in every mode (``routed_slew_scan_enable``, set by the
bank). Run 020 showed that reading wrong: the top's hold miss is already
there before any repair of stage 10 (-302.6 ps in run 018 and -395.6 ps in
run 020 at the start of global route), so it comes from the clock tree
stage; see run 020. The limit stays, since the repair has no reason to
touch an enable that is timed. The bank of ``984aad4`` came out equal to
run 018's (the same database, netlist, views and GDS); the top of that
commit was stopped during global route for run 020 (it is run 019).

A whole sign-off run of the run 018 bank (``-j 5``) passed every group that
it reached in 56 min (size, structure, design, bench, equivalence, coverage,
LVS, crossings, RTL, grid, placement, gatesim, parasitics, slack 54 of 54,
corners, power, DRC) but electrical: the enable tree's two pins were gone,
and two clock gates' test enables were over 320 ps,
``u_subbank0.u_miss.g_entry[3].u_fill_gate.u_cell/SE`` at 323.9 ps and the
high gate's at 320.2 ps. They hang on the tree's early branch, which the
repair still skipped: ``scan_enable_early_3``, a BUFx8, drives seven gates
over 208 um (276.0 ps in the flow's extraction). The run was stopped for run
020.

Run 020: the early branch too, flow of ``edb993e``
--------------------------------------------------

The bank's routed slew repair now takes in the early branch as well. In the
flow's extraction no test enable pin of the bank is over 200 ps; the pin of
run 018 sees 17.9 ps behind a new repeater. No bank clock pin is over 78 ps
at the slow corner.

Flow gate, setup / hold in ps:

============ ======================== ========================
mode         bank, slow / fast        top, slow / fast
============ ======================== ========================
func         +36.6 / +18.3,           -47.2 / -20.4,
             +181.6 / +2.9            +108.1 / -25.0
shift        +2,746.5 / +18.3,        -76.0 / -404.4,
             +2,996.3 / +2.9          +433.7 / -240.3
capture      +260.2 / +18.3,          -76.0 / -404.4,
             +398.0 / +2.9            +295.2 / -240.3
============ ======================== ========================

The bank's views changed with the repair of its enable tree, so the top was
built again from its floorplan. Its func setup is the best so far
(-47.2 ps, 1,666 ends: ``u_bank3/out_kind`` into the egress rows and skid
buffers, 1,632 of them, and ``mem_wb_data`` at -35.1 ps), and the mesh
inputs, which carry no test-mode hold buffers now, are met at the slow
corner but for 7 ends at -14.3 ps. Their hold at the fast corner in func is
short by up to 25.0 ps on 624 ends, with a min input delay of 0 and the
``u_ingress.in_entry`` registers clocked after the mean arrival.

Hold in shift and capture fails by up to 404.4 ps. The worst ends are three
clock gates of ``u_control`` (``u_shadow.u_gate_access``,
``u_policy.u_gate_tables``, ``u_regs.u_gate_target``): their test enables
hang on the enable's early branch (``scan_enable_early_0``), which reaches
them 540 ps after the test clock edge, while their clock arrives about
1,020 ps after it, behind the core tree's ten balance buffers. The clock
tree stage padded no branch for them: the register branch had hold at
-157.2 ps and setup at -126.9 ps at once (``scan enable: 0 delay cells in
front of scan_enable_registers``), and the hold repair gave up 12,011 ends
that would have taken setup slack. In run 017 the same stage put 7 delay
cells in front of that branch and met hold. The early branch suits the
banks' enable pins and the gates near the root, not gates deep in the core
tree; those need a branch of their own, delayed like the registers'.

Test-mode budgets taken back (commit ``8897408``)
-------------------------------------------------

The early sign-off run of the top on run 020's placement failed the SDC
group: sign-off asks of every functional pin in shift and capture a min
delay of at most 0 and a max of at least half the period. The AXI pins'
capture budget of 431.5 ps (``eb74037``) and the 333 ps min of the
functional inputs in both test modes (``c611686``) broke that, and were
taken back; with them back at half the period and 0, the early run's SDC
group passed 31 of 31 items, ``scan_en``'s shift budget among them. Run 020's
top was therefore built with constraints that the project no longer holds:
its figures below show what the layout scripts of ``edb993e`` did, and the
top of the committed constraints is run 021. The mesh inputs' conflict
between test-mode hold and func setup, and the AXI inputs' capture setup,
are open again; the way out is on the clock side (the ``u_ingress.in_entry``
registers clocked nearer the mean arrival), not in the budgets.

Own checks on run 020
---------------------

Run at commit ``edb993e`` on the run 020 databases:

- Cells (``make check-cells``): hold buffers 4.06% of cell area at the bank
  and 5.26% at the top (under 7%); SLVT 6.53% of the bank's cells and
  21.52% of the top's (at most 32%); utilization 65.63% at the bank and
  87.66% at the top.
- Skew (``make check-skew``), slow / fast: bank 67.3 / 67.2 ps, each bank's
  shift group the same; top core clock 156.0 / 91.6 ps (103.1 ps fast across
  the hierarchy), from ``u_control.u_policy.counts[67]`` to
  ``u_control.u_shadow.access[136]``; top shift group 156.0 / 108.2 ps.
  Limit 120 ps.
- Netlist simulations (``make scan-shift bist-netlist xcheck``): 126 chains
  shift through 1,101 frames, each group clock pulsing 1,101 times; BIST
  passes with no failing macro; no control output is unknown after reset at
  either level.
- Flat timing of the slice with four routed banks (``make flat-timing``),
  setup / hold in ps: func slow -96.8 (1,914 ends) / -24.4 (15 ends), func
  fast +90.8 / -29.9 (647 ends); shift and capture slow -76.0 (3 ends) /
  -404.4 (117 ends); shift fast +433.7 / -240.3 (974 ends), capture fast
  +249.4 / -240.3 (974 ends).
- Static IR at the fast corner (``make ir-drop``): shift workload, bank VDD
  0.101% and VSS 0.083%, top VDD 1.040% (7.28 mV) and VSS 0.801%, under
  1.6%; functional workload, bank 0.640% and 0.517%, top VDD 4.443%
  (31.10 mV) and VSS 3.429% at the bank supply terminals, where the script
  puts each bank's whole power.

Open after these runs
---------------------

At the top: func setup (bank 3's outputs into the egress, ``mem_wb_data``)
and func hold on the mesh inputs, the test enables of three clock gates deep
in the core tree in shift and capture, and the core clock skew. Each stands
in ``signoff/pending`` with its figure. The sign-off runs on run 020 are in
the next section as far as they had come when this record was written.

Whole sign-off of the run 020 bank
----------------------------------

``signoff run signoff/slc_bank.toml -j 5 --record``, started with the rows
``slc_bank:clocks`` and ``slc_bank:electrical`` removed from the pending
list, took 1 h 46 min beside the top's build and the project's own checks,
and ended SIGNOFF PASS: 27 groups passed, 7 were not applicable. The
figures are in ``runs/signoff.csv``: setup +43.0 ps, hold +1.3 ps,
128.46 mW, cell area 17,831.6 um2. The log's last lines:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3339 s
   PASS  slack        54 of 54 items passed, 3346 s
   PASS  routing      6 of 6 items passed, 5212 s
   PASS  exceptions   3 of 3 items passed, 6336 s
   PASS  clocks       15 of 15 items passed, 6338 s
   PASS  constrained  26 of 26 items passed, 6338 s
   PASS  sdc          29 of 29 items passed, 6340 s
   SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

The hold slack of 1.3 ps is thin: the flow gate read +2.9 ps at the fast
corner, and a bank hold margin above the repair's 5 ps would give the top's
flat timing room.

A whole sign-off run of the run 020 top started beside it was stopped after
its first groups (lock, size, structure, design, equivalence, bench,
coverage, RTL passed), when the early run showed the test-mode budgets
wrong.

Run 021: the top of the committed constraints, flow of ``8897408``
------------------------------------------------------------------

The top was built again with the test-mode budgets at half the period and
a min of 0 (the bank is run 020's). Flow gate, setup / hold in ps: func
-85.1 / -17.7 slow, +92.9 / -23.9 fast; shift -78.4 / -403.8 slow,
+427.1 / -247.4 fast; capture -201.1 / -403.8 slow, +95.8 / -247.4 fast.
Router violations 0. The clock gates behind the early enable branch still
miss hold by about 400 ps, and capture setup misses by 201.1 ps. These
paths were not read for lack of time. No own check or sign-off group has run
on this top yet; the pictures, IR maps and own-check figures in the README
are run 020's.
