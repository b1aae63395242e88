// Aggregator slice

`include "eva_defs.vh"

module aggregator_slice #(
  parameter SLICE = 0
) (
  input              clk,
  input              rst,
  input      [15:0]  slice_tick,

  input      [1:0]   event_valid,
  input      [3:0]   event_slice,
  output     [1:0]   event_ready,
  input      [215:0] event_data,

  input      [63:0]  timeout_ticks,
  input      [175:0] dest_slot_cap,
  input      [223:0] dest_handle_cap,

  output reg         lock_valid,
  output reg [19:0]  lock_flow,
  output reg [10:0]  lock_slot,
  output reg         lock_retry,
  input              lock_credit,
  input              lock_done_valid,
  input      [10:0]  lock_done_slot,
  input              lock_done_retry,
  input              lock_done_handover,
  output reg         lock_done_credit,

  output     [15:0]  head_valid,
  output     [255:0] head_tick,
  input              grant_valid,
  input      [3:0]   grant_dest,
  input      [1:0]   grant_link,
  input      [31:0]  grant_tag,
  input              grant_flush,
  output reg         pop_valid,
  output reg [3:0]   pop_dest,
  output reg [19:0]  pop_flow,
  output reg [1:0]   pop_class,
  output reg [5:0]   pop_count,
  output reg [31:0]  pop_tag,
  output reg         pop_flush,

  output             readout_valid,
  output     [1:0]   readout_link,
  output             readout_first,
  output             readout_last,
  output     [1:0]   readout_words,
  output     [63:0]  readout_data,

  output             trace_event_valid,
  output     [31:0]  trace_event_handle,
  output     [15:0]  trace_event_sequence,
  output     [2:0]   trace_event_drop,
  output             trace_timeout_valid,
  output     [19:0]  trace_timeout_flow,
  output     [3:0]   trace_timeout_dest,

  output reg [7:0]   stat_increment
);

  // capture the time base's copy
  reg [15:0] now_tick;
  always @(posedge clk or posedge rst)
    if (rst)
      now_tick <= 16'd0;
    else
      now_tick <= slice_tick;

  // command kinds
  localparam K_EVENT = 2'd0, K_TIMEOUT = 2'd1, K_LOCK = 2'd3;

  // drop codes
  localparam D_NONE = 3'd0, D_SLOT_FULL = 3'd1, D_CHUNK_FULL = 3'd2, D_LOOKUP_FULL = 3'd3,
             D_SLOT_CAP = 3'd4, D_HANDLE_CAP = 3'd5;

  // record fields: column A {count-1, bytes left, tail row, timeout class}
  localparam A_COUNT = 31, A_BYTES = 14, A_TAIL = 2, A_TCLASS = 0;
  // record fields: columns B and C {limit-1, class, dest, table and way, first row, flow, sequence}
  localparam B_LIMIT = 57, B_CLASS = 55, B_DEST = 51, B_LOCATION = 48, B_FIRST = 36, C_FLOW = 16, C_SEQUENCE = 0;

  localparam [16:0] NO_BYTE_LIMIT = 17'h1FFFF;

  // lookup set of each table, XOR folds independent of the slice steering
  function [8:0] set_0;
    input [23:0] key;
    begin
      set_0 = {^(key & 24'hD9139C), ^(key & 24'hA2FB85), ^(key & 24'h85C666),
             ^(key & 24'h5469E2), ^(key & 24'h58BF71), ^(key & 24'h6453ED),
             ^(key & 24'h6C4F17), ^(key & 24'h01FF8C), ^(key & 24'hCB310F)};
    end
  endfunction

  function [8:0] set_1;
    input [23:0] key;
    begin
      set_1 = {^(key & 24'h8D9E63), ^(key & 24'hF1BB4C), ^(key & 24'hC3AB8D),
             ^(key & 24'h798ECB), ^(key & 24'h388E3F), ^(key & 24'hB39269),
             ^(key & 24'hA8CE29), ^(key & 24'h2C90F7), ^(key & 24'hBC329A)};
    end
  endfunction

  // key bits kept in an entry of each table, which with the set give the whole key
  /* verilator lint_off UNUSEDSIGNAL */
  function [14:0] tag_0;
    input [23:0] key;
    begin
      tag_0 = {key[23:11], key[7:6]};
    end
  endfunction

  function [14:0] tag_1;
    input [23:0] key;
    begin
      tag_1 = {key[23:10], key[8]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  integer i;

  // -------------------------------------------------------------------
  // lookup clear after reset

  reg       clearing;
  reg [8:0] clear_set;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_set <= 9'd0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == 9'd511)
        clearing <= 1'b0;
    end
  end

  // -------------------------------------------------------------------
  // grant queue, at most one grant per destination is outstanding

  reg  [38:0] grants [0:15];
  reg  [3:0]  grant_head;
  reg  [3:0]  grant_tail;
  reg  [4:0]  grant_count;
  wire [38:0] grant_next = grants[grant_head];
  wire        grant_take;

  // capture the arbiter's grant before any logic
  reg         grant_seen;
  reg  [38:0] grant_seen_data;

  always @(posedge clk or posedge rst) begin
    if (rst)
      grant_seen <= 1'b0;
    else
      grant_seen <= grant_valid;
  end

  always @(posedge clk) begin
    grant_seen_data <= {grant_flush, grant_tag, grant_link, grant_dest};
    if (grant_seen)
      grants[grant_tail] <= grant_seen_data;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_head <= 4'd0;
      grant_tail <= 4'd0;
      grant_count <= 5'd0;
    end else begin
      if (grant_seen)
        grant_tail <= grant_tail + 1'b1;
      if (grant_take)
        grant_head <= grant_head + 1'b1;
      grant_count <= grant_count + {4'd0, grant_seen} - {4'd0, grant_take};
    end
  end

  // -------------------------------------------------------------------
  // Grant path. A grant uses the record and link read ports in the cycle of
  // the slot that the pipeline leaves free: it is taken from the queue in a
  // pipeline read cycle, reads in the next cycle and pops its head in the one
  // after, in which no apply stage writes the queue registers. The head is
  // stable from the take on, because the arbiter grants a destination again
  // only after its pop and a queue grows only at its tail.
  reg         grant_read;
  reg         grant_wait;
  reg         grant_hold;
  reg         grant_pop;
  reg  [3:0]  grant_dest_1;
  reg  [10:0] grant_slot_1;
  reg  [1:0]  grant_link_1;
  reg  [31:0] grant_tag_1;
  reg         grant_flush_1;
  reg  [3:0]  grant_dest_2;
  reg  [10:0] grant_slot_2;
  reg  [1:0]  grant_link_2;
  reg  [31:0] grant_tag_2;
  reg         grant_flush_2;
  reg  [3:0]  grant_dest_3;
  reg  [10:0] grant_slot_3;
  reg  [1:0]  grant_link_3;
  reg  [31:0] grant_tag_3;
  reg         grant_flush_3;
  reg  [3:0]  grant_dest_4;
  reg  [10:0] grant_slot_4;
  reg  [10:0] grant_tail_4;
  reg  [31:0] grant_tag_4;
  reg         grant_flush_4;
  reg  [26:0] grant_next_4;
  reg  [5:0]  grant_members_4;
  reg  [1:0]  grant_class_4;
  reg  [19:0] grant_flow_4;

  // -------------------------------------------------------------------
  // lock request queue

  reg  [30:0] lock_requests [0:15];
  reg  [3:0]  lock_head;
  reg  [3:0]  lock_tail;
  reg  [4:0]  lock_count;
  wire        lock_push;
  wire [30:0] lock_push_data;

  // Send one request per credit as a one-cycle pulse. Four credits cover the
  // loop of four cycles through the registers at both ends. A request that
  // finds the queue empty and a credit free is sent without being queued.
  // A retry is sent from the apply stage ahead of the queue and without a
  // credit, because the lock table holds the one retry of the design in a
  // register of its own. It never meets a new seal in the apply stage.
  reg        lock_credit_seen;
  reg  [2:0] lock_credits;
  wire       retry_send;
  wire [30:0] retry_data;
  wire       lock_send_queued = (lock_count != 5'd0) && (lock_credits != 3'd0) && !retry_send;
  wire       lock_send_direct = (lock_count == 5'd0) && (lock_credits != 3'd0) && lock_push;
  wire       lock_queue = lock_push && !lock_send_direct;

  // lock_room is lock_count <= 12 after this cycle. The push comes late from
  // the apply stage, so both outcomes are formed without it and it only
  // selects one.
  reg        lock_room;
  wire       lock_room_queued = lock_send_queued ? (lock_count <= 5'd12) : (lock_count <= 5'd11);
  wire       lock_room_idle   = lock_send_queued ? (lock_count <= 5'd13) : (lock_count <= 5'd12);

  always @(posedge clk) begin
    if (lock_queue)
      lock_requests[lock_tail] <= lock_push_data;
    if (retry_send)
      {lock_flow, lock_slot} <= retry_data;
    else if (lock_send_queued)
      {lock_flow, lock_slot} <= lock_requests[lock_head];
    else if (lock_send_direct)
      {lock_flow, lock_slot} <= lock_push_data;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      lock_head <= 4'd0;
      lock_tail <= 4'd0;
      lock_count <= 5'd0;
      lock_room <= 1'b1;
      lock_valid <= 1'b0;
      lock_retry <= 1'b0;
      lock_credit_seen <= 1'b0;
      lock_credits <= 3'd4;
    end else begin
      if (lock_queue)
        lock_tail <= lock_tail + 1'b1;
      if (lock_send_queued)
        lock_head <= lock_head + 1'b1;
      lock_count <= lock_count + {4'd0, lock_queue} - {4'd0, lock_send_queued};
      lock_room <= lock_queue ? lock_room_queued : lock_room_idle;
      lock_valid <= lock_send_queued || lock_send_direct || retry_send;
      lock_retry <= retry_send;
      lock_credit_seen <= lock_credit;
      lock_credits <= lock_credits + {2'd0, lock_credit_seen} - {2'd0, lock_send_queued || lock_send_direct};
    end
  end

`ifndef SYNTHESIS
  // check the admission rule of events and timeouts
  always @(posedge clk)
    if (lock_queue && lock_count == 5'd16 && !lock_send_queued) begin
      $display("ERROR: %t aggregator_slice: lock request pushed into a full queue", $time);
      $stop;
    end
`endif

  // -------------------------------------------------------------------
  // lock decisions, captured and held in four entries, one per credit

  reg        decision_seen;
  reg [12:0] decision_seen_data;
  reg [12:0] decisions [0:3];
  reg [1:0]  decision_head;
  reg [1:0]  decision_tail;
  reg [2:0]  decision_count;
  wire       take_lock;

  always @(posedge clk or posedge rst) begin
    if (rst)
      decision_seen <= 1'b0;
    else
      decision_seen <= lock_done_valid;
  end

  // A captured decision that finds the buffer empty can be taken at once, and
  // it is written only if it is not.
  wire        decision_direct = (decision_count == 3'd0);
  wire        decision_write = decision_seen && !(decision_direct && take_lock);
  wire        decision_pop = take_lock && !decision_direct;
  wire [12:0] decision = decision_direct ? decision_seen_data : decisions[decision_head];
  wire        decision_waiting = !decision_direct || decision_seen;

  always @(posedge clk) begin
    decision_seen_data <= {lock_done_handover, lock_done_retry, lock_done_slot};
    if (decision_write)
      decisions[decision_tail] <= decision_seen_data;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      decision_head <= 2'd0;
      decision_tail <= 2'd0;
      decision_count <= 3'd0;
      lock_done_credit <= 1'b0;
    end else begin
      if (decision_write)
        decision_tail <= decision_tail + 1'b1;
      if (decision_pop)
        decision_head <= decision_head + 1'b1;
      decision_count <= decision_count + {2'd0, decision_write} - {2'd0, decision_pop};
      lock_done_credit <= take_lock;
    end
  end

`ifndef SYNTHESIS
  // Check that the lock table keeps to its credits, once the reset has been
  // sampled, because before it the state is the simulator's power-up values.
  reg reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && decision_seen && decision_count == 3'd4 && !take_lock) begin
      $display("ERROR: %t aggregator_slice: lock decision sent without a credit", $time);
      $stop;
    end
`endif

  // -------------------------------------------------------------------
  // timeout lists and destination queues

  reg  [3:0]  list_valid;
  reg  [10:0] list_head [0:3];
  reg  [15:0] list_tick [0:3];
  reg  [10:0] list_tail [0:3];

  reg  [15:0] queue_valid;
  reg  [10:0] queue_head [0:15];
  reg  [15:0] queue_tick [0:15];
  reg  [10:0] queue_tail [0:15];

  genvar d;
  generate
    for (d = 0; d < 16; d = d + 1) begin : heads
      assign head_tick[16*d +: 16] = queue_tick[d];
    end
  endgenerate
  assign head_valid = queue_valid;

  // pipeline registers, index = stage
  reg        stage_valid    [0:5];
  reg [1:0]  stage_kind     [0:5];
  reg [23:0] stage_key      [0:5];
  reg [15:0] stage_bytes    [0:5];
  reg [31:0] stage_handle   [0:5];
  reg [1:0]  stage_class    [0:5];
  reg [4:0]  stage_limit    [0:5];
  reg [6:0]  stage_blimit   [0:5];
  reg [1:0]  stage_tclass   [0:5];
  reg [15:0] stage_sequence [0:5];
  reg [10:0] stage_slot     [0:5];
  reg [1:0]  stage_link     [0:5];
  reg        stage_flag     [0:5];
  reg [8:0]  stage_set_0    [0:5];
  reg [8:0]  stage_set_1    [0:5];

  // A class is busy while a timeout of it is in flight or was applied in the
  // last cycle. Register the stages of the cycle before an entry cycle, which
  // hold exactly those timeouts, so that no stage decode precedes the choice.
  reg [3:0] timeout_busy;
  reg [3:0] timeout_in_flight;
  always @* begin
    timeout_in_flight = 4'd0;
    for (i = 0; i <= 5; i = i + 1)
      if (stage_valid[i] && stage_kind[i] == K_TIMEOUT)
        timeout_in_flight[stage_tclass[i]] = 1'b1;
  end

  always @(posedge clk or posedge rst) begin
    if (rst)
      timeout_busy <= 4'd0;
    else
      timeout_busy <= timeout_in_flight;
  end

  // expiry of each list head, for entry only
  reg [3:0] expired;
  reg [3:0] overdue;
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      expired <= 4'd0;
      overdue <= 4'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        expired[i] <= list_valid[i] && (timeout_ticks[16*i +: 16] != 16'd0) &&
                      ((now_tick - list_tick[i]) >= timeout_ticks[16*i +: 16]);
        overdue[i] <= list_valid[i] && (timeout_ticks[16*i +: 16] != 16'd0) &&
                      ((now_tick - list_tick[i]) > timeout_ticks[16*i +: 16]);
      end
    end
  end

  // -------------------------------------------------------------------
  // stage 0: command select, one command per slot of two cycles

  wire [4:0] job_count;
  reg        slot_phase;
  reg [1:0]  slot_position;
  reg        event_turn;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_phase <= 1'b0;
      slot_position <= 2'd0;
    end else begin
      slot_phase <= !slot_phase;
      if (slot_phase)
        slot_position <= slot_position + 1'b1;
    end
  end

  // Lock decisions push no lock request, so only the job queue limits them,
  // and events and timeouts also need room in the lock request queue. Two
  // grants can push a job that the count does not show.
  // job_room and lock_room are registered forms of job_count <= 10 and
  // lock_count <= 12, so that no count compare lies on the select path.
  wire job_room;
  wire room_any = slot_phase && !clearing && job_room;
  wire room_new = room_any && lock_room;

`ifndef SYNTHESIS
  // the room flags are the count compares that they stand for, in every cycle
  always @(posedge clk)
    if (reset_seen && (job_room != (job_count <= 5'd10) || lock_room != (lock_count <= 5'd12))) begin
      $display("ERROR: %t aggregator_slice: room flags job %b lock %b differ from the counts job %0d lock %0d",
               $time, job_room, lock_room, job_count, lock_count);
      $stop;
    end
`endif

  // a head overdue by a tick lets a timeout enter behind one in flight
  wire [3:0] timeout_ready = expired & (~timeout_busy | overdue);
  wire [1:0] timeout_class = timeout_ready[0] ? 2'd0 : timeout_ready[1] ? 2'd1 :
                             timeout_ready[2] ? 2'd2 : 2'd3;

  wire [1:0]   event_fifo_valid;
  wire [215:0] event_fifo_data;
  wire [1:0]   event_take;
  wire [1:0]   event_next_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [215:0] event_next_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wire wait_timeout = room_new && (timeout_ready != 4'd0);
  wire wait_event   = room_new && (event_fifo_valid[0] || event_fifo_valid[1]);
  wire wait_lock    = room_any && decision_waiting;
  wire wait_handover = wait_lock && decision[12];

  // The slot position gives each source its share when all of them wait:
  // timeouts positions 0 and 2, sealing lock decisions position 1, events
  // position 3. Events take position 1 when no sealing lock decision waits,
  // because timeouts keep their bound with positions 0 and 2 alone. A lock
  // decision that hands over a lock never goes ahead of a waiting timeout.
  // Grants do not take slots (see the grant path).
  wire other_sealing = wait_lock && !wait_handover;
  wire other_any = wait_lock;

  reg take_timeout;
  reg take_other;
  reg take_event_any;
  always @* begin
    take_timeout = 1'b0;
    take_other = 1'b0;
    take_event_any = 1'b0;
    case (slot_position)
      2'd1: begin
        if (other_sealing)
          take_other = 1'b1;
        else if (wait_event)
          take_event_any = 1'b1;
        else if (wait_timeout)
          take_timeout = 1'b1;
        else
          take_other = other_any;
      end
      2'd3: begin
        if (wait_event)
          take_event_any = 1'b1;
        else if (wait_timeout)
          take_timeout = 1'b1;
        else
          take_other = other_any;
      end
      default: begin
        if (wait_timeout)
          take_timeout = 1'b1;
        else if (other_any)
          take_other = 1'b1;
        else
          take_event_any = wait_event;
      end
    endcase
  end

  assign take_lock = take_other;
  wire event_pick = event_fifo_valid[1] && (!event_fifo_valid[0] || event_turn);
  wire take_event = take_event_any;
  assign event_take[0] = take_event && !event_pick;
  assign event_take[1] = take_event && event_pick;

  // the context check bits were tested by the context controller
  /* verilator lint_off UNUSEDSIGNAL */
  wire [107:0] event_in = event_pick ? event_fifo_data[215:108] : event_fifo_data[107:0];
  /* verilator lint_on UNUSEDSIGNAL */

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : events
      slice_event_fifo #(.WIDTH(108), .SELECT(SLICE)) fifo (
        .clk(clk), .rst(rst),
        .in_valid(event_valid[bank]), .in_select(event_slice[2*bank +: 2]), .in_ready(event_ready[bank]),
        .in_data(event_data[108*bank +: 108]),
        .out_valid(event_fifo_valid[bank]), .out_take(event_take[bank]), .out_data(event_fifo_data[108*bank +: 108]),
        .next_valid(event_next_valid[bank]), .next_data(event_next_data[108*bank +: 108]));
    end
  endgenerate

  // Hash the lookup sets of the event that the next entry cycle would take.
  // No event is taken in the cycle before an entry cycle, so the FIFO heads
  // and the turn are then those of the entry, and its lookup read is issued
  // from these registers in the entry cycle itself.
  // Each FIFO's sets are hashed apart and picked last, because the pick
  // depends on the events captured in this cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [107:0] event_next_1 = event_next_data[215:108];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0]  event_next_key_0 = {event_next_data[`EVC_DEST], event_next_data[`EVC_FLOW]};
  wire [23:0]  event_next_key_1 = {event_next_1[`EVC_DEST], event_next_1[`EVC_FLOW]};
  wire         event_next_pick = event_next_valid[1] && (!event_next_valid[0] || event_turn);
  reg  [8:0]   lookup_set_0;
  reg  [8:0]   lookup_set_1;

  always @(posedge clk) begin
    lookup_set_0 <= event_next_pick ? set_0(event_next_key_1) : set_0(event_next_key_0);
    lookup_set_1 <= event_next_pick ? set_1(event_next_key_1) : set_1(event_next_key_0);
  end


  always @(posedge clk or posedge rst) begin
    if (rst) begin
      event_turn <= 1'b0;
      for (i = 0; i < 6; i = i + 1) begin
        stage_valid[i] <= 1'b0;
        stage_kind[i] <= K_EVENT;
        stage_key[i] <= 24'd0;
        stage_bytes[i] <= 16'd0;
        stage_handle[i] <= 32'd0;
        stage_class[i] <= 2'd0;
        stage_limit[i] <= 5'd0;
        stage_blimit[i] <= 7'd0;
        stage_tclass[i] <= 2'd0;
        stage_sequence[i] <= 16'd0;
        stage_slot[i] <= 11'd0;
        stage_link[i] <= 2'd0;
        stage_flag[i] <= 1'b0;
        stage_set_0[i] <= 9'd0;
        stage_set_1[i] <= 9'd0;
      end
    end else begin
      // advance stages 1 to 5
      for (i = 5; i > 0; i = i - 1) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_kind[i] <= stage_kind[i-1];
        stage_key[i] <= stage_key[i-1];
        stage_bytes[i] <= stage_bytes[i-1];
        stage_handle[i] <= stage_handle[i-1];
        stage_class[i] <= stage_class[i-1];
        stage_limit[i] <= stage_limit[i-1];
        stage_blimit[i] <= stage_blimit[i-1];
        stage_tclass[i] <= stage_tclass[i-1];
        stage_sequence[i] <= stage_sequence[i-1];
        stage_slot[i] <= stage_slot[i-1];
        stage_link[i] <= stage_link[i-1];
        stage_flag[i] <= stage_flag[i-1];
        stage_set_0[i] <= stage_set_0[i-1];
        stage_set_1[i] <= stage_set_1[i-1];
      end

      // load stage 0
      stage_valid[0] <= take_lock || take_timeout || take_event;
      if (take_lock) begin
        stage_kind[0] <= K_LOCK;
        stage_slot[0] <= decision[10:0];
        stage_flag[0] <= decision[11];
      end else if (take_timeout) begin
        stage_kind[0] <= K_TIMEOUT;
        stage_tclass[0] <= timeout_class;
      end else begin
        stage_kind[0] <= K_EVENT;
        stage_key[0] <= {event_in[`EVC_DEST], event_in[`EVC_FLOW]};
        stage_bytes[0] <= event_in[`EVC_BYTES];
        stage_handle[0] <= event_in[`EVC_HANDLE];
        stage_class[0] <= event_in[`CTX_CLASS];
        stage_limit[0] <= event_in[`CTX_COUNT_LIMIT];
        stage_blimit[0] <= event_in[`CTX_BYTE_LIMIT];
        stage_tclass[0] <= event_in[`CTX_TIMEOUT_CLASS];
        stage_sequence[0] <= event_in[`CTX_SEQUENCE];
        stage_set_0[0] <= lookup_set_0;
        stage_set_1[0] <= lookup_set_1;
      end
      if (take_event)
        event_turn <= !event_pick;
    end
  end

  // -------------------------------------------------------------------
  // lookup tables: 2 tables of 4 ways, 512 sets
  // Each set holds four 27-bit entries {valid, tag, slot} in three 36-bit
  // words, and a way is written with its three bytes alone.

  reg          lookup_write;
  reg  [2:0]   lookup_write_way;
  reg  [8:0]   lookup_write_set;
  reg  [35:0]  lookup_write_data;
  wire [107:0] lookup_data [0:1];
  wire [5:0]   lookup_collision;

  // Write the lookup a cycle after the apply stage, in a cycle without a
  // lookup read, because a read and a write of one set in the same cycle
  // return undefined words.
  reg          lookup_write_6;
  reg  [2:0]   lookup_write_way_6;
  reg  [8:0]   lookup_write_set_6;
  reg  [35:0]  lookup_write_data_6;

  always @(posedge clk or posedge rst) begin
    if (rst)
      lookup_write_6 <= 1'b0;
    else
      lookup_write_6 <= lookup_write;
  end

  always @(posedge clk) begin
    lookup_write_way_6 <= lookup_write_way;
    lookup_write_set_6 <= lookup_write_set;
    lookup_write_data_6 <= lookup_write_data;
  end

  wire [26:0]  lookup_entry [0:1];
  wire [11:0]  lookup_bytes = {9'd0, {3{lookup_write_6}}} << (3 * lookup_write_way_6[1:0]);

  wire [107:0] lookup_fill [0:1];
  assign lookup_fill[0] = {4{lookup_entry[0]}};
  assign lookup_fill[1] = {4{lookup_entry[1]}};
  assign lookup_entry[0] = {lookup_write_data_6[35], tag_0(lookup_write_data_6[34:11]), lookup_write_data_6[10:0]};
  assign lookup_entry[1] = {lookup_write_data_6[35], tag_1(lookup_write_data_6[34:11]), lookup_write_data_6[10:0]};

  genvar part;
  generate
    for (d = 0; d < 2; d = d + 1) begin : lookup
      for (part = 0; part < 3; part = part + 1) begin : words
        slice_byte_memory #(.BYTES(4), .DEPTH(512), .ADDRESS_W(9), .OUTPUT_REGISTER(1)) word (
          .clk(clk),
          .write_bytes(clearing ? 4'hF : (lookup_write_way_6[2] == d) ? lookup_bytes[4*part +: 4] : 4'h0),
          .write_address(clearing ? clear_set : lookup_write_set_6),
          .write_data(clearing ? 36'd0 : lookup_fill[d][36*part +: 36]),
          .read_address(d == 0 ? lookup_set_0 : lookup_set_1),
          .read_data(lookup_data[d][36*part +: 36]),
          .read_collision(lookup_collision[3*d + part])
        );
      end
    end
  endgenerate

  // -------------------------------------------------------------------
  // stage 1: compare ways, from the lookup words read in the entry cycle

  reg [7:0]  match_2;
  reg [7:0]  way_valid_2;
  reg [10:0] way_slot_2 [0:7];

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      match_2 <= 8'd0;
      way_valid_2 <= 8'd0;
      for (i = 0; i < 8; i = i + 1)
        way_slot_2[i] <= 11'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        match_2[i] <= lookup_data[i/4][27*(i%4) + 26] &&
                      (lookup_data[i/4][27*(i%4) + 11 +: 15] == (i < 4 ? tag_0(stage_key[1]) : tag_1(stage_key[1])));
        way_valid_2[i] <= lookup_data[i/4][27*(i%4) + 26];
        way_slot_2[i] <= lookup_data[i/4][27*(i%4) +: 11];
      end
    end
  end

  // -------------------------------------------------------------------
  // decision history (index 1 = last cycle) and apply history

  reg        history_keyed [1:6];
  reg [23:0] history_key   [1:6];
  reg        history_open  [1:6];
  reg [10:0] history_slot  [1:6];
  reg [35:0] history_a     [1:6];
  reg [4:0]  history_limit [1:6];
  reg [1:0]  history_class [1:6];
  reg [11:0] history_location [1:6];
  reg        history_lookup_write [1:5];
  reg [2:0]  history_lookup_way [1:5];
  reg [8:0]  history_lookup_set [1:5];
  reg        history_lookup_valid [1:5];
  reg        history_slot_increment [1:2];
  reg        history_handle_increment [1:2];
  reg [3:0]  history_dest [1:2];

  reg        applied_next_write [1:5];
  reg [10:0] applied_next_address [1:5];
  reg [26:0] applied_next_data [1:5];
  reg        applied_prev_write [1:6];
  reg [10:0] applied_prev_address [1:6];
  reg [10:0] applied_prev_data [1:6];
  reg        applied_queue_write [1:5];
  reg [10:0] applied_queue_address [1:5];
  reg [26:0] applied_queue_data [1:5];

  // -------------------------------------------------------------------
  // stage 2: select the hit slot and read the record

  reg [10:0] hit_slot_2;
  reg [2:0]  hit_way_2;
  always @* begin
    hit_slot_2 = 11'd0;
    hit_way_2 = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      if (match_2[i]) begin
        hit_slot_2 = hit_slot_2 | way_slot_2[i];
        hit_way_2 = hit_way_2 | i[2:0];
      end
  end

  // Resolve the slot of a timeout: behind a timeout of its class in stage 4
  // it is that one's next link, otherwise the list head.
  reg [10:0] timeout_slot_3;
  reg [10:0] timeout_slot_4;
  wire [26:0] next_4;
  reg [26:0] chain_link_2;
  reg        chain_2;
  reg [10:0] timeout_slot_2;
  reg [15:0] timeout_tick_2;
  reg        timeout_found_2;
  // Take that link from the output register in stage 4, with the applies of
  // the last and of the third last cycle compared a cycle early, so that no
  // comparison stands in front of the read address. The apply of the last
  // cycle can change the link by opening a slot behind the slot ahead while
  // that one was the tail, which the tail check of the cycle before voids, or
  // by unlinking the next slot, which is forwarded.
  reg        chain_apply_4;
  reg [26:0] chain_apply_data_4;
  reg [3:0]  head_opened;
  reg        chain_inside_4;
  reg        chain_last_4;
  reg        select_chain_last_2;
  reg        select_chain_2;
  reg        timeout_found_3;
  wire       chain_1 = stage_valid[3] && stage_kind[3] == K_TIMEOUT && stage_tclass[3] == stage_tclass[1];
  wire       chain_apply_3 = applied_next_write[2] && applied_next_address[2] == timeout_slot_3;
  always @(posedge clk) begin
    chain_apply_4 <= chain_apply_3;
    chain_apply_data_4 <= applied_next_data[2];
    chain_inside_4 <= list_tail[stage_tclass[3]] != timeout_slot_3;
  end

  always @* begin
    chain_2 = select_chain_2;
    chain_link_2 = chain_last_4 ? applied_next_data[1] : chain_apply_4 ? chain_apply_data_4 : next_4;
    // Trust that link only while the slot ahead is the list head and was not
    // its tail, because the next link of a tail holds whatever was last written.
    if (chain_2) begin
      timeout_slot_2 = chain_link_2[26:16];
      timeout_tick_2 = chain_link_2[15:0];
      timeout_found_2 = list_valid[stage_tclass[2]] && list_head[stage_tclass[2]] == timeout_slot_4 &&
                        chain_inside_4;
    end else begin
      timeout_slot_2 = list_head[stage_tclass[2]];
      timeout_tick_2 = list_tick[stage_tclass[2]];
      timeout_found_2 = list_valid[stage_tclass[2]] && !head_opened[stage_tclass[2]];
    end
  end

  wire [10:0] read_slot_2 = (stage_kind[2] == K_EVENT) ? hit_slot_2 :
                            (stage_kind[2] == K_TIMEOUT) ? timeout_slot_2 : stage_slot[2];
  // Select the read address as an AND-OR of terms whose selects were
  // registered from stage 1, so that only the chosen values, and no decode of
  // the command, stand in front of the record and link memories. It equals
  // read_slot_2 in a stage 2 cycle and the grant's slot in the other one.
  reg        select_event_2;
  reg        select_chain_apply_2;
  reg        select_chain_link_2;
  reg [3:0]  select_head_2;
  reg        select_lock_2;

  // Follow the link of the timeout ahead only if that one found its slot as
  // the list head. Otherwise that one is void, and this one restarts from the
  // list head register, so that a chain whose head was sealed by an event, or
  // whose slot ahead was the tail, never runs past the new head.
  wire timeout_1 = stage_valid[1] && stage_kind[1] == K_TIMEOUT;
  wire follow_1 = chain_1 && timeout_found_3;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      select_event_2 <= 1'b0;
      select_chain_2 <= 1'b0;
      select_chain_apply_2 <= 1'b0;
      select_chain_link_2 <= 1'b0;
      select_head_2 <= 4'd0;
      select_lock_2 <= 1'b0;
    end else begin
      select_event_2 <= stage_valid[1] && stage_kind[1] == K_EVENT;
      select_chain_2 <= timeout_1 && follow_1;
      select_chain_apply_2 <= timeout_1 && follow_1 && chain_apply_3;
      select_chain_link_2 <= timeout_1 && follow_1 && !chain_apply_3;
      for (i = 0; i < 4; i = i + 1)
        select_head_2[i] <= timeout_1 && !follow_1 && stage_tclass[1] == i[1:0];
      select_lock_2 <= stage_valid[1] && stage_kind[1] == K_LOCK;
    end
  end

  reg [10:0] record_read_slot;
  always @* begin
    record_read_slot = ({11{grant_read}} & grant_slot_1) |
                       ({11{select_chain_last_2}} & applied_next_data[1][26:16]) |
                       ({11{select_chain_apply_2 && !select_chain_last_2}} & chain_apply_data_4[26:16]) |
                       ({11{select_chain_link_2 && !select_chain_last_2}} & next_4[26:16]) |
                       ({11{select_lock_2}} & stage_slot[2]);
    for (i = 0; i < 8; i = i + 1)
      record_read_slot = record_read_slot | ({11{select_event_2 && match_2[i]}} & way_slot_2[i]);
    for (i = 0; i < 4; i = i + 1)
      record_read_slot = record_read_slot | ({11{select_head_2[i]}} & list_head[i]);
  end

  // check the age of the resolved slot itself, a cycle after its resolution
  reg [15:0] timeout_tick_3;
  reg        timeout_expired_4;
  wire [15:0] timeout_limit_3 = timeout_ticks[16*stage_tclass[3] +: 16];

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      timeout_slot_3 <= 11'd0;
      timeout_tick_3 <= 16'd0;
      timeout_found_3 <= 1'b0;
      timeout_slot_4 <= 11'd0;
      timeout_expired_4 <= 1'b0;
    end else begin
      timeout_slot_3 <= timeout_slot_2;
      timeout_tick_3 <= timeout_tick_2;
      timeout_found_3 <= timeout_found_2;
      timeout_slot_4 <= timeout_slot_3;
      timeout_expired_4 <= timeout_found_3 && (timeout_limit_3 != 16'd0) &&
                           ((now_tick - timeout_tick_3) >= timeout_limit_3);
    end
  end

  reg         hit_3;
  reg [10:0]  read_slot_3;
  reg [2:0]   hit_way_3;
  reg [7:0]   way_valid_3;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      hit_3 <= 1'b0;
      read_slot_3 <= 11'd0;
      hit_way_3 <= 3'd0;
      way_valid_3 <= 8'd0;
    end else begin
      hit_3 <= |match_2;
      read_slot_3 <= read_slot_2;
      hit_way_3 <= hit_way_2;
      way_valid_3 <= way_valid_2;
    end
  end

  // record and link memories
  reg         column_a_write;
  reg  [10:0] column_a_address;
  reg  [35:0] column_a_data;
  reg         column_bc_write;
  reg  [62:0] column_bc_data;
  reg         next_write;
  reg  [10:0] next_address;
  reg  [26:0] next_data;
  reg         prev_write;
  reg  [10:0] prev_address;
  reg  [10:0] prev_data;
  reg         queue_write;
  reg  [10:0] queue_address;
  reg  [26:0] queue_data;

  reg         next_write_6;
  reg  [10:0] next_address_6;
  reg  [26:0] next_data_6;
  reg         prev_write_6;
  reg  [10:0] prev_address_6;
  reg  [10:0] prev_data_6;
  reg         queue_write_6;
  reg  [10:0] queue_address_6;
  reg  [26:0] queue_data_6;
  reg         queue_write_7;
  reg  [10:0] queue_address_7;
  reg  [26:0] queue_data_7;

  // Every record and link read reaches the pipeline from the output
  // registers in stage 4, and the grant path in its hold cycle.
  wire [35:0] column_a_4;
  wire [62:0] column_bc_4;
  wire [10:0] prev_4;
  wire        column_a_collision;
  wire        column_bc_collision;
  wire        column_p_collision;
  wire        links_collision;

  slice_memory #(.WIDTH(36), .DEPTH(1280), .ADDRESS_W(11), .OUTPUT_REGISTER(1)) column_a (
    .clk(clk), .write_enable(column_a_write), .write_address(column_a_address),
    .write_data(column_a_data), .read_address(record_read_slot), .read_data(column_a_4),
    .read_collision(column_a_collision));
  // declare ahead of first use
  reg  [10:0] slot_5;
  wire [26:0] grant_link_now;

  // Columns B and C take lanes 0 to 6 of nine 9-bit lanes and the P link lanes
  // 7 and 8. Write B, C and P two cycles after the apply stage, in the next
  // apply cycle, in which only the grant path reads. Stage 2 reads in the
  // other cycle, so a P write never meets a read of the lanes that share its
  // block. One apply writes B, C and P of one slot at most.
  reg         column_bc_write_6;
  reg         column_bc_write_7;
  reg  [62:0] column_bc_data_6;
  reg  [62:0] column_bc_data_7;
  reg  [10:0] slot_6;
  reg         prev_write_7;
  reg  [10:0] prev_data_7;
  reg  [10:0] record_bc_address_7;
  wire [71:0] record_bc_low;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0]  record_bc_high;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      column_bc_write_6 <= 1'b0;
      column_bc_write_7 <= 1'b0;
      prev_write_7 <= 1'b0;
    end else begin
      column_bc_write_6 <= column_bc_write;
      column_bc_write_7 <= column_bc_write_6;
      prev_write_7 <= prev_write_6;
    end
  end

  always @(posedge clk) begin
    slot_6 <= slot_5;
    column_bc_data_6 <= column_bc_data;
    column_bc_data_7 <= column_bc_data_6;
    prev_data_7 <= prev_data_6;
    record_bc_address_7 <= prev_write_6 ? prev_address_6 : slot_6;
  end

  slice_byte_memory #(.BYTES(8), .DEPTH(1280), .ADDRESS_W(11), .OUTPUT_REGISTER(1)) column_bc (
    .clk(clk), .write_bytes({prev_write_7, {7{column_bc_write_7}}}),
    .write_address(record_bc_address_7), .write_data({prev_data_7[8:0], column_bc_data_7}),
    .read_address(record_read_slot), .read_data(record_bc_low), .read_collision(column_bc_collision));
  slice_memory #(.WIDTH(9), .DEPTH(1280), .ADDRESS_W(11), .OUTPUT_REGISTER(1)) column_p (
    .clk(clk), .write_enable(prev_write_7), .write_address(record_bc_address_7),
    .write_data({7'd0, prev_data_7[10:9]}), .read_address(record_read_slot), .read_data(record_bc_high),
    .read_collision(column_p_collision));

  assign column_bc_4 = record_bc_low[62:0];
  assign prev_4 = {record_bc_high[1:0], record_bc_low[71:63]};

  // The list link is written one cycle and the queue link two cycles after
  // the apply stage, so the two fall in cycles of opposite parity.
  wire        link_write = next_write_6 || queue_write_7;
  wire [10:0] link_address = next_write_6 ? next_address_6 : queue_address_7;
  wire [26:0] link_data = next_write_6 ? next_data_6 : queue_data_7;

  slice_memory #(.WIDTH(27), .DEPTH(1280), .ADDRESS_W(11), .OUTPUT_REGISTER(1)) links (
    .clk(clk), .write_enable(link_write), .write_address(link_address),
    .write_data(link_data), .read_address(record_read_slot), .read_data(next_4),
    .read_collision(links_collision));

  // -------------------------------------------------------------------
  // stage 3: compare keys with the decisions ahead

  reg        hit_4;
  reg [10:0] read_slot_4;
  reg [2:0]  hit_way_4;
  reg [7:0]  way_valid_4;
  reg        slot_cap_4;
  reg        handle_cap_4;
  reg        open_count_seal_4;
  reg        open_byte_seal_4;
  reg [16:0] open_bytes_left_4;
  reg [6:2]  select_4;
  reg        select_later_4;

  // append results of D2, D4 and D6, prepared a cycle ahead so that the decision only selects
  reg [4:0]  members_4 [2:6];
  reg        count_seal_4 [2:6];
  reg        count_seal_next_4 [2:6];
  reg        byte_seal_4 [2:6];
  reg [16:0] bytes_left_4 [2:6];

  // seal decisions of a new vector, from the event alone
  wire [16:0] byte_budget_3 = (stage_blimit[3] == 7'd0) ? NO_BYTE_LIMIT : {stage_blimit[3], 10'd0};
  wire        open_byte_seal_3 = (stage_blimit[3] != 7'd0) && ({1'b0, stage_bytes[3]} >= byte_budget_3);

  reg  [10:0] slots_held_3;
  reg  [13:0] handles_held_3;

  // way occupancy with the lookup changes of the three commands ahead
  reg [7:0] ways_3;
  always @* begin
    ways_3 = way_valid_3;
    for (i = 5; i >= 1; i = i - 2)
      if (history_lookup_write[i]) begin
        if (!history_lookup_way[i][2] && history_lookup_set[i] == stage_set_0[3])
          ways_3[history_lookup_way[i]] = history_lookup_valid[i];
        if (history_lookup_way[i][2] && history_lookup_set[i] == stage_set_1[3])
          ways_3[history_lookup_way[i]] = history_lookup_valid[i];
      end
  end

  // append results from the decisions of the three commands ahead
  reg [6:2]  match_3;
  reg [4:0]  members_3 [2:6];
  reg        count_seal_3 [2:6];
  reg        count_seal_next_3 [2:6];
  reg        byte_seal_3 [2:6];
  reg [16:0] bytes_left_3 [2:6];
  always @* begin
    match_3 = 5'd0;
    for (i = 2; i <= 6; i = i + 2) begin
      match_3[i] = history_keyed[i-1] && (stage_key[3] == history_key[i-1]);
      members_3[i] = history_a[i-1][A_COUNT +: 5] + 5'd1;
      count_seal_3[i] = (members_3[i] == history_limit[i-1]);
      count_seal_next_3[i] = (history_a[i-1][A_COUNT +: 5] + 5'd2 == history_limit[i-1]);
      byte_seal_3[i] = (history_a[i-1][A_BYTES +: 17] != NO_BYTE_LIMIT) &&
                       ({1'b0, stage_bytes[3]} >= history_a[i-1][A_BYTES +: 17]);
      bytes_left_3[i] = (history_a[i-1][A_BYTES +: 17] == NO_BYTE_LIMIT) ? NO_BYTE_LIMIT :
                        byte_seal_3[i] ? 17'd0 : history_a[i-1][A_BYTES +: 17] - {1'b0, stage_bytes[3]};
    end
  end

  // The record keeps only the table and way of its lookup entry, so hash the
  // set again from the key. The block RAM output leaves no time for it in stage 3.
  wire [8:0] record_set_4 = column_bc_4[B_LOCATION + 2] ?
                            set_1({column_bc_4[B_DEST +: 4], column_bc_4[C_FLOW +: 20]}) :
                            set_0({column_bc_4[B_DEST +: 4], column_bc_4[C_FLOW +: 20]});

  wire [23:0] decided_key_4 = (stage_kind[4] == K_TIMEOUT) ?
                              {column_bc_4[B_DEST +: 4], column_bc_4[C_FLOW +: 20]} : stage_key[4];
  wire [3:0]  dest_3 = stage_key[3][23:20];
  wire [10:0] slot_cap_value_3 = dest_slot_cap[11*dest_3 +: 11];
  wire [13:0] handle_cap_value_3 = dest_handle_cap[14*dest_3 +: 14];
  reg  [1:0]  slot_cap_3;
  reg  [1:0]  handle_cap_3;

  // compare with the cap as it will be after 0 or 1 more increment
  always @* begin
    for (i = 0; i < 2; i = i + 1) begin
      slot_cap_3[i] = ({1'b0, slots_held_3} + i[11:0] >= {1'b0, slot_cap_value_3});
      handle_cap_3[i] = ({1'b0, handles_held_3} + i[14:0] >= {1'b0, handle_cap_value_3});
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      hit_4 <= 1'b0;
      read_slot_4 <= 11'd0;
      hit_way_4 <= 3'd0;
      way_valid_4 <= 8'd0;
      slot_cap_4 <= 1'b0;
      handle_cap_4 <= 1'b0;
      open_count_seal_4 <= 1'b0;
      open_byte_seal_4 <= 1'b0;
      open_bytes_left_4 <= 17'd0;
      select_4 <= 5'd0;
      select_later_4 <= 1'b0;
      for (i = 2; i <= 6; i = i + 2) begin
        members_4[i] <= 5'd0;
        count_seal_4[i] <= 1'b0;
        count_seal_next_4[i] <= 1'b0;
        byte_seal_4[i] <= 1'b0;
        bytes_left_4[i] <= 17'd0;
      end
    end else begin
      hit_4 <= hit_3;
      read_slot_4 <= read_slot_3;
      hit_way_4 <= hit_way_3;
      way_valid_4 <= ways_3;

      // pick the youngest of D2, D4 and D6 with the same key
      select_4 <= {match_3[6] && !match_3[4] && !match_3[2], 1'b0, match_3[4] && !match_3[2], 1'b0, match_3[2]};
      select_later_4 <= |match_3;
      for (i = 2; i <= 6; i = i + 2) begin
        members_4[i] <= members_3[i];
        count_seal_4[i] <= count_seal_3[i];
        count_seal_next_4[i] <= count_seal_next_3[i];
        byte_seal_4[i] <= byte_seal_3[i];
        bytes_left_4[i] <= bytes_left_3[i];
      end
      open_count_seal_4 <= (stage_limit[3] == 5'd0);
      open_byte_seal_4 <= open_byte_seal_3;
      open_bytes_left_4 <= (byte_budget_3 == NO_BYTE_LIMIT) ? NO_BYTE_LIMIT :
                           open_byte_seal_3 ? 17'd0 : byte_budget_3 - {1'b0, stage_bytes[3]};

      // compare with the cap, adding the increment of D2
      slot_cap_4 <= (history_slot_increment[1] && history_dest[1] == dest_3) ? slot_cap_3[1] : slot_cap_3[0];
      handle_cap_4 <= (history_handle_increment[1] && history_dest[1] == dest_3) ? handle_cap_3[1] : handle_cap_3[0];
    end
  end

  // -------------------------------------------------------------------
  // stage 4: decision

  localparam ACT_NONE = 3'd0, ACT_APPEND = 3'd1, ACT_APPEND_SEAL = 3'd2, ACT_OPEN = 3'd3,
             ACT_OPEN_SEAL = 3'd4, ACT_TIMEOUT = 3'd5;

  wire        slot_free_valid;
  wire [10:0] slot_free_value;
  wire        row_free_valid;
  wire [11:0] row_free_value;

  wire        valid_4 = stage_valid[4];
  wire [1:0]  kind_4 = stage_kind[4];
  wire [3:0]  dest_4 = stage_key[4][23:20];
  wire [15:0] bytes_4 = stage_bytes[4];
  wire [1:0]  tclass_4 = stage_tclass[4];

  // decision outputs
  reg         keyed;
  reg         open_after;
  reg [10:0]  slot_after;
  reg [35:0]  a_after;
  reg [4:0]   limit_after;
  reg [1:0]   class_after;
  reg [11:0]  location_after;
  reg         lookup_change;
  reg [2:0]   lookup_change_way;
  reg [8:0]   lookup_change_set;
  reg         lookup_change_valid;
  reg [2:0]   action;
  reg [11:0]  row_used;
  reg         new_row;
  reg [2:0]   drop;
  reg         event_done;
  reg         timeout_done;
  reg [1:0]   seal_reason;
  reg         slot_pop;
  reg         row_pop;
  reg         slot_increment;
  reg         handle_increment;


  // append results from the record read
  wire [4:0]  members_read = column_a_4[A_COUNT +: 5] + 5'd1;
  wire        count_seal_read = (members_read == column_bc_4[B_LIMIT +: 5]);
  wire        count_seal_next_read = (column_a_4[A_COUNT +: 5] + 5'd2 == column_bc_4[B_LIMIT +: 5]);
  wire [16:0] bytes_read = column_a_4[A_BYTES +: 17];
  wire        byte_seal_read = (bytes_read != NO_BYTE_LIMIT) && ({1'b0, bytes_4} >= bytes_read);
  wire [16:0] bytes_left_read = (bytes_read == NO_BYTE_LIMIT) ? NO_BYTE_LIMIT :
                                byte_seal_read ? 17'd0 : bytes_read - {1'b0, bytes_4};

  // working values
  reg         found;
  reg [6:1]   pick;
  reg [4:0]   members_now;
  reg         count_seal_now;
  reg         count_seal_next_now;
  reg         byte_seal_now;
  reg [16:0]  bytes_left_now;
  reg         open_now;
  reg [10:0]  slot_now;
  reg [35:0]  a_now;
  reg [4:0]   limit_now;
  reg [1:0]   class_now;
  reg [11:0]  location_now;
  reg [3:0]   ways_0;
  reg [3:0]   ways_1;
  reg [2:0]   free_0;
  reg [2:0]   free_1;
  reg         way_found;
  reg [2:0]   way_chosen;
  reg [8:0]   set_chosen;
  reg         slot_cap_hit;
  reg         handle_cap_hit;
  reg [4:0]   members;
  reg [16:0]  bytes_left;
  reg         count_seal;
  reg         byte_seal;

  always @* begin
    keyed = 1'b0;
    open_after = 1'b0;
    slot_after = 11'd0;
    a_after = 36'd0;
    limit_after = 5'd0;
    class_after = 2'd0;
    location_after = 12'd0;
    lookup_change = 1'b0;
    lookup_change_way = 3'd0;
    lookup_change_set = 9'd0;
    lookup_change_valid = 1'b0;
    action = ACT_NONE;
    row_used = 12'd0;
    new_row = 1'b0;
    drop = D_NONE;
    event_done = 1'b0;
    timeout_done = 1'b0;
    seal_reason = `SEAL_COUNT;
    slot_pop = 1'b0;
    row_pop = 1'b0;
    slot_increment = 1'b0;
    handle_increment = 1'b0;
    members = 5'd0;
    bytes_left = 17'd0;
    count_seal = 1'b0;
    byte_seal = 1'b0;

    // resolve the key from the younger decision ahead of the same key
    found = select_later_4;
    pick = {select_4, 1'b0};
    open_now = !found && hit_4;
    slot_now = {11{!found}} & read_slot_4;
    a_now = {36{!found}} & column_a_4;
    limit_now = {5{!found}} & column_bc_4[B_LIMIT +: 5];
    class_now = {2{!found}} & column_bc_4[B_CLASS +: 2];
    location_now = {12{!found}} & {hit_way_4[2], hit_way_4[2] ? stage_set_1[4] : stage_set_0[4], hit_way_4[1:0]};
    members_now = {5{!found}} & members_read;
    count_seal_now = !found && count_seal_read;
    count_seal_next_now = !found && count_seal_next_read;
    byte_seal_now = !found && byte_seal_read;
    bytes_left_now = {17{!found}} & bytes_left_read;
    for (i = 2; i <= 6; i = i + 2) begin
      open_now = open_now | (pick[i] && history_open[i]);
      slot_now = slot_now | ({11{pick[i]}} & history_slot[i]);
      a_now = a_now | ({36{pick[i]}} & history_a[i]);
      limit_now = limit_now | ({5{pick[i]}} & history_limit[i]);
      class_now = class_now | ({2{pick[i]}} & history_class[i]);
      location_now = location_now | ({12{pick[i]}} & history_location[i]);
    end
    for (i = 2; i <= 6; i = i + 2) begin
      members_now = members_now | ({5{pick[i]}} & members_4[i]);
      count_seal_now = count_seal_now | (pick[i] && count_seal_4[i]);
      count_seal_next_now = count_seal_next_now | (pick[i] && count_seal_next_4[i]);
      byte_seal_now = byte_seal_now | (pick[i] && byte_seal_4[i]);
      bytes_left_now = bytes_left_now | ({17{pick[i]}} & bytes_left_4[i]);
    end

    // free ways of both sets
    ways_0 = way_valid_4[3:0];
    ways_1 = way_valid_4[7:4];
    free_0 = {2'd0, !ways_0[0]} + {2'd0, !ways_0[1]} + {2'd0, !ways_0[2]} + {2'd0, !ways_0[3]};
    free_1 = {2'd0, !ways_1[0]} + {2'd0, !ways_1[1]} + {2'd0, !ways_1[2]} + {2'd0, !ways_1[3]};
    way_found = (free_0 != 3'd0) || (free_1 != 3'd0);
    if (free_0 >= free_1) begin
      set_chosen = stage_set_0[4];
      way_chosen = !ways_0[0] ? 3'd0 : !ways_0[1] ? 3'd1 : !ways_0[2] ? 3'd2 : 3'd3;
    end else begin
      set_chosen = stage_set_1[4];
      way_chosen = !ways_1[0] ? 3'd4 : !ways_1[1] ? 3'd5 : !ways_1[2] ? 3'd6 : 3'd7;
    end

    // caps, with the increment of the command ahead
    slot_cap_hit = slot_cap_4;
    handle_cap_hit = handle_cap_4;

    if (valid_4 && kind_4 == K_EVENT) begin
      event_done = 1'b1;
      if (open_now) begin
        // append to the open vector
        members = members_now;
        if (handle_cap_hit)
          drop = D_HANDLE_CAP;
        else if (members[1:0] == 2'd0 && !row_free_valid)
          drop = D_CHUNK_FULL;
        else begin
          handle_increment = 1'b1;
          new_row = (members[1:0] == 2'd0);
          row_pop = new_row;
          row_used = new_row ? row_free_value : a_now[A_TAIL +: 12];
          count_seal = count_seal_now;
          byte_seal = byte_seal_now;
          bytes_left = bytes_left_now;
          a_after = {members, bytes_left, row_used, a_now[A_TCLASS +: 2]};
          keyed = 1'b1;
          slot_after = slot_now;
          limit_after = limit_now;
          class_after = class_now;
          location_after = location_now;
          if (count_seal || byte_seal) begin
            action = ACT_APPEND_SEAL;
            seal_reason = count_seal ? `SEAL_COUNT : `SEAL_BYTES;
            lookup_change = 1'b1;
            lookup_change_way = {location_now[11], location_now[1:0]};
            lookup_change_set = location_now[10:2];
          end else begin
            action = ACT_APPEND;
            open_after = 1'b1;
          end
        end
      end else begin
        // open a new vector
        count_seal = open_count_seal_4;
        byte_seal = open_byte_seal_4;
        if (slot_cap_hit)
          drop = D_SLOT_CAP;
        else if (handle_cap_hit)
          drop = D_HANDLE_CAP;
        else if (!slot_free_valid)
          drop = D_SLOT_FULL;
        else if (!row_free_valid)
          drop = D_CHUNK_FULL;
        else if (!way_found && !count_seal && !byte_seal)
          drop = D_LOOKUP_FULL;
        else begin
          slot_pop = 1'b1;
          row_pop = 1'b1;
          slot_increment = 1'b1;
          handle_increment = 1'b1;
          row_used = row_free_value;
          a_after = {5'd0, open_bytes_left_4, row_free_value, tclass_4};
          location_after = {way_chosen[2], set_chosen, way_chosen[1:0]};
          keyed = 1'b1;
          slot_after = slot_free_value;
          limit_after = stage_limit[4];
          class_after = stage_class[4];
          if (count_seal || byte_seal) begin
            action = ACT_OPEN_SEAL;
            seal_reason = count_seal ? `SEAL_COUNT : `SEAL_BYTES;
          end else begin
            action = ACT_OPEN;
            open_after = 1'b1;
            lookup_change = 1'b1;
            lookup_change_way = way_chosen;
            lookup_change_set = set_chosen;
            lookup_change_valid = 1'b1;
          end
        end
      end
    end

    if (valid_4 && kind_4 == K_TIMEOUT) begin
      // seal only the current list head, and only once its own age has expired
      if (timeout_expired_4 && list_valid[tclass_4] && list_head[tclass_4] == timeout_slot_4) begin
        timeout_done = 1'b1;
        action = ACT_TIMEOUT;
        seal_reason = `SEAL_TIMEOUT;
        keyed = 1'b1;
        slot_after = timeout_slot_4;
        lookup_change = 1'b1;
        lookup_change_way = column_bc_4[B_LOCATION +: 3];
        lookup_change_set = record_set_4;
      end
    end
  end

  // trace
  assign trace_event_valid = event_done;
  assign trace_event_handle = stage_handle[4];
  assign trace_event_sequence = stage_sequence[4];
  assign trace_event_drop = drop;
  assign trace_timeout_valid = timeout_done;
  assign trace_timeout_flow = column_bc_4[C_FLOW +: 20];
  assign trace_timeout_dest = column_bc_4[B_DEST +: 4];

  // queue of the command's destination, as it stands after the apply stage
  // of this cycle, so that the apply stage needs no selection by destination
  wire [3:0] queue_dest_4 = (kind_4 == K_TIMEOUT || kind_4 == K_LOCK) ? column_bc_4[B_DEST +: 4] : dest_4;
  reg        queue_valid_5;
  reg [10:0] queue_tail_5;

  // decision registers
  reg [2:0]  action_5;
  reg [35:0] a_5;
  reg [11:0] location_5;
  reg [11:0] row_5;
  reg [1:0]  lane_5;
  reg        new_row_5;
  reg [11:0] old_tail_5;
  reg [1:0]  class_5;
  reg [3:0]  record_dest_5;
  reg [19:0] record_flow_5;
  reg [26:0] next_5;
  reg [10:0] prev_5;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      action_5 <= ACT_NONE;
      slot_5 <= 11'd0;
      a_5 <= 36'd0;
      location_5 <= 12'd0;
      row_5 <= 12'd0;
      lane_5 <= 2'd0;
      new_row_5 <= 1'b0;
      old_tail_5 <= 12'd0;
      class_5 <= 2'd0;
      record_dest_5 <= 4'd0;
      record_flow_5 <= 20'd0;
      next_5 <= 27'd0;
      prev_5 <= 11'd0;
    end else begin
      action_5 <= action;
      slot_5 <= (kind_4 == K_EVENT || kind_4 == K_TIMEOUT) ? slot_after : stage_slot[4];
      a_5 <= a_after;
      location_5 <= (action == ACT_TIMEOUT) ? {column_bc_4[B_LOCATION + 2], record_set_4, column_bc_4[B_LOCATION +: 2]} :
                    location_after;
      row_5 <= row_used;
      lane_5 <= members[1:0];
      new_row_5 <= new_row;
      old_tail_5 <= a_now[A_TAIL +: 12];
      class_5 <= (action == ACT_TIMEOUT) ? column_bc_4[B_CLASS +: 2] : class_after;
      record_dest_5 <= column_bc_4[B_DEST +: 4];
      record_flow_5 <= column_bc_4[C_FLOW +: 20];
      next_5 <= next_4;
      prev_5 <= prev_4;
    end
  end

  // -------------------------------------------------------------------
  // stage 5: apply the decision

  wire        valid_5 = stage_valid[5];
  wire [1:0]  kind_5 = stage_kind[5];
  wire [23:0] key_5 = stage_key[5];
  wire [3:0]  dest_5 = key_5[23:20];
  wire [1:0]  unlink_class_5 = (action_5 == ACT_TIMEOUT) ? stage_tclass[5] : a_5[A_TCLASS +: 2];

  // Compare the list link that this apply writes when it unlinks a slot from
  // the middle of its list with the slot of a timeout in stage 3, for a
  // timeout in stage 1 that chains behind it. Each candidate of the prev link
  // is compared apart, so that no apply logic precedes the comparison.
  reg prev_is_chain_5;
  always @* begin
    prev_is_chain_5 = (prev_5 == timeout_slot_3);
    if (applied_prev_write[6] && applied_prev_address[6] == slot_5)
      prev_is_chain_5 = (applied_prev_data[6] == timeout_slot_3);
    for (i = 4; i >= 2; i = i - 2)
      if (applied_prev_write[i] && applied_prev_address[i] == slot_5)
        prev_is_chain_5 = (applied_prev_data[i] == timeout_slot_3);
  end

  wire unlink_middle_5 = valid_5 &&
                         ((kind_5 == K_EVENT && action_5 == ACT_APPEND_SEAL) ||
                          (kind_5 == K_TIMEOUT && action_5 == ACT_TIMEOUT)) &&
                         list_head[unlink_class_5] != slot_5 && list_tail[unlink_class_5] != slot_5;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      chain_last_4 <= 1'b0;
      select_chain_last_2 <= 1'b0;
    end else begin
      chain_last_4 <= unlink_middle_5 && prev_is_chain_5;
      select_chain_last_2 <= timeout_1 && follow_1 && unlink_middle_5 && prev_is_chain_5;
    end
  end
  wire [3:0]  seal_dest_5 = (action_5 == ACT_TIMEOUT) ? record_dest_5 : dest_5;
  wire [19:0] seal_flow_5 = (action_5 == ACT_TIMEOUT) ? record_flow_5 : key_5[19:0];

  reg         pool_write;
  reg         pop_now;
  reg         lock_push_now;
  reg         list_change;
  reg [1:0]   list_class;
  reg         list_valid_after;
  reg         list_head_change;
  reg [10:0]  list_head_after;
  reg [15:0]  list_tick_after;
  reg         list_tail_change;
  reg [10:0]  list_tail_after;
  reg         queue_change;
  reg [3:0]   queue_dest;
  reg         queue_valid_after;
  reg         queue_head_change;
  reg [10:0]  queue_head_after;
  reg [15:0]  queue_tick_after;
  reg         queue_tail_change;
  reg [10:0]  queue_tail_after;
  reg [26:0]  next_now;
  reg [10:0]  prev_now;
  reg         sealed_5;
  reg         unlink_5;

  // queue a sealed vector for its destination
  task enqueue;
    input [3:0]  dest;
    input [10:0] slot;
    begin
      queue_change = 1'b1;
      queue_dest = dest;
      queue_tail_change = 1'b1;
      queue_tail_after = slot;
      if (queue_valid_5) begin
        queue_write = 1'b1;
        queue_address = queue_tail_5;
        queue_data = {slot, now_tick};
      end else begin
        queue_valid_after = 1'b1;
        queue_head_change = 1'b1;
        queue_head_after = slot;
        queue_tick_after = now_tick;
      end
    end
  endtask

  always @* begin
    pool_write = 1'b0;
    pop_now = 1'b0;
    lock_push_now = 1'b0;
    lookup_write = 1'b0;
    lookup_write_way = {location_5[11], location_5[1:0]};
    lookup_write_set = location_5[10:2];
    lookup_write_data = 36'd0;
    column_a_write = 1'b0;
    column_a_address = slot_5;
    column_a_data = a_5;
    column_bc_write = 1'b0;
    column_bc_data = {1'b0, stage_limit[5], stage_class[5], dest_5, location_5[11], location_5[1:0], row_5,
                      key_5[19:0], stage_sequence[5]};
    next_write = 1'b0;
    next_address = 11'd0;
    next_data = 27'd0;
    prev_write = 1'b0;
    prev_address = 11'd0;
    prev_data = 11'd0;
    queue_write = 1'b0;
    queue_address = 11'd0;
    queue_data = 27'd0;
    list_change = 1'b0;
    list_class = unlink_class_5;
    list_valid_after = 1'b1;
    list_head_change = 1'b0;
    list_head_after = 11'd0;
    list_tick_after = 16'd0;
    list_tail_change = 1'b0;
    list_tail_after = 11'd0;
    queue_change = 1'b0;
    queue_dest = 4'd0;
    queue_valid_after = 1'b1;
    queue_head_change = 1'b0;
    queue_head_after = 11'd0;
    queue_tick_after = 16'd0;
    queue_tail_change = 1'b0;
    queue_tail_after = 11'd0;
    sealed_5 = 1'b0;
    unlink_5 = 1'b0;

    // links of the slot from the youngest write applied ahead
    next_now = next_5;
    prev_now = prev_5;
    if (applied_prev_write[6] && applied_prev_address[6] == slot_5)
      prev_now = applied_prev_data[6];
    for (i = 4; i >= 2; i = i - 2) begin
      if (applied_next_write[i] && applied_next_address[i] == slot_5)
        next_now = applied_next_data[i];
      if (applied_prev_write[i] && applied_prev_address[i] == slot_5)
        prev_now = applied_prev_data[i];
    end

    if (valid_5 && kind_5 == K_EVENT && action_5 != ACT_NONE) begin
      // member and record writes
      pool_write = 1'b1;
      column_a_write = 1'b1;
      if (action_5 == ACT_OPEN || action_5 == ACT_OPEN_SEAL)
        column_bc_write = 1'b1;
      if (action_5 == ACT_OPEN) begin
        lookup_write = 1'b1;
        lookup_write_data = {1'b1, key_5, slot_5};
        list_change = 1'b1;
        list_class = stage_tclass[5];
        list_tail_change = 1'b1;
        list_tail_after = slot_5;
        if (list_valid[stage_tclass[5]]) begin
          next_write = 1'b1;
          next_address = list_tail[stage_tclass[5]];
          next_data = {slot_5, now_tick};
          prev_write = 1'b1;
          prev_address = slot_5;
          prev_data = list_tail[stage_tclass[5]];
        end else begin
          list_head_change = 1'b1;
          list_head_after = slot_5;
          list_tick_after = now_tick;
        end
      end
      sealed_5 = (action_5 == ACT_APPEND_SEAL || action_5 == ACT_OPEN_SEAL);
      unlink_5 = (action_5 == ACT_APPEND_SEAL);
    end
    if (valid_5 && kind_5 == K_TIMEOUT && action_5 == ACT_TIMEOUT) begin
      sealed_5 = 1'b1;
      unlink_5 = 1'b1;
    end

    if (unlink_5) begin
      // leave the timeout list and the lookup
      lookup_write = 1'b1;
      list_change = 1'b1;
      list_class = unlink_class_5;
      if (list_head[unlink_class_5] == slot_5 && list_tail[unlink_class_5] == slot_5)
        list_valid_after = 1'b0;
      else if (list_head[unlink_class_5] == slot_5) begin
        list_head_change = 1'b1;
        list_head_after = next_now[26:16];
        list_tick_after = next_now[15:0];
      end else if (list_tail[unlink_class_5] == slot_5) begin
        list_tail_change = 1'b1;
        list_tail_after = prev_now;
      end else begin
        next_write = 1'b1;
        next_address = prev_now;
        next_data = next_now;
        prev_write = 1'b1;
        prev_address = next_now[26:16];
        prev_data = prev_now;
      end
    end

    if (sealed_5) begin
      // queue it, or ask the lock table first
      if (class_5 == `CLASS_ATOMIC)
        lock_push_now = 1'b1;
      else
        enqueue(seal_dest_5, slot_5);
    end

    if (grant_pop) begin
      // pop the head and hand it to the read-out
      pop_now = 1'b1;
      queue_change = 1'b1;
      queue_dest = grant_dest_4;
      if (grant_tail_4 == grant_slot_4)
        queue_valid_after = 1'b0;
      else begin
        queue_head_change = 1'b1;
        queue_head_after = grant_link_now[26:16];
        queue_tick_after = grant_link_now[15:0];
      end
    end

    // queue the vector, unless the lock table asks for its seal again
    if (valid_5 && kind_5 == K_LOCK && !stage_flag[5])
      enqueue(record_dest_5, slot_5);
  end

  assign lock_push = lock_push_now;
  assign lock_push_data = {seal_flow_5, slot_5};
  assign retry_send = valid_5 && kind_5 == K_LOCK && stage_flag[5];
  assign retry_data = {record_flow_5, slot_5};

  // A slot opened into an empty list has its record written two cycles after
  // the apply, so a timeout that takes it as the list head in the cycle
  // between reads an old record. Such a timeout is void.
  always @(posedge clk or posedge rst) begin
    if (rst)
      head_opened <= 4'd0;
    else
      head_opened <= (valid_5 && kind_5 == K_EVENT && action_5 == ACT_OPEN && !list_valid[stage_tclass[5]]) ?
                     (4'd1 << stage_tclass[5]) : 4'd0;
  end

  // take the change of this cycle's apply stage into the next command's queue state
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_valid_5 <= 1'b0;
      queue_tail_5 <= 11'd0;
    end else begin
      queue_valid_5 <= (queue_change && queue_dest == queue_dest_4) ? queue_valid_after : queue_valid[queue_dest_4];
      queue_tail_5 <= (queue_tail_change && queue_dest == queue_dest_4) ? queue_tail_after : queue_tail[queue_dest_4];
    end
  end

  // Link writes leave through registers, the list and P links one cycle and
  // the queue link two cycles after the apply stage, which the apply history
  // covers.

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      next_write_6 <= 1'b0;
      prev_write_6 <= 1'b0;
      queue_write_6 <= 1'b0;
      queue_write_7 <= 1'b0;
    end else begin
      next_write_6 <= next_write;
      prev_write_6 <= prev_write;
      queue_write_6 <= queue_write;
      queue_write_7 <= queue_write_6;
    end
  end

  always @(posedge clk) begin
    next_address_6 <= next_address;
    next_data_6 <= next_data;
    prev_address_6 <= prev_address;
    prev_data_6 <= prev_data;
    queue_address_6 <= queue_address;
    queue_data_6 <= queue_data;
    queue_address_7 <= queue_address_6;
    queue_data_7 <= queue_data_6;
  end

  // -------------------------------------------------------------------
  // decision and apply registers

  wire        release_valid;
  wire [3:0]  release_dest;
  wire [5:0]  release_count;
  wire        free_slot_valid;
  wire [10:0] free_slot;
  wire        free_row_valid;
  wire [11:0] free_row;

  // Slot and handle counts per destination, in two LUT RAM copies. The
  // increments of a decision arrive in the cycle after it and a release that
  // meets one waits a cycle, so the update copy takes one update per cycle.
  // The check copy serves the cap comparison alone.
  reg  [24:0] counts_check [0:15];
  reg  [24:0] counts_update [0:15];
  reg         release_held;
  reg  [3:0]  release_held_dest;
  reg  [5:0]  release_held_count;

  wire        count_increment = history_slot_increment[1] || history_handle_increment[1];
  wire        count_release = release_held || (release_valid && !count_increment);
  wire [3:0]  count_release_dest = release_held ? release_held_dest : release_dest;
  wire [5:0]  count_release_members = release_held ? release_held_count : release_count;
  wire [3:0]  count_address = clearing ? clear_set[3:0] : count_increment ? history_dest[1] : count_release_dest;

  // An update reads its word in one cycle and adds and writes in the next,
  // so that no address logic stands in front of the adder. A read of the word
  // being written takes the new value instead, and so does the cap check.
  reg         count_write;
  reg  [3:0]  count_write_address;
  reg         count_clear;
  reg         count_up;
  reg         count_slot_up;
  reg         count_handle_up;
  reg  [5:0]  count_members;
  reg  [24:0] count_word;
  reg  [24:0] count_new;

  always @* begin
    if (count_clear)
      count_new = 25'd0;
    else if (count_up)
      count_new = {count_word[24:14] + {10'd0, count_slot_up}, count_word[13:0] + {13'd0, count_handle_up}};
    else
      count_new = {count_word[24:14] - 11'd1, count_word[13:0] - {8'd0, count_members}};
  end

  always @(posedge clk or posedge rst) begin
    if (rst)
      count_write <= 1'b0;
    else
      count_write <= clearing || count_increment || count_release;
  end

  always @(posedge clk) begin
    count_word <= (count_write && count_write_address == count_address) ? count_new : counts_update[count_address];
    count_write_address <= count_address;
    count_clear <= clearing;
    count_up <= count_increment;
    count_slot_up <= history_slot_increment[1];
    count_handle_up <= history_handle_increment[1];
    count_members <= count_release_members;
    if (count_write) begin
      counts_check[count_write_address] <= count_new;
      counts_update[count_write_address] <= count_new;
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      release_held <= 1'b0;
      release_held_dest <= 4'd0;
      release_held_count <= 6'd0;
    end else begin
      release_held <= release_valid && count_increment;
      if (release_valid) begin
        release_held_dest <= release_dest;
        release_held_count <= release_count;
      end
    end
  end

  // Read the counts of the next command's destination in stage 2. The
  // increment of the command ahead is added in stage 3, and a release can be
  // seen up to three cycles late, which only drops an event at exactly the cap.
  wire [24:0] count_held_2 = (count_write && count_write_address == stage_key[2][23:20]) ? count_new :
                             counts_check[stage_key[2][23:20]];

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      slots_held_3 <= 11'd0;
      handles_held_3 <= 14'd0;
    end else begin
      slots_held_3 <= count_held_2[24:14];
      handles_held_3 <= count_held_2[13:0];
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      for (i = 1; i <= 6; i = i + 1) begin
        history_keyed[i] <= 1'b0;
        history_key[i] <= 24'd0;
        history_open[i] <= 1'b0;
        history_slot[i] <= 11'd0;
        history_a[i] <= 36'd0;
        history_limit[i] <= 5'd0;
        history_class[i] <= 2'd0;
        history_location[i] <= 12'd0;
        applied_prev_write[i] <= 1'b0;
        applied_prev_address[i] <= 11'd0;
        applied_prev_data[i] <= 11'd0;
      end
      for (i = 1; i <= 5; i = i + 1) begin
        history_lookup_write[i] <= 1'b0;
        history_lookup_way[i] <= 3'd0;
        history_lookup_set[i] <= 9'd0;
        history_lookup_valid[i] <= 1'b0;
        applied_next_write[i] <= 1'b0;
        applied_next_address[i] <= 11'd0;
        applied_next_data[i] <= 27'd0;
        applied_queue_write[i] <= 1'b0;
        applied_queue_address[i] <= 11'd0;
        applied_queue_data[i] <= 27'd0;
      end
      for (i = 1; i <= 2; i = i + 1) begin
        history_slot_increment[i] <= 1'b0;
        history_handle_increment[i] <= 1'b0;
        history_dest[i] <= 4'd0;
      end
      list_valid <= 4'd0;
      queue_valid <= 16'd0;
      for (i = 0; i < 4; i = i + 1) begin
        list_head[i] <= 11'd0;
        list_tick[i] <= 16'd0;
        list_tail[i] <= 11'd0;
      end
      for (i = 0; i < 16; i = i + 1) begin
        queue_head[i] <= 11'd0;
        queue_tick[i] <= 16'd0;
        queue_tail[i] <= 11'd0;
      end
      pop_valid <= 1'b0;
      pop_dest <= 4'd0;
      pop_flow <= 20'd0;
      pop_class <= 2'd0;
      pop_count <= 6'd0;
      pop_tag <= 32'd0;
      pop_flush <= 1'b0;
      stat_increment <= 8'd0;
    end else begin
      // shift both histories
      for (i = 6; i > 1; i = i - 1) begin
        history_keyed[i] <= history_keyed[i-1];
        history_key[i] <= history_key[i-1];
        history_open[i] <= history_open[i-1];
        history_slot[i] <= history_slot[i-1];
        history_a[i] <= history_a[i-1];
        history_limit[i] <= history_limit[i-1];
        history_class[i] <= history_class[i-1];
        history_location[i] <= history_location[i-1];
        applied_prev_write[i] <= applied_prev_write[i-1];
        applied_prev_address[i] <= applied_prev_address[i-1];
        applied_prev_data[i] <= applied_prev_data[i-1];
      end
      for (i = 5; i > 1; i = i - 1) begin
        history_lookup_write[i] <= history_lookup_write[i-1];
        history_lookup_way[i] <= history_lookup_way[i-1];
        history_lookup_set[i] <= history_lookup_set[i-1];
        history_lookup_valid[i] <= history_lookup_valid[i-1];
        applied_next_write[i] <= applied_next_write[i-1];
        applied_next_address[i] <= applied_next_address[i-1];
        applied_next_data[i] <= applied_next_data[i-1];
        applied_queue_write[i] <= applied_queue_write[i-1];
        applied_queue_address[i] <= applied_queue_address[i-1];
        applied_queue_data[i] <= applied_queue_data[i-1];
      end
      history_keyed[1] <= keyed;
      history_key[1] <= decided_key_4;
      history_open[1] <= open_after;
      history_slot[1] <= slot_after;
      history_a[1] <= a_after;
      history_limit[1] <= limit_after;
      history_class[1] <= class_after;
      history_location[1] <= location_after;
      history_lookup_write[1] <= lookup_change;
      history_lookup_way[1] <= lookup_change_way;
      history_lookup_set[1] <= lookup_change_set;
      history_lookup_valid[1] <= lookup_change_valid;
      history_slot_increment[1] <= slot_increment;
      history_handle_increment[1] <= handle_increment;
      history_dest[1] <= dest_4;
      history_slot_increment[2] <= history_slot_increment[1];
      history_handle_increment[2] <= history_handle_increment[1];
      history_dest[2] <= history_dest[1];
      applied_next_write[1] <= next_write;
      applied_next_address[1] <= next_address;
      applied_next_data[1] <= next_data;
      applied_prev_write[1] <= prev_write;
      applied_prev_address[1] <= prev_address;
      applied_prev_data[1] <= prev_data;
      applied_queue_write[1] <= queue_write;
      applied_queue_address[1] <= queue_address;
      applied_queue_data[1] <= queue_data;

      // timeout lists
      if (list_change) begin
        list_valid[list_class] <= list_valid_after;
        if (list_head_change) begin
          list_head[list_class] <= list_head_after;
          list_tick[list_class] <= list_tick_after;
        end
        if (list_tail_change)
          list_tail[list_class] <= list_tail_after;
      end

      // destination queues
      if (queue_change) begin
        queue_valid[queue_dest] <= queue_valid_after;
        if (queue_head_change) begin
          queue_head[queue_dest] <= queue_head_after;
          queue_tick[queue_dest] <= queue_tick_after;
        end
        if (queue_tail_change)
          queue_tail[queue_dest] <= queue_tail_after;
      end

      // pop report, after the head registers change
      pop_valid <= pop_now;
      if (pop_now) begin
        pop_dest <= grant_dest_4;
        pop_flow <= grant_flow_4;
        pop_class <= grant_class_4;
        pop_count <= grant_members_4;
        pop_tag <= grant_tag_4;
        pop_flush <= grant_flush_4;
      end

      stat_increment <= {action == ACT_TIMEOUT,
                         (action == ACT_APPEND_SEAL || action == ACT_OPEN_SEAL) && seal_reason == `SEAL_BYTES,
                         (action == ACT_APPEND_SEAL || action == ACT_OPEN_SEAL) && seal_reason == `SEAL_COUNT,
                         drop == D_HANDLE_CAP, drop == D_SLOT_CAP,
                         drop == D_LOOKUP_FULL, drop == D_CHUNK_FULL, drop == D_SLOT_FULL};
    end
  end

  // -------------------------------------------------------------------
  // free lists

  // Pop in the cycle after the decision, so that the decision logic does not
  // reach the list registers. The next decision is two cycles later and sees
  // the pop.
  reg slot_pop_5;
  reg row_pop_5;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_pop_5 <= 1'b0;
      row_pop_5 <= 1'b0;
    end else begin
      slot_pop_5 <= slot_pop;
      row_pop_5 <= row_pop;
    end
  end

  slice_free_list #(.COUNT(1280), .WIDTH(11), .WORDS_W(9)) slot_free (
    .clk(clk), .rst(rst),
    .push_valid(free_slot_valid), .push_value(free_slot),
    .pop(slot_pop_5), .out_valid(slot_free_valid), .out_value(slot_free_value));

  // Register returned rows, so that the read-out's row count does not reach the
  // free list's word logic in the same cycle. A row comes back one cycle later.
  reg        row_return_valid;
  reg [11:0] row_return;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      row_return_valid <= 1'b0;
      row_return <= 12'd0;
    end else begin
      row_return_valid <= free_row_valid;
      row_return <= free_row;
    end
  end

  slice_free_list #(.COUNT(2560), .WIDTH(12), .WORDS_W(10)) row_free (
    .clk(clk), .rst(rst),
    .push_valid(row_return_valid), .push_value(row_return),
    .pop(row_pop_5), .out_valid(row_free_valid), .out_value(row_free_value));

  // -------------------------------------------------------------------
  // member pool: four lanes of 2,560 handles, and the row chain

  wire [11:0]  pool_read_address;
  wire [127:0] pool_read_data;
  wire [11:0]  chain_read_address;
  wire [11:0]  chain_read_data;
  wire [3:0]   pool_collision;
  wire         chain_collision;

  generate
    for (d = 0; d < 4; d = d + 1) begin : lanes
      slice_memory #(.WIDTH(32), .DEPTH(2560), .ADDRESS_W(12)) lane (
        .clk(clk),
        .write_enable(pool_write && lane_5 == d),
        .write_address(row_5),
        .write_data(stage_handle[5]),
        .read_address(pool_read_address),
        .read_data(pool_read_data[32*d +: 32]),
        .read_collision(pool_collision[d])
      );
    end
  endgenerate

  slice_memory #(.WIDTH(12), .DEPTH(2560), .ADDRESS_W(12)) chain (
    .clk(clk), .write_enable(pool_write && new_row_5), .write_address(old_tail_5),
    .write_data(row_5), .read_address(chain_read_address), .read_data(chain_read_data),
    .read_collision(chain_collision));

  // -------------------------------------------------------------------
  // grant path

  // take a grant in a pipeline read cycle, so that it reads in the free one
  assign grant_take = !slot_phase && !clearing && (grant_count != 5'd0) && job_room;

  // The queue link of the head misses the enqueues of the slot before the
  // read, of the read cycle and of the hold cycle. Take the first two in the
  // hold cycle and the last one at the pop.
  assign grant_link_now = (applied_queue_write[1] && applied_queue_address[1] == grant_slot_4) ?
                          applied_queue_data[1] : grant_next_4;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_read <= 1'b0;
      grant_wait <= 1'b0;
      grant_hold <= 1'b0;
      grant_pop <= 1'b0;
    end else begin
      grant_read <= grant_take;
      grant_wait <= grant_read;
      grant_hold <= grant_wait;
      grant_pop <= grant_hold;
    end
  end

  // step the grant through read, wait and hold
  always @(posedge clk) begin
    grant_dest_1 <= grant_next[3:0];
    grant_slot_1 <= queue_head[grant_next[3:0]];
    grant_link_1 <= grant_next[5:4];
    grant_tag_1 <= grant_next[37:6];
    grant_flush_1 <= grant_next[38];
    grant_dest_2 <= grant_dest_1;
    grant_slot_2 <= grant_slot_1;
    grant_link_2 <= grant_link_1;
    grant_tag_2 <= grant_tag_1;
    grant_flush_2 <= grant_flush_1;
    grant_dest_3 <= grant_dest_2;
    grant_slot_3 <= grant_slot_2;
    grant_link_3 <= grant_link_2;
    grant_tag_3 <= grant_tag_2;
    grant_flush_3 <= grant_flush_2;
    grant_dest_4 <= grant_dest_3;
    grant_slot_4 <= grant_slot_3;
    grant_tag_4 <= grant_tag_3;
    grant_flush_4 <= grant_flush_3;
  end

  // hold the words of the output registers for the pop
  wire [5:0] grant_members_3 = {1'b0, column_a_4[A_COUNT +: 5]} + 6'd1;

  always @(posedge clk) begin
    grant_tail_4 <= (queue_tail_change && queue_dest == grant_dest_3) ? queue_tail_after : queue_tail[grant_dest_3];
    grant_next_4 <= (applied_queue_write[2] && applied_queue_address[2] == grant_slot_3) ? applied_queue_data[2] :
                    (applied_queue_write[4] && applied_queue_address[4] == grant_slot_3) ? applied_queue_data[4] :
                    next_4;
    grant_members_4 <= grant_members_3;
    grant_class_4 <= column_bc_4[B_CLASS +: 2];
    grant_flow_4 <= column_bc_4[C_FLOW +: 20];
  end

  // Push a grant's job in its hold cycle, from the output registers, so that
  // the read-out starts before the pop.
  wire [1:0]   grant_reason_3 = (column_a_4[A_COUNT +: 5] == column_bc_4[B_LIMIT +: 5]) ? `SEAL_COUNT :
                                (column_a_4[A_BYTES +: 17] == 17'd0) ? `SEAL_BYTES : `SEAL_TIMEOUT;
  wire [107:0] grant_job = {grant_reason_3, grant_tag_3, column_bc_4[C_SEQUENCE +: 16], column_bc_4[C_FLOW +: 20],
                            column_bc_4[B_CLASS +: 2], grant_dest_3, grant_link_3, grant_flush_3,
                            grant_members_3, column_bc_4[B_FIRST +: 12], grant_slot_3};
  wire         job_push = grant_hold;
  wire [107:0] job_data = grant_job;

  // -------------------------------------------------------------------
  // read-out

  slice_readout readout (
    .clk(clk), .rst(rst),
    .job_valid(job_push), .job_data(job_data), .job_count(job_count), .job_room(job_room),
    .pool_address(pool_read_address), .pool_data(pool_read_data),
    .chain_address(chain_read_address), .chain_data(chain_read_data),
    .pool_collision(pool_collision), .chain_collision(chain_collision),
    .free_row_valid(free_row_valid), .free_row(free_row),
    .free_slot_valid(free_slot_valid), .free_slot(free_slot),
    .release_valid(release_valid), .release_dest(release_dest), .release_count(release_count),
    .readout_valid(readout_valid), .readout_link(readout_link), .readout_first(readout_first),
    .readout_last(readout_last), .readout_words(readout_words), .readout_data(readout_data));

`ifndef SYNTHESIS
  // -------------------------------------------------------------------
  // read during write checks

  // Take the lookup words in stage 1 of an event. Take the record words in
  // stage 4 of an event that hits and finds no decision ahead, of a timeout
  // that seals and of a lock decision, and in the grant's hold cycle.
  wire record_used = grant_hold ||
                     (valid_4 && kind_4 == K_EVENT && hit_4 && !select_later_4) || timeout_done ||
                     (valid_4 && kind_4 == K_LOCK);

  read_collision_check #(.MEMORY("lookup")) lookup_check (
    .clk(clk), .rst(rst), .collision(|lookup_collision),
    .used(stage_valid[1] && stage_kind[1] == K_EVENT));
  read_collision_check #(.MEMORY("record A")) column_a_check (
    .clk(clk), .rst(rst), .collision(column_a_collision), .used(record_used));
  read_collision_check #(.MEMORY("record BC")) column_bc_check (
    .clk(clk), .rst(rst), .collision(column_bc_collision), .used(record_used));
  read_collision_check #(.MEMORY("record P")) column_p_check (
    .clk(clk), .rst(rst), .collision(column_p_collision), .used(record_used));

  // The list and queue links meet reads by design and are replaced by
  // forwarding. Flag a link where it is taken without a forwarded write: the
  // chained timeout's slot in stage 4, the unlink in stage 5 and the grant's
  // queue link at the pop.
  reg links_collision_5;
  reg grant_link_collision;
  always @(posedge clk) begin
    links_collision_5 <= links_collision;
    grant_link_collision <= grant_hold && links_collision &&
                            !(applied_queue_write[2] && applied_queue_address[2] == grant_slot_3) &&
                            !(applied_queue_write[4] && applied_queue_address[4] == grant_slot_3);
  end

  reg next_forwarded_5;
  always @* begin
    next_forwarded_5 = 1'b0;
    for (i = 2; i <= 4; i = i + 2)
      if (applied_next_write[i] && applied_next_address[i] == slot_5)
        next_forwarded_5 = 1'b1;
  end

  read_collision_check #(.MEMORY("timeout chain link")) chain_link_check (
    .clk(clk), .rst(rst), .collision(links_collision),
    .used(stage_valid[2] && stage_kind[2] == K_TIMEOUT && chain_2 && timeout_found_2 &&
          !chain_last_4 && !chain_apply_4));
  read_collision_check #(.MEMORY("unlink next link")) unlink_link_check (
    .clk(clk), .rst(rst), .collision(links_collision_5),
    .used(unlink_5 && list_tail[unlink_class_5] != slot_5 && !next_forwarded_5));
  read_collision_check #(.MEMORY("grant queue link")) grant_link_check (
    .clk(clk), .rst(rst), .collision(grant_link_collision),
    .used(grant_pop && grant_tail_4 != grant_slot_4 &&
          !(applied_queue_write[1] && applied_queue_address[1] == grant_slot_4)));

  // Count the void timeouts of each class since a timeout of it sealed or its
  // list head changed. A timeout's apply reaches the expired and overdue bits
  // of the entry four slots after its own, so three timeouts can enter behind
  // the last one that seals and all be void. A fourth void one in a row means
  // that a chain has lost its list head.
  localparam VOID_RUN_LIMIT = 3;
  reg [7:0] trace_void_longest;
  wire [7:0] void_run_now [0:3];

  genvar void_class;
  generate
    for (void_class = 0; void_class < 4; void_class = void_class + 1) begin : void_runs
      reg  [7:0] run;
      wire       head_moved = list_change && list_class == void_class && (list_head_change || !list_valid_after);
      wire       decided = valid_4 && kind_4 == K_TIMEOUT && tclass_4 == void_class;
      wire [7:0] run_void = (head_moved ? 8'd0 : run) + 8'd1;
      assign void_run_now[void_class] = run;

      always @(posedge clk or posedge rst) begin
        if (rst)
          run <= 8'd0;
        else if (decided && timeout_done)
          run <= 8'd0;
        else if (decided)
          run <= run_void;
        else if (head_moved)
          run <= 8'd0;
      end

      always @(posedge clk)
        if (reset_seen && decided && !timeout_done && run_void > VOID_RUN_LIMIT) begin
          $display("ERROR: %t aggregator_slice %0d: %0d void timeouts of class %0d in a row with its list head unchanged, more than %0d",
                   $time, SLICE, run_void, void_class, VOID_RUN_LIMIT);
          $stop;
        end
    end
  endgenerate

  // count the timeouts that a head opened by the last apply voids
  reg [15:0] trace_head_opened_voids;
  always @(posedge clk or posedge rst) begin
    if (rst)
      trace_head_opened_voids <= 16'd0;
    else if (stage_valid[2] && stage_kind[2] == K_TIMEOUT && !chain_2 && list_valid[stage_tclass[2]] &&
             head_opened[stage_tclass[2]])
      trace_head_opened_voids <= trace_head_opened_voids + 16'd1;
  end

  // keep the longest run for the scenarios that report it
  always @(posedge clk or posedge rst) begin
    if (rst)
      trace_void_longest <= 8'd0;
    else
      for (i = 0; i < 4; i = i + 1)
        if (void_run_now[i] > trace_void_longest)
          trace_void_longest <= void_run_now[i];
  end
`endif

endmodule
