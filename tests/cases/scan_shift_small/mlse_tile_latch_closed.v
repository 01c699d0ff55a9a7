// ============================================================================
// mlse_tile_latch_closed.v: chain 2 through a lock-up latch that never opens
// ============================================================================

module mlse_tile (clk, rst_n, smp_step, smp_load, smp_start, smp_data, cfg_taps,
                  srv_valid, srv_start, srv_data, srv_best, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input smp_step;
 input smp_load;
 input smp_start;
 input [55:0] smp_data;
 input [47:0] cfg_taps;
 output srv_valid;
 output srv_start;
 output [15:0] srv_data;
 output [1:0] srv_best;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q1_0;
 wire q1_1;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire q2_3;
 wire q3_0;
 wire lockup_2_0;

 SDFHx1_ASAP7_75t_L \flop_q[0][0]$_DFF_P_  (.CLK(clk), .D(smp_data[0]), .QN(q0_0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \flop_q[0][1]$_DFF_P_  (.CLK(clk), .D(smp_data[1]), .QN(q0_1), .SE(scan_en), .SI(q0_0));
 SDFHx1_ASAP7_75t_L \flop_q[0][2]$_DFF_P_  (.CLK(clk), .D(smp_data[2]), .QN(q0_2), .SE(scan_en), .SI(q0_1));
 SDFHx1_ASAP7_75t_L \flop_q[1][0]$_DFF_P_  (.CLK(clk), .D(smp_data[3]), .QN(q1_0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \flop_q[1][1]$_DFF_P_  (.CLK(clk), .D(smp_data[4]), .QN(q1_1), .SE(scan_en), .SI(q1_0));
 SDFHx1_ASAP7_75t_L \flop_q[2][0]$_DFF_P_  (.CLK(clk), .D(smp_data[5]), .QN(q2_0), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \flop_q[2][1]$_DFF_P_  (.CLK(clk), .D(smp_data[6]), .QN(q2_1), .SE(scan_en), .SI(q2_0));
 DLLx1_ASAP7_75t_L scan_lockup_2_0 (.CLK(1'b1), .D(q2_1), .Q(lockup_2_0));
 SDFHx1_ASAP7_75t_L \flop_q[2][2]$_DFF_P_  (.CLK(clk), .D(smp_data[7]), .QN(q2_2), .SE(scan_en), .SI(lockup_2_0));
 SDFHx1_ASAP7_75t_L \flop_q[2][3]$_DFF_P_  (.CLK(clk), .D(smp_data[8]), .QN(q2_3), .SE(scan_en), .SI(q2_2));
 SDFHx1_ASAP7_75t_L \flop_q[3][0]$_DFF_P_  (.CLK(clk), .D(smp_data[9]), .QN(q3_0), .SE(scan_en), .SI(scan_in[3]));

 assign scan_out[0] = q0_2;
 assign scan_out[1] = q1_1;
 assign scan_out[2] = q2_3;
 assign scan_out[3] = q3_0;
 assign srv_valid = 1'b0;
 assign srv_start = 1'b0;
 assign srv_data = 16'h0;
 assign srv_best = 2'b00;
endmodule
