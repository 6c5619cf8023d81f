// Relay register of the four write buses and the half bit for one half of the
// spine. It stands between the crossbar register at the centre and its four banks,
// so that no bus crosses more than about half the spine in one cycle. Each bus
// payload loads only when that bus carries a write. The half bit has a copy for
// each bank, since one flop for four banks missed by 57 ps at bank 6's pin at
// the global route (trial T24).
module disp_write_relay
  import disp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [BUSES*BUS_BITS-1:0] crossbar_bus,
  input  logic                      crossbar_half,
  output logic [BUSES*BUS_BITS-1:0] wr_bus,
  output logic [BANKS/2-1:0]        wr_half
);

  localparam int PAYLOAD_BITS = BUS_BITS - BUS_BANK_LSB;

  logic [BUSES-1:0] bus_valid;

  // Valid bits and the filling half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int bus = 0; bus < BUSES; bus++) begin
        bus_valid[bus] <= crossbar_bus[BUS_BITS*bus + BUS_VALID];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS / 2; bank++) begin : g_half
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_half[bank] <= 1'b0;
      end else begin
        wr_half[bank] <= crossbar_half;
      end
    end
  end

  // Payload of each bus, its clock enabled by the crossbar's valid flop
  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
    logic                    gated_clk;
    logic [PAYLOAD_BITS-1:0] payload;

    disp_clock_gate u_gate (
      .clk         (clk),
      .enable      (crossbar_bus[BUS_BITS*bus + BUS_VALID]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      payload <= crossbar_bus[BUS_BITS*bus + BUS_BANK_LSB +: PAYLOAD_BITS];
    end

    assign wr_bus[BUS_BITS*bus + BUS_VALID] = bus_valid[bus];
    assign wr_bus[BUS_BITS*bus + BUS_BANK_LSB +: PAYLOAD_BITS] = payload;
  end

endmodule
