// Montargis-DMAP read sequencer

module dmap_sequencer
  import dmap_pkg::*;
#(
  parameter int CREDITS = 10
) (
  input  logic                     clk,
  input  logic                     reset,

  // active table
  input  ru_active_t [ENTRIES-1:0] ru_table,
  input  logic [4:0]               nru,
  input  logic                     table_valid,

  // symbol events from the tone buffer
  input  logic                     symbol_begin,
  input  logic                     symbol_packet_first,
  input  logic                     handover,
  input  logic                     handover_next,

  // elastic buffer entry freed by the deparser
  input  logic                     credit_return,

  // reads to the tone buffer
  output logic [1:0]               read_valid,
  output logic [1:0][9:0]          read_word,
  output logic [1:0][2:0]          read_place,
  output logic                     read_buffer,
  output logic                     release_buffer,

  // tag of each read for the deparser
  output logic [1:0][2:0]          read_position,
  output logic                     read_frame_last,
  output logic                     read_window,
  output logic [3:0]               read_frame_tones,
  output logic [3:0]               read_entry,
  output logic [3:0]               read_bits,
  output logic                     read_entry_last,
  output logic                     read_symbol_last,
  output logic                     read_packet_first,

  output logic                     pair_split,
  output logic                     idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int QUEUE_DEPTH = 4;

  // pair kinds
  localparam logic [1:0] GROUP_PAIR = 2'd0;
  localparam logic [1:0] WINDOW_FIRST = 2'd1;
  localparam logic [1:0] WINDOW_SECOND = 2'd2;
  localparam logic [1:0] WINDOW_SHORT = 2'd3;

  typedef struct packed {
    logic [3:0]  index;
    logic        last;
    logic [3:0]  bits;
    logic [9:0]  base;
    logic        range_two;
    logic        two_stream;
    logic        position;
    logic        single;
    logic [1:0]  group_cycles;
    logic [3:0]  group_tones;
    logic [11:0] offset1;
    logic [11:0] offset2;
    logic [11:0] offset3;
    logic [13:0] step;
    logic [13:0] wrap_test;
    logic [13:0] wrap_step;
    logic [13:0] double_test;
    logic [13:0] double_wrap;
    logic [13:0] double_test2;
    logic [13:0] double_wrap2;
  } entry_config_t;

  typedef struct packed {
    logic [3:0] entry;
    logic [3:0] bits;
    logic [3:0] frame_tones;
    logic       entry_last;
    logic       symbol_last;
    logic       packet_first;
    logic       buffer;
  } pair_info_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] word;
    logic [2:0] place;
    logic [2:0] position;
  } read_t;

  // Build adders as Kogge-Stone trees, because synthesis otherwise maps a
  // ripple chain of about 45 ps a bit at the slow corner.
  function automatic logic [13:0] prefix_add(logic [13:0] left, logic [13:0] right, logic carry_in);
    logic [13:0] propagate;
    logic [13:0] group_generate;
    logic [13:0] group_propagate;
    propagate = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 14; span = span * 2) begin
      for (int n = 13; n >= span; n--) begin
        group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - span]);
        group_propagate[n] = group_propagate[n] & group_propagate[n - span];
      end
    end
    return propagate ^ {group_generate[12:0], carry_in};
  endfunction

  // sign of a 14-bit sum
  function automatic logic negative_sum(logic [13:0] left, logic [13:0] right);
    logic [12:0] group_generate;
    logic [12:0] group_propagate;
    group_generate = left[12:0] & right[12:0];
    group_propagate = left[12:0] ^ right[12:0];
    for (int span = 1; span < 13; span = span * 2) begin
      for (int n = 12; n >= span; n--) begin
        group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - span]);
        group_propagate[n] = group_propagate[n] & group_propagate[n - span];
      end
    end
    return left[13] ^ right[13] ^ group_generate[12];
  endfunction

  // sum of three rows, compressed first
  function automatic logic [13:0] add_three(logic [13:0] first, logic [13:0] second, logic [13:0] third);
    logic [13:0] row_sum;
    logic [12:0] row_carry;
    row_sum = first ^ second ^ third;
    row_carry = (first[12:0] & second[12:0]) | (first[12:0] & third[12:0]) | (second[12:0] & third[12:0]);
    return prefix_add(row_sum, {row_carry, 1'b0}, 1'b0);
  endfunction

  // symbols begun by the write side and not yet generated
  logic [QUEUE_DEPTH-1:0] queue_packet_first;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  logic [1:0]             queue_slot;

  assign queue_slot = 2'(queue_count - {2'd0, queue_pop});

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, symbol_begin} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_packet_first <= {1'b0, queue_packet_first[QUEUE_DEPTH-1:1]};
    end
    if (symbol_begin) begin
      queue_packet_first[queue_slot] <= symbol_packet_first;
    end
  end

  // configurations of the next two entries
  logic [3:0]          make_index;
  logic                make;
  logic                making;
  logic                making_slot;
  logic                fill_slot;
  logic [1:0]          queued;
  logic [1:0]          slot_ready;
  logic [1:0]          slot_ready_next;
  logic                next_slot;
  logic                next_ready;
  entry_config_t [1:0] slot_config;
  entry_config_t       next_config;
  entry_config_t       prepared;
  logic [3:0]          row_index;
  ru_active_t          row_entry;
  logic [11:0]         nsub;
  logic [13:0]         dtm;
  logic [13:0]         wide_nsub;
  // Bit 0 of the sum is a constant and not read (below).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]         double_test2_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign nsub = row_entry.cfg.nsd >> row_entry.cfg.nseg;
  assign dtm = {9'd0, row_entry.cfg.dtm};
  assign wide_nsub = {2'd0, nsub};

  always_comb begin
    prepared.index = row_index;
    prepared.last = ({1'b0, row_index} + 5'd1) >= nru;
    prepared.bits = row_entry.cfg.bits;
    prepared.base = row_entry.base;
    prepared.range_two = row_entry.range_two;
    prepared.two_stream = row_entry.cfg.two_stream;
    prepared.position = row_entry.position;
    prepared.single = !row_entry.cfg.two_stream && (row_entry.cfg.nseg == 2'd0);
    case ({row_entry.cfg.two_stream, row_entry.cfg.nseg})
      3'b1_01: prepared.group_cycles = 2'd1;
      3'b0_10: prepared.group_cycles = 2'd1;
      3'b1_10: prepared.group_cycles = 2'd3;
      3'b1_11: prepared.group_cycles = 2'd3;
      default: prepared.group_cycles = 2'd0;
    endcase
    case ({row_entry.cfg.two_stream, row_entry.cfg.nseg})
      3'b0_00: prepared.group_tones = 4'd4;
      3'b1_00: prepared.group_tones = 4'd2;
      3'b0_01: prepared.group_tones = 4'd2;
      3'b1_01: prepared.group_tones = 4'd4;
      3'b0_10: prepared.group_tones = 4'd4;
      default: prepared.group_tones = 4'd8;
    endcase
    prepared.offset1 = nsub;
    prepared.offset2 = {nsub[10:0], 1'b0};
    prepared.offset3 = 12'(prefix_add(wide_nsub, {wide_nsub[12:0], 1'b0}, 1'b0));
    prepared.step = dtm;
    prepared.wrap_test = prefix_add(dtm, ~wide_nsub, 1'b1);
    prepared.wrap_step = add_three(dtm, ~wide_nsub, 14'd2);
    prepared.double_test = prefix_add({dtm[12:0], 1'b0}, ~wide_nsub, 1'b1);
    prepared.double_wrap = add_three({dtm[12:0], 1'b0}, ~wide_nsub, 14'd2);
    double_test2_sum = add_three({dtm[12:0], 1'b0}, ~{wide_nsub[12:0], 1'b0}, 14'd2);
    // Bit 0 of that sum is always 1 (0 + 1 + 0). It is written as the constant, and loaded
    // as one below, so that no register holds it as a computed value.
    prepared.double_test2 = {double_test2_sum[13:1], 1'b1};
    prepared.double_wrap2 = add_three({dtm[12:0], 1'b0}, ~{wide_nsub[12:0], 1'b0}, 14'd3);
  end

  always_ff @(posedge clk) begin
    if (making) begin
      slot_config[making_slot] <= prepared;
    end
  end

  assign next_config = slot_config[next_slot];

  // generator state
  entry_config_t current;
  logic          active;
  logic          loaded;
  logic [11:0]   tone;
  logic [11:0]   groups_left;
  logic [1:0]    group_cycle;
  logic          second_half;
  logic          symbol_buffer;
  logic          symbol_packet;
  logic          advance;

  // tone map steps, one and two groups ahead
  logic [13:0] wide_tone;
  logic        first_wraps;
  logic [11:0] tone_after;
  logic [11:0] tone_after_two;

  assign wide_tone = {2'd0, tone};

  // form every candidate in parallel, then select by the wrap tests
  logic        wrap_negative;
  logic        double_negative;
  logic        double_negative2;
  logic [11:0] step_tone;
  logic [11:0] wrap_tone;
  logic [11:0] double_step_tone;
  logic [11:0] double_wrap_tone;
  logic [11:0] double_wrap2_tone;

  assign wrap_negative = negative_sum(wide_tone, current.wrap_test);
  assign double_negative = negative_sum(wide_tone, current.double_test);
  assign double_negative2 = negative_sum(wide_tone, current.double_test2);
  assign step_tone = 12'(prefix_add(wide_tone, current.step, 1'b0));
  assign wrap_tone = 12'(prefix_add(wide_tone, current.wrap_step, 1'b0));
  // Form the double step from step instead of a second register. Two
  // registers of the same bits differ until the first load, and synthesis
  // may merge them.
  assign double_step_tone = 12'(prefix_add(wide_tone, {current.step[12:0], 1'b0}, 1'b0));
  assign double_wrap_tone = 12'(prefix_add(wide_tone, current.double_wrap, 1'b0));
  assign double_wrap2_tone = 12'(prefix_add(wide_tone, current.double_wrap2, 1'b0));

  assign first_wraps = !wrap_negative;
  assign tone_after = first_wraps ? wrap_tone : step_tone;

  always_comb begin
    if (!first_wraps) begin
      tone_after_two = double_negative ? double_step_tone : double_wrap_tone;
    end else begin
      tone_after_two = double_negative2 ? double_wrap_tone : double_wrap2_tone;
    end
  end

  // tones of this cycle's pair
  logic [1:0][11:0] pair_tone;
  logic [1:0]       pair_stream;
  logic [1:0][2:0]  pair_position;
  logic [1:0]       pair_kind;
  logic             pair_entry_last;
  logic             group_done;
  logic [1:0][11:0] lane_offset;

  assign group_done = group_cycle == current.group_cycles;

  always_comb begin
    lane_offset = '0;
    if (current.two_stream) begin
      case (group_cycle)
        2'd1: lane_offset = {current.offset1, current.offset1};
        2'd2: lane_offset = {current.offset2, current.offset2};
        2'd3: lane_offset = {current.offset3, current.offset3};
        default: lane_offset = '0;
      endcase
    end else begin
      case (group_cycle)
        2'd1: lane_offset = {current.offset3, current.offset2};
        default: lane_offset = {current.offset1, 12'd0};
      endcase
    end
  end

  always_comb begin
    pair_position = {3'({group_cycle, 1'b1}), 3'({group_cycle, 1'b0})};
    if (current.single) begin
      pair_tone = {tone_after, tone};
      pair_stream = {current.position, current.position};
      if (second_half) begin
        pair_position = {3'd3, 3'd2};
      end
      pair_entry_last = groups_left <= 12'd2;
      if (!second_half && pair_entry_last) begin
        pair_kind = WINDOW_SHORT;
      end else if (second_half) begin
        pair_kind = WINDOW_SECOND;
      end else begin
        pair_kind = WINDOW_FIRST;
      end
    end else begin
      pair_tone[0] = 12'(prefix_add(wide_tone, {2'd0, lane_offset[0]}, 1'b0));
      pair_tone[1] = 12'(prefix_add(wide_tone, {2'd0, lane_offset[1]}, 1'b0));
      if (current.two_stream) begin
        pair_stream = 2'b10;
      end else begin
        pair_stream = {current.position, current.position};
      end
      pair_entry_last = (groups_left == 12'd1) && group_done;
      pair_kind = GROUP_PAIR;
    end
  end

  // entry and symbol sequencing
  logic emit;
  logic entry_done;
  logic symbol_done_generating;
  logic start_symbol;
  logic load;

  assign emit = active && loaded && advance;
  assign entry_done = emit && pair_entry_last;
  assign symbol_done_generating = entry_done && current.last;
  assign start_symbol = (!active || symbol_done_generating) && (queue_count != '0) && table_valid;
  // A symbol that ends with none queued leaves entry 0 for the next start.
  assign load = next_ready && ((active && !loaded) || (entry_done && !symbol_done_generating) || start_symbol);
  assign queue_pop = start_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      loaded <= 1'b0;
      symbol_buffer <= 1'b1;
      symbol_packet <= 1'b0;
    end else begin
      if (start_symbol) begin
        active <= 1'b1;
        symbol_buffer <= !symbol_buffer;
        symbol_packet <= queue_packet_first[0];
      end else if (symbol_done_generating) begin
        active <= 1'b0;
      end
      if (load) begin
        loaded <= 1'b1;
      end else if (entry_done) begin
        loaded <= 1'b0;
      end
    end
  end

  // Keep the next two entries in a ring of two slots, with the table read a
  // cycle ahead of the arithmetic. A load starts the entry after them at once,
  // so that entries of one pair follow each other without a gap. The ring
  // restarts at entry 0 while the table is not valid, to pick up a new table.
  assign make = table_valid && ((queued != 2'd2) || load);

  always_comb begin
    slot_ready_next = slot_ready;
    if (load) begin
      slot_ready_next[next_slot] = 1'b0;
    end
    if (making) begin
      slot_ready_next[making_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !table_valid) begin
      make_index <= '0;
      making <= 1'b0;
      fill_slot <= 1'b0;
      queued <= '0;
      slot_ready <= '0;
      next_slot <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      making <= make;
      if (make) begin
        fill_slot <= !fill_slot;
        if ({1'b0, make_index} + 5'd1 >= nru) begin
          make_index <= '0;
        end else begin
          make_index <= make_index + 4'd1;
        end
      end
      queued <= queued + {1'b0, make} - {1'b0, load};
      slot_ready <= slot_ready_next;
      next_slot <= next_slot ^ load;
      if (load) begin
        next_ready <= slot_ready[!next_slot] || (making && (making_slot != next_slot));
      end else begin
        next_ready <= next_ready || (making && (making_slot == next_slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    row_entry <= ru_table[make_index];
    row_index <= make_index;
    making_slot <= fill_slot;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= next_config;
      current.double_test2[0] <= 1'b1;
      tone <= '0;
      groups_left <= next_config.offset1;
      group_cycle <= '0;
      second_half <= 1'b0;
    end else if (emit) begin
      if (current.single) begin
        tone <= tone_after_two;
        groups_left <= groups_left - 12'd2;
        second_half <= !second_half;
      end else if (group_done) begin
        tone <= tone_after;
        groups_left <= groups_left - 12'd1;
        group_cycle <= '0;
      end else begin
        group_cycle <= group_cycle + 2'd1;
      end
    end
  end

  // stage 1: tone indices of the pair
  logic             pair1_valid;
  logic [1:0][11:0] pair1_tone;
  logic [1:0]       pair1_stream;
  logic [1:0][2:0]  pair1_position;
  logic [1:0]       pair1_kind;
  logic             pair1_frame_last;
  logic [9:0]       pair1_base;
  logic             pair1_range_two;
  pair_info_t       pair1_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair1_valid <= 1'b0;
    end else if (advance) begin
      pair1_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair1_tone <= pair_tone;
      pair1_stream <= pair_stream;
      pair1_position <= pair_position;
      pair1_kind <= pair_kind;
      pair1_frame_last <= group_done;
      pair1_base <= current.base;
      pair1_range_two <= current.range_two;
      pair1_info.entry <= current.index;
      pair1_info.bits <= current.bits;
      pair1_info.frame_tones <= (pair_kind == WINDOW_SHORT) ? 4'd2 : current.group_tones;
      pair1_info.entry_last <= pair_entry_last;
      pair1_info.symbol_last <= pair_entry_last && current.last;
      pair1_info.packet_first <= symbol_packet;
      pair1_info.buffer <= symbol_buffer;
    end
  end

  // word offsets in the range, and whether a group pair must be split
  logic [1:0][9:0] pair1_offset;
  logic            pair1_split;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pair1_range_two) begin
        pair1_offset[lane] = {pair1_tone[lane][11:3], pair1_stream[lane]};
      end else begin
        pair1_offset[lane] = {1'b0, pair1_tone[lane][11:3]};
      end
    end
  end

  // Compare the offsets rather than the words. Both lanes share one base,
  // so the offsets give the same bank and word equality without the adder.
  assign pair1_split = (pair1_kind == GROUP_PAIR)
                    && (pair1_offset[0][1:0] == pair1_offset[1][1:0])
                    && (pair1_offset[0] != pair1_offset[1]);

  // stage 2: buffer words
  logic        pair2_valid;
  read_t [1:0] pair2_read;
  logic [1:0]  pair2_kind;
  logic        pair2_frame_last;
  pair_info_t  pair2_info;
  logic        group_hold;
  logic        group_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair2_valid <= 1'b0;
    end else if (advance) begin
      pair2_valid <= pair1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        pair2_read[lane].valid <= 1'b1;
        pair2_read[lane].word <= pair1_base + pair1_offset[lane];
        pair2_read[lane].place <= pair1_tone[lane][2:0];
        pair2_read[lane].position <= pair1_position[lane];
      end
      pair2_kind <= pair1_kind;
      pair2_frame_last <= pair1_frame_last;
      pair2_info <= pair1_info;
    end
  end

  // look-ahead window of four single-tone groups
  logic        first_half_valid;
  read_t [1:0] first_half;
  read_t [3:0] quad;
  logic        short_window;

  assign quad = {pair2_read, first_half};
  assign short_window = pair2_kind == WINDOW_SHORT;

  function automatic logic at_most_one(logic [3:0] mask);
    return (mask & (mask - 4'd1)) == '0;
  endfunction

  function automatic logic clash(logic [9:0] a, logic [9:0] b);
    return (a[1:0] == b[1:0]) && (a != b);
  endfunction

  // order the window into up to four issue items
  logic [3:0]        window_mask;
  read_t [3:0][1:0]  window_item;
  logic [3:0]        window_split;

  always_comb begin
    logic [1:0] first_a;
    logic [1:0] first_b;
    logic [1:0] second_a;
    logic [1:0] second_b;
    logic       split_first;
    logic       split_second;
    read_t      none;

    none = '0;
    split_first = 1'b0;
    split_second = 1'b0;
    first_a = 2'd0;
    first_b = 2'd1;
    second_a = 2'd2;
    second_b = 2'd3;
    if (short_window) begin
      first_a = 2'd2;
      first_b = 2'd3;
      split_first = clash(quad[2].word, quad[3].word);
    end else if (!clash(quad[0].word, quad[1].word) && !clash(quad[2].word, quad[3].word)) begin
      first_b = 2'd1;
    end else if (!clash(quad[0].word, quad[2].word) && !clash(quad[1].word, quad[3].word)) begin
      first_b = 2'd2;
      second_a = 2'd1;
    end else if (!clash(quad[0].word, quad[3].word) && !clash(quad[1].word, quad[2].word)) begin
      first_b = 2'd3;
      second_a = 2'd1;
      second_b = 2'd2;
    end else begin
      split_first = clash(quad[0].word, quad[1].word);
      split_second = clash(quad[2].word, quad[3].word);
    end

    window_item[0] = {split_first ? none : quad[first_b], quad[first_a]};
    window_item[1] = {none, quad[first_b]};
    window_item[2] = {split_second ? none : quad[second_b], quad[second_a]};
    window_item[3] = {none, quad[second_b]};
    window_mask = {!short_window && split_second, !short_window, split_first, 1'b1};
    window_split = {1'b0, split_second, 1'b0, split_first};
  end

  // issue stage
  logic [3:0]       pending_mask;
  read_t [3:0][1:0] pending_item;
  logic [3:0]       pending_split;
  pair_info_t       pending_info;
  logic             pending_window;
  logic             pending_frame_last;
  logic             pending_single;
  logic             pending_busy;
  logic [3:0]       pending_lowest;
  logic [3:0]       pending_rest;

  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;
  logic [1:0]             handed;
  logic                   drain_ok;

  logic             from_pending;
  logic             from_group;
  logic             from_window;
  logic             candidate;
  logic             fire;
  logic             pair2_consumed;
  logic             pair2_to_half;
  logic             pair2_direct;
  logic             pair2_to_pending;
  read_t [1:0][1:0] direct_item;
  logic [1:0]       direct_mask;
  logic [1:0]       direct_split;
  read_t [1:0]      issue_read;
  logic             issue_frame_last;
  logic             issue_window;
  logic             issue_split;
  pair_info_t       issue_info;

  assign pending_busy = pending_mask != '0;
  assign pending_lowest = pending_mask & (~pending_mask + 4'd1);
  assign pending_rest = pending_mask & ~pending_lowest;

  assign from_pending = pending_busy;
  assign from_group = !pending_busy && pair2_valid && (pair2_kind == GROUP_PAIR);
  assign from_window = !pending_busy && pair2_valid
                    && ((pair2_kind == WINDOW_SECOND && first_half_valid) || short_window);
  assign candidate = from_pending || from_group || from_window;
  assign fire = candidate && credit_ok && drain_ok;

  assign pair2_to_half = pair2_valid && (pair2_kind == WINDOW_FIRST) && !first_half_valid;

  // Queue a group pair or short window behind the last pending item, so that
  // a later first half still loads while an item issues.
  assign pair2_direct = pair2_valid && ((pair2_kind == GROUP_PAIR) || short_window);
  assign pair2_to_pending = from_pending && pending_single && pair2_direct;
  assign pair2_consumed = pair2_to_half
                       || (fire && ((from_group && !group_hold) || from_window || pair2_to_pending));

  // items of a group pair or short window
  always_comb begin
    if (short_window) begin
      direct_item = window_item[1:0];
      direct_mask = window_mask[1:0];
      direct_split = window_split[1:0];
    end else begin
      direct_item[0] = pair2_read;
      direct_item[0][1].valid = !group_hold;
      direct_item[1] = pair2_read;
      direct_item[1][0].valid = 1'b0;
      direct_mask = {group_hold, 1'b1};
      direct_split = {1'b0, group_hold};
    end
  end

  assign advance = !pair2_valid || pair2_consumed;

  always_comb begin
    issue_read = '0;
    issue_split = 1'b0;
    issue_frame_last = 1'b0;
    issue_window = 1'b1;
    issue_info = pair2_info;
    if (from_pending) begin
      for (int n = 0; n < 4; n++) begin
        if (pending_lowest[n]) begin
          issue_read = pending_item[n];
          issue_split = pending_split[n];
        end
      end
      issue_frame_last = (pending_rest == '0) && pending_frame_last;
      issue_window = pending_window;
      issue_info = pending_info;
    end else if (from_group) begin
      issue_read = pair2_read;
      issue_read[0].valid = !group_tail;
      issue_read[1].valid = !group_hold;
      issue_split = group_hold;
      issue_frame_last = pair2_frame_last && !group_hold;
      issue_window = 1'b0;
    end else begin
      issue_read = window_item[0];
      issue_split = window_split[0];
      issue_frame_last = window_mask == 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_half_valid <= 1'b0;
      pending_mask <= '0;
      pending_single <= 1'b0;
    end else begin
      if (pair2_to_half) begin
        first_half_valid <= 1'b1;
      end else if (fire && from_window && !short_window) begin
        first_half_valid <= 1'b0;
      end
      if (fire && pair2_to_pending) begin
        pending_mask <= {2'b00, direct_mask};
        pending_single <= !direct_mask[1];
      end else if (fire && from_pending) begin
        pending_mask <= pending_rest;
        pending_single <= at_most_one(pending_rest);
      end else if (fire && from_window) begin
        pending_mask <= window_mask & 4'b1110;
        pending_single <= at_most_one(window_mask & 4'b1110);
      end
    end
  end

  // Issue a split group pair as lane 0 alone and then lane 1 alone, holding
  // stage 2 for the extra cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_hold <= 1'b0;
      group_tail <= 1'b0;
    end else if (advance) begin
      group_hold <= pair1_valid && pair1_split;
      group_tail <= 1'b0;
    end else if (fire && from_group) begin
      group_hold <= 1'b0;
      group_tail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    // A read of a window is always valid, and its position bit 0 is its lane: those bits
    // are loaded as constants.
    if (pair2_to_half) begin
      first_half <= pair2_read;
      first_half[0].valid <= 1'b1;
      first_half[1].valid <= 1'b1;
      first_half[1].position[0] <= 1'b1;
    end
    if (fire && from_window) begin
      pending_item <= window_item;
      pending_item[0][0].valid <= 1'b1;
      pending_item[2][0].valid <= 1'b1;
      pending_item[3][0].valid <= 1'b1;
      pending_split <= window_split;
      pending_info <= pair2_info;
      pending_window <= 1'b1;
      pending_frame_last <= 1'b1;
    end else if (fire && pair2_to_pending) begin
      pending_item[1:0] <= direct_item;
      pending_item[0][0].valid <= 1'b1;
      pending_split[1:0] <= direct_split;
      pending_info <= pair2_info;
      pending_window <= short_window;
      pending_frame_last <= short_window || pair2_frame_last;
    end
  end

  // credits of the elastic buffer and buffers handed over
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   issue_release;
  logic [1:0]             handed_next;

  assign issue_release = issue_frame_last && issue_info.symbol_last;
  assign credits_next = credits - {{(CREDIT_BITS-1){1'b0}}, fire} + {{(CREDIT_BITS-1){1'b0}}, credit_return};
  assign handed_next = handed + {1'b0, handover} - {1'b0, fire && issue_release};

  // Register the drain permission from the next handover, so the tone
  // buffer's ownership stays off the issue path.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(CREDITS);
      credit_ok <= 1'b1;
      handed <= '0;
      drain_ok <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
      handed <= handed_next;
      drain_ok <= (handed_next != 2'd0) || handover_next;
    end
  end

  // issue register
  logic issue_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      read_valid <= '0;
      release_buffer <= 1'b0;
      pair_split <= 1'b0;
    end else begin
      issue_valid <= fire;
      read_valid <= fire ? {issue_read[1].valid, issue_read[0].valid} : 2'b00;
      release_buffer <= fire && issue_release;
      pair_split <= fire && issue_split;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int lane = 0; lane < 2; lane++) begin
        read_word[lane] <= issue_read[lane].word;
        read_place[lane] <= issue_read[lane].place;
        read_position[lane] <= issue_read[lane].position;
      end
      read_buffer <= issue_info.buffer;
      read_frame_last <= issue_frame_last;
      read_window <= issue_window;
      read_frame_tones <= issue_info.frame_tones;
      read_entry <= issue_info.entry;
      read_bits <= issue_info.bits;
      read_entry_last <= issue_info.entry_last;
      read_symbol_last <= issue_info.symbol_last;
      read_packet_first <= issue_info.packet_first;
    end
  end

  assign idle = (queue_count == '0)
             && !active
             && !pair1_valid
             && !pair2_valid
             && !first_half_valid
             && !pending_busy
             && !issue_valid
             && (handed == 2'd0);

endmodule
