Repeaters in the west channel, hold delay at the banks' scan inputs
===================================================================

Run 010 is the flow of commit ``d6cc4eb`` at the top, and run 011 that of
commit ``58e7aa7``, with one fix to the legalization (see below). The bank's flow is
unchanged in effect, since every new step is switched on by a setting of the
top alone.

Slews at the west pins
----------------------

The top's whole sign-off run of record 009 found 240 pins over the 320 ps
slew limit, worst ``rebuffer55585/A`` at 1.856 ns. All of them sit on the
west pins' nets (AXI, scan and test), whose first cell stood about 360 um
from the pin, in the spine:

.. code-block:: text

   portfar axi_araddr[10] loads 1 far 356.8 um rebuffer1:BUFx2_ASAP7_75t_SL
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 321 driver(s) or their loads, such as axi_araddr[10].

The west pins reach the spine through the plain channel between the west
bank rows, and that channel had no rows, because the row pieces there were
10 um high and the floorplan dropped pieces under 14 um. The repair's
buffers on those wires were legalized back into the spine. The same wires
cost the capture mode its setup (-89.2 ps at sign-off, ``axi_araddr`` into
the register front end, 303 ps on the unbuffered wire alone).

The channels between the bank rows now keep their rows (pieces down to 8 um
high), with taps. Their keep-outs are hard during global placement and soft
afterwards, so that repair may put repeaters there. Setup repair also moves
logic along late paths, and it moved 162 cells into the channels, so each
legalization after a repair first moves any cell other than a repeater or a
tie cell back to the spine's edge. The floorplan check holds the new
channels to repeaters, taps, fill and tie cells. Slews are repaired once
more after the timing repairs on global routes, because setup repair takes
out buffers without looking at the slew that it leaves.

Hold at the banks' scan inputs
------------------------------

Shift hold missed by 91.9 ps at SS at sign-off, into ``u_bankN/scan_in``.
The bank's timing view asks there for a hold time close to the bank's own
clock latency, and the repair's buffers stopped short of it. These paths have
a shift period of setup to spare, so after the clock tree each bank scan
input gets its own chain of delay cells, in rounds of up to four cells, until
hold at that pin reaches 30 ps at placement parasitics.

.. code-block:: text

   hold pads: round 0, 151 delay cells in front of 60 block pins
   hold pads: 200 delay cells at 100 block pins, worst hold there 30.3 ps

Trials that were stopped
------------------------

- Repair settings that keep every port's buffer at its pin and let repair
  spend more area (``set_opt_config -keep_port_buffers 1 -area_per_period
  20``). After the clock tree the functional setup read -168.2 ps with a TNS
  of -380 ns, against -68.2 ps and -35.7 ns in run 009 at the same point.
  The repair had rebuilt the clock tree with faster cells, and every bank pin
  had a buffer of its own. The settings were dropped.
- Soft keep-outs from the start. The placer put 104 logic cells into the
  channels, and with hard keep-outs the detailed placement check failed on
  the taps under them (DPL-0033).

Results
-------

Flow gate on extracted wires, setup / hold in ps:

========= ============================ ============================ ============================
mode      run 009 slow / fast          run 010 slow / fast          run 011 slow / fast
========= ============================ ============================ ============================
func      -122.3/+20.0, +66.2/+1.9     -163.8/+18.8, +90.9/+6.1     -172.7/+15.5, +96.6/+5.7
shift     +23.8/-123.5, +452.2/-37.9   +75.8/+7.7, +448.3/+1.4      +62.3/+4.7, +440.4/-2.7
capture   +23.8/+4.9, +224.1/-15.9     -75.2/+7.7, +201.8/+1.4      -41.2/+4.7, +192.3/-2.7
========= ============================ ============================ ============================

The hold delay at the bank scan inputs cleared the shift hold miss. Func setup
got worse: the bank outputs into the egress skid buffers and row registers
now lead (-155.8 ps at sign-off, 3,374 ends), since the bank's out path
takes about 740 ps of the 901 ps period from its clock pin and the top's
arbitration and 571-bit load enables do not fit the rest. The mesh input
registers miss through 5% derate on about 850 ps of clock latency at both
ends of a port path, with no credit for the common clock path of an input,
and through hold delay that the fast corner asks for.

Sign-off groups on the run 010 layout (``--only``, not a whole run):
placement, LVS, grid, power, corners and macros pass, IR passes (VDD 1.07%,
VSS 1.36% against 1.6%, worst at the shadow hit SRAM, down from 2.59% and
3.07%), electrical passes (no slew over 320 ps), and slack fails (func
setup -155.8 ps, output setup -109.4 ps on ``mem_wb_data``, capture setup
-41.5 ps, capture hold -14.7 ps at SS). The DRC run was stopped after 48 of
775 windows for time. On the layout of run 009 the DRC check passed, with
all markers in rules that stock blocks break too.

The CI run of the flow of run 010 failed its floorplan check: twelve cells
reached 0.35 to 1.5 um into the east channel from its edge, because the
move back to the spine looked at each cell's origin only. Run 011 moves any
cell whose outline reaches into a channel, and its floorplan check passes.
The sign-off groups and own checks other than the flow gate and the
floorplan check were not rerun on run 011.

Own checks on run 010: top core clock skew 253.6 ps slow and 143.8 ps fast
(limit 120 ps), hold buffers 5.82% of cell area, SLVT 10.84% of cells, flat
setup -178.3 ps in func at SS, flat hold -20.0 ps in capture at FF,
staggered shift of all 126 chains, BIST and the reset check on the final
netlists pass, and the top's final netlist is proved equal to its RTL.
The bench's new fault checks raise the top's mutant score to 26 of 30 and 14
of 20 in control logic.
