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

The slice is **not signed off**. The RTL was changed after the first full
pass to repair three faults (record 014): a sub-bank now serves read hits at
one line per two-cycle slot and a bank with both sub-banks loaded at about a
line per cycle, one `ECC_INJECT` arming plants one error, and a line written
back with poison comes back from memory flagged (new input
`mem_fill_poison`). Both levels were laid out again; a scripted ECO stage on
the routed database mends the last slew, clock-pin slew, hold, port-buffer
and port-register skew misses (records 015 and 016), and the top's hold
repair at global route now pads only the ends that miss (record 017). The
ECO stage now also gives the hold buffers in front of inputs that miss
setup the SLVT flavour of their size where hold allows, which keeps every
wire (record 019). The layout of record is run 036 at the top (flow of
commit `895ffed`, record 017) against the bank of run 035 (flow of
`471b260`, record 016). The committed flow is run 036's with that ECO step;
it was measured on run 036's final database and has not been run as a whole
layout here. The later commits change nothing that the bank's layout uses:
its databases were built again and are byte for byte the same.

The bank is **signed off**: its whole sign-off run on run 035, in
`make signoff`, ended SIGNOFF PASS with 27 groups passed (setup +22.0 ps,
hold +6.1 ps, 129.83 mW; record 017). It meets every mode at both corners in
the flow gate (func setup +10.0 ps, hold +5.7 ps at the fast corner).

The top (run 036) meets hold in every mode at both corners and setup in
the test modes in its flow gate; func setup at the slow corner misses by
106.3 ps (the writeback data outputs, the egress paths from one bank and
the mesh inputs). Its hold buffers take 5.14% of cell area (9.42% in run
035), its core clock skew is 68.6 ps (98.3 ps across the hierarchy), and
flat timing of the slice with its four banks reads func setup -186.9 ps and
capture hold -48.7 ps at the slow corner on the mesh inputs. The ECO step's
swap, on run 036's final database, takes func TNS at the slow corner from
-58.1 to -41.8 ns and the input `mesh_req_wdata[262]` from -99.7 to
-43.2 ps, with hold at 5.0 ps or more at the slow corner and 1.6 ps at the
fast one as before; the worst end, elsewhere, stays at -106.3 ps (record
019). The top's sign-off
run of slack and electrical on run 036 passed electrical and left slack
open on func setup at the slow corner only (-101.8 ps, and -72.8 ps on the
writeback data outputs); capture setup +15.2 ps and hold met everywhere.
`make signoff` was run whole on run 035: the bank signed off, and the top's
run passed 21 groups (IR among them, VDD 1.08% and VSS 1.38%) with slack
open, but its routing group and timing audits had not ended
when these figures were taken, so the top has no whole verdict (record
017). A rebuild of both levels from an empty build folder at commit
`c54fae3` gave the same flow-gate figures in every scene, and the bank's
whole run on it again ended SIGNOFF PASS with the same figures; the top's
levels check, which needs that run, passed once it had ended (record 018).
Both levels are routed to a GDS with no router violation. Open items are
listed in `signoff/pending`.

**RTL freeze** was declared at commit `13a215b`; the repairs of record 014
change the RTL after it, each with a failing bench check as its reason.
Synthesized cell area: bank 14,328 um2 of cells and 31,973 um2 of SRAMs,
top 13,305 um2 of cells beside its four banks and shadow SRAMs. The floorplan
was sized at the freeze: the bank's core is 329.84 x 231.84 um inside a
1.08 um margin, so the bank die is 332 x 234 um (77,688 um2), and the top die
is 790 x 484 um (382,360 um2). The bank's 25 chains now hold 997 or 998
flops of the 1,000 allowed.

## Targets and results

Layout figures come from run 036 at the top (flow of commit `895ffed`,
record 017) and run 035 for the bank (flow of `471b260`, record 016),
measured on those builds, unless a row names another run or the ECO step of
record 019, and the bench
figures from the sign-off bench check of the same RTL. Sign-off figures
name their run. Timing is worst slack on extracted wires with propagated
clocks, 5% derates and 27 ps of setup uncertainty. Figures that rest on the
SRAMs' typical-only views are estimates. The column "before" holds the
figure at commit `89a5762`, before the repairs of record 014, where it
differs.

| target | limit | measured | before | where from |
|---|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 990 | | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | | bench run latency, sign-off bench check |
| read hits to one sub-bank / one bank, lines per 1,000 cycles | 490 / 950 (850 with random draws) | 499 / 992 (884) | 333 / 484 | bench run rate, in the pressure run of the sign-off bench check |
| bench items passing | all | 15 of 15 at the bank (run 035 sign-off), 17 of 17 at the top | | sign-off bench check at both levels |
| cells, bank / top | 60,000 / 38,000 planned | 89,537 / 90,374 (24,947 / 23,965 flops); the top keeps the build that the layout estimate rates best, 82,554 against run 034's bank views and 90,374 against run 035's; its area build gives 82,310, but runs 037 and 038 with it did not route (record 019) | top 86,457 | synthesis |
| scan chains | at most 1,000 flops | 25 a bank (997 and 998), 26 at the top (at most 922 flops) | | netlist shift simulation, floorplan check |
| bank setup / hold, slow corner | positive | func +10.0 / +18.0, shift +2,709.5 / +18.0, capture +208.4 / +18.0 ps | | `make check-flow` |
| bank setup / hold, fast corner | positive | func +146.8 / +5.7, shift +2,974.8 / +5.7, capture +298.9 / +5.7 ps | | `make check-flow` |
| top setup / hold, slow corner | positive | func -106.3 / +23.2, shift +227.8 / +8.2, capture +38.8 / +8.0 ps; with the ECO step's swap on that database, func TNS -41.8 ns (-58.1), shift and capture hold +5.2 and +5.0 ps (record 019) | func setup -85.1 ps (run 021) | `make check-flow` |
| top setup / hold, fast corner | positive | func +84.3 / +6.2, shift +449.1 / +1.6, capture +287.0 / +1.6 ps | | `make check-flow` |
| flat timing of the slice, setup / hold | positive | func -186.9 / +10.9 slow, +90.0 / +5.7 fast; shift +226.5 / +8.2 slow, +449.1 / +1.6 fast; capture -65.7 / -48.7 slow, +248.5 / -20.3 fast (ps) | func setup -96.8 ps (run 020) | `make flat-timing` |
| core clock skew, slow / fast | at most 120 ps | bank 77.5 / 49.8 ps; top 68.6 / 36.1 ps, 98.3 / 57.6 ps across the hierarchy, top shift group 71.4 / 36.1 ps | top 156.0 ps slow | `make check-skew` |
| router violations, bank / top | 0 | 0 / 0 | | detailed routing, ECO stage and fill |
| hold buffers | under 7% of cell area | bank 5.39%, top 5.14% (11,675 buffers; 9.42% in run 035) | top 5.26% | `make check-cells` |
| SLVT cells | at most 32% | bank 8.81%, top 10.04% | | `make check-cells` |
| utilization | bank about 62% (band 57 to 67%) | bank 66.90%, top 87.67% | bank 65.63% | `make check-cells`, `make check-floorplan` |
| static IR, shift workload | bank 0.8%, top 1.6% | bank 0.099%; top VDD 1.087% (7.61 mV), VSS 0.839% | | `make ir-drop`, fast corner |
| static IR, functional workload | bank 0.8%, top 1.6% | bank 0.647%; top VDD 4.600% and VSS 3.543%, at the lower banks' outer corners, whose south 25 um lie below the first M8 straps (record 019); sign-off IR passed on run 035 at the bank, at the top on run 035 (VDD 1.08%, VSS 1.38%), in its whole run | top VDD 4.443% | `make ir-drop`, sign-off IR check |
| staggered shift, every chain | all chains shift | 126 of 126 on the run 036 netlists | | `make scan-shift` |
| no unknown control output after reset | none | none on the run 036 netlists | | `make xcheck` |
| BIST on the final netlists | no failure | passes on the run 036 netlists, no failing macro | | `make bist-netlist` |
| equivalence, final netlist | proved | bank of run 035 and top of run 036 proved | | `make equivalence` |
| bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS on run 035 (27 groups, setup +22.0 ps, hold +6.1 ps, 129.83 mW), in `make signoff`, and again on its rebuild at `c54fae3` (record 018) | SIGNOFF PASS (run 020) | `signoff run signoff/slc_bank.toml`, `runs/signoff.csv`, record 017 |
| top whole sign-off | SIGNOFF PASS | run 036, slack and electrical only: electrical passed; slack open, func setup -101.8 ps and output setup -72.8 ps at SS, met at TT (+19.7 ps) and FF; capture setup +15.2 ps at SS; hold met everywhere (worst +0.1 ps). Run 035, whole run in `make signoff`: 21 groups passed, slack open (-107.3 ps); routing and the timing audits gave no result in the time. Levels check alone on the rebuild at `c54fae3`: passed (record 018) | | `signoff run signoff/slc_slice.toml`, record 017 |
| coverage, lines and branches | 90% each | sign-off coverage passes at both levels | | sign-off coverage check |
| mutants, top / bank | 85% of all, 70% of control | top 26 of 30, 15 of 20 in control; bank passes (run 035 sign-off) | | sign-off mutants |

Layout pictures and IR maps are in `doc/images/`: the top's from run 036,
the bank's from run 035. The runs with their diagnoses are in `runs/`
(records 016 to 019 for these figures). Three top changes of record 019 are
out of the committed flow and run at their commits: the area build in
synthesis at `234abaa`, the memory outputs' registers in the south region
at `c8adf2b` (runs 037 and 038 with both did not route), and the M8 straps
from the die's south edge at `fd406f9` (run 039, not finished).
The ECO stage's earlier rule that gave a slow register clock pin a clock
buffer of its own (record 015), which the layout no longer uses, runs at
commit `85f6771`; hold repair limited to SLVT delay cells (run 033) runs at
commit `dd5d50e`. Open items are listed in `signoff/pending`.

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
| `make signoff` | both levels rebuilt through GDS, the sign-off command at the bank and then at the top, whose levels check reads the bank's whole run, and the project's own checks beside them, with a line per check and a total (hours) |
| `make check-flow` | the gate on each level's final database; a negative scene and side passes only while `signoff/pending` lists it with a figure that it does not fall below |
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

A whole sign-off run needs much of the machine's memory. `make signoff`
runs the bank's (`-j 4`) and, once it has ended, the top's (`-j 8`), with the
project's own checks beside them. The two whole runs of record 012 ran side
by side and, with the project's own checks beside them, left under 4 GB of
47 GB free at their peak. A bank run at `-j 6` beside a top being built and
a routing check was stopped by the memory limit (record 013), and so were a
top run and a bank run beside layout runs (record 015).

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
