fc_tx_crypt interface
=====================

fc_tx_crypt has a descriptor and payload input on the west edge, a frame
output on the east edge, a 32-bit AHB-Lite configuration port on hclk, and a
256-bit pass-through bus from south to north. Every data port except AHB is on
core_clk. This document gives what is seen at the ports and registers, with
the outcome wherever two requests can meet.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to core_clk
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - desc_valid
     - in
     - 1
     - core
     - descriptor valid
   * - desc_ready
     - out
     - 1
     - core
     - descriptor ready
   * - desc_data
     - in
     - 64
     - core
     - descriptor
   * - pay_tvalid
     - in
     - 1
     - core
     - payload beat valid
   * - pay_tready
     - out
     - 1
     - core
     - payload beat ready
   * - pay_tdata
     - in
     - 64
     - core
     - payload byte k in pay_tdata[8k+7:8k], byte 0 first
   * - pay_tkeep
     - in
     - 8
     - core
     - byte enables
   * - pay_tlast
     - in
     - 1
     - core
     - last beat of the descriptor's payload
   * - frm_valid
     - out
     - 1
     - core
     - frame word valid
   * - frm_ready
     - in
     - 1
     - core
     - link ready
   * - frm_data
     - out
     - 64
     - core
     - frame byte k in frm_data[8k+7:8k], byte 0 sent first
   * - frm_last
     - out
     - 1
     - core
     - last word of a frame (ICV bytes 12 to 15 and the CRC)
   * - ahb_hsel
     - in
     - 1
     - hclk
     - slave select
   * - ahb_haddr
     - in
     - 16
     - hclk
     - byte address
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - write
   * - ahb_htrans
     - in
     - 2
     - hclk
     - transfer type
   * - ahb_hsize
     - in
     - 3
     - hclk
     - only 3'b010 (32 bits) is supported
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - bus HREADY
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - slave ready
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - rxdma_in_data
     - in
     - 256
     - core
     - pass-through bus, south edge
   * - rxdma_in_valid
     - in
     - 1
     - core
     - pass-through valid
   * - rxdma_out_data
     - out
     - 256
     - core
     - rxdma_in_data two cycles later, north edge
   * - rxdma_out_valid
     - out
     - 1
     - core
     - rxdma_in_valid two cycles later
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - reset pins drive the logic directly, clock gates open under scan_en
   * - scan_in
     - in
     - 16
     -
     - chain inputs (0 to 14 core_clk, 15 hclk)
   * - scan_out
     - out
     - 16
     -
     - chain outputs, stitched by the flow

NUM_ROUND_UNITS = 4 is the only supported parameter value.

Descriptors and payload
-----------------------

A descriptor is accepted on a cycle with desc_valid and desc_ready high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - byte count N, 0 to 65535
   * - 23:16
     - exchange index X (context 0 to 255)
   * - 31:24
     - reserved, ignored
   * - 63:32
     - relative offset of the first payload byte (PARAMETER of the first frame)

The association of a descriptor is the one named in its exchange context when
each frame starts. The payload of a descriptor is B = max(1, ceil(N / 8))
beats, with tkeep = FFh on every beat but the last and tlast on the last. The
last beat holds 1 to 8 bytes contiguous from bit 0, or none (tkeep = 0) for
N = 0. Payload is accepted only at the rate GHASH takes blocks.

The byte count governs. An early tlast zero-fills the descriptor and discards
the frame holding the tlast beat and every later frame of the descriptor. A
late tlast drops beats through tlast and discards the descriptor's last
frame. Either raises the tlast error count once. The count steps one cycle
after the block takes the beat that shows the error (the tlast beat of an
early tlast, beat B of a late one). A frame of a disabled or
exhausted association is dropped: its payload is consumed, nothing appears on
frm_*, and the dropped-frame count increments. The frame format and the cut
into frames are given in the design plan.

Frame output
------------

frm_* is a valid/ready interface. frm_valid, frm_data and frm_last hold while
frm_ready is low. A frame becomes visible only after its CRC word is written
into the 768-word FIFO, and a discarded frame never appears. Frames leave in
the order they started. frm_valid is high before the third rising edge after
the edge that writes the CRC word, so that edge can take the first word, when
no earlier frame is waiting and frm_ready is high. The FIFO holds at most four
whole frames, the one being sent included.

Pass-through
------------

rxdma_out_data and rxdma_out_valid equal rxdma_in_data and rxdma_in_valid
delayed by exactly two core_clk cycles. They have no reset, and a core reset
does not interrupt them.

AHB registers
-------------

Only 32-bit accesses (ahb_hsize = 3'b010) are supported. Any other size, and
any address above 24h, gets ERROR. An ERROR is the standard two-cycle AHB
error response.

.. list-table::
   :header-rows: 1
   :widths: 15 15 10 60

   * - Address
     - Name
     - Access
     - Function
   * - 00h to 1Ch
     - DATA0 to DATA7
     - R/W
     - 256-bit staging word, DATA0 = bits 31:0
   * - 20h
     - CMD
     - W
     - starts a command in the core. The write completes, with wait states,
       when the core has done it, OKAY or ERROR. Once the link is up it
       ends within 11 hclk cycles of its address phase (10 wait states,
       44 core_clk cycles), with frames running or the link stalled.
       Reads return 0.
   * - 24h
     - RESULT
     - R
     - bit 0 last command refused, bits 7:4 reason. Writes are ignored.
       00h after OKAY, 11h after a refusal, 21h when the core was in reset
       or the link was down. Other bits read 0. A transfer answered ERROR
       for its size or address leaves RESULT.

RESULT reason 1 means the core refused the command under the rules below, and
reason 2 means the core was in reset or the handshake was being cleared.
DATA and RESULT work whenever hresetn is high. A read command returns its
data in DATA. A read command writes all of DATA, and bits that it does not
return read 0.

CMD holds op in bits 31:28, flags in bits 27:24 and index in bits 15:0.
Round keys and key powers are 128-bit blocks with byte 0 in DATA[127:120].
The salt's first nonce byte is DATA[63:56].

.. list-table::
   :header-rows: 1
   :widths: 5 15 17 38 25

   * - Op
     - Name
     - Index
     - Action
     - ERROR when
   * - 1
     - KEY_WRITE
     - 16 assoc + round
     - DATA[127:0] to round key (round 0 to 14)
     - assoc enabled or in flight, round > 14
   * - 2
     - HPOW_WRITE
     - 4 assoc + p - 1
     - DATA[127:0] to H^p
     - assoc enabled or in flight
   * - 3
     - HPOW_READ
     - 4 assoc + p - 1
     - H^p to DATA[127:0]
     - never
   * - 4
     - STATE_WRITE
     - assoc
     - flags[0] SPI from DATA[31:0], flags[1] salt from DATA[63:32],
       flags[2] counter from DATA[127:64] (clears exhausted and bit 136),
       flags[3] next header from DATA[135:128]
     - assoc enabled or in flight
   * - 5
     - STATE_READ
     - assoc
     - state word to DATA[255:0]
     - never
   * - 6
     - CTX_WRITE
     - exchange
     - DATA[127:0] to context
     - never
   * - 7
     - CTX_READ
     - exchange
     - context to DATA[127:0]
     - never
   * - 8
     - ASSOC_CTRL
     - assoc
     - enabled set to flags[0]
     - enabling an exhausted association
   * - 9
     - STATUS_READ
     - assoc
     - DATA[0] enabled, DATA[1] exhausted, DATA[2] in flight, DATA[47:32]
       tlast error count, DATA[79:64] dropped-frame count. The two counts
       are the block's, the same for every index.
     - never
   * - other
     -
     -
     -
     - always

The counts are 16 bits, saturate, and are cleared only by a core reset.

.. list-table:: Exchange context (u_xctx, 128 bits, address = exchange index)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0
     - D_ID
   * - 47:24
     - S_ID
   * - 55:48
     - R_CTL
   * - 63:56
     - TYPE
   * - 79:64
     - OX_ID
   * - 95:80
     - RX_ID
   * - 103:96
     - SEQ_ID
   * - 119:104
     - SEQ_CNT of the next frame
   * - 125:120
     - association index
   * - 127:126
     - reserved, write 0, read back as written

.. list-table:: Association state (u_astate, 256 bits, address = association index)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - SPI
   * - 63:32
     - salt
   * - 127:64
     - counter, the IV of the association's next frame
   * - 135:128
     - ESP next header
   * - 136
     - exhausted, set by the write-back of the frame with sequence number
       FFFFFFFFh and cleared by a counter write
   * - 255:137
     - reserved. No command writes them, and STATE_READ returns whatever
       the RAM holds there.

The flags enabled and exhausted of the 64 associations are flip-flops in the
core, which a core reset clears. Bit 136 of the state keeps exhaustion in the
RAM, which a core reset does not clear. A frame start that reads the bit set
is dropped and sets the exhausted flag, so an exhausted association sends no
frame until its counter is written, whatever resets come between. STATE_WRITE
ignores DATA[136]. In a state never written since power-up the bit, like
every field, is undefined until the counter is written, which every
association needs before its first enable. Round key r of association a is at u_key[r / 4] address 4a + (r mod 4),
and H^p at u_hpow address 4a + (p - 1).

Requests that meet
------------------

Core-side commands run one at a time in the read-modify-write slot of
frame_builder, interleaved with frame starts in order of arrival. A command
and a frame start never overlap. A frame takes its context and state at its
start, and writes back c + 1 and SEQ_CNT + 1 before the slot is released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - CTX_WRITE and a frame start of the same exchange
     - Whichever reaches the slot first is done first. A frame started before
       the write keeps the old context and its write-back of SEQ_CNT + 1
       lands before the command. A frame started after it uses the new
       context.
   * - STATE_WRITE and a frame start of the same association
     - The write is refused while the association is enabled or in flight,
       so it never meets a frame that uses the state. A write-back never
       overwrites a field written by STATE_WRITE.
   * - STATE_READ, CTX_READ or STATUS_READ and frames
     - The read returns the table as left by the last frame start or command
       before it in the slot. The order is free.
   * - KEY_WRITE or HPOW_WRITE and the round units or GHASH
     - Refused while the association is enabled or in flight, so no frame
       reads a key or power that is being written. The key write takes one
       stall cycle of the AES chain and the power write one cycle of the
       u_hpow port. Frames of other associations are delayed by at most one
       cycle and are otherwise unaffected.
   * - ASSOC_CTRL disable and frames of the association
     - Frames started before the command are sent. Frames that start after it
       are dropped. The in-flight bit of STATUS_READ stays 1 until the last
       started frame is written or discarded.
   * - ASSOC_CTRL enable and an exhausted association
     - Refused until STATE_WRITE writes the counter.
   * - ASSOC_CTRL enable after a core reset, with bit 136 set
     - Accepted, since the reset cleared the flag. The association's first
       frame start reads the bit, is dropped and counted, and sets exhausted
       and clears enabled. Every later frame is dropped and a further enable
       is refused until STATE_WRITE writes the counter. STATE_READ shows the
       bit at once, STATUS_READ from that first frame start on.
   * - Exhaustion and the next frame
     - The frame with sequence number FFFFFFFFh is sent. The association is
       exhausted and disabled at its write-back, so the next frame start of
       the association, even of the same descriptor, is dropped.
   * - Back-to-back descriptors of one exchange
     - Each frame start reads the SEQ_CNT written back by the one before, so
       the frames carry consecutive SEQ_CNT values and leave in order.
   * - Back-to-back descriptors of exchanges sharing an association
     - Each frame start reads the counter written back by the one before, so
       IVs are consecutive in start order.
   * - Descriptor of several frames and CTX_WRITE between two of its frames
     - Later frames use the new context, including its association index.
   * - A discarded frame (tlast error)
     - Its IV and SEQ_CNT are used up. The link sees a gap in SEQ_CNT.
   * - A dropped frame (disabled or exhausted association, or bit 136 set)
     - Neither the counter nor SEQ_CNT changes.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Condition
     - Outcome
   * - core reset
     - desc_ready, pay_tready and frm_valid are 0. Frames and queued work are
       lost, the FIFO is emptied, enabled, exhausted and both counts are
       cleared. Keys, powers, states and contexts are kept, bit 136 of each
       state among them, so an exhausted association stays exhausted.
       rxdma_* runs on.
   * - hresetn
     - DATA and RESULT are cleared, a transfer in progress is dropped and
       ahb_hreadyout is 1.
   * - CMD access during a core reset, or while the handshake is cleared after
       either reset
     - ERROR. A CMD write also sets RESULT reason 2, and a CMD read leaves
       RESULT. The link is back at most 40 core_clk cycles
       after the later of the two resets ends.
   * - CMD write in progress when a core reset starts
     - ERROR with RESULT reason 2, or OKAY when the core finished the
       command before the reset reached the AHB side (if hresetn is high).
       After ERROR the command may have been executed just before the
       reset, never twice.
   * - CMD write in progress when hresetn starts
     - The transfer is dropped. The command is executed once or not at all.
   * - any AHB transfer in the first hclk cycles after hresetn rises, while
       the block's synchronized reset is still high (two or three hclk
       cycles)
     - ERROR, with no effect. RESULT is not changed.
   * - first access after either reset ends (after the synchronized reset)
     - Works normally: DATA and RESULT at once, CMD once the link is back.

Each reset must last at least 16 core_clk cycles and 4 hclk cycles, with both
clocks running.

Software rules
--------------

- Disable an association and wait until STATUS_READ shows it idle before
  KEY_WRITE, HPOW_WRITE or STATE_WRITE.
- Under one key, move a counter only forward, past every IV already sent.
  After new keys any counter may be written.
- Repeat a command answered ERROR with reason 2. Every command writes absolute
  values, so a repeat is safe.
- Write the counter of an association before its first enable after
  power-up. An exhausted association is opened again only by a counter
  write, with new keys where the sequence number would otherwise restart
  under the old ones.
