// Quad-SPI register target

module qspi_target
  import mastiff_pkg::*;
(
  input  logic                  sclk,
  input  logic                  cs_n,
  input  logic [3:0]            io_in,
  output logic [3:0]            io_out,
  output logic                  io_oe,

  // The request side has no reset and starts from its configuration values, so there is no
  // reset release that SCLK could meet. A core reset drops requests on the core side instead.
  /* verilator lint_off PROCASSINIT */
  output logic                  req_toggle   = 1'b0,
  output logic                  req_write    = 1'b0,
  output logic [REG_ADDR_W-1:0] req_addr     = '0,
  output logic [REG_DATA_W-1:0] req_wdata    = '0,
  output logic                  pop_toggle   = 1'b0,
  input  logic [REG_DATA_W-1:0] rsp_rdata,

  output logic [5:0]            reset_toggle = '0
  /* verilator lint_on PROCASSINIT */
);

  // CS_N high clears the bit counter and command state without a clock, so the first
  // rising edge after CS_N falls is already the first command nibble.
  logic clear;
  assign clear = cs_n;

  /* verilator lint_off PROCASSINIT */
  logic [3:0]            header_count  = '0;
  logic                  in_data       = 1'b0;
  logic                  word_loaded   = 1'b0;
  logic [2:0]            nibble        = '0;
  logic [7:0]            command       = '0;
  logic                  pads_released = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic [REG_ADDR_W-1:0] address;
  logic [27:0]           shift_in;
  logic [27:0]           shift_out;
  // Keep the read nibble in the I/O cells, because the path from a fabric register to the pads
  // takes most of the read period.
  (* syn_useioff *) logic [3:0] read_nibble;
  logic                  word_pops;

  logic                  is_read;
  logic                  is_write;
  logic [REG_ADDR_W-1:0] header_address;

  assign is_read        = command == QSPI_READ;
  assign is_write       = command == QSPI_WRITE;
  assign header_address = {address[11:0], io_in};

  // command state, cleared by CS_N
  always_ff @(posedge sclk or posedge clear) begin
    if (clear) begin
      header_count  <= '0;
      in_data       <= 1'b0;
      word_loaded   <= 1'b0;
      nibble        <= '0;
      command       <= '0;
      pads_released <= 1'b1;
    end else if (!in_data) begin
      if (header_count != 4'hf) header_count <= header_count + 1'b1;
      if (header_count < 4'd2) command <= {command[3:0], io_in};

      // enter the data phase after the address (write) or the dummy cycles (read)
      if ((header_count == 4'd5 && is_write) ||
          (header_count == 4'd5 + 4'(QSPI_DUMMY_CYCLES) - 4'd1 && is_read)) begin
        in_data <= 1'b1;
        nibble  <= '0;
      end
    end else begin
      nibble <= nibble + 1'b1;
      if (is_read) begin
        pads_released <= 1'b0;
        if (nibble == 3'd0) word_loaded <= 1'b1;
      end
    end
  end

  // address and shift registers
  always_ff @(posedge sclk) begin
    if (!in_data) begin
      if (header_count >= 4'd2 && header_count <= 4'd5) address <= header_address;
    end else if (is_write) begin
      shift_in <= {shift_in[23:0], io_in};
      if (nibble == 3'd7) address <= address + 1'b1;
    end else if (is_read) begin
      // Read nibbles are launched on the rising edge, a full period before the host samples
      // them, so the first word is loaded on the last dummy edge.
      if (nibble == 3'd0) begin
        shift_out <= rsp_rdata[27:0];
        word_pops <= address == REG_EVENT_HI && rsp_rdata[31];
        address   <= address + 1'b1;
      end else begin
        shift_out <= {shift_out[23:0], 4'h0};
      end
    end
  end

  // launch the read nibbles
  always_ff @(posedge sclk) begin
    if (in_data && is_read) read_nibble <= (nibble == 3'd0) ? rsp_rdata[31:28] : shift_out[27:24];
  end

  assign io_out = read_nibble;

  // Store the enable inverted, so the pad tristate inputs hang straight off the flip-flop.
  assign io_oe = !pads_released;

  // requests to the core and the supervisor
  always_ff @(posedge sclk) begin
    // read the first word as soon as its address is complete
    if (!in_data && header_count == 4'd5 && is_read) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b0;
      req_addr   <= header_address;
    end

    // issue each complete write word
    if (in_data && is_write && nibble == 3'd7) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b1;
      req_addr   <= address;
      req_wdata  <= {shift_in, io_in};
      if (address == REG_RESET) begin
        reset_toggle <= reset_toggle ^ {shift_in[3:0], io_in[1:0]};
      end
    end

    // prefetch the next word while this one is shifted out
    if (in_data && is_read && nibble == 3'd0) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b0;
      req_addr   <= address + 1'b1;
    end

    // pop an event only once the host has sampled the last nibble of its EVENT_HI word
    if (in_data && is_read && nibble == 3'd0 && word_loaded && word_pops) begin
      pop_toggle <= !pop_toggle;
    end
  end

endmodule
