module guayas_hes (clk,
    scan_en);
 input clk;
 input scan_en;

 wire clknet_0_clk;
 wire slot_clock;
 wire slot_enable;
 wire slot;

 BUFx8_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 hes_lane u_lane0 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane1 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane2 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane3 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_policy u_policy (.clk(clknet_0_clk),
    .scan_en(scan_en));
 ICGx1_ASAP7_75t_R \u_intake.u_gate.u_cell  (.ENA(slot_enable),
    .GCLK(slot_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_intake.slot$_DFF_P_  (.CLK(slot_clock),
    .D(slot_enable),
    .QN(slot),
    .SE(scan_en),
    .SI(slot));
 AND2x2_ASAP7_75t_R _301_ (.A(slot),
    .B(scan_en),
    .Y(slot_enable));
endmodule
