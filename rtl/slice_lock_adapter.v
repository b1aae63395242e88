// Slice lock credit adapter

module slice_lock_adapter (
  input  wire        clk,
  input  wire        rst,

  input  wire        request_valid,
  input  wire [19:0] request_flow,
  input  wire [10:0] request_slot,
  output reg         request_credit,

  output reg         decision_valid,
  output reg  [10:0] decision_slot,
  output reg         decision_drop,
  input  wire        decision_credit,

  output wire        seal_valid,
  input  wire        seal_ready,
  output wire [19:0] seal_flow,
  output wire [10:0] seal_slot,

  input  wire        done_valid,
  output wire        done_ready,
  input  wire [10:0] done_slot,
  input  wire        done_drop
);

  // capture the slice's requests and pulses
  reg        request_seen;
  reg [30:0] request_seen_data;
  reg        decision_credit_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      request_seen <= 1'b0;
      decision_credit_seen <= 1'b0;
    end else begin
      request_seen <= request_valid;
      decision_credit_seen <= decision_credit;
    end

  always @(posedge clk)
    request_seen_data <= {request_flow, request_slot};

  // Hold the requests against the slice's four credits. A captured request
  // that finds the buffer empty is offered at once and held only if not taken.
  wire        empty;
  wire [2:0]  held;
  wire [30:0] head;
  wire        seal_take = seal_valid && seal_ready;

  dispatch_fifo #(.WIDTH(31), .DEPTH_LOG2(2)) requests (
    .clk       (clk),
    .rst       (rst),
    .push      (request_seen && !(empty && seal_take)),
    .push_data (request_seen_data),
    .pop       (seal_take && !empty),
    .empty     (empty),
    .head      (head),
    .count     (held)
  );

  assign seal_valid = !empty || request_seen;
  assign {seal_flow, seal_slot} = empty ? request_seen_data : head;

  always @(posedge clk or posedge rst)
    if (rst)
      request_credit <= 1'b0;
    else
      request_credit <= seal_take;

  // take a decision only against one of the slice's four credits
  reg  [2:0] decision_credits;
  assign done_ready = (decision_credits != 3'd0);
  wire done_take = done_valid && done_ready;

  always @(posedge clk or posedge rst)
    if (rst) begin
      decision_valid <= 1'b0;
      decision_credits <= 3'd4;
    end else begin
      decision_valid <= done_take;
      decision_credits <= decision_credits + {2'd0, decision_credit_seen} - {2'd0, done_take};
    end

  always @(posedge clk) begin
    decision_slot <= done_slot;
    decision_drop <= done_drop;
  end

`ifndef SYNTHESIS
  // check that the slice keeps to its credits
  always @(posedge clk)
    if (request_seen && !seal_take && held == 3'd4) begin
      $display("ERROR: %t slice_lock_adapter: lock request sent without a credit", $time);
      $stop;
    end
`endif

endmodule
