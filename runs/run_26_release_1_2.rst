Run 26: equivalence against the patched netlist, sign-off of the functional ECO
===============================================================================

Equivalence against the patched synthesized netlist
---------------------------------------------------

Run 25's equiv compared the patched layout with the new RTL's own synthesis.
ABC maps the whole design afresh, so outside the patch the layout (release
1.1's gates) no longer matched that netlist's structure, and 532 registers'
proofs ran out of time at patience 4, the CRC of frame_merge first.

Since 3e018b8 the cones stage (flow/patch_cones.py) makes the same edits on
release 1.1's synthesized netlist as on its database: the 299 changed
endpoints are rewired to the copied cones, with the same choice of start net
or copied gate for each net, and the gates left driving nothing are removed.
That gives build/flow/patch/patch_synth.v, which [files] synth names: 299
instances rewired, 878 added, 900 removed as dead. Before use it was read
back with the cones stage's parser: no net without a driver, and no
combinational gate without a load (as in release 1.1's netlist). The cones
stage's database stayed byte-equal, so the later stages of run 25 stayed up
to date by their keys. equiv proves the layout against that netlist; the rtl
check proves the layout against the new RTL, as before.

Sign-off of run 25's block at 3e018b8
-------------------------------------

`make signoff THREADS=7 FLOW_THREADS=8` in run 25's clone and build folder,
at 3e018b8, from 04:22 to 04:47. The cones stage ran again (20 s) and wrote
the netlist; place, route, trunk held and timing were up to date by their
keys; the finish ran again (95 s, its key file was removed so that the scan
chain list of 0b73808 is linked) and wrote a final database byte-equal to run
25's (cb4f6a14). The verdict::

    SIGNOFF PASS fc_tx_crypt: 29 passed; not applicable: lock, antenna, levels, faults, record
    make signoff: 0 failed

equiv took 124 s: 359 of 359 outputs, 8,013 of 8,013 registers' next
states, clocks and resets, and 1,975 of 1,975 macro inputs proved. rtl
passed as in run 25 (583 of 26,740 compare points rest on 20,000 random
cycles, its note). scan_shift passed on all 16 chains, and its bad case
failed as it must. frozen passed with the figures of run 25.

Margins against release 1.1
---------------------------

Each figure below is the sign-off command's, from run 22 (release 1.1) and
from this sign-off. The paths were read with OpenROAD on each run's final
database and sign-off parasitics (report_checks, same libraries and SDC), and
the endpoint slacks compared from each run's timing facts (sta.tsv).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Figure
     - Release 1.1
     - Patched
     - Path or net
   * - Setup, SS
     - +16.8 ps
     - +17.7 ps
     - The same path, rxdma_in_data[9] to u_rxdma_pipe.stage1_data[9], cell
       for cell and delay for delay. Port delays count from the register at
       the mean clock arrival (constraints/func.sdc); that register is now
       u_frame_merge.last_bytes[22] at 366.2 ps, where it was
       u_frame_builder.u_inflight.entry_assoc[3][0] at 367.1 ps, so the
       input launches 0.9 ps earlier.
   * - Hold, FF
     - +7.2 ps
     - +8.1 ps
     - Release 1.1's worst, middle_assoc[0] of AES unit 3 to the key RAM's
       addr_in[2], read under the flow's 5 ps hold margin in the patch's
       first timing round, which put hold11577 (HB4xp67) behind the
       register: that path now has +31.2 ps. The worst is now scan_in[12]
       to u_tx_fifo.frame_words[5]/SI, +9.8 ps in release 1.1. Its wire is
       unchanged but extracts 1.3 fF less (21.1 to 19.8 fF, its neighbours'
       wires changed), so the data reaches SI 2.2 ps sooner after the port;
       the reference register arrives 0.7 ps later, and the library hold
       time is 0.2 ps larger.
   * - Slew, SS
     - 306.0 ps
     - 306.0 ps
     - The same pin, u_rxdma_pipe.out_data[30]/D.
   * - Port-register skew, core_clk, func, SS
     - 33.2 ps
     - 33.3 ps
     - The same register (AES unit 3's load at 311.3 ps); the mean moved by
       under 0.1 ps. Shift mode: 39.8 to 39.9 ps.
   * - Port-register skew, hclk, func, SS
     - 14.9 ps
     - 17.9 ps
     - u_ahb_slave.g_data[7].value[10] arrives 6.3 ps later and the mean
       3.3 ps later. The hclk tree's cells and wires up to that register are
       unchanged, but its nets extract 0.6 to 1.3 fF more (the port's net
       18.3 to 18.9 fF, clkbuf_1_1__f_hclk's 19.7 to 20.9 fF, the gated
       clock of g_data[7] 24.1 to 25.4 fF), beside the patch's new wires.
       The patch's detailed route also ripped up and rerouted five clock
       nets beside its own: the gated clocks of u_ahb_slave g_data[5] and
       [6] and three core_clk leaf nets (frozen clock_tree, which compares
       cells and connections, passed). Limit 200 ps.
   * - Core-clock skew, SS
     - 69.5 ps
     - 69.5 ps
     - 0.03 ps apart. check_skew at FF: 48.9 ps in both.
   * - IR drop, VSS / VDD
     - 1.25% / 0.83%
     - 1.25% / 0.83%
     - The same places.
   * - Power, TT
     - 116.1 mW
     - 116.1 mW
     -
   * - Wire
     - 630,347 um
     - 635,146 um
     - The patch's nets.

Given away to the patch, and not recovered:

- pay_tready's output setup at SS fell from +123.4 ps to +19.2 ps, still
  above the block's worst setup (+17.7 ps). Its path runs from the core
  reset synchronizer through _065636_ (AOI21x1) and the INVx4 _072818_,
  whose nets the copied cones also read. The first timing round's repair
  put wire11572 (BUFx3, 8 loads) after _065636_ and wire11544 (BUFx12f, 27
  loads) after _072818_, both in series with the old loads: the path is
  103.2 ps longer, 32.8 and 61.1 ps of it in those two buffers. A buffer
  that carried the patch's new loads alone would have left the old path as
  it was; the timing stage does not build one.
- 880 endpoints lost more than 10 ps of setup at SS (306 gained as much).
  Besides pay_tready the lowest of them is enabled[32] at +27.2 ps, a
  register of the patch. The largest losses were the inflight table's
  entry_assoc registers (about 170 ps each, from about 410 ps) and the
  state RAM's address, which sit behind the same shared nets.
- 41 endpoints lost more than 10 ps of hold at SS, the lowest left at
  +73.0 ps; at FF 14, the lowest at +35.2 ps.
