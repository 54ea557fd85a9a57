module hes_policy (clk,
    scan_en);
 input clk;
 input scan_en;

 wire clknet_0_clk;
 wire bank_clock;
 wire bank_enable;
 wire grant;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx8DC_ASAP7_75t_R \u_bank.u_gate.u_cell  (.ENA(bank_enable),
    .GCLK(bank_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 fakeram_256x64 \u_bank.u_sram.u_macro  (.ce_in(bank_enable),
    .clk(bank_clock));
 fakeram_256x128 \u_pair.u_sram.u_macro  (.ce_in(grant),
    .clk(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_arbiter.grant$_DFF_P_  (.CLK(clknet_0_clk),
    .D(bank_enable),
    .QN(grant),
    .SE(scan_en),
    .SI(grant));
 NAND2x1_ASAP7_75t_R _201_ (.A(grant),
    .B(scan_en),
    .Y(bank_enable));
endmodule
