// Audio path of one output

module audio_output
  import xpt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [19:0]                 word_data,
  input  logic                        word_valid,
  input  logic [1:0]                  word_sub,
  output logic [19:0]                 out_data,
  output logic                        out_valid,
  output logic [1:0]                  out_sub,
  input  logic                        commit,
  input  logic [3:0]                  active_source,
  input  logic [15:0]                 fade_step,
  output logic                        fade_running,
  input  logic                        timeout_tick,
  input  logic                        age_tick,
  input  logic [1:0]                  note_valid,
  input  logic [7:0]                  note_input,
  input  logic [7:0]                  note_channel,
  input  logic [7:0]                  note_index,
  output logic [FADE_GROUPS-1:0]      read_request,
  output logic [12*FADE_GROUPS-1:0]   read_address,
  input  logic [FADE_GROUPS-1:0]      read_grant,
  input  logic [FADE_GROUPS-1:0]      read_response,
  input  logic [38:0]                 response_data,
  output logic                        underflow,
  output logic                        overflow
);

  logic [3:0]                  previous_source;
  logic [3:0]                  held_source;
  logic [3:0]                  old_source;
  logic [15:0]                 commit_step;
  logic [FADE_GROUPS-1:0]      lane_fading;

  logic                        active_bus;
  logic                        old_bus;
  logic                        active_note_valid;
  logic [3:0]                  active_note_channel;
  logic [3:0]                  active_note_index;
  logic                        old_note_valid;
  logic [3:0]                  old_note_channel;
  logic [3:0]                  old_note_index;

  logic [FADE_GROUPS-1:0]      write_request;
  logic [2*FADE_GROUPS-1:0]    write_channel;
  logic [FADE_GROUPS-1:0]      write_last;
  logic [29*FADE_GROUPS-1:0]   write_data;
  logic [FADE_GROUPS-1:0]      write_select;
  logic [FADE_GROUPS-1:0]      write_grant;
  logic [1:0]                  select_group;
  logic [1:0]                  select_channel;
  logic                        select_last;
  logic [28:0]                 select_data;
  logic [3:0]                  select_pointer;
  logic                        write_any;
  logic                        fifo_write;

  logic [4*FADE_GROUPS-1:0]    write_pointer;
  logic [4*FADE_GROUPS-1:0]    read_pointer;
  logic [5*FADE_GROUPS-1:0]    occupancy;
  logic [FADE_GROUPS-1:0]      set_done;
  logic [FADE_GROUPS-1:0]      set_overflow;

  logic                        check_valid;
  logic [1:0]                  check_group;
  logic                        check_silent;
  logic [3:0]                  check_set;
  logic [3:0]                  check_pointer;
  logic [4:0]                  check_count;
  logic [4:0]                  check_occupancy;
  logic                        check_full;
  logic                        check_write_done;

  logic                        fifo_read;
  logic [7:0]                  fifo_read_address;
  logic [31:0]                 fifo_data;
  logic                        fifo_enable;
  logic [7:0]                  fifo_address;
  logic [31:0]                 fifo_write_data;

  // Hold the source that was active before the last commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_source <= 4'd0;
      held_source <= 4'd0;
    end else begin
      previous_source <= active_source;
      if (commit) begin
        held_source <= previous_source;
      end
    end
  end

  assign old_source = commit ? previous_source : held_source;

  // Hold the step of the commit that starts a fade until every lane has ended it
  // The lanes see the commit a cycle after the switch control, so the step is frozen from the cycle in which the
  // switch control judged it, and a COMMIT that loads another step during the fade changes nothing.
  always_ff @(posedge clk) begin
    if (!commit && !(|lane_fading)) begin
      commit_step <= fade_step;
    end
  end

  // Show a fade while any lane fades
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fade_running <= 1'b0;
    end else begin
      fade_running <= |lane_fading;
    end
  end

  // Match the write notes of the active and the old source; bit 3 of an input selects its SRAM
  assign active_bus = active_source[3];
  assign old_bus = old_source[3];
  assign active_note_valid = note_valid[active_bus] && (note_input[4 * active_bus +: 4] == active_source);
  assign active_note_channel = note_channel[4 * active_bus +: 4];
  assign active_note_index = note_index[4 * active_bus +: 4];
  assign old_note_valid = note_valid[old_bus] && (note_input[4 * old_bus +: 4] == old_source);
  assign old_note_channel = note_channel[4 * old_bus +: 4];
  assign old_note_index = note_index[4 * old_bus +: 4];

  // Fade lanes, one per faded group
  for (genvar g = 0; g < FADE_GROUPS; g++) begin : g_lane
    fade_lane #(
      .GROUP (g)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .commit              (commit),
      .active_source       (active_source),
      .old_source          (old_source),
      .fade_step           (commit_step),
      .timeout_tick        (timeout_tick),
      .age_tick            (age_tick),
      .active_note_valid   (active_note_valid),
      .active_note_channel (active_note_channel),
      .active_note_index   (active_note_index),
      .old_note_valid      (old_note_valid),
      .old_note_channel    (old_note_channel),
      .old_note_index      (old_note_index),
      .read_request        (read_request[g]),
      .read_address        (read_address[12 * g +: 12]),
      .read_grant          (read_grant[g]),
      .read_response       (read_response[g]),
      .response_data       (response_data),
      .write_request       (write_request[g]),
      .write_channel       (write_channel[2 * g +: 2]),
      .write_last          (write_last[g]),
      .write_data          (write_data[29 * g +: 29]),
      .write_grant         (write_grant[g]),
      .fading              (lane_fading[g])
    );
  end

  // Select one lane's write, lowest group first
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      write_select[g] = write_request[g] && !taken;
      taken = taken || write_request[g];
    end
  end

  always_comb begin
    select_group = 2'd0;
    select_channel = 2'd0;
    select_last = 1'b0;
    select_data = 29'd0;
    select_pointer = 4'd0;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      select_group = select_group | (write_select[g] ? 2'(g) : 2'd0);
      select_channel = select_channel | (write_select[g] ? write_channel[2 * g +: 2] : 2'd0);
      select_last = select_last | (write_select[g] && write_last[g]);
      select_data = select_data | (write_select[g] ? write_data[29 * g +: 29] : 29'd0);
      select_pointer = select_pointer | (write_select[g] ? write_pointer[4 * g +: 4] : 4'd0);
    end
  end

  // Let the re-embedder's read win; the lane's write waits a cycle
  assign write_any = |write_request;
  assign fifo_write = write_any && !fifo_read;
  assign write_grant = fifo_read ? '0 : write_select;

  // Occupancy rule at the DC word, counting a set completed in the same cycle first. A DC word never
  // comes with a re-embedder read, so the selected lane's write is granted in that cycle.
  always_comb begin
    check_pointer = 4'd0;
    check_count = 5'd0;
    check_write_done = 1'b0;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      if (check_group == 2'(g)) begin
        check_pointer = read_pointer[4 * g +: 4];
        check_count = occupancy[5 * g +: 5];
        check_write_done = write_select[g] && write_last[g];
      end
    end
  end

  assign check_full = (check_count == 5'd16);
  assign check_occupancy = (check_write_done && !check_full) ? (check_count + 5'd1) : check_count;

  // Discard the oldest sets until two remain, then take the older of them
  always_comb begin
    logic [3:0] oldest;
    oldest = check_pointer + ((check_write_done && check_full) ? 4'd1 : 4'd0);
    check_silent = (check_occupancy == 5'd0);
    if (check_occupancy[4:1] == 4'd0) begin
      check_set = oldest;
    end else begin
      check_set = oldest + 4'(check_occupancy - 5'd2);
    end
  end

  // Pointers and occupancy of each group's ring of 16 sets
  for (genvar g = 0; g < FADE_GROUPS; g++) begin : g_ring
    logic       checked;
    logic [4:0] count;

    assign set_done[g] = write_grant[g] && write_last[g];
    assign set_overflow[g] = set_done[g] && (count == 5'd16);
    assign checked = check_valid && (check_group == 2'(g));
    assign count = occupancy[5 * g +: 5];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[4 * g +: 4] <= 4'd0;
        read_pointer[4 * g +: 4] <= 4'd0;
        occupancy[5 * g +: 5] <= 5'd0;
      end else begin
        if (set_done[g]) begin
          write_pointer[4 * g +: 4] <= write_pointer[4 * g +: 4] + 4'd1;
        end

        if (checked && (check_occupancy >= 5'd2)) begin
          read_pointer[4 * g +: 4] <= check_set + 4'd1;
          occupancy[5 * g +: 5] <= 5'd1;
        end else if (checked) begin
          occupancy[5 * g +: 5] <= check_occupancy;
        end else if (set_overflow[g]) begin
          read_pointer[4 * g +: 4] <= read_pointer[4 * g +: 4] + 4'd1;
        end else if (set_done[g]) begin
          occupancy[5 * g +: 5] <= count + 5'd1;
        end
      end
    end
  end

  // Record underflow and overflow as one-cycle pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else begin
      underflow <= check_valid && check_silent;
      overflow <= |set_overflow;
    end
  end

  // Output FIFO, one access a cycle
  assign fifo_enable = fifo_read || fifo_write;
  assign fifo_address = fifo_read ? fifo_read_address
                                  : {select_group, select_channel, select_pointer};
  assign fifo_write_data = {3'b000, select_data};

  sram_256x32 u_fifo (
    .clk   (clk),
    .ce    (fifo_enable),
    .we    (fifo_write),
    .addr  (fifo_address),
    .wdata (fifo_write_data),
    .rdata (fifo_data)
  );

  // Re-embedder, stages A and B
  reembedder u_reembedder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_sub     (word_sub),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sub      (out_sub),
    .check_valid  (check_valid),
    .check_group  (check_group),
    .check_silent (check_silent),
    .check_set    (check_set),
    .fifo_read    (fifo_read),
    .fifo_address (fifo_read_address),
    .fifo_data    (fifo_data)
  );

endmodule
