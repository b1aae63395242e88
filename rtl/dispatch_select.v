// Oldest eligible head per link

module dispatch_select (
  input  wire          clk,
  input  wire          rst,
  input  wire [63:0]   candidate,
  input  wire [1023:0] head_tick,
  input  wire [15:0]   credit,
  input  wire [3:0]    slice_busy,
  input  wire          granting,
  input  wire         rank_weighted,
  input  wire [3:0]    rank_strict,
  input  wire          rank_guard,
  input  wire [1:0]    rank_pointer,
  input  wire          rank_positive,
  output wire [1:0]    rank_link,
  output reg           winner_valid,
  output reg  [1:0]    winner_link,
  output reg  [1:0]    winner_dest,
  output reg  [1:0]    winner_slice,
  output reg           winner_credit,
  output reg           winner_quiet,
  output reg  [3:0]    winner_groups
);

  // One link is examined per cycle in turn. Candidate k of a link is
  // destination k / 4 of the link in slice k % 4, so a lower k wins a tie.
  // Each entry is {valid, index, join tick}.
  reg [1:0] link_turn;

  // Head a is older than head b, or as old, when it joined less than 2^15
  // ticks before b, which holds for heads that joined less than 5.6 ms apart.
  function older;
    input [15:0] tick_a;
    input [15:0] tick_b;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   [15:0] apart;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      apart = tick_b - tick_a;
      older = !apart[15];
    end
  endfunction

  // Pick the oldest valid entry of four, the first of those with the oldest
  // join tick. The six compares run side by side, so one cycle takes two
  // levels of the pairwise tree.
  function [3:0] oldest_of_four;
    /* verilator lint_off UNUSEDSIGNAL */
    input [83:0] entries;
    /* verilator lint_on UNUSEDSIGNAL */
    input [3:0]  allowed;
    reg          valid0, valid1, valid2, valid3;
    reg   [15:0] tick0, tick1, tick2, tick3;
    reg          first01, first02, first03, first12, first13, first23;
    begin
      {valid0, tick0} = {entries[20] && allowed[0], entries[15:0]};
      {valid1, tick1} = {entries[41] && allowed[1], entries[36:21]};
      {valid2, tick2} = {entries[62] && allowed[2], entries[57:42]};
      {valid3, tick3} = {entries[83] && allowed[3], entries[78:63]};

      // compare each pair, the first winning a tie
      first01 = older(tick0, tick1);
      first02 = older(tick0, tick2);
      first03 = older(tick0, tick3);
      first12 = older(tick1, tick2);
      first13 = older(tick1, tick3);
      first23 = older(tick2, tick3);

      oldest_of_four[0] = valid0 && (!valid1 || first01) && (!valid2 || first02) && (!valid3 || first03);
      oldest_of_four[1] = valid1 && (!valid0 || !first01) && (!valid2 || first12) && (!valid3 || first13);
      oldest_of_four[2] = valid2 && (!valid0 || !first02) && (!valid1 || !first12) && (!valid3 || first23);
      oldest_of_four[3] = valid3 && (!valid0 || !first03) && (!valid1 || !first13) && (!valid2 || !first23);
    end
  endfunction

  // the entry that a one-hot choice selects
  function [20:0] chosen;
    input [83:0] entries;
    input [3:0]  choice;
    chosen = ({21{choice[0]}} & entries[20:0])  | ({21{choice[1]}} & entries[41:21]) |
             ({21{choice[2]}} & entries[62:42]) | ({21{choice[3]}} & entries[83:63]);
  endfunction

  // join ticks of the turn's candidates, and the link of each level
  reg [20:0] level_tick [0:15];
  reg [1:0]  tick_link;
  reg [1:0]  four_link;

  assign rank_link = tick_link;

  always @(posedge clk or posedge rst)
    if (rst) begin
      link_turn <= 2'd0;
      tick_link <= 2'd0;
      four_link <= 2'd0;
    end else begin
      link_turn <= link_turn + 1'b1;
      tick_link <= link_turn;
      four_link <= tick_link;
    end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : candidate_tick
      localparam [3:0] INDEX = k;

      always @(posedge clk or posedge rst)
        if (rst)
          level_tick[k] <= 21'd0;
        else
          level_tick[k] <= {candidate[16 * (k % 4) + 4 * link_turn + k / 4], INDEX,
                            head_tick[16 * (16 * (k % 4) + 4 * link_turn + k / 4) +: 16]};
    end
  endgenerate

  // reduce sixteen to four, one group per destination
  reg [20:0] level_four [0:3];

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : destination_group
      wire [83:0] entries = {level_tick[4*group + 3], level_tick[4*group + 2], level_tick[4*group + 1],
                             level_tick[4*group]};

      always @(posedge clk or posedge rst)
        if (rst)
          level_four[group] <= 21'd0;
        else
          level_four[group] <= chosen(entries, oldest_of_four(entries, 4'hf));
    end
  endgenerate

  // Rank the four destinations by class and visit rank and keep only those
  // with the greatest key, so that the age alone decides among them. Weighted
  // destinations never share a visit rank, so in weighted mode the contenders
  // are either every eligible strict-priority destination or one weighted one.
  reg  [3:0] eligible_dest;
  reg  [3:0] contender;
  reg  [3:0] four_contender;
  reg        strict_class;
  reg        visit_found;
  reg  [1:0] visit_position;
  integer    group_index;
  integer    step;

  always @* begin
    for (group_index = 0; group_index < 4; group_index = group_index + 1)
      eligible_dest[group_index] = level_tick[4*group_index][20] || level_tick[4*group_index + 1][20] ||
                                   level_tick[4*group_index + 2][20] || level_tick[4*group_index + 3][20];

    strict_class = rank_guard ? (eligible_dest & ~rank_strict) == 4'd0 : (eligible_dest & rank_strict) != 4'd0;

    // the round from the pointer: its own destination first while above zero, then p + 1 to p + 3, then p
    visit_found    = rank_positive && eligible_dest[rank_pointer] && !rank_strict[rank_pointer];
    visit_position = rank_pointer;
    for (step = 1; step < 5; step = step + 1)
      if (!visit_found && eligible_dest[rank_pointer + step[1:0]] && !rank_strict[rank_pointer + step[1:0]]) begin
        visit_found    = 1'b1;
        visit_position = rank_pointer + step[1:0];
      end

    if (!rank_weighted)
      contender = 4'hf;
    else if (strict_class)
      contender = rank_strict;
    else
      contender = 4'd1 << visit_position;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      four_contender <= 4'hf;
    else
      four_contender <= contender;

  // reduce four to one, with the winner's credit and slice spacing
  // Each group is one destination, so its credit is known before the choice.
  // The winner's slice stays quiet next cycle if its count is above one or
  // this cycle grants to it.
  wire [83:0] finalists = {level_four[3], level_four[2], level_four[1], level_four[0]};
  wire [3:0]  final_choice = oldest_of_four(finalists, four_contender);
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
      winner_groups <= 4'd0;
    end else begin
      winner_valid  <= final_winner[20];
      winner_dest   <= final_winner[19:18];
      winner_slice  <= final_winner[17:16];
      winner_link   <= four_link;
      winner_credit <= (final_choice & finalist_credit) != 4'd0;
      winner_quiet  <= (final_choice & finalist_busy) != 4'd0 ||
                       (granting && (final_choice & finalist_granted) != 4'd0);
      winner_groups <= {level_four[3][20], level_four[2][20], level_four[1][20], level_four[0][20]};
    end

endmodule
