// Check bits c0 to c6 of the (64,57) header code
module hes_policy_secded_encoder
  import hes_pkg::*;
(
  input  logic [HEADER_DATA_BITS-1:0]  data,
  output logic [HEADER_CHECK_BITS-1:0] check
);

  // Data bit k has the column number of the (k+1)-th integer from 3 upwards
  // that is not a power of two.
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

  logic [5:0] low_check;

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [HEADER_DATA_BITS-1:0] MASK = check_mask(3'(j));
    assign low_check[j] = ^(data & MASK);
  end

  // overall parity over data and c0 to c5
  assign check = {^{data, low_check}, low_check};

endmodule
