//------------------------------------------------------------------------------
// plrx_mbist_memory.sv
// Memory model with planted faults for the BIST bench
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module plrx_mbist_memory #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS    = 32,
  parameter int TWO_PORT     = 0
) (
  input  logic                    clk,
  input  int                      cycle,
  input  logic                    observe,
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic                    a_read,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [DATA_BITS-1:0]    a_write_data,
  input  logic [DATA_BITS-1:0]    a_write_mask,
  output logic [DATA_BITS-1:0]    a_read_data,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic                    b_read,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [DATA_BITS-1:0]    b_write_data,
  input  logic [DATA_BITS-1:0]    b_write_mask,
  output logic [DATA_BITS-1:0]    b_read_data
);

  localparam int WORDS = 2 ** ADDRESS_BITS;
  localparam int PORTS = TWO_PORT ? 2 : 1;

  typedef logic [DATA_BITS-1:0]    word_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  //============================================================================
  // Fault kinds
  //============================================================================
  localparam int FAULT_NONE            = 0;
  localparam int FAULT_STUCK_CELL      = 1;
  localparam int FAULT_NO_RISE         = 2;
  localparam int FAULT_NO_FALL         = 3;
  localparam int FAULT_COUPLING_INVERT = 4;
  localparam int FAULT_COUPLING_FORCE  = 5;
  localparam int FAULT_ALIAS           = 6;
  localparam int FAULT_PIN_ENABLE      = 7;
  localparam int FAULT_PIN_WRITE       = 8;
  localparam int FAULT_PIN_ADDRESS     = 9;
  localparam int FAULT_PIN_DATA        = 10;
  localparam int FAULT_PIN_MASK        = 11;
  localparam int FAULT_READ_NET        = 12;
  localparam int FAULT_PIN_WRITE_READ  = 13;

  int   fault_kind = FAULT_NONE;
  int   fault_port = 0;
  int   fault_address = 0;
  int   fault_bit = 0;
  int   fault_other_address = 0;
  int   fault_other_bit = 0;
  logic fault_value = 1'b0;
  bit   invert_expected = 1'b0;

  //============================================================================
  // Arrays and read outputs
  //============================================================================
  // The good array takes the pins as driven and gives the word that a
  // fault-free macro would return. Every read that the two disagree on while
  // observe is 1 is one that the collar must flag.
  word_t memory [WORDS];
  word_t good_memory [WORDS];
  word_t macro_out [2];
  word_t good_out [2];
  word_t read_register [2];

  int operations [2];
  int reads [2];
  int mismatches [2];
  int mismatch_cycle [2][$];

  assign a_read_data = read_register[0];
  assign b_read_data = read_register[1];

  //============================================================================
  // Case set-up
  //============================================================================
  function automatic int kind_code(input string name);
    case (name)
      "none":            return FAULT_NONE;
      "stuck_cell":      return FAULT_STUCK_CELL;
      "no_rise":         return FAULT_NO_RISE;
      "no_fall":         return FAULT_NO_FALL;
      "coupling_invert": return FAULT_COUPLING_INVERT;
      "coupling_force":  return FAULT_COUPLING_FORCE;
      "alias":           return FAULT_ALIAS;
      "pin_enable":      return FAULT_PIN_ENABLE;
      "pin_write":       return FAULT_PIN_WRITE;
      "pin_address":     return FAULT_PIN_ADDRESS;
      "pin_data":        return FAULT_PIN_DATA;
      "pin_mask":        return FAULT_PIN_MASK;
      "read_net":        return FAULT_READ_NET;
      "pin_write_read":  return FAULT_PIN_WRITE_READ;
      default: begin
        $fatal(1, "plrx_mbist_memory: unknown fault kind %s", name);
        return FAULT_NONE;
      end
    endcase
  endfunction

  // Both arrays start from the same random words, as a macro powers up
  task automatic plant(input string kind, input int port, input int address, input int data_bit,
                       input int other_address, input int other_bit, input logic value,
                       input bit invert, input int seed);
    int state;
    state = seed;
    fault_kind = kind_code(kind);
    fault_port = port;
    fault_address = address;
    fault_bit = data_bit;
    fault_other_address = other_address;
    fault_other_bit = other_bit;
    fault_value = value;
    invert_expected = invert;
    for (int address_index = 0; address_index < WORDS; address_index++) begin
      logic [63:0] random;
      state = $urandom(state);
      random[31:0] = state;
      state = $urandom(state);
      random[63:32] = state;
      memory[address_index] = word_t'(random);
      good_memory[address_index] = word_t'(random);
    end
    if (fault_kind == FAULT_STUCK_CELL) begin
      memory[fault_address][fault_bit] = fault_value;
    end
    for (int port_index = 0; port_index < 2; port_index++) begin
      operations[port_index] = 0;
      reads[port_index] = 0;
      mismatches[port_index] = 0;
      mismatch_cycle[port_index].delete();
    end
  endtask

  //============================================================================
  // Faults at the pins
  //============================================================================
  function automatic logic pin_bit(input int port, input int kind, input logic value);
    if (fault_kind == kind && fault_port == port) begin
      return fault_value;
    end
    return value;
  endfunction

  function automatic word_t pin_word(input int port, input int kind, input word_t value);
    word_t result;
    result = value;
    if (fault_kind == kind && fault_port == port) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  function automatic address_t pin_address(input int port, input address_t value);
    address_t result;
    result = value;
    if (fault_kind == FAULT_PIN_ADDRESS && fault_port == port) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // Decoder of the faulty array: one address selects another word
  function automatic int decode(input int port, input address_t value);
    if (fault_kind == FAULT_ALIAS && (fault_port == port || fault_port < 0) && int'(value) == fault_address) begin
      return fault_other_address;
    end
    return int'(value);
  endfunction

  //============================================================================
  // Faulty array write
  //============================================================================
  task automatic faulty_write(input int address, input word_t data, input word_t mask);
    word_t old_word;
    word_t new_word;
    old_word = memory[address];
    new_word = (old_word & ~mask) | (data & mask);

    // Cell faults of the written word
    if (address == fault_address) begin
      case (fault_kind)
        FAULT_STUCK_CELL: new_word[fault_bit] = fault_value;
        FAULT_NO_RISE:    if (!old_word[fault_bit]) new_word[fault_bit] = 1'b0;
        FAULT_NO_FALL:    if (old_word[fault_bit]) new_word[fault_bit] = 1'b1;
        default: ;
      endcase
    end
    memory[address] = new_word;

    // Coupling from a rising aggressor cell into the victim cell
    if ((fault_kind == FAULT_COUPLING_INVERT || fault_kind == FAULT_COUPLING_FORCE)
        && address == fault_address && !old_word[fault_bit] && new_word[fault_bit]) begin
      if (fault_kind == FAULT_COUPLING_INVERT) begin
        memory[fault_other_address][fault_other_bit] = ~memory[fault_other_address][fault_other_bit];
      end else begin
        memory[fault_other_address][fault_other_bit] = fault_value;
      end
    end
  endtask

  //============================================================================
  // Clock edge
  //============================================================================
  always @(posedge clk) begin
    logic     enable [2];
    logic     write [2];
    logic     read [2];
    address_t address [2];
    word_t    write_data [2];
    word_t    write_mask [2];
    logic     pin_enable [2];
    logic     pin_write [2];
    logic     pin_read [2];
    address_t pin_address_value [2];
    word_t    pin_data [2];
    word_t    pin_mask [2];
    word_t    faulty_read [2];
    word_t    good_read [2];
    logic     good_reads [2];

    enable = '{a_enable, b_enable};
    write = '{a_write, b_write};
    read = '{a_read, b_read};
    address = '{a_address, b_address};
    write_data = '{a_write_data, b_write_data};
    write_mask = '{a_write_mask, b_write_mask};

    // Pins of the faulty macro
    for (int port = 0; port < PORTS; port++) begin
      pin_enable[port] = pin_bit(port, FAULT_PIN_ENABLE, enable[port]);
      pin_write[port] = pin_bit(port, FAULT_PIN_WRITE, write[port]);
      pin_read[port] = read[port];

      // A net that feeds both WEN and the inverter to REN
      if (fault_kind == FAULT_PIN_WRITE_READ && fault_port == port) begin
        pin_write[port] = fault_value;
        pin_read[port] = ~fault_value;
      end
      pin_address_value[port] = pin_address(port, address[port]);
      pin_data[port] = pin_word(port, FAULT_PIN_DATA, write_data[port]);
      pin_mask[port] = pin_word(port, FAULT_PIN_MASK, write_mask[port]);
    end

    // Reads see the words before this edge's writes
    for (int port = 0; port < PORTS; port++) begin
      faulty_read[port] = macro_out[port];
      good_read[port] = good_out[port];
      good_reads[port] = enable[port] & read[port] & ~write[port];
      if (pin_enable[port] && pin_read[port] && !pin_write[port]) begin
        faulty_read[port] = memory[decode(port, pin_address_value[port])];
      end
      if (good_reads[port]) begin
        good_read[port] = good_memory[address[port]];
      end
    end

    // Writes, port A first
    for (int port = 0; port < PORTS; port++) begin
      if (pin_enable[port] && pin_write[port]) begin
        faulty_write(decode(port, pin_address_value[port]), pin_data[port], pin_mask[port]);
        if (pin_read[port]) begin
          faulty_read[port] = memory[decode(port, pin_address_value[port])];
        end
      end
      if (enable[port] && write[port]) begin
        good_memory[address[port]] = (good_memory[address[port]] & ~write_mask[port])
                                   | (write_data[port] & write_mask[port]);
      end
    end

    // Prediction of the collar's compare
    for (int port = 0; port < PORTS; port++) begin
      if (observe) begin
        operations[port] += int'(enable[port]);
        if (good_reads[port]) begin
          reads[port]++;
          if ((pin_word(port, FAULT_READ_NET, faulty_read[port]) != good_read[port]) ^ invert_expected) begin
            mismatches[port]++;
            mismatch_cycle[port].push_back(cycle);
          end
        end
      end
      macro_out[port] <= faulty_read[port];
      good_out[port] <= good_read[port];
    end
  end

  // Read registers of the wrapper, behind the read data nets
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      read_register[port] <= pin_word(port, FAULT_READ_NET, macro_out[port]);
    end
  end

endmodule
