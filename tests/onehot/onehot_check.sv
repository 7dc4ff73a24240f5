// Counter cache one-hot way checks

module mee_onehot_check (
  input logic        clk,
  input logic        rst_n,
  input logic        mt_accept,
  input logic [5:0]  mt_set,
  input logic        mt_done,
  input logic [1:0]  mt_op_q,
  input logic [27:0] mt_tag_q,
  input logic [3:0]  mt_hit_way,
  input logic        s1_valid,
  input logic [5:0]  s2_set,
  input logic [3:0]  hit_way
);

  logic       s2_valid;
  logic [5:0] mt_set_q;
  int         maintenance_hits = 0;
  int   lookup_hits = 0;

  // track cycle 2 of a lookup and the set of a maintenance operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    if (mt_accept) begin
      mt_set_q <= mt_set;
    end
  end

  // The result data of a maintenance LOOKUP and the counter of a lookup are AND-OR selects over the hit ways, so a
  // second hit would merge two blocks. The maintenance results are valid only with mt_done.
  always_ff @(posedge clk) begin
    if (rst_n && mt_done && mt_op_q == 2'd0 && $countones(mt_hit_way) > 1) begin
      $fatal(1, "ONEHOT FAIL: maintenance LOOKUP of set %0d tag %h hits ways %b", mt_set_q, mt_tag_q, mt_hit_way);
    end
    if (rst_n && s2_valid && $countones(hit_way) > 1) begin
      $fatal(1, "ONEHOT FAIL: lookup of set %0d hits ways %b in cycle 2", s2_set, hit_way);
    end
    if (rst_n && mt_done && mt_op_q == 2'd0 && mt_hit_way != '0) maintenance_hits++;
    if (rst_n && s2_valid && hit_way != '0) lookup_hits++;
  end

  // report what was checked, so that a run with nothing to check shows
  final begin
    $display("ONEHOT checked %0d maintenance LOOKUP hits and %0d lookup hits", maintenance_hits, lookup_hits);
  end

endmodule

bind mee_counter_cache mee_onehot_check u_onehot_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .mt_accept  (mt_accept),
  .mt_set     (mt_set),
  .mt_done    (mt_done),
  .mt_op_q    (mt_op_q),
  .mt_tag_q   (mt_tag_q),
  .mt_hit_way (mt_hit_way),
  .s1_valid   (s1_valid),
  .s2_set     (s2_set),
  .hit_way    (hit_way)
);
