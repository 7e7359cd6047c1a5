// Lane bank unit test

module lane_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Type the figures in rather than take them from the package, so that a wrong package value fails
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LINE_PERIOD_NS = 1.431;
  localparam real RESET_NS = 16.0;
  localparam int BANK_WORDS = 60;
  localparam int RING_WORDS = 120;
  localparam int START_WORDS = 60;
  localparam int URGENT_WORDS = 6;
  localparam int CREDITS = 28;
  localparam int GROUP_LANE_WORDS = 16;
  localparam int FIFO_DEPTH = 16;
  localparam int PRINT_LIMIT = 5;

  typedef enum int {
    CHECK_STREAM,
    CHECK_WRITE_ORDER,
    CHECK_READ_ORDER,
    CHECK_LEVEL,
    CHECK_START,
    CHECK_DRAIN,
    CHECK_FREED,
    CHECK_URGENT,
    CHECK_PORT,
    CHECK_RESET,
    CHECK_FIFO,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "lane words", "write order", "read order", "level", "reader start", "drain",
    "group_freed", "urgent", "one port access", "reset", "lane FIFO"
  };
  int check_errors [CHECK_COUNT];

  function automatic void fail(check_t check, string message);
    check_errors[check]++;
    if (check_errors[check] <= PRINT_LIMIT)
      $display("[%0.3f ns] ERROR %s: %s", $realtime, check_name[check], message);
  endfunction

  // Clock and reset synchronizers as the top builds them
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic ser_rst_n = 1;
  logic [1:0] core_sync;
  logic [1:0] core_ser_sync;
  logic core_reset;
  logic core_ser_reset;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= 2'b11;
    else
      core_sync <= {core_sync[0], 1'b0};

  always_ff @(posedge core_clk or negedge ser_rst_n)
    if (!ser_rst_n)
      core_ser_sync <= 2'b11;
    else
      core_ser_sync <= {core_ser_sync[0], 1'b0};

  assign core_reset = core_sync[1];
  assign core_ser_reset = core_ser_sync[1];

  // Lane bank 0
  logic         arm_valid = 0;
  logic [1:0]   arm_phys = '0;
  logic [2:0]   arm_sub = '0;
  logic [127:0] arm_data = '0;
  logic         arm_drop = 0;
  logic         arm_enable = 1;
  logic         fifo_write;
  logic [39:0]  fifo_data;
  logic         fifo_full = 0;
  logic         group_freed;
  logic         urgent;

  lane_bank #(
    .LANE (0)
  ) dut (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (1'b0),
    .arm_valid      (arm_valid),
    .arm_phys       (arm_phys),
    .arm_sub        (arm_sub),
    .arm_data       (arm_data),
    .arm_drop       (arm_drop),
    .arm_enable     (arm_enable),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_full      (fifo_full),
    .group_freed    (group_freed),
    .urgent         (urgent)
  );

  // Writer settings, changed by the phases below
  int gap_min = 4;
  int gap_max = 4;
  int credit_limit = CREDITS;
  int group_budget = -1;
  bit lane_enable = 1;

  // Writer state
  int gap_left = 0;
  int group_position = 0;
  int rotation = 0;
  int groups_started = 0;
  int groups_freed = 0;

  // Line side of the lane FIFO
  real line_min_ns = LINE_PERIOD_NS;
  real line_max_ns = LINE_PERIOD_NS;
  bit line_started = 0;
  longint fifo_written = 0;
  longint line_taken = 0;
  longint taken_seen [2] = '{0, 0};
  longint underruns = 0;
  bit full_next = 0;

  // Reference model, as seen in the cycle being checked
  logic [39:0] expected_words[$];
  logic [127:0] group_block [5];
  int group_blocks = 0;
  int groups_done = 0;
  longint words_out = 0;
  longint words_out_total = 0;
  longint write_index = 0;
  longint read_index = 0;
  int level = 0;
  int previous_level = 0;
  bit reading = 0;
  int start_wait = 0;
  bit expect_freed = 0;
  bit expect_urgent = 0;
  bit was_full = 0;
  bit line_running = 0;
  bit previous_reset = 0;
  bit previous_urgent = 0;

  // Coverage and progress counts
  longint reads_total = 0;
  longint writes_total = 0;
  int bank_changes = 0;
  int blocked_cycles = 0;
  int freed_pulses = 0;
  int urgent_rises = 0;
  int starts = 0;
  int resets = 0;
  int drains = 0;

  // Line takes one word per interval once the FIFO is half full
  initial begin
    #0.37;
    forever begin
      real interval;
      interval = line_min_ns + (line_max_ns - line_min_ns) * real'($urandom % 1000) / 1000.0;
      #(interval);
      if (line_started) begin
        if (fifo_written > line_taken)
          line_taken++;
        else
          underruns++;
      end
    end
  end

  // Build the 16 lane words of a completed group
  function automatic void add_group();
    logic [639:0] stream;
    for (int i = 0; i < 128; i++)
      for (int j = 0; j < 5; j++)
        stream[5 * i + j] = group_block[j][127 - i];
    for (int w = 0; w < GROUP_LANE_WORDS; w++)
      expected_words.push_back(stream[40 * w +: 40]);
  endfunction

  // Drive the arm and fifo_full for one cycle
  function automatic void drive_inputs();
    fifo_full = full_next;
    arm_valid = 0;
    arm_phys = 2'd0;
    arm_sub = 3'd0;
    arm_enable = 1;
    arm_data = {$urandom, $urandom, $urandom, $urandom};

    // Send nothing while the bank is in reset, and restart the group
    if (core_reset || core_ser_reset) begin
      gap_left = 0;
      group_position = 0;
      groups_started = 0;
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
    end else if (group_position > 0 || (group_budget != 0 && groups_started - groups_freed < credit_limit)) begin
      if (group_position == 0) begin
        rotation = $urandom % 5;
        groups_started++;
        if (group_budget > 0)
          group_budget--;
      end
      arm_valid = 1;
      arm_sub = 3'((rotation + group_position) % 5);
      arm_enable = lane_enable;
      group_position = (group_position + 1) % 5;
      gap_left = gap_min + int'($urandom % (gap_max - gap_min + 1)) - 1;
      return;
    end

    // Fill idle cycles with blocks for the other lanes
    if ($urandom % 2 == 0) begin
      arm_valid = 1;
      arm_phys = 2'(1 + $urandom % 3);
      arm_sub = 3'($urandom % 5);
      arm_enable = 1'($urandom);
    end
  endfunction

  // Check one cycle just before the edge that ends it
  function automatic void check_cycle();
    bit in_reset;
    bit write0;
    bit write1;
    bit read0;
    bit read1;
    bit wrote;
    bit read;
    int write_bank;
    int read_bank;

    in_reset = core_reset || core_ser_reset;
    write0 = dut.u_sram0.wr_en;
    write1 = dut.u_sram1.wr_en;
    read0 = dut.u_sram0.rd_en;
    read1 = dut.u_sram1.rd_en;

    // Check the state an edge into reset, then clear the model
    if (in_reset) begin
      if (!previous_reset)
        resets++;
      if (previous_reset) begin
        if (dut.level != 0 || dut.reading || dut.read_bank || dut.read_address != 0 || dut.read_phase != 0 ||
            dut.write_bank || dut.write_address != 0)
          fail(CHECK_RESET, $sformatf("level %0d, reading %0b, read %0d/%0d, write %0d/%0d in reset", dut.level,
                                      dut.reading, dut.read_bank, dut.read_address, dut.write_bank, dut.write_address));
        if (fifo_write || group_freed || urgent || write0 || write1 || read0 || read1)
          fail(CHECK_RESET, "an output or SRAM enable is high in reset");
      end
      expected_words.delete();
      group_blocks = 0;
      groups_done = 0;
      groups_freed = 0;
      words_out = 0;
      write_index = 0;
      read_index = 0;
      level = 0;
      previous_level = 0;
      reading = 0;
      start_wait = 0;
      expect_freed = 0;
      expect_urgent = 0;
      was_full = 0;
      line_running = 0;
      line_started = 0;
      fifo_written = 0;
      line_taken = 0;
      taken_seen = '{0, 0};
      full_next = 0;
      previous_reset = 1;
      previous_urgent = 0;
      return;
    end
    previous_reset = 0;

    // Collect the blocks of lane 0
    if (arm_valid && arm_phys == 2'd0 && !arm_drop) begin
      group_block[arm_sub] = arm_enable ? arm_data : '0;
      group_blocks++;
      if (group_blocks == 5) begin
        add_group();
        group_blocks = 0;
        groups_done++;
      end
    end

    // Check the single port of each bank
    if ((write0 && read0) || (write1 && read1))
      fail(CHECK_PORT, $sformatf("read and write of bank %0d in one cycle", write1));

    // Check writes in ring order
    wrote = write0 || write1;
    write_bank = int'((write_index / BANK_WORDS) % 2);
    if (write0 && write1)
      fail(CHECK_WRITE_ORDER, "both banks written in one cycle");
    if (wrote) begin
      logic [5:0] address;
      address = write1 ? dut.u_sram1.wr_addr : dut.u_sram0.wr_addr;
      if (int'(write1) != write_bank || address != 6'(write_index % BANK_WORDS))
        fail(CHECK_WRITE_ORDER, $sformatf("word %0d written to %0d/%0d", write_index, write1, address));
      if (level >= RING_WORDS)
        fail(CHECK_WRITE_ORDER, $sformatf("word %0d written over a word not yet read", write_index));
    end

    // Check reads in ring order, behind the writer
    read = read0 || read1;
    read_bank = int'((read_index / BANK_WORDS) % 2);
    if (read0 && read1)
      fail(CHECK_READ_ORDER, "both banks read in one cycle");
    if (read) begin
      logic [5:0] address;
      address = read1 ? dut.u_sram1.rd_addr : dut.u_sram0.rd_addr;
      if (int'(read1) != read_bank || address != 6'(read_index % BANK_WORDS))
        fail(CHECK_READ_ORDER, $sformatf("word %0d read from %0d/%0d", read_index, read1, address));
      if (level == 0)
        fail(CHECK_READ_ORDER, $sformatf("word %0d read before it was written", read_index));
      if (!reading)
        fail(CHECK_START, $sformatf("word %0d read before the start, level %0d a cycle ago", read_index, previous_level));
      if (read_index % BANK_WORDS == BANK_WORDS - 1)
        bank_changes++;
    end

    // Count cycles where the writer holds the bank that the reader has words in
    if (wrote && reading && level > 0 && int'(write1) == read_bank)
      blocked_cycles++;

    // Check the level and the start of the reader
    if (dut.level != 7'(level))
      fail(CHECK_LEVEL, $sformatf("level %0d, expected %0d", dut.level, level));
    if (dut.reading != reading)
      fail(CHECK_START, $sformatf("reading %0b, expected %0b, level %0d a cycle ago", dut.reading, reading, previous_level));
    if (reading && read_index == 0 && !read) begin
      start_wait++;
      if (start_wait == 4)
        fail(CHECK_START, "no read 4 cycles after the start");
    end

    // Check group_freed after word 1 and word 4 of every five
    if (group_freed != expect_freed)
      fail(CHECK_FREED, $sformatf("group_freed %0b, expected %0b, %0d words read", group_freed, expect_freed, read_index));
    if (group_freed) begin
      groups_freed++;
      freed_pulses++;
    end

    // Check urgent against the level and the line
    if (urgent != expect_urgent)
      fail(CHECK_URGENT, $sformatf("urgent %0b, expected %0b, line running %0b", urgent, expect_urgent, line_running));
    if (urgent && !previous_urgent)
      urgent_rises++;
    previous_urgent = urgent;

    // Check every lane word against the stream
    if (fifo_write) begin
      if (fifo_full)
        fail(CHECK_FIFO, "write while the FIFO is full");
      if (expected_words.size() == 0) begin
        fail(CHECK_STREAM, $sformatf("lane word %h with nothing written", fifo_data));
      end else begin
        logic [39:0] want;
        want = expected_words.pop_front();
        if (fifo_data !== want)
          fail(CHECK_STREAM, $sformatf("lane word %0d is %h, expected %h", words_out, fifo_data, want));
      end
      words_out++;
      words_out_total++;
    end

    // Step the model to the next cycle
    expect_freed = read && (read_index % 5 == 1 || read_index % 5 == 4);
    expect_urgent = line_running && level <= URGENT_WORDS;

    // The bank also waits for a lane word to be pending while the FIFO is full. The model leaves
    // that out, because the reader starts with 60 words and the first full FIFO always finds one.
    line_running = line_running || (was_full && !fifo_full);
    was_full = was_full || fifo_full;
    if (!reading && level >= START_WORDS) begin
      reading = 1;
      starts++;
    end
    if (wrote) begin
      write_index++;
      writes_total++;
    end
    if (read) begin
      read_index++;
      reads_total++;
    end
    previous_level = level;
    level = level + int'(wrote) - int'(read);

    // Step the FIFO and its full flag, which sees the line two edges late
    if (fifo_write)
      fifo_written++;
    if (fifo_written - line_taken > FIFO_DEPTH)
      fail(CHECK_FIFO, $sformatf("FIFO holds %0d words", fifo_written - line_taken));
    if (fifo_written - line_taken >= FIFO_DEPTH / 2)
      line_started = 1;
    full_next = fifo_written - taken_seen[1] >= FIFO_DEPTH;
    taken_seen[1] = taken_seen[0];
    taken_seen[0] = line_taken;
  endfunction

  // Drive after each edge and check before the next
  initial begin
    forever begin
      @(posedge core_clk);
      #(0.25 * CORE_PERIOD_NS);
      drive_inputs();
      #(0.65 * CORE_PERIOD_NS);
      check_cycle();
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic report_progress(string phase);
    $display("lane_bank: %s: %0d words read (%0d times around the ring), %0d lane words out, %0d urgent rises, %0d blocked cycles, %0d underruns",
             phase, reads_total, reads_total / RING_WORDS, words_out_total, urgent_rises, blocked_cycles, underruns);
  endtask

  // Stop the writer after a group count of the given parity and check that the ring empties
  task automatic drain(int parity);
    int lane_words;
    int words;
    group_budget = 0;
    wait (group_position == 0);
    run_cycles(3);
    if (groups_done % 2 != parity) begin
      group_budget = 1;
      wait (group_budget == 0 && group_position == 0);
      run_cycles(3);
    end
    line_min_ns = LINE_PERIOD_NS;
    line_max_ns = LINE_PERIOD_NS;
    run_cycles(3000);

    words = 5 * (groups_done / 2) + 2 * (groups_done % 2);
    lane_words = groups_done % 2 == 0 ? GROUP_LANE_WORDS * groups_done : GROUP_LANE_WORDS * (groups_done - 1) + 12;
    $display("lane_bank: drain after %0d groups: %0d words written, %0d read, %0d lane words out of %0d", groups_done,
             write_index, read_index, words_out, lane_words);
    if (!reading)
      fail(CHECK_DRAIN, "reader not started before the drain");
    if (write_index != words || read_index != words || level != 0 || dut.level != 0)
      fail(CHECK_DRAIN, $sformatf("%0d words written and %0d read, expected %0d", write_index, read_index, words));
    if (words_out != lane_words)
      fail(CHECK_DRAIN, $sformatf("%0d lane words out, expected %0d", words_out, lane_words));
    drains++;
    group_budget = -1;
  endtask

  // Assert one or both reset inputs for the minimum length
  task automatic pulse_reset(int which);
    if (which != 1)
      core_rst_n = 0;
    if (which != 0)
      ser_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ser_rst_n = 1;
  endtask

  initial begin
    int unsigned seed;
    int passed;
    int failed;
    bit ok [CHECK_COUNT];
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Assert both resets before the first edge, so that the bank starts from reset
    #0.1;
    core_rst_n = 0;
    ser_rst_n = 0;
    #20.2;
    core_rst_n = 1;
    #3.1;
    ser_rst_n = 1;

    // Blocks every 4 cycles against a line at its rate
    $display("lane_bank: blocks every 4 cycles, line word every 1.431 ns");
    run_cycles(12000);
    report_progress("steady");
    drain(1);

    // Random block gaps and line pace
    $display("lane_bank: block gaps 3 to 6 cycles, line word every 0.8 to 3.0 ns");
    gap_min = 3;
    gap_max = 6;
    line_min_ns = 0.8;
    line_max_ns = 3.0;
    run_cycles(8000);
    report_progress("random pace");

    // Let the ring run low, then burst right behind the reader
    $display("lane_bank: ring runs low, then bursts every 3 cycles");
    line_min_ns = LINE_PERIOD_NS;
    line_max_ns = LINE_PERIOD_NS;
    for (int k = 0; k < 6; k++) begin
      int cycles;
      gap_min = 6;
      gap_max = 10;
      cycles = 0;
      while (!urgent && cycles < 4000) begin
        run_cycles(1);
        cycles++;
      end
      run_cycles(20 * k);
      gap_min = 3;
      gap_max = 3;
      run_cycles(300);
    end
    report_progress("ring low");

    // Fill the ring to 46 groups against a slow line
    $display("lane_bank: ring nearly full, writer behind the reader");
    credit_limit = 46;
    line_min_ns = 2.0;
    line_max_ns = 4.0;
    run_cycles(6000);
    credit_limit = CREDITS;
    gap_min = 4;
    gap_max = 4;
    line_min_ns = LINE_PERIOD_NS;
    line_max_ns = LINE_PERIOD_NS;
    run_cycles(2000);
    report_progress("ring full");
    drain(0);

    // A disabled lane sends zeros
    $display("lane_bank: lane disabled");
    lane_enable = 0;
    run_cycles(1000);
    lane_enable = 1;
    run_cycles(1000);
    report_progress("lane disabled");

    // Reset at each cycle of a group's copy and write, core, ser and both
    $display("lane_bank: resets of 16 ns in mid-traffic");
    for (int k = 0; k < 12; k++) begin
      int groups;
      groups = groups_done;
      wait (groups_done != groups);
      run_cycles(k % 10);
      #(0.1 + 0.07 * k);
      pulse_reset(k % 3);
      run_cycles(k % 2 == 0 ? 1500 : 200 + 40 * k);
      report_progress($sformatf("reset %0d", k));
    end
    run_cycles(2000);
    drain(1);
    run_cycles(100);

    ok[CHECK_STREAM] = words_out_total > 20000;
    ok[CHECK_WRITE_ORDER] = writes_total > 10 * RING_WORDS;
    ok[CHECK_READ_ORDER] = reads_total > 10 * RING_WORDS && bank_changes > 20;
    ok[CHECK_LEVEL] = 1;
    ok[CHECK_START] = starts >= 8;
    ok[CHECK_DRAIN] = drains == 3;
    ok[CHECK_FREED] = freed_pulses > 1000;
    ok[CHECK_URGENT] = urgent_rises >= 6;
    ok[CHECK_PORT] = blocked_cycles > 100;
    ok[CHECK_RESET] = resets >= 12;
    ok[CHECK_FIFO] = 1;
    $display("lane_bank: %0d words read, %0d bank changes, %0d starts, %0d drains, %0d resets, %0d group_freed pulses",
             reads_total, bank_changes, starts, drains, resets, freed_pulses);

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHECK_COUNT; i++) begin
      ok[i] = ok[i] && check_errors[i] == 0;
      $display("lane_bank: %-16s %0d errors: %s", check_name[i], check_errors[i], ok[i] ? "pass" : "FAIL");
      if (ok[i])
        passed++;
      else
        failed++;
    end
    $display("lane_bank: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
