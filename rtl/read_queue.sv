// Audio buffer read request queue

module read_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [11:0] push_address,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_address
);

  wire  [3:0][11:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  genvar            position;

  // Store a request at the tail
  // The partition keeps at most four requests outstanding, so a push never finds the queue full.
  for (position = 0; position < 4; position++) begin : g_entry
    logic        entry_clk;
    logic [11:0] address;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == position)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= push_address;
    end

    assign entry[position] = address;
  end

  // Move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_address = entry[read_pointer];

endmodule
