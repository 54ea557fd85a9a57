// The top's gated stations from reset with every input free, for the gate checks bound into them
module top_gates_formal
  import hes_pkg::*;
(
  input logic             clk,
  input logic             hclk,
  input logic             sync_rst_n,
  input logic             hresetn,
  input logic             fabric_rst_n,
  input logic             scan_en,

  input logic             tbl_valid,
  input logic [2:0]       tbl_op,
  input logic [7:0]       tbl_index,
  input logic             tbl_piece,
  input logic [63:0]      tbl_data,
  input logic             lane_tbl_rvalid,
  input logic [31:0]      lane_tbl_rdata,
  input logic             lane_tbl_done,

  input logic             request,
  input logic [31:0]      command,
  input logic [255:0]     command_data,
  input logic             policy_tbl_rvalid,
  input logic [31:0]      policy_tbl_rdata,
  input logic             policy_tbl_done,
  input logic             policy_tbl_uncorrectable,
  input logic [3:0]       lanes_tbl_rvalid,
  input logic [3:0][31:0] lanes_tbl_rdata,
  input logic [3:0]       lanes_tbl_done,

  input logic             ahb_hsel,
  input logic [7:0]       ahb_haddr,
  input logic [1:0]       ahb_htrans,
  input logic             ahb_hwrite,
  input logic [2:0]       ahb_hsize,
  input logic [31:0]      ahb_hwdata,
  input logic             ahb_hready,
  input logic             core_acknowledge,
  input logic             core_busy,
  input logic             core_reset,
  input logic [255:0]     core_read_data,
  input logic             core_read_uncorrectable
);

  // south station
  logic        station_rvalid;
  logic [31:0] station_rdata;
  logic        station_done;
  logic        station_lane_rst_n;
  logic        station_lane_valid;
  logic [2:0]  station_lane_op;
  logic [7:0]  station_lane_index;
  logic        station_lane_piece;
  logic [63:0] station_lane_data;

  hes_south_station u_south_station (
    .clk             (clk),
    .sync_rst_n      (sync_rst_n),
    .scan_en         (scan_en),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (station_rvalid),
    .tbl_rdata       (station_rdata),
    .tbl_done        (station_done),
    .lane_rst_n      (station_lane_rst_n),
    .lane_tbl_valid  (station_lane_valid),
    .lane_tbl_op     (station_lane_op),
    .lane_tbl_index  (station_lane_index),
    .lane_tbl_piece  (station_lane_piece),
    .lane_tbl_data   (station_lane_data),
    .lane_tbl_rvalid (lane_tbl_rvalid),
    .lane_tbl_rdata  (lane_tbl_rdata),
    .lane_tbl_done   (lane_tbl_done)
  );

  // table controller
  logic         acknowledge;
  logic         busy;
  logic [255:0] read_data;
  logic         read_uncorrectable;
  logic         policy_valid;
  logic [3:0]   lane_valid;
  logic [2:0]   bus_op;
  logic         bus_table;
  logic [9:0]   bus_index;
  logic [1:0]   bus_piece;
  logic [63:0]  bus_data;

  hes_table_controller u_table_controller (
    .clk                      (clk),
    .sync_rst_n               (sync_rst_n),
    .scan_en                  (scan_en),
    .request                  (request),
    .command_op               (command[2:0]),
    .command_table            (command[4:3]),
    .command_lane             (command[7:6]),
    .command_index            (command[17:8]),
    .command_mask             (command[30:24]),
    .command_data             (command_data),
    .acknowledge              (acknowledge),
    .busy                     (busy),
    .read_data                (read_data),
    .read_uncorrectable       (read_uncorrectable),
    .policy_tbl_valid         (policy_valid),
    .lane_tbl_valid           (lane_valid),
    .tbl_op                   (bus_op),
    .tbl_table                (bus_table),
    .tbl_index                (bus_index),
    .tbl_piece                (bus_piece),
    .tbl_data                 (bus_data),
    .policy_tbl_rvalid        (policy_tbl_rvalid),
    .policy_tbl_rdata         (policy_tbl_rdata),
    .policy_tbl_done          (policy_tbl_done),
    .policy_tbl_uncorrectable (policy_tbl_uncorrectable),
    .lane_tbl_rvalid          (lanes_tbl_rvalid),
    .lane_tbl_rdata           (lanes_tbl_rdata),
    .lane_tbl_done            (lanes_tbl_done)
  );

  // AHB port, on hclk, which the proof takes as the one clock
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         port_request;
  logic [31:0]  port_command;
  logic [255:0] port_command_data;

  hes_ahb_port u_ahb_port (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .rst_n                   (fabric_rst_n),
    .scan_en                 (scan_en),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .request                 (port_request),
    .command                 (port_command),
    .command_data            (port_command_data),
    .core_acknowledge        (core_acknowledge),
    .core_busy               (core_busy),
    .core_reset              (core_reset),
    .core_read_data          (core_read_data),
    .core_read_uncorrectable (core_read_uncorrectable)
  );

endmodule
