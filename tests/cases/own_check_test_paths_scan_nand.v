// Scan input into a NAND2, written by hand
module page_decoder (core_clk,
    link_valid,
    scan_en,
    stat_busy,
    scan_in,
    scan_out);
 input core_clk;
 input link_valid;
 input scan_en;
 output stat_busy;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_data_0;
 wire scan_enable;
 wire \busy_next ;
 wire \chain[0]$q ;

 BUFx2_ASAP7_75t_R input_scan_in_0 (.A(scan_in[0]),
    .Y(scan_data_0));
 HB1xp67_ASAP7_75t_R hold_scan_en (.A(scan_en),
    .Y(scan_enable));
 SDFHx1_ASAP7_75t_R \chain[0]$_DFF_P_  (.CLK(core_clk),
    .D(link_valid),
    .QN(\chain[0]$q ),
    .SE(scan_enable),
    .SI(scan_data_0));
 SDFHx1_ASAP7_75t_R \chain[1]$_DFF_P_  (.CLK(core_clk),
    .D(link_valid),
    .QN(scan_out[1]),
    .SE(scan_enable),
    .SI(scan_in[1]));
 NAND2xp5_ASAP7_75t_R leak_gate (.A(scan_data_0),
    .B(link_valid),
    .Y(\busy_next ));
 DFFHQNx1_ASAP7_75t_R busy_flop (.CLK(core_clk),
    .D(\busy_next ),
    .QN(stat_busy));
 assign scan_out[0] = \chain[0]$q ;
endmodule
