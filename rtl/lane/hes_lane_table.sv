// Template memory port and table bus of the lane. A lookup holds the memory in
// its cycle, but reads it only where the outcome uses the template and the
// crossbar does not already hold that template from the last read. Two STAGE
// pieces fill a 128-bit staging register, and WRITE, READ and CLEAR then use the
// memory in cycles without a lookup. READ data and the SNAPSHOT counters are
// loaded into the staging register and sent one word a cycle, then tbl_done.
module hes_lane_table
  import hes_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_op,
  input  logic [7:0]               tbl_index,
  input  logic                     tbl_piece,
  input  logic [63:0]              tbl_data,
  output logic                     tbl_rvalid,
  output logic [31:0]              tbl_rdata,
  output logic                     tbl_done,

  input  logic                     resp_valid,
  input  logic [1:0]               resp_status,
  input  logic [LENGTH_BITS-1:0]   resp_length,
  input  logic [TEMPLATE_BITS-1:0] resp_template,

  input  logic                     lookup_valid,
  input  logic [TEMPLATE_BITS-1:0] lookup_template,
  output logic                     template_valid,
  input  logic [15:0]              rewrites,
  input  logic [15:0]              bad_lengths,
  input  logic [15:0]              overflows,

  output logic                     sram_enable,
  output logic                     sram_write,
  output logic [7:0]               sram_address,
  output logic [127:0]             sram_write_data,
  input  logic [127:0]             sram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CAPTURE,
    SEND,
    FINISH
  } state_t;

  logic         command_valid;
  logic         command_clk;
  logic [2:0]   command_op;
  logic [7:0]   command_index;
  logic         command_piece;
  logic [63:0]  command_data;

  state_t       state;
  logic         access_write;
  logic         clearing;
  logic         snapshot;
  logic [7:0]   address;
  logic [1:0]   word;
  logic [127:0] staging;
  logic         staging_enable;
  logic         staging_clk;
  logic         sequence_clk;
  logic         start;
  logic         granted;
  logic         last_word;
  logic         lookup_read;
  logic         template_needed;
  logic         held_valid;
  logic         held_match;
  logic         held_clk;
  logic [TEMPLATE_BITS-1:0] held_template;

  // bus capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= tbl_valid;
    end
  end

  hes_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (tbl_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_op <= '0;
      command_index <= '0;
      command_piece <= 1'b0;
      command_data <= '0;
    end else begin
      command_op <= tbl_op;
      command_index <= tbl_index;
      command_piece <= tbl_piece;
      command_data <= tbl_data;
    end
  end

  assign start = command_valid && state == IDLE;

  // Template reads of lookups. The policy status and a bad length are known as
  // the response arrives, and neither outcome uses the template, so the lookup
  // keeps the memory but leaves it unread. Overflow is found later and still
  // reads. Deciding at the response edge keeps the memory's enable one gate deep.
  assign template_needed = resp_valid && resp_status == 2'd0 && resp_length != '0 && int'(resp_length) <= LIST_DEPTH;

  // A write that commits at this edge is not yet seen in held_valid, so it
  // blocks the match itself. Responses are at least two cycles apart, so no
  // lookup changes the copy at this edge.
  assign held_match = held_valid && !sram_write && resp_template == held_template;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
      template_valid <= 1'b0;
    end else begin
      lookup_read <= template_needed && !held_match;
      template_valid <= lookup_read;
    end
  end

  // Held copy of the last template read. The crossbar's template registers load
  // only after a read, so they keep the word of held_template until the next
  // one, with no new flops. We don't use the macro's own held output instead,
  // because it changes with every table READ and WRITE of any entry, and the
  // model makes it unknown after an edge without an enable (scan shift). Every
  // committed write drops the copy, which costs one read after a write of
  // another entry but needs no address compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (sram_write) begin
      held_valid <= 1'b0;
    end else if (lookup_read) begin
      held_valid <= 1'b1;
    end
  end

  hes_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (lookup_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_template <= '0;
    end else begin
      held_template <= lookup_template;
    end
  end

  // template memory port, lookups first
  assign granted = state == ACCESS && !lookup_valid;
  assign sram_enable = lookup_read || granted;
  assign sram_write = granted && access_write;
  assign sram_address = lookup_valid ? lookup_template : address;
  assign sram_write_data = staging;

  // staging register
  assign staging_enable = start && command_op inside {TBL_STAGE, TBL_CLEAR, TBL_SNAPSHOT}
                          || state == CAPTURE || !rst_n;

  hes_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (start && command_op == TBL_STAGE) begin
      if (command_piece) begin
        staging[127:64] <= command_data;
      end else begin
        staging[63:0] <= command_data;
      end
    end else if (start && command_op == TBL_CLEAR) begin
      staging <= '0;
    end else if (start && command_op == TBL_SNAPSHOT) begin
      staging[63:0] <= {16'b0, overflows, bad_lengths, rewrites};
    end else if (state == CAPTURE) begin
      staging <= sram_read_data;
    end
  end

  // command sequence
  assign last_word = snapshot ? word == 2'd1 : word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tbl_rvalid <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      tbl_rvalid <= state == SEND;
      tbl_done <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            case (command_op)
              TBL_WRITE,
              TBL_READ,
              TBL_CLEAR: state <= ACCESS;
              TBL_SNAPSHOT: state <= SEND;
              default: state <= IDLE;
            endcase
          end
        end
        ACCESS: begin
          if (granted) begin
            if (!access_write) begin
              state <= CAPTURE;
            end else if (!clearing || address == 8'hff) begin
              state <= IDLE;
              tbl_done <= 1'b1;
            end
          end
        end
        CAPTURE: begin
          state <= SEND;
        end
        SEND: begin
          if (last_word) begin
            state <= FINISH;
          end
        end
        // FINISH
        default: begin
          state <= IDLE;
          tbl_done <= 1'b1;
        end
      endcase
    end
  end

  // command fields and read words, clocked only while a command runs
  hes_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (command_valid || state != IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      clearing <= 1'b0;
      snapshot <= 1'b0;
      address <= '0;
      word <= '0;
      tbl_rdata <= '0;
    end else if (start) begin
      access_write <= command_op != TBL_READ;
      clearing <= command_op == TBL_CLEAR;
      snapshot <= command_op == TBL_SNAPSHOT;
      address <= command_op == TBL_CLEAR ? 8'd0 : command_index;
      word <= '0;
    end else if (granted) begin
      address <= address + 1'b1;
    end else if (state == SEND) begin
      tbl_rdata <= staging[word * 32 +: 32];
      word <= word + 1'b1;
    end
  end

endmodule
