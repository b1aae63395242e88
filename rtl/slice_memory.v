// Slice simple dual-port memory

module slice_memory #(
  parameter WIDTH = 36,
  parameter DEPTH = 512,
  parameter ADDRESS_W = 9,
  parameter DISTRIBUTED = 0,
  parameter OUTPUT_REGISTER = 0
) (
  input                  clk,
  input                  write_enable,
  input  [ADDRESS_W-1:0] write_address,
  input  [WIDTH-1:0]     write_data,
  input  [ADDRESS_W-1:0] read_address,
  output [WIDTH-1:0]     read_data
);

  // A read of the address written in the same cycle returns undefined data.
  // Every user forwards in-flight writes, so no bypass is built here.
  generate
    if (DISTRIBUTED) begin : lut
      (* no_rw_check, ram_style = "distributed" *)
      reg [WIDTH-1:0]     storage [0:DEPTH-1];
      reg [ADDRESS_W-1:0] read_held;
      reg                 write_held;
      reg [ADDRESS_W-1:0] write_address_held;
      reg [WIDTH-1:0]     write_data_held;

      // Register the read address and read in the next cycle, so that the
      // address does not pass the read multiplexer in the cycle it is formed.
      // Writes are delayed by the same cycle, so every read returns exactly
      // what a registered read would.
      always @(posedge clk) begin
        write_held <= write_enable;
        write_address_held <= write_address;
        write_data_held <= write_data;
        if (write_held)
          storage[write_address_held] <= write_data_held;
        read_held <= read_address;
      end

      assign read_data = storage[read_held];
    end else begin : block
      (* no_rw_check *)
      reg [WIDTH-1:0] storage [0:DEPTH-1];
      reg [WIDTH-1:0] data;

      always @(posedge clk) begin
        if (write_enable)
          storage[write_address] <= write_data;
        data <= storage[read_address];
      end

      // Register the block output in the fabric, because Yosys does not map
      // the DP16KD output register and the block's own clock-to-output leaves
      // too little of the cycle for logic at full size.
      if (OUTPUT_REGISTER) begin : output_register
        reg [WIDTH-1:0] held;
        always @(posedge clk)
          held <= data;
        assign read_data = held;
      end else begin : direct
        assign read_data = data;
      end
    end
  endgenerate

endmodule
