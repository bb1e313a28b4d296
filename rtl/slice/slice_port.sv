// Slice M2S and S2M port

module slice_port
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     init_done,

  // beats and finished lines from the segmenter
  output logic                     line_room,
  input  logic                     beat_valid,
  input  logic [3:0]               beat_mask,
  input  logic [BEAT_BITS-1:0]     beat_data,
  input  logic                     line_valid,
  input  logic [SLICE_TAG_W-1:0]   line_tag,
  input  logic [LINE_ADDR_W-1:0]   line_address,

  // line reads from the dequeue engine
  output logic                     request_room,
  input  logic                     read_valid,
  input  logic [SLICE_TAG_W-1:0]   read_tag,
  input  logic [LINE_ADDR_W-1:0]   read_address,

  // M2S Req
  output logic                     m2s_req_offer,
  output logic                     m2s_req_offer_port,
  input  logic                     m2s_req_grant,
  output logic                     m2s_req_valid,
  output logic                     m2s_req_port,
  output logic [SLICE_TAG_W-1:0]   m2s_req_tag,
  output logic [LINE_ADDR_W-1:0]   m2s_req_addr,

  // M2S RwD
  output logic                     m2s_rwd_offer,
  output logic                     m2s_rwd_offer_port,
  input  logic                     m2s_rwd_grant,
  output logic                     m2s_rwd_valid,
  output logic                     m2s_rwd_port,
  output logic [SLICE_TAG_W-1:0]   m2s_rwd_tag,
  output logic [LINE_ADDR_W-1:0]   m2s_rwd_addr,
  output logic [DATA_BITS-1:0]     m2s_rwd_data,

  // S2M
  input  logic                     s2m_ndr_valid,
  input  logic [SLICE_TAG_W-1:0]   s2m_ndr_tag,
  input  logic                     s2m_drs_valid,
  input  logic [SLICE_TAG_W-1:0]   s2m_drs_tag,
  input  logic                     s2m_drs_poison,
  input  logic [DATA_BITS-1:0]     s2m_drs_data,

  // completions and read data
  output logic                     ndr_valid,
  output logic [TRACKER_W-1:0]     ndr_entry,
  output logic                     drs_valid,
  output logic [ROB_SLOT_W-1:0]    drs_slot,
  output logic                     drs_poison,
  output logic [DATA_BITS-1:0]     drs_data
);

  localparam int WRITES = 4;
  localparam int READS = 4;

  // hold write lines until granted, the CXL port given by address bits 0 and 3
  logic [WRITES-1:0][SLICE_TAG_W-1:0]  write_tag;
  logic [WRITES-1:0][LINE_ADDR_W-1:0]  write_address;
  logic [WRITES-1:0][DATA_BITS-1:0]    write_data;
  logic [1:0]                          write_in;
  logic [1:0]                          write_out;
  logic [2:0]                          write_count;
  logic                                write_push;
  logic                                write_grant;

  // assemble the next line in the entry at write_in
  assign line_room = write_count != 3'(WRITES);
  assign write_push = line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_in <= '0;
      write_out <= '0;
      write_count <= '0;
      write_grant <= 1'b0;
      m2s_rwd_offer <= 1'b0;
      m2s_rwd_offer_port <= 1'b0;
      m2s_rwd_valid <= 1'b0;
      m2s_rwd_port <= 1'b0;
    end else begin
      if (write_push) begin
        write_in <= write_in + 2'd1;
      end
      if (write_grant) begin
        write_out <= write_out + 2'd1;
      end
      write_count <= write_count + {2'd0, write_push} - {2'd0, write_grant};
      write_grant <= m2s_rwd_grant;
      m2s_rwd_offer <= write_push;
      m2s_rwd_valid <= write_grant;
      if (write_push) begin
        m2s_rwd_offer_port <= line_address[0] ^ line_address[3];
      end
      if (write_grant) begin
        m2s_rwd_port <= write_address[write_out][0] ^ write_address[write_out][3];
      end
    end
    if (write_grant) begin
      m2s_rwd_tag <= write_tag[write_out];
      m2s_rwd_addr <= write_address[write_out];
    end
  end

  for (genvar w = 0; w < WRITES; w++) begin : g_write
    logic                   entry_clock;
    logic [SLICE_TAG_W-1:0] entry_tag;
    logic [LINE_ADDR_W-1:0] entry_address;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_push && write_in == 2'(w) || test_mode),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= line_tag;
      entry_address <= line_address;
    end

    assign write_tag[w] = entry_tag;
    assign write_address[w] = entry_address;

    // write the line a quarter at a time
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic                 quarter_clock;
      logic [BEAT_BITS-1:0] quarter;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_valid && beat_mask[q] && write_in == 2'(w) || test_mode),
        .scan_en   (scan_en),
        .gated_clk (quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        quarter <= beat_data;
      end

      assign write_data[w][BEAT_BITS*q +: BEAT_BITS] = quarter;
    end
  end

  logic rwd_clock;

  clock_gate u_rwd_gate (
    .clk       (clk),
    .enable    (write_grant || test_mode),
    .scan_en   (scan_en),
    .gated_clk (rwd_clock)
  );

  always_ff @(posedge rwd_clock) begin
    m2s_rwd_data <= write_data[write_out];
  end

  // hold read requests until granted
  logic [READS-1:0][SLICE_TAG_W-1:0]   read_tag_held;
  logic [READS-1:0][LINE_ADDR_W-1:0]   read_address_held;
  logic [1:0]                          read_in;
  logic [1:0]                          read_out;
  logic [2:0]                          read_count;
  logic                                read_grant;

  assign request_room = read_count != 3'(READS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in <= '0;
      read_out <= '0;
      read_count <= '0;
      read_grant <= 1'b0;
      m2s_req_offer <= 1'b0;
      m2s_req_offer_port <= 1'b0;
      m2s_req_valid <= 1'b0;
      m2s_req_port <= 1'b0;
    end else begin
      if (read_valid) begin
        read_in <= read_in + 2'd1;
      end
      if (read_grant) begin
        read_out <= read_out + 2'd1;
      end
      read_count <= read_count + {2'd0, read_valid} - {2'd0, read_grant};
      read_grant <= m2s_req_grant;
      m2s_req_offer <= read_valid;
      m2s_req_valid <= read_grant;
      if (read_valid) begin
        m2s_req_offer_port <= read_address[0] ^ read_address[3];
      end
      if (read_grant) begin
        m2s_req_port <= read_address_held[read_out][0] ^ read_address_held[read_out][3];
      end
    end
    if (read_grant) begin
      m2s_req_tag <= read_tag_held[read_out];
      m2s_req_addr <= read_address_held[read_out];
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_read
    logic                   entry_clock;
    logic [SLICE_TAG_W-1:0] entry_tag;
    logic [LINE_ADDR_W-1:0] entry_address;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid && read_in == r || test_mode),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= read_tag;
      entry_address <= read_address;
    end

    assign read_tag_held[r] = entry_tag;
    assign read_address_held[r] = entry_address;
  end

  // register the S2M inputs
  logic                    ndr_valid_held;
  logic [SLICE_TAG_W-1:0]  ndr_tag_held;
  logic                    drs_valid_held;
  logic [SLICE_TAG_W-1:0]  drs_tag_held;
  logic                    drs_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_valid_held <= 1'b0;
      drs_valid_held <= 1'b0;
    end else begin
      ndr_valid_held <= s2m_ndr_valid;
      drs_valid_held <= s2m_drs_valid;
    end
    ndr_tag_held <= s2m_ndr_tag;
    drs_tag_held <= s2m_drs_tag;
    drs_poison <= s2m_drs_poison;
  end

  clock_gate u_drs_gate (
    .clk       (clk),
    .enable    (s2m_drs_valid || test_mode),
    .scan_en   (scan_en),
    .gated_clk (drs_clock)
  );

  always_ff @(posedge drs_clock) begin
    drs_data <= s2m_drs_data;
  end

  // Route by the read bit of the tag. Responses before initialization ends are dropped.
  assign ndr_valid = ndr_valid_held && init_done && !ndr_tag_held[SLICE_TAG_W-1];
  assign ndr_entry = ndr_tag_held[LINE_W+TRACKER_W-1:LINE_W];
  assign drs_valid = drs_valid_held && init_done && drs_tag_held[SLICE_TAG_W-1];
  assign drs_slot = drs_tag_held[ROB_SLOT_W-1:0];

  // Start the checks after the first reset of four cycles, because the state before it is arbitrary, and a reset
  // that arrives through registers can first show a short pulse of their starting values.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  // check that the top grants only offered lines
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write_grant) begin
      assert (write_count != 3'd0);
    end
    if (reset_seen && rst_n && read_grant) begin
      assert (read_count != 3'd0);
    end
  end

endmodule
