// After a reset, the age of list queue 3's head stays below AGE_LIMIT
module queue_age_check
  import hes_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic [AGE_BITS-1:0] age
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (age < `AGE_LIMIT);
    end
  end

endmodule

bind hes_policy_queue : hes_policy.g_list_queue[3].u_queue queue_age_check u_age_check (
  .clk   (clk),
  .rst_n (rst_n),
  .age   (age)
);
