// Slice event FIFO

module slice_event_fifo #(
  parameter WIDTH = 108,
  parameter SELECT = 0
) (
  input              clk,
  input              rst,
  input              in_valid,
  input  [1:0]       in_select,
  output reg         in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_take,
  output [WIDTH-1:0] out_data,
  output             next_valid,
  output [WIDTH-1:0] next_data
);

  // capture the port
  localparam [1:0] OWN = SELECT;

  reg             captured_valid;
  reg [1:0]       captured_select;
  reg [WIDTH-1:0] captured_data;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      captured_valid <= 1'b0;
      captured_select <= 2'd0;
    end else begin
      captured_valid <= in_valid;
      captured_select <= in_select;
    end
  end

  always @(posedge clk)
    captured_data <= in_data;

  // The sender launches an event only on a ready that it captured, so every
  // captured valid of this slice is written whatever ready is now.
  wire captured = captured_valid && captured_select == OWN;

  // eight entries
  reg [WIDTH-1:0] entries [0:7];
  reg [2:0]       head;
  reg [2:0]       tail;
  reg [3:0]       count;

  always @(posedge clk) begin
    if (captured)
      entries[tail] <= captured_data;
  end

  wire [3:0] count_next = count + {3'd0, captured} - {3'd0, out_take};

  // Set ready from the next count and one more event for the cycle in which
  // ready is still high, so that it is high only while five entries are free.
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      in_ready <= 1'b0;
    end else begin
      if (captured)
        tail <= tail + 1'b1;
      if (out_take)
        head <= head + 1'b1;
      count <= count_next;
      in_ready <= (count_next + {3'd0, in_ready}) <= 4'd3;
    end
  end

  assign out_valid = (count != 4'd0);
  assign out_data = entries[head];

  // head of the next cycle, valid only in a cycle without a take
  assign next_valid = (count != 4'd0) || captured;
  assign next_data = (count == 4'd0) ? captured_data : entries[head];

`ifndef SYNTHESIS
  // Check that no event arrives at a full FIFO, once the reset has been
  // sampled, because before it the state is the simulator's power-up values.
  reg reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && captured && count == 4'd8 && !out_take) begin
      $display("ERROR: %t slice_event_fifo: event written into a full FIFO", $time);
      $stop;
    end
`endif

endmodule
