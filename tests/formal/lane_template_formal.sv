// The lane's table port with a mutant that adds template reads, against the same
// module without it, from reset
//
// Both copies share one template memory, of which we follow one bit of one entry,
// both chosen freely at power-up. Every data path from the memory to the crossbar
// treats its bits alike, so one bit stands for all of them. A read of the watched
// entry returns the followed bit in its place and a free word elsewhere, a read of
// any other entry returns a free word that is the same for both copies at one edge,
// and the output of an idle macro is free in each copy. The crossbar's template word
// is modelled as a register that loads the read data with template_valid, as
// hes_lane_crossbar does. After the reset window the table bus and the memory's
// write pins must agree in every cycle, and for every response whose outcome uses the
// template (status 0, length 1 to LIST_DEPTH) the crossbar words must agree once the
// response's word has been taken, two edges after the response. With EVERY_READ the
// copies must also read the memory at the same edges, which the mutant breaks, so
// that task must fail.
module lane_template_formal
  import hes_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     tbl_valid,
  input logic [2:0]               tbl_op,
  input logic [7:0]               tbl_index,
  input logic                     tbl_piece,
  input logic [63:0]              tbl_data,
  input logic                     resp_valid,
  input logic [1:0]               resp_status,
  input logic [LENGTH_BITS-1:0]   resp_length,
  input logic [TEMPLATE_BITS-1:0] resp_template,
  input logic [15:0]              rewrites,
  input logic [15:0]              bad_lengths,
  input logic [15:0]              overflows,
  input logic [127:0]             other_word,
  input logic [127:0]             base_idle_word,
  input logic [127:0]             mutant_idle_word
);

  // registers that never load, so their free power-up values stay
  logic [7:0] watched;
  logic [6:0] watched_bit;

  always_ff @(posedge clk) begin
    watched <= watched;
    watched_bit <= watched_bit;
  end

  logic                     reset_done;
  logic                     lookup_valid;
  logic [TEMPLATE_BITS-1:0] lookup_template;
  logic                     watched_value;
  logic [127:0]             watched_word;

  logic                     base_rvalid;
  logic [31:0]              base_rdata;
  logic                     base_done;
  logic                     base_template_valid;
  logic                     base_enable;
  logic                     base_write;
  logic [7:0]               base_address;
  logic [127:0]             base_write_data;
  logic [127:0]             base_read_data;
  logic [119:0]             base_crossbar_word;

  logic                     mutant_rvalid;
  logic [31:0]              mutant_rdata;
  logic                     mutant_done;
  logic                     mutant_template_valid;
  logic                     mutant_enable;
  logic                     mutant_write;
  logic [7:0]               mutant_address;
  logic [127:0]             mutant_write_data;
  logic [127:0]             mutant_read_data;
  logic [119:0]             mutant_crossbar_word;

  // clk edges since power-up, up to 3; rst_n is low for the first two
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign reset_done = edges >= 2'd2;

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // response capture, as in hes_lane_slot_map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_template <= '0;
    end else begin
      lookup_valid <= resp_valid;
      if (resp_valid) begin
        lookup_template <= resp_template;
      end
    end
  end

  // The policy sends a lane at most one response in two cycles.
  always_comb begin
    assume (!(resp_valid && lookup_valid));
  end

  hes_lane_table u_base (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (base_rvalid),
    .tbl_rdata       (base_rdata),
    .tbl_done        (base_done),
    .resp_valid      (resp_valid),
    .resp_status     (resp_status),
    .resp_length     (resp_length),
    .resp_template   (resp_template),
    .lookup_valid    (lookup_valid),
    .lookup_template (lookup_template),
    .template_valid  (base_template_valid),
    .rewrites        (rewrites),
    .bad_lengths     (bad_lengths),
    .overflows       (overflows),
    .sram_enable     (base_enable),
    .sram_write      (base_write),
    .sram_address    (base_address),
    .sram_write_data (base_write_data),
    .sram_read_data  (base_read_data)
  );

  hes_lane_table_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (mutant_rvalid),
    .tbl_rdata       (mutant_rdata),
    .tbl_done        (mutant_done),
    .resp_valid      (resp_valid),
    .resp_status     (resp_status),
    .resp_length     (resp_length),
    .resp_template   (resp_template),
    .lookup_valid    (lookup_valid),
    .lookup_template (lookup_template),
    .template_valid  (mutant_template_valid),
    .rewrites        (rewrites),
    .bad_lengths     (bad_lengths),
    .overflows       (overflows),
    .sram_enable     (mutant_enable),
    .sram_write      (mutant_write),
    .sram_address    (mutant_address),
    .sram_write_data (mutant_write_data),
    .sram_read_data  (mutant_read_data)
  );

  // shared memory, followed at the watched bit of the watched entry; the base copy's
  // writes stand for both, since the write pins are asserted equal below
  always_ff @(posedge clk) begin
    if (base_enable && base_write && base_address == watched) begin
      watched_value <= base_write_data[watched_bit];
    end
  end

  always_comb begin
    watched_word = other_word;
    watched_word[watched_bit] = watched_value;
  end

  always_ff @(posedge clk) begin
    if (!base_enable) begin
      base_read_data <= base_idle_word;
    end else if (base_address == watched) begin
      base_read_data <= watched_word;
    end else begin
      base_read_data <= other_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!mutant_enable) begin
      mutant_read_data <= mutant_idle_word;
    end else if (mutant_address == watched) begin
      mutant_read_data <= watched_word;
    end else begin
      mutant_read_data <= other_word;
    end
  end

  // crossbar template word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_crossbar_word <= '0;
    end else if (base_template_valid) begin
      base_crossbar_word <= base_read_data[119:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_crossbar_word <= '0;
    end else if (mutant_template_valid) begin
      mutant_crossbar_word <= mutant_read_data[119:0];
    end
  end

  // responses whose outcome uses the template, two edges on
  logic                     needed;
  logic [2:0]               needed_delay;
  logic [2:0][TEMPLATE_BITS-1:0] template_delay;

  assign needed = resp_valid && resp_status == 2'd0 && resp_length != '0 && int'(resp_length) <= LIST_DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      needed_delay <= '0;
    end else begin
      needed_delay <= {needed_delay[1:0], needed};
    end
    template_delay[0] <= resp_template;
    template_delay[1] <= template_delay[0];
    template_delay[2] <= template_delay[1];
  end

  // One claim, the conjunction of every check, so that the prover strengthens them
  // together rather than one at a time.
  logic agree;

  always_comb begin
    agree = mutant_rvalid == base_rvalid && mutant_rdata == base_rdata && mutant_done == base_done
            && mutant_write == base_write;
    if (base_write) begin
      agree &= mutant_address == base_address && mutant_write_data == base_write_data;
    end
    if (rst_n && needed_delay[2] && template_delay[2] == watched && watched_bit < 7'd120) begin
      agree &= mutant_crossbar_word[watched_bit] == base_crossbar_word[watched_bit];
    end
`ifdef EVERY_READ
    agree &= mutant_enable == base_enable;
`endif

    // Lemmas of each copy, which make the claim inductive: the bit read for the held
    // template, and then the crossbar's bit while the copy is valid, is the memory's.
    if (watched_bit < 7'd120) begin
      if (u_base.template_valid && u_base.held_template == watched) begin
        agree &= base_read_data[watched_bit] == watched_value;
      end
      if (u_base.held_valid && !u_base.template_valid && u_base.held_template == watched) begin
        agree &= base_crossbar_word[watched_bit] == watched_value;
      end
      if (u_mutant.template_valid && u_mutant.held_template == watched) begin
        agree &= mutant_read_data[watched_bit] == watched_value;
      end
      if (u_mutant.held_valid && !u_mutant.template_valid && u_mutant.held_template == watched) begin
        agree &= mutant_crossbar_word[watched_bit] == watched_value;
      end
    end

    if (reset_done) begin
      assert (agree);
    end
  end

endmodule
