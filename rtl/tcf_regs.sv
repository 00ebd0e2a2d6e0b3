// =============================================================================
// tcf_regs.sv  Control, status and counter registers on clk
// =============================================================================

module tcf_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        handshake_reset,

  // Handshake with the register-port domain
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [11:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Control
  output logic [1:0]  threshold,
  output logic        exit_table_enable,
  output logic        shadow_enable,
  output logic [11:0] region,

  // Status and events
  input  logic        event_fill_overrun,
  input  logic        event_parity_error,
  input  logic        clear_busy,
  input  logic        started,
  input  logic        event_dropped,
  input  logic        event_redirect,
  input  logic        event_miss,
  input  logic        event_shadow
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h004;
  localparam logic [11:0] ADDRESS_REGION    = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED   = 12'h010;
  localparam logic [11:0] ADDRESS_REDIRECTS = 12'h014;
  localparam logic [11:0] ADDRESS_MISSES    = 12'h018;
  localparam logic [11:0] ADDRESS_SHADOW    = 12'h01C;

  localparam logic [31:0] ID_VALUE          = 32'h5443_0100;

  // ---------------------------------------------------------------------------
  // Request from the register-port domain
  // ---------------------------------------------------------------------------
  // The handshake is reset by the register-port reset alone, so a core reset
  // never cuts a transfer in half. A request waits while the core is in
  // reset and is served in its first cycle out of reset.
  logic request_sync;
  logic serve;

  tcf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (handshake_reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign serve = request_sync && !acknowledge && !reset;

  // Write strobes
  logic write_control;
  logic write_region;
  logic write_status;

  assign write_control = serve && write && (address == ADDRESS_CONTROL);
  assign write_region  = serve && write && (address == ADDRESS_REGION);
  assign write_status  = serve && write && (address == ADDRESS_STATUS);

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold         <= 2'd2;
      exit_table_enable <= 1'b1;
      shadow_enable     <= 1'b1;
    end else if (write_control) begin
      threshold         <= write_data[1:0];
      exit_table_enable <= write_data[2];
      shadow_enable     <= write_data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      region <= '0;
    end else if (write_region) begin
      region <= write_data[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status bits
  // ---------------------------------------------------------------------------
  // An event in the cycle of a write of 1 keeps its bit set, so it is not
  // lost.
  logic fill_overrun;
  logic parity_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_overrun <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      fill_overrun <= event_fill_overrun || (fill_overrun && !(write_status && write_data[0]));
      parity_error <= event_parity_error || (parity_error && !(write_status && write_data[1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [31:0] dropped_count;
  logic [31:0] redirect_count;
  logic [31:0] miss_count;
  logic [31:0] shadow_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count  <= '0;
      redirect_count <= '0;
      miss_count     <= '0;
      shadow_count   <= '0;
    end else begin
      dropped_count  <= dropped_count + 32'(event_dropped);
      redirect_count <= redirect_count + 32'(event_redirect);
      miss_count     <= miss_count + 32'(event_miss);
      shadow_count   <= shadow_count + 32'(event_shadow);
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:        read_value = ID_VALUE;
      ADDRESS_CONTROL:   read_value = {28'd0, shadow_enable, exit_table_enable, threshold};
      ADDRESS_REGION:    read_value = {20'd0, region};
      ADDRESS_STATUS:    read_value = {28'd0, started, clear_busy, parity_error, fill_overrun};
      ADDRESS_DROPPED:   read_value = dropped_count;
      ADDRESS_REDIRECTS: read_value = redirect_count;
      ADDRESS_MISSES:    read_value = miss_count;
      ADDRESS_SHADOW:    read_value = shadow_count;
      default:           read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------
  // Read data is loaded with the acknowledge and held until the next request,
  // so the register-port domain can take it once it sees the acknowledge. A
  // write returns 0.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The register-port reset leaves the read data alone: the register-port
  // domain enters reset a few cycles after this half and may still take the
  // word of an acknowledge that it saw before.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= write ? 32'd0 : read_value;
    end
  end

endmodule
