Egress load enables from registers, backed out
==============================================

Runs 012 to 014 tried an RTL change against the top's func setup miss. The
change met setup on the bank out paths, but hold at the top's input
registers then could not be repaired without breaking setup or the route,
so it was backed out and run 011 stays the top's layout.

The miss
--------

The sign-off slack group on the layout of run 010 failed func setup by
155.8 ps over 3,374 ends. The worst path starts at a bank's out register
and ends in an egress skid buffer entry:

.. code-block:: text

   0.4174 ^ u_bank1/clk (slc_bank)
   1.1625 ^ u_bank1/out_kind[0] (slc_bank)
   1.3921 ^ rebuffer17244/Y (BUFx6f_ASAP7_75t_SL)
   1.6847 ^ load_slew104143/Y (BUFx3_ASAP7_75t_R)
   1.7615 v u_egress.gen_row[0].u_row.gen_side[1].u_skid.slot0[353]$_DFFE_PP_/D
          -0.1558   slack (VIOLATED)

The bank's view takes 745 ps from its clock pin to ``out_kind``. An empty
skid buffer passes the transfer straight on, so the row's grants, and from
them the load enables of 571 entry bits and of the row registers, wait for
``out_kind``. About 300 ps of the path is the buffer tree of one enable. On
run 011 the same ends led (-172.7 ps, 942 ends in ``slot1`` and 1,149 in
``slot0``), followed by ``mem_wb_data`` at -70.9 ps, which left the
writeback queue through an output mux and 375 ps of weak buffers.

The change
----------

Commit ``a21778f`` made the skid buffer's two entries a ring whose free
entry loads the bank's out bus in every cycle in which the buffer is not
full, let the row registers load in every cycle in which they are free, and
gave the memory queues a head register that drives the pins. The ports see
the same cycles. The sign-off bench passed 17 of 17 items (991 lines per
1,000 cycles, hit latency 12), and the design, coverage and mutant checks
passed.

What the layout did
-------------------

Run 012 (flow of ``e480792``) met func setup after the clock tree's setup
repair, for the first time at the top. The hold repair that follows then
kept only part of its buffers, since the rest would have cost setup where
setup was met, and left these hold misses at the slow corner:

=============================================================== ======= ==========
ends                                                            count   worst (ps)
=============================================================== ======= ==========
test enables of three clock gates (shift)                       3       -522.4
``u_mem_if.fill_data`` from ``mem_fill_data``                   376     -96.9
``u_ingress.in_entry`` from ``mesh_req_wdata``                  512     -94.7
``u_control.u_shadow.access``                                   353     -106.1
=============================================================== ======= ==========

Run 013 let the hold repair break setup. It padded the shared trunk of the
sampled scan enable and ended with shift setup at -587.9 ps and func setup
at -227.3 ps, so it was stopped after the tree. Run 014 repaired hold
before setup after the tree. Hold was met in every mode and shift and
capture setup passed (+85.0 and +38.2 ps), and func setup failed only at
the mesh inputs (-207.3 ps, 651 ends into ``in_entry``). On global routes
func setup fell to -399.2 ps, and detailed routing ended with 15,917
violations. Its flow gate read func -217.4 / +11.3, shift +6.2 / -31.4 and
capture +5.0 / -31.4 ps at the slow corner.

The mesh input path of run 014 shows the cost. The input delay counts from
a port register's clock at 980 ps, late-derated, and the capturing
register's clock arrives 860 ps after its edge, early-derated, with no
credit for their common branch. Nine hold buffers (370 ps at the slow
corner) then stand in front of the register. This tree put the top's
latest register 1,055 ps after the clock pin, against 875 ps in run 011,
and the south pin region held 1,083 registers against 514, since the
queues' head registers joined it.

Decision
--------

Commit ``c291b05`` backs the change out, and run 011 was rebuilt from
``e480792`` with the same flow gate figures. The enable change can come back
once the hold window of the mesh and memory input registers is solved on
the clock side (their latency and the derate on it), because the skid and
queue paths then leave no setup miss behind them. The router's violations
of run 014 and its congestion were not read.

============ =========================== =========================== ===========================
run          func slow, setup / hold     shift slow                  capture slow
============ =========================== =========================== ===========================
011          -172.7 / +15.5              +62.3 / +4.7                -41.2 / +4.7
014          -217.4 / +11.3              +6.2 / -31.4                +5.0 / -31.4
============ =========================== =========================== ===========================

Checks on the layout of run 011
-------------------------------

The project's own checks were run on run 011 at commit ``bd26d15``:

================================== =========================================================
check                              result
================================== =========================================================
flow gate, func slow / fast        -172.7 / +15.5, +96.6 / +5.7 ps
flow gate, shift slow / fast       +62.3 / +4.7, +440.4 / -2.7 ps
flow gate, capture slow / fast     -41.2 / +4.7, +192.3 / -2.7 ps
flat timing, func slow / fast      -169.5 / -6.7, +89.2 / -1.4 ps (4,200 setup ends)
flat timing, shift slow / fast     +62.3 / +12.6, +440.4 / +1.8 ps
flat timing, capture slow / fast   -64.8 / -9.0, +205.3 / -13.8 ps (346 hold ends fast)
core clock skew, slow / fast       161.2 / 111.3 ps (``in_entry`` to ``u_shadow.access``)
top shift group skew               161.2 / 123.8 ps
hold buffers, SLVT cells           6.30% of cell area, 24.71% of cells
IR, shift workload                 VDD 7.25 mV (1.036%), VSS 5.59 mV (0.799%), passes
IR, functional workload            VDD 31.00 mV (4.43%) at the bank terminals, 12.19 mV at
                                   the top's own cells
netlist simulations                126 chains shift, BIST and the reset check pass
================================== =========================================================

The functional IR script puts each bank's 199.65 mW at its supply terminal,
so its worst figures are the banks' terminals. The sign-off IR check, which
judges this workload, passes on run 011.

A whole sign-off run on this layout was started at -j 3 and stopped after
its placement group, since its DRC windows ran at about 2.4 a minute and
would have needed over five hours. Until then size, structure, design,
equivalence, coverage, RTL, bench, LVS, crossings and placement passed, and
gatesim failed 18 of 24 items: the three runs with planted SRAM faults
failed on both netlists, because the netlist simulation names every kept
block and macro with an extra ``u_`` and the SRAM models did not find their
faults. Commit ``bd26d15`` fixes the models, and gatesim then passed 24 of
24. The remaining groups were run with ``--only`` on the same layout:
lock, mutants (26 of 30, 14 of 20 in control logic), grid, power, macros,
parasitics, corners and IR (VDD 1.08%, VSS 1.37%) passed, and DRC passed on the 775 windows that it draws out of the die's 3,871, with every
marker in a rule that stock blocks break too. Slack failed (func setup
-174.2 ps at SS over 3,859 ends from ``u_bank2/out_kind`` into the skid
buffers, output setup -42.6 ps on ``mem_wb_data``, capture setup -85.4 ps
from ``axi_arvalid``, capture hold -3.2 ps at FF into ``in_entry``), and
electrical failed on 11 pins over the 320 ps slew limit at SS (worst
``_113840_/Y`` at 345.0 ps). The clocks, routing, SDC, constrained,
exceptions, levels, goals, faults and record groups had not finished when
the run was stopped for time.
