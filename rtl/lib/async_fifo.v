// Dual-clock FIFO

module async_fifo #(
  parameter WIDTH      = 16,
  parameter DEPTH_LOG2 = 4,
  parameter BLOCK_RAM  = 0
) (
  input  wire                  wr_clk,
  input  wire                  wr_rst,
  input  wire                  wr_valid,
  output wire                  wr_ready,
  input  wire [WIDTH-1:0]      wr_data,
  output wire [DEPTH_LOG2:0]   wr_level,

  input  wire                  rd_clk,
  input  wire                  rd_rst,
  output wire                  rd_valid,
  input  wire                  rd_ready,
  output wire [WIDTH-1:0]      rd_data,
  output wire [DEPTH_LOG2:0]   rd_level
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  // keep small FIFOs in LUT RAM unless a wide one asks for block RAM
  /* verilator lint_off UNUSEDPARAM */
  localparam RAM_STYLE = BLOCK_RAM != 0 || DEPTH_LOG2 > 6 ? "block" : "distributed";
  /* verilator lint_on UNUSEDPARAM */

  (* ram_style = RAM_STYLE *)
  reg [WIDTH-1:0] memory [0:DEPTH-1];

  reg  [DEPTH_LOG2:0] wr_pointer;
  reg  [DEPTH_LOG2:0] wr_gray;
  reg  [DEPTH_LOG2:0] rd_pointer;
  reg  [DEPTH_LOG2:0] rd_gray;
  (* keep *) reg [DEPTH_LOG2:0] rd_gray_meta, rd_gray_sync;
  (* keep *) reg [DEPTH_LOG2:0] wr_gray_meta, wr_gray_sync;

  function [DEPTH_LOG2:0] to_gray;
    input [DEPTH_LOG2:0] value;
    to_gray = value ^ (value >> 1);
  endfunction

  function [DEPTH_LOG2:0] from_gray;
    input [DEPTH_LOG2:0] value;
    integer index;
    begin
      from_gray[DEPTH_LOG2] = value[DEPTH_LOG2];
      for (index = DEPTH_LOG2 - 1; index >= 0; index = index - 1)
        from_gray[index] = from_gray[index + 1] ^ value[index];
    end
  endfunction

  // write side, full flag registered from a direct Gray compare
  wire [DEPTH_LOG2:0] rd_pointer_wr  = from_gray(rd_gray_sync);
  wire [DEPTH_LOG2:0] wr_pointer_next = wr_pointer + 1'b1;
  wire [DEPTH_LOG2:0] full_pattern    = {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]};
  reg  [DEPTH_LOG2:0] wr_gray_plus;
  reg                 full;

  assign wr_level = wr_pointer - rd_pointer_wr;
  assign wr_ready = !full;
  wire   wr_take  = wr_valid && !full;

  always @(posedge wr_clk)
    if (wr_take)
      memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_pointer   <= 0;
      wr_gray      <= 0;
      rd_gray_meta <= 0;
      rd_gray_sync <= 0;
      wr_gray_plus <= to_gray(1);
      full         <= 1'b1;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      if (wr_take) begin
        wr_pointer   <= wr_pointer_next;
        wr_gray      <= wr_gray_plus;
        wr_gray_plus <= to_gray(wr_pointer_next + 1'b1);
        full         <= wr_gray_plus == full_pattern;
      end else
        full         <= wr_gray == full_pattern;
    end

  // read side, first word registered ahead
  // The empty compare reads the second synchronizer stage, because the first may still be settling. It is not
  // registered, which would add a cycle to every context access and egress frame.
  wire [DEPTH_LOG2:0] wr_pointer_rd = from_gray(wr_gray_sync);
  wire                not_empty     = wr_gray_sync != rd_gray;
  reg                 out_valid;
  reg  [WIDTH-1:0]    out_data;
  reg  [DEPTH_LOG2:0] rd_gray_plus;
  wire                load          = not_empty && (!out_valid || rd_ready);
  wire [DEPTH_LOG2:0] rd_gray_next  = load ? rd_gray_plus : rd_gray;
  wire [DEPTH_LOG2:0] rd_pointer_next = rd_pointer + 1'b1;

  assign rd_valid = out_valid;
  assign rd_data  = out_data;
  assign rd_level = (wr_pointer_rd - rd_pointer) + {{DEPTH_LOG2{1'b0}}, out_valid};

  always @(posedge rd_clk)
    if (load)
      out_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_pointer   <= 0;
      rd_gray      <= 0;
      rd_gray_plus <= to_gray(1);
      wr_gray_meta <= 0;
      wr_gray_sync <= 0;
      out_valid    <= 1'b0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      rd_gray      <= rd_gray_next;
      if (load) begin
        rd_pointer   <= rd_pointer_next;
        rd_gray_plus <= to_gray(rd_pointer_next + 1'b1);
        out_valid    <= 1'b1;
      end else if (rd_ready)
        out_valid    <= 1'b0;
    end

endmodule
