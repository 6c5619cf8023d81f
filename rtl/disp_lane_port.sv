// West end of one token lane. Every strip beat accepted at the port is registered
// here with the route store's head fields and sent to the lane buffer at the centre.
// A credit count stands for the buffer's free places: a beat takes one, and the
// buffer's registered credit for each word that the rank unit takes returns it.
// Ready is registered from the count after this edge, so no decision made at the
// centre reaches the port within its cycle.
module disp_lane_port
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
  input  logic                   credit,
  output logic                   word_valid,
  output logic                   word_last,
  output logic [TOKEN_BITS-1:0]  word_token,
  output logic [DATA_BITS-1:0]   word_data,
  output logic [EXPERT_BITS-1:0] word_expert0,
  output logic [EXPERT_BITS-1:0] word_expert1,
  output logic [GATE_BITS-1:0]   word_gate0,
  output logic [GATE_BITS-1:0]   word_gate1,
  output logic                   empty
);

  localparam int CREDIT_BITS = $clog2(LANE_ENTRIES + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   gated_clk;

  // Credits after this edge
  assign credits_next = credits - CREDIT_BITS'(push) + CREDIT_BITS'(credit);

  // A routing beat does not enter the buffer, so it needs no credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LANE_ENTRIES);
      ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= early_rst_n & (next_routing | (next_strip & (credits_next != '0)));
      word_valid <= push;
    end
  end

  // The payload's clock runs whenever ready is set, since a push needs ready.
  // The push itself comes from the lane port late in the cycle, and the gate's
  // clock leads its registers' by its tree's depth, so the enable stays on a flop.
  disp_clock_gate u_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word_last <= last;
    word_token <= token;
    word_data <= data;
    word_expert0 <= route_expert0;
    word_expert1 <= route_expert1;
    word_gate0 <= route_gate0;
    word_gate1 <= route_gate1;
  end

  // A full count leaves no word in this register, on the way, in the buffer or
  // in a credit not yet returned
  assign empty = credits == CREDIT_BITS'(LANE_ENTRIES);

endmodule
