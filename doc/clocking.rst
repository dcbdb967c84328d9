Clocks, resets and test clocking
================================

The slice runs on two functional clocks and one test clock. ``core_clk`` at
1.11 GHz clocks the whole datapath in both levels. ``axi_clk`` at 555 MHz clocks
only the AXI4-Lite front end, and it is made outside from the core clock at 1:2
with rising edges aligned. ``test_clk`` at 750 MHz is asynchronous to both and
feeds the test clock generator, which gates it into five staggered shift clocks,
one for each bank and one for the top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - modes
   * - ``core_clk``
     - 0.9009
     - north pin
     - func
   * - ``axi_clk``
     - 1.8018
     - north pin
     - func
   * - ``test_clk``
     - 1.3333
     - west pin
     - func, shift, capture
   * - ``shift_clk_bank0`` to ``shift_clk_bank3``, ``shift_clk_top``
     - 6.6667
     - generated at the five group clock gates
     - shift

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what clocks the groups
   * - func
     - 0
     - 0
     - ``core_clk`` and ``axi_clk``
   * - shift
     - 1
     - 1, timed as a test pin into the generator
     - one ``test_clk`` pulse per group in every frame of five
   * - capture
     - 1
     - 0
     - every ``test_clk`` pulse, through all five gates at once

``test_clk`` is defined in every mode because the generator's own flops always
run on it. In func the sampled enable is forced low by ``test_mode``, so every
scan enable is static, and the muxes do not select the gated test clocks. Paths
between ``core_clk`` and ``axi_clk`` are timed as synchronous, with the AXI
clock's period and aligned edges, and carry no synchronizer.

In the bank's own constraints the clock on its ``clk`` pin is named
``core_clk`` in func, ``shift_clk`` in shift and ``test_clk`` in capture.

Group clock muxes
-----------------

Six ``slc_clock_mux`` cells pick each group's clock. Each is a kit AO22 with an
inverter on the select, and the select is ``test_mode``, which is static in
every mode, so no glitch protection is needed.

=======================  ==================  ====================  ===============
mux                      ``clk0`` (func)     ``clk1`` (test)       drives
=======================  ==================  ====================  ===============
``u_clock_mux_bank<b>``  ``core_clk``        bank gate ``b``       bank ``clk`` pin
``u_clock_mux_core``     ``core_clk``        top gate              top core tree
``u_clock_mux_axi``      ``axi_clk``         top gate              top AXI tree
=======================  ==================  ====================  ===============

Each bank mux stands in the spine next to its bank's ``clk`` pin. The core and
AXI muxes of the top drive the roots of the top's trees. The flow does not fix
their place, and the placer puts them near the spine's centre, where the shadow
SRAMs take the east part of the middle (about x 386 to 440 um, y 194 to
290 um). In test mode both of the top's trees run from the same gated clock,
and a top chain that passes from one tree to the other does so through a
lockup latch.

Test clock generator
--------------------

``slc_test_clock`` runs on ``test_clk`` and holds a five-bit one-hot ring, the
sampled scan enable, and the five group clock gates (``u_gate_bank0`` to
``u_gate_bank3`` and ``u_gate_top``). Its flops are outside the scan chains.
The sampled enable, forced low while ``test_mode`` is low, is the only scan
enable in the slice. It drives the gate enables, every scan flop's enable and
the test enable of every functional clock gate, and it goes to each bank's
``scan_en`` pin.

While the sampled enable is high, the ring advances on every ``test_clk`` pulse
and each group's gate opens only in its own slot, bank 0 in slot 0 through the
top in slot 4. Every group therefore gets one pulse in five, and group ``k``
rises 1.3333 ns after group ``k-1``. As generated clocks, group ``k`` takes
edges ``1+2k``, ``2+2k`` and ``11+2k`` of ``test_clk`` (``k`` = 4 for the top).
``scan_en`` is sampled only at the slot 4 pulse, so every group sees whole
frames only.

::

   test_clk pulse     0   1   2   3   4   5   6   7   8   9
   ring slot          0   1   2   3   4   0   1   2   3   4

   test_clk           ^^__^^__^^__^^__^^__^^__^^__^^__^^__^^__
   shift_clk_bank0    ^^__________________^^__________________
   shift_clk_bank1    ____^^__________________^^______________
   shift_clk_bank2    ________^^__________________^^__________
   shift_clk_bank3    ____________^^__________________^^______
   shift_clk_top      ________________^^__________________^^__
   scan_en sampled                    *                   *

   one character is 0.333 ns, one frame is 6.667 ns

The staggering keeps the group edges apart, so the five groups never switch at
once and the shift current is spread over the frame. It is also the reason why
every chain stays inside one group.

While the sampled enable is low, the ring is held at slot 0 and all five gates
are open, so every ``test_clk`` pulse clocks all groups at once. In this state
``scan_en`` is sampled on every pulse. An earlier version sampled it only in
slot 4 here as well, and since the ring was held at slot 0 it could never leave
capture.

Leaving and entering shift
--------------------------

A test with one capture between two loads runs as follows:

1. In shift, the tester lowers ``scan_en`` in the ``test_clk`` period that
   follows a top-group pulse. The frame then completes as a shift frame, and
   its slot 4 pulse samples the low level.
2. The tester stops ``test_clk``, waits five periods, raises ``scan_en``, and
   waits five more periods.
3. The next pulse clocks every group with the scan enable still low, which is
   the capture, and samples the high level.
4. The pulse after that starts a new frame in slot 0, and shifting goes on.

Every pulse given between steps 1 and 2 is one more capture pulse in all groups.
Note that step 3 is a capture even though ``scan_en`` is already high at the
pin, so a pattern that gives a separate capture pulse before raising ``scan_en``
captures twice.

The five-cycle multicycle path
------------------------------

The path from the ``scan_en`` pin to the generator's sampling flop carries a
setup multiplier of 5 and a hold multiplier of 4 on ``test_clk``, for the
following reason.

``scan_en`` is a test pin with half a shift period (3.333 ns) of external
delay, which is longer than one ``test_clk`` period. In shift the flop uses the
pin only at the slot 4 pulse, and the tester changes it only just after such a
pulse, so the pin has five periods to settle. With the sampled enable low the
flop samples on every pulse, but the tester then stops ``test_clk`` for five
periods around each change. In both states the value that the flop takes has
been stable for five ``test_clk`` periods, 6.667 ns. The scan run of the bench
asserts both tester rules.

Insertion delay and skew
------------------------

The skew limit is 120 ps for the core clock across both levels and within each
shift group. The core clock enters at the middle of the north pin band, runs
down the spine to its centre, and branches from there to the top's registers
and to the four bank muxes. The four bank pins then lie at about the same
distance from the branch point, and so do the north and south port registers.

The figures below were measured on the routed layouts of run 009 at the slow
corner (``make check-skew``), from the ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - arrival (ps)
     - spread (ps)
   * - top
     - ``core_clk`` pin
     - bank ``clk`` pins, group mux included
     - 421.6 to 430.2
     - 8.6
   * - bank
     - ``clk`` pin
     - bank registers
     - 448.3 to 519.7 after the pin
     - 71.4
   * - top and bank
     - ``core_clk`` pin
     - bank registers
     - 869.9 to 949.9
     - 80.0
   * - top
     - ``core_clk`` pin
     - top registers
     - 857.4 to 1,059.7
     - 202.3

The bank's own tree is about 450 ps long at the slow corner, so the top's
tree is padded at its root until its registers reach the banks' mean arrival.
The banks' registers then lie within 80 ps of each other. The top's own
registers spread over 202.3 ps (113.6 ps at the fast corner), against the
limit of 120 ps. Both ends of that spread are shadow-monitor registers
(``counter_wmask`` and ``access``), and closing it is open work.

The port budgets count from the mean clock arrival at the port registers. Each
port register must lie within 5% of the period (45 ps) of that mean. In run 008
the mesh input registers sat about 40 ps before that mean at the slow corner
and 15 ps after it at the fast one. On a clock latency of about 850 ps the
5% derates then cost these ports about 85 ps of setup and 40 ps of hold, and
their hold buffers take the rest of their setup budget.

In shift and capture, ``test_clk`` enters on the west edge at the middle
channel's height and runs to the generator at the spine centre, beside the core
clock's branch point. From there each gate output follows the same branch as
the core clock to its group's mux, so the group trees are the functional trees.
Within a bank group the skew is the bank tree's 40 ps. Within the top group it
is the spread between the top's core and AXI trees, which are balanced to each
other. In capture, paths between the top and a bank cross groups, and their
skew is the same as in func because the branches are matched.

The SRAM clock pins are not on a tree of their own. They are balanced with the
registers that drive their inputs, because the SRAM views ask for 50 ps of hold
at every corner. With a separate macro tree each SRAM input would need about
two hold buffers. With balanced clocks the register's clock-to-output (about
35 ps at the fast corner) and the collar's mux cover most of the 50 ps, and the
hold buffers only add the rest.

As built
--------

The trees of run 008 give these figures at the slow corner (runs, record
Clock trees balanced across the hierarchy). The bank's tree has 12 levels and
puts its registers 465 to 487 ps after the ``clk`` pin, with 38 ps of slew at
the worst register. Its mean register arrival, measured on the routed bank and
written with the bank's timing views, is 410.0 ps at the slow corner, 294.4 ps
at the typical one and 228.5 ps at the fast one. The out register's clock gates
are no longer clocked late, because ``out_ready`` now has its own budget.

The top's tree is built to the bank ``clk`` pins as if they were registers,
with the banks' insertion delays ignored. The flow then measures the mean
arrival at the top's registers and, for each bank, the arrival at its ``clk``
pin plus the bank's mean latency, and adds buffers at the root of the top's
register tree and in front of each bank pin until all five agree. In run 008
the top's registers needed 6 buffers (650 to 837 ps) and the banks 3, 1, 2 and
0 (822 to 833 ps). The AXI tree then gets 18 buffers to match the core tree.
Balanced the other way, to each bank's longest insertion delay, the top's
registers had ended about 300 ps after the banks' registers.

Three changes to the plan came out of the runs:

- The scan enable gets a planned buffer tree at both levels, built over the
  placed pins before timing repair (24 pins a leaf, 8 branches a buffer, 994
  leaf buffers in a bank), with a short branch of its own for the clock-gate
  test inputs and the bank pins. Repair had shrunk the enable's buffers and
  strung them into a serial chain of about 2 ns, because the enable is constant
  in every mode that the flow timed.
- The chains are reordered by clock leaf after the tree, so that each shift
  path runs between flops on the same or a neighbouring leaf. That cut the
  bank's hold buffers at the tree from about 18,500 to 7,000.
- At the top, the test clock generator's registers are put back on the gates'
  own clock net, so the scan enable launches early. Each bank's ``scan_en``
  pin and the top registers' enable tree then hang on the enable's root in
  branches of their own, and each branch gets delay cells until its hold is
  met, as far as its setup allows (0, 0, 6 and 4 for the banks and 12 for the
  registers in run 008). With one shared root the repair could not pad it
  without breaking the banks' setup, and shift missed hold by 428 ps.

Reset distribution
------------------

Both resets are asynchronous at the pins and synchronous everywhere inside,
because the kit's scan flops have no reset pin.

.. list-table::
   :header-rows: 1

   * - reset
     - path
     - cycles from pin
   * - ``core_rst_n``
     - ``slc_sync2`` on the core tree, then one register in ``u_reset`` that
       feeds the top's units and each bank's ``rst_n`` pin, then the bank's
       input register and its reset tree
     - 3 at the top, 4 in the banks
   * - ``axi_rst_n``
     - ``slc_sync2`` on the AXI tree, then the AXI front end
     - 2 AXI cycles

The reset nets are ordinary single-cycle data paths, buffered like any other
high-fanout net. The bank's reset register drives every bank flop that needs a
reset within one core cycle. If its tree does not fit, the bank may add a
register stage, which only delays the sweep by a cycle. The request credits are
released only once every sweep has ended, so no outside behaviour depends on
the exact depth.

Since the resets act through the clock, ``core_clk`` and ``axi_clk`` must run
while their resets are low. The scan enable, ``test_mode`` and the scan chain
pins are not registered at the bank edge. The scan enable reaches every scan
flop through a buffer tree straight from the generator, and it changes only
just after a sampling pulse, so it has one ``test_clk`` period (1.333 ns) to
reach the group that fires next.
