// Table read station of a south lane: one register stage on the read return
//
// The read copies of the two south lanes run around or over the policy band to
// the table controller in the north middle column, which is longer than the top's
// share of one stage at 1.1 GHz. This station registers rvalid, rdata and done in
// the south register regions, so each half of the route is a stage of its own.
// All three move together, so the controller sees the same sequence one cycle
// later, and it waits for done in any case.
module hes_table_station (
  input  logic        clk,
  input  logic        sync_rst_n,

  input  logic        lane_rvalid,
  input  logic [31:0] lane_rdata,
  input  logic        lane_done,

  output logic        rvalid,
  output logic [31:0] rdata,
  output logic        done
);

  logic rst_n;

  // local copy of the synchronized reset, as in the other stations
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      done <= 1'b0;
    end else begin
      rvalid <= lane_rvalid;
      done <= lane_done;
    end
  end

  // read data has no reset, like the controller's own copy
  always_ff @(posedge clk) begin
    rdata <= lane_rdata;
  end

endmodule
