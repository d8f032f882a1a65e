// Meter event FIFO testbench

`timescale 1ps/1ps

module events_tb;

  parameter int DEPTH_LOG2 = 3;
  parameter int CYCLES     = 20000;

  localparam int DEPTH     = 1 << DEPTH_LOG2;
  localparam int PERIOD_PS = 11112;
  localparam int LATENCY   = 3;

  logic clk = 1'b0;
  always #(PERIOD_PS / 2) clk = !clk;

  logic                rst_n = 1'b1;
  logic                wvalid = 1'b0;
  logic [35:0]         wdata = '0;
  logic                full;
  logic                rvalid;
  logic [35:0]         rdata;
  logic                rready = 1'b0;
  logic [DEPTH_LOG2:0] count;

  meter_event_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .wvalid (wvalid),
    .wdata  (wdata),
    .full   (full),
    .rvalid (rvalid),
    .rdata  (rdata),
    .rready (rready),
    .count  (count)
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

  // Reference queue, with the cycle from which each word must be shown
  logic [35:0] expected [$];
  int          due [$];
  int          cycle = 0;
  int          pushes = 0;
  int          refused = 0;
  int          takes = 0;
  int          full_cycles = 0;
  int          push_percent = 50;
  int          pop_percent = 50;
  logic [35:0] next_word = 36'h1;

  // Check the outputs before each edge and apply the cycle's push and take to the reference
  always @(posedge clk) begin
    bit push;
    bit take;

    cycle++;
    if (rst_n) begin
      check(count == expected.size(), $sformatf("count %0d with %0d words held", count, expected.size()));
      check(full == (expected.size() == DEPTH), $sformatf("full %b with %0d words held", full, expected.size()));
      if (rvalid) begin
        check(expected.size() != 0 && rdata === expected[0],
              $sformatf("head %09h, expected %09h", rdata, expected.size() != 0 ? expected[0] : 36'hx));
      end else if (expected.size() != 0) begin
        check(cycle < due[0], $sformatf("head word %09h not shown %0d cycles after it was due", expected[0],
                                        cycle - due[0]));
      end

      push = wvalid && expected.size() < DEPTH;
      take = rvalid && rready;
      if (wvalid && !push) refused++;
      if (full) full_cycles++;
      if (take) begin
        void'(expected.pop_front());
        void'(due.pop_front());
        if (due.size() != 0 && due[0] < cycle + LATENCY - 1) due[0] = cycle + LATENCY - 1;
        takes++;
      end
      if (push) begin
        expected.push_back(wdata);
        due.push_back(expected.size() == 1 ? cycle + LATENCY : cycle + LATENCY + 1);
        pushes++;
      end
    end else begin
      check(!rvalid && !full && count == '0,
            $sformatf("in reset: valid %b, full %b, count %0d", rvalid, full, count));
    end
  end

  // Drive a push and a pop at random after each edge
  always @(posedge clk) begin
    #1;
    wvalid = $urandom_range(99) < push_percent;
    rready = $urandom_range(99) < pop_percent;
    if (wvalid) begin
      wdata     = next_word;
      next_word = next_word + 36'h1_0000_0001;
    end
  end

  // Assert the reset at a random point of the cycle, and push in the first cycle after it
  task automatic fifo_reset(input int cycles);
    #($urandom_range(2, PERIOD_PS - 2));
    rst_n = 1'b0;
    #1;
    check(!rvalid && !full && count == '0, "outputs not cleared as the reset asserts");
    expected.delete();
    due.delete();
    repeat (cycles) @(posedge clk);
    #2;
    rst_n     = 1'b1;
    wvalid    = 1'b1;
    wdata     = next_word;
    next_word = next_word + 36'h1_0000_0001;
  endtask

  task automatic phase(input string name, input int cycles, input int push, input int pop);
    $display("events_tb: %s, push %0d%%, pop %0d%%", name, push, pop);
    push_percent = push;
    pop_percent  = pop;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    $display("events_tb: %0d words", DEPTH);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    phase("balanced", CYCLES, 50, 50);
    phase("filling", CYCLES + 2 * DEPTH, 90, 10);
    phase("full, popped now and then", CYCLES, 100, 5);
    phase("every cycle both", CYCLES, 100, 100);
    phase("sparse pushes", CYCLES, 5, 100);
    phase("single pops", CYCLES, 30, 30);

    // Reset in mid-traffic, empty, full and with a push in the first cycle after it
    for (int round = 0; round < 30; round++) begin
      phase($sformatf("reset round %0d", round), $urandom_range(1, 3 * DEPTH), round % 3 == 0 ? 100 : 60,
            round % 3 == 0 ? 5 : 50);
      fifo_reset($urandom_range(1, 4));
    end
    phase("drain", 3 * DEPTH + 10, 0, 100);
    check(expected.size() == 0 && count == '0 && !rvalid,
          $sformatf("%0d words left after the drain, count %0d", expected.size(), count));

    check(full_cycles > 0 && refused > 0, $sformatf("full for %0d cycles, %0d pushes refused", full_cycles, refused));
    $display("events_tb: %0d pushes, %0d refused, %0d taken, full for %0d cycles", pushes, refused, takes,
             full_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd50_000_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
