// ============================================================================
// imb_energy.sv : lane energies and the queue to the update engine
// ============================================================================

module imb_energy
  import imb_pkg::*;
#(
  parameter int LAGS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            clear_active,
  input  logic                            scan_en,

  // Field whose last window has closed
  input  logic                            field_close,
  output logic                            snapshot_hold,

  // Snapshots of all lanes, lane j at [LAGS*2*SNAP_W*j +: LAGS*2*SNAP_W]
  input  logic [LANES*LAGS*2*SNAP_W-1:0]  snapshot,

  // Lanes enabled in the update engine's slot configuration
  input  logic [LANES-1:0]                lane_enable,

  // Energies in lane order
  output logic                            energy_valid,
  output logic [LANE_W-1:0]               energy_lane,
  output logic [ENERGY_W-1:0]             energy_value,
  input  logic                            energy_pop
);

  localparam int LANE_SNAP_W   = LAGS * 2 * SNAP_W;
  localparam int PAIRS         = LANES / 2;
  localparam int PAIR_W        = $clog2(PAIRS);
  localparam int LOW_W         = 6;
  localparam int HIGH_W        = SNAP_W - LOW_W;
  localparam int HIGH_SQUARE_W = 2 * HIGH_W - 1;
  localparam int CROSS_W       = HIGH_W + LOW_W;
  localparam int LOW_SQUARE_W  = 2 * LOW_W;
  localparam int LAG_ENERGY_W  = 2 * SNAP_W;
  localparam int COUNT_W       = $clog2(ENERGY_DEPTH) + 1;
  localparam int POINTER_W     = $clog2(ENERGY_DEPTH);

  logic flush;

  assign flush = rst | clear_active;

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  // The snapshots of the closing beat are in place two cycles after the
  // close. Reading starts a cycle later, which keeps the update latency at
  // the 60 cycles that integration takes at LAGS = 2.
  logic [1:0]        close_delay;
  logic              reading;
  logic [PAIR_W-1:0] pair;
  logic              read;
  logic              last_read;
  logic              stage_free;

  assign read      = reading & stage_free;
  assign last_read = read & (&pair);

  always_ff @(posedge clk) begin
    if (flush) begin
      close_delay   <= '0;
      reading       <= 1'b0;
      snapshot_hold <= 1'b0;
    end
    else begin
      close_delay   <= {close_delay[0], field_close};
      reading       <= close_delay[1] | (reading & ~last_read);
      snapshot_hold <= field_close | (snapshot_hold & ~last_read);
    end
  end

  logic pair_enable;
  logic pair_clk;

  assign pair_enable = flush | read;

  imb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (flush) begin
      pair <= '0;
    end
    else begin
      pair <= pair + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Every stage holds while the next one is full, and the last stage enters
  // the queue only with room for both lanes, so the read side runs ahead of
  // the update engine by up to four pairs besides the queue.
  logic               select_valid;
  logic               square_valid;
  logic               lag_valid;
  logic               sum_valid;
  logic               select_move;
  logic               square_move;
  logic               lag_move;
  logic               sum_move;
  logic               square_free;
  logic               lag_free;
  logic               sum_free;
  logic [COUNT_W-1:0] count;

  assign sum_move    = sum_valid & (count <= COUNT_W'(ENERGY_DEPTH - 2));
  assign sum_free    = ~sum_valid | sum_move;
  assign lag_move    = lag_valid & sum_free;
  assign lag_free    = ~lag_valid | lag_move;
  assign square_move = square_valid & lag_free;
  assign square_free = ~square_valid | square_move;
  assign select_move = select_valid & square_free;
  assign stage_free  = ~select_valid | select_move;

  always_ff @(posedge clk) begin
    if (flush) begin
      select_valid <= 1'b0;
      square_valid <= 1'b0;
      lag_valid    <= 1'b0;
      sum_valid    <= 1'b0;
    end
    else begin
      select_valid <= read | (select_valid & ~select_move);
      square_valid <= select_move | (square_valid & ~square_move);
      lag_valid    <= square_move | (lag_valid & ~lag_move);
      sum_valid    <= lag_move | (sum_valid & ~sum_move);
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot select, two lanes
  // --------------------------------------------------------------------------

  // Even and odd lanes sit in arrays of their own, so that the pair index
  // selects within exactly sixteen entries.
  logic [LANE_SNAP_W-1:0] even_snapshot [PAIRS];
  logic [LANE_SNAP_W-1:0] odd_snapshot [PAIRS];
  logic [LANE_SNAP_W-1:0] select_snapshot [2];
  logic                   select_clk;

  for (genvar index = 0; index < PAIRS; index++) begin : g_pair
    assign even_snapshot[index] = snapshot[LANE_SNAP_W*(2*index) +: LANE_SNAP_W];
    assign odd_snapshot[index]  = snapshot[LANE_SNAP_W*(2*index+1) +: LANE_SNAP_W];
  end

  // A pair with both lanes disabled keeps the select and square registers,
  // so that the squarers do not toggle. The update engine discards the
  // energies of disabled lanes, which then repeat an earlier pair's.
  logic [PAIRS-1:0] pair_on;
  logic             select_on;
  logic             square_on;

  for (genvar index = 0; index < PAIRS; index++) begin : g_pair_on
    assign pair_on[index] = lane_enable[2*index] | lane_enable[2*index+1];
  end

  // The multiplexers' select stays on the last enabled pair while a disabled
  // pair is read. Stepping it through every pair toggled the whole
  // multiplexer tree in each read, about 0.46 mW whatever the lane enables.
  // The flag and select of the pair to be read are registered a cycle ahead,
  // at each read for the next pair and at the close for the first one. The
  // lane enables cannot change from the close to the last read, since a slot
  // starts only when the block is idle.
  logic              ahead_enable;
  logic              ahead_clk;
  logic [PAIR_W-1:0] next_pair;
  logic              read_on;
  logic [PAIR_W-1:0] select_pair;
  logic [PAIR_W-1:0] held_pair;

  assign next_pair    = pair + 1'b1;
  assign ahead_enable = flush | read | field_close;

  imb_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_enable),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    if (flush) begin
      read_on     <= 1'b0;
      select_pair <= '0;
    end
    else if (field_close) begin
      read_on     <= pair_on[pair];
      select_pair <= pair_on[pair] ? pair : held_pair;
    end
    else begin
      read_on     <= pair_on[next_pair];
      select_pair <= pair_on[next_pair] ? next_pair : select_pair;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (flush) begin
      held_pair <= '0;
    end
    else begin
      held_pair <= select_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      select_on <= 1'b0;
    end
    else if (read) begin
      select_on <= read_on;
    end
  end

  imb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read & read_on),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_snapshot[0] <= even_snapshot[select_pair];
    select_snapshot[1] <= odd_snapshot[select_pair];
  end

  // --------------------------------------------------------------------------
  // Partial squares
  // --------------------------------------------------------------------------

  // A value v = 64h + l (h signed, l unsigned) is squared in three short
  // products, h^2, h*l and l^2, which the next stage adds with their weights.
  // No single stage then holds a whole 13-bit squarer.
  logic [HIGH_SQUARE_W-1:0] high_square [2][2*LAGS];
  logic [CROSS_W-1:0]       cross_product [2][2*LAGS];
  logic [LOW_SQUARE_W-1:0]  low_square [2][2*LAGS];
  logic                     square_clk;

  always_ff @(posedge clk) begin
    if (flush) begin
      square_on <= 1'b0;
    end
    else if (select_move) begin
      square_on <= select_on;
    end
  end

  imb_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (select_move & select_on),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  for (genvar side = 0; side < 2; side++) begin : g_square_side
    for (genvar index = 0; index < 2*LAGS; index++) begin : g_square
      logic signed [HIGH_W-1:0] high;
      logic [LOW_W-1:0]         low;

      assign high = select_snapshot[side][SNAP_W*index+LOW_W +: HIGH_W];
      assign low  = select_snapshot[side][SNAP_W*index +: LOW_W];

      always_ff @(posedge square_clk) begin
        high_square[side][index]   <= HIGH_SQUARE_W'(high * high);
        cross_product[side][index] <= CROSS_W'(high * $signed({1'b0, low}));
        low_square[side][index]    <= LOW_SQUARE_W'(low * low);
      end
    end
  end

  // --------------------------------------------------------------------------
  // I^2 + Q^2 of each lag
  // --------------------------------------------------------------------------

  // v^2 = 4096 h^2 + 128 h*l + l^2. The sum is taken modulo 2^26, which
  // holds I^2 + Q^2 exactly.
  function automatic logic [LAG_ENERGY_W-1:0] weigh(input logic [HIGH_SQUARE_W-1:0] high_part,
                                                    input logic [CROSS_W-1:0]       cross_part,
                                                    input logic [LOW_SQUARE_W-1:0]  low_part);
    logic [LAG_ENERGY_W-1:0] high_term;
    logic [LAG_ENERGY_W-1:0] cross_term;
    logic [LAG_ENERGY_W-1:0] low_term;
    high_term  = LAG_ENERGY_W'(high_part) << (2 * LOW_W);
    cross_term = LAG_ENERGY_W'($signed(cross_part)) << (LOW_W + 1);
    low_term   = LAG_ENERGY_W'(low_part);
    return high_term + cross_term + low_term;
  endfunction

  logic [LAG_ENERGY_W-1:0] lag_energy [2][LAGS];
  logic                    lag_clk;

  imb_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (square_move & square_on),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  for (genvar side = 0; side < 2; side++) begin : g_lag_side
    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
      localparam int I_INDEX = 2 * lag;
      localparam int Q_INDEX = 2 * lag + 1;

      always_ff @(posedge lag_clk) begin
        lag_energy[side][lag] <= weigh(high_square[side][I_INDEX], cross_product[side][I_INDEX], low_square[side][I_INDEX])
                               + weigh(high_square[side][Q_INDEX], cross_product[side][Q_INDEX], low_square[side][Q_INDEX]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum over lags
  // --------------------------------------------------------------------------

  logic [ENERGY_W-1:0] lane_energy [2];
  logic                sum_clk;

  imb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lag_move),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar side = 0; side < 2; side++) begin : g_sum_side
    logic [ENERGY_W-1:0] total;

    always_comb begin
      total = '0;
      for (int lag = 0; lag < LAGS; lag++) begin
        total = total + ENERGY_W'(lag_energy[side][lag]);
      end
    end

    always_ff @(posedge sum_clk) begin
      lane_energy[side] <= total;
    end
  end

  // --------------------------------------------------------------------------
  // Queue with bypass
  // --------------------------------------------------------------------------

  // Both lanes of a pair are written, and an empty queue hands the first one
  // out in the same cycle. The stage above enters only with two free entries.
  logic [ENERGY_W-1:0]  entry [ENERGY_DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] tail_second;
  logic                 queue_empty;
  logic                 take;

  assign queue_empty  = count == '0;
  assign energy_valid = ~queue_empty | sum_valid;
  assign energy_value = queue_empty ? lane_energy[0] : entry[head];
  assign take         = energy_pop & energy_valid;
  assign tail_second  = tail + 1'b1;

  for (genvar index = 0; index < ENERGY_DEPTH; index++) begin : g_entry
    logic                entry_clk;
    logic                write_first;
    logic                write_second;
    logic [ENERGY_W-1:0] value;

    assign write_first  = sum_move & (tail == POINTER_W'(index));
    assign write_second = sum_move & (tail_second == POINTER_W'(index));

    imb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_first ? lane_energy[0] : lane_energy[1];
    end

    assign entry[index] = value;
  end

  logic queue_enable;
  logic queue_clk;

  assign queue_enable = flush | sum_move | take;

  imb_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (flush) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      energy_lane <= '0;
    end
    else begin
      head        <= head + POINTER_W'(take);
      tail        <= tail + (sum_move ? POINTER_W'(2) : POINTER_W'(0));
      count       <= count + (sum_move ? COUNT_W'(2) : COUNT_W'(0)) - COUNT_W'(take);
      energy_lane <= energy_lane + LANE_W'(take);
    end
  end

endmodule
