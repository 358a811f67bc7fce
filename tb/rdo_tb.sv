// ==========================================================================
// rdo_tb.sv : self-checking top-level testbench of rdo
// ==========================================================================

module rdo_tb;

  localparam int LANES = 6;
  localparam int SCAN_WIDTH = 2 * LANES + 3;

  localparam int MC_DEPTH = 16384;
  localparam int FF_DEPTH = 16384;
  localparam int EC_DEPTH = 8192;
  localparam int LF_DEPTH = 8192;

  // Control word map, shared with tests/gen_top_cases.py
  localparam int CTL_WORDS   = 256;
  localparam int CTL_N_MC    = 0;
  localparam int CTL_N_FF    = 1;
  localparam int CTL_N_EC    = 2;
  localparam int CTL_N_LF    = 3;
  localparam int CTL_N_SETUP = 4;
  localparam int CTL_N_EVENT = 5;
  localparam int CTL_PARAM   = 8;
  localparam int CTL_END     = 112;
  localparam int CTL_SETUP   = 120;
  localparam int CTL_EVENT   = 184;

  // Register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_QUANT      = 12'h008;
  localparam logic [11:0] REG_DEQUANT    = 12'h00C;
  localparam logic [11:0] REG_LAMBDA     = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_CU_COUNT   = 12'h018;
  localparam logic [11:0] REG_VOID_COUNT = 12'h01C;
  localparam logic [11:0] REG_LAST_COST  = 12'h020;
  localparam logic [11:0] REG_LAST_WIN   = 12'h024;

  // Reset values
  localparam logic [31:0] ID_VALUE      = 32'h52444F31;
  localparam logic [31:0] CTRL_RESET    = 32'h00000001;
  localparam logic [31:0] QUANT_RESET   = 32'h0010199A;
  localparam logic [31:0] DEQUANT_RESET = 32'h0000000A;
  localparam logic [31:0] LAMBDA_RESET  = 32'h00100100;

  localparam int RUN_CYCLES  = 60000;
  localparam int AXI_TIMEOUT = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  core_clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  cfg_rst_n = 1'b0;

  logic                  mc_valid = 1'b0;
  logic                  mc_ready;
  logic [255:0]          mc_data = '0;
  logic                  mc_first = 1'b0;
  logic                  mc_last = 1'b0;
  logic [1:0]            mc_cu = '0;

  logic                  ff_valid = 1'b0;
  logic                  ff_ready;
  logic [63:0]           ff_data = '0;
  logic                  ff_first = 1'b0;
  logic                  ff_last = 1'b0;
  logic [1:0]            ff_cu = '0;

  logic                  ec_valid;
  logic                  ec_ready = 1'b0;
  logic [95:0]           ec_data;
  logic                  ec_first;
  logic                  ec_last;

  logic                  lf_valid;
  logic                  lf_ready = 1'b0;
  logic [63:0]           lf_data;
  logic                  lf_first;
  logic                  lf_last;

  logic [11:0]           s_axil_awaddr = '0;
  logic [2:0]            s_axil_awprot = '0;
  logic                  s_axil_awvalid = 1'b0;
  logic                  s_axil_awready;
  logic [31:0]           s_axil_wdata = '0;
  logic [3:0]            s_axil_wstrb = '0;
  logic                  s_axil_wvalid = 1'b0;
  logic                  s_axil_wready;
  logic [1:0]            s_axil_bresp;
  logic                  s_axil_bvalid;
  logic                  s_axil_bready = 1'b0;
  logic [11:0]           s_axil_araddr = '0;
  logic [2:0]            s_axil_arprot = '0;
  logic                  s_axil_arvalid = 1'b0;
  logic                  s_axil_arready;
  logic [31:0]           s_axil_rdata;
  logic [1:0]            s_axil_rresp;
  logic                  s_axil_rvalid;
  logic                  s_axil_rready = 1'b0;

  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  rdo dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .mc_valid       (mc_valid),
    .mc_ready       (mc_ready),
    .mc_data        (mc_data),
    .mc_first       (mc_first),
    .mc_last        (mc_last),
    .mc_cu          (mc_cu),
    .ff_valid       (ff_valid),
    .ff_ready       (ff_ready),
    .ff_data        (ff_data),
    .ff_first       (ff_first),
    .ff_last        (ff_last),
    .ff_cu          (ff_cu),
    .ec_valid       (ec_valid),
    .ec_ready       (ec_ready),
    .ec_data        (ec_data),
    .ec_first       (ec_first),
    .ec_last        (ec_last),
    .lf_valid       (lf_valid),
    .lf_ready       (lf_ready),
    .lf_data        (lf_data),
    .lf_first       (lf_first),
    .lf_last        (lf_last),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure report
  // ==========================================================================

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles at every core_clk rising edge, so it runs at exactly
  // half rate with its rising edges on core_clk rising edges.
  int unsigned period_ps = 909;

  initial begin : clock_source
    real period_ns;
    int unsigned high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  int unsigned cycle = 0;
  int unsigned cfg_cycle = 0;

  // ==========================================================================
  // Case files
  // ==========================================================================

  string test_name;
  int unsigned seed = 1;

  logic [31:0]  ctl    [0:CTL_WORDS-1];
  logic [259:0] mc_mem [0:MC_DEPTH-1];
  logic [67:0]  ff_mem [0:FF_DEPTH-1];
  logic [113:0] ec_mem [0:EC_DEPTH-1];
  logic [81:0]  lf_mem [0:LF_DEPTH-1];

  int unsigned n_mc = 0;
  int unsigned n_ff = 0;
  int unsigned n_ec = 0;
  int unsigned n_lf = 0;

  function automatic logic [31:0] param(input int index);
    return ctl[CTL_PARAM + index];
  endfunction

  task automatic load_case();
    string base;
    base = {"tests/cases/top/", test_name};
    for (int i = 0; i < CTL_WORDS; i++)
      ctl[i] = '0;
    $readmemh({base, "_ctl.hex"}, ctl);
    $readmemh({base, "_mc.hex"}, mc_mem);
    $readmemh({base, "_ff.hex"}, ff_mem);
    $readmemh({base, "_ec.hex"}, ec_mem);
    $readmemh({base, "_lf.hex"}, lf_mem);
    n_mc = ctl[CTL_N_MC];
    n_ff = ctl[CTL_N_FF];
    n_ec = ctl[CTL_N_EC];
    n_lf = ctl[CTL_N_LF];

    if (n_mc == 0 || n_ff == 0 || n_ec == 0 || n_lf == 0)
      fail($sformatf("case files of %s are missing or empty", test_name));
    if (n_mc > MC_DEPTH || n_ff > FF_DEPTH || n_ec > EC_DEPTH || n_lf > LF_DEPTH)
      fail($sformatf("case files of %s exceed the bench memories", test_name));
    if (!mc_mem[n_mc-1][257] || !ff_mem[n_ff-1][65] || !ec_mem[n_ec-1][97] || !lf_mem[n_lf-1][65])
      fail($sformatf("case files of %s are truncated", test_name));
  endtask

  // ==========================================================================
  // Reset synchronizer views
  // ==========================================================================

  // Views of the reset synchronizers: three stages in the core domain (two
  // synchronizer flops and the units' own reset registers), two in the cfg
  // domain (specification, section 8). A port is judged from the edge at
  // which the last stage would hold the domain in reset. They start
  // released so that power-up state is not judged. The output streams, as
  // the AXI responses, are judged only after the first reset, since a
  // gate-level run starts every flop at a random value.
  logic [2:0] core_sync = 3'b111;
  logic [1:0] cfg_sync = 2'b11;
  wire        core_in_reset = !core_sync[2];
  wire        cfg_in_reset = !cfg_sync[1];
  int unsigned core_resets = 0;
  bit          core_reset_seen = 1'b0;

  always @(posedge core_clk) begin : core_monitor
    cycle <= cycle + 1;
    core_sync <= {core_sync[1:0], core_rst_n};
    if (core_in_reset) begin
      core_reset_seen = 1'b1;
      if (mc_ready)
        fail($sformatf("mc_ready high at cycle %0d while the core is in reset", cycle));
      if (ff_ready)
        fail($sformatf("ff_ready high at cycle %0d while the core is in reset", cycle));
      if (ec_valid)
        fail($sformatf("ec_valid high at cycle %0d while the core is in reset", cycle));
      if (lf_valid)
        fail($sformatf("lf_valid high at cycle %0d while the core is in reset", cycle));
    end
  end

  int unsigned writes_owed = 0;
  int unsigned reads_owed = 0;
  bit cfg_reset_seen = 1'b0;
  bit response_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] response_offered = '0;
  logic [33:0] read_offered = '0;
  bit          read_presented = 1'b0;
  int unsigned read_presented_at = 0;
  int unsigned read_accepted_at = 0;
  int unsigned read_latency = 0;

  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_cycle <= cfg_cycle + 1;
    cfg_sync <= {cfg_sync[0], cfg_rst_n};
    if (cfg_in_reset) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail($sformatf("AXI ready high at cfg cycle %0d while cfg is in reset", cfg_cycle));
      if (s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI response valid at cfg cycle %0d while cfg is in reset", cfg_cycle));
      writes_owed = 0;
      reads_owed = 0;
      cfg_reset_seen = 1'b1;
      response_waiting = 1'b0;
      read_waiting = 1'b0;
      read_presented = 1'b0;
    end else if (cfg_reset_seen) begin
      if (response_waiting && (!s_axil_bvalid || s_axil_bresp !== response_offered))
        fail($sformatf("write response withdrawn or changed before bready at cfg cycle %0d", cfg_cycle));
      if (read_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== read_offered))
        fail($sformatf("read response withdrawn or changed before rready at cfg cycle %0d", cfg_cycle));
      if (s_axil_awvalid && s_axil_awready && writes_owed != 0 && !(s_axil_bvalid && s_axil_bready))
        fail($sformatf("write accepted at cfg cycle %0d while a write response was pending", cfg_cycle));
      if (s_axil_arvalid && s_axil_arready && reads_owed != 0 && !(s_axil_rvalid && s_axil_rready))
        fail($sformatf("read accepted at cfg cycle %0d while a read response was pending", cfg_cycle));
      response_waiting = s_axil_bvalid && !s_axil_bready;
      response_offered = s_axil_bresp;
      read_waiting = s_axil_rvalid && !s_axil_rready;
      read_offered = {s_axil_rresp, s_axil_rdata};
      if (s_axil_bvalid && writes_owed == 0)
        fail($sformatf("bvalid at cfg cycle %0d with no write owed", cfg_cycle));
      if (s_axil_rvalid && reads_owed == 0)
        fail($sformatf("rvalid at cfg cycle %0d with no read owed", cfg_cycle));
      if (s_axil_awvalid && s_axil_awready)
        writes_owed++;
      if (s_axil_bvalid && s_axil_bready)
        writes_owed--;
      if (s_axil_arvalid && !read_presented) begin
        read_presented = 1'b1;
        read_presented_at = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_owed++;
        read_accepted_at = cycle;
        read_latency = cycle - read_presented_at;
        read_presented = 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready)
        reads_owed--;
    end
  end

  // ==========================================================================
  // Input stream sources
  // ==========================================================================

  // A source offers beats below its limit, never drops valid before the
  // handshake, and drives random data and flags while valid is low.
  int unsigned mc_index = 0;
  int unsigned ff_index = 0;
  int unsigned mc_limit = 0;
  int unsigned ff_limit = 0;
  int unsigned mc_pause = 0;
  int unsigned ff_pause = 0;
  int unsigned input_gap_pct = 0;

  // Transfer time of one chosen MC beat
  int unsigned mc_watch = '1;
  int unsigned mc_watch_cycle = 0;
  bit          mc_watch_seen = 1'b0;

  function automatic bit idle_cycle(input int unsigned percent);
    return percent != 0 && $urandom_range(99) < percent;
  endfunction

  function automatic int unsigned burst(input int unsigned percent);
    if (percent != 0 && $urandom_range(999) < 15)
      return $urandom_range(40, 4);
    return 0;
  endfunction

  always @(posedge core_clk) begin : mc_source
    int unsigned next;
    next = mc_index + ((mc_valid && mc_ready) ? 1 : 0);
    mc_index <= next;
    if (mc_valid && mc_ready && mc_index == mc_watch) begin
      mc_watch_cycle = cycle;
      mc_watch_seen = 1'b1;
    end
    if (mc_valid && !mc_ready) begin
      mc_valid <= 1'b1;
    end else if (next < mc_limit && mc_pause == 0 && !idle_cycle(input_gap_pct)) begin
      mc_valid <= 1'b1;
      {mc_cu, mc_last, mc_first, mc_data} <= mc_mem[next];
    end else begin
      mc_valid <= 1'b0;
      {mc_cu, mc_last, mc_first} <= 4'($urandom);
      mc_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mc_pause <= (mc_pause != 0) ? mc_pause - 1 : burst(input_gap_pct);
    end
  end

  always @(posedge core_clk) begin : ff_source
    int unsigned next;
    next = ff_index + ((ff_valid && ff_ready) ? 1 : 0);
    ff_index <= next;
    if (ff_valid && !ff_ready) begin
      ff_valid <= 1'b1;
    end else if (next < ff_limit && ff_pause == 0 && !idle_cycle(input_gap_pct)) begin
      ff_valid <= 1'b1;
      {ff_cu, ff_last, ff_first, ff_data} <= ff_mem[next];
    end else begin
      ff_valid <= 1'b0;
      {ff_cu, ff_last, ff_first} <= 4'($urandom);
      ff_data <= {$urandom, $urandom};
      ff_pause <= (ff_pause != 0) ? ff_pause - 1 : burst(input_gap_pct);
    end
  end

  // ==========================================================================
  // Output stream sinks and scoreboard
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_THIRD  = 2;

  bit sinks_open = 1'b0;
  int ready_mode = READY_ALWAYS;
  int unsigned output_gap_pct = 0;
  int unsigned ec_pause = 0;
  int unsigned lf_pause = 0;

  // Beat counts after which each ready is held low
  int unsigned ec_stall_at = '1;
  int unsigned lf_stall_at = '1;

  function automatic bit next_ready(input int unsigned pause);
    if (!sinks_open)
      return 1'b0;
    case (ready_mode)
      READY_RANDOM: return pause == 0 && !idle_cycle(output_gap_pct);
      READY_THIRD:  return (cycle + 1) % 3 == 0;
      default:      return 1'b1;
    endcase
  endfunction

  // Each expected beat carries its group, the number of core resets before
  // its CU. After a reset the next beat must open the first CU of the new
  // group, because an unfinished stream-out is lost.
  function automatic int unsigned ec_group_start(input int unsigned group);
    for (int unsigned i = 0; i < n_ec; i++)
      if (ec_mem[i][113:106] >= group)
        return i;
    return n_ec;
  endfunction

  function automatic int unsigned lf_group_start(input int unsigned group);
    for (int unsigned i = 0; i < n_lf; i++)
      if (lf_mem[i][81:74] >= group)
        return i;
    return n_lf;
  endfunction

  int unsigned ec_ptr = 0;
  int unsigned lf_ptr = 0;
  int unsigned ec_beat = 0;
  int unsigned lf_beat = 0;
  bit ec_resync = 1'b0;
  bit lf_resync = 1'b0;
  int unsigned ec_headers = 0;
  int unsigned first_header_cycle = 0;
  int unsigned last_header_cycle = 0;
  int unsigned ec_last_cycle = 0;
  int unsigned lf_last_cycle = 0;

  // A beat offered and not taken must stay, unchanged, until taken
  logic [97:0] ec_offered = '0;
  logic [65:0] lf_offered = '0;
  bit ec_waiting = 1'b0;
  bit lf_waiting = 1'b0;

  always @(posedge core_clk) begin : ec_sink
    logic [113:0] expected;
    if (core_in_reset)
      ec_resync = 1'b1;
    else if (core_reset_seen && ec_waiting && (!ec_valid || {ec_last, ec_first, ec_data} !== ec_offered))
      fail($sformatf("EC beat withdrawn or changed before ec_ready at cycle %0d", cycle));
    ec_waiting = ec_valid && !ec_ready && !core_in_reset && core_reset_seen;
    ec_offered = {ec_last, ec_first, ec_data};
    if (ec_valid && ec_ready) begin
      if (ec_resync) begin
        int unsigned start;
        start = ec_group_start(core_resets);
        if (start < ec_ptr)
          fail($sformatf("EC stream ran past the first CU after core reset %0d", core_resets));
        ec_ptr = start;
        ec_beat = 0;
        ec_resync = 1'b0;
      end
      if (ec_ptr >= n_ec)
        fail($sformatf("EC beat at cycle %0d after the last expected beat", cycle));
      expected = ec_mem[ec_ptr];
      if (ec_first !== expected[96] || ec_last !== expected[97] || ec_data !== expected[95:0])
        fail($sformatf("EC beat %0d of CU %0d at cycle %0d: expected first %0d last %0d data %024h, got first %0d last %0d data %024h",
                       ec_beat, expected[105:98], cycle, expected[96], expected[97], expected[95:0],
                       ec_first, ec_last, ec_data));
      if (ec_first) begin
        if (ec_headers == 0)
          first_header_cycle = cycle;
        last_header_cycle = cycle;
        ec_headers++;
      end
      if (ec_last)
        ec_last_cycle = cycle;
      ec_ptr++;
      ec_beat = expected[97] ? 0 : ec_beat + 1;
    end
    ec_ready <= next_ready(ec_pause) && ec_ptr < ec_stall_at;
    ec_pause <= (ec_pause != 0) ? ec_pause - 1 : (ready_mode == READY_RANDOM ? burst(output_gap_pct) : 0);
  end

  always @(posedge core_clk) begin : lf_sink
    logic [81:0] expected;
    if (core_in_reset)
      lf_resync = 1'b1;
    else if (core_reset_seen && lf_waiting && (!lf_valid || {lf_last, lf_first, lf_data} !== lf_offered))
      fail($sformatf("LF beat withdrawn or changed before lf_ready at cycle %0d", cycle));
    lf_waiting = lf_valid && !lf_ready && !core_in_reset && core_reset_seen;
    lf_offered = {lf_last, lf_first, lf_data};
    if (lf_valid && lf_ready) begin
      if (lf_resync) begin
        int unsigned start;
        start = lf_group_start(core_resets);
        if (start < lf_ptr)
          fail($sformatf("LF stream ran past the first CU after core reset %0d", core_resets));
        lf_ptr = start;
        lf_beat = 0;
        lf_resync = 1'b0;
      end
      if (lf_ptr >= n_lf)
        fail($sformatf("LF beat at cycle %0d after the last expected beat", cycle));
      expected = lf_mem[lf_ptr];
      if (lf_first !== expected[64] || lf_last !== expected[65] || lf_data !== expected[63:0])
        fail($sformatf("LF beat %0d of CU %0d at cycle %0d: expected first %0d last %0d data %016h, got first %0d last %0d data %016h",
                       lf_beat, expected[73:66], cycle, expected[64], expected[65], expected[63:0],
                       lf_first, lf_last, lf_data));
      if (lf_last)
        lf_last_cycle = cycle;
      lf_ptr++;
      lf_beat = expected[65] ? 0 : lf_beat + 1;
    end
    lf_ready <= next_ready(lf_pause) && lf_ptr < lf_stall_at;
    lf_pause <= (lf_pause != 0) ? lf_pause - 1 : (ready_mode == READY_RANDOM ? burst(output_gap_pct) : 0);
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // One write, one read, or both presented in the same cfg cycle. The
  // write address and data are offered together, as the slave accepts them.
  // The master drives and samples at falling edges only, so that its
  // updates never race the rising edge at which the slave samples them.
  task automatic axi_access(input bit do_write, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] strobe,
                            input bit do_read, input logic [11:0] read_address,
                            output logic [31:0] read_data, output bit same_cycle);
    bit write_accepted;
    bit write_done;
    bit read_accepted;
    bit read_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_data_fire;
    logic [1:0] response;
    logic [31:0] returned;
    int unsigned write_cycle;
    int unsigned read_cycle;
    int unsigned waited;

    write_accepted = !do_write;
    write_done = !do_write;
    read_accepted = !do_read;
    read_done = !do_read;
    write_cycle = 0;
    read_cycle = 0;
    read_data = '0;
    @(negedge cfg_clk);
    if (do_write) begin
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end
    if (do_read) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end

    waited = 0;
    while (!(write_done && read_done)) begin
      // Transfers that complete at the coming rising edge
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      read_address_fire = s_axil_arvalid && s_axil_arready;
      read_data_fire = s_axil_rvalid && s_axil_rready;
      returned = s_axil_rdata;
      if (!write_accepted && address_fire != data_fire)
        fail($sformatf("write address and data to %03h accepted in different cycles", write_address));
      if (read_data_fire && s_axil_rresp != 2'b00)
        fail($sformatf("read of %03h answered %0d, not OKAY", read_address, s_axil_rresp));

      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI access to %03h/%03h not completed in %0d cfg cycles",
                       write_address, read_address, AXI_TIMEOUT));
      if (!write_accepted) begin
        if (address_fire) begin
          write_accepted = 1'b1;
          write_cycle = waited;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end else if (!write_done && response_fire) begin
        if (response != 2'b00)
          fail($sformatf("write to %03h answered %0d, not OKAY", write_address, response));
        write_done = 1'b1;
        s_axil_bready = 1'b0;
      end
      if (!read_accepted) begin
        if (read_address_fire) begin
          read_accepted = 1'b1;
          read_cycle = waited;
          s_axil_arvalid = 1'b0;
        end
      end else if (!read_done && read_data_fire) begin
        read_data = returned;
        read_done = 1'b1;
        s_axil_rready = 1'b0;
      end
    end
    same_cycle = (write_cycle == read_cycle);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit same;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, unused, same);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit same;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, data, same);
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic axi_expect_masked(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] free, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & ~free) !== (expected & ~free))
      fail($sformatf("%s: register %03h read %08h, expected %08h with bits %08h free",
                     what, address, data, expected, free));
  endtask

  // Polls a register until it holds a value, for at most a number of core_clk
  // cycles. The caller checks the value afterwards.
  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected,
                               input int unsigned limit);
    logic [31:0] data;
    int unsigned waited;
    waited = 0;
    axi_read(address, data);
    while (data !== expected && waited < limit) begin
      wait_core(32);
      waited += 32;
      axi_read(address, data);
    end
  endtask

  // Write accepted but its response held with bready low
  task automatic axi_write_owed(input logic [11:0] address, input logic [31:0] data);
    int unsigned waited;
    bit address_fire;
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    waited = 0;
    while (!s_axil_bvalid) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write to %03h not answered in %0d cfg cycles", address, AXI_TIMEOUT));
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
  endtask

  // Read accepted but its response held with rready low
  task automatic axi_read_owed(input logic [11:0] address);
    int unsigned waited;
    bit read_address_fire;
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    while (!s_axil_rvalid) begin
      read_address_fire = s_axil_arvalid && s_axil_arready;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %03h not answered in %0d cfg cycles", address, AXI_TIMEOUT));
      if (read_address_fire)
        s_axil_arvalid = 1'b0;
    end
  endtask

  // A second write and a second read are offered while the first ones'
  // responses are held, and must wait until those responses are taken
  task automatic axi_held_responses(input logic [11:0] address, input logic [31:0] first_data,
                                    input logic [31:0] second_data);
    int unsigned waited;
    int unsigned responses;
    bit accepted;
    bit address_fire;
    bit response_fire;
    logic [31:0] returned [2];

    // First write, response held
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_wdata = first_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    waited = 0;
    while (!s_axil_bvalid) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail("held write not answered");
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end

    // Second write waits for the first response
    s_axil_wdata = second_data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (6) @(negedge cfg_clk);
    s_axil_bready = 1'b1;
    accepted = 1'b0;
    responses = 0;
    waited = 0;
    while (!accepted || responses < 2) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      response_fire = s_axil_bvalid && s_axil_bready;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail("write offered behind a held response not completed");
      if (address_fire) begin
        accepted = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (response_fire)
        responses++;
    end
    s_axil_bready = 1'b0;

    // First read, response held, then a second read behind it
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    while (!s_axil_rvalid) begin
      address_fire = s_axil_arvalid && s_axil_arready;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail("held read not answered");
      if (address_fire)
        s_axil_arvalid = 1'b0;
    end
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    repeat (6) @(negedge cfg_clk);
    s_axil_rready = 1'b1;
    accepted = 1'b0;
    responses = 0;
    waited = 0;
    while (!accepted || responses < 2) begin
      address_fire = s_axil_arvalid && s_axil_arready;
      response_fire = s_axil_rvalid && s_axil_rready;
      if (response_fire)
        returned[responses] = s_axil_rdata;
      @(negedge cfg_clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fail("read offered behind a held response not completed");
      if (address_fire) begin
        accepted = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (response_fire)
        responses++;
    end
    s_axil_rready = 1'b0;
    if (returned[0] !== second_data || returned[1] !== ID_VALUE)
      fail($sformatf("reads behind a held response returned %08h and %08h, expected %08h and %08h",
                     returned[0], returned[1], second_data, ID_VALUE));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_inputs(input int unsigned mc_count, input int unsigned ff_count,
                             input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (mc_index < mc_count || ff_index < ff_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: inputs stalled at MC beat %0d of %0d and FF beat %0d of %0d",
                       what, mc_index, mc_count, ff_index, ff_count));
    end
  endtask

  task automatic wait_outputs(input int unsigned ec_count, input int unsigned lf_count,
                              input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (ec_ptr < ec_count || lf_ptr < lf_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: outputs stalled at EC beat %0d of %0d and LF beat %0d of %0d",
                       what, ec_ptr, ec_count, lf_ptr, lf_count));
    end
  endtask

  // Resets are asserted and released a quarter period after an edge
  task automatic core_reset_assert();
    @(posedge core_clk);
    #((period_ps / 4) * 1ps);
    core_resets++;
    core_rst_n = 1'b0;
  endtask

  // Released after a cfg_clk edge, so that a register access can be
  // offered in the first cfg_clk cycle after it
  task automatic core_reset_release();
    @(posedge cfg_clk);
    #((period_ps / 4) * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #((period_ps / 4) * 1ps);
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #((period_ps / 4) * 1ps);
    cfg_rst_n = 1'b1;
  endtask

  task automatic open_inputs(input int unsigned mc_count, input int unsigned ff_count);
    mc_limit = mc_count;
    ff_limit = ff_count;
  endtask

  task automatic setup_writes();
    for (int i = 0; i < ctl[CTL_N_SETUP]; i++)
      axi_write(ctl[CTL_SETUP + 2 * i][11:0], ctl[CTL_SETUP + 2 * i + 1]);
    for (int i = 0; i < ctl[CTL_N_SETUP]; i++)
      axi_expect(ctl[CTL_SETUP + 2 * i][11:0], ctl[CTL_SETUP + 2 * i + 1], "configuration readback");
  endtask

  // Register writes triggered by an MC beat count
  task automatic timed_writes();
    for (int i = 0; i < ctl[CTL_N_EVENT]; i++) begin
      wait_inputs(ctl[CTL_EVENT + 3 * i], 0, 8000, "timed register write");
      axi_write(ctl[CTL_EVENT + 3 * i + 1][11:0], ctl[CTL_EVENT + 3 * i + 2]);
    end
  endtask

  task automatic finish_checks();
    wait_inputs(n_mc, n_ff, 16000, "end of run");
    wait_outputs(n_ec, n_lf, 8000, "end of run");
    wait_core(400);
    axi_expect(REG_CU_COUNT, ctl[CTL_END], "CU_COUNT at the end");
    axi_expect(REG_VOID_COUNT, ctl[CTL_END + 1], "VOID_COUNT at the end");
    axi_expect(REG_LAST_COST, ctl[CTL_END + 2], "LAST_COST at the end");
    axi_expect(REG_LAST_WIN, ctl[CTL_END + 3], "LAST_WIN at the end");
    axi_expect(REG_STATUS, ctl[CTL_END + 4], "STATUS at the end");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_plain();
    setup_writes();
    wait_core(8);
    open_inputs(n_mc, n_ff);
    timed_writes();
    finish_checks();
  endtask

  task automatic run_workload();
    int unsigned per_cu;
    open_inputs(n_mc, n_ff);
    finish_checks();
    if (ec_headers < 9)
      fail($sformatf("workload streamed %0d CUs, too few for a throughput figure", ec_headers));
    per_cu = (last_header_cycle - first_header_cycle + (ec_headers - 1) / 2) / (ec_headers - 1);
    $display("FIGURE cycles_per_cu %0d", per_cu);
    if (per_cu > 800)
      fail($sformatf("%0d cycles per CU exceeds the specification's 800", per_cu));
  endtask

  task automatic run_slow();
    int unsigned mc_pause_at;
    int unsigned ff_pause_at;
    int unsigned ec_before_pause;
    int unsigned lf_before_pause;
    mc_pause_at = param(0);
    ff_pause_at = param(1);
    ec_before_pause = param(2);
    lf_before_pause = param(3);

    ready_mode = READY_THIRD;
    open_inputs(mc_pause_at, ff_pause_at);

    // Last CU before the pause streams out whole
    wait_outputs(ec_before_pause, lf_before_pause, 6000, "stream-out before the input pause");
    if (mc_index != mc_pause_at || ff_index != ff_pause_at)
      fail("inputs moved during the pause");
    wait_core(300);
    open_inputs(n_mc, n_ff);
    finish_checks();
  endtask

  task automatic run_core_reset();
    int unsigned first_reset_at;
    int unsigned mc_pause_at;
    int unsigned ff_pause_at;
    int unsigned second_reset_at;
    int unsigned ec_first_cu;
    int unsigned lf_first_cu;
    logic [31:0] data;
    first_reset_at = param(0);
    mc_pause_at = param(1);
    ff_pause_at = param(2);
    second_reset_at = param(3);
    ec_first_cu = param(4);
    lf_first_cu = param(5);

    // First reset in mid-CU, while the CU before streams out
    open_inputs(mc_pause_at, ff_pause_at);
    wait_inputs(first_reset_at, 0, 4000, "first core reset");
    if (ec_ptr < ec_first_cu || lf_ptr < lf_first_cu)
      fail("first CU not streamed before the first core reset");
    axi_read(REG_CU_COUNT, data);
    if (data < 1 || data > 2)
      fail($sformatf("CU_COUNT read %0d before the first core reset, expected 1 or 2", data));
    core_reset_assert();
    wait_core(4);
    axi_expect(REG_CU_COUNT, 32'h0, "CU_COUNT during core reset");
    axi_expect(REG_STATUS, 32'h0, "STATUS during core reset");
    axi_expect(REG_QUANT, QUANT_RESET, "QUANT during core reset");
    core_reset_release();
    axi_expect(REG_CU_COUNT, 32'h0, "CU_COUNT in the first cycle after core reset");
    axi_expect(REG_STATUS, 32'h0, "STATUS in the first cycle after core reset");

    // Second reset during stream-out, with the inputs paused. The next CU
    // is offered only once the reset has reached the ports.
    wait_inputs(mc_pause_at, ff_pause_at, 6000, "CUs after the first core reset");
    wait_outputs(second_reset_at, 0, 6000, "stream-out before the second core reset");
    core_reset_assert();
    wait_core(3);
    open_inputs(n_mc, n_ff);
    wait_core(8);
    if (mc_index != mc_pause_at || ff_index != ff_pause_at)
      fail("an input beat was accepted during core reset");
    core_reset_release();
    finish_checks();
  endtask

  task automatic run_cfg_reset();
    int unsigned first_reset_at;
    int unsigned later_config_at;
    int unsigned mc_pause_at;
    int unsigned ff_pause_at;
    int unsigned ec_before_pause;
    int unsigned lf_before_pause;
    logic [31:0] quant_before;
    logic [31:0] data;
    bit same;
    first_reset_at = param(0);
    quant_before = param(1);
    later_config_at = param(2);
    mc_pause_at = param(6);
    ff_pause_at = param(7);
    ec_before_pause = param(8);
    lf_before_pause = param(9);

    setup_writes();
    wait_core(8);
    open_inputs(mc_pause_at, ff_pause_at);
    wait_inputs(first_reset_at, 0, 4000, "first cfg reset");

    // Responses owed at assertion are dropped
    axi_write_owed(REG_CTRL, CTRL_RESET);
    axi_read_owed(REG_QUANT);
    cfg_reset_assert();
    wait_core(12);
    cfg_reset_release();
    fork
      axi_access(1'b0, '0, '0, '0, 1'b1, REG_QUANT, data, same);
      begin
        wait_core(1);
        axi_write(REG_CTRL, CTRL_RESET);
      end
    join
    if (data !== QUANT_RESET)
      fail($sformatf("QUANT read %08h in the first cycle after cfg reset, expected %08h%s",
                     data, QUANT_RESET, data == quant_before ? " (the dropped response)" : ""));
    axi_expect(REG_DEQUANT, DEQUANT_RESET, "DEQUANT after cfg reset");
    axi_expect(REG_LAMBDA, LAMBDA_RESET, "LAMBDA after cfg reset");
    axi_expect(REG_CTRL, CTRL_RESET, "CTRL after cfg reset");
    axi_expect(REG_STATUS, 32'h100, "STATUS after cfg reset");

    // Header dispatched during a cfg reset takes the reset values
    wait_inputs(later_config_at, 0, 4000, "configuration before the second cfg reset");
    axi_write(REG_QUANT, param(3));
    axi_write(REG_DEQUANT, param(4));
    axi_write(REG_LAMBDA, param(5));
    wait_inputs(mc_pause_at, ff_pause_at, 4000, "input pause before the second cfg reset");
    wait_outputs(ec_before_pause, lf_before_pause, 4000, "stream-out before the second cfg reset");
    cfg_reset_assert();
    wait_core(4);
    open_inputs(n_mc, n_ff);
    wait_core(120);
    if (mc_index <= mc_pause_at)
      fail("no MC beat accepted during the second cfg reset");
    cfg_reset_release();
    finish_checks();
  endtask

  task automatic run_axi();
    logic [31:0] quant_value;
    logic [31:0] lambda_value;
    int unsigned in_flight_at;
    logic [31:0] lambda_in_flight;
    logic [31:0] dequant_in_flight;
    int unsigned run_cleared_at;
    int unsigned ec_before_hold;
    int unsigned lf_before_hold;
    logic [31:0] data;
    bit same;
    quant_value = param(0);
    lambda_value = param(1);
    in_flight_at = param(2);
    lambda_in_flight = param(3);
    dequant_in_flight = param(4);
    run_cleared_at = param(5);
    ec_before_hold = param(6);
    lf_before_hold = param(7);

    // Reset values, read-only and unmapped addresses
    axi_expect(REG_ID, ID_VALUE, "ID");
    axi_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    axi_expect(REG_QUANT, QUANT_RESET, "QUANT reset value");
    axi_expect(REG_DEQUANT, DEQUANT_RESET, "DEQUANT reset value");
    axi_expect(REG_LAMBDA, LAMBDA_RESET, "LAMBDA reset value");
    axi_expect(REG_STATUS, 32'h0, "STATUS reset value");
    axi_expect(REG_CU_COUNT, 32'h0, "CU_COUNT reset value");
    axi_expect(REG_VOID_COUNT, 32'h0, "VOID_COUNT reset value");
    axi_expect(REG_LAST_COST, 32'h0, "LAST_COST reset value");
    axi_expect(REG_LAST_WIN, 32'h0, "LAST_WIN reset value");
    axi_write(REG_ID, 32'hFFFFFFFF);
    axi_write(REG_CU_COUNT, 32'h5);
    axi_write(12'h040, 32'h12345678);
    axi_expect(REG_ID, ID_VALUE, "ID after a write");
    axi_expect(REG_CU_COUNT, 32'h0, "CU_COUNT after a write");
    axi_expect(12'h040, 32'h0, "unmapped address");
    axi_expect(12'hFFC, 32'h0, "unmapped address");

    // Write and read of QUANT in one cycle
    axi_access(1'b1, REG_QUANT, quant_value, 4'hF, 1'b1, REG_QUANT, data, same);
    if (!same)
      fail("write and read of QUANT presented together were accepted in different cycles");
    if (data !== QUANT_RESET)
      fail($sformatf("read meeting a write of QUANT returned %08h, expected the old %08h", data, QUANT_RESET));
    axi_expect(REG_QUANT, quant_value, "QUANT after the meeting write");

    // Responses held by the master
    axi_held_responses(REG_DEQUANT, 32'h0000_0ABC, DEQUANT_RESET);
    axi_expect(REG_DEQUANT, DEQUANT_RESET, "DEQUANT after writes behind a held response");

    // Strobes are ignored
    axi_write(REG_LAMBDA, lambda_value, 4'b0001);
    axi_expect(REG_LAMBDA, lambda_value, "LAMBDA written with one strobe");
    wait_core(8);
    open_inputs(n_mc, n_ff);

    // Writes while CU 1 is in flight take effect at CU 2
    wait_inputs(in_flight_at, 0, 4000, "write in flight");
    axi_access(1'b1, REG_LAMBDA, lambda_in_flight, 4'hF, 1'b1, REG_LAMBDA, data, same);
    if (!same)
      fail("write and read of LAMBDA presented together were accepted in different cycles");
    if (data !== lambda_value)
      fail($sformatf("read meeting a write of LAMBDA returned %08h, expected the old %08h", data, lambda_value));
    axi_write(REG_DEQUANT, dequant_in_flight);
    axi_expect(REG_LAMBDA, lambda_in_flight, "LAMBDA after the write in flight");
    axi_expect(REG_DEQUANT, dequant_in_flight, "DEQUANT after the write in flight");
    axi_write(REG_STATUS, 32'hFFFFFFFF);
    axi_expect(REG_STATUS, 32'h100, "STATUS after writing ones with no flag set");

    // run cleared while CU 3 is in flight holds CU 4
    wait_inputs(run_cleared_at, 0, 4000, "run cleared");
    axi_write(REG_CTRL, 32'h0);
    axi_expect(REG_CTRL, 32'h0, "CTRL with run cleared");
    wait_outputs(ec_before_hold, lf_before_hold, 4000, "stream-out before the held header");
    wait_core(1500);
    if (ec_ptr != ec_before_hold || lf_ptr != lf_before_hold)
      fail("a CU was streamed while run was 0");
    axi_expect(REG_CU_COUNT, 32'h4, "CU_COUNT while run is 0");
    axi_write(REG_CTRL, 32'h1);
    finish_checks();
  endtask

  task automatic run_gaps_reset();
    setup_writes();
    wait_core(8);
    open_inputs(n_mc, n_ff);
    wait_inputs(param(0), 0, 8000, "core reset in mid-CU");
    core_reset_assert();
    wait_core(6);
    core_reset_release();
    finish_checks();
  endtask

  // Each framing segment offers the inputs up to a CU boundary, after a
  // core reset if its first word says so, then checks the outputs and the
  // registers and clears the flags. Bits [17:16] of its STATUS word mark
  // flags that may read either way, which are masked and cleared too.
  task automatic run_framing();
    int unsigned segments;
    int unsigned base;
    int unsigned mc_count;
    int unsigned ff_count;
    int unsigned mc_before;
    int unsigned ff_before;
    logic [31:0] reset_first;
    logic [31:0] status;
    logic [1:0] flags;
    logic [1:0] free;
    string what;
    segments = param(0);
    if (segments == 0)
      fail("framing case holds no segments");
    for (int unsigned segment = 0; segment < segments; segment++) begin
      base = 1 + 10 * segment;
      mc_count = param(base + 1);
      ff_count = param(base + 2);
      status = param(base + 5) & 32'h103;
      flags = status[1:0];
      free = param(base + 5) >> 16;
      reset_first = param(base);
      what = $sformatf("framing segment %0d", segment);

      if (reset_first[0]) begin
        mc_before = mc_index;
        ff_before = ff_index;
        core_reset_assert();
        wait_core(3);
        open_inputs(mc_count, ff_count);
        wait_core(9);
        if (mc_index != mc_before || ff_index != ff_before)
          fail({what, ": an input beat was accepted during core reset"});
        core_reset_release();
      end else begin
        open_inputs(mc_count, ff_count);
      end
      wait_outputs(param(base + 3), param(base + 4), 8000, what);
      wait_inputs(mc_count, ff_count, 2000, what);

      // Counters settle a few cycles after the last output beat. A segment
      // that ends on a void CU has no output to wait for, so its decision is
      // awaited through VOID_COUNT, which changes with LAST_WIN and LAST_COST.
      wait_core(16);
      wait_register(REG_VOID_COUNT, param(base + 6), 2000);
      axi_expect_masked(REG_STATUS, status, {30'h0, free}, {"STATUS after ", what});
      axi_expect(REG_VOID_COUNT, param(base + 6), {"VOID_COUNT after ", what});
      axi_expect(REG_CU_COUNT, param(base + 7), {"CU_COUNT after ", what});
      axi_expect(REG_LAST_COST, param(base + 8), {"LAST_COST after ", what});
      axi_expect(REG_LAST_WIN, param(base + 9), {"LAST_WIN after ", what});
      if (free == 2'b00 && (flags == 2'b01 || flags == 2'b10)) begin
        axi_write(REG_STATUS, {30'h0, ~flags});
        axi_expect(REG_STATUS, status, {"STATUS after writing 1 to a clear flag, ", what});
      end
      if ((flags | free) != 2'b00) begin
        axi_write(REG_STATUS, {30'h0, flags | free});
        axi_expect(REG_STATUS, status & 32'h100, {"STATUS after clearing the flags, ", what});
      end
    end
    finish_checks();
  endtask

  // Reads a register so that the read is accepted at a given core_clk edge
  // or soon after, offered as early as the slave's last acceptance delay
  // allows. A read accepted too early is repeated.
  task automatic read_from(input logic [11:0] address, input int unsigned earliest,
                           output logic [31:0] data);
    while (cycle + read_latency + 2 < earliest)
      wait_core(1);
    axi_read(address, data);
    while (read_accepted_at < earliest)
      axi_read(address, data);
  endtask

  // Reads STATUS from the transfer of the watched MC beat until a window
  // has passed. Every read accepted five or more edges after that transfer
  // must show the flag, which allows for a read that samples its register
  // at the edge of its acceptance.
  task automatic status_after_watch(input logic [31:0] expected, input int unsigned window,
                                    input string what);
    logic [31:0] data;
    int unsigned waited;
    waited = 0;
    while (!mc_watch_seen) begin
      wait_core(1);
      waited++;
      if (waited > 64)
        fail($sformatf("%s: MC beat %0d did not transfer", what, mc_watch));
    end
    read_from(REG_STATUS, mc_watch_cycle + 5, data);
    forever begin
      if (data !== expected)
        fail($sformatf("%s: STATUS read %08h at %0d cycles after MC beat %0d transferred, expected %08h",
                       what, data, read_accepted_at - mc_watch_cycle, mc_watch, expected));
      if (read_accepted_at >= mc_watch_cycle + window)
        break;
      axi_read(REG_STATUS, data);
    end
  endtask

  // VOID_COUNT read 1,000 cycles after the watched MC beat transferred.
  // That is twice the time in which a void CU must be counted, so that a
  // count that comes late shows too.
  task automatic void_count_after_watch(input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_from(REG_VOID_COUNT, mc_watch_cycle + 1001, data);
    if (data !== expected)
      fail($sformatf("%s: VOID_COUNT read %08h at %0d cycles after MC beat %0d transferred, expected %08h",
                     what, data, read_accepted_at - mc_watch_cycle, mc_watch, expected));
  endtask

  // Framing errors that transfer while their CU's header waits: with run at
  // 0 behind a finished CU, on an idle block with no FF beat, and with run
  // at 1 behind a CU still in the lanes or before frame fetch sends the CU
  task automatic run_held_errors();
    open_inputs(param(0), param(1));
    wait_outputs(param(2), param(3), 4000, "CU 0");
    axi_write(REG_CTRL, 32'h0);
    axi_expect(REG_STATUS, 32'h100, "STATUS after CU 0");

    // Header, early mc_last and one more MC beat, two FF beats
    mc_watch = param(4);
    mc_watch_seen = 1'b0;
    open_inputs(param(5), param(6));
    status_after_watch(param(7), 100, "early mc_last with run at 0");
    axi_expect(REG_VOID_COUNT, 32'h0, "VOID_COUNT with run at 0");

    open_inputs(param(8), param(9));
    axi_write(REG_CTRL, 32'h1);
    wait_inputs(param(8), param(9), 4000, "CU 2");
    wait_outputs(param(10), param(11), 4000, "CU 2");
    wait_core(16);
    axi_expect(REG_STATUS, param(12), "STATUS after CU 2");
    axi_expect(REG_VOID_COUNT, param(13), "VOID_COUNT after CU 2");
    axi_expect(REG_CU_COUNT, param(14), "CU_COUNT after CU 2");
    axi_expect(REG_LAST_COST, param(15), "LAST_COST after CU 2");
    axi_expect(REG_LAST_WIN, param(16), "LAST_WIN after CU 2");

    // Lone header with mc_first and mc_last on an idle block
    axi_write(REG_STATUS, 32'h3);
    axi_expect(REG_STATUS, 32'h100, "STATUS after clearing the flags");
    mc_watch = param(17);
    mc_watch_seen = 1'b0;
    open_inputs(param(17) + 1, param(9));
    status_after_watch(param(18), 100, "lone header with mc_last");
    axi_expect(REG_VOID_COUNT, 32'h0, "VOID_COUNT after the lone header");

    // Wrong mc_cu in CU 5 while its header waits behind CU 4
    axi_write(REG_STATUS, 32'h1);
    axi_expect(REG_STATUS, param(19), "STATUS after clearing the flag of the lone header");
    mc_watch = param(20);
    mc_watch_seen = 1'b0;
    open_inputs(param(21), param(22));
    wait_inputs(param(20) + 1, 0, 2000, "wrong mc_cu in CU 5");
    status_after_watch(param(25), 100, "wrong mc_cu behind CU 4");
    wait_outputs(param(23), param(24), 4000, "CU 4");
    wait_core(16);
    void_count_after_watch(param(26), "wrong mc_cu behind CU 4");
    axi_expect(REG_STATUS, param(25), "STATUS after CU 4");
    axi_expect(REG_CU_COUNT, param(27), "CU_COUNT after CU 4");
    axi_expect(REG_LAST_COST, param(28), "LAST_COST after CU 4");
    axi_expect(REG_LAST_WIN, param(29), "LAST_WIN after CU 4");

    // Early mc_last in CU 7 before frame fetch offers CU 7
    axi_write(REG_STATUS, 32'h1);
    axi_expect(REG_STATUS, param(30), "STATUS after clearing the flag of the wrong mc_cu");
    mc_watch = param(35);
    mc_watch_seen = 1'b0;
    open_inputs(param(36), param(32));
    wait_inputs(param(35) + 1, 0, 2000, "early mc_last in CU 7");
    status_after_watch(param(37), 100, "early mc_last before FF offers CU 7");
    wait_outputs(param(33), param(34), 4000, "CU 6");
    wait_core(16);
    void_count_after_watch(param(38), "early mc_last before FF offers CU 7");
    axi_expect(REG_STATUS, param(37), "STATUS after CU 6");
    axi_expect(REG_CU_COUNT, param(39), "CU_COUNT after CU 6");
    axi_expect(REG_LAST_COST, param(40), "LAST_COST after CU 6");
    axi_expect(REG_LAST_WIN, param(41), "LAST_WIN after CU 6");

    axi_write(REG_STATUS, 32'h1);
    axi_expect(REG_STATUS, param(42), "STATUS after clearing the flag of the early mc_last");
    open_inputs(n_mc, n_ff);
    finish_checks();
  endtask

  // CU_COUNT while the last beats of one stream wait in its FIFO, first LF
  // then EC. The count must follow the later last beat within 16 cycles.
  task automatic run_cu_count();
    logic [31:0] data;

    open_inputs(param(0), param(1));
    lf_stall_at = param(4);
    wait_outputs(param(2), param(4), 4000, "CU 0 up to its last 3 LF beats");
    wait_core(1400);
    if (lf_ptr != param(4))
      fail("an LF beat transferred while lf_ready was low");
    axi_expect(REG_CU_COUNT, 32'h0, "CU_COUNT with the last 3 LF beats of CU 0 held");
    lf_stall_at = '1;
    wait_outputs(param(2), param(3), 100, "last LF beats of CU 0");
    read_from(REG_CU_COUNT, lf_last_cycle + 17, data);
    if (data !== 32'h1)
      fail($sformatf("CU_COUNT read %08h at %0d cycles after lf_last of CU 0, expected 00000001",
                     data, read_accepted_at - lf_last_cycle));

    ec_stall_at = param(5);
    open_inputs(n_mc, n_ff);
    wait_outputs(param(5), n_lf, 4000, "CU 1 up to its last 3 EC beats");
    wait_core(1400);
    if (ec_ptr != param(5))
      fail("an EC beat transferred while ec_ready was low");
    axi_expect(REG_CU_COUNT, 32'h1, "CU_COUNT with the last 3 EC beats of CU 1 held");
    ec_stall_at = '1;
    wait_outputs(n_ec, n_lf, 100, "last EC beats of CU 1");
    read_from(REG_CU_COUNT, ec_last_cycle + 17, data);
    if (data !== 32'h2)
      fail($sformatf("CU_COUNT read %08h at %0d cycles after ec_last of CU 1, expected 00000002",
                     data, read_accepted_at - ec_last_cycle));
    finish_checks();
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_case();

    // Power-up reset with the neighbours idle
    wait_core(16);
    #((period_ps / 4) * 1ps);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sinks_open = 1'b1;

    case (test_name)
      "workload": run_workload();
      "gaps": begin
        input_gap_pct = 35;
        output_gap_pct = 45;
        ready_mode = READY_RANDOM;
        run_plain();
      end
      "slow":        run_slow();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "axi":         run_axi();
      "framing":     run_framing();
      "corners":     run_plain();
      "gaps_reset": begin
        input_gap_pct = 35;
        output_gap_pct = 45;
        ready_mode = READY_RANDOM;
        run_gaps_reset();
      end
      "first_last":  run_framing();
      "held_errors": run_held_errors();
      "cu_count":    run_cu_count();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait_core(RUN_CYCLES);
    fail($sformatf("watchdog: run not finished after %0d core_clk cycles", RUN_CYCLES));
  end

endmodule
