// Oldest eligible head per link

module dispatch_select (
  input  wire          clk,
  input  wire          rst,
  input  wire [15:0]   now_tick,
  input  wire [63:0]   candidate,
  input  wire [1023:0] head_tick,
  input  wire [15:0]   credit,
  input  wire [3:0]    slice_busy,
  input  wire          granting,
  output reg           winner_valid,
  output reg  [1:0]    winner_link,
  output reg  [1:0]    winner_dest,
  output reg  [1:0]    winner_slice,
  output reg           winner_credit,
  output reg           winner_quiet
);

  // One link is examined per cycle in turn. Candidate k of a link is
  // destination k / 4 of the link in slice k % 4, so a lower k wins a tie.
  // Each entry is {valid, index, age}.
  reg [1:0] link_turn;

  // Pick the oldest valid entry of four, the first of those with the
  // greatest age. The six compares run side by side, so one cycle takes
  // two levels of the pairwise tree.
  function [3:0] oldest_of_four;
    /* verilator lint_off UNUSEDSIGNAL */
    input [83:0] entries;
    /* verilator lint_on UNUSEDSIGNAL */
    reg          valid0, valid1, valid2, valid3;
    reg   [15:0] age0, age1, age2, age3;
    reg          older01, older02, older03, older12, older13, older23;
    begin
      {valid0, age0} = {entries[20], entries[15:0]};
      {valid1, age1} = {entries[41], entries[36:21]};
      {valid2, age2} = {entries[62], entries[57:42]};
      {valid3, age3} = {entries[83], entries[78:63]};

      // compare each pair, the first winning a tie
      older01 = age0 >= age1;
      older02 = age0 >= age2;
      older03 = age0 >= age3;
      older12 = age1 >= age2;
      older13 = age1 >= age3;
      older23 = age2 >= age3;

      oldest_of_four[0] = valid0 && (!valid1 || older01) && (!valid2 || older02) && (!valid3 || older03);
      oldest_of_four[1] = valid1 && (!valid0 || !older01) && (!valid2 || older12) && (!valid3 || older13);
      oldest_of_four[2] = valid2 && (!valid0 || !older02) && (!valid1 || !older12) && (!valid3 || older23);
      oldest_of_four[3] = valid3 && (!valid0 || !older03) && (!valid1 || !older13) && (!valid2 || !older23);
    end
  endfunction

  // the entry that a one-hot choice selects
  function [20:0] chosen;
    input [83:0] entries;
    input [3:0]  choice;
    chosen = ({21{choice[0]}} & entries[20:0])  | ({21{choice[1]}} & entries[41:21]) |
             ({21{choice[2]}} & entries[62:42]) | ({21{choice[3]}} & entries[83:63]);
  endfunction

  // ages of the turn's candidates, and the link of each level
  reg [20:0] level_age [0:15];
  reg [1:0]  age_link;
  reg [1:0]  four_link;

  always @(posedge clk or posedge rst)
    if (rst) begin
      link_turn <= 2'd0;
      age_link  <= 2'd0;
      four_link <= 2'd0;
    end else begin
      link_turn <= link_turn + 1'b1;
      age_link  <= link_turn;
      four_link <= age_link;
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

  // reduce sixteen to four, one group per destination
  reg [20:0] level_four [0:3];

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : destination_group
      wire [83:0] entries = {level_age[4*group + 3], level_age[4*group + 2], level_age[4*group + 1],
                             level_age[4*group]};

      always @(posedge clk or posedge rst)
        if (rst)
          level_four[group] <= 21'd0;
        else
          level_four[group] <= chosen(entries, oldest_of_four(entries));
    end
  endgenerate

  // reduce four to one, with the winner's credit and slice spacing
  // Each group is one destination, so its credit is known before the choice.
  // The winner's slice stays quiet next cycle if its count is above one or
  // this cycle grants to it.
  wire [83:0] finalists = {level_four[3], level_four[2], level_four[1], level_four[0]};
  wire [3:0]  final_choice = oldest_of_four(finalists);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] final_winner = chosen(finalists, final_choice);
  /* verilator lint_on UNUSEDSIGNAL */

  reg [3:0] finalist_credit;
  reg [3:0] finalist_busy;
  reg [3:0] finalist_granted;
  integer   finalist;
  always @*
    for (finalist = 0; finalist < 4; finalist = finalist + 1) begin
      finalist_credit[finalist]  = credit[4 * four_link + finalist];
      finalist_busy[finalist]    = slice_busy[level_four[finalist][17:16]];
      finalist_granted[finalist] = level_four[finalist][17:16] == winner_slice;
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      winner_valid  <= 1'b0;
      winner_link   <= 2'd0;
      winner_dest   <= 2'd0;
      winner_slice  <= 2'd0;
      winner_credit <= 1'b0;
      winner_quiet  <= 1'b0;
    end else begin
      winner_valid  <= final_winner[20];
      winner_dest   <= final_winner[19:18];
      winner_slice  <= final_winner[17:16];
      winner_link   <= four_link;
      winner_credit <= (final_choice & finalist_credit) != 4'd0;
      winner_quiet  <= (final_choice & finalist_busy) != 4'd0 ||
                       (granting && (final_choice & finalist_granted) != 4'd0);
    end

endmodule
