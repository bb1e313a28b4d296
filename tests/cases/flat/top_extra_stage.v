// Top with five stages from the slice to the CXL pin

module tejat_qm (clk, cxl0_m2s_req_valid, cxl0_s2m_ndr_valid);
  input clk;
  output cxl0_m2s_req_valid;
  input cxl0_s2m_ndr_valid;
  wire slice_valid;
  wire [4:0] east_n;
  wire [4:0] east;
  wire [3:0] west_n;
  wire [3:0] west;

  qm_slice u_slice0 (.clk(clk), .m2s_req_valid(slice_valid), .s2m_ndr_valid(west[3]));

  // eastbound, one padding stage too many
  DFFHQNx1_ASAP7_75t_L \g_station[0].u_station.g_merge[0].u_req_stage.out_valid$_DFF_P_  (.CLK(clk), .D(slice_valid), .QN(east_n[0]));
  INVx1_ASAP7_75t_L _001_ (.A(east_n[0]), .Y(east[0]));
  DFFHQNx1_ASAP7_75t_L \g_station[1].u_station.g_merge[0].u_req_stage.out_valid$_DFF_P_  (.CLK(clk), .D(east[0]), .QN(east_n[1]));
  INVx1_ASAP7_75t_L _002_ (.A(east_n[1]), .Y(east[1]));
  DFFHQNx1_ASAP7_75t_L \g_station[2].u_station.g_pad[0].g_port[0].u_req_stage.out_valid$_DFF_P_  (.CLK(clk), .D(east[1]), .QN(east_n[2]));
  INVx1_ASAP7_75t_L _003_ (.A(east_n[2]), .Y(east[2]));
  DFFHQNx1_ASAP7_75t_L \g_station[2].u_station.g_merge[0].u_req_stage.out_valid$_DFF_P_  (.CLK(clk), .D(east[2]), .QN(east_n[3]));
  INVx1_ASAP7_75t_L _004_ (.A(east_n[3]), .Y(east[3]));
  DFFHQNx1_ASAP7_75t_L \u_cxl_port0.u_req_out.out_valid$_DFF_P_  (.CLK(clk), .D(east[3]), .QN(east_n[4]));
  INVx1_ASAP7_75t_L _005_ (.A(east_n[4]), .Y(cxl0_m2s_req_valid));

  // westbound, four stages
  DFFHQNx1_ASAP7_75t_L \u_cxl_port0.u_ndr_skid.entry_0[0]$_DFF_P_  (.CLK(clk), .D(cxl0_s2m_ndr_valid), .QN(west_n[0]));
  INVx1_ASAP7_75t_L _006_ (.A(west_n[0]), .Y(west[0]));
  DFFHQNx1_ASAP7_75t_L \g_station[2].u_station.g_lane[0].u_ndr_stage.out_valid$_DFF_P_  (.CLK(clk), .D(west[0]), .QN(west_n[1]));
  INVx1_ASAP7_75t_L _007_ (.A(west_n[1]), .Y(west[1]));
  DFFHQNx1_ASAP7_75t_L \g_station[1].u_station.g_lane[0].u_ndr_stage.out_valid$_DFF_P_  (.CLK(clk), .D(west[1]), .QN(west_n[2]));
  INVx1_ASAP7_75t_L _008_ (.A(west_n[2]), .Y(west[2]));
  DFFHQNx1_ASAP7_75t_L \g_station[0].u_station.g_lane[0].u_ndr_stage.out_valid$_DFF_P_  (.CLK(clk), .D(west[2]), .QN(west_n[3]));
  INVx1_ASAP7_75t_L _009_ (.A(west_n[3]), .Y(west[3]));
endmodule
