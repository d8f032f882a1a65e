// Trie SRAM arbiter

module trie_arbiter
  import mastiff_pkg::*;
#(
  parameter int CONTEXT_W = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [CONTEXT_W-1:0]   src_context,
  input  logic [TRIE_PTR_W-1:0]  src_ptr,

  input  logic                   dst_valid,
  output logic                   dst_ready,
  input  logic [CONTEXT_W-1:0]   dst_context,
  input  logic [TRIE_PTR_W-1:0]  dst_ptr,

  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [SRAM_ADDR_W-1:0] host_req_addr,
  input  logic [SRAM_DATA_W-1:0] host_req_wdata,
  output logic                   host_rd_valid,
  output logic [SRAM_DATA_W-1:0] host_rd_data,

  output logic                   sram_req_valid,
  output logic                   sram_req_write,
  output logic [SRAM_ADDR_W-1:0] sram_req_addr,
  output logic [SRAM_DATA_W-1:0] sram_req_wdata,
  input  logic                   sram_rd_valid,
  input  logic [SRAM_DATA_W-1:0] sram_rd_data,

  output logic                   src_rsp_soon,
  output logic                   src_rsp_valid,
  output logic                   dst_rsp_soon,
  output logic                   dst_rsp_valid,
  output logic [CONTEXT_W-1:0]   rsp_context,
  output logic [SRAM_DATA_W-1:0] rsp_data
);

  localparam logic [1:0] FROM_SRC  = 2'd0;
  localparam logic [1:0] FROM_DST  = 2'd1;
  localparam logic [1:0] FROM_HOST = 2'd2;

  // round-robin grant
  logic [1:0] last_grant;
  logic [2:0] request;
  logic [2:0] choice;
  logic [2:0] grant;
  logic       turn;

  assign request = rst_n ? {host_req_valid, dst_valid, src_valid} : 3'b000;

  always_comb begin
    choice = '0;
    case (last_grant)
      FROM_SRC: begin
        if      (request[1]) choice = 3'b010;
        else if (request[2]) choice = 3'b100;
        else if (request[0]) choice = 3'b001;
      end
      FROM_DST: begin
        if      (request[2]) choice = 3'b100;
        else if (request[0]) choice = 3'b001;
        else if (request[1]) choice = 3'b010;
      end
      default: begin
        if      (request[0]) choice = 3'b001;
        else if (request[1]) choice = 3'b010;
        else if (request[2]) choice = 3'b100;
      end
    endcase
  end

  // Hold a change of direction for one free cycle, because the SRAM and the FPGA would
  // otherwise both drive the data bus. last_grant does not move, so the held requester keeps
  // its place in the order.
  assign turn  = sram_req_valid && choice != '0 && sram_req_write != (choice[2] && host_req_write);
  assign grant = turn ? 3'b000 : choice;

  assign src_ready      = grant[0];
  assign dst_ready      = grant[1];
  assign host_req_ready = grant[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        last_grant <= FROM_HOST;
    else if (grant[0]) last_grant <= FROM_SRC;
    else if (grant[1]) last_grant <= FROM_DST;
    else if (grant[2]) last_grant <= FROM_HOST;
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sram_req_valid <= 1'b0;
    else        sram_req_valid <= |grant;
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      sram_req_write <= 1'b0;
      sram_req_addr  <= {1'b0, src_ptr};
    end else if (grant[1]) begin
      sram_req_write <= 1'b0;
      sram_req_addr  <= {1'b1, dst_ptr};
    end else begin
      sram_req_write <= host_req_write;
      sram_req_addr  <= host_req_addr;
    end
    sram_req_wdata <= host_req_wdata;
  end

  // Track each read for exactly SRAM_RD_LATENCY cycles after it leaves the request register, so
  // the data is routed by position alone.
  logic                 tag_valid   [SRAM_RD_LATENCY + 1];
  logic [1:0]           tag_source  [SRAM_RD_LATENCY + 1];
  logic [CONTEXT_W-1:0] tag_context [SRAM_RD_LATENCY + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= SRAM_RD_LATENCY; i++) tag_valid[i] <= 1'b0;
    end else begin
      tag_valid[0] <= |grant && !(grant[2] && host_req_write);
      for (int i = 1; i <= SRAM_RD_LATENCY; i++) tag_valid[i] <= tag_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_source[0]  <= grant[0] ? FROM_SRC : grant[1] ? FROM_DST : FROM_HOST;
    tag_context[0] <= grant[0] ? src_context : dst_context;
    for (int i = 1; i <= SRAM_RD_LATENCY; i++) begin
      tag_source[i]  <= tag_source[i-1];
      tag_context[i] <= tag_context[i-1];
    end
  end

  // route read data
  logic rsp_here;

  assign rsp_here      = tag_valid[SRAM_RD_LATENCY] && sram_rd_valid;
  assign src_rsp_valid = rsp_here && tag_source[SRAM_RD_LATENCY] == FROM_SRC;
  assign dst_rsp_valid = rsp_here && tag_source[SRAM_RD_LATENCY] == FROM_DST;
  assign host_rd_valid = rsp_here && tag_source[SRAM_RD_LATENCY] == FROM_HOST;
  assign src_rsp_soon  = tag_valid[SRAM_RD_LATENCY-1] && tag_source[SRAM_RD_LATENCY-1] == FROM_SRC;
  assign dst_rsp_soon  = tag_valid[SRAM_RD_LATENCY-1] && tag_source[SRAM_RD_LATENCY-1] == FROM_DST;
  assign rsp_context   = tag_context[SRAM_RD_LATENCY];
  assign rsp_data      = sram_rd_data;
  assign host_rd_data  = sram_rd_data;

endmodule
