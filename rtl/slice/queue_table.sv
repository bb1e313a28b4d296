// Queue table

module queue_table
  import qm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,

  // pop of a head cell
  input  logic                           pop_valid,
  input  logic [QUEUE_W-1:0]             pop_queue,
  output logic                           pop_done,
  output logic                           pop_hit,
  output logic                           pop_last,
  output logic [CELL_W-1:0]              pop_cell,
  output logic [9:0]                     pop_desc,

  // append of a completed cell
  input  logic                           append_valid,
  output logic                           append_ready,
  input  logic [QUEUE_W-1:0]             append_queue,
  input  logic [CELL_W-1:0]              append_cell,
  input  logic [9:0]                     append_desc,

  // link memory
  output logic                           link_read_valid,
  output logic [CELL_W-1:0]              link_read_pointer,
  input  logic [31:0]                    link_read_codeword,
  output logic                           link_write_valid,
  input  logic                           link_write_ready,
  output logic [CELL_W-1:0]              link_write_pointer,
  output logic [22:0]                    link_write_payload,

  // admission
  input  logic                           alloc_valid,
  input  logic [QUEUE_W-1:0]             alloc_queue,
  input  logic                           free_valid,
  input  logic [QUEUE_W-1:0]             free_queue,

  // configuration
  input  logic                           config_write,
  input  logic [QUEUE_W-1:0]             config_queue,
  input  logic [13:0]                    config_threshold,
  input  logic                           config_group,
  input  logic [QUEUE_W-1:0]             status_queue,
  output logic [13:0]                    status_threshold,
  output logic                           status_group,
  output logic [13:0]                    status_count,

  // scheduler and status
  output logic [QUEUES-1:0]              queue_ready,
  output logic [QUEUES-1:0]              queue_fast,
  output logic [QUEUES-1:0]              queue_stopped,
  output logic [QUEUES-1:0]              queue_below,
  output logic [QUEUES-1:0]              queue_below_after,
  output logic                           link_corrected,
  output logic                           link_uncorrectable
);

  localparam int DESC_W = 10;
  localparam int COUNT_W = 14;
  localparam int PENDING = 4;

  // hold the table
  logic [QUEUES-1:0][CELL_W-1:0]  head_cell;
  logic [QUEUES-1:0][DESC_W-1:0]  head_desc;
  logic [QUEUES-1:0]              head_valid;
  logic [QUEUES-1:0][CELL_W-1:0]  next_cell;
  logic [QUEUES-1:0][DESC_W-1:0]  next_desc;
  logic [QUEUES-1:0]              next_valid;
  logic [QUEUES-1:0][CELL_W-1:0]  tail_cell;
  logic [QUEUES-1:0]              stopped;
  logic [QUEUES-1:0][COUNT_W-1:0] count;
  logic [QUEUES-1:0][COUNT_W-1:0] threshold;
  logic [QUEUES-1:0]              group;

  typedef struct packed {
    logic [CELL_W-1:0] head_cell;
    logic [DESC_W-1:0] head_desc;
    logic              head_valid;
    logic [CELL_W-1:0] next_cell;
    logic [DESC_W-1:0] next_desc;
    logic              next_valid;
    logic [CELL_W-1:0] tail_cell;
    logic              stopped;
  } entry_t;

  // A0: select the operation, pops first
  logic              a2_need_link;
  logic              a0_valid;
  logic              a0_pop;
  logic [QUEUE_W-1:0] a0_queue;
  entry_t            a0_entry;
  logic              pending_room;

  // An append also waits a cycle when its A1 would meet an A3 write, so that one port
  // writes the next-head fields.
  assign append_ready = !pop_valid && !a2_need_link && pending_room;
  assign a0_pop = pop_valid;
  assign a0_valid = pop_valid || append_valid && append_ready;
  assign a0_queue = pop_valid ? pop_queue : append_queue;

  // declare the A1 and A3 registers ahead of the forwarding
  logic              a1_valid;
  logic              a1_pop;
  logic [QUEUE_W-1:0] a1_queue;
  entry_t            a1_entry;
  entry_t            a1_result;
  logic [CELL_W-1:0] a1_cell;
  logic [DESC_W-1:0] a1_desc;
  logic              a3_need_link;
  logic [QUEUE_W-1:0] a3_queue;
  logic [CELL_W-1:0] a3_next_cell;
  logic [DESC_W-1:0] a3_next_desc;
  logic              a3_stop;

  // Read through copies widened to every queue number with zero entries above QUEUES, so that
  // an out-of-range number reads an empty, known entry at no cost in depth.
  localparam int NUMBERS = 1 << QUEUE_W;

  logic [NUMBERS-1:0][CELL_W-1:0] head_cell_read;
  logic [NUMBERS-1:0][DESC_W-1:0] head_desc_read;
  logic [NUMBERS-1:0]             head_valid_read;
  logic [NUMBERS-1:0][CELL_W-1:0] next_cell_read;
  logic [NUMBERS-1:0][DESC_W-1:0] next_desc_read;
  logic [NUMBERS-1:0]             next_valid_read;
  logic [NUMBERS-1:0][CELL_W-1:0] tail_cell_read;
  logic [NUMBERS-1:0]             stopped_read;

  assign head_cell_read = (NUMBERS * CELL_W)'(head_cell);
  assign head_desc_read = (NUMBERS * DESC_W)'(head_desc);
  assign head_valid_read = NUMBERS'(head_valid);
  assign next_cell_read = (NUMBERS * CELL_W)'(next_cell);
  assign next_desc_read = (NUMBERS * DESC_W)'(next_desc);
  assign next_valid_read = NUMBERS'(next_valid);
  assign tail_cell_read = (NUMBERS * CELL_W)'(tail_cell);
  assign stopped_read = NUMBERS'(stopped);

  // read the entry, forwarding the A1 and A3 writes that land at this edge
  always_comb begin
    a0_entry.head_cell = head_cell_read[a0_queue];
    a0_entry.head_desc = head_desc_read[a0_queue];
    a0_entry.head_valid = head_valid_read[a0_queue];
    a0_entry.next_cell = next_cell_read[a0_queue];
    a0_entry.next_desc = next_desc_read[a0_queue];
    a0_entry.next_valid = next_valid_read[a0_queue];
    a0_entry.tail_cell = tail_cell_read[a0_queue];
    a0_entry.stopped = stopped_read[a0_queue];
    if (a1_valid && a1_queue == a0_queue) begin
      a0_entry = a1_result;
    end
    if (a3_need_link && a3_queue == a0_queue) begin
      a0_entry.next_cell = a3_next_cell;
      a0_entry.next_desc = a3_next_desc;
      if (a3_stop) begin
        a0_entry.next_valid = 1'b0;
        a0_entry.stopped = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
    end
    a1_pop <= a0_pop;
    a1_queue <= a0_queue;
    a1_entry <= a0_entry;
    a1_cell <= append_cell;
    a1_desc <= append_desc;
  end

  // A1: apply the operation
  logic a1_need_link;
  logic a1_append;
  logic a1_link_write;
  logic write_head;
  logic write_next;
  logic write_next_valid;
  logic write_tail;

  assign a1_append = a1_valid && !a1_pop && !a1_entry.stopped;
  assign a1_need_link = a1_valid && a1_pop && a1_entry.head_valid && a1_entry.next_valid
                        && a1_entry.next_cell != a1_entry.tail_cell;
  assign a1_link_write = a1_append && a1_entry.head_valid && a1_entry.next_valid;

  always_comb begin
    a1_result = a1_entry;
    write_head = 1'b0;
    write_next = 1'b0;
    write_next_valid = 1'b0;
    write_tail = 1'b0;
    if (a1_valid && a1_pop && a1_entry.head_valid) begin
      write_head = 1'b1;
      write_next_valid = 1'b1;
      a1_result.head_cell = a1_entry.next_cell;
      a1_result.head_desc = a1_entry.next_desc;
      a1_result.head_valid = a1_entry.next_valid;
      a1_result.next_valid = a1_need_link;
    end
    if (a1_append) begin
      write_tail = 1'b1;
      a1_result.tail_cell = a1_cell;
      if (!a1_entry.head_valid) begin
        write_head = 1'b1;
        a1_result.head_cell = a1_cell;
        a1_result.head_desc = a1_desc;
        a1_result.head_valid = 1'b1;
      end else if (!a1_entry.next_valid) begin
        write_next = 1'b1;
        write_next_valid = 1'b1;
        a1_result.next_cell = a1_cell;
        a1_result.next_desc = a1_desc;
        a1_result.next_valid = 1'b1;
      end
    end
  end

  // return the popped cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done <= 1'b0;
    end else begin
      pop_done <= a1_valid && a1_pop;
    end
    pop_hit <= a1_entry.head_valid;
    pop_last <= a1_entry.stopped;
    pop_cell <= a1_entry.head_cell;
    pop_desc <= a1_entry.head_desc;
  end

  // read the link entry of the new head's successor
  assign link_read_valid = a1_valid && a1_pop && a1_entry.head_valid && a1_entry.next_valid;
  assign link_read_pointer = a1_entry.next_cell;

  // hold appends whose link write has not reached the link memory
  logic [PENDING-1:0]                 pending_valid;
  logic [PENDING-1:0][CELL_W-1:0]     pending_tail;
  logic [PENDING-1:0][CELL_W-1:0]     pending_cell;
  logic [PENDING-1:0][DESC_W-1:0]     pending_desc;
  logic [$clog2(PENDING)-1:0]         pending_head;
  logic [$clog2(PENDING)-1:0]         pending_tail_index;
  logic [$clog2(PENDING):0]           pending_count;
  logic                               pending_pop;

  assign pending_room = pending_count + {{$clog2(PENDING){1'b0}}, a1_valid && !a1_pop}
                        < ($clog2(PENDING) + 1)'(PENDING);
  assign pending_pop = link_write_valid && link_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_head <= '0;
      pending_tail_index <= '0;
      pending_count <= '0;
    end else begin
      if (a1_link_write) begin
        pending_valid[pending_tail_index] <= 1'b1;
        pending_tail_index <= pending_tail_index + 1'b1;
      end
      if (pending_pop) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head <= pending_head + 1'b1;
      end
      pending_count <= pending_count + {{$clog2(PENDING){1'b0}}, a1_link_write}
                       - {{$clog2(PENDING){1'b0}}, pending_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (a1_link_write) begin
      pending_tail[pending_tail_index] <= a1_entry.tail_cell;
      pending_cell[pending_tail_index] <= a1_cell;
      pending_desc[pending_tail_index] <= a1_desc;
    end
  end

  assign link_write_valid = pending_valid[pending_head];
  assign link_write_pointer = pending_tail[pending_head];
  assign link_write_payload = {pending_desc[pending_head], pending_cell[pending_head]};

  // take the successor from an append in flight whose old tail is the advancing pointer
  logic              bypass_hit;
  logic [CELL_W-1:0] bypass_cell;
  logic [DESC_W-1:0] bypass_desc;

  always_comb begin
    bypass_hit = 1'b0;
    bypass_cell = pending_cell[0];
    bypass_desc = pending_desc[0];
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && pending_tail[p] == a1_entry.next_cell) begin
        bypass_hit = 1'b1;
        bypass_cell = pending_cell[p];
        bypass_desc = pending_desc[p];
      end
    end
  end

  // A2: wait for the link memory
  logic [QUEUE_W-1:0] a2_queue;
  logic              a2_bypass;
  logic [CELL_W-1:0] a2_bypass_cell;
  logic [DESC_W-1:0] a2_bypass_desc;
  logic              a3_bypass;
  logic [CELL_W-1:0] a3_bypass_cell;
  logic [DESC_W-1:0] a3_bypass_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_need_link <= 1'b0;
      a3_need_link <= 1'b0;
    end else begin
      a2_need_link <= a1_need_link;
      a3_need_link <= a2_need_link;
    end
    a2_queue <= a1_queue;
    a2_bypass <= bypass_hit;
    a2_bypass_cell <= bypass_cell;
    a2_bypass_desc <= bypass_desc;
    a3_queue <= a2_queue;
    a3_bypass <= a2_bypass;
    a3_bypass_cell <= a2_bypass_cell;
    a3_bypass_desc <= a2_bypass_desc;
  end

  // A3: correct the entry and take the new next head
  logic [22:0] link_data;
  logic        link_single;
  logic        link_double;

  link_decoder u_decoder (
    .codeword      (link_read_codeword),
    .data          (link_data),
    .corrected     (link_single),
    .uncorrectable (link_double)
  );

  assign a3_next_cell = a3_bypass ? a3_bypass_cell : link_data[CELL_W-1:0];
  assign a3_next_desc = a3_bypass ? a3_bypass_desc : link_data[CELL_W+DESC_W-1:CELL_W];
  assign a3_stop = !a3_bypass && link_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_corrected <= 1'b0;
      link_uncorrectable <= 1'b0;
    end else begin
      link_corrected <= a3_need_link && !a3_bypass && link_single;
      link_uncorrectable <= a3_need_link && a3_stop;
    end
  end

  // write the valid and stop bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
      stopped <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (a1_valid && a1_queue == q[QUEUE_W-1:0]) begin
          if (write_head) begin
            head_valid[q] <= a1_result.head_valid;
          end
          if (write_next_valid) begin
            next_valid[q] <= a1_result.next_valid;
          end
        end
        if (a3_need_link && a3_queue == q[QUEUE_W-1:0] && a3_stop) begin
          next_valid[q] <= 1'b0;
          stopped[q] <= 1'b1;
        end
      end
    end
  end

  // share one write port for the next-head fields
  logic [CELL_W-1:0] next_write_cell;
  logic [DESC_W-1:0] next_write_desc;

  assign next_write_cell = a3_need_link ? a3_next_cell : a1_result.next_cell;
  assign next_write_desc = a3_need_link ? a3_next_desc : a1_result.next_desc;

  // write the cell fields, each group on its own clock gate
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic              selected;
    logic              settled;
    logic              head_clock;
    logic              next_clock;
    logic              tail_clock;
    logic [CELL_W-1:0] head_cell_held;
    logic [DESC_W-1:0] head_desc_held;
    logic [CELL_W-1:0] next_cell_held;
    logic [DESC_W-1:0] next_desc_held;
    logic [CELL_W-1:0] tail_cell_held;

    assign selected = a1_valid && a1_queue == q;
    assign settled = a3_need_link && a3_queue == q;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (selected && write_head || test_mode),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (selected && write_next || settled || test_mode),
      .scan_en   (scan_en),
      .gated_clk (next_clock)
    );

    clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (selected && write_tail || test_mode),
      .scan_en   (scan_en),
      .gated_clk (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_cell_held <= a1_result.head_cell;
      head_desc_held <= a1_result.head_desc;
    end

    always_ff @(posedge next_clock) begin
      next_cell_held <= next_write_cell;
      next_desc_held <= next_write_desc;
    end

    always_ff @(posedge tail_clock) begin
      tail_cell_held <= a1_result.tail_cell;
    end

    assign head_cell[q] = head_cell_held;
    assign head_desc[q] = head_desc_held;
    assign next_cell[q] = next_cell_held;
    assign next_desc[q] = next_desc_held;
    assign tail_cell[q] = tail_cell_held;
  end

  // count admissions and hold the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      threshold <= {QUEUES{14'h2000}};
      group <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic increment;
        logic decrement;
        increment = alloc_valid && alloc_queue == q[QUEUE_W-1:0];
        decrement = free_valid && free_queue == q[QUEUE_W-1:0];
        if (increment && !decrement) begin
          count[q] <= count[q] + 14'd1;
        end else if (decrement && !increment) begin
          count[q] <= count[q] - 14'd1;
        end
        if (config_write && config_queue == q[QUEUE_W-1:0]) begin
          threshold[q] <= config_threshold;
          group[q] <= config_group;
        end
      end
    end
  end

  // read for the registers
  always_comb begin
    status_threshold = '0;
    status_group = 1'b0;
    status_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (status_queue == q[QUEUE_W-1:0]) begin
        status_threshold = threshold[q];
        status_group = group[q];
        status_count = count[q];
      end
    end
  end

  // A stopped queue still offers its head, whose pointer and descriptor came from a clean entry.
  // The pop returns it with pop_last, and the queue then empties.
  assign queue_ready = head_valid;
  assign queue_fast = group;
  assign queue_stopped = stopped;

  // compare the admission count with the discard threshold, also with one more cell
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_below[q] = count[q] < threshold[q];
      queue_below_after[q] = 15'(count[q]) + 15'd1 < 15'(threshold[q]);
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

  // the engine never pops a queue whose successor is still being read, and the two
  // next-head writers never meet
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && a3_need_link) begin
      assert (!(a1_valid && write_next));
    end
    if (reset_seen && rst_n && a1_need_link && a2_need_link) begin
      assert (a1_queue != a2_queue);
    end
    if (reset_seen && rst_n && a3_need_link && a1_valid && a1_pop) begin
      assert (a1_queue != a3_queue);
    end
  end

endmodule
