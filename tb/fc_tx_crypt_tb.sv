`timescale 1ns/1ps

module fc_tx_crypt_tb;

  import aes_gcm_ref_pkg::*;
  import fc_frame_pkg::*;

  // COMMANDS AND REGISTERS
  localparam bit [3:0] OP_KEY_WRITE   = 4'd1;
  localparam bit [3:0] OP_HPOW_WRITE  = 4'd2;
  localparam bit [3:0] OP_HPOW_READ   = 4'd3;
  localparam bit [3:0] OP_STATE_WRITE = 4'd4;
  localparam bit [3:0] OP_STATE_READ  = 4'd5;
  localparam bit [3:0] OP_CTX_WRITE   = 4'd6;
  localparam bit [3:0] OP_CTX_READ    = 4'd7;
  localparam bit [3:0] OP_ASSOC_CTRL  = 4'd8;
  localparam bit [3:0] OP_STATUS_READ = 4'd9;

  localparam bit [15:0] ADDR_CMD    = 16'h0020;
  localparam bit [15:0] ADDR_RESULT = 16'h0024;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int DROPPED = 2;
  localparam int TIMEOUT = 3;

  localparam int BEATS_PER_FRAME = 264;
  localparam int LATENCY_LIMIT   = 18;
  localparam int CYCLES_LIMIT    = 560;
  localparam int GHASH_CYCLES    = 4;     // cycles per GHASH product

  localparam int TLAST_GOOD  = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_LATE  = 2;

  // Inputs driven from procedures change this long after a clock edge, never at it
  localparam real DRIVE_SKEW = 0.1;

  localparam int REASON_RULE  = 1;       // RESULT reason: refused by the core
  localparam int REASON_RESET = 2;       // RESULT reason: core in reset or handshake clearing

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB  = 1;
  localparam int RESET_BOTH = 2;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [63:0]  pay_tdata;
  logic [7:0]   pay_tkeep;
  logic         pay_tlast;
  logic         frm_valid;
  logic         frm_ready;
  logic [63:0]  frm_data;
  logic         frm_last;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic         ahb_hwrite;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [255:0] rxdma_in_data;
  logic         rxdma_in_valid;
  logic [255:0] rxdma_out_data;
  logic         rxdma_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // The block is the only slave on its AHB segment
  assign ahb_hready = ahb_hreadyout;

  fc_tx_crypt dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .pay_tvalid      (pay_tvalid),
    .pay_tready      (pay_tready),
    .pay_tdata       (pay_tdata),
    .pay_tkeep       (pay_tkeep),
    .pay_tlast       (pay_tlast),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_data        (frm_data),
    .frm_last        (frm_last),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .rxdma_in_data   (rxdma_in_data),
    .rxdma_in_valid  (rxdma_in_valid),
    .rxdma_out_data  (rxdma_out_data),
    .rxdma_out_valid (rxdma_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  typedef class bench;

  // RUN SETTINGS
  string     test_name;
  int        seed;
  real       core_period;
  realtime   watchdog_limit;
  int        failures;
  bit        trace;
  bit        trace_ahb;
  bit        finishing;

  // Own generator, so that a run repeats exactly whatever the simulator does with $urandom
  bit [63:0] rng_state;

  // FAILURES AND WATCHDOG
  always @(posedge core_clk)
    if (failures >= 8 && !finishing)
      bench::finish_run();

  initial begin
    watchdog_limit = 100000.0;
    #1;
    while ($realtime < watchdog_limit)
      #1000;
    bench::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_limit));
    bench::finish_run();
  end

  // CLOCKS
  initial begin
    string text;
    core_period = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk runs at 4.0 ns with an offset that never lines up with core_clk edges
  initial begin
    hclk = 1'b0;
    #0.613;
    forever #2.0 hclk = ~hclk;
  end

  longint cycle;
  longint hcycle;

  initial begin
    cycle = 0;
    hcycle = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // PASS-THROUGH BUS
  bit [256:0] rx_history [2];
  int         rx_edges;

  initial begin
    rx_edges = 0;
    rxdma_in_data = '0;
    rxdma_in_valid = 1'b0;
  end

  always @(posedge core_clk) begin
    if (rx_edges >= 2 && {rxdma_out_valid, rxdma_out_data} != rx_history[1])
      bench::fail($sformatf("rxdma_out is not rxdma_in of two cycles before (valid %b, expected %b)",
                     rxdma_out_valid, rx_history[1][256]));
    rx_history[1] = rx_history[0];
    rx_history[0] = {rxdma_in_valid, rxdma_in_data};
    rx_edges++;
    rxdma_in_data <= bench::random256();
    rxdma_in_valid <= bench::random32() % 4 != 0;
  end

  // REFERENCE MODEL STATE
  key_t      model_key [64];
  astate_t   model_state [64];
  bit        model_enabled [64];
  bit        model_exhausted [64];
  int        model_tlast_count [64];
  int        model_drop_count [64];
  int        total_tlast_count;
  int        total_drop_count;
  xctx_t     model_ctx [256];
  bit [63:0] wire_next_iv [64];    // one past the last IV seen on the link
  bit [15:0] wire_next_seq [256];  // one past the last SEQ_CNT seen on the link
  bit        iv_used [string];
  bit        reserved_known [64];
  bit [118:0] reserved_seen [64];  // state word bits 255:137, which no command writes
  bit        entry_known [64];     // state word bit 136, undefined until the first counter write
  int        descriptors_pushed;
  int        frame_uid;

  class expected_frame;
    int        uid;
    int        assoc;
    int        exchange;
    int        payload;
    bit [63:0] iv;
    bit [15:0] seq_cnt;
    key_t      key;
    string     label;
    bit [63:0] words [$];
  endclass

  expected_frame expect_queue [$];

  // SOURCES: DESCRIPTORS AND PAYLOAD
  typedef struct packed {
    bit [63:0] data;
    bit [31:0] gap;
  } desc_item_t;

  typedef struct packed {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit        frame_end;
    bit [31:0] frame_uid;
    bit [31:0] gap;
  } beat_item_t;

  desc_item_t desc_queue [$];
  beat_item_t beat_queue [$];
  int         desc_idle;
  int         beat_idle;
  int         descriptors_accepted;
  int         beats_accepted;
  bit         pay_enable;
  longint     last_beat_cycle [int];

  initial begin
    desc_valid <= 1'b0;
    desc_data = '0;
    pay_tvalid <= 1'b0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 1'b0;
    desc_idle = 0;
    beat_idle = 0;
    descriptors_accepted = 0;
    beats_accepted = 0;
    pay_enable = 1'b1;
  end

  bit         desc_offering;
  bit         beat_offering;
  beat_item_t beat_taken;

  always @(posedge core_clk) begin
    desc_offering = desc_valid;
    if (desc_valid && desc_ready) begin
      void'(desc_queue.pop_front());
      descriptors_accepted++;
      desc_offering = 1'b0;
      desc_idle = 0;
    end
    if (!desc_offering) begin
      if (desc_queue.size() > 0 && desc_idle >= int'(desc_queue[0].gap)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[0].data;
      end else begin
        desc_valid <= 1'b0;
        desc_idle++;
      end
    end
  end

  always @(posedge core_clk) begin
    beat_offering = pay_tvalid;
    if (pay_tvalid && pay_tready) begin
      beat_taken = beat_queue.pop_front();
      if (beat_taken.frame_end)
        last_beat_cycle[int'(beat_taken.frame_uid)] = cycle;
      beats_accepted++;
      beat_offering = 1'b0;
      beat_idle = 0;
    end
    if (!beat_offering) begin
      if (pay_enable && beat_queue.size() > 0 && beat_idle >= int'(beat_queue[0].gap)) begin
        pay_tvalid <= 1'b1;
        pay_tdata <= beat_queue[0].data;
        pay_tkeep <= beat_queue[0].keep;
        pay_tlast <= beat_queue[0].last;
      end else begin
        pay_tvalid <= 1'b0;
        beat_idle++;
      end
    end
  end

  // LINK MONITOR
  bit        monitor_on;
  bit        latency_on;
  int        ready_mode;            // 0 always ready, 1 random, 2 held low
  int        ready_percent;
  int        frame_word;
  bit        frame_bad;
  bit        start_seen;
  longint    frame_start_cycle;
  longint    previous_end_cycle;
  bit        hold_pending;
  bit [64:0] hold_word;
  int        core_low_edges;
  int        frames_seen;
  int        frames_lost;
  int        latency_worst;
  int        latency_measured;
  longint    first_word_cycles [$];

  initial begin
    monitor_on = 1'b0;
    latency_on = 1'b1;
    ready_mode = 0;
    ready_percent = 100;
    frame_word = 0;
    frame_bad = 1'b0;
    start_seen = 1'b0;
    frame_start_cycle = 0;
    previous_end_cycle = -100;
    hold_pending = 1'b0;
    core_low_edges = 0;
    frames_seen = 0;
    frames_lost = 0;
    latency_worst = -1000;
    latency_measured = 0;
    frm_ready = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    // ports held in reset once the reset has reached the logic
    if (core_low_edges >= 4) begin
      if (desc_ready || pay_tready || frm_valid)
        bench::fail($sformatf("during core reset: desc_ready %b pay_tready %b frm_valid %b", desc_ready, pay_tready, frm_valid));
      hold_pending = 1'b0;
    end
    if (core_low_edges == 4) begin
      monitor_on = 1'b1;
      frames_lost += expect_queue.size();
      expect_queue = {};
      frame_word = 0;
      frame_bad = 1'b0;
      start_seen = 1'b0;
    end

    if (monitor_on && core_low_edges < 4) begin
      // a core reset may drop frm_valid under a held word before the reset reaches every register
      if (hold_pending && core_rst_n && {frm_valid, frm_last, frm_data} != {1'b1, hold_word})
        bench::fail($sformatf("frm_* changed while frm_ready was low: valid %b, data %016h, held %016h",
                       frm_valid, frm_data, hold_word[63:0]));
      hold_pending = frm_valid && !frm_ready;
      hold_word = {frm_last, frm_data};
      if (frm_valid && !start_seen && frame_word == 0) begin
        start_seen = 1'b1;
        frame_start_cycle = cycle;
      end
      if (frm_valid && frm_ready)
        bench::take_word(frm_data, frm_last);
    end

    case (ready_mode)
      0:       frm_ready <= 1'b1;
      1:       frm_ready <= bench::random_range(1, 100) <= ready_percent;
      default: frm_ready <= 1'b0;
    endcase
  end

  // AHB MASTER
  typedef struct packed {
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_op_t;

  ahb_op_t   ahb_ops [$];
  bit [31:0] ahb_rdata [$];
  int        ahb_resp [$];
  bit        ahb_start;
  bit        ahb_started;
  longint    ahb_batch_cycles;
  int        h_low_edges;
  int        ahb_spacing;             // idle cycles between transfers, -1 random

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_start = 1'b0;
    ahb_started = 1'b0;
    h_low_edges = 0;
    ahb_spacing = 0;
  end

  // HREADYOUT must be high while the AHB side is in reset
  always @(posedge hclk) begin
    if (!hresetn)
      h_low_edges++;
    else
      h_low_edges = 0;
    if (h_low_edges >= 4 && !ahb_hreadyout)
      bench::fail("ahb_hreadyout low during hresetn");
  end

  function automatic void drive_address(ahb_op_t op);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  // One batch of pipelined single transfers. The first address phase goes out at once, so a batch started
  // right after a clock edge is sampled at the next one.
  initial begin : ahb_master
    forever begin
      int count;
      int next;
      int presented;
      int data_op;
      int waits;
      bit error_first;
      int gap_left;
      longint start_cycle;
      wait (ahb_start);
      count = ahb_ops.size();
      ahb_rdata = {};
      ahb_resp = {};
      for (int i = 0; i < count; i++) begin
        ahb_rdata.push_back('0);
        ahb_resp.push_back(DROPPED);
      end
      next = 0;
      presented = -1;
      data_op = -1;
      waits = 0;
      error_first = 1'b0;
      gap_left = 0;
      start_cycle = cycle;
      #(DRIVE_SKEW);
      if (hresetn && count > 0) begin
        drive_address(ahb_ops[0]);
        presented = 0;
        next = 1;
        gap_left = ahb_spacing >= 0 ? ahb_spacing : bench::random_range(0, 2);
      end
      ahb_started = 1'b1;
      while (hresetn && (presented >= 0 || data_op >= 0 || next < count)) begin
        @(posedge hclk);
        if (!hresetn)
          break;
        if (trace_ahb)
          $display("%0.1f ns AHB: hreadyout %b hresp %b hrdata %08h, data phase %0d, address phase %0d",
                   $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata, data_op, presented);
        if (ahb_hreadyout) begin
          if (data_op >= 0) begin
            ahb_resp[data_op] = ahb_hresp ? ERROR : OKAY;
            ahb_rdata[data_op] = ahb_hrdata;
            if (ahb_hresp && !error_first)
              bench::fail($sformatf("ERROR response to %04h without its first cycle", ahb_ops[data_op].addr));
          end
          data_op = presented;
          presented = -1;
          waits = 0;
          error_first = 1'b0;
          #(DRIVE_SKEW);
          if (data_op >= 0 && ahb_ops[data_op].write)
            ahb_hwdata = ahb_ops[data_op].wdata;
          if (next < count && gap_left == 0) begin
            drive_address(ahb_ops[next]);
            presented = next;
            next++;
            gap_left = ahb_spacing >= 0 ? ahb_spacing : bench::random_range(0, 2);
          end else begin
            drive_idle();
            if (gap_left > 0)
              gap_left--;
          end
        end else begin
          if (data_op < 0)
            bench::fail("ahb_hreadyout low with no transfer in its data phase");
          if (error_first && !ahb_hresp)
            bench::fail("ERROR response withdrawn after its first cycle");
          error_first = ahb_hresp;
          waits++;
          if (waits > 2000) begin
            bench::fail($sformatf("AHB transfer to %04h not answered in 2000 hclk cycles", ahb_ops[data_op].addr));
            ahb_resp[data_op] = TIMEOUT;
            break;
          end
        end
      end
      if (!hresetn)
        drive_idle();
      ahb_batch_cycles = cycle - start_cycle;
      ahb_started = 1'b0;
      ahb_start = 1'b0;
    end
  end

  int assoc_a;
  int assoc_b;
  int assoc_c;
  int sweep_outcomes [3][4];
  int result_reason;                   // reason field of the RESULT read by the last command

  // Static methods of a class are compiled once, where module tasks would be inlined at every call
  class bench;

    // RANDOM NUMBERS
    static function automatic bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function automatic bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function automatic bit [255:0] random256();
      return {random64(), random64(), random64(), random64()};
    endfunction
    // FAILURES

    static function automatic void fail(string message);
      failures++;
      $display("MISMATCH at %0.1f ns (core cycle %0d): %s", $realtime, cycle, message);
    endfunction

    static function automatic void note(string message);
      if (trace)
        $display("%0.1f ns: %s", $realtime, message);
    endfunction

    static task automatic finish_run();
      finishing = 1'b1;
      if (frames_seen == 0 && failures == 0)
        fail("no frame was checked");
      $display("%0d descriptors, %0d frames checked, %0d lost to core resets, worst tag latency %0d over %0d frames",
               descriptors_pushed, frames_seen, frames_lost, latency_worst, latency_measured);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d mismatches in test %s", failures, test_name);
        $error("test %s failed", test_name);
      end
      $finish;
    // SOURCES
    endtask

    // Lost on a core reset, as the host's own queues would be
    static function automatic void flush_sources();
      desc_queue = {};
      beat_queue = {};
      desc_valid <= 1'b0;
      pay_tvalid <= 1'b0;
    endfunction

    // Frames are predicted when the descriptor is queued; tests change an association only when none of
    // its descriptors is waiting, so this is the state at each frame start.
    static function automatic void push_descriptor(int exchange, int byte_count, bit [31:0] offset,
                                            int tlast_mode = TLAST_GOOD, int tlast_arg = 0,
                                            int desc_gap = 0, int beat_gap = 0, bit messy_keep = 1'b0);
      byte_q_t payload = {};
      int frames = frame_count(byte_count);
      int beats = byte_count == 0 ? 1 : (byte_count + 7) / 8;
      int assoc = int'(model_ctx[exchange].assoc);
      int discard_from = frames;
      int uid_of [$];
      int last_beat;
      desc_item_t item;

      for (int i = 0; i < byte_count; i++)
        payload.push_back(8'(random32()));
      if (tlast_mode == TLAST_EARLY)
        discard_from = tlast_arg / BEATS_PER_FRAME;
      if (tlast_mode == TLAST_LATE)
        discard_from = frames - 1;

      // frames
      for (int f = 0; f < frames; f++) begin
        astate_t state = model_state[assoc];
        xctx_t xctx = model_ctx[exchange];
        uid_of.push_back(-1);

        // the entry's exhausted bit drops the frame and sets the flags, as the wrap did
        if (state.exhausted) begin
          model_exhausted[assoc] = 1'b1;
          model_enabled[assoc] = 1'b0;
        end
        if (!model_enabled[assoc] || model_exhausted[assoc]) begin
          model_drop_count[assoc]++;
          total_drop_count++;
          continue;
        end
        if (f < discard_from) begin
          int size = frame_payload(byte_count, f);
          byte_q_t part = {};
          byte_q_t frame;
          expected_frame entry = new;
          for (int i = 0; i < size; i++)
            part.push_back(payload[MAX_PAYLOAD * f + i]);
          frame = fc_frame::build_frame(model_key[assoc], state, xctx, f == frames - 1, offset + 32'(MAX_PAYLOAD * f), part);
          if (frame.size() % 8 != 0)
            fail($sformatf("reference frame of %0d bytes is not whole words", frame.size()));
          entry.uid = frame_uid++;
          entry.assoc = assoc;
          entry.exchange = exchange;
          entry.payload = size;
          entry.iv = state.counter;
          entry.seq_cnt = xctx.seq_cnt;
          entry.key = model_key[assoc];
          entry.label = $sformatf("descriptor %0d frame %0d (exchange %0d, association %0d, payload %0d, IV %016h)",
                                  descriptors_pushed, f, exchange, assoc, size, state.counter);
          for (int w = 0; w < frame.size() / 8; w++) begin
            bit [63:0] word;
            for (int k = 0; k < 8; k++)
              word[8 * k +: 8] = frame[8 * w + k];
            entry.words.push_back(word);
          end
          expect_queue.push_back(entry);
          uid_of[f] = entry.uid;
        end
        model_state[assoc].counter = state.counter + 1;
        model_ctx[exchange].seq_cnt = xctx.seq_cnt + 1;
        if (state.counter[31:0] == 32'hffff_ffff) begin
          model_state[assoc].exhausted = 1'b1;
          model_exhausted[assoc] = 1'b1;
          model_enabled[assoc] = 1'b0;
        end
      end
      if (tlast_mode != TLAST_GOOD) begin
        model_tlast_count[assoc]++;
        total_tlast_count++;
      end

      // descriptor, with random reserved bits
      item.data = {offset, 8'(random32()), 8'(exchange), 16'(byte_count)};
      item.gap = 32'(desc_gap);
      desc_queue.push_back(item);

      // payload beats
      last_beat = tlast_mode == TLAST_EARLY ? tlast_arg : beats - 1;
      for (int i = 0; i <= last_beat; i++) begin
        beat_item_t beat;
        int frame = i / BEATS_PER_FRAME;
        int frame_last_beat = (frame + 1) * BEATS_PER_FRAME - 1;
        if (frame_last_beat > beats - 1)
          frame_last_beat = beats - 1;
        for (int k = 0; k < 8; k++)
          beat.data[8 * k +: 8] = 8 * i + k < byte_count ? payload[8 * i + k] : 8'(random32());
        beat.keep = 8'hff;
        if (i == beats - 1)
          beat.keep = byte_count == 0 ? 8'h00 : 8'((16'h1 << (byte_count - 8 * i)) - 1);
        if (messy_keep && i == beats - 1)
          beat.keep = 8'(random32());
        beat.last = tlast_mode != TLAST_LATE && i == last_beat;
        beat.frame_end = i == frame_last_beat && uid_of[frame] >= 0;
        beat.frame_uid = 32'(uid_of[frame]);
        beat.gap = 32'(beat_gap > 0 ? random_range(0, beat_gap) : 0);
        beat_queue.push_back(beat);
      end
      if (tlast_mode == TLAST_LATE) begin
        for (int i = 0; i < tlast_arg; i++) begin
          beat_item_t beat;
          beat.data = random64();
          beat.keep = 8'hff;
          beat.last = i == tlast_arg - 1;
          beat.frame_end = 1'b0;
          beat.frame_uid = '1;
          beat.gap = 32'(beat_gap > 0 ? random_range(0, beat_gap) : 0);
          beat_queue.push_back(beat);
        end
      end
      descriptors_pushed++;
    endfunction
    // LINK MONITOR

    static function automatic void frame_done(expected_frame entry);
      string pair = $sformatf("%064h_%016h", entry.key, entry.iv);
      if (iv_used.exists(pair))
        fail($sformatf("key and IV %016h used twice, again by %s", entry.iv, entry.label));
      iv_used[pair] = 1'b1;
      if (entry.iv + 1 > wire_next_iv[entry.assoc])
        wire_next_iv[entry.assoc] = entry.iv + 1;
      wire_next_seq[entry.exchange] = entry.seq_cnt + 1;
      frames_seen++;
      first_word_cycles.push_back(frame_start_cycle);

      // tag latency, for frames that did not wait behind an earlier one
      if (latency_on && frame_start_cycle - previous_end_cycle >= 4) begin
        if (!last_beat_cycle.exists(entry.uid)) begin
          fail($sformatf("no last payload beat was recorded for %s", entry.label));
        end else begin
          int latency = int'(frame_start_cycle - last_beat_cycle[entry.uid]) - 3;
          latency_measured++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("tag latency %0d cycles > %0d: last beat at cycle %0d, first frm_valid at cycle %0d, %s",
                           latency, LATENCY_LIMIT, last_beat_cycle[entry.uid], frame_start_cycle, entry.label));
        end
      end
    endfunction

    static function automatic void take_word(bit [63:0] data, bit last);
      expected_frame entry = expect_queue.size() > 0 ? expect_queue[0] : null;
      if (entry == null) begin
        if (!frame_bad)
          fail($sformatf("frame word %016h with none expected (a dropped or discarded frame appeared)", data));
        frame_bad = 1'b1;
      end else if (!frame_bad) begin
        if (frame_word >= entry.words.size()) begin
          fail($sformatf("frame longer than %0d words: %s", entry.words.size(), entry.label));
          frame_bad = 1'b1;
        end else if (data != entry.words[frame_word]) begin
          fail($sformatf("word %0d of %0d: expected %016h, got %016h: %s", frame_word, entry.words.size(),
                         entry.words[frame_word], data, entry.label));
          frame_bad = 1'b1;
        end else if (last != (frame_word == entry.words.size() - 1)) begin
          fail($sformatf("frm_last %b on word %0d of %0d: %s", last, frame_word, entry.words.size(), entry.label));
          frame_bad = 1'b1;
        end
      end
      frame_word++;
      if (last) begin
        if (entry != null) begin
          void'(expect_queue.pop_front());
          if (!frame_bad)
            frame_done(entry);
        end
        frame_word = 0;
        frame_bad = 1'b0;
        start_seen = 1'b0;
        previous_end_cycle = cycle;
      end
    endfunction
    // AHB TRANSFERS

    static task automatic ahb_run();
      ahb_start = 1'b1;
      wait (!ahb_start);
    endtask

    static function automatic void op_write(bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'b010);
      ahb_op_t op;
      op.write = 1'b1;
      op.addr = addr;
      op.size = size;
      op.wdata = data;
      ahb_ops.push_back(op);
    endfunction

    static function automatic void op_read(bit [15:0] addr, bit [2:0] size = 3'b010);
      ahb_op_t op;
      op.write = 1'b0;
      op.addr = addr;
      op.size = size;
      op.wdata = '0;
      ahb_ops.push_back(op);
    endfunction

    static function automatic void op_command(bit [3:0] op, bit [3:0] flags, bit [15:0] index, bit [255:0] data, int words);
      for (int w = 0; w < words; w++)
        op_write(16'(4 * w), data[32 * w +: 32]);
      op_write(ADDR_CMD, {op, flags, 8'h00, index});
    endfunction

    static task automatic ahb_write(bit [15:0] addr, bit [31:0] data, output int resp, input bit [2:0] size = 3'b010);
      ahb_ops = {};
      op_write(addr, data, size);
      ahb_run();
      resp = ahb_resp[0];
    endtask

    static task automatic ahb_read(bit [15:0] addr, output bit [31:0] data, output int resp, input bit [2:0] size = 3'b010);
      ahb_ops = {};
      op_read(addr, size);
      ahb_run();
      data = ahb_rdata[0];
      resp = ahb_resp[0];
    endtask

    static function automatic string resp_name(int resp);
      case (resp)
        OKAY:    return "OKAY";
        ERROR:   return "ERROR";
        DROPPED: return "dropped";
        default: return "timeout";
      endcase
    endfunction

    // Stages DATA, writes CMD, reads RESULT and then DATA words, in one pipelined batch
    static task automatic command(input bit [3:0] op, input bit [3:0] flags, input bit [15:0] index,
                           input bit [255:0] data, input int write_words, input int read_words,
                           output int resp, output bit [255:0] result, output bit refused);
      ahb_ops = {};
      op_command(op, flags, index, data, write_words);
      op_read(ADDR_RESULT);
      for (int w = 0; w < read_words; w++)
        op_read(16'(4 * w));
      ahb_run();
      for (int w = 0; w < write_words; w++)
        if (ahb_resp[w] != OKAY && ahb_resp[w] != DROPPED)
          fail($sformatf("DATA%0d write answered %s", w, resp_name(ahb_resp[w])));
      resp = ahb_resp[write_words];
      note($sformatf("command op %0d flags %h index %0d: %s", op, flags, index, resp_name(resp)));
      refused = ahb_rdata[write_words + 1][0];
      result_reason = int'(ahb_rdata[write_words + 1][7:4]);
      result = '0;
      for (int w = 0; w < read_words; w++)
        result[32 * w +: 32] = ahb_rdata[write_words + 2 + w];
    endtask

    // A command with a known outcome; RESULT bit 0 must agree
    static task automatic command_expect(input bit [3:0] op, input bit [3:0] flags, input bit [15:0] index,
                                  input bit [255:0] data, input int write_words, input int read_words,
                                  input int expect_resp, output bit [255:0] result);
      int resp;
      bit refused;
      command(op, flags, index, data, write_words, read_words, resp, result, refused);
      if (resp != expect_resp)
        fail($sformatf("command op %0d flags %h index %0d answered %s, expected %s",
                       op, flags, index, resp_name(resp), resp_name(expect_resp)));
      else if (refused != (resp == ERROR))
        fail($sformatf("RESULT bit 0 is %b after command op %0d answered %s", refused, op, resp_name(resp)));
      else if (resp == ERROR && result_reason != REASON_RULE)
        fail($sformatf("RESULT reason %0d after command op %0d was refused by the core, expected %0d", result_reason,
                       op, REASON_RULE));
    endtask

    // After a reset the handshake may still be clearing, and CMD is answered ERROR until then
    static task automatic command_retry(input bit [3:0] op, input bit [3:0] flags, input bit [15:0] index,
                                 input bit [255:0] data, input int write_words, input int read_words,
                                 output bit [255:0] result);
      int resp = ERROR;
      bit refused;
      for (int attempt = 0; attempt < 12 && resp != OKAY; attempt++) begin
        command(op, flags, index, data, write_words, read_words, resp, result, refused);
        if (resp == ERROR && ahb_resp[write_words + 1] == OKAY && (!refused || result_reason != REASON_RESET))
          fail($sformatf("command op %0d refused after a reset with RESULT bit 0 %b reason %0d, expected 1 and %0d",
                         op, refused, result_reason, REASON_RESET));
        if (resp != OKAY)
          repeat (2) @(posedge hclk);
      end
      if (resp != OKAY)
        fail($sformatf("command op %0d index %0d still %s after 12 attempts following a reset", op, index, resp_name(resp)));
    endtask
    // SOFTWARE SIDE

    static task automatic load_keys(int assoc, key_t key, int expect_resp = OKAY);
      block_t round_key [15];
      block_t power [4];
      gcm_ref::aes256_expand(key, round_key);
      gcm_ref::hash_powers(round_key, power);
      ahb_ops = {};
      for (int r = 0; r < 15; r++)
        op_command(OP_KEY_WRITE, 4'h0, 16'(assoc * 16 + r), 256'(round_key[r]), 4);
      for (int p = 0; p < 4; p++)
        op_command(OP_HPOW_WRITE, 4'h0, 16'(assoc * 4 + p), 256'(power[p]), 4);
      ahb_run();
      for (int c = 0; c < 19; c++)
        if (ahb_resp[5 * c + 4] != expect_resp)
          fail($sformatf("%s %0d of association %0d answered %s, expected %s", c < 15 ? "KEY_WRITE round" : "HPOW_WRITE power",
                         c < 15 ? c : c - 14, assoc, resp_name(ahb_resp[5 * c + 4]), resp_name(expect_resp)));
      if (expect_resp == OKAY)
        model_key[assoc] = key;
    endtask

    static function automatic bit [255:0] state_data(astate_t state);
      return {119'h0, state.exhausted, state.next_header, state.counter, state.salt, state.spi};
    endfunction

    static task automatic write_state(int assoc, bit [3:0] flags, astate_t state, int expect_resp = OKAY);
      bit [255:0] unused;
      command_expect(OP_STATE_WRITE, flags, 16'(assoc), state_data(state), 5, 0, expect_resp, unused);
      if (expect_resp == OKAY) begin
        if (flags[0])
          model_state[assoc].spi = state.spi;
        if (flags[1])
          model_state[assoc].salt = state.salt;
        if (flags[2]) begin
          model_state[assoc].counter = state.counter;
          model_state[assoc].exhausted = 1'b0;
          entry_known[assoc] = 1'b1;
          model_exhausted[assoc] = 1'b0;
          wire_next_iv[assoc] = state.counter;
        end
        if (flags[3])
          model_state[assoc].next_header = state.next_header;
      end
    endtask

    static task automatic assoc_control(int assoc, bit enable, int expect_resp = OKAY);
      bit [255:0] unused;
      command_expect(OP_ASSOC_CTRL, {3'b000, enable}, 16'(assoc), '0, 0, 0, expect_resp, unused);
      if (expect_resp == OKAY)
        model_enabled[assoc] = enable;
    endtask

    static function automatic xctx_t random_context(int assoc);
      xctx_t xctx;
      xctx.reserved = 2'b00;
      xctx.assoc = 6'(assoc);
      xctx.seq_cnt = 16'(random32());
      xctx.seq_id = 8'(random32());
      xctx.rx_id = 16'(random32());
      xctx.ox_id = 16'(random32());
      xctx.fc_type = 8'(random32());
      xctx.r_ctl = 8'(random32());
      xctx.s_id = 24'(random32());
      xctx.d_id = 24'(random32());
      return xctx;
    endfunction

    static task automatic write_context(int exchange, xctx_t xctx);
      bit [255:0] unused;
      command_expect(OP_CTX_WRITE, 4'h0, 16'(exchange), 256'(xctx), 4, 0, OKAY, unused);
      model_ctx[exchange] = xctx;
      wire_next_seq[exchange] = xctx.seq_cnt;
    endtask

    static function automatic astate_t random_state();
      astate_t state;
      state.reserved = '0;
      state.next_header = 8'(random32());
      state.counter = {16'h0000, 16'(random32()), random32()};
      state.salt = random32();
      state.spi = random32();
      return state;
    endfunction

    static function automatic void check_reserved(int assoc, bit [118:0] reserved);
      if (reserved_known[assoc] && reserved != reserved_seen[assoc])
        fail($sformatf("STATE_READ %0d: reserved bits %030h, earlier %030h", assoc, reserved, reserved_seen[assoc]));
      reserved_known[assoc] = 1'b1;
      reserved_seen[assoc] = reserved;
    endfunction

    static task automatic setup_association(int assoc, bit enable, astate_t state);
      bit [255:0] data;

      // reserved bits as found, before the first state write, perhaps while the handshake still clears
      command_retry(OP_STATE_READ, 4'h0, 16'(assoc), '0, 0, 8, data);
      check_reserved(assoc, data[255:137]);
      load_keys(assoc, {random64(), random64(), random64(), random64()});
      write_state(assoc, 4'hf, state);
      if (enable)
        assoc_control(assoc, 1'b1);
    endtask

    // STATUS_READ with the counts read either per association or for the whole block
    static task automatic check_status(int assoc, bit enabled, bit exhausted, int inflight, bit check_counts = 1'b1);
      bit [255:0] status;
      int tlast_count;
      int drop_count;
      command_expect(OP_STATUS_READ, 4'h0, 16'(assoc), '0, 0, 3, OKAY, status);
      tlast_count = int'(status[47:32]);
      drop_count = int'(status[79:64]);
      if (status[0] != enabled || status[1] != exhausted || (inflight >= 0 && status[2] != inflight[0]))
        fail($sformatf("STATUS_READ %0d: enabled %b exhausted %b in flight %b, expected %b %b %0d",
                       assoc, status[0], status[1], status[2], enabled, exhausted, inflight));
      if (check_counts && tlast_count != model_tlast_count[assoc] && tlast_count != total_tlast_count)
        fail($sformatf("STATUS_READ %0d: tlast error count %0d, expected %0d (or %0d for the block)",
                       assoc, tlast_count, model_tlast_count[assoc], total_tlast_count));
      if (check_counts && drop_count != model_drop_count[assoc] && drop_count != total_drop_count)
        fail($sformatf("STATUS_READ %0d: dropped-frame count %0d, expected %0d (or %0d for the block)",
                       assoc, drop_count, model_drop_count[assoc], total_drop_count));
    endtask

    // Reads the state back. When idle the counter must be the model's. After a core reset it may lie anywhere
    // from the next IV on the link to the last prediction, since frames started before the reset are lost, and
    // the model takes the value read. During traffic it is only checked against that range.
    static task automatic resync_state(int assoc, bit after_reset, bit adopt = 1'b1);
      bit [255:0] data;
      astate_t state;
      if (after_reset)
        command_retry(OP_STATE_READ, 4'h0, 16'(assoc), '0, 0, 8, data);
      else
        command_expect(OP_STATE_READ, 4'h0, 16'(assoc), '0, 0, 8, OKAY, data);
      state = astate_t'(data);
      check_reserved(assoc, state.reserved);
      if (state.spi != model_state[assoc].spi || state.salt != model_state[assoc].salt ||
          state.next_header != model_state[assoc].next_header)
        fail($sformatf("STATE_READ %0d: SPI %08h salt %08h next header %02h, expected %08h %08h %02h", assoc,
                       state.spi, state.salt, state.next_header, model_state[assoc].spi, model_state[assoc].salt,
                       model_state[assoc].next_header));
      if (!after_reset && adopt && state.counter != model_state[assoc].counter)
        fail($sformatf("STATE_READ %0d: counter %016h, expected %016h", assoc, state.counter, model_state[assoc].counter));
      else if (state.counter < wire_next_iv[assoc] || state.counter > model_state[assoc].counter)
        fail($sformatf("STATE_READ %0d: counter %016h outside %016h .. %016h", assoc, state.counter,
                       wire_next_iv[assoc], model_state[assoc].counter));

      // A counter short of the model's means frames still to come or lost, and a wrap among them
      // would not have set bit 136 yet.
      if (entry_known[assoc] && state.counter == model_state[assoc].counter) begin
        if (state.exhausted != model_state[assoc].exhausted)
          fail($sformatf("STATE_READ %0d: exhausted bit 136 is %b, expected %b", assoc, state.exhausted,
                         model_state[assoc].exhausted));
      end else if (adopt) begin
        model_state[assoc].exhausted = state.exhausted;
        entry_known[assoc] = 1'b1;
      end
      if (adopt) begin
        model_state[assoc].counter = state.counter;
        wire_next_iv[assoc] = state.counter;
      end
    endtask

    static task automatic resync_context(int exchange, bit after_reset, bit adopt = 1'b1);
      bit [255:0] data;
      xctx_t xctx;
      xctx_t expect_xctx = model_ctx[exchange];
      if (after_reset)
        command_retry(OP_CTX_READ, 4'h0, 16'(exchange), '0, 0, 4, data);
      else
        command_expect(OP_CTX_READ, 4'h0, 16'(exchange), '0, 0, 4, OKAY, data);
      xctx = xctx_t'(data[127:0]);
      expect_xctx.seq_cnt = xctx.seq_cnt;
      if (xctx != expect_xctx)
        fail($sformatf("CTX_READ %0d: %032h, expected %032h apart from SEQ_CNT", exchange, xctx, expect_xctx));
      if (!after_reset && adopt && xctx.seq_cnt != model_ctx[exchange].seq_cnt)
        fail($sformatf("CTX_READ %0d: SEQ_CNT %04h, expected %04h", exchange, xctx.seq_cnt, model_ctx[exchange].seq_cnt));
      else if (16'(xctx.seq_cnt - wire_next_seq[exchange]) > 16'(model_ctx[exchange].seq_cnt - wire_next_seq[exchange]))
        fail($sformatf("CTX_READ %0d: SEQ_CNT %04h outside %04h .. %04h", exchange, xctx.seq_cnt,
                       wire_next_seq[exchange], model_ctx[exchange].seq_cnt));
      if (adopt) begin
        model_ctx[exchange].seq_cnt = xctx.seq_cnt;
        wire_next_seq[exchange] = xctx.seq_cnt;
      end
    endtask
    // WAITING

    static task automatic wait_drained(int limit = 40000);
      int waited = 0;
      while (desc_queue.size() > 0 || beat_queue.size() > 0 || desc_valid || pay_tvalid || expect_queue.size() > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited % 2000 == 0)
          note($sformatf("waiting: %0d descriptors and %0d beats accepted, %0d frames seen, %0d expected",
                         descriptors_accepted, beats_accepted, frames_seen, expect_queue.size()));
        if (waited > limit) begin
          fail($sformatf("%0d frames and %0d beats still outstanding after %0d cycles", expect_queue.size(),
                         beat_queue.size(), limit));
          expect_queue = {};
          break;
        end
      end
      // a frame that must not appear would show up here
      repeat (60) @(posedge core_clk);
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    // RESETS
    endtask

    // Each reset is asserted at once and released on its own clock when it has lasted at least 16 core_clk and
    // 4 hclk cycles. The AHB side's first transfer is presented in the first cycle after its reset ends.
    static function automatic void core_reset_assert();
      core_rst_n = 1'b0;
      flush_sources();

      // flags and counts clear, the state RAM keeps bit 136
      for (int a = 0; a < 64; a++) begin
        model_enabled[a] = 1'b0;
        model_exhausted[a] = 1'b0;
        model_tlast_count[a] = 0;
        model_drop_count[a] = 0;
      end
      total_tlast_count = 0;
      total_drop_count = 0;
    endfunction

    static task automatic reset_pulse(bit core, bit ahb, int core_cycles = 16, int ahb_cycles = 4, bit first_access = 1'b0);
      longint core_start = cycle;
      longint ahb_start_edge = hcycle;
      note($sformatf("reset asserted: core %b ahb %b", core, ahb));
      if (core)
        core_reset_assert();
      if (ahb)
        hresetn = 1'b0;
      fork
        if (core) begin
          do
            @(posedge core_clk);
          while (cycle - core_start < core_cycles - 1 || hcycle - ahb_start_edge < ahb_cycles);
          #(DRIVE_SKEW);
          core_rst_n = 1'b1;
          note("core_rst_n released");
        end
        if (ahb) begin
          do
            @(posedge hclk);
          while (hcycle - ahb_start_edge < ahb_cycles - 1 || cycle - core_start < core_cycles);
          #(DRIVE_SKEW);
          hresetn = 1'b1;
          note("hresetn released");
          repeat (2) @(posedge hclk);
          if (first_access)
            first_access_after_ahb_reset();
        end
      join
    endtask

    // The first transfer after hresetn ends: DATA reads as cleared, then a write reads back
    static task automatic first_access_after_ahb_reset();
      bit [31:0] value = random32();
      ahb_ops = {};
      for (int w = 0; w < 8; w++)
        op_read(16'(4 * w));
      op_write(16'h0000, value);
      op_read(16'h0000);
      ahb_run();
      for (int w = 0; w < 8; w++)
        if (ahb_resp[w] != OKAY || ahb_rdata[w] != 0)
          fail($sformatf("first access after hresetn: DATA%0d read %s %08h, expected OKAY 0", w,
                         resp_name(ahb_resp[w]), ahb_rdata[w]));
      if (ahb_resp[8] != OKAY || ahb_resp[9] != OKAY || ahb_rdata[9] != value)
        fail($sformatf("after hresetn: DATA0 write %s, read %s %08h, expected %08h", resp_name(ahb_resp[8]),
                       resp_name(ahb_resp[9]), ahb_rdata[9], value));
    endtask

    // Both resets at their minimum length from the simulator's start state
    static task automatic power_on_reset();
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      @(negedge core_clk);
      reset_pulse(1'b1, 1'b1);
    endtask

    // The handshake may still be clearing after a reset; the first command that goes through ends that
    static task automatic settle_after_reset();
      bit [255:0] unused;
      command_retry(OP_STATUS_READ, 4'h0, 16'h0000, '0, 0, 0, unused);
    endtask
    // COMMON SET-UP

    static task automatic setup_two(int exchanges [$]);
      assoc_a = random_range(0, 31);
      assoc_b = random_range(32, 63);
      setup_association(assoc_a, 1'b1, random_state());
      setup_association(assoc_b, 1'b1, random_state());
      foreach (exchanges[i])
        write_context(exchanges[i], random_context(i % 2 == 0 ? assoc_a : assoc_b));
    endtask

    // An association with its six neighbours one index bit away, and an exchange with its eight, all
    // loaded with their own keys, states and contexts. A stuck bit in any index or RAM address then
    // folds two live entries into one word, and the frames of one of them come out wrong.
    static task automatic setup_neighbours(output int assocs [$], output int exchanges [$]);
      int assoc_base = random_range(0, 63);
      int exchange_base = random_range(0, 255);
      assocs = '{assoc_base};
      for (int b = 0; b < 6; b++)
        assocs.push_back(assoc_base ^ (1 << b));
      exchanges = '{exchange_base};
      for (int b = 0; b < 8; b++)
        exchanges.push_back(exchange_base ^ (1 << b));
      foreach (assocs[i])
        setup_association(assocs[i], 1'b1, random_state());
      foreach (exchanges[i])
        write_context(exchanges[i], random_context(assocs[i % assocs.size()]));
      assoc_a = assocs[0];
      assoc_b = assocs[1];
    // TESTS
    endtask

    // Sustained maximum frames: rate and tag latency
    static task automatic test_workload();
      int exchanges [$] = '{7, 200, 33, 129};
      int sizes [$] = '{2112, 2112, 2112, 2112, 4224, 2112, 2112, 2112, 2112, 6336, 2112, 2112};
      real frame_cycles;
      int frames;
      watchdog_limit = 40000.0;
      setup_two(exchanges);
      frames = 0;
      foreach (sizes[i]) begin
        push_descriptor(exchanges[i % 4], sizes[i], random32());
        frames += frame_count(sizes[i]);
      end
      wait_drained();
      if (frames_seen != frames || first_word_cycles.size() != frames) begin
        fail($sformatf("%0d of %0d frames seen", frames_seen, frames));
      end else begin
        frame_cycles = real'(first_word_cycles[frames - 1] - first_word_cycles[2]) / real'(frames - 3);
        $display("FIGURE frame_cycles %0.1f", frame_cycles);
        $display("FIGURE tag_latency %0d", latency_worst);
        if (latency_measured != frames)
          fail($sformatf("tag latency measured on %0d of %0d frames", latency_measured, frames));
        if (frame_cycles > real'(CYCLES_LIMIT))
          fail($sformatf("%0.1f cycles per frame in steady state, limit %0d", frame_cycles, CYCLES_LIMIT));

        // A full frame is 136 GHASH products (133 blocks, two AAD blocks, the length block) of four cycles,
        // and GHASH never waits between frames, so any cycle above 544 is a bubble in front of GHASH.
        if (frame_cycles > real'(GHASH_CYCLES * ghash_products(MAX_PAYLOAD)))
          fail($sformatf("%0.1f cycles per frame in steady state, GHASH needs %0d", frame_cycles,
                         GHASH_CYCLES * ghash_products(MAX_PAYLOAD)));
      end
    endtask

    // Payload lengths 0 to 31 mod 16, sustained and with idle gaps, and exchanges of several frames, spread
    // over associations and exchanges one index bit apart
    static task automatic test_lengths();
      int assocs [$];
      int exchanges [$];
      block_t round_key [15];
      block_t power [4];
      bit [255:0] data;
      watchdog_limit = 60000.0;
      setup_neighbours(assocs, exchanges);
      for (int n = 0; n < 32; n++)
        push_descriptor(exchanges[n % 9], n, random32(), TLAST_GOOD, 0, 0, 0, n % 5 == 3);
      for (int n = 2097; n <= 2112; n++)
        push_descriptor(exchanges[n % 9], n, random32());
      push_descriptor(exchanges[0], 2113, random32());
      push_descriptor(exchanges[1], 5000, random32());
      push_descriptor(exchanges[2], 4224 + 17, random32());
      wait_drained();
      for (int n = 0; n < 32; n++)
        push_descriptor(exchanges[(n + 4) % 9], n + 16 * random_range(1, 8), random32(), TLAST_GOOD, 0,
                        random_range(0, 40), 3, n % 7 == 2);
      push_descriptor(exchanges[1], 5000, random32(), TLAST_GOOD, 0, 10, 2);
      wait_drained();
      $display("FIGURE tag_latency %0d", latency_worst);
      if (latency_measured < frames_seen / 2)
        fail($sformatf("tag latency measured on only %0d of %0d frames", latency_measured, frames_seen));

      // every neighbour reads back as its own
      foreach (assocs[i]) begin
        gcm_ref::aes256_expand(model_key[assocs[i]], round_key);
        gcm_ref::hash_powers(round_key, power);
        for (int p = 0; p < 4; p++) begin
          command_expect(OP_HPOW_READ, 4'h0, 16'(assocs[i] * 4 + p), '0, 0, 4, OKAY, data);
          if (data[127:0] != power[p])
            fail($sformatf("HPOW_READ %0d power %0d: %032h, expected %032h", assocs[i], p + 1, data[127:0], power[p]));
        end
        check_status(assocs[i], 1'b1, 1'b0, 0);
        resync_state(assocs[i], 1'b0);
      end
      foreach (exchanges[i])
        resync_context(exchanges[i], 1'b0);

      // in flight: each neighbour in turn holds a frame that waits for its payload
      foreach (assocs[i]) begin
        int accepted = descriptors_accepted;
        pay_enable = 1'b0;
        push_descriptor(exchanges[i], 40, random32());
        wait (descriptors_accepted > accepted);
        wait_cycles(40);
        foreach (assocs[j])
          check_status(assocs[j], 1'b1, 1'b0, j == i);
        pay_enable = 1'b1;
        wait_drained();
      end
    endtask

    // Random link back-pressure, long enough to fill the transmit FIFO
    static task automatic test_backpressure();
      int exchanges [$] = '{20, 21, 22, 23};
      watchdog_limit = 100000.0;
      latency_on = 1'b0;
      setup_two(exchanges);
      ready_mode = 1;
      ready_percent = 60;
      for (int i = 0; i < 28; i++) begin
        int kind = random_range(0, 9);
        int size = kind < 4 ? random_range(0, 80) : kind < 8 ? random_range(1900, 2112) : random_range(2113, 5000);
        push_descriptor(exchanges[random_range(0, 3)], size, random32(), TLAST_GOOD, 0,
                        random_range(0, 1) * random_range(0, 50), random_range(0, 2), 1'b0);

        // discarded frames ending in a trailer-only block, which may wait in front of a full FIFO
        if (i % 4 == 1) begin
          int error_size = 16 * random_range(6, 280) + 12;
          if (i % 8 == 1)
            push_descriptor(exchanges[random_range(0, 3)], error_size, random32(), TLAST_EARLY,
                            random_range(0, (error_size + 7) / 8 - 2));
          else
            push_descriptor(exchanges[random_range(0, 3)], error_size, random32(), TLAST_LATE, random_range(1, 3));
        end
        if (i == 10) begin
          wait_cycles(1000);
          ready_mode = 2;
          wait_cycles(3000);
          ready_mode = 1;
          ready_percent = 25;
        end
        if (i == 20)
          ready_percent = 90;
      end
      wait_drained(100000);

      // Two full frames fill the FIFO's words with the link stopped, so a discarded third frame stalls
      // part-way and then leaves the payload stage one word at a time, its last block included.
      ready_mode = 2;
      push_descriptor(exchanges[0], 2112, random32());
      push_descriptor(exchanges[1], 2112, random32());
      push_descriptor(exchanges[2], 2112, random32(), TLAST_LATE, 1);
      push_descriptor(exchanges[3], 4224 + 12, random32(), TLAST_EARLY, 300);
      push_descriptor(exchanges[0], 100, random32());
      wait_cycles(2500);
      ready_mode = 1;
      ready_percent = 25;
      wait_drained(100000);
    endtask

    // AHB loading during traffic, refusals, in-flight status and context writes between frames
    static task automatic test_ahb_traffic();
      int exchanges [$] = '{90, 91, 92, 93};
      bit [255:0] data;
      bit [255:0] unused;
      int resp;
      bit [31:0] value;
      bit [31:0] result_before;
      astate_t state;
      block_t round_key [15];
      block_t power [4];
      int beats_before;
      watchdog_limit = 80000.0;
      setup_two(exchanges[0:1]);
      assoc_c = random_range(0, 63);
      while (assoc_c == assoc_a || assoc_c == assoc_b)
        assoc_c = random_range(0, 63);

      // loading an idle association while frames flow
      for (int i = 0; i < 10; i++)
        push_descriptor(exchanges[i % 2], random_range(500, 2112), random32());
      setup_association(assoc_c, 1'b0, random_state());
      write_context(exchanges[2], random_context(assoc_c));
      write_context(exchanges[3], random_context(assoc_a));

      // refused while enabled
      load_keys(assoc_a, {random64(), random64(), random64(), random64()}, ERROR);
      write_state(assoc_a, 4'b0100, random_state(), ERROR);
      write_state(assoc_b, 4'b0001, random_state(), ERROR);
      write_state(assoc_b, 4'b1000, random_state(), ERROR);
      command_expect(OP_KEY_WRITE, 4'h0, 16'(assoc_c * 16 + 15), random256(), 4, 0, ERROR, unused);
      command_expect(4'd0, 4'h0, 16'(assoc_c), '0, 0, 0, ERROR, unused);
      command_expect(4'd10, 4'h0, 16'(assoc_c), '0, 0, 0, ERROR, unused);
      command_expect(4'd15, 4'hf, 16'hffff, '0, 0, 0, ERROR, unused);

      // reads during traffic
      gcm_ref::aes256_expand(model_key[assoc_a], round_key);
      gcm_ref::hash_powers(round_key, power);
      for (int p = 0; p < 4; p++) begin
        command_expect(OP_HPOW_READ, 4'h0, 16'(assoc_a * 4 + p), '0, 0, 4, OKAY, data);
        if (data[127:0] != power[p])
          fail($sformatf("HPOW_READ %0d power %0d: %032h, expected %032h", assoc_a, p + 1, data[127:0], power[p]));
      end
      check_status(assoc_a, 1'b1, 1'b0, -1);
      resync_state(assoc_b, 1'b0, 1'b0);
      resync_context(exchanges[0], 1'b0, 1'b0);
      resync_context(exchanges[2], 1'b0, 1'b0);

      // bus errors
      ahb_write(16'h0000, 32'h1234_5678, resp);
      ahb_write(16'h0000, 32'hdead_beef, resp, 3'b001);
      if (resp != ERROR)
        fail($sformatf("halfword write answered %s", resp_name(resp)));
      ahb_write(16'h0000, 32'hdead_beef, resp, 3'b000);
      if (resp != ERROR)
        fail($sformatf("byte write answered %s", resp_name(resp)));
      ahb_write(16'h0000, 32'hdead_beef, resp, 3'b011);
      if (resp != ERROR)
        fail($sformatf("doubleword write answered %s", resp_name(resp)));
      ahb_read(16'h0000, value, resp, 3'b001);
      if (resp != ERROR)
        fail($sformatf("halfword read answered %s", resp_name(resp)));
      ahb_read(16'h0000, value, resp);
      if (resp != OKAY || value != 32'h1234_5678)
        fail($sformatf("DATA0 %08h after refused writes, expected 12345678", value));
      ahb_write(ADDR_CMD, {OP_STATUS_READ, 4'h0, 8'h00, 16'(assoc_a)}, resp, 3'b001);
      if (resp != ERROR)
        fail($sformatf("halfword CMD write answered %s", resp_name(resp)));
      for (int i = 0; i < 4; i++) begin
        bit [15:0] addr = i == 0 ? 16'h0028 : i == 1 ? 16'h002c : i == 2 ? 16'h0400 : 16'hfffc;
        ahb_write(addr, random32(), resp);
        if (resp != ERROR)
          fail($sformatf("write to %04h answered %s", addr, resp_name(resp)));
        ahb_read(addr, value, resp);
        if (resp != ERROR)
          fail($sformatf("read of %04h answered %s", addr, resp_name(resp)));
      end
      ahb_read(ADDR_CMD, value, resp);
      if (resp != OKAY || value != 0)
        fail($sformatf("CMD read %s %08h, expected OKAY 0", resp_name(resp), value));
      ahb_read(ADDR_RESULT, result_before, resp);
      ahb_write(ADDR_RESULT, ~result_before, resp);
      ahb_read(ADDR_RESULT, value, resp);
      if (resp != OKAY || value != result_before)
        fail($sformatf("RESULT %08h after a write, expected %08h", value, result_before));
      ahb_ops = {};
      for (int w = 0; w < 8; w++)
        op_write(16'(4 * w), 32'h1111_1111 * (w + 1));
      for (int w = 0; w < 8; w++)
        op_read(16'(4 * w));
      ahb_run();
      for (int w = 0; w < 8; w++)
        if (ahb_rdata[8 + w] != 32'h1111_1111 * (w + 1))
          fail($sformatf("DATA%0d read %08h, expected %08h", w, ahb_rdata[8 + w], 32'h1111_1111 * (w + 1)));
      wait_drained();

      // the association loaded during traffic, and a context written between frames
      assoc_control(assoc_c, 1'b1);
      for (int i = 0; i < 6; i++)
        push_descriptor(exchanges[i % 4], random_range(0, 700), random32());
      wait_drained();
      for (int i = 0; i < 6; i++)
        push_descriptor(exchanges[1 + i % 3], random_range(0, 700), random32());
      write_context(exchanges[0], random_context(assoc_b));
      wait_drained();
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 2], random_range(0, 300), random32());
      wait_drained();
      write_context(exchanges[0], random_context(assoc_a));

      // in flight: a frame held mid-payload, its association disabled under it
      pay_enable = 1'b1;
      beats_before = beats_accepted;
      push_descriptor(exchanges[0], 2112, random32());
      wait (beats_accepted >= beats_before + 40);
      pay_enable = 1'b0;
      wait_cycles(40);
      check_status(assoc_a, 1'b1, 1'b0, 1);
      assoc_control(assoc_a, 1'b0);
      check_status(assoc_a, 1'b0, 1'b0, 1);
      load_keys(assoc_a, {random64(), random64(), random64(), random64()}, ERROR);
      write_state(assoc_a, 4'b0100, random_state(), ERROR);
      write_state(assoc_a, 4'b0001, random_state(), ERROR);
      pay_enable = 1'b1;
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b0, 0);

      // disabled and idle: new key, then field writes leave the other fields alone
      load_keys(assoc_a, {random64(), random64(), random64(), random64()});
      state = random_state();
      write_state(assoc_a, 4'b0001, state);
      resync_state(assoc_a, 1'b0);
      state = random_state();
      write_state(assoc_a, 4'b0110, state);
      resync_state(assoc_a, 1'b0);
      state = random_state();
      write_state(assoc_a, 4'b1000, state);
      resync_state(assoc_a, 1'b0);
      assoc_control(assoc_a, 1'b1);
      for (int i = 0; i < 5; i++)
        push_descriptor(exchanges[i % 4], random_range(0, 2112), random32());
      wait_drained();
      resync_context(exchanges[0], 1'b0);
      resync_context(exchanges[3], 1'b0);
    endtask

    // Byte count against tlast, both ways, then good frames
    static task automatic test_tlast();
      int exchanges [$] = '{40, 41};
      watchdog_limit = 60000.0;
      setup_two(exchanges);
      push_descriptor(40, 300, random32());
      push_descriptor(41, 64, random32());
      push_descriptor(40, 100, random32(), TLAST_EARLY, 5);
      push_descriptor(40, 200, random32());
      push_descriptor(41, 17, random32());
      push_descriptor(40, 100, random32(), TLAST_LATE, 3);
      push_descriptor(40, 50, random32());
      push_descriptor(41, 5000, random32(), TLAST_EARLY, 300);
      push_descriptor(41, 33, random32());
      push_descriptor(41, 5000, random32(), TLAST_LATE, 2);
      push_descriptor(40, 8, random32());
      push_descriptor(40, 4224, random32(), TLAST_EARLY, 263);
      push_descriptor(41, 1, random32());
      push_descriptor(40, 0, random32(), TLAST_LATE, 2);
      push_descriptor(40, 0, random32());
      push_descriptor(41, 64, random32(), TLAST_EARLY, 0);
      push_descriptor(41, 2112, random32(), TLAST_LATE, 1);
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 2], random_range(0, 2112), random32());
      wait_drained();
      check_status(assoc_a, 1'b1, 1'b0, 0);
      check_status(assoc_b, 1'b1, 1'b0, 0);
      resync_state(assoc_a, 1'b0);
      resync_context(40, 1'b0);
      resync_context(41, 1'b0);
    endtask

    // Counter exhaustion and dropped descriptors
    static task automatic test_exhaust();
      int exchanges [$] = '{50, 51};
      astate_t state;
      watchdog_limit = 60000.0;
      setup_two(exchanges);
      write_context(52, random_context(assoc_b));
      write_context(53, random_context(assoc_a));

      // two frames go out, then the association is exhausted
      assoc_control(assoc_a, 1'b0);
      state.counter = 64'h0000_0000_ffff_fffe;
      write_state(assoc_a, 4'b0100, state);
      assoc_control(assoc_a, 1'b1);
      push_descriptor(50, 100, random32());
      push_descriptor(53, 200, random32());
      push_descriptor(50, 64, random32());
      push_descriptor(53, 0, random32());
      push_descriptor(51, 300, random32());
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b1, 0);
      resync_state(assoc_a, 1'b0);
      resync_context(50, 1'b0);
      assoc_control(assoc_a, 1'b1, ERROR);
      check_status(assoc_a, 1'b0, 1'b1, 0);

      // a disabled association drops its descriptors with their payload
      assoc_control(assoc_b, 1'b0);
      push_descriptor(52, 5000, random32());
      push_descriptor(52, 0, random32());
      push_descriptor(51, 40, random32());
      wait_drained();
      check_status(assoc_b, 1'b0, 1'b0, 0);
      resync_context(52, 1'b0);

      // a counter write while disabled clears exhausted
      load_keys(assoc_a, {random64(), random64(), random64(), random64()});
      state.counter = 64'h0000_0005_0000_0000;
      write_state(assoc_a, 4'b0100, state);
      check_status(assoc_a, 1'b0, 1'b0, 0);
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      push_descriptor(50, 2112, random32());
      push_descriptor(52, 10, random32());
      push_descriptor(53, 10, random32());
      wait_drained();

      // exhausted in the middle of a descriptor
      assoc_control(assoc_a, 1'b0);
      state.counter = 64'h0000_0007_ffff_fffe;
      write_state(assoc_a, 4'b0100, state);
      assoc_control(assoc_a, 1'b1);
      push_descriptor(50, 5000, random32());
      push_descriptor(53, 100, random32());
      push_descriptor(51, 100, random32());
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b1, 0);
      check_status(assoc_b, 1'b1, 1'b0, 0);
      resync_state(assoc_a, 1'b0);
    endtask

    // Core reset after exhaustion. The entry keeps bit 136, so the association stays shut, whatever the
    // flags say, until a counter write.
    static task automatic test_exhaust_reset();
      int exchanges [$] = '{90, 91};
      bit [63:0] kept;
      bit [255:0] data;
      astate_t state;
      astate_t read_back;
      int first_new;
      watchdog_limit = 60000.0;
      setup_two(exchanges);

      // exhausted by the second of three frames
      assoc_control(assoc_a, 1'b0);
      state.counter = {16'h0000, 16'(random32()), 32'hffff_fffe};
      kept = {state.counter[63:32] + 32'd1, 32'h0000_0000};
      write_state(assoc_a, 4'b0100, state);
      assoc_control(assoc_a, 1'b1);
      push_descriptor(90, 2 * MAX_PAYLOAD + 100, random32());
      push_descriptor(91, 100, random32());
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b1, 0);
      resync_state(assoc_a, 1'b0);
      assoc_control(assoc_a, 1'b1, ERROR);

      // core reset clears the flags, the entry keeps the counter and bit 136
      @(negedge core_clk);
      reset_pulse(1'b1, 1'b0);
      settle_after_reset();
      check_status(assoc_a, 1'b0, 1'b0, 0);
      check_status(assoc_b, 1'b0, 1'b0, 0);
      command_expect(OP_STATE_READ, 4'h0, 16'(assoc_a), '0, 0, 8, OKAY, data);
      read_back = astate_t'(data);
      if (read_back.counter != kept || !read_back.exhausted)
        fail($sformatf("STATE_READ %0d after core reset: counter %016h bit 136 %b, expected %016h and 1", assoc_a,
                       read_back.counter, read_back.exhausted, kept));

      // enable without a counter write is accepted, and the first frame start finds the bit
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      push_descriptor(90, 40, random32());
      push_descriptor(91, 40, random32());
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b1, 0);
      assoc_control(assoc_a, 1'b1, ERROR);

      // later frames are dropped as well, the other association's go out
      push_descriptor(90, 2 * MAX_PAYLOAD + 8, random32());
      push_descriptor(91, 500, random32());
      push_descriptor(90, 0, random32());
      foreach (expect_queue[i])
        if (expect_queue[i].assoc == assoc_a)
          fail($sformatf("the model sends %s after the core reset", expect_queue[i].label));
      if (model_drop_count[assoc_a] != 5)
        fail($sformatf("the model drops %0d frames of association %0d, expected 5", model_drop_count[assoc_a], assoc_a));
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b1, 0);
      check_status(assoc_b, 1'b1, 1'b0, 0);
      resync_state(assoc_a, 1'b0);

      // writes without the counter keep the bit
      state = random_state();
      write_state(assoc_a, 4'b1011, state);
      resync_state(assoc_a, 1'b0);
      check_status(assoc_a, 1'b0, 1'b1, 0);

      // the counter write clears it, with data bit 136 set, and frames resume at that counter under the same key
      state.counter = kept + 64'(random_range(1, 1000));
      state.exhausted = 1'b1;
      write_state(assoc_a, 4'b0100, state);
      resync_state(assoc_a, 1'b0);
      check_status(assoc_a, 1'b0, 1'b0, 0);
      assoc_control(assoc_a, 1'b1);
      first_new = expect_queue.size();
      push_descriptor(90, 2 * MAX_PAYLOAD + 8, random32());
      push_descriptor(91, 40, random32());
      for (int f = 0; f < 3; f++) begin
        expected_frame entry = expect_queue[first_new + f];
        bit [31:0] sequence_number = {entry.words[3][39:32], entry.words[3][47:40], entry.words[3][55:48],
                                      entry.words[3][63:56]};
        if (entry.assoc != assoc_a || entry.iv != state.counter + 64'(f) ||
            sequence_number != state.counter[31:0] + 32'(f))
          fail($sformatf("frame %0d after the counter write: predicted IV %016h and sequence number %08h, expected %016h",
                         f, entry.iv, sequence_number, state.counter + 64'(f)));
      end
      wait_drained();
      if (wire_next_iv[assoc_a] != state.counter + 64'd3)
        fail($sformatf("association %0d: next IV on the link %016h, expected %016h", assoc_a, wire_next_iv[assoc_a],
                       state.counter + 64'd3));
      check_status(assoc_a, 1'b1, 1'b0, 0);
      check_status(assoc_b, 1'b1, 1'b0, 0);
      resync_state(assoc_a, 1'b0);
    endtask

    // Core reset alone in mid-traffic, with the AES chain full and running, then full and stalled
    static task automatic test_core_reset();
      int exchanges [$] = '{60, 61, 62};
      bit [255:0] data;
      bit refused;
      int resp;
      int sizes [$];
      watchdog_limit = 80000.0;
      setup_two(exchanges);
      for (int i = 0; i < 8; i++)
        push_descriptor(exchanges[i % 3], 2112, random32());
      wait (frames_seen >= 2);
      wait_cycles(random_range(100, 400));
      @(negedge core_clk);
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          // offered through the end of the reset: dropped, since reset disabled every association
          wait_cycles(4);
          push_descriptor(exchanges[0], 24, random32());
        end
      join
      wait_drained();
      check_status(assoc_a, 1'b0, 1'b0, 0);
      check_status(assoc_b, 1'b0, 1'b0, 0);
      resync_state(assoc_a, 1'b1);
      resync_state(assoc_b, 1'b1);
      foreach (exchanges[i])
        resync_context(exchanges[i], 1'b1);
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 3], random_range(1000, 2112), random32());
      wait_drained();

      // chain full and stalled for want of payload
      pay_enable = 1'b0;
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 3], 2112, random32());
      wait_cycles(400);
      @(negedge core_clk);
      reset_pulse(1'b1, 1'b0);
      pay_enable = 1'b1;
      resync_state(assoc_a, 1'b1);
      resync_state(assoc_b, 1'b1);
      foreach (exchanges[i])
        resync_context(exchanges[i], 1'b1);
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 3], random_range(0, 2112), random32());
      wait_drained();

      // a long core reset: CMD is refused, DATA still works
      for (int i = 0; i < 3; i++)
        push_descriptor(exchanges[i % 3], 2112, random32());
      wait_cycles(700);
      @(negedge core_clk);
      fork
        reset_pulse(1'b1, 1'b0, 240);
        begin
          wait_cycles(60);
          command(OP_STATUS_READ, 4'h0, 16'(assoc_a), 256'h5a5a_0000_1234, 2, 2, resp, data, refused);
          if (resp != ERROR)
            fail($sformatf("CMD during core reset answered %s", resp_name(resp)));
          else if (!refused || result_reason != REASON_RESET)
            fail($sformatf("CMD during core reset: RESULT bit 0 %b reason %0d, expected 1 and %0d", refused,
                           result_reason, REASON_RESET));
          if (data[63:0] != 64'h5a5a_0000_1234)
            fail($sformatf("DATA during core reset read %016h, expected 00005a5a00001234", data[63:0]));
        end
      join
      // first access after the core reset ends
      command(OP_STATUS_READ, 4'h0, 16'(assoc_b), 256'h77, 1, 1, resp, data, refused);
      if (resp == OKAY && data[2:0] != 3'b000)
        fail($sformatf("STATUS_READ right after core reset: flags %b, expected 000", data[2:0]));
      if (resp != OKAY && resp != ERROR)
        fail($sformatf("CMD right after core reset answered %s", resp_name(resp)));
      settle_after_reset();
      check_status(assoc_a, 1'b0, 1'b0, 0);
      resync_state(assoc_a, 1'b1);
      resync_state(assoc_b, 1'b1);
      foreach (exchanges[i])
        resync_context(exchanges[i], 1'b1);
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      for (int i = 0; i < 3; i++)
        push_descriptor(exchanges[i % 3], random_range(0, 2112), random32());
      wait_drained();
    endtask

    // hresetn alone and both resets together in mid-traffic
    static task automatic test_ahb_reset();
      int exchanges [$] = '{70, 71};
      int resp;
      watchdog_limit = 80000.0;
      setup_two(exchanges);

      // hresetn alone: frames keep flowing and none is lost
      for (int i = 0; i < 6; i++)
        push_descriptor(exchanges[i % 2], random_range(1500, 2112), random32());
      wait (frames_seen >= 1);
      @(negedge core_clk);
      reset_pulse(1'b0, 1'b1, 16, 4, 1'b1);
      settle_after_reset();
      check_status(assoc_a, 1'b1, 1'b0, -1, 1'b0);
      resync_state(assoc_b, 1'b1, 1'b0);
      wait_drained();

      // hresetn in the middle of a burst of DATA writes
      ahb_ops = {};
      for (int w = 0; w < 8; w++)
        op_write(16'(4 * w), random32());
      for (int i = 0; i < 8; i++)
        push_descriptor(exchanges[i % 2], random_range(0, 400), random32());
      fork
        ahb_run();
        begin
          wait (ahb_started);
          repeat (random_range(4, 20)) @(negedge core_clk);
          reset_pulse(1'b0, 1'b1, 16, 4, 1'b1);
        end
      join
      settle_after_reset();
      check_status(assoc_b, 1'b1, 1'b0, -1, 1'b0);
      wait_drained();
      check_status(assoc_a, 1'b1, 1'b0, 0);

      // both together, with frames in flight
      for (int i = 0; i < 6; i++)
        push_descriptor(exchanges[i % 2], random_range(1000, 2112), random32());
      wait (frames_seen >= 12);
      wait_cycles(random_range(0, 300));
      @(negedge core_clk);
      reset_pulse(1'b1, 1'b1, 16, 4, 1'b1);
      settle_after_reset();
      check_status(assoc_a, 1'b0, 1'b0, 0);
      resync_state(assoc_a, 1'b1);
      resync_state(assoc_b, 1'b1);
      foreach (exchanges[i])
        resync_context(exchanges[i], 1'b1);
      assoc_control(assoc_a, 1'b1);
      assoc_control(assoc_b, 1'b1);
      for (int i = 0; i < 4; i++)
        push_descriptor(exchanges[i % 2], random_range(0, 2112), random32());
      wait_drained();
    endtask

    // A reset asserted in each cycle of an AHB-to-core command, then traffic and a second reset
    // with the handshake idle: no command may be replayed
    static task automatic sweep_once(int kind, int delay, int exchange, ref bit [63:0] fresh);
      bit core = kind != RESET_AHB;
      bit ahb = kind != RESET_CORE;
      int assoc = assoc_c;
      bit [63:0] old_counter = model_state[assoc].counter;
      bit [63:0] target = fresh;
      bit [255:0] data;
      astate_t state;
      xctx_t xctx;
      int resp;
      fresh += 64'h0000_0001_0000_0000;

      // command in progress when the reset hits
      state = model_state[assoc];
      state.counter = target;
      ahb_ops = {};
      for (int w = 0; w < 5; w++)
        op_write(16'(4 * w), state_data(state)[32 * w +: 32]);
      ahb_run();
      ahb_ops = {};
      op_write(ADDR_CMD, {OP_STATE_WRITE, 4'b0100, 8'h00, 16'(assoc)});
      fork
        begin
          ahb_run();
          resp = ahb_resp[0];
        end
        begin
          wait (ahb_started);
          repeat (delay) @(negedge core_clk);
          reset_pulse(core, ahb, 16, 4, ahb);
        end
      join
      sweep_outcomes[kind][resp]++;
      if (!ahb && resp == DROPPED)
        fail("CMD dropped by a core reset alone");

      // DATA works in the first cycle after a core reset alone
      if (!ahb) begin
        ahb_ops = {};
        op_read(16'h0008);
        ahb_run();
        if (ahb_resp[0] != OKAY || ahb_rdata[0] != target[31:0])
          fail($sformatf("DATA2 right after core reset: %s %08h, expected %08h", resp_name(ahb_resp[0]),
                         ahb_rdata[0], target[31:0]));
      end

      // done once or not at all
      command_retry(OP_STATE_READ, 4'h0, 16'(assoc), '0, 0, 4, data);
      state = astate_t'(data);
      if (state.counter != old_counter && state.counter != target)
        fail($sformatf("sweep %0d/%0d: counter %016h, neither %016h nor %016h", kind, delay, state.counter, old_counter, target));
      if (resp == OKAY && state.counter != target)
        fail($sformatf("sweep %0d/%0d: counter write answered OKAY but not done", kind, delay));
      model_state[assoc].counter = state.counter;
      wire_next_iv[assoc] = state.counter;
      if (state.counter == target) begin
        model_state[assoc].exhausted = 1'b0;
        model_exhausted[assoc] = 1'b0;
      end

      // frames, with a context write as the last command before the next reset
      command_retry(OP_ASSOC_CTRL, 4'h1, 16'(assoc), '0, 0, 0, data);
      model_enabled[assoc] = 1'b1;
      xctx = random_context(assoc);
      write_context(exchange, xctx);
      push_descriptor(exchange, random_range(0, 40), random32());
      push_descriptor(exchange, random_range(0, 40), random32());
      wait_drained(4000);
      @(negedge core_clk);
      reset_pulse(core, ahb, 16, 4, ahb);
      command_retry(OP_CTX_READ, 4'h0, 16'(exchange), '0, 0, 4, data);
      if (xctx_t'(data[127:0]) != model_ctx[exchange])
        fail($sformatf("sweep %0d/%0d: xctx %032h after reset, expected %032h (a command replayed?)",
                       kind, delay, data[127:0], model_ctx[exchange]));
      command_retry(OP_STATE_READ, 4'h0, 16'(assoc), '0, 0, 4, data);
      state = astate_t'(data);
      if (state.counter != model_state[assoc].counter)
        fail($sformatf("sweep %0d/%0d: counter %016h after reset, expected %016h", kind, delay, state.counter,
                       model_state[assoc].counter));
      if (!core)
        assoc_control(assoc, 1'b0);
    endtask

    static task automatic test_reset_sweep();
      bit [63:0] fresh = 64'h0000_0100_0000_0000;
      longint span;
      watchdog_limit = 150000.0;
      assoc_c = random_range(0, 63);
      setup_association(assoc_c, 1'b0, random_state());
      write_context(5, random_context(assoc_c));

      // length of an undisturbed command in core cycles
      write_state(assoc_c, 4'b0100, model_state[assoc_c]);
      span = ahb_batch_cycles;
      $display("counter write takes %0d core cycles with RESULT read", span);
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int delay = 0; delay <= span + 4; delay++)
          sweep_once(kind, delay, 5, fresh);

      // every kind must have met the command both in flight and done
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        $display("reset kind %0d: %0d OKAY, %0d ERROR, %0d dropped", kind, sweep_outcomes[kind][OKAY],
                 sweep_outcomes[kind][ERROR], sweep_outcomes[kind][DROPPED]);
        if (sweep_outcomes[kind][OKAY] == 0 || sweep_outcomes[kind][ERROR] + sweep_outcomes[kind][DROPPED] == 0)
          fail($sformatf("reset kind %0d never met a command both in flight and done", kind));
      end
    endtask

    // Random traffic, back-pressure and resets of either domain
    static task automatic test_random();
      int exchanges [$] = '{80, 81, 82, 83};
      watchdog_limit = 150000.0;
      latency_on = 1'b0;
      setup_two(exchanges);
      ready_mode = 1;
      ready_percent = 85;
      for (int epoch = 0; epoch < 8; epoch++) begin
        int action = random_range(0, 4);
        for (int i = 0; i < random_range(3, 7); i++)
          push_descriptor(exchanges[random_range(0, 3)], random_range(0, 1) ? random_range(0, 100) : random_range(100, 4500),
                          random32(), TLAST_GOOD, 0, random_range(0, 20), random_range(0, 2));
        wait_cycles(random_range(100, 2500));
        @(negedge core_clk);
        case (action)
          0: reset_pulse(1'b1, 1'b0, random_range(16, 20), 4, 1'b0);
          1: reset_pulse(1'b0, 1'b1, 16, random_range(4, 6), 1'b1);
          2: reset_pulse(1'b1, 1'b1, 16, 4, 1'b1);
          default: check_status(assoc_a, 1'b1, 1'b0, -1);
        endcase
        settle_after_reset();
        if (action == 0 || action == 2) begin
          resync_state(assoc_a, 1'b1);
          resync_state(assoc_b, 1'b1);
          foreach (exchanges[i])
            resync_context(exchanges[i], 1'b1);
          assoc_control(assoc_a, 1'b1);
          assoc_control(assoc_b, 1'b1);
        end
        if (action == 1)
          check_status(assoc_b, 1'b1, 1'b0, -1);
      end
      wait_drained(100000);
    endtask

  endclass

  initial begin : main
    int reference_failures;
    failures = 0;
    finishing = 1'b0;
    descriptors_pushed = 0;
    frame_uid = 0;
    total_tlast_count = 0;
    total_drop_count = 0;
    for (int a = 0; a < 64; a++) begin
      model_key[a] = '0;
      model_state[a] = '0;
      model_enabled[a] = 1'b0;
      model_exhausted[a] = 1'b0;
      model_tlast_count[a] = 0;
      model_drop_count[a] = 0;
      wire_next_iv[a] = '0;
      reserved_known[a] = 1'b0;
      entry_known[a] = 1'b0;
    end
    for (int x = 0; x < 256; x++) begin
      model_ctx[x] = '0;
      wire_next_seq[x] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    trace_ahb = $test$plusargs("trace_ahb");
    if (!$value$plusargs("ahb_spacing=%d", ahb_spacing))
      ahb_spacing = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;

    bench::power_on_reset();

    reference_failures = gcm_ref::self_check();
    if (reference_failures != 0)
      bench::fail($sformatf("reference model fails %0d of its known-answer checks", reference_failures));

    case (test_name)
      "workload":       bench::test_workload();
      "lengths":        bench::test_lengths();
      "backpressure":   bench::test_backpressure();
      "ahb_traffic":    bench::test_ahb_traffic();
      "tlast":          bench::test_tlast();
      "exhaust":        bench::test_exhaust();
      "exhaust_reset":  bench::test_exhaust_reset();
      "core_reset":     bench::test_core_reset();
      "ahb_reset":      bench::test_ahb_reset();
      "reset_sweep":    bench::test_reset_sweep();
      "random":         bench::test_random();
      default:          bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
