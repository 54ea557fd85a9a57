// The policy of this tree against release 1.4's, from reset, each with inputs of its own
//
// hes_policy_r14 is release 1.4's partition, renamed. The request buses and the table
// bus come from registers, as they do in the block. The two copies get the same valid
// bits, and the same fields wherever the interface defines them at a valid. Between
// valids the current copy's request fields hold, as the lanes now hold them (they may
// change while the lanes are in reset), and release 1.4's are free. The table bus is
// free between valids in both copies, each with values of its own, since the top's
// table controller drives one bus to all partitions and moves it for a lane's command
// too. The macros' read data is free, except that the two copies of a macro return the
// same word when both read it at one address on the same edge.
module policy_release_formal
  import hes_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,

  input logic [3:0]                            req_valid,
  input logic [3:0][POLICY_BITS-1:0]           req_policy,
  input logic [3:0][CLASS_BITS-1:0]            req_class,
  input logic [3:0][POLICY_BITS-1:0]           current_free_policy,
  input logic [3:0][CLASS_BITS-1:0]            current_free_class,
  input logic [3:0][POLICY_BITS-1:0]           reference_free_policy,
  input logic [3:0][CLASS_BITS-1:0]            reference_free_class,

  input logic                                  tbl_valid,
  input logic [2:0]                            tbl_op,
  input logic                                  tbl_table,
  input logic [POLICY_BITS-1:0]                tbl_index,
  input logic [1:0]                            tbl_piece,
  input logic [63:0]                           tbl_data,
  input logic [2:0]                            current_free_op,
  input logic                                  current_free_table,
  input logic [POLICY_BITS-1:0]                current_free_index,
  input logic [1:0]                            current_free_piece,
  input logic [63:0]                           current_free_data,
  input logic [2:0]                            reference_free_op,
  input logic                                  reference_free_table,
  input logic [POLICY_BITS-1:0]                reference_free_index,
  input logic [1:0]                            reference_free_piece,
  input logic [63:0]                           reference_free_data
);

  // table fields that the interface defines for each operation
  logic        defines_table;
  logic        defines_index;
  logic        defines_piece;
  logic [63:0] defined_data;

  always_comb begin
    defines_table = 1'b0;
    defines_index = 1'b0;
    defines_piece = 1'b0;
    defined_data = '0;
    case (tbl_op)
      TBL_STAGE: begin
        defines_piece = 1'b1;
        defined_data = '1;
      end
      TBL_WRITE,
      TBL_READ: begin
        defines_table = 1'b1;
        defines_index = 1'b1;
      end
      TBL_CLEAR: begin
        defines_table = 1'b1;
      end
      TBL_CONFIG: begin
        defined_data = 64'(18'h3ffff);
      end
      default: begin
      end
    endcase
  end

  // drivers
  logic                        driver_reset_n;
  logic [3:0]                  bus_req_valid;
  logic [3:0][POLICY_BITS-1:0] current_policy;
  logic [3:0][CLASS_BITS-1:0]  current_class;
  logic [3:0][POLICY_BITS-1:0] reference_policy;
  logic [3:0][CLASS_BITS-1:0]  reference_class;
  logic                        bus_tbl_valid;
  logic [2:0]                  current_op;
  logic                        current_table;
  logic [POLICY_BITS-1:0]      current_index;
  logic [1:0]                  current_piece;
  logic [63:0]                 current_data;
  logic [2:0]                  reference_op;
  logic                        reference_table;
  logic [POLICY_BITS-1:0]      reference_index;
  logic [1:0]                  reference_piece;
  logic [63:0]                 reference_data;

  // The lanes reset one edge after the policy's rst_n falls and leave reset one edge
  // after it rises, as the policy does, so their request fields may change over that
  // span.
  logic driver_in_reset;

  assign driver_in_reset = !rst_n || !driver_reset_n;

  always_ff @(posedge clk) begin
    driver_reset_n <= rst_n;
    bus_req_valid <= req_valid;
    bus_tbl_valid <= tbl_valid;

    for (int lane = 0; lane < 4; lane++) begin
      if (req_valid[lane]) begin
        current_policy[lane] <= req_policy[lane];
        current_class[lane] <= req_class[lane];
        reference_policy[lane] <= req_policy[lane];
        reference_class[lane] <= req_class[lane];
      end else begin
        if (driver_in_reset) begin
          current_policy[lane] <= current_free_policy[lane];
          current_class[lane] <= current_free_class[lane];
        end
        reference_policy[lane] <= reference_free_policy[lane];
        reference_class[lane] <= reference_free_class[lane];
      end
    end

    if (tbl_valid) begin
      current_op <= tbl_op;
      current_table <= defines_table ? tbl_table : current_free_table;
      current_index <= defines_index ? tbl_index : current_free_index;
      current_piece <= defines_piece ? tbl_piece : current_free_piece;
      current_data <= defined_data & tbl_data | ~defined_data & current_free_data;
      reference_op <= tbl_op;
      reference_table <= defines_table ? tbl_table : reference_free_table;
      reference_index <= defines_index ? tbl_index : reference_free_index;
      reference_piece <= defines_piece ? tbl_piece : reference_free_piece;
      reference_data <= defined_data & tbl_data | ~defined_data & reference_free_data;
    end else begin
      current_op <= current_free_op;
      current_table <= current_free_table;
      current_index <= current_free_index;
      current_piece <= current_free_piece;
      current_data <= current_free_data;
      reference_op <= reference_free_op;
      reference_table <= reference_free_table;
      reference_index <= reference_free_index;
      reference_piece <= reference_free_piece;
      reference_data <= reference_free_data;
    end
  end

  typedef struct packed {
    logic [3:0]                    credit;
    logic [3:0]                    valid;
    logic [3:0][1:0]               status;
    logic [3:0][LENGTH_BITS-1:0]   length;
    logic [3:0][CHANGE_BITS-1:0]   change;
    logic [3:0][TEMPLATE_BITS-1:0] template_index;
    logic [3:0][LIST_BITS-1:0]     list;
    logic                          tbl_rvalid;
    logic [31:0]                   tbl_rdata;
    logic                          tbl_done;
    logic                          tbl_uncorrectable;
    logic [POLICY_CHAINS-1:0]      scan_out;
  } outputs_t;

  outputs_t current;
  outputs_t reference;

  hes_policy u_current (
    .clk               (clk),
    .rst_n             (rst_n),
    .req0_valid        (bus_req_valid[0]),
    .req0_policy       (current_policy[0]),
    .req0_class        (current_class[0]),
    .req0_credit       (current.credit[0]),
    .resp0_valid       (current.valid[0]),
    .resp0_status      (current.status[0]),
    .resp0_length      (current.length[0]),
    .resp0_change      (current.change[0]),
    .resp0_template    (current.template_index[0]),
    .resp0_list        (current.list[0]),
    .req1_valid        (bus_req_valid[1]),
    .req1_policy       (current_policy[1]),
    .req1_class        (current_class[1]),
    .req1_credit       (current.credit[1]),
    .resp1_valid       (current.valid[1]),
    .resp1_status      (current.status[1]),
    .resp1_length      (current.length[1]),
    .resp1_change      (current.change[1]),
    .resp1_template    (current.template_index[1]),
    .resp1_list        (current.list[1]),
    .req2_valid        (bus_req_valid[2]),
    .req2_policy       (current_policy[2]),
    .req2_class        (current_class[2]),
    .req2_credit       (current.credit[2]),
    .resp2_valid       (current.valid[2]),
    .resp2_status      (current.status[2]),
    .resp2_length      (current.length[2]),
    .resp2_change      (current.change[2]),
    .resp2_template    (current.template_index[2]),
    .resp2_list        (current.list[2]),
    .req3_valid        (bus_req_valid[3]),
    .req3_policy       (current_policy[3]),
    .req3_class        (current_class[3]),
    .req3_credit       (current.credit[3]),
    .resp3_valid       (current.valid[3]),
    .resp3_status      (current.status[3]),
    .resp3_length      (current.length[3]),
    .resp3_change      (current.change[3]),
    .resp3_template    (current.template_index[3]),
    .resp3_list        (current.list[3]),
    .tbl_valid         (bus_tbl_valid),
    .tbl_op            (current_op),
    .tbl_table         (current_table),
    .tbl_index         (current_index),
    .tbl_piece         (current_piece),
    .tbl_data          (current_data),
    .tbl_rvalid        (current.tbl_rvalid),
    .tbl_rdata         (current.tbl_rdata),
    .tbl_done          (current.tbl_done),
    .tbl_uncorrectable (current.tbl_uncorrectable),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (current.scan_out)
  );

  hes_policy_r14 u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .req0_valid        (bus_req_valid[0]),
    .req0_policy       (reference_policy[0]),
    .req0_class        (reference_class[0]),
    .req0_credit       (reference.credit[0]),
    .resp0_valid       (reference.valid[0]),
    .resp0_status      (reference.status[0]),
    .resp0_length      (reference.length[0]),
    .resp0_change      (reference.change[0]),
    .resp0_template    (reference.template_index[0]),
    .resp0_list        (reference.list[0]),
    .req1_valid        (bus_req_valid[1]),
    .req1_policy       (reference_policy[1]),
    .req1_class        (reference_class[1]),
    .req1_credit       (reference.credit[1]),
    .resp1_valid       (reference.valid[1]),
    .resp1_status      (reference.status[1]),
    .resp1_length      (reference.length[1]),
    .resp1_change      (reference.change[1]),
    .resp1_template    (reference.template_index[1]),
    .resp1_list        (reference.list[1]),
    .req2_valid        (bus_req_valid[2]),
    .req2_policy       (reference_policy[2]),
    .req2_class        (reference_class[2]),
    .req2_credit       (reference.credit[2]),
    .resp2_valid       (reference.valid[2]),
    .resp2_status      (reference.status[2]),
    .resp2_length      (reference.length[2]),
    .resp2_change      (reference.change[2]),
    .resp2_template    (reference.template_index[2]),
    .resp2_list        (reference.list[2]),
    .req3_valid        (bus_req_valid[3]),
    .req3_policy       (reference_policy[3]),
    .req3_class        (reference_class[3]),
    .req3_credit       (reference.credit[3]),
    .resp3_valid       (reference.valid[3]),
    .resp3_status      (reference.status[3]),
    .resp3_length      (reference.length[3]),
    .resp3_change      (reference.change[3]),
    .resp3_template    (reference.template_index[3]),
    .resp3_list        (reference.list[3]),
    .tbl_valid         (bus_tbl_valid),
    .tbl_op            (reference_op),
    .tbl_table         (reference_table),
    .tbl_index         (reference_index),
    .tbl_piece         (reference_piece),
    .tbl_data          (reference_data),
    .tbl_rvalid        (reference.tbl_rvalid),
    .tbl_rdata         (reference.tbl_rdata),
    .tbl_done          (reference.tbl_done),
    .tbl_uncorrectable (reference.tbl_uncorrectable),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (reference.scan_out)
  );

  // two edges in reset, then free
  logic started;

  reset_window #(
    .EDGES (2)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (started)
  );

  // macros
  for (genvar b = 0; b < 4; b++) begin : g_header_macro
    policy_macro_pair #(
      .WIDTH (64)
    ) u_pair (
      .clk                (clk),
      .started            (started),
      .current_enable     (u_current.g_header_bank[b].u_bank.u_sram.enable),
      .current_write      (u_current.g_header_bank[b].u_bank.u_sram.write),
      .current_address    (u_current.g_header_bank[b].u_bank.u_sram.address),
      .current_write_data (u_current.g_header_bank[b].u_bank.u_sram.write_data),
      .current_read_data  (u_current.g_header_bank[b].u_bank.u_sram.read_data),
      .reference_enable     (u_reference.g_header_bank[b].u_bank.u_sram.enable),
      .reference_write      (u_reference.g_header_bank[b].u_bank.u_sram.write),
      .reference_address    (u_reference.g_header_bank[b].u_bank.u_sram.address),
      .reference_write_data (u_reference.g_header_bank[b].u_bank.u_sram.write_data),
      .reference_read_data  (u_reference.g_header_bank[b].u_bank.u_sram.read_data)
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_list_macro
    policy_macro_pair #(
      .WIDTH (128)
    ) u_even (
      .clk                (clk),
      .started            (started),
      .current_enable     (u_current.g_list_pair[p].u_pair.u_even.enable),
      .current_write      (u_current.g_list_pair[p].u_pair.u_even.write),
      .current_address    (u_current.g_list_pair[p].u_pair.u_even.address),
      .current_write_data (u_current.g_list_pair[p].u_pair.u_even.write_data),
      .current_read_data  (u_current.g_list_pair[p].u_pair.u_even.read_data),
      .reference_enable     (u_reference.g_list_pair[p].u_pair.u_even.enable),
      .reference_write      (u_reference.g_list_pair[p].u_pair.u_even.write),
      .reference_address    (u_reference.g_list_pair[p].u_pair.u_even.address),
      .reference_write_data (u_reference.g_list_pair[p].u_pair.u_even.write_data),
      .reference_read_data  (u_reference.g_list_pair[p].u_pair.u_even.read_data)
    );

    policy_macro_pair #(
      .WIDTH (128)
    ) u_odd (
      .clk                (clk),
      .started            (started),
      .current_enable     (u_current.g_list_pair[p].u_pair.u_odd.enable),
      .current_write      (u_current.g_list_pair[p].u_pair.u_odd.write),
      .current_address    (u_current.g_list_pair[p].u_pair.u_odd.address),
      .current_write_data (u_current.g_list_pair[p].u_pair.u_odd.write_data),
      .current_read_data  (u_current.g_list_pair[p].u_pair.u_odd.read_data),
      .reference_enable     (u_reference.g_list_pair[p].u_pair.u_odd.enable),
      .reference_write      (u_reference.g_list_pair[p].u_pair.u_odd.write),
      .reference_address    (u_reference.g_list_pair[p].u_pair.u_odd.address),
      .reference_write_data (u_reference.g_list_pair[p].u_pair.u_odd.write_data),
      .reference_read_data  (u_reference.g_list_pair[p].u_pair.u_odd.read_data)
    );
  end

  // A response carries a list for an ok header of length 1 to LIST_DEPTH. Overflow is
  // found in the lane, so it carries one here.
  function automatic logic carries_list(logic [1:0] status, logic [LENGTH_BITS-1:0] length);
    return status == 2'd0 && length != '0 && length <= LENGTH_BITS'(LIST_DEPTH);
  endfunction

  // Registers that the two copies share after reset, asserted as well so that the
  // proof can lean on them. A register that the current copy holds between loads is
  // equal only where it is read: behind its valid, owner flag or grant, and a queue's
  // head fields while the head waits.
  always_comb begin
    if (started) begin
      assert (u_current.reset_n == u_reference.reset_n);
      assert (u_current.request_valid == u_reference.request_valid);
      assert (u_current.header_granted == u_reference.header_granted);
      assert (u_current.decoded_valid == u_reference.decoded_valid);
      assert (u_current.decoded_status == u_reference.decoded_status);
      assert (u_current.decoded_single == u_reference.decoded_single);
      assert (u_current.u_corrected_counter.count == u_reference.u_corrected_counter.count);
      assert (u_current.u_uncorrectable_counter.count == u_reference.u_uncorrectable_counter.count);
      assert (u_current.u_invalid_counter.count == u_reference.u_invalid_counter.count);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_same_lane
    always_comb begin
      if (started) begin
        if (u_current.request_valid[lane]) begin
          assert (u_current.request_policy[lane] == u_reference.request_policy[lane]);
          assert (u_current.request_class[lane] == u_reference.request_class[lane]);
          assert (u_current.request_weight[lane] == u_reference.request_weight[lane]);
        end
        if (u_current.decoded_valid[lane]) begin
          assert (u_current.decoded_class[lane] == u_reference.decoded_class[lane]);
          assert (u_current.decoded_weight[lane] == u_reference.decoded_weight[lane]);
          assert (u_current.decoded_address[lane] == u_reference.decoded_address[lane]);
          assert (u_current.decoded_length[lane] == u_reference.decoded_length[lane]);
          assert (u_current.decoded_change[lane] == u_reference.decoded_change[lane]);
          assert (u_current.decoded_template[lane] == u_reference.decoded_template[lane]);
        end
      end
    end

    policy_queue_pair #(
      .DATA_BITS (CLASS_BITS + 8)
    ) u_header_queue (
      .started         (started),
      .current_slot    (u_current.g_header_queue[lane].u_queue.slot),
      .current_write   (u_current.g_header_queue[lane].u_queue.write_select),
      .current_read    (u_current.g_header_queue[lane].u_queue.read_select),
      .current_filled  (u_current.g_header_queue[lane].u_queue.filled),
      .current_waiting (u_current.g_header_queue[lane].u_queue.waiting),
      .current_age     (u_current.g_header_queue[lane].u_queue.age),
      .current_class   (u_current.g_header_queue[lane].u_queue.front_class),
      .current_target  (u_current.g_header_queue[lane].u_queue.front_target),
      .current_key     (u_current.g_header_queue[lane].u_queue.key),
      .reference_slot    (u_reference.g_header_queue[lane].u_queue.slot),
      .reference_write   (u_reference.g_header_queue[lane].u_queue.write_select),
      .reference_read    (u_reference.g_header_queue[lane].u_queue.read_select),
      .reference_filled  (u_reference.g_header_queue[lane].u_queue.filled),
      .reference_waiting (u_reference.g_header_queue[lane].u_queue.waiting),
      .reference_age     (u_reference.g_header_queue[lane].u_queue.age),
      .reference_class   (u_reference.g_header_queue[lane].u_queue.front_class),
      .reference_target  (u_reference.g_header_queue[lane].u_queue.front_target),
      .reference_key     (u_reference.g_header_queue[lane].u_queue.key)
    );

    policy_queue_pair #(
      .DATA_BITS (8 + 2 + LENGTH_BITS + CHANGE_BITS + TEMPLATE_BITS)
    ) u_list_queue (
      .started         (started),
      .current_slot    (u_current.g_list_queue[lane].u_queue.slot),
      .current_write   (u_current.g_list_queue[lane].u_queue.write_select),
      .current_read    (u_current.g_list_queue[lane].u_queue.read_select),
      .current_filled  (u_current.g_list_queue[lane].u_queue.filled),
      .current_waiting (u_current.g_list_queue[lane].u_queue.waiting),
      .current_age     (u_current.g_list_queue[lane].u_queue.age),
      .current_class   (u_current.g_list_queue[lane].u_queue.front_class),
      .current_target  (u_current.g_list_queue[lane].u_queue.front_target),
      .current_key     (u_current.g_list_queue[lane].u_queue.key),
      .reference_slot    (u_reference.g_list_queue[lane].u_queue.slot),
      .reference_write   (u_reference.g_list_queue[lane].u_queue.write_select),
      .reference_read    (u_reference.g_list_queue[lane].u_queue.read_select),
      .reference_filled  (u_reference.g_list_queue[lane].u_queue.filled),
      .reference_waiting (u_reference.g_list_queue[lane].u_queue.waiting),
      .reference_age     (u_reference.g_list_queue[lane].u_queue.age),
      .reference_class   (u_reference.g_list_queue[lane].u_queue.front_class),
      .reference_target  (u_reference.g_list_queue[lane].u_queue.front_target),
      .reference_key     (u_reference.g_list_queue[lane].u_queue.key)
    );

    // the response's grant fields and every field but the list
    always_comb begin
      if (started) begin
        assert (u_current.g_list_queue[lane].u_response.credit == u_reference.g_list_queue[lane].u_response.credit);
        assert (u_current.g_list_queue[lane].u_response.read_valid == u_reference.g_list_queue[lane].u_response.read_valid);
        assert (u_current.g_list_queue[lane].u_response.granted_status == u_reference.g_list_queue[lane].u_response.granted_status);
        assert (u_current.g_list_queue[lane].u_response.granted_length == u_reference.g_list_queue[lane].u_response.granted_length);
        assert (u_current.g_list_queue[lane].u_response.granted_change == u_reference.g_list_queue[lane].u_response.granted_change);
        assert (u_current.g_list_queue[lane].u_response.granted_template == u_reference.g_list_queue[lane].u_response.granted_template);
        assert (u_current.g_list_queue[lane].u_response.granted_pair == u_reference.g_list_queue[lane].u_response.granted_pair);
        assert (current.status[lane] == reference.status[lane]);
        assert (current.length[lane] == reference.length[lane]);
        assert (current.change[lane] == reference.change[lane]);
        assert (current.template_index[lane] == reference.template_index[lane]);
      end
    end

    // the list of the last response that carried one, between responses too
    for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_usid
      always_comb begin
        if (started && carries_list(reference.status[lane], reference.length[lane]) && i < reference.length[lane]) begin
          assert (current.list[lane][USID_BITS * i +: USID_BITS] == reference.list[lane][USID_BITS * i +: USID_BITS]);
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_same_bank
    always_comb begin
      if (started) begin
        assert (u_current.g_header_bank[b].u_bank.enable == u_reference.g_header_bank[b].u_bank.enable);
        assert (u_current.g_header_bank[b].u_bank.write == u_reference.g_header_bank[b].u_bank.write);
        assert (u_current.g_header_bank[b].u_bank.grant_owner == u_reference.g_header_bank[b].u_bank.grant_owner);
        assert (u_current.g_header_bank[b].u_bank.read_owner == u_reference.g_header_bank[b].u_bank.read_owner);
        assert (u_current.g_header_bank[b].u_bank.owner == u_reference.g_header_bank[b].u_bank.owner);
        // the address and the class hold between grants in the current copy
        if (u_reference.g_header_bank[b].u_bank.enable) begin
          assert (u_current.g_header_bank[b].u_bank.address == u_reference.g_header_bank[b].u_bank.address);
        end
        if (|u_reference.g_header_bank[b].u_bank.grant_owner[3:0]) begin
          assert (u_current.g_header_bank[b].u_bank.grant_class == u_reference.g_header_bank[b].u_bank.grant_class);
        end
        if (|u_reference.g_header_bank[b].u_bank.read_owner[3:0]) begin
          assert (u_current.g_header_bank[b].u_bank.read_class == u_reference.g_header_bank[b].u_bank.read_class);
        end
        if (|u_reference.g_header_bank[b].u_bank.owner[3:0]) begin
          assert (u_current.g_header_bank[b].u_bank.owner_class == u_reference.g_header_bank[b].u_bank.owner_class);
        end
        assert (u_current.g_header_bank[b].u_bank.raw_word == u_reference.g_header_bank[b].u_bank.raw_word);
        assert (u_current.g_header_bank[b].u_bank.raw_syndrome == u_reference.g_header_bank[b].u_bank.raw_syndrome);
        assert (u_current.g_header_bank[b].u_bank.raw_parity == u_reference.g_header_bank[b].u_bank.raw_parity);
        assert (u_current.g_list_pair[b].u_pair.write == u_reference.g_list_pair[b].u_pair.write);
        if (u_reference.g_list_pair[b].u_pair.enable) begin
          assert (u_current.g_list_pair[b].u_pair.address == u_reference.g_list_pair[b].u_pair.address);
        end
        assert (!u_current.g_list_pair[b].u_pair.u_even.enable || u_reference.g_list_pair[b].u_pair.u_even.enable);
        assert (!u_current.g_list_pair[b].u_pair.u_odd.enable || u_reference.g_list_pair[b].u_pair.u_odd.enable);
      end
    end
  end

  // the table port
  always_comb begin
    if (started) begin
      assert (u_current.u_table.bus_valid == u_reference.u_table.bus_valid);
      if (u_current.u_table.bus_valid) begin
        assert (u_current.u_table.bus_op == u_reference.u_table.bus_op);
        case (u_current.u_table.bus_op)
          TBL_STAGE: begin
            assert (u_current.u_table.bus_piece == u_reference.u_table.bus_piece);
            assert (u_current.u_table.bus_data == u_reference.u_table.bus_data);
          end
          TBL_WRITE,
          TBL_READ: begin
            assert (u_current.u_table.bus_table == u_reference.u_table.bus_table);
            assert (u_current.u_table.bus_index == u_reference.u_table.bus_index);
          end
          TBL_CLEAR: begin
            assert (u_current.u_table.bus_table == u_reference.u_table.bus_table);
          end
          TBL_CONFIG: begin
            assert (u_current.u_table.bus_data[17:0] == u_reference.u_table.bus_data[17:0]);
          end
          default: begin
          end
        endcase
      end
      assert (u_current.u_table.staging == u_reference.u_table.staging);
      assert (u_current.u_table.stored_check == u_reference.u_table.stored_check);
      assert (u_current.u_table.class_weight == u_reference.u_table.class_weight);
      assert (u_current.u_table.table_weight == u_reference.u_table.table_weight);
      assert (u_current.u_table.age_shift == u_reference.u_table.age_shift);
      assert (u_current.u_table.state == u_reference.u_table.state);
      assert (u_current.u_table.op_write == u_reference.u_table.op_write);
      assert (u_current.u_table.op_clear == u_reference.u_table.op_clear);
      assert (!u_reference.u_table.op_clear || u_reference.u_table.op_write);
      // a command other than WRITE, READ or CLEAR loads an undefined table and index
      if (u_current.u_table.state inside {3'd1, 3'd2, 3'd4}) begin
        assert (u_current.u_table.op_list == u_reference.u_table.op_list);
        assert (u_current.u_table.entry == u_reference.u_table.entry);
      end
      assert (u_current.u_table.list_read == u_reference.u_table.list_read);
      // the requester's age and rank hold outside REQUEST in the current copy
      if (u_current.u_table.state == 3'd1) begin
        assert (u_current.u_table.age == u_reference.u_table.age);
        assert (u_current.u_table.key == u_reference.u_table.key);
      end
      assert (u_current.u_table.inflight == u_reference.u_table.inflight);
      assert (u_current.u_table.waiting == u_reference.u_table.waiting);
      assert (u_current.u_table.buffer_low == u_reference.u_table.buffer_low);
      assert (u_current.u_table.buffer_high == u_reference.u_table.buffer_high);
      assert (u_current.u_table.word_index == u_reference.u_table.word_index);
      assert (u_current.u_table.word_last == u_reference.u_table.word_last);
      assert (u_current.u_table.double_seen == u_reference.u_table.double_seen);
    end
  end

  // ports
  always_comb begin
    if (started) begin
      assert (current.credit == reference.credit);
      assert (current.valid == reference.valid);
      for (int lane = 0; lane < 4; lane++) begin
        if (reference.valid[lane]) begin
          assert (current.status[lane] == reference.status[lane]);
          assert (current.length[lane] == reference.length[lane]);
          assert (current.change[lane] == reference.change[lane]);
          assert (current.template_index[lane] == reference.template_index[lane]);
          if (carries_list(reference.status[lane], reference.length[lane])) begin
            for (int i = 0; i < LIST_DEPTH; i++) begin
              if (i < reference.length[lane]) begin
                assert (current.list[lane][USID_BITS * i +: USID_BITS] == reference.list[lane][USID_BITS * i +: USID_BITS]);
              end
            end
          end
        end
      end
      assert (current.tbl_rvalid == reference.tbl_rvalid);
      if (reference.tbl_rvalid) begin
        assert (current.tbl_rdata == reference.tbl_rdata);
      end
      assert (current.tbl_done == reference.tbl_done);
      assert (current.tbl_uncorrectable == reference.tbl_uncorrectable);
      assert (current.scan_out == reference.scan_out);
    end
  end

endmodule

// One macro in both copies: the same read word after both read one address on the same
// edge, and every write the same in both
module policy_macro_pair #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             started,
  input logic             current_enable,
  input logic             current_write,
  input logic [7:0]       current_address,
  input logic [WIDTH-1:0] current_write_data,
  input logic [WIDTH-1:0] current_read_data,
  input logic             reference_enable,
  input logic             reference_write,
  input logic [7:0]       reference_address,
  input logic [WIDTH-1:0] reference_write_data,
  input logic [WIDTH-1:0] reference_read_data
);

  logic same_read = 1'b0;

  always_ff @(posedge clk) begin
    same_read <= current_enable && reference_enable && current_address == reference_address;
  end

  always_comb begin
    if (same_read) begin
      assume (current_read_data == reference_read_data);
    end
    if (started) begin
      assert ((current_enable && current_write) == (reference_enable && reference_write));
      if (current_enable && current_write) begin
        assert (current_address == reference_address);
        assert (current_write_data == reference_write_data);
      end
    end
  end

endmodule

// One queue in both copies: the slots, pointers and fill level equal after reset, and
// the head's class, target, age and rank while the head waits in a slot
module policy_queue_pair
  import hes_pkg::*;
#(
  parameter int DATA_BITS = 8
) (
  input logic                                                  started,
  input logic [QUEUE_DEPTH-1:0][CLASS_BITS+2+DATA_BITS-1:0]    current_slot,
  input logic [QUEUE_DEPTH-1:0]                                current_write,
  input logic [QUEUE_DEPTH-1:0]                                current_read,
  input logic [QUEUE_DEPTH-1:0]                                current_filled,
  input logic                                                  current_waiting,
  input logic [AGE_BITS-1:0]                                   current_age,
  input logic [CLASS_BITS-1:0]                                 current_class,
  input logic [1:0]                                            current_target,
  input logic [AGE_BITS+1:0]                                   current_key,
  input logic [QUEUE_DEPTH-1:0][CLASS_BITS+2+DATA_BITS-1:0]    reference_slot,
  input logic [QUEUE_DEPTH-1:0]                                reference_write,
  input logic [QUEUE_DEPTH-1:0]                                reference_read,
  input logic [QUEUE_DEPTH-1:0]                                reference_filled,
  input logic                                                  reference_waiting,
  input logic [AGE_BITS-1:0]                                   reference_age,
  input logic [CLASS_BITS-1:0]                                 reference_class,
  input logic [1:0]                                            reference_target,
  input logic [AGE_BITS+1:0]                                   reference_key
);

  always_comb begin
    if (started) begin
      assert (current_slot == reference_slot);
      assert (current_write == reference_write);
      assert (current_read == reference_read);
      assert (current_filled == reference_filled);
      assert (current_waiting == reference_waiting);
      if (current_waiting) begin
        assert (current_age == reference_age);
        assert (current_class == reference_class);
        assert (current_target == reference_target);
        assert (current_key == reference_key);
      end
    end
  end

endmodule
