// The policy's table port with a mutant against the same module without it, from reset
//
// hes_policy_table_mutant is the mutated copy, renamed. Every input is free, but with
// NO_OP_7 tbl_valid never comes with op 7, which the top never sends.
module policy_table_formal
  import hes_pkg::*;
(
  input logic                              clk,
  input logic                              rst_n,
  input logic                              tbl_valid,
  input logic [2:0]                        tbl_op,
  input logic                              tbl_table,
  input logic [POLICY_BITS-1:0]            tbl_index,
  input logic [1:0]                        tbl_piece,
  input logic [63:0]                       tbl_data,
  input logic                              header_win,
  input logic                              list_win,
  input logic [3:0]                        header_read_valid,
  input logic [3:0][HEADER_DATA_BITS-1:0]  header_read_data,
  input logic [3:0][HEADER_CHECK_BITS-1:0] header_read_check,
  input logic [3:0]                        header_read_double,
  input logic [3:0][LIST_BITS-1:0]         pair_list,
  input logic [3:0]                        header_granted,
  input logic [3:0]                        list_granted,
  input logic [15:0]                       corrected_count,
  input logic [15:0]                       uncorrectable_count,
  input logic [15:0]                       invalid_count
);

  typedef struct packed {
    logic                            tbl_rvalid;
    logic [31:0]                     tbl_rdata;
    logic                            tbl_done;
    logic                            tbl_uncorrectable;
    logic [3:0][WEIGHT_BITS-1:0]     class_weight;
    logic [3:0][WEIGHT_BITS-1:0]     class_weight_next;
    logic [SHIFT_BITS-1:0]           age_shift;
    logic                            header_request;
    logic                            list_request;
    logic [1:0]                      target;
    logic [7:0]                      row;
    logic [AGE_BITS+1:0]             key;
    logic                            write;
    logic [63:0]                     header_word;
    logic [LIST_BITS-1:0]            list_word;
  } outputs_t;

  outputs_t base;
  outputs_t mutant;

  hes_policy_table u_base (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .tbl_valid           (tbl_valid),
    .tbl_op              (tbl_op),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_piece           (tbl_piece),
    .tbl_data            (tbl_data),
    .header_win          (header_win),
    .list_win            (list_win),
    .header_read_valid   (header_read_valid),
    .header_read_data    (header_read_data),
    .header_read_check   (header_read_check),
    .header_read_double  (header_read_double),
    .pair_list           (pair_list),
    .header_granted      (header_granted),
    .list_granted        (list_granted),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .invalid_count       (invalid_count),
    .tbl_rvalid          (base.tbl_rvalid),
    .tbl_rdata           (base.tbl_rdata),
    .tbl_done            (base.tbl_done),
    .tbl_uncorrectable   (base.tbl_uncorrectable),
    .class_weight        (base.class_weight),
    .class_weight_next   (base.class_weight_next),
    .age_shift           (base.age_shift),
    .header_request      (base.header_request),
    .list_request        (base.list_request),
    .target              (base.target),
    .row                 (base.row),
    .key                 (base.key),
    .write               (base.write),
    .header_word         (base.header_word),
    .list_word           (base.list_word)
  );

  hes_policy_table_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .tbl_valid           (tbl_valid),
    .tbl_op              (tbl_op),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_piece           (tbl_piece),
    .tbl_data            (tbl_data),
    .header_win          (header_win),
    .list_win            (list_win),
    .header_read_valid   (header_read_valid),
    .header_read_data    (header_read_data),
    .header_read_check   (header_read_check),
    .header_read_double  (header_read_double),
    .pair_list           (pair_list),
    .header_granted      (header_granted),
    .list_granted        (list_granted),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .invalid_count       (invalid_count),
    .tbl_rvalid          (mutant.tbl_rvalid),
    .tbl_rdata           (mutant.tbl_rdata),
    .tbl_done            (mutant.tbl_done),
    .tbl_uncorrectable   (mutant.tbl_uncorrectable),
    .class_weight        (mutant.class_weight),
    .class_weight_next   (mutant.class_weight_next),
    .age_shift           (mutant.age_shift),
    .header_request      (mutant.header_request),
    .list_request        (mutant.list_request),
    .target              (mutant.target),
    .row                 (mutant.row),
    .key                 (mutant.key),
    .write               (mutant.write),
    .header_word         (mutant.header_word),
    .list_word           (mutant.list_word)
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
`ifdef NO_OP_7
    assume (!(tbl_valid && tbl_op == 3'd7));
`endif
    if (started) begin
      assert (mutant == base);
    end
  end

endmodule
