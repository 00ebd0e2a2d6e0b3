// =============================================================================
// tcf_port_checks.sv  Port protocol assertions of the fetch unit
// =============================================================================

module tcf_port_checks (
  input logic        clk,
  input logic        reg_clk,
  input logic        enabled,
  input logic        core_low,        // outputs must be low at this edge
  input logic        core_low_next,   // and at the next one
  input logic        reg_enabled,
  input logic        reg_low,          // register port in reset at this edge
  input logic        reg_leaving,      // reset asserted or about to be
  input logic        res_valid,
  input logic        res_ready,
  input logic [96:0] res_payload,
  input logic        res_confirm,
  input logic        fetch_valid,
  input logic        fetch_ready,
  input logic [63:0] fetch_payload,
  input logic        miss_valid,
  input logic        miss_ready,
  input logic [79:0] miss_payload,
  input logic        fill_credit,
  input logic        reg_req,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [44:0] reg_request_payload
);

  // ---------------------------------------------------------------------------
  // Core reset: no handshake output while the core is in reset
  // ---------------------------------------------------------------------------
  a_reset_quiet: assert property (@(posedge clk) disable iff (!enabled)
    core_low |-> (!res_ready && !fetch_valid && !miss_valid && !fill_credit && !res_confirm))
    else $error("handshake output high while the core is in reset");

  a_known_outputs: assert property (@(posedge clk) disable iff (!enabled || core_low)
    !$isunknown({res_ready, fetch_valid, miss_valid, fill_credit, res_confirm}))
    else $error("unknown handshake output out of reset");

  a_known_fetch: assert property (@(posedge clk) disable iff (!enabled || core_low)
    fetch_valid |-> !$isunknown(fetch_payload))
    else $error("unknown fetch payload while fetch_valid");

  a_known_miss: assert property (@(posedge clk) disable iff (!enabled || core_low)
    miss_valid |-> !$isunknown(miss_payload))
    else $error("unknown miss payload while miss_valid");

  // ---------------------------------------------------------------------------
  // Valid held until ready, payload stable
  // ---------------------------------------------------------------------------
  a_fetch_held: assert property (@(posedge clk) disable iff (!enabled || core_low || core_low_next)
    (fetch_valid && !fetch_ready) |=> (fetch_valid && $stable(fetch_payload)))
    else $error("fetch block changed or withdrawn before fetch_ready");

  a_miss_held: assert property (@(posedge clk) disable iff (!enabled || core_low || core_low_next)
    (miss_valid && !miss_ready) |=> (miss_valid && $stable(miss_payload)))
    else $error("miss request changed or withdrawn before miss_ready");

  a_res_held: assert property (@(posedge clk) disable iff (!enabled || core_low || core_low_next)
    (res_valid && !res_ready) |=> (res_valid && $stable(res_payload)))
    else $error("bench: resolution withdrawn before res_ready");

  // ---------------------------------------------------------------------------
  // Register port four-phase handshake
  // ---------------------------------------------------------------------------
  a_ack_needs_req: assert property (@(posedge reg_clk) disable iff (!reg_enabled || reg_low || reg_leaving)
    $rose(reg_ack) |-> reg_req)
    else $error("reg_ack rose without reg_req");

  a_ack_held: assert property (@(posedge reg_clk) disable iff (!reg_enabled || reg_low || reg_leaving)
    (reg_ack && reg_req) |=> reg_ack)
    else $error("reg_ack fell before reg_req fell");

  a_rdata_stable: assert property (@(posedge reg_clk) disable iff (!reg_enabled || reg_low || reg_leaving)
    (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata))
    else $error("reg_rdata changed while reg_ack was high");

  a_req_held: assert property (@(posedge reg_clk) disable iff (!reg_enabled || reg_low || reg_leaving)
    (reg_req && !reg_ack) |=> (reg_req && $stable(reg_request_payload)))
    else $error("bench: register request changed before reg_ack");

  a_reg_reset_quiet: assert property (@(posedge reg_clk) disable iff (!reg_enabled)
    reg_low |-> !reg_ack)
    else $error("reg_ack high while the register port is in reset");

endmodule
