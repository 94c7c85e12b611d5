module acq_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic released;
  logic retimed;

  // asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // released falls between edges, so it passes two plain flops before any logic sees it.
  // The first of them may go metastable.
  always_ff @(posedge clk) begin
    retimed <= released;
    rst_out_n <= retimed;
  end

endmodule
