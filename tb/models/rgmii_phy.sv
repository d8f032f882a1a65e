// RGMII PHY receive model

`timescale 1ps/1ps

module rgmii_phy #(
  parameter int PORT             = 0,
  parameter int OFFSET_PPM       = 0,
  parameter int WANDER_PPM       = 0,
  parameter int WANDER_PERIOD_US = 100,
  parameter int RX_DELAY_PS      = 2000
) (
  output logic        rxc,
  output logic [3:0]  rxd,
  output logic        rx_ctl,
  input  logic        stop_toggle,
  input  logic [31:0] stop_us,
  output logic [31:0] frames_started,
  output logic        start_toggle,
  output logic [31:0] start_index,
  output longint      start_time,
  output logic        done
);

  localparam real NOMINAL_HALF_PS = 4000.0;

  string  stim_dir;
  string  out_dir;
  string  line;
  string  frame_hex;
  int     stim_fd;
  int     log_fd;
  int     ipg_bytes;
  int     err_index;
  int     frame_len;
  logic [7:0] frame [0:4095];

  real    next_launch;
  real    ppm_now;
  logic   stop_seen;
  logic   stop_pending;
  longint stop_ps;
  longint period_mark;
  longint last_rise;
  int     cycle_count;
  int     sent;

  // Compute the clock offset at the present time. The wander is a triangle
  // so that the instantaneous period sweeps slowly through its range.
  function automatic real offset_ppm(longint now_ps);
    longint span_ps;
    real    phase;
    real    wander;
    span_ps = longint'(WANDER_PERIOD_US) * 1000000;
    phase   = real'(now_ps % span_ps) / real'(span_ps);
    wander  = (phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase);
    return real'(OFFSET_PPM) + real'(WANDER_PPM) * wander;
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // Send one half period: launch the data, then the delayed RXC edge
  task automatic half_cycle(input logic level, input logic [3:0] nibble, input logic ctl);
    longint launch_ps;
    longint edge_ps;
    launch_ps = longint'(next_launch + 0.5);
    if (launch_ps > $time) #(launch_ps - $time);
    rxd    = nibble;
    rx_ctl = ctl;
    edge_ps = launch_ps + RX_DELAY_PS;
    // Skip the wait with the RX delay off. A zero delay here let the testbench read the frame start
    // time before it was written (Verilator).
    if (edge_ps > $time) #(edge_ps - $time);
    rxc = level;
    if (level) last_rise = $time;
    ppm_now = offset_ppm($time);
    if (ppm_now > 100.0) ppm_now = 100.0;
    if (ppm_now < -100.0) ppm_now = -100.0;
    next_launch = next_launch + NOMINAL_HALF_PS * (1.0 + ppm_now * 1.0e-6);
  endtask

  task automatic send_byte(input logic dv, input logic er, input logic [7:0] data);
    half_cycle(1'b1, data[3:0], dv);
    half_cycle(1'b0, data[7:4], dv ^ er);
    cycle_count++;
  endtask

  // Hold RXC low for a requested stop, only between frames
  task automatic idle_byte();
    longint resume_ps;
    if (stop_pending) begin
      stop_pending = 1'b0;
      rxd    = 4'h0;
      rx_ctl = 1'b0;
      rxc    = 1'b0;
      $display("%0t ps: rx%0d RXC stopped for %0d us", $time, PORT, stop_ps / 1000000);
      resume_ps = $time + stop_ps;
      #(resume_ps - $time);
      next_launch = real'($time) + NOMINAL_HALF_PS;
      period_mark = 0;
      $display("%0t ps: rx%0d RXC running again", $time, PORT);
    end
    send_byte(1'b0, 1'b0, 8'h00);
  endtask

  // Latch stop requests from the host script
  always @(posedge stop_toggle or negedge stop_toggle) begin
    if (stop_toggle !== stop_seen) begin
      stop_seen    = stop_toggle;
      stop_pending = 1'b1;
      stop_ps      = longint'(stop_us) * 1000000;
    end
  end

  // Report the measured period every 100 us
  always @(posedge rxc) begin
    if (period_mark == 0) begin
      period_mark = $time;
      cycle_count = 0;
    end
    if ($time - period_mark >= 100000000 && cycle_count > 0) begin
      $display("%0t ps: rx%0d RXC mean period %0.3f ps (%0.1f ppm) over the last %0d cycles",
               $time, PORT, real'($time - period_mark) / real'(cycle_count),
               (real'($time - period_mark) / real'(cycle_count) / 8000.0 - 1.0) * 1.0e6, cycle_count);
      period_mark = $time;
      cycle_count = 0;
    end
  end

  initial begin
    rxc            = 1'b0;
    rxd            = 4'h0;
    rx_ctl         = 1'b0;
    done           = 1'b0;
    frames_started = 0;
    sent           = 0;
    start_toggle   = 1'b0;
    start_index    = 0;
    start_time     = 0;
    stop_seen      = 1'b0;
    stop_pending   = 1'b0;
    stop_ps        = 0;
    period_mark    = 0;
    cycle_count    = 0;

    // Open the stimulus and the log
    if (!$value$plusargs("STIM=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    stim_fd = $fopen($sformatf("%s/rx%0d.txt", stim_dir, PORT), "r");
    log_fd  = $fopen($sformatf("%s/rx%0d.log", out_dir, PORT), "w");
    if (log_fd == 0) $fatal(1, "rx%0d: cannot write %s/rx%0d.log", PORT, out_dir, PORT);
    if (stim_fd == 0) $display("rx%0d: no %s/rx%0d.txt, port stays idle", PORT, stim_dir, PORT);
    $display("rx%0d: RXC offset %0d ppm, wander +/-%0d ppm over %0d us, RX delay %0d ps",
             PORT, OFFSET_PPM, WANDER_PPM, WANDER_PERIOD_US, RX_DELAY_PS);

    // Start with a phase that differs per port
    next_launch = 1000.0 + 1700.0 * PORT;

    // Send every frame after its gap
    while (stim_fd != 0 && !$feof(stim_fd)) begin
      line = "";
      if ($fgets(line, stim_fd) == 0) break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%d %d %s", ipg_bytes, err_index, frame_hex) != 3)
        $fatal(1, "rx%0d: cannot parse line %0d: %s", PORT, sent + 1, line);
      frame_len = frame_hex.len() / 2;
      if (frame_len > 4096 || frame_hex.len() % 2 != 0)
        $fatal(1, "rx%0d: bad frame length in line %0d", PORT, sent + 1);
      for (int i = 0; i < frame_len; i++) begin
        if (hex_digit(frame_hex[2*i]) < 0 || hex_digit(frame_hex[2*i+1]) < 0)
          $fatal(1, "rx%0d: bad hex in frame %0d", PORT, sent);
        frame[i] = 8'(hex_digit(frame_hex[2*i]) * 16 + hex_digit(frame_hex[2*i+1]));
      end

      for (int i = 0; i < ipg_bytes; i++) idle_byte();

      // Preamble and SFD, then the frame
      for (int i = 0; i < 8; i++) begin
        send_byte(1'b1, 1'b0, (i == 7) ? 8'hD5 : 8'h55);
        if (i == 0) begin
          start_time  = last_rise;
          start_index = sent;
          $fdisplay(log_fd, "%0d %0d", sent, start_time);
          start_toggle   = ~start_toggle;
          sent           = sent + 1;
          frames_started = sent;
        end
      end
      for (int i = 0; i < frame_len; i++) send_byte(1'b1, i == err_index, frame[i]);
    end

    if (stim_fd != 0) $fclose(stim_fd);
    $fflush(log_fd);
    $display("%0t ps: rx%0d sent %0d frames", $time, PORT, sent);
    done = 1'b1;
    forever idle_byte();
  end

endmodule
