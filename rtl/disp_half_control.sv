// Ownership of the two memory halves. Strips fill the halves alternately and the
// reader drains them in the same order: a half goes FREE to FILL with its strip's
// first token, FILL to LAND with the last, LAND to READ on the edge of its last
// memory write, and READ to FREE when the reader releases it.
// The landing edge comes from the rank unit's occupancy copies, which run three
// edges ahead of the bank queues: if the strip's last token is taken at edge t and
// the largest copy in cycle t + 1 is M, the last data write reaches memory at edge
// t + 3 + M. The bank writes the map word and valid flag one edge after the data,
// so the timer counts one edge more. The maximum arrives as a thermometer, and the
// timer keeps that form and counts down by shifting.
module disp_half_control
  import disp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // rank unit
  input  logic                                  strip_start,
  input  logic                                  strip_first,
  input  logic                                  strip_end,
  input  logic [6:0]                            occupancy_level,
  output logic                                  fill_ready,
  output logic                                  fill_half,

  // segment table buffers
  input  logic                                  fill_table,
  output logic [1:0]                            table_busy,

  // read control
  input  logic                                  release_accept,
  output logic                                  read_ready,
  output logic                                  read_half,
  output logic                                  read_first,
  output logic                                  read_table,

  // status register
  output logic [1:0][1:0]                       half_state
);

  logic [1:0][1:0] state;
  logic [1:0][1:0] state_next;
  logic [1:0]      table_index;
  logic [1:0]      first;
  logic [1:0]      land_load;
  logic [1:0][8:0] land_timer;
  logic [1:0]      landing;
  logic [1:0]      free_next;
  logic [1:0]      read_held;
  logic            fill_half_next;
  logic            read_half_next;

  // Half states
  for (genvar half = 0; half < 2; half++) begin : g_landing
    assign landing[half] = state[half] == HALF_LAND && !land_load[half] && !land_timer[half][0];
  end

  always_comb begin
    state_next = state;

    for (int half = 0; half < 2; half++) begin
      if (landing[half]) begin
        state_next[half] = HALF_READ;
      end
    end

    if (strip_start) begin
      state_next[fill_half] = HALF_FILL;
    end

    if (strip_end) begin
      state_next[fill_half] = HALF_LAND;
    end

    if (release_accept) begin
      state_next[read_half] = HALF_FREE;
    end
  end

  // Ready flags for the next cycle. The strip events and the release come late in
  // the cycle, so they only select between results formed without them.
  for (genvar half = 0; half < 2; half++) begin : g_ready
    logic released;

    assign released = release_accept & (read_half == 1'(half));
    assign free_next[half] = state[half] == HALF_FREE | released;
    assign read_held[half] = landing[half] | (state[half] == HALF_READ);
  end

  assign fill_half_next = fill_half ^ strip_end;
  assign read_half_next = read_half ^ release_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {HALF_FREE, HALF_FREE};
      fill_half <= 1'b0;
      read_half <= 1'b0;
      fill_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      state <= state_next;
      fill_half <= fill_half_next;
      read_half <= read_half_next;
      fill_ready <= strip_end ? free_next[~fill_half] : free_next[fill_half] & ~strip_start;
      read_ready <= release_accept ? read_held[~read_half] : read_held[read_half];
    end
  end

  // Landing timers, loaded in the cycle after the strip end with M + 2 edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_load <= '0;
      land_timer <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (strip_end && fill_half == 1'(half)) begin
          land_load[half] <= 1'b1;
        end else if (land_load[half]) begin
          land_load[half] <= 1'b0;
          land_timer[half] <= {occupancy_level, 2'b11};
        end else begin
          land_timer[half] <= land_timer[half] >> 1;
        end
      end
    end
  end

  // Block of each strip in the halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
      first <= '0;
    end else if (strip_start) begin
      table_index[fill_half] <= fill_table;
      first[fill_half] <= strip_first;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_table
    assign table_busy[buffer] = (state[0] != HALF_FREE && table_index[0] == 1'(buffer))
                              | (state[1] != HALF_FREE && table_index[1] == 1'(buffer));
  end

  // Draining half
  assign read_first = first[read_half];
  assign read_table = table_index[read_half];
  assign half_state = state;

endmodule
