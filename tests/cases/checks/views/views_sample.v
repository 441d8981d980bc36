module views_sample (clk,
    data_in,
    data_out,
    ready);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;
 output ready;

 wire stored_0;
 wire stored_1;

 DFFHQNx1_ASAP7_75t_L data_0 (.CLK(clk),
    .D(data_in[0]),
    .QN(stored_0));
 DFFHQNx1_ASAP7_75t_L data_1 (.CLK(clk),
    .D(data_in[1]),
    .QN(stored_1));
 INVx1_ASAP7_75t_L out_0 (.A(stored_0),
    .Y(data_out[0]));
 INVx1_ASAP7_75t_L out_1 (.A(stored_1),
    .Y(data_out[1]));
 TIEHIx1_ASAP7_75t_L ready_tie (.H(ready));
endmodule
