//------------------------------------------------------------------------------
// plrx_sample_fifo_tb.sv
// Unit testbench of the sample FIFO
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_sample_fifo_tb;

  localparam real WRITE_HALF = 10.4165;
  localparam real READ_HALF = 4.1665;
  localparam real WRITE_PERIOD = 2.0 * WRITE_HALF;

  // Lane capture writes a word eleven afe_clk edges after the edge that took
  // its rising frame bit, and the source below raises write_valid one edge
  // before the write, so a word counts as framed ten edges before that.
  localparam int FRAME_TO_VALID = 10;

  logic        test_mode = 1'b0;
  logic        write_clk = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [19:0] write_data = '0;
  logic        read_clk = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        read_enable;
  logic [19:0] read_data;
  logic        read_empty;
  logic        read_overflow;

  plrx_sample_fifo dut (.*);

  always #(WRITE_HALF) write_clk = ~write_clk;
  always #(READ_HALF) read_clk = ~read_clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  //============================================================================
  // Word source: a numbered word every ten write cycles
  //============================================================================
  int  sent = 0;
  realtime frame_time [int];
  int  dropped_while_full = 0;
  bit  source_on = 1'b1;
  int  write_phase = 0;

  always @(posedge write_clk) begin
    write_valid <= 1'b0;
    write_phase <= (write_phase + 1) % 10;
    if (source_on && write_phase == 0) begin
      write_valid <= 1'b1;
      write_data <= 20'(sent);
      frame_time[sent] = $realtime - FRAME_TO_VALID * WRITE_PERIOD;
      sent <= sent + 1;
    end
  end

  //============================================================================
  // Reader and checker
  //============================================================================
  bit  reader_on = 1'b1;
  int  read_gap = 0;
  int  received = 0;
  int  expected = -1;
  int  overflow_events = 0;
  int  last_word = -1;
  int  gap_words = 0;
  int  first_after_reset = -1;

  assign read_enable = reader_on & ~read_empty & (read_gap == 0);

  always @(posedge read_clk) begin
    if (read_rst_n) begin
      if (^{read_empty, read_overflow} === 1'bx) begin
        fail("unknown read_empty or read_overflow");
      end
      if (read_overflow) begin
        overflow_events++;
      end
      read_gap <= (read_gap == 0) ? 2 : read_gap - 1;
      if (read_enable) begin
        received++;
        if (first_after_reset < 0) begin
          first_after_reset = int'(read_data);
        end
        if (expected >= 0 && int'(read_data) != expected) begin
          gap_words += int'(read_data) - expected;
          if (int'(read_data) < expected) begin
            fail($sformatf("word %0d after %0d", read_data, expected - 1));
          end
        end
        expected = int'(read_data) + 1;
        last_word = int'(read_data);
      end
    end
  end

  //============================================================================
  // Reset helpers
  //============================================================================
  // Asynchronous assertion at an arbitrary time, release at a clock edge
  realtime release_time = 0.0;

  task automatic pulse_write_reset(input real low_time);
    write_rst_n = 1'b0;
    #(low_time);
    @(posedge write_clk);
    #0.1 write_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic pulse_read_reset(input real low_time);
    read_rst_n = 1'b0;
    #(low_time);
    @(posedge read_clk);
    #0.1 read_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // First word framed after a time
  function automatic int first_framed_after(input realtime limit);
    for (int word = 0; word < sent; word++) begin
      if (frame_time[word] > limit) begin
        return word;
      end
    end
    return sent;
  endfunction

  // Delivery must restart at exactly the first word framed after the release
  // of both sides and go on without a gap
  task automatic check_restart(input string name);
    int start_count;
    int first_whole;
    expected = -1;
    first_after_reset = -1;
    start_count = received;
    repeat (400) @(posedge read_clk);
    first_whole = first_framed_after(release_time);
    if (first_after_reset < first_whole) begin
      fail($sformatf("%s: word %0d was framed before the reset ended (first allowed %0d)",
                     name, first_after_reset, first_whole));
    end
    if (received - start_count < 10) begin
      fail($sformatf("%s: only %0d words after the reset", name, received - start_count));
    end
    if (first_after_reset > first_whole) begin
      fail($sformatf("%s: first word %0d, expected %0d", name, first_after_reset, first_whole));
    end
    $display("%s: first whole word %0d, first delivered %0d, %0d words, last %0d",
             name, first_whole, first_after_reset, received - start_count, last_word);
  endtask

  // Release of a long reset at a given edge of a word. For the write side,
  // edge counts write edges after the edge that raises write_valid, for the
  // read side it counts read edges after that write edge.
  task automatic sweep_release(input bit read_side, input int edge_index);
    string side;
    side = read_side ? "read" : "write";
    if (read_side) begin
      read_rst_n = 1'b0;
    end else begin
      write_rst_n = 1'b0;
    end
    #(1000.0 + 3.7 * edge_index);
    @(posedge write_clk iff write_phase == 0);
    repeat (edge_index) begin
      if (read_side) begin
        @(posedge read_clk);
      end else begin
        @(posedge write_clk);
      end
    end
    #0.1;
    if (read_side) begin
      read_rst_n = 1'b1;
    end else begin
      write_rst_n = 1'b1;
    end
    release_time = $realtime;
    check_restart($sformatf("%s reset released at edge %0d", side, edge_index));
  endtask

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    int words_before;

    #50;
    @(posedge write_clk) #0.1 write_rst_n = 1'b1;
    @(posedge read_clk) #0.1 read_rst_n = 1'b1;
    repeat (600) @(posedge read_clk);
    if (received < 15) fail("no traffic after the first reset");
    if (gap_words != 0) fail("words lost in steady traffic");
    $display("steady: %0d words, gaps %0d", received, gap_words);

    // Write reset alone, mid-traffic
    for (int trial = 0; trial < 6; trial++) begin
      real low;
      low = 0.7 + 7.3 * trial;
      #(3.1 * trial);
      pulse_write_reset(low);
      check_restart($sformatf("write reset %0d", trial));
    end

    // Read reset alone, mid-traffic, including pulses shorter than one
    // write clock period
    for (int trial = 0; trial < 6; trial++) begin
      real low;
      low = 0.3 + 5.1 * trial;
      #(1.7 * trial);
      pulse_read_reset(low);
      check_restart($sformatf("read reset %0d", trial));
    end

    // Long read reset: the write side must not fill up and deliver old words
    words_before = sent;
    read_rst_n = 1'b0;
    #5000;
    @(posedge read_clk) #0.1 read_rst_n = 1'b1;
    release_time = $realtime;
    check_restart("long read reset");
    if (overflow_events != 0) fail("overflow reported for words dropped during reset");

    // Both resets overlapping
    write_rst_n = 1'b0;
    #13;
    read_rst_n = 1'b0;
    #40;
    @(posedge write_clk) #0.1 write_rst_n = 1'b1;
    #17;
    @(posedge read_clk) #0.1 read_rst_n = 1'b1;
    release_time = $realtime;
    check_restart("both resets");

    // Second read reset soon after the first clear completes
    pulse_read_reset(2.0);
    repeat (30) @(posedge read_clk);
    pulse_read_reset(2.0);
    check_restart("back-to-back read resets");

    // Release points across a whole word
    for (int edge_index = 0; edge_index < 10; edge_index++) begin
      sweep_release(1'b0, edge_index);
    end
    for (int edge_index = 0; edge_index < 25; edge_index++) begin
      sweep_release(1'b1, edge_index);
    end

    // Short read resets between two write edges, which the write side sees
    // only through the clearing handshake
    for (int edge_index = 0; edge_index < 10; edge_index++) begin
      @(posedge write_clk iff write_phase == 0);
      repeat (edge_index) @(posedge write_clk);
      #0.5;
      pulse_read_reset(0.3);
      check_restart($sformatf("short read reset after write edge %0d", edge_index));
    end

    // Overflow: stop reading, count drops, resume
    gap_words = 0;
    reader_on = 1'b0;
    words_before = sent;
    repeat (3000) @(posedge read_clk);
    reader_on = 1'b1;
    repeat (400) @(posedge read_clk);
    $display("overflow: %0d words sent while stopped, %0d overflow events, gap %0d",
             sent - words_before, overflow_events, gap_words);
    if (overflow_events == 0) fail("no overflow reported");
    if (overflow_events != gap_words) fail("overflow events do not match the words lost");

    // Test mode holds no side in its clear state
    test_mode = 1'b1;
    repeat (100) @(posedge read_clk);
    if (read_empty === 1'bx) fail("unknown read_empty in test mode");
    test_mode = 1'b0;

    $display("%0d words sent, %0d received", sent, received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
