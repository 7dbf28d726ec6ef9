// Clock domain crossing

module dmap_crossing (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        core_reset,
  input  logic        fab_reset,

  // fab side
  input  logic        commit_write,
  output logic        commit_pending,
  output logic        commit_done,
  output logic [5:0]  fab_status,
  output logic [31:0] fab_count,

  // core side
  input  logic        take,
  input  logic        table_busy,
  output logic        commit_request,
  input  logic        table_valid,
  input  logic        table_err,
  input  logic        error_pilot_missing,
  input  logic        error_pilot_extra,
  input  logic        error_tone,
  input  logic        error_stream,
  input  logic        symbol_done,
  input  logic        pair_split
);

  // see the core reset from the fab side
  logic core_reset_fab;

  dmap_reset_sync u_core_reset_fab (
    .clk       (clk_fab),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_fab)
  );

  logic both_reset;

  assign both_reset = fab_reset && core_reset_fab;

  // raise the commit request, kept through a fab reset alone
  logic commit_req;
  logic commit_ack;
  logic commit_req_core;
  logic commit_ack_fab;
  logic commit_ack_seen;
  logic commit_complete;

  dmap_sync u_commit_req (
    .clk (clk_core),
    .d   (commit_req),
    .q   (commit_req_core)
  );

  dmap_sync u_commit_ack (
    .clk (clk_fab),
    .d   (commit_ack),
    .q   (commit_ack_fab)
  );

  // Hold pending up to the edge that sets COMMIT_DONE, so that no read sees neither.
  assign commit_pending = commit_req || commit_ack_fab || commit_ack_seen;
  assign commit_complete = commit_ack_seen && !commit_ack_fab && !commit_req;

  always_ff @(posedge clk_fab) begin
    if (both_reset) begin
      commit_req <= 1'b0;
    end else if (commit_ack_fab) begin
      commit_req <= 1'b0;
    end else if (commit_write && !commit_pending) begin
      commit_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (both_reset) begin
      commit_ack_seen <= 1'b0;
    end else begin
      commit_ack_seen <= commit_ack_fab;
    end
  end

  // A fab reset that meets a pending commit leaves COMMIT_DONE to the
  // handshake, so that a commit ending inside the reset still shows done.
  logic pending_in_reset;

  always_ff @(posedge clk_fab) begin
    if (both_reset) begin
      pending_in_reset <= 1'b0;
    end else begin
      pending_in_reset <= fab_reset && (commit_pending || pending_in_reset);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (both_reset) begin
      commit_done <= 1'b0;
    end else if (commit_complete) begin
      commit_done <= 1'b1;
    end else if (fab_reset && !commit_pending && !pending_in_reset) begin
      commit_done <= 1'b0;
    end else if (commit_write && !commit_pending) begin
      commit_done <= 1'b0;
    end
  end

  // Raise the acknowledge only once the table check has written its verdict, so
  // that the verdict crosses ahead of COMMIT_DONE.
  logic commit_taken;

  assign commit_request = commit_req_core && !commit_ack && !commit_taken && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      commit_taken <= 1'b0;
    end else if (take) begin
      commit_taken <= 1'b1;
    end else if (!table_busy) begin
      commit_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      commit_ack <= 1'b0;
    end else if (commit_taken && !table_busy) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_core) begin
      commit_ack <= 1'b0;
    end
  end

  // collect sticky errors
  logic [3:0] sticky;
  logic [3:0] error_pulse;

  assign error_pulse = {error_stream, error_tone, error_pilot_extra, error_pilot_missing};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sticky <= 4'd0;
    end else if (take) begin
      sticky <= error_pulse;
    end else begin
      sticky <= sticky | error_pulse;
    end
  end

  // synchronize status to the fab side
  logic [5:0] core_status;

  assign core_status = {sticky, table_err, table_valid};

  for (genvar b = 0; b < 6; b++) begin : g_status
    dmap_sync u_status (
      .clk (clk_fab),
      .d   (core_status[b]),
      .q   (fab_status[b])
    );
  end

  // count symbols and split pairs
  logic [15:0] symbols;
  logic [15:0] splits;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      symbols <= 16'd0;
      splits <= 16'd0;
    end else begin
      symbols <= symbols + 16'(symbol_done);
      splits <= splits + 16'(pair_split);
    end
  end

  // hand the counters over
  logic        count_req;
  logic        count_ack;
  logic        count_req_core;
  logic        count_ack_fab;
  logic [31:0] count_held;

  dmap_sync u_count_req (
    .clk (clk_core),
    .d   (count_req),
    .q   (count_req_core)
  );

  dmap_sync u_count_ack (
    .clk (clk_fab),
    .d   (count_ack),
    .q   (count_ack_fab)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_req_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (count_req_core && !count_ack) begin
      count_held <= {splits, symbols};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      count_req <= 1'b0;
    end else begin
      count_req <= !count_ack_fab;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      fab_count <= 32'd0;
    end else if (count_req && count_ack_fab) begin
      fab_count <= count_held;
    end
  end

endmodule
