// ==========================================================================
// rdo.sv : rate-distortion mode decision unit, top level
// ==========================================================================

module rdo #(
  parameter int LANES = 6
) (
  input  logic                 mc_valid,
  output logic                 mc_ready,
  // Slots LANES to 7 are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]         mc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 mc_first,
  input  logic                 mc_last,
  input  logic [1:0]           mc_cu,

  input  logic                 ff_valid,
  output logic                 ff_ready,
  input  logic [63:0]          ff_data,
  input  logic                 ff_first,
  input  logic                 ff_last,
  input  logic [1:0]           ff_cu,

  output logic                 ec_valid,
  input  logic                 ec_ready,
  output logic [95:0]          ec_data,
  output logic                 ec_first,
  output logic                 ec_last,

  output logic                 lf_valid,
  input  logic                 lf_ready,
  output logic [63:0]          lf_data,
  output logic                 lf_first,
  output logic                 lf_last,

  input  logic [11:0]          s_axil_awaddr,
  input  logic [2:0]           s_axil_awprot,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic [2:0]           s_axil_arprot,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,

  input  logic                 scan_en,
  // The top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*LANES+2:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*LANES+2:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_rst_n;
  logic cfg_sync_rst_n;

  rdo_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  // Each core unit takes the synchronized reset through a register of its
  // own, placed by its loads. From the one synchronizer output, the reset
  // and the clock-gate enables of every unit formed one net across the die,
  // which missed setup by 98.8 ps even with the synchronizer clocked 130 ps
  // early, and the early clock broke the port-register skew limit (run
  // T21). The copies and the lanes' copies below leave reset in the same
  // cycle, one cycle after the synchronizer. The ingest and the stream-out
  // take a second copy that gates their handshake outputs and sits by those
  // ports: from the unit's own copy, the gate of ec_valid hung at the end of
  // the stream-out's reset tree and missed its output budget by 32.1 ps
  // after placement (run T23). The keep attribute stops synthesis from
  // merging the copies into one flop.
  logic ingest_rst_n_q;
  logic ingest_port_rst_n_q;
  logic stream_port_rst_n_q;
  logic dispatch_rst_n_q;
  logic decide_rst_n_q;
  logic stream_rst_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    ingest_rst_n_q <= core_sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ingest_port_rst_n_q <= core_sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    stream_port_rst_n_q <= core_sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    dispatch_rst_n_q <= core_sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    decide_rst_n_q <= core_sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    stream_rst_n_q <= core_sync_rst_n;
  end

  // The decision unit's per-lane stations (each lane's cost and boundary
  // registers and their clock gates) take a copy of their own, in the same
  // stage as the unit's. From the unit's one copy, the stations' clock-gate
  // enables hung on one reset tree that ran 170 um east and 340 um back
  // west, and the store gates of lanes 0 to 2 missed setup by up to
  // 85.3 ps at global route (run T32).
  logic [LANES-1:0] station_rst_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_station_rst
    logic rst_n_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      rst_n_q <= core_sync_rst_n;
    end

    assign station_rst_n[lane] = rst_n_q;
  end

  rdo_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .sync_rst_n (cfg_sync_rst_n)
  );

  // ==========================================================================
  // Control and status registers
  // ==========================================================================

  logic        run;
  logic [13:0] qmul;
  logic [4:0]  qshift;
  logic [11:0] dqmul;
  logic [3:0]  dqshift;
  logic [15:0] lambda;
  logic [7:0]  edge_weight;
  logic [1:0]  status_clear;
  logic [1:0]  framing_error;
  logic        ctx_valid;
  logic [31:0] cu_count;
  logic [31:0] void_count;
  logic [31:0] last_cost;
  logic [2:0]  last_slot;
  logic [1:0]  last_type;

  rdo_csr u_csr (
    .cfg_clk        (cfg_clk),
    .rst_n          (cfg_sync_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .run            (run),
    .qmul           (qmul),
    .qshift         (qshift),
    .dqmul          (dqmul),
    .dqshift        (dqshift),
    .lambda         (lambda),
    .edge_weight    (edge_weight),
    .status_clear   (status_clear),
    .framing_error  (framing_error),
    .ctx_valid      (ctx_valid),
    .cu_count       (cu_count),
    .void_count     (void_count),
    .last_cost      (last_cost),
    .last_slot      (last_slot),
    .last_type      (last_type)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic                joined_valid;
  logic                joined_ready;
  logic                joined_header;
  logic                joined_void;
  logic [32*LANES-1:0] joined_mc;
  logic [63:0]         joined_ff;
  logic                context_lost;

  rdo_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk           (core_clk),
    .rst_n         (ingest_rst_n_q),
    .port_rst_n    (ingest_port_rst_n_q),
    .scan_en       (scan_en),
    .mc_valid      (mc_valid),
    .mc_ready      (mc_ready),
    .mc_data       (mc_data[32*LANES-1:0]),
    .mc_first      (mc_first),
    .mc_last       (mc_last),
    .mc_cu         (mc_cu),
    .ff_valid      (ff_valid),
    .ff_ready      (ff_ready),
    .ff_data       (ff_data),
    .ff_first      (ff_first),
    .ff_last       (ff_last),
    .ff_cu         (ff_cu),
    .out_valid     (joined_valid),
    .out_ready     (joined_ready),
    .out_header    (joined_header),
    .out_void      (joined_void),
    .out_mc        (joined_mc),
    .out_ff        (joined_ff),
    .status_clear  (status_clear),
    .framing_error (framing_error),
    .context_lost  (context_lost)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic                   decision_done;
  logic [63:0]            ctx_beat;
  logic                   ctx_shift;
  logic [1:0]             bank_busy;
  logic                   cu_void;
  logic                   cu_bank;
  logic                   dsp_valid;
  logic [1:0]             dsp_kind;
  logic [63:0]            dsp_shared;
  logic [LANES-1:0][31:0] dsp_own;

  rdo_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (core_clk),
    .rst_n         (dispatch_rst_n_q),
    .scan_en       (scan_en),
    .in_valid      (joined_valid),
    .in_ready      (joined_ready),
    .in_header     (joined_header),
    .in_void       (joined_void),
    .in_mc         (joined_mc),
    .in_ff         (joined_ff),
    .run           (run),
    .qmul          (qmul),
    .qshift        (qshift),
    .dqmul         (dqmul),
    .dqshift       (dqshift),
    .lambda        (lambda),
    .edge_weight   (edge_weight),
    .decision_done (decision_done),
    .ctx_valid     (ctx_valid),
    .ctx_beat      (ctx_beat),
    .ctx_shift     (ctx_shift),
    .bank_busy     (bank_busy),
    .cu_void       (cu_void),
    .cu_bank       (cu_bank),
    .dsp_valid     (dsp_valid),
    .dsp_kind      (dsp_kind),
    .dsp_shared    (dsp_shared),
    .dsp_own       (dsp_own)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]        cost_valid;
  logic [LANES-1:0][31:0]  cost_value;
  logic [LANES-1:0]        bnd_valid;
  logic [LANES-1:0][63:0]  bnd_data;
  logic [LANES-1:0]        crd_en;
  logic [LANES-1:0][8:0]   crd_addr;
  logic [LANES-1:0][127:0] crd_data;
  logic [LANES-1:0]        rrd_en;
  logic [LANES-1:0][8:0]   rrd_addr;
  logic [LANES-1:0][63:0]  rrd_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Each lane gets its own copy of the core reset, placed next to it. The
    // keep attribute stops synthesis from merging the copies into one flop.
    logic lane_rst_n_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst_n_q <= core_sync_rst_n;
    end

    // The dispatch beat reaches each lane through a register stage of its
    // own, one cycle after the dispatch register. From the one dispatch
    // register, the lower row lay out of reach in one cycle through the
    // channels and over the upper lanes (run T10). The payload copies load
    // every cycle, because the dispatch register holds them between beats.
    logic        stage_valid_q;
    logic [1:0]  stage_kind_q;
    logic [63:0] stage_shared_q;
    logic [31:0] stage_own_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!lane_rst_n_q) begin
        stage_valid_q <= 1'b0;
      end else begin
        stage_valid_q <= dsp_valid;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      stage_kind_q   <= dsp_kind;
      stage_shared_q <= dsp_shared;
      stage_own_q    <= dsp_own[lane];
    end

    rdo_lane u_lane (
      .core_clk   (core_clk),
      .core_rst_n (lane_rst_n_q),
      .dsp_valid  (stage_valid_q),
      .dsp_kind   (stage_kind_q),
      .dsp_shared (stage_shared_q),
      .dsp_own    (stage_own_q),
      .cost_valid (cost_valid[lane]),
      .cost_value (cost_value[lane]),
      .bnd_valid  (bnd_valid[lane]),
      .bnd_data   (bnd_data[lane]),
      .crd_en     (crd_en[lane]),
      .crd_addr   (crd_addr[lane]),
      .crd_data   (crd_data[lane]),
      .rrd_en     (rrd_en[lane]),
      .rrd_addr   (rrd_addr[lane]),
      .rrd_data   (rrd_data[lane]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[2*lane +: 2]),
      .scan_out   (scan_out[2*lane +: 2])
    );
  end

  assign scan_out[2*LANES +: 3] = 3'b000;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic        win_valid;
  logic [2:0]  win_slot;
  logic [31:0] win_cost;
  logic [31:0] win_desc;
  logic        win_bank;

  rdo_decide #(
    .LANES (LANES)
  ) u_decide (
    .clk           (core_clk),
    .rst_n         (decide_rst_n_q),
    .lane_rst_n    (station_rst_n),
    .scan_en       (scan_en),
    .cost_valid    (cost_valid),
    .cost_value    (cost_value),
    .bnd_valid     (bnd_valid),
    .bnd_data      (bnd_data),
    .dsp_valid     (dsp_valid),
    .dsp_kind      (dsp_kind),
    .dsp_own       (dsp_own),
    .cu_void       (cu_void),
    .cu_bank       (cu_bank),
    .ctx_shift     (ctx_shift),
    .context_lost  (context_lost),
    .ctx_beat      (ctx_beat),
    .ctx_valid     (ctx_valid),
    .decision_done (decision_done),
    .win_valid     (win_valid),
    .win_slot      (win_slot),
    .win_cost      (win_cost),
    .win_desc      (win_desc),
    .win_bank      (win_bank),
    .void_count    (void_count),
    .last_cost     (last_cost),
    .last_slot     (last_slot),
    .last_type     (last_type)
  );

  // ==========================================================================
  // Stream-out
  // ==========================================================================

  rdo_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk       (core_clk),
    .rst_n     (stream_rst_n_q),
    .port_rst_n (stream_port_rst_n_q),
    .scan_en   (scan_en),
    .win_valid (win_valid),
    .win_slot  (win_slot),
    .win_cost  (win_cost),
    .win_desc  (win_desc),
    .win_bank  (win_bank),
    .bank_busy (bank_busy),
    .crd_en    (crd_en),
    .crd_addr  (crd_addr),
    .crd_data  (crd_data),
    .rrd_en    (rrd_en),
    .rrd_addr  (rrd_addr),
    .rrd_data  (rrd_data),
    .ec_valid  (ec_valid),
    .ec_ready  (ec_ready),
    .ec_data   (ec_data),
    .ec_first  (ec_first),
    .ec_last   (ec_last),
    .lf_valid  (lf_valid),
    .lf_ready  (lf_ready),
    .lf_data   (lf_data),
    .lf_first  (lf_first),
    .lf_last   (lf_last),
    .cu_count  (cu_count)
  );

endmodule
