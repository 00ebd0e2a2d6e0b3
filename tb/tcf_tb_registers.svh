// =============================================================================
// tcf_tb_registers.svh  Register-port driver and register checks
// =============================================================================

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h004;
  localparam logic [11:0] ADDRESS_REGION    = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED   = 12'h010;
  localparam logic [11:0] ADDRESS_REDIRECTS = 12'h014;
  localparam logic [11:0] ADDRESS_MISSES    = 12'h018;
  localparam logic [11:0] ADDRESS_SHADOW    = 12'h01C;
  localparam logic [31:0] ID_VALUE          = 32'h5443_0100;

  // ===========================================================================
  // Driver state, in the reg_clk domain
  // ===========================================================================
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          hold;
    bit          check;
  } register_op_t;

  register_op_t register_ops [$];
  register_op_t register_op;
  int           register_phase     = 0;
  int           register_hold_left = 0;
  int           register_done      = 0;
  int           register_lost      = 0;
  int           register_wait      = 0;
  longint       register_request_edge;
  longint       register_ack_edge  = -1;
  logic [31:0]  register_last_data;
  bit           register_request_in_reset;
  int           register_resets_at_request;
  longint       snapshot_dropped;
  longint       snapshot_redirects;
  longint       snapshot_misses;
  longint       snapshot_shadow;

  // ===========================================================================
  // Expected values
  // ===========================================================================
  function automatic void check_counter(string name, longint value, longint low, longint high);
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d (request at edge %0d)", name, value, low, high, register_request_edge));
    end
  endfunction

  function automatic void check_register_read(logic [11:0] address, logic [31:0] value, longint from_edge,
                                              longint to_edge);
    bit counters_valid;
    longint live_high;
    counters_valid = (core_resets == register_resets_at_request);
    case (address)
      ADDRESS_ID: begin
        if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
      end
      ADDRESS_CONTROL: begin
        if (value[31:4] != 0 || !value_allowed(control_edges, control_values, from_edge, to_edge, value[3:0])) begin
          fail($sformatf("CONTROL reads %h", value));
        end
      end
      ADDRESS_REGION: begin
        if (value[31:12] != 0 || !value_allowed(region_edges, region_values, from_edge, to_edge, value[11:0])) begin
          fail($sformatf("REGION reads %h", value));
        end
      end
      ADDRESS_STATUS: begin
        if (value[31:4] != 0 || value[1] != 1'b0) begin
          fail($sformatf("STATUS reads %h", value));
        end
        if (!value_allowed(overrun_edges, overrun_values, from_edge, to_edge, value[0])) begin
          fail($sformatf("STATUS.FILL_OVERRUN reads %0d", value[0]));
        end
        if (!value_allowed(busy_edges, busy_values, from_edge, to_edge, value[2])) begin
          fail($sformatf("STATUS directory clear busy reads %0d", value[2]));
        end
        if (!value_allowed(started_edges, started_values, from_edge, to_edge, value[3])) begin
          fail($sformatf("STATUS started reads %0d", value[3]));
        end
      end
      ADDRESS_DROPPED: begin
        if (counters_valid) begin
          live_high = count_resolutions - count_live;
          check_counter("DROPPED", value, snapshot_dropped, live_high);
        end
      end
      ADDRESS_REDIRECTS: begin
        if (counters_valid) begin
          check_counter("REDIRECTS", value, snapshot_redirects, count_redirects + recent_events(to_edge));
        end
      end
      ADDRESS_MISSES: begin
        if (counters_valid) begin
          check_counter("MISSES", value, snapshot_misses, count_misses + (miss_pending ? 1 : 0));
        end
      end
      ADDRESS_SHADOW: begin
        if (counters_valid) begin
          check_counter("SHADOW", value, snapshot_shadow, count_shadow + recent_events(to_edge));
        end
      end
      default: begin
        if (value != 0) fail($sformatf("unmapped address %h reads %h", address, value));
      end
    endcase
  endfunction

  // A write is performed somewhere between the request and the acknowledge
  function automatic void apply_register_write(logic [11:0] address, logic [31:0] value, longint from_edge,
                                               longint to_edge, bit straddles_reset);
    int settled;
    case (address)
      ADDRESS_CONTROL: begin
        log_value(control_edges, control_values, from_edge, -1);
        log_value(control_edges, control_values, to_edge, straddles_reset ? -1 : int'(value[3:0]));
      end
      ADDRESS_REGION: begin
        log_value(region_edges, region_values, from_edge, -1);
        log_value(region_edges, region_values, to_edge, straddles_reset ? -1 : int'(value[11:0]));
        region_now = value[11:0];
      end
      ADDRESS_STATUS: begin
        if (value[0]) begin
          settled = 0;
          foreach (overrun_edges[i]) begin
            if (overrun_edges[i] > to_edge) begin
              settled = -1;
            end
          end
          log_value(overrun_edges, overrun_values, from_edge, -1);
          log_value(overrun_edges, overrun_values, to_edge, straddles_reset ? -1 : settled);
        end
      end
      default: ;
    endcase
  endfunction

  // ===========================================================================
  // Four-phase driver
  // ===========================================================================
  always @(posedge reg_clk) begin
    if (!reg_rst_n || reg_low) begin
      if (register_phase != 0) begin
        register_lost++;
      end
      register_phase = 0;
      reg_req <= 1'b0;
    end else begin
      case (register_phase)
        0: begin
          if (register_ops.size() > 0) begin
            register_op = register_ops.pop_front();
            reg_req   <= 1'b1;
            reg_write <= register_op.write;
            reg_addr  <= register_op.address;
            reg_wdata <= register_op.data;
            register_request_edge      = edge_number;
            register_request_in_reset  = core_low || !rst_n;
            register_resets_at_request = core_resets;
            snapshot_dropped           = count_dropped;
            snapshot_redirects         = count_redirect_blocks;
            snapshot_misses            = count_misses;
            snapshot_shadow            = count_shadow;
            if (register_op.write && register_op.address == ADDRESS_CONTROL) begin
              log_value(control_edges, control_values, edge_number, -1);
            end
            if (register_op.write && register_op.address == ADDRESS_REGION) begin
              log_value(region_edges, region_values, edge_number, -1);
            end
            if (register_op.write && register_op.address == ADDRESS_STATUS && register_op.data[0]) begin
              log_value(overrun_edges, overrun_values, edge_number, -1);
            end
            register_wait              = 0;
            register_phase             = 1;
          end
        end
        1: begin
          register_wait++;
          if (reg_ack === 1'b1) begin
            register_ack_edge  = edge_number;
            register_last_data = reg_rdata;
            if (register_request_in_reset && first_free_edge > 0 && register_ack_edge <= first_free_edge) begin
              fail("register request raised in core reset acknowledged before the core left reset");
            end
            if (register_op.write) begin
              apply_register_write(register_op.address, register_op.data, register_request_edge, register_ack_edge,
                                   core_resets != register_resets_at_request);
            end else if (register_op.check) begin
              check_register_read(register_op.address, reg_rdata, register_request_edge, register_ack_edge);
            end
            register_hold_left = register_op.hold;
            register_phase     = 2;
          end else if (register_wait > 4000) begin
            fail($sformatf("register request to %h never acknowledged", register_op.address));
            reg_req <= 1'b0;
            register_phase = 3;
          end
        end
        2: begin
          if (register_hold_left > 0) begin
            register_hold_left--;
          end else begin
            reg_req <= 1'b0;
            register_wait  = 0;
            register_phase = 3;
          end
        end
        default: begin
          register_wait++;
          if (reg_ack !== 1'b1) begin
            register_done++;
            register_phase = 0;
          end else if (register_wait > 4000) begin
            fail("reg_ack stays high after reg_req fell");
            register_done++;
            register_phase = 0;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Sequencer calls
  // ===========================================================================
  task automatic register_post(bit write, logic [11:0] address, logic [31:0] data, int hold = 0, bit check = 1);
    register_op_t op;
    op = '{write: write, address: address, data: data, hold: hold, check: check};
    register_ops.push_back(op);
  endtask

  task automatic register_wait_idle();
    int guard;
    guard = 0;
    while ((register_ops.size() > 0 || register_phase != 0) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    register_post(1'b0, address, 32'd0);
    register_wait_idle();
    value = register_last_data;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    register_post(1'b1, address, value);
    register_wait_idle();
  endtask

  task automatic register_check_all();
    logic [31:0] value;
    for (int address = 0; address < 32; address += 4) begin
      register_read(address[11:0], value);
    end
  endtask
