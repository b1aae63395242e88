// Registered interface input

module registered_input #(
  parameter WIDTH = 72
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  input  wire             status_in,
  output reg              status_out,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  // A sender may push in a cycle when in_ready was high two cycles before. A push takes one cycle to the capture
  // register and one more into the queue, and in_ready is computed a cycle ahead, so up to five pushes can be on
  // their way that the count does not yet show. in_ready is therefore high only while at least five entries are
  // free.
  localparam DEPTH_LOG2 = 4;
  localparam LIMIT      = (1 << DEPTH_LOG2) - 5;

  // capture every input first
  reg             capture_valid;
  reg [WIDTH-1:0] capture_data;

  always @(posedge clk or posedge rst)
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= in_valid;

  always @(posedge clk)
    capture_data <= in_data;

  // queue the captured messages, passing one straight on when the queue is empty
  reg [WIDTH-1:0]    memory [0:(1 << DEPTH_LOG2)-1];
  reg [DEPTH_LOG2:0] write_pointer;
  reg [DEPTH_LOG2:0] read_pointer;

  wire [DEPTH_LOG2:0] count       = write_pointer - read_pointer;
  wire                from_memory = count != 0;
  wire                take        = out_valid && out_ready;
  wire                write       = capture_valid && !(take && !from_memory);
  wire                pop         = take && from_memory;

  assign out_valid = from_memory || capture_valid;
  assign out_data  = from_memory ? memory[read_pointer[DEPTH_LOG2-1:0]] : capture_data;

  always @(posedge clk)
    if (write)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= capture_data;

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= 0;
      read_pointer  <= 0;
      in_ready      <= 1'b0;
      status_out    <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      in_ready   <= count <= LIMIT;
      status_out <= status_in;
    end

endmodule
