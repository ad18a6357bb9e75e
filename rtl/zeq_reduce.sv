// Reduction tree across lanes

module zeq_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic [LANES*42-1:0]    rows_re,
  input  logic [LANES*42-1:0]    rows_im,
  output logic signed [41:0]     sum_re,
  output logic signed [41:0]     sum_im
);

  // Add three bits per column into a sum and a carry row
  function automatic logic [83:0] compress3(logic [41:0] first, logic [41:0] second, logic [41:0] third);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Add the lanes' settled accumulators, which arrive from registers, for up to four lanes
  function automatic logic [41:0] add_lanes(logic [LANES*42-1:0] rows);
    logic [41:0] row [4];
    logic [41:0] level1 [2];
    logic [41:0] level2 [2];
    for (int lane = 0; lane < 4; lane++) begin
      row[lane] = (lane < LANES) ? rows[42*lane +: 42] : 42'd0;
    end
    {level1[1], level1[0]} = compress3(row[0], row[1], row[2]);
    {level2[1], level2[0]} = compress3(level1[0], level1[1], row[3]);
    return level2[0] + level2[1];
  endfunction

  logic signed [41:0] sum_re_q;
  logic signed [41:0] sum_im_q;

  always_ff @(posedge clk) begin
    sum_re_q <= add_lanes(rows_re);
    sum_im_q <= add_lanes(rows_im);
  end

  assign sum_re = sum_re_q;
  assign sum_im = sum_im_q;

endmodule
