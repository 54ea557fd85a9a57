// Station of a south lane: its table bus in both directions and its reset
//
// The table controller sits in the north middle column, and the table bus to and
// from each south lane crosses the policy band, which is longer than the top's
// share of a partition stage at 1.1 GHz. This station stands in the lane's south
// register region and registers the write fields, the read return and the lane's
// copy of the partition reset, so each half of the route is a stage of its own.
// Every field of one direction moves together, so the lane sees the controller's
// sequence one cycle later and the controller sees the lane's one cycle later,
// and the controller waits for done in any case. The reset copy is registered
// from the synchronizer output like the partition reset of the other partitions,
// so the lane leaves reset in the same cycle as before. The fields and the read word
// are clocked only with their valid, and hold between valids.
module hes_south_station (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // controller side
  input  logic        tbl_valid,
  input  logic [2:0]  tbl_op,
  input  logic [7:0]  tbl_index,
  input  logic        tbl_piece,
  input  logic [63:0] tbl_data,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,
  output logic        tbl_done,

  // lane side
  output logic        lane_rst_n,
  output logic        lane_tbl_valid,
  output logic [2:0]  lane_tbl_op,
  output logic [7:0]  lane_tbl_index,
  output logic        lane_tbl_piece,
  output logic [63:0] lane_tbl_data,
  input  logic        lane_tbl_rvalid,
  input  logic [31:0] lane_tbl_rdata,
  input  logic        lane_tbl_done
);

  logic rst_n;
  logic write_clk;
  logic read_clk;

  // local copy of the synchronized reset, which is also the lane's
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  assign lane_rst_n = rst_n;

  // handshake bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tbl_valid <= 1'b0;
      tbl_rvalid <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      lane_tbl_valid <= tbl_valid;
      tbl_rvalid <= lane_tbl_rvalid;
      tbl_done <= lane_tbl_done;
    end
  end

  // The fields and data have no reset, like the controller's own registers. They load
  // with the lane's valid, and in reset so that they take the controller's cleared bus as
  // before. Both enables come straight from a register of the stage before.
  hes_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tbl_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    lane_tbl_op <= tbl_op;
    lane_tbl_index <= tbl_index;
    lane_tbl_piece <= tbl_piece;
    lane_tbl_data <= tbl_data;
  end

  hes_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lane_tbl_rvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= lane_tbl_rdata;
  end

endmodule
