// Dispatch arbiter

`include "eva_defs.vh"

module dispatch_arbiter (
  input  wire          clk,
  input  wire          rst,
  input  wire [15:0]   now_tick,

  input  wire [63:0]   head_valid,
  input  wire [1023:0] head_tick,
  output reg  [3:0]    grant_valid,
  output reg  [3:0]    grant_dest,
  output reg  [1:0]    grant_link,
  output reg  [31:0]   grant_tag,
  output reg           grant_flush,

  input  wire [3:0]    pop_valid,
  input  wire [15:0]   pop_dest,
  input  wire [79:0]   pop_flow,
  input  wire [7:0]    pop_class,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0]   pop_count,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0]  pop_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]    pop_flush,

  input  wire [3:0]    readout_valid,
  input  wire [7:0]    readout_link,
  input  wire [3:0]    readout_first,
  input  wire [3:0]    readout_last,
  input  wire [7:0]    readout_words,
  input  wire [255:0]  readout_data,
  output wire [3:0]    link_readout_valid,
  output wire [3:0]    link_readout_first,
  output wire [3:0]    link_readout_last,
  output wire [7:0]    link_readout_words,
  output wire [255:0]  link_readout_data,

  input  wire [3:0]    link_up,
  input  wire [3:0]    link_take,
  output reg  [3:0]    link_grant,
  input  wire [3:0]    link_flush_valid,
  input  wire [127:0]  link_flush_tag,

  input  wire          release_valid,
  output reg           release_ready,
  input  wire [55:0]   release_data,

  output wire          lock_release_valid,
  input  wire          lock_release_credit,
  output wire [19:0]   lock_release_flow,

  input  wire [127:0]  credit_limit,
  input  wire [23:0]   watchdog_ticks,
  output wire [191:0]  outstanding,
  output wire [5:0]    stat_increment
);

  // capture the slices' heads and pops and the lock table's credits
  reg  [63:0]   head_seen;
  reg  [1023:0] head_tick_seen;
  reg  [3:0]    pop_seen;
  reg  [15:0]   pop_dest_seen;
  reg  [79:0]   pop_flow_seen;
  reg  [7:0]    pop_class_seen;
  reg  [43:0]   pop_record_seen;
  reg  [3:0]    pop_flush_seen;
  reg           lock_credit_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      head_seen         <= 64'd0;
      head_tick_seen    <= 1024'd0;
      pop_seen          <= 4'd0;
      pop_dest_seen     <= 16'd0;
      pop_flow_seen     <= 80'd0;
      pop_class_seen    <= 8'd0;
      pop_record_seen   <= 44'd0;
      pop_flush_seen    <= 4'd0;
      lock_credit_seen  <= 1'b0;
    end else begin
      head_seen         <= head_valid;
      head_tick_seen    <= head_tick;
      pop_seen          <= pop_valid;
      pop_dest_seen     <= pop_dest;
      pop_flow_seen     <= pop_flow;
      pop_class_seen    <= pop_class;
      pop_record_seen   <= {pop_tag[96 +: 11], pop_tag[64 +: 11], pop_tag[32 +: 11], pop_tag[0 +: 11]};
      pop_flush_seen    <= pop_flush;
      lock_credit_seen  <= lock_release_credit;
    end

  // capture the links, the host registers and the time base
  reg  [3:0]   link_up_seen;
  reg  [3:0]   link_take_seen;
  reg  [3:0]   link_flush_seen;
  reg  [127:0] link_flush_tag_seen;
  reg  [127:0] credit_limit_seen;
  reg  [23:0]  watchdog_ticks_seen;
  reg  [15:0]  now_tick_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      link_up_seen    <= 4'd0;
      link_take_seen  <= 4'd0;
      link_flush_seen <= 4'd0;
    end else begin
      link_up_seen    <= link_up;
      link_take_seen  <= link_take;
      link_flush_seen <= link_flush_valid;
    end

  // The core reset holds for many cycles, so these copies hold the sources' reset values before it ends.
  always @(posedge clk) begin
    link_flush_tag_seen <= link_flush_tag;
    credit_limit_seen   <= credit_limit;
    watchdog_ticks_seen <= watchdog_ticks;
    now_tick_seen       <= now_tick;
  end

  // Capture and queue the releases from steering. Up to five releases can be
  // on their way that the queue does not show yet, so ready stays high only
  // while five entries are free.
  reg         release_seen;
  reg  [55:0] release_data_seen;
  wire        release_empty;
  wire        release_full;
  wire        release_take;
  wire [55:0] release_head;
  wire [4:0]  release_count;

  always @(posedge clk or posedge rst)
    if (rst) begin
      release_seen  <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      release_seen  <= release_valid;
      release_ready <= release_count <= 5'd11;
    end

  always @(posedge clk)
    release_data_seen <= release_data;

  dispatch_queue #(.WIDTH(56), .DEPTH_LOG2(4)) release_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (release_seen),
    .push_data (release_data_seen),
    .pop       (release_take),
    .empty     (release_empty),
    .full      (release_full),
    .used      (release_count),
    .head      (release_head)
  );

  // records, credit and watchdog
  wire        grant_take;
  wire        grant_drop;
  wire [1:0]  winner_link;
  wire [1:0]  winner_dest;
  wire [1:0]  winner_slice;
  wire        winner_valid;
  wire [3:0]  winner_full_dest = {winner_link, winner_dest};
  wire [5:0]  winner_queue     = {winner_slice, winner_full_dest};
  wire        prefetch_valid;
  wire [10:0] prefetch_record;
  wire [20:0] prefetch_generation;
  wire [4:0]  record_stat;
  reg         granted_stat;

  dispatch_records records (
    .clk                 (clk),
    .rst                 (rst),
    .now_tick            (now_tick_seen),
    .watchdog_ticks      (watchdog_ticks_seen),
    .grant_take          (grant_take),
    .granted             (granted_stat),
    .granted_dest        (grant_dest),
    .prefetch_valid      (prefetch_valid),
    .prefetch_record     (prefetch_record),
    .prefetch_generation (prefetch_generation),
    .pop_valid           (pop_seen),
    .pop_dest            (pop_dest_seen),
    .pop_flow            (pop_flow_seen),
    .pop_class           (pop_class_seen),
    .pop_record          (pop_record_seen),
    .pop_flush           (pop_flush_seen),
    .link_flush_valid    (link_flush_seen),
    .link_flush_tag      (link_flush_tag_seen),
    .release_valid       (!release_empty),
    .release_take        (release_take),
    .release_data        (release_head),
    .lock_release_valid  (lock_release_valid),
    .lock_release_credit (lock_credit_seen),
    .lock_release_flow   (lock_release_flow),
    .live_count          (outstanding),
    .stat_increment      (record_stat)
  );

  assign stat_increment = {granted_stat, record_stat};

  // Queues with a grant whose pop has not been seen. A queue is left out of
  // the choice until its pop, because its head still shows the granted vector.
  reg [63:0] queue_busy;

  integer queue;
  always @(posedge clk or posedge rst)
    if (rst)
      queue_busy <= 64'd0;
    else
      for (queue = 0; queue < 64; queue = queue + 1)
        if ((grant_take || grant_drop) && winner_queue == queue[5:0])
          queue_busy[queue] <= 1'b1;
        else if (pop_seen[queue / 16] && pop_dest_seen[4 * (queue / 16) +: 4] == queue[3:0])
          queue_busy[queue] <= 1'b0;

  // eligible heads
  reg  [2:0]  slice_quiet [0:3];
  reg  [3:0]  link_mask;
  wire [3:0]  link_ready = link_take_seen & ~link_mask;
  reg  [15:0] credit_ok;
  reg  [63:0] candidate;

  // Compare credit a cycle late to keep the counters off the grant path, and
  // pick the winner's a cycle before its grant. A link's turns are four
  // cycles apart, and its destination's count shows a grant three cycles
  // after it, so the winner's credit is up to date.
  genvar counter;
  generate
    for (counter = 0; counter < 16; counter = counter + 1) begin : credit
      always @(posedge clk or posedge rst)
        if (rst)
          credit_ok[counter] <= 1'b0;
        else
          credit_ok[counter] <= outstanding[12*counter +: 8] < credit_limit_seen[8*counter +: 8];
    end
  endgenerate

  // The link's take and the free record are the same for every head of the
  // link, so they are checked only at the grant. A link that starts to take
  // is then granted from a choice already made, three cycles sooner.
  integer d;
  integer s;
  always @* begin
    for (s = 0; s < 4; s = s + 1)
      for (d = 0; d < 16; d = d + 1)
        candidate[16*s + d] = head_seen[16*s + d] && !queue_busy[16*s + d] && (!link_up_seen[d / 4] || credit_ok[d]);
  end

  // oldest eligible head of one link per cycle, with its credit and slice spacing looked up a cycle ahead
  wire       winner_credit;
  wire       winner_quiet;
  reg  [3:0] slice_busy;

  integer busy;
  always @*
    for (busy = 0; busy < 4; busy = busy + 1)
      slice_busy[busy] = slice_quiet[busy] > 3'd1;

  dispatch_select select (
    .clk           (clk),
    .rst           (rst),
    .now_tick      (now_tick_seen),
    .candidate     (candidate),
    .head_tick     (head_tick_seen),
    .credit        (credit_ok),
    .slice_busy    (slice_busy),
    .granting      (grant_take || grant_drop),
    .winner_valid  (winner_valid),
    .winner_link   (winner_link),
    .winner_dest   (winner_dest),
    .winner_slice  (winner_slice),
    .winner_credit (winner_credit),
    .winner_quiet  (winner_quiet)
  );

  // Grant the winner if its link takes, its credit holds and a record is
  // ready. Its head needs no second look, because only a grant of its own
  // link can take it.
  assign grant_take = winner_valid && link_up_seen[winner_link] && link_ready[winner_link] &&
                      winner_credit && prefetch_valid && !winner_quiet;
  assign grant_drop = winner_valid && !link_up_seen[winner_link] && !winner_quiet;

  // A slice takes a grant ahead of a timeout seal, so grants to one slice are
  // kept eight cycles apart to leave its timeouts their cycles. A winner held
  // back here is not replaced by another head, and its link waits a turn.
  integer slice;
  always @(posedge clk or posedge rst)
    if (rst) begin
      for (slice = 0; slice < 4; slice = slice + 1)
        slice_quiet[slice] <= 3'd0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1)
        if ((grant_take || grant_drop) && winner_slice == slice[1:0])
          slice_quiet[slice] <= 3'd7;
        else if (slice_quiet[slice] != 3'd0)
          slice_quiet[slice] <= slice_quiet[slice] - 1'b1;
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      grant_valid  <= 4'd0;
      grant_dest   <= 4'd0;
      grant_link   <= 2'd0;
      grant_tag    <= 32'd0;
      grant_flush  <= 1'b0;
      link_grant   <= 4'd0;
      link_mask    <= 4'd0;
      granted_stat <= 1'b0;
    end else begin
      grant_valid  <= (grant_take || grant_drop) ? 4'd1 << winner_slice : 4'd0;
      grant_dest   <= winner_full_dest;
      grant_link   <= winner_link;
      grant_tag    <= grant_take ? {prefetch_generation, prefetch_record} : 32'd0;
      grant_flush  <= grant_drop;
      link_grant   <= grant_take ? 4'd1 << winner_link : 4'd0;
      granted_stat <= grant_take;

      // hold a link off until it has seen its grant
      link_mask <= (link_mask & link_take_seen) | (grant_take ? 4'd1 << winner_link : 4'd0);
    end

`ifndef SYNTHESIS
  // check each grant and the release queue from the first reset on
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
    if (checking && release_seen && !release_take && release_full) begin
      $display("ERROR: %t dispatch_arbiter: release queue overflows", $time);
      $stop;
    end

  // The winner's credit and slice spacing are looked up a cycle ahead, so
  // check them against the lookup at the grant. A new credit limit reaches
  // the lookup two cycles late.
  reg [127:0] limit_before;
  reg [127:0] limit_older;
  always @(posedge clk) begin
    limit_before <= credit_limit_seen;
    limit_older  <= limit_before;
  end

  always @(posedge clk)
    if (checking && winner_valid && winner_quiet != (slice_quiet[winner_slice] != 3'd0)) begin
      $display("ERROR: %t dispatch_arbiter: slice %0d spacing looked up wrong", $time, winner_slice);
      $stop;
    end

  always @(posedge clk)
    if (checking && grant_take && !credit_ok[winner_full_dest] && limit_older == credit_limit_seen) begin
      $display("ERROR: %t dispatch_arbiter: destination %0d granted without credit", $time, winner_full_dest);
      $stop;
    end

  always @(posedge clk)
    if (checking && (grant_take || grant_drop) && (!head_seen[winner_queue] || queue_busy[winner_queue])) begin
      $display("ERROR: %t dispatch_arbiter: queue %0d granted without a head or twice", $time, winner_queue);
      $stop;
    end
`endif

  // read-out beats to their links
  dispatch_readout_switch switch (
    .clk                (clk),
    .rst                (rst),
    .readout_valid      (readout_valid),
    .readout_link       (readout_link),
    .readout_first      (readout_first),
    .readout_last       (readout_last),
    .readout_words      (readout_words),
    .readout_data       (readout_data),
    .link_readout_valid (link_readout_valid),
    .link_readout_first (link_readout_first),
    .link_readout_last  (link_readout_last),
    .link_readout_words (link_readout_words),
    .link_readout_data  (link_readout_data)
  );

endmodule
