module views_arcs (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_buffered;
 wire data_buffered;
 wire state_n;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buffered));
 BUFx2_ASAP7_75t_R input_buffer (.A(data_in),
    .Y(data_buffered));
 DFFHQNx1_ASAP7_75t_R state (.CLK(clk_buffered),
    .D(data_buffered),
    .QN(state_n));
 INVx2_ASAP7_75t_R output_inverter (.A(state_n),
    .Y(data_out));
endmodule
