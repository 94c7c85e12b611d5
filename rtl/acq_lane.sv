module acq_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               beat_accept,
  input  logic [63:0]        slot,
  input  acq_pkg::beat_tag_t tag,
  input  logic [3:0]         coh_shift,
  input  logic [3:0]         diff_shift,
  input  logic               list_clear,
  input  logic               flush,
  output logic [17:0]        head_key,
  output logic [8:0]         head_bin,
  output logic               head_hyp,
  input  logic               pop,
  output logic               insert_done
);

  import acq_pkg::*;

  // stage k holds a beat accepted k edges earlier
  localparam int DEPTH = 12;

  typedef struct packed {
    logic       first_block;
    logic       last_block;
    logic       last_dwell;
    logic       first_interval;
    logic       second_interval;
    logic [6:0] beat;
    logic [5:0] signs;
  } flags_t;

  logic input_clk;
  logic slice_clk;
  logic tag_clk;
  logic prev_clk;
  logic diff_clk;

  logic [63:0] input_slot;
  logic [63:0] slice_slot;
  flags_t input_flags;
  flags_t slice_flags;

  logic [DEPTH-1:0] valid;
  logic [3:2] first_block;
  logic [9:2] last_block;
  logic [9:2] first_interval;
  logic [8:2] second_interval;
  logic [DEPTH-1:2] last_dwell;
  logic [DEPTH-1:2][6:0] beat;

  logic [8:3] differential;
  logic cur_read;
  logic prev_read;
  logic prev_write;
  logic diff_read;
  logic diff_write;

  logic [7:0][9:0] wiped;
  logic [7:0][15:0] sums;
  logic [3:0][15:0] diff;
  logic [63:0] cur_data0;
  logic [63:0] cur_data1;
  logic [63:0] prev_data0;
  logic [63:0] prev_data1;
  logic [63:0] diff_data;

  // input register at the west edge
  acq_icg u_input_gate (
    .clk     (clk),
    .enable  (beat_accept | rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_slot <= slot;
    input_flags <= '{
      first_block:     tag.first_block,
      last_block:      tag.last_block,
      last_dwell:      tag.last_dwell,
      first_interval:  tag.first_interval,
      second_interval: tag.second_interval,
      beat:            tag.beat,
      signs:           tag.signs
    };
  end

  // second register in the lane slice
  acq_icg u_slice_gate (
    .clk     (clk),
    .enable  (valid[0] | rst),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_slot <= input_slot;
    slice_flags <= input_flags;
  end

  // tag pipeline, a flush drops every beat in flight
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], tag.valid};
    end
  end

  acq_icg u_tag_gate (
    .clk     (clk),
    .enable  (|valid[DEPTH-2:1] | rst),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    first_block <= {first_block[2], slice_flags.first_block};
    last_block <= {last_block[8:2], slice_flags.last_block};
    last_dwell <= {last_dwell[DEPTH-2:2], slice_flags.last_dwell};
    first_interval <= {first_interval[8:2], slice_flags.first_interval};
    second_interval <= {second_interval[7:2], slice_flags.second_interval};
    beat <= {beat[DEPTH-2:2], slice_flags.beat};
  end

  // memory enables, each from the tag at its own stage
  assign cur_read = valid[1] & !slice_flags.first_block;
  assign prev_read = valid[2] & last_block[2] & !first_interval[2];
  assign prev_write = valid[4] & last_block[4];
  assign diff_read = valid[6] & last_block[6] & !first_interval[6] & !second_interval[6];
  assign diff_write = valid[9] & last_block[9] & !first_interval[9];

  for (genvar stage = 3; stage <= 8; stage++) begin : g_differential
    assign differential[stage] = valid[stage] & last_block[stage] & !first_interval[stage];
  end

  // current banks
  acq_ram u_cur0 (
    .clk        (clk),
    .read_en    (cur_read),
    .read_addr  (slice_flags.beat),
    .read_data  (cur_data0),
    .write_en   (valid[4]),
    .write_addr (beat[4]),
    .write_data (sums[3:0])
  );

  acq_ram u_cur1 (
    .clk        (clk),
    .read_en    (cur_read),
    .read_addr  (slice_flags.beat),
    .read_data  (cur_data1),
    .write_en   (valid[4]),
    .write_addr (beat[4]),
    .write_data (sums[7:4])
  );

  // previous banks
  acq_icg u_prev_gate (
    .clk     (clk),
    .enable  (prev_read | prev_write | rst),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  acq_ram u_prev0 (
    .clk        (prev_clk),
    .read_en    (prev_read),
    .read_addr  (beat[2]),
    .read_data  (prev_data0),
    .write_en   (prev_write),
    .write_addr (beat[4]),
    .write_data (sums[3:0])
  );

  acq_ram u_prev1 (
    .clk        (prev_clk),
    .read_en    (prev_read),
    .read_addr  (beat[2]),
    .read_data  (prev_data1),
    .write_en   (prev_write),
    .write_addr (beat[4]),
    .write_data (sums[7:4])
  );

  // differential bank
  acq_icg u_diff_gate (
    .clk     (clk),
    .enable  (diff_read | diff_write | rst),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  acq_ram u_diff (
    .clk        (diff_clk),
    .read_en    (diff_read),
    .read_addr  (beat[6]),
    .read_data  (diff_data),
    .write_en   (diff_write),
    .write_addr (beat[9]),
    .write_data (diff)
  );

  // datapath
  acq_wipe u_wipe (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (valid[1]),
    .slot    (slice_slot),
    .signs   (slice_flags.signs),
    .wiped   (wiped)
  );

  acq_coh u_coh (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_valid  (valid[2]),
    .sum_valid   (valid[3]),
    .first_block (first_block[3]),
    .wiped       (wiped),
    .read_a      (cur_data0),
    .read_b      (cur_data1),
    .sums        (sums)
  );

  acq_diff u_diff_path (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .coh_shift       (coh_shift),
    .diff_shift      (diff_shift),
    .active          (differential),
    .second_interval (second_interval[8]),
    .sums            (sums),
    .prev_a          (prev_data0),
    .prev_b          (prev_data1),
    .diff_read       (diff_data),
    .diff            (diff)
  );

  acq_peak_lane #(
    .LANE (LANE)
  ) u_peak (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .diff         (diff),
    .metric_valid (valid[9] & last_dwell[9]),
    .choice_valid (valid[10] & last_dwell[10]),
    .beat         (beat[10]),
    .insert       (valid[11] & last_dwell[11] & !flush),
    .last_beat    (&beat[11]),
    .list_clear   (list_clear),
    .pop          (pop),
    .head_key     (head_key),
    .head_bin     (head_bin),
    .head_hyp     (head_hyp),
    .insert_done  (insert_done)
  );

endmodule
