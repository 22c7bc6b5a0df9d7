// ANC packet parser of one channel of one sub-stream
class xpt_anc_parser;
  logic [9:0] previous;
  logic [9:0] before_previous;
  bit in_packet;
  int index;
  logic [9:0] did;
  logic [9:0] dc;
  int role;
  int word_index;

  function new();
    reset();
  endfunction

  function void reset();
    previous = 10'h155;
    before_previous = 10'h155;
    in_packet = 0;
    index = 0;
    did = '0;
    dc = '0;
    role = ANC_NONE;
    word_index = -1;
  endfunction

  // Classify one word; the flag is looked for only outside a packet
  function void update(logic [9:0] word);
    if (in_packet) begin
      index++;
      word_index = index;
      if (index == 3) begin
        role = ANC_DID;
        did = word;
      end else if (index == 4) begin
        role = ANC_SDID;
      end else if (index == 5) begin
        role = ANC_DC;
        dc = word;
      end else if (index < 6 + int'(dc[7:0])) begin
        role = ANC_UDW;
      end else begin
        role = ANC_CS;
        in_packet = 0;
        previous = 10'h155;
        before_previous = 10'h155;
      end
    end else if (before_previous == TRS_ZERO && previous == TRS_ONES && word == TRS_ONES) begin
      in_packet = 1;
      index = 2;
      word_index = 2;
      role = ANC_FLAG;
    end else begin
      role = ANC_NONE;
      word_index = -1;
      before_previous = previous;
      previous = word;
    end
  endfunction

  function bit is_audio();
    return group_of_did(did) != 0 && dc == AUDIO_DC;
  endfunction
endclass
