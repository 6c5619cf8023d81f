// Routing fields of one lane's 64 tokens, kept as a rotating shift register. A
// routing beat is registered first and shifted in at the tail in the next cycle, and
// each strip beat takes the head and rotates it back to the tail one edge later. After
// a whole strip the order is where it started, so the store reads only its first two
// entries.
module disp_route_store
  import disp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rotate,
  input  logic                   load,
  input  logic [EXPERT_BITS-1:0] expert0,
  input  logic [EXPERT_BITS-1:0] expert1,
  input  logic [GATE_BITS-1:0]   gate0,
  input  logic [GATE_BITS-1:0]   gate1,
  output logic [EXPERT_BITS-1:0] head_expert0,
  output logic [EXPERT_BITS-1:0] head_expert1,
  output logic [GATE_BITS-1:0]   head_gate0,
  output logic [GATE_BITS-1:0]   head_gate1
);

  localparam int FIELD_BITS = 2 * EXPERT_BITS + 2 * GATE_BITS;

  logic [BEATS_PER_LANE-1:0][FIELD_BITS-1:0] entry;
  logic                                      beat_valid;
  logic [FIELD_BITS-1:0]                     beat_fields;
  logic                                      beat_gated_clk;
  logic                                      rotate_pending;
  logic                                      shift;
  logic [FIELD_BITS-1:0]                     incoming;
  logic [FIELD_BITS-1:0]                     head;
  logic                                      gated_clk;

  // Routing beat register. The beat's transfer is decided late in the cycle, so
  // it reaches the 64 entries only from a flop. A strip beat of the lane always
  // comes several cycles after its last routing beat, after the segment scan.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load;
    end
  end

  disp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    beat_fields <= {gate1, gate0, expert1, expert0};
  end

  // Strip beat register. The clock gates of the 64 entries stand at the leaves of
  // their tree, so their enable must come from flops and not from the lane port.
  // The head then reads the second entry until the delayed rotation has happened.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_pending <= 1'b0;
    end else begin
      rotate_pending <= rotate;
    end
  end

  // Tail input
  assign incoming = beat_valid ? beat_fields : entry[0];

  // Odd entries hold their fields inverted. The kit's flops have only a QN output,
  // so each stage then feeds the next one without an inverter.

  // One place for each routing beat and each strip beat
  assign shift = beat_valid | rotate_pending;

  disp_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int beat = 0; beat < BEATS_PER_LANE - 1; beat++) begin
      entry[beat] <= ~entry[beat + 1];
    end
    entry[BEATS_PER_LANE-1] <= ~incoming;
  end

  // Head fields, from the second entry (held inverted) while a rotation is pending
  assign head = rotate_pending ? ~entry[1] : entry[0];
  assign head_expert0 = head[0 +: EXPERT_BITS];
  assign head_expert1 = head[EXPERT_BITS +: EXPERT_BITS];
  assign head_gate0 = head[2*EXPERT_BITS +: GATE_BITS];
  assign head_gate1 = head[2*EXPERT_BITS+GATE_BITS +: GATE_BITS];

endmodule
