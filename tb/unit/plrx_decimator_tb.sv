//------------------------------------------------------------------------------
// plrx_decimator_tb.sv
// Unit testbench of the decimator and symbol framing
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_decimator_tb;

  localparam real PERIOD = 8.333;
  localparam int WORD_SPACING = 25;
  localparam int TAPS = 65;
  localparam real PI = 3.14159265358979;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [2:0]       fifo_empty;
  logic [2:0][19:0] fifo_data;
  logic [2:0]       fifo_read;
  logic [2:0]       cfg_phase_enable = '0;
  logic [2:0]       cfg_arm = '0;
  logic [2:0][15:0] cfg_start_offset = '0;
  logic [2:0][7:0]  cfg_prefix_length = '0;
  logic [2:0]       frame_done = '0;
  logic [2:0]       phase_armed;
  logic [2:0]       phase_running;
  logic [2:0]       deadline_miss;
  logic             sample_write;
  logic [1:0]       sample_phase;
  logic [8:0]       sample_address;
  logic [31:0]      sample_data;
  logic             symbol_valid;
  logic [1:0]       symbol_phase;
  logic             symbol_half;
  logic [1:0]       symbol_kind;
  logic [2:0]       symbol_urgent;
  logic [2:0]       half_release = '0;

  plrx_decimator dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  //============================================================================
  // Reference filter, written from the documented arithmetic
  //============================================================================
  const int coefficient[33] = '{
    -6, -17, -11, 6, 31, 79, 56, 20, -63, -192, -148, -88, 105, 381, 316, 233,
    -154, -683, -605, -515, 203, 1173, 1120, 1077, -245, -2097, -2229, -2489,
    273, 5075, 7293, 14422, 11297
  };

  localparam int MAX_WORDS = 40000;
  int words[3][MAX_WORDS];
  int saturations = 0;

  // floor(sample * 2^(7-g) / 32), gain codes above 7 taken as 7
  function automatic int compensate(input logic [19:0] word);
    int gain;
    longint x;
    gain = (word[19:16] > 4'd7) ? 7 : int'(word[19:16]);
    x = longint'($signed(word[15:0])) * (longint'(1) << (7 - gain));
    return int'(x >>> 5);
  endfunction

  function automatic int history_value(input int phase, input int n);
    if (n < 0) return 0;
    return compensate(20'(words[phase][n]));
  endfunction

  // exp(-j pi n / 4) with 1/sqrt(2) taken out of odd n
  function automatic int mixer_real(input int n);
    case (n & 7)
      0, 1, 7: return 1;
      3, 4, 5: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int mixer_imag(input int n);
    case (n & 7)
      5, 6, 7: return 1;
      1, 2, 3: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int saturate(input longint sum);
    longint scaled;
    scaled = (sum + (longint'(1) << 17)) >>> 18;
    if (scaled > 32767 || scaled < -32768) saturations++;
    if (scaled > 32767) return 32767;
    if (scaled < -32768) return -32768;
    return int'(scaled);
  endfunction

  function automatic logic [31:0] reference(input int phase, input int m);
    longint sum_real;
    longint sum_imag;
    int newest;
    sum_real = 0;
    sum_imag = 0;
    newest = 4 * m + 3;
    for (int tap = 0; tap < TAPS; tap++) begin
      int n;
      int folded;
      n = newest - tap;
      folded = (tap <= 32) ? tap : TAPS - 1 - tap;
      sum_real += longint'(mixer_real(n) * history_value(phase, n)) * coefficient[folded];
      sum_imag += longint'(mixer_imag(n) * history_value(phase, n)) * coefficient[folded];
    end
    return {16'(saturate(sum_real)), 16'(saturate(sum_imag))};
  endfunction

  //============================================================================
  // Input words
  //============================================================================
  // Phase 0: full-scale passband tone at gain 0, then random words.
  // Phase 1: full-scale tone that mixes into the stopband, then random words.
  // Phase 2: random words and gain codes, with a pattern that saturates.
  localparam int TONE_WORDS = 3000;
  localparam int SATURATION_OUTPUT = 400;

  function automatic logic [19:0] make_word(input int phase, input int n);
    real value;
    if (phase == 0 && n < TONE_WORDS) begin
      value = 32767.0 * $cos(2.0 * PI * 700.0e3 / 4.8e6 * n);
      return {4'd0, 16'($rtoi(value + ((value >= 0) ? 0.5 : -0.5)))};
    end
    if (phase == 1 && n < TONE_WORDS) begin
      value = 32767.0 * $cos(2.0 * PI * 1.4e6 / 4.8e6 * n);
      return {4'd0, 16'($rtoi(value + ((value >= 0) ? 0.5 : -0.5)))};
    end
    if (phase == 2) begin
      int distance;
      distance = 4 * SATURATION_OUTPUT + 3 - n;
      if (distance >= 0 && distance < TAPS) begin
        int folded;
        int sign;
        folded = (distance <= 32) ? distance : TAPS - 1 - distance;
        sign = mixer_real(n) * coefficient[folded];
        return {4'd0, (sign >= 0) ? 16'h7fff : 16'h8000};
      end
    end
    return 20'($urandom());
  endfunction

  int word_timer[3] = '{0, 8, 17};
  int queue_peak[3] = '{0, 0, 0};
  logic [19:0] fifo_words[3][64];
  int fifo_head[3] = '{0, 0, 0};
  int fifo_count[3] = '{0, 0, 0};
  int pushed[3] = '{0, 0, 0};

  initial begin
    fifo_empty = '1;
    fifo_data = '0;
  end

  // Pops are decided on the values before the edge and applied just after it
  initial begin
    forever begin
      logic [2:0] pop;
      @(posedge clk);
      pop = fifo_read;
      #0.1;
      if (rst_n) begin
        for (int phase = 0; phase < 3; phase++) begin
          if (pop[phase] === 1'bx) fail("fifo_read unknown");
          if (pop[phase] === 1'b1 && fifo_count[phase] == 0) fail("read of an empty FIFO");
          if (pop[phase] === 1'b1) begin
            fifo_head[phase] = (fifo_head[phase] + 1) % 64;
            fifo_count[phase]--;
          end
          word_timer[phase] = word_timer[phase] + 1;
          if (word_timer[phase] == WORD_SPACING) begin
            logic [19:0] word;
            word_timer[phase] = 0;
            word = make_word(phase, pushed[phase]);
            if (pushed[phase] < MAX_WORDS) words[phase][pushed[phase]] = int'(word);
            fifo_words[phase][(fifo_head[phase] + fifo_count[phase]) % 64] = word;
            fifo_count[phase]++;
            pushed[phase]++;
          end
          if (fifo_count[phase] > queue_peak[phase]) queue_peak[phase] = fifo_count[phase];
          if (fifo_count[phase] > 60) fail("FIFO model overrun");
          fifo_empty[phase] = fifo_count[phase] == 0;
          fifo_data[phase] = fifo_words[phase][fifo_head[phase]];
        end
      end
    end
  end

  //============================================================================
  // Frame tracking and write checks
  //============================================================================
  int     pending_model[3] = '{0, 0, 0};
  longint release_at[$];
  longint urgent_rise[3] = '{-1, -1, -1};
  longint urgent_lead_min = 1_000_000;
  int     misses[3] = '{0, 0, 0};
  int     miss_expected_count = 0;
  int     urgent_wait = 0;

  // next_output[p] is the decimated sample the next write of phase p must hold
  int  next_output[3];
  bit  resync[3];
  int  skip_samples[3];
  int  written[3];
  int  symbols[3];
  int  half_expected[3];
  int  kind_expected[3];
  longint last_write_cycle[3];
  int  amplitude_peak[3] = '{0, 0, 0};
  int  write_count = 0;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int index = 0; index < 8; index++) bit_reverse[index] = value[7 - index];
  endfunction

  function automatic int magnitude(input logic [15:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    return (signed_value < 0) ? -signed_value : signed_value;
  endfunction

  always @(posedge clk) begin
    if (rst_n && sample_write === 1'b1) begin
      int phase;
      int m;
      logic [31:0] want;
      phase = int'(sample_phase);
      write_count++;
      if (written[phase] == 0) begin
        if (pending_model[phase] >= 2) miss_expected_count++;
        if (urgent_rise[phase] >= 0) begin
          if (phase == 1 && cycle - urgent_rise[phase] < urgent_lead_min) begin
            urgent_lead_min = cycle - urgent_rise[phase];
          end
          urgent_rise[phase] = -1;
        end
      end
      if (resync[phase]) begin
        // After a re-arm, find the sample and hold to it from then on
        for (int guess = next_output[phase] - 4; guess < next_output[phase] + 400; guess++) begin
          if (guess >= 0 && reference(phase, guess) == sample_data) begin
            next_output[phase] = guess;
            break;
          end
        end
        resync[phase] = 1'b0;
      end
      m = next_output[phase];
      want = reference(phase, m);
      if (sample_data !== want) begin
        fail($sformatf("phase %0d sample %0d: %h, expected %h", phase, m, sample_data, want));
      end
      if (sample_address !== {half_expected[phase][0], bit_reverse(8'(written[phase]))}) begin
        fail($sformatf("phase %0d address %h, expected half %0d index %0d",
                       phase, sample_address, half_expected[phase], written[phase]));
      end
      if (m >= 30 && 4 * m + 3 < TONE_WORDS && phase < 2) begin
        if (magnitude(sample_data[31:16]) > amplitude_peak[phase]) amplitude_peak[phase] = magnitude(sample_data[31:16]);
        if (magnitude(sample_data[15:0]) > amplitude_peak[phase]) amplitude_peak[phase] = magnitude(sample_data[15:0]);
      end
      if (cycle - last_write_cycle[phase] < 60) fail("writes of one phase too close");
      last_write_cycle[phase] = cycle;
      written[phase]++;
      next_output[phase] = m + 1;
      if (written[phase] == 256) begin
        written[phase] = 0;
        next_output[phase] = m + 1 + skip_samples[phase];
      end
    end
  end

  // Symbol events
  always @(posedge clk) begin
    if (rst_n && symbol_valid === 1'b1) begin
      int phase;
      phase = int'(symbol_phase);
      if (written[phase] != 0) fail("symbol_valid before the 256th write");
      if (symbol_half !== half_expected[phase][0]) fail($sformatf("phase %0d symbol half", phase));
      if (symbol_kind !== 2'(kind_expected[phase])) begin
        fail($sformatf("phase %0d kind %0d, expected %0d", phase, symbol_kind, kind_expected[phase]));
      end
      half_expected[phase] ^= 1;
      if (kind_expected[phase] < 3) kind_expected[phase]++;
      symbols[phase]++;
    end
  end

  //============================================================================
  // Equalizer model: releases of the older half
  //============================================================================
  // Phase 0 releases 3,000 cycles after each symbol. Phase 1 releases only
  // when symbol_urgent asks for it. Phase 2 never releases.
  always @(posedge clk) begin
    half_release <= '0;
    if (rst_n) begin
      if (symbol_valid === 1'b1) begin
        pending_model[symbol_phase]++;
        if (symbol_phase == 2'd0) release_at.push_back(cycle + 3000);
      end
      if (release_at.size() != 0 && cycle >= release_at[0]) begin
        void'(release_at.pop_front());
        half_release[0] <= 1'b1;
        pending_model[0]--;
      end
      if (symbol_urgent[1]) begin
        urgent_wait++;
        if (urgent_wait == 200) begin
          half_release[1] <= 1'b1;
          pending_model[1]--;
        end
      end else begin
        urgent_wait = 0;
      end
      for (int phase = 0; phase < 3; phase++) begin
        if (symbol_urgent[phase] === 1'b1 && urgent_rise[phase] < 0) urgent_rise[phase] = cycle;
        if (deadline_miss[phase] === 1'b1) misses[phase]++;
      end
      if (symbol_urgent[0] === 1'b1) fail("phase 0 urgent while its halves are released");
    end
  end

  //============================================================================
  // Sequence
  //============================================================================
  task automatic arm(input int phase, input int offset, input int prefix);
    cfg_start_offset[phase] = 16'(offset);
    cfg_prefix_length[phase] = 8'(prefix);
    cfg_phase_enable[phase] = 1'b1;
    @(posedge clk) #0.1;
    cfg_arm[phase] = 1'b1;
    @(posedge clk) #0.1;
    cfg_arm[phase] = 1'b0;
    skip_samples[phase] = prefix - 8;
    written[phase] = 0;
    kind_expected[phase] = 0;
  endtask

  initial begin
    for (int phase = 0; phase < 3; phase++) begin
      next_output[phase] = 0;
      resync[phase] = 1'b0;
      written[phase] = 0;
      symbols[phase] = 0;
      half_expected[phase] = 0;
      kind_expected[phase] = 0;
      last_write_cycle[phase] = -1000;
    end

    #(PERIOD * 3.3);
    rst_n = 1'b1;
    if (^{phase_armed, phase_running, symbol_urgent, sample_write, symbol_valid} === 1'bx) begin
      fail("unknown control output after reset");
    end

    // Arm before the first word, so sample 0 is the output at word 3
    arm(0, 0, 8);
    arm(1, 5, 30);
    arm(2, 93, 12);
    next_output[0] = 0 + 0;
    next_output[1] = 5 + 22;
    next_output[2] = 93 + 4;
    @(posedge clk) #0.1;
    if (phase_armed !== 3'b111) fail("phases not armed");

    // A second arm while running is ignored
    wait (phase_running[1] === 1'b1);
    @(posedge clk) #0.1 cfg_arm[1] = 1'b1;
    @(posedge clk) #0.1 cfg_arm[1] = 1'b0;

    // End phase 0 after its fourth symbol: frame_done during symbol 3
    wait (symbols[0] == 3 && written[0] == 100);
    @(posedge clk) #0.1 frame_done[0] = 1'b1;
    @(posedge clk) #0.1 frame_done[0] = 1'b0;
    wait (symbols[0] == 4);
    repeat (300) @(posedge clk);
    if (phase_running[0] !== 1'b0 || phase_armed[0] !== 1'b0) fail("phase 0 did not stop");
    begin
      int writes_before;
      writes_before = symbols[0] * 256 + written[0];
      repeat (3000) @(posedge clk);
      if (symbols[0] * 256 + written[0] != writes_before) fail("phase 0 wrote while idle");
    end

    // Clearing enable while armed returns to idle
    cfg_phase_enable[0] = 1'b0;
    repeat (2) @(posedge clk);
    arm(0, 20000, 8);
    cfg_phase_enable[0] = 1'b0;
    repeat (3) @(posedge clk);
    if (phase_armed[0] !== 1'b0) fail("armed phase stayed armed without enable");

    // Re-arm phase 0 and find its samples again
    arm(0, 7, 8);
    resync[0] = 1'b1;
    next_output[0] = (pushed[0] - 3) / 4 + 7;
    wait (symbols[0] == 6);

    repeat (2000) @(posedge clk);
    $display("symbols: %0d %0d %0d, writes %0d", symbols[0], symbols[1], symbols[2], write_count);
    $display("tone peaks: passband %0d (about 16384), stopband %0d", amplitude_peak[0], amplitude_peak[1]);
    $display("FIFO peaks: %0d %0d %0d words", queue_peak[0], queue_peak[1], queue_peak[2]);
    $display("deadline misses: %0d %0d %0d, expected %0d in phase 2", misses[0], misses[1], misses[2],
             miss_expected_count);
    $display("shortest urgency lead of phase 1: %0d cycles", urgent_lead_min);
    $display("saturated outputs in the reference: %0d", saturations);

    if (amplitude_peak[0] < 16000 || amplitude_peak[0] > 16800) fail("passband gain");
    if (amplitude_peak[1] > 40) fail("stopband attenuation");
    if (queue_peak[0] > 6 || queue_peak[1] > 6 || queue_peak[2] > 6) fail("FIFO fill too high");
    if (misses[0] != 0 || misses[1] != 0) fail("deadline miss in a released phase");
    if (misses[2] != miss_expected_count || misses[2] < 2) fail("deadline misses of phase 2");
    if (urgent_lead_min < 900 || urgent_lead_min > 1100) fail("urgency lead");
    if (saturations == 0) fail("saturation not reached");
    if (symbols[1] < 4 || symbols[2] < 4) fail("too few symbols");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400_000);
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
