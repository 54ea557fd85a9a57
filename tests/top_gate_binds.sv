// The top's clock gates of release 1.5, each against the load condition of release 1.4

// south stations: table fields used by the lane after its valid, read word by the
// controller after its valid
bind hes_south_station gate_open_check u_write_gate_check (
  .clk         (clk),
  .required    (tbl_valid),
  .enable      (u_write_gate.enable),
  .test_enable (u_write_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_south_station gate_open_check u_read_gate_check (
  .clk         (clk),
  .required    (lane_tbl_rvalid),
  .enable      (u_read_gate.enable),
  .test_enable (u_read_gate.test_enable),
  .scan_en     (scan_en)
);

// table controller: read words from the policy and each lane
bind hes_table_controller gate_open_check u_policy_read_gate_check (
  .clk         (clk),
  .required    (policy_tbl_rvalid),
  .enable      (u_policy_read_gate.enable),
  .test_enable (u_policy_read_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_table_controller gate_open_check u_lane0_read_gate_check (
  .clk         (clk),
  .required    (lane_tbl_rvalid[0]),
  .enable      (g_lane_read[0].u_read_gate.enable),
  .test_enable (g_lane_read[0].u_read_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_table_controller gate_open_check u_lane1_read_gate_check (
  .clk         (clk),
  .required    (lane_tbl_rvalid[1]),
  .enable      (g_lane_read[1].u_read_gate.enable),
  .test_enable (g_lane_read[1].u_read_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_table_controller gate_open_check u_lane2_read_gate_check (
  .clk         (clk),
  .required    (lane_tbl_rvalid[2]),
  .enable      (g_lane_read[2].u_read_gate.enable),
  .test_enable (g_lane_read[2].u_read_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_table_controller gate_open_check u_lane3_read_gate_check (
  .clk         (clk),
  .required    (lane_tbl_rvalid[3]),
  .enable      (g_lane_read[3].u_read_gate.enable),
  .test_enable (g_lane_read[3].u_read_gate.test_enable),
  .scan_en     (scan_en)
);

// AHB port: the waiting transfer on its own load condition, and the read data at
// the address phase of every accepted read, whose data phase shows it
bind hes_ahb_port gate_open_check u_waiting_gate_check (
  .clk         (hclk),
  .required    (!rst_n && !waiting),
  .enable      (u_waiting_gate.enable),
  .test_enable (u_waiting_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_ahb_port gate_open_check u_rdata_gate_check (
  .clk         (hclk),
  .required    (accept && !writing),
  .enable      (u_rdata_gate.enable),
  .test_enable (u_rdata_gate.test_enable),
  .scan_en     (scan_en)
);
