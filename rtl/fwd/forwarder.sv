// Cut-through forwarder

module forwarder
  import mastiff_pkg::*;
  import mac_pkg::*;
#(
  parameter bit INSPECT       = 1'b1,
  parameter int DEPTH_LOG2    = 11,
  parameter int TIMEOUT_TICKS = 49
) (
  input  logic                tx_clk,
  input  logic                tx_rst_n,
  input  logic                bypass,

  // hold buffer
  input  logic                read_flush,
  input  logic                entry_valid,
  input  logic [17:0]         entry,
  output logic                entry_pop,
  output logic                skip,
  input  logic [DEPTH_LOG2:0] avail,
  input  logic [7:0]          read_time,
  input  logic                head_complete,
  input  logic [2:0]          head_status,

  // decisions
  input  logic                dec_valid,
  output logic                dec_ready,
  input  decision_t           dec,

  // transmit stream, preamble not included
  output logic                out_en,
  output logic                out_er,
  output logic [7:0]          out_data,

  // dropped-header sampler
  output logic                drop_valid,
  output logic                drop_first,
  output logic                drop_last,
  output logic [7:0]          drop_data,
  output logic [1:0]          drop_reason,
  output logic                drop_cut,

  // counter events
  output logic                count_sent,
  output logic                count_meter_drop,
  output logic                count_lost,
  output logic                count_cut
);

  // Start cut-through only with this many entries ahead, which covers the pointer crossing and
  // 200 ppm over a 2,047-byte frame. Stop well short of full so a started frame cannot overrun.
  localparam int START_ENTRIES = 8;
  localparam int LIMIT_ENTRIES = (1 << DEPTH_LOG2) - 64;

  // Idle cycles counted before the first pop, for an 8-byte or 12-byte gap on the wire.
  // The preamble adds 8 cycles and the FCS delay line and pop stage 6 more.
  localparam logic [4:0] SHORT_IDLE   = 5'd10;
  localparam logic [4:0] NOMINAL_IDLE = 5'd14;

  // A frame being sent is abandoned on its fourth byte time without an entry. Entries arrive
  // one a cycle during cut-through, so a stall means that the receive side has stopped, and
  // the supervisor takes about 7 us to see a stopped RXC.
  localparam logic [1:0] LAST_STALL = 2'd3;

  typedef enum logic [2:0] {HEAD, COMPARE, DECIDE, WAIT_START, SEND, DISCARD} state_t;

  state_t                state;
  logic [FRAME_NO_W-1:0] head_no;
  logic [2:0]            head_age;
  logic [LEN_W-1:0]      remaining;
  logic                  cut_armed, at_limit;
  logic                  sampling;
  logic                  underrun;
  logic [1:0]            stalls;

  logic [7:0]  delay [4];
  logic [2:0]  delay_count;
  logic [31:0] crc;
  logic [23:0] tail;
  logic [1:0]  tail_count;
  logic [4:0]  idle;

  logic        hold_valid;
  logic [7:0]  hold_byte;
  logic [6:0]  hold_index;

  // Compare the decision with the head frame a cycle ahead. The comparison is redone after
  // every pop and every new head, which the COMPARE state waits for.
  logic [FRAME_NO_W-1:0] age;
  logic                  dec_present, dec_match, dec_older;

  assign age = dec.frame_no - head_no;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      dec_present <= 1'b0;
      dec_match   <= 1'b0;
      dec_older   <= 1'b0;
    end else begin
      dec_present <= dec_valid;
      dec_match   <= age == '0;
      dec_older   <= age[FRAME_NO_W-1];
    end
  end

  logic is_start, is_end, is_data;

  assign is_start = entry[17] && !entry[16];
  assign is_end   = entry[17] && entry[16];
  assign is_data  = !entry[17];

  // Time the head frame out from the start stamp in its first entry after the start word.
  // Nothing is popped between the start word and the decision, so that entry stays in place.
  logic [7:0] head_ticks;
  logic       expired;

  assign head_ticks = read_time - entry[15:8];

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) expired <= 1'b0;
    else           expired <= INSPECT && entry_valid && !is_start && head_ticks >= 8'(TIMEOUT_TICKS);
  end

  logic head_overrun, enough_entries, start_ready, gap_ready;

  assign head_overrun = head_complete && head_status[STATUS_OVERRUN];
  assign start_ready  = head_complete || enough_entries;
  assign gap_ready    = idle == SHORT_IDLE || idle >= NOMINAL_IDLE;

  // nothing is popped while a frame waits to start, so a cycle-old count is safe
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) enough_entries <= 1'b0;
    else           enough_entries <= avail >= (DEPTH_LOG2 + 1)'(START_ENTRIES) &&
                                     avail <= (DEPTH_LOG2 + 1)'(LIMIT_ENTRIES);
  end

  logic pass_all;

  assign pass_all = !INSPECT || bypass;

  // pop and decision handshakes
  logic cut_now;

  assign cut_now = cut_armed && at_limit;

  // A frame being discarded is skipped whole once its end word is in the buffer, and popped as
  // it arrives until then.
  assign skip = state == DISCARD && !sampling && head_complete && !read_flush;

  always_comb begin
    entry_pop = 1'b0;
    dec_ready = 1'b0;

    case (state)
      HEAD:    entry_pop = entry_valid && !read_flush;
      SEND:    entry_pop = entry_valid && !read_flush;
      DISCARD: entry_pop = entry_valid && !read_flush && !skip;
      DECIDE:  dec_ready = INSPECT && dec_present && !head_overrun && (dec_match || dec_older);
      default: ;
    endcase
  end

  // Replace the received FCS by a fresh one, inverted for a damaged or cut frame.
  logic        frame_bad;
  logic [31:0] fcs;

  assign frame_bad = underrun || !is_end || !entry[STATUS_FCS_GOOD] || entry[STATUS_ERROR] ||
                     entry[STATUS_OVERRUN];
  assign fcs       = frame_bad ? crc : ~crc;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      state            <= HEAD;
      delay[0]         <= '0;
      delay[1]         <= '0;
      delay[2]         <= '0;
      delay[3]         <= '0;
      head_no          <= '0;
      head_age         <= '1;
      remaining        <= '0;
      cut_armed        <= 1'b0;
      at_limit         <= 1'b0;
      sampling         <= 1'b0;
      underrun         <= 1'b0;
      stalls           <= '0;
      delay_count      <= '0;
      crc              <= CRC_INIT;
      tail             <= '0;
      tail_count       <= '0;
      idle             <= '1;
      hold_valid       <= 1'b0;
      hold_byte        <= '0;
      hold_index       <= '0;
      out_en           <= 1'b0;
      out_er           <= 1'b0;
      out_data         <= '0;
      drop_valid       <= 1'b0;
      drop_first       <= 1'b0;
      drop_last        <= 1'b0;
      drop_data        <= '0;
      drop_reason      <= DROP_METER;
      drop_cut         <= 1'b0;
      count_sent       <= 1'b0;
      count_meter_drop <= 1'b0;
      count_lost       <= 1'b0;
      count_cut        <= 1'b0;
    end else begin
      out_en           <= 1'b0;
      out_er           <= 1'b0;
      drop_valid       <= 1'b0;
      drop_first       <= 1'b0;
      drop_last        <= 1'b0;
      drop_cut         <= 1'b0;
      count_sent       <= 1'b0;
      count_meter_drop <= 1'b0;
      count_lost       <= 1'b0;
      count_cut        <= 1'b0;

      if (head_age != '1)      head_age <= head_age + 1'b1;
      if (out_en)              idle <= '0;
      else if (idle != '1)     idle <= idle + 1'b1;

      // send the FCS tail
      if (tail_count != '0) begin
        out_en     <= 1'b1;
        out_data   <= tail[7:0];
        tail       <= {8'h00, tail[23:8]};
        tail_count <= tail_count - 1'b1;
      end

      case (state)
        HEAD: begin
          if (entry_pop) begin
            if (is_start) begin
              head_no  <= entry[FRAME_NO_W-1:0];
              head_age <= '0;
              state    <= COMPARE;
            end
          end
        end

        // give the head's end status time to settle before it is trusted
        COMPARE: if (head_age == '1) state <= DECIDE;

        DECIDE: begin
          delay_count <= '0;
          crc         <= CRC_INIT;
          underrun    <= 1'b0;
          stalls      <= '0;
          hold_valid  <= 1'b0;
          hold_index  <= '0;
          // In bypass the head's own decision and older ones are still taken and ignored, so
          // the queue holds no stale decision when bypass ends.
          if (head_overrun) begin
            sampling    <= INSPECT;
            drop_reason <= DROP_OVERRUN;
            state       <= DISCARD;
          end else if (dec_present && dec_older) begin
            state <= COMPARE;
          end else if (pass_all) begin
            cut_armed <= 1'b0;
            state     <= WAIT_START;
          end else if (dec_present && dec_match) begin
            remaining <= dec.cut_len;
            cut_armed <= dec.cut_len != '0;
            at_limit  <= 1'b0;
            if (dec.forward) begin
              state <= WAIT_START;
            end else begin
              sampling         <= 1'b1;
              drop_reason      <= DROP_METER;
              count_meter_drop <= 1'b1;
              state            <= DISCARD;
            end
          end else if (dec_present || expired) begin
            // A newer decision or none in time: this frame's decision was lost. Sample only a
            // timed-out frame. A run of lost decisions is resolved at once when the next decision
            // comes, and copying each frame would hold the frame behind past the latency bound.
            sampling    <= expired;
            drop_reason <= DROP_TIMEOUT;
            count_lost  <= 1'b1;
            state       <= DISCARD;
          end
        end

        WAIT_START: begin
          if (head_overrun) begin
            sampling    <= INSPECT;
            drop_reason <= DROP_OVERRUN;
            state       <= DISCARD;
          end else if (start_ready && gap_ready) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (read_flush) begin
            // abandon the frame with TX_ER, so the next hop drops it
            out_en     <= 1'b1;
            out_er     <= 1'b1;
            out_data   <= '0;
            count_sent <= 1'b1;
            state      <= HEAD;
          end else if (!entry_valid && stalls == LAST_STALL) begin
            // abandon the frame and discard the rest of it, if it ever comes
            out_en     <= 1'b1;
            out_er     <= 1'b1;
            out_data   <= '0;
            count_sent <= 1'b1;
            sampling   <= 1'b0;
            state      <= DISCARD;
          end else if (!entry_valid) begin
            out_en   <= delay_count == 3'd4;
            out_er   <= 1'b1;
            underrun <= 1'b1;
            stalls   <= stalls + 1'b1;
          end else if (is_end || cut_now) begin
            out_en     <= 1'b1;
            out_data   <= fcs[7:0];
            tail       <= fcs[31:8];
            tail_count <= 2'd3;
            count_sent <= 1'b1;
            count_cut  <= cut_now && !is_end;
            sampling   <= 1'b0;
            state      <= DISCARD;
            if (is_end) state <= HEAD;
          end else if (is_data) begin
            remaining <= remaining - 1'b1;
            at_limit  <= remaining == LEN_W'(1);
            if (delay_count == 3'd4) begin
              out_en   <= 1'b1;
              out_data <= delay[3];
              crc      <= crc32_byte(crc, delay[3]);
            end else begin
              delay_count <= delay_count + 1'b1;
            end
            delay[3] <= delay[2];
            delay[2] <= delay[1];
            delay[1] <= delay[0];
            delay[0] <= entry[7:0];
          end
        end

        DISCARD: begin
          if (skip) begin
            state <= HEAD;
          end else if (entry_pop) begin
            // sample the first 64 bytes, one entry late to mark the last
            if (sampling && hold_valid) begin
              drop_valid <= 1'b1;
              drop_first <= hold_index == 7'd0;
              drop_data  <= hold_byte;
              drop_last  <= !is_data || hold_index == 7'd63;
              if (!is_data || hold_index == 7'd63) sampling <= 1'b0;
            end
            hold_valid <= is_data;
            hold_byte  <= entry[7:0];
            hold_index <= hold_valid ? hold_index + 1'b1 : '0;
            if (is_end) state <= HEAD;
          end
        end

        default: state <= HEAD;
      endcase

      // flush from the receive side
      if (read_flush && state != SEND) begin
        state <= HEAD;
        if (sampling && hold_valid) begin
          drop_valid <= 1'b1;
          drop_first <= hold_index == 7'd0;
          drop_data  <= hold_byte;
          drop_last  <= 1'b1;
          drop_cut   <= 1'b1;
        end
        sampling   <= 1'b0;
        hold_valid <= 1'b0;
      end
    end
  end

endmodule
