// Check of one clock gate: open at every edge where its register loads a value that is used later
//
// required is that load condition, written from release 1.4, where the register
// loaded in every cycle or on a wider condition. The gate's test enable must be
// scan_en, so that every register shifts. The proofs read this file with FORMAL
// defined; the bench counts the edges it checked and reports them at the end.
module gate_open_check (
  input logic clk,
  input logic required,
  input logic enable,
  input logic test_enable,
  input logic scan_en
);

`ifdef FORMAL
  always_comb begin
    assert (!required || enable || test_enable);
    assert (test_enable == scan_en);
  end
`else
  int unsigned edges_checked = 0;
  int unsigned edges_missed = 0;

  // Read as the edge is met, before the registers that drive the enable change.
  always @(posedge clk) begin
    if (test_enable !== scan_en) begin
      $error("%m: the gate's test enable is not scan_en at %t", $realtime);
    end
    if (required === 1'b1) begin
      edges_checked++;
      if (enable !== 1'b1 && test_enable !== 1'b1) begin
        edges_missed++;
        $error("%m: the gate was shut at %t, where its register loads a value used later", $realtime);
      end
    end
  end

  final begin
    $display("CLOCK GATE %m: %0d required edges checked, %0d missed", edges_checked, edges_missed);
  end
`endif

endmodule
