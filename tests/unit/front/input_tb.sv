// Input unit and active table unit test

module input_tb;
  import dmap_pkg::*;

  localparam int LATENCY = 7;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // detector and pilot drive
  logic                  det_valid = 1'b0;
  logic                  det_ready;
  logic [1:0][11:0]      det_i = '0;
  logic [1:0][11:0]      det_q = '0;
  logic [1:0][7:0]       det_weight = '0;
  logic [1:0]            det_stream = '0;
  logic [1:0][11:0]      det_tone = '0;
  logic                  det_sop = 1'b0;
  logic                  det_eos = 1'b0;
  logic                  pil_valid = 1'b0;
  logic                  pil_ready;
  logic                  pil_first = 1'b0;
  logic [11:0]           pil_phase = '0;
  logic [15:0]           pil_slope = '0;

  // table and commit
  ru_entry_t [ENTRIES-1:0]  offered_table;
  logic [4:0]               offered_nru;
  ru_active_t [ENTRIES-1:0] ru_table;
  logic [4:0]               nru;
  logic                     table_valid;
  logic                     table_err;
  logic                     table_busy;
  logic                     commit_request = 1'b0;
  logic                     take;
  logic                     readout_idle;
  logic                     symbol_done = 1'b0;
  logic                     symbol_drop;

  // Codewords run past the last symbol of every packet here, so only a take
  // or a packet start ends a packet.
  logic                     codewords_ended = 1'b0;

  // outputs
  logic                  rot_valid;
  logic [1:0][11:0]      rot_i;
  logic [1:0][11:0]      rot_q;
  logic [1:0][7:0]       rot_weight;
  logic [1:0][11:0]      rot_tone;
  logic [11:0]           rot_phase;
  logic [15:0]           rot_slope;
  logic                  wr_valid;
  logic [1:0][9:0]       wr_word;
  logic [1:0][2:0]       wr_slot;
  logic [1:0]            wr_word_last;
  logic                  wr_symbol_end;
  logic                  wr_packet_first;
  logic                  wr_credit;
  logic                  error_pilot_missing;
  logic                  error_pilot_extra;
  logic                  error_tone;
  logic                  error_stream;

  dmap_table u_table (
    .clk           (clk),
    .reset         (reset),
    .take          (take),
    .offered_table (offered_table),
    .offered_nru   (offered_nru),
    .ru_table      (ru_table),
    .nru           (nru),
    .table_valid   (table_valid),
    .table_err     (table_err),
    .table_busy    (table_busy)
  );

  dmap_input dut (
    .clk                 (clk),
    .reset               (reset),
    .ports_open          (1'b1),
    .det_valid           (det_valid),
    .det_ready           (det_ready),
    .det_i               (det_i),
    .det_q               (det_q),
    .det_weight          (det_weight),
    .det_stream          (det_stream),
    .det_tone            (det_tone),
    .det_sop             (det_sop),
    .det_eos             (det_eos),
    .pil_valid           (pil_valid),
    .pil_ready           (pil_ready),
    .pil_first           (pil_first),
    .pil_phase           (pil_phase),
    .pil_slope           (pil_slope),
    .ru_table            (ru_table),
    .nru                 (nru),
    .table_valid         (table_valid),
    .table_busy          (table_busy),
    .commit_request      (commit_request),
    .take                (take),
    .readout_idle        (readout_idle),
    .codewords_ended     (codewords_ended),
    .symbol_done         (symbol_done),
    .symbol_drop         (symbol_drop),
    .rot_valid           (rot_valid),
    .rot_i               (rot_i),
    .rot_q               (rot_q),
    .rot_weight          (rot_weight),
    .rot_tone            (rot_tone),
    .rot_phase           (rot_phase),
    .rot_slope           (rot_slope),
    .wr_valid            (wr_valid),
    .wr_word             (wr_word),
    .wr_slot             (wr_slot),
    .wr_word_last        (wr_word_last),
    .wr_symbol_end       (wr_symbol_end),
    .wr_packet_first     (wr_packet_first),
    .wr_credit           (wr_credit),
    .error_pilot_missing (error_pilot_missing),
    .error_pilot_extra   (error_pilot_extra),
    .error_tone          (error_tone),
    .error_stream        (error_stream)
  );

  int failures = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("input_tb: FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // commit request, dropped on take as the crossing does
  always @(posedge clk) begin
    if (take) begin
      commit_request <= 1'b0;
    end
  end

  // write FIFO model that pops at random
  int fifo_fill = 0;
  int outstanding = 0;
  logic pop_now;

  always @(posedge clk) begin
    pop_now = fifo_fill > 0 && $urandom_range(0, 9) < 7;
    fifo_fill <= fifo_fill + int'(wr_valid) - int'(pop_now);
    wr_credit <= pop_now;
    if (reset) begin
      fifo_fill <= 0;
      wr_credit <= 1'b0;
    end
  end

  always @(negedge clk) begin
    check(fifo_fill <= WRITE_FIFO_DEPTH, "write FIFO overflow");
  end

  // hold each symbol in the readout for a while after its last write
  int symbol_leave[$];
  int symbols_held = 0;
  int drops = 0;

  always @(posedge clk) begin
    symbol_done <= 1'b0;
    if (wr_valid && wr_symbol_end) begin
      symbol_leave.push_back(cycle + 20);
    end
    if (symbol_leave.size() > 0 && symbol_leave[0] <= cycle) begin
      void'(symbol_leave.pop_front());
      symbol_done <= 1'b1;
    end
    if (reset || symbol_drop) begin
      symbol_leave.delete();
      symbol_done <= 1'b0;
    end
    symbols_held <= symbol_leave.size();
    if (!reset && symbol_drop) begin
      drops <= drops + 1;
    end
  end

  always @(negedge clk) begin
    check(!symbol_drop || symbols_held == 0, "symbol dropped with a symbol still in the readout");
  end

  assign readout_idle = fifo_fill == 0 && outstanding == 0 && !wr_valid && symbols_held == 0;

  // expected writes
  typedef struct {
    logic [1:0][9:0] word;
    logic [1:0][2:0] slot;
    logic [1:0]      word_last;
    logic            symbol_end;
    logic            packet_first;
    int              due;
  } write_t;

  write_t expected[$];
  int     writes_seen = 0;

  always @(negedge clk) begin
    if (!reset && wr_valid) begin
      writes_seen++;
      if (expected.size() == 0) begin
        check(1'b0, "unexpected write");
      end else begin
        write_t want;
        want = expected.pop_front();
        check(wr_word == want.word, $sformatf("word %0d/%0d expected %0d/%0d", wr_word[0], wr_word[1], want.word[0], want.word[1]));
        check(wr_slot == want.slot, "slot");
        check(wr_word_last == want.word_last, $sformatf("word_last %b expected %b at word %0d", wr_word_last, want.word_last, want.word[0]));
        check(wr_symbol_end == want.symbol_end, "symbol_end");
        check(wr_packet_first == want.packet_first, "packet_first");
        check(cycle == want.due, $sformatf("latency, write at %0d due at %0d", cycle, want.due));
      end
    end
  end

  always @(posedge clk) begin
    outstanding <= expected.size();
  end

  // error pulse counters
  int count_missing = 0;
  int count_extra = 0;
  int count_tone = 0;
  int count_stream = 0;

  always @(posedge clk) begin
    if (!reset) begin
      count_missing <= count_missing + int'(error_pilot_missing);
      count_extra <= count_extra + int'(error_pilot_extra);
      count_tone <= count_tone + int'(error_tone);
      count_stream <= count_stream + int'(error_stream);
    end
  end

  task automatic expect_errors(input int missing, input int extra, input int tone, input int stream, input string what);
    repeat (4) @(negedge clk);
    check(count_missing == missing && count_extra == extra && count_tone == tone && count_stream == stream,
          $sformatf("%s errors %0d %0d %0d %0d, expected %0d %0d %0d %0d", what, count_missing, count_extra,
                    count_tone, count_stream, missing, extra, tone, stream));
    count_missing = 0;
    count_extra = 0;
    count_tone = 0;
    count_stream = 0;
  endtask

  // pilot source
  typedef struct {
    logic        first;
    logic [11:0] phase;
  } pilot_t;

  pilot_t pilots[$];

  always @(negedge clk) begin
    if (pil_valid && pil_ready_seen) begin
      void'(pilots.pop_front());
    end
    pil_valid = pilots.size() > 0;
    if (pilots.size() > 0) begin
      pil_first = pilots[0].first;
      pil_phase = pilots[0].phase;
      pil_slope = 16'(pilots[0].phase) ^ 16'hA5A5;
    end
  end

  logic pil_ready_seen;

  always @(posedge clk) begin
    pil_ready_seen <= pil_ready;
  end

  // reference ranges of the offered table
  int range_base[ENTRIES];
  int range_nsd[ENTRIES];
  bit range_two[ENTRIES];
  int range_count;

  task automatic set_entry(input int e, input int nsd, input bit two, input bit shared, input int bits);
    offered_table[e] = '0;
    offered_table[e].nsd = 12'(nsd);
    offered_table[e].two_stream = two;
    offered_table[e].shared = shared;
    offered_table[e].bits = 4'(bits);
    offered_table[e].dtm = 5'd1;
  endtask

  task automatic reference_ranges();
    int next;
    next = 0;
    range_count = 0;
    for (int e = 0; e < int'(offered_nru); e++) begin
      if (offered_table[e].shared) begin
        range_two[range_count - 1] = 1'b1;
      end else begin
        range_base[range_count] = next;
        range_nsd[range_count] = int'(offered_table[e].nsd);
        range_two[range_count] = offered_table[e].two_stream || (e + 1 < int'(offered_nru) && offered_table[e + 1].shared);
        next += (range_two[range_count] ? 2 : 1) * ((int'(offered_table[e].nsd) + 7) / 8);
        range_count++;
      end
    end
  endtask

  task automatic check_placement();
    int r;
    r = -1;
    for (int e = 0; e < int'(offered_nru); e++) begin
      if (!offered_table[e].shared) begin
        r++;
      end
      check(ru_table[e].base == 10'(range_base[r]), $sformatf("entry %0d base %0d expected %0d", e, ru_table[e].base, range_base[r]));
      check(ru_table[e].range_two == range_two[r], $sformatf("entry %0d range streams", e));
      check(ru_table[e].position == offered_table[e].shared, $sformatf("entry %0d position", e));
    end
  endtask

  // watch the take and the table that follows
  task automatic expect_take();
    wait (take);
    check(expected.size() == 0 && fifo_fill == 0, "take only when drained");
    wait (table_busy);
    wait (!table_busy);
    @(negedge clk);
    check(table_valid && !table_err, "valid table");
    check_placement();
  endtask

  // commit a table that must be refused
  task automatic commit_invalid(input string what);
    @(negedge clk);
    commit_request = 1'b1;
    det_valid = 1'b1;
    det_sop = 1'b1;
    wait (take);
    wait (table_busy);
    wait (!table_busy);
    repeat (10) begin
      @(negedge clk);
      #0.1;
      check(!det_ready, "packet start held with an invalid table");
    end
    check(!table_valid && table_err, what);
    det_valid = 1'b0;
    det_sop = 1'b0;
  endtask

  // one detector beat, held until accepted
  typedef struct {
    logic [1:0][11:0] tone;
    logic [1:0]       stream;
    logic             sop;
    logic             eos;
    bit               written;
    write_t           write;
  } beat_t;

  int beats_accepted = 0;

  task automatic send(input beat_t beat, input logic [11:0] phase);
    @(negedge clk);
    while ($urandom_range(0, 9) < 2) begin
      @(negedge clk);
    end
    det_valid = 1'b1;
    det_tone = beat.tone;
    det_stream = beat.stream;
    det_sop = beat.sop;
    det_eos = beat.eos;
    det_i = {12'($urandom), 12'($urandom)};
    #0.1;
    while (!det_ready) begin
      @(negedge clk);
      #0.1;
    end
    if (beat.written) begin
      beat.write.due = cycle + LATENCY;
      expected.push_back(beat.write);
    end
    beats_accepted++;
    @(posedge clk);
    symbol_phase = phase;
    #0.1;
    det_valid = 1'b0;
    det_sop = 1'b0;
    det_eos = 1'b0;
  endtask

  // pilot used by each accepted beat
  logic [11:0] symbol_phase;

  always @(negedge clk) begin
    if (rot_valid && !reset) begin
      check(rot_phase == symbol_phase && rot_slope == (16'(symbol_phase) ^ 16'hA5A5),
            $sformatf("pilot phase %0d expected %0d", rot_phase, symbol_phase));
    end
  end

  // build and send one symbol
  typedef enum {NORMAL, EARLY_EOS, EXTRA_BEATS, STREAM_FAULT, ORDER_FAULT, CUT_OFF} fault_t;

  task automatic send_symbol(input bit sop, input bit packet_first, input logic [11:0] phase, input fault_t fault);
    beat_t beats[$];
    beat_t beat;
    int    cut;
    for (int r = 0; r < range_count; r++) begin
      int t;
      t = 0;
      while (t < range_nsd[r]) begin
        beat = '{default: '0};
        beat.written = 1'b1;
        beat.write.packet_first = packet_first;
        if (range_two[r]) begin
          beat.tone = {12'(100 * r + t - 1500), 12'(100 * r + t - 1500)};
          beat.stream = 2'b10;
          beat.write.word = {10'(range_base[r] + 2 * (t / 8) + 1), 10'(range_base[r] + 2 * (t / 8))};
          beat.write.slot = {3'(t % 8), 3'(t % 8)};
          beat.write.word_last = {2{t % 8 == 7 || t == range_nsd[r] - 1}};
          t += 1;
        end else begin
          beat.tone = {12'(100 * r + t - 1499), 12'(100 * r + t - 1500)};
          beat.stream = 2'b00;
          beat.write.word = {2{10'(range_base[r] + t / 8)}};
          beat.write.slot = {3'(t % 8 + 1), 3'(t % 8)};
          beat.write.word_last = {(t + 1) % 8 == 7 || t + 1 == range_nsd[r] - 1, 1'b0};
          t += 2;
        end
        beats.push_back(beat);
      end
    end
    beats[0].sop = sop;
    beats[beats.size() - 1].eos = 1'b1;
    beats[beats.size() - 1].write.symbol_end = 1'b1;
    cut = beats.size() / 2;
    case (fault)
      EARLY_EOS: begin
        beats = beats[0:cut];
        beats[cut].eos = 1'b1;
        beats[cut].write.symbol_end = 1'b1;
      end
      EXTRA_BEATS: begin
        beats[beats.size() - 1].eos = 1'b0;
        beat = beats[beats.size() - 1];
        beat.written = 1'b0;
        beats.push_back(beat);
        beat.eos = 1'b1;
        beats.push_back(beat);
      end
      STREAM_FAULT: begin
        beats[cut].stream = ~beats[cut].stream;
      end
      ORDER_FAULT: begin
        beats[cut].tone[0] = beats[cut - 1].tone[0];
      end
      CUT_OFF: begin
        beats = beats[0:cut];
      end
      default: begin
      end
    endcase
    foreach (beats[k]) begin
      send(beats[k], phase);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() > 0 || fifo_fill > 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(expected.size() == 0, "every write arrived");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(det_ready && pil_ready, "ready after reset");

    $display("input_tb: no table, packet start waits");
    det_valid = 1'b1;
    det_sop = 1'b1;
    repeat (20) begin
      @(negedge clk);
      #0.1;
      check(!det_ready, "packet start held without a table");
    end
    det_valid = 1'b0;
    det_sop = 1'b0;

    $display("input_tb: invalid tables");
    offered_nru = 5'd2;
    set_entry(0, 24, 1'b0, 1'b0, 4);
    set_entry(1, 23, 1'b0, 1'b0, 4);
    commit_invalid("odd NSD rejected");
    set_entry(1, 24, 1'b0, 1'b0, 3);
    commit_invalid("BITS 3 rejected");
    set_entry(1, 24, 1'b1, 1'b1, 4);
    set_entry(0, 24, 1'b1, 1'b0, 4);
    commit_invalid("shared after two streams rejected");
    offered_nru = 5'd16;
    for (int e = 0; e < ENTRIES; e++) begin
      set_entry(e, 264, 1'b1, 1'b0, 2);
    end
    commit_invalid("table over 1,024 words rejected");
    offered_nru = 5'd0;
    commit_invalid("NRU 0 rejected");

    $display("input_tb: valid table with a shared range");
    offered_nru = 5'd6;
    set_entry(0, 234, 1'b0, 1'b0, 12);
    set_entry(1, 52, 1'b1, 1'b0, 6);
    set_entry(2, 2, 1'b0, 1'b0, 1);
    set_entry(3, 10, 1'b0, 1'b0, 2);
    set_entry(4, 10, 1'b0, 1'b1, 2);
    set_entry(5, 106, 1'b0, 1'b0, 8);
    reference_ranges();
    @(negedge clk);
    commit_request = 1'b1;
    pilots.push_back('{1'b1, 12'd101});
    pilots.push_back('{1'b0, 12'd102});
    pilots.push_back('{1'b0, 12'd103});
    pilots.push_back('{1'b1, 12'd201});
    pilots.push_back('{1'b1, 12'd301});
    pilots.push_back('{1'b0, 12'd302});

    $display("input_tb: packet of three symbols");
    fork
      send_symbol(1'b1, 1'b1, 12'd101, NORMAL);
      expect_take();
    join
    send_symbol(1'b0, 1'b0, 12'd102, NORMAL);
    send_symbol(1'b0, 1'b0, 12'd103, NORMAL);
    drain();
    expect_errors(0, 0, 0, 0, "clean packet");

    $display("input_tb: missing pilot");
    send_symbol(1'b1, 1'b1, 12'd201, NORMAL);
    send_symbol(1'b0, 1'b0, 12'd201, NORMAL);
    expect_errors(1, 0, 0, 0, "missing pilot");
    send_symbol(1'b1, 1'b1, 12'd301, NORMAL);
    send_symbol(1'b0, 1'b0, 12'd302, NORMAL);
    drain();
    expect_errors(0, 0, 0, 0, "recovered pilots");

    $display("input_tb: extra pilot");
    pilots.push_back('{1'b0, 12'd399});
    pilots.push_back('{1'b1, 12'd401});
    pilots.push_back('{1'b0, 12'd402});
    pilots.push_back('{1'b0, 12'd403});
    pilots.push_back('{1'b0, 12'd404});
    pilots.push_back('{1'b0, 12'd405});
    repeat (10) @(negedge clk);
    send_symbol(1'b1, 1'b1, 12'd401, NORMAL);
    expect_errors(0, 1, 0, 0, "extra pilot");

    $display("input_tb: tone faults");
    send_symbol(1'b0, 1'b0, 12'd402, EARLY_EOS);
    expect_errors(0, 0, 1, 0, "early eos");
    send_symbol(1'b0, 1'b0, 12'd403, EXTRA_BEATS);
    expect_errors(0, 0, 2, 0, "extra beats");
    send_symbol(1'b0, 1'b0, 12'd404, STREAM_FAULT);
    expect_errors(0, 0, 0, 1, "stream fault");
    send_symbol(1'b0, 1'b0, 12'd405, ORDER_FAULT);
    expect_errors(0, 0, 1, 0, "order fault");

    $display("input_tb: new table waits for the drain");
    pilots.push_back('{1'b1, 12'd501});
    pilots.push_back('{1'b0, 12'd502});
    offered_nru = 5'd1;
    set_entry(0, 3920, 1'b1, 1'b0, 12);
    reference_ranges();
    @(negedge clk);
    commit_request = 1'b1;
    fork
      send_symbol(1'b1, 1'b1, 12'd501, NORMAL);
      expect_take();
    join

    $display("input_tb: core reset in mid-packet");
    fork
      send_symbol(1'b0, 1'b0, 12'd502, NORMAL);
      repeat (300) @(negedge clk);
    join_any
    disable fork;
    reset = 1'b1;
    #0.1;
    check(!det_ready && !pil_ready, "ready low in reset");
    expected.delete();
    pilots.delete();
    det_valid = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    #0.1;
    check(det_ready && pil_ready, "ready in the first cycle after core reset");
    repeat (10) @(negedge clk);
    check(!table_valid && !table_err && expected.size() == 0 && !wr_valid, "core reset clears table and pipeline");

    // a beat without a packet start is taken and dropped
    begin
      beat_t stray;
      stray = '{default: '0};
      send(stray, symbol_phase);
      repeat (12) @(negedge clk);
      check(expected.size() == 0, "stray beat dropped");
    end
    count_missing = 0;
    count_extra = 0;
    count_tone = 0;
    count_stream = 0;

    $display("input_tb: restart after core reset");
    offered_nru = 5'd2;
    set_entry(0, 26, 1'b0, 1'b0, 2);
    set_entry(1, 26, 1'b0, 1'b1, 2);
    pilots.push_back('{1'b1, 12'd601});
    reference_ranges();
    @(negedge clk);
    commit_request = 1'b1;
    fork
      send_symbol(1'b1, 1'b1, 12'd601, NORMAL);
      expect_take();
    join
    drain();
    expect_errors(0, 0, 0, 0, "after reset");
    check(drops == 0, "no symbol dropped without a cut");

    $display("input_tb: packet start in mid-symbol");
    pilots.push_back('{1'b1, 12'd701});
    pilots.push_back('{1'b1, 12'd801});
    send_symbol(1'b1, 1'b1, 12'd701, CUT_OFF);
    send_symbol(1'b1, 1'b1, 12'd801, NORMAL);
    drain();
    expect_errors(0, 0, 1, 0, "cut-off symbol");
    check(drops == 1, $sformatf("%0d symbols dropped, expected 1", drops));

    $display("input_tb: %0d beats accepted, %0d writes checked", beats_accepted, writes_seen);
    if (failures == 0) begin
      $display("input_tb: PASS");
    end else begin
      $display("input_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("input_tb: FAIL, watchdog");
    $finish;
  end

endmodule
