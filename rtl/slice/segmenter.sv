// Segmenter

module segmenter
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     init_done,

  // Interlaken RX
  input  logic                     rx_valid,
  output logic                     rx_ready,
  input  logic                     rx_sop,
  input  logic                     rx_eop,
  input  logic [EMPTY_W-1:0]       rx_empty,
  input  logic [QUEUE_W-1:0]       rx_queue,
  input  logic [BEAT_BITS-1:0]     rx_data,

  // admission state
  input  logic [QUEUES-1:0]        queue_stopped,
  input  logic [QUEUES-1:0]        queue_below,
  input  logic [QUEUES-1:0]        queue_below_after,
  input  logic [13:0]              free_cells,

  // allocate a cell and a tracker entry
  input  logic                     cell_valid,
  input  logic [CELL_W-1:0]        free_cell,
  output logic                     cell_take,
  output logic [QUEUE_W-1:0]       alloc_queue,
  input  logic                     entry_available,
  input  logic [TRACKER_W-1:0]     open_entry,
  output logic                     open_valid,

  // cell close and line issue
  output logic                     close_valid,
  output logic [TRACKER_W-1:0]     close_entry,
  output logic [CELL_W-1:0]        close_cell,
  output logic [QUEUE_W-1:0]       close_queue,
  output logic [9:0]               close_desc,
  output logic                     close_drop,
  output logic                     issue_valid,
  output logic [TRACKER_W-1:0]     issue_entry,

  // beats into the RwD buffer entry, and the finished line
  input  logic                     line_room,
  output logic                     beat_valid,
  output logic [3:0]               beat_mask,
  output logic [BEAT_BITS-1:0]     beat_data,
  output logic                     line_valid,
  output logic [SLICE_TAG_W-1:0]   line_tag,
  output logic [LINE_ADDR_W-1:0]   line_address,

  // events
  output logic                     count_queue_range,
  output logic                     count_stopped,
  output logic                     count_threshold,
  output logic                     count_reserve,
  output logic                     count_oversize,
  output logic                     count_framing,
  output logic                     count_admitted
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic                 sop;
    logic                 eop;
    logic [EMPTY_W-1:0]   empty;
    logic [QUEUE_W-1:0]   queue_number;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  // Register the pins with nothing in front, and take the beat with the ready of the same edge.
  logic  pin_offered;
  logic  pin_ready;
  logic  pin_valid;
  beat_t pin_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= rx_ready;
    end
    pin_offered <= rx_valid;
    pin_beat.sop <= rx_sop;
    pin_beat.eop <= rx_eop;
    pin_beat.empty <= rx_empty;
    pin_beat.queue_number <= rx_queue;
    pin_beat.data <= rx_data;
  end

  assign pin_valid = pin_offered && pin_ready;

  // queue the beats
  beat_t [DEPTH-1:0]        fifo;
  logic [1:0]               fifo_write;
  logic [1:0]               fifo_read;
  logic [2:0]               fifo_count;
  logic                     pop;
  beat_t                    head;
  logic                     head_valid;

  assign head = fifo[fifo_read];
  assign head_valid = fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      rx_ready <= 1'b0;
    end else begin
      if (pin_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, pin_valid} - {2'd0, pop};
      // Count the beat in the pin register, one that may land this edge and one more.
      rx_ready <= init_done && fifo_count + {2'd0, pin_valid} + {2'd0, rx_ready} < 3'(DEPTH);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic  entry_clock;
    beat_t entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pin_valid && fifo_write == i || test_mode),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= pin_beat;
    end

    assign fifo[i] = entry;
  end

  // track the packet
  logic                   in_packet;
  logic                   admitted;
  logic                   decided;
  logic                   decided_admit;
  logic [1:0]             beat_index;
  logic [LINE_W-1:0]      line_index;
  logic [4:0]             cell_count;
  logic [TRACKER_W-1:0]   current_entry;
  logic [CELL_W-1:0]      current_cell;
  logic [QUEUE_W-1:0]     current_queue;
  logic                   stall;

  assign stall = !line_room;

  // widen the queue flags to every queue number, with zeros above QUEUES
  localparam int NUMBERS = 1 << QUEUE_W;

  logic [NUMBERS-1:0] stopped_by_number;
  logic [NUMBERS-1:0] below_by_number;
  logic [NUMBERS-1:0] below_after_by_number;

  assign stopped_by_number = NUMBERS'(queue_stopped);
  assign below_by_number = NUMBERS'(queue_below);
  assign below_after_by_number = NUMBERS'(queue_below_after);

  logic lookup;
  logic ahead;
  logic refuse;
  logic start;
  logic drop_beat;
  logic need_cell;
  logic oversize;
  logic data_beat;
  logic allocate;

  assign lookup = head_valid && !in_packet && head.sop && !decided;
  assign refuse = head_valid && !in_packet && head.sop && decided && !decided_admit;
  assign start = head_valid && !in_packet && head.sop && decided && decided_admit
                 && cell_valid && entry_available && !stall;
  assign drop_beat = head_valid && in_packet && !admitted;
  assign need_cell = beat_index == 2'd0 && line_index == '0;
  assign oversize = head_valid && in_packet && admitted && need_cell
                    && cell_count == 5'(MAX_PACKET_CELLS);
  assign data_beat = head_valid && in_packet && admitted && !oversize && !stall
                     && (!need_cell || cell_valid && entry_available);
  assign allocate = start || data_beat && need_cell;
  assign count_framing = head_valid && !in_packet && !head.sop;

  assign pop = count_framing || refuse || start || drop_beat || oversize || data_beat;

  // The beat behind the head, from the FIFO or from the pin register that writes the FIFO this edge.
  beat_t next;
  logic  next_valid;

  assign next = fifo_count == 3'd1 ? pin_beat : fifo[fifo_read + 2'd1];
  assign next_valid = fifo_count == 3'd1 ? pin_valid : fifo_count >= 3'd2;

  // Decide a packet while its sop beat waits behind the last beat of the one before, so that it starts as soon as
  // it reaches the head. A cell taken by that last beat is not yet in the counts, so the checks add it.
  assign ahead = pop && (head.eop || count_framing) && next_valid && next.sop;

  // check admission in the order of the rules
  logic                head_in_range;
  logic                head_admit;
  logic [1:0]          head_refusal;
  logic                next_in_range;
  logic                next_below;
  logic                next_reserve_ok;
  logic                next_admit;
  logic [1:0]          next_refusal;

  assign head_in_range = {1'b0, head.queue_number} < (QUEUE_W + 1)'(QUEUES);
  assign head_admit = head_in_range && !stopped_by_number[head.queue_number] && below_by_number[head.queue_number]
                      && free_cells >= 14'(ADMIT_RESERVE);
  assign head_refusal = !head_in_range ? 2'd0 : stopped_by_number[head.queue_number] ? 2'd1
                      : !below_by_number[head.queue_number] ? 2'd2 : 2'd3;

  assign next_in_range = {1'b0, next.queue_number} < (QUEUE_W + 1)'(QUEUES);
  assign next_below = allocate && alloc_queue == next.queue_number ? below_after_by_number[next.queue_number]
                    : below_by_number[next.queue_number];
  assign next_reserve_ok = free_cells >= 14'(ADMIT_RESERVE) + {13'd0, allocate};
  assign next_admit = next_in_range && !stopped_by_number[next.queue_number] && next_below && next_reserve_ok;
  assign next_refusal = !next_in_range ? 2'd0 : stopped_by_number[next.queue_number] ? 2'd1
                      : !next_below ? 2'd2 : 2'd3;

  // register the admission decision a cycle ahead of the sop beat
  logic [1:0] refusal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (lookup || ahead) begin
      decided <= 1'b1;
    end else if (refuse || start) begin
      decided <= 1'b0;
    end
    if (lookup) begin
      decided_admit <= head_admit;
      refusal <= head_refusal;
    end else if (ahead) begin
      decided_admit <= next_admit;
      refusal <= next_refusal;
    end
  end

  assign count_queue_range = refuse && refusal == 2'd0;
  assign count_stopped = refuse && refusal == 2'd1;
  assign count_threshold = refuse && refusal == 2'd2;
  assign count_reserve = refuse && refusal == 2'd3;
  assign count_oversize = oversize;
  assign count_admitted = start;

  // allocate a cell and a tracker entry
  assign cell_take = allocate;
  assign open_valid = allocate;
  assign alloc_queue = start ? head.queue_number : current_queue;

  // place the beat in its line
  logic                   write_beat;
  logic                   line_done;
  logic                   cell_done;
  logic [TRACKER_W-1:0]   beat_entry;
  logic [CELL_W-1:0]      beat_cell;
  logic [5:0]             line_bytes;

  assign write_beat = start || data_beat;
  assign line_done = beat_index == 2'd3 || head.eop;
  assign cell_done = line_done && (line_index == 3'd7 || head.eop);
  assign beat_entry = allocate ? open_entry : current_entry;
  assign beat_cell = allocate ? free_cell : current_cell;

  // count the bytes of a last line, 64 wrapping to 0
  assign line_bytes = {beat_index, 4'd0} + 6'd16 - {2'd0, head.empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      admitted <= 1'b0;
      beat_index <= '0;
      line_index <= '0;
      cell_count <= '0;
    end else begin
      if (refuse) begin
        in_packet <= !head.eop;
        admitted <= 1'b0;
      end
      if (start) begin
        in_packet <= !head.eop;
        admitted <= 1'b1;
        cell_count <= 5'd1;
      end else if (allocate) begin
        cell_count <= cell_count + 5'd1;
      end
      if (drop_beat && head.eop) begin
        in_packet <= 1'b0;
      end
      if (oversize) begin
        in_packet <= !head.eop;
        admitted <= 1'b0;
      end
      if (data_beat && head.eop) begin
        in_packet <= 1'b0;
      end
      if (write_beat) begin
        beat_index <= line_done ? 2'd0 : beat_index + 2'd1;
        if (cell_done) begin
          line_index <= '0;
        end else if (line_done) begin
          line_index <= line_index + 1'b1;
        end
      end
    end
    if (allocate) begin
      current_entry <= open_entry;
      current_cell <= free_cell;
    end
    if (start) begin
      current_queue <= head.queue_number;
    end
  end

  // Fill the quarters from the beat's own upward, so that a short last line carries no
  // unknown bytes.
  assign beat_valid = write_beat;
  assign beat_mask = 4'b1111 << beat_index;
  assign beat_data = head.data;

  // finished line with its tracker issue and, for a last line, the cell close
  assign line_valid = write_beat && line_done;
  assign line_tag = {1'b0, 2'b00, beat_entry, line_index};
  assign line_address = {beat_cell, line_index};
  assign issue_valid = line_valid;
  assign issue_entry = beat_entry;

  // An oversize packet closes its last cell again.
  assign close_valid = write_beat && cell_done || oversize;
  assign close_entry = oversize ? current_entry : beat_entry;
  assign close_cell = oversize ? current_cell : beat_cell;
  assign close_queue = oversize ? current_queue : alloc_queue;
  assign close_drop = oversize;
  assign close_desc = oversize ? {1'b1, 3'd7, 6'd0}
                    : {head.eop, line_index, head.eop ? line_bytes : 6'd0};

endmodule
