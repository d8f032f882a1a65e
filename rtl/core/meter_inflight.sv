// Meter in-flight table

module meter_inflight
  import mastiff_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      push,
  input  logic [LOCAL_BUCKET_W-1:0] push_bucket,
  input  meter_record_t             push_record,

  input  logic [LOCAL_BUCKET_W-1:0] search_bucket,
  input  logic                      search_computing,
  input  meter_record_t             miss_record,
  output meter_record_t             search_record,
  output logic                      search_stale
);

  logic                      entry_valid  [DEPTH];
  logic [LOCAL_BUCKET_W-1:0] entry_bucket [DEPTH];
  meter_record_t             entry_record [DEPTH];
  logic [DEPTH-1:0]          match;
  logic [DEPTH-1:0]          match_late;
  logic                      computing_late;
  logic                      shifted_late;
  logic [DEPTH-1:0]          hit;

  // Shift in the newest record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) entry_valid[slot] <= 1'b0;
    end else if (push) begin
      for (int slot = DEPTH - 1; slot > 0; slot--) entry_valid[slot] <= entry_valid[slot - 1];
      entry_valid[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      for (int slot = DEPTH - 1; slot > 0; slot--) begin
        entry_bucket[slot] <= entry_bucket[slot - 1];
        entry_record[slot] <= entry_record[slot - 1];
      end
      entry_bucket[0] <= push_bucket;
      entry_record[0] <= push_record;
    end
  end

  // Compare and keep the newest match in the first cycle
  always_comb begin
    logic found;
    found = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      match[slot] = !found && entry_valid[slot] && entry_bucket[slot] == search_bucket;
      if (match[slot]) found = 1'b1;
    end
  end

  // The record in compute during the compare is pushed at the same edge, so the match moves up
  // one slot, and slot 0 takes that record if it is the same bucket.
  always_ff @(posedge clk) begin
    match_late     <= match;
    computing_late <= search_computing;
    shifted_late   <= push;
  end

  always_comb begin
    if (shifted_late && computing_late) hit = DEPTH'(1);
    else if (shifted_late)              hit = {match_late[DEPTH-2:0], 1'b0};
    else                                hit = match_late;
  end

  // Select in the second cycle. The stale flag only feeds the meter log, so synthesis drops it.
  assign search_stale = hit != '0 && search_record != miss_record;

  always_comb begin
    search_record = hit == '0 ? miss_record : '0;
    for (int slot = 0; slot < DEPTH; slot++)
      if (hit[slot]) search_record = search_record | entry_record[slot];
  end

endmodule
