Routed slew margin at the top, and whole sign-off runs at both levels
=====================================================================

Run 015 rebuilt both levels from a clean build folder with one change in the
top's flow: the slew repair on globally routed wires aims 15% below the
limit. The bank's flow is unchanged, and its database, views and pictures
came out equal to those of run 008. Both levels then had a whole sign-off run
in one piece, in every mode and at every corner.

The change
----------

On run 011 the sign-off electrical group failed on 11 top pins over the
320 ps slew limit at the slow corner, worst ``_113840_/Y`` at 345.0 ps
(record 011). The flow already repaired slews after global route, after the
timing repairs, and found none left there: where the global route's
estimate met the limit, the extracted wires gave up to 7.8% more. Commit ``63a7fee``
gives that repair a slew margin of 15% (``routed_slew_margin`` in the top's
settings). In run 015 the repair found 27 pins over the lowered aim and
added 96 buffers in 90 nets.

The sign-off electrical group then found no top pin over any limit. Its only
failing item was the pending row ``slc_slice:electrical``, which the check
requires to be removed once nothing fails under it; the row is removed.
Run again alone on the same layout after that (``--only electrical``,
``-j 4``, 49 min), the electrical group passed 19 of 19 items.

The buffers cost the top a little timing (flow gate, extracted wires, ps):

============================ ================= =================
mode and corner              run 011           run 015
============================ ================= =================
func slow, setup / hold      -172.7 / +15.5    -181.9 / +15.0
func fast, setup / hold      +96.6 / +5.7      +97.7 / +5.7
shift slow, setup / hold     +62.3 / +4.7      +66.8 / -1.6
shift fast, setup / hold     +440.4 / -2.7     +442.1 / -1.3
capture slow, setup / hold   -41.2 / +4.7      -69.1 / -1.6
capture fast, setup / hold   +192.3 / -2.7     +174.0 / -1.3
============================ ================= =================

Router violations stayed at 0 at both levels.

Whole sign-off, bank
--------------------

``signoff run signoff/slc_bank.toml -j 4 --record`` on the bank of run 015
took 2 h 0 min and ended SIGNOFF OPEN: 25 groups passed, and clocks and
electrical stayed open under their pending rows with the figures of record
008 (131 register clock pins over 60 ps at the typical corner, worst
83.9 ps at ``u_subbank1.s2_words[217]``; 5 pins over the 320 ps slew limit
at the slow corner, worst ``_144193_/Y`` at 350.4 ps). It reports setup
+22.8 ps, hold +8.0 ps and 128.2 mW, recorded in ``runs/signoff.csv``.

Whole sign-off, top
-------------------

``signoff run signoff/slc_slice.toml -j 8 --record`` on the top of run 015
ran beside the bank's run. Its DRC group passed after 78 min on the
windows that it draws, which made a run in one piece possible at ``-j 8``. The
group results, in the order in which they ended:

=========== ======== ===================================================
group       result   figure or reason
=========== ======== ===================================================
lock        pass     2 of 2 items
size        pass     2 of 2
design      pass     14 of 14
structure   pass     7 of 7
bench       pass     17 of 17
coverage    pass     3 of 3
equiv       pass     6 of 6
rtl         pass     6 of 6
gatesim     pass     24 of 24
mutants     pass     2 of 2
lvs         pass     7 of 7; metal and vias traced to the cells' pins
placement   pass     4 of 4
power       pass     5 of 5
drc         pass     3 of 3 on the 775 windows that the check draws out of
                     the die's 3,871; 875,765 markers in 14 rules that
                     stock blocks break too, not judged
crossings   pass     9 of 9
grid        pass     7 of 7
parasitics  pass     3 of 3
electrical  fail     19 of 20: no pin over a limit; the pending row
                     ``slc_slice:electrical`` had nothing left under it
slack       open     51 of 54; the three misses below are pending
corners     pass     14 of 14
ir          pass     2 of 2; VDD 1.08% (7.53 mV), VSS 1.37% (9.58 mV)
=========== ======== ===================================================

The later groups, after the timing audits, which run one mode at a time on
one thread and took about 75 minutes each:

=========== ======== ===================================================
group       result   figure or reason
=========== ======== ===================================================
exceptions  pass     3 of 3
clocks      open     18 of 21: clock-pin slew at the typical corner
                     104.1 ps against 60 ps on 55 of 23,745 register pins,
                     worst ``u_control.u_shadow.stack_wdata0[78]``, in
                     every mode
constrained pass     26 of 26
sdc         fail     30 of 31: the shift mode's input delay of ``scan_en``
                     spans -0.2959 to 3.037 ns of the mean clock arrival
                     at SS, where the max must be at least 3.333 ns
macros      pass     15 of 15
=========== ======== ===================================================

The routing group had not ended when the whole run was stopped for time,
5 h 20 min in: it had waited for free slots, and its first strip of tiles
had taken three hours beside the other groups. It was then run alone on the
same layout (``signoff run signoff/slc_slice.toml --only routing -j 8``,
26 min) and passed 6 of 6 items: the router's checker, run afresh with the
technology LEF's rules on two tilings, left no marker, and no net has an
open, a short or a wire outside the die. Signal wire length is
2,367,400 um. The check notes that nets with a non-default rule were held to
the LEF's spacing, not to the rule's.

The slack group's open items, in ns as the sign-off prints them:

.. code-block:: text

   fail setup/func/SS: -0.18765 ns (at least 0), u_bank2/out_kind[0] to
     u_egress.gen_row[1].u_row.gen_side[0].u_skid.slot1[107]$_DFFE_PP_/D;
     3671 of 50884 endpoints miss
   fail setup/capture/SS: -0.12185 ns (at least 0), axi_arvalid to
     u_control.u_axi_front.offer_read$_DFFE_PP_/D; 5 of 74630 endpoints miss
   fail hold/capture/FF: -0.001818 ns (at least 0), mesh_req[35] to
     u_ingress.in_entry[35]$_DFF_P_/D; 3 of 74754 endpoints miss

The output setup miss of run 011 on ``mem_wb_data`` (-42.6 ps) is gone.
The worst func path is the one of record 011: the bank's clock pin is
reached at 320 ps, the bank's view gives 730 ps to ``out_kind``, and the
grant logic and the load-enable buffer tree of the skid entries take the
rest, against a capture clock at 635 ps:

.. code-block:: text

   0.3202 ^ u_bank2/clk (slc_bank)
   1.0498 v u_bank2/out_kind[0] (slc_bank)
   1.5415 ^ load_slew29746/Y (BUFx2_ASAP7_75t_SL)   fanout 24
   1.6455 ^ load_slew102801/Y (BUFx3_ASAP7_75t_R)   fanout 22
   1.6816 ^ u_egress.gen_row[1].u_row.gen_side[0].u_skid.slot1[107]$_DFFE_PP_/D
   1.5354   clock at the endpoint, 1.4939 required
   -0.1877  slack (VIOLATED)

Own checks on run 015
---------------------

Run at commit ``63a7fee`` on the run 015 databases:

- Flat timing of the slice with four routed banks (``make flat-timing``),
  setup / hold in ps: func slow -178.7 (3,900 ends) / -8.5 (1 end), func
  fast +90.5 / -1.6 (1 end); shift slow +66.8 / +5.5, shift fast
  +442.1 / +3.6; capture slow -55.5 (2 ends) / -19.2 (7 ends), capture fast
  +186.7 / -13.0 (397 ends).
- Skew (``make check-skew``): top core clock 161.6 ps slow and 111.4 ps
  fast, from ``u_ingress.in_entry[488]`` to
  ``u_control.u_shadow.access[496]``, the same across the hierarchy; top
  shift group 161.6 / 123.5 ps; bank 71.4 / 67.8 ps, each bank's shift
  group the same. Limit 120 ps.
- Cells (``make check-cells``): hold buffers 6.31% of cell area at the top
  and 4.04% at the bank (under 7%); SLVT 25.03% of the top's 124,444 cells
  and 5.64% of the bank's 111,553 (at most 32%); utilization 87.74% at the
  top and 65.57% at the bank.
- Static IR at the fast corner (``make ir-drop``): shift workload, bank
  VDD 0.100%, top VDD 1.036% (7.25 mV) and VSS 0.799%, both under 1.6%;
  functional workload, bank 0.651% and 0.589%, top VDD 4.43% (31.00 mV) and
  VSS 3.41% at the bank supply terminals, where the script puts each bank's
  whole power.
- Netlist simulations (``make scan-shift bist-netlist xcheck``): 126 chains
  shift through 1,101 frames, each group clock pulsing 1,101 times; BIST
  passes; no control output is unknown after reset at either level.
- Bank flow gate (``make check-flow-bank``): equal to record 008.

Open after this run
-------------------

Func setup at the top (bank outputs into the egress, and the mesh input
registers), capture setup on ``axi_arvalid``, a few hold ends of a few ps,
the top's clock skew, the bank's clock slew at the typical corner and its
five slews, and the top's own IR figure of the functional workload stand in
``signoff/pending`` with these figures.
