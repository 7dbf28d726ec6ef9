// Montargis-DMAP tone buffer

module dmap_tone_buffer
  import dmap_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // write beats from the input unit
  input  logic            wr_valid,
  input  tone_t [1:0]     wr_tone,
  input  logic [1:0][9:0] wr_word,
  input  logic [1:0][2:0] wr_slot,
  input  logic [1:0]      wr_word_last,
  input  logic            wr_symbol_end,
  input  logic            wr_packet_first,
  output logic            wr_credit,

  // symbol events to the sequencer
  output logic            symbol_begin,
  output logic            symbol_packet_first,
  output logic            handover,
  output logic            handover_next,

  // reads from the sequencer
  input  logic [1:0]      read_valid,
  input  logic [1:0][9:0] read_word,
  input  logic [1:0][2:0] read_place,
  input  logic            read_buffer,
  input  logic            release_buffer,

  // tones four cycles after their read
  output tone_t [1:0]     read_tone,

  output logic            idle
);

  localparam int SLOTS = 4;
  localparam int POINTER_BITS = $clog2(WRITE_FIFO_DEPTH);
  localparam logic [POINTER_BITS-1:0] POINTER_LAST = POINTER_BITS'(WRITE_FIFO_DEPTH - 1);

  typedef struct packed {
    tone_t [1:0]     tone;
    logic [1:0][9:0] word;
    logic [1:0][2:0] place;
    logic [1:0]      word_last;
    logic            symbol_end;
    logic            packet_first;
  } write_beat_t;

  // hold write beats
  write_beat_t             fifo_entry [WRITE_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [POINTER_BITS:0]   fifo_count;
  logic                    fifo_push;
  logic                    fifo_pop;
  write_beat_t             fifo_head;
  write_beat_t             incoming;
  logic                    bypass;
  logic                    take_beat;
  write_beat_t             next_beat;

  assign incoming.tone = wr_tone;
  assign incoming.word = wr_word;
  assign incoming.place = wr_slot;
  assign incoming.word_last = wr_word_last;
  assign incoming.symbol_end = wr_symbol_end;
  assign incoming.packet_first = wr_packet_first;
  assign fifo_head = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= (fifo_write_pointer == POINTER_LAST) ? '0 : fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= (fifo_read_pointer == POINTER_LAST) ? '0 : fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {{POINTER_BITS{1'b0}}, fifo_push} - {{POINTER_BITS{1'b0}}, fifo_pop};
    end
  end

  // buffer ownership
  logic [1:0]      owned;
  logic [1:0]      closing;
  logic            write_buffer;
  logic            handover_buffer;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] gathered_slot;
  logic [SLOTS-1:0] launch;
  logic             none_waiting;

  // beat register
  write_beat_t beat;
  logic        beat_valid;
  logic        beat_buffer;
  logic        beat_blocked;
  logic        beat_moves;
  logic        expect_first;

  assign beat_blocked = beat_valid && (pending[beat.word[0][1:0]] || pending[beat.word[1][1:0]]);
  assign none_waiting = pending == '0;
  assign beat_moves = beat_valid && !beat_blocked;

  // A symbol's beats wait while the previous symbol of the same buffer has
  // not been handed over, so one buffer never holds two open symbols. A beat
  // that finds the FIFO empty goes straight to the beat register.
  assign take_beat = !beat_blocked && !closing[write_buffer];
  assign fifo_pop = (fifo_count != '0) && take_beat;
  assign bypass = (fifo_count == '0) && wr_valid && take_beat;
  assign fifo_push = wr_valid && !bypass;
  assign next_beat = bypass ? incoming : fifo_head;

  always_ff @(posedge clk) begin
    if (fifo_pop || bypass) begin
      beat <= next_beat;
    end
  end

  // symbol_begin is registered with the beat, so both describe one symbol
  assign symbol_packet_first = beat.packet_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_buffer <= 1'b0;
      write_buffer <= 1'b0;
      expect_first <= 1'b1;
      symbol_begin <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= fifo_pop || bypass;
      symbol_begin <= (fifo_pop || bypass) && expect_first;
      if (fifo_pop || bypass) begin
        beat_valid <= 1'b1;
        beat_buffer <= write_buffer;
        expect_first <= next_beat.symbol_end;
        if (next_beat.symbol_end) begin
          write_buffer <= !write_buffer;
        end
      end else if (beat_moves) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // hand a closed buffer to the read side once its previous symbol is read
  // The handover is registered from the next ownership state, so the
  // sequencer sees a flop rather than the ownership decode.
  logic [1:0] owned_next;
  logic [1:0] closing_next;
  logic       handover_buffer_next;

  always_comb begin
    owned_next = owned;
    closing_next = closing;
    handover_buffer_next = handover_buffer;
    if (beat_moves && beat.symbol_end) begin
      closing_next[beat_buffer] = 1'b1;
    end
    if (handover) begin
      closing_next[handover_buffer] = 1'b0;
      owned_next[handover_buffer] = 1'b1;
      handover_buffer_next = !handover_buffer;
    end
    if (release_buffer) begin
      owned_next[read_buffer] = 1'b0;
    end
  end

  assign handover_next = closing_next[handover_buffer_next] && !owned_next[handover_buffer_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      owned <= '0;
      closing <= '0;
      handover_buffer <= 1'b0;
      handover <= 1'b0;
    end else begin
      owned <= owned_next;
      closing <= closing_next;
      handover_buffer <= handover_buffer_next;
      handover <= handover_next;
    end
  end

  // read pipeline to the lanes
  logic [1:0]      lane_valid_1;
  logic [1:0][1:0] lane_bank_1;
  logic [1:0]      lane_valid_2;
  logic [1:0][1:0] lane_bank_2;
  logic [1:0]      lane_valid_3;
  logic [1:0][1:0] lane_bank_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_1 <= '0;
      lane_valid_2 <= '0;
      lane_valid_3 <= '0;
    end else begin
      lane_valid_1 <= read_valid;
      lane_valid_2 <= lane_valid_1;
      lane_valid_3 <= lane_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    lane_bank_1 <= {read_word[1][1:0], read_word[0][1:0]};
    lane_bank_2 <= lane_bank_1;
    lane_bank_3 <= lane_bank_2;
  end

  // four slots, each next to its macros Ai and Bi
  tone_t [SLOTS-1:0][1:0]   slot_tone;
  logic [SLOTS-1:0][255:0]  bank_write_data;
  logic [SLOTS-1:0][1:0]    bank_clk;
  logic [SLOTS-1:0][1:0]    bank_chip_enable;
  logic [SLOTS-1:0][1:0]    bank_write_enable;
  logic [SLOTS-1:0][1:0][7:0]   bank_address;
  logic [SLOTS-1:0][1:0][255:0] bank_read_data;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [1:0]       hit;
    logic [7:0]       tone_write;
    logic [7:0][31:0] gather;
    logic [7:0]       gather_address;
    logic             gather_buffer;
    logic             gathered;
    logic             waiting;
    logic             complete;
    logic             word_end;
    logic             launch_now;
    logic [7:0]       beat_address;
    logic [7:0]       launch_address;
    logic             launch_buffer;
    logic [1:0]       read_hit;
    logic [7:0]       read_address;
    logic [1:0]       write_hit;
    logic [1:0]       chip_enable;
    logic [1:0]       write_enable;
    logic [1:0][7:0]  address;
    logic [1:0]       select_1;
    logic [1:0][2:0]  place_1;
    logic             buffer_1;
    logic [1:0]       select_2;
    logic [1:0][2:0]  place_2;
    logic             buffer_2;
    logic [7:0][31:0] selected_word;
    tone_t [1:0]      tone;
    logic             data_enable;
    logic             data_clk;

    // gather the tones of one word
    assign hit[0] = beat_moves && (beat.word[0][1:0] == 2'(i));
    assign hit[1] = beat_moves && (beat.word[1][1:0] == 2'(i));

    for (genvar u = 0; u < 8; u++) begin : g_place
      assign tone_write[u] = (hit[0] && (beat.place[0] == 3'(u))) || (hit[1] && (beat.place[1] == 3'(u)));
    end

    // A flush at symbol end catches words whose last tone never came.
    assign complete = (hit[0] && beat.word_last[0])
                   || (hit[1] && beat.word_last[1])
                   || (beat_moves && beat.symbol_end && (hit != 2'b00 || (gathered && !waiting)));

    // Launch a word in the cycle of its last tone, so that the next symbol's
    // first beat can use the slot in the cycle after. This is done only while
    // no slot waits, when the beat always moves, to keep beat_moves off the
    // launch. Other words are launched from the waiting state.
    assign word_end = ((beat.word[0][1:0] == 2'(i)) && (beat.word_last[0] || beat.symbol_end))
                   || ((beat.word[1][1:0] == 2'(i)) && (beat.word_last[1] || beat.symbol_end));
    assign launch_now = beat_valid && none_waiting && word_end && !owned[beat_buffer];
    assign launch[i] = (waiting && !owned[gather_buffer]) || launch_now;
    assign gathered_slot[i] = gathered;
    assign pending[i] = waiting;

    always_ff @(posedge clk) begin
      if (reset) begin
        gathered <= 1'b0;
        waiting <= 1'b0;
      end else if (launch[i]) begin
        gathered <= 1'b0;
        waiting <= 1'b0;
      end else begin
        if (hit != 2'b00) begin
          gathered <= 1'b1;
        end
        if (complete) begin
          waiting <= 1'b1;
        end
      end
    end

    // slot data registers on a gated clock
    assign data_enable = reset || (hit != 2'b00) || (select_2 != 2'b00);

    dmap_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      for (int u = 0; u < 8; u++) begin
        if (tone_write[u]) begin
          if (hit[0] && (beat.place[0] == 3'(u))) begin
            gather[u] <= beat.tone[0];
          end else begin
            gather[u] <= beat.tone[1];
          end
        end
      end
      if (hit != 2'b00) begin
        gather_buffer <= beat_buffer;
        if (hit[0]) begin
          gather_address <= beat.word[0][9:2];
        end else begin
          gather_address <= beat.word[1][9:2];
        end
      end
    end

    assign bank_write_data[i] = gather;

    // macro ports, a read or a write, never both in one macro
    assign read_hit[0] = read_valid[0] && (read_word[0][1:0] == 2'(i));
    assign read_hit[1] = read_valid[1] && (read_word[1][1:0] == 2'(i));
    assign read_address = read_hit[0] ? read_word[0][9:2] : read_word[1][9:2];
    assign beat_address = (beat.word[0][1:0] == 2'(i)) ? beat.word[0][9:2] : beat.word[1][9:2];
    assign launch_address = waiting ? gather_address : beat_address;
    assign launch_buffer = waiting ? gather_buffer : beat_buffer;
    assign write_hit[0] = launch[i] && !launch_buffer;
    assign write_hit[1] = launch[i] && launch_buffer;

    for (genvar b = 0; b < 2; b++) begin : g_port
      logic port_read;

      assign port_read = (read_hit != 2'b00) && (read_buffer == 1'(b));

      always_ff @(posedge clk) begin
        if (reset) begin
          chip_enable[b] <= 1'b0;
          write_enable[b] <= 1'b0;
        end else begin
          chip_enable[b] <= port_read || write_hit[b];
          write_enable[b] <= write_hit[b];
        end
      end

      always_ff @(posedge clk) begin
        if (write_hit[b]) begin
          address[b] <= launch_address;
        end else if (port_read) begin
          address[b] <= read_address;
        end
      end

      dmap_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (chip_enable[b] || reset),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[i][b])
      );
    end

    assign bank_chip_enable[i] = chip_enable;
    assign bank_write_enable[i] = write_enable;
    assign bank_address[i] = address;

    // word select next to the macros
    always_ff @(posedge clk) begin
      if (reset) begin
        select_1 <= '0;
        select_2 <= '0;
      end else begin
        select_1 <= read_hit;
        select_2 <= select_1;
      end
    end

    // Load the selects only on a hit of this slot. Equal registers of the
    // four slots would otherwise be merged into one that drives every slot.
    always_ff @(posedge clk) begin
      if (read_hit != 2'b00) begin
        buffer_1 <= read_buffer;
      end
      if (select_1 != 2'b00) begin
        buffer_2 <= buffer_1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (read_hit[lane]) begin
          place_1[lane] <= read_place[lane];
        end
        if (select_1[lane]) begin
          place_2[lane] <= place_1[lane];
        end
      end
    end

    assign selected_word = buffer_2 ? bank_read_data[i][1] : bank_read_data[i][0];

    always_ff @(posedge data_clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (select_2[lane]) begin
          tone[lane] <= selected_word[place_2[lane]];
        end
      end
    end

    assign slot_tone[i] = tone;
  end

  // buffer A is the west column, buffer B the east column
  dmap_sram u_bank_a0 (
    .clk          (bank_clk[0][0]),
    .chip_enable  (bank_chip_enable[0][0]),
    .write_enable (bank_write_enable[0][0]),
    .address      (bank_address[0][0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0][0])
  );

  dmap_sram u_bank_a1 (
    .clk          (bank_clk[1][0]),
    .chip_enable  (bank_chip_enable[1][0]),
    .write_enable (bank_write_enable[1][0]),
    .address      (bank_address[1][0]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1][0])
  );

  dmap_sram u_bank_a2 (
    .clk          (bank_clk[2][0]),
    .chip_enable  (bank_chip_enable[2][0]),
    .write_enable (bank_write_enable[2][0]),
    .address      (bank_address[2][0]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2][0])
  );

  dmap_sram u_bank_a3 (
    .clk          (bank_clk[3][0]),
    .chip_enable  (bank_chip_enable[3][0]),
    .write_enable (bank_write_enable[3][0]),
    .address      (bank_address[3][0]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3][0])
  );

  dmap_sram u_bank_b0 (
    .clk          (bank_clk[0][1]),
    .chip_enable  (bank_chip_enable[0][1]),
    .write_enable (bank_write_enable[0][1]),
    .address      (bank_address[0][1]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0][1])
  );

  dmap_sram u_bank_b1 (
    .clk          (bank_clk[1][1]),
    .chip_enable  (bank_chip_enable[1][1]),
    .write_enable (bank_write_enable[1][1]),
    .address      (bank_address[1][1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1][1])
  );

  dmap_sram u_bank_b2 (
    .clk          (bank_clk[2][1]),
    .chip_enable  (bank_chip_enable[2][1]),
    .write_enable (bank_write_enable[2][1]),
    .address      (bank_address[2][1]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2][1])
  );

  dmap_sram u_bank_b3 (
    .clk          (bank_clk[3][1]),
    .chip_enable  (bank_chip_enable[3][1]),
    .write_enable (bank_write_enable[3][1]),
    .address      (bank_address[3][1]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3][1])
  );

  // lane select
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      read_tone[lane] <= slot_tone[lane_bank_3[lane]][lane];
    end
  end

  assign idle = (fifo_count == '0)
             && !beat_valid
             && (gathered_slot == '0)
             && (pending == '0)
             && (closing == 2'b00)
             && (owned == 2'b00)
             && (lane_valid_1 == 2'b00)
             && (lane_valid_2 == 2'b00)
             && (lane_valid_3 == 2'b00);

endmodule
