// Edges of one clock since power-up, with the window in which the harness holds reset
module lane_reset_window #(
  parameter int EDGES = 3
) (
  input  logic clk,
  output logic in_reset,
  output logic checking
);

  localparam int BITS = $clog2(EDGES + 2);

  logic [BITS-1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != BITS'(EDGES + 1)) begin
      edges <= edges + 1'b1;
    end
  end

  assign in_reset = edges < BITS'(EDGES);
  assign checking = edges > BITS'(EDGES);

endmodule
