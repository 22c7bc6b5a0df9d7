// Audio packet ECC update

module audio_ecc (
  input  logic [47:0] state,
  input  logic [9:0]  word,
  output logic [47:0] next_state
);

  localparam logic [5:0] GENERATOR = 6'b101111;

  // Shift bit b of the word into lane b
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [5:0] register;
    logic       feedback;

    assign register = state[6 * lane +: 6];
    assign feedback = word[lane] ^ register[5];
    assign next_state[6 * lane +: 6] = {register[4:0], 1'b0} ^ (feedback ? GENERATOR : 6'b000000);
  end

endmodule
