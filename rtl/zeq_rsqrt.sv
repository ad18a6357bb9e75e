// Reciprocal square root unit

module zeq_rsqrt (
  input  logic        clk,
  input  logic [39:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  exponent,
  output logic [4:0]  exponent_next,
  output logic [15:0] normalized,
  output logic        zero
);

  // Compute the seed table at elaboration
  function automatic logic [9:0] seed_of(int index);
    longint radicand;
    longint root;
    longint bit_value;
    radicand = (longint'(1) << 29) / (2 * index + 1);
    root = 0;
    bit_value = longint'(1) << 30;
    while (bit_value > radicand) begin
      bit_value = bit_value >> 2;
    end
    while (bit_value != 0) begin
      if (radicand >= root + bit_value) begin
        radicand = radicand - root - bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return 10'((root + 1) >> 1);
  endfunction

  logic [9:0]  seed_rom [256];
  logic [19:0] seed_square_rom [256];

  for (genvar index = 0; index < 256; index++) begin : g_seed
    if (index < 64) begin : g_unused
      assign seed_rom[index] = 10'd0;
      assign seed_square_rom[index] = 20'd0;
    end else begin : g_entry
      assign seed_rom[index] = seed_of(index);
      assign seed_square_rom[index] = 20'(seed_of(index) * seed_of(index));
    end
  end

  // Find the leading nonzero bit pair as a one-hot
  logic [19:0] pair_set;
  logic [19:0] pair_top;

  always_comb begin
    for (int pair = 0; pair < 20; pair++) begin
      pair_set[pair] = value[2*pair] | value[2*pair+1];
    end
    for (int pair = 0; pair < 20; pair++) begin
      pair_top[pair] = pair_set[pair] && (pair_set >> (pair + 1)) == 20'd0;
    end
  end

  logic [39:0] value1_q;
  logic [19:0] pair_top1_q;
  logic        zero1_q;

  always_ff @(posedge clk) begin
    value1_q <= value;
    pair_top1_q <= pair_top;
    zero1_q <= (value == 40'd0);
  end

  // Normalize with an even shift, because the input arrives from the lanes
  // and the tree late in the first cycle
  logic [4:0]  even_exponent;
  logic [15:0] mantissa_in;

  always_comb begin
    even_exponent = 5'd0;
    mantissa_in = 16'd0;
    for (int pair = 0; pair < 20; pair++) begin
      if (pair_top1_q[pair]) begin
        even_exponent = even_exponent | 5'(pair);
        if (pair >= 7) begin
          mantissa_in = mantissa_in | 16'(value1_q >> (2 * (pair - 7)));
        end else begin
          mantissa_in = mantissa_in | 16'(value1_q << (14 - 2 * pair));
        end
      end
    end
  end

  // Look up and square the seed
  logic [9:0]  seed2_q;
  logic [19:0] seed_square2_q;
  logic [15:0] norm2_q;
  logic [4:0]  exp2_q;
  logic        zero2_q;

  always_ff @(posedge clk) begin
    seed2_q <= seed_rom[mantissa_in[15:8]];
    seed_square2_q <= seed_square_rom[mantissa_in[15:8]];
    norm2_q <= mantissa_in;
    exp2_q <= even_exponent;
    zero2_q <= zero1_q;
  end

  // Multiply input by seed squared, as two carry-save rows
  function automatic logic [83:0] compress3(logic [41:0] first, logic [41:0] second, logic [41:0] third);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // The bias must use bit positions above 16 or odd ones, which the sign
  // corrections leave free
  function automatic logic [83:0] booth_product(logic [19:0] multiplicand, logic [15:0] multiplier,
                                                logic [41:0] bias);
    logic [41:0] rows [10];
    logic [41:0] wide;
    logic [41:0] magnitude;
    logic [17:0] digits;
    logic [41:0] level1 [7];
    logic [41:0] level2 [5];
    logic [41:0] level3 [4];
    logic [41:0] level4 [3];
    logic [2:0]  triplet;

    wide = 42'(multiplicand);
    digits = {2'b00, multiplier};
    rows[9] = bias;
    for (int digit = 0; digit < 9; digit++) begin
      triplet = {digits[2*digit+1], digits[2*digit], (digit == 0) ? 1'b0 : digits[2*digit-1]};
      if (triplet == 3'b011 || triplet == 3'b100) begin
        magnitude = wide << 1;
      end else if (triplet[0] ^ triplet[1]) begin
        magnitude = wide;
      end else begin
        magnitude = 42'd0;
      end
      rows[digit] = (triplet[2] ? ~magnitude : magnitude) << (2 * digit);
      rows[9][2*digit] = triplet[2];
    end

    {level1[1], level1[0]} = compress3(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress3(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress3(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    {level2[1], level2[0]} = compress3(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress3(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress3(level4[0], level4[1], level4[2]);
  endfunction

  // Recode the seed into radix-4 Booth digits a stage early. Each digit is
  // {negative, double, single}.
  localparam int NEWTON_DIGITS = 6;

  function automatic logic [3*NEWTON_DIGITS-1:0] recode_seed(logic [9:0] seed_value);
    logic [11:0] bits;
    logic [2:0]  triplet;
    logic [3*NEWTON_DIGITS-1:0] digits;
    bits = {2'b00, seed_value};
    for (int digit = 0; digit < NEWTON_DIGITS; digit++) begin
      triplet = {bits[2*digit+1], bits[2*digit], (digit == 0) ? 1'b0 : bits[2*digit-1]};
      digits[3*digit +: 3] = {triplet[2], triplet == 3'b011 || triplet == 3'b100, triplet[0] ^ triplet[1]};
    end
    return digits;
  endfunction

  logic [83:0]                square_rows3_q;
  logic [27:0]                bias3_q;
  logic [3*NEWTON_DIGITS-1:0] digits3_q;
  logic [15:0]                norm3_q;
  logic [4:0]                 exp3_q;
  logic                       zero3_q;

  // Form the constant part of the Newton product from the seed alone. With
  // h = 3 2^16 - p and p <= 3 2^16, y0 h + 2^11 = y0 ~p - (2^16 - 1) y0 + 2^11
  // modulo 2^28, where ~p is the 18-bit complement, so no subtraction is
  // needed after the add of the square product.
  always_ff @(posedge clk) begin
    square_rows3_q <= booth_product(seed_square2_q, norm2_q, 42'd0);
    bias3_q <= 28'd2048 + 28'(seed2_q) - (28'(seed2_q) << 16);
    digits3_q <= recode_seed(seed2_q);
    norm3_q <= norm2_q;
    exp3_q <= exp2_q;
    zero3_q <= zero2_q;
  end

  // Add the square product, form the Newton product rows with the constant
  // part, and compress the eight rows to four
  function automatic logic [55:0] compress28(logic [27:0] first, logic [27:0] second, logic [27:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  logic [35:0] square_product;
  logic [17:0] square_high;
  logic [17:0] square_high_inverted;
  logic [27:0] newton_rows [8];
  logic [27:0] newton_level1 [6];
  logic [27:0] newton_level2 [4];
  logic [27:0] newton_rows4_q [4];
  logic [15:0] norm4_q;
  logic [4:0]  exp4_q;
  logic        zero4_q;

  assign square_product = 36'(square_rows3_q[41:0] + square_rows3_q[83:42]);
  assign square_high = square_product[35:18];
  assign square_high_inverted = ~square_high;

  always_comb begin
    logic [27:0] magnitude;
    logic [27:0] signs;
    signs = 28'd0;
    for (int digit = 0; digit < NEWTON_DIGITS; digit++) begin
      magnitude = (28'(square_high_inverted) & {28{digits3_q[3*digit]}})
                | ((28'(square_high_inverted) << 1) & {28{digits3_q[3*digit+1]}});
      newton_rows[digit] = (digits3_q[3*digit+2] ? ~magnitude : magnitude) << (2 * digit);
      signs[2*digit] = digits3_q[3*digit+2];
    end
    newton_rows[6] = signs;
    newton_rows[7] = bias3_q;
    {newton_level1[1], newton_level1[0]} = compress28(newton_rows[0], newton_rows[1], newton_rows[2]);
    {newton_level1[3], newton_level1[2]} = compress28(newton_rows[3], newton_rows[4], newton_rows[5]);
    newton_level1[4] = newton_rows[6];
    newton_level1[5] = newton_rows[7];
    {newton_level2[1], newton_level2[0]} = compress28(newton_level1[0], newton_level1[1], newton_level1[2]);
    {newton_level2[3], newton_level2[2]} = compress28(newton_level1[3], newton_level1[4], newton_level1[5]);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      newton_rows4_q[row] <= newton_level2[row];
    end
    norm4_q <= norm3_q;
    exp4_q <= exp3_q;
    zero4_q <= zero3_q;
  end

  // Add the four rows, round to Q1.15 and limit
  logic [27:0] refined;
  logic [16:0] rounded;
  logic [15:0] mantissa5_q;
  logic [15:0] norm5_q;
  logic [4:0]  exp5_q;
  logic        zero5_q;
  logic [55:0] refined_level1;
  logic [55:0] refined_level2;

  assign refined_level1 = compress28(newton_rows4_q[0], newton_rows4_q[1], newton_rows4_q[2]);
  assign refined_level2 = compress28(refined_level1[27:0], refined_level1[55:28], newton_rows4_q[3]);
  assign refined = refined_level2[27:0] + refined_level2[55:28];
  assign rounded = 17'(refined >> 12);

  always_ff @(posedge clk) begin
    if (zero4_q || rounded > 17'd32767) begin
      mantissa5_q <= 16'd32767;
    end else begin
      mantissa5_q <= rounded[15:0];
    end
    norm5_q <= norm4_q;
    exp5_q <= zero4_q ? 5'd0 : exp4_q;
    zero5_q <= zero4_q;
  end

  assign mantissa = mantissa5_q;
  assign exponent = exp5_q;
  assign exponent_next = zero4_q ? 5'd0 : exp4_q;
  assign normalized = norm5_q;
  assign zero = zero5_q;

endmodule
