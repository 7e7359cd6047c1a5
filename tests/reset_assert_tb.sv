// Reset assertion timing unit test

// Signals that must hold from a reset input's fall to the next core_clk edge
`define WATCH_ISSUE    dut.u_frame_sequencer.issue
`define WATCH_SETTINGS dut.u_frame_sequencer.settings_valid
`define WATCH_FOLLOW   dut.u_axi_regs.follow
`define WATCH_GATE     dut.u_fec_encoder.u_parity_gate.enable

// follow may take core_reset at once: the flops that it reaches are all cleared by core_reset
`define FOLLOW_BIT     1

// Divider flops that must take their normal next state on that edge
`define DIVIDER_PHASE  dut.u_clock_reset.axi_phase_q
`define DIVIDER_CLOCK  dut.u_clock_reset.axi_div_q

// Sequencer waiting for credit at a round start, where issue would follow core_ser_reset
`define CREDIT_WAIT    (dut.u_frame_sequencer.round_start && dut.u_frame_sequencer.credit_none && !`WATCH_ISSUE)

module reset_assert_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real SER_HIGH_NS = 0.715;
  localparam real SER_LOW_NS = 0.716;
  localparam real MIN_RESET_NS = 16.0;
  localparam int ODU_BLOCKS = 956;
  localparam int KIND_SER = 0;
  localparam int KIND_AXI = 1;
  localparam int KIND_CORE = 2;
  localparam int FOLLOW_INDEX = `FOLLOW_BIT;
  localparam int PRINT_LIMIT = 40;

  // Clocks, resets and test inputs
  logic core_clk = 0;
  logic ser_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic axi_rst_n = 1;
  logic ser_rst_n = 1;
  logic [7:0] scan_out;

  // ODU4 source
  logic [127:0] odu_data = '0;
  logic odu_valid = 0;
  logic odu_sof = 0;
  logic odu_ready;
  int block = 0;

  // Idle AXI master
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic axi_phase;
  logic [39:0] lane_data [4];
  logic [3:0] fwd_clk;

  otu4_tx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .ser_clk       (ser_clk),
    .ser_rst_n     (ser_rst_n),
    .odu_data      (odu_data),
    .odu_valid     (odu_valid),
    .odu_sof       (odu_sof),
    .odu_ready     (odu_ready),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .axi_phase     (axi_phase),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .fwd_clk       (fwd_clk),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run the clocks, with ser_clk at a random phase
  real ser_offset_ns = 0.0;
  realtime edge_time = 0.0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        edge_time = $realtime;
    end
  end

  initial begin
    #0.001;
    #(ser_offset_ns);
    forever begin
      #(SER_HIGH_NS);
      ser_clk = 1;
      #(SER_LOW_NS);
      ser_clk = 0;
    end
  end

  // Offer a block in every cycle, with odu_sof on block 0 of each frame
  always @(posedge core_clk) begin
    if (odu_valid && odu_ready === 1'b1)
      block = (block == ODU_BLOCKS - 1) ? 0 : block + 1;
    #(0.2 * CORE_PERIOD_NS);
    odu_valid = 1;
    odu_sof = block == 0;
    odu_data = {4{$urandom}};
  end

  // Record every change of the watched signals inside an armed window
  logic [3:0] watched;
  logic [3:0] held;
  logic [3:0] changed;
  logic [3:0] changed_to;
  bit armed = 0;
  realtime window_end = 0.0;
  longint unsigned watch_events = 0;

  assign watched = {`WATCH_ISSUE, `WATCH_SETTINGS, `WATCH_FOLLOW, `WATCH_GATE};

  always @(watched) begin
    watch_events++;
    if (armed && $realtime < window_end) begin
      changed = changed | (watched ^ held);
      changed_to = watched;
    end
  end

  // Results
  int unsigned trials = 200;
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned failed_trials = 0;
  int unsigned kind_trials[3] = '{0, 0, 0};
  int unsigned credit_trials = 0;
  int unsigned credit_misses = 0;
  int unsigned near_edge_trials = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("[%0.3f ns] ERROR %s", $realtime, msg);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_SER: return "ser_rst_n";
      KIND_AXI: return "axi_rst_n";
      default: return "core_rst_n";
    endcase
  endfunction

  function automatic string signal_name(int index);
    case (index)
      3: return "issue";
      2: return "settings_valid";
      1: return "follow";
      default: return "parity gate enable";
    endcase
  endfunction

  task automatic drive_reset(int kind, logic level);
    case (kind)
      KIND_SER: ser_rst_n = level;
      KIND_AXI: axi_rst_n = level;
      default: core_rst_n = level;
    endcase
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait for an edge after which the trial's condition holds, then place the assertion
  task automatic run_trial(int number, int kind, bit credit_wait, bit gate_low);
    realtime start;
    realtime offset;
    logic phase_before;
    logic clock_before;
    int waited;
    int pick;
    string note;
    string where;
    bit bad;

    // Find the cycle
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.001;
      waited++;
    end while (waited < 20000 &&
               ((credit_wait && !`CREDIT_WAIT) || (gate_low && `WATCH_GATE !== 1'b0)));
    if (credit_wait && !`CREDIT_WAIT) begin
      credit_misses++;
      credit_wait = 0;
    end
    start = edge_time;

    // Pick the offset: anywhere in the cycle, or a few ps before or after an edge
    pick = $urandom % 10;
    if (pick < 2)
      offset = CORE_PERIOD_NS - 0.001 * (1 + $urandom % 5);
    else if (pick < 3)
      offset = 0.001 * (2 + $urandom % 5);
    else
      offset = 0.002 + 0.001 * ($urandom % 997);
    if (pick < 3)
      near_edge_trials++;
    #(start + offset - $realtime);

    // Assert the reset with the watch armed up to the next edge
    phase_before = `DIVIDER_PHASE;
    clock_before = `DIVIDER_CLOCK;
    held = watched;
    changed = '0;
    changed_to = watched;
    window_end = start + CORE_PERIOD_NS;
    armed = 1;
    drive_reset(kind, 1'b0);
    @(posedge core_clk);
    armed = 0;
    #0.01;

    // Compare with what the edge does without a reset
    note = "";
    if (credit_wait)
      note = ", sequencer waiting for credit";
    else if (gate_low)
      note = ", parity gate closed";
    where = $sformatf("trial %0d: %s low %0.3f ns after a core_clk edge%s", number, kind_name(kind), offset, note);
    bad = 0;
    for (int i = 3; i >= 0; i--)
      if (changed[i] && !(kind == KIND_CORE && i == FOLLOW_INDEX)) begin
        fail($sformatf("%s: %s changed from %b to %b before the next core_clk edge", where, signal_name(i), held[i],
                       changed_to[i]));
        bad = 1;
      end
    if (`DIVIDER_PHASE !== !phase_before || `DIVIDER_CLOCK !== phase_before) begin
      fail($sformatf("%s: divider went from phase %b clock %b to phase %b clock %b, expected phase %b clock %b", where,
                     phase_before, clock_before, `DIVIDER_PHASE, `DIVIDER_CLOCK, !phase_before, phase_before));
      bad = 1;
    end
    if (bad)
      failed_trials++;
    kind_trials[kind]++;
    if (credit_wait)
      credit_trials++;

    // Hold the reset, release it between edges and let traffic settle
    #(MIN_RESET_NS + 0.001 * ($urandom % 20000));
    @(posedge core_clk);
    #(0.3 * CORE_PERIOD_NS);
    drive_reset(kind, 1'b1);
    wait_cycles(kind == KIND_AXI ? 60 + $urandom % 400 : 1500 + $urandom % 1500);
  endtask

  initial begin
    int kind;
    bit credit_wait;
    bit gate_low;
    void'($value$plusargs("trials=%d", trials));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ser_offset_ns = 0.001 * ($urandom % 1431);
    $display("reset_assert: %0d trials, seed %0d, core 1.000 ns, ser 1.431 ns", trials, seed);

    // Bring up with all resets low for the minimum time
    #0.1;
    core_rst_n = 0;
    axi_rst_n = 0;
    ser_rst_n = 0;
    #(MIN_RESET_NS);
    core_rst_n = 1;
    axi_rst_n = 1;
    ser_rst_n = 1;
    wait_cycles(4000);
    $display("reset_assert: traffic running, %0d watch events so far", watch_events);

    // Trials: ser_rst_n, half of them waiting for credit, then axi_rst_n and core_rst_n
    for (int t = 0; t < trials; t++) begin
      case (t % 5)
        0, 1, 2: kind = KIND_SER;
        3: kind = KIND_AXI;
        default: kind = KIND_CORE;
      endcase
      credit_wait = kind == KIND_SER && t % 2 == 0;
      gate_low = kind == KIND_CORE && t % 2 == 0;
      run_trial(t, kind, credit_wait, gate_low);
      if (t % 20 == 19)
        $display("[%0.3f ns] reset_assert: %0d trials done, %0d failed", $realtime, t + 1, failed_trials);
    end

    // Prove the watch saw the signals move
    if (watch_events < trials)
      fail($sformatf("only %0d changes of the watched signals in %0d trials", watch_events, trials));
    if (credit_trials == 0)
      fail("no trial found the sequencer waiting for credit at a round start");
    $display("reset_assert: ser %0d, axi %0d, core %0d trials, %0d waiting for credit (%0d not found), %0d within 6 ps of an edge, %0d watch events",
             kind_trials[KIND_SER], kind_trials[KIND_AXI], kind_trials[KIND_CORE], credit_trials, credit_misses,
             near_edge_trials, watch_events);
    $display("reset_assert: %0d passed, %0d failed", trials - failed_trials, failed_trials);
    if (errors == 0)
      $display("RESET ASSERT PASS");
    else
      $display("RESET ASSERT FAIL");
    $finish;
  end

endmodule
