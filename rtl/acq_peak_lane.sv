module acq_peak_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][15:0] diff,
  input  logic             metric_valid,
  input  logic             choice_valid,
  input  logic [6:0]       beat,
  input  logic             insert,
  input  logic             last_beat,
  input  logic             list_clear,
  input  logic             pop,
  output logic [17:0]      head_key,
  output logic [8:0]       head_bin,
  output logic             head_hyp,
  output logic             insert_done
);

  import acq_pkg::*;

  typedef struct packed {
    logic [17:0] key;
    logic        hyp;
    logic [6:0]  beat;
  } entry_t;

  localparam entry_t EMPTY = '{key: 18'h20000, hyp: 1'b0, beat: 7'd0};

  logic metric_clk;
  logic choice_clk;
  logic list_clk;
  logic report_clk;
  logic [16:0] metric0;
  logic [16:0] metric1;
  entry_t candidate;
  entry_t [LIST_DEPTH-1:0] list;
  entry_t [LIST_DEPTH-1:0] inserted;
  entry_t [LIST_DEPTH-1:0] report_list;
  logic [LIST_DEPTH-1:0] ahead;

  acq_icg u_metric_gate (
    .clk     (clk),
    .enable  (metric_valid | rst),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  acq_icg u_choice_gate (
    .clk     (clk),
    .enable  (choice_valid | rst),
    .scan_en (scan_en),
    .gclk    (choice_clk)
  );

  acq_icg u_list_gate (
    .clk     (clk),
    .enable  (insert | list_clear | rst),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  acq_icg u_report_gate (
    .clk     (clk),
    .enable  (insert_done | pop | list_clear | rst),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  // sideband sums per hypothesis
  always_ff @(posedge metric_clk) begin
    metric0 <= 17'(signed'(diff[0])) + 17'(signed'(diff[2]));
    metric1 <= 17'(signed'(diff[1])) + 17'(signed'(diff[3]));
  end

  // larger metric, hypothesis 0 on a tie
  always_ff @(posedge choice_clk) begin
    if (signed'(metric1) > signed'(metric0)) begin
      candidate <= '{key: 18'(signed'(metric1)), hyp: 1'b1, beat: beat};
    end else begin
      candidate <= '{key: 18'(signed'(metric0)), hyp: 1'b0, beat: beat};
    end
  end

  // insertion behind every entry of equal or larger key
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      ahead[i] = signed'(list[i].key) >= signed'(candidate.key);
    end
  end

  assign inserted[0] = ahead[0] ? list[0] : candidate;

  for (genvar i = 1; i < LIST_DEPTH; i++) begin : g_insert
    always_comb begin
      if (ahead[i]) begin
        inserted[i] = list[i];
      end else if (ahead[i-1]) begin
        inserted[i] = candidate;
      end else begin
        inserted[i] = list[i-1];
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (rst || list_clear) begin
      list <= {LIST_DEPTH{EMPTY}};
    end else begin
      list <= inserted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_done <= 1'b0;
    end else begin
      insert_done <= insert & last_beat;
    end
  end

  // the merge pops from this copy, which is loaded once after the last insertion
  // and is placed at the merge, to keep the pop loop at the east edge while only
  // the load crosses the die
  always_ff @(posedge report_clk) begin
    if (rst || list_clear) begin
      report_list <= {LIST_DEPTH{EMPTY}};
    end else if (insert_done) begin
      report_list <= list;
    end else begin
      report_list <= {EMPTY, report_list[LIST_DEPTH-1:1]};
    end
  end

  assign head_key = report_list[0].key;
  assign head_hyp = report_list[0].hyp;
  assign head_bin = 9'(LANES * report_list[0].beat + LANE);

endmodule
