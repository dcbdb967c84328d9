Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
with 5% derates and 27 ps of uncertainty, with placement parasitics and ideal
clocks, in the functional mode unless the row says otherwise. Hold is the
worst hold slack of the same run. Overflow counts global-route edges short of
tracks in the congestion estimate, and DRC counts the router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 001
     - bank
     - detailed placement
     - -222.0
     - -68.5
     - -6.6
     - 0
     - not routed
     - 13,698
   * - 002
     - bank
     - detailed placement
     - -1,570
     - -2.41
     - not read
     - 1,395
     - not routed
     - not read
   * - 001 (RTL restructured)
     - bank
     - detailed placement
     - +40.7
     - 0
     - +19.1
     - 0
     - not routed
     - 13,938 (48,830 with SRAMs and taps)
   * - 003
     - top
     - detailed placement
     - -152.1
     - -14.7
     - not read
     - 5 edges
     - not routed
     - 13,013
   * - 003 (idle check off the pin)
     - top
     - detailed placement
     - +1.9
     - 0
     - +25.4
     - 5 edges
     - not routed
     - 12,849
   * - 004, shift
     - top
     - detailed placement
     - -842.8
     - -1,743
     - +24.4
     - 5 edges
     - not routed
     - 12,849
   * - 004 (commit 7a8bbfb), func
     - top
     - detailed placement
     - -0.1
     - -0.0001
     - +25.5
     - 5 edges
     - not routed
     - 13,173
   * - 006
     - bank
     - routed, GDS
     - -2.5
     - -0.0025
     - +14.0 (fast +7.1)
     - 0
     - 0
     - 17,962
   * - 006
     - top
     - clock tree, global route failed
     - -66.2
     - -12.5
     - -33.0 (shift -230.7)
     - 665 edges
     - not routed
     - 17,777
   * - 005
     - top
     - mutant draw, 22 of 30 caught
     - not a layout run
     -
     -
     -
     -
     -
   * - 007, run B
     - both
     - global route (top timing from the clock tree)
     - -116.8
     - not read
     - -179.4 (shift -776.9)
     - 0 (top, full capacity)
     - top not routed, bank 0
     - not read
   * - 008
     - bank
     - GDS, whole sign-off (timing on extracted wires)
     - +19.8
     - 0
     - +8.0 (fast corner)
     - 0
     - 0
     - 17,785
   * - 008
     - top
     - GDS (timing on extracted wires)
     - -141.2
     - -89.9
     - -140.8 (shift)
     - 0
     - 0
     - 18,118
   * - 009
     - top
     - GDS, whole sign-off (timing on extracted wires)
     - -122.3
     - -67.9
     - -123.5 (shift)
     - 0
     - 0
     - 18,139
   * - 011
     - top
     - GDS (timing on extracted wires)
     - -172.7
     - not read
     - -2.7 (shift, fast)
     - 0
     - 0
     - not read
   * - 012
     - top
     - clock tree, stopped
     - -0.0
     - -0.0
     - -522.4 (shift)
     - not routed
     - not routed
     - not read
   * - 013
     - top
     - clock tree, stopped
     - -227.3
     - -142.8
     - +11.8
     - not routed
     - not routed
     - not read
   * - 014
     - top
     - GDS (timing on extracted wires)
     - -217.4
     - -125.6
     - -31.4 (shift)
     - 6 edges (first pass)
     - 15,917
     - not read
   * - 015
     - top
     - GDS (timing on extracted wires)
     - -181.9
     - -110.0
     - -1.6 (shift and capture)
     - 3 edges (after repair)
     - 0
     - not read
   * - 016
     - bank
     - GDS (timing on extracted wires)
     - +22.6
     - 0
     - +3.8 (fast)
     - not read
     - 0
     - not read
   * - 016
     - top
     - GDS (timing on extracted wires)
     - -114.0
     - -54.4
     - -4.3 (shift and capture, fast)
     - not read
     - 0
     - not read
   * - 017
     - top
     - GDS (timing on extracted wires)
     - -78.2
     - not read
     - +1.8 (func, fast)
     - not read
     - 0
     - not read
   * - 018
     - bank
     - GDS (timing on extracted wires)
     - +21.6
     - 0
     - +2.9 (fast)
     - not read
     - 0
     - not read
   * - 018
     - top
     - GDS (timing on extracted wires)
     - -61.0
     - not read
     - -270.3 (shift and capture)
     - not read
     - 0
     - not read
   * - 020
     - bank
     - GDS (timing on extracted wires)
     - +36.6
     - 0
     - +2.9 (fast)
     - not read
     - 0
     - not read
   * - 020
     - top
     - GDS (timing on extracted wires)
     - -47.2
     - not read
     - -404.4 (shift and capture)
     - not read
     - 0
     - not read
   * - 021
     - top
     - GDS (timing on extracted wires)
     - -85.1
     - not read
     - -403.8 (shift and capture)
     - not read
     - 0
     - not read
   * - 022
     - bank
     - GDS (timing on extracted wires)
     - -17.5
     - -0.14
     - -1.3 (fast)
     - not read
     - 0
     - not read
   * - 023
     - bank
     - GDS (timing on extracted wires)
     - +0.7
     - 0
     - +5.3 (fast)
     - not read
     - 0
     - not read
   * - 024
     - bank
     - GDS, whole sign-off (clocks failed)
     - +6.8
     - 0
     - +5.6 (fast)
     - not read
     - 0
     - 18,556
   * - 024
     - top
     - GDS (timing on extracted wires)
     - -164.0
     - -149.7
     - -9.0 (shift and capture, fast)
     - not read
     - 0
     - 19,700
   * - 025
     - top
     - GDS (timing on extracted wires)
     - -216.6
     - -149.1
     - -5.0 (shift and capture, fast)
     - not read
     - 0
     - 19,542
   * - 026
     - bank
     - GDS (timing on extracted wires)
     - +28.7
     - 0
     - -0.1 (fast)
     - not read
     - 0
     - not read
   * - 027
     - bank
     - GDS (timing on extracted wires)
     - -31.1
     - -0.22
     - +1.7 (fast)
     - not read
     - 0
     - not read
   * - 026
     - top
     - GDS (timing on extracted wires)
     - -136.0
     - not read
     - -4.4 (shift and capture, fast)
     - not read
     - 0
     - not read
   * - 028
     - bank
     - GDS (timing on extracted wires), routed ECO stage
     - +14.2
     - 0
     - +5.7 (fast)
     - not read
     - 0
     - 18,882
   * - 028
     - top
     - GDS (timing on extracted wires), routed ECO stage
     - -159.5
     - -327.2
     - -4.0 (shift and capture, fast)
     - not read
     - 0
     - 18,684
   * - 029
     - bank
     - global route (8 um taller core)
     - not read
     - not read
     - not read
     - 141% at the foot of a data pair's channel
     - not routed
     - not read
   * - 030
     - bank
     - GDS, ECO stage (8 um wider core)
     - -37.9
     - not read
     - -13.4 (slow)
     - not read
     - 0
     - not read
   * - 031
     - bank
     - GDS (timing on extracted wires), ECO stage
     - +9.0
     - 0
     - +5.7 (fast)
     - not read
     - 0
     - 18,801
   * - 032
     - top
     - GDS (timing on extracted wires), ECO stage
     - -139.8
     - -68.4
     - -1.7 (capture, slow)
     - not read
     - 0
     - 19,004
   * - 033
     - top
     - ECO stage, stopped by the memory limit (SLVT hold cells)
     - -115.8 (global route)
     - -25.4
     - -38.3 (capture, fast)
     - not read
     - not routed to the end
     - not read
   * - 034
     - bank
     - GDS (timing on extracted wires), ECO stage
     - +10.0
     - 0
     - +5.7 (fast)
     - not read
     - 0
     - 18,803
   * - 034
     - top
     - GDS (timing on extracted wires), ECO stage
     - -99.3
     - -137.0
     - -1.4 (capture, fast)
     - not read
     - 0
     - 19,151
   * - 035
     - bank
     - GDS (timing on extracted wires), ECO stage
     - +10.0
     - 0
     - +5.7 (fast)
     - not read
     - 0
     - 18,803
   * - 035
     - top
     - GDS (timing on extracted wires), ECO stage
     - -109.8
     - -61.4
     - +3.0 (capture, fast)
     - not read
     - 0
     - 19,197
   * - 036
     - top
     - GDS (timing on extracted wires), ECO stage
     - -106.3
     - -58.1
     - +1.6 (shift and capture, fast)
     - not read
     - 0
     - 18,330
   * - 037
     - top
     - detailed routing, did not converge (timing on global routes)
     - -145.1
     - -54.0
     - -4.2 (shift and capture, fast)
     - 12,495 (after the repairs)
     - 47,425
     - not read
   * - 038
     - top
     - detailed routing, stopped (timing on global routes)
     - -133.4
     - -91.9
     - +1.0 (shift and capture, fast)
     - 12,356 (after the repairs)
     - 96,115 (third iteration)
     - not read
   * - 039
     - top
     - detailed routing, not finished (timing on global routes)
     - -62.4
     - -36.4
     - -62.1 (shift and capture, slow)
     - 6,541 (after the repairs)
     - 3,370 (fifth iteration)
     - not read

The models, the bench and the netlist simulations are described with their
figures in the verification plan. The records, one file each in this folder,
named by their number:

- 001: Bank, first placement
- 002: Bank, density cap in the SRAM channels
- 003: Top, first placement
- 004: Both levels in every mode at placement
- 005: Mutant check, baseline and first draw
- 006: Clock tree and routing
- 007: Top routing, bank pin edges and spine gaps
- 008: Clock trees balanced across the hierarchy, first full pass
- 009: Rewired scan chain ends at the top, and the top's whole sign-off
- 010: Repeaters in the west channel, hold delay at the banks' scan inputs
- 011: Egress load enables from registers, backed out (runs 012 to 014)
- 012: Routed slew margin at the top, whole sign-off runs at both levels (run 015)
- 013: Clock slew, scan enable placement and the test modes' input budgets (runs 016 to 021)
- 014: Bank and sub-bank rates, one error per arming, poison through memory, and the flow gate by scene (runs 022 to 027)
- 015: Routed ECO stage, and the sign-off runs of runs 026 and 028
- 016: Figures after the repairs (runs 029 to 035)
- 017: Hold repair of only the missed ends, and the whole sign-off run (run 036)
- 018: The top's levels check and the order of the sign-off runs (rebuild of runs 035 and 036)
- 019: Writeback outputs, grid edge and hold buffer flavours (runs 037 to 039)
