module acq_wipe (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [63:0]      slot,
  input  logic [5:0]       signs,
  output logic [7:0][9:0]  wiped
);

  import acq_pkg::*;

  logic gated_clk;

  acq_icg u_gate (
    .clk     (clk),
    .enable  (enable | rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  function automatic logic signed [9:0] signed_byte(input logic [7:0] value, input logic negate);
    logic signed [9:0] wide;
    wide = 10'(signed'(value));
    return negate ? -wide : wide;
  endfunction

  // bytes of each sideband
  logic [1:0][7:0] data_i;
  logic [1:0][7:0] data_q;
  logic [1:0][7:0] pilot_i;
  logic [1:0][7:0] pilot_q;
  logic [1:0]      pilot_sign;
  logic [1:0][1:0] data_sign;

  assign data_i[0] = slot[7:0];
  assign data_q[0] = slot[15:8];
  assign pilot_i[0] = slot[23:16];
  assign pilot_q[0] = slot[31:24];
  assign data_i[1] = slot[39:32];
  assign data_q[1] = slot[47:40];
  assign pilot_i[1] = slot[55:48];
  assign pilot_q[1] = slot[63:56];

  assign pilot_sign[0] = signs[SIGN_PILOT_A];
  assign pilot_sign[1] = signs[SIGN_PILOT_B];
  assign data_sign[0][0] = signs[SIGN_DATA_A_H0];
  assign data_sign[0][1] = signs[SIGN_DATA_A_H1];
  assign data_sign[1][0] = signs[SIGN_DATA_B_H0];
  assign data_sign[1][1] = signs[SIGN_DATA_B_H1];

  // pilot turned by -90 degrees and added to the data
  always_ff @(posedge gated_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int hyp = 0; hyp < 2; hyp++) begin
        wiped[4*side + 2*hyp] <= signed_byte(data_i[side], data_sign[side][hyp])
                               + signed_byte(pilot_q[side], pilot_sign[side]);
        wiped[4*side + 2*hyp + 1] <= signed_byte(data_q[side], data_sign[side][hyp])
                                   + signed_byte(pilot_i[side], !pilot_sign[side]);
      end
    end
  end

endmodule
