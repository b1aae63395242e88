// Slice memory with byte writes

module slice_byte_memory #(
  parameter BYTES = 4,
  parameter DEPTH = 512,
  parameter ADDRESS_W = 9,
  parameter OUTPUT_REGISTER = 0
) (
  input                    clk,
  input  [BYTES-1:0]       write_bytes,
  input  [ADDRESS_W-1:0]   write_address,
  input  [9*BYTES-1:0]     write_data,
  input  [ADDRESS_W-1:0]   read_address,
  output     [9*BYTES-1:0] read_data,
  output                   read_collision
);

  // A read of the address written in the same cycle returns undefined data
  // in every byte, also in those not written. read_collision marks it in
  // simulation, as in slice_memory.
  (* no_rw_check *)
  reg [9*BYTES-1:0] storage [0:DEPTH-1];

  reg [9*BYTES-1:0] data;

  integer i;

  always @(posedge clk) begin
    for (i = 0; i < BYTES; i = i + 1)
      if (write_bytes[i])
        storage[write_address][9*i +: 9] <= write_data[9*i +: 9];
    data <= storage[read_address];
  end

  // register the block output in the fabric, as in slice_memory
  generate
    if (OUTPUT_REGISTER) begin : output_register
      reg [9*BYTES-1:0] held;
      always @(posedge clk)
        held <= data;
      assign read_data = held;
    end else begin : direct
      assign read_data = data;
    end
  endgenerate

  // mark a read of the word written in the same cycle
`ifdef SYNTHESIS
  assign read_collision = 1'b0;
`else
  reg collision;
  reg collision_held;
  always @(posedge clk) begin
    collision <= (write_bytes != {BYTES{1'b0}}) && (write_address == read_address);
    collision_held <= collision;
  end
  assign read_collision = OUTPUT_REGISTER ? collision_held : collision;
`endif

endmodule
