// Registered event sender

module context_event_sender #(
  parameter WIDTH = 72
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             source_valid,
  output wire             source_ready,
  input  wire [WIDTH-1:0] source_data,

  output reg              link_valid,
  output reg  [WIDTH-1:0] link_data,
  input  wire             link_ready
);

  // capture the grant, then send at most one event per granted cycle
  reg  ready_seen;
  wire send = source_valid && ready_seen;

  assign source_ready = ready_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      ready_seen <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ready_seen <= link_ready;
      link_valid <= send;
    end

  always @(posedge clk)
    if (send)
      link_data <= source_data;

endmodule
