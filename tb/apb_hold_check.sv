module apb_hold_check (
  input logic        pclk,
  input logic        reset_n,
  input logic [9:0]  address,
  input logic        write,
  input logic [31:0] write_data
);

  logic reset_n_before;
  logic [42:0] request_before;
  bit sampled = 0;
  int changes = 0;

  // The values seen at a pclk edge are those after the edge before, so they are compared with the values before
  // that edge whenever the retimed reset was low there.
  always @(posedge pclk) begin
    if (sampled && reset_n_before === 1'b0 && {address, write, write_data} !== request_before) begin
      changes++;
      $error("held APB request changed inside the APB reset: address %03h write %b data %08h became %03h %b %08h",
             {request_before[42:33], 2'b00}, request_before[32], request_before[31:0], {address, 2'b00}, write,
             write_data);
    end
    reset_n_before = reset_n;
    request_before = {address, write, write_data};
    sampled = 1;
  end

  // the testbench prints its verdict before this, so a run with changes ends on this line
  final begin
    if (changes != 0) begin
      $display("BENCH FAIL %0d changes of the held APB request inside the APB reset", changes);
    end
  end

endmodule

bind acq_apb_if apb_hold_check u_hold_check (
  .pclk       (pclk),
  .reset_n    (reset_n),
  .address    (address),
  .write      (write),
  .write_data (write_data)
);
