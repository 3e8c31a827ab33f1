// Compares the project's flop and clock gate models with the kit's, cell by cell, under random inputs.
`timescale 1ns/1ps
module model_check_tb;

  localparam integer CELLS = 13;
  localparam integer CYCLES = 20000;
  localparam integer FIRST_CHECKED = 3;   // cycles before the flops and latches hold a known value

  reg clk = 1'b0;
  reg d = 1'b0;
  reg se = 1'b0;
  reg si = 1'b0;
  reg ena = 1'b0;
  wire [CELLS-1:0] kit_out;
  wire [CELLS-1:0] own_out;

  // CELL PAIRS
  DFFHQNx1_ASAP7_75t_R kit0 (.QN(kit_out[0]), .D(d), .CLK(clk));
  own_DFFHQNx1_ASAP7_75t_R own0 (.QN(own_out[0]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R kit1 (.QN(kit_out[1]), .D(d), .CLK(clk));
  own_DFFHQNx2_ASAP7_75t_R own1 (.QN(own_out[1]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R kit2 (.QN(kit_out[2]), .D(d), .CLK(clk));
  own_DFFHQNx3_ASAP7_75t_R own2 (.QN(own_out[2]), .D(d), .CLK(clk));
  DFFHQx4_ASAP7_75t_R kit3 (.Q(kit_out[3]), .D(d), .CLK(clk));
  own_DFFHQx4_ASAP7_75t_R own3 (.Q(own_out[3]), .D(d), .CLK(clk));
  SDFHx1_ASAP7_75t_R kit4 (.QN(kit_out[4]), .D(d), .SE(se), .SI(si), .CLK(clk));
  own_SDFHx1_ASAP7_75t_R own4 (.QN(own_out[4]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R kit5 (.QN(kit_out[5]), .D(d), .SE(se), .SI(si), .CLK(clk));
  own_SDFHx2_ASAP7_75t_R own5 (.QN(own_out[5]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R kit6 (.QN(kit_out[6]), .D(d), .SE(se), .SI(si), .CLK(clk));
  own_SDFHx3_ASAP7_75t_R own6 (.QN(own_out[6]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R kit7 (.QN(kit_out[7]), .D(d), .SE(se), .SI(si), .CLK(clk));
  own_SDFHx4_ASAP7_75t_R own7 (.QN(own_out[7]), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_R kit8 (.GCLK(kit_out[8]), .ENA(ena), .SE(se), .CLK(clk));
  own_ICGx1_ASAP7_75t_R own8 (.GCLK(own_out[8]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_ASAP7_75t_R kit9 (.GCLK(kit_out[9]), .ENA(ena), .SE(se), .CLK(clk));
  own_ICGx2_ASAP7_75t_R own9 (.GCLK(own_out[9]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx3_ASAP7_75t_R kit10 (.GCLK(kit_out[10]), .ENA(ena), .SE(se), .CLK(clk));
  own_ICGx3_ASAP7_75t_R own10 (.GCLK(own_out[10]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_R kit11 (.GCLK(kit_out[11]), .ENA(ena), .SE(se), .CLK(clk));
  own_ICGx4_ASAP7_75t_R own11 (.GCLK(own_out[11]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5_ASAP7_75t_R kit12 (.GCLK(kit_out[12]), .ENA(ena), .SE(se), .CLK(clk));
  own_ICGx5_ASAP7_75t_R own12 (.GCLK(own_out[12]), .ENA(ena), .SE(se), .CLK(clk));

  reg [8*24-1:0] names [0:CELLS-1];
  integer samples = 0;
  integer differ [0:CELLS-1];
  real first_differ [0:CELLS-1];
  integer seen_low [0:CELLS-1];
  integer seen_high [0:CELLS-1];
  integer seed = 1;
  integer index;
  integer cycle;
  integer failed = 0;

  // Outputs are compared between events, never on a clock or input edge.
  task compare;
    begin
      samples = samples + 1;
      for (index = 0; index < CELLS; index = index + 1) begin
        if (kit_out[index] !== own_out[index]) begin
          if (differ[index] == 0) first_differ[index] = $realtime;
          differ[index] = differ[index] + 1;
        end
        if (own_out[index] === 1'b0) seen_low[index] = seen_low[index] + 1;
        if (own_out[index] === 1'b1) seen_high[index] = seen_high[index] + 1;
      end
    end
  endtask

  // Each input changes once in the high phase and once in the low phase.
  task change_inputs;
    begin
      d = $random(seed);
      si = $random(seed);
      se = ($random(seed) & 3) == 0;
      ena = $random(seed);
    end
  endtask

  initial begin
    names[0] = "DFFHQNx1"; names[1] = "DFFHQNx2"; names[2] = "DFFHQNx3"; names[3] = "DFFHQx4";
    names[4] = "SDFHx1"; names[5] = "SDFHx2"; names[6] = "SDFHx3"; names[7] = "SDFHx4";
    names[8] = "ICGx1"; names[9] = "ICGx2"; names[10] = "ICGx3"; names[11] = "ICGx4"; names[12] = "ICGx5";
    for (index = 0; index < CELLS; index = index + 1) begin
      differ[index] = 0;
      seen_low[index] = 0;
      seen_high[index] = 0;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      clk = 1'b1;
      #1 if (cycle >= FIRST_CHECKED) compare;
      #1.5 change_inputs;
      #1.5 if (cycle >= FIRST_CHECKED) compare;
      #1 clk = 1'b0;
      #1 if (cycle >= FIRST_CHECKED) compare;
      #1.5 change_inputs;
      #1.5 if (cycle >= FIRST_CHECKED) compare;
      #1;
    end

    for (index = 0; index < CELLS; index = index + 1) begin
      if (differ[index] != 0) begin
        $display("FAIL  model %0s: %0d of %0d samples differ from the kit's, the first at %0.1f ns",
                 names[index], differ[index], samples, first_differ[index]);
        failed = failed + 1;
      end else if (seen_low[index] == 0 || seen_high[index] == 0) begin
        $display("FAIL  model %0s: the output never took both values, so the comparison saw nothing", names[index]);
        failed = failed + 1;
      end else begin
        $display("PASS  model %0s: %0d samples equal to the kit's (%0d low, %0d high)",
                 names[index], samples, seen_low[index], seen_high[index]);
      end
    end
    if (failed) $display("MODELS FAIL: %0d of %0d cells", failed, CELLS);
    else $display("MODELS PASS: %0d cells", CELLS);
    $finish;
  end

endmodule
