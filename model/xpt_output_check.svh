// Rewriting checks of one output on the words as sent
class xpt_output_check;
  int index;
  logic [17:0] crc[4][2];
  logic [8:0] sum[4][2];
  logic [9:0] packet[31];
  logic [7:0] ecc[6];
  bit alive[4][$];
  bit silent_alive;
  bit set_alive;
  string problem;
  bit spanned[4][2];
  int spans_checked;

  function new(int o);
    index = o;
    reset();
  endfunction

  function void reset();
    problem = "";
    spans_checked = 0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        crc[s][c] = '0;
        sum[s][c] = '0;
        spanned[s][c] = 0;
      end
    end
    for (int ch = 0; ch < 4; ch++)
      alive[ch].delete();
  endfunction

  function bit audio_word(ref out_word_t rec, input int c);
    return c == 0 && rec.sub == 0 && rec.audio && rec.anc_index[0] >= 6;
  endfunction

  // List the allowed values of channel c (0 for C, 1 for Y)
  function void alternatives(ref out_word_t rec, input xpt_sample_set set, input int c, ref logic [9:0] allowed[$]);
    logic [9:0] raw;
    int s;
    int i;
    raw = (c == 1) ? rec.data[19:10] : rec.data[9:0];
    s = rec.sub;
    i = rec.anc_index[c];
    allowed.delete();
    if (rec.position_role == 1) begin
      allowed.push_back(ln0_word(rec.line_a));
      allowed.push_back(ln0_word(rec.line_b));
    end else if (rec.position_role == 2) begin
      allowed.push_back(ln1_word(rec.line_a));
      allowed.push_back(ln1_word(rec.line_b));
    end else if (rec.position_role == 3) begin
      allowed.push_back(cr0_word(crc[s][c]));
    end else if (rec.position_role == 4) begin
      allowed.push_back(cr1_word(crc[s][c]));
    end else if (audio_word(rec, c) && i >= 8 && i <= 23) begin
      if (!rec.audio_maybe_silent || set_alive)
        for (int k = 0; k < alive[(i - 8) / 4].size(); k++)
          if (alive[(i - 8) / 4][k])
            allowed.push_back(channel_word(set == null ? sample_t'('0) : set.choices[(i - 8) / 4][k], (i - 8) % 4));
      if (rec.audio_maybe_silent && silent_alive)
        allowed.push_back(channel_word(sample_t'('0), (i - 8) % 4));
    end else if (audio_word(rec, c) && i >= 24 && i <= 29) begin
      allowed.push_back(user_word(ecc[i - 24]));
    end else if (rec.anc_role[c] == ANC_CS) begin
      allowed.push_back(checksum_word(sum[s][c]));
    end else begin
      allowed.push_back(raw);
    end
  endfunction

  // Update the rewriting state with the word as sent
  function void accept(ref out_word_t rec, input xpt_sample_set set, input int c, input logic [9:0] word);
    int s;
    int i;
    logic [9:0] words[24];
    logic [9:0] summed;
    s = rec.sub;
    i = rec.anc_index[c];
    if (rec.covered)
      crc[s][c] = crc18_update(crc[s][c], word);
    if (rec.position_role == 4)
      crc[s][c] = '0;
    if (rec.sav)
      crc[s][c] = '0;

    // Sum CR0 and CR1 as received, because the CRC stage rewrites them after the checksum stage
    summed = word;
    if (rec.position_role == 3 || rec.position_role == 4) begin
      summed = (c == 1) ? rec.data[19:10] : rec.data[9:0];
      if (audio_word(rec, c) && i >= 8 && i <= 29)
        problem = $sformatf("output %0d: a re-embedded audio word falls on a CRC word, whose received value the model does not know",
                            index);
    end
    case (rec.anc_role[c])
      ANC_DID: begin
        sum[s][c] = summed[8:0];
        spanned[s][c] = 0;
      end
      ANC_SDID, ANC_DC, ANC_UDW: begin
        sum[s][c] = sum[s][c] + summed[8:0];
        if (summed[8:0] != word[8:0])
          spanned[s][c] = 1;
      end
      ANC_CS: begin
        if (spanned[s][c] && rec.position_role == 0)
          spans_checked++;
        spanned[s][c] = 0;
      end
      default: ;
    endcase

    // Keep the sub-stream 0 C packet as sent for its ECC
    if (c == 0 && s == 0) begin
      if (rec.anc_role[0] == ANC_FLAG) begin
        packet[0] = TRS_ZERO;
        packet[1] = TRS_ONES;
        packet[2] = TRS_ONES;
      end else if (rec.anc_role[0] != ANC_NONE && i <= 30) begin
        packet[i] = word;
      end
      if (rec.anc_role[0] == ANC_UDW && i == 6 && rec.audio) begin
        silent_alive = 1;
        set_alive = 1;
        for (int ch = 0; ch < 4; ch++) begin
          alive[ch].delete();
          if (set == null)
            alive[ch].push_back(1);
          else
            foreach (set.choices[ch][k])
              alive[ch].push_back(1);
        end
      end
      // Keep a packet that may be silence whole: either every channel word is silent or none comes from it
      if (audio_word(rec, 0) && i >= 8 && i <= 23 && rec.audio_maybe_silent) begin
        bit any;
        any = 0;
        for (int k = 0; k < alive[(i - 8) / 4].size(); k++)
          if (alive[(i - 8) / 4][k] && channel_word(set.choices[(i - 8) / 4][k], (i - 8) % 4) == word)
            any = 1;
        if (!any)
          set_alive = 0;
        if (word != channel_word(sample_t'('0), (i - 8) % 4))
          silent_alive = 0;
      end
      if (audio_word(rec, 0) && i >= 8 && i <= 23) begin
        for (int k = 0; k < alive[(i - 8) / 4].size(); k++)
          if (channel_word(set == null ? sample_t'('0) : set.choices[(i - 8) / 4][k], (i - 8) % 4) != word)
            alive[(i - 8) / 4][k] = 0;
      end
      if (rec.anc_role[0] == ANC_UDW && i == 23) begin
        for (int k = 0; k < 24; k++)
          words[k] = packet[k];
        ecc_bytes(words, ecc);
      end
    end
  endfunction

  // Compare one output word, and update the state with it when it is allowed
  function bit check(ref out_word_t rec, input xpt_sample_set set, input bit seen_valid, input int seen_sub,
                     input logic [19:0] seen_data);
    logic [9:0] allowed[$];
    logic [9:0] seen[2];
    bit found;
    if (!rec.care)
      return 1;
    if (rec.audio && !rec.audio_silence && set == null)
      return 0;
    if (!rec.valid)
      return !seen_valid && seen_sub == 0 && seen_data == '0;
    if (!seen_valid || seen_sub != rec.sub)
      return 0;
    seen[0] = seen_data[9:0];
    seen[1] = seen_data[19:10];
    for (int c = 0; c < 2; c++) begin

      // Take the common case of a word that passes unchanged without building a list
      if (rec.position_role == 0 && !rec.audio && rec.anc_role[c] != ANC_CS) begin
        if (seen[c] != ((c == 1) ? rec.data[19:10] : rec.data[9:0]))
          return 0;
        continue;
      end
      alternatives(rec, set, c, allowed);
      found = 0;
      foreach (allowed[k])
        if (allowed[k] === seen[c])
          found = 1;
      if (!found)
        return 0;
    end
    for (int c = 0; c < 2; c++)
      accept(rec, set, c, seen[c]);
    return 1;
  endfunction

  // Explain why a word failed the check
  function string problem_text(ref out_word_t rec, input xpt_sample_set set, input bit seen_valid, input int seen_sub,
                               input logic [19:0] seen_data);
    logic [9:0] allowed[$];
    logic [9:0] seen[2];
    bit found;
    string text;
    if (rec.audio && !rec.audio_silence && set == null)
      return "model: the FIFO set of this audio packet was not kept";
    if (!rec.valid)
      return $sformatf("expected valid low with zero data and tag, seen valid %0d tag %0d data %05h", seen_valid,
                       seen_sub, seen_data);
    if (!seen_valid || seen_sub != rec.sub)
      return $sformatf("expected a word of tag %0d from input %0d (%05h before rewriting), seen valid %0d tag %0d data %05h",
                       rec.sub, rec.source, rec.data, seen_valid, seen_sub, seen_data);
    seen[0] = seen_data[9:0];
    seen[1] = seen_data[19:10];
    for (int c = 0; c < 2; c++) begin
      alternatives(rec, set, c, allowed);
      found = 0;
      foreach (allowed[k])
        if (allowed[k] === seen[c])
          found = 1;
      if (!found) begin
        text = "";
        foreach (allowed[k])
          text = {text, $sformatf(" %03h", allowed[k])};
        return $sformatf("%s channel of tag %0d from input %0d: expected%s, seen %03h (word %05h before rewriting, %s)",
                         c ? "Y" : "C", rec.sub, rec.source, text, seen[c], rec.data, describe(rec, c));
      end
    end
    return "the word is allowed";
  endfunction

  // Give the first allowed word, as a stand-in design would send it
  function logic [19:0] first_allowed(ref out_word_t rec, input xpt_sample_set set);
    logic [9:0] allowed[$];
    logic [19:0] word;
    word = '0;
    if (!rec.valid)
      return word;
    alternatives(rec, set, 0, allowed);
    word[9:0] = allowed[0];
    alternatives(rec, set, 1, allowed);
    word[19:10] = allowed[0];
    return word;
  endfunction

  function string describe(ref out_word_t rec, input int c);
    string roles[7] = '{"none", "flag", "DID", "SDID/DBN", "DC", "user word", "checksum"};
    string text;
    text = $sformatf("ANC role %s index %0d", roles[rec.anc_role[c]], rec.anc_index[c]);
    if (rec.position_role != 0)
      text = {text, $sformatf(", word %0d after EAV XYZ, line %0d or %0d", rec.position_role, rec.line_a, rec.line_b)};
    if (rec.audio)
      text = {text, rec.audio_silence ? ", re-embedded silence" : ", re-embedded sample"};
    if (rec.covered)
      text = {text, ", CRC covered"};
    return text;
  endfunction
endclass
