// Audio crossfade lane

module fade_lane #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        commit,
  input  logic [3:0]  active_source,
  input  logic [3:0]  old_source,
  input  logic [15:0] fade_step,
  input  logic        timeout_tick,
  input  logic        age_tick,
  input  logic        active_note_valid,
  input  logic [3:0]  active_note_channel,
  input  logic [3:0]  active_note_index,
  input  logic        old_note_valid,
  input  logic [3:0]  old_note_channel,
  input  logic [3:0]  old_note_index,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_grant,
  input  logic        read_response,
  input  logic [38:0] response_data,
  output logic        write_request,
  output logic [1:0]  write_channel,
  output logic        write_last,
  output logic [28:0] write_data,
  input  logic        write_grant,
  output logic        fading
);

  localparam logic [1:0] GROUP_CODE = 2'(GROUP);
  localparam logic [16:0] UNITY_GAIN = 17'h10000;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST_NEW,
    REQUEST_OLD,
    WAIT_RESPONSE,
    MULTIPLY,
    ADD,
    WRITE
  } state_t;

  // A source's notes are kept as the latest index, the channels seen at that index, and whether the
  // index before it was seen. A packet writes all four channels, so the four rings of a group step together.
  typedef struct packed {
    logic [3:0] index;
    logic [3:0] mask;
    logic       earlier;
  } notes_t;

  // Keep the state encoding, so that the layout's state flops pair with the RTL's in equivalence checks
  (* fsm_encoding = "none" *)
  state_t state;

  logic        active_hit;
  logic        old_hit;
  logic [3:0]  active_hit_mask;
  logic [3:0]  old_hit_mask;
  notes_t      active_notes;
  notes_t      old_notes;
  notes_t      active_live;
  notes_t      old_live;
  logic [2:0]  active_age;
  logic [2:0]  old_age;
  logic [2:0]  active_aged;
  logic [2:0]  old_aged;
  notes_t      pair_notes;
  notes_t      cleared_notes;
  notes_t      active_next;
  notes_t      old_next;
  logic        set_ready;

  logic        waiting_valid;
  logic        waiting_copy;
  logic [3:0]  waiting_index;
  logic        take_set;

  logic        current_copy;
  logic [3:0]  current_index;
  logic [3:0]  current_source;
  logic        blend;

  logic [16:0] gain;
  logic [15:0] gain_fraction;
  logic [16:0] gain_sum;
  logic        tick_seen;

  logic [1:0]  channel;
  logic        new_received;
  logic [3:0]  bit_count;
  logic        pair_seen;
  logic [3:0]  pair_mask;
  logic [3:0]  pair_index;
  logic        old_needed;
  logic        last_response;
  logic        set_written;

  logic        new_response;
  logic        old_response;
  logic        old_in_range;
  logic [9:0]  stamp_distance;
  logic [24:0] new_sample;
  logic [25:0] adder_a;
  logic [25:0] adder_b;
  logic        adder_carry;
  logic [25:0] adder_sum;
  logic        sample_enable;
  logic        difference_enable;
  logic        product_enable;
  logic        sample_clk;
  logic        difference_clk;
  logic        product_clk;
  logic        attribute_clk;
  logic [23:0] sample;
  logic [24:0] difference;
  logic [24:0] product;
  logic [3:0]  flags;
  logic [9:0]  stamp;

  // Add one note to a source's record
  function automatic notes_t add_note(notes_t notes, logic hit, logic [3:0] hit_mask, logic [3:0] index);
    notes_t result;
    result = notes;
    if (hit && (notes.mask != 4'b0000) && (index == notes.index)) begin
      result.mask = notes.mask | hit_mask;
    end else if (hit) begin
      result.index = index;
      result.mask = hit_mask;
      result.earlier = (notes.mask != 4'b0000);
    end
    return result;
  endfunction

  // Match the notes of this lane's group
  assign active_hit = active_note_valid && (active_note_channel[3:2] == GROUP_CODE);
  assign old_hit = old_note_valid && (old_note_channel[3:2] == GROUP_CODE);
  assign active_hit_mask = active_hit ? (4'b0001 << active_note_channel[1:0]) : 4'b0000;
  assign old_hit_mask = old_hit ? (4'b0001 << old_note_channel[1:0]) : 4'b0000;

  // Forget a record whose latest note is seven age ticks old
  // The stamps wrap every 1,024 units, so they alone would pair a sample 65,536 or more cycles old. Seven ticks of
  // 8,192 cycles are 768 to 896 units, past the 511-unit limit and short of the wrap, where the stamps decide.
  assign cleared_notes = {active_notes.index, 4'b0000, 1'b0};
  assign active_live = (&active_age) ? cleared_notes : active_notes;
  assign old_live = (&old_age) ? {old_notes.index, 4'b0000, 1'b0} : old_notes;

  // Track the active and the old source; a commit hands the active record to the old source
  always_comb begin
    if (commit) begin
      active_next = add_note(cleared_notes, active_hit, active_hit_mask, active_note_index);
      old_next = add_note(active_live, old_hit, old_hit_mask, old_note_index);
    end else begin
      active_next = add_note(active_live, active_hit, active_hit_mask, active_note_index);
      old_next = add_note(old_live, old_hit, old_hit_mask, old_note_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_notes <= '0;
      old_notes <= '0;
    end else begin
      active_notes <= active_next;
      old_notes <= old_next;
    end
  end

  // Count age ticks since each record's latest note, up to seven; the old record takes the active one's age
  assign active_aged = (age_tick && !(&active_age)) ? (active_age + 3'd1) : active_age;
  assign old_aged = (age_tick && !(&old_age)) ? (old_age + 3'd1) : old_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_age <= 3'd0;
      old_age <= 3'd0;
    end else begin
      active_age <= active_hit ? 3'd0 : active_aged;
      if (old_hit) begin
        old_age <= 3'd0;
      end else if (commit) begin
        old_age <= active_aged;
      end else begin
        old_age <= old_aged;
      end
    end
  end

  // Complete a sample set when the fourth channel of one index arrives
  assign set_ready = active_hit && !commit && (active_live.mask != 4'b0000) && (active_live.mask != 4'b1111)
                     && (active_note_index == active_live.index) && ((active_live.mask | active_hit_mask) == 4'b1111);

  // Queue one complete set behind the set in work
  assign take_set = (state == IDLE) && waiting_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (set_ready) begin
      waiting_valid <= 1'b1;
    end else if (take_set) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (set_ready) begin
      waiting_index <= active_note_index;
    end
  end

  // Mark sets taken before a commit; they come from the old source, pass unfaded and do not count in the ramp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_copy <= 1'b0;
      current_copy <= 1'b0;
      blend <= 1'b0;
    end else begin
      if (set_ready) begin
        waiting_copy <= 1'b0;
      end else if (commit) begin
        waiting_copy <= 1'b1;
      end

      if (take_set) begin
        current_copy <= waiting_copy || commit;
        blend <= fading && !gain[16] && !waiting_copy && !commit;
      end else if (commit) begin
        current_copy <= 1'b1;
      end
    end
  end

  // Read a set in work from the old source in the commit cycle too, where active_source already gives the new
  // input and current_copy rises only at the next edge
  assign current_source = (current_copy || commit) ? old_source : active_source;

  // Pair the set with the old source's latest notes when it starts
  always_ff @(posedge clk) begin
    if (take_set) begin
      current_index <= waiting_index;
      pair_notes <= old_live;
    end
  end

  // Step the gain once per faded set, and end the fade at unity or on time-out
  // fade_step holds the step of the commit that started the fade until every lane of the output has ended it.
  assign set_written = (state == WRITE) && write_grant && (channel == 2'd3);
  assign gain_sum = gain + {1'b0, fade_step};
  assign gain_fraction = gain[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fading <= 1'b0;
      gain <= UNITY_GAIN;
      tick_seen <= 1'b0;
    end else if (commit) begin
      fading <= (fade_step != 16'd0);
      gain <= (fade_step != 16'd0) ? 17'd0 : UNITY_GAIN;
      tick_seen <= 1'b0;
    end else if (set_written) begin
      tick_seen <= 1'b0;
      if (fading && !current_copy && gain[16]) begin
        fading <= 1'b0;
      end else if (fading && !current_copy) begin
        gain <= gain_sum[16] ? UNITY_GAIN : gain_sum;
      end
    end else if (timeout_tick) begin
      tick_seen <= 1'b1;
      if (tick_seen && (state == IDLE)) begin
        fading <= 1'b0;
        gain <= UNITY_GAIN;
      end
    end
  end

  // Sequence the channels of a set
  assign pair_mask = pair_notes.mask;
  assign pair_seen = pair_mask[channel] || pair_notes.earlier;
  assign pair_index = pair_mask[channel] ? pair_notes.index : (pair_notes.index - 4'd1);
  assign old_needed = blend && pair_seen;
  assign last_response = read_response && (new_received || !old_needed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 2'd0;
      new_received <= 1'b0;
      bit_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_set) begin
            state <= REQUEST_NEW;
            channel <= 2'd0;
          end
        end
        REQUEST_NEW: begin
          new_received <= 1'b0;
          if (read_grant && old_needed) begin
            state <= REQUEST_OLD;
          end else if (read_grant) begin
            state <= WAIT_RESPONSE;
          end
        end
        REQUEST_OLD: begin
          if (read_response) begin
            new_received <= 1'b1;
          end
          if (read_grant) begin
            state <= WAIT_RESPONSE;
          end
        end
        WAIT_RESPONSE: begin
          if (read_response) begin
            new_received <= 1'b1;
          end
          if (last_response && blend) begin
            state <= MULTIPLY;
          end else if (last_response) begin
            state <= WRITE;
          end
          bit_count <= 4'd0;
        end
        MULTIPLY: begin
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd15) begin
            state <= ADD;
          end
        end
        ADD: begin
          state <= WRITE;
        end
        WRITE: begin
          if (write_grant) begin
            channel <= channel + 2'd1;
          end
          if (write_grant && (channel == 2'd3)) begin
            state <= IDLE;
          end else if (write_grant) begin
            state <= REQUEST_NEW;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read the new sample first, then its pair
  assign read_request = (state == REQUEST_NEW) || (state == REQUEST_OLD);
  assign read_address = (state == REQUEST_OLD) ? {old_source, GROUP_CODE, channel, pair_index}
                                               : {current_source, GROUP_CODE, channel, current_index};

  // Pair the old sample only if its stamp lies at most 511 units before the new one; older records are forgotten
  assign new_response = read_response && !new_received && ((state == REQUEST_OLD) || (state == WAIT_RESPONSE));
  assign old_response = read_response && new_received && (state == WAIT_RESPONSE);
  assign stamp_distance = stamp - response_data[38:29];
  assign old_in_range = !stamp_distance[9];
  assign new_sample = {response_data[23], response_data[23:0]};

  // Share one adder between the pair subtraction, the multiply steps and the final sum
  always_comb begin
    if (state == MULTIPLY) begin
      adder_a = {product[24], product};
      adder_b = gain_fraction[bit_count] ? {difference[24], difference} : 26'd0;
      adder_carry = 1'b0;
    end else if (state == ADD) begin
      adder_a = {product[24], product};
      adder_b = {2'b00, sample};
      adder_carry = 1'b0;
    end else begin
      adder_a = {difference[24], difference};
      adder_b = ~{response_data[23], response_data[23], response_data[23:0]};
      adder_carry = 1'b1;
    end
  end

  assign adder_sum = adder_a + adder_b + {25'd0, adder_carry};

  // Gate each sample register on its own loads
  assign sample_enable = new_response || (old_response && old_in_range) || (state == ADD);
  assign difference_enable = new_response || (old_response && old_in_range);
  assign product_enable = new_response || (state == MULTIPLY);

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (difference_enable),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_attribute_gate (
    .clk       (clk),
    .enable    (new_response),
    .scan_en   (scan_en),
    .gated_clk (attribute_clk)
  );

  // Start from a zero old sample, take the pair if it is in range, then add the scaled difference
  always_ff @(posedge sample_clk) begin
    if (state == ADD) begin
      sample <= adder_sum[23:0];
    end else if (new_response && !blend) begin
      sample <= response_data[23:0];
    end else if (new_response) begin
      sample <= 24'd0;
    end else begin
      sample <= response_data[23:0];
    end
  end

  always_ff @(posedge difference_clk) begin
    if (new_response) begin
      difference <= new_sample;
    end else begin
      difference <= adder_sum[24:0];
    end
  end

  // Multiply by the gain's 16 fraction bits, least significant first, flooring at each halving
  always_ff @(posedge product_clk) begin
    if (state == MULTIPLY) begin
      product <= adder_sum[25:1];
    end else begin
      product <= 25'd0;
    end
  end

  always_ff @(posedge attribute_clk) begin
    flags <= {response_data[28], response_data[26:24]};
    stamp <= response_data[38:29];
  end

  // Write S, V, U, C, P and Z with P as the even parity of S, V, U and C
  assign write_request = (state == WRITE);
  assign write_channel = channel;
  assign write_last = (channel == 2'd3);
  assign write_data = {flags[3], ^{sample, flags[2:0]}, flags[2:0], sample};

endmodule
