module acq_apb_if (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic        error,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic ready;
  logic issue;
  logic finish;
  logic [31:0] read_hold;
  logic error_hold;

  acq_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // a new request waits for the previous acknowledge to be seen low, which also covers a
  // request dropped by the apb reset that the core is still answering
  assign issue = apb_psel & ~request & ~ready & ~acknowledge_sync;
  assign finish = request & acknowledge_sync;

  // handshake
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request <= 1'b0;
      ready <= 1'b0;
    end else begin
      request <= issue | (request & ~acknowledge_sync);
      ready <= finish;
    end
  end

  // held request, kept through the apb reset because the core may still be reading it
  always_ff @(posedge pclk) begin
    if (issue && reset_n) begin
      address <= apb_paddr[11:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  // held answer
  always_ff @(posedge pclk) begin
    if (finish) begin
      read_hold <= read_data;
      error_hold <= error;
    end
  end

  // outputs fall at the edge at which the reset asserts
  assign apb_pready = ready & reset_n;
  assign apb_prdata = read_hold & {32{apb_pready}};
  assign apb_pslverr = error_hold & apb_pready;

endmodule
