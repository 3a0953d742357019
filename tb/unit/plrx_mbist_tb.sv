//------------------------------------------------------------------------------
// plrx_mbist_tb.sv
// Unit testbench of the memory test with planted faults
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module plrx_mbist_tb;

  import plrx_pkg::*;

  //============================================================================
  // Settings
  //============================================================================
  localparam real PERIOD_NS = 8.333;
  localparam int  PHASE_OPERATIONS = 12288;
  localparam int  MEMBERS = 4;
  localparam int  SETTLE_CYCLES = 12;
  localparam int  MESSAGES_PER_CASE = 12;

  // Memories with a collar, by memory number
  localparam int MEMBER_MEMORY [MEMBERS] = '{0, 3, 6, 9};
  localparam int MEMBER_WORDS  [MEMBERS] = '{512, 256, 512, 256};
  localparam int MEMBER_BITS   [MEMBERS] = '{32, 48, 64, 64};
  localparam int MEMBER_PORTS  [MEMBERS] = '{2, 1, 1, 1};

  typedef struct {
    string      name;
    bit         claimed;
    logic [9:0] select;
    bit         check_enable;
    int         check_memory;
    int         reset_at;
    int         target [2];
    string      kind;
    int         port;
    int         address;
    int         data_bit;
    int         other_address;
    int         other_bit;
    logic       value;
  } test_case_t;

  //============================================================================
  // Sequencer
  //============================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        check_enable = 1'b0;
  logic [3:0]  check_memory = '0;
  logic [9:0]  memory_select = '0;
  logic        busy;
  logic        done;
  logic        done_event;
  logic [12:0] fail;
  logic        diag_valid;
  logic [3:0]  diag_port;
  logic [3:0]  diag_element;
  logic [8:0]  diag_address;
  logic [15:0] cycles;
  mbist_op_t   bist_op;
  logic [9:0]  bist_select;
  logic [9:0]  bist_invert;
  wire  [12:0] mismatch;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  plrx_mbist dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .check_enable (check_enable),
    .check_memory (check_memory),
    .memory_select(memory_select),
    .busy         (busy),
    .done         (done),
    .done_event   (done_event),
    .fail         (fail),
    .diag_valid   (diag_valid),
    .diag_port    (diag_port),
    .diag_element (diag_element),
    .diag_address (diag_address),
    .cycles       (cycles),
    .bist_op      (bist_op),
    .bist_select  (bist_select),
    .bist_invert  (bist_invert),
    .mismatch     (mismatch)
  );

  //============================================================================
  // Collars and memories
  //============================================================================
  // Signals of every member are kept at the widest size, so that one loop
  // checks them all
  int          cycle = 0;
  logic        observe [MEMBERS];
  logic        func_enable [MEMBERS][2];
  logic        func_write [MEMBERS][2];
  logic [8:0]  func_address [MEMBERS][2];
  logic [63:0] func_data [MEMBERS][2];
  logic [63:0] func_mask [MEMBERS][2];
  logic        pin_enable [MEMBERS][2];
  logic        pin_write [MEMBERS][2];
  logic [8:0]  pin_address [MEMBERS][2];
  logic [63:0] pin_data [MEMBERS][2];
  logic [63:0] pin_mask [MEMBERS][2];
  logic        collar_mismatch [MEMBERS][2];

  for (genvar member = 0; member < MEMBERS; member++) begin : g_memory
    localparam int ADDRESS_BITS = (MEMBER_WORDS[member] == 512) ? 9 : 8;
    localparam int DATA_BITS = MEMBER_BITS[member];
    localparam int TWO_PORT = (MEMBER_PORTS[member] == 2) ? 1 : 0;
    localparam int MEMORY = MEMBER_MEMORY[member];

    logic                    a_enable;
    logic                    a_write;
    logic [ADDRESS_BITS-1:0] a_address;
    logic [DATA_BITS-1:0]    a_write_data;
    logic [DATA_BITS-1:0]    a_mask;
    logic [DATA_BITS-1:0]    a_read_data;
    logic                    b_enable;
    logic                    b_write;
    logic [ADDRESS_BITS-1:0] b_address;
    logic [DATA_BITS-1:0]    b_write_data;
    logic [DATA_BITS-1:0]    b_mask;
    logic [DATA_BITS-1:0]    b_read_data;
    logic                    mismatch_a;
    logic                    mismatch_b;

    plrx_mbist_collar #(
      .ADDRESS_BITS(ADDRESS_BITS),
      .DATA_BITS   (DATA_BITS),
      .TWO_PORT    (TWO_PORT)
    ) collar (
      .clk               (clk),
      .rst_n             (rst_n),
      .bist_op           (bist_op),
      .bist_select       (bist_select[MEMORY]),
      .bist_invert       (bist_invert[MEMORY]),
      .mismatch_a        (mismatch_a),
      .mismatch_b        (mismatch_b),
      .a_enable          (func_enable[member][0]),
      .a_write           (func_write[member][0]),
      .a_address         (func_address[member][0][ADDRESS_BITS-1:0]),
      .a_write_data      (func_data[member][0][DATA_BITS-1:0]),
      .a_write_mask      (func_mask[member][0][DATA_BITS-1:0]),
      .b_enable          (func_enable[member][1]),
      .b_write           (func_write[member][1]),
      .b_address         (func_address[member][1][ADDRESS_BITS-1:0]),
      .b_write_data      (func_data[member][1][DATA_BITS-1:0]),
      .b_write_mask      (func_mask[member][1][DATA_BITS-1:0]),
      .a_macro_enable    (a_enable),
      .a_macro_write     (a_write),
      .a_macro_address   (a_address),
      .a_macro_write_data(a_write_data),
      .a_macro_mask      (a_mask),
      .b_macro_enable    (b_enable),
      .b_macro_write     (b_write),
      .b_macro_address   (b_address),
      .b_macro_write_data(b_write_data),
      .b_macro_mask      (b_mask),
      .a_read_data       (a_read_data),
      .b_read_data       (b_read_data)
    );

    // REN is the inverse of WEN at the collar side of the macro nets, so a
    // stuck WEN net leaves the REN net as driven
    plrx_mbist_memory #(
      .ADDRESS_BITS(ADDRESS_BITS),
      .DATA_BITS   (DATA_BITS),
      .TWO_PORT    (TWO_PORT)
    ) memory (
      .clk         (clk),
      .cycle       (cycle),
      .observe     (observe[member]),
      .a_enable    (a_enable),
      .a_write     (a_write),
      .a_read      (~a_write),
      .a_address   (a_address),
      .a_write_data(a_write_data),
      .a_write_mask(a_mask),
      .a_read_data (a_read_data),
      .b_enable    (TWO_PORT ? b_enable : 1'b0),
      .b_write     (b_write),
      .b_read      (~b_write),
      .b_address   (b_address),
      .b_write_data(b_write_data),
      .b_write_mask(b_mask),
      .b_read_data (b_read_data)
    );

    assign mismatch[MEMORY] = mismatch_a;
    if (TWO_PORT) begin : g_port_b
      assign mismatch[10 + MEMORY] = mismatch_b;
    end

    always_comb begin
      pin_enable[member][0] = a_enable;
      pin_write[member][0] = a_write;
      pin_address[member][0] = 9'(a_address);
      pin_data[member][0] = 64'(a_write_data);
      pin_mask[member][0] = 64'(a_mask);
      collar_mismatch[member][0] = mismatch_a;
      pin_enable[member][1] = TWO_PORT ? b_enable : 1'b0;
      pin_write[member][1] = b_write;
      pin_address[member][1] = 9'(b_address);
      pin_data[member][1] = 64'(b_write_data);
      pin_mask[member][1] = 64'(b_mask);
      collar_mismatch[member][1] = TWO_PORT ? mismatch_b : 1'b0;
    end
  end

  // Mismatch inputs of memories without a collar
  assign mismatch[2:1] = '0;
  assign mismatch[5:4] = '0;
  assign mismatch[8:7] = '0;
  assign mismatch[12:11] = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //============================================================================
  // Datapath traffic
  //============================================================================
  // Random accesses on every functional input, all the time. While a
  // collar holds its memory none of them may reach the macro pins.
  always @(negedge clk) begin
    for (int member = 0; member < MEMBERS; member++) begin
      for (int port = 0; port < 2; port++) begin
        func_enable[member][port] = 1'($urandom);
        func_write[member][port] = 1'($urandom);
        func_address[member][port] = 9'($urandom);
        func_data[member][port] = {$urandom, $urandom};
        func_mask[member][port] = {$urandom, $urandom};
      end
    end
  end

  //============================================================================
  // Algorithm of one phase
  //============================================================================
  localparam int ELEMENT_STEPS [14] = '{1, 2, 2, 2, 2, 1, 1, 2, 2, 2, 2, 1, 2, 2};

  int         step_element [PHASE_OPERATIONS];
  int         step_address [PHASE_OPERATIONS];
  logic       step_write [PHASE_OPERATIONS];
  logic [1:0] step_data [PHASE_OPERATIONS];
  logic       step_checker [PHASE_OPERATIONS];
  logic [1:0] step_mask [PHASE_OPERATIONS];

  // March C- with "0" and "1" of the background, then the two mask elements
  initial begin
    int index;
    index = 0;
    for (int element = 0; element < 14; element++) begin
      bit down;
      bit checkerboard;
      down = (element % 6 == 3) || (element % 6 == 4);
      checkerboard = element < 6;
      for (int step = 0; step < 512; step++) begin
        int address;
        address = (down && element < 12) ? 511 - step : step;
        for (int slot = 0; slot < ELEMENT_STEPS[element]; slot++) begin
          bit   value;
          logic write;
          step_element[index] = element;
          step_address[index] = address;
          step_mask[index] = MASK_ALL;
          if (element < 12) begin
            case (element % 6)
              0: begin write = 1'b1; value = 1'b0; end
              1: begin write = (slot == 1); value = (slot == 1); end
              2: begin write = (slot == 1); value = (slot == 0); end
              3: begin write = (slot == 1); value = (slot == 1); end
              4: begin write = (slot == 1); value = (slot == 0); end
              default: begin write = 1'b0; value = 1'b0; end
            endcase
            step_write[index] = write;
            step_checker[index] = checkerboard;
            if (checkerboard) begin
              step_data[index] = value ? PATTERN_ODD : PATTERN_EVEN;
            end else begin
              step_data[index] = value ? PATTERN_ONES : PATTERN_ZEROS;
            end
          end else begin
            step_write[index] = (slot == 0);
            step_checker[index] = 1'b0;
            if (element == 12) begin
              step_data[index] = (slot == 0) ? PATTERN_ONES : PATTERN_EVEN;
              step_mask[index] = MASK_EVEN;
            end else begin
              step_data[index] = (slot == 0) ? PATTERN_ODD : PATTERN_ONES;
              step_mask[index] = MASK_ODD;
            end
          end
          index++;
        end
      end
    end
    if (index != PHASE_OPERATIONS) begin
      $fatal(1, "algorithm table holds %0d operations", index);
    end
  end

  function automatic logic [63:0] pattern_word(input logic [1:0] code);
    case (code)
      PATTERN_ZEROS: return '0;
      PATTERN_ONES:  return '1;
      PATTERN_EVEN:  return {16{4'h5}};
      default:       return {16{4'hA}};
    endcase
  endfunction

  function automatic logic [63:0] mask_word(input logic [1:0] code);
    case (code)
      MASK_EVEN: return {16{4'h5}};
      MASK_ODD:  return {16{4'hA}};
      default:   return '1;
    endcase
  endfunction

  //============================================================================
  // Cases
  //============================================================================
  // Members: 0 fft_ram0 (two-port 512x32), 1 channel_ram0 (256x48),
  // 2 deinterleave_ram0 (512x64), 3 survivor_ram (256x64)
  test_case_t cases [$];

  function automatic test_case_t make_case(input string name, input bit claimed, input int target,
                                           input string kind, input int port, input int address,
                                           input int data_bit, input int other_address,
                                           input int other_bit, input logic value);
    test_case_t entry;
    entry.name = name;
    entry.claimed = claimed;
    entry.select = 10'h3FF;
    entry.check_enable = 1'b0;
    entry.check_memory = 0;
    entry.reset_at = 0;
    entry.target = '{target, -1};
    entry.kind = kind;
    entry.port = port;
    entry.address = address;
    entry.data_bit = data_bit;
    entry.other_address = other_address;
    entry.other_bit = other_bit;
    entry.value = value;
    return entry;
  endfunction

  function automatic test_case_t clean_case(input string name, input logic [9:0] select);
    test_case_t entry;
    entry = make_case(name, 1'b0, -1, "none", 0, 0, 0, 0, 0, 1'b0);
    entry.select = select;
    return entry;
  endfunction

  function automatic test_case_t check_case(input string name, input logic [9:0] select,
                                            input int check_memory, input bit claimed);
    test_case_t entry;
    entry = clean_case(name, select);
    entry.claimed = claimed;
    entry.check_enable = 1'b1;
    entry.check_memory = check_memory;
    return entry;
  endfunction

  initial begin
    test_case_t entry;

    // Clean runs
    cases.push_back(clean_case("clean", 10'h3FF));
    cases.push_back(clean_case("clean_without_fft", 10'h3F8));

    // Cells
    cases.push_back(make_case("stuck_at_0", 1, 1, "stuck_cell", 0, 'h05A, 17, 0, 0, 1'b0));
    cases.push_back(make_case("stuck_at_1", 1, 2, "stuck_cell", 0, 'h1F3, 63, 0, 0, 1'b1));
    cases.push_back(make_case("transition_no_rise", 1, 0, "no_rise", 0, 'h101, 5, 0, 0, 1'b0));
    cases.push_back(make_case("transition_no_fall", 1, 3, "no_fall", 0, 'h0FF, 40, 0, 0, 1'b0));

    // Coupling from a rising aggressor, in both address orders
    cases.push_back(make_case("coupling_invert_up", 1, 2, "coupling_invert", 0, 'h040, 9, 'h1C7, 9, 1'b0));
    cases.push_back(make_case("coupling_invert_down", 1, 1, "coupling_invert", 0, 'h0E1, 30, 'h022, 31, 1'b0));
    cases.push_back(make_case("coupling_force_1_up", 1, 0, "coupling_force", 0, 'h033, 0, 'h0F0, 0, 1'b1));
    cases.push_back(make_case("coupling_force_0_down", 1, 2, "coupling_force", 0, 'h1A0, 47, 'h0B1, 12, 1'b0));

    // Address decoder
    cases.push_back(make_case("alias_up", 1, 1, "alias", -1, 'h013, 0, 'h0A6, 0, 1'b0));
    cases.push_back(make_case("alias_down", 1, 2, "alias", -1, 'h1F0, 0, 'h00F, 0, 1'b0));
    cases.push_back(make_case("alias_fft_b", 1, 0, "alias", 1, 'h120, 0, 'h020, 0, 1'b0));

    // Bit mask
    cases.push_back(make_case("mask_channel_odd_stuck_at_1", 1, 1, "pin_mask", 0, 0, 21, 0, 0, 1'b1));
    cases.push_back(make_case("mask_survivor_even_stuck_at_1", 1, 3, "pin_mask", 0, 0, 8, 0, 0, 1'b1));
    cases.push_back(make_case("mask_deinterleave_stuck_at_0", 1, 2, "pin_mask", 0, 0, 33, 0, 0, 1'b0));
    cases.push_back(make_case("mask_fft_b_stuck_at_1", 1, 0, "pin_mask", 1, 0, 3, 0, 0, 1'b1));

    // Read data nets
    cases.push_back(make_case("read_fft_b_stuck_at_1", 1, 0, "read_net", 1, 0, 12, 0, 0, 1'b1));
    cases.push_back(make_case("read_deinterleave_stuck_at_0", 1, 2, "read_net", 0, 0, 0, 0, 0, 1'b0));

    // Functional input nets
    cases.push_back(make_case("address_deinterleave_stuck_at_0", 1, 2, "pin_address", 0, 0, 4, 0, 0, 1'b0));
    cases.push_back(make_case("address_fft_b_stuck_at_1", 1, 0, "pin_address", 1, 0, 8, 0, 0, 1'b1));
    cases.push_back(make_case("data_in_channel_stuck_at_1", 1, 1, "pin_data", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("data_in_fft_a_stuck_at_0", 1, 0, "pin_data", 0, 0, 31, 0, 0, 1'b0));
    cases.push_back(make_case("write_survivor_stuck_at_0", 1, 3, "pin_write", 0, 0, 0, 0, 0, 1'b0));
    cases.push_back(make_case("write_deinterleave_stuck_at_1", 1, 2, "pin_write", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("write_channel_stuck_at_1", 1, 1, "pin_write", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("write_fft_b_stuck_at_1", 1, 0, "pin_write", 1, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("write_and_read_deinterleave_stuck_at_1", 1, 2, "pin_write_read", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("enable_channel_stuck_at_0", 1, 1, "pin_enable", 0, 0, 0, 0, 0, 1'b0));
    cases.push_back(make_case("enable_channel_stuck_at_1", 1, 1, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("enable_deinterleave_stuck_at_1", 1, 2, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("enable_fft_a_stuck_at_1", 1, 0, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
    cases.push_back(make_case("enable_fft_b_stuck_at_1", 1, 0, "pin_enable", 1, 0, 0, 0, 0, 1'b1));

    // Two memories failing on the same read
    entry = make_case("two_memories", 1, 2, "stuck_cell", 0, 'h010, 2, 0, 0, 1'b1);
    entry.target[1] = 1;
    cases.push_back(entry);

    // Check mode
    cases.push_back(check_case("check_fft_ram0", 10'h3FF, 0, 1));
    cases.push_back(check_case("check_deinterleave_ram0", 10'h3FF, 6, 1));
    cases.push_back(check_case("check_unselected", 10'h3F7, 3, 0));
    cases.push_back(check_case("check_no_memory", 10'h3FF, 12, 0));

    // Core reset in mid-test, then a clean test
    entry = clean_case("reset_mid_test", 10'h3FF);
    entry.reset_at = 5000;
    cases.push_back(entry);
    cases.push_back(clean_case("clean_after_reset", 10'h249));
  end

  //============================================================================
  // Bench state
  //============================================================================
  string      case_name = "reset";
  int         case_errors = 0;
  int         start_cycle = -1;
  int         operations_total = 0;
  logic [9:0] case_select = '0;
  bit         test_open = 1'b0;
  bit         check_pulses = 1'b1;
  bit         reset_edge = 1'b0;
  int         pulse_index [MEMBERS][2];
  int         busy_cycles = 0;
  int         done_event_cycle = -1;

  task automatic error(input string text);
    if (case_errors < MESSAGES_PER_CASE) begin
      $display("MBIST ERROR case %s, cycle %0d: %s", case_name, cycle - start_cycle, text);
    end
    case_errors++;
  endtask

  function automatic int port_index(input int member, input int port);
    return MEMBER_MEMORY[member] + 10 * port;
  endfunction

  function automatic bit selected(input int member);
    return case_select[MEMBER_MEMORY[member]];
  endfunction

  function automatic int first_mismatch(input int member, input int port);
    case (member)
      0: return (g_memory[0].memory.mismatch_cycle[port].size() > 0) ? g_memory[0].memory.mismatch_cycle[port][0] : -1;
      1: return (g_memory[1].memory.mismatch_cycle[port].size() > 0) ? g_memory[1].memory.mismatch_cycle[port][0] : -1;
      2: return (g_memory[2].memory.mismatch_cycle[port].size() > 0) ? g_memory[2].memory.mismatch_cycle[port][0] : -1;
      default: return (g_memory[3].memory.mismatch_cycle[port].size() > 0) ? g_memory[3].memory.mismatch_cycle[port][0] : -1;
    endcase
  endfunction

  function automatic int mismatch_at(input int member, input int port, input int index);
    case (member)
      0: return (g_memory[0].memory.mismatch_cycle[port].size() > index) ? g_memory[0].memory.mismatch_cycle[port][index] : -1;
      1: return (g_memory[1].memory.mismatch_cycle[port].size() > index) ? g_memory[1].memory.mismatch_cycle[port][index] : -1;
      2: return (g_memory[2].memory.mismatch_cycle[port].size() > index) ? g_memory[2].memory.mismatch_cycle[port][index] : -1;
      default: return (g_memory[3].memory.mismatch_cycle[port].size() > index) ? g_memory[3].memory.mismatch_cycle[port][index] : -1;
    endcase
  endfunction

  function automatic int model_count(input int member, input int port, input int which);
    case (member)
      0: return which == 0 ? g_memory[0].memory.operations[port] : which == 1 ? g_memory[0].memory.reads[port] : g_memory[0].memory.mismatches[port];
      1: return which == 0 ? g_memory[1].memory.operations[port] : which == 1 ? g_memory[1].memory.reads[port] : g_memory[1].memory.mismatches[port];
      2: return which == 0 ? g_memory[2].memory.operations[port] : which == 1 ? g_memory[2].memory.reads[port] : g_memory[2].memory.mismatches[port];
      default: return which == 0 ? g_memory[3].memory.operations[port] : which == 1 ? g_memory[3].memory.reads[port] : g_memory[3].memory.mismatches[port];
    endcase
  endfunction

  task automatic plant(input int member, input test_case_t entry, input bit invert, input int seed);
    case (member)
      0: g_memory[0].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                  entry.other_address, entry.other_bit, entry.value, invert, seed);
      1: g_memory[1].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                  entry.other_address, entry.other_bit, entry.value, invert, seed);
      2: g_memory[2].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                  entry.other_address, entry.other_bit, entry.value, invert, seed);
      default: g_memory[3].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                        entry.other_address, entry.other_bit, entry.value, invert, seed);
    endcase
  endtask

  //============================================================================
  // Expected operation of a cycle
  //============================================================================
  function automatic mbist_op_t expected_op(input int relative);
    mbist_op_t op;
    int        index;
    op = '0;
    if (test_open && relative >= 2 && relative < 2 + operations_total) begin
      index = (relative - 2) % PHASE_OPERATIONS;
      op.valid = 1'b1;
      op.write = step_write[index];
      op.port_b = (relative - 2) >= PHASE_OPERATIONS;
      op.address = 9'(step_address[index]);
      op.data = step_data[index];
      op.checkerboard = step_checker[index];
      op.mask = step_write[index] ? step_mask[index] : 2'd0;
    end
    return op;
  endfunction

  //============================================================================
  // Cycle checks
  //============================================================================
  always @(posedge clk) begin
    int        relative;
    mbist_op_t op;
    bit        collar_window;
    logic [12:0] expect_fail;
    int        first_cycle;
    int        first_port;

    relative = cycle - start_cycle;
    op = expected_op(relative);

    if (rst_n && test_open) begin
      // Status
      if (busy !== (relative >= 1 && relative <= operations_total + 4)) begin
        error($sformatf("busy %b", busy));
      end
      if (relative >= 1 && done !== (relative >= operations_total + 5)) begin
        error($sformatf("done %b", done));
      end
      if (done_event === 1'b1) begin
        if (done_event_cycle >= 0) begin
          error("second done_event");
        end
        done_event_cycle = relative;
      end
      if (busy === 1'b1) begin
        busy_cycles++;
      end
      if (relative >= 1 && bist_select !== ((relative <= operations_total + 4) ? case_select : 10'h000)) begin
        error($sformatf("bist_select %03h", bist_select));
      end

      // Inversion of an unselected memory is free while the test runs
      if (relative >= 1) begin
        logic [9:0] expect_invert;
        logic [9:0] seen_invert;
        expect_invert = '0;
        seen_invert = bist_invert;
        if (relative <= operations_total + 4) begin
          seen_invert &= case_select;
          if (check_enable && check_memory < 10) begin
            expect_invert[check_memory] = case_select[check_memory];
          end
        end
        if (seen_invert !== expect_invert) begin
          error($sformatf("bist_invert %03h", bist_invert));
        end
      end

      // Broadcast, with the mask of a read and the fields of an idle cycle
      // left free
      if (relative >= 1) begin
        mbist_op_t seen;
        seen = bist_op;
        if (!seen.write) begin
          seen.mask = 2'd0;
        end
        if (!op.valid && seen.valid === 1'b0) begin
          seen = '0;
        end
        if (seen !== op) begin
          error($sformatf("operation %05h, expected %05h", bist_op, op));
        end
      end

      // Fail bits and first fail, from the model's compares
      if (relative >= 1) begin
        expect_fail = '0;
        first_cycle = -1;
        first_port = 0;
        for (int member = 0; member < MEMBERS; member++) begin
          for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
            int seen_cycle;
            seen_cycle = first_mismatch(member, port);
            if (seen_cycle >= 0 && seen_cycle + 4 <= cycle) begin
              expect_fail[port_index(member, port)] = 1'b1;
              if (first_cycle < 0 || seen_cycle < first_cycle
                  || (seen_cycle == first_cycle && port_index(member, port) < first_port)) begin
                first_cycle = seen_cycle;
                first_port = port_index(member, port);
              end
            end
          end
        end
        if (fail !== expect_fail) begin
          error($sformatf("fail %04h, expected %04h", fail, expect_fail));
        end
        if (first_cycle < 0) begin
          if ({diag_valid, diag_port, diag_element, diag_address} !== '0) begin
            error($sformatf("diag valid %b port %0d element %0d address %03h, expected 0",
                            diag_valid, diag_port, diag_element, diag_address));
          end
        end else begin
          int index;
          index = (first_cycle - start_cycle - 2) % PHASE_OPERATIONS;
          if (diag_valid !== 1'b1 || diag_port !== 4'(first_port) || diag_element !== 4'(step_element[index])
              || diag_address !== 9'(step_address[index])) begin
            error($sformatf("diag valid %b port %0d element %0d address %03h, expected port %0d element %0d address %03h",
                            diag_valid, diag_port, diag_element, diag_address,
                            first_port, step_element[index], step_address[index]));
          end
        end
        // The count shows the busy cycles before this one
        if (relative <= operations_total + 4 && cycles !== 16'(relative - 1)) begin
          error($sformatf("cycles %0d, expected %0d", cycles, relative - 1));
        end
        if (relative >= operations_total + 5 && cycles !== 16'(operations_total + 4)) begin
          error($sformatf("cycles %0d, expected %0d", cycles, operations_total + 4));
        end
      end
    end

    // Macro pins of every member
    for (int member = 0; member < MEMBERS; member++) begin
      collar_window = test_open && rst_n && selected(member)
                   && relative >= 2 && relative <= operations_total + 5;
      for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
        logic [63:0] width_mask;
        logic [8:0]  address_mask;
        width_mask = (MEMBER_BITS[member] == 64) ? '1 : ((64'd1 << MEMBER_BITS[member]) - 1);
        address_mask = MEMBER_WORDS[member] - 1;
        if (!rst_n || reset_edge) begin
        end else if (!collar_window) begin
          if (pin_enable[member][port] !== func_enable[member][port]
              || pin_write[member][port] !== func_write[member][port]
              || pin_address[member][port] !== (func_address[member][port] & address_mask)
              || pin_data[member][port] !== (func_data[member][port] & width_mask)
              || pin_mask[member][port] !== (func_mask[member][port] & width_mask)) begin
            error($sformatf("memory %0d port %0d: macro pins differ from the datapath outside a test",
                            MEMBER_MEMORY[member], port));
          end
        end else begin
          logic enable;
          logic [63:0] word;
          enable = op.valid && (op.port_b == (port == 1)) && (MEMBER_WORDS[member] == 512 || !op.address[8]);
          word = (pattern_word(op.data) ^ {64{op.checkerboard & op.address[0]}}) & width_mask;
          if (pin_enable[member][port] !== enable) begin
            error($sformatf("memory %0d port %0d: enable %b, expected %b",
                            MEMBER_MEMORY[member], port, pin_enable[member][port], enable));
          end else if (enable && (pin_write[member][port] !== op.write
                                  || pin_address[member][port] !== (op.address & address_mask))) begin
            error($sformatf("memory %0d port %0d: write %b address %03h, expected %b %03h",
                            MEMBER_MEMORY[member], port, pin_write[member][port],
                            pin_address[member][port], op.write, op.address & address_mask));
          end else if (enable && op.write && (pin_data[member][port] !== word
                                              || pin_mask[member][port] !== (mask_word(op.mask) & width_mask))) begin
            error($sformatf("memory %0d port %0d: data %016h mask %016h, expected %016h %016h",
                            MEMBER_MEMORY[member], port, pin_data[member][port],
                            pin_mask[member][port], word, mask_word(op.mask) & width_mask));
          end
        end

        // Each mismatch pulse three cycles after the read that the model
        // gives a wrong word for, and no other
        if (test_open && check_pulses) begin
          int expected_read;
          expected_read = mismatch_at(member, port, pulse_index[member][port]);
          if (collar_mismatch[member][port] === 1'b1) begin
            if (expected_read >= 0 && expected_read + 3 == cycle) begin
              pulse_index[member][port]++;
            end else begin
              error($sformatf("port %0d: mismatch pulse with no wrong read three cycles before",
                              port_index(member, port)));
            end
          end else if (collar_mismatch[member][port] !== 1'b0) begin
            error($sformatf("port %0d: mismatch %b", port_index(member, port), collar_mismatch[member][port]));
          end else if (expected_read >= 0 && expected_read + 3 == cycle) begin
            error($sformatf("port %0d: no mismatch pulse for the wrong read in cycle %0d",
                            port_index(member, port), expected_read - start_cycle));
            pulse_index[member][port]++;
          end
        end
      end
    end
  end

  //============================================================================
  // Case runner
  //============================================================================
  int passed = 0;
  int failed = 0;

  task automatic run_case(input test_case_t entry, input test_case_t planted, input int seed);
    bit detected;
    int reads;

    case_name = entry.name;
    case_errors = 0;
    case_select = entry.select;
    operations_total = (entry.select[2:0] != 0) ? 2 * PHASE_OPERATIONS : PHASE_OPERATIONS;

    // Faults and the expected-data inversion of check mode
    @(negedge clk);
    for (int member = 0; member < MEMBERS; member++) begin
      bit invert;
      invert = entry.check_enable && entry.check_memory == MEMBER_MEMORY[member]
            && entry.select[MEMBER_MEMORY[member]];
      if (planted.target[0] == member || planted.target[1] == member) begin
        plant(member, planted, invert, seed + member);
      end else begin
        plant(member, clean_case("none", '0), invert, seed + member);
      end
      pulse_index[member] = '{0, 0};
      observe[member] = 1'b0;
    end
    memory_select = entry.select;
    check_enable = entry.check_enable;
    check_memory = 4'(entry.check_memory);
    busy_cycles = 0;
    done_event_cycle = -1;
    repeat (2) @(negedge clk);

    // Start pulse in cycle 0
    start = 1'b1;
    start_cycle = cycle;
    test_open = 1'b1;
    check_pulses = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // Compare window of the models, cycles 2 to L + 5
    @(negedge clk);
    for (int member = 0; member < MEMBERS; member++) begin
      observe[member] = selected(member);
    end

    if (entry.reset_at > 0) begin
      while (cycle - start_cycle < entry.reset_at) @(negedge clk);
      check_pulses = 1'b0;
      test_open = 1'b0;
      reset_edge = 1'b1;
      rst_n = 1'b0;
      for (int member = 0; member < MEMBERS; member++) begin
        observe[member] = 1'b0;
      end
      @(negedge clk);
      reset_edge = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(negedge clk);
      reset_checks();
    end else begin
      while (cycle - start_cycle < operations_total + 6) @(negedge clk);
      for (int member = 0; member < MEMBERS; member++) begin
        observe[member] = 1'b0;
      end
      repeat (SETTLE_CYCLES) @(negedge clk);
      test_open = 1'b0;

      // Result of the test
      detected = fail != 0;
      if (done_event_cycle != operations_total + 4) begin
        error($sformatf("done_event in cycle %0d, expected %0d", done_event_cycle, operations_total + 4));
      end
      if (busy_cycles != operations_total + 4) begin
        error($sformatf("busy for %0d cycles, expected %0d", busy_cycles, operations_total + 4));
      end
      for (int member = 0; member < MEMBERS; member++) begin
        for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
          int expected_operations;
          int expected_reads;
          expected_operations = !selected(member) ? 0
                              : (port == 1 || MEMBER_WORDS[member] == 512) ? PHASE_OPERATIONS
                              : PHASE_OPERATIONS / 2;
          expected_reads = expected_operations / 2;
          if (model_count(member, port, 0) != expected_operations
              || model_count(member, port, 1) != expected_reads) begin
            error($sformatf("port %0d: %0d operations and %0d reads, expected %0d and %0d",
                            port_index(member, port), model_count(member, port, 0),
                            model_count(member, port, 1), expected_operations, expected_reads));
          end
          if (pulse_index[member][port] != model_count(member, port, 2)) begin
            error($sformatf("port %0d: %0d mismatch pulses, expected %0d", port_index(member, port),
                            pulse_index[member][port], model_count(member, port, 2)));
          end
        end
      end
      if (entry.claimed && !detected) begin
        int wrong_reads;
        wrong_reads = 0;
        for (int member = 0; member < MEMBERS; member++) begin
          for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
            wrong_reads += model_count(member, port, 2);
          end
        end
        error($sformatf("fault not detected (pass 1, no fail bit), %0d compared reads returned a wrong word",
                        wrong_reads));
      end
      if (!entry.claimed && detected) begin
        error($sformatf("clean case failed (fail %04h)", fail));
      end
      $display("MBIST CASE %s fail %04h pass %b diag valid %b port %0d element %0d address %03h cycles %0d",
               padded(entry.name), fail, pass_bit(), diag_valid, diag_port, diag_element, diag_address, cycles);
    end

    if (case_errors == 0) begin
      passed++;
      $display("MBIST PASS %s", entry.name);
    end else begin
      failed++;
      $display("MBIST FAIL %s (%0d errors)", entry.name, case_errors);
    end
  endtask

  function automatic string padded(input string name);
    string result;
    result = name;
    while (result.len() < 40) result = {result, " "};
    return result;
  endfunction

  function automatic bit pass_bit();
    return done && fail == 0;
  endfunction

  // Everything at reset values and the collars back to function
  task automatic reset_checks();
    if ({busy, done, fail, diag_valid, diag_port, diag_element, diag_address, cycles, bist_select, bist_invert} !== '0
        || bist_op.valid !== 1'b0) begin
      error($sformatf("after reset: busy %b done %b fail %04h diag %b %0d %0d %03h cycles %0d select %03h invert %03h valid %b",
                      busy, done, fail, diag_valid, diag_port, diag_element, diag_address, cycles,
                      bist_select, bist_invert, bist_op.valid));
    end
    $display("MBIST CASE %s reset in cycle %0d: busy %b done %b fail %04h cycles %0d",
             padded(case_name), cycle - start_cycle, busy, done, fail, cycles);
  endtask

  //============================================================================
  // Main sequence
  //============================================================================
  initial begin
    string      only;
    string      planted_name;
    int         seed;
    test_case_t planted;

    if (!$value$plusargs("case=%s", only)) only = "";
    if (!$value$plusargs("plant=%s", planted_name)) planted_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    for (int member = 0; member < MEMBERS; member++) begin
      observe[member] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    foreach (cases[index]) begin
      if (only == "" || only == cases[index].name) begin
        planted = cases[index];
        if (planted_name != "") begin
          bit found;
          found = 1'b0;
          foreach (cases[other]) begin
            if (cases[other].name == planted_name) begin
              planted = cases[other];
              found = 1'b1;
            end
          end
          if (!found) $fatal(1, "no case %s to plant", planted_name);
        end
        run_case(cases[index], planted, seed + 16 * index);
      end
    end

    if (passed + failed == 0) begin
      $fatal(1, "no case named %s", only);
    end
    $display("mbist_unit: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 64 * (2 * PHASE_OPERATIONS + 100));
    $fatal(1, "mbist_unit: watchdog expired in case %s", case_name);
  end

endmodule
