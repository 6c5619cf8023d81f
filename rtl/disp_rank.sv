// Rank unit. Each cycle it takes up to two strip tokens from the lane heads in
// ranking order, ranks every assignment with its expert's write pointer (bank =
// rank mod 8, row = R(e) + rank/8) and accepts a token only if every bank it
// writes has room in its write queue, judged on occupancy copies that run three
// edges ahead of the banks. The decision and the pointer update form a one-cycle
// loop, so the loop holds each pointer only as a one-hot bank ring and two room
// flags, and the row and the count of assignments left follow a cycle later.
module disp_rank
  import disp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // lane 0 head (strip beats only)
  input  logic                                  lane0_head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                  lane0_head_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [EXPERTS-1:0]                    lane0_head_select0,
  input  logic [EXPERTS-1:0]                    lane0_head_select1,
  output logic                                  lane0_pop,

  // lane 1 head (strip beats only)
  input  logic                                  lane1_head_valid,
  input  logic                                  lane1_head_last,
  input  logic [EXPERTS-1:0]                    lane1_head_select0,
  input  logic [EXPERTS-1:0]                    lane1_head_select1,
  output logic                                  lane1_pop,

  // segment table of the block being filled
  input  logic                                  table_load,
  input  logic [EXPERTS-1:0][7:0]               table_count,
  input  logic [EXPERTS-1:0][ROW_BITS-1:0]      table_start,

  // half control
  input  logic                                  fill_ready,
  output logic                                  strip_start,
  output logic                                  strip_first,
  output logic                                  strip_end,
  output logic [6:0]                            occupancy_level,

  // crossbar
  output logic                                  first_lane,
  output logic [BUSES-1:0]                      write_valid,
  output logic [BUSES-1:0][BANK_BITS-1:0]       write_bank,
  output logic [BUSES-1:0][ROW_BITS-1:0]        write_row
);

  localparam int COUNT_BITS = 8;

  // Per-expert pointer state
  logic [EXPERTS-1:0][BANKS-1:0]      ring;
  logic [EXPERTS-1:0][ROW_BITS-1:0]   row;
  logic [EXPERTS-1:0]                 room_now;
  logic [EXPERTS-1:0]                 room_later;

  // Strip and order state
  logic                               strip_active;
  logic                               first_pending;
  logic [BANKS-1:0][2:0]              occupancy;

  // Head selects by lane and assignment
  logic [1:0][1:0][EXPERTS-1:0]       select;
  logic [1:0][EXPERTS-1:0]            touched;
  logic [1:0]                         head_valid;

  // Slot of each lane's assignments before ordering
  logic [1:0][1:0][BANKS-1:0]         lane_bank;
  logic [1:0][1:0][ROW_BITS-1:0]      lane_row;
  logic [1:0][1:0]                    lane_room_now;
  logic [1:0][1:0]                    lane_room_later;
  logic [1:0][1:0]                    lane_repeat;

  // The same slots as token A (unchanged) and as token B (one rank later on a shared expert)
  logic [1:0][1:0][BANKS-1:0]         later_bank;
  logic [1:0][1:0]                    later_room;
  logic [1:0][1:0][ROW_BITS-1:0]      later_row;

  // Writes that take a queue place, as token A and as token B
  logic [1:0][1:0][BANKS-1:0]         first_write;
  logic [1:0][1:0][BANKS-1:0]         second_write;

  // Ordered writes to the crossbar, bus i = token i/2 assignment i%2
  logic [BUSES-1:0][BANKS-1:0]        bus_bank;
  logic [BUSES-1:0]                   bus_room;
  logic [BUSES-1:0][ROW_BITS-1:0]     bus_row;

  // Queue room, and the fit of each order (order 1: lane 1 first)
  logic [BANKS-1:0]                   free_two;
  logic [BANKS-1:0]                   free_three;
  logic [BANKS-1:0]                   free_four;
  logic [BANKS-1:0][2:0]              drained;
  logic [1:0][BANKS-1:0]              fit_a;
  logic [1:0][BANKS-1:0]              fit_both;
  logic [1:0][BANKS-1:0][2:0]         occupancy_a;
  logic [1:0][BANKS-1:0][2:0]         occupancy_both;
  logic [BANKS-1:0][2:0]              occupancy_select_a;
  logic [BANKS-1:0][2:0]              occupancy_select_both;
  logic [BANKS-1:0][2:0]              occupancy_next;

  // Accept decision
  logic                               valid_a;
  logic                               valid_b;
  logic                               a_last;
  logic                               b_last;
  logic                               open_a;
  logic                               open_b;
  logic [1:0]                         order_accept_a;
  logic [1:0]                         order_accept_b;
  logic                               accept_a;
  logic                               accept_b;
  logic [1:0]                         lane_accept;
  logic                               reload;

  assign select[0][0] = lane0_head_select0;
  assign select[0][1] = lane0_head_select1;
  assign select[1][0] = lane1_head_select0;
  assign select[1][1] = lane1_head_select1;
  assign head_valid[0] = lane0_head_valid;
  assign head_valid[1] = lane1_head_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_touched
    assign touched[lane] = select[lane][0] | select[lane][1];
  end

  // Pointer lookup for each assignment at the heads
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar assignment = 0; assignment < 2; assignment++) begin : g_assignment
      logic [EXPERTS-1:0]  hit;
      logic [BANKS-1:0]    bank_found;
      logic [ROW_BITS-1:0] row_found;
      logic                room_now_found;
      logic                room_later_found;

      assign hit = select[lane][assignment];

      always_comb begin
        bank_found = '0;
        row_found = '0;
        room_now_found = 1'b0;
        room_later_found = 1'b0;
        for (int expert = 0; expert < EXPERTS; expert++) begin
          if (hit[expert]) begin
            bank_found = bank_found | ring[expert];
            row_found = row_found | row[expert];
            room_now_found = room_now_found | room_now[expert];
            room_later_found = room_later_found | room_later[expert];
          end
        end
      end

      assign lane_bank[lane][assignment] = bank_found;
      assign lane_row[lane][assignment] = row_found;
      assign lane_room_now[lane][assignment] = room_now_found;
      assign lane_room_later[lane][assignment] = room_later_found;

      assign lane_repeat[lane][assignment] = |(select[lane][assignment] & touched[1 - lane]);

      assign later_bank[lane][assignment] = lane_repeat[lane][assignment]
                                            ? {lane_bank[lane][assignment][BANKS-2:0], lane_bank[lane][assignment][BANKS-1]}
                                            : lane_bank[lane][assignment];
      assign later_room[lane][assignment] = lane_repeat[lane][assignment]
                                            ? lane_room_later[lane][assignment]
                                            : lane_room_now[lane][assignment];
      assign later_row[lane][assignment] = lane_row[lane][assignment]
                                           + ROW_BITS'(lane_repeat[lane][assignment] & lane_bank[lane][assignment][BANKS-1]);
    end
  end

  // Queue places taken by each lane's writes as the first and as the second token
  for (genvar lane = 0; lane < 2; lane++) begin : g_write
    for (genvar assignment = 0; assignment < 2; assignment++) begin : g_assignment
      assign first_write[lane][assignment] = lane_room_now[lane][assignment] ? lane_bank[lane][assignment] : '0;
      assign second_write[lane][assignment] = later_room[lane][assignment] ? later_bank[lane][assignment] : '0;
    end
  end

  // Queue room after this edge: the head leaves as the new writes enter
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_room
    assign drained[bank] = occupancy[bank] - 3'(occupancy[bank] != '0);
    assign free_two[bank] = 4'(drained[bank]) + 4'd2 <= 4'(QUEUE_DEPTH);
    assign free_three[bank] = 4'(drained[bank]) + 4'd3 <= 4'(QUEUE_DEPTH);
    assign free_four[bank] = 4'(drained[bank]) + 4'd4 <= 4'(QUEUE_DEPTH);
  end

  // Both orders are evaluated at once, so first_lane only selects the results
  for (genvar order = 0; order < 2; order++) begin : g_fit
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic a_one;
      logic a_two;
      logic b_one;
      logic b_two;

      assign a_one = first_write[order][0][bank] | first_write[order][1][bank];
      assign a_two = first_write[order][0][bank] & first_write[order][1][bank];
      assign b_one = second_write[1 - order][0][bank] | second_write[1 - order][1][bank];
      assign b_two = second_write[1 - order][0][bank] & second_write[1 - order][1][bank];

      assign fit_a[order][bank] = ~a_two | free_two[bank];
      assign fit_both[order][bank] = (~(a_one & b_one) & ~a_two & ~b_two | free_two[bank])
                                   & (~(a_two & b_one) & ~(a_one & b_two) | free_three[bank])
                                   & (~(a_two & b_two) | free_four[bank]);

      assign occupancy_a[order][bank] = drained[bank] + 3'(a_one) + 3'(a_two);
      assign occupancy_both[order][bank] = drained[bank] + 3'(a_one) + 3'(a_two) + 3'(b_one) + 3'(b_two);
    end
  end

  // Accept decision. A strip's last token (lane 1 beat 63) is never paired with the next strip's first.
  assign valid_a = first_lane ? head_valid[1] : head_valid[0];
  assign valid_b = first_lane ? head_valid[0] : head_valid[1];
  assign a_last = first_lane & lane1_head_last;
  assign b_last = ~first_lane & lane1_head_last;

  assign open_a = rst_n & valid_a & (strip_active | fill_ready);
  assign open_b = open_a & valid_b & ~a_last;

  for (genvar order = 0; order < 2; order++) begin : g_accept
    assign order_accept_a[order] = open_a & (&fit_a[order]);
    assign order_accept_b[order] = open_b & (&fit_both[order]);
  end

  assign accept_a = first_lane ? order_accept_a[1] : order_accept_a[0];
  assign accept_b = first_lane ? order_accept_b[1] : order_accept_b[0];

  assign lane_accept[0] = first_lane ? order_accept_b[1] : order_accept_a[0];
  assign lane_accept[1] = first_lane ? order_accept_a[1] : order_accept_b[0];
  assign lane0_pop = lane_accept[0];
  assign lane1_pop = lane_accept[1];

  assign strip_start = accept_a & ~strip_active;
  assign strip_end = (accept_a & a_last) | (accept_b & b_last);
  assign strip_first = first_pending;
  assign reload = strip_end | table_load;

  // Slot writes to the crossbar
  for (genvar assignment = 0; assignment < 2; assignment++) begin : g_order
    assign bus_bank[assignment] = first_lane ? lane_bank[1][assignment] : lane_bank[0][assignment];
    assign bus_room[assignment] = first_lane ? lane_room_now[1][assignment] : lane_room_now[0][assignment];
    assign bus_row[assignment] = first_lane ? lane_row[1][assignment] : lane_row[0][assignment];
    assign bus_bank[2 + assignment] = first_lane ? later_bank[0][assignment] : later_bank[1][assignment];
    assign bus_room[2 + assignment] = first_lane ? later_room[0][assignment] : later_room[1][assignment];
    assign bus_row[2 + assignment] = first_lane ? later_row[0][assignment] : later_row[1][assignment];
  end

  assign write_valid[0] = accept_a & bus_room[0];
  assign write_valid[1] = accept_a & bus_room[1];
  assign write_valid[2] = accept_b & bus_room[2];
  assign write_valid[3] = accept_b & bus_room[3];

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus_field
    assign write_bank[bus][0] = bus_bank[bus][1] | bus_bank[bus][3] | bus_bank[bus][5] | bus_bank[bus][7];
    assign write_bank[bus][1] = bus_bank[bus][2] | bus_bank[bus][3] | bus_bank[bus][6] | bus_bank[bus][7];
    assign write_bank[bus][2] = bus_bank[bus][4] | bus_bank[bus][5] | bus_bank[bus][6] | bus_bank[bus][7];
    assign write_row[bus] = bus_row[bus];
  end

  // Strip and order state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_active <= 1'b0;
      first_pending <= 1'b0;
      first_lane <= 1'b0;
    end else begin
      if (strip_end) begin
        strip_active <= 1'b0;
        first_lane <= 1'b0;
      end else begin
        strip_active <= strip_active | accept_a;
        first_lane <= first_lane ^ accept_a ^ accept_b;
      end

      if (table_load) begin
        first_pending <= 1'b1;
      end else if (strip_start) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Occupancy copies, three edges ahead of the bank queues
  assign occupancy_select_a = first_lane ? occupancy_a[1] : occupancy_a[0];
  assign occupancy_select_both = first_lane ? occupancy_both[1] : occupancy_both[0];
  assign occupancy_next = accept_b ? occupancy_select_both : (accept_a ? occupancy_select_a : drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // Largest copy as a thermometer: bit k-1 is set when some copy holds k or more
  always_comb begin
    occupancy_level = '0;
    for (int level = 1; level < 8; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        occupancy_level[level-1] = occupancy_level[level-1] | (occupancy[bank] >= 3'(level));
      end
    end
  end

  // Write pointers. The loop itself keeps only each expert's bank ring and room flags; the row
  // and the count of assignments left follow one cycle later from the registered step, so that
  // the accept decision drives few flops and no adder. The bank and room group is clocked only
  // while a head names the expert or a reload may come; the reload at a strip end is known late,
  // so any lane 1 head at its last beat opens every group.
  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_pointer
    logic                  loop_enable;
    logic                  loop_clk;
    logic                  trail_enable;
    logic                  trail_clk;
    logic                  step_one;
    logic                  step_two;
    logic                  pending_one;
    logic                  pending_two;
    logic                  pending_reload;
    logic                  pending_carry;
    logic [BANKS-1:0]      ring_state;
    logic [1:0]            room_state;
    logic [ROW_BITS-1:0]   row_state;
    logic [COUNT_BITS-1:0] remaining_state;
    logic [COUNT_BITS-1:0] remaining_now;
    logic [5:1]            above;
    logic                  pending_step;
    logic [3:0]            table_above;
    logic [3:1]            left;

    // Advance by the accepted tokens that name this expert
    assign step_one = (lane_accept[0] & touched[0][expert]) ^ (lane_accept[1] & touched[1][expert]);
    assign step_two = lane_accept[0] & touched[0][expert] & lane_accept[1] & touched[1][expert];

    // Whether more than 1 to 3 assignments are left after the pending step, from registers only
    for (genvar level = 1; level < 6; level++) begin : g_above
      assign above[level] = remaining_state > COUNT_BITS'(level);
    end

    for (genvar level = 0; level < 4; level++) begin : g_table_above
      assign table_above[level] = table_count[expert] > COUNT_BITS'(level);
    end

    for (genvar level = 1; level < 4; level++) begin : g_left
      assign left[level] = pending_reload ? table_above[level]
                         : pending_two ? above[level + 2]
                         : pending_one ? above[level + 1]
                         : above[level];
    end

    assign pending_step = pending_one | pending_two;

    // Bank ring and room flags, inside the loop
    assign loop_enable = ~rst_n
                       | table_load
                       | (lane1_head_valid & lane1_head_last)
                       | (lane0_head_valid & touched[0][expert])
                       | (lane1_head_valid & touched[1][expert]);

    disp_clock_gate u_loop_gate (
      .clk         (clk),
      .enable      (loop_enable),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    always_ff @(posedge loop_clk) begin
      if (!rst_n) begin
        ring_state <= BANKS'(1);
        room_state <= '0;
      end else if (reload) begin
        ring_state <= BANKS'(1);
        room_state <= table_above[1:0];
      end else if (step_two) begin
        ring_state <= {ring_state[BANKS-3:0], ring_state[BANKS-1:BANKS-2]};
        room_state <= left[3:2];
      end else if (step_one) begin
        ring_state <= {ring_state[BANKS-2:0], ring_state[BANKS-1]};
        room_state <= left[2:1];
      end
    end

    // Step of this cycle, applied to the row and count in the next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_one <= 1'b0;
        pending_two <= 1'b0;
        pending_reload <= 1'b0;
        pending_carry <= 1'b0;
      end else begin
        pending_one <= step_one & ~reload;
        pending_two <= step_two & ~reload;
        pending_reload <= reload;
        pending_carry <= ring_state[BANKS-1] | (step_two & ring_state[BANKS-2]);
      end
    end

    // Row and count, one cycle behind
    assign trail_enable = ~rst_n | pending_step | pending_reload;

    disp_clock_gate u_trail_gate (
      .clk         (clk),
      .enable      (trail_enable),
      .test_enable (scan_en),
      .gated_clk   (trail_clk)
    );

    assign remaining_now = pending_two ? (above[1] ? remaining_state - COUNT_BITS'(2) : '0)
                         : remaining_state - COUNT_BITS'(remaining_state != '0);

    always_ff @(posedge trail_clk) begin
      if (!rst_n) begin
        row_state <= '0;
        remaining_state <= '0;
      end else if (pending_reload) begin
        row_state <= table_start[expert];
        remaining_state <= table_count[expert];
      end else begin
        row_state <= row_state + ROW_BITS'(pending_carry);
        remaining_state <= remaining_now;
      end
    end

    // Present pointer as seen by this cycle's lookup
    assign ring[expert] = ring_state;
    assign room_now[expert] = room_state[0];
    assign room_later[expert] = room_state[1];
    assign row[expert] = pending_reload ? table_start[expert]
                       : row_state + ROW_BITS'(pending_carry & pending_step);
  end

endmodule
