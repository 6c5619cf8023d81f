`timescale 1ns/1ps

// Four-state power-up of disp_top: both resets low from an unknown state, then released
module fourstate_tb;

  parameter int SCAN_HIGH = 30;

  localparam realtime CLOCK_HALF = 0.444ns;
  localparam realtime REGISTER_CLOCK_HALF = 2.0ns;
  localparam realtime REGISTER_CLOCK_OFFSET = 0.3ns;
  localparam realtime RESET_LENGTH = 20.0ns;
  localparam realtime CORE_LATER = 7.1ns;
  localparam realtime REGISTER_LATER = 13.3ns;
  localparam realtime RUN_LENGTH = 250.0ns;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                reg_clk = 1'b0;
  logic                reg_rst_n;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [SCAN_HIGH:0]  scan_in = '0;
  logic [SCAN_HIGH:0]  scan_out;
  logic                lane0_valid = 1'b0;
  logic                lane0_ready;
  logic                lane0_route = 1'b0;
  logic [6:0]          lane0_token = '0;
  logic [4:0]          lane0_expert0 = '0;
  logic [4:0]          lane0_expert1 = '0;
  logic [15:0]         lane0_gate0 = '0;
  logic [15:0]         lane0_gate1 = '0;
  logic [255:0]        lane0_data = '0;
  logic                lane1_valid = 1'b0;
  logic                lane1_ready;
  logic                lane1_route = 1'b0;
  logic [6:0]          lane1_token = '0;
  logic [4:0]          lane1_expert0 = '0;
  logic [4:0]          lane1_expert1 = '0;
  logic [15:0]         lane1_gate0 = '0;
  logic [15:0]         lane1_gate1 = '0;
  logic [255:0]        lane1_data = '0;
  logic                rd_req_valid = 1'b0;
  logic                rd_req_ready;
  logic [1:0]          rd_req_op = '0;
  logic [5:0]          rd_req_row = '0;
  logic                rd_valid;
  logic [1:0]          rd_op;
  logic                rd_first;
  logic [2047:0]       rd_data;
  logic [199:0]        rd_map;
  logic                rd_error;
  logic                reg_req = 1'b0;
  logic                reg_write = 1'b0;
  logic [5:0]          reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  disp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane0_valid   (lane0_valid),
    .lane0_ready   (lane0_ready),
    .lane0_route   (lane0_route),
    .lane0_token   (lane0_token),
    .lane0_expert0 (lane0_expert0),
    .lane0_expert1 (lane0_expert1),
    .lane0_gate0   (lane0_gate0),
    .lane0_gate1   (lane0_gate1),
    .lane0_data    (lane0_data),
    .lane1_valid   (lane1_valid),
    .lane1_ready   (lane1_ready),
    .lane1_route   (lane1_route),
    .lane1_token   (lane1_token),
    .lane1_expert0 (lane1_expert0),
    .lane1_expert1 (lane1_expert1),
    .lane1_gate0   (lane1_gate0),
    .lane1_gate1   (lane1_gate1),
    .lane1_data    (lane1_data),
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

  // Clocks run from time zero, asynchronous to each other
  always #(CLOCK_HALF) clk = ~clk;

  initial begin
    #(REGISTER_CLOCK_OFFSET);
    forever #(REGISTER_CLOCK_HALF) reg_clk = ~reg_clk;
  end

  // Both resets low together for their minimum, then released in the chosen order
  string order;
  realtime core_release;
  realtime register_release;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    core_release = RESET_LENGTH;
    register_release = RESET_LENGTH;
    if (order == "core_first") begin
      register_release = RESET_LENGTH + REGISTER_LATER;
    end else if (order == "register_first") begin
      core_release = RESET_LENGTH + CORE_LATER;
    end else if (order != "together") begin
      $display("FOURSTATE ERROR unknown order %s", order);
      $finish;
    end
    fork
      #(core_release) rst_n = 1'b1;
      #(register_release) reg_rst_n = 1'b1;
    join
  end

  // Unknown samples per output, at every falling clk edge once both resets
  // have been low together for their minimum
  localparam int OUTPUTS = 12;
  localparam int CONTROL_OUTPUTS = 9;

  string names [OUTPUTS] = '{"lane0_ready", "lane1_ready", "rd_req_ready", "rd_valid", "rd_op",
                             "rd_first", "rd_error", "reg_ack", "scan_out", "rd_data", "rd_map",
                             "reg_rdata"};
  int unsigned unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  realtime settled [OUTPUTS];
  int unsigned samples = 0;
  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown[0] = $isunknown(lane0_ready);
    unknown[1] = $isunknown(lane1_ready);
    unknown[2] = $isunknown(rd_req_ready);
    unknown[3] = $isunknown(rd_valid);
    unknown[4] = $isunknown(rd_op);
    unknown[5] = $isunknown(rd_first);
    unknown[6] = $isunknown(rd_error);
    unknown[7] = $isunknown(reg_ack);
    unknown[8] = $isunknown(scan_out);
    unknown[9] = $isunknown(rd_data);
    unknown[10] = $isunknown(rd_map);
    unknown[11] = $isunknown(reg_rdata);
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      settled[index] = -1.0;
    end
  end

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        settled[index] = $realtime;
      end
    end
    if ($realtime >= RESET_LENGTH) begin
      samples = samples + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index] = unknown_samples[index] + 1;
          last_unknown[index] = $realtime;
        end
      end
    end
  end

  // Report
  initial begin
    int unsigned control_total;
    int unsigned data_total;

    #(RUN_LENGTH);
    control_total = 0;
    data_total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < CONTROL_OUTPUTS) begin
        control_total += unknown_samples[index];
      end else begin
        data_total += unknown_samples[index];
      end
      if (settled[index] < 0.0) begin
        $display("FOURSTATE SETTLED %s never unknown", names[index]);
      end else begin
        $display("FOURSTATE SETTLED %s last unknown at %0.3f ns", names[index], settled[index]);
      end
      if (unknown_samples[index] > 0) begin
        $display("FOURSTATE UNKNOWN %s %0d samples from %0.3f ns to %0.3f ns", names[index],
                 unknown_samples[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("FOURSTATE FINAL lane0_ready %b lane1_ready %b rd_req_ready %b rd_valid %b reg_ack %b",
             lane0_ready, lane1_ready, rd_req_ready, rd_valid, reg_ack);
    $display("FOURSTATE RESULT %s control %0d data %0d samples %0d", order, control_total,
             data_total, samples);
    $finish;
  end

endmodule
