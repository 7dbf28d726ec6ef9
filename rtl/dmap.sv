// Montargis-DMAP top

module dmap
  import dmap_pkg::*;
(
  // clocks, resets and scan
  input  logic                  clk_core,
  input  logic                  clk_fab,
  // rst_core_n feeds both the core's synchronizer and the asynchronous clears
  // of the fab side's reset synchronizer, so the mixed use is waived.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  rst_fab_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // detector
  input  logic                  det_valid,
  output logic                  det_ready,
  input  logic [12*LANES-1:0]   det_i,
  input  logic [12*LANES-1:0]   det_q,
  input  logic [8*LANES-1:0]    det_weight,
  input  logic [LANES-1:0]      det_stream,
  input  logic [12*LANES-1:0]   det_tone,
  input  logic                  det_sop,
  input  logic                  det_eos,

  // pilot tracker
  input  logic                  pil_valid,
  output logic                  pil_ready,
  input  logic                  pil_first,
  input  logic [11:0]           pil_phase,
  input  logic [15:0]           pil_slope,

  // LDPC decoders
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [143:0]          llr_data,
  output logic [4:0]            llr_count,
  output logic [3:0]            llr_ru,
  output logic                  llr_cw_end,
  output logic [4:0]            llr_cw_pos,
  output logic                  llr_first,
  output logic                  llr_ru_last,
  output logic                  llr_sym_last,

  // AHB-Lite, own slot
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  input  logic                  ahb_hsel,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // AHB-Lite, slots 1 and 2
  input  logic [1:0]            ahbn_hsel,
  output logic [63:0]           ahbn_hrdata,
  output logic [1:0]            ahbn_hreadyout,
  output logic [1:0]            ahbn_hresp,

  // AHB-Lite, to the instance below
  output logic [11:0]           ahbs_haddr,
  output logic [1:0]            ahbs_htrans,
  output logic                  ahbs_hwrite,
  output logic [2:0]            ahbs_hsize,
  output logic [31:0]           ahbs_hwdata,
  output logic                  ahbs_hready,
  output logic [2:0]            ahbs_hsel,
  input  logic [95:0]           ahbs_hrdata,
  input  logic [2:0]            ahbs_hreadyout,
  input  logic [2:0]            ahbs_hresp
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // synchronize the core reset on both edges
  logic core_active_sync;
  logic core_active_late;
  logic ports_open;
  logic core_reset;
  logic fab_reset;

  dmap_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_active_sync)
  );

  always_ff @(posedge clk_core) begin
    core_active_late <= core_active_sync;
  end

  // Close the handshake ports with the second stage and hold the logic in
  // reset while the second and third stages are both low. The ports then
  // change only at clk_core edges, close one edge before the logic enters
  // reset and open with its release.
  assign ports_open = core_active_sync;
  assign core_reset = scan_mode ? !rst_core_n : !(core_active_sync || core_active_late);
  assign fab_reset = !rst_fab_n;

  // connect the registers
  ru_entry_t [ENTRIES-1:0] offered_table;
  logic [4:0]              offered_nru;
  logic                    commit_write;
  logic                    commit_pending;
  logic                    commit_done;
  logic [5:0]              fab_status;
  logic [31:0]             fab_count;

  dmap_regs u_regs (
    .clk            (clk_fab),
    .reset          (fab_reset),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hsel       (ahb_hsel),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahbn_hsel      (ahbn_hsel),
    .ahbn_hrdata    (ahbn_hrdata),
    .ahbn_hreadyout (ahbn_hreadyout),
    .ahbn_hresp     (ahbn_hresp),
    .ahbs_haddr     (ahbs_haddr),
    .ahbs_htrans    (ahbs_htrans),
    .ahbs_hwrite    (ahbs_hwrite),
    .ahbs_hsize     (ahbs_hsize),
    .ahbs_hwdata    (ahbs_hwdata),
    .ahbs_hready    (ahbs_hready),
    .ahbs_hsel      (ahbs_hsel),
    .ahbs_hrdata    (ahbs_hrdata),
    .ahbs_hreadyout (ahbs_hreadyout),
    .ahbs_hresp     (ahbs_hresp),
    .offered_table  (offered_table),
    .offered_nru    (offered_nru),
    .commit_write   (commit_write),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .core_status    (fab_status),
    .count          (fab_count)
  );

  // cross the clock domains
  logic take;
  logic commit_request;
  logic table_valid;
  logic table_err;
  logic table_busy;
  logic error_pilot_missing;
  logic error_pilot_extra;
  logic error_tone;
  logic error_stream;
  logic symbol_done;
  logic pair_split;

  dmap_crossing u_crossing (
    .clk_core            (clk_core),
    .clk_fab             (clk_fab),
    .rst_core_n          (rst_core_n),
    .scan_mode           (scan_mode),
    .core_reset          (core_reset),
    .fab_reset           (fab_reset),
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
    .error_pilot_missing (error_pilot_missing),
    .error_pilot_extra   (error_pilot_extra),
    .error_tone          (error_tone),
    .error_stream        (error_stream),
    .symbol_done         (symbol_done),
    .pair_split          (pair_split)
  );

  // keep the active table
  ru_active_t [ENTRIES-1:0] ru_table;
  logic [4:0]               nru;

  dmap_table u_table (
    .clk           (clk_core),
    .reset         (core_reset),
    .take          (take),
    .offered_table (offered_table),
    .offered_nru   (offered_nru),
    .ru_table      (ru_table),
    .nru           (nru),
    .table_valid   (table_valid),
    .table_err     (table_err),
    .table_busy    (table_busy)
  );

  // take detector and pilot beats
  logic                    input_det_valid;
  logic                    input_pil_valid;
  logic                    input_det_ready;
  logic                    input_pil_ready;
  logic                    readout_idle;
  logic                    codewords_ended;
  logic                    symbol_drop;
  logic                    rot_valid;
  logic [LANES-1:0][11:0]  rot_i;
  logic [LANES-1:0][11:0]  rot_q;
  logic [LANES-1:0][7:0]   rot_weight;
  logic [LANES-1:0][11:0]  rot_tone;
  logic [11:0]             rot_phase;
  logic [15:0]             rot_slope;
  logic                    wr_valid;
  tone_t [LANES-1:0]       wr_tone;
  logic [LANES-1:0][9:0]   wr_word;
  logic [LANES-1:0][2:0]   wr_slot;
  logic [LANES-1:0]        wr_word_last;
  logic                    wr_symbol_end;
  logic                    wr_packet_first;
  logic                    wr_credit;

  // Gate the valid inputs as well as the ready outputs, so that the input unit
  // counts exactly the transfers seen at the ports while they are closed.
  assign input_det_valid = det_valid && ports_open;
  assign input_pil_valid = pil_valid && ports_open;

  dmap_input u_input (
    .clk                 (clk_core),
    .reset               (core_reset),
    .ports_open          (ports_open),
    .det_valid           (input_det_valid),
    .det_ready           (input_det_ready),
    .det_i               (det_i),
    .det_q               (det_q),
    .det_weight          (det_weight),
    .det_stream          (det_stream),
    .det_tone            (det_tone),
    .det_sop             (det_sop),
    .det_eos             (det_eos),
    .pil_valid           (input_pil_valid),
    .pil_ready           (input_pil_ready),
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

  // no transfer while the core is in reset
  assign det_ready = input_det_ready;
  assign pil_ready = input_pil_ready && ports_open;

  // derotate each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dmap_derotator u_derotator (
      .clk       (clk_core),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (rot_valid),
      .in_i      (rot_i[lane]),
      .in_q      (rot_q[lane]),
      .in_weight (rot_weight[lane]),
      .in_tone   (rot_tone[lane]),
      .in_phase  (rot_phase),
      .in_slope  (rot_slope),
      .out_tone  (wr_tone[lane])
    );
  end

  // buffer, sequence and deparse
  logic readout_llr_valid;

  // Give the readout its own copy of the core reset, one cycle later, so that its
  // large fanout starts from a register of its own. A symbol cut off by a packet
  // start is dropped by one cycle of this reset. Scan mode takes the pin, as the
  // rest of the core does.
  logic readout_reset_q;
  logic readout_reset;
  logic readout_llr_ready;

  always_ff @(posedge clk_core) begin
    readout_reset_q <= core_reset || symbol_drop;
  end

  assign readout_reset = scan_mode ? !rst_core_n : readout_reset_q;
  assign readout_llr_ready = llr_ready && ports_open;

  dmap_readout u_readout (
    .clk             (clk_core),
    .reset           (readout_reset),
    .scan_en         (scan_en),
    .ru_table        (ru_table),
    .nru             (nru),
    .table_valid     (table_valid),
    .wr_valid        (wr_valid),
    .wr_tone         (wr_tone),
    .wr_word         (wr_word),
    .wr_slot         (wr_slot),
    .wr_word_last    (wr_word_last),
    .wr_symbol_end   (wr_symbol_end),
    .wr_packet_first (wr_packet_first),
    .wr_credit       (wr_credit),
    .readout_idle    (readout_idle),
    .symbol_done     (symbol_done),
    .codewords_ended (codewords_ended),
    .pair_split      (pair_split),
    .llr_valid       (readout_llr_valid),
    .llr_ready       (readout_llr_ready),
    .llr_data        (llr_data),
    .llr_count       (llr_count),
    .llr_ru          (llr_ru),
    .llr_cw_end      (llr_cw_end),
    .llr_cw_pos      (llr_cw_pos),
    .llr_first       (llr_first),
    .llr_ru_last     (llr_ru_last),
    .llr_sym_last    (llr_sym_last)
  );

  assign llr_valid = readout_llr_valid && ports_open;

endmodule
