Bank, first placement
=====================

The first placement of the bank, with the RTL as first written, missed the
0.9009 ns clock in every path group.

=========== ============ ============ ==========
group       worst (ps)   TNS (ns)     failing
=========== ============ ============ ==========
core_clk    -201.5       -32.7        895
macro_in    -183.1       -35.0        450
macro_out   -80.3        -0.44        22
output      -222.0       -0.81        8
input       -36.2        -0.04        2
=========== ============ ============ ==========

The worst paths were all in the RTL's structure::

    u_intake.head0[3] -> ... -> u_subbank0.s1_full                      -201.5
    u_subbank1.raw_data[72] -> merge -> encode -> u_check_g2.u_cell     -183.1
    u_subbank1.u_tag0.u_cell -> tag check decode -> s2_error             -80.3
    u_out.out_data[336] -> out_data[336]                                -222.0

The queue head and its select reached the sub-bank's first stage through the
intake's pick logic. A partial write decoded, corrected, merged and re-encoded
in one cycle in front of the check-bit SRAM. The tag check decoded and
corrected all eight ways in the cycle after the SRAM read. The out register's
pick reached 578 bits from one select.

We restructured the RTL in two rounds. Tag checks now take only the syndrome
from the SRAM output and correct in the next stage. Data reads register the raw
data and syndrome and correct a cycle later. The check bits of a merge are
encoded from the old bytes, with the syndrome of a corrected bit folded back
in, which works because the code is linear. SRAM controls, the intake head and
the out pick are registered a cycle early or kept in copies, and the collar's
compare is registered before its sticky flag. On the flow's side, hard
blockages over the row-free macro halos cut the largest legalization move from
102 um to 20 um, and port buffering with setup repair after legalization
closed the rest.

================== ============= ==============
                   before        after
================== ============= ==============
WNS                -222.0 ps     +40.7 ps
TNS                -68.5 ns      0
TNS before repair  -42 ns        -3.7 ns
hold               -6.6 ps       +19.1 ps
cells              88,206        88,548
flops              22,426        23,839
================== ============= ==============

The tightest group afterwards is the RRPV SRAM to the data chip enable
(+40.7 ps). This is placement timing with ideal clocks, and the clock tree and
routing have not been run.
