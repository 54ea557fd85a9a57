// A partition's rst_n port low in this cycle or in one of the three before
module lane_reset_near (
  input  logic clk,
  input  logic rst_n,
  output logic near
);

  logic [2:0] seen;

  always_ff @(posedge clk) begin
    seen <= {seen[1:0], !rst_n};
  end

  assign near = !rst_n || |seen;

endmodule
