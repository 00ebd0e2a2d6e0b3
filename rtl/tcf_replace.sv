// =============================================================================
// tcf_replace.sv  Tree pseudo-LRU state of the 512 table sets
// =============================================================================

module tcf_replace (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,

  // Victim of a set
  input  logic [8:0] read_set,
  output logic [1:0] victim_way,

  // Make a way the most recent
  input  logic       update_valid,
  input  logic [8:0] update_set,
  input  logic [1:0] update_way
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SETS       = 512;
  localparam int GROUP_SETS = 16;
  localparam int GROUPS     = SETS / GROUP_SETS;

  // ---------------------------------------------------------------------------
  // Tree bits of every set
  // ---------------------------------------------------------------------------
  // A bit of 1 sends the victim right: the root chooses between ways 0-1 and
  // ways 2-3, the pair bits choose within the pair.
  logic [SETS-1:0] root_bit;
  logic [SETS-1:0] low_pair_bit;
  logic [SETS-1:0] high_pair_bit;

  // ---------------------------------------------------------------------------
  // Victim read
  // ---------------------------------------------------------------------------
  logic read_root;
  logic read_low_pair;
  logic read_high_pair;

  assign read_root      = root_bit[read_set];
  assign read_low_pair  = low_pair_bit[read_set];
  assign read_high_pair = high_pair_bit[read_set];
  assign victim_way     = read_root ? {1'b1, read_high_pair} : {1'b0, read_low_pair};

  // ---------------------------------------------------------------------------
  // Update values and set decode
  // ---------------------------------------------------------------------------
  // Reset opens every write and drives zeros, so no flip-flop needs a reset
  // term of its own.
  logic            root_value;
  logic            pair_value;
  logic [SETS-1:0] set_select;

  assign root_value = !reset && !update_way[1];
  assign pair_value = !reset && !update_way[0];

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_select[set] = update_valid && (update_set == 9'(set));
    end
  end

  // ---------------------------------------------------------------------------
  // State groups, one clock gate each
  // ---------------------------------------------------------------------------
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  group_clk;
    logic [GROUP_SETS-1:0] root;
    logic [GROUP_SETS-1:0] low_pair;
    logic [GROUP_SETS-1:0] high_pair;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (update_valid && (update_set[8:4] == 5'(group)))),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int index = 0; index < GROUP_SETS; index++) begin
        if (reset || set_select[group * GROUP_SETS + index]) begin
          root[index] <= root_value;
        end
        if (reset || (set_select[group * GROUP_SETS + index] && !update_way[1])) begin
          low_pair[index] <= pair_value;
        end
        if (reset || (set_select[group * GROUP_SETS + index] && update_way[1])) begin
          high_pair[index] <= pair_value;
        end
      end
    end

    assign root_bit[group * GROUP_SETS +: GROUP_SETS]      = root;
    assign low_pair_bit[group * GROUP_SETS +: GROUP_SETS]  = low_pair;
    assign high_pair_bit[group * GROUP_SETS +: GROUP_SETS] = high_pair;
  end

endmodule
