Clock tree and routing
======================

The bank went through the clock tree, routing and fill to a GDS. The top went
through its clock tree and stopped at global route.

Bank
----

Setup and hold worst slack in ps (TNS where it is not 0), every mode at the
slow and fast corners, from ``build/slc_bank/timing_modes.rpt``:

============ ============= ============== ============= ============= ============== =============
stage        func slow     func fast      shift slow    shift fast    capture slow   capture fast
============ ============= ============== ============= ============= ============== =============
placement    +55.2 / -9.2  +217.6 / -10.8 +2965 / -9.2  +3100 / -10.8 +298.3 / -9.2  +434 / -10.8
clock tree   +5.7 / +18.4  +186.8 / +6.5  +2911 / +18.4 +3071 / +6.5  +244.8 / +18.4 +404.5 / +6.5
global route -27.0 / +19.1 +129.6 / +7.0  +2860 / +19.1 +3012 / +7.0  +193.6 / +19.1 +346 / +7.0
routed       -2.5 / +14.0  +158.7 / +7.1  +2880 / +14.0 +3042 / +7.1  +213.9 / +14.0 +375.1 / +7.1
============ ============= ============== ============= ============= ============== =============

The one routed setup miss is ``cmd_req[55]`` to its edge register against the
450 ps spine budget. The router left 0 violations after detailed routing and
after fill. Global route had no overflow.

Two changes made this possible. The scan-enable net was constant in every mode
that the flow timed, so repair had shrunk its buffers and strung them into a
serial chain of about 2 ns; stage 6 now builds a tree over the placed pins (24
pins a leaf, 8 branches a buffer: 994, 125, 16 and 2 buffers) and keeps it out
of repair. The chains were then reordered by clock leaf after the tree, which
cut the scan-input hold misses from 4,619 to 285 and the hold buffers from
about 18,500 to 7,000 at that stage. The nine clock gates of the out register,
whose enable comes straight from ``out_ready``, got three buffers in front of
their clock pins; without them routed setup was -26.9 ps.

The project's own checks on the routed bank: hold buffers 4.97% of cell area
(10,979 cells, 892 of 17,962 um2), SLVT 6.79% of cells, utilization 65.8%.
The clock tree holds 1,466 buffers with insertion delays of 471.5 to 499.0 ps,
but the spread of arrivals at the flops, with derates, is 149.9 ps at the slow
corner (64.5 ps at the fast one), over the 120 ps limit. The latest flops are
those behind the out register's gates, which are clocked late on purpose. The
final netlist is proved equal to the RTL with scan held off.

Top
---

========== ============= ============= ============== =============== =============== ===============
stage      func slow     func fast     shift slow     shift fast      capture slow    capture fast
========== ============= ============= ============== =============== =============== ===============
placement  +28.5 / +23.5 +112.9 / +6.1 -357.5 / +23.5 +333.9 / +6.1   -357.5 / +23.5  +273.3 / +6.1
clock tree -66.2 / -33.0 +58.4 / -33.7 -70.0 / -230.7 +329.8 / -118.7 -220.8 / -231.5 +100.6 / -119.8
========== ============= ============= ============== =============== =============== ===============

Global route failed. With 20% of the capacity held back it left 27,060
tracks of overflow, and with none held back 665 edges. The overflow lies along
the west banks' pin edge (x from 340 to 346 um), mostly on M3 and M5: the
routed bank's abstract blocks M2 to M6 over the whole bank, and the 2 um gap
to the spine can't fan out the 1,450 pins of each bank. A trial that accepted
the congestion reached -241.9 ps at global route, and the router still had
about 9,400 violations after five minutes, so it was stopped.

The fix is a floorplan change: a wider gap between each bank and the spine,
or the bank's pins spread over more of its spine edge. The test-mode misses at
the clock tree come from the AXI tree, which is balanced against the core tree
in func only (its registers end about 580 ps late in shift and capture), and
from the bank's internal scan-enable tree, whose root buffers repair sized
down (about 820 ps worst).
