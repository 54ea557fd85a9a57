// Every rising edge of clk with enable high reaches the macro, and the macro sees no edge that clk lacks
module sram_gate_formal;

  (* anyseq *) reg clk;
  (* anyseq *) reg enable;
  (* anyseq *) reg test_enable;
  (* anyseq *) reg write;
  (* anyseq *) reg [7:0] address;
  (* anyseq *) reg [`WIDTH-1:0] write_data;
  wire [`WIDTH-1:0] read_data;

  `WRAPPER u_wrapper (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  wire macro_clk = read_data[0];
  wire macro_enable = read_data[1];

  // values one solver step back
  reg started = 1'b0;
  reg clk_before;
  reg enable_before;
  reg macro_clk_before;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    enable_before <= enable;
    macro_clk_before <= macro_clk;
  end

  wire clk_rises = started && clk && !clk_before;
  wire macro_clk_rises = started && macro_clk && !macro_clk_before;

  // The macro samples ce_in as it stands just before its clock rises, so the
  // enable that counts at an edge is the one of the step before.
  always @* begin
    assert (macro_enable == enable);
    if (clk_rises && enable_before) begin
      assert (macro_clk_rises);
    end
    if (macro_clk_rises) begin
      assert (clk_rises);
    end
  end

  // reachable cases
  always @* begin
    cover (clk_rises && enable_before && !test_enable);
    cover (clk_rises && !enable_before && test_enable && macro_clk_rises);
    cover (clk_rises && !enable_before && !test_enable && !macro_clk_rises);
  end

endmodule
