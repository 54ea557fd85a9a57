// The policy's response registers of one lane with a mutant against the same module
// without it, from reset
//
// hes_policy_response_mutant is the mutated copy, renamed, with its mutant switched
// on. Every input is free. The grant flags and response valid must agree in every
// cycle, and at each response valid the fields and every uSID that the interface
// defines: those below the length of an ok response of length 1 to LIST_DEPTH. With
// EVERY_USID the whole list is compared at each valid, which the mutants break.
module policy_response_formal
  import hes_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     request,
  input logic                     granted,
  input logic [1:0]               pair,
  input logic [1:0]               status,
  input logic [LENGTH_BITS-1:0]   length,
  input logic [CHANGE_BITS-1:0]   change,
  input logic [TEMPLATE_BITS-1:0] template_index,
  input logic [3:0][LIST_BITS-1:0] pair_list
);

  typedef struct packed {
    logic                     read_even;
    logic                     read_odd;
    logic                     credit;
    logic                     valid;
    logic [1:0]               status;
    logic [LENGTH_BITS-1:0]   length;
    logic [CHANGE_BITS-1:0]   change;
    logic [TEMPLATE_BITS-1:0] template_index;
    logic [LIST_BITS-1:0]     list;
  } response_t;

  response_t base;
  response_t other;

  hes_policy_response u_base (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .request        (request),
    .granted        (granted),
    .pair           (pair),
    .status         (status),
    .length         (length),
    .change         (change),
    .template_index (template_index),
    .pair_list      (pair_list),
    .read_even      (base.read_even),
    .read_odd       (base.read_odd),
    .credit         (base.credit),
    .resp_valid     (base.valid),
    .resp_status    (base.status),
    .resp_length    (base.length),
    .resp_change    (base.change),
    .resp_template  (base.template_index),
    .resp_list      (base.list)
  );

  hes_policy_response_mutant #(.MUTANT(1'b1)) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .request        (request),
    .granted        (granted),
    .pair           (pair),
    .status         (status),
    .length         (length),
    .change         (change),
    .template_index (template_index),
    .pair_list      (pair_list),
    .read_even      (other.read_even),
    .read_odd       (other.read_odd),
    .credit         (other.credit),
    .resp_valid     (other.valid),
    .resp_status    (other.status),
    .resp_length    (other.length),
    .resp_change    (other.change),
    .resp_template  (other.template_index),
    .resp_list      (other.list)
  );

  // clk edges since power-up, up to 3; rst_n is low for the first two
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  logic carries_list;

  assign carries_list = base.status == 2'b00 && base.length != '0 && base.length <= LENGTH_BITS'(LIST_DEPTH);

  always_comb begin
    if (edges < 2'd2) begin
      assume (!rst_n);
    end

    if (edges >= 2'd2) begin
      assert (other.read_even == base.read_even);
      assert (other.read_odd == base.read_odd);
      assert (other.credit == base.credit);
      assert (other.valid == base.valid);
      if (base.valid) begin
        assert (other.status == base.status);
        assert (other.length == base.length);
        assert (other.change == base.change);
        assert (other.template_index == base.template_index);
        for (int i = 0; i < LIST_DEPTH; i++) begin
`ifdef EVERY_USID
          assert (other.list[USID_BITS * i +: USID_BITS] == base.list[USID_BITS * i +: USID_BITS]);
`else
          if (carries_list && base.length > LENGTH_BITS'(i)) begin
            assert (other.list[USID_BITS * i +: USID_BITS] == base.list[USID_BITS * i +: USID_BITS]);
          end
`endif
        end
      end
    end
  end

endmodule
