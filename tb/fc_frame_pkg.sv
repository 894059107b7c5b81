package fc_frame_pkg;

  import aes_gcm_ref_pkg::*;

  localparam int MAX_PAYLOAD = 2112;

  typedef struct packed {
    bit [1:0]  reserved;
    bit [5:0]  assoc;
    bit [15:0] seq_cnt;
    bit [7:0]  seq_id;
    bit [15:0] rx_id;
    bit [15:0] ox_id;
    bit [7:0]  fc_type;
    bit [7:0]  r_ctl;
    bit [23:0] s_id;
    bit [23:0] d_id;
  } xctx_t;                        // exchange context word, 128 bits

  typedef struct packed {
    bit [118:0] reserved;
    bit         exhausted;         // set by the wrap's write-back, cleared by a counter write
    bit [7:0]   next_header;
    bit [63:0]  counter;
    bit [31:0]  salt;
    bit [31:0]  spi;
  } astate_t;                      // association state word, 256 bits

  function automatic int frame_count(int byte_count);
    return byte_count == 0 ? 1 : (byte_count + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
  endfunction

  function automatic int frame_payload(int byte_count, int frame);
    int rest = byte_count - MAX_PAYLOAD * frame;
    return rest > MAX_PAYLOAD ? MAX_PAYLOAD : rest;
  endfunction

  function automatic int pad_length(int payload);
    return ((2 - payload) % 8 + 8) % 8;
  endfunction

  // GHASH products of a frame: its ciphertext blocks, two AAD blocks and the length block
  function automatic int ghash_products(int payload);
    int cipher = payload + pad_length(payload) + 2;
    return (cipher + 15) / 16 + 3;
  endfunction

  function automatic void put_be(inout byte_q_t data, input bit [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--)
      data.push_back(value[8 * i +: 8]);
  endfunction

  class fc_frame;

    // One whole frame on the link, header to CRC
    static function automatic byte_q_t build_frame(key_t key, astate_t state, xctx_t xctx, bit last_frame,
                                            bit [31:0] parameter_field, byte_q_t payload);
      byte_q_t frame = {};
      byte_q_t plain;
      byte_q_t cipher;
      block_t tag;
      bit [31:0] crc;
      int pad = pad_length(payload.size());

      // FC header
      put_be(frame, xctx.r_ctl, 1);
      put_be(frame, xctx.d_id, 3);
      put_be(frame, 8'h00, 1);
      put_be(frame, xctx.s_id, 3);
      put_be(frame, xctx.fc_type, 1);
      put_be(frame, last_frame ? 24'h080008 : 24'h000008, 3);
      put_be(frame, xctx.seq_id, 1);
      put_be(frame, 8'h00, 1);
      put_be(frame, xctx.seq_cnt, 2);
      put_be(frame, xctx.ox_id, 2);
      put_be(frame, xctx.rx_id, 2);
      put_be(frame, parameter_field, 4);

      // ESP header and IV
      put_be(frame, state.spi, 4);
      put_be(frame, state.counter[31:0], 4);
      put_be(frame, state.counter, 8);

      // ESP trailer
      plain = payload;
      for (int i = 1; i <= pad; i++)
        plain.push_back(8'(i));
      plain.push_back(8'(pad));
      plain.push_back(state.next_header);

      gcm_ref::gcm_encrypt(key, {state.salt, state.counter}, frame[0:31], plain, cipher, tag);
      frame = {frame, cipher};
      for (int b = 0; b < 16; b++)
        frame.push_back(tag[127 - 8 * b -: 8]);

      // CRC, least significant byte first
      crc = gcm_ref::crc32(frame);
      for (int b = 0; b < 4; b++)
        frame.push_back(crc[8 * b +: 8]);
      return frame;
    endfunction

  endclass

endpackage
