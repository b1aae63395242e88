// Lock table against a reference
`timescale 1ns / 1ps

module lock_table_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  reg  [3:0]  seal_valid = 4'd0;
  reg  [79:0] seal_flow  = 80'd0;
  reg  [43:0] seal_slot  = 44'd0;
  wire [3:0]  seal_credit;
  reg         release_valid = 1'b0;
  reg  [19:0] release_flow  = 20'd0;
  wire        release_credit;
  wire [3:0]  done_valid;
  wire [43:0] done_slot;
  wire [3:0]  done_drop;
  wire [3:0]  done_handover;
  reg  [3:0]  done_credit = 4'd0;
  wire [1:0]  stat_increment;

  lock_table dut (
    .clk            (clk),
    .rst            (rst),
    .seal_valid     (seal_valid),
    .seal_flow      (seal_flow),
    .seal_slot      (seal_slot),
    .seal_credit    (seal_credit),
    .release_valid  (release_valid),
    .release_flow   (release_flow),
    .release_credit (release_credit),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_drop      (done_drop),
    .done_handover  (done_handover),
    .done_credit    (done_credit),
    .stat_increment (stat_increment)
  );

  // Flows 0 to 2 share set 5, so the third of them finds no free way. Flows 3
  // and 4 share set 9, and flows 5 to 15 have sets of their own.
  localparam FLOWS   = 16;
  localparam VECTORS = 32;
  reg [19:0] flow_id [0:FLOWS-1];
  reg [10:0] slot_id [0:VECTORS-1];
  integer    index;

  function [19:0] flow_in_set;
    input [8:0]  set;
    input [10:0] tag;
    flow_in_set = {tag, set ^ tag[8:0] ^ {7'd0, tag[10:9]}};
  endfunction

  initial begin
    flow_id[0] = flow_in_set(9'd5, 11'h001);
    flow_id[1] = flow_in_set(9'd5, 11'h2A3);
    flow_id[2] = flow_in_set(9'd5, 11'h7FF);
    flow_id[3] = flow_in_set(9'd9, 11'h000);
    flow_id[4] = flow_in_set(9'd9, 11'h155);
    flow_id[5] = flow_in_set(9'd300, 11'h40C);
    for (index = 6; index < FLOWS; index = index + 1)
      flow_id[index] = flow_in_set(9'd20 + index[8:0], 11'h3C0 + index[10:0]);
    slot_id[0] = 11'd0;    slot_id[1] = 11'd255;  slot_id[2] = 11'd256; slot_id[3] = 11'd700;
    slot_id[4] = 11'd1024; slot_id[5] = 11'd1279; slot_id[6] = 11'd513; slot_id[7] = 11'd1100;
    for (index = 8; index < VECTORS; index = index + 1)
      slot_id[index] = 11'd40 * index[10:0] + 11'd3;
  end

  // vector states: idle, sealed, holding
  localparam IDLE = 2'd0, SEALED = 2'd1, HOLDING = 2'd2;
  reg [1:0]  vector_state [0:4*VECTORS-1];
  reg [3:0]  vector_flow  [0:4*VECTORS-1];
  integer    hold_until   [0:4*VECTORS-1];

  // reference: holder and parked vectors of each flow, in entry order
  reg        holder_valid [0:FLOWS-1];
  reg [12:0] holder       [0:FLOWS-1];
  reg [12:0] parked       [0:FLOWS-1][0:4*VECTORS-1];
  integer    parked_count [0:FLOWS-1];

  // expected decisions of each slice
  reg [12:0] expected       [0:3][0:1023];
  integer    expected_write [0:3];
  integer    expected_read  [0:3];

  integer cycle = 0;
  integer errors = 0;
  integer seals = 0, releases = 0, drops = 0, handovers = 0, unheld = 0;
  integer seal_credits [0:3];
  integer release_credits;
  integer done_owed [0:3];
  integer i, k, f, s, v, n;
  integer seed;
  integer generating;
  reg [3:0] sealing = 4'hF;
  integer credit_rate;
  integer deepest = 0;

  reg [19:0] release_queue [0:63];
  integer    release_write = 0, release_read = 0;

  function integer flow_index;
    input [19:0] flow;
    integer m;
    begin
      flow_index = -1;
      for (m = 0; m < FLOWS; m = m + 1)
        if (flow_id[m] == flow)
          flow_index = m;
    end
  endfunction

  function integer slot_index;
    input [10:0] slot;
    integer m;
    begin
      slot_index = -1;
      for (m = 0; m < VECTORS; m = m + 1)
        if (slot_id[m] == slot)
          slot_index = m;
    end
  endfunction

  function integer set_load;
    input integer flow;
    integer m;
    begin
      set_load = 0;
      for (m = 0; m < FLOWS; m = m + 1)
        if (holder_valid[m] && (flow_id[m][8:0] ^ flow_id[m][17:9] ^ {7'd0, flow_id[m][19:18]}) ==
                               (flow_id[flow][8:0] ^ flow_id[flow][17:9] ^ {7'd0, flow_id[flow][19:18]}))
          set_load = set_load + 1;
    end
  endfunction

  task expect_done;
    input [12:0] vector;
    input        drop;
    input        handover;
    begin
      expected[vector[12:11]][expected_write[vector[12:11]] % 1024] = {handover, drop, vector[10:0]};
      expected_write[vector[12:11]] = expected_write[vector[12:11]] + 1;
    end
  endtask

  // apply each request to the reference as it enters stage 0
  always @(posedge clk)
    if (!rst && dut.enter_valid) begin
      f = flow_index(dut.enter_flow);
      if (f < 0) begin
        $display("ERROR: cycle %0d: unknown flow %05h entered", cycle, dut.enter_flow);
        errors = errors + 1;
      end else if (!dut.enter_release) begin
        seals = seals + 1;
        if (holder_valid[f]) begin
          parked[f][parked_count[f]] = dut.enter_vector;
          parked_count[f] = parked_count[f] + 1;
        end else if (set_load(f) < 2) begin
          holder_valid[f] = 1'b1;
          holder[f] = dut.enter_vector;
          expect_done(dut.enter_vector, 1'b0, 1'b0);
        end else begin
          drops = drops + 1;
          expect_done(dut.enter_vector, 1'b1, 1'b0);
        end
      end else begin
        releases = releases + 1;
        if (!holder_valid[f])
          unheld = unheld + 1;
        else if (parked_count[f] == 0)
          holder_valid[f] = 1'b0;
        else begin
          holder[f] = parked[f][0];
          for (n = 1; n < parked_count[f]; n = n + 1)
            parked[f][n - 1] = parked[f][n];
          parked_count[f] = parked_count[f] - 1;
          handovers = handovers + 1;
          expect_done(holder[f], 1'b0, 1'b1);
        end
      end
    end

  // compare each decision with the reference, and act on it as a slice would
  always @(posedge clk)
    if (!rst)
      for (s = 0; s < 4; s = s + 1)
        if (done_valid[s]) begin
          done_owed[s] = done_owed[s] + 1;
          if (expected_read[s] == expected_write[s]) begin
            $display("ERROR: cycle %0d: slice %0d got a decision for slot %0d that was not expected", cycle, s,
                     done_slot[11*s +: 11]);
            errors = errors + 1;
          end else if (expected[s][expected_read[s] % 1024] !=
                       {done_handover[s], done_drop[s], done_slot[11*s +: 11]}) begin
            $display("ERROR: cycle %0d: slice %0d got %b %b slot %0d, expected %b", cycle, s, done_handover[s],
                     done_drop[s], done_slot[11*s +: 11], expected[s][expected_read[s] % 1024]);
            errors = errors + 1;
            expected_read[s] = expected_read[s] + 1;
          end else begin
            expected_read[s] = expected_read[s] + 1;
            v = VECTORS * s + slot_index(done_slot[11*s +: 11]);
            if (done_drop[s])
              vector_state[v] = IDLE;
            else begin
              vector_state[v] = HOLDING;
              hold_until[v] = cycle + ($random(seed) & 15);
            end
          end
        end

  // slices, arbiter and decision credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (s = 0; s < 4; s = s + 1)
        seal_credits[s] = seal_credits[s] + seal_credit[s];
      release_credits = release_credits + release_credit;

      // release holders after a while
      for (v = 0; v < 4 * VECTORS; v = v + 1)
        if (vector_state[v] == HOLDING && cycle >= hold_until[v]) begin
          release_queue[release_write % 64] = flow_id[vector_flow[v]];
          release_write = release_write + 1;
          vector_state[v] = IDLE;
        end
      release_valid <= 1'b0;
      if (release_read != release_write && release_credits > 0) begin
        release_valid   <= 1'b1;
        release_flow    <= release_queue[release_read % 64];
        release_read    = release_read + 1;
        release_credits = release_credits - 1;
      end

      // seal an idle vector of a random flow
      seal_valid <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        k = $random(seed) & (VECTORS - 1);
        v = VECTORS * s + k;
        if (generating && sealing[s] && vector_state[v] == IDLE && seal_credits[s] > 0 &&
            (sealing != 4'hF || ($random(seed) & 1))) begin
          f = ($random(seed) & 32'h7FFF_FFFF) % FLOWS;
          vector_state[v] = SEALED;
          vector_flow[v]  = f;
          seal_credits[s] = seal_credits[s] - 1;
          seal_valid[s]   <= 1'b1;
          seal_flow[20*s +: 20] <= flow_id[f];
          seal_slot[11*s +: 11] <= slot_id[k];
        end
      end

      // return decision credits at a varying rate
      for (s = 0; s < 4; s = s + 1) begin
        done_credit[s] <= 1'b0;
        if (done_owed[s] > 0 && ($random(seed) & 7) < credit_rate) begin
          done_credit[s] <= 1'b1;
          done_owed[s] = done_owed[s] - 1;
        end
      end
      for (s = 0; s < 4; s = s + 1) begin
        if (dut.done_count[5*s +: 5] > deepest)
          deepest = dut.done_count[5*s +: 5];
        if (dut.done_count[5*s +: 5] > 5'd16) begin
          $display("ERROR: cycle %0d: done queue of slice %0d overflows", cycle, s);
          errors = errors + 1;
        end
      end
      if (stat_increment[1])
        $display("cycle %0d: release for a flow without a lock", cycle);
    end
  end

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("lock_table_tb: seed %0d", seed);
    generating = 1;
    credit_rate = 8;
    release_credits = 4;
    for (s = 0; s < 4; s = s + 1) begin
      seal_credits[s] = 4;
      done_owed[s] = 0;
      expected_write[s] = 0;
      expected_read[s] = 0;
    end
    for (v = 0; v < 4 * VECTORS; v = v + 1)
      vector_state[v] = IDLE;
    for (f = 0; f < FLOWS; f = f + 1) begin
      holder_valid[f] = 1'b0;
      parked_count[f] = 0;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // full rate, then slow slices, then full rate again
    repeat (6000) @(posedge clk);
    $display("lock_table_tb: %0d seals, %0d releases, %0d drops, %0d handovers after the full-rate phase",
             seals, releases, drops, handovers);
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
    repeat (2000) @(posedge clk);
    for (v = 0; v < 4 * VECTORS; v = v + 1)
      if (vector_state[v] != IDLE) begin
        $display("ERROR: vector %0d of slice %0d still in state %0d after the drain", v % VECTORS, v / VECTORS,
                 vector_state[v]);
        errors = errors + 1;
      end
    for (s = 0; s < 4; s = s + 1)
      if (expected_read[s] != expected_write[s]) begin
        $display("ERROR: slice %0d still expects %0d decisions", s, expected_write[s] - expected_read[s]);
        errors = errors + 1;
      end
    for (f = 0; f < FLOWS; f = f + 1)
      if (holder_valid[f] || parked_count[f] != 0) begin
        $display("ERROR: flow %0d still holds the lock in the reference", f);
        errors = errors + 1;
      end
    if (unheld != 0) begin
      $display("ERROR: %0d releases found no lock", unheld);
      errors = errors + 1;
    end
    if (seals < 1000 || handovers < 100 || drops < 10) begin
      $display("ERROR: too little traffic, %0d seals, %0d handovers, %0d drops", seals, handovers, drops);
      errors = errors + 1;
    end
    $display("lock_table_tb: %0d seals, %0d releases, %0d drops, %0d handovers, %0d errors", seals, releases,
             drops, handovers, errors);
    if (errors != 0) begin
      $display("lock_table_tb: FAIL");
      $fatal(1);
    end
    $display("lock_table_tb: PASS");
    $finish;
  end

endmodule
