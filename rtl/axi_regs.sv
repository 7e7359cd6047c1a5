// AXI4-Lite registers and counters

module axi_regs (
  input  logic         axi_clk,
  // axi_reset clears the handshake flops at once, axi_logic_reset the rest on the clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic         axi_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         axi_logic_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_axi_reset,
  input  logic         core_axi_reset_q,
  input  logic         axi_phase,

  // Address bits 1:0 are ignored, as the registers are whole words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         frame_sent,
  input  logic         ais_frame,
  input  logic         sof_error,
  input  logic         row_dropped,
  input  logic         in_frame,
  input  logic         ais_active,
  input  logic [3:0]   underrun,
  input  logic [2:0]   err_taken,

  output logic         fec_en,
  output logic         scramble_en,
  output logic         ais_force,
  output logic [3:0]   lane_en,
  output logic [7:0]   lane_map,
  output logic [5:0]   sm_control,
  output logic [511:0] tti,
  output logic         err_fas,
  output logic         err_bip,
  output logic         err_payload
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_LANE_MAP    = 12'h008;
  localparam logic [11:0] ADDR_SM_CONTROL  = 12'h00C;
  localparam logic [11:0] ADDR_ERR_INSERT  = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h018;
  localparam logic [11:0] ADDR_FRAME       = 12'h020;
  localparam logic [11:0] ADDR_AIS         = 12'h024;
  localparam logic [11:0] ADDR_SOF_ERROR   = 12'h028;
  localparam logic [11:0] ADDR_ROW_DROP    = 12'h02C;
  localparam logic [11:0] ADDR_UNDERRUN    = 12'h030;
  localparam logic [5:0]  TTI_PAGE         = 6'h04;

  localparam logic [31:0] ID_VALUE         = 32'h4F54_0002;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // Write channel state
  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_accept;
  logic        w_accept;
  logic        b_done;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic [11:0] write_addr;

  // Read channel state
  logic        ar_accept;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [11:0] read_addr;

  // Registers
  logic [7:0]  lane_map_written;
  logic        lane_map_legal;
  logic [2:0]  err_toggle;
  logic        snapshot_toggle;

  // Core side
  logic        reset_any;
  logic [1:0]  reset_after;
  logic        follow;
  logic [2:0]  err_seen;
  logic [2:0]  err_new;
  logic [2:0]  err_request;
  logic        snapshot_seen;
  logic        snapshot_take;
  logic        frame_event;
  logic        ais_event;
  logic        sof_error_event;
  logic        row_drop_event;
  logic [3:0]  underrun_core;
  logic [3:0]  underrun_last;
  logic [3:0]  underrun_rise;
  logic [5:0]  status_hold;
  logic [2:0]  underrun_events;
  logic [31:0] frame_count;
  logic [31:0] ais_count;
  logic [31:0] sof_error_count;
  logic [31:0] row_drop_count;
  logic [31:0] underrun_count;
  logic [31:0] frame_snapshot;
  logic [31:0] ais_snapshot;
  logic [31:0] sof_error_snapshot;
  logic [31:0] row_drop_snapshot;
  logic [31:0] underrun_snapshot;

  // Handshakes
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept  = s_axi_wvalid && s_axi_wready;
  assign b_done    = s_axi_bvalid && s_axi_bready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign write_now = aw_full && w_full && !s_axi_bvalid;

  // Hold each address and data until the response is taken
  always_comb begin
    aw_full_next = aw_full;
    w_full_next  = w_full;
    bvalid_next  = s_axi_bvalid;
    if (aw_accept) begin
      aw_full_next = 1'b1;
    end
    if (w_accept) begin
      w_full_next = 1'b1;
    end
    if (write_now) begin
      bvalid_next = 1'b1;
    end
    if (b_done) begin
      aw_full_next = 1'b0;
      w_full_next  = 1'b0;
      bvalid_next  = 1'b0;
    end
  end

  always_comb begin
    rvalid_next = s_axi_rvalid;
    if (ar_accept) begin
      rvalid_next = 1'b1;
    end else if (s_axi_rready) begin
      rvalid_next = 1'b0;
    end
  end

  // Drive the ready and valid outputs from flops cleared at once by axi_reset
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_awready <= !aw_full_next;
      s_axi_wready  <= !w_full_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid  <= rvalid_next;
    end
  end

  // Capture address and data
  // The holding flags clear at once too, so that a write that the reset meets is never made.
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // Check a lane map write for a permutation
  assign write_addr       = {aw_addr[11:2], 2'b00};
  assign lane_map_written = w_strb[0] ? w_data[7:0] : lane_map;
  assign lane_map_legal   = (lane_map_written[1:0] != lane_map_written[3:2])
                         && (lane_map_written[1:0] != lane_map_written[5:4])
                         && (lane_map_written[1:0] != lane_map_written[7:6])
                         && (lane_map_written[3:2] != lane_map_written[5:4])
                         && (lane_map_written[3:2] != lane_map_written[7:6])
                         && (lane_map_written[5:4] != lane_map_written[7:6]);

  // Write the registers
  always_ff @(posedge axi_clk) begin
    if (axi_logic_reset) begin
      fec_en          <= 1'b1;
      scramble_en     <= 1'b1;
      ais_force       <= 1'b0;
      lane_en         <= 4'hF;
      lane_map        <= 8'hE4;
      sm_control      <= '0;
      tti             <= '0;
      err_toggle      <= '0;
      snapshot_toggle <= 1'b0;
      s_axi_bresp     <= RESP_OKAY;
    end else if (write_now) begin
      s_axi_bresp <= RESP_OKAY;
      if (write_addr == ADDR_CONTROL) begin
        if (w_strb[0]) begin
          fec_en      <= w_data[0];
          scramble_en <= w_data[1];
          ais_force   <= w_data[2];
        end
        if (w_strb[1]) begin
          lane_en <= w_data[11:8];
        end
      end
      if (write_addr == ADDR_LANE_MAP) begin
        if (lane_map_legal) begin
          lane_map <= lane_map_written;
        end else begin
          s_axi_bresp <= RESP_SLVERR;
        end
      end
      if (write_addr == ADDR_SM_CONTROL && w_strb[0]) begin
        sm_control <= w_data[5:0];
      end
      if (write_addr == ADDR_ERR_INSERT) begin
        err_toggle <= err_toggle ^ w_data[2:0];
      end
      if (write_addr == ADDR_SNAPSHOT) begin
        snapshot_toggle <= !snapshot_toggle;
      end
      if (write_addr[11:6] == TTI_PAGE) begin
        for (int word = 0; word < 16; word++) begin
          for (int b = 0; b < 4; b++) begin
            if (write_addr[5:2] == 4'(word) && w_strb[b]) begin
              tti[32 * word + 8 * b +: 8] <= w_data[8 * b +: 8];
            end
          end
        end
      end
    end
  end

  // Select read data from the address at the AR handshake
  // Counters and status are core_clk flops read directly, because axi_clk is core_clk
  // divided by two and the paths are timed.
  assign read_addr = {s_axi_araddr[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {20'd0, lane_en, 5'd0, ais_force, scramble_en, fec_en};
      ADDR_LANE_MAP:    read_value = {24'd0, lane_map};
      ADDR_SM_CONTROL:  read_value = {26'd0, sm_control};
      ADDR_STATUS:      read_value = {24'd0, status_hold[5:2], 2'd0, status_hold[1:0]};
      ADDR_FRAME:       read_value = frame_snapshot;
      ADDR_AIS:         read_value = ais_snapshot;
      ADDR_SOF_ERROR:   read_value = sof_error_snapshot;
      ADDR_ROW_DROP:    read_value = row_drop_snapshot;
      ADDR_UNDERRUN:    read_value = underrun_snapshot;
      default: begin
        if (read_addr[11:6] == TTI_PAGE) begin
          for (int word = 0; word < 16; word++) begin
            if (read_addr[5:2] == 4'(word)) begin
              read_value = tti[32 * word +: 32];
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_logic_reset) begin
      s_axi_rdata <= '0;
    end else if (ar_accept) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = RESP_OKAY;

  // Let the core copies follow the toggles around any reset
  // A toggle reset by axi_logic_reset must not read as a request. core_reset may act at
  // once, since it clears err_request itself, but the AXI terms assert on core edges and no
  // later than axi_logic_reset, which stays asserted until after the first axi_clk edges
  // and so extends the window past the divider restart.
  assign reset_any = core_reset || core_axi_reset;
  assign follow    = core_reset || core_axi_reset_q || reset_after[0] || reset_after[1] || axi_logic_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_after <= 2'b11;
    end else begin
      reset_after <= {reset_after[0], core_axi_reset_q};
    end
  end

  // Turn toggles into core requests
  always_ff @(posedge core_clk) begin
    err_seen      <= err_toggle;
    snapshot_seen <= snapshot_toggle;
  end

  assign err_new       = (err_toggle ^ err_seen) & ~{3{follow}};
  assign snapshot_take = (snapshot_toggle ^ snapshot_seen) && !follow;

  // Hold each error request until the sequencer takes it at a frame start
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      err_request <= '0;
    end else begin
      err_request <= (err_request & ~err_taken) | err_new;
    end
  end

  assign err_fas     = err_request[0];
  assign err_bip     = err_request[1];
  assign err_payload = err_request[2];

  // Bring the underrun flags into core_clk
  for (genvar lane = 0; lane < 4; lane++) begin : gen_underrun
    sync_cell u_underrun_sync (
      .clk      (core_clk),
      .data_in  (underrun[lane]),
      .data_out (underrun_core[lane])
    );
  end

  always_ff @(posedge core_clk) begin
    underrun_last <= underrun_core;
  end

  // Hold the status for reading across each axi_clk rising edge
  // The copy steps only on core edges where axi_clk does not rise, so the read register
  // never samples it on the edge that changes it, in silicon or in a zero-delay simulation.
  always_ff @(posedge core_clk) begin
    if (!axi_phase) begin
      status_hold <= {underrun_core, ais_active, in_frame};
    end
  end

  assign underrun_rise = underrun_core & ~underrun_last;

  // Register the event pulses
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_event     <= 1'b0;
      ais_event       <= 1'b0;
      sof_error_event <= 1'b0;
      row_drop_event  <= 1'b0;
      underrun_events <= '0;
    end else begin
      frame_event     <= frame_sent;
      ais_event       <= ais_frame;
      sof_error_event <= sof_error;
      row_drop_event  <= row_dropped;
      underrun_events <= 3'(underrun_rise[0]) + 3'(underrun_rise[1])
                       + 3'(underrun_rise[2]) + 3'(underrun_rise[3]);
    end
  end

  // Count events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_count     <= '0;
      ais_count       <= '0;
      sof_error_count <= '0;
      row_drop_count  <= '0;
      underrun_count  <= '0;
    end else begin
      frame_count     <= frame_count + 32'(frame_event);
      ais_count       <= ais_count + 32'(ais_event);
      sof_error_count <= sof_error_count + 32'(sof_error_event);
      row_drop_count  <= row_drop_count + 32'(row_drop_event);
      underrun_count  <= underrun_count + 32'(underrun_events);
    end
  end

  // Copy the counters on a snapshot request
  always_ff @(posedge core_clk) begin
    if (reset_any) begin
      frame_snapshot     <= '0;
      ais_snapshot       <= '0;
      sof_error_snapshot <= '0;
      row_drop_snapshot  <= '0;
      underrun_snapshot  <= '0;
    end else if (snapshot_take) begin
      frame_snapshot     <= frame_count;
      ais_snapshot       <= ais_count;
      sof_error_snapshot <= sof_error_count;
      row_drop_snapshot  <= row_drop_count;
      underrun_snapshot  <= underrun_count;
    end
  end

endmodule
