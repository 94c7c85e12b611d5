module acq_diff (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       coh_shift,
  input  logic [3:0]       diff_shift,
  input  logic [8:3]       active,
  input  logic             second_interval,
  input  logic [7:0][15:0] sums,
  input  logic [63:0]      prev_a,
  input  logic [63:0]      prev_b,
  input  logic [63:0]      diff_read,
  output logic [3:0][15:0] diff
);

  logic [8:3] stage_clk;
  logic [3:0] coh_shift_local;
  logic [3:0] diff_shift_local;
  logic [7:0][15:0] previous;
  logic [7:0][7:0] current_round;
  logic [7:0][7:0] previous_round;
  logic [7:0][15:0] products;
  logic [3:0][15:0] product_sum;
  logic [3:0][15:0] scaled;
  logic [3:0][15:0] stored;

  // one gate per stage, opened by the last-block tag there
  for (genvar stage = 3; stage <= 8; stage++) begin : g_gate
    acq_icg u_gate (
      .clk     (clk),
      .enable  (active[stage] | rst),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // local copies of the shifts, which are stable while a pass runs, keep the
  // configuration register out of the rounding path
  always_ff @(posedge clk) begin
    coh_shift_local <= coh_shift;
    diff_shift_local <= diff_shift;
  end

  // the half is added after the shift, which gives the same result as adding
  // 2**(shift-1) first at 17 bits but needs a carry chain of only 8 bits
  function automatic logic [7:0] round_sum(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] shifted;
    shifted = signed'({value, 1'b0}) >>> shift;
    if (shifted >= 17'sd255) begin
      return 8'sd127;
    end else if (shifted <= -17'sd256) begin
      return -8'sd127;
    end
    return shifted[8:1] + 8'(shifted[0]);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // previous sums registered
  always_ff @(posedge stage_clk[3]) begin
    previous <= {prev_b, prev_a};
  end

  // round to 8 bits
  always_ff @(posedge stage_clk[4]) begin
    for (int i = 0; i < 8; i++) begin
      current_round[i] <= round_sum(sums[i], coh_shift_local);
      previous_round[i] <= round_sum(previous[i], coh_shift_local);
    end
  end

  // products
  always_ff @(posedge stage_clk[5]) begin
    for (int i = 0; i < 8; i++) begin
      products[i] <= 16'(signed'(current_round[i]) * signed'(previous_round[i]));
    end
  end

  // product sums
  always_ff @(posedge stage_clk[6]) begin
    for (int pair = 0; pair < 4; pair++) begin
      product_sum[pair] <= products[2*pair] + products[2*pair + 1];
    end
  end

  // scaled, beside the differential bank word
  always_ff @(posedge stage_clk[7]) begin
    for (int pair = 0; pair < 4; pair++) begin
      scaled[pair] <= signed'(product_sum[pair]) >>> diff_shift_local;
    end
    stored <= diff_read;
  end

  // saturating accumulation, the second interval starts it
  always_ff @(posedge stage_clk[8]) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (second_interval) begin
        diff[pair] <= scaled[pair];
      end else begin
        diff[pair] <= saturate(17'(signed'(stored[pair])) + 17'(signed'(scaled[pair])));
      end
    end
  end

endmodule
