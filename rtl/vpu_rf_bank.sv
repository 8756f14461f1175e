// One 64x64 two-port register-file bank with a bit write mask.
module vpu_rf_bank (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
