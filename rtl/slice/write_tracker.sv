// Write tracker

module write_tracker
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  // entry per allocated cell
  output logic                     entry_available,
  output logic [TRACKER_W-1:0]     open_entry,
  input  logic                     open_valid,

  // line writes and their completions
  input  logic                     issue_valid,
  input  logic [TRACKER_W-1:0]     issue_entry,
  input  logic                     ndr_valid,
  input  logic [TRACKER_W-1:0]     ndr_entry,

  // cell closed by the segmenter with its last line write
  input  logic                     close_valid,
  input  logic [TRACKER_W-1:0]     close_entry,
  input  logic [CELL_W-1:0]        close_cell,
  input  logic [QUEUE_W-1:0]       close_queue,
  input  logic [9:0]               close_desc,
  input  logic                     close_drop,

  // completed cells in arrival order
  output logic                     append_valid,
  input  logic                     append_ready,
  output logic [QUEUE_W-1:0]       append_queue,
  output logic [CELL_W-1:0]        append_cell,
  output logic [9:0]               append_desc,
  output logic                     drop_valid,
  input  logic                     drop_ready
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  // hold the entries
  logic [ENTRIES-1:0][CELL_W-1:0]     entry_cell;
  logic [ENTRIES-1:0][QUEUE_W-1:0]    entry_queue;
  logic [ENTRIES-1:0][9:0]            entry_desc;
  logic [ENTRIES-1:0]                 entry_drop;
  logic [ENTRIES-1:0]                 entry_closed;
  logic [ENTRIES-1:0][3:0]            entry_outstanding;
  logic [ENTRIES-1:0]                 entry_done;

  // keep a wrap bit above the entry number in each ring index
  logic [TRACKER_W:0]                 write_index;
  logic [TRACKER_W:0]                 check_index;
  logic [TRACKER_W:0]                 retire_index;
  logic [TRACKER_W:0]                 release_end;
  logic [TRACKER_W-1:0]               check_entry;
  logic [TRACKER_W-1:0]               retire_entry;
  logic                               release_active;
  logic                               release_drop;
  logic [QUEUE_W-1:0]                 release_queue;
  logic                               retire;

  assign entry_available = write_index != {!retire_index[TRACKER_W], retire_index[TRACKER_W-1:0]};
  assign open_entry = write_index[TRACKER_W-1:0];
  assign check_entry = check_index[TRACKER_W-1:0];
  assign retire_entry = retire_index[TRACKER_W-1:0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_done[e] = entry_closed[e] && entry_outstanding[e] == 4'd0;
    end
  end

  // count outstanding line writes and mark closed cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_closed <= '0;
      entry_outstanding <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic up;
        logic down;
        up = issue_valid && issue_entry == e[TRACKER_W-1:0];
        down = ndr_valid && ndr_entry == e[TRACKER_W-1:0];
        if (up && !down) begin
          entry_outstanding[e] <= entry_outstanding[e] + 4'd1;
        end else if (down && !up) begin
          entry_outstanding[e] <= entry_outstanding[e] - 4'd1;
        end
        if (close_valid && close_entry == e[TRACKER_W-1:0]) begin
          entry_closed[e] <= 1'b1;
        end else if (retire && retire_entry == e[TRACKER_W-1:0]) begin
          entry_closed[e] <= 1'b0;
        end
      end
    end
  end

  // write the cell record once at close, on its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                entry_clock;
    logic [CELL_W-1:0]   cell_held;
    logic [QUEUE_W-1:0]  queue_held;
    logic [9:0]          desc_held;
    logic                drop_held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (close_valid && close_entry == e || test_mode),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      cell_held <= close_cell;
      queue_held <= close_queue;
      desc_held <= close_desc;
      drop_held <= close_drop;
    end

    assign entry_cell[e] = cell_held;
    assign entry_queue[e] = queue_held;
    assign entry_desc[e] = desc_held;
    assign entry_drop[e] = drop_held;
  end

  // Step past a done entry only once a later entry exists, because an oversize drop closes
  // the last cell again with the end of packet.
  logic check_step;
  logic check_end;

  assign check_step = !release_active && check_index != write_index && entry_done[check_entry]
                      && (entry_desc[check_entry][9] || check_index + 1'b1 != write_index);
  assign check_end = entry_desc[check_entry][9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      check_index <= '0;
      retire_index <= '0;
      release_active <= 1'b0;
    end else begin
      if (open_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (check_step) begin
        check_index <= check_index + 1'b1;
        if (check_end) begin
          release_active <= 1'b1;
        end
      end
      if (retire) begin
        retire_index <= retire_index + 1'b1;
        if (retire_index == release_end) begin
          release_active <= 1'b0;
        end
      end
    end
    if (check_step && check_end) begin
      release_end <= check_index;
      release_drop <= entry_drop[check_entry];
      release_queue <= entry_queue[check_entry];
    end
  end

  // hand cells on through registers shared by appends and drops
  logic out_free;

  assign out_free = !(append_valid && !append_ready) && !(drop_valid && !drop_ready);
  assign retire = release_active && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else if (out_free) begin
      append_valid <= retire && !release_drop;
      drop_valid <= retire && release_drop;
    end
    if (retire) begin
      append_queue <= release_queue;
      append_cell <= entry_cell[retire_entry];
      append_desc <= entry_desc[retire_entry];
    end
  end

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

  // check that a completion matches an outstanding line write
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && ndr_valid) begin
      assert (entry_outstanding[ndr_entry] != 4'd0);
    end
  end

endmodule
