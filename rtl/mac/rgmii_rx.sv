// RGMII receive MAC

module rgmii_rx
  import mac_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [3:0]  rxd,
  input  logic        rx_ctl,

  output logic        frame_start,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_end,
  output logic        end_fcs_good,
  output logic        end_error,
  output logic [10:0] end_length
);

  // Delay every data input by 18 taps (0.45 ns) in its I/O cell. The PHY runs with its internal RX
  // delay off, so the data change at the RXC edges on the pins. RXC reaches the IDDRX1F through the
  // primary clock network about 2.25 ns after the data, and the taps pull that lag back to the centre
  // of the eye.
  localparam int RX_DELAY_TAPS = 18;

  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : g_rxd_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (.A(rxd[i]), .Z(rxd_delayed[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) ctl_delay (.A(rx_ctl), .Z(rx_ctl_delayed));

  // capture both edges
  logic [3:0] rise_data, fall_data;
  logic       rise_ctl, fall_ctl;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_ddr (.D(rxd_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end

  IDDRX1F ctl_ddr (.D(rx_ctl_delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  // register the GMII view with the delimiters decoded
  logic       data_valid, data_error, data_sfd, data_preamble;
  logic [7:0] data;

  always_ff @(posedge rx_clk) begin
    data_valid    <= rise_ctl;
    data_error    <= rise_ctl ^ fall_ctl;
    data          <= {fall_data, rise_data};
    data_sfd      <= {fall_data, rise_data} == SFD_BYTE;
    data_preamble <= {fall_data, rise_data} == PREAMBLE_BYTE;
  end

  // frame delimiting
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        error_seen;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      // wait for RX_DV low first, so a reset released mid-frame never takes payload for a preamble
      state        <= DISCARD;
      crc          <= CRC_INIT;
      length       <= '0;
      error_seen   <= 1'b0;
      frame_start  <= 1'b0;
      byte_valid   <= 1'b0;
      byte_data    <= '0;
      frame_end    <= 1'b0;
      end_fcs_good <= 1'b0;
      end_error    <= 1'b0;
      end_length   <= '0;
    end else begin
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      frame_end   <= 1'b0;

      case (state)
        IDLE, PREAMBLE: begin
          if (!data_valid) begin
            state <= IDLE;
          end else if (data_sfd) begin
            state       <= FRAME;
            frame_start <= 1'b1;
            crc         <= CRC_INIT;
            length      <= '0;
            error_seen  <= 1'b0;
          end else if (data_preamble) begin
            state <= PREAMBLE;
          end else begin
            state <= DISCARD;
          end
        end

        FRAME: begin
          if (!data_valid || length == 11'(MAX_FRAME_BYTES)) begin
            state        <= IDLE;
            if (data_valid) state <= DISCARD;
            frame_end    <= 1'b1;
            end_fcs_good <= crc == CRC_RESIDUE && length >= 11'd4;
            end_error    <= error_seen || data_valid;
            end_length   <= length;
          end else begin
            byte_valid <= 1'b1;
            byte_data  <= data;
            crc        <= crc32_byte(crc, data);
            length     <= length + 1'b1;
            if (data_error) error_seen <= 1'b1;
          end
        end

        default: begin
          if (!data_valid) state <= IDLE;
        end
      endcase
    end
  end

endmodule
