// Checks bound into the policy: each new clock gate passes every clk edge at which its
// registers or macro must take the edge
//
// Bound in the bench (make bench-gates) and in the proof (make proof-policy-gates, with
// FORMAL defined). An edge is needed where release 1.4's registers load a value that is
// used later, where a macro is read for a list that a response carries or for a table
// command, in reset and in scan shift.

// One gate: at every clk edge with needed high, gated_clk rises too
module policy_gate_open (
  input logic clk,
  input logic gated_clk,
  input logic needed
);

  logic gated_toggle = 1'b0;
  logic toggle_before = 1'b0;
  logic needed_at_edge = 1'b0;

  always_ff @(posedge gated_clk) begin
    gated_toggle <= !gated_toggle;
  end

  // Both are sampled as the edge is met, so the toggles differ after the edge only if
  // the gated clock rose at it.
  always_ff @(posedge clk) begin
    toggle_before <= gated_toggle;
    needed_at_edge <= needed;
  end

`ifdef FORMAL
  always_comb begin
    if (needed_at_edge) begin
      assert (gated_toggle != toggle_before);
    end
  end
`else
  int unsigned edges_checked = 0;
  int unsigned edges_missed = 0;

  // judged half a cycle later, once both toggles have settled
  always @(negedge clk) begin
    if (needed_at_edge === 1'b1) begin
      edges_checked++;
      if (gated_toggle === toggle_before) begin
        edges_missed++;
        $error("%m: the clock gate was shut at a needed edge before %t", $realtime);
      end
    end
  end

  final begin
    $display("POLICY GATE %m: %0d needed edges checked, %0d missed", edges_checked, edges_missed);
  end
`endif

endmodule

// The grant fields load at a grant, and a uSID group where its bank was read
module policy_response_gates
  import hes_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       scan_en,
  input logic                       granted,
  input logic                       read_valid,
  input logic [1:0]                 granted_status,
  input logic [LENGTH_BITS-1:0]     granted_length,
  input logic                       grant_clk,
  input logic [LIST_DEPTH-1:0]      usid_clk
);

  logic carries_list;

  assign carries_list = granted_status == 2'd0 && granted_length != '0 && granted_length <= LENGTH_BITS'(LIST_DEPTH);

  policy_gate_open u_grant (
    .clk       (clk),
    .gated_clk (grant_clk),
    .needed    (granted || !rst_n || scan_en)
  );

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_usid
    policy_gate_open u_usid (
      .clk       (clk),
      .gated_clk (usid_clk[i]),
      .needed    (read_valid && carries_list && granted_length > LENGTH_BITS'(i) || !rst_n || scan_en)
    );
  end

endmodule

// A lookup counter loads in a cycle with a hit
module policy_counter_gates (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] hits,
  input logic       count_clk
);

  policy_gate_open u_count (
    .clk       (clk),
    .gated_clk (count_clk),
    .needed    (|hits || !rst_n || scan_en)
  );

endmodule

// The settings load at CONFIG, the operation registers at a command or when the entry
// moves on, the requester's age and rank in REQUEST, where they are read, the bus
// capture with tbl_valid and the read word in UNLOAD, ahead of its tbl_rvalid
module policy_table_gates
  import hes_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   config_load,
  input logic                   command,
  input logic [POLICY_BITS-1:0] entry,
  input logic [POLICY_BITS-1:0] entry_next,
  input logic                   tbl_valid,
  input logic                   unload,
  input logic                   request,
  input logic                   config_clk,
  input logic                   operation_clk,
  input logic                   bus_clk,
  input logic                   rdata_clk
);

  policy_gate_open u_config (
    .clk       (clk),
    .gated_clk (config_clk),
    .needed    (config_load || !rst_n || scan_en)
  );

  policy_gate_open u_operation (
    .clk       (clk),
    .gated_clk (operation_clk),
    .needed    (command || entry_next != entry || request || !rst_n || scan_en)
  );

  policy_gate_open u_bus (
    .clk       (clk),
    .gated_clk (bus_clk),
    .needed    (tbl_valid || !rst_n || scan_en)
  );

  policy_gate_open u_rdata (
    .clk       (clk),
    .gated_clk (rdata_clk),
    .needed    (unload || !rst_n || scan_en)
  );

endmodule

// Each list bank is clocked and enabled at the edge after a grant of its pair that
// reads it: any table grant, a lane's grant for a list of length 1 to LIST_DEPTH in the
// even bank, and one longer than eight uSIDs in the odd bank too
module policy_list_bank_gates
  import hes_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic [4:0]                  grant,
  input logic [3:0][1:0]             head_status,
  input logic [3:0][LENGTH_BITS-1:0] head_length,
  input logic                        even_enable,
  input logic                        odd_enable,
  input logic                        even_clk,
  input logic                        odd_clk
);

  logic [3:0] reads_even;
  logic [3:0] reads_odd;
  logic       even_read = 1'b0;
  logic       odd_read = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign reads_even[lane] = head_status[lane] == 2'd0 && head_length[lane] != '0 && head_length[lane] <= LENGTH_BITS'(LIST_DEPTH);
    assign reads_odd[lane] = reads_even[lane] && head_length[lane] > LENGTH_BITS'(128 / USID_BITS);
  end

  always_ff @(posedge clk) begin
    even_read <= rst_n && (grant[4] || |(grant[3:0] & reads_even));
    odd_read <= rst_n && (grant[4] || |(grant[3:0] & reads_odd));
  end

  policy_gate_open u_even (
    .clk       (clk),
    .gated_clk (even_clk),
    .needed    (even_read || scan_en)
  );

  policy_gate_open u_odd (
    .clk       (clk),
    .gated_clk (odd_clk),
    .needed    (odd_read || scan_en)
  );

`ifdef FORMAL
  always_comb begin
    assert (!even_read || even_enable);
    assert (!odd_read || odd_enable);
  end
`else
  always @(negedge clk) begin
    if (even_read === 1'b1 && even_enable !== 1'b1 || odd_read === 1'b1 && odd_enable !== 1'b1) begin
      $error("%m: a list bank read for a lookup or a table command is not enabled at %t", $realtime);
    end
  end
`endif

endmodule

// A register group that loads under one condition of release 1.4's logic
module policy_group_gate (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic loads,
  input logic group_clk
);

  policy_gate_open u_group (
    .clk       (clk),
    .gated_clk (group_clk),
    .needed    (loads || !rst_n || scan_en)
  );

endmodule

bind hes_policy_response policy_response_gates u_response_gates (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .granted        (granted),
  .read_valid     (read_valid),
  .granted_status (granted_status),
  .granted_length (granted_length),
  .grant_clk      (grant_clk),
  .usid_clk       ({g_usid[15].usid_clk, g_usid[14].usid_clk, g_usid[13].usid_clk, g_usid[12].usid_clk,
                    g_usid[11].usid_clk, g_usid[10].usid_clk, g_usid[9].usid_clk, g_usid[8].usid_clk,
                    g_usid[7].usid_clk, g_usid[6].usid_clk, g_usid[5].usid_clk, g_usid[4].usid_clk,
                    g_usid[3].usid_clk, g_usid[2].usid_clk, g_usid[1].usid_clk, g_usid[0].usid_clk})
);

bind hes_policy_counter policy_counter_gates u_counter_gates (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .hits      (hits),
  .count_clk (count_clk)
);

bind hes_policy_table policy_table_gates u_table_gates (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .config_load   (config_load),
  .command       (command),
  .entry         (entry),
  .entry_next    (entry_next),
  .tbl_valid     (tbl_valid),
  .unload        (state == UNLOAD),
  .request       (state == REQUEST),
  .config_clk    (config_clk),
  .operation_clk (operation_clk),
  .bus_clk       (bus_clk),
  .rdata_clk     (rdata_clk)
);

bind hes_policy policy_list_bank_gates u_list_bank_gates0 (
  .clk         (clk),
  .rst_n       (reset_n),
  .scan_en     (scan_en),
  .grant       (list_grant[0]),
  .head_status ({g_list_queue[3].head_status, g_list_queue[2].head_status, g_list_queue[1].head_status, g_list_queue[0].head_status}),
  .head_length ({g_list_queue[3].head_length, g_list_queue[2].head_length, g_list_queue[1].head_length, g_list_queue[0].head_length}),
  .even_enable (g_list_pair[0].u_pair.u_even.enable),
  .odd_enable  (g_list_pair[0].u_pair.u_odd.enable),
  .even_clk    (g_list_pair[0].u_pair.u_even.macro_clk),
  .odd_clk     (g_list_pair[0].u_pair.u_odd.macro_clk)
);

bind hes_policy policy_list_bank_gates u_list_bank_gates1 (
  .clk         (clk),
  .rst_n       (reset_n),
  .scan_en     (scan_en),
  .grant       (list_grant[1]),
  .head_status ({g_list_queue[3].head_status, g_list_queue[2].head_status, g_list_queue[1].head_status, g_list_queue[0].head_status}),
  .head_length ({g_list_queue[3].head_length, g_list_queue[2].head_length, g_list_queue[1].head_length, g_list_queue[0].head_length}),
  .even_enable (g_list_pair[1].u_pair.u_even.enable),
  .odd_enable  (g_list_pair[1].u_pair.u_odd.enable),
  .even_clk    (g_list_pair[1].u_pair.u_even.macro_clk),
  .odd_clk     (g_list_pair[1].u_pair.u_odd.macro_clk)
);

bind hes_policy policy_list_bank_gates u_list_bank_gates2 (
  .clk         (clk),
  .rst_n       (reset_n),
  .scan_en     (scan_en),
  .grant       (list_grant[2]),
  .head_status ({g_list_queue[3].head_status, g_list_queue[2].head_status, g_list_queue[1].head_status, g_list_queue[0].head_status}),
  .head_length ({g_list_queue[3].head_length, g_list_queue[2].head_length, g_list_queue[1].head_length, g_list_queue[0].head_length}),
  .even_enable (g_list_pair[2].u_pair.u_even.enable),
  .odd_enable  (g_list_pair[2].u_pair.u_odd.enable),
  .even_clk    (g_list_pair[2].u_pair.u_even.macro_clk),
  .odd_clk     (g_list_pair[2].u_pair.u_odd.macro_clk)
);

bind hes_policy policy_list_bank_gates u_list_bank_gates3 (
  .clk         (clk),
  .rst_n       (reset_n),
  .scan_en     (scan_en),
  .grant       (list_grant[3]),
  .head_status ({g_list_queue[3].head_status, g_list_queue[2].head_status, g_list_queue[1].head_status, g_list_queue[0].head_status}),
  .head_length ({g_list_queue[3].head_length, g_list_queue[2].head_length, g_list_queue[1].head_length, g_list_queue[0].head_length}),
  .even_enable (g_list_pair[3].u_pair.u_even.enable),
  .odd_enable  (g_list_pair[3].u_pair.u_odd.enable),
  .even_clk    (g_list_pair[3].u_pair.u_even.macro_clk),
  .odd_clk     (g_list_pair[3].u_pair.u_odd.macro_clk)
);

// A queue's pointers, fill level and head load with a request in the input register or
// one waiting, since a grant needs one of the two
bind hes_policy_queue policy_group_gate u_head_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .loads     (in_valid || waiting || granted),
  .group_clk (head_clk)
);

// a bank's or pair's address and class load at its grant
bind hes_policy_header_bank policy_group_gate u_address_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .loads     (|grant),
  .group_clk (address_clk)
);

bind hes_policy_list_pair policy_group_gate u_address_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .loads     (|grant),
  .group_clk (address_clk)
);

// a lane's request fields load with its valid, and its corrected header with a header
bind hes_policy policy_group_gate u_request_gate_check0 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (req0_valid),
  .group_clk (g_request[0].request_clk)
);

bind hes_policy policy_group_gate u_request_gate_check1 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (req1_valid),
  .group_clk (g_request[1].request_clk)
);

bind hes_policy policy_group_gate u_request_gate_check2 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (req2_valid),
  .group_clk (g_request[2].request_clk)
);

bind hes_policy policy_group_gate u_request_gate_check3 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (req3_valid),
  .group_clk (g_request[3].request_clk)
);

bind hes_policy policy_group_gate u_decoded_gate_check0 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (bank_owner[0][0] || bank_owner[1][0] || bank_owner[2][0] || bank_owner[3][0]),
  .group_clk (g_corrected[0].decoded_clk)
);

bind hes_policy policy_group_gate u_decoded_gate_check1 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (bank_owner[0][1] || bank_owner[1][1] || bank_owner[2][1] || bank_owner[3][1]),
  .group_clk (g_corrected[1].decoded_clk)
);

bind hes_policy policy_group_gate u_decoded_gate_check2 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (bank_owner[0][2] || bank_owner[1][2] || bank_owner[2][2] || bank_owner[3][2]),
  .group_clk (g_corrected[2].decoded_clk)
);

bind hes_policy policy_group_gate u_decoded_gate_check3 (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (scan_en),
  .loads     (bank_owner[0][3] || bank_owner[1][3] || bank_owner[2][3] || bank_owner[3][3]),
  .group_clk (g_corrected[3].decoded_clk)
);
