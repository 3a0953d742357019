//------------------------------------------------------------------------------
// plrx_tb.sv
// Self-checking top-level testbench of plrx
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_tb;

  //============================================================================
  // Constants
  //============================================================================
  localparam real AFE_PERIOD_NS   = 20.833;
  localparam real HCLK_PERIOD_NS  = 15.625;
  localparam real LANE_QUARTER_NS = AFE_PERIOD_NS / 4.0;
  localparam int  MAX_AFE_WORDS   = 32768;
  localparam int  MAX_STREAM      = 240;
  localparam int  BLOCK_WORDS     = 60;
  localparam real DRIVE_NS        = 1.0;
  localparam int  BUS_SLOTS       = 64;
  localparam int  BUS_TIMEOUT     = 64;
  localparam int  MAX_ERRORS      = 40;
  localparam int  TONES           = 256;

  // Global registers
  localparam logic [15:0] ID_ADDR                  = 16'h0000;
  localparam logic [15:0] HWCFG_ADDR               = 16'h0004;
  localparam logic [15:0] LOOP_GAIN_ADDR           = 16'h0010;
  localparam logic [15:0] LMS_STEP_ADDR            = 16'h0014;
  localparam logic [15:0] STATUS_ADDR              = 16'h0020;
  localparam logic [15:0] INT_STATUS_ADDR          = 16'h0024;
  localparam logic [15:0] INT_ENABLE_ADDR          = 16'h0028;
  localparam logic [15:0] BLOCK_COUNT_ADDR         = 16'h0030;
  localparam logic [15:0] CORRECTED_COUNT_ADDR     = 16'h0034;
  localparam logic [15:0] UNCORRECTABLE_COUNT_ADDR = 16'h0038;
  localparam logic [15:0] SWEEP_TONES_ADDR         = 16'h0040;
  localparam logic [15:0] SWEEP_CYCLES_ADDR        = 16'h0044;
  localparam logic [15:0] MBIST_CTRL_ADDR          = 16'h0060;
  localparam logic [15:0] MBIST_STATUS_ADDR        = 16'h0064;
  localparam logic [15:0] MBIST_DIAG_ADDR          = 16'h0068;
  localparam logic [15:0] MBIST_CYCLES_ADDR        = 16'h006C;

  // Phase register offsets
  localparam int PHASE_CTRL   = 'h00;
  localparam int PHASE_TIMING = 'h04;
  localparam int LOST_COUNT   = 'h08;
  localparam int SAMPLE_FIRST = 'h0C;
  localparam int SAMPLE_COUNT = 'h10;

  // Channel fields
  localparam int TONE_MAP = 0;
  localparam int W_REAL   = 1;
  localparam int W_IMAG   = 2;

  // Reset values
  localparam logic [31:0] ID_VALUE           = 32'h504C5258;
  localparam logic [31:0] HWCFG_VALUE        = 32'h00000010;
  localparam logic [31:0] LOOP_GAIN_RESET    = 32'h00000602;
  localparam logic [31:0] LMS_STEP_RESET     = 32'h00000603;
  localparam logic [31:0] PHASE_TIMING_RESET = 32'h011E0000;
  localparam logic [31:0] INT_MASK           = 32'h00037777;
  localparam logic [31:0] MBIST_CTRL_RESET   = 32'h03FF0000;
  localparam logic [31:0] MBIST_CTRL_FIELDS  = 32'h03FF00F2;
  localparam logic [31:0] MBIST_DONE         = 32'h00020000;

  // AHB codes
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] WORD   = 3'b010;

  // Lane sources
  localparam int LANES_IDLE     = 0;
  localparam int LANES_CASE     = 1;
  localparam int LANES_NUMBERED = 2;
  localparam int LANES_PATTERN  = 3;
  localparam int LANES_SILENT   = 4;
  localparam int LANES_TONE     = 5;

  // Loop bounds held in variables, so that loops around host sequences are
  // not unrolled into the compiled bench
  int phase_total    = 3;
  int tone_total     = 256;
  int sparse_total   = 20;
  int unmapped_total = 39;
  int size_total     = 6;
  int offset_total   = 4;
  int kept_total     = 13;

  function automatic logic [15:0] phase_address(input int phase, input int offset);
    return 16'(32'h0100 + phase * 32'h20 + offset);
  endfunction

  function automatic logic [15:0] channel_address(input int phase, input int tone, input int field);
    return 16'(32'h4000 + phase * 32'h1000 + tone * 32'h10 + field * 4);
  endfunction

  function automatic logic [31:0] sign_extend(input logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  //============================================================================
  // Ports
  //============================================================================
  logic        afe_clk;
  logic        afe_rst_n;
  logic [2:0]  afe_data;
  logic        afe_frame;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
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
  logic        dec_ready;
  logic        clk_core;
  logic        rst_core_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  plrx dut (
    .afe_clk   (afe_clk),
    .afe_rst_n (afe_rst_n),
    .afe_data  (afe_data),
    .afe_frame (afe_frame),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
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
    .dec_ready (dec_ready),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int check_errors;
  int stall_cycles;

  plrx_tb_checks u_checks (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq),
    .dec_data    (dec_data),
    .dec_keep    (dec_keep),
    .dec_phase   (dec_phase),
    .dec_last    (dec_last),
    .dec_error   (dec_error),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .scan_out    (scan_out),
    .error_count (check_errors),
    .stall_cycles(stall_cycles)
  );

  //============================================================================
  // Errors and end of run
  //============================================================================
  int    errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors + check_errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors + check_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  realtime watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
        finish_run();
      end
      if (errors + check_errors >= MAX_ERRORS) begin
        finish_run();
      end
    end
  end

  //============================================================================
  // Clocks
  //============================================================================
  real core_period_ns  = 8.333;
  real core_nominal_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_nominal_ns = core_period_ns;
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  real bus_period_ns = HCLK_PERIOD_NS;

  initial begin
    hclk = 1'b0;
    forever begin
      #(bus_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  //============================================================================
  // Case data
  //============================================================================
  logic [31:0] case_params [0:10];
  bit          case_enable [3];
  int          case_start_offset [3];
  int          case_prefix_length [3];
  int          case_frame_blocks [3];
  int          case_stream_words [3];
  int          case_frame_symbols [3];
  int          case_loop_kp;
  int          case_loop_ki;
  int          case_lms_train;
  int          case_lms_data;
  int          afe_count = 0;
  logic [19:0] afe_words0 [0:MAX_AFE_WORDS-1];
  logic [19:0] afe_words1 [0:MAX_AFE_WORDS-1];
  logic [19:0] afe_words2 [0:MAX_AFE_WORDS-1];
  logic [47:0] channel_file [0:TONES-1];
  logic [47:0] channel_words [3][TONES];
  logic [39:0] stream_file [0:MAX_STREAM-1];
  logic [39:0] expected_stream [3][MAX_STREAM];
  int          expected_count [3];
  int          received_count [3];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int phase = 0; phase < phase_total; phase++) begin
      $readmemh({folder, $sformatf("params_p%0d.hex", phase)}, case_params);
      case_enable[phase]        = case_params[0][0];
      case_start_offset[phase]  = int'(case_params[1]);
      case_prefix_length[phase] = int'(case_params[2]);
      case_frame_blocks[phase]  = int'(case_params[3]);
      case_stream_words[phase]  = case_enable[phase] ? int'(case_params[5]) : 0;
      case_frame_symbols[phase] = int'(case_params[6]);
      case_loop_kp   = int'(case_params[7]);
      case_loop_ki   = int'(case_params[8]);
      case_lms_train = int'(case_params[9]);
      case_lms_data  = int'(case_params[10]);
      if (phase == 0) begin
        afe_count = int'(case_params[4]);
      end else if (afe_count != int'(case_params[4])) begin
        fail("phases of a case differ in AFE word count");
      end
      if (afe_count < 1 || afe_count > MAX_AFE_WORDS || case_stream_words[phase] > MAX_STREAM) begin
        fail($sformatf("case %s phase %0d too large for the bench", name, phase));
        finish_run();
      end

      case (phase)
        0:       $readmemh({folder, "afe_p0.hex"}, afe_words0, 0, afe_count - 1);
        1:       $readmemh({folder, "afe_p1.hex"}, afe_words1, 0, afe_count - 1);
        default: $readmemh({folder, "afe_p2.hex"}, afe_words2, 0, afe_count - 1);
      endcase

      $readmemh({folder, $sformatf("channel_p%0d.hex", phase)}, channel_file);
      for (int tone = 0; tone < tone_total; tone++) begin
        channel_words[phase][tone] = channel_file[tone];
      end

      if (case_stream_words[phase] > 0) begin
        $readmemh({folder, $sformatf("stream_p%0d.hex", phase)}, stream_file, 0, case_stream_words[phase] - 1);
        for (int word = 0; word < case_stream_words[phase]; word++) begin
          expected_stream[phase][word] = stream_file[word];
        end
      end
      expected_count[phase] = case_stream_words[phase];
    end
    $display("case %s: %0d AFE words, stream words %0d %0d %0d", name, afe_count,
             expected_count[0], expected_count[1], expected_count[2]);
  endtask

  //============================================================================
  // AFE lanes
  //============================================================================
  // Each lane changes a quarter period after every edge, midway between the
  // edges, so the bits are center aligned to afe_clk.
  int          lane_mode = LANES_IDLE;
  int          lane_request = LANES_IDLE;
  int          lane_word = 0;
  int          lane_pair = 0;
  bit          lane_framing = 1'b0;
  logic [19:0] lane_value [3];

  function automatic logic [19:0] numbered_word(input int phase, input int index);
    logic [17:0] number;
    number = 18'(index);
    return {number, 2'(phase)};
  endfunction

  // A cosine at fs/8 with x[n + 4] = -x[n], at gain code 7. Mixed by
  // exp(-j pi n / 4) it repeats every four words, so every decimated sample
  // is the same value, about 44 + 44j by the reference model's decimator,
  // and an FFT window of it has Y[k] = 0 for every k but 0.
  localparam int TONE_PHASE = 0;

  function automatic logic [19:0] tone_word(input int index);
    logic [15:0] sample [8] = '{16'sd11314, 16'sd0, -16'sd11314, -16'sd16000,
                                -16'sd11314, 16'sd0, 16'sd11314, 16'sd16000};
    return {4'd7, sample[index % 8]};
  endfunction

  // A lagged phase sends zero words first and its case words later
  int lag_samples = 0;
  int lag_mask    = 0;

  function automatic logic [19:0] lane_word_value(input int phase, input int index);
    if (lane_mode == LANES_NUMBERED) begin
      return numbered_word(phase, index);
    end
    if (lane_mode == LANES_SILENT) begin
      return 20'h00000;
    end
    if (lane_mode == LANES_TONE) begin
      return (phase == TONE_PHASE) ? tone_word(index) : 20'h00000;
    end
    if (lag_mask & (1 << phase)) begin
      index -= 4 * lag_samples;
    end
    if (index >= 0 && index < afe_count) begin
      case (phase)
        0:       return afe_words0[index];
        1:       return afe_words1[index];
        default: return afe_words2[index];
      endcase
    end
    return 20'h00000;
  endfunction

  // Pattern periods, each with its frame and data bits at the rising and the
  // falling edge: frame {rise, fall}, data {lane 2 rise, lane 2 fall, ...}
  localparam int PATTERN_PERIODS = 64;

  logic [1:0]  pattern_frame [PATTERN_PERIODS];
  logic [5:0]  pattern_data  [PATTERN_PERIODS];
  int          pattern_length = 0;
  int          pattern_index  = 0;
  int          lane_last_word = 0;

  initial begin
    afe_clk   = 1'b0;
    afe_frame = 1'b0;
    afe_data  = 3'b000;
    for (int phase = 0; phase < phase_total; phase++) begin
      lane_value[phase] = 20'h00000;
    end
    forever begin
      #(LANE_QUARTER_NS);
      afe_clk = 1'b1;

      #(LANE_QUARTER_NS);
      if (lane_mode == LANES_PATTERN) begin
        afe_frame = (pattern_index < pattern_length) && pattern_frame[pattern_index][0];
        for (int phase = 0; phase < phase_total; phase++) begin
          afe_data[phase] = (pattern_index < pattern_length) && pattern_data[pattern_index][2 * phase];
        end
        if (pattern_index < pattern_length) begin
          pattern_index++;
        end
      end else begin
        for (int phase = 0; phase < phase_total; phase++) begin
          afe_data[phase] = lane_framing ? lane_value[phase][18 - 2 * lane_pair] : 1'b0;
        end
      end

      #(LANE_QUARTER_NS);
      afe_clk = 1'b0;

      #(LANE_QUARTER_NS);
      lane_pair = (lane_pair == 9) ? 0 : lane_pair + 1;
      if (lane_pair == 0) begin
        if (lane_framing && lane_mode != LANES_PATTERN) begin
          lane_last_word = lane_word;
        end
        if (lane_framing && lane_request == lane_mode) begin
          lane_word++;
        end else begin
          lane_mode = lane_request;
          lane_word = (lane_mode == LANES_NUMBERED) ? 1 : 0;
          pattern_index = 0;
        end
        lane_framing = (lane_mode != LANES_IDLE);
        for (int phase = 0; phase < phase_total; phase++) begin
          lane_value[phase] = lane_word_value(phase, lane_word);
        end
      end
      if (lane_mode == LANES_PATTERN) begin
        afe_frame = (pattern_index < pattern_length) && pattern_frame[pattern_index][1];
        for (int phase = 0; phase < phase_total; phase++) begin
          afe_data[phase] = (pattern_index < pattern_length) && pattern_data[pattern_index][2 * phase + 1];
        end
      end else begin
        afe_frame = lane_framing && (lane_pair == 0);
        for (int phase = 0; phase < phase_total; phase++) begin
          afe_data[phase] = lane_framing ? lane_value[phase][19 - 2 * lane_pair] : 1'b0;
        end
      end
    end
  end

  task automatic lanes_start(input int mode);
    lane_request = mode;
    wait (lane_framing && lane_mode == mode);
  endtask

  task automatic lanes_stop();
    lane_request = LANES_IDLE;
    wait (!lane_framing);
  endtask

  //============================================================================
  // AHB-Lite master
  //============================================================================
  logic        bus_sel   [BUS_SLOTS];
  logic [1:0]  bus_trans [BUS_SLOTS];
  logic [15:0] bus_addr  [BUS_SLOTS];
  logic        bus_write [BUS_SLOTS];
  logic [2:0]  bus_size  [BUS_SLOTS];
  logic [31:0] bus_wdata [BUS_SLOTS];
  logic [31:0] bus_rdata [BUS_SLOTS];
  logic        bus_resp  [BUS_SLOTS];
  bit          bus_done  [BUS_SLOTS];
  realtime     bus_time  [BUS_SLOTS];
  int          bus_count = 0;
  int          bus_longest_wait = 0;

  // Inputs change a little after the hclk edge and outputs are sampled at
  // the falling edge, so that no input races the edge that samples it. The
  // clocks inside the design are derived from the ports, and a simulator can
  // update them after the bench has moved on from the same edge.
  task automatic bus_drive(input int slot, input int data_slot);
    if (slot >= 0) begin
      hsel   = bus_sel[slot];
      htrans = bus_trans[slot];
      haddr  = bus_addr[slot];
      hwrite = bus_write[slot];
      hsize  = bus_size[slot];
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
    if (data_slot >= 0 && bus_write[data_slot]) begin
      hwdata = bus_wdata[data_slot];
    end
  endtask

  // Runs the queued transfers back to back. It is called at an hclk edge, and
  // the first address phase is sampled at the next edge.
  task automatic bus_run();
    int   issue;
    int   data_slot;
    int   waits;
    logic ready;
    issue     = 0;
    data_slot = -1;
    waits     = 0;
    for (int slot = 0; slot < bus_count; slot++) begin
      bus_done[slot] = 1'b0;
    end
    #(DRIVE_NS);
    bus_drive((bus_count > 0) ? 0 : -1, -1);
    while (issue < bus_count || data_slot >= 0) begin
      @(negedge hclk);
      ready = hreadyout;
      if (ready === 1'b1 && data_slot >= 0) begin
        bus_rdata[data_slot] = hrdata;
        bus_resp[data_slot]  = hresp;
      end
      @(posedge hclk);
      #(DRIVE_NS);
      if (ready === 1'b1) begin
        if (data_slot >= 0) begin
          bus_done[data_slot] = 1'b1;
          bus_time[data_slot] = $realtime - DRIVE_NS;
        end
        if (waits > bus_longest_wait) begin
          bus_longest_wait = waits;
        end
        waits     = 0;
        data_slot = (issue < bus_count) ? issue : -1;
        if (issue < bus_count) begin
          issue++;
        end
      end else begin
        waits++;
        if (waits > BUS_TIMEOUT) begin
          fail($sformatf("AHB time-out: no response in %0d hclk cycles at address %h",
                         BUS_TIMEOUT, bus_addr[data_slot]));
          bus_drive(-1, -1);
          return;
        end
      end
      bus_drive((issue < bus_count) ? issue : -1, data_slot);
    end
  endtask

  //============================================================================
  // Host scripts
  //============================================================================
  // Register sequences are built as lists of operations and run by one
  // interpreter, which keeps the compiled bench small.
  localparam int SCRIPT_SIZE = 2048;
  localparam int OP_BUS      = 0;
  localparam int OP_IRQ      = 1;
  localparam int OP_PAUSE    = 2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        chain;
    logic        sel;
    logic [1:0]  trans;
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic        error;
    logic        any;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
  } operation_t;

  operation_t  operation          [SCRIPT_SIZE];
  string       operation_what     [SCRIPT_SIZE];
  logic [31:0] operation_result   [SCRIPT_SIZE];
  logic        operation_response [SCRIPT_SIZE];
  bit          operation_done     [SCRIPT_SIZE];
  realtime     operation_time     [SCRIPT_SIZE];
  int          script_count = 0;
  bit          script_chain = 1'b0;

  function automatic int host_operation(input int kind, input logic sel, input logic [1:0] trans,
                                        input logic [15:0] address, input logic write, input logic [2:0] size,
                                        input logic [31:0] data, input bit error, input bit check,
                                        input logic [31:0] expected, input logic [31:0] mask, input string what);
    int slot;
    slot = script_count;
    if (slot == SCRIPT_SIZE) begin
      fail("bench script full");
      return 0;
    end
    operation[slot]      = {2'(kind), script_chain, sel, trans, address, write, size, data, error, 1'b0, check, expected, mask};
    operation_what[slot] = what;
    operation_done[slot] = 1'b0;
    script_count++;
    return slot;
  endfunction

  function automatic void host_write(input logic [15:0] address, input logic [31:0] data);
    void'(host_operation(OP_BUS, 1'b1, NONSEQ, address, 1'b1, WORD, data, 1'b0, 1'b0, 32'h0, 32'h0, "write"));
  endfunction

  function automatic void host_write_refused(input logic [15:0] address, input logic [31:0] data,
                                             input logic [2:0] size = WORD);
    void'(host_operation(OP_BUS, 1'b1, NONSEQ, address, 1'b1, size, data, 1'b1, 1'b0, 32'h0, 32'h0, "refused write"));
  endfunction

  function automatic void host_read_refused(input logic [15:0] address, input logic [2:0] size = WORD);
    void'(host_operation(OP_BUS, 1'b1, NONSEQ, address, 1'b0, size, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, "refused read"));
  endfunction

  function automatic void host_check(input logic [15:0] address, input logic [31:0] expected, input string what,
                                     input logic [31:0] mask = 32'hFFFFFFFF);
    void'(host_operation(OP_BUS, 1'b1, NONSEQ, address, 1'b0, WORD, 32'h0, 1'b0, 1'b1, expected, mask, what));
  endfunction

  function automatic int host_read(input logic [15:0] address);
    return host_operation(OP_BUS, 1'b1, NONSEQ, address, 1'b0, WORD, 32'h0, 1'b0, 1'b0, 32'h0, 32'h0, "read");
  endfunction

  function automatic void host_raw(input logic sel, input logic [1:0] trans, input logic [15:0] address,
                                   input logic write, input logic [2:0] size, input logic [31:0] data,
                                   input bit error);
    void'(host_operation(OP_BUS, sel, trans, address, write, size, data, error, 1'b0, 32'h0, 32'h0, "transfer"));
  endfunction

  function automatic void host_irq(input logic level, input string what);
    void'(host_operation(OP_IRQ, 1'b0, IDLE, 16'h0, 1'b0, WORD, 32'h0, 1'b0, 1'b1, 32'(level), 32'h1, what));
  endfunction

  function automatic void host_pause(input int cycles);
    void'(host_operation(OP_PAUSE, 1'b0, IDLE, 16'h0, 1'b0, WORD, 32'(cycles), 1'b0, 1'b0, 32'h0, 32'h0, "pause"));
  endfunction

  // Runs the script in the host process. With at_edge set, the caller is at
  // an hclk edge and the first address phase goes out in the cycle that
  // follows it.
  int script_requests = 0;
  int script_served   = 0;
  bit script_at_edge  = 1'b0;
  bit bus_log         = 1'b0;

  task automatic run_script(input bit at_edge = 1'b0);
    script_at_edge = at_edge;
    script_requests++;
    wait (script_served == script_requests);
  endtask

  initial begin
    bus_log = $test$plusargs("bus_log");
    forever begin
      wait (script_served != script_requests);
      interpret_script();
      script_served = script_requests;
    end
  end

  task automatic interpret_script();
    int index;
    int first;
    bit edge_now;
    index    = 0;
    edge_now = script_at_edge;
    while (index < script_count) begin
      if (operation[index].kind == OP_IRQ) begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        if (irq !== operation[index].expected[0]) begin
          fail($sformatf("irq %b, expected %b, %s", irq, operation[index].expected[0], operation_what[index]));
        end
        index++;
      end else if (operation[index].kind == OP_PAUSE) begin
        repeat (int'(operation[index].data)) @(posedge hclk);
        index++;
      end else begin
        if (!edge_now) begin
          @(posedge hclk);
        end
        edge_now  = 1'b0;
        first     = index;
        bus_count = 0;
        do begin
          bus_sel[bus_count]   = operation[index].sel;
          bus_trans[bus_count] = operation[index].trans;
          bus_addr[bus_count]  = operation[index].address;
          bus_write[bus_count] = operation[index].write;
          bus_size[bus_count]  = operation[index].size;
          bus_wdata[bus_count] = operation[index].data;
          bus_count++;
          index++;
        end while (index < script_count && operation[index].kind == OP_BUS && operation[index].chain && bus_count < BUS_SLOTS);
        bus_run();
        for (int slot = 0; slot < bus_count; slot++) begin
          operation_done[first + slot]     = bus_done[slot];
          operation_result[first + slot]   = bus_rdata[slot];
          operation_response[first + slot] = bus_resp[slot];
          operation_time[first + slot]     = bus_time[slot];
          if (bus_log) begin
            $display("%0.3f ns: %s %h size %0d trans %0d sel %0d data %h -> %h %s", bus_time[slot],
                     bus_write[slot] ? "write" : "read", bus_addr[slot], bus_size[slot], bus_trans[slot],
                     bus_sel[slot], bus_wdata[slot], bus_rdata[slot], bus_resp[slot] ? "ERROR" : "OKAY");
          end
          if (!bus_done[slot]) begin
            fail($sformatf("%s at %h did not complete", operation_what[first + slot], bus_addr[slot]));
          end else if (!operation[first + slot].any && bus_resp[slot] !== operation[first + slot].error) begin
            fail($sformatf("%s at %h (size %0d): %s response, expected %s", operation_what[first + slot],
                           bus_addr[slot], bus_size[slot], bus_resp[slot] ? "ERROR" : "OKAY",
                           operation[first + slot].error ? "ERROR" : "OKAY"));
          end else if (operation[first + slot].check &&
                       ((bus_rdata[slot] ^ operation[first + slot].expected) & operation[first + slot].mask) !== 32'h0) begin
            fail($sformatf("%s at %h: read %h, expected %h (mask %h)", operation_what[first + slot], bus_addr[slot],
                           bus_rdata[slot], operation[first + slot].expected, operation[first + slot].mask));
          end
        end
      end
    end
    script_count = 0;
    script_chain = 1'b0;
  endtask

  task automatic wait_bus(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  //============================================================================
  // Stream sink
  //============================================================================
  int unexpected_words = 0;
  int lowered_phase = -1;
  bit stream_compare = 1'b0;
  int stream_errors = 0;
  int word_mismatches [3];
  logic [39:0] last_phase_word [3];
  int block_errors [3];

  initial begin
    for (int phase = 0; phase < phase_total; phase++) begin
      expected_count[phase]  = 0;
      received_count[phase]  = 0;
      word_mismatches[phase] = 0;
      block_errors[phase]    = 0;
    end
  end

  always @(negedge clk_core) begin
    logic [39:0] word;
    int          phase;
    if (rst_core_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      word  = {dec_error, dec_last, dec_phase, dec_keep, dec_data};
      phase = int'(dec_phase);
      if (phase < 3) begin
        if (stream_compare && phase != lowered_phase) begin
          if (received_count[phase] >= expected_count[phase]) begin
            if (unexpected_words < 4) begin
              fail($sformatf("phase %0d stream word %0d not expected: %h", phase, received_count[phase], word));
            end
            unexpected_words++;
          end else if (word !== expected_stream[phase][received_count[phase]]) begin
            stream_errors++;
            word_mismatches[phase]++;
            if (stream_errors <= 8) begin
              fail($sformatf("phase %0d block %0d word %0d: received %h, expected %h", phase,
                             received_count[phase] / BLOCK_WORDS, received_count[phase] % BLOCK_WORDS,
                             word, expected_stream[phase][received_count[phase]]));
            end
          end
        end
        if (dec_last === 1'b1 && dec_error === 1'b1) begin
          block_errors[phase]++;
        end
        if (dec_last === 1'b1) begin
          $display("phase %0d block %0d taken at AFE word %0d", phase, received_count[phase] / BLOCK_WORDS, lane_word);
        end
        last_phase_word[phase] = word;
        received_count[phase]++;
      end
    end
  end

  function automatic bit stream_complete();
    for (int phase = 0; phase < phase_total; phase++) begin
      if (received_count[phase] < expected_count[phase]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int expected_blocks(input bit errored_only);
    int blocks;
    blocks = 0;
    for (int phase = 0; phase < phase_total; phase++) begin
      for (int word = 0; word < expected_count[phase]; word += BLOCK_WORDS) begin
        if (!errored_only || expected_stream[phase][word][39]) begin
          blocks++;
        end
      end
    end
    return blocks;
  endfunction

  //============================================================================
  // Bring-up
  //============================================================================
  initial begin
    afe_rst_n  = 1'b0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    hsel       = 1'b0;
    haddr      = 16'h0000;
    htrans     = IDLE;
    hwrite     = 1'b0;
    hsize      = WORD;
    hwdata     = 32'h0;
    dec_ready  = 1'b1;
    scan_clk   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'h00;
  end

  // Resets are asserted from time 0. hresetn is released first, so that the
  // slave is seen to refuse transfers while the core is still in reset. The
  // first transfers after the core reset go out as soon as the slave must
  // serve them.
  task automatic bring_up();
    #(100.0);
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    host_read_refused(ID_ADDR);
    host_write_refused(LOOP_GAIN_ADDR, 32'h00000A0B);
    run_script();
    #(3.3);
    afe_rst_n = 1'b1;
    #(21.7);
    rst_core_n = 1'b1;
    wait_core(2);
    wait_bus(3);
    script_chain = 1'b1;
    host_check(ID_ADDR, ID_VALUE, "ID");
    host_check(LOOP_GAIN_ADDR, LOOP_GAIN_RESET, "LOOP_GAIN after a write during core reset");
    run_script(1'b1);
  endtask

  //============================================================================
  // Shared sequences
  //============================================================================
  function automatic void add_channel_load(input int phase);
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      host_write(channel_address(phase, tone, TONE_MAP), {24'h0, channel_words[phase][tone][47:40]});
      host_write(channel_address(phase, tone, W_REAL), sign_extend(channel_words[phase][tone][19:0]));
      host_write(channel_address(phase, tone, W_IMAG), sign_extend(channel_words[phase][tone][39:20]));
    end
    for (int tone = 0; tone < tone_total; tone += 37) begin
      host_check(channel_address(phase, tone, TONE_MAP), {24'h0, channel_words[phase][tone][47:40]}, "TONE_MAP");
      host_check(channel_address(phase, tone, W_REAL), sign_extend(channel_words[phase][tone][19:0]), "W_REAL");
      host_check(channel_address(phase, tone, W_IMAG), sign_extend(channel_words[phase][tone][39:20]), "W_IMAG");
    end
  endfunction

  function automatic logic [31:0] timing_word(input int phase);
    return {8'(case_frame_blocks[phase]), 8'(case_prefix_length[phase]), 16'(case_start_offset[phase])};
  endfunction

  function automatic int case_phase_mask();
    int mask;
    mask = 0;
    for (int phase = 0; phase < phase_total; phase++) begin
      if (case_enable[phase]) begin
        mask |= 1 << phase;
      end
    end
    return mask;
  endfunction

  // Phase 0 is armed in one write, the others after a separate enable
  function automatic void add_case_setup(input logic [31:0] interrupt_enable);
    logic [31:0] armed;
    armed = 32'h0;
    host_write(LOOP_GAIN_ADDR, {20'h0, 4'(case_loop_ki), 4'h0, 4'(case_loop_kp)});
    host_write(LMS_STEP_ADDR, {20'h0, 4'(case_lms_data), 4'h0, 4'(case_lms_train)});
    host_write(INT_ENABLE_ADDR, interrupt_enable);
    for (int phase = 0; phase < phase_total; phase++) begin
      if (case_enable[phase]) begin
        host_write(phase_address(phase, PHASE_TIMING), timing_word(phase));
        host_check(phase_address(phase, PHASE_TIMING), timing_word(phase), "PHASE_TIMING");
        if (phase != 0) begin
          host_write(phase_address(phase, PHASE_CTRL), 32'h1);
        end
        host_write(phase_address(phase, PHASE_CTRL), 32'h3);
        host_check(phase_address(phase, PHASE_CTRL), 32'h1, "PHASE_CTRL after arm");
        armed |= 32'h1 << (2 * phase);
      end
    end
    host_check(STATUS_ADDR, armed, "STATUS before the first AFE word");
    host_irq(1'b0, "before any event");
  endfunction

  task automatic configure_case(input logic [31:0] interrupt_enable);
    for (int phase = 0; phase < phase_total; phase++) begin
      if (case_enable[phase]) begin
        add_channel_load(phase);
        run_script();
      end
    end
    add_case_setup(interrupt_enable);
    run_script();
  endtask

  // Waits for every expected stream word, giving up well after the AFE data ends
  task automatic wait_stream(input int extra_words);
    while (!stream_complete()) begin
      wait_core(1000);
      if (lane_word > afe_count + 4 * lag_samples + extra_words) begin
        fail($sformatf("stream incomplete %0d words after the end of the AFE data: received %0d %0d %0d of %0d %0d %0d",
                       extra_words, received_count[0], received_count[1], received_count[2],
                       expected_count[0], expected_count[1], expected_count[2]));
        return;
      end
    end
  endtask

  // The decimator finishes the symbol period in which the frame ended
  task automatic wait_idle();
    int slot;
    int polls;
    polls = 0;
    slot  = host_read(STATUS_ADDR);
    run_script();
    while (operation_result[slot][5:0] !== 6'b0 && polls < phase_total * 15) begin
      wait_core(1000);
      slot = host_read(STATUS_ADDR);
      run_script();
      polls++;
    end
    if (operation_result[slot][5:0] !== 6'b0) begin
      fail($sformatf("phases not idle after the frame: STATUS %h", operation_result[slot]));
    end
  endtask

  // Registers after a frame that ended normally
  task automatic check_frame_end(input int corrected_expected);
    int corrected;
    int corrected_after;
    int corrected_last;
    int blocks;
    int errored;
    int lowered_mask;
    blocks       = expected_blocks(1'b0);
    errored      = expected_blocks(1'b1);
    lowered_mask = 0;
    if (lowered_phase >= 0) begin
      blocks       += received_count[lowered_phase] / BLOCK_WORDS;
      errored      += block_errors[lowered_phase];
      lowered_mask  = 1 << lowered_phase;
    end
    wait_idle();
    host_check(STATUS_ADDR, 32'h0, "sticky flags after the frame", 32'hFFFFFFC0);
    host_check(INT_STATUS_ADDR, 32'(case_phase_mask() | lowered_mask) | ((errored > 0) ? 32'h00010000 : 32'h0),
               "INT_STATUS after the frame");
    host_check(BLOCK_COUNT_ADDR, 32'(blocks), "BLOCK_COUNT");
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'(errored), "UNCORRECTABLE_COUNT");
    corrected = host_read(CORRECTED_COUNT_ADDR);
    for (int phase = 0; phase < phase_total; phase++) begin
      host_check(phase_address(phase, LOST_COUNT), 32'h0, "LOST_COUNT");
    end

    // Each counter clears alone
    host_write(BLOCK_COUNT_ADDR, 32'h0);
    host_check(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT after a write");
    corrected_after = host_read(CORRECTED_COUNT_ADDR);
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'(errored), "UNCORRECTABLE_COUNT after clearing BLOCK_COUNT");
    host_write(UNCORRECTABLE_COUNT_ADDR, 32'h0);
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'h0, "UNCORRECTABLE_COUNT after a write");
    corrected_last = host_read(CORRECTED_COUNT_ADDR);
    host_write(CORRECTED_COUNT_ADDR, 32'hFFFFFFFF);
    host_check(CORRECTED_COUNT_ADDR, 32'h0, "CORRECTED_COUNT after a write");
    if (lowered_phase >= 0) begin
      host_write(INT_STATUS_ADDR, 32'(lowered_mask) | 32'h00010000);
    end
    run_script();
    $display("CORRECTED_COUNT %0d", operation_result[corrected]);
    if (corrected_expected >= 0 && operation_result[corrected] !== 32'(corrected_expected)) begin
      fail($sformatf("CORRECTED_COUNT %0d, expected %0d", operation_result[corrected], corrected_expected));
    end else if (operation_result[corrected] > 32'(blocks)) begin
      fail($sformatf("CORRECTED_COUNT %0d above the block count", operation_result[corrected]));
    end
    if (operation_result[corrected_after] !== operation_result[corrected] ||
        operation_result[corrected_last] !== operation_result[corrected]) begin
      fail($sformatf("CORRECTED_COUNT %0d, then %0d after clearing BLOCK_COUNT and %0d after clearing UNCORRECTABLE_COUNT",
                     operation_result[corrected], operation_result[corrected_after], operation_result[corrected_last]));
    end
  endtask

  // Masking and clearing of the frame_done interrupts
  function automatic void add_frame_interrupts(input int enabled_mask);
    int remaining;
    remaining = enabled_mask;
    host_irq(1'b1, "after frame_done with the interrupt enabled");
    host_write(INT_ENABLE_ADDR, 32'h0);
    host_irq(1'b0, "with INT_ENABLE 0");
    for (int phase = 0; phase < phase_total; phase++) begin
      if (enabled_mask & (1 << phase)) begin
        host_write(INT_ENABLE_ADDR, 32'(1 << phase));
        host_irq(1'b1, "with one frame_done enabled");
        host_write(INT_ENABLE_ADDR, 32'(enabled_mask & ~(1 << phase)));
        host_irq(remaining != (1 << phase), "with one frame_done masked");
        host_write(INT_ENABLE_ADDR, 32'(enabled_mask));
        host_write(INT_STATUS_ADDR, 32'(1 << phase) | 32'hFFFE8888);
        remaining &= ~(1 << phase);
        host_check(INT_STATUS_ADDR, 32'(remaining), "INT_STATUS after a clear");
        host_irq(remaining != 0, "after clearing one frame_done");
      end
    end
  endfunction

  //============================================================================
  // Decoding runs
  //============================================================================
  // The weight of one tone per phase toggles while the frame runs, and every
  // write is read back at once. A write-back of the whole channel word by a
  // sweep would bring the old map back.
  bit map_writer_run  = 1'b0;
  bit map_writer_done = 1'b0;
  int map_writes      = 0;

  task automatic map_writer();
    int          phase;
    int          tone;
    logic [31:0] value;
    map_writes = 0;
    while (map_writer_run) begin
      phase = map_writes % 3;
      tone  = 100 + phase;
      value = {24'h0, channel_words[phase][tone][47:40] ^ 8'(((map_writes / 3) % 2))};
      if (case_enable[phase]) begin
        script_chain = 1'b1;
        host_write(channel_address(phase, tone, TONE_MAP), value);
        host_check(channel_address(phase, tone, TONE_MAP), value, "TONE_MAP written during the frame");
        run_script();
      end
      map_writes++;
    end
    map_writer_done = 1'b1;
  endtask

  // With test_first, a memory test of every memory runs before the maps
  // are loaded, and a start during the frame must be refused.
  task automatic run_decoding(input string case_name, input int corrected_expected, input bit figure,
                              input bit test_first = 1'b0);
    int  count_slot [3];
    int  tones;
    int  cycles;
    real tones_per_cycle;

    load_case(case_name);
    for (int phase = 0; phase < phase_total; phase++) begin
      if (lag_mask & (1 << phase)) begin
        case_start_offset[phase] += lag_samples;
      end
    end
    watchdog_ns = 1.5e6 + 1.3 * (afe_count + 4 * lag_samples) * 10 * AFE_PERIOD_NS + (test_first ? 0.3e6 : 0.0);
    bring_up();
    if (test_first) begin
      run_test_before_case();
    end
    configure_case(32'(case_phase_mask()));
    if (lowered_phase >= 0) begin
      add_lowered_setup(lowered_phase);
      run_script();
    end
    stream_compare = 1'b1;
    lanes_start(LANES_CASE);
    if (lowered_phase >= 0) begin
      fork
        run_lowered_frame(lowered_phase);
      join_none
    end
    if (figure) begin
      map_writer_run = 1'b1;
      fork
        map_writer();
      join_none
    end
    if (test_first) begin
      refuse_running_start();
    end
    wait_stream(2000);
    if (lowered_phase >= 0) begin
      wait (lowered_done);
    end
    if (figure) begin
      map_writer_run = 1'b0;
      wait (map_writer_done);
      $display("%0d tone map writes during the frame", map_writes);
    end
    wait_core(2000);
    for (int phase = 0; phase < phase_total; phase++) begin
      $display("phase %0d: %0d of %0d stream words, %0d differ, %0d blocks with dec_error", phase,
               received_count[phase], expected_count[phase], word_mismatches[phase], block_errors[phase]);
    end

    // The first word after reset is word 0 of the case, and no word is lost
    for (int phase = 0; phase < phase_total; phase++) begin
      host_check(phase_address(phase, SAMPLE_FIRST), {12'h0, lane_word_value(phase, 0)}, "SAMPLE_FIRST of the case");
      count_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
    end
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      if (operation_result[count_slot[phase]] > 32'(lane_word) || operation_result[count_slot[phase]] + 10 < 32'(lane_word)) begin
        fail($sformatf("phase %0d SAMPLE_COUNT %0d with %0d words sent", phase, operation_result[count_slot[phase]],
                       lane_word));
      end
    end

    if (figure) begin
      tones  = host_read(SWEEP_TONES_ADDR);
      cycles = host_read(SWEEP_CYCLES_ADDR);
      host_write(SWEEP_CYCLES_ADDR, 32'h0);
      host_check(SWEEP_TONES_ADDR, 32'h0, "SWEEP_TONES after a write to SWEEP_CYCLES");
      host_check(SWEEP_CYCLES_ADDR, 32'h0, "SWEEP_CYCLES after a write to SWEEP_CYCLES");
      run_script();
      tones_per_cycle = (operation_result[cycles] == 0) ? 0.0 : real'(operation_result[tones]) / real'(operation_result[cycles]);
      $display("SWEEP_TONES %0d SWEEP_CYCLES %0d", operation_result[tones], operation_result[cycles]);
      $display("FIGURE eq_tones_per_cycle %0.4f", tones_per_cycle);
      if (tones_per_cycle < 1.0) begin
        fail($sformatf("eq_tones_per_cycle %0.4f below 1.0", tones_per_cycle));
      end
      if (operation_result[tones] < 32'(3 * TONES * case_frame_symbols[0])) begin
        fail($sformatf("SWEEP_TONES %0d below three phases of %0d symbols", operation_result[tones],
                       case_frame_symbols[0]));
      end
    end

    check_frame_end(corrected_expected);
    add_frame_interrupts(case_phase_mask());
    run_script();
  endtask

  //============================================================================
  // Stream stall
  //============================================================================
  localparam int  STALL_START_WORD  = 8000;
  localparam real STALL_NS          = 1.5e6;
  localparam int  SECOND_STALL_WORD = 21600;

  task automatic run_stream_stall();
    int stall_phase;
    int slot;

    load_case("stall");
    stall_phase = 1;
    watchdog_ns = 1.5e6 + 1.3 * afe_count * 10 * AFE_PERIOD_NS;

    // Blocks 0 and 1 of phase 1 wait in the two halves, so its block 2 finds
    // none free. Phase 0 starts later and must lose nothing.
    expected_count[stall_phase] = 2 * BLOCK_WORDS;
    bring_up();
    configure_case(32'h00000020);
    stream_compare = 1'b1;
    lanes_start(LANES_CASE);

    wait (lane_word >= STALL_START_WORD);
    @(posedge clk_core);
    #(DRIVE_NS);
    dec_ready = 1'b0;
    if (received_count[0] != 0 || received_count[1] != 0 || received_count[2] != 0) begin
      fail("a block was sent before the stall began");
    end
    #(STALL_NS);
    @(posedge clk_core);
    #(DRIVE_NS);
    dec_ready = 1'b1;
    $display("stall of %0.0f ns, %0d cycles with a word held, AFE word %0d", STALL_NS, stall_cycles, lane_word);
    if (stall_cycles == 0) begin
      fail("no word was offered during the stall");
    end

    // Phase 2 has sent blocks 0 and 1, and its block 2 fills half 0. Block 2
    // is held from its end until block 4 begins, by which time block 3 fills
    // half 1, so block 4 finds no free half. The release of block 1 from half
    // 1 must not have freed half 0 as well.
    wait (lane_word >= SECOND_STALL_WORD);
    @(posedge clk_core);
    #(DRIVE_NS);
    dec_ready = 1'b0;
    if (received_count[2] != 2 * BLOCK_WORDS) begin
      fail($sformatf("phase 2 sent %0d words before the second stall, expected blocks 0 and 1", received_count[2]));
    end
    // The stall ends once block 4 has been dropped
    slot = host_read(phase_address(2, LOST_COUNT));
    run_script();
    while (operation_result[slot] == 32'h0 && lane_word < afe_count + 200) begin
      wait_core(1000);
      slot = host_read(phase_address(2, LOST_COUNT));
      run_script();
    end
    @(posedge clk_core);
    #(DRIVE_NS);
    dec_ready = 1'b1;
    $display("second stall ended at AFE word %0d", lane_word);

    wait_stream(1000);
    wait_core(2000);
    for (int phase = 0; phase < phase_total; phase++) begin
      $display("phase %0d: %0d stream words, %0d differ, %0d blocks with dec_error", phase, received_count[phase],
               word_mismatches[phase], block_errors[phase]);
    end

    host_check(phase_address(stall_phase, LOST_COUNT), 32'h1, "LOST_COUNT of the stalled phase");
    host_check(phase_address(0, LOST_COUNT), 32'h0, "LOST_COUNT of phase 0");
    host_check(phase_address(2, LOST_COUNT), 32'h1, "LOST_COUNT of phase 2 after the second stall");
    host_check(STATUS_ADDR, 32'h00000600, "STATUS sticky flags after the stalls", 32'hFFFFFFC0);
    host_check(INT_STATUS_ADDR, 32'h00000061, "INT_STATUS after the stalls", 32'h00017771);
    host_check(BLOCK_COUNT_ADDR, 32'h9, "BLOCK_COUNT with two dropped blocks");
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'h0, "UNCORRECTABLE_COUNT");
    host_irq(1'b1, "with lost_block of phase 1 enabled");
    host_write(INT_STATUS_ADDR, 32'h00000020);
    host_check(INT_STATUS_ADDR, 32'h00000040, "INT_STATUS after clearing lost_block of phase 1", 32'h00000070);
    host_irq(1'b0, "with lost_block of phase 2 masked");
    host_check(STATUS_ADDR, 32'h00000400, "STATUS after clearing lost_block of phase 1", 32'h00000700);
    host_write(INT_ENABLE_ADDR, 32'h00000040);
    host_irq(1'b1, "with lost_block of phase 2 enabled");
    host_write(INT_STATUS_ADDR, 32'h00000040);
    host_irq(1'b0, "after clearing lost_block of phase 2");
    host_check(STATUS_ADDR, 32'h0, "STATUS after clearing lost_block", 32'h00000700);
    host_write(phase_address(stall_phase, LOST_COUNT), 32'h0);
    host_check(phase_address(stall_phase, LOST_COUNT), 32'h0, "LOST_COUNT after a write");
    host_check(phase_address(2, LOST_COUNT), 32'h1, "LOST_COUNT of phase 2 after a clear of phase 1");

    // Each counter clears alone
    host_write(CORRECTED_COUNT_ADDR, 32'h0);
    host_check(BLOCK_COUNT_ADDR, 32'h9, "BLOCK_COUNT after clearing CORRECTED_COUNT");
    host_write(UNCORRECTABLE_COUNT_ADDR, 32'h0);
    host_check(BLOCK_COUNT_ADDR, 32'h9, "BLOCK_COUNT after clearing UNCORRECTABLE_COUNT");
    host_write(BLOCK_COUNT_ADDR, 32'h0);
    host_check(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT after a write");
    slot = host_read(STATUS_ADDR);
    run_script();
    $display("STATUS at the end %h", operation_result[slot]);
  endtask

  //============================================================================
  // Reset runs
  //============================================================================
  // A plain 8PSK map with W = 0.5 keeps the datapath busy on numbered words
  task automatic start_traffic();
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      host_write(channel_address(0, tone, TONE_MAP), 32'h000000D0);
      host_write(channel_address(0, tone, W_REAL), 32'h00008000);
      host_write(channel_address(0, tone, W_IMAG), 32'h00000000);
    end
    host_write(phase_address(0, PHASE_TIMING), PHASE_TIMING_RESET);
    host_write(phase_address(0, PHASE_CTRL), 32'h3);
    run_script();
    lanes_start(LANES_NUMBERED);
  endtask

  function automatic void add_sample_clear();
    for (int phase = 0; phase < phase_total; phase++) begin
      host_write(phase_address(phase, SAMPLE_COUNT), 32'h0);
    end
  endfunction

  // Delivery restarts at the first whole word framed after both sides of
  // the FIFO are out of reset. afe_rst_n releases the write side at the
  // second afe_clk rising edge after it rises, so the first word is the one
  // after the word under way at that edge. rst_core_n releases the write
  // side through a synchronized copy that the interface does not time. Its
  // release lies between the second afe_clk edge after rst_core_n rises and
  // the second afe_clk edge after the core leaves reset, at the second
  // clk_core edge, and either word is taken where the two differ.
  // The lanes stop before the registers are read, so the count is exact.
  int   release_pair = 3;
  int   release_early;
  int   release_late;
  event core_released;
  event afe_released;

  initial begin
    forever begin
      @(core_released);
      $display("rst_core_n released at %0.3f ns in period %0d of word %0d", $realtime, lane_pair, lane_word);
      fork
        begin
          repeat (2) @(posedge afe_clk);
          release_early = lane_word + 1;
        end
        begin
          repeat (2) @(posedge clk_core);
          repeat (2) @(posedge afe_clk);
          release_late = lane_word + 1;
        end
      join
    end
  end

  initial begin
    forever begin
      @(afe_released);
      $display("afe_rst_n released at %0.3f ns in period %0d of word %0d", $realtime, lane_pair, lane_word);
      repeat (2) @(posedge afe_clk);
      release_early = lane_word + 1;
      release_late  = release_early;
    end
  end

  // Returns a quarter period before the rising edge that starts period K of
  // a word, never inside a period K already under way
  task automatic release_point(input int period);
    wait (lane_framing && lane_pair != period);
    wait (lane_framing && lane_pair == period);
  endtask

  task automatic check_sample_first(input string what);
    int first_slot [3];
    int count_slot [3];
    int first;
    int sent;
    lanes_stop();
    wait_bus(20);
    for (int phase = 0; phase < phase_total; phase++) begin
      first_slot[phase] = host_read(phase_address(phase, SAMPLE_FIRST));
      count_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
    end
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      first = int'(operation_result[first_slot[phase]][19:2]);
      if (operation_result[first_slot[phase]] !== {12'h0, numbered_word(phase, first)} ||
          first < release_early || first > release_late) begin
        fail($sformatf("%s: phase %0d SAMPLE_FIRST %h, expected word %0d (%h)%s", what, phase,
                       operation_result[first_slot[phase]], release_early, numbered_word(phase, release_early),
                       (release_late != release_early) ? $sformatf(" or %0d", release_late) : ""));
      end else begin
        sent = lane_last_word - first + 1;
        if (operation_result[count_slot[phase]] !== 32'(sent)) begin
          fail($sformatf("%s: phase %0d SAMPLE_COUNT %0d, expected %0d (words %0d to %0d)", what, phase,
                         operation_result[count_slot[phase]], sent, first, lane_last_word));
        end
      end
    end
  endtask

  // A release at each period of a word, on running lanes, with transfers
  // from the first cycle that the slave must serve
  task automatic sweep_core_release();
    for (int period = 0; period < 10; period++) begin
      lanes_start(LANES_NUMBERED);
      wait_bus(20);
      #(3.7);
      rst_core_n = 1'b0;
      #(2000.0);
      release_point(period);
      @(posedge clk_core);
      #(2.9);
      rst_core_n = 1'b1;
      -> core_released;
      wait_core(2);
      wait_bus(3);
      script_chain = 1'b1;
      host_check(ID_ADDR, ID_VALUE, $sformatf("ID after rst_core_n released at period %0d", period));
      host_check(phase_address(0, PHASE_TIMING), PHASE_TIMING_RESET, "PHASE_TIMING after rst_core_n");
      run_script(1'b1);
      wait_bus(100);
      check_sample_first($sformatf("after rst_core_n released at period %0d", period));
    end
  endtask

  task automatic sweep_afe_release();
    for (int period = 0; period < 10; period++) begin
      lanes_start(LANES_NUMBERED);
      wait_bus(20);
      #(7.3);
      afe_rst_n = 1'b0;
      add_sample_clear();
      run_script();
      #(2000.0);
      release_point(period);
      #(4.1);
      afe_rst_n = 1'b1;
      -> afe_released;
      wait_bus(100);
      check_sample_first($sformatf("after afe_rst_n released at period %0d", period));
    end
  endtask

  task automatic run_reset_core();
    realtime reset_time;
    int      slot;

    start_traffic();
    host_write(channel_address(0, 5, TONE_MAP), 32'h000000C5);
    add_sample_clear();
    host_pause(100);
    slot = host_read(phase_address(1, SAMPLE_FIRST));
    run_script();
    if (operation_result[slot][1:0] !== 2'd1 || int'(operation_result[slot][19:2]) < 1 || int'(operation_result[slot][19:2]) > lane_word) begin
      fail($sformatf("SAMPLE_FIRST %h before the reset", operation_result[slot]));
    end

    // Mid-frame, while the first symbol is transformed, and mid-read
    wait (lane_word >= 1140);
    slot = host_read(LOOP_GAIN_ADDR);
    operation[slot].any = 1'b1;
    fork
      run_script();
      begin
        wait_bus(3);
        #(5.1);
        rst_core_n = 1'b0;
        reset_time = $realtime;
      end
    join
    if (operation_time[slot] > reset_time + 3.0 * HCLK_PERIOD_NS && operation_response[slot] !== 1'b1) begin
      fail("read cut by rst_core_n ended with OKAY");
    end

    // Transfers during the reset are refused
    host_pause(4);
    host_read_refused(ID_ADDR);
    host_write_refused(LOOP_GAIN_ADDR, 32'h00000A0B);
    host_write_refused(channel_address(0, 5, TONE_MAP), 32'h00000033);
    host_read_refused(channel_address(0, 5, TONE_MAP));
    host_write_refused(phase_address(0, SAMPLE_COUNT), 32'h0);
    run_script();

    // Long enough for a FIFO that was not cleared to fill with stale words
    #(10000.0);
    host_read_refused(STATUS_ADDR);
    run_script();

    // Release between edges, then back-to-back transfers as soon as the
    // slave must serve them
    release_point(release_pair);
    @(posedge clk_core);
    #(2.9);
    rst_core_n = 1'b1;
    -> core_released;
    wait_core(2);
    wait_bus(3);
    script_chain = 1'b1;
    host_check(LOOP_GAIN_ADDR, LOOP_GAIN_RESET, "LOOP_GAIN after the core reset");
    host_write(LOOP_GAIN_ADDR, 32'h00000305);
    host_check(LOOP_GAIN_ADDR, 32'h00000305, "LOOP_GAIN written in the first cycles after the core reset");
    host_check(phase_address(0, PHASE_CTRL), 32'h0, "PHASE_CTRL after the core reset");
    host_check(channel_address(0, 5, TONE_MAP), 32'h000000C5, "TONE_MAP after a write refused during the reset");
    host_write(LMS_STEP_ADDR, 32'h00000401);
    host_check(LMS_STEP_ADDR, 32'h00000401, "LMS_STEP");
    host_check(ID_ADDR, ID_VALUE, "ID");
    run_script(1'b1);

    wait_bus(200);
    check_sample_first("after rst_core_n");
    host_check(STATUS_ADDR, 32'h0, "STATUS after the core reset");
    run_script();
    sweep_core_release();
  endtask

  // After run_reset_core the lanes are idle, phase 0 is idle and every
  // register holds its reset value, as after bring-up
  task automatic run_reset_afe();
    int slot;

    start_traffic();
    add_sample_clear();
    host_pause(100);
    slot = host_read(phase_address(2, SAMPLE_COUNT));
    run_script();
    if (operation_result[slot] == 0) begin
      fail("no AFE words delivered before the reset");
    end

    // AFE reset mid-word, mid-frame
    wait (lane_word >= 1140);
    #(7.3);
    afe_rst_n = 1'b0;

    // The core keeps answering, and no word is delivered
    host_pause(20);
    add_sample_clear();
    host_check(ID_ADDR, ID_VALUE, "ID during the AFE reset");
    host_write(LOOP_GAIN_ADDR, 32'h00000304);
    host_check(LOOP_GAIN_ADDR, 32'h00000304, "LOOP_GAIN during the AFE reset");
    run_script();
    #(10000.0);
    for (int phase = 0; phase < phase_total; phase++) begin
      host_check(phase_address(phase, SAMPLE_COUNT), 32'h0, "SAMPLE_COUNT during the AFE reset");
    end
    host_check(STATUS_ADDR, 32'h2, "phase 0 state during the AFE reset", 32'h3);
    run_script();

    release_point(release_pair);
    #(4.1);
    afe_rst_n = 1'b1;
    -> afe_released;
    wait_bus(200);
    check_sample_first("after afe_rst_n");
    host_check(STATUS_ADDR, 32'h0, "STATUS flags after the AFE reset", 32'hFFFFFF00);
    run_script();
    sweep_afe_release();
    host_check(STATUS_ADDR, 32'h0, "STATUS flags after the AFE reset sweep", 32'hFFFFFF00);
    run_script();
  endtask

  // Values that the host has written, read back after every hresetn
  localparam int KEPT = 13;

  logic [15:0] kept_address [KEPT];
  logic [31:0] kept_value   [KEPT];
  logic [31:0] kept_mask    [KEPT];

  function automatic void keep_value(input int slot, input logic [15:0] address, input logic [31:0] value,
                                     input logic [31:0] mask);
    kept_address[slot] = address;
    kept_value[slot]   = value;
    kept_mask[slot]    = mask;
    host_write(address, value);
  endfunction

  function automatic string clock_note();
    return $sformatf("clk_core %0.3f ns, hclk %0.3f ns", core_period_ns, bus_period_ns);
  endfunction

  // hresetn at cycles first, first + step, ... of a write's wait states,
  // with the first transfers after the release checked
  task automatic cut_writes(input int attempts, input int first, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] target;
    int          target_slot;
    int          first_read;
    int          delay;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      delay       = first + attempt * step;
      target_slot = delay % KEPT;
      target      = kept_address[target_slot];
      old_value   = kept_value[target_slot];
      new_value   = (old_value ^ 32'h00000011 ^ (32'h00000100 << (delay % 4))) & kept_mask[target_slot];
      if (target >= 16'h4000 && target[3:0] != 4'h0) begin
        new_value = sign_extend(new_value[19:0]);
      end
      @(posedge hclk);
      #(DRIVE_NS);
      hsel   = 1'b1;
      htrans = NONSEQ;
      haddr  = target;
      hwrite = 1'b1;
      hsize  = WORD;
      @(posedge hclk);
      #(DRIVE_NS);
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = new_value;
      repeat (delay) @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b0;
      wait_bus(delay % 4);

      // Release together with the first address phase, after one to four
      // cycles of reset, so that the first transfer can meet the acknowledge
      // of the cut write
      @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b1;
      // The first transfer is a read of another register or a write, so that
      // a response left over from the cut write cannot pass for it
      script_chain = 1'b1;
      if (delay % 2 == 0) begin
        host_check(ID_ADDR, ID_VALUE, "ID in the first transfer after hresetn");
        first_read = host_read(target);
        host_write(LMS_STEP_ADDR, 32'h00000C0D ^ 32'(delay % 16));
      end else begin
        host_write(LMS_STEP_ADDR, 32'h00000C0D ^ 32'(delay % 16));
        first_read = host_read(target);
        host_check(ID_ADDR, ID_VALUE, "ID after hresetn");
      end
      host_check(LMS_STEP_ADDR, 32'h00000C0D ^ 32'(delay % 16), "LMS_STEP written right after hresetn");
      for (int slot = 0; slot < kept_total; slot++) begin
        void'(host_read(kept_address[slot]));
      end
      run_script(1'b1);

      if (operation_result[first_read] !== old_value && operation_result[first_read] !== new_value) begin
        fail($sformatf("hresetn %0d cycles into a write of %h to %h left %h (%s)", delay, new_value, target,
                       operation_result[first_read], clock_note()));
      end
      kept_value[target_slot] = operation_result[first_read];
      for (int slot = 0; slot < kept_total; slot++) begin
        if (operation_result[first_read + 3 + slot] !== kept_value[slot]) begin
          fail($sformatf("hresetn during a write to %h: %h holds %h, expected %h (%s)", target, kept_address[slot],
                         operation_result[first_read + 3 + slot], kept_value[slot], clock_note()));
        end
      end
    end
  endtask

  // hresetn in the wait states of a write that the slave has taken while the
  // handshake of the write before it drains. The bridge must drop it, and the
  // transfers after the release, at once or after a pause, get their own
  // responses.
  task automatic abandon_pending(input int attempts);
    logic [31:0] kept_gain;
    logic [31:0] step_value;
    int          waits;

    kept_gain = kept_value[0];
    for (int attempt = 0; attempt < attempts; attempt++) begin
      step_value = 32'h00000A01 ^ 32'(attempt);

      // Two writes of LOOP_GAIN back to back, the second held in its wait states
      @(posedge hclk);
      #(DRIVE_NS);
      hsel   = 1'b1;
      htrans = NONSEQ;
      haddr  = LOOP_GAIN_ADDR;
      hwrite = 1'b1;
      hsize  = WORD;
      @(posedge hclk);
      #(DRIVE_NS);
      hwdata = kept_gain;
      waits  = 0;
      do begin
        @(negedge hclk);
        waits++;
      end while (hreadyout !== 1'b1 && waits <= BUS_TIMEOUT);
      if (waits > BUS_TIMEOUT) begin
        fail($sformatf("AHB time-out: write of LOOP_GAIN before hresetn (%s)", clock_note()));
      end
      if (hresp !== 1'b0) begin
        fail($sformatf("write of LOOP_GAIN before hresetn got ERROR (%s)", clock_note()));
      end
      @(posedge hclk);
      #(DRIVE_NS);
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = kept_gain ^ 32'h00000101;
      repeat (1 + attempt % 2) @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b0;
      wait_bus(2);
      @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b1;

      // The first transfer goes out in the cycle after the release or up to
      // 12 cycles later, which places it before, during and after any
      // request that the bridge might still launch for the cut write
      if (attempt >= 2) begin
        wait_bus(4 * (attempt / 2) - 1);
      end
      script_chain = 1'b1;
      host_write(LMS_STEP_ADDR, step_value);
      host_check(LMS_STEP_ADDR, step_value, {"LMS_STEP after hresetn cut a waiting write, ", clock_note()});
      host_check(LOOP_GAIN_ADDR, kept_gain, {"LOOP_GAIN write cut by hresetn before the core took it, ", clock_note()});
      host_check(ID_ADDR, ID_VALUE, {"ID after hresetn cut a waiting write, ", clock_note()});
      run_script(1'b1);
    end
  endtask

  // Back-to-back reads and writes of registers and channel words
  function automatic void add_ratio_traffic(input int pass);
    logic [31:0] value;
    value = 32'(pass * 32'h00010203);
    script_chain = 1'b1;
    host_write(LMS_STEP_ADDR, value & 32'h00000F0F);
    host_write(channel_address(2, 200, W_REAL), sign_extend(value[19:0]));
    host_check(LMS_STEP_ADDR, value & 32'h00000F0F, {"LMS_STEP written back to back, ", clock_note()});
    host_check(channel_address(2, 200, W_REAL), sign_extend(value[19:0]), {"W_REAL written back to back, ", clock_note()});
    host_write(channel_address(2, 200, TONE_MAP), {24'h0, ~value[7:0]});
    host_check(channel_address(2, 200, TONE_MAP), {24'h0, ~value[7:0]}, {"TONE_MAP written back to back, ", clock_note()});
    host_check(ID_ADDR, ID_VALUE, {"ID back to back, ", clock_note()});
    host_write_refused(16'h0048, 32'h0);
    host_check(LMS_STEP_ADDR, value & 32'h00000F0F, {"LMS_STEP after a refused transfer, ", clock_note()});
    for (int slot = 0; slot < kept_total; slot++) begin
      host_check(kept_address[slot], kept_value[slot], {"kept value read back to back, ", clock_note()});
    end
  endfunction

  // The clocks are asynchronous, so the bridge must work at any ratio. The
  // periods change at an hclk edge and stay for one pass of traffic and
  // hresetn cuts. clk_core is slowed only while the lanes are idle, because
  // the decimator needs 99 of every 100 cycles at its nominal rate.
  task automatic run_clock_ratio(input real core_ns, input real bus_ns, input int pass);
    @(posedge hclk);
    core_period_ns = core_ns;
    bus_period_ns  = bus_ns;
    wait_bus(4);
    $display("%s from %0.3f ns", clock_note(), $realtime);
    add_ratio_traffic(pass);
    run_script();
    cut_writes(KEPT, 0, (core_ns > bus_ns) ? 3 : 1);
    if (core_ns > 2.0 * bus_ns) begin
      abandon_pending(8);
    end
    add_ratio_traffic(pass + 1);
    run_script();
  endtask

  task automatic run_reset_ahb();
    int count_slot;
    int count_start;
    int first_read;

    watchdog_ns = 1.0e6;
    bring_up();
    lanes_start(LANES_NUMBERED);

    keep_value(0, LOOP_GAIN_ADDR, 32'h00000A05, 32'h00000F0F);
    keep_value(1, INT_ENABLE_ADDR, 32'h00010070, INT_MASK);
    keep_value(2, phase_address(0, PHASE_TIMING), 32'h03400123, 32'hFFFFFFFF);
    keep_value(3, phase_address(1, PHASE_TIMING), 32'h05220456, 32'hFFFFFFFF);
    keep_value(4, phase_address(2, PHASE_TIMING), 32'h07FF0789, 32'hFFFFFFFF);
    keep_value(5, phase_address(1, PHASE_CTRL), 32'h00000001, 32'h00000000);
    keep_value(6, channel_address(0, 0, TONE_MAP), 32'h0000005A, 32'h000000FF);
    keep_value(7, channel_address(0, 0, W_REAL), 32'h00012345, 32'h000FFFFF);
    keep_value(8, channel_address(0, 0, W_IMAG), 32'hFFFA5A5A, 32'h000FFFFF);
    keep_value(9, channel_address(2, 1, TONE_MAP), 32'h000000A6, 32'h000000FF);
    keep_value(10, channel_address(2, 1, W_REAL), 32'hFFF80001, 32'h000FFFFF);
    keep_value(11, channel_address(1, 128, W_IMAG), 32'h0007FFFF, 32'h000FFFFF);
    keep_value(12, channel_address(1, 128, TONE_MAP), 32'h00000081, 32'h000000FF);
    count_slot = host_read(phase_address(0, SAMPLE_COUNT));
    run_script();
    count_start = int'(operation_result[count_slot]);

    // hresetn at each cycle of a write's wait states
    cut_writes(16, 0, 1);
    lanes_stop();

    // Clock ratios well below and above the nominal one
    run_clock_ratio(33.333, HCLK_PERIOD_NS, 1);
    run_clock_ratio(core_nominal_ns, 62.5, 3);
    run_clock_ratio(33.333, 62.5, 5);
    run_clock_ratio(core_nominal_ns, HCLK_PERIOD_NS, 7);
    lanes_start(LANES_NUMBERED);
    wait_bus(100);

    // The core kept running
    host_check(STATUS_ADDR, 32'h0, "STATUS after hresetn");
    first_read = host_read(phase_address(0, SAMPLE_COUNT));
    run_script();
    if (int'(operation_result[first_read]) <= count_start) begin
      fail($sformatf("SAMPLE_COUNT %0d after hresetn, %0d before", operation_result[first_read], count_start));
    end
  endtask

  //============================================================================
  // Register and array access
  //============================================================================
  function automatic void add_reset_values();
    host_check(ID_ADDR, ID_VALUE, "ID");
    host_check(HWCFG_ADDR, HWCFG_VALUE, "HWCFG");
    host_check(LOOP_GAIN_ADDR, LOOP_GAIN_RESET, "LOOP_GAIN reset value");
    host_check(LMS_STEP_ADDR, LMS_STEP_RESET, "LMS_STEP reset value");
    host_check(STATUS_ADDR, 32'h0, "STATUS reset value");
    host_check(INT_STATUS_ADDR, 32'h0, "INT_STATUS reset value");
    host_check(INT_ENABLE_ADDR, 32'h0, "INT_ENABLE reset value");
    host_check(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT reset value");
    host_check(CORRECTED_COUNT_ADDR, 32'h0, "CORRECTED_COUNT reset value");
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'h0, "UNCORRECTABLE_COUNT reset value");
    host_check(SWEEP_TONES_ADDR, 32'h0, "SWEEP_TONES reset value");
    host_check(SWEEP_CYCLES_ADDR, 32'h0, "SWEEP_CYCLES reset value");
    host_check(MBIST_CTRL_ADDR, MBIST_CTRL_RESET, "MBIST_CTRL reset value");
    host_check(MBIST_STATUS_ADDR, 32'h0, "MBIST_STATUS reset value");
    host_check(MBIST_DIAG_ADDR, 32'h0, "MBIST_DIAG reset value");
    host_check(MBIST_CYCLES_ADDR, 32'h0, "MBIST_CYCLES reset value");
    for (int phase = 0; phase < phase_total; phase++) begin
      host_check(phase_address(phase, PHASE_CTRL), 32'h0, "PHASE_CTRL reset value");
      host_check(phase_address(phase, PHASE_TIMING), PHASE_TIMING_RESET, "PHASE_TIMING reset value");
      host_check(phase_address(phase, LOST_COUNT), 32'h0, "LOST_COUNT reset value");
      host_check(phase_address(phase, SAMPLE_FIRST), 32'h0, "SAMPLE_FIRST reset value");
      host_check(phase_address(phase, SAMPLE_COUNT), 32'h0, "SAMPLE_COUNT reset value");
    end
  endfunction

  function automatic void add_global_fields();
    // RW fields and reserved bits
    host_write(LOOP_GAIN_ADDR, 32'hFFFFFFFF);
    host_check(LOOP_GAIN_ADDR, 32'h00000F0F, "LOOP_GAIN reserved bits");
    host_write(LOOP_GAIN_ADDR, 32'h00000A05);
    host_check(LOOP_GAIN_ADDR, 32'h00000A05, "LOOP_GAIN");
    host_write(LMS_STEP_ADDR, 32'hFFFFFFFF);
    host_check(LMS_STEP_ADDR, 32'h00000F0F, "LMS_STEP reserved bits");
    host_write(LMS_STEP_ADDR, 32'h00000509);
    host_check(LMS_STEP_ADDR, 32'h00000509, "LMS_STEP");
    host_check(LOOP_GAIN_ADDR, 32'h00000A05, "LOOP_GAIN after a write to LMS_STEP");
    host_write(INT_ENABLE_ADDR, 32'hFFFFFFFF);
    host_check(INT_ENABLE_ADDR, INT_MASK, "INT_ENABLE reserved bits");
    host_irq(1'b0, "with every source enabled and none set");
    host_write(INT_ENABLE_ADDR, 32'h00005252);
    host_check(INT_ENABLE_ADDR, 32'h00005252 & INT_MASK, "INT_ENABLE");

    // Memory test fields, written without start
    host_write(MBIST_CTRL_ADDR, 32'hFFFFFFFE);
    host_check(MBIST_CTRL_ADDR, MBIST_CTRL_FIELDS, "MBIST_CTRL reserved bits");
    host_write(MBIST_CTRL_ADDR, 32'h01560090);
    host_check(MBIST_CTRL_ADDR, 32'h01560090, "MBIST_CTRL");
    host_check(MBIST_STATUS_ADDR, 32'h0, "MBIST_STATUS after MBIST_CTRL writes without start");

    // RO registers ignore writes, W1C and RC registers clear
    host_write(ID_ADDR, 32'h0);
    host_check(ID_ADDR, ID_VALUE, "ID after a write");
    host_write(HWCFG_ADDR, 32'hFFFFFFFF);
    host_check(HWCFG_ADDR, HWCFG_VALUE, "HWCFG after a write");
    host_write(STATUS_ADDR, 32'hFFFFFFFF);
    host_check(STATUS_ADDR, 32'h0, "STATUS after a write");
    host_write(INT_STATUS_ADDR, 32'hFFFFFFFF);
    host_check(INT_STATUS_ADDR, 32'h0, "INT_STATUS after a write");
    host_write(BLOCK_COUNT_ADDR, 32'hFFFFFFFF);
    host_check(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT after a write");
    host_write(CORRECTED_COUNT_ADDR, 32'hFFFFFFFF);
    host_check(CORRECTED_COUNT_ADDR, 32'h0, "CORRECTED_COUNT after a write");
    host_write(UNCORRECTABLE_COUNT_ADDR, 32'hFFFFFFFF);
    host_check(UNCORRECTABLE_COUNT_ADDR, 32'h0, "UNCORRECTABLE_COUNT after a write");
    host_write(SWEEP_TONES_ADDR, 32'hFFFFFFFF);
    host_check(SWEEP_TONES_ADDR, 32'h0, "SWEEP_TONES after a write");
    host_write(SWEEP_CYCLES_ADDR, 32'hFFFFFFFF);
    host_check(SWEEP_CYCLES_ADDR, 32'h0, "SWEEP_CYCLES after a write");
    host_write(MBIST_STATUS_ADDR, 32'hFFFFFFFF);
    host_check(MBIST_STATUS_ADDR, 32'h0, "MBIST_STATUS after a write");
    host_write(MBIST_DIAG_ADDR, 32'hFFFFFFFF);
    host_check(MBIST_DIAG_ADDR, 32'h0, "MBIST_DIAG after a write");
    host_write(MBIST_CYCLES_ADDR, 32'hFFFFFFFF);
    host_check(MBIST_CYCLES_ADDR, 32'h0, "MBIST_CYCLES after a write");
    host_check(LOOP_GAIN_ADDR, 32'h00000A05, "LOOP_GAIN after writes to other registers");
    host_check(LMS_STEP_ADDR, 32'h00000509, "LMS_STEP after writes to other registers");
    host_check(INT_ENABLE_ADDR, 32'h00005252 & INT_MASK, "INT_ENABLE after writes to other registers");
    host_check(MBIST_CTRL_ADDR, 32'h01560090, "MBIST_CTRL after writes to other registers");
  endfunction

  // No AFE words arrive, so an armed phase stays armed
  function automatic void add_phase_fields();
    for (int phase = 0; phase < phase_total; phase++) begin
      host_write(phase_address(phase, PHASE_TIMING), 32'hFFFFFFFF);
      host_check(phase_address(phase, PHASE_TIMING), 32'hFFFFFFFF, "PHASE_TIMING all ones");
      host_write(phase_address(phase, PHASE_TIMING), 32'h00000000);
      host_check(phase_address(phase, PHASE_TIMING), 32'h01080000, "PHASE_TIMING lower limits");
      host_write(phase_address(phase, PHASE_TIMING), 32'h00070000);
      host_check(phase_address(phase, PHASE_TIMING), 32'h01080000, "prefix_length 7");
      host_write(phase_address(phase, LOST_COUNT), 32'hFFFFFFFF);
      host_check(phase_address(phase, LOST_COUNT), 32'h0, "LOST_COUNT after a write");
      host_write(phase_address(phase, SAMPLE_FIRST), 32'hFFFFFFFF);
      host_check(phase_address(phase, SAMPLE_FIRST), 32'h0, "SAMPLE_FIRST after a write");
    end
    host_write(phase_address(0, PHASE_TIMING), 32'h02091234);
    host_write(phase_address(1, PHASE_TIMING), 32'h0308A5A5);
    host_write(phase_address(2, PHASE_TIMING), 32'h80405A5A);
    host_check(phase_address(0, PHASE_TIMING), 32'h02091234, "PHASE_TIMING of phase 0");
    host_check(phase_address(1, PHASE_TIMING), 32'h0308A5A5, "PHASE_TIMING of phase 1");
    host_check(phase_address(2, PHASE_TIMING), 32'h80405A5A, "PHASE_TIMING of phase 2");

    host_write(phase_address(0, PHASE_CTRL), 32'h2);
    host_check(phase_address(0, PHASE_CTRL), 32'h0, "PHASE_CTRL after an arm without enable");
    host_check(STATUS_ADDR, 32'h0, "STATUS after an arm without enable");
    host_write(phase_address(1, PHASE_CTRL), 32'h1);
    host_check(phase_address(1, PHASE_CTRL), 32'h1, "PHASE_CTRL enable");
    host_check(STATUS_ADDR, 32'h0, "STATUS with enable alone");
    host_write(phase_address(1, PHASE_CTRL), 32'h2);
    host_check(phase_address(1, PHASE_CTRL), 32'h0, "PHASE_CTRL after an arm that clears enable");
    host_check(STATUS_ADDR, 32'h0, "STATUS after an arm that clears enable");
    host_write(phase_address(1, PHASE_CTRL), 32'h1);
    host_write(phase_address(1, PHASE_CTRL), 32'h3);
    host_check(phase_address(1, PHASE_CTRL), 32'h1, "PHASE_CTRL with arm, which reads 0");
    host_check(STATUS_ADDR, 32'h4, "STATUS with phase 1 armed");
    host_write(phase_address(2, PHASE_CTRL), 32'hFFFFFFFF);
    host_check(phase_address(2, PHASE_CTRL), 32'h1, "PHASE_CTRL reserved bits");
    host_check(STATUS_ADDR, 32'h14, "STATUS with phases 1 and 2 armed");
    host_write(phase_address(1, PHASE_CTRL), 32'h3);
    host_check(STATUS_ADDR, 32'h14, "STATUS after an arm while armed");
    host_write(phase_address(1, PHASE_CTRL), 32'h0);
    host_check(STATUS_ADDR, 32'h10, "STATUS after clearing enable while armed");
    host_write(phase_address(0, PHASE_CTRL), 32'h3);
    host_check(STATUS_ADDR, 32'h11, "STATUS with phases 0 and 2 armed");
    for (int phase = 0; phase < phase_total; phase++) begin
      host_write(phase_address(phase, PHASE_CTRL), 32'h0);
      host_check(phase_address(phase, PHASE_CTRL), 32'h0, "PHASE_CTRL cleared");
    end
    host_check(STATUS_ADDR, 32'h0, "STATUS after clearing every enable");
  endfunction

  // Channel array model
  logic [47:0] channel_model  [3][TONES];
  bit          channel_loaded [3][TONES];

  function automatic logic [47:0] channel_pattern(input int phase, input int tone, input int pass);
    logic [31:0] mix;
    mix = 32'(tone) * 32'h9E3779B1 + 32'(phase) * 32'h7F4A7C15 + 32'(pass) * 32'h6A09E667;
    mix = mix ^ (mix >> 13);
    return {mix[31:24], mix[19:0] ^ 20'(tone * 4099), mix[23:4]};
  endfunction

  // Upper bits of hwdata carry noise that the window must ignore
  function automatic void add_channel_word(input int phase, input int tone, input logic [47:0] word,
                                           input bit [2:0] fields);
    logic [11:0] noise;
    noise = 12'(tone * 37 + phase * 11 + 5);
    if (fields[0]) begin
      host_write(channel_address(phase, tone, TONE_MAP), {noise, 12'hABC, word[47:40]});
      channel_model[phase][tone][47:40] = word[47:40];
    end
    if (fields[1]) begin
      host_write(channel_address(phase, tone, W_REAL), {noise, word[19:0]});
      channel_model[phase][tone][19:0] = word[19:0];
    end
    if (fields[2]) begin
      host_write(channel_address(phase, tone, W_IMAG), {~noise, word[39:20]});
      channel_model[phase][tone][39:20] = word[39:20];
    end
    channel_loaded[phase][tone] = 1'b1;
  endfunction

  function automatic void add_channel_read_back(input int phase);
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      if (channel_loaded[phase][tone]) begin
        host_check(channel_address(phase, tone, TONE_MAP), {24'h0, channel_model[phase][tone][47:40]}, "TONE_MAP");
        host_check(channel_address(phase, tone, W_REAL), sign_extend(channel_model[phase][tone][19:0]), "W_REAL");
        host_check(channel_address(phase, tone, W_IMAG), sign_extend(channel_model[phase][tone][39:20]), "W_IMAG");
      end
    end
  endfunction

  localparam int SPARSE = 20;
  int sparse_tone [SPARSE] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127, 85, 170};

  // Every tone of phase 1, and the tones of single address bits elsewhere
  function automatic void add_channel_writes();
    for (int phase = 0; phase < phase_total; phase++) begin
      for (int tone = 0; tone < tone_total; tone++) begin
        channel_loaded[phase][tone] = 1'b0;
      end
    end
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      add_channel_word(1, tone, channel_pattern(1, tone, 0), 3'b111);
    end
    for (int index = 0; index < sparse_total; index++) begin
      add_channel_word(0, sparse_tone[index], channel_pattern(0, sparse_tone[index], 0), 3'b111);
      add_channel_word(2, sparse_tone[index], channel_pattern(2, sparse_tone[index], 0), 3'b111);
    end
  endfunction

  // One field at a time leaves the other two, and W is sign extended
  function automatic void add_channel_fields();
    script_chain = 1'b1;
    for (int index = 0; index < sparse_total; index++) begin
      add_channel_word(0, sparse_tone[index], channel_pattern(0, sparse_tone[index], 1), 3'b001 << (index % 3));
      add_channel_word(1, sparse_tone[index], channel_pattern(1, sparse_tone[index], 1),
                       3'b001 << ((index + 1) % 3));
      add_channel_word(2, sparse_tone[index], channel_pattern(2, sparse_tone[index], 1),
                       3'b001 << ((index + 2) % 3));
    end
    add_channel_word(0, 3, {8'hFF, 20'h80000, 20'h7FFFF}, 3'b111);
    add_channel_word(2, 3, {8'h00, 20'h7FFFF, 20'h80000}, 3'b111);
  endfunction

  task automatic check_channel_window();
    add_channel_writes();
    run_script();
    add_channel_fields();
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      add_channel_read_back(phase);
      run_script();
    end
  endtask

  localparam int UNMAPPED = 39;
  logic [15:0] unmapped_address [UNMAPPED] = '{16'h0008, 16'h000C, 16'h0018, 16'h001C, 16'h002C, 16'h003C,
                                               16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0058, 16'h005C,
                                               16'h0070, 16'h0080, 16'h00FC, 16'h0114, 16'h0118, 16'h011C,
                                               16'h0134, 16'h013C, 16'h0154, 16'h0158, 16'h015C, 16'h0160,
                                               16'h0180, 16'h0200, 16'h1000, 16'h3FFC, 16'h400C, 16'h4FFC,
                                               16'h500C, 16'h6FFC, 16'h7000, 16'h7010, 16'h7FFC, 16'h8010,
                                               16'h8100, 16'hC000, 16'hFFFC};
  logic [2:0]  bad_size [6] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b111};

  // Refused transfers leave every register and array word as it was
  function automatic void add_refused();
    host_write(LOOP_GAIN_ADDR, 32'h00000C03);
    for (int index = 0; index < size_total; index++) begin
      host_write_refused(LOOP_GAIN_ADDR, 32'h00000505, bad_size[index]);
      host_read_refused(LOOP_GAIN_ADDR, bad_size[index]);
      host_write_refused(channel_address(1, 9, TONE_MAP), 32'h00000011, bad_size[index]);
    end
    for (int offset = 1; offset < offset_total; offset++) begin
      host_write_refused(LOOP_GAIN_ADDR + 16'(offset), 32'h00000707);
      host_read_refused(LOOP_GAIN_ADDR + 16'(offset));
      host_write_refused(channel_address(1, 9, W_REAL) + 16'(offset), 32'h00000022);
    end
    for (int index = 0; index < unmapped_total; index++) begin
      host_write_refused(unmapped_address[index], 32'hFFFFFFFF);
      host_read_refused(unmapped_address[index]);
    end
  endfunction

  // Back to back, with a refused transfer, IDLE, BUSY, SEQ and an unselected one
  function automatic void add_mixed_sequence();
    script_chain = 1'b1;
    host_write(LMS_STEP_ADDR, 32'h00000102);
    host_write_refused(16'h0048, 32'h0);
    host_check(LMS_STEP_ADDR, 32'h00000102, "LMS_STEP after a refused transfer");
    host_raw(1'b0, NONSEQ, LMS_STEP_ADDR, 1'b1, WORD, 32'h00000F0F, 1'b0);
    host_raw(1'b1, IDLE, LMS_STEP_ADDR, 1'b1, WORD, 32'h00000E0E, 1'b0);
    host_raw(1'b1, BUSY, LMS_STEP_ADDR, 1'b1, WORD, 32'h00000D0D, 1'b0);
    void'(host_operation(OP_BUS, 1'b1, SEQ, LOOP_GAIN_ADDR, 1'b0, WORD, 32'h0, 1'b0, 1'b1, 32'h00000C03, 32'hFFFFFFFF,
                         "LOOP_GAIN read with SEQ"));
    host_check(LMS_STEP_ADDR, 32'h00000102, "LMS_STEP after unselected, IDLE and BUSY writes");
    host_read_refused(LOOP_GAIN_ADDR, 3'b001);
    host_raw(1'b1, SEQ, LMS_STEP_ADDR, 1'b1, WORD, 32'h00000203, 1'b0);
    host_check(LMS_STEP_ADDR, 32'h00000203, "LMS_STEP written with SEQ");
  endfunction

  function automatic void add_after_refused();
    host_check(LOOP_GAIN_ADDR, 32'h00000C03, "LOOP_GAIN after refused transfers");
    host_check(INT_ENABLE_ADDR, 32'h00005252 & INT_MASK, "INT_ENABLE after refused transfers");
    host_check(phase_address(0, PHASE_TIMING), 32'h02091234, "PHASE_TIMING after refused transfers");
    host_check(phase_address(1, PHASE_TIMING), 32'h0308A5A5, "PHASE_TIMING after refused transfers");
    host_check(phase_address(2, PHASE_TIMING), 32'h80405A5A, "PHASE_TIMING after refused transfers");
    host_check(STATUS_ADDR, 32'h0, "STATUS after refused transfers");
    host_check(MBIST_CTRL_ADDR, 32'h01560090, "MBIST_CTRL after refused transfers");
    host_check(MBIST_STATUS_ADDR, 32'h0, "MBIST_STATUS after refused transfers");
    for (int phase = 0; phase < phase_total; phase++) begin
      host_check(phase_address(phase, PHASE_CTRL), 32'h0, "PHASE_CTRL after refused transfers");
    end
  endfunction

  task automatic check_sample_registers();
    int first_slot [3];
    int count_slot [3];
    int later_slot [3];
    int cleared;
    int other;
    int sent;
    lanes_start(LANES_NUMBERED);
    wait_bus(100);
    add_sample_clear();
    run_script();
    sent = lane_word;
    wait_bus(200);
    for (int phase = 0; phase < phase_total; phase++) begin
      first_slot[phase] = host_read(phase_address(phase, SAMPLE_FIRST));
      count_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
      later_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
    end
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      if (operation_result[first_slot[phase]][1:0] !== 2'(phase) || int'(operation_result[first_slot[phase]][19:2]) < sent - 12 ||
          int'(operation_result[first_slot[phase]][19:2]) > sent + 1) begin
        fail($sformatf("phase %0d SAMPLE_FIRST %h after a clear at word %0d", phase, operation_result[first_slot[phase]],
                       sent));
      end
      if (operation_result[count_slot[phase]] == 0 || operation_result[later_slot[phase]] <= operation_result[count_slot[phase]] ||
          operation_result[later_slot[phase]] > 32'(lane_word - sent + 12)) begin
        fail($sformatf("phase %0d SAMPLE_COUNT %0d then %0d", phase, operation_result[count_slot[phase]],
                       operation_result[later_slot[phase]]));
      end
    end
    script_chain = 1'b1;
    host_write(phase_address(1, SAMPLE_COUNT), 32'h0);
    cleared = host_read(phase_address(1, SAMPLE_COUNT));
    other   = host_read(phase_address(0, SAMPLE_COUNT));
    run_script();
    if (operation_result[cleared] > 4 || operation_result[other] < 10) begin
      fail($sformatf("SAMPLE_COUNT %0d after its clear, %0d on phase 0", operation_result[cleared], operation_result[other]));
    end
  endtask

  //============================================================================
  // Framing of malformed words
  //============================================================================
  localparam logic [1:0] FRAME_NONE = 2'b00;
  localparam logic [1:0] FRAME_FALL = 2'b01;
  localparam logic [1:0] FRAME_RISE = 2'b10;
  localparam logic [1:0] FRAME_BOTH = 2'b11;

  int pattern_seed = 1;

  function automatic void pattern_add(input logic [1:0] frame, input int periods = 1);
    logic [31:0] mix;
    for (int period = 0; period < periods; period++) begin
      mix = 32'(pattern_seed) * 32'h9E3779B1;
      mix = mix ^ (mix >> 15);
      pattern_frame[pattern_length] = frame;
      pattern_data[pattern_length]  = mix[21:16];
      pattern_length++;
      pattern_seed++;
    end
  endfunction

  // A whole word: a frame pair, then nine periods without a frame
  function automatic void pattern_word();
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 9);
  endfunction

  // Words that the framing rules of the interface deliver from the pattern
  function automatic int pattern_expected(output logic [19:0] first [3]);
    int          count;
    int          index;
    bit          aligned;
    logic [19:0] word [3];
    count   = 0;
    index   = 0;
    aligned = 1'b0;
    for (int phase = 0; phase < 3; phase++) begin
      first[phase] = 20'h0;
      word[phase]  = 20'h0;
    end
    for (int period = 0; period < pattern_length; period++) begin
      for (int phase = 0; phase < 3; phase++) begin
        word[phase] = {word[phase][17:0], pattern_data[period][2 * phase + 1], pattern_data[period][2 * phase]};
      end
      if (pattern_frame[period] == FRAME_BOTH) begin
        aligned = 1'b1;
        index   = 0;
      end else if (pattern_frame[period] != FRAME_NONE) begin
        aligned = 1'b0;
      end else if (aligned) begin
        index++;
        if (index == 9) begin
          if (count == 0) begin
            first = word;
          end
          count++;
          aligned = 1'b0;
        end
      end
    end
    return count;
  endfunction

  // Sends the pattern from idle lanes and checks the words delivered to every
  // phase with SAMPLE_FIRST and SAMPLE_COUNT
  task automatic check_pattern(input string what);
    logic [19:0] first [3];
    int          count;
    int          first_slot [3];
    int          count_slot [3];
    count = pattern_expected(first);
    add_sample_clear();
    run_script();
    lanes_start(LANES_PATTERN);
    wait (pattern_index == pattern_length);
    lanes_stop();
    wait_bus(20);
    for (int phase = 0; phase < phase_total; phase++) begin
      first_slot[phase] = host_read(phase_address(phase, SAMPLE_FIRST));
      count_slot[phase] = host_read(phase_address(phase, SAMPLE_COUNT));
    end
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      if (operation_result[count_slot[phase]] !== 32'(count)) begin
        fail($sformatf("framing, %s: phase %0d SAMPLE_COUNT %0d, expected %0d", what, phase,
                       operation_result[count_slot[phase]], count));
      end else if (count > 0 && operation_result[first_slot[phase]] !== {12'h0, first[phase]}) begin
        fail($sformatf("framing, %s: phase %0d SAMPLE_FIRST %h, expected %h", what, phase,
                       operation_result[first_slot[phase]], first[phase]));
      end
    end
    pattern_length = 0;
  endtask

  task automatic check_framing();
    // Frame at one edge of the last period
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 8);
    pattern_add(FRAME_RISE);
    pattern_word();
    check_pattern("frame at the rising edge of period 9");
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 8);
    pattern_add(FRAME_FALL);
    pattern_word();
    check_pattern("frame at the falling edge of period 9");

    // Frame at one edge of period 0
    pattern_add(FRAME_RISE);
    pattern_add(FRAME_NONE, 9);
    pattern_add(FRAME_FALL);
    pattern_add(FRAME_NONE, 9);
    pattern_word();
    check_pattern("frame at one edge of period 0");

    // A frame pair inside a word restarts it there
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 4);
    pattern_word();
    pattern_add(FRAME_NONE, 3);
    check_pattern("frame pair at period 5");
    pattern_add(FRAME_BOTH);
    pattern_word();
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 8);
    pattern_word();
    check_pattern("frame pairs at periods 1 and 9");

    // One edge inside a word drops it until the next frame pair
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 3);
    pattern_add(FRAME_RISE);
    pattern_add(FRAME_NONE, 10);
    pattern_add(FRAME_BOTH);
    pattern_add(FRAME_NONE, 5);
    pattern_add(FRAME_FALL);
    pattern_add(FRAME_NONE, 3);
    pattern_word();
    check_pattern("frame at one edge of periods 4 and 6");

    // A whole word, then one edge where the next word would begin
    pattern_word();
    pattern_add(FRAME_RISE);
    pattern_add(FRAME_NONE, 9);
    pattern_word();
    check_pattern("frame at one edge after a whole word");
  endtask

  task automatic run_ahb_access();
    watchdog_ns = 2.5e6;
    bring_up();
    add_reset_values();
    add_global_fields();
    add_phase_fields();
    run_script();
    check_channel_window();
    add_refused();
    run_script();
    add_mixed_sequence();
    run_script();
    add_after_refused();
    run_script();
    for (int phase = 0; phase < phase_total; phase++) begin
      add_channel_read_back(phase);
      run_script();
    end
    check_framing();
    check_sample_registers();
    host_irq(1'b0, "with no event");
    run_script();
    $display("longest AHB wait: %0d hclk cycles", bus_longest_wait);
  endtask

  //============================================================================
  // Silent phase
  //============================================================================
  // Zero AFE words give Y[k] = 0 on every tone, so the LMS update (the error
  // times the conjugate of Y[k]) must leave W as loaded, on active tones as
  // well as inactive ones. The reads fall between sweeps.
  localparam int          SILENT_PHASE  = 2;
  localparam int          SILENT_SWEEPS = 3;
  localparam int          SILENT_OFFSET = 32;
  localparam int          SILENT_PERIOD = 256;
  localparam logic [31:0] SILENT_TIMING = {8'd255, 8'd8, 16'(SILENT_OFFSET)};

  logic [47:0] silent_word [TONES];

  function automatic logic [47:0] silent_channel_word(input int tone);
    logic [47:0] pattern;
    logic [7:0]  map;
    pattern = channel_pattern(SILENT_PHASE, tone, 2);
    case (tone % 8)
      3:       map = 8'h50;
      6:       map = 8'hF0;
      default: map = {1'b1, 2'(tone % 3), 5'd16};
    endcase
    return {map, 20'($signed(pattern[36:20])), 20'($signed(pattern[16:0]))};
  endfunction

  function automatic bit silent_active(input int tone);
    return silent_word[tone][47] && silent_word[tone][46:45] != 2'b11;
  endfunction

  task automatic check_silent_w(input string when);
    int          first;
    logic [19:0] real_seen;
    logic [19:0] imag_seen;
    int          changed [2];
    int          tones [2];
    int          first_tone [2];
    logic [39:0] first_seen [2];
    int          kind;
    string       name;

    script_chain = 1'b1;
    first = script_count;
    for (int tone = 0; tone < tone_total; tone++) begin
      void'(host_read(channel_address(SILENT_PHASE, tone, W_REAL)));
      void'(host_read(channel_address(SILENT_PHASE, tone, W_IMAG)));
    end
    run_script();

    for (kind = 0; kind < 2; kind++) begin
      changed[kind]    = 0;
      tones[kind]      = 0;
      first_tone[kind] = -1;
    end
    for (int tone = 0; tone < tone_total; tone++) begin
      kind      = silent_active(tone) ? 0 : 1;
      real_seen = operation_result[first + 2 * tone][19:0];
      imag_seen = operation_result[first + 2 * tone + 1][19:0];
      tones[kind]++;
      if ({imag_seen, real_seen} !== silent_word[tone][39:0]) begin
        if (changed[kind] == 0) begin
          first_tone[kind] = tone;
          first_seen[kind] = {imag_seen, real_seen};
        end
        changed[kind]++;
      end
    end
    $display("silent phase %0d %s: W changed on %0d of %0d active and %0d of %0d inactive tones", SILENT_PHASE,
             when, changed[0], tones[0], changed[1], tones[1]);

    for (kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        name = "active";
      end else begin
        name = "inactive";
      end
      if (changed[kind] > 0) begin
        fail($sformatf("silent phase %0d %s: %s tone %0d W_REAL %0d W_IMAG %0d, expected %0d %0d as loaded (Y[k] = 0), %0d of %0d %s tones changed",
                       SILENT_PHASE, when, name, first_tone[kind],
                       $signed(first_seen[kind][19:0]), $signed(first_seen[kind][39:20]),
                       $signed(silent_word[first_tone[kind]][19:0]), $signed(silent_word[first_tone[kind]][39:20]),
                       changed[kind], tones[kind], name));
      end
    end
  endtask

  function automatic void add_silent_load();
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      silent_word[tone] = silent_channel_word(tone);
      host_write(channel_address(SILENT_PHASE, tone, TONE_MAP), {24'h0, silent_word[tone][47:40]});
      host_write(channel_address(SILENT_PHASE, tone, W_REAL), sign_extend(silent_word[tone][19:0]));
      host_write(channel_address(SILENT_PHASE, tone, W_IMAG), sign_extend(silent_word[tone][39:20]));
    end
  endfunction

  //============================================================================
  // LMS update on a known tone
  //============================================================================
  // Phase 0 receives the cosine of tone_word, so Y[0] is about 44 + 44j and
  // every other Y[k] is 0 or near it. Tone 0 starts from W = 3 - j and W stays below
  // 36 in each part, so W Y / 2^14 lies in [0, 1/2) in both parts and Z, and
  // with it R, is exactly 0 whatever the rounding. The update
  // W (1 - R/D) 2^-s of section 4.4 then adds W 2^-s, which is exact while W
  // is a multiple of 2^s. Every other active tone has W = 0, which no update
  // changes, and gives soft values of 0.
  localparam logic [31:0] TONE_LMS_STEP = 32'h00000100;
  localparam int          LMS_CHECKS    = 4;
  localparam int          LMS_PLAIN     = 3;

  logic [19:0] lms_real;
  logic [19:0] lms_imag;
  int          lms_plain_tone [LMS_PLAIN] = '{5, 77, 200};
  logic [7:0]  lms_plain_map  [LMS_PLAIN] = '{8'h50, 8'hF0, 8'h10};

  function automatic logic [39:0] lms_plain_w(input int index);
    return {20'(32'h12345 * (index + 1)), 20'(32'h6789A * (index + 3))};
  endfunction

  function automatic void add_lms_load();
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      host_write(channel_address(TONE_PHASE, tone, TONE_MAP), 32'h000000D0);
      host_write(channel_address(TONE_PHASE, tone, W_REAL), 32'h0);
      host_write(channel_address(TONE_PHASE, tone, W_IMAG), 32'h0);
    end
    for (int index = 0; index < LMS_PLAIN; index++) begin
      host_write(channel_address(TONE_PHASE, lms_plain_tone[index], TONE_MAP), {24'h0, lms_plain_map[index]});
      host_write(channel_address(TONE_PHASE, lms_plain_tone[index], W_REAL), sign_extend(lms_plain_w(index)[19:0]));
      host_write(channel_address(TONE_PHASE, lms_plain_tone[index], W_IMAG), sign_extend(lms_plain_w(index)[39:20]));
    end
    lms_real = 20'sd3;
    lms_imag = -20'sd1;
    host_write(channel_address(TONE_PHASE, 0, W_REAL), sign_extend(lms_real));
    host_write(channel_address(TONE_PHASE, 0, W_IMAG), sign_extend(lms_imag));
  endfunction

  function automatic logic [19:0] lms_step(input logic [19:0] value, input int shift);
    if (($signed(value) % (1 << shift)) != 0) begin
      fail($sformatf("LMS expectation: W %0d is not a multiple of 2^%0d", $signed(value), shift));
    end
    return value + 20'($signed(value) >>> shift);
  endfunction

  // W of tone 0 exactly, W = 0 kept on two active tones, and the inactive
  // tones untouched
  function automatic void add_lms_checks(input string when);
    script_chain = 1'b1;
    host_check(channel_address(TONE_PHASE, 0, W_REAL), sign_extend(lms_real),
               $sformatf("LMS update %s: tone 0 W_REAL", when));
    host_check(channel_address(TONE_PHASE, 0, W_IMAG), sign_extend(lms_imag),
               $sformatf("LMS update %s: tone 0 W_IMAG", when));
    host_check(channel_address(TONE_PHASE, 1, W_REAL), 32'h0, $sformatf("LMS update %s: tone 1 W_REAL", when));
    host_check(channel_address(TONE_PHASE, 255, W_IMAG), 32'h0, $sformatf("LMS update %s: tone 255 W_IMAG", when));
    for (int index = 0; index < LMS_PLAIN; index++) begin
      host_check(channel_address(TONE_PHASE, lms_plain_tone[index], W_REAL), sign_extend(lms_plain_w(index)[19:0]),
                 $sformatf("LMS update %s: inactive tone W_REAL", when));
      host_check(channel_address(TONE_PHASE, lms_plain_tone[index], W_IMAG), sign_extend(lms_plain_w(index)[39:20]),
                 $sformatf("LMS update %s: inactive tone W_IMAG", when));
    end
  endfunction

  // With a prefix of 8 the symbol period is 256 samples, and sample 0 is
  // taken at word 3, so symbol n ends at word 4 (offset + 256 (n + 1)) - 1.
  // Its sweep follows the FFT within about 3,000 cycles. The reads start 64
  // samples later and end before the next symbol is swept.
  task automatic wait_symbols(input int symbols);
    wait (lane_word >= 4 * (SILENT_OFFSET + SILENT_PERIOD * symbols + 64));
  endtask

  function automatic logic [31:0] lowered_timing(input int blocks);
    return {8'(blocks), 8'd8, 16'(SILENT_OFFSET)};
  endfunction

  task automatic run_lms_update();
    string symbol;
    int    shift;

    watchdog_ns = 1.5e6;
    bring_up();
    add_lms_load();
    run_script();
    add_silent_load();
    run_script();
    script_chain = 1'b1;
    host_write(LMS_STEP_ADDR, TONE_LMS_STEP);
    host_write(phase_address(TONE_PHASE, PHASE_TIMING), SILENT_TIMING);
    host_write(phase_address(TONE_PHASE, PHASE_CTRL), 32'h3);
    host_write(phase_address(SILENT_PHASE, PHASE_TIMING), SILENT_TIMING);
    host_write(phase_address(SILENT_PHASE, PHASE_CTRL), 32'h3);
    host_check(STATUS_ADDR, 32'h11, "STATUS with phases 0 and 2 armed");
    add_lms_checks("before the first sweep");
    run_script();
    check_silent_w("before its first sweep");

    // Sweeps 1 and 2 are training symbols, 3 and 4 data symbols
    lanes_start(LANES_TONE);
    for (int sweep = 1; sweep <= LMS_CHECKS; sweep++) begin
      wait_symbols(sweep);
      shift    = (sweep <= 2) ? int'(TONE_LMS_STEP[3:0]) : int'(TONE_LMS_STEP[11:8]);
      lms_real = lms_step(lms_real, shift);
      lms_imag = lms_step(lms_imag, shift);
      add_lms_checks($sformatf("after sweep %0d (step %0d)", sweep, shift));
      run_script();
      if (sweep <= SILENT_SWEEPS) begin
        symbol = (sweep <= 2) ? "training" : "data";
        check_silent_w($sformatf("after sweep %0d (%s symbol)", sweep, symbol));
      end
    end

    // No deadline_miss, so every symbol so far was swept in full
    host_check(STATUS_ADDR, 32'h22, "STATUS with phases 0 and 2 running", 32'h0007003F);
    run_script();
  endtask

  //============================================================================
  // Frame end after a lower frame_blocks
  //============================================================================
  // The phase has every tone active at 8PSK with W = 0, so it gives 768 soft
  // values of 0 a symbol, and block 0 ends in data symbol 5 and block 1 in
  // data symbol 10 (frame symbol 12). frame_blocks starts at 1 and is raised
  // to 3 while block 0 is under way, which extends the frame. It is lowered
  // to 1 once block 0 has left on the stream and block 1 is under way, so
  // the frame must end with block 1, and the phase must be idle at the end
  // of symbol period 13. The phase is armed before the first AFE word.
  localparam int LOWERED_END_SYMBOLS = 14;

  bit lowered_done = 1'b0;

  function automatic void add_lowered_setup(input int phase);
    script_chain = 1'b1;
    for (int tone = 0; tone < tone_total; tone++) begin
      host_write(channel_address(phase, tone, TONE_MAP), 32'h000000D0);
      host_write(channel_address(phase, tone, W_REAL), 32'h0);
      host_write(channel_address(phase, tone, W_IMAG), 32'h0);
    end
    host_write(phase_address(phase, PHASE_TIMING), lowered_timing(1));
    host_write(phase_address(phase, PHASE_CTRL), 32'h1);
    host_write(phase_address(phase, PHASE_CTRL), 32'h3);
    host_check(STATUS_ADDR, 32'h1 << (2 * phase), "STATUS with the phase of the lowered frame armed",
               32'h3 << (2 * phase));
  endfunction

  task automatic run_lowered_frame(input int phase);
    int status_slot;
    int done_slot;
    int lost_slot;

    wait_symbols(4);
    host_write(phase_address(phase, PHASE_TIMING), lowered_timing(3));
    run_script();

    // Lower frame_blocks once block 0 has been sent
    while (received_count[phase] < BLOCK_WORDS && lane_word < 4 * SILENT_PERIOD * 10) begin
      wait_core(500);
    end
    if (received_count[phase] != BLOCK_WORDS) begin
      fail($sformatf("frame_blocks raised to 3: phase %0d sent %0d words by AFE word %0d, expected block 0 alone",
                     phase, received_count[phase], lane_word));
    end
    script_chain = 1'b1;
    host_write(phase_address(phase, PHASE_TIMING), lowered_timing(1));
    host_check(phase_address(phase, PHASE_TIMING), lowered_timing(1), "PHASE_TIMING with frame_blocks lowered to 1");
    host_check(STATUS_ADDR, 32'h2 << (2 * phase), "frame_blocks lowered to 1 in block 1: phase running",
               32'h3 << (2 * phase));
    host_check(INT_STATUS_ADDR, 32'h0, "frame_blocks lowered to 1 in block 1: frame_done before block 1 ends",
               32'h1 << phase);
    run_script();
    $display("frame_blocks of phase %0d lowered to 1 at AFE word %0d", phase, lane_word);

    // The frame ends with block 1
    wait_symbols(LOWERED_END_SYMBOLS);
    status_slot = host_read(STATUS_ADDR);
    done_slot   = host_read(INT_STATUS_ADDR);
    lost_slot   = host_read(phase_address(phase, LOST_COUNT));
    run_script();
    $display("phase %0d: %0d stream words, STATUS %h, INT_STATUS %h at AFE word %0d", phase, received_count[phase],
             operation_result[status_slot], operation_result[done_slot], lane_word);
    if (received_count[phase] != 2 * BLOCK_WORDS || operation_result[status_slot][2 * phase +: 2] !== 2'b00 ||
        operation_result[done_slot][phase] !== 1'b1 || operation_result[lost_slot] !== 32'h0) begin
      fail($sformatf("frame_blocks lowered to 1 with 2 blocks taken: at the end of symbol period %0d phase %0d sent %0d blocks, state %0d, frame_done %b, LOST_COUNT %0d, expected 2 blocks, idle, frame_done 1, LOST_COUNT 0",
                     LOWERED_END_SYMBOLS - 1, phase, received_count[phase] / BLOCK_WORDS,
                     operation_result[status_slot][2 * phase +: 2], operation_result[done_slot][phase],
                     operation_result[lost_slot]));
    end
    if (last_phase_word[phase][38] !== 1'b1) begin
      fail($sformatf("frame_blocks lowered to 1: the last word of phase %0d did not carry dec_last", phase));
    end
    lowered_done = 1'b1;
  endtask

  //============================================================================
  // Memory test
  //============================================================================
  localparam logic [9:0] SELECT_ALL    = 10'h3FF;
  localparam logic [9:0] SELECT_NO_FFT = 10'h3F8;
  localparam int         TEST_LONG     = 24580;
  localparam int         TEST_SHORT    = 12292;
  localparam int         POLL_CYCLES   = 1000;
  localparam int         CUT_CYCLES    = 2600;
  localparam int         IRQ_CYCLES    = 8;

  int memory_total = 10;
  int cut_total    = 7;

  // clk_core edges since time 0, and their count when irq first rises after
  // the capture is armed
  longint core_edges    = 0;
  longint irq_rise_edge = -1;
  bit     irq_capture   = 1'b0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge irq) begin
    if (irq_capture && irq_rise_edge < 0) begin
      irq_rise_edge = core_edges;
    end
  end

  function automatic logic [31:0] mbist_control(input logic [9:0] select, input bit check, input int memory,
                                                input bit start);
    return {6'h0, select, 8'h0, 4'(memory), 2'b00, check, start};
  endfunction

  // Busy cycles of a test, L + 4. An fft_ram adds the pass through port B.
  function automatic int mbist_length(input logic [31:0] control);
    return (control[18:16] != 3'b000) ? TEST_LONG : TEST_SHORT;
  endfunction

  function automatic logic [31:0] mbist_status(input bit busy, input bit done, input logic [12:0] fail);
    return {3'b000, fail, 13'h0, done && fail == 13'h0, done, busy};
  endfunction

  // Port A of memory m is port m, and port B of fft_ram m is port 10 + m
  function automatic logic [12:0] memory_ports(input int memory);
    return 13'(1 << memory) | ((memory < 3) ? 13'(1 << (10 + memory)) : 13'h0);
  endfunction

  // The first read of a test is element 1 at address 0
  function automatic logic [31:0] first_read_fail(input int memory);
    return {1'b1, 3'b000, 4'(memory), 4'h0, 4'd1, 7'h0, 9'd0};
  endfunction

  function automatic string memory_name(input int memory);
    string names [10] = '{"fft_ram0", "fft_ram1", "fft_ram2", "channel_ram0", "channel_ram1", "channel_ram2",
                          "deinterleave_ram0", "deinterleave_ram1", "deinterleave_ram2", "survivor_ram"};
    return (memory >= 0 && memory < 10) ? names[memory] : $sformatf("memory %0d", memory);
  endfunction

  function automatic string port_name(input int port);
    string name;
    name = memory_name(port % 10);
    if (port >= 10) begin
      name = {name, " port B"};
    end
    return name;
  endfunction

  function automatic string fail_names(input logic [12:0] fail);
    string text;
    text = "";
    for (int port = 0; port < 13; port++) begin
      if (fail[port]) begin
        if (text != "") begin
          text = {text, ", "};
        end
        text = {text, port_name(port)};
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  function automatic string diag_text(input logic [31:0] diag);
    if (!diag[31]) begin
      return $sformatf("%h (no fail)", diag);
    end
    return $sformatf("%h (%s, element %0d, address %0d)", diag, port_name(int'(diag[27:24])), diag[19:16],
                     diag[8:0]);
  endfunction

  longint      test_issue_edge;
  longint      test_start_edge;
  logic [31:0] test_control;

  // The two edge counts bound cycle 0 of the test, because the start write is
  // issued before it and answered after it
  task automatic mbist_start(input logic [31:0] control);
    test_control    = control;
    test_issue_edge = core_edges;
    host_write(MBIST_CTRL_ADDR, control);
    run_script();
    test_start_edge = core_edges;
  endtask

  // While busy, only the expected fail may show, and every phase stays idle
  task automatic mbist_wait(input string what, input logic [12:0] fail_expected, input logic [31:0] diag_expected);
    int          status_slot;
    int          diag_slot;
    int          phase_slot;
    int          polls;
    logic [31:0] status;
    logic [31:0] diag;
    bit          reported;
    polls    = 0;
    reported = 1'b0;
    status   = 32'h1;
    while (status[0] === 1'b1) begin
      wait_core(POLL_CYCLES);
      status_slot = host_read(MBIST_STATUS_ADDR);
      diag_slot   = host_read(MBIST_DIAG_ADDR);
      phase_slot  = host_read(STATUS_ADDR);
      run_script();
      status = operation_result[status_slot];
      diag   = operation_result[diag_slot];
      polls++;
      if (polls == 1 && status[0] !== 1'b1) begin
        fail($sformatf("memory test, %s: not busy %0d cycles after the start, MBIST_STATUS %h", what,
                       core_edges - test_start_edge, status));
      end
      if (!reported && status[0] === 1'b1 &&
          ((status & ~{3'b000, fail_expected, 16'h0001}) !== 32'h0 ||
           (diag !== 32'h0 && diag !== diag_expected) || operation_result[phase_slot][5:0] !== 6'h0)) begin
        fail($sformatf("memory test, %s: while busy MBIST_STATUS %h (fail %s), MBIST_DIAG %s, STATUS %h, expected fail within %s, MBIST_DIAG 0 or %s, phases idle",
                       what, status, fail_names(status[28:16]), diag_text(diag), operation_result[phase_slot],
                       fail_names(fail_expected), diag_text(diag_expected)));
        reported = 1'b1;
      end
      if (core_edges > test_issue_edge + mbist_length(test_control) + 2000) begin
        fail($sformatf("memory test, %s: still busy %0d cycles after the start, MBIST_STATUS %h", what,
                       core_edges - test_start_edge, status));
        return;
      end
    end
    if (core_edges - test_issue_edge < mbist_length(test_control)) begin
      fail($sformatf("memory test, %s: busy fell within %0d cycles of the start, expected %0d", what,
                     core_edges - test_issue_edge, mbist_length(test_control)));
    end
  endtask

  // The end state, then mbist_done cleared
  task automatic mbist_result(input string what, input logic [12:0] fail_expected, input logic [31:0] diag_expected);
    int status_slot;
    int diag_slot;
    int cycles_slot;
    int length;
    length = mbist_length(test_control);
    script_chain = 1'b1;
    status_slot = host_read(MBIST_STATUS_ADDR);
    diag_slot   = host_read(MBIST_DIAG_ADDR);
    cycles_slot = host_read(MBIST_CYCLES_ADDR);
    host_check(MBIST_CTRL_ADDR, test_control & ~32'h1, {"memory test, ", what, ": MBIST_CTRL after the test"});
    host_check(INT_STATUS_ADDR, MBIST_DONE, {"memory test, ", what, ": INT_STATUS mbist_done at the end"});
    host_write(INT_STATUS_ADDR, MBIST_DONE);
    host_check(INT_STATUS_ADDR, 32'h0, {"memory test, ", what, ": INT_STATUS after clearing mbist_done"});
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b0, 1'b1, fail_expected),
               {"memory test, ", what, ": MBIST_STATUS after clearing mbist_done"});
    run_script();
    $display("memory test, %s: MBIST_STATUS %h, MBIST_DIAG %h, MBIST_CYCLES %0d", what,
             operation_result[status_slot], operation_result[diag_slot], operation_result[cycles_slot]);
    if (operation_result[status_slot] !== mbist_status(1'b0, 1'b1, fail_expected) ||
        operation_result[diag_slot] !== diag_expected) begin
      fail($sformatf("memory test, %s: MBIST_STATUS %h (fail %s), MBIST_DIAG %s, expected %h (fail %s), MBIST_DIAG %s",
                     what, operation_result[status_slot], fail_names(operation_result[status_slot][28:16]),
                     diag_text(operation_result[diag_slot]), mbist_status(1'b0, 1'b1, fail_expected),
                     fail_names(fail_expected), diag_text(diag_expected)));
    end
    if (operation_result[cycles_slot] !== 32'(length)) begin
      fail($sformatf("memory test, %s: MBIST_CYCLES %0d, expected %0d", what, operation_result[cycles_slot], length));
    end
  endtask

  task automatic run_test_before_case();
    mbist_start(mbist_control(SELECT_ALL, 1'b0, 0, 1'b1));
    mbist_wait("every memory, before the case", 13'h0, 32'h0);
    mbist_result("every memory, before the case", 13'h0, 32'h0);
  endtask

  // Every phase of the case is running by then
  localparam int REFUSED_START_WORD = 3000;

  task automatic refuse_running_start();
    logic [31:0] running;
    running = 32'h0;
    for (int phase = 0; phase < phase_total; phase++) begin
      if (case_enable[phase]) begin
        running |= 32'h2 << (2 * phase);
      end
    end
    wait (lane_word >= REFUSED_START_WORD);
    script_chain = 1'b1;
    host_check(STATUS_ADDR, running, "phases running before a memory test start", 32'h3F);
    host_write_refused(MBIST_CTRL_ADDR, mbist_control(SELECT_ALL, 1'b0, 0, 1'b1));
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b0, 1'b1, 13'h0), "MBIST_STATUS after a start refused with phases running");
    host_check(MBIST_CYCLES_ADDR, 32'(TEST_LONG), "MBIST_CYCLES after a start refused with phases running");
    run_script();
  endtask

  // Every memory with mbist_done enabled. The test's length is also taken
  // from the rise of irq, which follows the end within three hclk cycles.
  // Requests that meet the test go out while the lanes run, so a phase that
  // took an arm would start running.
  task automatic check_full_test();
    logic [31:0] control;
    longint      early;
    longint      late;
    control = mbist_control(SELECT_ALL, 1'b0, 0, 1'b1);
    host_write(INT_ENABLE_ADDR, MBIST_DONE);
    run_script();
    lanes_start(LANES_NUMBERED);
    irq_rise_edge = -1;
    irq_capture   = 1'b1;
    mbist_start(control);

    script_chain = 1'b1;
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b1, 1'b0, 13'h0), "memory test, every memory: MBIST_STATUS once started");
    host_check(MBIST_CTRL_ADDR, control & ~32'h1, "memory test, every memory: MBIST_CTRL while busy, start reads 0");
    host_write_refused(MBIST_CTRL_ADDR, mbist_control(SELECT_NO_FFT, 1'b0, 0, 1'b1));
    host_write_refused(MBIST_CTRL_ADDR, mbist_control(SELECT_ALL, 1'b1, 3, 1'b0));
    host_check(MBIST_CTRL_ADDR, control & ~32'h1, "memory test, every memory: MBIST_CTRL after writes refused while busy");
    host_write(phase_address(0, PHASE_CTRL), 32'h1);
    host_check(phase_address(0, PHASE_CTRL), 32'h1, "memory test, every memory: PHASE_CTRL enable written while busy");
    host_write_refused(phase_address(0, PHASE_CTRL), 32'h3);
    host_write_refused(phase_address(1, PHASE_CTRL), 32'h3);
    host_write_refused(phase_address(2, PHASE_CTRL), 32'h2);
    host_check(phase_address(0, PHASE_CTRL), 32'h1, "memory test, every memory: PHASE_CTRL after an arm refused while busy");
    host_check(phase_address(1, PHASE_CTRL), 32'h0, "memory test, every memory: PHASE_CTRL after an arm refused while busy");
    host_check(STATUS_ADDR, 32'h0, "memory test, every memory: STATUS after arms refused while busy", 32'h3F);
    host_read_refused(channel_address(1, 77, W_REAL));
    host_write_refused(channel_address(2, 10, TONE_MAP), 32'h000000D0);
    host_check(ID_ADDR, ID_VALUE, "memory test, every memory: ID while busy");
    host_write(LOOP_GAIN_ADDR, 32'h00000907);
    host_check(LOOP_GAIN_ADDR, 32'h00000907, "memory test, every memory: LOOP_GAIN written while busy");
    host_check(INT_ENABLE_ADDR, MBIST_DONE, "memory test, every memory: INT_ENABLE while busy");
    host_check(INT_STATUS_ADDR, 32'h0, "memory test, every memory: INT_STATUS while busy");
    host_check(MBIST_DIAG_ADDR, 32'h0, "memory test, every memory: MBIST_DIAG while busy");
    host_irq(1'b0, "memory test under way with mbist_done enabled");
    run_script();

    mbist_wait("every memory", 13'h0, 32'h0);
    host_irq(1'b1, "memory test ended with mbist_done enabled");
    run_script();
    irq_capture = 1'b0;
    if (irq_rise_edge < 0) begin
      fail("memory test, every memory: irq did not rise at the end");
    end else begin
      early = irq_rise_edge - test_issue_edge;
      late  = irq_rise_edge - test_start_edge;
      $display("memory test, every memory: irq rose %0d clk_core cycles after the start was issued, %0d after its OKAY",
               early, late);
      if (early < TEST_LONG || late > TEST_LONG + IRQ_CYCLES) begin
        fail($sformatf("memory test, every memory: irq rose %0d cycles after the start was issued and %0d after its OKAY, expected at least %0d and at most %0d",
                       early, late, TEST_LONG, TEST_LONG + IRQ_CYCLES));
      end
    end
    mbist_result("every memory", 13'h0, 32'h0);
    lanes_stop();
    host_irq(1'b0, "after clearing mbist_done");
    host_write(phase_address(0, PHASE_CTRL), 32'h0);
    host_check(LOOP_GAIN_ADDR, 32'h00000907, "memory test, every memory: LOOP_GAIN after the test");
    run_script();
  endtask

  // A start with a phase armed is refused and stores no field. A write
  // without start is stored.
  function automatic void add_armed_start();
    script_chain = 1'b1;
    host_write(phase_address(2, PHASE_CTRL), 32'h3);
    host_check(STATUS_ADDR, 32'h10, "memory test: STATUS with phase 2 armed", 32'h3F);
    host_write_refused(MBIST_CTRL_ADDR, mbist_control(SELECT_ALL, 1'b1, 4, 1'b1));
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b0, 1'b1, 13'h0), "memory test: MBIST_STATUS after a start refused with a phase armed");
    host_check(MBIST_CTRL_ADDR, test_control & ~32'h1, "memory test: MBIST_CTRL after a start refused with a phase armed");
    host_check(MBIST_CYCLES_ADDR, 32'(TEST_LONG), "memory test: MBIST_CYCLES after a start refused with a phase armed");
    host_pause(100);
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b0, 1'b1, 13'h0), "memory test: MBIST_STATUS 100 cycles after a refused start");
    host_check(MBIST_DIAG_ADDR, 32'h0, "memory test: MBIST_DIAG after a refused start");
    host_check(INT_STATUS_ADDR, 32'h0, "memory test: INT_STATUS after a refused start");
    host_write(MBIST_CTRL_ADDR, mbist_control(10'h155, 1'b1, 4, 1'b0));
    host_check(MBIST_CTRL_ADDR, mbist_control(10'h155, 1'b1, 4, 1'b0), "memory test: MBIST_CTRL written without start, phase 2 armed");
    host_check(MBIST_STATUS_ADDR, mbist_status(1'b0, 1'b1, 13'h0), "memory test: MBIST_STATUS after a write without start");
    host_check(STATUS_ADDR, 32'h10, "memory test: STATUS with phase 2 still armed", 32'h3F);
    host_write(phase_address(2, PHASE_CTRL), 32'h0);
    host_check(STATUS_ADDR, 32'h0, "memory test: STATUS after clearing phase_enable", 32'h3F);
  endfunction

  // A channel word of a memory outside the test, which refused accesses
  // must leave as it was
  localparam int          GUARD_PHASE = 1;
  localparam int          GUARD_TONE  = 77;
  localparam logic [47:0] GUARD_WORD  = {8'h5A, 20'hFA5A5, 20'h12345};

  function automatic void add_guard_load();
    host_write(channel_address(GUARD_PHASE, GUARD_TONE, TONE_MAP), {24'h0, GUARD_WORD[47:40]});
    host_write(channel_address(GUARD_PHASE, GUARD_TONE, W_REAL), sign_extend(GUARD_WORD[19:0]));
    host_write(channel_address(GUARD_PHASE, GUARD_TONE, W_IMAG), sign_extend(GUARD_WORD[39:20]));
  endfunction

  function automatic void add_guard_check(input string when);
    host_check(channel_address(GUARD_PHASE, GUARD_TONE, TONE_MAP), {24'h0, GUARD_WORD[47:40]},
               {"memory test: TONE_MAP of an untested channel_ram ", when});
    host_check(channel_address(GUARD_PHASE, GUARD_TONE, W_REAL), sign_extend(GUARD_WORD[19:0]),
               {"memory test: W_REAL of an untested channel_ram ", when});
    host_check(channel_address(GUARD_PHASE, GUARD_TONE, W_IMAG), sign_extend(GUARD_WORD[39:20]),
               {"memory test: W_IMAG of an untested channel_ram ", when});
  endfunction

  function automatic void add_guard_refused();
    host_write_refused(channel_address(GUARD_PHASE, GUARD_TONE, TONE_MAP), 32'h000000A5);
    host_write_refused(channel_address(GUARD_PHASE, GUARD_TONE, W_REAL), 32'h00054321);
    host_write_refused(channel_address(GUARD_PHASE, GUARD_TONE, W_IMAG), 32'h00005A5A);
    host_read_refused(channel_address(GUARD_PHASE, GUARD_TONE, TONE_MAP));
    host_read_refused(channel_address(GUARD_PHASE, GUARD_TONE, W_REAL));
    host_read_refused(channel_address(GUARD_PHASE, GUARD_TONE, W_IMAG));
  endfunction

  // Check mode on memory m, with a second memory selected that must not fail
  task automatic check_memory_mode(input int memory);
    int          partner;
    logic [31:0] control;
    string       what;
    partner = (memory < 3) ? (memory + 1) % 3 : 3 + (memory - 2) % 7;
    control = mbist_control(10'(1 << memory) | 10'(1 << partner), 1'b1, memory, 1'b1);
    what    = $sformatf("check mode on %s, %s selected too", memory_name(memory), memory_name(partner));
    if (memory == 0) begin
      script_chain = 1'b1;
      add_guard_load();
      add_guard_check("before the test");
      run_script();
    end
    mbist_start(control);
    if (memory == 0) begin
      script_chain = 1'b1;
      add_guard_refused();
      run_script();
    end
    mbist_wait(what, memory_ports(memory), first_read_fail(memory));
    if (memory == 0) begin
      host_irq(1'b0, "memory test ended with mbist_done masked");
      host_write(INT_ENABLE_ADDR, MBIST_DONE);
      host_irq(1'b1, "mbist_done enabled after the test");
      run_script();
    end
    mbist_result(what, memory_ports(memory), first_read_fail(memory));
    if (memory == 0) begin
      host_irq(1'b0, "mbist_done cleared");
      host_write(INT_ENABLE_ADDR, 32'h0);
      script_chain = 1'b1;
      add_guard_check("after accesses refused during a test");
      run_script();
    end
  endtask

  // rst_core_n cuts a test under way after the first read of every memory.
  // The first cut is a check-mode test that has already failed.
  task automatic cut_test(input int index);
    int          memory;
    logic [31:0] control;
    logic [12:0] fail_expected;
    logic [31:0] diag_expected;
    longint      read_issue;
    longint      read_end;
    int          status_slot;
    int          diag_slot;
    int          cycles_slot;
    string       what;
    logic [15:0] word_address;
    logic [31:0] word_value;

    memory        = (index == 0) ? 6 : 9 + index;
    control       = mbist_control(SELECT_ALL, 1'b1, memory, 1'b1);
    fail_expected = (memory < 10) ? 13'(1 << memory) : 13'h0;
    diag_expected = (memory < 10) ? first_read_fail(memory) : 32'h0;
    what          = $sformatf("every memory, check_memory %0d, cut by rst_core_n", memory);
    mbist_start(control);
    wait_core(CUT_CYCLES);
    read_issue  = core_edges;
    script_chain = 1'b1;
    status_slot = host_read(MBIST_STATUS_ADDR);
    diag_slot   = host_read(MBIST_DIAG_ADDR);
    cycles_slot = host_read(MBIST_CYCLES_ADDR);
    host_check(MBIST_CTRL_ADDR, control & ~32'h1, {"memory test, ", what, ": MBIST_CTRL while busy"});
    run_script();
    read_end = core_edges;
    if (operation_result[status_slot] !== mbist_status(1'b1, 1'b0, fail_expected) ||
        operation_result[diag_slot] !== diag_expected) begin
      fail($sformatf("memory test, %s: after %0d cycles MBIST_STATUS %h (fail %s), MBIST_DIAG %s, expected %h (fail %s), MBIST_DIAG %s",
                     what, CUT_CYCLES, operation_result[status_slot], fail_names(operation_result[status_slot][28:16]),
                     diag_text(operation_result[diag_slot]), mbist_status(1'b1, 1'b0, fail_expected),
                     fail_names(fail_expected), diag_text(diag_expected)));
    end
    if (longint'(operation_result[cycles_slot]) < read_issue - test_start_edge - 1 ||
        longint'(operation_result[cycles_slot]) > read_end - test_issue_edge) begin
      fail($sformatf("memory test, %s: MBIST_CYCLES %0d while busy, expected %0d to %0d", what,
                     operation_result[cycles_slot], read_issue - test_start_edge - 1, read_end - test_issue_edge));
    end

    @(posedge hclk);
    #(3.7);
    rst_core_n = 1'b0;
    #(1000.0);
    @(posedge clk_core);
    #(2.9);
    rst_core_n = 1'b1;
    wait_core(2);
    wait_bus(3);

    // Reset values, and a channel word written and read in the first cycles
    word_address = channel_address(index % 3, 40 + index, W_REAL);
    word_value   = sign_extend(20'(32'h80A5A + index * 32'h1111));
    script_chain = 1'b1;
    host_check(MBIST_CTRL_ADDR, MBIST_CTRL_RESET, {"memory test, ", what, ": MBIST_CTRL after the reset"});
    host_check(MBIST_STATUS_ADDR, 32'h0, {"memory test, ", what, ": MBIST_STATUS after the reset"});
    host_check(MBIST_DIAG_ADDR, 32'h0, {"memory test, ", what, ": MBIST_DIAG after the reset"});
    host_check(MBIST_CYCLES_ADDR, 32'h0, {"memory test, ", what, ": MBIST_CYCLES after the reset"});
    host_check(INT_STATUS_ADDR, 32'h0, {"memory test, ", what, ": INT_STATUS after the reset"});
    host_write(word_address, word_value);
    host_check(word_address, word_value, {"memory test, ", what, ": channel word written after the reset"});
    run_script(1'b1);
  endtask

  task automatic run_mbist();
    watchdog_ns = 3.0e6;
    bring_up();

    check_full_test();
    add_armed_start();
    host_write(INT_ENABLE_ADDR, 32'h0);
    run_script();

    for (int memory = 0; memory < memory_total; memory++) begin
      check_memory_mode(memory);
    end

    // Check mode naming a memory outside the selection
    mbist_start(mbist_control(SELECT_NO_FFT, 1'b1, 0, 1'b1));
    mbist_wait("check mode on fft_ram0, not selected", 13'h0, 32'h0);
    mbist_result("check mode on fft_ram0, not selected", 13'h0, 32'h0);

    for (int index = 0; index < cut_total; index++) begin
      cut_test(index);
    end

    // A test without the fft_rams after the cuts
    mbist_start(mbist_control(SELECT_NO_FFT, 1'b0, 0, 1'b1));
    mbist_wait("every memory but the fft_rams, after rst_core_n", 13'h0, 32'h0);
    host_irq(1'b0, "INT_ENABLE cleared by rst_core_n");
    run_script();
    mbist_result("every memory but the fft_rams, after rst_core_n", 13'h0, 32'h0);
  endtask

  //============================================================================
  // Run selection
  //============================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    // The mixer repeats every 8 words, so an even lag keeps its phase
    void'($value$plusargs("lag=%d", lag_samples));
    void'($value$plusargs("lag_mask=%d", lag_mask));
    void'($value$plusargs("release_pair=%d", release_pair));
    if (lag_samples % 2 != 0 || lag_samples < 0 || lag_samples > 1000) begin
      fail($sformatf("lag of %0d samples, which must be even and at most 1000", lag_samples));
      lag_samples = 0;
    end
    case (test_name)
      "workload":      run_decoding("workload", -1, 1'b1);
      "lagged_phases": run_decoding("workload", -1, 1'b0);
      "offset_phases": run_decoding("offset_phases", -1, 1'b0, 1'b1);
      "mixed_maps":    run_decoding("mixed_maps", 1, 1'b0);
      "drift": begin
        lowered_phase = 1;
        run_decoding("drift", -1, 1'b0);
      end
      "stream_stall":  run_stream_stall();
      "resets": begin
        watchdog_ns = 2.2e6;
        bring_up();
        run_reset_core();
        run_reset_afe();
      end
      "mbist":         run_mbist();
      "reset_ahb":     run_reset_ahb();
      "ahb_access":    run_ahb_access();
      "lms_update":    run_lms_update();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    finish_run();
  end

endmodule
