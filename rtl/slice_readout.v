// Slice member read-out

module slice_readout (
  input             clk,
  input             rst,

  input             job_valid,
  input  [107:0]    job_data,
  output reg [4:0]  job_count,
  output reg        job_room,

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

  reg  [107:0] jobs [0:15];
  reg  [3:0]   job_head;
  reg  [3:0]   job_tail;

  reg          active;
  reg  [107:0] job;
  reg  [1:0]   phase;
  reg  [4:0]   pair;
  reg  [11:0]  row;
  reg  [4:0]   last_pair;

  reg          stage_valid;
  reg          stage_header;
  reg          stage_upper;
  reg          stage_first;
  reg          stage_last;
  reg  [1:0]   stage_words;
  reg  [1:0]   stage_link;
  reg  [63:0]  stage_header_data;

  wire [5:0]  count = job[J_COUNT +: 6];
  wire [5:0]  start_count = jobs[job_head][J_COUNT +: 6];
  wire        in_pairs = active && (phase == 2'd2);
  wire        final_pair = in_pairs && (pair == last_pair);
  wire        row_end = in_pairs && (pair[0] || final_pair);
  wire        discard = job[J_DISCARD];

  // The job count after this cycle, and from it the room flag that the slice
  // reads in place of job_count <= 10, one register from its command select.
  wire [4:0]  job_count_next = job_count + {4'd0, job_valid} - {4'd0, !active && job_count != 5'd0};

  // header words
  wire [31:0] header_0 = {`EVA_SYNC, `EVA_TYPE_VECTOR, job[J_DEST +: 4], count, job[J_CLASS +: 2],
                          job[J_FLOW + 12 +: 8]};
  wire [31:0] header_1 = {job[J_FLOW +: 12], job[J_SEQUENCE +: 16], job[J_TAG + 28 +: 4]};
  wire [31:0] header_2 = {job[J_TAG +: 28], job[J_REASON +: 2], 2'b00};

  assign pool_address = row;
  assign chain_address = row;
  assign free_row_valid = row_end;
  assign free_row = row;

  // queue jobs
  always @(posedge clk) begin
    if (job_valid)
      jobs[job_tail] <= job_data;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      job_head <= 4'd0;
      job_tail <= 4'd0;
      job_count <= 5'd0;
      job_room <= 1'b1;
      active <= 1'b0;
      job <= 108'd0;
      phase <= 2'd0;
      pair <= 5'd0;
      row <= 12'd0;
      last_pair <= 5'd0;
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
      job_count <= job_count_next;
      job_room <= job_count_next <= 5'd10;

      // start the oldest job
      if (!active && job_count != 5'd0) begin
        job <= jobs[job_head];
        job_head <= job_head + 1'b1;
        active <= 1'b1;
        phase <= jobs[job_head][J_DISCARD] ? 2'd2 : 2'd0;
        pair <= 5'd0;
        row <= jobs[job_head][J_FIRST +: 12];
        last_pair <= start_count[5:1] - {4'd0, ~start_count[0]};
      end

      // step through headers and handle pairs
      if (active) begin
        if (phase != 2'd2)
          phase <= phase + 1'b1;
        else begin
          pair <= pair + 1'b1;
          if (pair[0])
            row <= chain_data;
        end
        if (final_pair) begin
          active <= 1'b0;
          free_slot_valid <= 1'b1;
          free_slot <= job[J_SLOT +: 11];
          release_valid <= 1'b1;
          release_dest <= job[J_DEST +: 4];
          release_count <= count;
        end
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
      stage_valid <= active && !discard;
      stage_header <= (phase != 2'd2);
      stage_upper <= pair[0];
      stage_first <= (phase == 2'd0);
      stage_last <= final_pair;
      stage_words <= (phase == 2'd1 || (final_pair && count[0])) ? 2'd1 : 2'd2;
      stage_link <= job[J_LINK +: 2];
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
