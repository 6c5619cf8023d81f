// Write-bus register at the centre of the spine, beside the rank unit and the lane
// buffers, driving the west and east write relays. Buses 0 and 1 carry the first
// token of the cycle (expert0, then expert1) and buses 2 and 3 the second, taking
// token id, gate and data straight from the lane heads. A bus payload loads while
// a lane head is valid, and the late write valid goes only to its own flop.
module disp_crossbar
  import disp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [1:0]                           head_valid,
  input  logic [1:0][TOKEN_BITS-1:0]           head_token,
  input  logic [1:0][GATE_BITS-1:0]            head_gate0,
  input  logic [1:0][GATE_BITS-1:0]            head_gate1,
  input  logic [1:0][DATA_BITS-1:0]            head_data,
  input  logic                                 first_lane,
  input  logic [BUSES-1:0]                     write_valid,
  input  logic [BUSES-1:0][BANK_BITS-1:0]      write_bank,
  input  logic [BUSES-1:0][ROW_BITS-1:0]       write_row,
  input  logic                                 fill_half,
  output logic [BUSES*BUS_BITS-1:0]            wr_bus,
  output logic                                 wr_half
);

  logic [BUSES-1:0]                  bus_valid;

  // Valid bits and the filling half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      wr_half <= 1'b0;
    end else begin
      bus_valid <= write_valid;
      wr_half <= fill_half;
    end
  end

  // Payload of each bus
  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
    logic                  source;
    logic                  gated_clk;
    logic [BANK_BITS-1:0]  bus_bank;
    logic [ROW_BITS-1:0]   bus_row;
    logic [TOKEN_BITS-1:0] bus_token;
    logic [GATE_BITS-1:0]  bus_gate;
    logic [DATA_BITS-1:0]  bus_data;

    assign source = (bus < 2) ? first_lane : ~first_lane;

    // The payload loads while either lane head is valid: the choice of the
    // source lane comes from the rank unit late in the cycle, and the gate's
    // clock leads its registers' by its tree's depth, so the enable stays on
    // flops. A bus whose valid stays clear carries fields that no bank takes.
    disp_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_valid[0] | head_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bus_bank <= write_bank[bus];
      bus_row <= write_row[bus];
      bus_token <= head_token[source];
      bus_gate <= (bus % 2 == 1) ? head_gate1[source] : head_gate0[source];
      bus_data <= head_data[source];
    end

    assign wr_bus[BUS_BITS*bus + BUS_VALID] = bus_valid[bus];
    assign wr_bus[BUS_BITS*bus + BUS_BANK_LSB +: BANK_BITS] = bus_bank;
    assign wr_bus[BUS_BITS*bus + BUS_ROW_LSB +: ROW_BITS] = bus_row;
    assign wr_bus[BUS_BITS*bus + BUS_TOKEN_LSB +: TOKEN_BITS] = bus_token;
    assign wr_bus[BUS_BITS*bus + BUS_KRANK] = 1'(bus % 2);
    assign wr_bus[BUS_BITS*bus + BUS_GATE_LSB +: GATE_BITS] = bus_gate;
    assign wr_bus[BUS_BITS*bus + BUS_DATA_LSB +: DATA_BITS] = bus_data;
  end

endmodule
