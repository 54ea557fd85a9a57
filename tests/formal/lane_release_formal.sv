// The lane against release 1.4's lane at the lane's ports, from reset
//
// Each copy has its own inputs. Valids, credits and reset are shared, and the data
// of a bus agree at its valid on the bits that the interface defines. Elsewhere the
// reference's data are free, while the candidate's hold as their drivers hold them
// now: the response uSIDs load only where their bank was read, and the descriptor
// loads only at its valid. Responses are at least two cycles apart. Outputs are
// compared wherever the interface defines them. Each copy's template macro is the
// model in lane_fakeram_watched.sv, both starting from the same contents.
`ifndef REFERENCE_TEMPLATE
`define REFERENCE_TEMPLATE u_reference.u_template
`endif
`ifndef CANDIDATE_TEMPLATE
`define CANDIDATE_TEMPLATE u_candidate.u_template
`endif

module lane_release_formal
  import hes_pkg::*;
(
  input logic                                  clk,

  input logic                                  next_rst_n,
  input logic                                  next_desc_valid,
  input logic                                  next_req_credit,
  input logic                                  next_resp_valid,
  input logic                                  next_tbl_valid,
  input logic [LANE_CHAINS-1:0]                next_scan_in,
  input logic [1:0][DESC_BITS-1:0]             next_desc_data,
  input logic [1:0][1:0]                       next_resp_status,
  input logic [1:0][LENGTH_BITS-1:0]           next_resp_length,
  input logic [1:0][CHANGE_BITS-1:0]           next_resp_change,
  input logic [1:0][TEMPLATE_BITS-1:0]         next_resp_template,
  input logic [1:0][LIST_DEPTH-1:0][USID_BITS-1:0] next_resp_list,
  input logic [1:0][2:0]                       next_tbl_op,
  input logic [1:0][7:0]                       next_tbl_index,
  input logic [1:0]                            next_tbl_piece,
  input logic [1:0][63:0]                      next_tbl_data,
  input logic [7:0]                            watched_address,
  input logic [127:0]                          unwatched_key,
  input logic [127:0]                          macro_unknown
);

  localparam int GROUPS = LIST_DEPTH;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // input registers
  logic                                rst_n = 1'b0;
  logic                                desc_valid;
  logic                                req_credit;
  logic                                resp_valid;
  logic                                tbl_valid;
  logic [LANE_CHAINS-1:0]              scan_in;
  logic [1:0][DESC_BITS-1:0]           desc_data;
  logic [1:0][1:0]                     resp_status;
  logic [1:0][LENGTH_BITS-1:0]         resp_length;
  logic [1:0][CHANGE_BITS-1:0]         resp_change;
  logic [1:0][TEMPLATE_BITS-1:0]       resp_template;
  logic [1:0][GROUPS-1:0][USID_BITS-1:0] resp_list;
  logic [1:0][2:0]                     tbl_op;
  logic [1:0][7:0]                     tbl_index;
  logic [1:0]                          tbl_piece;
  logic [1:0][63:0]                    tbl_data;

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    desc_valid <= next_desc_valid;
    req_credit <= next_req_credit;
    resp_valid <= next_resp_valid;
    tbl_valid <= next_tbl_valid;
    scan_in <= next_scan_in;
    desc_data <= next_desc_data;
    resp_status <= next_resp_status;
    resp_length <= next_resp_length;
    resp_change <= next_resp_change;
    resp_template <= next_resp_template;
    resp_list <= next_resp_list;
    tbl_op <= next_tbl_op;
    tbl_index <= next_tbl_index;
    tbl_piece <= next_tbl_piece;
    tbl_data <= next_tbl_data;
  end

  // copy 0 is release 1.4, copy 1 the candidate
  localparam int REFERENCE = 0;
  localparam int CANDIDATE = 1;

  logic [1:0]                   desc_credit;
  logic [1:0]                   req_valid;
  logic [1:0][POLICY_BITS-1:0]  req_policy;
  logic [1:0][CLASS_BITS-1:0]   req_class;
  logic [1:0]                   rw_valid;
  logic [1:0]                   rw_last;
  logic [1:0][BEAT_BITS-1:0]    rw_data;
  logic [1:0]                   tbl_rvalid;
  logic [1:0][31:0]             tbl_rdata;
  logic [1:0]                   tbl_done;
  logic [1:0][LANE_CHAINS-1:0]  scan_out;

  hes_lane_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data[REFERENCE]),
    .desc_credit   (desc_credit[REFERENCE]),
    .req_valid     (req_valid[REFERENCE]),
    .req_policy    (req_policy[REFERENCE]),
    .req_class     (req_class[REFERENCE]),
    .req_credit    (req_credit),
    .resp_valid    (resp_valid),
    .resp_status   (resp_status[REFERENCE]),
    .resp_length   (resp_length[REFERENCE]),
    .resp_change   (resp_change[REFERENCE]),
    .resp_template (resp_template[REFERENCE]),
    .resp_list     (resp_list[REFERENCE]),
    .rw_valid      (rw_valid[REFERENCE]),
    .rw_last       (rw_last[REFERENCE]),
    .rw_data       (rw_data[REFERENCE]),
    .tbl_valid     (tbl_valid),
    .tbl_op        (tbl_op[REFERENCE]),
    .tbl_index     (tbl_index[REFERENCE]),
    .tbl_piece     (tbl_piece[REFERENCE]),
    .tbl_data      (tbl_data[REFERENCE]),
    .tbl_rvalid    (tbl_rvalid[REFERENCE]),
    .tbl_rdata     (tbl_rdata[REFERENCE]),
    .tbl_done      (tbl_done[REFERENCE]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out[REFERENCE])
  );

  hes_lane u_candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data[CANDIDATE]),
    .desc_credit   (desc_credit[CANDIDATE]),
    .req_valid     (req_valid[CANDIDATE]),
    .req_policy    (req_policy[CANDIDATE]),
    .req_class     (req_class[CANDIDATE]),
    .req_credit    (req_credit),
    .resp_valid    (resp_valid),
    .resp_status   (resp_status[CANDIDATE]),
    .resp_length   (resp_length[CANDIDATE]),
    .resp_change   (resp_change[CANDIDATE]),
    .resp_template (resp_template[CANDIDATE]),
    .resp_list     (resp_list[CANDIDATE]),
    .rw_valid      (rw_valid[CANDIDATE]),
    .rw_last       (rw_last[CANDIDATE]),
    .rw_data       (rw_data[CANDIDATE]),
    .tbl_valid     (tbl_valid),
    .tbl_op        (tbl_op[CANDIDATE]),
    .tbl_index     (tbl_index[CANDIDATE]),
    .tbl_piece     (tbl_piece[CANDIDATE]),
    .tbl_data      (tbl_data[CANDIDATE]),
    .tbl_rvalid    (tbl_rvalid[CANDIDATE]),
    .tbl_rdata     (tbl_rdata[CANDIDATE]),
    .tbl_done      (tbl_done[CANDIDATE]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out[CANDIDATE])
  );

  // template macros
  logic [7:0]   watched_address_before;
  logic [127:0] unwatched_key_before;

  always_ff @(posedge clk) begin
    watched_address_before <= watched_address;
    unwatched_key_before <= unwatched_key;
  end

  always_comb begin
    if (started) begin
      assume (watched_address == watched_address_before);
      assume (unwatched_key == unwatched_key_before);
    end
  end

  // reset: held from power-up, free after the window
  logic in_reset;
  logic done;
  logic checking;

  reset_window #(
    .EDGES (4)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (next_rst_n),
    .done  (done)
  );

  assign in_reset = !done;
  assign checking = done;

  // The drivers' own reset reaches them up to two edges apart from the lane's, so a
  // held bus may change anywhere near a reset.
  logic [2:0] reset_seen;
  logic       near_reset;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[1:0], !rst_n};
  end

  assign near_reset = in_reset || !rst_n || !next_rst_n || |reset_seen;

  // The lanes may write anything before their reset has taken effect, so the two
  // macros hold the same word from the end of the window.
  always_comb begin
    if (in_reset) begin
      assume (`CANDIDATE_TEMPLATE.u_macro.word == `REFERENCE_TEMPLATE.u_macro.word);
    end
  end

  // inputs
  always_comb begin
    // descriptor: the whole word at a valid
    if (next_desc_valid) begin
      assume (next_desc_data[CANDIDATE] == next_desc_data[REFERENCE]);
    end
    if (!next_desc_valid && !near_reset) begin
      assume (next_desc_data[CANDIDATE] == desc_data[CANDIDATE]);
    end

    // Responses to one lane are at least two cycles apart (policy mask).
    if (resp_valid) begin
      assume (!next_resp_valid);
    end

    // response: every field at a valid, the uSIDs below the length when the
    // outcome carries a list
    if (next_resp_valid) begin
      assume (next_resp_status[CANDIDATE] == next_resp_status[REFERENCE]);
      assume (next_resp_length[CANDIDATE] == next_resp_length[REFERENCE]);
      assume (next_resp_change[CANDIDATE] == next_resp_change[REFERENCE]);
      assume (next_resp_template[CANDIDATE] == next_resp_template[REFERENCE]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (next_resp_valid && next_resp_status[REFERENCE] == 2'd0
          && int'(next_resp_length[REFERENCE]) <= LIST_DEPTH
          && int'(next_resp_length[REFERENCE]) > group) begin
        assume (next_resp_list[CANDIDATE][group] == next_resp_list[REFERENCE][group]);
      end
      if (!(next_resp_valid && next_resp_status[CANDIDATE] == 2'd0
            && int'(next_resp_length[CANDIDATE]) > group) && !near_reset) begin
        assume (next_resp_list[CANDIDATE][group] == resp_list[CANDIDATE][group]);
      end
    end

    // table bus: the operation, its entry where it has one, and the piece of a STAGE
    if (next_tbl_valid) begin
      assume (next_tbl_op[CANDIDATE] == next_tbl_op[REFERENCE]);
      if (next_tbl_op[REFERENCE] inside {TBL_WRITE, TBL_READ, TBL_CLEAR}) begin
        assume (next_tbl_index[CANDIDATE] == next_tbl_index[REFERENCE]);
      end
      if (next_tbl_op[REFERENCE] == TBL_STAGE) begin
        assume (next_tbl_piece[CANDIDATE] == next_tbl_piece[REFERENCE]);
        assume (next_tbl_data[CANDIDATE] == next_tbl_data[REFERENCE]);
      end
    end
  end

  // Reachable cases of the held template: a lookup of the watched template in the
  // cycle after a write of it commits, from a WRITE or a CLEAR, with a lookup of the
  // same template before the write; and in the cycle after the WRITE's tbl_done.
  logic       lookup_watched;
  logic       looked_up;
  logic [2:0] last_op;
  logic [7:0] last_index;
  logic       written_after_lookup;
  logic       written_before;
  logic       done_before;

  assign lookup_watched = resp_valid && resp_status[REFERENCE] == 2'd0 && resp_length[REFERENCE] != '0
                          && int'(resp_length[REFERENCE]) <= LIST_DEPTH && resp_template[REFERENCE] == watched_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_up <= 1'b0;
      written_after_lookup <= 1'b0;
    end else begin
      looked_up <= looked_up || lookup_watched;
      written_after_lookup <= written_after_lookup || (looked_up && `REFERENCE_TEMPLATE.u_macro.we_in
                                                       && `REFERENCE_TEMPLATE.u_macro.ce_in
                                                       && `REFERENCE_TEMPLATE.u_macro.addr_in == watched_address);
    end
    if (!rst_n) begin
      last_op <= TBL_STAGE;
    end else if (tbl_valid && tbl_op[REFERENCE] != TBL_STAGE) begin
      last_op <= tbl_op[REFERENCE];
      last_index <= tbl_index[REFERENCE];
    end
    written_before <= `REFERENCE_TEMPLATE.u_macro.we_in && `REFERENCE_TEMPLATE.u_macro.ce_in
                      && `REFERENCE_TEMPLATE.u_macro.addr_in == watched_address;
    done_before <= tbl_done[REFERENCE];
  end

  // Each case counts once its lookup's first beat has been compared.
  logic [2:0] hazard;
  logic [2:0] hazard_delay [5] = '{default: '0};

  assign hazard[0] = checking && lookup_watched && written_before && written_after_lookup && last_op == TBL_WRITE;
  assign hazard[1] = checking && lookup_watched && written_before && written_after_lookup && last_op == TBL_CLEAR;
  assign hazard[2] = checking && lookup_watched && done_before && written_after_lookup && last_op == TBL_WRITE
                     && last_index == watched_address;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 5; stage++) begin
      hazard_delay[stage] <= !rst_n ? '0 : stage == 0 ? hazard : hazard_delay[stage - 1];
    end
  end

  always_comb begin
    for (int case_index = 0; case_index < 3; case_index++) begin
      cover (checking && hazard_delay[4][case_index] && rw_valid[REFERENCE] && !rw_last[REFERENCE]);
    end
  end

`ifdef LANE_LEMMAS
  // Lemmas that the solver proves with the outputs: registers that the two lanes
  // load at the same edges from equal values, and the held template copy of
  // release 1.5, which holds the macro's word of its index until a write.
  `define BOTH(path) (u_candidate.path == u_reference.path)

  always_comb begin
    if (checking) begin
      assert (`CANDIDATE_TEMPLATE.u_macro.word == `REFERENCE_TEMPLATE.u_macro.word);
      assert (`BOTH(descriptor_valid));
      assert (`BOTH(u_slot_map.lookup_valid));
      assert (`BOTH(u_slot_map.map_valid));
      assert (`BOTH(u_slot_map.result_valid));
      assert (`BOTH(u_table.state));
      assert (`BOTH(u_table.command_valid));
      assert (`BOTH(u_table.access_write));
      assert (`BOTH(u_table.clearing));
      assert (`BOTH(u_table.snapshot));
      if (u_reference.u_table.state == 3'd1) begin
        assert (`BOTH(u_table.address));
      end
      assert (`BOTH(u_table.word));
      assert (`BOTH(u_table.staging));
      assert (`BOTH(u_field_store.write_select));
      assert (`BOTH(u_field_store.read_select));
      assert (`BOTH(u_field_store.head_fields));
      assert (`BOTH(u_counters.rewrites));
      assert (`BOTH(u_counters.bad_lengths));
      assert (`BOTH(u_counters.overflows));
    end
  end

  // The packing pipeline: the response where its valid made it defined, the slot map
  // and result in full, and the uSID slots and template words where the outcome
  // carries a list.
  always_comb begin
    if (checking) begin
      if (u_reference.u_slot_map.lookup_valid) begin
        assert (`BOTH(u_slot_map.response_status));
        assert (`BOTH(u_slot_map.response_length));
        assert (`BOTH(u_slot_map.response_change));
        assert (`BOTH(u_slot_map.lookup_template));
      end
      assert (`BOTH(u_slot_map.carrier1_start));
      assert (`BOTH(u_slot_map.carrier2_start));
      assert (`BOTH(u_slot_map.carrier1_keep));
      assert (`BOTH(u_slot_map.map_policy_status));
      assert (`BOTH(u_slot_map.map_bad_length));
      assert (`BOTH(u_slot_map.map_has_carrier1));
      assert (`BOTH(u_slot_map.map_has_carrier2));
      assert (`BOTH(u_slot_map.map_carrier1_block));
      assert (`BOTH(u_slot_map.map_opens_after));
      assert (`BOTH(u_slot_map.map_change));
      if (u_reference.u_slot_map.map_policy_status == 2'd0 && !u_reference.u_slot_map.map_bad_length) begin
        assert (`BOTH(u_slot_map.map_list));
      end
      assert (`BOTH(u_slot_map.result_status));
      assert (`BOTH(u_slot_map.result_carriers));
      assert (`BOTH(u_slot_map.result_carrier1_block));
      assert (`BOTH(u_slot_map.result_carrier2_block));
      if (u_reference.u_slot_map.result_status == STATUS_OK) begin
        assert (`BOTH(u_crossbar.slots[0]));
        assert (`BOTH(u_crossbar.slots[1]));
        assert (`BOTH(u_crossbar.slots[2]));
        assert (`BOTH(u_crossbar.blocks[0]));
        assert (`BOTH(u_crossbar.blocks[1]));
        assert (`BOTH(u_crossbar.blocks[2]));
        assert (`BOTH(u_crossbar.srh_flags));
        assert (`BOTH(u_crossbar.srh_tag));
      end
      assert (`BOTH(u_crossbar.destination));
      assert (`BOTH(u_crossbar.segments));
      assert (`BOTH(u_header.header));
      assert (`BOTH(u_header.sequence_number));
      assert (`BOTH(u_output.rewrite_valid));
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_same_entry
    always_comb begin
      if (checking) begin
        assert (`BOTH(u_field_store.g_entry[entry].stored));
      end
    end
  end
`endif

`ifdef HELD_LEMMAS
  logic [127:0] held_word;

  assign held_word = u_candidate.u_table.held_template == watched_address ? `CANDIDATE_TEMPLATE.u_macro.word
                     : unwatched_key ^ {16{u_candidate.u_table.held_template}};

  always_comb begin
    if (checking && u_candidate.u_table.held_valid && !u_candidate.template_valid) begin
      assert ({u_candidate.u_crossbar.srh_tag, u_candidate.u_crossbar.srh_flags, u_candidate.u_crossbar.blocks[2],
               u_candidate.u_crossbar.blocks[1], u_candidate.u_crossbar.blocks[0]} == held_word[119:0]);
    end
  end
`endif

  // outputs
  always_comb begin
    if (checking) begin
      assert (desc_credit[CANDIDATE] == desc_credit[REFERENCE]);
      assert (req_valid[CANDIDATE] == req_valid[REFERENCE]);
      if (req_valid[REFERENCE]) begin
        assert (req_policy[CANDIDATE] == req_policy[REFERENCE]);
        assert (req_class[CANDIDATE] == req_class[REFERENCE]);
      end
      assert (rw_valid[CANDIDATE] == rw_valid[REFERENCE]);
      assert (rw_last[CANDIDATE] == rw_last[REFERENCE]);
      assert (rw_data[CANDIDATE] == rw_data[REFERENCE]);
      assert (tbl_rvalid[CANDIDATE] == tbl_rvalid[REFERENCE]);
      if (tbl_rvalid[REFERENCE]) begin
        assert (tbl_rdata[CANDIDATE] == tbl_rdata[REFERENCE]);
      end
      assert (tbl_done[CANDIDATE] == tbl_done[REFERENCE]);
      assert (scan_out[CANDIDATE] == scan_out[REFERENCE]);
    end
  end

endmodule
