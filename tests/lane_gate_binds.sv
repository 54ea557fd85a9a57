// The lane's clock gates of release 1.5, each against the load condition of release 1.4
//
// The crossbar's template gate and the held template index have no such condition:
// they load only after a template read, where release 1.4 loaded the same word at
// every lookup. The lane's proof against release 1.4 covers them.

// descriptor and request, used only after their valid
bind hes_lane gate_open_check u_descriptor_gate_check (
  .clk         (clk),
  .required    (desc_valid),
  .enable      (u_descriptor_gate.enable),
  .test_enable (u_descriptor_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_lane gate_open_check u_request_gate_check (
  .clk         (clk),
  .required    (descriptor_valid),
  .enable      (u_request_gate.enable),
  .test_enable (u_request_gate.test_enable),
  .scan_en     (scan_en)
);

// template macro, read by a lookup or a table READ, or written
bind hes_lane gate_open_check u_template_macro_check (
  .clk         (clk),
  .required    (u_table.sram_write || u_table.lookup_read || (u_table.granted && !u_table.access_write)),
  .enable      (u_template.u_clock_gate.enable),
  .test_enable (u_template.u_clock_gate.test_enable),
  .scan_en     (scan_en)
);

// response capture, loaded at edge 11 and read at edge 12
bind hes_lane_slot_map gate_open_check u_response_gate_check (
  .clk         (clk),
  .required    (resp_valid),
  .enable      (u_response_gate.enable),
  .test_enable (u_response_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_lane_slot_map gate_open_check u_result_gate_check (
  .clk         (clk),
  .required    (map_valid),
  .enable      (u_result_gate.enable),
  .test_enable (u_result_gate.test_enable),
  .scan_en     (scan_en)
);

// store pointers, whose reset values are used
bind hes_lane_field_store gate_open_check u_write_gate_check (
  .clk         (clk),
  .required    (write || !rst_n),
  .enable      (u_write_gate.enable),
  .test_enable (u_write_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_lane_field_store gate_open_check u_read_gate_check (
  .clk         (clk),
  .required    (pop || !rst_n),
  .enable      (u_read_gate.enable),
  .test_enable (u_read_gate.test_enable),
  .scan_en     (scan_en)
);

// counters, whose reset values a SNAPSHOT reads
bind hes_lane_counters gate_open_check u_counter_gate_check (
  .clk         (clk),
  .required    (result_valid || !rst_n),
  .enable      (u_counter_gate.enable),
  .test_enable (u_counter_gate.test_enable),
  .scan_en     (scan_en)
);

// table bus capture and the command sequence's registers
bind hes_lane_table gate_open_check u_command_gate_check (
  .clk         (clk),
  .required    (tbl_valid),
  .enable      (u_command_gate.enable),
  .test_enable (u_command_gate.test_enable),
  .scan_en     (scan_en)
);

bind hes_lane_table gate_open_check u_sequence_gate_check (
  .clk         (clk),
  .required    (start || granted || state == SEND),
  .enable      (u_sequence_gate.enable),
  .test_enable (u_sequence_gate.test_enable),
  .scan_en     (scan_en)
);
