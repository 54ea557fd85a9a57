// Bench check, bound into each SRAM wrapper: the macro's clock rises at every clk edge with enable high
module sram_gate_check (
  input logic clk,
  input logic enable,
  input logic macro_clk,
  input logic macro_enable
);

  int unsigned edges_checked = 0;
  int unsigned edges_missed = 0;
  realtime clk_rise_time = -1.0;
  realtime macro_rise_time = -2.0;
  logic enable_at_edge = 1'b0;

  always @(posedge macro_clk) begin
    macro_rise_time = $realtime;
  end

  // The enable is read as the edge is met, before the registers that drive it
  // change, so it is the value that the macro samples.
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    enable_at_edge = enable;
    if (macro_enable !== enable) begin
      $error("%m: the macro's ce_in is not the wrapper's enable at %t", $realtime);
    end
  end

  // judged half a cycle later, once the gate's output has settled
  always @(negedge clk) begin
    if (enable_at_edge === 1'b1) begin
      edges_checked++;
      if (macro_rise_time != clk_rise_time) begin
        edges_missed++;
        $error("%m: the clock gate was shut at the enabled edge of %t", clk_rise_time);
      end
    end
    enable_at_edge = 1'b0;
  end

  final begin
    $display("SRAM GATE %m: %0d enabled edges checked, %0d missed", edges_checked, edges_missed);
  end

endmodule

bind hes_sram_256x128 sram_gate_check u_gate_check (
  .clk          (clk),
  .enable       (enable),
  .macro_clk    (macro_clk),
  .macro_enable (u_macro.ce_in)
);

bind hes_sram_256x64 sram_gate_check u_gate_check (
  .clk          (clk),
  .enable       (enable),
  .macro_clk    (macro_clk),
  .macro_enable (u_macro.ce_in)
);
