// Pipelined no-turnaround SRAM, 1M x 36

`timescale 1ps/1ps

module sram_model #(
  parameter string NAME        = "sram",
  parameter string IMAGE       = "",
  parameter int    BOARD_CLK_PS = 600,
  parameter int    BOARD_PS     = 600,
  parameter int    T_SETUP_PS   = 1400,
  parameter int    T_HOLD_PS    = 400,
  parameter int    T_CO_PS      = 3200,
  parameter int    T_DOH_PS     = 1500,
  parameter int    T_CLZ_PS     = 1500,
  parameter int    T_CHZ_PS     = 3000,
  parameter bit    DRIVE_CHECK  = 1'b1
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic [35:0] controller_drive,
  input  logic        check_enable,
  input  logic        dump_request,
  input  logic [31:0] dump_after_writes,
  input  logic        dump_now,
  output logic        dump_done,
  output logic [31:0] violations,
  output logic [31:0] contentions,
  output logic [31:0] writes
);

  localparam int WORDS = 1 << 20;

  typedef enum logic [1:0] {IDLE, READ, WRITE} op_t;

  logic [35:0] memory  [0:WORDS-1];
  bit          written [0:WORDS-1];

  // Pin-side copies after the board traces
  wire         clk_pin;
  wire  [19:0] addr_pin;
  wire  [7:0]  control_pin;
  wire  [35:0] dq_pin;
  assign #(BOARD_CLK_PS) clk_pin     = clk;
  assign #(BOARD_PS)     addr_pin    = addr;
  assign #(BOARD_PS)     control_pin = {ce_n, we_n, adv_ld_n, oe_n, bw_n};
  assign #(BOARD_PS)     dq_pin      = dq;

  // Output driver, seen at the FPGA after the trace
  logic [35:0] q;
  logic        q_drive;
  logic [35:0] q_board;
  logic        drive_board;
  assign #(BOARD_PS) q_board     = q;
  assign #(BOARD_PS) drive_board = q_drive && !control_pin[4];
  assign dq = drive_board ? q_board : 36'bz;

  // Drive enables at the SRAM pins
  wire [35:0] controller_drive_pin;
  wire        sram_drive_pin;
  assign #(BOARD_PS) controller_drive_pin = controller_drive;
  assign sram_drive_pin = q_drive && !control_pin[4];

  // Pipeline registers
  op_t         op_load, op_data;
  logic [19:0] addr_load, addr_data;
  logic [3:0]  bw_load, bw_data;
  logic [19:0] burst_base;
  logic [1:0]  burst_count;
  op_t         burst_op;

  // Extra output hold after the last read, set by a testbench to plant contention
  int     late_release_ps = 0;

  // Access and direction counts
  int     read_count      = 0;
  int     write_count     = 0;
  int     turn_count      = 0;
  int     tight_to_write  = 0;
  int     tight_to_read   = 0;
  longint longest_overlap = 0;
  op_t    last_access     = IDLE;
  logic   last_adjacent   = 1'b0;

  // Timing bookkeeping
  longint last_clock_edge;
  longint last_control_change;
  longint last_addr_change;
  longint last_dq_change;
  logic   address_edge;
  logic   data_edge;
  logic   dump_pending = 1'b0;
  string  out_dir;

  task automatic violation(input string what);
    if (check_enable) begin
      violations = violations + 1;
      if (violations <= 20) $display("%0t ps: %s ERROR %s", $time, NAME, what);
    end
  endtask

  // Preload
  initial begin
    string image_path;
    int    probe;
    violations          = 0;
    contentions         = 0;
    writes              = 0;
    dump_done           = 1'b0;
    q                   = 36'bx;
    q_drive             = 1'b0;
    op_load             = IDLE;
    op_data             = IDLE;
    burst_op            = IDLE;
    burst_count         = 0;
    last_clock_edge     = -1000000;
    last_control_change = -1000000;
    last_addr_change    = -1000000;
    last_dq_change      = -1000000;
    address_edge        = 1'b0;
    data_edge           = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      memory[i]  = 36'h0;
      written[i] = 1'b0;
    end
    if (IMAGE != "") begin
      string stim_dir;
      if (!$value$plusargs("STIM=%s", stim_dir)) stim_dir = ".";
      image_path = $sformatf("%s/%s", stim_dir, IMAGE);
      probe = $fopen(image_path, "r");
      if (probe != 0) begin
        $fclose(probe);
        $readmemh(image_path, memory);
        $display("%s: preloaded from %s", NAME, image_path);
      end else begin
        $display("%s: no %s, starting from zeros", NAME, image_path);
      end
    end
  end

  // Setup and hold at the pins
  // Plain event loops keep Verilator from turning these into combinational logic
  initial forever begin
    @(control_pin);
    if ($time - last_clock_edge < T_HOLD_PS)
      violation($sformatf("control hold %0d ps after the clock edge", $time - last_clock_edge));
    last_control_change = $time;
  end

  initial forever begin
    @(addr_pin);
    if (address_edge && $time - last_clock_edge < T_HOLD_PS)
      violation($sformatf("address hold %0d ps after the clock edge", $time - last_clock_edge));
    last_addr_change = $time;
  end

  initial forever begin
    @(dq_pin);
    if (data_edge && $time - last_clock_edge < T_HOLD_PS)
      violation($sformatf("write data hold %0d ps after the clock edge", $time - last_clock_edge));
    last_dq_change = $time;
  end

  // Clock edge at the SRAM
  always @(posedge clk_pin) begin
    op_t         op_now;
    logic [19:0] addr_now;
    logic [35:0] data_in;
    logic [35:0] merged;

    last_clock_edge = $time;

    // Check the control inputs
    if ($time - last_control_change < T_SETUP_PS)
      violation($sformatf("control setup %0d ps before the clock edge", $time - last_control_change));
    if ($isunknown(control_pin[7:5]) || $isunknown(control_pin[3:0]))
      violation($sformatf("unknown control %b", control_pin));

    // Decode this cycle's operation
    addr_now     = addr_pin;
    address_edge = 1'b0;
    if (control_pin[5] === 1'b0) begin
      if (control_pin[7] === 1'b0) begin
        op_now       = (control_pin[6] === 1'b0) ? WRITE : READ;
        address_edge = 1'b1;
        if ($time - last_addr_change < T_SETUP_PS)
          violation($sformatf("address setup %0d ps before the clock edge", $time - last_addr_change));
        if ($isunknown(addr_pin)) violation("unknown address");
        burst_base  = addr_pin;
        burst_count = 0;
        burst_op    = op_now;
      end else begin
        op_now   = IDLE;
        burst_op = IDLE;
      end
    end else begin
      op_now      = burst_op;
      burst_count = burst_count + 1'b1;
      addr_now    = {burst_base[19:2], burst_base[1:0] + burst_count};
    end

    // Count the access and any change of direction
    if (check_enable && op_now == READ)  read_count++;
    if (check_enable && op_now == WRITE) write_count++;
    if (op_now != IDLE) begin
      if (check_enable && last_access != IDLE && last_access != op_now) begin
        turn_count++;
        if (last_adjacent && op_now == WRITE) tight_to_write++;
        if (last_adjacent && op_now == READ)  tight_to_read++;
      end
      last_access = op_now;
    end
    last_adjacent = op_now != IDLE;

    // Late write: data of the write loaded two edges ago
    data_edge = (op_data == WRITE);
    if (op_data == WRITE) begin
      data_in = dq_pin;
      if ($time - last_dq_change < T_SETUP_PS)
        violation($sformatf("write data setup %0d ps before the clock edge", $time - last_dq_change));
      if ($isunknown(data_in) && check_enable)
        violation($sformatf("unknown write data %h at %h", data_in, addr_data));
      if (DRIVE_CHECK && controller_drive_pin != '1)
        violation($sformatf("write data taken at %h while the controller drive enable is %h",
                            addr_data, controller_drive_pin));
      merged = memory[addr_data];
      if (!bw_data[0]) merged[8:0]   = data_in[8:0];
      if (!bw_data[1]) merged[17:9]  = data_in[17:9];
      if (!bw_data[2]) merged[26:18] = data_in[26:18];
      if (!bw_data[3]) merged[35:27] = data_in[35:27];
      memory[addr_data]  = merged;
      written[addr_data] = 1'b1;
      writes = writes + 1;
      if (dump_pending && writes == dump_after_writes) dump();
    end

    // Read output for the read loaded on the previous edge. Writes are
    // applied first at each edge, so a read always sees every earlier write.
    if (op_load == READ) begin
      q       <= #(T_DOH_PS) 36'bx;
      q       <= #(T_CO_PS) memory[addr_load];
      q_drive <= #(T_CLZ_PS) 1'b1;
    end else if (q_drive) begin
      q       <= #(T_DOH_PS) 36'bx;
      q_drive <= #(T_CHZ_PS + late_release_ps) 1'b0;
    end

    // Advance the pipeline
    op_data   = op_load;
    addr_data = addr_load;
    bw_data   = bw_load;
    op_load   = op_now;
    addr_load = addr_now;
    bw_load   = control_pin[3:0];
  end

  // Flag contention from the two drive enables, at both ends of the trace. The controller's
  // enable is taken at the FPGA pins, so this works in a two-state simulator too.
  initial begin
    logic   overlap;
    logic   overlap_now;
    longint overlap_start;
    overlap       = 1'b0;
    overlap_start = 0;
    forever begin
      @(controller_drive_pin or controller_drive or sram_drive_pin or drive_board);
      overlap_now = DRIVE_CHECK && ((sram_drive_pin && controller_drive_pin != '0) ||
                                    (drive_board && controller_drive != '0));
      if (overlap_now && !overlap) overlap_start = $time;
      if (!overlap_now && overlap && $time > overlap_start && check_enable) begin
        contentions = contentions + 1;
        if ($time - overlap_start > longest_overlap) longest_overlap = $time - overlap_start;
        violation($sformatf("bus contention for %0d ps from %0d ps, both the SRAM and the controller drive dq",
                            $time - overlap_start, overlap_start));
      end
      overlap = overlap_now;
    end
  end

  final $display("%s: %0d reads, %0d writes, %0d changes of direction, %0d read to write and %0d write to read with no free cycle, %0d contentions, longest %0d ps",
                 NAME, read_count, write_count, turn_count, tight_to_write, tight_to_read, contentions,
                 longest_overlap);

  // Dump every word written through the pins, once the requested number of
  // writes has arrived, so that words of later operations are left out
  always @(posedge dump_request) begin
    if (writes >= dump_after_writes) begin
      if (writes > dump_after_writes)
        $display("%0t ps: %s ERROR %0d writes arrived, %0d expected at the dump", $time, NAME, writes, dump_after_writes);
      dump();
    end else begin
      dump_pending = 1'b1;
    end
  end

  always @(posedge dump_now) if (!dump_done) begin
    $display("%0t ps: %s dump forced after %0d of %0d writes", $time, NAME, writes, dump_after_writes);
    dump();
  end

  task automatic dump();
    int fd;
    int count;
    count = 0;
    dump_pending = 1'b0;
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    fd = $fopen($sformatf("%s/%s_final.hex", out_dir, NAME), "w");
    if (fd == 0) $fatal(1, "%s: cannot write the dump", NAME);
    for (int i = 0; i < WORDS; i++)
      if (written[i]) begin
        $fdisplay(fd, "%05x %09x", i, memory[i]);
        count++;
      end
    $fclose(fd);
    $display("%0t ps: %s wrote %0d words to %s_final.hex, %0d writes, %0d pin violations",
             $time, NAME, count, NAME, writes, violations);
    dump_done = 1'b1;
  endtask

endmodule
