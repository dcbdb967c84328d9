Routed ECO stage, and the sign-off runs of runs 026 and 028
===========================================================

``make signoff`` was started on run 026. Its bank part ended with one
failed group, and its top part was lost to the machine's memory. A scripted
ECO stage on the routed database then mended the run 026 bank's last slew,
clock-pin slew and hold misses (run 028), and the bank of run 028 had a
whole sign-off run of its own.

``make signoff`` on run 026
---------------------------

Commit ``03fc590`` (the flow of ``0ae3528``, whose layout is run 026) ran
``make signoff``: the rebuild found every result up to date, and both
levels' sign-off runs started side by side (bank ``-j 4``, top ``-j 8``).
The script now runs the own checks as soon as the bank's run has ended,
beside the top's, since the top's timing audits take hours longer.

The bank's run took 6,357 s and ended SIGNOFF FAIL: 24 groups passed,
slack and electrical were open under their rows (the one hold endpoint at
-1.0 ps and the two slews of record 014), and clocks failed:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 6349 s
           fail slew/func/TT: 113.42 ps (at most 60), u_out.out_data[344]$_DFF_P_/CLK; 1 of 24947 pins over
   SIGNOFF FAIL slc_bank (not signed off): 24 passed; failed: clocks; open: slack, electrical

The top's run passed lock, size, structure, design, bench (17 of 17),
coverage, equiv, rtl, gatesim, crossings, grid and mutants, and was then
killed by the kernel's out-of-memory killer 20 minutes in (its process held
13.7 GB), when layout runs had been started beside the two sign-off runs.
The bank's run of run 028, started beside it, was lost the same way
20 minutes later and run again. The top's run therefore gave no verdict.

Own checks that ran before the script was stopped (run 028 had replaced the
layout by then):

============ ======= =====================================================
check        result  figure
============ ======= =====================================================
flow gate    pass    every scene within its listed figure
floorplan    pass
cells        fail    bank utilization 67.00% against 57 to 67%; top hold
                     buffers 8.07% of cell area (19,039 buffers) against
                     under 7%
skew         fail    top core clock 250.9 ps at the slow corner and
                     120.7 ps at the fast one against 120 ps; bank 65.2 and
                     48.1 ps
============ ======= =====================================================

A whole run of the top takes five hours or more (record 012), so
``make signoff`` has not yet given a verdict at both levels.

Stage 11_eco
------------

The three misses of the run 026 bank come from the detailed router, not the
repairs. The stage 10 repairs judge wires by the global route; the router
then took some nets along the bank's south edge, below the SRAMs, far round:
``net18777`` spans 100 um from ``load_slew18777`` to ``rebuffer13803``
and was routed as 299 um, up on M5 to 88 um above the edge, along M6 over
the SRAMs and down again, which gave 348.7 ps of slew at the far pin. The
clock leaf of ``u_out.out_data[344]`` spans 44 um and was routed as 156 um
(119.0 ps at the slow corner).

The new stage (``flow/11_eco.tcl``) runs between detailed routing and fill
at both levels. Each round extracts the routed wires, then:

- register clock pins over 75 ps at the slow corner get a clock buffer at
  their centre, driving them from their leaf net;
- standard cell inputs over 300 ps at the slow corner get a buffer halfway
  along their wire from the driver, unless their net is held as built (the
  scan enable tree);
- data inputs under 5 ps of hold at a fast scene get a delay buffer in
  front of them, where setup leaves 40 ps in every scene.

The new cells are legalised with every other cell locked, the wires of the
nets they touch are removed, and the router connects them again. Rounds go
on until one finds nothing, at most four. The flow gate reads the stage's
router report and log too.

Run 028: both levels with the ECO stage
---------------------------------------

Three rounds gave the bank ten cells. Round 1: the clock buffer of
``u_out.out_data[344]``, five slew buffers (the nets into
``rebuffer13803``, ``rebuffer30465``, ``rebuffer30467``, ``remap31218``
and three ``u_subbank1.read_pick`` registers) and two delay buffers on the
SRAM pins ``wd_in[67]`` and ``wd_in[64]``. Round 2: a second buffer before
``rebuffer30465`` (325.4 ps, the router had again taken the wire from the
first one round) and a delay buffer on ``u_out.out_data[344]/D``, whose
clock the new buffer had made later. Round 3 found nothing. The router
ended with 0 violations. The ``rebuffer30465`` chain is the ``out_hdr[42]``
output path, and func setup at the slow corner fell by 14.5 ps on it.
Bank flow gate, setup /
hold in ps:

======= ==================== ==================== ==================== ====================
run     func slow            func fast            shift slow / fast    capture slow / fast
======= ==================== ==================== ==================== ====================
026     +28.7 / +20.3        +160.1 / -0.1        +2,767.3 / +20.3,    +220.8 / +20.3,
                                                  +2,941.1 / -0.1      +304.5 / -0.1
028     +14.2 / +20.3        +123.1 / +5.7        +2,767.3 / +20.3,    +220.8 / +20.3,
                                                  +2,941.1 / +5.7      +304.5 / +5.7
======= ==================== ==================== ==================== ====================

The clock buffer costs skew: the bank's core clock spreads 117.2 ps at the
slow corner (65.2 ps in run 026), from ``u_subbank1.s2_words[314]`` to
``u_out.out_data[344]``, against 120 ps; 75.7 ps at the fast corner. Hold
buffers stay at 4.15% of cell area, SLVT cells at 14.08%, and utilization at
67.00%.

The bank's new timing views change the top's synthesis, which reads them:
82,294 cells (90,283 against run 026's bank), 23,965 registers. The top's
ECO stage found one slew over 300 ps to mend and added one buffer; it left
three scan enable pins at 300.1 to 300.4 ps, whose net is held, and seven
hold ends of ``u_ingress.in_entry`` between -4.0 and -0.1 ps, whose func
setup misses by 61 to 120 ps. Top flow gate, setup / hold in ps:

============ ============================ ============================
scene        run 026                      run 028
============ ============================ ============================
func slow    -136.0 / +20.6               -159.5 / +23.8
func fast    +92.7 / +8.7                 +85.6 / +3.1
shift slow   +87.3 / +13.5                +8.2 / +23.8
shift fast   +456.7 / -4.4                +448.5 / -4.0
capture slow +10.6 / +13.5                -96.0 / +23.8
capture fast +217.5 / -4.4                +169.8 / -4.0
============ ============================ ============================

Router violations 0. The worst func path is now a mesh input:
``mesh_req_wdata[154]`` into ``u_ingress.in_entry[229]``. Its input budget of
585 ps counts from the mean clock arrival with the late derate (878.0 ps),
while the register captures on the early derate (785.3 ps); the five hold
buffers in the path (about 200 ps at the slow corner) were put there for
the test modes, where the same input's min delay is 0 from the mean test
clock arrival, and a delay sized for hold at the fast corner is about twice
as long at the slow one. The capture miss is ``axi_arvalid`` into
``u_control.u_axi_front.offer_read``: 630 ps of buffers from the west pins,
against half the test period outside, as in run 021; run 026's placement
had met it. Both stand in ``signoff/pending`` with their figures.

Own checks of run 028 (``make`` targets on the run 028 build):

============= ======= ====================================================
check         result  figure
============= ======= ====================================================
floorplan     pass
cells         fail    bank utilization 67.00%; top hold buffers 7.75% of
                      cell area (16,904 buffers) against under 7%; SLVT
                      bank 14.08%, top 11.86%
skew          fail    top core clock 212.2 ps slow, 122.3 ps fast, also
                      across the hierarchy; bank 117.2 / 75.7 ps, passes
flat timing   fail    func setup -175.4 ps slow (5,089 ends), capture
                      setup -101.0 ps slow (21 ends); hold met in every
                      mode at both corners, worst +3.1 ps (capture fast)
IR drop       pass    shift: bank 0.101%, top VDD 1.101%; functional:
                      bank 0.654%, top VDD 4.614% at the bank terminals,
                      pending as before
netlist sims  pass    staggered shift of 126 chains, BIST, reset check
equivalence   pass    both levels proved
damaged input pass    each own check fails on its damaged input
============= ======= ====================================================

The flow gate passes with the top's new figures in ``signoff/pending``.

Sign-off of run 028
-------------------

Both runs read the run 028 build (flow of ``85f6771``) side by side
(``signoff run ... --record``, bank ``-j 4``, top ``-j 4``, with
``--only`` at the top), with only the own checks beside them, which were
paused whenever free memory fell under 6 GB. Run from a second working copy,
the lock group found no lock to compare and was not applicable; the same
files pass it in the project's own tree.

Bank, whole run, 2 h 13 min: SIGNOFF FAIL, 25 groups passed and clocks
failed. Slack (setup +34.8 ps, hold +6.4 ps), electrical (no pin over a
limit), DRC, LVS, IR (VDD 0.40%, VSS 0.41%), routing and the rest passed.
Clock-pin slew passed; the ECO's clock buffer, which cured it, clocks the
one port register behind it too late:

.. code-block:: text

   FAIL  clocks       10 of 15 items passed, 7982 s
           fail port_skew/func/SS/core_clk: 0.090536 ns (at most 0.045045), u_out.out_data[344]$_DFF_P_/CLK at 0.55, mean 0.4595; 1 of 1349 port registers over
   SIGNOFF FAIL slc_bank (not signed off): 25 passed; failed: clocks

The own skew check, which bounds the spread over all registers at 120 ps,
passes at 117.2 ps; sign-off's port skew holds port registers within 45 ps
of their mean. The sink should be hung on a nearer leaf of the tree, whose
arrival is the others', not given a buffer of its own; that is not yet
done. Power 130.20 mW, cell area 18,882.1 um2 (``runs/signoff.csv``).

Top, every group but the timing audits (exceptions, constrained, sdc and
clocks, which run one mode at a time for over three hours at this level):
SIGNOFF PARTIAL after 2 h 50 min: 21 groups passed (among them DRC on the
775 windows that it draws out of the die's 3,871, LVS, IR with VDD 1.08% and
VSS 1.35%, routing, electrical, crossings, gatesim, bench and mutants), and
slack is open under its row:

.. code-block:: text

   OPEN  slack        50 of 54 items passed, 6831 s
           fail setup/func/SS: -0.18688 ns (at least 0), mesh_req_wdata[154] to u_ingress.in_entry[229]$_DFF_P_/D; 4586 of 51330 endpoints miss
           fail output_setup/func/SS: -0.069371 ns (at least 0), u_mem_if.u_writeback_queue.slot0[287]$_DFFE_PP_/QN to mem_wb_data[287]; 55 of 1157 endpoints miss
           fail setup/func/TT: -0.02335 ns (at least 0), mesh_req_wdata[337] to u_ingress.in_entry[412]$_DFF_P_/D; 275 of 51330 endpoints miss
           fail setup/capture/SS: -0.16438 ns (at least 0), axi_arvalid to u_control.u_axi_front.offer_read$_DFFE_PP_/D; 21 of 75297 endpoints miss

Hold is met in every mode and corner, and electrical passes. Sign-off's
capture setup is 68 ps worse than the flow gate's (-164.4 against
-96.0 ps).

Open after these runs
---------------------

- The bank: the port skew of ``u_out.out_data[344]`` (above), and its
  utilization of 67.00% against the band of 57 to 67%.
- The top: func setup on the mesh inputs (the input budget against the
  derated clock latency, with hold delay sized at the fast corner) and on
  ``mem_wb_data``; capture setup on the AXI inputs; hold buffers 7.75%;
  core clock skew 212.2 ps; the functional IR drop at the bank terminals
  in the own check; the timing audits not run on run 028.
- A whole ``make signoff`` run at both levels, which needs the machine for
  over five hours with nothing beside it.
- The Murphi models still have the two-entry out queue and one slot phase
  of record 014's earlier RTL.
