// OTU4 frame and section overhead insertion

module overhead_insert (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [511:0]         tti,
  input  logic [5:0]           sm_control,
  input  logic                 in_valid,
  input  otu4_pkg::slot_tag_t  in_tag,
  input  logic [127:0]         in_data,
  output logic                 out_valid,
  output otu4_pkg::slot_tag_t  out_tag,
  output logic [127:0]         out_data
);

  localparam logic [7:0] OA1 = 8'hF6;
  localparam logic [7:0] OA2 = 8'h28;

  logic overhead_block;
  logic info_block;
  logic frame_start;
  logic [7:0] trace_byte;
  logic [7:0] status_byte;
  logic [7:0] bip_byte;
  logic [7:0] bip_running;
  logic [7:0] bip_previous;
  logic [7:0] opu_parity;
  logic [127:0] block;

  assign overhead_block = in_tag.col == 8'd0;
  assign info_block = in_tag.col < 8'(otu4_pkg::INFO_BLOCKS);
  assign frame_start = overhead_block && in_tag.row == 2'd0;

  // Build the SM bytes from the register inputs
  assign trace_byte = tti[8*in_tag.mfas[5:0] +: 8];
  assign status_byte = {sm_control[3:0], sm_control[4], sm_control[5], 2'b00};
  assign bip_byte = bip_previous ^ {8{in_tag.err_bip}};

  // Substitute ODU-AIS, then place the row 1 overhead
  always_comb begin
    block = in_data;
    if (in_tag.ais && info_block) begin
      block = '1;
    end
    // Invert FAS bytes 2 and 3 for a FAS error, because a frame aligner need not check byte 0
    if (frame_start) begin
      block[127:48] = {OA1, OA1, OA1 ^ {8{in_tag.err_fas}}, OA2 ^ {8{in_tag.err_fas}}, OA2,
                       in_tag.llm, in_tag.mfas, trace_byte, bip_byte, status_byte};
      // Clear GCC0 and RES in an AIS frame
      if (in_tag.ais) begin
        block[47:16] = '0;
      end
    end
  end

  // Fold the OPU4 bytes of this block into BIP-8
  always_comb begin
    opu_parity = 8'h00;
    for (int i = 0; i < 16; i++) begin
      if (info_block && (!overhead_block || i >= 14)) begin
        opu_parity = opu_parity ^ block[127 - 8*i -: 8];
      end
    end
  end

  // Hold each frame's BIP-8 for two frames
  // At the start of frame i, bip_running holds frame i-1 and bip_previous frame i-2.
  always_ff @(posedge clk) begin
    if (reset) begin
      bip_running <= 8'h00;
      bip_previous <= 8'h00;
    end else if (in_valid) begin
      if (frame_start) begin
        bip_running <= opu_parity;
        bip_previous <= bip_running;
      end else begin
        bip_running <= bip_running ^ opu_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= in_tag;
    out_data <= block;
  end

endmodule
