// Lock table against a reference
`timescale 1ns / 1ps

module lock_table_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  reg  [3:0]  seal_valid = 4'd0;
  reg  [79:0] seal_flow  = 80'd0;
  reg  [43:0] seal_slot  = 44'd0;
  reg  [3:0]  seal_retry = 4'd0;
  wire [3:0]  seal_credit;
  reg         release_valid = 1'b0;
  reg  [19:0] release_flow  = 20'd0;
  wire        release_credit;
  wire [3:0]  done_valid;
  wire [43:0] done_slot;
  wire [3:0]  done_retry;
  wire [3:0]  done_handover;
  reg  [3:0]  done_credit = 4'd0;
  wire [1:0]  stat_increment;

  lock_table dut (
    .clk            (clk),
    .rst            (rst),
    .seal_valid     (seal_valid),
    .seal_flow      (seal_flow),
    .seal_slot      (seal_slot),
    .seal_retry     (seal_retry),
    .seal_credit    (seal_credit),
    .release_valid  (release_valid),
    .release_flow   (release_flow),
    .release_credit (release_credit),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_retry     (done_retry),
    .done_handover  (done_handover),
    .done_credit    (done_credit),
    .stat_increment (stat_increment)
  );

  // A flow is found by search from its set in table A and its set in table
  // B, and each such pair of sets holds exactly four flows. A background of
  // held locks fills A sets 400 and 402 to 404 and B sets 400, 402 and 403
  // where a phase needs them full. In the random phases it also holds B sets
  // 20 and 21, two ways of B sets 22 and 23 and ten stash entries. Flows 0
  // to 7 share A set 5 and B sets 20 and 21, so they take A ways or the
  // stash. Flows 8 to 15 share A set 9 and B sets 22 and 23. Flows 16 to 19
  // share A set 402 and B set 402, so they take only the stash. Flows from
  // 20 on come in groups of six per A set, sets 100 to 179, for the rounds
  // that make 80 sets due at once. Four of each group have the full B set
  // 400 and take the A ways, and the other two, of B sets 402 and 403, take
  // the stash or wait. The five flows from 500 on share A set 300 for the
  // starvation phase. The directed phases add further flows.
  localparam FLOWS        = 2048;
  localparam STARVE       = 500;
  localparam STARVE_SET   = 300;
  localparam STARVE_LIMIT = 20000;
  localparam POOL         = 16;
  localparam RANDOM       = 20;
  localparam GROUPS       = 80;
  localparam VECTORS      = 160;
  localparam LISTED       = 256;
  localparam LONG_HOLD    = 2000;
  localparam STASH        = 16;
  localparam SETTLE       = 16;
  localparam [8:0] FULL_A = 9'd400, HELPER_A = 9'd401;
  localparam [8:0] FULL_B = 9'd400, HELPER_B = 9'd401;

  reg [19:0] flow_id [0:FLOWS-1];
  reg [11:0] flow_lookup [0:1048575];
  integer    flow_count = 0;
  integer    index;

  // With +one_table the reference has table A alone, without table B and
  // the stash.
  reg        two_tables = 1'b1;

  function [8:0] set_of;
    input [19:0] flow;
    set_of = flow[8:0] ^ flow[17:9] ^ {7'd0, flow[19:18]};
  endfunction

  // rev9(flow[8:0]) ^ M(flow[17:9]) ^ {7'b0, flow[19:18]}, M by the bits of y that each output takes
  function [8:0] set_b_of;
    input [19:0] flow;
    reg   [8:0]  low, y, reversed, mixed;
    integer      bit_index;
    begin
      low = flow[8:0];
      y   = flow[17:9];
      for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1)
        reversed[bit_index] = low[8 - bit_index];
      mixed = {y[0] ^ y[4], y[1] ^ y[7], y[2] ^ y[6], y[0] ^ y[3] ^ y[4], y[4] ^ y[5],
               y[2] ^ y[5] ^ y[8], y[5] ^ y[8], y[7], y[8]};
      set_b_of = reversed ^ mixed ^ {7'd0, flow[19:18]};
    end
  endfunction

  // the n-th of the four flows with A set a and B set b, by search over the tags
  function [19:0] flow_of_pair;
    input [8:0]  a;
    input [8:0]  b;
    input integer n;
    integer       tag, found;
    reg   [19:0]  candidate;
    begin
      found = 0;
      flow_of_pair = 20'd0;
      for (tag = 0; tag < 2048; tag = tag + 1) begin
        candidate = {tag[10:0], a ^ tag[8:0] ^ {7'd0, tag[10:9]}};
        if (set_b_of(candidate) == b) begin
          if (found == n)
            flow_of_pair = candidate;
          found = found + 1;
        end
      end
      if (found != 4)
        $display("ERROR: A set %0d and B set %0d hold %0d flows, not 4", a, b, found);
    end
  endfunction

  function known_flow;
    input [19:0] flow;
    known_flow = ^flow_lookup[flow] !== 1'bx && flow_id[flow_lookup[flow]] == flow;
  endfunction

  // index of a flow of a pair of sets, added to the table when new
  function integer pair_flow;
    input [8:0]  a;
    input [8:0]  b;
    input integer n;
    reg   [19:0] flow;
    begin
      flow = flow_of_pair(a, b, n);
      if (known_flow(flow))
        pair_flow = flow_lookup[flow];
      else begin
        pair_flow = flow_count;
        flow_id[flow_count] = flow;
        flow_lookup[flow] = flow_count;
        flow_count = flow_count + 1;
      end
    end
  endfunction

  function [10:0] slot_of;
    input integer k;
    slot_of = 11'd8 * k[10:0] + k[10:0] % 11'd8;
  endfunction

  integer added, member;

  initial begin
    for (index = 0; index < 4; index = index + 1) begin
      added = pair_flow(9'd5, 9'd20, index);
      added = pair_flow(9'd5, 9'd21, index);
    end
    for (index = 0; index < 4; index = index + 1) begin
      added = pair_flow(9'd9, 9'd22, index);
      added = pair_flow(9'd9, 9'd23, index);
    end
    for (index = 0; index < 4; index = index + 1)
      added = pair_flow(FULL_A + 9'd2, FULL_B + 9'd2, index);
    for (index = 0; index < GROUPS; index = index + 1) begin
      for (member = 0; member < 4; member = member + 1)
        added = pair_flow(9'd100 + index[8:0], FULL_B, member);
      added = pair_flow(9'd100 + index[8:0], FULL_B + 9'd2, 0);
      added = pair_flow(9'd100 + index[8:0], FULL_B + 9'd3, 0);
    end
    for (index = 0; index < 4; index = index + 1)
      added = pair_flow(STARVE_SET, FULL_B, index);
    added = pair_flow(STARVE_SET, FULL_B + 9'd2, 0);
  end

  // vectors: global index slice * VECTORS + k, slot 8 k + k mod 8
  localparam IDLE = 2'd0, SEALED = 2'd1, HOLDING = 2'd2;
  localparam [1:0] KIND_SEAL = 2'd0, KIND_RETRY = 2'd1, KIND_RELEASE = 2'd2, KIND_WAKE = 2'd3;
  localparam NOWHERE = 0, IN_A = 1, IN_B = 2, IN_STASH = 3;
  reg [1:0]  vector_state [0:4*VECTORS-1];
  integer    vector_flow  [0:4*VECTORS-1];
  integer    hold_until   [0:4*VECTORS-1];
  reg        pinned       [0:4*VECTORS-1];
  reg        claimed      [0:4*VECTORS-1];
  integer    retry_vector = -1;
  integer    retry_at;
  reg        waited       [0:4*VECTORS-1];
  integer    sealed_at    [0:4*VECTORS-1];
  integer    seal_at      [0:4*VECTORS-1];
  integer    entered_at   [0:4*VECTORS-1];
  reg  [5:0] expected_place [0:4*VECTORS-1];
  reg  [5:0] decided_place  [0:4*VECTORS-1];
  integer    release_entered [0:FLOWS-1];
  reg        flow_busy       [0:FLOWS-1];

  function integer vector_index;
    input [12:0] vector;
    vector_index = VECTORS * vector[12:11] + vector[10:0] / 8;
  endfunction

  function [12:0] vector_name;
    input integer v;
    reg   [1:0]   slice;
    begin
      slice = v / VECTORS;
      vector_name = {slice, slot_of(v % VECTORS)};
    end
  endfunction

  // reference: holder, place and parked list of each flow, ways and wait
  // list of each A set, ways of each B set, the stash, the due queue and the
  // token, all applied in the order in which requests enter stage 0
  reg        holder_valid [0:FLOWS-1];
  integer    holder       [0:FLOWS-1];
  integer    holder_place [0:FLOWS-1];
  integer    parked_head  [0:FLOWS-1];
  integer    parked_tail  [0:FLOWS-1];
  integer    parked_count [0:FLOWS-1];
  integer    next_vector  [0:4*VECTORS-1];
  integer    passes_left  [0:4*VECTORS-1];

  // With +closed_park the reference takes the earlier rule, under which a
  // seal of a closed set parks when its flow holds a way that no retry took
  // (one without a mark), to show that such a design starves a waiting seal.
  reg        closed_park_rule = 1'b0;
  reg        starve_only = 1'b0;
  reg        marked       [0:FLOWS-1];
  integer    ways_used    [0:511];
  integer    ways_b_used  [0:511];
  integer    stash_used = 0, stash_most = 0;
  reg  [3:0] ways_a_taken [0:511];
  reg  [3:0] ways_b_taken [0:511];
  reg [15:0] stash_taken = 16'd0;
  integer    holder_index [0:FLOWS-1];
  integer    wait_head    [0:511];
  integer    wait_tail    [0:511];
  integer    wait_count   [0:511];
  reg        due          [0:511];
  integer    due_queue    [0:1023];
  integer    due_write = 0, due_read = 0, due_deepest = 0;
  reg        token_valid = 1'b0;
  integer    token_set, token_vector;

  // expected decisions of each slice
  reg [12:0] expected       [0:3][0:1023];
  integer    expected_at    [0:3][0:1023];
  integer    expected_write [0:3];
  integer    expected_read  [0:3];

  integer cycle = 0;
  integer errors = 0;
  integer seals = 0, releases = 0, waits = 0, handovers = 0, retries = 0, wakes = 0, unheld = 0;
  integer closed_parks = 0, longest_wait = 0, stays = 0, fewest_passes_left = 1 << 30;
  integer takes [0:3];
  integer stat_waits = 0, stat_unheld = 0;
  integer seal_credits [0:3];
  integer release_credits;
  integer done_owed [0:3];
  integer i, k, f, s, v, m, set, round;
  integer rv, rf, rset, rm, dv, ds, cset, gv, gs, gk;
  integer seed;
  integer generating;
  integer directed;
  reg [3:0] sealing = 4'hF;
  integer credit_rate;
  integer deepest = 0;
  reg     retrying;
  integer candidate;

  reg [19:0] release_queue [0:1023];
  integer    release_write = 0, release_read = 0;

  // releases at a given cycle, seals held back, slices that take their
  // decisions slowly
  localparam SLOW_PERIOD = 8;
  integer    timed_vector [0:3];
  integer    timed_at     [0:3];
  integer    gt;
  reg        hold_retries = 1'b0;
  reg  [3:0] slow_slices  = 4'd0;
  reg  [3:0] room_sealing = 4'd0;

  // flows that always find a place, for the room case
  localparam ROOM_FLOWS = 256;
  integer    room_flow [0:ROOM_FLOWS-1];
  integer    room_next = 0;
  integer    room_set = -1, room_wakes = 0;

  // waits at the release head and retry round trips
  localparam RELEASE_BOUND = 430;
  integer    release_waited = 0, longest_release_wait = 0, long_release_waits = 0, seal_holds = 0;
  integer    wake_entered = 0, longest_round_trip = 0, pv;
  integer    room_release_wait = 0, room_long_waits = 0, room_holds = 0, room_round_trip = 0;
  reg        round_trip_held = 1'b0, seals_were_held = 1'b0;

  // directed seals, one list per slice
  integer    directed_vector [0:3][0:LISTED-1];
  integer    directed_count  [0:3];
  integer    directed_next   [0:3];

  // starvation phase: holders seal their next vector whenever they get the lock
  reg        starving = 1'b0;
  integer    starve_next [0:3];
  integer    starve_waiter = -1;
  integer    starve_joined, starve_budget;
  integer    sv, sn;

  task expect_done;
    input integer vector;
    input         retry;
    input         handover;
    reg   [12:0]  name;
    begin
      name = vector_name(vector);
      expected[name[12:11]][expected_write[name[12:11]] % 1024] = {handover, retry, name[10:0]};
      expected_at[name[12:11]][expected_write[name[12:11]] % 1024] = cycle;
      expected_write[name[12:11]] = expected_write[name[12:11]] + 1;
    end
  endtask

  task make_due;
    input integer which;
    begin
      due[which] = 1'b1;
      due_queue[due_write % 1024] = which;
      due_write = due_write + 1;
      if (due_write - due_read > due_deepest)
        due_deepest = due_write - due_read;
    end
  endtask

  task park;
    input integer flow;
    input integer vector;
    begin
      if (parked_count[flow] == 0)
        parked_head[flow] = vector;
      else
        next_vector[parked_tail[flow]] = vector;
      parked_tail[flow] = vector;
      parked_count[flow] = parked_count[flow] + 1;
    end
  endtask

  // Every lock of the set that goes to another vector spends one pass of each
  // waiting vector, which may pass only the vectors parked or waiting ahead
  // of it when it joined.
  task spend_passes;
    input integer which;
    input integer vector;
    integer x, n;
    begin
      x = wait_head[which];
      for (n = 0; n < wait_count[which]; n = n + 1) begin
        if (x != vector) begin
          passes_left[x] = passes_left[x] - 1;
          if (passes_left[x] < fewest_passes_left)
            fewest_passes_left = passes_left[x];
          if (passes_left[x] == -1) begin
            $display("ERROR: cycle %0d: waiting vector %0d passed by vector %0d beyond its wait bound", cycle, x,
                     vector);
            errors = errors + 1;
          end
        end
        x = next_vector[x];
      end
    end
  endtask

  // place of a new lock: the A set unless the B set has more free ways, then
  // the lowest free stash entry, else nowhere
  localparam [1:0] TABLE_A = 2'd0, TABLE_B = 2'd1, TABLE_STASH = 2'd2;
  localparam [5:0] PLACE_NONE = 6'h3F;

  function integer place_for;
    input integer flow;
    integer free_a, free_b;
    begin
      free_a = 4 - ways_used[set_of(flow_id[flow])];
      free_b = two_tables ? 4 - ways_b_used[set_b_of(flow_id[flow])] : 0;
      if (free_a > 0 && free_a >= free_b)
        place_for = IN_A;
      else if (free_b > 0)
        place_for = IN_B;
      else if (two_tables && stash_used < STASH)
        place_for = IN_STASH;
      else
        place_for = NOWHERE;
    end
  endfunction

  // {table, index} of the lowest free way of the chosen set or stash entry,
  // coded as the lock table codes a place
  function [5:0] place_code;
    input integer flow;
    input integer where;
    integer       n;
    begin
      place_code = PLACE_NONE;
      for (n = 15; n >= 0; n = n - 1)
        if (where == IN_A && n < 4 && !ways_a_taken[set_of(flow_id[flow])][n])
          place_code = {TABLE_A, 2'd0, n[1:0]};
        else if (where == IN_B && n < 4 && !ways_b_taken[set_b_of(flow_id[flow])][n])
          place_code = {TABLE_B, 2'd0, n[1:0]};
        else if (where == IN_STASH && !stash_taken[n])
          place_code = {TABLE_STASH, n[3:0]};
    end
  endfunction

  task take_lock;
    input integer flow;
    input integer vector;
    input         mark;
    input integer place;
    begin
      spend_passes(set_of(flow_id[flow]), vector);
      holder_valid[flow] = 1'b1;
      holder[flow] = vector;
      holder_place[flow] = place;
      marked[flow] = mark;
      takes[place] = takes[place] + 1;
      expected_place[vector] = place_code(flow, place);
      holder_index[flow] = expected_place[vector][3:0];
      case (place)
        IN_A: begin
          ways_used[set_of(flow_id[flow])] = ways_used[set_of(flow_id[flow])] + 1;
          ways_a_taken[set_of(flow_id[flow])][holder_index[flow]] = 1'b1;
        end
        IN_B: begin
          ways_b_used[set_b_of(flow_id[flow])] = ways_b_used[set_b_of(flow_id[flow])] + 1;
          ways_b_taken[set_b_of(flow_id[flow])][holder_index[flow]] = 1'b1;
        end
        default: begin
          stash_used = stash_used + 1;
          stash_taken[holder_index[flow]] = 1'b1;
        end
      endcase
      if (stash_used > stash_most)
        stash_most = stash_used;
      expect_done(vector, 1'b0, 1'b0);
    end
  endtask

  task free_lock;
    input integer flow;
    begin
      holder_valid[flow] = 1'b0;
      case (holder_place[flow])
        IN_A: begin
          ways_used[set_of(flow_id[flow])] = ways_used[set_of(flow_id[flow])] - 1;
          ways_a_taken[set_of(flow_id[flow])][holder_index[flow]] = 1'b0;
        end
        IN_B: begin
          ways_b_used[set_b_of(flow_id[flow])] = ways_b_used[set_b_of(flow_id[flow])] - 1;
          ways_b_taken[set_b_of(flow_id[flow])][holder_index[flow]] = 1'b0;
        end
        default: begin
          stash_used = stash_used - 1;
          stash_taken[holder_index[flow]] = 1'b0;
        end
      endcase
    end
  endtask

  task join_list;
    input integer which;
    input integer vector;
    begin
      waits = waits + 1;
      waited[vector] = 1'b1;
      passes_left[vector] = wait_count[which];
      for (rm = 0; rm < flow_count; rm = rm + 1)
        if (set_of(flow_id[rm]) == which)
          passes_left[vector] = passes_left[vector] + parked_count[rm];
      if (wait_count[which] == 0)
        wait_head[which] = vector;
      else
        next_vector[wait_tail[which]] = vector;
      wait_tail[which] = vector;
      wait_count[which] = wait_count[which] + 1;
    end
  endtask

  // apply each request to the reference as it enters stage 0
  integer place;

  always @(posedge clk)
    if (!rst && dut.enter_valid) begin
      rset = dut.enter_set;
      rv = vector_index(dut.enter_vector);
      rf = -1;
      if (known_flow(dut.enter_flow))
        rf = flow_lookup[dut.enter_flow];
      if (dut.enter_kind != KIND_WAKE && (rf < 0 || rset != set_of(dut.enter_flow))) begin
        $display("ERROR: cycle %0d: unknown flow %05h or set %0d entered", cycle, dut.enter_flow, rset);
        errors = errors + 1;
      end else case (dut.enter_kind)
        KIND_SEAL: begin
          seals = seals + 1;
          entered_at[rv] = cycle;
          if (wait_count[rset] != 0 && !(closed_park_rule && holder_valid[rf] && !marked[rf]))
            join_list(rset, rv);
          else if (holder_valid[rf]) begin
            if (wait_count[rset] != 0)
              closed_parks = closed_parks + 1;
            park(rf, rv);
          end else begin
            place = place_for(rf);
            if (place == NOWHERE)
              join_list(rset, rv);
            else
              take_lock(rf, rv, 1'b0, place);
          end
        end
        KIND_RETRY: begin
          retries = retries + 1;
          entered_at[rv] = cycle;
          if (!token_valid || token_vector != rv || wait_count[rset] == 0 || wait_head[rset] != rv) begin
            $display("ERROR: cycle %0d: retry of vector %0d without the token", cycle, rv);
            errors = errors + 1;
          end
          token_valid = 1'b0;
          place = holder_valid[rf] ? NOWHERE : place_for(rf);
          if (holder_valid[rf] || place != NOWHERE) begin
            if (holder_valid[rf]) begin
              closed_parks = closed_parks + 1;
              park(rf, rv);
            end else
              take_lock(rf, rv, 1'b1, place);
            wait_count[rset] = wait_count[rset] - 1;
            wait_head[rset] = next_vector[rv];
            if (wait_count[rset] == 0) begin
              for (rm = 0; rm < flow_count; rm = rm + 1)
                if (set_of(flow_id[rm]) == rset)
                  marked[rm] = 1'b0;
            end else if (!due[rset])
              make_due(rset);
          end else
            stays = stays + 1;
        end
        KIND_RELEASE: begin
          releases = releases + 1;
          release_entered[rf] = cycle;
          flow_busy[rf] = 1'b0;
          if (!holder_valid[rf])
            unheld = unheld + 1;
          else if (parked_count[rf] == 0) begin
            // only a freed A way makes its closed set due
            if (holder_place[rf] == IN_A && wait_count[rset] != 0 && !due[rset] &&
                !(token_valid && token_set == rset))
              make_due(rset);
            free_lock(rf);
          end else begin
            spend_passes(rset, parked_head[rf]);
            holder[rf] = parked_head[rf];
            parked_head[rf] = next_vector[parked_head[rf]];
            parked_count[rf] = parked_count[rf] - 1;
            handovers = handovers + 1;
            expect_done(holder[rf], 1'b0, 1'b1);
          end
        end
        default: begin
          wakes = wakes + 1;
          wake_entered = cycle;
          round_trip_held = 1'b0;
          if (rset == room_set) begin
            room_wakes = room_wakes + 1;
            $display("lock_table_tb: cycle %0d: wake request for A set %0d enters with done queues of %0d, %0d, %0d and %0d entries, room %b",
                     cycle, rset, dut.done_count[4:0], dut.done_count[9:5], dut.done_count[14:10],
                     dut.done_count[19:15], dut.done_room);
            if (dut.done_room[1:0] != 2'b00) begin
              $display("ERROR: cycle %0d: the wake request for A set %0d entered only once slices 0 and 1 had room",
                       cycle, rset);
              errors = errors + 1;
            end
          end
          if (due_read == due_write || due_queue[due_read % 1024] != rset || wait_count[rset] == 0) begin
            $display("ERROR: cycle %0d: wake request for set %0d, which is not at the head of the due queue",
                     cycle, rset);
            errors = errors + 1;
          end else begin
            due_read = due_read + 1;
            due[rset] = 1'b0;
            token_valid = 1'b1;
            token_set = rset;
            token_vector = wait_head[rset];
            expect_done(wait_head[rset], 1'b1, 1'b0);
          end
        end
      endcase
    end

  // compare the place of every new lock with the reference
  integer place_checks = 0;

  always @(posedge clk)
    if (!rst && two_tables && dut.s5_valid && dut.take_place) begin
      pv = vector_index(dut.s5_vector);
      decided_place[pv] = dut.free_place;
      place_checks = place_checks + 1;
      if (dut.free_place != expected_place[pv]) begin
        $display("ERROR: cycle %0d: new lock of flow %05h placed at table %0d index %0d, the reference has table %0d index %0d",
                 cycle, dut.s5_flow, dut.free_place[5:4], dut.free_place[3:0], expected_place[pv][5:4],
                 expected_place[pv][3:0]);
        errors = errors + 1;
      end
    end

  // time each release at the head register and each retry's round trip
  always @(posedge clk)
    if (!rst) begin
      if (dut.release_head_valid && !dut.release_take)
        release_waited = release_waited + 1;
      else begin
        if (dut.release_take && release_waited > longest_release_wait)
          longest_release_wait = release_waited;
        if (dut.release_take && release_waited > 64)
          long_release_waits = long_release_waits + 1;
        if (dut.release_take && room_set >= 0 && release_waited > room_release_wait)
          room_release_wait = release_waited;
        if (dut.release_take && room_set >= 0 && release_waited > 64)
          room_long_waits = room_long_waits + 1;
        if (dut.release_take && release_waited > RELEASE_BOUND) begin
          $display("ERROR: cycle %0d: a release entered %0d cycles after it reached the head register", cycle,
                   release_waited);
          errors = errors + 1;
        end
        release_waited = 0;
      end
      if (dut.seals_held && !seals_were_held)
        seal_holds = seal_holds + 1;
      if (dut.seals_held && !seals_were_held && room_set >= 0)
        room_holds = room_holds + 1;
      if (dut.s5_valid && dut.s5_kind == KIND_RETRY && !round_trip_held && room_set >= 0 &&
          cycle - wake_entered > room_round_trip)
        room_round_trip = cycle - wake_entered;
      seals_were_held = dut.seals_held;
      if (dut.s5_valid && dut.s5_kind == KIND_RETRY && !round_trip_held && cycle - wake_entered > longest_round_trip)
        longest_round_trip = cycle - wake_entered;
    end

  // count the statistics pulses
  always @(posedge clk)
    if (!rst) begin
      stat_waits  = stat_waits + stat_increment[0];
      stat_unheld = stat_unheld + stat_increment[1];
    end

  // compare each decision with the reference, and act on it as a slice would
  always @(posedge clk)
    if (!rst)
      for (ds = 0; ds < 4; ds = ds + 1)
        if (done_valid[ds]) begin
          done_owed[ds] = done_owed[ds] + 1;
          if (expected_read[ds] == expected_write[ds]) begin
            $display("ERROR: cycle %0d: slice %0d got a decision for slot %0d that was not expected", cycle, ds,
                     done_slot[11*ds +: 11]);
            errors = errors + 1;
          end else if (expected[ds][expected_read[ds] % 1024] !=
                       {done_handover[ds], done_retry[ds], done_slot[11*ds +: 11]}) begin
            $display("ERROR: cycle %0d: slice %0d got %b %b slot %0d, expected %b", cycle, ds, done_handover[ds],
                     done_retry[ds], done_slot[11*ds +: 11], expected[ds][expected_read[ds] % 1024]);
            errors = errors + 1;
            expected_read[ds] = expected_read[ds] + 1;
          end else begin
            expected_read[ds] = expected_read[ds] + 1;
            dv = vector_index({ds[1:0], done_slot[11*ds +: 11]});
            if (done_retry[ds]) begin
              if (retry_vector >= 0) begin
                $display("ERROR: cycle %0d: retry decision for vector %0d while vector %0d has one", cycle, dv,
                         retry_vector);
                errors = errors + 1;
              end
              retry_vector = dv;
              retry_at = cycle + 10 + ($random(seed) & 32'h7FFF_FFFF) % 31;
            end else begin
              vector_state[dv] = HOLDING;
              if (waited[dv] && cycle - sealed_at[dv] > longest_wait)
                longest_wait = cycle - sealed_at[dv];
              if (starving && vector_flow[dv] >= STARVE && vector_flow[dv] < STARVE + 4) begin
                // seal the flow's next vector, then release this one
                sv = vector_flow[dv] - STARVE;
                sn = VECTORS * sv + starve_next[sv];
                starve_next[sv] = starve_next[sv] == 119 ? 100 : starve_next[sv] + 1;
                vector_flow[sn] = vector_flow[dv];
                pinned[sn] = 1'b1;
                claimed[sn] = 1'b1;
                directed_vector[sv][directed_count[sv] % LISTED] = sn;
                directed_count[sv] = directed_count[sv] + 1;
                hold_until[dv] = cycle + 40;
              end else if (directed && pinned[dv])
                hold_until[dv] = 32'h7FFF_FFFF;
              else if (vector_flow[dv] == 0 || vector_flow[dv] == POOL / 2)
                hold_until[dv] = cycle + (($random(seed) & 3) == 0 ? LONG_HOLD : 0) + ($random(seed) & 15);
              else
                hold_until[dv] = cycle + ($random(seed) & 15);
            end
          end
        end

  // A decision must arrive within 2,000 cycles of its request's entry,
  // which covers the longest pause of the decision credits.
  always @(posedge clk)
    for (ds = 0; ds < 4; ds = ds + 1)
      if (expected_read[ds] != expected_write[ds] && cycle - expected_at[ds][expected_read[ds] % 1024] == 2000) begin
        $display("ERROR: cycle %0d: slice %0d has waited 2,000 cycles for a decision", cycle, ds);
        errors = errors + 1;
      end

  // stop early once the run has clearly failed
  always @(posedge clk)
    if (errors > 50) begin
      $display("lock_table_tb: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end

  // check that no closed set with a free way is left without a retry once the pipeline is empty
  always @(posedge clk)
    if (!rst && cycle % 8 == 0 && !dut.enter_valid && !dut.s1_valid && !dut.s2_valid && !dut.s3_valid &&
        !dut.s4_valid && !dut.s5_valid && !dut.history_valid[1])
      for (cset = 0; cset < 512; cset = cset + 1)
        if (wait_count[cset] != 0 && ways_used[cset] < 4 && !due[cset] && !(token_valid && token_set == cset)) begin
          $display("ERROR: cycle %0d: set %0d is closed with a free way, not due and without the token", cycle,
                   cset);
          errors = errors + 1;
        end

  // slices, arbiter and decision credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (gs = 0; gs < 4; gs = gs + 1)
        seal_credits[gs] = seal_credits[gs] + seal_credit[gs];
      release_credits = release_credits + release_credit;

      // release the vectors timed to the cycle
      for (gt = 0; gt < 4; gt = gt + 1)
        if (timed_vector[gt] >= 0 && cycle == timed_at[gt]) begin
          release_queue[release_write % 1024] = flow_id[vector_flow[timed_vector[gt]]];
          release_write = release_write + 1;
          vector_state[timed_vector[gt]] = IDLE;
          pinned[timed_vector[gt]] = 1'b0;
          timed_vector[gt] = -1;
        end

      // release holders after a while, looking every fourth cycle
      for (gv = 0; gv < 4 * VECTORS && cycle % 4 == 0; gv = gv + 1)
        if (vector_state[gv] == HOLDING && cycle >= hold_until[gv]) begin
          release_queue[release_write % 1024] = flow_id[vector_flow[gv]];
          release_write = release_write + 1;
          vector_state[gv] = IDLE;
          pinned[gv] = 1'b0;
        end
      release_valid <= 1'b0;
      if (release_read != release_write && release_credits > 0) begin
        release_valid   <= 1'b1;
        release_flow    <= release_queue[release_read % 1024];
        release_read    = release_read + 1;
        release_credits = release_credits - 1;
      end

      // send a retry first, else seal an idle vector
      seal_valid <= 4'd0;
      seal_retry <= 4'd0;
      for (gs = 0; gs < 4; gs = gs + 1) begin
        retrying = 1'b0;
        if (retry_vector >= 0 && retry_vector / VECTORS == gs && cycle >= retry_at && hold_retries)
          round_trip_held = 1'b1;
        if (retry_vector >= 0 && retry_vector / VECTORS == gs && cycle >= retry_at && !hold_retries) begin
          retrying = 1'b1;
          seal_valid[gs] <= 1'b1;
          seal_retry[gs] <= 1'b1;
          seal_flow[20*gs +: 20] <= flow_id[vector_flow[retry_vector]];
          seal_slot[11*gs +: 11] <= slot_of(retry_vector % VECTORS);
          retry_vector = -1;
        end
        candidate = -1;
        if (retrying)
          candidate = -1;
        else if (directed && directed_next[gs] < directed_count[gs] && seal_credits[gs] > 0 &&
                 cycle >= seal_at[directed_vector[gs][directed_next[gs] % LISTED]]) begin
          candidate = directed_vector[gs][directed_next[gs] % LISTED];
          directed_next[gs] = directed_next[gs] + 1;
          if (vector_state[candidate] != IDLE) begin
            $display("ERROR: cycle %0d: directed vector %0d is not idle", cycle, candidate);
            errors = errors + 1;
            candidate = -1;
          end
        end else if (room_sealing[gs] && seal_credits[gs] > 0) begin
          gk = ($random(seed) & 32'h7FFF_FFFF) % VECTORS;
          if (vector_state[VECTORS * gs + gk] == IDLE && !claimed[VECTORS * gs + gk] &&
              !flow_busy[room_flow[room_next % ROOM_FLOWS]]) begin
            candidate = VECTORS * gs + gk;
            vector_flow[candidate] = room_flow[room_next % ROOM_FLOWS];
            flow_busy[vector_flow[candidate]] = 1'b1;
            room_next = room_next + 1;
          end
        end else if (generating && sealing[gs] && seal_credits[gs] > 0 && (sealing != 4'hF || ($random(seed) & 1))) begin
          gk = ($random(seed) & 32'h7FFF_FFFF) % VECTORS;
          if (vector_state[VECTORS * gs + gk] == IDLE && !claimed[VECTORS * gs + gk]) begin
            candidate = VECTORS * gs + gk;
            vector_flow[candidate] = ($random(seed) & 1) ? POOL + ($random(seed) & 3) :
                                     ($random(seed) & 32'h7FFF_FFFF) % POOL;
          end
        end
        if (candidate >= 0) begin
          gv = candidate;
          vector_state[gv] = SEALED;
          claimed[gv] = 1'b0;
          waited[gv] = 1'b0;
          sealed_at[gv] = cycle;
          seal_at[gv] = 0;
          decided_place[gv] = PLACE_NONE;
          seal_credits[gs] = seal_credits[gs] - 1;
          seal_valid[gs] <= 1'b1;
          seal_flow[20*gs +: 20] <= flow_id[vector_flow[gv]];
          seal_slot[11*gs +: 11] <= slot_of(gv % VECTORS);
        end
      end

      // return decision credits at a varying rate
      for (gs = 0; gs < 4; gs = gs + 1) begin
        done_credit[gs] <= 1'b0;
        if (slow_slices[gs]) begin
          if (done_owed[gs] > 0 && cycle % SLOW_PERIOD == 0) begin
            done_credit[gs] <= 1'b1;
            done_owed[gs] = done_owed[gs] - 1;
          end
        end else if (done_owed[gs] > 0 && ($random(seed) & 7) < credit_rate) begin
          done_credit[gs] <= 1'b1;
          done_owed[gs] = done_owed[gs] - 1;
        end
      end
      for (gs = 0; gs < 4; gs = gs + 1) begin
        if (dut.done_count[5*gs +: 5] > deepest)
          deepest = dut.done_count[5*gs +: 5];
        if (dut.done_count[5*gs +: 5] > 5'd16) begin
          $display("ERROR: cycle %0d: done queue of slice %0d overflows", cycle, gs);
          errors = errors + 1;
        end
      end
      if (stat_increment[1])
        $display("cycle %0d: release for a flow without a lock", cycle);
    end
  end

  // wait until every vector is idle, or the limit
  task drain;
    input integer limit;
    integer waited_cycles;
    integer busy;
    begin
      busy = 1;
      for (waited_cycles = 0; waited_cycles < limit && busy != 0; waited_cycles = waited_cycles + 100) begin
        repeat (100) @(posedge clk);
        busy = 0;
        for (v = 0; v < 4 * VECTORS; v = v + 1)
          if (vector_state[v] != IDLE)
            busy = busy + 1;
        if (retry_vector >= 0)
          busy = busy + 1;
      end
      repeat (50) @(posedge clk);
    end
  endtask

  // check that the drain left nothing behind
  task check_idle;
    input [8*24-1:0] phase;
    begin
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] != IDLE) begin
          $display("ERROR: vector %0d of slice %0d still in state %0d after %0s", v % VECTORS, v / VECTORS,
                   vector_state[v], phase);
          errors = errors + 1;
        end
      for (s = 0; s < 4; s = s + 1)
        if (expected_read[s] != expected_write[s]) begin
          $display("ERROR: slice %0d still expects %0d decisions after %0s", s, expected_write[s] - expected_read[s],
                   phase);
          errors = errors + 1;
        end
      for (f = 0; f < flow_count; f = f + 1)
        if (holder_valid[f] || parked_count[f] != 0) begin
          $display("ERROR: flow %0d still holds the lock in the reference after %0s", f, phase);
          errors = errors + 1;
        end
      for (set = 0; set < 512; set = set + 1)
        if (wait_count[set] != 0 || ways_used[set] != 0 || ways_b_used[set] != 0) begin
          $display("ERROR: set %0d still closed or used after %0s", set, phase);
          errors = errors + 1;
        end
      if (stash_used != 0) begin
        $display("ERROR: %0d stash entries still used after %0s", stash_used, phase);
        errors = errors + 1;
      end
      if (token_valid || due_read != due_write || dut.token_valid || dut.due_head_valid) begin
        $display("ERROR: token or due queue not empty after %0s", phase);
        errors = errors + 1;
      end
      if (stat_waits != waits || stat_unheld != unheld) begin
        $display("ERROR: %0d wait and %0d unheld release counts after %0s, the reference has %0d and %0d", stat_waits,
                 stat_unheld, phase, waits, unheld);
        errors = errors + 1;
      end
    end
  endtask

  // clear the reference and the slices, as after a core reset
  task clear_reference;
    begin
      retry_vector = -1;
      release_credits = 4;
      release_read = release_write;
      for (s = 0; s < 4; s = s + 1) begin
        seal_credits[s] = 4;
        done_owed[s] = 0;
        expected_read[s] = expected_write[s];
        directed_next[s] = directed_count[s];
      end
      for (v = 0; v < 4 * VECTORS; v = v + 1) begin
        vector_state[v] = IDLE;
        waited[v] = 1'b0;
        pinned[v] = 1'b0;
        claimed[v] = 1'b0;
        seal_at[v] = 0;
        decided_place[v] = PLACE_NONE;
      end
      for (gt = 0; gt < 4; gt = gt + 1)
        timed_vector[gt] = -1;
      for (f = 0; f < FLOWS; f = f + 1) begin
        holder_valid[f] = 1'b0;
        marked[f] = 1'b0;
        parked_count[f] = 0;
        flow_busy[f] = 1'b0;
      end
      for (set = 0; set < 512; set = set + 1) begin
        ways_used[set] = 0;
        ways_b_used[set] = 0;
        ways_a_taken[set] = 4'd0;
        ways_b_taken[set] = 4'd0;
        wait_count[set] = 0;
        due[set] = 1'b0;
      end
      stash_used = 0;
      stash_taken = 16'd0;
      due_read = due_write;
      token_valid = 1'b0;
      stat_waits = waits;
      stat_unheld = unheld;
    end
  endtask

  // Queue a seal of a flow on the next slice and let it be decided before
  // the next one, so that seals enter stage 0 in the order given. The
  // vector holds its lock until it is released here.
  integer seal_next_slice = 0;
  integer settle_cycles = SETTLE;
  integer last_vector;

  // Queue a seal of a flow on a slice, to leave no earlier than a cycle.
  task seal_on;
    input integer slice;
    input integer flow;
    input integer at;
    integer position;
    begin
      last_vector = -1;
      for (position = VECTORS - 1; position >= 0; position = position - 1)
        if (last_vector < 0 && vector_state[VECTORS * slice + position] == IDLE &&
            !claimed[VECTORS * slice + position])
          last_vector = VECTORS * slice + position;
      if (last_vector < 0) begin
        $display("ERROR: cycle %0d: slice %0d has no idle vector", cycle, slice);
        errors = errors + 1;
      end else begin
        vector_flow[last_vector] = flow;
        pinned[last_vector] = 1'b1;
        claimed[last_vector] = 1'b1;
        seal_at[last_vector] = at;
        directed_vector[slice][directed_count[slice] % LISTED] = last_vector;
        directed_count[slice] = directed_count[slice] + 1;
      end
    end
  endtask

  task seal_in_order;
    input integer flow;
    begin
      seal_on(seal_next_slice, flow, 0);
      seal_next_slice = (seal_next_slice + 1) % 4;
      repeat (settle_cycles) @(posedge clk);
      settle_cycles = SETTLE;
    end
  endtask

  function integer holding_vector;
    input integer flow;
    integer x;
    begin
      holding_vector = -1;
      for (x = 0; x < 4 * VECTORS; x = x + 1)
        if (vector_state[x] == HOLDING && vector_flow[x] == flow)
          holding_vector = x;
    end
  endfunction

  // release the lock of a flow and let the release be decided
  task release_lock;
    input integer flow;
    integer x;
    begin
      x = holding_vector(flow);
      if (x < 0) begin
        if (two_tables) begin
          $display("ERROR: cycle %0d: flow %05h holds no lock to release", cycle, flow_id[flow]);
          errors = errors + 1;
        end
      end else
        hold_until[x] = cycle;
      repeat (SETTLE + 16) @(posedge clk);
    end
  endtask

  function [8*7-1:0] place_name;
    input integer where;
    place_name = where == IN_A ? "table A" : where == IN_B ? "table B" : where == IN_STASH ? "stash" : "nowhere";
  endfunction

  // check that a vector holds its lock, and where the reference put it
  task expect_held;
    input integer     vector;
    input integer     where;
    input             at_once;
    input [8*64-1:0]  what;
    begin
      if (two_tables && vector >= 0 && (vector_state[vector] != HOLDING || at_once && waited[vector] ||
                                        !holder_valid[vector_flow[vector]] ||
                                        holder_place[vector_flow[vector]] != where)) begin
        $display("ERROR: cycle %0d: %0s, flow %05h, does not hold its lock in the %0s (state %0d, waited %0d, place %0s)",
                 cycle, what, flow_id[vector_flow[vector]], place_name(where), vector_state[vector], waited[vector],
                 place_name(holder_valid[vector_flow[vector]] ? holder_place[vector_flow[vector]] : NOWHERE));
        errors = errors + 1;
      end
    end
  endtask

  task expect_lock;
    input integer     vector;
    input integer     where;
    input [8*64-1:0]  what;
    expect_held(vector, where, 1'b1, what);
  endtask

  task expect_wait;
    input integer     vector;
    input [8*64-1:0]  what;
    begin
      if (two_tables && vector >= 0 && (vector_state[vector] != SEALED || !waited[vector])) begin
        $display("ERROR: cycle %0d: %0s, flow %05h, does not wait (state %0d)", cycle, what,
                 flow_id[vector_flow[vector]], vector_state[vector]);
        errors = errors + 1;
      end
    end
  endtask

  task expect_count;
    input integer     found;
    input integer     wanted;
    input [8*64-1:0]  what;
    begin
      if (two_tables && found != wanted) begin
        $display("ERROR: cycle %0d: %0s is %0d, expected %0d", cycle, what, found, wanted);
        errors = errors + 1;
      end
    end
  endtask

  // check the place that the lock table chose for a vector's new lock
  task expect_place;
    input integer     vector;
    input [5:0]       where;
    input [8*64-1:0]  what;
    begin
      if (two_tables && vector >= 0 && decided_place[vector] != where) begin
        $display("ERROR: cycle %0d: %0s, flow %05h, placed at table %0d index %0d, expected table %0d index %0d",
                 cycle, what, flow_id[vector_flow[vector]], decided_place[vector][5:4], decided_place[vector][3:0],
                 where[5:4], where[3:0]);
        errors = errors + 1;
      end
    end
  endtask

  // Seal two flows on slices 0 and 1 so that they enter stage 0 a given
  // number of cycles apart. A seal offered from an empty buffer enters in
  // the cycle after its pulse.
  integer pair_vector [0:1];

  task seal_pair;
    input integer first;
    input integer second;
    input integer spacing;
    integer       start;
    begin
      start = cycle + 4;
      seal_on(0, first, start);
      pair_vector[0] = last_vector;
      seal_on(1, second, start + spacing);
      pair_vector[1] = last_vector;
      repeat (spacing + 40) @(posedge clk);
      if (entered_at[pair_vector[1]] - entered_at[pair_vector[0]] != spacing) begin
        $display("ERROR: cycle %0d: the two seals entered %0d cycles apart, not %0d", cycle,
                 entered_at[pair_vector[1]] - entered_at[pair_vector[0]], spacing);
        errors = errors + 1;
      end
    end
  endtask

  // say which spacing of a directed case failed
  integer errors_before;

  task report_case;
    input [8*48-1:0] name;
    input [8*8-1:0]  what;
    input integer    apart;
    if (errors != errors_before)
      $display("lock_table_tb: %0s fails with the %0s %0d cycles apart", name, what, apart);
    else
      $display("lock_table_tb: %0s passes with the %0s %0d cycles apart", name, what, apart);
  endtask

  // release the lock of a flow at a given cycle
  task release_at;
    input integer flow;
    input integer at;
    input integer which;
    begin
      timed_at[which] = at;
      timed_vector[which] = holding_vector(flow);
      if (timed_vector[which] < 0) begin
        $display("ERROR: cycle %0d: flow %05h holds no lock to release", cycle, flow_id[flow]);
        errors = errors + 1;
      end
    end
  endtask

  // Fill A set 400 and B set 400, leaving A set 401 and B set 401 half full.
  // A new lock goes to its B set only while its A set is fuller, so the last
  // way of a B set needs a full A set and the last way of an A set a B set
  // with three ways used. These twelve seals are the shortest such order.
  integer fill_member;

  task fill_tables;
    begin
      for (fill_member = 0; fill_member < 3; fill_member = fill_member + 1)
        seal_in_order(pair_flow(FULL_A, HELPER_B, fill_member));
      for (fill_member = 0; fill_member < 4; fill_member = fill_member + 1)
        seal_in_order(pair_flow(HELPER_A, FULL_B, fill_member));
      seal_in_order(pair_flow(HELPER_A, HELPER_B, 0));
      seal_in_order(pair_flow(FULL_A, HELPER_B, 3));
      for (fill_member = 0; fill_member < 3; fill_member = fill_member + 1)
        seal_in_order(pair_flow(FULL_A, FULL_B, fill_member));
      expect_count(ways_used[FULL_A], 4, "ways used in A set 400");
      expect_count(ways_b_used[FULL_B], 4, "ways used in B set 400");
      expect_count(ways_used[HELPER_A], 2, "ways used in A set 401");
      expect_count(ways_b_used[HELPER_B], 2, "ways used in B set 401");
    end
  endtask

  // Then fill A sets 402 to 404 from B set 400, which is full, and B sets
  // 402 and 403 from A set 400, which is full.
  integer fill_set;

  task fill_rest;
    begin
      for (fill_set = 2; fill_set <= 4; fill_set = fill_set + 1)
        for (fill_member = 0; fill_member < 4; fill_member = fill_member + 1)
          seal_in_order(pair_flow(FULL_A + fill_set, FULL_B, fill_member));
      for (fill_set = 2; fill_set <= 3; fill_set = fill_set + 1)
        for (fill_member = 0; fill_member < 4; fill_member = fill_member + 1)
          seal_in_order(pair_flow(FULL_A, FULL_B + fill_set, fill_member));
      for (fill_set = 2; fill_set <= 4; fill_set = fill_set + 1)
        expect_count(ways_used[FULL_A + fill_set], 4, "ways used in A sets 402 to 404");
      for (fill_set = 2; fill_set <= 3; fill_set = fill_set + 1)
        expect_count(ways_b_used[FULL_B + fill_set], 4, "ways used in B sets 402 and 403");
    end
  endtask

  // Flows whose A and B sets are both full take the stash. Entry 0 is the
  // fourth flow of A set 400 and B set 400, the others come from A sets 402
  // to 404 and B sets 402 and 403. Left over for the cases below are all
  // four flows of A set 402 and B set 402, two of 402 and 403 and one each
  // of 403 and 402, 404 and 402, 404 and 403.
  function integer stash_flow;
    input integer entry;
    stash_flow = entry == 0 ? pair_flow(FULL_A, FULL_B, 3) :
                 entry < 3  ? pair_flow(FULL_A + 9'd2, FULL_B + 9'd3, entry - 1) :
                 entry < 6  ? pair_flow(FULL_A + 9'd3, FULL_B + 9'd2, entry - 3) :
                 entry < 10 ? pair_flow(FULL_A + 9'd3, FULL_B + 9'd3, entry - 6) :
                 entry < 13 ? pair_flow(FULL_A + 9'd4, FULL_B + 9'd2, entry - 10) :
                              pair_flow(FULL_A + 9'd4, FULL_B + 9'd3, entry - 13);
  endfunction

  integer stash_entry;

  task fill_stash;
    input integer first;
    input integer count;
    begin
      for (stash_entry = first; stash_entry < count; stash_entry = stash_entry + 1) begin
        seal_in_order(stash_flow(stash_entry));
        expect_lock(last_vector, IN_STASH, "a flow of full A and B sets");
      end
      expect_count(stash_used, count, "stash entries used");
    end
  endtask

  // fill both tables and the stash, then a new flow waits
  task fill_and_wait;
    begin
      fill_tables;
      fill_rest;
      fill_stash(0, STASH);
      seal_in_order(pair_flow(FULL_A + 9'd2, FULL_B + 9'd2, 1));
      expect_wait(last_vector, "a new flow with the stash full");
    end
  endtask

  // release every lock, pinned or not, and wait for the table to drain
  task release_all;
    input [8*24-1:0] phase;
    begin
      directed = 0;
      generating = 0;
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] == HOLDING)
          hold_until[v] = cycle;
      drain(50000);
      check_idle(phase);
    end
  endtask

  // background of the random phases, from A set 400, which is full
  task random_background;
    begin
      directed = 1;
      fill_tables;
      fill_rest;
      for (fill_member = 0; fill_member < 4; fill_member = fill_member + 1) begin
        seal_in_order(pair_flow(FULL_A, 9'd20, fill_member));
        expect_lock(last_vector, IN_B, "a background flow of B set 20");
        seal_in_order(pair_flow(FULL_A, 9'd21, fill_member));
        expect_lock(last_vector, IN_B, "a background flow of B set 21");
        if (fill_member < 2) begin
          seal_in_order(pair_flow(FULL_A, 9'd22, fill_member));
          expect_lock(last_vector, IN_B, "a background flow of B set 22");
          seal_in_order(pair_flow(FULL_A, 9'd23, fill_member));
          expect_lock(last_vector, IN_B, "a background flow of B set 23");
        end
      end
      fill_stash(0, 10);
      directed = 0;
    end
  endtask

  // With +only=random, rounds, placement, reset or starvation that phase
  // runs alone.
  reg [8*16-1:0] only_case = "";
  reg            run_all = 1'b1;

  function run_case;
    input [8*16-1:0] name;
    run_case = run_all || only_case == name;
  endfunction

  integer wait_before, stat_before;
  integer waiter, waiter_vector, open_flow, late_vector [0:3];
  integer chain_flow [0:2], chain_place [0:2], chain_vector [0:3], chain, link;
  integer random_takes [0:3];
  integer random_waits, case_waits;
  localparam [8:0] SPARE_B = 9'd452, GUARD_SET = 9'd450, ORDER_A = 9'd460, ORDER_B = 9'd461;
  localparam [8:0] ROOM_A = 9'd470, TOKEN_A = 9'd480;
  integer first_flow, second_flow, spacing, start, variant;
  integer guard_x, guard_y, guard_vector, guard_entry;
  integer order_flow [0:8], order_vector [0:8];
  integer room_waiter, token_waiter;

  initial begin
    seed = 1;
    closed_park_rule = $test$plusargs("closed_park");
    starve_only = $test$plusargs("starve_only");
    if (starve_only)
      only_case = "starvation";
    else if ($value$plusargs("only=%s", only_case))
      $display("lock_table_tb: %0s alone", only_case);
    run_all = only_case == "";
    two_tables = !$test$plusargs("one_table");
    if ($value$plusargs("seed=%d", seed))
      $display("lock_table_tb: seed %0d", seed);
    $display("lock_table_tb: reference with %0s", two_tables ? "tables A and B and a stash of 16 entries" :
                                                                "table A alone");
    generating = 0;
    directed = 0;
    credit_rate = 8;
    for (s = 0; s < 4; s = s + 1) begin
      expected_write[s] = 0;
      directed_count[s] = 0;
    end
    for (place = 0; place < 4; place = place + 1)
      takes[place] = 0;
    clear_reference;
    if (flow_count != STARVE + 5) begin
      $display("ERROR: %0d fixed flows, expected %0d", flow_count, STARVE + 5);
      errors = errors + 1;
    end

    chain_flow[0] = pair_flow(FULL_A + 9'd4, FULL_B, 1);
    chain_place[0] = IN_A;
    chain_flow[1] = pair_flow(FULL_A, FULL_B + 9'd3, 0);
    chain_place[1] = IN_B;
    chain_flow[2] = stash_flow(3);
    chain_place[2] = IN_STASH;

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // wait for the clearing sweep unless the random phases come first
    if (!run_case("random"))
      repeat (600) @(posedge clk);

    if (run_case("random")) begin

    // Seal during the clearing sweep with table A alone. The background of
    // tables A and B needs its seals in order, so it waits for the sweep.
    if (two_tables) begin
      repeat (600) @(posedge clk);
      random_background;
    end
    for (place = 1; place < 4; place = place + 1)
      random_takes[place] = takes[place];
    random_waits = waits;
    generating = 1;

    // full rate, then slow slices, then full rate again
    repeat (6000) @(posedge clk);
    $display("lock_table_tb: %0d seals, %0d releases, %0d waits, %0d retries, %0d handovers after the full-rate phase",
             seals, releases, waits, retries, handovers);
    for (i = 0; i < 30; i = i + 1) begin
      credit_rate = 0;
      repeat (100) @(posedge clk);
      credit_rate = 1;
      repeat (100) @(posedge clk);
    end

    // one slice alone, its decisions not taken for a while
    for (i = 0; i < 20; i = i + 1) begin
      sealing = 4'd1 << (i % 4);
      credit_rate = 0;
      repeat (100) @(posedge clk);
      credit_rate = 8;
      repeat (100) @(posedge clk);
    end
    sealing = 4'hF;
    $display("lock_table_tb: %0d seals, %0d releases after the slow-slice phases, deepest done queue %0d", seals,
             releases, deepest);
    credit_rate = 8;
    repeat (6000) @(posedge clk);

    // drain
    generating = 0;
    for (v = 0; v < 4 * VECTORS; v = v + 1)
      if (vector_state[v] == HOLDING && pinned[v])
        hold_until[v] = cycle;
    drain(200000);
    check_idle("the random phases");
    $display("lock_table_tb: %0d seals, %0d waits, %0d retries, %0d wakes, %0d parks in closed sets, longest wait %0d cycles",
             seals, waits, retries, wakes, closed_parks, longest_wait);
    for (place = 1; place < 4; place = place + 1)
      random_takes[place] = takes[place] - random_takes[place];
    random_waits = waits - random_waits;
    $display("lock_table_tb: random phases, %0d new locks in table A, %0d in table B, %0d in the stash, %0d waits",
             random_takes[IN_A], random_takes[IN_B], random_takes[IN_STASH], random_waits);
    end

    // Fill four ways of 80 sets and seal two more flows in each, and in 32 of
    // the sets a second vector of a holder, which parks in the closed set.
    // Release the first holder of every set, so that 80 sets are due at
    // once, the first waiting flow takes the way and the second finds the set
    // full again. Then release every holder. Four rounds wrap the due queue
    // of 512 entries. With table B the background fills B sets 400, 402 and
    // 403 first, so the holders take the A ways, and the other two flows of
    // each set find both sets full. The first 16 of them take the stash.
    if (run_case("rounds"))
    for (round = 0; round < 4; round = round + 1) begin
      directed = 1;
      if (two_tables) begin
        fill_tables;
        fill_rest;
      end
      for (s = 0; s < 4; s = s + 1) begin
        directed_count[s] = 0;
        directed_next[s] = 0;
      end
      for (k = 0; k < 7; k = k + 1)
        for (m = 0; m < (k < 6 ? GROUPS : 32); m = m + 1) begin
          i = GROUPS * k + m;
          s = (i + round) % 4;
          v = VECTORS * s + directed_count[s];
          vector_flow[v] = RANDOM + 6 * m + (k < 6 ? k : 1);
          pinned[v] = 1'b1;
          claimed[v] = 1'b1;
          directed_vector[s][directed_count[s]] = v;
          directed_count[s] = directed_count[s] + 1;
        end
      repeat (1000) @(posedge clk);
      expect_count(stash_used, STASH, "stash entries used in a due round");
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] == HOLDING && vector_flow[v] >= RANDOM && vector_flow[v] < STARVE &&
            (vector_flow[v] - RANDOM) % 6 == 0)
          hold_until[v] = cycle;
      for (i = 0; i < 500 && (i < 10 || due_read != due_write || token_valid); i = i + 1)
        repeat (100) @(posedge clk);
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] == HOLDING)
          hold_until[v] = cycle;
      directed = 0;
      drain(50000);
      $display("lock_table_tb: round %0d, %0d sets due at most, %0d wakes so far", round, due_deepest, wakes);
      check_idle("a due round");
    end

    // Eight flows of A set 400 or B set 400 fill both sets, and a ninth flow
    // of both sets takes a stash entry instead of waiting.
    if (run_case("placement")) begin
    $display("lock_table_tb: placement cases");
    case_waits = waits;
    directed = 1;
    fill_tables;
    wait_before = waits;
    stat_before = stat_waits;
    seal_in_order(stash_flow(0));
    expect_lock(last_vector, IN_STASH, "the ninth flow of A set 400 and B set 400");
    expect_count(waits - wait_before + stat_waits - stat_before, 0, "seals that waited for the ninth flow");

    // Fill the stash, then a new flow of full sets waits in its A set's list,
    // and the counter of waits pulses once. A flow of A set 402 takes a way
    // of the empty B set 411 before.
    fill_rest;
    seal_in_order(pair_flow(FULL_A + 9'd2, 9'd411, 0));
    expect_lock(last_vector, IN_B, "a flow of a full A set and an empty B set");
    fill_stash(1, STASH);
    waiter = pair_flow(FULL_A + 9'd2, FULL_B + 9'd2, 0);
    wait_before = waits;
    stat_before = stat_waits;
    seal_in_order(waiter);
    waiter_vector = last_vector;
    repeat (20) @(posedge clk);
    expect_wait(waiter_vector, "a new flow with the stash full");
    expect_count(waits - wait_before, 1, "reference waits for the seal with the stash full");
    expect_count(stat_waits - stat_before, 1, "stat_increment[0] pulses for the seal with the stash full");

    // Later seals of A set 402 join the list wherever their flows hold: the
    // waiting flow again, a holder of an A way, a flow with a free B set and
    // a holder of a stash entry.
    seal_in_order(waiter);
    late_vector[0] = last_vector;
    seal_in_order(pair_flow(FULL_A + 9'd2, FULL_B, 1));
    late_vector[1] = last_vector;
    open_flow = pair_flow(FULL_A + 9'd2, 9'd410, 0);
    seal_in_order(open_flow);
    late_vector[2] = last_vector;
    seal_in_order(stash_flow(1));
    late_vector[3] = last_vector;
    for (k = 0; k < 4; k = k + 1)
      expect_wait(late_vector[k], "a later seal of a closed A set");
    expect_count(wait_count[FULL_A + 2], 5, "vectors waiting in A set 402");

    // Free a B way and a stash entry of flows of A set 402 with nothing
    // parked. Neither makes the set due, so the waiting flow stays although
    // the stash has room, and a new flow of another A set takes the entry.
    release_lock(pair_flow(FULL_A + 9'd2, 9'd411, 0));
    release_lock(stash_flow(2));
    repeat (100) @(posedge clk);
    expect_wait(waiter_vector, "the waiting flow after frees in B and the stash");
    expect_count(due[FULL_A + 2] || token_valid && token_set == FULL_A + 2, 0, "A set 402 due or with the token");
    seal_in_order(pair_flow(FULL_A + 9'd4, FULL_B + 9'd3, 3));
    expect_lock(last_vector, IN_STASH, "a new flow after a stash entry was freed");

    // Free an A way and a B way of open A sets with nothing parked, and a new
    // flow takes each while the stash is full.
    release_lock(pair_flow(FULL_A + 9'd4, FULL_B, 0));
    expect_count(stash_used, STASH, "stash entries used before a freed A way is taken");
    seal_in_order(pair_flow(FULL_A + 9'd4, FULL_B + 9'd2, 3));
    expect_lock(last_vector, IN_A, "a new flow after an A way was freed");
    release_lock(pair_flow(FULL_A, FULL_B + 9'd2, 0));
    seal_in_order(pair_flow(FULL_A + 9'd3, FULL_B + 9'd2, 3));
    expect_lock(last_vector, IN_B, "a new flow after a B way was freed");
    expect_wait(waiter_vector, "the waiting flow after frees of open A sets");

    // Free an A way of A set 402. The waiting flow takes it by a retry, its
    // second vector and the holder's vector park, the flow with a free B set
    // takes a B way and the stash holder's vector parks, in seal order.
    release_lock(pair_flow(FULL_A + 9'd2, FULL_B, 0));
    for (i = 0; i < 40 && wait_count[FULL_A + 2] != 0; i = i + 1)
      repeat (50) @(posedge clk);
    repeat (50) @(posedge clk);
    expect_held(waiter_vector, IN_A, 1'b0, "the waiting flow after an A way was freed");
    expect_held(late_vector[2], IN_B, 1'b0, "the flow with a free B set by its retry");
    expect_count(wait_count[FULL_A + 2], 0, "vectors waiting in A set 402 after the retries");
    expect_count(parked_count[waiter] + parked_count[pair_flow(FULL_A + 9'd2, FULL_B, 1)] +
                 parked_count[stash_flow(1)], 3, "vectors parked by the retries");

    // Park three vectors behind a lock in each place, hand them over in
    // order, and after the last release seal the flow again into the same
    // place.
    for (chain = 0; chain < 3; chain = chain + 1) begin
      chain_vector[0] = holding_vector(chain_flow[chain]);
      for (link = 1; link < 4; link = link + 1) begin
        seal_in_order(chain_flow[chain]);
        chain_vector[link] = last_vector;
      end
      expect_count(parked_count[chain_flow[chain]], 3, "vectors parked behind a lock");
      for (link = 0; link < 4; link = link + 1) begin
        release_lock(chain_flow[chain]);
        if (link < 3)
          expect_lock(chain_vector[link + 1], chain_place[chain], "a parked vector after a hand-over");
      end
      expect_count(holder_valid[chain_flow[chain]], 0, "locks held after the last release of a list");
      seal_in_order(chain_flow[chain]);
      expect_lock(last_vector, chain_place[chain], "a flow sealed again after its list ended");
    end
    $display("lock_table_tb: placement cases, %0d waits, %0d stash entries at most", waits - case_waits, stash_most);
    release_all("the placement cases");
    end

    // Hold locks in both tables and the stash with vectors parked and
    // waiting, add random traffic, and reset the core in its midst. After the
    // reset the same flows take the same places again, which they cannot if
    // an entry, a wait list or the stash survived.
    if (run_case("reset")) begin
    $display("lock_table_tb: core reset case");
    directed = 1;
    fill_and_wait;
    seal_in_order(pair_flow(FULL_A + 9'd2, FULL_B, 0));
    expect_wait(last_vector, "a holder's seal in a closed A set");
    for (chain = 0; chain < 3; chain = chain + 1)
      for (link = 0; link < 2; link = link + 1)
        seal_in_order(chain_flow[chain]);
    for (chain = 0; chain < 3; chain = chain + 1)
      expect_count(holder_valid[chain_flow[chain]] && holder_place[chain_flow[chain]] == chain_place[chain] ?
                   parked_count[chain_flow[chain]] : -1, 2, "vectors parked in each place before the reset");
    generating = 1;
    repeat (300 + ($random(seed) & 63)) @(posedge clk);
    $display("lock_table_tb: core reset at cycle %0d with %0d stash entries used and %0d vectors waiting in A set 402",
             cycle, stash_used, wait_count[FULL_A + 2]);
    rst <= 1'b1;
    @(posedge clk);
    seal_valid    <= 4'd0;
    seal_retry    <= 4'd0;
    release_valid <= 1'b0;
    done_credit   <= 4'd0;
    generating = 0;
    clear_reference;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // The first seal leaves at the first clock edge after the reset and waits
    // for the clearing sweep, the others follow it in order.
    settle_cycles = 600;
    fill_and_wait;
    release_all("the core reset case");
    end

    // B-set forwarding. A set 400 is full, and B set 452 has three ways taken
    // by flows of the full A sets 402 to 404. Two new flows of A set 400 and
    // B set 452 are sealed 1 to 6 cycles apart. The first takes way 3 of the
    // B set, and the second, which must see that way taken by a decision in
    // its window, takes stash entry 0.
    if (run_case("forwarding")) begin
    $display("lock_table_tb: forwarding cases");
    directed = 1;
    fill_tables;
    fill_rest;
    for (k = 0; k < 3; k = k + 1) begin
      seal_in_order(pair_flow(FULL_A + 9'd2 + k[8:0], SPARE_B, 0));
      expect_place(last_vector, {TABLE_B, 2'd0, k[1:0]}, "a flow filling B set 452");
    end
    first_flow = pair_flow(FULL_A, SPARE_B, 0);
    second_flow = pair_flow(FULL_A, SPARE_B, 1);
    for (spacing = 1; spacing <= 6; spacing = spacing + 1) begin
      errors_before = errors;
      seal_pair(first_flow, second_flow, spacing);
      expect_place(pair_vector[0], {TABLE_B, 4'd3}, "the first new flow of a full A set and one free B way");
      expect_place(pair_vector[1], {TABLE_STASH, 4'd0}, "the second new flow of a full A set and one free B way");
      report_case("B-set forwarding", "seals", spacing);
      release_lock(first_flow);
      release_lock(second_flow);
    end

    // Stash forwarding. Both sets of the two new flows are full and stash
    // entries 3 and 9 are free. Sealed 1 to 6 cycles apart, the first takes
    // entry 3 and the second entry 9.
    fill_stash(0, STASH);
    release_lock(stash_flow(3));
    release_lock(stash_flow(9));
    first_flow = pair_flow(FULL_A + 9'd2, FULL_B + 9'd2, 0);
    second_flow = pair_flow(FULL_A + 9'd2, FULL_B + 9'd2, 1);
    for (spacing = 1; spacing <= 6; spacing = spacing + 1) begin
      errors_before = errors;
      seal_pair(first_flow, second_flow, spacing);
      expect_place(pair_vector[0], {TABLE_STASH, 4'd3}, "the first new flow with two stash entries free");
      expect_place(pair_vector[1], {TABLE_STASH, 4'd9}, "the second new flow with two stash entries free");
      report_case("stash forwarding, two entries free,", "seals", spacing);
      release_lock(first_flow);
      release_lock(second_flow);
    end

    // With entry 9 alone free, the first takes it and the second waits in
    // the list of A set 402. A freed A way of that set then lets its retry
    // take the way, and the holder of the way takes it back afterwards.
    seal_in_order(stash_flow(3));
    expect_place(last_vector, {TABLE_STASH, 4'd3}, "a flow of full A and B sets");
    for (spacing = 1; spacing <= 6; spacing = spacing + 1) begin
      wait_before = waits;
      errors_before = errors;
      seal_pair(first_flow, second_flow, spacing);
      expect_place(pair_vector[0], {TABLE_STASH, 4'd9}, "the first new flow with one stash entry free");
      expect_wait(pair_vector[1], "the second new flow with one stash entry free");
      expect_count(waits - wait_before, 1, "waits of the second new flow");
      report_case("stash forwarding, one entry free,", "seals", spacing);
      release_lock(first_flow);
      release_lock(pair_flow(FULL_A + 9'd2, FULL_B, 0));
      for (i = 0; i < 2000 && vector_state[pair_vector[1]] != HOLDING; i = i + 1)
        @(posedge clk);
      expect_held(pair_vector[1], IN_A, 1'b0, "the waiting flow after an A way was freed");
      release_lock(second_flow);
      seal_in_order(pair_flow(FULL_A + 9'd2, FULL_B, 0));
      expect_place(last_vector, {TABLE_A, 4'd0}, "the holder of A way 0 of A set 402 sealed again");
    end
    release_all("the forwarding cases");
    end

    // Guard with the table. Flow X holds way 0 of A set 450 and flow Y way 0
    // of B set 450. A decision of X, a park or a hand-over, writes its way
    // 1 to 6 decisions before the release of Y, which must still find and
    // free its own way and must not count a release without an entry.
    if (run_case("guard")) begin
    $display("lock_table_tb: guard cases");
    directed = 1;
    fill_tables;
    guard_x = pair_flow(GUARD_SET, GUARD_SET + 9'd1, 0);
    guard_y = pair_flow(FULL_A, GUARD_SET, 0);
    for (variant = 0; variant < 2; variant = variant + 1)
      for (spacing = 1; spacing <= 6; spacing = spacing + 1) begin
        seal_in_order(guard_x);
        expect_place(last_vector, {TABLE_A, 4'd0}, "flow X");
        if (variant == 1)
          seal_in_order(guard_x);
        seal_in_order(guard_y);
        expect_place(last_vector, {TABLE_B, 4'd0}, "flow Y");
        stat_before = stat_unheld;
        errors_before = errors;
        start = cycle + 8;
        if (variant == 0) begin
          seal_on(0, guard_x, start);
          guard_vector = last_vector;
        end else
          release_at(guard_x, start - 1, 0);
        release_at(guard_y, start + spacing - 1, 1);
        repeat (spacing + 60) @(posedge clk);
        guard_entry = variant == 0 ? entered_at[guard_vector] : release_entered[guard_x];
        if (release_entered[guard_y] - guard_entry != spacing) begin
          $display("ERROR: cycle %0d: the release of Y entered %0d cycles after the %0s of X, not %0d", cycle,
                   release_entered[guard_y] - guard_entry, variant == 0 ? "park" : "hand-over", spacing);
          errors = errors + 1;
        end
        expect_count(stat_unheld - stat_before, 0, "stat_increment[1] pulses for the release of Y");
        expect_count(dut.way_block[4].entries[GUARD_SET][24:20], 31, "state of way 0 of B set 450 after the release of Y");
        expect_count(ways_b_used[GUARD_SET], 0, "ways used in B set 450");
        report_case(variant == 0 ? "guard, park of X before the release of Y," :
                                   "guard, hand-over of X before the release of Y,", "requests", spacing);
        release_lock(guard_x);
        if (variant == 0)
          release_lock(guard_x);
        expect_count(holder_valid[guard_x], 0, "locks of X held after its releases");
      end
    release_all("the guard cases");
    end

    // Placement order. The four flows of A set 460 and B set 460 take A0,
    // B0, A1 and B1. Only four flows share a pair of sets, so flows of A set
    // 460 with the full B set 400 and flows of B set 461 with the full A set
    // 400 take A2, B2, A3 and B3 in turn, and a ninth flow takes the stash.
    // The nine seals enter 16, then 1 to 3 cycles apart.
    if (run_case("order")) begin
    $display("lock_table_tb: placement order case");
    directed = 1;
    fill_tables;
    for (k = 0; k < 4; k = k + 1)
      order_flow[k] = pair_flow(ORDER_A, ORDER_B, k);
    order_flow[4] = pair_flow(ORDER_A, FULL_B, 0);
    order_flow[5] = pair_flow(FULL_A, ORDER_B, 0);
    order_flow[6] = pair_flow(ORDER_A, FULL_B, 1);
    order_flow[7] = pair_flow(FULL_A, ORDER_B, 1);
    order_flow[8] = pair_flow(ORDER_A, FULL_B, 2);
    for (round = 0; round < 4; round = round + 1) begin
      spacing = round == 0 ? SETTLE : round;
      start = cycle + 4;
      errors_before = errors;
      for (k = 0; k < 9; k = k + 1) begin
        seal_on(k % 4, order_flow[k], start + k * spacing);
        order_vector[k] = last_vector;
      end
      repeat (9 * spacing + 40) @(posedge clk);
      for (k = 0; k < 9; k = k + 1) begin
        expect_place(order_vector[k], k == 8 ? {TABLE_STASH, 4'd0} : {k[0] ? TABLE_B : TABLE_A, 2'd0, k[2:1]},
                     "a flow in the placement order");
        if (k > 0 && entered_at[order_vector[k]] - entered_at[order_vector[k - 1]] != spacing) begin
          $display("ERROR: cycle %0d: seals %0d and %0d of the placement order entered %0d cycles apart, not %0d",
                   cycle, k - 1, k, entered_at[order_vector[k]] - entered_at[order_vector[k - 1]], spacing);
          errors = errors + 1;
        end
      end
      report_case("placement order", "seals", spacing);
      for (k = 0; k < 9; k = k + 1)
        release_lock(order_flow[k]);
    end
    release_all("the placement order case");
    end

    // Room for wake requests and releases. A set 470 is closed with its
    // waiting head in slice 2, and it is due while the token is out with the
    // retry of A set 480, which is held back. Slices 0 and 1 then take one
    // decision per 8 cycles and keep sealing flows that find places, so
    // their done queues stay above the room limit and the releases of those
    // flows wait at the head register. Once both queues hold 13 decisions,
    // the held retry goes, and the wake request of A set 470 must enter
    // before slices 0 and 1 have room.
    if (run_case("room")) begin
    $display("lock_table_tb: room case");
    directed = 1;
    for (k = 0; k < ROOM_FLOWS; k = k + 1)
      room_flow[k] = pair_flow(9'd200 + k[8:0] / 9'd4, 9'd200 + k[8:0] / 9'd4, k % 4);
    fill_tables;
    fill_rest;
    fill_stash(0, STASH);
    for (k = 0; k < 4; k = k + 1) begin
      seal_in_order(pair_flow(ROOM_A, FULL_B, k));
      seal_in_order(pair_flow(TOKEN_A, FULL_B, k));
    end
    seal_on(2, pair_flow(ROOM_A, FULL_B + 9'd2, 0), 0);
    room_waiter = last_vector;
    seal_on(3, pair_flow(TOKEN_A, FULL_B + 9'd2, 0), 0);
    token_waiter = last_vector;
    repeat (SETTLE) @(posedge clk);
    expect_wait(room_waiter, "the head of A set 470");
    expect_wait(token_waiter, "the head of A set 480");
    hold_retries = 1'b1;
    release_lock(pair_flow(TOKEN_A, FULL_B, 0));
    for (i = 0; i < 100 && retry_vector != token_waiter; i = i + 1)
      @(posedge clk);
    release_lock(pair_flow(ROOM_A, FULL_B, 0));
    expect_count(due[ROOM_A] && retry_vector == token_waiter, 1, "A set 470 due while the retry of A set 480 is held");
    room_set = ROOM_A;
    directed = 0;
    slow_slices = 4'b0011;
    room_sealing = 4'b0011;
    for (i = 0; i < 2000 && (dut.done_count[4:0] < 5'd13 || dut.done_count[9:5] < 5'd13); i = i + 1)
      @(posedge clk);
    $display("lock_table_tb: cycle %0d: done queues of slices 0 and 1 hold %0d and %0d decisions, the held retry goes",
             cycle, dut.done_count[4:0], dut.done_count[9:5]);
    hold_retries = 1'b0;
    repeat (4000) @(posedge clk);
    room_sealing = 4'd0;
    repeat (500) @(posedge clk);
    slow_slices = 4'd0;
    expect_count(room_wakes, 1, "wake requests of A set 470");
    expect_place(room_waiter, {TABLE_A, 4'd0}, "the head of A set 470 after its retry");
    $display("lock_table_tb: room case, %0d seals of slices 0 and 1, longest release wait %0d cycles, %0d releases waited more than 64, seals held %0d times, longest retry round trip %0d cycles",
             room_next, room_release_wait, room_long_waits, room_holds, room_round_trip);
    room_set = -1;
    release_all("the room case");
    end

    // Four flows hold the ways of A set 300, each with one vector parked, and
    // a fifth flow's seal waits. With table B the background fills B sets 400
    // and 402, where the five flows are, and the stash. Each holder then seals
    // its next vector whenever it gets the lock and releases 40 cycles later,
    // so a rule that let holders park in a closed set would keep every way
    // held. The waiting seal must get its lock after at most the four parked
    // vectors.
    if (run_case("starvation")) begin
    directed = 1;
    if (two_tables) begin
      fill_tables;
      fill_rest;
      fill_stash(0, STASH);
    end
    for (s = 0; s < 4; s = s + 1) begin
      directed_count[s] = 2;
      directed_next[s] = 0;
      starve_next[s] = 102;
      for (k = 0; k < 2; k = k + 1) begin
        v = VECTORS * s + 100 + k;
        vector_flow[v] = STARVE + s;
        pinned[v] = 1'b1;
        claimed[v] = 1'b1;
        directed_vector[s][k] = v;
      end
    end
    repeat (300) @(posedge clk);
    starve_waiter = 99;
    vector_flow[starve_waiter] = STARVE + 4;
    pinned[starve_waiter] = 1'b1;
    claimed[starve_waiter] = 1'b1;
    directed_vector[0][directed_count[0] % LISTED] = starve_waiter;
    directed_count[0] = directed_count[0] + 1;
    repeat (100) @(posedge clk);
    starve_joined = sealed_at[starve_waiter];
    starve_budget = passes_left[starve_waiter];
    if (!waited[starve_waiter] || starve_budget != 4) begin
      $display("ERROR: the starvation phase's seal did not join the wait list behind four parked vectors");
      errors = errors + 1;
    end
    starving = 1;
    for (v = 0; v < 4 * VECTORS; v = v + 1)
      if (vector_state[v] == HOLDING && vector_flow[v] >= STARVE && vector_flow[v] < STARVE + 4)
        hold_until[v] = cycle;
    for (i = 0; i < STARVE_LIMIT && vector_state[starve_waiter] != HOLDING; i = i + 1)
      @(posedge clk);
    starving = 0;
    if (vector_state[starve_waiter] != HOLDING) begin
      $display("ERROR: starved, the waiting seal has no lock %0d cycles after it was sealed and was passed %0d times against a bound of %0d",
               cycle - starve_joined, starve_budget - passes_left[starve_waiter], starve_budget);
      errors = errors + 1;
    end else
      $display("lock_table_tb: starvation phase, the waiting seal got its lock after %0d cycles, passed %0d times against a bound of %0d",
               cycle - starve_joined, starve_budget - passes_left[starve_waiter], starve_budget);
    directed = 0;
    for (v = 0; v < 4 * VECTORS; v = v + 1)
      if (vector_state[v] == HOLDING)
        hold_until[v] = cycle;
    drain(50000);
    check_idle("the starvation phase");
    end

    if (unheld != 0) begin
      $display("ERROR: %0d releases found no lock", unheld);
      errors = errors + 1;
    end
    if (run_all && (seals < 1000 || handovers < 100 || waits < 100 || retries < 100 || stays < 100 || closed_parks < 100 ||
        due_deepest <= 64 || due_write <= 512)) begin
      $display("ERROR: too little traffic, %0d seals, %0d handovers, %0d waits, %0d retries, %0d parks in closed sets, %0d sets due at once, %0d due pushes",
               seals, handovers, waits, retries, closed_parks, due_deepest, due_write);
      errors = errors + 1;
    end
    $display("lock_table_tb: %0d seals, %0d releases, %0d waits, %0d retries, %0d of them staying, %0d wakes, %0d handovers, %0d parks in closed sets",
             seals, releases, waits, retries, stays, wakes, handovers, closed_parks);
    $display("lock_table_tb: longest wait %0d cycles, %0d sets due at once, %0d due pushes, deepest done queue %0d, %0d errors",
             longest_wait, due_deepest, due_write, deepest, errors);
    $display("lock_table_tb: fewest passes left to a waiting vector %0d", fewest_passes_left);
    $display("lock_table_tb: %0d places checked, longest release wait at the head %0d cycles, longest retry round trip %0d cycles",
             place_checks, longest_release_wait, longest_round_trip);
    if (two_tables && run_all && (random_takes[IN_B] < 100 || random_takes[IN_STASH] < 100 || random_waits < 100)) begin
      $display("ERROR: too little traffic in the random phases, %0d new locks in table B, %0d in the stash, %0d waits",
               random_takes[IN_B], random_takes[IN_STASH], random_waits);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("lock_table_tb: FAIL");
      $fatal(1);
    end
    $display("lock_table_tb: PASS");
    $finish;
  end

endmodule
