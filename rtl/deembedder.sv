// ST 299 audio de-embedder

module deembedder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  in_word,
  input  logic        in_valid,
  input  logic [1:0]  in_sub,
  input  logic [9:0]  stamp,
  output logic        write_valid,
  output logic [3:0]  write_channel,
  output logic [3:0]  write_index,
  output logic [38:0] write_data,
  input  logic        write_grant,
  output logic        error
);

  localparam logic [9:0] FLAG_ZERO = 10'h000;
  localparam logic [9:0] FLAG_ONE = 10'h3FF;
  localparam logic [9:0] AUDIO_DC = 10'h218;

  // ECC lane registers after the flag words 000, 3FF and 3FF
  localparam logic [47:0] ECC_AFTER_FLAG = {8{6'b011110}};

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DID = 3'd1;
  localparam logic [2:0] DBN = 3'd2;
  localparam logic [2:0] DC = 3'd3;
  localparam logic [2:0] USER = 3'd4;

  logic        take;
  logic [2:0]  state;
  logic        zero_seen;
  logic        one_seen;
  logic        flag_found;
  logic [7:0]  count;
  logic        group_match;
  logic [1:0]  group;
  logic        audio;
  logic [7:0]  block_number;
  logic [8:0]  sum;
  logic        audio_word;
  logic        channel_word;
  logic        ecc_word;
  logic        check_word;
  logic [1:0]  channel_slot;
  logic [47:0] ecc_state;
  logic [47:0] ecc_next;
  logic        ecc_load;
  logic        ecc_clk;
  logic [2:0]  ecc_position;
  logic [7:0]  ecc_bits;
  logic [9:0]  ecc_expected;
  logic        ecc_error;
  logic        checksum_ok;
  logic        pass;
  logic        fail;
  logic [7:0]  previous_number;
  logic [7:0]  expected_number;
  logic        number_error;
  wire  [3:0][7:0]  last_number;
  wire  [3:0][28:0] slot;
  logic [3:0]  slot_load;
  logic        pending;
  logic [1:0]  write_slot;
  logic [1:0]  pending_group;
  logic [9:0]  pending_stamp;
  logic        pending_clk;
  logic [3:0][3:0] index;
  logic [28:0] slot_raw;
  genvar       g;
  genvar       k;

  // Take the C channel of sub-stream 0
  assign take = in_valid && (in_sub == 2'd0);

  // Find the flag outside a packet
  assign flag_found = one_seen && (in_word == FLAG_ONE);

  // Follow the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      zero_seen <= 1'b0;
      one_seen <= 1'b0;
    end else if (take) begin
      zero_seen <= (state == IDLE) && (in_word == FLAG_ZERO);
      one_seen <= zero_seen && (in_word == FLAG_ONE);
      case (state)
        IDLE: begin
          if (flag_found) begin
            state <= DID;
          end
        end
        DID: state <= DBN;
        DBN: state <= DC;
        DC: state <= USER;
        default: begin
          if (count == 8'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the header words and count the user words
  always_ff @(posedge clk) begin
    if (take) begin
      // Number the groups from the DID, E7 down to E4 in its low byte for groups 1 to 4
      if (state == DID) begin
        group_match <= (in_word == 10'h2E7) || (in_word == 10'h1E6) || (in_word == 10'h1E5) || (in_word == 10'h2E4);
        group <= ~in_word[1:0];
      end
      if (state == DBN) begin
        block_number <= in_word[7:0];
      end
      if (state == DC) begin
        audio <= group_match && (in_word == AUDIO_DC);
        count <= in_word[7:0];
      end else begin
        count <= count - 8'd1;
      end
      if (state == DID) begin
        sum <= in_word[8:0];
      end else begin
        sum <= sum + in_word[8:0];
      end
    end
  end

  // Decode the audio packet word from the user words still to come
  assign audio_word = take && (state == USER) && audio;
  assign channel_word = audio_word && (count >= 8'd7) && (count <= 8'd22);
  assign ecc_word = audio_word && (count >= 8'd1) && (count <= 8'd6);
  assign check_word = audio_word && (count == 8'd0);
  assign channel_slot = 2'((5'd22 - count[4:0]) >> 2);

  // Update the ECC lanes on words ADF0 to X3 of channel 4
  assign ecc_load = take && (flag_found || (state == DID) || (state == DBN) || (state == DC) || (audio_word && (count >= 8'd7)));

  audio_ecc u_ecc (
    .state      (ecc_state),
    .word       (in_word),
    .next_state (ecc_next)
  );

  clock_gate u_ecc_gate (
    .clk       (clk),
    .enable    (ecc_load),
    .scan_en   (scan_en),
    .gated_clk (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    if (flag_found) begin
      ecc_state <= ECC_AFTER_FLAG;
    end else begin
      ecc_state <= ecc_next;
    end
  end

  // Compare ECC word k (count 6 - k) with bit 5 - k of the eight lanes
  assign ecc_position = count[2:0];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      case (ecc_position)
        3'd6: ecc_bits[lane] = ecc_state[6 * lane + 5];
        3'd5: ecc_bits[lane] = ecc_state[6 * lane + 4];
        3'd4: ecc_bits[lane] = ecc_state[6 * lane + 3];
        3'd3: ecc_bits[lane] = ecc_state[6 * lane + 2];
        3'd2: ecc_bits[lane] = ecc_state[6 * lane + 1];
        default: ecc_bits[lane] = ecc_state[6 * lane];
      endcase
    end
  end

  assign ecc_expected = {~(^ecc_bits), ^ecc_bits, ecc_bits};

  always_ff @(posedge clk) begin
    if (take) begin
      if (flag_found) begin
        ecc_error <= 1'b0;
      end else if (ecc_word && (in_word != ecc_expected)) begin
        ecc_error <= 1'b1;
      end
    end
  end

  // Judge the packet at its checksum word
  assign checksum_ok = (in_word == {~sum[8], sum});
  assign pass = check_word && checksum_ok && !ecc_error;
  assign fail = check_word && !(checksum_ok && !ecc_error);

  // Check the block number against the group's previous one
  assign previous_number = last_number[group];
  assign expected_number = (previous_number == 8'd255) ? 8'd1 : previous_number + 8'd1;
  assign number_error = (block_number != 8'd0) && (previous_number != 8'd0) && (block_number != expected_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= fail || (pass && number_error);
    end
  end

  // Keep the last block number of each group, zero for none
  for (g = 0; g < 4; g++) begin : g_group
    logic       number_load;
    logic       number_clk;
    logic [7:0] number;

    assign number_load = !rst_n || (pass && (group == g));

    clock_gate u_number_gate (
      .clk       (clk),
      .enable    (number_load),
      .scan_en   (scan_en),
      .gated_clk (number_clk)
    );

    always_ff @(posedge number_clk) begin
      if (!rst_n) begin
        number <= 8'd0;
      end else begin
        number <= block_number;
      end
    end

    assign last_number[g] = number;
  end

  // Shift the four channel words into the channel's slot
  // With the sub-streams interleaved, the next packet refills a slot no earlier than 36 cycles after this
  // packet's checksum word, and the writer empties it within 32, so one set of slots serves both.
  for (k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [28:0] words;

    assign slot_load[k] = channel_word && (channel_slot == k);

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Hold X3, X2, X1 and X0[7:3], newest word on top
    always_ff @(posedge slot_clk) begin
      words <= {in_word[7:0], words[28:13], words[12:8]};
    end

    assign slot[k] = words;
  end

  // Hand a passed packet to the writer
  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pass),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_group <= group;
    pending_stamp <= stamp;
  end

  // Write the four samples in channel order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (pass) begin
      pending <= 1'b1;
    end else if (write_grant && (write_slot == 2'd3)) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      write_slot <= 2'd0;
    end else if (write_grant) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  // Advance the group's ring index after its fourth sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (write_grant && (write_slot == 2'd3)) begin
      index[pending_group] <= index[pending_group] + 4'd1;
    end
  end

  // Present the entry: stamp, Z, P, C, U, V and the sample
  assign slot_raw = slot[write_slot];
  assign write_valid = pending;
  assign write_channel = {pending_group, write_slot};
  assign write_index = index[pending_group];
  assign write_data = {pending_stamp, slot_raw[0], slot_raw[28:1]};

endmodule
