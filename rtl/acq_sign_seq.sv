module acq_sign_seq (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               abort,
  input  logic [6:0]         phase0,
  input  logic [6:0]         intervals,
  input  logic [99:0]        pilot_a,
  input  logic [99:0]        pilot_b,
  input  logic [511:0]       symbols,
  input  logic               cor_valid,
  output logic               cor_ready,
  output logic               beat_accept,
  output acq_pkg::beat_tag_t tag,
  output logic               list_clear,
  output logic               flush,
  output logic               stop,
  input  logic               report_done,
  output logic               busy
);

  import acq_pkg::*;

  // chip 0 is the leftmost bit of the hexadecimal code, padded to 32 chips
  localparam logic [31:0] DATA_CODE_A = {20'h842E9, 12'd0};
  localparam logic [3:0] DATA_CODE_B = 4'hE;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_ACCEPT,
    STATE_DRAIN
  } state_t;

  state_t state;
  logic [1:0] prepare_step;
  logic advance;

  logic [6:0] beat;
  logic [4:0] block;
  logic [5:0] interval;
  logic [5:0] interval_before_last;
  logic first_block;
  logic last_block;
  logic last_dwell;
  logic first_interval;
  logic second_interval;
  logic last_interval;
  logic [5:0] signs;

  logic [6:0] code_chip;
  logic [4:0] data_chip_a;
  logic [6:0] symbol_a;
  logic [8:0] symbol_b;
  logic [4:0] phase_mod20;

  logic [127:0] pilot_a_padded;
  logic [127:0] pilot_b_padded;
  logic [511:0] symbols_b_padded;
  logic [15:0] pilot_a_group;
  logic [15:0] pilot_b_group;
  logic [15:0] symbol_a_group;
  logic [15:0] symbol_b_group;
  logic [3:0] code_chip_low;
  logic [3:0] symbol_a_low;
  logic [3:0] symbol_b_low;
  logic data_chip_a_sign;
  logic data_chip_b_sign;
  logic data_sign_a;
  logic data_sign_b;
  logic [5:0] signs_next;

  logic block_end;

  // beat acceptance
  assign beat_accept = cor_valid & cor_ready & ~rst;
  assign block_end = beat_accept & (beat == 7'(BEATS - 1));
  assign busy = (state != STATE_IDLE);
  assign stop = abort & busy;

  // pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      cor_ready <= 1'b0;
      list_clear <= 1'b0;
      flush <= 1'b0;
      advance <= 1'b0;
      prepare_step <= '0;
    end else begin
      list_clear <= 1'b0;
      flush <= 1'b0;
      advance <= block_end;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PREPARE;
            list_clear <= 1'b1;
            prepare_step <= '0;
          end
        end
        STATE_PREPARE: begin
          prepare_step <= prepare_step + 2'd1;
          if (prepare_step == 2'd3) begin
            state <= STATE_ACCEPT;
            cor_ready <= 1'b1;
            advance <= 1'b1;
          end
        end
        STATE_ACCEPT: begin
          if (block_end && last_dwell) begin
            state <= STATE_DRAIN;
            cor_ready <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (report_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (stop) begin
        state <= STATE_IDLE;
        cor_ready <= 1'b0;
        flush <= 1'b1;
      end
    end
  end

  // beat, block and interval counters
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      block <= '0;
      interval <= '0;
      first_block <= 1'b0;
      last_block <= 1'b0;
      last_dwell <= 1'b0;
      first_interval <= 1'b0;
      second_interval <= 1'b0;
      last_interval <= 1'b0;
      signs <= '0;
    end else if (state == STATE_IDLE && start) begin
      beat <= '0;
      block <= '0;
      interval <= '0;
      first_block <= 1'b1;
      last_block <= 1'b0;
      last_dwell <= 1'b0;
      first_interval <= 1'b1;
      second_interval <= 1'b0;
      last_interval <= 1'b0;
    end else if (state == STATE_PREPARE && prepare_step == 2'd3) begin
      signs <= signs_next;
    end else if (beat_accept) begin
      beat <= beat + 7'd1;
      if (block_end) begin
        signs <= signs_next;
        block <= last_block ? 5'd0 : block + 5'd1;
        first_block <= last_block;
        last_block <= (block == 5'(BLOCKS - 2));
        last_dwell <= (block == 5'(BLOCKS - 2)) && last_interval;
        if (last_block) begin
          interval <= interval + 6'd1;
          first_interval <= 1'b0;
          second_interval <= first_interval;
          last_interval <= (interval == interval_before_last);
        end
      end
    end
  end

  // chips and symbol indices of the next block
  always_comb begin
    if (phase0 >= 7'd80) begin
      phase_mod20 = 5'(phase0 - 7'd80);
    end else if (phase0 >= 7'd60) begin
      phase_mod20 = 5'(phase0 - 7'd60);
    end else if (phase0 >= 7'd40) begin
      phase_mod20 = 5'(phase0 - 7'd40);
    end else if (phase0 >= 7'd20) begin
      phase_mod20 = 5'(phase0 - 7'd20);
    end else begin
      phase_mod20 = 5'(phase0);
    end
  end

  // 100 is a multiple of 4, so the low bits of code_chip give the E5b data chip
  always_ff @(posedge clk) begin
    if (state == STATE_PREPARE && prepare_step == 2'd0) begin
      code_chip <= phase0;
      data_chip_a <= phase_mod20;
      symbol_a <= '0;
      symbol_b <= '0;
      interval_before_last <= 6'(intervals - 7'd2);
    end else if (advance) begin
      code_chip <= (code_chip == 7'd99) ? 7'd0 : code_chip + 7'd1;
      data_chip_a <= (data_chip_a == 5'd19) ? 5'd0 : data_chip_a + 5'd1;
      if (data_chip_a == 5'd19) begin
        symbol_a <= symbol_a + 7'd1;
      end
      if (code_chip[1:0] == 2'd3) begin
        symbol_b <= symbol_b + 9'd1;
      end
    end
  end

  // sign selection, first stage
  // the tables are cut into 16-bit groups so that no select spans more than 32 entries
  assign pilot_a_padded = {28'd0, pilot_a};
  assign pilot_b_padded = {28'd0, pilot_b};
  assign symbols_b_padded = {128'd0, symbols[511:128]};

  always_ff @(posedge clk) begin
    pilot_a_group <= pilot_a_padded[{code_chip[6:4], 4'd0} +: 16];
    pilot_b_group <= pilot_b_padded[{code_chip[6:4], 4'd0} +: 16];
    symbol_a_group <= symbols[{2'd0, symbol_a[6:4], 4'd0} +: 16];
    symbol_b_group <= symbols_b_padded[{symbol_b[8:4], 4'd0} +: 16];
    code_chip_low <= code_chip[3:0];
    symbol_a_low <= symbol_a[3:0];
    symbol_b_low <= symbol_b[3:0];
    data_chip_a_sign <= DATA_CODE_A[5'd31 - data_chip_a];
    data_chip_b_sign <= DATA_CODE_B[2'd3 - code_chip[1:0]];
  end

  // sign selection, second stage
  // hypothesis 1 adds a transition against the assistance at every symbol boundary
  assign data_sign_a = data_chip_a_sign ^ symbol_a_group[symbol_a_low];
  assign data_sign_b = data_chip_b_sign ^ symbol_b_group[symbol_b_low];

  always_ff @(posedge clk) begin
    signs_next[SIGN_PILOT_A] <= pilot_a_group[code_chip_low];
    signs_next[SIGN_PILOT_B] <= pilot_b_group[code_chip_low];
    signs_next[SIGN_DATA_A_H0] <= data_sign_a;
    signs_next[SIGN_DATA_A_H1] <= data_sign_a ^ symbol_a_low[0];
    signs_next[SIGN_DATA_B_H0] <= data_sign_b;
    signs_next[SIGN_DATA_B_H1] <= data_sign_b ^ symbol_b_low[0];
  end

  // tag of the offered beat
  assign tag.valid = beat_accept;
  assign tag.first_block = first_block;
  assign tag.last_block = last_block;
  assign tag.last_dwell = last_dwell;
  assign tag.first_interval = first_interval;
  assign tag.second_interval = second_interval;
  assign tag.beat = beat;
  assign tag.signs = signs;

endmodule
