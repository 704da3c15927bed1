module small_control (clk,
    rst,
    start,
    busy,
    done,
    clk_slow,
    rst_slow_n,
    request,
    ack);
 input clk;
 input rst;
 input start;
 output busy;
 output done;
 input clk_slow;
 input rst_slow_n;
 input request;
 output ack;

 wire rst_n;
 wire busy_n;
 wire busy_next;
 wire busy_hold;
 wire done_n;
 wire done_set;
 wire done_hold;
 wire done_next;
 wire ack_n;
 wire ack_hold;
 wire ack_next;

 INVx1_ASAP7_75t_R _1_ (.A(rst),
    .Y(rst_n));
 OR2x2_ASAP7_75t_R _2_ (.A(start),
    .B(busy),
    .Y(busy_hold));
 AND2x2_ASAP7_75t_R _3_ (.A(busy_hold),
    .B(rst_n),
    .Y(busy_next));
 DFFHQNx1_ASAP7_75t_R \busy$_DFF_P_  (.CLK(clk),
    .D(busy_next),
    .QN(busy_n));
 INVx1_ASAP7_75t_R _4_ (.A(busy_n),
    .Y(busy));
 AND2x2_ASAP7_75t_L _5_ (.A(busy),
    .B(start),
    .Y(done_set));
 OR2x2_ASAP7_75t_R _6_ (.A(done),
    .B(done_set),
    .Y(done_hold));
 AND2x2_ASAP7_75t_R _7_ (.A(done_hold),
    .B(rst_n),
    .Y(done_next));
 DFFHQNx1_ASAP7_75t_R \done$_DFF_P_  (.CLK(clk),
    .D(done_next),
    .QN(done_n));
 INVx1_ASAP7_75t_R _8_ (.A(done_n),
    .Y(done));
 OR2x2_ASAP7_75t_R _9_ (.A(ack),
    .B(request),
    .Y(ack_hold));
 AND2x2_ASAP7_75t_R _10_ (.A(ack_hold),
    .B(rst_slow_n),
    .Y(ack_next));
 DFFHQNx1_ASAP7_75t_SL \ack$_DFF_P_  (.CLK(clk_slow),
    .D(ack_next),
    .QN(ack_n));
 INVx1_ASAP7_75t_R _11_ (.A(ack_n),
    .Y(ack));
endmodule
