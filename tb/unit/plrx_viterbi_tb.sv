//------------------------------------------------------------------------------
// plrx_viterbi_tb.sv
// Deinterleaver and Viterbi decoder unit testbench
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_viterbi_tb;

  parameter int ACS = 16;

  localparam int CODED = 4092;
  localparam int STEPS = 2046;
  localparam int WORDS = 32;

  //============================================================================
  // Clock, reset and run options
  //============================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   seed = 1;
  bit   stall_test = 0;
  int   symbol_gap = 6000;
  int   frames = 2;

  always #4.1665 clk = ~clk;

  //============================================================================
  // Design under test
  //============================================================================
  logic [2:0][7:0] cfg_frame_blocks;
  logic            soft_valid = 1'b0;
  logic [1:0]      soft_phase = '0;
  logic [1:0]      soft_count = '0;
  logic [2:0][3:0] soft_value = '0;
  logic            soft_frame_start = 1'b0;
  logic [2:0]      frame_done;
  logic [2:0]      lost_block;
  logic            block_ready;
  logic            block_start;
  logic            vit_read;
  logic            vit_read_ready;
  logic [11:0]     vit_read_position;
  logic            vit_soft_valid;
  logic [1:0][3:0] vit_soft;
  logic            byte_word_valid;
  logic            byte_word_ready;
  logic [4:0]      byte_word_index;
  logic [63:0]     byte_word_data;
  logic            decode_done;
  logic            rs_block_ready;
  logic [1:0]      rs_block_phase;
  logic            rs_block_start = 1'b0;
  logic            rs_read = 1'b0;
  logic            rs_read_ready;
  logic [4:0]      rs_read_word = '0;
  logic            rs_read_valid;
  logic [63:0]     rs_read_data;
  logic            rs_block_release = 1'b0;

  plrx_deinterleaver dut_deinterleaver (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_frame_blocks (cfg_frame_blocks),
    .soft_valid       (soft_valid),
    .soft_phase       (soft_phase),
    .soft_count       (soft_count),
    .soft_value       (soft_value),
    .soft_frame_start (soft_frame_start),
    .frame_done       (frame_done),
    .lost_block       (lost_block),
    .block_ready      (block_ready),
    .block_start      (block_start),
    .vit_read         (vit_read),
    .vit_read_ready   (vit_read_ready),
    .vit_read_position(vit_read_position),
    .vit_soft_valid   (vit_soft_valid),
    .vit_soft         (vit_soft),
    .byte_word_valid  (byte_word_valid),
    .byte_word_ready  (byte_word_ready),
    .byte_word_index  (byte_word_index),
    .byte_word_data   (byte_word_data),
    .decode_done      (decode_done),
    .rs_block_ready   (rs_block_ready),
    .rs_block_phase   (rs_block_phase),
    .rs_block_start   (rs_block_start),
    .rs_read          (rs_read),
    .rs_read_ready    (rs_read_ready),
    .rs_read_word     (rs_read_word),
    .rs_read_valid    (rs_read_valid),
    .rs_read_data     (rs_read_data),
    .rs_block_release (rs_block_release)
  );

  plrx_viterbi #(
    .ACS(ACS)
  ) dut_viterbi (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .block_ready      (block_ready),
    .block_start      (block_start),
    .vit_read         (vit_read),
    .vit_read_ready   (vit_read_ready),
    .vit_read_position(vit_read_position),
    .vit_soft_valid   (vit_soft_valid),
    .vit_soft         (vit_soft),
    .byte_word_valid  (byte_word_valid),
    .byte_word_ready  (byte_word_ready),
    .byte_word_index  (byte_word_index),
    .byte_word_data   (byte_word_data),
    .decode_done      (decode_done)
  );

  //============================================================================
  // Transmit side model
  //============================================================================
  int          errors = 0;
  logic [63:0] sent_words[3][1024];
  int          sent_head[3];
  int          sent_tail[3];
  int          blocks_sent[3];
  int          blocks_received[3];
  int          blocks_skipped[3];
  int          lost_count[3];
  int          done_count[3];
  int          soft_errors = 0;
  int          values_sent = 0;

  function automatic int parity(logic [6:0] value);
    return int'(^value);
  endfunction

  // One block: random bits, tail, code, noisy soft values in arrival order
  task automatic make_block(input int phase, ref logic signed [3:0] arrival[CODED]);
    logic [STEPS-1:0] bits;
    logic [6:0]       register;
    logic [63:0]      word;
    int               coded[CODED];
    int               magnitude;
    int               value;

    for (int j = 0; j < STEPS; j++) begin
      bits[j] = (j < 2040) ? 1'($urandom) : 1'b0;
    end

    for (int k = 0; k < WORDS; k++) begin
      for (int b = 0; b < 64; b++) begin
        word[63 - b] = (64 * k + b < 2040) ? bits[64 * k + b] : 1'b0;
      end
      sent_words[phase][sent_tail[phase]] = word;
      sent_tail[phase]++;
    end
    blocks_sent[phase]++;

    register = '0;
    for (int j = 0; j < STEPS; j++) begin
      register = {bits[j], register[6:1]};
      coded[2 * j] = parity(register & 7'o171);
      coded[2 * j + 1] = parity(register & 7'o133);
    end

    for (int c = 0; c < CODED; c++) begin
      magnitude = 2 + int'($urandom_range(5));
      value = coded[c] ? -magnitude : magnitude;
      value = value + int'($urandom_range(4)) - 2;
      if ($urandom_range(99) < 2) begin
        value = coded[c] ? int'($urandom_range(3)) + 1 : -int'($urandom_range(3)) - 1;
        soft_errors++;
      end
      if (value > 7) value = 7;
      if (value < -7) value = -7;
      arrival[(c % 66) * 62 + c / 66] = 4'(value);
    end
  endtask

  //============================================================================
  // Soft record stream
  //============================================================================
  // Sweeps interleave the phases tone by tone. Each phase has its own tone
  // map of value counts and runs frames with idle sweeps between them.
  logic signed [3:0] frame_values[3][4 * CODED];
  int                frame_length[3];
  int                frame_index[3];
  int                tone_count[3][256];
  int                phase_state[3];
  int                idle_sweeps[3];
  int                frames_started[3];

  task automatic start_frame(input int phase);
    logic signed [3:0] arrival[CODED];
    frame_length[phase] = 0;
    frame_index[phase] = 0;
    for (int b = 0; b < int'(cfg_frame_blocks[phase]); b++) begin
      make_block(phase, arrival);
      for (int a = 0; a < CODED; a++) begin
        frame_values[phase][frame_length[phase]] = arrival[a];
        frame_length[phase]++;
      end
    end
    frames_started[phase]++;
  endtask

  task automatic run_stream();
    bit first[3];
    for (int p = 0; p < 3; p++) begin
      phase_state[p] = 0;
      idle_sweeps[p] = p;
      frames_started[p] = 0;
    end

    forever begin
      bit any_active = 0;

      // Sweep start: frames begin after their idle sweeps
      for (int p = 0; p < 3; p++) begin
        first[p] = 0;
        if (phase_state[p] == 0) begin
          if (idle_sweeps[p] > 0) begin
            idle_sweeps[p]--;
          end else if (frames_started[p] < frames) begin
            start_frame(p);
            phase_state[p] = 1;
            first[p] = 1;
          end
        end
        if (phase_state[p] != 0) any_active = 1;
      end
      if (!any_active && (frames_started[0] == frames) && (frames_started[1] == frames)
          && (frames_started[2] == frames)) begin
        break;
      end

      // 768 cycles of one sweep
      for (int position = 0; position < 256; position++) begin
        int tone;
        tone = (position + 128) % 256;
        for (int p = 0; p < 3; p++) begin
          @(negedge clk);
          soft_valid = (phase_state[p] != 0);
          soft_phase = 2'(p);
          soft_count = 2'(tone_count[p][tone]);
          soft_frame_start = first[p] && (position == 0);
          for (int i = 0; i < 3; i++) begin
            if ((i < tone_count[p][tone]) && (frame_index[p] < frame_length[p])) begin
              soft_value[i] = frame_values[p][frame_index[p]];
              frame_index[p]++;
              values_sent++;
            end else begin
              soft_value[i] = 4'($urandom);
            end
          end
        end
      end
      @(negedge clk);
      soft_valid = 1'b0;

      // A frame ends with the symbol in which its last block completed
      for (int p = 0; p < 3; p++) begin
        if ((phase_state[p] != 0) && (frame_index[p] == frame_length[p])) begin
          phase_state[p] = 0;
          idle_sweeps[p] = 1 + p;
        end
      end

      repeat (symbol_gap) @(negedge clk);
    end
  endtask

  //============================================================================
  // RS decoder side model
  //============================================================================
  bit rs_enable = 1;

  task automatic check_block(input int phase, input logic [63:0] words[WORDS]);
    bit matched = 0;
    while (!matched) begin
      bit equal = 1;
      if (sent_tail[phase] - sent_head[phase] < WORDS) begin
        $display("ERROR phase %0d received a block that was never sent", phase);
        errors++;
        return;
      end
      for (int k = 0; k < WORDS; k++) begin
        if (words[k] !== sent_words[phase][sent_head[phase] + k]) equal = 0;
      end
      if (equal) begin
        matched = 1;
      end else if (blocks_skipped[phase] < lost_count[phase]) begin
        blocks_skipped[phase]++;
      end else begin
        for (int k = 0; k < WORDS; k++) begin
          if (words[k] !== sent_words[phase][sent_head[phase] + k]) begin
            $display("ERROR phase %0d block %0d word %0d: got %h expected %h", phase,
                     blocks_received[phase] + blocks_skipped[phase], k, words[k],
                     sent_words[phase][sent_head[phase] + k]);
          end
        end
        errors++;
        matched = 1;
      end
      sent_head[phase] += WORDS;
    end
    blocks_received[phase]++;
  endtask

  task automatic run_rs();
    logic [63:0] words[WORDS];
    int          phase;
    int          received;
    forever begin
      @(negedge clk);
      if (rs_block_ready && rs_enable) begin
        phase = int'(rs_block_phase);
        rs_block_start = 1'b1;
        @(negedge clk);
        rs_block_start = 1'b0;

        // Two read passes, as the decoder makes them
        for (int pass = 0; pass < 2; pass++) begin
          received = 0;
          fork
            begin
              for (int k = 0; k < WORDS; k++) begin
                // Requests change at the falling edge, so ready is settled
                rs_read = 1'b1;
                rs_read_word = 5'(k);
                while (!rs_read_ready) @(negedge clk);
                @(negedge clk);
                rs_read = 1'b0;
                repeat ($urandom_range(2)) @(negedge clk);
              end
            end
            begin
              while (received < WORDS) begin
                @(negedge clk);
                if (rs_read_valid) begin
                  words[received] = rs_read_data;
                  received++;
                end
              end
            end
          join
        end
        check_block(phase, words);

        repeat ($urandom_range(200)) @(negedge clk);
        rs_block_release = 1'b1;
        @(negedge clk);
        rs_block_release = 1'b0;
      end
    end
  endtask

  //============================================================================
  // Monitors
  //============================================================================
  int     blocks_read = 0;
  int     blocks_copied = 0;
  int     responses = 0;
  longint first_response_time = 0;
  real    worst_step_cycles = 0.0;
  longint cycle = 0;

  // Outputs are sampled at the falling edge, where they are settled
  always @(negedge clk) begin
    cycle <= cycle + 1;

    for (int p = 0; p < 3; p++) begin
      if (lost_block[p]) lost_count[p]++;
      if (frame_done[p]) done_count[p]++;
    end

    if (vit_soft_valid) begin
      if (responses == 0) first_response_time = cycle;
      responses++;
      if (responses == STEPS) begin
        real rate;
        rate = real'(cycle - first_response_time) / real'(STEPS - 1);
        if (rate > worst_step_cycles) worst_step_cycles = rate;
        responses = 0;
        blocks_read++;
      end
    end

    // Decoded words may reach a half only after its last soft value was read
    if (byte_word_valid && byte_word_ready && (blocks_read <= blocks_copied)) begin
      $display("ERROR decoded word written before the block was read");
      errors++;
    end
    if (decode_done) blocks_copied++;
  end

  //============================================================================
  // Test sequence
  //============================================================================
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("test=stall")) stall_test = 1;
    void'($urandom(seed));

    cfg_frame_blocks[0] = 8'd2;
    cfg_frame_blocks[1] = 8'd1;
    cfg_frame_blocks[2] = 8'd3;

    // Phase 0 all 8PSK, phase 1 mixed with masked tones, phase 2 mixed
    for (int t = 0; t < 256; t++) begin
      tone_count[0][t] = 3;
      tone_count[1][t] = int'($urandom_range(3));
      tone_count[2][t] = 1 + int'($urandom_range(2));
    end

    if (stall_test) begin
      rs_enable = 0;
      symbol_gap = 2000;
      frames = 2;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    fork
      run_rs();
    join_none

    if (stall_test) begin
      fork
        begin
          repeat (150000) @(negedge clk);
          rs_enable = 1;
        end
      join_none
    end

    run_stream();

    // Drain
    begin
      int waited = 0;
      while (((blocks_received[0] + blocks_skipped[0] < blocks_sent[0])
              || (blocks_received[1] + blocks_skipped[1] < blocks_sent[1])
              || (blocks_received[2] + blocks_skipped[2] < blocks_sent[2])) && (waited < 400000)) begin
        @(negedge clk);
        waited++;
      end
    end
    repeat (100) @(negedge clk);

    for (int p = 0; p < 3; p++) begin
      blocks_skipped[p] += (sent_tail[p] - sent_head[p]) / WORDS;
      $display("phase %0d: sent %0d received %0d lost %0d frame_done %0d", p, blocks_sent[p],
               blocks_received[p], lost_count[p], done_count[p]);
      if (blocks_received[p] + lost_count[p] != blocks_sent[p]) begin
        $display("ERROR phase %0d: received and lost blocks do not add up", p);
        errors++;
      end
      if (blocks_skipped[p] != lost_count[p]) begin
        $display("ERROR phase %0d: %0d blocks missing but %0d counted lost", p, blocks_skipped[p],
                 lost_count[p]);
        errors++;
      end
      if (done_count[p] != frames) begin
        $display("ERROR phase %0d: %0d frame_done pulses for %0d frames", p, done_count[p], frames);
        errors++;
      end
    end
    if (stall_test && (lost_count[0] + lost_count[1] + lost_count[2] == 0)) begin
      $display("ERROR stall run lost no block");
      errors++;
    end
    if (!stall_test && (lost_count[0] + lost_count[1] + lost_count[2] != 0)) begin
      $display("ERROR blocks lost without a stall");
      errors++;
    end

    $display("soft values %0d, flipped %0d", values_sent, soft_errors);
    $display("FIGURE cycles_per_step %0.3f (ACS %0d)", worst_step_cycles, ACS);
    if (!stall_test && (worst_step_cycles > real'(64 / ACS) * 1.02)) begin
      $display("ERROR trellis steps slower than %0d cycles", 64 / ACS);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
