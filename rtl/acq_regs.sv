module acq_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic [9:0]   address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic         error,
  output logic [31:0]  read_data,
  output logic         start,
  output logic         abort,
  output logic [6:0]   phase0,
  output logic [6:0]   intervals,
  output logic [3:0]   coh_shift,
  output logic [3:0]   diff_shift,
  output logic [31:0]  pass_tag,
  output logic [99:0]  pilot_a,
  output logic [99:0]  pilot_b,
  output logic [511:0] symbols,
  input  logic         busy,
  input  logic         accepting,
  input  logic         reporting
);

  import acq_pkg::*;

  logic request_sync;
  logic serve;
  logic is_ctrl;
  logic is_status;
  logic is_config;
  logic is_tag;
  logic is_pilot_a;
  logic is_pilot_b;
  logic is_symbol;
  logic is_table;
  logic config_invalid;
  logic refused;
  logic accepted;
  logic [31:0] read_value;
  logic [127:0] pilot_a_padded;
  logic [127:0] pilot_b_padded;
  logic config_clk;
  logic tag_clk;

  acq_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // address decode
  assign is_ctrl = (address == 10'h000);
  assign is_status = (address == 10'h001);
  assign is_config = (address == 10'h002);
  assign is_tag = (address == 10'h003);
  assign is_pilot_a = (address[9:2] == 8'h10);
  assign is_pilot_b = (address[9:2] == 8'h11);
  assign is_symbol = (address[9:4] == 6'h08);
  assign is_table = is_config | is_tag | is_pilot_a | is_pilot_b | is_symbol;

  // error rules
  assign config_invalid = (write_data[6:0] > 7'd99)
                        | (write_data[14:8] < 7'(MIN_INTERVALS))
                        | (write_data[14:8] > 7'(MAX_INTERVALS));
  assign refused = ~(is_ctrl | is_status | is_table)
                 | (write & is_status)
                 | (write & is_table & busy)
                 | (write & is_config & config_invalid)
                 | (write & is_ctrl & write_data[0] & ~write_data[1] & busy);

  assign serve = request_sync & ~acknowledge;
  assign accepted = serve & ~rst & ~refused & write;

  // read multiplexer
  assign pilot_a_padded = {28'd0, pilot_a};
  assign pilot_b_padded = {28'd0, pilot_b};

  always_comb begin
    read_value = '0;
    if (is_status) begin
      read_value = {29'd0, reporting, accepting, busy};
    end else if (is_config) begin
      read_value = {8'd0, diff_shift, coh_shift, 1'b0, intervals, 1'b0, phase0};
    end else if (is_tag) begin
      read_value = pass_tag;
    end else if (is_pilot_a) begin
      read_value = pilot_a_padded[{address[1:0], 5'd0} +: 32];
    end else if (is_pilot_b) begin
      read_value = pilot_b_padded[{address[1:0], 5'd0} +: 32];
    end else if (is_symbol) begin
      read_value = symbols[{address[3:0], 5'd0} +: 32];
    end
  end

  // level responder
  // kept out of the core reset, so a request pending across a core reset is still answered,
  // with the error flag while the reset lasts
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (!acknowledge) begin
      acknowledge <= 1'b1;
      error <= rst | refused;
      read_data <= (rst | refused | write) ? 32'd0 : read_value;
    end
  end

  // control pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start <= accepted & is_ctrl & write_data[0] & ~write_data[1];
      abort <= accepted & is_ctrl & write_data[1];
    end
  end

  // configuration
  acq_icg u_config_gate (
    .clk     (clk),
    .enable  ((accepted & is_config) | rst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      phase0 <= 7'd0;
      intervals <= 7'd2;
      coh_shift <= 4'd0;
      diff_shift <= 4'd0;
    end else begin
      phase0 <= write_data[6:0];
      intervals <= write_data[14:8];
      coh_shift <= write_data[19:16];
      diff_shift <= write_data[23:20];
    end
  end

  acq_icg u_tag_gate (
    .clk     (clk),
    .enable  ((accepted & is_tag) | rst),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      pass_tag <= 32'd0;
    end else begin
      pass_tag <= write_data;
    end
  end

  // pilot codes, word 3 holds chips 96 to 99
  for (genvar w = 0; w < 4; w++) begin : g_pilot
    localparam int WIDTH = (w == 3) ? 4 : 32;
    logic pilot_a_clk;
    logic pilot_b_clk;
    logic [WIDTH-1:0] word_a;
    logic [WIDTH-1:0] word_b;

    acq_icg u_gate_a (
      .clk     (clk),
      .enable  ((accepted & is_pilot_a & (address[1:0] == 2'(w))) | rst),
      .scan_en (scan_en),
      .gclk    (pilot_a_clk)
    );

    acq_icg u_gate_b (
      .clk     (clk),
      .enable  ((accepted & is_pilot_b & (address[1:0] == 2'(w))) | rst),
      .scan_en (scan_en),
      .gclk    (pilot_b_clk)
    );

    always_ff @(posedge pilot_a_clk) begin
      if (rst) begin
        word_a <= '0;
      end else begin
        word_a <= write_data[WIDTH-1:0];
      end
    end

    always_ff @(posedge pilot_b_clk) begin
      if (rst) begin
        word_b <= '0;
      end else begin
        word_b <= write_data[WIDTH-1:0];
      end
    end

    assign pilot_a[32*w +: WIDTH] = word_a;
    assign pilot_b[32*w +: WIDTH] = word_b;
  end

  // assisted symbols
  for (genvar w = 0; w < 16; w++) begin : g_symbol
    logic symbol_clk;
    logic [31:0] word;

    acq_icg u_gate (
      .clk     (clk),
      .enable  ((accepted & is_symbol & (address[3:0] == 4'(w))) | rst),
      .scan_en (scan_en),
      .gclk    (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign symbols[32*w +: 32] = word;
  end

endmodule
