Hold repair of only the missed ends, and the whole sign-off run (run 036)
========================================================================

This record gives the ``make signoff`` run on run 035 (the bank's first
whole run with the stale pending row gone, the top's first whole run since
run 015), the cause of the top's hold-buffer share, and run 036, the top of
the flow that mends it.

``make signoff`` on run 035
---------------------------

The run started from the main tree at commit ``6dae1c4``, whose flow is that
of ``471b260``. Its rebuild step found every result up to date (8 s), and
the two sign-off runs started side by side (bank ``-j 4``, top ``-j 8``).

Bank, whole run, 9,242 s:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9229 s
   PASS  clocks       15 of 15 items passed, 9231 s
   PASS  constrained  26 of 26 items passed, 9231 s
   PASS  sdc          29 of 29 items passed, 9233 s
   SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every group passed, among them slack (54 of 54; setup +22.0 ps, hold
+6.1 ps), electrical (19 of 19), DRC, LVS, IR, routing, bench (15 of 15),
mutants, gatesim and crossings; power 129.83 mW (``runs/signoff.csv``).

The project's own checks then ran beside the top's run:

============= ======= ====================================================
check         result  figure
============= ======= ====================================================
flow gate     pass    both levels, every scene within its listed figure
floorplan     pass
cells         fail    top hold buffers 9.42% of cell area (21,689) against
                      under 7%; bank 5.39%
skew          pass    as in record 016
flat timing   fail    as in record 016 (func setup -192.0 ps, capture hold
                      -50.0 ps slow and -19.3 ps fast)
IR drop       pass    shift at both levels; the functional figures are
                      shown and left to the sign-off (top VDD 4.600%)
netlist sims  pass    scan shift of 126 chains, BIST, reset check
equivalence   pass    both levels proved
============= ======= ====================================================

The top's whole run is given below, under Sign-off.

Top hold buffers: the cause
---------------------------

Record 016 put most of the top's hold buffers on the mesh and fill inputs
of run 032. On run 035 the hold buffers were traced back to their sources
in the final DEF: 7,665 lie behind the mesh and fill input ports (6,209 of
them behind the ports' input buffers), 4,249 directly on the banks'
``out_data`` pins, 3,626 behind ``u_egress`` cells, 3,591 behind other
synthesized cells and 983 behind ``u_control``.

A sample of 672 of the 21,689 hold buffers (3%, drawn at random) was timed
on the final database with extracted wires: for each, the worst hold slack
of any path through its output at any of the six scenes. 361 of them (54%)
lay on paths with over 50 ps of hold left everywhere, 294 over 100 ps and 87
over 200 ps; 304 of the 361 were on the bank outputs into the egress skid
buffers. The worst scene was capture or func at the fast corner for all of
them. One chain of 14 buffers on ``u_bank0/out_data[287]`` kept 227.0 ps of
hold at the fast corner in capture.

The stage logs give where they came from. The global route stage's last
hold repair found 667 ends that missed its 10 ps margin, the worst by
27.3 ps, and inserted 11,330 buffers; the stage inserted 13,478 in all, the
clock tree stage 10,359. The bank's global route stage shows the same,
3,092 buffers for 63 ends. The repair also pads ends that meet its margin,
to keep slack in hand. The layout tool has an option that stops this (see
``tools/README.rst``). Both were tried on run 035's clock tree database,
global routing and the hold repair alone (no setup repair ahead of it):

=============================== ===================== =====================
                                as run (035)          only missed ends
=============================== ===================== =====================
hold buffers inserted           11,321                1,296
of these, on paths with hold    9,474 at 100 ps or    none at 100 ps or
left at every scene             more, 1,259 at 50 to  more, 713 at 50 to
                                100, 523 at 30 to 50  100, 489 at 30 to 50
worst hold after, capture fast  +1.0 ps               +0.9 ps
worst hold after, func fast     +10.2 ps              +10.1 ps
func setup after, slow, tns     -124.6 ns             -122.8 ns
=============================== ===================== =====================

The top's settings now ask for hold repair of only the ends that miss, in
the global route stage (commits ``d133945`` and ``8d0fbc8``). The clock
tree stage's repair, whose ends missed by up to 131.6 ps, is unchanged, and
so is the bank, which sets nothing.

Run 036
-------

Run 036 is the top of that flow against the run 035 bank (stages 1 to 9
are those of run 035, since nothing before global routing changed). The
global route stage inserted 3,464 hold buffers where run 035's inserted
13,478, and ended with func setup -155.1 ps at the slow corner (-163.0 ps
in run 035) and hold met in every scene (+0.9 ps, capture at the fast
corner).

The ECO stage then stopped with an error: a scan enable net with seven
inputs up to 458.2 ps needed a buffer, since no size of its driver served,
and one of its loads was the next buffer of the enable tree, which is held
as built; the insertion refused a held load. The stage now lets held loads
go for the insertion and holds them again after it (``895ffed``), and was
run again from the detailed route database: four rounds, five cells, and
nothing left over its targets. The router ended with 0 violations.

Flow gate, setup / hold in ps:

============ ==================== ====================
scene        run 035              run 036
============ ==================== ====================
func slow    -109.8 / +23.6       -106.3 / +23.2
func fast    +84.4 / +9.2         +84.3 / +6.2
shift slow   +97.4 / +6.8         +227.8 / +8.2
shift fast   +449.2 / +3.1        +449.1 / +1.6
capture slow +54.7 / +6.6         +38.8 / +8.0
capture fast +280.9 / +3.0        +287.0 / +1.6
============ ==================== ====================

Func TNS at the slow corner is -58.1 ns (-61.4 ns in run 035).

Own checks of run 036 (``make`` targets on its build):

============= ======= ====================================================
check         result  figure
============= ======= ====================================================
flow gate     pass    every scene within its listed figure; 0 router
                      violations, 0 unconstrained ends
cells         pass    top hold buffers 5.14% of cell area (11,675 buffers,
                      942.3 of 18,329.5 um2), SLVT 10.04% of cells,
                      utilization 87.67%
skew          pass    top 68.6 / 36.1 ps, across the hierarchy 98.3 /
                      57.6 ps, top shift group 71.4 / 36.1 ps (slow / fast)
flat timing   fail    func setup -186.9 ps slow (2,298 ends); capture setup
                      -65.7 ps slow (52 ends); capture hold -48.7 ps slow
                      (666 ends) and -20.3 ps fast (602 ends)
IR drop       pass    shift: top VDD 1.087%; functional: top VDD 4.600%,
                      left to the sign-off, as in run 035
netlist sims  pass    scan shift of 126 chains, BIST, reset check
equivalence   pass    both levels proved
============= ======= ====================================================

The hold buffers are now under the 7% limit, and under the 5.26% of the
figures before the repairs of record 014. Flat timing's capture hold at the
fast corner is 1.0 ps worse than in run 035 (-20.3 against -19.3 ps), on
the mesh inputs, against the reference register that the mean over all
registers picks (record 016).

Capture-mode clock arrival, bank against top
--------------------------------------------

Record 016 left open why flat timing sees the banks' test clock well ahead
of the top's in capture mode. A probe of run 035 in capture mode at the slow
corner, on one path from ``u_bank0/out_data[15]`` into the egress: from the
test clock's common leaf buffer (``clkbuf_leaf_1_test_clk``), bank 0's gate
and clock mux take 52.8 ps on the early side, and the top's gate, a tree
buffer on that gate's output and the top's mux 95.8 ps on the late side. The
bank's ``clk`` pin is then reached at 528.1 ps (early), and the egress
register at 1,126.7 ps (late). In func mode both muxes are fed from one
leaf of the core clock at 217 ps. The tree buffer on the top gate's output
and the derates over the longer top tree account for part of the gap; the
rest was not worked out.

Sign-off
--------

Top, whole run on run 035 (``-j 8``, beside the bank's run and the own
checks): 21 groups passed (lock, size, design, structure, equiv, bench 17 of
17, coverage, rtl, gatesim, mutants, LVS, crossings 9 of 9, placement, DRC,
grid, power, parasitics, electrical 19 of 19, corners, IR and macros), and
slack is open under its pending row, as in the run of record 016:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 6661 s
           fail setup/func/SS: -0.10728 ns (at least 0), u_bank3/out_valid to u_egress.gen_row[1].u_row.response_data[183]$_DFFE_PP_/D; 1840 of 51330 endpoints miss
           fail output_setup/func/SS: -0.075014 ns (at least 0), u_mem_if.u_writeback_queue.read_copy[5]$_DFFE_PP_/QN to mem_wb_data[185]; 62 of 1157 endpoints miss

IR passed with VDD 1.08% and VSS 1.38% of drop (static, the supplies on
the M9 pin shapes). The timing audits run one mode after another on one
thread: the shift audit started 1 h 51 min into the run, the capture audit
3 h 32 min in, and IR and macros reported after it, at 19,435 s. Another
audit of func mode was then running, 5 h 24 min into the run, when this
record was written: routing and the audit groups (clocks, sdc, exceptions,
constrained) had given no result, and the run no verdict. The rows ``slc_slice:clocks`` and ``slc_slice:sdc`` therefore
still give the last whole run that judged them (run 015).

Run 036, slack and electrical only (``signoff run signoff/slc_slice.toml
--only slack,electrical -j 4``, from the build of run 036):

The run took 4,604 s beside the top's whole run. Electrical passed (19 of
19), and slack is open on func setup at SS alone:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 4604 s
           fail setup/func/SS: -0.10175 ns (at least 0), mesh_req_wdata[262] to u_ingress.in_entry[337]$_DFF_P_/D; 1604 of 51330 endpoints miss, by 55.58 ns in all
           fail output_setup/func/SS: -0.072831 ns (at least 0), u_mem_if.u_writeback_queue.read_copy[5]$_DFFE_PP_/QN to mem_wb_data[185]; 60 of 1157 endpoints miss, by 1.679 ns in all

Against run 035's run of the same groups: func setup -101.8 ps at SS
(-107.3 ps), 1,604 failing ends (1,840), output setup -72.8 ps (-75.0 ps);
func setup +19.7 ps at TT (+18.3 ps) and +83.6 ps at FF; capture setup
+15.2 ps at SS (+34.0 ps); shift met; hold met in every mode and corner,
the worst +0.1 ps (capture at FF, ``mesh_req_wbe[48]`` into
``u_ingress.in_entry[635]``; +0.7 ps in run 035).

Open after these runs
---------------------

- The top's func setup at the slow corner (-106.3 ps in the flow gate): the
  writeback data outputs, one bank's ``out_valid`` into the egress, and the
  mesh inputs (record 016).
- Flat timing of the slice: func setup -186.9 ps, capture setup -65.7 ps,
  and capture hold on the mesh inputs (-48.7 ps slow, -20.3 ps fast).
- The functional IR drop at the bank terminals in the own check (4.600%).
- Run 036 has had no whole sign-off run; its timing audits and the groups
  other than slack and electrical were run on run 035 only.
