// Scheduler state of two engines, cut down for the ECO split tests
module mlse_top (clk);
 input clk;
 wire hold_d, active0_n, active0_copy, active0, active1_n, active1;
 wire request0_d, request1_d, dispatch0_d, dispatch1_d, any_ready, own0_d, own1_d;
 wire ring0_d, ring1_d;

 DFFHQNx1_ASAP7_75t_R \u_scheduler.read_active[0]$_SDFFE_PP0P_ (.CLK(clk), .D(own0_d), .QN(active0_n));
 DFFHQNx1_ASAP7_75t_R \u_scheduler.read_active[1]$_SDFFE_PP0P_ (.CLK(clk), .D(own1_d), .QN(active1_n));
 BUFx2_ASAP7_75t_R u_copy0 (.A(active0_n), .Y(active0_copy));
 INVx1_ASAP7_75t_R u_active0 (.A(active0_copy), .Y(active0));
 INVx1_ASAP7_75t_R u_active1 (.A(active1_n), .Y(active1));

 AND2x2_ASAP7_75t_R u_want0 (.A(active0), .B(hold_d), .Y(request0_d));
 AND2x2_ASAP7_75t_R u_want1 (.A(active1), .B(hold_d), .Y(request1_d));
 NOR2x1_ASAP7_75t_R u_any (.A(active0), .B(active1), .Y(any_ready));
 AND2x2_ASAP7_75t_R u_first (.A(active0_copy), .B(hold_d), .Y(dispatch0_d));
 AND3x1_ASAP7_75t_R u_second (.A(active1_n), .B(active0), .C(hold_d), .Y(dispatch1_d));
 NAND2x1_ASAP7_75t_R u_hold0 (.A(active0_copy), .B(dispatch0_d), .Y(own0_d));
 NAND2x1_ASAP7_75t_R u_hold1 (.A(active1_n), .B(dispatch1_d), .Y(own1_d));
 AND2x2_ASAP7_75t_R u_ring0 (.A(dispatch0_d), .B(any_ready), .Y(ring0_d));
 AND2x2_ASAP7_75t_R u_ring1 (.A(dispatch1_d), .B(any_ready), .Y(ring1_d));

 DFFHQNx1_ASAP7_75t_R \u_scheduler.request[0]$_SDFF_PP0_ (.CLK(clk), .D(request0_d), .QN());
 DFFHQNx1_ASAP7_75t_R \u_scheduler.request[1]$_SDFF_PP0_ (.CLK(clk), .D(request1_d), .QN());
 DFFHQNx1_ASAP7_75t_R \u_scheduler.read_ring[0]$_SDFFE_PP0P_ (.CLK(clk), .D(ring0_d), .QN());
 DFFHQNx1_ASAP7_75t_R \u_scheduler.read_ring[5]$_SDFFE_PP0P_ (.CLK(clk), .D(ring1_d), .QN());
 DFFHQNx1_ASAP7_75t_R \u_scheduler.hold$_DFF_P_ (.CLK(clk), .D(hold_d), .QN(hold_d));
endmodule
