// Muhabura-XPT testbench stimulus
package xpt_tb_pkg;
  import xpt_model_pkg::*;

  `include "xpt_pacer.svh"
  `include "xpt_genlock.svh"
  `include "xpt_source.svh"
  `include "xpt_host.svh"
endpackage
