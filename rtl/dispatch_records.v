// Outstanding records

`include "eva_defs.vh"

module dispatch_records (
  input  wire          clk,
  input  wire          rst,
  input  wire [15:0]   now_tick,
  input  wire [23:0]   watchdog_ticks,

  input  wire          grant_take,
  input  wire          granted,
  input  wire [3:0]    granted_dest,
  output reg           prefetch_valid,
  output reg  [10:0]   prefetch_record,
  output reg  [20:0]   prefetch_generation,

  input  wire [3:0]    pop_valid,
  input  wire [15:0]   pop_dest,
  input  wire [79:0]   pop_flow,
  input  wire [7:0]    pop_class,
  input  wire [43:0]   pop_record,
  input  wire [3:0]    pop_flush,

  input  wire [3:0]    link_flush_valid,
  input  wire [127:0]  link_flush_tag,

  input  wire          release_valid,
  output wire          release_take,
  input  wire [55:0]   release_data,

  output reg           lock_release_valid,
  input  wire          lock_release_credit,
  output reg  [19:0]   lock_release_flow,

  output wire [191:0]  live_count,
  output reg  [4:0]    stat_increment
);

  localparam KIND_NONE      = 3'd0;
  localparam KIND_FETCH     = 3'd1;
  localparam KIND_POP       = 3'd2;
  localparam KIND_FLUSH_POP = 3'd3;
  localparam KIND_RELEASE   = 3'd4;
  localparam KIND_FLUSH     = 3'd5;
  localparam KIND_SWEEP     = 3'd6;

  // Record word A is {atomic, dest[3:0], live, generation[20:0]} and word B is
  // {flow[19:0], stamp[23:0]}. A free record keeps its next free record in
  // B[10:0]. Neither RAM is cleared by reset, so the generations survive it.
  reg [26:0] record_a [0:`RECORDS-1];
  reg [43:0] record_b [0:`RECORDS-1];

  integer index;
  initial
    for (index = 0; index < `RECORDS; index = index + 1) begin
      record_a[index] = 27'd0;
      record_b[index] = 44'd0;
    end

  // The watchdog sweep is forced once every SWEEP_SPACING cycles, so every
  // record is visited at least once in SWEEP_SPACING * RECORDS cycles plus
  // the wait of one forced visit (doc/protocol.rst, Watchdog).
  localparam [2:0] SWEEP_LAST    = 3'd7;
  localparam       SWEEP_SPACING = SWEEP_LAST + 1;
  localparam       SWEEP_SLACK   = 64;

  reg         running;
  reg  [7:0]  tick_high;
  reg         tick_msb;
  reg  [23:0] now;
  wire        tick_wrap = tick_msb && !now_tick[15];

  // Second fetched record. A grant in one link's turn takes the prefetched
  // record, and the spare moves up, so the next turn needs no new fetch.
  reg         spare_valid;
  reg  [10:0] spare_record;
  reg  [20:0] spare_generation;

  // free records: index order after reset, then the free list
  reg  [11:0] fresh_count;
  reg  [11:0] list_count;
  reg  [10:0] list_head;
  reg  [10:0] list_tail;
  reg         list_one;
  reg         list_many;

  // retirement request from a flushed tag or a release, behind an incoming register
  reg         incoming_valid;
  reg         incoming_flush;
  reg  [31:0] incoming_tag;
  reg  [3:0]  incoming_dest;
  reg  [19:0] incoming_flow;
  reg         request_valid;
  reg         request_flush;
  reg  [31:0] request_tag;
  reg  [3:0]  request_dest;
  reg  [19:0] request_flow;

  // next pop, taken from the slices' pop queues
  reg         pop_ready;
  reg  [36:0] pop_next;

  // Hazards of the request and of the sweep position against stages 1 to 3,
  // registered from the compares of the cycle before.
  reg         request_blocked;
  reg         sweep_blocked;

  // watchdog sweep position and forced visits owed
  reg  [10:0] sweep_record;
  reg  [10:0] sweep_following;
  reg  [2:0]  sweep_phase;
  reg  [3:0]  sweep_owed;
  reg         sweep_due;

  // Credit per destination. A destination is granted only below its 8-bit
  // credit limit, so its count never passes 255.
  reg  [7:0]  live [0:15];
  wire [15:0] live_step;
  wire [15:0] live_down;

  // Pipeline registers: stage 1 reads the RAMs, stage 2 waits for them,
  // stage 3 compares and stage 4 writes.
  reg  [2:0]  s1_kind, s2_kind,  s3_kind,  s4_kind;
  reg  [10:0] s1_record, s2_record, s3_record, s4_record;
  reg  [20:0] s1_generation, s2_generation, s3_generation, s4_generation;
  reg  [3:0]  s1_dest, s2_dest,  s3_dest,  s4_dest;
  reg  [19:0] s1_flow, s2_flow,  s3_flow,  s4_flow;
  reg         s1_atomic, s2_atomic, s3_atomic, s4_atomic;
  reg         s2_blocked, s3_blocked;
  reg         s1_more, s2_more,  s3_more;
  reg         s4_match;
  reg  [26:0] read_a, s3_a;
  reg  [43:0] read_b, s3_b;

  // lock releases to the lock table
  wire        lock_empty;
  wire [4:0]  lock_count;
  wire [19:0] lock_head;
  wire        lock_push;
  wire [19:0] lock_push_flow;
  reg         lock_room;
  reg  [2:0]  lock_credits;

  // Send one lock release per credit. A credit is used in the cycle after
  // its return is captured, ahead of the count, to save a cycle of the loop.
  wire lock_load = (lock_credits != 3'd0 || lock_release_credit) && !lock_empty;

  dispatch_fifo #(.WIDTH(20), .DEPTH_LOG2(4)) lock_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (lock_push),
    .push_data (lock_push_flow),
    .pop       (lock_load),
    .empty     (lock_empty),
    .head      (lock_head),
    .count     (lock_count)
  );

  // flushed tags, one queue per link
  wire [3:0]   flush_empty;
  wire [3:0]   flush_full;
  wire [127:0] flush_head;
  reg  [3:0]   flush_pop;

  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : flushed
      dispatch_queue #(.WIDTH(32), .DEPTH_LOG2(4)) tags (
        .clk       (clk),
        .rst       (rst),
        .push      (link_flush_valid[link] && !flush_full[link]),
        .push_data (link_flush_tag[32*link +: 32]),
        .pop       (flush_pop[link]),
        .empty     (flush_empty[link]),
        .full      (flush_full[link]),
        .used      (),
        .head      (flush_head[32*link +: 32])
      );
    end
  endgenerate

  // Pops, one queue per slice. A slice has at most one grant per destination
  // in flight, so a queue never holds more than 16 pops. A pop keeps only the
  // record of its tag, because the fetch has already written the generation.
  wire [3:0]   pop_empty;
  wire [147:0] pop_head;
  reg  [3:0]   pop_take;

`ifndef SYNTHESIS
  // The simulation checks start at the first reset, because the registers
  // start with random values.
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
`endif

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : popped
      /* verilator lint_off UNUSEDSIGNAL */
      wire full;
      /* verilator lint_on UNUSEDSIGNAL */

      dispatch_queue #(.WIDTH(37), .DEPTH_LOG2(4)) pops (
        .clk       (clk),
        .rst       (rst),
        .push      (pop_valid[slice]),
        .push_data ({pop_flush[slice], pop_class[2*slice +: 2] == `CLASS_ATOMIC, pop_dest[4*slice +: 4],
                     pop_flow[20*slice +: 20], pop_record[11*slice +: 11]}),
        .pop       (pop_take[slice]),
        .empty     (pop_empty[slice]),
        .full      (full),
        .used      (),
        .head      (pop_head[37*slice +: 37])
      );

`ifndef SYNTHESIS
      always @(posedge clk)
        if (checking && pop_valid[slice] && full) begin
          $display("ERROR: %t dispatch_records: pop queue of slice %0d overflows", $time, slice);
          $stop;
        end
`endif
    end
  endgenerate

  genvar dest;
  generate
    for (dest = 0; dest < 16; dest = dest + 1) begin : credit
      assign live_count[12*dest +: 12] = {4'd0, live[dest]};
    end
  endgenerate

  // a record never allocated since reset, whatever its RAM content
  function blocked;
    input [10:0] record;
    begin
      blocked = {1'b0, record} >= fresh_count;
    end
  endfunction

  // commands in flight in stages 1 to 3, and fetches in flight
  reg  [2:0] in_flight;
  reg  [2:0] fetch_stage;

  // A fetch never takes the last list record while a retirement appends to
  // the list, so that the append can follow the tail without looking at the fetch.
  wire        s4_retire;
  wire        fetch_possible = !spare_valid && fetch_stage == 3'd0 &&
                               (!fresh_count[11] || list_many || (list_one && !s4_retire));
  wire [10:0] fetch_record   = fresh_count[11] ? list_head : fresh_count[10:0];
  wire        pop_found      = pop_ready && lock_room;
  wire        request_found  = request_valid && !request_blocked && lock_room;

  // Choose the command of this cycle from registered flags only.
  // A forced visit waits only for its own record and for lock queue room,
  // and nothing else is issued meanwhile, to keep its wait short. A pop
  // goes ahead of a release, so that the release of its record finds it
  // written. Releases go ahead of fetches, so a release storm slows grants
  // down and never the other way round. A free visit never fills the wait
  // of a request on its record, because in a run of releases in record
  // order the visits would then keep pace with them and hold each one back.
  wire choose_sweep   = running && lock_room && !sweep_blocked &&
                        (sweep_due || (!pop_found && !request_valid && !fetch_possible));
  wire choose_pop     = running && !sweep_due && pop_found;
  wire choose_request = running && !sweep_due && !pop_found && request_found;
  wire choose_fetch   = running && !sweep_due && !pop_found && !request_found && fetch_possible;

  // lowest of four queues that is not empty
  function [1:0] first_waiting;
    input [3:0] empty;
    integer queue;
    begin
      first_waiting = 2'd0;
      for (queue = 3; queue >= 0; queue = queue - 1)
        if (!empty[queue])
          first_waiting = queue[1:0];
    end
  endfunction

  // take the next pop, lowest slice first
  wire       pop_free  = !pop_ready || choose_pop;
  wire [1:0] pop_slice = first_waiting(pop_empty);

  always @*
    pop_take = pop_free && pop_empty != 4'hF ? 4'd1 << pop_slice : 4'd0;

  // take a flushed tag, lowest link first, or else a release
  // A flushed tag is taken only into an empty incoming register, so that the pop of its FIFO does not wait for
  // the issue decision. A flush then loses one cycle after a busy register, which flushes can spare.
  wire       request_free  = !request_valid || choose_request;
  wire       incoming_free = !incoming_valid || request_free;
  wire [1:0] flush_link    = first_waiting(flush_empty);

  always @*
    flush_pop = !incoming_valid && flush_empty != 4'hF ? 4'd1 << flush_link : 4'd0;

  assign release_take = incoming_free && flush_empty == 4'hF && release_valid;

  wire        incoming_load      = flush_pop != 4'd0 || release_take;
  wire        incoming_new_flush = flush_pop != 4'd0;
  wire [31:0] incoming_new_tag   = incoming_new_flush ? flush_head[32*flush_link +: 32] : release_data[`REL_TAG];

  // describe the chosen command
  // Only a release or a flushed tag uses the generation, and only a pop
  // the class, so those fields are not cleared for other commands.
  reg  [2:0]  issue_kind;
  reg  [10:0] issue_record;
  reg  [20:0] issue_generation;
  reg  [3:0]  issue_dest;
  reg  [19:0] issue_flow;
  reg         issue_atomic;
  reg         issue_more;
  reg         issue_from_fresh;

  always @* begin
    issue_kind       = KIND_NONE;
    issue_record     = sweep_record;
    issue_generation = request_tag[`TAG_GENERATION];
    issue_dest       = request_dest;
    issue_flow       = request_flow;
    issue_atomic     = pop_next[35];
    issue_more       = 1'b0;
    issue_from_fresh = 1'b0;

    if (choose_pop) begin
      issue_kind   = pop_next[36] ? KIND_FLUSH_POP : KIND_POP;
      issue_dest   = pop_next[34:31];
      issue_flow   = pop_next[30:11];
      issue_record = pop_next[10:0];
    end else if (choose_request) begin
      issue_kind   = request_flush ? KIND_FLUSH : KIND_RELEASE;
      issue_record = request_tag[`TAG_RECORD];
    end else if (choose_fetch) begin
      issue_kind       = KIND_FETCH;
      issue_from_fresh = !fresh_count[11];
      issue_record     = fetch_record;
      // Only a list fetch reads a link. A fresh record holds no link, and
      // taking its word as one would move the list head off the list.
      issue_more       = fresh_count[11] && list_many;
    end else if (choose_sweep) begin
      issue_kind = KIND_SWEEP;
    end
  end

  // Compare the request, the incoming request and the sweep position with
  // every record that can be in stages 1 to 3 next cycle. A command issued
  // while another one on its record is in stage 4 reads that record after
  // the write, so stage 3 of this cycle is left out. A flushed pop reads no
  // record and is not in flight.
  wire [10:0] request_record  = request_tag[`TAG_RECORD];
  wire [10:0] incoming_record = incoming_tag[`TAG_RECORD];
  wire [10:0] next_pop_record = pop_next[10:0];
  wire        pop_reads       = choose_pop && !pop_next[36];

  wire request_ahead   = (in_flight[0] && s1_record == request_record) ||
                         (in_flight[1] && s2_record == request_record);
  wire incoming_ahead  = (in_flight[0] && s1_record == incoming_record) ||
                         (in_flight[1] && s2_record == incoming_record);
  wire sweep_ahead     = (in_flight[0] && s1_record == sweep_record) ||
                         (in_flight[1] && s2_record == sweep_record);
  wire following_ahead = (in_flight[0] && s1_record == sweep_following) ||
                         (in_flight[1] && s2_record == sweep_following);

  wire request_next_blocked  = request_ahead ||
                               (choose_sweep && sweep_record == request_record) ||
                               (pop_reads && next_pop_record == request_record) ||
                               (choose_fetch && fetch_record == request_record);
  wire incoming_next_blocked = incoming_ahead ||
                               (choose_sweep && sweep_record == incoming_record) ||
                               (pop_reads && next_pop_record == incoming_record) ||
                               (choose_request && request_record == incoming_record) ||
                               (choose_fetch && fetch_record == incoming_record);
  wire sweep_next_blocked    = choose_sweep ? following_ahead :
                               sweep_ahead ||
                               (pop_reads && next_pop_record == sweep_record) ||
                               (choose_request && request_record == sweep_record) ||
                               (choose_fetch && fetch_record == sweep_record);

  // read both words
  always @(posedge clk) begin
    read_a <= record_a[s1_record];
    read_b <= record_b[s1_record];
  end


  // compare at stage 3
  wire [20:0] s3_stored_generation = s3_a[20:0];
  wire [20:0] s3_next_generation   = s3_stored_generation + 1'b1;
  wire        s3_live              = s3_a[21];
  wire [3:0]  s3_stored_dest       = s3_a[25:22];
  wire        s3_stored_atomic     = s3_a[26];
  wire [19:0] s3_stored_flow       = s3_b[43:24];
  wire [23:0] s3_age               = now - s3_b[23:0];
  wire        s3_usable            = !s3_blocked && s3_live;
  wire        s3_expired           = watchdog_ticks != 24'd0 && s3_age >= watchdog_ticks;

  reg s3_match;
  always @* begin
    case (s3_kind)
      KIND_RELEASE: s3_match = s3_usable && s3_stored_generation == s3_generation &&
                               s3_stored_dest == s3_dest && s3_stored_flow == s3_flow;
      KIND_FLUSH:   s3_match = s3_usable && s3_stored_generation == s3_generation;
      KIND_SWEEP:   s3_match = s3_usable && s3_expired;
      default:      s3_match = 1'b0;
    endcase
  end

  // write at stage 4
  // only a release, a flushed tag or a visit can match
  assign s4_retire = s4_match;
  wire s4_pop    = s4_kind == KIND_POP;
  wire s4_fetch  = s4_kind == KIND_FETCH;
  wire list_take = issue_kind == KIND_FETCH && !issue_from_fresh;
  wire list_left = list_one || list_many;

  // Follow the list count with flags, so that no adder follows the choice.
  wire list_empty   = list_count == 12'd0;
  wire list_two     = list_count == 12'd2;
  wire list_shrinks = list_take && !s4_retire;
  wire list_grows   = s4_retire && !list_take;

  // step the free list's count up or down in one adder
  wire [11:0] list_count_next = list_count + {{11{list_shrinks}}, list_shrinks || list_grows};

  // pass the lock on
  assign lock_push      = (s4_retire || s4_kind == KIND_FLUSH_POP) && s4_atomic;
  assign lock_push_flow = s4_flow;

  // A fetch writes the record it hands out with live cleared and its new
  // generation. A record allocated for the first time since reset may still be
  // live in the RAM from before the reset, and no release or visit may match
  // it between its grant and its pop.
  always @(posedge clk) begin
    if (s4_retire || s4_pop || s4_fetch)
      record_a[s4_record] <= {s4_atomic, s4_dest, s4_pop, s4_generation};
    if (s4_pop)
      record_b[s4_record] <= {s4_flow, now};
    else if (s4_retire && list_left)
      record_b[list_tail] <= {33'd0, s4_record};
  end

  // credit
  genvar counter;
  generate
    for (counter = 0; counter < 16; counter = counter + 1) begin : credit_count
      // step a count up at its grant and down at its retirement in one adder
      wire up   = granted && granted_dest == counter;
      wire down = s4_retire && s4_dest == counter;
      assign live_step[counter] = up ^ down;
      assign live_down[counter] = down && !up;
      always @(posedge clk or posedge rst)
        if (rst)
          live[counter] <= 8'd0;
        else
          live[counter] <= live[counter] + {{7{live_down[counter]}}, live_step[counter]};
    end
  endgenerate

  always @(posedge clk or posedge rst)
    if (rst) begin
      running             <= 1'b0;
      tick_high           <= 8'd0;
      tick_msb            <= 1'b0;
      now                 <= 24'd0;
      fresh_count         <= 12'd0;
      list_count          <= 12'd0;
      list_head           <= 11'd0;
      list_tail           <= 11'd0;
      list_one            <= 1'b0;
      list_many           <= 1'b0;
      prefetch_valid      <= 1'b0;
      prefetch_record     <= 11'd0;
      prefetch_generation <= 21'd0;
      spare_valid         <= 1'b0;
      spare_record        <= 11'd0;
      spare_generation    <= 21'd0;
      incoming_valid      <= 1'b0;
      incoming_flush      <= 1'b0;
      incoming_tag        <= 32'd0;
      incoming_dest       <= 4'd0;
      incoming_flow       <= 20'd0;
      request_valid       <= 1'b0;
      request_flush       <= 1'b0;
      request_tag         <= 32'd0;
      request_dest        <= 4'd0;
      request_flow        <= 20'd0;
      request_blocked     <= 1'b0;
      pop_ready           <= 1'b0;
      pop_next            <= 37'd0;
      lock_release_valid  <= 1'b0;
      lock_release_flow   <= 20'd0;
      lock_credits        <= 3'd4;
      lock_room           <= 1'b0;
      sweep_record        <= 11'd0;
      sweep_following     <= 11'd1;
      sweep_blocked       <= 1'b0;
      sweep_phase         <= 3'd0;
      sweep_owed          <= 4'd0;
      sweep_due           <= 1'b0;
      in_flight           <= 3'd0;
      fetch_stage         <= 3'd0;
      s1_kind             <= KIND_NONE;
      s1_record           <= 11'd0;
      s1_generation       <= 21'd0;
      s1_dest             <= 4'd0;
      s1_flow             <= 20'd0;
      s1_atomic           <= 1'b0;
      s1_more             <= 1'b0;
      s2_kind             <= KIND_NONE;
      s3_kind             <= KIND_NONE;
      s4_kind             <= KIND_NONE;
      s2_record           <= 11'd0;
      s3_record           <= 11'd0;
      s4_record           <= 11'd0;
      s2_generation       <= 21'd0;
      s3_generation       <= 21'd0;
      s4_generation       <= 21'd0;
      s2_dest             <= 4'd0;
      s3_dest             <= 4'd0;
      s4_dest             <= 4'd0;
      s2_flow             <= 20'd0;
      s3_flow             <= 20'd0;
      s4_flow             <= 20'd0;
      s2_atomic           <= 1'b0;
      s3_atomic           <= 1'b0;
      s4_atomic           <= 1'b0;
      s2_blocked          <= 1'b0;
      s3_blocked          <= 1'b0;
      s2_more             <= 1'b0;
      s3_more             <= 1'b0;
      s4_match            <= 1'b0;
      s3_a                <= 27'd0;
      s3_b                <= 44'd0;
      stat_increment      <= 5'd0;
    end else begin
      running <= 1'b1;

      // Extend the tick to 24 bits in a register, with the carry of the
      // cycle in which the tick wraps. Joining tick_high to now_tick directly
      // gave a time 2^16 ticks early in that cycle, and a pop stamped then was
      // retired at its first watchdog visit.
      tick_msb <= now_tick[15];
      if (tick_wrap)
        tick_high <= tick_high + 1'b1;
      now <= {tick_wrap ? tick_high + 1'b1 : tick_high, now_tick};

      // move the incoming request up and take the next flushed tag or release
      if (incoming_free) begin
        incoming_valid <= incoming_load;
        incoming_flush <= incoming_new_flush;
        incoming_tag   <= incoming_new_tag;
        incoming_dest  <= release_data[`REL_DEST];
        incoming_flow  <= release_data[`REL_FLOW];
      end
      if (request_free) begin
        request_valid <= incoming_valid;
        request_flush <= incoming_flush;
        request_tag   <= incoming_tag;
        request_dest  <= incoming_dest;
        request_flow  <= incoming_flow;
      end
      request_blocked <= request_free ? incoming_next_blocked : request_next_blocked;
      sweep_blocked   <= sweep_next_blocked;

      // take the next pop
      if (pop_free) begin
        pop_ready <= pop_empty != 4'hF;
        pop_next  <= pop_head[37*pop_slice +: 37];
      end

      // Keep one entry more than the command in flight needs, because the
      // count seen here is a cycle old.
      lock_room <= lock_count <= 5'd10;

      // send lock releases against credits from the lock table
      lock_release_valid <= lock_load;
      if (lock_load)
        lock_release_flow <= lock_head;
      lock_credits <= lock_credits + {{2{lock_load && !lock_release_credit}}, lock_load != lock_release_credit};

      // move the spare up at a grant
      if (grant_take) begin
        prefetch_valid      <= spare_valid;
        prefetch_record     <= spare_record;
        prefetch_generation <= spare_generation;
        spare_valid         <= 1'b0;
      end

      // owe a forced visit every SWEEP_SPACING cycles
      if (running)
        sweep_phase <= sweep_phase + 1'b1;
      if (sweep_phase == SWEEP_LAST && !(issue_kind == KIND_SWEEP && sweep_due)) begin
        if (sweep_owed != 4'hF)
          sweep_owed <= sweep_owed + 1'b1;
        sweep_due <= 1'b1;
      end else if (sweep_phase != SWEEP_LAST && issue_kind == KIND_SWEEP && sweep_due) begin
        sweep_owed <= sweep_owed - 1'b1;
        sweep_due  <= sweep_owed != 4'd1;
      end

      in_flight   <= {in_flight[1:0], issue_kind != KIND_NONE && issue_kind != KIND_FLUSH_POP};
      fetch_stage <= {fetch_stage[1:0], issue_kind == KIND_FETCH};

      // issue
      case (issue_kind)
        KIND_FETCH:
          if (issue_from_fresh)
            fresh_count <= fresh_count + 1'b1;
        KIND_SWEEP: begin
          sweep_record    <= sweep_following;
          sweep_following <= sweep_following + 1'b1;
        end
        default: ;
      endcase

      s1_kind       <= issue_kind;
      s1_record     <= issue_record;
      s1_generation <= issue_generation;
      s1_dest       <= issue_dest;
      s1_flow       <= issue_flow;
      s1_atomic     <= issue_atomic;
      s1_more       <= issue_more;

      s2_kind       <= s1_kind;
      s2_record     <= s1_record;
      s2_generation <= s1_generation;
      s2_dest       <= s1_dest;
      s2_flow       <= s1_flow;
      s2_atomic     <= s1_atomic;
      s2_blocked    <= blocked(s1_record);
      s2_more       <= s1_more;

      s3_kind       <= s2_kind;
      s3_record     <= s2_record;
      s3_generation <= s2_generation;
      s3_dest       <= s2_dest;
      s3_flow       <= s2_flow;
      s3_atomic     <= s2_atomic;
      s3_blocked    <= s2_blocked;
      s3_more       <= s2_more;
      s3_a          <= read_a;
      s3_b          <= read_b;

      // Finish a fetch into the first free register. The spare is always
      // empty here, because a fetch is issued only while it is.
      if (s3_kind == KIND_FETCH) begin
        if (grant_take || !prefetch_valid) begin
          prefetch_valid      <= 1'b1;
          prefetch_record     <= s3_record;
          prefetch_generation <= s3_next_generation;
        end else begin
          spare_valid         <= 1'b1;
          spare_record        <= s3_record;
          spare_generation    <= s3_next_generation;
        end
        if (s3_more)
          list_head <= s3_b[10:0];
      end

      s4_kind   <= s3_kind;
      s4_record <= s3_record;
      s4_match  <= s3_match;
      s4_generation <= s3_kind == KIND_FETCH ? s3_next_generation : s3_stored_generation;
      if (s3_kind == KIND_POP || s3_kind == KIND_FLUSH_POP) begin
        s4_dest       <= s3_dest;
        s4_flow       <= s3_flow;
        s4_atomic     <= s3_atomic;
      end else begin
        s4_dest       <= s3_stored_dest;
        s4_flow       <= s3_stored_flow;
        s4_atomic     <= s3_stored_atomic;
      end

      // free list
      list_count <= list_count_next;
      list_one   <= (list_one && !list_shrinks && !list_grows) || (list_two && list_shrinks) ||
                    (list_empty && list_grows);
      list_many  <= (list_many && !(list_two && list_shrinks)) || (list_one && list_grows);
      if (s4_retire) begin
        list_tail <= s4_record;
        if (!list_left)
          list_head <= s4_record;
      end

      // counters
      stat_increment <= {s4_retire && s4_kind == KIND_FLUSH,
                         s4_kind == KIND_FLUSH_POP,
                         s4_retire && s4_kind == KIND_SWEEP,
                         !s4_match && (s4_kind == KIND_RELEASE || s4_kind == KIND_FLUSH),
                         s4_retire && s4_kind == KIND_RELEASE};
    end

`ifndef SYNTHESIS
  // a command in flight on the same record in stages 1 to 3
  function hazard;
    input [10:0] record;
    input [2:0]  busy_stage;
    input [32:0] stage_record;
    integer stage;
    begin
      hazard = 1'b0;
      for (stage = 0; stage < 3; stage = stage + 1)
        if (busy_stage[stage] && stage_record[11*stage +: 11] == record)
          hazard = 1'b1;
    end
  endfunction

  // Check the registered hazards against the stages that they stand for.
  wire [32:0] flight_record = {s3_record, s2_record, s1_record};
  always @(posedge clk)
    if (checking && running) begin
      if (request_valid && request_blocked != hazard(request_record, in_flight, flight_record)) begin
        $display("ERROR: %t dispatch_records: request hazard of record %0d registered as %b", $time,
                 request_record, request_blocked);
        $stop;
      end
      if (sweep_blocked != hazard(sweep_record, in_flight, flight_record)) begin
        $display("ERROR: %t dispatch_records: sweep hazard of record %0d registered as %b", $time,
                 sweep_record, sweep_blocked);
        $stop;
      end
    end

  // check the lock release credits
  always @(posedge clk)
    if (checking && lock_credits > 3'd4) begin
      $display("ERROR: %t dispatch_records: %0d lock release credits", $time, lock_credits);
      $stop;
    end

  // Check the visit spacing that the watchdog window relies on.
  integer last_visit [0:`RECORDS-1];
  integer cycle;
  always @(posedge clk or posedge rst)
    if (rst) begin
      cycle <= 0;
      for (index = 0; index < `RECORDS; index = index + 1)
        last_visit[index] <= 0;
    end else begin
      cycle <= cycle + 1;
      if (reset_seen && issue_kind == KIND_SWEEP) begin
        if (cycle - last_visit[sweep_record] > SWEEP_SPACING * `RECORDS + SWEEP_SLACK) begin
          $display("ERROR: %t dispatch_records: record %0d visited %0d cycles after its last visit", $time,
                   sweep_record, cycle - last_visit[sweep_record]);
          $stop;
        end
        last_visit[sweep_record] <= cycle;
      end
    end
`endif

`ifndef SYNTHESIS
  // Carry a read that met a write of its record to stage 3. A match takes
  // word A of a record that is not in flight, and word B only when A shows it
  // live, because a retirement writes the list link into B of a free record.
  // A fetch takes its generation and, with more records on the list, its link.
  reg [1:0] collision_2;
  reg [1:0] collision_3;
  always @(posedge clk) begin
    collision_2 <= {(s4_pop && s4_record == s1_record) || (!s4_pop && s4_retire && list_left && list_tail == s1_record),
                    (s4_retire || s4_pop || s4_fetch) && s4_record == s1_record};
    collision_3 <= collision_2;
  end

  wire matching_3 = (s3_kind == KIND_RELEASE || s3_kind == KIND_FLUSH || s3_kind == KIND_SWEEP) && !s3_blocked;

  read_collision_check #(.MEMORY("record A")) record_a_check (
    .clk(clk), .rst(rst), .collision(collision_3[0]), .used(matching_3 || s3_kind == KIND_FETCH));
  read_collision_check #(.MEMORY("record B")) record_b_check (
    .clk(clk), .rst(rst), .collision(collision_3[1]), .used((matching_3 && s3_live) || (s3_kind == KIND_FETCH && s3_more)));
`endif

endmodule
