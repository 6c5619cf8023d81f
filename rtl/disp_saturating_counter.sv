// Saturating event counter on its own clock gate
module disp_saturating_counter #(
  parameter int WIDTH = 16,
  parameter int ADD_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [ADD_WIDTH-1:0] add,
  output logic [WIDTH-1:0]     count
);

  logic             load;
  logic             gated_clk;
  logic [WIDTH:0]   sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(add);

  assign load = clear | (|add) | ~rst_n;

  disp_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      // Clear first, then add the events of the same cycle
      count <= WIDTH'(add);
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
