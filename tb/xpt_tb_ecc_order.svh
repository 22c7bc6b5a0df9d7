  // Directed test ecc_order

  // Group 1 audio packets of input 0 and output 0, by DBN
  bit ecc_watching;
  logic [30:0][9:0] ecc_in_packets[int];
  logic [30:0][9:0] ecc_out_packets[int];

  // Add a C word of sub-stream 0 to its packet, and tell whether a group 1 audio packet ends with it
  function automatic bit ecc_packet_end(xpt_anc_parser parser, ref logic [30:0][9:0] words, input logic [9:0] word);
    parser.update(word);
    if (parser.role == ANC_FLAG) begin
      words[0] = TRS_ZERO;
      words[1] = TRS_ONES;
      words[2] = TRS_ONES;
    end else if (parser.role != ANC_NONE && parser.word_index <= 30) begin
      words[parser.word_index] = word;
    end
    return parser.role == ANC_CS && parser.word_index == 30 && parser.is_audio() && group_of_did(parser.did) == 1;
  endfunction

  // Keep the group 1 packets of input 0 and output 0, and give input 0 loud samples for its packet of DBN 255 alone
  task automatic ecc_watch();
    xpt_anc_parser in_parser;
    xpt_anc_parser out_parser;
    logic [30:0][9:0] in_words;
    logic [30:0][9:0] out_words;
    int dbn;
    in_parser = new();
    out_parser = new();
    while (ecc_watching) begin
      @(negedge core_clk);
      if (sdi_in_valid[0] && sdi_in_sub[1:0] == 2'd0 &&
          ecc_packet_end(in_parser, in_words, sdi_in_data[9:0])) begin
        dbn = int'(in_words[4][7:0]);
        ecc_in_packets[dbn] = in_words;
        $display("[%s] input 0 sent its group 1 packet of DBN %0d at core cycle %0d", test_name, dbn, cycle);
        if (dbn == 254)
          sources[0].sample_mode = xpt_source::SAMPLE_CONSTANT;
        if (dbn == 255)
          sources[0].sample_mode = xpt_source::SAMPLE_SILENT;
      end
      if (sdi_out_valid[0] && sdi_out_sub[1:0] == 2'd0 &&
          ecc_packet_end(out_parser, out_words, sdi_out_data[9:0])) begin
        dbn = int'(out_words[4][7:0]);
        ecc_out_packets[dbn] = out_words;
        $display("[%s] output 0 sent its group 1 packet of DBN %0d at core cycle %0d", test_name, dbn, cycle);
      end
    end
  endtask

  task automatic ecc_wait_output(int dbn, longint limit);
    while (!ecc_out_packets.exists(dbn)) begin
      wait_cycles(100);
      if (cycle > limit) begin
        fail($sformatf("output 0 sent no group 1 packet of DBN %0d by core cycle %0d", dbn, limit));
        return;
      end
    end
  endtask

  function automatic string ecc_text(logic [30:0][9:0] words);
    string text;
    text = "";
    for (int k = 24; k < 30; k++)
      text = {text, $sformatf(" %03h", words[k])};
    return text;
  endfunction

  // Hold a packet to the standard's silent packet of group 1 and DBN 1, word by word
  function automatic string ecc_packet_problem(logic [30:0][9:0] words, string where);
    logic [9:0] ecc_standard[6] = '{10'h2FF, 10'h101, 10'h1E6, 10'h2FF, 10'h2FF, 10'h1E6};
    logic [30:0][9:0] expected;
    expected[0] = 10'h000;
    expected[1] = 10'h3FF;
    expected[2] = 10'h3FF;
    expected[3] = 10'h2E7;
    expected[4] = 10'h101;
    expected[5] = 10'h218;
    for (int k = 6; k < 24; k++)
      expected[k] = 10'h200;
    for (int k = 0; k < 6; k++)
      expected[24 + k] = ecc_standard[k];
    expected[30] = 10'h1CA;
    for (int k = 0; k < 24; k++)
      if (words[k] != expected[k])
        return $sformatf("%s: word %0d of the group 1 packet of DBN 1 is %03h, expected %03h of a silent packet",
                         where, k, words[k], expected[k]);
    for (int k = 24; k < 30; k++)
      if (words[k] != expected[k])
        return $sformatf("%s: ECC0 to ECC5 of the silent group 1 packet of DBN 1 are%s, expected%s", where,
                         ecc_text(words), ecc_text(expected));
    if (words[30] != expected[30])
      return $sformatf("%s: the checksum of the silent group 1 packet of DBN 1 is %03h, expected %03h", where,
                       words[30], expected[30]);
    return "";
  endfunction

  function automatic sample_t ecc_sample(logic [30:0][9:0] words, int c);
    return sample_of_words(words[8 + 4 * c], words[9 + 4 * c], words[10 + 4 * c], words[11 + 4 * c]);
  endfunction

  task automatic ecc_read_bit(logic [11:0] address, string name, bit expected);
    set_op(0, 0, address, '0);
    run_plain(1);
    if (u_ahb.result_rdata[0][0] != expected)
      fail($sformatf("%s reads %08h, expected bit 0 %0d", name, u_ahb.result_rdata[0], expected));
    else
      $display("[%s] %s reads %08h at core cycle %0d", test_name, name, u_ahb.result_rdata[0], cycle);
  endtask

  // Send the standard's silent group 1 packet of DBN 1 through output 0, two packets after a loud one
  // Input 0 alone sends audio, group 1 on every fourth line, with DBN 254 silent, 255 loud, and 1 on silent.
  // Output 0, two sets behind, re-embeds the DBN 254 set in its DBN 1 packet, so that packet must be the
  // standard's too. Its DBN 2 packet carries the loud set, and its DBN 3 packet the silent set of DBN 1, which
  // only a written set gives.
  task automatic test_ecc_order();
    xpt_config c;
    string problem;
    longint limit;
    sample_t loud;
    sample_t seen;
    sample_t sent;
    int pairs[2][2] = '{'{2, 255}, '{3, 1}};
    setup_streams(3, 4, 63, 40, 4, 0, 1);
    for (int i = 1; i < INPUTS; i++)
      sources[i].audio_enable = 0;
    sources[0].sample_mode = xpt_source::SAMPLE_SILENT;
    sources[0].line_groups = '{1};
    sources[0].audio_from = 2;
    sources[0].audio_every = 4;
    sources[0].dbn[0][0] = 254;
    c = plan.copy();
    ecc_watching = 1;
    fork
      ecc_watch();
    join_none
    start(c);

    // Clear the underflow of output 0's first packet, which finds its FIFO empty after the core reset
    limit = cycle + 40 * line_period;
    ecc_wait_output(255, limit);
    if (failed)
      return;
    wait_cycles(100);
    ecc_read_bit(12'h210, "DEEMBED_ERROR before the clear", 0);
    ecc_read_bit(12'h214, "UNDERFLOW before the clear", 1);
    commit(0, 1);
    wait_cycles(100);
    ecc_read_bit(12'h214, "UNDERFLOW after the clear", 0);

    // Check the packet of DBN 1 on input 0, which the bench built, and as output 0 re-embedded it
    ecc_wait_output(3, limit + 40 * line_period);
    if (failed)
      return;
    wait_cycles(SET_WRITE_MAX);
    ecc_watching = 0;
    if (!ecc_in_packets.exists(1) || !ecc_in_packets.exists(255)) begin
      fail("input 0 sent no group 1 packet of DBN 255 or 1 before output 0 sent the packet of DBN 3");
      return;
    end
    problem = ecc_packet_problem(ecc_in_packets[1], "input 0");
    if (problem != "") begin
      fail(problem);
      return;
    end
    $display("[%s] input 0 sent ECC0 to ECC5%s in its silent packet of DBN 1", test_name,
             ecc_text(ecc_in_packets[1]));
    problem = ecc_packet_problem(ecc_out_packets[1], "output 0");
    if (problem != "") begin
      fail(problem);
      return;
    end
    $display("[%s] output 0 re-embedded ECC0 to ECC5%s in its silent packet of DBN 1", test_name,
             ecc_text(ecc_out_packets[1]));

    // Find the loud set of DBN 255 in the packet of DBN 2 and the set of DBN 1 in the packet of DBN 3
    for (int channel = 0; channel < 4; channel++) begin
      loud = ecc_sample(ecc_in_packets[255], channel);
      if (loud.s == '0) begin
        fail($sformatf("input 0 sent a silent sample in channel %0d of its packet of DBN 255, which should be loud",
                       channel));
        return;
      end
    end
    foreach (pairs[k]) begin
      for (int channel = 0; channel < 4; channel++) begin
        seen = ecc_sample(ecc_out_packets[pairs[k][0]], channel);
        sent = ecc_sample(ecc_in_packets[pairs[k][1]], channel);
        if (seen != sent) begin
          fail($sformatf("output 0 re-embedded %s in channel %0d of its packet of DBN %0d, expected %s of DBN %0d",
                         sample_text(seen), channel, pairs[k][0], sample_text(sent), pairs[k][1]));
          return;
        end
      end
      $display("[%s] output 0 re-embedded the set of input 0's packet of DBN %0d in its packet of DBN %0d", test_name,
               pairs[k][1], pairs[k][0]);
    end
    ecc_read_bit(12'h210, "DEEMBED_ERROR", 0);
    ecc_read_bit(12'h214, "UNDERFLOW", 0);
    check_status();
  endtask
