// Scan flip-flops with a clock-to-output delay

// The kit's models switch Q in zero time, so a flip-flop behind a deeper clock tree branch
// can take its neighbour's new value in the same time step. The scan shift script puts these
// modules in place of the kit's cells in its own netlist copy. They wrap the kit's cell and
// delay Q by 100 ps, after every clock buffer has switched.

`timescale 1ns / 1ps

module cnp_scan_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire flop_q;

  sg13g2_sdfrbpq_1 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = flop_q;
endmodule

module cnp_scan_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire flop_q;

  sg13g2_sdfrbpq_2 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = flop_q;
endmodule
