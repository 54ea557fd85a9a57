// Output station of one lane: rewrite beats to the port
module hes_output_station
  import hes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lane_valid,
  input  logic                 lane_last,
  input  logic [BEAT_BITS-1:0] lane_data,

  output logic                 rw_valid,
  output logic                 rw_last,
  output logic [BEAT_BITS-1:0] rw_data
);

  logic completing;

  // The lane registers the reset once more and sees it a cycle after this
  // station, so when beat 0 is on the port as the reset arrives, the lane
  // still offers beat 1 and we pass it to finish the rewrite. Any other beat
  // is dropped during reset.
  assign completing = rw_valid && !rw_last && lane_valid && lane_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= completing;
      rw_last <= completing;
      rw_data <= completing ? lane_data : '0;
    end else begin
      rw_valid <= lane_valid;
      rw_last <= lane_last;
      rw_data <= lane_data;
    end
  end

endmodule
