// Configuration crossing

module zeq_cfg_crossing (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [15:0] noise_var,
  input  logic [6:0]  chunk_size,
  input  logic        update,
  output logic        pending,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] core_noise_var,
  output logic [6:0]  core_chunk_size,
  output logic        core_has_config
);

  logic [23:0] held_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        has_config_sync;
  logic        asking_sync;
  logic        answer_q;
  logic        dirty_q;
  logic        pending_q;
  logic        in_flight;
  logic        launch;

  logic        request_sync;
  logic        acknowledge_q;
  logic        answer_sync;
  logic        capture;
  logic        captured_q;
  logic [23:0] config_q;
  logic        asking_q;
  logic        has_config_q;
  logic        first_copy;

  // Fabric side: snapshot the registers and toggle the request

  zeq_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  zeq_sync #(
    .RESET_VALUE(1'b1)
  ) u_has_config_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(has_config_q),
    .q(has_config_sync)
  );

  zeq_sync u_asking_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(asking_q),
    .q(asking_sync)
  );

  assign in_flight = request_q ^ acknowledge_sync;

  // Answer a core that asks for its first copy, and send every register write
  assign launch = ~in_flight & (dirty_q | asking_sync);

  // Keep the held data, the acknowledge and the core's synchronizers free of reset, so that
  // a reset of either side leaves the core with the old copy or the complete new one. Bit 23
  // marks a copy that answers the core's request. A fabric reset clears it in the same
  // cycle as it returns the request toggle, so the core takes that toggle for no answer.
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_q <= {asking_sync, noise_var, chunk_size};
    end
    if (!hresetn) begin
      held_q[23] <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= ~request_q;
    end
  end

  // Echo the core's request a cycle after the last answer to it can launch
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= asking_sync;
    end
  end

  // Track writes that the core does not hold yet. A copy taken while the core is in reset
  // does not count, so a write stays pending until the core is out of reset with its copy.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dirty_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      dirty_q <= update | (dirty_q & ~launch);
      pending_q <= update | (pending_q & (dirty_q | in_flight | ~has_config_sync));
    end
  end

  assign pending = pending_q;

  // Core side: capture on each request toggle

  zeq_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request_q),
    .q(request_sync)
  );

  zeq_sync u_answer_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(answer_q),
    .q(answer_sync)
  );

  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
    captured_q <= capture;
  end

  assign capture = request_sync ^ acknowledge_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      config_q <= held_q;
    end
  end

  // Ask for a fresh copy after every core reset. The request rises only once the fabric's
  // echo of the last one has fallen, so every answer launched before the reset has landed
  // by then, and only a copy that the bank launched for this request sets has_config_q.
  assign first_copy = captured_q & config_q[23] & asking_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asking_q <= 1'b0;
      has_config_q <= 1'b0;
    end else begin
      asking_q <= ~has_config_q & ~first_copy & (asking_q | ~answer_sync);
      if (first_copy) begin
        has_config_q <= 1'b1;
      end
    end
  end

  assign core_noise_var = config_q[22:7];
  assign core_chunk_size = config_q[6:0];
  assign core_has_config = has_config_q;

endmodule
