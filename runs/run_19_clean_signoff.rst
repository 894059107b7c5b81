Run 19: one clean make signoff to SIGNOFF PASS, and scratch trials on rule 2
=============================================================================

Run 19 is ``make signoff THREADS=8 FLOW_THREADS=8`` on a clean clone of
d030475 with an empty build folder, one command from synthesis to the
sign-off and the own checks (13,261 s). d030475 carries the flow of run 18
(e09ea7a) and the views written from run 18's block (6dd9a6f); the commits
after e09ea7a changed views/, records and comments only.

The flow
--------

The stages repeated run 18: global placement 958 s, the tree 1,203 s, global
routing 766 s, detailed routing 4,052 s with 30,005 violations after the
first pass, then 3,497, 1,957, 114 and 0, as in runs 17 and 18. The ECO
round printed run 18's lines::

    eco: routed block, worst setup 6.8 ps, worst hold -26.3 ps
    eco: 45 pins over 305.0 ps on the routed wires
    eco: after repair, before routing, worst setup 9.3 ps, worst hold 5.1 ps
    eco: 38 nets rerouted, 34 cells changed only in flavour kept their wires
    Error: eco.tcl, 493 eco: detailed route stopped (DRT-1231), 1 nets of pins without access listed for the next attempt

and its second attempt routed clean (421 violations after the first pass,
then 73, 36, 3, 3 and 0), as in run 18. The picture drawn from run 19's GDS
(runs/routed.png, scripts/gds_image.py) is byte-equal to run 18's.

Sign-off
--------

scripts/signoff.sh, called by the make signoff::

    signoff: SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS check_utilization
    OPEN check_rules (pending; log build/signoff/own/check_rules.log)
    PASS check_skew
    PASS check_vt
    PASS four_state
    PASS scan_shift
    PASS check_integration
    make signoff: 0 failed

The bad-input cases of every own check failed as they must. rebuilt passed:
the views written from run 19's block equal the committed ones. The
recorded figures (``--record``) left runs/signoff.csv unchanged, so every
figure of run 18's second sign-off stands for run 19: setup +9.8 ps at SS
(rxdma_in_data[9] into stage 1), hold +6.8 ps at FF and +12.7 ps at SS,
port-register skew 30.9 / 28.5 / 30.0 ps at SS / TT / FF in func (the
report's summary figure, 39.1 ps, is shift mode at SS, limit 0.5 ns), clock-pin slew 47.9 ps at TT, IR drop 1.25% (8.7 mV), power
116.2 mW. check_skew.tcl on sign-off's SPEF: 68.5 ps at SS, 56.1 ps at FF.
runs/paths_run19.txt holds the worst setup and hold paths of func mode at SS
and FF from this sign-off run's reports.

Rule 2 stays open (runs/rules_run19.txt)::

    FAIL rule_clock_layers        68 of 354 non-leaf core_clk nets leave M6 and M7 beyond pin access: ... clknet_1_0__leaf_core_clk 54.49 um on M1 to M5 and 64 more
         rule_clock_layers segments: 9 dips on M3 (0.97 um); 31 dips on M4 (112.43 um); 113 dips on M5 (45.06 um); 2 runs past pin access on M2 (7.85 um); 11 runs past pin access on M3 (1.98 um); 30 runs past pin access on M4 (78.16 um); 28 runs past pin access on M5 (14.27 um)

The segments line comes from check_rules.tcl as of ca90f1d, run on run 19's
final database after the run: a dip is lower wire that no pin reaches along
the lower layers (the net leaves M6 or M7 and comes back), a run goes on from
a pin's access beyond 2.0 um.

Rule 2: what limits it
----------------------

Three attempts in runs have missed rule 2: the global router's clock layer
range (run 11, 520 of 572 nets off), the trunk guides rewritten onto M6 and M7
outside the pins' routing cells (run 13, 48 of 175), and signals kept on M2 to
M5 at global routing (run 17, 66 of 354). The guides of run 19's trunk nets
hold no lower layer outside the pins' routing cells (post_global_route.tcl
stops the flow if one does), so every offending segment is the detailed
router's own choice.

clknet_1_0__leaf_core_clk shows the main cause. Its guide runs along the
routing-cell row at y = 39.33 to 39.90 um, which the M6 supply pair covers
(VSS 39.249 to 39.537, VDD 39.633 to 39.921 um): the grid's M6 straps are a
pair 0.672 um tall every 5.4 um, and the routing cells are 0.57 um. The
detailed router leaves the guide there and runs on M4, for example from
x = 135.66 to 150.49 um at y = 39.612 um, beside the AES key macro at
x = 153.72 um. The lift onto M6 in post_global_route.tcl does not look at the
straps. The many short dips are steps of one or two M6 tracks made on M5
rather than on M7.

Scratch trials
--------------

All on copies of run 18's databases (run 19 repeats them), none in a run,
each detailed route on 4 threads beside run 19.

- A. The 68 offending nets' wires cleared on run 18's ECO-routed block and
  routed again with their guides: 315 violations after the first pass and
  360 at 40% of the second after 45 minutes; stopped to leave the memory to
  run 19's detailed route (24 GB). No result.
- B. The trunk routed alone: on a copy of run 18's global-routed block
  (5_1_grt.odb) every other signal net was removed, and the 354 trunk nets
  were routed on their guides: clean after five passes (511 violations after
  the first), about 30 minutes. With the leaf nets gone, check_rules.tcl sees
  111 of them as non-leaf (the nets into last-level buffers count as leaf
  there), so the counts below are of 111: 28 nets, dips 97.1 um, runs past
  pin access 76.7 um, clknet_1_0__leaf_core_clk 44.0 um. Without any signal
  beside them the trunk nets still leave M6 and M7: the cause is not
  competition with signals.
- C. As B, with every trunk M6 guide widened by one routing cell above and
  below and every M7 guide by one cell left and right: clean after four
  passes; 25 of 111 nets, dips 11.95 um, runs 30.87 um,
  clknet_1_0__leaf_core_clk 0.32 um.
- D. As C, with M2 to M5 obstructed everywhere except 1.0 um round each trunk
  pin (12,280 obstruction boxes, removed before the database was written):
  clean after four passes (679 violations after the first); 20 of 111 nets,
  dips 6.91 um (22 on M5), runs 0.59 um. What is left are M5 track steps
  inside pin windows, of the net's own pins or of another trunk net's.
- D'. As D with windows of 0.3 um: the route did not converge (12 violations
  after the fifth pass, 11 after the 22nd, shorts and spacing on M4 and M5
  at the window edges); stopped.
- E. As C, with the signal layer range set to M6 and M7 for the trunk-alone
  route, with and without -via_access_layer M6: the router found no path from
  the pins (DRT-0255 on about 100 nets), since it stacks no vias through
  layers below its range. Not usable.

A fourth attempt in a run would route the trunk alone as in D, hold those
wires while the rest is routed (as special wires, then restored), keep the
ECO round's detailed route off them, and settle the M5 steps in the pin
windows. None of that was built: it changes the flow before detailed
routing, and the run, its views and a second run to confirm them do not fit
one session with this run.

What was not done
-----------------

- Rule 2 stays open, listed in signoff/pending with the figure of run 19.
- The ECO round's first detailed route stopped on DRT-1231 at
  u_payload_pack.half_data[0]'s SE pin for the fourth time; the retry cost
  about 15 minutes. Its cause is not settled.
- The stage-1 leaves still hang on the mid-die level-4 buffer, compensated by
  the round's flavour swaps.
