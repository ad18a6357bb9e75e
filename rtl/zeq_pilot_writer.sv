// Pilot stream writer

module zeq_pilot_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // Operation
  input  logic         start,
  input  logic         bank,
  input  logic         spacing,
  input  logic [6:0]   count,
  output logic         busy,
  output logic         done,
  output logic         frame_err,

  // Pilot stream
  input  logic         pil_valid,
  output logic         pil_ready,
  input  logic [127:0] pil_data,
  input  logic         pil_last,

  // Pilot pair write port
  output logic         wr_en,
  output logic         wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  logic         active_q;
  logic         taking_q;
  logic         bank_q;
  logic [7:0]   index_q;
  logic [7:0]   final_index_q;
  logic [5:0]   estimates;
  logic         take;
  logic         final_beat;
  logic         beat_valid_q;
  logic         beat_final_q;
  logic [7:0]   beat_index_q;
  logic [127:0] beat_data_q;
  logic         frame_err_q;

  // Four beats for each of ceil(N/S) + 1 estimates
  assign estimates = (spacing ? 6'((count + 7'd3) >> 2) : 6'((count + 7'd1) >> 1)) + 6'd1;

  assign pil_ready = core_ready & taking_q;
  assign take = pil_valid & pil_ready;
  assign final_beat = index_q == final_index_q;

  // Operation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      taking_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        taking_q <= 1'b1;
      end else begin
        if (take && final_beat) begin
          taking_q <= 1'b0;
        end

        if (beat_valid_q && beat_final_q) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank_q <= bank;
      final_index_q <= {estimates, 2'b00} - 8'd1;
      index_q <= 8'd0;
    end else if (take) begin
      index_q <= index_q + 8'd1;
    end
  end

  // Register each beat next to the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      frame_err_q <= 1'b0;
    end else begin
      beat_valid_q <= take;
      frame_err_q <= take & (pil_last ^ final_beat);
    end
  end

  always_ff @(posedge clk) begin
    beat_final_q <= final_beat;
    beat_index_q <= index_q;
    beat_data_q <= pil_data;
  end

  assign busy = active_q;
  assign done = beat_valid_q & beat_final_q;
  assign frame_err = frame_err_q;

  // Pilot word 4m + c is beat c of estimate m
  assign wr_en = beat_valid_q;
  assign wr_bank = bank_q;
  assign wr_addr = beat_index_q;
  assign wr_data = beat_data_q;

endmodule
