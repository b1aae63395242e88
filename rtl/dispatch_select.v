// Oldest eligible head per link

module dispatch_select (
  input  wire          clk,
  input  wire          rst,
  input  wire [15:0]   now_tick,
  input  wire [63:0]   candidate,
  input  wire [1023:0] head_tick,
  output reg           winner_valid,
  output reg  [1:0]    winner_link,
  output reg  [1:0]    winner_dest,
  output reg  [1:0]    winner_slice,
  output wire [1:0]    next_link,
  output wire [1:0]    next_dest,
  output wire [1:0]    next_slice
);

  // One link is examined per cycle in turn. Candidate k of a link is
  // destination k / 4 of the link in slice k % 4, so a lower k wins a tie.
  // The candidates are reduced in pairs, one comparator level per cycle, and
  // the first of a pair wins a tie.
  reg [1:0] link_turn;

  // Pick the older of two entries {valid, index, age}, the first on a tie.
  function [20:0] older;
    input [20:0] first;
    input [20:0] second;
    begin
      if (first[20] && (!second[20] || first[15:0] >= second[15:0]))
        older = first;
      else
        older = second;
    end
  endfunction

  // ages of the turn's candidates
  reg [20:0] level_age [0:15];
  reg [1:0]  age_link;

  always @(posedge clk or posedge rst)
    if (rst) begin
      link_turn <= 2'd0;
      age_link  <= 2'd0;
    end else begin
      link_turn <= link_turn + 1'b1;
      age_link  <= link_turn;
    end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : candidate_age
      localparam [3:0] INDEX = k;

      always @(posedge clk or posedge rst)
        if (rst)
          level_age[k] <= 21'd0;
        else
          level_age[k] <= {candidate[16 * (k % 4) + 4 * link_turn + k / 4], INDEX,
                           now_tick - head_tick[16 * (16 * (k % 4) + 4 * link_turn + k / 4) +: 16]};
    end
  endgenerate

  // reduce sixteen to eight, four, two and one
  reg [20:0] level_eight [0:7];
  reg [20:0] level_four  [0:3];
  reg [20:0] level_two   [0:1];
  reg [1:0]  eight_link;
  reg [1:0]  four_link;
  reg [1:0]  two_link;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] level_one = older(level_two[0], level_two[1]);
  /* verilator lint_on UNUSEDSIGNAL */

  // the winner of the next cycle, for checks made a cycle ahead
  assign next_link  = two_link;
  assign next_dest  = level_one[19:18];
  assign next_slice = level_one[17:16];

  integer pair;
  always @(posedge clk or posedge rst)
    if (rst) begin
      for (pair = 0; pair < 8; pair = pair + 1)
        level_eight[pair] <= 21'd0;
      for (pair = 0; pair < 4; pair = pair + 1)
        level_four[pair] <= 21'd0;
      for (pair = 0; pair < 2; pair = pair + 1)
        level_two[pair] <= 21'd0;
      eight_link   <= 2'd0;
      four_link    <= 2'd0;
      two_link     <= 2'd0;
      winner_valid <= 1'b0;
      winner_link  <= 2'd0;
      winner_dest  <= 2'd0;
      winner_slice <= 2'd0;
    end else begin
      for (pair = 0; pair < 8; pair = pair + 1)
        level_eight[pair] <= older(level_age[2*pair], level_age[2*pair + 1]);
      for (pair = 0; pair < 4; pair = pair + 1)
        level_four[pair] <= older(level_eight[2*pair], level_eight[2*pair + 1]);
      for (pair = 0; pair < 2; pair = pair + 1)
        level_two[pair] <= older(level_four[2*pair], level_four[2*pair + 1]);
      eight_link <= age_link;
      four_link  <= eight_link;
      two_link   <= four_link;

      winner_valid <= level_one[20];
      winner_dest  <= level_one[19:18];
      winner_slice <= level_one[17:16];
      winner_link <= two_link;
    end

endmodule
