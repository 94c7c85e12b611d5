module acq_merge (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [acq_pkg::LANES-1:0][17:0]     head_key,
  input  logic [acq_pkg::LANES-1:0][8:0]      head_bin,
  input  logic [acq_pkg::LANES-1:0]           head_hyp,
  output logic [acq_pkg::LANES-1:0]           pop,
  input  logic                                start,
  input  logic                                flush,
  input  logic                                stop,
  input  logic [31:0]                         tag,
  output logic                                report_valid,
  output logic [63:0]                         report_data,
  input  logic                                report_ready,
  output logic                                reporting,
  output logic                                report_done
);

  import acq_pkg::*;

  typedef struct packed {
    logic [8:0]  bin;
    logic        hyp;
    logic [17:0] key;
  } entry_t;

  logic gated_clk;
  logic popping;
  logic [2:0] pop_count;
  logic [LANES-1:0] winner;
  entry_t popped;
  entry_t [LIST_DEPTH-1:0] ranked;
  logic [2:0] rank;
  logic [2:0] next_rank;
  logic accepted;
  logic opening;
  logic closing;
  logic [63:0] advanced;
  logic [63:0] held;

  acq_icg u_gate (
    .clk     (clk),
    .enable  (start | popping | report_valid | rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // largest head, lower bin on equal keys
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j != i) begin
          if (signed'(head_key[j]) > signed'(head_key[i])) begin
            winner[i] = 1'b0;
          end else if (head_key[j] == head_key[i] && head_bin[j] < head_bin[i]) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    popped = '0;
    for (int i = 0; i < LANES; i++) begin
      if (winner[i]) begin
        popped = popped | entry_t'{bin: head_bin[i], hyp: head_hyp[i], key: head_key[i]};
      end
    end
  end

  assign pop = popping ? winner : '0;

  // eight pops, one per cycle
  // An abort closes the report at the edge at which it executes. The flush, one edge
  // later, keeps a merge that the last insertion starts from opening.
  always_ff @(posedge gated_clk) begin
    if (rst || flush || stop) begin
      popping <= 1'b0;
      pop_count <= '0;
    end else if (start) begin
      popping <= 1'b1;
      pop_count <= '0;
    end else if (popping) begin
      popping <= pop_count != 3'd7;
      pop_count <= pop_count + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (popping) begin
      ranked[pop_count] <= popped;
    end
  end

  // report stream, pk_ready arrives late and only selects the last multiplexer
  assign accepted = report_valid & report_ready;
  assign next_rank = rank + 3'd1;
  assign opening = popping && pop_count == 3'd1;
  assign closing = rst || flush || stop || rank == 3'd7;

  always_comb begin
    if (closing) begin
      advanced = '0;
    end else begin
      advanced = {tag, next_rank == 3'd7, next_rank, ranked[next_rank]};
    end
    if (rst || flush || stop) begin
      held = '0;
    end else if (opening) begin
      held = {tag, 1'b0, 3'd0, ranked[0]};
    end else begin
      held = report_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      report_data <= advanced;
      report_valid <= !closing;
      rank <= closing ? 3'd0 : next_rank;
    end else begin
      report_data <= held;
      report_valid <= !(rst || flush || stop) && (opening || report_valid);
      rank <= (rst || flush || stop || opening) ? 3'd0 : rank;
    end
  end

  assign reporting = report_valid;
  assign report_done = accepted && rank == 3'd7;

endmodule
