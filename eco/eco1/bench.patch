--- a/tb/fll_tb.sv
+++ b/tb/fll_tb.sv
@@ -180,9 +180,11 @@
   logic [63:0] expect_words [0:MAX_ENTRIES - 1];
   logic [63:0] sine_words [0:MAX_ENTRIES - 1];
   logic [63:0] channel_words [0:MAX_ENTRIES - 1];
+  logic [63:0] other_words [0:MAX_ENTRIES - 1];
   int config_count;
   int frame_count;
   int expect_count;
+  int other_count;
 
   function automatic logic file_exists(input string path);
     int handle;
@@ -200,13 +202,17 @@
   localparam int EXPECT_FILE = 2;
   localparam int SINE_FILE = 3;
   localparam int CHANNELS_FILE = 4;
+  localparam int OTHER_FILE = 5;
 
   // The 48-channel vectors stand in tests/cases itself, those of another channel count in
-  // tests/cases/channels<N>.
+  // tests/cases/channels<N>. The loop hold ECO is built at 64 channels only and reads its own.
   function automatic string cases_folder();
     if (NUM_CHANNELS == 48) begin
       return "tests/cases/";
     end
+    if (NUM_CHANNELS == 64) begin
+      return "tests/cases/eco1/channels64/";
+    end
     return $sformatf("tests/cases/channels%0d/", NUM_CHANNELS);
   endfunction
 
@@ -244,6 +250,10 @@
         $readmemh(path, sine_words);
         first = sine_words[0];
       end
+      OTHER_FILE: begin
+        $readmemh(path, other_words);
+        first = other_words[0];
+      end
       default: begin
         $readmemh(path, channel_words);
         first = channel_words[0];
@@ -374,6 +384,16 @@
   real epoch_last [0:MAX_EPOCHS - 1];
   int epoch_results [0:MAX_EPOCHS - 1];
 
+  // An update that a CTRL write meets may see the old or the new value. other.hex gives the
+  // frame of the old-value outcome for that update and each later one of its channel, and the
+  // first frame of the channel picks the outcome that its later frames are checked against.
+  localparam int OUTCOME_OPEN = 0;
+  localparam int OUTCOME_NEW = 1;
+  localparam int OUTCOME_OLD = 2;
+  int other_of [0:MAX_ENTRIES - 1];
+  int outcome [0:255];
+  logic write_sets_hold [0:255];
+
   function automatic int find_expect(input int channel, input int from);
     for (int k = from; k <= expect_count; k++) begin
       if (int'(expect_words[k][63:56]) == channel) begin
@@ -389,6 +409,19 @@
       results_seen[channel] = 0;
       unchecked_seen[channel] = 0;
       last_frequency[channel] = 32'h0;
+      outcome[channel] = OUTCOME_OPEN;
+    end
+    for (int k = 0; k < MAX_ENTRIES; k++) begin
+      other_of[k] = 0;
+    end
+    for (int k = 1; k + 1 <= other_count; k += 2) begin
+      if (other_words[k] == 64'd0 || other_words[k] > 64'(expect_count)
+          || int'(other_words[k + 1][63:56]) != int'(expect_words[other_words[k]][63:56])) begin
+        fail($sformatf("other.hex entry %0d names expect.hex entry %0d of another channel", k,
+                       other_words[k]));
+      end else begin
+        other_of[other_words[k]] = k + 1;
+      end
     end
     for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
       epoch_results[epoch] = 0;
@@ -402,6 +435,9 @@
     int channel;
     int position;
     int epoch;
+    logic [63:0] expected;
+    logic [63:0] other;
+    string write;
 
     channel = int'(frame[63:56]);
     latest_result = frame;
@@ -422,10 +458,30 @@
       fail($sformatf("channel %0d: extra result frame %h", channel, frame));
       return;
     end
-    if (frame !== expect_words[position]) begin
+    expected = expect_words[position];
+    if (other_of[position] != 0 && outcome[channel] == OUTCOME_OPEN) begin
+      other = other_words[other_of[position]];
+      outcome[channel] = (frame === other) ? OUTCOME_OLD : OUTCOME_NEW;
+      write_sets_hold[channel] = expected[55];
+      write = "clearing";
+      if (expected[55]) begin
+        write = "setting";
+      end
+      $display("channel %0d: a CTRL write %s the hold met its update, which saw the %s value (%0.1f ns)",
+               channel, write, frame === other ? "old" : "new", $realtime);
+      if (frame !== expected && frame !== other) begin
+        fail($sformatf("channel %0d result %0d (expect.hex entry %0d) met by a CTRL write: got %h, expected %h with the new value or %h with the old",
+                       channel, results_seen[channel], position, frame, expected, other));
+      end
+    end else if (other_of[position] != 0 && outcome[channel] == OUTCOME_OLD) begin
+      expected = other_words[other_of[position]];
+      if (frame !== expected) begin
+        fail($sformatf("channel %0d result %0d (other.hex, for expect.hex entry %0d): got %h, expected %h",
+                       channel, results_seen[channel], position, frame, expected));
+      end
+    end else if (frame !== expected) begin
       fail($sformatf("channel %0d result %0d (expect.hex entry %0d): got %h, expected %h",
-                     channel, results_seen[channel], position, frame,
-                     expect_words[position]));
+                     channel, results_seen[channel], position, frame, expected));
     end
     next_expect[channel] = find_expect(channel, position + 1);
     last_frequency[channel] = frame[47:16];
@@ -1332,6 +1388,27 @@
     monitor_on = 1'b1;
   endtask
 
+  // The writes that meet an update are swept across its loop step, so each kind of write must
+  // have been seen with both outcomes. A chip that never holds passes every write that clears the
+  // hold as new and every one that sets it as old.
+  task automatic write_outcomes();
+    int seen [0:1][0:1];
+    if (other_count == 0) begin
+      return;
+    end
+    seen = '{'{0, 0}, '{0, 0}};
+    for (int channel = 0; channel < 256; channel++) begin
+      if (outcome[channel] != OUTCOME_OPEN) begin
+        seen[write_sets_hold[channel]][outcome[channel] == OUTCOME_NEW]++;
+      end
+    end
+    $display("CTRL writes that met an update: setting the hold %0d new and %0d old, clearing it %0d new and %0d old",
+             seen[1][1], seen[1][0], seen[0][1], seen[0][0]);
+    if (seen[1][1] == 0 || seen[1][0] == 0 || seen[0][1] == 0 || seen[0][0] == 0) begin
+      fail("CTRL writes that met an update: the sweep missed the loop step for a kind of write");
+    end
+  endtask
+
   task automatic report_figures();
     if (test_name == "latency") begin
       $display("FIGURE update_latency_cycles %0d", latency_worst);
@@ -1373,6 +1450,7 @@
     read_vectors("config.hex", CONFIG_FILE, config_count);
     read_vectors("frames.hex", FRAMES_FILE, frame_count);
     read_vectors("expect.hex", EXPECT_FILE, expect_count);
+    read_vectors("other.hex", OTHER_FILE, other_count);
     for (int channel = 0; channel < 256; channel++) begin
       tracked[channel] = 0;
       code_phase[channel] = 5'd0;
@@ -1448,6 +1526,7 @@
     endcase
     $display("%s: %0d checked and %0d unchecked result frames, %0d cut by link resets, %0.1f us",
              test_name, checked_received, unchecked_received, frames_cut, $realtime / 1000.0);
+    write_outcomes();
     report_figures();
     finish_run();
   end
