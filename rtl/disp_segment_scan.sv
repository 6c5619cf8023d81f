// Segment scan of one block, six cycles after the routing phase. The start is
// registered once before the lane counts are sampled, so that the sample's clock
// gates and the histograms' clear take their enable from a flop. The two lane
// counts are summed and clipped at the capacities sampled then, and each
// expert's clipped count, drops and padded rows are registered before they go
// into the free table buffer. A Sklansky prefix over the 32 row counts then
// gives each segment's start row, and the table is loaded into the rank unit
// once the lanes are empty.
module disp_segment_scan
  import disp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              routing_done,
  input  logic                              histogram_pending,
  input  logic [1:0]                        table_busy,
  input  logic [1:0]                        table_reading,
  input  logic                              lanes_empty,
  input  logic [EXPERTS-1:0][6:0]           lane0_counts,
  input  logic [EXPERTS-1:0][6:0]           lane1_counts,
  input  logic [EXPERTS-1:0][7:0]           capacity,
  input  logic [EXPERTS-1:0]                expert_enable,
  output logic                              scan_start,
  output logic                              scan_sample,
  output logic                              write_parity,
  output logic [1:0]                        clip_write,
  output logic                              write_start,
  output logic [1:0]                        start_write,
  output logic [EXPERTS-1:0][7:0]           clipped,
  output logic [EXPERTS-1:0][7:0]           dropped,
  output logic [EXPERTS-1:0][4:0]           rows,
  output logic [EXPERTS-1:0][ROW_BITS-1:0]  start,
  output logic                              table_loading,
  output logic                              table_load,
  output logic                              fill_parity,
  output logic                              drop_add
);

  // The last expert's rows add to no start row
  localparam int PREFIX = EXPERTS - 1;

  logic                              busy;
  logic [1:0]                        buffer_free;
  logic                              sample_valid;
  logic                              rows_valid;
  logic                              low_valid;
  logic                              high_valid;
  logic                              load_pending;
  logic [EXPERTS-1:0][7:0]           total;
  logic [EXPERTS-1:0][7:0]           limit;
  logic [EXPERTS-1:0][7:0]           held_limit;
  logic                              sample_gated_clk;
  logic [EXPERTS-1:0][7:0]           clip_count;
  logic [EXPERTS-1:0][7:0]           clip_dropped;
  logic [EXPERTS-1:0][4:0]           clip_rows;
  logic [EXPERTS-1:0][4:0]           held_rows;
  logic                              rows_gated_clk;
  logic [PREFIX-1:0][ROW_BITS-1:0]   level0;
  logic [PREFIX-1:0][ROW_BITS-1:0]   level1;
  logic [PREFIX-1:0][ROW_BITS-1:0]   level2;
  logic [PREFIX-1:0][ROW_BITS-1:0]   low_sum;
  logic                              low_gated_clk;
  logic [PREFIX-1:0][ROW_BITS-1:0]   level3;
  logic [PREFIX-1:0][ROW_BITS-1:0]   level4;
  logic [PREFIX-1:0][ROW_BITS-1:0]   high_sum;
  logic                              high_gated_clk;

  // Start once both lanes have counted their last routing beat and the buffer is
  // free, with no table read of it in flight
  assign buffer_free = ~(table_busy | table_reading);
  assign scan_start = ~busy & routing_done & ~histogram_pending & buffer_free[write_parity];

  // Control. Each buffer's writes are flagged a cycle ahead with the parity,
  // so that the buffers' clock gates take their enables from flops: the parity
  // also selects the fill table, and through its fanout tree the enables missed
  // by 183 ps after the tree (trial T26).
  assign write_start = high_valid;
  assign table_loading = (write_start | load_pending) & lanes_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scan_sample <= 1'b0;
      clip_write <= '0;
      start_write <= '0;
      sample_valid <= 1'b0;
      rows_valid <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      load_pending <= 1'b0;
      table_load <= 1'b0;
      write_parity <= 1'b0;
      fill_parity <= 1'b1;
    end else begin
      busy <= (busy | scan_start) & ~table_loading;
      scan_sample <= scan_start;
      sample_valid <= scan_sample;
      rows_valid <= sample_valid;
      low_valid <= rows_valid;
      high_valid <= low_valid;
      load_pending <= (write_start | load_pending) & ~lanes_empty;
      for (int parity = 0; parity < 2; parity++) begin
        clip_write[parity] <= sample_valid & (write_parity == 1'(parity));
        start_write[parity] <= low_valid & (write_parity == 1'(parity));
      end
      table_load <= table_loading;
      if (table_loading) begin
        write_parity <= ~write_parity;
        fill_parity <= write_parity;
      end
    end
  end

  // The drops stand in the table buffer in the cycle after they are written
  assign drop_add = low_valid;

  // Stage 1: totals and limits, a cycle after the start. The lane counts stand
  // still until the histograms clear at the same edge, since a strip phase of
  // 64 beats follows every routing phase. The start came from the lane phases'
  // flops through logic and reached the sample's gate copies 365 ps late at
  // the global route (trial T24). The limits are copied from the registers
  // here, so that the clip starts from flops next to it.
  disp_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (scan_sample),
    .test_enable (scan_en),
    .gated_clk   (sample_gated_clk)
  );

  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_total
    assign limit[expert] = !expert_enable[expert] ? 8'd0 : capacity[expert][7] ? 8'd128 : capacity[expert];

    always_ff @(posedge sample_gated_clk) begin
      total[expert] <= 8'(lane0_counts[expert]) + 8'(lane1_counts[expert]);
      held_limit[expert] <= limit[expert];
    end
  end

  // Stage 2: clip and pad into registers, which the table buffer takes at the
  // next edge. Written straight into the buffer, the clip missed by 115 ps at
  // the global route (trial T24). Both candidates are padded beside the
  // compare, which then only selects.
  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_clip
    logic       over;
    logic [4:0] total_rows;
    logic [4:0] limit_rows;

    assign over = total[expert] > held_limit[expert];
    assign total_rows = total[expert][7:3] + 5'(|total[expert][2:0]);
    assign limit_rows = held_limit[expert][7:3] + 5'(|held_limit[expert][2:0]);
    assign clip_count[expert] = over ? held_limit[expert] : total[expert];
    assign clip_dropped[expert] = over ? total[expert] - held_limit[expert] : 8'd0;
    assign clip_rows[expert] = over ? limit_rows : total_rows;
  end

  disp_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (rows_gated_clk)
  );

  always_ff @(posedge rows_gated_clk) begin
    clipped <= clip_count;
    dropped <= clip_dropped;
    held_rows <= clip_rows;
  end

  assign rows = held_rows;

  // Stage 3: prefix levels over pairs and fours
  for (genvar expert = 0; expert < PREFIX; expert++) begin : g_low
    assign level0[expert] = ROW_BITS'(held_rows[expert]);

    if (expert % 2 == 1) begin : g_pair
      assign level1[expert] = level0[expert] + level0[expert - 1];
    end else begin : g_pass_pair
      assign level1[expert] = level0[expert];
    end

    if (expert % 4 >= 2) begin : g_four
      assign level2[expert] = level1[expert] + level1[expert - expert % 4 + 1];
    end else begin : g_pass_four
      assign level2[expert] = level1[expert];
    end
  end

  disp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (rows_valid),
    .test_enable (scan_en),
    .gated_clk   (low_gated_clk)
  );

  always_ff @(posedge low_gated_clk) begin
    low_sum <= level2;
  end

  // Stage 4: prefix levels over eights and sixteens
  for (genvar expert = 0; expert < PREFIX; expert++) begin : g_high
    if (expert % 8 >= 4) begin : g_eight
      assign level3[expert] = low_sum[expert] + low_sum[expert - expert % 8 + 3];
    end else begin : g_pass_eight
      assign level3[expert] = low_sum[expert];
    end

    if (expert % 16 >= 8) begin : g_sixteen
      assign level4[expert] = level3[expert] + level3[expert - expert % 16 + 7];
    end else begin : g_pass_sixteen
      assign level4[expert] = level3[expert];
    end
  end

  disp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_valid),
    .test_enable (scan_en),
    .gated_clk   (high_gated_clk)
  );

  always_ff @(posedge high_gated_clk) begin
    high_sum <= level4;
  end

  // Stage 5: last level, giving each start as the sum of the rows below
  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_start
    if (expert == 0) begin : g_first
      assign start[expert] = '0;
    end else if (expert > 16) begin : g_upper
      assign start[expert] = high_sum[expert - 1] + high_sum[15];
    end else begin : g_lower
      assign start[expert] = high_sum[expert - 1];
    end
  end

endmodule
