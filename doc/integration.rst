Integration notes
=================

The slice is delivered as a hard block of 790 x 484 um that the chip
places 64 times on the server mesh. The mesh stop sits against its north edge,
the memory-side agent against its south edge, and the register bus and the test
pins arrive on the west edge. The port names, formats and rules are those of the
interface specification. These notes add what the blocks around the slice and
the tester must do, and what the hand-off contains.

Edges
-----

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - pins and layers
     - clock
     - external delay, in and out
   * - north, spine end
     - mesh stop
     - ``mesh_`` (1,220), ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, on M5 and M7
     - ``core_clk``
     - 585 ps
   * - south, spine end
     - memory-side agent
     - ``mem_`` (1,095), on M5 and M7
     - ``core_clk``
     - 405 ps
   * - west
     - register bus
     - ``axi_`` (114), on M4 and M6
     - ``axi_clk``
     - 900 ps
   * - west
     - tester
     - ``test_mode``, ``scan_en``, ``test_clk``, ``scan_in`` and ``scan_out``
       (126 each), on M4 and M6
     - shift clocks
     - 3.333 ns, half the shift period

The mesh budget is 65% of the core period, because the router's single-cycle hop
does not retime. The slice keeps 900.9 - 585 - 27 = 289 ps of each mesh path for
itself, before the 5% derate, and has a register right behind every input pin
and right in front of every output pin. The budgets count from the mean clock
arrival at the slice's port registers.

The slice routes signals on M1 to M7. M8 and M9 carry its supplies from 16
bump columns at 50 um pitch, VDD and VSS alternating column by column, the
first 25 um in from the west edge. Within a column the bumps stand 50 um apart
on the M8 straps of the column's net, so VDD and VSS rows are offset by 25 um.
That gives 152 bumps, 80 on VSS and 72 on VDD (the VDD columns have nine).

Clocks and resets
-----------------

``axi_clk`` must be made from ``core_clk`` at 1:2 with rising edges aligned at
the pins, because the slice times the paths between the two as synchronous.
``test_clk`` is free-running at 750 MHz and may be held low in functional
operation.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and can be applied
independently. Each reset acts through its own clock, so the clock must run
while the reset is low, and the reset must stay low for at least 8 cycles of
that clock. The same ``core_rst_n`` must reset the mesh stop's response buffer
and credits and the memory agent's queue for this slice.

Mesh stop
---------

The mesh stop must:

- spread lines over the 64 slices by a hash in which ``line[5:0]`` enters
  linearly by exclusive-or, and send the slice only its own lines,
- start from zero request credits after a core reset and send a request only
  while it holds a credit, at the earliest in the cycle after the first credit
  pulse,
- present a write's data and byte enables in the same cycle as its request,
- give the slice 8 response credits after a core reset, with an empty response
  buffer of depth 8.

The slice answers one line per cycle only while response credits keep coming
back. A credit has to return within 8 cycles of the response that used it, and
the slice's own registers take about 2 of those, so the mesh stop should return
each credit within about 6 cycles of taking the response. Likewise the mesh
keeps its request stream going only if a request credit reaches it within about
9 cycles of the slice's pulse.

Responses to different lines come back in any order. The mesh stop must match
them to requests by ``id`` and ``source``.

Memory-side agent
-----------------

The memory agent must:

- return one fill for each read command, in the order of the read commands,
- keep the ``poison`` mark of a writeback with its data, and set
  ``mem_fill_poison`` with every fill of that line until a writeback without
  the mark replaces the data,
- take the data of a write command as the next transfer on ``mem_wb``,
- keep the order of commands to the same line, so that a read command that
  follows a writeback of the same line returns the written data, even while
  that writeback's data is still waiting on ``mem_wb``,
- never raise ``mem_fill_valid`` while ``mem_fill_ready`` is low (from reset
  until the sweep ends),
- drop its queue for this slice on ``core_rst_n``.

The agent may hold ``mem_cmd_ready`` and ``mem_wb_ready`` low for as long as it
needs. It may wait for a writeback's data before taking the next command. It
must not make a fill wait for ``mem_cmd`` to move, nor for ``mem_wb``, except
that the fill of a line waits for the data of an older writeback of that line.
The slice sends that data after its command without waiting for any fill. The
agent need not worry about the reverse, because the slice takes every fill at
once. The poison mark is what keeps an uncorrectable word flagged after its
line has left the slice: a line that comes back with it reads as uncorrectable
until it is overwritten in full.

Tester
------

In test mode the tester must keep to the following rules. The clocking document
(Clocks, resets and test clocking) shows the timing.

- ``test_mode`` is 1 and static for the whole test, and both resets are held
  high.
- ``test_clk`` runs at up to 750 MHz. In shift each group gets one pulse in every
  frame of five ``test_clk`` pulses, bank 0 first and the top last.
- In shift, ``scan_en`` changes only in the ``test_clk`` period after a top-group
  pulse.
- While the sampled enable is low, ``test_clk`` is stopped for five periods
  before and after each change of ``scan_en``.
- Every ``test_clk`` pulse while the sampled enable is low is a capture in all
  groups, and that includes the pulse that takes ``scan_en`` high again.
- ``scan_in`` and ``scan_out`` of a chain are timed against the pulses of that
  chain's group, with half a shift period (3.333 ns) on either side. Chain ``n``
  runs from bit ``n`` of ``scan_in`` to bit ``n`` of ``scan_out``. Bank ``b``
  owns chains ``25b`` to ``25b+24`` and the top owns chains 100 to 125, 126 in
  all.
- A chain holds at most 1,000 flops. Where the kit's scan flop gives only an
  inverted output a chain inverts, and the shift data of each chain comes with
  the netlist.
- After leaving test mode a core reset is applied before functional traffic.

Memory BIST is started and read back through the registers (interface
specification, section BIST), so the tester needs only the AXI4-Lite port and
functional clocks for it. A run ends within 3,000 core cycles of the start.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the slice with the four banks merged in
   * - LEF
     - the slice's abstract, with pins, blockages and the supply straps on M8
       and M9
   * - Liberty
     - the slice's timing view at the slow and fast corners, one file each
   * - netlist
     - the final Verilog netlist with the bank netlist, and each chain's order
       and inversion
   * - SPEF
     - parasitics of the top and of the bank at each corner
   * - SDC
     - one file per mode (func, shift, capture), with the reason for every
       exception
   * - IR maps
     - static drop of both workloads (read hits with fills, and staggered shift)
   * - simulations
     - final-netlist staggered shift through every chain, and BIST

The SRAM views are typical-only, and every timing figure that rests on them
carries a 10% derate and is an estimate. The Makefile builds every view from a
clean checkout. Whether the slice is signed off, and which misses remain, is
stated in the README.
