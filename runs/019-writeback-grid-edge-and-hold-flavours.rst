Writeback outputs, grid edge and hold buffer flavours (runs 037 to 039)
=======================================================================

This record takes the three top figures that the repairs of record 014 left
worse than before (flat func setup, the own functional IR figure and the
top's cell count), gives the cause of each as measured on run 036, and the
runs 037 and 038 that tried to mend all three and did not route, and run
039, which did not finish in the session. The committed flow is run 036's
with one new ECO step, measured on run 036's final database.

Causes on run 036
-----------------

Flat timing. The 2,298 ends that miss func setup at the slow corner, grouped
by the units at their two ends (flat timing session of run 036, slow corner):

=================================================== ===== ===========
start to end                                        ends  worst (ps)
=================================================== ===== ===========
writeback queue to ``mem_wb_data``                  367   -186.9
``u_egress.mesh_rsp_data`` to ``mesh_rsp_data``     498   -101.6
``u_bank3`` to ``u_egress.gen_row``                 667   -93.0
mesh inputs to ``u_ingress.in_entry``               651   -78.5
egress registers to ``mesh_rsp_hdr``, ``valid``     33    -59.0
``u_ingress.mesh_req_credit`` to its pin            1     -46.2
others (policy, BIST, dispatch, credits)            81    -38.0
=================================================== ===== ===========

- The writeback queue's 1,024 slots and 16 read pointer copies stood in the
  middle of the spine (y 70 to 353 um, mean 238 um), and ``mem_wb_data`` is
  at y = 0. The worst path has 533 ps of data (clock to output 53 ps, then
  six cells over the 240 um) against 469 ps.
- The flat session's reference register is a bank register
  (``u_bank2/u_subbank1.s2_wdata[182]``), since the banks hold 99,908 of the
  122,680 core clock registers. The top's registers arrive 76.5 ps after the
  banks' on average at the slow corner (late arrival 1,118.1 against
  1,041.6 ps), so the top's output ports lose about that much in flat timing
  against the top's own sign-off, and its input ports gain it.
- A port's budget counts from the reference register's derated arrival,
  with no reconvergence credit against the port register's clock. On the
  top's own timing of ``mesh_req_wdata[262]`` to ``u_ingress.in_entry[337]``
  the reference register's late arrival (942.5 ps) and the input register's
  early one (829.1 ps) cost the input 113 ps of its setup at the slow corner,
  about 25 ps of it skew and the rest the 5% derates. The same costs its hold
  60 ps at the fast corner, which the hold repairs pad with delay that costs
  about twice as much at the slow corner. That input had seven hold buffers
  and 27.8 ps of hold left at the fast corner (39.5 to 91.4 ps in the other
  scenes) while its setup missed by 99.7 ps.

Own functional IR. The analysis spreads each bank's power along the bank's
M6 supply pins: the written grid network holds 55,620 equal current sources
along each bank's pin straps, and 3,240 M6-M7 vias carry u_bank2's 296.5 mA
(296.0 mA expected). The voltage file gives one line a bank, the worst of its
pins, at the bank's centre, which the map and earlier records took for a
single supply terminal. The drop peaked at the lower banks' outer corners,
u_bank2's south-west corner (19.2, 5.1) um for VDD and u_bank3's south-east
corner (780.8, 4.7) um for VSS, at 25 to 32 mV: the first M8 straps lay at
the first bump row (y = 25.28 and 30.28 um), so the banks' south 25 um were
fed along the M7 straps alone. Higher up, the west 63 um of the west banks
(before the first VDD M9 column at x = 75.28 um) read 12.5 to 15.4 mV.

Top cells. The synthesis builds at high and medium effort and keeps the one
that the layout estimate rates better. Against run 035's bank views the
high-effort build (90,374 cells, 22,385 single inverters) rated 1.3% better
than the medium one, and against run 034's the medium one stood (82,554
cells). The same RTL and views gave:

====================================== ======== ============ ===========
build                                  cells    worst (ps)   TNS (ns)
====================================== ======== ============ ===========
balanced, high effort (as run)         90,374   -184.7       -138.8
balanced, high effort, seed 1          82,751   -108.8       -42.8
area goal, high effort                 82,310   -82.8        -8.7
====================================== ======== ============ ===========

(worst slack and TNS on ideal clocks, as synthesis reports them; the area
build misses the clock by 57 ps on the layout estimate, the balanced one by
55 ps.)

Runs 037 and 038
----------------

Run 037 took the area netlist, a south region that follows the memory
outputs back through the queues' output muxes (1,675 registers against 515,
commit ``c8adf2b``), the M8 straps from the south edge and the ECO stage's
hold trimming. The clock tree stage's hold repair then stopped with 2,094
ends under its margin (worst -101.7 ps on ``u_ingress.in_entry``), because
the setup repair ahead of it had met setup everywhere and the repair would
not take setup slack. The global route stage put 5,232 more hold buffers in,
and its repaired routes overflowed by 12,495 tracks (run 036: 1,708). The
router stopped at 47,425 violations, nearly all of them in the middle of the
spine (x 370 to 410 um, y 180 to 290 um). In the box x 360 to 420 um,
y 180 to 290 um, run 037's global route database held 18,435 cells against
14,285 in run 036's final database (fill left out): 1,440 more hold
buffers, 1,300 more setup buffers and 1,100 more synthesized cells.

Run 038 was run 037 with the clock tree stage's hold repair allowed to take
setup slack. The tree stage then ended with hold met and func setup -99.2 ps
(run 036: -97.5 ps), and the global route stage with -133.4 ps (TNS
-91.9 ns) and hold met, but its repaired routes still overflowed by 12,356
tracks and the router had 164,021, 114,825 and 96,115 violations after its
first three iterations (run 036: 27,947, 12,869 and 10,279, then 0). It was
stopped there.

Which of the two placement changes crowded the middle of the spine was not
found in the time: the area netlist and the cone region both went back
(commits ``3da5dda`` and ``1242a60``), and run 039 is the flow of run 036
with the new power grid and ECO stage. The cone region runs at commit
``c8adf2b`` and the area build at ``234abaa``.

Run 039 and the committed flow
------------------------------

Run 039 was the flow of run 036 with the M8 straps from the south edge
(commit ``fd406f9``) and the ECO stage's SLVT flavours for hold buffers
(commit ``624929b``). Its synthesized netlist equals run 036's (same
checksum), but its clock tree stage ended differently: func setup -94.2 ps
and hold -95.2 ps in shift and capture at the slow corner, where run 036's
met hold (+8.3 ps) with setup -97.5 ps. The repairs read the supply drop
(the tool moves cells off the rails that sag most), so the new grid changes
their course. Its global route stage ended with func setup -62.4 ps
(run 036: -155.1 ps) but hold -62.1 ps in shift and capture at the slow
corner (TNS -20.3 ns), where run 036 met hold. Its repaired routes
overflowed by 6,541 tracks, and the router went from 27,927 to 3,370
violations in five iterations, as in run 036, when the session's time for
layout ran out; its final timing is not known. With hold open at global
route the run could not pass the flow gate as it stood, so the M8 change is
taken out again (commit ``80327c2``); it runs at commit ``fd406f9``. That
run 039 routes, where runs 037 and 038 did not, points at the area netlist
or the cone region as the cause of their crowding.

The committed flow is therefore run 036's with the new ECO step, which keeps
every wire. On run 036's final database (``make`` builds the same one, as
record 018 found) the step swapped 2,129 hold buffers in front of 635 inputs
in 36 s:

============ ==================== ====================
scene        run 036              with the swap
============ ==================== ====================
func slow    -106.3 / +23.2       -106.3 / +23.2
func fast    +84.3 / +6.2         +92.3 / +6.2
shift slow   +227.8 / +8.2        +227.8 / +5.2
shift fast   +449.1 / +1.6        +449.1 / +1.6
capture slow +38.8 / +8.0         +38.8 / +5.0
capture fast +287.0 / +1.6        +287.0 / +1.6
============ ==================== ====================

(setup / hold in ps, on the extraction of run 036's final database.) Func TNS at the slow corner went from
-58.1 to -41.8 ns, and ``mesh_req_wdata[262]`` into
``u_ingress.in_entry[337]`` from -99.7 to -43.2 ps with 13.4 ps of hold left.
The worst end is another path, so WNS stays -106.3 ps. This was measured in
a session on the database, not by a layout run of the committed flow; the
continuous integration's rebuild is the first such run.

Open after these runs
---------------------

- Flat timing: the writeback outputs still cross the spine (-186.9 ps on
  run 036). The cone region shortens them, but its layout with the area
  netlist did not route, and it was not tried with the balanced netlist.
- Top cells: 90,374 with the high-effort build. The area build gives 82,310,
  but its layout did not route, and it was not tried without the cone region.
- Own functional IR: 4.600% on run 036. The M8 straps from the south edge
  take out its cause, but no layout with them has been finished.
- The whole layout of the committed flow (run 036's with the ECO step) and
  the top's whole sign-off run: neither was run in the session. The top's
  sign-off still has its figures of record 017.
