// OTU4 multilane transmit framer

module otu4_tx
  import otu4_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         ser_clk,
  input  logic         ser_rst_n,

  input  logic [127:0] odu_data,
  input  logic         odu_valid,
  input  logic         odu_sof,
  output logic         odu_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         axi_phase,

  output logic [39:0]  lane0_data,
  output logic [39:0]  lane1_data,
  output logic [39:0]  lane2_data,
  output logic [39:0]  lane3_data,
  output logic [3:0]   fwd_clk,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in layout, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic core_clk_root;
  logic axi_clk_root;
  logic ser_clk_root;
  logic core_reset;
  logic axi_reset;
  logic ser_reset;
  logic core_axi_reset;
  logic core_ser_reset;
  logic core_reset_q;
  logic core_axi_reset_q;
  logic core_ser_reset_q;
  logic axi_logic_reset;
  logic ser_core_reset;

  // Ingress to row buffer
  logic         ingress_valid;
  logic         ingress_ready;
  logic [127:0] ingress_data;
  logic [1:0]   ingress_row;
  logic [7:0]   ingress_col;
  logic         ingress_last;
  logic         in_frame;
  logic         sof_error;

  // Row buffer and sequencer
  logic         head_ready;
  logic [1:0]   head_row;
  logic         head_release;
  logic         slot_valid;
  slot_tag_t    slot_tag;
  logic [3:0]   group_freed;
  logic [3:0]   urgent;
  logic         frame_sent;
  logic         ais_frame;
  logic         row_dropped;
  logic         ais_active;

  // Block pipeline
  logic         read_valid;
  slot_tag_t    read_tag;
  logic [127:0] read_data;
  logic         overhead_valid;
  slot_tag_t    overhead_tag;
  logic [127:0] overhead_data;
  logic         fec_valid;
  slot_tag_t    fec_tag;
  logic [127:0] fec_data;
  logic         scrambled_valid;
  slot_tag_t    scrambled_tag;
  logic [127:0] scrambled_data;

  // Distributor arms
  logic         arm_a_valid;
  logic [1:0]   arm_a_phys;
  logic [2:0]   arm_a_sub;
  logic [127:0] arm_a_data;
  logic         arm_a_drop;
  logic         arm_a_enable;
  logic         arm_b_valid;
  logic [1:0]   arm_b_phys;
  logic [2:0]   arm_b_sub;
  logic [127:0] arm_b_data;
  logic         arm_b_drop;
  logic         arm_b_enable;

  // Lanes
  logic [3:0]   fifo_write;
  logic [39:0]  fifo_write_data [4];
  logic [3:0]   fifo_full;
  logic [3:0]   fifo_read;
  logic [39:0]  fifo_read_data [4];
  logic [3:0]   fifo_empty;
  logic [4:0]   fifo_count [4];
  logic [3:0]   fill_ok;
  logic         start;
  logic [3:0]   underrun;
  logic [39:0]  lane_data [4];

  // Registers
  logic         fec_en;
  logic         scramble_en;
  logic         ais_force;
  logic [3:0]   lane_en;
  logic [7:0]   lane_map;
  logic [5:0]   sm_control;
  logic [511:0] tti;
  logic [2:0]   err_request;
  logic [2:0]   err_taken;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .ser_clk        (ser_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .ser_rst_n      (ser_rst_n),
    .core_clk_root  (core_clk_root),
    .axi_clk_root   (axi_clk_root),
    .ser_clk_root   (ser_clk_root),
    .axi_phase      (axi_phase),
    .core_reset     (core_reset),
    .axi_reset        (axi_reset),
    .axi_logic_reset  (axi_logic_reset),
    .ser_reset        (ser_reset),
    .core_axi_reset   (core_axi_reset),
    .core_ser_reset   (core_ser_reset),
    .core_reset_q     (core_reset_q),
    .core_axi_reset_q (core_axi_reset_q),
    .core_ser_reset_q (core_ser_reset_q),
    .ser_core_reset   (ser_core_reset)
  );

  odu_ingress u_odu_ingress (
    .clk        (core_clk_root),
    .core_reset (core_reset),
    .odu_data   (odu_data),
    .odu_valid  (odu_valid),
    .odu_sof    (odu_sof),
    .odu_ready  (odu_ready),
    .wr_valid   (ingress_valid),
    .wr_ready   (ingress_ready),
    .wr_data    (ingress_data),
    .wr_row     (ingress_row),
    .wr_col     (ingress_col),
    .wr_last    (ingress_last),
    .in_frame   (in_frame),
    .sof_error  (sof_error)
  );

  row_buffer u_row_buffer (
    .clk          (core_clk_root),
    .core_reset   (core_reset),
    .wr_valid     (ingress_valid),
    .wr_ready     (ingress_ready),
    .wr_data      (ingress_data),
    .wr_row       (ingress_row),
    .wr_col       (ingress_col),
    .wr_last      (ingress_last),
    .head_ready   (head_ready),
    .head_row     (head_row),
    .head_release (head_release),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .out_valid    (read_valid),
    .out_tag      (read_tag),
    .out_data     (read_data)
  );

  frame_sequencer u_frame_sequencer (
    .clk              (core_clk_root),
    .core_reset       (core_reset),
    .core_ser_reset_q (core_ser_reset_q),
    .head_ready       (head_ready),
    .head_row         (head_row),
    .head_release     (head_release),
    .group_freed      (group_freed),
    .urgent           (urgent),
    .ctrl_fec_en      (fec_en),
    .ctrl_scramble_en (scramble_en),
    .ctrl_ais_force   (ais_force),
    .ctrl_lane_en     (lane_en),
    .ctrl_lane_map    (lane_map),
    .settings_valid   (!axi_logic_reset),
    .err_request      (err_request),
    .err_taken        (err_taken),
    .slot_valid       (slot_valid),
    .slot_tag         (slot_tag),
    .frame_sent       (frame_sent),
    .ais_frame        (ais_frame),
    .row_dropped      (row_dropped),
    .ais_active       (ais_active)
  );

  overhead_insert u_overhead_insert (
    .clk        (core_clk_root),
    .reset      (core_reset),
    .tti        (tti),
    .sm_control (sm_control),
    .in_valid   (read_valid),
    .in_tag     (read_tag),
    .in_data    (read_data),
    .out_valid  (overhead_valid),
    .out_tag    (overhead_tag),
    .out_data   (overhead_data)
  );

  // The parity registers clear behind a clock gate, so the encoder takes the reset on an edge
  fec_encoder u_fec_encoder (
    .clk       (core_clk_root),
    .reset     (core_reset_q),
    .scan_en   (scan_en),
    .in_valid  (overhead_valid),
    .in_tag    (overhead_tag),
    .in_data   (overhead_data),
    .out_valid (fec_valid),
    .out_tag   (fec_tag),
    .out_data  (fec_data)
  );

  scrambler u_scrambler (
    .clk       (core_clk_root),
    .reset     (core_reset),
    .in_valid  (fec_valid),
    .in_tag    (fec_tag),
    .in_data   (fec_data),
    .out_valid (scrambled_valid),
    .out_tag   (scrambled_tag),
    .out_data  (scrambled_data)
  );

  lane_distributor u_lane_distributor (
    .core_clk     (core_clk_root),
    .core_reset   (core_reset),
    .in_valid     (scrambled_valid),
    .in_tag       (scrambled_tag),
    .in_data      (scrambled_data),
    .arm_a_valid  (arm_a_valid),
    .arm_a_phys   (arm_a_phys),
    .arm_a_sub    (arm_a_sub),
    .arm_a_data   (arm_a_data),
    .arm_a_drop   (arm_a_drop),
    .arm_a_enable (arm_a_enable),
    .arm_b_valid  (arm_b_valid),
    .arm_b_phys   (arm_b_phys),
    .arm_b_sub    (arm_b_sub),
    .arm_b_data   (arm_b_data),
    .arm_b_drop   (arm_b_drop),
    .arm_b_enable (arm_b_enable)
  );

  // Lane banks, arm A for lanes 0 and 1, arm B for lanes 2 and 3
  lane_bank #(
    .LANE (0)
  ) u_lane_bank0 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .arm_valid      (arm_a_valid),
    .arm_phys       (arm_a_phys),
    .arm_sub        (arm_a_sub),
    .arm_data       (arm_a_data),
    .arm_drop       (arm_a_drop),
    .arm_enable     (arm_a_enable),
    .fifo_write     (fifo_write[0]),
    .fifo_data      (fifo_write_data[0]),
    .fifo_full      (fifo_full[0]),
    .group_freed    (group_freed[0]),
    .urgent         (urgent[0])
  );

  lane_bank #(
    .LANE (1)
  ) u_lane_bank1 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .arm_valid      (arm_a_valid),
    .arm_phys       (arm_a_phys),
    .arm_sub        (arm_a_sub),
    .arm_data       (arm_a_data),
    .arm_drop       (arm_a_drop),
    .arm_enable     (arm_a_enable),
    .fifo_write     (fifo_write[1]),
    .fifo_data      (fifo_write_data[1]),
    .fifo_full      (fifo_full[1]),
    .group_freed    (group_freed[1]),
    .urgent         (urgent[1])
  );

  lane_bank #(
    .LANE (2)
  ) u_lane_bank2 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .arm_valid      (arm_b_valid),
    .arm_phys       (arm_b_phys),
    .arm_sub        (arm_b_sub),
    .arm_data       (arm_b_data),
    .arm_drop       (arm_b_drop),
    .arm_enable     (arm_b_enable),
    .fifo_write     (fifo_write[2]),
    .fifo_data      (fifo_write_data[2]),
    .fifo_full      (fifo_full[2]),
    .group_freed    (group_freed[2]),
    .urgent         (urgent[2])
  );

  lane_bank #(
    .LANE (3)
  ) u_lane_bank3 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .arm_valid      (arm_b_valid),
    .arm_phys       (arm_b_phys),
    .arm_sub        (arm_b_sub),
    .arm_data       (arm_b_data),
    .arm_drop       (arm_b_drop),
    .arm_enable     (arm_b_enable),
    .fifo_write     (fifo_write[3]),
    .fifo_data      (fifo_write_data[3]),
    .fifo_full      (fifo_full[3]),
    .group_freed    (group_freed[3]),
    .urgent         (urgent[3])
  );

  // Lane FIFOs into ser_clk
  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_fifo0 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .write          (fifo_write[0]),
    .write_data     (fifo_write_data[0]),
    .full           (fifo_full[0]),
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .read           (fifo_read[0]),
    .read_data      (fifo_read_data[0]),
    .empty          (fifo_empty[0]),
    .read_count     (fifo_count[0])
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_fifo1 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .write          (fifo_write[1]),
    .write_data     (fifo_write_data[1]),
    .full           (fifo_full[1]),
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .read           (fifo_read[1]),
    .read_data      (fifo_read_data[1]),
    .empty          (fifo_empty[1]),
    .read_count     (fifo_count[1])
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_fifo2 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .write          (fifo_write[2]),
    .write_data     (fifo_write_data[2]),
    .full           (fifo_full[2]),
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .read           (fifo_read[2]),
    .read_data      (fifo_read_data[2]),
    .empty          (fifo_empty[2]),
    .read_count     (fifo_count[2])
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_fifo3 (
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_ser_reset (core_ser_reset),
    .scan_en        (scan_en),
    .write          (fifo_write[3]),
    .write_data     (fifo_write_data[3]),
    .full           (fifo_full[3]),
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .read           (fifo_read[3]),
    .read_data      (fifo_read_data[3]),
    .empty          (fifo_empty[3]),
    .read_count     (fifo_count[3])
  );

  // Start the four lanes together
  assign start = &fill_ok;

  lane_tx #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_tx0 (
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .start          (start),
    .fill_ok        (fill_ok[0]),
    .fifo_read      (fifo_read[0]),
    .fifo_data      (fifo_read_data[0]),
    .fifo_empty     (fifo_empty[0]),
    .fifo_count     (fifo_count[0]),
    .underrun       (underrun[0]),
    .lane_data      (lane_data[0]),
    .fwd_clk        (fwd_clk[0])
  );

  lane_tx #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_tx1 (
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .start          (start),
    .fill_ok        (fill_ok[1]),
    .fifo_read      (fifo_read[1]),
    .fifo_data      (fifo_read_data[1]),
    .fifo_empty     (fifo_empty[1]),
    .fifo_count     (fifo_count[1]),
    .underrun       (underrun[1]),
    .lane_data      (lane_data[1]),
    .fwd_clk        (fwd_clk[1])
  );

  lane_tx #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_tx2 (
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .start          (start),
    .fill_ok        (fill_ok[2]),
    .fifo_read      (fifo_read[2]),
    .fifo_data      (fifo_read_data[2]),
    .fifo_empty     (fifo_empty[2]),
    .fifo_count     (fifo_count[2]),
    .underrun       (underrun[2]),
    .lane_data      (lane_data[2]),
    .fwd_clk        (fwd_clk[2])
  );

  lane_tx #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_tx3 (
    .ser_clk        (ser_clk_root),
    .ser_reset      (ser_reset),
    .ser_core_reset (ser_core_reset),
    .start          (start),
    .fill_ok        (fill_ok[3]),
    .fifo_read      (fifo_read[3]),
    .fifo_data      (fifo_read_data[3]),
    .fifo_empty     (fifo_empty[3]),
    .fifo_count     (fifo_count[3]),
    .underrun       (underrun[3]),
    .lane_data      (lane_data[3]),
    .fwd_clk        (fwd_clk[3])
  );

  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];

  axi_regs u_axi_regs (
    .axi_clk        (axi_clk_root),
    .axi_reset      (axi_reset),
    .axi_logic_reset (axi_logic_reset),
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .core_axi_reset (core_axi_reset),
    .core_axi_reset_q (core_axi_reset_q),
    .axi_phase      (axi_phase),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .frame_sent     (frame_sent),
    .ais_frame      (ais_frame),
    .sof_error      (sof_error),
    .row_dropped    (row_dropped),
    .in_frame       (in_frame),
    .ais_active     (ais_active),
    .underrun       (underrun),
    .err_taken      (err_taken),
    .fec_en         (fec_en),
    .scramble_en    (scramble_en),
    .ais_force      (ais_force),
    .lane_en        (lane_en),
    .lane_map       (lane_map),
    .sm_control     (sm_control),
    .tti            (tti),
    .err_fas        (err_request[0]),
    .err_bip        (err_request[1]),
    .err_payload    (err_request[2])
  );

  assign scan_out = '0;

endmodule
