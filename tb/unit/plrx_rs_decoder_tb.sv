//------------------------------------------------------------------------------
// plrx_rs_decoder_tb.sv
// Unit testbench of the RS decoder and stream output
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_rs_decoder_tb;

  localparam int DATA_BYTES = 239;
  localparam int CODE_BYTES = 255;
  localparam int CHECK_BYTES = 16;
  localparam int MAX_BLOCKS = 1024;
  localparam int WORDS_PER_BLOCK = 60;

  //============================================================================
  // Clock, reset and settings
  //============================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 8.333;
  int   block_total = 400;
  int   seed = 1;
  bit   stalls = 1'b1;
  longint cycle = 0;
  int   failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("blocks=%d", block_total));
    if ($test$plusargs("no_stalls")) begin
      stalls = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (block_total > MAX_BLOCKS) begin
      block_total = MAX_BLOCKS;
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  //============================================================================
  // Device under test
  //============================================================================
  logic        scan_en = 1'b0;
  logic        rs_block_ready = 1'b0;
  logic [1:0]  rs_block_phase = 2'd0;
  logic        rs_block_start;
  logic        rs_read;
  logic        rs_read_ready = 1'b0;
  logic [4:0]  rs_read_word;
  logic        rs_read_valid = 1'b0;
  logic [63:0] rs_read_data = '0;
  logic        rs_block_release;
  logic        out_valid;
  logic        out_ready;
  logic [7:0]  out_byte;
  logic [1:0]  out_phase;
  logic        out_last;
  logic        out_error;
  logic        block_decoded;
  logic        block_corrected;
  logic        block_uncorrectable;
  logic [31:0] dec_data;
  logic [3:0]  dec_keep;
  logic [1:0]  dec_phase;
  logic        dec_last;
  logic        dec_error;
  logic        dec_valid;
  logic        dec_ready = 1'b0;

  plrx_rs_decoder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rs_block_ready     (rs_block_ready),
    .rs_block_phase     (rs_block_phase),
    .rs_block_start     (rs_block_start),
    .rs_read            (rs_read),
    .rs_read_ready      (rs_read_ready),
    .rs_read_word       (rs_read_word),
    .rs_read_valid      (rs_read_valid),
    .rs_read_data       (rs_read_data),
    .rs_block_release   (rs_block_release),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_byte           (out_byte),
    .out_phase          (out_phase),
    .out_last           (out_last),
    .out_error          (out_error),
    .block_decoded      (block_decoded),
    .block_corrected    (block_corrected),
    .block_uncorrectable(block_uncorrectable)
  );

  plrx_stream_out stream (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_byte  (out_byte),
    .in_phase (out_phase),
    .in_last  (out_last),
    .in_error (out_error),
    .dec_data (dec_data),
    .dec_keep (dec_keep),
    .dec_phase(dec_phase),
    .dec_last (dec_last),
    .dec_error(dec_error),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  //============================================================================
  // GF(256) and the RS encoder
  //============================================================================
  int exp_table[512];
  int log_table[256];
  int generator[CHECK_BYTES + 1];

  function automatic int gf_mul(input int a, input int b);
    if ((a == 0) || (b == 0)) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int n = 0; n < 255; n++) begin
      exp_table[n] = value;
      exp_table[n + 255] = value;
      log_table[value] = n;
      value = value << 1;
      if (value > 255) begin
        value = value ^ 'h11D;
      end
    end
    for (int n = 0; n <= CHECK_BYTES; n++) begin
      generator[n] = 0;
    end
    generator[0] = 1;
    for (int root = 0; root < CHECK_BYTES; root++) begin
      for (int n = CHECK_BYTES; n >= 1; n--) begin
        generator[n] = generator[n - 1] ^ gf_mul(generator[n], exp_table[root]);
      end
      generator[0] = gf_mul(generator[0], exp_table[root]);
    end
  endtask

  // generator[n] is the coefficient of x^n, byte 0 of the codeword is x^254
  function automatic void encode(input logic [7:0] data[DATA_BYTES], output logic [7:0] code[CODE_BYTES]);
    int remainder[CHECK_BYTES];
    int feedback;
    for (int n = 0; n < CHECK_BYTES; n++) begin
      remainder[n] = 0;
    end
    for (int k = 0; k < DATA_BYTES; k++) begin
      feedback = int'(data[k]) ^ remainder[CHECK_BYTES - 1];
      for (int n = CHECK_BYTES - 1; n >= 1; n--) begin
        remainder[n] = remainder[n - 1] ^ gf_mul(feedback, generator[n]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
      code[k] = data[k];
    end
    for (int n = 0; n < CHECK_BYTES; n++) begin
      code[DATA_BYTES + n] = 8'(remainder[CHECK_BYTES - 1 - n]);
    end
  endfunction

  function automatic int syndrome_weight(input logic [7:0] code[CODE_BYTES]);
    int weight;
    int value;
    weight = 0;
    for (int root = 0; root < CHECK_BYTES; root++) begin
      value = 0;
      for (int k = 0; k < CODE_BYTES; k++) begin
        value = gf_mul(value, exp_table[root]) ^ int'(code[k]);
      end
      if (value != 0) begin
        weight++;
      end
    end
    return weight;
  endfunction

  // Known answer: data byte k = (7k + 3) mod 256 gives these parity bytes
  task automatic check_encoder();
    logic [7:0] data[DATA_BYTES];
    logic [7:0] code[CODE_BYTES];
    logic [7:0] parity[CHECK_BYTES] = '{8'h0B, 8'h3A, 8'h42, 8'h90, 8'h32, 8'h40, 8'hE5, 8'h29,
                                         8'hAE, 8'h9C, 8'h17, 8'h50, 8'h2A, 8'h3C, 8'hE5, 8'h17};
    for (int k = 0; k < DATA_BYTES; k++) begin
      data[k] = 8'((7 * k + 3) % 256);
    end
    encode(data, code);
    for (int n = 0; n < CHECK_BYTES; n++) begin
      if (code[DATA_BYTES + n] != parity[n]) begin
        fail($sformatf("bench encoder parity byte %0d is %h, expected %h", n, code[DATA_BYTES + n], parity[n]));
      end
    end
  endtask

  //============================================================================
  // Blocks
  //============================================================================
  logic [7:0] sent_data[MAX_BLOCKS][DATA_BYTES];
  logic [7:0] received[MAX_BLOCKS][CODE_BYTES];
  int         error_total[MAX_BLOCKS];
  logic [1:0] block_phase[MAX_BLOCKS];
  logic       status_seen[MAX_BLOCKS];
  logic       status_corrected[MAX_BLOCKS];
  logic       status_uncorrectable[MAX_BLOCKS];

  // Error counts cycle through every correctable weight and a spread beyond
  function automatic int pick_error_total(input int block);
    int beyond[8] = '{9, 9, 10, 12, 16, 17, 40, 255};
    if ((block % 3) != 2) begin
      return block % 9;
    end
    return beyond[$urandom_range(7)];
  endfunction

  task automatic make_block(input int block);
    logic [7:0] data[DATA_BYTES];
    logic [7:0] code[CODE_BYTES];
    logic       hit[CODE_BYTES];
    int         errors;
    int         pattern;
    int         first;
    int         position;
    int         placed;

    pattern = $urandom_range(5);
    for (int k = 0; k < DATA_BYTES; k++) begin
      case (block % 7)
        0: data[k] = 8'h00;
        1: data[k] = 8'hFF;
        default: data[k] = 8'($urandom);
      endcase
    end
    encode(data, code);
    if (syndrome_weight(code) != 0) begin
      fail("bench encoder gives a nonzero syndrome");
    end

    // Positions: scattered, burst, parity only, or at both ends
    errors = pick_error_total(block);
    for (int k = 0; k < CODE_BYTES; k++) begin
      hit[k] = 1'b0;
    end
    first = $urandom_range(CODE_BYTES - errors);
    placed = 0;
    while (placed < errors) begin
      case (pattern)
        0: position = first + placed;
        1: position = (errors <= CHECK_BYTES) ? (DATA_BYTES + $urandom_range(CHECK_BYTES - 1)) : $urandom_range(CODE_BYTES - 1);
        2: position = (placed % 2 == 0) ? (placed / 2) : (CODE_BYTES - 1 - placed / 2);
        default: position = $urandom_range(CODE_BYTES - 1);
      endcase
      if (!hit[position]) begin
        hit[position] = 1'b1;
        code[position] = code[position] ^ 8'($urandom_range(255, 1));
        placed++;
      end else if (pattern != 1 && pattern < 3) begin
        pattern = 3;
      end
    end

    for (int k = 0; k < DATA_BYTES; k++) begin
      sent_data[block][k] = data[k];
    end
    for (int k = 0; k < CODE_BYTES; k++) begin
      received[block][k] = code[k];
    end
    error_total[block] = errors;
    block_phase[block] = 2'($urandom_range(2));
    status_seen[block] = 1'b0;
  endtask

  //============================================================================
  // Block source
  //============================================================================
  int   current_block = -1;
  logic [7:0] bank_bytes[256];

  initial begin
    build_field();
    check_encoder();
    for (int block = 0; block < block_total; block++) begin
      make_block(block);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Driven and sampled on the falling edge, away from the design's edge
    // Every fourth block waits for an idle decoder, so the clock gate closes
    for (int block = 0; block < block_total; block++) begin
      if (block % 4 == 3) begin
        wait (status_seen[block - 1]);
      end
      repeat ($urandom_range(20) + 1) @(negedge clk);
      rs_block_ready = 1'b1;
      rs_block_phase = block_phase[block];
      do begin
        @(negedge clk);
      end while (!rs_block_start);
      rs_block_ready = 1'b0;
      current_block = block;
      for (int k = 0; k < CODE_BYTES; k++) begin
        bank_bytes[k] = received[block][k];
      end
      bank_bytes[255] = 8'($urandom);
    end
  end

  //============================================================================
  // Bank reads, in order with random latency
  //============================================================================
  int     request_word[$];
  longint request_due[$];
  longint last_due = 0;
  int     reads_in_block = 0;

  always @(posedge clk) begin
    logic [63:0] word;
    int expected_word;
    longint due;
    rs_read_ready <= !stalls || ($urandom_range(3) != 0);
    if (rst_n && rs_read && rs_read_ready) begin
      expected_word = (reads_in_block < 32) ? reads_in_block : (reads_in_block - 32);
      if ((reads_in_block >= 62) || (rs_read_word != 5'(expected_word))) begin
        fail($sformatf("read of word %0d, expected read %0d of the block", rs_read_word, reads_in_block));
      end
      reads_in_block++;
      due = cycle + (stalls ? longint'($urandom_range(4, 1)) : 4);
      last_due = (due > last_due) ? due : (last_due + 1);
      request_word.push_back(int'(rs_read_word));
      request_due.push_back(last_due);
    end
    rs_read_valid <= 1'b0;
    if ((request_due.size() != 0) && (request_due[0] <= cycle)) begin
      for (int m = 0; m < 8; m++) begin
        word[63 - 8 * m -: 8] = bank_bytes[8 * request_word[0] + m];
      end
      rs_read_valid <= 1'b1;
      rs_read_data <= word;
      void'(request_word.pop_front());
      void'(request_due.pop_front());
    end
  end

  //============================================================================
  // Stream sink with random stalls
  //============================================================================
  int stall_left = 0;

  always @(posedge clk) begin
    if (!stalls) begin
      dec_ready <= 1'b1;
    end else if (stall_left != 0) begin
      stall_left <= stall_left - 1;
      dec_ready <= 1'b0;
    end else if ($urandom_range(2999) == 0) begin
      stall_left <= $urandom_range(3000, 200);
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ($urandom_range(3) != 0);
    end
  end

  //============================================================================
  // Checks
  //============================================================================
  logic        held_valid = 1'b0;
  logic [39:0] held_word;
  int          bytes_taken = 0;
  logic        block_open = 1'b0;
  int          word_index = 0;
  int          blocks_done = 0;
  int          miscorrected = 0;
  int          corrected_blocks = 0;
  int          flagged_blocks = 0;
  logic [7:0]  stream_bytes[DATA_BYTES];
  logic        stream_error;
  longint      start_cycle;
  longint      latency_max = 0;
  longint      block_cycles_max = 0;
  logic        first_out_seen;
  logic        gate_expected;
  longint      open_cycles = 0;
  longint      checked_cycles = 0;
  longint      gated_edges = 0;
  logic        scan_check = 1'b0;

  always @(posedge dut.datapath_clk) begin
    if (rst_n && !scan_check) begin
      gated_edges++;
    end
  end

  // Weight of the distance between the received word and the re-encoded output
  function automatic int output_distance(input int block);
    logic [7:0] data[DATA_BYTES];
    logic [7:0] code[CODE_BYTES];
    int distance;
    for (int k = 0; k < DATA_BYTES; k++) begin
      data[k] = stream_bytes[k];
    end
    encode(data, code);
    distance = 0;
    for (int k = 0; k < CODE_BYTES; k++) begin
      if (code[k] != received[block][k]) begin
        distance++;
      end
    end
    return distance;
  endfunction

  task automatic check_block(input int block);
    logic data_match;
    logic raw_match;
    data_match = 1'b1;
    raw_match = 1'b1;
    for (int k = 0; k < DATA_BYTES; k++) begin
      if (stream_bytes[k] != sent_data[block][k]) begin
        data_match = 1'b0;
      end
      if (stream_bytes[k] != received[block][k]) begin
        raw_match = 1'b0;
      end
    end
    if (!status_seen[block]) begin
      fail($sformatf("block %0d ended on the stream before its status", block));
    end
    if (status_uncorrectable[block] != stream_error) begin
      fail($sformatf("block %0d status uncorrectable %0b, stream error %0b", block, status_uncorrectable[block], stream_error));
    end
    if (stream_error) begin
      flagged_blocks++;
      if (error_total[block] <= 8) begin
        fail($sformatf("block %0d with %0d errors flagged", block, error_total[block]));
      end
      if (!raw_match) begin
        fail($sformatf("block %0d flagged but its bytes were changed", block));
      end
      if (status_corrected[block]) begin
        fail($sformatf("block %0d flagged and counted corrected", block));
      end
    end else if (error_total[block] <= 8) begin
      if (!data_match) begin
        fail($sformatf("block %0d with %0d errors decoded wrongly", block, error_total[block]));
      end
      if (status_corrected[block] != (error_total[block] != 0)) begin
        fail($sformatf("block %0d corrected status %0b with %0d errors", block, status_corrected[block], error_total[block]));
      end
      if (error_total[block] != 0) begin
        corrected_blocks++;
      end
    end else begin
      // Beyond 8 errors the word may lie within 8 of another codeword
      miscorrected++;
      if (output_distance(block) > 8) begin
        fail($sformatf("block %0d with %0d errors passed unflagged, output not a decoding", block, error_total[block]));
      end
      $display("NOTE block %0d with %0d errors decoded to another codeword", block, error_total[block]);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({rs_block_start, rs_read, rs_block_release, out_valid, dec_valid, block_decoded, block_corrected, block_uncorrectable})) begin
        fail("control output unknown after reset");
      end

      // Datapath clock open exactly while a block is in hand
      gate_expected = rs_block_start || (block_open && !rs_block_release);
      if (dut.datapath_enable != gate_expected) begin
        fail($sformatf("datapath clock enable %0b, expected %0b", dut.datapath_enable, gate_expected));
      end
      if (gate_expected) begin
        open_cycles++;
      end
      checked_cycles++;

      // Bank handshake and status
      if (rs_block_start) begin
        if (block_open) begin
          fail("block started while another is open");
        end
        block_open = 1'b1;
        reads_in_block = 0;
        start_cycle = cycle;
        first_out_seen = 1'b0;
      end
      if (out_valid && !first_out_seen) begin
        first_out_seen = 1'b1;
        if (cycle - start_cycle > latency_max) begin
          latency_max = cycle - start_cycle;
        end
      end
      if (out_valid && out_ready) begin
        bytes_taken++;
        if (out_last != (bytes_taken == DATA_BYTES)) begin
          fail($sformatf("out_last %0b at byte %0d", out_last, bytes_taken - 1));
        end
      end
      if (rs_block_release != block_decoded) begin
        fail("release and decoded pulses differ");
      end
      if (rs_block_release) begin
        if (bytes_taken != DATA_BYTES) begin
          fail($sformatf("release after %0d bytes", bytes_taken));
        end
        if (reads_in_block != 62) begin
          fail($sformatf("release after %0d word reads", reads_in_block));
        end
        if (block_corrected && block_uncorrectable) begin
          fail("corrected and uncorrectable together");
        end
        if (cycle - start_cycle > block_cycles_max) begin
          block_cycles_max = cycle - start_cycle;
        end
        status_seen[current_block] = 1'b1;
        status_corrected[current_block] = block_corrected;
        status_uncorrectable[current_block] = block_uncorrectable;
        bytes_taken = 0;
        block_open = 1'b0;
      end else if (block_corrected || block_uncorrectable) begin
        fail("status pulse without release");
      end

      // Stream words held while stalled
      if (held_valid && !(dec_valid && ({dec_data, dec_keep, dec_phase, dec_last, dec_error} == held_word))) begin
        fail("stream word changed while stalled");
      end
      held_valid = dec_valid && !dec_ready;
      held_word = {dec_data, dec_keep, dec_phase, dec_last, dec_error};

      if (dec_valid && dec_ready) begin
        for (int m = 0; m < 4; m++) begin
          if (4 * word_index + m < DATA_BYTES) begin
            stream_bytes[4 * word_index + m] = dec_data[8 * m +: 8];
          end
        end
        if (word_index == 0) begin
          stream_error = dec_error;
        end else if (dec_error != stream_error) begin
          fail("dec_error changed inside a block");
        end
        if (dec_phase != block_phase[blocks_done]) begin
          fail($sformatf("block %0d phase %0d, expected %0d", blocks_done, dec_phase, block_phase[blocks_done]));
        end
        if (dec_keep != ((word_index == WORDS_PER_BLOCK - 1) ? 4'b0111 : 4'b1111)) begin
          fail($sformatf("word %0d keep %b", word_index, dec_keep));
        end
        if ((word_index == WORDS_PER_BLOCK - 1) && (dec_data[31:24] != 8'h00)) begin
          fail("unused byte of the last word not zero");
        end
        if (dec_last != (word_index == WORDS_PER_BLOCK - 1)) begin
          fail($sformatf("dec_last %0b on word %0d", dec_last, word_index));
        end
        if (word_index == WORDS_PER_BLOCK - 1) begin
          check_block(blocks_done);
          blocks_done++;
          word_index = 0;
        end else begin
          word_index++;
        end
      end
    end
  end

  //============================================================================
  // End of run
  //============================================================================
  initial begin
    longint last_progress;
    int     last_done;
    last_progress = 0;
    last_done = 0;
    wait (rst_n);
    while (blocks_done < block_total) begin
      @(posedge clk);
      if (blocks_done != last_done) begin
        last_done = blocks_done;
        last_progress = cycle;
      end
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no block for 20000 cycles, %0d of %0d done", blocks_done, block_total));
        break;
      end
    end
    repeat (10) @(posedge clk);
    if (dec_valid || rs_read || (request_word.size() != 0)) begin
      fail("activity after the last block");
    end
    if (gated_edges != open_cycles) begin
      fail($sformatf("%0d datapath clock edges in %0d cycles with a block in hand", gated_edges, open_cycles));
    end

    // scan_en opens the idle gate
    @(negedge clk);
    scan_check = 1'b1;
    scan_en = 1'b1;
    fork
      begin
        repeat (4) @(posedge dut.datapath_clk);
      end
      begin
        repeat (8) @(posedge clk);
        fail("datapath clock stays off with scan_en high");
      end
    join_any
    disable fork;
    @(negedge clk);
    scan_en = 1'b0;
    $display("blocks %0d, corrected %0d, flagged %0d, decoded to another codeword %0d", blocks_done, corrected_blocks, flagged_blocks, miscorrected);
    $display("FIGURE rs_start_to_first_byte_cycles %0d", latency_max);
    $display("FIGURE rs_start_to_release_cycles %0d", block_cycles_max);
    $display("datapath clock open in %0.2f%% of cycles", 100.0 * real'(open_cycles) / real'(checked_cycles));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
