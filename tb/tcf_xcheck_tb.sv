// =============================================================================
// tcf_xcheck_tb.sv  Four-state run from unknown state through reset
// =============================================================================

`timescale 1ns/1ps

module tcf_xcheck_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #0.476 clk = ~clk;

  // The register clock starts out of phase with clk
  initial begin
    #1.3;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        rst_n             = 1'b0;
  logic        reg_rst_n         = 1'b0;
  logic        res_valid         = 1'b0;
  logic        res_ready;
  logic [63:0] res_target        = '0;
  logic [7:0]  res_context       = '0;
  logic [7:0]  res_seq           = '0;
  logic        res_exit          = 1'b0;
  logic [1:0]  res_kind          = '0;
  logic        res_restart       = 1'b0;
  logic [11:0] res_return_offset = '0;
  logic        res_confirm;
  logic [7:0]  res_confirm_seq;
  logic        fetch_valid;
  logic        fetch_ready       = 1'b1;
  logic [43:0] fetch_addr;
  logic [7:0]  fetch_length;
  logic [7:0]  fetch_seq;
  logic        fetch_redirect;
  logic [1:0]  fetch_source;
  logic        fetch_low_confidence;
  logic        fill_valid        = 1'b0;
  logic        fill_credit;
  logic [63:0] fill_guest        = '0;
  logic [7:0]  fill_context      = '0;
  logic [31:0] fill_host         = '0;
  logic [7:0]  fill_length       = '0;
  logic [3:0]  fill_kinds        = '0;
  logic [13:0] fill_link0        = '0;
  logic [13:0] fill_link1        = '0;
  logic [11:0] fill_return_link  = '0;
  logic [7:0]  fill_tag          = '0;
  logic [1:0]  fill_op           = '0;
  logic [25:0] fill_reserved     = '0;
  logic        miss_valid;
  logic        miss_ready        = 1'b1;
  logic [63:0] miss_target;
  logic [7:0]  miss_context;
  logic [7:0]  miss_tag;
  logic        reg_req           = 1'b0;
  logic        reg_write         = 1'b0;
  logic [11:0] reg_addr          = '0;
  logic [31:0] reg_wdata         = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  tcf dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_target           (res_target),
    .res_context          (res_context),
    .res_seq              (res_seq),
    .res_exit             (res_exit),
    .res_kind             (res_kind),
    .res_restart          (res_restart),
    .res_return_offset    (res_return_offset),
    .res_confirm          (res_confirm),
    .res_confirm_seq      (res_confirm_seq),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_addr           (fetch_addr),
    .fetch_length         (fetch_length),
    .fetch_seq            (fetch_seq),
    .fetch_redirect       (fetch_redirect),
    .fetch_source         (fetch_source),
    .fetch_low_confidence (fetch_low_confidence),
    .fill_valid           (fill_valid),
    .fill_credit          (fill_credit),
    .fill_guest           (fill_guest),
    .fill_context         (fill_context),
    .fill_host            (fill_host),
    .fill_length          (fill_length),
    .fill_kinds           (fill_kinds),
    .fill_link0           (fill_link0),
    .fill_link1           (fill_link1),
    .fill_return_link     (fill_return_link),
    .fill_tag             (fill_tag),
    .fill_op              (fill_op),
    .fill_reserved        (fill_reserved),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_target          (miss_target),
    .miss_context         (miss_context),
    .miss_tag             (miss_tag),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .scan_en              (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (scan_out)
  );

  // ===========================================================================
  // Output checks
  // ===========================================================================
  // Control outputs are judged from the release of their domain's reset, and
  // the handshake outputs already from the edge where the reset takes effect,
  // since the interface holds them low from there. Data outputs are judged
  // while their valid is high.
  localparam int SIGNALS = 13;

  string names [SIGNALS] = '{
    "res_ready", "res_confirm", "fetch_valid", "fetch_redirect", "fetch_source",
    "fetch_low_confidence", "miss_valid", "fill_credit", "reg_ack",
    "res_confirm_seq", "fetch_addr, fetch_length, fetch_seq",
    "miss_target, miss_context, miss_tag", "reg_rdata"
  };

  int  samples [SIGNALS];
  int  unknown [SIGNALS];
  bit  core_in_reset  = 1'b0;
  bit  core_released  = 1'b0;
  bit  reg_in_reset   = 1'b0;
  bit  reg_released   = 1'b0;
  int  errors         = 0;

  task automatic judge(input int index, input bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        $error("%s is unknown at %0.3f ns", names[index], $realtime);
      end
      unknown[index]++;
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (core_in_reset || core_released) begin
      judge(0, $isunknown(res_ready));
      judge(1, $isunknown(res_confirm));
      judge(2, $isunknown(fetch_valid));
      judge(6, $isunknown(miss_valid));
      judge(7, $isunknown(fill_credit));
    end
    if (core_released) begin
      judge(3, $isunknown(fetch_redirect));
      judge(4, $isunknown(fetch_source));
      judge(5, $isunknown(fetch_low_confidence));
      if (res_confirm === 1'b1) begin
        judge(9, $isunknown(res_confirm_seq));
      end
      if (fetch_valid === 1'b1) begin
        judge(10, $isunknown({fetch_addr, fetch_length, fetch_seq}));
      end
      if (miss_valid === 1'b1) begin
        judge(11, $isunknown({miss_target, miss_context, miss_tag}));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_in_reset || reg_released) begin
      judge(8, $isunknown(reg_ack));
    end
    if (reg_released && reg_ack === 1'b1) begin
      judge(12, $isunknown(reg_rdata));
    end
  end

  // ===========================================================================
  // Reset phases, from the two-stage synchronisers of each domain
  // ===========================================================================
  initial begin
    repeat (2) @(posedge clk);
    core_in_reset = 1'b1;
  end

  initial begin
    repeat (2) @(posedge reg_clk);
    reg_in_reset = 1'b1;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  localparam logic [63:0] TARGET  = 64'h0000_1234_5678_9a40;
  localparam logic [7:0]  CONTEXT = 8'h5a;
  localparam logic [31:0] HOST    = 32'h0008_1230;
  localparam logic [7:0]  LENGTH  = 8'd6;

  int  credits     = 0;
  int  fetches     = 0;
  int  misses      = 0;
  int  acks        = 0;
  int  redirects   = 0;
  int  confirms    = 0;
  int  resolutions = 0;
  bit  restarted   = 1'b0;
  logic [7:0] answer_tag;
  logic [7:0] redirect_seq;

  always @(posedge clk) begin
    if (fill_credit === 1'b1) begin
      credits <= credits + 1;
    end
    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      fetches <= fetches + 1;
      if (fetch_redirect === 1'b1) begin
        redirects     <= redirects + 1;
        redirect_seq  <= fetch_seq;
      end
    end
    if (res_confirm === 1'b1) begin
      confirms <= confirms + 1;
    end
    if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
      misses     <= misses + 1;
      answer_tag <= miss_tag;
    end
    if (res_valid && res_ready === 1'b1) begin
      resolutions <= resolutions + 1;
      restarted   <= restarted || res_restart;
    end
  end

  // ===========================================================================
  // Result table
  // ===========================================================================
  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic report();
    $display("%s  samples  unknown", padded("output", 36));
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%s %8d %8d", padded(names[index], 36), samples[index], unknown[index]);
    end
    $display("xcheck: %0d credits, %0d miss requests, %0d fetches, %0d redirects, %0d confirms, %0d register reads",
             credits, misses, fetches, redirects, confirms, acks);
    if (samples[9] == 0 || samples[10] == 0 || samples[11] == 0 || samples[12] == 0) begin
      $error("a valid output was never high, so its data went unjudged");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  // A step that never completes ends the run with its table
  task automatic give_up(input string reason);
    $error("%s", reason);
    errors++;
    report();
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic register_read(input logic [11:0] address);
    @(negedge reg_clk);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 64) give_up($sformatf("no reg_ack for the read of 0x%03h", address));
      @(negedge reg_clk);
    end
    acks++;
    reg_req = 1'b0;
    for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
      if (wait_cycles == 64) give_up($sformatf("reg_ack stays high after the read of 0x%03h", address));
      @(negedge reg_clk);
    end
  endtask

  int redirects_before;
  int resolutions_before;

  initial begin
    // Both resets, released apart
    #25;
    @(negedge reg_clk);
    reg_rst_n     = 1'b1;
    reg_released  = 1'b1;
    @(negedge clk);
    rst_n         = 1'b1;
    core_released = 1'b1;

    // Restart, offered before res_ready first rises, so that it is taken in
    // the first cycle of res_ready
    res_valid   = 1'b1;
    res_restart = 1'b1;
    res_target  = TARGET;
    res_context = CONTEXT;
    for (int wait_cycles = 0; !restarted; wait_cycles++) begin
      if (wait_cycles == 600) give_up("the restart was never taken");
      @(negedge clk);
    end
    res_valid   = 1'b0;
    res_restart = 1'b0;

    // Miss on the empty table, then the fill that answers it
    for (int wait_cycles = 0; misses == 0; wait_cycles++) begin
      if (wait_cycles == 100) give_up("no miss request for the restart target");
      @(negedge clk);
    end
    for (int wait_cycles = 0; credits == 0; wait_cycles++) begin
      if (wait_cycles == 100) give_up("no fill credit");
      @(negedge clk);
    end
    fill_valid   = 1'b1;
    fill_guest   = TARGET;
    fill_context = CONTEXT;
    fill_host    = HOST;
    fill_length  = LENGTH;
    fill_tag     = answer_tag;
    fill_op      = 2'd0;
    @(negedge clk);
    fill_valid   = 1'b0;

    // Redirect to the filled block
    for (int wait_cycles = 0; redirects == 0; wait_cycles++) begin
      if (wait_cycles == 200) give_up("no redirect after the fill");
      @(negedge clk);
    end

    // The filled block exits to itself. The first resolutions train its link
    // and redirect, until the chain follows the link and one is confirmed.
    for (int attempt = 0; confirms == 0; attempt++) begin
      redirects_before   = redirects;
      resolutions_before = resolutions;
      if (attempt == 6) give_up("no res_confirm after six resolutions of the block to itself");
      res_valid  = 1'b1;
      res_target = TARGET;
      res_seq    = redirect_seq;
      res_exit   = 1'b0;
      res_kind   = 2'd0;
      for (int wait_cycles = 0; resolutions == resolutions_before; wait_cycles++) begin
        if (wait_cycles == 100) give_up("a resolution was never taken");
        @(negedge clk);
      end
      res_valid = 1'b0;
      for (int wait_cycles = 0; confirms == 0 && redirects == redirects_before && wait_cycles < 40; wait_cycles++) begin
        @(negedge clk);
      end
    end

    // Register reads: ID and REDIRECTS
    register_read(12'h000);
    register_read(12'h014);
    wait_clk(50);

    report();
  end

endmodule
