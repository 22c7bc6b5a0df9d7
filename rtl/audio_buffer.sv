// Audio buffer with de-embedders

module audio_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [319:0] in_data,
  input  logic [15:0]  in_valid,
  input  logic [31:0]  in_sub,
  output logic [1:0]   note_valid,
  output logic [7:0]   note_input,
  output logic [7:0]   note_channel,
  output logic [7:0]   note_index,
  input  logic [3:0]   req_valid,
  input  logic [47:0]  req_addr,
  output logic [3:0]   rsp_valid,
  output logic [155:0] rsp_data,
  output logic [15:0]  deembed_error
);

  logic [15:0]  cycle_count;
  logic [159:0] deembed_word;
  logic [15:0]  deembed_valid;
  logic [31:0]  deembed_sub;
  logic [9:0]   deembed_stamp;
  logic [15:0]  write_valid;
  logic [63:0]  write_channel;
  logic [63:0]  write_index;
  logic [623:0] write_data;
  logic [15:0]  write_grant;
  logic [3:0]   head_valid;
  logic [47:0]  head_address;
  logic [43:0]  read_address;
  logic [3:0]   read_request0;
  logic [3:0]   read_request1;
  logic [3:0]   read_grant0;
  logic [3:0]   read_grant1;
  logic [3:0]   read_done0;
  logic [3:0]   read_done1;
  logic         sram_ce0;
  logic         sram_ce1;
  logic         sram_we0;
  logic         sram_we1;
  logic [10:0]  sram_addr0;
  logic [10:0]  sram_addr1;
  logic [38:0]  sram_wdata0;
  logic [38:0]  sram_wdata1;
  logic [38:0]  sram_rdata0;
  logic [38:0]  sram_rdata1;
  logic [10:0]  note_address0;
  logic [10:0]  note_address1;
  genvar        i;
  genvar        partition;

  // Count core cycles for the arrival stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Register the de-embedders' inputs
  // The input registers stay by the partitions' bus, too far away for the flag compares to reach the clock gate
  // enables in the same cycle. The stamp is delayed with the words, so every entry is unchanged and only its
  // write moves one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deembed_valid <= '0;
    end else begin
      deembed_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      deembed_word[10 * n +: 10] <= in_data[20 * n +: 10];
    end
    deembed_sub <= in_sub;
    deembed_stamp <= cycle_count[15:6];
  end

  // De-embedders
  for (i = 0; i < 16; i++) begin : g_input
    deembedder u_deembedder (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_word       (deembed_word[10 * i +: 10]),
      .in_valid      (deembed_valid[i]),
      .in_sub        (deembed_sub[2 * i +: 2]),
      .stamp         (deembed_stamp),
      .write_valid   (write_valid[i]),
      .write_channel (write_channel[4 * i +: 4]),
      .write_index   (write_index[4 * i +: 4]),
      .write_data    (write_data[39 * i +: 39]),
      .write_grant   (write_grant[i]),
      .error         (deembed_error[i])
    );
  end

  // Read queues, one per partition
  for (partition = 0; partition < 4; partition++) begin : g_queue
    read_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (req_valid[partition]),
      .push_address (req_addr[12 * partition +: 12]),
      .pop          (read_grant0[partition] || read_grant1[partition]),
      .head_valid   (head_valid[partition]),
      .head_address (head_address[12 * partition +: 12])
    );

    assign read_request0[partition] = head_valid[partition] && !head_address[12 * partition + 11];
    assign read_request1[partition] = head_valid[partition] && head_address[12 * partition + 11];
    assign read_address[11 * partition +: 11] = head_address[12 * partition +: 11];
  end

  // SRAM 0, inputs 0 to 7
  audio_buffer_port u_port0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid[7:0]),
    .write_channel (write_channel[31:0]),
    .write_index   (write_index[31:0]),
    .write_data    (write_data[311:0]),
    .write_grant   (write_grant[7:0]),
    .read_request  (read_request0),
    .read_address  (read_address),
    .read_grant    (read_grant0),
    .sram_ce       (sram_ce0),
    .sram_we       (sram_we0),
    .sram_addr     (sram_addr0),
    .sram_wdata    (sram_wdata0),
    .note_valid    (note_valid[0]),
    .note_address  (note_address0),
    .read_done     (read_done0)
  );

  sram_2048x39 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce0),
    .we    (sram_we0),
    .addr  (sram_addr0),
    .wdata (sram_wdata0),
    .rdata (sram_rdata0)
  );

  // SRAM 1, inputs 8 to 15
  audio_buffer_port u_port1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid[15:8]),
    .write_channel (write_channel[63:32]),
    .write_index   (write_index[63:32]),
    .write_data    (write_data[623:312]),
    .write_grant   (write_grant[15:8]),
    .read_request  (read_request1),
    .read_address  (read_address),
    .read_grant    (read_grant1),
    .sram_ce       (sram_ce1),
    .sram_we       (sram_we1),
    .sram_addr     (sram_addr1),
    .sram_wdata    (sram_wdata1),
    .note_valid    (note_valid[1]),
    .note_address  (note_address1),
    .read_done     (read_done1)
  );

  sram_2048x39 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce1),
    .we    (sram_we1),
    .addr  (sram_addr1),
    .wdata (sram_wdata1),
    .rdata (sram_rdata1)
  );

  // Split the write notes into input, channel and index
  assign note_input = {note_valid[1], note_address1[10:8], 1'b0, note_address0[10:8]};
  assign note_channel = {note_address1[7:4], note_address0[7:4]};
  assign note_index = {note_address1[3:0], note_address0[3:0]};

  // Return the read data to its partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 4'd0;
    end else begin
      rsp_valid <= read_done0 | read_done1;
    end
  end

  // Take the SRAM output only in the cycle after its read, when it is defined
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rsp_data[39 * p +: 39] <= ({39{read_done0[p]}} & sram_rdata0) | ({39{read_done1[p]}} & sram_rdata1);
    end
  end

endmodule
