module sandbank_srs (clk_core, a, y);
 input clk_core;
 input a;
 output y;
 wire clknet_0_clk_core;
 wire gclk;
 wire n1;
 wire n2;
 wire q1;
 wire q2;
 wire r0;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_R \u_back.u_writer.u_memory_gate.u_icg  (.CLK(clknet_0_clk_core),
    .ENA(n1),
    .SE(a),
    .GCLK(gclk));
 fakeram_256x64 \u_back.u_chan.g_memory[0].u_ram.u_macro  (.clk(gclk),
    .ce_in(n1),
    .we_in(q2),
    .rd_out({r0}));
 SDFHx1_ASAP7_75t_R \u_back.u_writer.valid1$_DFF_P_  (.CLK(clknet_0_clk_core),
    .D(n2),
    .SE(a),
    .SI(a),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \u_input.beat[0]$_DFFE_PP_  (.CLK(clknet_0_clk_core),
    .D(n1),
    .SE(a),
    .SI(q1),
    .QN(q2));
 AND2x2_ASAP7_75t_R _000001_ (.A(q1),
    .B(q2),
    .Y(n1));
 HB1xp67_ASAP7_75t_R hold1 (.A(a),
    .Y(n2));
 INVx1_ASAP7_75t_R _000002_ (.A(q2),
    .Y(y));
endmodule
