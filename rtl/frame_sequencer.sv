// OTU4 frame sequencer and slot issue

module frame_sequencer
  import otu4_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       core_ser_reset_q,

  input  logic       head_ready,
  input  logic [1:0] head_row,
  output logic       head_release,

  input  logic [3:0] group_freed,
  input  logic [3:0] urgent,

  input  logic       ctrl_fec_en,
  input  logic       ctrl_scramble_en,
  input  logic       ctrl_ais_force,
  input  logic [3:0] ctrl_lane_en,
  input  logic [7:0] ctrl_lane_map,
  input  logic       settings_valid,
  input  logic [2:0] err_request,
  output logic [2:0] err_taken,

  output logic       slot_valid,
  output slot_tag_t  slot_tag,

  output logic       frame_sent,
  output logic       ais_frame,
  output logic       row_dropped,
  output logic       ais_active
);

  localparam logic [7:0] ROW_END_COL   = 8'(INFO_BLOCKS - 1);
  localparam logic [7:0] LAST_COL      = 8'(ROW_BLOCKS - 1);
  localparam logic [4:0] LAST_ROUND    = 5'(LOGICAL_LANES - 1);
  localparam logic [4:0] LAST_LANE     = 5'(LOGICAL_LANES - 1);
  localparam logic [7:0] LAST_LLM      = 8'(LLM_COUNT - 1);
  localparam logic [5:0] CREDIT_START  = 6'(CREDIT_ROUNDS);

  // Hold the register settings while the AXI side is in reset
  // The AXI registers are reset only once axi_clk runs again after axi_rst_n, so their values
  // are unknown for some cycles after a core reset; the sequencer keeps its own copy and
  // starts from the register reset values instead.
  logic       set_fec_en;
  logic       set_scramble_en;
  logic       set_ais_force;
  logic [3:0] set_lane_en;
  logic [7:0] set_lane_map;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      set_fec_en      <= 1'b1;
      set_scramble_en <= 1'b1;
      set_ais_force   <= 1'b0;
      set_lane_en     <= 4'hF;
      set_lane_map    <= 8'hE4;
    end else if (settings_valid) begin
      set_fec_en      <= ctrl_fec_en;
      set_scramble_en <= ctrl_scramble_en;
      set_ais_force   <= ctrl_ais_force;
      set_lane_en     <= ctrl_lane_en;
      set_lane_map    <= ctrl_lane_map;
    end
  end

  // Register the lane bank returns, which travel from the far arms of the die
  logic [3:0] freed;
  logic       late;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      freed <= 4'b0000;
      late  <= 1'b0;
    end else begin
      freed <= group_freed;
      late  <= |urgent;
    end
  end

  // Position of the next slot to issue
  logic [1:0] row;
  logic [7:0] col;
  logic       col_zero;
  logic       col_last;
  logic       col_row_end;
  logic [4:0] round;
  logic       at_start;
  logic       round_start;

  assign round_start = round == 5'd0;

  // Frame state
  logic ais;
  logic ais_forced;
  logic ais_hold;
  logic flush;
  logic [5:0] credit;
  logic       credit_none;

  // Decide on the head row and on AIS
  // The head is hidden for the cycle after a release, while the row buffer moves to the
  // other bank. A ready head holding row 1 of the next frame while a later row is due
  // means the due row will never come, so the frame turns to AIS at once.
  // When a later row is late, the next frame also goes out whole as AIS while back-pressure
  // holds the next input frame. The mapper would otherwise stay behind frame after frame,
  // because the dropped rows still take their time on the line.
  logic flushing;
  logic head_known;
  logic head_here;
  logic forced_now;
  logic ais_now;
  logic row_wait;
  logic row_match;
  logic take_row;
  logic skip_late;
  logic skip_next;
  logic skip_row;
  logic drop_row;
  logic credit_ok;
  logic issue;
  logic issue_ais;
  logic issue_drop;

  assign flushing   = core_ser_reset_q || flush;
  assign head_known = !head_release;
  assign head_here  = head_ready && head_known;
  assign forced_now = at_start ? set_ais_force : ais_forced;
  assign ais_now    = at_start ? set_ais_force || ais_hold : ais;
  assign row_wait   = col_zero && !ais_now;
  assign row_match  = head_row == row;
  assign take_row   = row_wait && head_here && row_match;
  assign skip_late  = row_wait && head_known && !head_ready && late;
  assign skip_next  = row_wait && head_known && head_ready && head_row == 2'd0 && row != 2'd0;
  assign skip_row   = skip_late || skip_next;

  always_comb begin
    if (ais_now)
      drop_row = head_here && (forced_now || head_row != 2'd0);
    else
      drop_row = row_wait && head_here && !row_match && head_row != 2'd0;
  end

  assign credit_ok  = !round_start || flushing || !credit_none;
  assign issue      = credit_ok && (!row_wait || take_row || skip_row);
  assign issue_ais  = ais_now || skip_row;
  assign issue_drop = core_ser_reset_q || (flush && !at_start);

  // Advance the position
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row         <= 2'd0;
      col         <= 8'd0;
      col_zero    <= 1'b1;
      at_start    <= 1'b1;
      col_last    <= 1'b0;
      col_row_end <= 1'b0;
      round       <= 5'd0;
    end else if (issue) begin
      if (col_last) begin
        row <= row + 2'd1;
        col <= 8'd0;
      end else begin
        col <= col + 8'd1;
      end
      col_zero    <= col_last;
      at_start    <= col_last && row == 2'd3;
      col_last    <= col == LAST_COL - 8'd1;
      col_row_end <= col == ROW_END_COL - 8'd1;
      round       <= round == LAST_ROUND ? 5'd0 : round + 5'd1;
    end
  end

  // Hold the AIS and flush state of the frame
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ais        <= 1'b0;
      ais_forced <= 1'b0;
      ais_hold   <= 1'b0;
      flush      <= 1'b0;
    end else begin
      if (issue)
        ais <= issue_ais;
      if (issue && at_start)
        ais_forced <= set_ais_force;
      if (issue && at_start)
        ais_hold <= 1'b0;
      else if (issue && skip_late)
        ais_hold <= 1'b1;
      if (core_ser_reset_q)
        flush <= 1'b1;
      else if (issue && at_start)
        flush <= 1'b0;
    end
  end

  // Count credits in rounds
  // Each lane bank returns a round once it has read that round's group. The lanes read
  // nearly in step, so a small count per lane keeps every return until all four have one.
  logic [1:0] freed_count [4];
  logic [3:0] freed_ready;
  logic       freed_all;
  logic       spend;
  logic       credit_hold;

  for (genvar i = 0; i < 4; i++) begin : gen_freed
    assign freed_ready[i] = freed_count[i] != 2'd0 || freed[i];
  end

  assign freed_all   = &freed_ready;
  assign spend       = issue && round_start;
  assign credit_hold = core_ser_reset_q || (flush && !(issue && at_start));

  always_ff @(posedge clk) begin
    if (core_reset || credit_hold) begin
      credit      <= CREDIT_START;
      credit_none <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        freed_count[i] <= 2'd0;
      end
    end else begin
      case ({freed_all, spend})
        2'b01:   credit <= credit - 6'd1;
        2'b10:   credit <= credit + 6'd1;
        default: credit <= credit;
      endcase
      credit_none <= !freed_all && (spend ? credit == 6'd1 : credit == 6'd0);
      for (int i = 0; i < 4; i++) begin
        freed_count[i] <= freed_count[i] + 2'(freed[i]) - 2'(freed_all);
      end
    end
  end

  // Issue the slot
  // The lane, LLM and MFAS fields advance from the previous slot, so they reset one step
  // before zero: lane 18 because a frame start steps the lane by two.
  logic [1:0] slot_row;
  logic [7:0] slot_col;
  logic [4:0] slot_lane;
  logic [7:0] slot_llm;
  logic [7:0] slot_mfas;
  logic       slot_ais;
  logic       slot_drop;
  logic [4:0] lane_step1;
  logic [4:0] lane_step2;

  always_comb begin
    lane_step1 = slot_lane == LAST_LANE ? 5'd0 : slot_lane + 5'd1;
    if (slot_lane == LAST_LANE)
      lane_step2 = 5'd1;
    else if (slot_lane == LAST_LANE - 5'd1)
      lane_step2 = 5'd0;
    else
      lane_step2 = slot_lane + 5'd2;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      slot_valid <= 1'b0;
    else
      slot_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_lane <= LAST_LANE - 5'd1;
      slot_llm  <= LAST_LLM;
      slot_mfas <= 8'hFF;
    end else if (issue) begin
      slot_row  <= row;
      slot_col  <= col;
      slot_lane <= at_start ? lane_step2 : lane_step1;
      slot_ais  <= issue_ais;
      slot_drop <= issue_drop;
      if (at_start) begin
        slot_llm  <= slot_llm == LAST_LLM ? 8'd0 : slot_llm + 8'd1;
        slot_mfas <= slot_mfas + 8'd1;
      end
    end
  end

  // Take the register settings at the frame start
  // The fields follow the inputs for as long as the frame start waits, so they hold the
  // values of the edge that issues it, and the issue decision does not drive their enables.
  logic       frame_fec_en;
  logic       frame_scramble_en;
  logic [7:0] frame_lane_map;
  logic [3:0] frame_lane_en;
  logic [2:0] frame_errors;

  always_ff @(posedge clk) begin
    if (at_start) begin
      frame_fec_en      <= set_fec_en;
      frame_scramble_en <= set_scramble_en;
      frame_lane_map    <= set_lane_map;
      frame_lane_en     <= set_lane_en;
      frame_errors      <= err_request;
    end
  end

  always_comb begin
    slot_tag.row         = slot_row;
    slot_tag.col         = slot_col;
    slot_tag.lane        = slot_lane;
    slot_tag.mfas        = slot_mfas;
    slot_tag.llm         = slot_llm;
    slot_tag.ais         = slot_ais;
    slot_tag.drop        = slot_drop;
    slot_tag.fec_en      = frame_fec_en;
    slot_tag.scramble_en = frame_scramble_en;
    slot_tag.lane_map    = frame_lane_map;
    slot_tag.lane_en     = frame_lane_en;
    slot_tag.err_fas     = frame_errors[0];
    slot_tag.err_bip     = frame_errors[1];
    slot_tag.err_payload = frame_errors[2];
  end

  // Release the head after its last column, or drop it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_release <= 1'b0;
      row_dropped  <= 1'b0;
      frame_sent   <= 1'b0;
      ais_frame    <= 1'b0;
    end else begin
      head_release <= (issue && col_row_end && !ais_now) || drop_row;
      row_dropped  <= drop_row;
      frame_sent   <= issue && at_start;
      ais_frame    <= issue && issue_ais && (at_start || !ais);
    end
  end

  assign err_taken  = frame_errors & {3{frame_sent}};
  assign ais_active = ais;

  // Check the credit count stays within two lane banks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (credit <= CREDIT_START)
        else $error("frame_sequencer: credit count above its start");
      for (int i = 0; i < 4; i++) begin
        assert (!(freed_count[i] == 2'd3 && freed[i] && !freed_all))
          else $error("frame_sequencer: lane %0d returns more than three rounds ahead", i);
      end
      assert (credit_none == (credit == 6'd0))
        else $error("frame_sequencer: credit flag out of step");
    end
  end

endmodule
