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
  output     [9*BYTES-1:0] read_data
);

  // A read of the address written in the same cycle returns undefined data.
  // Every user forwards in-flight writes, so no bypass is built here.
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

endmodule
