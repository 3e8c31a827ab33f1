// Replays a bench run that tests/gls/stimulus_record.sv recorded, on the
// cluster's netlist in Icarus, and dumps the top's own nets over a window.
// Plusargs: +stimulus=PREFIX (the recorded files), +dump=FILE (a VCD of the
// nets of the top module alone, level 1), +from_ps=N and +to_ps=N (the
// window). Clock changes are applied at their recorded times; other inputs
// 10 ps after theirs, since the bench drives them by nonblocking assignment
// at the clock edge, after the design's registers have taken it. Just before
// each rising dec_clk edge of the window the outputs must equal the recorded
// ones; scan_out is only counted, since it is not a functional output and
// the tile's RTL, which stands in for the tile here, ties its scan_out low.
`timescale 1ns/1ps
module replay_tb;

  localparam INPUT_DELAY_PS = 10;

  reg dec_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg [267:0] inputs = 268'd0;

  wire dec_rst_n, fab_rst_n, in_valid, out_ready, ahb_hsel, ahb_hwrite, ahb_hready, scan_en;
  wire [191:0] in_data;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire [18:0] scan_in;
  assign {dec_rst_n, fab_rst_n, in_valid, in_data, out_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
          ahb_hsize, ahb_hwdata, ahb_hready, scan_en, scan_in} = inputs;

  wire in_ready, out_valid, out_last, ahb_hreadyout, ahb_hresp;
  wire [63:0] out_data;
  wire [4:0] out_status;
  wire [31:0] ahb_hrdata;
  wire [18:0] scan_out;
  wire [124:0] outputs = {in_ready, out_valid, out_data, out_last, out_status, ahb_hreadyout, ahb_hresp, ahb_hrdata,
                          scan_out};

  ldpc_cluster dut (
    .dec_clk       (dec_clk),
    .dec_rst_n     (dec_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_status    (out_status),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  reg [1023:0] prefix;
  reg [1023:0] dump;
  reg [63:0] from_ps;
  reg [63:0] to_ps;
  integer clocks_file;
  integer inputs_file;
  integer outputs_file;
  integer failures = 0;

  function [63:0] now_ps;
    input dummy;
    now_ps = $realtime * 1000.0;  // the assignment rounds to the nearest ps
  endfunction

  task wait_until;
    input [63:0] time_ps;
    begin
      if (time_ps < now_ps(0)) begin
        $display("REPLAY FAIL: a recorded change at %0d ps comes after %0d ps", time_ps, now_ps(0));
        failures = failures + 1;
      end else begin
        #((time_ps - now_ps(0)) / 1000.0);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", prefix) || !$value$plusargs("dump=%s", dump)
        || !$value$plusargs("from_ps=%d", from_ps) || !$value$plusargs("to_ps=%d", to_ps) || to_ps <= from_ps) begin
      $display("REPLAY FAIL: +stimulus, +dump, +from_ps and +to_ps wanted");
      $finish;
    end
    clocks_file = $fopen({prefix, ".clocks"}, "r");
    inputs_file = $fopen({prefix, ".inputs"}, "r");
    outputs_file = $fopen({prefix, ".outputs"}, "r");
    if (clocks_file == 0 || inputs_file == 0 || outputs_file == 0) begin
      $display("REPLAY FAIL: cannot read the recorded files");
      $finish;
    end
  end

  // CLOCKS
  initial begin : clocks
    reg [63:0] time_ps;
    reg dec_value, fab_value;
    #0;
    while ($fscanf(clocks_file, "%d %b %b\n", time_ps, dec_value, fab_value) == 3) begin
      wait_until(time_ps);
      dec_clk = dec_value;
      fab_clk = fab_value;
    end
  end

  // OTHER INPUTS
  initial begin : other_inputs
    reg [63:0] time_ps;
    reg [267:0] value;
    #0;
    while ($fscanf(inputs_file, "%d %h\n", time_ps, value) == 2) begin
      wait_until(time_ps + INPUT_DELAY_PS);
      inputs = value;
    end
  end

  // OUTPUTS, 1 ps before each recorded rising dec_clk edge
  integer compared = 0;
  integer scan_differences = 0;
  initial begin : compare
    reg [63:0] time_ps;
    reg [124:0] expected;
    #0;
    while ($fscanf(outputs_file, "%d %h\n", time_ps, expected) == 2) begin
      wait_until(time_ps - 1);
      compared = compared + 1;
      if (outputs[124:19] !== expected[124:19]) begin
        failures = failures + 1;
        if (failures <= 20) begin
          $display("REPLAY FAIL: outputs at %0d ps differ from the recorded run: %h, recorded %h", time_ps,
                   outputs[124:19], expected[124:19]);
        end
      end
      if (outputs[18:0] !== expected[18:0]) begin
        scan_differences = scan_differences + 1;
      end
    end
  end

  // DUMP AND END
  initial begin
    #0;
    wait_until(from_ps);
    $dumpfile(dump);
    $dumpvars(1, replay_tb.dut);
    wait_until(to_ps);
    $dumpflush;
    if (compared == 0) begin
      $display("REPLAY FAIL: no outputs compared");
      failures = failures + 1;
    end
    $display("REPLAY %0d dec_clk edges compared, %0d with another scan_out", compared, scan_differences);
    if (failures == 0) begin
      $display("REPLAY PASS from %0d to %0d ps", from_ps, to_ps);
    end else begin
      $display("REPLAY FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule

// Four-state SRAM model whose words start unknown.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
