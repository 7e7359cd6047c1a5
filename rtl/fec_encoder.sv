// RS(255,239) FEC stage, sixteen byte-interleaved encoders

module fec_encoder (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  otu4_pkg::slot_tag_t  in_tag,
  input  logic [127:0]         in_data,
  output logic                 out_valid,
  output otu4_pkg::slot_tag_t  out_tag,
  output logic [127:0]         out_data
);

  localparam logic [7:0] OA2 = 8'h28;

  logic info;
  logic parity_clk;
  logic payload_error;
  logic [15:0][7:0] parity;
  logic [127:0] block;
  logic frame_start;
  logic [127:0] encoder_data;

  assign info = in_tag.col < 8'(otu4_pkg::INFO_BLOCKS);

  // Encode OA2 in FAS byte 5 of row 0
  // The multilane adaptation writes the LLM over this byte after the FEC, so a sink
  // puts OA2 back before it decodes. The data register still takes the LLM.
  assign frame_start = in_tag.row == 2'd0 && in_tag.col == 8'd0;

  always_comb begin
    encoder_data = in_data;
    if (frame_start) begin
      encoder_data[87:80] = OA2;
    end
  end

  // Gate the parity registers to valid slots
  // Reset opens the gate too, because the parity registers clear synchronously.
  clock_gate u_parity_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (parity_clk)
  );

  // Encode byte i of every block in encoder i
  for (genvar i = 0; i < 16; i++) begin : gen_rs
    rs_encoder u_rs_encoder (
      .clk   (parity_clk),
      .reset (reset),
      .info  (info),
      .data  (encoder_data[127 - 8*i -: 8]),
      .parity(parity[i])
    );
  end

  // Replace parity columns, then add the payload error
  assign payload_error = in_tag.err_payload && in_tag.row == 2'd0 && in_tag.col == 8'd1;

  always_comb begin
    block = in_data;
    for (int i = 0; i < 16; i++) begin
      if (!info) begin
        block[127 - 8*i -: 8] = in_tag.fec_en ? parity[i] : 8'h00;
      end
    end
    if (payload_error) begin
      block[127:120] = block[127:120] ^ 8'h01;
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
