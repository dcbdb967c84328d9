Figures after the repairs: runs 029 to 035
==========================================

The layout of record 015 (run 028) was worse than the project's figures
before the repairs of record 014, at commit ``89a5762``: the bank failed
sign-off on one port register's skew, and the top's func setup, flat
timing, capture setup, clock skew, hold buffers and functional IR were
worse. This record gives the cause of each, the changes to the flow, the
runs that tried them, and the sign-off runs of the result.

========================================== =============== =============== ===============
figure                                     before          run 028         run 035
========================================== =============== =============== ===============
bank whole sign-off                        PASS (run 020)  FAIL (clocks)   all items pass
bank utilization                           65.63%          67.00%          66.90%
top func setup, slow corner, flow gate     -85.1 ps        -159.5 ps       -109.8 ps
flat timing, func setup, slow corner       -96.8 ps        -175.4 ps       -192.0 ps
top capture setup, slow corner, sign-off   -121.9 ps       -164.4 ps       +34.0 ps
top core clock skew, slow corner           156.0 ps        212.2 ps        69.5 ps
top hold buffers, share of cell area       5.26%           7.75%           9.42%
top static IR, functional, own script      4.443%          4.614%          4.600%
========================================== =============== =============== ===============

Runs 029 to 031: the bank
-------------------------

The three-entry out queues of record 014 added flops to a die sized at the
freeze, which took the routed bank to 67.00% of its core. Two larger cores
were tried with the flow of that time:

- Run 029, 8 um taller (332 x 242 um): global routing overflowed, 141% of
  capacity at the foot of the south data pair's channel, with three
  placements (plain, a routing adjustment on the edge strip, and
  routability-driven placement).
- Run 030, 8 um wider (340 x 234 um): the south SRAMs' read paths
  (``u_subbank1.u_data_g0_h0`` into ``raw_syndrome``) missed setup by
  16.4 ps with the SRAM clock on the nearest leaf, 58.2 ps on a leaf of the
  mean arrival and 39.3 ps on the earliest leaf; the ECO stage ended at
  -37.9 ps setup and -13.4 ps hold at the slow corner. A routed setup repair
  tried as an ECO (``repair_timing`` on the routed wires, 1,107 cells,
  2,039 nets routed again) gave -61.8 ps and was taken out.

The bank stays 332 x 234 um (commit ``9845c41``). Run 031 is the bank of
that outline with the flow changes below (commits ``58a03ff`` to
``ae558e1``): func setup +9.0 ps and hold +5.7 ps in the flow gate,
utilization 66.90% (cells 18,801 um2), hold buffers 5.39%. Its whole
sign-off run (``-j 4``, 2 h 9 min) ended SIGNOFF FAIL with 25 groups passed
(slack with setup +22.1 ps and hold +6.7 ps, DRC, LVS, IR, routing, sdc,
exceptions, constrained and the rest):

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 4304 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
   OPEN  clocks       14 of 15 items passed, 7722 s
           fail port_skew/func/SS/core_clk: 0.0488 ns (at most 0.045045), u_intake.cmd_credit$_DFF_P_/CLK at 0.5044, mean 0.4556; 1 of 1349 port registers over

The port register of record 015, ``u_out.out_data[344]``, passed; the mean
that sign-off holds port registers to is that of all 24,947 registers of
the clock. Runs 034 and 035 mend the two items in the ECO stage (below):
run 034 adds the port buffers, run 035 the port registers' clock pins, and
each is run 031 up to detailed routing.

Causes and changes
------------------

Bank port skew. The ECO stage of record 015 gave ``u_out.out_data[344]``'s
clock pin a clock buffer of its own, 90.5 ps after the port registers'
mean. The stage now moves a slow clock pin to the nearest tree net of the
same clock origin whose driver arrives within 10 ps of its own leaf's at
both corners, or to a copy of its leaf buffer driven from the leaf's input
net (``f5f2d0e``). In run 031 and run 034 the stage moved 21 register pins
to such a copy and no register got a clock buffer of its own.

Top func setup. The worst ends are the mesh inputs into
``u_ingress.in_entry``. Their input budget of 585 ps counts from the mean
clock arrival, and their hold (min 0 from the mean) binds in capture mode at
the fast corner, where the test clock's own tree before the clock mux adds
about 160 ps of latency to the core clock's; the same path's func setup is
timed at the slow corner. On run 032 at global route, ``in_entry[511]``
needed 94 ps of path delay for capture hold at the fast corner (80.1 ps
between the reference register's early arrival and its own late one, with
8 ps of uncertainty and 5.8 ps of hold time), while func setup at the slow
corner left 134.5 ps for the same path (900.9 ps less 585 ps of budget,
27 ps of uncertainty, 12.8 ps of setup time and 141.6 ps between the
reference register's late arrival and its own early one). The derates make
most of both gaps: 5% of about 900 ps of latency at the slow corner on each
side, and OpenSTA credits no common clock path between a reference pin and
the capturing register (a two-register probe in sta gave 0.0 ps of clock
reconvergence pessimism). The hold buffers, RVT BUFx4 at a chain's small
load, take 2.1 times their fast delay at the slow corner, or 2.3 times with
the derates, so the 94 ps cost about 215 ps at the slow corner against the
134.5 ps that setup leaves: about -80 ps at best, whatever the padding.
Three changes were tried:

1. The constraints pick the port budgets' reference register when they are
   read; read before the wires were estimated, they picked it without wires
   and the repairs padded hold against an arrival 23 ps early. Each stage now
   reads them again after its estimate (``58a03ff``). Run 032: -139.8 ps in
   the flow gate, against -159.5 ps in run 028.
2. SLVT delay cells for hold repair at the top (``dd5d50e``), whose slow
   delay is 1.8 times the fast one: run 033. The repair then stopped short
   (RSZ-0064) and left hold at -38.3 ps at the fast corner and -60.0 ps at the
   slow one in shift and capture, with 620 ends under 5 ps on the routed
   wires, where run 032 had met hold. Hold may not get worse, so this was
   reverted (``37c13dc``); func setup had been -115.8 ps after the repair,
   against -162.5 ps in run 032.
3. The mesh ends are over-padded: on run 032 at global route their capture
   hold at the fast corner was +16 to +28 ps, with the repair's margin at
   10 ps. The ECO stage's hold target of 5 ps on routed wires would allow a
   smaller margin; not tried for want of time.

Top capture setup. ``axi_arvalid`` into ``u_control.u_axi_front.offer_read``
ran out and back through the west repeater channel, where a synthesized
inverter stood (``_106603_`` at x = 84 um in run 028). The channels now keep
synthesized inverters out (``17477ee``). In run 032 the worst capture setup
at the slow corner was -60.5 ps on the scan enable branch of the banks,
not the AXI inputs, and the ECO stage's held-net sizing (below) took it to
+9.2 ps in a trial.

Top clock skew. Three clock gates of ``u_control`` sat on the early branch
of the core tree, so their 1,184 registers arrived 137 to 179 ps after the
tree's mean. The clock tree stage now moves each listed gate up the tree,
buffer by buffer, until its registers' mean arrival is nearest the tree's
(``da56c88``): in run 032 the gates went up three or four buffers and their
registers ended -26.3 to +25.8 ps from the mean; the top's own core clock
skew was 65.6 ps at the slow corner. Across the hierarchy, with the banks'
registers, it was 140.7 ps.

Top hold buffers. Most are on the mesh and fill inputs: on run 032 at
global route, 3,234 on ``mesh_req_wdata`` into ``u_ingress``, 475 on
``mesh_req``, 355 on ``mesh_req_wbe``, and about 4,400 on ``mem_fill_data``
into ``u_mem_if``, from the same capture hold as above. Run 032 ended with
15,377 hold buffers, 6.79% of cell area.

Functional IR, own script. The script puts each bank's whole power at its
supply terminals; the figure follows the banks' power, which grew with the
repairs of record 014 (sign-off power of the bank at the typical corner
128.46 mW in run 020, 130.20 mW in run 028). Sign-off's own IR check, which
spreads each bank's current over its cells, passed on run 028 at both
levels.

ECO stage: held nets, port buffers and port registers
-----------------------------------------------------

Three more misses came to light on runs 031 and 032:

- Sign-off's electrical check failed on the run 031 bank: the input
  ``out_ready`` met an OR2 gate with no buffer between. The setup repair of
  the detailed placement stage had taken out the buffer that each port gets
  after global placement, and eleven more ports (``cmd_req[40]``,
  ``cmd_req[4]``, ``cmd_valid``, ``cmd_wbe[2]``, ``cmd_wbe[5]``,
  ``cmd_wdata`` bits 84, 127, 353, 358 and 359, and ``scan_out[24]``) met no
  buffer either. The ECO stage now inserts the level's port buffer at the
  pin of each signal port whose net meets no buffer (``6d30b84``).
- The top's scan enable tree is held as built, so the ECO stage had only
  reported its slew misses: on run 032, a leaf that the placement repair had
  left a BUFx2 took 24 enable pins to 337 ps, and four BUFx2 wire-length
  buffers took their inputs up to 536 ps, against the 320 ps limit. The ECO
  stage now gives such a net's driver the smallest larger size of its kind
  that brings its inputs under 300 ps with their hold kept at 5 ps or more
  (``f939453``).
- Sign-off's clocks check holds each register on a port's path within 45 ps
  of the mean arrival of all the registers of its clock; on the run 031
  bank a late leaf clocked ``u_intake.cmd_credit`` 48.8 ps after it. The ECO
  stage now moves the clock pin of each flip-flop on a port's path that is
  over 35 ps from that mean at the slow corner to the nearest tree net of
  the same origin within 60 um that brings it within 20 ps of the mean at
  both corners (``0d76779``). In run 035 it moved ``edge_fill_poison``
  (528.1 ps against a mean of 484.7 ps) and ``u_intake.cmd_credit``
  (536.7 ps) in its second round.

Bank runs 034 and 035 in the flow gate, setup / hold in ps:

======= ==================== ==================== ==================== ====================
run     func slow            func fast            shift slow / fast    capture slow / fast
======= ==================== ==================== ==================== ====================
031     +9.0 / +19.2         +122.0 / +5.7        +2,722.7 / +19.2,    +153.4 / +19.2,
                                                  +2,986.2 / +5.7      +266.4 / +5.7
034     +10.0 / +18.0        +124.8 / +5.7        +2,709.5 / +18.0,    +156.3 / +18.0,
                                                  +2,974.8 / +5.7      +269.2 / +5.7
035     +10.0 / +18.0        +146.8 / +5.7        +2,709.5 / +18.0,    +208.4 / +18.0,
                                                  +2,974.8 / +5.7      +298.9 / +5.7
======= ==================== ==================== ==================== ====================

The ECO stage of run 035 took six rounds and 25 cells (twelve port buffers,
slew and hold buffers, and the clock copies of record 015's rule) and left
nothing over its targets; the router ended with 0 violations. Bank 035:
hold buffers 5.39% of cell area (12,636), SLVT cells 8.81%, utilization
66.90% (cells 18,803 um2), core clock skew 77.5 ps at the slow corner and
49.8 ps at the fast one; its final netlist is proved equal to the RTL
(``make equivalence-bank``).

Top runs 032 to 035
-------------------

Run 032 is the top of the flow of ``ae558e1`` against the run 031 bank;
run 033 the same with hold repair limited to SLVT delay cells (above);
run 034 the flow of ``37c13dc`` (the ECO stage's held-net sizing and port
buffers) against the run 034 bank; run 035 the flow of ``471b260`` against
the run 035 bank, which is the committed layout. Each reads its own bank's
views, so synthesis differs: 89,776 cells against run 031's bank, 82,554
against run 034's and 90,374 against run 035's. Top flow gate, setup / hold
in ps:

============ ==================== ==================== ====================
scene        run 032              run 034              run 035
============ ==================== ==================== ====================
func slow    -139.8 / +14.5       -99.3 / +21.3        -109.8 / +23.6
func fast    +64.2 / +6.9         +86.2 / +5.5         +84.4 / +9.2
shift slow   -60.5 / -1.6         +120.2 / +5.4        +97.4 / +6.8
shift fast   +440.9 / +1.9        +427.8 / -1.3        +449.2 / +3.1
capture slow -60.5 / -1.7         +83.1 / +5.4         +54.7 / +6.6
capture fast +235.6 / +1.8        +271.4 / -1.4        +280.9 / +3.0
============ ==================== ==================== ====================

Run 032's shift and capture setup miss was the slow scan enable leaf that
the held-net rule now sizes. In run 035 that rule took four drivers to larger
sizes in two rounds (a BUFx3 to a BUFx12 the furthest), and gave the fifth, which no size served
(three enable inputs at 330 ps), a buffer in the third; the stage left
nothing over its targets, and the router ended with 0 violations. Hold
buffers: 6.79% of cell area in run 032 (15,377), 7.01% in run 034 (16,388)
and 9.42% in run 035 (21,689); hold repair in the clock tree stage of run
035 inserted 10,965 and in the global route stage 13,478; on run 032 most
were on the mesh and fill inputs.

In run 035 the worst func ends at the slow corner (extracted wires, the
flow's own reading) are ``u_mem_if.u_writeback_queue.read_copy`` into
``mem_wb_data`` (-109.8 ps, against 405 ps of output budget), ``u_bank3``'s
``out_valid`` into ``u_egress`` (-104.0 ps, 972 ends), the mesh inputs
(``mesh_req`` -99.7 ps, ``mesh_req_wbe`` -96.6 ps, ``mesh_req_wdata``
-96.4 ps) and the writeback queue's slots (-59.1 ps).

Own checks of run 035 (``make`` targets on the run 035 build):

============= ======= ====================================================
check         result  figure
============= ======= ====================================================
flow gate     pass    every scene within its listed figure
floorplan     pass    bank chains 997 and 998 flops, top at most 922
cells         fail    top hold buffers 9.42% of cell area (21,689) against
                      under 7%; bank 5.39%; SLVT bank 8.81%, top 9.29%;
                      bank utilization 66.90%
skew          pass    bank 77.5 / 49.8 ps, top 69.5 / 36.5 ps, across the
                      hierarchy 98.4 / 57.9 ps (slow / fast)
flat timing   fail    func setup -192.0 ps slow (2,493 ends); capture setup
                      -69.1 ps slow (59 ends); capture hold -50.0 ps slow
                      (671 ends) and -19.3 ps fast (638 ends)
IR drop       pass    shift: bank 0.099%, top VDD 1.087%; functional: bank
                      0.647%, top VDD 4.600% at the bank terminals, pending
netlist sims  pass    staggered shift of 126 chains, BIST, reset check
equivalence   pass    both levels proved
============= ======= ====================================================

Flat timing reads the banks' own netlists and wires where the flow reads
their timing models, and counts the mean clock arrival over all registers,
the banks' 99,788 with the top's 23,965. In capture mode the reference
register that this mean picks is clocked at 921.5 ps at the slow corner,
while the test clock reaches ``u_ingress.in_entry`` at 1,139.9 ps, so the
mesh inputs' hold, met against the top's own reference in the flow gate,
misses by up to 50.0 ps there; in func mode the two agree. The cause of the
gap between the banks' and the top's test clock arrival in capture mode has
not been looked into; run 028's flat timing met hold in every mode.

Sign-off
--------

Both runs read the run 035 build (flow of ``471b260``) from the project's
own tree. The bank's ran beside the top's layout for its first hour, then
beside the own checks and the top's run. One of those checks was started
with a thread count on make's command line, which is among every stage's
inputs, and rebuilt the bank's stages 1 to 8 into the build while the
bank's run went on; it was stopped at stage 9 and those files were put back
from the run 034 build, whose stages up to detailed routing are the same
files. The bank's groups that read them (placement, rtl, structure) had
passed before it.

Bank, whole run (``signoff run signoff/slc_bank.toml -j 4 --record``):
every check item passed, and the verdict line still
reads SIGNOFF FAIL, after 2 h 16 min:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 8127 s
           fail pending/*: nothing fails under the pending row slc_bank:clocks: remove the row
   SIGNOFF FAIL slc_bank (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port skew and clock-pin slew passed; the failed item is the pending row of
run 028's port skew miss, which nothing failed under. The row is removed;
a whole run without it was not made for time. Slack passed with setup
+22.0 ps and hold +6.1 ps, electrical passed (19 of 19), and so did DRC,
LVS, IR, routing, sdc, exceptions, constrained, bench (15 of 15), mutants
and the rest; power 129.83 mW (``runs/signoff.csv``).

Top, slack and electrical only (``--only slack,electrical -j 4``; a whole
run takes over five hours at this level, and the timing audits alone over
three): electrical passed (19 of 19) and slack is open, after
about an hour:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 3641 s
           fail setup/func/SS: -0.10728 ns (at least 0), u_bank3/out_valid to u_egress.gen_row[1].u_row.response_data[183]$_DFFE_PP_/D; 1840 of 51330 endpoints miss, by 58.97 ns in all
           fail output_setup/func/SS: -0.075014 ns (at least 0), u_mem_if.u_writeback_queue.read_copy[5]$_DFFE_PP_/QN to mem_wb_data[185]; 62 of 1157 endpoints miss, by 1.725 ns in all

Func setup is met at TT (+18.3 ps) and FF (+82.4 ps); capture setup is
+34.0 ps at SS, shift +100.2 ps; hold is met in every mode and corner, the
worst +0.7 ps (capture, FF). Sign-off times the banks by their Liberty
views, as the flow gate does, and agrees with the flow gate's -109.8 ps;
flat timing's capture hold miss does not appear here.

The early sign-off of both placed levels (``--early``) passed its five
groups, sdc among them (31 of 31 items at the top).

Open after these runs
---------------------

- The top's func setup at the slow corner (-109.8 ps in the flow gate):
  the writeback data outputs, one bank's ``out_valid`` into the egress, and
  the mesh inputs, which can't meet both their capture hold at the fast
  corner and their func setup at the slow one with these budgets and
  derates (above); three attempts are listed above.
- The top's hold buffers, 9.42% of cell area against under 7%.
- Flat timing of the slice: func setup -192.0 ps, and capture hold on the
  mesh inputs (-50.0 ps slow, -19.3 ps fast) against the reference register
  that the mean over all registers picks; the gap between the banks' and
  the top's test clock arrival in capture mode is not yet explained.
- The functional IR drop at the bank terminals in the own check (4.600%).
- The top's timing audits (clocks, sdc, exceptions, constrained) and the
  rest of its groups were not run on run 035, and ``make signoff`` has not
  given a verdict at both levels.
- The Murphi models still have the two-entry out queue and one slot phase
  of record 014's earlier RTL.
