// 12G-SDI test source with four interleaved sub-streams
class xpt_source;
  localparam int VIDEO = 0;
  localparam int DARK = 1;
  localparam int NO_TRS = 2;
  localparam int SAMPLE_RANDOM = 0;
  localparam int SAMPLE_CONSTANT = 1;
  localparam int SAMPLE_COUNTED = 2;
  localparam int SAMPLE_SILENT = 3;
  localparam int INJECT_NONE = 0;
  localparam int INJECT_CHECKSUM = 1;
  localparam int INJECT_ECC = 2;
  localparam int INJECT_DBN = 3;

  int index;
  int mode;
  int per_sub;
  int hanc;
  int words_per_line;
  int line_cycles;
  longint offset;
  xpt_pacer pacer;
  xpt_genlock genlock;
  xpt_config plan;
  longint sent;
  longint line_index;
  bit line_built;
  bit trs_start;
  logic [9:0] y_words[4][];
  logic [9:0] c_words[4][];
  logic [9:0] y_before[4][];
  logic [9:0] c_before[4][];
  int skew[4];
  bit audio_enable;
  logic [3:0] audio_subs;
  int audio_offset;
  int groups_per_line;
  int group_phase;
  int audio_span;
  bit window_guard;
  int sample_mode;
  bit extra_anc;
  bit long_anc;
  bit chain;
  int double_audio;
  int line_groups[$];
  longint audio_from;
  int audio_every;
  longint audio_until;
  int dbn[4][4];
  longint sample_count[16];
  int inject[4];
  int injected;
  int packets;
  int unsigned state;

  function new(int input_index, int words_in_sub, int hanc_words, int cycles_per_line, xpt_pacer valid_pattern, int seed);
    index = input_index;
    mode = VIDEO;
    per_sub = words_in_sub;
    hanc = hanc_words;
    words_per_line = 4 * words_in_sub;
    line_cycles = cycles_per_line;
    offset = 0;
    pacer = valid_pattern;
    genlock = null;
    plan = null;
    sent = 0;
    line_built = 0;
    audio_enable = 1;
    audio_subs = 4'b0001;
    audio_offset = 2;
    groups_per_line = 2;
    group_phase = 0;
    audio_span = cycles_per_line;
    window_guard = 1;
    sample_mode = SAMPLE_RANDOM;
    extra_anc = 1;
    long_anc = 0;
    chain = 0;
    double_audio = 0;
    audio_from = -1;
    audio_every = 1;
    audio_until = -1;
    state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (input_index * 32'hC2B2_AE35);
    if (state == 0)
      state = 1;
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4; g++)
        dbn[s][g] = 1 + int'(random() % 255);
    for (int c = 0; c < 16; c++)
      sample_count[c] = 0;
    for (int k = 0; k < 4; k++)
      skew[k] = 0;
    for (int g = 0; g < 4; g++)
      inject[g] = INJECT_NONE;
    injected = 0;
    packets = 0;
  endfunction

  function int unsigned random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Draw a data word that is never 000 or 3FF
  function logic [9:0] data_word();
    return 10'h004 + 10'(random() % 1016);
  endfunction

  function logic [9:0] parity_word();
    return user_word(8'(random()));
  endfunction

  function logic [9:0] xyz_word(bit h);
    logic [9:0] value;
    value = {1'b1, 2'(random()), h, 6'(random())};
    if (value == 10'h3FF)
      value = 10'h3DF;
    return value;
  endfunction

  // Give the word of cycle t
  function void next(longint t, output bit valid, output logic [1:0] sub, output logic [19:0] data);
    longint position;
    longint line;
    int word;
    int j;
    valid = 0;
    sub = 0;
    data = '0;
    trs_start = 0;
    if (mode == DARK)
      return;
    if (!pacer.valid(t))
      return;
    valid = 1;
    if (mode == NO_TRS) begin
      sub = 2'(sent % 4);
      data = {data_word(), data_word()};
      sent++;
      return;
    end
    position = sent + offset;
    line = (position >= 0) ? position / words_per_line : -((-position + words_per_line - 1) / words_per_line);
    word = int'(position - line * words_per_line);
    if (!line_built || line != line_index)
      build_line(line, t);
    sub = 2'(word % 4);

    // Take a skewed sub-stream's first words from the end of the line before
    j = word / 4 - skew[word % 4];
    if (j >= 0)
      data = {y_words[sub][j], c_words[sub][j]};
    else if (y_before[sub].size() == per_sub)
      data = {y_before[sub][per_sub + j], c_before[sub][per_sub + j]};
    else
      data = {10'h040, 10'h200};
    trs_start = (j == 0) || (j == 8 + hanc);
    sent++;
  endfunction

  function sample_t next_sample(int channel);
    sample_t x;
    longint n;
    n = sample_count[channel];
    sample_count[channel]++;
    if (sample_mode == SAMPLE_CONSTANT) begin
      x.s = 24'((index + 1) * 24'h0A3D71 + channel * 24'h011111);
      x.v = channel[0];
      x.u = channel[1];
      x.c = index[0];
      x.z = 0;
    end else if (sample_mode == SAMPLE_COUNTED) begin
      x.s = {4'(index), 4'(channel), 16'(n)};
      x.v = n[0];
      x.u = n[1];
      x.c = channel[0];
      x.z = (n % 192) == 0;
    end else if (sample_mode == SAMPLE_SILENT) begin
      x = '0;
    end else begin
      x.s = 24'(random());
      x.v = random() % 8 == 0;
      x.u = random() % 8 == 0;
      x.c = random() % 2 == 0;
      x.z = (n % 192) == 0;
    end
    x.p = ^{x.s, x.v, x.u, x.c};
    if (sample_mode == SAMPLE_RANDOM && random() % 4 == 0)
      x.p = ~x.p;
    return x;
  endfunction

  // Write an ST 299 audio packet of group g into channel words at position at
  function void put_audio(ref logic [9:0] words[], input int at, input int s, input int g);
    logic [9:0] packet[31];
    logic [9:0] ecc_input[24];
    logic [7:0] ecc[6];
    logic [8:0] sum;
    sample_t x;
    int kind;
    bit silent;
    kind = (s == 0) ? inject[g - 1] : INJECT_NONE;

    // Send silent samples with clock words and spare X0 bits of zero, so that the packet is the standard's own
    silent = (s == 0) && (sample_mode == SAMPLE_SILENT);
    if (kind == INJECT_DBN)
      dbn[s][g - 1] = next_dbn(dbn[s][g - 1]);
    packet[0] = TRS_ZERO;
    packet[1] = TRS_ONES;
    packet[2] = TRS_ONES;
    packet[3] = did_of_group(g);
    packet[4] = user_word(8'(dbn[s][g - 1]));
    packet[5] = AUDIO_DC;
    packet[6] = silent ? user_word(8'h00) : parity_word();
    packet[7] = silent ? user_word(8'h00) : parity_word();
    for (int c = 0; c < 4; c++) begin
      if (s == 0) begin
        x = next_sample(4 * (g - 1) + c);
      end else begin
        x.s = 24'(random());
        x.v = random() % 2 == 0;
        x.u = random() % 2 == 0;
        x.c = random() % 2 == 0;
        x.p = random() % 2 == 0;
        x.z = 0;
      end
      packet[8 + 4 * c] = user_word({x.s[3:0], x.z, (silent || random() % 2 == 0) ? 3'b000 : 3'(random())});
      packet[9 + 4 * c] = channel_word(x, 1);
      packet[10 + 4 * c] = channel_word(x, 2);
      packet[11 + 4 * c] = channel_word(x, 3);
    end
    for (int i = 0; i < 24; i++)
      ecc_input[i] = packet[i];
    ecc_bytes(ecc_input, ecc);
    for (int k = 0; k < 6; k++)
      packet[24 + k] = user_word(ecc[k]);
    if (kind == INJECT_ECC) begin
      int k;
      k = 24 + int'(random() % 6);
      packet[k] = user_word(packet[k][7:0] ^ 8'h01);
    end
    sum = '0;
    for (int i = 3; i < 30; i++)
      sum = sum + packet[i][8:0];
    packet[30] = checksum_word(sum);
    if (kind == INJECT_CHECKSUM)
      packet[30] = packet[30] ^ 10'h001;
    if (kind != INJECT_NONE) begin
      inject[g - 1] = INJECT_NONE;
      injected++;
    end
    for (int i = 0; i < 31; i++)
      words[at + i] = packet[i];
    dbn[s][g - 1] = next_dbn(dbn[s][g - 1]);
    packets++;
  endfunction

  // Build a good audio packet of group 1 whose DBN breaks the group's sequence
  function void build_probe(output logic [9:0] packet[31]);
    logic [9:0] ecc_input[24];
    logic [7:0] ecc[6];
    logic [8:0] sum;
    sample_t x;
    packet[0] = TRS_ZERO;
    packet[1] = TRS_ONES;
    packet[2] = TRS_ONES;
    packet[3] = did_of_group(1);
    packet[4] = user_word(8'(1 + (dbn[0][0] + 100) % 255));
    packet[5] = AUDIO_DC;
    packet[6] = parity_word();
    packet[7] = parity_word();
    for (int c = 0; c < 4; c++) begin
      x.s = 24'h5A_3C96 ^ 24'((index + 1) * 24'h01_0203 + c);
      x.v = 1;
      x.u = c[0];
      x.c = 1;
      x.z = 0;
      x.p = ^{x.s, x.v, x.u, x.c};
      for (int k = 0; k < 4; k++)
        packet[8 + 4 * c + k] = channel_word(x, k);
    end
    for (int i = 0; i < 24; i++)
      ecc_input[i] = packet[i];
    ecc_bytes(ecc_input, ecc);
    for (int k = 0; k < 6; k++)
      packet[24 + k] = user_word(ecc[k]);
    sum = '0;
    for (int i = 3; i < 30; i++)
      sum = sum + packet[i][8:0];
    packet[30] = checksum_word(sum);
  endfunction

  // Write another ANC packet with a wrong checksum, of count user words or of a random length
  function int put_other(ref logic [9:0] words[], input int at, input int limit, input logic [9:0] did,
                         input int forced = -1);
    int count;
    count = 1 + int'(random() % 6);

    // Make the packet longer than an audio packet where it fits, so that its checksum comes after word 31
    if (long_anc && at + 7 + 30 <= limit)
      count = 25 + int'(random() % 6);
    if (forced >= 0)
      count = forced;
    if (at + 7 + count > limit)
      return at;
    words[at] = TRS_ZERO;
    words[at + 1] = TRS_ONES;
    words[at + 2] = TRS_ONES;
    words[at + 3] = did;
    words[at + 4] = parity_word();
    words[at + 5] = user_word(8'(count));
    for (int i = 0; i < count; i++)
      words[at + 6 + i] = parity_word();
    words[at + 6 + count] = parity_word();
    return at + 7 + count;
  endfunction

  // Lay two chains of packets over each other in the active part of the C channel of sub-stream 0
  // Packet A starts at the first active word and holds the flag of packet B after the commit point. B runs
  // into packet A of the next line, past its flag. A parser that found A skips B, and one that found B skips A
  // and every audio packet of the next line's blanking, so the two parsers never meet again.
  function void put_chain(ref logic [9:0] words[], input int at);
    words[at] = TRS_ZERO;
    words[at + 1] = TRS_ONES;
    words[at + 2] = TRS_ONES;
    words[at + 3] = 10'h241;
    words[at + 4] = parity_word();
    words[at + 5] = user_word(8'd9);
    for (int i = 6; i <= 15; i++)
      words[at + i] = parity_word();
    words[at + 8] = TRS_ZERO;
    words[at + 9] = TRS_ONES;
    words[at + 10] = TRS_ONES;
    words[at + 11] = 10'h151;
    words[at + 13] = user_word(8'(per_sub - 10));
  endfunction

  function void build_line(longint line, longint t);
    int own;
    int hanc_end;
    int at;
    int groups[$];
    bit audio_now;
    bit splice_line;
    logic [9:0] eav;
    logic [9:0] sav;
    line_index = line;
    line_built = 1;
    own = int'(((line % 1125) + 1125) % 1125) + 1;
    hanc_end = 8 + hanc;
    audio_now = audio_enable && (audio_from < 0 || (line >= audio_from && (line - audio_from) % audio_every == 0)) &&
                (audio_until < 0 || line < audio_until);
    splice_line = genlock != null && plan != null && genlock.switching_line(line, plan);

    // Leave the line after a switching line without audio, as ST 299 does
    if (genlock != null && plan != null && genlock.switching_line(line - 1, plan))
      audio_now = 0;

    // Keep audio away from the windows unless the test clears the guard
    // The bench's lines are 30 to 50 times shorter than a 1125-line one, while a lane may take 768 cycles to
    // write a set. A packet near a window can then leave open in the model whether a fade ends before the
    // commit or whether a FIFO write meets the next packet after the splice, and a source far off the others
    // can end a packet a few cycles before a commit.
    if (window_guard && genlock != null && plan != null && genlock.window_near(t - 20, t + audio_span + 820, plan))
      audio_now = 0;

    // Choose the groups of this line so that each group's packets stay 1,024 cycles apart
    groups.delete();
    for (int g = 1; g <= 4; g++) begin
      if (groups_per_line == 4 ||
          (groups_per_line == 2 && (((line + group_phase) % 2 == 0) == (g <= 2))) ||
          (groups_per_line == 1 && (((line + group_phase) % 4 + 4) % 4) == g - 1))
        groups.push_back(g);
    end

    // Send the first group of the line twice, back to back, on the next lines with a faded group that the test asks for
    if (audio_now && double_audio > 0 && groups.size() > 0 && groups[0] <= FADE_GROUPS) begin
      groups.insert(1, groups[0]);
      double_audio--;
    end

    // Send the test's own list of groups, in its order, where it gives one
    if (line_groups.size() > 0)
      groups = line_groups;

    for (int s = 0; s < 4; s++) begin
      y_before[s] = y_words[s];
      c_before[s] = c_words[s];
      y_words[s] = new[per_sub];
      c_words[s] = new[per_sub];
      eav = xyz_word(1);
      sav = xyz_word(0);

      // Write the EAV group with the source's own line number and CRC words
      y_words[s][0] = TRS_ONES;
      y_words[s][1] = TRS_ZERO;
      y_words[s][2] = TRS_ZERO;
      y_words[s][3] = eav;
      c_words[s][0] = TRS_ONES;
      c_words[s][1] = TRS_ZERO;
      c_words[s][2] = TRS_ZERO;
      c_words[s][3] = eav;
      y_words[s][4] = ln0_word(own);
      y_words[s][5] = ln1_word(own);
      c_words[s][4] = ln0_word(own);
      c_words[s][5] = ln1_word(own);
      y_words[s][6] = parity_word();
      y_words[s][7] = parity_word();
      c_words[s][6] = parity_word();
      c_words[s][7] = parity_word();

      // Fill blanking, SAV and active picture
      for (int j = 8; j < hanc_end; j++) begin
        y_words[s][j] = 10'h040;
        c_words[s][j] = 10'h200;
      end
      y_words[s][hanc_end] = TRS_ONES;
      y_words[s][hanc_end + 1] = TRS_ZERO;
      y_words[s][hanc_end + 2] = TRS_ZERO;
      y_words[s][hanc_end + 3] = sav;
      c_words[s][hanc_end] = TRS_ONES;
      c_words[s][hanc_end + 1] = TRS_ZERO;
      c_words[s][hanc_end + 2] = TRS_ZERO;
      c_words[s][hanc_end + 3] = sav;
      for (int j = hanc_end + 4; j < per_sub; j++) begin
        y_words[s][j] = data_word();
        c_words[s][j] = data_word();
      end

      // Place audio packets and other ANC packets in the C channel
      at = 8 + ((s == 0) ? audio_offset : 2);
      if (audio_now && audio_subs[s]) begin
        foreach (groups[k]) begin
          if (at + 31 <= hanc_end) begin
            put_audio(c_words[s], at, s, groups[k]);
            at += 31;
          end
        end
      end
      if (chain && s == 0 && per_sub >= hanc_end + 20)
        put_chain(c_words[s], hanc_end + 4);
      if (extra_anc) begin
        at = put_other(c_words[s], at + 1, hanc_end, (s == 0 && line % 4 == 3) ? 10'h2E7 : 10'h241);

        // Break off a flag after 000 3FF in sub-stream 2
        if (s == 2 && at + 3 < hanc_end) begin
          c_words[s][at + 1] = TRS_ZERO;
          c_words[s][at + 2] = TRS_ONES;
        end
        void'(put_other(y_words[s], 8 + 3, hanc_end, 10'h162));

        // Start a packet before the commit point of every switching line, so that the splice cuts it
        // Its checksum word comes nine words before the line ends. A new source up to eight words of each
        // sub-stream ahead thus takes the cut packet's checksum in the active part, as in a real line, and one
        // further ahead carries the packet across its EAV group.
        if (s == 1 && splice_line) begin
          if (per_sub - hanc_end - 21 >= 1)
            void'(put_other(y_words[s], hanc_end + 6, per_sub, 10'h260, per_sub - hanc_end - 21));
        end else if (line % 3 == 1 && s == 1)
          void'(put_other(y_words[s], hanc_end + 6, per_sub, 10'h260));
      end
    end
  endfunction
endclass
