// Core time base

module time_base #(
  parameter COPIES = 5
) (
  input  wire                  clk,
  input  wire                  rst,
  output wire [15:0]           now_tick,
  output reg  [16*COPIES-1:0]  tick_copy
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

  // Give every receiving unit its own copy register, so each copy can be placed next to its receiver. Every copy
  // lags the count by the same cycle, and now_tick shows the copies' value.
  always @(posedge clk or posedge rst)
    if (rst)
      tick_copy <= {COPIES{16'd0}};
    else
      tick_copy <= {COPIES{count}};

  assign now_tick = tick_copy[15:0];

endmodule
