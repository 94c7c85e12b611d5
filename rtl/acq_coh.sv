module acq_coh (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             read_valid,
  input  logic             sum_valid,
  input  logic             first_block,
  input  logic [7:0][9:0]  wiped,
  input  logic [63:0]      read_a,
  input  logic [63:0]      read_b,
  output logic [7:0][15:0] sums
);

  logic read_clk;
  logic sum_clk;
  logic [7:0][9:0] wiped_held;
  logic [7:0][15:0] stored;

  acq_icg u_read_gate (
    .clk     (clk),
    .enable  (read_valid | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  acq_icg u_sum_gate (
    .clk     (clk),
    .enable  (sum_valid | rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // bank words registered beside the wiped values
  always_ff @(posedge read_clk) begin
    wiped_held <= wiped;
    stored <= {read_b, read_a};
  end

  // block 0 starts a new sum
  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (first_block) begin
        sums[i] <= 16'(signed'(wiped_held[i]));
      end else begin
        sums[i] <= stored[i] + 16'(signed'(wiped_held[i]));
      end
    end
  end

endmodule
