// Syndrome and overall parity of a (64,57) header word
module hes_policy_secded_syndrome
  import hes_pkg::*;
(
  input  logic [63:0] word,
  output logic [5:0]  syndrome,
  output logic        parity
);

  // Same column numbers as the encoder: the integers from 3 to 63 that are
  // not powers of two, in increasing order.
  function automatic logic [5:0] column(input int bit_index);
    int found;
    column = '0;
    found = -1;
    for (int number = 3; number < 64; number++) begin
      if ((number & (number - 1)) != 0) begin
        found++;
        if (found == bit_index) begin
          column = 6'(number);
        end
      end
    end
  endfunction

  function automatic logic [HEADER_DATA_BITS-1:0] check_mask(input logic [2:0] check_index);
    logic [5:0] number;
    check_mask = '0;
    for (int k = 0; k < HEADER_DATA_BITS; k++) begin
      number = column(k);
      check_mask[k] = number[check_index];
    end
  endfunction

  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    localparam logic [HEADER_DATA_BITS-1:0] MASK = check_mask(3'(j));
    assign syndrome[j] = word[HEADER_DATA_BITS + j] ^ (^(word[HEADER_DATA_BITS-1:0] & MASK));
  end

  assign parity = ^word;

endmodule
