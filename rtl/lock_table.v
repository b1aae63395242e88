// Lock table

module lock_table (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   seal_valid,
  input  wire [79:0]  seal_flow,
  input  wire [43:0]  seal_slot,
  input  wire [3:0]   seal_retry,
  output reg  [3:0]   seal_credit,

  input  wire         release_valid,
  input  wire [19:0]  release_flow,
  output reg          release_credit,

  output reg  [3:0]   done_valid,
  output reg  [43:0]  done_slot,
  output reg  [3:0]   done_retry,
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

  // A set word is {waiting, due, head[12:0], tail[12:0]} of the set's wait
  // list, and zeros are an open set.
  localparam [1:0] KIND_SEAL = 2'd0, KIND_RETRY = 2'd1, KIND_RELEASE = 2'd2, KIND_WAKE = 2'd3;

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
  reg [3:0]  seal_retry_in;
  reg        release_valid_in;
  reg [19:0] release_flow_in;
  reg [3:0]  done_credit_in;

  always @(posedge clk or posedge rst)
    if (rst) begin
      seal_valid_in    <= 4'd0;
      seal_flow_in     <= 80'd0;
      seal_slot_in     <= 44'd0;
      seal_retry_in    <= 4'd0;
      release_valid_in <= 1'b0;
      release_flow_in  <= 20'd0;
      done_credit_in   <= 4'd0;
    end else begin
      seal_valid_in    <= seal_valid;
      seal_flow_in     <= seal_flow;
      seal_slot_in     <= seal_slot;
      seal_retry_in    <= seal_retry;
      release_valid_in <= release_valid;
      release_flow_in  <= release_flow;
      done_credit_in   <= done_credit;
    end

  // stage registers
  reg        clearing;
  reg [8:0]  clear_set;
  reg  [3:0] done_room;
  reg        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  reg  [1:0] s1_kind, s2_kind, s3_kind, s4_kind, s5_kind;
  reg [19:0] s1_flow, s2_flow, s3_flow, s4_flow, s5_flow;
  reg [12:0] s1_vector, s2_vector, s3_vector, s4_vector, s5_vector;
  reg [8:0]  s1_set, s2_set, s3_set, s4_set, s5_set;

  // Decisions D1 to D6, D1 the youngest. D1 is also stage 6, whose writes
  // reach the memories in the cycle after its decision. Every decision
  // writes the set word of its set.
  reg        history_valid       [1:6];
  reg        history_has_flow    [1:6];
  reg [19:0] history_flow        [1:6];
  reg [8:0]  history_set         [1:6];
  reg        history_held        [1:6];
  reg        history_parked      [1:6];
  reg [12:0] history_head        [1:6];
  reg [12:0] history_tail        [1:6];
  reg [1:0]  history_way         [1:6];
  reg        history_linked      [1:6];
  reg [12:0] history_link        [1:6];
  reg        history_entry_we    [1:6];
  reg        history_waiting     [1:6];
  reg        history_due         [1:6];
  reg [12:0] history_list_head   [1:6];
  reg [12:0] history_list_tail   [1:6];
  reg        history_list_linked [1:6];
  reg [12:0] history_list_link   [1:6];
  reg        history_next_we;
  reg [12:0] history_next_address;
  reg [12:0] history_next_data;
  reg        history_due_push;

  // buffer the seals of each slice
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
        .in_valid    (seal_valid_in[slice] && !seal_retry_in[slice]),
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

  // Hold the one retry of the design in a register of its own. A retry
  // takes no seal credit and goes ahead of every other request, so that
  // its round trip does not depend on the seal traffic.
  reg        retry_valid;
  reg [1:0]  retry_slice;
  reg [19:0] retry_flow;
  reg [8:0]  retry_set;
  reg [10:0] retry_slot;
  reg [1:0]  retry_arrival;
  wire       retry_arrived = |(seal_valid_in & seal_retry_in);
  integer    index;
  integer    ahead;

  always @* begin
    retry_arrival = 2'd0;
    for (index = 1; index < 4; index = index + 1)
      if (seal_valid_in[index] && seal_retry_in[index])
        retry_arrival = index[1:0];
  end

  // due queue, first in, first out, its head read a cycle ahead
  (* ram_style = "distributed" *)
  reg [8:0] due_sets [0:511];
  reg [8:0] due_write;
  reg [8:0] due_read;
  reg [9:0] due_stored;
  reg       due_head_valid;
  reg [8:0] due_head;
  wire      due_fetch;

  always @(posedge clk)
    if (history_due_push)
      due_sets[due_write] <= history_set[1];

  // retry token
  reg        token_valid;
  reg [8:0]  token_set;
  reg        token_known;
  reg [12:0] token_vector;

  // A release waits while a release of its flow is in stages 1 to 6. The
  // arbiter is the only source of releases, so once the head waits no other
  // release enters, and the stages found at its load only move on.
  // A retry exists only while the token is out, so a retry and a wake
  // request never offer together.
  reg  [6:1] release_wait;
  wire       retry_go   = retry_valid && done_room[retry_slice] && !clearing;
  wire       wake_go    = due_head_valid && !token_valid && &done_room && !clearing;
  wire       release_go = release_head_valid && release_wait == 6'd0 && &done_room && !clearing && !retry_go &&
                          !wake_go;

  assign due_fetch = due_stored != 10'd0 && (!due_head_valid || wake_go);

  // stage 0: a retry, a wake request, a release, else the seals in turn
  // The grant is one-hot and the seal data is an AND-OR of the offers. The
  // other requests come from registers and are chosen apart, so that only
  // one multiplexer follows the seals on the path to the block RAM address.
  reg  [1:0]  seal_turn;
  reg  [3:0]  seal_grant;
  reg  [1:0]  picked;
  reg         seal_go;
  reg         enter_valid;
  reg  [1:0]  enter_kind;
  reg  [19:0] enter_flow;
  reg  [12:0] enter_vector;
  reg  [8:0]  enter_set;
  reg  [39:0] seal_chosen;
  reg  [1:0]  other_kind;
  reg  [19:0] other_flow;
  reg  [8:0]  other_set;
  wire [3:0]  seal_admitted = seal_head_valid & done_room;
  wire        other_go = retry_go || (release_head_valid && release_wait == 6'd0 && &done_room) ||
                         (due_head_valid && !token_valid && &done_room);

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      seal_grant[index] = seal_admitted[index];
      for (ahead = 1; ahead < 4; ahead = ahead + 1)
        if (((index[1:0] - seal_turn) & 2'd3) >= ahead[1:0] && seal_admitted[(index - ahead) & 3])
          seal_grant[index] = 1'b0;
    end
    seal_go = seal_grant != 4'd0 && !other_go && !clearing;
    picked  = {seal_grant[3] || seal_grant[2], seal_grant[3] || seal_grant[1]};

    seal_chosen = 40'd0;
    for (index = 0; index < 4; index = index + 1)
      if (seal_grant[index])
        seal_chosen = seal_chosen | seal_head[40*index +: 40];

    other_kind = retry_go ? KIND_RETRY : wake_go ? KIND_WAKE : KIND_RELEASE;
    other_flow = retry_go ? retry_flow : wake_go ? 20'd0 : release_head[19:0];
    other_set  = retry_go ? retry_set : wake_go ? due_head : release_head[28:20];

    release_take = release_go;
    seal_take    = seal_go ? seal_grant : 4'd0;
    enter_valid  = retry_go || release_go || wake_go || seal_go;
    enter_kind   = other_go ? other_kind : KIND_SEAL;
    enter_flow   = other_go ? other_flow : seal_chosen[30:11];
    enter_set    = other_go ? other_set : seal_chosen[39:31];
    enter_vector = other_go ? {retry_slice, retry_slot} : {picked, seal_chosen[10:0]};
  end

  // way blocks and links, read at stages 0 and 3
  // Every read that may meet a write of its own address is replaced by
  // forwarding, so the memories need no collision bypass.
  wire [35:0] write_word = {history_flow[1][19:9],
                            state_code(history_held[1], history_parked[1], history_head[1][10:8],
                                       history_tail[1][10:8]),
                            history_head[1][12:11], history_head[1][7:0],
                            history_tail[1][12:11], history_tail[1][7:0]};
  wire [35:0] free_word  = {11'd0, STATE_FREE, 20'd0};
  wire [27:0] write_set  = {history_waiting[1], history_due[1], history_list_head[1], history_list_tail[1]};
  wire [143:0] way_read;

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : way_block
      (* no_rw_check *)
      reg [35:0] entries [0:511];
      reg [35:0] entry_read;

      always @(posedge clk)
        entry_read <= entries[enter_set];

      // write D1, free every way after reset
      always @(posedge clk)
        if (clearing)
          entries[clear_set] <= free_word;
        else if (history_entry_we[1] && history_way[1] == way)
          entries[history_set[1]] <= write_word;

      assign way_read[36*way +: 36] = entry_read;
    end
  endgenerate

  // The set words are LUT RAM, read in stage 1 from the registered set, so
  // the write of D1 at the end of stage 0 is already seen.
  (* ram_style = "distributed" *)
  reg [27:0] set_words [0:511];

  always @(posedge clk)
    if (clearing)
      set_words[clear_set] <= 28'd0;
    else if (history_valid[1])
      set_words[history_set[1]] <= write_set;

  // Keep links 0 to 4095 in four block RAMs and links 4096 to 5119 (slot
  // bits 10 to 8 at 4) in LUT RAM. The LUT RAM is read in stage 4 from the
  // registered address, so its word comes in the cycle of the block RAM's.
  (* no_rw_check *)
  reg [12:0] links [0:4095];
  (* ram_style = "distributed" *)
  reg [12:0] upper_links [0:1023];

  reg  [12:0] link_read_address;
  reg  [12:0] lower_link_read;
  reg  [9:0]  upper_link_address;
  reg         upper_link_read;
  wire [12:0] link_write_address = link_address(history_next_address);
  wire [12:0] link_read = upper_link_read ? upper_links[upper_link_address] : lower_link_read;

  always @(posedge clk) begin
    lower_link_read    <= links[link_read_address[11:0]];
    upper_link_address <= link_read_address[9:0];
    upper_link_read    <= link_read_address[12];
  end

  always @(posedge clk) begin
    if (history_next_we && !link_write_address[12])
      links[link_write_address[11:0]] <= history_next_data;
    if (history_next_we && link_write_address[12])
      upper_links[link_write_address[9:0]] <= history_next_data;
  end

  // stage 1: tags compared in pairs of bits, set word read
  // The block RAM output arrives late in the cycle, so only one LUT level follows it.
  reg [23:0]  s2_pairs;
  reg [99:0]  s2_way;
  reg [27:0]  s2_set_word;
  integer     w;

  // stage 2: states decoded, hit per way, flow and set compared with the decisions ahead
  reg  [3:0]  s2_used, s2_parked, s2_hit;
  reg  [51:0] s2_heads, s2_tails;

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      s2_used[w]          = s2_way[25*w + 20 +: 5] != STATE_FREE;
      s2_parked[w]        = s2_way[25*w + 20 +: 5] < 5'd25;
      s2_hit[w]           = s2_used[w] && &s2_pairs[6*w +: 6];
      s2_heads[13*w +: 13] = vector_of(s2_way[25*w + 10 +: 10], head_high_of(s2_way[25*w + 20 +: 5]));
      s2_tails[13*w +: 13] = vector_of(s2_way[25*w +: 10], tail_high_of(s2_way[25*w + 20 +: 5]));
    end
  end

  reg  [3:0]  s3_hit, s3_used, s3_parked;
  reg  [51:0] s3_heads, s3_tails;
  reg  [27:0] s3_set_word;
  reg  [4:1]  s3_flow_match;
  reg  [4:1]  s3_set_match;

  // stage 3: the head of the flow from D3 to D6 of its decision or the read,
  // or the retry's own vector, addresses the links
  reg  [3:0]  s3_guard;
  reg  [12:0] s3_head;
  integer     j;

  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      s3_guard[w] = 1'b0;
      for (j = 1; j <= 4; j = j + 1)
        if (s3_set_match[j] && history_entry_we[j] && history_way[j] == w[1:0])
          s3_guard[w] = 1'b1;
    end
    s3_head = 13'd0;
    for (w = 0; w < 4; w = w + 1)
      if (s3_hit[w] && !s3_guard[w])
        s3_head = s3_heads[13*w +: 13];
    for (j = 4; j >= 1; j = j - 1)
      if (s3_flow_match[j])
        s3_head = history_head[j];
    link_read_address = link_address(s3_kind == KIND_RETRY ? s3_vector : s3_head);
  end

  reg  [3:0]  s4_hit, s4_used, s4_parked;
  reg  [51:0] s4_heads, s4_tails;
  reg  [27:0] s4_set_word;
  reg  [3:0]  s4_guard_before;
  reg  [5:1]  s4_flow_match;
  reg  [5:1]  s4_set_match;

  // stage 4: flow state, set state and free ways from D2 to D6 of its decision, else the read
  reg  [3:0]  s4_read_hit;
  reg         r_held, r_parked, r_linked;
  reg  [12:0] r_head, r_tail, r_link;
  reg  [1:0]  r_way;
  reg  [3:0]  r_taken_found, r_taken;
  reg         r_waiting, r_due, r_list_linked;
  reg  [12:0] r_list_head, r_list_tail, r_list_link;

  always @* begin
    r_held   = 1'b0;
    r_parked = 1'b0;
    r_head   = 13'd0;
    r_tail   = 13'd0;
    r_way    = 2'd0;
    for (w = 0; w < 4; w = w + 1) begin
      s4_read_hit[w] = s4_hit[w] && !s4_guard_before[w] &&
                       !(s4_set_match[1] && history_entry_we[1] && history_way[1] == w[1:0]);
      if (s4_read_hit[w]) begin
        r_held   = 1'b1;
        r_parked = s4_parked[w];
        r_head   = s4_heads[13*w +: 13];
        r_tail   = s4_tails[13*w +: 13];
        r_way    = w[1:0];
      end
    end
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

    r_taken_found = 4'd0;
    r_taken       = 4'd0;
    for (j = 5; j >= 1; j = j - 1)
      if (s4_set_match[j] && history_entry_we[j]) begin
        r_taken_found[history_way[j]] = 1'b1;
        r_taken[history_way[j]]       = history_held[j];
      end

    {r_waiting, r_due, r_list_head, r_list_tail} = s4_set_word;
    r_list_linked = 1'b0;
    r_list_link   = 13'd0;
    for (j = 5; j >= 1; j = j - 1)
      if (s4_set_match[j]) begin
        r_waiting     = history_waiting[j];
        r_due         = history_due[j];
        r_list_head   = history_list_head[j];
        r_list_tail   = history_list_tail[j];
        r_list_linked = history_list_linked[j];
        r_list_link   = history_list_link[j];
      end
  end

  reg        s5_held, s5_parked, s5_linked;
  reg [1:0]  s5_way;
  reg [12:0] s5_head, s5_tail, s5_link, s5_next;
  reg [3:0]  s5_taken_found, s5_taken, s5_used;
  reg        s5_waiting, s5_due, s5_list_linked;
  reg [12:0] s5_list_head, s5_list_tail, s5_list_link;
  reg        s5_flow_match, s5_set_match;

  // stage 5: decide with D1 merged
  reg        cur_held, cur_parked, cur_linked;
  reg [1:0]  cur_way;
  reg [12:0] cur_head, cur_tail, cur_link;
  reg [3:0]  cur_taken;
  reg        cur_waiting, cur_due, cur_list_linked;
  reg [12:0] cur_list_head, cur_list_tail, cur_list_link;
  reg        full;
  reg [1:0]  free_way;
  reg        new_held, new_parked, new_linked;
  reg [1:0]  new_way;
  reg [12:0] new_head, new_tail, new_link;
  reg        new_waiting, new_due, new_list_linked;
  reg [12:0] new_list_head, new_list_tail, new_list_link;
  reg        entry_write, next_write, due_push;
  reg [12:0] next_address;
  reg        take_way, park, join_list, leave_list;
  reg        done_send, done_retried, done_handed;
  reg [12:0] done_vector;
  reg        seal_waited, release_unheld;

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
    cur_waiting     = s5_waiting;
    cur_due         = s5_due;
    cur_list_head   = s5_list_head;
    cur_list_tail   = s5_list_tail;
    cur_list_linked = s5_list_linked;
    cur_list_link   = s5_list_link;
    if (s5_set_match) begin
      cur_waiting     = history_waiting[1];
      cur_due         = history_due[1];
      cur_list_head   = history_list_head[1];
      cur_list_tail   = history_list_tail[1];
      cur_list_linked = history_list_linked[1];
      cur_list_link   = history_list_link[1];
    end
    for (w = 0; w < 4; w = w + 1)
      if (s5_set_match && history_entry_we[1] && history_way[1] == w[1:0])
        cur_taken[w] = history_held[1];
      else if (s5_taken_found[w])
        cur_taken[w] = s5_taken[w];
      else
        cur_taken[w] = s5_used[w];
    full     = &cur_taken;
    free_way = !cur_taken[0] ? 2'd0 : !cur_taken[1] ? 2'd1 : !cur_taken[2] ? 2'd2 : 2'd3;

    // sort the request into its case
    take_way   = 1'b0;
    park       = 1'b0;
    join_list  = 1'b0;
    leave_list = 1'b0;
    if (s5_valid && s5_kind == KIND_SEAL) begin
      // Every seal of a closed set joins its wait list, even one whose flow
      // holds the lock, so the holders' parked lists only drain meanwhile.
      if (cur_waiting)
        join_list = 1'b1;
      else if (cur_held)
        park = 1'b1;
      else if (full)
        join_list = 1'b1;
      else
        take_way = 1'b1;
    end
    if (s5_valid && s5_kind == KIND_RETRY) begin
      leave_list = cur_held || !full;
      park       = cur_held;
      take_way   = !cur_held && !full;
    end

    new_held        = cur_held;
    new_parked      = cur_parked && cur_held;
    new_head        = cur_head;
    new_tail        = cur_tail;
    new_way         = cur_way;
    new_linked      = cur_linked && cur_held && cur_parked;
    new_link        = cur_link;
    new_waiting     = cur_waiting;
    new_due         = cur_due;
    new_list_head   = cur_list_head;
    new_list_tail   = cur_list_tail;
    new_list_linked = cur_list_linked && cur_waiting;
    new_list_link   = cur_list_link;
    entry_write     = 1'b0;
    next_write      = 1'b0;
    next_address    = cur_tail;
    due_push        = 1'b0;
    done_send       = 1'b0;
    done_retried    = 1'b0;
    done_handed     = 1'b0;
    done_vector     = s5_vector;
    seal_waited     = 1'b0;
    release_unheld  = 1'b0;

    // take the lowest free way
    if (take_way) begin
      done_send   = 1'b1;
      new_held    = 1'b1;
      new_parked  = 1'b0;
      new_way     = free_way;
      new_linked  = 1'b0;
      entry_write = 1'b1;
    end

    // park behind the flow's tail, and learn the head's link when the head is the tail
    if (park) begin
      entry_write = 1'b1;
      if (cur_parked) begin
        next_write = 1'b1;
        new_tail   = s5_vector;
        if (cur_head == cur_tail) begin
          new_linked = 1'b1;
          new_link   = s5_vector;
        end
      end else begin
        new_parked = 1'b1;
        new_head   = s5_vector;
        new_tail   = s5_vector;
        new_linked = 1'b0;
      end
    end

    // join the set's wait list, starting it when the set is open
    if (join_list) begin
      seal_waited = 1'b1;
      if (cur_waiting) begin
        next_write    = 1'b1;
        next_address  = cur_list_tail;
        new_list_tail = s5_vector;
        if (cur_list_head == cur_list_tail) begin
          new_list_linked = 1'b1;
          new_list_link   = s5_vector;
        end
      end else begin
        new_waiting     = 1'b1;
        new_list_head   = s5_vector;
        new_list_tail   = s5_vector;
        new_list_linked = 1'b0;
      end
    end

    // A retry that leaves the list opens the set or makes it due, because
    // the new head may belong to a flow that holds its lock.
    if (leave_list) begin
      new_list_linked = 1'b0;
      if (cur_list_head == cur_list_tail) begin
        new_waiting = 1'b0;
      end else begin
        new_list_head = cur_list_linked ? cur_list_link : s5_next;
        new_due       = 1'b1;
        due_push      = !cur_due;
      end
    end

    if (s5_valid && s5_kind == KIND_RELEASE) begin
      if (!cur_held)
        release_unheld = 1'b1;
      else begin
        entry_write = 1'b1;
        if (!cur_parked) begin
          // free the way, and make a closed set due unless its head has the token
          new_held = 1'b0;
          if (cur_waiting && !cur_due && !(token_valid && token_set == s5_set)) begin
            new_due  = 1'b1;
            due_push = 1'b1;
          end
        end else begin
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

    // send the retry to the head of the wait list
    if (s5_valid && s5_kind == KIND_WAKE) begin
      done_send    = 1'b1;
      done_retried = 1'b1;
      done_vector  = cur_list_head;
      new_due      = 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks once a clock edge has sampled the reset, because before it
  // the state is the simulator's power-up values.
  reg reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  // check the token and the wait lists at each decision
  always @(posedge clk)
    if (reset_seen && s5_valid) begin
      if (s5_kind == KIND_RETRY && !(token_valid && token_known && token_vector == s5_vector &&
                                     cur_waiting && cur_list_head == s5_vector)) begin
        $display("ERROR: %t lock_table: retry for vector %h, which is not the token's head of its wait list",
                 $time, s5_vector);
        $stop;
      end
      if (s5_kind == KIND_WAKE && !cur_waiting) begin
        $display("ERROR: %t lock_table: wake request for set %0d found its wait list empty", $time, s5_set);
        $stop;
      end
    end

  always @(posedge clk)
    if (reset_seen && retry_arrived && retry_valid) begin
      $display("ERROR: %t lock_table: a second retry arrived", $time);
      $stop;
    end
`endif

`ifndef SYNTHESIS
  // Carry each read that met a write of its word with its data. A way word
  // is taken at stage 3 for the link address, at stage 4 for the flow state
  // and at stage 5 for the free ways, so its use is carried on to stage 5.
  // A link is taken at stage 5. The set words are LUT RAM and need no check.
  reg [3:0] way_collision [1:5];
  reg [3:0] way_used_3, way_used_4;
  reg       link_collision_4, link_collision_5;
  integer   stage;

  always @(posedge clk) begin
    for (w = 0; w < 4; w = w + 1)
      way_collision[1][w] <= clearing ? clear_set == enter_set :
                             history_entry_we[1] && history_way[1] == w[1:0] && history_set[1] == enter_set;
    for (stage = 2; stage <= 5; stage = stage + 1)
      way_collision[stage] <= way_collision[stage - 1];
    link_collision_4 <= history_next_we && link_write_address == link_read_address;
    link_collision_5 <= link_collision_4;
  end

  // mark the way words taken from the read
  reg [3:0] way_used;
  always @(posedge clk)
    for (w = 0; w < 4; w = w + 1) begin
      way_used_3[w] <= s3_valid && s3_kind != KIND_RETRY && !s3_guard[w] && s3_flow_match == 4'd0;
      way_used_4[w] <= way_used_3[w] ||
                       s4_valid && !s4_guard_before[w] && s4_flow_match == 5'd0 &&
                       !(s4_set_match[1] && history_entry_we[1] && history_way[1] == w[1:0]);
    end

  always @* begin
    for (w = 0; w < 4; w = w + 1)
      way_used[w] = way_used_4[w] ||
                    s5_valid && !s5_taken_found[w] &&
                    !(s5_set_match && history_entry_we[1] && history_way[1] == w[1:0]);
  end

  generate
    for (way = 0; way < 4; way = way + 1) begin : way_check
      read_collision_check #(.MEMORY(way == 0 ? "way 0" : way == 1 ? "way 1" : way == 2 ? "way 2" : "way 3")) check (
        .clk(clk), .rst(rst), .collision(way_collision[5][way]), .used(way_used[way]));
    end
  endgenerate

  // A link is taken only by a release that hands on a list of two or more
  // and by a retry that leaves one, and only where no decision knows it.
  read_collision_check #(.MEMORY("link")) link_check (
    .clk(clk), .rst(rst), .collision(link_collision_5),
    .used(s5_valid && s5_kind == KIND_RELEASE && cur_held && cur_parked && cur_head != cur_tail && !cur_linked ||
          leave_list && cur_list_head != cur_list_tail && !cur_list_linked));
`endif

  // done queues, one per slice
  wire [3:0]  done_empty;
  wire [19:0] done_count;
  wire [51:0] done_head;
  wire [3:0]  done_decided = done_send ? 4'd1 << done_vector[12:11] : 4'd0;
  wire [12:0] done_decision = {done_handed, done_retried, done_vector[10:0]};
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
      done_retry    <= 4'd0;
      done_slot     <= 44'd0;
    end else begin
      done_valid <= done_send_now | done_direct;
      for (source = 0; source < 4; source = source + 1) begin
        done_credits[3*source +: 3] <= done_credits[3*source +: 3] -
                                       {2'd0, done_send_now[source] || done_direct[source]} +
                                       {2'd0, done_credit_in[source]};
        if (done_send_now[source])
          {done_handover[source], done_retry[source], done_slot[11*source +: 11]} <= done_head[13*source +: 13];
        else if (done_direct[source])
          {done_handover[source], done_retry[source], done_slot[11*source +: 11]} <= done_decision;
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
      retry_valid     <= 1'b0;
      retry_slice     <= 2'd0;
      retry_flow      <= 20'd0;
      retry_set       <= 9'd0;
      retry_slot      <= 11'd0;
      due_write       <= 9'd0;
      due_read        <= 9'd0;
      due_stored      <= 10'd0;
      due_head_valid  <= 1'b0;
      due_head        <= 9'd0;
      token_valid     <= 1'b0;
      token_set       <= 9'd0;
      token_known     <= 1'b0;
      token_vector    <= 13'd0;
      s1_valid <= 1'b0; s2_valid <= 1'b0; s3_valid <= 1'b0; s4_valid <= 1'b0; s5_valid <= 1'b0;
      s1_kind <= 2'd0; s2_kind <= 2'd0; s3_kind <= 2'd0; s4_kind <= 2'd0; s5_kind <= 2'd0;
      s1_flow <= 20'd0; s2_flow <= 20'd0; s3_flow <= 20'd0; s4_flow <= 20'd0; s5_flow <= 20'd0;
      s1_vector <= 13'd0; s2_vector <= 13'd0; s3_vector <= 13'd0; s4_vector <= 13'd0; s5_vector <= 13'd0;
      s1_set <= 9'd0; s2_set <= 9'd0; s3_set <= 9'd0; s4_set <= 9'd0; s5_set <= 9'd0;
      s2_pairs <= 24'd0; s2_way <= {4{STATE_FREE, 20'd0}}; s2_set_word <= 28'd0;
      s3_hit <= 4'd0; s3_used <= 4'd0; s3_parked <= 4'd0; s3_heads <= 52'd0; s3_tails <= 52'd0;
      s3_set_word <= 28'd0; s3_flow_match <= 4'd0; s3_set_match <= 4'd0;
      s4_hit <= 4'd0; s4_used <= 4'd0; s4_parked <= 4'd0; s4_heads <= 52'd0; s4_tails <= 52'd0;
      s4_set_word <= 28'd0; s4_guard_before <= 4'd0; s4_flow_match <= 5'd0; s4_set_match <= 5'd0;
      s5_held <= 1'b0; s5_parked <= 1'b0; s5_way <= 2'd0; s5_linked <= 1'b0;
      s5_head <= 13'd0; s5_tail <= 13'd0; s5_link <= 13'd0; s5_next <= 13'd0;
      s5_taken_found <= 4'd0; s5_taken <= 4'd0; s5_used <= 4'd0;
      s5_waiting <= 1'b0; s5_due <= 1'b0; s5_list_linked <= 1'b0;
      s5_list_head <= 13'd0; s5_list_tail <= 13'd0; s5_list_link <= 13'd0;
      s5_flow_match <= 1'b0; s5_set_match <= 1'b0;
      history_next_we       <= 1'b0;
      history_next_address  <= 13'd0;
      history_next_data     <= 13'd0;
      history_due_push      <= 1'b0;
      for (h = 1; h <= 6; h = h + 1) begin
        history_valid[h]       <= 1'b0;
        history_has_flow[h]    <= 1'b0;
        history_flow[h]        <= 20'd0;
        history_set[h]         <= 9'd0;
        history_held[h]        <= 1'b0;
        history_parked[h]      <= 1'b0;
        history_head[h]        <= 13'd0;
        history_tail[h]        <= 13'd0;
        history_way[h]         <= 2'd0;
        history_linked[h]      <= 1'b0;
        history_link[h]        <= 13'd0;
        history_entry_we[h]    <= 1'b0;
        history_waiting[h]     <= 1'b0;
        history_due[h]         <= 1'b0;
        history_list_head[h]   <= 13'd0;
        history_list_tail[h]   <= 13'd0;
        history_list_linked[h] <= 1'b0;
        history_list_link[h]   <= 13'd0;
      end
    end else begin
      // free every way and open every set once after reset
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
        if (clear_set == 9'd511)
          clearing <= 1'b0;
      end

      // A request needs seven free entries in the done queue of its slice, and
      // a release or wake request, which may decide for any slice, in every
      // queue. The room is a cycle old, so the six requests in stages 0 to 5
      // of that cycle and the request itself may all still add one.
      done_room <= {done_count[19:15] <= 5'd9, done_count[14:10] <= 5'd9, done_count[9:5] <= 5'd9,
                    done_count[4:0] <= 5'd9};

      if (seal_take != 4'd0)
        seal_turn <= picked + 1'b1;

      // return a credit for every seal that leaves its buffer
      seal_credit    <= seal_leave;
      release_credit <= release_leave;

      // hold the retry until stage 0 takes it
      if (retry_arrived) begin
        retry_valid <= 1'b1;
        retry_slice <= retry_arrival;
        retry_flow  <= seal_flow_in[20*retry_arrival +: 20];
        retry_set   <= set_of(seal_flow_in[20*retry_arrival +: 20]);
        retry_slot  <= seal_slot_in[11*retry_arrival +: 11];
      end else if (retry_go)
        retry_valid <= 1'b0;

      // due queue
      if (history_due_push)
        due_write <= due_write + 1'b1;
      if (due_fetch) begin
        due_head <= due_sets[due_read];
        due_read <= due_read + 1'b1;
      end
      due_head_valid <= due_fetch || (due_head_valid && !wake_go);
      due_stored     <= due_stored + {9'd0, history_due_push} - {9'd0, due_fetch};

      // The wake request takes the token at stage 0 and names its vector at
      // its decision. The retry frees it when decided.
      if (wake_go) begin
        token_valid <= 1'b1;
        token_set   <= due_head;
        token_known <= 1'b0;
      end else if (s5_valid && s5_kind == KIND_RETRY) begin
        token_valid <= 1'b0;
        token_known <= 1'b0;
      end else if (s5_valid && s5_kind == KIND_WAKE) begin
        token_known  <= 1'b1;
        token_vector <= cur_list_head;
      end

      // note the releases of the new head's flow in stages 0 to 5
      if (release_load) begin
        release_wait[1] <= release_go && release_head[19:0] == release_load_data[19:0];
        release_wait[2] <= s1_valid && s1_kind == KIND_RELEASE && s1_flow == release_load_data[19:0];
        release_wait[3] <= s2_valid && s2_kind == KIND_RELEASE && s2_flow == release_load_data[19:0];
        release_wait[4] <= s3_valid && s3_kind == KIND_RELEASE && s3_flow == release_load_data[19:0];
        release_wait[5] <= s4_valid && s4_kind == KIND_RELEASE && s4_flow == release_load_data[19:0];
        release_wait[6] <= s5_valid && s5_kind == KIND_RELEASE && s5_flow == release_load_data[19:0];
      end else
        release_wait <= {release_wait[5:1], 1'b0};

      // stage 1
      s1_valid  <= enter_valid;
      s1_kind   <= enter_kind;
      s1_flow   <= enter_flow;
      s1_vector <= enter_vector;
      s1_set    <= enter_set;

      // stage 2
      s2_valid  <= s1_valid;
      s2_kind   <= s1_kind;
      s2_flow   <= s1_flow;
      s2_vector <= s1_vector;
      s2_set    <= s1_set;
      for (w = 0; w < 4; w = w + 1) begin
        for (h = 0; h < 5; h = h + 1)
          s2_pairs[6*w + h] <= way_read[36*w + 25 + 2*h +: 2] == s1_flow[9 + 2*h +: 2];
        s2_pairs[6*w + 5]     <= way_read[36*w + 35] == s1_flow[19];
        s2_way[25*w +: 25]    <= way_read[36*w +: 25];
      end
      s2_set_word <= set_words[s1_set];

      // stage 3, with the flows and sets of D1 to D4 it will see
      s3_valid    <= s2_valid;
      s3_kind     <= s2_kind;
      s3_flow     <= s2_flow;
      s3_vector   <= s2_vector;
      s3_set      <= s2_set;
      s3_hit      <= s2_hit;
      s3_used     <= s2_used;
      s3_parked   <= s2_parked;
      s3_heads    <= s2_heads;
      s3_tails    <= s2_tails;
      s3_set_word <= s2_set_word;
      s3_flow_match[1] <= s5_valid && s5_kind != KIND_WAKE && s2_kind != KIND_WAKE && s5_flow == s2_flow;
      s3_set_match[1]  <= s5_valid && s5_set == s2_set;
      for (h = 2; h <= 4; h = h + 1) begin
        s3_flow_match[h] <= history_valid[h - 1] && history_has_flow[h - 1] && s2_kind != KIND_WAKE &&
                            history_flow[h - 1] == s2_flow;
        s3_set_match[h]  <= history_valid[h - 1] && history_set[h - 1] == s2_set;
      end

      // stage 4
      s4_valid        <= s3_valid;
      s4_kind         <= s3_kind;
      s4_flow         <= s3_flow;
      s4_vector       <= s3_vector;
      s4_set          <= s3_set;
      s4_hit          <= s3_hit;
      s4_used         <= s3_used;
      s4_parked       <= s3_parked;
      s4_heads        <= s3_heads;
      s4_tails        <= s3_tails;
      s4_set_word     <= s3_set_word;
      s4_guard_before <= s3_guard;
      s4_flow_match   <= {s3_flow_match, s5_valid && s5_kind != KIND_WAKE && s3_kind != KIND_WAKE &&
                                         s5_flow == s3_flow};
      s4_set_match    <= {s3_set_match, s5_valid && s5_set == s3_set};

      // stage 5
      s5_valid       <= s4_valid;
      s5_kind        <= s4_kind;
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
      s5_waiting     <= r_waiting;
      s5_due         <= r_due;
      s5_list_head   <= r_list_head;
      s5_list_tail   <= r_list_tail;
      s5_list_linked <= r_list_linked;
      s5_list_link   <= r_list_link;
      s5_flow_match  <= s5_valid && s5_kind != KIND_WAKE && s4_kind != KIND_WAKE && s5_flow == s4_flow;
      s5_set_match   <= s5_valid && s5_set == s4_set;

      // D1, and the older decisions move on
      history_valid[1]       <= s5_valid;
      history_has_flow[1]    <= s5_kind != KIND_WAKE;
      history_flow[1]        <= s5_flow;
      history_set[1]         <= s5_set;
      history_held[1]        <= new_held;
      history_parked[1]      <= new_parked;
      history_head[1]        <= new_head;
      history_tail[1]        <= new_tail;
      history_way[1]         <= new_way;
      history_linked[1]      <= new_linked;
      history_link[1]        <= new_link;
      history_entry_we[1]    <= entry_write;
      history_waiting[1]     <= new_waiting;
      history_due[1]         <= new_due;
      history_list_head[1]   <= new_list_head;
      history_list_tail[1]   <= new_list_tail;
      history_list_linked[1] <= new_list_linked;
      history_list_link[1]   <= new_list_link;
      history_next_we        <= next_write;
      history_next_address   <= next_address;
      history_next_data      <= s5_vector;
      history_due_push       <= due_push;
      for (h = 2; h <= 6; h = h + 1) begin
        history_valid[h]       <= history_valid[h - 1];
        history_has_flow[h]    <= history_has_flow[h - 1];
        history_flow[h]        <= history_flow[h - 1];
        history_set[h]         <= history_set[h - 1];
        history_held[h]        <= history_held[h - 1];
        history_parked[h]      <= history_parked[h - 1];
        history_head[h]        <= history_head[h - 1];
        history_tail[h]        <= history_tail[h - 1];
        history_way[h]         <= history_way[h - 1];
        history_linked[h]      <= history_linked[h - 1];
        history_link[h]        <= history_link[h - 1];
        history_entry_we[h]    <= history_entry_we[h - 1];
        history_waiting[h]     <= history_waiting[h - 1];
        history_due[h]         <= history_due[h - 1];
        history_list_head[h]   <= history_list_head[h - 1];
        history_list_tail[h]   <= history_list_tail[h - 1];
        history_list_linked[h] <= history_list_linked[h - 1];
        history_list_link[h]   <= history_list_link[h - 1];
      end

      stat_increment <= {release_unheld, seal_waited};
    end

endmodule
