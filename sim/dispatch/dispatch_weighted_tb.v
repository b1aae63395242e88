// Weighted grants against the rule
`timescale 1ns / 1ps

module dispatch_weighted_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  integer seed;
  integer grants_wanted;

  // arbiter ports
  reg  [15:0]   now_tick = 16'd0;
  reg  [63:0]   head_valid = 64'd0;
  reg  [1023:0] head_tick = 1024'd0;
  wire [3:0]    grant_valid;
  wire [3:0]    grant_dest;
  wire [1:0]    grant_link;
  wire [31:0]   grant_tag;
  wire          grant_flush;
  reg  [3:0]    pop_valid = 4'd0;
  reg  [15:0]   pop_dest = 16'd0;
  reg  [79:0]   pop_flow = 80'd0;
  reg  [23:0]   pop_count = 24'd0;
  reg  [127:0]  pop_tag = 128'd0;
  reg  [3:0]    pop_flush = 4'd0;
  wire [3:0]    link_readout_valid;
  wire [3:0]    link_readout_first;
  wire [3:0]    link_readout_last;
  wire [7:0]    link_readout_words;
  wire [255:0]  link_readout_data;
  reg  [3:0]    link_up = 4'b1111;
  reg  [3:0]    link_take = 4'b1111;
  wire [3:0]    link_grant;
  wire          release_ready;
  wire          lock_release_valid;
  wire [19:0]   lock_release_flow;
  wire [191:0]  outstanding;
  wire [5:0]    stat_increment;
  reg  [3:0]    dispatch_weighted = 4'b0001;
  reg  [23:0]   dispatch_guard = {4{6'd16}};
  reg  [15:0]   dispatch_strict = 16'd0;
  reg  [127:0]  dispatch_weight = {16{8'd1}};
  reg           weight_write = 1'b0;
  reg  [3:0]    weight_dest = 4'd0;
  reg  [7:0]    weight_value = 8'd0;
  wire [15:0]   class_increment;

  dispatch_arbiter dut (
    .clk                   (clk),
    .rst                   (rst),
    .now_tick              (now_tick),
    .head_valid            (head_valid),
    .head_tick             (head_tick),
    .grant_valid           (grant_valid),
    .grant_dest            (grant_dest),
    .grant_link            (grant_link),
    .grant_tag             (grant_tag),
    .grant_flush           (grant_flush),
    .pop_valid             (pop_valid),
    .pop_dest              (pop_dest),
    .pop_flow              (pop_flow),
    .pop_class             (8'd0),
    .pop_count             (pop_count),
    .pop_tag               (pop_tag),
    .pop_flush             (pop_flush),
    .readout_valid         (4'd0),
    .readout_link          (8'd0),
    .readout_first         (4'd0),
    .readout_last          (4'd0),
    .readout_words         (8'd0),
    .readout_data          (256'd0),
    .link_readout_valid    (link_readout_valid),
    .link_readout_first    (link_readout_first),
    .link_readout_last     (link_readout_last),
    .link_readout_words    (link_readout_words),
    .link_readout_data     (link_readout_data),
    .link_up               (link_up),
    .link_take             (link_take),
    .link_grant            (link_grant),
    .link_flush_valid      (4'd0),
    .link_flush_tag        (128'd0),
    .release_valid         (1'b0),
    .release_ready         (release_ready),
    .release_data          (56'd0),
    .lock_release_valid    (lock_release_valid),
    .lock_release_credit   (1'b0),
    .lock_release_flow     (lock_release_flow),
    .credit_limit          ({16{8'd255}}),
    .watchdog_ticks        (24'd1),
    .outstanding           (outstanding),
    .stat_increment        (stat_increment),
    .dispatch_weighted     (dispatch_weighted),
    .dispatch_guard        (dispatch_guard),
    .dispatch_strict       (dispatch_strict),
    .dispatch_weight_write (weight_write),
    .dispatch_weight_dest  (weight_dest),
    .dispatch_weight_value (weight_value),
    .class_increment       (class_increment)
  );

  // queues of links 0 and 1 (destinations 0 to 7 in four slices)
  localparam DEPTH = 6;
  reg [15:0] queue_tick    [0:63][0:DEPTH-1];
  reg [5:0]  queue_members [0:63][0:DEPTH-1];
  integer    queue_count   [0:63];

  // each slice pops its grants in order
  localparam PENDING = 16;
  integer    slice_count   [0:3];
  reg [5:0]  slice_queue   [0:3][0:PENDING-1];
  reg        slice_flush   [0:3][0:PENDING-1];
  reg [31:0] slice_tag     [0:3][0:PENDING-1];
  reg        slice_strict  [0:3][0:PENDING-1];
  integer    slice_due     [0:3][0:PENDING-1];
  integer    slice_last_pop[0:3];

  // ports of the last 16 cycles, for the snapshot of cycle G - 5
  reg [63:0]   seen_head  [0:15];
  reg [1023:0] seen_tick  [0:15];
  reg [3:0]    seen_up    [0:15];
  reg [3:0]    seen_mode  [0:15];
  reg [23:0]   seen_guard [0:15];
  reg [15:0]   seen_strict[0:15];
  reg [127:0]  seen_weight[0:15];

  // grant in flight of each queue
  integer last_grant [0:63];
  integer last_pop   [0:63];

  // rule state of link 0
  integer pointer;
  integer deficit [0:3];
  integer guard_count;
  integer charge_queue;
  integer charge_open;

  // cycles from the capture of a charged pop of link 0 to its charge
  integer capture_cycle;
  integer charges_timed;
  integer charge_delay_min;
  integer charge_delay_max;
  integer captured;

  // egress link model
  integer take_wait  [0:3];
  integer take_queue [0:3];

  // counts
  integer cycle;
  integer grants, weighted_grants, strict_grants, flush_grants, oldest_grants, errors;
  integer expected_class [0:15];
  integer seen_class     [0:15];
  integer i, k, s, d, q, n;
  reg [7:0] arriving = 8'hff;
  integer   drain = 0;
  integer   quiet = 0;
  reg       idle;

  function older;
    input [15:0] tick_a;
    input [15:0] tick_b;
    reg   [15:0] apart;
    begin
      apart = tick_b - tick_a;
      older = !apart[15];
    end
  endfunction

  function eligible;
    input integer queue;
    input integer snapshot;
    reg   [63:0] heads;
    begin
      heads = seen_head[snapshot % 16];
      eligible = heads[queue] && !(last_grant[queue] <= snapshot + 1 && last_pop[queue] > snapshot - 1);
    end
  endfunction

  // the oldest eligible head among the destinations of link whose bit is set in allowed, -1 if none
  function integer oldest;
    input integer link;
    input [3:0]   allowed;
    input integer snapshot;
    integer best, position, slice, queue;
    reg [1023:0] ticks;
    begin
      best  = -1;
      ticks = seen_tick[snapshot % 16];
      for (position = 0; position < 4; position = position + 1)
        for (slice = 0; slice < 4; slice = slice + 1) begin
          queue = 16 * slice + 4 * link + position;
          if (allowed[position] && eligible(queue, snapshot)) begin
            if (best < 0)
              best = queue;
            else if (older(ticks[16*queue +: 16], ticks[16*best +: 16]) &&
                     ticks[16*queue +: 16] != ticks[16*best +: 16])
              best = queue;
          end
        end
      oldest = best;
    end
  endfunction

  // eligible destinations of link 0 in the snapshot
  function [3:0] eligible_positions;
    input integer snapshot;
    integer position, slice;
    begin
      eligible_positions = 4'd0;
      for (position = 0; position < 4; position = position + 1)
        for (slice = 0; slice < 4; slice = slice + 1)
          if (eligible(16 * slice + position, snapshot))
            eligible_positions[position] = 1'b1;
    end
  endfunction

  // winner of link 0 in weighted mode, by the rule of Weighted dispatch
  function integer weighted_winner;
    input integer snapshot;
    reg   [3:0] present, strict, weighted;
    reg   [5:0] guard;
    integer step, position;
    begin
      present  = eligible_positions(snapshot);
      strict   = present & seen_strict[snapshot % 16][3:0];
      weighted = present & ~seen_strict[snapshot % 16][3:0];
      guard    = seen_guard[snapshot % 16][5:0];
      weighted_winner = -1;
      if (strict != 4'd0 && (guard_count < guard || weighted == 4'd0))
        weighted_winner = oldest(0, strict, snapshot);
      else if (weighted[pointer] && deficit[pointer] > 0)
        weighted_winner = oldest(0, 4'd1 << pointer, snapshot);
      else
        for (step = 1; step <= 4; step = step + 1) begin
          position = (pointer + step) % 4;
          if (weighted_winner < 0 && weighted[position])
            weighted_winner = oldest(0, 4'd1 << position, snapshot);
        end
    end
  endfunction

  task fail;
    input [8*80-1:0] message;
    begin
      $display("dispatch_weighted_tb: ERROR at cycle %0d: %0s", cycle, message);
      errors = errors + 1;
      if (errors > 10) begin
        $display("dispatch_weighted_tb: FAIL after %0d grants", grants);
        $finish;
      end
    end
  endtask

  // check a grant against the rule and apply its updates
  task check_grant;
    integer snapshot, expected, queue, position, slice, link, words;
    reg [3:0] present, strict;
    reg       weighted_mode, up, strict_grant;
    begin
      snapshot = cycle - 5;
      slice    = 0;
      for (i = 0; i < 4; i = i + 1)
        if (grant_valid[i])
          slice = i;
      queue    = 16 * slice + grant_dest;
      link     = grant_link;
      position = grant_dest % 4;
      up            = seen_up[snapshot % 16][link];
      weighted_mode = seen_mode[snapshot % 16][link] && up;
      grants = grants + 1;
      if (grant_dest / 4 != link)
        fail("grant names a destination of another link");
      if (seen_mode[snapshot % 16][link] && grant_flush == up)
        fail("flush bit differs from the link state of the snapshot in weighted mode");

      if (link == 0 && weighted_mode)
        expected = weighted_winner(snapshot);
      else
        expected = oldest(link, 4'hf, snapshot);
      if (expected != queue) begin
        $display("dispatch_weighted_tb: grant to queue %0d, rule names %0d (pointer %0d, deficits %0d %0d %0d %0d, guard %0d)",
                 queue, expected, pointer, deficit[0], deficit[1], deficit[2], deficit[3], guard_count);
        fail("grant differs from the rule");
      end

      weighted_mode = weighted_mode && !grant_flush;
      strict_grant = !grant_flush && weighted_mode && seen_strict[snapshot % 16][grant_dest];
      if (grant_flush)
        flush_grants = flush_grants + 1;
      else if (!weighted_mode) begin
        oldest_grants = oldest_grants + 1;
        expected_class[4*link + 1] = expected_class[4*link + 1] + 1;
      end else if (seen_strict[snapshot % 16][position]) begin
        strict_grants = strict_grants + 1;
        expected_class[4*link] = expected_class[4*link] + 1;
        present = eligible_positions(snapshot);
        strict  = seen_strict[snapshot % 16][3:0];
        if ((present & ~strict) != 4'd0)
          guard_count = guard_count < 63 ? guard_count + 1 : 63;
        else
          guard_count = 0;
      end else begin
        weighted_grants = weighted_grants + 1;
        expected_class[4*link + 1] = expected_class[4*link + 1] + 1;
        if (charge_open)
          fail("weighted grant before the last one was charged");
        words = 36 * seen_weight[snapshot % 16][8*position +: 8];
        if (position != pointer) begin
          if (deficit[pointer] > 0)
            deficit[pointer] = 0;
          deficit[position] = deficit[position] + words;
          pointer = position;
        end else if (deficit[pointer] <= 0)
          deficit[pointer] = deficit[pointer] + words;
        guard_count  = 0;
        charge_open  = 1;
        charge_queue = queue;
      end

      last_grant[queue] = cycle;
      last_pop[queue]   = 1 << 30;
      n = slice_count[slice];
      slice_queue[slice][n] = queue;
      slice_flush[slice][n] = grant_flush;
      slice_tag[slice][n]   = grant_tag;
      slice_strict[slice][n] = strict_grant;
      slice_due[slice][n]   = cycle + 10 + ($random(seed) & 7) + (($random(seed) & 15) == 0 ? 40 : 0);
      slice_count[slice] = n + 1;
      if (!grant_flush) begin
        take_queue[link] = queue;
        take_wait[link]  = -1;
      end
    end
  endtask

  // pop the oldest grant of a slice and remove its head
  task pop_slice;
    input integer slice;
    integer queue, members;
    begin
      queue   = slice_queue[slice][0];
      members = queue_members[queue][0];
      pop_valid[slice] = 1'b1;
      pop_dest[4*slice +: 4] = queue % 16;
      pop_count[6*slice +: 6] = members;
      pop_flush[slice] = slice_flush[slice][0];
      pop_tag[32*slice +: 32] = slice_tag[slice][0];
      pop_flow[20*slice +: 20] = queue;
      last_pop[queue] = cycle;
      slice_last_pop[slice] = cycle;
      if (!slice_flush[slice][0]) begin
        if (slice_strict[slice][0])
          expected_class[4*(queue % 16 / 4) + 2] = expected_class[4*(queue % 16 / 4) + 2] + members + 4;
        else
          expected_class[4*(queue % 16 / 4) + 3] = expected_class[4*(queue % 16 / 4) + 3] + members + 4;
        if (queue % 16 / 4 == 0 && charge_open && queue == charge_queue) begin
          deficit[(queue % 16) % 4] = deficit[(queue % 16) % 4] - (members + 4);
          charge_open = 0;
        end
        // A link takes again at the earliest as its frame's words are counted.
        if (take_queue[queue % 16 / 4] == queue)
          take_wait[queue % 16 / 4] = (members > 6 ? members - 6 : 0) + ($random(seed) & 15);
      end
      for (i = 0; i < queue_count[queue] - 1; i = i + 1) begin
        queue_tick[queue][i]    = queue_tick[queue][i + 1];
        queue_members[queue][i] = queue_members[queue][i + 1];
      end
      queue_count[queue] = queue_count[queue] - 1;
      for (i = 0; i < slice_count[slice] - 1; i = i + 1) begin
        slice_queue[slice][i] = slice_queue[slice][i + 1];
        slice_flush[slice][i] = slice_flush[slice][i + 1];
        slice_tag[slice][i]   = slice_tag[slice][i + 1];
        slice_strict[slice][i] = slice_strict[slice][i + 1];
        slice_due[slice][i]   = slice_due[slice][i + 1];
      end
      slice_count[slice] = slice_count[slice] - 1;
    end
  endtask

  // change the registers of link 0 at random
  task change_registers;
    integer choice;
    begin
      choice = $random(seed) & 7;
      case (choice)
        0: dispatch_strict[3:0] = 4'd1 << ($random(seed) & 7);
        1: dispatch_guard[5:0] = (($random(seed) & 3) == 0) ? 1 + ($random(seed) & 63) % 63 : 1 + ($random(seed) & 3);
        2: dispatch_weighted[0] = ($random(seed) & 7) != 0;
        default: begin
          k = $random(seed) & 3;
          dispatch_weight[8*k +: 8] = (($random(seed) & 7) == 0) ? 1 + ($random(seed) & 255) % 255 : 1 + ($random(seed) & 3);
          weight_write = 1'b1;
          weight_dest  = k;
          weight_value = dispatch_weight[8*k +: 8];
        end
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("grants=%d", grants_wanted))
      grants_wanted = 4000;
    $display("dispatch_weighted_tb: seed %0d, %0d grants", seed, grants_wanted);
    cycle = 0;
    grants = 0; weighted_grants = 0; strict_grants = 0; flush_grants = 0; oldest_grants = 0; errors = 0;
    pointer = 3; guard_count = 0; charge_open = 0; charge_queue = -1;
    capture_cycle = -1; charges_timed = 0; charge_delay_min = 1000; charge_delay_max = 0;
    for (i = 0; i < 4; i = i + 1) begin
      deficit[i] = 0;
      slice_count[i] = 0;
      slice_last_pop[i] = 0;
      take_wait[i] = -1;
      take_queue[i] = -1;
    end
    for (i = 0; i < 64; i = i + 1) begin
      queue_count[i] = 0;
      last_grant[i] = -100;
      last_pop[i] = -100;
    end
    for (i = 0; i < 16; i = i + 1) begin
      expected_class[i] = 0;
      seen_class[i] = 0;
    end
    repeat (20) @(posedge clk);
    #1 rst = 1'b0;
  end

  // One cycle: read the outputs of the cycle, then drive its inputs.
  always @(negedge clk)
    if (!rst) begin
      cycle = cycle + 1;

      // outputs
      if (grant_valid != 4'd0)
        check_grant;
      for (i = 0; i < 16; i = i + 1)
        if (class_increment[i])
          seen_class[i] = seen_class[i] + 1;

      // The charge of link 0 must come in its first slot from the second cycle after the pop's capture.
      if (dut.charging && dut.grant_link == 2'd0) begin
        if (capture_cycle < 0)
          fail("charge of link 0 with no captured pop");
        else begin
          charges_timed = charges_timed + 1;
          if (cycle - capture_cycle < charge_delay_min)
            charge_delay_min = cycle - capture_cycle;
          if (cycle - capture_cycle > charge_delay_max)
            charge_delay_max = cycle - capture_cycle;
          if (cycle - capture_cycle < 2 || cycle - capture_cycle > 5)
            fail("charge of link 0 outside 2 to 5 cycles after the pop's capture");
        end
        capture_cycle = -1;
      end
      for (captured = 0; captured < 4; captured = captured + 1)
        if (dut.pop_seen[captured] && !dut.pop_flush_seen[captured] && dut.pop_dest_seen[4 * captured + 2 +: 2] == 2'd0 &&
            dut.pending[0] && !dut.loaded[0])
          capture_cycle = cycle;

      // egress links: take drops at a grant and rises again after the pop
      for (i = 0; i < 2; i = i + 1) begin
        if (link_grant[i])
          link_take[i] = 1'b0;
        else if (take_wait[i] == 0) begin
          link_take[i] = 1'b1;
          take_wait[i] = -1;
        end else if (take_wait[i] > 0)
          take_wait[i] = take_wait[i] - 1;
      end

      // pops
      pop_valid = 4'd0;
      for (s = 0; s < 4; s = s + 1)
        if (slice_count[s] > 0 && slice_due[s][0] <= cycle && cycle - slice_last_pop[s] >= 2)
          pop_slice(s);

      // new vectors on links 0 and 1, to the destinations of this phase
      if (cycle % 4 == 0)
        now_tick = now_tick + 1'b1;
      // A phase sends to every destination, to some, or to the strict ones of link 0 alone.
      if (cycle % 700 == 0) begin
        case ($random(seed) & 3)
          0:       arriving = 8'hff;
          1:       arriving = {4'hf, dispatch_strict[3:0] != 4'd0 ? dispatch_strict[3:0] : 4'hf};
          default: arriving = $random(seed) | 8'hf0;
        endcase
      end
      for (n = 0; n < 2; n = n + 1)
        if (($random(seed) & 7) < 3) begin
          q = ($random(seed) & 3) * 16 + ($random(seed) & 7);
          if (queue_count[q] < DEPTH && arriving[q % 16] && drain == 0) begin
            queue_tick[q][queue_count[q]]    = now_tick;
            queue_members[q][queue_count[q]] = (($random(seed) & 3) == 0) ? 32 : 1 + ($random(seed) & 31) % 32;
            queue_count[q] = queue_count[q] + 1;
          end
        end
      for (q = 0; q < 64; q = q + 1) begin
        head_valid[q] = queue_count[q] > 0;
        head_tick[16*q +: 16] = queue_count[q] > 0 ? queue_tick[q][0] : 16'd0;
      end

      // registers and link 0 going down now and then, with no weight write
      // in the sweep after the reset
      weight_write = 1'b0;
      if (($random(seed) & 127) == 0 && cycle > 20)
        change_registers;
      if (($random(seed) & 511) == 0)
        link_up[0] = !link_up[0];
      if (!link_up[0] && ($random(seed) & 63) == 0)
        link_up[0] = 1'b1;

      // ports of this cycle
      seen_head[cycle % 16]   = head_valid;
      seen_tick[cycle % 16]   = head_tick;
      seen_up[cycle % 16]     = link_up;
      seen_mode[cycle % 16]   = dispatch_weighted;
      seen_guard[cycle % 16]  = dispatch_guard;
      seen_strict[cycle % 16] = dispatch_strict;
      seen_weight[cycle % 16] = dispatch_weight;

      // Stop the arrivals once enough grants are checked, let the queues
      // drain and the last words be counted, then compare the counters.
      if (grants >= grants_wanted && drain == 0)
        drain = cycle;
      idle = 1;
      for (q = 0; q < 64; q = q + 1)
        if (queue_count[q] != 0)
          idle = 0;
      for (s = 0; s < 4; s = s + 1)
        if (slice_count[s] != 0)
          idle = 0;
      quiet = (drain != 0 && idle) ? quiet + 1 : 0;
      if (quiet == 100) begin
        for (i = 0; i < 8; i = i + 1)
          if (seen_class[i] != expected_class[i]) begin
            $display("dispatch_weighted_tb: counter %0d counted %0d, expected %0d", 110 + i, seen_class[i], expected_class[i]);
            fail("class counts differ");
          end
        $display("dispatch_weighted_tb: %0d grants (%0d weighted, %0d strict, %0d oldest-first, %0d flush), words %0d strict and %0d other on link 0",
                 grants, weighted_grants, strict_grants, oldest_grants, flush_grants, seen_class[2], seen_class[3]);
        $display("dispatch_weighted_tb: %0d charges of link 0, %0d to %0d cycles after the pop's capture",
                 charges_timed, charge_delay_min, charge_delay_max);
        if (errors == 0 && weighted_grants > grants_wanted / 10 && strict_grants > grants_wanted / 20 && flush_grants > 0 &&
            charges_timed > 0)
          $display("dispatch_weighted_tb: PASS");
        else
          $display("dispatch_weighted_tb: FAIL");
        $finish;
      end
      if (cycle > 200 * grants_wanted) begin
        $display("dispatch_weighted_tb: FAIL, only %0d grants in %0d cycles", grants, cycle);
        $finish;
      end
    end

endmodule
