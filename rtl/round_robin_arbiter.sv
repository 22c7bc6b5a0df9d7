// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidate;
  logic [WIDTH-1:0] lower;

  // Mark the requesters after the last grant
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = seen;
      seen = seen | last[i];
    end
  end

  // Grant the first requester after the last grant, else the first one
  assign masked = request & after_last;
  assign candidate = (|masked) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      lower[i] = seen;
      seen = seen | candidate[i];
    end
  end

  assign grant = candidate & ~lower;

  // Remember the grant, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(WIDTH - 1){1'b0}}};
    end else if (|request) begin
      last <= grant;
    end
  end

endmodule
