// Saturating lane counters read by SNAPSHOT
module hes_lane_counters
  import hes_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [2:0]  result_status,

  output logic [15:0] rewrites,
  output logic [15:0] bad_lengths,
  output logic [15:0] overflows
);

  logic counter_clk;

  hes_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (result_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      rewrites <= '0;
      bad_lengths <= '0;
      overflows <= '0;
    end else if (result_valid) begin
      if (rewrites != '1) begin
        rewrites <= rewrites + 1'b1;
      end
      if (result_status == STATUS_BAD_LENGTH && bad_lengths != '1) begin
        bad_lengths <= bad_lengths + 1'b1;
      end
      if (result_status == STATUS_OVERFLOW && overflows != '1) begin
        overflows <= overflows + 1'b1;
      end
    end
  end

endmodule
