// Lookup path unit testbench

`timescale 1ns/1ps

module tb_lookup;
  import mastiff_pkg::*;

  localparam int MAX_FRAMES   = 8192;
  localparam int MAX_PREFIXES = 2048;
  localparam int HOST_WORDS   = 64;
  localparam logic [SRAM_ADDR_W-1:0] HOST_REGION = 20'hFFF00;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // device under test
  logic [1:0]             desc_valid = '0;
  logic [1:0]             desc_ready;
  descriptor_t            desc [2];
  logic                   active_bank = 1'b0;
  logic                   reuse_pending = 1'b0;
  logic                   reuse_seen = 1'b0;
  logic [1:0]             enter_valid;
  logic [1:0]             enter_epoch;
  logic                   rule_we = 1'b0;
  logic [5:0]             rule_index = '0;
  logic [1:0]             rule_word = '0;
  logic [31:0]            rule_wdata = '0;
  logic                   l1_we = 1'b0;
  logic                   l1_trie = 1'b0;
  logic [L1_INDEX_W-1:0]  l1_index = '0;
  logic [L1_ENTRY_W-1:0]  l1_wdata = '0;
  logic                   host_req_valid = 1'b0;
  logic                   host_req_ready;
  logic                   host_req_write = 1'b0;
  logic [SRAM_ADDR_W-1:0] host_req_addr = '0;
  logic [SRAM_DATA_W-1:0] host_req_wdata = '0;
  logic                   host_rd_valid;
  logic [SRAM_DATA_W-1:0] host_rd_data;
  logic                   sram_req_valid;
  logic                   sram_req_write;
  logic [SRAM_ADDR_W-1:0] sram_req_addr;
  logic [SRAM_DATA_W-1:0] sram_req_wdata;
  logic                   sram_rd_valid;
  logic [SRAM_DATA_W-1:0] sram_rd_data;
  logic                   pkt_valid;
  logic                   pkt_ready = 1'b0;
  meter_req_t             pkt;

  lookup_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc0          (desc[0]),
    .desc1          (desc[1]),
    .active_bank    (active_bank),
    .reuse_pending  (reuse_pending),
    .enter_valid    (enter_valid),
    .enter_epoch    (enter_epoch),
    .rule_we        (rule_we),
    .rule_index     (rule_index),
    .rule_word      (rule_word),
    .rule_wdata     (rule_wdata),
    .l1_we          (l1_we),
    .l1_trie        (l1_trie),
    .l1_index       (l1_index),
    .l1_wdata       (l1_wdata),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_wdata (host_req_wdata),
    .host_rd_valid  (host_rd_valid),
    .host_rd_data   (host_rd_data),
    .sram_req_valid (sram_req_valid),
    .sram_req_write (sram_req_write),
    .sram_req_addr  (sram_req_addr),
    .sram_req_wdata (sram_req_wdata),
    .sram_rd_valid  (sram_rd_valid),
    .sram_rd_data   (sram_rd_data),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt            (pkt)
  );

  trie_sram_model u_sram (
    .clk       (clk),
    .req_valid (sram_req_valid),
    .req_write (sram_req_write),
    .req_addr  (sram_req_addr),
    .req_wdata (sram_req_wdata),
    .rd_valid  (sram_rd_valid),
    .rd_data   (sram_rd_data)
  );

  // test data
  logic [151:0] frame_mem  [2 * MAX_FRAMES];
  logic [56:0]  prefix_mem [4 * MAX_PREFIXES];
  logic [31:0]  rule_mem   [2 * 256];
  logic [20:0]  l1_mem     [4 * 4096];
  int           frame_count;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // reference rule match, first enabled rule whose masked fields agree
  function automatic logic [2:0] classify(descriptor_t d, logic epoch);
    logic [31:0] w0, w1, w2, w3;
    logic needs_l4;
    for (int i = 0; i < RULES; i++) begin
      w0 = rule_mem[epoch * 256 + i * 4];
      w1 = rule_mem[epoch * 256 + i * 4 + 1];
      w2 = rule_mem[epoch * 256 + i * 4 + 2];
      w3 = rule_mem[epoch * 256 + i * 4 + 3];
      needs_l4 = (w0[15:8] != 0) || (w1[31:16] != 0) || (w2[31:16] != 0);
      if (w3[31] && d.ipv4 && (d.l4_valid || !needs_l4) &&
          (d.protocol  & w0[31:24]) == (w0[23:16] & w0[31:24]) &&
          (d.tcp_flags & w0[15:8])  == (w0[7:0]   & w0[15:8]) &&
          (d.src_port  & w1[31:16]) == (w1[15:0]  & w1[31:16]) &&
          (d.dst_port  & w2[31:16]) == (w2[15:0]  & w2[31:16]))
        return {1'b1, w3[1], w3[0]};
    end
    return 3'b000;
  endfunction

  // brute-force longest prefix match
  function automatic logic [18:0] longest_match(int set, logic [31:0] ip);
    logic [56:0] entry;
    logic [31:0] mask;
    int best_len;
    logic [18:0] best;
    best_len = -1;
    best = '0;
    for (int i = 0; i < MAX_PREFIXES; i++) begin
      entry = prefix_mem[set * MAX_PREFIXES + i];
      if (!entry[56]) break;
      mask = (entry[55:50] == 0) ? 32'h0 : ~32'h0 << (32 - entry[55:50]);
      if (((ip ^ entry[49:18]) & mask) == 0 && int'(entry[55:50]) > best_len) begin
        best_len = int'(entry[55:50]);
        best = {1'b1, entry[17:0]};
      end
    end
    return best;
  endfunction

  function automatic meter_req_t expected_req(int port, descriptor_t d, logic epoch);
    meter_req_t r;
    logic [2:0] rule;
    logic [18:0] src, dst;
    rule = classify(d, epoch);
    src = rule[0] ? longest_match(0 * 2 + epoch, d.src_ip) : '0;
    dst = rule[1] ? longest_match(1 * 2 + epoch, d.dst_ip) : '0;
    r.port       = 1'(port);
    r.frame_no   = d.frame_no;
    r.epoch      = epoch;
    r.src_hit    = src[18];
    r.src_bucket = src[17:0];
    r.dst_hit    = dst[18];
    r.dst_bucket = dst[17:0];
    r.charge_len = d.charge_len;
    r.cut_len    = d.cut_len;
    return r;
  endfunction

  int busy_max [2] = '{0, 0};
  int held_cycles = 0;
  int cycle = 0;
  int walks = 0;
  int sram_reads = 0;

  // pseudo-random stalls, the same in every simulator
  logic [31:0] lfsr = 32'h1234_5678;

  always @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

  // descriptor drivers
  logic         traffic_on = 1'b0;
  int           sent [2] = '{0, 0};
  int           received [2] = '{0, 0};
  int           gap [2] = '{0, 0};
  meter_req_t   expect_mem [2 * MAX_FRAMES];
  int           accept_cycle [2 * MAX_FRAMES];
  int           latency_max = 0;
  longint       latency_sum = 0;
  int           hits = 0;

  for (genvar p = 0; p < 2; p++) begin : g_drive
    always @(posedge clk) begin
      if (desc_valid[p] && desc_ready[p]) begin
        expect_mem[p * MAX_FRAMES + sent[p]] <= expected_req(p, desc[p], active_bank);
        accept_cycle[p * MAX_FRAMES + sent[p]] <= cycle;
        sent[p] <= sent[p] + 1;
        desc_valid[p] <= 1'b0;
        // Send half of the frames back to back and space the rest up to 63 cycles apart.
        gap[p] <= lfsr[p*8] ? 0 : int'(lfsr[p*8+3 +: 6]);
      end else if (traffic_on && !desc_valid[p] && sent[p] < frame_count) begin
        if (gap[p] > 0) begin
          gap[p] <= gap[p] - 1;
        end else begin
          desc[p]       <= frame_mem[p * MAX_FRAMES + sent[p]];
          desc_valid[p] <= 1'b1;
        end
      end
    end
  end

  // enter pulses
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (enter_valid[p] != (desc_valid[p] && desc_ready[p]))
        check(1'b0, $sformatf("enter_valid[%0d] is %0b", p, enter_valid[p]));
      if (enter_valid[p] && enter_epoch[p] != active_bank)
        check(1'b0, $sformatf("enter_epoch[%0d] is %0b", p, enter_epoch[p]));
    end
  end

  // nothing is accepted or offered in reset
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (desc_ready != 0 || host_req_ready || pkt_valid || host_rd_valid)
        check(1'b0, $sformatf("handshake in reset: desc_ready %b host_req_ready %b pkt_valid %b",
                              desc_ready, host_req_ready, pkt_valid));
    end
  end

  // output checker
  int stall = 0;
  int latency;
  meter_req_t other;

  always @(posedge clk) begin
    // Stall the output now and then for long enough to fill a reorder buffer.
    if (stall > 0) stall <= stall - 1;
    else if (lfsr[31:22] == 0) stall <= 40 + int'(lfsr[7:0]);
    pkt_ready <= stall == 0 && lfsr[20:18] != 0;
    reuse_seen <= reuse_pending;
    if (pkt_valid && pkt_ready) begin
      if (received[pkt.port] >= sent[pkt.port]) begin
        check(1'b0, $sformatf("port %0d: op for frame %04x before its descriptor", pkt.port, pkt.frame_no));
      end else begin
        check(pkt == expect_mem[pkt.port * MAX_FRAMES + received[pkt.port]],
              $sformatf("port %0d op %0d: got %h expected %h", pkt.port, received[pkt.port], pkt,
                        expect_mem[pkt.port * MAX_FRAMES + received[pkt.port]]));
        if (pkt.src_hit || pkt.dst_hit) hits++;
        latency = cycle - accept_cycle[pkt.port * MAX_FRAMES + received[pkt.port]];
        latency_sum += latency;
        if (latency > latency_max) latency_max = latency;
        // A new-epoch op must not pass an old-epoch op of the other port.
        if (pkt.epoch == active_bank && reuse_seen)
          check(1'b0, $sformatf("port %0d op %0d of the new epoch left while reuse was pending",
                                pkt.port, received[pkt.port]));
        other = expect_mem[(!pkt.port) * MAX_FRAMES + received[!pkt.port]];
        if (pkt.epoch == active_bank && received[!pkt.port] < sent[!pkt.port] &&
            other.epoch != active_bank) begin
          check(1'b0, $sformatf("port %0d op %0d of epoch %0d passed an old-epoch op of port %0d",
                                pkt.port, received[pkt.port], pkt.epoch, !pkt.port));
        end
      end
      received[pkt.port] <= received[pkt.port] + 1;
    end
    if (!rst_n) begin
      received[0] <= sent[0];
      received[1] <= sent[1];
      if ((received[0] + received[1] + 1) % 1000 == 0)
        $display("%0t: %0d ops checked, %0d failed", $time, received[0] + received[1] + 1, failed);
    end
  end

  // Count old-epoch ops that merge while the other port's head of the new epoch waits for the
  // reuse list, which a hold on the merged output would deadlock.
  int old_passed_held = 0;

  always @(posedge clk) begin
    if (rst_n && reuse_pending && dut.merge_take && dut.port_epoch[dut.merge_port] != active_bank &&
        dut.port_valid[!dut.merge_port] && dut.port_epoch[!dut.merge_port] == active_bank)
      old_passed_held++;
  end

  // host traffic to free words and to trie words
  logic [SRAM_DATA_W-1:0] host_expect [256];
  logic [SRAM_DATA_W-1:0] host_written [HOST_WORDS];
  int                     host_issued = 0;
  int                     host_returned = 0;
  int                     host_step = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= host_req_valid;
    end else if (host_req_valid && host_req_ready) begin
      host_req_valid <= 1'b0;
      if (!host_req_write) begin
        host_expect[host_issued % 256] <= u_sram.memory[host_req_addr];
        host_issued <= host_issued + 1;
      end
    end else if (traffic_on && !host_req_valid && lfsr[9:4] == 0) begin
      host_step <= host_step + 1;
      host_req_valid <= 1'b1;
      case (host_step % 3)
        0: begin
          host_req_write <= 1'b1;
          host_req_addr  <= HOST_REGION + 20'(host_step % HOST_WORDS);
          host_req_wdata <= {4'ha, 32'(host_step) ^ lfsr};
          host_written[host_step % HOST_WORDS] <= {4'ha, 32'(host_step) ^ lfsr};
        end
        1: begin
          host_req_write <= 1'b0;
          host_req_addr  <= HOST_REGION + 20'((host_step - 1) % HOST_WORDS);
        end
        default: begin
          host_req_write <= 1'b0;
          host_req_addr  <= {lfsr[24], 10'h0, lfsr[8:0]};
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (host_rd_valid) begin
      check(host_returned < host_issued && host_rd_data === host_expect[host_returned % 256],
            $sformatf("host read %0d: got %h expected %h", host_returned, host_rd_data,
                      host_expect[host_returned % 256]));
      host_returned <= host_returned + 1;
    end
    if (!rst_n) host_returned <= host_issued;
  end

  // Stop with a failure when no op comes out for 20,000 cycles while one is owed.
  int stuck = 0;

  always @(posedge clk) begin
    if (sent[0] + sent[1] > received[0] + received[1] && !(pkt_valid && pkt_ready)) stuck <= stuck + 1;
    else stuck <= 0;
    if (stuck == 20000) begin
      check(1'b0, $sformatf("no progress: sent %0d/%0d, received %0d/%0d", sent[0], sent[1],
                            received[0], received[1]));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  // load figures
  always @(posedge clk) begin
    cycle <= cycle + 1;
    walks <= walks + int'(dut.u_src_walker.req_valid) + int'(dut.u_dst_walker.req_valid);
    if (sram_req_valid && !sram_req_write) sram_reads <= sram_reads + 1;
    if (8 - $countones(dut.u_src_walker.context_free) > busy_max[0])
      busy_max[0] <= 8 - $countones(dut.u_src_walker.context_free);
    if (8 - $countones(dut.u_dst_walker.context_free) > busy_max[1])
      busy_max[1] <= 8 - $countones(dut.u_dst_walker.context_free);
    if (rst_n && (desc_valid & ~desc_ready) != 0) held_cycles <= held_cycles + 1;
  end

  // table loading through the shadow write ports
  task automatic load_bank(input int bank);
    for (int i = 0; i < 256; i++) begin
      @(posedge clk);
      rule_we    <= 1'b1;
      rule_index <= 6'(i / 4);
      rule_word  <= 2'(i % 4);
      rule_wdata <= rule_mem[bank * 256 + i];
    end
    @(posedge clk);
    rule_we <= 1'b0;
    for (int trie = 0; trie < 2; trie++) begin
      for (int i = 0; i < 4096; i++) begin
        @(posedge clk);
        l1_we    <= 1'b1;
        l1_trie  <= 1'(trie);
        l1_index <= 12'(i);
        l1_wdata <= l1_mem[(trie * 2 + bank) * 4096 + i];
      end
    end
    @(posedge clk);
    l1_we <= 1'b0;
  endtask

  // Wait for a frame count, then for walks in flight so that the commit lands among them.
  task automatic wait_frames(input int total);
    while (sent[0] + sent[1] < total) @(posedge clk);
    while (dut.u_src_walker.context_free == '1 && dut.u_dst_walker.context_free == '1 &&
           sent[0] + sent[1] < 2 * frame_count)
      @(posedge clk);
  endtask

  string data_dir;
  int    file;
  int    frame_limit;
  int    idle;
  int    last_progress;
  int    commit_in_flight = 0;
  int    lost = 0;
  int    reuse_waiting = 0;
  int    reset_start;
  logic [1:0] held;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) data_dir = "build/lookup/data";
    $display("loading test data from %s", data_dir);
    for (int set = 0; set < 4; set++) begin
      $readmemh({data_dir, $sformatf("/prefix_%0d_%0d.hex", set / 2, set % 2)}, prefix_mem,
                set * MAX_PREFIXES, set * MAX_PREFIXES + MAX_PREFIXES - 1);
      $readmemh({data_dir, $sformatf("/l1_%0d_%0d.hex", set / 2, set % 2)}, l1_mem,
                set * 4096, set * 4096 + 4095);
    end
    $readmemh({data_dir, "/rules_0.hex"}, rule_mem, 0, 255);
    $readmemh({data_dir, "/rules_1.hex"}, rule_mem, 256, 511);
    $readmemh({data_dir, "/trie.hex"}, u_sram.memory);
    file = $fopen({data_dir, "/frames.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", frame_count) != 1) begin
      $display("FAIL cannot read %s/frames.txt", data_dir);
      $display("0 passed, 1 failed");
      $finish;
    end
    $fclose(file);
    $readmemh({data_dir, "/frames_0.hex"}, frame_mem, 0, frame_count - 1);
    $readmemh({data_dir, "/frames_1.hex"}, frame_mem, MAX_FRAMES, MAX_FRAMES + frame_count - 1);
    if ($value$plusargs("frames=%d", frame_limit) && frame_limit < frame_count) frame_count = frame_limit;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Fill bank 1 while bank 0 is active, then the other way round.
    $display("%0t: loading bank 1", $time);
    load_bank(1);
    active_bank <= 1'b1;
    $display("%0t: loading bank 0", $time);
    load_bank(0);
    active_bank <= 1'b0;
    @(posedge clk);

    $display("%0t: traffic on bank 0, %0d frames per port", $time, frame_count);
    traffic_on <= 1'b1;
    wait_frames(2 * frame_count / 3);
    active_bank <= 1'b1;
    $display("%0t: commit to bank 1 after %0d frames, %0d ops out", $time, sent[0] + sent[1],
             received[0] + received[1]);
    commit_in_flight += sent[0] + sent[1] - received[0] - received[1];
    // Hold the new epoch as the meter engine does while it runs a reuse list.
    wait_frames(4 * frame_count / 3);
    active_bank   <= 1'b0;
    reuse_pending <= 1'b1;
    $display("%0t: commit to bank 0 after %0d frames, %0d ops out", $time, sent[0] + sent[1],
             received[0] + received[1]);
    commit_in_flight += sent[0] + sent[1] - received[0] - received[1];
    repeat (300) @(posedge clk);
    reuse_pending <= 1'b0;
    $display("%0t: reuse released with %0d ops waiting", $time,
             sent[0] + sent[1] - received[0] - received[1]);
    reuse_waiting = sent[0] + sent[1] - received[0] - received[1];

    // Reset the core among walks in flight. Frames in flight are lost, and the descriptors
    // held at the inputs must be taken in the first cycle after the reset ends.
    wait_frames(5 * frame_count / 3);
    lost = sent[0] + sent[1] - received[0] - received[1];
    $display("%0t: core reset with %0d frames in flight", $time, lost);
    // Move the reset on falling edges, away from the drivers' rising-edge updates.
    reset_start = reset_cycles;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    held = desc_valid;
    @(posedge clk);
    check(held == 2'b00 || (enter_valid & held) != 2'b00,
          $sformatf("first cycle after reset: held %b, valid %b, ready %b, enter %b", held, desc_valid,
                    desc_ready, enter_valid));

    idle = 0;
    last_progress = 0;
    while ((received[0] < frame_count || received[1] < frame_count) && idle < 20000) begin
      @(posedge clk);
      if (received[0] + received[1] != last_progress) idle = 0;
      else idle++;
      last_progress = received[0] + received[1];
    end
    traffic_on <= 1'b0;
    repeat (200) @(posedge clk);

    check(reset_cycles - reset_start == 3 && lost > 0,
          $sformatf("%0d reset cycles checked, %0d frames lost", reset_cycles - reset_start, lost));
    for (int p = 0; p < 2; p++)
      check(received[p] == frame_count && sent[p] == frame_count,
            $sformatf("port %0d: %0d sent, %0d ops of %0d", p, sent[p], received[p], frame_count));
    check(host_returned == host_issued && host_issued > 0,
          $sformatf("host: %0d reads issued, %0d returned", host_issued, host_returned));
    check(!pkt_valid, "op left on the output");
    check(commit_in_flight >= 4, $sformatf("only %0d frames in flight at the commits", commit_in_flight));
    check(reuse_waiting > 0, "no op waited for the reuse list");
    check(old_passed_held > 0, "no old-epoch op passed a held new-epoch op of the other port");
    check(u_sram.turns > 0 && u_sram.tight_turns == 0,
          $sformatf("%0d changes of direction at the SRAM, %0d with no free cycle", u_sram.turns, u_sram.tight_turns));
    $display("%0d old-epoch ops passed a held new-epoch op of the other port", old_passed_held);
    $display("%0d host reads, %0d ops with a hit", host_returned, hits);
    $display("contexts busy at most: source %0d, destination %0d; %0d cycles with a descriptor held",
             busy_max[0], busy_max[1], held_cycles);
    $display("%0d walks, %0d trie SRAM reads; accept to op %0d cycles on average, %0d at most",
             walks, sram_reads - host_issued, int'(latency_sum / (received[0] + received[1] - lost)),
             latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
