// Descriptor cutting, frame headers and the read-modify-write slot for contexts, states and commands.
module frame_builder (
    input  logic         clk,
    input  logic         rst,
    // descriptors
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [63:0]  desc_data,
    // configuration commands
    input  logic         cmd_valid,
    input  logic [3:0]   cmd_op,
    input  logic [3:0]   cmd_flags,
    input  logic [15:0]  cmd_index,
    input  logic [255:0] cmd_data,
    output logic         cmd_done,
    output logic         cmd_error,
    output logic [255:0] cmd_rdata,
    // round-key writes
    output logic         key_wr_valid,
    input  logic         key_wr_done,
    output logic [3:0]   key_wr_round,
    output logic [5:0]   key_wr_assoc,
    output logic [127:0] key_wr_data,
    // key-power RAM access
    output logic         hpow_req_valid,
    output logic         hpow_req_write,
    output logic [7:0]   hpow_req_addr,
    output logic [127:0] hpow_req_wdata,
    input  logic         hpow_req_done,
    input  logic [127:0] hpow_req_rdata,
    // frame records
    output logic         fr_valid,
    input  logic         fr_ready,
    output logic         fr_drop,
    output logic [5:0]   fr_assoc,
    output logic [11:0]  fr_p_bytes,
    output logic [2:0]   fr_pad_len,
    output logic [7:0]   fr_next_header,
    output logic [11:0]  fr_c_bytes,
    output logic [7:0]   fr_nb,
    output logic         fr_trailer_only,
    output logic         fr_first_of_desc,
    output logic         fr_last_of_desc,
    output logic [191:0] fr_fc_header,
    output logic [31:0]  fr_spi,
    output logic [31:0]  fr_seq,
    output logic [63:0]  fr_iv,
    output logic [31:0]  fr_salt,
    // datapath completion
    input  logic         frame_done,
    input  logic         tlast_error
);

    localparam logic [15:0] MAX_FRAME_BYTES = 16'd2112;

    // Association-state entry: SPI 31:0, salt 63:32, counter 127:64, next header 135:128, and the
    // exhausted bit 136, kept in the RAM so that a core reset does not clear it. 255:137 are reserved.
    localparam int ENTRY_EXHAUSTED = 136;

    localparam logic [3:0] OP_KEY_WRITE   = 4'd1;
    localparam logic [3:0] OP_HPOW_WRITE  = 4'd2;
    localparam logic [3:0] OP_HPOW_READ   = 4'd3;
    localparam logic [3:0] OP_STATE_WRITE = 4'd4;
    localparam logic [3:0] OP_STATE_READ  = 4'd5;
    localparam logic [3:0] OP_CTX_WRITE   = 4'd6;
    localparam logic [3:0] OP_CTX_READ    = 4'd7;
    localparam logic [3:0] OP_ASSOC_CTRL  = 4'd8;
    localparam logic [3:0] OP_STATUS_READ = 4'd9;

    typedef enum logic [3:0] {
        SLOT_IDLE,
        FRAME_CTX_READ,
        FRAME_CTX_DATA,
        FRAME_STATE_READ,
        FRAME_STATE_DATA,
        FRAME_EMIT,
        CMD_CHECK,
        CMD_RUN,
        CMD_KEY,
        CMD_HPOW,
        CMD_STATE_READ,
        CMD_STATE_DATA,
        CMD_MERGE,
        CMD_CTX_READ,
        CMD_CTX_DATA
    } slot_state_t;

    slot_state_t slot_state;

    // RAM PORTS AND WORK REGISTERS
    logic         xctx_ce;
    logic         xctx_we;
    logic [7:0]   xctx_addr;
    logic [127:0] xctx_rdata;
    logic         astate_ce;
    logic         astate_we;
    logic [5:0]   slot_assoc;           // association of the operation in the slot
    logic [255:0] astate_rdata;
    logic [127:0] ctx_word;             // u_xctx write data
    logic [255:0] state_word;           // u_astate write data and command result

    // DESCRIPTOR CUTTER
    logic         desc_accept;
    logic         desc_open;
    logic         cut_valid;
    logic         cut_valid_next;
    logic [15:0]  cut_remaining;
    logic [7:0]   cut_exchange;
    logic [31:0]  cut_offset;
    logic         cut_first;
    logic         frame_last;
    logic [11:0]  frame_bytes;
    logic [2:0]   frame_pad;
    logic [8:0]   frame_c_words;        // C div 8, C mod 8 is always 4

    // FLAGS AND COUNTS
    logic [63:0]  enabled;
    logic [63:0]  exhausted;
    logic [15:0]  tlast_error_count;
    logic [15:0]  dropped_count;
    logic         look_enabled;
    logic         look_exhausted;
    logic         look_inflight;
    logic         inflight_hit;
    logic         inflight_full;

    // COMMAND
    logic         cmd_busy;
    logic [3:0]   cmd_op_q;
    logic [3:0]   cmd_flags_q;
    logic [9:0]   cmd_index_q;
    logic         cmd_range_ok;
    logic [5:0]   cmd_assoc_in;
    logic         cmd_range_in;
    logic         cmd_guarded;
    logic         cmd_refused;
    logic [255:0] merged_state;
    logic [255:0] status_word;

    // ARBITRATION
    logic         frame_pending;
    logic         cmd_pending;
    logic         frame_older;
    logic         take_cmd;
    logic         take_frame;
    logic         emit;
    logic         frame_drop;
    logic         frame_wraps;
    logic [23:0]  f_ctl;
    logic [8:0]   fr_c_words_q;
    logic [191:0] fr_fc_header_q;

    logic         unused_desc_bits;

    assign unused_desc_bits = ^desc_data[31:24];

    // RAMS
    sram_sp_256x128 u_xctx (
        .clk   (clk),
        .ce    (xctx_ce),
        .we    (xctx_we),
        .addr  (xctx_addr),
        .wdata (ctx_word),
        .rdata (xctx_rdata)
    );

    sram_sp_64x256 u_astate (
        .clk   (clk),
        .ce    (astate_ce),
        .we    (astate_we),
        .addr  (slot_assoc),
        .wdata (state_word),
        .rdata (astate_rdata)
    );

    // FRAMES IN FLIGHT
    inflight_tracker #(
        .DEPTH (4)
    ) u_inflight (
        .clk         (clk),
        .rst         (rst),
        .push        (emit && !frame_drop),
        .push_assoc  (slot_assoc),
        .pop         (frame_done),
        .query_assoc (slot_assoc),
        .query_hit   (inflight_hit),
        .full        (inflight_full)
    );

    // SLOT ARBITRATION
    // A frame start is offered only while the record register is empty and fewer than four
    // frames are in flight, so a stalled datapath never holds commands out of the slot.
    assign frame_pending = cut_valid && !fr_valid && !inflight_full;
    assign cmd_pending   = cmd_valid && !cmd_busy;
    assign take_cmd      = (slot_state == SLOT_IDLE) && cmd_pending && !(frame_pending && frame_older);
    assign take_frame    = (slot_state == SLOT_IDLE) && frame_pending && !take_cmd;

    always_ff @(posedge clk) begin
        if (rst)
            frame_older <= 1'b0;
        else
            frame_older <= frame_pending && (frame_older || !cmd_pending);
    end

    // DESCRIPTOR INTAKE
    assign desc_accept = desc_valid && desc_ready;
    assign emit        = slot_state == FRAME_EMIT;

    always_comb begin
        cut_valid_next = cut_valid;
        if (desc_accept)
            cut_valid_next = 1'b1;
        else if (emit && frame_last)
            cut_valid_next = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cut_valid <= 1'b0;
            desc_open <= 1'b0;
        end else begin
            cut_valid <= cut_valid_next;
            desc_open <= !cut_valid_next;
        end
    end

    // Gated with rst so that no descriptor is taken in the first cycle of a reset
    assign desc_ready = desc_open && !rst;

    always_ff @(posedge clk) begin
        if (desc_accept) begin
            cut_remaining <= desc_data[15:0];
            cut_exchange  <= desc_data[23:16];
            cut_offset    <= desc_data[63:32];
            cut_first     <= 1'b1;
        end else if (emit) begin
            cut_remaining <= cut_remaining - MAX_FRAME_BYTES;
            cut_offset    <= cut_offset + 32'(MAX_FRAME_BYTES);
            cut_first     <= 1'b0;
        end
    end

    // FRAME SIZE
    // These registers follow cut_remaining two cycles late. A frame start needs at least five
    // cycles from descriptor intake or from the previous record, so they are settled at FRAME_EMIT.
    always_ff @(posedge clk) begin
        frame_last    <= cut_remaining <= MAX_FRAME_BYTES;
        frame_bytes   <= (cut_remaining <= MAX_FRAME_BYTES) ? cut_remaining[11:0] : MAX_FRAME_BYTES[11:0];
        frame_pad     <= 3'd2 - frame_bytes[2:0];
        frame_c_words <= frame_bytes[11:3] + 9'(frame_bytes[2:0] >= 3'd3);
    end

    // COMMAND DECODE
    always_comb begin
        cmd_assoc_in = cmd_index[5:0];
        cmd_range_in = 1'b0;
        case (cmd_op)
            OP_KEY_WRITE: begin
                cmd_assoc_in = cmd_index[9:4];
                cmd_range_in = (cmd_index[15:10] == '0) && (cmd_index[3:0] != 4'hF);
            end
            OP_HPOW_WRITE, OP_HPOW_READ: begin
                cmd_assoc_in = cmd_index[7:2];
                cmd_range_in = cmd_index[15:8] == '0;
            end
            OP_STATE_WRITE, OP_STATE_READ, OP_ASSOC_CTRL, OP_STATUS_READ: begin
                cmd_range_in = cmd_index[15:6] == '0;
            end
            OP_CTX_WRITE, OP_CTX_READ: begin
                cmd_range_in = cmd_index[15:8] == '0;
            end
            default: begin
                cmd_range_in = 1'b0;
            end
        endcase
    end

    assign cmd_guarded = (cmd_op_q == OP_KEY_WRITE) || (cmd_op_q == OP_HPOW_WRITE) || (cmd_op_q == OP_STATE_WRITE);
    assign cmd_refused = !cmd_range_ok
                      || (cmd_guarded && (look_enabled || look_inflight))
                      || ((cmd_op_q == OP_ASSOC_CTRL) && cmd_flags_q[0] && look_exhausted);

    always_ff @(posedge clk) begin
        if (take_cmd) begin
            cmd_op_q     <= cmd_op;
            cmd_flags_q  <= cmd_flags;
            cmd_index_q  <= cmd_index[9:0];
            cmd_range_ok <= cmd_range_in;
        end
    end

    // STATE FIELD UPDATE
    always_comb begin
        merged_state = state_word;
        if (cmd_flags_q[0])
            merged_state[31:0] = cmd_data[31:0];
        if (cmd_flags_q[1])
            merged_state[63:32] = cmd_data[63:32];
        if (cmd_flags_q[2]) begin
            merged_state[127:64]          = cmd_data[127:64];
            merged_state[ENTRY_EXHAUSTED] = 1'b0;
        end
        if (cmd_flags_q[3])
            merged_state[135:128] = cmd_data[135:128];
    end

    always_comb begin
        status_word         = '0;
        status_word[0]      = look_enabled;
        status_word[1]      = look_exhausted;
        status_word[2]      = look_inflight;
        status_word[47:32]  = tlast_error_count;
        status_word[79:64]  = dropped_count;
    end

    // SLOT SEQUENCE
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_state     <= SLOT_IDLE;
            xctx_ce        <= 1'b0;
            xctx_we        <= 1'b0;
            astate_ce      <= 1'b0;
            astate_we      <= 1'b0;
            cmd_busy       <= 1'b0;
            cmd_done       <= 1'b0;
            cmd_error      <= 1'b0;
            key_wr_valid   <= 1'b0;
            hpow_req_valid <= 1'b0;
            hpow_req_write <= 1'b0;
        end else begin
            xctx_ce   <= 1'b0;
            xctx_we   <= 1'b0;
            astate_ce <= 1'b0;
            astate_we <= 1'b0;
            cmd_done  <= 1'b0;
            cmd_error <= 1'b0;

            // The bridge lowers cmd_valid after cmd_done; until then the command is not taken again
            if (!cmd_valid)
                cmd_busy <= 1'b0;

            case (slot_state)
                SLOT_IDLE: begin
                    if (take_cmd) begin
                        cmd_busy   <= 1'b1;
                        slot_state <= CMD_CHECK;
                    end else if (take_frame) begin
                        xctx_ce    <= 1'b1;
                        slot_state <= FRAME_CTX_READ;
                    end
                end

                FRAME_CTX_READ: begin
                    slot_state <= FRAME_CTX_DATA;
                end

                FRAME_CTX_DATA: begin
                    astate_ce  <= 1'b1;
                    slot_state <= FRAME_STATE_READ;
                end

                FRAME_STATE_READ: begin
                    slot_state <= FRAME_STATE_DATA;
                end

                FRAME_STATE_DATA: begin
                    slot_state <= FRAME_EMIT;
                end

                FRAME_EMIT: begin
                    if (!frame_drop) begin
                        xctx_ce   <= 1'b1;
                        xctx_we   <= 1'b1;
                        astate_ce <= 1'b1;
                        astate_we <= 1'b1;
                    end
                    slot_state <= SLOT_IDLE;
                end

                CMD_CHECK: begin
                    slot_state <= CMD_RUN;
                end

                CMD_RUN: begin
                    if (cmd_refused) begin
                        cmd_done   <= 1'b1;
                        cmd_error  <= 1'b1;
                        slot_state <= SLOT_IDLE;
                    end else begin
                        case (cmd_op_q)
                            OP_KEY_WRITE: begin
                                key_wr_valid <= 1'b1;
                                slot_state   <= CMD_KEY;
                            end
                            OP_HPOW_WRITE, OP_HPOW_READ: begin
                                hpow_req_valid <= 1'b1;
                                hpow_req_write <= cmd_op_q == OP_HPOW_WRITE;
                                slot_state     <= CMD_HPOW;
                            end
                            OP_STATE_WRITE, OP_STATE_READ: begin
                                astate_ce  <= 1'b1;
                                slot_state <= CMD_STATE_READ;
                            end
                            OP_CTX_WRITE: begin
                                xctx_ce    <= 1'b1;
                                xctx_we    <= 1'b1;
                                cmd_done   <= 1'b1;
                                slot_state <= SLOT_IDLE;
                            end
                            OP_CTX_READ: begin
                                xctx_ce    <= 1'b1;
                                slot_state <= CMD_CTX_READ;
                            end
                            default: begin
                                cmd_done   <= 1'b1;
                                slot_state <= SLOT_IDLE;
                            end
                        endcase
                    end
                end

                CMD_KEY: begin
                    if (key_wr_done) begin
                        key_wr_valid <= 1'b0;
                        cmd_done     <= 1'b1;
                        slot_state   <= SLOT_IDLE;
                    end
                end

                CMD_HPOW: begin
                    if (hpow_req_done) begin
                        hpow_req_valid <= 1'b0;
                        cmd_done       <= 1'b1;
                        slot_state     <= SLOT_IDLE;
                    end
                end

                CMD_STATE_READ: begin
                    slot_state <= CMD_STATE_DATA;
                end

                CMD_STATE_DATA: begin
                    if (cmd_op_q == OP_STATE_READ) begin
                        cmd_done   <= 1'b1;
                        slot_state <= SLOT_IDLE;
                    end else begin
                        slot_state <= CMD_MERGE;
                    end
                end

                CMD_MERGE: begin
                    astate_ce  <= 1'b1;
                    astate_we  <= 1'b1;
                    cmd_done   <= 1'b1;
                    slot_state <= SLOT_IDLE;
                end

                CMD_CTX_READ: begin
                    slot_state <= CMD_CTX_DATA;
                end

                CMD_CTX_DATA: begin
                    cmd_done   <= 1'b1;
                    slot_state <= SLOT_IDLE;
                end

                default: begin
                    slot_state <= SLOT_IDLE;
                end
            endcase
        end
    end

    // RAM ADDRESSES
    always_ff @(posedge clk) begin
        if (take_cmd) begin
            xctx_addr  <= cmd_index[7:0];
            slot_assoc <= cmd_assoc_in;
        end else if (take_frame) begin
            xctx_addr  <= cut_exchange;
        end else if (slot_state == FRAME_CTX_DATA) begin
            slot_assoc <= xctx_rdata[125:120];
        end
    end

    // WORK REGISTERS
    always_ff @(posedge clk) begin
        case (slot_state)
            SLOT_IDLE: begin
                if (take_cmd) begin
                    ctx_word   <= cmd_data[127:0];
                    state_word <= cmd_data;
                end
            end
            FRAME_CTX_DATA: begin
                ctx_word <= xctx_rdata;
            end
            FRAME_STATE_DATA: begin
                state_word <= astate_rdata;
            end
            FRAME_EMIT: begin
                ctx_word[119:104]  <= ctx_word[119:104] + 16'd1;
                state_word[127:64] <= state_word[127:64] + 64'd1;
                if (frame_wraps)
                    state_word[ENTRY_EXHAUSTED] <= 1'b1;
            end
            CMD_RUN: begin
                if (cmd_op_q == OP_STATUS_READ)
                    state_word <= status_word;
            end
            CMD_HPOW: begin
                if (hpow_req_done && !hpow_req_write)
                    state_word <= {128'd0, hpow_req_rdata};
            end
            CMD_STATE_DATA: begin
                state_word <= astate_rdata;
            end
            CMD_MERGE: begin
                state_word <= merged_state;
            end
            CMD_CTX_DATA: begin
                state_word <= {128'd0, xctx_rdata};
            end
            default: begin
            end
        endcase
    end

    // ASSOCIATION LOOKUP
    always_ff @(posedge clk) begin
        look_enabled   <= enabled[slot_assoc];
        look_exhausted <= exhausted[slot_assoc];
        look_inflight  <= inflight_hit;
    end

    // An entry that holds the exhausted bit drops its frame and sets the flags, as the wrap did
    assign frame_drop  = !look_enabled || look_exhausted || state_word[ENTRY_EXHAUSTED];
    assign frame_wraps = &state_word[95:64];

    // ASSOCIATION FLAGS
    always_ff @(posedge clk) begin
        if (rst) begin
            enabled   <= '0;
            exhausted <= '0;
        end else begin
            if (emit && (state_word[ENTRY_EXHAUSTED] || (!frame_drop && frame_wraps))) begin
                enabled[slot_assoc]   <= 1'b0;
                exhausted[slot_assoc] <= 1'b1;
            end
            if (slot_state == CMD_RUN && !cmd_refused && cmd_op_q == OP_ASSOC_CTRL)
                enabled[slot_assoc] <= cmd_flags_q[0];
            if (slot_state == CMD_MERGE && cmd_flags_q[2])
                exhausted[slot_assoc] <= 1'b0;
        end
    end

    // STICKY COUNTS
    always_ff @(posedge clk) begin
        if (rst) begin
            tlast_error_count <= '0;
            dropped_count     <= '0;
        end else begin
            if (tlast_error && tlast_error_count != '1)
                tlast_error_count <= tlast_error_count + 16'd1;
            if (emit && frame_drop && dropped_count != '1)
                dropped_count <= dropped_count + 16'd1;
        end
    end

    // FRAME RECORD
    assign f_ctl = frame_last ? 24'h080008 : 24'h000008;

    always_ff @(posedge clk) begin
        if (rst)
            fr_valid <= 1'b0;
        else if (emit)
            fr_valid <= 1'b1;
        else if (fr_ready)
            fr_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            fr_drop          <= frame_drop;
            fr_assoc         <= slot_assoc;
            fr_p_bytes       <= frame_bytes;
            fr_pad_len       <= frame_pad;
            fr_next_header   <= state_word[135:128];
            fr_c_words_q     <= frame_c_words;
            fr_nb            <= frame_c_words[8:1] + 8'd1;
            fr_trailer_only  <= !frame_c_words[0] && (frame_pad >= 3'd2);
            fr_first_of_desc <= cut_first;
            fr_last_of_desc  <= frame_last;
            fr_fc_header_q   <= {ctx_word[55:48], ctx_word[23:0], 8'h00, ctx_word[47:24],
                                 ctx_word[63:56], f_ctl, ctx_word[103:96], 8'h00,
                                 ctx_word[119:104], ctx_word[79:64], ctx_word[95:80], cut_offset};
            fr_spi           <= state_word[31:0];
            fr_seq           <= state_word[95:64];
            fr_iv            <= state_word[127:64];
            fr_salt          <= state_word[63:32];
        end
    end

    // Bits that always load 1 are not stored. Synthesis ties such flops without a reset to 1,
    // which leaves the netlist with fewer registers than the RTL.
    assign fr_c_bytes   = {fr_c_words_q, 3'b100};
    assign fr_fc_header = {fr_fc_header_q[191:100], 1'b1, fr_fc_header_q[98:0]};

    // COMMAND AND REQUEST OUTPUTS
    assign cmd_rdata      = state_word;
    assign key_wr_round   = cmd_index_q[3:0];
    assign key_wr_assoc   = cmd_index_q[9:4];
    assign key_wr_data    = state_word[127:0];
    assign hpow_req_addr  = cmd_index_q[7:0];
    assign hpow_req_wdata = state_word[127:0];

endmodule
