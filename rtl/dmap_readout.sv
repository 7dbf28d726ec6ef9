// Montargis-DMAP readout

module dmap_readout
  import dmap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  ru_active_t [15:0]     ru_table,
  input  logic [4:0]            nru,
  input  logic                  table_valid,
  input  logic                  wr_valid,
  input  tone_t [1:0]           wr_tone,
  input  logic [1:0][9:0]       wr_word,
  input  logic [1:0][2:0]       wr_slot,
  input  logic [1:0]            wr_word_last,
  input  logic                  wr_symbol_end,
  input  logic                  wr_packet_first,
  output logic                  wr_credit,
  output logic                  readout_idle,
  output logic                  symbol_done,
  output logic                  codewords_ended,
  output logic                  pair_split,
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [143:0]          llr_data,
  output logic [4:0]            llr_count,
  output logic [3:0]            llr_ru,
  output logic                  llr_cw_end,
  output logic [4:0]            llr_cw_pos,
  output logic                  llr_first,
  output logic                  llr_ru_last,
  output logic                  llr_sym_last
);

  // The tone buffer returns a tone four cycles after its read is issued:
  // macro address, macro data, word select, lane select.
  localparam int READ_LATENCY = 4;
  localparam int ELASTIC_DEPTH = 9;

  logic            symbol_begin;
  logic            symbol_packet_first;
  logic            handover;
  logic            handover_next;
  logic [1:0]      read_valid;
  logic [1:0][9:0] read_word;
  logic [1:0][2:0] read_place;
  logic            read_buffer;
  logic            release_buffer;
  logic [1:0][2:0] read_position;
  logic            read_frame_last;
  logic            read_window;
  logic [3:0]      read_frame_tones;
  logic [3:0]      read_entry;
  logic [3:0]      read_bits;
  logic            read_entry_last;
  logic            read_symbol_last;
  logic            read_packet_first;
  tone_t [1:0]     read_tone;
  logic            credit_return;
  logic            buffer_idle;
  logic            sequencer_idle;
  logic            deparser_idle;

  dmap_tone_buffer u_tone_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .wr_valid            (wr_valid),
    .wr_tone             (wr_tone),
    .wr_word             (wr_word),
    .wr_slot             (wr_slot),
    .wr_word_last        (wr_word_last),
    .wr_symbol_end       (wr_symbol_end),
    .wr_packet_first     (wr_packet_first),
    .wr_credit           (wr_credit),
    .symbol_begin        (symbol_begin),
    .symbol_packet_first (symbol_packet_first),
    .handover            (handover),
    .handover_next       (handover_next),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_place          (read_place),
    .read_buffer         (read_buffer),
    .release_buffer      (release_buffer),
    .read_tone           (read_tone),
    .idle                (buffer_idle)
  );

  dmap_sequencer #(
    .CREDITS (ELASTIC_DEPTH)
  ) u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .ru_table            (ru_table),
    .nru                 (nru),
    .table_valid         (table_valid),
    .symbol_begin        (symbol_begin),
    .symbol_packet_first (symbol_packet_first),
    .handover            (handover),
    .handover_next       (handover_next),
    .credit_return       (credit_return),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_place          (read_place),
    .read_buffer         (read_buffer),
    .release_buffer      (release_buffer),
    .read_position       (read_position),
    .read_frame_last     (read_frame_last),
    .read_window         (read_window),
    .read_frame_tones    (read_frame_tones),
    .read_entry          (read_entry),
    .read_bits           (read_bits),
    .read_entry_last     (read_entry_last),
    .read_symbol_last    (read_symbol_last),
    .read_packet_first   (read_packet_first),
    .pair_split          (pair_split),
    .idle                (sequencer_idle)
  );

  dmap_deparser #(
    .READ_LATENCY  (READ_LATENCY),
    .ELASTIC_DEPTH (ELASTIC_DEPTH)
  ) u_deparser (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ru_table         (ru_table),
    .nru              (nru),
    .table_valid      (table_valid),
    .tag_valid        (read_valid),
    .tag_position     (read_position),
    .tag_frame_last   (read_frame_last),
    .tag_window       (read_window),
    .tag_frame_tones  (read_frame_tones),
    .tag_entry        (read_entry),
    .tag_bits         (read_bits),
    .tag_entry_last   (read_entry_last),
    .tag_symbol_last  (read_symbol_last),
    .tag_packet_first (read_packet_first),
    .tone             (read_tone),
    .credit_return    (credit_return),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_count        (llr_count),
    .llr_ru           (llr_ru),
    .llr_cw_end       (llr_cw_end),
    .llr_cw_pos       (llr_cw_pos),
    .llr_first        (llr_first),
    .llr_ru_last      (llr_ru_last),
    .llr_sym_last     (llr_sym_last),
    .symbol_done      (symbol_done),
    .codewords_ended  (codewords_ended),
    .idle             (deparser_idle)
  );

  // register the idle flag for the input unit
  always_ff @(posedge clk) begin
    if (reset) begin
      readout_idle <= 1'b1;
    end else begin
      readout_idle <= !wr_valid && buffer_idle && sequencer_idle && deparser_idle;
    end
  end

endmodule
