// Netlist of the bad floorplan case: one flop and one inverter
module ted_partition (core_clk, bin_data, corr_valid);
  input core_clk;
  input [0:0] bin_data;
  output corr_valid;
  wire q;
  DFFHQNx1_ASAP7_75t_L u_coef_table_slot_data_0 (.CLK(core_clk), .D(bin_data[0]), .QN(q));
  INVx1_ASAP7_75t_L u_hold_buffer (.A(q), .Y(corr_valid));
endmodule
