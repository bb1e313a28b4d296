// Two-entry S2M skid buffer

module skid_buffer #(
  parameter int WIDTH = 1,
  parameter int GROUP_W = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_keep,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int COPIES = (WIDTH + GROUP_W - 1) / GROUP_W;

  logic [1:0]             count;
  logic [1:0]             next_count;
  logic                   write_ptr;
  logic [COPIES-1:0]      read_ptr;
  logic                   store;
  logic                   take;
  logic [WIDTH-1:0]       entry_0;
  logic [WIDTH-1:0]       entry_1;
  logic                   entry_0_clk;
  logic                   entry_1_clk;

  // A transfer that is not kept is taken and dropped.
  assign store = in_valid && in_ready && in_keep;
  assign take = pop && head_valid;
  assign next_count = count + {1'b0, store} - {1'b0, take};

  // Ready is registered and means room for one more message whatever happens in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= next_count;
      write_ptr <= write_ptr ^ store;
      read_ptr <= read_ptr ^ {COPIES{take}};
      in_ready <= (next_count <= 2'd1);
    end
  end

  // entries, each on its own gated clock

  clock_gate u_entry_0_gate (
    .clk       (clk),
    .enable    (store && !write_ptr),
    .scan_en   (scan_en),
    .gated_clk (entry_0_clk)
  );

  clock_gate u_entry_1_gate (
    .clk       (clk),
    .enable    (store && write_ptr),
    .scan_en   (scan_en),
    .gated_clk (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= in_data;
  end

  // Select the head with one copy of the read pointer a group of GROUP_W bits, to keep its fanout low. The last
  // group holds the top bits, which carry the tag.
  assign head_valid = (count != 2'd0);

  for (genvar g = 0; g < COPIES; g++) begin : g_head
    localparam int LOW = g * GROUP_W;
    localparam int BITS = (WIDTH - LOW < GROUP_W) ? WIDTH - LOW : GROUP_W;

    assign head_data[LOW +: BITS] = read_ptr[g] ? entry_1[LOW +: BITS] : entry_0[LOW +: BITS];
  end

  // buffer checks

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count <= 2'd2)
    else $error("skid buffer holds more than two messages");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(pop && !head_valid))
    else $error("skid buffer popped while empty");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (read_ptr == '0) || (read_ptr == '1))
    else $error("skid buffer read pointer copies disagree");

endmodule
