//------------------------------------------------------------------------------
// plrx_afe_capture_tb.sv
// Unit testbench of the AFE lane capture
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_afe_capture_tb;

  localparam real PERIOD = 20.833;
  localparam int WORDS = 60;
  localparam int FIRST_PAIR = 4;
  localparam int GLITCH_WORD = 12;
  localparam int MISSING_WORD = 20;
  localparam int RESET_WORD = 33;
  localparam int RESET_PAIR = 6;
  localparam int RESET_PAIRS = 17;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       lane_data = '0;
  logic             lane_frame = 1'b0;
  logic [2:0][19:0] word_data;
  logic             word_valid;

  plrx_afe_capture dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  function automatic logic [19:0] word_value(input int word, input int lane);
    return 20'((word * 40503 + lane * 21011 + 977) ^ (lane << 17));
  endfunction

  //============================================================================
  // Expected words
  //============================================================================
  // A word is expected when all its pairs are sent out of reset, its frame pair
  // is whole and no frame edge falls inside it.
  logic [2:0][19:0] expected[$];
  int release_pair;
  int reset_start_pair;

  function automatic bit word_whole(input int word);
    int start_pair;
    start_pair = word * 10;
    if (start_pair < FIRST_PAIR) return 1'b0;
    if (word == GLITCH_WORD || word == MISSING_WORD) return 1'b0;
    if (start_pair + 9 >= reset_start_pair && start_pair <= release_pair) return 1'b0;
    return 1'b1;
  endfunction

  //============================================================================
  // Lane driver: center-aligned DDR, MSB first
  //============================================================================
  task automatic drive_pair(input int pair);
    int word;
    int index;
    logic rise_frame;
    logic fall_frame;
    word = pair / 10;
    index = pair % 10;
    rise_frame = (index == 0) && (word != MISSING_WORD);
    fall_frame = rise_frame;
    if (word == GLITCH_WORD && index == 5) rise_frame = 1'b1;

    // Rising-edge bit, a quarter period before the edge
    for (int lane = 0; lane < 3; lane++) begin
      lane_data[lane] = word_value(word, lane)[19 - 2 * index];
    end
    lane_frame = rise_frame;
    #(PERIOD / 2);
    for (int lane = 0; lane < 3; lane++) begin
      lane_data[lane] = word_value(word, lane)[18 - 2 * index];
    end
    lane_frame = fall_frame;
    #(PERIOD / 2);
  endtask

  //============================================================================
  // Checker
  //============================================================================
  int delivered = 0;
  int since_last = 100;

  always @(posedge clk) begin
    since_last <= word_valid ? 1 : since_last + 1;
    if (rst_n && word_valid === 1'bx) begin
      errors++;
      $display("ERROR %0t: word_valid unknown", $time);
    end
    if (word_valid === 1'b1) begin
      if (since_last < 10) begin
        errors++;
        $display("ERROR %0t: words %0d cycles apart", $time, since_last);
      end
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: unexpected word %h", $time, word_data);
      end else begin
        logic [2:0][19:0] want;
        want = expected.pop_front();
        if (word_data !== want) begin
          errors++;
          $display("ERROR %0t: word %h, expected %h", $time, word_data, want);
        end
        delivered++;
      end
    end
  end

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    reset_start_pair = RESET_WORD * 10 + RESET_PAIR;
    release_pair = reset_start_pair + RESET_PAIRS;
    for (int word = 0; word < WORDS; word++) begin
      if (word_whole(word)) begin
        expected.push_back({word_value(word, 2), word_value(word, 1), word_value(word, 0)});
      end
    end

    // Release between edges, then start mid-word, a quarter period before
    // a rising edge
    #(PERIOD * 2.0);
    rst_n = 1'b1;
    #(PERIOD * 0.25);
    for (int pair = FIRST_PAIR; pair < WORDS * 10; pair++) begin
      if (pair == reset_start_pair) begin
        fork
          begin
            #(PERIOD * 0.4);
            rst_n = 1'b0;
          end
        join_none
      end
      if (pair == release_pair) begin
        fork
          begin
            #(PERIOD * 0.25 + 0.1);
            rst_n = 1'b1;
          end
        join_none
      end
      drive_pair(pair);
    end
    repeat (4) @(posedge clk);

    $display("%0d words delivered, %0d expected words left", delivered, expected.size());
    if (expected.size() != 0) errors++;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
