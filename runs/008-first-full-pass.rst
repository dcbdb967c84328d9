Clock trees balanced across the hierarchy, first full pass
==========================================================

Both levels went through the clock tree, routing, fill and GDS with the flow
of commit ``a30c959``, and the bank through a whole sign-off run. This record
gives the causes we found in the reports of the earlier runs, the fixes, and
the figures before and after.

Bank
----

The whole sign-off run of the bank before these changes ended with five
failing groups:

- structure: 22 unread inputs, ``cmd_req[95:75]`` (the bank stores 75 bits of
  the request) and ``test_mode``;
- slack: setup -24.2 ps in func at the slow corner, from ``out_ready`` to the
  enables of the out register's clock gates;
- clocks: port registers up to 112 ps from the mean arrival (limit 45 ps),
  because those gates were clocked late on purpose to save the path above,
  and 122.9 ps clock slew at the typical corner (limit 60 ps) at the intake's
  edge registers;
- electrical: one repeater input slewed to 325.9 ps against 320 ps, on a
  wire of 180 um;
- record: no ``runs/signoff.csv`` yet.

The fixes were to narrow ``cmd_req`` to 75 bits at the bank pins, to list
``test_mode`` as an input that no bank logic reads, and to give ``out_ready``
a budget of its own. It leaves a register of the top's skid buffer and crosses
only the spine, so the top keeps 250 ps of it (370 ps in capture). We also
clock the gates on time again, aim the tree at 70 ps slew at the slow corner,
and cut the repeater spacing to 150 um. Routed, the bank then met setup and
hold in every mode and corner:

============== ================= ================ ================ ================ ================= =================
run            func slow         func fast        shift slow       shift fast       capture slow      capture fast
============== ================= ================ ================ ================ ================= =================
006            -2.5 / +14.0      +158.7 / +7.1    +2880 / +14.0    +3042 / +7.1     +213.9 / +14.0    +375.1 / +7.1
008            +19.8 / +19.0     +183.8 / +8.0    +2735 / +19.0    +2995 / +8.0     +239.2 / +19.0    +400.2 / +8.0
============== ================= ================ ================ ================ ================= =================

Setup / hold worst slack in ps on extracted wires, from the flow gate
(``make check-flow``). The bank's core clock now spreads over 71.4 ps at the
slow corner and 67.8 ps at the fast one (``make check-skew``), against 149.9
and 64.5 ps in run 006. The tree has 12 levels and 38 ps of slew at its worst
register.

The bank's whole sign-off run after the changes (``-j 3``, 2 h 25 min) ended
SIGNOFF FAIL with 25 groups passed. Port skew now passes. Two groups fail:
clocks, with 83.9 ps of clock-pin slew at the typical corner on 131 of 23,839
register pins (limit 60 ps), and electrical, with 5 pins over the 320 ps slew
limit, worst 350.4 ps. It reports setup +22.8 ps, hold +8.0 ps and 128.2 mW,
which ``runs/signoff.csv`` records. An earlier start of the same run was
killed by the kernel for lack of memory while the top's flow ran beside it at
``-j 6``.

The top's whole run was stopped before its timing groups to leave the machine
to continuous integration. Its failing groups up to then stand in
``signoff/pending``. They are structure, LVS, power, IR, crossings and
equivalence.

Top clock tree
--------------

In run 007 the top's registers stood about 300 ps after the banks' registers.
The tree builder had balanced them to each bank's longest insertion delay, while
the bank's registers sit near its mean. The scan enable missed hold by up to
428 ps on 24,000 pins. Its register is clocked early on purpose, and the hold
repair could only pad the root net, which it shares with the banks'
``scan_en`` pins, whose setup in shift has one test clock period. The repair
then gave up and put 14,000 hold buffers at the pins. ``test_clk`` crossed
350 um from its west pin to the generator unbuffered (621 ps slew), and the
shadow SRAMs' clock pins found no register leaf, because the top's tree has
inverters and the leaf search stopped at them.

We changed the flow in four ways:

- The tree is built with the banks' insertion delays ignored. The top's tree
  root and each bank's clock pin then get buffers until the top's registers
  and each bank's registers reach the same mean arrival. A bank's registers
  are taken at the clock pin's arrival plus the bank's mean latency, which
  the bank's views now give for each corner (410.0 ps slow, 294.4 ps typical,
  228.5 ps fast).
- Each bank's ``scan_en`` pin and the registers' enable tree hang on the
  enable's root in branches of their own, and each branch gets delay cells
  until its hold is met, as far as its setup allows.
- Clock wires over 100 um are buffered after the tree, and tree roots are
  found through inverters.
- Scan ports keep their budgets and hold checks in func and capture, and only
  their setup checks are dropped. Full false paths had left the banks' scan pins
  unconstrained. A yosys proof shows the generator's enable low whenever
  ``test_mode`` is low.

Worst setup / hold slack in ps at the slow corner at the clock tree, from
``9_timing_summary.rpt``:

================================================== =============== ================= =================== ===============
step                                               func            shift             shift hold TNS (ns) capture
================================================== =============== ================= =================== ===============
007, run B                                         -116.8 / -179.4 not read / -776.9 not read            -468.0 / -776.9
banks and top balanced, shared enable root         -121.3 / -57.9  +5.5 / -427.9     -5,257              -93.4 / -427.9
enable branches                                    -110.0 / -56.6  +6.8 / -101.5     -47.5               -98.9 / -101.5
clock wires, inverter roots, bumps, scan exception -87.4 / -49.5   +28.6 / -95.1     -39.9               -66.0 / -95.1
reset input delays (commit a30c959)                -75.9 / -45.7   +6.3 / -91.3      -37.7               -136.6 / -91.3
================================================== =============== ================= =================== ===============

Bumps
-----

The IR check of the shift workload found the top's VDD bumps on VSS M8
straps. A bump column stands on an M9 strap of its net, and the bumps stood at
fixed rows that only crossed the other net's M8 straps, so every VDD bump fed
its current 25 um along M9 first. Each bump now stands where an M8 strap of its
own net crosses its column. The top's shift-workload drop on VDD went from 24.3
to 16.5 mV, and the functional one from 104.0 to 70.7 mV (``make ir-drop``,
fast corner). Both still miss the 1.6% limit (11.2 mV).

Routed top
----------

The top routed with no overflow after global route's rerouting and with 0
router violations after detailed routing and fill. Worst setup / hold slack in
ps on extracted wires, from the flow gate:

=============== ================= ================ ================ =================
mode            slow              slow TNS (ns)    fast             fast TNS (ns)
=============== ================= ================ ================ =================
func            -141.2 / +18.2    -89.9 / 0        +69.4 / +5.3     0 / 0
shift           -21.0 / -140.8    -0.06 / -1.5     +439.3 / -40.5   0 / -0.18
capture         -21.0 / +18.2     -0.06 / 0        +229.4 / -0.4    0 / -0.0005
=============== ================= ================ ================ =================

Flat timing of the slice with the four routed banks and their parasitics
(``make flat-timing``) gives -133.3 ps setup in func at the slow corner
(2,498 ends) and -22.4 ps in shift, and meets func and shift at the fast
corner. The own checks give these figures:

=================================== ========================== ==========================
check                               bank                       top
=================================== ========================== ==========================
core clock spread, slow / fast      71.4 / 67.8 ps             202.2 / 111.2 ps
hold buffers (limit under 7%)       4.04% of cell area         5.90%
SLVT cells (limit 32%)              5.64%                      11.85%
utilization                         65.6% (band 57 to 67%)     87.6% with the banks
IR, shift workload, VDD / VSS       0.70 / 0.62 mV             16.50 / 9.67 mV
IR, functional workload, VDD / VSS  4.56 / 4.12 mV             70.70 / 41.40 mV
scan shift, final netlists          passed, 1,101 frames       126 chains, one run
reset check, final netlists         passed                     one run with the bank
BIST, final netlists                unknown bits (open)        one run with the bank
=================================== ========================== ==========================

The IR figures are at the fast corner, where the current is largest, against
limits of 5.6 mV for the bank and 11.2 mV for the top.

What is open
------------

- Top func setup. The worst ends are the mesh input registers
  (``u_ingress.in_entry``, 651 ends, worst -141.2 ps at the slow corner). At
  the clock tree they missed hold by up to 66 ps, and the hold repair
  during routing met hold there at the cost of setup. Next come the egress's
  skid buffers (782 ends, worst -81.5 ps), which take a bank's out bus,
  arbitrate on its kind and load up to 571 bits in the same cycle. The skid
  buffer's slot enables depend on the arbitration's grant. They could depend
  only on the bank's registered valid.
- Top hold in shift (-140.8 ps at the slow corner, TNS -1.5 ns). The worst
  ends are the mesh input registers on the top's shift clock.
- Top core clock skew 202 ps at the slow corner against 120 ps (``make
  check-skew``). The tree is built without the banks' insertion delays and
  then padded, and its own spread among the top's registers is the largest
  share.
- The BIST simulation of the final netlists ends with unknown bits in
  ``STATUS``. It passed on the placed netlists. The kit's flop models switch in
  the same time step as their clock, so with the clock tree's buffers in a
  zero-delay simulation, registers on different leaves race. The scan shift
  and reset simulations pass on the same netlists.
- The top's equivalence run ends inconclusive (exit 2). It finds no relation
  between the registers, because the bank has no definition in its stages.
