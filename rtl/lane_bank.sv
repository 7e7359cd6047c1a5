// Lane bank

module lane_bank #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_ser_reset,
  input  logic         scan_en,
  input  logic         arm_valid,
  input  logic [1:0]   arm_phys,
  input  logic [2:0]   arm_sub,
  input  logic [127:0] arm_data,
  input  logic         arm_drop,
  input  logic         arm_enable,
  output logic         fifo_write,
  output logic [39:0]  fifo_data,
  input  logic         fifo_full,
  output logic         group_freed,
  output logic         urgent
);

  localparam int SUB_LANES = 5;
  localparam int BLOCK_BITS = 128;
  localparam int GROUP_BITS = otu4_pkg::GROUP_BITS;
  localparam int WORD_BITS = 256;
  localparam int LAST_ADDRESS = otu4_pkg::BANK_WORDS - 1;
  localparam int LANE_WORD_BYTES = otu4_pkg::LANE_WORD_BITS / 8;
  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int GEAR_BITS = WORD_BITS + otu4_pkg::LANE_WORD_BITS - 8;
  localparam int GEAR_SHIFT = otu4_pkg::LANE_WORD_BITS;
  localparam int RING_WORDS = 2 * otu4_pkg::BANK_WORDS;
  localparam logic [6:0] START_WORDS = 7'(otu4_pkg::READ_START_WORDS);
  localparam logic [6:0] URGENT_WORDS = 7'(otu4_pkg::URGENT_WORDS);

  logic reset;

  assign reset = core_reset | core_ser_reset;

  // Staging: one gated register per sub-lane
  logic                  accept;
  logic [BLOCK_BITS-1:0] block_bits;
  logic [BLOCK_BITS-1:0] slice [SUB_LANES];
  logic [GROUP_BITS-1:0] staging;

  assign accept = arm_valid && arm_phys == 2'(LANE) && !arm_drop;

  // Put transmit bit 0 (data[127]) first, and zeros for a disabled lane
  always_comb begin
    for (int i = 0; i < BLOCK_BITS; i++) begin
      block_bits[i] = arm_data[BLOCK_BITS-1-i] & arm_enable;
    end
  end

  for (genvar j = 0; j < SUB_LANES; j++) begin : gen_slice
    logic                  slice_clk;
    logic [BLOCK_BITS-1:0] slice_bits;

    clock_gate u_slice_gate (
      .clk         (core_clk),
      .enable      (accept && arm_sub == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_bits <= block_bits;
    end

    assign slice[j] = slice_bits;
  end

  // Interleave the sub-lanes bit by bit
  always_comb begin
    for (int i = 0; i < BLOCK_BITS; i++) begin
      for (int j = 0; j < SUB_LANES; j++) begin
        staging[SUB_LANES*i+j] = slice[j][i];
      end
    end
  end

  // Count blocks of the group
  logic [2:0] block_count;
  logic       copy_pending;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      block_count <= 3'd0;
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= accept && block_count == 3'(SUB_LANES - 1);
      if (accept) begin
        block_count <= block_count == 3'(SUB_LANES - 1) ? 3'd0 : block_count + 3'd1;
      end
    end
  end

  // Copy a full group into the pack register
  logic                  pack_clk;
  logic [GROUP_BITS-1:0] pack;
  logic [BLOCK_BITS-1:0] carry;

  clock_gate u_pack_gate (
    .clk         (core_clk),
    .enable      (copy_pending),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // The tail of an even group is kept as the carry for the odd group after it
  always_ff @(posedge pack_clk) begin
    pack <= staging;
    carry <= pack[GROUP_BITS-1 -: BLOCK_BITS];
  end

  // Sequence the words of the packed group (word_select is one-hot: even 0, even 1, odd 0, odd 1, odd 2)
  logic [4:0]           word_select;
  logic                 pack_busy;
  logic                 group_odd;
  logic [WORD_BITS-1:0] pack_word;

  assign pack_busy = |word_select;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      word_select <= 5'b00000;
      group_odd <= 1'b0;
    end else if (copy_pending) begin
      word_select <= group_odd ? 5'b00100 : 5'b00001;
      group_odd <= !group_odd;
    end else begin
      word_select <= {word_select[3:2], 1'b0, word_select[0], 1'b0};
    end
  end

  always_comb begin
    pack_word = '0;
    if (word_select[0]) pack_word |= pack[255:0];
    if (word_select[1]) pack_word |= pack[511:256];
    if (word_select[2]) pack_word |= {pack[127:0], carry};
    if (word_select[3]) pack_word |= pack[383:128];
    if (word_select[4]) pack_word |= pack[639:384];
  end

  // Write the words into the banks in turn
  // The two banks form one ring of 120 words. The writer moves to the other bank after
  // address 59, and the sequencer's credits keep it from passing the reader.
  logic                 write_bank;
  logic [5:0]           write_address;
  logic                 write_enable_q;
  logic                 write_bank_q;
  logic [5:0]           write_address_q;
  logic [WORD_BITS-1:0] write_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_bank <= 1'b0;
      write_address <= 6'd0;
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= pack_busy;
      if (pack_busy) begin
        if (write_address == 6'(LAST_ADDRESS)) begin
          write_bank <= !write_bank;
          write_address <= 6'd0;
        end else begin
          write_address <= write_address + 6'd1;
        end
      end
    end
  end

  // Load the write registers every cycle, because pack_word is zero between groups
  always_ff @(posedge core_clk) begin
    write_bank_q <= write_bank;
    write_address_q <= write_address;
    write_data_q <= pack_word;
  end

  // Read word by word behind the writer, gearbox 256 to 40
  logic                 reading;
  logic                 read_bank;
  logic [5:0]           read_address;
  logic [2:0]           read_phase;
  logic [6:0]           level;
  logic                 level_zero;
  logic                 read_issue;
  logic                 read_pending;
  logic                 read_pending_bank;
  logic [WORD_BITS-1:0] read_data0;
  logic [WORD_BITS-1:0] read_data1;
  logic                 word_valid;
  logic [WORD_BITS-1:0] word;
  logic [5:0]           gear_bytes;
  logic                 gear_ready;

  logic                 write_here;

  // Give the port to the writer when both want the same bank
  // Each bank is a single-port SRAM. The pack register writes a group as two or three words
  // in a row and cannot wait, so the reader waits for the write to end.
  assign write_here = write_enable_q && write_bank_q == read_bank;
  assign read_issue = reading && !level_zero && !word_valid && !read_pending && !write_here;

  // Count the words written and not yet read
  // A word counts from the edge that writes it, so the earliest read of it comes one
  // edge later and never meets the write.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      level <= 7'd0;
      level_zero <= 1'b1;
    end else begin
      case ({write_enable_q, read_issue})
        2'b10:   level <= level + 7'd1;
        2'b01:   level <= level - 7'd1;
        default: level <= level;
      endcase
      level_zero <= write_enable_q ? 1'b0 : read_issue ? level == 7'd1 : level == 7'd0;
    end
  end

  // Note when the line starts to drain the FIFO
  // Before the lanes start, the reader reads a burst of words to fill the FIFO, so urgent
  // waits for the line.
  logic fifo_was_full;
  logic line_running;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fifo_was_full <= 1'b0;
      line_running <= 1'b0;
    end else begin
      if (fifo_full && gear_ready) begin
        fifo_was_full <= 1'b1;
      end
      if (fifo_was_full && !fifo_full) begin
        line_running <= 1'b1;
      end
    end
  end

  // Start once the writer is READ_START_WORDS ahead, then follow it
  // Each group's words are free once the reader has read the group's last word: words 0
  // and 1 of every five hold an even group, words 2 to 4 an odd group and the even
  // group's carry. group_freed returns one round of credit for each.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_address <= 6'd0;
      read_phase <= 3'd0;
      group_freed <= 1'b0;
    end else begin
      group_freed <= read_issue && (read_phase == 3'd1 || read_phase == 3'd4);
      if (!reading) begin
        reading <= level >= START_WORDS;
      end
      if (read_issue) begin
        read_phase <= read_phase == 3'd4 ? 3'd0 : read_phase + 3'd1;
        if (read_address == 6'(LAST_ADDRESS)) begin
          read_bank <= !read_bank;
          read_address <= 6'd0;
        end else begin
          read_address <= read_address + 6'd1;
        end
      end
    end
  end

  sram_64x256 u_sram0 (
    .clk         (core_clk),
    .check_reset (reset),
    .wr_en       (write_enable_q && !write_bank_q),
    .wr_addr     (write_address_q),
    .wr_data     (write_data_q),
    .rd_en       (read_issue && !read_bank),
    .rd_addr     (read_address),
    .rd_data     (read_data0)
  );

  sram_64x256 u_sram1 (
    .clk         (core_clk),
    .check_reset (reset),
    .wr_en       (write_enable_q && write_bank_q),
    .wr_addr     (write_address_q),
    .wr_data     (write_data_q),
    .rd_en       (read_issue && read_bank),
    .rd_addr     (read_address),
    .rd_data     (read_data1)
  );

  // Register the read word before the gearbox
  logic                 gear_load;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        word_valid <= 1'b1;
      end else if (gear_load) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_pending_bank <= read_bank;
    end
    if (read_pending) begin
      word <= read_pending_bank ? read_data1 : read_data0;
    end
  end

  // Gearbox: lane words leave from the bottom, a new word enters at one of five byte offsets
  // Keep the fill level decoded as well (gear_ready, gear_at), so the wide selects start at flops.
  logic [GEAR_BITS-1:0] gear;
  logic [9:0]           gear_at;
  logic [5:0]           kept_bytes;
  logic [5:0]           next_bytes;
  logic [4:0]           load_at;
  logic [GEAR_BITS-1:0] kept;
  logic [GEAR_BITS-1:0] load_mask;
  logic [GEAR_BITS-1:0] load_bits;

  assign fifo_data = gear[otu4_pkg::LANE_WORD_BITS-1:0];
  assign fifo_write = gear_ready && !fifo_full;
  assign kept_bytes = fifo_write ? gear_bytes - 6'(LANE_WORD_BYTES) : gear_bytes;
  assign kept = fifo_write ? {{GEAR_SHIFT{1'b0}}, gear[GEAR_BITS-1:GEAR_SHIFT]} : gear;
  assign load_at = (fifo_write ? gear_at[9:5] : gear_at[4:0]) & {5{word_valid}};
  assign gear_load = |load_at;
  assign next_bytes = gear_load ? kept_bytes + 6'(WORD_BYTES) : kept_bytes;

  always_comb begin
    load_mask = '0;
    load_bits = '0;
    for (int k = 0; k < LANE_WORD_BYTES; k++) begin
      if (load_at[k]) begin
        load_mask |= {GEAR_BITS{1'b1}} << (8 * k);
        load_bits |= GEAR_BITS'(word) << (8 * k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    gear <= (kept & ~load_mask) | load_bits;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      gear_bytes <= 6'd0;
      gear_ready <= 1'b0;
      gear_at <= 10'd1;
    end else begin
      gear_bytes <= next_bytes;
      gear_ready <= next_bytes >= 6'(LANE_WORD_BYTES);
      for (int k = 0; k < 10; k++) begin
        gear_at[k] <= next_bytes == 6'(k);
      end
    end
  end

  // Flag a ring that the line will empty before slots issued now can reach it
  always_ff @(posedge core_clk) begin
    if (reset) begin
      urgent <= 1'b0;
    end else begin
      urgent <= line_running && level <= URGENT_WORDS;
    end
  end

  // Check the pack and ring hand-over rules
  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(copy_pending && pack_busy))
        else $error("lane_bank %0d: group completed while the pack register still holds words", LANE);
      assert (!(write_enable_q && level == 7'(RING_WORDS)))
        else $error("lane_bank %0d: write into a word that is not yet read", LANE);
      assert (!(read_issue && level == 7'd0))
        else $error("lane_bank %0d: read of a word that is not yet written", LANE);
      assert (level_zero == (level == 7'd0))
        else $error("lane_bank %0d: level flag out of step", LANE);
    end
  end

endmodule
