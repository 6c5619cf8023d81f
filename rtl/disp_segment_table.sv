// Segment-table buffers, one per block parity. The scan writes a buffer's clipped
// counts, drops and rows in one edge and its start rows later. When a table is
// loaded, its counts and start rows are copied into the fill table, which the
// rank unit reads until the next load. The scanned buffer's drops go to the
// counters. A table read's word is registered here, one edge before the
// collection register at the east end takes it.
module disp_segment_table
  import disp_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              write_parity,
  input  logic [1:0]                        clip_write,
  input  logic                              write_start,
  input  logic [1:0]                        start_write,
  input  logic [EXPERTS-1:0][7:0]           clipped,
  input  logic [EXPERTS-1:0][7:0]           dropped,
  input  logic [EXPERTS-1:0][4:0]           rows,
  input  logic [EXPERTS-1:0][ROW_BITS-1:0]  start,
  input  logic                              table_loading,
  output logic [EXPERTS-1:0][7:0]           fill_count,
  output logic [EXPERTS-1:0][ROW_BITS-1:0]  fill_start,
  input  logic                              read_valid,
  input  logic                              read_parity,
  output logic [32*EXPERTS-1:0]             read_word,
  output logic [EXPERTS-1:0][7:0]           scan_dropped
);

  // Rows, start, drops and clipped count of one expert
  localparam int ENTRY_BITS = 5 + ROW_BITS + 16;

  logic [1:0][EXPERTS-1:0][7:0]            table_clipped;
  logic [1:0][EXPERTS-1:0][7:0]            table_dropped;
  logic [1:0][EXPERTS-1:0][ROW_BITS-1:0]   table_start;
  logic [1:0][EXPERTS-1:0][ENTRY_BITS-1:0] table_entry;
  logic                                    read_load;
  logic                                    read_select;
  logic                                    read_gated_clk;
  logic [EXPERTS-1:0][ENTRY_BITS-1:0]      read_entry;
  logic                                    fill_gated_clk;

  // Buffers, each field group on its own gate
  for (genvar parity = 0; parity < 2; parity++) begin : g_buffer
    logic clip_load;
    logic clip_gated_clk;
    logic start_load;
    logic start_gated_clk;
    logic [EXPERTS-1:0][7:0]          buffer_clipped;
    logic [EXPERTS-1:0][7:0]          buffer_dropped;
    logic [EXPERTS-1:0][4:0]          buffer_rows;
    logic [EXPERTS-1:0][ROW_BITS-1:0] buffer_start;

    assign clip_load = clip_write[parity];
    assign start_load = start_write[parity];

    disp_clock_gate u_clip_gate (
      .clk         (clk),
      .enable      (clip_load),
      .test_enable (scan_en),
      .gated_clk   (clip_gated_clk)
    );

    always_ff @(posedge clip_gated_clk) begin
      buffer_clipped <= clipped;
      buffer_dropped <= dropped;
      buffer_rows <= rows;
    end

    disp_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_load),
      .test_enable (scan_en),
      .gated_clk   (start_gated_clk)
    );

    always_ff @(posedge start_gated_clk) begin
      buffer_start <= start;
    end

    assign table_clipped[parity] = buffer_clipped;
    assign table_dropped[parity] = buffer_dropped;
    assign table_start[parity] = buffer_start;

    for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_entry
      assign table_entry[parity][expert] = {buffer_rows[expert], buffer_start[expert], buffer_dropped[expert], buffer_clipped[expert]};
    end
  end

  // Fill table for the rank unit, copied from the scanned buffer as it is
  // loaded. Its start rows may be written at that same edge, so they come from
  // the scan then. Selected by the filling parity behind a fanout tree, the
  // table ran into the rank unit's row sums and the crossbar's row fields and
  // missed by 67 ps at the global route (trial T24).
  disp_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (table_loading),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_count <= write_parity ? table_clipped[1] : table_clipped[0];
    if (write_start) begin
      fill_start <= start;
    end else begin
      fill_start <= write_parity ? table_start[1] : table_start[0];
    end
  end

  // Counter side
  assign scan_dropped = write_parity ? table_dropped[1] : table_dropped[0];

  // Table word register. The read control sends the table read and its parity
  // from E3 and they are registered here, so the select and the gate's enable
  // come from flops beside the buffers and the word is loaded at E5.
  always_ff @(posedge clk) begin
    read_load <= read_valid;
    read_select <= read_parity;
  end

  disp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_entry <= read_select ? table_entry[1] : table_entry[0];
  end

  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_word
    assign read_word[32*expert +: 32] = {5'd0, read_entry[expert]};
  end

endmodule
