//------------------------------------------------------------------------------
// plrx_fft_tb.sv
// Unit testbench of the FFT against a software DFT
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module plrx_fft_tb;

  //============================================================================
  // Settings
  //============================================================================
  localparam real PERIOD_NS = 8.333;
  localparam real PI = 3.14159265358979323846;
  localparam int  TRANSFORM_CYCLES = 8 * 262;
  localparam int  START_CYCLES = 2;
  localparam real DFT_MAX_ERROR = 4.0;
  localparam real DFT_RMS_ERROR = 1.0;

  typedef enum {HALF_FREE, HALF_FILLING, HALF_FILLED, HALF_QUEUED, HALF_DONE} half_state_t;
  typedef enum {INPUT_TONE, INPUT_TWO_TONES, INPUT_RANDOM, INPUT_FULL_SCALE} input_kind_t;

  //============================================================================
  // Device under test
  //============================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        sample_write = 1'b0;
  logic [1:0]  sample_phase = '0;
  logic [8:0]  sample_address = '0;
  logic [31:0] sample_data = '0;
  logic        symbol_valid = 1'b0;
  logic [1:0]  symbol_phase = '0;
  logic        symbol_half = 1'b0;
  logic [1:0]  symbol_kind = '0;
  logic        xform_valid;
  logic [1:0]  xform_phase;
  logic        xform_half;
  logic [1:0]  xform_kind;
  logic        eq_read = 1'b0;
  logic [1:0]  eq_read_phase = '0;
  logic [8:0]  eq_read_address = '0;
  logic [31:0] eq_read_data;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  plrx_fft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_write   (sample_write),
    .sample_phase   (sample_phase),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .symbol_valid   (symbol_valid),
    .symbol_phase   (symbol_phase),
    .symbol_half    (symbol_half),
    .symbol_kind    (symbol_kind),
    .xform_valid    (xform_valid),
    .xform_phase    (xform_phase),
    .xform_half     (xform_half),
    .xform_kind     (xform_kind),
    .eq_read        (eq_read),
    .eq_read_phase  (eq_read_phase),
    .eq_read_address(eq_read_address),
    .eq_read_data   (eq_read_data)
  );

  //============================================================================
  // Bench state
  //============================================================================
  int errors = 0;
  int cycle = 0;

  half_state_t half_state [3][2];
  input_kind_t half_input [3][2];
  int          sample_real [3][2][256];
  int          sample_imag [3][2][256];
  int          expect_real [3][2][256];
  int          expect_imag [3][2][256];
  int          tones_checked [3][2];
  int          next_tone [3][2];
  int          fill_count [3];
  int          fill_half [3];
  int          next_half [3];
  int          symbols_left [3];
  int          symbols_sent [3];
  int          transforms_done = 0;
  int          eq_reads_checked = 0;
  int          stall_cycles_seen = 0;

  // Traffic settings of the running section
  int  write_percent = 0;
  int  eq_percent = 0;
  int  eq_random_percent = 0;
  bit  hold_symbols = 1'b0;
  int  section_tone = 0;
  int  forced_input = -1;

  // Symbols in arrival order as the FFT must take them
  typedef struct {
    int phase;
    int half;
    int kind;
    int valid_cycle;
  } job_t;
  job_t job_queue [$];
  int   last_xform_cycle = -1000;

  // Per-phase running count of cycles in which the FFT loses a port
  int   conflict_total [3];
  int   conflict_history [3][int];

  // Equalizer reads in flight
  typedef struct {
    bit valid;
    int phase;
    int half;
    int address;
    int expect_real;
    int expect_imag;
    bit sequential;
  } eq_read_t;
  eq_read_t eq_pipe [2];

  // Symbols waiting for their valid pulse
  int pending_symbol_phase [$];

  //============================================================================
  // Reference arithmetic
  //============================================================================
  int twiddle_cos [128];
  int twiddle_sin [128];

  function automatic int bit_reverse(int value);
    int result = 0;
    for (int b = 0; b < 8; b++) begin
      result[7 - b] = value[b];
    end
    return result;
  endfunction

  int saturations = 0;

  function automatic int saturate16(longint value);
    if (value > 32767 || value < -32768) saturations++;
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int to_signed16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  task automatic build_twiddles();
    for (int k = 0; k < 128; k++) begin
      twiddle_cos[k] = int'(16384.0 * $cos(2.0 * PI * k / 256.0));
      twiddle_sin[k] = int'(16384.0 * $sin(2.0 * PI * k / 256.0));
    end
  endtask

  // Bit-exact model: in place, bit-reversed input, one rounding per stage
  task automatic model_fft(int phase, int half);
    int data_real [256];
    int data_imag [256];
    for (int n = 0; n < 256; n++) begin
      data_real[bit_reverse(n)] = sample_real[phase][half][n];
      data_imag[bit_reverse(n)] = sample_imag[phase][half][n];
    end
    for (int stage = 0; stage < 8; stage++) begin
      int span = 1 << stage;
      for (int i = 0; i < 128; i++) begin
        int j = i & (span - 1);
        int upper = ((i >> stage) << (stage + 1)) | j;
        int lower = upper + span;
        int k = (j << (7 - stage)) & 127;
        longint product_real = longint'(data_real[lower]) * twiddle_cos[k] + longint'(data_imag[lower]) * twiddle_sin[k];
        longint product_imag = longint'(data_imag[lower]) * twiddle_cos[k] - longint'(data_real[lower]) * twiddle_sin[k];
        longint scaled_real = longint'(data_real[upper]) * 16384;
        longint scaled_imag = longint'(data_imag[upper]) * 16384;
        data_real[upper] = saturate16((scaled_real + product_real + 16384) >>> 15);
        data_imag[upper] = saturate16((scaled_imag + product_imag + 16384) >>> 15);
        data_real[lower] = saturate16((scaled_real - product_real + 16384) >>> 15);
        data_imag[lower] = saturate16((scaled_imag - product_imag + 16384) >>> 15);
      end
    end
    for (int k = 0; k < 256; k++) begin
      expect_real[phase][half][k] = data_real[k];
      expect_imag[phase][half][k] = data_imag[k];
    end
  endtask

  // Bit-exact result against the DFT divided by 256
  task automatic check_against_dft(int phase, int half);
    real max_error = 0.0;
    real square_sum = 0.0;
    for (int k = 0; k < 256; k++) begin
      real sum_real = 0.0;
      real sum_imag = 0.0;
      for (int n = 0; n < 256; n++) begin
        real angle = -2.0 * PI * ((k * n) % 256) / 256.0;
        sum_real += sample_real[phase][half][n] * $cos(angle) - sample_imag[phase][half][n] * $sin(angle);
        sum_imag += sample_real[phase][half][n] * $sin(angle) + sample_imag[phase][half][n] * $cos(angle);
      end
      sum_real = sum_real / 256.0 - expect_real[phase][half][k];
      sum_imag = sum_imag / 256.0 - expect_imag[phase][half][k];
      if (sum_real < 0.0) sum_real = -sum_real;
      if (sum_imag < 0.0) sum_imag = -sum_imag;
      if (sum_real > max_error) max_error = sum_real;
      if (sum_imag > max_error) max_error = sum_imag;
      square_sum += sum_real * sum_real + sum_imag * sum_imag;
    end
    square_sum = $sqrt(square_sum / 512.0);
    if (max_error > DFT_MAX_ERROR || square_sum > DFT_RMS_ERROR) begin
      $display("ERROR: phase %0d half %0d differs from the DFT: max %f rms %f LSB", phase, half, max_error, square_sum);
      errors++;
    end else begin
      $display("dft: phase %0d half %0d %s max error %f rms %f LSB", phase, half, half_input[phase][half].name(),
               max_error, square_sum);
    end
  endtask

  // Symbol contents
  task automatic make_symbol(int phase, int half, input_kind_t kind);
    int tone = $urandom_range(0, 255);
    int other = $urandom_range(0, 255);
    real offset = $urandom_range(0, 359) * PI / 180.0;
    if (section_tone >= 0 && kind == INPUT_TONE) tone = section_tone;
    half_input[phase][half] = kind;
    for (int n = 0; n < 256; n++) begin
      real angle = 2.0 * PI * tone * n / 256.0 + offset;
      case (kind)
        INPUT_TONE: begin
          sample_real[phase][half][n] = int'(20000.0 * $cos(angle));
          sample_imag[phase][half][n] = int'(20000.0 * $sin(angle));
        end
        INPUT_TWO_TONES: begin
          sample_real[phase][half][n] = int'(9000.0 * $cos(angle) + 6000.0 * $cos(2.0 * PI * other * n / 256.0));
          sample_imag[phase][half][n] = int'(9000.0 * $sin(angle) - 6000.0 * $sin(2.0 * PI * other * n / 256.0));
        end
        INPUT_RANDOM: begin
          sample_real[phase][half][n] = $urandom_range(0, 32000) - 16000;
          sample_imag[phase][half][n] = $urandom_range(0, 32000) - 16000;
        end
        // Corners of the full-scale square rotate at a tone, so partial sums
        // reach 1.27 times full scale and saturate
        default: begin
          sample_real[phase][half][n] = ($cos(angle) >= 0.0) ? 32767 : -32768;
          sample_imag[phase][half][n] = ($sin(angle) >= 0.0) ? 32767 : -32768;
          if (n % 16 == 5) sample_real[phase][half][n] = $urandom_range(0, 65535) - 32768;
        end
      endcase
    end
  endtask

  function automatic input_kind_t pick_input(int index);
    case (index % 4)
      0: return INPUT_RANDOM;
      1: return INPUT_TONE;
      2: return INPUT_FULL_SCALE;
      default: return INPUT_TWO_TONES;
    endcase
  endfunction

  //============================================================================
  // Cycle driver
  //============================================================================
  task automatic clock_step();
    // Outputs are sampled and inputs driven just after the edge
    @(posedge clk);
    #1;
    cycle++;

    // Ports lost by the FFT in the cycle that just ended
    for (int p = 0; p < 3; p++) begin
      conflict_history[p][cycle - 1] = conflict_total[p];
      if ((sample_write && sample_phase == 2'(p)) || (eq_read && eq_read_phase == 2'(p))) begin
        conflict_total[p]++;
      end
    end

    observe_xform();
    observe_eq_read();
    drive_inputs();
  endtask

  task automatic observe_xform();
    job_t job;
    int   busy_start;
    int   stalls;
    if (!xform_valid) return;
    if (job_queue.size() == 0) begin
      $display("ERROR: cycle %0d xform_valid with no symbol queued", cycle);
      errors++;
      return;
    end
    job = job_queue.pop_front();
    if (xform_phase != 2'(job.phase) || xform_half != 1'(job.half) || xform_kind != 2'(job.kind)) begin
      $display("ERROR: cycle %0d transformed phase %0d half %0d kind %0d, expected phase %0d half %0d kind %0d",
               cycle, xform_phase, xform_half, xform_kind, job.phase, job.half, job.kind);
      errors++;
    end

    // Duration is the transform plus one cycle per lost port
    busy_start = job.valid_cycle + START_CYCLES;
    if (last_xform_cycle + 1 > busy_start) busy_start = last_xform_cycle + 1;
    stalls = conflict_total[job.phase] - conflict_history[job.phase][busy_start];
    if (cycle - busy_start != TRANSFORM_CYCLES + stalls) begin
      $display("ERROR: phase %0d half %0d took %0d cycles with %0d stalls, expected %0d", job.phase, job.half,
               cycle - busy_start, stalls, TRANSFORM_CYCLES + stalls);
      errors++;
    end
    stall_cycles_seen += stalls;
    last_xform_cycle = cycle;
    half_state[job.phase][job.half] = HALF_DONE;
    tones_checked[job.phase][job.half] = 0;
    next_tone[job.phase][job.half] = 0;
    transforms_done++;
  endtask

  task automatic observe_eq_read();
    eq_read_t read = eq_pipe[1];
    eq_pipe[1] = eq_pipe[0];
    eq_pipe[0].valid = 1'b0;
    if (!read.valid) return;
    eq_reads_checked++;
    if (to_signed16(eq_read_data[31:16]) != read.expect_real || to_signed16(eq_read_data[15:0]) != read.expect_imag) begin
      $display("ERROR: cycle %0d phase %0d half %0d address %0d read (%0d, %0d), expected (%0d, %0d)", cycle,
               read.phase, read.half, read.address, to_signed16(eq_read_data[31:16]), to_signed16(eq_read_data[15:0]),
               read.expect_real, read.expect_imag);
      errors++;
    end
    if (read.sequential) begin
      tones_checked[read.phase][read.half]++;
      if (tones_checked[read.phase][read.half] == 256) begin
        half_state[read.phase][read.half] = HALF_FREE;
      end
    end
  endtask

  task automatic drive_inputs();
    int candidates [$];
    int choice;
    int phase;
    int half;
    bit read_done = 1'b0;

    sample_write <= 1'b0;
    symbol_valid <= 1'b0;
    eq_read <= 1'b0;

    // Start filling a free half
    for (int p = 0; p < 3; p++) begin
      if (fill_count[p] < 0 && symbols_left[p] > 0 && half_state[p][next_half[p]] == HALF_FREE) begin
        fill_half[p] = next_half[p];
        fill_count[p] = 0;
        half_state[p][fill_half[p]] = HALF_FILLING;
        make_symbol(p, fill_half[p], (forced_input >= 0) ? input_kind_t'(forced_input) : pick_input(symbols_sent[p] + p));
      end
    end

    // Decimator write, one phase per cycle
    for (int p = 0; p < 3; p++) begin
      if (fill_count[p] >= 0) candidates.push_back(p);
    end
    if (candidates.size() > 0 && $urandom_range(0, 99) < write_percent) begin
      phase = candidates[$urandom_range(0, candidates.size() - 1)];
      half = fill_half[phase];
      sample_write <= 1'b1;
      sample_phase <= 2'(phase);
      sample_address <= {1'(half), 8'(bit_reverse(fill_count[phase]))};
      sample_data <= {16'(sample_real[phase][half][fill_count[phase]]), 16'(sample_imag[phase][half][fill_count[phase]])};
      fill_count[phase]++;
      if (fill_count[phase] == 256) begin
        fill_count[phase] = -1;
        half_state[phase][half] = HALF_FILLED;
        next_half[phase] = 1 - half;
        symbols_left[phase]--;
        if (!hold_symbols) pending_symbol_phase.push_back(phase);
      end
    end

    // Symbol valid after the last write, one per cycle. A phase holds its
    // next symbol back while its previous one waits, as the decimator's
    // symbol period guarantees.
    if (!hold_symbols) begin
      foreach (pending_symbol_phase[i]) begin
        bit waiting = 1'b0;
        foreach (job_queue[j]) begin
          if (job_queue[j].phase == pending_symbol_phase[i]) waiting = 1'b1;
        end
        if (!waiting) begin
          phase = pending_symbol_phase[i];
          pending_symbol_phase.delete(i);
          release_symbol(phase);
          break;
        end
      end
    end

    // Equalizer reads of transformed halves, in tone order
    candidates.delete();
    for (int p = 0; p < 3; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (half_state[p][h] == HALF_DONE && next_tone[p][h] < 256) candidates.push_back(2 * p + h);
      end
    end
    if (candidates.size() > 0 && $urandom_range(0, 99) < eq_percent) begin
      choice = candidates[$urandom_range(0, candidates.size() - 1)];
      issue_eq_read(choice / 2, choice % 2, next_tone[choice / 2][choice % 2], 1'b1);
      next_tone[choice / 2][choice % 2]++;
      read_done = 1'b1;
    end

    // Other reads of any stable half, transformed or filled
    candidates.delete();
    for (int p = 0; p < 3; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (half_state[p][h] == HALF_DONE || half_state[p][h] == HALF_FILLED) candidates.push_back(2 * p + h);
      end
    end
    if (!read_done && candidates.size() > 0 && $urandom_range(0, 99) < eq_random_percent) begin
      choice = candidates[$urandom_range(0, candidates.size() - 1)];
      issue_eq_read(choice / 2, choice % 2, $urandom_range(0, 255), 1'b0);
    end
  endtask

  task automatic issue_eq_read(int phase, int half, int address, bit sequential);
    eq_read <= 1'b1;
    eq_read_phase <= 2'(phase);
    eq_read_address <= {1'(half), 8'(address)};
    eq_pipe[0].valid = 1'b1;
    eq_pipe[0].phase = phase;
    eq_pipe[0].half = half;
    eq_pipe[0].address = address;
    eq_pipe[0].sequential = sequential;
    if (half_state[phase][half] == HALF_DONE) begin
      eq_pipe[0].expect_real = expect_real[phase][half][address];
      eq_pipe[0].expect_imag = expect_imag[phase][half][address];
    end else begin
      eq_pipe[0].expect_real = sample_real[phase][half][bit_reverse(address)];
      eq_pipe[0].expect_imag = sample_imag[phase][half][bit_reverse(address)];
    end
  endtask

  task automatic release_symbol(int phase);
    job_t job;
    int   half = 1 - next_half[phase];
    job.phase = phase;
    job.half = half;
    job.kind = (symbols_sent[phase] < 3) ? symbols_sent[phase] : 3;
    job.valid_cycle = cycle;
    symbols_sent[phase]++;
    job_queue.push_back(job);
    half_state[phase][half] = HALF_QUEUED;
    model_fft(phase, half);
    if (half_input[phase][half] != INPUT_FULL_SCALE) check_against_dft(phase, half);
    symbol_valid <= 1'b1;
    symbol_phase <= 2'(phase);
    symbol_half <= 1'(half);
    symbol_kind <= 2'(job.kind);
  endtask

  task automatic run_until_idle(int limit);
    int start = cycle;
    forever begin
      bit idle = (job_queue.size() == 0) && (pending_symbol_phase.size() == 0);
      for (int p = 0; p < 3; p++) begin
        if (symbols_left[p] > 0 || fill_count[p] >= 0) idle = 1'b0;
        for (int h = 0; h < 2; h++) begin
          if (half_state[p][h] == HALF_DONE) idle = 1'b0;
        end
      end
      if (idle) break;
      if (cycle - start > limit) begin
        $display("ERROR: section did not finish within %0d cycles", limit);
        errors++;
        break;
      end
      clock_step();
    end
  endtask

  //============================================================================
  // Sections
  //============================================================================
  initial begin
    int  latency;
    real magnitude;
    int  seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));
    $display("seed %0d", seed);
    build_twiddles();
    for (int p = 0; p < 3; p++) begin
      fill_count[p] = -1;
      next_half[p] = 0;
      symbols_left[p] = 0;
      symbols_sent[p] = 0;
      conflict_total[p] = 0;
      for (int h = 0; h < 2; h++) half_state[p][h] = HALF_FREE;
    end
    for (int i = 0; i < 2; i++) eq_pipe[i].valid = 1'b0;

    repeat (5) clock_step();
    rst_n <= 1'b1;
    repeat (3) clock_step();

    // Single tone, no interference: tone 37 lands at address 37 alone
    $display("section: single tone");
    section_tone = 37;
    forced_input = INPUT_TONE;
    write_percent = 100;
    eq_percent = 0;
    symbols_left[0] = 1;
    while (job_queue.size() == 0) clock_step();
    latency = cycle;
    while (half_state[0][0] != HALF_DONE) clock_step();
    latency = cycle - latency;
    $display("latency from symbol_valid to xform_valid: %0d cycles", latency);
    if (latency != TRANSFORM_CYCLES + START_CYCLES) begin
      $display("ERROR: latency %0d, expected %0d", latency, TRANSFORM_CYCLES + START_CYCLES);
      errors++;
    end
    magnitude = $sqrt(real'(expect_real[0][0][37]) ** 2 + real'(expect_imag[0][0][37]) ** 2);
    if (magnitude < 19990.0 || magnitude > 20010.0) begin
      $display("ERROR: tone 37 magnitude %f", magnitude);
      errors++;
    end
    eq_percent = 100;
    run_until_idle(5000);

    // Random and tone symbols on all phases with both ports contested
    $display("section: interference");
    section_tone = -1;
    forced_input = -1;
    write_percent = 60;
    eq_percent = 25;
    eq_random_percent = 40;
    for (int p = 0; p < 3; p++) symbols_left[p] = 6;
    run_until_idle(200000);

    // Dense equalizer traffic, slow decimator
    $display("section: dense reads");
    write_percent = 15;
    eq_percent = 70;
    eq_random_percent = 90;
    for (int p = 0; p < 3; p++) symbols_left[p] = 2;
    run_until_idle(100000);

    // Queue order: three symbols announced on consecutive cycles
    $display("section: queue order");
    write_percent = 100;
    eq_percent = 0;
    eq_random_percent = 0;
    hold_symbols = 1'b1;
    for (int p = 0; p < 3; p++) symbols_left[p] = 1;
    while (fill_count[0] >= 0 || fill_count[1] >= 0 || fill_count[2] >= 0 || symbols_left[0] > 0 ||
           symbols_left[1] > 0 || symbols_left[2] > 0) begin
      clock_step();
    end
    hold_symbols = 1'b0;
    pending_symbol_phase = '{2, 0, 1};
    while (job_queue.size() < 3 || pending_symbol_phase.size() > 0) clock_step();
    eq_percent = 50;
    run_until_idle(20000);

    repeat (10) clock_step();
    $display("transforms %0d, equalizer reads checked %0d, stall cycles %0d, saturated outputs %0d", transforms_done,
             eq_reads_checked, stall_cycles_seen, saturations);
    if (transforms_done != 28 || stall_cycles_seen == 0 || saturations == 0) begin
      $display("ERROR: unexpected totals");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 1.0e6);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
