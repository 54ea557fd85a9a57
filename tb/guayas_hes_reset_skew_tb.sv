// Testbench of the rewrite ports when one core reset copy takes the fall an edge late
`timescale 1ns / 1ps

module guayas_hes_reset_skew_tb;

  // The synchronized core reset falls at any time in a cycle, and the reset
  // constraint lets each register that takes it see the fall at the first or
  // the second edge after rst_n falls. We force one such register, named with
  // +hold=NAME, to its run value over the first edge after every fall of
  // rst_n and release it after that edge, so that it takes the reset one edge
  // after all the others. The lanes send back-to-back rewrites, and every pair
  // on a port must be one that its lane sent, with no beat 0 started after
  // the edge at which a register of its output station took the reset.
  //
  // A station that also takes the synchronizer's output into pass is built
  // with GUAYAS_HES_TB_STATION_PASS.

  localparam int LANES = 4;
  localparam int ENTRIES = 8;
  localparam real PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;

  // minimum length of the core reset on the interface page
  localparam int RESET_CYCLES = 32;

  // After rst_n rises, a lane's first beat comes out about 25 cycles later.
  localparam int SETTLE_CYCLES = 40;
  localparam int ROUNDS = 3;
  localparam int OFFER_LIMIT = 200;

  // Ports are judged this long after each clk edge, once the registers have
  // settled and before the sources change at the negedge.
  localparam real CHECK_NS = 0.1;

  localparam int BEAT0 = 0;
  localparam int BEAT1 = 1;

  localparam int READ = 0;
  localparam int FORCE = 1;
  localparam int RELEASE = 2;

  // list lengths and block change maps of the entries, each with two or three
  // carriers so that beat 1 is never all zero
  localparam int LENGTHS [ENTRIES] = '{16, 7, 12, 3, 9, 14, 13, 11};
  localparam logic [14:0] CHANGES [ENTRIES] = '{15'h0, 15'h0, 15'h0, 15'h2, 15'h8, 15'h0, 15'h0, 15'h0};

  // clocks, resets and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [LANES-1:0] desc_valid = '0;
  logic [63:0] desc_data [LANES];
  wire [LANES-1:0] desc_ready;
  wire [LANES-1:0] rw_valid;
  wire [LANES-1:0] rw_last;
  wire [255:0] rw_data [LANES];

  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [25:0] scan_out;

  guayas_hes dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .rw0_valid     (rw_valid[0]),
    .rw0_last      (rw_last[0]),
    .rw0_data      (rw_data[0]),
    .rw1_valid     (rw_valid[1]),
    .rw1_last      (rw_last[1]),
    .rw1_data      (rw_data[1]),
    .rw2_valid     (rw_valid[2]),
    .rw2_last      (rw_last[2]),
    .rw2_data      (rw_data[2]),
    .rw3_valid     (rw_valid[3]),
    .rw3_last      (rw_last[3]),
    .rw3_data      (rw_data[3]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'h00),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (26'h0),
    .scan_out      (scan_out)
  );

  // run state
  string hold = "none";
  logic verbose = 1'b0;
  int seed = 1;
  logic judging = 1'b0;
  int unsigned edge_count = 0;
  int unsigned failures = 0;

  // held register
  logic held_value;
  logic run_value;
  logic hold_known;
  logic holding = 1'b0;
  int unsigned held_edges = 0;

  // per lane: the lane's offer at the last edge, the port and the station
  logic [LANES-1:0] offer_valid = '0;
  logic [LANES-1:0] offer_last = '0;
  logic [255:0] offer_data [LANES];
  logic [LANES-1:0] port_beat0 = '0;
  logic [LANES-1:0] station_taken = '0;
  int unsigned taken_edge [LANES];

  // what was seen
  int unsigned falls = 0;
  int unsigned trace_left = 0;
  logic fall_pending = 1'b0;
  int unsigned next_offer_due [LANES];
  int unsigned beat1_falls [LANES];
  int unsigned beat1_then_beat0 [LANES];
  int unsigned beat0_falls [LANES];
  int unsigned pairs [LANES];
  int unsigned pairs_in_reset [LANES];
  int unsigned carrier_pairs [LANES];
  int unsigned taken_total [LANES];

  task automatic fail(input string reason);
    failures++;
    if (failures <= 8) begin
      $display("RESET SKEW FAIL %s (hold %s, edge %0d, %t)", reason, hold, edge_count, $realtime);
    end

    // a few more edges, so that the log shows the beats that follow
    if (failures == 1) begin
      fork
        begin
          repeat (3) @(posedge clk);
          #(2 * CHECK_NS);
          $error("reset skew check failed");
          $finish;
        end
      join_none
    end
  endtask

  // Header code word of the interface page: c0 to c5 from the data bits'
  // column numbers, c6 for even parity of the whole word.
  function automatic logic [63:0] header_word(input logic [56:0] data);
    logic [6:0] check;
    int bit_index;
    check = '0;
    bit_index = 0;
    for (int number = 3; number < 64; number++) begin
      if ((number & (number - 1)) != 0) begin
        if (data[bit_index]) begin
          check[5:0] ^= 6'(number);
        end
        bit_index++;
      end
    end
    check[6] = ^{data, check[5:0]};
    return {check, data};
  endfunction

  // Entry k of lane i is policy 4k + i, list 4k + i and template k of lane i,
  // so each lane has a header bank and a list pair of its own and no lookup
  // waits for another lane.
  function automatic logic [63:0] header_entry(input int lane, input int row);
    logic [56:0] data;
    data = '0;
    if (row < ENTRIES) begin
      data[0] = 1'b1;
      data[10:1] = 10'(4 * row + lane);
      data[15:11] = 5'(LENGTHS[row]);
      data[30:16] = CHANGES[row];
      data[38:31] = 8'(row);
    end
    return header_word(data);
  endfunction

  logic [255:0] list_entries [LANES][ENTRIES];
  logic [127:0] template_entries [LANES][ENTRIES];
  logic [63:0] descriptors [LANES][ENTRIES];
  int position [LANES];

  initial begin
    void'($value$plusargs("hold=%s", hold));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      desc_data[lane] = '0;
      offer_data[lane] = '0;
      taken_edge[lane] = 0;
      next_offer_due[lane] = 0;
      beat1_falls[lane] = 0;
      beat1_then_beat0[lane] = 0;
      beat0_falls[lane] = 0;
      pairs[lane] = 0;
      pairs_in_reset[lane] = 0;
      carrier_pairs[lane] = 0;
      taken_total[lane] = 0;
      position[lane] = 0;
      for (int row = 0; row < ENTRIES; row++) begin
        for (int word = 0; word < 8; word++) begin
          list_entries[lane][row][32 * word +: 32] = $urandom;
        end
        for (int word = 0; word < 4; word++) begin
          template_entries[lane][row][32 * word +: 32] = $urandom;
        end
        descriptors[lane][row] = {$urandom, $urandom};
        descriptors[lane][row][9:0] = 10'(4 * row + lane);
      end
    end
  end

  // Tables are written into the SRAM models after their power-up fill, while
  // both resets are low. Rows past the entries are empty headers.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tables
    initial begin
      #(PERIOD / 4.0);
      for (int row = 0; row < 256; row++) begin
        dut.u_policy.g_header_bank[lane].u_bank.u_sram.u_macro.mem[row] = header_entry(lane, row);
        dut.u_policy.g_list_pair[lane].u_pair.u_even.u_macro.mem[row] =
          (row < ENTRIES) ? list_entries[lane][row][127:0] : '0;
        dut.u_policy.g_list_pair[lane].u_pair.u_odd.u_macro.mem[row] =
          (row < ENTRIES) ? list_entries[lane][row][255:128] : '0;
      end
    end
  end

  initial begin
    #(PERIOD / 4.0);
    for (int row = 0; row < 256; row++) begin
      dut.u_lane0.u_template.u_macro.mem[row] = (row < ENTRIES) ? template_entries[0][row] : '0;
      dut.u_lane1.u_template.u_macro.mem[row] = (row < ENTRIES) ? template_entries[1][row] : '0;
      dut.u_lane2.u_template.u_macro.mem[row] = (row < ENTRIES) ? template_entries[2][row] : '0;
      dut.u_lane3.u_template.u_macro.mem[row] = (row < ENTRIES) ? template_entries[3][row] : '0;
    end
  end

  // Reads, forces or releases the held register, which is held at the value
  // that it has between resets.
`define GUAYAS_HES_TB_HOLD(NAME, PATH, RUN) \
      NAME: begin \
        held_value = PATH; \
        run_value = RUN; \
        if (action == FORCE) force PATH = RUN; \
        if (action == RELEASE) release PATH; \
      end

  task automatic access_held(input int action);
    hold_known = 1'b1;
    case (hold)
      `GUAYAS_HES_TB_HOLD("u_output0.rst_n", dut.u_output0.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output1.rst_n", dut.u_output1.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output2.rst_n", dut.u_output2.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output3.rst_n", dut.u_output3.rst_n, 1'b1)
`ifdef GUAYAS_HES_TB_STATION_PASS
      `GUAYAS_HES_TB_HOLD("u_output0.pass", dut.u_output0.pass, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output1.pass", dut.u_output1.pass, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output2.pass", dut.u_output2.pass, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_output3.pass", dut.u_output3.pass, 1'b1)
`endif
      `GUAYAS_HES_TB_HOLD("partition", dut.partition_rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_south_station2.rst_n", dut.u_south_station2.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_south_station3.rst_n", dut.u_south_station3.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_intake0.rst_n", dut.u_intake0.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_intake1.rst_n", dut.u_intake1.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_intake2.rst_n", dut.u_intake2.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_intake3.rst_n", dut.u_intake3.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("u_table_controller.rst_n", dut.u_table_controller.rst_n, 1'b1)
      `GUAYAS_HES_TB_HOLD("core_in_reset", dut.core_in_reset, 1'b0)
      default: hold_known = 1'b0;
    endcase
  endtask

`undef GUAYAS_HES_TB_HOLD

  // A station has taken the reset at an edge unless every register of it
  // that takes the synchronizer's output is held there.
  function automatic logic station_held(input int lane);
`ifdef GUAYAS_HES_TB_STATION_PASS
    return 1'b0;
`else
    return holding && hold == $sformatf("u_output%0d.rst_n", lane);
`endif
  endfunction

  // clocks
  initial begin
    fork
      forever begin
        #(PERIOD / 2.0);
        clk = ~clk;
      end
      begin
        #(0.313);
        forever begin
          #(HCLK_PERIOD / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // Sources hold valid through every reset, as the parser does, and step to
  // the next descriptor after each transfer.
  logic [LANES-1:0] taken = '0;

  always @(posedge clk) begin
    taken = desc_valid & desc_ready;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane]) begin
        position[lane] = (position[lane] + 1) % ENTRIES;
        taken_total[lane]++;
      end
      desc_data[lane] = descriptors[lane][position[lane]];
    end
  end

  // hold over the first edge after each fall
  always @(negedge rst_n) begin
    if (judging) begin
      falls++;
      fall_pending = 1'b1;
      trace_left = 4;
      if (hold != "none") begin
        access_held(READ);
        if (held_value !== run_value) begin
          fail($sformatf("%s is %b, not %b, when rst_n falls", hold, held_value, run_value));
        end
        access_held(FORCE);
        holding = 1'b1;
        @(posedge clk);
        @(negedge clk);
        access_held(READ);
        if (held_value !== run_value) begin
          fail($sformatf("%s was not held over the first edge after rst_n fell", hold));
        end
        access_held(RELEASE);
        holding = 1'b0;
        held_edges++;
        repeat (2) @(negedge clk);
        access_held(READ);
        if (held_value !== !run_value) begin
          fail($sformatf("%s has not taken the reset by the third edge after rst_n fell", hold));
        end
      end
    end
  end

  // Each edge: the lanes' offers and the stations' reset windows just before
  // it, then the ports just after it.
  always @(posedge clk) begin
    logic [LANES-1:0] forbidden;
    edge_count++;

    for (int lane = 0; lane < LANES; lane++) begin
      logic valid;
      logic last;
      valid = dut.lane_rw_valid[lane] === 1'b1;
      last = dut.lane_rw_last[lane] === 1'b1;

      // what the lane offers at the first two edges after a fall
      if (judging && next_offer_due[lane] == edge_count) begin
        if (valid && !last) begin
          beat1_then_beat0[lane]++;
        end
      end
      if (judging && fall_pending) begin
        if (valid && last) begin
          beat1_falls[lane]++;
          next_offer_due[lane] = edge_count + 1;
        end else if (valid) begin
          beat0_falls[lane]++;
        end
      end

      // A station's window runs from the edge after it took the reset to the
      // first edge at which the synchronizer is high again.
      forbidden[lane] = station_taken[lane] && edge_count > taken_edge[lane];
      if (dut.core_sync_rst_n === 1'b0 && !station_taken[lane] && !station_held(lane)) begin
        station_taken[lane] = 1'b1;
        taken_edge[lane] = edge_count;
      end
      if (dut.core_sync_rst_n === 1'b1) begin
        station_taken[lane] = 1'b0;
      end

      offer_valid[lane] = valid;
      offer_last[lane] = last;
      offer_data[lane] = dut.lane_rw_data[lane];
    end
    fall_pending = 1'b0;

    #(CHECK_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      logic beat0;
      logic beat1;
      beat0 = rw_valid[lane] === 1'b1 && rw_last[lane] === 1'b0;
      beat1 = rw_valid[lane] === 1'b1 && rw_last[lane] === 1'b1;
      if (verbose && trace_left > 0) begin
        $display("%t edge %0d lane %0d: offered %b%b %h, port %b%b %h, station %s", $realtime, edge_count,
                 lane, offer_valid[lane], offer_last[lane], offer_data[lane][255:192], rw_valid[lane],
                 rw_last[lane], rw_data[lane][255:192], station_taken[lane] ? "in reset" : "running");
      end
      if (!judging) begin
        port_beat0[lane] = 1'b0;
        continue;
      end
      if ($isunknown({rw_valid[lane], rw_last[lane]})) begin
        fail($sformatf("rw%0d_valid or rw%0d_last is unknown", lane, lane));
      end

      // every pair is one that the lane sent, beat 1 right after beat 0
      if (port_beat0[lane] && !beat1) begin
        fail($sformatf("rw%0d: beat 0 without its beat 1", lane));
      end
      if (beat1 && !port_beat0[lane]) begin
        fail($sformatf("rw%0d: beat 1 without its beat 0", lane));
      end
      if ((beat0 || beat1) && !(offer_valid[lane] && offer_last[lane] == beat1)) begin
        fail($sformatf("rw%0d: beat %0d that the lane did not offer at the edge before", lane, beat1));
      end
      if ((beat0 || beat1) && rw_data[lane] !== offer_data[lane]) begin
        $display("  port %h", rw_data[lane]);
        $display("  lane %h", offer_data[lane]);
        fail($sformatf("rw%0d: beat %0d differs from the one that the lane offered", lane, beat1));
      end
      if (beat1) begin
        pairs[lane]++;
        if (forbidden[lane]) begin
          pairs_in_reset[lane]++;
        end
        if (rw_data[lane] != '0) begin
          carrier_pairs[lane]++;
        end
      end

      // no beat 0 once the station has taken the reset
      if (beat0 && forbidden[lane]) begin
        fail($sformatf("rw%0d: beat 0 starts at edge %0d, after the station took the reset at edge %0d",
                       lane, edge_count, taken_edge[lane]));
      end
      port_beat0[lane] = beat0;
    end
    if (trace_left > 0) begin
      trace_left--;
    end
  end

  // After a rise the sources drop valid while ready is still low, and start
  // one cycle apart once every port is ready, so that the odd lanes send
  // beat 0 while the even ones send beat 1.
  task automatic start_sources();
    int waited;
    desc_valid = '0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > OFFER_LIMIT) begin
        fail($sformatf("descI_ready is %b %0d cycles after rst_n rose", desc_ready, OFFER_LIMIT));
      end
    end while (desc_ready !== '1);
    for (int lane = 0; lane < LANES; lane++) begin
      desc_valid[lane] = 1'b1;
      @(negedge clk);
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // Waits for a lane to offer the beat, so that rst_n falls just before the
  // edge at which its station takes it.
  task automatic reset_at_offer(input int lane, input int beat);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > OFFER_LIMIT) begin
        fail($sformatf("lane %0d offered no beat %0d in %0d cycles", lane, beat, OFFER_LIMIT));
      end
    end while (!(dut.lane_rw_valid[lane] === 1'b1 && dut.lane_rw_last[lane] === (beat == BEAT1)));
    #(PERIOD / 4.0);
    if (verbose) begin
      $display("%t rst_n falls before lane %0d offers beat %0d", $realtime, lane, beat);
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    start_sources();
  endtask

  // main sequence
  initial begin
    string missed;
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES + 8) @(negedge clk);
    hresetn = 1'b1;
    judging = 1'b1;
    @(negedge clk);
    if (hold != "none") begin
      access_held(READ);
      if (!hold_known) begin
        fail($sformatf("no register named %s to hold", hold));
      end
    end
    rst_n = 1'b1;
    start_sources();

    for (int round = 0; round < ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reset_at_offer(lane, BEAT1);
        reset_at_offer(lane, BEAT0);
      end
    end
    repeat (4) @(negedge clk);

    // what the run met
    $display("RESET SKEW hold %s: %0d core reset falls, %0d edges held", hold, falls, held_edges);
    missed = "";
    for (int lane = 0; lane < LANES; lane++) begin
      $display("RESET SKEW lane %0d: %0d descriptors taken, %0d pairs, %0d with carriers, %0d finished by a station in reset; at the first edge after a fall the lane offered beat 1 %0d times (beat 0 next %0d) and beat 0 %0d times",
               lane, taken_total[lane], pairs[lane], carrier_pairs[lane], pairs_in_reset[lane], beat1_falls[lane],
               beat1_then_beat0[lane], beat0_falls[lane]);
      if (beat1_then_beat0[lane] == 0 || beat0_falls[lane] == 0 || carrier_pairs[lane] == 0
          || pairs_in_reset[lane] == 0) begin
        missed = {missed, $sformatf(" %0d", lane)};
      end
    end
    if (missed != "") begin
      fail({"no fall before a beat 1 followed by a beat 0, none before a beat 0, no rewrite with carriers or none finished in reset, on lanes",
            missed});
    end
    if (hold != "none" && held_edges != falls) begin
      fail($sformatf("%s was held at %0d of %0d falls", hold, held_edges, falls));
    end
    if (failures == 0) begin
      $display("RESET SKEW PASS");
      $finish;
    end
  end

  // watchdog
  initial begin
    #(20000.0);
    fail("the run did not end in time");
  end

endmodule
