# Sangju-SLC system-cache slice

One slice of the 16 MB system cache of a cloud server processor: 256 KB as
4,096 lines of 64 bytes in 8 ways, shared among 16 capacity classes by
probabilistic insertion and promotion, in ASAP7 at 1.11 GHz. Four copies of one
hardened bank partition (`slc_bank`, two sub-banks each) sit either side of a
north-south spine in the top (`slc_slice`), which holds the mesh ingress and
egress, the memory interface, the policy controller, the shadow monitor, the
AXI4-Lite registers, the BIST sequencer and the test clock generator for
staggered-shift scan. There are 123 SRAMs.

![Top level after detailed placement: four banks either side of the spine](doc/images/slc_slice_placed.png)

The design is **not signed off**. The bank is routed to a GDS with no router
violation; the top is placed and has its clock tree, but does not yet route
(its banks' pin edges are too crowded), so there is no top GDS and no whole
sign-off run yet.

## Targets and results

Placement figures come from commit `7a8bbfb` on a clean clone, and routing
figures from the flow of commit `9588d41` (`make route-bank views-bank`,
repeated with identical results), unless a row names another run. Placement
timing has ideal clocks and is an estimate; every figure that rests on the
SRAMs' typical-only views is an estimate too.

| target | limit | measured | where from |
|---|---|---|---|
| read hits, lines per 1,000 cycles | at least 970 | 991 | bench run workload, sign-off bench check |
| read hit latency, core cycles | at most 12 | 12 (11 or 12 by slot phase) | bench run latency, sign-off bench check |
| bench runs passing | 12 of 12 | 12 of 12 (Verilator, 25 seeds; simulator, seed 7) | sign-off bench check at both levels |
| bank setup, func, placed | no worse than about -45 ps | +48.5 ps, TNS 0 | `make place-bank`, `make timing-modes` |
| top setup, func, placed | no worse than about -45 ps | -0.1 ps, TNS -0.1 ps (one endpoint) | `make place-top`, `make timing-modes` |
| bank setup, shift / capture, placed | positive | +2,936 / +270.1 ps | `make timing-modes`, run 004 |
| top setup, shift / capture, placed | positive | -771.8 / -771.8 ps (scan-enable net, no tree yet) | `make timing-modes`, run 004 |
| hold, placed, ideal clocks | positive | bank -8.2 ps in every mode (TNS -47.8 ps, scan paths), top +25.5 / +24.4 / +24.4 ps | `make timing-modes`, run 004 |
| cells, bank | 60,000 planned | 88,548 (46,192 logic without buffers, 23,839 flops) | synthesis |
| cells, top | 38,000 planned | 87,271 (43,133 logic without buffers, 23,744 flops) | synthesis |
| bank utilization | about 62% | 64% (332 x 234 um) | detailed placement |
| top outline | about 3:2 | 782 x 484 um (1.6:1) | floorplan |
| scan chains | at most 1,000 flops | 25 a bank (953 and 954), 26 at the top (912 and 913) | netlist shift simulation |
| staggered shift, every chain | all chains shift | 126 of 126, one pulse a frame per group | `make scan-shift` |
| BIST on the netlist | no failure | passes, 2,700 cycles | `make bist-netlist` |
| no unknown control output after reset | none | none, RTL and netlist | `make xcheck` |
| mutants caught, bank | 26 of 30 and 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants, commit `901e182`, run 005 |
| mutants caught, top | 26 of 30 and 14 of 20 in control | 22 of 30, 9 of 20 (missed, survivors listed) | sign-off mutants, commit `901e182`, run 005 |
| coverage, lines and branches | 90% each | bank 99.3% / 99.1%, top 98.4% / 97.5% | sign-off coverage, commit `901e182` |
| models | no error | message model 899,969 states, pipeline model 3,943,988 states | `make model` |
| bank, routed, setup / hold, slow corner | positive | func -2.5 / +14.0 ps (one path), shift +2,880 / +14.0, capture +213.9 / +14.0 | `make route-bank`, run 006 |
| bank, routed, setup / hold, fast corner | positive | func +158.7 / +7.1 ps, shift +3,042 / +7.1, capture +375.1 / +7.1 | run 006 |
| bank, router violations | 0 | 0 (after routing and after fill) | run 006 |
| bank, final netlist equal to the RTL | proved | proved, scan held off, 17 s | `make equivalence-bank` |
| hold buffers, bank | under 7% of cell area | 4.97% | `make check-cells`, run 006 |
| SLVT cells, bank | at most 32% | 6.79% | `make check-cells`, run 006 |
| core clock skew, bank | at most 120 ps | 149.9 ps slow, 64.5 ps fast (spread at the flops) | `make check-skew-bank`, run 006 |
| top, clock tree, setup slow corner | positive | func -66.2, shift -70.0, capture -220.8 ps | run 006 |
| top, global route | no overflow | 665 edges along the west banks' pin edge; not routed | run 006 |
| IR drop, DRC and LVS, whole sign-off | see specification | not run yet | needs the routed top |

Open items are listed in `signoff/pending`.

## Building and testing

The tools the project needs: the `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD for
pictures, Verilator, KLayout, and `rumur` for the models. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks below in order, ending in `N passed, N failed` |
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
flow through routing at the bank and through the clock tree at the top (as far
as it goes), the early sign-off of both placed levels, the floorplan and scan
check, the netlist simulations and the bank's equivalence proof, and each
check of the project's own on a damaged input, where it must fail.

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
