diff -ruN a/tb/unit/plrx_ahb_tb.sv b/tb/unit/plrx_ahb_tb.sv
--- a/tb/unit/plrx_ahb_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/unit/plrx_ahb_tb.sv	2026-12-22 21:25:19.891943554 +0000
@@ -0,0 +1,556 @@
+//------------------------------------------------------------------------------
+// plrx_ahb_tb.sv
+// Unit testbench of the AHB slave and bridge
+//------------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module plrx_ahb_tb;
+
+  //============================================================================
+  // Settings
+  //============================================================================
+  localparam real HCLK_PERIOD_NS = 15.625;
+  localparam real CORE_PERIOD_NS = 8.333;
+  localparam real INPUT_DELAY_NS = 1.0;
+  localparam real RESET_LEAD_NS  = 0.1;
+  localparam int  CORE_LATENCY   = 2;
+  localparam int  RESPONSE_BOUND = 64;
+
+  // Phases of clk_core after an hclk edge, each giving the split cases
+  // another order of the two sides' events
+  localparam int  PHASES = 4;
+  localparam real CORE_PHASES_NS [PHASES] = '{0.5, 2.0, 4.0, 6.0};
+
+  // hresetn low times. A handshake left running ends inside the longer one.
+  localparam int  RESET_LENGTHS = 2;
+  localparam real RESET_LOW_NS [RESET_LENGTHS] = '{40.0, 100.0};
+
+  localparam logic [15:0] FIRST_ADDRESS  = 16'h0204;
+  localparam logic [31:0] FIRST_DATA     = 32'h5555_0002;
+  localparam logic [15:0] LAUNCH_ADDRESS = 16'h0308;
+  localparam logic [31:0] LAUNCH_DATA    = 32'hCCCC_0003;
+
+  typedef enum {RESET_AFTER, RESET_BEFORE, SPLIT} timing_t;
+
+  // hresetn meets an edge of the launch: the one that ends its data-phase
+  // cycle (edge 0) or the next. With RESET_AFTER every flop takes that edge
+  // with hresetn high, and with RESET_BEFORE with hresetn low. In a SPLIT
+  // case the flops marked 1, and the bits set in the masks, take the value
+  // that they take with hresetn high, and the rest the value with it low.
+  // The launched write follows a write, or a read where first_write is 0.
+  typedef struct {
+    string       name;
+    int          edge_index;
+    timing_t     timing;
+    bit          first_write;
+    bit          request_level;
+    bit          held_write;
+    logic [15:0] held_address;
+    logic [31:0] held_write_data;
+  } split_t;
+
+  localparam int SPLITS = 14;
+  localparam split_t SPLIT_TABLE [SPLITS] = '{
+    '{"edge0_reset_after",      0, RESET_AFTER,  1'b1, 1'b0, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge0_reset_before",     0, RESET_BEFORE, 1'b1, 1'b0, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge0_level",            0, SPLIT,        1'b1, 1'b1, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge0_level_low_half",   0, SPLIT,        1'b1, 1'b1, 1'b1, 16'h00FF, 32'h0000_FFFF},
+    '{"edge0_level_after_read", 0, SPLIT,        1'b0, 1'b1, 1'b1, 16'h0000, 32'h0000_0000},
+    '{"edge0_held",             0, SPLIT,        1'b1, 1'b0, 1'b1, 16'hFFFF, 32'hFFFF_FFFF},
+    '{"edge0_held_low_half",    0, SPLIT,        1'b1, 1'b0, 1'b1, 16'h00FF, 32'h0000_FFFF},
+    '{"edge0_held_high_half",   0, SPLIT,        1'b1, 1'b0, 1'b0, 16'hFF00, 32'hFFFF_0000},
+    '{"edge0_held_mixed",       0, SPLIT,        1'b1, 1'b0, 1'b1, 16'hA5C3, 32'h3C5A_96E1},
+    '{"edge0_held_after_read",  0, SPLIT,        1'b0, 1'b0, 1'b1, 16'h00FF, 32'h0000_FFFF},
+    '{"edge1_reset_after",      1, RESET_AFTER,  1'b1, 1'b0, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge1_reset_before",     1, RESET_BEFORE, 1'b1, 1'b0, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge1_level",            1, SPLIT,        1'b1, 1'b1, 1'b0, 16'h0000, 32'h0000_0000},
+    '{"edge1_level_low_half",   1, SPLIT,        1'b1, 1'b1, 1'b1, 16'h00FF, 32'h0000_FFFF}
+  };
+
+  //============================================================================
+  // Slave and bridge
+  //============================================================================
+  logic        hclk = 1'b0;
+  logic        clk_core = 1'b0;
+  logic        hresetn = 1'b0;
+  logic        rst_core_n = 1'b0;
+  logic        core_rst_n;
+  logic        hsel = 1'b0;
+  logic [15:0] haddr = '0;
+  logic [1:0]  htrans = 2'b00;
+  logic        hwrite = 1'b0;
+  logic [2:0]  hsize = 3'b010;
+  logic [31:0] hwdata = '0;
+  logic        hreadyout;
+  logic [31:0] hrdata;
+  logic        hresp;
+  logic        req_valid;
+  logic        req_write;
+  logic [15:0] req_address;
+  logic [31:0] req_write_data;
+  logic        req_done;
+  logic [31:0] req_read_data;
+  logic        req_error;
+  logic        core_ready;
+  logic        irq;
+  logic        reg_request;
+  logic        reg_write;
+  logic [15:0] reg_address;
+  logic [31:0] reg_write_data;
+  logic        reg_done = 1'b0;
+  logic [31:0] reg_read_data = '0;
+  logic        reg_error = 1'b0;
+
+  real core_phase_ns = CORE_PHASES_NS[0];
+  bit  core_clock_on = 1'b0;
+
+  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
+
+  // clk_core restarts at every power-up, core_phase_ns after an hclk edge,
+  // so that a case and its reference run see the same phase
+  always begin
+    wait (core_clock_on);
+    #(CORE_PERIOD_NS / 2.0);
+    if (core_clock_on) clk_core = ~clk_core;
+  end
+
+  plrx_reset_sync u_core_reset_sync (
+    .clk      (clk_core),
+    .rst_in_n (rst_core_n),
+    .test_mode(1'b0),
+    .rst_out_n(core_rst_n)
+  );
+
+  plrx_ahb_slave u_slave (
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .hsel          (hsel),
+    .haddr         (haddr),
+    .htrans        (htrans),
+    .hwrite        (hwrite),
+    .hsize         (hsize),
+    .hwdata        (hwdata),
+    .hready        (hreadyout),
+    .hreadyout     (hreadyout),
+    .hrdata        (hrdata),
+    .hresp         (hresp),
+    .req_valid     (req_valid),
+    .req_write     (req_write),
+    .req_address   (req_address),
+    .req_write_data(req_write_data),
+    .req_done      (req_done),
+    .req_read_data (req_read_data),
+    .req_error     (req_error),
+    .core_ready    (core_ready)
+  );
+
+  plrx_ahb_bridge u_bridge (
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .req_valid     (req_valid),
+    .req_write     (req_write),
+    .req_address   (req_address),
+    .req_write_data(req_write_data),
+    .req_done      (req_done),
+    .req_read_data (req_read_data),
+    .req_error     (req_error),
+    .core_ready    (core_ready),
+    .irq_core      (1'b0),
+    .irq           (irq),
+    .clk           (clk_core),
+    .rst_n         (core_rst_n),
+    .reg_request   (reg_request),
+    .reg_write     (reg_write),
+    .reg_address   (reg_address),
+    .reg_write_data(reg_write_data),
+    .reg_done      (reg_done),
+    .reg_read_data (reg_read_data),
+    .reg_error     (reg_error)
+  );
+
+  //============================================================================
+  // Core-side register model
+  //============================================================================
+  typedef struct packed {
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] data;
+  } access_t;
+
+  access_t core_log [$];
+  int      core_wait = 0;
+  access_t core_access;
+
+  function automatic logic [31:0] read_value(input logic [15:0] address);
+    return {~address, address};
+  endfunction
+
+  // One access at a time, answered CORE_LATENCY cycles after the request
+  always @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      reg_done <= 1'b0;
+      core_wait <= 0;
+    end else begin
+      reg_done <= 1'b0;
+      if (reg_request) begin
+        if (core_wait != 0) begin
+          error("reg_request while the core side was still busy");
+        end
+        core_access = '{reg_write, reg_address, reg_write_data};
+        core_log.push_back(core_access);
+        core_wait <= CORE_LATENCY;
+      end else if (core_wait == 1) begin
+        reg_done <= 1'b1;
+        reg_read_data <= core_access.write ? 32'd0 : read_value(core_access.address);
+        reg_error <= 1'b0;
+        core_wait <= 0;
+      end else if (core_wait > 1) begin
+        core_wait <= core_wait - 1;
+      end
+    end
+  end
+
+  //============================================================================
+  // Case bookkeeping
+  //============================================================================
+  string case_name = "start";
+  int    case_errors = 0;
+  int    passed = 0;
+  int    failed = 0;
+
+  function automatic void error(input string text);
+    case_errors++;
+    $display("AHB ERROR case %s at %0t: %s", case_name, $time, text);
+  endfunction
+
+  function automatic string padded(input string name);
+    string result;
+    result = name;
+    while (result.len() < 36) result = {result, " "};
+    return result;
+  endfunction
+
+  function automatic string case_label(input string name, input int phase, input int length);
+    return $sformatf("%s_phase%0d_low%0d", name, phase, int'(RESET_LOW_NS[length]));
+  endfunction
+
+  function automatic string describe(input access_t access);
+    return $sformatf("%s %04h %08h", access.write ? "write" : "read ", access.address, access.data);
+  endfunction
+
+  //============================================================================
+  // Master
+  //============================================================================
+  task automatic drive_idle();
+    hsel <= 1'b0;
+    htrans <= 2'b00;
+    hwrite <= 1'b0;
+  endtask
+
+  task automatic drive_address(input bit write, input logic [15:0] address);
+    hsel <= 1'b1;
+    htrans <= 2'b10;
+    hwrite <= write;
+    hsize <= 3'b010;
+    haddr <= address;
+  endtask
+
+  // Waits for the address phase to be taken and then for the end of the
+  // data phase, each within RESPONSE_BOUND cycles
+  task automatic finish_transfer(input bit write, input logic [31:0] data, output logic [31:0] read_data,
+                                 output bit okay);
+    int cycles;
+
+    cycles = 0;
+    do begin
+      @(posedge hclk);
+      cycles++;
+    end while (hreadyout !== 1'b1 && cycles < RESPONSE_BOUND);
+    #(INPUT_DELAY_NS);
+    drive_idle();
+    if (write) hwdata <= data;
+    cycles = 0;
+    do begin
+      @(posedge hclk);
+      cycles++;
+    end while (hreadyout !== 1'b1 && cycles < RESPONSE_BOUND);
+    read_data = hrdata;
+    okay = (hreadyout === 1'b1) && (hresp === 1'b0);
+    if (hreadyout !== 1'b1) begin
+      error($sformatf("no response within %0d hclk cycles", RESPONSE_BOUND));
+    end else if (hresp !== 1'b0) begin
+      error("ERROR response");
+    end
+    #(INPUT_DELAY_NS);
+  endtask
+
+  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    bit          okay;
+    drive_address(1'b1, address);
+    finish_transfer(1'b1, data, unused, okay);
+  endtask
+
+  task automatic read_word(input logic [15:0] address);
+    logic [31:0] data;
+    bit          okay;
+    drive_address(1'b0, address);
+    finish_transfer(1'b0, '0, data, okay);
+    if (okay && data !== read_value(address)) begin
+      error($sformatf("read of %04h returned %08h, expected %08h", address, data, read_value(address)));
+    end
+  endtask
+
+  //============================================================================
+  // Resets
+  //============================================================================
+  // Both domains from reset, core side up before hresetn rises
+  task automatic power_up();
+    drive_idle();
+    hwdata = '0;
+    hresetn = 1'b0;
+    rst_core_n = 1'b0;
+    core_clock_on = 1'b0;
+    @(posedge hclk);
+    clk_core = 1'b0;
+    #(core_phase_ns);
+    core_clock_on = 1'b1;
+    repeat (4) @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    rst_core_n = 1'b1;
+    repeat (8) @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    hresetn = 1'b1;
+    while (core_ready !== 1'b1) @(posedge hclk);
+    repeat (2) @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    core_log.delete();
+  endtask
+
+  //============================================================================
+  // Launch flops
+  //============================================================================
+  // The hclk flops that hresetn does not clear and that follow a launch
+  typedef struct packed {
+    logic        request_level;
+    logic        held_write;
+    logic [15:0] held_address;
+    logic [31:0] held_write_data;
+  } launch_flops_t;
+
+  launch_flops_t forced;
+  realtime       reset_fall_ns;
+
+  function automatic launch_flops_t sample_flops();
+    return '{u_bridge.request_level, u_bridge.held_write, u_bridge.held_address, u_bridge.held_write_data};
+  endfunction
+
+  function automatic string exposed(input launch_flops_t taken, input launch_flops_t kept);
+    string result;
+    result = "";
+    if (taken.request_level !== kept.request_level) result = {result, " request_level"};
+    if (taken.held_write !== kept.held_write) result = {result, " held_write"};
+    if (taken.held_address !== kept.held_address) result = {result, " held_address"};
+    if (taken.held_write_data !== kept.held_write_data) result = {result, " held_write_data"};
+    return (result == "") ? " none" : result;
+  endfunction
+
+  // Lays the split onto the flops just after the edge. A released variable
+  // keeps the forced value until its next assignment.
+  task automatic take_split(input split_t split, input launch_flops_t taken, input launch_flops_t kept);
+    forced.request_level = split.request_level ? taken.request_level : kept.request_level;
+    forced.held_write = split.held_write ? taken.held_write : kept.held_write;
+    forced.held_address = (kept.held_address & ~split.held_address) | (taken.held_address & split.held_address);
+    forced.held_write_data = (kept.held_write_data & ~split.held_write_data)
+                             | (taken.held_write_data & split.held_write_data);
+    force u_bridge.request_level = forced.request_level;
+    force u_bridge.held_write = forced.held_write;
+    force u_bridge.held_address = forced.held_address;
+    force u_bridge.held_write_data = forced.held_write_data;
+    #0.001;
+    release u_bridge.request_level;
+    release u_bridge.held_write;
+    release u_bridge.held_address;
+    release u_bridge.held_write_data;
+  endtask
+
+  //============================================================================
+  // Cases
+  //============================================================================
+  // Power-up, the first transfer, then the launch of the write of
+  // LAUNCH_ADDRESS with hresetn falling at the chosen edge. Returns the
+  // flops just before and just after that edge.
+  task automatic launch_with_reset(input split_t split, input bit reset_after, output bit launch_seen,
+                                   output launch_flops_t at_edge, output launch_flops_t past_edge);
+    power_up();
+    if (split.first_write) write_word(FIRST_ADDRESS, FIRST_DATA);
+    else read_word(FIRST_ADDRESS);
+    repeat (16) @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    if (core_log.size() != 1 || core_log[0].write !== split.first_write || core_log[0].address !== FIRST_ADDRESS
+        || (split.first_write && core_log[0].data !== FIRST_DATA)) begin
+      error("first transfer not seen on the core side");
+    end
+
+    // Address phase in cycle n, data phase with launch in cycle n+1
+    drive_address(1'b1, LAUNCH_ADDRESS);
+    @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    drive_idle();
+    hwdata <= LAUNCH_DATA;
+    #(HCLK_PERIOD_NS - INPUT_DELAY_NS - RESET_LEAD_NS);
+    launch_seen = (u_bridge.launch === 1'b1) && (req_valid === 1'b1);
+    #(split.edge_index * HCLK_PERIOD_NS);
+    at_edge = sample_flops();
+    if (reset_after) begin
+      @(posedge hclk);
+      #(RESET_LEAD_NS);
+      past_edge = sample_flops();
+      hresetn = 1'b0;
+      reset_fall_ns = $realtime;
+    end else begin
+      hresetn = 1'b0;
+      reset_fall_ns = $realtime;
+      @(posedge hclk);
+      #0.001;
+      past_edge = sample_flops();
+    end
+  endtask
+
+  task automatic run_split(input split_t split, input int phase, input int length);
+    access_t       access;
+    bit            launch_seen;
+    bit            reference_launch_seen;
+    launch_flops_t at_edge;
+    launch_flops_t reference_at_edge;
+    launch_flops_t taken;
+    launch_flops_t kept;
+    int            launched_writes;
+    int            first_read;
+    int            second_read;
+    int            other;
+    string         split_flops;
+
+    split_flops = " none";
+    case_name = case_label(split.name, phase, length);
+    case_errors = 0;
+    core_phase_ns = CORE_PHASES_NS[phase];
+
+    // The values taken with hresetn high come from a run of their own
+    if (split.timing == SPLIT) begin
+      launch_with_reset(split, 1'b1, reference_launch_seen, reference_at_edge, taken);
+    end
+    launch_with_reset(split, split.timing == RESET_AFTER, launch_seen, at_edge, kept);
+    if (!launch_seen) error("the bridge does not launch in the data-phase cycle");
+    if (split.timing == SPLIT) begin
+      if (at_edge !== reference_at_edge) error("the flops differ from the reference run before the edge");
+      take_split(split, taken, kept);
+      split_flops = exposed(taken, kept);
+    end
+
+    // Release between edges, with a read in the first cycle after it
+    #(reset_fall_ns + RESET_LOW_NS[length] - $realtime);
+    hresetn = 1'b1;
+    read_word(16'h0000);
+    read_word(16'h0004);
+    repeat (16) @(posedge hclk);
+
+    // Core side after the first transfer: the launched write whole or not
+    // at all, then the two reads
+    launched_writes = 0;
+    first_read = -1;
+    second_read = -1;
+    other = 0;
+    for (int index = 1; index < core_log.size(); index++) begin
+      access = core_log[index];
+      if (access === {1'b1, LAUNCH_ADDRESS, LAUNCH_DATA} && first_read < 0) begin
+        launched_writes++;
+      end else if (!access.write && access.address === 16'h0000 && first_read < 0) begin
+        first_read = index;
+      end else if (!access.write && access.address === 16'h0004 && first_read >= 0 && second_read < 0) begin
+        second_read = index;
+      end else begin
+        other++;
+        error($sformatf("core side saw %s", describe(access)));
+      end
+    end
+    if (launched_writes > 1) error($sformatf("write of %04h done %0d times", LAUNCH_ADDRESS, launched_writes));
+    if (first_read < 0 || second_read < 0) error("the two reads did not both reach the core side");
+    $display("AHB CASE %s clk_core at %.1f ns, hresetn low %.0f ns, exposed:%s, write of %04h %s, %0d other accesses",
+             padded(case_name), core_phase_ns, RESET_LOW_NS[length], split_flops, LAUNCH_ADDRESS,
+             launched_writes == 1 ? "done in full" : "not done", other);
+    close_case();
+  endtask
+
+  // A transfer in the first hclk cycle after hresetn rises
+  task automatic run_first_cycle(input bit write);
+    access_t expected;
+
+    case_name = write ? "first_cycle_write" : "first_cycle_read";
+    case_errors = 0;
+    power_up();
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(INPUT_DELAY_NS);
+    hresetn = 1'b1;
+    expected = '{write, 16'h0110, write ? 32'hA5A5_0110 : 32'h0};
+    if (write) write_word(expected.address, expected.data);
+    else read_word(expected.address);
+    repeat (16) @(posedge hclk);
+    if (core_log.size() != 1 || core_log[0].write !== expected.write || core_log[0].address !== expected.address
+        || (write && core_log[0].data !== expected.data)) begin
+      error($sformatf("core side saw %0d accesses, expected %s", core_log.size(), describe(expected)));
+    end
+    $display("AHB CASE %s %0d accesses on the core side", padded(case_name), core_log.size());
+    close_case();
+  endtask
+
+  task automatic close_case();
+    if (case_errors == 0) begin
+      passed++;
+      $display("AHB PASS %s", case_name);
+    end else begin
+      failed++;
+      $display("AHB FAIL %s (%0d errors)", case_name, case_errors);
+    end
+  endtask
+
+  //============================================================================
+  // Main sequence
+  //============================================================================
+  initial begin
+    string only;
+
+    if (!$value$plusargs("case=%s", only)) only = "";
+    foreach (SPLIT_TABLE[index]) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        for (int length = 0; length < RESET_LENGTHS; length++) begin
+          string name;
+          name = SPLIT_TABLE[index].name;
+          if (only == "" || only == name || only == case_label(name, phase, length)) begin
+            run_split(SPLIT_TABLE[index], phase, length);
+          end
+        end
+      end
+    end
+    core_phase_ns = CORE_PHASES_NS[0];
+    if (only == "" || only == "first_cycle_write") run_first_cycle(1'b1);
+    if (only == "" || only == "first_cycle_read") run_first_cycle(1'b0);
+
+    if (passed + failed == 0) begin
+      $fatal(1, "no case named %s", only);
+    end
+    $display("ahb_unit: %0d passed, %0d failed", passed, failed);
+    if (failed > 0) begin
+      $error("%0d of %0d cases failed", failed, passed + failed);
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #(HCLK_PERIOD_NS * 4000 * (SPLITS * PHASES * RESET_LENGTHS + 2));
+    $fatal(1, "ahb_unit: watchdog expired in case %s", case_name);
+  end
+
+endmodule
diff -ruN a/tb/unit/plrx_decimator_tb.sv b/tb/unit/plrx_decimator_tb.sv
--- a/tb/unit/plrx_decimator_tb.sv	2026-12-22 21:25:19.888922075 +0000
+++ b/tb/unit/plrx_decimator_tb.sv	2026-12-22 21:25:19.891736172 +0000
@@ -381,12 +381,15 @@
     @(posedge clk) #0.1 cfg_arm[1] = 1'b1;
     @(posedge clk) #0.1 cfg_arm[1] = 1'b0;
 
-    // End phase 0 after its fourth symbol: frame_done during symbol 3
+    // End phase 0 in its fourth period: frame_done during symbol 3. The
+    // period's samples are written, and its symbol is not handed on.
     wait (symbols[0] == 3 && written[0] == 100);
     @(posedge clk) #0.1 frame_done[0] = 1'b1;
     @(posedge clk) #0.1 frame_done[0] = 1'b0;
-    wait (symbols[0] == 4);
+    wait (written[0] == 255);
+    wait (written[0] == 0);
     repeat (300) @(posedge clk);
+    if (symbols[0] != 3) fail("phase 0 handed on the symbol of the period that ended its frame");
     if (phase_running[0] !== 1'b0 || phase_armed[0] !== 1'b0) fail("phase 0 did not stop");
     begin
       int writes_before;
@@ -407,7 +410,7 @@
     arm(0, 7, 8);
     resync[0] = 1'b1;
     next_output[0] = (pushed[0] - 3) / 4 + 7;
-    wait (symbols[0] == 6);
+    wait (symbols[0] == 5);
 
     repeat (2000) @(posedge clk);
     $display("symbols: %0d %0d %0d, writes %0d", symbols[0], symbols[1], symbols[2], write_count);
diff -ruN a/tb/unit/plrx_fft_tb.sv b/tb/unit/plrx_fft_tb.sv
--- a/tb/unit/plrx_fft_tb.sv	2026-12-22 21:25:19.888990136 +0000
+++ b/tb/unit/plrx_fft_tb.sv	2026-12-22 21:25:19.891808108 +0000
@@ -13,8 +13,12 @@
   localparam real PI = 3.14159265358979323846;
   localparam int  TRANSFORM_CYCLES = 8 * 262;
   localparam int  START_CYCLES = 2;
-  localparam real DFT_MAX_ERROR = 4.0;
-  localparam real DFT_RMS_ERROR = 1.0;
+  localparam real DFT_MAX_ERROR = 24.0;
+  localparam real DFT_RMS_ERROR = 3.0;
+
+  // Stages 0, 2 and 4 halve, so the transform is the DFT divided by 8
+  localparam logic [7:0] HALVED_STAGES = 8'b0001_0101;
+  localparam real        DFT_DIVISOR = 8.0;
 
   typedef enum {HALF_FREE, HALF_FILLING, HALF_FILLED, HALF_QUEUED, HALF_DONE} half_state_t;
   typedef enum {INPUT_TONE, INPUT_TWO_TONES, INPUT_RANDOM, INPUT_FULL_SCALE} input_kind_t;
@@ -160,7 +164,8 @@
     end
   endtask
 
-  // Bit-exact model: in place, bit-reversed input, one rounding per stage
+  // Bit-exact model: in place, bit-reversed input, one rounding per stage,
+  // (a +- bW) / 2 in a halving stage and a +- bW in the others
   task automatic model_fft(int phase, int half);
     int data_real [256];
     int data_imag [256];
@@ -179,10 +184,12 @@
         longint product_imag = longint'(data_imag[lower]) * twiddle_cos[k] - longint'(data_real[lower]) * twiddle_sin[k];
         longint scaled_real = longint'(data_real[upper]) * 16384;
         longint scaled_imag = longint'(data_imag[upper]) * 16384;
-        data_real[upper] = saturate16((scaled_real + product_real + 16384) >>> 15);
-        data_imag[upper] = saturate16((scaled_imag + product_imag + 16384) >>> 15);
-        data_real[lower] = saturate16((scaled_real - product_real + 16384) >>> 15);
-        data_imag[lower] = saturate16((scaled_imag - product_imag + 16384) >>> 15);
+        int     shift = HALVED_STAGES[stage] ? 15 : 14;
+        longint half_unit = longint'(1) << (shift - 1);
+        data_real[upper] = saturate16((scaled_real + product_real + half_unit) >>> shift);
+        data_imag[upper] = saturate16((scaled_imag + product_imag + half_unit) >>> shift);
+        data_real[lower] = saturate16((scaled_real - product_real + half_unit) >>> shift);
+        data_imag[lower] = saturate16((scaled_imag - product_imag + half_unit) >>> shift);
       end
     end
     for (int k = 0; k < 256; k++) begin
@@ -191,7 +198,7 @@
     end
   endtask
 
-  // Bit-exact result against the DFT divided by 256
+  // Bit-exact result against the DFT divided by DFT_DIVISOR
   task automatic check_against_dft(int phase, int half);
     real max_error = 0.0;
     real square_sum = 0.0;
@@ -203,8 +210,8 @@
         sum_real += sample_real[phase][half][n] * $cos(angle) - sample_imag[phase][half][n] * $sin(angle);
         sum_imag += sample_real[phase][half][n] * $sin(angle) + sample_imag[phase][half][n] * $cos(angle);
       end
-      sum_real = sum_real / 256.0 - expect_real[phase][half][k];
-      sum_imag = sum_imag / 256.0 - expect_imag[phase][half][k];
+      sum_real = sum_real / DFT_DIVISOR - expect_real[phase][half][k];
+      sum_imag = sum_imag / DFT_DIVISOR - expect_imag[phase][half][k];
       if (sum_real < 0.0) sum_real = -sum_real;
       if (sum_imag < 0.0) sum_imag = -sum_imag;
       if (sum_real > max_error) max_error = sum_real;
@@ -221,7 +228,8 @@
     end
   endtask
 
-  // Symbol contents
+  // Symbol contents. Tones and noise give outputs up to about 20,000 at
+  // their bins, clear of saturation.
   task automatic make_symbol(int phase, int half, input_kind_t kind);
     int tone = $urandom_range(0, 255);
     int other = $urandom_range(0, 255);
@@ -232,19 +240,19 @@
       real angle = 2.0 * PI * tone * n / 256.0 + offset;
       case (kind)
         INPUT_TONE: begin
-          sample_real[phase][half][n] = int'(20000.0 * $cos(angle));
-          sample_imag[phase][half][n] = int'(20000.0 * $sin(angle));
+          sample_real[phase][half][n] = int'(625.0 * $cos(angle));
+          sample_imag[phase][half][n] = int'(625.0 * $sin(angle));
         end
         INPUT_TWO_TONES: begin
-          sample_real[phase][half][n] = int'(9000.0 * $cos(angle) + 6000.0 * $cos(2.0 * PI * other * n / 256.0));
-          sample_imag[phase][half][n] = int'(9000.0 * $sin(angle) - 6000.0 * $sin(2.0 * PI * other * n / 256.0));
+          sample_real[phase][half][n] = int'(281.25 * $cos(angle) + 187.5 * $cos(2.0 * PI * other * n / 256.0));
+          sample_imag[phase][half][n] = int'(281.25 * $sin(angle) - 187.5 * $sin(2.0 * PI * other * n / 256.0));
         end
         INPUT_RANDOM: begin
-          sample_real[phase][half][n] = $urandom_range(0, 32000) - 16000;
-          sample_imag[phase][half][n] = $urandom_range(0, 32000) - 16000;
+          sample_real[phase][half][n] = $urandom_range(0, 1000) - 500;
+          sample_imag[phase][half][n] = $urandom_range(0, 1000) - 500;
         end
-        // Corners of the full-scale square rotate at a tone, so partial sums
-        // reach 1.27 times full scale and saturate
+        // Corners of the full-scale square rotate at a tone, so the stages
+        // that do not halve saturate
         default: begin
           sample_real[phase][half][n] = ($cos(angle) >= 0.0) ? 32767 : -32768;
           sample_imag[phase][half][n] = ($sin(angle) >= 0.0) ? 32767 : -32768;
