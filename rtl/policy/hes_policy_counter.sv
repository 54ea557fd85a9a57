// 16-bit saturating count of lookup events, up to four a cycle
module hes_policy_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hits,
  output logic [15:0] count
);

  logic [2:0]  added;
  logic [16:0] sum;

  assign added = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
  assign sum = 17'(count) + 17'(added);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[16] ? '1 : sum[15:0];
    end
  end

endmodule
