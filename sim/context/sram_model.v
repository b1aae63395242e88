// Pipelined SRAM model
`timescale 1ps / 1ps

module sram_model #(
  parameter SEED            = 1,
  parameter INPUT_DELAY     = 100,
  parameter CLOCK_TO_OUTPUT = 3400,
  parameter OUTPUT_HOLD     = 1300
) (
  input  wire        clk,
  input  wire [18:0] address,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        oe_n,
  input  wire        adv_n,
  input  wire        cen_n
);

  localparam WORDS = 1 << 19;

  reg [35:0] memory [0:WORDS-1];
  reg [7:0]  write_count [0:WORDS-1];
  integer    writes          = 0;
  integer    bursts          = 0;
  reg [18:0] written_address;
  reg [35:0] written_data;
  event      written;
  integer    random_state    = SEED;
  integer    word;

  // arbitrary power-up contents, so that a word left unwritten is seen
  initial
    for (word = 0; word < WORDS; word = word + 1) begin
      memory[word]      = {$random(random_state), $random(random_state)};
      write_count[word] = 8'd0;
    end

  // count writes from now on
  task clear_counts;
    begin
      for (word = 0; word < WORDS; word = word + 1)
        write_count[word] = 8'd0;
      writes = 0;
    end
  endtask

  // the SRAM drives while oe_n is low, and an undriven bus reads zero
  reg [35:0] output_value = 36'd0;

  assign dq = oe_n ? 36'bz : output_value;

  // command pipeline of the last two edges
  reg        read_1  = 1'b0;
  reg        write_1 = 1'b0;
  reg        write_2 = 1'b0;
  reg [18:0] address_1;
  reg [18:0] address_2;
  reg        read_now;
  reg [35:0] read_value;

  // take the pins a little after the clock edge
  // The forwarded clock and the write data leave through ODDRX1F models, whose output changes halves at this same
  // edge, so an input taken at the edge itself could see the previous half.
  always @(posedge clk) begin
    #(INPUT_DELAY);
    if (!cen_n) begin
      // take write data two edges after its address
      if (write_2) begin
        memory[address_2] = dq;
        if (write_count[address_2] != 8'hFF)
          write_count[address_2] = write_count[address_2] + 8'd1;
        writes = writes + 1;
        written_address = address_2;
        written_data    = dq;
        -> written;
      end
      if (adv_n)
        bursts = bursts + 1;

      read_now   = read_1;
      read_value = memory[address_1];
      write_2    = write_1;
      address_2  = address_1;
      read_1     = !ce_n && we_n;
      write_1    = !ce_n && !we_n;
      address_1  = address;

      // end the data of the previous read with random values, then drive that of the read taken at the edge before
      #(OUTPUT_HOLD - INPUT_DELAY) output_value = {$random(random_state), $random(random_state)};
      #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
      if (read_now)
        output_value = read_value;
    end
  end

endmodule
