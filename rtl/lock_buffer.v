// Lock table request buffer

module lock_buffer #(
  parameter WIDTH  = 40,
  parameter DIRECT = 1
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             offer_valid,
  output wire [WIDTH-1:0] offer_data,
  input  wire             take,
  output wire             leave,
  output wire             load,
  output wire [WIDTH-1:0] load_data
);

  // With DIRECT set, a request that finds the buffer empty is offered
  // straight from the capture register, which saves a cycle.
  reg              head_valid;
  reg  [WIDTH-1:0] head_data;
  wire             direct = DIRECT != 0 && !head_valid && in_valid;

  assign offer_valid = head_valid || direct;
  assign offer_data  = head_valid ? head_data : in_data;

  // The sender holds four credits and one returns as each request leaves
  // the buffer for the head or for stage 0, so at most four requests wait
  // behind the head.
  wire             empty;
  wire [2:0]       count;
  wire [WIDTH-1:0] stored_head;

  wire stored = !empty;
  wire write  = in_valid && (head_valid ? stored || !take : stored);
  wire pop    = load && stored;

  assign load      = head_valid ? take && (stored || in_valid) : (stored || in_valid) && !(direct && take);
  assign load_data = stored ? stored_head : in_data;
  assign leave     = load || (direct && take);

  dispatch_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) waiting (
    .clk       (clk),
    .rst       (rst),
    .push      (write),
    .push_data (in_data),
    .pop       (pop),
    .empty     (empty),
    .head      (stored_head),
    .count     (count)
  );

  always @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_data  <= {WIDTH{1'b0}};
    end else begin
      if (load)
        head_data <= load_data;
      head_valid <= load || (head_valid && !take);
    end

`ifndef SYNTHESIS
  // Arm the check once the reset has been sampled. Before that the simulator's
  // random power-up state meets the first core clock edge, which in the device
  // the configuration and the asynchronous reset keep out.
  reg reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && write && !pop && count == 3'd4) begin
      $display("ERROR: %t lock_buffer: request arrived with four waiting, the sender exceeded its credits", $time);
      $stop;
    end
`endif

endmodule
