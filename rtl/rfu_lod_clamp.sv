// Clamp of one lane's requested LOD to its finest resident mip
module rfu_lod_clamp (
  input  logic [3:0] mip,
  input  logic [7:0] lod,
  output logic [7:0] clamped,
  output logic       resident
);

  logic raise;

  // max(lod, {mip, 4'b0000}) needs only the integer part of lod
  assign resident = mip != rfu_pkg::MIP_NONE;
  assign raise = mip > lod[7:4];
  assign clamped = ~resident ? 8'd0 : raise ? {mip, 4'b0000} : lod;

endmodule
