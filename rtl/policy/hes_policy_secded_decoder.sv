// Single-error correction of a (64,57) header word from its registered syndrome
module hes_policy_secded_decoder
  import hes_pkg::*;
(
  input  logic [HEADER_DATA_BITS-1:0] raw_data,
  input  logic [5:0]                  syndrome,
  input  logic                        parity,
  output logic [HEADER_DATA_BITS-1:0] data,
  output logic                        single,
  output logic                        double
);

  // data bit k has the (k+1)-th integer from 3 upwards that is not a power of two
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

  // correction
  for (genvar k = 0; k < HEADER_DATA_BITS; k++) begin : g_correct
    localparam logic [5:0] COLUMN = column(k);
    assign data[k] = raw_data[k] ^ (parity && syndrome == COLUMN);
  end

  assign single = parity;
  assign double = !parity && syndrome != '0;

endmodule
