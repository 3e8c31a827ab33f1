// Log of each copy of a handshake's hold register that comes close to a change of it, bound into each ldpc_handshake.
`timescale 1ns/1ps
module handshake_monitor #(
  parameter int WIDTH = 32
) (
  input logic             copy_clk,
  input logic             dest_reset,
  input logic [WIDTH-1:0] hold
);

  localparam realtime WINDOW = 1.0ns;   // one dec_clk period; the handshake keeps about two

  realtime last_change = -1.0e9;
  realtime last_copy = -1.0e9;
  int unsigned copies = 0;

  initial begin
    $display("HANDSHAKE_MONITOR %m");
  end

  always @(hold) begin
    last_change = $realtime;
    if (last_change - last_copy < WINDOW) begin
      $display("HANDSHAKE_CLOSE %m change %0.3f ns after a copy", last_change - last_copy);
    end
  end

  always @(posedge copy_clk) begin
    if (!dest_reset) begin
      last_copy = $realtime;
      copies++;
      if (last_copy - last_change < WINDOW) begin
        $display("HANDSHAKE_CLOSE %m copy %0.3f ns after a change", last_copy - last_change);
      end
    end
  end

  final begin
    $display("HANDSHAKE_COPIES %m %0d", copies);
  end

endmodule

bind ldpc_handshake handshake_monitor #(.WIDTH(WIDTH)) u_handshake_monitor (
  .copy_clk   (copy_clk),
  .dest_reset (dest_reset),
  .hold       (hold)
);
