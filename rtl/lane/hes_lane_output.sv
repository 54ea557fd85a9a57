// Rewrite beats: beat 0 after the crossbar's last stage, beat 1 in the next cycle
module hes_lane_output
  import hes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 result_valid,
  input  logic [127:0]         destination,
  input  logic [127:0]         header,
  input  logic [255:0]         segments,

  output logic                 rw_valid,
  output logic                 rw_last,
  output logic [BEAT_BITS-1:0] rw_data
);

  logic rewrite_valid;
  logic second_beat;
  logic beat_clk;

  // Responses are at least two cycles apart, so the crossbar and header
  // registers still hold beat 1 one cycle after beat 0 has left.
  assign second_beat = rw_valid && !rw_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_valid <= 1'b0;
      rw_valid <= 1'b0;
      rw_last <= 1'b0;
    end else begin
      rewrite_valid <= result_valid;
      rw_valid <= rewrite_valid || second_beat;
      rw_last <= second_beat;
    end
  end

  hes_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rewrite_valid || second_beat || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      rw_data <= '0;
    end else if (second_beat) begin
      rw_data <= segments;
    end else begin
      rw_data <= {destination, header};
    end
  end

endmodule
