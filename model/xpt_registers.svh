// AHB register file of the hclk domain
class xpt_registers;
  logic [31:0] output_reg[OUTPUTS];
  logic [31:0] frame_reg[SLOTS];
  logic [31:0] half_reg[SLOTS];
  logic [31:0] open_reg[SLOTS];
  logic [31:0] length_reg[SLOTS];

  function new();
    reset();
  endfunction

  function void reset();
    for (int o = 0; o < OUTPUTS; o++)
      output_reg[o] = o;
    for (int s = 0; s < SLOTS; s++) begin
      frame_reg[s] = {5'd0, 11'd7, 5'd0, 11'd1125};
      half_reg[s] = 7870;
      open_reg[s] = 7870;
      length_reg[s] = 15741;
    end
  endfunction

  function bit is_status(logic [11:0] address);
    return address >= 12'h200 && address <= 12'h214;
  endfunction

  // Apply a write that completed with OKAY
  function void write(logic [11:0] address, logic [31:0] data);
    if (address < 12'h040) begin
      output_reg[address[5:2]] = data & 32'hFFFF_003F;
    end else if (address >= 12'h100 && address < 12'h140) begin
      case (address[3:2])
        2'd0: frame_reg[address[5:4]] = data & 32'h07FF_07FF;
        2'd1: half_reg[address[5:4]] = data & 32'h0000_FFFF;
        2'd2: open_reg[address[5:4]] = data & 32'h0000_FFFF;
        default: length_reg[address[5:4]] = data & 32'h0000_FFFF;
      endcase
    end
  endfunction

  // Give the value of a configuration, ID or unmapped address
  function logic [31:0] read(logic [11:0] address);
    if (address < 12'h040)
      return output_reg[address[5:2]];
    if (address >= 12'h100 && address < 12'h140) begin
      case (address[3:2])
        2'd0: return frame_reg[address[5:4]];
        2'd1: return half_reg[address[5:4]];
        2'd2: return open_reg[address[5:4]];
        default: return length_reg[address[5:4]];
      endcase
    end
    if (address == 12'h218)
      return ID_VALUE;
    return '0;
  endfunction

  function xpt_config pending();
    xpt_config c;
    c = new();
    for (int o = 0; o < OUTPUTS; o++) begin
      c.source[o] = int'(output_reg[o][3:0]);
      c.slot[o] = int'(output_reg[o][5:4]);
      c.fade_step[o] = int'(output_reg[o][31:16]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      c.lines[s] = int'(frame_reg[s][10:0]);
      c.switch_line[s] = int'(frame_reg[s][26:16]);
      c.half[s] = int'(half_reg[s][15:0]);
      c.open[s] = int'(open_reg[s][15:0]);
      c.length[s] = int'(length_reg[s][15:0]);
    end
    return c;
  endfunction
endclass
