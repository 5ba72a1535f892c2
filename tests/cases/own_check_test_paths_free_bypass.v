// Reset bypass with a free select, written by hand
module decode_cluster (apb_clk,
    apb_rst_n,
    core_clk,
    core_rst_n,
    dma_tvalid,
    dma_tready,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input apb_clk;
 input apb_rst_n;
 input core_clk;
 input core_rst_n;
 input dma_tvalid;
 output dma_tready;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire high;
 wire test_mode_buffered;
 wire test_mode_low;
 wire core_reset;
 wire core_stage1;
 wire core_stage2;
 wire core_rst_n_out;
 wire apb_stage1;
 wire apb_stage2;
 wire apb_rst_n_out;
 wire bypass_select;
 wire scan_enable;
 wire apb_held;

 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 BUFx2_ASAP7_75t_R test_mode_buffer (.A(test_mode),
    .Y(test_mode_buffered));
 INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode_buffered),
    .Y(test_mode_low));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_enable));

 BUFx2_ASAP7_75t_R core_reset_buffer (.A(core_rst_n),
    .Y(core_reset));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_PN0_  (.CLK(core_clk),
    .D(high),
    .QN(core_stage1),
    .RESETN(core_reset),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage2$_DFF_PN0_  (.CLK(core_clk),
    .D(core_stage1),
    .QN(core_stage2),
    .RESETN(core_reset),
    .SETN(high));
 AO222x2_ASAP7_75t_R u_core_bypass (.A1(test_mode_buffered),
    .A2(core_reset),
    .B1(test_mode_low),
    .B2(core_stage2),
    .C1(core_reset),
    .C2(core_stage2),
    .Y(core_rst_n_out));

 DFFASRHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage1$_DFF_PN0_  (.CLK(apb_clk),
    .D(high),
    .QN(apb_stage1),
    .RESETN(apb_rst_n),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage2$_DFF_PN0_  (.CLK(apb_clk),
    .D(apb_stage1),
    .QN(apb_stage2),
    .RESETN(apb_rst_n),
    .SETN(high));
 AO222x2_ASAP7_75t_R u_apb_bypass (.A1(bypass_select),
    .A2(apb_rst_n),
    .B1(test_mode_low),
    .B2(apb_stage2),
    .C1(apb_rst_n),
    .C2(apb_stage2),
    .Y(apb_rst_n_out));

 DFFASRHQNx1_ASAP7_75t_R \u_core.ready$_DFF_PN0_  (.CLK(core_clk),
    .D(dma_tvalid),
    .QN(dma_tready),
    .RESETN(core_rst_n_out),
    .SETN(high));
 SDFHx1_ASAP7_75t_R \u_apb.select$_DFF_P_  (.CLK(apb_clk),
    .D(apb_rst_n_out),
    .QN(bypass_select),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_apb.held$_DFF_P_  (.CLK(apb_clk),
    .D(bypass_select),
    .QN(apb_held),
    .SE(scan_enable),
    .SI(scan_in[1]));
 assign scan_out[0] = bypass_select;
 assign scan_out[1] = apb_held;
endmodule
