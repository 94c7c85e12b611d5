`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 256;
  localparam int LEAST_MATCH = 64;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (REPORTED_LENGTH[chain] > length) begin
        length = REPORTED_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int SHIFTS = longest_chain() + WINDOW;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  e5acq dut (
    .clk(clk),
    .rst_n(1'b1),
    .cor_valid(1'b0),
    .cor_ready(),
    .cor_data('0),
    .pk_valid(),
    .pk_ready(1'b0),
    .pk_data(),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift rate, rising at PERIOD/2
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  bit sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  // first shift at which chain `source` delayed by `delay` and inverted by
  // `inverted` stops matching what came out of `chain`
  function automatic int first_mismatch(int chain, int source, int delay, bit inverted);
    for (int shift = delay; shift < SHIFTS; shift++) begin
      if (seen[chain][shift] !== (sent[source][shift - delay] ^ inverted)) begin
        return shift;
      end
    end
    return SHIFTS;
  endfunction

  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= SHIFTS - LEAST_MATCH; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (first_mismatch(chain, source, delay, inverted) == SHIFTS) begin
            return $sformatf("delivers scan_in[%0d] after %0d shifts, %s", source, delay,
                             inverted ? "inverted" : "true");
          end
        end
      end
    end
    return "delivers no copy of any scan input";
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int flops = 0;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = 1'($urandom_range(1));
      end
    end

    // sample and drive in the low phase, a quarter period before each rising edge
    #(PERIOD / 4);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = sent[chain][shift];
      end
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = REPORTED_LENGTH[chain];
      automatic int mismatch = first_mismatch(chain, chain, length, INVERTED[chain]);
      automatic string result = "";
      if (mismatch < SHIFTS) begin
        result = $sformatf("shift %0d gave %b for %b, %s", mismatch, seen[chain][mismatch],
                           sent[chain][mismatch - length] ^ INVERTED[chain], diagnose(chain));
      end
      if (NETLIST_LENGTH[chain] < 0) begin
        result = {result, result == "" ? "" : "; ", "no path to scan_out in the netlist"};
      end else if (NETLIST_LENGTH[chain] != length) begin
        result = {result, result == "" ? "" : "; ",
                  $sformatf("%0d flops in the netlist", NETLIST_LENGTH[chain])};
      end
      result = result == "" ? "pass" : {"FAIL: ", result};
      if (result != "pass") begin
        failed++;
      end
      flops += length;
      $display("chain %2d  %4d flops  %s  %0d bits  %s", chain, length,
               INVERTED[chain] ? "inverted" : "true    ", SHIFTS - length, result);
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, SHIFTS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
