// AHB-Lite table port on the fabric clock
//
// A zero-wait-state slave holds the staging words, CMD, STATUS and RDATA and
// drives the bus outputs from registers. An accepted CMD write raises a
// request level for the core, and the synchronized acknowledge lets us copy
// the held read data, record the result and drop the request. Before the next
// command, and after our own reset, we wait until the core shows neither
// acknowledge nor busy, and a core reset seen during a command ends it with
// result 1. Our own reset ends two edges after hresetn rises, and a transfer
// offered in between is held with wait states and taken at the first edge out
// of reset, so that a write there is never answered OKAY and lost.
module hes_ahb_port
  import hes_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // handshake with the core
  output logic         request,
  output logic [31:0]  command,
  output logic [255:0] command_data,
  input  logic         core_acknowledge,
  input  logic         core_busy,
  input  logic         core_reset,
  input  logic [255:0] core_read_data,
  input  logic         core_read_uncorrectable
);

  typedef enum logic [2:0] {
    START,
    SETTLE,
    RELEASE,
    IDLE,
    REQUEST
  } port_state_t;

  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_ABORTED = 2'd1;
  localparam logic [1:0] RESULT_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] RESULT_REFUSED = 2'd3;

  port_state_t state;
  port_state_t state_next;

  logic              acknowledge_seen;
  logic              busy_seen;
  logic              core_reset_seen;

  logic              offered;
  logic              waiting;
  logic [7:0]        waiting_address;
  logic              waiting_write;
  logic [2:0]        waiting_size;

  logic              selected;
  logic [7:0]        address;
  logic              writing;
  logic [2:0]        size;
  logic              ready;
  logic [2:0]        word;
  logic              data_hit;
  logic              command_hit;
  logic              status_hit;
  logic              read_hit;
  logic              error;
  logic              accept;

  logic              write_data;
  logic [2:0]        write_word;
  logic              write_command;
  logic              write_status;

  logic [2:0]        new_op;
  logic [2:0]        new_table;
  logic              op_legal;
  logic              table_legal;
  logic              index_legal;
  logic              refused;
  logic              starting;
  logic              refusing;
  logic              finishing;
  logic              aborting;
  logic              busy_next;
  logic              flag_next;
  logic [1:0]        result_shown;

  logic [1:0]        result;
  logic              flag;
  logic [7:0][31:0]  data_words;
  logic [7:0][31:0]  data_next;
  logic [31:0]       command_next;
  logic [7:0][31:0]  read_words;
  logic [31:0]       status_word;
  logic [31:0]       read_value;

  logic              command_clk;
  logic              read_clk;
  logic              waiting_clk;
  logic              rdata_clk;

  // core levels
  hes_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_seen)
  );

  hes_sync u_busy_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  hes_sync u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // CMD write in its data phase
  assign new_op = ahb_hwdata[2:0];
  assign new_table = ahb_hwdata[5:3];
  assign op_legal = new_op != 3'd0 && new_op <= TBL_CONFIG;
  assign table_legal = new_table <= 3'd2;
  assign index_legal = new_table != 3'd2 || ahb_hwdata[17:16] == 2'd0;
  assign refused = !(op_legal && table_legal && index_legal);
  assign starting = write_command && !refused;
  assign refusing = write_command && refused;

  // handshake
  assign aborting = state == REQUEST && core_reset_seen;
  assign finishing = state == REQUEST && acknowledge_seen && !core_reset_seen;

  // START and SETTLE let the synchronizers refill after our own reset before
  // RELEASE trusts them.
  always_comb begin
    state_next = state;
    case (state)
      START: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!acknowledge_seen && !busy_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (starting) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (aborting || finishing) begin
          state_next = RELEASE;
        end
      end
      default: begin
        state_next = START;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= START;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == REQUEST;
    end
  end

  // result and flag
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      result <= RESULT_DONE;
    end else if (refusing) begin
      result <= RESULT_REFUSED;
    end else if (aborting) begin
      result <= RESULT_ABORTED;
    end else if (finishing) begin
      result <= core_read_uncorrectable ? RESULT_UNCORRECTABLE : RESULT_DONE;
    end
  end

  assign flag_next = core_reset_seen || (flag && !(write_status && ahb_hwdata[3]));

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= flag_next;
    end
  end

  // Register contents as they will be after this edge. The read captured at
  // this edge and the ERROR decision both use them, so a transfer sees the
  // write or command of the transfer before it.
  assign busy_next = state_next != IDLE;
  assign result_shown = refusing ? RESULT_REFUSED : result;
  assign status_word = {27'd0, core_reset_seen, flag_next, result_shown, busy_next};
  assign command_next = write_command ? ahb_hwdata : command;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      data_next[slot] = write_data && write_word == 3'(slot) ? ahb_hwdata : data_words[slot];
    end
  end

  // The wait flag samples hresetn itself, because it must be out of reset at
  // the first edge after the rise, which is defined only when hresetn is
  // released on hclk. While we wait, the bus shows the address of the next
  // transfer, so we keep that of the waiting one.
  assign offered = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      waiting <= 1'b0;
    end else if (!rst_n) begin
      waiting <= waiting || offered;
    end else begin
      waiting <= 1'b0;
    end
  end

  hes_clock_gate u_waiting_gate (
    .clk         (hclk),
    .enable      (!rst_n && !waiting),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_address <= ahb_haddr;
    waiting_write <= ahb_hwrite;
    waiting_size <= ahb_hsize;
  end

  // address phase, of the bus or of the waiting transfer
  assign selected = offered || waiting;
  assign address = waiting ? waiting_address : ahb_haddr;
  assign writing = waiting ? waiting_write : ahb_hwrite;
  assign size = waiting ? waiting_size : ahb_hsize;
  assign word = address[4:2];
  assign data_hit = address[7:5] == 3'b000 && address[1:0] == 2'b00;
  assign command_hit = address == 8'h20;
  assign status_hit = address == 8'h24;
  assign read_hit = address[7:5] == 3'b010 && address[1:0] == 2'b00;

  always_comb begin
    error = 1'b0;
    if (size != 3'b010) begin
      error = 1'b1;
    end else if (!(data_hit || command_hit || status_hit || read_hit)) begin
      error = 1'b1;
    end else if (writing && data_hit && busy_next) begin
      error = 1'b1;
    end else if (writing && command_hit && (busy_next || flag_next)) begin
      error = 1'b1;
    end else if (!writing && read_hit && flag_next) begin
      error = 1'b1;
    end
  end

  assign accept = selected && !error;

  always_comb begin
    if (data_hit) begin
      read_value = data_next[word];
    end else if (command_hit) begin
      read_value = command_next;
    end else if (status_hit) begin
      read_value = status_word;
    end else begin
      read_value = read_words[word];
    end
  end

  // response, with wait states while a transfer waits for the end of reset
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ready) begin
      ready <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ready <= !(selected && error);
      ahb_hresp <= selected && error;
    end
  end

  assign ahb_hreadyout = ready && !waiting;

  // Read data loads at the start of every read and in reset, and holds
  // otherwise, because the bus looks at it only in the data phase of an OKAY
  // read. An ERROR read may load too, which keeps the transfer checks off the
  // gate's enable.
  hes_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (!rst_n || (selected && !writing)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      write_data <= 1'b0;
      write_word <= '0;
      write_command <= 1'b0;
      write_status <= 1'b0;
    end else begin
      write_data <= accept && writing && data_hit;
      write_word <= word;
      write_command <= accept && writing && command_hit;
      write_status <= accept && writing && status_hit;
    end
  end

  // Staging words, CMD and RDATA have no reset. The core may be reading DATA
  // and CMD across our reset, and RDATA keeps the last result.
  for (genvar slot = 0; slot < 8; slot++) begin : g_data_word
    logic        word_clk;
    logic [31:0] stored;

    hes_clock_gate u_word_gate (
      .clk         (hclk),
      .enable      (write_data && write_word == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= ahb_hwdata;
    end

    assign data_words[slot] = stored;
  end

  hes_clock_gate u_command_gate (
    .clk         (hclk),
    .enable      (write_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= ahb_hwdata;
  end

  assign command_data = data_words;

  // RDATA loads from the core's held register on the synchronized acknowledge
  hes_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (finishing && (command[2:0] == TBL_READ || command[2:0] == TBL_SNAPSHOT)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_words <= core_read_data;
  end

endmodule
