// A top whose tcorr_valid comes from a flop that no reset reaches, written
// by hand to show that the check finds an unknown control output
module ted_top (bin_start, bin_valid, coef_valid, core_clk, core_rst_n, ring_clk, ring_in_frame,
    ring_out_frame, ring_rst_n, scan_en, tcorr_valid, test_mode, bin_data, coef_data, coef_group,
    ring_in_data, ring_out_data, scan_in, scan_out, tcorr_data);
 input bin_start;
 input bin_valid;
 input coef_valid;
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_in_frame;
 output ring_out_frame;
 input ring_rst_n;
 input scan_en;
 output tcorr_valid;
 input test_mode;
 input [767:0] bin_data;
 input [95:0] coef_data;
 input [5:0] coef_group;
 input [7:0] ring_in_data;
 output [7:0] ring_out_data;
 input [8:0] scan_in;
 output [8:0] scan_out;
 output [15:0] tcorr_data;
 wire toggle_qn;

 DFFHQNx1_ASAP7_75t_L toggle (.CLK(core_clk), .D(toggle_qn), .QN(toggle_qn));
 BUFx2_ASAP7_75t_L valid_buffer (.A(toggle_qn), .Y(tcorr_valid));
 TIELOx1_ASAP7_75t_L frame_tie (.L(ring_out_frame));
 assign ring_out_data = 8'b0;
 assign scan_out = 9'b0;
 assign tcorr_data = 16'b0;
endmodule
