// The lane's table port with a mutant against the same module without it, from reset
//
// hes_lane_table_mutant is the mutated copy, renamed. Every input is free. Without
// EVERY_CYCLE, tbl_rdata is compared only where tbl_rvalid is high, the only cycles in
// which the top takes it.
module lane_table_formal
  import hes_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     tbl_valid,
  input logic [2:0]               tbl_op,
  input logic [7:0]               tbl_index,
  input logic                     tbl_piece,
  input logic [63:0]              tbl_data,
  input logic                     lookup_valid,
  input logic [TEMPLATE_BITS-1:0] lookup_template,
  input logic [15:0]              rewrites,
  input logic [15:0]              bad_lengths,
  input logic [15:0]              overflows,
  input logic [127:0]             sram_read_data
);

  logic         base_rvalid;
  logic [31:0]  base_rdata;
  logic         base_done;
  logic         base_enable;
  logic         base_write;
  logic [7:0]   base_address;
  logic [127:0] base_write_data;
  logic         mutant_rvalid;
  logic [31:0]  mutant_rdata;
  logic         mutant_done;
  logic         mutant_enable;
  logic         mutant_write;
  logic [7:0]   mutant_address;
  logic [127:0] mutant_write_data;

  hes_lane_table u_base (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (base_rvalid),
    .tbl_rdata       (base_rdata),
    .tbl_done        (base_done),
    .lookup_valid    (lookup_valid),
    .lookup_template (lookup_template),
    .rewrites        (rewrites),
    .bad_lengths     (bad_lengths),
    .overflows       (overflows),
    .sram_enable     (base_enable),
    .sram_write      (base_write),
    .sram_address    (base_address),
    .sram_write_data (base_write_data),
    .sram_read_data  (sram_read_data)
  );

  hes_lane_table_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (mutant_rvalid),
    .tbl_rdata       (mutant_rdata),
    .tbl_done        (mutant_done),
    .lookup_valid    (lookup_valid),
    .lookup_template (lookup_template),
    .rewrites        (rewrites),
    .bad_lengths     (bad_lengths),
    .overflows       (overflows),
    .sram_enable     (mutant_enable),
    .sram_write      (mutant_write),
    .sram_address    (mutant_address),
    .sram_write_data (mutant_write_data),
    .sram_read_data  (sram_read_data)
  );

  // two edges in reset, then free
  logic started;

  reset_window #(
    .EDGES (2)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (started)
  );

  always_comb begin
    if (started) begin
      assert (mutant_rvalid == base_rvalid);
`ifdef EVERY_CYCLE
      assert (mutant_rdata == base_rdata);
`else
      assert (!base_rvalid || mutant_rdata == base_rdata);
`endif
      assert (mutant_done == base_done);
      assert (mutant_enable == base_enable);
      assert (mutant_write == base_write);
      assert (mutant_address == base_address);
      assert (mutant_write_data == base_write_data);
    end
  end

endmodule
