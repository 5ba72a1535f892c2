// Reset bypass with a free select, written by hand
module decode_cluster (apb_clk,
    apb_rst_n,
    core_clk,
    core_rst_n,
    dma_tvalid,
    dma_tready,
    filter_valid,
    apb_pready,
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
 output filter_valid;
 output apb_pready;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_buffered;
 wire test_mode_low;
 wire core_reset;
 wire core_stage1;
 wire core_stage2;
 wire core_rst_n_out;
 wire core_tap;
 wire apb_stage1;
 wire apb_stage2;
 wire apb_rst_n_out;
 wire bypass_select;
 wire scan_enable;
 wire apb_held;
 wire ready_next;

 BUFx2_ASAP7_75t_R test_mode_buffer (.A(test_mode),
    .Y(test_mode_buffered));
 INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode_buffered),
    .Y(test_mode_low));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_enable));

 BUFx2_ASAP7_75t_R core_reset_buffer (.A(core_rst_n),
    .Y(core_reset));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_P_  (.CLK(core_clk),
    .D(core_reset),
    .QN(core_stage1));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage2$_DFF_P_  (.CLK(core_clk),
    .D(core_stage1),
    .QN(core_stage2));
 AO22x2_ASAP7_75t_R u_core_bypass (.A1(test_mode_buffered),
    .A2(core_reset),
    .B1(test_mode_low),
    .B2(core_stage2),
    .Y(core_rst_n_out));
 DFFHQNx1_ASAP7_75t_R \u_core_reset.stage[0]$_DFF_P_  (.CLK(core_clk),
    .D(core_rst_n_out),
    .QN(core_tap));

 DFFHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage1$_DFF_P_  (.CLK(apb_clk),
    .D(apb_rst_n),
    .QN(apb_stage1));
 DFFHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage2$_DFF_P_  (.CLK(apb_clk),
    .D(apb_stage1),
    .QN(apb_stage2));
 AO22x2_ASAP7_75t_R u_apb_bypass (.A1(bypass_select),
    .A2(apb_rst_n),
    .B1(test_mode_low),
    .B2(apb_stage2),
    .Y(apb_rst_n_out));

 AND2x2_ASAP7_75t_R ready_gate (.A(dma_tvalid),
    .B(core_tap),
    .Y(ready_next));
 DFFHQNx1_ASAP7_75t_R \u_core.ready$_DFF_P_  (.CLK(core_clk),
    .D(ready_next),
    .QN(dma_tready));
 DFFHQNx1_ASAP7_75t_R \u_core.out_valid$_DFF_P_  (.CLK(core_clk),
    .D(core_tap),
    .QN(filter_valid));
 DFFHQNx1_ASAP7_75t_R \u_apb.pready$_DFF_P_  (.CLK(apb_clk),
    .D(apb_rst_n_out),
    .QN(apb_pready));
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
