// A policy queue with its mutant against the same queue without it, from reset
//
// Both copies come from the mutated source, which selects the mutant with the parameter
// MUTANT as the partition's instance does, so MUTANT = 0 is the unmutated queue. Every
// input is free, and clk may rise at any solver step. In the partition a queue's
// granted is its arbiter's win, which needs the lane's request, and the request needs
// head_valid, so we assume that much and nothing of the credits.
module queue_mutant_formal
  import hes_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [3:0][WEIGHT_BITS-1:0] class_weight,
  input logic [SHIFT_BITS-1:0]       age_shift,
  input logic                        in_valid,
  input logic [CLASS_BITS-1:0]       in_class,
  input logic [WEIGHT_BITS-1:0]      in_weight,
  input logic [1:0]                  in_target,
  input logic [`DATA_BITS-1:0]       in_data,
  input logic                        granted
);

  localparam int DATA_BITS = `DATA_BITS;

  logic                 base_valid;
  logic [1:0]           base_target;
  logic [AGE_BITS+1:0]  base_key;
  logic [DATA_BITS-1:0] base_data;
  logic                 mutant_valid;
  logic [1:0]           mutant_target;
  logic [AGE_BITS+1:0]  mutant_key;
  logic [DATA_BITS-1:0] mutant_data;

  hes_policy_queue #(
    .DATA_BITS (DATA_BITS),
    .MUTANT    (1'b0)
  ) u_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .class_weight (class_weight),
    .age_shift    (age_shift),
    .in_valid     (in_valid),
    .in_class     (in_class),
    .in_weight    (in_weight),
    .in_target    (in_target),
    .in_data      (in_data),
    .granted      (granted),
    .head_valid   (base_valid),
    .head_target  (base_target),
    .head_key     (base_key),
    .head_data    (base_data)
  );

  hes_policy_queue #(
    .DATA_BITS (DATA_BITS),
    .MUTANT    (1'b1)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .class_weight (class_weight),
    .age_shift    (age_shift),
    .in_valid     (in_valid),
    .in_class     (in_class),
    .in_weight    (in_weight),
    .in_target    (in_target),
    .in_data      (in_data),
    .granted      (granted),
    .head_valid   (mutant_valid),
    .head_target  (mutant_target),
    .head_key     (mutant_key),
    .head_data    (mutant_data)
  );

  // two edges in reset, as the partition gives at least
  logic started;

  reset_window #(
    .EDGES (2)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (started)
  );

  always_comb begin
    assume (!granted || base_valid);

    // every output from then on, rst_n free
    if (started) begin
      assert (mutant_valid == base_valid);
      assert (mutant_target == base_target);
      assert (mutant_key == base_key);
      assert (mutant_data == base_data);
    end
  end

endmodule
