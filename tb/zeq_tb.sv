// Zenith-EQ top-level testbench

module zeq_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NOISE_VAR = 12'h008;
  localparam logic [11:0] ADDR_CHUNK_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EQ_COUNT = 12'h014;
  localparam logic [27:0] ID_PREFIX = 28'h5A45_000;
  localparam int PLANNED_LANES = 4;

  // STATUS bits
  localparam int CFG_PENDING = 0;
  localparam int CORE_READY = 1;
  localparam int CORE_IDLE = 2;
  localparam int OPCODE_ERR = 8;
  localparam int FRAME_ERR = 9;
  localparam int NORM_ERR = 10;
  localparam int CFG_ERR = 11;
  localparam logic [31:0] STICKY_MASK = 32'h0000_0F00;

  // Opcodes
  localparam logic [3:0] OP_PILOT = 4'd1;
  localparam logic [3:0] OP_INTERP = 4'd2;
  localparam logic [3:0] OP_WEIGHTS = 4'd3;
  localparam logic [3:0] OP_EQUALIZE = 4'd4;

  // Case file limits
  localparam int MAX_CONFIG = 256;
  localparam int MAX_OPS = 1024;
  localparam int MAX_PILOTS = 4096;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_MISMATCHES = 10;

  // Stream numbers for the random generators
  localparam int S_OP = 0;
  localparam int S_PILOT = 1;
  localparam int S_SAMPLE = 2;
  localparam int S_OUTPUT = 3;
  localparam int S_HOST = 4;

  // Clocks and resets
  real clk_period = 0.889;
  real hclk_period = 2.0;
  real clk_high;
  real clk_low;
  real hclk_high;
  real hclk_low;
  real clk_drive;
  real clk_sample;
  real hclk_drive;
  real hclk_sample;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // Operation link and streams
  logic op_valid = 1'b0;
  wire op_ready;
  logic [63:0] op_data = '0;
  logic pil_valid = 1'b0;
  wire pil_ready;
  logic [127:0] pil_data = '0;
  logic pil_last = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [127:0] smp_data = '0;
  logic smp_last = 1'b0;
  wire eq_valid;
  logic eq_ready = 1'b0;
  wire [127:0] eq_data;
  wire eq_last;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  zeq dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .pil_valid(pil_valid),
    .pil_ready(pil_ready),
    .pil_data(pil_data),
    .pil_last(pil_last),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_last(eq_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // Case data
  string case_root = "tests/cases";
  string case_name = "";
  string case_names [$];
  logic [31:0] counts_mem [0:5];
  logic [59:0] config_mem [0:MAX_CONFIG-1];
  logic [63:0] ops_mem [0:MAX_OPS-1];
  logic [128:0] pilot_mem [0:MAX_PILOTS-1];
  logic [128:0] sample_mem [0:MAX_SAMPLES-1];
  logic [128:0] expect_mem [0:MAX_EXPECT-1];
  int config_count = 0;
  int op_count = 0;
  int pilot_count = 0;
  int sample_count = 0;
  int expect_count = 0;
  logic [31:0] case_sticky;

  // Link order, with the chunk that each operation belongs to
  logic [63:0] link_ops [$];
  int link_source [$];
  int link_chunk [$];
  int extra_position [$];
  logic [63:0] extra_op [$];

  // Chunks, counted by PILOT operations
  int chunk_link_first [$];
  int chunk_pilot_first [$];
  int chunk_first_eq [$];
  bit chunk_steady [$];
  longint chunk_end_cycle [$];

  // EQUALIZE operations in link order
  logic [15:0] eq_tags [$];
  int eq_symbols [$];
  int eq_size [$];
  int eq_chunk [$];
  int eq_sample_first [$];

  // Stream state
  logic [63:0] op_queue [$];
  int pilot_order [$];
  int sample_order [$];
  int expect_order [$];
  bit op_fire = 1'b0;
  bit pil_fire = 1'b0;
  bit smp_fire = 1'b0;
  bit op_force = 1'b0;
  bit pil_force = 1'b0;
  bit smp_force = 1'b0;
  bit pil_at_boundary = 1'b1;
  bit smp_at_boundary = 1'b1;
  int pil_session_beats = 0;
  int smp_session_beats = 0;
  int pil_taken = -1;
  int smp_taken = -1;
  bit sink_always_ready = 1'b1;
  bit eq_waiting = 1'b0;
  logic [128:0] eq_waiting_beat;

  // Output bookkeeping of the current pass
  int out_op = 0;
  int out_symbol = 0;
  int session_beats = 0;
  int session_symbols = 0;
  int session_ops = 0;

  // Progress and results
  longint cycle = 0;
  longint progress_cycle = 0;
  longint stream_cycle = 0;
  longint watchdog_limit = 20000;
  real time_limit_ns = 400000.0;
  int mismatches = 0;
  int beats_checked = 0;
  int eq_count_core = 0;
  logic [15:0] completed_tags [$];
  int generation = 0;
  bit sequencer_busy = 1'b0;
  bit monitors_armed = 1'b0;
  bit x_armed = 1'b0;
  bit ahb_locked = 1'b0;
  bit poller_on = 1'b0;
  real fabric_reset_ns = -1.0e9;
  longint release_cycle = 0;
  bit watch_first_op = 1'b0;
  int core_resets = 0;
  int restart_chunk = 0;
  bit failed = 1'b0;
  logic [31:0] expected_sticky = '0;
  bit pilot_was_cut = 1'b0;
  bit sample_was_cut = 1'b0;

  // Core reset as the slice's synchronizer sees it
  bit [1:0] reset_stage = 2'b00;
  bit core_off = 1'b1;

  // Lane count of the build, from ID
  int lanes = 0;

  // A core release owes the core a fresh configuration copy until an hclk edge finds the register bank out of reset
  // with the core released, because only then can the bank launch that copy
  bit copy_owed = 1'b1;
  real ready_rise_ns = -1.0;
  real last_hclk_rise = 0.0;

  // Random gaps
  int unsigned rng_state [5];
  int gap_percent [5];
  int gap_burst [5];
  int gap_left [5];
  int seed = 1;
  string test_name = "stress";
  bit chain_cases = 1'b0;
  bit lone_operations = 1'b0;

  function automatic int unsigned next_random(int stream);
    int unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic bit hold_back(int stream);
    if (gap_percent[stream] == 0)
      return 1'b0;
    if (gap_left[stream] > 0) begin
      gap_left[stream]--;
      return 1'b1;
    end
    if (int'(next_random(stream) % 100) < gap_percent[stream]) begin
      gap_left[stream] = int'(next_random(stream) % gap_burst[stream]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Draw the gap profile from the seed and a profile number
  task automatic set_gaps(bit enable, int profile = 0);
    for (int stream = 0; stream < 5; stream++) begin
      rng_state[stream] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (stream * 32'h7F4A_7C15) ^ (profile * 32'h2545_F491);
      if (rng_state[stream] == 0)
        rng_state[stream] = 1;
      void'(next_random(stream));
      gap_percent[stream] = enable ? 10 + int'(next_random(stream) % 50) : 0;
      gap_burst[stream] = 1 + int'(next_random(stream) % 12);
      gap_left[stream] = 0;
    end
    sink_always_ready = !enable;
    if (enable)
      note($sformatf("gaps: op %0d%%, pilot %0d%%, sample %0d%%, output stall %0d%%", gap_percent[S_OP], gap_percent[S_PILOT],
                     gap_percent[S_SAMPLE], gap_percent[S_OUTPUT]));
  endtask

  // Stop the calling process too, because the time step completes after $finish
  task automatic fail(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  function automatic string beat_text(logic [128:0] beat);
    return $sformatf("last=%0d data=%032h", beat[128], beat[127:0]);
  endfunction

  // Generate the clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    if ($value$plusargs("hclk_ns=%f", value))
      hclk_period = value;
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    clk_low = clk_period - clk_high;
    hclk_high = real'(int'(hclk_period * 500.0)) / 1000.0;
    hclk_low = hclk_period - hclk_high;

    // Drive inputs a quarter period after the edge and sample at three quarters, so that a netlist without delays has no race
    clk_drive = clk_period * 0.25;
    clk_sample = clk_period * 0.75;
    hclk_drive = hclk_period * 0.25;
    hclk_sample = hclk_period * 0.75;

    fork
      forever begin
        #(clk_low);
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(0.313);
        forever begin
          #(hclk_low);
          hclk = 1'b1;
          #(hclk_high);
          hclk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Follow rst_n through two stages, because the slice synchronizes both of its edges
  always @(posedge clk) begin
    reset_stage = {reset_stage[0], rst_n === 1'b1};
    core_off = !reset_stage[1];
    if (core_off)
      copy_owed = 1'b1;
  end

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
    if (!core_off && hresetn === 1'b1)
      copy_owed = 1'b0;
  end

  // Stop a run that makes no progress, and a pass whose streams stand still while register polls go on
  initial begin
    forever begin
      #(clk_period * 1000.0);
      if (cycle - progress_cycle > watchdog_limit)
        fail($sformatf("watchdog: no stream or register progress for %0d cycles (case %s)", cycle - progress_cycle, case_name));
      if (cycle - stream_cycle > watchdog_limit && (op_queue.size() != 0 || pilot_order.size() != 0 || sample_order.size() != 0
                                                   || expect_order.size() != 0))
        fail($sformatf("watchdog: %0d cycles without a beat on any stream, with %0d operations, %0d pilot, %0d sample and %0d output beats to go (case %s)",
                       cycle - stream_cycle, op_queue.size(), pilot_order.size(), sample_order.size(), expect_order.size(), case_name));
      if ($realtime > time_limit_ns)
        fail($sformatf("watchdog: run exceeded %0.0f ns", time_limit_ns));
    end
  end

  // Drive the operation link
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (op_fire) begin
        void'(op_queue.pop_front());
        progress_cycle = cycle;
        stream_cycle = cycle;
      end
      op_fire = 1'b0;
      if (op_queue.size() == 0) begin
        op_valid = 1'b0;
      end else if (op_valid || op_force || !hold_back(S_OP)) begin
        op_valid = 1'b1;
        op_data = op_queue[0];
        op_force = 1'b0;
      end
      #(clk_sample - clk_drive);
      op_fire = op_valid && op_ready;
      if (watch_first_op && op_ready) begin
        watch_first_op = 1'b0;
        if (!op_valid)
          fail("the first operation was not presented when op_ready rose");
        note($sformatf("operation accepted in the first op_ready cycle, %0d cycles after the core reset ended", cycle - release_cycle));
      end
    end
  end

  // Drive the pilot stream
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (pil_fire) begin
        pil_at_boundary = pil_last;
        pil_taken = pilot_order.pop_front();
        pil_session_beats++;
        progress_cycle = cycle;
        stream_cycle = cycle;
      end
      pil_fire = 1'b0;
      if (pilot_order.size() == 0) begin
        pil_valid = 1'b0;
      end else if (pil_valid || pil_force || !hold_back(S_PILOT)) begin
        pil_valid = 1'b1;
        {pil_last, pil_data} = pilot_mem[pilot_order[0]];
        pil_force = 1'b0;
      end
      #(clk_sample - clk_drive);
      pil_fire = pil_valid && pil_ready;
    end
  end

  // Drive the sample stream
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (smp_fire) begin
        smp_at_boundary = smp_last;
        smp_taken = sample_order.pop_front();
        smp_session_beats++;
        progress_cycle = cycle;
        stream_cycle = cycle;
      end
      smp_fire = 1'b0;
      if (sample_order.size() == 0) begin
        smp_valid = 1'b0;
      end else if (smp_valid || smp_force || !hold_back(S_SAMPLE)) begin
        smp_valid = 1'b1;
        {smp_last, smp_data} = sample_mem[sample_order[0]];
        smp_force = 1'b0;
      end
      #(clk_sample - clk_drive);
      smp_fire = smp_valid && smp_ready;
    end
  end

  // Take and check equalized beats
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive);
      eq_ready = sink_always_ready ? 1'b1 : !hold_back(S_OUTPUT);
      #(clk_sample - clk_drive);
      if (monitors_armed && !core_off && eq_waiting) begin
        if (!eq_valid)
          fail($sformatf("case %s: eq_valid fell before the beat was transferred", case_name));
        else if ({eq_last, eq_data} !== eq_waiting_beat)
          fail($sformatf("case %s: eq_data or eq_last changed before the beat was transferred", case_name));
      end
      if (monitors_armed && !core_off && eq_valid && eq_ready) begin
        progress_cycle = cycle;
        stream_cycle = cycle;
        check_beat({eq_last, eq_data});
      end
      eq_waiting = monitors_armed && !core_off && eq_valid && !eq_ready;
      eq_waiting_beat = {eq_last, eq_data};
    end
  end

  task automatic check_beat(logic [128:0] got);
    int index;
    if (expect_order.size() == 0) begin
      $display("MISMATCH case %s beat %0d: expected no beat, got %s", case_name, beats_checked, beat_text(got));
      count_mismatch();
      return;
    end
    index = expect_order.pop_front();
    if (got !== expect_mem[index]) begin
      $display("MISMATCH case %s beat %0d: expected %s, got %s", case_name, index, beat_text(expect_mem[index]), beat_text(got));
      count_mismatch();
    end
    beats_checked++;
    session_beats++;
    if (expect_mem[index][128])
      finish_symbol();
  endtask

  task automatic report_mismatch(input string message);
    $display("[%0.1f ns] MISMATCH %s", $realtime, message);
    count_mismatch();
  endtask

  task automatic count_mismatch();
    mismatches++;
    if (mismatches >= MAX_MISMATCHES)
      fail($sformatf("case %s: %0d mismatches, run stopped", case_name, mismatches));
  endtask

  // Count a finished output symbol, and the EQUALIZE that it completes
  task automatic finish_symbol();
    int chunk;
    session_symbols++;
    if (out_op >= eq_tags.size()) begin
      report_mismatch($sformatf("case %s: an output symbol after the last EQUALIZE", case_name));
      return;
    end
    out_symbol++;
    if (out_symbol < eq_symbols[out_op]) begin
      if (eq_symbols[out_op] <= 4 || out_symbol % 7 == 0)
        note($sformatf("case %s: symbol %0d of %0d of EQUALIZE %0d checked", case_name, out_symbol, eq_symbols[out_op], out_op));
      return;
    end
    out_symbol = 0;
    eq_count_core++;
    session_ops++;
    completed_tags.push_back(eq_tags[out_op]);
    note($sformatf("case %s: EQUALIZE %0d (tag 0x%04h, %0d symbols) checked, %0d beats in this pass", case_name, out_op,
                   eq_tags[out_op], eq_symbols[out_op], session_beats));
    chunk = eq_chunk[out_op];
    if (chunk >= 0 && (out_op == eq_tags.size() - 1 || eq_chunk[out_op + 1] != chunk)) begin
      chunk_end_cycle[chunk] = cycle + 1;
      note($sformatf("case %s: chunk %0d ends at cycle %0d", case_name, chunk, cycle + 1));
    end
    out_op++;
  endtask

  // Check the handshake outputs in a core reset and until the core can hold a fresh copy
  initial begin
    forever begin
      @(posedge clk);
      #(clk_sample);
      if (monitors_armed && core_off && (op_ready || pil_ready || smp_ready || eq_valid))
        fail($sformatf("the core reset is in effect but op_ready=%0d pil_ready=%0d smp_ready=%0d eq_valid=%0d", op_ready, pil_ready,
                       smp_ready, eq_valid));
      if (monitors_armed && !core_off && copy_owed && (op_ready || pil_ready || smp_ready))
        fail($sformatf("op_ready=%0d pil_ready=%0d smp_ready=%0d after the core reset with hresetn=%0d, before the register bank could send a fresh copy",
                       op_ready, pil_ready, smp_ready, hresetn));

      // Time the first ready output after each core release
      if (core_off)
        ready_rise_ns = -1.0;
      else if (ready_rise_ns < 0.0 && (op_ready || pil_ready || smp_ready))
        ready_rise_ns = $realtime;
    end
  end

  // Fail a handshake output that changes between two rising edges of clk
  real last_rise = 0.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(op_ready or pil_ready or smp_ready or eq_valid)
    if (monitors_armed && $realtime != last_rise)
      fail($sformatf("op_ready=%0d pil_ready=%0d smp_ready=%0d eq_valid=%0d changed %0.3f ns after a clk edge (rst_n=%0d)", op_ready,
                     pil_ready, smp_ready, eq_valid, $realtime - last_rise, rst_n));

  // Fail an unknown control output once the core reset has acted
  initial begin
    forever begin
      @(posedge clk);
      #(clk_sample);
      // Test by reduction, because Icarus misreads $isunknown of a concatenation
      if (x_armed && (^{op_ready, pil_ready, smp_ready, eq_valid, eq_last}) === 1'bx)
        fail($sformatf("unknown control output: op_ready=%b pil_ready=%b smp_ready=%b eq_valid=%b eq_last=%b", op_ready, pil_ready,
                       smp_ready, eq_valid, eq_last));
      if (x_armed && eq_valid === 1'b1 && (^eq_data) === 1'bx)
        fail($sformatf("eq_data %032h is unknown in a valid beat", eq_data));
    end
  end

  // Check the AHB-Lite response
  initial begin
    forever begin
      @(posedge hclk);
      #(hclk_sample);
      if (monitors_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout=%0d ahb_hresp=%0d, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      if (monitors_armed && (^scan_out) === 1'bx)
        fail($sformatf("scan_out %05h is unknown", scan_out));
    end
  end

  // Drive the AHB-Lite master
  task automatic ahb_acquire();
    while (ahb_locked)
      @(posedge hclk);
    ahb_locked = 1'b1;
    @(posedge hclk);
    #(hclk_drive);
  endtask

  task automatic ahb_release();
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_next();
    @(posedge hclk);
    #(hclk_drive);
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Run one transfer, drive point to drive point
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_address(write, address, size);
    ahb_next();
    ahb_idle();
    if (write)
      ahb_hwdata = wdata;
    #(hclk_sample - hclk_drive);
    rdata = ahb_hrdata;
    if (!write && monitors_armed && (^rdata) === 1'bx)
      fail($sformatf("ahb_hrdata %08h is unknown in the data phase of a read of 0x%03h", rdata, address));
    ahb_next();
    progress_cycle = cycle;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_acquire();
    ahb_transfer(1'b1, address, size, data, unused);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_acquire();
    ahb_transfer(1'b0, address, size, '0, data);
    ahb_release();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_mismatch($sformatf("register 0x%03h (%s): expected 0x%08h, read 0x%08h (mask 0x%08h)", address, what, expected, value,
                                mask));
  endtask

  // Poll STATUS for a value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int cycles, input string what,
                             input int gen = -1);
    logic [31:0] status;
    real limit;
    limit = $realtime + cycles * hclk_period;
    forever begin
      if (gen >= 0 && gen != generation)
        return;
      ahb_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime > limit)
        fail($sformatf("STATUS 0x%08h: %s not reached within %0d hclk cycles", status, what, cycles));
    end
  endtask

  function automatic logic [31:0] eq_count_value(int count);
    if (count <= 0)
      return '0;
    return {count[15:0], completed_tags[count - 1]};
  endfunction

  // Accept only a count with its own tag
  task automatic check_eq_count(input logic [31:0] value, input int oldest, input int newest, input bit zero_allowed,
                                input string when);
    if (zero_allowed && value == 0)
      return;
    for (int count = (oldest < 0 ? 0 : oldest); count <= newest; count++)
      if (value == eq_count_value(count))
        return;
    fail($sformatf("EQ_COUNT 0x%08h %s is no completed count with its tag (expected counts %0d to %0d)", value, when, oldest,
                   newest));
  endtask

  // Load a case
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (counts_mem[i])
      counts_mem[i] = '1;
    $readmemh({folder, "/counts.hex"}, counts_mem);
    if (counts_mem[5] === '1)
      fail($sformatf("case %s: %s/counts.hex is missing or has fewer than 6 lines", name, folder));
    config_count = int'(counts_mem[0]);
    op_count = int'(counts_mem[1]);
    pilot_count = int'(counts_mem[2]);
    sample_count = int'(counts_mem[3]);
    expect_count = int'(counts_mem[4]);
    case_sticky = counts_mem[5] & STICKY_MASK;
    if (counts_mem[5] & ~STICKY_MASK)
      fail($sformatf("case %s: counts.hex sticky word 0x%08h has bits outside 11:8", name, counts_mem[5]));
    if (config_count > MAX_CONFIG || op_count > MAX_OPS || pilot_count > MAX_PILOTS || sample_count > MAX_SAMPLES ||
        expect_count > MAX_EXPECT || op_count == 0 || pilot_count == 0 || sample_count == 0)
      fail($sformatf("case %s: counts out of range (%0d %0d %0d %0d %0d)", name, config_count, op_count, pilot_count,
                     sample_count, expect_count));

    foreach (config_mem[i])
      config_mem[i] = '1;
    foreach (ops_mem[i])
      ops_mem[i] = '1;
    foreach (pilot_mem[i])
      pilot_mem[i] = '1;
    foreach (sample_mem[i])
      sample_mem[i] = '1;
    foreach (expect_mem[i])
      expect_mem[i] = '1;
    if (config_count > 0)
      $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/ops.hex"}, ops_mem);
    $readmemh({folder, "/pilots.hex"}, pilot_mem);
    $readmemh({folder, "/samples.hex"}, sample_mem);
    if (expect_count > 0)
      $readmemh({folder, "/expect.hex"}, expect_mem);

    // Check each file against its count
    if (config_count > 0 && (config_mem[config_count-1] === '1 || (config_count < MAX_CONFIG && config_mem[config_count] !== '1)))
      fail($sformatf("case %s: config.hex does not hold %0d entries", name, config_count));
    if (ops_mem[op_count-1] === '1 || (op_count < MAX_OPS && ops_mem[op_count] !== '1))
      fail($sformatf("case %s: ops.hex does not hold %0d entries", name, op_count));
    if (pilot_mem[pilot_count-1] === '1 || (pilot_count < MAX_PILOTS && pilot_mem[pilot_count] !== '1))
      fail($sformatf("case %s: pilots.hex does not hold %0d entries", name, pilot_count));
    if (sample_mem[sample_count-1] === '1 || (sample_count < MAX_SAMPLES && sample_mem[sample_count] !== '1))
      fail($sformatf("case %s: samples.hex does not hold %0d entries", name, sample_count));
    if (expect_count > 0 && (expect_mem[expect_count-1] === '1 || (expect_count < MAX_EXPECT && expect_mem[expect_count] !== '1)))
      fail($sformatf("case %s: expect.hex does not hold %0d entries", name, expect_count));
    for (int i = 1; i < config_count; i++)
      if (config_mem[i][59:44] < config_mem[i-1][59:44])
        fail($sformatf("case %s: config.hex entry %0d is out of operation order", name, i));

    extra_position.delete();
    extra_op.delete();
    build_link();
    note($sformatf("case %s: %0d configuration writes, %0d operations, %0d pilot beats, %0d sample beats, %0d output beats, sticky 0x%03h",
                   name, config_count, op_count, pilot_count, sample_count, expect_count, case_sticky));
  endtask

  // Find the value that a register held when an operation was sent
  function automatic logic [31:0] config_at(input int op_index, input logic [11:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int entry = 0; entry < config_count; entry++)
      if (int'(config_mem[entry][59:44]) <= op_index && config_mem[entry][43:32] == address)
        value = config_mem[entry][31:0];
    return value;
  endfunction

  // Build the link order and follow each bank from PILOT to EQUALIZE, so that every operation knows its chunk
  task automatic build_link();
    int pilot_chunk [2];
    int channel_chunk [2];
    int weight_chunk [2];
    int previous_chunk;
    bit weights_seen;
    int pilot_beats;
    int sample_beats;
    int chunk;
    int size;
    int spacing;
    logic [63:0] operation;
    link_ops.delete();
    link_source.delete();
    link_chunk.delete();
    chunk_link_first.delete();
    chunk_pilot_first.delete();
    chunk_first_eq.delete();
    chunk_steady.delete();
    chunk_end_cycle.delete();
    eq_tags.delete();
    eq_symbols.delete();
    eq_size.delete();
    eq_chunk.delete();
    eq_sample_first.delete();
    for (int bank = 0; bank < 2; bank++) begin
      pilot_chunk[bank] = -1;
      channel_chunk[bank] = -1;
      weight_chunk[bank] = -1;
    end
    previous_chunk = -1;
    weights_seen = 1'b0;
    pilot_beats = 0;
    sample_beats = 0;
    for (int i = 0; i <= op_count; i++) begin
      for (int j = 0; j < extra_position.size(); j++)
        if (extra_position[j] == i) begin
          link_ops.push_back(extra_op[j]);
          link_source.push_back(-1);
          link_chunk.push_back(chunk_link_first.size() - 1);
        end
      if (i == op_count)
        break;
      operation = ops_mem[i];
      size = int'(config_at(i, ADDR_CHUNK_SIZE, 32'd64));
      spacing = operation[52] ? 4 : 2;
      chunk = chunk_link_first.size() - 1;
      case (operation[63:60])
        OP_PILOT: begin
          chunk = chunk_link_first.size();
          chunk_link_first.push_back(link_ops.size());
          chunk_pilot_first.push_back(pilot_beats);
          chunk_first_eq.push_back(-1);
          chunk_steady.push_back(1'b0);
          chunk_end_cycle.push_back(0);
          pilot_chunk[operation[48]] = chunk;
          pilot_beats += 4 * ((size + spacing - 1) / spacing + 1);
        end
        OP_INTERP: begin
          chunk = pilot_chunk[operation[48]];
          channel_chunk[operation[49]] = chunk;
        end
        OP_WEIGHTS: begin
          chunk = channel_chunk[operation[49]];
          weight_chunk[operation[50]] = chunk;
          weights_seen = 1'b1;
        end
        OP_EQUALIZE: begin
          chunk = weight_chunk[operation[50]];
          if (chunk < 0)
            fail($sformatf("case %s: EQUALIZE %0d reads a weight bank that no WEIGHTS of the case wrote", case_name, i));
          if (chunk != previous_chunk) begin
            chunk_first_eq[chunk] = eq_tags.size();
            chunk_steady[chunk] = weights_seen;
            weights_seen = 1'b0;
            previous_chunk = chunk;
          end
          eq_tags.push_back(operation[15:0]);
          eq_symbols.push_back(int'(operation[19:16]) + 1);
          eq_size.push_back(size);
          eq_chunk.push_back(chunk);
          eq_sample_first.push_back(sample_beats);
          sample_beats += (int'(operation[19:16]) + 1) * size;
        end
        default: ;
      endcase
      link_ops.push_back(operation);
      link_source.push_back(i);
      link_chunk.push_back(chunk);
    end
    if (eq_tags.size() == 0)
      fail($sformatf("case %s has no EQUALIZE operation", case_name));

    // Check the beat counts that the operations imply against the case files
    if (pilot_beats != pilot_count || sample_beats != sample_count || sample_beats != expect_count)
      fail($sformatf("case %s: the operations take %0d pilot and %0d sample beats, the files hold %0d, %0d and %0d expected",
                     case_name, pilot_beats, sample_beats, pilot_count, sample_count, expect_count));
  endtask

  // Send configuration and operations from a link position on, leaving out the operations of earlier chunks
  task automatic sequencer(input int gen, input bit with_config, input bit first_written, input int start, input int first_chunk);
    sequencer_busy = 1'b1;
    for (int i = start; i <= link_ops.size(); i++) begin
      int source;
      bit wrote;
      if (gen != generation) begin
        sequencer_busy = 1'b0;
        return;
      end
      source = (i < link_ops.size()) ? link_source[i] : op_count;
      wrote = 1'b0;
      for (int entry = 0; entry < config_count && with_config && source >= 0; entry++) begin
        if (int'(config_mem[entry][59:44]) != source || (source == 0 && first_written))
          continue;
        if (!wrote) begin
          while (op_queue.size() != 0 && gen == generation)
            @(posedge clk);
          if (gen != generation) begin
            sequencer_busy = 1'b0;
            return;
          end
          if (source > 0)
            check_reconfiguration(source);
        end
        ahb_acquire();
        if (gen == generation) begin
          logic [31:0] unused;
          ahb_transfer(1'b1, config_mem[entry][43:32], 3'd2, config_mem[entry][31:0], unused);
        end
        ahb_release();
        wrote = 1'b1;
      end
      if (wrote) begin
        wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after a configuration write", gen);
        if (gen != generation) begin
          sequencer_busy = 1'b0;
          return;
        end
        note($sformatf("case %s: configuration for operation %0d written and held by the core", case_name, source));
      end
      if (i < link_ops.size() && (first_chunk == 0 || link_chunk[i] >= first_chunk))
        op_queue.push_back(link_ops[i]);
    end
    sequencer_busy = 1'b0;
  endtask

  // Fail a reconfiguration that meets an idle core, because no queued operation is then exposed to it
  task automatic check_reconfiguration(input int source);
    logic [31:0] status;
    real limit;
    limit = $realtime + 100.0 * hclk_period;
    do
      ahb_read(ADDR_STATUS, status);
    while (status[CORE_IDLE] && $realtime < limit);
    if (test_name == "reconfig" && status[CORE_IDLE])
      fail($sformatf("case %s: the core was idle when operation %0d's configuration was written, so no queued operation was exposed",
                     case_name, source));
    note($sformatf("case %s: reconfiguration before operation %0d, STATUS 0x%08h", case_name, source, status));
  endtask

  // Poll registers during traffic
  task automatic poller();
    logic [31:0] value;
    while (poller_on) begin
      repeat (20 + int'(next_random(S_HOST) % 150))
        @(posedge hclk);
      if (!poller_on)
        break;
      ahb_read(ADDR_EQ_COUNT, value);
      check_eq_count(value, eq_count_core - 8, eq_count_core,
                     eq_count_core <= 4 || core_off || $realtime - fabric_reset_ns < 150.0 * hclk_period, "during traffic");
      ahb_read(ADDR_STATUS, value);
      if ((value & STICKY_MASK & ~expected_sticky) != 0)
        fail($sformatf("case %s: STATUS 0x%08h shows a sticky bit that the case does not expect (0x%03h)", case_name, value,
                       expected_sticky));
    end
  endtask

  // Queue the streams of a case from the first beat of a chunk on
  task automatic orders_from(input int chunk);
    int first_eq;
    int first_sample;
    first_eq = chunk_first_eq[chunk];
    if (first_eq < 0)
      fail($sformatf("case %s: chunk %0d has no EQUALIZE", case_name, chunk));
    first_sample = eq_sample_first[first_eq];
    pilot_order.delete();
    sample_order.delete();
    expect_order.delete();
    for (int i = chunk_pilot_first[chunk]; i < pilot_count; i++)
      pilot_order.push_back(i);
    for (int i = first_sample; i < sample_count; i++)
      sample_order.push_back(i);
    for (int i = first_sample; i < expect_count; i++)
      expect_order.push_back(i);
    pil_at_boundary = 1'b1;
    smp_at_boundary = 1'b1;
  endtask

  task automatic fresh_orders();
    orders_from(0);
  endtask

  // Restart both sources at the chunk that the host resends, dropping every beat that was not accepted
  task automatic restart_orders();
    if (chunk_first_eq.size() <= restart_chunk) begin
      pilot_order.delete();
      sample_order.delete();
      expect_order.delete();
      return;
    end
    pilot_was_cut = !pil_at_boundary && pil_session_beats > 0;
    sample_was_cut = !smp_at_boundary && smp_session_beats > 0;
    if (pilot_was_cut)
      note($sformatf("pilot stream cut after beat %0d", pil_taken));
    if (sample_was_cut)
      note($sformatf("sample stream cut after beat %0d", smp_taken));
    orders_from(restart_chunk);
    note($sformatf("sources restart at chunk %0d: pilot beat %0d, sample beat %0d", restart_chunk, chunk_pilot_first[restart_chunk],
                   sample_order.size() > 0 ? sample_order[0] : -1));
  endtask

  // Start a pass at the first operation of a chunk
  task automatic start_pass(input bit with_config, input bit first_written, input int chunk = 0);
    session_beats = 0;
    session_symbols = 0;
    session_ops = 0;
    pil_session_beats = 0;
    smp_session_beats = 0;
    out_op = chunk_first_eq[chunk];
    out_symbol = 0;
    progress_cycle = cycle;
    stream_cycle = cycle;
    while (sequencer_busy)
      @(posedge clk);
    fork
      sequencer(generation, with_config, first_written, chunk_link_first[chunk], chunk);
    join_none
    #0;
  endtask

  task automatic wait_pass_done();
    while (!(expect_order.size() == 0 && !sequencer_busy && op_queue.size() == 0 && pilot_order.size() == 0 &&
             sample_order.size() == 0 && !op_valid && !pil_valid && !smp_valid))
      @(posedge clk);
    note($sformatf("case %s: pass complete, %0d beats checked in this pass, %0d mismatches so far", case_name, session_beats,
                   mismatches));
  endtask

  // Check the end of a case
  task automatic check_case_end();
    logic [31:0] status;
    logic [31:0] count;
    wait_status((32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), 4000,
                "CORE_READY and CORE_IDLE");
    repeat (70)
      @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    ahb_read(ADDR_EQ_COUNT, count);
    note($sformatf("case %s: STATUS 0x%08h, EQ_COUNT 0x%08h", case_name, status, count));
    if ((status & STICKY_MASK) != expected_sticky) begin
      $display("MISMATCH case %s STATUS sticky bits: expected 0x%03h, got 0x%03h", case_name, expected_sticky, status & STICKY_MASK);
      count_mismatch();
    end
    if (status[CFG_PENDING] || !status[CORE_READY] || !status[CORE_IDLE])
      fail($sformatf("case %s: STATUS 0x%08h at the end, expected CFG_PENDING 0, CORE_READY 1, CORE_IDLE 1", case_name, status));
    if (count != eq_count_value(eq_count_core)) begin
      $display("MISMATCH case %s EQ_COUNT: expected 0x%08h, got 0x%08h", case_name, eq_count_value(eq_count_core), count);
      count_mismatch();
    end
    if (mismatches != 0)
      fail($sformatf("case %s: %0d mismatches", case_name, mismatches));
    note($sformatf("case %s passed, %0d beats checked in all", case_name, beats_checked));
  endtask

  // Wait for the edge on which the core reset takes effect, and a tenth of a period more
  task automatic wait_core_off();
    do begin
      @(posedge clk);
      #(clk_period * 0.1);
    end while (!core_off);
  endtask

  // Apply resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    note($sformatf("core reset asserted (%0d EQUALIZE completed before it)", eq_count_core));
    wait_core_off();
    drop_traffic();
  endtask

  // Drop what the core had not taken, once its reset is in effect
  task automatic drop_traffic();
    generation++;
    stream_cycle = cycle;
    core_resets++;
    op_queue.delete();
    op_fire = 1'b0;
    pil_fire = 1'b0;
    smp_fire = 1'b0;
    eq_waiting = 1'b0;
    restart_orders();
    session_beats = 0;
    session_symbols = 0;
    session_ops = 0;
    pil_session_beats = 0;
    smp_session_beats = 0;
    out_op = chunk_first_eq.size() > restart_chunk ? chunk_first_eq[restart_chunk] : 0;
    out_symbol = 0;
  endtask

  // Hold rst_n low across exactly the two clk edges that the synchronizer needs
  task automatic core_reset_shortest();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    note($sformatf("shortest core reset: rst_n low across two clk edges (%0d EQUALIZE completed before it)", eq_count_core));
    wait_core_off();
    drop_traffic();
    #(clk_period * 0.2);
    if (op_ready || pil_ready || smp_ready || eq_valid)
      fail($sformatf("in the shortest core reset op_ready=%0d pil_ready=%0d smp_ready=%0d eq_valid=%0d", op_ready, pil_ready,
                     smp_ready, eq_valid));
    rst_n = 1'b1;
    eq_count_core = 0;
    completed_tags.delete();
    release_cycle = cycle;
    progress_cycle = cycle;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
    eq_count_core = 0;
    completed_tags.delete();
    release_cycle = cycle;
    progress_cycle = cycle;
    note("core reset released");
  endtask

  task automatic fabric_reset_assert();
    ahb_acquire();
    hresetn = 1'b0;
    fabric_reset_ns = $realtime;
    note("fabric reset asserted");
  endtask

  // Release on a drive point, so that the next address phase falls in the first cycle after release
  task automatic fabric_reset_release(input int cycles);
    repeat (cycles)
      ahb_next();
    hresetn = 1'b1;
    fabric_reset_ns = $realtime;
    note("fabric reset released");
  endtask

  // Read the lane count from ID, once a run
  task automatic read_lanes();
    logic [31:0] value;
    ahb_read(ADDR_ID, value);
    if (value[31:4] !== ID_PREFIX || !(value[3:0] == 3 || value[3:0] == 4))
      fail($sformatf("ID 0x%08h, expected 0x%07h3 or 0x%07h4", value, ID_PREFIX, ID_PREFIX));
    lanes = int'(value[3:0]);
    note($sformatf("ID 0x%08h: LANES %0d", value, lanes));
  endtask

  // Power up, optionally with both sources offering the first beats of the loaded case throughout the reset. hresetn
  // stays low for settle clk cycles after the core reset takes effect.
  task automatic power_up(input bit live = 1'b0, input int settle = 4);
    monitors_armed = 1'b0;
    x_armed = 1'b0;
    generation++;
    op_queue.delete();
    pilot_order.delete();
    sample_order.delete();
    expect_order.delete();
    restart_chunk = 0;
    while (sequencer_busy)
      @(posedge clk);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    fabric_reset_assert();
    wait_core_off();
    x_armed = 1'b1;
    repeat (settle)
      @(posedge clk);
    monitors_armed = 1'b1;
    fabric_reset_release(4);
    ahb_release();
    if (live) begin
      fresh_orders();
      pil_force = 1'b1;
      smp_force = 1'b1;
      note("pilot and sample sources offer their first beats during the reset");
    end
    repeat (3)
      @(posedge clk);
    #(clk_period * 0.52);
    rst_n = 1'b1;
    eq_count_core = 0;
    completed_tags.delete();
    pil_at_boundary = 1'b1;
    smp_at_boundary = 1'b1;
    expected_sticky = '0;
    progress_cycle = cycle;
    wait_status(32'h1 << CORE_READY, 32'h1 << CORE_READY, 200, "CORE_READY after power-up");
    note("power-up reset done, core ready");
    if (lanes == 0)
      read_lanes();
  endtask

  // Run one case
  task automatic run_case(input string name, input bit poll);
    load_case(name);
    expected_sticky = case_sticky;
    fresh_orders();
    start_pass(1'b1, 1'b0);
    if (poll) begin
      poller_on = 1'b1;
      fork
        poller();
      join_none
    end
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();
  endtask

  // Split the case list
  function automatic void split_cases(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          case_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Measure the workload
  task automatic test_workload(input string name);
    longint interval;
    int last_steady;
    set_gaps(1'b0);
    power_up();
    run_case(name, 1'b0);

    // Report the last pair of chunks with a weight set between them on the link, because the final chunk only drains
    last_steady = -1;
    for (int chunk = 1; chunk < chunk_end_cycle.size(); chunk++) begin
      interval = chunk_end_cycle[chunk] - chunk_end_cycle[chunk - 1];
      if (chunk_steady[chunk])
        note($sformatf("chunk %0d ended %0d cycles after chunk %0d", chunk, interval, chunk - 1));
      else
        note($sformatf("chunk %0d ended %0d cycles after chunk %0d, with no weight set between them on the link (drain)", chunk,
                       interval, chunk - 1));
      if (chunk_steady[chunk])
        last_steady = chunk;
    end
    if (last_steady < 1)
      fail($sformatf("case %s has no two consecutive chunks with a weight set between them", name));
    $display("FIGURE chunk_cycles %0d", chunk_end_cycle[last_steady] - chunk_end_cycle[last_steady - 1]);
  endtask

  // Run cases with random gaps, each case with its own gap profile
  task automatic test_stress();
    foreach (case_names[i]) begin
      set_gaps(1'b1, i);
      if (chain_cases && i > 0) begin
        run_chained(case_names[i]);
      end else begin
        power_up();
        run_case(case_names[i], 1'b1);
      end
      if (lone_operations)
        test_lone_operations();
    end
  endtask

  // Run a case behind the previous one, without a reset between them
  task automatic run_chained(input string name);
    load_case(name);
    expected_sticky |= case_sticky;
    note($sformatf("case %s follows without a reset, so its operations meet the previous case's banks and settings", name));

    // Restore the register values that a case file assumes after reset
    ahb_write(ADDR_NOISE_VAR, 32'h0);
    ahb_write(ADDR_CHUNK_SIZE, 32'd64);
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after restoring the reset values");

    fresh_orders();
    start_pass(1'b1, 1'b0);
    poller_on = 1'b1;
    fork
      poller();
    join_none
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();
  endtask

  // Send one operation with nothing else on the link and return the time of its transfer
  task automatic send_alone(input logic [63:0] operation, output real accepted);
    if (op_queue.size() != 0 || op_valid)
      fail("an operation was still waiting on the link");
    op_queue.push_back(operation);
    wait (op_fire);
    @(posedge clk);
    accepted = $realtime;
  endtask

  // Read STATUS while the core is known to be busy, from 64 hclk cycles after it became busy, because STATUS may lag by that much
  task automatic expect_busy(input real busy_from, input real busy_until, input string what);
    logic [31:0] status;
    real started;
    real window_start;
    int reads;
    window_start = busy_from + 66.0 * hclk_period;
    reads = 0;
    while ($realtime < busy_until) begin
      started = $realtime;
      ahb_read(ADDR_STATUS, status);
      if (started >= window_start && $realtime <= busy_until) begin
        reads++;
        if (status[CORE_IDLE] || !status[CORE_READY])
          fail($sformatf("case %s: STATUS 0x%08h %0.1f ns after a lone %s was accepted, expected CORE_READY 1 and CORE_IDLE 0",
                         case_name, status, started - busy_from, what));
      end
    end
    if (reads == 0)
      fail($sformatf("case %s: no STATUS read fell between %0.1f and %0.1f ns after a lone %s was accepted", case_name,
                     window_start - busy_from, busy_until - busy_from, what));
    note($sformatf("case %s: lone %s, CORE_IDLE read 0 in %0d reads up to %0.1f ns after acceptance", case_name, what, reads,
                   busy_until - busy_from));
  endtask

  task automatic wait_idle(input int cycles, input string what);
    wait_status((32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), cycles,
                $sformatf("CORE_IDLE after the lone %s", what));
  endtask

  // Repeat the last chunk one operation at a time and check CORE_IDLE while each runs alone
  task automatic test_lone_operations();
    int pilot_op;
    int interp_op;
    int weights_op;
    int equalize_op;
    int last_eq;
    int first_pilot;
    int first_sample;
    int symbols;
    int chunk_size;
    int spacing;
    int estimates;
    real accepted;

    // Find the last operation of each kind
    pilot_op = -1;
    interp_op = -1;
    weights_op = -1;
    equalize_op = -1;
    for (int i = 0; i < op_count; i++)
      case (ops_mem[i][63:60])
        OP_PILOT: pilot_op = i;
        OP_INTERP: interp_op = i;
        OP_WEIGHTS: weights_op = i;
        OP_EQUALIZE: equalize_op = i;
        default: ;
      endcase
    if (!(pilot_op >= 0 && pilot_op < interp_op && interp_op < weights_op && weights_op < equalize_op))
      fail($sformatf("case %s does not end with a PILOT, INTERP, WEIGHTS and EQUALIZE in that order", case_name));
    if (ops_mem[pilot_op][48] != ops_mem[interp_op][48] || ops_mem[pilot_op][52] != ops_mem[interp_op][52]
        || ops_mem[interp_op][49] != ops_mem[weights_op][49] || ops_mem[weights_op][50] != ops_mem[equalize_op][50])
      fail($sformatf("case %s: its last PILOT, INTERP, WEIGHTS and EQUALIZE do not share their banks and spacing", case_name));
    for (int entry = 0; entry < config_count; entry++)
      if (int'(config_mem[entry][59:44]) > pilot_op)
        fail($sformatf("case %s changes the configuration after its last PILOT", case_name));

    // Find the beats of the last pilot set and of the last EQUALIZE
    last_eq = eq_tags.size() - 1;
    first_pilot = chunk_pilot_first[chunk_pilot_first.size() - 1];
    first_sample = eq_sample_first[last_eq];
    symbols = eq_symbols[last_eq];
    chunk_size = int'(config_at(pilot_op, ADDR_CHUNK_SIZE, 32'd64));
    spacing = ops_mem[pilot_op][52] ? 4 : 2;
    estimates = (chunk_size + spacing - 1) / spacing + 1;
    if (pilot_count - first_pilot != 4 * estimates || sample_count - first_sample != symbols * chunk_size)
      fail($sformatf("case %s: the last pilot set or EQUALIZE has the wrong number of beats for N = %0d", case_name, chunk_size));
    if (session_ops != eq_tags.size())
      fail($sformatf("case %s: %0d of %0d EQUALIZE operations were checked before the lone operations", case_name, session_ops,
                     eq_tags.size()));

    // Writing H_k takes four channel words at one word a cycle, so INTERP runs for at least 4N cycles
    if (4.0 * chunk_size * clk_period < 70.0 * hclk_period)
      fail($sformatf("case %s: N = %0d gives an INTERP too short to be seen in STATUS", case_name, chunk_size));
    note($sformatf("phase lone operations: case %s, N = %0d, operations %0d, %0d, %0d and %0d", case_name, chunk_size, pilot_op,
                   interp_op, weights_op, equalize_op));

    // Hold back the beats of a PILOT
    send_alone(ops_mem[pilot_op], accepted);
    expect_busy(accepted, accepted + 140.0 * hclk_period, "PILOT waiting for its beats");
    for (int i = first_pilot; i < pilot_count; i++)
      pilot_order.push_back(i);
    wait_idle(4000, "PILOT");

    // Run an INTERP alone
    send_alone(ops_mem[interp_op], accepted);
    expect_busy(accepted, accepted + 4.0 * chunk_size * clk_period, "INTERP");
    wait_idle(4000, "INTERP");

    // Run a WEIGHTS alone, allowing for half the specified 64 cycles a weight set
    send_alone(ops_mem[weights_op], accepted);
    expect_busy(accepted, accepted + 32.0 * chunk_size * clk_period, "WEIGHTS");
    wait_idle(20000, "WEIGHTS");

    // Hold back the samples of an EQUALIZE
    eq_tags.push_back(eq_tags[last_eq]);
    eq_symbols.push_back(symbols);
    eq_size.push_back(chunk_size);
    eq_chunk.push_back(eq_chunk[last_eq]);
    eq_sample_first.push_back(first_sample);
    for (int i = first_sample; i < expect_count; i++)
      expect_order.push_back(i);
    send_alone(ops_mem[equalize_op], accepted);
    expect_busy(accepted, accepted + 140.0 * hclk_period, "EQUALIZE waiting for its samples");
    for (int i = first_sample; i < sample_count; i++)
      sample_order.push_back(i);
    while (expect_order.size() != 0)
      @(posedge clk);
    check_case_end();
    note($sformatf("case %s: lone PILOT, INTERP, WEIGHTS and EQUALIZE done", case_name));
    time_weight_sets(ops_mem[weights_op], ops_mem[equalize_op], first_sample, chunk_size);
  endtask

  // Time a WEIGHTS of the full chunk and of half of it on the same banks, each from its transfer to the first beat of a
  // one-symbol EQUALIZE sent right behind it
  task automatic time_weight_sets(input logic [63:0] weights, input logic [63:0] equalize, input int first_sample,
                                  input int full_size);
    localparam int WEIGHT_SET_CYCLES = 64;
    localparam int FIXED_CYCLES = 146;
    int sizes [2];
    longint took [2];
    longint accepted;
    longint difference;
    int beats_before;
    int size;
    if (full_size != 64)
      fail($sformatf("case %s: weight sets are timed on a last chunk of 64 subcarriers, not %0d", case_name, full_size));
    if (expect_count + full_size > MAX_EXPECT || sample_count + full_size > MAX_SAMPLES)
      fail($sformatf("case %s leaves no spare entries for a symbol of %0d beats", case_name, full_size));
    set_gaps(1'b0);
    sizes = '{full_size, full_size / 2};
    note($sformatf("phase weight-set time: WEIGHTS of %0d and %0d subcarriers", sizes[0], sizes[1]));
    foreach (sizes[run]) begin
      size = sizes[run];
      ahb_write(ADDR_CHUNK_SIZE, size);
      wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after a CHUNK_SIZE write");

      // Offer the first N beats of the symbol from spare entries, with last moved to beat N-1
      for (int i = 0; i < size; i++) begin
        sample_mem[sample_count + i] = {i == size - 1, sample_mem[first_sample + i][127:0]};
        expect_mem[expect_count + i] = {i == size - 1, expect_mem[first_sample + i][127:0]};
        sample_order.push_back(sample_count + i);
        expect_order.push_back(expect_count + i);
      end
      eq_tags.push_back(equalize[15:0]);
      eq_symbols.push_back(1);
      eq_size.push_back(size);
      eq_chunk.push_back(eq_chunk[eq_chunk.size() - 1]);
      eq_sample_first.push_back(first_sample);

      // Send WEIGHTS and EQUALIZE back to back and count cycles up to the first equalized beat
      beats_before = beats_checked;
      op_queue.push_back(weights);
      op_queue.push_back({equalize[63:20], 4'd0, equalize[15:0]});
      wait (op_fire);
      @(posedge clk);
      accepted = cycle;
      while (beats_checked == beats_before)
        @(posedge clk);
      took[run] = cycle - accepted;
      while (expect_order.size() != 0)
        @(posedge clk);
      wait_idle(4000, "WEIGHTS and EQUALIZE");
      note($sformatf("case %s: WEIGHTS of %0d subcarriers, first equalized beat %0d cycles after its transfer, %0d specified with %0d lanes",
                     case_name, size, took[run], WEIGHT_SET_CYCLES * size + FIXED_CYCLES, PLANNED_LANES));
    end
    check_case_end();

    // Check the cycles that the extra subcarriers added
    difference = took[0] - took[1];
    note($sformatf("case %s: %0d more subcarriers took %0d more cycles, %0.2f cycles per weight set with LANES %0d, at most %0d allowed with %0d",
                   case_name, sizes[0] - sizes[1], difference, real'(difference) / real'(sizes[0] - sizes[1]), lanes,
                   WEIGHT_SET_CYCLES, PLANNED_LANES));

    // Judge only the planned lane count. Three lanes cannot reach 64 cycles, so their figure is reported alone.
    if (lanes != PLANNED_LANES) begin
      note($sformatf("LANES %0d is not the planned build: weight-set time reported, not judged", lanes));
      return;
    end
    if (difference > WEIGHT_SET_CYCLES * (sizes[0] - sizes[1]))
      fail($sformatf("case %s: a weight set took %0.2f cycles in steady state, more than %0d", case_name,
                     real'(difference) / real'(sizes[0] - sizes[1]), WEIGHT_SET_CYCLES));

    // Check the start-up and drain, which cancel in the difference
    foreach (sizes[run])
      if (took[run] != WEIGHT_SET_CYCLES * sizes[run] + FIXED_CYCLES)
        fail($sformatf("case %s: WEIGHTS of %0d subcarriers gave its first equalized beat %0d cycles after its transfer, not %0d x %0d + %0d = %0d",
                       case_name, sizes[run], took[run], WEIGHT_SET_CYCLES, sizes[run], FIXED_CYCLES,
                       WEIGHT_SET_CYCLES * sizes[run] + FIXED_CYCLES));
    note($sformatf("case %s: first equalized beats %0d and %0d cycles after the WEIGHTS transfers, as specified", case_name,
                   took[0], took[1]));
  endtask

  // Run cases without gaps
  task automatic test_reconfig();
    set_gaps(1'b0);
    foreach (case_names[i]) begin
      power_up();
      run_case(case_names[i], 1'b0);
    end
  endtask

  // Provoke every sticky error
  task automatic test_errors();
    logic [31:0] value;
    int chunk_sizes [4];
    int lasts;
    set_gaps(1'b1);
    if (case_names.size() != 2)
      fail("errors test needs two cases: an unknown-opcode case and a plain case");

    // Run the unknown opcode case
    power_up();
    run_case(case_names[0], 1'b1);
    if (!case_sticky[OPCODE_ERR])
      fail($sformatf("case %s does not expect OPCODE_ERR", case_names[0]));
    ahb_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, case_sticky, "sticky bits kept by a write of 0", STICKY_MASK);
    ahb_write(ADDR_STATUS, case_sticky);
    expect_register(ADDR_STATUS, 32'h0, "sticky bits cleared by W1C", STICKY_MASK);
    note("unknown opcode case passed, W1C cleared its sticky bits");

    // Add unknown opcodes and sample framing errors
    power_up();
    load_case(case_names[1]);
    extra_position.push_back(1);
    extra_op.push_back({4'h0, 60'h0_1234_5678_9ABC});
    extra_position.push_back(op_count - 1);
    extra_op.push_back({4'h5, 12'h007, 48'h0});
    extra_position.push_back(op_count);
    extra_op.push_back({4'hF, 60'hFFF_FFFF_FFFF_FFFF});
    build_link();
    if (sample_count < 20 || pilot_count < 8)
      fail($sformatf("case %s is too short for the framing test", case_names[1]));
    sample_mem[3][128] = 1'b1;
    lasts = 0;
    for (int i = 4; i < sample_count; i++)
      if (sample_mem[i][128]) begin
        lasts++;
        if (lasts == 2) begin
          sample_mem[i][128] = 1'b0;
          note($sformatf("framing: last added on sample beat 3, removed from sample beat %0d", i));
          break;
        end
      end
    expected_sticky = case_sticky | (32'h1 << OPCODE_ERR) | (32'h1 << FRAME_ERR);
    fresh_orders();
    start_pass(1'b1, 1'b0);
    poller_on = 1'b1;
    fork
      poller();
    join_none
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();
    ahb_write(ADDR_STATUS, 32'h1 << FRAME_ERR);
    expected_sticky &= ~(32'h1 << FRAME_ERR);
    expect_register(ADDR_STATUS, expected_sticky, "sticky bits after W1C of FRAME_ERR", STICKY_MASK);

    // Write out-of-range chunk sizes
    load_case(case_names[1]);
    ahb_read(ADDR_CHUNK_SIZE, value);
    chunk_sizes[0] = 0;
    chunk_sizes[1] = 65;
    chunk_sizes[2] = 100;
    chunk_sizes[3] = 127;
    foreach (chunk_sizes[i]) begin
      ahb_write(ADDR_CHUNK_SIZE, chunk_sizes[i]);
      expect_register(ADDR_CHUNK_SIZE, value, $sformatf("CHUNK_SIZE after writing %0d", chunk_sizes[i]));
      expect_register(ADDR_STATUS, 32'h1 << CFG_ERR, "CFG_ERR", 32'h1 << CFG_ERR);
    end
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after ignored writes");
    expected_sticky |= 32'h1 << CFG_ERR;
    note("out-of-range CHUNK_SIZE writes ignored, CFG_ERR set");

    // Repeat the case with a pilot framing error
    pilot_mem[3][128] = 1'b1;
    expected_sticky |= 32'h1 << FRAME_ERR;
    note("framing: last added on pilot beat 3");
    fresh_orders();
    start_pass(1'b0, 1'b0);
    wait_pass_done();
    check_case_end();

    // Clear sticky bits one by one
    for (int bit_number = 8; bit_number < 12; bit_number++) begin
      ahb_write(ADDR_STATUS, 32'h1 << bit_number);
      expected_sticky &= ~(32'h1 << bit_number);
      expect_register(ADDR_STATUS, expected_sticky, $sformatf("sticky bits after W1C of bit %0d", bit_number), STICKY_MASK);
    end
    note("sticky bits cleared one by one");
  endtask

  // Write and read back to back
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address,
                                 output logic [31:0] value);
    ahb_acquire();
    ahb_address(1'b1, write_address, 3'd2);
    ahb_next();
    ahb_hwdata = data;
    ahb_address(1'b0, read_address, 3'd2);
    ahb_next();
    ahb_idle();
    #(hclk_sample - hclk_drive);
    value = ahb_hrdata;
    ahb_next();
    ahb_release();
  endtask

  // Write with one control signal off
  task automatic ignored_write(input logic [11:0] address, input logic [31:0] data, input int variant);
    ahb_acquire();
    ahb_address(1'b1, address, 3'd2);
    case (variant)
      0: ahb_hsel = 1'b0;
      1: ahb_htrans = 2'b00;
      2: ahb_htrans = 2'b01;
      3: ahb_hready = 1'b0;
      default: ;
    endcase
    ahb_next();
    ahb_idle();
    ahb_hready = 1'b1;
    ahb_hwdata = data;
    ahb_next();
    ahb_release();
  endtask

  // Check the register bank
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    set_gaps(1'b0);
    power_up();

    // Check identity and reset values
    expect_register(ADDR_ID, {ID_PREFIX, 4'(lanes)}, "ID");
    expect_register(ADDR_NOISE_VAR, 32'h0, "NOISE_VAR reset value");
    expect_register(ADDR_CHUNK_SIZE, 32'd64, "CHUNK_SIZE reset value");
    expect_register(ADDR_EQ_COUNT, 32'h0, "EQ_COUNT reset value");
    repeat (70)
      @(posedge hclk);
    expect_register(ADDR_STATUS, (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), "STATUS after power-up");
    note("ID and reset values read back");

    // Read unmapped addresses
    unmapped = '{12'h004, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h808, 12'hFFC};
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped address");
    note("unmapped addresses read 0");

    // Write each register
    ahb_write(ADDR_NOISE_VAR, 32'hFFFF_ABCD);
    expect_register(ADDR_NOISE_VAR, 32'h0000_ABCD, "NOISE_VAR bits 31:16 read 0");
    ahb_write(ADDR_CHUNK_SIZE, 32'd1);
    expect_register(ADDR_CHUNK_SIZE, 32'd1, "CHUNK_SIZE of 1");
    ahb_write(ADDR_CHUNK_SIZE, 32'd64);
    expect_register(ADDR_CHUNK_SIZE, 32'd64, "CHUNK_SIZE of 64");
    write_then_read(ADDR_NOISE_VAR, 32'h0000_1234, ADDR_NOISE_VAR, value);
    if (value != 32'h0000_1234)
      report_mismatch($sformatf("read in the data phase of a NOISE_VAR write returned 0x%08h, expected 0x00001234", value));
    write_then_read(ADDR_CHUNK_SIZE, 32'd33, ADDR_CHUNK_SIZE, value);
    if (value != 32'd33)
      report_mismatch($sformatf("read in the data phase of a CHUNK_SIZE write returned 0x%08h, expected 33", value));
    note("register writes and write-to-read forwarding checked");

    // Check CFG_PENDING after a write
    write_then_read(ADDR_NOISE_VAR, 32'h0000_0777, ADDR_STATUS, value);
    if (!value[CFG_PENDING])
      report_mismatch($sformatf("STATUS 0x%08h in the cycle after a NOISE_VAR write, expected CFG_PENDING 1", value));
    wait_status(32'h1 << CFG_PENDING, 32'h0, 200, "CFG_PENDING = 0");

    // Check ignored writes
    ahb_write(ADDR_NOISE_VAR, 32'h0000_5555, 3'd0);
    ahb_write(ADDR_NOISE_VAR, 32'h0000_5555, 3'd1);
    ahb_write(ADDR_NOISE_VAR, 32'h0000_5555, 3'd3);
    expect_register(ADDR_NOISE_VAR, 32'h0000_0777, "NOISE_VAR after byte, halfword and doubleword writes");
    for (int variant = 0; variant < 4; variant++)
      ignored_write(ADDR_NOISE_VAR, 32'h0000_6666, variant);
    expect_register(ADDR_NOISE_VAR, 32'h0000_0777, "NOISE_VAR after writes with hsel, htrans or hready low");
    ahb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, {ID_PREFIX, 4'(lanes)}, "ID after a write");
    ahb_write(ADDR_EQ_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_EQ_COUNT, 32'h0, "EQ_COUNT after a write");
    ahb_write(12'h808, 32'h0000_4444);
    ahb_write(12'h80C, 32'd5);
    ahb_write(12'h004, 32'h0000_3333);
    expect_register(ADDR_NOISE_VAR, 32'h0000_0777, "NOISE_VAR after writes to unmapped addresses");
    expect_register(ADDR_CHUNK_SIZE, 32'd33, "CHUNK_SIZE after writes to unmapped addresses");
    note("non-word, deselected, idle, busy, stalled, read-only and unmapped writes ignored");

    // Read with address bits 1:0 set
    ahb_read(12'h00A, value, 3'd0);
    if (value != 32'h0000_0777)
      report_mismatch($sformatf("byte read at 0x00A returned 0x%08h, expected NOISE_VAR 0x00000777", value));
    ahb_read(12'h00D, value, 3'd0);
    if (value != 32'd33)
      report_mismatch($sformatf("byte read at 0x00D returned 0x%08h, expected CHUNK_SIZE 33", value));

    // Set and clear CFG_ERR
    ahb_write(ADDR_CHUNK_SIZE, 32'd0);
    expect_register(ADDR_CHUNK_SIZE, 32'd33, "CHUNK_SIZE after writing 0");
    ahb_write(ADDR_STATUS, 32'hFFFF_F0FF);
    expect_register(ADDR_STATUS, 32'h1 << CFG_ERR, "CFG_ERR kept by a write without bit 11", STICKY_MASK);
    write_then_read(ADDR_STATUS, 32'h1 << CFG_ERR, ADDR_STATUS, value);
    if ((value & STICKY_MASK) != 0)
      report_mismatch($sformatf("read in the data phase of a W1C write returned STATUS 0x%08h", value));
    ahb_write(ADDR_CHUNK_SIZE, 32'd65);
    expect_register(ADDR_STATUS, 32'h1 << CFG_ERR, "CFG_ERR after writing 65", STICKY_MASK);
    note("CFG_ERR set and cleared");

    // Reset the core alone
    core_reset_assert();
    repeat (70)
      @(posedge hclk);
    expect_register(ADDR_STATUS, 32'h1 << CFG_ERR, "STATUS during a core reset",
                    STICKY_MASK | (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE));
    ahb_write(ADDR_NOISE_VAR, 32'h0000_0999);
    repeat (70)
      @(posedge hclk);
    expect_register(ADDR_STATUS, 32'h1 << CFG_PENDING, "CFG_PENDING held while the core is in reset", 32'h1 << CFG_PENDING);
    expect_register(ADDR_CHUNK_SIZE, 32'd33, "CHUNK_SIZE kept through a core reset");
    core_reset_release();
    wait_status((32'h1 << CFG_PENDING) | (32'h1 << CORE_READY), 32'h1 << CORE_READY, 200, "CORE_READY after a core reset");
    expect_register(ADDR_NOISE_VAR, 32'h0000_0999, "NOISE_VAR written during a core reset");
    note("core reset alone: registers kept, CORE_READY 0 in reset, configuration delivered after release");

    // Reset the fabric alone
    fabric_reset_assert();
    fabric_reset_release(3);
    ahb_transfer(1'b1, ADDR_NOISE_VAR, 3'd2, 32'h0000_0ACE, value);
    ahb_transfer(1'b0, ADDR_CHUNK_SIZE, 3'd2, '0, value);
    ahb_release();
    if (value != 32'd64)
      report_mismatch($sformatf("CHUNK_SIZE 0x%08h after a fabric reset, expected 64", value));
    expect_register(ADDR_NOISE_VAR, 32'h0000_0ACE, "NOISE_VAR written in the first cycle after a fabric reset");
    expect_register(ADDR_STATUS, 32'h0, "sticky bits after a fabric reset", STICKY_MASK);
    expect_register(ADDR_ID, {ID_PREFIX, 4'(lanes)}, "ID after a fabric reset");
    wait_status(STICKY_MASK | (32'h7), (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE), 200, "STATUS after a fabric reset");
    note("fabric reset alone: reset values, first-cycle write read back");
  endtask

  // Reset the core in mid-traffic, once for each case
  task automatic test_core_reset();
    foreach (case_names[i])
      core_reset_case(case_names[i], i);
  endtask

  task automatic core_reset_case(input string name, input int profile);
    int symbol_beats;
    int target;
    int previous_count;
    logic [31:0] kept_newer;
    logic [31:0] kept_older;
    real limit;
    logic [31:0] value;
    logic [31:0] noise_var;
    logic [31:0] chunk_size;
    set_gaps(1'b1, profile);
    power_up();
    load_case(name);
    expected_sticky = case_sticky;
    if (eq_tags.size() < 2)
      fail($sformatf("case %s needs at least two EQUALIZE operations", name));

    // Cut the second symbol
    fresh_orders();
    start_pass(1'b1, 1'b0);
    symbol_beats = eq_size[0];
    target = symbol_beats + 2 + int'(next_random(S_HOST) % (symbol_beats / 2 - 1));
    note($sformatf("phase mid-EQUALIZE: core reset after %0d output beats", target));
    while (!(session_beats >= target && !smp_at_boundary))
      @(posedge clk);
    core_reset_assert();
    if (!sample_was_cut)
      fail("the sample stream was not cut by the mid-EQUALIZE reset");
    repeat (20)
      @(posedge clk);
    core_reset_release();
    start_pass(1'b1, 1'b0);

    // Cut the pilot set
    target = 2 + int'(next_random(S_HOST) % 6);
    note($sformatf("phase mid-PILOT: core reset after %0d pilot beats", target));
    while (!(pil_session_beats >= target && !pil_at_boundary))
      @(posedge clk);
    core_reset_assert();
    if (!pilot_was_cut)
      fail("the pilot stream was not cut by the mid-PILOT reset");
    repeat (15)
      @(posedge clk);
    core_reset_release();
    start_pass(1'b1, 1'b0);

    // Apply the shortest core reset after a completed EQUALIZE
    while (session_ops < 1)
      @(posedge clk);
    repeat (1 + int'(next_random(S_HOST) % 8))
      @(posedge clk);
    previous_count = eq_count_core;
    kept_newer = eq_count_value(previous_count);
    kept_older = eq_count_value(previous_count - 1);
    note($sformatf("phase shortest reset: %0d EQUALIZE completed before it", previous_count));
    core_reset_shortest();
    limit = $realtime + 400.0 * hclk_period;
    do begin
      ahb_read(ADDR_EQ_COUNT, value);
      if (value != 0 && value != kept_newer && value != kept_older)
        fail($sformatf("EQ_COUNT 0x%08h after the shortest core reset, expected 0x%08h, 0x%08h or 0", value, kept_older,
                       kept_newer));
    end while (value != 0 && $realtime < limit);
    if (value != 0)
      fail($sformatf("EQ_COUNT 0x%08h 400 hclk cycles after the shortest core reset, expected 0", value));
    wait_status(32'h1 << CORE_READY, 32'h1 << CORE_READY, 200, "CORE_READY after the shortest core reset");
    if (session_ops != 0)
      fail("an EQUALIZE completed after the shortest core reset, before any operation was sent again");
    note("EQ_COUNT returned to 0 after the shortest reset, the case restarts at its first beats");
    start_pass(1'b1, 1'b0);

    // Cut a status transfer
    while (session_ops < 1)
      @(posedge clk);
    repeat (1 + int'(next_random(S_HOST) % 4))
      @(posedge clk);
    previous_count = eq_count_core;
    note($sformatf("phase status transfer: core reset %0d EQUALIZE after release", previous_count));
    core_reset_assert();
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(ADDR_EQ_COUNT, value);
      check_eq_count(value, previous_count - 1, eq_count_core, 1'b0, "during a core reset");
    end
    expect_register(ADDR_STATUS, expected_sticky, "STATUS during a core reset",
                    STICKY_MASK | (32'h1 << CORE_READY) | (32'h1 << CORE_IDLE));
    core_reset_release();
    wait_status(32'h1 << CORE_READY, 32'h1 << CORE_READY, 200, "CORE_READY after a core reset");
    repeat (70)
      @(posedge hclk);
    if (session_ops != 0)
      fail("an EQUALIZE completed before EQ_COUNT could be checked after the reset");
    expect_register(ADDR_EQ_COUNT, 32'h0, "EQ_COUNT after a core reset");
    note("EQ_COUNT kept a consistent value during the reset and returned to 0 after it");

    // Load a stale configuration
    noise_var = 32'h0;
    chunk_size = 32'd64;
    for (int entry = 0; entry < config_count; entry++)
      if (config_mem[entry][59:44] == 0) begin
        if (config_mem[entry][43:32] == ADDR_NOISE_VAR)
          noise_var = config_mem[entry][31:0];
        if (config_mem[entry][43:32] == ADDR_CHUNK_SIZE)
          chunk_size = config_mem[entry][31:0];
      end
    ahb_write(ADDR_NOISE_VAR, noise_var ^ 32'h0000_2A5A);
    ahb_write(ADDR_CHUNK_SIZE, chunk_size > 32 ? chunk_size - 7 : chunk_size + 5);
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 for the stale configuration");
    note("phase first op_ready: stale configuration held by the core");

    // Configure during a core reset
    core_reset_assert();
    for (int entry = 0; entry < config_count; entry++)
      if (config_mem[entry][59:44] == 0)
        ahb_write(config_mem[entry][43:32], config_mem[entry][31:0]);
    start_pass(1'b1, 1'b1);
    op_force = 1'b1;
    pil_force = 1'b1;
    smp_force = 1'b1;
    watch_first_op = 1'b1;
    repeat (30)
      @(posedge clk);
    core_reset_release();
    wait_pass_done();
    check_case_end();
    if (watch_first_op)
      fail("op_ready never rose after the core reset");
  endtask

  // Power up with live sources, then cut a later chunk and resend it from its PILOT
  task automatic test_resend(input string name);
    int chunk;
    int first_eq;
    longint limit;
    logic [31:0] status;
    set_gaps(1'b1);
    load_case(name);
    chunk = 1;
    first_eq = chunk_first_eq.size() > 2 ? chunk_first_eq[chunk] : -1;
    if (first_eq < 0 || eq_symbols[first_eq] < 4)
      fail($sformatf("case %s needs three chunks, the second with an EQUALIZE of at least four symbols", name));

    // Start from power-up with no flush beat, the sources offering chunk 0 throughout the reset
    note("phase power-up: pilot and sample sources start at chunk 0 with no flush beat");
    power_up(1'b1);
    expected_sticky = case_sticky;
    start_pass(1'b1, 1'b0);
    poller_on = 1'b1;
    fork
      poller();
    join_none
    while (out_op < first_eq)
      @(posedge clk);
    ahb_read(ADDR_STATUS, status);
    if (status[FRAME_ERR])
      fail($sformatf("STATUS 0x%08h shows FRAME_ERR after chunk 0", status));
    note($sformatf("chunk 0 checked bit-exact after power-up, STATUS 0x%08h", status));

    // Cut the chunk in mid-symbol once the pilot stream has moved on to the next chunk
    restart_chunk = chunk;
    limit = cycle + 100000;
    while (!(out_op == first_eq && out_symbol >= 2 && !smp_at_boundary && pil_taken >= chunk_pilot_first[chunk + 1])) begin
      if (out_op > first_eq || cycle > limit)
        fail($sformatf("chunk %0d was not cut: EQUALIZE %0d symbol %0d, last pilot beat %0d (chunk %0d starts at %0d)", chunk,
                       out_op, out_symbol, pil_taken, chunk + 1, chunk_pilot_first[chunk + 1]));
      @(posedge clk);
    end
    note($sformatf("phase cut: chunk %0d after %0d of its %0d symbols, sample beat %0d, pilot beat %0d (chunk %0d starts at %0d)",
                   chunk, out_symbol, eq_symbols[first_eq], smp_taken, pil_taken, chunk + 1, chunk_pilot_first[chunk + 1]));
    core_reset_assert();
    if (!sample_was_cut)
      fail("the sample stream was not cut in mid-symbol");
    repeat (10 + int'(next_random(S_HOST) % 20))
      @(posedge clk);
    core_reset_release();

    // Resend the chunk from its PILOT once the core is ready
    wait_status(32'h1 << CORE_READY, 32'h1 << CORE_READY, 200, "CORE_READY after the core reset");
    note($sformatf("phase resend: host sends chunk %0d again from its PILOT, link operation %0d", chunk, chunk_link_first[chunk]));
    start_pass(1'b1, 1'b0, chunk);
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();
    if (eq_count_core != eq_tags.size() - first_eq)
      fail($sformatf("%0d EQUALIZE operations completed after the resend, expected %0d", eq_count_core, eq_tags.size() - first_eq));
    restart_chunk = 0;
    note($sformatf("chunks %0d to %0d checked bit-exact after the resend, no FRAME_ERR", chunk, chunk_link_first.size() - 1));
  endtask

  // Handshake outputs, op_ready in bit 0 to eq_valid in bit 3
  function automatic logic [3:0] handshake();
    return {eq_valid, smp_ready, pil_ready, op_ready};
  endfunction

  function automatic string handshake_name(input int index);
    if (index == 0)
      return "op_ready";
    if (index == 1)
      return "pil_ready";
    if (index == 2)
      return "smp_ready";
    return "eq_valid";
  endfunction

  bit sampler_on = 1'b0;
  int sampler_cycles = 0;

  // Sample the handshake outputs after each clk edge, in mid-cycle and before the next edge
  task automatic handshake_sampler();
    logic [3:0] after_edge;
    logic [3:0] middle;
    logic [3:0] before_edge;
    while (sampler_on) begin
      @(posedge clk);
      #(0.02);
      after_edge = handshake();
      #(clk_period * 0.5 - 0.02);
      middle = handshake();
      #(clk_period * 0.5 - 0.04);
      before_edge = handshake();
      if ((^{after_edge, middle, before_edge}) === 1'bx)
        fail($sformatf("unknown handshake output: %b after the edge, %b in mid-cycle, %b before the next edge", after_edge, middle,
                       before_edge));
      if (middle !== after_edge || before_edge !== after_edge)
        fail($sformatf("handshake outputs changed between clk edges: %b after the edge, %b in mid-cycle, %b before the next edge",
                       after_edge, middle, before_edge));
      if (core_off && after_edge != 0)
        fail($sformatf("handshake outputs %b while the core reset is in effect", after_edge));
      sampler_cycles++;
    end
  endtask

  // Assert rst_n at random points inside a clk period while every source offers a beat
  task automatic test_reset_timing(input string name);
    logic [3:0] at_fall;
    logic [3:0] seen;
    logic [3:0] current;
    real offset;
    int target;
    int hold;
    longint limit;
    set_gaps(1'b0);
    power_up();
    load_case(name);
    expected_sticky = case_sticky;
    fresh_orders();
    start_pass(1'b1, 1'b0);
    sampler_on = 1'b1;
    fork
      handshake_sampler();
    join_none
    seen = '0;
    for (int round = 0; round < 8; round++) begin
      target = round % 4;

      // Find a cycle in which the target output is 1 and its beat is offered
      limit = cycle + 5000;
      do begin
        @(posedge clk);
        #(0.02);
        current = handshake();
        if (cycle > limit)
          fail($sformatf("round %0d: %s never rose with its beat offered", round, handshake_name(target)));
      end while (!(current[target] && (target == 0 ? op_valid : target == 1 ? pil_valid : target == 2 ? smp_valid : eq_ready)));

      // Fall between two edges, away from both
      offset = 0.05 + 0.9 * real'(next_random(S_HOST) % 1000) / 1000.0;
      #(clk_period * offset - 0.02);
      at_fall = handshake();
      rst_n = 1'b0;
      seen |= at_fall;
      #(0.001);
      if (handshake() !== at_fall)
        fail($sformatf("round %0d: handshake outputs went from %b to %b when rst_n fell", round, at_fall, handshake()));
      note($sformatf("round %0d: rst_n falls %0.3f of a period after the edge, handshake outputs %b, op_valid=%0d pil_valid=%0d smp_valid=%0d",
                     round, offset, at_fall, op_valid, pil_valid, smp_valid));
      wait_core_off();
      drop_traffic();
      fork
        start_pass(1'b0, 1'b0);
      join_none

      // Hold rst_n across two to five edges while the sources keep offering
      hold = 2 + int'(next_random(S_HOST) % 4);
      #(clk_period * 0.3);
      if (!(op_valid && pil_valid && smp_valid && eq_ready))
        fail($sformatf("round %0d: a source stopped offering in the reset: op_valid=%0d pil_valid=%0d smp_valid=%0d eq_ready=%0d", round,
                       op_valid, pil_valid, smp_valid, eq_ready));
      repeat (hold - 2)
        @(posedge clk);
      if (hold > 2)
        #(clk_period * 0.4);
      offset = 0.05 + 0.5 * real'(next_random(S_HOST) % 1000) / 1000.0;
      #(clk_period * offset);
      rst_n = 1'b1;
      eq_count_core = 0;
      completed_tags.delete();
      release_cycle = cycle;
      progress_cycle = cycle;
      note($sformatf("round %0d: rst_n released after %0d edges low, %0d cycles sampled so far", round, hold, sampler_cycles));
    end
    if (seen != 4'b1111)
      fail($sformatf("the handshake outputs %b were never 1 when rst_n fell", ~seen));
    note("every handshake output fell only on the second clk edge of a core reset");

    // Finish the case after the last reset
    wait_pass_done();
    sampler_on = 1'b0;
    check_case_end();
  endtask

  // Let the pilots of four chunks in ahead of chunk 0's samples
  task automatic test_lookahead(input string name);
    int ahead;
    longint limit;
    set_gaps(1'b0);
    power_up();
    load_case(name);
    expected_sticky = case_sticky;
    if (chunk_link_first.size() < 5)
      fail($sformatf("case %s needs five chunks", name));
    foreach (chunk_link_first[chunk])
      if (chunk_link_first[chunk] != 4 * chunk || chunk_first_eq[chunk] != chunk || eq_symbols[chunk] != 14)
        fail($sformatf("case %s: chunk %0d is not PILOT, INTERP, WEIGHTS and one EQUALIZE of 14 symbols", name, chunk));

    // Send every operation, and only the pilots of chunks 0 to 3
    ahead = chunk_pilot_first[4];
    fresh_orders();
    sample_order.delete();
    while (pilot_order.size() > ahead)
      void'(pilot_order.pop_back());
    start_pass(1'b1, 1'b0);
    note($sformatf("phase pilots ahead: %0d operations on the link, %0d pilot beats of chunks 0 to 3, no sample yet", link_ops.size(),
                   ahead));
    limit = cycle + 8000;
    while (pil_taken < ahead - 1) begin
      if (cycle > limit)
        fail($sformatf("deadlock: %0d of the %0d pilot beats of chunks 0 to 3 taken while chunk 0 waited, %0d operations not taken",
                       pil_taken + 1, ahead, op_queue.size()));
      @(posedge clk);
    end
    if (session_beats != 0 || smp_session_beats != 0)
      fail("a sample or output beat moved before the samples were sent");
    note($sformatf("pilots of chunks 0 to 3 taken at cycle %0d, %0d operations still waiting on the link", cycle, op_queue.size()));

    // Send the samples, then the pilots of chunk 4
    for (int i = 0; i < sample_count; i++)
      sample_order.push_back(i);
    limit = cycle + 8000;
    while (smp_session_beats == 0) begin
      if (cycle > limit)
        fail("deadlock: no sample of chunk 0 taken");
      @(posedge clk);
    end
    for (int i = ahead; i < pilot_count; i++)
      pilot_order.push_back(i);
    note("phase samples: chunk 0 samples flow, pilots of chunk 4 follow");
    limit = cycle + 40000;
    while (!(expect_order.size() == 0 && op_queue.size() == 0 && pilot_order.size() == 0 && sample_order.size() == 0)) begin
      if (cycle > limit)
        fail($sformatf("deadlock: %0d of %0d output beats after %0d cycles, %0d operations, %0d pilot and %0d sample beats left",
                       session_beats, expect_count, cycle - (limit - 40000), op_queue.size(), pilot_order.size(),
                       sample_order.size()));
      @(posedge clk);
    end
    wait_pass_done();
    check_case_end();
  endtask

  // Fill the operation queue with both streams held back
  task automatic test_full_queue(input string name);
    localparam int QUEUE_ENTRIES = 8;
    localparam int UNIT_ENTRIES = 3;
    localparam int HOLD_CYCLES = 600;
    int capacity;
    int taken;
    longint full_cycle;
    longint limit;
    logic [31:0] status;
    set_gaps(1'b0);
    power_up();
    load_case(name);
    expected_sticky = case_sticky;

    // Nothing completes without beats, so each unit fills to three operations and the queue to eight behind them
    capacity = QUEUE_ENTRIES + 4 * UNIT_ENTRIES;
    if (link_ops.size() <= capacity || link_ops.size() != 4 * chunk_link_first.size())
      fail($sformatf("case %s needs more than %0d operations, sent as PILOT, INTERP, WEIGHTS and one EQUALIZE a chunk", name,
                     capacity));

    // Send every operation and no beat
    fresh_orders();
    pilot_order.delete();
    sample_order.delete();
    start_pass(1'b1, 1'b0);
    note($sformatf("phase full queue: %0d operations to send, pilot and sample streams held", link_ops.size()));

    // Count transfers until the link has stood still for the hold window
    taken = 0;
    full_cycle = -1;
    limit = cycle + HOLD_CYCLES;
    while (cycle < limit || sequencer_busy) begin
      @(posedge clk);
      #(clk_sample);
      if (sequencer_busy)
        limit = cycle + HOLD_CYCLES;
      if (taken == capacity && op_ready)
        fail($sformatf("op_ready is high at cycle %0d with %0d operations held and no beat sent", cycle, capacity));
      if (op_valid && op_ready) begin
        taken++;
        limit = cycle + HOLD_CYCLES;
        if (taken == capacity) begin
          full_cycle = cycle;
          note($sformatf("operation %0d accepted at cycle %0d, the slice holds %0d", taken - 1, cycle, capacity));
        end
      end
    end
    if (taken != capacity)
      fail($sformatf("%0d operations accepted before the link stood still for %0d cycles, expected %0d", taken, HOLD_CYCLES,
                     capacity));
    ahb_read(ADDR_STATUS, status);
    if (!status[CORE_READY] || status[CORE_IDLE])
      fail($sformatf("STATUS 0x%08h with a full queue, expected CORE_READY 1 and CORE_IDLE 0", status));
    note($sformatf("op_ready low for %0d cycles with operation %0d waiting, STATUS 0x%08h", cycle - full_cycle, capacity, status));

    // Release both streams and check every result
    for (int i = 0; i < pilot_count; i++)
      pilot_order.push_back(i);
    for (int i = 0; i < sample_count; i++)
      sample_order.push_back(i);
    note("phase drain: pilot and sample streams released");
    poller_on = 1'b1;
    fork
      poller();
    join_none
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();
    note($sformatf("case %s: all %0d operations completed in order after the full queue", name, link_ops.size()));
  endtask

  // Reset the fabric in mid-traffic
  task automatic test_fabric_reset(input string name);
    logic [31:0] value;
    logic [31:0] noise_var;
    logic [31:0] chunk_size;
    int target;
    set_gaps(1'b1);
    power_up();
    load_case(name);
    expected_sticky = case_sticky;
    noise_var = 32'h0;
    chunk_size = 32'd64;
    for (int entry = 0; entry < config_count; entry++)
      if (config_mem[entry][59:44] == 0) begin
        if (config_mem[entry][43:32] == ADDR_NOISE_VAR)
          noise_var = config_mem[entry][31:0];
        if (config_mem[entry][43:32] == ADDR_CHUNK_SIZE)
          chunk_size = config_mem[entry][31:0];
      end
    if (noise_var == 0 || chunk_size == 64)
      fail($sformatf("case %s must set NOISE_VAR to nonzero and CHUNK_SIZE below 64 before its first operation", name));

    // Write right after a fabric reset
    fabric_reset_assert();
    fabric_reset_release(3);
    ahb_transfer(1'b1, ADDR_NOISE_VAR, 3'd2, noise_var, value);
    ahb_transfer(1'b1, ADDR_CHUNK_SIZE, 3'd2, chunk_size, value);
    ahb_release();
    expect_register(ADDR_NOISE_VAR, noise_var, "NOISE_VAR written in the first cycle after a fabric reset");
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0");
    note("phase first fabric cycle: configuration written and held by the core");

    // Rewrite the same values and cut their transfer, so that the old and the new copy give the same results
    ahb_acquire();
    ahb_transfer(1'b1, ADDR_NOISE_VAR, 3'd2, noise_var, value);
    ahb_transfer(1'b1, ADDR_CHUNK_SIZE, 3'd2, chunk_size, value);
    repeat (int'(next_random(S_HOST) % 3))
      ahb_next();
    hresetn = 1'b0;
    fabric_reset_ns = $realtime;
    note("fabric reset asserted during a configuration transfer");
    fabric_reset_release(2 + int'(next_random(S_HOST) % 4));
    ahb_transfer(1'b0, ADDR_NOISE_VAR, 3'd2, '0, value);
    ahb_release();
    if (value != 0)
      report_mismatch($sformatf("NOISE_VAR 0x%08h in the first cycle after a fabric reset, expected 0", value));
    expect_register(ADDR_CHUNK_SIZE, 32'd64, "CHUNK_SIZE after a fabric reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a fabric reset", STICKY_MASK | (32'h1 << CFG_PENDING));

    // Run on the kept copy
    fresh_orders();
    start_pass(1'b0, 1'b0);
    poller_on = 1'b1;
    fork
      poller();
    join_none
    target = expect_count / 2;
    wait (session_beats >= target);
    fabric_reset_assert();
    note($sformatf("phase mid-traffic: fabric reset after %0d output beats", session_beats));
    fabric_reset_release(1 + int'(next_random(S_HOST) % 4));
    ahb_transfer(1'b0, ADDR_STATUS, 3'd2, '0, value);
    ahb_release();
    if ((value & (STICKY_MASK | 32'h1)) != 0)
      report_mismatch($sformatf("STATUS 0x%08h in the first cycle after a fabric reset", value));
    wait_pass_done();
    poller_on = 1'b0;
    check_case_end();

    // Cut a transfer of other values
    ahb_acquire();
    ahb_transfer(1'b1, ADDR_NOISE_VAR, 3'd2, noise_var ^ 32'h0000_1F1F, value);
    ahb_transfer(1'b1, ADDR_CHUNK_SIZE, 3'd2, chunk_size > 32 ? chunk_size - 9 : chunk_size + 3, value);
    hresetn = 1'b0;
    fabric_reset_ns = $realtime;
    note("fabric reset asserted during a transfer of other values");
    fabric_reset_release(2);
    ahb_transfer(1'b1, ADDR_NOISE_VAR, 3'd2, noise_var, value);
    ahb_transfer(1'b1, ADDR_CHUNK_SIZE, 3'd2, chunk_size, value);
    ahb_release();
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after the rewrite");
    fresh_orders();
    start_pass(1'b0, 1'b0);
    wait_pass_done();
    check_case_end();
  endtask

  // Sweep a fabric reset across the release of a core reset. Each round powers up, makes three configuration transfers,
  // holds rst_n low for core_cycles clk cycles and asserts hresetn for 30 hclk cycles from the hclk edge that lies
  // edge_offset edges from the one nearest a clk period before the core's release. The core must then end with the
  // copy that the register bank sends after hresetn rises (the fresh case, with the reset values), or, where the bank
  // saw the release before its reset, with the copy of the written values (the kept case).
  task automatic test_release_race(input string fresh_name, input string kept_name);
    int short_offsets [$];
    int long_offsets [$];
    int fresh_rounds;
    int kept_rounds;
    int round;
    bit kept;
    logic [31:0] noise_var;
    logic [31:0] chunk_size;
    set_gaps(1'b0);
    load_case(kept_name);
    noise_var = config_at(0, ADDR_NOISE_VAR, 32'h0);
    chunk_size = config_at(0, ADDR_CHUNK_SIZE, 32'd64);
    if (noise_var == 0 || chunk_size == 64)
      fail($sformatf("case %s must write NOISE_VAR and CHUNK_SIZE away from their reset values", kept_name));
    short_offsets = '{-4, -3, -2, -1, 0, 1, 2};
    long_offsets = '{-12, -8, -4, -3, -2, -1, 0, 1, 2};
    fresh_rounds = 0;
    kept_rounds = 0;
    round = 0;

    // Cover both clk phases of rst_n with the shortest core reset, then a longer one
    for (int phase = 0; phase < 2; phase++)
      foreach (short_offsets[i]) begin
        release_race_round(round, 2, short_offsets[i], phase == 0 ? 0.3 : 0.7, fresh_name, kept_name, noise_var, chunk_size,
                           kept);
        if (kept)
          kept_rounds++;
        else
          fresh_rounds++;
        round++;
      end
    foreach (long_offsets[i]) begin
      release_race_round(round, 24, long_offsets[i], 0.45, fresh_name, kept_name, noise_var, chunk_size, kept);
      if (kept)
        kept_rounds++;
      else
        fresh_rounds++;
      round++;
    end
    note($sformatf("release race: %0d rounds, %0d with the fresh copy of the reset values, %0d with the kept copy", round,
                   fresh_rounds, kept_rounds));
    if (fresh_rounds == 0)
      fail("no round of the release race held hresetn across the core's release");
  endtask

  task automatic release_race_round(input int round, input int core_cycles, input int edge_offset, input real phase,
                                    input string fresh_name, input string kept_name, input logic [31:0] noise_var,
                                    input logic [31:0] chunk_size, output bit kept);
    real anchor;
    real core_release_ns;
    real hclk_edge_ns;
    real assert_ns;
    real fabric_release_ns;
    int edges;
    logic [31:0] status;

    // Power up as the integration notes order, then write the two registers: three transfers in all
    power_up(1'b0, 16);
    ahb_write(ADDR_NOISE_VAR, noise_var);
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after the NOISE_VAR write");
    ahb_write(ADDR_CHUNK_SIZE, chunk_size);
    wait_status(32'h1 << CFG_PENDING, 32'h0, 4000, "CFG_PENDING = 0 after the CHUNK_SIZE write");

    // Place the core release and the hclk edge that first samples hresetn low
    ahb_acquire();
    @(posedge clk);
    anchor = $realtime + (8.0 + (edge_offset < 0 ? -3.0 * edge_offset : 0.0)) * clk_period;
    core_release_ns = anchor + (core_cycles + 2) * clk_period;
    edges = int'($floor((core_release_ns - clk_period - last_hclk_rise) / hclk_period + 0.5)) + edge_offset;
    hclk_edge_ns = last_hclk_rise + edges * hclk_period;
    assert_ns = hclk_edge_ns - hclk_period + hclk_drive;
    if (assert_ns <= $realtime + 0.01)
      fail($sformatf("release race round %0d: hclk edge offset %0d lies before the round starts", round, edge_offset));
    note($sformatf("release race round %0d: core reset of %0d edges, hresetn asserted at the hclk edge %0.2f clk cycles before the core release",
                   round, core_cycles, (core_release_ns - hclk_edge_ns) / clk_period));

    // Drive both resets
    fork
      begin
        #(anchor + phase * clk_period - $realtime);
        rst_n = 1'b0;
        #(core_cycles * clk_period);
        rst_n = 1'b1;
        eq_count_core = 0;
        completed_tags.delete();
        release_cycle = cycle;
        progress_cycle = cycle;
      end
      begin
        #(assert_ns - $realtime);
        hresetn = 1'b0;
        fabric_reset_ns = $realtime;
        fabric_reset_release(30);
        fabric_release_ns = $realtime;
      end
    join
    ahb_release();
    if (core_off)
      fail($sformatf("release race round %0d: the core is still in reset after hresetn was released", round));

    // A ready output before the fabric release means the core holds the copy that the bank sent before its reset
    kept = ready_rise_ns >= 0.0 && ready_rise_ns < fabric_release_ns;
    wait_status((32'h1 << CFG_PENDING) | (32'h1 << CORE_READY), 32'h1 << CORE_READY, 400,
                "CORE_READY and CFG_PENDING = 0 after the fabric reset");
    if (ready_rise_ns < 0.0 || !op_ready)
      fail($sformatf("release race round %0d: STATUS shows CORE_READY but op_ready=%0d pil_ready=%0d smp_ready=%0d", round,
                     op_ready, pil_ready, smp_ready));
    if (kept)
      note($sformatf("release race round %0d: ready outputs rose %0.1f ns before hresetn was released, the core keeps the written values",
                     round, fabric_release_ns - ready_rise_ns));
    else
      note($sformatf("release race round %0d: ready outputs rose %0.1f ns after hresetn was released", round,
                     ready_rise_ns - fabric_release_ns));
    expect_register(ADDR_NOISE_VAR, 32'h0, "NOISE_VAR after the fabric reset");
    expect_register(ADDR_CHUNK_SIZE, 32'd64, "CHUNK_SIZE after the fabric reset");

    // Run on the copy that the core holds, without writing a register
    load_case(kept ? kept_name : fresh_name);
    expected_sticky = case_sticky;
    fresh_orders();
    start_pass(1'b0, 1'b0);
    wait_pass_done();
    check_case_end();
  endtask

  // Select the test
  initial begin
    string case_list;
    string options;
    int value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("cases_dir=%s", case_list))
      case_root = case_list;
    if ($value$plusargs("timeout_us=%d", value))
      time_limit_ns = value * 1000.0;
    chain_cases = $test$plusargs("chain");
    lone_operations = $test$plusargs("lone");
    case_list = "";
    if ($value$plusargs("case=%s", case_list))
      split_cases(case_list);
    #(0.01);
    options = "";
    if (chain_cases)
      options = {options, ", chained"};
    if (lone_operations)
      options = {options, ", lone operations"};
    note($sformatf("test %s, cases %s, seed %0d, clk %0.3f ns, hclk %0.3f ns%s", test_name, case_list, seed, clk_period,
                   hclk_period, options));
    if ((chain_cases || lone_operations) && test_name != "stress")
      fail("+chain and +lone apply to the stress test only");
    if (test_name != "registers" && case_names.size() == 0)
      fail("no case given (+case=NAME[,NAME])");

    // Compare strings with if, because Icarus does not match a case statement on a string
    if (test_name == "workload")
      test_workload(case_names[0]);
    else if (test_name == "stress")
      test_stress();
    else if (test_name == "reconfig")
      test_reconfig();
    else if (test_name == "errors")
      test_errors();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "fabric_reset") begin
      test_fabric_reset(case_names[0]);
      if (case_names.size() == 3)
        test_release_race(case_names[1], case_names[2]);
      else if (case_names.size() != 1)
        fail("fabric_reset takes one case, or three with the fresh and kept cases of the release race");
    end
    else if (test_name == "release_race") begin
      if (case_names.size() != 2)
        fail("release_race takes the fresh and the kept case");
      test_release_race(case_names[0], case_names[1]);
    end
    else if (test_name == "resend")
      test_resend(case_names[0]);
    else if (test_name == "reset_timing")
      test_reset_timing(case_names[0]);
    else if (test_name == "lookahead") begin
      test_lookahead(case_names[0]);
      test_full_queue(case_names[0]);
    end
    else
      fail($sformatf("unknown test %s", test_name));
    if (mismatches != 0)
      fail($sformatf("%0d mismatches", mismatches));
    note($sformatf("test %s done: %0d output beats checked, %0d core resets, %0d cycles", test_name, beats_checked,
                   core_resets, cycle));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
