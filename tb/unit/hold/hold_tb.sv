// Hold buffer testbench

`timescale 1ps/1ps

module hold_tb;

  import mastiff_pkg::*;

  parameter int DEPTH_LOG2 = 6;
  parameter int FRAMES     = 3000;
  parameter int MAX_BYTES  = 100;

  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int WRITE_PS    = 8000;
  localparam int SLACK_WORDS = 12;
  localparam int SLACK_ENDS  = 6;
  localparam int IDS         = 1 << 16;
  localparam int ROUND_WORDS = DEPTH < 256 ? 40 * DEPTH : 4 * DEPTH;

  // Clocks, the read clock retuned by each phase
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  int   read_half_ps = 3900;

  always #(WRITE_PS / 2) wclk = !wclk;
  always #(read_half_ps) rclk = !rclk;

  logic                  arst_n = 1'b0;
  logic                  frame_start = 1'b0;
  logic [FRAME_NO_W-1:0] frame_no = '0;
  logic                  byte_valid = 1'b0;
  logic [7:0]            byte_data = '0;
  logic                  frame_end = 1'b0;
  logic [1:0]            end_status = '0;
  logic                  overrun;
  logic                  read_flush;
  logic                  entry_valid;
  logic [17:0]           entry;
  logic                  entry_pop = 1'b0;
  logic                  skip = 1'b0;
  logic [DEPTH_LOG2:0]   avail;
  logic [7:0]            read_time;
  logic                  head_complete;
  logic [2:0]            head_status;

  hold_buffer #(.DEPTH_LOG2(DEPTH_LOG2), .TICK_LOG2(4)) dut (
    .arst_n        (arst_n),
    .wclk          (wclk),
    .frame_start   (frame_start),
    .frame_no      (frame_no),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .frame_end     (frame_end),
    .end_status    (end_status),
    .overrun       (overrun),
    .rclk          (rclk),
    .read_flush    (read_flush),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_pop     (entry_pop),
    .skip          (skip),
    .avail         (avail),
    .read_time     (read_time),
    .head_complete (head_complete),
    .head_status   (head_status)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Expected words in buffer order, the stamp field left zero, with the frame of each word
  logic [17:0] expect_word [$];
  int          expect_frame [$];

  // Per-frame state, indexed by a frame id that wraps at IDS
  bit          frame_complete [IDS];
  logic [2:0]  frame_status [IDS];
  logic [7:0]  frame_time [IDS];
  realtime     frame_done_at [IDS];

  int      next_id = 0;
  int      written = 0;
  int      consumed = 0;
  int      released = 0;
  int      frames_held = 0;
  int      stored_frames = 0;
  int      overrun_frames = 0;
  int      skipped_frames = 0;
  int      passed_frames = 0;
  realtime reset_at = 0;

  // ---------------------------------------------------------------------------
  // Receive side

  int  current_id = -1;
  bit  write_stop = 1'b0;

  // Drive one receive cycle and record what the buffer must have stored
  task automatic write_cycle(input bit start, input bit data_valid, input logic [7:0] data,
                             input bit finish, input logic [1:0] status);
    bit reset_done;

    frame_start = start;
    byte_valid  = data_valid;
    byte_data   = data;
    frame_end   = finish;
    end_status  = status;

    @(negedge wclk);
    reset_done = dut.wrst_n;

    if (start && !reset_done) begin
      check(!overrun, "overrun flagged for a frame that starts during the reset");
      current_id = -1;
    end else if (start) begin
      if (overrun) begin
        check(written - released >= DEPTH - 3 - SLACK_WORDS || frames_held >= 32 - SLACK_ENDS,
              $sformatf("overrun at a start with %0d words and %0d frames held", written - released,
                        frames_held));
        overrun_frames++;
        current_id = -1;
      end else begin
        current_id = next_id;
        next_id    = (next_id + 1) % IDS;
        frame_complete[current_id] = 1'b0;
        frame_time[current_id]     = read_time;
        expect_word.push_back({2'b10, frame_no});
        expect_frame.push_back(current_id);
        written++;
        stored_frames++;
      end
    end else if (data_valid && current_id >= 0) begin
      written++;
      if (overrun) begin
        check(written - released >= DEPTH - 3 - SLACK_WORDS,
              $sformatf("overrun on a byte with %0d words held", written - released));
        expect_word.push_back({2'b11, 8'h00, 5'b0, 3'b100});
        expect_frame.push_back(current_id);
        frame_status[current_id]   = 3'b100;
        frame_complete[current_id] = 1'b1;
        frame_done_at[current_id]  = $realtime;
        frames_held++;
        overrun_frames++;
        current_id = -1;
      end else begin
        expect_word.push_back({2'b00, 8'h00, data});
        expect_frame.push_back(current_id);
      end
    end else if (finish && current_id >= 0) begin
      check(!overrun, "overrun flagged on a frame end");
      written++;
      expect_word.push_back({2'b11, 8'h00, 5'b0, 1'b0, status});
      expect_frame.push_back(current_id);
      frame_status[current_id]   = {1'b0, status};
      frame_complete[current_id] = 1'b1;
      frame_done_at[current_id]  = $realtime;
      frames_held++;
      current_id = -1;
    end else begin
      check(!overrun, "overrun flagged with no word offered");
    end

    @(posedge wclk);
    #1;
  endtask

  // Send one frame as the receive MAC does, bytes back to back between start and end
  task automatic send_frame(input int bytes);
    write_cycle(1'b1, 1'b0, 8'h00, 1'b0, 2'b00);
    for (int index = 0; index < bytes; index++) write_cycle(1'b0, 1'b1, 8'($urandom), 1'b0, 2'b00);
    write_cycle(1'b0, 1'b0, 8'h00, 1'b1, 2'($urandom));
    frame_no = frame_no + 1'b1;
  endtask

  function automatic int frame_length();
    int pick = $urandom_range(99);
    if (pick < 30) return $urandom_range(4);
    if (pick < 80) return $urandom_range(MAX_BYTES / 2);
    return $urandom_range(MAX_BYTES);
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit side, driven like the forwarder: pop the start word, wait for a decision, then
  // pass the frame, discard it, or pass part of it and discard the rest

  typedef enum int {HEAD, WAIT, PASS, DISCARD} read_state_t;

  read_state_t read_state = HEAD;
  int          read_id = -1;
  int          wait_cycles = 0;
  int          pass_limit = 0;
  int          pop_percent = 90;
  int          skip_percent = 50;
  bit          skipped_last = 1'b0;
  bit          force_discard = 1'b0;
  int          quiet_cycles = 0;

  // Check one popped word against the front of the expected words
  task automatic take_word(input logic [17:0] word);
    logic [17:0] expected;
    logic [7:0]  age;
    int          id;

    if (expect_word.size() == 0) begin
      check(1'b0, $sformatf("popped %05h with nothing expected", word));
      return;
    end
    expected = expect_word.pop_front();
    id       = expect_frame.pop_front();
    consumed++;
    if (word[17:16] == 2'b10) begin
      check(word === expected, $sformatf("start word %05h, expected %05h", word, expected));
    end else begin
      check({word[17:16], word[7:0]} === {expected[17:16], expected[7:0]},
            $sformatf("word %05h of frame %0d, expected %05h with any stamp", word, id, expected));
      age = frame_time[id] - word[15:8];
      check(age <= 8'd2, $sformatf("stamp %0d of frame %0d, the frame started at time %0d", word[15:8], id,
                                   frame_time[id]));
    end
    if (word[17:16] == 2'b11) frames_held--;
  endtask

  // Drop the rest of the head frame as a skip does
  task automatic skip_frame();
    int id;

    id = expect_frame.size() != 0 ? expect_frame[0] : -1;
    check(id == read_id, $sformatf("skip while frame %0d is at the head, reading frame %0d", id, read_id));
    check(id >= 0 && frame_complete[id], "skip of a frame whose end was not written");
    if (id >= 0) check(head_status === frame_status[id],
                       $sformatf("head status %b at the skip, frame ended with %b", head_status, frame_status[id]));
    while (expect_frame.size() != 0 && expect_frame[0] == id) begin
      void'(expect_word.pop_front());
      void'(expect_frame.pop_front());
      consumed++;
    end
    frames_held--;
  endtask

  // Stop popping at once when the reset asserts, as the forwarder's pop is gated by entry_valid
  always @(negedge arst_n) begin
    entry_pop  = 1'b0;
    skip       = 1'b0;
    read_state = HEAD;
  end

  always @(posedge rclk) begin
    int  front;
    bit  front_ready;

    // release the consumed words as the buffer does, at most one a cycle
    if (released < consumed) released++;

    #1;
    entry_pop = 1'b0;
    skip      = 1'b0;

    // check the head status
    front       = expect_frame.size() != 0 ? expect_frame[0] : -1;
    front_ready = front >= 0 && frame_complete[front];
    if (arst_n && !read_flush) begin
      if (head_complete) begin
        check(front_ready, $sformatf("head complete with frame %0d at the head, its end not written", front));
        if (front_ready) check(head_status === frame_status[front],
                               $sformatf("head status %b, frame %0d ended with %b", head_status, front,
                                         frame_status[front]));
      end else if (front_ready && frame_done_at[front] > reset_at &&
                   $realtime - frame_done_at[front] > 40.0 * WRITE_PS && quiet_cycles > 8) begin
        check(1'b0, $sformatf("frame %0d ended %0t ps ago and the head is not complete", front,
                              $realtime - frame_done_at[front]));
      end

      // check the available count, which may be one cycle stale after a skip
      if (!skipped_last)
        check(avail <= written - consumed,
              $sformatf("avail %0d with %0d words written and %0d consumed", avail, written, consumed));
    end
    skipped_last = 1'b0;
    quiet_cycles++;

    // choose the next pop or skip
    if (!arst_n || read_flush) begin
      read_state = HEAD;
    end else begin
      case (read_state)
        HEAD: if (entry_valid && $urandom_range(99) < pop_percent) begin
          check(entry[17:16] == 2'b10, $sformatf("word %05h at the head of a frame", entry));
          entry_pop = 1'b1;
          read_id   = front;
          take_word(entry);
          wait_cycles = $urandom_range(6);
          pass_limit  = $urandom_range(2) == 0 ? int'($urandom_range(MAX_BYTES)) : -1;
          read_state  = WAIT;
        end
        WAIT: begin
          if (wait_cycles == 0 && force_discard) read_state = DISCARD;
          else if (wait_cycles == 0) read_state = read_state_t'($urandom_range(3) == 0 ? DISCARD : PASS);
          else wait_cycles--;
        end
        PASS: if (entry_valid && $urandom_range(99) < pop_percent) begin
          entry_pop = 1'b1;
          take_word(entry);
          if (entry[17:16] == 2'b11) begin
            read_state = HEAD;
            passed_frames++;
            quiet_cycles = 0;
          end else if (pass_limit == 0) begin
            read_state = DISCARD;
          end else begin
            pass_limit--;
          end
        end
        DISCARD: begin
          if (head_complete && $urandom_range(99) < skip_percent) begin
            skip = 1'b1;
            skip_frame();
            skipped_frames++;
            skipped_last  = 1'b1;
            force_discard = 1'b0;
            quiet_cycles = 0;
            read_state   = HEAD;
          end else if (entry_valid && $urandom_range(99) < pop_percent) begin
            entry_pop = 1'b1;
            take_word(entry);
            if (entry[17:16] == 2'b11) begin
              read_state   = HEAD;
              quiet_cycles = 0;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  // Assert the shared reset at any point of either clock and forget every held frame
  task automatic buffer_reset(input int cycles);
    arst_n = 1'b0;
    #1;
    expect_word.delete();
    expect_frame.delete();
    written     = 0;
    consumed    = 0;
    released    = 0;
    frames_held = 0;
    current_id  = -1;
    repeat (cycles) @(posedge wclk);
    #($urandom_range(WRITE_PS - 2));
    arst_n   = 1'b1;
    reset_at = $realtime;
  endtask

  // Run random frames until told to stop
  task automatic frame_stream(input int frames);
    // align to the receive clock, as a phase may start on a transmit edge
    @(posedge wclk);
    #1;
    for (int frame = 0; frame < frames && !write_stop; frame++) begin
      send_frame(frame_length());
      repeat ($urandom_range(2) == 0 ? 1 : $urandom_range(1, 4)) write_cycle(1'b0, 1'b0, 8'h00, 1'b0, 2'b00);
    end
  endtask

  // Wait until the reader has taken every held word, and check the buffer is then empty
  task automatic drain(input string what);
    int cycles = 0;

    pop_percent  = 100;
    skip_percent = 100;
    while (expect_word.size() != 0 && cycles < 20 * DEPTH + 2000) begin
      @(posedge rclk);
      cycles++;
    end
    repeat (20) @(posedge rclk);
    #2;
    check(expect_word.size() == 0, $sformatf("%s: %0d words never came out", what, expect_word.size()));
    check(!entry_valid && !head_complete && avail == 0,
          $sformatf("%s: empty buffer shows valid %b, complete %b, avail %0d", what, entry_valid,
                    head_complete, avail));
  endtask

  initial begin
    $display("hold_tb: %0d entries, %0d frames a phase of up to %0d bytes", DEPTH, FRAMES, MAX_BYTES);
    frame_start = 1'b0;
    repeat (4) @(posedge wclk);
    #1;
    arst_n   = 1'b1;
    reset_at = $realtime;
    repeat (8) @(posedge wclk);
    #1;

    // Skip a short frame while the prefetch already holds words of the next one, which moves the
    // read pointer back
    $display("hold_tb: short frame skipped with the next frame fetched");
    pop_percent = 0;
    send_frame(2);
    write_cycle(1'b0, 1'b0, 8'h00, 1'b0, 2'b00);
    send_frame(40);
    write_cycle(1'b0, 1'b0, 8'h00, 1'b0, 2'b00);
    repeat (20) @(posedge rclk);
    force_discard = 1'b1;
    skip_percent  = 100;
    pop_percent   = 100;
    frame_stream(FRAMES);
    drain("short frame skipped");

    $display("hold_tb: fast reader");
    read_half_ps = 3900;
    pop_percent  = 95;
    frame_stream(FRAMES);
    drain("fast reader");

    $display("hold_tb: slow reader, full buffer and overruns");
    read_half_ps = 4100;
    pop_percent  = 30;
    skip_percent = 20;
    frame_stream(FRAMES);
    drain("slow reader");

    $display("hold_tb: reader stalled, then released");
    pop_percent = 0;
    frame_stream(FRAMES / 20 + 1);
    check(overrun_frames > 0, "no overrun with the reader stalled");
    drain("stalled reader");

    // Reset at random points of the traffic, and start a frame in the first cycle after
    $display("hold_tb: resets in mid-traffic");
    read_half_ps = 3950;
    pop_percent  = 70;
    skip_percent = 50;
    for (int round = 0; round < 40; round++) begin
      pop_percent = round % 4 == 3 ? 0 : 70;
      fork
        frame_stream(FRAMES);
        begin
          repeat ($urandom_range(10, ROUND_WORDS)) @(posedge wclk);
          write_stop = 1'b1;
        end
      join
      write_stop = 1'b0;

      // cut a frame in two on even rounds, and keep sending its bytes through the reset
      if (round % 2 == 0) begin
        write_cycle(1'b1, 1'b0, 8'h00, 1'b0, 2'b00);
        write_cycle(1'b0, 1'b1, 8'h5a, 1'b0, 2'b00);
      end
      fork
        buffer_reset($urandom_range(1, 6));
        do write_cycle(1'b0, round % 2 == 0, 8'ha5, 1'b0, 2'b00); while (!arst_n || !dut.wrst_n);
      join

      // end the cut frame in the first cycle after the reset, or start a frame there
      if (round % 2 == 0) write_cycle(1'b0, 1'b0, 8'h00, 1'b1, 2'b01);
      send_frame(frame_length());
      write_cycle(1'b0, 1'b0, 8'h00, 1'b0, 2'b00);
      pop_percent = 70;
    end
    drain("resets");

    check(stored_frames > FRAMES && skipped_frames > 0 && passed_frames > 0,
          $sformatf("%0d frames stored, %0d passed, %0d skipped", stored_frames, passed_frames,
                    skipped_frames));
    $display("hold_tb: %0d frames stored, %0d passed, %0d skipped, %0d overruns", stored_frames,
             passed_frames, skipped_frames, overrun_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
