// Slice member read-out

module slice_readout (
  input             clk,
  input             rst,

  input             job_valid,
  input  [107:0]    job_data,
  output reg [4:0]  job_count,

  output [11:0]     pool_address,
  input  [127:0]    pool_data,
  output [11:0]     chain_address,
  input  [11:0]     chain_data,
  input  [3:0]      pool_collision,
  input             chain_collision,

  output            free_row_valid,
  output [11:0]     free_row,
  output reg        free_slot_valid,
  output reg [10:0] free_slot,
  output reg        release_valid,
  output reg [3:0]  release_dest,
  output reg [5:0]  release_count,

  output reg        readout_valid,
  output reg [1:0]  readout_link,
  output reg        readout_first,
  output reg        readout_last,
  output reg [1:0]  readout_words,
  output reg [63:0] readout_data
);

  // job fields
  localparam J_SLOT = 0, J_FIRST = 11, J_COUNT = 23, J_DISCARD = 29, J_LINK = 30, J_DEST = 32,
             J_CLASS = 36, J_FLOW = 38, J_SEQUENCE = 58, J_TAG = 74, J_REASON = 106;

  // context fields
  localparam C_SLOT = 0, C_COUNT = 11, C_DEST = 17, C_DISCARD = 21, C_LINK = 22;

  reg  [107:0] jobs [0:15];
  reg  [3:0]   job_head;
  reg  [3:0]   job_tail;

  // Four jobs are read out at once, one per context, taking turns of a row
  // (two cycles) each. A context's first turn also reads its header, and a
  // context that has not started goes first, so first beats keep job order.
  // The next job is loaded only after that first step, so one header register
  // serves every context.
  reg  [3:0]   active;
  reg  [3:0]   fresh;
  reg  [1:0]   current;
  reg          ended;

  /* verilator lint_off UNUSEDSIGNAL */
  reg  [107:0] header_job;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0]  context_job [0:3];
  wire [1:0]   context_phase [0:3];
  wire [4:0]   context_pair [0:3];
  wire [11:0]  context_row [0:3];
  wire [4:0]   context_last [0:3];

  wire [23:0]  job = context_job[current];
  wire [1:0]   phase = context_phase[current];
  wire [4:0]   pair = context_pair[current];
  wire [11:0]  row = context_row[current];

  reg          stage_valid;
  reg          stage_header;
  reg          stage_upper;
  reg          stage_first;
  reg          stage_last;
  reg  [1:0]   stage_words;
  reg  [1:0]   stage_link;
  reg  [63:0]  stage_header_data;

  // Hold a cycle after each job's last read, because the per-destination
  // count update takes one release in two cycles.
  wire        stepping = active[current] && !ended;
  wire [5:0]  count = job[C_COUNT +: 6];
  wire [5:0]  start_count = jobs[job_head][J_COUNT +: 6];
  wire        in_pairs = stepping && (phase == 2'd2);
  wire        final_pair = in_pairs && (pair == context_last[current]);
  wire        row_end = in_pairs && (pair[0] || final_pair);
  wire        discard = job[C_DISCARD];
  wire        turn_end = !active[current] || row_end;

  // load the oldest job into a free context while none waits for its first turn
  wire [3:0]  idle = ~active;
  wire        load = (job_count != 5'd0) && (idle != 4'd0) && (fresh == 4'd0);
  wire [1:0]  load_index = idle[0] ? 2'd0 : idle[1] ? 2'd1 : idle[2] ? 2'd2 : 2'd3;
  wire [3:0]  load_mask = {3'd0, load} << load_index;
  wire [3:0]  done_mask = {3'd0, final_pair} << current;
  wire [3:0]  active_next = (active & ~done_mask) | load_mask;
  wire [3:0]  fresh_next = (fresh & ~({3'd0, stepping} << current)) | load_mask;

  // next turn: a context that has not started, else the next one round the ring
  reg  [1:0]  next_current;
  integer     step;
  always @* begin
    next_current = current;
    for (step = 3; step >= 1; step = step - 1)
      if (active_next[current + step[1:0]])
        next_current = current + step[1:0];
    for (step = 0; step < 4; step = step + 1)
      if (fresh_next[step])
        next_current = step[1:0];
  end

  // header words
  wire [31:0] header_0 = {`EVA_SYNC, `EVA_TYPE_VECTOR, header_job[J_DEST +: 4], header_job[J_COUNT +: 6],
                          header_job[J_CLASS +: 2], header_job[J_FLOW + 12 +: 8]};
  wire [31:0] header_1 = {header_job[J_FLOW +: 12], header_job[J_SEQUENCE +: 16], header_job[J_TAG + 28 +: 4]};
  wire [31:0] header_2 = {header_job[J_TAG +: 28], header_job[J_REASON +: 2], 2'b00};

  assign pool_address = row;
  assign chain_address = row;
  assign free_row_valid = row_end;
  assign free_row = row;

  // queue jobs
  always @(posedge clk) begin
    if (job_valid)
      jobs[job_tail] <= job_data;
    if (load)
      header_job <= jobs[job_head];
  end

  // step each context through headers and handle pairs
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : contexts
      reg [23:0]  context_job_r;
      reg [1:0]   context_phase_r;
      reg [4:0]   context_pair_r;
      reg [11:0]  context_row_r;
      reg [4:0]   context_last_r;

      always @(posedge clk or posedge rst) begin
        if (rst) begin
          context_job_r <= 24'd0;
          context_phase_r <= 2'd0;
          context_pair_r <= 5'd0;
          context_row_r <= 12'd0;
          context_last_r <= 5'd0;
        end else if (load && load_index == c) begin
          context_job_r <= {jobs[job_head][J_LINK +: 2], jobs[job_head][J_DISCARD], jobs[job_head][J_DEST +: 4],
                            start_count, jobs[job_head][J_SLOT +: 11]};
          context_phase_r <= jobs[job_head][J_DISCARD] ? 2'd2 : 2'd0;
          context_pair_r <= 5'd0;
          context_row_r <= jobs[job_head][J_FIRST +: 12];
          context_last_r <= start_count[5:1] - {4'd0, ~start_count[0]};
        end else if (stepping && current == c) begin
          if (context_phase_r != 2'd2)
            context_phase_r <= context_phase_r + 1'b1;
          else begin
            context_pair_r <= context_pair_r + 1'b1;
            if (context_pair_r[0])
              context_row_r <= chain_data;
          end
        end
      end

      assign context_job[c] = context_job_r;
      assign context_phase[c] = context_phase_r;
      assign context_pair[c] = context_pair_r;
      assign context_row[c] = context_row_r;
      assign context_last[c] = context_last_r;
    end
  endgenerate

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      job_head <= 4'd0;
      job_tail <= 4'd0;
      job_count <= 5'd0;
      active <= 4'd0;
      fresh <= 4'd0;
      current <= 2'd0;
      ended <= 1'b0;
      free_slot_valid <= 1'b0;
      free_slot <= 11'd0;
      release_valid <= 1'b0;
      release_dest <= 4'd0;
      release_count <= 6'd0;
    end else begin
      free_slot_valid <= 1'b0;
      release_valid <= 1'b0;
      if (job_valid)
        job_tail <= job_tail + 1'b1;
      if (load)
        job_head <= job_head + 1'b1;
      job_count <= job_count + {4'd0, job_valid} - {4'd0, load};
      active <= active_next;
      fresh <= fresh_next;
      ended <= final_pair;
      if (turn_end)
        current <= next_current;

      // free the slot at the last read
      if (final_pair) begin
        free_slot_valid <= 1'b1;
        free_slot <= job[C_SLOT +: 11];
        release_valid <= 1'b1;
        release_dest <= job[C_DEST +: 4];
        release_count <= count;
      end
    end
  end

  // align beats with the pool read
  reg         beat_valid;
  reg         beat_header;
  reg         beat_upper;
  reg         beat_first;
  reg         beat_last;
  reg  [1:0]  beat_words;
  reg  [1:0]  beat_link;
  reg  [63:0] beat_header_data;
  reg  [127:0] pool_held;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
      beat_upper <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_words <= 2'd0;
      beat_link <= 2'd0;
      beat_header_data <= 64'd0;
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_upper <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_words <= 2'd0;
      stage_link <= 2'd0;
      stage_header_data <= 64'd0;
      readout_valid <= 1'b0;
      readout_link <= 2'd0;
      readout_first <= 1'b0;
      readout_last <= 1'b0;
      readout_words <= 2'd0;
      readout_data <= 64'd0;
    end else begin
      stage_valid <= stepping && !discard;
      stage_header <= (phase != 2'd2);
      stage_upper <= pair[0];
      stage_first <= (phase == 2'd0);
      stage_last <= final_pair;
      stage_words <= (phase == 2'd1 || (final_pair && count[0])) ? 2'd1 : 2'd2;
      stage_link <= job[C_LINK +: 2];
      stage_header_data <= (phase == 2'd0) ? {header_0, header_1} : {header_2, 32'd0};

      beat_valid <= stage_valid;
      beat_header <= stage_header;
      beat_upper <= stage_upper;
      beat_first <= stage_first;
      beat_last <= stage_last;
      beat_words <= stage_words;
      beat_link <= stage_link;
      beat_header_data <= stage_header_data;

      readout_valid <= beat_valid;
      readout_link <= beat_link;
      readout_first <= beat_first;
      readout_last <= beat_last;
      readout_words <= beat_words;
      if (beat_header)
        readout_data <= beat_header_data;
      else if (beat_upper)
        readout_data <= {pool_held[95:64], beat_words == 2'd1 ? 32'd0 : pool_held[127:96]};
      else
        readout_data <= {pool_held[31:0], beat_words == 2'd1 ? 32'd0 : pool_held[63:32]};
    end
  end

  // Register the pool lanes before the beat multiplexer, because the block RAM
  // output alone takes most of a cycle. Beats leave a cycle later.
  always @(posedge clk)
    pool_held <= pool_data;

`ifndef SYNTHESIS
  // Take the pool lanes of a handle beat and the chain at the second read of
  // a row that is not the last one.
  wire [3:0] lanes_used = {4{stage_valid && !stage_header}} &
                          (stage_upper ? {stage_words == 2'd2, 1'b1, 2'b00} : {2'b00, stage_words == 2'd2, 1'b1});

  read_collision_check #(.MEMORY("member pool")) pool_check (
    .clk(clk), .rst(rst), .collision(|(pool_collision & lanes_used)), .used(1'b1));
  read_collision_check #(.MEMORY("row chain")) chain_check (
    .clk(clk), .rst(rst), .collision(chain_collision), .used(in_pairs && pair[0] && !final_pair));
`endif


endmodule
