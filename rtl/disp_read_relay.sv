// Relay register on one bank's read return, placed about halfway along the route
// from the bank's read pins to the read port. It takes the bank output register's
// row one edge after the bank loads it. Its payload clock opens only for ops that
// went to the banks, which a local delay line of the request broadcast follows
// through the bank's four stages, so the gate's enable comes from a flop.
module disp_read_relay
  import disp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 request_valid,
  input  logic [DATA_BITS-1:0] bank_data,
  input  logic [MAP_BITS-1:0]  bank_map,
  input  logic                 bank_corrected,
  input  logic                 bank_uncorrected,
  output logic [DATA_BITS-1:0] relay_data,
  output logic [MAP_BITS-1:0]  relay_map,
  output logic                 relay_corrected,
  output logic                 relay_uncorrected
);

  // Bank input, memory, syndrome and bank output registers
  localparam int BANK_STAGES = 4;

  logic [BANK_STAGES-1:0] request_delay;
  logic                   relay_gated_clk;

  // Request delay line, one for each relay. Synthesis would merge the eight
  // lines into one that drives every relay's gate across the spine.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[BANK_STAGES-2:0], request_valid};
    end
  end

  // Relay register
  disp_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (request_delay[BANK_STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (relay_gated_clk)
  );

  always_ff @(posedge relay_gated_clk) begin
    relay_data <= bank_data;
    relay_map <= bank_map;
    relay_corrected <= bank_corrected;
    relay_uncorrected <= bank_uncorrected;
  end

endmodule
