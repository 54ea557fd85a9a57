// Output station of one lane: rewrite beats to the port
module hes_output_station
  import hes_pkg::*;
(
  input  logic                 clk,
  input  logic                 sync_rst_n,

  input  logic                 lane_valid,
  input  logic                 lane_last,
  input  logic [BEAT_BITS-1:0] lane_data,

  output logic                 rw_valid,
  output logic                 rw_last,
  output logic [BEAT_BITS-1:0] rw_data
);

  logic rst_n;
  logic pass;
  logic completing;

  // We keep our own copy of the synchronized reset, one edge behind the
  // synchronizer, so that the reset net of the station stays in its channel.
  // The synchronizer's output falls at any time in a cycle, so only this
  // register takes it. The other registers follow the copy and all act on
  // the reset from the same edge.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // The lane registers its reset copy once more, so its output register
  // clears one edge after this station's registers see the reset, even where
  // that copy took the reset an edge before ours. When beat 0 is on the port
  // as the reset arrives, the lane therefore still offers beat 1 and we pass
  // it to finish the rewrite. Any other beat is dropped during reset.
  assign completing = rw_valid && !rw_last && lane_valid && lane_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= completing;
      rw_last <= completing;
    end else begin
      rw_valid <= lane_valid;
      rw_last <= lane_last;
    end
  end

  // In reset the data register takes only the beat 1 that finishes a
  // rewrite. Our own registers tell when that is, which keeps the late lane
  // valid and last off the select of the wide data register.
  assign pass = rst_n || (rw_valid && !rw_last);

  // The lane's beat pair, checked only between resets because the state is
  // unknown until the first reset has acted.
  beat_pair: assert property (@(posedge clk) disable iff (sync_rst_n !== 1'b1 || rst_n !== 1'b1)
    !(rw_valid && !rw_last && !(lane_valid && lane_last)));

  always_ff @(posedge clk) begin
    if (!pass) begin
      rw_data <= '0;
    end else begin
      rw_data <= lane_data;
    end
  end

endmodule
