// Reset held low for the first EDGES rising edges of clk after power-up, then free
module reset_window #(
  parameter int EDGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic done
);

  localparam int BITS = $clog2(EDGES + 1);

  logic [BITS-1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (!done) begin
      edges <= edges + 1'b1;
    end
  end

  assign done = edges == BITS'(EDGES);

  always_comb begin
    if (!done) begin
      assume (!rst_n);
    end
  end

endmodule
