Run 18: slew, port-register skew and core-clock skew in the ECO round
=====================================================================

Run 18 is ``make signoff THREADS=8 FLOW_THREADS=8`` on a clean clone of
e09ea7a with an empty build folder, one command. Up to the ECO round it
carries the same code as run 17, and its placement and detailed route came
out the same (every instance's place and master equal after placement, and
the detailed router's violation counts equal pass by pass: 30,005 after the
first). The changes are all in the ECO round (flow/eco.tcl).

What run 17's sign-off left open
--------------------------------

Slew at SS, 23 pins::

    slew/func/SS: 23 pins over; worst u_rxdma_pipe.stage1_data[212]$_DFF_P_/SE 0.3346 ns (at most 0.32)

They were the stage-1 scan-enable net inside its region (a BUFx5 LVT driving 47 SE pins, its
own output slew 174 ps, 335 ps at the far pins), bus nets behind INVx6 RVT
drivers (driver slew 119 ps, 327 ps at the stage-2 D pin, the wire making the
rest), and an AO21x1 RVT driving a 65 um net (0.328 ns). The global-route
stage repairs slew on its own wire estimate with a 20% margin, and these pins
were over only on the extracted wires (how far the routes differ from the
guides on these nets was not measured). The ECO round's extraction gives the
same slews as sign-off's to 0.01 ps on them.

Port-register skew at SS::

    port_skew/func/SS/core_clk: 0.05367 ns (at most 0.05), u_rxdma_pipe.stage1_data[34]$_DFF_P_/CLK at 0.3992, mean 0.3455; 16 of 753 port registers over

The 16 were rxdma stage-1 flops on the leaf buffers inside the stage-1 region
at the south edge. Those leaves hang on clkbuf_4_14__f, a BUFx8 LVT at mid-die
(99, 79 um) whose net also feeds three leaves at mid-die, 70 um above them.
The routed net reached the farthest leaf (clkbuf_leaf_181, at y = 2.7 um)
with 104 ps of slew and 26 ps of wire delay.

Core-clock skew (own check, 80 ps): 98.7 ps at SS, from AES round unit 0's
gated leaves (earliest, 266 ps) to the same stage-1 flops (latest, 365 ps).

A stale reference. The ECO round read run 17's input paths into stage 1 at
+18.1 ps, sign-off at +6.3 ps. 5_route.sdc names the register nearest the
mean clock arrival as chosen on the tree's estimate; sign-off chooses it again
on the extracted block.

What changed
------------

3c648cc, 0c8117e (flow/eco.tcl):

- The flow's SDC is read again on the extracted parasitics, so the port
  budgets count from the routed mean. On run 17's block the round then read
  +6.8 ps on those paths, against sign-off's +6.3 ps.
- Every pin over 305 ps at SS on the extracted wires has its driver stepped
  up: the same cell in LVT (same layout, wires kept), then larger LVT sizes,
  until the pin is under 305 ps.
- Leaf buffers above the port registers later than the mean by 40 ps at SS
  late, and the buffers above them, go to SLVT one at a time until the latest
  is within 50 ps (same layout, no clock wire moves).
- Core-clock skew is then trimmed the same way: the buffer above the latest
  sink one flavour faster, or the one above the earliest one flavour slower,
  whichever extreme lies farther from the mean, while the spread shrinks, to
  72 ps at SS late with derates.
- Setup repair in the round has an 8 ps margin (it had none).

Trials on run 17's routed block
-------------------------------

The round was tried on run 17's routed block before the round (5_3_fillcell.odb;
run 18's detailed route gave the same violation counts pass by pass) in a scratch build folder, the first time without the
skew trim and through its detailed route, finish and a sign-off run, the
second time with the trim and stopped after the round's repair.

Without the trim (3c648cc's round)::

    eco: routed block, worst setup 6.8 ps, worst hold -26.3 ps
    eco: 45 pins over 305.0 ps on the routed wires
    eco: 22 drivers step up for slew
    eco: clock buffer clkbuf_4_14__f_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, latest port register 61.1 -> 51.5 ps after the mean
    eco: clock buffer clkbuf_leaf_181_core_clk_regs BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL, latest port register 51.5 -> 48.7 ps after the mean
    eco: after repair, before routing, worst setup 9.7 ps, worst hold 5.7 ps
    eco: 38 nets rerouted, 13 cells changed only in flavour kept their wires

Its first detailed route stopped on DRT-1231 at
u_payload_pack.half_data[0]'s SE pin, as in runs 15 and 17, and the second
attempt routed clean (518 violations after its first pass, then 21, 2, 2 and
0). That attempt ran on 7 threads, not 8, so its routes need not match a
run's. Its sign-off, with the pending rows of the time, passed every item of
clocks and electrical (both then failed only on their pending rows), and
check_skew.tcl still read 86.8 ps at SS:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Trial without the trim
   * - slew at SS
     - 0.3346 ns, 23 pins over
     - 0.3043 ns, 0 pins
   * - port-register skew, core_clk SS / TT / FF
     - 53.7 / 43.9 / 39.1 ps
     - 41.7 / 35.7 / 35.2 ps
   * - setup, func SS
     - +6.3 ps
     - +8.1 ps (rxdma_in_data[29] to stage1_data[29])
   * - hold, func FF
     - +7.2 ps
     - +7.3 ps
   * - core-clock skew (check_skew.tcl) SS / FF
     - 98.7 / 65.7 ps
     - 86.8 / 61.5 ps

With the trim, at its first target of 80 ps::

    eco: core_clk skew 94.6 ps at SS late over 7719 sinks (u_aes_chain.g_unit[0].u_round_unit.middle[57]$_DFF_P_/CLK 317.6 to u_rxdma_pipe.stage1_data[81]$_DFF_P_/CLK 412.2 ps)
    eco: clock buffer clkbuf_leaf_27_u_aes_chain.g_unit\[0\].u_round_unit.gated_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L, skew 94.6 -> 92.1 ps
    eco: clock buffer clkbuf_0_u_aes_chain.g_unit\[0\].u_round_unit.gated_clk BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L, skew 91.1 -> 85.3 ps
    eco: clock buffer clkbuf_stage_151 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L, skew 85.3 -> 78.9 ps
    eco: 5 clock buffers change flavour for skew, 94.6 -> 78.9 ps at SS late
    eco: after repair, before routing, worst setup 9.7 ps, worst hold 5.1 ps

The round's 94.6 ps stood where check_skew.tcl read 86.8 ps on the routed
trial, so the target became 72 ps at SS late (about 66 ps in check_skew.tcl's
terms).

Run 18
------

Placement took 16 minutes (global placement 953 s, slower than run 17's
521 s with a trial routing beside it, same result), the tree 15, global
routing 13 and detailed routing 75 (30,005 violations after the first pass,
then 3,497, 1,957, 114 and 0, as in run 17).

The ECO round::

    eco: routed block, worst setup 6.8 ps, worst hold -26.3 ps
    eco: 45 pins over 305.0 ps on the routed wires
    eco: 22 drivers step up for slew
    eco: 2 clock buffers above the late port registers to SLVT, latest port register 61.1 -> 48.7 ps after the mean at SS
    eco: core_clk skew 94.6 ps at SS late over 7719 sinks (u_aes_chain.g_unit[0].u_round_unit.middle[57]$_DFF_P_/CLK 317.6 to u_rxdma_pipe.stage1_data[81]$_DFF_P_/CLK 412.2 ps)
    eco: 21 clock buffers change flavour for skew, 94.6 -> 71.9 ps at SS late
    eco: latest port register 34.8 ps after the mean at SS late
    eco: after the slew and clock steps, worst setup 1.7 ps, worst hold 0.1 ps
    eco: after repair, before routing, worst setup 9.3 ps, worst hold 5.1 ps
    eco: 38 nets rerouted, 34 cells changed only in flavour kept their wires

The 21 skew swaps: AES round unit 0's three earliest leaves and the buffer
above them from SLVT to LVT, three stage buffers above the stage-1 flops from
RVT to LVT, the level-3 buffer clkbuf_3_7_0 to SLVT, and buffers of the
keystream-buffer and GHASH gated trees (the late bulk) to SLVT or LVT. The
first detailed route stopped on DRT-1231 at u_payload_pack.half_data[0]'s SE
pin again, and the second attempt routed clean (421 violations after its
first pass, then 73, 36, 3, 3 and 0); the round was applied. It took about
50 minutes, the finish two.

Sign-off
--------

``make signoff`` ran scripts/signoff.sh on the final block::

    SIGNOFF FAIL fc_tx_crypt (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    rebuilt views/fc_tx_crypt_ss.lib: 804 entries differ from build/views/fc_tx_crypt_ss.lib: fc_tx_crypt/core_clk/timing/cell_rise/values (253.79471 against 261.66534) ...

rebuilt compares the committed views with those written from the block, and
views/ held run 17's: the abstract was equal, the timing models not, since the
round changed the clock tree's flavours. Every item of every other check
passed. The views were committed from run 18's block (6dd9a6f) and
scripts/signoff.sh was run again on the same block, from a clone of 6dd9a6f
with its own build folder reading run 18's flow results::

    SIGNOFF PASS fc_tx_crypt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
   * - setup, func SS
     - +6.3 ps
     - +9.8 ps (rxdma_in_data[9] to stage1_data[9])
   * - hold, func and shift
     - +7.2 ps at FF, +16.1 ps at SS
     - +6.8 ps at FF (ghash assoc_q[4] to u_hpow addr_in[6]), +12.7 ps at SS (scan_in[12] into tx_fifo frame_words[5] SI)
   * - port-register skew, core_clk SS / TT / FF
     - 53.7 / 43.9 / 39.1 ps, 16 registers over at SS
     - 30.9 / 28.5 / 30.0 ps, none over (at SS the earliest binds: AES round unit 3's load flop, 313.9 ps against a mean of 344.8)
   * - clock-pin slew at TT
     - 47.9 ps
     - 47.9 ps
   * - slew at SS
     - 0.3346 ns, 23 pins over
     - 0.3029 ns, 0 pins (u_rxdma_pipe.out_data[6] D); TT 0.2896, FF 0.2826 ns
   * - core-clock skew, check_skew.tcl on sign-off's SPEF, SS / FF
     - 98.7 / 65.7 ps
     - 68.5 / 56.1 ps (SS: AES unit 0 load at 275.0 to frame_merge entry 1 at 343.4 ps)
   * - rule 2
     - 66 of 354 nets
     - 68 of 354 nets
   * - drc, ir, power
     - 0 judged markers, 0.85% / 1.25%, 116.2 mW
     - 0 judged markers, 0.85% / 1.25%, 116.2 mW
   * - SLVT share
     - 0.73%
     - 0.75% (455 of 60,523 cells)

The own checks of the make signoff: utilization, check_skew, check_vt,
four-state, scan shift, the integration check and the bad-input cases pass;
check_rules stands open on its pending row (rule 2). runs/rules_run18.txt
holds the rule lines.

What was not done
-----------------

- Rule 2 was not worked on: run 18 changes nothing before the ECO round, and
  the round's detailed route added two nets to the count (66 to 68).
- The clean run and its sign-off give views that differ from the committed
  ones by construction; a second ``make signoff`` at 6dd9a6f, which would read
  run 18's views from the start, was not run.
- The round's first detailed route still stops on DRT-1231 at
  u_payload_pack.half_data[0]'s SE pin; the retry costs about 15 minutes.
- The stage-1 leaves still hang on the mid-die level-4 buffer; the swaps
  compensate for it on the built tree.
