Floorplan
=========

The slice is a rectangle of 790 x 484 um. The four banks stand two by
two on either side of a north-south spine about 100 um wide, which holds the
top's logic and its three SRAMs. The west banks are placed R0 and the east banks
MY, so the pin edge of every bank faces the spine. The mesh pins sit at the
spine's north end, the memory pins at its south end, and the register and test
pins on the west edge.

::

     x = 0    12                 344 350      450 456                 788 790
   y=484 +----+-------------------+--+----------+--+-------------------+--+
         |    |                   |  |  mesh    |  |                   |  |
         |    |   bank 0 (R0)     |  | pins,    |  |   bank 1 (MY)     |  |
         | W  |   332 x 234       |  | ingress, |  |   332 x 234       |  |
         | e  |             pins >|  | egress   |  |< pins             |  |
         | s  +-------------------+  |  +-----+ |  +-------------------+  |
         | t    middle channel 12 um |  |SRAMs| |   middle channel 12 um  |
         |    +-------------------+  |  +-----+ |  +-------------------+  |
   axi_, |    |   bank 2 (R0)     |  |  control,|  |   bank 3 (MY)     |  |
   test  |    |   332 x 234       |  |  mem_if, |  |   332 x 234       |  |
   pins  |    |             pins >|  |  mem pins|  |< pins             |  |
         |    |                   |  |          |  |                   |  |
     y=0 +----+-------------------+--+----------+--+-------------------+--+
                                     spine 100 um

The derivations below start from the plan's estimates. The first synthesis
then set the outlines, as the section Outlines from the first synthesis
gives.

Bank outline
------------

A bank holds 30 macros with 31,973 um2 of area:

=======================  =====  ===============  ==========
macro                    count  size (um)        area (um2)
=======================  =====  ===============  ==========
``fakeram7_64x256``      4      33.25 x 46.80    6,224
``fakeregfile_64x64``    2      8.36 x 28.00     468
``fakeram_256x128``      16     16.72 x 84.00    22,472
``fakeram7_256x32``      8      8.36 x 42.00     2,809
total                    30                      31,973
=======================  =====  ===============  ==========

We plan for 60,000 cells a bank. Taking about 14,000 scan flops at
0.36 um2 (``SDFHx1``, 1.35 x 0.27 um) and 46,000 other cells at an assumed mean
of 0.095 um2 gives 5,100 + 4,400 = 9,500 um2. Tap and end cells add about
420 um2, most of them end caps where the rows meet the macros. At 62%
utilization, counting cells, taps and SRAMs over the core, the bank needs
(31,973 + 9,500 + 420) / 0.62 = 67,600 um2.

The shape follows from the macro columns. Every macro has its pins on M4 along
its left edge, so macros stand in facing pairs, one MY and one R0, around a 12
um channel. Across the width of one sub-bank there are four data pairs and one
pair of check-bit columns, each pair with a 2 um gap to the next, the RRPV array
facing the tag arrays across a 12 um channel, and a 12 um strip along the spine
edge for the bank's edge registers. That adds up to 12 + 4 x (2 x 16.72 + 12 +
2) + (2 x 8.36 + 12) + 8.36 + 12 + 33.25 = 284 um, and the core of a 308 um bank
(305.84 um inside its 1.08 um margins) leaves about 22 um of width for standard
cells between the check-bit pair and the RRPV array. In the height the two
sub-banks' 84 um data macros stand flush with the north and south edges of the
core, and a band of about 49 um between them holds the sub-bank pipelines, the
intake and the output arbiter, so the height is 2 x 84 + 49 + 2 x 1.08 (core
margin) = 219 um. That gives 308 x 219 = 67,452 um2 (1.41:1) and 62.1%
utilization.

The specification's own estimate of the bank's storage (section Test and BIST)
comes to about 20,700 flops, 6,700 more than planned. At 0.36 um2 each that is
about 2,400 um2 more cells and 3,900 um2 more outline. We keep the width and let
the middle band take it, which would give about 308 x 232 um.
Every further 1,000 um2 of cells adds 1,610 um2 of outline, or 5.2 um of height.

Outlines from the first synthesis
---------------------------------

The first synthesis of the bank gave 88,548 cells with 13,938 um2 of cell
area, 23,839 of them flops. With the scan flops and taps the cells take
15,673 um2, so at 62% the core is (15,673 + 31,973) / 0.62 = 76,850 um2. We
kept the planned aspect ratio, which gives a core of 329.84 x 231.84 um inside
1.08 um margins and a bank of 332 x 234 um (1.42:1). Detailed placement
reached 64% utilization in it. The top is then 12 + 2 x 332 + 2 x 6 + 100 + 2
= 790 um wide and 2 + 2 x 234 + 12 + 2 = 484 um tall, which is 382,360 um2
(1.63:1). The top's netlist of run 003 (after the idle check came off the pin)
has 84,860 cells with 12,849 um2 of cell area before the scan swap. With the
three SRAMs' 3,393 um2 that fills (12,849 + 3,393) / (100 x 484) = 34% of the
spine, against the 24% planned.

Top outline
-----------

The top's width is the west channel, two banks, the spine, a 6 um gap between
each bank and the spine (see the section Channels) and 2 um between the east bank
and the die edge, so it comes to 12 + 308 + 6 + 100 + 6 + 308 + 2 = 742 um. The
height is two banks, the middle channel and 2 um at the north and south edges,
so it comes to 2 + 219 + 12 + 219 + 2 = 454 um. The die is 742 x 454 = 336,868
um2 at 1.63:1. If the banks grow to 308 x 232 um, the top becomes 742 x 480 um
(1.55:1).

The spine is 100 x 454 = 45,400 um2. The top's 38,000 cells (about 15,000 flops
at 0.36 um2 and 23,000 other cells at 0.095 um2, 7,600 um2) and its SRAMs
(2 x 33.25 x 46.80 + 8.36 x 33.60 = 3,393 um2) fill about 24% of it. The low
density is on purpose, because the spine's wiring needs the room.

Spine width
-----------

The spine's width is set by the wires that run north-south past its middle,
between the two bank rows.

.. list-table::
   :header-rows: 1

   * - bus at mid-height
     - direction
     - wires
   * - commands to row 1 (request 96, data 512, byte enables 64, two bank
       valids)
     - south
     - 674
   * - fills to row 0 (data 512, ``fill_id`` 3, ``fill_poison``, two bank
       valids)
     - north
     - 518
   * - responses from row 1 (data 512, header 32, valid)
     - north
     - 545
   * - read commands and writebacks from row 0 (data 512, command 64, valid,
       kind 2)
     - south
     - 579
   * - sideband (resets, policy, occupancy, BIST, ECC, credits, scan enable)
     - both
     - about 100
   * - total
     -
     - about 2,420

This count assumes that the two banks of a row share one command bus, so that
at most one command per cycle enters each row, and that the row stages merge the
two banks' out paths before the spine. A separate command bus for each bank
would add 674 wires.

The vertical layers M3, M5 and M7 have pitches of 0.036, 0.048 and 0.064 um,
which is 27.8 + 20.8 + 15.6 = 64.2 tracks per um of spine. We keep the trunk
under about 40% of those tracks, so that the spine's own cells (on M3) and the
power straps (on M5 and M7) keep the rest. That needs
2,420 / (0.4 x 64.2) = 94 um, which we round to 100 um. With a command bus per
bank the same rule asks for about 120 um.

Channels
--------

Four kinds of space separate the blocks from each other and from the die edges:

- a 12 um channel along the west edge,
- a 12 um channel between the two bank rows on each side of the spine,
- a 6 um gap between each bank and the spine,
- 2 um between the banks and the north, south and east die edges.

The west pins cross to the spine through the middle channel on its west side.
That channel carries their 369 wires on M2, M4 and M6, which have 333 + 250 +
187 = 770 tracks in 12 um, so it is about 48% used. The west pins are centred on
the middle channel's height, so the west channel carries only short runs.

A bank's wires turn north or south in its gap to reach the row of the spine cell
they connect to. With 6.1 pins a micron along the bank's edge (see the section
Pins) and turns of up to 20 um, about 120 wires pass any height of the gap. At
40% of the 64.2 vertical tracks a micron, as in the spine, they need 120 / (0.4
x 64.2) = 4.7 um, so the gap is 6 um. With 2 um gaps the turns were made among
the bank's pins, which is where the top's global route overflowed (run 007).

The gaps are plain channels, like the west channel and the middle channels, so
the placer puts no cells in them. The spine's rows run on through each gap, and
the keep-out stops 1.5 um short of the bank (its 1 um halo and 0.5 um more) to
leave the rows' end caps in place. Without it the spine's cells filled the gaps
at the spine's own density.

The top's three SRAMs stand on the east side of the spine's middle, so the
west middle channel's wires enter the spine beside no macro, and the east
middle channel carries no wires. The two ``fakeram7_64x256`` arrays of the
shadow stack are placed R0, 10 um inside the spine's east edge with their pins
west, one above and one below the middle. The ``fakeregfile_128x64`` hits array
is placed MY west of them, facing their pins across a 12 um channel. The east
banks' pins that face the SRAMs (42 um of edge, 256 pins a bank) turn around
them in the gap and the 10 um clearance. These 16 um hold 16 x 0.4 x 64.2 = 410
wires at the same 40% of the vertical tracks.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - place
   * - north
     - 1,224: mesh inputs 674, mesh outputs 546, the two clocks and the two
       resets
     - M5, M7
     - spine's north end, 96 um
   * - south
     - 1,095: memory outputs 579, memory inputs 516
     - M5, M7
     - spine's south end, 96 um
   * - west
     - 369: AXI4-Lite 114, ``test_mode``, ``scan_en``, ``test_clk``,
       ``scan_in`` 126, ``scan_out`` 126
     - M4, M6
     - west edge, centred on the middle channel

The north and south pin bands start 2 um inside each edge of the spine, so
they are 96 um wide. At the north end 612 pins share each layer, 6.4 a micron,
which is one pin in about 3.3 tracks on M5 and 2.5 on M7. The M7 power straps
stop short of the pin band at both ends of the spine. ``core_clk`` stands in
the middle of the north pin band.

Each bank has 1,354 pins, all on its spine edge on M4 and M6. They run from
north to south in data-flow order, in the groups below, and stand evenly from
4 to 230 um along the edge, alternating between M4 and M6. The places are
measured from the bank's south edge.

============  =====  ========================================================  ===============
group         pins   contents                                                  place (um)
============  =====  ========================================================  ===============
sideband in   29     policy 21, ``occ_class`` 4, ``bist_start``, injection 3   230.0 to 225.3
command       652    ``cmd_valid``, ``cmd_req``, ``cmd_wbe``, ``cmd_wdata``    225.2 to 116.4
fill          5      ``fill_valid``, ``fill_id``, ``fill_poison``              116.2 to 115.6
control       54     clock, reset, test mode, scan enable, 25 chains           115.4 to 106.6
out           580    out path, with ``out_ready``                              106.4 to 9.7
sideband out  34     ``cmd_credit``, occupancy 20, BIST 7, ``ready``,          9.5 to 4.0
                     ``busy``, ECC events 4
total         1,354
============  =====  ========================================================  ===============

The 1,354 pins are 226 / 1,353 = 0.167 um apart, 677 on each of the two layers,
so each layer has a pin every 0.33 um, one in 7.0 tracks on M4 and one in 5.2 on M6.
When the pins were grouped in the middle of the edge they reached 18 a micron,
more than the top could route away from the bank (run 007). ``clk`` stands at
115.4 um, near the middle of the edge, facing the group clock mux in the spine.
MY keeps the vertical order, so all four banks present the same pin order to
the spine.

Macro placement in the bank
---------------------------

Sub-bank 0 takes the north half of the bank and sub-bank 1 the south half.
Data SRAMs stand nearest the spine edge, so the 512-bit buses stay short, and
the tags and RRPV stand behind them, so that only addresses and way numbers
travel the width of the bank. The order below runs from the spine edge (east in
the R0 bank) to the west edge, for one sub-bank.

.. list-table::
   :header-rows: 1

   * - width (um)
     - contents
     - orientation
   * - 12
     - edge strip, no macros
     -
   * - 4 x 45.44, with 2 um gaps
     - data pairs of groups 0 to 3, ``u_data_g<G>_h0`` west of the channel and
       ``u_data_g<G>_h1`` east of it
     - MY, R0
   * - 28.72
     - check-bit pair, ``u_check_g2`` and ``u_check_g3`` stacked on the west
       side, ``u_check_g0`` and ``u_check_g1`` stacked on the east side
     - MY, R0
   * - about 22
     - standard cells
     -
   * - 8.36
     - ``u_rrpv``, level with the gap between the two tag arrays
     - R0
   * - 12
     - tag pipeline channel
     -
   * - 33.25
     - ``u_tag0`` and ``u_tag1`` stacked against the west edge, pins east
     - MY

The two tag arrays of a sub-bank stack to 2 x 46.80 + 2 = 95.6 um from the
bank's north or south edge, so at the west edge about 26 um remain between the
two sub-banks' tags. The macros of each sub-bank are flush with the core's north
or south edge, so no narrow rows are left between them and the edge. The
collars, the SRAM input registers and their hold buffers sit in the channels.
The stock tap step drops rows shorter than 14 um beside a macro, and the
channels are 12 um wide, so the tap step must be set to keep every row there.
Every macro's signals leave the channel on M5 and M6 over the macros, which
block only M1 to M4. Rotations by 90 degrees are not used.

Power grid and bumps
--------------------

Standard cells take their supplies from M1 and M2 followpins in both levels. A
bank has its own M5 and M6 grid, which also joins the macros' M4 supply rails,
and brings its supply pins out on its M6 straps. A bank routes signals and
supplies on M1 to M6 and leaves M7 and above to the top.

At the top, supplies come from bump columns at 50 um pitch, 16 over the 790 um
width, with VDD and VSS columns alternating. An M9 strap runs under each bump
column on that column's rail, and M8 straps run east-west every 5 um, VDD and
VSS in turn, from the first bump row up, joined to the M9 straps of their own
rail. Each bump stands where
an M8 strap of its own net crosses its column, so within a column the bumps
are 50 um apart and the VDD and VSS columns are offset by 25 um. A bump placed
on a strap of the other net would feed its current along M9 to the next via
first. M7 straps over the whole die join the banks' M6 straps and the spine's
own M5 and M6 grid.

IR drop between the levels
--------------------------

The limit is 3% per rail at 1.25 times each workload's power, which is 2.4% at
the workload's own power. The drops of the two levels add, because a bank's
cells see the top's drop at the bank's supply pins plus the bank's own. We give
the bank 0.8% and the top 1.6% at the workload's power, 5.6 and 11.2 mV of the
0.7 V supply. The top takes the larger share because it carries the current of
all four banks from the bumps through M9, M8 and M7, while a bank only spreads
its own current from its M6 straps down to the followpins.

The two workloads load the grid differently. Full-rate read hits with fills
spread over eight sub-banks access each data macro in only about one cycle in
sixteen. With the per-macro figures of the requirements this gives about 6 mW of
SRAM power per bank (estimate), and the current is dominated by the bank
datapaths and the spine. Staggered shift with the clock gates forced open toggles
every flop and leaves the SRAMs idle, so its current sits in the flop-dense
parts of each bank and the request buffer in the spine. Each level is checked
at its own share for both workloads.
