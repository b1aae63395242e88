// Lock table

module lock_table (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   seal_valid,
  output reg  [3:0]   seal_ready,
  input  wire [79:0]  seal_flow,
  input  wire [43:0]  seal_slot,

  input  wire         release_valid,
  output reg          release_ready,
  input  wire [19:0]  release_flow,

  output reg  [3:0]   done_valid,
  input  wire [3:0]   done_ready,
  output reg  [43:0]  done_slot,
  output reg  [3:0]   done_drop,

  output reg  [1:0]   stat_increment
);

  // An entry is {valid, flow[19:0], parked, head[12:0], tail[12:0]} and a
  // vector is {slice, slot}. Each way of a set takes six 9-bit bytes of the
  // set word, so that a commit writes its own way alone.
  function [8:0] set_of;
    input [19:0] flow;
    set_of = flow[8:0] ^ flow[17:9] ^ {7'd0, flow[19:18]};
  endfunction

  // Interleave the slices by the top slot bits, which never exceed 4 below
  // 1,280 slots, so that the 5,120 links fill addresses 0 to 5119 without an adder.
  function [12:0] link_address;
    input [12:0] vector;
    link_address = {vector[10:8], vector[12:11], vector[7:0]};
  endfunction

  reg [107:0] entry [0:511];

  // A link read in the cycle of its write is undefined, and the history always replaces it.
  (* no_rw_check *)
  reg [12:0]  parked_next [0:5119];

  // clear the sets after reset
  reg        clearing;
  reg [8:0]  clear_set;

  // stage registers
  reg        s1_valid, s2_valid, s3_valid, s4_valid;
  reg        s1_release, s2_release, s3_release, s4_release;
  reg [19:0] s1_flow, s2_flow, s3_flow, s4_flow;
  reg [12:0] s1_vector, s2_vector, s3_vector, s4_vector;
  reg [8:0]  s1_set, s2_set, s3_set, s4_set;

  // history H1 to H4 of the last four commits, H1 the youngest
  reg        history_request    [1:4];
  reg [19:0] history_flow       [1:4];
  reg        history_held       [1:4];
  reg        history_parked     [1:4];
  reg [12:0] history_head       [1:4];
  reg [12:0] history_tail       [1:4];
  reg        history_way        [1:4];
  reg        history_entry_we   [1:4];
  reg [8:0]  history_set        [1:4];
  reg        history_entry_valid [1:4];
  reg        history_next_we    [1:4];
  reg [12:0] history_next_vector [1:4];
  reg [12:0] history_next_data  [1:4];

  // Each interface is registered at both ends. A source sees its ready a cycle
  // late, so a ready or a done is never shown in two cycles in a row, and both
  // ends count a transfer from their captured valid and ready.

  // capture the requests
  reg  [3:0]  seal_offered;
  reg  [3:0]  seal_valid_in;
  reg  [79:0] seal_flow_in;
  reg  [43:0] seal_slot_in;
  reg         release_offered;
  reg         release_valid_in;
  reg  [19:0] release_flow_in;

  wire [3:0]  seal_take    = seal_valid_in & seal_offered;
  wire        release_take = release_valid_in && release_offered;

  // hold one request per source until it enters stage 0
  reg  [3:0]  seal_held;
  reg  [79:0] seal_held_flow;
  reg  [43:0] seal_held_slot;
  reg         release_held;
  reg  [19:0] release_held_flow;

  // done queues, one per slice
  wire [3:0]  done_empty;
  wire [19:0] done_count;
  wire [47:0] done_head;
  reg  [3:0]  done_push;
  reg  [11:0] done_push_data;

  // done output registers
  reg  [3:0]  done_full;
  reg  [3:0]  done_shown;
  reg  [3:0]  done_taken;
  wire [3:0]  done_accepted = done_shown & done_taken;
  wire [3:0]  done_load     = (~done_full | done_accepted) & ~done_empty;
  wire [3:0]  done_kept     = (done_full & ~done_accepted) | done_load;

  wire done_room = done_count[4:0] <= 5'd11 && done_count[9:5] <= 5'd11 &&
                   done_count[14:10] <= 5'd11 && done_count[19:15] <= 5'd11;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : done_queue
      dispatch_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) decisions (
        .clk       (clk),
        .rst       (rst),
        .push      (done_push[slice]),
        .push_data (done_push_data),
        .pop       (done_load[slice]),
        .empty     (done_empty[slice]),
        .head      (done_head[12*slice +: 12]),
        .count     (done_count[5*slice +: 5])
      );
    end
  endgenerate

  // stage 0: a release unless one of its flow is in flight, else a seal in turn
  wire release_waits = (s1_valid && s1_release && s1_flow == release_held_flow) ||
                       (s2_valid && s2_release && s2_flow == release_held_flow) ||
                       (s3_valid && s3_release && s3_flow == release_held_flow) ||
                       (s4_valid && s4_release && s4_flow == release_held_flow);

  reg  [1:0]  seal_turn;
  reg  [3:0]  seal_pick;
  reg         release_pick;
  reg         enter_valid;
  reg         enter_release;
  reg  [19:0] enter_flow;
  reg  [12:0] enter_vector;
  reg  [1:0]  candidate;
  integer     turn;

  always @* begin
    seal_pick     = 4'd0;
    release_pick  = 1'b0;
    enter_valid   = 1'b0;
    enter_release = 1'b0;
    enter_flow    = release_held_flow;
    enter_vector  = 13'd0;
    candidate     = 2'd0;
    turn          = 0;
    if (!clearing && done_room) begin
      if (release_held && !release_waits) begin
        release_pick  = 1'b1;
        enter_valid   = 1'b1;
        enter_release = 1'b1;
      end else
        for (turn = 3; turn >= 0; turn = turn - 1) begin
          candidate = seal_turn + turn[1:0];
          if (seal_held[candidate]) begin
            enter_valid  = 1'b1;
            enter_flow   = seal_held_flow[20*candidate +: 20];
            enter_vector = {candidate, seal_held_slot[11*candidate +: 11]};
            seal_pick    = 4'd1 << candidate;
          end
        end
    end
  end

  // capture, hold and offer
  integer source;
  always @(posedge clk or posedge rst)
    if (rst) begin
      seal_offered      <= 4'd0;
      seal_valid_in     <= 4'd0;
      seal_flow_in      <= 80'd0;
      seal_slot_in      <= 44'd0;
      release_offered   <= 1'b0;
      release_valid_in  <= 1'b0;
      release_flow_in   <= 20'd0;
      seal_ready        <= 4'd0;
      release_ready     <= 1'b0;
      seal_held         <= 4'd0;
      seal_held_flow    <= 80'd0;
      seal_held_slot    <= 44'd0;
      release_held      <= 1'b0;
      release_held_flow <= 20'd0;
      done_valid        <= 4'd0;
      done_slot         <= 44'd0;
      done_drop         <= 4'd0;
      done_full         <= 4'd0;
      done_shown        <= 4'd0;
      done_taken        <= 4'd0;
    end else begin
      seal_offered     <= seal_ready;
      seal_valid_in    <= seal_valid;
      seal_flow_in     <= seal_flow;
      seal_slot_in     <= seal_slot;
      release_offered  <= release_ready;
      release_valid_in <= release_valid;
      release_flow_in  <= release_flow;

      // offer again only after a free cycle with the hold empty
      seal_ready    <= ~seal_ready & ~seal_take & ~(seal_held & ~seal_pick);
      release_ready <= !release_ready && !release_take && !(release_held && !release_pick);

      seal_held    <= seal_take | (seal_held & ~seal_pick);
      release_held <= release_take || (release_held && !release_pick);
      for (source = 0; source < 4; source = source + 1)
        if (seal_take[source]) begin
          seal_held_flow[20*source +: 20] <= seal_flow_in[20*source +: 20];
          seal_held_slot[11*source +: 11] <= seal_slot_in[11*source +: 11];
        end
      if (release_take)
        release_held_flow <= release_flow_in;

      // show each done for one cycle, then learn whether it was taken
      done_shown <= done_valid;
      done_taken <= done_ready;
      done_full  <= done_kept;
      done_valid <= done_kept & ~done_valid;
      for (source = 0; source < 4; source = source + 1)
        if (done_load[source])
          {done_drop[source], done_slot[11*source +: 11]} <= done_head[12*source +: 12];
    end

  // read the set at stage 0
  /* verilator lint_off UNUSEDSIGNAL */
  reg [107:0] set_read;
  /* verilator lint_on UNUSEDSIGNAL */
  always @(posedge clk)
    set_read <= entry[set_of(enter_flow)];

  // compare the flow with the ways at stage 2
  reg  [27:0] s2_way0;
  reg  [27:0] s2_way1;
  reg  [9:0]  s2_match0;
  reg  [9:0]  s2_match1;
  wire        s2_hit0  = s2_way0[27] && &s2_match0;
  wire        s2_hit1  = s2_way1[27] && &s2_match1;
  wire [26:0] s2_entry = s2_hit1 ? s2_way1[26:0] : s2_way0[26:0];

  // read the link of the head at stage 2
  reg [12:0] link_read;
  always @(posedge clk)
    link_read <= parked_next[link_address(s2_entry[25:13])];

  reg        s3_held, s4_held_read;
  reg        s3_way, s4_way_read;
  reg [26:0] s3_entry, s4_entry_read;
  reg [1:0]  s3_valid_bits, s4_valid_bits;
  reg [12:0] s4_link;

  // History matches of the request in stage 4, found a cycle early: H1 is then
  // the request ahead, H2 to H4 are H1 to H3 of the cycle before.
  reg [4:1] s4_flow_match;
  reg [4:1] s4_set_match;
  integer   h;

  // Find the link of every head that stage 4 may use, side by side with the
  // choice of the head, to keep the comparisons off the commit path.
  reg [12:0] after_read;
  reg [12:0] after_history [1:4];
  integer    k;
  integer    w;
  always @* begin
    after_read = s4_link;
    for (w = 4; w >= 1; w = w - 1)
      if (history_next_we[w] && history_next_vector[w] == s4_entry_read[25:13])
        after_read = history_next_data[w];
    for (k = 1; k <= 4; k = k + 1) begin
      after_history[k] = s4_link;
      for (w = 4; w >= 1; w = w - 1)
        if (history_next_we[w] && history_next_vector[w] == history_head[k])
          after_history[k] = history_next_data[w];
    end
  end

  // stage 4: the youngest history entry of the flow, else the stage 1 read
  reg        cur_held;
  reg        cur_parked;
  reg [12:0] cur_head;
  reg [12:0] cur_tail;
  reg        cur_way;
  reg [1:0]  cur_valid_bits;
  reg [12:0] cur_after;
  reg        cur_last;
  integer    j;

  always @* begin
    cur_held   = s4_held_read;
    cur_parked = s4_entry_read[26];
    cur_head   = s4_entry_read[25:13];
    cur_tail   = s4_entry_read[12:0];
    cur_way    = s4_way_read;
    for (j = 4; j >= 1; j = j - 1)
      if (s4_flow_match[j]) begin
        cur_held   = history_held[j];
        cur_parked = history_parked[j];
        cur_head   = history_head[j];
        cur_tail   = history_tail[j];
        cur_way    = history_way[j];
      end

    // free ways from the read, replaced by the youngest write of each way
    cur_valid_bits = s4_valid_bits;
    for (j = 4; j >= 1; j = j - 1)
      if (s4_set_match[j])
        cur_valid_bits[history_way[j]] = history_entry_valid[j];

    // the head's link from the youngest commit that wrote it
    cur_after = after_read;
    cur_last  = s4_entry_read[25:13] == s4_entry_read[12:0];
    for (j = 4; j >= 1; j = j - 1)
      if (s4_flow_match[j]) begin
        cur_after = after_history[j];
        cur_last  = history_head[j] == history_tail[j];
      end
  end

  // decide and write at stage 4
  reg        commit_held;
  reg        commit_parked;
  reg [12:0] commit_head;
  reg [12:0] commit_tail;
  reg        commit_way;
  reg        entry_write;
  reg        entry_valid;
  reg        next_write;
  reg        done_send;
  reg [12:0] done_vector;
  reg        done_dropped;
  reg        table_full;
  reg        release_unheld;

  always @* begin
    commit_held    = cur_held;
    commit_parked  = cur_parked;
    commit_head    = cur_head;
    commit_tail    = cur_tail;
    commit_way     = cur_way;
    entry_write    = 1'b0;
    entry_valid    = 1'b1;
    next_write     = 1'b0;
    done_send      = 1'b0;
    done_vector    = s4_vector;
    done_dropped   = 1'b0;
    table_full     = 1'b0;
    release_unheld = 1'b0;

    if (s4_valid && !s4_release) begin
      if (!cur_held) begin
        // take the lock in a free way, or drop the vector
        done_send = 1'b1;
        if (cur_valid_bits == 2'b11) begin
          done_dropped = 1'b1;
          table_full   = 1'b1;
        end else begin
          commit_held   = 1'b1;
          commit_parked = 1'b0;
          commit_way    = cur_valid_bits[0];
          entry_write   = 1'b1;
        end
      end else begin
        // park behind the tail
        entry_write   = 1'b1;
        commit_parked = 1'b1;
        commit_tail   = s4_vector;
        if (cur_parked)
          next_write = 1'b1;
        else
          commit_head = s4_vector;
      end
    end else if (s4_valid) begin
      if (!cur_held)
        release_unheld = 1'b1;
      else begin
        entry_write = 1'b1;
        if (!cur_parked) begin
          commit_held = 1'b0;
          entry_valid = 1'b0;
        end else begin
          // hand the lock to the oldest parked vector
          done_send   = 1'b1;
          done_vector = cur_head;
          if (cur_last)
            commit_parked = 1'b0;
          else
            commit_head = cur_after;
        end
      end
    end

    done_push      = done_send ? 4'd1 << done_vector[12:11] : 4'd0;
    done_push_data = {done_dropped, done_vector[10:0]};
  end

  wire [47:0] commit_entry = {entry_valid, s4_flow, commit_parked, commit_head, commit_tail};

  // write the way and the link
  always @(posedge clk) begin
    if (clearing)
      entry[clear_set] <= 108'd0;
    else if (entry_write && !commit_way)
      entry[s4_set][53:0] <= {6'd0, commit_entry};
    else if (entry_write)
      entry[s4_set][107:54] <= {6'd0, commit_entry};
    if (next_write)
      parked_next[link_address(cur_tail)] <= s4_vector;
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      clearing       <= 1'b1;
      clear_set      <= 9'd0;
      seal_turn      <= 2'd0;
      s1_valid       <= 1'b0;
      s2_valid       <= 1'b0;
      s3_valid       <= 1'b0;
      s4_valid       <= 1'b0;
      s1_release     <= 1'b0;
      s2_release     <= 1'b0;
      s3_release     <= 1'b0;
      s4_release     <= 1'b0;
      s1_flow        <= 20'd0;
      s2_flow        <= 20'd0;
      s3_flow        <= 20'd0;
      s4_flow        <= 20'd0;
      s1_vector      <= 13'd0;
      s2_vector      <= 13'd0;
      s3_vector      <= 13'd0;
      s4_vector      <= 13'd0;
      s1_set         <= 9'd0;
      s2_set         <= 9'd0;
      s3_set         <= 9'd0;
      s4_set         <= 9'd0;
      s2_way0        <= 28'd0;
      s2_way1        <= 28'd0;
      s2_match0      <= 10'd0;
      s2_match1      <= 10'd0;
      s3_held        <= 1'b0;
      s3_way         <= 1'b0;
      s3_entry       <= 27'd0;
      s3_valid_bits  <= 2'd0;
      s4_held_read   <= 1'b0;
      s4_way_read    <= 1'b0;
      s4_entry_read  <= 27'd0;
      s4_valid_bits  <= 2'd0;
      s4_link        <= 13'd0;
      s4_flow_match  <= 4'd0;
      s4_set_match   <= 4'd0;
      stat_increment <= 2'd0;
      for (h = 1; h <= 4; h = h + 1) begin
        history_request[h]     <= 1'b0;
        history_flow[h]        <= 20'd0;
        history_held[h]        <= 1'b0;
        history_parked[h]      <= 1'b0;
        history_head[h]        <= 13'd0;
        history_tail[h]        <= 13'd0;
        history_way[h]         <= 1'b0;
        history_entry_we[h]    <= 1'b0;
        history_set[h]         <= 9'd0;
        history_entry_valid[h] <= 1'b0;
        history_next_we[h]     <= 1'b0;
        history_next_vector[h] <= 13'd0;
        history_next_data[h]   <= 13'd0;
      end
    end else begin
      // clear every set once after reset
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
        if (clear_set == 9'd511)
          clearing <= 1'b0;
      end

      if (seal_pick != 4'd0)
        seal_turn <= seal_turn + 1'b1;

      // stage 1
      s1_valid   <= enter_valid;
      s1_release <= enter_release;
      s1_flow    <= enter_flow;
      s1_vector  <= enter_vector;
      s1_set     <= set_of(enter_flow);

      // stage 2
      s2_valid   <= s1_valid;
      s2_release <= s1_release;
      s2_flow    <= s1_flow;
      s2_vector  <= s1_vector;
      s2_set     <= s1_set;
      s2_way0    <= {set_read[47], set_read[26:0]};
      s2_way1    <= {set_read[101], set_read[80:54]};
      for (h = 0; h < 10; h = h + 1) begin
        s2_match0[h] <= set_read[27 + 2*h +: 2] == s1_flow[2*h +: 2];
        s2_match1[h] <= set_read[81 + 2*h +: 2] == s1_flow[2*h +: 2];
      end

      // stage 3
      s3_valid      <= s2_valid;
      s3_release    <= s2_release;
      s3_flow       <= s2_flow;
      s3_vector     <= s2_vector;
      s3_set        <= s2_set;
      s3_held       <= s2_hit0 || s2_hit1;
      s3_way        <= s2_hit1;
      s3_entry      <= s2_entry;
      s3_valid_bits <= {s2_way1[27], s2_way0[27]};

      // stage 4
      s4_valid      <= s3_valid;
      s4_release    <= s3_release;
      s4_flow       <= s3_flow;
      s4_vector     <= s3_vector;
      s4_set        <= s3_set;
      s4_held_read  <= s3_held;
      s4_way_read   <= s3_way;
      s4_entry_read <= s3_entry;
      s4_valid_bits <= s3_valid_bits;
      s4_link       <= link_read;

      s4_flow_match[1] <= s4_valid && s4_flow == s3_flow;
      s4_set_match[1]  <= s4_valid && entry_write && s4_set == s3_set;
      for (h = 2; h <= 4; h = h + 1) begin
        s4_flow_match[h] <= history_request[h - 1] && history_flow[h - 1] == s3_flow;
        s4_set_match[h]  <= history_entry_we[h - 1] && history_set[h - 1] == s3_set;
      end

      // history of this commit
      history_request[1]     <= s4_valid;
      history_flow[1]        <= s4_flow;
      history_held[1]        <= commit_held;
      history_parked[1]      <= commit_parked;
      history_head[1]        <= commit_head;
      history_tail[1]        <= commit_tail;
      history_way[1]         <= commit_way;
      history_entry_we[1]    <= entry_write;
      history_set[1]         <= s4_set;
      history_entry_valid[1] <= entry_valid;
      history_next_we[1]     <= next_write;
      history_next_vector[1] <= cur_tail;
      history_next_data[1]   <= s4_vector;
      for (h = 2; h <= 4; h = h + 1) begin
        history_request[h]     <= history_request[h - 1];
        history_flow[h]        <= history_flow[h - 1];
        history_held[h]        <= history_held[h - 1];
        history_parked[h]      <= history_parked[h - 1];
        history_head[h]        <= history_head[h - 1];
        history_tail[h]        <= history_tail[h - 1];
        history_way[h]         <= history_way[h - 1];
        history_entry_we[h]    <= history_entry_we[h - 1];
        history_set[h]         <= history_set[h - 1];
        history_entry_valid[h] <= history_entry_valid[h - 1];
        history_next_we[h]     <= history_next_we[h - 1];
        history_next_vector[h] <= history_next_vector[h - 1];
        history_next_data[h]   <= history_next_data[h - 1];
      end

      stat_increment <= {release_unheld, table_full};
    end

endmodule
