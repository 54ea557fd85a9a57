// In-order queue of one lane in front of the four bank arbiters of a stage.
// Requests wait in a ring of slots and only the oldest one competes. While the
// queue is empty the request in the input register competes directly, so a
// request that meets no conflict loses no cycle. Every request is written into
// the ring, a bypassed one too, so the slots never wait for the grant: only the
// read pointer, the fill level and the head's age and rank depend on it, and we
// work out that rank a cycle ahead.
module hes_policy_queue
  import hes_pkg::*;
#(
  parameter int DATA_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0][WEIGHT_BITS-1:0] class_weight,
  input  logic [SHIFT_BITS-1:0]       age_shift,
  input  logic                        in_valid,
  input  logic [CLASS_BITS-1:0]       in_class,
  input  logic [WEIGHT_BITS-1:0]      in_weight,
  input  logic [1:0]                  in_target,
  input  logic [DATA_BITS-1:0]        in_data,
  input  logic                        granted,
  output logic                        head_valid,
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

  entry_t [QUEUE_DEPTH-1:0] slot;
  entry_t                   incoming;
  logic [DATA_BITS-1:0]     oldest_data;
  logic [CLASS_BITS-1:0]    second_class;
  logic [1:0]               second_target;
  logic [QUEUE_DEPTH-1:0]   write_select;
  logic [QUEUE_DEPTH-1:0]   read_select;
  logic [QUEUE_DEPTH-1:0]   read_next;
  logic [QUEUE_DEPTH-1:0]   filled;
  logic [QUEUE_DEPTH-1:0]   filled_next;
  logic                     waiting;
  logic [CLASS_BITS-1:0]    front_class;
  logic [1:0]               front_target;
  logic [CLASS_BITS-1:0]    next_class;
  logic [1:0]               next_target;
  logic [AGE_BITS-1:0]      age;
  logic [AGE_BITS-1:0]      age_next;
  logic [AGE_BITS-1:0]      age_waited;
  logic [RANK_BITS:0]       key;
  logic [RANK_BITS:0]       key_next;
  logic [RANK_BITS:0]       key_waited;
  logic [RANK_BITS:0]       key_fresh;
  logic [RANK_BITS:0]       key_bypass;
  logic                     empty;
  logic                     pop;
  logic                     push;

  assign incoming = '{class_id: in_class, target: in_target, data: in_data};
  assign empty = !filled[0];
  assign pop = granted && !empty;
  assign push = in_valid && !(granted && empty);

  // ring
  assign read_next = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};

  always_comb begin
    oldest_data = '0;
    second_class = '0;
    second_target = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest_data |= read_select[i] ? slot[i].data : '0;
      second_class |= read_next[i] ? slot[i].class_id : '0;
      second_target |= read_next[i] ? slot[i].target : '0;
    end
  end

  // Each slot is written only by the request that lands in it, so it takes its
  // clock through a gate of its own.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic slot_clk;

    hes_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (in_valid && write_select[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else if (in_valid && write_select[i]) begin
        slot[i] <= incoming;
      end
    end
  end

  // Pointers, fill level and head change only with a request in the input
  // register or one waiting, since a grant needs one of the two. In the other
  // cycles the head's class, target, age and rank hold instead of following
  // the input register, and the next request to arrive loads them afresh.
  logic head_enable;
  logic head_clk;

  assign head_enable = in_valid || waiting || !rst_n;

  hes_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
    end else begin
      if (in_valid) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (granted) begin
        read_select <= read_next;
      end
    end
  end

  // Head. The class and target of the oldest slot are kept in registers of
  // their own, and waiting is a copy of filled[0], so that the arbiter starts
  // from flops with few loads.
  assign head_valid = in_valid || waiting;
  assign head_target = waiting ? front_target : in_target;
  assign head_key = waiting ? key : key_bypass;
  assign head_data = empty ? in_data : oldest_data;

  // fill level, as a thermometer code
  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled_next = {1'b0, filled[QUEUE_DEPTH-1:1]};
    end
  end

  // age and rank of the next cycle's head
  assign next_class = filled[1] ? second_class : in_class;
  assign next_target = filled[1] ? second_target : in_target;
  assign age_waited = (&age) ? age : age + 1'b1;
  assign key_bypass = {1'b0, RANK_BITS'(in_weight)};
  assign key_fresh = {1'b0, RANK_BITS'(filled[1] ? class_weight[second_class] : in_weight)};
  assign key_waited = {&age_waited, RANK_BITS'(class_weight[front_class]) + RANK_BITS'(age_waited >> age_shift)};

  always_comb begin
    if (empty) begin
      // the request in the input register waited one cycle as head
      age_next = AGE_BITS'(1);
      key_next = key_bypass + (RANK_BITS + 1)'(age_shift == '0);
    end else if (granted) begin
      age_next = '0;
      key_next = key_fresh;
    end else begin
      age_next = age_waited;
      key_next = key_waited;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= filled_next[0];
    end
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      filled <= '0;
      front_class <= '0;
      front_target <= '0;
      age <= '0;
      key <= '0;
    end else begin
      filled <= filled_next;
      if (empty) begin
        front_class <= in_class;
        front_target <= in_target;
      end else if (granted) begin
        front_class <= next_class;
        front_target <= next_target;
      end
      age <= age_next;
      key <= key_next;
    end
  end

  // Until its first reset the queue holds whatever it powered up with, so the
  // check waits for one. The reset terms are part of the sampled expression
  // rather than a disable iff, which would read them as they change at the
  // edge. The flag feeds nothing but the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A lane never has more lookups in the partition than it has credits.
  no_overflow: assert property (@(posedge clk) !(rst_n && reset_seen && push && !pop && filled[QUEUE_DEPTH-1]));

endmodule
