// Slice free list

module slice_free_list #(
  parameter COUNT = 1280,
  parameter WIDTH = 11,
  parameter WORDS_W = 9
) (
  input              clk,
  input              rst,
  input              push_valid,
  input  [WIDTH-1:0] push_value,
  input              pop,
  output             out_valid,
  output [WIDTH-1:0] out_value
);

  reg  [WIDTH:0]     fresh;
  reg  [WIDTH-1:0]   gather [0:1];
  reg  [1:0]         gathered;
  reg  [WORDS_W-1:0] write_pointer;
  reg  [WORDS_W-1:0] read_pointer;
  reg  [WORDS_W:0]   stored;
  reg                reading;
  reg                arriving;
  reg  [WIDTH-1:0]   ready [0:5];
  reg  [2:0]         ready_count;
  wire [3*WIDTH-1:0] read_data;
  wire               read_collision;

  wire fresh_left = (fresh < COUNT);
  wire take = pop && !fresh_left && (ready_count != 3'd0);

  // Returned values are stored three to a word. Reads are issued from
  // registered counts only, so that a pop never reaches the read pointer in
  // the same cycle, and the ready buffer always has room for a whole word. A
  // word arrives two cycles after its read, through the output register, and
  // one read at most is on its way.
  wire issue = (stored != 0) && !reading && !arriving && (ready_count <= 3'd3);

  // Move gathered values straight to the ready buffer while no word is
  // stored or on its way, so that no returned value is out of reach of a pop.
  wire drain = (stored == 0) && !reading && !arriving && (ready_count <= 3'd3);
  wire store = push_valid && (gathered == 2'd2) && !drain;

  assign out_valid = fresh_left || (ready_count != 3'd0);
  assign out_value = fresh_left ? fresh[WIDTH-1:0] : ready[0];

  slice_memory #(.WIDTH(3 * WIDTH), .DEPTH(1 << WORDS_W), .ADDRESS_W(WORDS_W), .OUTPUT_REGISTER(1)) values (
    .clk(clk),
    .write_enable(store),
    .write_address(write_pointer),
    .write_data({push_value, gather[1], gather[0]}),
    .read_address(read_pointer),
    .read_data(read_data),
    .read_collision(read_collision)
  );

`ifndef SYNTHESIS
  // take a word only as it arrives
  read_collision_check #(.MEMORY("free list")) values_check (
    .clk(clk), .rst(rst), .collision(read_collision), .used(arriving));
`endif

  // next ready buffer
  // Values are appended at positions set by registered counts, and a pop
  // only shifts the result, so that a pop passes a single multiplexer.
  reg [WIDTH-1:0] ready_next [0:6];
  reg [2:0]       count_next;
  reg [2:0]       offset;
  integer i;
  integer j;

  // A word is read only while nothing drains, so each position takes either
  // a word value or a drained value. The word values are selected last,
  // because the block read arrives late in the cycle.
  always @* begin
    for (i = 0; i < 7; i = i + 1) begin
      offset = i[2:0] - ready_count;
      ready_next[i] = (i < 6) ? ready[i] : {WIDTH{1'b0}};
      if (drain && offset == 3'd0 && gathered != 2'd0)
        ready_next[i] = gather[0];
      if (drain && offset == 3'd1 && gathered == 2'd2)
        ready_next[i] = gather[1];
      if (drain && offset == {1'b0, gathered} && push_valid)
        ready_next[i] = push_value;
      if (arriving && offset <= 3'd2)
        ready_next[i] = read_data[WIDTH*offset +: WIDTH];
    end
    count_next = ready_count + (arriving ? 3'd3 : 3'd0) + (drain ? {1'b0, gathered} + {2'd0, push_valid} : 3'd0);
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      fresh <= 0;
      gather[0] <= 0;
      gather[1] <= 0;
      gathered <= 2'd0;
      write_pointer <= 0;
      read_pointer <= 0;
      stored <= 0;
      reading <= 1'b0;
      arriving <= 1'b0;
      for (j = 0; j < 6; j = j + 1)
        ready[j] <= 0;
      ready_count <= 3'd0;
    end else begin
      // hand out never-used values first
      if (pop && fresh_left)
        fresh <= fresh + 1'b1;

      // gather returned values into words
      if (drain)
        gathered <= 2'd0;
      else if (push_valid) begin
        if (gathered == 2'd2)
          gathered <= 2'd0;
        else begin
          gather[gathered[0]] <= push_value;
          gathered <= gathered + 1'b1;
        end
      end

      // store and read whole words
      if (store)
        write_pointer <= write_pointer + 1'b1;
      if (issue)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored + {{WORDS_W{1'b0}}, store} - {{WORDS_W{1'b0}}, issue};
      reading <= issue;
      arriving <= reading;

      for (j = 0; j < 6; j = j + 1)
        ready[j] <= take ? ready_next[j+1] : ready_next[j];
      ready_count <= count_next[2:0] - {2'd0, take};
    end
  end

endmodule
