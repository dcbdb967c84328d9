Both levels in every mode at placement
======================================

``make timing-modes`` times each placed level with each mode's constraints, at
the slow corner with placement parasitics and ideal clocks.

=========== ========= ================= ================= ===============
level       mode      setup worst (ps)  setup TNS (ns)    hold worst (ps)
=========== ========= ================= ================= ===============
slc_bank    func      +40.7             0                 +19.1
slc_bank    shift     +2,946            0                 -8.2
slc_bank    capture   +279.7            0                 +19.1
slc_slice   func      -19.3             -0.06             +25.4
slc_slice   shift     -842.8            -1,743            +24.4
slc_slice   capture   -842.8            -1,752            +24.4
=========== ========= ================= ================= ===============

After the scan ports got budgets in every mode and the chains into the banks
became false paths in func and capture (commit ``7a8bbfb``), the same report
gave:

=========== ========= ================= ================= ===============
level       mode      setup worst (ps)  setup TNS (ns)    hold worst (ps)
=========== ========= ================= ================= ===============
slc_bank    func      +48.5             0                 -8.2
slc_bank    shift     +2,936            0                 -8.2
slc_bank    capture   +270.1            0                 -8.2
slc_slice   func      -0.1              -0.0001           +25.5
slc_slice   shift     -771.8            -2,077            +24.4
slc_slice   capture   -771.8            -2,085            +24.4
=========== ========= ================= ================= ===============

The top's test modes fail on the scan-enable net::

    u_test_clock.sampled_enable (test_clk, 4000 ps) -> 20 buffers (2.0 ns)
        -> u_control.u_policy.counts[59]/SE (shift_clk_top, 5333 ps)  -842.8

The flow's own constraints are the functional ones, where test mode holds the
scan enable at 0, so the net was never timed during placement, and design
repair strung its 23,700 loads on a serial chain of buffers. The sampled
enable changes at the top group's pulse and bank group 0 takes its next pulse
one test clock later, so the tree to every group must stay under about 1.2 ns.
The fix is a planned scan-enable tree at both levels and repair that sees the
test modes. It is not made yet, so the top's shift and capture modes are open.

The top's functional figure here (-19.3 ps) differs from the flow's own report
(+1.9 ps) because this run reads the constraints afresh without the flow's
path groups and repair state; both are placement estimates.

The bank's hold miss (-8.2 ps, TNS about -48 ps) is on the scan paths between
neighbouring flops, which get hold repair once the clock tree is built. With
the scan ports timed in every mode it shows in func and capture too.
