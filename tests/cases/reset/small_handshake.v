// A core flop that takes the register domain's flag only while that domain's up flag is set
module small_handshake (clk_core,
    clk_cfg,
    rst_core_n,
    rst_cfg_n,
    req_in,
    busy,
    ack);
 input clk_core;
 input clk_cfg;
 input rst_core_n;
 input rst_cfg_n;
 input req_in;
 output busy;
 output ack;

 wire high;
 wire request;
 wire request_n;
 wire request_hold;
 wire request_next;
 wire ack_n;
 wire ack_next;
 wire cfg_up;
 wire cfg_up_n;
 wire request_seen;
 wire busy_n;
 wire busy_hold;
 wire busy_next;

 TIEHIx1_ASAP7_75t_R _1_ (.H(high));
 OR2x2_ASAP7_75t_R _2_ (.A(request),
    .B(req_in),
    .Y(request_hold));
 AND2x2_ASAP7_75t_R _3_ (.A(request_hold),
    .B(rst_cfg_n),
    .Y(request_next));
 DFFHQNx1_ASAP7_75t_R \request$_DFF_P_  (.CLK(clk_cfg),
    .D(request_next),
    .QN(request_n));
 INVx1_ASAP7_75t_R _4_ (.A(request_n),
    .Y(request));
 AND2x2_ASAP7_75t_R _5_ (.A(request),
    .B(rst_cfg_n),
    .Y(ack_next));
 DFFHQNx1_ASAP7_75t_R \ack$_DFF_P_  (.CLK(clk_cfg),
    .D(ack_next),
    .QN(ack_n));
 INVx1_ASAP7_75t_R _6_ (.A(ack_n),
    .Y(ack));
 DFFASRHQNx1_ASAP7_75t_R \cfg_up$_DFF_PN0_  (.CLK(clk_cfg),
    .D(high),
    .RESETN(rst_cfg_n),
    .SETN(high),
    .QN(cfg_up_n));
 INVx1_ASAP7_75t_R _7_ (.A(cfg_up_n),
    .Y(cfg_up));
 AND2x2_ASAP7_75t_R _8_ (.A(request),
    .B(cfg_up),
    .Y(request_seen));
 OR2x2_ASAP7_75t_R _9_ (.A(busy),
    .B(request_seen),
    .Y(busy_hold));
 AND2x2_ASAP7_75t_R _10_ (.A(busy_hold),
    .B(rst_core_n),
    .Y(busy_next));
 DFFHQNx1_ASAP7_75t_R \busy$_DFF_P_  (.CLK(clk_core),
    .D(busy_next),
    .QN(busy_n));
 INVx1_ASAP7_75t_R _11_ (.A(busy_n),
    .Y(busy));
endmodule
