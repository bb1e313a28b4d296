// Slice registers

module slice_regs
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // register bus
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [REG_DATA_W-1:0]    cfg_wdata,
  output logic                     cfg_ack,
  output logic [REG_DATA_W-1:0]    cfg_rdata,

  // status
  input  logic                     init_done,
  input  logic [13:0]              free_cells,
  input  logic [QUEUES-1:0]        queue_stopped,

  // per-queue configuration and counts
  output logic                     config_write,
  output logic [QUEUE_W-1:0]       config_queue,
  output logic [13:0]              config_threshold,
  output logic                     config_group,
  output logic [QUEUE_W-1:0]       status_queue,
  input  logic [13:0]              status_threshold,
  input  logic                     status_group,
  input  logic [13:0]              status_count,

  // error injection
  output logic [1:0]               inject_link,
  input  logic                     inject_link_used,
  output logic                     inject_parity,
  input  logic                     inject_parity_used,

  // counter events, in register order from DROP_QUEUE_RANGE
  input  logic [11:0]              events
);

  localparam int COUNTERS = 12;

  // register the pins, keeping only the bits that registers use
  logic                   request;
  logic                   write;
  logic [CFG_ADDR_W-1:2]  address;
  logic [14:0]            write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
    write <= cfg_write;
    address <= cfg_addr[CFG_ADDR_W-1:2];
    write_data <= {cfg_wdata[16], cfg_wdata[13:0]};
  end

  // decode the address
  logic [CFG_ADDR_W-1:0] register_address;
  logic [7:0] word;
  logic       queue_in_range;
  logic       config_space;
  logic       count_space;
  logic       counter_space;
  logic [3:0] counter_index;

  assign register_address = {address, 2'b00};
  assign word = address[9:2];
  assign queue_in_range = {1'b0, word} < 9'(QUEUES);
  assign config_space = address[11:10] == 2'b01 && queue_in_range;
  assign count_space = address[11:10] == 2'b10 && queue_in_range;
  assign counter_space = address[11:6] == '0 && address[5:2] >= 4'd2 && address[5:2] <= 4'd13;
  assign counter_index = address[5:2] - 4'd2;
  assign status_queue = word[QUEUE_W-1:0];

  // write the queue configuration and the injection bits
  assign config_write = request && write && config_space;
  assign config_queue = word[QUEUE_W-1:0];
  assign config_threshold = write_data[13:0];
  assign config_group = write_data[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_link <= '0;
      inject_parity <= 1'b0;
    end else if (request && write && register_address == 12'h050) begin
      inject_link <= write_data[1:0];
      inject_parity <= write_data[4];
    end else begin
      if (inject_link_used) begin
        inject_link <= '0;
      end
      if (inject_parity_used) begin
        inject_parity <= 1'b0;
      end
    end
  end

  // count events, clearing a counter on a write
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (request && write && counter_space && counter_index == c[3:0]) begin
          counter[c] <= '0;
        end else if (events[c]) begin
          counter[c] <= counter[c] + 32'd1;
        end
      end
    end
  end

  // Track the least value of the free list since the last core reset or write to FREE_CELLS_MIN. A write restarts
  // it at the free list's value of that cycle, and later cycles lower it from there.
  logic              min_write;
  logic [13:0]       free_cells_min;

  assign min_write = request && write && register_address == 12'h038;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells_min <= 14'(CELLS);
    end else if (min_write) begin
      free_cells_min <= free_cells;
    end else if (free_cells < free_cells_min) begin
      free_cells_min <= free_cells;
    end
  end

  // select the read data
  logic [3*32-1:0]       stopped_wide;
  logic [REG_DATA_W-1:0] read_data;

  assign stopped_wide = (3*32)'(queue_stopped);

  always_comb begin
    read_data = '0;
    if (counter_space) begin
      read_data = counter[counter_index];
    end else if (config_space) begin
      read_data = {15'd0, status_group, 2'd0, status_threshold};
    end else if (count_space) begin
      read_data = {18'd0, status_count};
    end else begin
      case (register_address)
        12'h000: read_data = {30'd0, queue_stopped != '0, init_done};
        12'h004: read_data = {18'd0, free_cells};
        12'h038: read_data = {18'd0, free_cells_min};
        12'h040: read_data = stopped_wide[31:0];
        12'h044: read_data = stopped_wide[63:32];
        12'h048: read_data = stopped_wide[95:64];
        12'h050: read_data = {27'd0, inject_parity, 2'd0, inject_link};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      if (request) begin
        cfg_rdata <= write ? '0 : read_data;
      end
    end
  end

endmodule
