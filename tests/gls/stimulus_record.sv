// Records the inputs of the design under test, its clocks and its outputs at
// each rising dec_clk edge, so that another simulator can replay the run on
// the same netlist (tests/gls/replay_tb.v). Bound into the bench; idle
// unless +stimulus=PREFIX is given. Times are integer picoseconds, which is
// why this module's time unit is 1 ps.
//   PREFIX.clocks   one line a clock change: time dec_clk fab_clk
//   PREFIX.inputs   one line a change of any other input: time, then the
//                   inputs in hexadecimal, in the order of the concatenation
//   PREFIX.outputs  from +stimulus_from_ns on, at each rising dec_clk edge:
//                   time, then the outputs before the edge, in hexadecimal
// The run ends at +stimulus_to_ns.
`timescale 1ps/1ps
module stimulus_record (
  input logic dec_clk,
  input logic fab_clk,
  input logic [267:0] inputs,
  input logic [124:0] outputs
);

  string prefix;
  real from_ns;
  real to_ns;
  int clocks_file = 0;
  int inputs_file = 0;
  int outputs_file = 0;
  bit recording = 1'b0;
  bit comparing = 1'b0;

  function automatic longint unsigned now_ps();
    return $time;
  endfunction

  initial begin
    if ($value$plusargs("stimulus=%s", prefix)) begin
      if (!$value$plusargs("stimulus_from_ns=%f", from_ns) || !$value$plusargs("stimulus_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("STIMULUS FAIL: no window for %s", prefix);
        $finish;
      end
      clocks_file = $fopen({prefix, ".clocks"}, "w");
      inputs_file = $fopen({prefix, ".inputs"}, "w");
      outputs_file = $fopen({prefix, ".outputs"}, "w");
      if (clocks_file == 0 || inputs_file == 0 || outputs_file == 0) begin
        $display("STIMULUS FAIL: cannot write %s.*", prefix);
        $finish;
      end
      recording = 1'b1;
      $fwrite(clocks_file, "%0d %b %b\n", now_ps(), dec_clk, fab_clk);
      $fwrite(inputs_file, "%0d %h\n", now_ps(), inputs);
      #(from_ns * 1000.0);
      comparing = 1'b1;
      #((to_ns - from_ns) * 1000.0);
      $fclose(clocks_file);
      $fclose(inputs_file);
      $fclose(outputs_file);
      $display("STIMULUS %s from %0.1f to %0.1f ns", prefix, from_ns, to_ns);
      $finish;
    end
  end

  always @(dec_clk or fab_clk) begin
    if (recording) begin
      $fwrite(clocks_file, "%0d %b %b\n", now_ps(), dec_clk, fab_clk);
    end
  end

  always @(inputs) begin
    if (recording) begin
      $fwrite(inputs_file, "%0d %h\n", now_ps(), inputs);
    end
  end

  always @(posedge dec_clk) begin
    if (comparing) begin
      $fwrite(outputs_file, "%0d %h\n", now_ps(), outputs);
    end
  end

endmodule

bind ldpc_cluster_tb stimulus_record u_stimulus_record (
  .dec_clk (dec_clk),
  .fab_clk (fab_clk),
  .inputs  ({dec_rst_n, fab_rst_n, in_valid, in_data, out_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
             ahb_hsize, ahb_hwdata, ahb_hready, scan_en, scan_in}),
  .outputs ({in_ready, out_valid, out_data, out_last, out_status, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out})
);
