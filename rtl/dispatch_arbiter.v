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
  input  wire [23:0]   pop_count,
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
  output wire [5:0]    stat_increment,

  input  wire [3:0]    dispatch_weighted,
  input  wire [23:0]   dispatch_guard,
  input  wire [15:0]   dispatch_strict,
  input  wire          dispatch_weight_write,
  input  wire [3:0]    dispatch_weight_dest,
  input  wire [7:0]    dispatch_weight_value,
  output reg  [15:0]   class_increment
);

  // capture the slices' heads and pops and the lock table's credits
  reg  [63:0]   head_seen;
  reg  [1023:0] head_tick_seen;
  reg  [3:0]    pop_seen;
  reg  [15:0]   pop_dest_seen;
  reg  [79:0]   pop_flow_seen;
  reg  [7:0]    pop_class_seen;
  reg  [23:0]   pop_count_seen;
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
      pop_count_seen    <= 24'd0;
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
      pop_count_seen    <= pop_count;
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
  reg  [6:0]  slice_quiet [0:3];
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

  // capture the dispatch registers
  // The ranks are formed a cycle after the turn, so the copies of the
  // registers and the up state are delayed a cycle to stay with the heads.
  // The core reset holds for many cycles, so the copies hold the ports'
  // values before it ends.
  reg  [3:0]   weighted_seen;
  reg  [23:0]  guard_seen;
  reg  [15:0]  strict_seen;
  reg  [3:0]   weighted_turn;
  reg  [3:0]   up_turn;
  reg  [15:0]  strict_turn;

  always @(posedge clk) begin
    weighted_seen <= dispatch_weighted;
    guard_seen    <= dispatch_guard;
    strict_seen   <= dispatch_strict;
    weighted_turn <= weighted_seen;
    up_turn       <= link_up_seen;
    strict_turn   <= strict_seen;
  end

  // Delay a weight write by three cycles, so that the grant stage reads a
  // weight in the fourth cycle after it reached the port, as the snapshot
  // four cycles before the grant stage requires.
  reg        weight_write_seen, weight_write_turn, weight_write_four;
  reg  [3:0] weight_dest_seen,  weight_dest_turn,  weight_dest_four;
  reg  [7:0] weight_value_seen, weight_value_turn, weight_value_four;
  reg        sweeping;
  reg  [3:0] sweep_address;

  always @(posedge clk or posedge rst)
    if (rst) begin
      weight_write_seen <= 1'b0;
      weight_write_turn <= 1'b0;
      weight_write_four <= 1'b0;
    end else begin
      weight_write_seen <= dispatch_weight_write;
      weight_write_turn <= weight_write_seen;
      weight_write_four <= weight_write_turn;
    end

  // load a weight of 1 while the deficits are cleared
  always @(posedge clk) begin
    weight_dest_seen  <= dispatch_weight_dest;
    weight_value_seen <= dispatch_weight_value;
    weight_dest_turn  <= weight_dest_seen;
    weight_value_turn <= weight_value_seen;
    weight_dest_four  <= weight_dest_turn;
    if (sweeping)
      weight_value_four <= 8'd1;
    else
      weight_value_four <= weight_value_turn;
  end

  // weight table, written in the sweep after a core reset and by the host
  reg  [7:0] weight_table [0:15];
  wire [3:0] weight_address = sweeping ? sweep_address : weight_dest_four;

  always @(posedge clk)
    if (sweeping || weight_write_four)
      weight_table[weight_address] <= weight_value_four;

  // weighted state of each link
  reg  [1:0] pointer      [0:3];
  reg  [5:0] guard_count  [0:3];
  reg  [3:0] positive;
  reg  [3:0] pending;
  reg  [3:0] loaded;
  reg  [3:0] frame_strict;
  reg  [5:0] words_left  [0:3];
  reg  [3:0] words_strict;
  reg  [3:0] frame_due;
  reg  [3:0] frame_class;
  reg  [3:0] words_low;

  // Compare each link's guard count with its N a cycle ahead of the ranks, so
  // that both come from the cycle of the captured heads.
  reg  [3:0] guard_due;

  integer guard_link;
  always @(posedge clk or posedge rst)
    if (rst)
      guard_due <= 4'd0;
    else
      for (guard_link = 0; guard_link < 4; guard_link = guard_link + 1)
        guard_due[guard_link] <= guard_count[guard_link] >= guard_seen[6*guard_link +: 6];

  // rank the four destinations of the turning link
  wire [1:0]  rank_link;
  wire        rank_weighted = weighted_turn[rank_link] && up_turn[rank_link];
  wire [1:0]  rank_pointer  = pointer[rank_link];
  wire [3:0]  rank_strict   = strict_turn[4*rank_link +: 4];
  wire [5:0]  rank_count    = guard_count[rank_link];
  wire        rank_guard    = guard_due[rank_link];

  // carry the turn's state to the grant stage
  reg        four_weighted, winner_weighted;
  reg        four_up,       winner_up;
  reg        four_pending,  winner_pending;
  reg        four_positive, winner_positive;
  reg  [1:0] four_pointer,  winner_pointer;
  reg  [5:0] four_count,    winner_count;
  reg  [3:0] four_strict,   winner_strict;

  always @(posedge clk or posedge rst)
    if (rst) begin
      {four_weighted, four_up, four_pending, four_positive, four_pointer, four_count, four_strict}             <= 16'd0;
      {winner_weighted, winner_up, winner_pending, winner_positive, winner_pointer, winner_count, winner_strict} <= 16'd0;
    end else begin
      four_weighted   <= weighted_turn[rank_link];
      four_up         <= up_turn[rank_link];
      four_pending    <= pending[rank_link];
      four_positive   <= positive[rank_link];
      four_pointer    <= rank_pointer;
      four_count      <= rank_count;
      four_strict     <= rank_strict;
      winner_weighted <= four_weighted;
      winner_up       <= four_up;
      winner_pending  <= four_pending;
      winner_positive <= four_positive;
      winner_pointer  <= four_pointer;
      winner_count    <= four_count;
      winner_strict   <= four_strict;
    end

  // oldest eligible head of one link per cycle, with its credit and slice spacing looked up a cycle ahead
  wire       winner_credit;
  wire       winner_quiet;
  wire [3:0] winner_groups;
  reg  [3:0] slice_busy;

  integer busy;
  always @*
    for (busy = 0; busy < 4; busy = busy + 1)
      slice_busy[busy] = slice_quiet[busy][5:0] != 6'd0;

  dispatch_select select (
    .clk           (clk),
    .rst           (rst),
    .candidate     (candidate),
    .head_tick     (head_tick_seen),
    .credit        (credit_ok),
    .slice_busy    (slice_busy),
    .granting      (grant_take || grant_drop),
    .rank_weighted (rank_weighted),
    .rank_strict   (rank_strict),
    .rank_guard    (rank_guard),
    .rank_pointer  (rank_pointer),
    .rank_positive (positive[rank_link]),
    .rank_link     (rank_link),
    .winner_valid  (winner_valid),
    .winner_link   (winner_link),
    .winner_dest   (winner_dest),
    .winner_slice  (winner_slice),
    .winner_credit (winner_credit),
    .winner_quiet  (winner_quiet),
    .winner_groups (winner_groups)
  );

  // Grant the winner if its link takes, its credit holds and a record is
  // ready. Its head needs no second look, because only a grant of its own
  // link can take it. In weighted mode a turn is held while the link's last
  // weighted grant waits for its charge or the deficits are being cleared,
  // and when the link's up state has changed since the snapshot.
  wire       up_changed    = winner_weighted && winner_up != link_up_seen[winner_link];
  wire       weighted_hold = winner_weighted && (winner_pending || sweeping);
  wire       strict_grant  = winner_weighted && winner_strict[winner_dest];
  wire       waiting       = (winner_groups & ~winner_strict) != 4'd0;

  assign grant_take = winner_valid && link_up_seen[winner_link] && link_ready[winner_link] &&
                      winner_credit && prefetch_valid && !winner_quiet && !up_changed && !weighted_hold;
  assign grant_drop = winner_valid && !link_up_seen[winner_link] && !winner_quiet && !up_changed;

  // A slice takes a grant ahead of a timeout seal, so grants to one slice are
  // kept eight cycles apart to leave its timeouts their cycles. A winner held
  // back here is not replaced by another head, and its link waits a turn.
  // Each slice shifts its grants through seven bits, bit k set k + 1 cycles
  // after a grant.
  integer slice;
  always @(posedge clk or posedge rst)
    if (rst) begin
      for (slice = 0; slice < 4; slice = slice + 1)
        slice_quiet[slice] <= 7'd0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1)
        slice_quiet[slice] <= {slice_quiet[slice][5:0], (grant_take || grant_drop) && winner_slice == slice[1:0]};
    end

  // Clear the tag synchronously, which the flip-flops do without a LUT. The
  // core reset holds for many cycles, and grant_take is low in all of them.
  always @(posedge clk)
    grant_tag <= grant_take ? {prefetch_generation, prefetch_record} : 32'd0;

  always @(posedge clk or posedge rst)
    if (rst) begin
      grant_valid  <= 4'd0;
      grant_dest   <= 4'd0;
      grant_link   <= 2'd0;
      grant_flush  <= 1'b0;
      link_grant   <= 4'd0;
      link_mask    <= 4'd0;
      granted_stat <= 1'b0;
    end else begin
      grant_valid  <= (grant_take || grant_drop) ? 4'd1 << winner_slice : 4'd0;
      grant_dest   <= winner_full_dest;
      grant_link   <= winner_link;
      grant_flush  <= grant_drop;
      link_grant   <= grant_take ? 4'd1 << winner_link : 4'd0;
      granted_stat <= grant_take;

      // hold a link off until it has seen its grant
      link_mask <= (link_mask & link_take_seen) | (grant_take ? 4'd1 << winner_link : 4'd0);
    end

  // quantum of a weighted grant, 36 words per unit of weight
  wire [7:0] weight = weight_table[winner_full_dest];
  reg        quantum_due;
  reg [13:0] quantum;

  always @(posedge clk or posedge rst)
    if (rst) begin
      quantum_due <= 1'b0;
      quantum     <= 14'd0;
    end else begin
      quantum_due <= grant_take && winner_weighted && !winner_strict[winner_dest] &&
                     !(winner_dest == winner_pointer && winner_positive);
      quantum     <= {1'b0, weight, 5'd0} + {4'd0, weight, 2'd0};
    end

  // link of each slice's pop
  reg  [14:0] deficit_sum;
  reg         charging;
  wire [1:0]  pop_link [0:3];

  genvar source;
  generate
    for (source = 0; source < 4; source = source + 1) begin : pop_link_of
      assign pop_link[source] = pop_dest_seen[4*source + 2 +: 2];
    end
  endgenerate

  // Keep the member count of each link's last frame from its pop, for the
  // charge and the word counter, in a small LUT RAM per slice indexed by link,
  // and the slice of the pop per link. Both are read in the link's slot. A link
  // has no grant with a record before the pop of the one before, so the first
  // pop after a weighted grant is its own.
  wire [5:0] slot_count [0:3];
  reg  [1:0] frame_slice [0:3];
  reg  [3:0] frame_load;
  reg  [3:0] frame_source;

  generate
    for (source = 0; source < 4; source = source + 1) begin : frame_memory
      reg [5:0] member_count [0:3];

      always @(posedge clk)
        if (pop_seen[source] && !pop_flush_seen[source])
          member_count[pop_link[source]] <= pop_count_seen[6*source +: 6];

      assign slot_count[source] = member_count[winner_link];
    end
  endgenerate

  integer low_link;
  always @*
    for (low_link = 0; low_link < 4; low_link = low_link + 1)
      words_low[low_link] = words_left[low_link] <= 6'd1;

  // Look up the next slot's charge, deficit address and frame a cycle ahead.
  // The next slot belongs to the link at the grant stage. A pop captured in
  // this cycle waits for the link's slot after.
  reg  [5:0] slot_words;
  reg  [3:0] slot_address;
  reg        slot_due;
  reg        slot_clear;
  reg        slot_strict;

  always @(posedge clk or posedge rst)
    if (rst) begin
      charging     <= 1'b0;
      slot_words   <= 6'd0;
      slot_address <= 4'd0;
      slot_due     <= 1'b0;
      slot_clear   <= 1'b0;
      slot_strict  <= 1'b0;
    end else begin
      charging     <= !sweeping && pending[winner_link] && loaded[winner_link];
      slot_words   <= slot_count[frame_slice[winner_link]] + 6'd4;
      slot_address <= {winner_link, (grant_take && winner_weighted && !strict_grant) ? winner_dest : pointer[winner_link]};
      slot_due     <= frame_due[winner_link] && words_low[winner_link];
      slot_clear   <= !frame_load[winner_link];
      slot_strict  <= frame_class[winner_link];
    end

  integer frame_link;
  integer pop_slice;
  always @* begin
    for (frame_link = 0; frame_link < 4; frame_link = frame_link + 1) begin
      frame_load[frame_link] = 1'b0;
      for (pop_slice = 0; pop_slice < 4; pop_slice = pop_slice + 1)
        if (pop_seen[pop_slice] && !pop_flush_seen[pop_slice] && pop_link[pop_slice] == frame_link[1:0])
          frame_load[frame_link] = 1'b1;
    end
    for (pop_slice = 0; pop_slice < 4; pop_slice = pop_slice + 1)
      frame_source[pop_slice] = pop_seen[pop_slice] && !pop_flush_seen[pop_slice];
  end

  // Update the pointer, guard count and charge bits of a link at its grant,
  // pop and charge. A grant of link j and the charge of link j - 1 share a
  // cycle, so the two never write the same link.
  integer link;
  integer popped;
  always @(posedge clk or posedge rst)
    if (rst) begin
      for (link = 0; link < 4; link = link + 1) begin
        pointer[link]      <= 2'd3;
        guard_count[link]  <= 6'd0;
        frame_slice[link]  <= 2'd0;
      end
      positive     <= 4'd0;
      pending      <= 4'd0;
      loaded       <= 4'd0;
      frame_strict <= 4'd0;
    end else begin
      if (grant_take)
        frame_strict[winner_link] <= strict_grant;

      if (grant_take && winner_weighted) begin
        if (strict_grant)
          guard_count[winner_link] <= !waiting ? 6'd0 : winner_count + {5'd0, winner_count != 6'd63};
        else begin
          guard_count[winner_link] <= 6'd0;
          pointer[winner_link]     <= winner_dest;
          positive[winner_link]    <= 1'b1;
          pending[winner_link]     <= 1'b1;
        end
      end

      for (link = 0; link < 4; link = link + 1)
        if (frame_load[link]) begin
          if (pending[link])
            loaded[link] <= 1'b1;
          for (popped = 0; popped < 4; popped = popped + 1)
            if (frame_source[popped] && pop_link[popped] == link[1:0])
              frame_slice[link] <= popped[1:0];
        end

      if (charging) begin
        positive[grant_link] <= !deficit_sum[14];
        pending[grant_link]  <= 1'b0;
        loaded[grant_link]   <= 1'b0;
      end
    end

  // Deficits, in LUT RAM by destination, each held less one so that its sign
  // bit tells whether it is above zero. A quantum adds to min(D, 0), because
  // a destination that the pointer left keeps a deficit above zero in the
  // table, which stands for zero.
  reg  [14:0] deficit [0:15];
  wire [3:0]  deficit_address = sweeping ? sweep_address : slot_address;
  wire [14:0] deficit_read    = deficit[deficit_address];
  reg  [14:0] addend;
  reg  [14:0] augend;

  always @* begin
    augend = deficit_read;
    if (sweeping || (quantum_due && !deficit_read[14]))
      augend = 15'h7fff;
    if (quantum_due)
      addend = {1'b0, quantum};
    else if (charging)
      addend = ~{9'd0, slot_words};
    else
      addend = 15'd0;
    deficit_sum = augend + addend + {14'd0, charging};
  end

  always @(posedge clk)
    if (quantum_due || charging || sweeping)
      deficit[deficit_address] <= deficit_sum;

  // clear every deficit and weight after a core reset
  always @(posedge clk or posedge rst)
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= 4'd0;
    end else if (sweeping) begin
      sweeping      <= sweep_address != 4'd15;
      sweep_address <= sweep_address + 1'b1;
    end

  // count grants and words of each link by class
  // A frame's words are counted one per cycle from the link's slot after its
  // pop and after the words of the frame before.
  integer counted;
  always @(posedge clk or posedge rst)
    if (rst) begin
      class_increment <= 16'd0;
      words_strict    <= 4'd0;
      frame_due       <= 4'd0;
      frame_class     <= 4'd0;
      for (counted = 0; counted < 4; counted = counted + 1)
        words_left[counted] <= 6'd0;
    end else
      for (counted = 0; counted < 4; counted = counted + 1) begin
        class_increment[4*counted]     <= grant_take && winner_link == counted[1:0] && strict_grant;
        class_increment[4*counted + 1] <= grant_take && winner_link == counted[1:0] && !strict_grant;
        class_increment[4*counted + 2] <= words_left[counted] != 6'd0 && words_strict[counted];
        class_increment[4*counted + 3] <= words_left[counted] != 6'd0 && !words_strict[counted];

        if (frame_load[counted]) begin
          frame_due[counted]   <= 1'b1;
          frame_class[counted] <= frame_strict[counted];
        end else if (slot_due && slot_clear && grant_link == counted[1:0])
          frame_due[counted] <= 1'b0;

        if (slot_due && grant_link == counted[1:0]) begin
          words_left[counted]   <= slot_words;
          words_strict[counted] <= slot_strict;
        end else if (words_left[counted] != 6'd0)
          words_left[counted] <= words_left[counted] - 1'b1;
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
    if (checking && winner_valid && winner_quiet != (slice_quiet[winner_slice] != 7'd0)) begin
      $display("ERROR: %t dispatch_arbiter: slice %0d spacing looked up wrong", $time, winner_slice);
      $stop;
    end

  always @(posedge clk)
    if (checking && grant_take && !credit_ok[winner_full_dest] && limit_older == credit_limit_seen) begin
      $display("ERROR: %t dispatch_arbiter: destination %0d granted without credit", $time, winner_full_dest);
      $stop;
    end

  // A deficit, held less one, lies between -36 and 9,179 words.
  always @(posedge clk)
    if (checking && (quantum_due || charging) &&
        ($signed(deficit_sum) < -15'sd36 || $signed(deficit_sum) > 15'sd9179)) begin
      $display("ERROR: %t dispatch_arbiter: deficit of destination %0d leaves its range at %0d", $time,
               deficit_address, $signed(deficit_sum) + 1);
      $stop;
    end

  // A frame's count must reach its word counter before the next pop of its link.
  reg [3:0] frame_lost;
  integer   lost_link;
  always @*
    for (lost_link = 0; lost_link < 4; lost_link = lost_link + 1)
      frame_lost[lost_link] = frame_load[lost_link] && frame_due[lost_link] &&
                              !(words_low[lost_link] && winner_link == lost_link[1:0]);

  always @(posedge clk)
    if (checking && frame_lost != 4'd0) begin
      $display("ERROR: %t dispatch_arbiter: a frame of link mask %b is not yet counted at the next pop", $time, frame_lost);
      $stop;
    end

  // A host write takes longer than the 16 cycles of the sweep after a core
  // reset, so the sweep never meets a weight write.
  always @(posedge clk)
    if (checking && sweeping && weight_write_four) begin
      $display("ERROR: %t dispatch_arbiter: weight of destination %0d written during the sweep", $time, weight_dest_four);
      $stop;
    end

  // Show the weights as a port of the table's contents would, from the cycle
  // in which a write reaches the arbiter, for the testbench's grant rule.
  reg [127:0] weight_shown;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [127:0] dispatch_weight;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or posedge rst)
    if (rst)
      weight_shown <= {16{8'd1}};
    else
      weight_shown <= dispatch_weight;

  always @* begin
    dispatch_weight = weight_shown;
    if (dispatch_weight_write)
      dispatch_weight[8*dispatch_weight_dest +: 8] = dispatch_weight_value;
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
