// =============================================================================
// tcf_reg_port.sv  Register-port request capture on reg_clk
// =============================================================================

module tcf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Bits 31:12 of write data reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To the core: request level and the words it qualifies
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [11:0] write_data,

  // From the core: acknowledge level and read data held under it
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // ---------------------------------------------------------------------------
  // Acknowledge from the core domain
  // ---------------------------------------------------------------------------
  logic acknowledge_sync;

  tcf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Four-phase sequence
  // ---------------------------------------------------------------------------
  // The pair (request, acknowledged) is the state: idle 00, waiting 10,
  // acknowledged 11, releasing 01. The acknowledge falls only once the core
  // has dropped its own, so the next request never meets an old one.
  logic acknowledged;
  logic capture;
  logic answer;
  logic release_request;
  logic finish;

  assign capture         = !request && !acknowledged && reg_req && !acknowledge_sync;
  assign answer          = request && !acknowledged && acknowledge_sync;
  assign release_request = request && acknowledged && !reg_req;
  assign finish          = !request && acknowledged && !acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request      <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (release_request) begin
        request <= 1'b0;
      end

      if (answer) begin
        acknowledged <= 1'b1;
      end else if (finish) begin
        acknowledged <= 1'b0;
      end
    end
  end

  // Low from the edge on which the register-port reset takes effect
  assign reg_ack = acknowledged && !reg_reset;

  // Held request words
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else if (capture) begin
      write      <= reg_write;
      address    <= reg_addr;
      write_data <= reg_wdata[11:0];
    end
  end

  // Read data, stable in the core since its acknowledge rose
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if (answer) begin
      reg_rdata <= read_data;
    end
  end

endmodule
