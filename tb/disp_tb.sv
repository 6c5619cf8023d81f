`timescale 1ns/1ps

// Top-level testbench of the dispatch permuter, checked at the ports
module disp_tb;

  // Design ports
  localparam int SCAN_PORTS = 31;

  logic          clk;
  logic          rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [SCAN_PORTS-1:0] scan_out;
  logic          lane_valid [2];
  logic          lane_ready [2];
  logic          lane_route [2];
  logic [6:0]    lane_token [2];
  logic [4:0]    lane_expert0 [2];
  logic [4:0]    lane_expert1 [2];
  logic [15:0]   lane_gate0 [2];
  logic [15:0]   lane_gate1 [2];
  logic [255:0]  lane_data [2];
  logic          rd_req_valid;
  logic          rd_req_ready;
  logic [1:0]    rd_req_op;
  logic [5:0]    rd_req_row;
  logic          rd_valid;
  logic [1:0]    rd_op;
  logic          rd_first;
  logic [2047:0] rd_data;
  logic [199:0]  rd_map;
  logic          rd_error;
  logic          reg_req;
  logic          reg_write;
  logic [5:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  disp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({SCAN_PORTS{1'b0}}),
    .scan_out      (scan_out),
    .lane0_valid   (lane_valid[0]),
    .lane0_ready   (lane_ready[0]),
    .lane0_route   (lane_route[0]),
    .lane0_token   (lane_token[0]),
    .lane0_expert0 (lane_expert0[0]),
    .lane0_expert1 (lane_expert1[0]),
    .lane0_gate0   (lane_gate0[0]),
    .lane0_gate1   (lane_gate1[0]),
    .lane0_data    (lane_data[0]),
    .lane1_valid   (lane_valid[1]),
    .lane1_ready   (lane_ready[1]),
    .lane1_route   (lane_route[1]),
    .lane1_token   (lane_token[1]),
    .lane1_expert0 (lane_expert0[1]),
    .lane1_expert1 (lane_expert1[1]),
    .lane1_gate0   (lane_gate0[1]),
    .lane1_gate1   (lane_gate1[1]),
    .lane1_data    (lane_data[1]),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_op     (rd_req_op),
    .rd_req_row    (rd_req_row),
    .rd_valid      (rd_valid),
    .rd_op         (rd_op),
    .rd_first      (rd_first),
    .rd_data       (rd_data),
    .rd_map        (rd_map),
    .rd_error      (rd_error),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // We keep the bench in a class, because Verilator inlines module-level tasks
  // and functions at every call, which grew the sequencer past 4 million lines
  // of C++. The module mirrors the ports into the class at each falling edge.
  class disp_bench;

    // Sizes
    localparam int EXPERTS = 32;
    localparam int TOKENS = 128;
    localparam int BEATS = 64;
    localparam int BANKS = 8;
    localparam int ROWS = 64;
    localparam int CAPACITY_LIMIT = 128;
    localparam int COUNT_LIMIT = 'hFFFF;
    localparam int READ_LATENCY = 7;
    localparam int QUEUE_DEPTH = 5;

    // Lane path: a strip beat taken at the port in cycle a can be ranked in
    // cycle a + 2 at the earliest, and at most four words of a lane are on
    // their way. A word ranked in cycle p returns its credit so that the port
    // can take a beat in cycle p + 2.
    localparam int LANE_PATH = 2;
    localparam int LANE_ENTRIES = 4;
    localparam int CREDIT_RETURN = 2;

    // The half whose strip ended in cycle t with largest copy M is readable in t + 5 + M
    localparam int LANDING_DELAY = 5;

    // Each bank's part of a row read is looked for this many cycles either side of its due cycle
    localparam int LATENCY_SEARCH = 3;
    localparam int HISTORY = 16;
    localparam int NEVER = 32'h7FFF_FFFF;

    // Minimum reset lengths, in cycles of each reset's own clock
    localparam int CORE_RESET_CYCLES = 6;
    localparam int REG_RESET_CYCLES = 5;

    // Port behaviour around a core reset, in clk cycles from the pin's edges
    localparam int CORE_QUIET_FROM = 6;
    localparam int CORE_QUIET_AFTER = 5;
    localparam int LANE_READY_AGAIN = 8;

    // Register-port reset and handshake, in reg_clk cycles
    localparam int REG_ACK_QUIET_FROM = 3;
    localparam int REG_ACK_QUIET_AFTER = 2;
    localparam int REG_ACK_LIMIT = 8;
    localparam int REG_TIMEOUT = 200;

    // Power-up, both resets low together for more than 20 ns
    localparam int POWER_UP_CORE_CYCLES = 32;
    localparam int POWER_UP_REG_CYCLES = 8;

    // Register clock
    localparam real REG_HALF_NS = 2.0;
    localparam int REG_JITTER_PS = 10;

    // Bench storage
    localparam int MAX_BLOCKS = 160;
    localparam int MAX_STRIPS = 640;
    localparam int CASE_WORDS = 832;
    localparam logic [15:0] ROUTING = 16'hFFFF;

    // Register addresses
    localparam int ADDRESS_CONTROL = 'h00;
    localparam int ADDRESS_STATUS = 'h01;
    localparam int ADDRESS_EXPERT_ENABLE = 'h02;
    localparam int ADDRESS_ECC_INJECT = 'h03;
    localparam int ADDRESS_CAPACITY = 'h04;
    localparam int ADDRESS_ECC_COUNT = 'h0C;
    localparam int ADDRESS_PROTOCOL_ERROR = 'h0D;
    localparam int ADDRESS_DROP_COUNT = 'h20;

    // Read operations
    localparam logic [1:0] OP_ROW = 2'd0;
    localparam logic [1:0] OP_TABLE = 2'd1;
    localparam logic [1:0] OP_RELEASE = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    // Reader programs
    localparam int READ_MANUAL = 0;
    localparam int READ_ALL = 1;
    localparam int READ_USED = 2;
    localparam int READ_RANDOM = 3;

    // Injection outcomes
    localparam int OUTCOME_NONE = 0;
    localparam int OUTCOME_CORRECTED = 1;
    localparam int OUTCOME_UNCORRECTABLE = 2;

    // Random streams
    localparam int RANDOM_SEQUENCE = 0;
    localparam int RANDOM_LANE = 1;
    localparam int RANDOM_READ = 3;
    localparam int RANDOM_CLOCK = 4;
    localparam int RANDOM_JUNK = 5;

    // Register master states
    localparam int MASTER_IDLE = 0;
    localparam int MASTER_WAIT_ACK = 1;
    localparam int MASTER_WAIT_LOW = 2;

    typedef struct packed {
      logic        route;
      logic [6:0]  token;
      logic [4:0]  expert0;
      logic [4:0]  expert1;
      logic [15:0] gate0;
      logic [15:0] gate1;
      logic [15:0] block;
      logic [15:0] strip;
      logic [15:0] global_strip;
      logic [6:0]  position;
      logic [7:0]  gap;
    } beat_t;

    typedef struct packed {
      logic [1:0] op;
      logic [5:0] row;
      logic [7:0] gap;
    } request_t;

    typedef struct packed {
      logic [31:0] due;
      logic [31:0] accepted;
      logic [1:0]  op;
      logic [5:0]  row;
      logic [15:0] strip;
      logic        tolerant;
    } response_t;

    // One bank's expected part of a row read
    typedef struct packed {
      logic [31:0]  accepted;
      logic [2:0]   bank;
      logic [255:0] data;
    } probe_t;

    // Port values, mirrored by the module at every falling edge
    logic          rst_n;
    logic          reg_rst_n;
    logic          scan_en;
    logic          test_mode;
    logic [SCAN_PORTS-1:0] scan_out;
    logic          lane_valid [2];
    logic          lane_ready [2];
    logic          lane_route [2];
    logic [6:0]    lane_token [2];
    logic [4:0]    lane_expert0 [2];
    logic [4:0]    lane_expert1 [2];
    logic [15:0]   lane_gate0 [2];
    logic [15:0]   lane_gate1 [2];
    logic [255:0]  lane_data [2];
    logic          rd_req_valid;
    logic          rd_req_ready;
    logic [1:0]    rd_req_op;
    logic [5:0]    rd_req_row;
    logic          rd_valid;
    logic [1:0]    rd_op;
    logic          rd_first;
    logic [2047:0] rd_data;
    logic [199:0]  rd_map;
    logic          rd_error;
    logic          reg_req;
    logic          reg_write;
    logic [5:0]    reg_addr;
    logic [31:0]   reg_wdata;
    logic          reg_ack;
    logic [31:0]   reg_rdata;
    event          clock_rise;

    // Run settings and verdict
    string       test_name;
    int unsigned seed;
    real         clk_period_ns;
    real         clk_half_ns;
    real         reg_phase_ns;
    bit          verbose;
    int          errors;
    int          watchdog_cycles;
    bit          finished;
    int unsigned random_state [8];

    // Time
    int cycle;
    int reg_cycle;

    // Core reset schedule, in clk cycles, and what the ports showed around it
    int  core_quiet_after;
    int  core_reset_begin;
    int  core_reset_finish;
    bit  core_reset_low;
    int  core_resets_begun;
    int  core_resets_ended;
    real core_reset_rise_ns;
    bit  reset_traffic;
    int  reset_segment [$];
    int  reset_request_cycle;
    logic [1:0] reset_request_op;
    bit  reset_request_taken;
    bit  lane_taken_since_reset [2];

    // Register-port reset schedule, in reg_clk cycles
    int reg_reset_begin;
    int reg_reset_finish;
    int reg_reset_offset;
    int reg_reset_length;

    // Lane senders
    beat_t lane_queue [2][$];
    beat_t lane_beat [2];
    bit    lane_presenting [2];
    int    lane_wait [2];
    int    lane_extra [2];
    int    lane_stall_percent [2];
    int    lane_taken [2];
    int    last_progress_cycle;
    bit    idle_checks;

    // Blocks
    int          blocks_made;
    logic [4:0]  block_expert0 [MAX_BLOCKS][TOKENS];
    logic [4:0]  block_expert1 [MAX_BLOCKS][TOKENS];
    logic [15:0] block_gate0 [MAX_BLOCKS][TOKENS];
    logic [15:0] block_gate1 [MAX_BLOCKS][TOKENS];
    logic [6:0]  block_token [MAX_BLOCKS][TOKENS];
    bit          block_scramble [MAX_BLOCKS];
    logic [31:0] block_table [MAX_BLOCKS][EXPERTS];
    logic [7:0]  block_drops [MAX_BLOCKS][EXPERTS];
    logic [8:0]  block_slot [MAX_BLOCKS][ROWS][BANKS];
    int          block_first_write [MAX_BLOCKS][BANKS];
    int          block_used_rows [MAX_BLOCKS];
    int          block_written [MAX_BLOCKS];
    int          block_dropped [MAX_BLOCKS];
    int          block_duplicates [MAX_BLOCKS];
    int          block_first_strip [MAX_BLOCKS];
    int          block_strips [MAX_BLOCKS];
    int          block_routing_taken [MAX_BLOCKS];

    // Strips, in the order sent
    int  strips_pushed;
    int  strip_block [MAX_STRIPS];
    int  strip_number [MAX_STRIPS];
    int  strip_beats_taken [MAX_STRIPS];
    int  strip_first_beat_cycle [MAX_STRIPS];
    int  strip_last_beat_cycle [MAX_STRIPS];
    int  strip_ready_cycle [MAX_STRIPS];
    int  strip_release_cycle [MAX_STRIPS];
    int  strip_beat_cycle [MAX_STRIPS][TOKENS];
    int  strip_take_cycle [MAX_STRIPS][TOKENS];
    int  inject_row [MAX_STRIPS][BANKS];
    bit  inject_map [MAX_STRIPS][BANKS];
    int  inject_outcome [MAX_STRIPS][BANKS];
    logic [287:0] inject_data_flips [MAX_STRIPS][BANKS];
    logic [63:0]  inject_map_flips [MAX_STRIPS][BANKS];

    // Armed injections, as the bench set them
    bit  armed [BANKS];
    bit  armed_map [BANKS];
    bit  armed_two [BANKS];
    int  armed_bit0 [BANKS];
    int  armed_bit1 [BANKS];

    // Reader
    int        read_mode;
    int        read_stall_percent;
    request_t  read_queue [$];
    request_t  read_request;
    bit        read_presenting;
    int        read_wait;
    int        read_accept_cycle;
    int        read_strip;
    int        program_strip;
    response_t expected [$];
    int        responses_checked;
    int        rows_checked;
    int        strips_landed;
    int        measured_latency;
    bit        latency_seen;

    // Read latency of each bank, from the cycle in which its part of each row appears
    probe_t        probes [$];
    logic [2047:0] data_history [HISTORY];
    bit            valid_history [HISTORY];
    int            bank_probes [BANKS];
    int            bank_latency_low [BANKS];
    int            bank_latency_high [BANKS];

    // Word audit of the strip being read: the slot (8 x row + bank) in which
    // each assignment was seen, by ranking position and k-rank
    int          audit_strip;
    int          audit_slot [TOKENS][2];
    bit          audit_row_read [ROWS];
    bit          audit_table_read;
    logic [7:0]  audit_table_dropped [EXPERTS];
    int          audit_position [logic [63:0]];
    int          strips_audited;

    // Lane ports in every cycle, for the credit checks at the end of the run
    bit  ready_log [2][$];
    bit  valid_log [2][$];
    int  lane_stalls [2];

    // Register model
    logic [31:0] model_register [64];
    logic [31:0] model_before_reset [64];
    logic [31:0] model_alternative [64];
    bit          model_has_alternative [64];

    // Register master
    int          master_state;
    bit          command_pending;
    bit          command_write;
    logic [5:0]  command_address;
    logic [31:0] command_data;
    int          command_after_resets;
    bit          command_done;
    bit          command_aborted;
    bit          command_core_reset;
    bit          command_consumed;
    bit          command_exempt;
    logic [31:0] command_result;
    real         command_ack_ns;
    int          master_start_cycle;
    int          master_drop_cycle;
    bit          master_ack_last;
    bit          master_req_last;
    logic [31:0] master_rdata_last;
    int          register_transfers;

    // Figures
    int workload_blocks [4];

    // Case file
    logic [31:0] case_words [CASE_WORDS];

    // ------------------------------------------------------------------
    // Reporting

    function void fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("error: %s cycle %0d: %s", test_name, cycle, message);
      end
    endfunction

    function void note(input string message);
      if (verbose) begin
        $display("note: cycle %0d: %s", cycle, message);
      end
    endfunction

    // ------------------------------------------------------------------
    // Random numbers and data

    function logic [31:0] mix32(input logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function int unsigned next_random(input int stream);
      int unsigned x;
      x = random_state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state[stream] = x;
      return x;
    endfunction

    function int random_below(input int stream, input int limit);
      return int'(next_random(stream) % limit);
    endfunction

    function bit chance(input int stream, input int percent);
      return random_below(stream, 100) < percent;
    endfunction

    function logic [15:0] activation(input logic [31:0] hash);
      logic [7:0] exponent;
      exponent = 8'd118 + {4'd0, hash[4:1]};
      return {hash[0], exponent, hash[11:5]};
    endfunction

    function logic [15:0] gate_value(input logic [31:0] hash);
      logic [7:0] exponent;
      exponent = 8'd124 + {6'd0, hash[1:0]};
      return {1'b0, exponent, hash[8:2]};
    endfunction

    // Strip data of one token, a function of block, strip and ranking position
    function logic [255:0] strip_data(input int block, input int strip, input int position);
      logic [255:0] data;
      logic [31:0]  key;
      key = mix32(seed ^ mix32(32'(block) * 32'h9e3779b9 + 32'(strip) * 32'h85ebca6b + 32'(position)));
      for (int index = 0; index < 16; index++) begin
        data[16*index +: 16] = activation(mix32(key + 32'(index)));
      end
      return data;
    endfunction

    function logic [6:0] strip_token(input int block, input int strip, input int position);
      logic [31:0] hash;
      if (!block_scramble[block]) begin
        return block_token[block][position];
      end
      hash = mix32(32'(block) * 32'h27d4eb2f + 32'(strip) * 32'h165667b1 + 32'(position) + 32'h5bd1e995);
      return hash[6:0];
    endfunction

    function logic [255:0] junk_data();
      logic [255:0] data;
      for (int index = 0; index < 8; index++) begin
        data[32*index +: 32] = next_random(RANDOM_JUNK);
      end
      return data;
    endfunction

    // ------------------------------------------------------------------
    // Register model

    function logic [31:0] reset_value(input int address);
      if (address == ADDRESS_EXPERT_ENABLE) begin
        return 32'hFFFF_FFFF;
      end
      if (address >= ADDRESS_CAPACITY && address < ADDRESS_CAPACITY + 8) begin
        return 32'h8080_8080;
      end
      if (address == ADDRESS_STATUS) begin
        return 32'h0000_0010;
      end
      return 32'h0;
    endfunction

    function void model_reset();
      for (int address = 0; address < 64; address++) begin
        model_register[address] = reset_value(address);
        model_has_alternative[address] = 0;
        model_alternative[address] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        armed[bank] = 0;
      end
    endfunction

    function void model_add_count(input int address, input int increase);
      int value;
      value = int'(model_register[address][15:0]) + increase;
      if (value > COUNT_LIMIT) begin
        value = COUNT_LIMIT;
      end
      model_register[address] = 32'(value);
    endfunction

    function void model_add_ecc(input bit uncorrectable);
      int corrected;
      int failed;
      corrected = int'(model_register[ADDRESS_ECC_COUNT][15:0]);
      failed = int'(model_register[ADDRESS_ECC_COUNT][31:16]);
      if (uncorrectable) begin
        failed = failed < COUNT_LIMIT ? failed + 1 : failed;
      end else begin
        corrected = corrected < COUNT_LIMIT ? corrected + 1 : corrected;
      end
      model_register[ADDRESS_ECC_COUNT] = {16'(failed), 16'(corrected)};
    endfunction

    function void model_clear_counts();
      model_register[ADDRESS_ECC_COUNT] = 0;
      model_register[ADDRESS_PROTOCOL_ERROR] = 0;
      model_has_alternative[ADDRESS_ECC_COUNT] = 0;
      model_has_alternative[ADDRESS_PROTOCOL_ERROR] = 0;
      for (int expert = 0; expert < EXPERTS; expert++) begin
        model_register[ADDRESS_DROP_COUNT + expert] = 0;
        model_has_alternative[ADDRESS_DROP_COUNT + expert] = 0;
      end
    endfunction

    function void model_arm(input logic [31:0] value);
      int bank;
      bank = int'(value[3:1]);
      armed[bank] = 1;
      armed_map[bank] = value[4];
      armed_two[bank] = value[5];
      armed_bit0[bank] = int'(value[14:6]);
      armed_bit1[bank] = int'(value[23:15]);
    endfunction

    function void model_write(input int address, input logic [31:0] data);
      model_has_alternative[address] = 0;
      if (address == ADDRESS_CONTROL) begin
        if (data[0]) begin
          model_clear_counts();
        end
      end else if (address == ADDRESS_EXPERT_ENABLE) begin
        model_register[address] = data;
      end else if (address == ADDRESS_ECC_INJECT) begin
        model_register[address] = data & 32'h00FF_FFFE;
        if (data[0]) begin
          model_arm(data);
        end
      end else if (address >= ADDRESS_CAPACITY && address < ADDRESS_CAPACITY + 8) begin
        model_register[address] = data;
      end else if (address == ADDRESS_ECC_COUNT || address == ADDRESS_PROTOCOL_ERROR || address >= ADDRESS_DROP_COUNT) begin
        model_register[address] = 0;
      end
    endfunction

    function int capacity_of(input int expert);
      int field;
      if (!model_register[ADDRESS_EXPERT_ENABLE][expert]) begin
        return 0;
      end
      field = int'(model_register[ADDRESS_CAPACITY + expert / 4][8 * (expert % 4) +: 8]);
      return field > CAPACITY_LIMIT ? CAPACITY_LIMIT : field;
    endfunction

    // ------------------------------------------------------------------
    // Block model: histogram, clip, pad, start rows, ranks and slots

    function int new_block();
      int block;
      block = blocks_made;
      blocks_made++;
      if (blocks_made > MAX_BLOCKS) begin
        fail("bench block storage exhausted");
        blocks_made = MAX_BLOCKS;
        block = MAX_BLOCKS - 1;
      end
      block_scramble[block] = 0;
      block_strips[block] = 0;
      block_first_strip[block] = -1;
      block_routing_taken[block] = 0;
      for (int position = 0; position < TOKENS; position++) begin
        block_token[block][position] = 7'(position);
        block_gate0[block][position] = gate_value(next_random(RANDOM_SEQUENCE));
        block_gate1[block][position] = gate_value(next_random(RANDOM_SEQUENCE));
      end
      return block;
    endfunction

    function void set_pair(input int block, input int position, input int first, input int second);
      block_expert0[block][position] = 5'(first);
      block_expert1[block][position] = 5'(second);
    endfunction

    function void routing_uniform(input int block);
      int first;
      int second;
      for (int position = 0; position < TOKENS; position++) begin
        first = random_below(RANDOM_SEQUENCE, EXPERTS);
        second = random_below(RANDOM_SEQUENCE, EXPERTS - 1);
        if (second >= first) begin
          second++;
        end
        set_pair(block, position, first, second);
      end
    endfunction

    // A few popular experts take most assignments
    function void routing_skewed(input int block);
      int first;
      int second;
      for (int position = 0; position < TOKENS; position++) begin
        first = chance(RANDOM_SEQUENCE, 70) ? random_below(RANDOM_SEQUENCE, 4) : random_below(RANDOM_SEQUENCE, EXPERTS);
        second = chance(RANDOM_SEQUENCE, 50) ? 4 + random_below(RANDOM_SEQUENCE, 4) : random_below(RANDOM_SEQUENCE, EXPERTS);
        if (second == first) begin
          second = (first + 1 + random_below(RANDOM_SEQUENCE, EXPERTS - 1)) % EXPERTS;
        end
        set_pair(block, position, first, second);
      end
    endfunction

    function void add_duplicates(input int block, input int percent);
      for (int position = 0; position < TOKENS; position++) begin
        if (chance(RANDOM_SEQUENCE, percent)) begin
          block_expert1[block][position] = block_expert0[block][position];
        end
      end
    endfunction

    function void build_block(input int block);
      int count [EXPERTS];
      int clipped [EXPERTS];
      int start [EXPERTS];
      int rank [TOKENS][2];
      int rows;
      int expert;
      int row;
      int bank;
      int duplicates;

      for (int index = 0; index < EXPERTS; index++) begin
        count[index] = 0;
      end
      for (row = 0; row < ROWS; row++) begin
        for (bank = 0; bank < BANKS; bank++) begin
          block_slot[block][row][bank] = 0;
        end
      end
      for (bank = 0; bank < BANKS; bank++) begin
        block_first_write[block][bank] = -1;
      end

      // Histogram and ranks in ranking order
      duplicates = 0;
      for (int position = 0; position < TOKENS; position++) begin
        expert = int'(block_expert0[block][position]);
        rank[position][0] = count[expert];
        count[expert]++;
        if (block_expert1[block][position] == block_expert0[block][position]) begin
          rank[position][1] = -1;
          duplicates++;
        end else begin
          expert = int'(block_expert1[block][position]);
          rank[position][1] = count[expert];
          count[expert]++;
        end
      end

      // Clip, pad and start rows
      rows = 0;
      block_dropped[block] = 0;
      for (expert = 0; expert < EXPERTS; expert++) begin
        clipped[expert] = count[expert] < capacity_of(expert) ? count[expert] : capacity_of(expert);
        start[expert] = rows;
        rows += (clipped[expert] + 7) / 8;
        block_drops[block][expert] = 8'(count[expert] - clipped[expert]);
        block_dropped[block] += count[expert] - clipped[expert];
        block_table[block][expert] = {5'd0, 5'((clipped[expert] + 7) / 8), 6'(start[expert]), 8'(count[expert] - clipped[expert]), 8'(clipped[expert])};
      end
      block_used_rows[block] = rows;
      block_duplicates[block] = duplicates;

      // Slots, and each bank's first write in ranking order
      block_written[block] = 0;
      for (int position = 0; position < TOKENS; position++) begin
        for (int krank = 0; krank < 2; krank++) begin
          if (rank[position][krank] < 0) begin
            continue;
          end
          expert = krank == 0 ? int'(block_expert0[block][position]) : int'(block_expert1[block][position]);
          if (rank[position][krank] >= clipped[expert]) begin
            continue;
          end
          bank = rank[position][krank] % BANKS;
          row = start[expert] + rank[position][krank] / BANKS;
          block_slot[block][row][bank] = {1'b1, 1'(krank), 7'(position)};
          block_written[block]++;
          if (block_first_write[block][bank] < 0) begin
            block_first_write[block][bank] = row;
          end
        end
      end

      // Counts the design adds at the scan and in the routing phase
      for (expert = 0; expert < EXPERTS; expert++) begin
        model_add_count(ADDRESS_DROP_COUNT + expert, int'(block_drops[block][expert]));
      end
      model_add_count(ADDRESS_PROTOCOL_ERROR, duplicates);
    endfunction

    function logic [24:0] map_entry(input int block, input int strip, input logic [8:0] slot);
      int position;
      logic [15:0] gate;
      if (!slot[8]) begin
        return 25'd0;
      end
      position = int'(slot[6:0]);
      gate = slot[7] ? block_gate1[block][position] : block_gate0[block][position];
      return {1'b1, gate, slot[7], strip_token(block, strip, position)};
    endfunction

    // ------------------------------------------------------------------
    // ECC injection outcomes, from the code word rule

    function int data_word(input int index);
      return index < 256 ? index / 64 : (index - 256) / 8;
    endfunction

    function int injection_outcome(input bit map, input bit two, input int bit0, input int bit1);
      int first;
      int second;
      if (map) begin
        first = bit0 % 64;
        second = two ? bit1 % 64 : -1;
        if (second == first) begin
          second = -1;
        end
        return second >= 0 ? OUTCOME_UNCORRECTABLE : OUTCOME_CORRECTED;
      end
      first = bit0 <= 287 ? bit0 : -1;
      second = two && bit1 <= 287 && bit1 != bit0 ? bit1 : -1;
      if (first < 0 && second < 0) begin
        return OUTCOME_NONE;
      end
      if (first >= 0 && second >= 0 && data_word(first) == data_word(second)) begin
        return OUTCOME_UNCORRECTABLE;
      end
      return OUTCOME_CORRECTED;
    endfunction

    // An armed bank's next write is its first slot of the next strip in ranking order
    function void apply_armed(input int strip);
      int block;
      block = strip_block[strip];
      for (int bank = 0; bank < BANKS; bank++) begin
        inject_row[strip][bank] = -1;
        inject_outcome[strip][bank] = OUTCOME_NONE;
        inject_data_flips[strip][bank] = 0;
        inject_map_flips[strip][bank] = 0;
        if (!armed[bank] || block_first_write[block][bank] < 0) begin
          continue;
        end
        armed[bank] = 0;
        inject_row[strip][bank] = block_first_write[block][bank];
        inject_map[strip][bank] = armed_map[bank];
        inject_outcome[strip][bank] = injection_outcome(armed_map[bank], armed_two[bank], armed_bit0[bank], armed_bit1[bank]);
        if (armed_map[bank]) begin
          inject_map_flips[strip][bank][armed_bit0[bank] % 64] = 1'b1;
          if (armed_two[bank]) begin
            inject_map_flips[strip][bank][armed_bit1[bank] % 64] = 1'b1;
          end
        end else begin
          if (armed_bit0[bank] <= 287) begin
            inject_data_flips[strip][bank][armed_bit0[bank]] = 1'b1;
          end
          if (armed_two[bank] && armed_bit1[bank] <= 287) begin
            inject_data_flips[strip][bank][armed_bit1[bank]] = 1'b1;
          end
        end
        note($sformatf("strip %0d bank %0d row %0d injected, outcome %0d", strip, bank, inject_row[strip][bank], inject_outcome[strip][bank]));
      end
    endfunction

    // ------------------------------------------------------------------
    // Beats

    function beat_t routing_beat(input int block, input int lane, input int beat);
      beat_t item;
      int position;
      position = 2 * beat + lane;
      item.route = 1'b1;
      item.token = block_scramble[block] ? 7'(next_random(RANDOM_JUNK)) : block_token[block][position];
      item.expert0 = block_expert0[block][position];
      item.expert1 = block_expert1[block][position];
      item.gate0 = block_gate0[block][position];
      item.gate1 = block_gate1[block][position];
      item.block = 16'(block);
      item.strip = ROUTING;
      item.global_strip = ROUTING;
      item.position = 7'(position);
      item.gap = 0;
      return item;
    endfunction

    function beat_t strip_beat(input int block, input int strip, input int lane, input int beat);
      beat_t item;
      int position;
      int global_strip;
      position = 2 * beat + lane;
      global_strip = block_first_strip[block] + strip;
      item.route = 1'b0;
      item.token = strip_token(block, strip, position);
      item.expert0 = 5'(next_random(RANDOM_JUNK));
      item.expert1 = 5'(next_random(RANDOM_JUNK));
      item.gate0 = 16'(next_random(RANDOM_JUNK));
      item.gate1 = 16'(next_random(RANDOM_JUNK));
      item.block = 16'(block);
      item.strip = 16'(strip);
      item.global_strip = 16'(global_strip);
      item.position = 7'(position);
      item.gap = 0;
      return item;
    endfunction

    function void push_routing(input int block);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          lane_queue[lane].push_back(routing_beat(block, lane, beat));
        end
      end
    endfunction

    // Registers the block's next strip and returns its global index
    function int new_strip(input int block);
      int strip;
      strip = strips_pushed;
      if (strip >= MAX_STRIPS) begin
        fail("bench strip storage exhausted");
        return MAX_STRIPS - 1;
      end
      strips_pushed++;
      if (block_strips[block] == 0) begin
        block_first_strip[block] = strip;
      end else if (block_first_strip[block] + block_strips[block] != strip) begin
        fail("bench error: strips of a block must be consecutive");
      end
      strip_block[strip] = block;
      strip_number[strip] = block_strips[block];
      block_strips[block]++;
      strip_beats_taken[strip] = 0;
      strip_first_beat_cycle[strip] = -1;
      strip_last_beat_cycle[strip] = -1;
      strip_ready_cycle[strip] = -1;
      strip_release_cycle[strip] = -1;
      for (int position = 0; position < TOKENS; position++) begin
        strip_beat_cycle[strip][position] = -1;
        strip_take_cycle[strip][position] = -1;
      end
      apply_armed(strip);
      return strip;
    endfunction

    function void push_strip(input int block);
      int strip;
      strip = new_strip(block) - block_first_strip[block];
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          lane_queue[lane].push_back(strip_beat(block, strip, lane, beat));
        end
      end
    endfunction

    function void push_block(input int block, input int strips);
      build_block(block);
      push_routing(block);
      for (int strip = 0; strip < strips; strip++) begin
        push_strip(block);
      end
      note($sformatf("block %0d: %0d strips, %0d rows, %0d written, %0d dropped", block, strips, block_used_rows[block], block_written[block], block_dropped[block]));
    endfunction

    // ------------------------------------------------------------------
    // Case files of the reference model

    function bit load_case(input string name);
      string path;
      path = {"tests/cases/", name, ".hex"};
      for (int index = 0; index < CASE_WORDS; index++) begin
        case_words[index] = 32'h0;
      end
      $readmemh(path, case_words);
      if (case_words[0] != 32'd1) begin
        fail({"case file ", path, " is missing or has an unknown format"});
        return 0;
      end
      return 1;
    endfunction

    function void case_routing(input int block);
      logic [31:0] experts;
      logic [31:0] gates;
      for (int position = 0; position < TOKENS; position++) begin
        experts = case_words[16 + 2 * position];
        gates = case_words[17 + 2 * position];
        block_expert0[block][position] = experts[4:0];
        block_expert1[block][position] = experts[9:5];
        block_token[block][position] = experts[16:10];
        block_gate0[block][position] = gates[15:0];
        block_gate1[block][position] = gates[31:16];
      end
    endfunction

    // The bench's own model against the reference model's expectations
    function void compare_case(input string name, input int block);
      logic [31:0] slot_word;
      logic [31:0] first_word;
      if (case_words[11] != 32'(block_duplicates[block]) || case_words[12] != 32'(block_written[block]) ||
          case_words[13] != 32'(block_used_rows[block]) || case_words[14] != 32'(block_dropped[block])) begin
        fail($sformatf("case %s: bench model gives %0d duplicates, %0d written, %0d rows, %0d dropped", name,
                       block_duplicates[block], block_written[block], block_used_rows[block], block_dropped[block]));
      end
      for (int expert = 0; expert < EXPERTS; expert++) begin
        if (case_words['h110 + expert] != block_table[block][expert]) begin
          fail($sformatf("case %s: expert %0d table word %h, bench model %h", name, expert, case_words['h110 + expert], block_table[block][expert]));
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        first_word = block_first_write[block][bank] < 0 ? 32'h0 : {1'b1, 25'd0, 6'(block_first_write[block][bank])};
        if (case_words['h130 + bank] != first_word) begin
          fail($sformatf("case %s: bank %0d first write %h, bench model %h", name, bank, case_words['h130 + bank], first_word));
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          slot_word = 0;
          if (block_slot[block][row][bank][8]) begin
            slot_word = {block_slot[block][row][bank][6:0], map_entry(block, 0, block_slot[block][row][bank])};
          end
          if (case_words['h140 + 8 * row + bank] != slot_word) begin
            fail($sformatf("case %s: row %0d bank %0d slot %h, bench model %h", name, row, bank, case_words['h140 + 8 * row + bank], slot_word));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Reader programs

    function request_t make_request(input logic [1:0] op, input int row);
      request_t item;
      item.op = op;
      item.row = 6'(row);
      item.gap = 0;
      if (read_stall_percent > 0 && chance(RANDOM_READ, read_stall_percent)) begin
        item.gap = 8'(1 + random_below(RANDOM_READ, 6));
      end
      return item;
    endfunction

    function void make_program(input int strip, input int mode);
      int used;
      int order [ROWS];
      int swap;
      int other;
      int extra;
      used = block_used_rows[strip_block[strip]];
      case (mode)
        READ_ALL: begin
          read_queue.push_back(make_request(OP_TABLE, 0));
          for (int row = 0; row < ROWS; row++) begin
            read_queue.push_back(make_request(OP_ROW, row));
          end
          read_queue.push_back(make_request(OP_RELEASE, 0));
        end
        READ_USED: begin
          read_queue.push_back(make_request(OP_TABLE, 0));
          for (int row = 0; row < used; row++) begin
            read_queue.push_back(make_request(OP_ROW, row));
          end
          if (used < ROWS) begin
            read_queue.push_back(make_request(OP_ROW, used + random_below(RANDOM_READ, ROWS - used)));
            read_queue.push_back(make_request(OP_ROW, ROWS - 1));
          end
          read_queue.push_back(make_request(OP_RELEASE, 0));
        end
        default: begin
          for (int row = 0; row < ROWS; row++) begin
            order[row] = row;
          end
          for (int row = used - 1; row > 0; row--) begin
            other = random_below(RANDOM_READ, row + 1);
            swap = order[row];
            order[row] = order[other];
            order[other] = swap;
          end
          read_queue.push_back(make_request(OP_TABLE, random_below(RANDOM_READ, ROWS)));
          for (int row = 0; row < used; row++) begin
            read_queue.push_back(make_request(OP_ROW, order[row]));
            if (chance(RANDOM_READ, 8)) begin
              extra = random_below(RANDOM_READ, 4);
              if (extra == 0) begin
                read_queue.push_back(make_request(OP_RESERVED, random_below(RANDOM_READ, ROWS)));
              end else if (extra == 1) begin
                read_queue.push_back(make_request(OP_TABLE, random_below(RANDOM_READ, ROWS)));
              end else begin
                read_queue.push_back(make_request(OP_ROW, random_below(RANDOM_READ, ROWS)));
              end
            end
          end
          read_queue.push_back(make_request(OP_ROW, random_below(RANDOM_READ, ROWS)));
          read_queue.push_back(make_request(OP_RELEASE, random_below(RANDOM_READ, ROWS)));
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Response checks

    function string op_name(input logic [1:0] op);
      case (op)
        OP_ROW: return "row";
        OP_TABLE: return "table";
        OP_RELEASE: return "release";
        default: return "reserved";
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Word audit: every assignment of a strip's 128 beats, as the lanes took
    // them, is either in exactly one slot of its expert's segment or counted
    // as dropped. Slots are told apart by their data, which is unique to each
    // token and strip, so a word taken twice, skipped or left over from
    // another strip shows even where the slot addresses happen to agree.

    function void audit_begin(input int strip);
      int block;
      logic [255:0] data;
      if (audit_strip == strip) begin
        return;
      end
      audit_strip = strip;
      block = strip_block[strip];
      for (int position = 0; position < TOKENS; position++) begin
        audit_slot[position][0] = -1;
        audit_slot[position][1] = -1;
      end
      for (int row = 0; row < ROWS; row++) begin
        audit_row_read[row] = 0;
      end
      audit_table_read = 0;
      audit_position.delete();
      for (int position = 0; position < TOKENS; position++) begin
        data = strip_data(block, strip_number[strip], position);
        audit_position[data[63:0]] = position;
      end
    endfunction

    function void audit_row(input int strip, input int row);
      int block;
      int position;
      int krank;
      int place;
      logic [8:0] slot;
      logic [255:0] data;
      logic [24:0] entry;
      audit_begin(strip);
      block = strip_block[strip];
      audit_row_read[row] = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        data = rd_data[256*bank +: 256];
        entry = rd_map[25*bank +: 25];
        slot = block_slot[block][row][bank];
        place = BANKS * row + bank;

        // A word with two flipped bits is counted where it was meant to be
        if (inject_row[strip][bank] == row && inject_outcome[strip][bank] == OUTCOME_UNCORRECTABLE) begin
          if (!slot[8]) begin
            continue;
          end
          position = int'(slot[6:0]);
          krank = int'(slot[7]);
        end else if (data == 256'd0 && entry == 25'd0) begin
          continue;
        end else if (!audit_position.exists(data[63:0])) begin
          fail($sformatf("strip %0d row %0d bank %0d holds a word that was not sent in that strip", strip, row, bank));
          continue;
        end else begin
          position = audit_position[data[63:0]];
          krank = int'(entry[7]);
        end

        if (audit_slot[position][krank] < 0) begin
          audit_slot[position][krank] = place;
        end else if (audit_slot[position][krank] != place) begin
          fail($sformatf("strip %0d: token %0d (lane %0d beat %0d) k-rank %0d was written twice, in row %0d bank %0d and row %0d bank %0d",
                         strip, position, position % 2, position / 2, krank,
                         audit_slot[position][krank] / BANKS, audit_slot[position][krank] % BANKS, row, bank));
        end
      end
    endfunction

    function void audit_table(input int strip);
      audit_begin(strip);
      audit_table_read = 1;
      for (int expert = 0; expert < EXPERTS; expert++) begin
        audit_table_dropped[expert] = rd_data[32*expert + 8 +: 8];
      end
    endfunction

    // At the release, once every used row of the strip has been read
    function void audit_release(input int strip);
      int block;
      int expert;
      int count [EXPERTS];
      int seen [EXPERTS];
      int dropped;
      int first_row;
      int rows;
      int row;
      block = strip_block[strip];
      if (audit_strip != strip || strip_beats_taken[strip] != TOKENS) begin
        return;
      end
      for (row = 0; row < block_used_rows[block]; row++) begin
        if (!audit_row_read[row]) begin
          return;
        end
      end

      for (expert = 0; expert < EXPERTS; expert++) begin
        count[expert] = 0;
        seen[expert] = 0;
      end
      for (int position = 0; position < TOKENS; position++) begin
        for (int krank = 0; krank < 2; krank++) begin
          expert = krank == 0 ? int'(block_expert0[block][position]) : int'(block_expert1[block][position]);
          if (krank == 1 && block_expert1[block][position] == block_expert0[block][position]) begin
            if (audit_slot[position][krank] >= 0) begin
              fail($sformatf("strip %0d: token %0d names expert %0d twice, and its second assignment was written", strip, position, expert));
            end
            continue;
          end
          count[expert]++;
          if (audit_slot[position][krank] < 0) begin
            continue;
          end
          seen[expert]++;
          row = audit_slot[position][krank] / BANKS;
          first_row = int'(block_table[block][expert][21:16]);
          rows = int'(block_table[block][expert][26:22]);
          if (row < first_row || row >= first_row + rows) begin
            fail($sformatf("strip %0d: token %0d k-rank %0d of expert %0d was written in row %0d, outside the expert's rows %0d to %0d",
                           strip, position, krank, expert, row, first_row, first_row + rows - 1));
          end
        end
      end
      for (expert = 0; expert < EXPERTS; expert++) begin
        dropped = audit_table_read ? int'(audit_table_dropped[expert]) : int'(block_drops[block][expert]);
        if (seen[expert] + dropped != count[expert]) begin
          fail($sformatf("strip %0d expert %0d: the lanes took %0d assignments, %0d were read back and %0d counted as dropped",
                         strip, expert, count[expert], seen[expert], dropped));
        end
      end
      strips_audited++;
    endfunction

    function void check_response(input response_t item);
      int strip;
      int block;
      int row;
      bit first;
      bit any_uncorrectable;
      bit any_corrected;
      logic [255:0] want_data;
      logic [24:0]  want_map;
      logic [8:0]   slot;
      logic [2047:0] want_table;
      string where;

      strip = int'(item.strip);
      block = strip_block[strip];
      row = int'(item.row);
      first = strip_number[strip] == 0;
      where = $sformatf("%s response (request of cycle %0d, strip %0d = block %0d strip %0d)", op_name(item.op), item.accepted, strip, block, strip_number[strip]);

      if (rd_op != item.op) begin
        fail($sformatf("%s: rd_op is %0d", where, rd_op));
      end
      if (rd_first != first) begin
        fail($sformatf("%s: rd_first is %0d, expected %0d", where, rd_first, first));
      end

      if (item.op == OP_ROW) begin
        any_uncorrectable = 0;
        any_corrected = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          slot = block_slot[block][row][bank];
          want_data = slot[8] ? strip_data(block, strip_number[strip], int'(slot[6:0])) : 256'd0;
          want_map = map_entry(block, strip_number[strip], slot);
          if (inject_row[strip][bank] == row) begin
            if (inject_outcome[strip][bank] == OUTCOME_UNCORRECTABLE) begin
              any_uncorrectable = 1;
              if (inject_map[strip][bank]) begin
                want_map = want_map ^ {1'b0, inject_map_flips[strip][bank][23:0]};
              end else begin
                want_data = want_data ^ inject_data_flips[strip][bank][255:0];
              end
            end else if (inject_outcome[strip][bank] == OUTCOME_CORRECTED) begin
              any_corrected = 1;
            end
          end
          if (rd_data[256*bank +: 256] != want_data) begin
            fail($sformatf("%s row %0d bank %0d: data %h, expected %h", where, row, bank, rd_data[256*bank +: 256], want_data));
          end
          if (rd_map[25*bank +: 25] != want_map) begin
            fail($sformatf("%s row %0d bank %0d: map %h, expected %h", where, row, bank, rd_map[25*bank +: 25], want_map));
          end
        end
        if (rd_error != any_uncorrectable) begin
          fail($sformatf("%s row %0d: rd_error is %0d, expected %0d", where, row, rd_error, any_uncorrectable));
        end
        if (any_uncorrectable) begin
          model_add_ecc(1);
        end else if (any_corrected) begin
          model_add_ecc(0);
        end
        audit_row(strip, row);
        rows_checked++;
        return;
      end

      want_table = 0;
      if (item.op == OP_TABLE) begin
        for (int expert = 0; expert < EXPERTS; expert++) begin
          want_table[32*expert +: 32] = block_table[block][expert];
        end
      end
      if (rd_data != want_table) begin
        for (int expert = 0; expert < 64; expert++) begin
          if (rd_data[32*expert +: 32] != want_table[32*expert +: 32]) begin
            fail($sformatf("%s: word %0d is %h, expected %h", where, expert, rd_data[32*expert +: 32], want_table[32*expert +: 32]));
            break;
          end
        end
      end
      if (rd_map != 200'd0) begin
        fail($sformatf("%s: rd_map is not zero", where));
      end
      if (rd_error) begin
        fail($sformatf("%s: rd_error is set", where));
      end
      if (item.op == OP_TABLE) begin
        audit_table(strip);
      end else if (item.op == OP_RELEASE) begin
        audit_release(strip);
      end
    endfunction

    // ------------------------------------------------------------------
    // Landing model

    // A strip token reaches its lane head LANE_PATH cycles after its transfer,
    // or in the cycle after the lane's previous token has been taken
    function int head_cycle(input int strip, input int position, input int lane_gone [2]);
      int earliest;
      earliest = strip_beat_cycle[strip][position] + LANE_PATH;
      return earliest > lane_gone[position % 2] + 1 ? earliest : lane_gone[position % 2] + 1;
    endfunction

    function bit queues_fit(input int copy [BANKS], input int need [BANKS]);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (need[bank] > QUEUE_DEPTH - (copy[bank] > 0 ? copy[bank] - 1 : 0)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Replays the rank and accept rules on the beats as the lanes took them,
    // from a core reset on, and checks that each half becomes readable in the
    // cycle that the landing rule gives: the largest occupancy copy M after the
    // strip's last token, taken in cycle t, makes rd_req_ready rise in t + 5 + M,
    // or in the cycle after the previous half's release. A strip waits at its
    // start for the release of the half two strips back. The first strip that
    // did not land, cut short by a reset, a hang or the end of the run, still
    // gives the ranks of the beats it has, for the lane checks.
    function void check_landing(input int first_strip, input int end_strip);
      int lane_gone [2];
      int copy [BANKS];
      int copy_cycle;
      int writes [TOKENS][BANKS];
      int need [BANKS];
      int decision;
      int last_taken;
      int position;
      int block;
      int largest;
      int due;
      int replayed;
      bit complete;
      bit pair;
      logic [8:0] slot;

      replayed = first_strip;
      lane_gone[0] = -1;
      lane_gone[1] = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        copy[bank] = 0;
      end
      copy_cycle = 0;
      last_taken = -1;

      for (int strip = first_strip; strip < end_strip; strip++) begin
        complete = strip_beats_taken[strip] == TOKENS && strip_ready_cycle[strip] >= 0;
        replayed = strip + 1;
        if (strip >= first_strip + 2 && strip_release_cycle[strip - 2] < 0) begin
          break;
        end

        // Queue places of each token
        block = strip_block[strip];
        for (int token = 0; token < TOKENS; token++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            writes[token][bank] = 0;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            slot = block_slot[block][row][bank];
            if (slot[8]) begin
              writes[int'(slot[6:0])][bank]++;
            end
          end
        end

        decision = last_taken + 1;
        if (strip >= first_strip + 2 && strip_release_cycle[strip - 2] + 1 > decision) begin
          decision = strip_release_cycle[strip - 2] + 1;
        end

        // Token A, then B with it when B is at its head and both fit
        position = 0;
        while (position < TOKENS && strip_beat_cycle[strip][position] >= 0) begin
          if (head_cycle(strip, position, lane_gone) > decision) begin
            decision = head_cycle(strip, position, lane_gone);
          end
          for (int bank = 0; bank < BANKS; bank++) begin
            copy[bank] = copy[bank] > decision - copy_cycle ? copy[bank] - (decision - copy_cycle) : 0;
            need[bank] = writes[position][bank];
          end
          copy_cycle = decision;

          if (!queues_fit(copy, need)) begin
            decision++;
            continue;
          end

          pair = 0;
          if (position < TOKENS - 1 && strip_beat_cycle[strip][position + 1] >= 0 && head_cycle(strip, position + 1, lane_gone) <= decision) begin
            for (int bank = 0; bank < BANKS; bank++) begin
              need[bank] += writes[position + 1][bank];
            end
            pair = queues_fit(copy, need);
          end
          if (!pair) begin
            for (int bank = 0; bank < BANKS; bank++) begin
              need[bank] = writes[position][bank];
            end
          end

          for (int bank = 0; bank < BANKS; bank++) begin
            copy[bank] = (copy[bank] > 0 ? copy[bank] - 1 : 0) + need[bank];
          end
          copy_cycle = decision + 1;
          lane_gone[position % 2] = decision;
          strip_take_cycle[strip][position] = decision;
          if (pair) begin
            lane_gone[(position + 1) % 2] = decision;
            strip_take_cycle[strip][position + 1] = decision;
          end
          last_taken = decision;
          position += pair ? 2 : 1;
          decision++;
        end

        if (!complete) begin
          break;
        end

        // Readable from t + 5 + M, in read order
        largest = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          largest = copy[bank] > largest ? copy[bank] : largest;
        end
        due = last_taken + LANDING_DELAY + largest;
        if (strip > first_strip && strip_release_cycle[strip - 1] + 1 > due) begin
          due = strip_release_cycle[strip - 1] + 1;
        end
        if (strip_ready_cycle[strip] != due) begin
          fail($sformatf("strip %0d (block %0d strip %0d) became readable in cycle %0d, the landing rule gives %0d (last token in cycle %0d, largest copy %0d)",
                         strip, block, strip_number[strip], strip_ready_cycle[strip], due, last_taken, largest));
        end
        strips_landed++;
      end

      for (int lane = 0; lane < 2; lane++) begin
        check_lane_credits(lane, first_strip, replayed);
      end
    endfunction

    // Credits of one lane, on the words as the replay ranked them. A word is
    // on its way from the edge that takes it at the port until CREDIT_RETURN
    // edges after the one that ranks it, and the port takes a strip beat only
    // while fewer than LANE_ENTRIES words are on their way. From the cycle
    // after a lane's first beat of a strip to the cycle of its last, ready
    // must be high exactly when that holds after the previous edge. So the
    // lane runs at one beat a cycle and may stall in cycle x only where the
    // rank unit held one of its words in cycle x - 2 and did not take it.
    function void check_lane_credits(input int lane, input int first_strip, input int end_strip);
      int accepted [$];
      int taken [$];
      int word_strip [$];
      int word_beat [$];
      int window_first [MAX_STRIPS];
      int window_last [MAX_STRIPS];
      int words;
      int strips;
      int accepted_before;
      int taken_before;
      int held_before;
      int in_flight;
      bit credit;
      bit refused;

      // Words not ranked by the end of the replay are held for good
      for (int strip = first_strip; strip < end_strip; strip++) begin
        window_first[strip - first_strip] = -1;
        for (int beat = 0; beat < BEATS && strip_beat_cycle[strip][2 * beat + lane] >= 0; beat++) begin
          if (beat == 0) begin
            window_first[strip - first_strip] = strip_beat_cycle[strip][lane] + 1;
          end
          window_last[strip - first_strip] = strip_beat_cycle[strip][2 * beat + lane];
          accepted.push_back(strip_beat_cycle[strip][2 * beat + lane]);
          taken.push_back(strip_take_cycle[strip][2 * beat + lane] >= 0 ? strip_take_cycle[strip][2 * beat + lane] : NEVER);
          word_strip.push_back(strip);
          word_beat.push_back(beat);
        end
      end
      words = accepted.size();
      strips = end_strip - first_strip;

      // No beat while every place is taken
      for (int word = LANE_ENTRIES; word < words; word++) begin
        if (accepted[word] < taken[word - LANE_ENTRIES] + CREDIT_RETURN) begin
          fail($sformatf("lane%0d took beat %0d of strip %0d in cycle %0d with %0d words on their way (the word %0d before it was ranked in cycle %0d)",
                         lane, word_beat[word], word_strip[word], accepted[word], LANE_ENTRIES, LANE_ENTRIES, taken[word - LANE_ENTRIES]));
        end
      end

      // Ready within each strip
      accepted_before = 0;
      taken_before = 0;
      held_before = 0;
      for (int strip = 0; strip < strips; strip++) begin
        if (window_first[strip] < 0) begin
          continue;
        end
        for (int x = window_first[strip]; x <= window_last[strip] && x < ready_log[lane].size(); x++) begin
          while (accepted_before < words && accepted[accepted_before] <= x - 1) begin
            accepted_before++;
          end
          while (taken_before < words && taken[taken_before] <= x - CREDIT_RETURN) begin
            taken_before++;
          end
          while (held_before < words && accepted[held_before] <= x - CREDIT_RETURN - LANE_PATH) begin
            held_before++;
          end
          in_flight = accepted_before - taken_before;
          credit = in_flight < LANE_ENTRIES;
          refused = held_before > taken_before;
          if (ready_log[lane][x] != credit) begin
            fail($sformatf("lane%0d_ready is %0d in cycle %0d of strip %0d, the credit loop gives %0d with %0d words on their way",
                           lane, ready_log[lane][x], x, first_strip + strip, credit, in_flight));
          end
          if (!ready_log[lane][x]) begin
            if (valid_log[lane][x]) begin
              lane_stalls[lane]++;
            end
            if (!refused) begin
              fail($sformatf("lane%0d_ready is low in cycle %0d of strip %0d, but the rank unit took every word of the lane that it held in cycle %0d",
                             lane, x, first_strip + strip, x - CREDIT_RETURN));
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Core clock domain, driven and sampled at the falling edge

    function void flush_for_core_reset();
      core_resets_begun++;
      reset_segment.push_back(strips_pushed);
      for (int lane = 0; lane < 2; lane++) begin
        lane_queue[lane].delete();
        lane_presenting[lane] = 0;
        lane_wait[lane] = 0;
        lane_taken_since_reset[lane] = 0;
      end
      read_queue.delete();
      read_presenting = 0;
      read_wait = 0;
      read_strip = strips_pushed;
      program_strip = strips_pushed;
      for (int index = 0; index < expected.size(); index++) begin
        expected[index].tolerant = 1'b1;
      end
      probes.delete();
      audit_strip = -1;
      for (int address = 0; address < 64; address++) begin
        model_before_reset[address] = model_register[address];
      end
      model_reset();
      if (command_pending || master_state != MASTER_IDLE || !command_consumed) begin
        command_core_reset = 1;
      end
      note("core reset begins");
    endfunction

    function void lane_step(input int lane, input bit reset_now);
      beat_t item;
      bit ready;
      int strip;
      ready = lane_ready[lane];
      if (reset_now) begin
        lane_valid[lane] = reset_traffic;
        if (reset_traffic) begin
          lane_route[lane] = next_random(RANDOM_JUNK) % 2 == 0;
          lane_token[lane] = 7'(next_random(RANDOM_JUNK));
          lane_expert0[lane] = 5'(next_random(RANDOM_JUNK));
          lane_expert1[lane] = 5'(next_random(RANDOM_JUNK));
          lane_gate0[lane] = 16'(next_random(RANDOM_JUNK));
          lane_gate1[lane] = 16'(next_random(RANDOM_JUNK));
          lane_data[lane] = junk_data();
        end
        return;
      end

      if (!lane_presenting[lane] && lane_queue[lane].size() > 0) begin
        item = lane_queue[lane][0];
        if (lane_wait[lane] < int'(item.gap) + lane_extra[lane]) begin
          lane_wait[lane]++;
        end else begin
          void'(lane_queue[lane].pop_front());
          lane_beat[lane] = item;
          lane_presenting[lane] = 1;
          lane_wait[lane] = 0;
          lane_extra[lane] = 0;
          if (lane_stall_percent[lane] > 0 && chance(RANDOM_LANE + lane, lane_stall_percent[lane])) begin
            lane_extra[lane] = 1 + random_below(RANDOM_LANE + lane, 4);
          end
          lane_route[lane] = item.route;
          lane_token[lane] = item.token;
          lane_expert0[lane] = item.expert0;
          lane_expert1[lane] = item.expert1;
          lane_gate0[lane] = item.gate0;
          lane_gate1[lane] = item.gate1;
          if (item.strip == ROUTING) begin
            lane_data[lane] = junk_data();
          end else begin
            lane_data[lane] = strip_data(int'(item.block), int'(item.strip), int'(item.position));
          end
        end
      end
      lane_valid[lane] = lane_presenting[lane];

      if (lane_presenting[lane] && ready) begin
        item = lane_beat[lane];
        lane_presenting[lane] = 0;
        lane_taken[lane]++;
        lane_taken_since_reset[lane] = 1;
        last_progress_cycle = cycle;
        strip = int'(item.global_strip);
        if (item.strip == ROUTING) begin
          block_routing_taken[int'(item.block)]++;
        end else begin
          if (strip_first_beat_cycle[strip] < 0) begin
            strip_first_beat_cycle[strip] = cycle;
          end
          strip_last_beat_cycle[strip] = cycle;
          strip_beat_cycle[strip][int'(item.position)] = cycle;
          strip_beats_taken[strip]++;
        end
      end
    endfunction

    function void read_step(input bit reset_now);
      response_t item;
      bit ready;
      ready = rd_req_ready;

      if (reset_now) begin
        rd_req_valid = reset_traffic;
        rd_req_op = OP_TABLE;
        if (reset_request_cycle >= 0) begin
          rd_req_valid = cycle == core_reset_begin + reset_request_cycle;
          rd_req_op = reset_request_op;
        end
        rd_req_row = 6'(next_random(RANDOM_JUNK));
        if (rd_req_valid && ready) begin
          if (reset_request_cycle >= 0) begin
            reset_request_taken = 1;
          end
          item.due = 32'(cycle + READ_LATENCY);
          item.accepted = 32'(cycle);
          item.op = rd_req_op;
          item.row = 0;
          item.strip = 0;
          item.tolerant = 1'b1;
          expected.push_back(item);
        end
        return;
      end

      // The half that is ready holds the next strip in order, complete
      if (ready) begin
        if (read_strip >= strips_pushed) begin
          fail("rd_req_ready is high with no strip sent since reset");
        end else begin
          if (strip_ready_cycle[read_strip] < 0) begin
            strip_ready_cycle[read_strip] = cycle;
          end
          if (strip_beats_taken[read_strip] < TOKENS) begin
            fail($sformatf("rd_req_ready is high for strip %0d after only %0d of its beats", read_strip, strip_beats_taken[read_strip]));
          end
        end
      end

      if (!read_presenting) begin
        if (read_queue.size() == 0 && read_mode != READ_MANUAL && program_strip < strips_pushed) begin
          make_program(program_strip, read_mode);
          program_strip++;
        end
        if (read_queue.size() > 0) begin
          if (read_wait < int'(read_queue[0].gap)) begin
            read_wait++;
          end else begin
            read_request = read_queue.pop_front();
            read_presenting = 1;
            read_wait = 0;
          end
        end
      end
      rd_req_valid = read_presenting;
      rd_req_op = read_request.op;
      rd_req_row = read_request.row;

      if (read_presenting && ready) begin
        item.due = 32'(cycle + READ_LATENCY);
        item.accepted = 32'(cycle);
        item.op = read_request.op;
        item.row = read_request.row;
        item.strip = 16'(read_strip);
        item.tolerant = read_strip >= strips_pushed;
        expected.push_back(item);
        if (read_request.op == OP_ROW && !item.tolerant) begin
          add_probes(read_strip, int'(read_request.row));
        end
        if (read_request.op == OP_RELEASE) begin
          if (read_strip < strips_pushed) begin
            strip_release_cycle[read_strip] = cycle;
          end
          read_strip++;
        end
        read_presenting = 0;
        read_accept_cycle = cycle;
        last_progress_cycle = cycle;
      end
    endfunction

    // Each bank's part of a written slot, expected READ_LATENCY cycles after the request
    function void add_probes(input int strip, input int row);
      int block;
      logic [8:0] slot;
      probe_t probe;
      block = strip_block[strip];
      for (int bank = 0; bank < BANKS; bank++) begin
        slot = block_slot[block][row][bank];
        if (!slot[8] || inject_row[strip][bank] == row) begin
          continue;
        end
        probe.accepted = 32'(cycle);
        probe.bank = 3'(bank);
        probe.data = strip_data(block, strip_number[strip], int'(slot[6:0]));
        probes.push_back(probe);
      end
    endfunction

    // A bank's part found in another cycle near the due one gives that bank's
    // latency. The response check reports a part that is not found at all.
    function void probe_step();
      probe_t probe;
      int latency;
      int bank;
      int index;
      while (probes.size() > 0 && int'(probes[0].accepted) + READ_LATENCY + LATENCY_SEARCH <= cycle) begin
        probe = probes.pop_front();
        latency = -1;
        for (int offset = READ_LATENCY - LATENCY_SEARCH; offset <= READ_LATENCY + LATENCY_SEARCH; offset++) begin
          index = (int'(probe.accepted) + offset) % HISTORY;
          if (valid_history[index] && data_history[index][256*int'(probe.bank) +: 256] == probe.data) begin
            if (latency < 0 || offset == READ_LATENCY) begin
              latency = offset;
            end
          end
        end
        if (latency < 0) begin
          continue;
        end
        bank = int'(probe.bank);
        if (bank_probes[bank] == 0 || latency < bank_latency_low[bank]) begin
          bank_latency_low[bank] = latency;
        end
        if (bank_probes[bank] == 0 || latency > bank_latency_high[bank]) begin
          bank_latency_high[bank] = latency;
        end
        bank_probes[bank]++;
        if (latency != READ_LATENCY) begin
          fail($sformatf("bank %0d answered the row read of cycle %0d after %0d cycles, not %0d", bank, probe.accepted, latency, READ_LATENCY));
        end
      end
    endfunction

    // Latency common to every bank, as the figure gives it
    function int bank_latency();
      int latency;
      latency = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_probes[bank] == 0) begin
          fail($sformatf("no row read showed bank %0d's latency", bank));
          continue;
        end
        if (bank_latency_low[bank] != bank_latency_high[bank] || (latency > 0 && bank_latency_high[bank] != latency)) begin
          fail($sformatf("bank %0d answered after %0d to %0d cycles, other banks after %0d", bank, bank_latency_low[bank], bank_latency_high[bank], latency));
        end
        latency = bank_latency_high[bank] > latency ? bank_latency_high[bank] : latency;
      end
      return latency;
    endfunction

    function void response_step();
      response_t item;
      while (expected.size() > 0 && int'(expected[0].due) < cycle) begin
        item = expected.pop_front();
        if (!item.tolerant) begin
          fail($sformatf("no response to the %s request of cycle %0d", op_name(item.op), item.accepted));
        end
      end
      if (expected.size() > 0 && int'(expected[0].due) == cycle) begin
        item = expected.pop_front();
        if (!rd_valid) begin
          if (!item.tolerant) begin
            fail($sformatf("no response in cycle %0d to the %s request of cycle %0d", cycle, op_name(item.op), item.accepted));
          end
        end else begin
          if (!latency_seen && !item.tolerant) begin
            measured_latency = cycle - int'(item.accepted);
            latency_seen = 1;
          end
          if (!item.tolerant) begin
            check_response(item);
            responses_checked++;
          end
        end
      end else if (rd_valid) begin
        fail($sformatf("rd_valid in cycle %0d answers no request accepted %0d cycles before", cycle, READ_LATENCY));
      end
    endfunction

    function void core_step();
      bit reset_now;
      bit quiet_window;

      // Reset pin for this cycle
      reset_now = cycle >= core_reset_begin && cycle < core_reset_finish;
      if (reset_now && !core_reset_low) begin
        flush_for_core_reset();
      end
      if (!reset_now && core_reset_low) begin
        core_resets_ended++;
        core_reset_rise_ns = $realtime;
        note("core reset ends");
      end
      core_reset_low = reset_now;
      rst_n = !reset_now;

      // Ports quiet while the reset acts
      quiet_window = cycle >= core_reset_begin + CORE_QUIET_FROM && cycle < core_reset_finish + core_quiet_after;
      if (quiet_window && (lane_ready[0] || lane_ready[1] || rd_req_ready || rd_valid)) begin
        fail($sformatf("ready or rd_valid high %0d cycles after rst_n fell (lane0 %0d lane1 %0d rd_req %0d rd_valid %0d)",
                       cycle - core_reset_begin, lane_ready[0], lane_ready[1], rd_req_ready, rd_valid));
      end
      if (cycle == core_reset_finish + LANE_READY_AGAIN) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (!lane_ready[lane] && !lane_taken_since_reset[lane]) begin
            fail($sformatf("lane%0d_ready still low %0d cycles after rst_n rose", lane, LANE_READY_AGAIN));
          end
        end
      end
      if (idle_checks && cycle > core_reset_finish + LANE_READY_AGAIN && (!lane_ready[0] || !lane_ready[1])) begin
        fail("a lane is not ready while the block is idle");
      end

      // Scan outputs are held at 0 in func mode
      if (cycle >= CORE_QUIET_FROM) begin
        if (scan_out != '0) begin
          fail($sformatf("scan_out is %h with scan_en low", scan_out));
        end
      end

      // Port history
      for (int lane = 0; lane < 2; lane++) begin
        ready_log[lane].push_back(lane_ready[lane]);
      end
      data_history[cycle % HISTORY] = rd_data;
      valid_history[cycle % HISTORY] = rd_valid;
      probe_step();

      // Responses first, then this cycle's transfers
      if (cycle >= CORE_QUIET_FROM) begin
        response_step();
      end
      for (int lane = 0; lane < 2; lane++) begin
        lane_step(lane, reset_now);
        valid_log[lane].push_back(lane_valid[lane]);
      end
      read_step(reset_now);

      if (cycle >= watchdog_cycles && !finished) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle));
        finish_run();
      end
    endfunction


    function void core_edge();
      cycle++;
      core_step();
    endfunction

    function void register_edge();
      reg_cycle++;
      register_step();
    endfunction


    // ------------------------------------------------------------------
    // Register clock domain: a registered four-phase master

    function void register_step();
      bit reset_now;
      bit ack;
      logic [31:0] rdata;

      reset_now = reg_cycle >= reg_reset_begin && reg_cycle < reg_reset_finish;
      reg_rst_n = !reset_now;
      ack = reg_ack;
      rdata = reg_rdata;

      if (reg_cycle >= reg_reset_begin + REG_ACK_QUIET_FROM && reg_cycle < reg_reset_finish + REG_ACK_QUIET_AFTER && ack) begin
        fail($sformatf("reg_ack high %0d reg_clk cycles after reg_rst_n fell", reg_cycle - reg_reset_begin));
      end

      if (reset_now) begin
        if (master_state != MASTER_IDLE) begin
          command_aborted = 1;
          command_done = 1;
          master_state = MASTER_IDLE;
        end
        reg_req = 0;
        master_ack_last = ack;
        master_req_last = 0;
        master_rdata_last = rdata;
        return;
      end

      // Four-phase rules at the port
      if (reg_cycle >= reg_reset_finish + REG_ACK_QUIET_AFTER) begin
        if (ack && !master_ack_last && !master_req_last) begin
          fail("reg_ack rose without a request");
        end
        if (!ack && master_ack_last && master_req_last) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
      if (ack && !master_ack_last) begin
        command_ack_ns = $realtime;
      end
      if (core_reset_low || cycle < core_reset_finish + LANE_READY_AGAIN) begin
        command_exempt = 1;
      end

      // Master, reacting one cycle after what it sampled
      if (master_state == MASTER_WAIT_ACK) begin
        if (master_ack_last) begin
          command_result = master_rdata_last;
          if (reg_cycle - 1 - master_start_cycle > REG_ACK_LIMIT && !command_exempt) begin
            fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req", reg_cycle - 1 - master_start_cycle));
          end
          reg_req = 0;
          master_drop_cycle = reg_cycle;
          master_state = MASTER_WAIT_LOW;
        end else if (reg_cycle - master_start_cycle > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for the access to %h", command_address));
          reg_req = 0;
          command_aborted = 1;
          command_done = 1;
          master_state = MASTER_IDLE;
        end
      end else if (master_state == MASTER_WAIT_LOW) begin
        if (!master_ack_last) begin
          if (reg_cycle - 1 - master_drop_cycle > REG_ACK_LIMIT && !command_exempt) begin
            fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req", reg_cycle - 1 - master_drop_cycle));
          end
          command_done = 1;
          register_transfers++;
          master_state = MASTER_IDLE;
        end else if (!command_write && master_rdata_last != command_result) begin
          fail("reg_rdata changed while reg_ack was high");
        end else if (reg_cycle - master_drop_cycle > REG_TIMEOUT) begin
          fail("reg_ack stays high after reg_req fell");
          command_done = 1;
          master_state = MASTER_IDLE;
        end
      end

      if (master_state == MASTER_IDLE && command_pending && core_resets_ended >= command_after_resets) begin
        command_pending = 0;
        command_exempt = 0;
        reg_req = 1;
        reg_write = command_write;
        reg_addr = command_address;
        reg_wdata = command_data;
        master_start_cycle = reg_cycle;
        master_state = MASTER_WAIT_ACK;
        if (reg_reset_offset > 0) begin
          reg_reset_begin = reg_cycle + reg_reset_offset;
          reg_reset_finish = reg_reset_begin + reg_reset_length;
          reg_reset_offset = 0;
        end
      end

      master_ack_last = ack;
      master_req_last = reg_req;
      master_rdata_last = rdata;
    endfunction

    // ------------------------------------------------------------------
    // Sequencer helpers, run at the rising edge of clk

    task wait_cycles(input int count);
      repeat (count) @(clock_rise);
    endtask

    function bit lanes_idle();
      return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_presenting[0] && !lane_presenting[1];
    endfunction

    task wait_lanes_idle();
      while (!lanes_idle() && !finished) begin
        @(clock_rise);
      end
    endtask

    task wait_quiet();
      last_progress_cycle = cycle;
      while (!finished && !(lanes_idle() && read_strip >= strips_pushed && read_queue.size() == 0 &&
                            !read_presenting && expected.size() == 0 && master_state == MASTER_IDLE && !command_pending)) begin
        if (cycle - last_progress_cycle > 4000) begin
          fail($sformatf("traffic stopped: beats waiting %0d and %0d, lanes ready %0d%0d, strip %0d of %0d being read, rd_req_ready %0d, %0d responses due",
                         lane_queue[0].size() + lane_presenting[0], lane_queue[1].size() + lane_presenting[1], lane_ready[0], lane_ready[1],
                         read_strip, strips_pushed, rd_req_ready, expected.size()));
          finish_run();
        end
        @(clock_rise);
      end
      wait_cycles(12);
    endtask

    task wait_read_done();
      while (!finished && !(read_queue.size() == 0 && !read_presenting && expected.size() == 0)) begin
        @(clock_rise);
      end
    endtask

    task wait_landed(input int strip);
      int start;
      start = cycle;
      while (!finished && strip_ready_cycle[strip] < 0) begin
        if (cycle - start > 5000) begin
          fail($sformatf("strip %0d never became readable", strip));
          finish_run();
        end
        @(clock_rise);
      end
    endtask

    // A register write requested after this returns applies to the next block
    task wait_block_started(input int block);
      while (!finished && (block_first_strip[block] < 0 || strip_beats_taken[block_first_strip[block]] < 1)) begin
        @(clock_rise);
      end
    endtask

    task schedule_core_reset(input int length, input bit traffic);
      schedule_core_reset_after(1, length, traffic);
    endtask

    // rst_n falls in the cycle that is delay cycles after the present one
    task schedule_core_reset_after(input int delay, input int length, input bit traffic);
      reset_traffic = traffic;
      core_reset_begin = cycle + delay;
      core_reset_finish = core_reset_begin + length;
      while (!finished && cycle < core_reset_begin) begin
        @(clock_rise);
      end
    endtask

    task wait_core_reset_over();
      while (!finished && cycle < core_reset_finish + LANE_READY_AGAIN) begin
        @(clock_rise);
      end
    endtask

    task schedule_reg_reset(input int delay, input int length);
      reg_reset_begin = reg_cycle + delay;
      reg_reset_finish = reg_reset_begin + length;
    endtask

    task wait_reg_reset_over();
      while (!finished && reg_cycle < reg_reset_finish + REG_ACK_QUIET_AFTER) begin
        @(clock_rise);
      end
    endtask

    // ------------------------------------------------------------------
    // Register accesses

    task register_access(input bit write, input int address, input logic [31:0] data, input int after_resets,
                                   output logic [31:0] result, output bit aborted, output bit core_reset);
      while (!finished && (command_pending || master_state != MASTER_IDLE)) begin
        @(clock_rise);
      end
      command_write = write;
      command_address = 6'(address);
      command_data = data;
      command_after_resets = after_resets;
      command_done = 0;
      command_aborted = 0;
      command_core_reset = 0;
      command_consumed = 0;
      command_pending = 1;
      while (!finished && !command_done) begin
        @(clock_rise);
      end
      result = command_result;
      aborted = command_aborted;
      core_reset = command_core_reset;
      command_consumed = 1;
    endtask

    task write_register(input int address, input logic [31:0] data);
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      logic [31:0] previous_value;
      previous_value = model_register[address];
      register_access(1, address, data, 0, result, aborted, core_reset);
      if (aborted) begin
        model_write(address, data);
        model_alternative[address] = previous_value;
        model_has_alternative[address] = 1;
      end else if (core_reset) begin
        model_write(address, data);
        model_alternative[address] = reset_value(address);
        model_has_alternative[address] = 1;
      end else begin
        model_write(address, data);
      end
    endtask

    // Returns 0 when a register-port reset cut the access
    task check_register_masked(input int address, input logic [31:0] expected_value, input logic [31:0] mask, input int after_resets, output bit done);
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      bit match;
      bit settled;
      logic [31:0] want;
      want = expected_value;
      register_access(0, address, 0, after_resets, result, aborted, core_reset);
      done = !aborted;
      if (aborted) begin
        return;
      end

      // The model may have been reset while the access was open
      if (address != ADDRESS_STATUS) begin
        want = model_register[address];
      end

      // A value read before a core reset settles nothing
      match = (result & mask) == (want & mask);
      settled = match;
      if (!match && model_has_alternative[address] && (result & mask) == (model_alternative[address] & mask)) begin
        match = 1;
        settled = 1;
      end
      if (!match && core_reset && (result & mask) == (model_before_reset[address] & mask)) begin
        match = 1;
      end
      if (!match) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, result, want, mask));
      end else if (settled && address != ADDRESS_STATUS) begin
        model_register[address] = result;
        model_has_alternative[address] = 0;
      end
    endtask

    task check_register(input int address);
      bit done;
      check_register_masked(address, model_register[address], 32'hFFFF_FFFF, 0, done);
    endtask

    task check_status(input logic [31:0] want, input logic [31:0] mask);
      bit done;
      check_register_masked(ADDRESS_STATUS, want, mask, 0, done);
    endtask

    task check_all_registers();
      for (int address = 0; address < 64; address++) begin
        if (address == ADDRESS_STATUS) begin
          continue;
        end
        check_register(address);
      end
    endtask

    task check_counts();
      check_register(ADDRESS_ECC_COUNT);
      check_register(ADDRESS_PROTOCOL_ERROR);
      for (int expert = 0; expert < EXPERTS; expert++) begin
        check_register(ADDRESS_DROP_COUNT + expert);
      end
    endtask

    task write_capacities(input int values [EXPERTS]);
      logic [31:0] word;
      for (int register = 0; register < 8; register++) begin
        for (int field = 0; field < 4; field++) begin
          word[8*field +: 8] = 8'(values[4 * register + field]);
        end
        write_register(ADDRESS_CAPACITY + register, word);
      end
    endtask

    task write_default_configuration();
      write_register(ADDRESS_EXPERT_ENABLE, 32'hFFFF_FFFF);
      for (int register = 0; register < 8; register++) begin
        write_register(ADDRESS_CAPACITY + register, 32'h8080_8080);
      end
    endtask

    task write_case_configuration();
      write_register(ADDRESS_EXPERT_ENABLE, case_words[2]);
      for (int register = 0; register < 8; register++) begin
        write_register(ADDRESS_CAPACITY + register, case_words[3 + register]);
      end
    endtask

    function logic [31:0] inject_word(input int bank, input bit map, input bit two, input int bit0, input int bit1);
      return {8'd0, 9'(bit1), 9'(bit0), two, map, 3'(bank), 1'b1};
    endfunction

    // Arms a bank and checks that the arm bit has cleared itself
    task arm_injection(input int bank, input bit map, input bit two, input int bit0, input int bit1);
      write_register(ADDRESS_ECC_INJECT, inject_word(bank, map, two, bit0, bit1));
      check_register(ADDRESS_ECC_INJECT);
    endtask

    // Injection sweep, one plan per bank and strip. Every index of the data
    // code word is bit1 once, with bit0 at another index of the same word, so
    // that each index is also bit0 once and stays latched in the bank for the
    // later clean writes. Data bits alternate between a double and a single
    // error, and each check bit pairs with its word's last check bit. Then come
    // every map index as a single error and the map's check bits in pairs.
    localparam int SWEEP_DATA = 256;
    localparam int SWEEP_CHECK = 32;
    localparam int SWEEP_MAP = 64;
    localparam int SWEEP_MAP_CHECK = 6;
    localparam int SWEEP_PLANS = SWEEP_DATA + SWEEP_CHECK + SWEEP_MAP + SWEEP_MAP_CHECK;

    function logic [31:0] sweep_plan(input int bank, input int number);
      int word;
      int check;

      if (number < SWEEP_DATA) begin
        word = number / 64;
        return inject_word(bank, 0, number % 2 == 0, 64 * word + (number + 1 + 7 * word) % 64, number);
      end
      number -= SWEEP_DATA;

      if (number < SWEEP_CHECK) begin
        word = number / 8;
        check = number % 8;
        return inject_word(bank, 0, 1, 256 + 8 * word + (check == 7 ? 0 : 7), 256 + 8 * word + check);
      end
      number -= SWEEP_CHECK;

      // Map indices are taken modulo 64, so the upper index bits vary too
      if (number < SWEEP_MAP) begin
        return inject_word(bank, 1, 0, number + 64 * (number % 8), (number + 29) % 64 + 64 * ((number + 3) % 8));
      end
      number -= SWEEP_MAP;

      return inject_word(bank, 1, 1, 63, 57 + number);
    endfunction

    // Bank b's first write is expert b's rank b, so the eight first writes of a
    // strip lie in eight different rows and each row's count shows its own bank.
    // Expert 31 is disabled and soaks up the second assignments.
    function void routing_first_writes(input int block);
      int position;
      int first;
      int second;
      position = 0;
      for (int expert = 0; expert < BANKS; expert++) begin
        for (int rank = 0; rank <= expert; rank++) begin
          set_pair(block, position, expert, EXPERTS - 1);
          position++;
        end
      end
      for (; position < TOKENS; position++) begin
        first = random_below(RANDOM_SEQUENCE, EXPERTS - 1);
        second = random_below(RANDOM_SEQUENCE, EXPERTS - 2);
        if (second >= first) begin
          second++;
        end
        set_pair(block, position, first, second);
      end
    endfunction

    task injection_sweep(input int previous);
      int block;
      int rows [BANKS];

      wait_block_started(previous);
      write_register(ADDRESS_EXPERT_ENABLE, ~(32'h1 << (EXPERTS - 1)));
      block = new_block();
      routing_first_writes(block);
      build_block(block);
      for (int bank = 0; bank < BANKS; bank++) begin
        rows[bank] = block_first_write[block][bank];
        for (int other = 0; other < bank; other++) begin
          if (rows[other] == rows[bank]) begin
            fail($sformatf("bench error: banks %0d and %0d write first into the same row", other, bank));
          end
        end
      end
      push_routing(block);

      for (int round = 0; round < SWEEP_PLANS; round++) begin
        wait_landed(strips_pushed - 1);
        for (int bank = 0; bank < BANKS; bank++) begin
          write_register(ADDRESS_ECC_INJECT, sweep_plan(bank, (round + 45 * bank) % SWEEP_PLANS));
        end
        push_strip(block);
      end
    endtask

    // ------------------------------------------------------------------
    // Runs

    task run_workload();
      int block;
      int first;
      int last;
      int total;
      int latency;
      read_mode = READ_ALL;
      for (int index = 0; index < 4; index++) begin
        block = new_block();
        routing_uniform(block);
        push_block(block, 8);
        workload_blocks[index] = block;
      end

      // Counts stay zero through the run
      wait_block_started(workload_blocks[3]);
      check_register(ADDRESS_PROTOCOL_ERROR);
      check_register(ADDRESS_ECC_COUNT);
      check_register(ADDRESS_DROP_COUNT + random_below(RANDOM_SEQUENCE, EXPERTS));
      wait_quiet();
      check_status(32'h0, 32'h3F);

      total = 0;
      for (int index = 0; index < 4; index++) begin
        block = workload_blocks[index];
        first = strip_first_beat_cycle[block_first_strip[block]];
        last = strip_ready_cycle[block_first_strip[block] + block_strips[block] - 1];
        $display("block %0d: strips %0d, first strip beat in cycle %0d, last half ready in cycle %0d", index, block_strips[block], first, last);
        total += last - first;
      end
      $display("FIGURE strip_cycles %0.2f", real'(total) / 32.0);

      // Rows by bank, tables and releases alike
      latency = bank_latency();
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("bank %0d: read latency %0d over %0d slots", bank, bank_latency_high[bank], bank_probes[bank]);
      end
      if (measured_latency != latency) begin
        fail($sformatf("the first response came %0d cycles after its request, the banks' rows after %0d", measured_latency, latency));
      end
      $display("FIGURE read_latency %0d", latency);
    endtask

    task run_idle();
      read_mode = READ_MANUAL;
      idle_checks = 1;
      wait_cycles(3000);
      idle_checks = 0;
      check_status(32'h10, 32'h3F);
    endtask

    task run_same_expert();
      int paired;
      int shifted;
      int strip;
      beat_t item;
      int lockstep;
      int span;
      read_mode = READ_USED;

      // Every token on experts 0 and 1, so each pointer advances by two a cycle
      paired = new_block();
      for (int position = 0; position < TOKENS; position++) begin
        if (chance(RANDOM_SEQUENCE, 50)) begin
          set_pair(paired, position, 0, 1);
        end else begin
          set_pair(paired, position, 1, 0);
        end
      end
      push_block(paired, 4);

      // The same routing with lane 1 three cycles late at beat 48 of every strip,
      // so that each strip ends on pairs of lane 1 beat i with lane 0 beat i + 1
      // and the accept rule runs on the copies of that order. No bank takes more
      // than two writes in four cycles, so the landing check expects each half to
      // be readable 9 cycles after lane 1's last beat.
      shifted = new_block();
      for (int position = 0; position < TOKENS; position++) begin
        set_pair(shifted, position, int'(block_expert0[paired][position]), int'(block_expert1[paired][position]));
      end
      build_block(shifted);
      push_routing(shifted);
      for (int number = 0; number < 4; number++) begin
        strip = new_strip(shifted) - block_first_strip[shifted];
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int lane = 0; lane < 2; lane++) begin
            item = strip_beat(shifted, strip, lane, beat);
            if (lane == 1 && beat == 48) begin
              item.gap = 3;
            end
            lane_queue[lane].push_back(item);
          end
        end
      end

      // Four writes into one bank in every other token pair, however the lanes
      // pair up. Experts 3, 9, 14 and 20 share a rank in each group of four tokens,
      // and experts 26 and 31 run one rank ahead, so a bank that took two writes
      // in one cycle takes four more in the next and fills its queue to the depth
      // of 5. Splitting those pairs would cost about 32 cycles a strip.
      lockstep = new_block();
      for (int period = 0; period < TOKENS / 4; period++) begin
        set_pair(lockstep, 4 * period, 3, 9);
        set_pair(lockstep, 4 * period + 1, 14, 20);
        if (period == 0) begin
          set_pair(lockstep, 4 * period + 2, 26, 31);
        end else begin
          set_pair(lockstep, 4 * period + 2, 1, 17);
        end
        set_pair(lockstep, 4 * period + 3, 26, 31);
      end
      push_block(lockstep, 4);

      // The reference model's one-expert case: expert 17 in every token
      if (load_case("one_expert")) begin
        wait_block_started(lockstep);
        write_case_configuration();
        begin
          int block;
          block = new_block();
          case_routing(block);
          build_block(block);
          compare_case("one_expert", block);
          push_routing(block);
          for (int strip = 0; strip < int'(case_words[1]); strip++) begin
            push_strip(block);
          end
        end
      end

      // One expert in the first slot of every token, then pairs of equal tokens
      begin
        int block;
        int first;
        int second;
        block = new_block();
        for (int position = 0; position < TOKENS; position++) begin
          second = random_below(RANDOM_SEQUENCE, EXPERTS - 1);
          set_pair(block, position, 7, second >= 7 ? second + 1 : second);
        end
        push_block(block, 2);

        block = new_block();
        for (int position = 0; position < TOKENS; position += 2) begin
          first = random_below(RANDOM_SEQUENCE, EXPERTS);
          second = (first + 1 + random_below(RANDOM_SEQUENCE, EXPERTS - 1)) % EXPERTS;
          set_pair(block, position, first, second);
          set_pair(block, position + 1, first, second);
        end
        push_block(block, 2);

        block = new_block();
        routing_uniform(block);
        add_duplicates(block, 20);
        push_block(block, 2);
      end
      wait_quiet();

      // The lanes carry one beat each a cycle, so a strip takes 64 cycles when
      // both pointers advance by two; by one it would take 128.
      for (int strip = 1; strip < 4; strip++) begin
        span = strip_last_beat_cycle[block_first_strip[paired] + strip] - strip_first_beat_cycle[block_first_strip[paired] + strip] + 1;
        $display("strip %0d on experts 0 and 1: %0d cycles", strip, span);
        if (span > BEATS + 4) begin
          fail($sformatf("strip %0d with every token on experts 0 and 1 took %0d cycles, so a pointer did not advance by two", strip, span));
        end
      end

      // The accept rule takes both tokens whenever a bank has room for four
      for (int strip = 0; strip < 4; strip++) begin
        span = strip_last_beat_cycle[block_first_strip[lockstep] + strip] - strip_first_beat_cycle[block_first_strip[lockstep] + strip] + 1;
        $display("strip %0d with four writes a cycle in one bank: %0d cycles", strip, span);
        if (span > BEATS + 4) begin
          fail($sformatf("strip %0d with four writes a cycle in one bank took %0d cycles, so a token pair with room was split", strip, span));
        end
      end

      // In both blocks the reader is done with a half long before its refill,
      // so each lane takes one beat a cycle. The one exception is lane 0 at a
      // strip start: when the previous strip's last token is ranked alone, the
      // new strip's first token waits a cycle, and lane 0 stalls once.
      for (int index = 1; index < 8; index++) begin
        strip = index < 4 ? block_first_strip[paired] + index : block_first_strip[lockstep] + index - 4;
        for (int lane = 0; lane < 2; lane++) begin
          span = strip_beat_cycle[strip][TOKENS - 2 + lane] - strip_beat_cycle[strip][lane] + 1;
          if (span > BEATS + 1 - lane) begin
            fail($sformatf("lane%0d took the 64 beats of strip %0d in %0d cycles, not one a cycle", lane, strip, span));
          end
        end
      end
      check_counts();
      check_status(32'h0, 32'h3F);
    endtask

    // Sends one case file's block after the previous block has started
    task send_case(input string name, input int previous);
      int block;
      if (!load_case(name)) begin
        return;
      end
      if (previous >= 0) begin
        wait_block_started(previous);
      end
      write_case_configuration();
      block = new_block();
      case_routing(block);
      build_block(block);
      compare_case(name, block);
      push_routing(block);
      for (int strip = 0; strip < int'(case_words[1]); strip++) begin
        push_strip(block);
      end
      note($sformatf("case %s sent as block %0d", name, block));
    endtask

    task run_capacity();
      int block;
      int previous;
      int values [EXPERTS];
      int choices [14];
      int cleared;
      logic [31:0] result;
      logic [31:0] capacity_word;
      bit aborted;
      bit core_reset;
      read_mode = READ_ALL;
      choices = '{0, 1, 7, 8, 9, 15, 16, 17, 100, 127, 128, 129, 200, 255};

      send_case("worked_example", -1);
      previous = blocks_made - 1;
      send_case("capacity_zero", previous);
      previous = blocks_made - 1;
      send_case("worst_padding", previous);
      previous = blocks_made - 1;

      // All assignments on two experts
      wait_block_started(previous);
      write_default_configuration();
      block = new_block();
      for (int position = 0; position < TOKENS; position++) begin
        set_pair(block, position, 5, 9);
      end
      push_block(block, 1);
      previous = block;

      // All on one expert, the second named twice
      block = new_block();
      for (int position = 0; position < TOKENS; position++) begin
        set_pair(block, position, 12, 12);
      end
      push_block(block, 1);
      previous = block;

      // Every expert named eight times and clipped to a small count, so that each
      // pointer starts a strip with only 1 to 6 places left. The two tokens of
      // each lane beat name the same two experts, so each expert first comes as
      // a pair that takes two ranks in one cycle. The first token pair of the
      // i-th block names experts 2i and 2i+1, clipped to 3, so each expert steps
      // by two right after a pointer reload.
      for (int index = 0; index < EXPERTS / 2; index++) begin
        wait_block_started(previous);
        for (int expert = 0; expert < EXPERTS; expert++) begin
          values[expert] = expert / 2 == index ? 3 : 1 + index % 6;
        end
        write_capacities(values);
        block = new_block();
        for (int position = 0; position < TOKENS; position++) begin
          set_pair(block, position, (position / 2 * 2 + 2 * index) % EXPERTS, (position / 2 * 2 + 2 * index + 1) % EXPERTS);
        end
        push_block(block, 2);
        previous = block;
      end

      // Experts 2i and 2i+1 take every token of the i-th block and are clipped
      // at 127 - (e mod 8), so each capacity bit from 8 to 64 limits a clipped
      // count. Only those two experts have assignments, so the next CAPACITY
      // register can be written while earlier blocks are still in flight.
      wait_block_started(previous);
      for (int index = 0; index < EXPERTS / 2; index++) begin
        if (index % 2 == 0) begin
          for (int field = 0; field < 4; field++) begin
            capacity_word[8*field +: 8] = 8'(127 - (2 * index + field) % 8);
          end
          write_register(ADDRESS_CAPACITY + index / 2, capacity_word);
        end
        block = new_block();
        for (int position = 0; position < TOKENS; position++) begin
          set_pair(block, position, 2 * index + position % 2, 2 * index + 1 - position % 2);
        end
        push_block(block, 1);
        previous = block;
      end

      // Every expert disabled
      wait_block_started(previous);
      write_register(ADDRESS_EXPERT_ENABLE, 32'h0);
      block = new_block();
      routing_uniform(block);
      push_block(block, 1);
      previous = block;

      // Mixed capacities and enables on skewed routing
      wait_block_started(previous);
      for (int expert = 0; expert < EXPERTS; expert++) begin
        values[expert] = choices[random_below(RANDOM_SEQUENCE, 14)];
      end
      write_capacities(values);
      write_register(ADDRESS_EXPERT_ENABLE, ~(32'h1 << random_below(RANDOM_SEQUENCE, EXPERTS)) & ~(32'h1 << random_below(RANDOM_SEQUENCE, EXPERTS)));
      block = new_block();
      routing_skewed(block);
      push_block(block, 2);
      previous = block;

      // The reference model's mixed case, with a drop count cleared close to its scan
      send_case("capacity_mixed", previous);
      block = blocks_made - 1;
      cleared = -1;
      for (int expert = 0; expert < EXPERTS; expert++) begin
        if (block_drops[block][expert] != 0 && model_register[ADDRESS_DROP_COUNT + expert] != 32'(block_drops[block][expert])) begin
          cleared = expert;
        end
      end
      // The clear reaches the core about 20 cycles after the request, near the scan
      while (!finished && block_routing_taken[block] < 2 * BEATS - 44) begin
        @(clock_rise);
      end
      if (cleared >= 0) begin
        register_access(1, ADDRESS_DROP_COUNT + cleared, 32'hFFFF_FFFF, 0, result, aborted, core_reset);
        model_register[ADDRESS_DROP_COUNT + cleared] = 32'(block_drops[block][cleared]);
        model_alternative[ADDRESS_DROP_COUNT + cleared] = 0;
        model_has_alternative[ADDRESS_DROP_COUNT + cleared] = 1;
      end

      wait_quiet();
      check_counts();
      check_status(32'h0, 32'h3F);
    endtask

    task run_ecc();
      int block;
      int strip;
      int word;
      int first;
      int second;
      int map_first;
      int map_second;
      read_mode = READ_ALL;
      block = new_block();
      routing_uniform(block);
      build_block(block);
      push_routing(block);
      push_strip(block);

      for (int number = 1; number < 8; number++) begin
        wait_landed(strips_pushed - 1);
        word = random_below(RANDOM_SEQUENCE, 4);
        first = random_below(RANDOM_SEQUENCE, 64);
        second = (first + 1 + random_below(RANDOM_SEQUENCE, 63)) % 64;

        // Two map bits other than the valid bit, whose read-back the rule leaves open
        map_first = random_below(RANDOM_SEQUENCE, 63);
        map_first = map_first >= 24 ? map_first + 1 : map_first;
        map_second = map_first;
        while (map_second == map_first || map_second == 24) begin
          map_second = random_below(RANDOM_SEQUENCE, 64);
        end
        case (number)
          1: arm_injection(0, 0, 0, random_below(RANDOM_SEQUENCE, 256), 0);
          2: arm_injection(3, 0, 1, 64 * word + first, 64 * word + second);
          3: arm_injection(5, 1, 0, random_below(RANDOM_SEQUENCE, 64), 0);
          4: arm_injection(7, 1, 1, map_first, map_second);
          5: arm_injection(2, 0, 0, 256 + random_below(RANDOM_SEQUENCE, 32), 0);
          6: arm_injection(6, 0, 1, 64 * word + first, 64 * ((word + 1) % 4) + second);
          default: begin
            arm_injection(1, 0, 1, 64 * word + first, 256 + 8 * word + random_below(RANDOM_SEQUENCE, 8));
            arm_injection(4, 1, 0, 64 + random_below(RANDOM_SEQUENCE, 64), 0);
          end
        endcase
        push_strip(block);
      end

      // Arming twice, a write without the arm bit, and an index that flips nothing
      wait_landed(strips_pushed - 1);
      arm_injection(6, 0, 0, 10, 0);
      arm_injection(6, 0, 1, 130, 131);
      write_register(ADDRESS_ECC_INJECT, {8'd0, 9'd5, 9'd4, 1'b1, 1'b1, 3'd6, 1'b0});
      check_register(ADDRESS_ECC_INJECT);
      arm_injection(3, 0, 0, 300, 0);
      arm_injection(0, 1, 0, 24, 0);
      block = new_block();
      routing_uniform(block);
      push_block(block, 2);

      injection_sweep(block);

      wait_quiet();
      check_register(ADDRESS_ECC_COUNT);
      write_register(ADDRESS_ECC_COUNT, 32'h1234_5678);
      check_register(ADDRESS_ECC_COUNT);
      check_counts();
      check_status(32'h0, 32'h3F);
    endtask

    task run_registers();
      int block;
      int strip;
      int values [EXPERTS];
      logic [31:0] value;

      // Reset values of every address
      check_status(32'h10, 32'hFFFF_FFFF);
      check_all_registers();

      // Access types
      write_register(ADDRESS_EXPERT_ENABLE, next_random(RANDOM_SEQUENCE));
      check_register(ADDRESS_EXPERT_ENABLE);
      write_register(ADDRESS_EXPERT_ENABLE, 32'h0);
      check_register(ADDRESS_EXPERT_ENABLE);
      for (int register = 0; register < 8; register++) begin
        write_register(ADDRESS_CAPACITY + register, next_random(RANDOM_SEQUENCE));
      end
      for (int register = 0; register < 8; register++) begin
        check_register(ADDRESS_CAPACITY + register);
      end
      write_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFE);
      check_register(ADDRESS_ECC_INJECT);
      write_register(ADDRESS_ECC_INJECT, 32'h0);
      check_register(ADDRESS_ECC_INJECT);
      write_register(ADDRESS_STATUS, next_random(RANDOM_SEQUENCE));
      check_status(32'h10, 32'hFFFF_FFFF);
      write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
      check_register(ADDRESS_CONTROL);
      for (int address = 'h0E; address < ADDRESS_DROP_COUNT; address++) begin
        write_register(address, next_random(RANDOM_SEQUENCE));
        check_register(address);
      end
      write_register(ADDRESS_PROTOCOL_ERROR, 32'hFFFF_FFFF);
      write_register(ADDRESS_DROP_COUNT + 3, 32'hFFFF_FFFF);
      check_all_registers();

      // Traffic that drops, duplicates and corrects, with the half states on the way
      for (int expert = 0; expert < EXPERTS; expert++) begin
        values[expert] = expert < 8 ? 2 + expert : 128;
      end
      write_capacities(values);
      write_register(ADDRESS_EXPERT_ENABLE, ~32'h4000_0000);
      arm_injection(2, 0, 0, 17, 0);
      read_mode = READ_MANUAL;
      block = new_block();
      routing_uniform(block);
      add_duplicates(block, 8);
      build_block(block);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (beat == 10) begin
            wait_lanes_idle();
            wait_cycles(20);
            check_status(32'h10, 32'h3F);
          end
          lane_queue[lane].push_back(routing_beat(block, lane, beat));
        end
      end
      strip = new_strip(block) - block_first_strip[block];
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat == 20) begin
          wait_lanes_idle();
          wait_cycles(20);
          check_status(32'h01, 32'h3F);
        end
        for (int lane = 0; lane < 2; lane++) begin
          lane_queue[lane].push_back(strip_beat(block, strip, lane, beat));
        end
      end
      wait_landed(block_first_strip[block]);
      wait_cycles(20);
      check_status(32'h03, 32'h3F);
      strip = new_strip(block) - block_first_strip[block];
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat == 20) begin
          wait_lanes_idle();
          wait_cycles(20);
          check_status(32'h07, 32'h3F);
        end
        for (int lane = 0; lane < 2; lane++) begin
          lane_queue[lane].push_back(strip_beat(block, strip, lane, beat));
        end
      end
      wait_lanes_idle();
      wait_cycles(40);
      check_status(32'h0F, 32'h3F);

      // A strip sent while both halves are in READ waits for the release of the
      // older one, once for each half, and the reader stays one strip behind
      for (int number = 2; number < 4; number++) begin
        strip = new_strip(block);
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int lane = 0; lane < 2; lane++) begin
            lane_queue[lane].push_back(strip_beat(block, number, lane, beat));
          end
        end
        wait_cycles(200);
        check_status(32'h0F, 32'h3F);
        if (strip_beats_taken[strip] >= TOKENS) begin
          fail($sformatf("strip %0d was taken whole while both halves were in READ", strip));
        end
        make_program(strip - 2, READ_ALL);
        program_strip = strip - 1;
        wait_read_done();
        wait_lanes_idle();
        wait_cycles(40);
        check_status(32'h0F, 32'h3F);
      end
      for (int number = 2; number < 4; number++) begin
        make_program(block_first_strip[block] + number, READ_ALL);
        program_strip = block_first_strip[block] + number + 1;
        wait_read_done();
        wait_cycles(20);
        check_status(number == 2 ? 32'h0C : 32'h00, 32'h3F);
      end

      // Lane 0's routing beat after a strip starts the routing phase
      block = new_block();
      routing_uniform(block);
      add_duplicates(block, 5);
      build_block(block);
      lane_queue[0].push_back(routing_beat(block, 0, 0));
      wait_lanes_idle();
      wait_cycles(20);
      check_status(32'h10, 32'h3F);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (beat > 0 || lane > 0) begin
            lane_queue[lane].push_back(routing_beat(block, lane, beat));
          end
        end
      end
      push_strip(block);
      read_mode = READ_ALL;
      wait_quiet();
      check_counts();

      // Every expert named and disabled, so every drop count grows
      write_register(ADDRESS_EXPERT_ENABLE, 32'h0);
      block = new_block();
      for (int position = 0; position < TOKENS; position++) begin
        set_pair(block, position, position % EXPERTS, (position + 1 + position / EXPERTS) % EXPERTS);
      end
      push_block(block, 1);
      wait_quiet();
      write_register(ADDRESS_EXPERT_ENABLE, 32'hFFFF_FFFF);
      check_counts();

      // Each count clears by its own write, whatever the data, and the next keeps its value
      for (int expert = 0; expert < EXPERTS; expert++) begin
        write_register(ADDRESS_DROP_COUNT + expert, expert[0] ? 32'h0 : next_random(RANDOM_SEQUENCE));
        check_register(ADDRESS_DROP_COUNT + expert);
        if (expert + 1 < EXPERTS) begin
          check_register(ADDRESS_DROP_COUNT + expert + 1);
        end
      end
      write_register(ADDRESS_PROTOCOL_ERROR, 32'h0);
      write_register(ADDRESS_ECC_COUNT, 32'h8000_0001);
      check_counts();

      // CONTROL clears every count only with bit 0 set
      block = new_block();
      routing_uniform(block);
      add_duplicates(block, 10);
      push_block(block, 1);
      wait_quiet();
      write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
      check_counts();
      write_register(ADDRESS_CONTROL, 32'h1);
      check_counts();
      check_all_registers();
      check_status(32'h0, 32'h3F);
    endtask

    // A core reset at its minimum length in mid-traffic, with an access on every port in the first cycle after
    task core_reset_in_traffic();
      int block;
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      bit done;
      int after;
      int finish;

      read_mode = READ_ALL;
      for (int index = 0; index < 2; index++) begin
        block = new_block();
        routing_uniform(block);
        push_block(block, 3);
      end
      wait_cycles(150 + random_below(RANDOM_SEQUENCE, 500));
      after = core_resets_ended + 1;
      schedule_core_reset(CORE_RESET_CYCLES, 1);
      finish = core_reset_finish;
      block = new_block();
      routing_uniform(block);
      push_block(block, 2);

      // The register request waits for the reset's end and then goes out at once.
      // It writes ECC_INJECT without arming, because a capacity written now
      // would reach the new block's scan.
      register_access(1, ADDRESS_ECC_INJECT, 32'h00AB_CDE0, after, result, aborted, core_reset);
      if (aborted) begin
        fail("the register write after the core reset was not carried out");
      end
      model_write(ADDRESS_ECC_INJECT, 32'h00AB_CDE0);
      check_register(ADDRESS_ECC_INJECT);
      check_register(ADDRESS_CAPACITY + 2);
      check_register(ADDRESS_EXPERT_ENABLE);
      wait_quiet();
      if (!lane_taken_since_reset[0]) begin
        fail("no lane beat taken after the core reset");
      end
      check_counts();
    endtask

    // A register-port reset at its minimum length while traffic flows and a read is open
    task reg_reset_in_traffic();
      int block;
      bit done;
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      read_mode = READ_ALL;
      block = new_block();
      routing_uniform(block);
      push_block(block, 3);
      wait_cycles(100 + random_below(RANDOM_SEQUENCE, 300));
      reg_reset_length = REG_RESET_CYCLES;
      reg_reset_offset = 1 + random_below(RANDOM_SEQUENCE, 4);
      register_access(0, ADDRESS_CAPACITY + 2, 0, 0, result, aborted, core_reset);
      if (!aborted && result != model_register[ADDRESS_CAPACITY + 2]) begin
        fail($sformatf("read cut by a register-port reset returned %h", result));
      end
      check_register_masked(ADDRESS_CAPACITY + 2, model_register[ADDRESS_CAPACITY + 2], 32'hFFFF_FFFF, 0, done);
      if (!done) begin
        fail("the read in the first cycle after the register-port reset was cut");
      end
      check_register(ADDRESS_EXPERT_ENABLE);
      wait_quiet();
      check_counts();
    endtask

    // Both resets from a random point of traffic and of a register access
    task both_resets_in_traffic();
      int block;
      int core_length;
      int reg_length;
      int after;
      bit done;
      read_mode = READ_ALL;
      for (int index = 0; index < 2; index++) begin
        block = new_block();
        if (chance(RANDOM_SEQUENCE, 50)) begin
          routing_uniform(block);
        end else begin
          routing_skewed(block);
        end
        push_block(block, 2);
      end
      wait_cycles(50 + random_below(RANDOM_SEQUENCE, 700));
      fork
        begin
          logic [31:0] result;
          bit aborted;
          bit core_reset;
          register_access(0, ADDRESS_CAPACITY + random_below(RANDOM_SEQUENCE, 8), 0, 0, result, aborted, core_reset);
        end
        begin
          wait_cycles(random_below(RANDOM_SEQUENCE, 12));

          // The register-port reset starts up to 8 ns after the core's, so the
          // lengths keep both low together for more than 20 ns. Either may end first.
          core_length = 38 + random_below(RANDOM_SEQUENCE, 9);
          reg_length = 7 + random_below(RANDOM_SEQUENCE, 4);
          after = core_resets_ended + 1;
          schedule_reg_reset(1, reg_length);
          schedule_core_reset(core_length, chance(RANDOM_SEQUENCE, 50));
        end
      join
      block = new_block();
      routing_uniform(block);
      push_block(block, 2);
      wait_reg_reset_over();
      check_register_masked(ADDRESS_CAPACITY, 32'h8080_8080, 32'hFFFF_FFFF, after, done);
      check_all_registers();
      wait_quiet();
      check_counts();
    endtask

    // A core reset in each cycle of a read's flight, while the next strip is
    // half taken. The request is accepted in cycle t and rst_n falls in cycle
    // t + offset. At offset 0 the requests are the ones presented during the
    // reset itself. A response due before the ports go quiet may or may not
    // come. After the reset both halves are free, and a new block must start
    // every expert at rank 0.
    task reset_in_read_flight();
      int block;
      int strip;
      logic [1:0] op;
      for (int offset = 0; offset <= READ_LATENCY + 1; offset++) begin
        read_mode = READ_MANUAL;
        block = new_block();
        routing_uniform(block);
        push_block(block, 2);
        strip = block_first_strip[block];
        wait_landed(strip);
        while (!finished && strip_beats_taken[strip + 1] < 40 + 8 * offset) begin
          @(clock_rise);
        end
        if (offset == 0) begin
          schedule_core_reset(CORE_RESET_CYCLES, 1);
        end else begin
          op = offset % 2 == 0 ? OP_RELEASE : (offset % 3 == 0 ? OP_TABLE : OP_ROW);
          read_queue.push_back(make_request(op, random_below(RANDOM_SEQUENCE, block_used_rows[block])));
          schedule_core_reset_after(1 + offset, CORE_RESET_CYCLES, offset % 2 == 1);
          if (read_accept_cycle != core_reset_begin - offset) begin
            fail($sformatf("bench error: the %s request before the reset was accepted in cycle %0d", op_name(op), read_accept_cycle));
          end
        end
        wait_core_reset_over();
        check_status(32'h10, 32'h3F);

        read_mode = READ_ALL;
        block = new_block();
        routing_uniform(block);
        push_block(block, 1);
        wait_quiet();
      end

      // A row read, then a release, accepted in each cycle from the pin's fall
      // until the ready outputs fall, and lost with the reset. The one accepted
      // in the fourth cycle is still in the request register when the banks'
      // pin registers go low.
      for (int window = 0; window < 10; window++) begin
        read_mode = READ_MANUAL;
        block = new_block();
        routing_uniform(block);
        push_block(block, 2);
        strip = block_first_strip[block];
        wait_landed(strip);
        while (!finished && strip_beats_taken[strip + 1] < 40) begin
          @(clock_rise);
        end
        reset_request_op = window < 5 ? OP_ROW : OP_RELEASE;
        reset_request_cycle = window % 5;
        reset_request_taken = 0;
        schedule_core_reset(CORE_RESET_CYCLES, 0);
        wait_core_reset_over();
        if (!reset_request_taken) begin
          fail($sformatf("the %s request %0d cycles after rst_n fell was not accepted", op_name(reset_request_op), reset_request_cycle));
        end
        reset_request_cycle = -1;
        check_status(32'h10, 32'h3F);

        read_mode = READ_ALL;
        block = new_block();
        routing_uniform(block);
        push_block(block, 1);
        wait_quiet();
      end
    endtask

    // In test mode rst_n acts from the pin. The synchronizer is left out, so the
    // reset acts and ends sooner than in func. The interface fixes no cycle count
    // for that, and we check only that the ports are quiet while the pin is low
    // and that everything takes its reset value.
    task reset_in_test_mode();
      int block;
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      read_mode = READ_ALL;
      block = new_block();
      routing_uniform(block);
      push_block(block, 2);
      wait_block_started(block);
      write_register(ADDRESS_CAPACITY + 5, next_random(RANDOM_SEQUENCE));
      write_register(ADDRESS_EXPERT_ENABLE, ~32'h0000_0100);
      wait_cycles(random_below(RANDOM_SEQUENCE, 40));

      // Twice the minimum, so that the quiet check has cycles left in the pulse
      test_mode = 1'b1;
      wait_cycles(2);
      core_quiet_after = 0;
      schedule_core_reset(2 * CORE_RESET_CYCLES, 1);
      while (!finished && cycle < core_reset_finish + 4) begin
        @(clock_rise);
      end
      test_mode = 1'b0;
      wait_core_reset_over();
      core_quiet_after = CORE_QUIET_AFTER;

      check_status(32'h10, 32'hFFFF_FFFF);
      check_all_registers();
      block = new_block();
      routing_uniform(block);
      push_block(block, 1);

      // The register-port reset from its pin, one reg_clk cycle into a read.
      // reg_ack must stay low through the pulse, where a bridge left running
      // would answer the read.
      wait_cycles(2);
      test_mode = 1'b1;
      wait_cycles(2);
      reg_reset_length = 2 * REG_RESET_CYCLES;
      reg_reset_offset = 1;
      register_access(0, ADDRESS_CAPACITY + 1, 0, 0, result, aborted, core_reset);
      wait_reg_reset_over();
      test_mode = 1'b0;
      check_register(ADDRESS_CAPACITY + 1);
      wait_quiet();
      check_counts();
    endtask

    task run_resets();
      int values [EXPERTS];
      for (int expert = 0; expert < EXPERTS; expert++) begin
        values[expert] = 64 + random_below(RANDOM_SEQUENCE, 100);
      end
      write_capacities(values);
      write_register(ADDRESS_EXPERT_ENABLE, 32'hFFFF_FFFF);
      core_reset_in_traffic();
      write_capacities(values);
      reg_reset_in_traffic();
      for (int episode = 0; episode < 3; episode++) begin
        write_capacities(values);
        both_resets_in_traffic();
      end
      reset_in_read_flight();
      reset_in_test_mode();
      check_status(32'h0, 32'h3F);
    endtask

    // Measures one register access in clk cycles, from reg_req rising to the access's end
    task measure_access(input bit write, output int length);
      logic [31:0] result;
      bit aborted;
      bit core_reset;
      int start;
      start = -1;
      fork
        register_access(write, ADDRESS_CAPACITY + 3, 32'h1122_3344, 0, result, aborted, core_reset);
        begin
          while (!reg_req) begin
            @(clock_rise);
          end
          start = cycle;
        end
      join
      length = cycle - start;
      if (write) begin
        model_write(ADDRESS_CAPACITY + 3, 32'h1122_3344);
      end
    endtask

    task run_reset_handshake();
      int length;
      int reg_sweep;
      int reg_length;
      int start;
      bit done;
      logic [31:0] value;
      logic [31:0] result;
      bit aborted;
      bit core_reset;

      measure_access(1, length);
      measure_access(0, length);
      reg_sweep = int'(real'(length) * clk_period_ns / (2.0 * REG_HALF_NS)) + 3;
      $display("a register access takes %0d clk cycles", length);

      // A core reset in each cycle of a read, then of a write
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= length + 2; offset++) begin
          value = next_random(RANDOM_SEQUENCE);
          if (write == 0) begin
            write_register(ADDRESS_CAPACITY + 3, value);
          end
          fork
            begin
              if (write != 0) begin
                write_register(ADDRESS_CAPACITY + 3, value);
              end else begin
                check_register(ADDRESS_CAPACITY + 3);
              end
            end
            begin
              while (!reg_req) begin
                @(clock_rise);
              end
              wait_cycles(offset);
              schedule_core_reset(CORE_RESET_CYCLES, 0);
            end
          join
          wait_core_reset_over();
          check_register(ADDRESS_CAPACITY + 3);
        end
      end

      // A register-port reset in each reg_clk cycle of a write, then of a read, with traffic on the lanes
      read_mode = READ_ALL;
      for (int index = 0; index < 2; index++) begin
        int block;
        block = new_block();
        routing_uniform(block);
        push_block(block, 4);
      end
      for (int write = 0; write < 2; write++) begin
        for (int offset = 1; offset <= reg_sweep; offset++) begin
          value = next_random(RANDOM_SEQUENCE);
          reg_reset_length = REG_RESET_CYCLES;
          reg_reset_offset = offset;
          if (write != 0) begin
            write_register(ADDRESS_CAPACITY + 6, value);
          end else begin
            check_register_masked(ADDRESS_CAPACITY + 6, model_register[ADDRESS_CAPACITY + 6], 32'hFFFF_FFFF, 0, done);
          end
          check_register_masked(ADDRESS_CAPACITY + 6, model_register[ADDRESS_CAPACITY + 6], 32'hFFFF_FFFF, 0, done);
          if (!done) begin
            check_register_masked(ADDRESS_CAPACITY + 6, model_register[ADDRESS_CAPACITY + 6], 32'hFFFF_FFFF, 0, done);
          end
          if (!done) begin
            fail("the access in the first cycle after the register-port reset was cut");
          end
          wait_reg_reset_over();
        end
      end
      wait_quiet();

      // A request that arrives during a long core reset waits for the core
      schedule_core_reset(40, 0);
      wait_cycles(12);
      value = next_random(RANDOM_SEQUENCE);
      register_access(1, ADDRESS_CAPACITY + 7, value, 0, result, aborted, core_reset);
      model_write(ADDRESS_CAPACITY + 7, value);
      if (command_ack_ns < core_reset_rise_ns + 4.0 * clk_period_ns) begin
        fail($sformatf("reg_ack rose at %0.3f ns, before the core left reset (rst_n rose at %0.3f ns)", command_ack_ns, core_reset_rise_ns));
      end
      check_register(ADDRESS_CAPACITY + 7);
      check_all_registers();
      check_status(32'h10, 32'h3F);
    endtask

    task run_protocol();
      int block;
      int strip;
      beat_t item;
      read_mode = READ_ALL;

      // Lane 0 starts the first routing phase after reset with a strip flag
      block = new_block();
      routing_uniform(block);
      build_block(block);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          item = routing_beat(block, lane, beat);
          if ((lane == 0 && beat == 0) || (lane == 1 && beat == 20)) begin
            item.route = 1'b0;
            model_add_count(ADDRESS_PROTOCOL_ERROR, 1);
          end
          lane_queue[lane].push_back(item);
        end
      end

      // Route flags inside a strip, then lane 1 disagreeing at the next strip's start and arriving first
      for (int number = 0; number < 3; number++) begin
        strip = new_strip(block) - block_first_strip[block];
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int lane = 0; lane < 2; lane++) begin
            item = strip_beat(block, strip, lane, beat);
            if (number == 0 && ((lane == 0 && beat == 30) || (lane == 1 && beat == 63))) begin
              item.route = 1'b1;
              model_add_count(ADDRESS_PROTOCOL_ERROR, 1);
            end
            if (number == 1 && beat == 0) begin
              if (lane == 0) begin
                item.gap = 8;
              end else begin
                item.route = 1'b1;
                model_add_count(ADDRESS_PROTOCOL_ERROR, 1);
              end
            end
            lane_queue[lane].push_back(item);
          end
        end
      end

      // The duplicate-experts case. Lane 1's first beat disagrees with lane 0
      // and is itself a duplicate, as is lane 0's beat 20 with its wrong flag,
      // so each counts once. Lane 0 then flags its first strip beat as routing.
      if (load_case("duplicate_experts")) begin
        wait_block_started(block);
        write_case_configuration();
        block = new_block();
        case_routing(block);
        build_block(block);
        compare_case("duplicate_experts", block);
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int lane = 0; lane < 2; lane++) begin
            item = routing_beat(block, lane, beat);
            if ((lane == 1 && beat == 0) || (lane == 0 && beat == 20)) begin
              item.route = 1'b0;
            end
            lane_queue[lane].push_back(item);
          end
        end
        for (int number = 0; number < int'(case_words[1]); number++) begin
          strip = new_strip(block) - block_first_strip[block];
          for (int beat = 0; beat < BEATS; beat++) begin
            for (int lane = 0; lane < 2; lane++) begin
              item = strip_beat(block, strip, lane, beat);
              if (number == 0 && lane == 0 && beat == 0) begin
                item.route = 1'b1;
                model_add_count(ADDRESS_PROTOCOL_ERROR, 1);
              end
              lane_queue[lane].push_back(item);
            end
          end
        end
      end

      // Lane 1 sends a new block's routing before lane 0, once with a strip flag and once right
      for (int index = 0; index < 2; index++) begin
        block = new_block();
        routing_uniform(block);
        build_block(block);
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int lane = 0; lane < 2; lane++) begin
            item = routing_beat(block, lane, beat);
            if (lane == 0 && beat == 0) begin
              item.gap = 10;
            end
            if (lane == 1 && beat == 0 && index == 0) begin
              item.route = 1'b0;
              model_add_count(ADDRESS_PROTOCOL_ERROR, 1);
            end
            lane_queue[lane].push_back(item);
          end
        end
        push_strip(block);
      end

      wait_quiet();
      check_counts();
      check_status(32'h0, 32'h3F);
    endtask

    task run_strip_end();
      int block;
      int strip;
      beat_t item;
      int stall_beat;
      read_mode = READ_USED;
      for (int index = 0; index < 4; index++) begin
        block = new_block();
        routing_uniform(block);
        build_block(block);
        push_routing(block);
        for (int number = 0; number < 4; number++) begin
          strip = new_strip(block) - block_first_strip[block];
          stall_beat = random_below(RANDOM_SEQUENCE, 48);
          for (int beat = 0; beat < BEATS; beat++) begin
            for (int lane = 0; lane < 2; lane++) begin
              item = strip_beat(block, strip, lane, beat);

              // Lane 1 falls behind, so lane 0 runs a token ahead into the strip's end
              if (lane == 1 && (beat == stall_beat || beat == 56 + (number + index) % 8)) begin
                item.gap = 8'(2 + random_below(RANDOM_SEQUENCE, 4));
              end
              if (lane == 1 && beat == 63 && (number + index) % 2 == 0) begin
                item.gap = 8'(1 + random_below(RANDOM_SEQUENCE, 3));
              end
              lane_queue[lane].push_back(item);
            end
          end
        end
      end
      wait_quiet();
      check_counts();
      check_status(32'h0, 32'h3F);
    endtask

    task run_stalls();
      int block;
      int previous;
      int values [EXPERTS];
      held_table_reads();
      read_mode = READ_RANDOM;
      read_stall_percent = 25;
      lane_stall_percent[0] = 20;
      lane_stall_percent[1] = 20;

      send_case("worst_padding", -1);
      previous = blocks_made - 1;
      for (int index = 0; index < 5; index++) begin
        wait_block_started(previous);
        for (int expert = 0; expert < EXPERTS; expert++) begin
          values[expert] = chance(RANDOM_SEQUENCE, 20) ? random_below(RANDOM_SEQUENCE, 256) : 4 + random_below(RANDOM_SEQUENCE, 12);
        end
        write_capacities(values);
        write_register(ADDRESS_EXPERT_ENABLE, chance(RANDOM_SEQUENCE, 50) ? 32'hFFFF_FFFF : next_random(RANDOM_SEQUENCE) | 32'hF0F0_F0F0);
        block = new_block();
        block_scramble[block] = 1;
        if (index % 2 == 0) begin
          routing_uniform(block);
        end else begin
          routing_skewed(block);
        end
        add_duplicates(block, 4);
        push_block(block, 1 + random_below(RANDOM_SEQUENCE, 3));
        previous = block;
      end
      wait_quiet();
      check_all_registers();
      check_status(32'h0, 32'h3F);
    endtask

    function string kept_case(input int index);
      case (index)
        0: return "worked_example";
        1: return "one_expert";
        2: return "worst_padding";
        3: return "capacity_mixed";
        default: return "duplicate_experts";
      endcase
    endfunction

    // One case file's block with a single strip, after its configuration
    task send_case_strip(input string name, output int block);
      block = -1;
      if (!load_case(name)) begin
        return;
      end
      write_case_configuration();
      block = new_block();
      case_routing(block);
      build_block(block);
      compare_case(name, block);
      push_routing(block);
      push_strip(block);
    endtask

    // Table read of the draining half, then its release delay cycles later
    task read_table_and_release(input int delay);
      request_t item;
      item.row = 0;
      item.gap = 0;
      item.op = OP_TABLE;
      read_queue.push_back(item);
      item.gap = 8'(delay - 1);
      item.op = OP_RELEASE;
      read_queue.push_back(item);
      while (!finished && (read_queue.size() > 0 || read_presenting)) begin
        @(clock_rise);
      end
      if (expected.size() != 2 || expected[0].op != OP_TABLE || int'(expected[1].accepted - expected[0].accepted) != delay) begin
        fail($sformatf("bench error: the release was not taken %0d cycles after the table read", delay));
      end
      wait_read_done();
    endtask

    // The reader keeps a block's only strip while the lanes finish the next
    // block and send all the routing of the one after, which needs the same
    // table buffer. A table read of the kept half and its release one to four
    // cycles later must still return the kept block's table. The kept blocks
    // come from the reference model's case files.
    task held_table_reads();
      int held;
      int middle;
      int next;
      read_mode = READ_MANUAL;

      send_case_strip(kept_case(0), held);
      for (int delay = 1; delay <= 4 && held >= 0; delay++) begin
        middle = new_block();
        routing_uniform(middle);
        push_block(middle, 1);
        wait_block_started(middle);
        send_case_strip(kept_case(delay), next);
        if (next < 0) begin
          break;
        end

        // All routing taken, and the lanes wait at the block's first strip beat
        while (!finished && block_routing_taken[next] < TOKENS) begin
          @(clock_rise);
        end
        wait_cycles(16);
        if (strip_beats_taken[block_first_strip[next]] > 0) begin
          fail($sformatf("block %0d took a strip beat while its table buffer still held block %0d", next, held));
        end

        wait_landed(block_first_strip[held]);
        read_table_and_release(delay);
        wait_landed(block_first_strip[middle]);
        read_table_and_release(1);
        held = next;
      end

      if (held >= 0) begin
        wait_landed(block_first_strip[held]);
        read_table_and_release(1);
      end
      program_strip = read_strip;
    endtask

    // ------------------------------------------------------------------
    // Start and end

    function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      for (int segment = 0; segment < reset_segment.size(); segment++) begin
        check_landing(reset_segment[segment], segment + 1 < reset_segment.size() ? reset_segment[segment + 1] : strips_pushed);
      end
      $display("run %s: %0d strips sent, %0d responses checked (%0d rows), %0d landings checked, %0d strips audited, %0d register transfers, %0d cycles",
               test_name, strips_pushed, responses_checked, rows_checked, strips_landed, strips_audited, register_transfers, cycle);
      $display("lane stalls inside strips: lane0 %0d, lane1 %0d cycles, each after a word held at the rank unit", lane_stalls[0], lane_stalls[1]);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endfunction

    function void initialize();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        lane_valid[lane] = 1'b0;
        lane_route[lane] = 1'b0;
        lane_token[lane] = 7'd0;
        lane_expert0[lane] = 5'd0;
        lane_expert1[lane] = 5'd0;
        lane_gate0[lane] = 16'd0;
        lane_gate1[lane] = 16'd0;
        lane_data[lane] = 256'd0;
        lane_presenting[lane] = 0;
        lane_wait[lane] = 0;
        lane_extra[lane] = 0;
        lane_stall_percent[lane] = 0;
        lane_taken[lane] = 0;
        lane_taken_since_reset[lane] = 0;
        lane_queue[lane].delete();
      end
      rd_req_valid = 1'b0;
      rd_req_op = 2'd0;
      rd_req_row = 6'd0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 6'd0;
      reg_wdata = 32'd0;

      errors = 0;
      finished = 0;
      verbose = 0;
      cycle = 0;
      reg_cycle = 0;
      core_quiet_after = CORE_QUIET_AFTER;
      core_reset_begin = 0;
      core_reset_finish = POWER_UP_CORE_CYCLES;
      core_reset_low = 1;
      core_resets_begun = 1;
      core_resets_ended = 0;
      core_reset_rise_ns = 0.0;
      reset_traffic = 0;
      reset_segment.delete();
      reset_segment.push_back(0);
      reset_request_cycle = -1;
      reset_request_op = OP_TABLE;
      reset_request_taken = 0;
      strips_landed = 0;
      reg_reset_begin = 0;
      reg_reset_finish = POWER_UP_REG_CYCLES;
      reg_reset_offset = 0;
      reg_reset_length = REG_RESET_CYCLES;
      last_progress_cycle = 0;
      idle_checks = 0;

      blocks_made = 0;
      strips_pushed = 0;
      read_mode = READ_MANUAL;
      read_stall_percent = 0;
      read_queue.delete();
      read_request = 0;
      read_presenting = 0;
      read_wait = 0;
      read_accept_cycle = -1;
      read_strip = 0;
      program_strip = 0;
      expected.delete();
      responses_checked = 0;
      rows_checked = 0;
      measured_latency = 0;
      latency_seen = 0;
      probes.delete();
      for (int index = 0; index < HISTORY; index++) begin
        data_history[index] = 0;
        valid_history[index] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_probes[bank] = 0;
        bank_latency_low[bank] = 0;
        bank_latency_high[bank] = 0;
      end
      audit_strip = -1;
      strips_audited = 0;
      for (int lane = 0; lane < 2; lane++) begin
        ready_log[lane].delete();
        valid_log[lane].delete();
        ready_log[lane].push_back(1'b0);
        valid_log[lane].push_back(1'b0);
        lane_stalls[lane] = 0;
      end

      master_state = MASTER_IDLE;
      command_pending = 0;
      command_write = 0;
      command_address = 0;
      command_data = 0;
      command_after_resets = 0;
      command_done = 0;
      command_aborted = 0;
      command_core_reset = 0;
      command_consumed = 1;
      command_exempt = 0;
      command_result = 0;
      command_ack_ns = 0.0;
      master_start_cycle = 0;
      master_drop_cycle = 0;
      master_ack_last = 0;
      master_req_last = 0;
      master_rdata_last = 0;
      register_transfers = 0;
      model_reset();
      for (int address = 0; address < 64; address++) begin
        model_before_reset[address] = reset_value(address);
      end
    endfunction

    // Run settings from the plusargs
    function void configure();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
        clk_period_ns = 0.888;
      end
      verbose = $test$plusargs("verbose");
      clk_half_ns = clk_period_ns / 2.0;
      for (int stream = 0; stream < 8; stream++) begin
        random_state[stream] = mix32(seed * 32'd8 + 32'(stream) + 32'h1234_5678) | 32'h1;
      end
      reg_phase_ns = real'(random_below(RANDOM_CLOCK, 4000)) / 1000.0;
      watchdog_cycles = test_name == "ecc" ? 400000 : 60000;
      $display("run %s, seed %0d, clk %0.3f ns, reg_clk 4 ns from %0.3f ns", test_name, seed, clk_period_ns, reg_phase_ns);
    endfunction

    task main();
      // Power-up: both resets low together, then the design settles
      while (cycle < POWER_UP_CORE_CYCLES + LANE_READY_AGAIN || reg_cycle < POWER_UP_REG_CYCLES + REG_ACK_QUIET_AFTER) begin
        @(clock_rise);
      end

      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "same_expert": run_same_expert();
        "capacity": run_capacity();
        "ecc": run_ecc();
        "registers": run_registers();
        "resets": run_resets();
        "reset_handshake": run_reset_handshake();
        "protocol": run_protocol();
        "strip_end": run_strip_end();
        "stalls": run_stalls();
        default: fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

  endclass

  disp_bench bench;

  // Clocks
  task automatic drive_core_clock();
    forever begin
      #(bench.clk_half_ns);
      clk = ~clk;
    end
  endtask

  // 4 ns with a few picoseconds of phase jitter and no drift
  task automatic drive_register_clock();
    real jitter;
    real last_jitter;
    last_jitter = 0.0;
    #(bench.reg_phase_ns);
    forever begin
      jitter = real'(bench.random_below(bench.RANDOM_CLOCK, 2 * bench.REG_JITTER_PS + 1) - bench.REG_JITTER_PS) / 1000.0;
      #(bench.REG_HALF_NS + jitter - last_jitter);
      last_jitter = jitter;
      reg_clk = ~reg_clk;
    end
  endtask

  // Design inputs from the bench
  function automatic void drive_core_ports();
    rst_n = bench.rst_n;
    scan_en = bench.scan_en;
    test_mode = bench.test_mode;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = bench.lane_valid[lane];
      lane_route[lane] = bench.lane_route[lane];
      lane_token[lane] = bench.lane_token[lane];
      lane_expert0[lane] = bench.lane_expert0[lane];
      lane_expert1[lane] = bench.lane_expert1[lane];
      lane_gate0[lane] = bench.lane_gate0[lane];
      lane_gate1[lane] = bench.lane_gate1[lane];
      lane_data[lane] = bench.lane_data[lane];
    end
    rd_req_valid = bench.rd_req_valid;
    rd_req_op = bench.rd_req_op;
    rd_req_row = bench.rd_req_row;
  endfunction

  function automatic void drive_register_ports();
    reg_rst_n = bench.reg_rst_n;
    reg_req = bench.reg_req;
    reg_write = bench.reg_write;
    reg_addr = bench.reg_addr;
    reg_wdata = bench.reg_wdata;
  endfunction

  // Both domains are sampled and driven at the falling edge of their clock
  always @(negedge clk) begin
    if ($realtime > 0.0) begin
      for (int lane = 0; lane < 2; lane++) begin
        bench.lane_ready[lane] = lane_ready[lane];
      end
      bench.rd_req_ready = rd_req_ready;
      bench.rd_valid = rd_valid;
      bench.rd_op = rd_op;
      bench.rd_first = rd_first;
      bench.rd_data = rd_data;
      bench.rd_map = rd_map;
      bench.rd_error = rd_error;
      bench.scan_out = scan_out;
      bench.core_edge();
      drive_core_ports();
    end
  end

  always @(negedge reg_clk) begin
    if ($realtime > 0.0) begin
      bench.reg_ack = reg_ack;
      bench.reg_rdata = reg_rdata;
      bench.register_edge();
      drive_register_ports();
    end
  end

  always @(posedge clk) begin
    if ($realtime > 0.0) begin
      ->bench.clock_rise;
    end
  end

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    bench = new();
    bench.initialize();
    drive_core_ports();
    drive_register_ports();
    bench.configure();
    fork
      drive_core_clock();
      drive_register_clock();
    join_none
    bench.main();
  end

endmodule
