// Audio buffer SRAM port

module audio_buffer_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   write_valid,
  input  logic [31:0]  write_channel,
  input  logic [31:0]  write_index,
  input  logic [311:0] write_data,
  output logic [7:0]   write_grant,
  input  logic [3:0]   read_request,
  input  logic [43:0]  read_address,
  output logic [3:0]   read_grant,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [10:0]  sram_addr,
  output logic [38:0]  sram_wdata,
  output logic         note_valid,
  output logic [10:0]  note_address,
  output logic [3:0]   read_done
);

  logic        write_any;
  logic [10:0] write_address;
  logic [38:0] write_word;
  logic [10:0] read_word_address;
  logic [3:0]  access_read;

  // Serve writes first, round robin among the eight inputs
  assign write_any = |write_valid;

  round_robin_arbiter #(
    .WIDTH (8)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_valid),
    .grant   (write_grant)
  );

  // Serve a read in a cycle without a write, round robin among the partitions
  round_robin_arbiter #(
    .WIDTH (4)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request & {4{!write_any}}),
    .grant   (read_grant)
  );

  // Select the granted entry and address
  always_comb begin
    write_address = '0;
    write_word = '0;
    for (int i = 0; i < 8; i++) begin
      write_address |= {11{write_grant[i]}} & {3'(i), write_channel[4 * i +: 4], write_index[4 * i +: 4]};
      write_word |= {39{write_grant[i]}} & write_data[39 * i +: 39];
    end
  end

  always_comb begin
    read_word_address = '0;
    for (int p = 0; p < 4; p++) begin
      read_word_address |= {11{read_grant[p]}} & read_address[11 * p +: 11];
    end
  end

  // Register the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      access_read <= 4'd0;
    end else begin
      sram_ce <= write_any || (|read_request);
      sram_we <= write_any;
      access_read <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= write_address | read_word_address;
    sram_wdata <= write_word;
  end

  // Note each write in the next cycle and mark read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid <= 1'b0;
      read_done <= 4'd0;
    end else begin
      note_valid <= sram_we;
      read_done <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    note_address <= {11{sram_we}} & sram_addr;
  end

endmodule
