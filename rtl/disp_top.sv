// Top level of the dispatch permuter: token lanes, histograms, segment scan and
// rank unit at the west end of the spine, the crossbar driving four write buses
// past eight bank partitions, and the read control at the east end.
module disp_top
  import disp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0]        scan_out,

  input  logic                         lane0_valid,
  output logic                         lane0_ready,
  input  logic                         lane0_route,
  input  logic [TOKEN_BITS-1:0]        lane0_token,
  input  logic [EXPERT_BITS-1:0]       lane0_expert0,
  input  logic [EXPERT_BITS-1:0]       lane0_expert1,
  input  logic [GATE_BITS-1:0]         lane0_gate0,
  input  logic [GATE_BITS-1:0]         lane0_gate1,
  input  logic [DATA_BITS-1:0]         lane0_data,

  input  logic                         lane1_valid,
  output logic                         lane1_ready,
  input  logic                         lane1_route,
  input  logic [TOKEN_BITS-1:0]        lane1_token,
  input  logic [EXPERT_BITS-1:0]       lane1_expert0,
  input  logic [EXPERT_BITS-1:0]       lane1_expert1,
  input  logic [GATE_BITS-1:0]         lane1_gate0,
  input  logic [GATE_BITS-1:0]         lane1_gate1,
  input  logic [DATA_BITS-1:0]         lane1_data,

  input  logic                         rd_req_valid,
  output logic                         rd_req_ready,
  input  logic [1:0]                   rd_req_op,
  input  logic [ROW_BITS-1:0]          rd_req_row,
  output logic                         rd_valid,
  output logic [1:0]                   rd_op,
  output logic                         rd_first,
  output logic [BANKS*DATA_BITS-1:0]   rd_data,
  output logic [BANKS*MAP_BITS-1:0]    rd_map,
  output logic                         rd_error,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [5:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata
);

  // Resets. The core reset's second stage has one register for each unit
  // that takes it, in this order.
  localparam int RST_LANE_PHASE = 0;
  localparam int RST_ROUTE_STORE = 1;   // one per lane
  localparam int RST_LANE = 3;          // one per lane
  localparam int RST_HISTOGRAM = 5;     // one per lane
  localparam int RST_SEGMENT_SCAN = 7;
  localparam int RST_RANK = 8;
  localparam int RST_HALF_CONTROL = 9;
  localparam int RST_CROSSBAR = 10;
  localparam int RST_READ_CONTROL = 11;
  localparam int RST_REG_BRIDGE = 12;
  localparam int RST_REGISTERS = 13;
  localparam int RST_UNITS = 14;

  logic                                core_sync_rst_n;
  logic [3:0]                          column_rst_n;
  logic                                early_rst_n;
  logic [RST_UNITS-1:0]                core_rst_n;
  logic                                reg_sync_rst_n;

  // Lanes
  logic [1:0]                          lane_valid;
  logic [1:0]                          lane_ready;
  logic [1:0]                          lane_route;
  logic [1:0][TOKEN_BITS-1:0]          lane_token;
  logic [1:0][EXPERT_BITS-1:0]         lane_expert0;
  logic [1:0][EXPERT_BITS-1:0]         lane_expert1;
  logic [1:0][GATE_BITS-1:0]           lane_gate0;
  logic [1:0][GATE_BITS-1:0]           lane_gate1;
  logic [1:0][DATA_BITS-1:0]           lane_data;
  logic [1:0]                          accept_routing;
  logic [1:0]                          accept_strip;
  logic [1:0]                          strip_last;
  logic [1:0]                          next_routing;
  logic [1:0]                          next_strip;
  logic                                routing_done;
  logic                                routing_phase;
  logic [1:0]                          protocol_events;
  logic [1:0][EXPERT_BITS-1:0]         route_expert0;
  logic [1:0][EXPERT_BITS-1:0]         route_expert1;
  logic [1:0][GATE_BITS-1:0]           route_gate0;
  logic [1:0][GATE_BITS-1:0]           route_gate1;
  logic [1:0]                          port_valid;
  logic [1:0]                          port_last;
  logic [1:0][TOKEN_BITS-1:0]          port_token;
  logic [1:0][DATA_BITS-1:0]           port_data;
  logic [1:0][EXPERT_BITS-1:0]         port_expert0;
  logic [1:0][EXPERT_BITS-1:0]         port_expert1;
  logic [1:0][GATE_BITS-1:0]           port_gate0;
  logic [1:0][GATE_BITS-1:0]           port_gate1;
  logic [1:0]                          lane_credit;
  logic [1:0]                          lane_pop;
  logic [1:0]                          head_valid;
  logic [1:0]                          head_last;
  logic [1:0][EXPERTS-1:0]             head_select0;
  logic [1:0][EXPERTS-1:0]             head_select1;
  logic [1:0][TOKEN_BITS-1:0]          head_token;
  logic [1:0][GATE_BITS-1:0]           head_gate0;
  logic [1:0][GATE_BITS-1:0]           head_gate1;
  logic [1:0][DATA_BITS-1:0]           head_data;
  logic [1:0]                          lane_empty;

  // Histograms, scan and table
  logic [1:0][EXPERTS-1:0][6:0]        histogram_counts;
  logic [1:0]                          histogram_pending;
  logic                                scan_start;
  logic                                scan_sample;
  logic                                write_parity;
  logic [1:0]                          clip_write;
  logic [1:0]                          start_write;
  logic                                write_start;
  logic [EXPERTS-1:0][7:0]             scan_clipped;
  logic [EXPERTS-1:0][7:0]             scan_dropped;
  logic [EXPERTS-1:0][4:0]             scan_rows;
  logic [EXPERTS-1:0][ROW_BITS-1:0]    scan_start_row;
  logic                                table_loading;
  logic                                table_load;
  logic                                fill_table;
  logic                                drop_add;
  logic [EXPERTS-1:0][7:0]             table_count;
  logic [EXPERTS-1:0][ROW_BITS-1:0]    table_start;
  logic                                table_read;
  logic                                table_parity;
  logic [1:0]                          table_reading;
  logic [32*EXPERTS-1:0]               table_word;
  logic [EXPERTS-1:0][7:0]             block_dropped;

  // Rank unit, half control, crossbar
  logic                                fill_ready;
  logic                                strip_start;
  logic                                strip_first;
  logic                                strip_end;
  logic [6:0]                          occupancy_level;
  logic                                first_lane;
  logic [BUSES-1:0]                    write_valid;
  logic [BUSES-1:0][BANK_BITS-1:0]     write_bank;
  logic [BUSES-1:0][ROW_BITS-1:0]      write_row;
  logic                                fill_half;
  logic [1:0]                          table_busy;
  logic                                release_accept;
  logic                                read_ready;
  logic                                read_half;
  logic                                read_first;
  logic                                read_table;
  logic [1:0][1:0]                     half_state;
  logic [BUSES*BUS_BITS-1:0]           crossbar_bus;
  logic                                crossbar_half;
  logic [BUSES*BUS_BITS-1:0]           west_bus;
  logic [BANKS/2-1:0]                  west_half;
  logic [BUSES*BUS_BITS-1:0]           east_bus;
  logic [BANKS/2-1:0]                  east_half;

  // Read path and banks
  logic [BANKS/2-1:0]                  rq_west_valid;
  logic                                rq_west_release;
  logic                                rq_west_half;
  logic [ROW_BITS-1:0]                 rq_west_row;
  logic [BANKS/2-1:0]                  rq_east_valid;
  logic                                rq_east_release;
  logic                                rq_east_half;
  logic [ROW_BITS-1:0]                 rq_east_row;
  logic [BANKS-1:0]                    bank_rq_valid;
  logic [BANKS-1:0][DATA_BITS-1:0]     rs_data;
  logic [BANKS-1:0][MAP_BITS-1:0]      rs_map;
  logic [BANKS-1:0]                    rs_corrected;
  logic [BANKS-1:0]                    rs_uncorrected;
  logic [BANKS-1:0][DATA_BITS-1:0]     relay_data;
  logic [BANKS-1:0][MAP_BITS-1:0]      relay_map;
  logic [BANKS-1:0]                    relay_corrected;
  logic [BANKS-1:0]                    relay_uncorrected;
  logic [BANKS-1:0]                    bank_overflow;
  logic [BANKS-1:0][1:0]               bank_scan_out;
  logic                                ecc_corrected;
  logic                                ecc_uncorrected;

  // Registers and bridge
  logic                                register_access;
  logic                                register_write;
  logic [5:0]                          register_address;
  logic [31:0]                         register_write_data;
  logic [31:0]                         register_read_data;
  logic [EXPERTS-1:0]                  expert_enable;
  logic [EXPERTS-1:0][7:0]             capacity;
  logic [BANKS-1:0]                    inject_valid;
  logic                                inject_map;
  logic                                inject_two;
  logic [INJECT_BITS-1:0]              inject_bit0;
  logic [INJECT_BITS-1:0]              inject_bit1;

  // Clocks and resets
  disp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  disp_reset_pipeline #(
    .UNITS (RST_UNITS)
  ) u_reset_pipeline (
    .clk          (clk),
    .sync_rst_n   (core_sync_rst_n),
    .column_rst_n (column_rst_n),
    .early_rst_n  (early_rst_n),
    .core_rst_n   (core_rst_n)
  );

  disp_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .raw_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_sync_rst_n)
  );

  // Lane ports
  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_route = {lane1_route, lane0_route};
  assign lane_token = {lane1_token, lane0_token};
  assign lane_expert0 = {lane1_expert0, lane0_expert0};
  assign lane_expert1 = {lane1_expert1, lane0_expert1};
  assign lane_gate0 = {lane1_gate0, lane0_gate0};
  assign lane_gate1 = {lane1_gate1, lane0_gate1};
  assign lane_data = {lane1_data, lane0_data};
  assign lane0_ready = lane_ready[0];
  assign lane1_ready = lane_ready[1];

  // Lane phases
  disp_lane_phase u_lane_phase (
    .clk             (clk),
    .rst_n           (core_rst_n[RST_LANE_PHASE]),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_route      (lane_route),
    .lane_expert0    (lane_expert0),
    .lane_expert1    (lane_expert1),
    .table_loading   (table_loading),
    .scan_start      (scan_start),
    .accept_routing  (accept_routing),
    .accept_strip    (accept_strip),
    .strip_last      (strip_last),
    .next_routing    (next_routing),
    .next_strip      (next_strip),
    .routing_done    (routing_done),
    .routing_phase   (routing_phase),
    .protocol_events (protocol_events)
  );

  // Per lane: route store, port register, lane buffer, histogram
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    disp_route_store u_route_store (
      .clk          (clk),
      .rst_n        (core_rst_n[RST_ROUTE_STORE + lane]),
      .scan_en      (scan_en),
      .rotate       (accept_strip[lane]),
      .load         (accept_routing[lane]),
      .expert0      (lane_expert0[lane]),
      .expert1      (lane_expert1[lane]),
      .gate0        (lane_gate0[lane]),
      .gate1        (lane_gate1[lane]),
      .head_expert0 (route_expert0[lane]),
      .head_expert1 (route_expert1[lane]),
      .head_gate0   (route_gate0[lane]),
      .head_gate1   (route_gate1[lane])
    );

    disp_lane_port u_lane_port (
      .clk           (clk),
      .rst_n         (core_rst_n[RST_ROUTE_STORE + lane]),
      .early_rst_n   (early_rst_n),
      .scan_en       (scan_en),
      .ready         (lane_ready[lane]),
      .push          (accept_strip[lane]),
      .last          (strip_last[lane]),
      .token         (lane_token[lane]),
      .data          (lane_data[lane]),
      .route_expert0 (route_expert0[lane]),
      .route_expert1 (route_expert1[lane]),
      .route_gate0   (route_gate0[lane]),
      .route_gate1   (route_gate1[lane]),
      .next_routing  (next_routing[lane]),
      .next_strip    (next_strip[lane]),
      .credit        (lane_credit[lane]),
      .word_valid    (port_valid[lane]),
      .word_last     (port_last[lane]),
      .word_token    (port_token[lane]),
      .word_data     (port_data[lane]),
      .word_expert0  (port_expert0[lane]),
      .word_expert1  (port_expert1[lane]),
      .word_gate0    (port_gate0[lane]),
      .word_gate1    (port_gate1[lane]),
      .empty         (lane_empty[lane])
    );

    // The lane buffer stands at the centre, so it takes its reset from the
    // lane's own register there and the port shares the route store's
    disp_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n[RST_LANE + lane]),
      .scan_en      (scan_en),
      .write        (port_valid[lane]),
      .last         (port_last[lane]),
      .token        (port_token[lane]),
      .data         (port_data[lane]),
      .expert0      (port_expert0[lane]),
      .expert1      (port_expert1[lane]),
      .gate0        (port_gate0[lane]),
      .gate1        (port_gate1[lane]),
      .pop          (lane_pop[lane]),
      .head_valid   (head_valid[lane]),
      .head_last    (head_last[lane]),
      .head_select0 (head_select0[lane]),
      .head_select1 (head_select1[lane]),
      .head_token   (head_token[lane]),
      .head_gate0   (head_gate0[lane]),
      .head_gate1   (head_gate1[lane]),
      .head_data    (head_data[lane]),
      .credit       (lane_credit[lane])
    );

    disp_histogram u_histogram (
      .clk        (clk),
      .rst_n      (core_rst_n[RST_HISTOGRAM + lane]),
      .scan_en    (scan_en),
      .count_beat (accept_routing[lane]),
      .expert0    (lane_expert0[lane]),
      .expert1    (lane_expert1[lane]),
      .clear      (scan_sample),
      .counts     (histogram_counts[lane]),
      .pending    (histogram_pending[lane])
    );
  end

  // Segment scan and table buffers
  disp_segment_scan u_segment_scan (
    .clk               (clk),
    .rst_n             (core_rst_n[RST_SEGMENT_SCAN]),
    .scan_en           (scan_en),
    .routing_done      (routing_done),
    .histogram_pending (|histogram_pending),
    .table_busy        (table_busy),
    .table_reading     (table_reading),
    .lanes_empty       (&lane_empty),
    .lane0_counts      (histogram_counts[0]),
    .lane1_counts      (histogram_counts[1]),
    .capacity          (capacity),
    .expert_enable     (expert_enable),
    .scan_start        (scan_start),
    .scan_sample       (scan_sample),
    .write_parity      (write_parity),
    .clip_write        (clip_write),
    .write_start       (write_start),
    .start_write       (start_write),
    .clipped           (scan_clipped),
    .dropped           (scan_dropped),
    .rows              (scan_rows),
    .start             (scan_start_row),
    .table_loading     (table_loading),
    .table_load        (table_load),
    .fill_parity       (fill_table),
    .drop_add          (drop_add)
  );

  disp_segment_table u_segment_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_parity  (write_parity),
    .clip_write    (clip_write),
    .write_start   (write_start),
    .start_write   (start_write),
    .clipped       (scan_clipped),
    .dropped       (scan_dropped),
    .rows          (scan_rows),
    .start         (scan_start_row),
    .table_loading (table_loading),
    .fill_count    (table_count),
    .fill_start    (table_start),
    .read_valid    (table_read),
    .read_parity   (table_parity),
    .read_word     (table_word),
    .scan_dropped  (block_dropped)
  );

  // Rank unit
  disp_rank u_rank (
    .clk                (clk),
    .rst_n              (core_rst_n[RST_RANK]),
    .scan_en            (scan_en),
    .lane0_head_valid   (head_valid[0]),
    .lane0_head_last    (head_last[0]),
    .lane0_head_select0 (head_select0[0]),
    .lane0_head_select1 (head_select1[0]),
    .lane0_pop          (lane_pop[0]),
    .lane1_head_valid   (head_valid[1]),
    .lane1_head_last    (head_last[1]),
    .lane1_head_select0 (head_select0[1]),
    .lane1_head_select1 (head_select1[1]),
    .lane1_pop          (lane_pop[1]),
    .table_load         (table_load),
    .table_count        (table_count),
    .table_start        (table_start),
    .fill_ready         (fill_ready),
    .strip_start        (strip_start),
    .strip_first        (strip_first),
    .strip_end          (strip_end),
    .occupancy_level    (occupancy_level),
    .first_lane         (first_lane),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row)
  );

  // Half ownership
  disp_half_control u_half_control (
    .clk             (clk),
    .rst_n           (core_rst_n[RST_HALF_CONTROL]),
    .strip_start     (strip_start),
    .strip_first     (strip_first),
    .strip_end       (strip_end),
    .occupancy_level (occupancy_level),
    .fill_ready      (fill_ready),
    .fill_half       (fill_half),
    .fill_table      (fill_table),
    .table_busy      (table_busy),
    .release_accept  (release_accept),
    .read_ready      (read_ready),
    .read_half       (read_half),
    .read_first      (read_first),
    .read_table      (read_table),
    .half_state      (half_state)
  );

  // Write buses
  disp_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n[RST_CROSSBAR]),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_token  (head_token),
    .head_gate0  (head_gate0),
    .head_gate1  (head_gate1),
    .head_data   (head_data),
    .first_lane  (first_lane),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .fill_half   (fill_half),
    .wr_bus      (crossbar_bus),
    .wr_half     (crossbar_half)
  );

  // Write relays, west for banks 0 to 3 and east for banks 4 to 7
  disp_write_relay u_write_relay_west (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_CROSSBAR]),
    .scan_en       (scan_en),
    .crossbar_bus  (crossbar_bus),
    .crossbar_half (crossbar_half),
    .wr_bus        (west_bus),
    .wr_half       (west_half)
  );

  disp_write_relay u_write_relay_east (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_CROSSBAR]),
    .scan_en       (scan_en),
    .crossbar_bus  (crossbar_bus),
    .crossbar_half (crossbar_half),
    .wr_bus        (east_bus),
    .wr_half       (east_half)
  );

  // Read port
  assign rd_req_ready = read_ready;

  disp_read_control u_read_control (
    .clk                  (clk),
    .rst_n                (core_rst_n[RST_READ_CONTROL]),
    .early_rst_n          (early_rst_n),
    .scan_en              (scan_en),
    .request_valid        (rd_req_valid),
    .request_ready        (read_ready),
    .request_op           (rd_req_op),
    .request_row          (rd_req_row),
    .read_half            (read_half),
    .read_first           (read_first),
    .read_table           (read_table),
    .release_accept       (release_accept),
    .west_request_valid   (rq_west_valid),
    .west_request_release (rq_west_release),
    .west_request_half    (rq_west_half),
    .west_request_row     (rq_west_row),
    .east_request_valid   (rq_east_valid),
    .east_request_release (rq_east_release),
    .east_request_half    (rq_east_half),
    .east_request_row     (rq_east_row),
    .bank_data            (relay_data),
    .bank_map             (relay_map),
    .bank_corrected       (relay_corrected),
    .bank_uncorrected     (relay_uncorrected),
    .table_read           (table_read),
    .table_parity         (table_parity),
    .table_reading        (table_reading),
    .table_word           (table_word),
    .response_valid       (rd_valid),
    .response_op          (rd_op),
    .response_first       (rd_first),
    .response_data        (rd_data),
    .response_map         (rd_map),
    .response_error       (rd_error),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrected      (ecc_uncorrected)
  );

  // Bank partitions, two per column with a reset stage each. Columns 0 and 1
  // take their requests from the copy at the spine's centre.
  disp_bank u_bank0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (bank_scan_out[0]),
    .bank_id        (3'd0),
    .wr_bus         (west_bus),
    .wr_half        (west_half[0]),
    .rq_valid       (rq_west_valid[0]),
    .rq_release     (rq_west_release),
    .rq_half        (rq_west_half),
    .rq_row         (rq_west_row),
    .inject_valid   (inject_valid[0]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[0]),
    .rs_map         (rs_map[0]),
    .rs_corrected   (rs_corrected[0]),
    .rs_uncorrected (rs_uncorrected[0]),
    .overflow       (bank_overflow[0])
  );

  disp_bank u_bank1 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (bank_scan_out[1]),
    .bank_id        (3'd1),
    .wr_bus         (west_bus),
    .wr_half        (west_half[1]),
    .rq_valid       (rq_west_valid[1]),
    .rq_release     (rq_west_release),
    .rq_half        (rq_west_half),
    .rq_row         (rq_west_row),
    .inject_valid   (inject_valid[1]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[1]),
    .rs_map         (rs_map[1]),
    .rs_corrected   (rs_corrected[1]),
    .rs_uncorrected (rs_uncorrected[1]),
    .overflow       (bank_overflow[1])
  );

  disp_bank u_bank2 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (bank_scan_out[2]),
    .bank_id        (3'd2),
    .wr_bus         (west_bus),
    .wr_half        (west_half[2]),
    .rq_valid       (rq_west_valid[2]),
    .rq_release     (rq_west_release),
    .rq_half        (rq_west_half),
    .rq_row         (rq_west_row),
    .inject_valid   (inject_valid[2]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[2]),
    .rs_map         (rs_map[2]),
    .rs_corrected   (rs_corrected[2]),
    .rs_uncorrected (rs_uncorrected[2]),
    .overflow       (bank_overflow[2])
  );

  disp_bank u_bank3 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (bank_scan_out[3]),
    .bank_id        (3'd3),
    .wr_bus         (west_bus),
    .wr_half        (west_half[3]),
    .rq_valid       (rq_west_valid[3]),
    .rq_release     (rq_west_release),
    .rq_half        (rq_west_half),
    .rq_row         (rq_west_row),
    .inject_valid   (inject_valid[3]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[3]),
    .rs_map         (rs_map[3]),
    .rs_corrected   (rs_corrected[3]),
    .rs_uncorrected (rs_uncorrected[3]),
    .overflow       (bank_overflow[3])
  );

  disp_bank u_bank4 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (bank_scan_out[4]),
    .bank_id        (3'd4),
    .wr_bus         (east_bus),
    .wr_half        (east_half[0]),
    .rq_valid       (rq_east_valid[0]),
    .rq_release     (rq_east_release),
    .rq_half        (rq_east_half),
    .rq_row         (rq_east_row),
    .inject_valid   (inject_valid[4]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[4]),
    .rs_map         (rs_map[4]),
    .rs_corrected   (rs_corrected[4]),
    .rs_uncorrected (rs_uncorrected[4]),
    .overflow       (bank_overflow[4])
  );

  disp_bank u_bank5 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (bank_scan_out[5]),
    .bank_id        (3'd5),
    .wr_bus         (east_bus),
    .wr_half        (east_half[1]),
    .rq_valid       (rq_east_valid[1]),
    .rq_release     (rq_east_release),
    .rq_half        (rq_east_half),
    .rq_row         (rq_east_row),
    .inject_valid   (inject_valid[5]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[5]),
    .rs_map         (rs_map[5]),
    .rs_corrected   (rs_corrected[5]),
    .rs_uncorrected (rs_uncorrected[5]),
    .overflow       (bank_overflow[5])
  );

  disp_bank u_bank6 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (bank_scan_out[6]),
    .bank_id        (3'd6),
    .wr_bus         (east_bus),
    .wr_half        (east_half[2]),
    .rq_valid       (rq_east_valid[2]),
    .rq_release     (rq_east_release),
    .rq_half        (rq_east_half),
    .rq_row         (rq_east_row),
    .inject_valid   (inject_valid[6]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[6]),
    .rs_map         (rs_map[6]),
    .rs_corrected   (rs_corrected[6]),
    .rs_uncorrected (rs_uncorrected[6]),
    .overflow       (bank_overflow[6])
  );

  disp_bank u_bank7 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (bank_scan_out[7]),
    .bank_id        (3'd7),
    .wr_bus         (east_bus),
    .wr_half        (east_half[3]),
    .rq_valid       (rq_east_valid[3]),
    .rq_release     (rq_east_release),
    .rq_half        (rq_east_half),
    .rq_row         (rq_east_row),
    .inject_valid   (inject_valid[7]),
    .inject_map     (inject_map),
    .inject_two     (inject_two),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .rs_data        (rs_data[7]),
    .rs_map         (rs_map[7]),
    .rs_corrected   (rs_corrected[7]),
    .rs_uncorrected (rs_uncorrected[7]),
    .overflow       (bank_overflow[7])
  );

  // Read relays, one on each bank's return, each following the request copy
  // that its own bank receives
  assign bank_rq_valid = {rq_east_valid, rq_west_valid};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_relay
    disp_read_relay u_read_relay (
      .clk               (clk),
      .rst_n             (core_rst_n[RST_READ_CONTROL]),
      .scan_en           (scan_en),
      .request_valid     (bank_rq_valid[bank]),
      .bank_data         (rs_data[bank]),
      .bank_map          (rs_map[bank]),
      .bank_corrected    (rs_corrected[bank]),
      .bank_uncorrected  (rs_uncorrected[bank]),
      .relay_data        (relay_data[bank]),
      .relay_map         (relay_map[bank]),
      .relay_corrected   (relay_corrected[bank]),
      .relay_uncorrected (relay_uncorrected[bank])
    );
  end

  // Scan outputs held low outside shift; the top's own chains are stitched later
  assign scan_out[15:0] = bank_scan_out & {16{scan_en}};
  assign scan_out[SCAN_PORTS-1:16] = '0;

  // Register port
  disp_reg_bridge u_reg_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_sync_rst_n),
    .clk        (clk),
    .rst_n      (core_rst_n[RST_REG_BRIDGE]),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .access     (register_access),
    .write      (register_write),
    .address    (register_address),
    .write_data (register_write_data),
    .read_data  (register_read_data)
  );

  disp_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n[RST_REGISTERS]),
    .scan_en         (scan_en),
    .access          (register_access),
    .write           (register_write),
    .address         (register_address),
    .write_data      (register_write_data),
    .read_data       (register_read_data),
    .half_state      (half_state),
    .routing_phase   (routing_phase),
    .bank_overflow   (bank_overflow),
    .protocol_events (protocol_events),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected),
    .drop_add        (drop_add),
    .dropped         (block_dropped),
    .expert_enable   (expert_enable),
    .capacity        (capacity),
    .inject_valid    (inject_valid),
    .inject_map      (inject_map),
    .inject_two      (inject_two),
    .inject_bit0     (inject_bit0),
    .inject_bit1     (inject_bit1)
  );

endmodule
