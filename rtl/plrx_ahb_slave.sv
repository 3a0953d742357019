//------------------------------------------------------------------------------
// plrx_ahb_slave.sv
// AHB-Lite slave front end on hclk
//------------------------------------------------------------------------------
module plrx_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_write_data,
  input  logic        req_done,
  input  logic [31:0] req_read_data,
  input  logic        req_error,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        phase_write;
  logic [15:0] phase_address;
  logic [31:0] read_data;
  logic        address_phase;
  logic        transfer_legal;
  logic        data_phase_ends;

  // Address phase sampling
  assign address_phase = hsel & hready & htrans[1];
  assign transfer_legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & core_ready;
  assign data_phase_ends = (state == IDLE) | (state == RESPOND) | (state == ERROR_SECOND);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      phase_write <= 1'b0;
      phase_address <= '0;
      read_data <= '0;
    end else begin
      case (state)
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (req_done) begin
            read_data <= req_read_data;
            state <= req_error ? ERROR_FIRST : RESPOND;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A new address phase is taken whenever the previous data phase ends
      if (data_phase_ends && address_phase) begin
        phase_write <= hwrite;
        phase_address <= haddr;
        state <= transfer_legal ? START : ERROR_FIRST;
      end
    end
  end

  // Bridge request in the first data-phase cycle. The master holds hwdata
  // through the wait states, so the bridge may take it later.
  assign req_valid = (state == START);
  assign req_write = phase_write;
  assign req_address = phase_address;
  assign req_write_data = hwdata;

  // Response
  assign hreadyout = data_phase_ends;
  assign hresp = (state == ERROR_FIRST) | (state == ERROR_SECOND);
  assign hrdata = read_data;

endmodule
