//------------------------------------------------------------------------------
// plrx_stream_out_tb.sv
// Unit testbench of the stream word packer
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_stream_out_tb;

  localparam int DATA_BYTES = 239;
  localparam int MAX_BLOCKS = 512;

  //============================================================================
  // Clock, reset and settings
  //============================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 8.333;
  int   block_total = 200;
  int   seed = 1;
  longint cycle = 0;
  int   failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("blocks=%d", block_total));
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
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [7:0]  in_byte = '0;
  logic [1:0]  in_phase = '0;
  logic        in_last = 1'b0;
  logic        in_error = 1'b0;
  logic [31:0] dec_data;
  logic [3:0]  dec_keep;
  logic [1:0]  dec_phase;
  logic        dec_last;
  logic        dec_error;
  logic        dec_valid;
  logic        dec_ready = 1'b0;

  plrx_stream_out dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_byte  (in_byte),
    .in_phase (in_phase),
    .in_last  (in_last),
    .in_error (in_error),
    .dec_data (dec_data),
    .dec_keep (dec_keep),
    .dec_phase(dec_phase),
    .dec_last (dec_last),
    .dec_error(dec_error),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  //============================================================================
  // Blocks: the 239-byte block, and other lengths for the packing rule
  //============================================================================
  int         block_length[MAX_BLOCKS];
  logic [1:0] block_phase[MAX_BLOCKS];
  logic       block_error[MAX_BLOCKS];
  logic [7:0] block_bytes[MAX_BLOCKS][DATA_BYTES];

  initial begin
    for (int block = 0; block < block_total; block++) begin
      block_length[block] = ((block % 4) == 3) ? $urandom_range(DATA_BYTES, 1) : DATA_BYTES;
      block_phase[block] = 2'($urandom_range(2));
      block_error[block] = ($urandom_range(3) == 0);
      for (int k = 0; k < DATA_BYTES; k++) begin
        block_bytes[block][k] = 8'($urandom);
      end
    end
  end

  //============================================================================
  // Byte source with gaps, sampled and driven on the falling edge
  //============================================================================
  int   source_block = 0;
  int   source_byte = 0;
  logic source_taken = 1'b0;

  always @(posedge clk) begin
    source_taken = in_valid && in_ready;
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (source_block < block_total) begin
      @(negedge clk);
      if (source_taken) begin
        source_byte++;
        if (source_byte == block_length[source_block]) begin
          source_byte = 0;
          source_block++;
        end
      end
      in_valid = 1'b0;
      if ((source_block < block_total) && ($urandom_range(4) != 0)) begin
        in_valid = 1'b1;
        in_byte = block_bytes[source_block][source_byte];
        in_phase = block_phase[source_block];
        in_error = block_error[source_block];
        in_last = (source_byte == block_length[source_block] - 1);
      end else begin
        in_byte = 8'($urandom);
        in_last = 1'($urandom);
      end
    end
    in_valid = 1'b0;
  end

  // Sink stalls, sometimes long
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left != 0) begin
      stall_left = stall_left - 1;
      dec_ready = 1'b0;
    end else if ($urandom_range(499) == 0) begin
      stall_left = $urandom_range(400, 20);
      dec_ready = 1'b0;
    end else begin
      dec_ready = ($urandom_range(2) != 0);
    end
  end

  //============================================================================
  // Checks
  //============================================================================
  int          sink_block = 0;
  int          sink_word = 0;
  logic        held_valid = 1'b0;
  logic [39:0] held_word;
  int          words_seen = 0;

  always @(posedge clk) begin
    int   length;
    int   bytes_in_word;
    logic [31:0] expected_data;
    logic [3:0]  expected_keep;
    if (rst_n) begin
      if ($isunknown({in_ready, dec_valid})) begin
        fail("control output unknown after reset");
      end
      if (held_valid && !(dec_valid && ({dec_data, dec_keep, dec_phase, dec_last, dec_error} == held_word))) begin
        fail("word changed while stalled");
      end
      held_valid = dec_valid && !dec_ready;
      held_word = {dec_data, dec_keep, dec_phase, dec_last, dec_error};

      if (dec_valid && dec_ready) begin
        words_seen++;
        if (sink_block >= block_total) begin
          fail("word after the last block");
        end else begin
          length = block_length[sink_block];
          bytes_in_word = ((length - 4 * sink_word) >= 4) ? 4 : (length - 4 * sink_word);
          expected_data = '0;
          expected_keep = '0;
          for (int m = 0; m < bytes_in_word; m++) begin
            expected_data[8 * m +: 8] = block_bytes[sink_block][4 * sink_word + m];
            expected_keep[m] = 1'b1;
          end
          if (dec_data != expected_data) begin
            fail($sformatf("block %0d word %0d data %h, expected %h", sink_block, sink_word, dec_data, expected_data));
          end
          if (dec_keep != expected_keep) begin
            fail($sformatf("block %0d word %0d keep %b, expected %b", sink_block, sink_word, dec_keep, expected_keep));
          end
          if ((dec_phase != block_phase[sink_block]) || (dec_error != block_error[sink_block])) begin
            fail($sformatf("block %0d word %0d phase or error wrong", sink_block, sink_word));
          end
          if (dec_last != (4 * sink_word + 4 >= length)) begin
            fail($sformatf("block %0d word %0d last %0b", sink_block, sink_word, dec_last));
          end
          if ((length == DATA_BYTES) && dec_last && (sink_word != 59)) begin
            fail($sformatf("239-byte block ended at word %0d", sink_word));
          end
          if (4 * sink_word + 4 >= length) begin
            sink_block++;
            sink_word = 0;
          end else begin
            sink_word++;
          end
        end
      end
    end
  end

  //============================================================================
  // End of run
  //============================================================================
  initial begin
    wait (rst_n);
    fork
      wait (sink_block == block_total);
      begin
        repeat (400000) @(posedge clk);
        fail($sformatf("time-out with %0d of %0d blocks", sink_block, block_total));
      end
    join_any
    repeat (20) @(posedge clk);
    if (dec_valid) begin
      fail("word after the last block");
    end
    $display("blocks %0d, words %0d", sink_block, words_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
