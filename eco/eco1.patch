diff -ruN a/rtl/seg_fetch.sv b/rtl/seg_fetch.sv
--- a/rtl/seg_fetch.sv
+++ b/rtl/seg_fetch.sv
@@ -140,7 +140,7 @@
 
   // HELD SEGMENTS
   logic [63:0] held_low    [HELD_DEPTH];
-  logic [19:0] held_high   [HELD_DEPTH];  // segment bits 83:64
+  logic [20:0] held_high   [HELD_DEPTH];  // segment bits 84:64
   logic        held_last   [HELD_DEPTH];
   logic        held_drop   [HELD_DEPTH];
   logic        held_write;
@@ -175,7 +175,7 @@
       held_low[held_write] <= beat_data;
     end
     if (held_push) begin
-      held_high[held_write] <= beat_data[19:0];
+      held_high[held_write] <= beat_data[20:0];
       held_last[held_write] <= beat_last;
       held_drop[held_write] <= drop | end_alone;
     end
@@ -237,6 +237,7 @@
   logic signed [15:0] pair_y1;
   logic [11:0]        pair_width;
   logic               pair_die_end;
+  logic               pair_no_die;
   logic               pair_last;
 
   always_ff @(posedge clk) begin
@@ -244,6 +245,7 @@
       {pair_y1, pair_x1, pair_y0, pair_x0} <= held_low[held_read];
       pair_width                           <= held_high[held_read][11:0];
       pair_die_end                         <= held_high[held_read][19];
+      pair_no_die                          <= held_high[held_read][20];
       pair_last                            <= held_last[held_read];
       pair_keep                            <= ~held_drop[held_read];
     end
@@ -255,6 +257,7 @@
   logic signed [15:0] other_y;
   logic [11:0]        move_width;
   logic               move_die_end;
+  logic               move_no_die;
   logic               move_last;
   logic               move_keep;
 
@@ -266,6 +269,7 @@
       other_y      <= pair_die_end ? pair_y0 : pair_y1;
       move_width   <= pair_width;
       move_die_end <= pair_die_end;
+      move_no_die  <= pair_no_die;
       move_last    <= pair_last;
       move_keep    <= pair_keep;
     end
@@ -295,6 +299,9 @@
   logic signed [15:0] done_y;
   logic [11:0]        done_width;
   logic               done_die_end;
+  logic               done_no_die;
+  logic signed [15:0] done_own_x;         // the die-side endpoint as it arrived
+  logic signed [15:0] done_own_y;
   logic               done_last;
   logic               done_keep;
 
@@ -311,6 +318,9 @@
       done_y       <= other_y;
       done_width   <= move_width;
       done_die_end <= move_die_end;
+      done_no_die  <= move_no_die;
+      done_own_x   <= move_x;
+      done_own_y   <= move_y;
       done_last    <= move_last;
       done_keep    <= move_keep;
     end
@@ -338,6 +348,12 @@
     end else begin
       limited_y = moved_y[15:0];
     end
+    // A segment that touches no die keeps the endpoint as it arrived. The choice is made here,
+    // from registers, rather than on the correction words, which arrive after the falling edge.
+    if (done_no_die) begin
+      limited_x = done_own_x;
+      limited_y = done_own_y;
+    end
   end
 
   // OUTPUT QUEUE
diff -ruN a/tb/render_model.sv b/tb/render_model.sv
--- a/tb/render_model.sv
+++ b/tb/render_model.sv
@@ -24,6 +24,7 @@
     longint width;
     int     die;
     bit     die_end;
+    bit     no_die;
   } segment_t;
 
   typedef struct {
@@ -107,7 +108,7 @@
 
   // SEGMENT AND CORRECTION FORMATS
   function automatic logic [95:0] encode_segment(longint x0, longint y0, longint x1, longint y1,
-                                                 longint width, int die, bit die_end);
+                                                 longint width, int die, bit die_end, bit no_die = 0);
     logic [95:0] bits;
     bits = '0;
     bits[15:0]  = x0[15:0];
@@ -117,6 +118,7 @@
     bits[75:64] = width[11:0];
     bits[82:76] = die[6:0];
     bits[83]    = die_end;
+    bits[84]    = no_die;
     return bits;
   endfunction
 
@@ -129,6 +131,7 @@
     segment.width   = longint'(bits[75:64]);
     segment.die     = int'(bits[82:76]);
     segment.die_end = bits[83];
+    segment.no_die  = bits[84];
     return segment;
   endfunction
 
@@ -158,6 +161,7 @@
     longint uy;
     longint moved_x;
     longint moved_y;
+    if (segment.no_die) return segment;
     x  = segment.die_end ? segment.x1 : segment.x0;
     y  = segment.die_end ? segment.y1 : segment.y0;
     ux = x - 16 * correction.pivot_x;
diff -ruN a/tb/tb_trace_renderer.sv b/tb/tb_trace_renderer.sv
--- a/tb/tb_trace_renderer.sv
+++ b/tb/tb_trace_renderer.sv
@@ -215,6 +215,7 @@
   int    first_take_edges = 0;      // clock edges from the core reset's release to the first beat taken
   int    first_ready_edges = -1;    // and to the first edge after which s_axis_tready is high
   bit    intake_closed = 0;         // a frame has ended and s_axis_tready has not risen since
+  int    port_stalls = 0;           // cycles in which a beat waits at the port in the middle of a frame
   longint reopen_cycles[$];         // cycles in which s_axis_tready rose after a frame's end
 
   localparam int READY_EDGE = 4;     // first edge after the core reset's release with s_axis_tready high
@@ -263,6 +264,8 @@
       end
     end
     segment_take = s_axis_tvalid && (s_axis_tready === 1'b1);
+    if (s_axis_tvalid && s_axis_tready === 1'b0 && !intake_closed && rst_n === 1'b1 && release_edges > READY_EDGE)
+      port_stalls = port_stalls + 1;
     if (rst_n === 1'b0) begin
       first_take_pending = 1;
       first_ready_edges  = -1;
@@ -718,21 +721,32 @@
 
     // FRAMES
     // Every die that a frame uses has its correction written first, since the table powers up unknown.
-    function automatic logic [95:0] segment(longint x0, longint y0, longint x1, longint y1, longint width,
-                                            int die, bit die_end);
+    // A segment with no_die set may name any die.
+    // The random mixes keep bit 84 as it is drawn with the reserved bits, so about half of their
+    // segments touch no die. Placed strokes set it themselves.
+    function automatic logic [95:0] mixed_segment(longint x0, longint y0, longint x1, longint y1, longint width,
+                                                  int die, bit die_end);
       logic [95:0] bits;
       bits = encode_segment(x0, y0, x1, y1, width, die, die_end);
       bits[95:84] = 12'(draw(0, 4095));
       return bits;
     endfunction
 
+    function automatic logic [95:0] segment(longint x0, longint y0, longint x1, longint y1, longint width,
+                                            int die, bit die_end, bit no_die = 0);
+      logic [95:0] bits;
+      bits = mixed_segment(x0, y0, x1, y1, width, die, die_end);
+      bits[84] = no_die;
+      return bits;
+    endfunction
+
     function automatic frame_model model_frame(int stripes, logic [95:0] segments[$]);
       frame_model model;
       int         die;
       model = new(stripes);
       foreach (segments[index]) begin
         die = int'(segments[index][82:76]);
-        if (!correction_known[2*die] || !correction_known[2*die+1])
+        if (!segments[index][84] && (!correction_known[2*die] || !correction_known[2*die+1]))
           fail($sformatf("bench error: die %0d is used before its correction is written", die));
         void'(model.add_segment(segments[index], correction_table[2*die], correction_table[2*die+1]));
       end
@@ -916,8 +930,8 @@
         width = draw(4, 64);
       end else if (kind < 60) width = draw(1000, 4095);
       die = die_numbers[draw(0, dies - 1)];
-      if (chance(50)) return segment(x0 + dx, y0 + dy, x0, y0, width, die, chance(50));
-      return segment(x0, y0, x0 + dx, y0 + dy, width, die, chance(50));
+      if (chance(50)) return mixed_segment(x0 + dx, y0 + dy, x0, y0, width, die, chance(50));
+      return mixed_segment(x0, y0, x0 + dx, y0 + dy, width, die, chance(50));
     endfunction
 
     function automatic logic [31:0] random_word0(int spread);
@@ -987,13 +1001,15 @@
                          WORD_TABLE[index][2], value, WORD_TABLE[index][3]));
       end
       for (int index = 0; index < MOVE_EXAMPLES; index++) begin
-        correction = decode_correction(correction_word0(MOVE_TABLE[index][5], MOVE_TABLE[index][6]),
-                                       correction_word1(MOVE_TABLE[index][7], MOVE_TABLE[index][8], MOVE_TABLE[index][9]));
+        correction = decode_correction(correction_word0(MOVE_TABLE[index][6], MOVE_TABLE[index][7]),
+                                       correction_word1(MOVE_TABLE[index][8], MOVE_TABLE[index][9], MOVE_TABLE[index][10]));
         moved = move_segment(decode_segment(encode_segment(MOVE_TABLE[index][0], MOVE_TABLE[index][1], MOVE_TABLE[index][2],
-                                                           MOVE_TABLE[index][3], 16, 3, MOVE_TABLE[index][4] != 0)),
+                                                           MOVE_TABLE[index][3], 16, 3, MOVE_TABLE[index][4] != 0,
+                                                           MOVE_TABLE[index][5] != 0)),
                              correction);
-        if (moved.x0 != MOVE_TABLE[index][10] || moved.y0 != MOVE_TABLE[index][11] ||
-            moved.x1 != MOVE_TABLE[index][12] || moved.y1 != MOVE_TABLE[index][13] || moved.die != 3)
+        if (moved.x0 != MOVE_TABLE[index][11] || moved.y0 != MOVE_TABLE[index][12] ||
+            moved.x1 != MOVE_TABLE[index][13] || moved.y1 != MOVE_TABLE[index][14] || moved.die != 3 ||
+            moved.no_die != (MOVE_TABLE[index][5] != 0))
           fail($sformatf("model move example %0d: %0d %0d %0d %0d", index, moved.x0, moved.y0, moved.x1, moved.y1));
       end
       for (longint number = 0; number < 3000; number++) begin
@@ -1682,17 +1698,15 @@
 
     // A frame streams in, and the core is reset in the cycle after the first beat (split) or the
     // second beat of segment `cut` is taken. The beats after it wait at the port through the reset,
-    // and what the stream model makes of them is drawn with CONTROL's reset size. A frame of
-    // `next_stripes` follows.
-    task automatic reset_in_stream(int stripes, int count, int cut, bit split, int next_stripes);
-      logic [95:0] segments[$];
-      int          first;
-      int          rest_frames;
-      int          rest_stripes;
+    // and what the stream model makes of them is drawn with CONTROL's reset size.
+    task automatic cut_stream(int stripes, logic [95:0] segments[$], int cut, bit split);
+      int first;
+      int count;
+      int rest_frames;
+      int rest_stripes;
 
       if (segment_beats.size() != 0) fail("bench error: beats still wait before a reset in the stream");
-      set_stripes(stripes);
-      for (int index = 0; index < count; index++) segments.push_back(random_segment(stripes, 3));
+      count = segments.size();
       first = segment_beats_taken;
       gap_max = 2;
       send_frame(stripes, segments);
@@ -1714,6 +1728,15 @@
       repeat (4) @(negedge clk);
       ring_check(REG_SEGMENTS, 32'(count - 1 - cut), "SEGMENTS after the rest of a cut frame");
       check_counters();
+    endtask
+
+    // A random frame cut by a core reset, then a frame of `next_stripes`
+    task automatic reset_in_stream(int stripes, int count, int cut, bit split, int next_stripes);
+      logic [95:0] segments[$];
+
+      set_stripes(stripes);
+      for (int index = 0; index < count; index++) segments.push_back(random_segment(stripes, 3));
+      cut_stream(stripes, segments, cut, split);
 
       set_stripes(next_stripes);
       segments.delete();
@@ -2079,6 +2102,350 @@
       check_counters();
     endtask
 
+    // SEGMENTS THAT TOUCH NO DIE
+    // A segment with no_die set is only seen to stay in place where a move would change its stroke
+    // or the counters, so the bench counts those.
+    int no_die_segments = 0;
+    int no_die_visible = 0;
+
+    function automatic void tally_no_die(int stripes, logic [95:0] segments[$]);
+      frame_model  in_place;
+      frame_model  moved;
+      logic [95:0] cleared;
+      int          die;
+      foreach (segments[index]) begin
+        if (!segments[index][84]) continue;
+        no_die_segments++;
+        die = int'(segments[index][82:76]);
+        if (!correction_known[2*die] || !correction_known[2*die+1]) continue;
+        cleared = segments[index];
+        cleared[84] = 1'b0;
+        in_place = new(stripes);
+        moved = new(stripes);
+        void'(in_place.add_segment(segments[index], correction_table[2*die], correction_table[2*die+1]));
+        void'(moved.add_segment(cleared, correction_table[2*die], correction_table[2*die+1]));
+        if (!same_image(in_place.image, moved.image) || in_place.image.spans != moved.image.spans ||
+            in_place.kept != moved.kept || in_place.degenerate != moved.degenerate)
+          no_die_visible++;
+      end
+    endfunction
+
+    // Endpoints on the limits of the format, each with die_end at both values
+    function automatic void push_extremes(ref logic [95:0] segments[$], input int die, input bit no_die);
+      longint ends[8][4] = '{
+        '{-32768,    100,  32767,    140},
+        '{ 12000, -32768,  12100,  32767},
+        '{-32768, -32768,  32767,  32767},
+        '{ 32767, -32768, -32768,  32767},
+        '{ 32767,    300,   9000,    500},
+        '{-32768,    200,   4000,    260},
+        '{  7000,  32767,   7400,    100},
+        '{  3000, -32768,   3300,    400}
+      };
+      longint width;
+      for (int index = 0; index < 8; index++) begin
+        for (int die_end = 0; die_end < 2; die_end++) begin
+          width = draw(16, 64);
+          segments.push_back(segment(ends[index][0], ends[index][1], ends[index][2], ends[index][3], width, die,
+                                     die_end == 1, no_die));
+        end
+      end
+    endfunction
+
+    // A short stroke inside the frame
+    // Each value is drawn in a statement of its own, since simulators evaluate arguments in different orders.
+    function automatic logic [95:0] inner_segment(int stripes, int die, bit no_die);
+      longint x0;
+      longint y0;
+      longint x1;
+      longint y1;
+      longint width;
+      bit     die_end;
+      x0      = draw(200, 16000);
+      y0      = draw(16, 256 * stripes - 16);
+      x1      = x0 + draw(-600, 600);
+      y1      = y0 + draw(-100, 100);
+      width   = draw(16, 48);
+      die_end = chance(50);
+      return segment(x0, y0, x1, y1, width, die, die_end, no_die);
+    endfunction
+
+    // A die's pair is rewritten while its segments stream in back to back. Three in four of them have
+    // no_die set, so one of the two segments whose reads fall on either side of the grant has no_die
+    // set, wherever the grant falls. The frame must match the model with the whole old pair up to one
+    // of the other strokes and the whole new pair from there on.
+    task automatic rewrite_under_no_die(int die, int stripes);
+      logic [95:0]   segments[$];
+      logic [95:0]   bits;
+      logic [31:0]   old_pair[2];
+      logic [31:0]   new_pair[2];
+      frame_model    old_one;
+      frame_model    new_one;
+      frame_model    candidate;
+      frame_model    chosen;
+      expected_frame frame;
+      int            first;
+      int            rank;
+      int            stalls;
+      int            differ_old;
+      int            differ_new;
+      int            switch_at;
+      int            normals;
+      localparam int STROKES = 160;
+      localparam int START = 12;
+
+      old_pair[0] = correction_table[2*die];
+      old_pair[1] = correction_table[2*die+1];
+      new_pair[0] = correction_word0(-32768, 32767);
+      new_pair[1] = correction_word1(-2048, 1023, 1023);
+      normals = 0;
+      for (int index = 0; index < STROKES; index++) begin
+        bits = inner_segment(stripes, die, index % 4 != 0);
+        if (!bits[84]) begin
+          old_one = new(stripes);
+          new_one = new(stripes);
+          void'(old_one.add_segment(bits, old_pair[0], old_pair[1]));
+          void'(new_one.add_segment(bits, new_pair[0], new_pair[1]));
+          if (same_image(old_one.image, new_one.image)) fail($sformatf("bench error: stroke %0d looks the same under both pairs", index));
+          normals++;
+        end
+        segments.push_back(bits);
+      end
+      tally_no_die(stripes, segments);
+
+      // Stream held until the even word is staged and the ring is free for the odd one
+      set_stripes(stripes);
+      ring_write(REG_CORRECTION + 16'(2 * die), new_pair[0]);
+      segment_limit = segment_beats_taken;
+      first = segment_beats_taken;
+      frame = queue_frame(stripes, segments, 0);
+      ring_wait_spacing();
+      stalls = port_stalls;
+      segment_limit = 32'h7FFF_FFFF;
+      while (segment_beats_taken < first + 2 * START) @(negedge clk);
+      ring_write(REG_CORRECTION + 16'(2 * die + 1), new_pair[1]);
+      check_correction(die);
+      wait_done(frame_limit(stripes, STROKES), "frame with a pair rewritten under no_die segments");
+      stalls = port_stalls - stalls;
+
+      // Switch point
+      switch_at = -1;
+      differ_old = 0;
+      differ_new = 0;
+      for (int point = 0; point <= normals && switch_at < 0; point++) begin
+        candidate = new(stripes);
+        rank = 0;
+        foreach (segments[index]) begin
+          if (!segments[index][84] && rank >= point) void'(candidate.add_segment(segments[index], new_pair[0], new_pair[1]));
+          else void'(candidate.add_segment(segments[index], old_pair[0], old_pair[1]));
+          if (!segments[index][84]) rank++;
+        end
+        if (same_image(candidate.image, frame.captured)) begin
+          switch_at = point;
+          chosen = candidate;
+        end else if (point == 0 || point == normals) begin
+          foreach (candidate.image.words[word])
+            if (candidate.image.words[word] !== frame.captured.words[word]) begin
+              if (point == 0) differ_new++;
+              else differ_old++;
+            end
+        end
+      end
+      if (switch_at < 0) begin
+        fail($sformatf("rewritten pair: the frame matches no switch from the old pair to the new (%0d words differ from all old, %0d from all new)",
+                       differ_old, differ_new));
+        return;
+      end
+      if (switch_at == 0 || switch_at == normals)
+        fail($sformatf("rewritten pair: the rewrite landed at stroke %0d of %0d, not among the die's segments", switch_at, normals));
+      $display("no_die: the rewritten pair reached normal stroke %0d of %0d, with %0d stalled cycles at the segment port",
+               switch_at, normals, stalls);
+
+      // The counters follow the frame as drawn
+      degenerate_expected = degenerate_expected + chosen.degenerate - frame.model.degenerate;
+      outside_expected    = outside_expected + chosen.outside - frame.model.outside;
+      merged_expected     = merged_expected + chosen.image.spans - frame.model.image.spans;
+    endtask
+
+    task automatic test_no_die();
+      logic [95:0] segments[$];
+      logic [95:0] extras[$];
+      logic [31:0] data;
+      int          stalls;
+      int          ended;
+      int          die;
+      bit          no_die;
+      bit          die_end;
+      longint      x0;
+      longint      y0;
+      longint      x1;
+      longint      y1;
+      longint      width;
+      localparam int HIGH_DIE = 126;       // offset x and theta at their maximum
+      localparam int LOW_DIE = 127;        // offset x and theta at their minimum
+      localparam int UNWRITTEN_DIE = 99;
+      localparam int SPARE_DIE = 50;       // named by no segment
+      localparam int STRIPES = 4;
+      localparam int CUT = 14;
+      localparam int TOTAL = 530;
+      localparam int PAUSE = 520;
+
+      start_up();
+      write_correction(0, correction_word0(0, 0), correction_word1(0, 0, 0));
+      write_correction(1, correction_word0(24, -40), correction_word1(-900, 300, 20));
+      write_correction(HIGH_DIE, correction_word0(32767, -32768), correction_word1(2047, 1023, 0));
+      write_correction(LOW_DIE, correction_word0(-32768, 32767), correction_word1(-2048, 0, 1023));
+      check_correction(HIGH_DIE);
+      check_correction(LOW_DIE);
+      die_numbers = '{0, 1, HIGH_DIE, LOW_DIE};
+      wait_sweep();
+      set_stripes(STRIPES);
+
+      // Mixed frames in mid-traffic
+      // The first streams back to back, with placed strokes among the random mix. A pair write to a
+      // die that no segment names takes the table from fetch during its intake, so the port stalls.
+      // The second frame waits behind it and has gaps and beats to discard. The stripe stream stalls
+      // throughout.
+      push_extremes(extras, HIGH_DIE, 1);
+      push_extremes(extras, LOW_DIE, 1);
+      push_extremes(extras, HIGH_DIE, 0);
+      push_extremes(extras, LOW_DIE, 0);
+      foreach (extras[index]) begin
+        if (index % 4 == 0) extras[index][95:85] = '1;
+        if (index % 4 == 1) extras[index][95:85] = '0;
+      end
+      for (int index = 0; index < extras.size(); index++) begin
+        segments.push_back(random_segment(STRIPES, 4));
+        segments.push_back(extras[index]);
+      end
+      tally_no_die(STRIPES, segments);
+      ready_mode          = READY_RANDOM;
+      ready_low_percent   = 30;
+      long_drop_per_mille = 3;
+      long_drop_min       = 50;
+      long_drop_max       = 800;
+      write_correction(SPARE_DIE, correction_word0(5, 5), correction_word1(5, 5, 5));
+      ring_write(REG_CORRECTION + 16'(2 * SPARE_DIE), correction_word0(-5, -5));
+      segment_limit = segment_beats_taken;
+      stalls = port_stalls;
+      send_frame(STRIPES, segments);
+
+      segments.delete();
+      extras.delete();
+      push_extremes(extras, UNWRITTEN_DIE, 1);
+      for (int index = 0; index < extras.size(); index++) begin
+        segments.push_back(random_segment(STRIPES, 4));
+        segments.push_back(random_segment(STRIPES, 4));
+        segments.push_back(extras[index]);
+      end
+      tally_no_die(STRIPES, segments);
+      gap_max   = 2;
+      odd_beats = 1;
+      send_frame(STRIPES, segments);
+      gap_max   = 0;
+      odd_beats = 0;
+      ring_wait_spacing();
+      segment_limit = 32'h7FFF_FFFF;
+      ring_write(REG_CORRECTION + 16'(2 * SPARE_DIE + 1), correction_word1(-5, 6, 6));
+      check_correction(SPARE_DIE);
+      wait_done(2 * frame_limit(STRIPES, 80) + 60000, "mixed frames");
+      ready_mode = READY_ALWAYS;
+      $display("no_die: mixed frames, %0d stalled cycles at the segment port", port_stalls - stalls);
+      check_counters();
+
+      // Pair rewrite
+      rewrite_under_no_die(HIGH_DIE, 2);
+      check_counters();
+
+      // First segment after a core reset
+      // A frame waits at the port through the reset and is drawn with CONTROL's reset size.
+      segments.delete();
+      segments.push_back(segment(2000, 100, 2600, 900, 48, LOW_DIE, 1, 1));
+      segments.push_back(segment(2000, 100, 2600, 900, 48, LOW_DIE, 1, 0));
+      for (int index = 0; index < 20; index++) segments.push_back(random_segment(STRIPES, 4));
+      rst_n = 1'b0;
+      mirror_reset();
+      expected_frames.delete();
+      tally_no_die(control_value + 1, segments);
+      send_frame(control_value + 1, segments);
+      repeat (3) @(negedge clk);
+      rst_n = 1'b1;
+      check_first_beat("no_die segment held through a core reset");
+      wait_done(frame_limit(control_value + 1, 22), "frame held through a core reset");
+      check_counters();
+
+      // Resets in the stream
+      // Between two segments, so that the next one, with no_die set, is the first accepted. Then
+      // between the beats of a segment with no_die set, so that the next one, which is moved, is.
+      set_stripes(STRIPES);
+      segments.delete();
+      for (int index = 0; index < 30; index++) segments.push_back(random_segment(STRIPES, 4));
+      segments[CUT]   = inner_segment(STRIPES, HIGH_DIE, 1);
+      segments[CUT+1] = segment(9000, 40, 9500, 700, 40, HIGH_DIE, 0, 1);
+      tally_no_die(64, segments[CUT+1:$]);
+      cut_stream(STRIPES, segments, CUT, 0);
+      set_stripes(STRIPES);
+      segments.delete();
+      for (int index = 0; index < 30; index++) segments.push_back(random_segment(STRIPES, 4));
+      segments[CUT]   = inner_segment(STRIPES, LOW_DIE, 1);
+      segments[CUT+1] = segment(9000, 40, 9500, 700, 40, LOW_DIE, 1, 0);
+      segments[CUT+2] = segment(6000, 300, 5600, 500, 40, LOW_DIE, 0, 1);
+      tally_no_die(64, segments[CUT+1:$]);
+      cut_stream(STRIPES, segments, CUT, 1);
+
+      // Past the list's size
+      // Segments with no_die set sit on both sides of the list's end and are the last of the frame.
+      set_stripes(2);
+      segments.delete();
+      for (int index = 0; index < TOTAL; index++) begin
+        no_die = index % 3 == 0 || index == LIST_ENTRIES - 1 || index == LIST_ENTRIES || index == TOTAL - 1;
+        die = no_die ? ((index % 2 == 0) ? HIGH_DIE : LOW_DIE) : index % 2;
+        x0 = draw(0, 16000);
+        y0 = draw(-20, 500);
+        x1 = x0 + draw(-400, 400);
+        y1 = y0 + draw(0, 200);
+        width = draw(8, 64);
+        die_end = chance(50);
+        segments.push_back(segment(x0, y0, x1, y1, width, die, die_end, no_die));
+      end
+      tally_no_die(2, segments[0:LIST_ENTRIES-1]);
+      segment_limit = segment_beats_taken + 2 * PAUSE;
+      ended = frames_ended + 1;
+      gap_max = 2;
+      send_frame(2, segments);
+      gap_max = 0;
+      while (segment_beats_taken < segment_limit) @(negedge clk);
+      ring_check(REG_SEGMENTS, 32'(PAUSE), "SEGMENTS in the middle of the frame");
+      ring_read(REG_STATUS, data);
+      if (data[STATUS_OVERFLOW] !== 1'b1 || data[STATUS_INTAKE] !== 1'b1)
+        fail($sformatf("STATUS %h after %0d segments, expected intake and overflow", data, PAUSE));
+      segment_limit = 32'h7FFF_FFFF;
+      wait_intake(ended, 5000);
+      ring_check(REG_SEGMENTS, 32'(TOTAL), "SEGMENTS after the frame's last segment");
+      wait_done(frame_limit(2, TOTAL), "overflowing frame");
+      check_counters();
+      ring_write(REG_STATUS, 32'h0000_0008);
+      check_counters();
+
+      // Frame ended by a lone second beat
+      // The three beats go back to back, so fetch reads the dropped entry that carries the frame's
+      // end two cycles after the kept segment, the closest that two reads can follow.
+      segments.delete();
+      segments.push_back(segment(4000, 80, 4600, 420, 40, HIGH_DIE, 1, 1));
+      tally_no_die(2, segments);
+      push_beat(segments[0][63:0], KEEP_FIRST, 1'b0, 0);
+      push_beat({32'(next_random()), segments[0][95:64]}, KEEP_SECOND, 1'b0, 0);
+      push_beat(64'(next_random()), KEEP_SECOND, 1'b1, 0);
+      if (!stream.frame_ended || stream.segments.size() != 1)
+        fail("bench error: the lone second beat does not end a frame of one segment");
+      void'(expect_frame(2, stream.segments));
+      wait_done(frame_limit(2, 1), "frame ended by a lone second beat");
+      check_counters();
+
+      $display("no_die: %0d segments with no_die set, %0d of them where a move would change the stroke",
+               no_die_segments, no_die_visible);
+    endtask
+
   endclass
 
   // WATCHDOG
@@ -2105,6 +2472,7 @@
       "ring_reset": runner.test_ring_reset();
       "core_reset": runner.test_core_reset();
       "core_reset_pair": runner.test_core_reset_pair();
+      "no_die":     runner.test_no_die();
       "stalls":     runner.test_stalls();
       "narrow":     runner.test_narrow();
       "overflow":   runner.test_overflow();
diff -ruN a/tests/cases/model_examples.svh b/tests/cases/model_examples.svh
--- a/tests/cases/model_examples.svh
+++ b/tests/cases/model_examples.svh
@@ -55,12 +55,19 @@
 };
 
 // CORRECTION MOVES
-localparam int MOVE_EXAMPLES = 5;
-localparam longint MOVE_TABLE [MOVE_EXAMPLES][14] = '{
-  //  x0      y0    x1    y1  end  off_x off_y  theta piv_x piv_y    x0'     y0'   x1'   y1'
-  '{  1800,  1000,    0,    0,  0,    32,  -16,  2047,  100,   50,   1826,    990,    0,    0},
-  '{  1800,  1000,    0,    0,  0,    32,  -16, -2047,  100,   50,   1839,    977,    0,    0},
-  '{ 32700,     0,    5,    5,  0,   100,    0,     0,    0,    0,  32767,      0,    5,    5},
-  '{-32700,     0,    5,    5,  0,  -100,    0,     0,    0,    0, -32768,      0,    5,    5},
-  '{     0,     0, 1800, 1000,  1,    32,  -16,  2047,  100,   50,      0,      0, 1826,  990}
+// Rows with no_die set keep both endpoints under any correction.
+localparam int MOVE_EXAMPLES = 11;
+localparam longint MOVE_TABLE [MOVE_EXAMPLES][15] = '{
+  //  x0      y0     x1      y1   end none   off_x   off_y  theta piv_x piv_y     x0'     y0'     x1'     y1'
+  '{  1800,  1000,     0,      0,  0,  0,      32,    -16,  2047,  100,   50,   1826,    990,      0,      0},
+  '{  1800,  1000,     0,      0,  0,  0,      32,    -16, -2047,  100,   50,   1839,    977,      0,      0},
+  '{ 32700,     0,     5,      5,  0,  0,     100,      0,     0,    0,    0,  32767,      0,      5,      5},
+  '{-32700,     0,     5,      5,  0,  0,    -100,      0,     0,    0,    0, -32768,      0,      5,      5},
+  '{     0,     0,  1800,   1000,  1,  0,      32,    -16,  2047,  100,   50,      0,      0,   1826,    990},
+  '{  1800,  1000,     0,      0,  0,  0,   32767, -32768,  2047, 1023,    0,  32767, -32224,      0,      0},
+  '{  1800,  1000,     0,      0,  0,  1,   32767, -32768,  2047, 1023,    0,   1800,   1000,      0,      0},
+  '{-32768, 32767, 32767, -32768,  1,  0,  -32768,  32767, -2048,    0, 1023, -32768,  32767,  -1536,  -1025},
+  '{-32768, 32767, 32767, -32768,  1,  1,  -32768,  32767, -2048,    0, 1023, -32768,  32767,  32767, -32768},
+  '{-32768, 32767, 32767, -32768,  0,  0,   32767, -32768,  2047, 1023,    0,  -1024,  -1536,  32767, -32768},
+  '{-32768, 32767, 32767, -32768,  0,  1,   32767, -32768,  2047, 1023,    0, -32768,  32767,  32767, -32768}
 };
