// Register file of the clk domain. Capacities and enables feed the segment scan,
// counters collect drops, row errors and protocol errors, and an armed ECC_INJECT
// sends one injection pulse to its bank in the cycle after it is written. A write
// takes effect one cycle after its access, from a registered address match, while
// the bridge still holds its data. A read
// is registered at the access in five words (four groups of eight drop counts and
// one for the other registers), and read_data selects among them a cycle later.
module disp_registers
  import disp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           access,
  input  logic                           write,
  input  logic [5:0]                     address,
  input  logic [31:0]                    write_data,
  output logic [31:0]                    read_data,
  input  logic [1:0][1:0]                half_state,
  input  logic                           routing_phase,
  input  logic [BANKS-1:0]               bank_overflow,
  input  logic [1:0]                     protocol_events,
  input  logic                           ecc_corrected,
  input  logic                           ecc_uncorrected,
  input  logic                           drop_add,
  input  logic [EXPERTS-1:0][7:0]        dropped,
  output logic [EXPERTS-1:0]             expert_enable,
  output logic [EXPERTS-1:0][7:0]        capacity,
  output logic [BANKS-1:0]               inject_valid,
  output logic                           inject_map,
  output logic                           inject_two,
  output logic [INJECT_BITS-1:0]         inject_bit0,
  output logic [INJECT_BITS-1:0]         inject_bit1
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_EXPERT_ENABLE = 6'h02;
  localparam logic [5:0] ADDRESS_ECC_INJECT = 6'h03;
  localparam logic [5:0] ADDRESS_CAPACITY = 6'h04;
  localparam logic [5:0] ADDRESS_ECC_COUNT = 6'h0C;
  localparam logic [5:0] ADDRESS_PROTOCOL_ERROR = 6'h0D;
  localparam int CAPACITY_WORDS = EXPERTS / 4;
  localparam int INJECT_FIELD_BITS = 23;

  logic                                write_strobe;
  logic [63:0]                         write_hit;
  logic                                clear_hit;
  logic                                clear_all;
  logic [BANKS-1:0]                    overflow_relay;
  logic [CAPACITY_WORDS-1:0][31:0]     capacity_word;
  logic                                enable_load;
  logic                                enable_gated_clk;
  logic                                inject_load;
  logic                                inject_gated_clk;
  logic [INJECT_FIELD_BITS-1:0]        inject_fields;
  logic                                inject_arm;
  logic [BANK_BITS-1:0]                inject_bank;
  logic                                overflow_seen;
  logic                                ecc_clear;
  logic [15:0]                         corrected_count;
  logic [15:0]                         uncorrected_count;
  logic                                protocol_clear;
  logic [1:0]                          protocol_add;
  logic [15:0]                         protocol_count;
  logic                                drop_pending;
  logic                                drop_load;
  logic                                drop_gated_clk;
  logic [EXPERTS-1:0][7:0]             drop_held;
  logic [EXPERTS-1:0][15:0]            drop_count;
  logic [31:0]                         status;
  logic [31:0]                         other_word;
  logic                                read_gated_clk;
  logic [3:0][15:0]                    drop_group_read;
  logic [31:0]                         other_read;

  assign write_strobe = access & write;

  // Address match of a write, registered: the decode from the bridge's address
  // register ran into about 90 clock-gate enables in the same cycle and missed
  // by 365 ps at the global route (trial T24). The bridge holds the address
  // and data until its acknowledge, two cycles after the access at the least.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= '0;
      clear_hit <= 1'b0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        write_hit[index] <= write_strobe & (address == 6'(index));
      end
      clear_hit <= write_strobe & (address == ADDRESS_CONTROL) & write_data[0];
    end
  end

  assign clear_all = clear_hit;

  // Capacities, one gated word per four experts
  for (genvar word = 0; word < CAPACITY_WORDS; word++) begin : g_capacity
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = write_hit[ADDRESS_CAPACITY + 6'(word)] | ~rst_n;

    disp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 32'h8080_8080;
      end else begin
        value <= write_data;
      end
    end

    assign capacity_word[word] = value;

    for (genvar part = 0; part < 4; part++) begin : g_expert
      assign capacity[4*word + part] = capacity_word[word][8*part +: 8];
    end
  end

  // Expert enables
  assign enable_load = write_hit[ADDRESS_EXPERT_ENABLE] | ~rst_n;

  disp_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_load),
    .test_enable (scan_en),
    .gated_clk   (enable_gated_clk)
  );

  always_ff @(posedge enable_gated_clk) begin
    if (!rst_n) begin
      expert_enable <= '1;
    end else begin
      expert_enable <= write_data;
    end
  end

  // ECC injection fields and arm
  assign inject_load = write_hit[ADDRESS_ECC_INJECT] | ~rst_n;

  disp_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_load),
    .test_enable (scan_en),
    .gated_clk   (inject_gated_clk)
  );

  always_ff @(posedge inject_gated_clk) begin
    if (!rst_n) begin
      inject_fields <= '0;
    end else begin
      inject_fields <= write_data[INJECT_FIELD_BITS:1];
    end
  end

  assign inject_bank = inject_fields[2:0];
  assign inject_map = inject_fields[3];
  assign inject_two = inject_fields[4];
  assign inject_bit0 = inject_fields[13:5];
  assign inject_bit1 = inject_fields[22:14];

  // The arm lasts one cycle, because the pulse leaves at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_valid <= '0;
    end else begin
      inject_arm <= write_hit[ADDRESS_ECC_INJECT] & write_data[0];
      for (int bank = 0; bank < BANKS; bank++) begin
        inject_valid[bank] <= inject_arm & (inject_bank == BANK_BITS'(bank));
      end
    end
  end

  // Queue overflow seen by any bank, through a relay register a bank: the far
  // bank's pin to this flag missed by 108 ps at the global route (trial T24)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_relay <= '0;
      overflow_seen <= 1'b0;
    end else begin
      overflow_relay <= bank_overflow;
      overflow_seen <= overflow_seen | (|overflow_relay);
    end
  end

  // Row error counters
  assign ecc_clear = clear_all | write_hit[ADDRESS_ECC_COUNT];

  disp_saturating_counter #(
    .WIDTH     (16),
    .ADD_WIDTH (1)
  ) u_corrected_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (ecc_clear),
    .add     (ecc_corrected),
    .count   (corrected_count)
  );

  disp_saturating_counter #(
    .WIDTH     (16),
    .ADD_WIDTH (1)
  ) u_uncorrected_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (ecc_clear),
    .add     (ecc_uncorrected),
    .count   (uncorrected_count)
  );

  // Protocol error counter, one event a lane
  assign protocol_clear = clear_all | write_hit[ADDRESS_PROTOCOL_ERROR];
  assign protocol_add = 2'(protocol_events[0]) + 2'(protocol_events[1]);

  disp_saturating_counter #(
    .WIDTH     (16),
    .ADD_WIDTH (2)
  ) u_protocol_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (protocol_clear),
    .add     (protocol_add),
    .count   (protocol_count)
  );

  // Drops of the scanned block, held for one cycle and then cleared. The table
  // buffer's select then ends at this register instead of running into the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_add;
    end
  end

  assign drop_load = drop_add | drop_pending | ~rst_n;

  disp_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_gated_clk)
  );

  always_ff @(posedge drop_gated_clk) begin
    if (!rst_n || !drop_add) begin
      drop_held <= '0;
    end else begin
      drop_held <= dropped;
    end
  end

  // Drop counters, one block's drops added two cycles after they are written
  // to the table
  for (genvar expert = 0; expert < EXPERTS; expert++) begin : g_drop
    logic       clear;
    logic [7:0] add;

    assign clear = clear_all | write_hit[32 + expert];
    assign add = drop_held[expert];

    disp_saturating_counter #(
      .WIDTH     (16),
      .ADD_WIDTH (8)
    ) u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (clear),
      .add     (add),
      .count   (drop_count[expert])
    );
  end

  // Other registers' word
  assign status = {26'd0, overflow_seen, routing_phase, half_state[1], half_state[0]};

  always_comb begin
    other_word = '0;
    if ((address >= ADDRESS_CAPACITY) && (address < ADDRESS_ECC_COUNT)) begin
      other_word = capacity_word[3'(address - ADDRESS_CAPACITY)];
    end else begin
      case (address)
        ADDRESS_STATUS: other_word = status;
        ADDRESS_EXPERT_ENABLE: other_word = expert_enable;
        ADDRESS_ECC_INJECT: other_word = {8'd0, inject_fields, inject_arm};
        ADDRESS_ECC_COUNT: other_word = {uncorrected_count, corrected_count};
        ADDRESS_PROTOCOL_ERROR: other_word = {16'd0, protocol_count};
        default: other_word = '0;
      endcase
    end
  end

  // Read, first stage at the access. The whole multiplexer in one cycle
  // missed setup at SS by about 500 ps (run T16), so it is split here.
  disp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    for (int group = 0; group < 4; group++) begin
      drop_group_read[group] <= drop_count[8*group + address[2:0]];
    end
    other_read <= other_word;
  end

  // Read, second stage
  assign read_data = address[5] ? {16'd0, drop_group_read[address[4:3]]} : other_read;

endmodule
