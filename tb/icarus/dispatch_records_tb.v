// Record watchdog and free list

`timescale 1ns / 1ps

module dispatch_records_tb;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg  [15:0]  now_tick = 16'd0;
  reg  [23:0]  watchdog_ticks = 24'd0;
  reg          grant_take = 1'b0;
  reg          granted = 1'b0;
  reg  [3:0]   pop_valid = 4'd0;
  reg  [10:0]  popped_record = 11'd0;

  wire         prefetch_valid;
  wire [10:0]  prefetch_record;
  wire [20:0]  prefetch_generation;
  wire         release_take;
  wire         lock_release_valid;
  wire [19:0]  lock_release_flow;
  wire [191:0] live_count;
  wire [4:0]   stat_increment;

  dispatch_records dut (
    .clk                 (clk),
    .rst                 (rst),
    .now_tick            (now_tick),
    .watchdog_ticks      (watchdog_ticks),
    .grant_take          (grant_take),
    .granted             (granted),
    .granted_dest        (4'd5),
    .prefetch_valid      (prefetch_valid),
    .prefetch_record     (prefetch_record),
    .prefetch_generation (prefetch_generation),
    .pop_valid           (pop_valid),
    .pop_dest            (16'h0005),
    .pop_flow            ({60'd0, 20'h12345}),
    .pop_class           (8'd0),
    .pop_record          ({33'd0, popped_record}),
    .pop_flush           (4'd0),
    .link_flush_valid    (4'd0),
    .link_flush_tag      (128'd0),
    .release_valid       (1'b0),
    .release_take        (release_take),
    .release_data        (56'd0),
    .lock_release_valid  (lock_release_valid),
    .lock_release_credit (1'b0),
    .lock_release_flow   (lock_release_flow),
    .live_count          (live_count),
    .stat_increment      (stat_increment)
  );

  always #5 clk = !clk;

  localparam WATCHDOG = 5000;

  // The tick advances every cycle here, so a wrap comes every 65,536 cycles.
  // The watchdog is longer than one sweep of the 2,048 records, so that an
  // early retirement shows before the first visit that should retire.
  always @(posedge clk)
    if (!rst)
      now_tick <= now_tick + 1'b1;

  integer offset;
  integer cycles;
  integer popped_at;
  integer retired_at;
  integer failures = 0;
  integer wrap_stamps = 0;
  reg     stamped_at_wrap;
  integer grants;
  integer taken;
  integer list_failures;
  integer retired = 0;
  reg [10:0] retired_order [0:2];

  // note the records in the order they join the free list
  always @(posedge clk)
    if (!rst && dut.s4_retire && retired < 3) begin
      retired_order[retired] <= dut.s4_record;
      retired <= retired + 1;
    end

  // note a pop written into its record in the cycle in which the tick wraps
  always @(posedge clk)
    if (dut.s4_kind == 3'd2 && now_tick == 16'd0 && dut.tick_msb)
      stamped_at_wrap <= 1'b1;

  // wait up to 100 cycles for a record to be ready
  task wait_record;
    integer waited;
    begin
      waited = 0;
      while (!prefetch_valid && waited < 100) begin
        @(negedge clk);
        waited = waited + 1;
      end
    end
  endtask

  // grant the ready record and pop it in the next cycle
  task grant_and_pop;
    begin
      popped_record = prefetch_record;
      grant_take = 1'b1;
      @(negedge clk);
      grant_take = 1'b0;
      granted = 1'b1;
      pop_valid = 4'd1;
      @(negedge clk);
      granted = 1'b0;
      pop_valid = 4'd0;
    end
  endtask

  // grant the ready record without a pop
  task grant_only;
    begin
      grant_take = 1'b1;
      @(negedge clk);
      grant_take = 1'b0;
    end
  endtask

  initial begin
    for (offset = 0; offset < 12; offset = offset + 1) begin
      // reset with the tick a few cycles before its wrap
      rst = 1'b1;
      stamped_at_wrap = 1'b0;
      watchdog_ticks = WATCHDOG;
      @(posedge clk);
      @(posedge clk);
      now_tick = 16'hFFFF - 16'd16 + offset[15:0];
      @(negedge clk);
      rst = 1'b0;

      // wait for the first record, grant it and pop it
      wait_record;
      if (!prefetch_valid) begin
        $display("FAIL offset %0d: no record ready after reset", offset);
        failures = failures + 1;
      end
      grant_and_pop;
      popped_at = 0;

      // the watchdog must retire the record no earlier than its time
      retired_at = -1;
      for (cycles = 1; cycles < 4 * WATCHDOG + 4200 && retired_at < 0; cycles = cycles + 1) begin
        @(negedge clk);
        if (stat_increment[2])
          retired_at = cycles;
      end
      if (stamped_at_wrap)
        wrap_stamps = wrap_stamps + 1;
      if (retired_at < 0) begin
        $display("FAIL offset %0d: no watchdog retirement", offset);
        failures = failures + 1;
      end else if (retired_at < WATCHDOG) begin
        $display("FAIL offset %0d: retired %0d cycles after the pop, watchdog %0d ticks%s", offset, retired_at,
                 WATCHDOG, stamped_at_wrap ? ", stamped at the wrap" : "");
        failures = failures + 1;
      end else
        $display("offset %0d: retired %0d cycles after the pop%s", offset, retired_at,
                 stamped_at_wrap ? ", stamped at the wrap" : "");
    end

    // Retire three records while fresh ones remain, then take every fresh
    // record. The list must hand out the retired records in their order,
    // because a fresh fetch must leave the list head alone.
    $display("free list: retire three records during the fresh records");
    rst = 1'b1;
    watchdog_ticks = 24'd20;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    retired = 0;

    // grant record 0 without a pop, so the list starts at record 1
    wait_record;
    grant_only;
    for (grants = 0; grants < 3; grants = grants + 1) begin
      wait_record;
      grant_and_pop;
    end
    for (cycles = 0; cycles < 20000 && retired < 3; cycles = cycles + 1)
      @(negedge clk);
    if (retired != 3) begin
      $display("FAIL free list: %0d of 3 records retired", retired);
      failures = failures + 1;
    end

    // take the fresh records, then the three from the list
    taken = 0;
    list_failures = failures;
    for (grants = 4; grants < 2048 + 3 && taken < 3; grants = grants + 1) begin
      wait_record;
      if (!prefetch_valid) begin
        $display("FAIL free list: no record ready after %0d grants", grants);
        failures = failures + 1;
        grants = 2048 + 3;
      end else begin
        if (grants >= 2048) begin
          if (prefetch_record !== retired_order[taken]) begin
            $display("FAIL free list: grant %0d took record %h, the list head was retired record %h",
                     grants, prefetch_record, retired_order[taken]);
            failures = failures + 1;
          end
          taken = taken + 1;
        end
        grant_only;
      end
    end
    if (taken != 3) begin
      $display("FAIL free list: %0d of 3 retired records handed out again", taken);
      failures = failures + 1;
    end else if (failures == list_failures)
      $display("free list: records %h %h %h handed out again in order", retired_order[0], retired_order[1],
               retired_order[2]);

    // the sweep of offsets must have stamped a pop in the wrap cycle
    if (wrap_stamps == 0) begin
      $display("FAIL no pop was stamped in the cycle of the wrap");
      failures = failures + 1;
    end
    if (failures == 0)
      $display("PASS dispatch_records watchdog stamp at the tick wrap and free list order");
    else
      $display("FAIL dispatch_records watchdog stamp at the tick wrap and free list order, %0d failures", failures);
    $finish;
  end

endmodule
