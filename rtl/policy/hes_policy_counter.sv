// 16-bit saturating count of lookup events, up to four a cycle
module hes_policy_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  hits,
  output logic [15:0] count
);

  logic [2:0]  added;
  logic [3:0]  low_sum;
  logic [12:0] high_next;
  logic        full;
  logic        count_enable;
  logic        count_clk;

  // The hits only reach the three low bits and their carry. The upper bits and
  // their increment come from the count alone, in parallel.
  assign added = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
  assign low_sum = 4'(count[2:0]) + 4'(added);
  assign high_next = count[15:3] + 1'b1;
  assign full = &count[15:3];

  // a cycle without hits leaves the count as it is
  assign count_enable = |hits || !rst_n;

  hes_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (low_sum[3] && full) begin
      count <= '1;
    end else if (low_sum[3]) begin
      count <= {high_next, low_sum[2:0]};
    end else begin
      count[2:0] <= low_sum[2:0];
    end
  end

endmodule
