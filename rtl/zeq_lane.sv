// Multiply-accumulate lane with its tile rows

module zeq_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4,
  parameter int ROWS = 2,
  parameter int SLOT_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Read stage controls, a cycle ahead of the read
  input  logic                  s1_valid,
  input  logic [1:0]            s1_tile,
  input  logic [SLOT_WIDTH-1:0] s1_slot,
  input  logic [1:0]            s1_col_a,
  input  logic [1:0]            s1_col_b,
  input  logic [1:0]            s1_x_src,
  input  logic                  s1_e_src,
  input  logic [3:0]            s1_min_row,
  input  logic [3:0]            s1_lead,
  input  logic [SLOT_WIDTH-1:0] s1_slot_r,
  input  logic [1:0]            s1_col_r,
  input  logic [127:0]          weight_word,
  output logic [31:0]           r_data,

  // Operand stage controls, a cycle ahead except the bus
  input  logic [SLOT_WIDTH-1:0] s2_slot,
  input  logic [1:0]            s2_y_src,
  input  logic                  s2_conj_x,
  input  logic                  s2_negate,
  input  logic [31:0]           bus,

  // Post-add stage controls, a cycle ahead
  input  logic                  s4_first,
  input  logic                  s4_init,
  input  logic [3:0]            s4_init_shift,
  input  logic                  s4_conj_e,

  // Accumulate stage, ahead of the shift
  input  logic [4:0]            s5_shift,
  input  logic [4:0]            s5_lead_shift,
  input  logic                  s5_force_one,
  input  logic                  s5_add_e,

  // Saturate and write stage controls, a cycle ahead
  input  logic                  s7_write,
  input  logic [1:0]            s7_tile,
  input  logic [SLOT_WIDTH-1:0] s7_slot,
  input  logic [1:0]            s7_col,
  output logic [31:0]           result_delayed,

  // Tile loader, controls a cycle ahead of the write
  input  logic                  load_en,
  input  logic                  load_reload,
  input  logic [1:0]            load_tile,
  input  logic [1:0]            load_col,
  input  logic [127:0]          load_word,
  input  logic [15:0]           load_sigma,

  // Sample entries
  input  logic                  sample_load,
  input  logic [127:0]          sample_word,

  // Taps for the reduction tree and the scalar unit
  output logic [41:0]           tree_re,
  output logic [41:0]           tree_im,
  output logic signed [33:0]    product_re,
  output logic [31:0]           operand_x
);

  localparam logic [1:0] X_PORT_A = 2'd0;
  localparam logic [1:0] X_PORT_B = 2'd1;
  localparam logic [1:0] Y_OWN = 2'd0;
  localparam logic [1:0] Y_BUS = 2'd1;
  localparam logic [1:0] Y_SCALAR = 2'd2;
  localparam logic [1:0] Y_SAMPLE = 2'd3;

  function automatic int row_of(int slot);
    return LANE + LANES * slot;
  endfunction

  // Gather tile entries for reading
  logic [31:0] tile_entry [4][ROWS][4];

  // Flag active and lead rows of the next read
  logic [3:0] s1_row;
  logic       s1_active;
  logic       s1_lead_here;

  assign s1_row = 4'(LANE) + 4'(LANES) * 4'(s1_slot);
  assign s1_active = s1_valid && (s1_row >= s1_min_row) && (s1_row < 4'd8);
  assign s1_lead_here = (s1_row == s1_lead);

  // Register one-hot read selects in every lane, because the sequencer's
  // controls reach all lanes and each select drives one 32-bit entry
  (* keep *) logic [16*ROWS-1:0] select_a_q;
  (* keep *) logic [16*ROWS-1:0] select_b_q;
  (* keep *) logic [16*ROWS-1:0] select_r_q;
  (* keep *) logic [16*ROWS-1:0] select_e_q;
  logic        x_from_a_q;
  logic        x_from_b_q;
  logic [ROWS-1:0] x_from_weight_q;
  logic        active1_q;
  logic        lead1_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int slot = 0; slot < ROWS; slot++) begin
        for (int col = 0; col < 4; col++) begin
          select_a_q[16*slot + 4*t + col] <= s1_tile == 2'(t) && s1_slot == SLOT_WIDTH'(slot) && s1_col_a == 2'(col);
          select_b_q[16*slot + 4*t + col] <= s1_tile == 2'(t) && s1_slot == SLOT_WIDTH'(slot) && s1_col_b == 2'(col);
          select_r_q[16*slot + 4*t + col] <= s1_tile == 2'(t) && s1_slot_r == SLOT_WIDTH'(slot) && s1_col_r == 2'(col);
          select_e_q[16*slot + 4*t + col] <= s1_tile == 2'(t) && s1_slot == SLOT_WIDTH'(slot)
                                             && (s1_e_src ? s1_col_b : s1_col_a) == 2'(col);
        end
      end
    end
    x_from_a_q <= s1_active && s1_x_src == X_PORT_A;
    x_from_b_q <= s1_active && s1_x_src == X_PORT_B;
    for (int slot = 0; slot < ROWS; slot++) begin
      x_from_weight_q[slot] <= s1_active && s1_x_src != X_PORT_A && s1_x_src != X_PORT_B
                               && s1_slot == SLOT_WIDTH'(slot) && row_of(slot) >= 4 && row_of(slot) < 8;
    end
    active1_q <= s1_active;
    lead1_q <= s1_lead_here;
  end

  logic [31:0] port_a;
  logic [31:0] port_b;
  logic [31:0] port_e;
  logic [31:0] weight_entry;

  // Read entries through AND-OR trees
  always_comb begin
    port_a = 32'd0;
    port_b = 32'd0;
    port_e = 32'd0;
    r_data = 32'd0;
    for (int t = 0; t < 4; t++) begin
      for (int slot = 0; slot < ROWS; slot++) begin
        for (int col = 0; col < 4; col++) begin
          port_a = port_a | (tile_entry[t][slot][col] & {32{select_a_q[16*slot + 4*t + col]}});
          port_b = port_b | (tile_entry[t][slot][col] & {32{select_b_q[16*slot + 4*t + col]}});
          port_e = port_e | (tile_entry[t][slot][col] & {32{select_e_q[16*slot + 4*t + col]}});
          r_data = r_data | (tile_entry[t][slot][col] & {32{select_r_q[16*slot + 4*t + col]}});
        end
      end
    end
  end

  always_comb begin
    weight_entry = 32'd0;
    for (int slot = 0; slot < ROWS; slot++) begin
      if (row_of(slot) >= 4 && row_of(slot) < 8) begin
        weight_entry = weight_entry | (weight_word[32 * (row_of(slot) - 4) +: 32] & {32{x_from_weight_q[slot]}});
      end
    end
  end

  // Register the read operands
  logic [31:0] x_q;
  logic [31:0] y_own_q;
  logic [31:0] e2_q;
  logic        active2_q;
  logic        lead2_q;

  always_ff @(posedge clk) begin
    x_q <= (port_a & {32{x_from_a_q}}) | (port_b & {32{x_from_b_q}}) | weight_entry;
    y_own_q <= port_a;
    e2_q <= port_e;
    active2_q <= active1_q;
    lead2_q <= lead1_q;
  end

  assign operand_x = x_q;

  // Hold sample entries of antenna rows
  logic [31:0] sample_q [ROWS];

  for (genvar slot = 0; slot < ROWS; slot++) begin : g_sample
    if (row_of(slot) >= 4 && row_of(slot) < 8) begin : g_antenna
      always_ff @(posedge clk) begin
        if (sample_load) begin
          sample_q[slot] <= sample_word[32 * (row_of(slot) - 4) +: 32];
        end
      end
    end else begin : g_none
      assign sample_q[slot] = 32'd0;
    end
  end

  // Register the operand stage controls in every lane
  (* keep *) logic [SLOT_WIDTH-1:0] slot2_q;
  (* keep *) logic [3:0]            y_source2_q;
  (* keep *) logic                  conj_x2_q;
  (* keep *) logic                  negate2_q;

  always_ff @(posedge clk) begin
    slot2_q <= s2_slot;
    y_source2_q[0] <= s2_y_src == Y_OWN;
    y_source2_q[1] <= s2_y_src == Y_BUS;
    y_source2_q[2] <= s2_y_src == Y_SCALAR;
    y_source2_q[3] <= s2_y_src == Y_SAMPLE;
    conj_x2_q <= s2_conj_x;
    negate2_q <= s2_negate;
  end

  // Select the Y operand
  logic [31:0] y_operand;

  assign y_operand = (y_own_q & {32{y_source2_q[0]}})
                   | (bus & {32{y_source2_q[1]}})
                   | ({16'd0, lead2_q ? bus[31:16] : bus[15:0]} & {32{y_source2_q[2]}})
                   | (sample_q[slot2_q] & {32{y_source2_q[3]}});

  // Delay addend and row flags
  logic [31:0] e3_q;
  logic [31:0] e4_q;
  logic [31:0] e5_q;
  logic [31:0] e6_q;
  logic        active3_q;
  logic        active4_q;
  logic        active5_q;
  logic        active6_q;
  logic        lead3_q;
  logic        lead4_q;
  logic        lead5_q;
  logic        lead6_q;

  always_ff @(posedge clk) begin
    e3_q <= e2_q;
    e4_q <= e3_q;
    e5_q <= e4_q;
    e6_q <= e5_q;
    active3_q <= active2_q;
    active4_q <= active3_q;
    active5_q <= active4_q;
    active6_q <= active5_q;
    lead3_q <= lead2_q;
    lead4_q <= lead3_q;
    lead5_q <= lead4_q;
    lead6_q <= lead5_q;
  end

  // Register the post-add controls, one shift copy per part
  (* keep *) logic       first4_q;
  (* keep *) logic       init_re4_q;
  (* keep *) logic       init_im4_q;
  (* keep *) logic       conj_e4_q;
  (* keep *) logic [3:0] init_shift_re4_q;
  (* keep *) logic [3:0] init_shift_im4_q;

  always_ff @(posedge clk) begin
    first4_q <= s4_first;
    init_re4_q <= s4_first && s4_init;
    init_im4_q <= s4_first && s4_init;
    conj_e4_q <= s4_conj_e;
    init_shift_re4_q <= s4_init_shift;
    init_shift_im4_q <= s4_init_shift;
  end

  // Form the addend of the first product
  logic signed [16:0] e_re;
  logic signed [16:0] e_im;
  logic signed [41:0] addend_re;
  logic signed [41:0] addend_im;

  assign e_re = 17'($signed(e4_q[15:0]));
  assign e_im = conj_e4_q ? -17'($signed(e4_q[31:16])) : 17'($signed(e4_q[31:16]));
  assign addend_re = init_re4_q ? 42'(e_re) <<< init_shift_re4_q : 42'sd0;
  assign addend_im = init_im4_q ? 42'(e_im) <<< init_shift_im4_q : 42'sd0;

  logic [41:0] p_re_sum;
  logic [41:0] p_re_carry;
  logic [41:0] p_im_sum;
  logic [41:0] p_im_carry;

  zeq_cmul u_cmul (
    .clk(clk),
    .x_re(x_q[15:0]),
    .x_im(x_q[31:16]),
    .y_re(y_operand[15:0]),
    .y_im(y_operand[31:16]),
    .conj_x(conj_x2_q),
    .negate(negate2_q),
    .addend_re(addend_re),
    .addend_im(addend_im),
    .p_re_sum(p_re_sum),
    .p_re_carry(p_re_carry),
    .p_im_sum(p_im_sum),
    .p_im_carry(p_im_carry)
  );

  // Add three bits per column into a sum and a carry row
  function automatic logic [83:0] compress3(logic [41:0] first, logic [41:0] second, logic [41:0] third);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Copy the first-product flag per accumulator half, so that each copy
  // drives about 20 loads
  logic [3:0] first5;

  for (genvar copy = 0; copy < 4; copy++) begin : g_first
    (* keep *) logic first5_q;

    always_ff @(posedge clk) begin
      first5_q <= first4_q;
    end

    assign first5[copy] = first5_q;
  end

  // Accumulate in two 20-bit halves. The carry out of the low half is
  // registered and joins the high half a cycle later, so the accumulator's
  // value is acc_q + 2^20 acc_carry_q. This halves the adder in the loop.
  logic signed [39:0] start_re;
  logic signed [39:0] start_im;
  logic               start_carry_re;
  logic               start_carry_im;
  logic [83:0]        rows_re;
  logic [83:0]        rows_im;
  logic [20:0]        low_re;
  logic [20:0]        low_im;
  logic [19:0]        high_re;
  logic [19:0]        high_im;
  logic signed [39:0] acc_re_q;
  logic signed [39:0] acc_im_q;
  (* keep *) logic    acc_carry_re_q;
  (* keep *) logic    acc_carry_im_q;
  logic [19:0]        acc_high_next_re_q;
  logic [19:0]        acc_high_next_im_q;
  logic [31:0]        product_re_q;

  assign start_re = {first5[1] ? 20'd0 : acc_re_q[39:20], first5[0] ? 20'd0 : acc_re_q[19:0]};
  assign start_im = {first5[3] ? 20'd0 : acc_im_q[39:20], first5[2] ? 20'd0 : acc_im_q[19:0]};
  assign start_carry_re = !first5[1] && acc_carry_re_q;
  assign start_carry_im = !first5[3] && acc_carry_im_q;
  assign rows_re = compress3(42'(start_re), p_re_sum, p_re_carry);
  assign rows_im = compress3(42'(start_im), p_im_sum, p_im_carry);
  assign low_re = 21'(rows_re[19:0]) + 21'(rows_re[61:42]);
  assign low_im = 21'(rows_im[19:0]) + 21'(rows_im[61:42]);
  // Fold the pending carry into a half-adder row, so that the high half and
  // the high half plus one are each a single two-operand add
  function automatic logic [40:0] high_halves(logic [19:0] first, logic [19:0] second, logic carry_in);
    logic [19:0] sum;
    logic [19:0] carry;
    logic [20:0] plus_one;
    sum = first ^ second ^ {19'd0, carry_in};
    carry = ((first & second) | {19'd0, (first[0] | second[0]) & carry_in}) << 1;
    plus_one = {sum, 1'b1} + {carry, 1'b1};
    return {plus_one[20:1], 21'(sum + carry)};
  endfunction

  logic [40:0] halves_re;
  logic [40:0] halves_im;

  assign halves_re = high_halves(rows_re[39:20], rows_re[81:62], start_carry_re);
  assign halves_im = high_halves(rows_im[39:20], rows_im[81:62], start_carry_im);
  assign high_re = halves_re[19:0];
  assign high_im = halves_im[19:0];

  always_ff @(posedge clk) begin
    acc_re_q <= {high_re, low_re[19:0]};
    acc_im_q <= {high_im, low_im[19:0]};
    acc_carry_re_q <= low_re[20];
    acc_carry_im_q <= low_im[20];
    acc_high_next_re_q <= halves_re[40:21];
    acc_high_next_im_q <= halves_im[40:21];
    product_re_q <= p_re_sum[31:0] + p_re_carry[31:0];
  end

  // Squares stay below 2^31
  assign product_re = 34'(product_re_q);

  // Settle the pending carry, with the high half plus one kept ready. Every
  // five bits of the high half take one copy of the carry for the shift stage
  // and one for the reduction tree, so that each copy drives a few loads and
  // the slice placement puts it beside the bits that it selects. The copies
  // and the original are kept, because opt_merge folds flops with one input.
  logic signed [39:0] acc_value_re;
  logic signed [39:0] acc_value_im;
  logic signed [39:0] tree_value_re;
  logic signed [39:0] tree_value_im;

  assign acc_value_re[19:0] = acc_re_q[19:0];
  assign acc_value_im[19:0] = acc_im_q[19:0];
  assign tree_value_re[19:0] = acc_re_q[19:0];
  assign tree_value_im[19:0] = acc_im_q[19:0];

  for (genvar group = 0; group < 4; group++) begin : g_acc_carry
    (* keep *) logic carry_shift_re_q;
    (* keep *) logic carry_shift_im_q;
    (* keep *) logic carry_tree_re_q;
    (* keep *) logic carry_tree_im_q;

    always_ff @(posedge clk) begin
      carry_shift_re_q <= low_re[20];
      carry_shift_im_q <= low_im[20];
      carry_tree_re_q <= low_re[20];
      carry_tree_im_q <= low_im[20];
    end

    assign acc_value_re[20+5*group +: 5] = carry_shift_re_q ? acc_high_next_re_q[5*group +: 5] : acc_re_q[20+5*group +: 5];
    assign acc_value_im[20+5*group +: 5] = carry_shift_im_q ? acc_high_next_im_q[5*group +: 5] : acc_im_q[20+5*group +: 5];
    assign tree_value_re[20+5*group +: 5] = carry_tree_re_q ? acc_high_next_re_q[5*group +: 5] : acc_re_q[20+5*group +: 5];
    assign tree_value_im[20+5*group +: 5] = carry_tree_im_q ? acc_high_next_im_q[5*group +: 5] : acc_im_q[20+5*group +: 5];
  end

  // Hand the settled accumulator to the reduction tree. The tree sums the
  // lanes a cycle after the accumulate, from registers, because the lanes lie
  // far apart.
  assign tree_re = 42'(tree_value_re);
  assign tree_im = 42'(tree_value_im);

  // Pick the round shift per lane and per part
  (* keep *) logic [4:0] shift_re_q;
  (* keep *) logic [4:0] shift_im_q;
  (* keep *) logic       add_e_re6_q;
  (* keep *) logic       add_e_im6_q;
  logic                  force6_q;

  always_ff @(posedge clk) begin
    shift_re_q <= lead5_q ? s5_lead_shift : s5_shift;
    shift_im_q <= lead5_q ? s5_lead_shift : s5_shift;
    add_e_re6_q <= s5_add_e;
    add_e_im6_q <= s5_add_e;
    force6_q <= lead5_q && s5_force_one;
  end

  // Shift, keeping 17 bits, the half bit and an out-of-range flag
  function automatic logic [19:0] shift_part(logic signed [39:0] value, logic [4:0] shift);
    logic signed [39:0] shifted;
    logic               half;
    logic               outside;
    shifted = value >>> shift;
    half = (shift != 5'd0) && value[6'(shift) - 6'd1];
    outside = (shifted[39:16] != {24{shifted[39]}});
    return {outside, half, shifted[39] , shifted[16:0]};
  endfunction

  logic [19:0]        shift_re;
  logic [19:0]        shift_im;
  logic [19:0]        shifted_re_q;
  logic [19:0]        shifted_im_q;
  logic signed [16:0] addend_re_q;
  logic signed [16:0] addend_im_q;
  logic               force7_q;

  assign shift_re = shift_part(acc_value_re, shift_re_q);
  assign shift_im = shift_part(acc_value_im, shift_im_q);

  always_ff @(posedge clk) begin
    shifted_re_q <= shift_re;
    shifted_im_q <= shift_im;
    addend_re_q <= add_e_re6_q ? 17'($signed(e6_q[15:0])) : 17'sd0;
    addend_im_q <= add_e_im6_q ? 17'($signed(e6_q[31:16])) : 17'sd0;
    force7_q <= force6_q;
  end

  // Add the addend and the half bit, then saturate. The half bit enters as
  // the carry into both operands' extra low bit. A shifted value outside 17
  // bits saturates whatever the addend, so only 19 bits are added.
  function automatic logic [15:0] round_add(logic [19:0] shifted, logic signed [16:0] addend);
    logic [19:0]        wide;
    logic signed [18:0] sum;
    if (shifted[19]) begin
      return shifted[17] ? 16'h8000 : 16'h7FFF;
    end
    wide = {19'($signed(shifted[16:0])), shifted[18]} + {19'(addend), shifted[18]};
    sum = wide[19:1];
    if (sum > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (sum < -19'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  logic [31:0] result;

  always_comb begin
    if (force7_q) begin
      result = 32'h0000_2000;
    end else begin
      result = {round_add(shifted_im_q, addend_im_q), round_add(shifted_re_q, addend_re_q)};
    end
  end

  // Hold the result a cycle for the weight word, because the sequencer lies
  // far from the lanes
  logic [31:0] result_q;

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  assign result_delayed = result_q;

  // Decode the tile writes a cycle early into one enable per entry
  logic [3:0]              write_tile_q;
  logic [16*ROWS-1:0]      write_entry_q;
  (* keep *) logic [3:0]   load_tile_q;
  (* keep *) logic [15:0]  load_entry_enable_q;
  // The reload flag in one copy for every four bit slices. One flag register drove the load
  // enable and value of every tile entry along the lane's column, and on the routed database
  // of run r23 its paths held 151 of the 157 worst setup endpoints (844 ps from the flag to
  // a tile entry); each copy serves the slices around its own site. Each copy is a register
  // of its own, because synthesis merged the bits of one kept vector into one flop.
  localparam int RELOAD_COPIES = 8;
  logic [RELOAD_COPIES-1:0] load_reload_q;

  for (genvar copy = 0; copy < RELOAD_COPIES; copy++) begin : g_reload
    (* keep *) logic reload_q;

    always_ff @(posedge clk) begin
      reload_q <= load_reload;
    end

    assign load_reload_q[copy] = reload_q;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      write_tile_q[t] <= s7_write && active6_q && s7_tile == 2'(t);
      load_tile_q[t] <= load_en && load_tile == 2'(t);
      for (int col = 0; col < 4; col++) begin
        load_entry_enable_q[4*t + col] <= load_en && load_tile == 2'(t) && load_col == 2'(col);
        for (int slot = 0; slot < ROWS; slot++) begin
          write_entry_q[16*slot + 4*t + col] <= s7_write && active6_q && s7_tile == 2'(t)
                                         && s7_slot == SLOT_WIDTH'(slot) && s7_col == 2'(col);
        end
      end
    end
  end

  // Register each row's channel entry a cycle before the tile write, because
  // the channel pair lies far from the lanes
  logic [31:0] load_entry_q [ROWS];

  for (genvar slot = 0; slot < ROWS; slot++) begin : g_load_entry
    always_ff @(posedge clk) begin
      load_entry_q[slot] <= load_word[32 * (row_of(slot) % 4) +: 32];
    end
  end

  // Gate the clock of each tile
  logic [3:0] tile_enable;
  logic [3:0] tile_clk;

  for (genvar t = 0; t < 4; t++) begin : g_gate
    assign tile_enable[t] = write_tile_q[t] || load_tile_q[t];

    zeq_clock_gate u_gate (
      .clk(clk),
      .enable(tile_enable[t]),
      .test_enable(scan_en),
      .gated_clk(tile_clk[t])
    );
  end

  // Store rows LANE + LANES * slot
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [31:0] tile_q [ROWS][4];

    for (genvar slot = 0; slot < ROWS; slot++) begin : g_slot
      for (genvar col = 0; col < 4; col++) begin : g_col
        if (row_of(slot) < 8) begin : g_row
          always_ff @(posedge tile_clk[t]) begin
            tile_q[slot][col] <= tile_next(slot, col, t, tile_q[slot][col]);
          end
          assign tile_entry[t][slot][col] = tile_q[slot][col];
        end else begin : g_none
          assign tile_entry[t][slot][col] = 32'd0;
        end
      end
    end
  end

  // Form loader values for each row
  function automatic logic load_value_valid(int slot, int copy);
    if (row_of(slot) < 4) begin
      return !load_reload_q[copy];
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] round_by_four(logic [15:0] value);
    logic signed [16:0] sum;
    sum = 17'($signed(value)) + 17'sd2;
    return 16'(sum >>> 2);
  endfunction

  function automatic logic [31:0] load_value(int slot, int col, int copy);
    logic [31:0] entry;
    entry = load_entry_q[slot];
    if (row_of(slot) < 4) begin
      return {round_by_four(entry[31:16]), round_by_four(entry[15:0])};
    end
    if (load_reload_q[copy]) begin
      return entry;
    end
    if (row_of(slot) - 4 == col) begin
      return {16'd0, load_sigma};
    end
    return 32'd0;
  endfunction

  // An entry's next value, bit by bit, so that each bit reads the reload copy of its own
  // group of slices: the load where the entry is loaded and the row takes the load, else
  // the lane's result where the entry is written, else the held value
  function automatic logic [31:0] tile_next(int slot, int col, int t, logic [31:0] held);
    logic [31:0] next;
    logic [31:0] value;
    for (int b = 0; b < 32; b++) begin
      value = load_value(slot, col, b / 4);
      if (load_entry_enable_q[4*t + col] && load_value_valid(slot, b / 4)) begin
        next[b] = value[b];
      end else if (write_entry_q[16*slot + 4*t + col]) begin
        next[b] = result[b];
      end else begin
        next[b] = held[b];
      end
    end
    return next;
  endfunction

endmodule
