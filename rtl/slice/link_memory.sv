// Link memory

module link_memory
  import qm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                init_done,

  // entry read, data two cycles later
  input  logic                read_valid,
  input  logic [CELL_W-1:0]   read_pointer,
  output logic [31:0]         read_codeword,

  // entry write
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [CELL_W-1:0]   write_pointer,
  input  logic [22:0]         write_payload,

  // error injection
  input  logic [1:0]          inject_flip,
  output logic                inject_used
);

  localparam int BANKS = 8;
  localparam int LINES = 4;

  // initialize every word to zero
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

  // hold words being merged
  logic [LINES-1:0]               line_valid;
  logic [LINES-1:0][2:0]          line_bank;
  logic [LINES-1:0][7:0]          line_row;
  logic [LINES-1:0][3:0][31:0]    line_data;
  logic [LINES-1:0][3:0]          line_written;
  logic [LINES-1:0]               line_loaded;

  // connect the banks
  logic [BANKS-1:0]               sram_enable;
  logic [BANKS-1:0]               sram_write;
  logic [BANKS-1:0][7:0]          sram_address;
  logic [127:0]                   sram_write_data;
  logic [BANKS-1:0][127:0]        sram_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[b])
    );
  end

  // encode the incoming entry
  logic [31:0] write_codeword;
  logic [31:0] encoded;

  link_encoder u_encoder (
    .data     (write_payload),
    .codeword (encoded)
  );

  assign write_codeword = {encoded[31:2], encoded[1:0] ^ inject_flip};

  // find the word among the lines, or a clean line to take
  logic [2:0]             write_bank;
  logic [7:0]             write_row;
  logic [1:0]             write_entry;
  logic [LINES-1:0]       write_hit;
  logic [LINES-1:0]       line_free;
  logic [LINES-1:0]       line_take;
  logic                   write_accept;

  // entry in bits 1:0, bank in 4:2, row in 12:5
  assign write_bank = write_pointer[4:2];
  assign write_row = write_pointer[12:5];
  assign write_entry = write_pointer[1:0];

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      write_hit[l] = line_valid[l] && line_bank[l] == write_bank && line_row[l] == write_row;
      line_free[l] = !line_valid[l] || (line_loaded[l] && line_written[l] == 4'd0);
    end
  end

  always_comb begin
    line_take = '0;
    if (write_hit == '0) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (line_free[l]) begin
          line_take = '0;
          line_take[l] = 1'b1;
        end
      end
    end
  end

  assign write_ready = !init_active && (write_hit != '0 || line_free != '0);
  assign write_accept = write_valid && write_ready;
  assign inject_used = write_accept && inject_flip != 2'd0;

  // pick one line to load or write back, on a bank the table read leaves free
  logic [2:0]             read_bank;
  logic [LINES-1:0]       line_wants;
  logic                   service_valid;
  logic [1:0]             service_line;
  logic                   service_load;
  logic [2:0]             service_bank;

  logic [7:0]             read_row;

  assign read_bank = read_pointer[4:2];
  assign read_row = read_pointer[12:5];

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_wants[l] = line_valid[l] && (!line_loaded[l] || line_written[l] != 4'd0)
                      && !(read_valid && line_bank[l] == read_bank);
    end
  end

  always_comb begin
    service_valid = 1'b0;
    service_line = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (line_wants[l]) begin
        service_valid = 1'b1;
        service_line = l[1:0];
      end
    end
  end

  // A load whose data is one cycle out is not issued again.
  logic                   load_pending;
  logic [1:0]             load_line;
  logic [2:0]             load_bank;
  logic                   service_blocked;

  assign service_blocked = load_pending && load_line == service_line;
  assign service_load = !line_loaded[service_line];
  assign service_bank = line_bank[service_line];

  // drive the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sram_enable[b] = 1'b0;
      sram_write[b] = 1'b0;
      sram_address[b] = line_row[service_line];
      if (init_active) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_address[b] = init_row;
      end else if (read_valid && read_bank == b[2:0]) begin
        sram_enable[b] = 1'b1;
        sram_address[b] = read_row;
      end else if (service_valid && !service_blocked && service_bank == b[2:0]) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = !service_load;
      end
    end
  end

  assign sram_write_data = init_active ? '0 : line_data[service_line];

  logic service_issue;
  logic writeback;

  assign service_issue = !init_active && service_valid && !service_blocked;
  assign writeback = service_issue && !service_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= service_issue && service_load;
    end
    load_line <= service_line;
    load_bank <= service_bank;
  end

  // take the returned word of a load
  logic [3:0][31:0] load_word;

  assign load_word = sram_read_data[load_bank];

  // update the line states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_loaded <= '0;
      line_written <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic [3:0] entry_mask;
        entry_mask = 4'd0;
        if (write_accept && (write_hit[l] || line_take[l])) begin
          entry_mask[write_entry] = 1'b1;
        end

        // mark a line loaded once its word returns
        if (load_pending && load_line == l[1:0]) begin
          line_loaded[l] <= 1'b1;
        end
        if (line_take[l] && write_accept) begin
          line_valid[l] <= 1'b1;
          line_loaded[l] <= 1'b0;
          line_written[l] <= entry_mask;
        end else if (writeback && service_line == l[1:0]) begin
          line_written[l] <= entry_mask;
        end else begin
          line_written[l] <= line_written[l] | entry_mask;
        end
      end
    end
  end

  // merge entries and returned words
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (line_take[l] && write_accept) begin
        line_bank[l] <= write_bank;
        line_row[l] <= write_row;
      end
      for (int e = 0; e < 4; e++) begin
        if (write_accept && (write_hit[l] || line_take[l]) && write_entry == e[1:0]) begin
          line_data[l][e] <= write_codeword;
        end else if (load_pending && load_line == l[1:0] && !line_written[l][e]) begin
          line_data[l][e] <= load_word[e];
        end
      end
    end
  end

  // answer the table read, taking entries still held in a line first
  logic             read_pending;
  logic [2:0]       read_bank_held;
  logic [1:0]       read_entry_held;
  logic             forward_valid;
  logic [31:0]      forward_codeword;
  logic             read_forward_valid;
  logic [31:0]      read_forward_codeword;
  logic [3:0][31:0] read_word;

  always_comb begin
    forward_valid = 1'b0;
    forward_codeword = line_data[0][read_pointer[1:0]];
    for (int l = 0; l < LINES; l++) begin
      if (line_valid[l] && line_bank[l] == read_bank && line_row[l] == read_row
          && line_written[l][read_pointer[1:0]]) begin
        forward_valid = 1'b1;
        forward_codeword = line_data[l][read_pointer[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
    read_bank_held <= read_bank;
    read_entry_held <= read_pointer[1:0];
    if (read_valid) begin
      read_forward_valid <= forward_valid;
      read_forward_codeword <= forward_codeword;
    end
  end

  assign read_word = sram_read_data[read_bank_held];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_codeword <= read_forward_valid ? read_forward_codeword : read_word[read_entry_held];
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

  // check that a table read never meets a service access on its bank
  always_comb begin
    if (reset_seen && rst_n && read_valid && service_issue) begin
      assert (service_bank != read_bank);
    end
  end

endmodule
