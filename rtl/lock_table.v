// Lock table

module lock_table (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   seal_valid,
  input  wire [79:0]  seal_flow,
  input  wire [43:0]  seal_slot,
  output reg  [3:0]   seal_credit,

  input  wire         release_valid,
  input  wire [19:0]  release_flow,
  output reg          release_credit,

  output reg  [3:0]   done_valid,
  output reg  [43:0]  done_slot,
  output reg  [3:0]   done_drop,
  output reg  [3:0]   done_handover,
  input  wire [3:0]   done_credit,

  output reg  [1:0]   stat_increment
);

  // A way word is {tag[10:0], state[4:0], head[9:0], tail[9:0]}. The tag is
  // flow[19:9], and head and tail keep {slice, slot[7:0]}. State 0 to 24 is a
  // parked list whose head slot bits 10 to 8 are state / 5 and tail slot bits
  // state mod 5, 30 a lock with nothing parked and 31 a free way.
  localparam [4:0] STATE_HELD = 5'd30;
  localparam [4:0] STATE_FREE = 5'd31;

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

  function [4:0] state_code;
    input       held;
    input       parked;
    input [2:0] head_high;
    input [2:0] tail_high;
    if (!held)
      state_code = STATE_FREE;
    else if (!parked)
      state_code = STATE_HELD;
    else
      state_code = {head_high, 2'b00} + {2'b00, head_high} + {2'b00, tail_high};
  endfunction

  function [2:0] head_high_of;
    input [4:0] state;
    head_high_of = state >= 5'd20 ? 3'd4 : state >= 5'd15 ? 3'd3 : state >= 5'd10 ? 3'd2 :
                   state >= 5'd5 ? 3'd1 : 3'd0;
  endfunction

  // state mod 5, taken modulo 8 from the low bits because it is below 5
  function [2:0] tail_high_of;
    input [4:0] state;
    reg   [2:0] high;
    begin
      high         = head_high_of(state);
      tail_high_of = state[2:0] - high - {high[0], 2'b00};
    end
  endfunction

  function [12:0] vector_of;
    input [9:0] low;
    input [2:0] high;
    vector_of = {low[9:8], high, low[7:0]};
  endfunction

  // capture every input
  reg [3:0]  seal_valid_in;
  reg [79:0] seal_flow_in;
  reg [43:0] seal_slot_in;
  reg        release_valid_in;
  reg [19:0] release_flow_in;
  reg [3:0]  done_credit_in;

  always @(posedge clk or posedge rst)
    if (rst) begin
      seal_valid_in    <= 4'd0;
      seal_flow_in     <= 80'd0;
      seal_slot_in     <= 44'd0;
      release_valid_in <= 1'b0;
      release_flow_in  <= 20'd0;
      done_credit_in   <= 4'd0;
    end else begin
      seal_valid_in    <= seal_valid;
      seal_flow_in     <= seal_flow;
      seal_slot_in     <= seal_slot;
      release_valid_in <= release_valid;
      release_flow_in  <= release_flow;
      done_credit_in   <= done_credit;
    end

  // stage registers
  reg        clearing;
  reg [8:0]  clear_set;
  reg  [3:0] done_room;
  reg        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  reg        s1_release, s2_release, s3_release, s4_release, s5_release;
  reg [19:0] s1_flow, s2_flow, s3_flow, s4_flow, s5_flow;
  reg [12:0] s1_vector, s2_vector, s3_vector, s4_vector, s5_vector;
  reg [8:0]  s1_set, s2_set, s3_set, s4_set, s5_set;

  // Decisions D1 to D6, D1 the youngest. D1 is also stage 6, whose writes
  // reach the memories in the cycle after its decision.
  reg        history_valid       [1:6];
  reg [19:0] history_flow        [1:6];
  reg [8:0]  history_set         [1:6];
  reg        history_held        [1:6];
  reg        history_parked      [1:6];
  reg [12:0] history_head        [1:6];
  reg [12:0] history_tail        [1:6];
  reg        history_way         [1:6];
  reg        history_linked      [1:6];
  reg [12:0] history_link        [1:6];
  reg        history_entry_we    [1:6];
  reg        history_next_we     [1:6];
  reg [12:0] history_next_address;
  reg [12:0] history_next_data;

  // buffer the requests of each source
  wire [3:0]   seal_head_valid;
  wire [159:0] seal_head;
  wire [3:0]   seal_leave;
  reg  [3:0]   seal_take;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : seal_input
      lock_buffer #(.WIDTH(40), .DIRECT(1)) requests (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (seal_valid_in[slice]),
        .in_data     ({set_of(seal_flow_in[20*slice +: 20]), seal_flow_in[20*slice +: 20],
                       seal_slot_in[11*slice +: 11]}),
        .offer_valid (seal_head_valid[slice]),
        .offer_data  (seal_head[40*slice +: 40]),
        .take        (seal_take[slice]),
        .leave       (seal_leave[slice]),
        .load        (),
        .load_data   ()
      );
    end
  endgenerate

  wire        release_head_valid;
  wire [28:0] release_head;
  wire        release_leave;
  wire        release_load;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0] release_load_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         release_take;

  // Releases always pass the head register, where their stall is prepared.
  lock_buffer #(.WIDTH(29), .DIRECT(0)) releases (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (release_valid_in),
    .in_data     ({set_of(release_flow_in), release_flow_in}),
    .offer_valid (release_head_valid),
    .offer_data  (release_head),
    .take        (release_take),
    .leave       (release_leave),
    .load        (release_load),
    .load_data   (release_load_data)
  );

  // A release waits while a release of its flow is in stages 1 to 6. The
  // arbiter is the only source of releases, so once the head waits no other
  // release enters, and the stages found at its load only move on.
  reg  [6:1] release_wait;
  wire       release_go = release_head_valid && release_wait == 6'd0 && !clearing && &done_room;

  // stage 0: a release first, else the seals in turn
  // The grant is one-hot and the request data is an AND-OR of the offers, to
  // keep the path to the block RAM address short.
  reg  [1:0]  seal_turn;
  reg  [3:0]  seal_grant;
  reg  [1:0]  picked;
  reg         seal_go;
  reg         enter_valid;
  reg         enter_release;
  reg  [19:0] enter_flow;
  reg  [12:0] enter_vector;
  reg  [8:0]  enter_set;
  reg  [39:0] seal_chosen;
  wire [3:0]  seal_admitted = seal_head_valid & done_room;
  integer     slice_index;
  integer     ahead;

  always @* begin
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
      seal_grant[slice_index] = seal_admitted[slice_index];
      for (ahead = 1; ahead < 4; ahead = ahead + 1)
        if (((slice_index[1:0] - seal_turn) & 2'd3) >= ahead[1:0] && seal_admitted[(slice_index - ahead) & 3])
          seal_grant[slice_index] = 1'b0;
    end
    seal_go = seal_grant != 4'd0 && !release_go && !clearing;
    picked  = {seal_grant[3] || seal_grant[2], seal_grant[3] || seal_grant[1]};

    seal_chosen = 40'd0;
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1)
      if (seal_grant[slice_index])
        seal_chosen = seal_chosen | seal_head[40*slice_index +: 40];

    release_take  = release_go;
    seal_take     = seal_go ? seal_grant : 4'd0;
    enter_valid   = release_go || seal_go;
    enter_release = release_go;
    enter_flow    = release_go ? release_head[19:0] : seal_chosen[30:11];
    enter_set     = release_go ? release_head[28:20] : seal_chosen[39:31];
    enter_vector  = {picked, seal_chosen[10:0]};
  end

  // way blocks and parked links, read at stages 0 and 3
  // Every read that may meet a write of its own address is replaced by
  // forwarding, so the memories need no collision bypass.
  (* no_rw_check *)
  reg [35:0] way0 [0:511];
  (* no_rw_check *)
  reg [35:0] way1 [0:511];
  (* no_rw_check *)
  reg [12:0] parked_next [0:5119];

  reg [35:0] way0_read;
  reg [35:0] way1_read;
  reg [12:0] link_read;
  reg [12:0] link_read_address;

  always @(posedge clk) begin
    way0_read <= way0[enter_set];
    way1_read <= way1[enter_set];
  end

  always @(posedge clk)
    link_read <= parked_next[link_read_address];


  // stage 6: write D1, free both ways of each set after reset
  wire [35:0] write_word = {history_flow[1][19:9],
                            state_code(history_held[1], history_parked[1], history_head[1][10:8],
                                       history_tail[1][10:8]),
                            history_head[1][12:11], history_head[1][7:0],
                            history_tail[1][12:11], history_tail[1][7:0]};
  wire [35:0] free_word  = {11'd0, STATE_FREE, 20'd0};

  always @(posedge clk) begin
    if (clearing) begin
      way0[clear_set] <= free_word;
      way1[clear_set] <= free_word;
    end else if (history_entry_we[1] && !history_way[1])
      way0[history_set[1]] <= write_word;
    else if (history_entry_we[1])
      way1[history_set[1]] <= write_word;
    if (history_next_we[1])
      parked_next[link_address(history_next_address)] <= history_next_data;
  end

  // stage 1: tags compared in pairs of bits
  // The block RAM output arrives late in the cycle, so only one LUT level follows it.
  reg [5:0]  s2_pairs0, s2_pairs1;
  reg [24:0] s2_way0, s2_way1;

  // stage 2: states decoded, hit per way, flow and set compared with the decisions ahead
  wire [1:0]  s2_used   = {s2_way1[24:20] != STATE_FREE, s2_way0[24:20] != STATE_FREE};
  wire [1:0]  s2_parked = {s2_way1[24:20] < 5'd25, s2_way0[24:20] < 5'd25};
  wire [1:0]  s2_hit    = {s2_used[1] && &s2_pairs1, s2_used[0] && &s2_pairs0};
  wire [12:0] s2_head0  = vector_of(s2_way0[19:10], head_high_of(s2_way0[24:20]));
  wire [12:0] s2_head1  = vector_of(s2_way1[19:10], head_high_of(s2_way1[24:20]));
  wire [12:0] s2_tail0  = vector_of(s2_way0[9:0], tail_high_of(s2_way0[24:20]));
  wire [12:0] s2_tail1  = vector_of(s2_way1[9:0], tail_high_of(s2_way1[24:20]));
  reg  [1:0] s3_hit;
  reg  [1:0] s3_used;
  reg  [1:0] s3_parked;
  reg [12:0] s3_head0, s3_head1, s3_tail0, s3_tail1;
  reg  [4:1] s3_flow_match;
  reg  [4:1] s3_set_match;

  // stage 3: the head of the flow from D3 to D6 of its decision, else the read
  reg  [1:0] s3_guard;
  reg [12:0] s3_head;
  reg        s3_hit_way;
  integer    j;

  always @* begin
    for (j = 0; j < 2; j = j + 1)
      s3_guard[j] = (s3_set_match[1] && history_entry_we[1] && history_way[1] == j[0]) ||
                    (s3_set_match[2] && history_entry_we[2] && history_way[2] == j[0]) ||
                    (s3_set_match[3] && history_entry_we[3] && history_way[3] == j[0]) ||
                    (s3_set_match[4] && history_entry_we[4] && history_way[4] == j[0]);
    s3_hit_way          = s3_hit[1] && !s3_guard[1];
    s3_head             = s3_hit_way ? s3_head1 : s3_head0;
    for (j = 4; j >= 1; j = j - 1)
      if (s3_flow_match[j])
        s3_head = history_head[j];
    link_read_address = link_address(s3_head);
  end

  reg  [1:0] s4_hit;
  reg  [1:0] s4_used;
  reg  [1:0] s4_parked;
  reg [12:0] s4_head0, s4_head1, s4_tail0, s4_tail1;
  reg  [1:0] s4_guard_before;
  reg  [5:1] s4_flow_match;
  reg  [5:1] s4_set_match;

  // stage 4: state and free ways from D2 to D6 of its decision, else the read
  reg  [1:0] s4_guard;
  reg  [1:0] s4_read_hit;
  reg        r_held;
  reg        r_parked;
  reg [12:0] r_head;
  reg [12:0] r_tail;
  reg        r_way;
  reg        r_linked;
  reg [12:0] r_link;
  reg  [1:0] r_taken_found;
  reg  [1:0] r_taken;

  always @* begin
    for (j = 0; j < 2; j = j + 1) begin
      s4_guard[j]    = s4_guard_before[j] || (s4_set_match[1] && history_entry_we[1] && history_way[1] == j[0]);
      s4_read_hit[j] = s4_hit[j] && !s4_guard[j];
    end
    r_held   = |s4_read_hit;
    r_way    = s4_read_hit[1];
    r_parked = s4_read_hit[1] ? s4_parked[1] : s4_parked[0];
    r_head   = s4_read_hit[1] ? s4_head1 : s4_head0;
    r_tail   = s4_read_hit[1] ? s4_tail1 : s4_tail0;
    r_linked = 1'b0;
    r_link   = 13'd0;
    for (j = 5; j >= 1; j = j - 1)
      if (s4_flow_match[j]) begin
        r_held   = history_held[j];
        r_parked = history_parked[j];
        r_head   = history_head[j];
        r_tail   = history_tail[j];
        r_way    = history_way[j];
        r_linked = history_linked[j];
        r_link   = history_link[j];
      end

    r_taken_found = 2'b00;
    r_taken       = 2'b00;
    for (j = 5; j >= 1; j = j - 1)
      if (s4_set_match[j] && history_entry_we[j]) begin
        r_taken_found[history_way[j]] = 1'b1;
        r_taken[history_way[j]]       = history_held[j];
      end
  end

  reg        s5_held, s5_parked, s5_way, s5_linked;
  reg [12:0] s5_head, s5_tail, s5_link, s5_next;
  reg  [1:0] s5_taken_found, s5_taken, s5_used;
  reg        s5_flow_match, s5_set_match;

  // stage 5: decide with D1 merged
  reg        cur_held, cur_parked, cur_way, cur_linked;
  reg [12:0] cur_head, cur_tail, cur_link;
  reg  [1:0] cur_taken;
  reg        new_held, new_parked, new_way, new_linked;
  reg [12:0] new_head, new_tail, new_link;
  reg        entry_write, next_write;
  reg        done_send, done_dropped, done_handed;
  reg [12:0] done_vector;
  reg        table_full, release_unheld;

  always @* begin
    cur_held   = s5_held;
    cur_parked = s5_parked;
    cur_head   = s5_head;
    cur_tail   = s5_tail;
    cur_way    = s5_way;
    cur_linked = s5_linked;
    cur_link   = s5_link;
    if (s5_flow_match) begin
      cur_held   = history_held[1];
      cur_parked = history_parked[1];
      cur_head   = history_head[1];
      cur_tail   = history_tail[1];
      cur_way    = history_way[1];
      cur_linked = history_linked[1];
      cur_link   = history_link[1];
    end
    for (j = 0; j < 2; j = j + 1)
      if (s5_set_match && history_entry_we[1] && history_way[1] == j[0])
        cur_taken[j] = history_held[1];
      else if (s5_taken_found[j])
        cur_taken[j] = s5_taken[j];
      else
        cur_taken[j] = s5_used[j];

    new_held       = cur_held;
    new_parked     = cur_parked && cur_held;
    new_head       = cur_head;
    new_tail       = cur_tail;
    new_way        = cur_way;
    new_linked     = cur_linked && cur_held && cur_parked;
    new_link       = cur_link;
    entry_write    = 1'b0;
    next_write     = 1'b0;
    done_send      = 1'b0;
    done_dropped   = 1'b0;
    done_handed    = 1'b0;
    done_vector    = s5_vector;
    table_full     = 1'b0;
    release_unheld = 1'b0;

    if (s5_valid && !s5_release) begin
      if (!cur_held) begin
        // take the lock in the lowest free way, or drop the vector
        done_send = 1'b1;
        if (cur_taken == 2'b11) begin
          done_dropped = 1'b1;
          table_full   = 1'b1;
        end else begin
          new_held    = 1'b1;
          new_parked  = 1'b0;
          new_way     = cur_taken[0];
          new_linked  = 1'b0;
          entry_write = 1'b1;
        end
      end else if (cur_parked) begin
        // park behind the tail, and learn the head's link when the head is the tail
        entry_write = 1'b1;
        next_write  = 1'b1;
        new_tail    = s5_vector;
        if (cur_head == cur_tail) begin
          new_linked = 1'b1;
          new_link   = s5_vector;
        end
      end else begin
        entry_write = 1'b1;
        new_parked  = 1'b1;
        new_head    = s5_vector;
        new_tail    = s5_vector;
        new_linked  = 1'b0;
      end
    end else if (s5_valid) begin
      if (!cur_held)
        release_unheld = 1'b1;
      else begin
        entry_write = 1'b1;
        if (!cur_parked)
          new_held = 1'b0;
        else begin
          // hand the lock to the oldest parked vector
          done_send   = 1'b1;
          done_handed = 1'b1;
          done_vector = cur_head;
          new_linked  = 1'b0;
          if (cur_head == cur_tail)
            new_parked = 1'b0;
          else
            new_head = cur_linked ? cur_link : s5_next;
        end
      end
    end
  end

  // done queues, one per slice
  wire [3:0]  done_empty;
  wire [19:0] done_count;
  wire [51:0] done_head;
  wire [3:0]  done_decided = done_send ? 4'd1 << done_vector[12:11] : 4'd0;
  wire [12:0] done_decision = {done_handed, done_dropped, done_vector[10:0]};
  reg  [11:0] done_credits;
  wire [3:0]  done_send_now;
  wire [3:0]  done_direct;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : done_queue
      // send a decision straight from stage 5 when its queue is empty, to save a cycle
      assign done_send_now[slice] = !done_empty[slice] && done_credits[3*slice +: 3] != 3'd0;
      assign done_direct[slice]   = done_decided[slice] && done_empty[slice] && done_credits[3*slice +: 3] != 3'd0;

      dispatch_fifo #(.WIDTH(13), .DEPTH_LOG2(4)) decisions (
        .clk       (clk),
        .rst       (rst),
        .push      (done_decided[slice] && !done_direct[slice]),
        .push_data (done_decision),
        .pop       (done_send_now[slice]),
        .empty     (done_empty[slice]),
        .head      (done_head[13*slice +: 13]),
        .count     (done_count[5*slice +: 5])
      );
    end
  endgenerate

  // send a decision for each credit the slice holds
  integer source;
  always @(posedge clk or posedge rst)
    if (rst) begin
      done_credits  <= {4{3'd4}};
      done_valid    <= 4'd0;
      done_handover <= 4'd0;
      done_drop     <= 4'd0;
      done_slot     <= 44'd0;
    end else begin
      done_valid <= done_send_now | done_direct;
      for (source = 0; source < 4; source = source + 1) begin
        done_credits[3*source +: 3] <= done_credits[3*source +: 3] -
                                       {2'd0, done_send_now[source] || done_direct[source]} +
                                       {2'd0, done_credit_in[source]};
        if (done_send_now[source])
          {done_handover[source], done_drop[source], done_slot[11*source +: 11]} <= done_head[13*source +: 13];
        else if (done_direct[source])
          {done_handover[source], done_drop[source], done_slot[11*source +: 11]} <= done_decision;
      end
    end

  // pipeline
  integer h;
  always @(posedge clk or posedge rst)
    if (rst) begin
      clearing        <= 1'b1;
      clear_set       <= 9'd0;
      done_room       <= 4'd0;
      seal_turn       <= 2'd0;
      seal_credit     <= 4'd0;
      release_credit  <= 1'b0;
      release_wait    <= 6'd0;
      stat_increment  <= 2'd0;
      s1_valid <= 1'b0; s2_valid <= 1'b0; s3_valid <= 1'b0; s4_valid <= 1'b0; s5_valid <= 1'b0;
      s1_release <= 1'b0; s2_release <= 1'b0; s3_release <= 1'b0; s4_release <= 1'b0; s5_release <= 1'b0;
      s1_flow <= 20'd0; s2_flow <= 20'd0; s3_flow <= 20'd0; s4_flow <= 20'd0; s5_flow <= 20'd0;
      s1_vector <= 13'd0; s2_vector <= 13'd0; s3_vector <= 13'd0; s4_vector <= 13'd0; s5_vector <= 13'd0;
      s1_set <= 9'd0; s2_set <= 9'd0; s3_set <= 9'd0; s4_set <= 9'd0; s5_set <= 9'd0;
      s2_pairs0 <= 6'd0; s2_pairs1 <= 6'd0; s2_way0 <= {STATE_FREE, 20'd0}; s2_way1 <= {STATE_FREE, 20'd0};
      s3_hit <= 2'd0; s3_used <= 2'd0; s3_parked <= 2'd0;
      s3_head0 <= 13'd0; s3_head1 <= 13'd0; s3_tail0 <= 13'd0; s3_tail1 <= 13'd0;
      s3_flow_match <= 4'd0; s3_set_match <= 4'd0;
      s4_hit <= 2'd0; s4_used <= 2'd0; s4_parked <= 2'd0;
      s4_head0 <= 13'd0; s4_head1 <= 13'd0; s4_tail0 <= 13'd0; s4_tail1 <= 13'd0;
      s4_guard_before <= 2'd0; s4_flow_match <= 5'd0; s4_set_match <= 5'd0;
      s5_held <= 1'b0; s5_parked <= 1'b0; s5_way <= 1'b0; s5_linked <= 1'b0;
      s5_head <= 13'd0; s5_tail <= 13'd0; s5_link <= 13'd0; s5_next <= 13'd0;
      s5_taken_found <= 2'd0; s5_taken <= 2'd0; s5_used <= 2'd0;
      s5_flow_match <= 1'b0; s5_set_match <= 1'b0;
      history_next_address  <= 13'd0;
      history_next_data     <= 13'd0;
      for (h = 1; h <= 6; h = h + 1) begin
        history_valid[h]    <= 1'b0;
        history_flow[h]     <= 20'd0;
        history_set[h]      <= 9'd0;
        history_held[h]     <= 1'b0;
        history_parked[h]   <= 1'b0;
        history_head[h]     <= 13'd0;
        history_tail[h]     <= 13'd0;
        history_way[h]      <= 1'b0;
        history_linked[h]   <= 1'b0;
        history_link[h]     <= 13'd0;
        history_entry_we[h] <= 1'b0;
        history_next_we[h]  <= 1'b0;
      end
    end else begin
      // free every way once after reset
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
        if (clear_set == 9'd511)
          clearing <= 1'b0;
      end

      // A seal needs seven free entries in the done queue of its slice, and a
      // release, which may hand the lock to any slice, in every queue. The
      // room is a cycle old, so the six requests in stages 0 to 5 of that
      // cycle and the request itself may all still add one.
      done_room <= {done_count[19:15] <= 5'd9, done_count[14:10] <= 5'd9, done_count[9:5] <= 5'd9,
                    done_count[4:0] <= 5'd9};

      if (seal_take != 4'd0)
        seal_turn <= picked + 1'b1;

      // return a credit for every request that leaves its buffer
      seal_credit    <= seal_leave;
      release_credit <= release_leave;

      // note the releases of the new head's flow in stages 0 to 5
      if (release_load) begin
        release_wait[1] <= release_go && release_head[19:0] == release_load_data[19:0];
        release_wait[2] <= s1_valid && s1_release && s1_flow == release_load_data[19:0];
        release_wait[3] <= s2_valid && s2_release && s2_flow == release_load_data[19:0];
        release_wait[4] <= s3_valid && s3_release && s3_flow == release_load_data[19:0];
        release_wait[5] <= s4_valid && s4_release && s4_flow == release_load_data[19:0];
        release_wait[6] <= s5_valid && s5_release && s5_flow == release_load_data[19:0];
      end else
        release_wait <= {release_wait[5:1], 1'b0};

      // stage 1
      s1_valid   <= enter_valid;
      s1_release <= enter_release;
      s1_flow    <= enter_flow;
      s1_vector  <= enter_vector;
      s1_set     <= enter_set;

      // stage 2
      s2_valid   <= s1_valid;
      s2_release <= s1_release;
      s2_flow    <= s1_flow;
      s2_vector  <= s1_vector;
      s2_set     <= s1_set;
      for (h = 0; h < 5; h = h + 1) begin
        s2_pairs0[h] <= way0_read[25 + 2*h +: 2] == s1_flow[9 + 2*h +: 2];
        s2_pairs1[h] <= way1_read[25 + 2*h +: 2] == s1_flow[9 + 2*h +: 2];
      end
      s2_pairs0[5] <= way0_read[35] == s1_flow[19];
      s2_pairs1[5] <= way1_read[35] == s1_flow[19];
      s2_way0    <= way0_read[24:0];
      s2_way1    <= way1_read[24:0];

      // stage 3, with the flows and sets of D1 to D4 it will see
      s3_valid   <= s2_valid;
      s3_release <= s2_release;
      s3_flow    <= s2_flow;
      s3_vector  <= s2_vector;
      s3_set     <= s2_set;
      s3_hit     <= s2_hit;
      s3_used    <= s2_used;
      s3_parked  <= s2_parked;
      s3_head0   <= s2_head0;
      s3_head1   <= s2_head1;
      s3_tail0   <= s2_tail0;
      s3_tail1   <= s2_tail1;
      s3_flow_match[1] <= s5_valid && s5_flow == s2_flow;
      s3_set_match[1]  <= s5_valid && s5_set == s2_set;
      for (h = 2; h <= 4; h = h + 1) begin
        s3_flow_match[h] <= history_valid[h - 1] && history_flow[h - 1] == s2_flow;
        s3_set_match[h]  <= history_valid[h - 1] && history_set[h - 1] == s2_set;
      end

      // stage 4
      s4_valid        <= s3_valid;
      s4_release      <= s3_release;
      s4_flow         <= s3_flow;
      s4_vector       <= s3_vector;
      s4_set          <= s3_set;
      s4_hit          <= s3_hit;
      s4_used         <= s3_used;
      s4_parked       <= s3_parked;
      s4_head0        <= s3_head0;
      s4_head1        <= s3_head1;
      s4_tail0        <= s3_tail0;
      s4_tail1        <= s3_tail1;
      s4_guard_before <= s3_guard;
      s4_flow_match   <= {s3_flow_match, s5_valid && s5_flow == s3_flow};
      s4_set_match    <= {s3_set_match, s5_valid && s5_set == s3_set};

      // stage 5
      s5_valid       <= s4_valid;
      s5_release     <= s4_release;
      s5_flow        <= s4_flow;
      s5_vector      <= s4_vector;
      s5_set         <= s4_set;
      s5_held        <= r_held;
      s5_parked      <= r_parked;
      s5_head        <= r_head;
      s5_tail        <= r_tail;
      s5_way         <= r_way;
      s5_linked      <= r_linked;
      s5_link        <= r_link;
      s5_next        <= link_read;
      s5_taken_found <= r_taken_found;
      s5_taken       <= r_taken;
      s5_used        <= s4_used;
      s5_flow_match  <= s5_valid && s5_flow == s4_flow;
      s5_set_match   <= s5_valid && s5_set == s4_set;

      // D1, and the older decisions move on
      history_valid[1]      <= s5_valid;
      history_flow[1]       <= s5_flow;
      history_set[1]        <= s5_set;
      history_held[1]       <= new_held;
      history_parked[1]     <= new_parked;
      history_head[1]       <= new_head;
      history_tail[1]       <= new_tail;
      history_way[1]        <= new_way;
      history_linked[1]     <= new_linked;
      history_link[1]       <= new_link;
      history_entry_we[1]   <= entry_write;
      history_next_we[1]    <= next_write;
      history_next_address  <= cur_tail;
      history_next_data     <= s5_vector;
      for (h = 2; h <= 6; h = h + 1) begin
        history_valid[h]    <= history_valid[h - 1];
        history_flow[h]     <= history_flow[h - 1];
        history_set[h]      <= history_set[h - 1];
        history_held[h]     <= history_held[h - 1];
        history_parked[h]   <= history_parked[h - 1];
        history_head[h]     <= history_head[h - 1];
        history_tail[h]     <= history_tail[h - 1];
        history_way[h]      <= history_way[h - 1];
        history_linked[h]   <= history_linked[h - 1];
        history_link[h]     <= history_link[h - 1];
        history_entry_we[h] <= history_entry_we[h - 1];
        history_next_we[h]  <= history_next_we[h - 1];
      end

      stat_increment <= {release_unheld, table_full};
    end

`ifndef SYNTHESIS
  // Carry a read that met a write of its word to the stage that takes it: a
  // way word to stage 4, where every way written from the history is
  // guarded, and a parked link to the hand-over of stage 5.
  reg [1:0] way_collision [1:4];
  reg       link_collision_4;
  reg       link_collision_5;
  integer   stage;
  always @(posedge clk) begin
    way_collision[1] <= {clearing ? clear_set == enter_set : history_entry_we[1] && history_way[1] &&
                                                             history_set[1] == enter_set,
                         clearing ? clear_set == enter_set : history_entry_we[1] && !history_way[1] &&
                                                             history_set[1] == enter_set};
    for (stage = 2; stage <= 4; stage = stage + 1)
      way_collision[stage] <= way_collision[stage - 1];
    link_collision_4 <= history_next_we[1] && link_address(history_next_address) == link_read_address;
    link_collision_5 <= link_collision_4;
  end

  read_collision_check #(.MEMORY("way 0")) way0_check (
    .clk(clk), .rst(rst), .collision(way_collision[4][0]), .used(s4_valid && !s4_guard[0]));
  read_collision_check #(.MEMORY("way 1")) way1_check (
    .clk(clk), .rst(rst), .collision(way_collision[4][1]), .used(s4_valid && !s4_guard[1]));
  read_collision_check #(.MEMORY("parked link")) link_check (
    .clk(clk), .rst(rst), .collision(link_collision_5),
    .used(s5_valid && s5_release && cur_held && cur_parked && cur_head != cur_tail && !cur_linked));
`endif

endmodule
