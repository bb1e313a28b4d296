// Tejat-QM reference model

package qm_model_pkg;

  import qm_pkg::*;

  // identification and sizes seen at the pins
  localparam bit [31:0] ID_VALUE = 32'h5451_4D01;
  localparam int QUEUE_NUMBERS = 1 << QUEUE_W;
  localparam int CELL_BYTES = LINES_PER_CELL * LINE_BYTES;
  localparam int BEAT_BYTES = BEAT_BITS / 8;
  localparam bit [15:0] LINE_MARK = 16'hC3A5;
  localparam int BEATS_PER_LINE = LINE_BYTES / BEAT_BYTES;

  // cycles within which a counter takes an event seen at the pins
  localparam int COUNT_LAG_CYCLES = 16;

  // top register offsets
  localparam bit [11:0] TOP_ID = 12'h000;
  localparam bit [11:0] TOP_SCRATCH = 12'h004;
  localparam bit [11:0] TOP_BASE = 12'h008;
  localparam bit [11:0] TOP_STATUS = 12'h00C;
  localparam bit [11:0] TOP_TAG_ERRORS = 12'h010;
  localparam bit [11:0] TOP_NDR_OPCODE = 12'h014;

  // slice register offsets
  localparam bit [11:0] SLICE_STATUS = 12'h000;
  localparam bit [11:0] SLICE_FREE_CELLS = 12'h004;
  localparam bit [11:0] SLICE_COUNTERS = 12'h008;
  localparam bit [11:0] SLICE_FREE_CELLS_MIN = 12'h038;
  localparam bit [11:0] SLICE_STOPPED = 12'h040;
  localparam bit [11:0] SLICE_ERROR_INJECT = 12'h050;
  localparam bit [11:0] SLICE_QUEUE_CONFIG = 12'h400;
  localparam bit [11:0] SLICE_QUEUE_COUNT = 12'h800;

  // slice counters in register order
  typedef enum int {
    DROP_QUEUE_RANGE,
    DROP_STOPPED,
    DROP_THRESHOLD,
    DROP_RESERVE,
    DROP_OVERSIZE,
    DROP_FRAMING,
    RX_PACKETS,
    TX_PACKETS,
    LINK_CORRECTED,
    LINK_UNCORRECTABLE,
    POISONED,
    FREE_PARITY,
    COUNTERS
  } counter_e;

  typedef enum int {
    REG_NONE,
    REG_RO,
    REG_RW,
    REG_RC,
    REG_STATUS,
    REG_RS
  } reg_kind_e;

  typedef struct {
    reg_kind_e kind;
    bit [31:0] reset_value;
    bit [31:0] mask;
    string     name;
  } reg_info_t;

  // packet outcome at its sop
  typedef enum int {
    FATE_ADMIT,
    FATE_RANGE,
    FATE_STOPPED,
    FATE_THRESHOLD,
    FATE_RESERVE
  } fate_e;

  typedef enum int {
    CHECK_PASS,
    CHECK_FAIL,
    CHECK_EITHER
  } check_e;

  function automatic bit [15:0] top_address(bit [11:0] offset);
    /*verilator no_inline_task*/
    return {4'd0, offset};
  endfunction

  function automatic bit [15:0] slice_address(int slice, bit [11:0] offset);
    /*verilator no_inline_task*/
    return {4'(slice + 1), offset};
  endfunction

  function automatic bit [15:0] counter_address(int slice, counter_e counter);
    /*verilator no_inline_task*/
    return slice_address(slice, SLICE_COUNTERS + 12'(4 * int'(counter)));
  endfunction

  function automatic bit [15:0] queue_config_address(int slice, int queue);
    /*verilator no_inline_task*/
    return slice_address(slice, SLICE_QUEUE_CONFIG + 12'(4 * queue));
  endfunction

  function automatic bit [15:0] queue_count_address(int slice, int queue);
    /*verilator no_inline_task*/
    return slice_address(slice, SLICE_QUEUE_COUNT + 12'(4 * queue));
  endfunction

  function automatic bit [31:0] queue_config_value(int threshold, bit fast);
    /*verilator no_inline_task*/
    return {15'd0, fast, 2'd0, 14'(threshold)};
  endfunction

  // register map as the interface lists it
  class register_map;
    static function reg_info_t lookup(bit [15:0] address);
      reg_info_t info;
      bit [11:0] offset;
      int block;
      block = int'(address[15:12]);
      offset = {address[11:2], 2'b00};
      info.kind = REG_NONE;
      info.reset_value = 0;
      info.mask = 0;
      info.name = "unmapped";

      if (block == 0) begin
        case (offset)
          TOP_ID: info = '{REG_RO, ID_VALUE, 32'hFFFF_FFFF, "ID"};
          TOP_SCRATCH: info = '{REG_RW, 32'd0, 32'hFFFF_FFFF, "SCRATCH"};
          TOP_BASE: info = '{REG_RW, 32'd0, 32'h07FF_FFFF, "BASE"};
          TOP_STATUS: info = '{REG_STATUS, 32'd0, 32'h0000_0001, "STATUS"};
          TOP_TAG_ERRORS: info = '{REG_RC, 32'd0, 32'hFFFF_FFFF, "TAG_ERRORS"};
          TOP_NDR_OPCODE: info = '{REG_RC, 32'd0, 32'hFFFF_FFFF, "NDR_OPCODE"};
          default: ;
        endcase
      end else if (block >= 1 && block <= SLICES) begin
        if (offset == SLICE_STATUS) begin
          info = '{REG_STATUS, 32'd0, 32'h0000_0003, "STATUS"};
        end else if (offset == SLICE_FREE_CELLS) begin
          info = '{REG_RO, 32'(CELLS), 32'h0000_3FFF, "FREE_CELLS"};
        end else if (offset >= SLICE_COUNTERS && offset < SLICE_COUNTERS + 12'(4 * int'(COUNTERS))) begin
          counter_e counter;
          counter = counter_e'((offset - SLICE_COUNTERS) / 4);
          info = '{REG_RC, 32'd0, 32'hFFFF_FFFF, ""};
          info.name = counter.name();
        end else if (offset == SLICE_FREE_CELLS_MIN) begin
          info = '{REG_RS, 32'(CELLS), 32'h0000_3FFF, "FREE_CELLS_MIN"};
        end else if (offset == SLICE_STOPPED || offset == SLICE_STOPPED + 4 || offset == SLICE_STOPPED + 8) begin
          info = '{REG_RO, 32'd0, 32'hFFFF_FFFF, ""};
          info.name = $sformatf("STOPPED_%0d", (offset - SLICE_STOPPED) / 4);
        end else if (offset == SLICE_ERROR_INJECT) begin
          info = '{REG_RW, 32'd0, 32'h0000_0013, "ERROR_INJECT"};
        end else if (offset >= SLICE_QUEUE_CONFIG && offset < SLICE_QUEUE_CONFIG + 12'(4 * QUEUES)) begin
          info = '{REG_RW, 32'h0000_2000, 32'h0001_3FFF, ""};
          info.name = $sformatf("QUEUE_CONFIG[%0d]", (offset - SLICE_QUEUE_CONFIG) / 4);
        end else if (offset >= SLICE_QUEUE_COUNT && offset < SLICE_QUEUE_COUNT + 12'(4 * QUEUES)) begin
          info = '{REG_RO, 32'd0, 32'h0000_3FFF, ""};
          info.name = $sformatf("QUEUE_COUNT[%0d]", (offset - SLICE_QUEUE_COUNT) / 4);
        end
      end
      return info;
    endfunction
  endclass

  function automatic reg_info_t register_info(bit [15:0] address);
    return register_map::lookup(address);
  endfunction

  // packet contents
  function automatic bit [31:0] mix32(bit [31:0] value);
    /*verilator no_inline_task*/
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [15:0] line_check(bit [31:0] id, int line);
    /*verilator no_inline_task*/
    bit [31:0] x;
    x = mix32(id ^ (32'(line) << 20) ^ 32'h5A17_0000);
    return x[15:0];
  endfunction

  // Every 64-byte line opens with its line index, a check word and the packet id, so the memory model can
  // tell which packet a written line belongs to.
  function automatic bit [127:0] packet_beat(bit [31:0] id, int beat);
    /*verilator no_inline_task*/
    bit [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32 * part +: 32] = mix32(id * 32'h9E37_79B9 + 32'(4 * beat + part));
    end
    if (beat % 4 == 0) begin
      word[15:0] = 16'(beat / 4);
      word[31:16] = line_check(id, beat / 4);
      word[63:32] = id;
    end
    return word;
  endfunction

  class packet_item;
    int unsigned id;
    int          port;
    int          queue;
    int          length;
    bit          stray;
    bit [127:0]  beats[];

    // outcome
    fate_e       fate;
    bit          uncertain;
    bit [4:0]    drop_causes;
    bit          oversize;
    bit          poisoned;
    bit          may_be_lost;
    bit          may_truncate;
    int          cells_sent;

    // memory writes of full lines
    bit          line_written[];
    int          lines_written;
    int          lines_completed;
    int          writes_open;

    // timing
    longint      sop_cycle;
    longint      eop_cycle;
    longint      tx_sop_cycle;
    longint      tx_line_cycle;
    longint      tx_eop_cycle;

    function new(int unsigned id, int port, int queue, int length, bit stray = 0);
      this.id = id;
      this.port = port;
      this.queue = queue;
      this.length = length;
      this.stray = stray;
      oversize = length > MAX_PACKET_BYTES;
      beats = new[beat_count()];
      foreach (beats[beat]) begin
        beats[beat] = packet_beat(id, beat);
      end
      line_written = new[full_lines()];
      fate = FATE_ADMIT;
    endfunction

    function int beat_count();
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function bit [3:0] last_empty();
      return 4'((BEAT_BYTES - length % BEAT_BYTES) % BEAT_BYTES);
    endfunction

    function int cells();
      int count;
      count = (length + CELL_BYTES - 1) / CELL_BYTES;
      return count > MAX_PACKET_CELLS + 1 ? MAX_PACKET_CELLS + 1 : count;
    endfunction

    function int full_lines();
      return length / LINE_BYTES;
    endfunction

    function bit [511:0] line_data(int line);
      bit [511:0] data;
      for (int part = 0; part < 4; part++) begin
        data[128 * part +: 128] = packet_beat(id, 4 * line + part);
      end
      return data;
    endfunction

    function string describe();
      return $sformatf("packet %0d (port %0d queue %0d, %0d bytes)", id, port, queue, length);
    endfunction
  endclass

  // Admission and counters of one slice. Admission counts are kept as bounds, because a cell goes back to the
  // free list somewhere between its line entering the TX register and a few cycles after the packet's eop.
  // FREE_CELLS_MIN is kept as bounds too. Its floor is the least value FREE_CELLS may have reached since the
  // register restarted, and its ceiling the least value that FREE_CELLS or the register itself was read at since.
  class slice_model;
    int  index;
    int  threshold[QUEUES];
    int  threshold_other[QUEUES];
    bit  config_pending[QUEUES];
    bit  fast[QUEUES];
    bit  stopped[QUEUES];
    int  held_upper[QUEUES];
    int  held_lower[QUEUES];
    int  total_upper;
    int  total_lower;
    int  lost_cells;
    longint counter[COUNTERS];
    longint counter_slack[COUNTERS];
    int  either_drops;

    // TX_PACKETS
    longint sent_cycles[$];

    // FREE_CELLS_MIN
    int  min_low;
    int  min_high;
    int  restart_low;
    bit  restart_open;
    int  free_base;
    int  cells_taken;
    bit  loss_armed;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        threshold[q] = CELLS;
        threshold_other[q] = CELLS;
        config_pending[q] = 0;
        fast[q] = 0;
        stopped[q] = 0;
        held_upper[q] = 0;
        held_lower[q] = 0;
      end
      total_upper = 0;
      total_lower = 0;
      lost_cells = 0;
      either_drops = 0;
      min_low = CELLS;
      min_high = CELLS;
      restart_low = CELLS;
      restart_open = 0;
      free_base = CELLS;
      cells_taken = 0;
      loss_armed = 0;
      for (int c = 0; c < int'(COUNTERS); c++) begin
        counter[c] = 0;
        counter_slack[c] = 0;
      end
      sent_cycles.delete();
    endfunction

    function void clear_counter(counter_e c);
      counter[c] = 0;
      counter_slack[c] = 0;
      if (c == DROP_THRESHOLD || c == DROP_RESERVE) begin
        either_drops = 0;
      end
      if (c == TX_PACKETS) begin
        sent_cycles.delete();
      end
    endfunction

    // A packet is sent when its eop beat is transferred at the pins. TX_PACKETS may take it up to
    // COUNT_LAG_CYCLES later, and never before.
    function void packet_sent(longint now);
      counter[TX_PACKETS]++;
      sent_cycles.push_back(now);
      while (sent_cycles[0] + COUNT_LAG_CYCLES < now) begin
        void'(sent_cycles.pop_front());
      end
    endfunction

    // least TX_PACKETS value that a read starting now may return
    function longint sent_floor(longint now);
      longint recent;
      recent = 0;
      foreach (sent_cycles[i]) begin
        if (sent_cycles[i] + COUNT_LAG_CYCLES >= now) begin
          recent++;
        end
      end
      return counter[TX_PACKETS] - recent;
    endfunction

    // start and end of a QUEUE_CONFIG write as seen at the register port
    function void config_begin(int queue, bit [31:0] value);
      threshold_other[queue] = int'(value[13:0]);
      config_pending[queue] = 1;
    endfunction

    function void config_end(int queue, bit [31:0] value);
      threshold[queue] = int'(value[13:0]);
      threshold_other[queue] = threshold[queue];
      fast[queue] = value[16];
      config_pending[queue] = 0;
    endfunction

    function check_e compare_bound(int low, int high, int limit);
      if (high < limit) begin
        return CHECK_PASS;
      end
      if (low >= limit) begin
        return CHECK_FAIL;
      end
      return CHECK_EITHER;
    endfunction

    // Decide a packet at its sop. The bounds give how many cells of the queue and of the slice may already
    // be back on the free list (freed_*) or may still be held although the model has released them (late_*).
    function void decide(packet_item packet, int freed_queue, int freed_total, int late_queue, int late_total);
      int q;
      int low_threshold;
      int high_threshold;
      check_e threshold_check;
      check_e reserve_check;
      q = packet.queue;
      packet.uncertain = 0;
      packet.drop_causes = 0;

      if (q >= QUEUES) begin
        packet.fate = FATE_RANGE;
        counter[DROP_QUEUE_RANGE]++;
        return;
      end
      if (stopped[q]) begin
        packet.fate = FATE_STOPPED;
        counter[DROP_STOPPED]++;
        return;
      end

      low_threshold = threshold[q] < threshold_other[q] ? threshold[q] : threshold_other[q];
      high_threshold = threshold[q] < threshold_other[q] ? threshold_other[q] : threshold[q];
      if (held_upper[q] + late_queue < low_threshold) begin
        threshold_check = CHECK_PASS;
      end else if (held_lower[q] - freed_queue >= high_threshold) begin
        threshold_check = CHECK_FAIL;
      end else begin
        threshold_check = CHECK_EITHER;
      end
      reserve_check = compare_bound(total_lower - freed_total, total_upper + late_total,
                                    CELLS - lost_cells - ADMIT_RESERVE + 1);

      if (threshold_check == CHECK_FAIL) begin
        packet.fate = FATE_THRESHOLD;
        counter[DROP_THRESHOLD]++;
      end else if (threshold_check == CHECK_PASS && reserve_check == CHECK_FAIL) begin
        packet.fate = FATE_RESERVE;
        counter[DROP_RESERVE]++;
      end else if (threshold_check == CHECK_PASS && reserve_check == CHECK_PASS) begin
        packet.fate = FATE_ADMIT;
      end else if (reserve_check == CHECK_FAIL) begin
        // dropped either way, under one of two counters
        packet.fate = FATE_RESERVE;
        either_drops++;
      end else begin
        packet.fate = FATE_ADMIT;
        packet.uncertain = 1;
        packet.drop_causes[FATE_THRESHOLD] = threshold_check == CHECK_EITHER;
        packet.drop_causes[FATE_RESERVE] = reserve_check == CHECK_EITHER;
      end

      if (packet.fate == FATE_ADMIT) begin
        held_upper[q] += packet.cells();
        total_upper += packet.cells();
        cells_taken += packet.cells();
        if (!packet.uncertain) begin
          held_lower[q] += packet.cells();
          total_lower += packet.cells();
          counter[RX_PACKETS]++;
        end
        lower_floor(late_total);
      end
    endfunction

    // an uncertain packet that showed up on TX was admitted
    function void confirm(packet_item packet);
      if (packet.uncertain) begin
        packet.uncertain = 0;
        held_lower[packet.queue] += packet.cells();
        total_lower += packet.cells();
        counter[RX_PACKETS]++;
      end
    endfunction

    // an uncertain packet that a later one of its queue overtook was refused
    function void refuse(packet_item packet);
      if (packet.uncertain) begin
        packet.uncertain = 0;
        held_upper[packet.queue] -= packet.cells();
        total_upper -= packet.cells();
        if (packet.drop_causes == (5'd1 << FATE_THRESHOLD)) begin
          packet.fate = FATE_THRESHOLD;
          counter[DROP_THRESHOLD]++;
        end else if (packet.drop_causes == (5'd1 << FATE_RESERVE)) begin
          packet.fate = FATE_RESERVE;
          counter[DROP_RESERVE]++;
        end else begin
          packet.fate = FATE_RESERVE;
          either_drops++;
        end
      end
    endfunction

    // cells of an admitted packet leave the model once the packet has left or been discarded
    function void release_cells(packet_item packet);
      held_upper[packet.queue] -= packet.cells();
      total_upper -= packet.cells();
      held_lower[packet.queue] -= packet.cells();
      total_lower -= packet.cells();
    endfunction

    // Least value FREE_CELLS can have now. Cells taken since the count was last seen at rest give one bound. While
    // no cell can have been lost, the cells that may be held give a closer one.
    function int free_floor(int late_total);
      int floor;
      floor = free_base - cells_taken;
      if (!loss_armed && CELLS - total_upper - late_total > floor) begin
        floor = CELLS - total_upper - late_total;
      end
      return floor < 0 ? 0 : floor;
    endfunction

    function void lower_floor(int late_total);
      int floor;
      floor = free_floor(late_total);
      if (floor < min_low) begin
        min_low = floor;
      end
      if (restart_open && floor < restart_low) begin
        restart_low = floor;
      end
    endfunction

    // An injected link or parity error may lose cells, and a discarded pointer leaves the free list.
    function void arm_error(bit parity);
      loss_armed = 1;
      if (parity) begin
        cells_taken++;
        lower_floor(0);
      end
    endfunction

    // FREE_CELLS read at rest, with no packet in progress
    function void free_settled(int value);
      free_base = value;
      cells_taken = 0;
    endfunction

    // A FREE_CELLS read caps the register from then on. It must not lie under the floor.
    function bit free_seen(int value);
      if (value < min_high) begin
        min_high = value;
      end
      return value >= min_low;
    endfunction

    // A write restarts the register in one cycle of its access. One cut by the management reset may not have.
    function void restart_begin(int late_total);
      restart_open = 1;
      restart_low = free_floor(late_total);
    endfunction

    function void restart_end(bit carried_out);
      if (carried_out) begin
        min_low = restart_low;
      end
      min_high = CELLS;
      restart_open = 0;
    endfunction

    // A read must lie within the bounds and have no bit set above bit 13. It caps later reads, and at rest it
    // gives the value exactly. A read under the floor lowers the floor, so that one fault gives one error.
    function bit min_allowed(bit [31:0] value);
      return value[31:14] == 0 && int'(value) >= min_low && int'(value) <= min_high;
    endfunction

    function void min_seen(bit [31:0] value, bit settled);
      if (value[31:14] != 0) begin
        return;
      end
      if (settled && min_allowed(value)) begin
        min_low = int'(value);
        min_high = int'(value);
      end
      if (int'(value) < min_low) begin
        min_low = int'(value);
      end
      if (int'(value) < min_high) begin
        min_high = int'(value);
      end
    endfunction
  endclass

endpackage
