// Meter and counter engine

module meter_engine
  import mastiff_pkg::*;
#(
  parameter int EVENT_DEPTH_LOG2 = 12,
  parameter int DRAIN_RESERVE    = 2048,
  parameter int REUSE_RESERVE    = 48
) (
  input  logic                   clk,
  // The simulation checks also sample rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  meter_req_t             pkt,

  input  logic                   refill_valid,
  output logic                   refill_ready,
  input  logic [BUCKET_W-1:0]    refill_bucket,

  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic                   host_write,
  input  logic [BUCKET_W-1:0]    host_bucket,
  input  meter_record_t          host_record,

  input  logic                   profile_we,
  input  logic [5:0]             profile_index,
  input  logic [1:0]             profile_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            profile_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   range_we,
  input  logic                   range_trie,
  input  logic [5:0]             range_index,
  input  logic [5:0]             range_wdata,
  input  logic                   active_bank,

  input  logic                   reuse_valid,
  output logic                   reuse_ready,
  input  logic [BUCKET_W-1:0]    reuse_bucket,
  input  logic                   commit_pulse,
  input  logic                   old_epoch_empty,
  output logic                   reuse_pending,

  output logic [1:0]             dec_valid,
  input  logic [1:0]             dec_ready,
  output decision_t              dec,

  output logic                   event_rd_valid,
  output logic [35:0]            event_rd_data,
  input  logic                   event_pop,
  output logic [12:0]            event_count,
  output logic                   event_lost,

  output logic                   retire_valid,
  output logic                   retire_epoch,

  output logic                   sram_req_valid,
  output logic                   sram_req_write,
  output logic [SRAM_ADDR_W-1:0] sram_req_addr,
  output logic [SRAM_DATA_W-1:0] sram_req_wdata,
  output logic                   sram_req_pair,
  output logic [SRAM_DATA_W-1:0] sram_req_second_wdata,
  input  logic                   sram_rd_valid,
  input  logic [SRAM_DATA_W-1:0] sram_rd_data,

  output logic                   log_valid,
  output logic [1:0]             log_kind,
  output logic                   log_port,
  output logic [FRAME_NO_W-1:0]  log_frame_no,
  output logic                   log_epoch,
  output logic                   log_hit0,
  output logic [BUCKET_W-1:0]    log_bucket0,
  output logic                   log_hit1,
  output logic [BUCKET_W-1:0]    log_bucket1,
  output logic [LEN_W-1:0]       log_charge_len,
  output logic                   log_forward,
  output meter_record_t          log_record0,
  output meter_record_t          log_record1,
  output logic [1:0]             log_in_flight
);

  // At most six ops ahead of an op compute after its reads are issued, and one more entry can
  // arrive during its search, so eight entries per lane keep every record that it may need.
  localparam int OPS         = 4;
  localparam int OPS_W       = 2;
  localparam int TABLE_DEPTH = 8;
  localparam int PAIRS       = 8;
  localparam int PAIRS_W     = 3;
  localparam int BUNDLES     = 16;
  localparam int BUNDLES_W   = 4;
  localparam int REUSES      = 16;
  localparam int REUSES_W    = 4;
  localparam int EVENT_DEPTH = 1 << EVENT_DEPTH_LOG2;

  typedef struct packed {
    logic [1:0]                     kind;
    logic                           reuse;
    logic                           port;
    logic [FRAME_NO_W-1:0]          frame_no;
    logic                           epoch;
    logic [1:0]                     hit;
    logic [1:0][LOCAL_BUCKET_W-1:0] bucket;
    logic [LEN_W-1:0]               charge_len;
    logic [LEN_W-1:0]               cut_len;
    logic [2:0]                     words;
  } op_t;

  typedef struct packed {
    logic               count_only;
    logic [LEN_W-1:0]   charge;
    logic [TOKEN_W-1:0] increment;
    logic [TOKEN_W-1:0] burst;
    logic [TOKEN_W+1:0] headroom;
  } lane_profile_t;

  localparam int PROFILE_W = $bits(lane_profile_t);
  localparam int RECORD_W  = $bits(meter_record_t);

  typedef struct packed {
    logic             wrap;
    logic [3:0]       valid;
    logic [3:0][35:0] word;
  } bundle_t;

  // ---------------------------------------------------------------------------
  // Input holding registers

  logic                host_held;
  logic                host_held_write;
  logic [BUCKET_W-1:0] host_held_bucket;
  meter_record_t       host_held_record;
  logic                pkt_held;
  meter_req_t          pkt_held_req;

  assign host_ready   = !host_held;
  assign pkt_ready    = !pkt_held;

  // ---------------------------------------------------------------------------
  // Reuse list

  logic [BUCKET_W-1:0] reuse_list [REUSES];
  logic [REUSES_W:0]   reuse_count;
  logic [REUSES_W-1:0] reuse_head;
  logic [REUSES_W:0]   reuse_armed;
  logic                reuse_take;
  logic                reuse_start;

  assign reuse_ready = reuse_count != (REUSES_W + 1)'(REUSES);

  // ---------------------------------------------------------------------------
  // Op queue, from selection to compute

  op_t           op_queue      [OPS];
  meter_record_t op_host_record[OPS];
  logic [1:0][PROFILE_W-1:0] op_profile [OPS];
  logic [OPS_W-1:0] op_tail;
  logic [OPS_W-1:0] op_head;
  logic [OPS_W:0]   op_count;

  // selection
  logic          select;
  op_t           select_op;
  meter_record_t select_record;
  logic [1:0]    select_pairs;
  logic [1:0][LOCAL_BUCKET_W-1:0] select_bucket;
  logic          issue_free;
  logic          select_candidate;
  op_t           refill_op;
  logic          take_host;
  logic          take_pkt;

  // read issue
  logic [1:0]                     read_lanes;
  logic [1:0][LOCAL_BUCKET_W-1:0] read_bucket;
  logic                           second_read;
  logic                           refill_reading;
  logic [BUCKET_W-1:0]            second_bucket;

  // pair queue of write-backs
  logic [BUCKET_W-1:0] pair_bucket [PAIRS];
  meter_record_t      pair_record [PAIRS];
  logic [BUCKET_W-1:0] pair_front_bucket;
  meter_record_t      pair_front_record;
  logic [PAIRS_W-1:0] pair_head;
  logic [PAIRS_W-1:0] pair_tail;
  logic [PAIRS_W:0]   pair_count;
  logic [PAIRS_W+1:0] pairs_promised;
  logic               write_word;
  logic               write_issue;
  logic               read_issue;
  logic               last_read;
  logic               last_write;
  logic               pair_done;
  logic [PAIRS_W:0]   pair_push_count;
  logic [1:0]         lane_written;

  // events
  logic               bundle_wrap_memory  [BUNDLES];
  logic [3:0]         bundle_valid_memory [BUNDLES];
  logic [3:0][35:0]   bundle_word_memory  [BUNDLES];
  logic [BUNDLES_W-1:0] bundle_head;
  logic [BUNDLES_W-1:0] bundle_tail;
  logic [BUNDLES_W:0]   bundle_count;
  bundle_t            bundle;
  logic [6:0]         staged_words;
  logic               drain_room;
  logic               record_room;
  logic               fifo_full;

  // pipeline stage occupancy
  logic       prep_valid;
  logic       late_valid;
  logic       bundle_push;
  logic       comp_valid;
  logic       gather_done;
  logic [2:0] gather_count;

  logic [3:0] in_pipeline;
  assign in_pipeline = 4'(op_count) + 4'(prep_valid) + 4'(late_valid) + 4'(comp_valid) + 4'(bundle_push);

  // ---------------------------------------------------------------------------
  // Pick the next op into the candidate register

  logic          reuse_wait;
  logic          pkt_new_epoch;
  logic          load;
  op_t           next_op;
  logic [1:0]    next_pairs;
  logic          candidate_valid;
  op_t           candidate_op;
  meter_record_t candidate_record;
  logic [1:0]    candidate_pairs;
  logic          bundle_room;
  logic          pairs_room;
  logic          refill_room;

  // Run the reuse list once every old-epoch op has retired. New-epoch packet ops are held per
  // port in the lookup path while reuse_pending is high, never here, because holding the merged
  // stream would stop the other port's old-epoch ops behind a new-epoch op.
  assign pkt_new_epoch = pkt_held_req.epoch == active_bank;
  assign reuse_wait    = reuse_armed != '0;

  // Build the refill op
  always_comb begin
    refill_op        = '0;
    refill_op.kind   = OP_REFILL;
    refill_op.epoch  = active_bank;
    refill_op.hit    = refill_bucket[18] ? 2'b10 : 2'b01;
    refill_op.bucket = {2{refill_bucket[17:0]}};
    refill_op.words  = 3'd2;
  end

  // Load the candidate from host, reuse list or packet
  always_comb begin
    take_host   = 1'b0;
    take_pkt    = 1'b0;
    reuse_take  = 1'b0;
    next_op     = '0;
    next_pairs  = 2'd0;

    // A host read that waits for event room must not block the reuse list behind it.
    if (host_held && (host_held_write || record_room)) begin
      next_op.kind   = host_held_write ? OP_HOST_WRITE : OP_HOST_READ;
      next_op.epoch  = active_bank;
      next_op.hit    = host_held_bucket[18] ? 2'b10 : 2'b01;
      next_op.bucket = {2{host_held_bucket[17:0]}};
      next_op.words  = host_held_write ? 3'd0 : 3'd2;
      next_pairs     = host_held_write ? 2'd1 : 2'd0;
      take_host      = 1'b1;
    end else if (reuse_start) begin
      next_op.kind   = OP_HOST_WRITE;
      next_op.reuse  = 1'b1;
      next_op.epoch  = active_bank;
      next_op.hit    = reuse_list[reuse_head][18] ? 2'b10 : 2'b01;
      next_op.bucket = {2{reuse_list[reuse_head][17:0]}};
      next_op.words  = 3'd2;
      next_pairs     = 2'd1;
      reuse_take     = 1'b1;
    end else if (pkt_held) begin
      next_op.kind       = OP_PACKET;
      next_op.port       = pkt_held_req.port;
      next_op.frame_no   = pkt_held_req.frame_no;
      next_op.epoch      = pkt_held_req.epoch;
      next_op.hit        = {pkt_held_req.dst_hit, pkt_held_req.src_hit};
      next_op.bucket     = {pkt_held_req.dst_bucket, pkt_held_req.src_bucket};
      next_op.charge_len = pkt_held_req.charge_len;
      next_op.cut_len    = pkt_held_req.cut_len;
      next_op.words      = {pkt_held_req.src_hit && pkt_held_req.dst_hit,
                            pkt_held_req.src_hit != pkt_held_req.dst_hit, 1'b0};
      next_pairs         = 2'(pkt_held_req.src_hit) + 2'(pkt_held_req.dst_hit);
      take_pkt           = 1'b1;
    end

    load = (!candidate_valid || select_candidate) && (take_host || reuse_take || take_pkt);
  end

  // A refill takes the issue slot straight from the walker, ahead of the candidate, so it waits
  // only for the op that is issuing its reads. The room flags are one cycle old, so each keeps a
  // margin for the op that may be selected in the cycle they are computed.
  assign issue_free       = (read_lanes == 2'b00) && (op_count != (OPS_W + 1)'(OPS)) && bundle_room;
  assign refill_ready     = issue_free && refill_room;
  assign select           = (refill_valid && refill_ready) || select_candidate;
  assign select_candidate = issue_free && pairs_room && !refill_valid && candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      bundle_room     <= 1'b0;
      pairs_room      <= 1'b0;
      refill_room     <= 1'b0;
    end else begin
      if (load)                  candidate_valid <= 1'b1;
      else if (select_candidate) candidate_valid <= 1'b0;
      bundle_room    <= 5'(bundle_count) + 5'(in_pipeline) + 5'd1 < 5'(BUNDLES);
      pairs_room     <= (PAIRS_W + 2)'(pairs_promised) + (PAIRS_W + 2)'(4) <= (PAIRS_W + 2)'(PAIRS);
      refill_room    <= (PAIRS_W + 2)'(pairs_promised) + (PAIRS_W + 2)'(3) <= (PAIRS_W + 2)'(PAIRS);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_op     <= next_op;
      candidate_record <= host_held_record;
      candidate_pairs  <= next_pairs;
    end
  end

  assign select_op     = refill_valid ? refill_op : candidate_op;
  assign select_record = candidate_record;
  assign select_pairs  = refill_valid ? 2'd1 : candidate_pairs;
  assign select_bucket = select_op.bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_held   <= 1'b0;
      pkt_held    <= 1'b0;
    end else begin
      if (host_valid && host_ready)     host_held <= 1'b1;
      else if (load && take_host)      host_held <= 1'b0;
      if (pkt_valid && pkt_ready)       pkt_held <= 1'b1;
      else if (load && take_pkt)       pkt_held <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check the hold upstream
  always @(posedge clk) begin
    if (rst_n && load && take_pkt && pkt_new_epoch &&
        (reuse_wait || (commit_pulse && reuse_count != '0)))
      $error("meter_engine: new-epoch frame %0d of port %0d taken before the reuse list ran",
             pkt_held_req.frame_no, pkt_held_req.port);
  end
`endif

  always_ff @(posedge clk) begin
    if (host_valid && host_ready) begin
      host_held_write  <= host_write;
      host_held_bucket <= host_bucket;
      host_held_record <= host_record;
    end
    if (pkt_valid && pkt_ready) pkt_held_req <= pkt;
  end

  // Keep the reuse list and arm it at a commit
  logic [REUSES_W:0] reuse_armed_next;

  always_comb begin
    reuse_armed_next = reuse_armed - (REUSES_W + 1)'(load && reuse_take);
    if (commit_pulse) reuse_armed_next = reuse_count - (REUSES_W + 1)'(load && reuse_take);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reuse_count <= '0;
      reuse_head  <= '0;
      reuse_armed <= '0;
    end else begin
      reuse_count <= reuse_count + (REUSES_W + 1)'(reuse_valid && reuse_ready)
                                 - (REUSES_W + 1)'(load && reuse_take);
      if (load && reuse_take) reuse_head <= reuse_head + 1'b1;
      reuse_armed <= reuse_armed_next;
    end
  end

  // Register the list start, because the armed count and the epoch flag otherwise run through
  // the op selection into the candidate register in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reuse_start <= 1'b0;
    else        reuse_start <= reuse_armed_next != '0 && old_epoch_empty;
  end

  always_ff @(posedge clk) begin
    if (reuse_valid && reuse_ready) reuse_list[REUSES_W'(reuse_head + reuse_count[REUSES_W-1:0])] <= reuse_bucket;
  end

  // ---------------------------------------------------------------------------
  // Push selected ops and issue SRAM requests

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_tail        <= '0;
      op_head        <= '0;
      op_count       <= '0;
      read_lanes     <= '0;
      second_read    <= 1'b0;
      refill_reading <= 1'b0;
      pair_head      <= '0;
      pair_count     <= '0;
      write_word     <= 1'b0;
      sram_req_valid <= 1'b0;
      sram_req_write <= 1'b0;
      sram_req_pair  <= 1'b0;
    end else begin
      op_count <= op_count + (OPS_W + 1)'(select) - (OPS_W + 1)'(gather_done);
      if (select)      op_tail <= op_tail + 1'b1;
      if (gather_done) op_head <= op_head + 1'b1;

      // The second read of a record goes ahead of writes, so a record is never read torn. A
      // change of direction waits one free cycle, because the SRAM and the FPGA would otherwise
      // both drive the data bus for up to 2 ns. To save turns, reads go on ahead of queued writes
      // while the bus is reading, and a refill reads ahead of them to keep its pacing.
      sram_req_valid <= 1'b0;
      sram_req_write <= 1'b0;
      sram_req_pair  <= 1'b0;
      if (second_read) begin
        sram_req_valid <= 1'b1;
        sram_req_addr  <= {second_bucket, 1'b1};
        second_read    <= 1'b0;
      end else if (write_issue) begin
        sram_req_valid <= 1'b1;
        sram_req_write <= 1'b1;
        sram_req_addr  <= {pair_front_bucket, write_word};
        sram_req_wdata <= write_word ? record_word1(pair_front_record)
                                     : record_word0(pair_front_record);
        sram_req_pair  <= !write_word;
        sram_req_second_wdata <= record_word1(pair_front_record);
        write_word     <= !write_word;
        if (write_word) pair_head <= pair_head + 1'b1;
      end else if (read_issue) begin
        sram_req_valid <= 1'b1;
        if (read_lanes[0]) begin
          sram_req_addr  <= {1'b0, read_bucket[0], 1'b0};
          second_bucket  <= {1'b0, read_bucket[0]};
          read_lanes[0]  <= 1'b0;
        end else begin
          sram_req_addr  <= {1'b1, read_bucket[1], 1'b0};
          second_bucket  <= {1'b1, read_bucket[1]};
          read_lanes[1]  <= 1'b0;
        end
        second_read <= 1'b1;
      end

      if (select) begin
        read_lanes     <= select_op.words == 3'd0 ? 2'b00 : select_op.hit;
        refill_reading <= select_op.kind == OP_REFILL;
      end
      pair_count <= pair_count - (PAIRS_W + 1)'(pair_done) + pair_push_count;
    end
  end

  // Pick the direction of the next request
  assign last_read   = sram_req_valid && !sram_req_write;
  assign last_write  = sram_req_valid && sram_req_write;
  // Word 1 of a record always takes the cycle after word 0, because the SRAM controller writes it
  // there from its own copy. A refill selected with word 0 therefore reads after word 1.
  assign write_issue = !second_read && pair_count != '0 && !last_read &&
                       (write_word || !(refill_reading && read_lanes != 2'b00));
  assign read_issue  = !second_read && read_lanes != 2'b00 &&
                       (last_read || (!last_write && (pair_count == '0 || refill_reading)));
  assign pair_done   = write_issue && write_word;
  assign pair_front_bucket = pair_bucket[pair_head];
  assign pair_front_record = pair_record[pair_head];

  always_ff @(posedge clk) begin
    if (select) begin
      op_queue[op_tail]       <= select_op;
      op_host_record[op_tail] <= select_record;
      read_bucket             <= select_op.bucket;
    end
  end

  // ---------------------------------------------------------------------------
  // Look up the profile of each lane, four cycles behind selection

  logic                    look1_valid;
  logic [OPS_W-1:0]        look1_slot;
  logic                    look1_bank;
  logic [1:0][5:0]         look1_range;
  logic [LEN_W-1:0]        look1_len;
  logic                    look2_valid;
  logic [OPS_W-1:0]        look2_slot;
  logic                    look2_bank;
  logic [LEN_W-1:0]        look2_len;
  logic                    look3_valid;
  logic [OPS_W-1:0]        look3_slot;
  logic [LEN_W-1:0]        look3_len;
  logic                    look4_valid;
  logic [OPS_W-1:0]        look4_slot;
  logic [1:0][PROFILE_W-1:0] look_profile;
  logic [1:0][PROFILE_W-1:0] look4_profile;

  function automatic lane_profile_t derive_profile(logic [24:0] word0, logic [18:0] word1,
                                                   logic [LEN_W-1:0] length);
    lane_profile_t derived;
    logic [3:0]    shift;
    logic [26:0]   rounded;
    shift              = word0[22:19];
    rounded            = 27'(length) + ((27'd1 << shift) - 27'd1);
    derived.count_only = word0[24];
    derived.charge     = word0[23] ? LEN_W'(rounded >> shift) : LEN_W'(1);
    derived.burst      = word0[18:0];
    derived.increment  = word1;
    derived.headroom   = {2'b00, word0[18:0]} - {2'b00, word1};
    return derived;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look1_valid <= 1'b0;
      look2_valid <= 1'b0;
      look3_valid <= 1'b0;
      look4_valid <= 1'b0;
    end else begin
      look1_valid <= select && select_op.words != 3'd0;
      look2_valid <= look1_valid;
      look3_valid <= look2_valid;
      look4_valid <= look3_valid;
    end
  end

  always_ff @(posedge clk) begin
    look1_slot  <= op_tail;
    look1_bank  <= select_op.epoch;
    look1_range <= {select_bucket[1][17:12], select_bucket[0][17:12]};
    look1_len   <= select_op.charge_len;
    look2_slot  <= look1_slot;
    look2_bank  <= look1_bank;
    look2_len   <= look1_len;
    look3_slot  <= look2_slot;
    look3_len   <= look2_len;
    look4_slot    <= look3_slot;
    look4_profile <= look_profile;
    if (look4_valid) op_profile[look4_slot] <= look4_profile;
  end

  // ---------------------------------------------------------------------------
  // Gather read data for the op at the head of the queue

  op_t                      head_op;
  logic [2:0][35:0]         gather_word;
  logic [3:0][35:0]         arrived;
  logic                     head_present;

  assign head_op      = op_queue[op_head];
  assign head_present = op_count != '0;
  assign gather_done  = head_present &&
                        ((head_op.words == 3'd0) || (sram_rd_valid && gather_count + 3'd1 == head_op.words));

  always_comb begin
    arrived = {sram_rd_data, gather_word};
    if (gather_count == 3'd0) arrived[0] = sram_rd_data;
    if (gather_count == 3'd1) arrived[1] = sram_rd_data;
    if (gather_count == 3'd2) arrived[2] = sram_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else if (sram_rd_valid) begin
      gather_count <= gather_done ? 3'd0 : gather_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_rd_valid && gather_count < 3'd3) gather_word[gather_count[1:0]] <= sram_rd_data;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && sram_rd_valid && !(head_present && gather_count < head_op.words))
      $error("meter_engine: read data with no op waiting for it");
  end
`endif

  // ---------------------------------------------------------------------------
  // Prep and compute

  op_t                       prep_op;
  meter_record_t             prep_host_record;
  logic [1:0][LOCAL_BUCKET_W-1:0] prep_bucket;
  op_t                       late_op;
  meter_record_t             late_host_record;
  logic [1:0][LOCAL_BUCKET_W-1:0] late_bucket;
  // The word count is not needed after the gather.
  /* verilator lint_off UNUSEDSIGNAL */
  op_t                       comp_op;
  /* verilator lint_on UNUSEDSIGNAL */
  meter_record_t             comp_host_record;
  logic [1:0][LOCAL_BUCKET_W-1:0] comp_bucket;
  logic                      comp_drain_room;
  logic [1:0]                comp_writes;
  logic                      comp_lane;
  logic [1:0]                conform;
  logic                      forward;
  logic [1:0][RECORD_W-1:0]  current;
  logic [1:0][RECORD_W-1:0]  result;
  logic [1:0]                hit_wrap;
  logic [1:0]                drop_wrap;
  logic [1:0]                hit_drain;
  logic [1:0]                drop_drain;
  logic [1:0]                comp_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      late_valid <= 1'b0;
      comp_valid <= 1'b0;
    end else begin
      prep_valid <= gather_done;
      late_valid <= prep_valid;
      comp_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_done) begin
      prep_op          <= head_op;
      prep_host_record <= op_host_record[op_head];
    end
    if (prep_valid) begin
      late_op          <= prep_op;
      late_host_record <= prep_host_record;
    end
    if (late_valid) begin
      comp_op          <= late_op;
      comp_host_record <= late_host_record;
      comp_drain_room  <= drain_room;
    end
  end

  assign prep_bucket = prep_op.bucket;
  assign late_bucket = late_op.bucket;
  assign comp_bucket = comp_op.bucket;
  assign comp_lane   = comp_op.hit[1] && !comp_op.hit[0];
  assign comp_writes = comp_op.kind == OP_HOST_READ ? 2'b00 : comp_op.hit;
  assign forward     = (!comp_op.hit[0] || conform[0]) && (!comp_op.hit[1] || conform[1]);
  assign lane_written = comp_valid ? comp_writes : 2'b00;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    // Keep the tables in LUT RAM, because block RAM is left for the event FIFO.
    (* ram_style = "distributed" *) logic [5:0]  range_memory  [128];
    (* ram_style = "distributed" *) logic [24:0] profile_word0 [128];
    (* ram_style = "distributed" *) logic [18:0] profile_word1 [128];
    logic [5:0]    profile_index_q;
    logic [24:0]   word0_q;
    logic [18:0]   word1_q;
    lane_profile_t prep_profile;
    meter_record_t prep_sram;
    lane_profile_t late_profile;
    meter_record_t late_sram;
    lane_profile_t comp_profile;
    meter_record_t comp_found;
    meter_record_t search_record;
    logic          search_stale;
    logic          comp_found_in_flight;
    meter_record_t lane_current;
    meter_record_t lane_result;

    // Start both banks at zero, as the configured device does, so a four-state simulation
    // reads no unknown profile before the first commit.
    initial begin
      for (int index = 0; index < 128; index++) begin
        range_memory[index]  = '0;
        profile_word0[index] = '0;
        profile_word1[index] = '0;
      end
    end

    // Host writes go to the shadow bank. Each lane has its own copy of the profile table so that
    // both buckets of a packet op are looked up together.
    always_ff @(posedge clk) begin
      if (range_we && range_trie == 1'(lane))
        range_memory[{!active_bank, range_index}] <= range_wdata;
      if (profile_we && profile_word == 2'd0)
        profile_word0[{!active_bank, profile_index}] <=
          {profile_wdata[31], profile_wdata[30], profile_wdata[27:24], profile_wdata[18:0]};
      if (profile_we && profile_word == 2'd1)
        profile_word1[{!active_bank, profile_index}] <= profile_wdata[18:0];
    end

    // Read range, then profile
    always_ff @(posedge clk) begin
      profile_index_q <= range_memory[{look1_bank, look1_range[lane]}];
      word0_q         <= profile_word0[{look2_bank, profile_index_q}];
      word1_q         <= profile_word1[{look2_bank, profile_index_q}];
    end

    assign look_profile[lane] = derive_profile(word0_q, word1_q, look3_len);

    // Split the gathered words by lane
    always_ff @(posedge clk) begin
      if (gather_done) begin
        prep_profile <= op_profile[op_head][lane];
        if (lane == 0 || !head_op.hit[0]) prep_sram <= record_from_words(arrived[0], arrived[1]);
        else                              prep_sram <= record_from_words(arrived[2], arrived[3]);
      end
    end

    meter_inflight #(
      .DEPTH (TABLE_DEPTH)
    ) inflight (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (lane_written[lane]),
      .push_bucket   (comp_bucket[lane]),
      .push_record   (lane_result),
      .search_bucket    (prep_bucket[lane]),
      .search_computing (comp_valid && comp_writes[lane] && comp_bucket[lane] == prep_bucket[lane]),
      .miss_record      (late_sram),
      .search_record    (search_record),
      .search_stale     (search_stale)
    );

    always_ff @(posedge clk) begin
      if (prep_valid) begin
        late_profile <= prep_profile;
        late_sram    <= prep_sram;
      end
      if (late_valid) begin
        comp_profile         <= late_profile;
        comp_found           <= search_record;
        comp_found_in_flight <= search_stale;
      end
    end

    assign comp_in_flight[lane] = comp_found_in_flight;

`ifndef SYNTHESIS
    // Ops that read reach the table at least two cycles after the op before them, because each
    // returns two words and a new op is selected only after the last read pair of the previous
    // one has started. So the op in compute is never the newest writer of a bucket whose search
    // is ending, and compute needs no bypass. A host write reads nothing and is exempt.
    always @(posedge clk) begin
      if (rst_n && late_valid && late_op.hit[lane] && late_op.words != 3'd0 &&
          comp_valid && comp_writes[lane] && comp_bucket[lane] == late_bucket[lane])
        $error("meter_engine: bucket %0d looked up while its newest value is in compute", lane);
    end
`endif

    meter_lane arithmetic (
      .kind        (comp_op.kind),
      .reuse       (comp_op.reuse),
      .hit         (comp_op.hit[lane]),
      .found       (comp_found),
      .host_record (comp_host_record),
      .count_only  (comp_profile.count_only),
      .charge      (comp_profile.charge),
      .increment   (comp_profile.increment),
      .burst       (comp_profile.burst),
      .headroom    (comp_profile.headroom),
      .drain_room  (comp_drain_room),
      .forward     (forward),
      .conform     (conform[lane]),
      .current     (lane_current),
      .result      (lane_result),
      .hit_wrap    (hit_wrap[lane]),
      .drop_wrap   (drop_wrap[lane]),
      .hit_drain   (hit_drain[lane]),
      .drop_drain  (drop_drain[lane])
    );

    assign current[lane] = lane_current;
    assign result[lane]  = lane_result;
  end

  // Collect the events of the op
  always_comb begin
    logic [BUCKET_W-1:0] bucket;
    bundle = '0;
    bucket = {comp_lane, comp_bucket[comp_lane]};
    case (comp_op.kind)
      OP_PACKET: begin
        bundle.wrap    = 1'b1;
        bundle.valid   = {drop_wrap[1], hit_wrap[1], drop_wrap[0], hit_wrap[0]};
        bundle.word[0] = {EVENT_WRAP, 12'd0, 1'b0, 1'b0, comp_bucket[0]};
        bundle.word[1] = {EVENT_WRAP, 12'd0, 1'b1, 1'b0, comp_bucket[0]};
        bundle.word[2] = {EVENT_WRAP, 12'd0, 1'b0, 1'b1, comp_bucket[1]};
        bundle.word[3] = {EVENT_WRAP, 12'd0, 1'b1, 1'b1, comp_bucket[1]};
      end
      OP_REFILL: begin
        bundle.valid[0] = hit_drain[comp_lane];
        bundle.word[0]  = {EVENT_DRAIN, 12'd0, 1'b0, bucket};
        bundle.valid[1] = drop_drain[comp_lane];
        bundle.word[1]  = {EVENT_DRAIN, 12'd0, 1'b1, bucket};
      end
      default: begin
        if (comp_op.kind == OP_HOST_READ || comp_op.reuse) begin
          bundle.valid   = 4'b0111;
          bundle.word[0] = {EVENT_RECORD, 13'd0, bucket};
          bundle.word[1] = record_word0(current[comp_lane]);
          bundle.word[2] = record_word1(current[comp_lane]);
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register the compute result

  // The in-flight table takes the result at once. Everything else takes it a cycle later, to
  // keep the write-back and log paths out of the compute step.
  logic                           done_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t                            done_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           done_forward;
  logic                           done_lane;
  logic [1:0]                     done_written;
  logic [1:0][RECORD_W-1:0]       done_result;
  logic [1:0][LOCAL_BUCKET_W-1:0] done_bucket;
  logic [1:0]                     done_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid   <= 1'b0;
      done_written <= 2'b00;
    end else begin
      done_valid   <= comp_valid;
      done_written <= lane_written;
    end
  end

  always_ff @(posedge clk) begin
    done_op      <= comp_op;
    done_forward <= forward;
    done_lane    <= comp_lane;
    done_result  <= result;
    done_in_flight <= comp_in_flight;
  end

  assign done_bucket = done_op.bucket;

  // Keep reuse_pending high from the commit pulse until the last reuse op has been computed, so
  // busy clears only after its RECORD event is staged. It is registered because it runs to the
  // lookup path and the commit sequencer on the far side of the core.
  logic [REUSES_W:0] reuse_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reuse_running <= '0;
      reuse_pending <= 1'b0;
    end else begin
      reuse_running <= reuse_running + (REUSES_W + 1)'(load && reuse_take)
                                     - (REUSES_W + 1)'(done_valid && done_op.reuse);
      reuse_pending <= reuse_wait || reuse_running != '0 || (commit_pulse && reuse_count != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue the write-backs

  logic [PAIRS_W-1:0] pair_second;
  assign pair_push_count = (PAIRS_W + 1)'(done_written[0]) + (PAIRS_W + 1)'(done_written[1]);
  assign pair_second     = pair_tail + PAIRS_W'(done_written[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tail      <= '0;
      pairs_promised <= '0;
    end else begin
      pair_tail      <= pair_tail + PAIRS_W'(pair_push_count);
      pairs_promised <= pairs_promised + (select ? (PAIRS_W + 2)'(select_pairs) : '0)
                                       - (PAIRS_W + 2)'(pair_done);
    end
  end

  always_ff @(posedge clk) begin
    if (done_written[0]) begin
      pair_bucket[pair_tail] <= {1'b0, done_bucket[0]};
      pair_record[pair_tail] <= done_result[0];
    end
    if (done_written[1]) begin
      pair_bucket[pair_second] <= {1'b1, done_bucket[1]};
      pair_record[pair_second] <= done_result[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions, retire and log

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid    <= 2'b00;
      retire_valid <= 1'b0;
      log_valid    <= 1'b0;
    end else begin
      dec_valid    <= 2'b00;
      if (done_valid && done_op.kind == OP_PACKET) dec_valid[done_op.port] <= 1'b1;
      retire_valid <= done_valid && done_op.kind == OP_PACKET;
      log_valid    <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec.frame_no   <= done_op.frame_no;
    dec.forward    <= done_forward;
    dec.cut_len    <= done_op.cut_len;
    retire_epoch   <= done_op.epoch;

    log_kind       <= done_op.kind;
    log_port       <= done_op.port;
    log_frame_no   <= done_op.frame_no;
    log_epoch      <= done_op.epoch;
    log_charge_len <= done_op.charge_len;
    log_forward    <= done_op.kind == OP_PACKET && done_forward;
    if (done_op.kind == OP_PACKET) begin
      log_hit0    <= done_op.hit[0];
      log_bucket0 <= {1'b0, done_bucket[0]};
      log_record0 <= done_op.hit[0] ? done_result[0] : '0;
      log_hit1    <= done_op.hit[1];
      log_bucket1 <= {1'b1, done_bucket[1]};
      log_record1 <= done_op.hit[1] ? done_result[1] : '0;
      log_in_flight <= done_op.hit & done_in_flight;
    end else begin
      log_hit0    <= 1'b1;
      log_bucket0 <= {done_lane, done_bucket[done_lane]};
      log_record0 <= done_result[done_lane];
      log_hit1    <= 1'b0;
      log_bucket1 <= '0;
      log_record1 <= '0;
      log_in_flight <= {1'b0, done_in_flight[done_lane]};
    end
  end

  // ---------------------------------------------------------------------------
  // Event staging and FIFO

  logic                 serial_loaded;
  logic                 serial_wrap;
  logic [3:0]           serial_valid;
  logic [3:0][35:0]     serial_bundle;
  logic [1:0]           serial_index;
  logic                 serial_word;
  logic [31:0]          lost_count;
  logic                 lost_pending;
  logic                 fifo_write;
  logic [35:0]          fifo_data;
  logic [EVENT_DEPTH_LOG2:0] fifo_count;
  logic                 outside_room;
  logic                 word_blocked;
  logic [35:0]          serial_data;

  bundle_t bundle_late;

  // Register the events of the op before staging them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bundle_push <= 1'b0;
    else        bundle_push <= comp_valid && (bundle.valid != 4'b0000);
  end

  always_ff @(posedge clk) begin
    bundle_late <= bundle;
  end

  always_ff @(posedge clk) begin
    if (bundle_push) begin
      bundle_wrap_memory[bundle_tail]  <= bundle_late.wrap;
      bundle_valid_memory[bundle_tail] <= bundle_late.valid;
      bundle_word_memory[bundle_tail]  <= bundle_late.word;
    end
  end

  always_comb begin
    serial_index = 2'd0;
    for (int index = 3; index >= 0; index--)
      if (serial_valid[index]) serial_index = 2'(index);
  end
  assign serial_word = serial_loaded && serial_valid != 4'b0000;

  // The top REUSE_RESERVE words belong to the RECORD events of the reuse list. A wrap or a lost
  // count never enters them, and host reads and drains keep out of them at issue, so the list
  // never waits for room.
  assign outside_room = fifo_count < (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH - REUSE_RESERVE);
  assign serial_data  = serial_bundle[serial_index];
  assign word_blocked = fifo_full || (serial_wrap && !outside_room);

  // Write one word per cycle. A lost count is reported ahead of the next event once there is room.
  always_comb begin
    fifo_write = 1'b0;
    fifo_data  = serial_data;
    if (lost_pending && outside_room) begin
      fifo_write = 1'b1;
      fifo_data  = {EVENT_LOST, lost_count};
    end else if (serial_word && !word_blocked) begin
      fifo_write = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_head   <= '0;
      bundle_tail   <= '0;
      bundle_count  <= '0;
      serial_loaded <= 1'b0;
      serial_wrap   <= 1'b0;
      serial_valid  <= '0;
      lost_count    <= '0;
      lost_pending  <= 1'b0;
      event_lost    <= 1'b0;
      staged_words  <= '0;
      drain_room    <= 1'b0;
      record_room   <= 1'b0;
    end else begin
      logic serial_pop;
      logic word_out;
      serial_pop = 1'b0;
      word_out   = 1'b0;
      event_lost <= 1'b0;

      if (bundle_push) bundle_tail <= bundle_tail + 1'b1;

      if (lost_pending && outside_room) begin
        lost_count   <= '0;
        lost_pending <= 1'b0;
      end else if (serial_word) begin
        word_out = 1'b1;
        serial_valid[serial_index] <= 1'b0;
        if (word_blocked) begin
          lost_count   <= lost_count + 1'b1;
          lost_pending <= 1'b1;
          event_lost   <= 1'b1;
        end
        if ((serial_valid & ~(4'b0001 << serial_index)) == 4'b0000) serial_loaded <= 1'b0;
      end

      if ((!serial_loaded || (word_out && (serial_valid & ~(4'b0001 << serial_index)) == 4'b0000))
          && bundle_count != '0) begin
        serial_pop    = 1'b1;
        serial_loaded <= 1'b1;
        serial_wrap   <= bundle_wrap_memory[bundle_head];
        serial_valid  <= bundle_valid_memory[bundle_head];
        serial_bundle <= bundle_word_memory[bundle_head];
        bundle_head   <= bundle_head + 1'b1;
      end
      bundle_count <= bundle_count + (BUNDLES_W + 1)'(bundle_push) - (BUNDLES_W + 1)'(serial_pop);

      staged_words <= staged_words
                    + (bundle_push ? 7'(bundle_late.valid[0]) + 7'(bundle_late.valid[1])
                                   + 7'(bundle_late.valid[2]) + 7'(bundle_late.valid[3]) : 7'd0)
                    - 7'(word_out);

      // Drains stay below the drain line, so the reserve above it can hold every wrap that a
      // drain backlog builds up while the host meets its harvest duty.
      drain_room  <= 32'(fifo_count) + 32'(staged_words) + 32'd8
                   < 32'(EVENT_DEPTH - DRAIN_RESERVE - REUSE_RESERVE);
      // Host record reads take about 48 words above the drain line, the share that the wrap
      // reserve allows for, and otherwise wait for a harvest.
      record_room <= 32'(fifo_count) + 32'(staged_words)
                   < 32'(EVENT_DEPTH - DRAIN_RESERVE - REUSE_RESERVE + 48);
    end
  end

  meter_event_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (EVENT_DEPTH_LOG2)
  ) events (
    .clk    (clk),
    .rst_n  (rst_n),
    .wvalid (fifo_write),
    .wdata  (fifo_data),
    .full   (fifo_full),
    .rvalid (event_rd_valid),
    .rdata  (event_rd_data),
    .rready (event_pop),
    .count  (fifo_count)
  );

  assign event_count = 13'(fifo_count);

  // Decisions are never held back. A forwarder that is not ready loses the decision and counts
  // the frame when it finds the gap in frame numbers.
  logic unused_ready;
  assign unused_ready = ^dec_ready;

endmodule
