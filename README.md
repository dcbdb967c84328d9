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
`mem_fill_poison`). Both levels were laid out again, and a scripted ECO
stage on the routed database now mends the last slew, clock-pin slew and
hold misses (record 015). The layout of the committed flow is run 028 (flow
of commit `85f6771`). The bank meets every mode at both corners in the flow
gate (func setup +14.2 ps, hold +5.7 ps at the fast corner). The top misses
func setup at the slow corner (-159.5 ps, worst on the mesh inputs),
capture setup (-96.0 ps, AXI inputs) and hold at the fast corner in shift
and capture (-4.0 ps, mesh inputs); its hold buffers take 7.75% of cell
area against 7% and its core clock skew is 212.2 ps against 120 ps. Both
levels are routed to a GDS with no router violation.

Neither level is signed off. The bank of run 028 had a whole sign-off run:
SIGNOFF FAIL, 25 groups passed (slack with setup +34.8 ps and hold +6.4 ps,
electrical, DRC, LVS, IR, routing and the rest) and clocks failed on one
port register, `u_out.out_data[344]`, clocked 90.5 ps after the port
registers' mean against 45 ps by the ECO's clock buffer that cured its
clock-pin slew (record 015).

The top of run 028 had a sign-off run of every group but the four timing
audits, which take over three hours at this level: slack is open (func
setup -186.9 ps at the slow corner, capture setup -164.4 ps, hold met
everywhere) and the others passed (21 groups, among them DRC on the windows that it draws, LVS, IR and electrical).
`make signoff` runs both levels' sign-off and the own
checks together; on run 026 its bank part ended SIGNOFF FAIL (clocks, one
pin at 113.4 ps against 60 ps) and its top part was killed by the memory
limit, so it has not yet given a verdict at both levels. Open items are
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

Layout figures come from run 028 (flow of commit `85f6771`), measured at
that commit (record 015), unless a row names another run, and the bench figures from the sign-off bench
check of the same RTL. Sign-off figures name their run. Timing is worst
slack on extracted wires with propagated clocks, 5% derates and 27 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | measured | where from |
|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 990 | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | bench run latency, sign-off bench check |
| read hits to one sub-bank / one bank, lines per 1,000 cycles | 490 / 950 (850 with random draws) | 499 / 992 (884) | bench run rate, in the pressure run of the sign-off bench check |
| bench items passing | all | 15 of 15 at the bank, 17 of 17 at the top | sign-off bench check at both levels |
| cells, bank / top | 60,000 / 38,000 planned | 89,537 / 82,294 (24,947 / 23,965 flops); the top's count follows the bank views it reads (90,234 against run 024's) | synthesis |
| scan chains | at most 1,000 flops | 25 a bank (997 and 998), 26 at the top (23,959 flops) | netlist shift simulation |
| bank setup / hold, slow corner | positive | func +14.2 / +20.3, shift +2,767.3 / +20.3, capture +220.8 / +20.3 ps | `make check-flow` |
| bank setup / hold, fast corner | positive | func +123.1 / +5.7, shift +2,941.1 / +5.7, capture +304.5 / +5.7 ps | `make check-flow` |
| top setup / hold, slow corner | positive | func -159.5 / +23.8, shift +8.2 / +23.8, capture -96.0 / +23.8 ps | `make check-flow` |
| top setup / hold, fast corner | positive | func +85.6 / +3.1, shift +448.5 / -4.0, capture +169.8 / -4.0 ps | `make check-flow` |
| flat timing of the slice, setup / hold | positive | func -175.4 / +20.3 slow, +74.6 / +5.7 fast; shift +6.5 / +20.3 slow, +448.5 / +5.7 fast; capture -101.0 / +20.3 slow, +162.2 / +3.1 fast (ps) | `make flat-timing` |
| core clock skew | at most 120 ps | bank 117.2 / 75.7 ps; top 212.2 / 122.3 ps, also across the hierarchy and in the top's shift group (slow / fast) | `make check-skew` |
| router violations, bank / top | 0 | 0 / 0 | detailed routing and fill |
| hold buffers | under 7% of cell area | bank 4.15%, top 7.75% | `make check-cells` |
| SLVT cells | at most 32% | bank 14.08%, top 11.86% | `make check-cells` |
| utilization | bank about 62% (band 57 to 67%) | bank 67.00%, top 87.77% | `make check-cells`, `make check-floorplan` |
| static IR, shift workload | bank 0.8%, top 1.6% | bank 0.101%; top VDD 1.101% (7.71 mV), VSS 0.849% | `make ir-drop`, fast corner |
| static IR, functional workload | bank 0.8%, top 1.6% | bank 0.654%; top VDD 4.614% at the bank terminals; sign-off IR passed on run 028 at both levels (top VDD 1.08%, VSS 1.35%) | `make ir-drop`, sign-off IR check |
| staggered shift, every chain | all chains shift | 126 of 126 on the run 028 netlists | `make scan-shift` |
| no unknown control output after reset | none | none on the run 028 netlists | `make xcheck` |
| BIST on the final netlists | no failure | passes on the run 028 netlists, no failing macro | `make bist-netlist` |
| equivalence, final netlist | proved | bank and top of run 028 proved | `make equivalence` |
| bank whole sign-off | SIGNOFF PASS | run 028: SIGNOFF FAIL, 25 groups passed, clocks failed (port skew of one register, 90.5 ps against 45 ps); setup +34.8 ps, hold +6.4 ps, 130.20 mW. Run 026 (`make signoff`): SIGNOFF FAIL, clocks failed (one clock pin at 113.4 ps against 60 ps), slack and electrical open | `signoff run signoff/slc_bank.toml`, `runs/signoff.csv`, record 015 |
| top whole sign-off | SIGNOFF PASS | run 028, every group but the timing audits: slack open (func setup -186.9 ps, capture setup -164.4 ps at SS; hold met), all others passed (21 groups, among them DRC on the windows that it draws, LVS, IR and electrical); the run 026 top's run was killed by the memory limit | `signoff run signoff/slc_slice.toml` |
| coverage, lines and branches | 90% each | sign-off coverage passes at both levels | sign-off coverage check |
| mutants, top / bank | 85% of all, 70% of control | top 26 of 30, 15 of 20 in control; bank passes, five survivors, two killed since by the ecc run (record 014) | sign-off mutants |

Layout pictures and IR maps are in `doc/images/`, all from run 028. The runs
with their diagnoses are in `runs/` (record 015 for these figures). Open items are
listed in `signoff/pending`.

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
| `make signoff` | both levels rebuilt through GDS, the sign-off command at each level, and the project's own checks, with a line per check and a total (hours) |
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

A whole sign-off run needs much of the machine's memory. The two whole runs
of record 012 ran side by side at `-j 4` (bank) and `-j 8` (top) and, with
the project's own checks beside them, left under 4 GB of 47 GB free at their
peak: run nothing else beside two. A bank run at `-j 6` beside a top being
built and a routing check was stopped by the memory limit (record 013), and
so were a top run and a bank run beside layout runs (record 015).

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
