// Two-entry input buffer of one token lane. A strip beat is written into the free
// entry together with its routing fields, whose experts are decoded to one-hot
// selects on the way in, and the older entry is the head shown to the rank unit.
// The head's valid, last flag and selects are also kept in a register of their own,
// loaded with the next cycle's head, so that the rank unit's loop starts from flops.
// Ready is registered from the entries that will be free in the next cycle, so it
// never waits on the rank decision within a cycle.
module disp_lane
  import disp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,
  input  logic                   scan_en,
  output logic                   ready,
  input  logic                   push,
  input  logic                   last,
  input  logic [TOKEN_BITS-1:0]  token,
  input  logic [DATA_BITS-1:0]   data,
  input  logic [EXPERT_BITS-1:0] route_expert0,
  input  logic [EXPERT_BITS-1:0] route_expert1,
  input  logic [GATE_BITS-1:0]   route_gate0,
  input  logic [GATE_BITS-1:0]   route_gate1,
  input  logic                   next_routing,
  input  logic                   next_strip,
  input  logic                   pop,
  output logic                   head_valid,
  output logic                   head_last,
  output logic [EXPERTS-1:0]     head_select0,
  output logic [EXPERTS-1:0]     head_select1,
  output logic [TOKEN_BITS-1:0]  head_token,
  output logic [GATE_BITS-1:0]   head_gate0,
  output logic [GATE_BITS-1:0]   head_gate1,
  output logic [DATA_BITS-1:0]   head_data,
  output logic                   empty
);

  logic [1:0]                  valid;
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  valid_next;
  logic                        read_pointer_next;
  logic                        room_next;
  logic [1:0]                  written;
  logic [EXPERTS-1:0]          select0;
  logic [EXPERTS-1:0]          select1;
  logic [1:0]                  entry_last;
  logic [1:0][EXPERTS-1:0]     entry_select0;
  logic [1:0][EXPERTS-1:0]     entry_select1;
  logic [1:0][TOKEN_BITS-1:0]  entry_token;
  logic [1:0][GATE_BITS-1:0]   entry_gate0;
  logic [1:0][GATE_BITS-1:0]   entry_gate1;
  logic [1:0][DATA_BITS-1:0]   entry_data;
  logic [1:0]                  next_last;
  logic [1:0][EXPERTS-1:0]     next_select0;
  logic [1:0][EXPERTS-1:0]     next_select1;
  logic                        head_load;
  logic                        head_gated_clk;

  // Expert selects, the second dropped when it repeats the first
  assign select0 = EXPERTS'(1) << route_expert0;
  assign select1 = (route_expert1 == route_expert0) ? '0 : EXPERTS'(1) << route_expert1;

  // Entries, each written only by a push into it
  for (genvar place = 0; place < 2; place++) begin : g_entry
    logic                   load;
    logic                   gated_clk;
    logic                   stored_last;
    logic [EXPERTS-1:0]     stored_select0;
    logic [EXPERTS-1:0]     stored_select1;
    logic [TOKEN_BITS-1:0]  stored_token;
    logic [GATE_BITS-1:0]   stored_gate0;
    logic [GATE_BITS-1:0]   stored_gate1;
    logic [DATA_BITS-1:0]   stored_data;

    // The entry's clock runs in every cycle in which a push into it may come:
    // while it is free, write_pointer names it and ready is set. A push needs
    // ready, and goes only into the free entry that write_pointer names. The
    // enable thus comes from flops, not from the lane port, since the gate's
    // clock leads its registers' by its tree's depth. A cycle without a push
    // loads fields that nothing reads, as the entry's valid flag stays clear.
    assign written[place] = push & (write_pointer == 1'(place));
    assign load = ready & ~valid[place] & (write_pointer == 1'(place));

    disp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_last <= last;
      stored_select0 <= select0;
      stored_select1 <= select1;
      stored_token <= token;
      stored_gate0 <= route_gate0;
      stored_gate1 <= route_gate1;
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

  // Occupancy after this edge
  always_comb begin
    for (int place = 0; place < 2; place++) begin
      valid_next[place] = (valid[place] & ~(pop & (read_pointer == 1'(place)))) | written[place];
    end
  end

  assign room_next = ~&valid_next;

  // A routing beat does not enter the buffer, so it needs no room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer_next;
      ready <= early_rst_n & (next_routing | (next_strip & room_next));
    end
  end

  // Head of the next cycle for the rank unit. The pop comes late in the cycle, so it
  // only selects between the two entries as they stand after this edge.
  assign read_pointer_next = read_pointer ^ pop;

  for (genvar place = 0; place < 2; place++) begin : g_next
    assign next_last[place] = written[place] ? last : entry_last[place];
    assign next_select0[place] = written[place] ? select0 : entry_select0[place];
    assign next_select1[place] = written[place] ? select1 : entry_select1[place];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= valid_next[read_pointer_next];
    end
  end

  // The head fields can change only while an entry is held or may be written.
  // Ready stands for the push, as for the entries.
  assign head_load = ready | head_valid;

  disp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_last <= next_last[read_pointer_next];
    head_select0 <= next_select0[read_pointer_next];
    head_select1 <= next_select1[read_pointer_next];
  end

  // Payload head for the crossbar
  assign head_token = entry_token[read_pointer];
  assign head_gate0 = entry_gate0[read_pointer];
  assign head_gate1 = entry_gate1[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign empty = ~|valid;

endmodule
