// Dispatch queue without count

module dispatch_queue #(
  parameter WIDTH      = 20,
  parameter DEPTH_LOG2 = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              empty,
  output wire             full,
  output wire [DEPTH_LOG2:0] used,
  output wire [WIDTH-1:0] head
);

  reg [WIDTH-1:0]    memory [0:(1 << DEPTH_LOG2) - 1];
  reg [DEPTH_LOG2:0] write_position;
  reg [DEPTH_LOG2:0] read_position;

  // Keep the flags off any adder that follows pop, because pop comes late.
  wire [DEPTH_LOG2:0] read_next = read_position + 1'b1;
  wire                one_left  = read_next == write_position;

  assign head = memory[read_position[DEPTH_LOG2-1:0]];
  assign full = write_position == {~read_position[DEPTH_LOG2], read_position[DEPTH_LOG2-1:0]};
  assign used = write_position - read_position;

  // write into distributed RAM
  always @(posedge clk)
    if (push)
      memory[write_position[DEPTH_LOG2-1:0]] <= push_data;

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_position <= {(DEPTH_LOG2 + 1){1'b0}};
      read_position  <= {(DEPTH_LOG2 + 1){1'b0}};
      empty          <= 1'b1;
    end else begin
      if (push)
        write_position <= write_position + 1'b1;
      if (pop)
        read_position <= read_next;
      if (push)
        empty <= 1'b0;
      else if (pop)
        empty <= one_left;
    end

endmodule
