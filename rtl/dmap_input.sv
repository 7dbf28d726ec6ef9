// Detector and pilot input

module dmap_input
  import dmap_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     ports_open,

  // detector
  input  logic                     det_valid,
  output logic                     det_ready,
  input  logic [1:0][11:0]         det_i,
  input  logic [1:0][11:0]         det_q,
  input  logic [1:0][7:0]          det_weight,
  input  logic [1:0]               det_stream,
  input  logic [1:0][11:0]         det_tone,
  input  logic                     det_sop,
  input  logic                     det_eos,

  // pilot tracker
  input  logic                     pil_valid,
  output logic                     pil_ready,
  input  logic                     pil_first,
  input  logic [11:0]              pil_phase,
  input  logic [15:0]              pil_slope,

  // active table and commit
  input  ru_active_t [ENTRIES-1:0] ru_table,
  input  logic [4:0]               nru,
  input  logic                     table_valid,
  input  logic                     table_busy,
  input  logic                     commit_request,
  output logic                     take,
  input  logic                     readout_idle,
  input  logic                     codewords_ended,
  input  logic                     symbol_done,
  output logic                     symbol_drop,

  // derotators
  output logic                     rot_valid,
  output logic [1:0][11:0]         rot_i,
  output logic [1:0][11:0]         rot_q,
  output logic [1:0][7:0]          rot_weight,
  output logic [1:0][11:0]         rot_tone,
  output logic [11:0]              rot_phase,
  output logic [15:0]              rot_slope,

  // tone buffer writes, aligned with the derotator outputs
  output logic                     wr_valid,
  output logic [1:0][9:0]          wr_word,
  output logic [1:0][2:0]          wr_slot,
  output logic [1:0]               wr_word_last,
  output logic                     wr_symbol_end,
  output logic                     wr_packet_first,
  input  logic                     wr_credit,

  // error pulses
  output logic                     error_pilot_missing,
  output logic                     error_pilot_extra,
  output logic                     error_tone,
  output logic                     error_stream
);

  // Five tag registers after the count stage match the six stages of the
  // derotator.
  localparam int TAG_STAGES = 5;

  // accept beats
  logic credit_ok;
  logic sop_ready;
  logic other_ready;
  logic sop_gate;
  logic other_gate;
  logic accept;

  // The choice between two registered flags by det_sop is the only logic
  // between the detector pins and det_ready. It keeps a packet-start beat
  // waiting without a bubble at every symbol start. Both outcomes are formed
  // ahead of the choice, since the detector's budgets leave about 150 ps from
  // det_sop to det_ready.
  assign sop_gate = credit_ok && sop_ready && ports_open && !reset;
  assign other_gate = credit_ok && other_ready && ports_open && !reset;
  assign det_ready = det_sop ? sop_gate : other_gate;
  assign accept = det_valid && det_ready;

  // track packets and symbols at the pins
  logic expect_first;
  logic packet_started;
  logic first_symbol;
  logic starts_packet;
  logic starts_symbol;
  logic idle_beat;
  logic take_next;
  logic symbol_drop_next;
  logic expect_first_next;
  logic packet_started_next;

  assign starts_packet = expect_first && det_sop;
  assign starts_symbol = expect_first && (det_sop || packet_started);
  assign idle_beat = expect_first && !det_sop && !packet_started;

  // A take or a dropped symbol ends the packet, so that later beats without
  // det_sop are dropped as they are after a core reset.
  assign expect_first_next = accept ? idle_beat || det_eos : expect_first || symbol_drop_next;
  assign packet_started_next = accept ? packet_started || starts_packet : packet_started && !take_next && !symbol_drop_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      packet_started <= 1'b0;
      first_symbol <= 1'b0;
    end else begin
      expect_first <= expect_first_next;
      packet_started <= packet_started_next;
      if (accept && starts_symbol) begin
        first_symbol <= det_sop;
      end
    end
  end

  // queue pilots, with pointers so that a pop moves no data
  logic [1:0]  pilot_count;
  logic        read_pointer;
  logic        write_pointer;
  logic [1:0]  pilot_first;
  logic [1:0][11:0] pilot_phase;
  logic [1:0][15:0] pilot_slope;
  logic        head_first;
  logic        push;
  logic        use_head;
  logic        discard;
  logic        pop;
  logic [1:0]  pilot_count_next;
  logic        head_first_next;

  assign head_first = pilot_count != 2'd0 && pilot_first[read_pointer];
  assign push = pil_valid && pil_ready;
  assign use_head = accept && starts_symbol && (det_sop || !head_first);
  assign pop = use_head || discard;
  assign pilot_count_next = pilot_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      pilot_count <= pilot_count_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pilot_first[write_pointer] <= pil_first;
      pilot_phase[write_pointer] <= pil_phase;
      pilot_slope[write_pointer] <= pil_slope;
    end
  end

  always_comb begin
    if (pop) begin
      head_first_next = pilot_count == 2'd2 ? pilot_first[!read_pointer] : push && pil_first;
    end else if (pilot_count == 2'd0) begin
      head_first_next = push && pil_first;
    end else begin
      head_first_next = pilot_first[read_pointer];
    end
  end

  logic pil_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pil_ready_q <= 1'b1;
    end else begin
      pil_ready_q <= pilot_count_next != 2'd2;
    end
  end

  assign pil_ready = pil_ready_q && !reset;

  // hold the pilot of the current symbol
  always_ff @(posedge clk) begin
    if (use_head) begin
      rot_phase <= pilot_phase[read_pointer];
      rot_slope <= pilot_slope[read_pointer];
    end
  end

  // take the table between packets or at a packet start
  logic [4:0] credits;
  logic sop_waiting;
  logic pipeline_empty;
  logic block_empty;
  logic packet_ended;
  logic sop_ok_next;

  // The deparser's flag is read only with the block empty, when it has seen
  // every packet start accepted so far.
  assign pipeline_empty = credits == 5'(WRITE_FIFO_DEPTH);
  assign block_empty = expect_first && pipeline_empty && readout_idle;
  assign packet_ended = !packet_started || codewords_ended;
  assign discard = sop_waiting && !commit_request && !take && table_valid && !table_busy && pilot_count != 2'd0 && !pilot_first[read_pointer];
  assign take_next = commit_request && !take && !table_busy && !accept && block_empty && (sop_waiting || packet_ended);
  assign sop_ok_next = table_valid && !table_busy && !commit_request && !take_next && head_first_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      sop_waiting <= 1'b0;
      take <= 1'b0;
    end else begin
      sop_waiting <= det_valid && starts_packet && !accept;
      take <= take_next;
    end
  end

  // count write FIFO credits
  logic       drop_return;
  logic [4:0] credits_next;

  assign credits_next = credits - 5'(accept) + 5'(wr_credit) + 5'(drop_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(WRITE_FIFO_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // drop a symbol that a packet start cuts off
  logic       cut_waiting;
  logic       cut_reported;
  logic [4:0] symbols_held;

  // Wait until the symbols before it have left and its own beats have reached
  // the tone buffer, because the readout is reset to drop it.
  assign symbol_drop_next = cut_waiting && !accept && pipeline_empty && symbols_held == 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_waiting <= 1'b0;
      cut_reported <= 1'b0;
      symbol_drop <= 1'b0;
      symbols_held <= 5'd0;
    end else begin
      cut_waiting <= det_valid && det_sop && !expect_first && !accept && !symbol_drop_next;
      symbol_drop <= symbol_drop_next;
      symbols_held <= symbols_held + 5'(wr_valid && wr_symbol_end) - 5'(symbol_done);
      if (symbol_drop_next) begin
        cut_reported <= 1'b1;
      end else if (accept) begin
        cut_reported <= 1'b0;
      end
    end
  end

  // register the ready flags for the next beat
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ok <= 1'b1;
      sop_ready <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      credit_ok <= credits_next != 5'd0;
      sop_ready <= expect_first_next && sop_ok_next;
      other_ready <= !(expect_first_next && packet_started_next) || pilot_count_next != 2'd0;
    end
  end

  // flag pilot errors
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pilot_missing <= 1'b0;
      error_pilot_extra <= 1'b0;
    end else begin
      error_pilot_missing <= accept && starts_symbol && !det_sop && head_first;
      error_pilot_extra <= discard;
    end
  end

  // register the detector pins
  logic             s0_symbol_start;
  logic             s0_idle;
  logic             s0_eos;
  logic             s0_packet_first;
  logic [1:0]       s0_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    rot_i <= det_i;
    rot_q <= det_q;
    rot_weight <= det_weight;
    rot_tone <= det_tone;
    s0_stream <= det_stream;
    s0_symbol_start <= starts_symbol;
    s0_idle <= idle_beat;
    s0_eos <= det_eos;
    s0_packet_first <= starts_packet || (!starts_symbol && first_symbol);
  end

  // find the range of the beat
  logic [11:0] current_t;
  logic [11:0] current_remaining;
  logic        current_last;
  logic        current_two;
  logic [9:0]  current_base;
  logic [4:0]  next_entry;
  logic [11:0] next_nsd;
  logic        next_two;
  logic [9:0]  next_base;
  logic [4:0]  later_entry;
  logic        symbol_complete;

  // index of the range after an entry, skipping a shared entry
  function automatic logic [4:0] successor(input logic [4:0] index, input ru_active_t [ENTRIES-1:0] entries);
    logic [4:0] plus_one;
    plus_one = index + 5'd1;
    if (!plus_one[4] && entries[plus_one[3:0]].cfg.shared) begin
      return index + 5'd2;
    end else begin
      return plus_one;
    end
  endfunction

  // refresh the second and third ranges from the quiet table
  logic [4:0]  second_entry;
  logic [11:0] second_nsd;
  logic        second_two;
  logic [9:0]  second_base;
  logic [4:0]  third_entry;

  always_ff @(posedge clk) begin
    second_entry <= successor(5'd0, ru_table);
    second_nsd <= ru_table[successor(5'd0, ru_table)].cfg.nsd;
    second_two <= ru_table[successor(5'd0, ru_table)].range_two;
    second_base <= ru_table[successor(5'd0, ru_table)].base;
    third_entry <= successor(successor(5'd0, ru_table), ru_table);
  end

  logic [11:0] active_t;
  logic [11:0] active_remaining;
  logic        active_two;
  logic [9:0]  active_base;
  logic [4:0]  following_entry;
  logic [11:0] following_nsd;
  logic        following_two;
  logic [9:0]  following_base;
  logic [4:0]  following_later;
  logic        following_exists;

  always_comb begin
    if (s0_symbol_start) begin
      active_t = 12'd0;
      active_remaining = ru_table[0].cfg.nsd;
      active_two = ru_table[0].range_two;
      active_base = ru_table[0].base;
      following_entry = second_entry;
      following_nsd = second_nsd;
      following_two = second_two;
      following_base = second_base;
      following_later = third_entry;
    end else begin
      active_t = current_t;
      active_remaining = current_remaining;
      active_two = current_two;
      active_base = current_base;
      following_entry = next_entry;
      following_nsd = next_nsd;
      following_two = next_two;
      following_base = next_base;
      following_later = later_entry;
    end
  end

  assign following_exists = following_entry < nru;

  // classify the beat
  logic beat;
  logic dropped;
  logic range_last;
  logic symbol_last;
  logic symbol_end;

  assign dropped = s0_idle || (!s0_symbol_start && symbol_complete);
  assign beat = rot_valid && !dropped;
  // The last beat of a range is known one beat ahead, to keep the compare
  // off the path that loads the next range.
  assign range_last = s0_symbol_start ? ru_table[0].cfg.nsd == (ru_table[0].range_two ? 12'd1 : 12'd2) : current_last;
  assign symbol_last = range_last && !following_exists;
  assign symbol_end = symbol_last || s0_eos;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_complete <= 1'b0;
    end else if (beat) begin
      symbol_complete <= symbol_end;
    end
  end

  // advance the tone count
  always_ff @(posedge clk) begin
    if (beat) begin
      if (range_last) begin
        current_t <= 12'd0;
        current_remaining <= following_nsd;
        current_last <= following_nsd == (following_two ? 12'd1 : 12'd2);
        current_two <= following_two;
        current_base <= following_base;
      end else begin
        current_t <= active_t + (active_two ? 12'd1 : 12'd2);
        current_remaining <= active_remaining - (active_two ? 12'd1 : 12'd2);
        current_last <= active_remaining == (active_two ? 12'd2 : 12'd4);
        current_two <= active_two;
        current_base <= active_base;
      end
    end
  end

  // load the range after the next
  always_ff @(posedge clk) begin
    if (beat) begin
      if (range_last) begin
        next_entry <= following_later;
        next_nsd <= ru_table[following_later[3:0]].cfg.nsd;
        next_two <= ru_table[following_later[3:0]].range_two;
        next_base <= ru_table[following_later[3:0]].base;
        later_entry <= successor(following_later, ru_table);
      end else if (s0_symbol_start) begin
        next_entry <= second_entry;
        next_nsd <= second_nsd;
        next_two <= second_two;
        next_base <= second_base;
        later_entry <= third_entry;
      end
    end
  end

  // check stream and tone order
  logic signed [11:0] last_tone_0;
  logic signed [11:0] last_tone_1;
  logic signed [11:0] tone_0;
  logic signed [11:0] tone_1;
  logic               range_first;
  logic               stream_wrong;
  logic               order_wrong;

  assign tone_0 = $signed(rot_tone[0]);
  assign tone_1 = $signed(rot_tone[1]);
  assign range_first = active_t == 12'd0;
  assign stream_wrong = s0_stream[0] || s0_stream[1] != active_two;

  always_comb begin
    if (active_two) begin
      order_wrong = !range_first && (tone_0 <= last_tone_0 || tone_1 <= last_tone_1);
    end else begin
      order_wrong = (!range_first && tone_0 <= last_tone_0) || tone_1 <= tone_0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      last_tone_0 <= active_two ? tone_0 : tone_1;
      last_tone_1 <= tone_1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_stream <= 1'b0;
      error_tone <= 1'b0;
      drop_return <= 1'b0;
    end else begin
      error_stream <= beat && stream_wrong;
      error_tone <= (rot_valid && !s0_idle && (dropped || (s0_eos && !symbol_last) || order_wrong)) || (accept && cut_reported);
      drop_return <= rot_valid && dropped;
    end
  end

  // register the count
  logic        s1_valid;
  logic [11:0] s1_t;
  logic        s1_two;
  logic [9:0]  s1_base;
  logic        s1_range_last;
  logic        s1_symbol_end;
  logic        s1_packet_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    s1_t <= active_t;
    s1_two <= active_two;
    s1_base <= active_base;
    s1_range_last <= range_last;
    s1_symbol_end <= symbol_end;
    s1_packet_first <= s0_packet_first;
  end

  // form word address and place
  typedef struct packed {
    logic            symbol_end;
    logic            packet_first;
    logic [1:0]      word_last;
    logic [1:0][2:0] slot;
    logic [1:0][9:0] word;
  } tag_t;

  logic [9:0] word_offset;
  logic       word_end;
  tag_t       s1_tag;

  assign word_offset = s1_two ? {s1_t[11:3], 1'b0} : {1'b0, s1_t[11:3]};
  assign word_end = s1_t[2:0] == 3'd7 || s1_range_last;

  always_comb begin
    s1_tag.symbol_end = s1_symbol_end;
    s1_tag.packet_first = s1_packet_first;
    s1_tag.word[0] = s1_base + word_offset;
    s1_tag.word[1] = s1_base + word_offset + 10'(s1_two);
    s1_tag.slot[0] = s1_t[2:0];
    s1_tag.slot[1] = s1_two ? s1_t[2:0] : {s1_t[2:1], 1'b1};
    if (s1_two) begin
      s1_tag.word_last = {word_end, word_end};
    end else begin
      s1_tag.word_last = {s1_t[2:1] == 2'd3 || s1_range_last, 1'b0};
    end
  end

  // delay to match the derotators
  logic [TAG_STAGES-1:0] tag_valid;
  tag_t [TAG_STAGES-1:0] tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[TAG_STAGES-2:0], s1_tag};
  end

  assign wr_valid = tag_valid[TAG_STAGES-1];
  assign wr_word = tag[TAG_STAGES-1].word;
  assign wr_slot = tag[TAG_STAGES-1].slot;
  assign wr_word_last = tag[TAG_STAGES-1].word_last;
  assign wr_symbol_end = tag[TAG_STAGES-1].symbol_end;
  assign wr_packet_first = tag[TAG_STAGES-1].packet_first;

endmodule
