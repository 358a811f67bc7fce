// ==========================================================================
// rdo_decide.sv : cost compare, boundary store and context select
// ==========================================================================

module rdo_decide #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // Per-lane copies of rst_n, equal to it in every cycle, for each lane's
  // station registers and clock gates (section 8)
  input  logic [LANES-1:0]       lane_rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       cost_valid,
  input  logic [LANES-1:0][31:0] cost_value,
  input  logic [LANES-1:0]       bnd_valid,
  input  logic [LANES-1:0][63:0] bnd_data,

  input  logic                   dsp_valid,
  input  logic [1:0]             dsp_kind,
  input  logic [LANES-1:0][31:0] dsp_own,
  input  logic                   cu_void,
  input  logic                   cu_bank,
  input  logic                   ctx_shift,
  input  logic                   context_lost,
  output logic [63:0]            ctx_beat,
  output logic                   ctx_valid,
  output logic                   decision_done,

  output logic                   win_valid,
  output logic [2:0]             win_slot,
  output logic [31:0]            win_cost,
  output logic [31:0]            win_desc,
  output logic                   win_bank,

  output logic [31:0]            void_count,
  output logic [31:0]            last_cost,
  output logic [2:0]             last_slot,
  output logic [1:0]             last_type
);

  // Station s sits above the lane column that holds lanes 2s and 2s + 1.
  // LANES is even because the lanes form two equal rows.
  localparam int STATIONS = LANES / 2;

  logic header_seen;
  assign header_seen = dsp_valid && (dsp_kind == 2'd1);

  // ==========================================================================
  // Cost capture and boundary store, one set per lane
  // ==========================================================================

  logic [LANES-1:0]       got;
  logic [LANES-1:0][31:0] cost;
  logic [LANES-1:0][31:0] desc;
  logic [LANES-1:0][63:0] lane_ctx;
  logic [LANES-1:0]       winner;
  logic                   all_got;
  logic                   desc_clk;

  assign all_got = &got;

  rdo_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (header_seen || !rst_n),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             got_q;
    logic [31:0]      cost_q;
    logic [31:0]      desc_q;
    logic [7:0][63:0] boundary_q;
    logic             cost_clk;
    logic             store_clk;
    logic             rotate;

    // Cost capture
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        got_q <= 1'b0;
      end else begin
        got_q <= cost_valid[lane] || (got_q && !all_got);
      end
    end

    // The gate opens while the lane's cost is awaited, so that its enable
    // holds no path from the lane's cost_valid pin, which reached the gate
    // 119 ps late at SS with global-route parasitics (run T9). A lane sends
    // its next cost only after the next header, which waits for this
    // decision, so cost_valid comes only while got_q is 0. The register
    // still loads only on cost_valid.
    rdo_clock_gate u_cost_gate (
      .clk     (clk),
      .en      (!got_q || !lane_rst_n[lane]),
      .test_en (scan_en),
      .gclk    (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      if (cost_valid[lane] || !lane_rst_n[lane]) begin
        cost_q <= cost_value[lane];
      end
    end

    // Descriptor kept for the stream-out header
    always_ff @(posedge desc_clk) begin
      desc_q <= dsp_own[lane];
    end

    // Boundary beats shift in at the top and leave at the bottom. The
    // winner's store rotates once per context beat, so beat j is always read
    // from entry 0, and eight rotations leave it as it was.
    assign rotate = ctx_shift && winner[lane];

    rdo_clock_gate u_store_gate (
      .clk     (clk),
      .en      (bnd_valid[lane] || rotate || !lane_rst_n[lane]),
      .test_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
      boundary_q[6:0] <= boundary_q[7:1];
      boundary_q[7]   <= bnd_valid[lane] ? bnd_data[lane] : boundary_q[0];
    end

    assign got[lane]      = got_q;
    assign cost[lane]     = cost_q;
    assign desc[lane]     = desc_q;
    assign lane_ctx[lane] = boundary_q[0] & {64{winner[lane]}};
  end

  // ==========================================================================
  // Compare tree
  // ==========================================================================

  // Leaves beyond LANES are absent and never win. The left input of every
  // node holds the lower slots, so it wins a tie.
  logic [7:0]       leaf_present;
  logic [7:0][31:0] leaf_cost;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      leaf_present[slot] = 1'b0;
      leaf_cost[slot]    = 32'h0;
    end
    for (int slot = 0; slot < LANES; slot++) begin
      leaf_present[slot] = 1'b1;
      leaf_cost[slot]    = cost[slot];
    end
  end

  // Level 1, at the stations
  logic [3:0]       level1_present_q;
  logic [3:0][31:0] level1_cost_q;
  logic [3:0][2:0]  level1_slot_q;
  logic             level1_valid_q;

  always_ff @(posedge clk) begin
    for (int node = 0; node < 4; node++) begin
      if (leaf_present[2*node] && (!leaf_present[2*node+1] || leaf_cost[2*node] <= leaf_cost[2*node+1])) begin
        level1_present_q[node] <= leaf_present[2*node];
        level1_cost_q[node]    <= leaf_cost[2*node];
        level1_slot_q[node]    <= 3'(2 * node);
      end else begin
        level1_present_q[node] <= leaf_present[2*node+1];
        level1_cost_q[node]    <= leaf_cost[2*node+1];
        level1_slot_q[node]    <= 3'(2 * node + 1);
      end
    end
  end

  // Level 2
  logic [1:0]       level2_present_q;
  logic [1:0][31:0] level2_cost_q;
  logic [1:0][2:0]  level2_slot_q;
  logic             level2_valid_q;

  always_ff @(posedge clk) begin
    for (int node = 0; node < 2; node++) begin
      if (level1_present_q[2*node] && (!level1_present_q[2*node+1] || level1_cost_q[2*node] <= level1_cost_q[2*node+1])) begin
        level2_present_q[node] <= level1_present_q[2*node];
        level2_cost_q[node]    <= level1_cost_q[2*node];
        level2_slot_q[node]    <= level1_slot_q[2*node];
      end else begin
        level2_present_q[node] <= level1_present_q[2*node+1];
        level2_cost_q[node]    <= level1_cost_q[2*node+1];
        level2_slot_q[node]    <= level1_slot_q[2*node+1];
      end
    end
  end

  // Level 3 and the one-hot winner
  logic             pick_left;
  logic [2:0]       final_slot;
  logic [31:0]      final_cost;
  logic [LANES-1:0] onehot_q;
  logic [2:0]       slot_q;
  logic [31:0]      final_cost_q;
  logic             bank_q;
  logic             void_q;
  logic             level3_valid_q;

  assign pick_left  = level2_present_q[0] && (!level2_present_q[1] || level2_cost_q[0] <= level2_cost_q[1]);
  assign final_slot = pick_left ? level2_slot_q[0] : level2_slot_q[1];
  assign final_cost = pick_left ? level2_cost_q[0] : level2_cost_q[1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      onehot_q[lane] <= final_slot == 3'(lane);
    end
    slot_q       <= final_slot;
    final_cost_q <= final_cost;
    bank_q       <= cu_bank;
    void_q       <= cu_void;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid_q <= 1'b0;
      level2_valid_q <= 1'b0;
      level3_valid_q <= 1'b0;
    end else begin
      level1_valid_q <= all_got;
      level2_valid_q <= level1_valid_q;
      level3_valid_q <= level2_valid_q;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [31:0] desc_select;

  always_comb begin
    desc_select = 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      desc_select = desc_select | (desc[lane] & {32{onehot_q[lane]}});
    end
  end

  // A framing error clears the context at once. It also stays pending until
  // the next header, because a CU still in flight would otherwise set the
  // context again when it is decided.
  logic lost_q;
  logic keep_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= context_lost || (lost_q && !header_seen);
    end
  end

  assign keep_context = !void_q && !lost_q && !context_lost;

  logic        decision_done_q;
  logic        ctx_valid_q;
  logic        win_valid_q;
  logic [2:0]  win_slot_q;
  logic [31:0] win_cost_q;
  logic [31:0] win_desc_q;
  logic        win_bank_q;
  logic [31:0] void_count_q;
  logic [31:0] last_cost_q;
  logic [2:0]  last_slot_q;
  logic [1:0]  last_type_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_done_q <= 1'b0;
      ctx_valid_q     <= 1'b0;
      win_valid_q     <= 1'b0;
      void_count_q    <= 32'h0;
      last_cost_q     <= 32'h0;
      last_slot_q     <= 3'd0;
      last_type_q     <= 2'd0;
    end else begin
      decision_done_q <= level3_valid_q;
      win_valid_q     <= level3_valid_q && !void_q;
      if (context_lost) begin
        ctx_valid_q <= 1'b0;
      end else if (level3_valid_q) begin
        ctx_valid_q <= keep_context;
      end
      if (level3_valid_q) begin
        if (void_q) begin
          void_count_q <= void_count_q + 32'd1;
        end else begin
          last_cost_q <= final_cost_q;
          last_slot_q <= slot_q;
          last_type_q <= desc_select[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level3_valid_q) begin
      win_slot_q <= slot_q;
      win_cost_q <= final_cost_q;
      win_desc_q <= desc_select;
      win_bank_q <= bank_q;
    end
  end

  assign decision_done = decision_done_q;
  assign ctx_valid     = ctx_valid_q;
  assign win_valid     = win_valid_q;
  assign win_slot      = win_slot_q;
  assign win_cost      = win_cost_q;
  assign win_desc      = win_desc_q;
  assign win_bank      = win_bank_q;
  assign void_count    = void_count_q;
  assign last_cost     = last_cost_q;
  assign last_slot     = last_slot_q;
  assign last_type     = last_type_q;

  // ==========================================================================
  // Context select stations
  // ==========================================================================

  // A void CU, a framing error or a core reset leaves no winner, so the
  // context beats are zero
  logic [STATIONS-1:0][63:0] station_ctx;

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    localparam int UPPER = 2 * station;
    localparam int LOWER = 2 * station + 1;

    logic [1:0]  winner_q;
    logic [63:0] ctx_q;

    always_ff @(posedge clk) begin
      if (!rst_n || context_lost) begin
        winner_q <= 2'b00;
      end else if (level3_valid_q) begin
        winner_q[0] <= onehot_q[UPPER] && keep_context;
        winner_q[1] <= onehot_q[LOWER] && keep_context;
      end
    end

    always_ff @(posedge clk) begin
      ctx_q <= lane_ctx[UPPER] | lane_ctx[LOWER];
    end

    assign winner[UPPER]        = winner_q[0];
    assign winner[LOWER]        = winner_q[1];
    assign station_ctx[station] = ctx_q;
  end

  always_comb begin
    ctx_beat = 64'h0;
    for (int station = 0; station < STATIONS; station++) begin
      ctx_beat = ctx_beat | station_ctx[station];
    end
  end

endmodule
