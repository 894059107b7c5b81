Run 13: make signoff from a clean checkout
==========================================

Run 13 is ``make signoff THREADS=8 FLOW_THREADS=8`` on a clean clone of
ced1f76 with an empty build folder. Synthesis took 4 minutes, placement 15,
the tree 5, global routing 9 and detailed routing 62 (8 threads, 0
violations). The ECO round then stopped, and the rest of the run went on
from the routed block without it, as described below.

Clock tree
----------

The tree came out as in run 12's trials, leaf drivers tuned::

    clock_balance: 646 leaf drivers, mean arrivals 323.0 to 442.1 ps, target 380.5 ps
    clock_balance: 509 drivers changed, leaf mean arrivals now 291.4 to 392.0 ps

On the placement estimate scripts/check_skew.tcl read 134.9 ps at SS and
89.1 ps at FF. The new synthesis (ccfafcf) gave a new placement, and one
flop of AES round unit 0 (middle_valid) arrived at 417 ps, 50 ps after the
rest of its group.

Global and detailed routing
---------------------------

Global routing had no overflow, and the flow's repair left setup at +2.6 ps
and hold at +10.0 ps (its own margin). The trunk guides were rewritten::

    post_global_route: 383 guides of 175 trunk nets moved to M6 and M7, 0 trunk guides left below M6 beyond one routing cell

Detailed routing followed them. scripts/check_rules.tcl on the routed block
before the ECO round::

    PASS rule_m7_tracks           0 violations, 829 reserved tracks clear
    FAIL rule_clock_layers        48 of 175 non-leaf core_clk nets leave M6 and M7 beyond pin access
    PASS rule_padding             0 violations on 12855 cells with five or more signal pins

The 48 nets hold 133 um of M1 to M5 wire beyond pin access, half of them
less than 0.3 um each (jogs just past the 2 um of pin access). The worst is
the root net of keystream-buffer entry 0 with 30.4 um. Runs 9 to 11 had 515
to 520 of 572 nets off M6 and M7.

ECO round
---------

The round read the extracted block and repaired it::

    eco: routed block, worst setup -21.3 ps, worst hold -20.7 ps
    eco: after repair, before routing, worst setup 0.7 ps, worst hold 3.2 ps
    eco: 140 nets rerouted

Its detailed route then stopped 13 minutes in::

    [ERROR DRT-1231] Pin u_rxdma_pipe.out_data\[194\]$_DFF_P_/SE does not have access point

The flop is one of the rxdma stage-2 flops in the north region of the band,
which is packed, and was not touched by the round. 024ff90 made the round
clear the nets of such pins and route again. The second attempt got past the
pin but ended with 308 violations (147 shorts, 105 end-of-line keep-outs)
that 64 iterations did not reduce, so its database was not used. The round
now stops when its route leaves any violation (8a67132), and a failed round
leaves the routed block to go on (a29e830). ``make signoff`` was started
again in the same build folder and went on from fill and the final report,
on the routed block without the ECO round.

Sign-off
--------

``signoff run`` on the final block::

    SIGNOFF FAIL fc_tx_crypt (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical, rebuilt

ir failed because its pending row had been taken out before the run, in the
expectation that the parasitics fix would let it pass. The other open checks
stood on their rows. rtl, parasitics and power pass now, with the causes of
run 9 fixed (ccfafcf, and the port buffers named without brackets).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 13
   * - setup func SS
     - -5.3 ps, 16 endpoints from frm_ready
     - -21.3 ps, 2 clock-gate enables in GHASH (no ECO round)
   * - hold func FF
     - -11.9 ps
     - -2.5 ps, 1 endpoint into key RAM 2
   * - hold shift SS
     - -122 ps
     - -68.1 ps, core_rst_n into its synchronizer
   * - port-register skew SS
     - 90.7 ps
     - 83.2 ps (48 of 756)
   * - clock-pin slew TT
     - 216.7 ps, 198 pins
     - 130.4 ps, 13 pins
   * - slew SS
     - 0.79 ns, 600 pins
     - 0.41 ns, 128 pins (rxdma bus 0.376 ns, 5 nets)
   * - parasitics
     - 64 nets partial
     - pass
   * - power
     - could not run
     - 114 mW at TT, sustained workload
   * - IR drop
     - could not run
     - 6.40% VDD, 5.58% VSS
   * - rtl
     - 35 registers differ
     - pass
   * - own skew SS / FF
     - 165.8 / 132.0 ps
     - 133.8 / 87.0 ps
   * - rule 2
     - 520 of 572 nets
     - 48 of 175 nets

The worst setup path at SS runs from u_ghash.tag_valid through six gates
into the enable of the operand clock gate, whose clock arrives 210 ps before
the register's (the gate hangs on an early leaf of the free tree)::

    0.4245 ^ u_ghash.tag_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    1.1402 ^ u_ghash.u_gate_operand.u_icg/ENA (ICGx1_ASAP7_75t_L)
    1.2127 ^ u_ghash.u_gate_operand.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -0.0213   slack (VIOLATED)

The worst hold path at FF ends at an SRAM address pin, 2.5 ps short, and
rests on the typical-only SRAM view. The shift-mode hold miss is core_rst_n
into the first stage of its synchronizer, an asynchronous path that the
functional constraints already exempt. daaaa45 gave the shift constraints
the functional bound and exemption, but the 1 ns bound failed against the
shift mode's 4 ns input budget (-3.44 ns on a recheck), so c8efdeb keeps only
the hold exemption. ``signoff run --only slack`` on run 13's block with
c8efdeb's constraints::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.021334 ns ... u_ghash.tag_valid$_SDFFE_PP0P_/QN to u_ghash.u_gate_operand.u_icg/ENA
        fail hold/func/FF: -0.002497 ns ... to u_aes_chain.u_key2.u_macro/addr_in[4]
        fail hold/shift/FF: -0.002497 ns ... to u_aes_chain.u_key2.u_macro/addr_in[4]

The static drop is worst at the FIFO banks on the east edge. The banks are
8.4 um wide, so at the 5.4 um pitch only one M5 strap of each net lands on a
bank's M4 supply bars (counted on the final block: over u_bank2, one M5, six
M6, two M7 and one M8 shape of each net, and no M9). The east column of
banks also lies beyond the last M9 straps (x = 244 and 247 um). The next
change is a macro grid with M5 straps at a closer pitch over the banks, and
an M9 pair near the east edge.

Not run or not checked
----------------------

- The ECO round's repairs are not in the final block, so its setup and hold
  misses at sign-off are those of the routed block.
- The run is not one uninterrupted command: the ECO round was repeated by
  hand with 024ff90, and ``make signoff`` was then started again.
