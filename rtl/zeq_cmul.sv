// Complex multiplier, three-multiply form

module zeq_cmul (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               conj_x,
  input  logic               negate,
  input  logic signed [41:0] addend_re,
  input  logic signed [41:0] addend_im,
  output logic [41:0]        p_re_sum,
  output logic [41:0]        p_re_carry,
  output logic [41:0]        p_im_sum,
  output logic [41:0]        p_im_carry
);

  // Add three bits per column into a sum and a carry row
  function automatic logic [83:0] compress3(logic [41:0] first, logic [41:0] second, logic [41:0] third);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Form radix-4 Booth rows of a product and compress them to two rows.
  // A set flip negates every digit, so the rows sum to the negated product.
  function automatic logic [83:0] booth_product(logic signed [16:0] multiplicand, logic [15:0] multiplier,
                                                logic flip);
    logic [41:0] rows [9];
    logic [41:0] wide;
    logic [41:0] magnitude;
    logic [41:0] level1 [6];
    logic [41:0] level2 [4];
    logic [41:0] level3 [3];
    logic [2:0]  triplet;
    logic        negative;

    wide = 42'(multiplicand);
    rows[8] = 42'd0;
    for (int digit = 0; digit < 8; digit++) begin
      triplet = {multiplier[2*digit+1], multiplier[2*digit], (digit == 0) ? 1'b0 : multiplier[2*digit-1]};
      negative = triplet[2] ^ flip;
      if (triplet == 3'b011 || triplet == 3'b100) begin
        magnitude = wide << 1;
      end else if (triplet[0] ^ triplet[1]) begin
        magnitude = wide;
      end else begin
        magnitude = 42'd0;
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

  // Register 17-bit pre-adds and the signs of the three products. Every lane
  // keeps its own sign flops, which would otherwise merge across the lanes.
  logic signed [16:0] sum_x_q;
  logic signed [16:0] diff_y_q;
  logic signed [16:0] sum_y_q;
  logic [15:0]        x_re_q;
  logic [15:0]        x_im_q;
  logic [15:0]        y_re_q;
  (* keep *) logic    flip_k1_q;
  (* keep *) logic    flip_k2_q;
  (* keep *) logic    flip_k3_q;

  always_ff @(posedge clk) begin
    sum_x_q <= conj_x ? (17'(x_re) - 17'(x_im)) : (17'(x_re) + 17'(x_im));
    diff_y_q <= 17'(y_im) - 17'(y_re);
    sum_y_q <= 17'(y_re) + 17'(y_im);
    x_re_q <= x_re;
    x_im_q <= x_im;
    y_re_q <= y_re;
    flip_k1_q <= negate;
    flip_k2_q <= negate;
    flip_k3_q <= negate ^ !conj_x;
  end

  // Form each product as two carry-save rows
  logic [41:0] k1_sum_q;
  logic [41:0] k1_carry_q;
  logic [41:0] k2_sum_q;
  logic [41:0] k2_carry_q;
  logic [41:0] k3_sum_q;
  logic [41:0] k3_carry_q;

  always_ff @(posedge clk) begin
    {k1_carry_q, k1_sum_q} <= booth_product(sum_x_q, y_re_q, flip_k1_q);
    {k2_carry_q, k2_sum_q} <= booth_product(diff_y_q, x_re_q, flip_k2_q);
    {k3_carry_q, k3_sum_q} <= booth_product(sum_y_q, x_im_q, flip_k3_q);
  end

  // Post-add with the addend, still in carry-save form
  logic [41:0] re_partial [2];
  logic [41:0] re_rows [2];
  logic [41:0] im_partial [2];
  logic [41:0] im_rows [2];
  logic [41:0] p_re_sum_q;
  logic [41:0] p_re_carry_q;
  logic [41:0] p_im_sum_q;
  logic [41:0] p_im_carry_q;

  always_comb begin
    {re_partial[1], re_partial[0]} = compress3(k1_sum_q, k1_carry_q, k3_sum_q);
    {re_rows[1], re_rows[0]} = compress3(re_partial[0], re_partial[1], k3_carry_q);
    {im_partial[1], im_partial[0]} = compress3(k1_sum_q, k1_carry_q, k2_sum_q);
    {im_rows[1], im_rows[0]} = compress3(im_partial[0], im_partial[1], k2_carry_q);
  end

  always_ff @(posedge clk) begin
    {p_re_carry_q, p_re_sum_q} <= compress3(re_rows[0], re_rows[1], addend_re);
    {p_im_carry_q, p_im_sum_q} <= compress3(im_rows[0], im_rows[1], addend_im);
  end

  assign p_re_sum = p_re_sum_q;
  assign p_re_carry = p_re_carry_q;
  assign p_im_sum = p_im_sum_q;
  assign p_im_carry = p_im_carry_q;

endmodule
