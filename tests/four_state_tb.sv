// Four-state reset bench
`timescale 1ns/1ps

module four_state_tb;
  localparam real CORE_PERIOD = 0.941;
  localparam real AHB_PERIOD = 4.0;
  localparam int  LINE_WORDS = 64;
  localparam int  LINE_CYCLES = 457;

  // Checked signals, in the order of the report
  localparam int SIGNALS = 18;
  localparam int OUT_VALID = 0;
  localparam int OUT_SUB = 1;
  localparam int OUT_DATA = 2;
  localparam int OUT_IDLE_ZERO = 3;
  localparam int OUT_VALID_IN_RESET = 4;
  localparam int SCAN_OUT = 5;
  localparam int HREADYOUT = 6;
  localparam int HRESP = 7;
  localparam int HREADYOUT_IN_RESET = 8;
  localparam int HRDATA = 9;
  localparam int REQ_VALID = 10;
  localparam int RSP_VALID = 11;
  localparam int NOTE_VALID = 12;
  localparam int SW_WINDOW = 13;
  localparam int STAT_FADE = 14;
  localparam int STAT_ARMED = 15;
  localparam int STAT_UNDERFLOW = 16;
  localparam int STAT_OVERFLOW = 17;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [319:0] sdi_in_data = '0;
  logic [15:0]  sdi_in_valid = '0;
  logic [31:0]  sdi_in_sub = '0;
  logic [3:0]   genlock_frame = '0;
  logic [3:0]   genlock_line = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire  [319:0] sdi_out_data;
  wire  [15:0]  sdi_out_valid;
  wire  [31:0]  sdi_out_sub;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [8:0]   scan_out;

  string        names [SIGNALS];
  int           misses [SIGNALS];
  int           total_misses;
  realtime      first_miss [SIGNALS];
  bit           traffic = 1'b0;
  int           core_edges_in_reset = 0;
  int           ahb_edges_in_reset = 0;
  int           word_count [16];
  int           audio_dbn [16];
  logic [9:0]   packet [16][31];
  int           line_timer = 0;
  int           line_count = 0;
  int           output_words = 0;
  int           audio_notes = 0;
  int           audio_reads = 0;

  muhabura_xpt dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .sdi_in_data   (sdi_in_data),
    .sdi_in_valid  (sdi_in_valid),
    .sdi_in_sub    (sdi_in_sub),
    .sdi_out_data  (sdi_out_data),
    .sdi_out_valid (sdi_out_valid),
    .sdi_out_sub   (sdi_out_sub),
    .genlock_frame (genlock_frame),
    .genlock_line  (genlock_line),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) hclk = ~hclk;

  // Record a miss of one signal, printing the first few
  task automatic miss(int signal, string detail);
    if (misses[signal] == 0)
      first_miss[signal] = $realtime;
    if (misses[signal] < 3)
      $display("MISS %0s at %0.3f ns: %0s", names[signal], $realtime, detail);
    misses[signal]++;
  endtask

  // Name the first unknown bits of a value
  task automatic known(int signal, logic [319:0] value);
    string bits;
    int    count;
    if ($isunknown(value)) begin
      bits = "";
      count = 0;
      for (int i = 0; i < 320; i++)
        if ($isunknown(value[i])) begin
          if (count < 6)
            bits = {bits, $sformatf(" %0d", i)};
          count++;
        end
      miss(signal, $sformatf("%0d bits unknown, bits%0s%0s", count, bits, count > 6 ? " and more" : ""));
    end
  endtask

  // Judge the core outputs after each core edge, once the core reset has acted for three cycles
  always @(negedge core_clk) begin
    if (!core_rst_n)
      core_edges_in_reset++;
    else
      core_edges_in_reset = 0;
    if (!core_rst_n && core_edges_in_reset >= 3 && sdi_out_valid !== 16'd0)
      miss(OUT_VALID_IN_RESET, $sformatf("sdi_out_valid %h", sdi_out_valid));
    if (core_edges_in_reset >= 3 || core_rst_n) begin
      for (int o = 0; o < 16; o++)
        output_words += (sdi_out_valid[o] === 1'b1);
      for (int m = 0; m < 2; m++)
        audio_notes += (dut.note_valid[m] === 1'b1);
      for (int p = 0; p < 4; p++)
        audio_reads += (dut.request_valid[p] === 1'b1);
      known(OUT_VALID, sdi_out_valid);
      known(OUT_SUB, sdi_out_sub);
      known(OUT_DATA, sdi_out_data);
      known(SCAN_OUT, scan_out);
      known(REQ_VALID, dut.request_valid);
      known(RSP_VALID, dut.response_valid);
      known(NOTE_VALID, dut.note_valid);
      known(SW_WINDOW, dut.sw_window);
      known(STAT_FADE, dut.stat_fade);
      known(STAT_ARMED, dut.stat_armed);
      known(STAT_UNDERFLOW, dut.stat_underflow);
      known(STAT_OVERFLOW, dut.stat_overflow);
      for (int o = 0; o < 16; o++)
        if (sdi_out_valid[o] === 1'b0 && (sdi_out_data[20*o +: 20] !== 20'd0 || sdi_out_sub[2*o +: 2] !== 2'd0))
          miss(OUT_IDLE_ZERO, $sformatf("output %0d data %h sub %b", o, sdi_out_data[20*o +: 20],
                                        sdi_out_sub[2*o +: 2]));
    end
  end

  // Judge the AHB outputs after each hclk edge, once the AHB reset has acted for three cycles
  always @(negedge hclk) begin
    if (!hresetn)
      ahb_edges_in_reset++;
    else
      ahb_edges_in_reset = 0;
    if (ahb_edges_in_reset >= 3 || hresetn) begin
      known(HREADYOUT, ahb_hreadyout);
      known(HRESP, ahb_hresp);
    end
    if (!hresetn && ahb_edges_in_reset >= 3 && ahb_hreadyout !== 1'b0)
      miss(HREADYOUT_IN_RESET, $sformatf("ahb_hreadyout %b", ahb_hreadyout));
  end

  // Run one AHB-Lite transfer between the edges and check the data of a read
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (!write && $isunknown(ahb_hrdata))
      miss(HRDATA, $sformatf("read of %h gives %h", address, ahb_hrdata));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] write_data);
    logic [31:0] ignored;
    transfer(1'b1, address, write_data, ignored);
  endtask

  // Read every status register
  task automatic read_status();
    logic [31:0] values [6];
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      transfer(1'b0, 12'('h204 + 4 * k), 32'd0, value);
      values[k] = value;
    end
    $display("Read STATUS %h FADE %h SWITCHING %h DEEMBED_ERROR %h UNDERFLOW %h ID %h", values[0], values[1],
             values[2], values[3], values[4], values[5]);
    $display("So far %0d output words, %0d audio buffer writes, %0d audio buffer reads", output_words, audio_notes,
             audio_reads);
  endtask

  // Form an ANC user word, whose bit 8 is the even parity of bits 7 to 0 and bit 9 its inverse
  function automatic logic [9:0] user_word(logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  // Build a group 1 audio packet with its ECC and checksum, C channel words 0 to 30
  task automatic build_packet(int input_index);
    logic [23:0] sample;
    logic [5:0]  ecc [8];
    logic [8:0]  checksum;
    audio_dbn[input_index] = audio_dbn[input_index] == 255 ? 1 : audio_dbn[input_index] + 1;
    packet[input_index][0] = 10'h000;
    packet[input_index][1] = 10'h3ff;
    packet[input_index][2] = 10'h3ff;
    packet[input_index][3] = 10'h2e7;
    packet[input_index][4] = user_word(8'(audio_dbn[input_index]));
    packet[input_index][5] = 10'h218;
    packet[input_index][6] = user_word(8'h11);
    packet[input_index][7] = user_word(8'h22);
    for (int channel = 0; channel < 4; channel++) begin
      sample = 24'($urandom);
      packet[input_index][8 + 4 * channel] = user_word({sample[3:0], 1'b0, 3'b000});
      packet[input_index][9 + 4 * channel] = user_word(sample[11:4]);
      packet[input_index][10 + 4 * channel] = user_word(sample[19:12]);
      packet[input_index][11 + 4 * channel] = user_word({^sample, 3'b000, sample[23:20]});
    end
    for (int b = 0; b < 8; b++) begin
      ecc[b] = 6'd0;
      for (int word = 0; word < 24; word++)
        ecc[b] = {ecc[b][4:0], 1'b0} ^ ((packet[input_index][word][b] ^ ecc[b][5]) ? 6'b101111 : 6'b000000);
    end
    for (int k = 0; k < 6; k++)
      packet[input_index][24 + k] = user_word({ecc[7][5 - k], ecc[6][5 - k], ecc[5][5 - k], ecc[4][5 - k],
                                               ecc[3][5 - k], ecc[2][5 - k], ecc[1][5 - k], ecc[0][5 - k]});
    checksum = 9'd0;
    for (int word = 3; word < 30; word++)
      checksum += packet[input_index][word][8:0];
    packet[input_index][30] = {~checksum[8], checksum};
  endtask

  // Give the word at a position of a short line with EAV, LN, CRC, an ANC packet in C, SAV and active words.
  // Sub-stream 0 carries an audio packet and the others a short packet of another DID.
  function automatic logic [19:0] line_word(int position, int sub, int input_index);
    logic [9:0] other [9];
    other = '{10'h000, 10'h3ff, 10'h3ff, 10'h241, 10'h101, 10'h102, 10'h200, 10'h1ff, 10'h044};
    case (position)
      0, 39: return {10'h3ff, 10'h3ff};
      1, 2, 40, 41: return 20'd0;
      3: return {10'h274, 10'h274};
      42: return {10'h200, 10'h200};
      4, 5, 6, 7: return {10'h200, 10'h204};
      default:
        if (position < 39 && sub == 0)
          return {10'h040, packet[input_index][position-8]};
        else if (position < 17)
          return {10'h040, other[position-8]};
        else if (position < 39)
          return {10'h040, 10'h200};
        else
          return {10'($urandom_range(1019, 4)), 10'($urandom_range(1019, 4))};
    endcase
  endfunction

  // Drive the stream inputs and genlock strobes while traffic runs, each input at about 0.56 words a cycle
  always @(negedge core_clk) begin
    genlock_line = '0;
    genlock_frame = '0;
    if (traffic) begin
      line_timer++;
      if (line_timer == LINE_CYCLES) begin
        line_timer = 0;
        line_count++;
        genlock_line = 4'b1111;
        genlock_frame = (line_count % 4 == 0) ? 4'b1111 : 4'b0000;
      end
      for (int i = 0; i < 16; i++) begin
        sdi_in_valid[i] = ($urandom_range(99) < 56);
        if (sdi_in_valid[i]) begin
          if (word_count[i] % (4 * LINE_WORDS) == 0)
            build_packet(i);
          sdi_in_sub[2*i +: 2] = 2'(word_count[i] % 4);
          sdi_in_data[20*i +: 20] = line_word((word_count[i] / 4) % LINE_WORDS, word_count[i] % 4, i);
          word_count[i]++;
        end
      end
    end else begin
      sdi_in_valid = '0;
    end
  end

  initial begin
    names = '{"sdi_out_valid", "sdi_out_sub", "sdi_out_data", "sdi_out_data and sdi_out_sub zero while not valid",
              "sdi_out_valid low three core cycles after core_rst_n falls", "scan_out", "ahb_hreadyout", "ahb_hresp",
              "ahb_hreadyout low while hresetn holds", "ahb_hrdata in a read data phase", "abuf_req_valid",
              "abuf_rsp_valid", "abuf_note_valid", "sw_window", "stat_fade", "stat_armed", "stat_underflow",
              "stat_overflow"};
    for (int signal = 0; signal < SIGNALS; signal++)
      misses[signal] = 0;
    for (int i = 0; i < 16; i++) begin
      word_count[i] = i * 7;
      audio_dbn[i] = 0;
      build_packet(i);
    end

    // Hold both resets with both clocks running, then release them
    $display("Holding both resets for six hclk cycles");
    repeat (6) @(posedge hclk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    @(posedge hclk);
    #(AHB_PERIOD / 4) hresetn = 1'b1;

    // Idle, then read the status registers
    $display("Idle for 200 core cycles");
    repeat (200) @(posedge core_clk);
    read_status();

    // Program slot 0 for short lines, switch output 0 to input 1 with a fade, and commit
    $display("Programming a switch and committing it");
    write_register(12'h100, {5'd0, 11'd2, 5'd0, 11'd4});
    write_register(12'h104, LINE_CYCLES / 2);
    write_register(12'h108, LINE_CYCLES / 2);
    write_register(12'h10c, LINE_CYCLES);
    write_register(12'h000, {16'h4000, 12'd0, 4'd1});
    write_register(12'h200, 32'd1);
    read_status();

    // Stream traffic
    $display("Streaming on all sixteen inputs for 3000 core cycles");
    traffic = 1'b1;
    repeat (3000) @(posedge core_clk);
    read_status();

    // Core reset alone in mid-traffic
    $display("Core reset in mid-traffic");
    #(CORE_PERIOD / 3) core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(CORE_PERIOD / 3) core_rst_n = 1'b1;
    repeat (600) @(posedge core_clk);
    read_status();

    // AHB reset alone in mid-traffic, with a read waiting in the first cycle after it ends
    $display("AHB reset in mid-traffic");
    #(AHB_PERIOD / 3) hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(AHB_PERIOD / 3) hresetn = 1'b1;
    read_status();
    repeat (300) @(posedge core_clk);
    traffic = 1'b0;
    repeat (100) @(posedge core_clk);
    read_status();

    // Report every signal
    total_misses = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      total_misses += misses[signal];
      if (misses[signal] == 0)
        $display("PASS %0s", names[signal]);
      else
        $display("FAIL %0s: %0d misses from %0.3f ns", names[signal], misses[signal], first_miss[signal]);
    end
    $display("FOUR STATE %0s", total_misses == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end
endmodule
