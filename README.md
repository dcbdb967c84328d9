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

The design is **not signed off**. The top's layout is run 011 (flow of
commit `58e7aa7`, records 010 and 011), with rows and repeaters in the west
channel, hold delay at the banks' scan inputs and a denser M8 grid. Func
setup misses by 172.7 ps (flow gate, run 011), led by the bank outputs into
the egress skid buffers, and the mesh input registers miss too. An RTL change
that met the bank output paths was backed out, because hold at the top's
input registers could then not be repaired (record 011). Both levels are
routed to a GDS with no router violation, and both final netlists are proved
equal to their RTL. The bank's whole sign-off run ends SIGNOFF FAIL with 25
groups passed and two failed: clocks (clock-pin slew at typical 83.9 ps
against 60 ps) and electrical (5 pins over the 320 ps slew limit). The top
has not had a whole run in one piece on its final layout. Its groups, run in
parts on run 011 (record 011), pass DRC (only rules that stock blocks break
too), LVS, placement, grid, power, macros, corners, parasitics, crossings,
equivalence, gatesim, bench, coverage and mutants. Slack fails (func setup
-174.2 ps, capture setup -85.4 ps, capture hold -3.2 ps), and electrical fails
on 11 slews over 320 ps. IR passes (VDD 1.08%, VSS 1.37%). The clocks,
routing and SDC groups had not finished when the run was stopped for time.
Open items are listed in `signoff/pending`.

**RTL freeze** is declared at commit `13a215b`. Synthesized cell area: bank
13,940 um2 of cells and 31,973 um2 of SRAMs, top 13,098 um2 of cells beside
its four banks and shadow SRAMs. At 62% utilization of cells, scan flops,
taps and SRAMs the bank's core is 329.84 x 231.84 um inside a 1.08 um margin,
so the bank die is 332 x 234 um (77,688 um2), and the top die is 790 x 484 um
(382,360 um2). From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

Top layout figures come from run 011 (flow of commit `58e7aa7`, rebuilt
from `e480792`), measured at commit `bd26d15` (record 011), and the bench
figures from the sign-off bench check of the same RTL. The bank's database is
the same as in run 008, so its figures and its whole sign-off run of record
008 stand. Timing is worst
slack on extracted wires with propagated clocks, 5% derates and 27 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | measured | where from |
|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 991 | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | bench run latency, sign-off bench check |
| bench items passing | all | 15 of 15 at the bank, 17 of 17 at the top | sign-off bench check at both levels |
| cells, bank / top | 60,000 / 38,000 planned | 88,622 / 86,277 (23,839 / 23,744 flops) | synthesis |
| scan chains | at most 1,000 flops | 25 a bank (953 and 954), 26 at the top (23,738 flops) | netlist shift simulation |
| bank setup / hold, slow corner | positive | func +19.8 / +19.0, shift +2,735 / +19.0, capture +239.2 / +19.0 ps | `make check-flow` |
| bank setup / hold, fast corner | positive | func +183.8 / +8.0, shift +2,995 / +8.0, capture +400.2 / +8.0 ps | `make check-flow` |
| top setup / hold, slow corner | positive | run 011: func -172.7 / +15.5, shift +62.3 / +4.7, capture -41.2 / +4.7 ps | `make check-flow` |
| top setup / hold, fast corner | positive | run 011: func +96.6 / +5.7, shift +440.4 / -2.7, capture +192.3 / -2.7 ps | `make check-flow` |
| flat timing of the slice, setup / hold | positive | func -169.5 / -6.7 slow, +89.2 / -1.4 fast; shift +62.3 / +12.6 slow, +440.4 / +1.8 fast; capture -64.8 / -9.0 slow, +205.3 / -13.8 fast (ps) | `make flat-timing` |
| core clock skew | at most 120 ps | bank 71.4 / 67.8 ps, top and across the hierarchy 161.2 / 111.3 ps, top shift group 161.2 / 123.8 ps (slow / fast) | `make check-skew` |
| router violations, bank / top | 0 | 0 / 0 | detailed routing and fill |
| hold buffers | under 7% of cell area | bank 4.04%, top 6.30% | `make check-cells` |
| SLVT cells | at most 32% | bank 5.64%, top 24.71% | `make check-cells` |
| bank utilization | about 62% | 65.6% | `make check-cells` |
| static IR, shift workload | bank 0.8%, top 1.6% | bank 0.100%, top VDD 1.036% (7.25 mV), VSS 0.799% | `make ir-drop`, fast corner |
| static IR, functional workload | bank 0.8%, top 1.6% | bank 0.65%; top VDD 4.43% (31.0 mV) at the bank terminals, 12.2 mV at the top's own cells; sign-off IR passes on run 011 (VDD 1.08%, 7.54 mV; VSS 1.37%, 9.59 mV) | `make ir-drop`, sign-off IR check |
| staggered shift, every chain | all chains shift | 126 of 126 on the final netlists | `make scan-shift` |
| no unknown control output after reset | none | none on the final netlists | `make xcheck` |
| BIST on the final netlists | no failure | passes, no failing macro | `make bist-netlist` |
| equivalence, final netlist | proved | bank and top proved | `make equivalence` |
| bank whole sign-off | SIGNOFF PASS | FAIL: 25 groups passed, clocks and electrical failed; setup +22.8 ps, hold +8.0 ps, 128.2 mW | `signoff run signoff/slc_bank.toml`, `runs/signoff.csv` |
| top sign-off, run 011 layout | SIGNOFF PASS | in parts: 20 groups pass, among them DRC, LVS, IR, placement, grid, power, gatesim and equivalence; slack fails (func setup -174.2 ps, 3,859 ends), electrical fails (11 slews, worst 345 ps); clocks, routing and SDC groups not finished | `signoff run signoff/slc_slice.toml` |
| coverage, lines and branches | 90% each | sign-off coverage passes at both levels | sign-off coverage check |
| mutants, top / bank | 26 of 30, 14 of 20 in control | top 26 of 30, 14 of 20 (commit `bd26d15`); bank 27 of 30, 18 of 20 (commit `99b6558`) | sign-off mutants |

Layout pictures and IR maps are in `doc/images/`. The top's picture and IR
maps are drawn from run 011, the bank's from run 008. The runs with their
diagnoses are in `runs/` (records 008, 010 and 011 for these figures). Open items are listed in
`signoff/pending`.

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

A whole sign-off run needs most of the machine's memory: run one at a time,
with `-j 3` at most.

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
