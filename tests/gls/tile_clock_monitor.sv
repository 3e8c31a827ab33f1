// Log of every rising edge at a tile's clock port, bound into each ldpc_tile.
`timescale 1ns/1ps
module tile_clock_monitor (
  input logic dec_clk
);

  initial begin
    $display("TILE_CLOCK_MONITOR %m");
  end

  always @(posedge dec_clk) begin
    $display("TILE_CLOCK %m %0.3f", $realtime);
  end

endmodule

bind ldpc_tile tile_clock_monitor u_clock_monitor (.dec_clk(dec_clk));
