// First staging write after the workload run's probe patch, bound into tess_out_tb for RTL runs
module staging_latency #(
  parameter longint WRITE_BOUND = 18
);

  // The flat netlists keep the macros under escaped names such as
  // \u_port0.u_index_ram.u_macro, so these references resolve in the RTL only.
  logic staging_write;

  assign staging_write =
      tess_out_tb.dut.u_port0.u_vertex_ram_lo.u_macro.wen_in | tess_out_tb.dut.u_port0.u_vertex_ram_hi.u_macro.wen_in |
      tess_out_tb.dut.u_port0.u_index_ram.u_macro.wen_in | tess_out_tb.dut.u_port1.u_vertex_ram_lo.u_macro.wen_in |
      tess_out_tb.dut.u_port1.u_vertex_ram_hi.u_macro.wen_in | tess_out_tb.dut.u_port1.u_index_ram.u_macro.wen_in |
      tess_out_tb.dut.u_port2.u_vertex_ram_lo.u_macro.wen_in | tess_out_tb.dut.u_port2.u_vertex_ram_hi.u_macro.wen_in |
      tess_out_tb.dut.u_port2.u_index_ram.u_macro.wen_in | tess_out_tb.dut.u_port3.u_vertex_ram_lo.u_macro.wen_in |
      tess_out_tb.dut.u_port3.u_vertex_ram_hi.u_macro.wen_in | tess_out_tb.dut.u_port3.u_index_ram.u_macro.wen_in;

  longint bound;
  bit     probe_before;
  bit     write_seen;
  bit     judged;
  longint latency;

  initial begin
    if (!$value$plusargs("staging_write_bound=%d", bound)) begin
      bound = WRITE_BOUND;
    end
    probe_before = 1'b0;
    write_seen = 1'b0;
    judged = 1'b0;
    latency = -1;
  end

  // Verdict when the probe ends
  task automatic judge();
    judged = 1'b1;
    if (!write_seen) begin
      $display("ERROR staging latency: the probe patch made no staging write");
    end else begin
      $display("FIGURE first_staging_write_cycles %0d", latency);
      if (latency > bound) begin
        $display("ERROR staging latency: first staging write %0d cycles after acceptance, the bound is %0d",
                 latency, bound);
      end
    end
    if (!write_seen || latency > bound) begin
      $display("STAGING LATENCY FAIL");
      $fatal(1, "staging latency");
    end
    $display("STAGING LATENCY PASS: %0d cycles, the bound is %0d", latency, bound);
  endtask

  // The bench's cycle count and acceptance record, as its own checks read them
  always @(posedge tess_out_tb.clk) begin
    if (tess_out_tb.probe_mode && !write_seen && tess_out_tb.patch_accept_cycle[0] >= 0 &&
        tess_out_tb.cycle > tess_out_tb.patch_accept_cycle[0] && staging_write === 1'b1) begin
      write_seen = 1'b1;
      latency = tess_out_tb.cycle - tess_out_tb.patch_accept_cycle[0];
    end
    if (probe_before && !tess_out_tb.probe_mode && !judged) begin
      judge();
    end
    probe_before = tess_out_tb.probe_mode;
  end

  // A final block can't set the exit status, so the make target also needs the PASS line.
  final begin
    if (!judged && tess_out_tb.test_name == "workload") begin
      $display("ERROR staging latency: the run ended before its probe did");
      $display("STAGING LATENCY FAIL");
    end
  end

endmodule

bind tess_out_tb staging_latency u_staging_latency ();
