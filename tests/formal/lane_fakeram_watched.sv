// The 256x128 macro for the lane proof, exact at one watched address
//
// Read data follow the project's simulation model: the addressed word after an edge
// with ce_in high (the old word during a write), unknown after an edge with ce_in
// low, held while the clock gate stays shut. Only the watched word is stored. Any
// other address reads as a fixed function of the address that every copy shares,
// so two copies that read one address in one cycle get the same word, and a copy
// reads the same word at that address every time. The watched address, the
// function's key and the unknown word come from the harness.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= lane_release_formal.macro_unknown;
    end else if (addr_in == lane_release_formal.watched_address) begin
      rd_out <= word;
    end else begin
      rd_out <= lane_release_formal.unwatched_key ^ {16{addr_in}};
    end
    if (ce_in && we_in && addr_in == lane_release_formal.watched_address) begin
      word <= wd_in;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
