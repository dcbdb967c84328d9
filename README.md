# Sangju-SLC system-cache slice

One slice of the 16 MB system cache of a cloud server processor: 256 KB as
4,096 lines of 64 bytes in 8 ways, shared among 16 capacity classes by
probabilistic insertion and promotion, in ASAP7 at 1.11 GHz. Four copies of one
hardened bank partition (`slc_bank`, two sub-banks each) sit either side of a
north-south spine in the top (`slc_slice`), which holds the mesh ingress and
egress, the memory interface, the policy controller, the shadow monitor, the
AXI4-Lite registers, the BIST sequencer and the test clock generator for
staggered-shift scan. There are 123 SRAMs.

![Routed top: four banks either side of the spine](doc/images/slc_slice_routed.png)

The slice is **not signed off**. Both levels were rebuilt as run 020
(flow of commit `edb993e`, record 013). That flow repairs clock-pin slew at
global route, puts the scan enable's buffers back beside their loads after
logic leaves the repeater channels, and repairs the bank's slews on routed
wires with its scan enable tree taken in. Run 020's top was built with
test-mode input budgets that sign-off's SDC check rejects; commit `8897408`
takes them back, so the top of the committed constraints is run 021 (flow
gate: func -85.1 / -17.7 ps slow, capture setup -201.1 ps, shift and
capture hold -403.8 ps), and the top's figures below, of run 020, show what
the layout scripts did. The bank meets every mode at both corners in the flow
gate (func setup +36.6 ps, hold +2.9 ps at the fast corner). The top misses
func setup by 47.2 ps (bank 3's outputs into the egress, and `mem_wb_data`),
func hold by 25.0 ps on the mesh inputs, and hold in shift and capture by
404.4 ps on the test enables of three clock gates that sit deep in the core
tree but take their enable from its early branch. Both levels are routed to
a GDS with no router violation.

**The bank (`slc_bank`) is signed off**: the whole sign-off run on its run
020 layout ended SIGNOFF PASS, 27 groups passed (setup +43.0 ps, hold
+1.3 ps, 128.46 mW; record 013, `runs/signoff.csv`). The top is not. Its
last complete set of verdicts is that of run 015 (record 012): every group
judged, slack and clocks open and SDC failing, routing passed alone on the
same layout. The top has had no whole run since; the early run of its
committed constraints passes the SDC group, 31 of 31 items. Open items are listed in `signoff/pending`.

**RTL freeze** is declared at commit `13a215b`. Synthesized cell area: bank
13,940 um2 of cells and 31,973 um2 of SRAMs, top 13,098 um2 of cells beside
its four banks and shadow SRAMs. At 62% utilization of cells, scan flops,
taps and SRAMs the bank's core is 329.84 x 231.84 um inside a 1.08 um margin,
so the bank die is 332 x 234 um (77,688 um2), and the top die is 790 x 484 um
(382,360 um2). From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

Layout figures come from run 020 (flow of commit `edb993e`), measured at
that commit (record 013), and the bench figures from the sign-off bench
check of the same RTL. Sign-off figures name their run. Timing is worst
slack on extracted wires with propagated clocks, 5% derates and 27 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | measured | where from |
|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 991 | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | bench run latency, sign-off bench check |
| bench items passing | all | 15 of 15 at the bank, 17 of 17 at the top | sign-off bench check at both levels |
| cells, bank / top | 60,000 / 38,000 planned | 88,622 / 86,457 (23,839 / 23,744 flops) | synthesis |
| scan chains | at most 1,000 flops | 25 a bank (953 and 954), 26 at the top (23,738 flops) | netlist shift simulation |
| bank setup / hold, slow corner | positive | func +36.6 / +18.3, shift +2,746.5 / +18.3, capture +260.2 / +18.3 ps | `make check-flow` |
| bank setup / hold, fast corner | positive | func +181.6 / +2.9, shift +2,996.3 / +2.9, capture +398.0 / +2.9 ps | `make check-flow` |
| top setup / hold, slow corner | positive | func -47.2 / -20.4, shift -76.0 / -404.4, capture -76.0 / -404.4 ps | `make check-flow` |
| top setup / hold, fast corner | positive | func +108.1 / -25.0, shift +433.7 / -240.3, capture +295.2 / -240.3 ps | `make check-flow` |
| flat timing of the slice, setup / hold | positive | func -96.8 / -24.4 slow, +90.8 / -29.9 fast; shift -76.0 / -404.4 slow, +433.7 / -240.3 fast; capture -76.0 / -404.4 slow, +249.4 / -240.3 fast (ps) | `make flat-timing` |
| core clock skew | at most 120 ps | bank 67.3 / 67.2 ps, top 156.0 / 91.6 ps (103.1 ps fast across the hierarchy), top shift group 156.0 / 108.2 ps (slow / fast) | `make check-skew` |
| router violations, bank / top | 0 | 0 / 0 | detailed routing and fill |
| hold buffers | under 7% of cell area | bank 4.06%, top 5.26% | `make check-cells` |
| SLVT cells | at most 32% | bank 6.53%, top 21.52% | `make check-cells` |
| utilization | bank about 62% | bank 65.63%, top 87.66% | `make check-cells` |
| static IR, shift workload | bank 0.8%, top 1.6% | bank 0.101%, top VDD 1.040% (7.28 mV), VSS 0.801% | `make ir-drop`, fast corner |
| static IR, functional workload | bank 0.8%, top 1.6% | bank 0.640%; top VDD 4.443% (31.1 mV) at the bank terminals; sign-off IR passed on run 015 (VDD 1.08%, 7.53 mV; VSS 1.37%, 9.58 mV) | `make ir-drop`, sign-off IR check |
| staggered shift, every chain | all chains shift | 126 of 126 on the final netlists | `make scan-shift` |
| no unknown control output after reset | none | none on the final netlists | `make xcheck` |
| BIST on the final netlists | no failure | passes, no failing macro | `make bist-netlist` |
| equivalence, final netlist | proved | bank and top proved | `make equivalence` |
| bank whole sign-off | SIGNOFF PASS | run 020: **SIGNOFF PASS**, 27 groups passed; setup +43.0 ps, hold +1.3 ps, 128.46 mW | `signoff run signoff/slc_bank.toml`, `runs/signoff.csv`, record 013 |
| top whole sign-off | SIGNOFF PASS | run 015: every group judged, 23 pass, among them DRC (775 drawn windows), LVS, IR, routing (run alone), grid, power and gatesim; slack open (func setup -187.7 ps); clocks open (typical clock slew 104.1 ps); SDC fails (scan_en shift budget); electrical failed only on its stale pending row; no whole run since | `signoff run signoff/slc_slice.toml`, record 012 |
| coverage, lines and branches | 90% each | sign-off coverage passes at both levels | sign-off coverage check |
| mutants, top / bank | 26 of 30, 14 of 20 in control | top 26 of 30, 14 of 20 (commit `bd26d15`); bank 27 of 30, 18 of 20 (commit `99b6558`) | sign-off mutants |

Layout pictures and IR maps are in `doc/images/`, drawn from run 020. The
runs with their diagnoses are in `runs/` (records 012 and 013 for these
figures). Open items are listed in `signoff/pending`.

## Building and testing

The tools the project needs: the `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD for
pictures, Verilator, KLayout, and `rumur` for the models. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks below in order, ending in `N passed, N failed` |
| `make route` | both levels through routing, fill and GDS |
| `make check-flow` | the gate on each level's final database |
| `make ir-drop` | static IR of both workloads at both levels, with maps |
| `make prove-scan-enable` | the proof behind the scan ports' setup exception |
| `make place` | synthesis and layout of both levels through detailed placement |
| `make route-bank views-bank` | the bank through clock tree, routing, fill and GDS, and its three timing views |
| `make checks` | hold-buffer and SLVT shares, utilization, clock skew, flat timing and equivalence |
| `make timing-modes` | setup and hold of each placed level in every mode |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `make netlist-sims` | staggered shift through every chain, BIST and the reset check on the netlists |
| `make bench-one-sub-bank` | the bench's rate and collide runs on a build with one sub-bank a bank (outside sign-off) |
| `make model` | the Murphi models (outside CI) |
| `make docs` | every document renders without a warning |

CI (`.ci/run`) installs what it uses and runs `make ci`: the sign-off's lock,
design, bench, mutant and coverage checks at both levels, the documents, the
scan-enable proof, both levels through routing and GDS, the early sign-off of
both placed levels, the floorplan and scan check, the gate on both final
databases, the scan shift, BIST and reset simulations of the final netlists,
the equivalence proofs of both levels, and each check of the project's own on
a damaged input, where it must fail.

A whole sign-off run needs much of the machine's memory. The two whole runs
of record 012 ran side by side at `-j 4` (bank) and `-j 8` (top) and, with
the project's own checks beside them, left under 4 GB of 47 GB free at their
peak: run nothing else beside two. A bank run at `-j 6` beside a top being
built and a routing check was stopped by the memory limit (record 013).

Every stage writes `build/LEVEL/N_stage.odb`, and reruns only when the content
of its inputs changes. `build` may be a link to a folder elsewhere.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, units, floorplan, clocking, integration notes, review table, models, verification plan |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, SRAM models, netlist benches and the reference model |
| `formal/` | the Murphi models |
| `constraints/` | one SDC per mode at each level |
| `flow/`, `scripts/` | one layout script per stage, settings per level, checks and pictures |
| `tools/` | everything that names a tool |
| `designs/`, `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
