// Event vector aggregator

`include "eva_defs.vh"

module event_aggregator (
  input  wire        ref_clk,
  input  wire        reset_n,

  // ingress links
  input  wire [7:0]  rx_clk,
  input  wire [7:0]  rx_d0,
  input  wire [7:0]  rx_d1,

  // egress links
  output wire [3:0]  tx_clk,
  output wire [3:0]  tx_d0,
  output wire [3:0]  tx_d1,
  input  wire [3:0]  tx_ready,

  // context SRAM bank A
  output wire        sram_a_clk,
  output wire [18:0] sram_a_addr,
  inout  wire [35:0] sram_a_dq,
  output wire        sram_a_ce_n,
  output wire        sram_a_we_n,
  output wire        sram_a_oe_n,
  output wire        sram_a_adv_n,
  output wire        sram_a_cen_n,

  // context SRAM bank B
  output wire        sram_b_clk,
  output wire [18:0] sram_b_addr,
  inout  wire [35:0] sram_b_dq,
  output wire        sram_b_ce_n,
  output wire        sram_b_we_n,
  output wire        sram_b_oe_n,
  output wire        sram_b_adv_n,
  output wire        sram_b_cen_n,

  // host
  input  wire        qspi_sclk,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        host_irq_n,
  output wire [5:0]  status
);

  // clocks and resets
  wire       core_clk;
  wire       sram_clk;
  wire [1:0] tx_eclk;
  wire [1:0] tx_side_clk;
  wire       plls_locked;
  wire       rst_core;
  wire [7:0] rst_rx;
  wire [1:0] rst_tx;
  wire [1:0] rst_sram;
  wire [7:0] rx_in_reset;
  wire [1:0] tx_in_reset;
  wire [1:0] sram_in_reset;

  wire       host_core_reset_request;
  wire [7:0] host_rx_reset_request;
  wire [1:0] host_tx_reset_request;
  wire [1:0] host_sram_reset_request;
  wire [7:0] link_rx_reset_request;

  clock_reset clocks (
    .ref_clk            (ref_clk),
    .reset_n            (reset_n),
    .rx_clk             (rx_clk),
    .core_reset_request (host_core_reset_request),
    .rx_reset_request   (host_rx_reset_request),
    .link_reset_request (link_rx_reset_request),
    .tx_reset_request   (host_tx_reset_request),
    .sram_reset_request (host_sram_reset_request),
    .core_clk           (core_clk),
    .sram_clk           (sram_clk),
    .tx_eclk            (tx_eclk),
    .tx_clk             (tx_side_clk),
    .plls_locked        (plls_locked),
    .rst_core           (rst_core),
    .rst_rx             (rst_rx),
    .rst_tx             (rst_tx),
    .rst_sram           (rst_sram),
    .rx_in_reset        (rx_in_reset),
    .tx_in_reset        (tx_in_reset),
    .sram_in_reset      (sram_in_reset)
  );

  // time base, one copy for each slice and one for the arbiter
  // now_tick is left here for the testbench, which times the slices' timeouts from it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] now_tick;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] dispatch_tick;
  wire [63:0] slice_tick;

  time_base #(.SLICES(4)) time_base (
    .clk           (core_clk),
    .rst           (rst_core),
    .now_tick      (now_tick),
    .dispatch_tick (dispatch_tick),
    .slice_tick    (slice_tick)
  );

  // host configuration
  wire [7:0]   ingress_enable;
  wire         config_write;
  wire [5:0]   config_address;
  wire [29:0]  config_data;
  wire [255:0] timeout_ticks;
  wire [23:0]  watchdog_ticks;
  wire [127:0] credit_limit;
  wire [703:0] dest_slot_cap;
  wire [895:0] dest_handle_cap;
  wire [191:0] outstanding;
  wire [109:0] stat_increment;

  // weighted dispatch settings and per-class counts
  wire         dispatch_write;
  wire [3:0]   dispatch_weighted;
  wire [23:0]  dispatch_guard;
  wire [15:0]  dispatch_strict;
  wire         dispatch_weight_write;
  wire [3:0]   dispatch_weight_dest;
  wire [7:0]   dispatch_weight_value;
  wire [15:0]  class_increment;

  // ingress links
  wire [15:0]   link_event_valid;
  wire [15:0]   link_event_ready;
  wire [1151:0] link_event_data;
  wire [7:0]    link_release_valid;
  wire [7:0]    link_release_ready;
  wire [447:0]  link_release_data;
  wire [7:0]    ingress_up;
  wire [255:0]  ingress_status;

  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : ingress
      ingress_link #(.LINK(link)) unit (
        .clk              (core_clk),
        .rst              (rst_core),
        .rx_clk           (rx_clk[link]),
        .rst_rx           (rst_rx[link]),
        .rx_in_reset      (rx_in_reset[link]),
        .rx_d0            (rx_d0[link]),
        .rx_d1            (rx_d1[link]),
        .rx_reset_request (link_rx_reset_request[link]),
        .enable           (ingress_enable[link]),
        .event_valid      (link_event_valid[2*link +: 2]),
        .event_ready      (link_event_ready[2*link +: 2]),
        .event_data       (link_event_data[144*link +: 144]),
        .release_valid    (link_release_valid[link]),
        .release_ready    (link_release_ready[link]),
        .release_data     (link_release_data[56*link +: 56]),
        .up               (ingress_up[link]),
        .status           (ingress_status[32*link +: 32]),
        .stat_increment   (stat_increment[6*link +: 6])
      );
    end
  endgenerate

  // flow steering
  wire [1:0]   bank_ready;
  reg  [1:0]   bank_ready_seen;
  wire [1:0]   steer_valid;
  wire [1:0]   steer_ready;
  wire [143:0] steer_data;
  wire         release_valid;
  wire         release_ready;
  wire [55:0]  release_data;

  flow_steering steering (
    .clk               (core_clk),
    .rst               (rst_core),
    .event_valid       (link_event_valid),
    .event_ready       (link_event_ready),
    .event_data        (link_event_data),
    .release_valid     (link_release_valid),
    .release_ready     (link_release_ready),
    .release_data      (link_release_data),
    .bank_ready        (bank_ready_seen),
    .out_valid         (steer_valid),
    .out_ready         (steer_ready),
    .out_data          (steer_data),
    .release_out_valid (release_valid),
    .release_out_ready (release_ready),
    .release_out_data  (release_data),
    .stat_increment    ({stat_increment[65], stat_increment[60]})
  );

  // Steering sends only on a ready that it registered two cycles before, and each controller captures its events
  // before any logic, so the event path is registered at both ends without a stage between them.
  always @(posedge core_clk or posedge rst_core)
    if (rst_core)
      bank_ready_seen <= 2'b00;
    else
      bank_ready_seen <= bank_ready;


  // context controllers
  wire [1:0]   context_out_valid;
  wire [3:0]   context_out_slice;
  wire [7:0]   context_out_ready;
  wire [215:0] context_out_data;
  wire [1:0]   host_context_valid;
  wire [1:0]   host_context_acknowledge;
  wire [1:0]   host_context_command;
  wire [19:0]  host_context_flow;
  wire [31:0]  host_context_data;
  wire [1:0]   host_context_done;
  wire [71:0]  host_context_read_data;
  wire [31:0]  context_status;

  context_controller #(.BANK(0)) context_a (
    .clk                (core_clk),
    .rst                (rst_core),
    .sram_clk           (sram_clk),
    .rst_sram           (rst_sram[0]),
    .sram_in_reset      (sram_in_reset[0]),
    .in_valid           (steer_valid[0]),
    .in_ready           (steer_ready[0]),
    .in_data            (steer_data[71:0]),
    .out_valid          (context_out_valid[0]),
    .out_slice          (context_out_slice[1:0]),
    .out_ready          (context_out_ready[3:0]),
    .out_data           (context_out_data[107:0]),
    .bank_ready         (bank_ready[0]),
    .host_valid         (host_context_valid[0]),
    .host_acknowledge   (host_context_acknowledge[0]),
    .host_command       (host_context_command),
    .host_flow          (host_context_flow),
    .host_data          (host_context_data),
    .host_done          (host_context_done[0]),
    .host_read_data     (host_context_read_data[35:0]),
    .stat_increment     (stat_increment[64:61]),
    .status             (context_status[15:0]),
    .sram_clk_pad       (sram_a_clk),
    .sram_addr          (sram_a_addr),
    .sram_dq            (sram_a_dq),
    .sram_ce_n          (sram_a_ce_n),
    .sram_we_n          (sram_a_we_n),
    .sram_oe_n          (sram_a_oe_n),
    .sram_adv_n         (sram_a_adv_n),
    .sram_cen_n         (sram_a_cen_n)
  );

  context_controller #(.BANK(1)) context_b (
    .clk                (core_clk),
    .rst                (rst_core),
    .sram_clk           (sram_clk),
    .rst_sram           (rst_sram[1]),
    .sram_in_reset      (sram_in_reset[1]),
    .in_valid           (steer_valid[1]),
    .in_ready           (steer_ready[1]),
    .in_data            (steer_data[143:72]),
    .out_valid          (context_out_valid[1]),
    .out_slice          (context_out_slice[3:2]),
    .out_ready          (context_out_ready[7:4]),
    .out_data           (context_out_data[215:108]),
    .bank_ready         (bank_ready[1]),
    .host_valid         (host_context_valid[1]),
    .host_acknowledge   (host_context_acknowledge[1]),
    .host_command       (host_context_command),
    .host_flow          (host_context_flow),
    .host_data          (host_context_data),
    .host_done          (host_context_done[1]),
    .host_read_data     (host_context_read_data[71:36]),
    .stat_increment     (stat_increment[69:66]),
    .status             (context_status[31:16]),
    .sram_clk_pad       (sram_b_clk),
    .sram_addr          (sram_b_addr),
    .sram_dq            (sram_b_dq),
    .sram_ce_n          (sram_b_ce_n),
    .sram_we_n          (sram_b_we_n),
    .sram_oe_n          (sram_b_oe_n),
    .sram_adv_n         (sram_b_adv_n),
    .sram_cen_n         (sram_b_cen_n)
  );

  // Slices capture the events of both banks themselves. context_out_ready
  // holds the ready of slice s to bank b at bit 4b+s.
  wire [7:0]   slice_event_ready;

  genvar slice;
  genvar bank;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : slice_ready
      for (bank = 0; bank < 2; bank = bank + 1) begin : to_bank
        assign context_out_ready[4*bank + slice] = slice_event_ready[2*slice + bank];
      end
    end
  endgenerate

  // aggregator slices
  // lock table ports, credit based both ways
  wire [3:0]    table_seal_valid;
  wire [79:0]   table_seal_flow;
  wire [43:0]   table_seal_slot;
  wire [3:0]    table_seal_retry;
  wire [3:0]    table_seal_credit;
  wire [3:0]    table_done_valid;
  wire [43:0]   table_done_slot;
  wire [3:0]    table_done_retry;
  wire [3:0]    table_done_handover;
  wire [3:0]    table_done_credit;
  wire [63:0]   head_valid;
  wire [1023:0] head_tick;
  wire [3:0]    grant_valid;
  wire [3:0]    grant_dest;
  wire [1:0]    grant_link;
  wire [31:0]   grant_tag;
  wire          grant_flush;
  wire [3:0]    pop_valid;
  wire [15:0]   pop_dest;
  wire [79:0]   pop_flow;
  wire [7:0]    pop_class;
  wire [23:0]   pop_count;
  wire [127:0]  pop_tag;
  wire [3:0]    pop_flush;
  wire [3:0]    readout_valid;
  wire [7:0]    readout_link;
  wire [3:0]    readout_first;
  wire [3:0]    readout_last;
  wire [7:0]    readout_words;
  wire [255:0]  readout_data;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : aggregator
      // Each slice keeps its own copy of the timeouts and caps, written over the narrow port of the host, so that
      // 464 static bits per slice do not cross the die.
      config_copy #(.TIMEOUTS(1), .CAPS(1), .CREDITS(0), .WATCHDOG(0), .DISPATCH(0)) settings (
        .clk                   (core_clk),
        .rst                   (rst_core),
        .write                 (config_write),
        .address               (config_address),
        .data                  (config_data),
        .dispatch_write        (1'b0),
        .timeout_ticks         (timeout_ticks[64*slice +: 64]),
        .watchdog_ticks        (),
        .credit_limit          (),
        .dest_slot_cap         (dest_slot_cap[176*slice +: 176]),
        .dest_handle_cap       (dest_handle_cap[224*slice +: 224]),
        .dispatch_weighted     (),
        .dispatch_guard        (),
        .dispatch_strict       (),
        .dispatch_weight_write (),
        .dispatch_weight_dest  (),
        .dispatch_weight_value ()
      );

      aggregator_slice #(.SLICE(slice)) unit (
        .clk                 (core_clk),
        .rst                 (rst_core),
        .slice_tick          (slice_tick[16*slice +: 16]),
        .event_valid         (context_out_valid),
        .event_slice         (context_out_slice),
        .event_ready         (slice_event_ready[2*slice +: 2]),
        .event_data          (context_out_data),
        .timeout_ticks       (timeout_ticks[64*slice +: 64]),
        .dest_slot_cap       (dest_slot_cap[176*slice +: 176]),
        .dest_handle_cap     (dest_handle_cap[224*slice +: 224]),
        .lock_valid          (table_seal_valid[slice]),
        .lock_flow           (table_seal_flow[20*slice +: 20]),
        .lock_slot           (table_seal_slot[11*slice +: 11]),
        .lock_retry          (table_seal_retry[slice]),
        .lock_credit         (table_seal_credit[slice]),
        .lock_done_valid     (table_done_valid[slice]),
        .lock_done_slot      (table_done_slot[11*slice +: 11]),
        .lock_done_retry     (table_done_retry[slice]),
        .lock_done_handover  (table_done_handover[slice]),
        .lock_done_credit    (table_done_credit[slice]),
        .head_valid          (head_valid[16*slice +: 16]),
        .head_tick           (head_tick[256*slice +: 256]),
        .grant_valid         (grant_valid[slice]),
        .grant_dest          (grant_dest),
        .grant_link          (grant_link),
        .grant_tag           (grant_tag),
        .grant_flush         (grant_flush),
        .pop_valid           (pop_valid[slice]),
        .pop_dest            (pop_dest[4*slice +: 4]),
        .pop_flow            (pop_flow[20*slice +: 20]),
        .pop_class           (pop_class[2*slice +: 2]),
        .pop_count           (pop_count[6*slice +: 6]),
        .pop_tag             (pop_tag[32*slice +: 32]),
        .pop_flush           (pop_flush[slice]),
        .readout_valid       (readout_valid[slice]),
        .readout_link        (readout_link[2*slice +: 2]),
        .readout_first       (readout_first[slice]),
        .readout_last        (readout_last[slice]),
        .readout_words       (readout_words[2*slice +: 2]),
        .readout_data        (readout_data[64*slice +: 64]),
        .trace_event_valid   (),
        .trace_event_handle  (),
        .trace_event_sequence(),
        .trace_event_drop    (),
        .trace_timeout_valid (),
        .trace_timeout_flow  (),
        .trace_timeout_dest  (),
        .stat_increment      (stat_increment[70 + 8*slice +: 8])
      );
    end
  endgenerate

  // lock table, fed straight by the arbiter's credit-based releases
  wire        arbiter_lock_valid;
  wire        arbiter_lock_credit;
  wire [19:0] arbiter_lock_flow;

  lock_table locks (
    .clk            (core_clk),
    .rst            (rst_core),
    .seal_valid     (table_seal_valid),
    .seal_flow      (table_seal_flow),
    .seal_slot      (table_seal_slot),
    .seal_retry     (table_seal_retry),
    .seal_credit    (table_seal_credit),
    .release_valid  (arbiter_lock_valid),
    .release_flow   (arbiter_lock_flow),
    .release_credit (arbiter_lock_credit),
    .done_valid     (table_done_valid),
    .done_slot      (table_done_slot),
    .done_retry     (table_done_retry),
    .done_handover  (table_done_handover),
    .done_credit    (table_done_credit),
    .stat_increment (stat_increment[103:102])
  );

  // dispatch arbiter
  wire [3:0]   egress_up;
  wire [3:0]   egress_take;
  wire [3:0]   egress_grant;
  wire [3:0]   egress_flush_valid;
  wire [127:0] egress_flush_tag;
  wire [3:0]   link_readout_valid;
  wire [3:0]   link_readout_first;
  wire [3:0]   link_readout_last;
  wire [7:0]   link_readout_words;
  wire [255:0] link_readout_data;

  // the arbiter's credit limits, watchdog and dispatch classes, written like the slices' copies
  config_copy #(.TIMEOUTS(0), .CAPS(0), .CREDITS(1), .WATCHDOG(1), .DISPATCH(1)) dispatch_settings (
    .clk                   (core_clk),
    .rst                   (rst_core),
    .write                 (config_write),
    .address               (config_address),
    .data                  (config_data),
    .dispatch_write        (dispatch_write),
    .timeout_ticks         (),
    .watchdog_ticks        (watchdog_ticks),
    .credit_limit          (credit_limit),
    .dest_slot_cap         (),
    .dest_handle_cap       (),
    .dispatch_weighted     (dispatch_weighted),
    .dispatch_guard        (dispatch_guard),
    .dispatch_strict       (dispatch_strict),
    .dispatch_weight_write (dispatch_weight_write),
    .dispatch_weight_dest  (dispatch_weight_dest),
    .dispatch_weight_value (dispatch_weight_value)
  );

  dispatch_arbiter dispatch (
    .clk                (core_clk),
    .rst                (rst_core),
    .now_tick           (dispatch_tick),
    .head_valid         (head_valid),
    .head_tick          (head_tick),
    .grant_valid        (grant_valid),
    .grant_dest         (grant_dest),
    .grant_link         (grant_link),
    .grant_tag          (grant_tag),
    .grant_flush        (grant_flush),
    .pop_valid          (pop_valid),
    .pop_dest           (pop_dest),
    .pop_flow           (pop_flow),
    .pop_class          (pop_class),
    .pop_count          (pop_count),
    .pop_tag            (pop_tag),
    .pop_flush          (pop_flush),
    .readout_valid      (readout_valid),
    .readout_link       (readout_link),
    .readout_first      (readout_first),
    .readout_last       (readout_last),
    .readout_words      (readout_words),
    .readout_data       (readout_data),
    .link_readout_valid (link_readout_valid),
    .link_readout_first (link_readout_first),
    .link_readout_last  (link_readout_last),
    .link_readout_words (link_readout_words),
    .link_readout_data  (link_readout_data),
    .link_up            (egress_up),
    .link_take          (egress_take),
    .link_grant         (egress_grant),
    .link_flush_valid   (egress_flush_valid),
    .link_flush_tag     (egress_flush_tag),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_data       (release_data),
    .lock_release_valid (arbiter_lock_valid),
    .lock_release_credit (arbiter_lock_credit),
    .lock_release_flow  (arbiter_lock_flow),
    .credit_limit       (credit_limit),
    .watchdog_ticks     (watchdog_ticks),
    .outstanding        (outstanding),
    .stat_increment     (stat_increment[109:104]),
    .dispatch_weighted  (dispatch_weighted),
    .dispatch_guard     (dispatch_guard),
    .dispatch_strict    (dispatch_strict),
    .dispatch_weight_write (dispatch_weight_write),
    .dispatch_weight_dest  (dispatch_weight_dest),
    .dispatch_weight_value (dispatch_weight_value),
    .class_increment    (class_increment)
  );

  // egress links, two per side
  generate
    for (link = 0; link < 4; link = link + 1) begin : egress
      egress_link #(.LINK(link)) unit (
        .clk             (core_clk),
        .rst             (rst_core),
        .tx_clk          (tx_side_clk[link / 2]),
        .tx_eclk         (tx_eclk[link / 2]),
        .rst_tx          (rst_tx[link / 2]),
        .tx_in_reset     (tx_in_reset[link / 2]),
        .readout_valid   (link_readout_valid[link]),
        .readout_first   (link_readout_first[link]),
        .readout_last    (link_readout_last[link]),
        .readout_words   (link_readout_words[2*link +: 2]),
        .readout_data    (link_readout_data[64*link +: 64]),
        .grant           (egress_grant[link]),
        .take            (egress_take[link]),
        .link_up         (egress_up[link]),
        .flush_valid     (egress_flush_valid[link]),
        .flush_tag       (egress_flush_tag[32*link +: 32]),
        .tx_ready        (tx_ready[link]),
        .tx_clk_pad      (tx_clk[link]),
        .tx_d0           (tx_d0[link]),
        .tx_d1           (tx_d1[link]),
        .stat_increment  (stat_increment[48 + 3*link +: 3])
      );
    end
  endgenerate

  // host port
  wire [3:0] qspi_io_out;
  wire [3:0] qspi_io_oe;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : qspi_pad
      assign qspi_io[lane] = qspi_io_oe[lane] ? qspi_io_out[lane] : 1'bz;
    end
  endgenerate

  host_port host (
    .clk                (core_clk),
    .rst                (rst_core),
    .qspi_sclk          (qspi_sclk),
    .qspi_cs_n          (qspi_cs_n),
    .qspi_io_in         (qspi_io),
    .qspi_io_out        (qspi_io_out),
    .qspi_io_oe         (qspi_io_oe),
    .host_irq_n         (host_irq_n),
    .status_pins        (status),
    .ingress_enable     (ingress_enable),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .dispatch_write     (dispatch_write),
    .core_reset_request (host_core_reset_request),
    .rx_reset_request   (host_rx_reset_request),
    .tx_reset_request   (host_tx_reset_request),
    .sram_reset_request (host_sram_reset_request),
    .context_valid      (host_context_valid),
    .context_command    (host_context_command),
    .context_flow       (host_context_flow),
    .context_data       (host_context_data),
    .context_acknowledge_in (host_context_acknowledge),
    .context_done_in        (host_context_done),
    .context_read_data_in   (host_context_read_data),
    .context_status_in      (context_status),
    .ingress_up_in          (ingress_up),
    .ingress_status_in      (ingress_status),
    .egress_up_in           (egress_up),
    .bank_ready_in          (bank_ready),
    .plls_locked_in         (plls_locked),
    .outstanding_in         (outstanding),
    .stat_increment_in      ({class_increment, stat_increment})
  );

endmodule
