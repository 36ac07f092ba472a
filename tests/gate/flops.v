// flops for gate-level runs; the kit's own models use timing-check UDPs that neither
// Verilator nor a zero-delay clock tree handles, so these update with nonblocking
// assignments and the clock tree settles before any flop moves

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
`else
  // a clock that rises to X keeps only a state that matches, as the kit's UDP does
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~(SE ? SI : D);
    else if (QN !== ~(SE ? SI : D))
      QN <= 1'bx;
`endif

endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
`else
  // a clock that rises to X keeps only a state that matches, as the kit's UDP does
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~(SE ? SI : D);
    else if (QN !== ~(SE ? SI : D))
      QN <= 1'bx;
`endif

endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
`else
  // a clock that rises to X keeps only a state that matches, as the kit's UDP does
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~(SE ? SI : D);
    else if (QN !== ~(SE ? SI : D))
      QN <= 1'bx;
`endif

endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
`else
  // a clock that rises to X keeps only a state that matches, as the kit's UDP does
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~(SE ? SI : D);
    else if (QN !== ~(SE ? SI : D))
      QN <= 1'bx;
`endif

endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~D;
`else
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~D;
    else if (QN !== ~D)
      QN <= 1'bx;
`endif

endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~D;
`else
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~D;
    else if (QN !== ~D)
      QN <= 1'bx;
`endif

endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

`ifdef VERILATOR
  always @(posedge CLK)
    QN <= ~D;
`else
  always @(posedge CLK)
    if (CLK === 1'b1)
      QN <= ~D;
    else if (QN !== ~D)
      QN <= 1'bx;
`endif

endmodule
