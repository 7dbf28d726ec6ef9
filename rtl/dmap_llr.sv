// Montargis-DMAP LLR unit

module dmap_llr (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            valid,
  input  logic [11:0]     sample,
  input  logic [7:0]      weight,
  input  logic [2:0]      bits_per_dim,
  output logic [5:0][5:0] llr
);

  // The output is not registered here. Lane m of llr holds label bit m, and
  // the deparser registers it after its chunk select.
  localparam int STAGES = 6;
  localparam logic [13:0] MAGNITUDE_LIMIT = 14'h3FFF;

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

  // carry out of a byte, from the same prefix tree
  function automatic logic carry_out(logic [7:0] left, logic [7:0] right);
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    group_generate = left & right;
    group_propagate = left ^ right;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int n = 7; n >= span; n--) begin
        group_generate[n] = group_generate[n] | (group_propagate[n] & group_generate[n - span]);
        group_propagate[n] = group_propagate[n] & group_propagate[n - span];
      end
    end
    return group_generate[7];
  endfunction

  // three rows to two without carry propagation
  function automatic logic [47:0] compress(logic [23:0] first, logic [23:0] second, logic [23:0] third);
    logic [23:0] row_sum;
    logic [22:0] row_carry;
    row_sum = first ^ second ^ third;
    row_carry = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
    return {row_carry, 1'b0, row_sum};
  endfunction

  logic [STAGES-1:0] stage_valid;
  logic              gate_enable;
  logic              gated_clk;

  // track valid data for the clock gate
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], valid};
    end
  end

  assign gate_enable = reset || (advance && (valid || (stage_valid != '0)));

  dmap_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 1: register the sample as it comes
  logic [5:0] shape;

  // decode the bits per dimension once
  always_comb begin
    shape = '0;
    for (int s = 1; s <= 6; s++) begin
      if ((bits_per_dim == 3'(s)) || ((s == 1) && ((bits_per_dim == 3'd0) || (bits_per_dim == 3'd7)))) begin
        shape[s-1] = 1'b1;
      end
    end
  end

  logic [11:0] sample_1;
  logic [7:0]  weight_1;
  logic [5:0]  shape_1;

  always_ff @(posedge gated_clk) begin
    sample_1 <= sample;
    weight_1 <= weight;
    shape_1 <= shape;
  end

  // stage 2: clamp, level, distance to the nearest level of the opposite bit, square term

  // Clamp after sample_1 rather than ahead of it, because the deparser's
  // crossbar fills the cycle ahead of sample_1. The grid spans -1024 to
  // 1023, and the datapath below works at twice that scale.
  logic [10:0] grid_sample;
  logic [11:0] grid_offset;

  always_comb begin
    if (sample_1[11] == sample_1[10]) begin
      grid_sample = sample_1[10:0];
    end else if (sample_1[11]) begin
      grid_sample = 11'h400;
    end else begin
      grid_sample = 11'h3FF;
    end
  end

  assign grid_offset = {~grid_sample[10], grid_sample[9:0], 1'b0};

  // The metric is |D| * (d*(|D| +/- 1) -/+ r), where |D| is the level
  // distance to the nearest level of the opposite bit and r the offset of
  // the sample above its level cell. The square term needs no sample bits.
  logic [6:0]  level;
  logic [10:0] remainder;

  always_comb begin
    level = '0;
    remainder = '0;
    for (int s = 1; s <= 6; s++) begin
      if (shape_1[s-1]) begin
        level = level | 7'(grid_offset >> (12 - s));
        remainder = remainder | 11'(grid_offset & ((12'd1 << (12 - s)) - 12'd1));
      end
    end
  end

  // Read |D|*(|D|+1) or |D|*(|D|-1) from a table, indexed by the direction and |D|-1.
  function automatic logic [63:0][10:0] square_table();
    logic [63:0][10:0] table_value;
    for (int code = 0; code < 64; code++) begin
      int distance;
      distance = (code % 32) + 1;
      if (code >= 32) begin
        table_value[code] = 11'(distance * (distance + 1));
      end else begin
        table_value[code] = 11'(distance * (distance - 1));
      end
    end
    return table_value;
  endfunction

  localparam logic [63:0][10:0] SQUARE_TABLE = square_table();

  logic [5:0][5:0]  lane_distance;
  logic [5:0]       lane_toward_zero;
  logic [5:0]       lane_label;
  logic [5:0][16:0] lane_square;

  for (genvar m = 0; m < 6; m++) begin : g_decode
    localparam logic [4:0] LOW_MASK = 5'((1 << m) - 1);
    localparam logic [16:0] SQUARE_MASK = 17'((1 << (12 + m)) - 1);

    logic [4:0]  low_bits;
    logic [4:0]  index;
    logic [10:0] square;
    logic [16:0] shifted;

    assign low_bits = level[4:0] & LOW_MASK;
    assign lane_toward_zero[m] = !level[m];
    assign lane_label[m] = level[m] ^ level[m+1];
    assign index = lane_toward_zero[m] ? (~low_bits & LOW_MASK) : low_bits;
    assign square = SQUARE_TABLE[{lane_toward_zero[m], index}];

    // take |D| straight from the level bits, 2^m - low toward zero, low + 1 away
    assign lane_distance[m] = lane_toward_zero[m] ? (6'd1 << m) - {1'b0, low_bits} : {1'b0, low_bits} + 6'd1;

    always_comb begin
      shifted = '0;
      for (int s = 1; s <= 6; s++) begin
        if (shape_1[s-1]) begin
          shifted = shifted | 17'({6'd0, square} << (11 - s));
        end
      end
    end

    assign lane_square[m] = shifted & SQUARE_MASK;
  end

  logic [5:0][5:0]  distance_2;
  logic [5:0]       toward_zero_2;
  logic [5:0]       label_2;
  logic [5:0][16:0] square_2;
  logic [10:0]      remainder_2;
  logic [7:0]       weight_2;
  logic [5:0]       shape_2;

  always_ff @(posedge gated_clk) begin
    distance_2 <= lane_distance;
    toward_zero_2 <= lane_toward_zero;
    label_2 <= lane_label;
    square_2 <= lane_square;
    remainder_2 <= remainder;
    weight_2 <= weight_1;
    shape_2 <= shape_1;
  end

  // stage 3: distance times offset
  // Lane m serves only s > m, so |D| <= 2^m, the offset has at most 11-m bits
  // and the product fits in 12 bits.
  logic [5:0][11:0] lane_product;

  for (genvar m = 0; m < 6; m++) begin : g_product
    localparam logic [10:0] REMAINDER_MASK = 11'((1 << (11 - m)) - 1);

    logic [10:0]      offset;
    logic [5:0][23:0] row;
    logic [47:0]      level_1a;
    logic [47:0]      level_1b;
    logic [47:0]      level_2;
    logic [47:0]      level_3;

    assign offset = remainder_2 & REMAINDER_MASK;

    for (genvar j = 0; j < 6; j++) begin : g_row
      assign row[j] = distance_2[m][j] ? (24'(offset) << j) : 24'd0;
    end

    // sum the rows of the partial products
    assign level_1a = compress(row[0], row[1], row[2]);
    assign level_1b = compress(row[3], row[4], row[5]);
    assign level_2 = compress(level_1a[23:0], level_1a[47:24], level_1b[23:0]);
    assign level_3 = compress(level_2[23:0], level_2[47:24], level_1b[47:24]);
    assign lane_product[m] = 12'(prefix_add(level_3[23:0], level_3[47:24], 1'b0));
  end

  logic [5:0][11:0] product_3;
  logic [5:0]       toward_zero_3;
  logic [5:0]       label_3;
  logic [5:0][16:0] square_3;
  logic [7:0]       weight_3;
  logic [5:0]       shape_3;

  always_ff @(posedge gated_clk) begin
    product_3 <= lane_product;
    toward_zero_3 <= toward_zero_2;
    label_3 <= label_2;
    square_3 <= square_2;
    weight_3 <= weight_2;
    shape_3 <= shape_2;
  end

  // stage 4: metric magnitude, clipped where any weight saturates
  // The masks drop bits that are zero whenever the lane is used.
  logic [5:0][13:0] lane_magnitude;

  for (genvar m = 0; m < 6; m++) begin : g_metric
    localparam logic [13:0] MAGNITUDE_MASK = (m < 2) ? 14'h0FFF : ((m == 2) ? 14'h1FFF : 14'h3FFF);

    logic [23:0] addend;
    logic [17:0] magnitude;

    // subtract toward zero as the sum with the complement and a carry in
    assign addend = toward_zero_3[m] ? {12'hFFF, ~product_3[m]} : {12'd0, product_3[m]};
    assign magnitude = 18'(prefix_add({7'd0, square_3[m]}, addend, toward_zero_3[m]));

    always_comb begin
      if (magnitude[17:14] != 4'd0) begin
        lane_magnitude[m] = MAGNITUDE_LIMIT & MAGNITUDE_MASK;
      end else begin
        lane_magnitude[m] = magnitude[13:0] & MAGNITUDE_MASK;
      end
    end
  end

  logic [5:0][13:0] magnitude_4;
  logic [5:0]       label_4;
  logic [7:0]       weight_4;
  logic [5:0]       shape_4;

  always_ff @(posedge gated_clk) begin
    magnitude_4 <= lane_magnitude;
    label_4 <= label_3;
    weight_4 <= weight_3;
    shape_4 <= shape_3;
  end

  // stage 5: weight product with half an output step, in carry-save form
  logic [23:0] rounding;

  always_comb begin
    rounding = '0;
    for (int s = 1; s <= 6; s++) begin
      rounding[13-s] = shape_4[s-1];
    end
  end

  logic [5:0][23:0] lane_sum;
  logic [5:0][23:0] lane_carry;

  for (genvar m = 0; m < 6; m++) begin : g_weight
    logic [7:0][23:0] row;
    logic [47:0]      level_1a;
    logic [47:0]      level_1b;
    logic [47:0]      level_1c;
    logic [47:0]      level_2a;
    logic [47:0]      level_2b;
    logic [47:0]      level_3;
    logic [47:0]      level_4;

    for (genvar j = 0; j < 8; j++) begin : g_row
      assign row[j] = weight_4[j] ? (24'(magnitude_4[m]) << j) : 24'd0;
    end

    assign level_1a = compress(row[0], row[1], row[2]);
    assign level_1b = compress(row[3], row[4], row[5]);
    assign level_1c = compress(row[6], row[7], rounding);
    assign level_2a = compress(level_1a[23:0], level_1a[47:24], level_1b[23:0]);
    assign level_2b = compress(level_1b[47:24], level_1c[23:0], level_1c[47:24]);
    assign level_3 = compress(level_2a[23:0], level_2a[47:24], level_2b[23:0]);
    assign level_4 = compress(level_3[23:0], level_3[47:24], level_2b[47:24]);
    assign lane_sum[m] = level_4[23:0];
    assign lane_carry[m] = level_4[47:24];
  end

  // The scaling shifts by at least 8 bits, so the low byte of the two rows is
  // kept only as its carry.
  logic [5:0] lane_low_carry;

  for (genvar m = 0; m < 6; m++) begin : g_low
    assign lane_low_carry[m] = carry_out(lane_sum[m][7:0], lane_carry[m][7:0]);
  end

  logic [5:0][13:0] sum_5;
  logic [5:0][13:0] carry_5;
  logic [5:0]       low_carry_5;
  logic [5:0]       label_5;
  logic [5:0]       shape_5;

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 6; m++) begin
      sum_5[m] <= lane_sum[m][21:8];
      carry_5[m] <= lane_carry[m][21:8];
    end
    low_carry_5 <= lane_low_carry;
    label_5 <= label_4;
    shape_5 <= shape_4;
  end

  // stage 6: resolve the sum, keeping only the bits that the scaling can reach
  // The result saturates at 31, so bits 17:8 and an overflow flag above them are enough.
  logic [5:0][9:0]  window_6;
  logic [5:0]       overflow_6;
  logic [5:0]       label_6;
  logic [5:0]       shape_6;
  logic [5:0][13:0] rounded;

  for (genvar m = 0; m < 6; m++) begin : g_round
    assign rounded[m] = 14'(prefix_add({10'd0, sum_5[m]}, {10'd0, carry_5[m]}, low_carry_5[m]));
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 6; m++) begin
      window_6[m] <= rounded[m][9:0];
      overflow_6[m] <= rounded[m][13:10] != 4'd0;
    end
    label_6 <= label_5;
    shape_6 <= shape_5;
  end

  // scale, saturate and sign
  for (genvar m = 0; m < 6; m++) begin : g_scale
    logic [4:0] scaled;
    logic       saturated;
    logic [4:0] limited;

    always_comb begin
      scaled = '0;
      saturated = overflow_6[m];
      for (int s = 1; s <= 6; s++) begin
        if (shape_6[s-1]) begin
          scaled = scaled | 5'(window_6[m] >> (6 - s));
          saturated = saturated | ((window_6[m] >> (11 - s)) != 10'd0);
        end
      end
    end

    assign limited = saturated ? 5'd31 : scaled;
    assign llr[m] = label_6[m] ? -{1'b0, limited} : {1'b0, limited};
  end

endmodule
