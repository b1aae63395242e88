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

  // Flows 0 to 5 share set 5 and flows 6 to 11 set 9, so both sets fill and
  // wait at once. Flows 12 to 15 have sets of their own. Flows from 16 on
  // come in groups of six per set, sets 100 to 179, for the rounds that
  // make 80 sets due at once. The five flows from 496 on share set 300 for
  // the starvation phase. The tag of every flow is its index.
  localparam FLOWS      = 501;
  localparam STARVE     = 496;
  localparam STARVE_SET = 300;
  localparam STARVE_LIMIT = 20000;
  localparam RANDOM     = 16;
  localparam GROUPS     = 80;
  localparam VECTORS    = 128;
  localparam LONG_HOLD  = 2000;
  reg [19:0] flow_id [0:FLOWS-1];
  integer    index;

  function [8:0] set_of;
    input [19:0] flow;
    set_of = flow[8:0] ^ flow[17:9] ^ {7'd0, flow[19:18]};
  endfunction

  function [19:0] flow_in_set;
    input [8:0]  set;
    input [10:0] tag;
    flow_in_set = {tag, set ^ tag[8:0] ^ {7'd0, tag[10:9]}};
  endfunction

  function [10:0] slot_of;
    input integer k;
    slot_of = 11'd10 * k[10:0] + k[10:0] % 11'd10;
  endfunction

  initial begin
    for (index = 0; index < 6; index = index + 1)
      flow_id[index] = flow_in_set(9'd5, index[10:0]);
    for (index = 6; index < 12; index = index + 1)
      flow_id[index] = flow_in_set(9'd9, index[10:0]);
    for (index = 12; index < RANDOM; index = index + 1)
      flow_id[index] = flow_in_set(9'd20 + index[8:0], index[10:0]);
    for (index = RANDOM; index < FLOWS; index = index + 1)
      flow_id[index] = flow_in_set(9'd100 + (index[8:0] - RANDOM) / 6, index[10:0]);
    for (index = STARVE; index < FLOWS; index = index + 1)
      flow_id[index] = flow_in_set(STARVE_SET, index[10:0]);
  end

  // vectors: global index slice * VECTORS + k, slot 10 k + k mod 10
  localparam IDLE = 2'd0, SEALED = 2'd1, HOLDING = 2'd2;
  localparam [1:0] KIND_SEAL = 2'd0, KIND_RETRY = 2'd1, KIND_RELEASE = 2'd2, KIND_WAKE = 2'd3;
  reg [1:0]  vector_state [0:4*VECTORS-1];
  integer    vector_flow  [0:4*VECTORS-1];
  integer    hold_until   [0:4*VECTORS-1];
  integer    retry_vector = -1;
  integer    retry_at;
  reg        waited       [0:4*VECTORS-1];
  integer    sealed_at    [0:4*VECTORS-1];

  function integer vector_index;
    input [12:0] vector;
    vector_index = VECTORS * vector[12:11] + vector[10:0] / 10;
  endfunction

  function [12:0] vector_name;
    input integer v;
    vector_name = {v[8:7], slot_of(v % VECTORS)};
  endfunction

  // reference: holder and parked list of each flow, ways and wait list of
  // each set, the due queue and the token, all applied in the order in
  // which requests enter stage 0
  reg        holder_valid [0:FLOWS-1];
  integer    holder       [0:FLOWS-1];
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

  // directed seals of the due rounds, one list per slice
  integer    directed_vector [0:3][0:127];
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

  task take_way;
    input integer flow;
    input integer vector;
    input         mark;
    begin
      spend_passes(set_of(flow_id[flow]), vector);
      holder_valid[flow] = 1'b1;
      holder[flow] = vector;
      marked[flow] = mark;
      ways_used[set_of(flow_id[flow])] = ways_used[set_of(flow_id[flow])] + 1;
      expect_done(vector, 1'b0, 1'b0);
    end
  endtask

  task join_list;
    input integer which;
    input integer vector;
    begin
      waits = waits + 1;
      waited[vector] = 1'b1;
      passes_left[vector] = wait_count[which];
      for (rm = 0; rm < FLOWS; rm = rm + 1)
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
  always @(posedge clk)
    if (!rst && dut.enter_valid) begin
      rset = dut.enter_set;
      rf = dut.enter_flow[19:9];
      rv = vector_index(dut.enter_vector);
      if (dut.enter_kind != KIND_WAKE && (rf >= FLOWS || flow_id[rf] != dut.enter_flow)) begin
        $display("ERROR: cycle %0d: unknown flow %05h entered", cycle, dut.enter_flow);
        errors = errors + 1;
      end else case (dut.enter_kind)
        KIND_SEAL: begin
          seals = seals + 1;
          if (wait_count[rset] != 0 && !(closed_park_rule && holder_valid[rf] && !marked[rf]))
            join_list(rset, rv);
          else if (holder_valid[rf]) begin
            if (wait_count[rset] != 0)
              closed_parks = closed_parks + 1;
            park(rf, rv);
          end else if (ways_used[rset] == 4)
            join_list(rset, rv);
          else
            take_way(rf, rv, 1'b0);
        end
        KIND_RETRY: begin
          retries = retries + 1;
          if (!token_valid || token_vector != rv || wait_count[rset] == 0 || wait_head[rset] != rv) begin
            $display("ERROR: cycle %0d: retry of vector %0d without the token", cycle, rv);
            errors = errors + 1;
          end
          token_valid = 1'b0;
          if (holder_valid[rf] || ways_used[rset] < 4) begin
            if (holder_valid[rf]) begin
              closed_parks = closed_parks + 1;
              park(rf, rv);
            end else
              take_way(rf, rv, 1'b1);
            wait_count[rset] = wait_count[rset] - 1;
            wait_head[rset] = next_vector[rv];
            if (wait_count[rset] == 0) begin
              for (rm = 0; rm < FLOWS; rm = rm + 1)
                if (set_of(flow_id[rm]) == rset)
                  marked[rm] = 1'b0;
            end else if (!due[rset])
              make_due(rset);
          end else
            stays = stays + 1;
        end
        KIND_RELEASE: begin
          releases = releases + 1;
          if (!holder_valid[rf])
            unheld = unheld + 1;
          else if (parked_count[rf] == 0) begin
            holder_valid[rf] = 1'b0;
            ways_used[rset] = ways_used[rset] - 1;
            if (wait_count[rset] != 0 && !due[rset] && !(token_valid && token_set == rset))
              make_due(rset);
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
                directed_vector[sv][directed_count[sv] % 128] = sn;
                directed_count[sv] = directed_count[sv] + 1;
                hold_until[dv] = cycle + 40;
              end else if (directed)
                hold_until[dv] = 32'h7FFF_FFFF;
              else if (vector_flow[dv] == 0 || vector_flow[dv] == 6)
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

      // release holders after a while, looking every fourth cycle
      for (gv = 0; gv < 4 * VECTORS && cycle % 4 == 0; gv = gv + 1)
        if (vector_state[gv] == HOLDING && cycle >= hold_until[gv]) begin
          release_queue[release_write % 1024] = flow_id[vector_flow[gv]];
          release_write = release_write + 1;
          vector_state[gv] = IDLE;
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
        if (retry_vector >= 0 && retry_vector / VECTORS == gs && cycle >= retry_at) begin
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
        else if (directed && directed_next[gs] < directed_count[gs] && seal_credits[gs] > 0) begin
          candidate = directed_vector[gs][directed_next[gs] % 128];
          directed_next[gs] = directed_next[gs] + 1;
          if (vector_state[candidate] != IDLE) begin
            $display("ERROR: cycle %0d: directed vector %0d is not idle", cycle, candidate);
            errors = errors + 1;
            candidate = -1;
          end
        end else if (generating && sealing[gs] && seal_credits[gs] > 0 && (sealing != 4'hF || ($random(seed) & 1))) begin
          gk = ($random(seed) & 32'h7FFF_FFFF) % VECTORS;
          if (vector_state[VECTORS * gs + gk] == IDLE) begin
            candidate = VECTORS * gs + gk;
            vector_flow[candidate] = ($random(seed) & 1) ? 12 + ($random(seed) & 3) :
                                     ($random(seed) & 32'h7FFF_FFFF) % 12;
          end
        end
        if (candidate >= 0) begin
          gv = candidate;
          vector_state[gv] = SEALED;
          waited[gv] = 1'b0;
          sealed_at[gv] = cycle;
          seal_credits[gs] = seal_credits[gs] - 1;
          seal_valid[gs] <= 1'b1;
          seal_flow[20*gs +: 20] <= flow_id[vector_flow[gv]];
          seal_slot[11*gs +: 11] <= slot_of(gv % VECTORS);
        end
      end

      // return decision credits at a varying rate
      for (gs = 0; gs < 4; gs = gs + 1) begin
        done_credit[gs] <= 1'b0;
        if (done_owed[gs] > 0 && ($random(seed) & 7) < credit_rate) begin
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
      for (f = 0; f < FLOWS; f = f + 1)
        if (holder_valid[f] || parked_count[f] != 0) begin
          $display("ERROR: flow %0d still holds the lock in the reference after %0s", f, phase);
          errors = errors + 1;
        end
      for (set = 0; set < 512; set = set + 1)
        if (wait_count[set] != 0 || ways_used[set] != 0) begin
          $display("ERROR: set %0d still closed or used after %0s", set, phase);
          errors = errors + 1;
        end
      if (token_valid || due_read != due_write || dut.token_valid || dut.due_head_valid) begin
        $display("ERROR: token or due queue not empty after %0s", phase);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    seed = 1;
    closed_park_rule = $test$plusargs("closed_park");
    starve_only = $test$plusargs("starve_only");
    if ($value$plusargs("seed=%d", seed))
      $display("lock_table_tb: seed %0d", seed);
    generating = !starve_only;
    directed = 0;
    credit_rate = 8;
    release_credits = 4;
    for (s = 0; s < 4; s = s + 1) begin
      seal_credits[s] = 4;
      done_owed[s] = 0;
      expected_write[s] = 0;
      expected_read[s] = 0;
      directed_count[s] = 0;
      directed_next[s] = 0;
    end
    for (v = 0; v < 4 * VECTORS; v = v + 1) begin
      vector_state[v] = IDLE;
      waited[v] = 1'b0;
    end
    for (f = 0; f < FLOWS; f = f + 1) begin
      holder_valid[f] = 1'b0;
      marked[f] = 1'b0;
      parked_count[f] = 0;
    end
    for (set = 0; set < 512; set = set + 1) begin
      ways_used[set] = 0;
      wait_count[set] = 0;
      due[set] = 1'b0;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    if (!starve_only) begin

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
    drain(200000);
    check_idle("the random phases");
    $display("lock_table_tb: %0d seals, %0d waits, %0d retries, %0d wakes, %0d parks in closed sets, longest wait %0d cycles",
             seals, waits, retries, wakes, closed_parks, longest_wait);

    // Fill four ways of 80 sets and seal two more flows in each, and in 32 of
    // the sets a second vector of a holder, which parks in the closed set.
    // Release the first holder of every set, so that 80 sets are due at
    // once, the first waiting flow takes the way and the second finds the set
    // full again. Then release every holder. Four rounds wrap the due queue
    // of 512 entries.
    for (round = 0; round < 4; round = round + 1) begin
      directed = 1;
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
          directed_vector[s][directed_count[s]] = v;
          directed_count[s] = directed_count[s] + 1;
        end
      repeat (1000) @(posedge clk);
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] == HOLDING && (vector_flow[v] - RANDOM) % 6 == 0)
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
    end

    // wait for the clearing sweep when the starvation phase runs alone
    if (starve_only)
      repeat (600) @(posedge clk);

    // Four flows hold the ways of set 300, each with one vector parked, and a
    // fifth flow's seal waits. Each holder then seals its next vector
    // whenever it gets the lock and releases 40 cycles later, so a rule that
    // let holders park in a closed set would keep every way held. The waiting
    // seal must get its lock after at most the four parked vectors.
    directed = 1;
    for (s = 0; s < 4; s = s + 1) begin
      directed_count[s] = 2;
      directed_next[s] = 0;
      starve_next[s] = 102;
      for (k = 0; k < 2; k = k + 1) begin
        v = VECTORS * s + 100 + k;
        vector_flow[v] = STARVE + s;
        directed_vector[s][k] = v;
      end
    end
    repeat (300) @(posedge clk);
    starve_waiter = 99;
    vector_flow[starve_waiter] = STARVE + 4;
    directed_vector[0][directed_count[0] % 128] = starve_waiter;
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
      if (vector_state[v] == HOLDING)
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

    if (unheld != 0) begin
      $display("ERROR: %0d releases found no lock", unheld);
      errors = errors + 1;
    end
    if (!starve_only && (seals < 1000 || handovers < 100 || waits < 100 || retries < 100 || stays < 100 || closed_parks < 100 ||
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
    if (errors != 0) begin
      $display("lock_table_tb: FAIL");
      $fatal(1);
    end
    $display("lock_table_tb: PASS");
    $finish;
  end

endmodule
