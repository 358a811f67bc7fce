// ==========================================================================
// rdo_stream.sv : winner read-out to the entropy coder and loop filter
// ==========================================================================

module rdo_stream #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // Copy of rst_n from a register of its own beside the ports, which gates
  // the handshake outputs (specification, section 8)
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  input  logic                    win_valid,
  input  logic [2:0]              win_slot,
  input  logic [31:0]             win_cost,
  input  logic [31:0]             win_desc,
  input  logic                    win_bank,
  output logic [1:0]              bank_busy,

  output logic [LANES-1:0]        crd_en,
  output logic [LANES-1:0][8:0]   crd_addr,
  input  logic [LANES-1:0][127:0] crd_data,
  output logic [LANES-1:0]        rrd_en,
  output logic [LANES-1:0][8:0]   rrd_addr,
  input  logic [LANES-1:0][63:0]  rrd_data,

  output logic                    ec_valid,
  input  logic                    ec_ready,
  output logic [95:0]             ec_data,
  output logic                    ec_first,
  output logic                    ec_last,

  output logic                    lf_valid,
  input  logic                    lf_ready,
  output logic [63:0]             lf_data,
  output logic                    lf_first,
  output logic                    lf_last,

  output logic [31:0]             cu_count
);

  localparam int         STATIONS   = LANES / 2;
  localparam int         DEPTH      = 8;
  localparam int         DELAY      = 5;
  localparam logic [7:0] FLAGS_WORD = 8'd192;
  localparam logic [7:0] LAST_WORD  = 8'd191;

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // One CU streams while the next one waits. A third cannot arrive, because
  // its header waits for the bank of the one streaming.
  logic        active_q;
  logic [2:0]  active_slot_q;
  logic        active_bank_q;
  logic [31:0] active_cost_q;
  logic [31:0] active_desc_q;
  logic        waiting_q;
  logic [2:0]  waiting_slot_q;
  logic        waiting_bank_q;
  logic [31:0] waiting_cost_q;
  logic [31:0] waiting_desc_q;
  logic        ec_busy_q;
  logic        lf_busy_q;
  logic        job_done;
  logic        job_start;

  assign job_done  = active_q && !ec_busy_q && !lf_busy_q;
  assign job_start = !active_q && waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (job_start) begin
        active_q <= 1'b1;
      end else if (job_done) begin
        active_q <= 1'b0;
      end
      if (win_valid) begin
        waiting_q <= 1'b1;
      end else if (job_start) begin
        waiting_q <= 1'b0;
      end
    end
  end

  logic waiting_clk;
  logic active_clk;

  rdo_clock_gate u_waiting_gate (
    .clk     (clk),
    .en      (win_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (waiting_clk)
  );

  rdo_clock_gate u_active_gate (
    .clk     (clk),
    .en      (job_start || !rst_n),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_slot_q <= win_slot;
    waiting_bank_q <= win_bank;
    waiting_cost_q <= win_cost;
    waiting_desc_q <= win_desc;
  end

  always_ff @(posedge active_clk) begin
    active_slot_q <= waiting_slot_q;
    active_bank_q <= waiting_bank_q;
    active_cost_q <= waiting_cost_q;
    active_desc_q <= waiting_desc_q;
  end

  assign bank_busy[0] = (active_q && !active_bank_q) || (waiting_q && !waiting_bank_q);
  assign bank_busy[1] = (active_q && active_bank_q) || (waiting_q && waiting_bank_q);

  // ==========================================================================
  // Coefficient reads
  // ==========================================================================

  // Word 192 holds the coded-block flags and is read first. Level words 0
  // to 191 follow, and every third one completes two beats of six levels.
  logic [7:0] ec_word_q;
  logic [1:0] ec_phase_q;
  logic [3:0] ec_credit_q;
  logic [3:0] ec_need;
  logic       ec_issue;
  logic       ec_pop;

  assign ec_need  = (ec_word_q != FLAGS_WORD && ec_phase_q == 2'd2) ? 4'd2 : 4'd1;
  assign ec_issue = active_q && ec_busy_q && ec_credit_q >= ec_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_busy_q   <= 1'b0;
      ec_word_q   <= FLAGS_WORD;
      ec_phase_q  <= 2'd0;
      ec_credit_q <= 4'(DEPTH);
    end else begin
      ec_credit_q <= ec_credit_q - (ec_issue ? ec_need : 4'd0) + {3'd0, ec_pop};
      if (job_start) begin
        ec_busy_q  <= 1'b1;
        ec_word_q  <= FLAGS_WORD;
        ec_phase_q <= 2'd0;
      end else if (ec_issue) begin
        if (ec_word_q == FLAGS_WORD) begin
          ec_word_q <= 8'd0;
        end else begin
          ec_word_q  <= ec_word_q + 8'd1;
          ec_phase_q <= (ec_phase_q == 2'd2) ? 2'd0 : ec_phase_q + 2'd1;
          if (ec_word_q == LAST_WORD) begin
            ec_busy_q <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reconstruction reads
  // ==========================================================================

  logic [7:0] lf_word_q;
  logic [3:0] lf_credit_q;
  logic       lf_issue;
  logic       lf_pop;

  assign lf_issue = active_q && lf_busy_q && lf_credit_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_busy_q   <= 1'b0;
      lf_word_q   <= 8'd0;
      lf_credit_q <= 4'(DEPTH);
    end else begin
      lf_credit_q <= lf_credit_q - {3'd0, lf_issue} + {3'd0, lf_pop};
      if (job_start) begin
        lf_busy_q <= 1'b1;
        lf_word_q <= 8'd0;
      end else if (lf_issue) begin
        lf_word_q <= lf_word_q + 8'd1;
        if (lf_word_q == LAST_WORD) begin
          lf_busy_q <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [LANES-1:0] crd_en_q;
  logic [LANES-1:0] rrd_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_en_q <= '0;
      rrd_en_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        crd_en_q[lane] <= ec_issue && active_slot_q == 3'(lane);
        rrd_en_q[lane] <= lf_issue && active_slot_q == 3'(lane);
      end
    end
  end

  // Each lane takes the read addresses from a copy of its own, placed next
  // to it. From one register, the address bits drove all lanes across the
  // die, and the global route's repair named the lower row's crd_addr
  // among its worst paths (run T10). The keep attribute stops synthesis
  // from merging the copies into one register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_addr
    logic [8:0] crd_addr_q;
    logic [8:0] rrd_addr_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (ec_issue) begin
        crd_addr_q <= {active_bank_q, ec_word_q};
      end
      if (lf_issue) begin
        rrd_addr_q <= {active_bank_q, lf_word_q};
      end
    end

    assign crd_addr[lane] = crd_addr_q;
    assign rrd_addr[lane] = rrd_addr_q;
  end

  assign crd_en = crd_en_q;
  assign rrd_en = rrd_en_q;

  // ==========================================================================
  // Read data select stations
  // ==========================================================================

  // Each lane's request is delayed by the three-cycle read latency and
  // selects that lane's data at its station. The stations are ORed into the
  // gather registers, five cycles after the request.
  logic [STATIONS-1:0][127:0] station_crd;
  logic [STATIONS-1:0][63:0]  station_rrd;

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    localparam int UPPER = 2 * station;
    localparam int LOWER = 2 * station + 1;

    logic [2:0][1:0] crd_select_q;
    logic [2:0][1:0] rrd_select_q;
    logic [127:0]    crd_q;
    logic [63:0]     rrd_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crd_select_q <= '0;
        rrd_select_q <= '0;
      end else begin
        crd_select_q <= {crd_select_q[1:0], crd_en_q[LOWER], crd_en_q[UPPER]};
        rrd_select_q <= {rrd_select_q[1:0], rrd_en_q[LOWER], rrd_en_q[UPPER]};
      end
    end

    always_ff @(posedge clk) begin
      crd_q <= (crd_data[UPPER] & {128{crd_select_q[2][0]}}) | (crd_data[LOWER] & {128{crd_select_q[2][1]}});
      rrd_q <= (rrd_data[UPPER] & {64{rrd_select_q[2][0]}}) | (rrd_data[LOWER] & {64{rrd_select_q[2][1]}});
    end

    assign station_crd[station] = crd_q;
    assign station_rrd[station] = rrd_q;
  end

  logic [127:0] crd_gather;
  logic [63:0]  rrd_gather;
  logic [127:0] crd_gather_q;
  logic [63:0]  rrd_gather_q;

  always_comb begin
    crd_gather = '0;
    rrd_gather = '0;
    for (int station = 0; station < STATIONS; station++) begin
      crd_gather = crd_gather | station_crd[station];
      rrd_gather = rrd_gather | station_rrd[station];
    end
  end

  always_ff @(posedge clk) begin
    crd_gather_q <= crd_gather;
    rrd_gather_q <= rrd_gather;
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Tags travel beside the requests and meet the gathered word
  logic [DELAY:0]      ec_tag_valid_q;
  logic [DELAY:0]      ec_tag_flags_q;
  logic [DELAY:0][1:0] ec_tag_phase_q;
  logic [DELAY:0]      ec_tag_last_q;
  logic [DELAY:0]      lf_tag_valid_q;
  logic [DELAY:0]      lf_tag_first_q;
  logic [DELAY:0]      lf_tag_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_tag_valid_q <= '0;
      lf_tag_valid_q <= '0;
    end else begin
      ec_tag_valid_q <= {ec_tag_valid_q[DELAY-1:0], ec_issue};
      lf_tag_valid_q <= {lf_tag_valid_q[DELAY-1:0], lf_issue};
    end
  end

  always_ff @(posedge clk) begin
    ec_tag_flags_q <= {ec_tag_flags_q[DELAY-1:0], ec_word_q == FLAGS_WORD};
    ec_tag_phase_q <= {ec_tag_phase_q[DELAY-1:0], ec_phase_q};
    ec_tag_last_q  <= {ec_tag_last_q[DELAY-1:0], ec_word_q == LAST_WORD};
    lf_tag_first_q <= {lf_tag_first_q[DELAY-1:0], lf_word_q == 8'd0};
    lf_tag_last_q  <= {lf_tag_last_q[DELAY-1:0], lf_word_q == LAST_WORD};
  end

  // ==========================================================================
  // Level packing
  // ==========================================================================

  // Three words of eight levels make four beats of six. The levels left
  // over from one word wait in the remainder register for the next.
  logic        pack_valid;
  logic        pack_second;
  logic [97:0] pack_beat0;
  logic [97:0] pack_beat1;
  logic [63:0] remainder_q;
  logic [95:0] header_beat;

  assign pack_valid  = ec_tag_valid_q[DELAY];
  assign header_beat = {3'b000, active_desc_q, crd_gather_q[23:0], active_cost_q, active_slot_q, active_desc_q[1:0]};

  always_comb begin
    pack_second = 1'b0;
    pack_beat1  = {1'b0, 1'b0, crd_gather_q[127:32]};
    if (ec_tag_flags_q[DELAY]) begin
      pack_beat0 = {1'b0, 1'b1, header_beat};
    end else begin
      case (ec_tag_phase_q[DELAY])
        2'd0: begin
          pack_beat0 = {1'b0, 1'b0, crd_gather_q[95:0]};
        end
        2'd1: begin
          pack_beat0 = {1'b0, 1'b0, crd_gather_q[63:0], remainder_q[31:0]};
        end
        default: begin
          pack_beat0  = {1'b0, 1'b0, crd_gather_q[31:0], remainder_q};
          pack_beat1  = {ec_tag_last_q[DELAY], 1'b0, crd_gather_q[127:32]};
          pack_second = 1'b1;
        end
      endcase
    end
  end

  logic remainder_clk;

  rdo_clock_gate u_remainder_gate (
    .clk     (clk),
    .en      ((pack_valid && !ec_tag_flags_q[DELAY]) || !rst_n),
    .test_en (scan_en),
    .gclk    (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (ec_tag_phase_q[DELAY] == 2'd0) begin
      remainder_q <= {32'h0, crd_gather_q[127:96]};
    end else begin
      remainder_q <= crd_gather_q[127:64];
    end
  end

  // ==========================================================================
  // Entropy coder FIFO and port register
  // ==========================================================================

  // Entries hold {last, first, data}. Two can be written in one cycle.
  logic [DEPTH-1:0][97:0] ec_entry;
  logic [2:0]             ec_write_q;
  logic [2:0]             ec_read_q;
  logic [3:0]             ec_count_q;
  logic [3:0]             ec_written;
  logic                   ec_valid_q;
  logic [97:0]            ec_port_q;
  logic                   ec_nonempty_q;
  logic [3:0]             ec_count_held;
  logic [3:0]             ec_count_popped;

  // The pop is formed from registers beside the port register and the port
  // itself: ec_nonempty_q copies ec_count_q != 0, and ec_valid_q stands
  // for ec_valid, which differs from it only during reset, when every
  // register that the pop steers is reset or loaded anyway. The count's
  // two outcomes are formed ahead of ec_ready, which selects between them.
  // Run T21 missed setup by 55.2 ps at ec_port_q from ec_ready, through
  // ec_count_q's compare and the reset synchronizer's gate.
  assign ec_written      = pack_valid ? (pack_second ? 4'd2 : 4'd1) : 4'd0;
  assign ec_pop          = ec_nonempty_q && (!ec_valid_q || ec_ready);
  assign ec_count_held   = ec_count_q + ec_written;
  assign ec_count_popped = ec_count_q + ec_written - 4'd1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_ec_entry
    logic [97:0] entry_q;
    logic        first_hit;
    logic        second_hit;
    logic        entry_clk;

    assign first_hit  = pack_valid && ec_write_q == 3'(entry);
    assign second_hit = pack_valid && pack_second && ec_write_q + 3'd1 == 3'(entry);

    rdo_clock_gate u_gate (
      .clk     (clk),
      .en      (first_hit || second_hit || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= first_hit ? pack_beat0 : pack_beat1;
    end

    assign ec_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_write_q <= 3'd0;
      ec_read_q  <= 3'd0;
      ec_count_q <= 4'd0;
      ec_valid_q <= 1'b0;
      ec_nonempty_q <= 1'b0;
    end else begin
      ec_write_q <= ec_write_q + ec_written[2:0];
      ec_read_q  <= ec_read_q + {2'd0, ec_pop};
      ec_count_q <= ec_pop ? ec_count_popped : ec_count_held;
      ec_nonempty_q <= ec_pop ? ec_count_popped != 4'd0 : ec_count_held != 4'd0;
      if (ec_pop) begin
        ec_valid_q <= 1'b1;
      end else if (ec_ready) begin
        ec_valid_q <= 1'b0;
      end
    end
  end

  logic ec_port_clk;

  // The gate opens while the FIFO holds a beat, so that its enable holds
  // no path from the port (ec_ready), which reaches the clock gate too
  // late at SS. The register still loads only on a pop.
  rdo_clock_gate u_ec_port_gate (
    .clk     (clk),
    .en      (ec_count_q != 4'd0 || !rst_n),
    .test_en (scan_en),
    .gclk    (ec_port_clk)
  );

  logic [97:0] ec_head;
  logic        ec_load;

  assign ec_head = ec_entry[ec_read_q];

  // The gate runs only while the FIFO holds a beat, so that behind it the
  // pop reduces to the load below, which leaves ec_nonempty_q out of the
  // port register's enable. Run T27 missed setup by 86.8 ps from ec_ready
  // into ec_port_q through the pop's three gates ahead of its fanout.
  assign ec_load = !ec_valid_q || ec_ready;

  // The marks are reset so that no control output is unknown after reset
  always_ff @(posedge ec_port_clk) begin
    if (!rst_n) begin
      ec_port_q[97:96] <= 2'b00;
    end else if (ec_load) begin
      ec_port_q[97:96] <= ec_head[97:96];
    end
    if (ec_load || !rst_n) begin
      ec_port_q[95:0] <= ec_head[95:0];
    end
  end

  assign ec_valid = ec_valid_q && port_rst_n;
  assign ec_data  = ec_port_q[95:0];
  assign ec_first = ec_port_q[96];
  assign ec_last  = ec_port_q[97];

  // ==========================================================================
  // Loop filter FIFO and port register
  // ==========================================================================

  logic [DEPTH-1:0][65:0] lf_entry;
  logic [2:0]             lf_write_q;
  logic [2:0]             lf_read_q;
  logic [3:0]             lf_count_q;
  logic                   lf_push;
  logic                   lf_valid_q;
  logic [65:0]            lf_port_q;
  logic                   lf_nonempty_q;
  logic [3:0]             lf_count_held;
  logic [3:0]             lf_count_popped;

  // The pop is formed as the entropy coder's is (above): in run T21,
  // lf_ready took the same path and met setup by 2.3 ps.
  assign lf_push         = lf_tag_valid_q[DELAY];
  assign lf_pop          = lf_nonempty_q && (!lf_valid_q || lf_ready);
  assign lf_count_held   = lf_count_q + {3'd0, lf_push};
  assign lf_count_popped = lf_count_q + {3'd0, lf_push} - 4'd1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_lf_entry
    logic [65:0] entry_q;
    logic        entry_clk;

    rdo_clock_gate u_gate (
      .clk     (clk),
      .en      ((lf_push && lf_write_q == 3'(entry)) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {lf_tag_last_q[DELAY], lf_tag_first_q[DELAY], rrd_gather_q};
    end

    assign lf_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_write_q <= 3'd0;
      lf_read_q  <= 3'd0;
      lf_count_q <= 4'd0;
      lf_valid_q <= 1'b0;
      lf_nonempty_q <= 1'b0;
    end else begin
      lf_write_q <= lf_write_q + {2'd0, lf_push};
      lf_read_q  <= lf_read_q + {2'd0, lf_pop};
      lf_count_q <= lf_pop ? lf_count_popped : lf_count_held;
      lf_nonempty_q <= lf_pop ? lf_count_popped != 4'd0 : lf_count_held != 4'd0;
      if (lf_pop) begin
        lf_valid_q <= 1'b1;
      end else if (lf_ready) begin
        lf_valid_q <= 1'b0;
      end
    end
  end

  logic lf_port_clk;

  // The gate opens while the FIFO holds a beat, so that its enable holds
  // no path from the port (lf_ready), which reaches the clock gate too
  // late at SS. The register still loads only on a pop.
  rdo_clock_gate u_lf_port_gate (
    .clk     (clk),
    .en      (lf_count_q != 4'd0 || !rst_n),
    .test_en (scan_en),
    .gclk    (lf_port_clk)
  );

  logic [65:0] lf_head;

  assign lf_head = lf_entry[lf_read_q];

  always_ff @(posedge lf_port_clk) begin
    if (!rst_n) begin
      lf_port_q[65:64] <= 2'b00;
    end else if (lf_pop) begin
      lf_port_q[65:64] <= lf_head[65:64];
    end
    if (lf_pop || !rst_n) begin
      lf_port_q[63:0] <= lf_head[63:0];
    end
  end

  assign lf_valid = lf_valid_q && port_rst_n;
  assign lf_data  = lf_port_q[63:0];
  assign lf_first = lf_port_q[64];
  assign lf_last  = lf_port_q[65];

  // ==========================================================================
  // CU count
  // ==========================================================================

  // A CU counts once both ports have transferred its last beat. The streams
  // can be up to a CU apart, so lead_q keeps the entropy coder's last beats
  // less the loop filter's (-2 to 2). The transfers are registered first,
  // to keep ec_ready and lf_ready off the counter.
  logic        ec_end_q;
  logic        lf_end_q;
  logic [2:0]  lead_q;
  logic        count_step;
  logic [31:0] cu_count_q;

  always_ff @(posedge clk) begin
    ec_end_q <= ec_valid_q && ec_ready && ec_port_q[97];
    lf_end_q <= lf_valid_q && lf_ready && lf_port_q[65];
  end

  assign count_step = ec_end_q ? (lf_end_q || lead_q[2]) : (lf_end_q && !lead_q[2] && lead_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_q     <= 3'd0;
      cu_count_q <= 32'h0;
    end else begin
      lead_q <= lead_q + {2'd0, ec_end_q} - {2'd0, lf_end_q};
      if (count_step) begin
        cu_count_q <= cu_count_q + 32'd1;
      end
    end
  end

  assign cu_count = cu_count_q;

endmodule
