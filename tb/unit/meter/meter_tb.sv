// Meter engine unit testbench

`timescale 1ns/1ps

module meter_tb;
  import mastiff_pkg::*;

  localparam int SET_SIZE = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Device under test
  logic                   pkt_valid = 1'b0;
  logic                   pkt_ready;
  meter_req_t             pkt = '0;
  logic                   refill_valid = 1'b0;
  logic                   refill_ready;
  logic [BUCKET_W-1:0]    refill_bucket = '0;
  logic                   host_valid = 1'b0;
  logic                   host_ready;
  logic                   host_write = 1'b0;
  logic [BUCKET_W-1:0]    host_bucket = '0;
  meter_record_t          host_record = '0;
  logic                   profile_we = 1'b0;
  logic [5:0]             profile_index = '0;
  logic [1:0]             profile_word = '0;
  logic [31:0]            profile_wdata = '0;
  logic                   range_we = 1'b0;
  logic                   range_trie = 1'b0;
  logic [5:0]             range_index = '0;
  logic [5:0]             range_wdata = '0;
  logic                   active_bank = 1'b0;
  logic                   reuse_valid = 1'b0;
  logic                   reuse_ready;
  logic [BUCKET_W-1:0]    reuse_bucket = '0;
  logic                   commit_pulse = 1'b0;
  logic                   old_epoch_empty;
  logic                   reuse_pending;
  logic [1:0]             dec_valid;
  decision_t              dec;
  logic                   event_rd_valid;
  logic [35:0]            event_rd_data;
  logic                   event_pop;
  logic [12:0]            event_count;
  logic                   event_lost;
  logic                   retire_valid;
  logic                   retire_epoch;
  logic                   sram_req_valid;
  logic                   sram_req_write;
  logic [SRAM_ADDR_W-1:0] sram_req_addr;
  logic [SRAM_DATA_W-1:0] sram_req_wdata;
  logic                   sram_req_pair;
  logic [SRAM_DATA_W-1:0] sram_req_second_wdata;
  logic                   sram_rd_valid;
  logic [SRAM_DATA_W-1:0] sram_rd_data;
  logic                   log_valid;
  logic [1:0]             log_kind;
  logic                   log_port;
  logic [FRAME_NO_W-1:0]  log_frame_no;
  logic                   log_epoch;
  logic                   log_hit0;
  logic [BUCKET_W-1:0]    log_bucket0;
  logic                   log_hit1;
  logic [BUCKET_W-1:0]    log_bucket1;
  logic [LEN_W-1:0]       log_charge_len;
  logic                   log_forward;
  meter_record_t          log_record0;
  meter_record_t          log_record1;

  meter_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt            (pkt),
    .refill_valid   (refill_valid),
    .refill_ready   (refill_ready),
    .refill_bucket  (refill_bucket),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_write     (host_write),
    .host_bucket    (host_bucket),
    .host_record    (host_record),
    .profile_we     (profile_we),
    .profile_index  (profile_index),
    .profile_word   (profile_word),
    .profile_wdata  (profile_wdata),
    .range_we       (range_we),
    .range_trie     (range_trie),
    .range_index    (range_index),
    .range_wdata    (range_wdata),
    .active_bank    (active_bank),
    .reuse_valid    (reuse_valid),
    .reuse_ready    (reuse_ready),
    .reuse_bucket   (reuse_bucket),
    .commit_pulse   (commit_pulse),
    .old_epoch_empty (old_epoch_empty),
    .reuse_pending  (reuse_pending),
    .dec_valid      (dec_valid),
    .dec_ready      (2'b11),
    .dec            (dec),
    .event_rd_valid (event_rd_valid),
    .event_rd_data  (event_rd_data),
    .event_pop      (event_pop),
    .event_count    (event_count),
    .event_lost     (event_lost),
    .retire_valid   (retire_valid),
    .retire_epoch   (retire_epoch),
    .sram_req_valid (sram_req_valid),
    .sram_req_write (sram_req_write),
    .sram_req_addr  (sram_req_addr),
    .sram_req_wdata (sram_req_wdata),
    .sram_req_pair  (sram_req_pair),
    .sram_req_second_wdata (sram_req_second_wdata),
    .sram_rd_valid  (sram_rd_valid),
    .sram_rd_data   (sram_rd_data),
    .log_valid      (log_valid),
    .log_kind       (log_kind),
    .log_port       (log_port),
    .log_frame_no   (log_frame_no),
    .log_epoch      (log_epoch),
    .log_hit0       (log_hit0),
    .log_bucket0    (log_bucket0),
    .log_hit1       (log_hit1),
    .log_bucket1    (log_bucket1),
    .log_charge_len (log_charge_len),
    .log_forward    (log_forward),
    .log_record0    (log_record0),
    .log_record1    (log_record1),
    .log_in_flight  ()
  );

  meter_sram_model sram (
    .clk       (clk),
    .req_valid (sram_req_valid),
    .req_write (sram_req_write),
    .req_addr  (sram_req_addr),
    .req_wdata (sram_req_wdata),
    .req_pair  (sram_req_pair),
    .req_second_wdata (sram_req_second_wdata),
    .rd_valid  (sram_rd_valid),
    .rd_data   (sram_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Results

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference state

  meter_record_t reference [0:(1 << BUCKET_W) - 1];
  logic          touched   [0:(1 << BUCKET_W) - 1];
  logic [31:0]   profile_k0 [0:1][0:63];
  logic [31:0]   profile_k1 [0:1][0:63];
  logic [5:0]    range_map  [0:1][0:1][0:63];

  logic [$bits(meter_req_t)-1:0] sent_port0 [$];
  logic [$bits(meter_req_t)-1:0] sent_port1 [$];
  logic [BUCKET_W-1:0] sent_refill [$];
  logic [BUCKET_W+72:0] sent_host [$];
  logic [35:0]         expected_events [$];
  logic [BUCKET_W-1:0] sent_reuse [$];
  int                  epoch_mode = -1;

  // Old-epoch frames between the classifier and retire, as the commit sequencer counts them
  int                  old_outstanding = 0;
  logic                old_epoch = 1'b0;
  bit                  reuse_ran = 1'b0;
  int                  harvested_hits [0:2];
  int                  reuse_position = 0;

  assign old_epoch_empty = old_outstanding == 0;

  always @(posedge clk) begin
    if (rst_n && retire_valid && retire_epoch == old_epoch && old_outstanding != 0)
      old_outstanding = old_outstanding - 1;
  end

  int packets_logged = 0;
  int reuses_logged  = 0;
  int refills_logged = 0;
  int hosts_logged   = 0;
  int drains_seen    = 0;
  int wraps_seen     = 0;
  int drops_seen     = 0;
  int drains_refused = 0;

  // Drains stop at this many words, with every word in flight counted
  int drain_line;
  initial drain_line = 4096 - dut.DRAIN_RESERVE - dut.REUSE_RESERVE;

  function automatic logic [BUCKET_W-1:0] make_bucket(input logic trie, input logic [5:0] range_number,
                                                       input logic [11:0] low);
    return {trie, range_number, low};
  endfunction

  function automatic logic [31:0] k0_of(input logic bank, input logic [BUCKET_W-1:0] bucket);
    return profile_k0[bank][range_map[bank][bucket[18]][bucket[17:12]]];
  endfunction

  function automatic logic [31:0] k1_of(input logic bank, input logic [BUCKET_W-1:0] bucket);
    return profile_k1[bank][range_map[bank][bucket[18]][bucket[17:12]]];
  endfunction

  function automatic int charge_of(input logic [31:0] k0, input logic [LEN_W-1:0] length);
    int shift;
    shift = k0[27:24];
    if (!k0[30]) return 1;
    return (int'(length) + (1 << shift) - 1) >> shift;
  endfunction

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Refill timing
  longint refill_raised [$];
  int     refill_wait = 0;
  int     refill_wait_worst = 0;
  int     refill_delay_least = 1 << 30;
  int     refill_delay_worst = 0;

  task automatic note_refill_delay(input int delay);
    if (delay < refill_delay_least) refill_delay_least = delay;
    if (delay > refill_delay_worst) refill_delay_worst = delay;
  endtask

  // Apply one logged op to the reference and check it
  task automatic apply_log;
    meter_req_t          op;
    logic [BUCKET_W-1:0] bucket [2];
    logic                hit [2];
    meter_record_t       prior [2];
    meter_record_t       updated [2];
    meter_record_t       record;
    meter_record_t       next;
    logic                forward;
    logic [BUCKET_W+72:0] host_op;

    case (log_kind)
      OP_PACKET: begin
        packets_logged++;
        if (log_port == 1'b0) begin
          check(sent_port0.size() != 0, "packet op logged for port 0 with none sent");
          if (sent_port0.size() == 0) return;
          op = sent_port0.pop_front();
        end else begin
          check(sent_port1.size() != 0, "packet op logged for port 1 with none sent");
          if (sent_port1.size() == 0) return;
          op = sent_port1.pop_front();
        end
        if (op.epoch == active_bank && sent_reuse.size() != 0)
          check(1'b0, $sformatf("new-epoch frame %0d metered before the reuse list ran", op.frame_no));
        if (op.epoch != active_bank && reuse_ran)
          check(1'b0, $sformatf("old-epoch frame %0d of port %0d metered after the reuse list ran",
                                op.frame_no, op.port));
        check(log_frame_no == op.frame_no && log_epoch == op.epoch && log_hit0 == op.src_hit &&
              log_hit1 == op.dst_hit && log_charge_len == op.charge_len,
              $sformatf("packet op out of order on port %0d: frame %0d logged, %0d expected",
                        log_port, log_frame_no, op.frame_no));
        hit[0]    = op.src_hit;
        hit[1]    = op.dst_hit;
        bucket[0] = {1'b0, op.src_bucket};
        bucket[1] = {1'b1, op.dst_bucket};
        if (op.src_hit) check(log_bucket0 == bucket[0], "packet op source bucket");
        if (op.dst_hit) check(log_bucket1 == bucket[1], "packet op destination bucket");

        forward = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          if (hit[lane]) begin
            logic [31:0]   k0;
            meter_record_t record;
            k0 = k0_of(op.epoch, bucket[lane]);
            record = reference[bucket[lane]];
            prior[lane] = record;
            if (!k0[31] && int'(record.tokens) < charge_of(k0, op.charge_len)) forward = 1'b0;
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (hit[lane]) begin
            logic [31:0]   k0;
            meter_record_t record;
            meter_record_t next;
            k0 = k0_of(op.epoch, bucket[lane]);
            record = prior[lane];
            next = record;
            if (forward && !k0[31]) next.tokens = record.tokens - TOKEN_W'(charge_of(k0, op.charge_len));
            next.hits = record.hits + 1'b1;
            if (!forward) next.drops = record.drops + 1'b1;
            next.age = '0;
            if (&record.hits) begin
              expected_events.push_back({EVENT_WRAP, 12'd0, 1'b0, bucket[lane]});
              wraps_seen++;
            end
            if (!forward && (&record.drops)) begin
              expected_events.push_back({EVENT_WRAP, 12'd0, 1'b1, bucket[lane]});
              wraps_seen++;
            end
            reference[bucket[lane]] = next;
            updated[lane] = next;
          end
        end
        if (!forward) drops_seen++;
        check(log_forward == forward, $sformatf("decision of port %0d frame %0d: %0d, expected %0d",
                                                log_port, op.frame_no, log_forward, forward));
        if (hit[0]) check(log_record0 == updated[0], $sformatf("record of bucket %h after packet op", bucket[0]));
        if (hit[1]) check(log_record1 == updated[1], $sformatf("record of bucket %h after packet op", bucket[1]));

        // Check the decision port
        check(dec_valid == (2'b01 << op.port) && dec.frame_no == op.frame_no &&
              dec.forward == forward && dec.cut_len == op.cut_len,
              $sformatf("decision output for port %0d frame %0d", op.port, op.frame_no));
        check(retire_valid && retire_epoch == op.epoch, "retire pulse");
      end

      OP_REFILL: begin
        logic [31:0] k0;
        logic [31:0] k1;
        int          sum;
        refills_logged++;
        check(sent_refill.size() != 0, "refill logged with none sent");
        if (sent_refill.size() == 0) return;
        bucket[0] = sent_refill.pop_front();
        check(log_bucket0 == bucket[0] && log_hit0, "refill bucket order");
        note_refill_delay(int'(cycle - refill_raised.pop_front()));
        k0 = k0_of(log_epoch, bucket[0]);
        k1 = k1_of(log_epoch, bucket[0]);
        record = reference[bucket[0]];
        next   = record;
        sum = int'(record.tokens) + int'(k1[18:0]);
        next.tokens = sum > int'(k0[18:0]) ? k0[18:0] : TOKEN_W'(sum);
        if (record.age != 4'hF) next.age = record.age + 1'b1;

        // A drain that is due may be refused only near the drain line, and a drain never takes
        // the FIFO far past it. The line is checked with a margin, because the engine decides two
        // cycles before the log and also counts the words still staged.
        if (record.hits[14] || record.drops[14]) begin
          if (log_record0.hits[14] == record.hits[14] && log_record0.drops[14] == record.drops[14]) begin
            check(int'(event_count) + 80 >= drain_line,
                  $sformatf("drain of bucket %h refused with %0d words in the FIFO", bucket[0], event_count));
            drains_refused++;
          end else begin
            check(int'(event_count) <= drain_line + 16,
                  $sformatf("drain of bucket %h done with %0d words in the FIFO", bucket[0], event_count));
            if (record.hits[14]) begin
              next.hits[14] = 1'b0;
              expected_events.push_back({EVENT_DRAIN, 12'd0, 1'b0, bucket[0]});
              drains_seen++;
            end
            if (record.drops[14]) begin
              next.drops[14] = 1'b0;
              expected_events.push_back({EVENT_DRAIN, 12'd0, 1'b1, bucket[0]});
              drains_seen++;
            end
          end
        end
        reference[bucket[0]] = next;
        check(log_record0 == next, $sformatf("record of bucket %h after refill", bucket[0]));
        check(dec_valid == 2'b00, "no decision for a refill");
      end

      default: begin
        // A host write while the reuse list is due is a reuse, unless the host has a write waiting
        host_op = sent_host.size() != 0 ? sent_host[0] : '0;
        if (log_kind == OP_HOST_WRITE && sent_reuse.size() != 0 && !host_op[BUCKET_W+72]) begin
          logic [31:0] k0;
          bucket[0] = sent_reuse.pop_front();
          check(log_bucket0 == bucket[0] && log_hit0, "reuse bucket order");
          check(log_epoch == active_bank, "reuse uses the new bank");
          k0 = k0_of(log_epoch, bucket[0]);
          record = reference[bucket[0]];
          expected_events.push_back({EVENT_RECORD, 13'd0, bucket[0]});
          expected_events.push_back(record_word0(record));
          expected_events.push_back(record_word1(record));
          next        = record;
          next.tokens = k0[18:0];
          next.hits   = '0;
          next.drops  = '0;
          next.age    = '0;
          reference[bucket[0]] = next;
          check(log_record0 == next, $sformatf("record of bucket %h after reuse", bucket[0]));
          if (reuse_position < 3) harvested_hits[reuse_position] = int'(record.hits);
          reuse_position++;
          reuses_logged++;
          if (sent_reuse.size() == 0) reuse_ran = 1'b1;
          return;
        end
        hosts_logged++;
        check(sent_host.size() != 0, "host op logged with none sent");
        if (sent_host.size() == 0) return;
        host_op = sent_host.pop_front();
        bucket[0] = host_op[BUCKET_W+71:72];
        check(log_bucket0 == bucket[0] && log_hit0, "host op bucket order");
        if (host_op[BUCKET_W+72]) begin
          check(log_kind == OP_HOST_WRITE, "host write kind");
          reference[bucket[0]] = host_op[71:0];
          check(log_record0 == meter_record_t'(host_op[71:0]), "record after host write");
        end else begin
          check(log_kind == OP_HOST_READ, "host read kind");
          check(log_record0 == reference[bucket[0]], $sformatf("record of bucket %h read by the host", bucket[0]));
          expected_events.push_back({EVENT_RECORD, 13'd0, bucket[0]});
          expected_events.push_back(record_word0(reference[bucket[0]]));
          expected_events.push_back(record_word1(reference[bucket[0]]));
        end
        check(dec_valid == 2'b00, "no decision for a host op");
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (rst_n && log_valid) apply_log();
    if (rst_n && !log_valid && (dec_valid != 2'b00 || retire_valid))
      check(1'b0, "decision without a logged op");
  end

  // ---------------------------------------------------------------------------
  // Event reader

  logic pop_enable = 1'b1;
  assign event_pop = event_rd_valid && pop_enable;

  // Where losses are allowed, a WRAP that is missing from the FIFO is skipped. The skipped
  // count, the lost pulses and the sum of the LOST words must then agree exactly.
  bit losses_allowed = 1'b0;
  int lost_pulses    = 0;
  int lost_reported  = 0;
  int lost_words     = 0;
  int wraps_skipped  = 0;

  // Take the head into a variable, because Icarus 13 cannot select bits of a queue element.
  function automatic bit head_is_wrap;
    logic [35:0] head;
    head = expected_events[0];
    return head[35:32] == EVENT_WRAP;
  endfunction

  // The two words after a RECORD header are record words, whatever their top bits say.
  int record_words_left = 0;

  always @(posedge clk) begin
    if (rst_n && event_pop) begin
      if (record_words_left != 0) begin
        record_words_left--;
        check(expected_events.size() != 0, $sformatf("unexpected record word %h", event_rd_data));
        if (expected_events.size() != 0)
          check(expected_events.pop_front() == event_rd_data, $sformatf("record word %h", event_rd_data));
      end else if (event_rd_data[35:32] == EVENT_LOST) begin
        check(losses_allowed, $sformatf("LOST word %h", event_rd_data));
        lost_reported += int'(event_rd_data[31:0]);
        lost_words++;
      end else begin
        while (losses_allowed && expected_events.size() != 0 && expected_events[0] != event_rd_data &&
               head_is_wrap()) begin
          void'(expected_events.pop_front());
          wraps_skipped++;
        end
        check(expected_events.size() != 0, $sformatf("unexpected event %h", event_rd_data));
        if (expected_events.size() != 0)
          check(expected_events.pop_front() == event_rd_data, $sformatf("event word %h", event_rd_data));
        if (event_rd_data[35:32] == EVENT_RECORD) record_words_left = 2;
      end
    end
    if (rst_n && event_lost) begin
      lost_pulses++;
      if (!losses_allowed) check(1'b0, "event lost");
    end
  end

  // ---------------------------------------------------------------------------
  // Refill pacer with the walker's accumulator

  logic [BUCKET_W-1:0] refill_set [0:SET_SIZE-1];
  logic [BUCKET_W-1:0] refill_cycle [$];
  int                  refill_cycle_next = 0;
  int                  refill_set_size = 0;
  longint              phase = 0;
  bit                  refill_enable = 1'b0;

  // A refill is taken straight into the issue slot, so it waits only for the op that is issuing.
  // That op issues four reads behind at most five write pairs, and the room flags add two cycles.
  localparam int REFILL_ISSUE_BOUND = 16;

  // At two-port line rate the raised-to-logged time of a refill may spread by no more than the
  // pacing tolerance of the top-level check.
  localparam int REFILL_SPREAD_BOUND = 12;

  always @(posedge clk) begin
    if (rst_n && refill_valid) begin
      if (refill_ready) begin
        check(refill_wait <= REFILL_ISSUE_BOUND, "refill taken within its issue bound");
        if (refill_wait > refill_wait_worst) refill_wait_worst = refill_wait;
        refill_wait = 0;
      end else begin
        refill_wait++;
        if (refill_wait == REFILL_ISSUE_BOUND + 1)
          check(1'b0, $sformatf("refill of bucket %h not taken %0d cycles after its request",
                                refill_bucket, refill_wait));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (refill_valid && refill_ready) refill_valid <= 1'b0;
      if (refill_enable) begin
        phase = phase + REFILL_STEP;
        if (phase >= REFILL_MODULO) begin
          logic [BUCKET_W-1:0] bucket;
          phase = phase - REFILL_MODULO;
          check(!(refill_valid && !refill_ready), "refill request not taken within one interval");
          if (refill_cycle.size() != 0) begin
            bucket = refill_cycle[refill_cycle_next % refill_cycle.size()];
            refill_cycle_next++;
          end else begin
            bucket = refill_set[$urandom_range(refill_set_size - 1)];
          end
          refill_valid  <= 1'b1;
          refill_bucket <= bucket;
          sent_refill.push_back(bucket);
          refill_raised.push_back(cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus tasks

  logic [FRAME_NO_W-1:0] frame_number [0:1];

  task automatic write_profile(input int index, input logic [31:0] k0, input logic [31:0] k1);
    @(negedge clk);
    profile_we = 1'b1; profile_index = 6'(index); profile_word = 2'd0; profile_wdata = k0;
    @(negedge clk);
    profile_word = 2'd1; profile_wdata = k1;
    @(negedge clk);
    profile_we = 1'b0;
  endtask

  task automatic write_range(input int trie, input int index, input int profile);
    @(negedge clk);
    range_we = 1'b1; range_trie = 1'(trie); range_index = 6'(index); range_wdata = 6'(profile);
    @(negedge clk);
    range_we = 1'b0;
  endtask

  // Load one bank through the shadow port, as the host does before a commit
  task automatic load_bank(input logic bank);
    active_bank = !bank;
    for (int index = 0; index < 64; index++) begin
      logic [31:0] k0;
      logic [31:0] k1;
      int          kind;
      kind = $urandom_range(9);
      k0 = '0;
      k1 = '0;
      k0[31]    = kind == 0;
      k0[30]    = kind >= 5;
      k0[27:24] = 4'($urandom_range(10));
      k0[18:0]  = 19'($urandom_range(3, 400));
      k1[18:0]  = 19'($urandom_range(1, 40));
      if (index == 63) k0[18:0] = 19'h7FFFF;
      if (index == 62) k1[18:0] = 19'h7FFFF;
      profile_k0[bank][index] = k0;
      profile_k1[bank][index] = k1;
      write_profile(index, k0, k1);
    end
    for (int trie = 0; trie < 2; trie++) begin
      for (int index = 0; index < 64; index++) begin
        int profile;
        profile = trie == 0 ? (index + 7 * bank) % 64 : 63 - index;
        range_map[bank][trie][index] = 6'(profile);
        write_range(trie, index, profile);
      end
    end
  endtask

  task automatic preload(input logic [BUCKET_W-1:0] bucket, input meter_record_t record);
    reference[bucket] = record;
    touched[bucket]   = 1'b1;
    sram.memory[{bucket, 1'b0}] = record_word0(record);
    sram.memory[{bucket, 1'b1}] = record_word1(record);
  endtask

  function automatic meter_record_t random_record;
    meter_record_t record;
    record.tokens = TOKEN_W'($urandom_range(0, 300));
    record.peak   = TOKEN_W'($urandom);
    record.hits   = COUNT_W'($urandom_range(0, 20000));
    record.drops  = COUNT_W'($urandom_range(0, 20000));
    record.age    = AGE_W'($urandom);
    return record;
  endfunction

  function automatic meter_req_t make_packet(input logic port, input logic epoch,
                                             input logic src_hit, input logic [BUCKET_W-1:0] src,
                                             input logic dst_hit, input logic [BUCKET_W-1:0] dst);
    meter_req_t op;
    op.port       = port;
    op.frame_no   = frame_number[port];
    op.epoch      = epoch;
    op.src_hit    = src_hit;
    op.src_bucket = src[17:0];
    op.dst_hit    = dst_hit;
    op.dst_bucket = dst[17:0];
    op.charge_len = LEN_W'($urandom_range(64, 1518));
    op.cut_len    = LEN_W'($urandom);
    frame_number[port] = frame_number[port] + 1'b1;
    if (src_hit) touched[{1'b0, src[17:0]}] = 1'b1;
    if (dst_hit) touched[{1'b1, dst[17:0]}] = 1'b1;
    return op;
  endfunction

  task automatic send_packet(input logic port, input logic src_hit, input logic [BUCKET_W-1:0] src,
                             input logic dst_hit, input logic [BUCKET_W-1:0] dst, input int gap);
    meter_req_t op;
    op = make_packet(port, epoch_mode < 0 ? 1'($urandom) : 1'(epoch_mode), src_hit, src, dst_hit, dst);
    @(negedge clk);
    pkt_valid = 1'b1;
    pkt       = op;
    if (port == 1'b0) sent_port0.push_back(op);
    else              sent_port1.push_back(op);
    while (!pkt_ready) @(negedge clk);
    @(negedge clk);
    pkt_valid = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  // Host ops run in their own thread, one at a time
  bit reads_issued = 1'b1;

  task automatic host_op(input logic write, input logic [BUCKET_W-1:0] bucket, input meter_record_t record);
    @(negedge clk);
    host_valid  = 1'b1;
    host_write  = write;
    host_bucket = bucket;
    host_record = record;
    touched[bucket] = 1'b1;
    sent_host.push_back({write, bucket, record});
    while (!host_ready) @(negedge clk);
    @(negedge clk);
    host_valid = 1'b0;
  endtask

  logic [BUCKET_W-1:0] bucket_set [0:1][0:SET_SIZE-1];
  int                  host_rate = 0;
  bit                  host_running = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (host_running && host_rate != 0 && $urandom_range(host_rate - 1) == 0) begin
        logic [BUCKET_W-1:0] bucket;
        bucket = bucket_set[$urandom_range(1)][$urandom_range(SET_SIZE - 1)];
        if ($urandom_range(1) == 0) host_op(1'b1, bucket, random_record());
        else                        host_op(1'b0, bucket, '0);
      end
    end
  end

  task automatic wait_idle;
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (sent_port0.size() == 0 && sent_port1.size() == 0 && sent_host.size() == 0 &&
          expected_events.size() == 0 && !pkt_valid && !host_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic use_sets(input int count);
    refill_set_size = count;
    for (int index = 0; index < count; index++)
      refill_set[index] = bucket_set[index % 2][index / 2];
  endtask

  // ---------------------------------------------------------------------------
  // Streams

  task automatic stream_profiles;
    $display("stream: all 64 profiles in both banks");
    for (int index = 0; index < 64; index++) begin
      logic [BUCKET_W-1:0] src;
      logic [BUCKET_W-1:0] dst;
      src = make_bucket(1'b0, 6'(index), 12'($urandom));
      dst = make_bucket(1'b1, 6'(index), 12'($urandom));
      preload(src, random_record());
      preload(dst, random_record());
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        send_packet(1'($urandom), 1'b1, src, 1'($urandom), dst, $urandom_range(0, 3));
    end
  endtask

  task automatic stream_flood(input int count);
    logic [BUCKET_W-1:0] src;
    logic [BUCKET_W-1:0] dst;
    $display("stream: flood of %0d ops on one bucket pair from both ports", count);
    src = make_bucket(1'b0, 6'd5, 12'h123);
    dst = make_bucket(1'b1, 6'd9, 12'h456);
    preload(src, random_record());
    preload(dst, random_record());
    bucket_set[0][0] = src;
    bucket_set[1][0] = dst;
    for (int index = 1; index < SET_SIZE; index++) begin
      bucket_set[0][index] = src;
      bucket_set[1][index] = dst;
    end
    use_sets(2);
    host_rate = 60;
    for (int index = 0; index < count; index++)
      send_packet(1'(index % 2), 1'b1, src, index % 7 != 3, dst, 0);
    host_rate = 0;
  endtask

  task automatic stream_pairs(input int count);
    $display("stream: %0d ops on pairs that share buckets", count);
    for (int index = 0; index < SET_SIZE; index++) begin
      bucket_set[0][index] = make_bucket(1'b0, 6'($urandom), 12'(index % 4));
      bucket_set[1][index] = make_bucket(1'b1, 6'($urandom), 12'(index % 4));
      preload(bucket_set[0][index], random_record());
      preload(bucket_set[1][index], random_record());
    end
    for (int index = 0; index < 4; index++) begin
      bucket_set[0][index + 4] = bucket_set[0][index];
      bucket_set[1][index + 4] = bucket_set[1][index];
    end
    use_sets(8);
    host_rate = 40;
    for (int index = 0; index < count; index++)
      send_packet(1'($urandom), 1'b1, bucket_set[0][$urandom_range(3)],
                  1'b1, bucket_set[1][$urandom_range(3)], $urandom_range(0, 1));
    host_rate = 0;
  endtask

  task automatic stream_random(input int count);
    $display("stream: %0d random ops with refills, host ops and bank flips", count);
    for (int index = 0; index < SET_SIZE; index++) begin
      bucket_set[0][index] = make_bucket(1'b0, 6'($urandom), 12'($urandom));
      bucket_set[1][index] = make_bucket(1'b1, 6'($urandom), 12'($urandom));
      preload(bucket_set[0][index], random_record());
      preload(bucket_set[1][index], random_record());
    end
    use_sets(SET_SIZE);
    host_rate = 25;
    for (int index = 0; index < count; index++) begin
      int pattern;
      pattern = $urandom_range(5);
      send_packet(1'($urandom), pattern != 0 && pattern != 1, bucket_set[0][$urandom_range(SET_SIZE - 1)],
                  pattern != 0 && pattern != 2, bucket_set[1][$urandom_range(SET_SIZE - 1)],
                  $urandom_range(0, 40) < 30 ? 0 : $urandom_range(1, 30));
      if ($urandom_range(300) == 0) begin
        @(negedge clk);
        active_bank = !active_bank;
      end
    end
    host_rate = 0;
  endtask

  task automatic stream_counters(input int count);
    $display("stream: counters at the wrap and drain points");
    for (int index = 0; index < SET_SIZE; index++) begin
      meter_record_t record;
      bucket_set[0][index] = make_bucket(1'b0, 6'($urandom), 12'(index));
      bucket_set[1][index] = make_bucket(1'b1, 6'($urandom), 12'(index));
      record = random_record();
      record.hits  = COUNT_W'(16'h7FFF - $urandom_range(0, 6));
      record.drops = COUNT_W'(16'h7FFF - $urandom_range(0, 6));
      preload(bucket_set[0][index], record);
      record.hits  = COUNT_W'(16'h3FFF - $urandom_range(0, 3));
      record.drops = COUNT_W'(16'h3FFF - $urandom_range(0, 3));
      record.tokens = 0;
      preload(bucket_set[1][index], record);
    end
    // Refill only buckets 2 and 3, so buckets 0 and 1 wrap while 2 and 3 are drained.
    refill_set_size = 4;
    refill_set[0] = bucket_set[0][2];
    refill_set[1] = bucket_set[1][2];
    refill_set[2] = bucket_set[0][3];
    refill_set[3] = bucket_set[1][3];
    for (int index = 0; index < count; index++)
      send_packet(1'($urandom), 1'b1, bucket_set[0][$urandom_range(3)],
                  1'b1, bucket_set[1][$urandom_range(3)], $urandom_range(0, 2));
  endtask

  // Two-bucket ops of both ports back to back, one pair about every 60 cycles as at two-port line
  // rate, with host reads and writes. A refill used to wait behind both the candidate op and the
  // op issuing ahead of it, and spread by 13 to 18 cycles here.
  int pacing_gap = 56;
  int pacing_host_rate = 100;

  task automatic stream_refill_pacing(input int count);
    int worst_before;
    void'($value$plusargs("pacing_gap=%d", pacing_gap));
    void'($value$plusargs("pacing_host=%d", pacing_host_rate));
    $display("stream: %0d two-bucket ops of both ports back to back with host ops and refills", count);
    $display("  pair gap %0d cycles, host op rate 1 in %0d cycles", pacing_gap, pacing_host_rate);
    for (int index = 0; index < SET_SIZE; index++) begin
      bucket_set[0][index] = make_bucket(1'b0, 6'($urandom), 12'($urandom));
      bucket_set[1][index] = make_bucket(1'b1, 6'($urandom), 12'($urandom));
      preload(bucket_set[0][index], random_record());
      preload(bucket_set[1][index], random_record());
    end
    use_sets(SET_SIZE);
    worst_before = refill_wait_worst;
    refill_wait_worst = 0;
    refill_delay_least = 1 << 30;
    refill_delay_worst = 0;
    host_rate = pacing_host_rate;
    for (int index = 0; index < count; index++)
      send_packet(1'(index % 2), 1'b1, bucket_set[0][$urandom_range(SET_SIZE - 1)],
                  1'b1, bucket_set[1][$urandom_range(SET_SIZE - 1)], index % 2 == 0 ? 0 : pacing_gap);
    host_rate = 0;
    wait_idle();
    $display("  refills waited at most %0d cycles for issue, raised to logged %0d to %0d cycles",
             refill_wait_worst, refill_delay_least, refill_delay_worst);
    check(refill_delay_worst - refill_delay_least <= REFILL_SPREAD_BOUND,
          $sformatf("refill delay spreads over %0d cycles, bound %0d",
                    refill_delay_worst - refill_delay_least, REFILL_SPREAD_BOUND));
    if (worst_before > refill_wait_worst) refill_wait_worst = worst_before;
  endtask

  // Per-port queues in front of the merge. Like the lookup path, the merge takes no head of the
  // new epoch while reuse_pending is high.
  logic [$bits(meter_req_t)-1:0] waiting_port0 [$];
  logic [$bits(meter_req_t)-1:0] waiting_port1 [$];
  int                            merge_total = 0;

  task automatic merge_ports;
    logic       priority_port;
    logic [1:0] offer;
    logic       port;
    meter_req_t head;
    meter_req_t op;
    priority_port = 1'b0;
    while (merge_total != 0) begin
      @(negedge clk);
      offer = 2'b00;
      if (waiting_port0.size() != 0) begin
        head = waiting_port0[0];
        offer[0] = !(reuse_pending && head.epoch == active_bank);
      end
      if (waiting_port1.size() != 0) begin
        head = waiting_port1[0];
        offer[1] = !(reuse_pending && head.epoch == active_bank);
      end
      if (offer != 2'b00) begin
        port = offer == 2'b11 ? priority_port : offer[1];
        priority_port = !port;
        // Take the head and delete it in two steps, because Verilator 5.046 runs both pops of a
        // one-line if and else when the elements are wider than 64 bits.
        if (port) begin
          op = waiting_port1[0];
          waiting_port1.delete(0);
        end else begin
          op = waiting_port0[0];
          waiting_port0.delete(0);
        end
        pkt_valid = 1'b1;
        pkt       = op;
        if (port) sent_port1.push_back(op);
        else      sent_port0.push_back(op);
        while (!pkt_ready) @(negedge clk);
        @(negedge clk);
        pkt_valid = 1'b0;
        merge_total--;
      end
    end
  endtask

  task automatic queue_packet(input logic port, input logic epoch, input logic src_hit,
                              input logic [BUCKET_W-1:0] src, input logic dst_hit,
                              input logic [BUCKET_W-1:0] dst);
    meter_req_t op;
    op = make_packet(port, epoch, src_hit, src, dst_hit, dst);
    if (port) waiting_port1.push_back(op);
    else      waiting_port0.push_back(op);
  endtask

  task automatic list_reuse(input logic [BUCKET_W-1:0] bucket);
    @(negedge clk);
    reuse_valid  = 1'b1;
    reuse_bucket = bucket;
    while (!reuse_ready) @(negedge clk);
    @(negedge clk);
    reuse_valid = 1'b0;
  endtask

  localparam int REUSE_LIST = 16;

  logic [BUCKET_W-1:0] reused [0:REUSE_LIST-1];

  function automatic int hits_of(input logic [BUCKET_W-1:0] bucket);
    meter_record_t record;
    record = reference[bucket];
    return int'(record.hits);
  endfunction

  task automatic commit(input int count);
    @(negedge clk);
    old_epoch    = active_bank;
    active_bank  = !active_bank;
    commit_pulse = 1'b1;
    for (int index = 0; index < count; index++) sent_reuse.push_back(reused[index]);
    reuse_position = 0;
    @(negedge clk);
    commit_pulse = 1'b0;
  endtask

  // Reuse three buckets while an old-epoch frame of port 0 is still walking and port 1 already
  // has new-epoch frames on the same buckets. The late frame must count into the old record,
  // which the RECORD event harvests, and the new prefix must start from a clean record.
  task automatic stream_reuse;
    meter_record_t       record;
    int                  reuses_before;
    $display("stream: bucket reuse with a late old-epoch frame behind new-epoch frames");
    reuses_before = reuses_logged;
    reused[0] = make_bucket(1'b0, 6'd17, 12'h0A5);
    reused[1] = make_bucket(1'b1, 6'd40, 12'h05A);
    reused[2] = make_bucket(1'b0, 6'd3, 12'h777);
    for (int index = 0; index < 3; index++) begin
      record = random_record();
      record.hits  = COUNT_W'(1000 + index);
      record.drops = COUNT_W'(10 + index);
      preload(reused[index], record);
      list_reuse(reused[index]);
    end

    // Frames accepted before the flip. The second one on port 0 leaves its walk late.
    old_epoch       = active_bank;
    old_outstanding = 2;
    queue_packet(1'b0, active_bank, 1'b1, reused[0], 1'b1, reused[1]);
    merge_total = 7;
    fork
      merge_ports();
      begin
        repeat (2) @(negedge clk);
        commit(3);
        for (int index = 0; index < 3; index++)
          queue_packet(1'b1, active_bank, 1'b1, reused[index % 2 == 0 ? 0 : 2], 1'b1, reused[1]);
        repeat (60) @(negedge clk);
        check(reuses_logged == reuses_before && waiting_port1.size() == 3,
              "new-epoch frames and the reuse list wait for the late old-epoch frame");
        queue_packet(1'b0, old_epoch, 1'b1, reused[0], 1'b1, reused[1]);
        repeat (2) queue_packet(1'b0, active_bank, 1'b1, reused[2], 1'b0, '0);
      end
    join
    wait_idle();

    // Two old-epoch frames on buckets 0 and 1, none on bucket 2
    check(reuses_logged == reuses_before + 3, "three reused buckets");
    check(harvested_hits[0] == 1002 && harvested_hits[1] == 1003 && harvested_hits[2] == 1002,
          $sformatf("RECORD events hold the old-epoch hits (%0d %0d %0d)",
                    harvested_hits[0], harvested_hits[1], harvested_hits[2]));
    check(hits_of(reused[0]) == 2 && hits_of(reused[1]) == 3 && hits_of(reused[2]) == 3,
          $sformatf("new records count only new-epoch frames (%0d %0d %0d)",
                    hits_of(reused[0]), hits_of(reused[1]), hits_of(reused[2])));
    reuse_ran = 1'b0;

    // A reuse list with nothing in flight runs before the next new-epoch frame
    $display("stream: bucket reuse with no traffic in flight");
    reuses_before = reuses_logged;
    record = random_record();
    record.hits = COUNT_W'(77);
    host_op(1'b1, reused[0], record);
    wait_idle();
    list_reuse(reused[0]);
    commit(1);
    merge_total = 1;
    queue_packet(1'b1, active_bank, 1'b1, reused[0], 1'b0, '0);
    merge_ports();
    wait_idle();
    check(reuses_logged == reuses_before + 1 && harvested_hits[0] == 77 && hits_of(reused[0]) == 1,
          "idle reuse harvested and re-initialized");
    reuse_ran = 1'b0;
  endtask

  // Fill the event FIFO with host reads until they wait for room at 2,048 words, then run a full
  // reuse list. The list must run at once, while the last host read still waits.
  task automatic stream_reserve;
    meter_record_t       record;
    logic [BUCKET_W-1:0] bucket;
    int            idle;
    int            reads;
    int            filled;
    int            reuses_before;
    int            waited;
    $display("stream: full reuse list with the event FIFO filled by host reads");
    wait_idle();
    refill_enable = 1'b0;
    repeat (40) @(posedge clk);
    wait_idle();
    reuses_before = reuses_logged;

    // Stop reading events and fill the FIFO
    pop_enable = 1'b0;
    record = random_record();
    record.hits  = COUNT_W'(100);
    record.drops = COUNT_W'(5);
    bucket = make_bucket(1'b0, 6'd50, 12'h0F0);
    preload(bucket, record);
    reads = 0;
    idle  = 0;
    while (idle < 100) begin
      @(negedge clk);
      if (host_ready) begin
        host_op(1'b0, bucket, '0);
        reads++;
        idle = 0;
      end else begin
        idle++;
      end
    end
    filled = int'(event_count);
    $display("  %0d host reads sent, %0d words in the event FIFO, the last read waits", reads, filled);
    // Reads already past the room check add three words each.
    check(filled >= 2048 && filled <= 2048 + 3 * (dut.OPS + 3),
          $sformatf("host reads stop at 2,048 words and the reads in the pipeline (%0d)", filled));

    // Run a full reuse list
    for (int index = 0; index < REUSE_LIST; index++) begin
      reused[index] = make_bucket(1'(index % 2), 6'(20 + index), 12'(16'h300 + index));
      record = random_record();
      record.hits = COUNT_W'(2000 + index);
      preload(reused[index], record);
      list_reuse(reused[index]);
    end
    old_outstanding = 0;
    commit(REUSE_LIST);
    waited = 0;
    while (reuses_logged != reuses_before + REUSE_LIST && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    $display("  %0d of %0d reuses logged %0d cycles after the commit, %0d words in the FIFO",
             reuses_logged - reuses_before, REUSE_LIST, waited, event_count);
    check(reuses_logged == reuses_before + REUSE_LIST,
          $sformatf("reuse list ran with a full event FIFO (%0d of %0d)",
                    reuses_logged - reuses_before, REUSE_LIST));
    check(sent_host.size() == 1, "the last host read still waits for room");
    repeat (20) @(posedge clk);
    check(!reuse_pending, "reuse list done");

    // Read the FIFO dry and let the waiting read finish
    pop_enable = 1'b1;
    wait_idle();
    reuse_ran = 1'b0;
    refill_enable = 1'b1;
  endtask

  // Wrap bursts on top of a drain backlog. A pool of buckets with both counters above 16,384 is
  // refilled with no harvest until the engine refuses their drains, which leaves the FIFO at the
  // drain line. Frames then hit target buckets preset close to the wrap, while the refills go on
  // over the pool and the targets and are refused. Every target profile has no tokens, so each
  // frame counts a hit and a drop on both of its buckets. No word is read until the end.
  localparam int TARGET_RANGE = 40;
  localparam int POOL_RANGE   = 41;
  localparam int POOL_SIZE    = 1024;
  localparam int BURST_PROFILE = 60;

  task automatic setup_burst_tables;
    logic bank_before;
    bank_before = active_bank;
    for (int bank = 0; bank < 2; bank++) begin
      active_bank = !1'(bank);
      profile_k0[bank][BURST_PROFILE] = 32'd0;
      profile_k1[bank][BURST_PROFILE] = 32'd1;
      write_profile(BURST_PROFILE, 32'd0, 32'd1);
      for (int trie = 0; trie < 2; trie++) begin
        range_map[bank][trie][TARGET_RANGE] = 6'(BURST_PROFILE);
        range_map[bank][trie][POOL_RANGE]   = 6'(BURST_PROFILE);
        write_range(trie, TARGET_RANGE, BURST_PROFILE);
        write_range(trie, POOL_RANGE, BURST_PROFILE);
      end
    end
    active_bank = bank_before;
  endtask

  task automatic stream_wrap_burst(input string title, input int frames, input int targets,
                                   input int preset, input int reads, input bit lossy);
    meter_record_t record;
    logic [BUCKET_W-1:0] pool [$];
    int wraps_before;
    int refused_before;
    int lost_before;
    int reported_before;
    int skipped_before;
    int words_before;
    int stable;
    int last_count;
    int filled;
    int start;
    int flood_time;
    int wraps;
    int expected_wraps;
    $display("stream: wrap burst, %s", title);
    wait_idle();
    refill_enable = 1'b0;
    repeat (40) @(posedge clk);
    wait_idle();
    setup_burst_tables();

    // Preset the pool and the targets
    for (int index = 0; index < POOL_SIZE; index++) begin
      for (int trie = 0; trie < 2; trie++) begin
        record = random_record();
        record.tokens = '0;
        record.hits   = COUNT_W'(20000);
        record.drops  = COUNT_W'(20000);
        preload(make_bucket(1'(trie), 6'(POOL_RANGE), 12'(index)), record);
        pool.push_back(make_bucket(1'(trie), 6'(POOL_RANGE), 12'(index)));
      end
    end
    for (int index = 0; index < targets; index++) begin
      for (int trie = 0; trie < 2; trie++) begin
        record = random_record();
        record.tokens = '0;
        record.hits   = COUNT_W'(preset);
        record.drops  = COUNT_W'(preset);
        preload(make_bucket(1'(trie), 6'(TARGET_RANGE), 12'(index)), record);
      end
    end

    // Fill the FIFO with drains until they are refused
    pop_enable      = 1'b0;
    losses_allowed  = lossy;
    wraps_before    = wraps_seen;
    refused_before  = drains_refused;
    lost_before     = lost_pulses;
    reported_before = lost_reported;
    skipped_before  = wraps_skipped;
    words_before    = lost_words;
    refill_cycle    = pool;
    refill_cycle_next = 0;
    refill_enable   = 1'b1;
    stable     = 0;
    last_count = -1;
    while (stable < 400) begin
      @(posedge clk);
      if (int'(event_count) == last_count) stable++;
      else stable = 0;
      last_count = int'(event_count);
    end
    filled = int'(event_count);
    $display("  drains stop at %0d words (drain line %0d), %0d refused so far", filled, drain_line,
             drains_refused - refused_before);
    check(filled >= drain_line - 16 && filled <= drain_line + 16 && drains_refused > refused_before,
          $sformatf("FIFO held at the drain line by refused drains (%0d words)", filled));

    // Refill the targets and the pool during the burst
    refused_before = drains_refused;
    refill_cycle.delete();
    for (int index = 0; index < targets && index < 256; index++) begin
      refill_cycle.push_back(make_bucket(1'b0, 6'(TARGET_RANGE), 12'(index)));
      refill_cycle.push_back(make_bucket(1'b1, 6'(TARGET_RANGE), 12'(index)));
      refill_cycle.push_back(pool[index]);
    end
    refill_cycle_next = 0;

    // Queue the host record reads beside the frames, because the later ones wait for a harvest
    reads_issued = 1'b0;
    fork
      begin
        for (int index = 0; index < reads; index++)
          host_op(1'b0, make_bucket(1'b0, 6'(POOL_RANGE), 12'(index)), '0);
        reads_issued = 1'b1;
      end
    join_none
    while (reads <= 16 && !reads_issued) @(posedge clk);

    // Send the frames, both ports back to back
    start = int'(cycle);
    for (int index = 0; index < frames; index++)
      send_packet(1'(index % 2), 1'b1, make_bucket(1'b0, 6'(TARGET_RANGE), 12'(index % targets)),
                  1'b1, make_bucket(1'b1, 6'(TARGET_RANGE), 12'(index % targets)), 0);
    // Host reads past the words allowed above the drain line wait for the harvest below.
    while (sent_port0.size() != 0 || sent_port1.size() != 0 || (reads <= 16 && sent_host.size() != 0))
      @(posedge clk);
    flood_time = int'(cycle) - start;
    if (reads > 16)
      check(!reads_issued, "host reads past 2,048 words wait for the harvest");
    repeat (100) @(posedge clk);
    wraps = wraps_seen - wraps_before;
    expected_wraps = 0;
    for (int index = 0; index < targets; index++) begin
      int touches;
      touches = frames / targets + (index < frames % targets ? 1 : 0);
      expected_wraps += 4 * ((preset + touches) / 32768);
    end
    $display("  %0d frames in %0d cycles, %0d host reads, %0d wraps, %0d drains refused",
             frames, flood_time, reads, wraps, drains_refused - refused_before);
    $display("  %0d words in the FIFO, %0d lost", event_count, lost_pulses - lost_before);
    check(wraps == expected_wraps, $sformatf("%0d wraps, %0d expected", wraps, expected_wraps));
    // Targets hit once wrap before the walker reaches them, so only repeated hits keep drains due.
    if (frames > 2 * targets)
      check(drains_refused - refused_before >= 32,
            $sformatf("drains refused during the burst (%0d)", drains_refused - refused_before));
    check(flood_time < 30 * frames, "frames keep flowing at two-port line rate");
    if (!lossy) check(lost_pulses == lost_before, $sformatf("%0d events lost", lost_pulses - lost_before));
    else        check(lost_pulses > lost_before, "the FIFO overflowed");

    // Read the FIFO dry. Any loss has failed above already, so the reader may skip it here.
    refill_cycle.delete();
    refill_enable  = 1'b0;
    losses_allowed = 1'b1;
    pop_enable     = 1'b1;
    stable = 0;
    while (stable < 200) begin
      @(posedge clk);
      if (event_count == '0 && !event_rd_valid && sent_host.size() == 0 && reads_issued) stable++;
      else stable = 0;
    end
    while (expected_events.size() != 0 && head_is_wrap()) begin
      void'(expected_events.pop_front());
      wraps_skipped++;
    end
    $display("  harvest: %0d lost pulses, %0d reported in %0d LOST words, %0d wraps missing",
             lost_pulses - lost_before, lost_reported - reported_before, lost_words - words_before,
             wraps_skipped - skipped_before);
    check(lost_reported - reported_before == lost_pulses - lost_before &&
          wraps_skipped - skipped_before == lost_pulses - lost_before,
          "every lost wrap is counted exactly once in the LOST words");
    losses_allowed = 1'b0;
    wait_idle();
    refill_enable = 1'b1;
  endtask

  // Run the wrap bursts
  task automatic stream_wrap_bursts;
    // Review case C6, no harvest at all
    stream_wrap_burst("8,704 frames over 128 + 128 buckets preset to 32,700", 8704, 128, 32700, 0, 1'b0);
    // The largest burst that the harvest duty allows, 1,676 wraps and 16 record reads
    stream_wrap_burst("419 frames over 419 + 419 buckets preset to 32,767 and 16 record reads",
                      419, 419, 32767, 16, 1'b0);
    // Review case C6 again with 600 host record reads before the frames
    stream_wrap_burst("8,704 frames over 128 + 128 buckets preset to 32,700 and 600 record reads",
                      8704, 128, 32700, 600, 1'b0);
    // Past the reserve with no harvest, so wraps are lost and must be counted exactly
    stream_wrap_burst("1,024 frames over 1,024 + 1,024 buckets preset to 32,767", 1024, 1024, 32767, 0, 1'b1);
  endtask

  task automatic check_final;
    int records;
    records = 0;
    $display("checking every touched record in the SRAM");
    for (int bucket = 0; bucket < (1 << BUCKET_W); bucket++) begin
      if (touched[bucket]) begin
        records++;
        check(sram.memory[{19'(bucket), 1'b0}] == record_word0(reference[bucket]) &&
              sram.memory[{19'(bucket), 1'b1}] == record_word1(reference[bucket]),
              $sformatf("final record of bucket %h", bucket));
      end
    end
    $display("  %0d records compared", records);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  int seed;
  int flood_ops;
  int random_ops;
  int flood_start;
  int flood_cycles;

  task automatic run_streams;
    flood_start = int'(cycle);
    stream_flood(flood_ops);
    wait_idle();
    flood_cycles = int'(cycle) - flood_start;
    $display("  flood: %0d ops in %0d cycles, %0d refills so far", flood_ops, flood_cycles, refills_logged);
    check(flood_cycles < 30 * flood_ops, "flood rate below one op per 30 cycles");

    stream_refill_pacing(1500);
    wait_idle();
    stream_pairs(1500);
    wait_idle();
    stream_random(random_ops);
    wait_idle();
    stream_counters(400);
    wait_idle();
    stream_reuse();
    wait_idle();
    stream_reserve();
    wait_idle();
    stream_wrap_bursts();
    wait_idle();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flood=%d", flood_ops)) flood_ops = 600;
    if (!$value$plusargs("random=%d", random_ops)) random_ops = 3000;
    $display("meter engine unit test, seed %0d", seed);
    void'($urandom(seed));
    frame_number[0] = '0;
    frame_number[1] = '0;
    for (int bucket = 0; bucket < (1 << BUCKET_W); bucket++) touched[bucket] = 1'b0;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    $display("loading both table banks");
    load_bank(1'b1);
    load_bank(1'b0);

    stream_profiles();
    wait_idle();
    refill_enable = 1'b1;
    host_running  = 1'b1;

    if ($test$plusargs("reuse_only") || $test$plusargs("reserve_only") || $test$plusargs("burst_only")) begin
      for (int index = 0; index < SET_SIZE; index++) begin
        bucket_set[0][index] = make_bucket(1'b0, 6'(index), 12'h800);
        bucket_set[1][index] = make_bucket(1'b1, 6'(index), 12'h800);
        preload(bucket_set[0][index], random_record());
        preload(bucket_set[1][index], random_record());
      end
      use_sets(SET_SIZE);
      if ($test$plusargs("reserve_only"))    stream_reserve();
      else if ($test$plusargs("burst_only")) stream_wrap_bursts();
      else                                   stream_reuse();
    end else if ($test$plusargs("pacing_only")) begin
      stream_refill_pacing(1500);
    end else begin
      run_streams();
    end
    wait_idle();

    refill_enable = 1'b0;
    host_running  = 1'b0;
    repeat (40) @(posedge clk);
    wait_idle();
    check(sent_refill.size() == 0, "every refill was executed");
    check(expected_events.size() == 0, $sformatf("%0d expected events not seen", expected_events.size()));
    check_final();
    check(sram.turns > 0 && sram.tight_turns == 0,
          $sformatf("%0d changes of direction at the SRAM, %0d with no free cycle", sram.turns, sram.tight_turns));
    check(sram.pairs > 0 && sram.split_pairs == 0,
          $sformatf("%0d record pairs at the SRAM, %0d with word 1 not in the next cycle", sram.pairs,
                    sram.split_pairs));

    $display("logged %0d packet ops (%0d dropped), %0d refills, %0d host ops, %0d reuses, %0d wraps, %0d drains",
             packets_logged, drops_seen, refills_logged, hosts_logged, reuses_logged, wraps_seen, drains_seen);
    $display("refills waited at most %0d cycles for issue", refill_wait_worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    if ($test$plusargs("reuse_only")) #500us;
    else                              #20ms;
    $display("FAIL: time-out");
    $display("  pkt_valid %0d pkt_held %0d refill_valid %0d host_held %0d op_count %0d read_lanes %b",
             pkt_valid, dut.pkt_held, refill_valid, dut.host_held, dut.op_count, dut.read_lanes);
    $display("  pairs_promised %0d pair_count %0d bundle_count %0d in_pipeline %0d gather_count %0d",
             dut.pairs_promised, dut.pair_count, dut.bundle_count, dut.in_pipeline, dut.gather_count);
    $display("  queued: port0 %0d port1 %0d host %0d refill %0d events %0d, logged %0d packets, host_valid %0d",
             sent_port0.size(), sent_port1.size(), sent_host.size(), sent_refill.size(), expected_events.size(),
             packets_logged, host_valid);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
