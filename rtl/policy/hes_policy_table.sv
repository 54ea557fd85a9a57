// Table port of the policy partition. Entries arrive in a staging register,
// and a write is committed in one SRAM cycle once the port, as requester 4,
// wins the bank or pair. Reads take the same way and return their words from a
// read buffer. A header write or clear ends only after every lookup that had
// read a header before the last commit has had its list grant.
module hes_policy_table
  import hes_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 tbl_valid,
  input  logic [2:0]                           tbl_op,
  input  logic                                 tbl_table,
  input  logic [POLICY_BITS-1:0]               tbl_index,
  input  logic [1:0]                           tbl_piece,
  input  logic [63:0]                          tbl_data,
  output logic                                 tbl_rvalid,
  output logic [31:0]                          tbl_rdata,
  output logic                                 tbl_done,
  output logic                                 tbl_uncorrectable,

  output logic [3:0][WEIGHT_BITS-1:0]          class_weight,
  output logic [3:0][WEIGHT_BITS-1:0]          class_weight_next,
  output logic [SHIFT_BITS-1:0]                age_shift,

  output logic                                 header_request,
  output logic                                 list_request,
  output logic [1:0]                           target,
  output logic [7:0]                           row,
  output logic [AGE_BITS+1:0]                  key,
  output logic                                 write,
  input  logic                                 header_win,
  input  logic                                 list_win,
  output logic [63:0]                          header_word,
  output logic [LIST_BITS-1:0]                 list_word,

  input  logic [3:0]                           header_read_valid,
  input  logic [3:0][HEADER_DATA_BITS-1:0]     header_read_data,
  input  logic [3:0][HEADER_CHECK_BITS-1:0]    header_read_check,
  input  logic [3:0]                           header_read_double,
  input  logic [3:0][LIST_BITS-1:0]            pair_list,

  input  logic [3:0]                           header_granted,
  input  logic [3:0]                           list_granted,

  input  logic [15:0]                          corrected_count,
  input  logic [15:0]                          uncorrectable_count,
  input  logic [15:0]                          invalid_count
);

  localparam int RANK_BITS = AGE_BITS + 1;
  localparam int PIECES = (LIST_BITS + 63) / 64;
  localparam int INFLIGHT_BITS = $clog2(CREDITS + 1);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ_WAIT,
    UNLOAD,
    DRAIN,
    FINISH
  } state_t;

  // bus capture
  logic                   bus_valid;
  logic [2:0]             bus_op;
  logic                   bus_table;
  logic [POLICY_BITS-1:0] bus_index;
  logic [1:0]             bus_piece;
  logic [63:0]            bus_data;

  logic                   bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= tbl_valid;
    end
  end

  // Every use of the command fields waits for bus_valid, so they load only
  // with tbl_valid and hold in between.
  hes_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (tbl_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_op <= '0;
      bus_table <= 1'b0;
      bus_index <= '0;
      bus_piece <= '0;
      bus_data <= '0;
    end else begin
      bus_op <= tbl_op;
      bus_table <= tbl_table;
      bus_index <= tbl_index;
      bus_piece <= tbl_piece;
      bus_data <= tbl_data;
    end
  end

  state_t state;
  state_t state_next;
  logic   command;

  assign command = bus_valid && bus_op != TBL_STAGE && state == IDLE;

  // staging register
  logic [LIST_BITS-1:0] staging;
  logic                 clear_start;
  logic [63:0]          piece_data;

  assign clear_start = command && bus_op == TBL_CLEAR;
  assign piece_data = clear_start ? '0 : bus_data;

  // CLEAR zeroes the staging register, so the clear writes need no data path of their own.
  for (genvar p = 0; p < PIECES; p++) begin : g_piece
    localparam int LOW = 64 * p;
    localparam int WIDTH = (LIST_BITS - LOW < 64) ? LIST_BITS - LOW : 64;
    logic             piece_enable;
    logic             piece_clk;
    logic [WIDTH-1:0] piece;

    assign piece_enable = (bus_valid && bus_op == TBL_STAGE && bus_piece == 2'(p)) || clear_start || !rst_n;

    hes_clock_gate u_piece_gate (
      .clk         (clk),
      .enable      (piece_enable),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      if (!rst_n) begin
        piece <= '0;
      end else begin
        piece <= piece_data[WIDTH-1:0];
      end
    end

    assign staging[LOW +: WIDTH] = piece;
  end

  // Encode the check bits as piece 0 is staged. The staging bits already drive
  // the write data of eight macros and are kept free of the encoder. The
  // encoder reads the bus register itself and a clear zeroes its result, so
  // the clear decode stays out of the XOR tree.
  logic [HEADER_CHECK_BITS-1:0] computed_check;
  logic [HEADER_CHECK_BITS-1:0] stored_check;
  logic                         check_load;

  assign check_load = bus_valid && bus_op == TBL_STAGE && bus_piece == 2'd0;

  hes_policy_secded_encoder u_encoder (
    .data  (bus_data[HEADER_DATA_BITS-1:0]),
    .check (computed_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_check <= '0;
    end else if (clear_start) begin
      stored_check <= '0;
    end else if (check_load) begin
      stored_check <= computed_check ^ bus_data[63:HEADER_DATA_BITS];
    end
  end

  assign header_word = {stored_check, staging[HEADER_DATA_BITS-1:0]};
  assign list_word = staging;

  // settings
  logic                   config_load;
  logic                   config_enable;
  logic                   config_clk;
  logic [WEIGHT_BITS-1:0] table_weight;

  assign config_load = command && bus_op == TBL_CONFIG;

  // A request's class weight is looked up as the request is captured, so the
  // lookup needs the weights that hold from the next edge on.
  always_comb begin
    class_weight_next = class_weight;
    if (config_load) begin
      class_weight_next[0] = bus_data[2:0];
      class_weight_next[1] = bus_data[5:3];
      class_weight_next[2] = bus_data[8:6];
      class_weight_next[3] = bus_data[11:9];
    end
  end

  assign config_enable = config_load || !rst_n;

  hes_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      class_weight[0] <= WEIGHT_BITS'(0);
      class_weight[1] <= WEIGHT_BITS'(2);
      class_weight[2] <= WEIGHT_BITS'(4);
      class_weight[3] <= WEIGHT_BITS'(6);
      table_weight <= WEIGHT_BITS'(1);
      age_shift <= SHIFT_BITS'(2);
    end else begin
      class_weight <= class_weight_next;
      if (config_load) begin
        table_weight <= bus_data[14:12];
        age_shift <= bus_data[17:16];
      end
    end
  end

  // operation
  logic                   op_list;
  logic                   op_write;
  logic                   op_clear;
  logic [POLICY_BITS-1:0] entry;
  logic [POLICY_BITS-1:0] entry_next;
  logic                   win;
  logic                   last_entry;
  logic                   header_commit;
  logic                   header_load;
  logic                   list_load;
  logic                   snapshot_load;
  logic [1:0]             list_read;
  logic [2:0]             word_index;
  logic [2:0]             word_last;
  logic                   drained;
  logic                   finish;
  logic                   operation_enable;
  logic                   operation_clk;

  assign win = op_list ? list_win : header_win;
  assign last_entry = !op_clear || entry == '1;
  assign header_commit = state == REQUEST && win && op_write && !op_list && last_entry;
  assign header_load = state == READ_WAIT && |header_read_valid;
  assign list_load = list_read[1];
  assign snapshot_load = command && bus_op == TBL_SNAPSHOT;

  always_comb begin
    state_next = state;
    entry_next = entry;
    finish = 1'b0;
    case (state)
      IDLE: begin
        if (command) begin
          case (bus_op)
            TBL_WRITE,
            TBL_READ,
            TBL_CLEAR: state_next = REQUEST;
            TBL_SNAPSHOT: state_next = UNLOAD;
            default: state_next = FINISH;
          endcase
        end
      end
      REQUEST: begin
        if (win) begin
          if (!last_entry) begin
            entry_next = entry + 1'b1;
          end else if (op_write) begin
            state_next = DRAIN;
          end else begin
            state_next = READ_WAIT;
          end
        end
      end
      READ_WAIT: begin
        if (header_load || list_load) begin
          state_next = UNLOAD;
        end
      end
      UNLOAD: begin
        if (word_index == word_last) begin
          state_next = FINISH;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = IDLE;
          finish = 1'b1;
        end
      end
      FINISH: begin
        state_next = IDLE;
        finish = 1'b1;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      list_read <= '0;
    end else begin
      state <= state_next;
      list_read <= {list_read[0], state == REQUEST && op_list && !op_write && list_win};
    end
  end

  // The entry moves on only in REQUEST, so the command and that state cover
  // every change of the operation registers. The requester's age and rank
  // take the same clock. They are read only in REQUEST, and the command that
  // leads there loads them first.
  assign operation_enable = command || state == REQUEST || !rst_n;

  hes_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (operation_enable),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (!rst_n) begin
      op_list <= 1'b0;
      op_write <= 1'b0;
      op_clear <= 1'b0;
      entry <= '0;
    end else begin
      if (command) begin
        op_list <= bus_table;
        op_write <= bus_op != TBL_READ;
        op_clear <= bus_op == TBL_CLEAR;
        entry <= (bus_op == TBL_CLEAR) ? '0 : bus_index;
      end else begin
        entry <= entry_next;
      end
    end
  end

  // requester 4
  logic [AGE_BITS-1:0] age;
  logic [AGE_BITS-1:0] age_waited;

  assign header_request = state == REQUEST && !op_list;
  assign list_request = state == REQUEST && op_list;
  assign target = entry[1:0];
  assign row = entry[POLICY_BITS-1:2];
  assign write = op_write;
  assign age_waited = (&age) ? age : age + 1'b1;

  // The rank is ready a cycle ahead, and every new request starts at age 0.
  always_ff @(posedge operation_clk) begin
    if (!rst_n) begin
      age <= '0;
      key <= '0;
    end else if (state != REQUEST || win) begin
      age <= '0;
      key <= {1'b0, RANK_BITS'(table_weight)};
    end else begin
      age <= age_waited;
      key <= {&age_waited, RANK_BITS'(table_weight) + RANK_BITS'(age_waited >> age_shift)};
    end
  end

  // lookups between header grant and list grant, per lane
  logic [3:0][INFLIGHT_BITS-1:0] inflight;
  logic [3:0][INFLIGHT_BITS-1:0] live;
  logic [3:0][INFLIGHT_BITS-1:0] waiting;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign live[lane] = inflight[lane] + INFLIGHT_BITS'(header_granted[lane]) - INFLIGHT_BITS'(list_granted[lane]);

    // List grants of a lane come in order, so the first ones after the commit
    // are exactly the lookups counted at the commit.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[lane] <= '0;
        waiting[lane] <= '0;
      end else begin
        inflight[lane] <= live[lane];
        if (header_commit) begin
          waiting[lane] <= live[lane];
        end else if (list_granted[lane] && waiting[lane] != '0) begin
          waiting[lane] <= waiting[lane] - 1'b1;
        end
      end
    end
  end

  assign drained = waiting == '0;

  // read buffer
  logic [63:0]          buffer_low;
  logic [LIST_BITS-65:0] buffer_high;
  logic [LIST_BITS-1:0] pair_result;
  logic [63:0]          header_result;
  logic                 header_double;
  logic [63:0]          low_next;
  logic                 low_enable;
  logic                 low_clk;
  logic                 high_enable;
  logic                 high_clk;
  logic                 double_seen;

  always_comb begin
    header_result = '0;
    header_double = 1'b0;
    pair_result = '0;
    for (int b = 0; b < 4; b++) begin
      header_result |= header_read_valid[b] ? {header_read_check[b], header_read_data[b]} : '0;
      header_double |= header_read_valid[b] && header_read_double[b];
      pair_result |= (entry[1:0] == 2'(b)) ? pair_list[b] : '0;
    end
  end

  // The three loads never meet. The snapshot takes the last arm, so the decode
  // of the bus operation drives only the clock gate and not the 64-bit select.
  always_comb begin
    if (header_load) begin
      low_next = header_result;
    end else if (list_load) begin
      low_next = pair_result[63:0];
    end else begin
      low_next = {16'b0, invalid_count, uncorrectable_count, corrected_count};
    end
  end

  assign low_enable = header_load || list_load || snapshot_load || !rst_n;
  assign high_enable = list_load || !rst_n;

  hes_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  hes_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      buffer_low <= '0;
    end else begin
      buffer_low <= low_next;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      buffer_high <= '0;
    end else begin
      buffer_high <= pair_result[LIST_BITS-1:64];
    end
  end

  // read words, uSIDs past the list depth read as 0
  logic [255:0] padded;

  assign padded = 256'({buffer_high, buffer_low});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      word_last <= '0;
      double_seen <= 1'b0;
      tbl_rvalid <= 1'b0;
      tbl_done <= 1'b0;
      tbl_uncorrectable <= 1'b0;
    end else begin
      if (header_load || list_load || snapshot_load) begin
        word_index <= '0;
        word_last <= list_load ? 3'd7 : 3'd1;
      end else if (state == UNLOAD) begin
        word_index <= word_index + 1'b1;
      end
      if (command) begin
        double_seen <= 1'b0;
      end else if (header_load) begin
        double_seen <= header_double;
      end
      tbl_rvalid <= state == UNLOAD;
      tbl_done <= finish;
      tbl_uncorrectable <= finish && double_seen;
    end
  end

  // The read word loads only in UNLOAD, with its tbl_rvalid, and holds in
  // between.
  logic rdata_clk;

  hes_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == UNLOAD || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= padded[32 * word_index +: 32];
    end
  end

endmodule
