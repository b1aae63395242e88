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
  output [WIDTH-1:0]     read_data,
  output                 read_collision
);

  // A read of the address written in the same cycle returns undefined data.
  // Every user forwards in-flight writes, so no bypass is built here.
  // read_collision marks such data in simulation, in step with read_data, and
  // the user stops the run if it takes the data.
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
      assign read_collision = 1'b0;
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

      // mark a read of the word written in the same cycle
`ifdef SYNTHESIS
      assign read_collision = 1'b0;
`else
      reg collision;
      reg collision_held;
      always @(posedge clk) begin
        collision <= write_enable && (write_address == read_address);
        collision_held <= collision;
      end
      assign read_collision = OUTPUT_REGISTER ? collision_held : collision;
`endif
    end
  endgenerate

endmodule
