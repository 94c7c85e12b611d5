module e5acq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cor_valid,
  output logic         cor_ready,
  input  logic [255:0] cor_data,
  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [63:0]  pk_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import acq_pkg::*;

  logic core_reset_n;
  logic apb_reset_n;
  logic rst;

  logic request;
  logic [9:0] address;
  logic write;
  logic [31:0] write_data;
  logic acknowledge;
  logic error;
  logic [31:0] read_data;

  logic start;
  logic abort;
  logic [6:0] phase0;
  logic [6:0] intervals;
  logic [3:0] coh_shift;
  logic [3:0] diff_shift;
  logic [31:0] pass_tag;
  logic [99:0] pilot_a;
  logic [99:0] pilot_b;
  logic [511:0] symbols;

  logic ready;
  logic beat_accept;
  beat_tag_t tag;
  logic list_clear;
  logic flush;
  logic stop;
  logic busy;

  logic [LANES-1:0][17:0] head_key;
  logic [LANES-1:0][8:0] head_bin;
  logic [LANES-1:0] head_hyp;
  logic [LANES-1:0] pop;
  // lane 0 alone starts the merge, since every lane inserts its last bin at the same edge
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0] insert_done;
  // verilator lint_on UNUSEDSIGNAL
  logic report_valid;
  logic [63:0] report_data;
  logic reporting;
  logic report_done;

  // reset synchronizers
  acq_rst_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  acq_rst_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_reset_n)
  );

  assign rst = ~core_reset_n;

  // apb side
  acq_apb_if u_apb_if (
    .pclk        (pclk),
    .reset_n     (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .error       (error),
    .read_data   (read_data)
  );

  // registers and tables
  acq_regs u_regs (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .request     (request),
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .error       (error),
    .read_data   (read_data),
    .start       (start),
    .abort       (abort),
    .phase0      (phase0),
    .intervals   (intervals),
    .coh_shift   (coh_shift),
    .diff_shift  (diff_shift),
    .pass_tag    (pass_tag),
    .pilot_a     (pilot_a),
    .pilot_b     (pilot_b),
    .symbols     (symbols),
    .busy        (busy),
    .accepting   (ready),
    .reporting   (reporting)
  );

  // pass control and signs
  acq_sign_seq u_sign_seq (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .abort       (abort),
    .phase0      (phase0),
    .intervals   (intervals),
    .pilot_a     (pilot_a),
    .pilot_b     (pilot_b),
    .symbols     (symbols),
    .cor_valid   (cor_valid),
    .cor_ready   (ready),
    .beat_accept (beat_accept),
    .tag         (tag),
    .list_clear  (list_clear),
    .flush       (flush),
    .stop        (stop),
    .report_done (report_done),
    .busy        (busy)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    acq_lane #(
      .LANE (l)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .beat_accept (beat_accept),
      .slot        (cor_data[64*l +: 64]),
      .tag         (tag),
      .coh_shift   (coh_shift),
      .diff_shift  (diff_shift),
      .list_clear  (list_clear),
      .flush       (flush),
      .head_key    (head_key[l]),
      .head_bin    (head_bin[l]),
      .head_hyp    (head_hyp[l]),
      .pop         (pop[l]),
      .insert_done (insert_done[l])
    );
  end

  // merge and report
  acq_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_key     (head_key),
    .head_bin     (head_bin),
    .head_hyp     (head_hyp),
    .pop          (pop),
    .start        (insert_done[0]),
    .flush        (flush),
    .stop         (stop),
    .tag          (pass_tag),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (pk_ready),
    .reporting    (reporting),
    .report_done  (report_done)
  );

  // ports
  // ready and valid are cut by the core reset, which is high one edge before the registers
  // behind them take it, so no handshake completes at an edge where the core is in reset
  assign cor_ready = ready & core_reset_n;
  assign pk_valid = report_valid & core_reset_n;
  assign pk_data = report_data & {64{core_reset_n}};
  assign scan_out = '0;

endmodule
