// Context pipeline

module context_pipeline #(
  parameter SLOTS_LOG2 = 5
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         sram_in_reset,
  input  wire         phy_restart,
  input  wire         phy_calibrated,
  output reg          fifo_reset,
  output reg          restart_acknowledge,
  output wire         restarting,
  output wire         initializing,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [71:0]  in_data,
  output reg          out_valid,
  output reg  [1:0]   out_slice,
  input  wire [3:0]   out_permit,
  output reg  [107:0] out_data,
  output wire         bank_ready,

  input  wire         host_valid,
  output wire         host_ready,
  input  wire [1:0]   host_command,
  input  wire [19:0]  host_flow,
  input  wire [31:0]  host_data,
  output reg          host_done,
  output reg  [35:0]  host_read_data,
  output reg  [3:0]   stat_increment,

  output wire         read_valid,
  input  wire         read_ready,
  output wire [18:0]  read_address,
  output wire         write_valid,
  input  wire         write_ready,
  output wire [55:0]  write_command,
  input  wire         response_valid,
  output wire         response_ready,
  input  wire [42:0]  response_data
);

  `include "eva_defs.vh"
  `include "eva_functions.vh"

  localparam SLOTS  = 1 << SLOTS_LOG2;
  localparam PTR_W  = SLOTS_LOG2 + 1;
  localparam INFO_W = 2 + 1 + SLOTS_LOG2 + `EV_W;

  localparam [1:0] KIND_EVENT = 2'd0;
  localparam [1:0] KIND_READ  = 2'd1;
  localparam [1:0] KIND_WRITE = 2'd2;
  localparam [1:0] KIND_INIT  = 2'd3;

  localparam [2:0] LINK_RESET         = 3'd0;
  localparam [2:0] LINK_WAIT          = 3'd1;
  localparam [2:0] LINK_REPLAY_WRITES = 3'd2;
  localparam [2:0] LINK_REPLAY_READS  = 3'd3;
  localparam [2:0] LINK_RUN           = 3'd4;

  // slot table
  reg  [18:0]        slot_address [0:SLOTS-1];
  reg  [SLOTS-1:0]   slot_live;
  reg  [SLOTS-1:0]   slot_newest;
  reg  [SLOTS-1:0]   slot_writer;
  reg  [INFO_W-1:0]  info_ram [0:SLOTS-1];
  reg  [36:0]        value_ram [0:SLOTS-1];

  reg  [PTR_W-1:0]   head;
  reg  [PTR_W-1:0]   finish;
  reg  [PTR_W-1:0]   resolve;
  reg  [PTR_W-1:0]   tail;
  reg  [PTR_W-1:0]   cursor;
  reg  [PTR_W-1:0]   cursor_ahead;
  reg  [PTR_W-1:0]   init_slot;
  reg  [PTR_W-1:0]   credit;
  reg  [INFO_W-1:0]  cursor_info;
  reg                cursor_loaded;
  reg                token_valid;
  reg  [42:0]        token;
  reg                token_pass;

  reg  [2:0]         link_state;
  reg  [3:0]         hold_count;
  reg                init_busy;
  reg                host_busy;

  reg                accept_valid;
  reg  [1:0]         accept_kind;
  reg  [71:0]        accept_data;
  reg                accept_skip;

  reg                lookup_valid;
  reg  [1:0]         lookup_kind;
  reg                lookup_needs_read;
  reg  [71:0]        lookup_data;
  reg  [SLOTS-1:0]   lookup_match;
  reg  [SLOTS_LOG2:0] slots_used;
  reg                alloc_room;

  reg  link_run;

  assign bank_ready   = link_run && !sram_in_reset && !init_busy;
  assign restarting   = !link_run;
  assign initializing = init_busy;

  // lookup stage
  // alloc_room is the run state and a free slot, registered a cycle ahead
  wire [18:0] lookup_address    = context_address(lookup_data[`EV_FLOW]);
  wire        alloc_ok   = lookup_valid && alloc_room;
  wire        alloc_go   = alloc_ok && (!lookup_needs_read || read_ready);
  wire        lookup_free = !lookup_valid || alloc_go;

  // accept stage
  wire [18:0] accept_address = context_address(accept_data[`EV_FLOW]);
  wire        accept_done = accept_valid && (accept_skip || lookup_free);
  wire        accept_move = accept_valid && !accept_skip && lookup_free;
  wire        accept_free = !accept_valid || accept_done;

  assign host_ready = bank_ready && !host_busy && accept_free;
  wire   host_take  = host_valid && host_ready;
  assign in_ready   = bank_ready && accept_free && !host_take;
  wire   event_take = in_valid && in_ready;

  wire [19:0] host_flow_used = host_command == KIND_INIT ? {`CAL_ADDRESS, 1'b0} : host_flow;
  wire        host_skip = host_command != KIND_INIT &&
                          (host_command == KIND_EVENT || context_address(host_flow) == `CAL_ADDRESS);
  wire        event_skip = context_address(in_data[`EV_FLOW]) == `CAL_ADDRESS;

  always @(posedge clk or posedge rst)
    if (rst) begin
      accept_valid <= 1'b0;
      accept_kind  <= KIND_EVENT;
      accept_data  <= 72'd0;
      accept_skip  <= 1'b0;
    end else if (host_take) begin
      accept_valid <= 1'b1;
      accept_kind  <= host_command;
      accept_data  <= {host_flow_used, 20'd0, host_data};
      accept_skip  <= host_skip;
    end else if (event_take) begin
      accept_valid <= 1'b1;
      accept_kind  <= KIND_EVENT;
      accept_data  <= in_data;
      accept_skip  <= event_skip;
    end else if (accept_done)
      accept_valid <= 1'b0;

  // compare the address with every slot, one stage ahead of the allocation
  // The slot being allocated in the same cycle is compared with the request ahead instead, because its address
  // register changes at this edge.
  wire             accept_same = accept_address == lookup_address;
  reg  [SLOTS-1:0] match_next;
  integer slot;
  always @*
    for (slot = 0; slot < SLOTS; slot = slot + 1)
      match_next[slot] = lookup_valid && tail[SLOTS_LOG2-1:0] == slot[SLOTS_LOG2-1:0] ? accept_same :
                         slot_address[slot] == accept_address;

  always @(posedge clk or posedge rst)
    if (rst) begin
      lookup_valid      <= 1'b0;
      lookup_kind       <= KIND_EVENT;
      lookup_needs_read <= 1'b0;
      lookup_data       <= 72'd0;
      lookup_match      <= {SLOTS{1'b0}};
    end else if (accept_move) begin
      lookup_valid      <= 1'b1;
      lookup_kind       <= accept_kind;
      lookup_needs_read <= accept_kind == KIND_EVENT || accept_kind == KIND_READ;
      lookup_data       <= accept_data;
      lookup_match      <= match_next;
    end else if (alloc_go)
      lookup_valid <= 1'b0;

  // find the newest live slot of the flow
  wire [SLOTS-1:0]      match = lookup_match & slot_live & slot_newest;
  reg  [SLOTS_LOG2-1:0] match_index;
  always @* begin
    match_index = {SLOTS_LOG2{1'b0}};
    for (slot = 0; slot < SLOTS; slot = slot + 1)
      if (match[slot])
        match_index = match_index | slot[SLOTS_LOG2-1:0];
  end

  wire             match_any  = |match;
  wire [INFO_W-1:0] alloc_info = {lookup_kind, match_any, match_index, lookup_data};

  // resolve stage
  wire [1:0]       resolve_kind     = cursor_info[INFO_W-1 -: 2];
  wire             resolve_has_pred = cursor_info[INFO_W-3];
  wire [SLOTS_LOG2-1:0] resolve_pred = cursor_info[`EV_W +: SLOTS_LOG2];
  wire [71:0]      resolve_event    = cursor_info[`EV_W-1:0];
  wire             resolve_needs_read = resolve_kind == KIND_EVENT || resolve_kind == KIND_READ;

  wire [SLOTS_LOG2-1:0] value_index = link_run ? resolve_pred : cursor[SLOTS_LOG2-1:0];
  wire [36:0]      value_read = value_ram[value_index];

  // update stage
  reg                  update_valid;
  reg [SLOTS_LOG2-1:0] update_slot;
  reg [1:0]            update_slice;
  reg [1:0]            update_kind;
  reg [71:0]           update_event;
  reg                  update_pass;
  reg                  update_regenerate;
  reg [3:0]            update_check;
  reg [31:0]           update_word;

  wire [31:0] update_host  = update_event[31:0];
  wire [35:0] update_context = {update_regenerate ? context_check(update_word) : update_check, update_word};
  wire        check_ok     = update_regenerate || context_check(update_word) == update_check;
  wire        class_ok     = update_word[`CTX_CLASS] != `CLASS_DISABLED;
  wire [31:0] next_event   = {update_word[31:16], update_word[`CTX_SEQUENCE] + 16'd1};
  wire [31:0] next_init    = {update_host[31:16], 16'd0};
  reg  [31:0] next_word;
  always @*
    case (update_kind)
      KIND_WRITE: next_word = update_host;
      KIND_INIT:  next_word = next_init;
      default:    next_word = next_event;
    endcase
  wire        next_pass    = next_word[`CTX_CLASS] != `CLASS_DISABLED;
  wire [35:0] next_value   = {context_check(next_word), next_word};

  wire update_writer = update_kind == KIND_EVENT ? update_pass : update_kind != KIND_READ;
  wire update_output = update_kind == KIND_EVENT && update_pass;
  wire update_ok     = update_valid && link_run && (!update_output || out_permit[update_slice]);
  wire update_go     = update_ok && (!update_writer || write_ready);
  wire update_free   = !update_valid || update_go;

  // forward the value that the update stage leaves
  // The check bits of a generated word are left to the update stage, which keeps the parity out of this loop.
  wire [37:0] update_leaves = update_writer ? {next_pass, 1'b1, 4'd0, next_word} :
                                              {update_pass, update_regenerate, update_check, update_word};
  wire        forward       = update_valid && update_slot == resolve_pred;
  wire [37:0] pred_value    = forward ? update_leaves : {value_read[36], 1'b0, value_read[35:0]};

  wire             token_read  = token[42];
  wire [5:0]       token_count = token[41:36];

  wire resolve_pending = resolve != tail;
  wire resolve_ok      = link_run && resolve_pending && cursor_loaded &&
                         (!resolve_needs_read || (token_valid && token_read)) && update_free;
  wire resolve_go      = resolve_ok;

  always @(posedge clk or posedge rst)
    if (rst) begin
      update_valid      <= 1'b0;
      update_slot       <= {SLOTS_LOG2{1'b0}};
      update_slice      <= 2'd0;
      update_kind       <= KIND_EVENT;
      update_event      <= 72'd0;
      update_pass       <= 1'b0;
      update_regenerate <= 1'b0;
      update_check      <= 4'd0;
      update_word       <= 32'd0;
    end else if (resolve_go) begin
      update_valid <= 1'b1;
      update_slot  <= resolve[SLOTS_LOG2-1:0];
      update_slice <= slice_of(resolve_event[`EV_FLOW], resolve_event[`EV_DEST]);
      update_kind  <= resolve_kind;
      update_event <= resolve_event;
      if (resolve_has_pred)
        {update_pass, update_regenerate, update_check, update_word} <= pred_value;
      else
        {update_pass, update_regenerate, update_check, update_word} <= {token_pass, 1'b0, token[35:0]};
    end else if (update_go)
      update_valid <= 1'b0;

  // release slots in order
  wire head_writer = slot_writer[head[SLOTS_LOG2-1:0]];
  wire head_go     = head != finish && (!head_writer || credit != 0);
  wire token_pop   = token_valid && (token_read ? resolve_go && resolve_needs_read : 1'b1);
  assign response_ready = link_state != LINK_RESET && (!token_valid || token_pop);

  // register the response head with its check result
  always @(posedge clk or posedge rst)
    if (rst) begin
      token_valid <= 1'b0;
      token       <= 43'd0;
      token_pass  <= 1'b0;
    end else if (link_state == LINK_RESET) begin
      token_valid <= 1'b0;
    end else if (response_ready) begin
      token_valid <= response_valid;
      token       <= response_data;
      token_pass  <= context_check(response_data[31:0]) == response_data[`CTX_CHECK] &&
                     response_data[`CTX_CLASS] != `CLASS_DISABLED;
    end

  // replay walk
  // A request held in the update stage has writer cleared, so the walk skips it and the stage writes it later.
  wire replay_writes = link_state == LINK_REPLAY_WRITES;
  wire replay_reads  = link_state == LINK_REPLAY_READS;
  wire cursor_writer = slot_writer[cursor[SLOTS_LOG2-1:0]];
  wire replay_write_valid = replay_writes && cursor_loaded && cursor != resolve && cursor_writer;
  wire replay_read_valid  = replay_reads && cursor != tail && resolve_needs_read;
  wire replay_step = (replay_writes && cursor_loaded && cursor != resolve && (!cursor_writer || write_ready)) ||
                     (replay_reads && cursor != tail && (!resolve_needs_read || read_ready));

  // command outputs
  assign read_valid    = (alloc_ok && lookup_needs_read) || replay_read_valid;
  assign read_address  = link_run ? lookup_address : context_address(resolve_event[`EV_FLOW]);
  assign write_valid   = (update_ok && update_writer) || replay_write_valid;
  assign write_command = link_run ? {update_kind == KIND_INIT, context_address(update_event[`EV_FLOW]), next_value} :
                                    {resolve_kind == KIND_INIT, context_address(resolve_event[`EV_FLOW]),
                                     value_read[35:0]};

  // link state
  // The acknowledge copies fifo_reset, so that no reset net is also sampled as data.
  wire phy_lost = phy_restart || sram_in_reset;
  reg  [2:0] link_next;
  always @* begin
    link_next = link_state;
    case (link_state)
      LINK_RESET:
        if (hold_count == 4'd15 && !phy_lost)
          link_next = LINK_WAIT;
      LINK_WAIT:
        if (phy_lost)
          link_next = LINK_RESET;
        else if (phy_calibrated && credit == 0)
          link_next = LINK_REPLAY_WRITES;
      LINK_REPLAY_WRITES:
        if (phy_lost)
          link_next = LINK_RESET;
        else if (cursor_loaded && cursor == resolve)
          link_next = LINK_REPLAY_READS;
      LINK_REPLAY_READS:
        if (phy_lost)
          link_next = LINK_RESET;
        else if (cursor == tail)
          link_next = LINK_RUN;
      default:
        if (phy_lost)
          link_next = LINK_RESET;
    endcase
  end

  // cursor walk, with a load cycle after every jump
  wire cursor_step = link_run ? resolve_go : replay_step;
  wire cursor_jump = link_state == LINK_RESET || link_state == LINK_WAIT ||
                     (replay_reads && link_next == LINK_RUN);
  reg  [PTR_W-1:0] cursor_next;
  reg  [PTR_W-1:0] cursor_ahead_next;
  always @*
    if (link_state == LINK_WAIT)
      {cursor_next, cursor_ahead_next} = {head, head + 1'b1};
    else if (cursor_jump)
      {cursor_next, cursor_ahead_next} = {resolve, resolve + 1'b1};
    else
      {cursor_next, cursor_ahead_next} = cursor_step ? {cursor_ahead, cursor_ahead + 1'b1} : {cursor, cursor_ahead};

  // cursor_ahead is cursor + 1, registered with it to keep the adder out of the fetch
  wire [PTR_W-1:0] fetch = cursor_loaded ? cursor_ahead : cursor;
  wire [INFO_W-1:0] fetch_info = alloc_go && tail == fetch ? alloc_info : info_ram[fetch[SLOTS_LOG2-1:0]];
  wire [INFO_W-1:0] hold_info = alloc_go && tail == cursor ? alloc_info : cursor_info;

  always @(posedge clk or posedge rst)
    if (rst) begin
      link_state          <= LINK_RESET;
      link_run            <= 1'b0;
      hold_count          <= 4'd0;
      fifo_reset          <= 1'b1;
      restart_acknowledge <= 1'b1;
    end else begin
      link_state          <= link_next;
      link_run            <= link_next == LINK_RUN;
      fifo_reset          <= link_next == LINK_RESET;
      restart_acknowledge <= link_next == LINK_RESET;
      if (link_next != LINK_RESET)
        hold_count <= 4'd0;
      else if (hold_count != 4'd15)
        hold_count <= hold_count + 4'd1;
    end

  // slot bookkeeping
  // The table holds SLOTS requests at most, so the top bit of the count is the full flag. The next full flag is
  // taken from the full and one-short states of the count, which keeps the adder out of the release decision.
  wire [SLOTS_LOG2:0] slots_used_next = slots_used + {{SLOTS_LOG2{1'b0}}, alloc_go} -
                                        {{SLOTS_LOG2{1'b0}}, head_go};
  wire slots_full      = slots_used[SLOTS_LOG2];
  wire slots_one_short = !slots_used[SLOTS_LOG2] && &slots_used[SLOTS_LOG2-1:0];
  wire full_next       = !head_go && (slots_full || (slots_one_short && alloc_go));
  integer clear;
  always @(posedge clk or posedge rst)
    if (rst) begin
      slot_live   <= {SLOTS{1'b0}};
      slot_newest <= {SLOTS{1'b0}};
      slot_writer <= {SLOTS{1'b0}};
      head        <= {PTR_W{1'b0}};
      finish      <= {PTR_W{1'b0}};
      resolve     <= {PTR_W{1'b0}};
      tail        <= {PTR_W{1'b0}};
      cursor      <= {PTR_W{1'b0}};
      cursor_ahead <= {{PTR_W-1{1'b0}}, 1'b1};
      cursor_loaded <= 1'b0;
      credit      <= {PTR_W{1'b0}};
      init_slot   <= {PTR_W{1'b0}};
      slots_used  <= {SLOTS_LOG2+1{1'b0}};
      alloc_room  <= 1'b0;
    end else begin
      slots_used  <= slots_used_next;

      alloc_room  <= link_next == LINK_RUN && !full_next;
      if (alloc_go) begin
        for (clear = 0; clear < SLOTS; clear = clear + 1)
          if (match[clear])
            slot_newest[clear] <= 1'b0;
        slot_live[tail[SLOTS_LOG2-1:0]]   <= 1'b1;
        slot_newest[tail[SLOTS_LOG2-1:0]] <= 1'b1;
        slot_writer[tail[SLOTS_LOG2-1:0]] <= 1'b0;
        if (lookup_kind == KIND_INIT)
          init_slot <= tail;
        tail <= tail + 1'b1;
      end
      if (head_go) begin
        slot_live[head[SLOTS_LOG2-1:0]]   <= 1'b0;
        slot_newest[head[SLOTS_LOG2-1:0]] <= 1'b0;
        head <= head + 1'b1;
      end
      if (resolve_go)
        resolve <= resolve + 1'b1;
      if (update_go) begin
        slot_writer[update_slot] <= update_writer;
        finish <= finish + 1'b1;
      end
      credit <= credit + (token_pop ? token_count[PTR_W-1:0] : {PTR_W{1'b0}})
                       - {{PTR_W-1{1'b0}}, head_go && head_writer};
      cursor <= cursor_next;
      cursor_ahead <= cursor_ahead_next;
      cursor_loaded <= !cursor_jump;
    end

  always @(posedge clk) begin
    if (alloc_go) begin
      slot_address[tail[SLOTS_LOG2-1:0]] <= lookup_address;
      info_ram[tail[SLOTS_LOG2-1:0]] <= alloc_info;
    end
    if (update_go)
      value_ram[update_slot] <= update_writer ? {next_pass, next_value} : {update_pass, update_context};
    cursor_info <= !cursor_loaded || cursor_step ? fetch_info : hold_info;
  end

  // outputs and host completion
  wire init_done = head_go && init_busy && head == init_slot;
  wire skip_host_done = accept_done && accept_skip && accept_kind != KIND_EVENT;
  wire update_host_done = update_go && (update_kind == KIND_READ || update_kind == KIND_WRITE);

  always @(posedge clk or posedge rst)
    if (rst) begin
      out_valid      <= 1'b0;
      out_slice      <= 2'd0;
      out_data       <= 108'd0;
      host_done      <= 1'b0;
      host_read_data <= 36'd0;
      host_busy      <= 1'b0;
      init_busy      <= 1'b0;
      stat_increment <= 4'd0;
    end else begin
      // one cycle of out_valid is one event, sent only on a grant of its slice
      out_valid <= update_go && update_output;
      if (update_go && update_output) begin
        out_slice <= update_slice;
        out_data  <= {update_event, update_context};
      end

      host_done <= skip_host_done || update_host_done || init_done;
      if (skip_host_done)
        host_read_data <= 36'd0;
      else if (update_go && update_kind == KIND_READ)
        host_read_data <= update_context;
      if (host_take)
        host_busy <= 1'b1;
      else if (skip_host_done || update_host_done || init_done)
        host_busy <= 1'b0;
      if (host_take && host_command == KIND_INIT)
        init_busy <= 1'b1;
      else if (init_done)
        init_busy <= 1'b0;

      stat_increment[0] <= accept_done && accept_skip && accept_kind == KIND_EVENT;
      stat_increment[1] <= update_go && update_kind == KIND_EVENT && check_ok && !class_ok;
      stat_increment[2] <= update_go && update_kind == KIND_EVENT && !check_ok;
      stat_increment[3] <= replay_write_valid && write_ready;
    end

endmodule
