// Read port at the east end of the spine. An accepted request is captured in E0
// and sent to the banks as a row read or release, by a request register at the
// east end for columns 2 and 3 and a copy near the spine's centre for columns 0
// and 1. A matching five-stage pipeline carries each op's kind beside the banks'
// E1 to E4 and the read relays' E5. The E6 collection register takes the relayed
// rows, the table word registered beside the segment table at E5, or zeros, and
// drives rd_* itself, so every op answers seven cycles after it was accepted. A
// table read also holds its buffer against the segment scan until the table word
// register has taken it.
module disp_read_control
  import disp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 early_rst_n,
  input  logic                                 scan_en,
  input  logic                                 request_valid,
  input  logic                                 request_ready,
  input  logic [1:0]                           request_op,
  input  logic [ROW_BITS-1:0]                  request_row,
  input  logic                                 read_half,
  input  logic                                 read_first,
  input  logic                                 read_table,
  output logic                                 release_accept,
  output logic [BANKS/2-1:0]                   west_request_valid,
  output logic                                 west_request_release,
  output logic                                 west_request_half,
  output logic [ROW_BITS-1:0]                  west_request_row,
  output logic [BANKS/2-1:0]                   east_request_valid,
  output logic                                 east_request_release,
  output logic                                 east_request_half,
  output logic [ROW_BITS-1:0]                  east_request_row,
  input  logic [BANKS-1:0][DATA_BITS-1:0]      bank_data,
  input  logic [BANKS-1:0][MAP_BITS-1:0]       bank_map,
  input  logic [BANKS-1:0]                     bank_corrected,
  input  logic [BANKS-1:0]                     bank_uncorrected,
  output logic                                 table_read,
  output logic                                 table_parity,
  output logic [1:0]                           table_reading,
  input  logic [32*EXPERTS-1:0]                table_word,
  output logic                                 response_valid,
  output logic [1:0]                           response_op,
  output logic                                 response_first,
  output logic [BANKS*DATA_BITS-1:0]           response_data,
  output logic [BANKS*MAP_BITS-1:0]            response_map,
  output logic                                 response_error,
  output logic                                 ecc_corrected,
  output logic                                 ecc_uncorrected
);

  localparam int STAGES = 6;
  localparam int TABLE_STAGE = 3;
  localparam int HOLD_STAGES = 2;
  localparam int TABLE_BITS = 32 * EXPERTS;
  localparam int TABLE_BANKS = TABLE_BITS / DATA_BITS;
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = DATA_BITS / GROUP_BITS;

  logic                        accept;
  logic                        bank_op;
  logic                        west_request_gated_clk;
  logic                        east_request_gated_clk;
  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0][1:0]      stage_op;
  logic [STAGES-1:0]           stage_first;
  logic [TABLE_STAGE:0]        stage_table;
  logic [1:0]                  table_reading_next;
  logic                        next_valid;
  logic [BANKS-1:0][GROUPS-1:0]        select_row;
  logic [TABLE_BANKS-1:0][GROUPS-1:0]  select_table;
  logic [BANKS-1:0]                    select_map;
  logic                                select_error;
  logic                        collect_load;
  logic                        collect_gated_clk;
  logic [BANKS*DATA_BITS-1:0]  row_data;
  logic [BANKS*MAP_BITS-1:0]   row_map;
  logic                        row_corrected;
  logic                        row_uncorrected;

  // Request acceptance
  assign accept = request_valid & request_ready;
  assign bank_op = (request_op == OP_ROW) | (request_op == OP_RELEASE);
  assign release_accept = accept & (request_op == OP_RELEASE);

  // E0 request register for columns 2 and 3, at the east end. Both request
  // registers are kept, because synthesis would otherwise merge the two copies.
  // The valid flag has a copy for each bank and its read relay: one flag for
  // four banks missed by 78 ps at bank 0's pin at the global route (trial T24).
  for (genvar bank = 0; bank < BANKS / 2; bank++) begin : g_east_valid
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_request_valid[bank] <= 1'b0;
      end else begin
        east_request_valid[bank] <= accept & bank_op;
      end
    end
  end

  disp_clock_gate u_east_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (east_request_gated_clk)
  );

  (* keep *) always_ff @(posedge east_request_gated_clk) begin
    east_request_release <= request_op == OP_RELEASE;
    east_request_half <= read_half;
    east_request_row <= request_row;
  end

  // E0 request register for columns 0 and 1, a copy placed near the spine's
  // centre, so that the broadcast to column 0 is about 285 um instead of 575 um
  // from the east end
  for (genvar bank = 0; bank < BANKS / 2; bank++) begin : g_west_valid
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_request_valid[bank] <= 1'b0;
      end else begin
        west_request_valid[bank] <= accept & bank_op;
      end
    end
  end

  disp_clock_gate u_west_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (west_request_gated_clk)
  );

  (* keep *) always_ff @(posedge west_request_gated_clk) begin
    west_request_release <= request_op == OP_RELEASE;
    west_request_half <= read_half;
    west_request_row <= request_row;
  end

  // Op kind from E0 on, in a matching pipeline beside the banks and the relays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_op <= {stage_op[STAGES-2:0], request_op};
    stage_first <= {stage_first[STAGES-2:0], read_first};
    stage_table <= {stage_table[TABLE_STAGE-1:0], read_table};
  end

  // Table read at E3 and the buffer of its half, registered beside the segment
  // table for the table word register's load at E5
  assign table_read = stage_valid[TABLE_STAGE] & (stage_op[TABLE_STAGE] == OP_TABLE);
  assign table_parity = stage_table[TABLE_STAGE];

  // Table reads in flight. A read accepted in cycle c is registered beside the
  // table at edge c + 5, and a release in c + 1 or c + 2 lets the scan write its
  // buffer at c + 3 or c + 4. The buffer's flag is registered from E0 and E1,
  // since the scan stands about 300 um west, and so holds the scan's start in
  // cycles c + 2 and c + 3.
  always_comb begin
    table_reading_next = '0;
    for (int stage = 0; stage < HOLD_STAGES; stage++) begin
      if (stage_valid[stage] && stage_op[stage] == OP_TABLE) begin
        table_reading_next[stage_table[stage]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_reading <= '0;
    end else begin
      table_reading <= table_reading_next;
    end
  end

  // Collection selects, forced low during reset to load zeros, and the
  // collection enable, forced high. Each is a register set one cycle ahead
  // from the stage before and from early_rst_n, which is rst_n one cycle
  // early, so that in every cycle after the first clock edge it equals
  // rst_n & stage_valid[STAGES-1] & (stage_op[STAGES-1] == op), and
  // stage_valid[STAGES-1] | ~rst_n for the enable.
  //
  // Every 32-bit group of a bank's slice has its own select copy, the slice's
  // map bits one more and the error flags another, all kept apart in synthesis.
  // One copy per slice had to reach about 280 flops along the east edge through
  // eight buffers, 468 ps short at SS (run T17). The map pins follow the slice's
  // last group on the edge, so the map does not share the first group's copy.
  assign next_valid = rst_n & stage_valid[STAGES-2];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select_row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        select_row[bank][group] <= early_rst_n & next_valid & (stage_op[STAGES-2] == OP_ROW);
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      select_map[bank] <= early_rst_n & next_valid & (stage_op[STAGES-2] == OP_ROW);
    end
  end

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_select_table
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        select_table[bank][group] <= early_rst_n & next_valid & (stage_op[STAGES-2] == OP_TABLE);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    select_error <= early_rst_n & next_valid & (stage_op[STAGES-2] == OP_ROW);
  end

  always_ff @(posedge clk) begin
    collect_load <= next_valid | ~early_rst_n;
  end

  // Bank rows in bank order
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign row_data[DATA_BITS*bank +: DATA_BITS] = bank_data[bank];
    assign row_map[MAP_BITS*bank +: MAP_BITS] = bank_map[bank];
  end

  assign row_corrected = |bank_corrected;
  assign row_uncorrected = |bank_uncorrected;

  // E6 collection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      response_valid <= stage_valid[STAGES-1];
      ecc_corrected <= select_error & row_corrected & ~row_uncorrected;
      ecc_uncorrected <= select_error & row_uncorrected;
    end
  end

  disp_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_load),
    .test_enable (scan_en),
    .gated_clk   (collect_gated_clk)
  );

  always_ff @(posedge collect_gated_clk) begin
    response_op <= rst_n ? stage_op[STAGES-1] : OP_ROW;
    response_first <= rst_n & stage_first[STAGES-1];
    response_error <= select_error & row_uncorrected;
  end

  // Each group of a bank's slice with its own selects; the table fills the low slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_collect
    always_ff @(posedge collect_gated_clk) begin
      response_map[MAP_BITS*bank +: MAP_BITS] <= select_map[bank] ? row_map[MAP_BITS*bank +: MAP_BITS] : '0;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST_BIT = DATA_BITS*bank + GROUP_BITS*group;

      if (bank < TABLE_BANKS) begin : g_table
        always_ff @(posedge collect_gated_clk) begin
          response_data[FIRST_BIT +: GROUP_BITS] <=
            ({GROUP_BITS{select_row[bank][group]}} & row_data[FIRST_BIT +: GROUP_BITS])
            | ({GROUP_BITS{select_table[bank][group]}} & table_word[FIRST_BIT +: GROUP_BITS]);
        end
      end else begin : g_row
        always_ff @(posedge collect_gated_clk) begin
          response_data[FIRST_BIT +: GROUP_BITS] <= select_row[bank][group] ? row_data[FIRST_BIT +: GROUP_BITS] : '0;
        end
      end
    end
  end

endmodule
