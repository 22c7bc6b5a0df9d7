// AHB-Lite master of the testbench
module xpt_ahb_master (
  input  logic        hclk,
  input  longint      core_cycle,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int MAX_OPS = 16;

  // Transfers to run and their results
  bit          op_write[MAX_OPS];
  bit          op_other[MAX_OPS];
  logic [11:0] op_address[MAX_OPS];
  logic [2:0]  op_size[MAX_OPS];
  logic [31:0] op_wdata[MAX_OPS];
  logic [31:0] result_rdata[MAX_OPS];
  bit          result_error[MAX_OPS];
  bit          result_error_first[MAX_OPS];
  int          result_error_waits[MAX_OPS];
  int          result_waits[MAX_OPS];
  realtime     result_time[MAX_OPS];
  longint      result_cycle[MAX_OPS];
  int          address_waits;

  int requested;
  int served;
  int request_count;
  int last_done;
  event done;
  event first_done;
  event transfer_done;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    requested = 0;
    served = 0;
    request_count = 0;
    last_done = -1;
    for (int k = 0; k < MAX_OPS; k++)
      op_other[k] = 0;
  end

  // Start transfers 0 to count-1; served counts up when they have ended
  function automatic void request(int count);
    request_count = count;
    requested++;
  endfunction

  // Address this block, or with hsel low another slave of the bus
  task automatic drive_address(int k);
    hsel <= !op_other[k];
    haddr <= op_address[k];
    htrans <= NONSEQ;
    hwrite <= op_write[k];
    hsize <= op_size[k];
  endtask

  task automatic drive_idle();
    hsel <= 0;
    haddr <= '0;
    htrans <= IDLE;
    hwrite <= 0;
    hsize <= 3'd2;
  endtask

  // Run the requested transfers back to back, pipelined
  always begin : engine
    int next;
    int data;
    int count;
    wait (requested != served);
    count = request_count;
    @(posedge hclk);
    drive_address(0);
    next = 0;
    data = -1;
    address_waits = 0;
    for (int k = 0; k < count; k++) begin
      result_waits[k] = 0;
      result_error[k] = 0;
      result_error_first[k] = 0;
      result_error_waits[k] = 0;
    end
    while (next < count || data >= 0) begin
      @(posedge hclk);
      if (data >= 0) begin
        if (hready) begin
          result_rdata[data] = hrdata;
          result_error[data] = hresp;
          result_time[data] = $realtime;
          result_cycle[data] = core_cycle;
          last_done = data;
          -> transfer_done;
          if (data == 0)
            -> first_done;
          data = -1;
        end else begin
          result_waits[data]++;
          if (hresp) begin
            result_error_first[data] = 1;
            result_error_waits[data]++;
          end
        end
      end else if (!hready) begin
        address_waits++;
      end
      if (data < 0 && next < count && hready) begin
        data = next;
        next++;
        hwdata <= op_wdata[data];
        if (next < count)
          drive_address(next);
        else
          drive_idle();
      end
    end
    served++;
    -> done;
  end
endmodule
