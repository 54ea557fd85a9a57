// List grant and response registers of one lane
module hes_policy_response
  import hes_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          request,
  input  logic                          granted,
  input  logic [1:0]                    pair,
  input  logic [1:0]                    status,
  input  logic [LENGTH_BITS-1:0]        length,
  input  logic [CHANGE_BITS-1:0]        change,
  input  logic [TEMPLATE_BITS-1:0]      template_index,
  input  logic [3:0][LIST_BITS-1:0]     pair_list,
  output logic                          read_even,
  output logic                          read_odd,
  output logic                          credit,
  output logic                          resp_valid,
  output logic [1:0]                    resp_status,
  output logic [LENGTH_BITS-1:0]        resp_length,
  output logic [CHANGE_BITS-1:0]        resp_change,
  output logic [TEMPLATE_BITS-1:0]      resp_template,
  output logic [LIST_BITS-1:0]          resp_list
);

  logic [1:0]               granted_status;
  logic [LENGTH_BITS-1:0]   granted_length;
  logic [CHANGE_BITS-1:0]   granted_change;
  logic [TEMPLATE_BITS-1:0] granted_template;
  logic [3:0]               granted_pair;
  logic                     read_valid;
  logic [LIST_BITS-1:0]     selected_list;
  logic                     grant_enable;
  logic                     grant_clk;
  logic                     response_enable;
  logic                     response_clk;

  localparam int BANK_USIDS = 128 / USID_BITS;

  // Only an ok header with a length of 1 to LIST_DEPTH reads its list. Overflow
  // is found later, in the lane, so it reads like any other list.
  function automatic logic carries_list(logic [1:0] list_status, logic [LENGTH_BITS-1:0] list_length);
    return list_status == 2'b00 && list_length != '0 && list_length <= LENGTH_BITS'(LIST_DEPTH);
  endfunction

  // banks that the head's list needs, from the list queue's head
  assign read_even = carries_list(status, length);
  assign read_odd = read_even && length > LENGTH_BITS'(BANK_USIDS);

  // List grant, edge 8. The fields stay put until the response register takes
  // them at edge 10, because the lane is masked for the cycle after a grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      credit <= granted;
      read_valid <= credit;
    end
  end

  // The gate opens whenever the lane competes for its pair, which covers every
  // grant and comes from flops, so the arbiter stays off the enable path.
  assign grant_enable = request || !rst_n;

  hes_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_enable),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      granted_status <= '0;
      granted_length <= '0;
      granted_change <= '0;
      granted_template <= '0;
      granted_pair <= '0;
    end else if (granted) begin
      granted_status <= status;
      granted_length <= length;
      granted_change <= change;
      granted_template <= template_index;
      granted_pair <= 4'b0001 << pair;
    end
  end

  // pair select
  always_comb begin
    selected_list = '0;
    for (int p = 0; p < 4; p++) begin
      selected_list |= granted_pair[p] ? pair_list[p] : '0;
    end
  end

  // response, edge 10
  assign response_enable = read_valid || !rst_n;

  hes_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= read_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      resp_status <= '0;
      resp_length <= '0;
      resp_change <= '0;
      resp_template <= '0;
    end else begin
      resp_status <= granted_status;
      resp_length <= granted_length;
      resp_change <= granted_change;
      resp_template <= granted_template;
    end
  end

  // A uSID is loaded only if its bank was read for this response, so the
  // groups past the length, and every group of an error response, hold.
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_usid
    logic                 usid_enable;
    logic                 usid_clk;
    logic [USID_BITS-1:0] usid;

    assign usid_enable = read_valid && carries_list(granted_status, granted_length) && granted_length > LENGTH_BITS'(i) || !rst_n;

    hes_clock_gate u_usid_gate (
      .clk         (clk),
      .enable      (usid_enable),
      .test_enable (scan_en),
      .gated_clk   (usid_clk)
    );

    always_ff @(posedge usid_clk) begin
      if (!rst_n) begin
        usid <= '0;
      end else begin
        usid <= selected_list[USID_BITS * i +: USID_BITS];
      end
    end

    assign resp_list[USID_BITS * i +: USID_BITS] = usid;
  end

endmodule
