Rewired scan chain ends at the top, and the top's whole sign-off
=================================================================

Run 009 is the flow of commit ``21bdced`` and later, which changes only the
scan reorder after the clock tree, the GDS merge and the sign-off settings of
the top. The bank's database came out byte for byte the same as in run 008.

Wrong data at six chain ends
----------------------------

The top's whole sign-off run of record 008 had the workload, pressure and BIST
bench runs failing on the final netlist, with single bits of responses and
memory commands wrong:

.. code-block:: text

   ERROR cycle 2852: id 00000168 line 0001bc956d8b word 3: read 241117e4668d5248, expected 241317e4668d5248
   ERROR cycle 2852: id 00000168 line 0001bc956d8b word 5: read 53867b73c1a10b99, expected 53867b73c1a30b99
   ERROR cycle 2898: read command for line 00031414288f names bank 0 sub-bank 0, the line maps to 2 0

We had taken the failures for races between registers on different clock
leaves, as in the BIST simulation of the final netlists. The same bits failed
in every run and from every start state, though, and they failed both ways.
With ``test_mode`` held at 0 beside ``scan_en``, the sign-off equivalence check
named the registers:

.. code-block:: text

   fail registers: 9 of 23744 registers' next states differ from the synthesised netlist:
   u_control.u_top_bist.bank_macro[13], u_egress.gen_row[0].u_row.gen_side[0].u_skid.slot0[280], ...

The skid register ``slot0[241]`` of row 1 took, through an inverter, the
output of ``scan_out_buffer_116`` in place of ``slot1[241]``, and that buffer's
input was the scan output of ``u_ingress.buffer_entry[7][331]``. After the
stitch the buffer only fed the scan output port. Repair during placement then
moved functional loads of the last flop's net behind the buffer, which is
correct at that point. After the clock tree the chains are reordered by clock
leaf, and the reorder moved the buffer's input to the new last flop of the
chain, which rewired those loads. Six of the top's 26 chain-end buffers had
such loads at detailed placement, and none of the bank's 25.

The reorder now keeps the last flop of a chain in place when its output
buffer reaches anything but ports, and leaves that buffer alone. The log of
the clock-tree stage says ``22 chains ordered by clock leaf (6 keep their last
flop)``. The bank's checkpoints from floorplan to the final database came out
unchanged (same checksum of ``12_final.odb``).

With the mended netlist, the sign-off equivalence check passes, the top's
power run passes (70.1 mW), and the BIST simulation of the final netlists
passes (``STATUS 0x00000005``, no failing macro). The BIST failures of record
008 came from the rewired BIST register, not from races.

GDS of the mirrored banks
-------------------------

The GDS merge passed the bank's LEF by a relative path, and KLayout's DEF
reader looks for relative LEF paths beside the DEF. It did not find the
abstract (``Macro not found in LEF file: slc_bank - creating dummy macro``),
so it placed the two mirrored banks as boxes without width, 332 um west of
their place. The merge now passes absolute paths and stops on any cell placed
without a LEF view, which we saw it do on a two-bank DEF read without the
bank's LEF. The sign-off LVS check of the top then passes.

Equivalence of the top with eqcheck
-----------------------------------

The top's eqcheck run had ended with no answer, because none of the stages of
synthesis that guide it defined the bank (``slc_bank is defined nowhere``).
With the bank's empty module appended to every stage, the top's final netlist
is proved equal to its RTL in 12 s, with ``scan_en`` and ``test_mode`` held at
0. CI now runs it, and the BIST simulation of the final netlists too.

Sign-off settings of the top
----------------------------

- Nine constant outputs are listed with the interface's reasons: bits 63:57
  of ``mem_cmd`` are reserved zero, and bit 0 of ``axi_bresp`` and
  ``axi_rresp`` is zero because the register port answers only OKAY or
  SLVERR. The scan lockup latch is listed too.
- Equivalence holds ``test_mode`` at 0 as well as ``scan_en``, which is the
  functional mode.
- The reset synchronizers' crossing entry covers func. In shift and capture
  the synchronizer flops are scan flops with their scan muxes between the
  stages, and the scan inputs reach registers only through those muxes: both
  get entries of scheme ``other`` with their reasons.

Structure, crossings, equivalence, power and LVS of the top pass in runs of
those checks alone (``--only``).

Routed top
----------

Worst setup / hold slack in ps on extracted wires, from the flow gate
(``make check-flow``):

========= ================================== ==================================
mode      run 008 slow / fast                run 009 slow / fast
========= ================================== ==================================
func      -141.2 / +18.2, +69.4 / +5.3       -122.3 / +20.0, +66.2 / +1.9
shift     -21.0 / -140.8, +439.3 / -40.5     +23.8 / -123.5, +452.2 / -37.9
capture   -21.0 / +18.2, +229.4 / -0.4       +23.8 / +4.9, +224.1 / -15.9
========= ================================== ==================================

The func setup TNS at the slow corner is -67.9 ns. Flat timing of the slice
with the four routed banks (``make flat-timing``) gives setup -132.8 ps in
func at the slow corner (1,971 ends) and meets setup in every other mode and
corner. Flat hold misses at the fast corner in shift (-12.3 ps, 30 ends) and
capture (-9.9 ps, 15 ends). The shift hold miss of the flow gate (-123.5 ps)
is at the banks' ``scan_in`` pins, where the bank's timing view asks for
about 280 ps of hold at the slow corner. Flat timing, which sees the bank's
own tree and wires, meets hold there (+2.9 ps in shift at the slow corner).

The other own checks give the same figures as in run 008 for the bank. At the
top the core clock spreads over 202.3 ps slow and 113.6 ps fast, hold buffers
take 6.16% of cell area, SLVT cells are 11.33%, and the shift workload drops
16.5 mV on VDD (2.36%) at the fast corner.

Whole sign-off run of the top
-----------------------------

The top's whole run (``-j 3``, started with the sign-off configuration of
commit ``4d5998f`` and the layout of run 009) passed lock, size, design, structure, equivalence, bench, rtl,
coverage, placement, gatesim (24 of 24), LVS, parasitics, corners, grid,
crossings, power (70.1 mW) and macros. These failed:

.. code-block:: text

   fail setup/func/SS: -0.12331 ns (at least 0), mesh_req_wbe[2] to u_ingress.in_entry[589]$_DFF_P_/D; 1736 of 50884 endpoints miss
   fail output_setup/func/SS: -0.0366 ns (at least 0), u_mem_if.u_writeback_queue.slot0[51]$_DFFE_PP_/QN to mem_wb_data[51]; 21 of 1157 endpoints miss
   fail hold/shift/SS: -0.091868 ns (at least 0), scan_in[56] to u_bank2/scan_in[6]; 11 of 74754 endpoints miss
   fail setup/capture/SS: -0.089184 ns (at least 0), axi_araddr[3] to u_control.u_axi_front.request_address[1]$_DFFE_PP_/D; 26 of 74630 endpoints miss
   fail hold/capture/FF: -0.021185 ns (at least 0), mesh_req_wdata[57] to u_ingress.in_entry[132]$_DFF_P_/D; 324 of 74754 endpoints miss
   fail slew/func/SS: 239 pins over; worst rebuffer55585/A 1.856 ns (at most 0.32), rebuffer30944/A 1.855 ns (at most 0.32)
   fail drop/VDD: 2.588 % (at most 1.6), 18.1 mV at _141137_ (426.384, 329.67)
   fail drop/VSS: 3.0747 % (at most 1.6), 21.5 mV at u_control.u_shadow_hits.u_cell (390.55, 241.776)
   fail all: 73.333 % (at least 85), 22 of 30 caught

The slews over the limit are the input ports' wires to their first buffers,
which stand far from the pins (``rebuffer30944`` is the first cell on
``scan_in[19]``). The first buffer of each input should stand at its pin.
The shift hold misses are into the banks' ``scan_in`` pins. The next run
should give those paths delay cells of their own, as the scan enable's
branches have, because their setup has a whole shift period to spare.

DRC had not finished after 2 h 25 min, with 381 windows done, and the run
was stopped then to leave time for the records. Its windows hold via
enclosure and spacing markers (``V5.M6.AUX.2``, ``V4.M5.AUX.2``,
``M4.S.5``), but the check never compared their classes with a stock block's,
so the top's DRC is not judged. The routing, clocks, SDC, constrained and
exceptions groups, which come after DRC in the run, were then started alone
(``--only``). That run had not finished its extraction after 28 minutes and
was stopped too, so these groups are not judged on the top's final layout.
Of them, SDC, constrained and exceptions pass on the placed top in the early
run of CI. No ``runs/signoff.csv`` row was written, since
``--record`` writes only at the end of a run.

What was not run
----------------

The bank's whole sign-off run was not repeated, because its database did not
change.
