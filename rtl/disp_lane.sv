// Lane buffer at the centre of the spine, beside the rank unit. Each word from the
// lane's port register is written into the next entry one edge after its beat, its
// experts decoded to one-hot selects on the way in, and the oldest entry is the head
// shown to the rank unit. The head's valid, last flag and selects are also kept in a
// register of their own, loaded with the next cycle's head, so that the rank unit's
// loop starts from flops, and every word taken returns a registered credit to the port.
module disp_lane
  import disp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic                   last,
  input  logic [TOKEN_BITS-1:0]  token,
  input  logic [DATA_BITS-1:0]   data,
  input  logic [EXPERT_BITS-1:0] expert0,
  input  logic [EXPERT_BITS-1:0] expert1,
  input  logic [GATE_BITS-1:0]   gate0,
  input  logic [GATE_BITS-1:0]   gate1,
  input  logic                   pop,
  output logic                   head_valid,
  output logic                   head_last,
  output logic [EXPERTS-1:0]     head_select0,
  output logic [EXPERTS-1:0]     head_select1,
  output logic [TOKEN_BITS-1:0]  head_token,
  output logic [GATE_BITS-1:0]   head_gate0,
  output logic [GATE_BITS-1:0]   head_gate1,
  output logic [DATA_BITS-1:0]   head_data,
  output logic                   credit
);

  // The pointers wrap, so LANE_ENTRIES is a power of two
  localparam int POINTER_BITS = $clog2(LANE_ENTRIES);

  logic [LANE_ENTRIES-1:0]                  valid;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [POINTER_BITS-1:0]                  following;
  logic [LANE_ENTRIES-1:0]                  written;
  logic [LANE_ENTRIES-1:0]                  valid_next;
  logic [LANE_ENTRIES-1:0]                  held;
  logic [EXPERTS-1:0]                       select0;
  logic [EXPERTS-1:0]                       select1;
  logic [LANE_ENTRIES-1:0]                  entry_last;
  logic [LANE_ENTRIES-1:0][EXPERTS-1:0]     entry_select0;
  logic [LANE_ENTRIES-1:0][EXPERTS-1:0]     entry_select1;
  logic [LANE_ENTRIES-1:0][TOKEN_BITS-1:0]  entry_token;
  logic [LANE_ENTRIES-1:0][GATE_BITS-1:0]   entry_gate0;
  logic [LANE_ENTRIES-1:0][GATE_BITS-1:0]   entry_gate1;
  logic [LANE_ENTRIES-1:0][DATA_BITS-1:0]   entry_data;
  logic [LANE_ENTRIES-1:0]                  next_last;
  logic [LANE_ENTRIES-1:0][EXPERTS-1:0]     next_select0;
  logic [LANE_ENTRIES-1:0][EXPERTS-1:0]     next_select1;
  logic                                     head_load;
  logic                                     head_gated_clk;

  // Expert selects, the second dropped when it repeats the first
  assign select0 = EXPERTS'(1) << expert0;
  assign select1 = (expert1 == expert0) ? '0 : EXPERTS'(1) << expert1;

  // Entries. The port's valid flop and the write pointer alone enable an entry's
  // clock, so the enable comes from flops and the entry loads only for a word.
  for (genvar place = 0; place < LANE_ENTRIES; place++) begin : g_entry
    logic                   gated_clk;
    logic                   stored_last;
    logic [EXPERTS-1:0]     stored_select0;
    logic [EXPERTS-1:0]     stored_select1;
    logic [TOKEN_BITS-1:0]  stored_token;
    logic [GATE_BITS-1:0]   stored_gate0;
    logic [GATE_BITS-1:0]   stored_gate1;
    logic [DATA_BITS-1:0]   stored_data;

    assign written[place] = write & (write_pointer == POINTER_BITS'(place));

    disp_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[place]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_last <= last;
      stored_select0 <= select0;
      stored_select1 <= select1;
      stored_token <= token;
      stored_gate0 <= gate0;
      stored_gate1 <= gate1;
      stored_data <= data;
    end

    assign entry_last[place] = stored_last;
    assign entry_select0[place] = stored_select0;
    assign entry_select1[place] = stored_select1;
    assign entry_token[place] = stored_token;
    assign entry_gate0[place] = stored_gate0;
    assign entry_gate1[place] = stored_gate1;
    assign entry_data[place] = stored_data;
  end

  // Occupancy after this edge. The port's credits keep a write off an entry in use.
  always_comb begin
    for (int place = 0; place < LANE_ENTRIES; place++) begin
      valid_next[place] = (valid[place] & ~(pop & (read_pointer == POINTER_BITS'(place)))) | written[place];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= 1'b0;
    end else begin
      valid <= valid_next;
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      credit <= pop;
    end
  end

  // Head of the next cycle for the rank unit, a word written at this edge included.
  // The pop comes late in the cycle, so it only selects between the present head's
  // entry and the one after it.
  assign following = read_pointer + POINTER_BITS'(1);

  for (genvar place = 0; place < LANE_ENTRIES; place++) begin : g_next
    assign held[place] = valid[place] | written[place];
    assign next_last[place] = written[place] ? last : entry_last[place];
    assign next_select0[place] = written[place] ? select0 : entry_select0[place];
    assign next_select1[place] = written[place] ? select1 : entry_select1[place];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? held[following] : held[read_pointer];
    end
  end

  // The head fields can change only while a word is written or the head is held
  assign head_load = write | head_valid;

  disp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_last <= pop ? next_last[following] : next_last[read_pointer];
    head_select0 <= pop ? next_select0[following] : next_select0[read_pointer];
    head_select1 <= pop ? next_select1[following] : next_select1[read_pointer];
  end

  // Payload head for the crossbar
  assign head_token = entry_token[read_pointer];
  assign head_gate0 = entry_gate0[read_pointer];
  assign head_gate1 = entry_gate1[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
