module views_sample (clk,
    data_in,
    data_out,
    ready,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;
 output ready;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire stored_0;
 wire stored_1;

 SDFHx1_ASAP7_75t_L data_0 (.CLK(clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(stored_0));
 SDFHx1_ASAP7_75t_L data_1 (.CLK(clk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(stored_0),
    .QN(stored_1));
 INVx1_ASAP7_75t_L out_0 (.A(stored_0),
    .Y(data_out[0]));
 INVx1_ASAP7_75t_L out_1 (.A(stored_1),
    .Y(data_out[1]));
 TIEHIx1_ASAP7_75t_L ready_tie (.H(ready));
 BUFx2_ASAP7_75t_L scan_buffer (.A(stored_1),
    .Y(scan_out[0]));
endmodule
