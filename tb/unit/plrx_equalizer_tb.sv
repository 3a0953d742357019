//------------------------------------------------------------------------------
// plrx_equalizer_tb.sv
// Equalizer unit testbench with phase slope and host traffic
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_equalizer_tb;
  import plrx_pkg::*;

  localparam real PI        = 3.14159265358979;
  localparam real AMPLITUDE = 2048.0;
  localparam int  SYMBOLS   = 8;

  // Channel phase across the tones in degrees per tone, zero at the DC tone.
  // W starts as the inverse of the first symbol's channel, and the drift
  // then adds 0.05 degree per tone every symbol, 0.35 (90 degrees over the
  // band) by the last symbol.
  localparam real SLOPE     = 0.35;
  localparam real DRIFT     = 0.05;
  localparam real OFFSET    = 20.0;

  //============================================================================
  // Device under test
  //============================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        xform_valid = 1'b0;
  logic [1:0]  xform_phase = '0;
  logic        xform_half = 1'b0;
  logic [1:0]  xform_kind = '0;
  logic [2:0]  symbol_urgent = '0;
  logic [2:0]  half_release;
  logic        eq_read;
  logic [1:0]  eq_read_phase;
  logic [8:0]  eq_read_address;
  logic [31:0] eq_read_data;
  logic [2:0]  cfg_phase_enable = 3'b111;
  logic [2:0]  phase_running = 3'b111;
  logic        chan_request = 1'b0;
  logic        chan_write = 1'b0;
  logic [1:0]  chan_phase = '0;
  logic [7:0]  chan_tone = '0;
  logic [1:0]  chan_field = '0;
  logic [19:0] chan_write_data = '0;
  logic        chan_ack;
  logic [19:0] chan_read_data;
  logic        eq_valid;
  logic [1:0]  eq_phase;
  logic [15:0] eq_real;
  logic [15:0] eq_imag;
  logic [7:0]  eq_map;
  logic [1:0]  eq_kind;
  logic        eq_first_tone;
  logic        sweep_tone;
  logic        sweep_cycle;

  always #4.1665 clk = ~clk;

  plrx_equalizer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .xform_valid       (xform_valid),
    .xform_phase       (xform_phase),
    .xform_half        (xform_half),
    .xform_kind        (xform_kind),
    .symbol_urgent     (symbol_urgent),
    .half_release      (half_release),
    .eq_read           (eq_read),
    .eq_read_phase     (eq_read_phase),
    .eq_read_address   (eq_read_address),
    .eq_read_data      (eq_read_data),
    .cfg_phase_enable  (cfg_phase_enable),
    .phase_running     (phase_running),
    .cfg_loop_kp       (4'd2),
    .cfg_loop_ki       (4'd6),
    .cfg_lms_step_train(4'd3),
    .cfg_lms_step_data (4'd6),
    .chan_request      (chan_request),
    .chan_write        (chan_write),
    .chan_phase        (chan_phase),
    .chan_tone         (chan_tone),
    .chan_field        (chan_field),
    .chan_write_data   (chan_write_data),
    .chan_ack          (chan_ack),
    .chan_read_data    (chan_read_data),
    .eq_valid          (eq_valid),
    .eq_phase          (eq_phase),
    .eq_real           (eq_real),
    .eq_imag           (eq_imag),
    .eq_map            (eq_map),
    .eq_kind           (eq_kind),
    .eq_first_tone     (eq_first_tone),
    .sweep_tone        (sweep_tone),
    .sweep_cycle       (sweep_cycle)
  );

  //============================================================================
  // FFT RAM model: data two cycles after the read
  //============================================================================
  logic [31:0] fft_memory [3][2][256];
  logic [31:0] read_capture;

  always_ff @(posedge clk) begin
    if (eq_read) begin
      read_capture <= fft_memory[eq_read_phase][eq_read_address[8]][eq_read_address[7:0]];
    end else begin
      read_capture <= 32'hDEAD_BEEF;
    end
    eq_read_data <= read_capture;
  end

  //============================================================================
  // Tone maps and transmitted points
  //============================================================================
  logic [7:0] tone_map [3][256];
  int         sent_point [3][256];
  int         errors = 0;

  function automatic logic [7:0] map_byte(input bit active, input int modulation, input int weight);
    return {active, 2'(modulation), 5'(weight)};
  endfunction

  // Phase 0 all 8PSK, phase 1 all QPSK, phase 2 mixed with masked tones
  initial begin
    for (int k = 0; k < 256; k++) begin
      tone_map[0][k] = map_byte(1'b1, 2, 16);
      tone_map[1][k] = map_byte(1'b1, 1, 16);
      case (k % 8)
        0:       tone_map[2][k] = map_byte(1'b0, 2, 16);
        1, 5:    tone_map[2][k] = map_byte(1'b1, 0, 16);
        3:       tone_map[2][k] = map_byte(1'b1, 1, 4);
        default: tone_map[2][k] = map_byte(1'b1, 2, 16);
      endcase
    end
  end

  // Random point index m of exp(j m pi/4) allowed by the modulation
  function automatic int random_point(input int modulation);
    if (modulation == 0) begin
      return 4 * $urandom_range(0, 1);
    end else if (modulation == 1) begin
      return 2 * $urandom_range(0, 3) + 1;
    end
    return $urandom_range(0, 7);
  endfunction

  // QPSK point of the training bits b0, b1
  function automatic int training_point(input bit b0, input bit b1);
    case ({b0, b1})
      2'b00:   return 1;
      2'b10:   return 3;
      2'b11:   return 5;
      default: return 7;
    endcase
  endfunction

  function automatic real channel_angle(input int phase, input int position, input real slope);
    return slope * (position - 128) + OFFSET * phase;
  endfunction

  // Fill a half with one symbol: rotation by the slope, the PRBS9 QPSK
  // reference on training symbols and random points otherwise
  task automatic make_symbol(input int phase, input int half, input int kind, input int index);
    logic [8:0] prbs;
    real        slope;
    prbs  = 9'h1FF;
    slope = SLOPE + DRIFT * index;
    for (int position = 0; position < 256; position++) begin
      int  bin;
      int  modulation;
      real angle;
      real value_real;
      real value_imag;
      bit  b0;
      bit  b1;
      bin = (position + 128) % 256;
      b0 = prbs[8] ^ prbs[4];
      b1 = prbs[7] ^ prbs[3];
      prbs = {prbs[6:0], b0, b1};
      modulation = int'(tone_map[phase][bin][6:5]);
      if (kind <= 1) begin
        sent_point[phase][bin] = training_point(b0, b1);
      end else begin
        sent_point[phase][bin] = random_point(modulation);
      end
      angle = (sent_point[phase][bin] * 45.0 + channel_angle(phase, position, slope)) * PI / 180.0;
      value_real = AMPLITUDE * $cos(angle);
      value_imag = AMPLITUDE * $sin(angle);
      fft_memory[phase][half][bin] = {16'($rtoi(value_real)), 16'($rtoi(value_imag))};
    end
  endtask

  //============================================================================
  // Host port
  //============================================================================
  task automatic host_access(input bit write, input int phase, input int tone, input int field,
                             input logic [19:0] data, output logic [19:0] read_data);
    int waited;
    @(posedge clk);
    chan_request    <= 1'b1;
    chan_write      <= write;
    chan_phase      <= 2'(phase);
    chan_tone       <= 8'(tone);
    chan_field      <= 2'(field);
    chan_write_data <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!chan_ack);
    read_data = chan_read_data;
    chan_request <= 1'b0;
    // Three cycles for the slot, two for the RAM
    if (waited > 5) begin
      $display("ERROR host access took %0d cycles", waited);
      errors++;
    end
  endtask

  //============================================================================
  // Output checks
  //============================================================================
  int  valid_count [3];
  int  decision_errors;
  real worst_angle;
  int  expected_position [3];
  int  release_count [3];

  function automatic int nearest_point(input int modulation, input real angle_degrees);
    real step;
    int  point;
    step  = (modulation == 0) ? 180.0 : (modulation == 1) ? 90.0 : 45.0;
    if (modulation == 1) begin
      angle_degrees = angle_degrees - 45.0;
    end
    point = $rtoi(angle_degrees / step + 1000.5) % (360 / $rtoi(step));
    if (modulation == 0) return point * 4;
    if (modulation == 1) return point * 2 + 1;
    return point;
  endfunction

  always @(posedge clk) begin
    if (rst_n && eq_valid) begin
      real angle;
      real error_angle;
      int  modulation;
      int  tone;
      tone = (expected_position[eq_phase] + 128) % 256;
      if (eq_first_tone != (expected_position[eq_phase] == 0)) begin
        $display("ERROR first flag at phase %0d position %0d", eq_phase, expected_position[eq_phase]);
        errors++;
      end
      if (eq_map != tone_map[eq_phase][tone]) begin
        $display("ERROR phase %0d tone %0d map %h, expected %h", eq_phase, tone, eq_map, tone_map[eq_phase][tone]);
        errors++;
      end
      expected_position[eq_phase] = (expected_position[eq_phase] + 1) % 256;
      valid_count[eq_phase]++;

      modulation = (eq_kind <= 1) ? 1 : int'(eq_map[6:5]);
      if (eq_map[7]) begin
        angle = $atan2($itor($signed(eq_imag)), $itor($signed(eq_real))) * 180.0 / PI;
        error_angle = angle - sent_point[eq_phase][tone] * 45.0;
        while (error_angle > 180.0) error_angle -= 360.0;
        while (error_angle < -180.0) error_angle += 360.0;
        if (eq_kind >= 2) begin
          if (nearest_point(modulation, angle) != sent_point[eq_phase][tone]) begin
            decision_errors++;
          end
          if ((error_angle > worst_angle) || (-error_angle > worst_angle)) begin
            worst_angle = (error_angle > 0.0) ? error_angle : -error_angle;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int phase = 0; phase < 3; phase++) begin
      if (rst_n && half_release[phase]) begin
        release_count[phase]++;
      end
    end
  end

  // One channel RAM access per slot: read in slot p, write in p+1, host in p+2
  always @(posedge clk) begin
    if (rst_n) begin
      for (int phase = 0; phase < 3; phase++) begin
        if (dut.ram_enable[phase]) begin
          int expected_slot;
          if (dut.writeback_valid && dut.writeback_phase == 2'(phase)) begin
            expected_slot = (phase + 1) % 3;
          end else if (dut.host_issue && dut.chan_phase == 2'(phase)) begin
            expected_slot = (phase + 2) % 3;
          end else begin
            expected_slot = phase;
          end
          if (dut.slot != 2'(expected_slot)) begin
            $display("ERROR channel RAM %0d accessed in slot %0d", phase, dut.slot);
            errors++;
          end
        end
      end
    end
  end

  //============================================================================
  // Sweep timing
  //============================================================================
  int  sweep_cycles;
  int  sweep_reads;
  int  read_count;
  int  first_read_cycle;
  int  last_read_cycle;
  int  cycle;

  always @(posedge clk) begin
    cycle++;
    if (eq_read) begin
      if (read_count == 0) first_read_cycle = cycle;
      last_read_cycle = cycle;
      read_count++;
    end
  end

  // Throughput counts of the sweeps that serve all three phases
  int  full_tones;
  int  full_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      full_tones  += int'(sweep_tone);
      full_cycles += int'(sweep_cycle);
    end
  end

  task automatic deliver_symbols(input int index, input int half, input int kind);
    for (int phase = 0; phase < 3; phase++) begin
      make_symbol(phase, half, kind, index);
      @(posedge clk);
      xform_valid <= 1'b1;
      xform_phase <= 2'(phase);
      xform_half  <= 1'(half);
      xform_kind  <= 2'(kind);
      @(posedge clk);
      xform_valid <= 1'b0;
      repeat (20) @(posedge clk);
    end
  endtask

  //============================================================================
  // Sequence
  //============================================================================
  logic [19:0] read_value;
  logic [19:0] w_real [3][256];
  logic [19:0] w_imag [3][256];
  logic [19:0] adapted_real;
  int          host_tone;
  logic [7:0]  host_map;

  initial begin
    worst_angle = 0.0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Load maps and unit W through the host port while idle
    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < 256; k++) begin
        real inverse;
        host_access(1'b1, phase, k, FIELD_MAP, 20'(tone_map[phase][k]), read_value);
        inverse = -channel_angle(phase, (k + 128) % 256, SLOPE) * PI / 180.0;
        w_real[phase][k] = 20'($rtoi(16384.0 * $cos(inverse)));
        host_access(1'b1, phase, k, FIELD_W_REAL, w_real[phase][k], read_value);
        w_imag[phase][k] = 20'($rtoi(16384.0 * $sin(inverse)));
        host_access(1'b1, phase, k, FIELD_W_IMAG, w_imag[phase][k], read_value);
      end
    end
    host_access(1'b0, 2, 77, FIELD_MAP, '0, read_value);
    if (read_value != 20'(tone_map[2][77])) begin
      $display("ERROR map read back %h", read_value);
      errors++;
    end
    host_access(1'b0, 1, 200, FIELD_W_REAL, '0, read_value);
    if (read_value != w_real[1][200]) begin
      $display("ERROR W read back %h", read_value);
      errors++;
    end

    // Frame: two training symbols, then data, halves alternating
    for (int index = 0; index < SYMBOLS; index++) begin
      int kind;
      kind = (index == 0) ? 0 : (index == 1) ? 1 : (index == 2) ? 2 : 3;
      read_count = 0;
      deliver_symbols(index, index % 2, kind);

      // Host map write on tone 5 of phase 0 between its read and write-back
      if (index == 4) begin
        host_tone = 5;
        wait (eq_read && eq_read_phase == 2'd0 && eq_read_address[7:0] == 8'(host_tone));
        host_map = map_byte(1'b1, 2, 20);
        host_access(1'b1, 0, host_tone, FIELD_MAP, 20'(host_map), read_value);
      end

      wait (read_count == 768);
      sweep_cycles = last_read_cycle - first_read_cycle + 1;
      if (sweep_cycles != 768) begin
        $display("ERROR sweep of three phases took %0d cycles for 768 tones", sweep_cycles);
        errors++;
      end
      repeat (40) @(posedge clk);
      if (index == 4) begin
        tone_map[0][host_tone] = host_map;
      end
      $display("symbol %0d kind %0d: decision errors %0d, worst angle %0.2f degrees",
               index, kind, decision_errors, worst_angle);
    end

    // The host map write survived the write-back, W was adapted
    host_access(1'b0, 0, 5, FIELD_MAP, '0, read_value);
    if (read_value != 20'(map_byte(1'b1, 2, 20))) begin
      $display("ERROR map written during the sweep reads %h", read_value);
      errors++;
    end
    // Near the band centre the real part of W moves by less than an LSB
    host_access(1'b0, 0, 5, FIELD_W_REAL, '0, adapted_real);
    host_access(1'b0, 0, 5, FIELD_W_IMAG, '0, read_value);
    if (adapted_real == w_real[0][5] && read_value == w_imag[0][5]) begin
      $display("ERROR W of an active tone was not adapted");
      errors++;
    end
    host_access(1'b0, 2, 0, FIELD_W_REAL, '0, read_value);
    if (read_value != w_real[2][0]) begin
      $display("ERROR W of a masked tone changed to %h", read_value);
      errors++;
    end

    for (int phase = 0; phase < 3; phase++) begin
      if (valid_count[phase] != 256 * SYMBOLS || release_count[phase] != SYMBOLS) begin
        $display("ERROR phase %0d: %0d tones and %0d releases", phase, valid_count[phase], release_count[phase]);
        errors++;
      end
    end
    if (decision_errors != 0) begin
      $display("ERROR %0d wrong decisions on data symbols", decision_errors);
      errors++;
    end
    if (full_tones != 768 * SYMBOLS || full_cycles != 768 * SYMBOLS) begin
      $display("ERROR throughput counts %0d tones in %0d cycles", full_tones, full_cycles);
      errors++;
    end

    // A lone symbol waits while other phases are enabled, and goes at urgent
    read_count = 0;
    make_symbol(0, 0, 3, SYMBOLS);
    @(posedge clk);
    xform_valid <= 1'b1;
    xform_phase <= 2'd0;
    xform_half  <= 1'b0;
    xform_kind  <= 2'd3;
    @(posedge clk);
    xform_valid <= 1'b0;
    repeat (2000) @(posedge clk);
    if (read_count != 0) begin
      $display("ERROR sweep started without urgent");
      errors++;
    end
    symbol_urgent <= 3'b001;
    repeat (6) @(posedge clk);
    if (read_count == 0) begin
      $display("ERROR no sweep after urgent");
      errors++;
    end
    wait (half_release[0]);
    symbol_urgent <= 3'b000;
    repeat (40) @(posedge clk);
    if (read_count != 256 || valid_count[1] != 256 * SYMBOLS) begin
      $display("ERROR urgent sweep read %0d tones", read_count);
      errors++;
    end
    if (full_tones != 768 * SYMBOLS || full_cycles != 768 * SYMBOLS) begin
      $display("ERROR a one-phase sweep counted for throughput");
      errors++;
    end

    // Enabled phases that are not running do not hold a sweep back
    read_count = 0;
    phase_running <= 3'b001;
    make_symbol(0, 1, 3, SYMBOLS + 1);
    @(posedge clk);
    xform_valid <= 1'b1;
    xform_phase <= 2'd0;
    xform_half  <= 1'b1;
    xform_kind  <= 2'd3;
    @(posedge clk);
    xform_valid <= 1'b0;
    repeat (6) @(posedge clk);
    if (read_count == 0) begin
      $display("ERROR sweep held back by phases that are not running");
      errors++;
    end
    wait (half_release[0]);
    repeat (40) @(posedge clk);

    $display("FIGURE eq_tones_per_cycle %0.3f", real'(full_tones) / real'(full_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
