// Read-out switch

module dispatch_readout_switch (
  input  wire         clk,
  input  wire         rst,
  input  wire [3:0]   readout_valid,
  input  wire [7:0]   readout_link,
  input  wire [3:0]   readout_first,
  input  wire [3:0]   readout_last,
  input  wire [7:0]   readout_words,
  input  wire [255:0] readout_data,
  output reg  [3:0]   link_readout_valid,
  output reg  [3:0]   link_readout_first,
  output reg  [3:0]   link_readout_last,
  output reg  [7:0]   link_readout_words,
  output reg  [255:0] link_readout_data
);

  // capture the slices' beats
  reg [3:0]   beat_valid;
  reg [7:0]   beat_link;
  reg [271:0] beat;

  integer source;
  always @(posedge clk or posedge rst)
    if (rst) begin
      beat_valid <= 4'd0;
      beat_link  <= 8'd0;
      beat       <= 272'd0;
    end else begin
      beat_valid <= readout_valid;
      beat_link  <= readout_link;
      for (source = 0; source < 4; source = source + 1)
        beat[68*source +: 68] <= {readout_first[source], readout_last[source], readout_words[2*source +: 2],
                                  readout_data[64*source +: 64]};
    end

  // select the beats of each link
  reg [3:0] select [0:3];

  integer target;
  integer origin;
  always @*
    for (target = 0; target < 4; target = target + 1)
      for (origin = 0; origin < 4; origin = origin + 1)
        select[target][origin] = beat_valid[origin] && beat_link[2*origin +: 2] == target[1:0];

  // merge the selected beat of each link
  reg [67:0] merged [0:3];
  integer link;
  integer slice;
  always @* begin
    for (link = 0; link < 4; link = link + 1) begin
      merged[link] = 68'd0;
      for (slice = 0; slice < 4; slice = slice + 1)
        merged[link] = merged[link] | ({68{select[link][slice]}} & beat[68*slice +: 68]);
    end
  end

  genvar output_link;
  generate
    for (output_link = 0; output_link < 4; output_link = output_link + 1) begin : beat_out
      always @(posedge clk or posedge rst)
        if (rst) begin
          link_readout_valid[output_link]         <= 1'b0;
          link_readout_first[output_link]         <= 1'b0;
          link_readout_last[output_link]          <= 1'b0;
          link_readout_words[2*output_link +: 2]  <= 2'd0;
          link_readout_data[64*output_link +: 64] <= 64'd0;
        end else begin
          link_readout_valid[output_link]         <= select[output_link] != 4'd0;
          link_readout_first[output_link]         <= merged[output_link][67];
          link_readout_last[output_link]          <= merged[output_link][66];
          link_readout_words[2*output_link +: 2]  <= merged[output_link][65:64];
          link_readout_data[64*output_link +: 64] <= merged[output_link][63:0];
        end
    end
  endgenerate

`ifndef SYNTHESIS
  // Only one slice reads out for a link at a time, because a link takes its
  // next vector only after the last beat of the one before. The check starts
  // at the first reset, because the registers start with random values.
  reg reset_seen;
  reg checking;
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= reset_seen;

  always @(posedge clk)
    for (link = 0; link < 4; link = link + 1)
      if (checking && (select[link] & (select[link] - 4'd1)) != 4'd0) begin
        $display("ERROR: %t dispatch_readout_switch: slices %b read out for link %0d at once", $time, select[link], link);
        $stop;
      end
`endif

endmodule
