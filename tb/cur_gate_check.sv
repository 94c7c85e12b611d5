module cur_gate_check (
  input logic clk
);

  import acq_pkg::*;

  // wrong edges printed a lane, the final count covers the rest
  localparam int SHOWN = 10;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic rst;
    logic flush;
    beat_tag_t tag;
    logic enable;

    assign rst = e5acq.g_lane[lane].u_lane.rst;
    assign flush = e5acq.g_lane[lane].u_lane.flush;
    assign tag = e5acq.g_lane[lane].u_lane.tag;
    assign enable = e5acq.g_lane[lane].u_lane.u_cur_gate.enable;

    // own copy of the lane's tag, stage k holding the beat accepted k edges before
    logic [4:0] valid = '0;
    logic [1:0] first_block = '0;
    logic read;
    logic write;
    logic expected;

    // the edge after stage 1 reads the banks outside block 0, the edge after stage 4 writes them
    assign read = valid[1] & !first_block[1];
    assign write = valid[4];
    assign expected = read | write | rst;

    bit armed = 0;
    int wrong = 0;

    // Values read at an edge are those before it, which the gate's latch takes. Nothing is compared before the
    // first reset, since the lane's registers are unknown until then.
    always @(posedge clk) begin
      if (armed && enable !== expected) begin
        wrong++;
        if (wrong <= SHOWN) begin
          $display("BENCH FAIL cur_gate lane %0d at %0.3f ns: enable %b, expected %b (read %b, write %b, reset %b)",
                   lane, $realtime, enable, expected, read, write, rst);
        end
      end
      if (rst === 1'b1) begin
        armed <= 1;
      end
      valid <= (rst || flush) ? '0 : {valid[3:0], tag.valid};
      first_block <= {first_block[0], tag.first_block};
    end

    // the testbench prints its verdict before this, so a run with a wrong enable ends on this line
    final begin
      if (wrong != 0) begin
        $display("BENCH FAIL cur_gate lane %0d: enable wrong at %0d clk edges", lane, wrong);
      end else if (!armed) begin
        $display("BENCH FAIL cur_gate lane %0d: no reset seen, nothing checked", lane);
      end
    end
  end

endmodule

bind e5acq cur_gate_check u_cur_gate_check (
  .clk (clk)
);
