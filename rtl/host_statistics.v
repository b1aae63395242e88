// Host statistics counters

module host_statistics #(
  parameter COUNTERS   = 126,
  parameter COUNT_BITS = 8
) (
  input  wire                clk,
  input  wire                rst,
  input  wire [COUNTERS-1:0] increment,
  input  wire                read_valid,
  input  wire [6:0]          read_index,
  output reg  [31:0]         read_value
);

  localparam GROUPS    = (COUNTERS + 15) / 16;
  localparam LOW_BITS  = COUNT_BITS - 4;
  localparam [6:0] LAST = COUNTERS - 1;

  // low count steps
  // A low count is a (COUNT_BITS-4)-bit and a 4-bit shift register with the feedback x^n + x^(n-1) + 1 and the
  // all-zero state inserted after 10..0, so each steps through all 2^n states. The upper one steps when the lower
  // one returns to zero. This takes three LUTs per counter at 7 bits and four at 8, where an adder takes eight,
  // and tables turn the states back into binary after the counter is selected. These taps give the full sequence
  // for 2, 3 and 4 bits only, so COUNT_BITS must be 6, 7 or 8.
  function [LOW_BITS-1:0] next_low(input [LOW_BITS-1:0] state);
    next_low = {state[LOW_BITS-2:0],
                state[LOW_BITS-1] ^ state[LOW_BITS-2] ^ (state[LOW_BITS-2:0] == {LOW_BITS-1{1'b0}})};
  endfunction

  function [3:0] next_high(input [3:0] state);
    next_high = {state[2:0], state[3] ^ state[2] ^ (state[2:0] == 3'b000)};
  endfunction

  // position of a state in the sequence that starts at zero
  function [LOW_BITS-1:0] low_position(input integer state);
    integer step;
    integer walk;
    begin
      walk         = 0;
      low_position = {LOW_BITS{1'b0}};
      for (step = 0; step < (1 << LOW_BITS); step = step + 1) begin
        if (walk == state)
          low_position = step[LOW_BITS-1:0];
        walk = {{32-LOW_BITS{1'b0}}, next_low(walk[LOW_BITS-1:0])};
      end
    end
  endfunction

  function [3:0] high_position(input integer state);
    integer step;
    integer walk;
    begin
      walk          = 0;
      high_position = 4'd0;
      for (step = 0; step < 16; step = step + 1) begin
        if (walk == state)
          high_position = step[3:0];
        walk = {28'd0, next_high(walk[3:0])};
      end
    end
  endfunction

  // register the increments
  reg [COUNTERS-1:0] increment_in;

  always @(posedge clk or posedge rst)
    if (rst)
      increment_in <= {COUNTERS{1'b0}};
    else
      increment_in <= increment;

  // low counts
  // A low count runs free and is never cleared. The stored word keeps the position it last saw in its low
  // bits, so an update adds the distance travelled since, which is exact while fewer than 2^COUNT_BITS
  // increments fall between two updates of one counter.
  wire [COUNT_BITS-1:0] low_state [0:16*GROUPS-1];

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : counter
      reg [LOW_BITS-1:0] low;
      reg [3:0]          high;

      always @(posedge clk or posedge rst)
        if (rst) begin
          low  <= {LOW_BITS{1'b0}};
          high <= 4'd0;
        end else if (increment_in[index]) begin
          low <= next_low(low);
          if (low == {1'b1, {LOW_BITS-1{1'b0}}})
            high <= next_high(high);
        end

      assign low_state[index] = {high, low};
    end

    for (index = COUNTERS; index < 16*GROUPS; index = index + 1) begin : padding
      assign low_state[index] = {COUNT_BITS{1'b0}};
    end
  endgenerate

  // position tables
  wire [LOW_BITS-1:0] low_table  [0:(1 << LOW_BITS)-1];
  wire [3:0]          high_table [0:15];

  generate
    for (index = 0; index < (1 << LOW_BITS); index = index + 1) begin : low_entry
      assign low_table[index] = low_position(index);
    end
    for (index = 0; index < 16; index = index + 1) begin : high_entry
      assign high_table[index] = high_position(index);
    end
  endgenerate

  // slot selection, a host read takes the slot of the sweep
  // A slot tag holds valid, host, clear and the counter index, and moves one stage per cycle.
  localparam TAG_VALID = 9;
  localparam TAG_HOST  = 8;
  localparam TAG_CLEAR = 7;
  localparam [9:0] IDLE_TAG = {1'b0, 1'b0, 1'b1, 7'd0};

  reg [6:0]        sweep_index;
  reg              clearing;
  wire [6:0]       next_index = read_valid ? read_index : sweep_index;
  reg [9:0]        select_tag;
  reg [9:0]        fetch_tag;
  reg [9:0]        sample_tag;
  reg [9:0]        merge_tag;
  reg [9:0]        update_tag;
  reg [15:0]       select_member;
  reg [GROUPS-1:0] select_group;
  reg [GROUPS-1:0] fetch_group;

  always @(posedge clk or posedge rst)
    if (rst) begin
      sweep_index   <= 7'd0;
      select_tag    <= IDLE_TAG;
      fetch_tag     <= IDLE_TAG;
      sample_tag    <= IDLE_TAG;
      merge_tag     <= IDLE_TAG;
      update_tag    <= IDLE_TAG;
      select_member <= 16'd0;
      select_group  <= {GROUPS{1'b0}};
      fetch_group   <= {GROUPS{1'b0}};
    end else begin
      select_tag    <= {1'b1, read_valid, clearing, next_index};
      select_member <= 16'd1 << next_index[3:0];
      select_group  <= {{GROUPS-1{1'b0}}, 1'b1} << next_index[6:4];
      if (!read_valid)
        sweep_index <= sweep_index == LAST ? 7'd0 : sweep_index + 1'b1;

      fetch_tag   <= select_tag;
      fetch_group <= select_group;
      sample_tag  <= fetch_tag;
      merge_tag   <= sample_tag;
      update_tag  <= merge_tag;
    end

  // read the stored word
  // A slot can read a word whose next update is still in the pipeline, as when a host read follows the sweep
  // closely. Its result is exact all the same, because it adds the distance from whichever word it read.
  // The LUT RAM is read in the fetch cycle from the registered index, so a word written as the select cycle ends
  // is already seen.
  (* ram_style = "distributed" *)
  reg [31:0] memory [0:127];
  reg [31:0] sample_word;
  reg [31:0] update_word;

  always @(posedge clk)
    sample_word <= memory[fetch_tag[6:0]];

  // pick the member in every group
  wire [COUNT_BITS-1:0] group_state [0:GROUPS-1];

  generate
    for (index = 0; index < GROUPS; index = index + 1) begin : group_pick
      reg [COUNT_BITS-1:0] member_state;
      reg [COUNT_BITS-1:0] state;
      integer              member;

      always @(*) begin
        member_state = {COUNT_BITS{1'b0}};
        for (member = 0; member < 16; member = member + 1)
          member_state = member_state | ({COUNT_BITS{select_member[member]}} & low_state[16*index + member]);
      end

      always @(posedge clk)
        state <= member_state;

      assign group_state[index] = state;
    end
  endgenerate

  // pick the group
  reg [COUNT_BITS-1:0] chosen_state;
  reg [COUNT_BITS-1:0] sample_state;
  integer              group;

  always @(*) begin
    chosen_state = {COUNT_BITS{1'b0}};
    for (group = 0; group < GROUPS; group = group + 1)
      chosen_state = chosen_state | ({COUNT_BITS{fetch_group[group]}} & group_state[group]);
  end

  always @(posedge clk)
    sample_state <= chosen_state;

  // turn the state into its position
  // The stored word is taken as zero until the first sweep after a reset has written it, because a reset does
  // not clear the memory.
  reg [COUNT_BITS-1:0] merge_low;
  reg [31:0]           merge_stored;

  always @(posedge clk) begin
    merge_low <= {high_table[sample_state[COUNT_BITS-1:LOW_BITS]], low_table[sample_state[LOW_BITS-1:0]]};
    if (sample_tag[TAG_CLEAR])
      merge_stored <= 32'd0;
    else
      merge_stored <= sample_word;
  end

  // add the distance to the stored word
  wire                   wrapped = merge_low < merge_stored[COUNT_BITS-1:0];
  wire [31-COUNT_BITS:0] upper   = merge_stored[31:COUNT_BITS] + {{31-COUNT_BITS{1'b0}}, wrapped};
  wire [31:0]            current = {upper, merge_low};

  always @(posedge clk)
    update_word <= current;

  always @(posedge clk)
    if (update_tag[TAG_VALID])
      memory[update_tag[6:0]] <= update_word;

  always @(posedge clk or posedge rst)
    if (rst) begin
      read_value <= 32'd0;
      clearing   <= 1'b1;
    end else begin
      if (merge_tag[TAG_VALID] && merge_tag[TAG_HOST])
        read_value <= current;

      // end the clearing sweep once its last word is written
      if (update_tag[TAG_VALID] && !update_tag[TAG_HOST] && update_tag[TAG_CLEAR] && update_tag[6:0] == LAST)
        clearing <= 1'b0;
    end

endmodule
