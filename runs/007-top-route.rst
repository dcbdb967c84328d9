Top routing: bank pin edges and spine gaps
==========================================

Run 006 left the top at global route with 665 overflowed edges, counted with
the full capacity of every layer. We read the congestion map of that run,
changed the bank's pins and the top floorplan, and ran both levels again.

Cause
-----

The overflow of run 006 sat on the west side of the spine. By direction it was
565 horizontal and 100 vertical edges, and by layer M6 398, M4 113, M2 54, M5
38, M3 34 and M7 28. Two places held nearly all of it:

============================================================== =====
place                                                          edges
============================================================== =====
mouth of the west middle channel (x 340 to 350, y 228 to 254)  311
west banks' pin edge elsewhere (146 facing the shadow SRAMs)   312
east banks                                                     1
============================================================== =====

405 of the 665 edges lay in gcells of zero capacity, just inside the bank
outline behind its pins, so the router had nowhere else to put the wires.

Three things met there. First, the bank's pins were packed into the middle of
its spine edge. Of 1,374 signal pins, 1,129 stood within 80 um (bank y 70 to
150 um), up to 183 in 10 um. That is 18.3 a micron, as many as two-track
spacing allows on M4 and M6 together (10.4 + 7.8 a micron), and the layers were
uneven (803 on M4, 571 on M6). Second, the shadow SRAMs stood 1 um inside the
spine's west edge from y 194 to 290 um. They block M1 to M4, and the 369 west
pins enter the spine through the middle channel right beside them. Third, the
spine's rows ran up to the banks' halos, so spine cells stood right beside the
bank pins. In run A below, with the wider gap and no keep-out, they filled it
at the spine's own density (25 to 36% of the area of each 2 um strip).

Changes
-------

- Bank pins are spread evenly from 4 to 230 um along the spine edge, in the same
  group order, alternating between M4 and M6. That gives 687 pins on each layer,
  one every 0.165 um, so each layer has a pin in every 6.9 M4 or 5.1 M6 tracks.
- The gap between each bank and the spine grows from 2 to 6 um, and the die
  from 782 to 790 um wide. A bank's wires turn north or south in the gap to
  reach the row of their spine cell. With 6.1 pins a micron and turns of up to
  20 um, about 120 wires pass any height of the gap. At 40% of the 64.2
  vertical tracks a micron (M3, M5 and M7) they need 4.7 um, so we took 6 um.
- Each gap is a plain channel, from 1.5 um off the bank (clear of the row end
  caps) to the spine edge, so that only repeaters are placed in it.
- The shadow SRAMs move to the east side of the spine's middle, 10 um inside
  its edge, with their pins west. The east middle channel carries no wires, and
  the east banks' pins that face the SRAMs (256 a bank) turn around them in the
  16 um between the bank and the SRAMs.

Runs
----

Overflow is counted with the full capacity of every layer, as the top's flow
sets it. Timing is worst setup / worst hold in ps at the slow corner, from the
stage's timing summary.

=== ======================== ===================== ========= ============================ =====================
run bank pins                top floorplan         overflow  clock tree, func / shift     capture setup / hold
=== ======================== ===================== ========= ============================ =====================
006 grouped mid-edge         2 um gaps, SRAMs west 665       -66.2 / -33.0, hold -230.7   -220.8 / -231.5
A   grouped (bank of 006)    6 um gaps, SRAMs east 27        -167.7 / -260.6, hold -823.4 -557.6 / -823.4
B   spread, M4 and M6        as A, gaps kept out   0         -116.8 / -179.4, hold -776.9 -468.0 / -776.9
=== ======================== ===================== ========= ============================ =====================

Run A changed only the top, on the bank views of run 006, and already took
the overflow from 665 to 27 edges. The 27 were all horizontal (M4 14, M2 9,
M6 4) at the spine's south-east corner (x 448 to 456 um, y 0 to 20 um), none
at a bank's pin edge. Run B added the spread bank pins and the keep-out in the
gaps. Its global route converged to 0 overflowed edges on every layer, with
layer use of M2 14.8%, M3 40.2%, M4 27.0%, M5 36.8%, M6 26.9% and M7 7.9%. The
tightest place left is at the shadow hits SRAM (x 399, y 257 um), at 120% of
what detailed routing can fill, and 3.1% of the die is above 100%. After
placement in run B no spine cell stands in the gaps: the 2 um strips at x 346
and 450 um are empty but for the rows' end caps.

Placement timing barely moved (run B, ideal clocks: func +15.4 / +25.1 ps,
shift and capture setup -320.6 ps, against +28.5 / +23.5 and -357.5 in run
006). The clock tree, however, got worse in both new runs. The core tree grew
from 18 to 23 levels (24 in run A) with fewer buffers (713 against 980), its
mean register arrival went from 782 to 1,023 ps, and the core clock's setup
skew, from the latest flop to the bank clock pins, from 602.0 to 821.4 ps. That is
where the larger hold misses at the clock tree come from. We have not found
why the new outline gives the tree builder a deeper tree.

Bank
----

The bank ran again with the spread pins. Its global route, with 20% of the
capacity held back as the bank's flow sets it, reported 1,632 overflowed edges
against 704 before, the tightest now at the south edge (x 231 um) rather than
the pin edge. The detailed router finished with 0 violations, as before.
Routed timing, from ``timing_modes.rpt``:

============== ============== ============== ============== ==============
scene          006 setup      006 hold       now setup      now hold
============== ============== ============== ============== ==============
func slow      -2.5           +14.0          -34.2          +17.5
func fast      +158.7         +7.1           +125.9         +5.4
shift slow     +2880          +14.0          +2848.6        +17.5
capture slow   +213.9         +14.0          +182.2         +17.5
============== ============== ============== ============== ==============

The worst path is now an out register to its pin::

    u_out.out_data[279]$_DFF_P_ (clock 601.4) -> 3 inverters, output buffer
        -> out_data[279]  arrival 930.0, required 895.8, slack -34.2

The out registers are clocked late on purpose (the delayed gates of run 006),
and the spread pins put some of them farther from their pins than before.

What is left
------------

- Run B's global-route stage was still in hold repair when this record was
  written, so there is no repaired checkpoint yet and detailed routing has not
  been run. Before repair, on global-route parasitics, run B stood at func
  -259.1 / -342.9 ps (fast -94.5 ps hold), shift setup -61.7 ps and hold
  -773.5 ps, capture -249.2 / -773.5 ps. The repair log reports rows packed
  where about 10,000 hold fixes want their cells.
- The deeper core clock tree of the new outline, and the hold misses that
  follow from it, need a look before routing: run 006's tree had 18 levels.
- The test-mode clock balance was not taken up. The AXI tree's registers still
  end late in shift and capture (capture hold -776.9 ps in run B), and the
  bank's scan-enable tree root sizing is as in run 006.
- The bank's routed func setup is now -34.2 ps on the out registers, against
  -2.5 ps before.
- The floorplan document still gives 2 um gaps with no wiring and the shadow
  SRAMs on the west side of the spine, and the run table has no row for this
  record.
