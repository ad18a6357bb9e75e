// Channel estimation and equalizer datapath

module zeq_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // WEIGHTS operation
  input  logic         wt_start,
  input  logic         wt_cbank,
  input  logic         wt_wbank,
  input  logic [6:0]   wt_count,
  input  logic [15:0]  wt_noise_var,
  output logic         wt_busy,
  output logic         wt_done,

  // EQUALIZE operation
  input  logic         eqz_start,
  input  logic         eqz_wbank,
  input  logic [6:0]   eqz_count,
  input  logic [3:0]   eqz_symbols,
  input  logic [15:0]  eqz_tag,
  output logic         eqz_busy,
  output logic         eqz_done,

  // Channel pair read port
  output logic         ch_rd_en,
  output logic         ch_rd_bank,
  output logic [7:0]   ch_rd_addr,
  input  logic [127:0] ch_rd_data,

  // Weight pair ports
  output logic         wt_wr_en,
  output logic         wt_wr_bank,
  output logic [7:0]   wt_wr_addr,
  output logic [127:0] wt_wr_data,
  output logic         wt_rd_en,
  output logic         wt_rd_bank,
  output logic [7:0]   wt_rd_addr,
  input  logic [127:0] wt_rd_data,

  // Sample and equalized streams
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,
  input  logic         smp_last,
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [127:0] eq_data,
  output logic         eq_last,

  output logic         norm_err,
  output logic         frame_err
);

  localparam int ROWS = (8 + LANES - 1) / LANES;
  localparam int SLOT_WIDTH = (ROWS > 2) ? 2 : 1;

  // Sequencer to lanes
  logic                  s1_valid;
  logic [1:0]            s1_tile;
  logic [SLOT_WIDTH-1:0] s1_slot;
  logic [1:0]            s1_col_a;
  logic [1:0]            s1_col_b;
  logic [1:0]            s1_x_src;
  logic                  s1_e_src;
  logic [3:0]            s1_min_row;
  logic [3:0]            s1_lead;
  logic [SLOT_WIDTH-1:0] s1_slot_r;
  logic [1:0]            s1_col_r;
  logic [SLOT_WIDTH-1:0] s2_slot;
  logic [1:0]            s2_y_src;
  logic                  s2_conj_x;
  logic                  s2_negate;
  logic [31:0]           bus;
  logic                  s4_first;
  logic                  s4_init;
  logic [3:0]            s4_init_shift;
  logic                  s4_conj_e;
  logic [4:0]            s5_shift;
  logic [4:0]            s5_lead_shift;
  logic                  s5_force_one;
  logic                  s5_add_e;
  logic                  s7_write;
  logic [1:0]            s7_tile;
  logic [SLOT_WIDTH-1:0] s7_slot;
  logic [1:0]            s7_col;
  logic                  load_en;
  logic                  load_reload;
  logic [1:0]            load_tile;
  logic [1:0]            load_col;
  logic [15:0]           load_sigma;

  // Lanes to sequencer, scalar unit and tree
  logic [LANES*32-1:0]   lane_r_data;
  logic [LANES*32-1:0]   lane_result_delayed;
  logic [LANES*42-1:0]   lane_tree_re;
  logic [LANES*42-1:0]   lane_tree_im;
  logic [LANES*34-1:0]   lane_product_re;
  logic [LANES*32-1:0]   lane_operand_x;

  // Equalizer feed to lanes
  logic                  sample_load;
  logic [127:0]          sample_word;
  logic                  eq_request;
  logic                  eq_grant;

  // Scalar unit
  logic                  norm_start;
  logic [1:0]            norm_tile;
  logic [1:0]            norm_col;
  logic                  coeff_start;
  logic [1:0]            coeff_tile;
  logic [1:0]            coeff_col;
  logic [31:0]           reflector_bus;
  logic [4:0]            reflector_shift;
  logic [4:0]            reflector_lead_shift;
  logic                  reflector_force_one;
  logic [1:0]            coeff_read_tile;
  logic [1:0]            coeff_read_col;
  logic [31:0]           coeff_value;
  logic [4:0]            coeff_shift;
  logic [1:0]            diag_read_tile;
  logic [1:0]            diag_read_col;
  logic [31:0]           diag_value;
  logic [4:0]            diag_exp;
  logic signed [41:0]    tree_re;
  logic signed [41:0]    tree_im;

  zeq_column_seq #(
    .LANES(LANES),
    .ROWS(ROWS),
    .SLOT_WIDTH(SLOT_WIDTH)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .wt_start(wt_start),
    .wt_cbank(wt_cbank),
    .wt_wbank(wt_wbank),
    .wt_count(wt_count),
    .wt_noise_var(wt_noise_var),
    .wt_busy(wt_busy),
    .wt_done(wt_done),
    .eq_request(eq_request),
    .eq_grant(eq_grant),
    .ch_rd_en(ch_rd_en),
    .ch_rd_bank(ch_rd_bank),
    .ch_rd_addr(ch_rd_addr),
    .load_en(load_en),
    .load_reload(load_reload),
    .load_tile(load_tile),
    .load_col(load_col),
    .load_sigma(load_sigma),
    .s1_valid(s1_valid),
    .s1_tile(s1_tile),
    .s1_slot(s1_slot),
    .s1_col_a(s1_col_a),
    .s1_col_b(s1_col_b),
    .s1_x_src(s1_x_src),
    .s1_e_src(s1_e_src),
    .s1_min_row(s1_min_row),
    .s1_lead(s1_lead),
    .s1_slot_r(s1_slot_r),
    .s1_col_r(s1_col_r),
    .lane_r_data(lane_r_data),
    .s2_slot(s2_slot),
    .s2_y_src(s2_y_src),
    .s2_conj_x(s2_conj_x),
    .s2_negate(s2_negate),
    .bus(bus),
    .s4_first(s4_first),
    .s4_init(s4_init),
    .s4_init_shift(s4_init_shift),
    .s4_conj_e(s4_conj_e),
    .s5_shift(s5_shift),
    .s5_lead_shift(s5_lead_shift),
    .s5_force_one(s5_force_one),
    .s5_add_e(s5_add_e),
    .s7_write(s7_write),
    .s7_tile(s7_tile),
    .s7_slot(s7_slot),
    .s7_col(s7_col),
    .lane_result(lane_result_delayed),
    .wt_wr_en(wt_wr_en),
    .wt_wr_bank(wt_wr_bank),
    .wt_wr_addr(wt_wr_addr),
    .wt_wr_data(wt_wr_data),
    .norm_start(norm_start),
    .norm_tile(norm_tile),
    .norm_col(norm_col),
    .coeff_start(coeff_start),
    .coeff_tile(coeff_tile),
    .coeff_col(coeff_col),
    .reflector_bus(reflector_bus),
    .reflector_shift(reflector_shift),
    .reflector_lead_shift(reflector_lead_shift),
    .reflector_force_one(reflector_force_one),
    .coeff_read_tile(coeff_read_tile),
    .coeff_read_col(coeff_read_col),
    .coeff_value(coeff_value),
    .coeff_shift(coeff_shift),
    .diag_read_tile(diag_read_tile),
    .diag_read_col(diag_read_col),
    .diag_value(diag_value),
    .diag_exp(diag_exp)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]        r_data;
    logic [31:0]        result_delayed;
    logic [41:0]        tree_rows_re;
    logic [41:0]        tree_rows_im;
    logic signed [33:0] product_re;
    logic [31:0]        operand_x;

    zeq_lane #(
      .LANE(lane),
      .LANES(LANES),
      .ROWS(ROWS),
      .SLOT_WIDTH(SLOT_WIDTH)
    ) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .s1_valid(s1_valid),
      .s1_tile(s1_tile),
      .s1_slot(s1_slot),
      .s1_col_a(s1_col_a),
      .s1_col_b(s1_col_b),
      .s1_x_src(s1_x_src),
      .s1_e_src(s1_e_src),
      .s1_min_row(s1_min_row),
      .s1_lead(s1_lead),
      .s1_slot_r(s1_slot_r),
      .s1_col_r(s1_col_r),
      .weight_word(wt_rd_data),
      .r_data(r_data),
      .s2_slot(s2_slot),
      .s2_y_src(s2_y_src),
      .s2_conj_x(s2_conj_x),
      .s2_negate(s2_negate),
      .bus(bus),
      .s4_first(s4_first),
      .s4_init(s4_init),
      .s4_init_shift(s4_init_shift),
      .s4_conj_e(s4_conj_e),
      .s5_shift(s5_shift),
      .s5_lead_shift(s5_lead_shift),
      .s5_force_one(s5_force_one),
      .s5_add_e(s5_add_e),
      .s7_write(s7_write),
      .s7_tile(s7_tile),
      .s7_slot(s7_slot),
      .s7_col(s7_col),
      .result_delayed(result_delayed),
      .load_en(load_en),
      .load_reload(load_reload),
      .load_tile(load_tile),
      .load_col(load_col),
      .load_word(ch_rd_data),
      .load_sigma(load_sigma),
      .sample_load(sample_load),
      .sample_word(sample_word),
      .tree_re(tree_rows_re),
      .tree_im(tree_rows_im),
      .product_re(product_re),
      .operand_x(operand_x)
    );

    assign lane_r_data[32*lane +: 32] = r_data;
    assign lane_result_delayed[32*lane +: 32] = result_delayed;
    assign lane_tree_re[42*lane +: 42] = tree_rows_re;
    assign lane_tree_im[42*lane +: 42] = tree_rows_im;
    assign lane_product_re[34*lane +: 34] = product_re;
    assign lane_operand_x[32*lane +: 32] = operand_x;
  end

  zeq_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk(clk),
    .rows_re(lane_tree_re),
    .rows_im(lane_tree_im),
    .sum_re(tree_re),
    .sum_im(tree_im)
  );

  zeq_scalar #(
    .LANES(LANES)
  ) u_scalar (
    .clk(clk),
    .rst_n(rst_n),
    .norm_start(norm_start),
    .norm_tile(norm_tile),
    .norm_col(norm_col),
    .coeff_start(coeff_start),
    .coeff_tile(coeff_tile),
    .coeff_col(coeff_col),
    .lane_operand_x(lane_operand_x),
    .lane_product_re(lane_product_re),
    .tree_re(tree_re),
    .tree_im(tree_im),
    .reflector_bus(reflector_bus),
    .reflector_shift(reflector_shift),
    .reflector_lead_shift(reflector_lead_shift),
    .reflector_force_one(reflector_force_one),
    .coeff_read_tile(coeff_read_tile),
    .coeff_read_col(coeff_read_col),
    .coeff_value(coeff_value),
    .coeff_shift(coeff_shift),
    .diag_read_tile(diag_read_tile),
    .diag_read_col(diag_read_col),
    .diag_value(diag_value),
    .diag_exp(diag_exp),
    .norm_err(norm_err)
  );

  zeq_eq_feed #(
    .WORD_CYCLES(ROWS - 1)
  ) u_eq_feed (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .eqz_start(eqz_start),
    .eqz_wbank(eqz_wbank),
    .eqz_count(eqz_count),
    .eqz_symbols(eqz_symbols),
    .eqz_busy(eqz_busy),
    .eqz_done(eqz_done),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_last(eq_last),
    .request(eq_request),
    .grant(eq_grant),
    .sample_load(sample_load),
    .sample_word(sample_word),
    .wt_rd_en(wt_rd_en),
    .wt_rd_bank(wt_rd_bank),
    .wt_rd_addr(wt_rd_addr),
    .tree_re(tree_re),
    .tree_im(tree_im),
    .frame_err(frame_err)
  );

endmodule
