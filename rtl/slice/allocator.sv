// Free-list allocator

module allocator
  import qm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                init_done,

  // next free cell
  output logic                cell_valid,
  output logic [CELL_W-1:0]   free_cell,
  input  logic                cell_take,

  // cells leaving the reorder buffer
  input  logic                release_valid,
  output logic                release_ready,
  input  logic [CELL_W-1:0]   release_cell,
  input  logic [QUEUE_W-1:0]  release_queue,

  // cells of dropped packets
  input  logic                drop_valid,
  output logic                drop_ready,
  input  logic [CELL_W-1:0]   drop_cell,
  input  logic [QUEUE_W-1:0]  drop_queue,

  // admission counts
  output logic                freed_valid,
  output logic [QUEUE_W-1:0]  freed_queue,
  output logic [13:0]         free_cells,

  // errors
  input  logic                inject_parity,
  output logic                inject_used,
  output logic                parity_discard
);

  localparam int BANKS = 4;
  localparam int WORDS = 1024;
  localparam int SLOTS = 8;

  // initialize the FIFO, word w holding cells 8w to 8w+7
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // take one return a cycle, the reorder buffer's first
  logic                push;
  logic [CELL_W-1:0]   push_cell;
  logic [3:0]          gather_count;
  logic                gather_room;

  // A full gather word goes to its bank while the next return lands in its first entry, so the free list takes a
  // cell in every cycle.
  assign gather_room = !init_active;
  assign release_ready = gather_room;
  assign drop_ready = gather_room && !release_valid;
  assign push = release_valid && release_ready || drop_valid && drop_ready;
  assign push_cell = release_valid ? release_cell : drop_cell;
  assign freed_valid = push;
  assign freed_queue = release_valid ? release_queue : drop_queue;

  assign inject_used = push && inject_parity;

  // connect the banks
  logic [BANKS-1:0]           sram_enable;
  logic [BANKS-1:0]           sram_write;
  logic [BANKS-1:0][7:0]      sram_address;
  logic [BANKS-1:0][127:0]    sram_write_data;
  logic [BANKS-1:0][127:0]    sram_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_write_data[b]),
      .read_data  (sram_read_data[b])
    );
  end

  // track the FIFO of words
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [10:0] word_count;
  logic        word_write;
  logic        word_read;
  logic        read_pending;
  logic        read_target;

  // gather returned cells
  logic [SLOTS-1:0][15:0] gather;

  // build the initial words, one a bank
  logic [BANKS-1:0][127:0] init_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        init_word[b][16*s +: 16] = {2'b00, ^{init_row, b[1:0], s[2:0]}, init_row, b[1:0], s[2:0]};
      end
    end
  end

  // hold prefetched words
  logic [1:0]             stock_valid;
  logic [1:0][127:0]      stock;
  logic [1:0][2:0]        stock_slot;
  logic                   stock_current;
  logic                   stock_fill;

  // write a full gather word ahead of a read
  assign word_write = !init_active && gather_count == 4'(SLOTS);
  assign stock_fill = stock_valid != 2'b11;
  assign word_read = !init_active && word_count != 11'd0 && !read_pending && stock_fill
                     && !(word_write && write_word[1:0] == read_word[1:0]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sram_enable[b] = 1'b0;
      sram_write[b] = 1'b0;
      sram_address[b] = read_word[9:2];
      sram_write_data[b] = gather;
      if (init_active) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_address[b] = init_row;
        sram_write_data[b] = init_word[b];
      end else if (word_write && write_word[1:0] == b[1:0]) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_address[b] = write_word[9:2];
      end else if (word_read && read_word[1:0] == b[1:0]) begin
        sram_enable[b] = 1'b1;
      end
    end
  end

  // advance the word pointers
  logic [1:0] read_bank_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      read_word <= '0;
      word_count <= 11'(WORDS);
      read_pending <= 1'b0;
    end else begin
      if (word_write) begin
        write_word <= write_word + 10'd1;
      end
      if (word_read) begin
        read_word <= read_word + 10'd1;
      end
      word_count <= word_count + {10'd0, word_write} - {10'd0, word_read};
      read_pending <= word_read;
    end
    if (word_read) begin
      read_target <= stock_valid[0];
      read_bank_held <= read_word[1:0];
    end
  end

  // pick the next cell for the ready register, in any order
  logic              ready_load;
  logic              from_stock;
  logic              from_gather;
  logic [CELL_W:0]   candidate;
  logic              candidate_good;
  logic              take_gather;

  assign ready_load = !cell_valid || cell_take;
  assign stock_current = !stock_valid[0];
  assign from_stock = stock_valid != 2'b00;
  assign from_gather = !from_stock && word_count == 11'd0 && !read_pending
                       && gather_count != 4'd0 && !word_write;
  assign candidate = from_stock ? stock[stock_current][16*stock_slot[stock_current] +: CELL_W+1]
                                : gather[gather_count[2:0] - 3'd1][CELL_W:0];
  assign candidate_good = !(^candidate);
  assign take_gather = ready_load && from_gather;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      parity_discard <= 1'b0;
    end else begin
      parity_discard <= 1'b0;
      if (ready_load) begin
        cell_valid <= (from_stock || from_gather) && candidate_good;
        parity_discard <= (from_stock || from_gather) && !candidate_good;
      end
    end
    if (ready_load) begin
      free_cell <= candidate[CELL_W-1:0];
    end
  end

  // refill and drain the stock words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stock_valid <= '0;
      stock_slot <= '0;
    end else begin
      if (ready_load && from_stock) begin
        stock_slot[stock_current] <= stock_slot[stock_current] + 3'd1;
        if (stock_slot[stock_current] == 3'd7) begin
          stock_valid[stock_current] <= 1'b0;
        end
      end
      if (read_pending) begin
        stock_valid[read_target] <= 1'b1;
        stock_slot[read_target] <= 3'd0;
      end
    end
    if (read_pending) begin
      stock[read_target] <= sram_read_data[read_bank_held];
    end
  end

  // fill the gather word, taking back the newest cell when the FIFO is dry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else if (word_write) begin
      gather_count <= {3'd0, push};
    end else begin
      gather_count <= gather_count + {3'd0, push} - {3'd0, take_gather};
    end
    if (push) begin
      gather[gather_count[2:0] - {2'd0, take_gather}] <= {2'b00, ^push_cell ^ inject_parity, push_cell};
    end
  end

  // count the cells on the free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 14'(CELLS);
    end else begin
      free_cells <= free_cells + {13'd0, push} - {13'd0, cell_take} - {13'd0, parity_discard};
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

  // check that the FIFO never holds more than every cell
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && word_write) begin
      assert (word_count < 11'(WORDS));
    end
  end

endmodule
