// Cut-through hold buffer

module hold_buffer
  import mastiff_pkg::*;
#(
  parameter int DEPTH_LOG2 = 11,
  parameter int TICK_LOG2  = 4
) (
  input  logic                  arst_n,

  // receive side
  input  logic                  wclk,
  input  logic                  frame_start,
  input  logic [FRAME_NO_W-1:0] frame_no,
  input  logic                  byte_valid,
  input  logic [7:0]            byte_data,
  input  logic                  frame_end,
  input  logic [1:0]            end_status,
  output logic                  overrun,

  // transmit side
  input  logic                  rclk,
  output logic                  read_flush,
  output logic                  entry_valid,
  output logic [17:0]           entry,
  input  logic                  entry_pop,
  input  logic                  skip,
  output logic [DEPTH_LOG2:0]   avail,
  output logic [7:0]            read_time,
  output logic                  head_complete,
  output logic [2:0]            head_status
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int STAMP_W = 8;
  localparam int PREFETCH_LOG2 = 2;

  logic [17:0] storage [DEPTH];

  logic wrst_n;
  // the read reset also feeds the flush register as data
  /* verilator lint_off SYNCASYNCNET */
  logic rrst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync write_reset (.clk(wclk), .arst_n(arst_n), .rst_n(wrst_n));
  reset_sync read_reset  (.clk(rclk), .arst_n(arst_n), .rst_n(rrst_n));

  // Register the flush to the forwarder, so the synchronizer drives only reset pins and this
  // flip-flop, which is placed among the forwarder's loads. The flush asserts and releases a
  // cycle after the read reset. That is harmless because the buffer offers no entry and no
  // complete head while its read side is in reset.
  /* verilator lint_off PROCASSINIT */
  logic flush = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rclk) flush <= !rrst_n;

  assign read_flush = flush;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reduce each bit on its own. Synthesis maps the usual bit-serial loop to a chain of one LUT per bit.
  function automatic logic [DEPTH_LOG2:0] from_gray(logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    for (int i = 0; i <= DEPTH_LOG2; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [STAMP_W-1:0] stamp_from_gray(logic [STAMP_W-1:0] value);
    logic [STAMP_W-1:0] result;
    for (int i = 0; i < STAMP_W; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // cross the pointers
  logic [DEPTH_LOG2:0] write_ptr, write_gray, read_ptr, read_gray;
  logic [DEPTH_LOG2:0] write_ptr_rclk, read_ptr_wclk;

  (* async_reg = "true" *) logic [DEPTH_LOG2:0] write_gray_meta, write_gray_rclk;
  (* async_reg = "true" *) logic [DEPTH_LOG2:0] read_gray_meta, read_gray_wclk;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      write_gray_meta <= '0;
      write_gray_rclk <= '0;
      write_ptr_rclk  <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_rclk <= write_gray_meta;
      write_ptr_rclk  <= from_gray(write_gray_rclk);
    end
  end

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      read_gray_meta <= '0;
      read_gray_wclk <= '0;
      read_ptr_wclk  <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_wclk <= read_gray_meta;
      read_ptr_wclk  <= from_gray(read_gray_wclk);
    end
  end

  // Frame end queue. Its 32 entries cover a buffer full of minimum frames (2,048 / 66).
  // Each entry holds the position of the end word and the end status.
  localparam int END_W = DEPTH_LOG2 + 4;

  logic             end_push, end_room;
  logic [END_W-1:0] end_data;
  logic             end_valid, end_pop;
  logic [END_W-1:0] end_head;

  async_fifo #(.WIDTH(END_W), .DEPTH_LOG2(5)) end_queue (
    .arst_n (arst_n),
    .wclk   (wclk),
    .wvalid (end_push),
    .wready (end_room),
    .wdata  (end_data),
    .rclk   (rclk),
    .rvalid (end_valid),
    .rready (end_pop),
    .rdata  (end_head)
  );

  // Read-side time, one tick every 2^TICK_LOG2 read cycles. Its gray code crosses to the write
  // side, which stamps every data and end entry of a frame with the time the frame started.
  logic [STAMP_W-1:0]   time_gray;
  logic [TICK_LOG2-1:0] tick;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      tick      <= '0;
      read_time <= '0;
      time_gray <= '0;
    end else begin
      tick <= tick + 1'b1;
      if (tick == '1) begin
        read_time <= read_time + 1'b1;
        time_gray <= (read_time + 1'b1) ^ ((read_time + 1'b1) >> 1);
      end
    end
  end

  (* async_reg = "true" *) logic [STAMP_W-1:0] time_gray_meta, time_gray_wclk;
  logic [STAMP_W-1:0] time_wclk, frame_stamp;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      time_gray_meta <= '0;
      time_gray_wclk <= '0;
      time_wclk      <= '0;
      frame_stamp    <= '0;
    end else begin
      time_gray_meta <= time_gray;
      time_gray_wclk <= time_gray_meta;
      time_wclk      <= stamp_from_gray(time_gray_wclk);
      if (frame_start) frame_stamp <= time_wclk;
    end
  end

  // write entries
  logic [DEPTH_LOG2:0] used;
  logic                room_for_byte;
  logic                in_frame;
  logic                write_enable;
  logic [17:0]         write_entry;

  assign used = write_ptr - read_ptr_wclk;

  // The room flag is a cycle old, so it keeps one more slot free than a byte and the end word need.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) room_for_byte <= 1'b1;
    else         room_for_byte <= used <= (DEPTH_LOG2 + 1)'(DEPTH - 3);
  end

  always_comb begin
    write_enable = 1'b0;
    write_entry  = '0;
    end_push     = 1'b0;
    end_data     = '0;
    overrun      = 1'b0;

    // a frame that starts while the buffer is held in reset is neither stored nor counted
    if (frame_start && wrst_n) begin
      if (room_for_byte && end_room) begin
        write_enable = 1'b1;
        write_entry  = {2'b10, frame_no};
      end else begin
        overrun = 1'b1;
      end
    end else if (in_frame && byte_valid) begin
      write_enable = 1'b1;
      if (room_for_byte) begin
        write_entry = {2'b00, frame_stamp, byte_data};
      end else begin
        // the slot kept free for the end word takes it now, so the reader sees the frame end
        write_entry = {2'b11, frame_stamp, 5'b0, 3'b100};
        end_push    = 1'b1;
        end_data    = {write_ptr, 3'b100};
        overrun     = 1'b1;
      end
    end else if (in_frame && frame_end) begin
      write_enable = 1'b1;
      write_entry  = {2'b11, frame_stamp, 5'b0, 1'b0, end_status};
      end_push     = 1'b1;
      end_data     = {write_ptr, 1'b0, end_status};
    end
  end

  // Register the store ahead of the EBR, which can be placed far from the write logic. The
  // published pointer follows the stored one, so no entry crosses before its word is written.
  logic                  store_enable;
  logic [DEPTH_LOG2-1:0] store_address;
  logic [17:0]           store_entry;

  always_ff @(posedge wclk) begin
    store_address <= write_ptr[DEPTH_LOG2-1:0];
    store_entry   <= write_entry;
  end

  always_ff @(posedge wclk) begin
    if (store_enable) storage[store_address] <= store_entry;
  end

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_ptr    <= '0;
      write_gray   <= '0;
      store_enable <= 1'b0;
      in_frame     <= 1'b0;
    end else begin
      store_enable <= write_enable;
      if (write_enable) write_ptr <= write_ptr + 1'b1;
      if (store_enable) write_gray <= to_gray(write_ptr);
      if (frame_start)                  in_frame <= room_for_byte && end_room;
      else if (end_push || frame_end)   in_frame <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // count the stored words
  logic [DEPTH_LOG2:0] stored_count;

  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n)           stored_count <= '0;
    else if (store_enable) stored_count <= stored_count + 1'b1;
  end

  // check the published pointer
  always @(posedge wclk) begin
    if (from_gray(write_gray) != stored_count)
      $fatal(1, "hold_buffer: write pointer %0d published with %0d words stored",
             from_gray(write_gray), stored_count);
  end
`endif

  // fetch ahead of the engine
  logic [17:0]              read_data, read_data_q;
  logic                     fetch, fetch_q, fetch_qq;
  logic [17:0]              prefetch [1 << PREFETCH_LOG2];
  logic [PREFETCH_LOG2-1:0] prefetch_write, prefetch_read;
  logic [PREFETCH_LOG2:0]   prefetch_count;
  logic [DEPTH_LOG2:0]      pop_ptr, release_ptr, head_next;
  logic                     pop;

  // Only a slot below the synchronized write pointer is ever read, so a read never meets a write.
  assign fetch = read_ptr != write_ptr_rclk &&
                 prefetch_count + {2'b0, fetch_q} + {2'b0, fetch_qq} < (PREFETCH_LOG2 + 1)'(1 << PREFETCH_LOG2);

  // The forwarder pops only a valid entry and never while it skips, which is checked below.
  assign pop = entry_pop;

  always_ff @(posedge rclk) begin
    if (fetch) read_data <= storage[read_ptr[DEPTH_LOG2-1:0]];
  end

`ifndef SYNTHESIS
  // Check that every fetch reads a stored word. The count is read across the clocks, which
  // only a simulation can do.
  logic [DEPTH_LOG2:0] fetch_distance;

  assign fetch_distance = stored_count - read_ptr - 1'b1;

  always @(posedge rclk) begin
    if (fetch && fetch_distance >= (DEPTH_LOG2 + 1)'(DEPTH))
      $fatal(1, "hold_buffer: slot %0d fetched with %0d words stored", read_ptr, stored_count);
  end

  // check the pop handshake
  always @(posedge rclk) begin
    if (entry_pop && !entry_valid) $fatal(1, "hold_buffer: entry popped while empty");
    if (entry_pop && skip)         $fatal(1, "hold_buffer: entry popped while skipping");
  end
`endif

  // Prepare the queue update for a loaded output register and for a held one, from registers
  // only. The pop and the skip then select at the last logic level, because both come late
  // from the forwarder's state.
  logic                     queue_empty, valid_loaded;
  logic [PREFETCH_LOG2:0]   count_loaded, count_held, count_idle;
  logic [PREFETCH_LOG2-1:0] write_loaded, write_idle, read_loaded, read_idle;
  logic [17:0]              entry_loaded;

  assign queue_empty  = prefetch_count == '0;
  assign valid_loaded = fetch_qq || !queue_empty;
  assign entry_loaded = queue_empty ? read_data_q : prefetch[prefetch_read];
  assign count_loaded = queue_empty ? '0 : prefetch_count + {2'b0, fetch_qq} - 1'b1;
  assign count_held   = prefetch_count + {2'b0, fetch_qq};
  assign write_loaded = queue_empty ? prefetch_write : prefetch_write + {1'b0, fetch_qq};
  assign read_loaded  = queue_empty ? prefetch_read : prefetch_read + 1'b1;

  // an empty output register loads without a pop
  assign count_idle = entry_valid ? count_held : count_loaded;
  assign write_idle = entry_valid ? prefetch_write + {1'b0, fetch_qq} : write_loaded;
  assign read_idle  = entry_valid ? prefetch_read : read_loaded;

  // A word that bypasses the queue is written into its free tail slot as well, so the write
  // does not wait for the pop.
  always_ff @(posedge rclk) begin
    read_data_q <= read_data;
    if (fetch_qq) prefetch[prefetch_write] <= read_data_q;
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_ptr       <= '0;
      release_ptr    <= '0;
      read_gray      <= '0;
      fetch_q        <= 1'b0;
      fetch_qq       <= 1'b0;
      prefetch_write <= '0;
      prefetch_read  <= '0;
      prefetch_count <= '0;
      pop_ptr        <= '0;
      avail          <= '0;
      entry_valid    <= 1'b0;
      entry          <= '0;
    end else begin
      fetch_q  <= fetch && !skip;
      fetch_qq <= fetch_q && !skip;
      if (skip)       read_ptr <= head_next;
      else if (fetch) read_ptr <= read_ptr + 1'b1;

      // Release slots to the writer one a cycle, even after a skip, so the gray code that
      // crosses changes in one bit at a time. Follow the pop pointer, because a skip moves the
      // read pointer back when the fetch has run past the end of the skipped frame.
      if (release_ptr != pop_ptr) begin
        release_ptr <= release_ptr + 1'b1;
        read_gray   <= to_gray(release_ptr + 1'b1);
      end

      // skip the head frame, dropping whatever was fetched of it
      if (skip) begin
        entry_valid    <= 1'b0;
        prefetch_write <= '0;
        prefetch_read  <= '0;
        prefetch_count <= '0;
        pop_ptr        <= head_next;
      end else if (pop) begin
        entry          <= entry_loaded;
        entry_valid    <= valid_loaded;
        prefetch_write <= write_loaded;
        prefetch_read  <= read_loaded;
        prefetch_count <= count_loaded;
        pop_ptr        <= pop_ptr + 1'b1;
      end else begin
        if (!entry_valid) begin
          entry       <= entry_loaded;
          entry_valid <= valid_loaded;
        end
        prefetch_write <= write_idle;
        prefetch_read  <= read_idle;
        prefetch_count <= count_idle;
      end

      // one cycle stale after a skip, while the reader waits for the next start word
      avail <= write_ptr_rclk - pop_ptr - {{DEPTH_LOG2{1'b0}}, pop};
    end
  end

  // head frame status
  logic [DEPTH_LOG2:0] end_ptr, end_distance;
  logic [2:0]          end_status_head;

  assign {end_ptr, end_status_head} = end_head;

  // The end queue and the write pointer cross separately, so the head counts as complete only
  // once its end word is below the synchronized write pointer as well.
  assign end_distance = write_ptr_rclk - end_ptr - 1'b1;
  assign end_pop      = (pop && entry[17] && entry[16]) || skip;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      head_complete <= 1'b0;
      head_status   <= '0;
      head_next     <= '0;
    end else begin
      head_complete <= end_valid && !end_pop && !end_distance[DEPTH_LOG2];
      head_status   <= end_status_head;
      head_next     <= end_ptr + 1'b1;
    end
  end

endmodule
