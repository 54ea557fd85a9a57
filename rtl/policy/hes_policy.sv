// Policy partition of Guayas-HES. A lookup from a lane waits in that lane's
// in-order queue for its header bank, and the header word read there is
// corrected and put in a second queue, where it waits for its list bank pair.
// Without a conflict the response with the list and the header fields leaves
// seven cycles after the request was captured. Four age-weighted arbiters per
// stage share the banks between the lanes and the table port.
module hes_policy
  import hes_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        req0_valid,
  input  logic [POLICY_BITS-1:0]      req0_policy,
  input  logic [CLASS_BITS-1:0]       req0_class,
  output logic                        req0_credit,
  output logic                        resp0_valid,
  output logic [1:0]                  resp0_status,
  output logic [LENGTH_BITS-1:0]      resp0_length,
  output logic [CHANGE_BITS-1:0]      resp0_change,
  output logic [TEMPLATE_BITS-1:0]    resp0_template,
  output logic [LIST_BITS-1:0]        resp0_list,

  input  logic                        req1_valid,
  input  logic [POLICY_BITS-1:0]      req1_policy,
  input  logic [CLASS_BITS-1:0]       req1_class,
  output logic                        req1_credit,
  output logic                        resp1_valid,
  output logic [1:0]                  resp1_status,
  output logic [LENGTH_BITS-1:0]      resp1_length,
  output logic [CHANGE_BITS-1:0]      resp1_change,
  output logic [TEMPLATE_BITS-1:0]    resp1_template,
  output logic [LIST_BITS-1:0]        resp1_list,

  input  logic                        req2_valid,
  input  logic [POLICY_BITS-1:0]      req2_policy,
  input  logic [CLASS_BITS-1:0]       req2_class,
  output logic                        req2_credit,
  output logic                        resp2_valid,
  output logic [1:0]                  resp2_status,
  output logic [LENGTH_BITS-1:0]      resp2_length,
  output logic [CHANGE_BITS-1:0]      resp2_change,
  output logic [TEMPLATE_BITS-1:0]    resp2_template,
  output logic [LIST_BITS-1:0]        resp2_list,

  input  logic                        req3_valid,
  input  logic [POLICY_BITS-1:0]      req3_policy,
  input  logic [CLASS_BITS-1:0]       req3_class,
  output logic                        req3_credit,
  output logic                        resp3_valid,
  output logic [1:0]                  resp3_status,
  output logic [LENGTH_BITS-1:0]      resp3_length,
  output logic [CHANGE_BITS-1:0]      resp3_change,
  output logic [TEMPLATE_BITS-1:0]    resp3_template,
  output logic [LIST_BITS-1:0]        resp3_list,

  input  logic                        tbl_valid,
  input  logic [2:0]                  tbl_op,
  input  logic                        tbl_table,
  input  logic [POLICY_BITS-1:0]      tbl_index,
  input  logic [1:0]                  tbl_piece,
  input  logic [63:0]                 tbl_data,
  output logic                        tbl_rvalid,
  output logic [31:0]                 tbl_rdata,
  output logic                        tbl_done,
  output logic                        tbl_uncorrectable,

  input  logic                        scan_en,
  input  logic [POLICY_CHAINS-1:0]    scan_in,
  output logic [POLICY_CHAINS-1:0]    scan_out
);

  localparam int LIST_DATA_BITS = 8 + 2 + LENGTH_BITS + CHANGE_BITS + TEMPLATE_BITS;

  // reset, registered once more
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request capture, edge 3
  logic [3:0]                   request_valid;
  logic [3:0][POLICY_BITS-1:0]  request_policy;
  logic [3:0][CLASS_BITS-1:0]   request_class;
  logic [3:0][WEIGHT_BITS-1:0]  request_weight;
  logic [3:0][WEIGHT_BITS-1:0]  class_weight_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {req3_valid, req2_valid, req1_valid, req0_valid};
    end
  end

  logic [3:0]                   request_in_valid;
  logic [3:0][POLICY_BITS-1:0]  request_in_policy;
  logic [3:0][CLASS_BITS-1:0]   request_in_class;

  assign request_in_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_in_policy = {req3_policy, req2_policy, req1_policy, req0_policy};
  assign request_in_class = {req3_class, req2_class, req1_class, req0_class};

  // The fields load only with a valid and hold in between, and the queue
  // reads them only behind request_valid. The weight of each request's class
  // is looked up on the way in, so that a request that goes straight to the
  // arbiter competes with a rank from a flop.
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    logic request_clk;

    hes_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_in_valid[lane] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!reset_n) begin
        request_policy[lane] <= '0;
        request_class[lane] <= '0;
        request_weight[lane] <= '0;
      end else begin
        request_policy[lane] <= request_in_policy[lane];
        request_class[lane] <= request_in_class[lane];
        request_weight[lane] <= class_weight_next[request_in_class[lane]];
      end
    end
  end

  // settings and table port
  logic [3:0][WEIGHT_BITS-1:0]          class_weight;
  logic [SHIFT_BITS-1:0]                age_shift;
  logic                                 table_header_request;
  logic                                 table_list_request;
  logic [1:0]                           table_target;
  logic [7:0]                           table_row;
  logic [AGE_BITS+1:0]                  table_key;
  logic                                 table_write;
  logic [63:0]                          header_word;
  logic [LIST_BITS-1:0]                 list_word;
  logic [3:0][4:0]                      bank_owner;
  logic [3:0][CLASS_BITS-1:0]           bank_class;
  logic [3:0][HEADER_DATA_BITS-1:0]     bank_data;
  logic [3:0][HEADER_CHECK_BITS-1:0]    bank_check;
  logic [3:0]                           bank_single;
  logic [3:0]                           bank_double;
  logic [3:0]                           bank_table_read;
  logic [3:0][LIST_BITS-1:0]            pair_list;
  logic [3:0]                           header_granted;
  logic [3:0]                           lane_credit;
  logic [4:0]                           header_win;
  logic [4:0]                           list_win;
  logic [15:0]                          corrected_count;
  logic [15:0]                          uncorrectable_count;
  logic [15:0]                          invalid_count;

  for (genvar b = 0; b < 4; b++) begin : g_table_read
    assign bank_table_read[b] = bank_owner[b][4];
  end

  hes_policy_table u_table (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .tbl_valid           (tbl_valid),
    .tbl_op              (tbl_op),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_piece           (tbl_piece),
    .tbl_data            (tbl_data),
    .tbl_rvalid          (tbl_rvalid),
    .tbl_rdata           (tbl_rdata),
    .tbl_done            (tbl_done),
    .tbl_uncorrectable   (tbl_uncorrectable),
    .class_weight        (class_weight),
    .class_weight_next   (class_weight_next),
    .age_shift           (age_shift),
    .header_request      (table_header_request),
    .list_request        (table_list_request),
    .target              (table_target),
    .row                 (table_row),
    .key                 (table_key),
    .write               (table_write),
    .header_win          (header_win[4]),
    .list_win            (list_win[4]),
    .header_word         (header_word),
    .list_word           (list_word),
    .header_read_valid   (bank_table_read),
    .header_read_data    (bank_data),
    .header_read_check   (bank_check),
    .header_read_double  (bank_double),
    .pair_list           (pair_list),
    .header_granted      (header_granted),
    .list_granted        (lane_credit),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .invalid_count       (invalid_count)
  );

  // header stage
  logic [4:0]                  header_request;
  logic [4:0][1:0]             header_target;
  logic [4:0][AGE_BITS+1:0]    header_key;
  logic [4:0][7:0]             header_row;
  logic [3:0]                  header_head_valid;
  logic [3:0][CLASS_BITS+7:0]  header_data;
  logic [3:0][CLASS_BITS-1:0]  header_class;
  logic [3:0][4:0]             header_grant;

  for (genvar lane = 0; lane < 4; lane++) begin : g_header_queue
    // The class rides along with the row, because the bank carries it on to
    // the list stage.
    hes_policy_queue #(
      .DATA_BITS (CLASS_BITS + 8)
    ) u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .class_weight (class_weight),
      .age_shift    (age_shift),
      .in_valid     (request_valid[lane]),
      .in_class     (request_class[lane]),
      .in_weight    (request_weight[lane]),
      .in_target    (request_policy[lane][1:0]),
      .in_data      ({request_class[lane], request_policy[lane][POLICY_BITS-1:2]}),
      .granted      (header_win[lane]),
      .head_valid   (header_head_valid[lane]),
      .head_target  (header_target[lane]),
      .head_key     (header_key[lane]),
      .head_data    (header_data[lane])
    );

    assign {header_class[lane], header_row[lane]} = header_data[lane];

    // a lane granted in one cycle sits out the next one at every bank
    assign header_request[lane] = header_head_valid[lane] && !header_granted[lane];
  end

  assign header_request[4] = table_header_request;
  assign header_target[4] = table_target;
  assign header_key[4] = table_key;
  assign header_row[4] = table_row;

  // Each bank grants one of the requesters that want it, so a bank is wanted
  // exactly in the cycles in which it is granted. Its address register loads
  // only then, and the arbiter stays off the gate's enable.
  logic [3:0] header_wanted;

  always_comb begin
    header_wanted = '0;
    for (int i = 0; i < 5; i++) begin
      header_wanted |= header_request[i] ? 4'b0001 << header_target[i] : 4'b0000;
    end
  end

  hes_policy_arbiter u_header_arbiter (
    .request (header_request),
    .target  (header_target),
    .key     (header_key),
    .win     (header_win),
    .grant   (header_grant)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_granted <= '0;
    end else begin
      header_granted <= header_win[3:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_header_bank
    hes_policy_header_bank u_bank (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .wanted      (header_wanted[b]),
      .grant       (header_grant[b]),
      .row         (header_row),
      .lane_class  (header_class),
      .table_write (table_write),
      .write_word  (header_word),
      .owner       (bank_owner[b]),
      .owner_class (bank_class[b]),
      .data        (bank_data[b]),
      .check       (bank_check[b]),
      .single      (bank_single[b]),
      .double      (bank_double[b])
    );
  end

  // corrected header, edge 7
  logic [3:0]                     decoded_valid;
  logic [3:0][CLASS_BITS-1:0]     decoded_class;
  logic [3:0][WEIGHT_BITS-1:0]    decoded_weight;
  logic [3:0][1:0]                decoded_status;
  logic [3:0]                     decoded_single;
  logic [3:0][POLICY_BITS-1:0]    decoded_address;
  logic [3:0][LENGTH_BITS-1:0]    decoded_length;
  logic [3:0][CHANGE_BITS-1:0]    decoded_change;
  logic [3:0][TEMPLATE_BITS-1:0]  decoded_template;
  logic [3:0][1:0]                bank_status;

  // status 2 for a double error, 1 for an empty entry
  for (genvar b = 0; b < 4; b++) begin : g_status
    assign bank_status[b] = {bank_double[b], !bank_double[b] && !bank_data[b][0]};
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_corrected
    logic                     arrived;
    logic [CLASS_BITS-1:0]    class_next;
    logic [1:0]               status_next;
    logic                     single_next;
    logic [38:1]              fields_next;

    always_comb begin
      arrived = 1'b0;
      class_next = '0;
      status_next = '0;
      single_next = 1'b0;
      fields_next = '0;
      for (int b = 0; b < 4; b++) begin
        arrived |= bank_owner[b][lane];
        class_next |= bank_owner[b][lane] ? bank_class[b] : '0;
        status_next |= bank_owner[b][lane] ? bank_status[b] : '0;
        single_next |= bank_owner[b][lane] && bank_single[b];
        fields_next |= bank_owner[b][lane] ? bank_data[b][38:1] : '0;
      end
    end

    // Status and the single-error flag return to zero without a header, since
    // the counters count them as they are.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        decoded_valid[lane] <= 1'b0;
        decoded_status[lane] <= '0;
        decoded_single[lane] <= 1'b0;
      end else begin
        decoded_valid[lane] <= arrived;
        decoded_status[lane] <= status_next;
        decoded_single[lane] <= single_next;
      end
    end

    // The header fields load only with a header and hold in between. The owner
    // flags that open the gate come straight from the banks' owner registers.
    logic decoded_clk;

    hes_clock_gate u_decoded_gate (
      .clk         (clk),
      .enable      (arrived || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (decoded_clk)
    );

    always_ff @(posedge decoded_clk) begin
      if (!reset_n) begin
        decoded_class[lane] <= '0;
        decoded_weight[lane] <= '0;
        decoded_address[lane] <= '0;
        decoded_length[lane] <= '0;
        decoded_change[lane] <= '0;
        decoded_template[lane] <= '0;
      end else begin
        decoded_class[lane] <= class_next;
        decoded_weight[lane] <= class_weight_next[class_next];
        decoded_address[lane] <= fields_next[10:1];
        decoded_length[lane] <= fields_next[15:11];
        decoded_change[lane] <= fields_next[16 +: CHANGE_BITS];
        decoded_template[lane] <= fields_next[38:31];
      end
    end
  end

  // lookup counters
  logic [3:0] corrected_hits;
  logic [3:0] uncorrectable_hits;
  logic [3:0] invalid_hits;

  // Status and single-error flags stay zero in a cycle without a header, and
  // status 3 never occurs, so they count without further decoding.
  for (genvar lane = 0; lane < 4; lane++) begin : g_hits
    assign corrected_hits[lane] = decoded_single[lane];
    assign uncorrectable_hits[lane] = decoded_status[lane][1];
    assign invalid_hits[lane] = decoded_status[lane][0];
  end

  hes_policy_counter u_corrected_counter (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .hits    (corrected_hits),
    .count   (corrected_count)
  );

  hes_policy_counter u_uncorrectable_counter (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .hits    (uncorrectable_hits),
    .count   (uncorrectable_count)
  );

  hes_policy_counter u_invalid_counter (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .hits    (invalid_hits),
    .count   (invalid_count)
  );

  // list stage
  logic [4:0]                        list_request;
  logic [4:0][1:0]                   list_target;
  logic [4:0][AGE_BITS+1:0]          list_key;
  logic [4:0][7:0]                   list_row;
  logic [3:0]                        list_head_valid;
  logic [3:0][LIST_DATA_BITS-1:0]    list_data;
  logic [3:0][4:0]                   list_grant;
  logic [3:0]                        list_read_even;
  logic [3:0]                        list_read_odd;

  logic [3:0]                        lane_resp_valid;
  logic [3:0][1:0]                   lane_resp_status;
  logic [3:0][LENGTH_BITS-1:0]       lane_resp_length;
  logic [3:0][CHANGE_BITS-1:0]       lane_resp_change;
  logic [3:0][TEMPLATE_BITS-1:0]     lane_resp_template;
  logic [3:0][LIST_BITS-1:0]         lane_resp_list;

  for (genvar lane = 0; lane < 4; lane++) begin : g_list_queue
    logic [1:0]                head_status;
    logic [LENGTH_BITS-1:0]    head_length;
    logic [CHANGE_BITS-1:0]    head_change;
    logic [TEMPLATE_BITS-1:0]  head_template;

    hes_policy_queue #(
      .DATA_BITS (LIST_DATA_BITS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .class_weight (class_weight),
      .age_shift    (age_shift),
      .in_valid     (decoded_valid[lane]),
      .in_class     (decoded_class[lane]),
      .in_weight    (decoded_weight[lane]),
      .in_target    (decoded_address[lane][1:0]),
      .in_data      ({decoded_address[lane][POLICY_BITS-1:2], decoded_status[lane], decoded_length[lane], decoded_change[lane], decoded_template[lane]}),
      .granted      (list_win[lane]),
      .head_valid   (list_head_valid[lane]),
      .head_target  (list_target[lane]),
      .head_key     (list_key[lane]),
      .head_data    (list_data[lane])
    );

    assign {list_row[lane], head_status, head_length, head_change, head_template} = list_data[lane];
    assign list_request[lane] = list_head_valid[lane] && !lane_credit[lane];

    hes_policy_response u_response (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .request        (list_request[lane]),
      .granted        (list_win[lane]),
      .pair           (list_target[lane]),
      .status         (head_status),
      .length         (head_length),
      .change         (head_change),
      .template_index (head_template),
      .pair_list      (pair_list),
      .read_even      (list_read_even[lane]),
      .read_odd       (list_read_odd[lane]),
      .credit         (lane_credit[lane]),
      .resp_valid     (lane_resp_valid[lane]),
      .resp_status    (lane_resp_status[lane]),
      .resp_length    (lane_resp_length[lane]),
      .resp_change    (lane_resp_change[lane]),
      .resp_template  (lane_resp_template[lane]),
      .resp_list      (lane_resp_list[lane])
    );
  end

  assign list_request[4] = table_list_request;
  assign list_target[4] = table_target;
  assign list_key[4] = table_key;
  assign list_row[4] = table_row;

  // list pairs wanted, as for the header banks
  logic [3:0] list_wanted;

  always_comb begin
    list_wanted = '0;
    for (int i = 0; i < 5; i++) begin
      list_wanted |= list_request[i] ? 4'b0001 << list_target[i] : 4'b0000;
    end
  end

  hes_policy_arbiter u_list_arbiter (
    .request (list_request),
    .target  (list_target),
    .key     (list_key),
    .win     (list_win),
    .grant   (list_grant)
  );

  for (genvar p = 0; p < 4; p++) begin : g_list_pair
    hes_policy_list_pair u_pair (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .wanted      (list_wanted[p]),
      .grant       (list_grant[p]),
      .row         (list_row),
      .read_even   (list_read_even),
      .read_odd    (list_read_odd),
      .table_write (table_write),
      .write_list  (list_word),
      .read_list   (pair_list[p])
    );
  end

  // ports
  assign req0_credit = lane_credit[0];
  assign resp0_valid = lane_resp_valid[0];
  assign resp0_status = lane_resp_status[0];
  assign resp0_length = lane_resp_length[0];
  assign resp0_change = lane_resp_change[0];
  assign resp0_template = lane_resp_template[0];
  assign resp0_list = lane_resp_list[0];

  assign req1_credit = lane_credit[1];
  assign resp1_valid = lane_resp_valid[1];
  assign resp1_status = lane_resp_status[1];
  assign resp1_length = lane_resp_length[1];
  assign resp1_change = lane_resp_change[1];
  assign resp1_template = lane_resp_template[1];
  assign resp1_list = lane_resp_list[1];

  assign req2_credit = lane_credit[2];
  assign resp2_valid = lane_resp_valid[2];
  assign resp2_status = lane_resp_status[2];
  assign resp2_length = lane_resp_length[2];
  assign resp2_change = lane_resp_change[2];
  assign resp2_template = lane_resp_template[2];
  assign resp2_list = lane_resp_list[2];

  assign req3_credit = lane_credit[3];
  assign resp3_valid = lane_resp_valid[3];
  assign resp3_status = lane_resp_status[3];
  assign resp3_length = lane_resp_length[3];
  assign resp3_change = lane_resp_change[3];
  assign resp3_template = lane_resp_template[3];
  assign resp3_list = lane_resp_list[3];

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
