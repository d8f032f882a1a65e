// Dropped-header sampler

module header_sampler
  import mastiff_pkg::*;
(
  input  logic            tx_clk,
  input  logic            tx_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,

  // drop streams, index 0 for port 0 and 1 for port 2
  input  logic [1:0]      drop_valid,
  input  logic [1:0]      drop_first,
  input  logic [1:0]      drop_last,
  input  logic [1:0][7:0] drop_data,
  input  logic [1:0][1:0] drop_reason,
  input  logic [1:0]      drop_cut,

  // register window, core_clk
  input  logic [4:0]      host_read_addr,
  output logic [31:0]     host_rdata,
  input  logic            host_write,
  input  logic [4:0]      host_write_addr,
  input  logic [1:0]      host_wdata
);

  localparam int SLOTS_LOG2 = 10;
  localparam int SLOTS      = 1 << SLOTS_LOG2;
  localparam int LANES      = 32;
  localparam int TAIL_LANE  = 28;
  localparam int LOST_W     = 4;

  localparam logic [4:0] OFFSET_CONTROL = REG_SAMPLE_CONTROL[4:0];
  localparam logic [4:0] OFFSET_COUNT   = REG_SAMPLE_COUNT[4:0];
  localparam logic [4:0] OFFSET_LOST    = REG_SAMPLE_LOST[4:0];
  localparam logic [4:0] OFFSET_TIME    = REG_SAMPLE_TIME[4:0];
  localparam logic [4:0] OFFSET_POP     = REG_SAMPLE_POP[4:0];
  localparam logic [4:0] OFFSET_INFO    = REG_SAMPLE_INFO[4:0];
  localparam logic [4:0] OFFSET_STAMP   = REG_SAMPLE_STAMP[4:0];

  function automatic logic [SLOTS_LOG2:0] to_gray(logic [SLOTS_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [SLOTS_LOG2:0] from_gray(logic [SLOTS_LOG2:0] value);
    logic [SLOTS_LOG2:0] result;
    result[SLOTS_LOG2] = value[SLOTS_LOG2];
    for (int i = SLOTS_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [15:0] half_from_gray(logic [15:0] value);
    logic [15:0] result;
    result[15] = value[15];
    for (int i = 14; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [LOST_W-1:0] lost_from_gray(logic [LOST_W-1:0] value);
    logic [LOST_W-1:0] result;
    result[LOST_W-1] = value[LOST_W-1];
    for (int i = LOST_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Reset both sides together, so the pointers never disagree. Either domain's reset
  // therefore empties the sampler.
  logic write_rst_n, read_rst_n;

  reset_sync write_reset (.clk(tx_clk),   .arst_n(tx_rst_n && core_rst_n), .rst_n(write_rst_n));
  reset_sync read_reset  (.clk(core_clk), .arst_n(tx_rst_n && core_rst_n), .rst_n(read_rst_n));

  // enable from the core side
  logic enable;
  logic enable_tx;

  sync_bit enable_sync (.clk(tx_clk), .d(enable), .q(enable_tx));

  // time counter
  logic [31:0] time_count, time_gray;

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      time_count <= '0;
      time_gray  <= '0;
    end else begin
      time_count <= time_count + 1'b1;
      time_gray  <= time_count ^ (time_count >> 1);
    end
  end

  // Register the drop streams at the sampler, because its logic is placed between the forwarders
  // of both pairs and the routes from them are long. The stamp is taken from the time counter a
  // cycle late to match, so it stays the cycle in which the forwarder presented the first byte.
  logic [1:0]      drop_valid_q, drop_first_q, drop_last_q, drop_cut_q;
  logic [1:0][7:0] drop_data_q;
  logic [1:0][1:0] drop_reason_q;
  logic [31:0]     time_delayed;

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      drop_valid_q  <= '0;
      drop_first_q  <= '0;
      drop_last_q   <= '0;
      drop_cut_q    <= '0;
      drop_data_q   <= '0;
      drop_reason_q <= '0;
      time_delayed  <= '0;
    end else begin
      drop_valid_q  <= drop_valid;
      drop_first_q  <= drop_first;
      drop_last_q   <= drop_last;
      drop_cut_q    <= drop_cut;
      drop_data_q   <= drop_data;
      drop_reason_q <= drop_reason;
      time_delayed  <= time_count;
    end
  end

  // read pointer from the core side
  logic [SLOTS_LOG2:0] read_gray;
  logic [SLOTS_LOG2:0] read_ptr_tx;

  (* async_reg = "true" *) logic [SLOTS_LOG2:0] read_gray_meta, read_gray_tx;

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_meta <= '0;
      read_gray_tx   <= '0;
      read_ptr_tx    <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_tx   <= read_gray_meta;
      read_ptr_tx    <= from_gray(read_gray_tx);
    end
  end

  // slot allocation, port 0 first
  logic [SLOTS_LOG2:0] alloc_ptr, commit_ptr, commit_gray;
  logic [1:0]          start, accept, refuse, busy;
  logic                full, one_left;

  always_comb begin
    start     = drop_valid_q & drop_first_q;
    accept[0] = start[0] && enable_tx && !busy[0] && !full;
    accept[1] = start[1] && enable_tx && !busy[1] && !full && !(accept[0] && one_left);
    refuse    = start & ~accept & {2{enable_tx}};
  end

  // Prepare the full flags for each number of slots taken this cycle, by comparing the
  // allocation pointer with marks taken from the read pointer a cycle earlier. A released
  // slot is therefore offered two cycles late, which only errs towards full.
  logic [3:0][SLOTS_LOG2:0] full_mark;
  logic [2:0]               full_after, one_left_after;
  logic [1:0]               taken;

  assign taken = 2'(accept[0]) + 2'(accept[1]);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      full_after[n]     = alloc_ptr == full_mark[n];
      one_left_after[n] = alloc_ptr == full_mark[n+1];
    end
  end

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int n = 0; n < 4; n++) full_mark[n] <= (SLOTS_LOG2 + 1)'(SLOTS - n);
      full      <= 1'b0;
      one_left  <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        full_mark[n] <= (read_ptr_tx ^ (SLOTS_LOG2 + 1)'(SLOTS)) - (SLOTS_LOG2 + 1)'(n);
      end
      full     <= full_after[taken];
      one_left <= one_left_after[taken];
    end
  end

  // stream state
  logic [1:0]            receiving;
  logic [1:0]            kept;
  logic [1:0]            lane_pending;
  logic [1:0]            end_pending;
  logic [1:0]            cut;
  logic [SLOTS_LOG2-1:0] slot       [2];
  logic [6:0]            position   [2];
  logic [7:0]            byte_low   [2];
  logic [15:0]           lane_data  [2];
  logic [4:0]            lane_index [2];
  logic [4:0]            burst_from [2];
  logic [7:0]            tail       [2][8];
  logic [31:0]           stamp      [2];
  logic [1:0]            reason     [2];
  logic [6:0]            length     [2];

  assign busy = receiving | lane_pending | end_pending;

  // The two ports take turns at the write port, which is enough because a port completes
  // a lane at most every other cycle.
  logic turn;

  // Collect a refused sample too, but write nothing of it, so the byte path does not wait for
  // the allocation. The position returns to 0 when a sample closes, so a new sample starts from
  // the register without a select on open.
  logic [1:0] open, take_byte;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      open[s]      = start[s] && !busy[s];
      take_byte[s] = drop_valid_q[s] && (open[s] || receiving[s]);
    end
  end

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      receiving    <= '0;
      kept         <= '0;
      lane_pending <= '0;
      end_pending  <= '0;
      cut          <= '0;
      for (int s = 0; s < 2; s++) begin
        slot[s]       <= '0;
        position[s]   <= '0;
        byte_low[s]   <= '0;
        lane_data[s]  <= '0;
        lane_index[s] <= '0;
        burst_from[s] <= '0;
        for (int b = 0; b < 8; b++) tail[s][b] <= '0;
        stamp[s]      <= '0;
        reason[s]     <= '0;
        length[s]     <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        // hand the write port back on this port's turn
        if (turn == 1'(s)) begin
          if (lane_pending[s])     lane_pending[s] <= 1'b0;
          else if (end_pending[s]) end_pending[s]  <= 1'b0;
        end

        // open a sample
        if (open[s]) begin
          receiving[s] <= 1'b1;
          kept[s]      <= accept[s];
          slot[s]      <= alloc_ptr[SLOTS_LOG2-1:0] + SLOTS_LOG2'(s == 1 && accept[0]);
          stamp[s]     <= time_delayed;
          reason[s]    <= drop_reason_q[s];
        end

        // collect bytes, lanes 0 to 27 as they complete and 28 to 31 at the end
        if (take_byte[s]) begin
          position[s] <= position[s] + 1'b1;
          if (position[s] < 7'(2 * TAIL_LANE)) begin
            if (!position[s][0]) begin
              byte_low[s] <= drop_data_q[s];
            end else begin
              lane_data[s]    <= {drop_data_q[s], byte_low[s]};
              lane_index[s]   <= position[s][5:1];
              lane_pending[s] <= kept[s];
            end
          end else begin
            tail[s][position[s][2:0]] <= drop_data_q[s];
          end

          // close the sample
          if (drop_last_q[s]) begin
            receiving[s]   <= 1'b0;
            position[s]    <= '0;
            end_pending[s] <= open[s] ? accept[s] : kept[s];
            length[s]      <= position[s] + 1'b1;
            cut[s]         <= drop_cut_q[s];
            if (position[s] >= 7'(2 * TAIL_LANE)) begin
              burst_from[s] <= 5'(TAIL_LANE);
            end else begin
              burst_from[s] <= position[s][5:1] + 5'(position[s][0]);
            end
          end
        end
      end
    end
  end

  // write port, registered in front of the EBRs
  logic [LANES-1:0]      write_enable;
  logic [SLOTS_LOG2-1:0] write_addr;
  logic [15:0]           write_low;
  logic [3:0][15:0]      write_tail;
  logic [63:0]           write_ninth;
  logic [1:0]            written;

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      turn         <= 1'b0;
      write_enable <= '0;
      write_addr   <= '0;
      write_low    <= '0;
      write_tail   <= '0;
      write_ninth  <= '0;
      written      <= '0;
    end else begin
      turn         <= !turn;
      write_enable <= '0;
      written      <= '0;
      write_addr   <= slot[turn];
      for (int lane = 0; lane < 4; lane++) write_tail[lane] <= {tail[turn][2 * lane + 1], tail[turn][2 * lane]};
      write_ninth  <= {cut[turn], length[turn], 20'b0, reason[turn], turn, 1'b0, stamp[turn]};
      write_low    <= lane_data[turn];

      if (lane_pending[turn]) begin
        write_enable[lane_index[turn]] <= 1'b1;
      end else if (end_pending[turn]) begin
        // fill every remaining lane, so the metadata in the ninth bits is complete
        for (int lane = 0; lane < LANES; lane++) write_enable[lane] <= 5'(lane) >= burst_from[turn];
        write_low     <= {8'h00, byte_low[turn]};
        written[turn] <= 1'b1;
      end
    end
  end

  // release entries in slot order, one per cycle, once their last lanes are written
  logic [1:0] unfinished;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      unfinished[s] = ((receiving[s] && kept[s]) || lane_pending[s] || end_pending[s] || written[s]) &&
                     slot[s] == commit_ptr[SLOTS_LOG2-1:0];
    end
  end

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      alloc_ptr   <= '0;
      commit_ptr  <= '0;
      commit_gray <= '0;
    end else begin
      alloc_ptr   <= alloc_ptr + (SLOTS_LOG2 + 1)'(accept[0]) + (SLOTS_LOG2 + 1)'(accept[1]);
      commit_gray <= to_gray(commit_ptr);
      if (commit_ptr != alloc_ptr && unfinished == 2'b00) commit_ptr <= commit_ptr + 1'b1;
    end
  end

  // Count refused samples in a small gray counter that the core side accumulates. A second
  // refusal in one cycle is carried to the next, so the counter steps at most once a cycle.
  logic [LOST_W-1:0] lost_count, lost_gray;
  logic [1:0]        lost_owed;
  logic [2:0]        lost_due;

  assign lost_due = 3'(lost_owed) + 3'(refuse[0]) + 3'(refuse[1]);

  always_ff @(posedge tx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      lost_count <= '0;
      lost_gray  <= '0;
      lost_owed  <= '0;
    end else begin
      lost_gray <= lost_count ^ (lost_count >> 1);
      if (lost_due != '0) begin
        lost_count <= lost_count + 1'b1;
        lost_owed  <= 2'(lost_due - 1'b1);
      end
    end
  end

  // Store bytes 2j and 2j+1 of every entry, with their ninth bits, in EBR j.
  logic [SLOTS_LOG2:0]    head_ptr, head_ptr_next;
  logic [LANES-1:0][17:0] head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [17:0] store [SLOTS];
    logic [15:0] write_bytes;

    if (lane < TAIL_LANE) begin : g_body
      assign write_bytes = write_low;
    end else begin : g_tail
      assign write_bytes = write_tail[lane - TAIL_LANE];
    end

    always_ff @(posedge tx_clk) begin
      if (write_enable[lane]) begin
        store[write_addr] <= {write_ninth[2*lane+1], write_bytes[15:8],
                              write_ninth[2*lane],   write_bytes[7:0]};
      end
    end

    always_ff @(posedge core_clk) head[lane] <= store[head_ptr[SLOTS_LOG2-1:0]];
  end

  // EBR outputs without the output register are slow, so take them into the fabric first
  logic [LANES-1:0][17:0] head_q;

  always_ff @(posedge core_clk) head_q <= head;

  // pointers and counters from the write side
  (* async_reg = "true" *) logic [SLOTS_LOG2:0] commit_gray_meta, commit_gray_core;
  (* async_reg = "true" *) logic [31:0]         time_gray_meta, time_gray_core;
  (* async_reg = "true" *) logic [LOST_W-1:0]   lost_gray_meta, lost_gray_core;

  logic [SLOTS_LOG2:0] commit_ptr_core, count;
  logic [15:0]         time_upper, time_lower;
  logic [31:0]         time_core;
  logic [LOST_W-1:0]   lost_core, lost_seen;
  logic [31:0]         lost_total;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      commit_gray_meta <= '0;
      commit_gray_core <= '0;
      commit_ptr_core  <= '0;
      time_gray_meta   <= '0;
      time_gray_core   <= '0;
      time_upper       <= '0;
      time_lower       <= '0;
      time_core        <= '0;
      lost_gray_meta   <= '0;
      lost_gray_core   <= '0;
      lost_core        <= '0;
    end else begin
      commit_gray_meta <= commit_gray;
      commit_gray_core <= commit_gray_meta;
      commit_ptr_core  <= from_gray(commit_gray_core);
      time_gray_meta   <= time_gray;
      time_gray_core   <= time_gray_meta;
      time_upper       <= half_from_gray(time_gray_core[31:16]);
      time_lower       <= half_from_gray(time_gray_core[15:0]);
      time_core        <= {time_upper, time_lower ^ {16{time_upper[0]}}};
      lost_gray_meta   <= lost_gray;
      lost_gray_core   <= lost_gray_meta;
      lost_core        <= lost_from_gray(lost_gray_core);
    end
  end

  assign count = commit_ptr_core - head_ptr;

  // host writes
  logic pop, clear;

  assign pop   = host_write && host_write_addr == OFFSET_POP && count != '0;
  assign clear = host_write && host_write_addr == OFFSET_CONTROL && host_wdata[1];

  always_comb begin
    head_ptr_next = head_ptr;
    if (clear)    head_ptr_next = commit_ptr_core;
    else if (pop) head_ptr_next = head_ptr + 1'b1;
  end

  // The head pointer jumps on a clear, but the pointer that crosses to the write side follows
  // it one slot per cycle, so its gray code never changes in more than one bit.
  logic [SLOTS_LOG2:0] release_ptr;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_ptr    <= '0;
      release_ptr <= '0;
      read_gray   <= '0;
      enable      <= 1'b1;
      lost_seen   <= '0;
      lost_total  <= '0;
    end else begin
      head_ptr  <= head_ptr_next;
      read_gray <= to_gray(release_ptr);
      lost_seen <= lost_core;

      if (release_ptr != head_ptr) release_ptr <= release_ptr + 1'b1;

      if (host_write && host_write_addr == OFFSET_CONTROL) enable <= host_wdata[0];

      if (clear) lost_total <= '0;
      else       lost_total <= lost_total + 32'(LOST_W'(lost_core - lost_seen));
    end
  end

  // head entry, metadata bits 55:36 unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      head_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0][7:0] head_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : head_lanes
    assign head_meta[2*lane]    = head_q[lane][8];
    assign head_meta[2*lane+1]  = head_q[lane][17];
    assign head_bytes[2*lane]   = head_q[lane][7:0];
    assign head_bytes[2*lane+1] = head_q[lane][16:9];
  end

  // Select the data word a cycle ahead of the masking. The head registers follow a new head
  // pointer three cycles later, and the register file waits four cycles for read data, which
  // is at least two after the address.
  logic        head_valid;
  logic [1:0]  settle;
  logic [31:0] word_select;
  logic [3:0]  word_index;
  logic [6:0]  head_length;
  logic [31:0] head_stamp;
  logic [4:0]  head_info;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_valid  <= 1'b0;
      settle      <= '0;
      word_select <= '0;
      word_index  <= '0;
      head_length <= '0;
      head_stamp  <= '0;
      head_info   <= '0;
    end else begin
      head_valid  <= count != '0 && !pop && !clear && settle == '0;
      if (pop || clear)      settle <= 2'd3;
      else if (settle != '0) settle <= settle - 1'b1;
      word_index  <= host_read_addr[3:0];
      word_select <= {head_bytes[4*host_read_addr[3:0]],     head_bytes[4*host_read_addr[3:0] + 1],
                      head_bytes[4*host_read_addr[3:0] + 2], head_bytes[4*host_read_addr[3:0] + 3]};
      head_length <= head_meta[62:56];
      head_stamp  <= head_meta[31:0];
      head_info   <= {head_meta[33:32], head_meta[35:34], head_meta[63]};
    end
  end

  // mask bytes past the length
  logic [31:0] word_masked;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_masked[31-8*i -: 8] = {1'b0, word_index, 2'(i)} < head_length ? word_select[31-8*i -: 8] : 8'h00;
    end
  end

  // register read
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= '0;
      if (host_read_addr[4]) begin
        if (head_valid) host_rdata <= word_masked;
      end else begin
        case (host_read_addr)
          OFFSET_CONTROL: host_rdata <= {31'b0, enable};
          OFFSET_COUNT:   host_rdata <= 32'(count);
          OFFSET_LOST:    host_rdata <= lost_total;
          OFFSET_TIME:    host_rdata <= time_core;
          OFFSET_INFO:    if (head_valid) host_rdata <= {1'b1, 19'b0, head_info, head_length};
          OFFSET_STAMP:   if (head_valid) host_rdata <= head_stamp;
          default:        ;
        endcase
      end
    end
  end

endmodule
