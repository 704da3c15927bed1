module small_top (clk,
    enable,
    scan_en,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input [1:0] d_in;
 output [1:0] q_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire [1:0] middle;
 wire [1:0] tail;
 wire [1:0] data;
 wire own0;
 wire own1;
 wire se;

 BUFx4_ASAP7_75t_R scan_en_tree_0_0 (.A(scan_en),
    .Y(se));
 small_tile u_west (.clk(clk),
    .enable(enable),
    .scan_en(se),
    .d_in({ d_in[1], d_in[0] }),
    .q_out(data),
    .scan_in({ scan_in[1], scan_in[0] }),
    .scan_out(middle));
 small_tile u_east (.clk(clk),
    .enable(enable),
    .scan_en(se),
    .d_in(data),
    .q_out(q_out),
    .scan_in(middle),
    .scan_out({ tail[1], tail[0] }));
 BUFx2_ASAP7_75t_R output_0 (.A(tail[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_1 (.A(tail[1]),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \own[0]$_DFF_P_  (.CLK(clk),
    .QN(own0),
    .D(d_in[0]),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \own[1]$_DFF_P_  (.CLK(clk),
    .QN(own1),
    .D(own0),
    .SE(se),
    .SI(own0));
 assign scan_out[2] = own1;
endmodule
