`timescale 1ns/1ps

// Activity dump of the design over a window of a bench run, for the idle power check
module power_dump;

  real   from_ns;
  real   to_ns;
  string dump_file;
  bit    in_window;
  int    cycles;
  int    lane_beats;
  int    read_requests;
  int    responses;
  int    register_requests;
  logic  last_reg_req;

  // Window and file from the plusargs
  initial begin
    in_window = 1'b0;
    if (!$value$plusargs("power_dump=%s", dump_file)) begin
      dump_file = "";
    end
    if (!$value$plusargs("power_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("power_to_ns=%f", to_ns)) begin
      to_ns = 0.0;
    end
    if (dump_file != "") begin
      if (to_ns <= from_ns) begin
        $display("POWER ERROR window from %0.3f ns to %0.3f ns is empty", from_ns, to_ns);
        $finish;
      end
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, disp_tb.dut);
      in_window = 1'b1;
      #(to_ns - from_ns);
      in_window = 1'b0;
      $display("POWER WINDOW from %0.3f ns to %0.3f ns, cycles %0d, lane beats %0d, read requests %0d, responses %0d, register requests %0d",
               from_ns, to_ns, cycles, lane_beats, read_requests, responses, register_requests);

      // The dump runs on to the end of the run, so a dump-only run stops here
      if ($test$plusargs("power_stop")) begin
        $finish;
      end
    end
  end

  // Port traffic inside the window
  always @(posedge disp_tb.clk) begin
    if (in_window) begin
      cycles <= cycles + 1;
      lane_beats <= lane_beats
        + int'(disp_tb.lane_valid[0] && disp_tb.lane_ready[0])
        + int'(disp_tb.lane_valid[1] && disp_tb.lane_ready[1]);
      read_requests <= read_requests + int'(disp_tb.rd_req_valid && disp_tb.rd_req_ready);
      responses <= responses + int'(disp_tb.rd_valid);
    end
  end

  always @(posedge disp_tb.reg_clk) begin
    last_reg_req <= disp_tb.reg_req;
    if (in_window && disp_tb.reg_req && !last_reg_req) begin
      register_requests <= register_requests + 1;
    end
  end

endmodule

bind disp_tb power_dump u_power_dump ();
