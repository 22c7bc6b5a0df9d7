// TRS and line position tracker of one stream
class xpt_line_tracker;
  logic [9:0] newest[4];
  logic [9:0] middle[4];
  logic [9:0] oldest[4];
  int position[4];
  int active_count[4];
  bit xyz;
  bit eav;
  bit sav;
  int word_position;
  int active_word;

  function new();
    reset();
  endfunction

  function void reset();
    for (int s = 0; s < 4; s++) begin
      newest[s] = 10'h155;
      middle[s] = 10'h155;
      oldest[s] = 10'h155;
      position[s] = -1;
      active_count[s] = -1;
    end
    xyz = 0;
    eav = 0;
    sav = 0;
    word_position = -1;
    active_word = -1;
  endfunction

  // Take the Y word of one valid word of sub-stream sub
  function void update(int sub, logic [9:0] y);
    xyz = (oldest[sub] == TRS_ONES) && (middle[sub] == TRS_ZERO) && (newest[sub] == TRS_ZERO);
    eav = xyz && y[6];
    sav = xyz && !y[6];
    if (eav)
      position[sub] = 0;
    else if (sav)
      position[sub] = -1;
    else if (position[sub] >= 0 && position[sub] < 100000)
      position[sub]++;
    word_position = position[sub];

    // Number the words after an SAV XYZ until the next XYZ
    if (sav)
      active_count[sub] = 0;
    else if (eav)
      active_count[sub] = -1;
    else if (active_count[sub] >= 0 && active_count[sub] < 100000)
      active_count[sub]++;
    active_word = active_count[sub];
    oldest[sub] = middle[sub];
    middle[sub] = newest[sub];
    newest[sub] = y;
  endfunction
endclass
