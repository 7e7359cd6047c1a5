// Clocks and reset synchronizers

module clock_reset (
  input  logic core_clk,
  input  logic ser_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic ser_rst_n,
  output logic core_clk_root,
  output logic axi_clk_root,
  output logic ser_clk_root,
  output logic axi_phase,
  output logic core_reset,
  output logic axi_reset,
  output logic axi_logic_reset,
  output logic ser_reset,
  // core_axi_reset holds the divider on the clock and clears the AXI release stages at once
  /* verilator lint_off SYNCASYNCNET */
  output logic core_axi_reset,
  /* verilator lint_on SYNCASYNCNET */
  output logic core_ser_reset,
  output logic core_reset_q,
  output logic core_axi_reset_q,
  output logic core_ser_reset_q,
  output logic ser_core_reset
);

  logic axi_phase_q;
  logic axi_div_q;
  logic axi_div_clk;
  logic       axi_falling;
  logic [1:0] axi_release;
  logic [1:0] axi_logic_release;

  // Select the test clock in scan shift
  clock_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk_root)
  );

  clock_mux u_ser_clk_mux (
    .clk0    (ser_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ser_clk_root)
  );

  // Divide core_clk by two
  // axi_phase_q leads the divider by one cycle, so it is high in exactly the core cycles
  // that end on a rising axi_clk edge, the first one after reset included. The divider
  // flop is not scanned. It stops low once core_axi_reset_q, which the synchronizer below
  // brings to a core edge, is asserted, so every axi_clk pulse is whole, and it restarts
  // with the release of core_axi_reset, which comes on a core edge.
  logic axi_stop;

  assign axi_stop = core_axi_reset_q && core_axi_reset;

  always_ff @(posedge core_clk_root) begin
    axi_phase_q <= !axi_stop && !axi_phase_q;
    axi_div_q   <= !axi_stop && axi_phase_q;
  end

  assign axi_phase = axi_phase_q;

  // Mark the generated clock point
  clock_buffer u_axi_clk_buf (
    .clk_in  (axi_div_q),
    .clk_out (axi_div_clk)
  );

  clock_mux u_axi_clk_mux (
    .clk0    (axi_div_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clk_root)
  );

  // Synchronize each reset into its own domain
  reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  reset_sync u_ser_reset_sync (
    .clk        (ser_clk_root),
    .reset_n_in (ser_rst_n),
    .reset_out  (ser_reset)
  );

  // Release the AXI reset after the second axi_clk edge from the divider restart
  // These stages run on core_clk_root and step only on the core edges where axi_clk
  // falls, so no axi_clk flop samples them on the edge that changes them, in silicon or
  // in a zero-delay simulation. Core edges also clear them while axi_clk is stopped,
  // so they are reset even where the asynchronous assertion was missed.
  assign axi_falling = axi_div_q && !axi_phase_q;

  always_ff @(posedge core_clk_root or posedge core_axi_reset) begin
    if (core_axi_reset) begin
      axi_release <= 2'b00;
    end else if (axi_falling) begin
      axi_release <= {axi_release[0], 1'b1};
    end
  end

  assign axi_reset = !axi_release[1];

  // Release the AXI logic reset with axi_reset, but assert it on a core edge
  // Only the ready and valid flops take axi_reset at once. The rest of the AXI logic and
  // the core flops that look at it take axi_logic_reset, which axi_stop clears on an edge
  // where axi_clk does not rise, so no axi_clk flop samples it on the edge that changes it.
  always_ff @(posedge core_clk_root) begin
    if (axi_stop && !axi_phase_q) begin
      axi_logic_release <= 2'b00;
    end else if (axi_falling) begin
      axi_logic_release <= {axi_logic_release[0], 1'b1};
    end
  end

  assign axi_logic_reset = !axi_logic_release[1];

  // Synchronize each reset into the domains that must see it
  reset_sync u_core_axi_reset_sync (
    .clk        (core_clk_root),
    .reset_n_in (axi_rst_n),
    .reset_out  (core_axi_reset)
  );

  reset_sync u_core_ser_reset_sync (
    .clk        (core_clk_root),
    .reset_n_in (ser_rst_n),
    .reset_out  (core_ser_reset)
  );

  reset_sync u_ser_core_reset_sync (
    .clk        (ser_clk_root),
    .reset_n_in (core_rst_n),
    .reset_out  (ser_core_reset)
  );

  // Bring each core reset's assertion to a core edge as well
  // These copies serve flops that the reset does not clear and clock gates, which must
  // not see an assertion between two edges.
  sync_cell u_core_reset_edge (
    .clk      (core_clk_root),
    .data_in  (core_reset),
    .data_out (core_reset_q)
  );

  sync_cell u_core_axi_reset_edge (
    .clk      (core_clk_root),
    .data_in  (core_axi_reset),
    .data_out (core_axi_reset_q)
  );

  sync_cell u_core_ser_reset_edge (
    .clk      (core_clk_root),
    .data_in  (core_ser_reset),
    .data_out (core_ser_reset_q)
  );

endmodule
