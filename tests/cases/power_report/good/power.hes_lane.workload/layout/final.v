module hes_lane (clk,
    rst_n,
    scan_en);
 input clk;
 input rst_n;
 input scan_en;

 wire clknet_0_clk;
 wire template_clock;
 wire template_enable;
 wire beat_clock;
 wire beat_enable;
 wire q0;
 wire q1;
 wire spare_g00_lo;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx8DC_ASAP7_75t_R \u_template.u_gate.u_cell  (.ENA(template_enable),
    .GCLK(template_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 fakeram_256x128 \u_template.u_macro  (.we_in(q1),
    .ce_in(template_enable),
    .clk(template_clock),
    .addr_in({q0,
    q1}));
 ICGx1_ASAP7_75t_R \u_output.u_beat_gate.u_cell  (.ENA(beat_enable),
    .GCLK(beat_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_output.beat[0]$_DFF_P_  (.CLK(beat_clock),
    .D(rst_n),
    .QN(q0),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_R \u_output.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(rst_n));
 AND2x2_ASAP7_75t_R _101_ (.A(q0),
    .B(q1),
    .Y(template_enable));
 BUFx2_ASAP7_75t_R _102_ (.A(q1),
    .Y(beat_enable));
 ICGx1_ASAP7_75t_R spare_g00_icg_17 (.ENA(spare_g00_lo),
    .SE(spare_g00_lo),
    .CLK(spare_g00_lo));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
