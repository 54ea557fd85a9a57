// Core side of the table port
//
// The controller copies the command and the eight staging words at the rising
// edge of the synchronized request, sends the entry to the owning partition as
// STAGE pieces followed by the operation, and waits for tbl_done. Read words
// are gathered into a held register that the fabric copies once it sees the
// acknowledge. The acknowledge stays high until the request falls, and busy
// covers the whole exchange, acknowledge included.
module hes_table_controller
  import hes_pkg::*;
(
  input  logic             clk,
  input  logic             sync_rst_n,
  input  logic             scan_en,

  // fabric side of the handshake
  input  logic             request,
  input  logic [2:0]       command_op,
  input  logic [1:0]       command_table,
  input  logic [1:0]       command_lane,
  input  logic [9:0]       command_index,
  input  logic [6:0]       command_mask,
  input  logic [255:0]     command_data,
  output logic             acknowledge,
  output logic             busy,
  output logic [255:0]     read_data,
  output logic             read_uncorrectable,

  // table bus out
  output logic             policy_tbl_valid,
  output logic [3:0]       lane_tbl_valid,
  output logic [2:0]       tbl_op,
  output logic             tbl_table,
  output logic [9:0]       tbl_index,
  output logic [1:0]       tbl_piece,
  output logic [63:0]      tbl_data,

  // table bus back
  input  logic             policy_tbl_rvalid,
  input  logic [31:0]      policy_tbl_rdata,
  input  logic             policy_tbl_done,
  input  logic             policy_tbl_uncorrectable,
  input  logic [3:0]       lane_tbl_rvalid,
  input  logic [3:0][31:0] lane_tbl_rdata,
  input  logic [3:0]       lane_tbl_done
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    STAGE,
    OPERATION,
    WAIT,
    ACKNOWLEDGE
  } controller_state_t;

  localparam logic [1:0] TABLE_HEADER = 2'd0;
  localparam logic [1:0] TABLE_LIST = 2'd1;

  controller_state_t state;
  controller_state_t state_next;

  logic             rst_n;
  logic             request_seen;
  logic             copy;
  logic             copy_clk;
  logic             bus_clk;
  logic             policy_read_clk;
  logic             sending;

  logic [2:0]       op;
  logic [1:0]       table_select;
  logic [1:0]       lane;
  logic [9:0]       index;
  logic [6:0]       mask;
  logic [255:0]     data;

  logic             to_policy;
  logic [1:0]       piece;
  logic [1:0]       last_piece;
  logic [63:0]      piece_data;

  logic             policy_rvalid;
  logic [31:0]      policy_rdata;
  logic             policy_done;
  logic             policy_uncorrectable;
  logic [3:0]       lane_rvalid;
  logic [3:0][31:0] lane_rdata;
  logic [3:0]       lane_done;

  logic             word_valid;
  logic [31:0]      word;
  logic             done;
  logic [2:0]       word_count;

  // We keep our own copy of the synchronized reset, one edge behind the
  // synchronizer, so that the reset net of the controller stays in the north
  // channel.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // request from the fabric
  hes_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign copy = state == IDLE && request_seen;

  // Command copy. CMD and DATA are held still by the fabric while the request
  // is up, and these registers load only on the synchronized request, so they
  // have no reset.
  hes_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    op <= command_op;
    table_select <= command_table;
    lane <= command_lane;
    index <= command_index;
    mask <= command_mask;
    data <= command_data;
  end

  // target and pieces
  assign to_policy = op == TBL_CONFIG || table_select != 2'd2;

  always_comb begin
    case (table_select)
      TABLE_HEADER: last_piece = 2'd0;
      TABLE_LIST:   last_piece = 2'd3;
      default:      last_piece = 2'd1;
    endcase
  end

  always_comb begin
    piece_data = data[64 * piece +: 64];
    if (table_select == TABLE_HEADER) begin
      piece_data[63:57] = mask;
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          state_next = START;
        end
      end
      START: begin
        state_next = op == TBL_WRITE ? STAGE : OPERATION;
      end
      STAGE: begin
        if (piece == last_piece) begin
          state_next = OPERATION;
        end
      end
      OPERATION: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (done) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      piece <= '0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      acknowledge <= state_next == ACKNOWLEDGE;
      if (state == STAGE) begin
        piece <= piece == last_piece ? 2'd0 : piece + 2'd1;
      end
    end
  end

  // table bus out
  assign sending = state == STAGE || state == OPERATION;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_tbl_valid <= 1'b0;
      lane_tbl_valid <= '0;
    end else begin
      policy_tbl_valid <= sending && to_policy;
      for (int target = 0; target < 4; target++) begin
        lane_tbl_valid[target] <= sending && !to_policy && lane == 2'(target);
      end
    end
  end

  hes_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (sending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      tbl_op <= TBL_STAGE;
      tbl_table <= 1'b0;
      tbl_index <= '0;
      tbl_piece <= '0;
      tbl_data <= '0;
    end else begin
      tbl_op <= state == STAGE ? TBL_STAGE : op;
      tbl_table <= table_select[0];
      tbl_index <= index;
      tbl_piece <= piece;
      tbl_data <= piece_data;
    end
  end

  // table bus back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_rvalid <= 1'b0;
      policy_done <= 1'b0;
      policy_uncorrectable <= 1'b0;
      lane_rvalid <= '0;
      lane_done <= '0;
    end else begin
      policy_rvalid <= policy_tbl_rvalid;
      policy_done <= policy_tbl_done;
      policy_uncorrectable <= policy_tbl_uncorrectable;
      lane_rvalid <= lane_tbl_rvalid;
      lane_done <= lane_tbl_done;
    end
  end

  // The read words arrive over the longest wires of the block and are only
  // looked at with their valid, so they are captured without a reset and only
  // with that valid. Each gate's enable is the valid port itself, driven by a
  // register at the far end, so no logic of ours joins the wire.
  hes_clock_gate u_policy_read_gate (
    .clk         (clk),
    .enable      (policy_tbl_rvalid),
    .test_enable (scan_en),
    .gated_clk   (policy_read_clk)
  );

  always_ff @(posedge policy_read_clk) begin
    policy_rdata <= policy_tbl_rdata;
  end

  for (genvar source = 0; source < 4; source++) begin : g_lane_read
    logic        read_clk;
    logic [31:0] rdata;

    hes_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (lane_tbl_rvalid[source]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rdata <= lane_tbl_rdata[source];
    end

    assign lane_rdata[source] = rdata;
  end

  assign word_valid = state == WAIT && (to_policy ? policy_rvalid : lane_rvalid[lane]);
  assign word = to_policy ? policy_rdata : lane_rdata[lane];
  assign done = state == WAIT && (to_policy ? policy_done : lane_done[lane]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (copy) begin
      word_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 3'd1;
    end
  end

  // Held read data. Cleared by each new command rather than by reset, so a
  // core reset never changes words that the fabric may be copying.
  for (genvar slot = 0; slot < 8; slot++) begin : g_read_word
    logic        word_clk;
    logic [31:0] stored;

    hes_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (copy || (word_valid && word_count == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= copy ? '0 : word;
    end

    assign read_data[32 * slot +: 32] = stored;
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      read_uncorrectable <= 1'b0;
    end else if (done) begin
      read_uncorrectable <= to_policy && policy_uncorrectable;
    end
  end

endmodule
