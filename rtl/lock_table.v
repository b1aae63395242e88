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

  // A set word is {waiting, due, head[12:0], tail[12:0]} of the wait list
  // of an A set, and zeros are an open set.
  localparam [1:0] KIND_SEAL = 2'd0, KIND_RETRY = 2'd1, KIND_RELEASE = 2'd2, KIND_WAKE = 2'd3;

  // A place is {table, index}: a way of table A or B, or a stash entry.
  localparam [1:0] PLACE_A = 2'd0, PLACE_B = 2'd1, PLACE_STASH = 2'd2;

  // A release waits at most this many cycles for room before seals are held.
  localparam [6:0] RELEASE_PATIENCE = 7'd64;

  function [8:0] set_of;
    input [19:0] flow;
    set_of = flow[8:0] ^ flow[17:9] ^ {7'd0, flow[19:18]};
  endfunction

  // rev9(flow[8:0]) ^ M(flow[17:9]) ^ {7'b0, flow[19:18]}, bit by bit
  function [8:0] set_b_of;
    input [19:0] flow;
    set_b_of = {flow[0] ^ flow[9] ^ flow[13],
                flow[1] ^ flow[10] ^ flow[16],
                flow[2] ^ flow[11] ^ flow[15],
                flow[3] ^ flow[9] ^ flow[12] ^ flow[13],
                flow[4] ^ flow[13] ^ flow[14],
                flow[5] ^ flow[11] ^ flow[14] ^ flow[17],
                flow[6] ^ flow[14] ^ flow[17],
                flow[7] ^ flow[16] ^ flow[19],
                flow[8] ^ flow[17] ^ flow[18]};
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
  reg [8:0]  s1_set_b, s2_set_b, s3_set_b, s4_set_b, s5_set_b;

  // Decisions D1 to D6, D1 the youngest. D1 is also stage 6, whose writes
  // reach the memories in the cycle after its decision. Every decision
  // writes the set word of its A set.
  reg        history_valid       [1:6];
  reg        history_has_flow    [1:6];
  reg [19:0] history_flow        [1:6];
  reg [8:0]  history_set         [1:6];
  reg [8:0]  history_set_b       [1:6];
  reg        history_held        [1:6];
  reg        history_parked      [1:6];
  reg [12:0] history_head        [1:6];
  reg [12:0] history_tail        [1:6];
  reg [5:0]  history_place       [1:6];
  reg        history_linked      [1:6];
  reg [12:0] history_link        [1:6];
  reg        history_entry_we    [1:6];
  reg        history_took;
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
  reg [1:0]  history_due_slice;

  // buffer the seals of each slice
  wire [3:0]   seal_head_valid;
  wire [195:0] seal_head;
  wire [3:0]   seal_leave;
  reg  [3:0]   seal_take;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : seal_input
      lock_buffer #(.WIDTH(49), .DIRECT(1)) requests (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (seal_valid_in[slice] && !seal_retry_in[slice]),
        .in_data     ({set_b_of(seal_flow_in[20*slice +: 20]), set_of(seal_flow_in[20*slice +: 20]),
                       seal_flow_in[20*slice +: 20], seal_slot_in[11*slice +: 11]}),
        .offer_valid (seal_head_valid[slice]),
        .offer_data  (seal_head[49*slice +: 49]),
        .take        (seal_take[slice]),
        .leave       (seal_leave[slice]),
        .load        (),
        .load_data   ()
      );
    end
  endgenerate

  wire        release_head_valid;
  wire [37:0] release_head;
  wire        release_leave;
  wire        release_load;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [37:0] release_load_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         release_take;

  // Releases always pass the head register, where their stall is prepared.
  lock_buffer #(.WIDTH(38), .DIRECT(0)) releases (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (release_valid_in),
    .in_data     ({set_b_of(release_flow_in), set_of(release_flow_in), release_flow_in}),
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
  reg [8:0]  retry_set_b;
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

  // Keep the due sets first in, first out, with the slice of the wait
  // list's head, and read the head a cycle ahead. The head of a due set
  // stays until its retry is decided, so the slice names the queue that
  // the wake request's decision will go to.
  (* ram_style = "distributed" *)
  reg [10:0] due_sets [0:511];
  reg [8:0]  due_write;
  reg [8:0]  due_read;
  reg [9:0]  due_stored;
  reg        due_head_valid;
  reg [8:0]  due_head;
  reg [1:0]  due_head_slice;
  reg        wake_room;
  wire       due_fetch;
  wire [1:0] due_next_slice;

  always @(posedge clk)
    if (history_due_push)
      due_sets[due_write] <= {history_due_slice, history_set[1]};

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
  // A release that has waited RELEASE_PATIENCE cycles at the head holds
  // the seals out until it enters, so that seals cannot keep every done
  // queue above the room limit in turn.
  reg  [6:1] release_wait;
  reg  [6:0] release_age;
  reg        seals_held;
  wire       retry_go   = retry_valid && done_room[retry_slice] && !clearing;
  wire       wake_go    = due_head_valid && !token_valid && wake_room && !clearing;
  wire       release_go = release_head_valid && release_wait == 6'd0 && &done_room && !clearing && !retry_go &&
                          !wake_go;

  assign due_fetch      = due_stored != 10'd0 && (!due_head_valid || wake_go);
  assign due_next_slice = due_fetch ? due_sets[due_read][10:9] : due_head_slice;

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
  reg  [8:0]  enter_set_b;
  reg  [48:0] seal_chosen;
  reg  [1:0]  other_kind;
  reg  [19:0] other_flow;
  reg  [8:0]  other_set;
  reg  [8:0]  other_set_b;
  wire [3:0]  seal_admitted = seal_head_valid & done_room;
  wire        other_go = retry_go || (release_head_valid && release_wait == 6'd0 && &done_room) ||
                         (due_head_valid && !token_valid && wake_room);

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      seal_grant[index] = seal_admitted[index];
      for (ahead = 1; ahead < 4; ahead = ahead + 1)
        if (((index[1:0] - seal_turn) & 2'd3) >= ahead[1:0] && seal_admitted[(index - ahead) & 3])
          seal_grant[index] = 1'b0;
    end
    seal_go = seal_grant != 4'd0 && !other_go && !clearing && !seals_held;
    picked  = {seal_grant[3] || seal_grant[2], seal_grant[3] || seal_grant[1]};

    seal_chosen = 49'd0;
    for (index = 0; index < 4; index = index + 1)
      if (seal_grant[index])
        seal_chosen = seal_chosen | seal_head[49*index +: 49];

    other_kind  = retry_go ? KIND_RETRY : wake_go ? KIND_WAKE : KIND_RELEASE;
    other_flow  = retry_go ? retry_flow : wake_go ? 20'd0 : release_head[19:0];
    other_set   = retry_go ? retry_set : wake_go ? due_head : release_head[28:20];
    other_set_b = retry_go ? retry_set_b : wake_go ? 9'd0 : release_head[37:29];

    release_take = release_go;
    seal_take    = seal_go ? seal_grant : 4'd0;
    enter_valid  = retry_go || release_go || wake_go || seal_go;
    enter_kind   = other_go ? other_kind : KIND_SEAL;
    enter_flow   = other_go ? other_flow : seal_chosen[30:11];
    enter_set    = other_go ? other_set : seal_chosen[39:31];
    enter_set_b  = other_go ? other_set_b : seal_chosen[48:40];
    enter_vector = other_go ? (retry_go ? {retry_slice, retry_slot} : {due_head_slice, 11'd0}) :
                              {picked, seal_chosen[10:0]};
  end

  // way blocks and links, read at stages 0 and 3
  // Every read that may meet a write of its own address is replaced by
  // forwarding, so the memories need no collision bypass.
  wire [4:0]  write_state = state_code(history_held[1], history_parked[1], history_head[1][10:8],
                                       history_tail[1][10:8]);
  wire [35:0] write_word  = {history_flow[1][19:9], write_state,
                             history_head[1][12:11], history_head[1][7:0],
                             history_tail[1][12:11], history_tail[1][7:0]};
  wire [35:0] free_word   = {11'd0, STATE_FREE, 20'd0};
  wire [27:0] write_set   = {history_waiting[1], history_due[1], history_list_head[1], history_list_tail[1]};
  wire [287:0] way_read;

  // Ways 0 to 3 are table A, read at the A set, and ways 4 to 7 table B,
  // read at the B set.
  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : way_block
      (* no_rw_check *)
      reg [35:0] entries [0:511];
      reg [35:0] entry_read;
      localparam [5:0] OWN_PLACE = way < 4 ? way : 16 + way - 4;
      wire [8:0] read_set  = way < 4 ? enter_set : enter_set_b;
      wire [8:0] write_set_number = way < 4 ? history_set[1] : history_set_b[1];

      always @(posedge clk)
        entry_read <= entries[read_set];

      // write D1, free every way after reset
      always @(posedge clk)
        if (clearing)
          entries[clear_set] <= free_word;
        else if (history_entry_we[1] && history_place[1] == OWN_PLACE)
          entries[write_set_number] <= write_word;

      assign way_read[36*way +: 36] = entry_read;
    end
  endgenerate

  // The stash is in flip-flops, and only its valid bits are reset. A
  // decision writes the whole entry, so an entry is never used before its
  // fields are written.
  reg [15:0] stash_valid;
  reg [19:0] stash_flow  [0:15];
  reg [4:0]  stash_state [0:15];
  reg [9:0]  stash_head  [0:15];
  reg [9:0]  stash_tail  [0:15];
  wire       stash_write = history_entry_we[1] && history_place[1][5:4] == PLACE_STASH;

  always @(posedge clk or posedge rst)
    if (rst)
      stash_valid <= 16'd0;
    else if (stash_write)
      stash_valid[history_place[1][3:0]] <= history_held[1];

  always @(posedge clk)
    if (stash_write) begin
      stash_flow[history_place[1][3:0]]  <= history_flow[1];
      stash_state[history_place[1][3:0]] <= write_state;
      stash_head[history_place[1][3:0]]  <= {history_head[1][12:11], history_head[1][7:0]};
      stash_tail[history_place[1][3:0]]  <= {history_tail[1][12:11], history_tail[1][7:0]};
    end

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

  // stage 1: tags compared in pairs of bits, flow compared with the stash, set word read
  // The block RAM output arrives late in the cycle, so only one LUT level follows it.
  reg [47:0]  s2_pairs;
  reg [199:0] s2_way;
  reg [15:0]  s2_stash_hit;
  reg [27:0]  s2_set_word;
  integer     w;
  integer     e;

  // stage 2: states decoded, hit per way, the hit stash entry selected
  // Index 8 of the way arrays is the stash entry that hits. Its fields are
  // taken from the stash a cycle after the comparison, which can only
  // differ where a decision in the window wrote the entry, and such an
  // entry is guarded.
  reg  [7:0]   s2_used;
  reg  [8:0]   s2_parked, s2_hit;
  reg  [116:0] s2_heads, s2_tails;
  reg  [3:0]   s2_stash_index;
  reg  [24:0]  s2_stash_entry;
  reg  [8:0]   s2_guard;
  reg  [3:1]   s2_set_match, s2_set_b_match;
  reg  [15:0]  s2_stash_written;
  reg  [12:0]  s2_read_head;

  always @* begin
    s2_stash_index = 4'd0;
    s2_stash_entry = 25'd0;
    for (e = 0; e < 16; e = e + 1)
      if (s2_stash_hit[e]) begin
        s2_stash_index = s2_stash_index | e[3:0];
        s2_stash_entry = s2_stash_entry | {stash_state[e], stash_head[e], stash_tail[e]};
      end
    for (w = 0; w < 8; w = w + 1) begin
      s2_used[w] = s2_way[25*w + 20 +: 5] != STATE_FREE;
      s2_hit[w]  = s2_used[w] && &s2_pairs[6*w +: 6];
    end
    s2_hit[8] = s2_stash_hit != 16'd0;
    for (w = 0; w < 9; w = w + 1) begin
      s2_parked[w]         = (w == 8 ? s2_stash_entry[24:20] : s2_way[25*w + 20 +: 5]) < 5'd25;
      s2_heads[13*w +: 13] = w == 8 ? vector_of(s2_stash_entry[19:10], head_high_of(s2_stash_entry[24:20])) :
                                      vector_of(s2_way[25*w + 10 +: 10], head_high_of(s2_way[25*w + 20 +: 5]));
      s2_tails[13*w +: 13] = w == 8 ? vector_of(s2_stash_entry[9:0], tail_high_of(s2_stash_entry[24:20])) :
                                      vector_of(s2_way[25*w +: 10], tail_high_of(s2_way[25*w + 20 +: 5]));
    end
  end

  reg  [8:0]   s3_hit, s3_parked;
  reg  [7:0]   s3_used;
  reg  [116:0] s3_tails;
  reg  [3:0]   s3_stash_index;
  reg  [27:0]  s3_set_word;
  reg  [4:1]   s3_flow_match;
  reg  [4:1]   s3_set_match, s3_set_b_match;
  reg  [8:0]   s3_guard_before;
  reg  [12:0]  s3_read_head;

  // Whether a decision that wrote place, in the request's A set (a_match) or
  // its B set (b_match), wrote position n of the request: ways 0 to 3 of
  // table A, ways 4 to 7 of table B, or at 8 the stash entry that the flow hits.
  function writes_place;
    input [5:0]   place;
    input         a_match;
    input         b_match;
    input [3:0]   stash_index;
    input integer n;
    writes_place = n == 8 ? place == {PLACE_STASH, stash_index} :
                   n >= 4 ? b_match && place == {PLACE_B, 2'd0, n[1:0]} :
                            a_match && place == {PLACE_A, 2'd0, n[1:0]};
  endfunction

  function [5:0] place_of;
    input integer n;
    input [3:0]   stash_index;
    place_of = n == 8 ? {PLACE_STASH, stash_index} : n >= 4 ? {PLACE_B, 2'd0, n[1:0]} : {PLACE_A, 2'd0, n[1:0]};
  endfunction

  // Guard the places that D4 to D6 wrote in stage 2, where those decisions
  // are known, and take the head from the read there. D3 needs no guard on
  // the way to the link address: it can only write a place that the read
  // shows holding the flow if it is of the same flow, or if a release of
  // the flow in D4 to D6 freed the place first, and both are forwarded.
  integer j;

  always @* begin
    s2_stash_written = 16'd0;
    for (j = 1; j <= 3; j = j + 1)
      if (history_entry_we[j] && history_place[j][5:4] == PLACE_STASH)
        s2_stash_written[history_place[j][3:0]] = 1'b1;
    for (w = 0; w < 8; w = w + 1) begin
      s2_guard[w] = 1'b0;
      for (j = 1; j <= 3; j = j + 1)
        if (history_entry_we[j] && writes_place(history_place[j], s2_set_match[j], s2_set_b_match[j], 4'd0, w))
          s2_guard[w] = 1'b1;
    end
    s2_guard[8] = (s2_stash_hit & s2_stash_written) != 16'd0;
    s2_read_head = 13'd0;
    for (w = 0; w < 9; w = w + 1)
      if (s2_hit[w] && !s2_guard[w])
        s2_read_head = s2_read_head | s2_heads[13*w +: 13];
  end

  // stage 3: the head of the flow from D3 to D6 of its decision or the read,
  // or the retry's own vector, addresses the links, and the flow state is
  // taken from the read with the guards of D3 to D6
  reg  [8:0]  s3_guard;
  reg  [12:0] s3_head;
  reg         s3_read_held, s3_read_parked;
  reg  [12:0] s3_read_tail;
  reg  [5:0]  s3_read_place;

  always @* begin
    for (w = 0; w < 9; w = w + 1)
      s3_guard[w] = s3_guard_before[w] ||
                    history_entry_we[1] &&
                    writes_place(history_place[1], s3_set_match[1], s3_set_b_match[1], s3_stash_index, w);
    s3_read_held   = 1'b0;
    s3_read_parked = 1'b0;
    s3_read_tail   = 13'd0;
    s3_read_place  = 6'd0;
    for (w = 0; w < 9; w = w + 1)
      if (s3_hit[w] && !s3_guard[w]) begin
        s3_read_held   = 1'b1;
        s3_read_parked = s3_read_parked | s3_parked[w];
        s3_read_tail   = s3_read_tail | s3_tails[13*w +: 13];
        s3_read_place  = s3_read_place | place_of(w, s3_stash_index);
      end
    s3_head = s3_read_head;
    for (j = 4; j >= 1; j = j - 1)
      if (s3_flow_match[j])
        s3_head = history_head[j];
    link_read_address = link_address(s3_kind == KIND_RETRY ? s3_vector : s3_head);
  end

  reg  [8:0]   s4_hit;
  reg  [7:0]   s4_used;
  reg          s4_read_held, s4_read_parked;
  reg  [12:0]  s4_read_head, s4_read_tail;
  reg  [5:0]   s4_read_place;
  reg  [3:0]   s4_stash_index;
  reg  [27:0]  s4_set_word;
  reg  [8:0]   s4_guard_before;
  reg  [5:1]   s4_flow_match;
  reg  [5:1]   s4_set_match, s4_set_b_match;

  // stage 4: flow state and its place, set state and the free ways of both
  // sets from D2 to D6 of its decision, else the read, and the two lowest
  // free stash entries from the valid bits with D2 merged
  // The flow state read needs no guard of D2, for the reason given for D3
  // in stage 2. The guard is kept for the place check below.
  reg  [8:0]  s4_read_hit;
  reg         r_held, r_parked, r_linked;
  reg  [12:0] r_head, r_tail, r_link;
  reg  [5:0]  r_place;
  reg  [7:0]  r_taken_found, r_taken;
  reg         r_waiting, r_due, r_list_linked;
  reg  [12:0] r_list_head, r_list_tail, r_list_link;
  reg  [15:0] r_stash_free;
  reg  [7:0]  r_used;
  reg  [2:0]  r_free_a, r_free_b;
  reg  [1:0]  r_lowest_a, r_second_a, r_lowest_b, r_second_b;
  reg  [4:0]  r_choose_a, r_choose_b;
  reg         r_stash_first_found, r_stash_second_found;
  reg  [3:0]  r_stash_first, r_stash_second;

  always @* begin
    for (w = 0; w < 9; w = w + 1)
      s4_read_hit[w] = s4_hit[w] && !s4_guard_before[w] &&
                       !(history_entry_we[1] &&
                         writes_place(history_place[1], s4_set_match[1], s4_set_b_match[1], s4_stash_index, w));
    r_held   = s4_read_held;
    r_parked = s4_read_parked;
    r_head   = s4_read_head;
    r_tail   = s4_read_tail;
    r_place  = s4_read_place;
    r_linked = 1'b0;
    r_link   = 13'd0;
    for (j = 5; j >= 1; j = j - 1)
      if (s4_flow_match[j]) begin
        r_held   = history_held[j];
        r_parked = history_parked[j];
        r_head   = history_head[j];
        r_tail   = history_tail[j];
        r_place  = history_place[j];
        r_linked = history_linked[j];
        r_link   = history_link[j];
      end

    r_taken_found = 8'd0;
    r_taken       = 8'd0;
    for (j = 5; j >= 1; j = j - 1)
      for (w = 0; w < 8; w = w + 1)
        if (history_entry_we[j] && writes_place(history_place[j], s4_set_match[j], s4_set_b_match[j], 4'd0, w)) begin
          r_taken_found[w] = 1'b1;
          r_taken[w]       = history_held[j];
        end

    // Choose the table of a new lock for each way that D1 can change it:
    // unchanged, a way of the A set taken or freed, a way of the B set taken
    // or freed. D1 takes only the lowest free way of a set, because it sees
    // the same ways, so stage 5 merely selects.
    r_used = r_taken_found & r_taken | ~r_taken_found & s4_used;
    r_free_a = {2'd0, !r_used[0]} + {2'd0, !r_used[1]} + {2'd0, !r_used[2]} + {2'd0, !r_used[3]};
    r_free_b = {2'd0, !r_used[4]} + {2'd0, !r_used[5]} + {2'd0, !r_used[6]} + {2'd0, !r_used[7]};
    r_lowest_a = !r_used[0] ? 2'd0 : !r_used[1] ? 2'd1 : !r_used[2] ? 2'd2 : 2'd3;
    r_second_a = !r_used[0] && !r_used[1] ? 2'd1 : !r_used[2] && (!r_used[0] || !r_used[1]) ? 2'd2 : 2'd3;
    r_lowest_b = !r_used[4] ? 2'd0 : !r_used[5] ? 2'd1 : !r_used[6] ? 2'd2 : 2'd3;
    r_second_b = !r_used[4] && !r_used[5] ? 2'd1 : !r_used[6] && (!r_used[4] || !r_used[5]) ? 2'd2 : 2'd3;
    r_choose_a[0] = r_free_a != 3'd0 && r_free_a >= r_free_b;
    r_choose_a[1] = r_free_a > 3'd1 && r_free_a - 3'd1 >= r_free_b;
    r_choose_a[2] = r_free_a + 3'd1 >= r_free_b;
    r_choose_a[3] = r_free_a != 3'd0 && r_free_a + 3'd1 >= r_free_b;
    r_choose_a[4] = r_free_a != 3'd0 && r_free_a >= r_free_b + 3'd1;
    r_choose_b[0] = !r_choose_a[0] && r_free_b != 3'd0;
    r_choose_b[1] = !r_choose_a[1] && r_free_b != 3'd0;
    r_choose_b[2] = !r_choose_a[2] && r_free_b != 3'd0;
    r_choose_b[3] = !r_choose_a[3] && r_free_b > 3'd1;
    r_choose_b[4] = !r_choose_a[4];

    r_stash_free = ~stash_valid;
    if (stash_write)
      r_stash_free[history_place[1][3:0]] = !history_held[1];
    r_stash_first_found  = 1'b0;
    r_stash_second_found = 1'b0;
    r_stash_first        = 4'd0;
    r_stash_second       = 4'd0;
    for (e = 15; e >= 0; e = e - 1)
      if (r_stash_free[e]) begin
        r_stash_second_found = r_stash_first_found;
        r_stash_second       = r_stash_first;
        r_stash_first_found  = 1'b1;
        r_stash_first        = e[3:0];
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
  reg [5:0]  s5_place;
  reg [12:0] s5_head, s5_tail, s5_link, s5_next;
  reg [7:0]  s5_taken, s5_from_read;
  reg [4:0]  s5_choose_a, s5_choose_b;
  reg [1:0]  s5_lowest_a, s5_second_a, s5_lowest_b, s5_second_b;
  reg [2:0]  s5_free_a, s5_free_b;
  reg        s5_stash_first_found, s5_stash_second_found;
  reg [3:0]  s5_stash_first, s5_stash_second;
  reg        s5_waiting, s5_due, s5_list_linked;
  reg [12:0] s5_list_head, s5_list_tail, s5_list_link;
  reg        s5_flow_match, s5_set_match, s5_set_b_match;

  // stage 5: decide with D1 merged
  reg        cur_held, cur_parked, cur_linked;
  reg [5:0]  cur_place;
  reg [12:0] cur_head, cur_tail, cur_link;
  reg        cur_waiting, cur_due, cur_list_linked;
  reg [12:0] cur_list_head, cur_list_tail, cur_list_link;
  reg        stash_found;
  reg [3:0]  stash_entry;
  reg        d1_takes_a, d1_frees_a, d1_takes_b, d1_frees_b;
  reg        choose_a, choose_b;
  reg [1:0]  way_a, way_b;
  reg        place_found;
  reg [5:0]  free_place;
  reg        new_held, new_parked, new_linked;
  reg [5:0]  new_place;
  reg [12:0] new_head, new_tail, new_link;
  reg        new_waiting, new_due, new_list_linked;
  reg [12:0] new_list_head, new_list_tail, new_list_link;
  reg        entry_write, next_write, due_push;
  reg [12:0] next_address;
  reg        take_place, park, join_list, leave_list;
  reg        done_send, done_retried, done_handed;
  reg [12:0] done_vector;
  reg        seal_waited, release_unheld;

  always @* begin
    cur_held   = s5_held;
    cur_parked = s5_parked;
    cur_head   = s5_head;
    cur_tail   = s5_tail;
    cur_place  = s5_place;
    cur_linked = s5_linked;
    cur_link   = s5_link;
    if (s5_flow_match) begin
      cur_held   = history_held[1];
      cur_parked = history_parked[1];
      cur_head   = history_head[1];
      cur_tail   = history_tail[1];
      cur_place  = history_place[1];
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

    // merge D1 into the ways of both sets and the free stash entries
    d1_takes_a = history_entry_we[1] && history_took && history_place[1][5:4] == PLACE_A && s5_set_match;
    d1_frees_a = history_entry_we[1] && !history_held[1] && history_place[1][5:4] == PLACE_A && s5_set_match;
    d1_takes_b = history_entry_we[1] && history_took && history_place[1][5:4] == PLACE_B && s5_set_b_match;
    d1_frees_b = history_entry_we[1] && !history_held[1] && history_place[1][5:4] == PLACE_B && s5_set_b_match;
    choose_a = d1_takes_a ? s5_choose_a[1] : d1_frees_a ? s5_choose_a[2] : d1_takes_b ? s5_choose_a[3] :
               d1_frees_b ? s5_choose_a[4] : s5_choose_a[0];
    choose_b = d1_takes_a ? s5_choose_b[1] : d1_frees_a ? s5_choose_b[2] : d1_takes_b ? s5_choose_b[3] :
               d1_frees_b ? s5_choose_b[4] : s5_choose_b[0];
    way_a = d1_takes_a ? s5_second_a :
            d1_frees_a && (s5_free_a == 3'd0 || history_place[1][1:0] < s5_lowest_a) ? history_place[1][1:0] :
            s5_lowest_a;
    way_b = d1_takes_b ? s5_second_b :
            d1_frees_b && (s5_free_b == 3'd0 || history_place[1][1:0] < s5_lowest_b) ? history_place[1][1:0] :
            s5_lowest_b;
    stash_found = s5_stash_first_found;
    stash_entry = s5_stash_first;
    if (stash_write && history_held[1] && history_place[1][3:0] == s5_stash_first) begin
      stash_found = s5_stash_second_found;
      stash_entry = s5_stash_second;
    end else if (stash_write && !history_held[1] && (!s5_stash_first_found || history_place[1][3:0] < s5_stash_first)) begin
      stash_found = 1'b1;
      stash_entry = history_place[1][3:0];
    end

    // place a new lock in the less full set, ties to table A, else the stash
    place_found = choose_a || choose_b || stash_found;
    free_place  = choose_a ? {PLACE_A, 2'd0, way_a} : choose_b ? {PLACE_B, 2'd0, way_b} : {PLACE_STASH, stash_entry};

    // sort the request into its case
    take_place = 1'b0;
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
      else if (!place_found)
        join_list = 1'b1;
      else
        take_place = 1'b1;
    end
    if (s5_valid && s5_kind == KIND_RETRY) begin
      leave_list = cur_held || place_found;
      park       = cur_held;
      take_place = !cur_held && place_found;
    end

    new_held        = cur_held;
    new_parked      = cur_parked && cur_held;
    new_head        = cur_head;
    new_tail        = cur_tail;
    new_place       = cur_place;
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

    // take the chosen place
    if (take_place) begin
      done_send   = 1'b1;
      new_held    = 1'b1;
      new_parked  = 1'b0;
      new_place   = free_place;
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
          // Free the place. A freed way of table A makes a closed set due
          // unless its head has the token, because only that head can take it.
          new_held = 1'b0;
          if (cur_place[5:4] == PLACE_A && cur_waiting && !cur_due && !(token_valid && token_set == s5_set)) begin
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

  // Place each new lock again from the merged ways, as the chapter states
  // the rule, and stop where the choice prepared in stage 4 differs.
  reg [7:0] check_taken;
  reg [2:0] check_free_a, check_free_b;
  reg       check_found;
  reg [5:0] check_place;
  integer   check_way;

  always @* begin
    check_taken = s5_taken;
    for (check_way = 0; check_way < 8; check_way = check_way + 1)
      if (history_entry_we[1] && writes_place(history_place[1], s5_set_match, s5_set_b_match, 4'd0, check_way))
        check_taken[check_way] = history_held[1];
    check_free_a = {2'd0, !check_taken[0]} + {2'd0, !check_taken[1]} + {2'd0, !check_taken[2]} + {2'd0, !check_taken[3]};
    check_free_b = {2'd0, !check_taken[4]} + {2'd0, !check_taken[5]} + {2'd0, !check_taken[6]} + {2'd0, !check_taken[7]};
    check_found  = 1'b1;
    if (check_free_a != 3'd0 && check_free_a >= check_free_b)
      check_place = {PLACE_A, 2'd0, !check_taken[0] ? 2'd0 : !check_taken[1] ? 2'd1 : !check_taken[2] ? 2'd2 : 2'd3};
    else if (check_free_b != 3'd0)
      check_place = {PLACE_B, 2'd0, !check_taken[4] ? 2'd0 : !check_taken[5] ? 2'd1 : !check_taken[6] ? 2'd2 : 2'd3};
    else begin
      check_place = {PLACE_STASH, stash_entry};
      check_found = stash_found;
    end
  end

  always @(posedge clk)
    if (reset_seen && s5_valid && (s5_kind == KIND_SEAL || s5_kind == KIND_RETRY) &&
        (check_found != place_found || check_found && check_place != free_place)) begin
      $display("ERROR: %t lock_table: new lock of flow %h placed at %h (found %b), the ways give %h (found %b)",
               $time, s5_flow, free_place, place_found, check_place, check_found);
      $stop;
    end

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
      if (s5_kind == KIND_WAKE && cur_list_head[12:11] != s5_vector[12:11]) begin
        $display("ERROR: %t lock_table: wake request for set %0d entered on the room of slice %0d, its head is in slice %0d",
                 $time, s5_set, s5_vector[12:11], cur_list_head[12:11]);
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
  reg [7:0] way_collision [1:5];
  reg [7:0] way_used_3, way_used_4;
  reg       link_collision_4, link_collision_5;
  integer   stage;

  always @(posedge clk) begin
    for (w = 0; w < 8; w = w + 1)
      way_collision[1][w] <= clearing ? clear_set == (w < 4 ? enter_set : enter_set_b) :
                             history_entry_we[1] && history_place[1] == place_of(w, 4'd0) &&
                             (w < 4 ? history_set[1] == enter_set : history_set_b[1] == enter_set_b);
    for (stage = 2; stage <= 5; stage = stage + 1)
      way_collision[stage] <= way_collision[stage - 1];
    link_collision_4 <= history_next_we && link_write_address == link_read_address;
    link_collision_5 <= link_collision_4;
  end

  // mark the way words taken from the read
  reg [7:0] way_used;
  always @(posedge clk)
    for (w = 0; w < 8; w = w + 1) begin
      way_used_3[w] <= s3_valid && s3_kind != KIND_RETRY && !s3_guard[w] && s3_flow_match == 4'd0;
      way_used_4[w] <= way_used_3[w] ||
                       s4_valid && !s4_guard_before[w] && s4_flow_match == 5'd0 &&
                       !(history_entry_we[1] &&
                         writes_place(history_place[1], s4_set_match[1], s4_set_b_match[1], 4'd0, w));
    end

  always @* begin
    for (w = 0; w < 8; w = w + 1)
      way_used[w] = way_used_4[w] ||
                    s5_valid && s5_from_read[w] &&
                    !(history_entry_we[1] && writes_place(history_place[1], s5_set_match, s5_set_b_match, 4'd0, w));
  end

  generate
    for (way = 0; way < 8; way = way + 1) begin : way_check
      read_collision_check #(.MEMORY(way < 4 ? "table A way" : "table B way")) check (
        .clk(clk), .rst(rst), .collision(way_collision[5][way]), .used(way_used[way]));
    end
  endgenerate

  // Stop when the read of a request finds its flow in two places, or in a
  // place other than the one that its forwarded state names.
  integer places;
  integer place_check;
  always @* begin
    places = 0;
    for (place_check = 0; place_check < 9; place_check = place_check + 1)
      places = places + {31'd0, s4_read_hit[place_check]};
  end

  always @(posedge clk)
    if (reset_seen && s4_valid && s4_kind != KIND_WAKE) begin
      for (w = 0; w < 9; w = w + 1)
        if (s4_read_hit[w] && s4_flow_match != 5'd0 && !(r_held && r_place == place_of(w, s4_stash_index))) begin
          $display("ERROR: %t lock_table: flow %h found in place %h, its decisions in the window name %h held %b",
                   $time, s4_flow, place_of(w, s4_stash_index), r_place, r_held);
          $stop;
        end
      if (places > 1) begin
        $display("ERROR: %t lock_table: flow %h found in %0d places (ways of A and B %b, stash %b)",
                 $time, s4_flow, places, s4_read_hit[7:0], s4_read_hit[8]);
        $stop;
      end
    end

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
      retry_set_b     <= 9'd0;
      release_age     <= 7'd0;
      seals_held      <= 1'b0;
      retry_slot      <= 11'd0;
      due_write       <= 9'd0;
      due_read        <= 9'd0;
      due_stored      <= 10'd0;
      due_head_valid  <= 1'b0;
      due_head        <= 9'd0;
      due_head_slice  <= 2'd0;
      wake_room       <= 1'b0;
      token_valid     <= 1'b0;
      token_set       <= 9'd0;
      token_known     <= 1'b0;
      token_vector    <= 13'd0;
      s1_valid <= 1'b0; s2_valid <= 1'b0; s3_valid <= 1'b0; s4_valid <= 1'b0; s5_valid <= 1'b0;
      s1_kind <= 2'd0; s2_kind <= 2'd0; s3_kind <= 2'd0; s4_kind <= 2'd0; s5_kind <= 2'd0;
      s1_flow <= 20'd0; s2_flow <= 20'd0; s3_flow <= 20'd0; s4_flow <= 20'd0; s5_flow <= 20'd0;
      s1_vector <= 13'd0; s2_vector <= 13'd0; s3_vector <= 13'd0; s4_vector <= 13'd0; s5_vector <= 13'd0;
      s1_set <= 9'd0; s2_set <= 9'd0; s3_set <= 9'd0; s4_set <= 9'd0; s5_set <= 9'd0;
      s1_set_b <= 9'd0; s2_set_b <= 9'd0; s3_set_b <= 9'd0; s4_set_b <= 9'd0; s5_set_b <= 9'd0;
      s2_pairs <= 48'd0; s2_way <= {8{STATE_FREE, 20'd0}}; s2_stash_hit <= 16'd0; s2_set_word <= 28'd0;
      s3_hit <= 9'd0; s3_used <= 8'd0; s3_parked <= 9'd0; s3_tails <= 117'd0;
      s3_stash_index <= 4'd0; s3_set_word <= 28'd0; s3_flow_match <= 4'd0; s3_set_match <= 4'd0;
      s3_set_b_match <= 4'd0; s2_set_match <= 3'd0; s2_set_b_match <= 3'd0; s3_guard_before <= 9'd0; s3_read_head <= 13'd0;
      s4_hit <= 9'd0; s4_used <= 8'd0; s4_read_held <= 1'b0; s4_read_parked <= 1'b0; s4_read_head <= 13'd0;
      s4_read_tail <= 13'd0; s4_read_place <= 6'd0;
      s4_stash_index <= 4'd0; s4_set_word <= 28'd0; s4_guard_before <= 9'd0; s4_flow_match <= 5'd0;
      s4_set_match <= 5'd0; s4_set_b_match <= 5'd0;
      s5_held <= 1'b0; s5_parked <= 1'b0; s5_place <= 6'd0; s5_linked <= 1'b0;
      s5_head <= 13'd0; s5_tail <= 13'd0; s5_link <= 13'd0; s5_next <= 13'd0;
      s5_taken <= 8'd0; s5_from_read <= 8'd0; s5_choose_a <= 5'd0; s5_choose_b <= 5'd0;
      s5_lowest_a <= 2'd0; s5_second_a <= 2'd0; s5_lowest_b <= 2'd0; s5_second_b <= 2'd0;
      s5_free_a <= 3'd0; s5_free_b <= 3'd0;
      s5_stash_first_found <= 1'b0; s5_stash_second_found <= 1'b0; s5_stash_first <= 4'd0; s5_stash_second <= 4'd0;
      s5_waiting <= 1'b0; s5_due <= 1'b0; s5_list_linked <= 1'b0;
      s5_list_head <= 13'd0; s5_list_tail <= 13'd0; s5_list_link <= 13'd0;
      s5_flow_match <= 1'b0; s5_set_match <= 1'b0; s5_set_b_match <= 1'b0;
      history_next_we       <= 1'b0;
      history_next_address  <= 13'd0;
      history_next_data     <= 13'd0;
      history_due_push      <= 1'b0;
      history_due_slice     <= 2'd0;
      history_took       <= 1'b0;
      for (h = 1; h <= 6; h = h + 1) begin
        history_valid[h]       <= 1'b0;
        history_has_flow[h]    <= 1'b0;
        history_flow[h]        <= 20'd0;
        history_set[h]         <= 9'd0;
        history_set_b[h]       <= 9'd0;
        history_held[h]        <= 1'b0;
        history_parked[h]      <= 1'b0;
        history_head[h]        <= 13'd0;
        history_tail[h]        <= 13'd0;
        history_place[h]       <= 6'd0;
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

      // Keep the room of the due head's slice in a register of its own, of
      // the same age as done_room, to keep a multiplexer off the choice of a seal.
      wake_room <= done_count[5*due_next_slice +: 5] <= 5'd9;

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
        retry_set_b <= set_b_of(seal_flow_in[20*retry_arrival +: 20]);
        retry_slot  <= seal_slot_in[11*retry_arrival +: 11];
      end else if (retry_go)
        retry_valid <= 1'b0;

      // due queue
      if (history_due_push)
        due_write <= due_write + 1'b1;
      if (due_fetch) begin
        {due_head_slice, due_head} <= due_sets[due_read];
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

      // count the cycles that the release at the head has waited
      if (release_go || !release_head_valid)
        release_age <= 7'd0;
      else if (release_age != RELEASE_PATIENCE)
        release_age <= release_age + 1'b1;
      seals_held <= release_head_valid && !release_go && release_age == RELEASE_PATIENCE;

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
      s1_set_b  <= enter_set_b;

      // stage 2
      s2_valid  <= s1_valid;
      s2_kind   <= s1_kind;
      s2_flow   <= s1_flow;
      s2_vector <= s1_vector;
      s2_set    <= s1_set;
      s2_set_b  <= s1_set_b;
      s2_set_match[1]   <= s5_valid && s5_set == s1_set;
      s2_set_b_match[1] <= s5_valid && s5_set_b == s1_set_b;
      for (h = 2; h <= 3; h = h + 1) begin
        s2_set_match[h]   <= history_valid[h - 1] && history_set[h - 1] == s1_set;
        s2_set_b_match[h] <= history_valid[h - 1] && history_set_b[h - 1] == s1_set_b;
      end
      for (w = 0; w < 8; w = w + 1) begin
        for (h = 0; h < 5; h = h + 1)
          s2_pairs[6*w + h] <= way_read[36*w + 25 + 2*h +: 2] == s1_flow[9 + 2*h +: 2];
        s2_pairs[6*w + 5]     <= way_read[36*w + 35] == s1_flow[19];
        s2_way[25*w +: 25]    <= way_read[36*w +: 25];
      end
      for (e = 0; e < 16; e = e + 1)
        s2_stash_hit[e] <= stash_valid[e] && stash_flow[e] == s1_flow;
      s2_set_word <= set_words[s1_set];

      // stage 3, with the flows and sets of D1 to D4 it will see
      s3_valid    <= s2_valid;
      s3_kind     <= s2_kind;
      s3_flow     <= s2_flow;
      s3_vector   <= s2_vector;
      s3_set      <= s2_set;
      s3_set_b    <= s2_set_b;
      s3_hit      <= s2_hit;
      s3_used     <= s2_used;
      s3_parked   <= s2_parked;
      s3_tails    <= s2_tails;
      s3_stash_index <= s2_stash_index;
      s3_guard_before <= s2_guard;
      s3_read_head    <= s2_read_head;
      s3_set_word <= s2_set_word;
      s3_flow_match[1]  <= s5_valid && s5_kind != KIND_WAKE && s2_kind != KIND_WAKE && s5_flow == s2_flow;
      s3_set_match[1]   <= s5_valid && s5_set == s2_set;
      s3_set_b_match[1] <= s5_valid && s5_set_b == s2_set_b;
      for (h = 2; h <= 4; h = h + 1) begin
        s3_flow_match[h]  <= history_valid[h - 1] && history_has_flow[h - 1] && s2_kind != KIND_WAKE &&
                             history_flow[h - 1] == s2_flow;
        s3_set_match[h]   <= s2_set_match[h - 1];
        s3_set_b_match[h] <= s2_set_b_match[h - 1];
      end

      // stage 4
      s4_valid        <= s3_valid;
      s4_kind         <= s3_kind;
      s4_flow         <= s3_flow;
      s4_vector       <= s3_vector;
      s4_set          <= s3_set;
      s4_set_b        <= s3_set_b;
      s4_hit          <= s3_hit;
      s4_used         <= s3_used;
      s4_read_held    <= s3_read_held;
      s4_read_parked  <= s3_read_parked;
      s4_read_head    <= s3_read_head;
      s4_read_tail    <= s3_read_tail;
      s4_read_place   <= s3_read_place;
      s4_stash_index  <= s3_stash_index;
      s4_set_word     <= s3_set_word;
      s4_guard_before <= s3_guard;
      s4_flow_match   <= {s3_flow_match, s5_valid && s5_kind != KIND_WAKE && s3_kind != KIND_WAKE &&
                                         s5_flow == s3_flow};
      s4_set_match    <= {s3_set_match, s5_valid && s5_set == s3_set};
      s4_set_b_match  <= {s3_set_b_match, s5_valid && s5_set_b == s3_set_b};

      // stage 5
      s5_valid       <= s4_valid;
      s5_kind        <= s4_kind;
      s5_flow        <= s4_flow;
      s5_vector      <= s4_vector;
      s5_set         <= s4_set;
      s5_set_b       <= s4_set_b;
      s5_held        <= r_held;
      s5_parked      <= r_parked;
      s5_head        <= r_head;
      s5_tail        <= r_tail;
      s5_place       <= r_place;
      s5_linked      <= r_linked;
      s5_link        <= r_link;
      s5_next        <= link_read;
      s5_taken       <= r_used;
      s5_from_read   <= ~r_taken_found;
      s5_choose_a    <= r_choose_a;
      s5_choose_b    <= r_choose_b;
      s5_lowest_a    <= r_lowest_a;
      s5_second_a    <= r_second_a;
      s5_lowest_b    <= r_lowest_b;
      s5_second_b    <= r_second_b;
      s5_free_a      <= r_free_a;
      s5_free_b      <= r_free_b;
      s5_stash_first_found  <= r_stash_first_found;
      s5_stash_second_found <= r_stash_second_found;
      s5_stash_first        <= r_stash_first;
      s5_stash_second       <= r_stash_second;
      s5_waiting     <= r_waiting;
      s5_due         <= r_due;
      s5_list_head   <= r_list_head;
      s5_list_tail   <= r_list_tail;
      s5_list_linked <= r_list_linked;
      s5_list_link   <= r_list_link;
      s5_flow_match  <= s5_valid && s5_kind != KIND_WAKE && s4_kind != KIND_WAKE && s5_flow == s4_flow;
      s5_set_match   <= s5_valid && s5_set == s4_set;
      s5_set_b_match <= s5_valid && s5_set_b == s4_set_b;

      // D1, and the older decisions move on
      history_valid[1]       <= s5_valid;
      history_has_flow[1]    <= s5_kind != KIND_WAKE;
      history_flow[1]        <= s5_flow;
      history_set[1]         <= s5_set;
      history_set_b[1]       <= s5_set_b;
      history_held[1]        <= new_held;
      history_parked[1]      <= new_parked;
      history_head[1]        <= new_head;
      history_tail[1]        <= new_tail;
      history_place[1]       <= new_place;
      history_linked[1]      <= new_linked;
      history_link[1]        <= new_link;
      history_entry_we[1]    <= entry_write;
      history_took        <= take_place;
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
      history_due_slice      <= new_list_head[12:11];
      for (h = 2; h <= 6; h = h + 1) begin
        history_valid[h]       <= history_valid[h - 1];
        history_has_flow[h]    <= history_has_flow[h - 1];
        history_flow[h]        <= history_flow[h - 1];
        history_set[h]         <= history_set[h - 1];
        history_set_b[h]       <= history_set_b[h - 1];
        history_held[h]        <= history_held[h - 1];
        history_parked[h]      <= history_parked[h - 1];
        history_head[h]        <= history_head[h - 1];
        history_tail[h]        <= history_tail[h - 1];
        history_place[h]       <= history_place[h - 1];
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
