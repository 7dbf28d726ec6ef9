// Active RU table

module dmap_table
  import dmap_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     take,
  input  ru_entry_t [ENTRIES-1:0]  offered_table,
  input  logic [4:0]               offered_nru,
  output ru_active_t [ENTRIES-1:0] ru_table,
  output logic [4:0]               nru,
  output logic                     table_valid,
  output logic                     table_err,
  output logic                     table_busy
);

  localparam int MAX_NSD = 3920;

  // copy the offered table
  always_ff @(posedge clk) begin
    if (take) begin
      nru <= offered_nru;
      for (int e = 0; e < ENTRIES; e++) begin
        ru_table[e].cfg <= offered_table[e];
      end
    end
  end

  // fetch one entry a cycle with a one-hot pointer
  logic [ENTRIES-1:0] fetch_select;
  logic [4:0]  fetch_index;
  logic        fetching;
  logic        step_valid;
  logic [3:0]  step_index;
  logic        step_used;
  logic [11:0] step_nsd;
  logic [9:0]  step_words;
  logic        step_two;
  logic        step_shared;
  logic [3:0]  step_bits;
  ru_entry_t   fetched;

  assign fetching = table_busy && !fetch_index[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= fetching;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fetch_index <= 5'd0;
      fetch_select <= ENTRIES'(1);
    end else if (fetching) begin
      fetch_index <= fetch_index + 5'd1;
      fetch_select <= fetch_select << 1;
    end
  end

  always_comb begin
    fetched = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fetched = fetched | (fetch_select[e] ? ru_table[e].cfg : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fetching) begin
      step_index <= fetch_index[3:0];
      step_used <= fetch_index < nru;
      step_nsd <= fetched.nsd;
      step_words <= 10'((13'(fetched.nsd) + 13'd7) >> 3);
      step_two <= fetched.two_stream;
      step_shared <= fetched.shared;
      step_bits <= fetched.bits;
    end
  end

  // check the entry and place its range
  logic        bits_ok;
  logic        nsd_ok;
  logic        shared_ok;
  logic [14:0] next_base;
  logic [9:0]  range_base;
  logic [9:0]  range_words;
  logic        previous_plain;
  logic        bad;

  always_comb begin
    case (step_bits)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12: bits_ok = 1'b1;
      default: bits_ok = 1'b0;
    endcase
  end

  assign nsd_ok = step_nsd != 12'd0 && !step_nsd[0] && step_nsd <= 12'(MAX_NSD);
  assign shared_ok = step_index != 4'd0 && previous_plain;

  always_ff @(posedge clk) begin
    if (take) begin
      next_base <= 15'd0;
      previous_plain <= 1'b0;
      bad <= 1'b0;
    end else if (step_valid && step_used) begin
      if (step_shared) begin
        next_base <= next_base + 15'(range_words);
        previous_plain <= 1'b0;
      end else begin
        next_base <= next_base + (step_two ? 15'({step_words, 1'b0}) : 15'(step_words));
        range_base <= next_base[9:0];
        range_words <= step_words;
        previous_plain <= !step_two;
      end
      if (!bits_ok || !nsd_ok || (step_shared && !shared_ok)) begin
        bad <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_used) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (step_index == 4'(e)) begin
          ru_table[e].base <= step_shared ? range_base : next_base[9:0];
          ru_table[e].range_two <= step_two || step_shared;
          ru_table[e].position <= step_shared;
        end
        if (step_shared && step_index == 4'(e + 1)) begin
          ru_table[e].range_two <= 1'b1;
        end
      end
    end
  end

  // finish the check
  logic finished;

  assign finished = table_busy && !fetching && !step_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
      table_valid <= 1'b0;
      table_err <= 1'b0;
    end else if (take) begin
      table_busy <= 1'b1;
      table_valid <= 1'b0;
      table_err <= 1'b0;
    end else if (finished) begin
      table_busy <= 1'b0;
      table_valid <= !bad && nru != 5'd0 && nru <= 5'(ENTRIES) && next_base <= 15'(WORDS);
      table_err <= bad || nru == 5'd0 || nru > 5'(ENTRIES) || next_base > 15'(WORDS);
    end
  end

endmodule
