// In-order store of the descriptor fields that go into the rewrite
module hes_lane_field_store
  import hes_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic [FIELD_BITS-1:0] write_fields,

  input  logic                  pop,
  output logic [FIELD_BITS-1:0] head_fields
);

  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [FIELD_BITS-1:0]  entries [STORE_DEPTH];
  logic [FIELD_BITS-1:0]  head;
  logic                   head_clk;
  logic                   write_clk;
  logic                   read_clk;

  // one-hot pointers
  hes_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_select <= STORE_DEPTH'(1);
    end else if (write) begin
      write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
    end
  end

  hes_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_select <= STORE_DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
    end
  end

  // entries
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] stored;

    hes_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_select[entry]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_fields;
      end
    end

    assign entries[entry] = stored;
  end

  // head
  always_comb begin
    head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      head = head | (entries[entry] & {FIELD_BITS{read_select[entry]}});
    end
  end

  hes_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_fields <= '0;
    end else begin
      head_fields <= head;
    end
  end

endmodule
