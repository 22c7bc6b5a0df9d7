// Muhabura-XPT reference model
package xpt_model_pkg;

  localparam int INPUTS = 16;
  localparam int OUTPUTS = 16;
  localparam int SLOTS = 4;
  localparam int FADE_GROUPS = 2;
  localparam int LATENCY = 8;
  localparam int GAIN_ONE = 65536;
  localparam int SET_WRITE_MAX = 768;
  localparam int PAIR_FREE = 512;
  localparam int NOTE_DELAY_MAX = 48;
  localparam int EVENT_DELAY_MAX = 12;
  localparam int TIMEOUT_MIN = 65536;
  localparam int TIMEOUT_MAX = 131072;
  localparam logic [31:0] ID_VALUE = 32'h4D58_5054;

  // Word values of the line structure
  localparam logic [9:0] TRS_ONES = 10'h3FF;
  localparam logic [9:0] TRS_ZERO = 10'h000;
  localparam logic [9:0] AUDIO_DC = 10'h218;

  // Roles of a word inside an ANC packet
  localparam int ANC_NONE = 0;
  localparam int ANC_FLAG = 1;
  localparam int ANC_DID = 2;
  localparam int ANC_SDID = 3;
  localparam int ANC_DC = 4;
  localparam int ANC_UDW = 5;
  localparam int ANC_CS = 6;

  typedef struct packed {
    logic [23:0] s;
    logic v;
    logic u;
    logic c;
    logic p;
    logic z;
  } sample_t;

  // Add the parity bits of an ST 291 user word
  function automatic logic [9:0] user_word(logic [7:0] b);
    logic parity;
    parity = ^b;
    return {~parity, parity, b};
  endfunction

  // Step the line CRC over one word, least significant bit first
  function automatic logic [17:0] crc18_update(logic [17:0] crc, logic [9:0] word);
    logic [17:0] value;
    logic feedback;
    value = crc;
    for (int b = 0; b < 10; b++) begin
      feedback = value[0] ^ word[b];
      value = value >> 1;
      if (feedback)
        value = value ^ 18'h23000;
    end
    return value;
  endfunction

  function automatic logic [9:0] ln0_word(int line);
    logic [10:0] l;
    l = line[10:0];
    return {~l[6], l[6:0], 2'b00};
  endfunction

  function automatic logic [9:0] ln1_word(int line);
    logic [10:0] l;
    l = line[10:0];
    return {1'b1, 3'b000, l[10:7], 2'b00};
  endfunction

  function automatic logic [9:0] cr0_word(logic [17:0] crc);
    return {~crc[8], crc[8:0]};
  endfunction

  function automatic logic [9:0] cr1_word(logic [17:0] crc);
    return {~crc[17], crc[17:9]};
  endfunction

  function automatic logic [9:0] checksum_word(logic [8:0] sum);
    return {~sum[8], sum};
  endfunction

  // Step the ST 299 ECC register by one bit
  function automatic logic [5:0] ecc_step(logic [5:0] r, logic m);
    logic feedback;
    feedback = m ^ r[5];
    return {r[4:0], 1'b0} ^ (feedback ? 6'b101111 : 6'b000000);
  endfunction

  function automatic int group_of_did(logic [9:0] did);
    case (did)
      10'h2E7: return 1;
      10'h1E6: return 2;
      10'h1E5: return 3;
      10'h2E4: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [9:0] did_of_group(int group);
    case (group)
      1: return 10'h2E7;
      2: return 10'h1E6;
      3: return 10'h1E5;
      default: return 10'h2E4;
    endcase
  endfunction

  function automatic int next_dbn(int dbn);
    return (dbn >= 255) ? 1 : dbn + 1;
  endfunction

  // Build channel word k (X0 to X3) of a sample
  function automatic logic [9:0] channel_word(sample_t x, int k);
    case (k)
      0: return user_word({x.s[3:0], x.z, 3'b000});
      1: return user_word(x.s[11:4]);
      2: return user_word(x.s[19:12]);
      default: return user_word({x.p, x.c, x.u, x.v, x.s[23:20]});
    endcase
  endfunction

  function automatic sample_t sample_of_words(logic [9:0] x0, logic [9:0] x1, logic [9:0] x2, logic [9:0] x3);
    sample_t x;
    x.s = {x3[3:0], x2[7:0], x1[7:0], x0[7:4]};
    x.z = x0[3];
    x.v = x3[4];
    x.u = x3[5];
    x.c = x3[6];
    x.p = x3[7];
    return x;
  endfunction

  // Form a faded sample from the old and new samples at gain g
  function automatic sample_t fade_sample(sample_t old_sample, sample_t new_sample, int gain);
    longint old_value;
    longint new_value;
    longint product;
    longint value;
    sample_t x;
    old_value = longint'($signed(old_sample.s));
    new_value = longint'($signed(new_sample.s));
    product = (new_value - old_value) * longint'(gain);
    value = old_value + (product >>> 16);
    x.s = value[23:0];
    x.v = new_sample.v;
    x.u = new_sample.u;
    x.c = new_sample.c;
    x.z = new_sample.z;
    x.p = ^{x.s, x.v, x.u, x.c};
    return x;
  endfunction

  // Compute the six ECC bytes over packet words 0 to 23
  function automatic void ecc_bytes(input logic [9:0] words[24], output logic [7:0] ecc[6]);
    logic [5:0] r;
    for (int k = 0; k < 6; k++)
      ecc[k] = '0;
    for (int b = 0; b < 8; b++) begin
      r = '0;
      for (int i = 0; i < 24; i++)
        r = ecc_step(r, words[i][b]);
      for (int k = 0; k < 6; k++)
        ecc[k][b] = r[5 - k];
    end
  endfunction

  function automatic string sample_text(sample_t x);
    return $sformatf("S=%06h V=%0d U=%0d C=%0d P=%0d Z=%0d", x.s, x.v, x.u, x.c, x.p, x.z);
  endfunction

  `include "xpt_config.svh"
  `include "xpt_slot.svh"
  `include "xpt_line_tracker.svh"
  `include "xpt_anc_parser.svh"
  `include "xpt_audio_event.svh"
  `include "xpt_deembedder.svh"
  `include "xpt_sample_set.svh"
  `include "xpt_audio_history.svh"
  `include "xpt_out_record.svh"
  `include "xpt_output.svh"
  `include "xpt_output_check.svh"
  `include "xpt_sticky.svh"
  `include "xpt_model.svh"
  `include "xpt_registers.svh"

endpackage
