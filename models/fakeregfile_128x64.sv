module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [127:0] written;

  initial begin
    written = '0;
  end

  // a word never written, or written at the same edge, reads as unknown
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (!written[raddr_in] || (wen_in && waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      written[waddr_in] <= 1'b1;
    end
  end

endmodule
