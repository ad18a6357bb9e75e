// Zenith-EQ slice

module zeq #(
  parameter int LANES = 4
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  // Operation link
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,

  // Pilot stream
  input  logic         pil_valid,
  output logic         pil_ready,
  input  logic [127:0] pil_data,
  input  logic         pil_last,

  // Sample stream
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,
  input  logic         smp_last,

  // Equalized output
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [127:0] eq_data,
  output logic         eq_last,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic         core_rst_n;
  logic         logic_rst_n;
  logic         core_ready;
  logic         has_config;
  logic [15:0]  core_noise_var;
  logic [6:0]   core_chunk_size;

  logic [15:0]  noise_var;
  logic [6:0]   chunk_size;
  logic         config_update;
  logic         config_pending;
  logic         status_ready;
  logic         status_idle;
  logic [15:0]  status_completed;
  logic [15:0]  status_tag;
  logic [2:0]   status_errors;

  logic         sequencer_idle;
  logic         opcode_err;
  logic         pilot_frame_err;
  logic         sample_frame_err;
  logic         norm_err;
  logic [15:0]  eq_completed;
  logic [15:0]  eq_tag;

  logic         pilot_start;
  logic         pilot_bank;
  logic         pilot_spacing;
  logic [6:0]   pilot_count;
  logic         pilot_busy;
  logic         pilot_done;

  logic         interp_start;
  logic         interp_pilot_bank;
  logic         interp_channel_bank;
  logic         interp_spacing;
  logic [6:0]   interp_count;
  logic         interp_busy;
  logic         interp_done;

  logic         wt_start;
  logic         wt_cbank;
  logic         wt_wbank;
  logic [6:0]   wt_count;
  logic [15:0]  wt_noise_var;
  logic         wt_busy;
  logic         wt_done;

  logic         eqz_start;
  logic         eqz_wbank;
  logic [6:0]   eqz_count;
  logic [3:0]   eqz_symbols;
  logic [15:0]  eqz_tag;
  logic         eqz_busy;
  logic         eqz_done;

  logic         pilot_wr_en;
  logic         pilot_wr_bank;
  logic [7:0]   pilot_wr_addr;
  logic [127:0] pilot_wr_data;
  logic         pilot_rd_en;
  logic         pilot_rd_bank;
  logic [7:0]   pilot_rd_addr;
  logic [127:0] pilot_rd_data;

  logic         ch_wr_en;
  logic         ch_wr_bank;
  logic [7:0]   ch_wr_addr;
  logic [127:0] ch_wr_data;
  logic         ch_rd_en;
  logic         ch_rd_bank;
  logic [7:0]   ch_rd_addr;
  logic [127:0] ch_rd_data;

  logic         wt_wr_en;
  logic         wt_wr_bank;
  logic [7:0]   wt_wr_addr;
  logic [127:0] wt_wr_data;
  logic         wt_rd_en;
  logic         wt_rd_bank;
  logic [7:0]   wt_rd_addr;
  logic [127:0] wt_rd_data;

  // Core reset
  zeq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n),
    .rst_n_late(logic_rst_n)
  );

  // Hold every core port until the first configuration copy after reset
  assign core_ready = core_rst_n & has_config;

  // Register bank
  zeq_regbank #(
    .LANES(LANES)
  ) u_regbank (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .noise_var(noise_var),
    .chunk_size(chunk_size),
    .config_update(config_update),
    .config_pending(config_pending),
    .core_ready(status_ready),
    .core_idle(status_idle),
    .eq_completed(status_completed),
    .eq_tag(status_tag),
    .core_errors(status_errors)
  );

  // Crossings
  zeq_cfg_crossing u_cfg_crossing (
    .hclk(hclk),
    .hresetn(hresetn),
    .noise_var(noise_var),
    .chunk_size(chunk_size),
    .update(config_update),
    .pending(config_pending),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_noise_var(core_noise_var),
    .core_chunk_size(core_chunk_size),
    .core_has_config(has_config)
  );

  zeq_status_crossing u_status_crossing (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(has_config),
    .core_idle(has_config & sequencer_idle),
    .eq_completed(eq_completed),
    .eq_tag(eq_tag),
    .errors({norm_err, pilot_frame_err | sample_frame_err, opcode_err}),
    .hclk(hclk),
    .hresetn(hresetn),
    .status_ready(status_ready),
    .status_idle(status_idle),
    .status_completed(status_completed),
    .status_tag(status_tag),
    .status_errors(status_errors)
  );

  // Sequencer
  zeq_sequencer u_sequencer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .core_ready(core_ready),
    .config_noise_var(core_noise_var),
    .config_chunk_size(core_chunk_size),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .pilot_start(pilot_start),
    .pilot_bank(pilot_bank),
    .pilot_spacing(pilot_spacing),
    .pilot_count(pilot_count),
    .pilot_busy(pilot_busy),
    .pilot_done(pilot_done),
    .interp_start(interp_start),
    .interp_pilot_bank(interp_pilot_bank),
    .interp_channel_bank(interp_channel_bank),
    .interp_spacing(interp_spacing),
    .interp_count(interp_count),
    .interp_busy(interp_busy),
    .interp_done(interp_done),
    .wt_start(wt_start),
    .wt_cbank(wt_cbank),
    .wt_wbank(wt_wbank),
    .wt_count(wt_count),
    .wt_noise_var(wt_noise_var),
    .wt_busy(wt_busy),
    .wt_done(wt_done),
    .eqz_start(eqz_start),
    .eqz_wbank(eqz_wbank),
    .eqz_count(eqz_count),
    .eqz_symbols(eqz_symbols),
    .eqz_tag(eqz_tag),
    .eqz_busy(eqz_busy),
    .eqz_done(eqz_done),
    .opcode_err(opcode_err),
    .idle(sequencer_idle),
    .eq_completed(eq_completed),
    .eq_tag(eq_tag)
  );

  // Pilot path
  zeq_pilot_writer u_pilot_writer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .core_ready(core_ready),
    .start(pilot_start),
    .bank(pilot_bank),
    .spacing(pilot_spacing),
    .count(pilot_count),
    .busy(pilot_busy),
    .done(pilot_done),
    .frame_err(pilot_frame_err),
    .pil_valid(pil_valid),
    .pil_ready(pil_ready),
    .pil_data(pil_data),
    .pil_last(pil_last),
    .wr_en(pilot_wr_en),
    .wr_bank(pilot_wr_bank),
    .wr_addr(pilot_wr_addr),
    .wr_data(pilot_wr_data)
  );

  zeq_sram_pair u_pilot_pair (
    .clk(clk),
    .wr_en(pilot_wr_en),
    .wr_bank(pilot_wr_bank),
    .wr_addr(pilot_wr_addr),
    .wr_data(pilot_wr_data),
    .rd_en(pilot_rd_en),
    .rd_bank(pilot_rd_bank),
    .rd_addr(pilot_rd_addr),
    .rd_data(pilot_rd_data)
  );

  zeq_interp u_interp (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .start(interp_start),
    .pilot_bank(interp_pilot_bank),
    .channel_bank(interp_channel_bank),
    .spacing(interp_spacing),
    .count(interp_count),
    .busy(interp_busy),
    .done(interp_done),
    .rd_en(pilot_rd_en),
    .rd_bank(pilot_rd_bank),
    .rd_addr(pilot_rd_addr),
    .rd_data(pilot_rd_data),
    .wr_en(ch_wr_en),
    .wr_bank(ch_wr_bank),
    .wr_addr(ch_wr_addr),
    .wr_data(ch_wr_data)
  );

  zeq_sram_pair u_channel_pair (
    .clk(clk),
    .wr_en(ch_wr_en),
    .wr_bank(ch_wr_bank),
    .wr_addr(ch_wr_addr),
    .wr_data(ch_wr_data),
    .rd_en(ch_rd_en),
    .rd_bank(ch_rd_bank),
    .rd_addr(ch_rd_addr),
    .rd_data(ch_rd_data)
  );

  // Datapath
  zeq_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .wt_start(wt_start),
    .wt_cbank(wt_cbank),
    .wt_wbank(wt_wbank),
    .wt_count(wt_count),
    .wt_noise_var(wt_noise_var),
    .wt_busy(wt_busy),
    .wt_done(wt_done),
    .eqz_start(eqz_start),
    .eqz_wbank(eqz_wbank),
    .eqz_count(eqz_count),
    .eqz_symbols(eqz_symbols),
    .eqz_tag(eqz_tag),
    .eqz_busy(eqz_busy),
    .eqz_done(eqz_done),
    .ch_rd_en(ch_rd_en),
    .ch_rd_bank(ch_rd_bank),
    .ch_rd_addr(ch_rd_addr),
    .ch_rd_data(ch_rd_data),
    .wt_wr_en(wt_wr_en),
    .wt_wr_bank(wt_wr_bank),
    .wt_wr_addr(wt_wr_addr),
    .wt_wr_data(wt_wr_data),
    .wt_rd_en(wt_rd_en),
    .wt_rd_bank(wt_rd_bank),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_last(eq_last),
    .norm_err(norm_err),
    .frame_err(sample_frame_err)
  );

  zeq_sram_pair u_weight_pair (
    .clk(clk),
    .wr_en(wt_wr_en),
    .wr_bank(wt_wr_bank),
    .wr_addr(wt_wr_addr),
    .wr_data(wt_wr_data),
    .rd_en(wt_rd_en),
    .rd_bank(wt_rd_bank),
    .rd_addr(wt_rd_addr),
    .rd_data(wt_rd_data)
  );

  // Chains are stitched in layout
  assign scan_out = 17'd0;

endmodule
