// Mastiff shared types

package mastiff_pkg;

  // sizes
  localparam int FRAME_NO_W   = 16;
  localparam int LEN_W        = 11;
  localparam int TOKEN_W      = 19;
  localparam int COUNT_W      = 15;
  localparam int AGE_W        = 4;
  localparam int LOCAL_BUCKET_W = 18;
  localparam int BUCKET_W     = 19;
  localparam int TRIE_PTR_W   = 19;
  localparam int SRAM_ADDR_W  = 20;
  localparam int SRAM_DATA_W  = 36;
  localparam int RULES        = 64;
  localparam int PROFILES     = 64;
  localparam int RANGES       = 64;
  localparam int L1_INDEX_W   = 12;
  localparam int L1_ENTRY_W   = 21;
  localparam int REG_ADDR_W   = 16;
  localparam int REG_DATA_W   = 32;
  localparam int REORDER_TAG_W = 5;

  // request cycle to read-data cycle at the core side of either SRAM controller
  localparam int SRAM_RD_LATENCY = 6;

  // refill pacing: one operation per wrap of a modulo-9,000,000 accumulator stepped by 524,288
  localparam int unsigned REFILL_STEP   = 524288;
  localparam int unsigned REFILL_MODULO = 9000000;

  // header descriptor, receive domain to core
  typedef struct packed {
    logic [FRAME_NO_W-1:0] frame_no;
    logic                  ipv4;
    logic                  l4_valid;
    logic [31:0]           src_ip;
    logic [31:0]           dst_ip;
    logic [7:0]            protocol;
    logic [15:0]           src_port;
    logic [15:0]           dst_port;
    logic [7:0]            tcp_flags;
    logic [LEN_W-1:0]      charge_len;
    logic [LEN_W-1:0]      cut_len;
  } descriptor_t;

  // classifier result
  typedef struct packed {
    logic [FRAME_NO_W-1:0] frame_no;
    logic                  epoch;
    logic                  meter_src;
    logic                  meter_dst;
    logic [31:0]           src_ip;
    logic [31:0]           dst_ip;
    logic [LEN_W-1:0]      charge_len;
    logic [LEN_W-1:0]      cut_len;
  } classified_t;

  // trie lookup request and result
  typedef struct packed {
    logic                     port;
    logic [REORDER_TAG_W-1:0] tag;
    logic                     epoch;
    logic [31:0]              ip;
  } lookup_req_t;

  typedef struct packed {
    logic                      port;
    logic [REORDER_TAG_W-1:0]  tag;
    logic                      hit;
    logic [LOCAL_BUCKET_W-1:0] bucket;
  } lookup_rsp_t;

  // packet operation, reorder buffer to meter engine
  typedef struct packed {
    logic                      port;
    logic [FRAME_NO_W-1:0]     frame_no;
    logic                      epoch;
    logic                      src_hit;
    logic [LOCAL_BUCKET_W-1:0] src_bucket;
    logic                      dst_hit;
    logic [LOCAL_BUCKET_W-1:0] dst_bucket;
    logic [LEN_W-1:0]          charge_len;
    logic [LEN_W-1:0]          cut_len;
  } meter_req_t;

  // decision, core to transmit domain
  typedef struct packed {
    logic [FRAME_NO_W-1:0] frame_no;
    logic                  forward;
    logic [LEN_W-1:0]      cut_len;
  } decision_t;

  // meter engine log, one entry per executed operation, for the testbench only
  localparam logic [1:0] OP_PACKET     = 2'd0;
  localparam logic [1:0] OP_REFILL     = 2'd1;
  localparam logic [1:0] OP_HOST_WRITE = 2'd2;
  localparam logic [1:0] OP_HOST_READ  = 2'd3;

  // meter record: word 0 at address {bucket, 0}, word 1 at {bucket, 1}
  typedef struct packed {
    logic [AGE_W-1:0]   age;
    logic [COUNT_W-1:0] drops;
    logic [COUNT_W-1:0] hits;
    logic [TOKEN_W-1:0] peak;
    logic [TOKEN_W-1:0] tokens;
  } meter_record_t;

  function automatic logic [35:0] record_word0(meter_record_t r);
    return {r.age[1:0], r.hits, r.tokens};
  endfunction

  function automatic logic [35:0] record_word1(meter_record_t r);
    return {r.age[3:2], r.drops, r.peak};
  endfunction

  function automatic meter_record_t record_from_words(logic [35:0] w0, logic [35:0] w1);
    meter_record_t r;
    r.tokens = w0[18:0];
    r.hits   = w0[33:19];
    r.age    = {w1[35:34], w0[35:34]};
    r.peak   = w1[18:0];
    r.drops  = w1[33:19];
    return r;
  endfunction

  // meter profile
  typedef struct packed {
    logic               count_only;
    logic               byte_mode;
    logic [3:0]         unit_shift;
    logic [TOKEN_W-1:0] increment;
    logic [TOKEN_W-1:0] burst;
  } profile_t;

  // ternary rule
  typedef struct packed {
    logic        enable;
    logic        meter_src;
    logic        meter_dst;
    logic [7:0]  protocol_value;
    logic [7:0]  protocol_mask;
    logic [7:0]  flags_value;
    logic [7:0]  flags_mask;
    logic [15:0] src_port_value;
    logic [15:0] src_port_mask;
    logic [15:0] dst_port_value;
    logic [15:0] dst_port_mask;
  } rule_t;

  // first-level entry types
  localparam logic [1:0] L1_MISS = 2'd0;
  localparam logic [1:0] L1_LEAF = 2'd1;
  localparam logic [1:0] L1_NODE = 2'd2;

  // trie SRAM word: node {0, cover, base[17:0], bitmap[15:0]}, leaf {1, bucket[17:0], tail_code[16:0]}
  function automatic logic word_is_leaf(logic [35:0] w);
    return w[35];
  endfunction

  // host event FIFO word types, in bits 35:32
  localparam logic [3:0] EVENT_WRAP   = 4'h1;
  localparam logic [3:0] EVENT_DRAIN  = 4'h2;
  localparam logic [3:0] EVENT_RECORD = 4'h3;
  localparam logic [3:0] EVENT_LOST   = 4'h4;

  // sampler drop reasons
  localparam logic [1:0] DROP_METER   = 2'd0;
  localparam logic [1:0] DROP_TIMEOUT = 2'd1;
  localparam logic [1:0] DROP_OVERRUN = 2'd2;

  // register map, 32-bit word addresses
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_VERSION      = 16'h0001;
  localparam logic [15:0] REG_CONTROL      = 16'h0002;
  localparam logic [15:0] REG_STATUS       = 16'h0003;
  localparam logic [15:0] REG_WDOG_KICK    = 16'h0004;
  localparam logic [15:0] REG_WDOG_TIMEOUT = 16'h0005;
  localparam logic [15:0] REG_COMMIT       = 16'h0006;
  localparam logic [15:0] REG_REUSE        = 16'h0007;
  localparam logic [15:0] REG_RESET        = 16'h0008;
  localparam logic [15:0] REG_SCRATCH      = 16'h0009;
  localparam logic [15:0] REG_EVENT_LO     = 16'h0010;
  localparam logic [15:0] REG_EVENT_HI     = 16'h0011;
  localparam logic [15:0] REG_EVENT_COUNT  = 16'h0012;
  localparam logic [15:0] REG_TRIE_ADDR    = 16'h0020;
  localparam logic [15:0] REG_TRIE_DATA_LO = 16'h0021;
  localparam logic [15:0] REG_TRIE_DATA_HI = 16'h0022;
  localparam logic [15:0] REG_TRIE_CMD     = 16'h0023;
  localparam logic [15:0] REG_TRIE_RDATA_LO = 16'h0024;
  localparam logic [15:0] REG_TRIE_RDATA_HI = 16'h0025;
  localparam logic [15:0] REG_METER_BUCKET = 16'h0030;
  localparam logic [15:0] REG_METER_W0_LO  = 16'h0031;
  localparam logic [15:0] REG_METER_W0_HI  = 16'h0032;
  localparam logic [15:0] REG_METER_W1_LO  = 16'h0033;
  localparam logic [15:0] REG_METER_W1_HI  = 16'h0034;
  localparam logic [15:0] REG_METER_CMD    = 16'h0035;
  localparam logic [15:0] REG_SAMPLE_CONTROL = 16'h0040;
  localparam logic [15:0] REG_SAMPLE_COUNT   = 16'h0041;
  localparam logic [15:0] REG_SAMPLE_LOST    = 16'h0042;
  localparam logic [15:0] REG_SAMPLE_TIME    = 16'h0043;
  localparam logic [15:0] REG_SAMPLE_POP     = 16'h0044;
  localparam logic [15:0] REG_SAMPLE_INFO    = 16'h0045;
  localparam logic [15:0] REG_SAMPLE_STAMP   = 16'h0046;
  localparam logic [15:0] REG_SAMPLE_DATA    = 16'h0050;
  localparam logic [15:0] REG_PORT_BASE    = 16'h0100;
  localparam logic [15:0] REG_RULE_BASE    = 16'h1000;
  localparam logic [15:0] REG_PROFILE_BASE = 16'h1100;
  localparam logic [15:0] REG_RANGE_BASE   = 16'h1200;
  localparam logic [15:0] REG_L1_BASE      = 16'h8000;

  localparam logic [31:0] DEVICE_ID = 32'h4D535446;

  // STATUS bits of the operation ports
  localparam int STATUS_REFUSED    = 13;
  localparam int STATUS_TRIE_BUSY  = 14;
  localparam int STATUS_METER_BUSY = 15;
  localparam int STATUS_REUSE_BUSY = 16;

  // quad-SPI commands
  localparam logic [7:0] QSPI_WRITE = 8'h38;
  localparam logic [7:0] QSPI_READ  = 8'hEB;
  localparam int QSPI_DUMMY_CYCLES  = 8;

endpackage
