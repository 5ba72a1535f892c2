module views_sample (clk,
    ready,
    data_in,
    data_out);
 input clk;
 output ready;
 input [3:0] data_in;
 output [1:0] data_out;

 wire unused;
endmodule
