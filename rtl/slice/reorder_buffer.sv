// Reorder buffer and TX formatter

module reorder_buffer
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  // slot allocation by the dequeue engine
  output logic                     slot_available,
  output logic [ROB_SLOT_W-1:0]    slot,
  input  logic                     read_valid,
  input  logic [CELL_W-1:0]        read_cell,
  input  logic                     read_sop,
  input  logic                     read_eop,
  input  logic                     read_error,
  input  logic [5:0]               read_bytes,
  input  logic                     read_cell_end,
  input  logic [QUEUE_W-1:0]       read_queue,

  // read data
  input  logic                     drs_valid,
  input  logic [ROB_SLOT_W-1:0]    drs_slot,
  input  logic                     drs_poison,
  input  logic [DATA_BITS-1:0]     drs_data,

  // Interlaken TX
  output logic                     tx_valid,
  input  logic                     tx_ready,
  output logic                     tx_sop,
  output logic                     tx_eop,
  output logic [EMPTY_W-1:0]       tx_empty,
  output logic [QUEUE_W-1:0]       tx_queue,
  output logic [BEAT_BITS-1:0]     tx_data,
  output logic                     tx_error,

  // cells whose last line has left
  output logic                     release_valid,
  input  logic                     release_ready,
  output logic [CELL_W-1:0]        release_cell,
  output logic [QUEUE_W-1:0]       release_queue,

  // events
  output logic                     count_poisoned,
  output logic                     count_sent
);

  localparam int SLOTS = ROB_SLOTS;

  typedef struct packed {
    logic               sop;
    logic               eop;
    logic               error;
    logic [5:0]         bytes;
    logic               cell_end;
    logic [CELL_W-1:0]  cell_pointer;
    logic [QUEUE_W-1:0] queue_number;
  } meta_t;

  // allocate and release slots in a ring
  logic [ROB_SLOT_W-1:0]  release_slot;
  logic [ROB_SLOT_W:0]    used;
  logic                   fetch;
  meta_t [SLOTS-1:0]      meta;
  logic [SLOTS-1:0]       arrived;
  logic [SLOTS-1:0]       poisoned;

  assign slot_available = used != (ROB_SLOT_W + 1)'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      release_slot <= '0;
      used <= '0;
    end else begin
      if (read_valid) begin
        slot <= slot + 1'b1;
      end
      if (fetch) begin
        release_slot <= release_slot + 1'b1;
      end
      used <= used + {{ROB_SLOT_W{1'b0}}, read_valid} - {{ROB_SLOT_W{1'b0}}, fetch};
    end
  end

  // store the slot records, each on its own clock gate
  meta_t issued;

  assign issued.sop = read_sop;
  assign issued.eop = read_eop;
  assign issued.error = read_error;
  assign issued.bytes = read_bytes;
  assign issued.cell_end = read_cell_end;
  assign issued.cell_pointer = read_cell;
  assign issued.queue_number = read_queue;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic  slot_clock;
    meta_t slot_meta;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid && slot == s || test_mode),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_meta <= issued;
    end

    assign meta[s] = slot_meta;
  end

  // A DRS whose bank is being read, or whose bank an older DRS takes, waits in one of two park registers until its
  // bank is free. Reads go first, so a read waits only when both parked DRS and a new one all need its bank.
  logic [1:0]                     park_valid;
  logic [1:0][ROB_SLOT_W-1:0]     park_slot;
  logic [1:0]                     park_poison;
  logic [1:0][DATA_BITS-1:0]      park_data;
  logic                           park_older;
  logic [1:0][1:0]                park_pick;
  logic [1:0]                     drs_pick;
  logic [1:0]                     bank_free;
  logic [1:0]                     park_written;
  logic                           drs_written;
  logic [1:0]                     park_stays;
  logic                           drs_park;
  logic                           park_into;
  logic                           write_block;

  assign write_block = &park_valid && drs_valid && park_slot[0][0] == release_slot[0]
                       && park_slot[1][0] == release_slot[0] && drs_slot[0] == release_slot[0];

  // give each bank its oldest waiting DRS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      park_pick[b][0] = park_valid[0] && park_slot[0][0] == b[0]
                        && !(park_valid[1] && park_slot[1][0] == b[0] && park_older);
      park_pick[b][1] = park_valid[1] && park_slot[1][0] == b[0] && !park_pick[b][0];
      drs_pick[b] = drs_valid && drs_slot[0] == b[0] && !(park_valid[0] && park_slot[0][0] == b[0])
                    && !(park_valid[1] && park_slot[1][0] == b[0]);
      bank_free[b] = !(fetch && release_slot[0] == b[0]);
    end
    for (int e = 0; e < 2; e++) begin
      park_written[e] = park_pick[0][e] && bank_free[0] || park_pick[1][e] && bank_free[1];
    end
  end

  assign drs_written = drs_pick[0] && bank_free[0] || drs_pick[1] && bank_free[1];
  assign park_stays = park_valid & ~park_written;
  assign drs_park = drs_valid && !drs_written;
  assign park_into = park_stays[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_older <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        park_valid[e] <= park_stays[e] || drs_park && park_into == e[0];
      end
      if (drs_park) begin
        park_older <= !park_into;
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (drs_park && park_into == e[0]) begin
        park_slot[e] <= drs_slot;
        park_poison[e] <= drs_poison;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_park
    logic park_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (drs_park && park_into == e[0] || test_mode),
      .scan_en   (scan_en),
      .gated_clk (park_clock)
    );

    always_ff @(posedge park_clock) begin
      park_data[e] <= drs_data;
    end
  end

  // mark arrivals as their lines are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (park_written[0] && park_slot[0] == s[ROB_SLOT_W-1:0] || park_written[1] && park_slot[1] == s[ROB_SLOT_W-1:0]
            || drs_written && drs_slot == s[ROB_SLOT_W-1:0]) begin
          arrived[s] <= 1'b1;
        end else if (fetch && release_slot == s[ROB_SLOT_W-1:0]) begin
          arrived[s] <= 1'b0;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (park_written[0] && park_slot[0] == s[ROB_SLOT_W-1:0]) begin
        poisoned[s] <= park_poison[0];
      end else if (park_written[1] && park_slot[1] == s[ROB_SLOT_W-1:0]) begin
        poisoned[s] <= park_poison[1];
      end else if (drs_written && drs_slot == s[ROB_SLOT_W-1:0]) begin
        poisoned[s] <= drs_poison;
      end
    end
  end

  assign count_poisoned = drs_valid && drs_poison;

  // store lines, the bank given by the low slot bit
  logic [1:0]             bank_enable;
  logic [1:0]             bank_write;
  logic [1:0][5:0]        bank_address;
  logic [1:0][DATA_BITS-1:0] bank_read_data;
  logic [1:0][DATA_BITS-1:0] bank_write_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_64x256 u_low (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b][255:0]),
      .read_data  (bank_read_data[b][255:0])
    );

    sram_64x256 u_high (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b][511:256]),
      .read_data  (bank_read_data[b][511:256])
    );
  end

  // track the TX line register and the two lines held behind it
  logic                   line_valid;
  logic                   line_final_beat;
  logic                   line_free;
  logic                   line_load;
  logic                   read_pending;
  logic [1:0]             held_valid;
  logic                   held_head;
  logic                   held_write;
  logic                   held_any;
  logic                   held_load;
  logic                   fetch_room;
  logic                   move;
  logic                   skid_valid;
  logic                   release_full;

  // A fetched line lands in the line register or in a held register a cycle later, so a fetch needs a held
  // register that is free after this cycle's load. With two of them, the next line can be read while the line
  // register and one held register are busy, and a read that meets a DRS write to its bank has cycles to wait.
  assign move = line_valid && !skid_valid;
  assign line_free = !line_valid || move && line_final_beat;
  assign held_any = |held_valid;
  assign fetch_room = !held_any
                      || ^held_valid && (!read_pending || line_load)
                      || &held_valid && !read_pending && line_load;
  assign fetch = arrived[release_slot] && fetch_room && !write_block;

  // share each bank between the read and the DRS picked for it
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = (|park_pick[b] || drs_pick[b]) && bank_free[b];
      bank_enable[b] = fetch && release_slot[0] == b[0] || bank_write[b];
      bank_address[b] = !bank_write[b] ? release_slot[ROB_SLOT_W-1:1]
                      : park_pick[b][0] ? park_slot[0][ROB_SLOT_W-1:1]
                      : park_pick[b][1] ? park_slot[1][ROB_SLOT_W-1:1] : drs_slot[ROB_SLOT_W-1:1];
      bank_write_data[b] = park_pick[b][0] ? park_data[0] : park_pick[b][1] ? park_data[1] : drs_data;
    end
  end

  meta_t                  fetch_meta;
  logic                   fetch_poisoned;
  logic                   fetch_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= fetch;
    end
    if (fetch) begin
      fetch_meta <= meta[release_slot];
      fetch_poisoned <= poisoned[release_slot];
      fetch_bank <= release_slot[0];
    end
  end

  // hold fetched lines in order while the line register is busy
  logic                   source_valid;
  meta_t                  source_meta;
  logic                   source_poisoned;
  meta_t [1:0]            held_meta;
  logic [1:0]             held_poisoned;
  logic [1:0][3:0][BEAT_BITS-1:0] held_line;

  assign source_valid = held_any || read_pending;
  assign source_meta = held_any ? held_meta[held_head] : fetch_meta;
  assign source_poisoned = held_any ? held_poisoned[held_head] : fetch_poisoned;
  assign line_load = line_free && source_valid && !(release_full && source_meta.cell_end);
  assign held_load = read_pending && !(line_load && !held_any);
  assign held_write = held_valid[held_head] ? !held_head : held_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_head <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (held_load && held_write == h[0]) begin
          held_valid[h] <= 1'b1;
        end else if (line_load && held_any && held_head == h[0]) begin
          held_valid[h] <= 1'b0;
        end
      end
      if (line_load && held_any) begin
        held_head <= !held_head;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_held
    logic                      held_clock;
    meta_t                     entry_meta;
    logic                      entry_poisoned;
    logic [3:0][BEAT_BITS-1:0] entry_line;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (held_load && held_write == h[0] || test_mode),
      .scan_en   (scan_en),
      .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
      entry_meta <= fetch_meta;
      entry_poisoned <= fetch_poisoned;
      entry_line <= bank_read_data[fetch_bank];
    end

    assign held_meta[h] = entry_meta;
    assign held_poisoned[h] = entry_poisoned;
    assign held_line[h] = entry_line;
  end

  // load the TX line register
  logic                   line_clock;
  logic [3:0][BEAT_BITS-1:0] line;

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_load || test_mode),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line <= held_any ? held_line[held_head] : bank_read_data[fetch_bank];
  end

  // cut the line into beats and collect the packet error
  logic [6:0]             fetch_bytes;
  logic [2:0]             fetch_beats;
  logic [1:0]             beat_index;
  logic [1:0]             beat_last;
  logic                   line_sop;
  logic                   line_eop;
  logic                   line_error;
  logic [EMPTY_W-1:0]     line_empty;
  logic [QUEUE_W-1:0]     line_queue;
  logic                   packet_poisoned;

  assign fetch_bytes = source_meta.bytes == 6'd0 ? 7'd64 : {1'b0, source_meta.bytes};
  assign fetch_beats = source_meta.eop ? 3'((fetch_bytes + 7'd15) >> 4) : 3'd4;
  assign line_final_beat = beat_index == beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      packet_poisoned <= 1'b0;
      beat_index <= '0;
    end else begin
      if (line_load) begin
        line_valid <= 1'b1;
        beat_index <= '0;
        packet_poisoned <= (packet_poisoned && !source_meta.sop) || source_poisoned;
      end else if (move) begin
        beat_index <= beat_index + 2'd1;
        if (line_final_beat) begin
          line_valid <= 1'b0;
        end
      end
    end
    if (line_load) begin
      beat_last <= 2'(fetch_beats - 3'd1);
      line_sop <= source_meta.sop;
      line_eop <= source_meta.eop;
      line_error <= source_meta.error || (packet_poisoned && !source_meta.sop) || source_poisoned;
      line_empty <= source_meta.eop ? 4'(7'(fetch_beats) * 7'd16 - fetch_bytes) : 4'd0;
      line_queue <= source_meta.queue_number;
    end
  end

  // Release a cell once its last line is in the line register. A second entry takes the next cell while the
  // allocator refuses one, so that a line that ends a cell waits only while both are full.
  logic                   release_next_valid;
  logic [CELL_W-1:0]      release_next_cell;
  logic [QUEUE_W-1:0]     release_next_queue;
  logic                   release_add;
  logic                   release_shift;

  assign release_full = release_next_valid && !release_ready;
  assign release_add = line_load && source_meta.cell_end;
  assign release_shift = !release_valid || release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_next_valid <= 1'b0;
    end else if (release_shift) begin
      release_valid <= release_next_valid || release_add;
      release_next_valid <= release_next_valid && release_add;
    end else begin
      release_next_valid <= release_next_valid || release_add;
    end
    if (release_shift) begin
      release_cell <= release_next_valid ? release_next_cell : source_meta.cell_pointer;
      release_queue <= release_next_valid ? release_next_queue : source_meta.queue_number;
    end
    if (release_add && (release_shift ? release_next_valid : !release_next_valid)) begin
      release_next_cell <= source_meta.cell_pointer;
      release_next_queue <= source_meta.queue_number;
    end
  end

  // form the beat that moves out of the line register
  typedef struct packed {
    logic                 sop;
    logic                 eop;
    logic [EMPTY_W-1:0]   empty;
    logic [QUEUE_W-1:0]   queue_number;
    logic                 error;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  beat_t beat;

  assign beat.sop = line_sop && beat_index == 2'd0;
  assign beat.eop = line_eop && line_final_beat;
  assign beat.empty = line_final_beat ? line_empty : 4'd0;
  assign beat.queue_number = line_queue;
  assign beat.error = line_eop && line_final_beat && line_error;
  assign beat.data = line[beat_index];

  // Park a beat that moves in while the pins hold their own. The line register moves only
  // while this skid register is empty, so tx_ready never reaches it.
  logic  skid_clock;
  beat_t skid;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (move && tx_valid || test_mode),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= beat;
  end

  // Load the pin register on one clock gate, from the skid register first. The tree clocks the gate early, so
  // tx_ready stays off its enable and only picks the data: a beat that has not left is loaded again. The gate is
  // open in reset, which clears the narrow fields before the first beat.
  logic  output_pending;
  logic  output_open;
  logic  output_clock;
  beat_t output_shown;
  beat_t output_beat;

  assign output_pending = skid_valid || line_valid;
  assign output_open = output_pending || tx_valid || !rst_n || test_mode;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_open),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  assign output_shown.sop = tx_sop;
  assign output_shown.eop = tx_eop;
  assign output_shown.empty = tx_empty;
  assign output_shown.queue_number = tx_queue;
  assign output_shown.error = tx_error;
  assign output_shown.data = tx_data;
  assign output_beat = tx_valid && !tx_ready ? output_shown : skid_valid ? skid : beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tx_valid <= output_pending || tx_valid && !tx_ready;
      skid_valid <= (skid_valid || move) && tx_valid && !tx_ready;
    end
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_empty <= '0;
      tx_queue <= '0;
      tx_error <= 1'b0;
    end else begin
      tx_sop <= output_beat.sop;
      tx_eop <= output_beat.eop;
      tx_empty <= output_beat.empty;
      tx_queue <= output_beat.queue_number;
      tx_error <= output_beat.error;
    end
    tx_data <= output_beat.data;
  end

  // count a packet as its last beat leaves on the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_sent <= 1'b0;
    end else begin
      count_sent <= tx_valid && tx_ready && tx_eop;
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

  // check that a fetched line never overwrites a held one
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && held_load) begin
      assert (!held_valid[held_write]);
    end
  end

  // check that a slot receives one DRS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && drs_valid) begin
      assert (!arrived[drs_slot] && !(park_valid[0] && park_slot[0] == drs_slot)
              && !(park_valid[1] && park_slot[1] == drs_slot));
    end
  end

  // check that a DRS is parked only into a free park register
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && drs_park) begin
      assert (!(&park_stays));
    end
  end

endmodule
