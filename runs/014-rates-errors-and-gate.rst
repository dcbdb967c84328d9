Bank and sub-bank rates, one error per arming, poison through memory
====================================================================

Three faults of the frozen RTL were repaired together, so that both levels
are laid out once more: a sub-bank served read hits at one line per three
cycles and a bank at about half a line per cycle, one ``ECC_INJECT`` arming
planted an error in both sub-banks of a bank when they wrote in the same
slot, and a line written back with poison came back from memory as good
data. The flow gate was made to compare each scene with its own listed
figure, and ``make signoff`` was added. Runs 022 to 025 lay out the new RTL.

RTL and bench
-------------

Each fault has a bench check that fails on the RTL before its repair
(commit ``89a5762``, with an unused ``mem_fill_poison`` pin added so that the
bench builds) and passes after it.

================================ ============== ==============
bench figure, seed 1             before         after
================================ ============== ==============
``subbank_lines_per_kcycle``     333            498
``bank_lines_per_kcycle``        484            988
``bank_random_lines_per_kcycle`` 475            900
``read_lines_per_kcycle``        994            993
``hit_latency_cycles``           12             12
================================ ============== ==============

The rate run (floors 490, 950 and 850, or 490 each with one sub-bank) runs
at the end of the pressure run in sign-off, which allows twelve runs, and on
its own in ``make bench-one-sub-bank``. In sign-off's simulator the slice
gives 499, 992 and 884.

- Sub-bank (``0ea2b5a``). A sub-bank issued only while its two-entry out
  queue had room for every response on its way, and a read hit reaches the
  queue five cycles after its issue, so every third slot stayed empty. The
  queue has three entries now, and an entry that leaves in the issue cycle
  counts as free.
- Bank credits (``638e156``). A credit went round in about seven cycles,
  so four credits carried about 0.6 commands a cycle. The bank now sends
  the credit in the cycle a sub-bank takes the command, the request buffer
  uses the pulse in the cycle it arrives, the second sub-bank runs its slots
  a cycle behind the first, so credits come back in alternate cycles, and
  each bank's next request alternates between the sub-banks where the
  buffer allows. The loop is four cycles, so four credits carry a command a
  cycle. No intake slot was added, since the bank's 25 chains hold at most
  1,000 flops each and the three-entry queues already take them to 998.
- Arming (``fe40b8a``). The bank disarms sub-bank 1 in a cycle in which
  sub-bank 0 plants. With the slot phases a cycle apart the two no longer
  write in the same cycle, and the rule stays for any case where they do.
- Poison (``b67fb8b``). The slice has a new input ``mem_fill_poison`` and the
  bank a new pin ``fill_poison``. A poisoned fill is installed with two check
  bits of every word flipped, its read miss is answered with the error bit
  and not counted, and every later read counts once. The memory agent of the
  bench keeps the mark of each writeback and returns it.
- The sizing parameter reaches the banks from the macro ``SLC_SUB_BANKS``
  (``17ef3e3``), since sign-off's bench check rejects a parameter override on
  the hardened bank's instances even at its default value.

Synthesis: bank 89,537 cells and 24,947 flops (88,622 and 23,839 before),
top 90,234 cells and 23,965 flops against the new bank views (86,457 and
23,744). The Murphi models were run again (``make model``: no error in
either) but still describe the two-entry out queue and one slot phase.

Flow gate and ``make signoff``
------------------------------

The gate passed any negative slack of a level while one key
``flow_slack_LEVEL`` was listed. Each negative scene and side now needs its
own key (``flow_slack_LEVEL_MODE_CORNER_SIDE``) whose reason starts with the
figure in ps, and fails when the slack is worse than that, when the key is
missing or when its figure can't be read. On the damaged bank (core clock at
half its period) it reported:

.. code-block:: text

   FAIL slack func_slow: setup -413.8 ps (tns -4803359.6 ps), worse than the -1.0 ps that flow_slack_slc_bank_func_slow_setup lists
   FAIL slack func_slow: hold 18.3 ps (tns 0.0 ps), and flow_slack_slc_bank_func_slow_hold does not begin with a figure in ps: about zero, damaged copy
   FAIL slack func_fast: setup -268.9 ps (tns -298900.3 ps), and build/checks/broken/flow/pending has no flow_slack_slc_bank_func_fast_setup

``make signoff`` (``scripts/signoff_checks.sh``) rebuilds both levels, runs
the sign-off command at both levels side by side and then the project's own
checks. It has not yet run whole; see the end of this record.

Clock tree: the scan enable's hold at the top
---------------------------------------------

In run 021 the top missed hold in shift and capture by 403.8 ps on the test
enables of three ``u_control`` clock gates, which the early branch reached
about 540 ps after the test clock edge while their clock arrived about
1,020 ps after it. Stage 9 now moves every clock gate on the early branch
that misses hold to a branch of its own, padded like the others (two gates
and 13 delay cells on run 021's inputs). The registers' branch had taken no
delay at all, because one leaf behind a chain of long-wire buffers
(``u_control.u_axi_front.request_address[13]``) had no setup to spare while
``u_control.u_shadow.access[20]``, clocked 1,136.7 ps after the edge against
the enable register's 281.6 ps, missed hold by 299.4 ps. The padding now
goes on below a buffer whose setup stops it.

Runs 022 to 024: the bank's repair margins
------------------------------------------

======= ============================= =================== ===================
run     bank repair margins (ps)      func setup, slow    hold, fast
======= ============================= =================== ===================
022     setup 0, hold 5               -17.5 (SRAM read    -1.3 (write mask
                                      into the syndrome)  into a data SRAM)
023     setup 20, hold 10             +0.7                +5.3
024     setup 40, hold 10             +6.8                +5.6
======= ============================= =================== ===================

Every other scene of the bank passes in all three. Run 024's bank has
64.8% utilization and chains of 997 and 998 flops. The tops of runs 022
and 023 were stopped, since their bank changed.

Run 024's top (flow of ``881fbc0``), flow gate, setup / hold in ps, against
run 021:

============ ============================ ============================
scene        run 021                      run 024
============ ============================ ============================
func slow    -85.1 / -17.7                -164.0 / +19.9
func fast    +92.9 / -23.9                +84.4 / +7.1
shift slow   -78.4 / -403.8               -16.6 / +16.6
shift fast   +427.1 / -247.4              +397.6 / -9.0
capture slow -201.1 / -403.8              -202.2 / +16.6
capture fast +95.8 / -247.4               +188.8 / -9.0
============ ============================ ============================

The scan enable's hold is met at the slow corner and close at the fast one
(``u_ingress.in_entry[563]`` at -9.0 ps and ``u_bank2/scan_in[18]`` at
-6.2 ps). One clock gate, ``u_control.u_regs.u_gate_target``, stayed on the
early branch, since a repair buffer stood between it and the branch's
buffers, and the tree stage's repair padded it instead. The worst func path
is now ``mem_wb_data``: the writeback queue's read pointer
(``u_mem_if.u_writeback_queue.read_copy[3]``, clocked 115 ps after the
reference register) fans out to 512 multiplexers through slow buffers
(slews up to 140 ps) and long wires to the south pins, 583 ps against 469 ps
inside. Capture setup is the AXI inputs and outputs (``axi_arready``,
-202.2 ps): two long wires between the west pins and the spine, against
half the test period. The shift setup miss is the scan enable's far leaf
to the AXI front end's registers (-16.6 ps). The tree stage's estimate had
read func setup -58.0 ps where the extraction reads -164.0 ps.

Whole sign-off of the run 024 bank
----------------------------------

``signoff run signoff/slc_bank.toml -j 5 --record`` took 1 h 54 min beside
the top's builds and ended SIGNOFF FAIL, 26 groups passed and one failed:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3409 s
   PASS  mutants      2 of 2 items passed, 4097 s
   PASS  ir           2 of 2 items passed, 5261 s
   PASS  routing      6 of 6 items passed, 5543 s
   FAIL  clocks       12 of 15 items passed, 6818 s
           fail slew/func/TT: 77.394 ps (at most 60), u_out.out_data[344]$_DFF_P_/CLK; 7 of 24947 pins over
   PASS  sdc          29 of 29 items passed, 6820 s
   SIGNOFF FAIL slc_bank (not signed off): 26 passed; failed: clocks

Setup +13.1 ps, hold +3.7 ps, 129.16 mW (``runs/signoff.csv``). Stage 10's
clock slew repair had left nine pins over its 70 ps target at the slow
corner (worst 116.1 ps), all behind twins of BUFx24 leaves along the bank's
out edge, which it would not split again. A leaf and its twins may now split
up to three times (commit ``fd6fc79``; run 026).

The mutant group passed with five survivors. The bench's ecc run now kills
two of them (a check-bit flip kept out of the write check, and the data
clock gate held open, which lets the next write overwrite a replayed one),
and nine more of both levels' survivors change nothing that the
specification fixes at the ports (registers rewritten before they are read,
clock gates only more open). One, a miscorrected column of one decoder, is
not reached, because the injector flips only bits 0 and 1 of the first word
and the SRAM models hold one stuck bit each.

Run 025: the top's repair margins
---------------------------------

Run 025 gives the top's repairs at global route the bank's margins (40 ps
setup, 10 ps hold), and the search for clock gates on the early enable
branch walks through repair buffers, so that all three gates move (20 delay
cells). Its bank is byte for byte run 024's. Flow gate, setup / hold in ps:

============ ============================ ============================
scene        run 024                      run 025
============ ============================ ============================
func slow    -164.0 / +19.9               -216.6 / +24.6
func fast    +84.4 / +7.1                 +70.6 / +10.0
shift slow   -16.6 / +16.6                +43.3 / +16.0
shift fast   +397.6 / -9.0                +406.1 / -5.0
capture slow -202.2 / +16.6               -158.5 / +16.0
capture fast +188.8 / -9.0                +172.8 / -5.0
============ ============================ ============================

The worst func path is now bank 2's ``out_kind[0]``, which reaches the bank
pin 746 ps after the bank's clock pin, into the load enables of egress row
1's skid buffer (21 and 40 loads), 652 ps inside the top against 470 ps.
Capture setup is ``u_control.u_axi_front.axi_rdata[20]`` to its west pin,
695 ps of wire and buffers against half the test period outside. The fast
hold misses are mesh inputs into ``u_ingress.in_entry``, clocked 77 ps after
the mean test clock arrival from which their min of 0 counts.

The project's own checks on run 025:

- Hold buffers 11.91% of the top's cell area (26,231 buffers) against 7%;
  run 024 had 12.27%, so the margin is not the cause. 3,286 sit on mesh
  inputs into ``u_ingress.in_entry`` and 3,144 on ``mem_fill_data`` into
  ``u_mem_if.fill_data``; run 020's top had 5.26% and left those inputs'
  func hold negative. Bank 4.22%. SLVT: bank 7.81%, top 9.79%.
- Core clock skew at the top 222.8 ps slow and 119.1 ps fast (bank 55.9 and
  49.2 ps).
- Flat timing of the slice: func setup -213.4 ps slow (3,923 ends), func
  hold met at both corners (+11.0 and +3.8 ps), shift +43.3 / +15.2 ps slow
  and hold -2.9 ps fast (3 ends), capture setup -222.4 ps and hold -19.5 ps
  slow, hold -27.9 ps fast (654 ends).
- Static IR at the fast corner: shift workload, bank VDD 0.093% and VSS
  0.099%, top VDD 1.077% (7.54 mV) and VSS 0.830%; functional workload,
  bank 0.597% and 0.647%, top VDD 4.571% at the bank supply terminals, where
  the script puts each bank's whole power.
- Netlist simulations pass: 126 chains shift through 1,101 frames, BIST
  finds no failing macro, and no control output is unknown after reset.
- The final netlists of both levels are proved equal to the RTL.

Runs 026 and 027: the bank's clock slew and hold margin
-------------------------------------------------------

Run 026 (flow of ``fd6fc79``) splits a BUFx24 leaf and its twins up to three
times. Stage 10 then left no clock pin over 70 ps at the slow corner (worst
69.9 ps, 13 leaves split, 49 buffers resized), against nine pins up to
116.1 ps in run 024. Run 027 widened the bank's hold margin to 15 ps for run
026's one fast hold endpoint, and lost more setup than it gained hold, so
the margin went back to 10 ps (``0d9a74b``) and run 026's bank stands.
Bank flow gate, setup / hold in ps:

======= ==================== ==================== ==================== ====================
run     func slow            func fast            shift slow / fast    capture slow / fast
======= ==================== ==================== ==================== ====================
024     +6.8 / +15.2         +154.8 / +5.6        +2,769.1 / +15.2,    +201.3 / +15.2,
                                                  +2,991.1 / +5.6      +299.2 / +5.6
026     +28.7 / +20.3        +160.1 / -0.1        +2,767.3 / +20.3,    +220.8 / +20.3,
                                                  +2,941.1 / -0.1      +304.5 / -0.1
027     -31.1 / +22.7        +135.6 / +1.7        +2,720.8 / +22.7,    +181.3 / +22.7,
                                                  +2,938.8 / +1.7      +286.3 / +1.7
======= ==================== ==================== ==================== ====================

Sign-off of the run 026 bank, in part
-------------------------------------

``signoff run signoff/slc_bank.toml --only slack,clocks,electrical -j 4``
on run 026's bank:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1961 s
           fail slew/func/SS: 2 pins over; worst rebuffer13803/A 0.3482 ns (at most 0.32), rebuffer30467/A 0.3299 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed, 1964 s
           fail hold/func/FF: -0.000978 ns (at least 0), u_bist.bist_mode$_DFFE_PP_/QN to u_subbank1.u_data_g3_h0.u_cell/wd_in[67]; 2 of 53687 endpoints miss, by 0.001565 ns in all

The clocks group had not ended when this record was written.

The hold miss is the flow gate's one endpoint. The two slews over 320 ps
are new in run 026 and were not read further. Neither level has had a whole
sign-off run on this layout, and ``make signoff`` has not run whole.

Run 026's top
-------------

The top of run 026 first stopped in stage 9: the padding below a branch
connected a delay cell to a held net of the enable tree (ODB-0373), which
commit ``0ae3528`` mends. Flow gate of the top built by that commit, setup /
hold in ps:

============ ============================ ============================
scene        run 025                      run 026
============ ============================ ============================
func slow    -216.6 / +24.6               -136.0 / +20.6
func fast    +70.6 / +10.0                +92.7 / +8.7
shift slow   +43.3 / +16.0                +87.3 / +13.5
shift fast   +406.1 / -5.0                +456.7 / -4.4
capture slow -158.5 / +16.0               +10.6 / +13.5
capture fast +172.8 / -5.0                +217.5 / -4.4
============ ============================ ============================

Router violations 0. Capture setup is met. The project's own checks
(cells, skew, flat timing, IR, netlist simulations and equivalence) ran on
run 025's top, not on run 026's.

Open after these runs
---------------------

The top's func setup (bank outputs into the egress load enables, and
``mem_wb_data``) and capture setup on the AXI pins, the top's hold buffers
(mostly on the mesh and fill inputs) and its clock skew, the bank's one hold
endpoint, its two slews and its utilization, and a whole ``make signoff``
run. Each miss stands in ``signoff/pending`` with its figure.
