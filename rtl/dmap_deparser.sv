// Montargis-DMAP deparser

module dmap_deparser
  import dmap_pkg::*;
#(
  parameter int READ_LATENCY = 4,
  parameter int ELASTIC_DEPTH = 10,
  parameter int OUTPUT_DEPTH = 3
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  ru_active_t [ENTRIES-1:0] ru_table,
  input  logic [4:0]               nru,
  input  logic                     table_valid,

  // tag of each read, in the cycle it is issued
  input  logic [1:0]               tag_valid,
  input  logic [1:0][2:0]          tag_position,
  input  logic                     tag_frame_last,
  input  logic                     tag_window,
  input  logic [3:0]               tag_frame_tones,
  input  logic [3:0]               tag_entry,
  input  logic [3:0]               tag_bits,
  input  logic                     tag_entry_last,
  input  logic                     tag_symbol_last,
  input  logic                     tag_packet_first,

  // tones READ_LATENCY cycles after their tags
  input  tone_t [1:0]              tone,

  output logic                     credit_return,

  // LLR port
  output logic                     llr_valid,
  input  logic                     llr_ready,
  output logic [143:0]             llr_data,
  output logic [4:0]               llr_count,
  output logic [3:0]               llr_ru,
  output logic                     llr_cw_end,
  output logic [4:0]               llr_cw_pos,
  output logic                     llr_first,
  output logic                     llr_ru_last,
  output logic                     llr_sym_last,

  output logic                     symbol_done,
  output logic                     codewords_ended,
  output logic                     idle
);

  // six stages in each LLR unit and the chunk register
  localparam int LLR_STAGES = 7;
  localparam int BEAT_LLRS = 24;
  localparam int ELASTIC_BITS = $clog2(ELASTIC_DEPTH);
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);
  localparam logic [ELASTIC_BITS-1:0] ELASTIC_LAST = ELASTIC_BITS'(ELASTIC_DEPTH - 1);
  localparam logic [OUTPUT_BITS-1:0] OUTPUT_LAST = OUTPUT_BITS'(OUTPUT_DEPTH - 1);

  typedef struct packed {
    logic       window;
    logic [3:0] frame_tones;
    logic [3:0] entry;
    logic [3:0] bits;
    logic       entry_last;
    logic       symbol_last;
    logic       packet_first;
  } frame_tag_t;

  typedef struct packed {
    logic [1:0]      valid;
    logic [1:0][2:0] position;
    logic            frame_last;
    frame_tag_t      frame;
  } read_tag_t;

  typedef struct packed {
    read_tag_t   tag;
    tone_t [1:0] tone;
  } elastic_t;

  typedef struct packed {
    logic [15:0] codewords;
    logic [15:0] shortened;
    logic [15:0] punctured;
    logic [15:0] repeated;
    logic [12:0] left;
    logic [12:0] next_length;
  } codeword_state_t;

  typedef struct packed {
    logic [143:0] data;
    logic [4:0]   count;
    logic [3:0]   ru;
    logic         cw_end;
    logic [4:0]   cw_pos;
    logic         first;
    logic         ru_last;
    logic         sym_last;
    logic         last_codeword;
  } beat_t;

  // Build adders as Kogge-Stone trees, because synthesis otherwise maps a
  // ripple chain of about 45 ps a bit at the slow corner.
  function automatic logic [23:0] prefix_add(logic [23:0] left, logic [23:0] right, logic carry_in);
    logic [23:0] propagate;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    propagate = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int n = 23; n >= span; n--) begin
        group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - span]);
        group_propagate[n] = group_propagate[n] & group_propagate[n - span];
      end
    end
    return propagate ^ {group_generate[22:0], carry_in};
  endfunction

  // three rows to two without carry propagation
  function automatic logic [47:0] compress(logic [23:0] first, logic [23:0] second, logic [23:0] third);
    logic [23:0] row_sum;
    logic [22:0] row_carry;
    row_sum = first ^ second ^ third;
    row_carry = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
    return {row_carry, 1'b0, row_sum};
  endfunction

  // pipeline enable and its copies
  logic run;
  logic run_next;
  logic run_slot;
  logic run_tag;
  logic run_chunk;
  logic run_pack;
  logic run_beat;

  // align the tags with the tones
  read_tag_t               issued_tag;
  read_tag_t               tag_delay [READ_LATENCY];
  logic [READ_LATENCY-1:0] tag_delay_valid;
  read_tag_t               arrived;
  logic                    arrived_valid;

  assign issued_tag.valid = tag_valid;
  assign issued_tag.position = tag_position;
  assign issued_tag.frame_last = tag_frame_last;
  assign issued_tag.frame.window = tag_window;
  assign issued_tag.frame.frame_tones = tag_frame_tones;
  assign issued_tag.frame.entry = tag_entry;
  assign issued_tag.frame.bits = tag_bits;
  assign issued_tag.frame.entry_last = tag_entry_last;
  assign issued_tag.frame.symbol_last = tag_symbol_last;
  assign issued_tag.frame.packet_first = tag_packet_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_delay_valid <= '0;
    end else begin
      tag_delay_valid <= {tag_delay_valid[READ_LATENCY-2:0], tag_valid != 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= issued_tag;
    for (int n = 1; n < READ_LATENCY; n++) begin
      tag_delay[n] <= tag_delay[n-1];
    end
  end

  assign arrived = tag_delay[READ_LATENCY-1];
  assign arrived_valid = tag_delay_valid[READ_LATENCY-1];

  // elastic buffer, filled only against credits
  elastic_t                elastic [ELASTIC_DEPTH];
  logic [ELASTIC_BITS-1:0] elastic_write_pointer;
  logic [ELASTIC_BITS-1:0] elastic_read_pointer;
  logic [ELASTIC_BITS:0]   elastic_count;
  elastic_t                head;
  logic                    pop;

  assign head = elastic[elastic_read_pointer];

  always_ff @(posedge clk) begin
    if (arrived_valid) begin
      elastic[elastic_write_pointer] <= {arrived, tone};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      elastic_write_pointer <= '0;
      elastic_read_pointer <= '0;
      elastic_count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (arrived_valid) begin
        elastic_write_pointer <= (elastic_write_pointer == ELASTIC_LAST) ? '0 : elastic_write_pointer + 1'b1;
      end
      if (pop) begin
        elastic_read_pointer <= (elastic_read_pointer == ELASTIC_LAST) ? '0 : elastic_read_pointer + 1'b1;
      end
      elastic_count <= elastic_count + {{ELASTIC_BITS{1'b0}}, arrived_valid} - {{ELASTIC_BITS{1'b0}}, pop};
      credit_return <= pop;
    end
  end

  // frame collection in a double buffer
  tone_t [1:0][7:0] frame;
  frame_tag_t       frame_tag [2];
  logic [1:0]       frame_full;
  logic [1:0]       frame_release;
  logic             collect_buffer;
  logic             collecting;
  logic             collect_ok;

  assign collect_ok = !frame_full[collect_buffer] || frame_release[collect_buffer];
  assign pop = run && (elastic_count != '0) && collect_ok;

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (head.tag.valid[lane]) begin
          frame[collect_buffer][head.tag.position[lane]] <= head.tone[lane];
        end
      end
      if (head.tag.frame_last) begin
        frame_tag[collect_buffer] <= head.tag.frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_full <= '0;
      collect_buffer <= 1'b0;
      collecting <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pop && head.tag.frame_last && (collect_buffer == 1'(b))) begin
          frame_full[b] <= 1'b1;
        end else if (frame_release[b]) begin
          frame_full[b] <= 1'b0;
        end
      end
      if (pop) begin
        collecting <= !head.tag.frame_last;
        if (head.tag.frame_last) begin
          collect_buffer <= !collect_buffer;
        end
      end
    end
  end

  // emission schedule, four dimensions a cycle in codeword order
  logic            slot_valid;
  logic            slot_buffer;
  logic [1:0]      slot_cycle;
  logic            slot_frame_done;
  logic [3:0][4:0] slot_select;
  logic            slot_two;      // two dimensions a cycle, else four
  logic [2:0]      slot_bits;
  logic [5:0]      slot_llrs;
  logic            slot_entry_end;
  frame_tag_t      slot_tag;
  logic            emit_pointer;

  function automatic logic [2:0] dimension_bits(logic [3:0] bits);
    if (bits >= 4'd12) begin
      return 3'd6;
    end
    if (bits <= 4'd2) begin
      return 3'd1;
    end
    return bits[3:1];
  endfunction

  // Sample q of a frame is the I or Q of one tone. Windows alternate I and Q
  // per tone, and groups send every I before every Q.
  function automatic logic [3:0] dimension_select(logic one_dim, logic window, logic [3:0] tones,
                                                  logic [1:0] cycle, logic [1:0] lane);
    logic [3:0] q;
    q = {cycle, lane};
    if (one_dim) begin
      return {1'b0, q[2:0]};
    end
    if (window) begin
      return {q[0], q[3:1]};
    end
    if (q < tones) begin
      return {1'b0, q[2:0]};
    end
    return {1'b1, 3'(q - tones)};
  endfunction

  function automatic logic [1:0] last_cycle(logic one_dim, logic [3:0] tones);
    logic [4:0] dims;
    dims = one_dim ? {1'b0, tones} : {tones, 1'b0};
    return 2'((dims - 5'd1) >> 2);
  endfunction

  logic       continue_frame;
  logic       frame_arriving;
  logic       start_frame;
  frame_tag_t start_tag;
  frame_tag_t next_tag;
  logic [1:0] next_cycle;
  logic       next_valid;
  logic       next_frame_done;
  logic [2:0] next_dims;
  logic [2:0] next_bits;
  logic [5:0] next_llrs;

  assign continue_frame = slot_valid && !slot_frame_done;
  assign frame_arriving = pop && head.tag.frame_last && (collect_buffer == emit_pointer);
  assign start_frame = !continue_frame && (frame_full[emit_pointer] || frame_arriving);
  assign start_tag = frame_full[emit_pointer] ? frame_tag[emit_pointer] : head.tag.frame;

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign frame_release[b] = run && slot_valid && slot_frame_done && (slot_buffer == 1'(b));
  end

  always_comb begin
    next_tag = continue_frame ? slot_tag : start_tag;
    next_cycle = continue_frame ? slot_cycle + 2'd1 : 2'd0;
    next_valid = continue_frame || start_frame;
    next_frame_done = next_cycle == last_cycle(next_tag.bits == 4'd1, next_tag.frame_tones);
    next_bits = dimension_bits(next_tag.bits);
    if ((next_tag.bits == 4'd1) && (next_tag.frame_tones == 4'd2)) begin
      next_dims = 3'd2;
    end else begin
      next_dims = 3'd4;
    end
    if (next_dims == 3'd2) begin
      next_llrs = {2'd0, next_bits, 1'b0};
    end else begin
      next_llrs = {1'b0, next_bits, 2'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      emit_pointer <= 1'b0;
    end else if (run_slot) begin
      slot_valid <= next_valid;
      if (start_frame) begin
        emit_pointer <= !emit_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_slot && next_valid) begin
      slot_buffer <= continue_frame ? slot_buffer : emit_pointer;
      slot_cycle <= next_cycle;
      slot_frame_done <= next_frame_done;
      slot_two <= next_dims == 3'd2;
      slot_bits <= next_bits;
      slot_llrs <= next_llrs;
      slot_entry_end <= next_tag.entry_last && next_frame_done;
      slot_tag <= next_tag;
      // keep a buffer bit in every dimension's select to split the fanout
      for (int lane = 0; lane < 4; lane++) begin
        slot_select[lane] <= {continue_frame ? slot_buffer : emit_pointer,
                              dimension_select(next_tag.bits == 4'd1, next_tag.window, next_tag.frame_tones,
                                               next_cycle, 2'(lane))};
      end
    end
  end

  // Clamp the frame samples to the 11-bit grid ahead of the crossbar, so
  // that the clamp leaves the select path. The LLR unit's own clamp then
  // passes every sample unchanged.
  function automatic logic [10:0] clamp_to_grid(logic [11:0] value);
    if (value[11] == value[10]) begin
      return value[10:0];
    end
    if (value[11]) begin
      return 11'h400;
    end
    return 11'h3FF;
  endfunction

  logic [1:0][7:0][1:0][10:0] frame_grid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 8; p++) begin
        frame_grid[b][p][0] = clamp_to_grid(frame[b][p].i);
        frame_grid[b][p][1] = clamp_to_grid(frame[b][p].q);
      end
    end
  end

  // dimension crossbar and LLR units
  logic [3:0][5:0][5:0] unit_llr;

  for (genvar d = 0; d < 4; d++) begin : g_dimension
    logic        run_unit;
    logic [7:0]  weight;
    logic [10:0] chosen;
    logic [11:0] sample;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        run_unit <= 1'b0;
      end else begin
        run_unit <= run_next;
      end
    end

    assign weight = frame[slot_select[d][4]][slot_select[d][2:0]].weight;
    assign chosen = frame_grid[slot_select[d][4]][slot_select[d][2:0]][slot_select[d][3]];
    assign sample = {chosen[10], chosen};

    dmap_llr u_llr (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .advance      (run_unit),
      .valid        (slot_valid && (3'(d) < (slot_two ? 3'd2 : 3'd4))),
      .sample       (sample),
      .weight       (weight),
      .bits_per_dim (slot_bits),
      .llr          (unit_llr[d])
    );
  end

  // slot tag alongside the LLR units
  logic [LLR_STAGES-1:0]      unit_valid;
  logic [LLR_STAGES-1:0][5:0] unit_llrs;
  logic [LLR_STAGES-1:0][2:0] unit_bits;
  logic [LLR_STAGES-1:0][3:0] unit_entry;
  logic [LLR_STAGES-1:0]      unit_entry_end;
  logic [LLR_STAGES-1:0]      unit_symbol_last;
  logic [LLR_STAGES-1:0]      unit_packet_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_valid <= '0;
    end else if (run_tag) begin
      unit_valid <= {unit_valid[LLR_STAGES-2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (run_tag) begin
      unit_llrs <= {unit_llrs[LLR_STAGES-2:0], slot_llrs};
      unit_bits <= {unit_bits[LLR_STAGES-2:0], slot_bits};
      unit_entry <= {unit_entry[LLR_STAGES-2:0], slot_tag.entry};
      unit_entry_end <= {unit_entry_end[LLR_STAGES-2:0], slot_entry_end};
      unit_symbol_last <= {unit_symbol_last[LLR_STAGES-2:0], slot_tag.symbol_last};
      unit_packet_first <= {unit_packet_first[LLR_STAGES-2:0], slot_tag.packet_first};
    end
  end

  // select the chunk of this cycle in codeword order
  // Lane m of an LLR unit holds label bit m, so bit k of a dimension is lane s-1-k.
  logic [BEAT_LLRS-1:0][5:0] chunk_next;
  logic [BEAT_LLRS-1:0][5:0] chunk;
  logic [5:0]                chunk_llrs;
  logic                      chunk_valid;
  logic [2:0]                unit_s;

  assign unit_s = unit_bits[LLR_STAGES-2];

  always_comb begin
    chunk_next = '0;
    for (int k = 0; k < BEAT_LLRS; k++) begin
      case (unit_s)
        3'd2: chunk_next[k] = (k < 8) ? unit_llr[k / 2][1 - k % 2] : 6'd0;
        3'd3: chunk_next[k] = (k < 12) ? unit_llr[k / 3][2 - k % 3] : 6'd0;
        3'd4: chunk_next[k] = (k < 16) ? unit_llr[k / 4][3 - k % 4] : 6'd0;
        3'd5: chunk_next[k] = (k < 20) ? unit_llr[k / 5][4 - k % 5] : 6'd0;
        3'd6: chunk_next[k] = unit_llr[k / 6][5 - k % 6];
        default: chunk_next[k] = (k < 4) ? unit_llr[k][0] : 6'd0;
      endcase
      if (6'(k) >= unit_llrs[LLR_STAGES-2]) begin
        chunk_next[k] = 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_chunk) begin
      chunk <= chunk_next;
    end
  end

  assign chunk_valid = unit_valid[LLR_STAGES-1];
  assign chunk_llrs = unit_llrs[LLR_STAGES-1];

  // pack the chunk behind the open beat
  logic [BEAT_LLRS-1:0][5:0]   open_beat;
  logic [4:0]                  open_fill;
  logic                        entry_first;
  logic [2*BEAT_LLRS-1:0][5:0] combined;
  logic [5:0]                  total;

  // closed beat that waits a cycle
  logic                        flush;
  logic                        flush_next;
  logic [BEAT_LLRS-1:0][5:0]   flush_beat;
  logic [4:0]                  flush_fill;
  logic [3:0]                  flush_entry;
  logic                        flush_first;
  logic                        flush_ru_last;
  logic                        flush_symbol_last;

  // shift the chunk by whole LLRs, one fill bit per stage
  logic [2*BEAT_LLRS-1:0][5:0] shifted;

  always_comb begin
    shifted = {144'd0, chunk};
    for (int b = 0; b < 5; b++) begin
      if (open_fill[b]) begin
        shifted = shifted << (6 << b);
      end
    end
  end

  assign combined = {144'd0, open_beat} | shifted;
  assign total = {1'b0, open_fill} + chunk_llrs;

  // beat register with the codeword state it starts from
  logic            beat_valid;
  logic [143:0]    beat_data;
  logic [4:0]      beat_count;
  logic [3:0]      beat_entry;
  logic            beat_first;
  logic            beat_ru_last;
  logic            beat_symbol_last;
  logic [12:0]     beat_cwlen;
  codeword_state_t beat_preload;
  logic [12:0]     chunk_cwlen;
  logic [12:0]     flush_cwlen;

  logic            pack_beat;
  logic [143:0]    pack_data;
  logic [4:0]      pack_count;
  logic [3:0]      pack_entry;
  logic            pack_ru_last;
  logic            pack_symbol_last;
  logic [4:0]      chunk_count;

  // count of a beat that the chunk closes
  assign chunk_count = (chunk_valid && unit_entry_end[LLR_STAGES-1] && (total <= 6'(BEAT_LLRS))) ? 5'(total)
                                                                                               : 5'(BEAT_LLRS);

  always_comb begin
    pack_beat = 1'b0;
    pack_data = combined[BEAT_LLRS-1:0];
    pack_count = chunk_count;
    pack_entry = unit_entry[LLR_STAGES-1];
    pack_ru_last = 1'b0;
    pack_symbol_last = unit_symbol_last[LLR_STAGES-1];
    if (flush) begin
      pack_beat = 1'b1;
      pack_data = flush_beat;
      pack_count = flush_fill;
      pack_entry = flush_entry;
      pack_ru_last = flush_ru_last;
      pack_symbol_last = flush_symbol_last;
    end else if (chunk_valid) begin
      if (unit_entry_end[LLR_STAGES-1]) begin
        pack_beat = 1'b1;
        pack_ru_last = total <= 6'(BEAT_LLRS);
      end else begin
        pack_beat = total >= 6'(BEAT_LLRS);
      end
    end
  end

  // The LLRs that spill past a beat at an entry's end go out as a flush beat
  // in the next cycle. The open beat is empty in that cycle, so its chunk
  // closes a beat only if it fills one or ends its entry, and that beat then
  // waits as the next flush. No chunk is ever held back, and at most one
  // closed beat waits.
  always_comb begin
    flush_next = 1'b0;
    if (chunk_valid) begin
      if (flush) begin
        flush_next = unit_entry_end[LLR_STAGES-1] || (total >= 6'(BEAT_LLRS));
      end else begin
        flush_next = unit_entry_end[LLR_STAGES-1] && (total > 6'(BEAT_LLRS));
      end
    end
  end

  // Mark whether the next beat starts an entry. In a flush cycle the mark is
  // for the chunk instead, which needs it for its own flush.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_fill <= '0;
      flush <= 1'b0;
      entry_first <= 1'b1;
      beat_valid <= 1'b0;
    end else if (run_pack) begin
      beat_valid <= pack_beat;
      if (pack_beat) begin
        entry_first <= flush_next ? unit_entry_end[LLR_STAGES-1] : pack_ru_last;
      end
      flush <= flush_next;
      if (chunk_valid) begin
        if (unit_entry_end[LLR_STAGES-1]) begin
          open_fill <= '0;
        end else if (total >= 6'(BEAT_LLRS)) begin
          open_fill <= 5'(total - 6'(BEAT_LLRS));
        end else begin
          open_fill <= 5'(total);
        end
      end
    end
  end

  // Bits past the fill of the open beat stay zero, so a chunk is ORed in.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_beat <= '0;
    end else if (run_pack && chunk_valid) begin
      if (unit_entry_end[LLR_STAGES-1]) begin
        open_beat <= '0;
      end else if (total >= 6'(BEAT_LLRS)) begin
        open_beat <= combined[2*BEAT_LLRS-1:BEAT_LLRS];
      end else begin
        open_beat <= combined[BEAT_LLRS-1:0];
      end
    end
  end

  // load the flush from the spill, or from the chunk of a flush cycle
  always_ff @(posedge clk) begin
    if (run_pack && chunk_valid && (flush || unit_entry_end[LLR_STAGES-1])) begin
      flush_beat <= flush ? chunk : combined[2*BEAT_LLRS-1:BEAT_LLRS];
      flush_fill <= flush ? 5'(chunk_llrs) : 5'(total - 6'(BEAT_LLRS));
      flush_entry <= unit_entry[LLR_STAGES-1];
      flush_ru_last <= !flush || unit_entry_end[LLR_STAGES-1];
      flush_symbol_last <= unit_symbol_last[LLR_STAGES-1];
      flush_cwlen <= chunk_cwlen;
    end
  end

  // codeword lengths of the chunk's entry, looked up two stages ahead
  logic [3:0]  ahead_entry;
  logic [11:0] ahead_cwlen;
  logic [2:0]  ahead_first_delta;
  logic [2:0]  ahead_second_delta;
  logic [3:0]  initial_entry;

  assign ahead_entry = unit_entry[LLR_STAGES-3];
  assign initial_entry = unit_entry[LLR_STAGES-2];

  always_ff @(posedge clk) begin
    if (run_tag) begin
      ahead_cwlen <= ru_table[ahead_entry].cfg.cwlen;
      ahead_first_delta <= 3'(ru_table[ahead_entry].cfg.rep != 16'd0)
                         - 3'(ru_table[ahead_entry].cfg.shrt != 16'd0)
                         - 3'(ru_table[ahead_entry].cfg.punc != 16'd0);
      ahead_second_delta <= 3'(ru_table[ahead_entry].cfg.rep >= 16'd2)
                          - 3'(ru_table[ahead_entry].cfg.shrt >= 16'd2)
                          - 3'(ru_table[ahead_entry].cfg.punc >= 16'd2);
    end
  end

  // state of the entry's first codeword, aligned with the chunk
  codeword_state_t chunk_initial;
  logic [12:0]     first_length;
  logic [12:0]     second_length;

  assign first_length = 13'(prefix_add({12'd0, ahead_cwlen}, {{21{ahead_first_delta[2]}}, ahead_first_delta}, 1'b0));
  assign second_length = 13'(prefix_add({12'd0, ahead_cwlen}, {{21{ahead_second_delta[2]}}, ahead_second_delta}, 1'b0));

  always_ff @(posedge clk) begin
    if (run_tag) begin
      chunk_initial.codewords <= ru_table[initial_entry].cfg.ncw;
      chunk_initial.shortened <= ru_table[initial_entry].cfg.shrt;
      chunk_initial.punctured <= ru_table[initial_entry].cfg.punc;
      chunk_initial.repeated <= ru_table[initial_entry].cfg.rep;
      chunk_initial.left <= first_length;
      chunk_initial.next_length <= second_length;
      chunk_cwlen <= {1'b0, ahead_cwlen};
    end
  end

  // codeword state of every entry, carried between symbols
  codeword_state_t       saved_state [ENTRIES];
  codeword_state_t       held_state;
  logic [3:0]            held_entry;
  logic                  held_valid;
  logic                  pack_init;
  logic                  beat_init;
  logic                  pack_use_held;
  logic                  beat_use_held;
  logic [ENTRIES-1:0]    held_select;
  codeword_state_t       stored_state;
  codeword_state_t       pack_preload;
  logic                  pack_boundary;
  codeword_state_t       flush_preload;
  logic                  flush_boundary;
  logic [4:0]            boundary_count;
  logic                  preload_boundary;

  // The preload and its boundary are found for the chunk alone, which keeps
  // flush out of both. A flush beat that continues its entry follows a beat
  // of that entry and takes the held state. One that starts its entry takes
  // the preload found for its chunk in the cycle before. No beat of that
  // entry is in flight then, because that needs a table of one or two
  // entries that all close a beat in their first slot, and such a table
  // never spills, which alone starts a run of flush cycles.
  // The saved state of an entry is written back from the held state a cycle
  // late, so the held state also bypasses the saved state here.
  assign stored_state = (held_valid && (held_entry == unit_entry[LLR_STAGES-1])) ? held_state
                                                                                : saved_state[unit_entry[LLR_STAGES-1]];
  assign pack_init = unit_packet_first[LLR_STAGES-1] && entry_first;
  assign pack_preload = pack_init ? chunk_initial : stored_state;
  assign pack_boundary = (pack_preload.codewords != 16'd0) && (pack_preload.left[12:5] == 8'd0)
                      && (pack_preload.left[4:0] <= chunk_count);
  assign beat_init = flush ? flush_first : pack_init;
  assign pack_use_held = !beat_init && (beat_valid ? (beat_entry == pack_entry)
                                                   : (held_valid && (held_entry == pack_entry)));

  // keep the preload of a flush that starts its entry
  always_ff @(posedge clk) begin
    if (run_pack && chunk_valid && (flush || unit_entry_end[LLR_STAGES-1])) begin
      flush_first <= flush && pack_init;
      flush_preload <= pack_preload;
      flush_boundary <= pack_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (run_beat) begin
      beat_data <= pack_data;
      beat_entry <= pack_entry;
      beat_use_held <= pack_use_held;
      beat_first <= beat_init;
      beat_ru_last <= pack_ru_last;
      beat_symbol_last <= pack_symbol_last && pack_ru_last;
      beat_cwlen <= flush ? flush_cwlen : chunk_cwlen;
      beat_preload <= flush ? flush_preload : pack_preload;
    end
  end

  // Keep a second copy of the beat count for the held boundary alone.
  // Synthesis would merge the two registers without the keep attributes.
  (* keep *)
  always_ff @(posedge clk) begin
    if (run_beat) begin
      beat_count <= pack_count;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (run_beat) begin
      boundary_count <= pack_count;
    end
  end

  // Find the boundary of the preload a stage ahead, because the beat count
  // reaches too many loads to set the port's boundary position in time.
  always_ff @(posedge clk) begin
    if (run_beat) begin
      preload_boundary <= flush ? flush_boundary : pack_boundary;
    end
  end

  // codeword flags of the beat
  codeword_state_t state;
  codeword_state_t state_after;
  logic            boundary;
  logic [4:0]      boundary_position;
  logic            write_beat;
  logic [12:0]     remaining;
  logic [47:0]     refill_rows;
  logic [12:0]     refill;
  logic [2:0]      next_delta;
  logic [12:0]     next_length;

  assign state = beat_use_held ? held_state : beat_preload;
  assign write_beat = run && beat_valid;

  // find the held boundary ahead of the state select
  logic held_boundary;

  assign held_boundary = (held_state.codewords != 16'd0) && (held_state.left[12:5] == 8'd0)
                      && (held_state.left[4:0] <= boundary_count);
  assign boundary = beat_use_held ? held_boundary : preload_boundary;
  assign boundary_position = boundary ? 5'(state.left[4:0] - 5'd1) : 5'd0;

  assign remaining = 13'(prefix_add({11'd0, state.left}, ~{19'd0, beat_count}, 1'b1));
  assign refill_rows = compress({11'd0, state.next_length}, {11'd0, state.left}, ~{19'd0, beat_count});
  assign refill = 13'(prefix_add(refill_rows[23:0], refill_rows[47:24], 1'b1));
  assign next_delta = 3'(state.repeated >= 16'd3) - 3'(state.shortened >= 16'd3) - 3'(state.punctured >= 16'd3);
  assign next_length = 13'(prefix_add({11'd0, beat_cwlen}, {{21{next_delta[2]}}, next_delta}, 1'b0));

  always_comb begin
    state_after = state;
    state_after.left = remaining;
    if (boundary) begin
      state_after.codewords = state.codewords - 16'd1;
      state_after.shortened = state.shortened - {15'd0, state.shortened != 16'd0};
      state_after.punctured = state.punctured - {15'd0, state.punctured != 16'd0};
      state_after.repeated = state.repeated - {15'd0, state.repeated != 16'd0};
      state_after.left = refill;
      state_after.next_length = next_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (write_beat) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      held_state <= state_after;
      held_entry <= beat_entry;
      held_select <= ENTRIES'(1) << beat_entry;
    end
  end

  // write the held state back, again in every cycle until it changes
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (held_valid && held_select[e]) begin
        saved_state[e] <= held_state;
      end
    end
  end

  beat_t finished;

  assign finished.data = beat_data;
  assign finished.count = beat_count;
  assign finished.ru = beat_entry;
  assign finished.cw_end = boundary;
  assign finished.cw_pos = boundary_position;
  assign finished.first = beat_first;
  assign finished.ru_last = beat_ru_last;
  assign finished.sym_last = beat_symbol_last;
  assign finished.last_codeword = boundary && (state.codewords == 16'd1);

  // output FIFO behind the port register
  beat_t                  output_entry [OUTPUT_DEPTH];
  logic [OUTPUT_BITS-1:0] output_write_pointer;
  logic [OUTPUT_BITS-1:0] output_read_pointer;
  logic [OUTPUT_BITS:0]   output_count;
  beat_t                  port;
  logic                   port_valid;
  logic                   port_take;
  logic                   output_pop;
  logic                   output_push;
  logic                   port_sent;
  (* keep *)
  logic                   port_refill;
  (* keep *)
  logic                   port_load;
  (* keep *)
  beat_t                  port_next;
  logic [OUTPUT_BITS+1:0] occupancy_bound;

  assign port_sent = port_valid && llr_ready;
  assign port_take = !port_valid || llr_ready;
  assign output_pop = port_take && (output_count != '0);
  assign output_push = write_beat && !(port_take && (output_count == '0));

  // Choose the port's next beat without llr_ready, which then only enables
  // the load. These nets are kept, so that synthesis leaves llr_ready a gate
  // ahead of the enable tree of the port register.
  assign port_next = (output_count != '0) ? output_entry[output_read_pointer] : finished;
  assign port_refill = (output_count != '0) || write_beat;
  assign port_load = port_refill && (llr_ready || !port_valid);

  // The pipeline after the elastic buffer moves only while the FIFO can take
  // one more beat after the cycle in flight. The bound leaves out the beat
  // that the port may send in this cycle, to keep llr_ready off the enable
  // copies, and the FIFO has one entry more than the exact count would need
  // to make up for it.
  assign occupancy_bound = {1'b0, output_count} + {{(OUTPUT_BITS+1){1'b0}}, port_valid}
                         + {{(OUTPUT_BITS+1){1'b0}}, write_beat};
  assign run_next = occupancy_bound <= (OUTPUT_BITS+2)'(OUTPUT_DEPTH);

  // Write every beat at the write pointer, pushed or not, so that llr_ready
  // stays off the entry enables. That entry is free whenever a beat arrives.
  always_ff @(posedge clk) begin
    if (write_beat) begin
      output_entry[output_write_pointer] <= finished;
    end
  end

  // Load the port only with a beat and clear its flags in reset, so that no
  // control output is unknown before the first beat. The data bits may load
  // in reset too, which keeps the reset off their enable.
  always_ff @(posedge clk) begin
    if (port_load) begin
      port <= port_next;
    end
    if (reset) begin
      port.count <= '0;
      port.ru <= '0;
      port.cw_end <= 1'b0;
      port.cw_pos <= '0;
      port.first <= 1'b0;
      port.ru_last <= 1'b0;
      port.sym_last <= 1'b0;
      port.last_codeword <= 1'b0;
    end
  end

  // output FIFO and port control
  always_ff @(posedge clk) begin
    if (reset) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
      port_valid <= 1'b0;
      symbol_done <= 1'b0;
    end else begin
      if (output_push) begin
        output_write_pointer <= (output_write_pointer == OUTPUT_LAST) ? '0 : output_write_pointer + 1'b1;
      end
      if (output_pop) begin
        output_read_pointer <= (output_read_pointer == OUTPUT_LAST) ? '0 : output_read_pointer + 1'b1;
      end
      output_count <= output_count + {{OUTPUT_BITS{1'b0}}, output_push} - {{OUTPUT_BITS{1'b0}}, output_pop};
      if (port_take) begin
        port_valid <= (output_count != '0) || write_beat;
      end
      symbol_done <= port_sent && port.sym_last;
    end
  end

  // codewords sent since the packet start or the last take
  // The packet's first beat (llr_first of entry 0) clears every entry, and
  // the port then marks an entry when it sends the beat that ends the
  // entry's last codeword. A take clears table_valid, which holds every
  // entry clear until the new table is checked.
  logic [ENTRIES-1:0] entry_ended;
  logic [ENTRIES-1:0] entry_counted;
  logic               packet_begins;

  assign packet_begins = port_sent && port.first && (port.ru == 4'd0);

  always_ff @(posedge clk) begin
    if (reset || !table_valid) begin
      entry_ended <= '0;
    end else begin
      if (packet_begins) begin
        entry_ended <= '0;
      end
      if (port_sent && port.last_codeword) begin
        entry_ended[port.ru] <= 1'b1;
      end
    end
  end

  // count entries without codewords and those past nru as ended
  for (genvar e = 0; e < ENTRIES; e++) begin : g_ended
    assign entry_counted[e] = entry_ended[e] || (ru_table[e].cfg.ncw == 16'd0) || (5'(e) >= nru);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codewords_ended <= 1'b0;
    end else begin
      codewords_ended <= table_valid && (entry_counted == '1);
    end
  end

  // Give each register group and LLR unit its own copy of the pipeline
  // enable, to split its fanout. Every copy sits in its own always block with
  // a keep attribute, because synthesis otherwise merges equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_slot <= 1'b0;
    end else begin
      run_slot <= run_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_tag <= 1'b0;
    end else begin
      run_tag <= run_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_chunk <= 1'b0;
    end else begin
      run_chunk <= run_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_pack <= 1'b0;
    end else begin
      run_pack <= run_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run_beat <= 1'b0;
    end else begin
      run_beat <= run_next;
    end
  end

  assign llr_valid = port_valid;
  assign llr_data = port.data;
  assign llr_count = port.count;
  assign llr_ru = port.ru;
  assign llr_cw_end = port.cw_end;
  assign llr_cw_pos = port.cw_pos;
  assign llr_first = port.first;
  assign llr_ru_last = port.ru_last;
  assign llr_sym_last = port.sym_last;

  assign idle = (tag_delay_valid == '0)
             && (elastic_count == '0)
             && (frame_full == 2'b00)
             && !collecting
             && !slot_valid
             && (unit_valid == '0)
             && (open_fill == '0)
             && !flush
             && !beat_valid
             && (output_count == '0)
             && !port_valid;

endmodule
