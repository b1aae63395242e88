// Slice event FIFO

module slice_event_fifo #(
  parameter WIDTH = 108
) (
  input              clk,
  input              rst,
  input              in_valid,
  output reg         in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_take,
  output [WIDTH-1:0] out_data
);

  // capture the port
  reg             captured;
  reg [WIDTH-1:0] captured_data;

  always @(posedge clk or posedge rst) begin
    if (rst)
      captured <= 1'b0;
    else
      captured <= in_valid && in_ready;
  end

  always @(posedge clk)
    captured_data <= in_data;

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

  // Keep ready from the own registers alone, counting a transfer in every
  // cycle in which ready is high, so that five entries are free when it is set.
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

endmodule
