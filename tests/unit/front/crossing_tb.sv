// Commit and status crossing unit test

module crossing_tb;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        core_reset;
  logic        commit_write = 1'b0;
  logic        commit_pending;
  logic        commit_done;
  logic [5:0]  fab_status;
  logic [31:0] fab_count;
  logic        take = 1'b0;
  logic        table_busy = 1'b0;
  logic        commit_request;
  logic        table_valid = 1'b0;
  logic        table_err = 1'b0;
  logic [3:0]  errors_in = 4'd0;
  logic        symbol_done = 1'b0;
  logic        pair_split = 1'b0;

  always #9 clk_core = !clk_core;
  always #25 clk_fab = !clk_fab;

  dmap_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .reset     (core_reset)
  );

  dmap_crossing dut (
    .clk_core            (clk_core),
    .clk_fab             (clk_fab),
    .rst_core_n          (rst_core_n),
    .scan_mode           (1'b0),
    .core_reset          (core_reset),
    .fab_reset           (!rst_fab_n),
    .commit_write        (commit_write),
    .commit_pending      (commit_pending),
    .commit_done         (commit_done),
    .fab_status          (fab_status),
    .fab_count           (fab_count),
    .take                (take),
    .table_busy          (table_busy),
    .commit_request      (commit_request),
    .table_valid         (table_valid),
    .table_err           (table_err),
    .error_pilot_missing (errors_in[0]),
    .error_pilot_extra   (errors_in[1]),
    .error_tone          (errors_in[2]),
    .error_stream        (errors_in[3]),
    .symbol_done         (symbol_done),
    .pair_split          (pair_split)
  );

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("crossing_tb: FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic raise_commit();
    @(negedge clk_fab);
    commit_write = 1'b1;
    @(negedge clk_fab);
    commit_write = 1'b0;
  endtask

  int check_cycles = 20;

  // take once the request is seen, as the input unit does, and hold the check busy
  task automatic take_table();
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (!commit_request && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    check(commit_request, "core sees the request");
    take = 1'b1;
    @(negedge clk_core);
    take = 1'b0;
    table_busy = 1'b1;
    check(!commit_request, "request drops after take");
    for (int k = 0; k < check_cycles; k++) begin
      @(negedge clk_core);
      check(!commit_request, "no request while the check runs");
      check(!commit_done, "no done while the check runs");
    end
    table_busy = 1'b0;
  endtask

  // every fab cycle from a COMMIT write on shows the commit pending or done
  bit watch_commit = 1'b0;

  always @(negedge clk_fab) begin
    if (watch_commit) begin
      check(commit_pending || commit_done, "commit neither pending nor done");
    end
  end

  task automatic pulse_core(input int symbols, input int splits);
    for (int k = 0; k < symbols || k < splits; k++) begin
      @(negedge clk_core);
      symbol_done = k < symbols;
      pair_split = k < splits;
    end
    @(negedge clk_core);
    symbol_done = 1'b0;
    pair_split = 1'b0;
  endtask

  initial begin
    fab_cycles(4);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_cycles(4);

    $display("crossing_tb: idle after both resets");
    check(!commit_pending && !commit_done && !commit_request, "idle handshake");
    check(fab_status == 6'd0 && fab_count == 32'd0, "cleared status and count");

    $display("crossing_tb: plain commit");
    raise_commit();
    check(commit_pending, "pending after COMMIT");
    watch_commit = 1'b1;
    take_table();
    fab_cycles(10);
    check(!commit_pending && commit_done, "commit completes");
    raise_commit();
    check(commit_pending && !commit_done, "new COMMIT clears done");
    raise_commit();
    take_table();
    core_cycles(1);
    check(!commit_request, "a second COMMIT while pending is ignored");
    fab_cycles(8);
    check(!commit_pending && commit_done, "second commit completes");
    watch_commit = 1'b0;
    core_cycles(40);
    check(!commit_request, "no request left over");

    rst_fab_n = 1'b0;
    fab_cycles(2);
    rst_fab_n = 1'b1;
    check(!commit_pending && !commit_done, "fab reset clears an old done");

    $display("crossing_tb: fab reset during a pending commit");
    raise_commit();
    rst_fab_n = 1'b0;
    fab_cycles(3);
    rst_fab_n = 1'b1;
    check(commit_pending && !commit_done, "request kept through fab reset");
    take_table();
    fab_cycles(10);
    check(!commit_pending && commit_done, "commit completes after fab reset");

    $display("crossing_tb: fab reset while the acknowledge is up");
    raise_commit();
    take_table();
    rst_fab_n = 1'b0;
    fab_cycles(8);
    rst_fab_n = 1'b1;
    fab_cycles(1);
    check(!commit_pending && commit_done, "commit ending inside a fab reset shows done");

    $display("crossing_tb: core reset during a pending commit");
    raise_commit();
    fab_cycles(2);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(5);
    check(!commit_request, "no request seen in core reset");
    rst_core_n = 1'b1;
    check(commit_pending, "request kept through core reset");
    take_table();
    fab_cycles(10);
    check(!commit_pending && commit_done, "commit completes after core reset");

    $display("crossing_tb: both resets during a pending commit");
    raise_commit();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_cycles(3);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_cycles(1);
    check(!commit_pending && !commit_done, "both resets return to idle");
    core_cycles(20);
    check(!commit_request, "no request after both resets");

    $display("crossing_tb: status bits");
    table_valid = 1'b1;
    @(negedge clk_core);
    errors_in = 4'b0101;
    @(negedge clk_core);
    errors_in = 4'b0000;
    fab_cycles(4);
    check(fab_status == 6'b010101, "sticky errors and table state reach the fab");
    table_err = 1'b1;
    table_valid = 1'b0;
    raise_commit();
    take_table();
    fab_cycles(4);
    check(fab_status == 6'b000010, "take clears the sticky errors");
    @(negedge clk_core);
    errors_in = 4'b1010;
    @(negedge clk_core);
    errors_in = 4'b0000;
    rst_core_n = 1'b0;
    table_err = 1'b0;
    core_cycles(2);
    rst_core_n = 1'b1;
    fab_cycles(4);
    check(fab_status == 6'b000000, "core reset clears the sticky errors");

    $display("crossing_tb: counters");
    pulse_core(7, 3);
    fab_cycles(20);
    check(fab_count == {16'd3, 16'd7}, $sformatf("count reads %08h", fab_count));
    rst_fab_n = 1'b0;
    fab_cycles(1);
    check(fab_count == 32'd0, "fab reset clears the count copy");
    rst_fab_n = 1'b1;
    fab_cycles(20);
    check(fab_count == {16'd3, 16'd7}, "count returns after fab reset");
    pulse_core(5, 0);
    rst_core_n = 1'b0;
    core_cycles(2);
    rst_core_n = 1'b1;
    core_cycles(3);
    pulse_core(2, 1);
    fab_cycles(20);
    check(fab_count == {16'd1, 16'd2}, $sformatf("count after core reset reads %08h", fab_count));

    if (failures == 0) begin
      $display("crossing_tb: PASS");
    end else begin
      $display("crossing_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("crossing_tb: FAIL, watchdog");
    $finish;
  end

endmodule
