// Wrapper of the 256x64 single-port SRAM macro, with a clock gate of its own
module hes_sram_256x64 (
  input  logic          clk,
  input  logic          enable,
  input  logic          test_enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  logic macro_clk;

  // The macro draws its clock pin's energy on every edge, whatever ce_in is,
  // so its clock runs only in cycles with an access. The layout places the
  // gate beside the macro's clock pin and sizes it for that pin's load.
  hes_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
