// Column-step sequencer

module zeq_column_seq #(
  parameter int LANES = 4,
  parameter int ROWS = 2,
  parameter int SLOT_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // WEIGHTS operation
  input  logic                   wt_start,
  input  logic                   wt_cbank,
  input  logic                   wt_wbank,
  input  logic [6:0]             wt_count,
  input  logic [15:0]            wt_noise_var,
  output logic                   wt_busy,
  output logic                   wt_done,

  // Equalizer requests
  input  logic                   eq_request,
  output logic                   eq_grant,

  // Channel pair read port and tile loader
  output logic                   ch_rd_en,
  output logic                   ch_rd_bank,
  output logic [7:0]             ch_rd_addr,
  output logic                   load_en,
  output logic                   load_reload,
  output logic [1:0]             load_tile,
  output logic [1:0]             load_col,
  output logic [15:0]            load_sigma,

  // Read stage
  output logic                   s1_valid,
  output logic [1:0]             s1_tile,
  output logic [SLOT_WIDTH-1:0]  s1_slot,
  output logic [1:0]             s1_col_a,
  output logic [1:0]             s1_col_b,
  output logic [1:0]             s1_x_src,
  output logic                   s1_e_src,
  output logic [3:0]             s1_min_row,
  output logic [3:0]             s1_lead,
  output logic [SLOT_WIDTH-1:0]  s1_slot_r,
  output logic [1:0]             s1_col_r,
  input  logic [LANES*32-1:0]    lane_r_data,

  // Operand stage
  output logic [SLOT_WIDTH-1:0]  s2_slot,
  output logic [1:0]             s2_y_src,
  output logic                   s2_conj_x,
  output logic                   s2_negate,
  output logic [31:0]            bus,

  // Post-add stage
  output logic                   s4_first,
  output logic                   s4_init,
  output logic [3:0]             s4_init_shift,
  output logic                   s4_conj_e,

  // Accumulate stage
  output logic [4:0]             s5_shift,
  output logic [4:0]             s5_lead_shift,
  output logic                   s5_force_one,
  output logic                   s5_add_e,

  // Saturate and write stage
  output logic                   s7_write,
  output logic [1:0]             s7_tile,
  output logic [SLOT_WIDTH-1:0]  s7_slot,
  output logic [1:0]             s7_col,
  input  logic [LANES*32-1:0]    lane_result,

  // Weight pair write port
  output logic                   wt_wr_en,
  output logic                   wt_wr_bank,
  output logic [7:0]             wt_wr_addr,
  output logic [127:0]           wt_wr_data,

  // Scalar unit
  output logic                   norm_start,
  output logic [1:0]             norm_tile,
  output logic [1:0]             norm_col,
  output logic                   coeff_start,
  output logic [1:0]             coeff_tile,
  output logic [1:0]             coeff_col,
  input  logic [31:0]            reflector_bus,
  input  logic [4:0]             reflector_shift,
  input  logic [4:0]             reflector_lead_shift,
  input  logic                   reflector_force_one,
  output logic [1:0]             coeff_read_tile,
  output logic [1:0]             coeff_read_col,
  input  logic [31:0]            coeff_value,
  input  logic [4:0]             coeff_shift,
  output logic [1:0]             diag_read_tile,
  output logic [1:0]             diag_read_col,
  input  logic [31:0]            diag_value,
  input  logic [4:0]             diag_exp
);

  // Step kinds
  localparam logic [3:0] K_LOAD = 4'd0;
  localparam logic [3:0] K_NORM = 4'd1;
  localparam logic [3:0] K_DOT = 4'd2;
  localparam logic [3:0] K_UPDATE = 4'd3;
  localparam logic [3:0] K_RELOAD = 4'd4;
  localparam logic [3:0] K_FWD_SCALE = 4'd5;
  localparam logic [3:0] K_FWD_MAC = 4'd6;
  localparam logic [3:0] K_BACK_SCALE = 4'd7;
  localparam logic [3:0] K_BACK_MAC = 4'd8;
  localparam logic [3:0] K_REFLECT = 4'd9;
  localparam logic [3:0] K_EQUALIZE = 4'd10;
  localparam logic [3:0] K_END = 4'd11;

  // Operand sources
  localparam logic [1:0] X_PORT_A = 2'd0;
  localparam logic [1:0] X_PORT_B = 2'd1;
  localparam logic [1:0] X_WEIGHT = 2'd2;
  localparam logic [1:0] Y_OWN = 2'd0;
  localparam logic [1:0] Y_BUS = 2'd1;
  localparam logic [1:0] Y_SCALAR = 2'd2;
  localparam logic [1:0] Y_SAMPLE = 2'd3;

  // Timing, in cycles from a grant
  localparam int SOLVE_SLOTS = ROWS - 1;
  localparam int FIRST_SOLVE_SLOT = 1;
  localparam int REFLECT_START = ROWS + 12;
  localparam int EQ_START = 4;
  localparam int EQ_CYCLES = 4 * SOLVE_SLOTS;
  localparam int BOOK_BITS = 2 * ROWS + 14;
  // Norm passes may not follow each other at these distances, so that the
  // scalar unit's registers and its rsqrt input are never shared
  localparam logic [10:0] NORM_FORBID = 11'b110_0000_1111;
  // The next pass reads rows 4 to 7 first, in the order in which the reflector
  // and update passes write them, so it may start ROWS - 1 cycles before the
  // last row is written
  localparam int DONE_NORM = ROWS + 17;
  localparam int DONE_LAST_NORM = ROWS;
  localparam int DONE_DOT = ROWS + 10;
  localparam int DONE_UPDATE = 7;
  localparam int DONE_SCALE = SOLVE_SLOTS + 6;
  // Norm 0 reads only column 0, the first word of the load
  localparam int DONE_LOAD = 4;
  // A reload leaves the wait counters alone, because each solve step checks
  // that the reloaded word of its own column has landed
  localparam int DONE_RELOAD = 1;
  // End a tile 3 cycles after its last back scale. The next load writes its
  // first word 6 cycles after the end, so after that scale's write.
  localparam logic [2:0] END_ALLOWANCE = 3'd4;
  localparam int LAST_STEP = 32;

  // Numeric constants of the solves
  localparam logic [3:0] FWD_ALIGN = 4'd13;
  localparam logic [3:0] BACK_ALIGN = 4'd6;
  localparam logic [4:0] FWD_ROUND = 5'd15;
  localparam logic [4:0] BACK_ROUND = 5'd11;
  localparam logic [4:0] FIRST_FWD_SHIFT = 5'd2;
  localparam logic [4:0] LAST_BACK_SHIFT = 5'd9;
  localparam logic [4:0] BACK_SHIFT = 5'd4;

  // Tile program
  function automatic logic [3:0] step_kind(logic [5:0] step);
    case (step)
      6'd0: return K_LOAD;
      6'd1, 6'd8, 6'd13, 6'd18: return K_NORM;
      6'd2, 6'd3, 6'd4, 6'd9, 6'd10, 6'd14: return K_DOT;
      6'd5, 6'd6, 6'd7, 6'd11, 6'd12, 6'd15: return K_UPDATE;
      6'd16, 6'd19: return K_RELOAD;
      6'd17, 6'd21, 6'd23, 6'd25: return K_FWD_SCALE;
      6'd20, 6'd22, 6'd24: return K_FWD_MAC;
      6'd26, 6'd28, 6'd30, 6'd32: return K_BACK_SCALE;
      default: return K_BACK_MAC;
    endcase
  endfunction

  // Column j of a norm or update step, layer l of a solve step, first word of a reload
  function automatic logic [1:0] step_col(logic [5:0] step);
    case (step)
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd16, 6'd17, 6'd31, 6'd32: return 2'd0;
      6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd20, 6'd21, 6'd29, 6'd30: return 2'd1;
      6'd13, 6'd14, 6'd15, 6'd22, 6'd23, 6'd27, 6'd28: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Column k of an update step, last word of a reload
  function automatic logic [1:0] step_target(logic [5:0] step);
    case (step)
      6'd2, 6'd5: return 2'd1;
      6'd3, 6'd6, 6'd9, 6'd11, 6'd16: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Steps that wait on their wait counter
  function automatic logic step_waits(logic [5:0] step);
    case (step)
      6'd3, 6'd4, 6'd6, 6'd7, 6'd10, 6'd12, 6'd16, 6'd19: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // Steps that wait on the solve counter and on their reloaded column
  function automatic logic step_solves(logic [5:0] step);
    return step == 6'd17 || step >= 6'd20;
  endfunction

  // Counter value at which a waiting step may issue. The leading update of a
  // column depends on the first dot before it, and a norm pass on the first
  // update before it. Each later dot or update holds the lane for ROWS cycles,
  // so the counter, which follows the last one, may be ROWS cycles higher for
  // each. A forward multiply-accumulate reads the column of the scale before it
  // as its last product, l - 1 cycles after its first.
  function automatic logic [2:0] step_allowance(logic [5:0] step);
    case (step)
      6'd5, 6'd8: return 3'(2 * ROWS);
      6'd11, 6'd13: return 3'(ROWS);
      6'd22: return 3'd1;
      6'd24: return 3'd2;
      6'(LAST_STEP + 1): return END_ALLOWANCE;
      default: return 3'd0;
    endcase
  endfunction

  // Read-stage cycles of a lane step
  function automatic int step_length(logic [3:0] kind, logic [1:0] col);
    case (kind)
      K_NORM, K_DOT, K_UPDATE: return ROWS;
      K_FWD_MAC: return SOLVE_SLOTS * int'(col);
      K_BACK_MAC: return SOLVE_SLOTS * (3 - int'(col));
      default: return SOLVE_SLOTS;
    endcase
  endfunction

  function automatic int step_done(logic [3:0] kind, logic [1:0] col);
    case (kind)
      K_LOAD: return DONE_LOAD;
      K_RELOAD: return DONE_RELOAD;
      K_NORM: return (col == 2'd3) ? DONE_LAST_NORM : DONE_NORM;
      K_DOT: return DONE_DOT;
      K_UPDATE: return DONE_UPDATE;
      K_FWD_MAC, K_BACK_MAC: return step_length(kind, col) + 6;
      default: return DONE_SCALE;
    endcase
  endfunction

  // WEIGHTS operation state
  logic        active_q;
  logic        cbank_q;
  logic        wbank_q;
  logic [6:0]  count_q;
  logic [6:0]  next_sub_q;
  logic [6:0]  finished_q;
  logic [3:0]  drain_q;
  logic        all_finished;

  // Take the rounded root of NOISE_VAR * 2^10
  logic [25:0] radicand_q;
  logic [14:0] remainder_q;
  logic [13:0] root_q;
  logic [3:0]  root_steps_q;
  logic        sigma_ready_q;
  logic [15:0] sigma_q;
  logic [16:0] trial_remainder;
  logic [15:0] trial_divisor;

  assign trial_remainder = {remainder_q, radicand_q[25:24]};
  assign trial_divisor = {root_q, 2'b01};

  always_ff @(posedge clk) begin
    if (wt_start) begin
      radicand_q <= {wt_noise_var, 10'd0};
      remainder_q <= 15'd0;
      root_q <= 14'd0;
    end else if (root_steps_q != 4'd0) begin
      radicand_q <= {radicand_q[23:0], 2'b00};
      if (trial_remainder >= 17'(trial_divisor)) begin
        remainder_q <= 15'(trial_remainder - 17'(trial_divisor));
        root_q <= {root_q[12:0], 1'b1};
      end else begin
        remainder_q <= trial_remainder[14:0];
        root_q <= {root_q[12:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_steps_q <= 4'd0;
      sigma_ready_q <= 1'b0;
    end else if (wt_start) begin
      root_steps_q <= 4'd13;
      sigma_ready_q <= 1'b0;
    end else if (root_steps_q != 4'd0) begin
      root_steps_q <= root_steps_q - 4'd1;
      sigma_ready_q <= (root_steps_q == 4'd1);
    end
  end

  logic active_sigma_q;

  always_ff @(posedge clk) begin
    if (sigma_ready_q && !active_sigma_q) begin
      sigma_q <= 16'(root_q) + 16'(15'(remainder_q) > 15'(root_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || wt_start) begin
      active_sigma_q <= 1'b0;
    end else if (sigma_ready_q) begin
      active_sigma_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_start) begin
      cbank_q <= wt_cbank;
      wbank_q <= wt_wbank;
      count_q <= wt_count;
    end
  end

  // Tile state, with one wait counter for the reduction and one for the solves
  logic        tile_busy_q [4];
  logic [5:0]  tile_sub_q [4];
  logic [5:0]  tile_step_q [4];
  logic [4:0]  tile_wait_q [4];
  logic [4:0]  tile_solve_wait_q [4];
  logic        tile_clear_q [4];
  logic [3:0]  tile_landed_q [4];
  logic [1:0]  head_q;
  logic [1:0]  next_tile_q;

  // Book read cycles, bit i for i cycles ahead
  logic [BOOK_BITS-1:0] booked_q;
  logic [10:0]          norm_history_q;

  function automatic logic [BOOK_BITS-1:0] span(int first, int length);
    logic [BOOK_BITS-1:0] bits;
    bits = '0;
    for (int index = 0; index < BOOK_BITS; index++) begin
      if (index >= first && index < first + length) begin
        bits[index] = 1'b1;
      end
    end
    return bits;
  endfunction

  localparam logic [BOOK_BITS-1:0] EQ_SPAN = span(EQ_START, EQ_CYCLES);
  localparam logic [BOOK_BITS-1:0] REFLECT_SPAN = span(REFLECT_START, ROWS);

  // Decode each tile's next step into registers, so that the grant starts
  // from flops and not from the step program
  localparam int DONE_BITS = 5;

  function automatic logic [3:0] kind_of(logic [5:0] step);
    if (step == 6'd0) begin
      return K_LOAD;
    end
    if (step == 6'(LAST_STEP + 1)) begin
      return K_END;
    end
    return step_kind(step);
  endfunction

  function automatic logic [BOOK_BITS-1:0] span_of(logic [5:0] step);
    logic [BOOK_BITS-1:0] bits;
    bits = span(2, step_length(kind_of(step), step_col(step)));
    if (kind_of(step) == K_NORM && step_col(step) != 2'd3) begin
      bits = bits | REFLECT_SPAN;
    end
    return bits;
  endfunction

  logic [3:0]           tile_kind_q [4];
  logic [1:0]           tile_col_q [4];
  logic [1:0]           tile_target_q [4];
  logic [BOOK_BITS-1:0] tile_span_q [4];
  logic [DONE_BITS-1:0] tile_done_q [4];
  logic                 tile_waits_q [4];
  logic                 tile_issuable_q [4];
  logic                 tile_reflects_q [4];
  logic [2:0]           tile_allowance_q [4];
  logic                 tile_solves_q [4];

  // Find ready tile steps
  logic [3:0]           tile_kind [4];
  logic [1:0]           tile_col [4];
  logic [3:0]           tile_ready;
  logic [3:0]           tile_norm_ready;
  logic [BOOK_BITS-1:0] tile_span [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_kind[t] = tile_kind_q[t];
      tile_col[t] = tile_col_q[t];
      tile_span[t] = tile_span_q[t];
      tile_ready[t] = tile_busy_q[t] && tile_issuable_q[t] && tile_clear_q[t]
                      && (tile_span_q[t] & booked_q) == '0
                      && (tile_kind_q[t] != K_NORM || (norm_history_q & NORM_FORBID) == '0)
                      && (!tile_solves_q[t] || tile_landed_q[t][tile_col_q[t]]);
      tile_norm_ready[t] = tile_ready[t] && tile_kind_q[t] == K_NORM;
    end
  end

  // Grant the equalizer, then a norm pass, then any step, each from the oldest
  // tile. Norm passes go first because each one starts a tile's longest wait.
  logic       tile_grant;
  logic [1:0] grant_tile;
  logic [3:0] grant_ready;

  assign eq_grant = eq_request && (EQ_SPAN & booked_q) == '0;
  assign grant_ready = (tile_norm_ready != 4'd0) ? tile_norm_ready : tile_ready;

  always_comb begin
    tile_grant = 1'b0;
    grant_tile = head_q;
    if (!eq_grant) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (grant_ready[2'(head_q + 2'(offset))]) begin
          tile_grant = 1'b1;
          grant_tile = 2'(head_q + 2'(offset));
        end
      end
    end
  end

  // Grant a reload, then a new subcarrier
  logic [1:0] loader_busy_q;
  logic       loader_grant;
  logic       loader_reload;
  logic [1:0] loader_tile;
  logic [1:0] loader_first;
  logic [1:0] loader_last;
  logic [3:0] reload_ready;
  logic       assign_ready;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      reload_ready[t] = tile_busy_q[t] && tile_kind[t] == K_RELOAD;
    end
  end

  assign assign_ready = active_q && active_sigma_q && next_sub_q != count_q
                        && !tile_busy_q[next_tile_q];

  always_comb begin
    loader_grant = 1'b0;
    loader_reload = 1'b0;
    loader_tile = next_tile_q;
    if (loader_busy_q == 2'd0) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (reload_ready[2'(head_q + 2'(offset))]) begin
          loader_grant = 1'b1;
          loader_reload = 1'b1;
          loader_tile = 2'(head_q + 2'(offset));
        end
      end
      if (!loader_grant && assign_ready) begin
        loader_grant = 1'b1;
      end
    end
  end

  // Take a reload's words from its step, and all four words for a new subcarrier
  assign loader_first = loader_reload ? tile_col_q[loader_tile] : 2'd0;
  assign loader_last = loader_reload ? tile_target_q[loader_tile] : 2'd3;

  // Advance tile programs
  logic [3:0] tile_finish;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_finish[t] = tile_busy_q[t] && tile_kind[t] == K_END && tile_clear_q[t];
    end
  end

  function automatic logic [4:0] wait_after(logic [4:0] current, int done);
    logic [4:0] left;
    left = (current == 5'd0) ? 5'd0 : current - 5'd1;
    return (left > 5'(done - 1)) ? left : 5'(done - 1);
  endfunction

  // Take the wait after a granted step from the decoded done count
  function automatic logic [4:0] wait_after_done(logic [4:0] current, logic [DONE_BITS-1:0] done);
    logic [4:0] left;
    left = (current == 5'd0) ? 5'd0 : current - 5'd1;
    return (left > 5'(done - 1'b1)) ? left : 5'(done - 1'b1);
  endfunction

  // Decode the incremented step in parallel with the grant, and pick the
  // decoded step once the grant is known
  localparam int DECODE_BITS = 4 + 2 + 2 + BOOK_BITS + DONE_BITS + 3 + 3 + 1;

  function automatic logic [DECODE_BITS-1:0] decode_step(logic [5:0] step);
    logic [3:0] kind;
    logic [1:0] col;
    kind = kind_of(step);
    col = step_col(step);
    return {kind, col, step_target(step), span_of(step),
            DONE_BITS'(step_done(kind, col)), step_waits(step),
            kind != K_LOAD && kind != K_RELOAD && kind != K_END,
            kind == K_NORM && col != 2'd3,
            step_allowance(step), step_solves(step)};
  endfunction

  localparam logic [DECODE_BITS-1:0] DECODE_IDLE = decode_step(6'd0);
  localparam logic [DECODE_BITS-1:0] DECODE_FIRST = decode_step(6'd1);

  logic [5:0]             tile_next_step [4];
  logic [DECODE_BITS-1:0] tile_next_decode [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_next_step[t] = tile_step_q[t] + 6'd1;
      tile_next_decode[t] = decode_step(tile_next_step[t]);
    end
  end

  // Test a step's wait counter against its allowance
  function automatic logic wait_clear(logic waits, logic solves, logic [2:0] allowance, logic [4:0] wait_value,
                                      logic [4:0] solve_value);
    return !waits || ((solves ? solve_value : wait_value) <= 5'(allowance));
  endfunction

  // Keep a flag for a counter within its step's allowance, computed for each
  // candidate wait in parallel with the grant. A granted step loads the done
  // count into its own counter, and a reload into neither.
  logic [3:0] tile_advance;
  logic [4:0] tile_grant_wait [4];
  logic [4:0] tile_grant_solve_wait [4];
  logic [4:0] tile_load_wait [4];
  logic [4:0] tile_count_wait [4];
  logic [4:0] tile_solve_count_wait [4];
  logic       tile_next_clear [4];
  logic       tile_hold_clear [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_advance[t] = (tile_grant && grant_tile == 2'(t)) || (loader_grant && loader_reload && loader_tile == 2'(t));
      tile_count_wait[t] = (tile_wait_q[t] == 5'd0) ? 5'd0 : tile_wait_q[t] - 5'd1;
      tile_solve_count_wait[t] = (tile_solve_wait_q[t] == 5'd0) ? 5'd0 : tile_solve_wait_q[t] - 5'd1;
      tile_grant_wait[t] = tile_solves_q[t] ? tile_count_wait[t] : wait_after_done(tile_wait_q[t], tile_done_q[t]);
      tile_grant_solve_wait[t] = tile_solves_q[t] ? wait_after_done(tile_solve_wait_q[t], tile_done_q[t])
                                                  : tile_solve_count_wait[t];
      tile_load_wait[t] = wait_after(tile_wait_q[t], DONE_LOAD);
      tile_next_clear[t] = wait_clear(step_waits(tile_next_step[t]), step_solves(tile_next_step[t]),
                                      step_allowance(tile_next_step[t]), tile_grant_wait[t], tile_grant_solve_wait[t]);
      tile_hold_clear[t] = wait_clear(tile_waits_q[t], tile_solves_q[t], tile_allowance_q[t], tile_count_wait[t],
                                      tile_solve_count_wait[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        tile_busy_q[t] <= 1'b0;
        tile_step_q[t] <= 6'd0;
      end else if (tile_advance[t]) begin
        tile_step_q[t] <= tile_next_step[t];
      end else if (loader_grant && loader_tile == 2'(t)) begin
        tile_busy_q[t] <= 1'b1;
        tile_step_q[t] <= 6'd1;
      end else if (tile_finish[t]) begin
        tile_busy_q[t] <= 1'b0;
        tile_step_q[t] <= 6'd0;
      end
    end
  end

  // Count the waits
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        tile_wait_q[t] <= 5'd0;
        tile_solve_wait_q[t] <= 5'd0;
        tile_clear_q[t] <= 1'b1;
      end else if (tile_advance[t]) begin
        tile_wait_q[t] <= tile_grant_wait[t];
        tile_solve_wait_q[t] <= tile_grant_solve_wait[t];
        tile_clear_q[t] <= tile_next_clear[t];
      end else if (loader_grant && loader_tile == 2'(t)) begin
        // Norm 0 of the new subcarrier waits for the load's first word
        tile_wait_q[t] <= tile_load_wait[t];
        tile_solve_wait_q[t] <= tile_solve_count_wait[t];
        tile_clear_q[t] <= 1'b0;
      end else begin
        tile_wait_q[t] <= tile_count_wait[t];
        tile_solve_wait_q[t] <= tile_solve_count_wait[t];
        tile_clear_q[t] <= tile_hold_clear[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        {tile_kind_q[t], tile_col_q[t], tile_target_q[t], tile_span_q[t], tile_done_q[t], tile_waits_q[t],
         tile_issuable_q[t], tile_reflects_q[t], tile_allowance_q[t], tile_solves_q[t]} <= DECODE_IDLE;
      end else if (tile_advance[t]) begin
        {tile_kind_q[t], tile_col_q[t], tile_target_q[t], tile_span_q[t], tile_done_q[t], tile_waits_q[t],
         tile_issuable_q[t], tile_reflects_q[t], tile_allowance_q[t], tile_solves_q[t]} <= tile_next_decode[t];
      end else if (loader_grant && loader_tile == 2'(t)) begin
        {tile_kind_q[t], tile_col_q[t], tile_target_q[t], tile_span_q[t], tile_done_q[t], tile_waits_q[t],
         tile_issuable_q[t], tile_reflects_q[t], tile_allowance_q[t], tile_solves_q[t]} <= DECODE_FIRST;
      end else if (tile_finish[t]) begin
        {tile_kind_q[t], tile_col_q[t], tile_target_q[t], tile_span_q[t], tile_done_q[t], tile_waits_q[t],
         tile_issuable_q[t], tile_reflects_q[t], tile_allowance_q[t], tile_solves_q[t]} <= DECODE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loader_grant && !loader_reload) begin
      tile_sub_q[next_tile_q] <= next_sub_q[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      next_tile_q <= 2'd0;
      booked_q <= '0;
      norm_history_q <= '0;
      loader_busy_q <= 2'd0;
    end else begin
      if (tile_finish[head_q]) begin
        head_q <= head_q + 2'd1;
      end
      if (loader_grant && !loader_reload) begin
        next_tile_q <= next_tile_q + 2'd1;
      end
      if (tile_grant) begin
        booked_q <= (booked_q >> 1) | (tile_span[grant_tile] >> 1);
      end else if (eq_grant) begin
        booked_q <= (booked_q >> 1) | (EQ_SPAN >> 1);
      end else begin
        booked_q <= booked_q >> 1;
      end
      norm_history_q <= {norm_history_q[9:0], tile_grant && tile_kind[grant_tile] == K_NORM};
      if (loader_grant) begin
        loader_busy_q <= loader_last - loader_first;
      end else if (loader_busy_q != 2'd0) begin
        loader_busy_q <= loader_busy_q - 2'd1;
      end
    end
  end

  // Finish the operation. The drain holds wt_done until 12 cycles after the last back
  // scale, so that the weight pair's last write lands 2 cycles before the next WEIGHTS
  // can switch its bank; with a drain of 5 the two met in the same cycle.
  assign all_finished = active_q && active_sigma_q && finished_q == count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      drain_q <= 4'd0;
    end else if (wt_start) begin
      active_q <= 1'b1;
      drain_q <= 4'd0;
    end else if (all_finished) begin
      if (drain_q == 4'd8) begin
        active_q <= 1'b0;
      end
      drain_q <= drain_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_start) begin
      next_sub_q <= 7'd0;
      finished_q <= 7'd0;
    end else begin
      if (loader_grant && !loader_reload) begin
        next_sub_q <= next_sub_q + 7'd1;
      end
      finished_q <= finished_q + 7'(tile_finish[0]) + 7'(tile_finish[1]) + 7'(tile_finish[2])
                    + 7'(tile_finish[3]);
    end
  end

  assign wt_busy = active_q;
  assign wt_done = all_finished && drain_q == 4'd8;

  // Read the channel words of a load or reload
  logic       loader_reload_q;
  logic [1:0] loader_tile_q;
  logic [5:0] loader_sub_q;
  logic [1:0] loader_col_q;
  logic [1:0] loader_last_q;
  logic       loader_reading_q;
  logic [2:0] load_valid_q;
  logic       load_reload_q [3];
  logic [1:0] load_tile_q [3];
  logic [1:0] load_col_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_reading_q <= 1'b0;
    end else if (loader_grant) begin
      loader_reading_q <= 1'b1;
    end else if (loader_col_q == loader_last_q) begin
      loader_reading_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (loader_grant) begin
      loader_reload_q <= loader_reload;
      loader_tile_q <= loader_tile;
      loader_sub_q <= loader_reload ? tile_sub_q[loader_tile] : next_sub_q[5:0];
      loader_col_q <= loader_first;
      loader_last_q <= loader_last;
    end else if (loader_reading_q) begin
      loader_col_q <= loader_col_q + 2'd1;
    end
  end

  assign ch_rd_en = loader_reading_q;
  assign ch_rd_bank = cbank_q;
  assign ch_rd_addr = {loader_sub_q, loader_col_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 3'd0;
    end else begin
      load_valid_q <= {load_valid_q[1:0], loader_reading_q};
    end
  end

  always_ff @(posedge clk) begin
    load_reload_q[0] <= loader_reload_q;
    load_tile_q[0] <= loader_tile_q;
    load_col_q[0] <= loader_col_q;
    for (int step = 1; step < 3; step++) begin
      load_reload_q[step] <= load_reload_q[step-1];
      load_tile_q[step] <= load_tile_q[step-1];
      load_col_q[step] <= load_col_q[step-1];
    end
  end

  // Mark a reloaded column two cycles before its tile write, because a step
  // granted in the next cycle reads the column two cycles after its grant
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (loader_grant && !loader_reload && loader_tile == 2'(t)) begin
        tile_landed_q[t] <= 4'd0;
      end else if (load_valid_q[1] && load_reload_q[1] && load_tile_q[1] == 2'(t)) begin
        tile_landed_q[t][load_col_q[1]] <= 1'b1;
      end
    end
  end

  // Write the tiles a cycle after the channel word arrives, because the lanes
  // register the word first. The controls leave a cycle earlier still, because
  // the lanes register their own decoded copies.
  assign load_en = load_valid_q[2];
  assign load_reload = load_reload_q[2];
  assign load_tile = load_tile_q[2];
  assign load_col = load_col_q[2];
  assign load_sigma = sigma_q;

  // Issue granted steps
  logic                  issue_valid_q;
  logic [3:0]            issue_kind_q;
  logic [1:0]            issue_tile_q;
  logic [1:0]            issue_col_q;
  logic [1:0]            issue_target_q;
  logic [5:0]            issue_sub_q;
  logic [SLOT_WIDTH-1:0] issue_slot_q;
  logic [1:0]            issue_product_q;
  logic                  issue_last;
  logic [1:0]            issue_products;
  logic                  issue_descending;

  assign issue_descending = issue_kind_q == K_NORM || issue_kind_q == K_DOT || issue_kind_q == K_UPDATE;
  assign issue_products = (issue_kind_q == K_FWD_MAC) ? issue_col_q - 2'd1
                        : (issue_kind_q == K_BACK_MAC) ? 2'd2 - issue_col_q : 2'd0;
  assign issue_last = issue_product_q == issue_products
                      && (issue_descending ? issue_slot_q == '0
                                           : issue_slot_q == SLOT_WIDTH'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else if (tile_grant) begin
      issue_valid_q <= 1'b1;
    end else if (issue_last) begin
      issue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_grant) begin
      issue_kind_q <= tile_kind[grant_tile];
      issue_tile_q <= grant_tile;
      issue_col_q <= tile_col[grant_tile];
      issue_target_q <= tile_target_q[grant_tile];
      issue_sub_q <= tile_sub_q[grant_tile];
      issue_product_q <= 2'd0;
      if (tile_kind[grant_tile] == K_NORM || tile_kind[grant_tile] == K_DOT
          || tile_kind[grant_tile] == K_UPDATE) begin
        issue_slot_q <= SLOT_WIDTH'(ROWS - 1);
      end else begin
        issue_slot_q <= SLOT_WIDTH'(FIRST_SOLVE_SLOT);
      end
    end else if (issue_valid_q) begin
      if (issue_descending) begin
        issue_slot_q <= issue_slot_q - 1'b1;
      end else if (issue_product_q == issue_products) begin
        issue_product_q <= 2'd0;
        issue_slot_q <= issue_slot_q + 1'b1;
      end else begin
        issue_product_q <= issue_product_q + 2'd1;
      end
    end
  end

  // Start reflector passes from norm grants
  localparam int REFLECT_DEPTH = REFLECT_START + ROWS;

  logic [REFLECT_DEPTH-1:0] reflect_valid_q;
  logic [1:0]               reflect_tile_q [REFLECT_DEPTH];
  logic [1:0]               reflect_col_q [REFLECT_DEPTH];
  logic                     reflect_start;

  assign reflect_start = tile_grant && tile_reflects_q[grant_tile];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reflect_valid_q <= '0;
    end else begin
      reflect_valid_q <= {reflect_valid_q[REFLECT_DEPTH-2:0], reflect_start};
    end
  end

  always_ff @(posedge clk) begin
    reflect_tile_q[0] <= grant_tile;
    reflect_col_q[0] <= tile_col[grant_tile];
    for (int step = 1; step < REFLECT_DEPTH; step++) begin
      reflect_tile_q[step] <= reflect_tile_q[step-1];
      reflect_col_q[step] <= reflect_col_q[step-1];
    end
  end

  // Issue the booked reflector pass
  logic                  reflect_issue;
  logic [1:0]            reflect_tile;
  logic [1:0]            reflect_col;
  logic [SLOT_WIDTH-1:0] reflect_slot;

  always_comb begin
    reflect_issue = 1'b0;
    reflect_tile = 2'd0;
    reflect_col = 2'd0;
    reflect_slot = '0;
    for (int slot = 0; slot < ROWS; slot++) begin
      if (reflect_valid_q[REFLECT_START - 2 + (ROWS - 1 - slot)]) begin
        reflect_issue = 1'b1;
        reflect_tile = reflect_tile_q[REFLECT_START - 2 + (ROWS - 1 - slot)];
        reflect_col = reflect_col_q[REFLECT_START - 2 + (ROWS - 1 - slot)];
        reflect_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  // Issue equalizer passes
  logic [EQ_START+EQ_CYCLES-1:0] eq_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid_q <= '0;
    end else begin
      eq_valid_q <= {eq_valid_q[EQ_START+EQ_CYCLES-2:0], eq_grant};
    end
  end

  logic                  eq_issue;
  logic [SLOT_WIDTH-1:0] eq_slot;
  logic                  eq_first;

  always_comb begin
    eq_issue = 1'b0;
    eq_slot = '0;
    eq_first = 1'b0;
    for (int index = 0; index < EQ_CYCLES; index++) begin
      if (eq_valid_q[EQ_START - 2 + index]) begin
        eq_issue = 1'b1;
        eq_slot = SLOT_WIDTH'(FIRST_SOLVE_SLOT + index % SOLVE_SLOTS);
        eq_first = (index % SOLVE_SLOTS) == 0;
      end
    end
  end

  // Decode the next read stage
  logic                  next_valid;
  logic [3:0]            next_kind;
  logic [1:0]            next_tile;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [1:0]            next_col_a;
  logic [1:0]            next_col_b;
  logic [1:0]            next_x_src;
  logic                  next_e_src;
  logic [3:0]            next_min_row;
  logic [3:0]            next_lead;
  logic [SLOT_WIDTH-1:0] next_slot_r;
  logic [1:0]            next_col_r;
  logic [1:0]            next_bus_lane;
  logic [1:0]            next_y_src;
  logic                  next_conj_x;
  logic                  next_first;
  logic                  next_init;
  logic [3:0]            next_init_shift;
  logic                  next_conj_e;
  logic                  next_negate;
  logic                  next_write;
  logic [1:0]            next_write_col;
  logic                  next_add_e;
  logic                  next_weight_word;
  logic                  next_last;
  logic [5:0]            next_sub;
  logic [1:0]            product_col;

  always_comb begin
    next_valid = 1'b0;
    next_kind = K_END;
    next_tile = issue_tile_q;
    next_slot = issue_slot_q;
    next_col_a = issue_col_q;
    next_col_b = issue_col_q;
    next_x_src = X_PORT_A;
    next_e_src = 1'b0;
    next_min_row = 4'd4;
    next_lead = 4'hF;
    next_slot_r = '0;
    next_col_r = 2'd0;
    next_bus_lane = 2'd0;
    next_y_src = Y_BUS;
    next_conj_x = 1'b0;
    next_first = 1'b1;
    next_init = 1'b0;
    next_init_shift = FWD_ALIGN;
    next_conj_e = 1'b0;
    next_negate = 1'b0;
    next_write = 1'b0;
    next_write_col = issue_col_q;
    next_add_e = 1'b0;
    next_weight_word = 1'b0;
    next_last = issue_last;
    next_sub = issue_sub_q;
    product_col = 2'd0;

    if (eq_issue) begin
      next_valid = 1'b1;
      next_kind = K_EQUALIZE;
      next_slot = eq_slot;
      next_x_src = X_WEIGHT;
      next_y_src = Y_SAMPLE;
      next_first = eq_first;
    end else if (reflect_issue) begin
      next_valid = 1'b1;
      next_kind = K_REFLECT;
      next_tile = reflect_tile;
      next_slot = reflect_slot;
      next_col_a = reflect_col;
      next_min_row = {2'b00, reflect_col};
      next_lead = {2'b00, reflect_col};
      next_y_src = Y_SCALAR;
      next_write = 1'b1;
      next_write_col = reflect_col;
    end else if (issue_valid_q) begin
      next_valid = 1'b1;
      next_kind = issue_kind_q;
      case (issue_kind_q)
        K_NORM: begin
          next_min_row = {2'b00, issue_col_q};
          next_y_src = Y_OWN;
          next_conj_x = 1'b1;
          next_first = issue_slot_q == SLOT_WIDTH'(ROWS - 1);
        end
        K_DOT: begin
          next_col_a = issue_target_q;
          next_x_src = X_PORT_B;
          next_min_row = {2'b00, issue_col_q};
          next_y_src = Y_OWN;
          next_conj_x = 1'b1;
          next_first = issue_slot_q == SLOT_WIDTH'(ROWS - 1);
        end
        K_UPDATE: begin
          next_col_a = issue_target_q;
          next_x_src = X_PORT_B;
          next_min_row = {2'b00, issue_col_q};
          next_negate = 1'b1;
          next_write = 1'b1;
          next_write_col = issue_target_q;
          next_add_e = 1'b1;
        end
        K_FWD_SCALE: begin
          next_write = 1'b1;
        end
        K_FWD_MAC: begin
          product_col = issue_product_q;
          next_col_a = product_col;
          next_e_src = 1'b1;
          next_bus_lane = 2'(int'(product_col) % LANES);
          next_slot_r = SLOT_WIDTH'(int'(product_col) / LANES);
          next_col_r = issue_col_q;
          next_first = issue_product_q == 2'd0;
          next_init = 1'b1;
          next_negate = 1'b1;
          next_write = issue_product_q == issue_products;
        end
        K_BACK_SCALE: begin
          next_conj_x = issue_col_q == 2'd3;
          next_write = 1'b1;
          next_weight_word = 1'b1;
        end
        default: begin
          product_col = issue_col_q + 2'd1 + issue_product_q;
          next_col_a = product_col;
          next_e_src = 1'b1;
          next_bus_lane = 2'(int'(issue_col_q) % LANES);
          next_slot_r = SLOT_WIDTH'(int'(issue_col_q) / LANES);
          next_col_r = product_col;
          next_first = issue_product_q == 2'd0;
          next_init = 1'b1;
          next_init_shift = BACK_ALIGN;
          next_conj_e = 1'b1;
          next_negate = 1'b1;
          next_write = issue_product_q == issue_products;
        end
      endcase
    end
  end

  // Register the read stage
  logic                  s1_valid_q;
  logic [3:0]            s1_kind_q;
  logic [1:0]            s1_tile_q;
  logic [SLOT_WIDTH-1:0] s1_slot_q;
  logic [1:0]            s1_col_a_q;
  logic [1:0]            s1_col_b_q;
  logic [1:0]            s1_x_src_q;
  logic                  s1_e_src_q;
  logic [3:0]            s1_min_row_q;
  logic [3:0]            s1_lead_q;
  logic [1:0]            s1_bus_lane_q;
  logic [1:0]            s1_y_src_q;
  logic                  s1_conj_x_q;
  logic                  s1_first_q;
  logic                  s1_init_q;
  logic [3:0]            s1_init_shift_q;
  logic                  s1_conj_e_q;
  logic                  s1_negate_q;
  logic                  s1_write_q;
  logic [1:0]            s1_write_col_q;
  logic                  s1_add_e_q;
  logic                  s1_weight_word_q;
  logic                  s1_last_q;
  logic [5:0]            s1_sub_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind_q <= next_kind;
    s1_tile_q <= next_tile;
    s1_slot_q <= next_slot;
    s1_col_a_q <= next_col_a;
    s1_col_b_q <= next_col_b;
    s1_x_src_q <= next_x_src;
    s1_e_src_q <= next_e_src;
    s1_min_row_q <= next_min_row;
    s1_lead_q <= next_lead;
    s1_bus_lane_q <= next_bus_lane;
    s1_y_src_q <= next_y_src;
    s1_conj_x_q <= next_conj_x;
    s1_first_q <= next_first;
    s1_init_q <= next_init;
    s1_init_shift_q <= next_init_shift;
    s1_conj_e_q <= next_conj_e;
    s1_negate_q <= next_negate;
    s1_write_q <= next_write;
    s1_write_col_q <= next_write_col;
    s1_add_e_q <= next_add_e;
    s1_weight_word_q <= next_weight_word;
    s1_last_q <= next_last;
    s1_sub_q <= next_sub;
  end

  // Drive the read stage a cycle ahead, because every lane registers its own
  // decoded copy
  assign s1_valid = rst_n && next_valid;
  assign s1_tile = next_tile;
  assign s1_slot = next_slot;
  assign s1_col_a = next_col_a;
  assign s1_col_b = next_col_b;
  assign s1_x_src = next_x_src;
  assign s1_e_src = next_e_src;
  assign s1_min_row = next_min_row;
  assign s1_lead = next_lead;
  assign s1_slot_r = next_slot_r;
  assign s1_col_r = next_col_r;

  // Strobe the scalar unit
  assign norm_start = s1_valid_q && s1_kind_q == K_NORM && s1_last_q;
  assign norm_tile = s1_tile_q;
  assign norm_col = s1_col_a_q;
  assign coeff_start = s1_valid_q && s1_kind_q == K_DOT && s1_last_q;
  assign coeff_tile = s1_tile_q;
  assign coeff_col = s1_col_a_q;
  assign coeff_read_tile = s1_tile_q;
  assign coeff_read_col = s1_write_col_q;
  assign diag_read_tile = s1_tile_q;
  assign diag_read_col = s1_col_a_q;

  // Resolve bus value and shifts
  logic [31:0] bus_value;
  logic [4:0]  shift_value;
  logic [4:0]  lead_shift_value;
  logic        force_value;

  always_comb begin
    bus_value = 32'd0;
    shift_value = 5'd0;
    lead_shift_value = 5'd0;
    force_value = 1'b0;
    case (s1_kind_q)
      K_REFLECT: begin
        bus_value = reflector_bus;
        shift_value = reflector_shift;
        lead_shift_value = reflector_lead_shift;
        force_value = reflector_force_one;
      end
      K_UPDATE: begin
        bus_value = coeff_value;
        shift_value = coeff_shift;
      end
      K_FWD_SCALE: begin
        bus_value = {-diag_value[31:16], diag_value[15:0]};
        shift_value = (s1_col_a_q == 2'd0) ? FIRST_FWD_SHIFT + diag_exp : diag_exp;
      end
      K_BACK_SCALE: begin
        bus_value = {-diag_value[31:16], diag_value[15:0]};
        shift_value = ((s1_col_a_q == 2'd3) ? LAST_BACK_SHIFT : BACK_SHIFT) + diag_exp;
      end
      K_FWD_MAC: begin
        bus_value = lane_r_data[32*s1_bus_lane_q +: 32];
        shift_value = FWD_ROUND;
      end
      K_BACK_MAC: begin
        bus_value = lane_r_data[32*s1_bus_lane_q +: 32];
        shift_value = BACK_ROUND;
      end
      default: begin
      end
    endcase
  end

  // Pipeline the control
  logic [31:0]           bus_q;
  logic [1:0]            stage_first_q;
  logic [1:0]            stage_init_q;
  logic [3:0]            stage_init_shift_q [2];
  logic [1:0]            stage_conj_e_q;
  logic [4:0]            stage_write_q;
  logic [1:0]            stage_tile_q [5];
  logic [SLOT_WIDTH-1:0] stage_slot_q [5];
  logic [1:0]            stage_col_q [7];
  logic [4:0]            stage_shift_q [6];
  logic [4:0]            stage_lead_shift_q [6];
  logic [4:0]            stage_force_q;
  logic [4:0]            stage_add_e_q;
  logic [6:0]            stage_weight_q;
  logic [5:0]            stage_sub_q [7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_q <= '0;
      stage_weight_q <= '0;
    end else begin
      stage_write_q <= {stage_write_q[3:0], s1_valid_q && s1_write_q};
      stage_weight_q <= {stage_weight_q[5:0], s1_valid_q && s1_weight_word_q};
    end
  end

  always_ff @(posedge clk) begin
    bus_q <= bus_value;
    stage_first_q <= {stage_first_q[0], s1_first_q};
    stage_init_q <= {stage_init_q[0], s1_init_q};
    stage_conj_e_q <= {stage_conj_e_q[0], s1_conj_e_q};
    stage_force_q <= {stage_force_q[3:0], force_value};
    stage_add_e_q <= {stage_add_e_q[3:0], s1_add_e_q};
    stage_init_shift_q[0] <= s1_init_shift_q;
    stage_init_shift_q[1] <= stage_init_shift_q[0];
    stage_tile_q[0] <= s1_tile_q;
    stage_slot_q[0] <= s1_slot_q;
    stage_col_q[0] <= s1_write_col_q;
    stage_shift_q[0] <= shift_value;
    stage_lead_shift_q[0] <= lead_shift_value;
    stage_sub_q[0] <= s1_sub_q;
    for (int step = 1; step < 5; step++) begin
      stage_tile_q[step] <= stage_tile_q[step-1];
      stage_slot_q[step] <= stage_slot_q[step-1];
    end
    for (int step = 1; step < 6; step++) begin
      stage_col_q[step] <= stage_col_q[step-1];
      stage_shift_q[step] <= stage_shift_q[step-1];
      stage_lead_shift_q[step] <= stage_lead_shift_q[step-1];
      stage_sub_q[step] <= stage_sub_q[step-1];
    end
    stage_col_q[6] <= stage_col_q[5];
    stage_sub_q[6] <= stage_sub_q[5];
  end

  assign bus = bus_q;

  // Tap each stage one cycle ahead, because the lanes register their own copies
  assign s2_slot = s1_slot_q;
  assign s2_y_src = s1_y_src_q;
  assign s2_conj_x = s1_conj_x_q;
  assign s2_negate = s1_negate_q;
  assign s4_first = stage_first_q[1];
  assign s4_init = stage_init_q[1];
  assign s4_init_shift = stage_init_shift_q[1];
  assign s4_conj_e = stage_conj_e_q[1];
  assign s5_shift = stage_shift_q[3];
  assign s5_lead_shift = stage_lead_shift_q[3];
  assign s5_force_one = stage_force_q[3];
  assign s5_add_e = stage_add_e_q[3];
  assign s7_write = stage_write_q[4];
  assign s7_tile = stage_tile_q[4];
  assign s7_slot = stage_slot_q[4];
  assign s7_col = stage_col_q[4];

  // Write weight words, entry a from the lane and row slot of row a + 4, from
  // the lanes' registered results
  logic [127:0] weight_word;
  logic         weight_write;

  if (SOLVE_SLOTS == 1) begin : g_one_slot
    always_comb begin
      weight_word = 128'd0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        weight_word[32*antenna +: 32] = lane_result[32*((antenna + 4) % LANES) +: 32];
      end
    end

    assign weight_write = stage_weight_q[6];
  end else begin : g_slots
    // Follow the row slot to the registered results
    logic [SLOT_WIDTH-1:0] weight_slot_q [2];

    always_ff @(posedge clk) begin
      weight_slot_q[0] <= stage_slot_q[4];
      weight_slot_q[1] <= weight_slot_q[0];
    end

    // Hold the entries of earlier row slots, and write the word once in the
    // cycle of the last slot
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_entry
      localparam int LANE = (antenna + 4) % LANES;
      localparam int SLOT = (antenna + 4) / LANES;

      if (SLOT == ROWS - 1) begin : g_last
        assign weight_word[32*antenna +: 32] = lane_result[32*LANE +: 32];
      end else begin : g_held
        logic [31:0] entry_q;

        always_ff @(posedge clk) begin
          if (stage_weight_q[6] && weight_slot_q[1] == SLOT_WIDTH'(SLOT)) begin
            entry_q <= lane_result[32*LANE +: 32];
          end
        end

        assign weight_word[32*antenna +: 32] = entry_q;
      end
    end

    assign weight_write = stage_weight_q[6] && weight_slot_q[1] == SLOT_WIDTH'(ROWS - 1);
  end

  logic         wt_wr_en_q;
  logic [7:0]   wt_wr_addr_q;
  logic [127:0] wt_wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_wr_en_q <= 1'b0;
    end else begin
      wt_wr_en_q <= weight_write;
    end
  end

  always_ff @(posedge clk) begin
    wt_wr_addr_q <= {stage_sub_q[6], stage_col_q[6]};
    wt_wr_data_q <= weight_word;
  end

  assign wt_wr_en = wt_wr_en_q;
  assign wt_wr_bank = wbank_q;
  assign wt_wr_addr = wt_wr_addr_q;
  assign wt_wr_data = wt_wr_data_q;

endmodule
