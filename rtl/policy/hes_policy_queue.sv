// In-order queue of one lane in front of the four bank arbiters of a stage.
// Entry 0 is the head and only the head competes. While the queue is empty
// the request in the input register competes directly, so a request that
// meets no conflict loses no cycle. We keep the head's age and work out its
// rank for the next cycle a cycle ahead, which leaves the arbiter little more
// than a comparison of registers.
module hes_policy_queue
  import hes_pkg::*;
#(
  parameter int DATA_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0][WEIGHT_BITS-1:0] class_weight,
  input  logic [SHIFT_BITS-1:0]       age_shift,
  input  logic                        in_valid,
  input  logic [CLASS_BITS-1:0]       in_class,
  input  logic [1:0]                  in_target,
  input  logic [DATA_BITS-1:0]        in_data,
  input  logic                        granted,
  output logic                        head_valid,
  output logic [CLASS_BITS-1:0]       head_class,
  output logic [1:0]                  head_target,
  output logic [AGE_BITS+1:0]         head_key,
  output logic [DATA_BITS-1:0]        head_data
);

  localparam int RANK_BITS = AGE_BITS + 1;

  typedef struct packed {
    logic [CLASS_BITS-1:0] class_id;
    logic [1:0]            target;
    logic [DATA_BITS-1:0]  data;
  } entry_t;

  entry_t [QUEUE_DEPTH-1:0] entry;
  entry_t [QUEUE_DEPTH-1:0] entry_next;
  entry_t                   incoming;
  entry_t                   head;
  logic [QUEUE_DEPTH-1:0]   filled;
  logic [QUEUE_DEPTH-1:0]   filled_next;
  logic [AGE_BITS-1:0]      age;
  logic [AGE_BITS-1:0]      age_next;
  logic [AGE_BITS-1:0]      age_waited;
  logic [RANK_BITS:0]       key;
  logic [RANK_BITS:0]       key_next;
  logic [CLASS_BITS-1:0]    next_class;
  logic                     empty;
  logic                     pop;
  logic                     push;

  assign incoming = '{class_id: in_class, target: in_target, data: in_data};
  assign empty = !filled[0];
  assign pop = granted && !empty;
  assign push = in_valid && !(granted && empty);

  // head
  assign head = empty ? incoming : entry[0];
  assign head_valid = in_valid || !empty;
  assign head_class = head.class_id;
  assign head_target = head.target;
  assign head_data = head.data;
  assign head_key = empty ? {1'b0, RANK_BITS'(class_weight[in_class])} : key;

  // Shift towards the head. The fill level is kept as a thermometer code, and
  // filled[i] tells whether entry i holds a request.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    entry_t behind;
    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign behind = incoming;
    end else begin : g_inner
      assign behind = filled[i + 1] ? entry[i + 1] : incoming;
    end
    assign entry_next[i] = pop ? behind : (filled[i] ? entry[i] : incoming);
  end

  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled_next = {1'b0, filled[QUEUE_DEPTH-1:1]};
    end
  end

  // age and rank of the next cycle's head
  assign age_waited = (&age) ? age : age + 1'b1;
  assign next_class = filled[1] ? entry[1].class_id : in_class;

  always_comb begin
    if (pop) begin
      age_next = '0;
      key_next = {1'b0, RANK_BITS'(class_weight[next_class])};
    end else if (empty) begin
      // the request in the input register waited one cycle as head
      age_next = AGE_BITS'(1);
      key_next = {1'b0, RANK_BITS'(class_weight[in_class]) + RANK_BITS'(age_shift == '0)};
    end else begin
      age_next = age_waited;
      key_next = {&age_waited, RANK_BITS'(class_weight[entry[0].class_id]) + RANK_BITS'(age_waited >> age_shift)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      filled <= '0;
      age <= '0;
      key <= '0;
    end else begin
      entry <= entry_next;
      filled <= filled_next;
      age <= age_next;
      key <= key_next;
    end
  end

  // A lane never has more lookups in the partition than it has credits.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && filled[QUEUE_DEPTH-1]));

endmodule
