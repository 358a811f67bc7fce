// ==========================================================================
// rdo_ingest.sv : input skid buffers, framing checks and stream join
// ==========================================================================

module rdo_ingest #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // Copy of rst_n from a register of its own beside the ports, which gates
  // the handshake outputs (specification, section 8)
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic                  mc_valid,
  output logic                  mc_ready,
  input  logic [32*LANES-1:0]   mc_data,
  input  logic                  mc_first,
  input  logic                  mc_last,
  input  logic [1:0]            mc_cu,

  input  logic                  ff_valid,
  output logic                  ff_ready,
  input  logic [63:0]           ff_data,
  input  logic                  ff_first,
  input  logic                  ff_last,
  input  logic [1:0]            ff_cu,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_header,
  output logic                  out_void,
  output logic [32*LANES-1:0]   out_mc,
  output logic [63:0]           out_ff,

  input  logic [1:0]            status_clear,
  output logic [1:0]            framing_error,
  output logic                  context_lost
);

  // Slots from LANES up are not kept
  localparam int         MC_WIDTH    = 32 * LANES + 2;
  localparam int         FF_WIDTH    = 66;
  localparam logic [8:0] LAST_SAMPLE = 9'd383;

  // ==========================================================================
  // Motion compensation skid buffer
  // ==========================================================================

  logic [1:0][MC_WIDTH-1:0] mc_entry;
  logic                     mc_write_q;
  logic                     mc_read_q;
  logic [1:0]               mc_count_q;
  logic [1:0]               mc_count_plus;
  logic [1:0]               mc_count_same;
  logic                     mc_ready_q;
  logic                     mc_push;
  logic                     mc_pop;

  // The push is formed from the port and the registered ready alone, and
  // the count's two outcomes ahead of it, so that the valid input selects
  // between them. The ready output's reset gate is left out of the push:
  // during reset every register that the push steers is reset or loaded
  // anyway. In run T21, ff_valid missed setup by 43.3 ps at ff_count_q
  // through the count's adder.
  assign mc_ready       = mc_ready_q && port_rst_n;
  assign mc_push        = mc_valid && mc_ready_q;
  assign mc_count_plus  = mc_count_q + 2'd1 - {1'b0, mc_pop};
  assign mc_count_same  = mc_count_q - {1'b0, mc_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_mc_entry
    logic [MC_WIDTH-1:0] entry_q;
    logic               entry_clk;

    // The gate opens on the write slot while the buffer has room, so that
    // its enable holds no path from the port (mc_valid), which reaches
    // the clock gate too late at SS. The entry still loads only on a push.
    rdo_clock_gate u_gate (
      .clk     (clk),
      .en      ((mc_ready_q && mc_write_q == entry[0]) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (mc_push || !rst_n) begin
        entry_q <= {mc_last, mc_first, mc_data};
      end
    end

    assign mc_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_write_q <= 1'b0;
      mc_read_q  <= 1'b0;
      mc_count_q <= 2'd0;
      mc_ready_q <= 1'b0;
    end else begin
      mc_write_q <= mc_write_q ^ mc_push;
      mc_read_q  <= mc_read_q ^ mc_pop;
      mc_count_q <= mc_push ? mc_count_plus : mc_count_same;
      mc_ready_q <= mc_push ? mc_count_plus != 2'd2 : mc_count_same != 2'd2;
    end
  end

  logic         mc_head_valid;
  logic [32*LANES-1:0] mc_head_data;
  logic         mc_head_first;
  logic         mc_head_last;

  assign mc_head_valid = mc_count_q != 2'd0;
  assign {mc_head_last, mc_head_first, mc_head_data} = mc_entry[mc_read_q];

  // ==========================================================================
  // Frame fetch skid buffer
  // ==========================================================================

  logic [1:0][FF_WIDTH-1:0] ff_entry;
  logic                     ff_write_q;
  logic                     ff_read_q;
  logic [1:0]               ff_count_q;
  logic [1:0]               ff_count_plus;
  logic [1:0]               ff_count_same;
  logic                     ff_ready_q;
  logic                     ff_push;
  logic                     ff_pop;

  // Push and count as for motion compensation (above)
  assign ff_ready       = ff_ready_q && port_rst_n;
  assign ff_push        = ff_valid && ff_ready_q;
  assign ff_count_plus  = ff_count_q + 2'd1 - {1'b0, ff_pop};
  assign ff_count_same  = ff_count_q - {1'b0, ff_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_ff_entry
    logic [FF_WIDTH-1:0] entry_q;
    logic               entry_clk;

    // The gate opens on the write slot while the buffer has room, so that
    // its enable holds no path from the port (ff_valid), which reaches
    // the clock gate too late at SS. The entry still loads only on a push.
    rdo_clock_gate u_gate (
      .clk     (clk),
      .en      ((ff_ready_q && ff_write_q == entry[0]) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (ff_push || !rst_n) begin
        entry_q <= {ff_last, ff_first, ff_data};
      end
    end

    assign ff_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ff_write_q <= 1'b0;
      ff_read_q  <= 1'b0;
      ff_count_q <= 2'd0;
      ff_ready_q <= 1'b0;
    end else begin
      ff_write_q <= ff_write_q ^ ff_push;
      ff_read_q  <= ff_read_q ^ ff_pop;
      ff_count_q <= ff_push ? ff_count_plus : ff_count_same;
      ff_ready_q <= ff_push ? ff_count_plus != 2'd2 : ff_count_same != 2'd2;
    end
  end

  logic         ff_head_valid;
  logic [63:0]  ff_head_data;
  logic         ff_head_first;
  logic         ff_head_last;

  assign ff_head_valid = ff_count_q != 2'd0;
  assign {ff_head_last, ff_head_first, ff_head_data} = ff_entry[ff_read_q];

  // ==========================================================================
  // Framing checks
  // ==========================================================================

  // Each beat is checked in the cycle after it transfers, from a copy of its
  // marks, so that an error is flagged while the join still waits for the
  // other stream, the dispatch or CTRL.run. Index 0 is motion compensation
  // and 1 frame fetch, as in STATUS.
  logic [1:0]      seen_q;
  logic [1:0]      mark_first_q;
  logic [1:0]      mark_last_q;
  logic [1:0][1:0] mark_cu_q;

  always_ff @(posedge clk) begin
    seen_q       <= {ff_push, mc_push};
    mark_first_q <= {ff_first, mc_first};
    mark_last_q  <= {ff_last, mc_last};
    mark_cu_q    <= {ff_cu, mc_cu};
  end

  logic [1:0]      error;
  logic [1:0]      joined;
  logic [1:0][1:0] cu_q;
  logic [1:0]      discard_q;
  logic [1:0]      drop;
  logic            claim;
  logic [1:0]      discard_set;
  logic [1:0]      discard_pop;

  // A stream's CU is pending from its first beat until the join pairs it
  // with the other stream's, and joined from then to its last beat. Only an
  // error in a joined CU aborts the join. A pending first beat is discarded
  // when its own CU fails, and kept when the other stream's fails. A stream
  // in recovery drops beats without a flag up to a first beat.
  for (genvar s = 0; s < 2; s++) begin : g_check
    localparam logic [8:0] LAST_BEAT = (s == 0) ? 9'd384 : 9'd383;

    logic [8:0] position_q;
    logic [8:0] position_next;
    logic       recovering_q;
    logic       recovering_next;
    logic       pending_q;
    logic       pending_next;
    logic       between;
    logic       opens;
    logic       fits;

    assign between   = position_q == 9'd0;
    assign opens     = mark_first_q[s] && !mark_last_q[s];
    assign fits      = !mark_first_q[s] && (mark_last_q[s] == (position_q == LAST_BEAT))
                    && (mark_cu_q[s] == cu_q[s]);
    assign error[s]  = seen_q[s] && (between ? !opens && !recovering_q : !fits);
    assign joined[s] = !between && !pending_q;

    always_comb begin
      position_next   = position_q;
      recovering_next = recovering_q;
      pending_next    = pending_q && !claim;
      if (seen_q[s] && opens) begin
        position_next   = 9'd1;
        recovering_next = 1'b0;
        pending_next    = 1'b1;
      end else if (drop[s] || (seen_q[s] && (between || !fits))) begin
        position_next   = 9'd0;
        recovering_next = 1'b1;
        pending_next    = 1'b0;
      end else if (seen_q[s]) begin
        position_next = (position_q == LAST_BEAT) ? 9'd0 : position_q + 9'd1;
      end
      if (error[1-s] && !pending_next) begin
        recovering_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_q   <= 9'd0;
        recovering_q <= 1'b1;
        pending_q    <= 1'b0;
        discard_q[s] <= 1'b0;
      end else begin
        position_q   <= position_next;
        recovering_q <= recovering_next;
        pending_q    <= pending_next;
        discard_q[s] <= (error[s] && pending_q) || discard_set[s] || (discard_q[s] && !discard_pop[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (seen_q[s] && opens) begin
        cu_q[s] <= mark_cu_q[s];
      end
    end
  end

  // ==========================================================================
  // Join
  // ==========================================================================

  typedef enum logic [1:0] {
    SYNC    = 2'd0,
    HEADER  = 2'd1,
    SAMPLES = 2'd2,
    FILL    = 2'd3
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [8:0] beat_q;
  logic [8:0] beat_next;
  logic       checking_q;
  logic       checking_next;
  logic       out_load;
  logic       emit;
  logic       drop_header;
  logic       waiting_header;
  logic       abort;
  logic       final_beat;
  logic       mc_opens;
  logic       ff_opens;
  logic       mc_live;
  logic       ff_live;
  logic [1:0] behind;
  logic [1:0] flag;

  assign out_load       = !out_valid || out_ready;
  assign final_beat     = beat_q == LAST_SAMPLE;
  assign abort          = |(error & joined);
  assign mc_opens       = mc_head_first && !mc_head_last;
  assign ff_opens       = ff_head_first && !ff_head_last;
  assign mc_live        = mc_head_valid && mc_opens && !discard_q[0];
  assign ff_live        = ff_head_valid && ff_opens && !discard_q[1];
  assign flag           = error | (behind & {2{checking_q}});

  always_comb begin
    state_next    = state_q;
    beat_next     = beat_q;
    checking_next = checking_q;
    mc_pop        = 1'b0;
    ff_pop        = 1'b0;
    emit          = 1'b0;
    claim         = 1'b0;
    drop_header   = 1'b0;
    behind        = 2'b00;
    discard_set   = 2'b00;

    case (state_q)
      // Drop everything but live first beats, then drop whole CUs of the
      // stream that is behind. The numbers are compared only in a cycle in
      // which no beat waits for its check, because the check can discard a
      // first beat at the head.
      SYNC: begin
        mc_pop = mc_head_valid && !(mc_opens && !discard_q[0]);
        ff_pop = ff_head_valid && !(ff_opens && !discard_q[1]);
        if (mc_live && ff_live && seen_q == 2'b00) begin
          case (cu_q[0] - cu_q[1])
            2'd0: begin
              state_next    = HEADER;
              claim         = 1'b1;
              checking_next = 1'b1;
            end
            2'd1, 2'd2: begin
              ff_pop    = 1'b1;
              behind[1] = 1'b1;
            end
            default: begin
              mc_pop    = 1'b1;
              behind[0] = 1'b1;
            end
          endcase
        end
      end

      HEADER: begin
        if (abort) begin
          state_next  = SYNC;
          discard_set = 2'b11;
        end else if (out_load && seen_q == 2'b00) begin
          emit       = 1'b1;
          mc_pop     = 1'b1;
          beat_next  = 9'd0;
          state_next = SAMPLES;
        end
      end

      // A failed CU whose header still waits here is dropped with it, and
      // one that has started is completed with zero beats
      SAMPLES: begin
        if (abort) begin
          state_next     = FILL;
          drop_header    = waiting_header;
          discard_set[1] = beat_q == 9'd0;
          if (waiting_header) begin
            state_next = SYNC;
          end
        end else if (out_load && mc_head_valid && ff_head_valid) begin
          emit      = 1'b1;
          mc_pop    = 1'b1;
          ff_pop    = 1'b1;
          beat_next = beat_q + 9'd1;
          if (final_beat) begin
            state_next = SYNC;
          end
        end
      end

      // Zero beats complete the started CU
      FILL: begin
        if (out_load) begin
          emit      = 1'b1;
          beat_next = beat_q + 9'd1;
          if (final_beat) begin
            state_next = SYNC;
          end
        end
      end

      default: begin
        state_next = SYNC;
      end
    endcase

    if (flag != 2'b00) begin
      checking_next = 1'b0;
    end
  end

  assign drop        = behind | (joined & {2{abort}});
  assign discard_pop = {2{state_q == SYNC}} & {ff_head_valid && ff_opens, mc_head_valid && mc_opens};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= SYNC;
      beat_q     <= 9'd0;
      checking_q <= 1'b0;
    end else begin
      state_q    <= state_next;
      beat_q     <= beat_next;
      checking_q <= checking_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic         out_valid_q;
  logic         out_header_q;
  logic         out_void_q;
  logic [32*LANES-1:0] out_mc_q;
  logic [63:0]  out_ff_q;

  assign waiting_header = out_valid_q && out_header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= emit;
    end else if (drop_header) begin
      out_valid_q <= 1'b0;
    end
  end

  logic out_clk;

  // The gate opens in every cycle in which the join can emit, and the
  // register loads on out_load, so that out_ready, which comes from the
  // dispatch late in the cycle, reaches the register's data inputs and not
  // the gate's enable. In run T21 that enable missed setup by 50.7 ps, and
  // the register's data inputs by 21.1 ps through the void mark. The
  // register loads harmlessly when a check holds the emit back, because
  // out_valid_q then stays 0.
  logic offer;
  logic offer_header;
  logic offer_void;

  assign offer_header = state_q == HEADER;
  assign offer_void   = state_q == FILL;
  assign offer        = offer_header || offer_void || (state_q == SAMPLES && mc_head_valid && ff_head_valid);

  rdo_clock_gate u_out_gate (
    .clk     (clk),
    .en      (offer || !rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load || !rst_n) begin
      out_header_q <= offer_header;
      out_void_q   <= offer_void;
      out_mc_q     <= offer_void ? '0 : mc_head_data;
      out_ff_q     <= (offer_void || offer_header) ? 64'h0 : ff_head_data;
    end
  end

  // The header is not dispatched while a beat waits for its check, so that
  // a failed CU's header has either left before the beat in error
  // transferred or is still here to be dropped
  assign out_valid  = out_valid_q;
  assign out_header = out_header_q && seen_q == 2'b00;
  assign out_void   = out_void_q;
  assign out_mc     = out_mc_q;
  assign out_ff     = out_ff_q;

  // ==========================================================================
  // Framing error flags
  // ==========================================================================

  // A clear from the cfg domain lasts the two core cycles of one cfg_clk
  // cycle. It is applied in the second, at the cfg_clk edge at which a read
  // samples STATUS, so an error is either read or left set. A new error at
  // that edge wins over the clear.
  logic [1:0] status_clear_q;
  logic [1:0] clear_now;
  logic [1:0] framing_error_q;
  logic       context_lost_q;

  assign clear_now = status_clear & status_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear_q  <= 2'b00;
      framing_error_q <= 2'b00;
      context_lost_q  <= 1'b0;
    end else begin
      status_clear_q  <= status_clear;
      framing_error_q <= (framing_error_q & ~clear_now) | flag;
      context_lost_q  <= flag != 2'b00;
    end
  end

  assign framing_error = framing_error_q;
  assign context_lost  = context_lost_q;

endmodule
