// Ingress message FIFOs

module ingress_message_fifo (
  input  wire         clk,
  input  wire         rst,
  input  wire         write_valid,
  input  wire [1:0]   write_queue,
  input  wire [71:0]  write_data,
  output wire         write_drop,
  output wire [1:0]   event_valid,
  input  wire [1:0]   event_ready,
  output wire [143:0] event_data,
  output wire         release_valid,
  input  wire         release_ready,
  output wire [55:0]  release_data
);

  // queues 0 and 1 hold the events of each bank, queue 2 the releases
  localparam QUEUE_LOG2 = 6;
  localparam RELEASE    = 2;

  // one DP16KD of 512 x 36, two words per message
  (* ram_style = "block" *)
  reg [35:0] memory [0:511];
  reg [35:0] memory_data;

  reg  [QUEUE_LOG2:0] write_pointer [0:2];
  reg  [QUEUE_LOG2:0] fetch_pointer [0:2];
  reg  [2:0]          head_valid;
  reg  [71:0]         head [0:2];
  reg  [2:0]          in_flight;

  // The pending flags are registered, which keeps the pointer compare out of the fetch choice. A store sets its
  // flag at once. After a fetch the flag lags the pointers by a cycle, while in_flight masks the queue anyway.
  reg  [2:0] pending;
  genvar queue;

  assign event_valid   = head_valid[1:0];
  assign event_data    = {head[1], head[0]};
  assign release_valid = head_valid[RELEASE];
  assign release_data  = head[RELEASE][71:16];

  wire [2:0] taken = head_valid & {release_ready, event_ready};

  // store a message unless its queue is full
  wire [2:0] room;
  generate
    for (queue = 0; queue < 3; queue = queue + 1) begin : fill
      assign room[queue] = (write_pointer[queue] ^ fetch_pointer[queue]) != (1 << QUEUE_LOG2);
    end
  endgenerate

  // A message for an empty queue goes straight into its output register, which saves the three cycles of the
  // block RAM round trip. The framer holds the whole payload for at least eight cycles, so it is all there.
  wire [2:0] idle;
  generate
    for (queue = 0; queue < 3; queue = queue + 1) begin : empty_queue
      assign idle[queue] = write_pointer[queue] == fetch_pointer[queue] && !head_valid[queue] && !in_flight[queue];
    end
  endgenerate

  wire write_room   = room[write_queue];
  wire write_bypass = write_valid && idle[write_queue];
  wire write_store  = write_valid && write_room && !write_bypass;

  assign write_drop = write_valid && !write_room;

  // write the upper word now and the lower word in the next cycle
  // The lower word is taken from write_data a cycle late, because the framer holds its payload until the
  // next frame ends, at least eight cycles on. The pointer moves with the upper word, which is safe because a
  // fetch reads the lower word two cycles after it reads the upper word.
  reg       second_write;
  reg [7:0] second_address;

  wire [8:0]  write_address = second_write ? {second_address, 1'b1}
                                           : {write_queue, write_pointer[write_queue][QUEUE_LOG2-1:0], 1'b0};
  wire [35:0] write_word    = second_write ? write_data[35:0] : write_data[71:36];

  always @(posedge clk)
    if (write_store || second_write)
      memory[write_address] <= write_word;

  // fetch a message into its output register, one queue at a time
  reg        fetch_second;
  reg        fetch_land;
  reg [1:0]  fetch_queue;
  reg [5:0]  fetch_index;
  reg [35:0] fetch_upper;
  reg [1:0]  turn;

  wire [2:0] wants     = pending & ~head_valid & ~in_flight;
  wire       fetch_go  = wants != 3'b000 && !fetch_second;
  reg  [1:0] fetch_pick;

  always @* begin
    case (turn)
      2'd0:    fetch_pick = wants[0] ? 2'd0 : wants[1] ? 2'd1 : 2'd2;
      2'd1:    fetch_pick = wants[1] ? 2'd1 : wants[2] ? 2'd2 : 2'd0;
      default: fetch_pick = wants[2] ? 2'd2 : wants[0] ? 2'd0 : 2'd1;
    endcase
  end

  wire [8:0] read_address = fetch_second ? {fetch_queue, fetch_index, 1'b1}
                                         : {fetch_pick, fetch_pointer[fetch_pick][QUEUE_LOG2-1:0], 1'b0};

  always @(posedge clk)
    if (fetch_go || fetch_second)
      memory_data <= memory[read_address];

`ifndef SYNTHESIS
  // every fetched word is used
  read_collision_check #(.MEMORY("message memory")) memory_check (
    .clk(clk), .rst(rst), .collision((write_store || second_write) && write_address == read_address),
    .used(fetch_go || fetch_second));
`endif

  always @(posedge clk) begin
    if (fetch_second)
      fetch_upper <= memory_data;
    if (fetch_go) begin
      fetch_queue <= fetch_pick;
      fetch_index <= fetch_pointer[fetch_pick][QUEUE_LOG2-1:0];
    end
    if (!second_write)
      second_address <= {write_queue, write_pointer[write_queue][QUEUE_LOG2-1:0]};
  end

  // load the output registers
  wire [2:0] load;
  generate
    for (queue = 0; queue < 3; queue = queue + 1) begin : output_register
      assign load[queue] = (fetch_land && fetch_queue == queue) || (write_bypass && write_queue == queue);

      always @(posedge clk)
        if (write_bypass && write_queue == queue)
          head[queue] <= write_data;
        else if (load[queue])
          head[queue] <= {fetch_upper, memory_data};
    end
  endgenerate

  integer index;

  always @(posedge clk or posedge rst)
    if (rst) begin
      for (index = 0; index < 3; index = index + 1) begin
        write_pointer[index] <= 0;
        fetch_pointer[index] <= 0;
      end
      pending      <= 3'b000;
      head_valid   <= 3'b000;
      in_flight    <= 3'b000;
      second_write <= 1'b0;
      fetch_second <= 1'b0;
      fetch_land   <= 1'b0;
      turn         <= 2'd0;
    end else begin
      second_write <= write_store;
      if (write_store)
        write_pointer[write_queue] <= write_pointer[write_queue] + 1'b1;

      fetch_second <= fetch_go;
      fetch_land   <= fetch_second;
      if (fetch_go) begin
        fetch_pointer[fetch_pick] <= fetch_pointer[fetch_pick] + 1'b1;
        turn                      <= fetch_pick == 2'd2 ? 2'd0 : fetch_pick + 1'b1;
      end

      for (index = 0; index < 3; index = index + 1) begin
        pending[index] <= (write_store && write_queue == index[1:0]) ||
                          write_pointer[index] != fetch_pointer[index];

        if (fetch_go && fetch_pick == index[1:0])
          in_flight[index] <= 1'b1;
        else if (fetch_land && fetch_queue == index[1:0])
          in_flight[index] <= 1'b0;

        if (load[index])
          head_valid[index] <= 1'b1;
        else if (taken[index])
          head_valid[index] <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // Steering masks a taken head until its cleared valid arrives, so a take never meets an empty output
  // register. The check starts a cycle after the first reset, because the registers start with random values.
  reg reset_seen;
  reg checking;
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= reset_seen;

  always @(posedge clk)
    if (checking && ({release_ready, event_ready} & ~head_valid) != 3'b000) begin
      $display("ERROR: %t ingress_message_fifo: take of an empty head, queues %b", $time,
               {release_ready, event_ready} & ~head_valid);
      $stop;
    end
`endif

endmodule
