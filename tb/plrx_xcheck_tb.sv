//------------------------------------------------------------------------------
// plrx_xcheck_tb.sv
// Four-state check of control outputs after reset
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real AFE_PERIOD_NS  = 20.833;
  localparam real HCLK_PERIOD_NS = 15.625;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 200;

  //============================================================================
  // Device under test
  //============================================================================
  // Functional mode with every input at a known value. The bus is idle and
  // the stream sink holds dec_ready low, so no output is cleared by traffic.
  logic clk_core   = 1'b0;
  logic afe_clk    = 1'b0;
  logic hclk       = 1'b0;
  logic rst_core_n = 1'b1;
  logic afe_rst_n  = 1'b1;
  logic hresetn    = 1'b1;

  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [31:0] dec_data;
  logic [3:0]  dec_keep;
  logic [1:0]  dec_phase;
  logic        dec_last;
  logic        dec_error;
  logic        dec_valid;
  logic [7:0]  scan_out;

  plrx dut (
    .afe_clk   (afe_clk),
    .afe_rst_n (afe_rst_n),
    .afe_data  (3'b000),
    .afe_frame (1'b0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (16'h0000),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'h00000000),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .irq       (irq),
    .dec_data  (dec_data),
    .dec_keep  (dec_keep),
    .dec_phase (dec_phase),
    .dec_last  (dec_last),
    .dec_error (dec_error),
    .dec_valid (dec_valid),
    .dec_ready (1'b0),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(AFE_PERIOD_NS / 2.0)  afe_clk  = ~afe_clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk     = ~hclk;

  //============================================================================
  // Reset every domain
  //============================================================================
  // The resets start released, so that assertion is an edge, and are held
  // together for several cycles of the slowest clock.
  int unknown_cycles;

  initial begin
    unknown_cycles = 0;
    $timeformat(-9, 1, " ns", 10);
    #(AFE_PERIOD_NS);
    rst_core_n = 1'b0;
    afe_rst_n  = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_CYCLES) @(posedge afe_clk);
    @(negedge hclk);
    hresetn    = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge afe_clk);
    afe_rst_n  = 1'b1;

    //==========================================================================
    // Control outputs after reset
    //==========================================================================
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      if ($isunknown({hreadyout, hresp, irq, dec_valid, dec_last, dec_error, dec_keep, dec_phase, scan_out})) begin
        if (unknown_cycles < 4) begin
          $display("xcheck: at %t hreadyout %b hresp %b irq %b dec_valid %b dec_last %b dec_error %b dec_keep %b dec_phase %b scan_out %b",
                   $realtime, hreadyout, hresp, irq, dec_valid, dec_last, dec_error, dec_keep, dec_phase, scan_out);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $fatal(1, "xcheck: FAIL, a control output is unknown in %0d of %0d core cycles after reset", unknown_cycles, CHECK_CYCLES);
    end
    $display("xcheck: PASS, no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
