// The top from reset with every port free, for the checks bound into it
//
// The proofs run it with the partitions and the AHB port cut out, so that their
// outputs are free in every cycle.
module top_holds_formal
  import hes_pkg::*;
(
  input logic                   clk,
  input logic                   hclk,
  input logic                   rst_n,
  input logic                   hresetn,
  input logic [3:0]             desc_valid,
  input logic [3:0][DESC_BITS-1:0] desc_data,
  input logic                   ahb_hsel,
  input logic [7:0]             ahb_haddr,
  input logic [1:0]             ahb_htrans,
  input logic                   ahb_hwrite,
  input logic [2:0]             ahb_hsize,
  input logic [31:0]            ahb_hwdata,
  input logic                   ahb_hready,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  logic [3:0]                 desc_ready;
  logic [3:0]                 rw_valid;
  logic [3:0]                 rw_last;
  logic [3:0][BEAT_BITS-1:0]  rw_data;
  logic                       ahb_hreadyout;
  logic                       ahb_hresp;
  logic [31:0]                ahb_hrdata;
  logic [SCAN_CHAINS-1:0]     scan_out;

  guayas_hes u_top (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .rw0_valid     (rw_valid[0]),
    .rw0_last      (rw_last[0]),
    .rw0_data      (rw_data[0]),
    .rw1_valid     (rw_valid[1]),
    .rw1_last      (rw_last[1]),
    .rw1_data      (rw_data[1]),
    .rw2_valid     (rw_valid[2]),
    .rw2_last      (rw_last[2]),
    .rw2_data      (rw_data[2]),
    .rw3_valid     (rw_valid[3]),
    .rw3_last      (rw_last[3]),
    .rw3_data      (rw_data[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic done;

  reset_window #(
    .EDGES (5)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (done)
  );

  reset_window #(
    .EDGES (5)
  ) u_fabric_reset_window (
    .clk   (clk),
    .rst_n (hresetn),
    .done  ()
  );

endmodule
