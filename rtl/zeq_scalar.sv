// Norm and coefficient scalars

module zeq_scalar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Norm step, strobed in the last read cycle of its first pass
  input  logic                   norm_start,
  input  logic [1:0]             norm_tile,
  input  logic [1:0]             norm_col,

  // Update step, strobed in the last read cycle of its dot-product pass
  input  logic                   coeff_start,
  input  logic [1:0]             coeff_tile,
  input  logic [1:0]             coeff_col,

  // Lane and tree taps
  input  logic [LANES*32-1:0]    lane_operand_x,
  input  logic [LANES*34-1:0]    lane_product_re,
  input  logic signed [41:0]     tree_re,
  input  logic signed [41:0]     tree_im,

  // Reflector scalars for the second pass of the norm step
  output logic [31:0]            reflector_bus,
  output logic [4:0]             reflector_shift,
  output logic [4:0]             reflector_lead_shift,
  output logic                   reflector_force_one,

  // Stored scalars
  input  logic [1:0]             coeff_read_tile,
  input  logic [1:0]             coeff_read_col,
  output logic [31:0]            coeff_value,
  output logic [4:0]             coeff_shift,
  input  logic [1:0]             diag_read_tile,
  input  logic [1:0]             diag_read_col,
  output logic [31:0]            diag_value,
  output logic [4:0]             diag_exp,

  output logic                   norm_err
);

  localparam int NORM_STEPS = 23;
  localparam int COEFF_STEPS = 10;

  // Add three bits per column into a sum and a carry row
  function automatic logic [79:0] compress3(logic [39:0] first, logic [39:0] second, logic [39:0] third);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Form radix-4 Booth rows of a product and compress them to two rows.
  // A set flip negates every digit, so the rows sum to the negated product.
  function automatic logic [79:0] booth_product(logic signed [16:0] multiplicand, logic [15:0] multiplier,
                                                logic flip);
    logic [39:0] rows [9];
    logic [39:0] wide;
    logic [39:0] magnitude;
    logic [39:0] level1 [6];
    logic [39:0] level2 [4];
    logic [39:0] level3 [3];
    logic [2:0]  triplet;
    logic        negative;

    wide = 40'(multiplicand);
    rows[8] = 40'd0;
    for (int digit = 0; digit < 8; digit++) begin
      triplet = {multiplier[2*digit+1], multiplier[2*digit], (digit == 0) ? 1'b0 : multiplier[2*digit-1]};
      negative = triplet[2] ^ flip;
      if (triplet == 3'b011 || triplet == 3'b100) begin
        magnitude = wide << 1;
      end else if (triplet[0] ^ triplet[1]) begin
        magnitude = wide;
      end else begin
        magnitude = 40'd0;
      end
      rows[digit] = (negative ? ~magnitude : magnitude) << (2 * digit);
      rows[8][2*digit] = negative;
    end

    {level1[1], level1[0]} = compress3(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress3(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress3(rows[6], rows[7], rows[8]);
    {level2[1], level2[0]} = compress3(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress3(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress3(level3[0], level3[1], level3[2]);
  endfunction

  // Track norm steps and tags
  logic [NORM_STEPS-1:0] norm_valid_q;
  logic [1:0]            norm_tile_q [NORM_STEPS];
  logic [1:0]            norm_col_q [NORM_STEPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid_q <= '0;
    end else begin
      norm_valid_q <= {norm_valid_q[NORM_STEPS-2:0], norm_start};
    end
  end

  always_ff @(posedge clk) begin
    norm_tile_q[0] <= norm_tile;
    norm_col_q[0] <= norm_col;
    for (int step = 1; step < NORM_STEPS; step++) begin
      norm_tile_q[step] <= norm_tile_q[step-1];
      norm_col_q[step] <= norm_col_q[step-1];
    end
  end

  // Tap each leading row j in its own lane and row slot. A pass reads slot
  // j / LANES that many cycles before its last read, so the taps of a later
  // slot are delayed by as many cycles.
  logic [31:0] lead_x_tap [4];
  logic [33:0] lead_square_tap [4];

  for (genvar row = 0; row < 4; row++) begin : g_lead_tap
    localparam int LANE = row % LANES;
    localparam int SLOT = row / LANES;

    if (SLOT == 0) begin : g_last_read
      assign lead_x_tap[row] = lane_operand_x[32*LANE +: 32];
      assign lead_square_tap[row] = lane_product_re[34*LANE +: 34];
    end else begin : g_earlier_read
      logic [31:0] x_q [SLOT];
      logic [33:0] square_q [SLOT];

      always_ff @(posedge clk) begin
        x_q[0] <= lane_operand_x[32*LANE +: 32];
        square_q[0] <= lane_product_re[34*LANE +: 34];
        for (int delay = 1; delay < SLOT; delay++) begin
          x_q[delay] <= x_q[delay-1];
          square_q[delay] <= square_q[delay-1];
        end
      end

      assign lead_x_tap[row] = x_q[SLOT-1];
      assign lead_square_tap[row] = square_q[SLOT-1];
    end
  end

  // Decode the lead row and the rsqrt input a cycle early
  logic [3:0] lead_x_pick_q;
  logic [3:0] square_pick_q;
  logic       tree_pick_q;
  logic       ratio_pick_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      lead_x_pick_q[row] <= norm_col == 2'(row);
      square_pick_q[row] <= norm_valid_q[3] && norm_col_q[3] == 2'(row);
    end
    tree_pick_q <= norm_valid_q[4] && !norm_valid_q[3];
    ratio_pick_q <= !norm_valid_q[4] && !norm_valid_q[3];
  end

  // Select the lead taps
  logic [31:0]        lead_x;
  logic [39:0]        lead_square;

  always_comb begin
    lead_x = 32'd0;
    lead_square = 40'd0;
    for (int row = 0; row < 4; row++) begin
      lead_x = lead_x | (lead_x_tap[row] & {32{lead_x_pick_q[row]}});
      lead_square = lead_square | (40'(lead_square_tap[row]) & {40{square_pick_q[row]}});
    end
  end

  // Keep the lead entry per tile, because the next norm step can start before
  // this one has used it
  logic [31:0] lead_x_q [4];

  always_ff @(posedge clk) begin
    if (norm_valid_q[0]) begin
      lead_x_q[norm_tile_q[0]] <= lead_x;
    end
  end

  // Share the rsqrt unit
  logic [39:0] rsqrt_in;
  logic [15:0] rsqrt_mantissa;
  logic [4:0]  rsqrt_exp;
  logic [4:0]  rsqrt_exp_next;
  logic [15:0] rsqrt_normalized;
  logic        rsqrt_zero;
  logic [16:0] ratio_input_q;

  assign rsqrt_in = lead_square | (40'(tree_re) & {40{tree_pick_q}})
                  | ({22'd0, ratio_input_q, 1'b0} & {40{ratio_pick_q}});

  zeq_rsqrt u_rsqrt (
    .clk(clk),
    .value(rsqrt_in),
    .mantissa(rsqrt_mantissa),
    .exponent(rsqrt_exp),
    .exponent_next(rsqrt_exp_next),
    .normalized(rsqrt_normalized),
    .zero(rsqrt_zero)
  );

  // Capture the lead results
  logic [15:0] lead_mant_q;
  logic [4:0]  lead_exp_q;
  logic [15:0] lead_norm_q;
  logic        lead_zero_q;

  always_ff @(posedge clk) begin
    if (norm_valid_q[9]) begin
      lead_mant_q <= rsqrt_mantissa;
      lead_exp_q <= rsqrt_exp;
      lead_norm_q <= rsqrt_normalized;
      lead_zero_q <= rsqrt_zero;
    end
  end

  // Combine norm and lead results
  logic [15:0] norm_mant_q;
  logic [4:0]  norm_exp_q;
  logic [4:0]  gap;
  logic [16:0] lead_sum;
  logic [15:0] lead_scale_q;
  logic [79:0] pair_rows_q;
  logic [31:0] lead_pick_q;
  logic [4:0]  gap_q;

  // Take the exponent gap a cycle early, while the lead exponent leaves the unit
  logic [4:0] gap_early_q;

  always_ff @(posedge clk) begin
    gap_early_q <= rsqrt_exp_next - rsqrt_exp;
  end

  assign gap = gap_early_q;
  assign lead_sum = 17'(lead_mant_q) + 17'(rsqrt_mantissa >> gap);

  always_ff @(posedge clk) begin
    if (norm_valid_q[10]) begin
      norm_mant_q <= rsqrt_mantissa;
      norm_exp_q <= rsqrt_exp;
      lead_scale_q <= lead_sum[16:1];
      gap_q <= gap;
    end
  end

  always_ff @(posedge clk) begin
    pair_rows_q <= booth_product({1'b0, lead_mant_q}, rsqrt_mantissa, 1'b0);
    lead_pick_q <= lead_x_q[norm_tile_q[10]];
  end

  assign norm_err = norm_valid_q[10] && rsqrt_zero;

  // Drive the reflector scalars
  assign reflector_bus = norm_valid_q[10] ? {16'd0, rsqrt_mantissa} : {lead_scale_q, norm_mant_q};
  assign reflector_shift = norm_valid_q[10] ? 5'd2 + rsqrt_exp : 5'd2 + norm_exp_q;
  assign reflector_lead_shift = 5'd1 + lead_exp_q;
  assign reflector_force_one = lead_zero_q;

  // Delay the lead entry to the diagonal stage. Other values stay in their
  // registers, which the next norm step overwrites no earlier than its own
  // cycle 9 or 10.
  logic [31:0] lead_pick12_q;
  logic        lead_zero15_q;

  always_ff @(posedge clk) begin
    lead_pick12_q <= lead_pick_q;
    lead_zero15_q <= lead_zero_q;
  end

  // Add the pair product rows
  logic [39:0] pair_product;
  logic [14:0] product_q;

  assign pair_product = pair_rows_q[39:0] + pair_rows_q[79:40];

  always_ff @(posedge clk) begin
    product_q <= pair_product[29:15];
  end

  // Multiply for diagonal and ratio, negating the diagonal through its rows
  logic [79:0] diag_re_rows_q;
  logic [79:0] diag_im_rows_q;
  logic [79:0] ratio_rows_q;

  always_ff @(posedge clk) begin
    diag_re_rows_q <= booth_product(17'($signed(lead_pick12_q[15:0])), {1'b0, product_q}, 1'b1);
    diag_im_rows_q <= booth_product(17'($signed(lead_pick12_q[31:16])), {1'b0, product_q}, 1'b1);
    ratio_rows_q <= booth_product({1'b0, lead_norm_q}, {1'b0, product_q}, 1'b0);
  end

  // Add 32 bits only, because both products stay below 2^31 in magnitude
  logic signed [31:0] diag_re_q;
  logic signed [31:0] diag_im_q;
  logic [30:0]        ratio_product_q;

  always_ff @(posedge clk) begin
    diag_re_q <= diag_re_rows_q[31:0] + diag_re_rows_q[71:40];
    diag_im_q <= diag_im_rows_q[31:0] + diag_im_rows_q[71:40];
    ratio_product_q <= ratio_rows_q[30:0] + ratio_rows_q[70:40];
  end

  // Shift the diagonal, keeping 17 bits, the half bit and an out-of-range flag
  function automatic logic [19:0] shift_part(logic signed [39:0] value, logic [4:0] shift);
    logic signed [39:0] shifted;
    logic               half;
    logic               outside;
    shifted = value >>> shift;
    half = (shift != 5'd0) && value[6'(shift) - 6'd1];
    outside = (shifted[39:16] != {24{shifted[39]}});
    return {outside, half, shifted[39], shifted[16:0]};
  endfunction

  // Round half up and exclude -32768, because the diagonal is conjugated on the bus
  function automatic logic [15:0] symmetric_round(logic [19:0] shifted);
    logic signed [17:0] sum;
    if (shifted[19]) begin
      return shifted[17] ? 16'h8001 : 16'h7FFF;
    end
    sum = 18'($signed(shifted[16:0])) + 18'(shifted[18]);
    if (sum > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (sum < -18'sd32767) begin
      return 16'h8001;
    end
    return sum[15:0];
  endfunction

  // Shift the diagonal and limit the ratio
  logic [19:0] diag_shift_re_q;
  logic [19:0] diag_shift_im_q;
  logic [30:0] ratio_shifted;

  assign ratio_shifted = ratio_product_q >> (6'd14 + 6'(gap_q));

  always_ff @(posedge clk) begin
    diag_shift_re_q <= shift_part(40'(diag_re_q), lead_exp_q);
    diag_shift_im_q <= shift_part(40'(diag_im_q), lead_exp_q);
    if (norm_valid_q[14]) begin
      if (lead_zero_q) begin
        ratio_input_q <= 17'd32768;
      end else if (ratio_shifted > 31'd32768) begin
        ratio_input_q <= 17'd65536;
      end else begin
        ratio_input_q <= 17'd32768 + 17'(ratio_shifted);
      end
    end
  end

  // Store diagonal reciprocals, one per tile and column
  logic [31:0] diag_value_q [4][4];
  logic [4:0]  diag_exp_q [4][4];

  always_ff @(posedge clk) begin
    if (norm_valid_q[15]) begin
      if (lead_zero15_q) begin
        diag_value_q[norm_tile_q[15]][norm_col_q[15]] <= {16'd0, 16'(-$signed({1'b0, norm_mant_q}))};
      end else begin
        diag_value_q[norm_tile_q[15]][norm_col_q[15]] <= {symmetric_round(diag_shift_im_q),
                                                          symmetric_round(diag_shift_re_q)};
      end
      diag_exp_q[norm_tile_q[15]][norm_col_q[15]] <= norm_exp_q;
    end
  end

  assign diag_value = diag_value_q[diag_read_tile][diag_read_col];
  assign diag_exp = diag_exp_q[diag_read_tile][diag_read_col];

  // Square the rsqrt into tau
  logic [14:0] tau_q [4];
  logic [15:0] tau_root_q;
  logic [79:0] tau_rows_q;
  logic [39:0] tau_square;

  always_ff @(posedge clk) begin
    tau_root_q <= rsqrt_mantissa;
    tau_rows_q <= booth_product({1'b0, tau_root_q}, tau_root_q, 1'b0);
  end

  assign tau_square = tau_rows_q[39:0] + tau_rows_q[79:40];

  always_ff @(posedge clk) begin
    if (norm_valid_q[22]) begin
      tau_q[norm_tile_q[22]] <= tau_square[29:15];
    end
  end

  // Track update steps and tags
  logic [COEFF_STEPS-1:0] coeff_valid_q;
  logic [1:0]             coeff_tile_q [COEFF_STEPS];
  logic [1:0]             coeff_col_q [COEFF_STEPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_valid_q <= '0;
    end else begin
      coeff_valid_q <= {coeff_valid_q[COEFF_STEPS-2:0], coeff_start};
    end
  end

  always_ff @(posedge clk) begin
    coeff_tile_q[0] <= coeff_tile;
    coeff_col_q[0] <= coeff_col;
    for (int step = 1; step < COEFF_STEPS; step++) begin
      coeff_tile_q[step] <= coeff_tile_q[step-1];
      coeff_col_q[step] <= coeff_col_q[step-1];
    end
  end

  // Find the normalizing shift of the dot product from the leading bit of
  // both magnitudes together, which has the larger bit length
  logic [41:0]        magnitude;
  logic [4:0]         dot_shift;
  logic signed [41:0] dot_full_re_q;
  logic signed [41:0] dot_full_im_q;
  logic [4:0]         dot_shift_q;

  assign magnitude = (tree_re[41] ? ~tree_re : tree_re) | (tree_im[41] ? ~tree_im : tree_im);

  always_comb begin
    dot_shift = 5'd0;
    for (int position = 15; position < 42; position++) begin
      if (magnitude[position] && (magnitude >> (position + 1)) == 42'd0) begin
        dot_shift = dot_shift | 5'(position - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    dot_full_re_q <= tree_re;
    dot_full_im_q <= tree_im;
    dot_shift_q <= dot_shift;
  end

  // Shift the dot product to 16 bits
  logic signed [15:0] dot_re_q;
  logic signed [15:0] dot_im_q;
  logic [4:0]         dot_shift2_q;

  always_ff @(posedge clk) begin
    dot_re_q <= 16'(dot_full_re_q >>> dot_shift_q);
    dot_im_q <= 16'(dot_full_im_q >>> dot_shift_q);
    dot_shift2_q <= dot_shift_q;
  end

  // Select tau a cycle early, then multiply
  logic [14:0] tau_read_q;
  logic [79:0] coeff_re_rows_q;
  logic [79:0] coeff_im_rows_q;
  logic [4:0]  dot_shift3_q;

  always_ff @(posedge clk) begin
    tau_read_q <= tau_q[coeff_tile_q[6]];
  end

  always_ff @(posedge clk) begin
    coeff_re_rows_q <= booth_product(17'(dot_re_q), {1'b0, tau_read_q}, 1'b0);
    coeff_im_rows_q <= booth_product(17'(dot_im_q), {1'b0, tau_read_q}, 1'b0);
    dot_shift3_q <= dot_shift2_q;
  end

  // Add the low 15 bits, and keep the bits above in two rows with the carry
  logic [15:0] coeff_re_low;
  logic [15:0] coeff_im_low;
  logic [14:0] coeff_re_low_q;
  logic [14:0] coeff_im_low_q;
  logic        coeff_re_carry_q;
  logic        coeff_im_carry_q;
  logic [31:0] coeff_re_high_q;
  logic [31:0] coeff_im_high_q;
  logic [4:0]  coeff_shift_q;

  assign coeff_re_low = 16'(coeff_re_rows_q[14:0]) + 16'(coeff_re_rows_q[54:40]);
  assign coeff_im_low = 16'(coeff_im_rows_q[14:0]) + 16'(coeff_im_rows_q[54:40]);

  always_ff @(posedge clk) begin
    coeff_re_low_q <= coeff_re_low[14:0];
    coeff_im_low_q <= coeff_im_low[14:0];
    coeff_re_carry_q <= coeff_re_low[15];
    coeff_im_carry_q <= coeff_im_low[15];
    coeff_re_high_q <= {coeff_re_rows_q[70:55], coeff_re_rows_q[30:15]};
    coeff_im_high_q <= {coeff_im_rows_q[70:55], coeff_im_rows_q[30:15]};
    coeff_shift_q <= dot_shift3_q;
  end

  // Round half up while adding the bits above 15. A product of at most 2^30
  // in magnitude cannot round beyond 16 bits.
  function automatic logic [15:0] round_coeff(logic [31:0] high, logic carry, logic [14:0] low);
    return high[15:0] + high[31:16] + 16'(carry) + 16'(low[14]);
  endfunction

  // Store update coefficients
  logic [31:0] coeff_value_q [4][4];
  logic [4:0]  coeff_shift_store_q [4][4];

  always_ff @(posedge clk) begin
    if (coeff_valid_q[9]) begin
      coeff_value_q[coeff_tile_q[9]][coeff_col_q[9]] <= {round_coeff(coeff_im_high_q, coeff_im_carry_q, coeff_im_low_q),
                                                          round_coeff(coeff_re_high_q, coeff_re_carry_q, coeff_re_low_q)};
      coeff_shift_store_q[coeff_tile_q[9]][coeff_col_q[9]] <= 5'd26 - coeff_shift_q;
    end
  end

  assign coeff_value = coeff_value_q[coeff_read_tile][coeff_read_col];
  assign coeff_shift = coeff_shift_store_q[coeff_read_tile][coeff_read_col];

endmodule
