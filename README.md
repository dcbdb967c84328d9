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

The design is **not signed off**. Both levels were rebuilt from a clean
build folder as run 015 (flow of commit `63a7fee`, record 012); the bank's
database is the same as in run 008, and the top's routed slews are now
repaired 15% below the limit. Func setup at the top misses by 181.9 ps
(flow gate, run 015), led by the bank outputs into the egress skid buffers,
and the mesh input registers miss too. An RTL change that met the bank
output paths was backed out, because hold at the top's input registers could
then not be repaired (record 011). Both levels are routed to a GDS with no
router violation, and both final netlists are proved equal to their RTL.
Both levels had a whole sign-off run in one piece on run 015 (record 012).
The bank's ends SIGNOFF OPEN with 25 groups passed and two open: clocks
(clock-pin slew at typical 83.9 ps against 60 ps) and electrical (5 pins
over the 320 ps slew limit). The top's whole run on run 015 passed 22 groups,
among them DRC (on the 775 windows that the check draws out of 3,871; only
rules that stock blocks break too), LVS, IR (VDD 1.08%, VSS 1.37%),
placement, grid, power, macros, crossings, exceptions, constrained,
equivalence, gatesim, bench, coverage and mutants. Slack is open (func setup
-187.7 ps, capture setup -121.9 ps, capture hold -1.8 ps), and so is clocks
(clock-pin slew at typical 104.1 ps on 55 pins). SDC fails on the shift
mode's scan_en input budget (max 3.037 ns against 3.333 ns), now pending.
Electrical failed only on its pending row, with no pin over a limit; with
the row removed it passes 19 of 19 items when run alone on the same layout.
The routing group had not ended when the figures were written (record 012).
Open items are listed in `signoff/pending`.

**RTL freeze** is declared at commit `13a215b`. Synthesized cell area: bank
13,940 um2 of cells and 31,973 um2 of SRAMs, top 13,098 um2 of cells beside
its four banks and shadow SRAMs. At 62% utilization of cells, scan flops,
taps and SRAMs the bank's core is 329.84 x 231.84 um inside a 1.08 um margin,
so the bank die is 332 x 234 um (77,688 um2), and the top die is 790 x 484 um
(382,360 um2). From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

Layout figures come from run 015 (flow of commit `63a7fee`), measured at
that commit (record 012), and the bench figures from the sign-off bench
check of the same RTL. The bank's database is the same as in run 008. Timing
is worst slack on extracted wires with propagated clocks, 5% derates and
27 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
views are estimates.

| target | limit | measured | where from |
|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 991 | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | bench run latency, sign-off bench check |
| bench items passing | all | 15 of 15 at the bank, 17 of 17 at the top | sign-off bench check at both levels |
| cells, bank / top | 60,000 / 38,000 planned | 88,622 / 86,277 (23,839 / 23,744 flops) | synthesis |
| scan chains | at most 1,000 flops | 25 a bank (953 and 954), 26 at the top (23,738 flops) | netlist shift simulation |
| bank setup / hold, slow corner | positive | func +19.8 / +19.0, shift +2,735 / +19.0, capture +239.2 / +19.0 ps | `make check-flow` |
| bank setup / hold, fast corner | positive | func +183.8 / +8.0, shift +2,995 / +8.0, capture +400.2 / +8.0 ps | `make check-flow` |
| top setup / hold, slow corner | positive | func -181.9 / +15.0, shift +66.8 / -1.6, capture -69.1 / -1.6 ps | `make check-flow` |
| top setup / hold, fast corner | positive | func +97.7 / +5.7, shift +442.1 / -1.3, capture +174.0 / -1.3 ps | `make check-flow` |
| flat timing of the slice, setup / hold | positive | func -178.7 / -8.5 slow, +90.5 / -1.6 fast; shift +66.8 / +5.5 slow, +442.1 / +3.6 fast; capture -55.5 / -19.2 slow, +186.7 / -13.0 fast (ps) | `make flat-timing` |
| core clock skew | at most 120 ps | bank 71.4 / 67.8 ps, top and across the hierarchy 161.6 / 111.4 ps, top shift group 161.6 / 123.5 ps (slow / fast) | `make check-skew` |
| router violations, bank / top | 0 | 0 / 0 | detailed routing and fill |
| hold buffers | under 7% of cell area | bank 4.04%, top 6.31% | `make check-cells` |
| SLVT cells | at most 32% | bank 5.64%, top 25.03% | `make check-cells` |
| utilization | bank about 62% | bank 65.57%, top 87.74% | `make check-cells` |
| static IR, shift workload | bank 0.8%, top 1.6% | bank 0.100%, top VDD 1.036% (7.25 mV), VSS 0.799% | `make ir-drop`, fast corner |
| static IR, functional workload | bank 0.8%, top 1.6% | bank 0.65%; top VDD 4.43% (31.0 mV) at the bank terminals; sign-off IR passes on run 015 (VDD 1.08%, 7.53 mV; VSS 1.37%, 9.58 mV) | `make ir-drop`, sign-off IR check |
| staggered shift, every chain | all chains shift | 126 of 126 on the final netlists | `make scan-shift` |
| no unknown control output after reset | none | none on the final netlists | `make xcheck` |
| BIST on the final netlists | no failure | passes, no failing macro | `make bist-netlist` |
| equivalence, final netlist | proved | bank and top proved | `make equivalence` |
| bank whole sign-off | SIGNOFF PASS | run 015: OPEN, 25 groups passed, clocks and electrical open; setup +22.8 ps, hold +8.0 ps, 128.2 mW | `signoff run signoff/slc_bank.toml`, `runs/signoff.csv` |
| top whole sign-off, run 015 | SIGNOFF PASS | 22 groups pass, among them DRC (775 drawn windows), LVS, IR, grid, power and gatesim; slack open (func setup -187.7 ps, 3,671 ends); clocks open (typical clock slew 104.1 ps); SDC fails (scan_en shift budget); electrical fails only on its stale pending row, and passes alone once the row is removed; routing not ended when written | `signoff run signoff/slc_slice.toml`, record 012 |
| coverage, lines and branches | 90% each | sign-off coverage passes at both levels | sign-off coverage check |
| mutants, top / bank | 26 of 30, 14 of 20 in control | top 26 of 30, 14 of 20 (commit `bd26d15`); bank 27 of 30, 18 of 20 (commit `99b6558`) | sign-off mutants |

Layout pictures and IR maps are in `doc/images/`. The top's picture and IR
maps are drawn from run 015; the bank's picture of run 015 equals that of
run 008. The runs with their diagnoses are in `runs/` (records 008, 011 and
012 for these figures). Open items are listed in `signoff/pending`.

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
peak: run nothing else beside two.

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
