// =============================================================================
// tcf.sv  Translation-cache fetch unit, top level
// =============================================================================

module tcf
  import tcf_pkg::*;
#(
  parameter int SHADOW_ENTRIES = 64
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Exit resolution
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_target,
  input  logic [7:0]  res_context,
  input  logic [7:0]  res_seq,
  input  logic        res_exit,
  input  logic [1:0]  res_kind,
  input  logic        res_restart,
  input  logic [11:0] res_return_offset,
  output logic        res_confirm,
  output logic [7:0]  res_confirm_seq,

  // Host fetch
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [43:0] fetch_addr,
  output logic [7:0]  fetch_length,
  output logic [7:0]  fetch_seq,
  output logic        fetch_redirect,
  output logic [1:0]  fetch_source,
  output logic        fetch_low_confidence,

  // Translator fill
  input  logic        fill_valid,
  output logic        fill_credit,
  input  logic [63:0] fill_guest,
  input  logic [7:0]  fill_context,
  input  logic [31:0] fill_host,
  input  logic [7:0]  fill_length,
  input  logic [3:0]  fill_kinds,
  input  logic [13:0] fill_link0,
  input  logic [13:0] fill_link1,
  input  logic [11:0] fill_return_link,
  input  logic [7:0]  fill_tag,
  input  logic [1:0]  fill_op,
  input  logic [25:0] fill_reserved,

  // Miss request
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [63:0] miss_target,
  output logic [7:0]  miss_context,
  output logic [7:0]  miss_tag,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
