// One bank pair of the list table, uSIDs 0 to 7 in the even bank and the rest in the odd one
module hes_policy_list_pair
  import hes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 wanted,
  input  logic [4:0]           grant,
  input  logic [4:0][7:0]      row,
  input  logic [3:0]           read_even,
  input  logic [3:0]           read_odd,
  input  logic                 table_write,
  input  logic [LIST_BITS-1:0] write_list,
  output logic [LIST_BITS-1:0] read_list
);

  logic         even_enable;
  logic         odd_enable;
  logic         write;
  logic [7:0]   address;
  logic [7:0]   address_next;
  logic [127:0] odd_word;

  // grant
  always_comb begin
    address_next = '0;
    for (int i = 0; i < 5; i++) begin
      address_next |= grant[i] ? row[i] : '0;
    end
  end

  // A lane's grant enables only the banks that its list reaches, so an error
  // header or a list of eight uSIDs or fewer leaves banks shut. Table commands
  // read and write both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      odd_enable <= 1'b0;
      write <= 1'b0;
    end else begin
      even_enable <= grant[4] || |(grant[3:0] & read_even);
      odd_enable <= grant[4] || |(grant[3:0] & read_odd);
      write <= grant[4] && table_write;
    end
  end

  // The address holds between grants, so the macro's address pins stay still
  // while no requester wants this pair.
  logic address_clk;

  hes_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (wanted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= address_next;
    end
  end

  // both banks take a table write on the same edge
  hes_sram_256x128 u_even (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .write       (write),
    .address     (address),
    .write_data  (write_list[127:0]),
    .read_data   (read_list[127:0])
  );

  hes_sram_256x128 u_odd (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .write       (write),
    .address     (address),
    .write_data  (128'(write_list[LIST_BITS-1:128])),
    .read_data   (odd_word)
  );

  assign read_list[LIST_BITS-1:128] = odd_word[LIST_BITS-129:0];

endmodule
