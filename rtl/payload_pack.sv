// Payload packing, ESP trailer, keystream XOR and the hand-off to GHASH and frame merge.
module payload_pack (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    // frame records
    input  logic         rec_push,
    output logic         rec_space,
    input  logic         rec_drop,
    input  logic [5:0]   rec_assoc,
    input  logic [11:0]  rec_p_bytes,
    input  logic [2:0]   rec_pad_len,
    input  logic [7:0]   rec_next_header,
    input  logic [11:0]  rec_c_bytes,
    input  logic [7:0]   rec_nb,
    input  logic         rec_trailer_only,
    input  logic         rec_last_of_desc,
    input  logic [191:0] rec_fc_header,
    input  logic [31:0]  rec_spi,
    input  logic [63:0]  rec_iv,
    // keystream
    input  logic         ks_valid,
    input  logic         ks_two,
    input  logic [127:0] ks_block,
    input  logic [1:0]   ks_meta,
    output logic         ks_pop,
    // payload stream
    input  logic         pay_tvalid,
    output logic         pay_tready,
    input  logic [63:0]  pay_tdata,
    input  logic         pay_tlast,
    output logic         tlast_error,
    // GHASH
    output logic         hdr_valid,
    input  logic         hdr_ready,
    output logic [127:0] hdr_aad0,
    output logic [127:0] hdr_aad1,
    output logic [127:0] hdr_len,
    output logic [127:0] hdr_ekj0,
    output logic [127:0] hdr_trailer_ct,
    output logic         hdr_trailer_only,
    output logic [7:0]   hdr_nb,
    output logic [5:0]   hdr_assoc,
    output logic         blk_valid,
    input  logic         blk_ready,
    output logic [127:0] blk_data,
    // frame merge
    output logic         mq_valid,
    input  logic         mq_ready,
    output logic [127:0] mq_data,
    output logic [1:0]   mq_words,
    output logic         mq_last,
    output logic         mq_discard
);

    localparam int REC_W = 1 + 6 + 12 + 3 + 8 + 12 + 8 + 1 + 1 + 192 + 32 + 64;

    localparam logic [1:0] KIND_J0      = 2'd1;
    localparam logic [1:0] KIND_TRAILER = 2'd2;

    localparam logic [1:0] SEQ_IDLE    = 2'd0;
    localparam logic [1:0] SEQ_TRAILER = 2'd1;
    localparam logic [1:0] SEQ_RUN     = 2'd2;

    localparam logic [1:0] BEAT_NONE  = 2'd0;
    localparam logic [1:0] BEAT_HALF  = 2'd1;
    localparam logic [1:0] BEAT_BLOCK = 2'd2;

    // RECORD QUEUE
    logic         rq_valid;
    logic         rq_pop;
    logic         h_drop;
    logic [5:0]   h_assoc;
    logic [11:0]  h_p_bytes;
    logic [2:0]   h_pad_len;
    logic [7:0]   h_next_header;
    logic [11:0]  h_c_bytes;
    logic [7:0]   h_nb;
    logic         h_trailer_only;
    logic         h_last_of_desc;
    logic [191:0] h_fc_header;
    logic [31:0]  h_spi;
    logic [63:0]  h_iv;
    logic [1:0]   unused_count;

    reg_fifo #(
        .WIDTH (REC_W),
        .DEPTH (2)
    ) u_record_queue (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (rec_push),
        .push_data ({rec_drop, rec_assoc, rec_p_bytes, rec_pad_len, rec_next_header, rec_c_bytes,
                     rec_nb, rec_trailer_only, rec_last_of_desc, rec_fc_header, rec_spi,
                     rec_iv}),
        .pop       (rq_pop),
        .head      ({h_drop, h_assoc, h_p_bytes, h_pad_len, h_next_header, h_c_bytes,
                     h_nb, h_trailer_only, h_last_of_desc, h_fc_header, h_spi,
                     h_iv}),
        .not_empty (rq_valid),
        .not_full  (rec_space),
        .count     (unused_count)
    );

    // CONTROL STATE
    logic [1:0]   seq_state;
    logic [1:0]   seq_state_next;
    logic         cur_drop;
    logic         cur_drop_next;
    logic         no_block;
    logic         no_block_next;
    logic [8:0]   beats_left;
    logic [8:0]   beats_left_next;
    logic         block_half;
    logic         block_half_next;
    logic         frame_discard;
    logic         frame_discard_next;
    logic         zero_fill;
    logic         zero_fill_next;
    logic         drain;
    logic         drain_next;
    logic         hdr_pending;
    logic         hdr_pending_next;
    logic [1:0]   entries_left;
    logic [1:0]   entries_left_next;
    logic         tail_pending;
    logic         tail_pending_next;
    logic         beat_valid;
    logic         beat_valid_next;
    logic [1:0]   beat_kind;
    logic [1:0]   beat_kind_next;
    logic         beat_final;
    logic         beat_final_next;
    logic         beat_second;
    logic         out_valid;
    logic         out_valid_next;
    logic         pay_ready_q;
    logic         pay_ready_next;
    logic         fill_ready_q;
    logic         fill_ready_next;
    logic         error_next;

    // HANDSHAKES
    logic         take_fill;
    logic         beat_open;
    logic         frame_start;
    logic         trailer_take;
    logic         hdr_fire;
    logic         out_ghash;
    logic         out_fire;
    logic         out_free;
    logic         load_block;
    logic         load_tail;
    logic         load_entry;
    logic         frame_end;
    logic         ks_ahead;

    assign take_fill = fill_ready_q;
    assign beat_open = pay_ready_q || fill_ready_q;

    assign frame_start  = (seq_state == SEQ_IDLE) && rq_valid && (h_drop || (ks_valid && (ks_meta == KIND_J0)));
    assign trailer_take = (seq_state == SEQ_TRAILER) && ks_valid && (ks_meta == KIND_TRAILER);
    assign hdr_fire     = hdr_valid && hdr_ready;

    assign out_fire   = out_valid && mq_ready && (!out_ghash || blk_ready);
    assign out_free   = !out_valid || out_fire;
    assign load_block = beat_valid && (beat_kind == BEAT_BLOCK);
    assign load_tail  = !load_block && tail_pending && out_free;
    assign load_entry = !load_block && !tail_pending && (entries_left != 2'd0) && out_free;

    assign frame_end = beat_valid && beat_final;

    assign ks_pop = (frame_start && !h_drop) || trailer_take || load_block;

    // Keystream for a completing beat must be present one cycle after it is taken
    assign ks_ahead = ks_pop ? ks_two : ks_valid;

    // NEXT STATE
    always_comb begin
        seq_state_next    = seq_state;
        cur_drop_next     = cur_drop;
        no_block_next     = no_block;
        hdr_pending_next  = hdr_pending;
        entries_left_next = entries_left;
        tail_pending_next = tail_pending;
        out_valid_next    = out_valid;
        rq_pop            = 1'b0;

        // frame start
        if (frame_start) begin
            cur_drop_next = h_drop;
            no_block_next = h_p_bytes == 12'd0;
            if (h_drop && zero_fill) begin
                rq_pop = 1'b1;
            end else if (h_drop) begin
                seq_state_next = SEQ_RUN;
            end else begin
                entries_left_next = 2'd3;
                if (h_trailer_only) begin
                    seq_state_next = SEQ_TRAILER;
                end else begin
                    seq_state_next   = SEQ_RUN;
                    hdr_pending_next = 1'b1;
                end
            end
        end

        if (trailer_take) begin
            seq_state_next   = SEQ_RUN;
            hdr_pending_next = 1'b1;
        end

        if (hdr_fire)
            hdr_pending_next = 1'b0;

        // frame end
        if (frame_end) begin
            rq_pop         = 1'b1;
            seq_state_next = SEQ_IDLE;
            if (!cur_drop && h_trailer_only)
                tail_pending_next = 1'b1;
        end

        // output register
        if (out_fire)
            out_valid_next = 1'b0;
        if (load_block || load_tail || load_entry)
            out_valid_next = 1'b1;
        if (load_tail)
            tail_pending_next = 1'b0;
        if (load_entry)
            entries_left_next = entries_left - 2'd1;
    end

    // GHASH PACING
    // Estimated multiplier work queued in GHASH, four cycles a product. The last beat of a frame
    // is admitted only when less than one product is ahead of it, which bounds the tag latency
    // while the early products of a short frame are still running.
    localparam logic [5:0] PACE_LIMIT = 6'd3;

    logic [5:0] ghash_backlog;
    logic [5:0] ghash_backlog_next;

    always_comb begin
        ghash_backlog_next = ghash_backlog - 6'(ghash_backlog != 6'd0);
        if (hdr_fire)
            ghash_backlog_next = ghash_backlog_next + (h_trailer_only ? 6'd16 : 6'd12);
        if (blk_valid && blk_ready)
            ghash_backlog_next = ghash_backlog_next + 6'd4;
    end

    always_ff @(posedge clk) begin
        if (rst)
            ghash_backlog <= '0;
        else
            ghash_backlog <= ghash_backlog_next;
    end

    // PAYLOAD OUTCOMES
    // The payload port arrives late in the cycle, so the beat-dependent state is worked out for
    // each outcome (no beat, beat, beat with tlast) and pay_tvalid and pay_tlast only pick one of
    // the finished results.
    localparam int OUTCOME_IDLE = 0;
    localparam int OUTCOME_BEAT = 1;
    localparam int OUTCOME_LAST = 2;

    logic         real_beat;
    logic         beat_tlast;
    logic         take_frame;
    logic         early_tlast;
    logic         late_tlast;
    logic         beat_completes;
    logic         needs_slot;
    logic         allow_beat;
    logic [8:0]   beats_left_if    [3];
    logic         block_half_if    [3];
    logic         frame_discard_if [3];
    logic         zero_fill_if     [3];
    logic         drain_if         [3];
    logic         beat_valid_if    [3];
    logic [1:0]   beat_kind_if     [3];
    logic         beat_final_if    [3];
    logic         pay_ready_if     [3];
    logic         fill_ready_if    [3];
    logic         error_if         [3];

    assign beat_completes = block_half || (beats_left == 9'd1);

    always_comb begin
        for (int outcome = 0; outcome < 3; outcome++) begin
            real_beat   = pay_ready_q && (outcome != OUTCOME_IDLE);
            beat_tlast  = outcome == OUTCOME_LAST;
            take_frame  = (real_beat && !drain) || take_fill;
            early_tlast = real_beat && !drain && beat_tlast && !((beats_left == 9'd1) && h_last_of_desc);
            late_tlast  = real_beat && !drain && !beat_tlast && (beats_left == 9'd1) && h_last_of_desc;

            beats_left_if[outcome]    = beats_left;
            block_half_if[outcome]    = block_half;
            frame_discard_if[outcome] = frame_discard;
            zero_fill_if[outcome]     = zero_fill;
            drain_if[outcome]         = drain;
            beat_valid_if[outcome]    = take_frame;
            beat_kind_if[outcome]     = BEAT_NONE;
            beat_final_if[outcome]    = (beats_left == 9'd1) || (cur_drop && early_tlast);
            error_if[outcome]         = early_tlast || late_tlast;

            // frame start
            if (frame_start) begin
                beats_left_if[outcome]    = (h_p_bytes == 12'd0) ? 9'd1 : 9'((h_p_bytes + 12'd7) >> 3);
                block_half_if[outcome]    = 1'b0;
                frame_discard_if[outcome] = zero_fill;
                if (h_drop && zero_fill && h_last_of_desc)
                    zero_fill_if[outcome] = 1'b0;
            end

            // beats taken
            if (take_frame) begin
                beats_left_if[outcome] = beats_left - 9'd1;
                if (!cur_drop && !no_block) begin
                    if (beat_completes)
                        beat_kind_if[outcome] = BEAT_BLOCK;
                    else
                        beat_kind_if[outcome] = BEAT_HALF;
                    block_half_if[outcome] = !beat_completes;
                end
                if (early_tlast || late_tlast)
                    frame_discard_if[outcome] = 1'b1;
                if (early_tlast && !(h_last_of_desc && beat_final_if[outcome]))
                    zero_fill_if[outcome] = 1'b1;
                if (late_tlast)
                    drain_if[outcome] = 1'b1;
                if (cur_drop && early_tlast)
                    beats_left_if[outcome] = 9'd0;
            end

            if (real_beat && drain && beat_tlast)
                drain_if[outcome] = 1'b0;

            if (frame_end && h_last_of_desc)
                zero_fill_if[outcome] = 1'b0;

            // admission
            // A beat that completes a block is taken only when the output register will be free
            // for it and its keystream is present, so at most one ciphertext block ever waits in
            // front of GHASH.
            needs_slot = block_half_if[outcome] || (beats_left_if[outcome] == 9'd1);
            allow_beat = (seq_state_next == SEQ_RUN) && (beats_left_if[outcome] != 9'd0) && !drain_if[outcome];
            if (!cur_drop_next && needs_slot) begin
                allow_beat = allow_beat
                          && !out_valid_next
                          && !(beat_valid_if[outcome] && (beat_kind_if[outcome] == BEAT_BLOCK))
                          && !tail_pending_next
                          && (entries_left_next == 2'd0)
                          && !hdr_pending_next
                          && ((beats_left_if[outcome] != 9'd1) || (ghash_backlog_next <= PACE_LIMIT))
                          && (no_block_next || ks_ahead);
            end
            pay_ready_if[outcome]  = (allow_beat && !zero_fill_if[outcome]) || drain_if[outcome];
            fill_ready_if[outcome] = allow_beat && zero_fill_if[outcome];
        end
    end

    // OUTCOME SELECT
    assign beats_left_next    = pay_tvalid ? (pay_tlast ? beats_left_if[OUTCOME_LAST] : beats_left_if[OUTCOME_BEAT]) : beats_left_if[OUTCOME_IDLE];
    assign block_half_next    = pay_tvalid ? (pay_tlast ? block_half_if[OUTCOME_LAST] : block_half_if[OUTCOME_BEAT]) : block_half_if[OUTCOME_IDLE];
    assign frame_discard_next = pay_tvalid ? (pay_tlast ? frame_discard_if[OUTCOME_LAST] : frame_discard_if[OUTCOME_BEAT]) : frame_discard_if[OUTCOME_IDLE];
    assign zero_fill_next     = pay_tvalid ? (pay_tlast ? zero_fill_if[OUTCOME_LAST] : zero_fill_if[OUTCOME_BEAT]) : zero_fill_if[OUTCOME_IDLE];
    assign drain_next         = pay_tvalid ? (pay_tlast ? drain_if[OUTCOME_LAST] : drain_if[OUTCOME_BEAT]) : drain_if[OUTCOME_IDLE];
    assign beat_valid_next    = pay_tvalid ? (pay_tlast ? beat_valid_if[OUTCOME_LAST] : beat_valid_if[OUTCOME_BEAT]) : beat_valid_if[OUTCOME_IDLE];
    assign beat_kind_next     = pay_tvalid ? (pay_tlast ? beat_kind_if[OUTCOME_LAST] : beat_kind_if[OUTCOME_BEAT]) : beat_kind_if[OUTCOME_IDLE];
    assign beat_final_next    = pay_tvalid ? (pay_tlast ? beat_final_if[OUTCOME_LAST] : beat_final_if[OUTCOME_BEAT]) : beat_final_if[OUTCOME_IDLE];
    assign pay_ready_next     = pay_tvalid ? (pay_tlast ? pay_ready_if[OUTCOME_LAST] : pay_ready_if[OUTCOME_BEAT]) : pay_ready_if[OUTCOME_IDLE];
    assign fill_ready_next    = pay_tvalid ? (pay_tlast ? fill_ready_if[OUTCOME_LAST] : fill_ready_if[OUTCOME_BEAT]) : fill_ready_if[OUTCOME_IDLE];
    assign error_next         = pay_tvalid ? (pay_tlast ? error_if[OUTCOME_LAST] : error_if[OUTCOME_BEAT]) : error_if[OUTCOME_IDLE];

    always_ff @(posedge clk) begin
        if (rst) begin
            seq_state     <= SEQ_IDLE;
            cur_drop      <= 1'b0;
            no_block      <= 1'b0;
            beats_left    <= '0;
            block_half    <= 1'b0;
            frame_discard <= 1'b0;
            zero_fill     <= 1'b0;
            drain         <= 1'b0;
            hdr_pending   <= 1'b0;
            entries_left  <= '0;
            tail_pending  <= 1'b0;
            beat_valid    <= 1'b0;
            beat_kind     <= BEAT_NONE;
            out_valid     <= 1'b0;
            pay_ready_q   <= 1'b0;
            fill_ready_q  <= 1'b0;
            tlast_error   <= 1'b0;
        end else begin
            seq_state     <= seq_state_next;
            cur_drop      <= cur_drop_next;
            no_block      <= no_block_next;
            beats_left    <= beats_left_next;
            block_half    <= block_half_next;
            frame_discard <= frame_discard_next;
            zero_fill     <= zero_fill_next;
            drain         <= drain_next;
            hdr_pending   <= hdr_pending_next;
            entries_left  <= entries_left_next;
            tail_pending  <= tail_pending_next;
            beat_valid    <= beat_valid_next;
            beat_kind     <= beat_kind_next;
            out_valid     <= out_valid_next;
            pay_ready_q   <= pay_ready_next;
            fill_ready_q  <= fill_ready_next;
            tlast_error   <= error_next;
        end
    end

    // Held low in the first cycle of a reset, before the registers clear
    assign pay_tready = pay_ready_q && !rst;

    // FRAME CONSTANTS
    logic [4:0]   last_fill;         // payload bytes in the last payload block
    logic [15:0]  payload_mask;
    logic [15:0]  cipher_mask;
    logic [127:0] trailer_image;
    logic         final_words;
    logic [127:0] ekj0;
    logic [31:0]  trailer_ct;
    logic [31:0]  trailer_plain;
    logic [31:0]  tail_ct;
    logic         tail_discard;
    logic [4:0]   offset;
    logic [15:0]  payload_mask_in;
    logic [15:0]  cipher_mask_in;
    logic [127:0] trailer_image_in;

    assign last_fill = (h_p_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, h_p_bytes[3:0]};

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            offset                             = 5'(i) - last_fill;
            payload_mask_in[i]                 = 5'(i) < last_fill;
            trailer_image_in[127 - 8 * i -: 8] = 8'd0;
            if (!payload_mask_in[i]) begin
                if (offset < {2'b00, h_pad_len})
                    trailer_image_in[127 - 8 * i -: 8] = 8'(offset) + 8'd1;
                else if (offset == {2'b00, h_pad_len})
                    trailer_image_in[127 - 8 * i -: 8] = {5'd0, h_pad_len};
                else if (offset == {2'b00, h_pad_len} + 5'd1)
                    trailer_image_in[127 - 8 * i -: 8] = h_next_header;
            end
            if (h_trailer_only)
                cipher_mask_in[i] = 1'b1;
            else
                cipher_mask_in[i] = h_c_bytes[3] ? (i < 12) : (i < 4);
        end
    end

    assign trailer_plain = {5'd0, h_pad_len - 3'd1, 5'd0, h_pad_len, 5'd0, h_pad_len, h_next_header};

    always_ff @(posedge clk) begin
        if (frame_start) begin
            payload_mask  <= payload_mask_in;
            cipher_mask   <= cipher_mask_in;
            trailer_image <= trailer_image_in;
            final_words   <= h_c_bytes[3];
            ekj0          <= ks_block;
        end
        if (trailer_take)
            trailer_ct <= trailer_plain ^ ks_block[127:96];
        if (frame_end) begin
            tail_ct      <= trailer_ct;
            tail_discard <= frame_discard;
        end
    end

    // BEAT STAGE
    logic [63:0]  beat_data;
    logic [63:0]  half_data;
    logic [127:0] block_source;
    logic [127:0] block_plain;
    logic [127:0] block_cipher;
    logic [15:0]  use_payload;
    logic [15:0]  keep_cipher;

    // Loaded whenever a beat can be taken, so pay_tvalid does not reach the enables. The beat
    // registers are only read in the cycle after a beat is taken.
    always_ff @(posedge clk) begin
        if (beat_open) begin
            beat_data   <= take_fill ? 64'd0 : pay_tdata;
            beat_final  <= beat_final_next;
            beat_second <= block_half;
        end
        if (beat_valid && (beat_kind == BEAT_HALF))
            half_data <= beat_data;
    end

    assign use_payload = beat_final ? payload_mask : 16'hFFFF;
    // Bytes 0 to 3 of a final block always carry cipher text, so their mask bits are not read
    assign keep_cipher = beat_final ? {cipher_mask[15:4], 4'hF} : 16'hFFFF;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            block_source[127 - 8 * i -: 8] = beat_second ? half_data[8 * i +: 8] : beat_data[8 * i +: 8];
            block_source[63 - 8 * i -: 8]  = beat_data[8 * i +: 8];
        end
        for (int i = 0; i < 16; i++) begin
            block_plain[127 - 8 * i -: 8]  = use_payload[i] ? block_source[127 - 8 * i -: 8] : trailer_image[127 - 8 * i -: 8];
            block_cipher[127 - 8 * i -: 8] = keep_cipher[i] ? (block_plain[127 - 8 * i -: 8] ^ ks_block[127 - 8 * i -: 8]) : 8'd0;
        end
    end

    // OUTPUT REGISTER
    logic [127:0] out_data;
    logic [1:0]   out_words;
    logic         out_last;
    logic         out_discard;

    always_ff @(posedge clk) begin
        if (load_block) begin
            out_data    <= block_cipher;
            out_ghash   <= 1'b1;
            out_words   <= (beat_final && !h_trailer_only) ? {1'b0, final_words} : 2'd2;
            out_last    <= beat_final && !h_trailer_only;
            out_discard <= frame_discard;
        end else if (load_tail) begin
            out_data    <= {tail_ct, 96'd0};
            out_ghash   <= 1'b0;
            out_words   <= 2'd0;
            out_last    <= 1'b1;
            out_discard <= tail_discard;
        end else if (load_entry) begin
            out_ghash   <= 1'b0;
            out_last    <= 1'b0;
            out_discard <= 1'b0;
            case (entries_left)
                2'd3: begin
                    out_data  <= h_fc_header[191:64];
                    out_words <= 2'd2;
                end
                2'd2: begin
                    out_data  <= {h_fc_header[63:0], h_spi, h_iv[31:0]};
                    out_words <= 2'd2;
                end
                default: begin
                    out_data  <= {h_iv, 64'd0};
                    out_words <= 2'd1;
                end
            endcase
        end
    end

    assign blk_valid  = out_valid && out_ghash && mq_ready;
    assign blk_data   = out_data;
    assign mq_valid   = out_valid && (!out_ghash || blk_ready);
    assign mq_data    = out_data;
    assign mq_words   = out_words;
    assign mq_last    = out_last;
    assign mq_discard = out_discard;

    // GHASH FRAME RECORD
    // Offered only once the previous frame's last block has left for GHASH, so that GHASH sees
    // every frame's header ahead of its blocks and after the previous frame's blocks.
    assign hdr_valid        = hdr_pending && !(out_valid && out_ghash);
    assign hdr_aad0         = h_fc_header[191:64];
    assign hdr_aad1         = {h_fc_header[63:0], h_spi, h_iv[31:0]};
    assign hdr_len          = {64'd256, 49'd0, h_c_bytes, 3'd0};
    assign hdr_ekj0         = ekj0;
    assign hdr_trailer_ct   = {trailer_ct, 96'd0};
    assign hdr_trailer_only = h_trailer_only;
    assign hdr_nb           = h_nb;
    assign hdr_assoc        = h_assoc;

endmodule
