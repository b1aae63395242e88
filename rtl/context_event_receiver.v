// Registered event receiver

module context_event_receiver #(
  parameter WIDTH        = 72,
  parameter SELECT_WIDTH = 1,
  parameter SELECT       = 0
) (
  input  wire                    clk,
  input  wire                    rst,

  input  wire                    link_valid,
  input  wire [SELECT_WIDTH-1:0] link_select,
  input  wire [WIDTH-1:0]        link_data,
  output reg                     link_ready,

  output wire                    out_valid,
  input  wire                    out_ready,
  output wire [WIDTH-1:0]        out_data
);

  localparam [SELECT_WIDTH-1:0] OWN = SELECT;

  // capture the link before any logic
  reg                    capture_valid;
  reg [SELECT_WIDTH-1:0] capture_select;
  reg [WIDTH-1:0]        capture_data;

  always @(posedge clk or posedge rst)
    if (rst) begin
      capture_valid  <= 1'b0;
      capture_select <= {SELECT_WIDTH{1'b0}};
    end else begin
      capture_valid  <= link_valid;
      capture_select <= link_select;
    end

  always @(posedge clk)
    capture_data <= link_data;

  // queue the own events in LUT RAM
  reg [WIDTH-1:0] memory [0:15];
  reg [4:0]       write_pointer;
  reg [4:0]       read_pointer;

  wire       push  = capture_valid && capture_select == OWN;
  wire [4:0] level = write_pointer - read_pointer;
  wire       pop   = out_valid && out_ready;

  assign out_valid = level != 5'd0;
  assign out_data  = memory[read_pointer[3:0]];

  always @(posedge clk)
    if (push)
      memory[write_pointer[3:0]] <= capture_data;

  // grant an event only where it and every event still on its way find room
  // A grant in cycle k lets the sender launch in cycle k+2, captured here at k+3. The grants of the three cycles
  // before and the captured event, four at most, are still to come when the next grant is decided, so a grant
  // needs 11 queued events or fewer.

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      link_ready    <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      link_ready <= level <= 5'd11;
    end

endmodule
