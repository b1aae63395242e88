// SRAM read calibration

module context_calibration #(
  parameter TAP_STEP      = 2,
  parameter SETTLE_CYCLES = 8,
  parameter MIN_WINDOW    = 16
) (
  input  wire        clk,
  input  wire        rst,
  output reg         delay_load,
  output reg         delay_move,
  output reg         capture_fall,
  output reg  [1:0]  operation,
  output reg         operation_neighbour,
  output reg  [35:0] operation_data,
  input  wire [35:0] read_data,
  output reg         calibrated,
  output reg         failed,
  output reg  [6:0]  tap,
  output reg  [1:0]  latency
);

  localparam [1:0] OP_IDLE  = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ  = 2'd2;

  localparam [35:0] PATTERN_A = 36'h5A5A5A5A5;
  localparam [35:0] PATTERN_C = 36'hA5A5A5A5A;

  // The read data of a command is registered 5, 6 or 7 cycles after it, and compared one cycle later.
  localparam LATENCY_COUNT = 3;
  localparam CHECK_FIRST   = 7;
  localparam DEPTH         = CHECK_FIRST + LATENCY_COUNT - 1;

  // Positions run from the falling edge at tap 0 to the rising edge at the last tap, which is later delay and so
  // earlier sampling, and the position after the last one is the first of the next shorter latency.
  localparam integer POSITION_COUNT = 256 / TAP_STEP;
  localparam integer HALF_COUNT     = 128 / TAP_STEP;
  localparam [7:0]   POSITIONS      = POSITION_COUNT[7:0];
  localparam [6:0]   HALF           = HALF_COUNT[6:0];
  localparam [6:0] STEP      = TAP_STEP;

  localparam [3:0] STATE_OPS     = 4'd0;
  localparam [3:0] STATE_COLLECT = 4'd1;
  localparam [3:0] STATE_EXTEND  = 4'd2;
  localparam [3:0] STATE_OFFER   = 4'd3;
  localparam [3:0] STATE_MOVE    = 4'd4;
  localparam [3:0] STATE_SETTLE  = 4'd5;
  localparam [3:0] STATE_JOIN    = 4'd6;
  localparam [3:0] STATE_CENTRE  = 4'd7;
  localparam [3:0] STATE_DECIDE  = 4'd8;
  localparam [3:0] STATE_RETURN  = 4'd9;
  localparam [3:0] STATE_DONE    = 4'd10;

  reg  [3:0]  state;
  reg  [3:0]  count;
  reg  [3:0]  op_index;
  reg  [6:0]  position;
  reg  [6:0]  moves;
  reg  [LATENCY_COUNT-1:0] pass;

  // expected reads in flight
  reg  [DEPTH:1] check_read;
  reg  [DEPTH:1] check_pattern;

  reg  [6:0]  run_start [0:LATENCY_COUNT-1];
  reg  [7:0]  run_length [0:LATENCY_COUNT-1];
  reg  [7:0]  head_length [0:LATENCY_COUNT-1];
  reg  [LATENCY_COUNT-1:0] head_open;
  reg  [6:0]  best_start;
  reg  [8:0]  best_length;
  reg  [1:0]  best_latency;
  reg  [7:0]  centre_hold;
  reg         window_short;

  // operation sequence of one position
  // The calibration word is read between two reads of its neighbour on each side, so that a capture one or two
  // cycles off sees the neighbour, which cannot equal both patterns. The idle cycles turn the bus around.
  reg  [1:0]  next_operation;
  reg         next_neighbour;
  always @* begin
    next_operation = OP_READ;
    next_neighbour = 1'b1;
    case (op_index[2:0])
      3'd0: begin next_operation = OP_WRITE; next_neighbour = 1'b0; end
      3'd1: next_operation = OP_IDLE;
      3'd4: next_neighbour = 1'b0;
      3'd7: next_operation = OP_IDLE;
      default: ;
    endcase
  end
  wire [35:0] next_pattern = op_index[3] ? PATTERN_C : PATTERN_A;
  wire        next_checked = next_operation == OP_READ && !next_neighbour;

  // register the compares, then check each candidate latency
  reg match_a, match_c;
  always @(posedge clk) begin
    match_a <= read_data == PATTERN_A;
    match_c <= read_data == PATTERN_C;
  end

  reg [LATENCY_COUNT-1:0] mismatch;
  integer compare;
  always @* begin
    for (compare = 0; compare < LATENCY_COUNT; compare = compare + 1)
      mismatch[compare] = check_read[CHECK_FIRST + compare] &&
                          !(check_pattern[CHECK_FIRST + compare] ? match_c : match_a);
  end

  // longest passing run
  // Each run is offered in a register of its own and compared with the best in the next cycle.
  reg  [1:0] evaluate;
  reg        join_add;
  reg  [7:0] join_tail;
  reg  [7:0] join_head;
  reg  [6:0] join_start;
  reg        offer_valid;
  reg        offer_better;
  reg        offer_turn;
  reg  [8:0] offer_length;
  reg  [6:0] offer_start;
  reg  [1:0] offer_latency;
  reg        last_position;
  reg        half_position;

  always @(posedge clk or posedge rst)
    if (rst) begin
      best_start   <= 7'd0;
      best_length  <= 9'd0;
      best_latency <= 2'd0;
    end else if (state == STATE_DECIDE && !window_short && centre_hold >= POSITIONS)
      best_latency <= best_latency - 2'd1;
    else if (offer_better) begin
      best_length  <= offer_length;
      best_start   <= offer_start;
      best_latency <= offer_latency;
    end

  // centre of the best window, in positions after its start
  wire [7:0] half_length = best_length[8:1] - {7'd0, !best_length[0]};
  wire [7:0] centre = {1'b0, best_start} + half_length;
  wire       centre_fall = centre_hold[6:0] < HALF;
  wire [6:0] centre_offset = centre_fall ? centre_hold[6:0] : centre_hold[6:0] - HALF;
  wire [6:0] centre_tap = centre_offset * STEP;

  integer candidate;
  always @(posedge clk or posedge rst)
    if (rst) begin
      state               <= STATE_OPS;
      count               <= 4'd0;
      op_index            <= 4'd0;
      position            <= 7'd0;
      last_position       <= 1'b0;
      half_position       <= HALF == 7'd1;
      moves               <= 7'd0;
      pass                <= {LATENCY_COUNT{1'b1}};
      delay_load          <= 1'b1;
      delay_move          <= 1'b0;
      capture_fall        <= 1'b1;
      operation           <= OP_IDLE;
      operation_neighbour <= 1'b0;
      operation_data      <= 36'd0;
      check_read          <= {DEPTH{1'b0}};
      check_pattern       <= {DEPTH{1'b0}};
      calibrated          <= 1'b0;
      failed              <= 1'b0;
      tap                 <= 7'd0;
      latency             <= 2'd0;
      head_open           <= {LATENCY_COUNT{1'b1}};
      evaluate            <= 2'd0;
      join_add            <= 1'b0;
      join_tail           <= 8'd0;
      join_head           <= 8'd0;
      join_start          <= 7'd0;
      offer_valid         <= 1'b0;
      offer_better        <= 1'b0;
      offer_turn          <= 1'b0;
      offer_length        <= 9'd0;
      offer_start         <= 7'd0;
      offer_latency       <= 2'd0;
      centre_hold         <= 8'd0;
      window_short        <= 1'b0;
      for (candidate = 0; candidate < LATENCY_COUNT; candidate = candidate + 1) begin
        run_start[candidate]   <= 7'd0;
        run_length[candidate]  <= 8'd0;
        head_length[candidate] <= 8'd0;
      end
    end else begin
      delay_load    <= 1'b0;
      delay_move    <= 1'b0;
      offer_valid   <= 1'b0;
      offer_better  <= offer_valid && offer_length > best_length;
      operation     <= OP_IDLE;
      check_read    <= {check_read[DEPTH-1:1], 1'b0};
      check_pattern <= {check_pattern[DEPTH-1:1], 1'b0};
      pass          <= pass & ~mismatch;

      case (state)
        STATE_OPS: begin
          operation           <= next_operation;
          operation_neighbour <= next_neighbour;
          operation_data      <= next_pattern;
          check_read[1]       <= next_checked;
          check_pattern[1]    <= op_index[3];
          op_index            <= op_index + 4'd1;
          if (op_index == 4'd15) begin
            state <= STATE_COLLECT;
            count <= DEPTH - 1;
          end
        end

        STATE_COLLECT:
          if (count != 4'd0)
            count <= count - 4'd1;
          else
            state <= STATE_EXTEND;

        // extend the run of every latency
        STATE_EXTEND: begin
          for (candidate = 0; candidate < LATENCY_COUNT; candidate = candidate + 1) begin
            run_length[candidate] <= pass[candidate] ? run_length[candidate] + 8'd1 : 8'd0;
            if (run_length[candidate] == 8'd0)
              run_start[candidate] <= position;
            if (head_open[candidate] && pass[candidate])
              head_length[candidate] <= run_length[candidate] + 8'd1;
          end
          head_open <= head_open & pass;
          pass      <= {LATENCY_COUNT{1'b1}};
          op_index  <= 4'd0;
          evaluate  <= 2'd0;
          state     <= STATE_OFFER;
        end

        // offer the run of each latency, every other cycle, so that each compare sees the best of the one before
        STATE_OFFER:
          if (offer_turn)
            offer_turn <= 1'b0;
          else begin
            offer_turn    <= 1'b1;
            offer_valid   <= 1'b1;
            offer_length  <= {1'b0, run_length[evaluate]};
            offer_start   <= run_start[evaluate];
            offer_latency <= evaluate;
            evaluate      <= evaluate + 2'd1;
            if (evaluate == LATENCY_COUNT - 1) begin
              evaluate   <= 2'd1;
              join_add   <= 1'b0;
              offer_turn <= 1'b0;
              if (last_position)
                state <= STATE_JOIN;
              else begin
                position      <= position + 7'd1;
                state         <= STATE_MOVE;
                moves         <= STEP;
                last_position <= {1'b0, position} == POSITIONS - 8'd2;
                half_position <= position == HALF - 7'd2;
                if (half_position) begin
                  delay_load   <= 1'b1;
                  capture_fall <= 1'b0;
                  moves        <= 7'd0;
                end
              end
            end
          end

        // step the delay, one pulse per two cycles
        STATE_MOVE:
          if (delay_move)
            ;
          else if (moves != 7'd0) begin
            delay_move <= 1'b1;
            moves      <= moves - 7'd1;
          end else begin
            count <= SETTLE_CYCLES;
            state <= STATE_SETTLE;
          end

        STATE_SETTLE:
          if (count != 4'd0)
            count <= count - 4'd1;
          else
            state <= STATE_OPS;

        // join a run that reaches the last position with the head of the next shorter latency
        STATE_JOIN:
          if (!join_add) begin
            join_tail  <= run_length[evaluate];
            join_head  <= head_length[evaluate - 2'd1];
            join_start <= run_start[evaluate];
            join_add   <= 1'b1;
          end else begin
            offer_valid   <= 1'b1;
            offer_length  <= join_tail == 8'd0 ? 9'd0 : {1'b0, join_tail} + {1'b0, join_head};
            offer_start   <= join_start;
            offer_latency <= evaluate;
            join_add      <= 1'b0;
            evaluate      <= evaluate + 2'd1;
            if (evaluate == LATENCY_COUNT - 1) begin
              count <= 4'd2;
              state <= STATE_CENTRE;
            end
          end

        // wait for the compare of the last offer
        STATE_CENTRE:
          if (count != 4'd0)
            count <= count - 4'd1;
          else begin
            window_short <= best_length < MIN_WINDOW;
            centre_hold  <= centre;
            state        <= STATE_DECIDE;
          end

        // a centre past the last position belongs to the next shorter latency
        STATE_DECIDE:
          if (window_short) begin
            failed <= 1'b1;
            state  <= STATE_DONE;
          end else if (centre_hold >= POSITIONS)
            centre_hold <= centre_hold - POSITIONS;
          else begin
            latency      <= best_latency;
            capture_fall <= centre_fall;
            tap          <= centre_tap;
            moves        <= centre_tap;
            delay_load   <= 1'b1;
            state        <= STATE_RETURN;
          end

        STATE_RETURN:
          if (delay_move)
            ;
          else if (moves != 7'd0) begin
            delay_move <= 1'b1;
            moves      <= moves - 7'd1;
          end else
            state <= STATE_DONE;

        default:
          calibrated <= !failed;
      endcase
    end

endmodule
