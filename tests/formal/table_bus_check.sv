// After both resets, the top never offers the policy an operation code OP with
// tbl_valid high
//
// With FAST_CORE the clocks keep to their frequencies: clk rises at least twice, and
// fewer than eight times, from one rising edge of hclk to the next (two or three times
// at 1.0 or 1.1 GHz against 400 MHz). Without it each clock rises at any time, or not
// at all.
module table_bus_check (
  input logic       clk,
  input logic       hclk,
  input logic       rst_n,
  input logic       hresetn,
  input logic       scan_en,
  input logic       policy_tbl_valid,
  input logic [2:0] tbl_op
);

  // edges of each clock since power-up, up to 3
  logic [1:0] core_edges = '0;
  logic [1:0] fabric_edges = '0;

  always_ff @(posedge clk) begin
    if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_edges != 2'd3) begin
      fabric_edges <= fabric_edges + 2'd1;
    end
  end

  // clk edges counted modulo 8, and the count at the last rising edge of hclk
  logic [2:0] core_count = '0;
  logic [2:0] core_count_seen = '0;
  logic       core_stalled = 1'b0;

  always_ff @(posedge clk) begin
    core_count <= core_count + 3'd1;
  end

  always_ff @(posedge hclk) begin
    core_count_seen <= core_count;
    core_stalled <= 3'(core_count - core_count_seen) < 3'd2;
  end

  always_comb begin
    assume (!scan_en);

    // both resets held until each clock has had three edges, then free
    if (core_edges != 2'd3 || fabric_edges != 2'd3) begin
      assume (!rst_n);
      assume (!hresetn);
    end else begin
`ifdef FAST_CORE
      assume (!core_stalled);
`endif
      assert (!(policy_tbl_valid && tbl_op == 3'(`OP)));
    end
  end

endmodule

bind guayas_hes table_bus_check u_table_bus_check (
  .clk              (clk),
  .hclk             (hclk),
  .rst_n            (rst_n),
  .hresetn          (hresetn),
  .scan_en          (scan_en),
  .policy_tbl_valid (policy_tbl_valid),
  .tbl_op           (tbl_op)
);
