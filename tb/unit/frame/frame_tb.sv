// Pair datapath unit testbench

`timescale 1ps/1fs

module frame_tb;
  import mastiff_pkg::*;

  // plans and expectation kinds
  localparam int PLAN_FORWARD = 0;
  localparam int PLAN_DROP    = 1;
  localparam int PLAN_LOSE    = 2;
  localparam int PLAN_LATE    = 3;

  // A frame of a MAY kind may be missing. Cut by a receive reset it is not received at all,
  // otherwise it is received and, when missing, was lost with its decision, flushed from the
  // buffer or dropped as an overrun.
  localparam int MUST        = 0;
  localparam int MAY_RX      = 1;
  localparam int MAY_LOST    = 2;
  localparam int MAY_FLUSH   = 3;
  localparam int MAY_OVERRUN = 4;

  localparam int MAX_FRAMES = 2048;

  // first bit in to first bit out
  localparam real LATENCY_LIMIT = 4.0e6;

  // A frame with no decision is dropped 6.1 to 6.3 us after its first byte was written. The
  // window checked here is measured from the first byte on the wire and allows the MAC's delay.
  localparam real TIMEOUT_EARLIEST = 6.0e6;
  localparam real TIMEOUT_LATEST   = 6.4e6;

  // A frame carries at most 4 bytes with TX_ER. A receive reset ends the frame being sent within
  // 15 byte times, counted from the reset to the first TXC rising edge with TX_EN low.
  localparam int  TX_ER_LIMIT     = 4;
  localparam real RESET_END_LIMIT = 15.0;

  // The supervisor resets a receive domain about 7 us after its RXC stops.
  localparam longint STOP_DETECT_PS = 7_000_000;
  localparam int MEM_BYTES  = 1 << 22;

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // deterministic random numbers, the same in every simulator
  logic [31:0] seed = 32'h1234_5678;

  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks
  real up_half   = 4000.0;
  real prot_half = 4000.0;
  real tx_half   = 4000.0;
  real core_half = 5555.556;

  logic up_rx_clk = 1'b0, prot_rx_clk = 1'b0, tx_clk = 1'b0, core_clk = 1'b0;

  bit up_stopped = 1'b0, prot_stopped = 1'b0;

  // a stopped receive clock is held low
  always #(up_half)   up_rx_clk   = up_stopped ? 1'b0 : ~up_rx_clk;
  always #(prot_half) prot_rx_clk = prot_stopped ? 1'b0 : ~prot_rx_clk;
  always #(tx_half)   tx_clk      = ~tx_clk;
  always #(core_half) core_clk    = ~core_clk;

  task automatic set_ppm(input real up_ppm, input real prot_ppm, input real tx_ppm);
    up_half   = 4000.0 / (1.0 + up_ppm * 1.0e-6);
    prot_half = 4000.0 / (1.0 + prot_ppm * 1.0e-6);
    tx_half   = 4000.0 / (1.0 + tx_ppm * 1.0e-6);
    $display("[%0t] clocks: up %0.0f ppm, prot %0.0f ppm, tx %0.0f ppm", $time, up_ppm, prot_ppm,
             tx_ppm);
  endtask

  // resets
  logic up_rx_arst_n = 1'b0, prot_rx_arst_n = 1'b0, tx_arst_n = 1'b0, core_arst_n = 1'b0;
  logic tx_rst_n, core_rst_n;
  logic bypass = 1'b0;

  reset_sync tx_reset   (.clk(tx_clk),   .arst_n(tx_arst_n),   .rst_n(tx_rst_n));
  reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  // device under test
  logic [3:0]  up_rxd = '0, prot_rxd = '0, up_txd, prot_txd;
  logic        up_rx_ctl = 1'b0, prot_rx_ctl = 1'b0, up_tx_ctl, prot_tx_ctl;
  logic        desc_valid, dec_ready;
  logic        desc_ready = 1'b0;
  descriptor_t desc;
  logic        dec_valid = 1'b0;
  decision_t   dec = '0;
  logic        drop_valid, drop_first, drop_last, drop_cut;
  logic [7:0]  drop_data;
  logic [1:0]  drop_reason;
  logic        cnt_port = 1'b0;
  logic [2:0]  cnt_index = '0;
  logic [31:0] cnt_value;

  pair_datapath #(.PAIR(0)) dut (
    .up_rx_clk      (up_rx_clk),
    .up_rxd         (up_rxd),
    .up_rx_ctl      (up_rx_ctl),
    .up_rx_arst_n   (up_rx_arst_n),
    .up_txd         (up_txd),
    .up_tx_ctl      (up_tx_ctl),
    .prot_rx_clk    (prot_rx_clk),
    .prot_rxd       (prot_rxd),
    .prot_rx_ctl    (prot_rx_ctl),
    .prot_rx_arst_n (prot_rx_arst_n),
    .prot_txd       (prot_txd),
    .prot_tx_ctl    (prot_tx_ctl),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bypass         (bypass),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec            (dec),
    .drop_valid     (drop_valid),
    .drop_first     (drop_first),
    .drop_last      (drop_last),
    .drop_data      (drop_data),
    .drop_reason    (drop_reason),
    .drop_cut       (drop_cut),
    .cnt_port       (cnt_port),
    .cnt_index      (cnt_index),
    .cnt_value      (cnt_value)
  );

  // frame store
  logic [7:0] frame_memory [MEM_BYTES];
  int memory_used  = 0;
  int frames_built = 0;

  int frame_base     [MAX_FRAMES];
  int frame_length   [MAX_FRAMES];
  int frame_error_at [MAX_FRAMES];
  int frame_reset_at [MAX_FRAMES];
  int frame_reset_of [MAX_FRAMES];
  int frame_delay    [MAX_FRAMES];
  int frame_plan     [MAX_FRAMES];
  int frame_number   [MAX_FRAMES];
  bit frame_bypass   [MAX_FRAMES];
  bit frame_stale    [MAX_FRAMES];
  bit frame_bounded  [MAX_FRAMES];
  realtime frame_in_time [MAX_FRAMES];

  logic [7:0] scratch [4096];

  function automatic logic [31:0] reference_fcs(int base, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'h0, frame_memory[base + i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Build a frame of length bytes including the FCS. The header is written in full and cut
  // at length - 4, so short lengths give runts with partial headers.
  function automatic int build_frame(input int tags, input logic [15:0] ethertype, input int ihl,
                                     input logic [7:0] protocol, input logic [15:0] fragment,
                                     input int total_length, input int length, input bit bad_fcs,
                                     input int error_at, input int plan);
    int id, position, l4;
    logic [31:0] fcs;
    id = frames_built;
    frames_built++;

    for (int i = 0; i < 4096; i++) scratch[i] = 8'(random_word());
    scratch[0] = 8'h02;
    scratch[5] = 8'(id);
    scratch[6] = 8'h02;
    scratch[11] = 8'(id >> 8);
    position = 12;
    if (tags >= 1) begin
      {scratch[position], scratch[position + 1]} = tags == 2 ? 16'h88A8 : 16'h8100;
      position += 4;
    end
    if (tags >= 2) begin
      {scratch[position], scratch[position + 1]} = 16'h8100;
      position += 4;
    end
    {scratch[position], scratch[position + 1]} = ethertype;
    position += 2;
    scratch[position] = {4'd4, 4'(ihl)};
    {scratch[position + 2], scratch[position + 3]} = 16'(total_length);
    {scratch[position + 6], scratch[position + 7]} = fragment;
    scratch[position + 9] = protocol;
    l4 = position + 4 * ihl;
    {scratch[l4], scratch[l4 + 1]} = 16'(random_range(1, 65535));

    frame_base[id]     = memory_used;
    frame_length[id]   = length;
    frame_error_at[id] = error_at;
    frame_reset_at[id] = -1;
    frame_reset_of[id] = 0;
    frame_delay[id]    = 0;
    frame_plan[id]     = plan;
    frame_bypass[id]   = 1'b0;
    frame_stale[id]    = 1'b0;
    frame_bounded[id]  = 1'b0;
    frame_number[id]   = -1;
    for (int i = 0; i < length - 4; i++) frame_memory[memory_used + i] = scratch[i];
    fcs = reference_fcs(memory_used, length - 4);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame_memory[memory_used + length - 4 + i] = 8'(fcs >> (8 * i));
    memory_used += length;
    return id;
  endfunction

  function automatic logic [7:0] frame_byte(int id, int index);
    return frame_memory[frame_base[id] + index];
  endfunction

  function automatic int frame_word(int id, int index);
    return {frame_byte(id, index), frame_byte(id, index + 1)};
  endfunction

  // reference descriptor, read directly at the header offsets
  function automatic descriptor_t reference_descriptor(int id);
    descriptor_t result;
    int n, l2, type_word, ihl, header_end, l4, need, total, charge, cut;
    logic [7:0] protocol;
    bit ipv4, l4_valid;
    n = frame_length[id] - 4;
    result = '0;
    result.frame_no = 16'(frame_number[id]);
    result.charge_len = 11'd64;

    l2 = 14;
    ipv4 = 1'b0;
    if (n >= 14) begin
      type_word = frame_word(id, 12);
      if ((type_word == 16'h8100 || type_word == 16'h88A8) && n >= 18) begin
        l2 = 18;
        type_word = frame_word(id, 16);
        if (type_word == 16'h8100 && n >= 22) begin
          l2 = 22;
          type_word = frame_word(id, 20);
        end else if (type_word == 16'h8100) begin
          type_word = 0;
        end
      end else if (type_word == 16'h8100 || type_word == 16'h88A8) begin
        type_word = 0;
      end
      if (type_word == 16'h0800 && n > l2) begin
        ihl = frame_byte(id, l2) & 15;
        header_end = l2 + 4 * ihl;
        ipv4 = frame_byte(id, l2) >> 4 == 4 && ihl >= 5 && header_end <= n;
      end
    end
    if (!ipv4) return result;

    protocol = frame_byte(id, l2 + 9);
    total    = frame_word(id, l2 + 2);
    l4       = l2 + 4 * ihl;
    need     = protocol == 8'd6 ? l4 + 14 : l4 + 4;
    l4_valid = (protocol == 8'd6 || protocol == 8'd17) && (frame_word(id, l2 + 6) & 16'h1FFF) == 0 &&
               need <= n;
    charge   = l2 + total + 4;
    cut      = l2 + (total < 46 ? 46 : total) + 4;

    result.ipv4       = 1'b1;
    result.l4_valid   = l4_valid;
    result.protocol   = protocol;
    result.src_ip     = {16'(frame_word(id, l2 + 12)), 16'(frame_word(id, l2 + 14))};
    result.dst_ip     = {16'(frame_word(id, l2 + 16)), 16'(frame_word(id, l2 + 18))};
    result.charge_len = 11'(charge > 2047 ? 2047 : (charge < 64 ? 64 : charge));
    result.cut_len    = 11'(cut > 2047 ? 2047 : cut);
    if (l4_valid) begin
      result.src_port  = 16'(frame_word(id, l4));
      result.dst_port  = 16'(frame_word(id, l4 + 2));
      result.tcp_flags = protocol == 8'd6 ? frame_byte(id, l4 + 13) : 8'h00;
    end
    return result;
  endfunction

  // reference output frame, FCS regenerated and inverted when damaged or cut
  logic [7:0] expect_bytes [2048];

  function automatic bit frame_damaged(int id);
    int n;
    n = frame_length[id];
    return n > 2047 || frame_error_at[id] >= 0 || reference_fcs(frame_base[id], n - 4) !=
           {frame_byte(id, n - 1), frame_byte(id, n - 2), frame_byte(id, n - 3), frame_byte(id, n - 4)};
  endfunction

  // frames over 2,047 bytes are truncated there by the receiver and marked damaged
  function automatic int received_length(int id);
    return frame_length[id] > 2047 ? 2047 : frame_length[id];
  endfunction

  function automatic int reference_output(int id, int cut_len);
    int n, data_length;
    bit bad;
    logic [31:0] fcs;
    n = received_length(id);
    data_length = n - 4;
    bad = frame_damaged(id);
    if (cut_len != 0 && n > cut_len) begin
      data_length = cut_len - 4;
      bad = 1'b1;
    end
    for (int i = 0; i < data_length; i++) expect_bytes[i] = frame_byte(id, i);
    fcs = reference_fcs(frame_base[id], data_length);
    if (bad) fcs = ~fcs;
    for (int i = 0; i < 4; i++) expect_bytes[data_length + i] = 8'(fcs >> (8 * i));
    return data_length + 4;
  endfunction


  // expectations and tallies
  int up_jobs[$], prot_jobs[$];
  int descriptor_expect[$], descriptor_kind[$];
  int prot_expect[$], prot_kind[$];
  int up_expect[$], up_kind[$];
  // Samples expected in order, each with its allowed reason codes. A MAY frame's sample can be
  // absent, and it can be short when the frame was flushed or overran. A frame that loses its
  // decision is sampled only when it timed out.
  int sample_expect[$], sample_kind[$], sample_reasons[$];
  int decision_cut[MAX_FRAMES];

  int up_numbers = 0;
  longint tally [2][8];

  // PHY drivers: a job is a frame id, or minus the number of idle cycles
  int driver_job [2] = '{-1, -1};
  int driver_position [2] = '{0, 0};
  int driver_idle [2] = '{0, 0};
  logic [9:0] up_symbol = '0, prot_symbol = '0;
  event up_reset_request, prot_reset_request, core_reset_request, tx_reset_request;
  event up_stop_request, up_pause_request, prot_stop_request;

  task automatic next_symbol(input int port, output logic [9:0] symbol);
    int job;
    symbol = '0;
    if (driver_idle[port] > 0) begin
      driver_idle[port]--;
      return;
    end
    if (driver_job[port] < 0) begin
      if (port == 0 ? up_jobs.size() == 0 : prot_jobs.size() == 0) return;
      job = port == 0 ? up_jobs.pop_front() : prot_jobs.pop_front();
      driver_position[port] = -8;
      if (job < 0) begin
        driver_idle[port] = -job - 1;
        return;
      end
      driver_job[port] = job;
      frame_in_time[job] = $realtime;
    end
    job = driver_job[port];
    if (driver_position[port] < -1) begin
      symbol = {2'b10, 8'h55};
    end else if (driver_position[port] == -1) begin
      symbol = {2'b10, 8'hD5};
    end else begin
      symbol = {1'b1, driver_position[port] == frame_error_at[job], frame_byte(job, driver_position[port])};
      if (driver_position[port] == frame_reset_at[job]) begin
        case (frame_reset_of[job])
          0: -> up_reset_request;
          1: -> prot_reset_request;
          2: -> core_reset_request;
          3: -> tx_reset_request;
          5: -> up_stop_request;
          6: -> up_pause_request;
          7: -> prot_stop_request;
          default: begin
            bypass = !bypass;
            $display("[%0t] bypass %s mid-traffic", $time, bypass ? "on" : "off");
          end
        endcase
      end
    end
    driver_position[port]++;
    if (driver_position[port] == frame_length[job]) begin
      driver_job[port] = -1;
      driver_idle[port] = 12;
    end
  endtask

  // Drive each nibble on the edge that samples it, as a PHY with its receive delay off does
  always @(posedge up_rx_clk) begin
    logic [9:0] current;
    current = up_symbol;
    next_symbol(0, up_symbol);
    up_rxd    = current[3:0];
    up_rx_ctl = current[9];
    #(up_half);
    up_rxd    = current[7:4];
    up_rx_ctl = current[9] ^ current[8];
  end

  always @(posedge prot_rx_clk) begin
    logic [9:0] current;
    current = prot_symbol;
    next_symbol(1, prot_symbol);
    prot_rxd    = current[3:0];
    prot_rx_ctl = current[9];
    #(prot_half);
    prot_rxd    = current[7:4];
    prot_rx_ctl = current[9] ^ current[8];
  end

  always @(up_reset_request) begin
    $display("[%0t] upstream receive reset, mid-frame", $time);
    up_rx_arst_n = 1'b0;
    #1_000_000;
    up_rx_arst_n = 1'b1;
  end

  always @(prot_reset_request) begin
    $display("[%0t] protected receive reset, mid-frame", $time);
    prot_rx_arst_n = 1'b0;
    #1_000_000;
    prot_rx_arst_n = 1'b1;
  end

  // Stop RXC for 10 us with a receive reset from 7 us on, as the supervisor does, or pause it
  // for 2 us, too short for the supervisor to notice.
  always @(up_stop_request) begin
    $display("[%0t] upstream RXC stopped for 10 us, mid-frame", $time);
    up_stopped = 1'b1;
    #(STOP_DETECT_PS);
    up_rx_arst_n = 1'b0;
    #3_000_000;
    up_stopped = 1'b0;
    #2_000_000;
    up_rx_arst_n = 1'b1;
  end

  always @(up_pause_request) begin
    $display("[%0t] upstream RXC paused for 2 us, mid-frame", $time);
    up_stopped = 1'b1;
    #2_000_000;
    up_stopped = 1'b0;
  end

  always @(prot_stop_request) begin
    $display("[%0t] protected RXC stopped for 10 us, mid-frame", $time);
    prot_stopped = 1'b1;
    #(STOP_DETECT_PS);
    prot_rx_arst_n = 1'b0;
    #3_000_000;
    prot_stopped = 1'b0;
    #2_000_000;
    prot_rx_arst_n = 1'b1;
  end

  // The meter engine drops decisions it cannot deliver during a core or transmit reset.
  bit decisions_dropped = 1'b0;

  always @(core_reset_request) begin
    $display("[%0t] core reset, mid-traffic", $time);
    core_arst_n = 1'b0;
    decisions_dropped = 1'b1;
    #1_000_000;
    core_arst_n = 1'b1;
    #100_000;
    decisions_dropped = 1'b0;
  end

  always @(tx_reset_request) begin
    $display("[%0t] transmit reset, mid-traffic", $time);
    tx_arst_n = 1'b0;
    decisions_dropped = 1'b1;
    #1_000_000;
    tx_arst_n = 1'b1;
    #100_000;
    decisions_dropped = 1'b0;
  end

  function automatic bit drivers_idle();
    return up_jobs.size() == 0 && prot_jobs.size() == 0 && driver_job[0] < 0 && driver_job[1] < 0 &&
           driver_idle[0] == 0 && driver_idle[1] == 0;
  endfunction

  // core side: check descriptors and answer with decisions
  int        pending_id[$];
  logic [$bits(decision_t)-1:0] pending_decision[$];
  realtime   pending_due[$];
  realtime   last_due = 0;
  int        descriptors_seen = 0;

  always @(posedge core_clk) begin
    descriptor_t expected;
    int id;
    bit found;
    realtime due;
    decision_t decision;

    if (dec_valid && dec_ready) begin
      void'(pending_decision.pop_front());
      void'(pending_due.pop_front());
      void'(pending_id.pop_front());
    end

    if (decisions_dropped) begin
      pending_decision.delete();
      pending_due.delete();
      pending_id.delete();
    end

    if (desc_valid && desc_ready) begin
      descriptors_seen++;
      found = 1'b0;
      while (!found && descriptor_expect.size() > 0) begin
        id = descriptor_expect.pop_front();
        if (frame_number[id] == int'(desc.frame_no)) begin
          found = 1'b1;
        end else if (descriptor_kind.pop_front() == MUST) begin
          check(1'b0, $sformatf("descriptor of frame %0d (number %0d) missing, got number %0d", id,
                                frame_number[id], desc.frame_no));
        end
      end
      if (found) begin
        void'(descriptor_kind.pop_front());
        expected = reference_descriptor(id);
        check(desc == expected, $sformatf("descriptor of frame %0d: got %h, expected %h", id, desc, expected));

        // answer in order after a random delay
        due = $realtime + real'(random_range(200, 1500) + frame_delay[id]) * 1000.0;
        if (due < last_due) due = last_due;
        last_due = due;
        if (frame_stale[id]) begin
          decision.frame_no = 16'(frame_number[id] - 2);
          decision.forward  = 1'b0;
          decision.cut_len  = '0;
          pending_decision.push_back(decision);
          pending_due.push_back(due);
          pending_id.push_back(-1);
        end
        if (frame_plan[id] != PLAN_LOSE) begin
          decision.frame_no = desc.frame_no;
          decision.forward  = frame_plan[id] == PLAN_FORWARD || frame_plan[id] == PLAN_LATE;
          decision.cut_len  = expected.cut_len;
          pending_decision.push_back(decision);
          pending_due.push_back(due);
          pending_id.push_back(id);
        end
      end else begin
        check(1'b0, $sformatf("unexpected descriptor, number %0d", desc.frame_no));
      end
    end

    desc_ready <= random_range(0, 9) != 0;
    if (pending_decision.size() > 0 && $realtime >= pending_due[0]) begin
      dec_valid <= 1'b1;
      dec       <= decision_t'(pending_decision[0]);
    end else begin
      dec_valid <= 1'b0;
    end
  end

  // transmit monitors
  int prot_sent = 0, up_sent = 0;
  int prot_gap_min = 1000, up_gap_min = 1000;

  logic [7:0] received [2][2048];
  realtime    out_time [2];
  realtime    latency_max [2] = '{0.0, 0.0};

  int truncated [2] = '{0, 0};

  task automatic missing_frame(input bit is_up, input int id, input int kind);
    $display("[%0t] frame %0d %s", $time, id, kind == MAY_LOST ? "dropped, decision lost" :
             (kind == MAY_OVERRUN ? "dropped in an overrun" : "flushed"));
    if (kind == MAY_LOST)    tally[0][5]++;
    if (kind == MAY_OVERRUN) tally[is_up ? 1 : 0][6]++;
  endtask

  task automatic compare_frame(input bit is_up, input int length, input bit error_seen);
    int id, kind, expect_length;
    bit done;
    string port_name;
    port_name = is_up ? "upstream" : "protected";
    done = 1'b0;
    while (!done) begin
      if ((is_up ? up_expect.size() : prot_expect.size()) == 0) begin
        check(1'b0, $sformatf("%s port sent an unexpected frame of %0d bytes", port_name, length));
        return;
      end
      if (is_up) begin
        id = up_expect.pop_front();
        kind = up_kind.pop_front();
      end else begin
        id = prot_expect.pop_front();
        kind = prot_kind.pop_front();
      end
      expect_length = reference_output(id, frame_bypass[id] || is_up ? 0 : decision_cut[id]);
      if (kind != MUST && length >= 12 && received[is_up][5] == expect_bytes[5] &&
          received[is_up][11] == expect_bytes[11] && (error_seen || length != expect_length)) begin
        $display("[%0t] frame %0d left cut short%s", $time, id, error_seen ? " with TX_ER" : "");
        // only a transmit reset cuts a frame without TX_ER, and the frame is then never counted
        if (!error_seen) truncated[is_up]++;
        done = 1'b1;
      end else if (kind != MUST && (length != expect_length || received[is_up][0] != expect_bytes[0] ||
                                    received[is_up][5] != expect_bytes[5] ||
                                    received[is_up][11] != expect_bytes[11])) begin
        missing_frame(is_up, id, kind);
      end else begin
        bit same;
        same = length == expect_length && !error_seen;
        for (int i = 0; i < length && i < expect_length; i++) same &= received[is_up][i] == expect_bytes[i];
        check(same, $sformatf("%s port frame %0d: %0d bytes%s, expected %0d", port_name, id, length,
                              error_seen ? " with TX_ER" : "", expect_length));
        if (out_time[is_up] - frame_in_time[id] > latency_max[is_up]) begin
          latency_max[is_up] = out_time[is_up] - frame_in_time[id];
        end
        if (frame_bounded[id]) begin
          check(out_time[is_up] - frame_in_time[id] <= LATENCY_LIMIT,
                $sformatf("frame %0d left %0.2f us after it arrived", id,
                          (out_time[is_up] - frame_in_time[id]) / 1.0e6));
        end
        done = 1'b1;
      end
    end
  endtask

  // Sample the pins a quarter period after each edge, plus the output delay of the I/O model,
  // which is where TXC made from the 90 degree clock puts its edges.
`ifdef ECP5_IO_OUT_PS
  localparam real PIN_DELAY = `ECP5_IO_OUT_PS;
`else
  localparam real PIN_DELAY = 0.0;
`endif

  logic [4:0] pins_low [2], pins_high [2];
  realtime    pins_low_time;
  event pins_sampled;

  always @(posedge tx_clk) begin
    #(tx_half / 2.0 + PIN_DELAY);
    pins_low[0] = {prot_tx_ctl, prot_txd};
    pins_low[1] = {up_tx_ctl, up_txd};
    pins_low_time = $realtime;
  end

  int aborted [2] = '{0, 0};
  bit sending [2] = '{1'b0, 1'b0};

  always @(negedge tx_clk) begin
    #(tx_half / 2.0 + PIN_DELAY);
    pins_high[0] = {prot_tx_ctl, prot_txd};
    pins_high[1] = {up_tx_ctl, up_txd};
    -> pins_sampled;
  end

  task automatic run_monitor(input bit is_up);
    logic [3:0] low, high;
    logic       control_low, control_high;
    int         length, preamble, gap, error_bytes;
    bit         in_frame, error_seen, started;
    in_frame = 1'b0;
    started  = 1'b0;
    gap      = 0;
    length   = 0;
    preamble = 0;
    error_seen = 1'b0;
    forever begin
      @(pins_sampled);
      {control_low, low}   = pins_low[is_up];
      {control_high, high} = pins_high[is_up];

      if (control_low) begin
        if (!in_frame) begin
          if (started) begin
            check(gap >= 8, $sformatf("%s port gap of %0d bytes", is_up ? "upstream" : "protected", gap));
            if (is_up && gap < up_gap_min) up_gap_min = gap;
            if (!is_up && gap < prot_gap_min) prot_gap_min = gap;
          end
          in_frame = 1'b1;
          started = 1'b1;
          out_time[is_up] = $realtime;
          length = 0;
          preamble = 0;
          error_seen = 1'b0;
          error_bytes = 0;
          sending[is_up] = 1'b1;
        end
        if (control_low ^ control_high) begin
          error_seen = 1'b1;
          error_bytes++;
        end
        if (preamble < 8) begin
          if ({high, low} != (preamble == 7 ? 8'hD5 : 8'h55) && !error_seen) begin
            check(1'b0, $sformatf("bad preamble byte %h", {high, low}));
          end
          preamble++;
        end else if (length < 2048) begin
          received[is_up][length] = {high, low};
          length++;
        end
      end else begin
        if (in_frame) begin
          in_frame = 1'b0;
          sending[is_up] = 1'b0;
          gap = 0;
          if (is_up) up_sent++;
          else       prot_sent++;
          if (error_seen) begin
            aborted[is_up]++;
            $display("[%0t] %s port frame of %0d bytes ended with %0d bytes of TX_ER", $time,
                     is_up ? "upstream" : "protected", length, error_bytes);
          end
          check(error_bytes <= TX_ER_LIMIT, $sformatf("%s port frame of %0d bytes carried %0d bytes of TX_ER",
                                                      is_up ? "upstream" : "protected", length, error_bytes));
          compare_frame(is_up, length, error_seen);
        end
        gap++;
      end
    end
  endtask

  initial run_monitor(1'b0);
  initial run_monitor(1'b1);

  // time from a receive reset to the end of the frame that its buffer was sending
  int reset_ends_timed = 0;

  task automatic time_reset_end(input bit is_up);
    realtime start;
    real     byte_times;
    start = $realtime;
    if (!sending[is_up]) return;
    do @(pins_sampled); while (pins_low[is_up][4]);
    byte_times = (pins_low_time - start) / (2.0 * tx_half);
    reset_ends_timed++;
    $display("[%0t] %s port frame ended %0.2f byte times after the receive reset", $time,
             is_up ? "upstream" : "protected", byte_times);
    check(byte_times <= RESET_END_LIMIT, $sformatf("%s port frame ended %0.2f byte times after the receive reset",
                                                   is_up ? "upstream" : "protected", byte_times));
  endtask

  always @(negedge up_rx_arst_n) if ($time > 0) time_reset_end(1'b0);
  always @(negedge prot_rx_arst_n) if ($time > 0) time_reset_end(1'b1);

  // record when frames are dropped as lost decisions
  realtime lost_times[$];

  always @(posedge tx_clk) if (dut.lost) lost_times.push_back($realtime);

  // report overruns as they happen
  always @(posedge up_rx_clk) if (dut.inspect_overrun) $display("[%0t] upstream overrun", $time);
  always @(posedge prot_rx_clk) if (dut.return_overrun) $display("[%0t] protected overrun", $time);

  // sampler monitor
  logic [7:0] sample [64];
  int sample_length = 0;
  int sample_reason = 0;
  bit sample_open = 1'b0;

  function automatic bit sample_fits(input int id, input int kind, input int reasons, input bit cut);
    int full;
    bit same;
    full = frame_length[id] < 64 ? frame_length[id] : 64;
    same = reasons[sample_reason] && sample_length <= full;
    for (int i = 0; i < sample_length && i < 64; i++) same &= sample[i] == frame_byte(id, i);
    if (kind == MUST) return same && !cut && sample_length == full;
    return same && (sample_length == full || cut || sample_reason == int'(DROP_OVERRUN));
  endfunction

  always @(posedge tx_clk) begin
    if (drop_valid) begin
      if (drop_first) begin
        check(!sample_open, "sampler frame started before the last one ended");
        sample_open   = 1'b1;
        sample_length = 0;
        sample_reason = int'(drop_reason);
      end
      if (sample_length < 64) sample[sample_length] = drop_data;
      sample_length++;
      if (drop_last) begin
        int id;
        bit matched;
        sample_open = 1'b0;
        matched = 1'b0;
        while (!matched && sample_expect.size() > 0) begin
          id = sample_expect[0];
          if (sample_fits(id, sample_kind[0], sample_reasons[0], drop_cut)) begin
            matched = 1'b1;
            check(1'b1, $sformatf("sampler bytes of frame %0d", id));
          end else if (sample_kind[0] == MUST) begin
            matched = 1'b1;
            check(1'b0, $sformatf("sampler bytes of frame %0d (%0d bytes of %0d, reason %0d, cut %0d)", id,
                                  sample_length, frame_length[id], sample_reason, drop_cut));
            for (int i = 0; i < sample_length && i < 64; i++)
              if (sample[i] != frame_byte(id, i)) $display("  %0d: %h %h", i, sample[i], frame_byte(id, i));
          end
          void'(sample_expect.pop_front());
          void'(sample_kind.pop_front());
          void'(sample_reasons.pop_front());
        end
        if (!matched) check(1'b0, $sformatf("unexpected sampler frame, reason %0d", sample_reason));
      end
    end
  end

  task automatic expect_sample(input int id, input int kind, input int reasons);
    sample_expect.push_back(id);
    sample_kind.push_back(kind);
    sample_reasons.push_back(reasons);
  endtask

  // scenario building
  bit latency_bound = 1'b0;

  task automatic add_up_frame(input int id, input int kind);
    descriptor_t reference;
    frame_number[id] = up_numbers;
    up_numbers++;
    up_jobs.push_back(id);
    descriptor_expect.push_back(id);
    descriptor_kind.push_back(kind);
    reference = reference_descriptor(id);
    decision_cut[id] = int'(reference.cut_len);
    frame_bypass[id] = bypass;
    frame_bounded[id] = latency_bound && kind == MUST;
    if (kind != MUST) begin
      prot_expect.push_back(id);
      prot_kind.push_back(kind);
    end
    if (kind == MAY_RX) return;
    tally[0][0]++;
    tally[0][1] += received_length(id);
    if (frame_damaged(id)) tally[0][2]++;
    if (kind != MUST) begin
      expect_sample(id, kind, (1 << DROP_METER) | (1 << DROP_TIMEOUT) | (1 << DROP_OVERRUN));
      return;
    end
    if (bypass || frame_plan[id] == PLAN_FORWARD) begin
      prot_expect.push_back(id);
      prot_kind.push_back(MUST);
      if (!bypass && decision_cut[id] != 0 && received_length(id) > decision_cut[id]) tally[0][7]++;
    end else if (frame_plan[id] == PLAN_DROP) begin
      expect_sample(id, MUST, 1 << DROP_METER);
      tally[0][4]++;
    end else begin
      expect_sample(id, MAY_LOST, 1 << DROP_TIMEOUT);
      tally[0][5]++;
    end
  endtask

  task automatic add_prot_frame(input int id, input int kind);
    prot_jobs.push_back(id);
    up_expect.push_back(id);
    up_kind.push_back(kind);
    if (kind == MAY_RX) return;
    tally[1][0]++;
    tally[1][1] += received_length(id);
    if (frame_damaged(id)) tally[1][2]++;
  endtask

  function automatic int random_plan();
    int pick;
    pick = random_range(0, 99);
    return pick < 65 ? PLAN_FORWARD : (pick < 92 ? PLAN_DROP : PLAN_LOSE);
  endfunction

  // one IPv4 frame with random header choices
  function automatic int random_ipv4_frame(input int length, input int plan);
    int tags, ihl, kind, l2, total;
    logic [7:0] protocol;
    logic [15:0] fragment;
    tags = random_range(0, 3);
    ihl = random_range(0, 3) == 0 ? random_range(6, 15) : 5;
    kind = random_range(0, 9);
    protocol = kind < 5 ? 8'd6 : (kind < 8 ? 8'd17 : 8'd1);
    fragment = random_range(0, 7) == 0 ? 16'(random_range(1, 8191)) : (random_range(0, 7) == 0 ? 16'h2000 : 16'h4000);
    l2 = tags == 0 ? 14 : (tags == 1 ? 18 : 22);
    total = length - l2 - 4;
    if (length <= 64 && random_range(0, 1) == 0) total = 4 * ihl + (protocol == 8'd6 ? 20 : 8);
    return build_frame(tags, 16'h0800, ihl, protocol, fragment, total, length, 1'b0, -1, plan);
  endfunction

  // The decisions come 0.2 to 1.5 us after their descriptors here, so the latency shows the
  // datapath's own share plus that delay.
  task automatic phase_done(input int phase);
    $display("[%0t] phase %0d done: %0d passed, %0d failed, longest first bit in to first bit out %0.2f us inspected, %0.2f us return",
             $time, phase, passed, failed, latency_max[0] / 1.0e6, latency_max[1] / 1.0e6);
    latency_max[0] = 0.0;
    latency_max[1] = 0.0;
  endtask

  task automatic wait_quiet(input int microseconds);
    while (!drivers_idle()) #100_000;
    #(longint'(microseconds) * 1_000_000);
  endtask

  task automatic phase_mixed(input int count);
    int id, length, pick;
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, 19);
      length = random_range(0, 2) == 0 ? 64 : random_range(64, 1518);
      case (pick)
        // declared longer or shorter than the frame
        0: begin
          id = build_frame(random_range(0, 2), 16'h0800, 5, 8'd17, 16'h0, random_range(20, 60), length, 1'b0, -1,
                           random_plan());
        end
        1: id = build_frame(0, 16'h0800, 5, 8'd6, 16'h0, length + 200, length, 1'b0, -1, random_plan());
        // not IPv4
        2: id = build_frame(random_range(0, 2), 16'h86DD, 5, 8'd6, 16'h0, 40, length, 1'b0, -1, random_plan());
        3: id = build_frame(0, 16'h0806, 5, 8'd0, 16'h0, 28, 64, 1'b0, -1, random_plan());
        // damaged
        4: id = build_frame(0, 16'h0800, 5, 8'd6, 16'h0, length - 18, length, 1'b1, -1, random_plan());
        5: id = build_frame(1, 16'h0800, 5, 8'd17, 16'h0, length - 22, length, 1'b0, random_range(0, length - 1),
                            random_plan());
        // runts
        6: id = build_frame(random_range(0, 2), 16'h0800, 5, 8'd6, 16'h0, 40, random_range(8, 63), 1'b0, -1,
                            random_plan());
        // minimum frames padded after a tag, which must pass whole
        7: id = build_frame(random_range(1, 2), 16'h0800, 5, 8'd17, 16'h0, 28, 64, 1'b0, -1, PLAN_FORWARD);
        // bad version or header length
        8: id = build_frame(0, 16'h0800, random_range(0, 4), 8'd6, 16'h0, 40, length, 1'b0, -1, random_plan());
        default: id = random_ipv4_frame(length, random_plan());
      endcase
      if (random_range(0, 15) == 0) frame_stale[id] = 1'b1;
      add_up_frame(id, MUST);
      if (random_range(0, 1) == 0) begin
        id = random_ipv4_frame(random_range(64, 1518), PLAN_FORWARD);
        if (random_range(0, 9) == 0) id = build_frame(0, 16'h0800, 5, 8'd6, 16'h0, 100, 120, 1'b1, -1, PLAN_FORWARD);
        add_prot_frame(id, MUST);
      end
    end
    // a forwarded frame last, so a lost decision before it is resolved
    add_up_frame(random_ipv4_frame(128, PLAN_FORWARD), MUST);
  endtask

  task automatic phase_flood(input int count, input int length);
    for (int i = 0; i < count; i++) begin
      add_up_frame(random_ipv4_frame(length, PLAN_FORWARD), MUST);
      add_prot_frame(random_ipv4_frame(length, PLAN_FORWARD), MUST);
    end
  endtask

  // traffic both ways with a reset of the given kind in the middle of it
  task automatic core_phase_frames(input int reset_kind, input int window_kind);
    int id;
    for (int i = 0; i < 30; i++) begin
      id = random_ipv4_frame(random_range(64, 600), PLAN_FORWARD);
      if (i == 15) begin
        frame_reset_at[id] = 40;
        frame_reset_of[id] = reset_kind;
      end
      add_up_frame(id, i >= 11 && i <= 19 ? window_kind : MUST);
      // the return stream drifts against the upstream one, so its window is wider
      id = random_ipv4_frame(random_range(64, 600), PLAN_FORWARD);
      add_prot_frame(id, i >= 5 && reset_kind == 3 ? MAY_FLUSH : MUST);
    end

    // then recover in both directions
    up_jobs.push_back(-2000);
    prot_jobs.push_back(-2000);
    for (int i = 0; i < 10; i++) begin
      add_up_frame(random_ipv4_frame(random_range(64, 600), PLAN_FORWARD), MUST);
      add_prot_frame(random_ipv4_frame(random_range(64, 600), PLAN_FORWARD), MUST);
    end
  endtask

  // Each lost or dropped frame is followed by a forwarded one that must still meet the bound.
  task automatic phase_lost(input int rounds);
    int lengths [3] = '{64, 600, 1518};
    for (int round = 0; round < rounds; round++) begin
      foreach (lengths[i]) begin
        add_up_frame(random_ipv4_frame(lengths[i], PLAN_LOSE), MUST);
        add_up_frame(random_ipv4_frame(lengths[random_range(0, 2)], PLAN_FORWARD), MUST);
        add_up_frame(random_ipv4_frame(lengths[i], PLAN_DROP), MUST);
        add_up_frame(random_ipv4_frame(lengths[random_range(0, 2)], PLAN_FORWARD), MUST);
      end
      // runs of lost and dropped frames
      for (int i = 0; i < 4; i++) add_up_frame(random_ipv4_frame(64, PLAN_LOSE), MUST);
      add_up_frame(random_ipv4_frame(64, PLAN_FORWARD), MUST);
      for (int i = 0; i < 2; i++) add_up_frame(random_ipv4_frame(1518, PLAN_LOSE), MUST);
      add_up_frame(random_ipv4_frame(1518, PLAN_FORWARD), MUST);
      for (int i = 0; i < 12; i++) add_up_frame(random_ipv4_frame(random_range(64, 1518), PLAN_DROP), MUST);
      add_up_frame(random_ipv4_frame(64, PLAN_FORWARD), MUST);
    end
  endtask

  // A frame whose decision never comes, or comes too late, with nothing behind it
  task automatic timeout_case(input int length, input int plan, input int delay);
    int id;
    realtime written, elapsed;
    lost_times.delete();
    id = random_ipv4_frame(length, plan);
    frame_delay[id] = delay;
    add_up_frame(id, MUST);
    // a lone frame always times out, so its sample must come
    sample_kind[sample_kind.size() - 1] = MUST;
    wait_quiet(delay / 1000 + 10);
    written = frame_in_time[id] + 64_000.0;
    check(lost_times.size() == 1, $sformatf("frame %0d of %0d bytes: %0d lost decisions counted, expected 1", id,
                                            length, lost_times.size()));
    if (lost_times.size() > 0) begin
      elapsed = lost_times[0] - written;
      $display("[%0t] frame %0d of %0d bytes timed out %0.3f us after its first byte", $time, id, length,
               elapsed / 1.0e6);
      check(elapsed >= TIMEOUT_EARLIEST && elapsed <= TIMEOUT_LATEST,
            $sformatf("frame %0d timed out after %0.3f us", id, elapsed / 1.0e6));
    end
  endtask

  // counters
  function automatic string counter_name(int index);
    case (index)
      0: return "rx frames";
      1: return "rx bytes";
      2: return "rx errors";
      3: return "tx frames";
      4: return "meter drops";
      5: return "lost decisions";
      6: return "overruns";
      default: return "cut off";
    endcase
  endfunction

  task automatic check_counters();
    tally[1][3] = prot_sent - truncated[0];
    tally[0][3] = up_sent - truncated[1];
    #20_000_000;
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < 8; index++) begin
        @(posedge core_clk);
        cnt_port  <= 1'(port);
        cnt_index <= 3'(index);
        @(posedge core_clk);
        @(negedge core_clk);
        check(longint'(cnt_value) == tally[port][index],
              $sformatf("port %0d counter %s = %0d, expected %0d", port, counter_name(index), cnt_value,
                        tally[port][index]));
      end
    end
  endtask

  task automatic check_drained();
    while (prot_expect.size() > 0 && prot_kind[0] != MUST) missing_frame(1'b0, prot_expect.pop_front(),
                                                                         prot_kind.pop_front());
    while (up_expect.size() > 0 && up_kind[0] != MUST) missing_frame(1'b1, up_expect.pop_front(),
                                                                     up_kind.pop_front());
    check(prot_expect.size() == 0, $sformatf("%0d frames never left the protected port", prot_expect.size()));
    check(up_expect.size() == 0, $sformatf("%0d frames never left the upstream port", up_expect.size()));
    while (sample_expect.size() > 0 && sample_kind[0] != MUST) begin
      void'(sample_expect.pop_front());
      void'(sample_kind.pop_front());
      void'(sample_reasons.pop_front());
    end
    check(sample_expect.size() == 0, $sformatf("%0d dropped frames never reached the sampler",
                                                sample_expect.size()));
    while (descriptor_expect.size() > 0 && descriptor_kind[0] != MUST) begin
      void'(descriptor_expect.pop_front());
      void'(descriptor_kind.pop_front());
    end
    check(descriptor_expect.size() == 0, $sformatf("%0d descriptors never arrived", descriptor_expect.size()));
  endtask

  initial begin
    int id;
    $timeformat(-9, 1, " ns", 0);
    for (int port = 0; port < 2; port++) for (int index = 0; index < 8; index++) tally[port][index] = 0;

    // release resets
    #100_000;
    up_rx_arst_n = 1'b1;
    prot_rx_arst_n = 1'b1;
    tx_arst_n = 1'b1;
    core_arst_n = 1'b1;
    #200_000;

    // Icarus 13 gets $isunknown of a wide concatenation wrong, so test the reduction instead.
    check((^{up_txd, up_tx_ctl, prot_txd, prot_tx_ctl, desc_valid, dec_ready, drop_valid, cnt_value}) !== 1'bx,
          $sformatf("unknown output after reset: %b %b %b %b %b %b %b %h", up_txd, up_tx_ctl, prot_txd,
                    prot_tx_ctl, desc_valid, dec_ready, drop_valid, cnt_value));

    $display("[%0t] phase 1: mixed frames at nominal clocks", $time);
    latency_bound = 1'b1;
    phase_mixed(120);
    wait_quiet(20);
    phase_done(1);

    $display("[%0t] phase 2: receive clocks fast, transmit slow", $time);
    set_ppm(100.0, 100.0, -100.0);
    phase_flood(150, 64);
    phase_flood(12, 1518);
    phase_flood(150, 64);
    wait_quiet(20);
    phase_done(2);
    $display("[%0t] smallest gaps so far: %0d bytes inspected, %0d bytes return", $time, prot_gap_min,
             up_gap_min);

    $display("[%0t] phase 3: receive clocks slow, transmit fast", $time);
    set_ppm(-100.0, -100.0, 100.0);
    phase_flood(60, 64);
    phase_flood(12, 1518);
    phase_mixed(40);
    wait_quiet(20);
    set_ppm(0.0, 0.0, 0.0);
    phase_done(3);

    $display("[%0t] phase 4: bypass", $time);
    bypass = 1'b1;
    #200_000;
    for (int i = 0; i < 30; i++) begin
      id = random_ipv4_frame(random_range(64, 600), random_range(0, 1) == 0 ? PLAN_DROP : PLAN_LOSE);
      if (i % 5 == 0) id = build_frame(0, 16'h0800, 5, 8'd17, 16'h0, 30, 300, 1'b0, -1, PLAN_DROP);
      add_up_frame(id, MUST);
    end
    wait_quiet(20);
    bypass = 1'b0;
    #200_000;
    // Every frame is forwarded whole either way, so toggling bypass must lose none.
    for (int i = 0; i < 40; i++) begin
      id = random_ipv4_frame(random_range(64, 400), PLAN_FORWARD);
      if (i == 10 || i == 30) begin
        frame_reset_at[id] = 30;
        frame_reset_of[id] = 4;
      end
      add_up_frame(id, MUST);
    end
    wait_quiet(20);
    latency_bound = 1'b0;
    phase_done(4);

    $display("[%0t] phase 5: receive resets mid-frame", $time);
    phase_mixed(10);
    wait_quiet(20);
    id = random_ipv4_frame(1518, PLAN_FORWARD);
    frame_reset_at[id] = 700;
    add_up_frame(id, MAY_RX);
    up_jobs.push_back(-400);
    for (int i = 0; i < 40; i++) add_prot_frame(random_ipv4_frame(random_range(64, 400), PLAN_FORWARD), MUST);
    phase_mixed(20);
    wait_quiet(20);
    id = random_ipv4_frame(1518, PLAN_FORWARD);
    frame_reset_at[id] = 900;
    frame_reset_of[id] = 1;
    add_prot_frame(id, MAY_RX);
    prot_jobs.push_back(-400);
    for (int i = 0; i < 20; i++) add_up_frame(random_ipv4_frame(random_range(64, 400), PLAN_FORWARD), MUST);
    phase_mixed(20);
    wait_quiet(20);
    phase_done(5);

    $display("[%0t] phase 6: core reset", $time);
    core_phase_frames(2, MAY_LOST);
    wait_quiet(20);
    phase_done(6);

    $display("[%0t] phase 7: transmit reset", $time);
    core_phase_frames(3, MAY_FLUSH);
    wait_quiet(20);
    phase_done(7);

    // The first decision comes about 5 us after its frame, just inside the time-out, and holds
    // up every frame behind it.
    $display("[%0t] phase 8: late decisions", $time);
    for (int i = 0; i < 20; i++) begin
      id = random_ipv4_frame(i == 0 ? 1518 : random_range(64, 1518), PLAN_FORWARD);
      if (i == 0) frame_delay[id] = 3_500;
      add_up_frame(id, MUST);
    end
    wait_quiet(20);

    // Only a forwarder that waits past the time-out can fill the buffer, so hold the time-out
    // off to reach the overrun paths.
    $display("[%0t] phase 8: overruns with the time-out held off", $time);
    force dut.inspect_forwarder.expired = 1'b0;
    for (int i = 0; i < 40; i++) begin
      id = random_ipv4_frame(i == 0 ? 1518 : random_range(64, 1518), PLAN_FORWARD);
      if (i == 0) frame_delay[id] = 40_000;
      add_up_frame(id, i == 0 ? MUST : MAY_OVERRUN);
    end
    up_jobs.push_back(-5000);
    for (int i = 0; i < 10; i++) add_up_frame(random_ipv4_frame(random_range(64, 1518), PLAN_FORWARD), MUST);
    add_up_frame(build_frame(1, 16'h0800, 5, 8'd6, 16'h0, 2100 - 22, 2100, 1'b0, -1, PLAN_FORWARD), MUST);
    add_prot_frame(build_frame(0, 16'h0800, 5, 8'd6, 16'h0, 2500 - 18, 2500, 1'b0, -1, PLAN_FORWARD), MUST);
    add_up_frame(random_ipv4_frame(200, PLAN_FORWARD), MUST);
    wait_quiet(60);
    release dut.inspect_forwarder.expired;
    phase_done(8);

    $display("[%0t] phase 9: lost and dropped frames", $time);
    latency_bound = 1'b1;
    phase_lost(3);
    wait_quiet(20);
    latency_bound = 1'b0;
    phase_done(9);

    $display("[%0t] phase 10: decision time-out", $time);
    timeout_case(64, PLAN_LOSE, 0);
    timeout_case(1518, PLAN_LOSE, 0);
    timeout_case(300, PLAN_LATE, 9_000);
    // the late decision is older than the next frame and must be discarded
    latency_bound = 1'b1;
    for (int i = 0; i < 4; i++) add_up_frame(random_ipv4_frame(random_range(64, 1518), PLAN_FORWARD), MUST);
    wait_quiet(20);
    latency_bound = 1'b0;
    phase_done(10);

    $display("[%0t] phase 11: receive clocks stop mid-frame", $time);
    begin
      int aborts_before [2];
      int timed_before;
      aborts_before[0] = aborted[0];
      aborts_before[1] = aborted[1];
      timed_before = reset_ends_timed;

      // upstream RXC stops while its frame is cut through, then the supervisor resets the port
      id = random_ipv4_frame(1518, PLAN_FORWARD);
      frame_reset_at[id] = 700;
      frame_reset_of[id] = 5;
      add_up_frame(id, MAY_RX);
      up_jobs.push_back(-400);
      for (int i = 0; i < 30; i++) add_prot_frame(random_ipv4_frame(random_range(64, 400), PLAN_FORWARD), MUST);
      phase_mixed(10);
      wait_quiet(20);

      // the same at the last byte, so only the end of the frame is missing
      id = random_ipv4_frame(300, PLAN_FORWARD);
      frame_reset_at[id] = 299;
      frame_reset_of[id] = 5;
      frame_delay[id] = -200;
      add_up_frame(id, MAY_RX);
      up_jobs.push_back(-400);
      phase_mixed(10);
      wait_quiet(20);

      // a 2 us pause, which the supervisor does not see, so the frame ends normally on receive
      id = random_ipv4_frame(1518, PLAN_FORWARD);
      frame_reset_at[id] = 500;
      frame_reset_of[id] = 6;
      add_up_frame(id, MAY_FLUSH);
      phase_mixed(10);
      wait_quiet(20);

      // protected RXC stops during a return frame
      id = random_ipv4_frame(1518, PLAN_FORWARD);
      frame_reset_at[id] = 900;
      frame_reset_of[id] = 7;
      add_prot_frame(id, MAY_RX);
      prot_jobs.push_back(-400);
      for (int i = 0; i < 20; i++) add_up_frame(random_ipv4_frame(random_range(64, 400), PLAN_FORWARD), MUST);
      phase_mixed(10);
      wait_quiet(20);

      check(aborted[0] - aborts_before[0] == 3, $sformatf("%0d protected port frames aborted by RXC stops, expected 3",
                                                        aborted[0] - aborts_before[0]));
      check(aborted[1] - aborts_before[1] == 1, $sformatf("%0d upstream port frames aborted by RXC stops, expected 1",
                                                        aborted[1] - aborts_before[1]));
      check(reset_ends_timed >= 2, $sformatf("%0d receive resets met a frame being sent, expected 2 or more",
                                             reset_ends_timed));
    end
    phase_done(11);

    check_drained();
    check_counters();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hung simulation
  initial begin
    #50_000_000_000;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
