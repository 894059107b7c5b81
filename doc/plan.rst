fc_tx_crypt design plan
=======================

fc_tx_crypt is the transmit frame builder of one 32GFC Fibre Channel port. It
takes host descriptors and payload, cuts them into FC frames of up to 2,112
payload bytes, encrypts each payload with AES-256-GCM under an ESP header, closes
the frame with the FC CRC and releases only whole frames to the link. It is one
flat block on ASAP7 at 1.0 GHz with 13 SRAM macros and about 60,700 placed
cells (60,661 standard cells in run 27: release 1.1's 60,520 of run 22, with
the functional ECO's 914 added and 773 removed). The ports and registers are specified in the interface document. This
plan covers the datapath, its budgets, the frame and GCM formats, clocks and
resets, and the physical plan.

Datapath
--------

Frames flow west to east. At four round units the chain carries one 128-bit
block every four cycles, which sets the rate of every unit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - frame_builder
     - Takes descriptors, cuts them into frames and runs the read-modify-write
       slot on u_xctx and u_astate for frame starts and AHB commands. Forms
       the FC header, ESP header and IV.
   * - ctr_block
     - Forms J0 and the counter blocks from salt, IV and block number. Issues
       the counter block of a trailer-only last block right after J0.
   * - aes_chain
     - Four aes_round_unit instances with their key RAMs u_key0 to u_key3.
   * - ks_buffer
     - Holds keystream blocks until their payload arrives.
   * - payload_pack
     - Packs 64-bit beats into blocks, appends the ESP trailer, XORs the
       keystream and masks the last block.
   * - ghash
     - Digit-serial 128 x 32 multiplier with four-block aggregation and the
       key powers in u_hpow.
   * - frame_merge, crc32_64
     - Orders header, IV, ciphertext and ICV words and appends the CRC.
   * - tx_fifo
     - 768 x 64 store-and-forward FIFO over u_bank0 to u_bank5.
   * - ahb_slave, cfg_bridge
     - AHB-Lite slave on hclk, DATA staging and the command handshake into
       the core.
   * - rxdma_pipe
     - Two register stages on the 256-bit receive DMA bus, without reset.

Round units
~~~~~~~~~~~

Round key r (0 to 14) of association a is stored in u_key[r / 4] at address
4a + (r mod 4). Unit 0 applies the whitening key K0 and rounds 1 to 3, unit 1
rounds 4 to 7, unit 2 rounds 8 to 11 and unit 3 rounds 12 to 14, the last
without MixColumns. Slot 3 of u_key3 is unused. Each unit reads at most one key
per cycle.

One round takes two pipeline stages, split in the middle of the
composite-field inversion. AddRoundKey is the last XOR of the second stage, so
the RAM clock-to-output (218 ps) never adds to an S-box path. K0 is read one
cycle early and XORed into a register ahead of the first S-box stage. Blocks
travel in pairs: every eight enabled cycles a unit takes two blocks on
consecutive cycles and keeps both in flight.

The chain advances in lock step under one enable, which drives the clock
gates of the units. The enable includes the reset, so a synchronous reset
reaches every gated register. It is low while ks_buffer cannot take what may
come out, and for one cycle per AHB key write, which uses that cycle's RAM
port. NUM_ROUND_UNITS = 4 is the only supported value. A five-unit build would
need slices of 2, 3, 3, 3 and 3 rounds and a 14th macro.

GHASH and tag
~~~~~~~~~~~~~

Each cycle the multiplier multiplies the 128-bit key power by a 32-bit digit
of the operand, reduces, and accumulates, so a product takes four cycles. The
frame's GHASH input has n = nb + 3 positions (AAD0, AAD1, the nb ciphertext
blocks and the length block L). Position i gets power p = ((n - i) mod 4) + 1.
A group starts where p = 4 (or at i = 1) and ends where p = 1. The first
product of a group is (Y xor X) * H^p, where Y is the sum of the earlier
groups (0 at frame start). A group's sum is complete in the fourth step of its
last product and is used by the next group's first step in the following
cycle, so the multiplier never waits on its own accumulator.

Products whose operands are known early are done first: AAD0, AAD1, L and,
for a trailer-only frame, the last ciphertext block (position n - 1). L and
the trailer-only block go into a separate early sum E. None of them is the
first product of a group, except AAD0 and AAD1, which do not depend on
ciphertext. The tag is G xor E xor E(K, J0), where G is the sum of the last
group. Per frame the command order is AAD0, AAD1, [n - 1], n, then the other
ciphertext blocks in order, and every product of frame k is issued before any
of frame k + 1. Two accumulators let the next frame's early products run
before the current frame's tag is out.

Key power H^p of association a is in u_hpow at address 4a + (p - 1). An AHB
H^p write takes one cycle of that RAM port, which can delay GHASH by one cycle.

Cycle budgets
~~~~~~~~~~~~~

The tag latency runs from the clock edge that accepts a frame's last payload
beat to the edge that writes the frame's CRC word into the FIFO. For a frame
without a payload byte it starts at the edge that accepts the descriptor's
single tkeep = 0 beat. The limit is 18 cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Input register and pack of the last block
     - 2
   * - Transit to the XOR point
     - 1
   * - Keystream XOR
     - 1
   * - Four digit steps on the last payload block, with E and E(K, J0) added
     - 4
   * - Tag register
     - 1
   * - Two ICV words and the CRC word into the FIFO
     - 3
   * - Total
     - 12
   * - Total with one block waiting in front of GHASH
     - 16

This holds only if every other product of the frame is finished when the last
payload block arrives, which the early products guarantee. Payload is
accepted only at the rate GHASH takes blocks, and at most one ciphertext block
waits in front of GHASH.

A 2,112-byte frame has C = 2,116 bytes of ciphertext in nb = 133 blocks. GHASH
needs 133 + 3 = 136 products, or 544 cycles, and the AES chain needs 134
blocks (J0 and 133 counter blocks), or 536 cycles. The frame budget at the
frm_* port is 560 cycles, so 16 cycles per frame are left for work that does
not overlap. The context and state slot, J0 and header work of the next frame
must overlap the end of the current one. Frames leave at 4 (nb + 3) cycles
each down to about 100 payload bytes, and shorter ones at about one per 27
cycles (26.9 cycles at 0 bytes, 27.1 at 16 bytes, against 16 and 20).

frm_valid is high before the third rising edge after the edge that writes a
frame's CRC word, so that edge can take the first word, when no earlier frame
is waiting and frm_ready is high. The testbench therefore measures the tag
latency at the ports as the first rising edge at which frm_valid is high for
the frame, minus the edge of the last payload beat, minus 3.

Frame format
------------

Every frame is a whole number of 64-bit words. Byte k of a word is in
frm_data[8k+7:8k], and byte 0 is sent first.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Word
     - Bytes
     - Content
   * - 0 to 2
     - 0 to 23
     - FC header
   * - 3
     - 24 to 31
     - ESP SPI, then the ESP sequence number (both big-endian)
   * - 4
     - 32 to 39
     - IV, the association's 64-bit counter (big-endian)
   * - 5 to W - 4
     - 40 to 35 + C
     - ciphertext
   * - W - 3
     - 36 + C to 43 + C
     - last four ciphertext bytes, ICV bytes 0 to 3
   * - W - 2
     - 44 + C to 51 + C
     - ICV bytes 4 to 11
   * - W - 1
     - 52 + C to 59 + C
     - ICV bytes 12 to 15, CRC (frm_last high)

The plaintext is the P payload bytes, pad_len pad bytes of value 1, 2, 3 and
so on, the pad length byte and the next header byte, with pad_len =
(2 - P) mod 8, so C = P + pad_len + 2 satisfies C mod 8 = 4 and the frame length
60 + C is a multiple of 8. A frame has W = (60 + C) / 8 words. At P = 2,112 the
pad is 2 bytes, C = 2,116, nb = 133 and the frame has 2,176 bytes in 272 words.
At P = 0 the frame has 64 bytes in 8 words.

The ciphertext has nb = ceil(C / 16) blocks. The last block holds 4 or 12
bytes and GHASH sees it zero-padded. A frame is trailer-only when its last
block holds no payload byte, which is the case for P mod 16 in {0, 11, 12, 13,
14, 15}.

.. list-table:: FC header
   :header-rows: 1
   :widths: 15 20 65

   * - Bytes
     - Field
     - Value
   * - 0
     - R_CTL
     - context
   * - 1 to 3
     - D_ID
     - context
   * - 4
     - CS_CTL
     - 0
   * - 5 to 7
     - S_ID
     - context
   * - 8
     - TYPE
     - context
   * - 9 to 11
     - F_CTL
     - 000008h, or 080008h on the descriptor's last frame
   * - 12
     - SEQ_ID
     - context
   * - 13
     - DF_CTL
     - 0
   * - 14, 15
     - SEQ_CNT
     - context, incremented per started frame
   * - 16, 17
     - OX_ID
     - context
   * - 18, 19
     - RX_ID
     - context
   * - 20 to 23
     - PARAMETER
     - descriptor relative offset + 2112 f for frame f (modulo 2^32)

Multi-byte header fields are sent most significant byte first.

GCM
~~~

Every 128-bit block is big-endian (byte 0 is bits 127:120), and
multiplication in GF(2^128) follows the bit order of the GCM specification.

- The nonce is salt (4 bytes) followed by the IV (8 bytes). J0 is the nonce
  followed by 00000001h.
- Ciphertext block j (from 1) uses counter block nonce || (j + 1), a 32-bit
  big-endian count.
- The AAD is the 24-byte FC header followed by the SPI and the sequence number,
  32 bytes in two whole blocks (frame words 0 to 3).
- The length block is 64'd256 || 64'(8 C).
- S = GHASH_H(AAD0, AAD1, C1 ... Cnb, L) and the ICV is S xor E(K, J0).
- The round keys K0 to K14 and the key powers H, H^2, H^3, H^4 with
  H = E(K, 0^128) are computed by software and loaded through AHB.

The FC CRC-32 uses polynomial 04C11DB7h with initial value all ones over frame
bytes 0 to 55 + C, with bytes taken least significant bit first. The result is
complemented and appended least significant byte first, which is zlib's crc32
of those bytes stored little-endian.

Frames and errors
-----------------

A descriptor of N payload bytes is cut into F = max(1, ceil(N / 2112)) frames.
Frame f carries min(2112, N - 2112 f) bytes. Frame boundaries fall on beat
boundaries because 2112 = 264 x 8.

Each frame starts in the read-modify-write slot of frame_builder. The start
reads the exchange context, then the state of the association named in it.
When the association is enabled and not exhausted, the frame takes the
counter c as its IV, and c + 1 and SEQ_CNT + 1 are written back before the
slot is released. Otherwise the frame is dropped. Its payload is consumed and
discarded, nothing reaches frm_*, the dropped-frame count increments, and
neither the counter nor SEQ_CNT changes.

The byte count governs. The tlast bit ends the descriptor's payload, not a
frame.

- Early tlast (on beat b < B, where B = max(1, ceil(N / 8))). The remaining
  bytes are taken as zeros and no further beat is consumed for the
  descriptor. The frame that contains beat b and every later frame of the
  descriptor are built and then discarded from the FIFO. They have used
  their IVs and SEQ_CNT values.
- Late tlast (no tlast on beat B). Beats are consumed and dropped up to and
  including the one with tlast, and the descriptor's last frame is
  discarded. Earlier frames of the descriptor have already been released.
- In both cases the tlast error count increments once per descriptor. The
  tkeep of the last beat is not checked.

A frame whose sequence number c[31:0] is FFFFFFFFh is sent normally. Its
write-back then marks the association exhausted and disabled, in the same
cycle as the counter, so the next frame start already sees it. The write-back
also sets bit 136 of the state, which a core reset does not clear. A frame
start that reads the bit is dropped and sets the flags as the wrap did, so an
exhausted association drops every further frame until a STATE_WRITE of its
counter, across any number of core resets.

A frame is in flight from its start until its CRC word is written or it is
discarded. A dropped frame is never in flight. An association is idle when
none of its frames is in flight.

Protocol models
---------------

The command handshake and the read-modify-write slot are checked with two
Murphi models, run by the rumur model checker. ``make model`` runs both,
each at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Model
     - Size
     - States
     - Run time
   * - handshake
     - two CMD writes, both resets at any time, hclk period of 4 or 5 core
       cycles in any mix and from any phase
     - 19,684,424
     - 94 s on 4 threads
   * - rmw_pipeline
     - one association, two exchanges, two frames in flight, two key
       generations, sequence numbers 0 to 2 with one wrap, core reset at any
       time
     - 1,318,654
     - 62 s on 3 threads

Command handshake
~~~~~~~~~~~~~~~~~

Commands cross from hclk to core_clk over a link that both sides must hold
up. Each side has a link flag (ahb_up, core_up), and the two sides share a
request toggle and an acknowledge toggle. Each of these four signals reaches
the other clock through a two-flop synchronizer.

- The core offers its link when it is out of reset, sees the AHB side down,
  has no command in progress, and has stayed so for 16 core_clk cycles. This
  is long enough for the AHB side to see every drop.
- After an hresetn the AHB side raises its flag again only once it has seen
  the core drop and renew its offer.
- A CMD write starts only while both flags are up. It flips the request
  toggle. The core captures the command word and DATA, starts the command
  three cycles later if the link is still up, and flips the acknowledge
  toggle when the command is done.
- The AHB side ends the write when the acknowledge matches the request, with
  OKAY, or with ERROR and RESULT 0x11 if the core refused the command. If
  the core's flag drops first, the write ends with ERROR and RESULT 0x21.
- The request is cleared only when the AHB side sees the core's flag low,
  and the acknowledge only when the core sees the AHB flag low. A reset of
  one side alone therefore never makes the toggles differ, and no command is
  replayed.
- hrst lags the hresetn pin by its synchronizer. A transfer that the master
  starts in the first cycles after hresetn rises, while hrst is still high,
  is answered ERROR and has no effect.

The model takes one step per core_clk cycle. Every synchronizer takes two or
three edges of its clock, both resets are asserted at any time for at least
their minimum lengths, flops without a reset of their own domain start at any
value, the core answers after any delay while resets may still come and
within four cycles once they have stopped, and the bus master may start a
transfer at any hclk edge once hresetn is high. It checks that no command is
executed twice or after its 0x21 answer, that OKAY and a core refusal each
follow exactly one execution, that nothing is executed in core reset, and
that no message reaches a state that does not expect it. Once the resets
stop, the link is back within 40 core_clk cycles of the later release and
every CMD write ends within 44 core_clk cycles. The block's core answers
within 13 core_clk cycles of cmd_valid: at most one frame start (five
cycles) is ahead of the command in the slot, and the longest command,
HPOW_WRITE or HPOW_READ, waits up to two cycles for the u_hpow port. A
stalled link holds neither the slot nor the key and power ports. Counted
from the RTL with two or three edges for each crossing, a CMD write with the
link up therefore also ends within 44 core_clk cycles, 11 hclk cycles from
its address phase (10 wait states), with frames running or the link
stalled. It leaves out DATA and RESULT
accesses, command decode and test mode. With three CMD writes the state space
passes 69 million states, beyond the five-minute budget.

The first version of the RTL let a CMD write in the first hclk cycles after
hresetn rose end with OKAY without reaching the core. The model found it,
and the slave now answers such a transfer with ERROR. Variants of the model
confirm that the acknowledge cleared by the core reset alone, the request
cleared by hrst alone, or a quiet time of five cycles each break the
protocol.

Read-modify-write slot
~~~~~~~~~~~~~~~~~~~~~~

The pipeline model steps frame_builder one core cycle per rule. AHB commands,
descriptors and frame completions arrive in any cycle, and either a waiting
command or a waiting frame start may take the free slot. It checks that no
(key, IV) pair is used twice, that frames of one exchange leave in start order
with consecutive SEQ_CNT values, that no AHB update or write-back is lost,
that a frame's keys do not change while it is in flight, and that every
descriptor, command and frame ends. A core reset may come in any cycle; it
clears the flags and everything in progress and keeps the state RAM. With a
ghost bit for a frame sent since the last counter or key write, the model
checks that an association's sequence number never returns to 0 under one key
without a counter write. With release 1.1's rule (no exhausted bit in the
state), which ``make model`` runs as a variant that must fail, rumur finds a
20-step trace: the wrap, a core reset, an enable, and a frame at sequence
number 0 under the same key. The model leaves out the payload, HPOW_WRITE,
command reads and fairness of the arbitration.

The models found the following, and the decisions are as listed.

- A CMD write answered ERROR because of a core reset may have been executed
  just before the reset. Every command writes absolute values, so software
  repeats it. A CMD write cut by hresetn is executed once or not at all.
- The slot must stay exclusive until the write-back. With the next frame's
  context read in the write-back cycle, back-to-back frames of one exchange
  carry the same SEQ_CNT.
- KEY_WRITE must be refused while a frame of the association is in flight.
  A disabled association can still have frames in flight, and their keys
  would change mid-frame. The in-flight refusal of STATE_WRITE is not needed
  for these checks, because frames capture the state at their start, and we
  keep it for the salt and SPI.
- Under one key, software must move a counter only forward, past every IV
  already sent. A counter written back to an unused value below a used one
  reuses IVs as it counts up.
- The slot arbitration is free as far as the checks go. A waiting command
  must not wait behind more than one frame start, so the slot serves requests
  in order of arrival.
- A core reset clears the exhausted flags while u_astate keeps the counter.
  Up to release 1.1 an association exhausted before the reset could be
  enabled again after it and restarted at sequence number 0 under the same
  key, which IP Encapsulating Security Payload (RFC 4303), section 3.3.3,
  forbids. The state's bit 136 now keeps exhaustion through the reset, and
  the rmw_pipeline model checks that a sequence number never returns to 0
  under one key without a counter write.

Each counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Counterexample
     - Decision
     - Covered by
   * - A plain pair of toggles, each cleared by its own side's reset. After
       an hresetn the cleared request reaches the core before the reset does,
       and the command runs twice. The core reset is the mirror case, with an
       OKAY for a command never run.
     - Link flags. Each toggle is cleared only when the other side's flag is
       seen low.
     - +test=reset_sweep, +test=ahb_reset, +test=core_reset
   * - A CMD write in the first hclk cycles after hresetn rises is answered
       OKAY and never reaches the core.
     - A transfer taken while hrst is high is answered ERROR.
     - +test=ahb_reset
   * - Core reset right after execution. The command is answered ERROR but
       has run.
     - Allowed. Software repeats the command.
     - +test=reset_sweep
   * - Write-back overlapping the next frame's context read. Back-to-back
       frames of one exchange carry the same SEQ_CNT.
     - Exclusive slot.
     - +test=workload, +test=lengths
   * - KEY_WRITE on a disabled association with a frame in flight. The frame's
       keys change.
     - In-flight refusal.
     - +test=ahb_traffic
   * - Counter written below an IV already sent under the same key.
     - Software rule.
     - no testbench case
   * - Core reset after exhaustion. The association is enabled again and
       restarts at sequence number 0 under the same key.
     - Enforced by the block from release 1.2: bit 136 of the state keeps
       exhaustion, and the first frame start after the enable is dropped.
       This is the one RTL change after the RTL freeze, made as a functional
       ECO on release 1.1's layout.
     - rmw_pipeline model with core reset, +test=exhaust_reset (an extra
       bench run, read by the coverage and mutant checks), which fails on
       release 1.1's RTL

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - 1.0 ns
     - 30 ps, 8 ps
     - datapath, tables, FIFO, rxdma_pipe
   * - hclk
     - 4.0 ns
     - 120 ps, 8 ps
     - ahb_slave and the AHB side of cfg_bridge

The clocks are asynchronous. In shift mode both run at 10 ns from their own
ports with scan_en and test_mode at 1. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV.

core_rst_n and hresetn are asynchronous and active low. Each pin enters only
its own domain's two-flop synchronizer and acts as a synchronous reset, two
or three edges of its own clock after the pin, because no ASAP7 scan flop has
an asynchronous reset. Neither reset is synchronized into the other domain:
the other side learns of it through the link flag (core_up or ahb_up), as
the Command handshake section describes. test_mode lets the pins drive the
resets directly.

- Core reset: desc_ready, pay_tready and frm_valid are 0, frames and queued
  work are lost, the FIFO is emptied, the flags enabled and exhausted and the
  error counts are cleared. SRAM contents are kept. rxdma_* is unaffected.
- hresetn: DATA is cleared, a transfer in progress is dropped and
  ahb_hreadyout is 1.
- Each side of the command handshake is held clear by its own reset, and by
  the other side's link flag, which drops in that side's reset: the request
  is cleared while the AHB side sees core_up low, the acknowledge while the
  core sees ahb_up low. An access to CMD during a core reset,
  or while the handshake is still being cleared after either reset, gets
  ERROR.

Each reset must last at least 16 core_clk cycles and 4 hclk cycles with both
clocks running. The longest clearing path is that of a core reset: two core
cycles to the synchronized reset and one to drop core_up, two hclk cycles for
the dropped flag to reach the AHB side, one hclk cycle to clear the request
and two core cycles for the cleared request to reach the core, 5 ns + 12 ns
= 17 ns in all. The core resumes two core cycles after the pin is released,
at 18 ns at the earliest, and offers its link only after 16 more quiet
cycles. The hresetn path (two hclk cycles to the synchronized reset, one
hclk cycle to drop ahb_up, two core cycles for the core to see it) is 14 ns.

Floorplan
---------

The outline comes from the first synthesis of the full RTL. The floorplan
script computes it from the synthesized netlist, counting every flop at the
size of its scan twin (SDFHx1), because the flops are swapped right after the
floorplan. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Macro
     - Instances
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - u_key0 to u_key3, u_hpow, u_xctx
     - 16.72 x 84.0
     - 6 x 1,404 = 8,427
   * - fakeram7_64x256
     - u_astate
     - 33.25 x 46.8
     - 1,556
   * - fakeregfile_128x64
     - u_bank0 to u_bank5 (tx_fifo)
     - 8.36 x 33.6
     - 6 x 281 = 1,685
   * - Total
     - 13
     -
     - 11,668

The outline follows the synthesized netlist until RTL freeze. The synthesis
of run 4 gave 55,983 cells and 8,068 um2 of standard cells with scan flops.
At 46% utilization the core needs (8,068 + 11,668) / 0.46 = 42,905 um2, which
is 263.1 x 164.2 um at 1.6:1. With four rows (1.08 um) between die and core
the die is 265.2 x 166.3 um. The placed block of run 4 uses 46.0% of its
core, with 56,662 placed cells.

Macros stand in R0, R180, MX or MY only, never rotated by 90 degrees. Every
256 x 128 macro is 84 um tall with its pins on a long vertical edge (west in
R0, east in MY), so two of them never share an x range in a 164 um core.
Coordinates are of the lower left corner in the die, in um, from run 4.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Macro
     - At
     - Orient.
     - Reason
   * - u_xctx
     - 1.1, 81.2
     - MY
     - North-west corner, pins east into frame_builder
   * - u_astate
     - 37.8, 118.4
     - R0
     - Beside u_xctx, pins west into frame_builder, which sits between the two
       pin channels
   * - u_key0, u_key1
     - 32.6 and 65.3, 1.1
     - MY
     - South edge west of the bus band, pins east into round units 0 and 1
   * - u_hpow
     - 127.0, 81.2
     - MY
     - North edge just east of the band, pins east into GHASH
   * - u_key2, u_key3
     - 153.7 and 186.4, 1.1
     - R0
     - South edge east of the band, pins west into round units 2 and 3
   * - u_bank0 to u_bank2
     - 255.8, 32.8 to 100.0
     - R0
     - Outer FIFO column flush with the east edge, beside frm_*
   * - u_bank3 to u_bank5
     - 237.4, 32.8 to 100.0
     - R0
     - Inner FIFO column, behind its own 10 um pin channel

Every pin edge keeps a 10 um channel, room for about five hold buffers per
pin, and every macro a 2 um halo. Row pieces shorter than 14 um beside a
macro are removed, since they would get no tap.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - desc_*, pay_*
     - 141
     - M4, four tracks apart
   * - East
     - frm_*
     - 67
     - M4, beside the FIFO
   * - North
     - rxdma_out_* (257) in the bus band, ahb_* (90), clocks and resets
       (4), scan_* and test_mode (34) beside it
     - 385
     - M5
   * - South
     - rxdma_in_*
     - 257
     - M5, in the bus band

The bus band is x = 100 to 125 um on both edges. At two M5 tracks per pin,
257 pins need 257 x 2 x 0.048 = 24.7 um. Stage 1 of rxdma_pipe sits in a
region at the south end of the band and stage 2 at the north end. The band
between them has no rows, so nothing else is placed there and the bus runs
straight through on M5 and M7.

The 257 nets between the stages are about 160 um long. Each is driven by an
INVx6 placed with stage 1 (regions.tcl sizes them at the floorplan), and no
repeater stands between the stages. At SS a 160 um run on M4 and M5 is about
3 kohm and 28 fF. Since the wire dominates, slew grows with the square of the
length, so the length an INVx6 can drive within the 320 ps limit is
L x sqrt(320 / slew) for a net of length L and slew slew. Run 12's global
route gave a worst slew of 244 ps (183 um), but run 13's extracted wires gave
376 ps on the worst net at SS, which puts that length at 148 um, and 5 of the 257 nets missed the
limit. Those nets were routed mostly on M3: the worst ran 149 um on M3 and
its INVx6's own output slew was 69 ps, so the wire, not the driver, made
the slew. M3 is 0.654 ohm/sq at 18 nm (36 ohm/um), M5 0.463 ohm/sq at 24 nm
(19 ohm/um); run 13's nets of the same length on M5 stayed within the limit.
The vertical runs of the bus therefore move from M3 to M5 in the global
route's guides, and its horizontal runs from M2 to M4 with them, so that
each run stays next to the layer of the one it meets (a run left on M2
beside one moved to M5 is not connected to it, which stopped run 15's first
detailed route with DRT-0218). flow/post_global_route.tcl stops if any bus
run longer than one routing cell stays on M2 or M3. Halving the resistance puts the 148 um
reach of an INVx6 at about 148 x sqrt(2) = 209 um, beyond the longest net
(about 165 um). A repeater in the band is not built. The
stage-to-stage path is a flop, an inverter and the wire, well inside the
1.0 ns period at SS, and it is long enough to need no hold buffer at FF.

The global-route stage repairs slew once, on its first routes, and then
repairs timing, recovers power and routes the changed nets again. Run 15 left
15 nets over the slew limit on that stage's own final routes (the worst a
BUFx3 driving 25 loads 60 um away, 0.545 ns on the global routes and 0.532 ns
at sign-off), and a second repair on its final routes buffered all 15, so the
flow repairs slew once more there, before the guides are rewritten.

Routed wires still differ from the global route's estimate. Run 17's
sign-off had 23 pins over 0.32 ns at SS that the stage's repair had passed:
the stage-1 scan-enable net inside its region (a BUFx5 LVT driving 47
SE pins, 0.335 ns), 5 bus nets behind INVx6 RVT drivers (up to 0.327 ns) and an
AO21x1 driving a 65 um net (0.328 ns). The ECO round extracts the routed block
(its slews equal sign-off's to 0.01 ps on those pins) and steps up the driver
of every pin over 305 ps, 15 ps under the limit: first the same cell in LVT,
which keeps its layout and its wires, then larger LVT sizes, until the pin is
under 305 ps on those parasitics. On run 17's routed block that stepped 22
drivers (18 bus inverters: 9 to INVx6, 6 to INVx8 and 3 to INVx11 LVT; the scan-enable
BUFx5 to BUFx8 LVT; two AO21x1 to LVT; one BUFx2 to BUFx3), all under 305 ps.

The data flow sets the rest. The round units run along the south edge beside
their key RAMs, frame_builder and the payload intake sit in the north-west,
and GHASH, the keystream XOR, frame_merge, the CRC and the FIFO write port sit
together in the east half, which keeps the tag path short. The payload
crosses the band once, between payload_pack and GHASH.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 vertical and M6 horizontal straps, narrow M7 straps
between the reserved tracks, M8 horizontal and M9 vertical straps. The M9
straps are the block's power pins, and M8 and M9 carry nothing else. Static
IR drop must be at most 2% per rail, with 3 mW per 256x128 macro and 2 mW per
other macro.

Run 13's grid (M8 and M9 pairs every 21.6 um, an M7 pair every 5.12 um, the
core's M5 straps alone over the macros) dropped 6.40% on VDD and 5.58% on
VSS, all of it at the FIFO banks on the east edge: the standard cells stayed
under 9 mV, the west bank column reached 30 mV and the east one 45 mV, beyond
the last M9 strap (x = 248 um) and with one M5 strap per net over each 8.4 um
bank. The grid was chosen by re-running sign-off's drop analysis on run 13's
final block with only the supply wiring redrawn (same instance powers, layer
resistances and M9 sources), one change at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Run 13 (as built)
     - 6.40%
     - 5.58%
   * - M8 and M9 pairs every 10.8 um
     - 2.55%
     -
   * - and M5 pairs every 1.08 um over the macros
     - 1.46%
     - 2.71%
   * - and an M7 pair every 2.56 um
     - 1.06%
     - 1.80%
   * - and an M7 pair every 1.28 um (built)
     - 0.80%
     - 1.10%

M8 and M9 carry no signals, so denser pairs cost nothing; over the east
column they put an M9 pair above the banks. The thin M7 straps (32 nm,
12.5 ohm/um) were the narrowest part of the path to M6: one pair in every
fourth group of five tracks leaves 14 of each 20 M7 tracks to signals, and
run 13's global route used 4.3% of M7. Each macro gets M5 pairs every
1.08 um over its M4 supply bars in a macro grid. The figures are estimates
on run 13's placement and power; run 15 built this grid and sign-off read
1.10% (7.7 mV). Its top VSS M8 strap crossed the core's top edge, where
pdngen ends the M7 straps, and its V7 cuts lacked M7 end enclosure
(V7.M7.EN.1); the M8 pairs therefore start 3.2 um from the core's edge, which
keeps every pair inside the M7 straps' extent (pdngen on run 15's floorplan;
not yet through sign-off).

Clock tree
~~~~~~~~~~

core_clk enters on the north edge beside the bus band and is buffered to a
root at the die centre. SRAM clock pins hang on the register tree, and skew
over all sinks, macros included, must stay within 80 ps. hclk drives only the
AHB logic in the north-west.

The tree builder puts SRAM clock pins on one tree with the clock gates, apart
from the flops. The flow therefore takes the 19 SRAM clock pins off core_clk before
the tree is built and connect each one to the nearest leaf net of the ungated
register tree afterwards. Clock wires are estimated with M5's resistance
(19 ohm/um), between the trunk's M6 and M7 and the leaves' lower layers,
where the platform's default assumes 51 ohm/um.

The tree builder draws each tree as an H-tree over its sinks, and a tap that
lands on a key RAM is moved to the nearest free site, up to 60 um from the
flops it drives. After the tree is built the flow moves every buffer and inverter of
the trees to the median of its loads, leaves first, and removes the dummy
loads. Leaf wires then stay within a cluster, and the distance moves to the
upper nets, which route on M6 and M7.

A sink that placement left far from the rest of its leaf (run 13: a load
flop of AES round unit 0 97 um from its leaf buffer, entry-queue and GHASH
flops about 50 um away) had 61 to 130 ps of clock slew at TT against the
60 ps limit, and came late. Sinks more than 30 um from their leaf driver are
therefore grouped (within 20 um of each other), and each group gets a BUFx4
of its own at its median, a twin of its buffer driver fed from that
driver's input (fed from the driver's output, as first built, the groups
came a buffer and a long wire late: leaf means up to 499 ps at SS before
balancing, against 442 ps); the balance step below then tunes it like any
leaf driver. Leaf buffers whose sinks all lie in an rxdma
stage region join that region's group, so that legalization keeps them
beside their sinks instead of pushing them out of the region.

The ladder's slowest rung (BUFx4 RVT) still left leaves about 90 ps before
the latest (run 13: leaf means 291 to 392 ps at SS after balancing). A leaf
driver that stays more than 12 ps early on the slowest rung therefore gets a
BUFx4 in front of it, beside it, and the ladder runs again, up to three
rounds. On run 13's placement this added 261 stages in the first round and
took the estimated skew over all sinks from 134.9 to 93.7 ps at SS and from
89.1 to 76.7 ps at FF (scripts/check_skew.tcl with FC_ESTIMATE=1, which
estimates the wires from placement, on the tree database); moving the upper buffers that lie far from their loads as well
raised it to 169.9 ps, and that was dropped. On run 15's own placement the
estimate at the tree read 116.3 ps at SS, and the extracted block 149.3 ps
(run 13: 133.8 ps), so the stages tuned on estimated wires did not hold up
after routing, while the clock-pin slew and the port-register misses fell
(runs/run_15_grid_bus_clock.rst).

Clock leaf nets route on M4 and M5. Run 13 routed them on M2 (4.4 mm) and M3
(4.2 mm), at 46 and 36 ohm/um, while the tree was balanced with M5's
19 ohm/um, and the rxdma stage-1 flops, port registers, came up to 65 ps
after the registers' mean at SS once extracted. flow/post_global_route.tcl
moves every leaf run from M2 to M4 and from M3 to M5 in the global route's
guides, pins keeping their via stacks, and stops if any run longer than one
routing cell stays on M2 or M3.

The builder balances each gated tree on its own and against the free tree
only coarsely. Leaves are clustered at 16 sinks within 20 um, with level
balancing across the gates. Once the SRAM twins are in place, every leaf
driver steps along a ladder of buffers, from BUFx16f in SLVT down to BUFx4 in
RVT, towards the median of the leaves' mean arrivals at SS, one rung a pass,
as long as its clock pins' slew at SS stays within 65 ps. A driver that would
step back the way it came keeps its rung.

The global router keeps its clock layer range only for nets without a
register clock pin, so a net into a clock gate routes on any layer, and the
range is only a cost where it applies. After global routing the flow therefore
rewrites the guides of every non-leaf core_clk net. A run on M2 or M4 moves to
M6, a run on M3 or M5 moves to M7, and each pin keeps a via stack in its own
routing cell. The flow stops if a trunk guide below M6 remains.

The global router runs with the signal range set to M2 to M5. With signals
on M2 to M7 (28% of M6 used at run 15's global route), the trunk nets, whose
only horizontal layer is M6, were routed round them: their wire came to 1.36
times their pins' half-perimeter in all and up to 3.1 times on single nets.
Run 15's net into the GHASH operand gate and a frame-merge gate had 171 um of
wire for 60 um of half-perimeter, and that gate's flops came 73 ps later at
sign-off than at the tree's estimate; it was the largest part of the gap
between the estimated skew (116.3 ps) and the extracted one (149.3 ps). On
one tree database, the trunk guides came to 1.22 times their half-perimeter
with the signal range at M2 to M5 against 1.48 with M2 to M7, with no
overflow either way, and the global route took 1:21 instead of 4:31. The
router still lays some signal guides on M6 and M7 (run 17: 94 mm on M6 and
6 mm on M7, against 109 and 10 mm in run 15), and the detailed router,
which reads the range from the database, stopped on the first of them
(DRT-0155), so it gets M2 to M7 back for signals before it starts.

The rule is not met by these means (run 19: 68 of 354 trunk nets off M6 and
M7 beyond pin access). The detailed router takes the guides as a preference
and has no layer bound for a single net: it steps M6 tracks on M5, and where
a trunk guide lies under the M6 supply pair (0.672 um tall every 5.4 um,
against routing cells of 0.57 um) it leaves the guide for M4. The lift above
does not look at the straps. The next attempt routes the trunk first and
holds it (below), as a flow stage since run 21.

Trunk route
~~~~~~~~~~~

Rule 2 is to hold by construction: the trunk is routed before every other
signal net, on M6 and M7 alone outside small windows round its pins, and its
wires are held through the main and the ECO round's detailed routes. The
netlist, placement and tree stay as they are up to global routing. The trunk
stage (flow/trunk.sh, ``make trunk``) stands between global and detailed
routing:

- The trunk is the set of non-leaf core_clk nets as check_rules.tcl finds
  them: traced from core_clk through every cell with a combinational arc from
  the loaded pin to a loaded output. The stage takes the list from the check
  itself (FC_TRUNK_LIST), on the global-routed block; on run 19's blocks the
  tracing gives the same 354 nets after global routing as on the final block,
  since the later steps add no clock cell.
- Every trunk guide on M6 is widened by one routing cell above and below, and
  every one on M7 by one cell left and right, so that a guide under the M6
  supply pair has a free row beside it.
- M2 to M5 are obstructed over the die during the trunk route, except in a
  window round each trunk pin: 0.4 um on M2 and M3, 0.8 um along and 0.15 um
  across on M4, and on M5 a single track, 0.8 um beyond the pin up and down.
  That track is the M5 track nearest the pin's centre, within 0.6 um, whose
  wire keeps 0.1 um from every M5 supply strap and which no other pin's
  column of overlapping height holds within two tracks; the window is 80 nm
  wide, so a wire on the next track would overlap the obstruction. Every
  window lies within pin access (the via stack plus 2.0 um along the wire). A
  track step outside a window can then only be made on M7, and one on M5 only
  on the pin's own column, where the pin's via stack joins it. Run 20's trials
  with M5 windows 0.5 um across left 26, 11 and 6 nets after one, two and
  three passes, nearly all with M6 track steps made on a neighbouring M5
  track of a window; with 0.3 um the route could not clear the M5 supply
  pairs beside some pins.
- The detailed router routes the trunk alone, in a session of its own on a
  copy of the global-routed block from which every other signal net and every
  cell more than 0.5 um from a window is removed. The wires are then written
  into the full block through the database's wire encoder with the wire type
  FIXED, and check_rules.tcl measures rule 2 on that block.
- A net that still leaves M6 and M7 beyond pin access (a step inside another
  trunk net's window, or a piece of its own column that its via stack does
  not join) is routed again in a further pass: every other pin window that
  its offending segment lies in is obstructed, or, in its own window only,
  the segment itself outside its pin's M4 window. The passing nets are held
  as FIXED wires, and only those within 5 um of a rerouted net's guides stay
  in the copy. The obstructions add up from pass to pass, so that a net
  cannot go back to a window that an earlier pass closed to it (run 21's
  first try of the stage: a net stepped through one window in the first
  pass, through another in the second, and with only the second closed would
  have been free to go back to the first). Up to four passes, each of at most
  20 router iterations
  (before the near-marker passes, below). The first pass must be clean or
  the stage stops; a later pass that is not clean is set aside and the block
  of the pass before it goes on. The stage then writes its block whatever
  rule 2 reads, and sign-off's rule check judges it.
- The stage keeps the global router's block as 5_1_grt_plain.odb and writes
  the block with the trunk as 5_1_grt.odb, which the detailed route reads.
  It is redone when the global-routed block or one of its scripts changes in
  content (5_1_trunk.done holds the checksums).
- The router takes a net whose wire is FIXED as fixed: it keeps the wire,
  rips it up in no pass and writes it back unchanged, so the main route and
  the ECO round's route go round the trunk. Special wires were not chosen,
  since extraction and LVS would no longer see them as the net's own wire,
  and restoring wires after the route would leave the other nets routed
  through the trunk's tracks. FIXED wires are ordinary wires of a signal net
  for extraction and the sign-off's checks.
- flow/trunk_compare.py compares every trunk wire, shape by shape, against
  the trunk stage's block after the main route, after the ECO round and on
  the final block, and stops the flow on any change (``trunk-held-*``; its
  bad input moves one M6 end by one track). The router's near-marker passes
  (iteration 23 and on) rip up nets near a marker without checking whether
  they are fixed, so a route log that reaches them also stops the flow.
- The ECO round clears the wires of every net whose cell it moves or resizes.
  It changes trunk buffers only in flavour, in place, and a round that would
  clear a trunk net's wire, or a retry that lists one, fails instead; the
  round's split-wire clearing leaves trunk nets as they are. A swap in
  flavour is made before the round's incremental global route starts: that
  router marks every net of a cell swapped while it runs as changed, and the
  net loses its wire (run 22's first round: 26 clock buffers swapped for
  skew, 36 trunk nets without their wires, 34 of them routed again
  differently). The round stops if a trunk net has no wire before or after
  its global route.
- Rule 2's measure joins a via that lands inside a segment to that segment.
  Up to release 1.0 the check joined wire only at segment ends, so a track
  step that passes over a pin's via stack counted as a dip although the
  stack joins it; on run 19's final block that was 7 of the 68 nets it
  reported (61 with the join).

Scratch trials on run 19's global-routed block (runs/run_20_trunk_trials.rst)
judged the method before it went into the flow: the trunk route alone, its
transfer into the full block, and the main detailed route around it.

The builder drives the levels above the leaves with BUFx8 and BUFx12 whatever
their load, and the ladder can only slow a leaf down or bring it to BUFx16f.
Run 15's AES round units 0 and 1 had level-1 BUFx8 buffers with 11 to 16
loads (35 to 57 fF, 72 to 100 ps of slew at SS), and their leaves came 40 to
60 ps after the median on the fastest rung. Before the leaves are balanced,
every buffer above them therefore steps up its own ladder (BUFx4 to BUFx16f
in LVT, then BUFx16f in SLVT) until its loads' slew at SS is within 50 ps.
After the delay-stage rounds, a leaf still later than the target by more
than the tolerance steps towards the fast end without the ladder's
no-return rule; on the fastest rung its delay stage, if it has one, steps up
a ladder of stronger buffers and is removed at the top of it. A net that
drives buffers as well as sinks counts all its sinks as far, so every tree
net drives buffers only or sinks only; and after balancing every driver of
register clock pins steps up until their slew at SS is within 65 ps (run 15:
one flop 27 um from a BUFx5 RVT on such a net had 95.4 ps at TT).

Trials of the tree step on run 15's placement (check_skew.tcl on the tree
database, FC_ESTIMATE=1; the last line with the global route's wires):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS
     - Skew FF
     - Hold buffers after the tree
   * - run 15's tree (fe41d24)
     - 116.3 ps
     - 91.2 ps
     - 2,329
   * - and chains by the mean, twins on mixed nets (02ae624)
     - 119.2 ps
     - 92.4 ps
     - 487
   * - and buffers above the leaves stepped up
     - 99.9 ps
     - 85.1 ps
     - 1,595
   * - and late leaves stepped up, stages removed
     - 107.9 ps
     - 75.1 ps
     - 285
   * - and stages stepped up before removal (e582bcc)
     - 78.2 ps
     - 61.2 ps
     - 242
   * - e582bcc after global routing (signal range M2 to M5), its wires
     - 79.7 ps
     - 53.2 ps
     - 71 more at global routing
   * - run 17's final block (e582bcc to global routing), extracted
     - 98.7 ps
     - 65.7 ps
     - 8 more in the ECO round

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

- Every fifth M7 track, counted from the first M7 track at the west edge,
  is blocked across the die before any routing, power included.
- Core clock nets from the root to the inputs of the last buffer level route
  on M6 and M7, apart from pin access. Such a net drives at least one buffer,
  inverter or clock gate whose output is loaded, so the tree builder's dummy
  loads (inverters with a floating output) do not make a leaf net non-leaf.
  Pin access is the via stack above a pin and the M1 to M5 wire within 2.0 um
  of a pin, measured along the wire. Any other wire of such a net on M1 to M5
  is a violation.
- Every cell with five or more signal pins (scan flops, AOI22 and larger)
  gets one site of padding on each side at every legalization.
  The detailed placer crashes on padded members of a region group, so the
  rxdma stage registers are left unpadded inside regions filled to half, and
  after the last legalization (at global routing, before the moved cells'
  nets are routed again) any cell within one site of such a register moves
  to the nearest gap, in its row or up to five rows away, inside its own
  region, that keeps a free site from every cell of five or more signal pins
  (run 15: 4 stage-1 flops beside leaf buffers that had joined their region).

The rules are measured on the routed block and must show zero violations.
SLVT cells are capped at 25% of standard cells (fill, tap and decap
excluded). LVT is the default and RVT is allowed.

DFT
---

Full scan on SDFH flops with 16 chains, 0 to 14 on core_clk and 15 on hclk,
so no chain mixes clocks. Synchronizer first stages are left out of the
chains. Clock gates are ICGx1 with SE on scan_en. Chains are stitched by
location after global placement, and scan_out is tied 0 in the RTL.

Once the tree is built, each chain keeps its flops but is ordered again. Flops
on one leaf net stay together, and the leaf nets follow each other from the
latest clock arrival at the fast corner to the earliest, in 10 ps steps, so a
shift hop between leaf nets launches no earlier than it captures. Hold repair
then has only the hops within a step to mend.

A chain's first flop (behind scan_in) and last flop (ahead of scan_out) are
port registers: sign-off holds their clock arrival within 50 ps of the
clock's mean arrival at the registers, and the port budgets count from that
mean. Ordered latest first, run 15's chains began on AES round unit 0's
latest leaves: 7 chain heads stood 62 to 79 ps after the mean at SS, and
scan_in missed hold by 13.7 ps at FF. Each chain therefore begins on the
leaf net whose arrival lies nearest its clock's mean and ends on the next
nearest, and keeps the latest-to-earliest order between them. The two hops
into and out of that order run upward by at most the spread above and below
the mean; they are inside the block, where hold repair sees them. On run 15's
placement the heads and tails of all 16 chains came within 3 ps of the mean
at the tree's estimate.

The rxdma stage-1 flops stayed the latest port registers after routing: run
17's sign-off read stage1_data[34] 53.7 ps after the mean at SS. Their leaf
buffers lie in the stage-1 region at the south edge, 70 um below the level-4
buffer that drives them (clkbuf_4_14__f, a BUFx8 LVT at mid-die), and the
routed net reached the farthest leaf with 104 ps of slew and 26 ps of wire
delay. The ECO round, on the extracted block and the flow's SDC read again
there, takes the leaf buffers above the port registers later than the mean
by 40 ps at SS late, and the buffers above them, and swaps them one at a
time, those above the most late registers first, to the SLVT flavour of the
same cell (same layout, so no clock wire moves) until the latest port
register is within 50 ps of the mean (sign-off's midway arrival reads about
7 ps less than this late one). On run 17's routed block two swaps
(clkbuf_4_14__f and clkbuf_leaf_181) took the latest from 61.1 to 48.7 ps,
and the input paths into those flops lost as much setup slack: 6.8 ps before
the round, -6.2 ps after the swaps, +9.7 ps after its setup repair (8 ps
margin) and hold repair (+5.7 ps). The tree itself still hangs the stage-1
leaves on a mid-die buffer; a level-4 buffer nearer the south edge for them
is not built.

The same round then trims the core-clock skew (the specification's 80 ps),
which run 17's block read at 98.7 ps at SS in scripts/check_skew.tcl: the
buffer above the latest sink goes to the next faster flavour, or the one above
the earliest to the next slower, whichever extreme lies farther from the mean,
one swap at a time while the spread shrinks, to 72 ps at SS late with the
SDC's derates (the round's figure read 107.1 ps where check_skew.tcl read
98.7). On run 17's routed block, after the port-register swaps, five swaps took
it from 94.6 to 78.9 ps (at the round's trial target of 80 ps): AES round unit
0's three earliest leaves and the buffer above them from SLVT to LVT, and one
stage buffer above the stage-1 flops from RVT to LVT; the latest port register
then stood 41.3 ps after the mean, and setup and hold repair left +9.7 and
+5.1 ps. In run 18 the round made 21 swaps, to 71.9 ps, and
scripts/check_skew.tcl read 68.5 ps at SS and 56.1 ps at FF on the final
block; sign-off read the port-register skew at 30.9 ps at SS.

Functional ECO
--------------

Release 1.2 changes the function after the RTL freeze, once: the exhausted bit
of the association state (design review, row 5). Its layout is release 1.1's
block with a patch, so that the top level keeps the abstract, the pins and
the clock tree it has. make builds it in these stages (flow/patch.sh), each
with a database of its own under build/flow/patch, and each redone when the
content of its inputs or scripts changes.

- Start. Release 1.1's block is rebuilt by its own make from the files of its
  release commit (07f2225), in build/start. Release 1.1 therefore stays
  buildable, and its final database is checked against run 22's.
- Synthesis. The new RTL goes through the flow's synthesis unchanged.
- Generic netlists. Both RTLs go through the same synthesis again, stopped
  before ABC (flow/patch_generic.tcl). ABC maps the whole design afresh, and
  the one change in frame_builder moved gates as far away as the AES units,
  so the mapped netlists cannot show what changed.
- Cones (flow/patch_cones.py). An endpoint (register, macro or clock-gate
  input, output port) has changed where its cone in the generic netlists
  differs. Cones are hashed by function: buffers pass through, and trees of
  one associative gate count their operands in any order. Cones that still
  differ in structure go to z3, and those proved equal are left alone. The
  changed endpoints' cones are then copied from the new mapped netlist down
  to the first nets that the old mapped netlist also has, which are taken
  from the start where their driver still stands under its synthesized name.
  The start's gates left driving nothing are removed. The same edits, with
  the same choices, are made on the start's synthesized netlist, which gives
  the patched block's synthesized netlist (build/flow/patch/patch_synth.v).
- Placement (flow/patch_place.tcl). Fillers are taken out and every start
  cell is LOCKED. Each new cell is seeded at the weighted mean of its nets'
  centres, a net weighing 1/(pins - 1) as in a quadratic placement with star
  nets, and nets of more than 30 pins pulling only a cell that has no other
  net; twenty passes settle cones whose cells feed each other. The new cells
  are then legalized by the detailed placer, with the flow's padding and one
  site more, as the ECO round's cells get. A plain mean of every pin on a
  cell's nets let one scan-enable or select net of 60 pins outweigh the
  register that a cone drives: run 24's patch nets came to 63.8 mm of
  half-perimeter, and the first pass of their detailed route left 16,197
  violations, crowded round the state RAM's outputs. With the weights they
  come to 15.8 mm, and the first pass leaves 3,505 (development route on run
  24's start, at 8 threads).
- Route (flow/patch_route.tcl). Only the nets whose pins the patch changed
  lose their wires, and the ECO round's detailed route (eco_route.tcl)
  routes them. Wires that release 1.1's route left in two pieces on a pin,
  on any gcell line, are cleared first, since a pass whose workers end on
  that line stops there with DRT-1231; a stop all the same leads to a retry
  (up to four attempts, each from the global route in a session of its
  own). The route ends before
  iteration 22, since from iteration 23 on the router rips up wires near a
  marker whatever their type; a route with violations left then fails. The
  trunk wires are then compared shape by shape with the trunk stage's.
- Timing (flow/patch_timing.tcl). The patched block is extracted and timed
  at both corners. A miss of setup, hold, slew or capacitance is repaired
  with the ECO round's margins (8 ps setup, 5 ps hold, slew 5% under its
  limit) and the flow's cells not to use, and the cells that the repair adds
  or resizes are placed and routed as above, with the same retries. The
  repair may size a start cell within its width; one sized to another width
  gets its master back, so that no start cell moves. The repair has no
  parasitics for the nets that it makes or splits, so it reads them as free:
  the stage runs up to three rounds, each from the extracted wires of the
  last, and ends at the first round that finds nothing to repair. The new
  loads of the patch hang on the synthesized nets of the start, ahead of the
  buffers that the start's placement put behind them; the first round's
  repair buffers those nets again (run 25: the core reset's AOI21x1 drove 54
  pins until it did). The start met every target with margin, so a miss here is the
  patch's.
- Finish. The patched block stands in for 5_route.odb, and the flow's last
  stage fills it, writes the final database and streams the GDS. The
  start's placed and global-routed databases and its trunk net list are
  linked where the project's checks read them.

Sign-off judges the result against the start with [frozen]: ports, pins and
their order, the outline, the clock tree and the place of every start cell
stay. The cells that the patch removed are listed in
signoff/fc_tx_crypt.frozen.toml, which make frozen-except writes from the
patch's list of changes. Equivalence (equiv) is proved between the final
netlist and the patched block's synthesized netlist, which the layout follows
gate for gate outside the patch; the rtl check proves the final netlist
against the new RTL. The new RTL's own synthesis is no reference for equiv:
ABC maps the whole design afresh, and against it run 25 left 532 registers
undecided, all outside the patch, the CRC registers of frame_merge first.

Verification
------------

The Python reference model produces the frames, counters, drops and error
counts of a case from the tables, keys, descriptors and beats. Its tests check
AES-256 against FIPS-197 (Appendix C.3), GCM against test cases 13 to 16 of
"The Galois/Counter Mode of Operation (GCM)" (Appendix B), the aggregated
GHASH schedule against plain GHASH, and the frame format. The self-checking
testbench is written from this plan and the interface document. Its sustained
run of back-to-back 2,112-byte descriptors reports frame_cycles and
tag_latency. Each model finding above has a testbench case, listed in the
design review.

The bench has twelve runs, all under six seconds of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - +test=workload
     - Back-to-back 2,112-byte frames over two associations and four
       exchanges. Prints frame_cycles and tag_latency, and fails above 544
       cycles a frame (136 GHASH products of four cycles) or 18 cycles.
   * - +test=lengths
     - Payloads of 0 to 31 bytes mod 16, 2,097 to 2,113, 4,241 and 5,000
       bytes, sustained and with gaps, over associations and exchanges one
       index bit apart, with the tag latency of every frame checked.
   * - +test=backpressure
     - Random frm_ready, a full FIFO, and discarded frames behind it.
   * - +test=ahb_traffic (two spacings)
     - Loading during traffic, the refusals while enabled or in flight, field
       writes, read-backs, AHB error cases.
   * - +test=tlast
     - Early and late tlast, then good frames.
   * - +test=exhaust
     - Counter exhaustion and dropped descriptors of a disabled association.
   * - +test=core_reset, +test=ahb_reset
     - Each reset alone in mid-traffic at its minimum length, the AES chain
       full, and the first access after reset.
   * - +test=reset_sweep
     - Core, AHB and both resets asserted in each cycle of a command
       transfer.
   * - +test=random (two seeds)
     - Random traffic, back-pressure and resets of either domain.

Every run compares each frame word by word with the bench's own AES-256-GCM
and CRC-32 reference, checks that no (key, IV) pair repeats, that frm_* holds
under back-pressure, that the ports are quiet in reset, and that rxdma_out
follows rxdma_in by exactly two cycles.

The mutation check passes with the default draw (28 of 30 over all modules,
20 of 20 in control logic, in CI at the commit of run 4). Draws 2 and 3 were also run: draw 3 passes
(28 of 30, 18 of 20), and draw 2 misses the first bar by one (25 of 30). The
survivors without a port-level test are listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no test at the ports catches it
   * - Pacing of a beat 257 beats from the end (payload_pack)
     - Beats 8 to 13 of a long frame are taken up to three cycles later and
       catch up. Rate and tag latency do not change, and the specification
       sets no cycle-exact pay_tready.
   * - Write clock of FIFO bank 1 inverted
     - The write moves half a cycle earlier. A read of the same word on the
       same edge would need all 768 words in use, which the write side never
       allows.
   * - Trailer byte 6 select (payload_pack)
     - The pad-length byte always lands at byte 2 mod 8 of a block, never 6.
   * - Reserved state bit stuck at 1
     - No command writes reserved bits, and mutant runs start the RAM at all
       ones. The bench catches it from a zero start.
   * - In-flight tracker terms (full flag, one entry early)
     - They only delay a frame start until a frame completes, which the
       ports cannot tell from a slower datapath.
   * - Keystream look-ahead threshold
     - Delays one beat by a cycle. Rate and latency do not change.
   * - Frame start against command order inverted
     - Swaps a frame start and a command that arrive within a few cycles;
       the clock crossing makes their true order unknowable at the ports.
   * - Reset value of an AES unit's phase_ahead (default draw, after the
       timing fixes)
     - The wrong value lives only while reset is high. The unit's load and
       slot flops follow the chain's phase from the first cycle after reset,
       and no block reaches unit 3 within 24 cycles of it.
   * - Lost reset of state_valid (AES unit)
     - middle_valid is still reset and clears state_valid within any legal
       reset.
   * - One GHASH coefficient flipped
     - A constant flip cancels over the four digit steps of a product.
   * - Quiet count reset value (cfg_bridge)
     - The link returns two cycles sooner, still within the 40-cycle bound.
