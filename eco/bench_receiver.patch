diff -ruN a/tb/plrx_tb.sv b/tb/plrx_tb.sv
--- a/tb/plrx_tb.sv	2026-12-22 21:47:55.851295951 +0000
+++ b/tb/plrx_tb.sv	2026-12-22 21:47:55.853764524 +0000
@@ -20,6 +20,8 @@
   localparam int  BUS_TIMEOUT     = 64;
   localparam int  MAX_ERRORS      = 40;
   localparam int  TONES           = 256;
+  localparam int  W_LIMIT         = 524287;
+  localparam int  BLOCK_BYTES     = 239;
 
   // Global registers
   localparam logic [15:0] ID_ADDR                  = 16'h0000;
@@ -291,6 +293,115 @@
   int          expected_count [3];
   int          received_count [3];
 
+  // The case files give W for the reference model's levels, at which Y is
+  // 1/32 of the block's, so case W is loaded divided by 32.
+  localparam int CASE_W_SHIFT = 5;
+
+  // A weak meter at gain code g is a case's words at code 0 relabelled with
+  // code g. The compensated signal is then 2^g times weaker, and W 2^g times
+  // larger. A code of -1 keeps the case as it is.
+  int case_gain [3] = '{-1, -1, -1};
+
+  // W times 2^shift, with both parts limited together to the Q6.14 range so
+  // that the direction is kept
+  function automatic logic [39:0] scaled_w(input logic [39:0] w, input int shift);
+    real w_real;
+    real w_imag;
+    real largest;
+    w_real  = real'($signed(w[19:0])) * (2.0 ** shift);
+    w_imag  = real'($signed(w[39:20])) * (2.0 ** shift);
+    largest = (w_real < 0.0) ? -w_real : w_real;
+    if (w_imag > largest || -w_imag > largest) begin
+      largest = (w_imag < 0.0) ? -w_imag : w_imag;
+    end
+    if (largest > real'(W_LIMIT)) begin
+      w_real = w_real * real'(W_LIMIT) / largest;
+      w_imag = w_imag * real'(W_LIMIT) / largest;
+    end
+    return {20'(int'(w_imag)), 20'(int'(w_real))};
+  endfunction
+
+  function automatic real w_part(input logic [39:0] w);
+    int w_real;
+    int w_imag;
+    w_real = $signed(w[19:0]);
+    w_imag = $signed(w[39:20]);
+    w_real = (w_real < 0) ? -w_real : w_real;
+    w_imag = (w_imag < 0) ? -w_imag : w_imag;
+    return real'((w_real > w_imag) ? w_real : w_imag);
+  endfunction
+
+  function automatic real w_magnitude(input logic [39:0] w);
+    real w_real;
+    real w_imag;
+    w_real = real'($signed(w[19:0]));
+    w_imag = real'($signed(w[39:20]));
+    return $sqrt(w_real * w_real + w_imag * w_imag);
+  endfunction
+
+  task automatic relabel_gain(input int phase, input int gain);
+    logic [19:0] word;
+    int          other;
+    other = 0;
+    for (int index = 0; index < afe_count; index++) begin
+      case (phase)
+        0:       word = afe_words0[index];
+        1:       word = afe_words1[index];
+        default: word = afe_words2[index];
+      endcase
+      if (word[19:16] != 4'd0) begin
+        other++;
+      end
+      word[19:16] = 4'(gain);
+      case (phase)
+        0:       afe_words0[index] = word;
+        1:       afe_words1[index] = word;
+        default: afe_words2[index] = word;
+      endcase
+    end
+    if (other > 0) begin
+      fail($sformatf("phase %0d: %0d case words not at gain code 0 cannot be relabelled", phase, other));
+    end
+  endtask
+
+  // W for the phase's gain code. A tone in a deep fade can need more than
+  // the Q6.14 range at the highest codes, and is loaded at its limit. The
+  // chain's gain is too low for the code when most live tones need more.
+  task automatic load_channel_words(input int phase);
+    int  gain;
+    int  shift;
+    int  limited;
+    int  live;
+    real needed;
+    real largest;
+    gain    = (case_gain[phase] >= 0) ? case_gain[phase] : 0;
+    shift   = gain - CASE_W_SHIFT;
+    limited = 0;
+    live    = 0;
+    largest = 0.0;
+    for (int tone = 0; tone < tone_total; tone++) begin
+      channel_words[phase][tone] = {channel_file[tone][47:40], scaled_w(channel_file[tone][39:0], shift)};
+      needed = w_magnitude(channel_file[tone][39:0]) * (2.0 ** shift);
+      if (channel_file[tone][47] && needed > largest) begin
+        largest = needed;
+      end
+      if (channel_file[tone][47]) begin
+        live++;
+      end
+      if (channel_file[tone][47] && w_part(channel_file[tone][39:0]) * (2.0 ** shift) > real'(W_LIMIT)) begin
+        limited++;
+      end
+    end
+    if (case_gain[phase] >= 0) begin
+      $display("phase %0d at AFE gain code %0d: largest |W| %0.2f, %0d of %0d live tones at the Q6.14 limit", phase,
+               gain, largest / 16384.0, limited, live);
+    end
+    if (2 * limited > live) begin
+      fail($sformatf("AFE gain code %0d on phase %0d: W for |Z| = 2048 is beyond the Q6.14 range on %0d of %0d live tones (|W| up to %0.1f)",
+                     gain, phase, limited, live, largest / 16384.0));
+    end
+  endtask
+
   task automatic load_case(input string name);
     string folder;
     folder = {"tests/cases/", name, "/"};
@@ -323,9 +434,10 @@
       endcase
 
       $readmemh({folder, $sformatf("channel_p%0d.hex", phase)}, channel_file);
-      for (int tone = 0; tone < tone_total; tone++) begin
-        channel_words[phase][tone] = channel_file[tone];
+      if (case_gain[phase] >= 0) begin
+        relabel_gain(phase, case_gain[phase]);
       end
+      load_channel_words(phase);
 
       if (case_stream_words[phase] > 0) begin
         $readmemh({folder, $sformatf("stream_p%0d.hex", phase)}, stream_file, 0, case_stream_words[phase] - 1);
@@ -359,13 +471,15 @@
 
   // A cosine at fs/8 with x[n + 4] = -x[n], at gain code 7. Mixed by
   // exp(-j pi n / 4) it repeats every four words, so every decimated sample
-  // is the same value, about 44 + 44j by the reference model's decimator,
-  // and an FFT window of it has Y[k] = 0 for every k but 0.
+  // is the same value, about 5.5 + 5.5j by the reference model's decimator,
+  // and an FFT window of it has Y[k] = 0 for every k but 0. Its amplitude is
+  // an eighth of half scale, so that Y[0] of the DFT / 8 stays near 175.
+  // The samples are multiples of 32, which the gain compensation keeps exact.
   localparam int TONE_PHASE = 0;
 
   function automatic logic [19:0] tone_word(input int index);
-    logic [15:0] sample [8] = '{16'sd11314, 16'sd0, -16'sd11314, -16'sd16000,
-                                -16'sd11314, 16'sd0, 16'sd11314, 16'sd16000};
+    logic [15:0] sample [8] = '{16'sd1408, 16'sd0, -16'sd1408, -16'sd1984,
+                                -16'sd1408, 16'sd0, 16'sd1408, 16'sd1984};
     return {4'd7, sample[index % 8]};
   endfunction
 
@@ -490,9 +604,19 @@
   logic        bus_resp  [BUS_SLOTS];
   bit          bus_done  [BUS_SLOTS];
   realtime     bus_time  [BUS_SLOTS];
+  longint      bus_first_edge [BUS_SLOTS];
+  longint      bus_last_edge  [BUS_SLOTS];
   int          bus_count = 0;
   int          bus_longest_wait = 0;
 
+  // clk_core edges that bound the core's sampling of each transfer, from
+  // the driving of its address phase to the sampling of its response
+  longint      bus_core_edges = 0;
+
+  always @(posedge clk_core) begin
+    bus_core_edges++;
+  end
+
   // Inputs change a little after the hclk edge and outputs are sampled at
   // the falling edge, so that no input races the edge that samples it. The
   // clocks inside the design are derived from the ports, and a simulator can
@@ -529,11 +653,13 @@
     end
     #(DRIVE_NS);
     bus_drive((bus_count > 0) ? 0 : -1, -1);
+    bus_first_edge[0] = bus_core_edges;
     while (issue < bus_count || data_slot >= 0) begin
       @(negedge hclk);
       ready = hreadyout;
       if (ready === 1'b1 && data_slot >= 0) begin
         bus_rdata[data_slot] = hrdata;
+        bus_last_edge[data_slot] = bus_core_edges;
         bus_resp[data_slot]  = hresp;
       end
       @(posedge hclk);
@@ -561,6 +687,9 @@
         end
       end
       bus_drive((issue < bus_count) ? issue : -1, data_slot);
+      if (issue < bus_count) begin
+        bus_first_edge[issue] = bus_core_edges;
+      end
     end
   endtask
 
@@ -596,6 +725,8 @@
   logic        operation_response [SCRIPT_SIZE];
   bit          operation_done     [SCRIPT_SIZE];
   realtime     operation_time     [SCRIPT_SIZE];
+  longint      operation_first_edge [SCRIPT_SIZE];
+  longint      operation_last_edge  [SCRIPT_SIZE];
   int          script_count = 0;
   bit          script_chain = 1'b0;
 
@@ -715,6 +846,8 @@
           operation_result[first + slot]   = bus_rdata[slot];
           operation_response[first + slot] = bus_resp[slot];
           operation_time[first + slot]     = bus_time[slot];
+          operation_first_edge[first + slot] = bus_first_edge[slot];
+          operation_last_edge[first + slot]  = bus_last_edge[slot];
           if (bus_log) begin
             $display("%0.3f ns: %s %h size %0d trans %0d sel %0d data %h -> %h %s", bus_time[slot],
                      bus_write[slot] ? "write" : "read", bus_addr[slot], bus_size[slot], bus_trans[slot],
@@ -754,6 +887,7 @@
   bit stream_compare = 1'b0;
   int stream_errors = 0;
   int word_mismatches [3];
+  int byte_mismatches [3];
   logic [39:0] last_phase_word [3];
   int block_errors [3];
 
@@ -762,6 +896,7 @@
       expected_count[phase]  = 0;
       received_count[phase]  = 0;
       word_mismatches[phase] = 0;
+      byte_mismatches[phase] = 0;
       block_errors[phase]    = 0;
     end
   end
@@ -782,6 +917,11 @@
           end else if (word !== expected_stream[phase][received_count[phase]]) begin
             stream_errors++;
             word_mismatches[phase]++;
+            for (int index = 0; index < 4; index++) begin
+              if (word[8 * index +: 8] !== expected_stream[phase][received_count[phase]][8 * index +: 8]) begin
+                byte_mismatches[phase]++;
+              end
+            end
             if (stream_errors <= 8) begin
               fail($sformatf("phase %0d block %0d word %0d: received %h, expected %h", phase,
                              received_count[phase] / BLOCK_WORDS, received_count[phase] % BLOCK_WORDS,
@@ -1046,15 +1186,31 @@
   // The weight of one tone per phase toggles while the frame runs, and every
   // write is read back at once. A write-back of the whole channel word by a
   // sweep would bring the old map back.
+  // With test_at_idle, STATUS is read with every map write, and a memory
+  // test start is written as soon as every phase reads idle after the frame.
   bit map_writer_run  = 1'b0;
   bit map_writer_done = 1'b0;
   int map_writes      = 0;
+  bit test_at_idle    = 1'b0;
+
+  // SWEEP_TONES read by the map writer, with the clk_core edges that bound
+  // each read
+  localparam int RATE_SAMPLES = 4096;
+
+  int          rate_count = 0;
+  logic [31:0] rate_tones      [RATE_SAMPLES];
+  longint      rate_first_edge [RATE_SAMPLES];
+  longint      rate_last_edge  [RATE_SAMPLES];
 
   task automatic map_writer();
     int          phase;
     int          tone;
+    int          tones_slot;
+    int          status_slot;
+    bit          frame_seen;
     logic [31:0] value;
     map_writes = 0;
+    frame_seen = 1'b0;
     while (map_writer_run) begin
       phase = map_writes % 3;
       tone  = 100 + phase;
@@ -1063,7 +1219,21 @@
         script_chain = 1'b1;
         host_write(channel_address(phase, tone, TONE_MAP), value);
         host_check(channel_address(phase, tone, TONE_MAP), value, "TONE_MAP written during the frame");
+        tones_slot  = host_read(SWEEP_TONES_ADDR);
+        status_slot = host_read(STATUS_ADDR);
         run_script();
+        if (rate_count < RATE_SAMPLES) begin
+          rate_tones[rate_count]      = operation_result[tones_slot];
+          rate_first_edge[rate_count] = operation_first_edge[tones_slot];
+          rate_last_edge[rate_count]  = operation_last_edge[tones_slot];
+          rate_count++;
+        end
+        if (test_at_idle && operation_result[status_slot][5:0] !== 6'h0) begin
+          frame_seen = 1'b1;
+        end else if (test_at_idle && frame_seen) begin
+          start_test_at_idle("at once when every phase read idle");
+          break;
+        end
       end
       map_writes++;
     end
@@ -1085,7 +1255,8 @@
         case_start_offset[phase] += lag_samples;
       end
     end
-    watchdog_ns = 1.5e6 + 1.3 * (afe_count + 4 * lag_samples) * 10 * AFE_PERIOD_NS + (test_first ? 0.3e6 : 0.0);
+    watchdog_ns = 1.5e6 + 1.3 * (afe_count + 4 * lag_samples) * 10 * AFE_PERIOD_NS + (test_first ? 0.3e6 : 0.0) +
+                  (test_at_idle ? 0.5e6 : 0.0) + ((held_test_phase >= 0) ? 1.0e6 : 0.0);
     bring_up();
     if (test_first) begin
       run_test_before_case();
@@ -1096,6 +1267,9 @@
       run_script();
     end
     stream_compare = 1'b1;
+    if (held_test_phase >= 0) begin
+      dec_ready = 1'b0;
+    end
     lanes_start(LANES_CASE);
     if (lowered_phase >= 0) begin
       fork
@@ -1111,7 +1285,13 @@
     if (test_first) begin
       refuse_running_start();
     end
-    wait_stream(2000);
+    if (idle_writes) begin
+      write_channel_at_idle();
+    end
+    if (held_test_phase >= 0) begin
+      hold_block_over_test(held_test_phase);
+    end
+    wait_stream((held_test_phase >= 0) ? 6000 : 2000);
     if (lowered_phase >= 0) begin
       wait (lowered_done);
     end
@@ -1125,6 +1305,20 @@
       $display("phase %0d: %0d of %0d stream words, %0d differ, %0d blocks with dec_error", phase,
                received_count[phase], expected_count[phase], word_mismatches[phase], block_errors[phase]);
     end
+    for (int phase = 0; phase < phase_total; phase++) begin
+      if (case_gain[phase] >= 0 && (word_mismatches[phase] > 0 || block_errors[phase] > 0 ||
+                                    received_count[phase] != expected_count[phase])) begin
+        fail($sformatf("full-scale frame at AFE gain code %0d on phase %0d not decoded: %0d of %0d words received, %0d blocks with dec_error, %0d of %0d bytes wrong",
+                       case_gain[phase], phase, received_count[phase], expected_count[phase], block_errors[phase],
+                       byte_mismatches[phase], BLOCK_BYTES * expected_count[phase] / BLOCK_WORDS));
+      end
+    end
+    if (test_at_idle || held_test_phase >= 0) begin
+      finish_test_at_idle();
+    end
+    if (idle_writes) begin
+      check_idle_words("after the other phases ended");
+    end
 
     // The first word after reset is word 0 of the case, and no word is lost
     for (int phase = 0; phase < phase_total; phase++) begin
@@ -1152,6 +1346,9 @@
       if (tones_per_cycle < 1.0) begin
         fail($sformatf("eq_tones_per_cycle %0.4f below 1.0", tones_per_cycle));
       end
+      if (sweep_counts_whole(operation_result[tones], operation_result[cycles])) begin
+        measure_sweep_rate();
+      end
       if (operation_result[tones] < 32'(3 * TONES * case_frame_symbols[0])) begin
         fail($sformatf("SWEEP_TONES %0d below three phases of %0d symbols", operation_result[tones],
                        case_frame_symbols[0]));
@@ -2070,6 +2267,11 @@
     for (int phase = 0; phase < phase_total; phase++) begin
       first_slot[phase] = host_read(phase_address(phase, SAMPLE_FIRST));
       count_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
+    end
+
+    // More than one word period apart, so that every count has risen
+    host_pause(16);
+    for (int phase = 0; phase < phase_total; phase++) begin
       later_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
     end
     run_script();
@@ -2368,7 +2570,7 @@
   //============================================================================
   // LMS update on a known tone
   //============================================================================
-  // Phase 0 receives the cosine of tone_word, so Y[0] is about 44 + 44j and
+  // Phase 0 receives the cosine of tone_word, so Y[0] is about 175 + 175j and
   // every other Y[k] is 0 or near it. Tone 0 starts from W = 3 - j and W stays below
   // 36 in each part, so W Y / 2^14 lies in [0, 1/2) in both parts and Z, and
   // with it R, is exactly 0 whatever the rounding. The update
@@ -3024,6 +3226,322 @@
   endtask
 
   //============================================================================
+  // Channel words written at the end of a frame
+  //============================================================================
+  // Once STATUS shows the phase idle, every word of its channel array is
+  // written at once and read back, and W is read again after the other
+  // phases have ended. No sweep may write W after the phase reads idle.
+  localparam int IDLE_PHASE = 0;
+
+  bit          idle_writes = 1'b0;
+  logic [47:0] idle_word [TONES];
+  realtime     idle_time;
+  realtime     idle_write_time [TONES];
+
+  // The map keeps the tone active, so a sweep after idle would adapt W
+  function automatic logic [47:0] idle_channel_word(input int tone);
+    logic [47:0] pattern;
+    pattern = channel_pattern(IDLE_PHASE, tone, 3);
+    return {channel_words[IDLE_PHASE][tone][47:40] ^ 8'h01, pattern[39:0]};
+  endfunction
+
+  // STATUS is polled back to back from the phase's frame_done on, until the
+  // phase reads idle
+  task automatic wait_phase_idle(input int phase);
+    int         slot;
+    int         limit;
+    logic [1:0] state;
+    limit = afe_count + 4 * lag_samples + 2000;
+    slot  = host_read(INT_STATUS_ADDR);
+    run_script();
+    while (operation_result[slot][phase] !== 1'b1 && lane_word < limit) begin
+      wait_core(POLL_CYCLES);
+      slot = host_read(INT_STATUS_ADDR);
+      run_script();
+    end
+    do begin
+      slot = host_read(STATUS_ADDR);
+      run_script();
+      state = operation_result[slot][2 * phase +: 2];
+    end while (state !== 2'b00 && lane_word < limit);
+    if (state !== 2'b00) begin
+      fail($sformatf("phase %0d did not read idle after its frame: STATUS %h", phase, operation_result[slot]));
+    end
+    idle_time = operation_time[slot];
+    $display("phase %0d read idle at %0.3f ns, AFE word %0d", phase, idle_time, lane_word);
+  endtask
+
+  task automatic check_idle_words(input string when);
+    int          first;
+    int          w_differ;
+    int          map_differ;
+    int          example;
+    logic [39:0] seen;
+    logic [39:0] example_seen;
+    script_chain = 1'b1;
+    first = script_count;
+    for (int tone = 0; tone < tone_total; tone++) begin
+      void'(host_read(channel_address(IDLE_PHASE, tone, TONE_MAP)));
+      void'(host_read(channel_address(IDLE_PHASE, tone, W_REAL)));
+      void'(host_read(channel_address(IDLE_PHASE, tone, W_IMAG)));
+    end
+    run_script();
+    w_differ   = 0;
+    map_differ = 0;
+    example    = -1;
+    for (int tone = 0; tone < tone_total; tone++) begin
+      if (operation_result[first + 3 * tone] !== {24'h0, idle_word[tone][47:40]}) begin
+        map_differ++;
+      end
+      seen = {operation_result[first + 3 * tone + 2][19:0], operation_result[first + 3 * tone + 1][19:0]};
+      if (operation_result[first + 3 * tone + 1] !== sign_extend(idle_word[tone][19:0]) ||
+          operation_result[first + 3 * tone + 2] !== sign_extend(idle_word[tone][39:20])) begin
+        if (example < 0) begin
+          example      = tone;
+          example_seen = seen;
+        end
+        w_differ++;
+      end
+    end
+    $display("phase %0d channel words written when it read idle, %s: W differs on %0d tones, map on %0d",
+             IDLE_PHASE, when, w_differ, map_differ);
+    if (w_differ > 0) begin
+      fail($sformatf("W written after phase %0d read idle was overwritten, %s: %0d of %0d tones read a W other than written (tone %0d written (%0d, %0d) %0.1f us after idle, read (%0d, %0d))",
+                     IDLE_PHASE, when, w_differ, TONES, example, $signed(idle_word[example][19:0]),
+                     $signed(idle_word[example][39:20]), (idle_write_time[example] - idle_time) / 1000.0,
+                     $signed(example_seen[19:0]), $signed(example_seen[39:20])));
+    end
+    if (map_differ > 0) begin
+      fail($sformatf("TONE_MAP written after phase %0d read idle, %s: %0d of %0d tones read a map other than written",
+                     IDLE_PHASE, when, map_differ, TONES));
+    end
+  endtask
+
+  task automatic write_channel_at_idle();
+    int first;
+    wait_phase_idle(IDLE_PHASE);
+    script_chain = 1'b1;
+    first = script_count;
+    for (int tone = 0; tone < tone_total; tone++) begin
+      idle_word[tone] = idle_channel_word(tone);
+      host_write(channel_address(IDLE_PHASE, tone, TONE_MAP), {24'h0, idle_word[tone][47:40]});
+      host_write(channel_address(IDLE_PHASE, tone, W_REAL), sign_extend(idle_word[tone][19:0]));
+      host_write(channel_address(IDLE_PHASE, tone, W_IMAG), sign_extend(idle_word[tone][39:20]));
+    end
+    run_script();
+    for (int tone = 0; tone < tone_total; tone++) begin
+      idle_write_time[tone] = operation_time[first + 3 * tone + 1];
+    end
+    check_idle_words("read back at once");
+  endtask
+
+  //============================================================================
+  // Memory test start at the end of a frame
+  //============================================================================
+  // Blocks can still be in the datapath when every phase reads idle, so the
+  // start must be refused, or wait until they have left, and every block
+  // must leave intact. A start once the stream is complete must be taken.
+  localparam logic [31:0] IDLE_TEST_CONTROL  = 32'h03FF0001;
+  localparam real         HELD_TEST_DELAY_NS = 300000.0;
+
+  int    held_test_phase = -1;
+  bit    idle_test_sent  = 1'b0;
+  bit    idle_test_taken = 1'b0;
+  int    idle_test_blocks;
+  string idle_test_when;
+
+  function automatic string response_name(input bit taken);
+    string name;
+    name = taken ? "OKAY" : "ERROR";
+    return name;
+  endfunction
+
+  function automatic string taken_name(input bit taken);
+    string name;
+    name = taken ? "taken" : "refused";
+    return name;
+  endfunction
+
+  function automatic string test_when();
+    string name;
+    name = idle_test_taken ? idle_test_when : "after the stream was complete";
+    return name;
+  endfunction
+
+  function automatic int blocks_not_sent();
+    int blocks;
+    blocks = 0;
+    for (int phase = 0; phase < phase_total; phase++) begin
+      if (expected_count[phase] > received_count[phase]) begin
+        blocks += (expected_count[phase] - received_count[phase] + BLOCK_WORDS - 1) / BLOCK_WORDS;
+      end
+    end
+    return blocks;
+  endfunction
+
+  task automatic start_test_at_idle(input string when);
+    int slot;
+    idle_test_when   = when;
+    idle_test_blocks = blocks_not_sent();
+    test_control     = IDLE_TEST_CONTROL;
+    test_issue_edge  = core_edges;
+    slot = host_operation(OP_BUS, 1'b1, NONSEQ, MBIST_CTRL_ADDR, 1'b1, WORD, IDLE_TEST_CONTROL, 1'b0, 1'b0, 32'h0,
+                          32'h0, "memory test start at the end of a frame");
+    operation[slot].any = 1'b1;
+    run_script();
+    test_start_edge = core_edges;
+    idle_test_sent  = 1'b1;
+    idle_test_taken = (operation_response[slot] === 1'b0);
+    $display("memory test start %s, %0d blocks not yet sent: %s", when, idle_test_blocks,
+             response_name(idle_test_taken));
+  endtask
+
+  // Polls MBIST_STATUS until done, for at most limit cycles
+  task automatic wait_test_done(input int limit, output logic [31:0] status);
+    int     slot;
+    longint begin_edge;
+    begin_edge = core_edges;
+    do begin
+      wait_core(POLL_CYCLES);
+      slot = host_read(MBIST_STATUS_ADDR);
+      run_script();
+      status = operation_result[slot];
+    end while (status[1] !== 1'b1 && core_edges < begin_edge + limit);
+  endtask
+
+  // The phase's one block waits at the stream with dec_ready low
+  task automatic hold_block_over_test(input int phase);
+    logic [31:0] status;
+    wait_phase_idle(phase);
+    #(HELD_TEST_DELAY_NS);
+    start_test_at_idle($sformatf("300 us after phase %0d read idle, with dec_ready low", phase));
+    if (idle_test_taken) begin
+      wait_test_done(TEST_LONG + 2000, status);
+    end
+    @(posedge clk_core);
+    #(DRIVE_NS);
+    dec_ready = 1'b1;
+  endtask
+
+  task automatic finish_test_at_idle();
+    logic [31:0] status;
+    int          slot;
+    if (!idle_test_sent) begin
+      fail("no memory test start was written at the end of the frame");
+      return;
+    end
+    for (int phase = 0; phase < phase_total; phase++) begin
+      if (expected_count[phase] > 0 && (word_mismatches[phase] > 0 || block_errors[phase] > 0)) begin
+        fail($sformatf("memory test start %s %s with %0d blocks not yet sent: phase %0d then sent %0d blocks with dec_error and %0d of %0d bytes wrong",
+                       idle_test_when, taken_name(idle_test_taken), idle_test_blocks, phase,
+                       block_errors[phase], byte_mismatches[phase], BLOCK_BYTES * expected_count[phase] / BLOCK_WORDS));
+      end
+    end
+
+    // A refused start stores nothing and starts no test
+    if (!idle_test_taken) begin
+      host_check(MBIST_STATUS_ADDR, 32'h0, "MBIST_STATUS after a start refused at the end of a frame");
+      run_script();
+      mbist_start(IDLE_TEST_CONTROL);
+    end
+    wait_test_done(TEST_LONG + 4000, status);
+    slot = host_read(MBIST_CYCLES_ADDR);
+    host_write(INT_STATUS_ADDR, MBIST_DONE);
+    run_script();
+    $display("memory test after the frame: MBIST_STATUS %h, MBIST_CYCLES %0d", status, operation_result[slot]);
+    if (status !== mbist_status(1'b0, 1'b1, 13'h0) || operation_result[slot] !== 32'(TEST_LONG)) begin
+      fail($sformatf("memory test started %s: MBIST_STATUS %h (fail %s), MBIST_CYCLES %0d once the stream was complete, expected a pass in %0d cycles",
+                     test_when(), status,
+                     fail_names(status[28:16]), operation_result[slot], TEST_LONG));
+    end
+  endtask
+
+  //============================================================================
+  // Sweep counts
+  //============================================================================
+  // A full sweep serves 3 x 256 tones, one per cycle, and the frame's symbols
+  // give the number of full sweeps. The symbol under way when the frame ends
+  // may add one.
+  function automatic bit sweep_counts_whole(input logic [31:0] tones, input logic [31:0] cycles);
+    int sweeps;
+    sweeps = int'(tones / (3 * TONES));
+    $display("full sweeps %0d, %0d tones and %0d cycles each", sweeps, int'(tones) / ((sweeps > 0) ? sweeps : 1),
+             int'(cycles) / ((sweeps > 0) ? sweeps : 1));
+    if (cycles !== tones) begin
+      fail($sformatf("equalizer throughput: SWEEP_CYCLES %0d and SWEEP_TONES %0d differ, so full sweeps held cycles without a tone",
+                     cycles, tones));
+    end
+    if (tones % (3 * TONES) != 0 || sweeps < case_frame_symbols[0] || sweeps > case_frame_symbols[0] + 1) begin
+      fail($sformatf("equalizer throughput: SWEEP_TONES %0d is not %0d tones in each of %0d or %0d full sweeps",
+                     tones, 3 * TONES, case_frame_symbols[0], case_frame_symbols[0] + 1));
+      return 1'b0;
+    end
+    return cycles === tones;
+  endfunction
+
+  // Within a full sweep SWEEP_TONES rises by one for every tone. The first
+  // and the last read inside each sweep bound its rate in tones per clk_core
+  // cycle, by the edges around the two reads.
+  int  rate_sweeps;
+  real rate_low;
+  real rate_high;
+
+  function automatic void add_sweep_rate(input int first, input int last);
+    logic [31:0] rise;
+    longint      shortest;
+    longint      longest;
+    real         low;
+    real         high;
+    rise     = rate_tones[last] - rate_tones[first];
+    shortest = rate_first_edge[last] - rate_last_edge[first];
+    longest  = rate_last_edge[last] - rate_first_edge[first];
+    low      = real'(rise) / real'(longest);
+    high     = (shortest > 0) ? real'(rise) / real'(shortest) : 1.0e9;
+    rate_sweeps++;
+    rate_low  = (low > rate_low) ? low : rate_low;
+    rate_high = (high < rate_high) ? high : rate_high;
+    if (high < 1.0) begin
+      fail($sformatf("equalizer throughput: SWEEP_TONES rose from %0d to %0d in %0d to %0d clk_core cycles inside a full sweep, fewer than one tone per cycle",
+                     rate_tones[first], rate_tones[last], shortest, longest));
+    end
+  endfunction
+
+  task automatic measure_sweep_rate();
+    int first;
+    int last;
+    rate_sweeps = 0;
+    rate_low    = 0.0;
+    rate_high   = 1.0e9;
+    first       = -1;
+    last        = -1;
+    for (int index = 0; index < rate_count; index++) begin
+      if (rate_tones[index] % (3 * TONES) == 0) begin
+        if (last > first) begin
+          add_sweep_rate(first, last);
+        end
+        first = -1;
+        last  = -1;
+      end else if (first >= 0 && rate_tones[index] / (3 * TONES) == rate_tones[first] / (3 * TONES)) begin
+        last = index;
+      end else begin
+        if (last > first) begin
+          add_sweep_rate(first, last);
+        end
+        first = index;
+        last  = index;
+      end
+    end
+    if (last > first) begin
+      add_sweep_rate(first, last);
+    end
+    $display("equalizer rate against clk_core: %0.3f to %0.3f tones per cycle over %0d full sweeps",
+             rate_low, rate_high, rate_sweeps);
+    if (rate_sweeps < case_frame_symbols[0] / 2) begin
+      fail($sformatf("equalizer throughput: SWEEP_TONES read twice inside only %0d full sweeps", rate_sweeps));
+    end
+  endtask
+
+  //============================================================================
   // Run selection
   //============================================================================
   initial begin
@@ -3039,10 +3557,25 @@
       lag_samples = 0;
     end
     case (test_name)
-      "workload":      run_decoding("workload", -1, 1'b1);
-      "lagged_phases": run_decoding("workload", -1, 1'b0);
+      "workload": begin
+        case_gain    = '{0, 4, 7};
+        test_at_idle = 1'b1;
+        run_decoding("workload", -1, 1'b1);
+      end
+      "lagged_phases": begin
+        if (lag_mask == 6) begin
+          case_gain   = '{1, 5, 3};
+          idle_writes = 1'b1;
+        end else begin
+          case_gain = '{2, 6, 7};
+        end
+        run_decoding("workload", -1, 1'b0);
+      end
       "offset_phases": run_decoding("offset_phases", -1, 1'b0, 1'b1);
-      "mixed_maps":    run_decoding("mixed_maps", 1, 1'b0);
+      "mixed_maps": begin
+        held_test_phase = 1;
+        run_decoding("mixed_maps", 1, 1'b0);
+      end
       "drift": begin
         lowered_phase = 1;
         run_decoding("drift", -1, 1'b0);
