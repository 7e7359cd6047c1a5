diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -83,7 +83,8 @@
       "+test=axi_cases +seed=8",
       "+test=lane_map_errors +seed=9",
       "+test=underrun +seed=10",
-      "+test=far_end +seed=11"
+      "+test=far_end +seed=11",
+      "+test=fas_error_and_id +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/otu4_tx_model.py b/model/otu4_tx_model.py
--- a/model/otu4_tx_model.py
+++ b/model/otu4_tx_model.py
@@ -30,6 +30,7 @@ LANE_WORDS_PER_FRAME = ROUNDS_PER_FRAME * GROUP_BITS // LANE_WORD_BITS
 
 FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
 FAS_CHECKED = FAS[:5]
+FAS_ERRORED = bytes([0xF6, 0xF6, 0x09, 0xD7, 0x28])
 OA2 = 0x28
 SCRAMBLE_START_BYTE = 6
 
@@ -307,8 +308,10 @@ class Transmitter:
                                  | (registers.sm_control >> 4 & 1) << 3
                                  | (registers.sm_control >> 5 & 1) << 2)
         bip = opu_bip8(rows)
+        # Invert FAS bytes 2 and 3 for a FAS error, because a frame aligner need not check byte 0
         if err_fas:
-            first[0] ^= 0xFF
+            first[2] ^= 0xFF
+            first[3] ^= 0xFF
         if err_bip:
             first[SM_BIP_BYTE] ^= 0xFF
         overhead_rows = [bytes(row) for row in rows]
@@ -751,15 +754,15 @@ def selftest():
               for number in range(4)]
     decoded = decode_lanes(physical_lane_words(frames))
     inserted = (len(decoded) == 4 and all(frame.lane_map == 0x1B for frame in decoded)
-                and decoded[1].rows[0][0] == 0x09 and decoded[1].bip8 == 0xFF
+                and decoded[1].rows[0][:6] == FAS_ERRORED + bytes([1]) and decoded[1].bip8 == 0xFF
                 and decoded[2].bad_codewords[0] == [0] and not any(decoded[2].bad_codewords[1:])
                 and decoded[3].bip8 == decoded[1].opu_bip8)
     check("lane map 0x1B and FAS, BIP-8 and payload error insertion", inserted)
 
     # Check logical lane rotation and ODU-AIS content
     lanes = logical_lanes(frames)
-    rotation_ok = all(lanes[number][ROUNDS_PER_FRAME * number][1:6] == FAS_CHECKED[1:] + bytes([number])
-                      for number in range(4))
+    rotation_ok = all(lanes[number][ROUNDS_PER_FRAME * number][1:6]
+                      == (FAS_ERRORED if number == 1 else FAS_CHECKED)[1:] + bytes([number]) for number in range(4))
     transmitter = Transmitter()
     late = transmitter.send([odu_frame_pattern("counting", 0)[0], None, None, None], Registers())
     forced = transmitter.send(odu_frame_pattern("counting", 1), Registers(control=CONTROL_RESET | 4))
@@ -798,6 +801,21 @@ def selftest():
             far_ok = far_ok and not any(row_bad_codewords(row) for row in far_end_rows(rows))
     check("far end finds no symbol error at LLM 0, 40 and 239 (normal, ODU-AIS, FAS error)", far_ok)
 
+    # Check that a FAS error changes FAS bytes 2 and 3 and the parity of their codewords, and nothing else
+    inputs = odu_frame_pattern("random", 5, seed=11)
+    clean = Transmitter()
+    errored = Transmitter()
+    clean.llm = errored.llm = 5
+    clean_frame = clean.send(inputs, Registers())
+    errored_frame = errored.send(inputs, Registers(), err_fas=True)
+    changed = {index for index in range(FRAME_BYTES) if clean_frame.sent[index] != errored_frame.sent[index]}
+    allowed = {2, 3} | {INFO_BYTES + lane + BLOCK_BYTES * index for lane in (2, 3) for index in range(PARITY_BYTES)}
+    rows = frame_rows(scramble(errored_frame.sent))
+    check("FAS error sends F6 F6 09 D7 28 and the LLM, and changes only bytes 2 and 3 and their parity",
+          rows[0][:6] == FAS_ERRORED + bytes([5]) and {2, 3} <= changed <= allowed
+          and not any(row_bad_codewords(row) for row in far_end_rows(rows)),
+          f"FAS bytes {rows[0][:6].hex()}, {len(changed)} bytes changed")
+
     # Check that a payload error is the one symbol left
     transmitter = Transmitter()
     transmitter.llm = 17
diff --git a/tb/axi_master.sv b/tb/axi_master.sv
--- a/tb/axi_master.sv
+++ b/tb/axi_master.sv
@@ -52,6 +52,7 @@ module axi_master
   bit write_aborted[int unsigned];
   bit read_aborted[int unsigned];
   bit hold_rready = 0;
+  bit idle_read_address_zero = 0;
 
   // Channel state
   bit write_active = 0;
@@ -174,6 +175,8 @@ module axi_master
     bready = 0;
     arvalid = 0;
     rready = 0;
+    if (idle_read_address_zero)
+      araddr = 0;
     if (write_active) begin
       write_aborted[write_id] = 1;
       write_response[write_id] = 2'bxx;
@@ -266,6 +269,8 @@ module axi_master
           rready = 1;
       end
     end
+    if (!arvalid && idle_read_address_zero)
+      araddr = 0;
   endfunction
 
   // Handshakes at the coming edge, from values sampled just before it
diff --git a/tb/lane_receiver.sv b/tb/lane_receiver.sv
--- a/tb/lane_receiver.sv
+++ b/tb/lane_receiver.sv
@@ -56,6 +56,8 @@ module lane_receiver
   int ais_force_from = -1;
   int ais_force_until = -1;
   int error_frame[3] = '{default: 0};
+  fas_error_t fas_error_log[$];
+  sm_byte_t sm_log[$];
 
   // Far-end decode results, by frame kind and LLM class (0, 40, 239, other)
   int unsigned far_end_frames = 0;
@@ -118,6 +120,15 @@ module lane_receiver
     return {word[j], word[j + 5], word[j + 10], word[j + 15], word[j + 20], word[j + 25], word[j + 30], word[j + 35]};
   endfunction
 
+  // Align on a FAS, also with bytes 2 and 3 inverted by a FAS error
+  // Byte 0 may be inverted too, as releases before 1.5 sent a FAS error, so that the frame
+  // checks and not the search report it.
+  function automatic bit fas_found(byte unsigned fas[5]);
+    logic [39:0] seen;
+    seen = {fas[0], fas[1], fas[2], fas[3], fas[4]};
+    return ((fas[0] == 8'hF6 || fas[0] == 8'h09) && seen[31:0] == FAS_SENT[31:0]) || seen == FAS_ERRORED;
+  endfunction
+
   function automatic int frame_from_markers(int llm, int mfas);
     for (int f = mfas; f < 3840; f += 256)
       if (f % 240 == llm)
@@ -294,9 +305,7 @@ module lane_receiver
         for (int b = 0; b < 4; b++)
           history[p][j][b] = history[p][j][b + 1];
         history[p][j][4] = value;
-        if ((history[p][j][0] == 8'hF6 || history[p][j][0] == 8'h09) && history[p][j][1] == 8'hF6 &&
-            history[p][j][2] == 8'hF6 && history[p][j][3] == 8'h28 && history[p][j][4] == 8'h28 &&
-            state == HUNT) begin
+        if (state == HUNT && fas_found(history[p][j])) begin
           start_frame(word_index - 4, p, j);
         end
       end
@@ -459,6 +468,7 @@ module lane_receiver
     bit all_on;
     bit fas_error_here;
     bit payload_error_here;
+    logic [39:0] fas;
     string note;
 
     errors_before = error_count;
@@ -476,7 +486,8 @@ module lane_receiver
     fas_sub = -1;
     for (int p = 0; p < 4; p++)
       for (int j = 0; j < 5; j++)
-        if (sub[p][j][1] == 8'hF6 && sub[p][j][2] == 8'hF6 && sub[p][j][3] == 8'h28 && sub[p][j][4] == 8'h28) begin
+        if (sub[p][j][1] == 8'hF6 && sub[p][j][4] == 8'h28 &&
+            ({sub[p][j][2], sub[p][j][3]} == 16'hF628 || {sub[p][j][2], sub[p][j][3]} == 16'h09D7)) begin
           fas_count++;
           fas_lane = p;
           fas_sub = j;
@@ -549,14 +560,14 @@ module lane_receiver
 
     // Frame alignment signal and markers
     if (!block_off[0]) begin
-      if (frame[0] == 8'h09) begin
+      fas = {frame[0], frame[1], frame[2], frame[3], frame[4]};
+      if (fas == FAS_ERRORED) begin
         fas_errors_seen++;
         fas_error_here = 1;
       end
       else
-        check(frame[0] == 8'hF6, $sformatf("rx: OA1 byte 0 is 0x%02h", frame[0]));
-      check(frame[1] == 8'hF6 && frame[2] == 8'hF6 && frame[3] == 8'h28 && frame[4] == 8'h28,
-            "rx: FAS bytes 1 to 4 wrong");
+        check(fas == FAS_SENT, $sformatf("rx: FAS bytes 0 to 4 are %h, expected %h, or %h with a FAS error", fas,
+                                         FAS_SENT, FAS_ERRORED));
       llm = frame[5];
       mfas = frame[6];
     end else begin
@@ -654,6 +665,7 @@ module lane_receiver
         end
       end
       check(found, $sformatf("rx: SM byte 3 is 0x%02h, SM_CONTROL is 0x%02h", frame[9], shadow_sm));
+      sm_log.push_back('{f, frame[9]});
     end
 
     // GCC0, RES and OPU overhead of row 1
@@ -702,6 +714,8 @@ module lane_receiver
 
     // Decode the frame as received
     far_end_check(f, fec, expected_known ? expected_llm : -1, first_ais < 4, fas_error_here, payload_error_here);
+    if (fas_error_here)
+      fas_error_log.push_back('{f, llm, first_ais < 4, fec});
 
     // RS parity recomputed from the info bytes
     for (int r = 0; r < 4; r++) begin
@@ -788,6 +802,8 @@ module lane_receiver
         meas_frames++;
       end
     end
+    if (fas_error_here)
+      note = {note, ", FAS error"};
     info($sformatf("rx: frame %0d llm %0d mfas %0d map %02h control %03h %s%s", f, llm, mfas, map, control[11:0], note,
                      error_count == errors_before ? "" : " FAILED"));
   endfunction
diff --git a/tb/otu4_tb_pkg.sv b/tb/otu4_tb_pkg.sv
--- a/tb/otu4_tb_pkg.sv
+++ b/tb/otu4_tb_pkg.sv
@@ -17,6 +17,24 @@ package otu4_tb_pkg;
   localparam int LLM_BYTE = 5;
   localparam byte unsigned OA2 = 8'h28;
 
+  // FAS bytes 0 to 4, as sent and with a FAS error (bytes 2 and 3 inverted)
+  localparam logic [39:0] FAS_SENT = 40'hF6F6_F628_28;
+  localparam logic [39:0] FAS_ERRORED = 40'hF6F6_09D7_28;
+
+  // A FAS-error frame as received
+  typedef struct {
+    int frame;
+    int llm;
+    bit ais;
+    bit fec;
+  } fas_error_t;
+
+  // SM byte 3 of a frame as received
+  typedef struct {
+    int frame;
+    byte unsigned value;
+  } sm_byte_t;
+
   // Frame kinds counted by the far-end decode
   localparam int KIND_NORMAL = 0;
   localparam int KIND_AIS = 1;
@@ -65,7 +83,7 @@ package otu4_tb_pkg;
   localparam logic [11:0] ADDR_ROW_DROP_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_UNDERRUN_COUNT = 12'h030;
   localparam logic [11:0] ADDR_TTI = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4F54_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4F54_0002;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0F03;
   localparam logic [31:0] LANE_MAP_RESET = 32'h0000_00E4;
 
diff --git a/tb/otu4_tx_tb.sv b/tb/otu4_tx_tb.sv
--- a/tb/otu4_tx_tb.sv
+++ b/tb/otu4_tx_tb.sv
@@ -146,6 +146,22 @@ module otu4_tx_tb;
   int unsigned rows_at_core_reset = 0;
   logic [31:0] reference_value = '0;
 
+  // Core edges since the core reset was released (c1 is edge 1), and the edge on which BVALID last rose
+  int core_edge = 0;
+  int bvalid_rise_edge = -1;
+  logic bvalid_sampled = 1'b0;
+
+  always @(posedge core_rst_n)
+    core_edge = 0;
+
+  always @(posedge core_clk) begin
+    core_edge++;
+    #(core_period_ns / 2.0);
+    if (s_axi_bvalid === 1'b1 && bvalid_sampled !== 1'b1)
+      bvalid_rise_edge = core_edge;
+    bvalid_sampled = s_axi_bvalid;
+  end
+
   // Finish the run with its verdict
   task automatic finish_run();
     if (finished)
@@ -1107,6 +1123,337 @@ module otu4_tx_tb;
                     rx.fec_off_frames, rx.fec_off_ais_frames, rx.fec_off_llm_checked));
   endtask
 
+  // Hold a read's data with RREADY low while the read address idles at 0
+  task automatic held_read(logic [11:0] addr);
+    logic [31:0] value;
+    logic [31:0] first;
+    int changed;
+    int address_moved;
+    changed = 0;
+    address_moved = 0;
+    axi.hold_rready = 1;
+    fork
+      axi.read_checked(addr, value);
+      begin
+        do begin
+          @(posedge core_clk);
+          #(core_period_ns / 2.0);
+        end while (!(axi.read_active && axi.ar_done && s_axi_rvalid === 1'b1));
+        first = s_axi_rdata;
+        for (int i = 0; i < 24; i++) begin
+          @(posedge core_clk);
+          #(core_period_ns / 2.0);
+          if (s_axi_rdata !== first)
+            changed++;
+          if (s_axi_araddr !== 12'h000 || s_axi_arvalid !== 1'b0)
+            address_moved++;
+        end
+        axi.hold_rready = 0;
+      end
+    join
+    info($sformatf("read hold: 0x%03h read 0x%08h, held 24 cycles with the read address at 0", addr, first));
+    check(address_moved == 0, "read hold: the read address did not idle at 0 while RREADY was low");
+    check(changed == 0, $sformatf("read hold: the data of a read of 0x%03h changed in %0d of 24 cycles while RREADY was low",
+                                  addr, changed));
+  endtask
+
+  // Reset the AXI side with the read address idle at 0 and watch the read data
+  task automatic reset_axi_read_data();
+    logic [31:0] value;
+    logic phase_before;
+    int axi_edges;
+    int wrong;
+    axi.read_checked(ADDR_CONTROL, value);
+    check(s_axi_rdata == shadow_control, "read data does not hold CONTROL before the AXI reset");
+    pulse_resets(0, 1, 0, MIN_RESET_NS + rnd(20));
+    phase_before = 1'b0;
+    axi_edges = 0;
+    wrong = 0;
+    for (int i = 0; i < 30; i++) begin
+      @(posedge core_clk);
+      if (phase_before)
+        axi_edges++;
+      #(core_period_ns / 2.0);
+      phase_before = axi_phase;
+      if (axi_edges >= 2 && s_axi_rdata !== 32'h0)
+        wrong++;
+    end
+    info($sformatf("read reset: read data 0x%08h %0d axi_clk edges after the AXI reset, with the read address at 0",
+                   s_axi_rdata, axi_edges));
+    check(axi_edges >= 10, $sformatf("only %0d axi_clk edges in 30 core cycles after the AXI reset", axi_edges));
+    check(wrong == 0, $sformatf("read data not 0 in %0d cycles after R2 of an AXI reset with the read address at 0", wrong));
+    axi.read_checked(ADDR_ID, value);
+  endtask
+
+  // Release the core reset so that c1 is an axi_clk edge, or is not
+  // axi_phase is high in the core cycle before each axi_clk edge.
+  task automatic release_core_reset(bit on_axi_edge);
+    do begin
+      @(posedge core_clk);
+      #(0.3 * core_period_ns);
+    end while (axi_phase !== on_axi_edge);
+    set_resets(1, 0, 0, 1'b1);
+  endtask
+
+  // Reset the core for a trial whose write must have BVALID rise on c<written>
+  // BVALID rises on axi_clk edges only, so c1 is made an axi_clk edge when written is odd.
+  task automatic core_reset_for_trial(int written);
+    ais_at_core_reset = rx.ais_frames;
+    rows_at_core_reset = rx.rows_real;
+    set_resets(1, 0, 0, 1'b0);
+    #(MIN_RESET_NS + rnd(20));
+    release_core_reset(written % 2 == 1);
+  endtask
+
+  // Write a register so that BVALID rises on c<written>
+  // The write starts on c<written - 4>, and AW and W are taken on c<written - 2>.
+  task automatic write_on_edge(int written, logic [11:0] addr, logic [31:0] value, string what);
+    do begin
+      @(posedge core_clk);
+      #0.1;
+    end while (core_edge < written - 4);
+    axi.write_checked(addr, value);
+    check(bvalid_rise_edge == written, $sformatf("%s: BVALID rose on c%0d, planned on c%0d", what, bvalid_rise_edge,
+                                                 written));
+  endtask
+
+  // Request a FAS error held by the core from edge c<hold> after a core reset
+  // The core holds the request from the edge after the one on which BVALID rises.
+  task automatic fas_error_trial(int hold, output int carried);
+    int logged;
+    int count;
+    int found;
+    info($sformatf("fas error: core reset, request to be held from c%0d", hold));
+    core_reset_for_trial(hold - 1);
+    logged = rx.fas_error_log.size();
+    write_on_edge(hold - 1, ADDR_ERR_INSERT, 32'h1, "fas error");
+    read_frame_count(count);
+
+    // See frames 0 and 1 on the lanes
+    wait_realign("core reset of a FAS error trial");
+    wait_frame_number(1);
+    carried = -1;
+    found = 0;
+    for (int i = logged; i < rx.fas_error_log.size(); i++) begin
+      carried = rx.fas_error_log[i].frame;
+      found++;
+    end
+    if (found != 1)
+      carried = -1;
+    check(found == 1, $sformatf("fas error: request held from c%0d went into %0d frames", hold, found));
+    check(found != 1 || carried == count - 1 || carried == count,
+          $sformatf("fas error: request held from c%0d went into frame %0d, FRAME_COUNT after the write was %0d", hold,
+                    carried, count));
+  endtask
+
+  // Write SM_CONTROL with BVALID on c<written> after a core reset, and find the first frame that carries it
+  task automatic sm_control_trial(int written, output int carried);
+    logic [31:0] value;
+    byte unsigned sent;
+    byte unsigned received[2];
+    bit seen[2];
+    int logged;
+    value = shadow_sm ^ 32'h3F;
+    sent = {value[3:0], value[4], value[5], 2'b00};
+    info($sformatf("sm control: core reset, 0x%02h to be written on c%0d", value, written));
+    core_reset_for_trial(written);
+    logged = rx.sm_log.size();
+    write_on_edge(written, ADDR_SM_CONTROL, value, "sm control");
+
+    // See SM byte 3 of frames 0 and 1 on the lanes
+    wait_realign("core reset of an SM_CONTROL trial");
+    wait_frame_number(1);
+    seen = '{default: 0};
+    for (int i = logged; i < rx.sm_log.size(); i++)
+      if (rx.sm_log[i].frame >= 0 && rx.sm_log[i].frame <= 1) begin
+        received[rx.sm_log[i].frame] = rx.sm_log[i].value;
+        seen[rx.sm_log[i].frame] = 1;
+      end
+    carried = -1;
+    if (seen[1] && received[1] == sent)
+      carried = 1;
+    if (seen[0] && received[0] == sent)
+      carried = 0;
+    check(seen[0] && seen[1], $sformatf("sm control: SM byte 3 of frame 0 or 1 not seen after the write on c%0d",
+                                        written));
+    check(carried >= 0, $sformatf("sm control: 0x%02h written on c%0d is in neither frame 0 nor frame 1", value,
+                                  written));
+  endtask
+
+  // Wait until frame n after the last core reset has started, and frame n + 1 has not
+  // The lanes trail the core by less than two frames, so the bench waits for frame n - 3 on
+  // the lanes and then polls FRAME_COUNT.
+  task automatic wait_frame_started(int frame);
+    int count;
+    realtime limit;
+    if (frame > 3)
+      wait_frame_number(frame - 3);
+    limit = $realtime + 4 * FRAME_NS;
+    do
+      read_frame_count(count);
+    while (count < frame + 1 && $realtime < limit);
+    check(count == frame + 1, $sformatf("FRAME_COUNT %0d when waiting for frame %0d to start", count, frame));
+  endtask
+
+  // Write CONTROL so that the next frame uses it, as after wait_frame_started
+  task automatic control_next_frame(logic [31:0] value, int frame);
+    logic [31:0] old_value;
+    int count;
+    old_value = shadow_control;
+    axi.write_checked(ADDR_CONTROL, value);
+    read_frame_count(count);
+    check(count == frame, $sformatf("CONTROL 0x%03h written with FRAME_COUNT at %0d, meant for frame %0d", value, count,
+                                    frame));
+    if (((old_value ^ value) & 32'hF03) != 0)
+      setting_pins.push_back('{PIN_CONTROL, control_history.size() - 1, count});
+    if (value[2] && !old_value[2]) begin
+      rx.ais_force_from = count;
+      rx.ais_force_until = -1;
+    end
+    if (!value[2] && old_value[2])
+      rx.ais_force_until = count - 1;
+  endtask
+
+  // Request a FAS error for the next frame, as after wait_frame_started
+  task automatic fas_error_next_frame(int frame, ref fas_error_t expected[$]);
+    int count;
+    axi.write_checked(ADDR_ERR_INSERT, 32'h1);
+    read_frame_count(count);
+    check(count == frame, $sformatf("ERR_INSERT written with FRAME_COUNT at %0d, meant for frame %0d", count, frame));
+    expected.push_back('{frame, frame % 240, shadow_control[2], shadow_control[0]});
+  endtask
+
+  // Compare the FAS-error frames on the lanes with those requested
+  task automatic check_fas_error_frames(string pass, int from, const ref fas_error_t expected[$]);
+    int seen;
+    seen = rx.fas_error_log.size() - from;
+    check(seen == expected.size(), $sformatf("fas error: %0d FAS-error frames %s, %0d requested", seen, pass,
+                                             expected.size()));
+    foreach (expected[i]) begin
+      fas_error_t got;
+      if (from + i >= rx.fas_error_log.size())
+        break;
+      got = rx.fas_error_log[from + i];
+      info($sformatf("fas error: %s frame %0d LLM %0d%s FEC_EN %0b", pass, got.frame, got.llm, got.ais ? " ODU-AIS" : "",
+                     got.fec));
+      check(got.frame == expected[i].frame && got.llm == expected[i].llm && got.ais == expected[i].ais &&
+            got.fec == expected[i].fec, $sformatf("fas error: %s FAS-error frame %0d (LLM %0d, ODU-AIS %0b, FEC_EN %0b), requested frame %0d (LLM %0d, ODU-AIS %0b, FEC_EN %0b)",
+                                          pass, got.frame, got.llm, got.ais, got.fec, expected[i].frame, expected[i].llm,
+                                          expected[i].ais, expected[i].fec));
+    end
+  endtask
+
+  // FAS errors, the ID register and the read data
+  // The start of frame 0 after a core reset is found by bisection on SM_CONTROL writes, and
+  // requests are placed in every cycle around it. The run then goes on to LLM 239 with FAS
+  // errors in chosen frames, with FEC_EN 0 and in ODU-AIS frames, among them LLM 40 and 239.
+  // Every frame is decoded at the far end.
+  task automatic test_fas_error_and_id();
+    logic [31:0] value;
+    int outcome[int];
+    int sm_outcome[int];
+    int holds[$];
+    int low;
+    int high;
+    int middle;
+    int start;
+    int frame;
+    int from;
+    int ais_frames[3] = '{9, 40, 239};
+    fas_error_t expected[$];
+    bring_up(0, 0, 20.0 + rnd(30));
+    rx.allow_ais = 1;
+
+    // Read ID, and hold reads of CONTROL and LANE_MAP with the read address idle at 0
+    axi.idle_read_address_zero = 1;
+    axi.read_checked(ADDR_ID, value);
+    check(value == 32'h4F54_0002, $sformatf("ID reads 0x%08h, expected 0x4F54_0002", value));
+    held_read(ADDR_CONTROL);
+    held_read(ADDR_LANE_MAP);
+    reset_axi_read_data();
+    axi.idle_read_address_zero = 0;
+
+    // Find the edge on which frame 0 starts after a core reset, from SM_CONTROL
+    // Overhead insertion takes SM_CONTROL 3 cycles after the frame start, so frame 0 carries a
+    // value written on c<start + 2> and not one written on c<start + 3>. The bisection is on the
+    // write edge, and the FAS error requests below are judged against the start that it gives.
+    low = 15;
+    high = 599;
+    sm_control_trial(low, frame);
+    sm_outcome[low] = frame;
+    sm_control_trial(high, frame);
+    sm_outcome[high] = frame;
+    check(sm_outcome[low] == 0 && sm_outcome[high] == 1,
+          $sformatf("sm control: values written on c%0d and c%0d went first into frames %0d and %0d, expected 0 and 1",
+                    low, high, sm_outcome[low], sm_outcome[high]));
+    while (high - low > 1 && error_count == 0) begin
+      middle = (low + high) / 2;
+      sm_control_trial(middle, frame);
+      sm_outcome[middle] = frame;
+      if (frame == 0)
+        low = middle;
+      else
+        high = middle;
+    end
+    start = high - 3;
+    info($sformatf("sm control: frame 0 takes a value written on c%0d but not on c%0d, so it starts on c%0d", low,
+                   high, start));
+
+    // Place requests in every cycle around the start, and far from it
+    // A request held from c<start> or later misses frame 0, which started on that edge, and
+    // must go into frame 1.
+    for (int offset = -4; offset <= 3; offset++)
+      holds.push_back(start + offset);
+    holds.push_back(16);
+    holds.push_back(600);
+    foreach (holds[i]) begin
+      if (error_count != 0)
+        break;
+      fas_error_trial(holds[i], frame);
+      outcome[holds[i]] = frame;
+    end
+    foreach (outcome[hold]) begin
+      info($sformatf("fas error: request held from c%0d, %0d cycles from frame 0's start on c%0d: frame %0d", hold,
+                     hold - start, start, outcome[hold]));
+      check(outcome[hold] == (hold < start ? 0 : 1),
+            $sformatf("fas error: request held from c%0d went into frame %0d instead of frame %0d (start c%0d)", hold,
+                      outcome[hold], hold < start ? 0 : 1, start));
+    end
+
+    // Go on from the last trial to LLM 239, with FAS errors under FEC_EN 0 and in ODU-AIS frames
+    from = rx.fas_error_log.size();
+    wait_frame_started(4);
+    control_next_frame(shadow_control & ~32'h1, 5);
+    fas_error_next_frame(5, expected);
+    wait_frame_started(5);
+    control_next_frame(shadow_control | 32'h4, 6);
+    fas_error_next_frame(6, expected);
+    wait_frame_started(6);
+    control_next_frame((shadow_control & ~32'h4) | 32'h1, 7);
+    foreach (ais_frames[i]) begin
+      wait_frame_started(ais_frames[i] - 1);
+      control_next_frame(shadow_control | 32'h4, ais_frames[i]);
+      fas_error_next_frame(ais_frames[i], expected);
+      wait_frame_started(ais_frames[i]);
+      control_next_frame(shadow_control & ~32'h4, ais_frames[i] + 1);
+      info($sformatf("fas error: ODU-AIS frame %0d requested with a FAS error", ais_frames[i]));
+    end
+    wait_frame_number(240);
+    check_fas_error_frames("after the trials", from, expected);
+
+    // Require FAS-error frames at every LLM class, and ODU-AIS ones at LLM 40 and 239
+    for (int kind = 0; kind < 4; kind++)
+      info($sformatf("far end: %s frames at LLM 0/40/239/other %0d/%0d/%0d/%0d", kind_name(kind),
+                     rx.far_end_by_kind[kind][0], rx.far_end_by_kind[kind][1], rx.far_end_by_kind[kind][2],
+                     rx.far_end_by_kind[kind][3]));
+    for (int l = 0; l < 4; l++)
+      check(rx.far_end_by_kind[KIND_FAS_ERROR][l] > 0, $sformatf("far end: no FAS-error frame decoded at %s",
+                                                                 llm_class_name(l)));
+    for (int l = 1; l < 3; l++)
+      check(rx.far_end_by_kind[KIND_AIS][l] > 0, $sformatf("far end: no ODU-AIS frame decoded at %s", llm_class_name(l)));
+    check(errors_match_requests(), "error insertions on the lanes do not match the requests");
+  endtask
+
   // Run
   initial begin
     real value;
@@ -1126,9 +1473,11 @@ module otu4_tx_tb;
     info($sformatf("run %s, seed %0d, core period %0.3f ns, ser period %0.3f ns", test_name, seed, core_period_ns,
                    SER_PERIOD_NS));
 
-    // Allow the far-end run its 250 frames
+    // Allow the far-end run its 250 frames, and the FAS error run its 300
     if (test_name == "far_end")
       watchdog_ns = 400000.0;
+    if (test_name == "fas_error_and_id")
+      watchdog_ns = 500000.0;
     fork
       begin
         #(core_offset_ns);
@@ -1164,6 +1513,7 @@ module otu4_tx_tb;
       "lane_map_errors": test_lane_map_errors();
       "underrun": test_underrun();
       "far_end": test_far_end();
+      "fas_error_and_id": test_fas_error_and_id();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check(rx.x_words == 0, $sformatf("%0d lane words held unknown bits", rx.x_words));
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -39,6 +39,7 @@ RUNS=(
   "+test=lane_map_errors +seed=9"
   "+test=underrun +seed=10"
   "+test=far_end +seed=11"
+  "+test=fas_error_and_id +seed=12"
 )
 if [ -f design.json ]; then
   RTL_FILES=$(read_design rtl)
