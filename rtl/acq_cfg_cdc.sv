// Configuration and status crossings between the ring clock and the engine clock.
module acq_cfg_cdc (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          run_written,
  input  logic          commit,
  input  logic [3:0]    sets,
  output logic          commit_pending,
  input  logic          run,
  input  logic [10:0]   dwell,
  input  logic [5:0]    prn,
  input  logic [10:0]   phase,
  input  logic [127:0]  freq,
  output logic [15:0]   status_word,
  output logic [15:0]   dwells_word,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_fetch,
  output logic          cfg_fresh,
  output logic          cfg_run,
  output logic [10:0]   cfg_dwell,
  output logic [5:0]    cfg_prn,
  output logic [10:0]   cfg_phase,
  output logic [127:0]  cfg_freq,
  input  logic          st_running,
  input  logic          st_report_full,
  input  logic          st_aligned,
  input  logic [7:0]    st_align_errors,
  input  logic [15:0]   st_dwells
);

  logic [10:0]  dwell_clamped;
  logic [5:0]   prn_mapped;
  logic [10:0]  phase_reduced;
  logic         cfg_req;
  logic         cfg_req_ring;
  logic         cfg_ack;
  logic         cfg_ack_clk;
  logic         dirty;
  logic         dirty_clk;
  logic         snapshot_load;
  logic         snap_run;
  logic [10:0]  snap_dwell;
  logic [5:0]   snap_prn;
  logic [10:0]  snap_phase;
  logic [127:0] snap_freq;
  logic [3:0]   snap_sets;
  logic         commit_load;
  logic         dwell_fetch;
  logic [3:0]   dwell_set;
  logic [3:0]   settle_count;
  logic         settled;
  logic         cfg_start;
  logic         cfg_arrive;
  logic         fetch_pending;
  logic         request_fresh;
  logic         settings_load;
  logic         status_req;
  logic         status_req_clk;
  logic         status_ack;
  logic         status_ack_ring;
  logic         status_load;
  logic         status_arrive;
  logic [14:0]  snap_status;
  logic [15:0]  snap_dwells;
  logic [14:0]  ring_status;
  logic [15:0]  ring_dwells;

  // LIMITS
  always_comb begin
    dwell_clamped = dwell;
    if (dwell < 11'd2) begin
      dwell_clamped = 11'd2;
    end
    if (dwell > 11'd1024) begin
      dwell_clamped = 11'd1024;
    end
  end

  assign prn_mapped = ((prn == 6'd0) || (prn > 6'd32)) ? 6'd1 : prn;
  assign phase_reduced = (phase >= 11'd2046) ? (phase - 11'd2046) : phase;

  // CONFIGURATION, RING SIDE
  acq_sync u_cfg_req_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(cfg_req),
    .q(cfg_req_ring)
  );

  assign snapshot_load = cfg_req_ring & ~cfg_ack;

  // A write in the cycle of the load wins, so its value is sent again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_ack <= 1'b0;
      dirty <= 1'b1;
    end else begin
      cfg_ack <= cfg_req_ring;
      if (run_written) begin
        dirty <= 1'b1;
      end else if (snapshot_load) begin
        dirty <= 1'b0;
      end
    end
  end

  // COMMITTED SET
  // The search settings in the snapshot are the committed set. A commit loads
  // them all in one cycle, but only while no copy is in flight, so they never
  // change under a request. The register file drops setting writes while a
  // commit waits. The release of ring_rst_n commits the reset values.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b1;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (commit_load) begin
      commit_pending <= 1'b0;
    end
  end

  assign commit_load = commit_pending & ~cfg_req_ring & ~cfg_ack;

  // The snapshot has no reset, so a ring reset never changes it while the engine side may be capturing it.
  always_ff @(posedge ring_clk) begin
    if (snapshot_load) begin
      snap_run <= run;
    end
    if (commit_load) begin
      snap_dwell <= dwell_clamped;
      snap_prn <= prn_mapped;
      snap_phase <= phase_reduced;
      snap_freq <= freq;
      snap_sets <= sets;
    end
  end

  // CONFIGURATION, ENGINE SIDE
  acq_sync u_cfg_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(cfg_ack_clk)
  );

  acq_sync u_dirty_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(dirty),
    .q(dirty_clk)
  );

  // Both handshakes wait 15 cycles after rst_n, so that one cut short by the reset has ended on the ring side before this side acts again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;
  assign cfg_start = settled & ~cfg_req & ~cfg_ack_clk & (fetch_pending | dirty_clk);
  assign cfg_arrive = cfg_req & cfg_ack_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      fetch_pending <= 1'b1;
      request_fresh <= 1'b0;
      cfg_fresh <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_arrive) begin
        cfg_req <= 1'b0;
      end
      fetch_pending <= cfg_fetch | (fetch_pending & ~cfg_start);
      if (cfg_start) begin
        request_fresh <= fetch_pending;
      end
      if (cfg_fetch) begin
        cfg_fresh <= 1'b0;
      end else if (cfg_arrive && request_fresh) begin
        cfg_fresh <= 1'b1;
      end
    end
  end

  // RUN follows every copy, and the dwell settings change only with a copy asked for by cfg_fetch, so they hold for a dwell.
  assign settings_load = cfg_arrive & request_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
    end else if (cfg_arrive) begin
      cfg_run <= snap_run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dwell <= 11'd2;
      cfg_prn <= 6'd1;
      cfg_phase <= '0;
      cfg_freq <= '0;
    end else if (settings_load) begin
      cfg_dwell <= snap_dwell;
      cfg_prn <= snap_prn;
      cfg_phase <= snap_phase;
      cfg_freq <= snap_freq;
    end
  end

  // The set of a dwell is the one that its own start fetch brought.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_fetch <= 1'b0;
      dwell_set <= '0;
    end else begin
      dwell_fetch <= cfg_fetch | (dwell_fetch & ~settings_load);
      if (settings_load && dwell_fetch) begin
        dwell_set <= snap_sets;
      end
    end
  end

  // STATUS, ENGINE SIDE
  acq_sync u_status_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_req),
    .q(status_req_clk)
  );

  assign status_load = settled & status_req_clk & ~status_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= settled & status_req_clk;
    end
  end

  // No reset here either, so an engine reset never changes the snapshot while the ring side may be capturing it.
  always_ff @(posedge clk) begin
    if (status_load) begin
      snap_status <= {st_align_errors, dwell_set, st_aligned, st_report_full, st_running};
      snap_dwells <= st_dwells;
    end
  end

  // STATUS, RING SIDE
  acq_sync u_status_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_ack),
    .q(status_ack_ring)
  );

  assign status_arrive = status_req & status_ack_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= ~status_ack_ring;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
      ring_dwells <= '0;
    end else if (status_arrive) begin
      ring_status <= snap_status;
      ring_dwells <= snap_dwells;
    end
  end

  assign status_word = {ring_status[14:7], ring_status[6:3], 1'b0, ring_status[2:0]};
  assign dwells_word = ring_dwells;

endmodule
