// RGMII transmit monitor

`timescale 1ps/1ps

module rgmii_monitor #(
  parameter int PORT = 0
) (
  input  logic        txc,
  input  logic [3:0]  txd,
  input  logic        tx_ctl,
  input  logic        finish,
  output logic [31:0] frame_count,
  output logic [31:0] errors,
  output logic [31:0] aborts,
  output logic        abort_toggle,
  output longint      abort_time,
  output longint      last_activity,
  output logic        frame_toggle,
  output longint      frame_time,
  output logic        tag_valid,
  output logic [7:0]  tag_port,
  output logic [31:0] tag_index
);

  string      out_dir;
  int         log_fd;
  logic [7:0] frame [0:16383];
  int         length;
  logic       in_frame;
  logic [3:0] low_nibble;
  logic       enable_rise;
  longint     rise_time;
  longint     start_time;
  logic       closed;
  logic       error_seen;

  task automatic report(input string what);
    errors = errors + 1;
    $display("%0t ps: tx%0d ERROR %s", $time, PORT, what);
  endtask

  // Check the preamble, then log the frame and its tag
  task automatic close_frame();
    logic preamble_ok;
    logic prefix_ok;
    prefix_ok = 1'b1;
    for (int i = 0; i < 7 && i < length; i++) if (frame[i] !== 8'h55) prefix_ok = 1'b0;
    if (length >= 8 && frame[7] !== 8'hD5) prefix_ok = 1'b0;
    preamble_ok = prefix_ok && length >= 8;

    // A frame cut inside a good preamble, as a transmit reset does, counts as aborted
    if (!preamble_ok && prefix_ok && length > 0) begin
      aborts       = aborts + 1;
      abort_time   = start_time;
      abort_toggle = ~abort_toggle;
      $display("%0t ps: tx%0d frame at %0d ps cut after %0d preamble bytes", $time, PORT, start_time, length);
      return;
    end
    if (!preamble_ok) begin
      report($sformatf("frame at %0d ps has a bad preamble or is too short (%0d bytes)", start_time, length));
      return;
    end

    // A frame with TX_ER is aborted on the wire, so it is left out of the log
    if (error_seen) begin
      aborts       = aborts + 1;
      abort_time   = start_time;
      abort_toggle = ~abort_toggle;
      $display("%0t ps: tx%0d frame at %0d ps aborted with TX_ER after %0d bytes", $time, PORT, start_time, length);
      return;
    end
    $fwrite(log_fd, "%0d ", start_time);
    for (int i = 8; i < length; i++) $fwrite(log_fd, "%02x", frame[i]);
    $fwrite(log_fd, "\n");
    frame_count = frame_count + 1;
    frame_time  = start_time;
    tag_valid   = (length >= 20) && (frame[14] == 8'h02);
    tag_port    = frame[15];
    tag_index   = {frame[16], frame[17], frame[18], frame[19]};
    frame_toggle = ~frame_toggle;
  endtask

  initial begin
    frame_count   = 0;
    errors        = 0;
    aborts        = 0;
    abort_toggle  = 1'b0;
    abort_time    = 0;
    error_seen    = 1'b0;
    last_activity = 0;
    frame_toggle  = 1'b0;
    frame_time    = 0;
    tag_valid     = 1'b0;
    tag_port      = 0;
    tag_index     = 0;
    length        = 0;
    in_frame      = 1'b0;
    closed        = 1'b0;
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    log_fd = $fopen($sformatf("%s/tx%0d.log", out_dir, PORT), "w");
    if (log_fd == 0) $fatal(1, "tx%0d: cannot write %s/tx%0d.log", PORT, out_dir, PORT);
  end

  // Rising edge: low nibble and TX_EN
  always @(posedge txc) begin
    low_nibble  = txd;
    enable_rise = tx_ctl;
    rise_time   = $time;
    if (tx_ctl === 1'b1) begin
      if (!in_frame) begin
        in_frame   = 1'b1;
        length     = 0;
        start_time = $time;
        error_seen = 1'b0;
      end
      last_activity = $time;
    end else if (in_frame) begin
      in_frame = 1'b0;
      close_frame();
    end
  end

  // Falling edge: high nibble and TX_EN xor TX_ER
  always @(negedge txc) begin
    if (enable_rise === 1'b1) begin
      if (tx_ctl === 1'b0) error_seen = 1'b1;
      else if (tx_ctl !== 1'b1) report($sformatf("unknown TX_CTL in byte %0d of the frame at %0d ps", length, start_time));
      if ($isunknown(txd) || $isunknown(low_nibble)) report($sformatf("unknown data in byte %0d of the frame at %0d ps", length, start_time));
      if (length < 16384) frame[length] = {txd, low_nibble};
      length = length + 1;
    end else if (enable_rise === 1'b0 && tx_ctl === 1'b1) begin
      report("TX_ER asserted outside a frame");
    end
  end

  // Close the log at the end of the run
  always @(posedge finish) begin
    if (!closed) begin
      closed = 1'b1;
      if (in_frame) report("frame still in progress at the end of the run");
      $fdisplay(log_fd, "END %0d", frame_count);
      $fclose(log_fd);
    end
  end

endmodule
