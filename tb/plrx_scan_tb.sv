//------------------------------------------------------------------------------
// plrx_scan_tb.sv
// Scan shift through every chain of the netlist
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_scan_tb;

  localparam int  CHAINS          = 8;
  localparam real SCAN_PERIOD_NS  = 40.0;
  localparam int  EXTRA_BITS      = 64;
  localparam int  REPORTED_ERRORS = 8;

  //============================================================================
  // Device under test
  //============================================================================
  // Shift mode: test_mode and scan_en high, resets released, functional
  // clocks and inputs held at rest
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  plrx dut (
    .afe_clk   (1'b0),
    .afe_rst_n (1'b1),
    .afe_data  (3'b000),
    .afe_frame (1'b0),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (16'h0000),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'h00000000),
    .hready    (1'b1),
    .hreadyout (),
    .hrdata    (),
    .hresp     (),
    .irq       (),
    .dec_data  (),
    .dec_keep  (),
    .dec_phase (),
    .dec_last  (),
    .dec_error (),
    .dec_valid (),
    .dec_ready (1'b0),
    .clk_core  (1'b0),
    .rst_core_n(1'b1),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  //============================================================================
  // Chain latencies from the layout
  //============================================================================
  int latency [CHAINS];
  int invert  [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || latency[chain] < 1) begin
        $fatal(1, "scan: no latency or inversion given for chain %0d", chain);
      end
      if (latency[chain] > longest) begin
        longest = latency[chain];
      end
    end
  end

  //============================================================================
  // Shift and compare
  //============================================================================
  // Every chain takes its own pseudo-random pattern, long enough to fill the
  // longest chain and empty it again. scan_in is driven and scan_out sampled
  // a quarter period after each falling edge, away from every clock edge.
  logic [31:0] state   [CHAINS];
  logic        pattern [CHAINS][$];
  int          errors  [CHAINS];
  int          checked [CHAINS];
  int          pattern_bits;
  int          failed_chains;

  initial begin
    #1;
    pattern_bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end

    @(negedge scan_clk);
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      #(SCAN_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - latency[chain];
        if (position >= 0 && position < pattern_bits) begin
          logic expected;
          expected = pattern[chain][position] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS) begin
              $display("scan: chain %0d bit %0d came out %b, expected %b", chain, position, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (cycle < pattern_bits) begin
          state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
          pattern[chain].push_back(state[chain][0]);
          scan_in[chain] = state[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      @(negedge scan_clk);
    end

    //==========================================================================
    // Verdict
    //==========================================================================
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d latency %0d cycles, %0d bits checked, %0d wrong",
               chain, latency[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_bits) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("scan: PASS, %0d chains shifted %0d bits each", CHAINS, pattern_bits);
    $finish;
  end

endmodule
