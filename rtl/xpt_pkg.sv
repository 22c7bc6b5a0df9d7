// Muhabura-XPT shared constants

package xpt_pkg;

  // Sizing
  parameter int FADE_GROUPS = 2;
  parameter int INPUTS = 16;
  parameter int OUTPUTS = 16;
  parameter int PARTITIONS = 4;
  parameter int SLOTS = 4;

  // Register byte addresses
  parameter logic [11:0] ADDR_OUTPUT = 12'h000;
  parameter logic [11:0] ADDR_SLOT = 12'h100;
  parameter logic [11:0] ADDR_CONTROL = 12'h200;
  parameter logic [11:0] ADDR_STATUS = 12'h204;
  parameter logic [11:0] ADDR_FADE = 12'h208;
  parameter logic [11:0] ADDR_ARMED = 12'h20C;
  parameter logic [11:0] ADDR_DEEMBED_ERROR = 12'h210;
  parameter logic [11:0] ADDR_UNDERFLOW = 12'h214;
  parameter logic [11:0] ADDR_ID = 12'h218;

  // Register values
  parameter logic [31:0] ID_VALUE = 32'h4D58_5054;
  parameter logic [10:0] LINES_RESET = 11'd1125;
  parameter logic [10:0] SWITCH_LINE_RESET = 11'd7;
  parameter logic [15:0] HALF_RESET = 16'd7870;
  parameter logic [15:0] OPEN_RESET = 16'd7870;
  parameter logic [15:0] LENGTH_RESET = 16'd15741;

endpackage
