// SRAM model self-test

`timescale 1ps/1ps

module sram_selftest;

  localparam int PERIOD_PS = 11112;
  localparam int OUTPUT_DELAY_PS = 4000;

  logic        clk = 1'b0;
  logic [19:0] addr = '0;
  logic        ce_n = 1'b1;
  logic        we_n = 1'b1;
  logic        adv_ld_n = 1'b0;
  logic        oe_n = 1'b0;
  logic [3:0]  bw_n = 4'h0;
  logic        check_enable = 1'b0;
  logic        dump_request = 1'b0;
  logic        dump_done;
  logic [31:0] violations;
  logic [31:0] contentions;
  logic [31:0] writes;
  wire  [35:0] dq;

  logic [35:0] dq_out = '0;
  logic        dq_oe = 1'b0;
  logic        stray_drive = 1'b0;
  logic        hide_enable = 1'b0;
  logic [35:0] dq_out_late;
  logic        dq_oe_late;
  logic        drive;
  assign #(OUTPUT_DELAY_PS) dq_out_late = dq_out;
  assign #(OUTPUT_DELAY_PS) dq_oe_late  = dq_oe;
  assign drive = dq_oe_late || stray_drive;
  assign dq = drive ? dq_out_late : 36'bz;

  int passed = 0;
  int failed = 0;
  string out_dir;

  sram_model #(.NAME("selftest"), .IMAGE("selftest.hex")) sram (
    .clk, .addr, .dq, .ce_n, .we_n, .adv_ld_n, .oe_n, .bw_n,
    .controller_drive({36{drive && !hide_enable}}),
    .check_enable, .dump_request, .dump_after_writes(32'd20), .dump_now(1'b0), .dump_done,
    .violations, .contentions, .writes
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  task automatic check(input string what, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Drive one cycle of pins after the controller's output delay. The SRAM
  // takes them on the next edge, which is returned as the operation edge.
  int          edge_count = 0;
  logic [35:0] capture [0:4095];
  logic [35:0] data_pipe [0:2];
  logic        write_pipe [0:2];

  task automatic cycle(input logic deselect, input logic write, input logic [19:0] address,
                       output int op_edge, input logic advance = 1'b0,
                       input logic [3:0] byte_enable_n = 4'h0, input logic [35:0] data = 36'h0);
    @(posedge clk);
    #(OUTPUT_DELAY_PS);
    ce_n     = deselect;
    we_n     = !write;
    adv_ld_n = advance;
    addr     = address;
    bw_n     = byte_enable_n;
    data_pipe[0]  = data;
    write_pipe[0] = write && !deselect;
    op_edge  = edge_count + 1;
  endtask

  // Write data goes on the bus between edges n+1 and n+2 of an operation at edge n
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    capture[edge_count % 4096] = dq;
    dq_out        <= data_pipe[1];
    dq_oe         <= write_pipe[1];
    data_pipe[1]  <= data_pipe[0];
    write_pipe[1] <= write_pipe[0];
    data_pipe[0]  <= 36'h0;
    write_pipe[0] <= 1'b0;
  end

  // Read data of an operation at edge n is captured at edge n+2
  function automatic logic [35:0] read_data(input int op_edge);
    return capture[(op_edge + 2) % 4096];
  endfunction

  task automatic wait_read(input int op_edge);
    while (edge_count < op_edge + 2) @(posedge clk);
    #1;
  endtask

  task automatic read_back(input logic [19:0] address, output logic [35:0] data);
    int op_edge;
    int idle_edge;
    cycle(1'b0, 1'b0, address, op_edge);
    cycle(1'b1, 1'b0, 20'h0, idle_edge);
    wait_read(op_edge);
    data = read_data(op_edge);
  endtask

  logic [35:0] value;
  int          edge_a;
  int          edge_b;
  int          edge_c;
  logic [31:0] start_count;
  int          fd;
  int          lines;
  string       text;

  initial begin
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    $display("sram selftest: preload, latency, read after write, byte writes, burst, pin checks, contention");

    // Read the preloaded words
    repeat (4) @(posedge clk);
    check_enable = 1'b1;
    read_back(20'h00010, value);
    check($sformatf("preload word 0x10 reads %h", value), value === 36'h123456789);
    read_back(20'hFFFFF, value);
    check($sformatf("preload word 0xFFFFF reads %h", value), value === 36'hFEDCBA987);
    read_back(20'h00011, value);
    check($sformatf("word not in the image reads %h", value), value === 36'h0);

    // Write then read at the documented latency
    for (int i = 0; i < 8; i++) cycle(1'b0, 1'b1, 20'h100 + 20'(i), edge_a, 1'b0, 4'h0, 36'hA00000000 + 36'(i * 3));
    cycle(1'b1, 1'b0, 20'h0, edge_a);
    for (int i = 0; i < 8; i++) begin
      read_back(20'h100 + 20'(i), value);
      check($sformatf("write then read %0d gives %h", i, value), value === 36'hA00000000 + 36'(i * 3));
    end

    // Back-to-back read after write to one address. The pin checks are off, because the
    // read drives the bus while the write data is still on it.
    check_enable = 1'b0;
    cycle(1'b0, 1'b1, 20'h200, edge_a, 1'b0, 4'h0, 36'h111111111);
    cycle(1'b0, 1'b0, 20'h200, edge_a);
    cycle(1'b0, 1'b1, 20'h200, edge_b, 1'b0, 4'h0, 36'h222222222);
    cycle(1'b0, 1'b0, 20'h200, edge_b);
    cycle(1'b1, 1'b0, 20'h0, edge_c);
    wait_read(edge_b);
    check($sformatf("read right after a write sees it (%h)", read_data(edge_a)), read_data(edge_a) === 36'h111111111);
    check($sformatf("second read after write sees the newer value (%h)", read_data(edge_b)), read_data(edge_b) === 36'h222222222);
    check_enable = 1'b1;

    // Byte writes
    cycle(1'b0, 1'b1, 20'h300, edge_a, 1'b0, 4'h0, 36'hFFFFFFFFF);
    cycle(1'b0, 1'b1, 20'h300, edge_a, 1'b0, 4'b1110, 36'h000000000);
    cycle(1'b1, 1'b0, 20'h0, edge_a);
    read_back(20'h300, value);
    check($sformatf("byte write of lane 0 gives %h", value), value === 36'hFFFFFFE00);

    // Burst read with ADV/LD# high
    for (int i = 0; i < 4; i++) cycle(1'b0, 1'b1, 20'h400 + 20'(i), edge_a, 1'b0, 4'h0, 36'h40 + 36'(i));
    cycle(1'b1, 1'b0, 20'h0, edge_a);  // free cycle before the reads
    cycle(1'b0, 1'b0, 20'h402, edge_a);
    cycle(1'b0, 1'b0, 20'h0, edge_b, 1'b1);
    cycle(1'b1, 1'b0, 20'h0, edge_c);
    wait_read(edge_b);
    check($sformatf("burst word 0 is %h", read_data(edge_a)), read_data(edge_a) === 36'h42);
    check($sformatf("burst word 1 is %h", read_data(edge_b)), read_data(edge_b) === 36'h43);

    // Bus released after a deselect
    repeat (3) cycle(1'b1, 1'b0, 20'h0, edge_a);
    #(PERIOD_PS / 2);
    check($sformatf("bus floats when idle (%h)", dq), dq === 36'bz);
    check($sformatf("no pin violations so far (%0d)", violations), violations == 0);

    // Late address change must be reported as a setup violation
    start_count = violations;
    @(posedge clk);
    #(PERIOD_PS - 1000);
    ce_n = 1'b0; we_n = 1'b1; addr = 20'h5;
    @(posedge clk);
    #(OUTPUT_DELAY_PS);
    ce_n = 1'b1;
    repeat (3) @(posedge clk);
    check($sformatf("setup violation reported (%0d)", violations - start_count), violations > start_count);

    // Change right after the SRAM edge must be reported as a hold violation
    start_count = violations;
    @(posedge clk);
    #(100);
    ce_n = 1'b0;
    @(posedge clk);
    #(OUTPUT_DELAY_PS);
    ce_n = 1'b1;
    repeat (3) @(posedge clk);
    check($sformatf("hold violation reported (%0d)", violations - start_count), violations > start_count);

    // Driving the bus during a read data phase must be reported
    start_count = contentions;
    cycle(1'b0, 1'b0, 20'h100, edge_a);
    @(posedge clk);
    #(OUTPUT_DELAY_PS);
    ce_n = 1'b1;
    stray_drive = 1'b1;
    repeat (2) @(posedge clk);
    stray_drive = 1'b0;
    repeat (2) @(posedge clk);
    check($sformatf("contention reported (%0d)", contentions - start_count), contentions > start_count);

    // A read on the edge after a write overlaps the write data
    start_count = contentions;
    cycle(1'b0, 1'b1, 20'h500, edge_a, 1'b0, 4'h0, 36'h123123123);
    cycle(1'b0, 1'b0, 20'h500, edge_b);
    repeat (4) cycle(1'b1, 1'b0, 20'h0, edge_c);
    check($sformatf("write then read on the next edge reported (%0d)", contentions - start_count),
          contentions == start_count + 1);

    // A free cycle at each change of direction leaves the bus to one driver
    start_count = contentions;
    cycle(1'b0, 1'b1, 20'h501, edge_a, 1'b0, 4'h0, 36'h456456456);
    cycle(1'b1, 1'b0, 20'h0, edge_a);
    cycle(1'b0, 1'b0, 20'h501, edge_a);
    cycle(1'b0, 1'b0, 20'h500, edge_b);
    cycle(1'b1, 1'b0, 20'h0, edge_c);
    cycle(1'b0, 1'b1, 20'h502, edge_c, 1'b0, 4'h0, 36'h789789789);
    repeat (4) cycle(1'b1, 1'b0, 20'h0, edge_c);
    check($sformatf("no contention with a free cycle at each change (%0d)", contentions - start_count),
          contentions == start_count);
    check($sformatf("reads across the free cycles give %h and %h", read_data(edge_a), read_data(edge_b)),
          read_data(edge_a) === 36'h456456456 && read_data(edge_b) === 36'h123123123);

    // Write data taken without the drive enable must be reported, so a dead enable tap fails
    start_count = violations;
    hide_enable = 1'b1;
    cycle(1'b0, 1'b1, 20'h503, edge_a, 1'b0, 4'h0, 36'h0AB0AB0AB);
    repeat (4) cycle(1'b1, 1'b0, 20'h0, edge_c);
    hide_enable = 1'b0;
    check($sformatf("write without the drive enable reported (%0d)", violations - start_count),
          violations == start_count + 1);

    // Dump every written word
    check_enable = 1'b0;
    dump_request = 1'b1;
    #1000;
    check($sformatf("dump taken after the 20 writes (%0d)", writes), dump_done && writes == 20);
    fd = $fopen($sformatf("%s/selftest_final.hex", out_dir), "r");
    lines = 0;
    while (fd != 0 && $fgets(text, fd) != 0) lines++;
    if (fd != 0) $fclose(fd);
    check($sformatf("dump lists the %0d written words (%0d lines)", 8 + 1 + 1 + 4 + 4, lines), lines == 18);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
