// Core time base

module time_base #(
  parameter SLICES = 4
) (
  input  wire                  clk,
  input  wire                  rst,
  output reg  [15:0]           now_tick,
  output reg  [15:0]           dispatch_tick,
  output reg  [16*SLICES-1:0]  slice_tick
);

  // count one tick every 16 core cycles
  reg [3:0]  divider;
  reg [15:0] count;

  // Start the divider at 1, so the copies advance in the same cycles as a counter started at 0 would. The
  // slices' timeout turns are aligned to those cycles.
  always @(posedge clk or posedge rst)
    if (rst) begin
      divider <= 4'd1;
      count   <= 16'd0;
    end else begin
      divider <= divider + 1'b1;
      if (divider == 4'd15)
        count <= count + 1'b1;
    end

  wire [15:0] count_next = (divider == 4'd15) ? count + 1'b1 : count;

  // Give every receiving unit its own copy register, so each copy can be placed next to its receiver. A slice
  // captures its copy once more on entry, so the slices' copies are loaded from the next count. Every unit then
  // works with a tick that lags the count by one cycle, which now_tick shows.
  always @(posedge clk or posedge rst)
    if (rst) begin
      now_tick      <= 16'd0;
      dispatch_tick <= 16'd0;
      slice_tick    <= {SLICES{16'd0}};
    end else begin
      now_tick      <= count;
      dispatch_tick <= count;
      slice_tick    <= {SLICES{count_next}};
    end

endmodule
