Design review
=============

The plan has two sets of review findings, each made from the requirements
and the plan alone. Each finding below gives the failing case, its severity (S serious,
M minor), the fix, the test or run that covers it, and its result. The fixes
are in the design plan and the interface document.

The results come from these sources.

- Bench runs (+test=NAME) are the twelve runs of ``make bench``. They all
  pass, with frame_cycles 544 and tag_latency 12.
- +test=exhaust_reset is run from signoff/fc_tx_crypt.toml as an extra
  bench, since the bench already has its twelve runs. The coverage and
  mutation checks run it, and ``make bench`` does not. It passes.
- The Murphi models are run by ``make model``. Both end with no error, the
  handshake model at 19,684,424 states and rmw_pipeline at 1,318,654 states,
  and the release 1.1 variant of rmw_pipeline fails its sequence number
  invariant as it must.
- model/test_model.py passes its 34 tests.
- Physical results are taken from the run records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 26 20 16

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
     - Result
   * - 1
     - A core reset alone clears ack after req = ack = 1. The core then sees
       req != ack and replays a staged counter write, so IVs are reused. A
       lone hresetn is the mirror case.
     - S
     - Each side cleared by its own reset and by the other side's link flag,
       which drops in that side's reset, CMD refused during a core reset, minimum reset length 16 core_clk and
       4 hclk cycles.
     - handshake model, +test=reset_sweep, +test=core_reset,
       +test=ahb_reset
     - pass
   * - 2
     - Firmware reads a state word, sets a flag and writes the whole word
       back while frames run, rolling the counter back.
     - S
     - frame_builder is the only writer of u_astate and u_xctx. AHB writes
       are field updates in its slot, and the counter is written only while
       the association is disabled and idle.
     - rmw_pipeline model, +test=ahb_traffic (both spacings)
     - pass
   * - 3
     - A descriptor of 2,112 bytes with tlast at beat 200 leaves keystream
       blocks behind and corrupts every later frame.
     - S
     - The byte count governs. Early tlast zero-fills, late tlast drops
       through tlast, frames are discarded and a sticky count is raised.
     - +test=tlast
     - pass
   * - 4
     - A reset with blocks in the AES chain leaves stale valid bits behind
       closed clock gates.
     - S
     - Every clock gate enable includes its domain's reset.
     - +test=core_reset
     - pass
   * - 5
     - Five-unit slices 3, 3, 3, 3, 2 make unit 0 read 1.33 keys a cycle.
     - S
     - Slices 2, 3, 3, 3, 3 at five units. Four units is the only supported
       size.
     - Elaboration error in aes_chain for any NUM_ROUND_UNITS but 4,
       +test=workload at four units
     - pass. A build with five units stops at elaboration.
   * - 6
     - rxdma_pipe reset by core_rst_n drops the chip's bus traffic.
     - S
     - No reset on rxdma_pipe.
     - the rxdma check of every run, +test=core_reset
     - pass
   * - 7
     - The shipped fakeram_256x128 model ORs each write into the old word.
     - M
     - Own models for all three macros.
     - +test=ahb_traffic
     - pass
   * - 8
     - Reducing after each group costs 610 cycles a frame and 22 cycles of
       tag latency.
     - S
     - Reduce in every digit step, accumulator product first in its group,
       early products.
     - +test=workload (frame_cycles, tag_latency), +test=lengths
     - pass. 544 cycles a frame, tag latency 12 cycles (limit 18).
   * - 9
     - The floorplan sketch needed 285 um for its macro columns.
     - S
     - Macros rearranged with a checked pin channel. Superseded by case 2 of
       the second review.
     - scripts/check_floorplan.tcl, placed layout runs/placed.png (run 4)
     - pass. All items of check_floorplan passed in run 4. The core of
       run 9 is 263.088 um wide.
   * - 10
     - K0 whitening put the key RAM output in front of the first S-box.
     - M
     - K0 read one cycle early into a register.
     - placed timing of unit 0 (run 4), routed timing (run 9)
     - pass. Placed WNS +4.7 ps in run 4, with unit 0 outside the 30 worst
       paths. In run 9 all 16 failing setup endpoints (worst -5.3 ps) run
       from frm_ready into u_tx_fifo.
   * - 11
     - AHB key writes had no RAM cycle while frames flow.
     - M
     - A key write takes one stall cycle of the chain.
     - +test=ahb_traffic
     - pass
   * - 12
     - With only L and AAD early, three products remain after the last beat
       of a 2,112-byte frame, 20 to 22 cycles against 18.
     - S
     - Trailer-only block issued after J0 and multiplied early, current frame
       ahead of the next frame's early products, early sum E beside the
       group sum.
     - +test=workload (tag_latency), +test=lengths
     - pass. Tag latency 12 cycles in both runs (limit 18).
   * - 13
     - Same fault as No. 5.
     - S
     - As No. 5.
     - As No. 5.
     - As No. 5.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 26 20 16

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
     - Result
   * - 1
     - A frame whose length is 4 mod 8 bytes ends in a half-full last word.
     - S
     - Pad rule (2 - P) mod 8, so C mod 8 = 4 and every frame is whole
       words.
     - model/test_model.py, +test=lengths
     - pass
   * - 2
     - The floorplan turned SRAMs by 90 degrees, which the macros do not
       allow.
     - S
     - Only R0, R180, MX and MY. Floorplan redone.
     - scripts/check_floorplan.tcl (run 4)
     - pass. All items passed in run 4.
   * - 3
     - AHB replaces keys or powers while a frame of the association is in
       flight.
     - S
     - Key and power writes refused while enabled or in flight. STATUS_READ
       shows the in-flight bit.
     - rmw_pipeline model, +test=ahb_traffic
     - pass
   * - 4
     - It was not defined whether tlast ends a frame or a descriptor.
     - S
     - tlast ends the descriptor. Early tlast discards the current and
       remaining frames, late tlast is checked on the last frame.
     - +test=tlast, +test=lengths
     - pass
   * - 5
     - The 32-bit sequence number wraps while the 64-bit counter runs on.
     - S
     - Sequence number = counter[31:0]. After FFFFFFFFh the association is
       exhausted and disabled, sticky until a counter write. Up to release
       1.1 a core reset cleared exhausted, so an enable without a counter
       write restarted at sequence number 0 under the same key, and software
       had to prevent it. From release 1.2 the block enforces the rule: bit
       136 of the association state keeps exhaustion through a core reset,
       and a frame start that reads it is dropped and sets exhausted again.
     - rmw_pipeline model with core reset, +test=exhaust,
       +test=exhaust_reset (extra bench)
     - pass. After the reset the enable is accepted, the association's
       frames are dropped and counted, it shows as exhausted, and frames
       resume at the counter written. The same run fails on release 1.1's
       RTL (runs/exhaust_reset_release_1_1.txt).
