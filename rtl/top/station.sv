// Column station

module station
  import qm_pkg::*;
  import qm_top_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                drain_last,
  output logic                                slice_rst_n,

  // Interlaken handshakes, south slice in bit 0 and north slice in bit 1
  input  logic [1:0]                          il_rx_valid,
  output logic [1:0]                          il_rx_ready,
  output logic [1:0]                          slice_rx_valid,
  input  logic [1:0]                          slice_rx_ready,
  output logic [1:0]                          il_tx_valid,
  input  logic [1:0]                          il_tx_ready,
  input  logic [1:0]                          slice_tx_valid,
  output logic [1:0]                          slice_tx_ready,

  // M2S lines from the two slices
  input  logic [1:0]                          req_valid,
  input  logic [1:0]                          req_port,
  input  logic [1:0][SLICE_TAG_W-1:0]         req_tag,
  input  logic [1:0][LINE_ADDR_W-1:0]         req_addr,
  input  logic [1:0]                          rwd_valid,
  input  logic [1:0]                          rwd_port,
  input  logic [1:0][SLICE_TAG_W-1:0]         rwd_tag,
  input  logic [1:0][LINE_ADDR_W-1:0]         rwd_addr,
  input  logic [1:0][DATA_BITS-1:0]           rwd_data,

  // eastbound lanes, one per CXL port
  input  logic [PORTS-1:0]                    west_req_valid,
  input  logic [PORTS-1:0][REQ_LANE_W-1:0]    west_req_payload,
  input  logic [PORTS-1:0]                    west_rwd_valid,
  input  logic [PORTS-1:0][RWD_LANE_W-1:0]    west_rwd_payload,
  output logic [PORTS-1:0]                    east_req_valid,
  output logic [PORTS-1:0][REQ_LANE_W-1:0]    east_req_payload,
  output logic [PORTS-1:0]                    east_rwd_valid,
  output logic [PORTS-1:0][RWD_LANE_W-1:0]    east_rwd_payload,

  // westbound lanes, one per CXL port
  input  logic [PORTS-1:0]                    east_ndr_valid,
  input  logic [PORTS-1:0][NDR_LANE_W-1:0]    east_ndr_payload,
  input  logic [PORTS-1:0]                    east_drs_valid,
  input  logic [PORTS-1:0][DRS_LANE_W-1:0]    east_drs_payload,
  output logic [PORTS-1:0]                    west_ndr_valid,
  output logic [PORTS-1:0][NDR_LANE_W-1:0]    west_ndr_payload,
  output logic [PORTS-1:0]                    west_drs_valid,
  output logic [PORTS-1:0][DRS_LANE_W-1:0]    west_drs_payload,

  // S2M messages to the two slices
  output logic [1:0]                          ndr_valid,
  output logic [1:0][SLICE_TAG_W-1:0]         ndr_tag,
  output logic [1:0]                          drs_valid,
  output logic [1:0][SLICE_TAG_W-1:0]         drs_tag,
  output logic [1:0]                          drs_poison,
  output logic [1:0][DATA_BITS-1:0]           drs_data,

  // register bus, eastbound
  input  logic                                west_cfg_req,
  input  logic [SLICE_W-1:0]                  west_cfg_slice,
  input  logic                                west_cfg_write,
  input  logic [CFG_ADDR_W-1:2]               west_cfg_addr,
  input  logic [REG_DATA_W-1:0]               west_cfg_wdata,
  output logic                                east_cfg_req,
  output logic [SLICE_W-1:0]                  east_cfg_slice,
  output logic                                east_cfg_write,
  output logic [CFG_ADDR_W-1:2]               east_cfg_addr,
  output logic [REG_DATA_W-1:0]               east_cfg_wdata,
  output logic [1:0]                          cfg_req,

  // register bus, westbound
  input  logic [1:0]                          cfg_ack,
  input  logic [1:0][REG_DATA_W-1:0]          cfg_rdata,
  input  logic                                east_cfg_ack,
  input  logic [REG_DATA_W-1:0]               east_cfg_rdata,
  output logic                                west_cfg_ack,
  output logic [REG_DATA_W-1:0]               west_cfg_rdata
);

  localparam logic [SLICE_W-1:0] SOUTH = SLICE_W'(2 * COLUMN);
  localparam logic [SLICE_W-1:0] NORTH = SLICE_W'(2 * COLUMN + 1);
  localparam logic [1:0][SLICE_W-1:0] SIDE = {NORTH, SOUTH};

  // slice reset and ready enable

  logic ready_enable;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_enable <= 1'b0;
    end else if (drain_last) begin
      ready_enable <= 1'b1;
    end
  end

  // Gate both sides of each Interlaken handshake, so that the slice and the controller see the same transfers.
  assign il_rx_ready = slice_rx_ready & {2{ready_enable}};
  assign slice_rx_valid = il_rx_valid & {2{ready_enable}};
  assign il_tx_valid = slice_tx_valid & {2{ready_enable}};
  assign slice_tx_ready = il_tx_ready & {2{ready_enable}};

  // eastbound: merge the slices by port

  // Lanes leaving this station carry slices 0 to NORTH only, so their index registers are no wider than that.
  localparam int INDEX_W = $clog2(2 * COLUMN + 2);
  localparam int REQ_BODY_W = SLICE_TAG_W + LINE_ADDR_W;
  localparam int RWD_BODY_W = REQ_BODY_W + DATA_BITS;
  localparam logic [INDEX_W-1:0] COLUMN_BASE = INDEX_W'(2 * COLUMN);

  logic [PORTS-1:0][1:0]                    req_select;
  logic [PORTS-1:0][1:0]                    rwd_select;
  logic [COLUMN:0][PORTS-1:0]               pad_req_valid;
  logic [COLUMN:0][PORTS-1:0][REQ_BODY_W:0] pad_req_payload;
  logic [COLUMN:0][PORTS-1:0]               pad_rwd_valid;
  logic [COLUMN:0][PORTS-1:0][RWD_BODY_W:0] pad_rwd_payload;

  // select the slice line of each port, with the north side bit on top
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        req_select[p][i] = req_valid[i] && (req_port[i] == p[0]);
        rwd_select[p][i] = rwd_valid[i] && (rwd_port[i] == p[0]);
      end
      pad_req_valid[0][p] = |req_select[p];
      pad_rwd_valid[0][p] = |rwd_select[p];
      if (req_select[p][1]) begin
        pad_req_payload[0][p] = {1'b1, req_tag[1], req_addr[1]};
      end else begin
        pad_req_payload[0][p] = {1'b0, req_tag[0], req_addr[0]};
      end
      if (rwd_select[p][1]) begin
        pad_rwd_payload[0][p] = {1'b1, rwd_tag[1], rwd_addr[1], rwd_data[1]};
      end else begin
        pad_rwd_payload[0][p] = {1'b0, rwd_tag[0], rwd_addr[0], rwd_data[0]};
      end
    end
  end

  // Delay local lines by COLUMN registers before they join the lane from the west, so that every line reaches
  // the east end of station 2 on the same stage.
  for (genvar s = 0; s < COLUMN; s++) begin : g_pad
    for (genvar p = 0; p < PORTS; p++) begin : g_port

      lane_stage #(
        .WIDTH (REQ_BODY_W + 1)
      ) u_req_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (pad_req_valid[s][p]),
        .in_payload  (pad_req_payload[s][p]),
        .out_valid   (pad_req_valid[s+1][p]),
        .out_payload (pad_req_payload[s+1][p])
      );

      lane_stage #(
        .WIDTH (RWD_BODY_W + 1)
      ) u_rwd_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (pad_rwd_valid[s][p]),
        .in_payload  (pad_rwd_payload[s][p]),
        .out_valid   (pad_rwd_valid[s+1][p]),
        .out_payload (pad_rwd_payload[s+1][p])
      );

    end
  end

  // Join the lane from the west. Payload registers keep stale lines, so the join selects by valid rather than
  // ORing the payloads.
  logic [PORTS-1:0]                 merge_req_valid;
  logic [PORTS-1:0]                 merge_rwd_valid;
  logic [PORTS-1:0][INDEX_W-1:0]    east_req_index;
  logic [PORTS-1:0][REQ_BODY_W-1:0] east_req_body;
  logic [PORTS-1:0][INDEX_W-1:0]    east_rwd_index;
  logic [PORTS-1:0][RWD_BODY_W-1:0] east_rwd_body;

  for (genvar p = 0; p < PORTS; p++) begin : g_merge

    logic                  local_req_valid;
    logic [INDEX_W-1:0]    local_req_index;
    logic [REQ_BODY_W-1:0] local_req_body;
    logic                  local_rwd_valid;
    logic [INDEX_W-1:0]    local_rwd_index;
    logic [RWD_BODY_W-1:0] local_rwd_body;

    assign local_req_valid = pad_req_valid[COLUMN][p];
    assign local_req_index = COLUMN_BASE | INDEX_W'(pad_req_payload[COLUMN][p][REQ_BODY_W]);
    assign local_req_body = pad_req_payload[COLUMN][p][REQ_BODY_W-1:0];
    assign local_rwd_valid = pad_rwd_valid[COLUMN][p];
    assign local_rwd_index = COLUMN_BASE | INDEX_W'(pad_rwd_payload[COLUMN][p][RWD_BODY_W]);
    assign local_rwd_body = pad_rwd_payload[COLUMN][p][RWD_BODY_W-1:0];
    assign merge_req_valid[p] = local_req_valid;
    assign merge_rwd_valid[p] = local_rwd_valid;

    lane_stage #(
      .WIDTH (INDEX_W + REQ_BODY_W)
    ) u_req_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (local_req_valid || west_req_valid[p]),
      .in_payload  (west_req_valid[p] ? {west_req_payload[p][REQ_LANE_W-SLICE_W +: INDEX_W],
                                         west_req_payload[p][REQ_BODY_W-1:0]}
                                      : {local_req_index, local_req_body}),
      .out_valid   (east_req_valid[p]),
      .out_payload ({east_req_index[p], east_req_body[p]})
    );

    lane_stage #(
      .WIDTH (INDEX_W + RWD_BODY_W)
    ) u_rwd_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (local_rwd_valid || west_rwd_valid[p]),
      .in_payload  (west_rwd_valid[p] ? {west_rwd_payload[p][RWD_LANE_W-SLICE_W +: INDEX_W],
                                         west_rwd_payload[p][RWD_BODY_W-1:0]}
                                      : {local_rwd_index, local_rwd_body}),
      .out_valid   (east_rwd_valid[p]),
      .out_payload ({east_rwd_index[p], east_rwd_body[p]})
    );

    assign east_req_payload[p] = {SLICE_W'(east_req_index[p]), east_req_body[p]};
    assign east_rwd_payload[p] = {SLICE_W'(east_rwd_index[p]), east_rwd_body[p]};

  end

  // westbound: keep the messages for this column and those west of it

  localparam int NDR_BODY_W = NDR_LANE_W - SLICE_W;
  localparam int DRS_BODY_W = DRS_LANE_W - SLICE_W;

  logic [PORTS-1:0][INDEX_W-1:0]    west_ndr_index;
  logic [PORTS-1:0][NDR_BODY_W-1:0] west_ndr_body;
  logic [PORTS-1:0][INDEX_W-1:0]    west_drs_index;
  logic [PORTS-1:0][DRS_BODY_W-1:0] west_drs_body;

  for (genvar p = 0; p < PORTS; p++) begin : g_lane

    lane_stage #(
      .WIDTH (INDEX_W + NDR_BODY_W)
    ) u_ndr_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (east_ndr_valid[p] && (east_ndr_payload[p][NDR_LANE_W-1 -: SLICE_W] <= NORTH)),
      .in_payload  ({east_ndr_payload[p][NDR_BODY_W +: INDEX_W], east_ndr_payload[p][NDR_BODY_W-1:0]}),
      .out_valid   (west_ndr_valid[p]),
      .out_payload ({west_ndr_index[p], west_ndr_body[p]})
    );

    lane_stage #(
      .WIDTH (INDEX_W + DRS_BODY_W)
    ) u_drs_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (east_drs_valid[p] && (east_drs_payload[p][DRS_LANE_W-1 -: SLICE_W] <= NORTH)),
      .in_payload  ({east_drs_payload[p][DRS_BODY_W +: INDEX_W], east_drs_payload[p][DRS_BODY_W-1:0]}),
      .out_valid   (west_drs_valid[p]),
      .out_payload ({west_drs_index[p], west_drs_body[p]})
    );

    assign west_ndr_payload[p] = {SLICE_W'(west_ndr_index[p]), west_ndr_body[p]};
    assign west_drs_payload[p] = {SLICE_W'(west_drs_index[p]), west_drs_body[p]};

  end

  // deliver to the slices

  // Decode each message's slice ahead of the lane register, so that the data muxes at the slice pins are driven
  // from registers. The DRS select is kept once a 64-bit data group, and once more for the tag and poison.
  localparam int GROUP_W = 64;
  localparam int GROUPS = DATA_BITS / GROUP_W;

  logic [1:0][PORTS-1:0]           ndr_deliver;
  logic [1:0][PORTS-1:0][GROUPS:0] drs_deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_deliver <= '0;
      drs_deliver <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          ndr_deliver[i][p] <= east_ndr_valid[p] && (east_ndr_payload[p][NDR_LANE_W-1 -: SLICE_W] == SIDE[i]);
          drs_deliver[i][p] <= {(GROUPS + 1){east_drs_valid[p]
                                             && (east_drs_payload[p][DRS_LANE_W-1 -: SLICE_W] == SIDE[i])}};
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ndr_tag[i] = '0;
      drs_tag[i] = '0;
      drs_poison[i] = 1'b0;
      drs_data[i] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (ndr_deliver[i][p]) begin
          ndr_tag[i] |= west_ndr_body[p];
        end
        if (drs_deliver[i][p][GROUPS]) begin
          drs_tag[i] |= west_drs_body[p][DRS_BODY_W-1 -: SLICE_TAG_W];
          drs_poison[i] |= west_drs_body[p][DATA_BITS];
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (drs_deliver[i][p][g]) begin
            drs_data[i][g*GROUP_W +: GROUP_W] |= west_drs_body[p][g*GROUP_W +: GROUP_W];
          end
        end
      end
      ndr_valid[i] = |ndr_deliver[i];
      drs_valid[i] = drs_deliver[i][0][GROUPS] || drs_deliver[i][1][GROUPS];
    end
  end

  // register bus, eastbound

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_cfg_req <= 1'b0;
      east_cfg_slice <= '0;
      east_cfg_write <= 1'b0;
      east_cfg_addr <= '0;
      east_cfg_wdata <= '0;
    end else begin
      east_cfg_req <= west_cfg_req;
      east_cfg_slice <= west_cfg_slice;
      east_cfg_write <= west_cfg_write;
      east_cfg_addr <= west_cfg_addr;
      east_cfg_wdata <= west_cfg_wdata;
    end
  end

  assign cfg_req[0] = east_cfg_req && (east_cfg_slice == SOUTH);
  assign cfg_req[1] = east_cfg_req && (east_cfg_slice == NORTH);

  // register bus, westbound

  logic [REG_DATA_W-1:0] local_cfg_rdata;

  always_comb begin
    local_cfg_rdata = '0;
    for (int i = 0; i < 2; i++) begin
      if (cfg_ack[i]) begin
        local_cfg_rdata |= cfg_rdata[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_cfg_ack <= 1'b0;
      west_cfg_rdata <= '0;
    end else begin
      west_cfg_ack <= east_cfg_ack | (|cfg_ack);
      west_cfg_rdata <= east_cfg_rdata | local_cfg_rdata;
    end
  end

  // lane checks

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

  for (genvar p = 0; p < PORTS; p++) begin : g_check

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(req_select[p][0] && req_select[p][1]))
      else $error("station %0d: two slices in one Req slot of port %0d", COLUMN, p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(rwd_select[p][0] && rwd_select[p][1]))
      else $error("station %0d: two slices in one RwD slot of port %0d", COLUMN, p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     !(west_req_valid[p] && merge_req_valid[p]))
      else $error("station %0d: Req slot of port %0d written twice", COLUMN, p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     !(west_rwd_valid[p] && merge_rwd_valid[p]))
      else $error("station %0d: RwD slot of port %0d written twice", COLUMN, p);

  end

  for (genvar i = 0; i < 2; i++) begin : g_side_check

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(ndr_deliver[i][0] && ndr_deliver[i][1]))
      else $error("station %0d: two NDRs for slice %0d", COLUMN, SIDE[i]);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     !(drs_deliver[i][0][GROUPS] && drs_deliver[i][1][GROUPS]))
      else $error("station %0d: two DRSs for slice %0d", COLUMN, SIDE[i]);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     (drs_deliver[i][0] == '0 || drs_deliver[i][0] == '1)
                     && (drs_deliver[i][1] == '0 || drs_deliver[i][1] == '1))
      else $error("station %0d: DRS select copies of slice %0d disagree", COLUMN, SIDE[i]);

  end

endmodule
