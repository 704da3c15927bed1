module small_tile (clk,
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
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire se;
 wire \a.n0 ;
 wire \a.n1 ;
 wire \a.n1b ;
 wire \a.n2 ;
 wire \b.n0 ;
 wire \b.n1 ;
 wire \b.n2 ;

 BUFx2_ASAP7_75t_R scan_en_tree_0_0 (.A(scan_en),
    .Y(se));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(enable),
    .GCLK(gclk),
    .SE(se),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R \a.q[0]$_DFF_P_  (.CLK(clk),
    .QN(\a.n0 ),
    .D(d_in[0]),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_L \a.q[1]$_DFF_P_  (.CLK(clk),
    .QN(\a.n1 ),
    .D(\a.n0 ),
    .SE(se),
    .SI(\a.n0 ));
 INVx1_ASAP7_75t_R \a._1_  (.A(\a.n1 ),
    .Y(\a.n1b ));
 SDFHx1_ASAP7_75t_R \a.q[2]$_DFFE_PP_  (.CLK(gclk),
    .QN(\a.n2 ),
    .D(\a.n1b ),
    .SE(se),
    .SI(\a.n1b ));
 INVx1_ASAP7_75t_R \a._2_  (.A(\a.n2 ),
    .Y(q_out[0]));
 BUFx2_ASAP7_75t_R output_0 (.A(\a.n2 ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \b.q[0]$_DFFE_PP_  (.CLK(gclk),
    .QN(\b.n0 ),
    .D(d_in[1]),
    .SE(se),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \b.q[1]$_DFFE_PP_  (.CLK(gclk),
    .QN(\b.n1 ),
    .D(\b.n0 ),
    .SE(se),
    .SI(\b.n0 ));
 SDFHx1_ASAP7_75t_R \b.q[2]$_DFFE_PP_  (.CLK(gclk),
    .QN(\b.n2 ),
    .D(\b.n1 ),
    .SE(se),
    .SI(\b.n1 ));
 INVx1_ASAP7_75t_R \b._1_  (.A(\b.n2 ),
    .Y(q_out[1]));
 assign scan_out[1] = \b.n2 ;
endmodule
