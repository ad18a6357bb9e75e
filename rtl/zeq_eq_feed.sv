// Equalizer feed

module zeq_eq_feed #(
  parameter int WORD_CYCLES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_ready,

  // Operation
  input  logic               eqz_start,
  input  logic               eqz_wbank,
  input  logic [6:0]         eqz_count,
  input  logic [3:0]         eqz_symbols,
  output logic               eqz_busy,
  output logic               eqz_done,

  // Sample stream
  input  logic               smp_valid,
  output logic               smp_ready,
  input  logic [127:0]       smp_data,
  input  logic               smp_last,

  // Equalized stream
  output logic               eq_valid,
  input  logic               eq_ready,
  output logic [127:0]       eq_data,
  output logic               eq_last,

  // Lane slots
  output logic               request,
  input  logic               grant,
  output logic               sample_load,
  output logic [127:0]       sample_word,

  // Weight pair read port
  output logic               wt_rd_en,
  output logic               wt_rd_bank,
  output logic [7:0]         wt_rd_addr,

  // Reduction tree
  input  logic signed [41:0] tree_re,
  input  logic signed [41:0] tree_im,

  output logic               frame_err
);

  localparam int OUT_DEPTH = 4;
  localparam int WEIGHT_FRAC = 8;
  localparam int WORDS = 4;
  localparam int TREE_OFFSET = 8 + WORD_CYCLES;
  localparam int SPAN = TREE_OFFSET + WORDS * WORD_CYCLES;

  // Buffer two sample beats
  logic [128:0] sample_fifo_q [2];
  logic [1:0]   sample_count_q;
  logic         sample_head_q;
  logic         sample_push;
  logic         sample_pop;

  assign smp_ready = core_ready && sample_count_q != 2'd2;
  assign sample_push = smp_valid && smp_ready;

  always_ff @(posedge clk) begin
    if (sample_push) begin
      sample_fifo_q[sample_head_q ^ sample_count_q[0]] <= {smp_last, smp_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count_q <= 2'd0;
      sample_head_q <= 1'b0;
    end else begin
      sample_count_q <= sample_count_q + 2'(sample_push) - 2'(sample_pop);
      if (sample_pop) begin
        sample_head_q <= !sample_head_q;
      end
    end
  end

  // Track the operation
  logic       active_q;
  logic       issuing_q;
  logic       bank_q;
  logic [6:0] count_q;
  logic [6:0] issued_q;
  logic [3:0] symbols_left_q;
  logic       symbol_end_q;
  logic       final_symbol_q;
  logic       final_beat;

  assign final_beat = symbol_end_q && final_symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      issuing_q <= 1'b0;
    end else if (eqz_start) begin
      active_q <= 1'b1;
      issuing_q <= 1'b1;
    end else begin
      if (eqz_done) begin
        active_q <= 1'b0;
      end
      if (grant && final_beat) begin
        issuing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eqz_start) begin
      bank_q <= eqz_wbank;
      count_q <= eqz_count;
    end
  end

  // Keep the end of the symbol and of the operation in flops, because the
  // request reaches the lane arbiter in the same cycle
  always_ff @(posedge clk) begin
    if (eqz_start) begin
      issued_q <= 7'd0;
      symbol_end_q <= (eqz_count == 7'd1);
      symbols_left_q <= eqz_symbols;
      final_symbol_q <= (eqz_symbols == 4'd0);
    end else if (grant) begin
      if (symbol_end_q) begin
        issued_q <= 7'd0;
        symbol_end_q <= (count_q == 7'd1);
        symbols_left_q <= symbols_left_q - 4'd1;
        final_symbol_q <= (symbols_left_q == 4'd1);
      end else begin
        issued_q <= issued_q + 7'd1;
        symbol_end_q <= (issued_q + 7'd2) == count_q;
      end
    end
  end

  assign eqz_busy = active_q;

  // Count output credits
  logic [2:0] out_count_q;
  logic [2:0] in_flight_q;
  logic       out_push;
  logic       out_pop;

  assign request = issuing_q && sample_count_q != 2'd0
                   && (3'(out_count_q) + in_flight_q) < 3'(OUT_DEPTH);
  assign sample_pop = grant;

  // Check the last flag of every symbol
  logic [128:0] sample_head;

  assign sample_head = sample_fifo_q[sample_head_q];
  assign frame_err = grant && (sample_head[128] != symbol_end_q);

  // Follow each beat to the tree
  logic [SPAN:0] beat_valid_q;
  logic [SPAN:0] beat_last_q;
  logic [SPAN:0] beat_final_q;
  logic [127:0]  beat_sample_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {beat_valid_q[SPAN-1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= {beat_last_q[SPAN-1:0], symbol_end_q};
    beat_final_q <= {beat_final_q[SPAN-1:0], final_beat};
    beat_sample_q[0] <= sample_head[127:0];
    for (int step = 1; step < 4; step++) begin
      beat_sample_q[step] <= beat_sample_q[step-1];
    end
  end

  // Load samples before the first word
  assign sample_load = beat_valid_q[3];
  assign sample_word = beat_sample_q[3];

  // Read one weight word per layer
  logic [1:0] word_q;
  logic [5:0] read_index_q;
  logic       reading_q;
  logic [$clog2(WORD_CYCLES+1)-1:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
    end else if (grant) begin
      reading_q <= 1'b1;
    end else if (reading_q && word_q == 2'd3 && hold_q == '0) begin
      reading_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      word_q <= 2'd0;
      hold_q <= '0;
      read_index_q <= issued_q[5:0];
    end else if (reading_q) begin
      if (hold_q == $bits(hold_q)'(WORD_CYCLES - 1)) begin
        hold_q <= '0;
        word_q <= word_q + 2'd1;
      end else begin
        hold_q <= hold_q + 1'b1;
      end
    end
  end

  assign wt_rd_en = reading_q && hold_q == '0;
  assign wt_rd_bank = bank_q;
  assign wt_rd_addr = {read_index_q, word_q};

  // Assemble the output word
  function automatic logic [15:0] round_sat(logic signed [41:0] value);
    logic signed [41:0] shifted;
    logic signed [42:0] sum;
    shifted = value >>> WEIGHT_FRAC;
    sum = 43'(shifted) + 43'(value[WEIGHT_FRAC-1]);
    if (sum > 43'sd32767) begin
      return 16'h7FFF;
    end
    if (sum < -43'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  logic [95:0] layers_q;
  logic [31:0] layer;

  assign layer = {round_sat(tree_im), round_sat(tree_re)};

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (beat_valid_q[TREE_OFFSET + word * WORD_CYCLES]) begin
        layers_q[32*word +: 32] <= layer;
      end
    end
  end

  assign out_push = beat_valid_q[TREE_OFFSET + 3 * WORD_CYCLES];

  // Queue output beats
  logic [129:0] out_fifo_q [OUT_DEPTH];
  logic [1:0]   out_head_q;
  logic [1:0]   out_tail_q;

  assign out_pop = eq_valid && eq_ready;

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_fifo_q[out_tail_q] <= {beat_final_q[TREE_OFFSET + 3 * WORD_CYCLES],
                                 beat_last_q[TREE_OFFSET + 3 * WORD_CYCLES],
                                 layer,
                                 layers_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_q <= 2'd0;
      out_tail_q <= 2'd0;
      out_count_q <= 3'd0;
      in_flight_q <= 3'd0;
    end else begin
      out_head_q <= out_head_q + 2'(out_pop);
      out_tail_q <= out_tail_q + 2'(out_push);
      out_count_q <= out_count_q + 3'(out_push) - 3'(out_pop);
      in_flight_q <= in_flight_q + 3'(grant) - 3'(out_push);
    end
  end

  assign eq_valid = core_ready && out_count_q != 3'd0;
  assign eq_data = out_fifo_q[out_head_q][127:0];
  // Gate the flag with valid, because the FIFO entries have no reset and an
  // empty FIFO would otherwise show an unknown last flag after reset
  assign eq_last = eq_valid && out_fifo_q[out_head_q][128];
  assign eqz_done = out_pop && out_fifo_q[out_head_q][129];

endmodule
