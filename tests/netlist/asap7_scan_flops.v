`timescale 1ns/1ps

// the kit's scan flops change QN in the time step of their clock edge, so a flop a few clock
// buffers deeper samples the new value. These models delay QN by 10 ps to avoid that race.
// As in the kit's model, an edge from 0 to X leaves QN unknown unless it already holds the new value.

module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx1_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  reg previous;
  always @(CLK) begin
    if (CLK === 1'b1 && previous !== 1'b1) QN <= #0.01 ~(SE ? SI : D);
    else if (previous === 1'b0 && CLK !== 1'b0 && QN !== ~(SE ? SI : D)) QN <= #0.01 1'bx;
    previous = CLK;
  end
endmodule
