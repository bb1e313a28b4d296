// Queue manager slice

module qm_slice
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // Interlaken RX
  input  logic                     rx_valid,
  output logic                     rx_ready,
  input  logic                     rx_sop,
  input  logic                     rx_eop,
  input  logic [EMPTY_W-1:0]       rx_empty,
  input  logic [QUEUE_W-1:0]       rx_queue,
  input  logic [BEAT_BITS-1:0]     rx_data,

  // Interlaken TX
  output logic                     tx_valid,
  input  logic                     tx_ready,
  output logic                     tx_sop,
  output logic                     tx_eop,
  output logic [EMPTY_W-1:0]       tx_empty,
  output logic [QUEUE_W-1:0]       tx_queue,
  output logic [BEAT_BITS-1:0]     tx_data,
  output logic                     tx_error,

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

  // S2M NDR
  input  logic                     s2m_ndr_valid,
  input  logic [SLICE_TAG_W-1:0]   s2m_ndr_tag,

  // S2M DRS
  input  logic                     s2m_drs_valid,
  input  logic [SLICE_TAG_W-1:0]   s2m_drs_tag,
  input  logic                     s2m_drs_poison,
  input  logic [DATA_BITS-1:0]     s2m_drs_data,

  // register bus
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [REG_DATA_W-1:0]    cfg_wdata,
  output logic                     cfg_ack,
  output logic [REG_DATA_W-1:0]    cfg_rdata
);

  localparam int DESC_W = 10;

  // tie off the scan outputs until the flow stitches the chains
  assign scan_out = '0;

  // Register the reset at its pin and give each unit a copy of its own, so that no path
  // from the pin fans out to the whole slice. Units see the reset two cycles late, which
  // the top covers, since it gates rx_ready, rx_valid, tx_valid and tx_ready itself and
  // resets every stage behind the M2S outputs.
  logic pin_rst_n;
  logic segmenter_rst_n;
  logic allocator_rst_n;
  logic tracker_rst_n;
  logic table_rst_n;
  logic link_rst_n;
  logic engine_rst_n;
  logic reorder_rst_n;
  logic port_rst_n;
  logic regs_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    segmenter_rst_n <= pin_rst_n;
    allocator_rst_n <= pin_rst_n;
    tracker_rst_n <= pin_rst_n;
    table_rst_n <= pin_rst_n;
    link_rst_n <= pin_rst_n;
    engine_rst_n <= pin_rst_n;
    reorder_rst_n <= pin_rst_n;
    port_rst_n <= pin_rst_n;
    regs_rst_n <= pin_rst_n;
  end

  // wait for both memories to initialize
  logic init_done;
  logic free_list_ready;
  logic link_ready;

  assign init_done = free_list_ready && link_ready;

  // connect the units
  logic [QUEUES-1:0]        queue_ready;
  logic [QUEUES-1:0]        queue_fast;
  logic [QUEUES-1:0]        queue_stopped;
  logic [QUEUES-1:0]        queue_below;
  logic [QUEUES-1:0]        queue_below_after;
  logic [13:0]              free_cells;

  logic                     cell_valid;
  logic [CELL_W-1:0]        free_cell;
  logic                     cell_take;
  logic [QUEUE_W-1:0]       alloc_queue;
  logic                     entry_available;
  logic [TRACKER_W-1:0]     open_entry;
  logic                     open_valid;

  logic                     close_valid;
  logic [TRACKER_W-1:0]     close_entry;
  logic [CELL_W-1:0]        close_cell;
  logic [QUEUE_W-1:0]       close_queue;
  logic [DESC_W-1:0]        close_desc;
  logic                     close_drop;
  logic                     issue_valid;
  logic [TRACKER_W-1:0]     issue_entry;

  logic                     line_room;
  logic                     beat_valid;
  logic [3:0]               beat_mask;
  logic [BEAT_BITS-1:0]     beat_data;
  logic                     line_valid;
  logic [SLICE_TAG_W-1:0]   line_tag;
  logic [LINE_ADDR_W-1:0]   line_address;

  logic                     ndr_valid;
  logic [TRACKER_W-1:0]     ndr_entry;
  logic                     drs_valid;
  logic [ROB_SLOT_W-1:0]    drs_slot;
  logic                     drs_poison;
  logic [DATA_BITS-1:0]     drs_data;

  logic                     append_valid;
  logic                     append_ready;
  logic [QUEUE_W-1:0]       append_queue;
  logic [CELL_W-1:0]        append_cell;
  logic [DESC_W-1:0]        append_desc;
  logic                     drop_valid;
  logic                     drop_ready;

  logic                     release_valid;
  logic                     release_ready;
  logic [CELL_W-1:0]        release_cell;
  logic [QUEUE_W-1:0]       release_queue;
  logic                     freed_valid;
  logic [QUEUE_W-1:0]       freed_queue;

  logic                     pop_valid;
  logic [QUEUE_W-1:0]       pop_queue;
  logic                     pop_done;
  logic                     pop_hit;
  logic                     pop_last;
  logic [CELL_W-1:0]        pop_cell;
  logic [DESC_W-1:0]        pop_desc;

  logic                     link_read_valid;
  logic [CELL_W-1:0]        link_read_pointer;
  logic [31:0]              link_read_codeword;
  logic                     link_write_valid;
  logic                     link_write_ready;
  logic [CELL_W-1:0]        link_write_pointer;
  logic [22:0]              link_write_payload;

  logic                     slot_available;
  logic [ROB_SLOT_W-1:0]    slot;
  logic                     request_room;
  logic                     read_valid;
  logic [SLICE_TAG_W-1:0]   read_tag;
  logic [LINE_ADDR_W-1:0]   read_address;
  logic                     read_sop;
  logic                     read_eop;
  logic                     read_error;
  logic [5:0]               read_bytes;
  logic                     read_cell_end;
  logic [QUEUE_W-1:0]       read_queue;

  logic                     config_write;
  logic [QUEUE_W-1:0]       config_queue;
  logic [13:0]              config_threshold;
  logic                     config_group;
  logic [QUEUE_W-1:0]       status_queue;
  logic [13:0]              status_threshold;
  logic                     status_group;
  logic [13:0]              status_count;

  logic [1:0]               inject_link;
  logic                     inject_link_used;
  logic                     inject_parity;
  logic                     inject_parity_used;

  logic                     count_queue_range;
  logic                     count_stopped;
  logic                     count_threshold;
  logic                     count_reserve;
  logic                     count_oversize;
  logic                     count_framing;
  logic                     count_admitted;
  logic                     count_sent;
  logic                     link_corrected;
  logic                     link_uncorrectable;
  logic                     count_poisoned;
  logic                     parity_discard;

  // enqueue
  segmenter u_segmenter (
    .clk               (clk),
    .rst_n             (segmenter_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .init_done         (init_done),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_sop            (rx_sop),
    .rx_eop            (rx_eop),
    .rx_empty          (rx_empty),
    .rx_queue          (rx_queue),
    .rx_data           (rx_data),
    .queue_stopped     (queue_stopped),
    .queue_below       (queue_below),
    .queue_below_after (queue_below_after),
    .free_cells        (free_cells),
    .cell_valid        (cell_valid),
    .free_cell         (free_cell),
    .cell_take         (cell_take),
    .alloc_queue       (alloc_queue),
    .entry_available   (entry_available),
    .open_entry        (open_entry),
    .open_valid        (open_valid),
    .close_valid       (close_valid),
    .close_entry       (close_entry),
    .close_cell        (close_cell),
    .close_queue       (close_queue),
    .close_desc        (close_desc),
    .close_drop        (close_drop),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .line_room         (line_room),
    .beat_valid        (beat_valid),
    .beat_mask         (beat_mask),
    .beat_data         (beat_data),
    .line_valid        (line_valid),
    .line_tag          (line_tag),
    .line_address      (line_address),
    .count_queue_range (count_queue_range),
    .count_stopped     (count_stopped),
    .count_threshold   (count_threshold),
    .count_reserve     (count_reserve),
    .count_oversize    (count_oversize),
    .count_framing     (count_framing),
    .count_admitted    (count_admitted)
  );

  allocator u_allocator (
    .clk            (clk),
    .rst_n          (allocator_rst_n),
    .init_done      (free_list_ready),
    .cell_valid     (cell_valid),
    .free_cell      (free_cell),
    .cell_take      (cell_take),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_cell   (release_cell),
    .release_queue  (release_queue),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_cell      (append_cell),
    .drop_queue     (append_queue),
    .freed_valid    (freed_valid),
    .freed_queue    (freed_queue),
    .free_cells     (free_cells),
    .inject_parity  (inject_parity),
    .inject_used    (inject_parity_used),
    .parity_discard (parity_discard)
  );

  write_tracker u_write_tracker (
    .clk             (clk),
    .rst_n           (tracker_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .entry_available (entry_available),
    .open_entry      (open_entry),
    .open_valid      (open_valid),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .ndr_valid       (ndr_valid),
    .ndr_entry       (ndr_entry),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .close_cell      (close_cell),
    .close_queue     (close_queue),
    .close_desc      (close_desc),
    .close_drop      (close_drop),
    .append_valid    (append_valid),
    .append_ready    (append_ready),
    .append_queue    (append_queue),
    .append_cell     (append_cell),
    .append_desc     (append_desc),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready)
  );

  // keep the queues
  queue_table u_queue_table (
    .clk                (clk),
    .rst_n              (table_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .pop_valid          (pop_valid),
    .pop_queue          (pop_queue),
    .pop_done           (pop_done),
    .pop_hit            (pop_hit),
    .pop_last           (pop_last),
    .pop_cell           (pop_cell),
    .pop_desc           (pop_desc),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_queue       (append_queue),
    .append_cell        (append_cell),
    .append_desc        (append_desc),
    .link_read_valid    (link_read_valid),
    .link_read_pointer  (link_read_pointer),
    .link_read_codeword (link_read_codeword),
    .link_write_valid   (link_write_valid),
    .link_write_ready   (link_write_ready),
    .link_write_pointer (link_write_pointer),
    .link_write_payload (link_write_payload),
    .alloc_valid        (cell_take),
    .alloc_queue        (alloc_queue),
    .free_valid         (freed_valid),
    .free_queue         (freed_queue),
    .config_write       (config_write),
    .config_queue       (config_queue),
    .config_threshold   (config_threshold),
    .config_group       (config_group),
    .status_queue       (status_queue),
    .status_threshold   (status_threshold),
    .status_group       (status_group),
    .status_count       (status_count),
    .queue_ready        (queue_ready),
    .queue_fast         (queue_fast),
    .queue_stopped      (queue_stopped),
    .queue_below        (queue_below),
    .queue_below_after  (queue_below_after),
    .link_corrected     (link_corrected),
    .link_uncorrectable (link_uncorrectable)
  );

  link_memory u_link_memory (
    .clk           (clk),
    .rst_n         (link_rst_n),
    .init_done     (link_ready),
    .read_valid    (link_read_valid),
    .read_pointer  (link_read_pointer),
    .read_codeword (link_read_codeword),
    .write_valid   (link_write_valid),
    .write_ready   (link_write_ready),
    .write_pointer (link_write_pointer),
    .write_payload (link_write_payload),
    .inject_flip   (inject_link),
    .inject_used   (inject_link_used)
  );

  // dequeue
  dequeue_engine u_dequeue_engine (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .queue_ready    (queue_ready),
    .queue_fast     (queue_fast),
    .pop_valid      (pop_valid),
    .pop_queue      (pop_queue),
    .pop_done       (pop_done),
    .pop_hit        (pop_hit),
    .pop_last       (pop_last),
    .pop_cell       (pop_cell),
    .pop_desc       (pop_desc),
    .slot_available (slot_available),
    .slot           (slot),
    .request_room   (request_room),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_address   (read_address),
    .read_sop       (read_sop),
    .read_eop       (read_eop),
    .read_error     (read_error),
    .read_bytes     (read_bytes),
    .read_cell_end  (read_cell_end),
    .read_queue     (read_queue)
  );

  reorder_buffer u_reorder_buffer (
    .clk            (clk),
    .rst_n          (reorder_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .slot_available (slot_available),
    .slot           (slot),
    .read_valid     (read_valid),
    .read_cell      (read_address[LINE_ADDR_W-1:LINE_W]),
    .read_sop       (read_sop),
    .read_eop       (read_eop),
    .read_error     (read_error),
    .read_bytes     (read_bytes),
    .read_cell_end  (read_cell_end),
    .read_queue     (read_queue),
    .drs_valid      (drs_valid),
    .drs_slot       (drs_slot),
    .drs_poison     (drs_poison),
    .drs_data       (drs_data),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_empty       (tx_empty),
    .tx_queue       (tx_queue),
    .tx_data        (tx_data),
    .tx_error       (tx_error),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_cell   (release_cell),
    .release_queue  (release_queue),
    .count_poisoned (count_poisoned),
    .count_sent     (count_sent)
  );

  // buffer the CXL messages
  slice_port u_slice_port (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .init_done          (init_done),
    .line_room          (line_room),
    .beat_valid         (beat_valid),
    .beat_mask          (beat_mask),
    .beat_data          (beat_data),
    .line_valid         (line_valid),
    .line_tag           (line_tag),
    .line_address       (line_address),
    .request_room       (request_room),
    .read_valid         (read_valid),
    .read_tag           (read_tag),
    .read_address       (read_address),
    .m2s_req_offer      (m2s_req_offer),
    .m2s_req_offer_port (m2s_req_offer_port),
    .m2s_req_grant      (m2s_req_grant),
    .m2s_req_valid      (m2s_req_valid),
    .m2s_req_port       (m2s_req_port),
    .m2s_req_tag        (m2s_req_tag),
    .m2s_req_addr       (m2s_req_addr),
    .m2s_rwd_offer      (m2s_rwd_offer),
    .m2s_rwd_offer_port (m2s_rwd_offer_port),
    .m2s_rwd_grant      (m2s_rwd_grant),
    .m2s_rwd_valid      (m2s_rwd_valid),
    .m2s_rwd_port       (m2s_rwd_port),
    .m2s_rwd_tag        (m2s_rwd_tag),
    .m2s_rwd_addr       (m2s_rwd_addr),
    .m2s_rwd_data       (m2s_rwd_data),
    .s2m_ndr_valid      (s2m_ndr_valid),
    .s2m_ndr_tag        (s2m_ndr_tag),
    .s2m_drs_valid      (s2m_drs_valid),
    .s2m_drs_tag        (s2m_drs_tag),
    .s2m_drs_poison     (s2m_drs_poison),
    .s2m_drs_data       (s2m_drs_data),
    .ndr_valid          (ndr_valid),
    .ndr_entry          (ndr_entry),
    .drs_valid          (drs_valid),
    .drs_slot           (drs_slot),
    .drs_poison         (drs_poison),
    .drs_data           (drs_data)
  );

  // serve the registers
  slice_regs u_slice_regs (
    .clk                (clk),
    .rst_n              (regs_rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .init_done          (init_done),
    .free_cells         (free_cells),
    .queue_stopped      (queue_stopped),
    .config_write       (config_write),
    .config_queue       (config_queue),
    .config_threshold   (config_threshold),
    .config_group       (config_group),
    .status_queue       (status_queue),
    .status_threshold   (status_threshold),
    .status_group       (status_group),
    .status_count       (status_count),
    .inject_link        (inject_link),
    .inject_link_used   (inject_link_used),
    .inject_parity      (inject_parity),
    .inject_parity_used (inject_parity_used),
    .events             ({parity_discard, count_poisoned, link_uncorrectable, link_corrected,
                          count_sent, count_admitted, count_framing, count_oversize,
                          count_reserve, count_threshold, count_stopped, count_queue_range})
  );

endmodule
