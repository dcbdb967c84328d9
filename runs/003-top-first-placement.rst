Top, first placement
====================

The first placement of the top met its internal paths but missed at the north
pins.

=========== ============ ============ ==========
group       worst (ps)   TNS (ns)     failing
=========== ============ ============ ==========
input       -152.1       -6.9         51
output      -60.7        -7.8         269
macro_out   -19.5        -0.04        6
core_clk    -6.6         -0.01        2
=========== ============ ============ ==========

The worst input path ran from the request valid pin into the BIST start logic::

    mesh_req_valid (585 ps outside) -> 5 buffers -> slice_idle -> accept
        -> u_control.u_top_bist.top_error[0]                         -152.1

The idle check read the pin so that a request arriving in the cycle of a BIST
start would refuse the start. That is not needed: the hold on dispatch rises at
the same edge that accepts the start, so a request arriving in that cycle
reaches the ingress register already held. The idle check now reads registered
state only, and the specification says so. The output misses came from egress
registers placed far from the north pins. The flow now keeps the registers of
the mesh and memory pins within 40 um of them and repairs again after
legalization.

=========== ============= ==============
            before        after
=========== ============= ==============
WNS         -152.1 ps     +1.9 ps
TNS         -14.7 ns      0
=========== ============= ==============

The output group is the tightest (+1.9 ps, mem_wb_data through the writeback
queue's output select). The queue now selects its output with copies of the
read pointer; that change has not yet been placed.
