// One header bank: grant register, SRAM, raw word and syndrome registers, decoder
module hes_policy_header_bank
  import hes_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             wanted,
  input  logic [4:0]                       grant,
  input  logic [4:0][7:0]                  row,
  input  logic [3:0][CLASS_BITS-1:0]       lane_class,
  input  logic                             table_write,
  input  logic [63:0]                      write_word,
  output logic [4:0]                       owner,
  output logic [CLASS_BITS-1:0]            owner_class,
  output logic [HEADER_DATA_BITS-1:0]      data,
  output logic [HEADER_CHECK_BITS-1:0]     check,
  output logic                             single,
  output logic                             double
);

  logic                  enable;
  logic                  write;
  logic [7:0]            address;
  logic [7:0]            address_next;
  logic [CLASS_BITS-1:0] class_next;
  logic [4:0]            grant_owner;
  logic [CLASS_BITS-1:0] grant_class;
  logic [4:0]            read_owner;
  logic [CLASS_BITS-1:0] read_class;
  logic [63:0]           read_word;
  logic [5:0]            read_syndrome;
  logic                  read_parity;
  logic [63:0]           raw_word;
  logic [5:0]            raw_syndrome;
  logic                  raw_parity;
  logic                  raw_enable;
  logic                  raw_clk;

  // grant
  always_comb begin
    address_next = '0;
    class_next = '0;
    for (int i = 0; i < 5; i++) begin
      address_next |= grant[i] ? row[i] : '0;
    end
    for (int i = 0; i < 4; i++) begin
      class_next |= grant[i] ? lane_class[i] : '0;
    end
  end

  // Only reads get an owner, so the word read during a table write goes nowhere.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      grant_owner <= '0;
      read_owner <= '0;
      read_class <= '0;
      owner <= '0;
      owner_class <= '0;
    end else begin
      enable <= |grant;
      write <= grant[4] && table_write;
      grant_owner <= {grant[4] && !table_write, grant[3:0]};
      read_owner <= grant_owner;
      read_class <= grant_class;
      owner <= read_owner;
      owner_class <= read_class;
    end
  end

  // The address and the granted lane's class hold between grants, so the
  // macro's address pins stay still while no requester wants this bank. The
  // class is read only behind an owner flag.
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
      grant_class <= '0;
    end else begin
      address <= address_next;
      grant_class <= class_next;
    end
  end

  hes_sram_256x64 u_sram (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .write       (write),
    .address     (address),
    .write_data  (write_word),
    .read_data   (read_word)
  );

  // The syndrome is taken from the macro output in the read cycle, which has
  // the time for it, so the next cycle only decodes it and corrects.
  hes_policy_secded_syndrome u_syndrome (
    .word     (read_word),
    .syndrome (read_syndrome),
    .parity   (read_parity)
  );

  // raw word and syndrome
  assign raw_enable = |read_owner || !rst_n;

  hes_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_enable),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      raw_word <= '0;
      raw_syndrome <= '0;
      raw_parity <= 1'b0;
    end else begin
      raw_word <= read_word;
      raw_syndrome <= read_syndrome;
      raw_parity <= read_parity;
    end
  end

  // correction
  hes_policy_secded_decoder u_decoder (
    .raw_data (raw_word[HEADER_DATA_BITS-1:0]),
    .syndrome (raw_syndrome),
    .parity   (raw_parity),
    .data     (data),
    .single   (single),
    .double   (double)
  );

  assign check = raw_word[63:HEADER_DATA_BITS];

endmodule
