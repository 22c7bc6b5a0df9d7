// De-embedder of one input
class xpt_deembedder;
  int input_index;
  xpt_anc_parser parser;
  logic [9:0] words[31];
  // DBN history: the main reading updates it only on a passing packet, the other also on a dropped one
  int previous_dbn[4];
  bit previous_valid[4];
  int other_dbn[4];
  bit other_valid[4];

  function new(int index);
    input_index = index;
    parser = new();
    reset();
  endfunction

  function void reset();
    parser.reset();
    for (int g = 0; g < 4; g++) begin
      previous_dbn[g] = 0;
      previous_valid[g] = 0;
      other_dbn[g] = 0;
      other_valid[g] = 1;
    end
  endfunction

  function bit dbn_mismatch(int dbn, bit known, int previous);
    if (dbn == 0 || !known)
      return 0;
    return dbn != next_dbn(previous);
  endfunction

  // Take one C word of sub-stream 0; return an event when an audio packet ends
  function xpt_audio_event step(logic [9:0] word, longint now);
    xpt_audio_event e;
    logic [8:0] sum;
    logic [9:0] ecc_words[24];
    logic [7:0] ecc[6];
    bit checksum_ok;
    bit ecc_ok;
    int g;
    int dbn;
    bit error_main;
    bit error_other;
    parser.update(word);
    if (parser.role == ANC_FLAG) begin
      words[0] = TRS_ZERO;
      words[1] = TRS_ONES;
      words[2] = TRS_ONES;
    end else if (parser.role != ANC_NONE && parser.word_index <= 30) begin
      words[parser.word_index] = word;
    end
    if (parser.role != ANC_CS || parser.word_index != 30)
      return null;
    g = group_of_did(words[3]);
    if (g == 0 || words[5] != AUDIO_DC)
      return null;

    // Check the checksum and the six ECC words
    sum = '0;
    for (int i = 3; i < 30; i++)
      sum = sum + words[i][8:0];
    checksum_ok = (words[30] == checksum_word(sum));
    for (int i = 0; i < 24; i++)
      ecc_words[i] = words[i];
    ecc_bytes(ecc_words, ecc);
    ecc_ok = 1;
    for (int k = 0; k < 6; k++)
      if (words[24 + k] != user_word(ecc[k]))
        ecc_ok = 0;

    e = new();
    e.input_index = input_index;
    e.group = g;
    e.time_cs = now;
    e.passed = checksum_ok && ecc_ok;
    for (int c = 0; c < 4; c++)
      e.samples[c] = sample_of_words(words[8 + 4 * c], words[9 + 4 * c], words[10 + 4 * c], words[11 + 4 * c]);

    // Compare the DBN under both readings of the previous DBN
    dbn = int'(words[4][7:0]);
    if (e.passed) begin
      error_main = dbn_mismatch(dbn, previous_valid[g - 1], previous_dbn[g - 1]);
      error_other = dbn_mismatch(dbn, other_valid[g - 1], other_dbn[g - 1]);
      e.error_certain = error_main && error_other;
      e.error_possible = error_main || error_other;
      previous_dbn[g - 1] = dbn;
      previous_valid[g - 1] = 1;
      other_dbn[g - 1] = dbn;
      other_valid[g - 1] = 1;
    end else begin
      e.error_certain = 1;
      e.error_possible = 1;
      other_dbn[g - 1] = dbn;
      other_valid[g - 1] = 1;
    end
    return e;
  endfunction
endclass
