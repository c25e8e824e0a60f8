// ============================================================================
// imb_update.sv : update engine, slot sequencer and memory banks
// ============================================================================

module imb_update
  import imb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // Slot and field starts
  input  logic                             slot_start,
  input  logic                             field_start,
  input  logic [FIELD_W-1:0]               field_index,
  input  logic [CHAINS*BEAM_W-1:0]         rx_beam,

  // Configuration bus
  input  logic [LANES-1:0]                 cfg_lane_enable,
  input  logic [SHIFT_W-1:0]               cfg_ema_shift,
  input  logic [CHAINS*NOISE_W-1:0]        cfg_noise_floor,
  input  logic [CODES*BEAM_W-1:0]          cfg_sched_beam,
  input  logic [CODES*FIELDS*BEAM_W-1:0]   cfg_schedule,

  // Energy results
  input  logic                             energy_valid,
  input  logic [LANE_W-1:0]                energy_lane,
  input  logic [ENERGY_W-1:0]              energy_value,
  output logic                             energy_pop,
  output logic [LANES-1:0]                 lane_enable,

  // Control
  input  logic                             clear_request,
  input  logic                             rb_req,
  input  logic [RB_ADDR_W-1:0]             rb_addr,
  output logic                             rb_ack,
  output logic [AXIL_DATA_W-1:0]           rb_data,

  // Status
  output logic                             slot_drained,
  output logic                             clear_active,
  output logic                             clear_busy,
  output logic                             core_in_reset,

  // Update stream
  output logic [UPD_W-1:0]                 upd_data,
  output logic                             upd_valid,
  input  logic                             upd_ready
);

  localparam int AGG_W       = POWER_W + CODE_W;
  localparam int CREDIT_W    = $clog2(EGRESS_DEPTH + 1);
  localparam int ROW_W       = CODES * BEAM_W;
  localparam int RX_W        = CHAINS * BEAM_W;
  localparam int CONTEXT_W   = $clog2(CONTEXT_DEPTH + 1);
  localparam int SHARE_WORDS = 1 << SHARE_ADDR_W;
  localparam int STAGES      = 11;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Clear
  logic                           clear_pending;
  logic                           clear_request_seen;
  logic                           clear_writing;
  logic [BANK_ADDR_W-1:0]         clear_address;
  logic                           reset_clear;
  logic                           clearing;
  logic                           halt;
  logic                           pipe_empty;

  // Slot configuration
  logic                           config_load;
  logic                           config_clk;
  logic [LANES-1:0]               lane_enable_q;
  logic [SHIFT_W-1:0]             ema_shift_q;
  logic [CHAINS*NOISE_W-1:0]      noise_floor_q;
  logic [CODES*BEAM_W-1:0]        sched_beam_q;
  logic [CODES*FIELDS*BEAM_W-1:0] schedule_q;
  logic [LANE_W-1:0]              last_lane_q;
  logic [CHAINS-1:0]              group_active;

  // Share rebuild
  logic                           rebuild_start;
  logic                           rebuild_request;
  logic                           rebuild_reading;
  logic [BEAM_W-1:0]              rebuild_index;
  logic [3:1]                     rebuild_stage;
  logic [BEAM_W-1:0]              rebuild_stage_index [3:1];
  logic                           rebuild_busy;
  logic [SHARE_WORD_W-1:0]        rebuild_word;

  // Field contexts, entry 0 is the head
  logic                           push_pending;
  logic                           push_ready;
  logic                           push_clk;
  logic                           row_clk;
  logic [FIELDS-1:0]              push_select;
  logic [CODES-1:0]               ready_hit;
  logic [RX_W-1:0]                push_rx;
  logic [ROW_W-1:0]               push_row;
  logic [RX_W-1:0]                ready_rx;
  logic [ROW_W-1:0]               ready_row;
  logic                           context_push;
  logic                           context_pop;
  logic [RX_W-1:0]                context_rx  [CONTEXT_DEPTH];
  logic [ROW_W-1:0]               context_row [CONTEXT_DEPTH];
  logic [CODES-1:0]               context_hit [CONTEXT_DEPTH];
  logic [CONTEXT_W-1:0]           context_count;

  // Slot sequencer
  typedef struct packed {
    logic                valid;
    logic                on;
    logic [BEAM_W-1:0]   tx;
    logic [BEAM_W-1:0]   rx;
    logic                replace;
    logic                last;
    logic                first_active;
    logic                read_needed;
    logic                write_needed;
    logic                dirty;
  } slot_t;

  logic [LANE_W-1:0]              slot_lane;
  logic [LANE_W-1:0]              next_lane;
  slot_t                          current;
  slot_t                          decode_same;
  slot_t                          decode_next;
  logic                           group_dirty;
  logic [BEAM_W-1:0]              work_beam;
  logic                           work_beam_valid;
  logic [CREDIT_W-1:0]            credit_count;
  logic                           credit_return;
  logic                           share_stall;
  logic                           can_pop;
  logic                           pop;
  logic                           pop_message;
  logic                           pop_possible;

  // Pipeline flags, stage k holds a slot issued k cycles ago
  logic [STAGES:1]                stage_valid;
  logic [6:1]                     stage_read;
  logic [7:1]                     stage_write;

  // Pipeline data
  logic [LANE_W-1:0]              lane   [STAGES:1];
  logic [BEAM_W-1:0]              tx     [STAGES:1];
  logic [BEAM_W-1:0]              rx     [STAGES:1];
  logic                           last   [STAGES:1];
  logic                           replace [7:1];
  logic [ENERGY_W-1:0]            energy [4:1];
  logic [POWER_W-1:0]             s4_power;
  logic [POWER_W-1:0]             s5_power;
  logic [POWER_W-1:0]             s6_power;
  logic [POWER_W-1:0]             s7_power;
  logic [POWER_W-1:0]             s8_power;
  logic [POWER_W-1:0]             s9_power;
  logic [POWER_W-1:0]             s10_power;
  logic [POWER_W-1:0]             s11_power;
  logic signed [POWER_W:0]        s5_difference;
  logic [SHIFT_W-1:0]             s5_shift;
  logic [POWER_W-1:0]             s5_share;
  logic [CODE_W-1:0]              s4_code;
  logic [POWER_W-1:0]             s4_share;
  logic signed [POWER_W:0]        s6_shifted;
  logic signed [POWER_W:0]        s6_power_share;
  logic signed [POWER_W:0]        s6_base;
  logic signed [POWER_W:0]        s7_base;
  logic signed [POWER_W:0]        s7_delta;
  logic [DENOM_W-1:0]             s8_denom;
  logic [LOG_W-1:0]               s9_log_power;
  logic [LOG_W-1:0]               s10_log_power;
  logic [LOG_W-1:0]               s10_log_denom;
  logic [LOG_W-1:0]               s11_sinr;
  logic [STAGES:1]                stage_clk;
  logic [STAGES:1]                stage_load;

  // Stage arithmetic
  logic [POWER_W-1:0]             read_entry_any;
  logic signed [POWER_W:0]        s4_difference;
  logic                           s3_floor;
  logic                           s4_floor;
  logic signed [POWER_W:0]        s5_shifted;
  logic [POWER_W-1:0]             s6_new_power;
  logic [CHAIN_W-1:0]             s5_chain;
  logic signed [POWER_W:0]        s6_delta;
  logic [CODE_W-1:0]              s7_code;
  logic [DENOM_W-1:0]             s7_denom;
  logic [LOG_W-1:0]               s8_log_power;
  logic [LOG_W-1:0]               s9_log_denom;
  logic signed [LOG_W:0]          s10_difference;
  logic [LOG_W-1:0]               s10_sinr;

  // Working share word and aggregate
  logic [SHARE_WORD_W-1:0]        work_word;
  logic [AGG_W-1:0]               aggregate;
  logic [AGG_W-1:0]               held_sum;
  logic [AGG_W-1:0]               held_carry;
  logic [AGG_W-1:0]               held_sum_q;
  logic [AGG_W-1:0]               held_carry_q;
  logic [AGG_W-1:0]               held_total_q;
  logic                           held_total_clk;
  logic                           held_sum_clk;
  logic                           work_commit;
  logic                           work_load;
  logic                           work_clk;
  logic [BEAM_W-1:0]              work_tag;
  logic                           work_tag_valid;

  // Bank ports
  logic [CODES-1:0]               power_slot_read;
  logic [CODES-1:0]               power_slot_write;
  logic [CODES-1:0]               power_access;
  logic [CODES-1:0]               power_write;
  logic [CODES-1:0]               power_read_engine;
  logic [CODES-1:0]               power_read_back;
  logic                           power_busy_next;
  logic [BANK_ADDR_W-1:0]         power_address [CODES];
  logic [1:0]                     power_read_select;
  logic [POWER_W-1:0]             power_read_entry [CODES];
  logic [POWER_W-1:0]             power_read_back_entry [CODES];
  logic [CODES-1:0]               sinr_slot_read;
  logic [CODES-1:0]               sinr_slot_write;
  logic [CODES-1:0]               sinr_access;
  logic [CODES-1:0]               sinr_write;
  logic [CODES-1:0]               sinr_read_back;
  logic                           sinr_busy_next;
  logic [BANK_ADDR_W-1:0]         sinr_address [CODES];
  logic [LOG_W-1:0]               sinr_read_back_entry [CODES];
  logic                           share_access;
  logic                           share_write;
  logic                           share_clear_write;
  logic                           share_read_back;
  logic                           share_busy_next;
  logic                           share_merge;
  logic [SHARE_ADDR_W-1:0]        share_address;
  logic [SHARE_WORD_W-1:0]        share_held_word;
  logic [POWER_W-1:0]             share_read_back_entry;

  // Read-back
  logic                           rb_wait;
  logic                           rb_issue;
  logic                           rb_flight1;
  logic                           rb_flight2;
  logic                           rb_accept;
  logic                           rb_respond;
  logic                           rb_direct;
  logic                           rb_share_hit;
  logic                           rb_free_next;
  logic                           rb_decode_clk;
  logic                           rb_data_clk;
  logic [1:0]                     rb_space;
  logic [CODE_W-1:0]              rb_bank;
  logic [BANK_ADDR_W-1:0]         rb_word;
  logic [CODE_W-1:0]              rb_entry;
  logic                           rb_null;
  logic [AXIL_DATA_W-1:0]         rb_value;

  // Messages
  logic [UPD_W-1:0]               message;

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------

  // A clear waits for issued slots to finish, then zeroes every word. Slot
  // issue stops from the cycle after the request is seen.
  //
  // clear_request comes from a cfg_clk flip-flop and is high for one cfg_clk
  // cycle, so it is seen at two core_clk edges, and never in two cfg_clk
  // cycles in a row (a write waits for the previous write's response). It is
  // taken only at the first of the two edges: a clear that ends between them
  // must not start a second one.
  assign clearing      = clear_pending | clear_writing;
  assign halt          = clearing;
  assign clear_active  = clearing;
  assign clear_busy    = clearing;
  assign core_in_reset = rst | reset_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
      clear_writing <= 1'b0;
      clear_address <= '0;
      reset_clear   <= 1'b1;
    end
    else begin
      if (clear_request && !clear_request_seen && !clearing) begin
        clear_pending <= 1'b1;
      end
      if (clear_pending && pipe_empty) begin
        clear_pending <= 1'b0;
        clear_writing <= 1'b1;
      end
      if (clear_writing) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clear_writing && clear_address == '1) begin
        clear_writing <= 1'b0;
        reset_clear   <= 1'b0;
      end
    end
  end

  // The request as seen one core_clk edge earlier
  always_ff @(posedge clk) begin
    clear_request_seen <= clear_request;
  end

  // --------------------------------------------------------------------------
  // Slot configuration
  // --------------------------------------------------------------------------

  assign config_load = slot_start & ~halt;

  imb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Scheduled beams reset to zero, the previous value for the first rebuild
  always_ff @(posedge config_clk) begin
    if (rst) begin
      lane_enable_q <= '0;
      sched_beam_q  <= '0;
    end
    else begin
      lane_enable_q <= cfg_lane_enable;
      sched_beam_q  <= cfg_sched_beam;
    end
  end

  always_ff @(posedge config_clk) begin
    ema_shift_q   <= cfg_ema_shift;
    noise_floor_q <= cfg_noise_floor;
    schedule_q    <= cfg_schedule;
  end

  // Highest enabled lane carries the last-of-field flag
  always_ff @(posedge clk) begin
    last_lane_q <= '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane_enable_q[index]) begin
        last_lane_q <= LANE_W'(index);
      end
    end
  end

  assign lane_enable = lane_enable_q;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_group
    assign group_active[chain] = |lane_enable_q[CODES*chain +: CODES];
  end

  // --------------------------------------------------------------------------
  // Share rebuild
  // --------------------------------------------------------------------------

  // Share word r gets entry n from power bank n at {sched_beam[n], r}, one
  // word per cycle: power read, entry register, working word, share write.
  assign rebuild_start = config_load & (cfg_sched_beam != sched_beam_q);
  assign rebuild_busy  = rebuild_request | rebuild_reading | (|rebuild_stage);

  // The first read waits a cycle, so that read-back sees it coming.
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      rebuild_request <= 1'b0;
      rebuild_reading <= 1'b0;
      rebuild_index   <= '0;
      rebuild_stage   <= '0;
    end
    else begin
      rebuild_request <= rebuild_start;
      if (rebuild_request) begin
        rebuild_reading <= 1'b1;
      end
      if (rebuild_reading) begin
        rebuild_index <= rebuild_index + 1'b1;
      end
      if (rebuild_reading && rebuild_index == '1) begin
        rebuild_reading <= 1'b0;
      end
      rebuild_stage <= {rebuild_stage[2:1], rebuild_reading};
    end
  end

  always_ff @(posedge clk) begin
    rebuild_stage_index[1] <= rebuild_index;
    rebuild_stage_index[2] <= rebuild_stage_index[1];
    rebuild_stage_index[3] <= rebuild_stage_index[2];
  end

  for (genvar code = 0; code < CODES; code++) begin : g_rebuild_word
    assign rebuild_word[POWER_W*code +: POWER_W] = power_read_entry[code];
  end

  // --------------------------------------------------------------------------
  // Field context queue
  // --------------------------------------------------------------------------

  // The push waits two cycles: the row comes from the latched table, and the
  // lookup has a cycle of its own.
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      push_pending <= 1'b0;
      push_ready   <= 1'b0;
    end
    else begin
      push_pending <= field_start;
      push_ready   <= push_pending;
    end
  end

  imb_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (field_start),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_select <= FIELDS'(1) << field_index;
    push_rx     <= rx_beam;
  end

  // Row lookup as a one-hot AND-OR, then the hits on the scheduled beams
  always_comb begin
    push_row = '0;
    for (int field = 0; field < FIELDS; field++) begin
      for (int code = 0; code < CODES; code++) begin
        push_row[BEAM_W*code +: BEAM_W] = push_row[BEAM_W*code +: BEAM_W]
                                        | (schedule_q[BEAM_W*(FIELDS*code + field) +: BEAM_W] & {BEAM_W{push_select[field]}});
      end
    end
  end

  imb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (push_pending),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    ready_rx  <= push_rx;
    ready_row <= push_row;
  end

  for (genvar code = 0; code < CODES; code++) begin : g_hit
    assign ready_hit[code] = ready_row[BEAM_W*code +: BEAM_W] == sched_beam_q[BEAM_W*code +: BEAM_W];
  end

  assign context_push = push_ready;
  assign context_pop  = pop & (slot_lane == LANE_W'(LANES - 1));

  // A pop shifts the queue towards the head
  for (genvar entry = 0; entry < CONTEXT_DEPTH; entry++) begin : g_context
    logic             entry_load;
    logic             entry_clk;
    logic             take_new;
    logic [RX_W-1:0]  entry_rx;
    logic [ROW_W-1:0] entry_row;
    logic [CODES-1:0] entry_hit;

    // The data select comes from the count alone: the late pop reaches
    // only the clock enable.
    if (entry == CONTEXT_DEPTH - 1) begin : g_tail
      assign take_new = 1'b1;
    end
    else begin : g_inner
      assign take_new = context_count <= CONTEXT_W'(entry + 1);
    end

    assign entry_load = context_pop || (context_push && context_count == CONTEXT_W'(entry));

    imb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        entry_rx  <= ready_rx;
        entry_row <= ready_row;
        entry_hit <= ready_hit;
      end
      else begin
        entry_rx  <= context_rx[(entry + 1) % CONTEXT_DEPTH];
        entry_row <= context_row[(entry + 1) % CONTEXT_DEPTH];
        entry_hit <= context_hit[(entry + 1) % CONTEXT_DEPTH];
      end
    end

    assign context_rx[entry]  = entry_rx;
    assign context_row[entry] = entry_row;
    assign context_hit[entry] = entry_hit;
  end

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      context_count <= '0;
    end
    else if (context_push != context_pop) begin
      context_count <= context_push ? context_count + 1'b1 : context_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  // The slot at the head of the sequence is decoded a cycle ahead, for the
  // lane waiting now and for the lane after it, so that the late energy_valid
  // only selects between them.
  function automatic slot_t decode(input logic [LANE_W-1:0] lane_index,
                                   input logic [RX_W-1:0] beams,
                                   input logic [ROW_W-1:0] row,
                                   input logic [CODES-1:0] hits,
                                   input logic dirty_before,
                                   input logic present);
    slot_t result;
    logic [CODE_W-1:0]  code;
    logic [CHAIN_W-1:0] chain;
    logic               first;
    logic               active;
    code                = lane_index[CODE_W-1:0];
    chain               = lane_index[LANE_W-1:CODE_W];
    first               = code == '0;
    active              = group_active[chain];
    result.valid        = present;
    result.on           = lane_enable_q[lane_index];
    result.tx           = row[BEAM_W*code +: BEAM_W];
    result.rx           = beams[BEAM_W*chain +: BEAM_W];
    result.replace      = result.on & hits[code];
    result.last         = lane_index == last_lane_q;
    result.first_active = first & active;
    result.read_needed  = first & active & ~(work_beam_valid & (result.rx == work_beam));
    result.dirty        = (dirty_before & ~first) | result.replace;
    result.write_needed = (code == '1) & active & result.dirty;
    return result;
  endfunction

  assign next_lane = slot_lane + 1'b1;

  always_comb begin
    decode_same = decode(slot_lane, context_rx[0], context_row[0], context_hit[0], group_dirty, context_count != '0);
    if (slot_lane == LANE_W'(LANES - 1)) begin
      decode_next = decode(next_lane, context_rx[1], context_row[1], context_hit[1], current.dirty, context_count > CONTEXT_W'(1));
    end
    else begin
      decode_next = decode(next_lane, context_rx[0], context_row[0], context_hit[0], current.dirty, context_count != '0);
    end
  end

  // A share read that would meet the previous group's write waits one cycle.
  assign share_stall = current.read_needed & stage_write[6];

  assign can_pop = ~rst
                 & current.valid
                 & ~rebuild_busy
                 & ~halt
                 & (~current.on | (credit_count != '0))
                 & ~share_stall;
  assign pop          = energy_valid & can_pop;
  assign energy_pop   = pop;
  assign pop_message  = pop & current.on;
  assign pop_possible = current.valid & ~rebuild_busy & ~halt & (~current.on | (credit_count != '0));

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      current         <= '0;
      slot_lane       <= '0;
      group_dirty     <= 1'b0;
      work_beam       <= '0;
      work_beam_valid <= 1'b0;
    end
    else begin
      current <= pop ? decode_next : decode_same;
      if (pop) begin
        slot_lane   <= next_lane;
        group_dirty <= current.dirty;
      end
      if (pop && current.first_active) begin
        work_beam       <= current.rx;
        work_beam_valid <= 1'b1;
      end
      if (rebuild_start) begin
        work_beam_valid <= 1'b0;
      end
    end
  end

  // Egress credits: one per message in flight or queued
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_W'(EGRESS_DEPTH);
    end
    else if (pop_message && !credit_return) begin
      credit_count <= credit_count - 1'b1;
    end
    else if (!pop_message && credit_return) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && pop) begin
      assert (energy_lane == slot_lane);
    end
    if (!rst && context_push) begin
      assert (context_count != CONTEXT_W'(CONTEXT_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline flags
  // --------------------------------------------------------------------------

  // Share group read in stage 1 and write in stage 7 travel as markers, also
  // for a disabled first or last lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_read  <= '0;
      stage_write <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-1:1], pop_message};
      stage_read  <= {stage_read[5:1], pop & current.read_needed};
      stage_write <= {stage_write[6:1], pop & current.write_needed};
    end
  end

  assign pipe_empty = ~(|stage_valid) & ~(|stage_read) & ~(|stage_write) & ~rebuild_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_drained <= 1'b0;
    end
    else begin
      slot_drained <= pipe_empty & (context_count == '0) & ~push_pending & ~push_ready & ~field_start;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  assign stage_load[1] = pop_message | (pop & (current.read_needed | current.write_needed));
  assign stage_load[2] = stage_valid[1] | stage_read[1] | stage_write[1];
  assign stage_load[3] = stage_valid[2] | stage_read[2] | stage_write[2];
  assign stage_load[4] = stage_valid[3] | stage_read[3] | stage_write[3];
  assign stage_load[5] = stage_valid[4] | stage_read[4] | stage_write[4];
  assign stage_load[6] = stage_valid[5] | stage_read[5] | stage_write[5];
  assign stage_load[7] = stage_valid[6] | stage_write[6];

  for (genvar stage = 8; stage <= STAGES; stage++) begin : g_stage_load
    assign stage_load[stage] = stage_valid[stage-1];
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    imb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Slot fields carried down the pipeline
  // --------------------------------------------------------------------------

  // Each stage register gets its own block, for its own gated clock.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_carry
    logic [LANE_W-1:0] lane_q;
    logic [BEAM_W-1:0] tx_q;
    logic [BEAM_W-1:0] rx_q;
    logic              last_q;

    if (stage == 1) begin : g_issue
      always_ff @(posedge stage_clk[stage]) begin
        lane_q <= slot_lane;
        tx_q   <= current.tx;
        rx_q   <= current.rx;
        last_q <= current.last;
      end
    end
    else begin : g_follow
      always_ff @(posedge stage_clk[stage]) begin
        lane_q <= lane[stage-1];
        tx_q   <= tx[stage-1];
        rx_q   <= rx[stage-1];
        last_q <= last[stage-1];
      end
    end

    assign lane[stage] = lane_q;
    assign tx[stage]   = tx_q;
    assign rx[stage]   = rx_q;
    assign last[stage] = last_q;
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : g_carry_replace
    logic replace_q;

    if (stage == 1) begin : g_issue
      always_ff @(posedge stage_clk[stage]) begin
        replace_q <= current.replace;
      end
    end
    else begin : g_follow
      always_ff @(posedge stage_clk[stage]) begin
        replace_q <= replace[stage-1];
      end
    end

    assign replace[stage] = replace_q;
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_carry_energy
    logic [ENERGY_W-1:0] energy_q;

    if (stage == 1) begin : g_issue
      always_ff @(posedge stage_clk[stage]) begin
        energy_q <= energy_value;
      end
    end
    else begin : g_follow
      always_ff @(posedge stage_clk[stage]) begin
        energy_q <= (stage == 4) ? energy[stage-1] | ENERGY_W'(s3_floor) : energy[stage-1];
      end
    end

    assign energy[stage] = energy_q;
  end

  // Average floor with k = 0: P' is then x itself, so a silent pair's
  // energy goes on as 1. k holds for the whole slot, so stage 4 sees the
  // same k.
  assign s3_floor = (energy[3] == '0) & (ema_shift_q == '0);

  // --------------------------------------------------------------------------
  // Stages 1 to 3: power bank read, entry returned from the bank
  // --------------------------------------------------------------------------

  // Only the bank read in stage 1 drives its entry in stage 3.
  always_comb begin
    read_entry_any = '0;
    for (int code = 0; code < CODES; code++) begin
      read_entry_any = read_entry_any | power_read_entry[code];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_power <= read_entry_any;
  end

  // --------------------------------------------------------------------------
  // Stage 4: difference x - P, own share entry
  // --------------------------------------------------------------------------

  assign s4_difference = $signed({(POWER_W + 1 - ENERGY_W)'(0), energy[4]}) - $signed({1'b0, s4_power});

  // Own share entry as stage 7 will see it. Until the group's first slot has
  // passed stage 6, the group's word is still the share bank's held word.
  // No slot of the same code is close enough to change the entry meanwhile.
  assign s4_code  = lane[4][CODE_W-1:0];
  assign s4_share = (stage_read[4] | stage_read[5] | stage_read[6]) ? share_held_word[POWER_W*s4_code +: POWER_W]
                                                                    : work_word[POWER_W*s4_code +: POWER_W];

  // Average floor with P <= 1 and x = 0: the shifted difference is then -P,
  // so P + 1 in both stage 6 sums gives P' = 1 and an aggregate change of
  // 1 - share. P + 1 touches only the two low bits.
  assign s4_floor = (energy[4] == '0) & (s4_power[POWER_W-1:1] == '0);

  // An empty entry takes x: with P = 0 the difference is x, shifted by zero.
  always_ff @(posedge stage_clk[5]) begin
    s5_power      <= {s4_power[POWER_W-1:2], s4_power[1] | (s4_floor & s4_power[0]), s4_power[0] ^ s4_floor};
    s5_difference <= s4_difference;
    s5_shift      <= (s4_power == '0) ? '0 : ema_shift_q;
    s5_share      <= s4_share;
  end

  // --------------------------------------------------------------------------
  // Stage 5: arithmetic shift, differences to the own share entry
  // --------------------------------------------------------------------------

  assign s5_shifted = s5_difference >>> s5_shift;

  assign s5_chain = lane[5][LANE_W-1:CODE_W];

  always_ff @(posedge stage_clk[6]) begin
    s6_power       <= s5_power;
    s6_shifted     <= s5_shifted;
    s6_power_share <= $signed({1'b0, s5_power}) - $signed({1'b0, s5_share});
    s6_base        <= $signed({1'b0, noise_floor_q[NOISE_W*s5_chain +: NOISE_W]}) - $signed({1'b0, s5_share});
  end

  // --------------------------------------------------------------------------
  // Stage 6: new average and aggregate change
  // --------------------------------------------------------------------------

  // Sum wraps modulo 2^32 and lands between P and x. The aggregate changes
  // by P' - share when the entry is replaced.
  assign s6_new_power = s6_power + s6_shifted[POWER_W-1:0];
  assign s6_delta     = replace[6] ? s6_power_share + s6_shifted : '0;

  always_ff @(posedge stage_clk[7]) begin
    s7_power <= s6_new_power;
    s7_base  <= s6_base;
    s7_delta <= s6_delta;
  end

  // --------------------------------------------------------------------------
  // Stage 7: power write, share update, denominator, log2 P' begins
  // --------------------------------------------------------------------------

  assign s7_code = lane[7][CODE_W-1:0];

  // D = N0 + aggregate - own share, the same before and after the replacement
  assign s7_denom = {{(DENOM_W-POWER_W-1){s7_base[POWER_W]}}, s7_base} + DENOM_W'(aggregate);

  imb_log2 #(
    .WIDTH (POWER_W)
  ) u_log_power (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[7]),
    .value   (s7_power),
    .result  (s8_log_power)
  );

  always_ff @(posedge stage_clk[8]) begin
    s8_power <= s7_power;
    s8_denom <= s7_denom;
  end

  // --------------------------------------------------------------------------
  // Working share word and aggregate
  // --------------------------------------------------------------------------

  // The word of a chain group enters the working register as its first slot
  // leaves stage 6, unless the group before had the same receive beam: the
  // word then stays, with every update of that group in it.
  assign work_commit = stage_valid[7] & replace[7];
  assign work_load   = stage_read[6] | rebuild_stage[2];

  // Sum of the held share word: a carry-save tree in the cycle after the
  // read, then one carry-propagate add, both before the group's word enters
  // the working register.
  function automatic logic [2*AGG_W-1:0] compress(input logic [AGG_W-1:0] a,
                                                  input logic [AGG_W-1:0] b,
                                                  input logic [AGG_W-1:0] c);
    logic [AGG_W-1:0] sum;
    logic [AGG_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    logic [AGG_W-1:0] term [CODES];
    logic [AGG_W-1:0] level1 [6];
    logic [AGG_W-1:0] level2 [4];
    logic [AGG_W-1:0] level3 [3];
    for (int code = 0; code < CODES; code++) begin
      term[code] = AGG_W'(share_held_word[POWER_W*code +: POWER_W]);
    end
    {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
    {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
    level1[4] = term[6];
    level1[5] = term[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {held_carry, held_sum} = compress(level3[0], level3[1], level3[2]);
  end

  imb_clock_gate u_held_sum_gate (
    .clk         (clk),
    .enable      (stage_read[3]),
    .test_enable (scan_en),
    .gated_clk   (held_sum_clk)
  );

  always_ff @(posedge held_sum_clk) begin
    held_sum_q   <= held_sum;
    held_carry_q <= held_carry;
  end

  imb_clock_gate u_held_total_gate (
    .clk         (clk),
    .enable      (stage_read[4]),
    .test_enable (scan_en),
    .gated_clk   (held_total_clk)
  );

  always_ff @(posedge held_total_clk) begin
    held_total_q <= held_sum_q + held_carry_q;
  end

  imb_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load | work_commit),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (rebuild_stage[2]) begin
      work_word <= rebuild_word;
    end
    else if (stage_read[6]) begin
      work_word <= share_held_word;
      aggregate <= held_total_q;
    end
    else begin
      for (int code = 0; code < CODES; code++) begin
        if (s7_code == CODE_W'(code)) begin
          work_word[POWER_W*code +: POWER_W] <= s7_power;
        end
      end
      aggregate <= aggregate + {{(AGG_W-POWER_W-1){s7_delta[POWER_W]}}, s7_delta};
    end
  end

  // Beam of the word in the working register, for read-back
  always_ff @(posedge clk) begin
    if (rst || halt || rebuild_start) begin
      work_tag_valid <= 1'b0;
      work_tag       <= '0;
    end
    else if (stage_read[6]) begin
      work_tag_valid <= 1'b1;
      work_tag       <= rx[6];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 8 and 9: log2 P' ends, log2 D
  // --------------------------------------------------------------------------

  imb_log2 #(
    .WIDTH (DENOM_W)
  ) u_log_denom (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[8]),
    .value   (s8_denom),
    .result  (s9_log_denom)
  );

  always_ff @(posedge stage_clk[9]) begin
    s9_power     <= s8_power;
    s9_log_power <= s8_log_power;
  end

  always_ff @(posedge stage_clk[10]) begin
    s10_power     <= s9_power;
    s10_log_power <= s9_log_power;
    s10_log_denom <= s9_log_denom;
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturated SINR
  // --------------------------------------------------------------------------

  assign s10_difference = $signed({s10_log_power[LOG_W-1], s10_log_power}) - $signed({s10_log_denom[LOG_W-1], s10_log_denom});

  always_comb begin
    s10_sinr = s10_difference[LOG_W-1:0];
    if (s10_difference[LOG_W] != s10_difference[LOG_W-1]) begin
      s10_sinr = {s10_difference[LOG_W], {(LOG_W-1){~s10_difference[LOG_W]}}};
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    s11_power <= s10_power;
    s11_sinr  <= s10_sinr;
  end

  // --------------------------------------------------------------------------
  // Stage 11: SINR write and message
  // --------------------------------------------------------------------------

  assign message = {last[11], lane[11], tx[11], rx[11], s11_power, s11_sinr};

  // --------------------------------------------------------------------------
  // Power banks
  // --------------------------------------------------------------------------

  // Slot reads in stage 1 and writes in stage 7. Bank n is next used eight
  // slots later, after its write.
  assign power_read_select = rebuild_reading ? rebuild_index[1:0] : rx[1][1:0];

  for (genvar code = 0; code < CODES; code++) begin : g_power
    assign power_slot_read[code]   = stage_valid[1] & (lane[1][CODE_W-1:0] == CODE_W'(code));
    assign power_slot_write[code]  = stage_valid[7] & (s7_code == CODE_W'(code));
    assign power_read_back[code]   = rb_issue & (rb_space == RB_POWER) & (rb_bank == CODE_W'(code));
    assign power_access[code]      = power_slot_read[code] | power_slot_write[code] | rebuild_reading | clear_writing | power_read_back[code];
    assign power_write[code]       = power_slot_write[code] | clear_writing;
    assign power_read_engine[code] = power_slot_read[code] | rebuild_reading;

    always_comb begin
      power_address[code] = rb_word;
      if (power_slot_write[code]) begin
        power_address[code] = {tx[7], rx[7][BEAM_W-1:2]};
      end
      else if (power_slot_read[code]) begin
        power_address[code] = {tx[1], rx[1][BEAM_W-1:2]};
      end
      else if (rebuild_reading) begin
        power_address[code] = {sched_beam_q[BEAM_W*code +: BEAM_W], rebuild_index[BEAM_W-1:2]};
      end
      else if (clear_writing) begin
        power_address[code] = clear_address;
      end
    end

    imb_power_bank u_power (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .access          (power_access[code]),
      .write           (power_write[code]),
      .clear           (clear_writing),
      .address          (power_address[code]),
      .write_entry      (rx[7][1:0]),
      .entry_value      (s7_power),
      .read_engine      (power_read_engine[code]),
      .read_select      (power_read_select),
      .keep_word        (power_slot_read[code]),
      .read_back        (power_read_back[code]),
      .read_back_select (rb_entry[1:0]),
      .read_entry      (power_read_entry[code]),
      .read_back_entry (power_read_back_entry[code])
    );
  end

  // --------------------------------------------------------------------------
  // SINR banks
  // --------------------------------------------------------------------------

  // Reads in stage 4 and writes in stage 11, one cycle before bank n can be
  // read again.
  for (genvar code = 0; code < CODES; code++) begin : g_sinr
    assign sinr_slot_read[code]  = stage_valid[4] & (lane[4][CODE_W-1:0] == CODE_W'(code));
    assign sinr_slot_write[code] = stage_valid[11] & (lane[11][CODE_W-1:0] == CODE_W'(code));
    assign sinr_read_back[code]  = rb_issue & (rb_space == RB_SINR) & (rb_bank == CODE_W'(code));
    assign sinr_access[code]     = sinr_slot_read[code] | sinr_slot_write[code] | clear_writing | sinr_read_back[code];
    assign sinr_write[code]      = sinr_slot_write[code] | clear_writing;

    always_comb begin
      sinr_address[code] = rb_word;
      if (sinr_slot_write[code]) begin
        sinr_address[code] = {tx[11], rx[11][BEAM_W-1:2]};
      end
      else if (sinr_slot_read[code]) begin
        sinr_address[code] = {tx[4], rx[4][BEAM_W-1:2]};
      end
      else if (clear_writing) begin
        sinr_address[code] = clear_address;
      end
    end

    imb_sinr_bank u_sinr (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .access          (sinr_access[code]),
      .write           (sinr_write[code]),
      .clear           (clear_writing),
      .address          (sinr_address[code]),
      .write_entry      (rx[11][1:0]),
      .entry_value      (s11_sinr),
      .keep_word        (sinr_slot_read[code]),
      .read_back        (sinr_read_back[code]),
      .read_back_select (rb_entry[1:0]),
      .read_back_entry (sinr_read_back_entry[code])
    );
  end

  // --------------------------------------------------------------------------
  // Share memory
  // --------------------------------------------------------------------------

  // Group reads in stage 1 and group writes in stage 7
  assign share_clear_write = clear_writing & (clear_address < BANK_ADDR_W'(SHARE_WORDS));
  assign share_read_back   = rb_issue & (rb_space == RB_SHARE);
  assign share_write       = stage_write[7] | rebuild_stage[3] | share_clear_write;
  assign share_access      = stage_read[1] | share_write | share_read_back;
  assign share_merge       = stage_write[7] & work_commit;

  always_comb begin
    share_address = rb_word[SHARE_ADDR_W-1:0];
    if (stage_write[7]) begin
      share_address = SHARE_ADDR_W'(rx[7]);
    end
    else if (stage_read[1]) begin
      share_address = SHARE_ADDR_W'(rx[1]);
    end
    else if (rebuild_stage[3]) begin
      share_address = SHARE_ADDR_W'(rebuild_stage_index[3]);
    end
    else if (clear_writing) begin
      share_address = clear_address[SHARE_ADDR_W-1:0];
    end
  end

  imb_share_bank u_share (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .access          (share_access),
    .write           (share_write),
    .clear           (clear_writing),
    .address          (share_address),
    .write_word       (work_word),
    .merge            (share_merge),
    .write_entry      (s7_code),
    .entry_value      (s7_power),
    .keep_word        (stage_read[1]),
    .read_back        (share_read_back),
    .read_back_select (rb_entry),
    .held_word       (share_held_word),
    .read_back_entry (share_read_back_entry)
  );

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  // Four-phase handshake with the register file. The read is placed in a cycle
  // in which the target macro is free, decided a cycle ahead from registers.
  // A share word held in the working register is newer than the macro, which
  // is written only at the end of the chain group, so it is answered from there.
  assign rb_accept = rb_req & ~rb_wait & ~rb_issue & ~rb_flight1 & ~rb_flight2 & ~rb_ack & ~halt;

  imb_clock_gate u_rb_decode_gate (
    .clk         (clk),
    .enable      (rb_accept),
    .test_enable (scan_en),
    .gated_clk   (rb_decode_clk)
  );

  // Index is {code, tx, rx} for the matrices and {rx, n} for the shares
  always_ff @(posedge rb_decode_clk) begin
    rb_space <= rb_addr[RB_ADDR_W-1 -: 2];
    rb_bank  <= rb_addr[12:10];
    rb_word  <= rb_addr[9:2];
    rb_entry <= {1'b0, rb_addr[1:0]};
    rb_null  <= rb_addr[RB_ADDR_W-1 -: 2] == 2'd0;
    if (rb_addr[RB_ADDR_W-1 -: 2] == RB_SHARE) begin
      rb_word  <= BANK_ADDR_W'(rb_addr[7:3]);
      rb_entry <= rb_addr[2:0];
      rb_null  <= rb_addr[12:8] != '0;
    end
  end

  // Use of the target macro in the next cycle, from registers only. For a
  // power bank, a slot of its code may issue now and read it next; stage 6
  // becomes the write. For a SINR bank, stages 3 and 10 become the read and
  // the write. For the shares, a group's first slot may issue now, and
  // stage 6 becomes the group write.
  assign power_busy_next = (pop_possible & (slot_lane[CODE_W-1:0] == rb_bank))
                         | (stage_valid[6] & (lane[6][CODE_W-1:0] == rb_bank))
                         | rebuild_request
                         | rebuild_reading;
  assign sinr_busy_next  = (stage_valid[3] & (lane[3][CODE_W-1:0] == rb_bank))
                         | (stage_valid[10] & (lane[10][CODE_W-1:0] == rb_bank));
  assign share_busy_next = (pop_possible & current.read_needed) | stage_write[6] | rebuild_stage[2];

  always_comb begin
    case (rb_space)
      RB_POWER: rb_free_next = ~power_busy_next;
      RB_SINR:  rb_free_next = ~sinr_busy_next;
      default:  rb_free_next = ~share_busy_next;
    endcase
  end

  assign rb_share_hit = (rb_space == RB_SHARE) & work_tag_valid & (work_tag == rb_word[BEAM_W-1:0]);
  assign rb_direct    = rb_wait & rb_req & ~halt & (rb_null | rb_share_hit);
  assign rb_respond   = rb_req & (rb_flight2 | rb_direct);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wait    <= 1'b0;
      rb_issue   <= 1'b0;
      rb_flight1 <= 1'b0;
      rb_flight2 <= 1'b0;
      rb_ack     <= 1'b0;
    end
    else begin
      rb_issue   <= rb_wait & rb_req & ~halt & ~rb_null & ~rb_share_hit & rb_free_next;
      rb_wait    <= rb_accept | (rb_wait & rb_req & ~halt & ~rb_direct & ~(~rb_null & ~rb_share_hit & rb_free_next));
      rb_flight1 <= rb_issue;
      rb_flight2 <= rb_flight1 & rb_req;
      rb_ack     <= rb_respond | (rb_ack & rb_req);
    end
  end

  always_comb begin
    case (rb_space)
      RB_POWER: rb_value = power_read_back_entry[rb_bank];
      RB_SINR:  rb_value = AXIL_DATA_W'($signed(sinr_read_back_entry[rb_bank]));
      default:  rb_value = share_read_back_entry;
    endcase
    if (!rb_flight2) begin
      rb_value = rb_null ? '0 : work_word[POWER_W*rb_entry +: POWER_W];
    end
  end

  imb_clock_gate u_rb_data_gate (
    .clk         (clk),
    .enable      (rb_respond | rst),
    .test_enable (scan_en),
    .gated_clk   (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    if (rst) begin
      rb_data <= '0;
    end
    else begin
      rb_data <= rb_value;
    end
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  imb_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (stage_valid[11]),
    .push_data     (message),
    .credit_return (credit_return),
    .upd_data      (upd_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready)
  );

endmodule
