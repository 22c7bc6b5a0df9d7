// Audio buffer read request arbiter

module audio_request_arbiter #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    lane_request,
  input  logic [12*LANES-1:0] lane_address,
  output logic [LANES-1:0]    lane_grant,
  output logic [LANES-1:0]    lane_response,
  output logic                req_valid,
  output logic [11:0]         req_addr,
  input  logic                rsp_valid
);

  localparam int TAG_BITS = $clog2(LANES);

  logic [2:0]          outstanding;
  logic                can_issue;
  logic [LANES-1:0]    eligible;
  logic                issue;
  logic [11:0]         grant_address;
  logic [TAG_BITS-1:0] grant_tag;
  logic [TAG_BITS-1:0] tags [4];
  logic [1:0]          tag_write;
  logic [1:0]          tag_read;

  // Issue at most four requests before their responses return
  assign can_issue = (outstanding != 3'd4);
  assign eligible = can_issue ? lane_request : '0;
  assign issue = |eligible;

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (lane_grant)
  );

  // Select the granted lane's address and tag, one-hot
  always_comb begin
    grant_address = 12'd0;
    grant_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_address = grant_address | (lane_grant[lane] ? lane_address[12 * lane +: 12] : 12'd0);
      grant_tag = grant_tag | (lane_grant[lane] ? TAG_BITS'(lane) : '0);
    end
  end

  // Register the request towards the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_addr <= grant_address;
    end
  end

  // Count the requests in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (issue && !rsp_valid) begin
      outstanding <= outstanding + 3'd1;
    end else if (rsp_valid && !issue) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // Return the responses in request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 2'd0;
      tag_read <= 2'd0;
    end else begin
      if (issue) begin
        tag_write <= tag_write + 2'd1;
      end
      if (rsp_valid) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tags[tag_write] <= grant_tag;
    end
  end

  always_comb begin
    lane_response = '0;
    lane_response[tags[tag_read]] = rsp_valid;
  end

endmodule
