// Slice with two more stages in the head advance

module qm_slice (clk, m2s_req_valid, s2m_ndr_valid);
  input clk;
  output m2s_req_valid;
  input s2m_ndr_valid;
  wire next_head_n;
  wire next_head;
  wire entry_n;
  wire entry;
  wire [127:0] word;
  wire held_n;
  wire selected_n;
  wire codeword_n;
  wire codeword;
  wire valid_n;
  wire ndr_n;

  // queue table, next head and the entry read
  DFFHQNx1_ASAP7_75t_L \u_queue_table.g_queue[0].next_cell_held[0]$_DFF_P_  (.CLK(clk), .D(codeword), .QN(next_head_n));
  INVx1_ASAP7_75t_L _001_ (.A(next_head_n), .Y(next_head));
  DFFHQNx1_ASAP7_75t_L \u_queue_table.a1_entry[0]$_DFF_P_  (.CLK(clk), .D(next_head), .QN(entry_n));
  INVx1_ASAP7_75t_L _002_ (.A(entry_n), .Y(entry));

  // link memory read, held twice before the select
  fakeram_256x128 \u_link_memory.g_bank[0].u_sram.u_macro  (.clk(clk), .ce_in(entry), .we_in(1'b0),
    .addr_in({7'b0000000, entry}), .rd_out(word));
  DFFHQNx1_ASAP7_75t_L \u_link_memory.read_held[0]$_DFF_P_  (.CLK(clk), .D(word[0]), .QN(held_n));
  DFFHQNx1_ASAP7_75t_L \u_link_memory.read_selected[0]$_DFF_P_  (.CLK(clk), .D(held_n), .QN(selected_n));
  DFFHQNx1_ASAP7_75t_L \u_link_memory.read_codeword[0]$_DFF_P_  (.CLK(clk), .D(selected_n), .QN(codeword_n));
  INVx1_ASAP7_75t_L _003_ (.A(codeword_n), .Y(codeword));

  // port registers
  DFFHQNx1_ASAP7_75t_L \u_slice_port.m2s_req_valid$_DFF_P_  (.CLK(clk), .D(entry), .QN(valid_n));
  INVx1_ASAP7_75t_L _004_ (.A(valid_n), .Y(m2s_req_valid));
  DFFHQNx1_ASAP7_75t_L \u_slice_port.ndr_valid$_DFF_P_  (.CLK(clk), .D(s2m_ndr_valid), .QN(ndr_n));
endmodule
