// Audio packet re-embedder

module reembedder
  import xpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] word_data,
  input  logic        word_valid,
  input  logic [1:0]  word_sub,
  output logic [19:0] out_data,
  output logic        out_valid,
  output logic [1:0]  out_sub,
  output logic        check_valid,
  output logic [1:0]  check_group,
  input  logic        check_silent,
  input  logic [3:0]  check_set,
  output logic        fifo_read,
  output logic [7:0]  fifo_address,
  input  logic [31:0] fifo_data
);

  localparam logic [9:0] AUDIO_COUNT = 10'h218;

  logic [9:0]  word;
  logic        packet_word;
  logic [1:0]  flag_count;
  logic        flag_done;
  logic        in_packet;
  logic [4:0]  position;
  logic [7:0]  remaining;
  logic        did_faded;
  logic [1:0]  did_group;
  logic        faded;
  logic [1:0]  group;
  logic        rewrite;
  logic        silent;
  logic [3:0]  set_index;

  logic        rewrite_word;
  logic [4:0]  read_position;
  logic        sample_step;
  logic        read_pending;
  logic        sample_clk;
  logic        sample_load;
  logic [28:0] sample;
  logic [7:0]  last_byte;
  logic [7:0]  channel_byte;

  logic [19:0] stage4_data;
  logic        stage4_valid;
  logic [1:0]  stage4_sub;
  logic        stage4_flag_done;
  logic        stage4_ecc_update;
  logic        stage4_ecc_word;
  logic [2:0]  stage4_ecc_index;
  logic [47:0] flag_ecc;
  logic [47:0] flag_ecc_first;
  logic [47:0] ecc_state;
  logic [47:0] ecc_next;
  logic        ecc_clk;
  logic        ecc_enable;
  logic [7:0]  ecc_byte;

  // Take the C channel of sub-stream 0
  assign word = word_data[9:0];
  assign packet_word = word_valid && (word_sub == 2'd0);

  // Find the ancillary data flag 000 3FF 3FF outside a packet
  assign flag_done = packet_word && !in_packet && (flag_count == 2'd2) && (word == 10'h3FF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_count <= 2'd0;
    end else if (packet_word) begin
      if (in_packet || flag_done) begin
        flag_count <= 2'd0;
      end else if (word == 10'h000) begin
        flag_count <= 2'd1;
      end else if ((word == 10'h3FF) && (flag_count != 2'd0)) begin
        flag_count <= 2'd2;
      end else begin
        flag_count <= 2'd0;
      end
    end
  end

  // Decode the DID of a faded group
  always_comb begin
    case (word)
      10'h2E7: did_group = 2'd0;
      10'h1E6: did_group = 2'd1;
      10'h1E5: did_group = 2'd2;
      default: did_group = 2'd3;
    endcase
  end

  assign did_faded = ((word == 10'h2E7) || (word == 10'h1E6) || (word == 10'h1E5) || (word == 10'h2E4))
                     && (32'(did_group) < FADE_GROUPS);

  // Count the packet's words: DID at 3, DC at 5, then DC user words and the checksum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      position <= 5'd0;
      remaining <= 8'd0;
      faded <= 1'b0;
      rewrite <= 1'b0;
    end else if (packet_word) begin
      if (flag_done) begin
        in_packet <= 1'b1;
        position <= 5'd3;
        rewrite <= 1'b0;
      end else if (in_packet) begin
        if (position != 5'd31) begin
          position <= position + 5'd1;
        end
        if (position == 5'd3) begin
          faded <= did_faded;
        end
        if (position == 5'd5) begin
          remaining <= word[7:0];
          rewrite <= check_valid;
        end else if (position > 5'd5) begin
          remaining <= remaining - 8'd1;
          if (remaining == 8'd0) begin
            in_packet <= 1'b0;
            rewrite <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_word && in_packet && (position == 5'd3)) begin
      group <= did_group;
    end
  end

  // Ask for the occupancy rule at the DC word of a faded group's audio packet
  assign check_valid = packet_word && in_packet && (position == 5'd5) && faded && (word == AUDIO_COUNT);
  assign check_group = group;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      silent <= check_silent;
      set_index <= check_set;
    end
  end

  // Read each channel's sample two words before its X0, and keep X3 of the previous channel
  assign rewrite_word = packet_word && rewrite;
  assign read_position = position - 5'd6;
  assign sample_step = rewrite_word && (position >= 5'd6) && (position <= 5'd22) && (position[1:0] == 2'd2);
  assign fifo_read = sample_step && (position != 5'd22) && !silent;
  assign fifo_address = {group, read_position[3:2], set_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sample_step && (position != 5'd22);
    end
  end

  assign sample_load = read_pending || sample_step;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (read_pending) begin
      sample <= silent ? 29'd0 : fifo_data[28:0];
    end
    if (sample_step) begin
      last_byte <= {sample[27], sample[26], sample[25], sample[24], sample[23:20]};
    end
  end

  // Format the channel word: X0 S[3:0] and Z, X1 S[11:4], X2 S[19:12], X3 P C U V S[23:20]
  always_comb begin
    case (position[1:0])
      2'd0: channel_byte = {sample[3:0], sample[28], 3'b000};
      2'd1: channel_byte = sample[11:4];
      2'd2: channel_byte = sample[19:12];
      default: channel_byte = last_byte;
    endcase
  end

  // Register stage A with the channel words replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_flag_done <= 1'b0;
      stage4_ecc_update <= 1'b0;
      stage4_ecc_word <= 1'b0;
    end else begin
      stage4_valid <= word_valid;
      stage4_flag_done <= flag_done;
      stage4_ecc_update <= packet_word && in_packet && (position <= 5'd23)
                           && ((position == 5'd3) ? did_faded : faded);
      stage4_ecc_word <= rewrite_word && (position >= 5'd24) && (position <= 5'd29);
    end
  end

  always_ff @(posedge clk) begin
    stage4_sub <= word_sub;
    stage4_ecc_index <= 3'(5'd29 - position);
    if (rewrite_word && (position >= 5'd8) && (position <= 5'd23)) begin
      stage4_data <= {word_data[19:10], ~^channel_byte, ^channel_byte, channel_byte};
    end else begin
      stage4_data <= word_data;
    end
  end

  // Compute the ECC state after the flag words once, as constants
  audio_ecc u_flag_ecc_first (
    .state      (48'd0),
    .word       (10'h3FF),
    .next_state (flag_ecc_first)
  );

  audio_ecc u_flag_ecc (
    .state      (flag_ecc_first),
    .word       (10'h3FF),
    .next_state (flag_ecc)
  );

  // Update the ECC lanes over words 3 to 23 as rewritten
  audio_ecc u_ecc (
    .state      (ecc_state),
    .word       (stage4_data[9:0]),
    .next_state (ecc_next)
  );

  assign ecc_enable = stage4_flag_done || stage4_ecc_update;

  clock_gate u_ecc_gate (
    .clk       (clk),
    .enable    (ecc_enable),
    .scan_en   (scan_en),
    .gated_clk (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    if (stage4_flag_done) begin
      ecc_state <= flag_ecc;
    end else begin
      ecc_state <= ecc_next;
    end
  end

  // Pick bit 5 - k of every lane for ECC word k
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ecc_byte[lane] = ecc_state[6 * lane + 32'(stage4_ecc_index)];
    end
  end

  // Register stage B with the ECC words replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sub <= stage4_sub;
    if (stage4_ecc_word) begin
      out_data <= {stage4_data[19:10], ~^ecc_byte, ^ecc_byte, ecc_byte};
    end else begin
      out_data <= stage4_data;
    end
  end

endmodule
