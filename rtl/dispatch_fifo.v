// Dispatch small FIFO

module dispatch_fifo #(
  parameter WIDTH      = 20,
  parameter DEPTH_LOG2 = 4
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output reg                   empty,
  output wire [WIDTH-1:0]      head,
  output reg  [DEPTH_LOG2:0]   count
);

  reg [WIDTH-1:0]      memory [0:(1 << DEPTH_LOG2) - 1];
  reg [DEPTH_LOG2-1:0] write_pointer;
  reg [DEPTH_LOG2-1:0] read_pointer;

  // Both outcomes of the count are formed from the pop alone, and the push,
  // which comes late in the lock table, only selects one.
  wire [DEPTH_LOG2:0] count_pushed = pop ? count : count + 1'b1;
  wire [DEPTH_LOG2:0] count_held   = pop ? count - 1'b1 : count;
  wire [DEPTH_LOG2:0] count_next   = push ? count_pushed : count_held;

  assign head = memory[read_pointer];

  // write into distributed RAM
  always @(posedge clk)
    if (push)
      memory[write_pointer] <= push_data;

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= {DEPTH_LOG2{1'b0}};
      read_pointer  <= {DEPTH_LOG2{1'b0}};
      count         <= {(DEPTH_LOG2 + 1){1'b0}};
      empty         <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      if (push)
        empty <= 1'b0;
      else if (pop)
        empty <= count == {{DEPTH_LOG2{1'b0}}, 1'b1};
    end

endmodule
