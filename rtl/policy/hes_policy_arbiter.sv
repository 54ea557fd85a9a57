// The four bank arbiters of one stage. The rank is the integer form of the
// dynamically weighted priority in "Priority scheduling and buffer management
// for ATM traffic shaping", Section 4: class weight plus the shifted age. Every
// requester wants one bank at a time, so each pair of requesters is compared
// once for all four banks, with the age-127 flag above the rank and a tie going
// to the lower requester number.
module hes_policy_arbiter
  import hes_pkg::*;
(
  input  logic [4:0]               request,
  input  logic [4:0][1:0]          target,
  input  logic [4:0][AGE_BITS+1:0] key,
  output logic [4:0]               win,
  output logic [3:0][4:0]          grant
);

  logic [4:0][4:0] beats;

  // pairwise comparison
  for (genvar i = 0; i < 5; i++) begin : g_row
    for (genvar j = 0; j < 5; j++) begin : g_column
      if (i < j) begin : g_lower
        assign beats[i][j] = key[i] >= key[j];
      end else if (i > j) begin : g_higher
        assign beats[i][j] = key[i] > key[j];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // a requester wins when it beats every other requester of its bank
  for (genvar i = 0; i < 5; i++) begin : g_win
    logic [4:0] passed;
    for (genvar j = 0; j < 5; j++) begin : g_other
      assign passed[j] = beats[i][j] || !request[j] || target[j] != target[i];
    end
    assign win[i] = request[i] && (&passed);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < 5; i++) begin : g_requester
      assign grant[b][i] = win[i] && target[i] == 2'(b);
    end
  end

endmodule
