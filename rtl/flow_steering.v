// Flow steering

module flow_steering (
  input  wire          clk,
  input  wire          rst,
  input  wire [15:0]   event_valid,
  output reg  [15:0]   event_ready,
  input  wire [1151:0] event_data,
  input  wire [7:0]    release_valid,
  output reg  [7:0]    release_ready,
  input  wire [447:0]  release_data,
  input  wire [1:0]    bank_ready,
  output wire [1:0]    out_valid,
  input  wire [1:0]    out_ready,
  output wire [143:0]  out_data,
  output wire          release_out_valid,
  input  wire          release_out_ready,
  output wire [55:0]   release_out_data,
  output reg  [1:0]    stat_increment
);

  // first requester above the mask, else the first requester
  // The upper byte is the mask for the next pick, which covers every link above the chosen one.
  function [15:0] round_robin;
    input [7:0] request;
    input [7:0] above;
    reg   [7:0] masked;
    reg   [7:0] masked_below;
    reg   [7:0] request_below;
    integer     link;
    begin
      masked           = request & above;
      masked_below[0]  = 1'b0;
      request_below[0] = 1'b0;
      for (link = 1; link < 8; link = link + 1) begin
        masked_below[link]  = masked_below[link - 1] | masked[link - 1];
        request_below[link] = request_below[link - 1] | request[link - 1];
      end
      if (masked != 8'd0)
        round_robin = {masked_below, masked & ~masked_below};
      else
        round_robin = {request_below, request & ~request_below};
    end
  endfunction

  // capture the inputs from the context controllers and the arbiter
  reg [1:0] bank_ready_seen;
  reg [1:0] out_ready_seen;
  reg       release_out_ready_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      bank_ready_seen        <= 2'b00;
      out_ready_seen         <= 2'b00;
      release_out_ready_seen <= 1'b0;
    end else begin
      bank_ready_seen        <= bank_ready;
      out_ready_seen         <= out_ready;
      release_out_ready_seen <= release_out_ready;
    end

  // capture the ingress links' heads
  reg [15:0]   event_seen;
  reg [1151:0] event_data_seen;
  reg [7:0]    release_seen;
  reg [447:0]  release_data_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      event_seen   <= 16'd0;
      release_seen <= 8'd0;
    end else begin
      event_seen   <= event_valid;
      release_seen <= release_valid;
    end

  always @(posedge clk) begin
    event_data_seen   <= event_data;
    release_data_seen <= release_data;
  end

  // A taken head stays valid here for three more cycles: the registered ready, the link's capture of it and
  // its cleared head register. Each head is masked for those cycles, so it is never taken twice.
  // Queues 0 to 15 are the links' event heads and queues 16 to 23 their release heads.
  wire [15:0] event_taken;
  wire [7:0]  release_taken;
  wire [23:0] head_seen = {release_seen, event_seen};
  wire [23:0] head_taken = {release_taken, event_taken};
  wire [23:0] head_request;
  reg  [2:0]  head_busy [0:23];

  genvar queue;
  generate
    for (queue = 0; queue < 24; queue = queue + 1) begin : head_mask
      assign head_request[queue] = head_seen[queue] && head_busy[queue] == 3'd0;

      always @(posedge clk or posedge rst)
        if (rst)
          head_busy[queue] <= 3'd0;
        else
          head_busy[queue] <= {head_busy[queue][1:0], head_taken[queue]};
    end
  endgenerate

  wire [15:0] event_request   = head_request[15:0];
  wire [7:0]  release_request = head_request[23:16];

  // answer each taken head from a flip-flop
  always @(posedge clk or posedge rst)
    if (rst) begin
      event_ready   <= 16'd0;
      release_ready <= 8'd0;
    end else begin
      event_ready   <= event_taken;
      release_ready <= release_taken;
    end

  // one event per bank and cycle
  // The pick for the next cycle is registered, so the data selection only sees a registered
  // one-hot grant. A granted input that is no longer valid simply transfers nothing.
  // Each output is a push that the receiver takes whenever valid is high, sent only when ready was high two
  // cycles before. The output register is the whole output stage, and it takes a new message in the cycle in
  // which it sends the old one, so room depends on registers alone.
  wire [1:0] bank_drop;

  genvar bank, link;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : bank_path
      wire [7:0]  request;
      wire [71:0] candidate [0:7];

      for (link = 0; link < 8; link = link + 1) begin : gather
        assign request[link]   = event_request[2 * link + bank];
        assign candidate[link] = event_data_seen[72 * (2 * link + bank) +: 72];
      end

      reg  [7:0]  grant;
      reg  [7:0]  above;
      reg  [71:0] head;
      reg         full;
      reg         sending;

      wire        room   = !full || sending;
      wire        accept = grant != 8'd0 && (room || !bank_ready_seen[bank]);
      wire        take   = accept && (grant & request) != 8'd0;
      wire        push   = take && bank_ready_seen[bank];
      wire        stays  = push || (full && !sending);
      wire [15:0] pick   = round_robin(request, above);

      // select the granted input
      reg  [71:0] selected;
      integer     input_index;
      always @(*) begin
        selected = 72'd0;
        for (input_index = 0; input_index < 8; input_index = input_index + 1)
          selected = selected | (candidate[input_index] & {72{grant[input_index]}});
      end

      assign bank_drop[bank] = take && !bank_ready_seen[bank];

      for (link = 0; link < 8; link = link + 1) begin : answer
        assign event_taken[2 * link + bank] = accept && grant[link] && request[link];
      end

      assign out_valid[bank]           = sending;
      assign out_data[72 * bank +: 72] = head;

      always @(posedge clk)
        if (push)
          head <= selected;

      always @(posedge clk or posedge rst)
        if (rst) begin
          grant   <= 8'd0;
          above   <= 8'd0;
          full    <= 1'b0;
          sending <= 1'b0;
        end else begin
          // pick the input for the next cycle
          grant <= pick[7:0];
          if (pick[7:0] != 8'd0)
            above <= pick[15:8];

          full    <= stays;
          sending <= stays && out_ready_seen[bank];
        end
    end
  endgenerate

  // one release per cycle on its own path
  wire [55:0] release_candidate [0:7];
  generate
    for (link = 0; link < 8; link = link + 1) begin : release_gather
      assign release_candidate[link] = release_data_seen[56 * link +: 56];
    end
  endgenerate

  reg  [7:0]  release_grant;
  reg  [7:0]  release_above;
  reg  [55:0] release_head;
  reg         release_full;
  reg         release_sending;

  wire        release_accept = release_grant != 8'd0 && (!release_full || release_sending);
  wire        release_push   = release_accept && (release_grant & release_request) != 8'd0;
  wire        release_stays  = release_push || (release_full && !release_sending);
  wire [15:0] release_pick   = round_robin(release_request, release_above);

  // select the granted release
  reg  [55:0] release_selected;
  integer     release_index;
  always @(*) begin
    release_selected = 56'd0;
    for (release_index = 0; release_index < 8; release_index = release_index + 1)
      release_selected = release_selected | (release_candidate[release_index] & {56{release_grant[release_index]}});
  end

  assign release_taken     = release_accept ? release_grant & release_request : 8'd0;
  assign release_out_valid = release_sending;
  assign release_out_data  = release_head;

  always @(posedge clk)
    if (release_push)
      release_head <= release_selected;

  always @(posedge clk or posedge rst)
    if (rst) begin
      release_grant   <= 8'd0;
      release_above   <= 8'd0;
      release_full    <= 1'b0;
      release_sending <= 1'b0;
    end else begin
      // pick the release for the next cycle
      release_grant <= release_pick[7:0];
      if (release_pick[7:0] != 8'd0)
        release_above <= release_pick[15:8];

      release_full    <= release_stays;
      release_sending <= release_stays && release_out_ready_seen;
    end

  // count events dropped for a bank that is not ready
  always @(posedge clk or posedge rst)
    if (rst)
      stat_increment <= 2'd0;
    else
      stat_increment <= bank_drop;

endmodule
