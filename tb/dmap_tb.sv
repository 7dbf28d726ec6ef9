// Montargis-DMAP block testbench
`timescale 1ns/1ps
module dmap_tb;

  localparam int DET_LINES = 1 << 17;
  localparam int LLR_LINES = 1 << 17;
  localparam int PIL_LINES = 8192;
  localparam int CONFIG_LINES = 1024;
  localparam int CASES = 32;
  localparam int SYMBOLS = 4096;
  localparam int OPS = 64;

  localparam realtime CORE_SKEW = 0.1;
  localparam realtime FAB_SKEW = 0.2;
  localparam realtime RESET_SKEW = 0.3;
  localparam realtime RESET_LEAD = 0.005;
  localparam realtime FAB_RESET_MID = 1.6;

  localparam int IDLE_COMMIT_FAB_CYCLES = 16;
  localparam int SOP_COMMIT_FAB_CYCLES = 8;
  localparam int DRAIN_MARGIN = 32;
  localparam int CLOCK_PHASES = 5;
  localparam int CUT_BEATS = 1000;
  localparam int SHORT_CUT_BEATS = 24;
  localparam int PRESENT_DELAY = 30;
  localparam int PLAN_STEPS = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_NRU = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_TABLE = 12'h100;
  localparam logic [11:0] ADDRESS_CW_15 = 12'h1F4;
  localparam logic [11:0] ADDRESS_ADJ_15 = 12'h1F8;

  localparam int COMMIT_PENDING = 0;
  localparam int COMMIT_DONE = 1;
  localparam int TABLE_VALID = 2;
  localparam int TABLE_ERR = 3;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  // ports of the block
  logic          clk_core;
  logic          clk_fab;
  logic          rst_core_n;
  logic          rst_fab_n;
  logic          scan_en;
  logic          scan_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          det_valid;
  logic          det_ready;
  logic [23:0]   det_i;
  logic [23:0]   det_q;
  logic [15:0]   det_weight;
  logic [1:0]    det_stream;
  logic [23:0]   det_tone;
  logic          det_sop;
  logic          det_eos;
  logic          pil_valid;
  logic          pil_ready;
  logic          pil_first;
  logic [11:0]   pil_phase;
  logic [15:0]   pil_slope;
  logic          llr_valid;
  logic          llr_ready;
  logic [143:0]  llr_data;
  logic [4:0]    llr_count;
  logic [3:0]    llr_ru;
  logic          llr_cw_end;
  logic [4:0]    llr_cw_pos;
  logic          llr_first;
  logic          llr_ru_last;
  logic          llr_sym_last;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hsel;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [1:0]    ahbn_hsel;
  logic [63:0]   ahbn_hrdata;
  logic [1:0]    ahbn_hreadyout;
  logic [1:0]    ahbn_hresp;
  logic [11:0]   ahbs_haddr;
  logic [1:0]    ahbs_htrans;
  logic          ahbs_hwrite;
  logic [2:0]    ahbs_hsize;
  logic [31:0]   ahbs_hwdata;
  logic          ahbs_hready;
  logic [2:0]    ahbs_hsel;
  logic [95:0]   ahbs_hrdata;
  logic [2:0]    ahbs_hreadyout;
  logic [2:0]    ahbs_hresp;

  dmap dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_i          (det_i),
    .det_q          (det_q),
    .det_weight     (det_weight),
    .det_stream     (det_stream),
    .det_tone       (det_tone),
    .det_sop        (det_sop),
    .det_eos        (det_eos),
    .pil_valid      (pil_valid),
    .pil_ready      (pil_ready),
    .pil_first      (pil_first),
    .pil_phase      (pil_phase),
    .pil_slope      (pil_slope),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_count      (llr_count),
    .llr_ru         (llr_ru),
    .llr_cw_end     (llr_cw_end),
    .llr_cw_pos     (llr_cw_pos),
    .llr_first      (llr_first),
    .llr_ru_last    (llr_ru_last),
    .llr_sym_last   (llr_sym_last),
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
    .ahbs_hresp     (ahbs_hresp)
  );

  // bench state
  string       test_name;
  string       load_name;
  int          load_id;
  int          load_requests;
  int          load_completions;
  bit          run_started;
  bit          run_known;
  bit          run_done;
  real         period_ns;
  int          errors;
  int unsigned core_cycle;
  int          ahb_monitor_errors;
  int          ahb_monitor_transfers;
  int          ahb_monitor_error_responses;

  // vectors of every loaded case, one after the other
  logic [47:0]  config_mem [CONFIG_LINES];
  logic [95:0]  det_mem [DET_LINES];
  logic [31:0]  pil_mem [PIL_LINES];
  logic [167:0] llr_mem [LLR_LINES];
  logic [31:0]  meta_buffer [7];
  int           det_cycle [DET_LINES];
  int           llr_cycle [LLR_LINES];
  int           config_total;
  int           det_total;
  int           pil_total;
  int           llr_total;

  string        case_name [CASES];
  int           case_config_start [CASES];
  int           case_config_end [CASES];
  int           case_det_start [CASES];
  int           case_det_end [CASES];
  int           case_pil_start [CASES];
  int           case_pil_end [CASES];
  int           case_llr_start [CASES];
  int           case_llr_end [CASES];
  logic [31:0]  case_meta [CASES][7];
  int           cases_loaded;

  // symbols of one case, found from det_eos and llr_sym_last
  int           symbol_count;
  int           symbol_det_first [SYMBOLS];
  int           symbol_det_last [SYMBOLS];
  int           symbol_llr_first [SYMBOLS];
  int           symbol_llr_last [SYMBOLS];

  // detector and pilot streams
  int           det_accepted;
  int           det_offset;
  int           det_limit;
  int           det_gap_percent;
  int           det_stray;
  int           pil_accepted;
  int           pil_offset;
  int           pil_limit;
  int           pil_gap_percent;
  int           det_sop_at;
  int           det_pause;
  bit           det_waiting;
  int           det_offered_at;

  // Plans of segments [from, to) of the vectors, which the streams follow
  // in turn. A detector segment also names the beat that it marks as a
  // packet start and the cycles for which its first beat is held back.
  int           det_plan_from [PLAN_STEPS];
  int           det_plan_to [PLAN_STEPS];
  int           det_plan_sop [PLAN_STEPS];
  int           det_plan_pause [PLAN_STEPS];
  int           det_plan_steps;
  int           det_plan_step;
  int           segment_first_cycle [PLAN_STEPS];
  int           segment_first_offer [PLAN_STEPS];
  int           segment_last_cycle [PLAN_STEPS];
  int           pil_plan_from [PLAN_STEPS];
  int           pil_plan_to [PLAN_STEPS];
  int           pil_plan_steps;
  int           pil_plan_step;
  int           llr_plan_from [PLAN_STEPS];
  int           llr_plan_to [PLAN_STEPS];
  int           llr_plan_steps;
  int           llr_plan_step;
  int           llr_segment_last_cycle [PLAN_STEPS];
  logic [2:0]   outputs_at_reset;

  // core reset synchronizer as the ports see it, bit 0 taking the pin
  logic [2:0]   core_sync;
  int           core_sync_edges;
  bit           core_logic_reset;
  realtime      core_edge_time;
  realtime      reset_pin_time;
  int           reset_beats;
  int           reset_pilots;
  int           reset_llr_beats;

  // LLR stream
  int           llr_accepted;
  int           llr_offset;
  int           ready_mode;
  int           ready_percent;
  int           ready_run;
  int           llr_stall_cycles;
  bit           llr_held;
  logic [161:0] llr_held_value;
  string        llr_note;

  // AHB-Lite master
  typedef struct packed {
    logic [1:0]  trans;
    logic [1:0]  slot;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  expect_response;
    logic [31:0] expect_rdata;
    logic [31:0] rdata_mask;
  } transfer_t;

  transfer_t    op_list [OPS];
  logic [31:0]  op_rdata [OPS];
  logic         op_resp [OPS];
  realtime      op_address_time [OPS];
  int           ops;
  bit           ahb_engine_active;
  int           ahb_requests;
  int           ahb_completions;
  bit           ahb_release_fab_reset;
  int           fab_reset_pulses;
  logic [2:0]   data_select;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;
  logic         sampled_hready;
  logic         sampled_hresp;
  logic [31:0]  sampled_hrdata;

  // instance below: slots 0 and 1 of its north edge
  bit           below_pending [2];
  int           below_remaining [2];
  logic         below_write [2];
  logic [11:0]  below_address [2];

  // bus decoder of the system around the block
  assign ahb_hready = data_select[0] ? ahb_hreadyout :
                      data_select[1] ? ahbn_hreadyout[0] :
                      data_select[2] ? ahbn_hreadyout[1] : 1'b1;
  assign bus_hresp = data_select[0] ? ahb_hresp :
                     data_select[1] ? ahbn_hresp[0] :
                     data_select[2] ? ahbn_hresp[1] : 1'b0;
  assign bus_hrdata = data_select[0] ? ahb_hrdata :
                      data_select[1] ? ahbn_hrdata[31:0] :
                      data_select[2] ? ahbn_hrdata[63:32] : 32'h0;

  dmap_tb_ahb_monitor ahb_monitor (
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_hready      (ahb_hready),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_haddr       (ahb_haddr),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .errors          (ahb_monitor_errors),
    .transfers       (ahb_monitor_transfers),
    .error_responses (ahb_monitor_error_responses)
  );

  // reporting

  function automatic void error(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "stopped");
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ahb_monitor_errors;
    $display("run %s: %0d core cycles, %0d AHB transfers, %0d AHB error responses",
             test_name, core_cycle, ahb_monitor_transfers, ahb_monitor_error_responses);
    $display("FIGURE cycles %0d", core_cycle);
    if (total != 0) begin
      $display("%0d bench errors, %0d protocol errors", errors, ahb_monitor_errors);
      $display("BENCH FAIL");
      $fatal(1, "checks failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // clocks

  initial begin : core_clock
    realtime high;
    realtime low;
    period_ns = 0.892857;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, using %0.6f ns", period_ns);
    high = period_ns / 2.0;
    low = period_ns - high;
    clk_core = 1'b0;
    forever begin
      #(low);
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // Start clk_fab at an odd phase so that its edges drift across clk_core.
  initial begin : fab_clock
    clk_fab = 1'b0;
    #(0.37);
    forever begin
      #(1.25) clk_fab = 1'b1;
      #(1.25) clk_fab = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  initial begin : watchdog
    realtime limit;
    limit = 300_000.0;
    #(limit);
    fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
  end

  // initial values, so that no bench variable starts random

  initial begin : defaults
    $timeformat(-9, 3, " ns", 0);
    load_requests = 0;
    load_completions = 0;
    load_id = 0;
    run_started = 1'b0;
    run_known = 1'b0;
    run_done = 1'b0;
    errors = 0;
    core_cycle = 0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    det_valid = 1'b0;
    det_i = '0;
    det_q = '0;
    det_weight = '0;
    det_stream = '0;
    det_tone = '0;
    det_sop = 1'b0;
    det_eos = 1'b0;
    pil_valid = 1'b0;
    pil_first = 1'b0;
    pil_phase = '0;
    pil_slope = '0;
    llr_ready = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hsel = 1'b0;
    ahbn_hsel = '0;
    ahbs_hrdata = '0;
    ahbs_hreadyout = 3'b111;
    ahbs_hresp = '0;
    config_total = 0;
    det_total = 0;
    pil_total = 0;
    llr_total = 0;
    cases_loaded = 0;
    symbol_count = 0;
    det_accepted = 0;
    det_offset = 0;
    det_limit = 0;
    det_gap_percent = 0;
    det_stray = 0;
    pil_accepted = 0;
    pil_offset = 0;
    pil_limit = 0;
    pil_gap_percent = 0;
    det_sop_at = -1;
    det_pause = 0;
    det_waiting = 1'b0;
    det_offered_at = 0;
    det_plan_steps = 0;
    det_plan_step = 0;
    pil_plan_steps = 0;
    pil_plan_step = 0;
    llr_plan_steps = 0;
    llr_plan_step = 0;
    outputs_at_reset = '0;
    core_sync = 3'b000;
    core_sync_edges = 0;
    core_logic_reset = 1'b0;
    core_edge_time = 0.0;
    reset_pin_time = -1.0;
    reset_beats = 0;
    reset_pilots = 0;
    reset_llr_beats = 0;
    llr_accepted = 0;
    llr_offset = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_run = 0;
    llr_stall_cycles = 0;
    llr_held = 1'b0;
    llr_held_value = '0;
    llr_note = "";
    ops = 0;
    ahb_engine_active = 1'b0;
    ahb_requests = 0;
    ahb_completions = 0;
    ahb_release_fab_reset = 1'b0;
    fab_reset_pulses = 0;
    data_select = '0;
    sampled_hready = 1'b1;
    sampled_hresp = 1'b0;
    sampled_hrdata = '0;
    for (int k = 0; k < 2; k++) begin
      below_pending[k] = 1'b0;
      below_remaining[k] = 0;
      below_write[k] = 1'b0;
      below_address[k] = '0;
    end
  end

  // vectors

  function automatic void load_case(input string name, output int id);
    string folder;
    int    lines;
    folder = {"tests/cases/", name, "/"};
    if (cases_loaded == CASES) fatal("too many cases");
    id = cases_loaded;
    cases_loaded = cases_loaded + 1;
    case_name[id] = name;

    // read the sizes
    for (int k = 0; k < 7; k++) meta_buffer[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_buffer);
    for (int k = 0; k < 7; k++) begin
      if (meta_buffer[k] === 32'hFFFF_FFFF) fatal($sformatf("%smeta.hex has no line %0d", folder, k));
      case_meta[id][k] = meta_buffer[k];
    end
    if (meta_buffer[1] == 0 || meta_buffer[3] == 0) fatal($sformatf("case %s is empty", name));

    // append each file to its stream
    lines = int'(meta_buffer[0]);
    if (config_total + lines > CONFIG_LINES) fatal("config stream full");
    case_config_start[id] = config_total;
    config_mem[config_total + lines - 1] = '1;
    $readmemh({folder, "config.hex"}, config_mem, config_total, config_total + lines - 1);
    if (config_mem[config_total + lines - 1][47:44] != 0) fatal($sformatf("%sconfig.hex is short", folder));
    config_total = config_total + lines;
    case_config_end[id] = config_total;

    lines = int'(meta_buffer[1]);
    if (det_total + lines > DET_LINES) fatal("det stream full");
    case_det_start[id] = det_total;
    det_mem[det_total + lines - 1] = '1;
    $readmemh({folder, "det.hex"}, det_mem, det_total, det_total + lines - 1);
    if (det_mem[det_total + lines - 1][95:92] != 0) fatal($sformatf("%sdet.hex is short", folder));
    det_total = det_total + lines;
    case_det_end[id] = det_total;

    lines = int'(meta_buffer[2]);
    if (pil_total + lines > PIL_LINES) fatal("pil stream full");
    case_pil_start[id] = pil_total;
    if (lines > 0) begin
      pil_mem[pil_total + lines - 1] = '1;
      $readmemh({folder, "pil.hex"}, pil_mem, pil_total, pil_total + lines - 1);
      if (pil_mem[pil_total + lines - 1][31:29] != 0) fatal($sformatf("%spil.hex is short", folder));
    end
    pil_total = pil_total + lines;
    case_pil_end[id] = pil_total;

    lines = int'(meta_buffer[3]);
    if (llr_total + lines > LLR_LINES) fatal("llr stream full");
    case_llr_start[id] = llr_total;
    llr_mem[llr_total + lines - 1] = '1;
    $readmemh({folder, "llr.hex"}, llr_mem, llr_total, llr_total + lines - 1);
    if (llr_mem[llr_total + lines - 1][167:163] != 0) fatal($sformatf("%sllr.hex is short", folder));
    llr_total = llr_total + lines;
    case_llr_end[id] = llr_total;

    $display("case %s: %0d register writes, %0d beats, %0d pilots, %0d LLR beats, %0d symbols, status 0x%0h, splits %0d",
             name, meta_buffer[0], meta_buffer[1], meta_buffer[2], meta_buffer[3],
             meta_buffer[5], meta_buffer[4], meta_buffer[6]);
  endfunction

  // Find the symbols of a case: det_eos ends one on the input side and
  // llr_sym_last on the output side, in the same order.
  function automatic void find_symbols(input int id);
    int first;
    int count;
    count = 0;
    first = case_det_start[id];
    for (int index = case_det_start[id]; index < case_det_end[id]; index++) begin
      if (det_mem[index][91]) begin
        if (count == SYMBOLS) fatal("too many symbols");
        symbol_det_first[count] = first;
        symbol_det_last[count] = index;
        count = count + 1;
        first = index + 1;
      end
    end
    symbol_count = count;
    count = 0;
    first = case_llr_start[id];
    for (int index = case_llr_start[id]; index < case_llr_end[id]; index++) begin
      if (llr_mem[index][161]) begin
        if (count < symbol_count) begin
          symbol_llr_first[count] = first;
          symbol_llr_last[count] = index;
        end
        count = count + 1;
        first = index + 1;
      end
    end
    if (count != symbol_count)
      error($sformatf("case %s: %0d symbols in det.hex but %0d in llr.hex", case_name[id], symbol_count, count));
  endfunction

  // detector and pilot drivers

  initial begin : det_driver
    int         index;
    logic [95:0] beat;
    forever begin
      @(posedge clk_core);
      #(CORE_SKEW);
      index = det_accepted + det_offset;
      if (det_stray > 0) begin
        det_valid = 1'b1;
        det_i = 24'($urandom);
        det_q = 24'($urandom);
        det_weight = 16'($urandom);
        det_tone = 24'($urandom);
        det_stream = 2'($urandom);
        det_sop = 1'b0;
        det_eos = 1'b0;
      end else if (index < det_limit && det_pause == 0 && (det_valid || $urandom_range(99) >= det_gap_percent)) begin
        beat = det_mem[index];
        det_valid = 1'b1;
        det_i = {beat[23:12], beat[11:0]};
        det_q = {beat[47:36], beat[35:24]};
        det_weight = {beat[63:56], beat[55:48]};
        det_tone = {beat[87:76], beat[75:64]};
        det_stream = {beat[89], beat[88]};
        det_sop = beat[90] || index == det_sop_at;
        det_eos = beat[91];
      end else begin
        det_valid = 1'b0;
        det_i = 24'($urandom);
        det_q = 24'($urandom);
        det_weight = 16'($urandom);
        det_tone = 24'($urandom);
        det_stream = 2'($urandom);
        det_sop = 1'($urandom);
        det_eos = 1'($urandom);
      end
    end
  end

  initial begin : pil_driver
    int          index;
    logic [31:0] entry;
    forever begin
      @(posedge clk_core);
      #(CORE_SKEW);
      index = pil_accepted + pil_offset;
      if (index < pil_limit && (pil_valid || $urandom_range(99) >= pil_gap_percent)) begin
        entry = pil_mem[index];
        pil_valid = 1'b1;
        pil_phase = entry[11:0];
        pil_slope = entry[27:12];
        pil_first = entry[28];
      end else begin
        pil_valid = 1'b0;
        pil_phase = 12'($urandom);
        pil_slope = 16'($urandom);
        pil_first = 1'($urandom);
      end
    end
  end

  // The pin passes three flops on clk_core. The second closes the ports, and
  // the logic is in reset while the second and third are both low. The model
  // is judged only from its fourth edge, because the gate-level runs start
  // the real flops from random or all-ones values.
  always @(posedge clk_core) begin
    logic ports_open;
    logic logic_reset;
    int   index;
    int   step;
    int   offered;
    ports_open = core_sync[1];
    logic_reset = !core_sync[1] && !core_sync[2];
    core_sync <= {core_sync[1:0], rst_core_n};
    if (core_sync_edges < 3) begin
      core_sync_edges <= core_sync_edges + 1;
    end else if (!ports_open) begin
      if (det_ready !== 1'b0) error("reset pin: det_ready high at a clk_core edge with the second synchronizer stage low");
      if (pil_ready !== 1'b0) error("reset pin: pil_ready high at a clk_core edge with the second synchronizer stage low");
      if (llr_valid !== 1'b0) error("reset pin: llr_valid high at a clk_core edge with the second synchronizer stage low");
      if (logic_reset) core_logic_reset <= 1'b1;
    end else if (core_logic_reset) begin
      // first edge with the ports open after the logic was in reset
      core_logic_reset <= 1'b0;
      if (pil_ready !== 1'b1) error("reset pin: pil_ready low at the third clk_core edge after rst_core_n rose");
      if (!det_sop && det_ready !== 1'b1)
        error("reset pin: det_ready low without det_sop at the third clk_core edge after rst_core_n rose");
      if (det_valid && det_sop && det_ready !== 1'b0)
        error("reset pin: det_ready high on a packet start at the third clk_core edge after rst_core_n rose, before a table can be taken");
      if (llr_valid !== 1'b0) error("reset pin: llr_valid high at the third clk_core edge after rst_core_n rose");
      if (llr_outputs() >> 144 !== '0) error("reset pin: an llr_* output other than llr_data not 0 after a core reset");
    end

    // count what still moves after the pin fell
    if (!rst_core_n) begin
      if (det_valid && det_ready) reset_beats <= reset_beats + 1;
      if (pil_valid && pil_ready) reset_pilots <= reset_pilots + 1;
      if (llr_valid && llr_ready) reset_llr_beats <= reset_llr_beats + 1;
    end

    // note when the beat on offer was first presented
    offered = det_waiting ? det_offered_at : core_cycle;
    det_waiting <= det_valid && !det_ready && det_stray == 0;
    det_offered_at <= offered;
    if (det_pause > 0) det_pause <= det_pause - 1;

    // follow the detector stream and its plan
    if (det_valid && det_ready && det_stray > 0) begin
      det_stray <= det_stray - 1;
    end else if (det_valid && det_ready) begin
      index = det_accepted + det_offset;
      if (index < DET_LINES) det_cycle[index] <= core_cycle;
      det_accepted <= det_accepted + 1;
      if (det_plan_step < det_plan_steps) begin
        step = det_plan_step;
        if (index == det_plan_from[step] && segment_first_cycle[step] < 0) begin
          segment_first_cycle[step] <= core_cycle;
          segment_first_offer[step] <= offered;
        end
        if (index + 1 == det_plan_to[step]) begin
          segment_last_cycle[step] <= core_cycle;
          if (step + 1 < det_plan_steps) begin
            det_offset <= det_offset + det_plan_from[step + 1] - index - 1;
            det_limit <= det_plan_to[step + 1];
            det_sop_at <= det_plan_sop[step + 1];
            det_pause <= det_plan_pause[step + 1];
          end
          det_plan_step <= step + 1;
        end
      end
    end

    // follow the pilot stream and its plan
    if (pil_valid && pil_ready) begin
      index = pil_accepted + pil_offset;
      pil_accepted <= pil_accepted + 1;
      if (pil_plan_step < pil_plan_steps && index + 1 == pil_plan_to[pil_plan_step]) begin
        if (pil_plan_step + 1 < pil_plan_steps) begin
          pil_offset <= pil_offset + pil_plan_from[pil_plan_step + 1] - index - 1;
          pil_limit <= pil_plan_to[pil_plan_step + 1];
        end
        pil_plan_step <= pil_plan_step + 1;
      end
    end
  end

  // Check that the handshake outputs move only at clk_core edges. det_ready
  // also follows det_sop, which the bench moves CORE_SKEW after an edge. The
  // reset pin never moves at either time. In scan mode the pin resets the
  // logic behind the ports directly, so the check is left out there.
  function automatic void check_output_change(input string name, input bit follows_input);
    realtime since;
    if ($realtime == 0.0 || scan_mode) return;
    since = $realtime - core_edge_time;
    if (since < 0.0005) return;
    if (follows_input && since > CORE_SKEW - 0.0005 && since < CORE_SKEW + 0.0005) return;
    error($sformatf("reset pin: %s changed %0.3f ns after a clk_core edge%s, but the handshake outputs change only at clk_core edges",
                    name, since, $realtime == reset_pin_time ? ", as rst_core_n moved" : ""));
  endfunction

  always @(det_ready) check_output_change("det_ready", 1'b1);
  always @(pil_ready) check_output_change("pil_ready", 1'b0);
  always @(llr_valid) check_output_change("llr_valid", 1'b0);

  // LLR port

  initial begin : ready_driver
    forever begin
      @(posedge clk_core);
      #(CORE_SKEW);
      case (ready_mode)
        READY_HIGH: llr_ready = 1'b1;
        READY_LOW: llr_ready = 1'b0;
        READY_RANDOM: llr_ready = $urandom_range(99) < ready_percent;
        READY_STALLS: begin
          // alternate bursts of traffic with long stalls
          if (ready_run == 0) begin
            llr_ready = !llr_ready;
            ready_run = llr_ready ? $urandom_range(400, 1) : $urandom_range(1500, 50);
          end else begin
            ready_run = ready_run - 1;
          end
        end
        default: llr_ready = 1'b1;
      endcase
    end
  end

  function automatic logic [161:0] llr_outputs();
    return {llr_sym_last, llr_ru_last, llr_first, llr_cw_pos, llr_cw_end, llr_ru, llr_count, llr_data};
  endfunction

  always @(posedge clk_core) begin
    int           index;
    logic [167:0] expected;
    logic [143:0] data_mask;
    string        skipped;
    if (!core_sync[1]) begin
      llr_held <= 1'b0;
    end else begin
      // hold a stalled beat
      if (llr_held && (llr_valid !== 1'b1 || llr_outputs() !== llr_held_value))
        error("LLR beat changed while llr_ready was low");
      llr_held <= llr_valid && !llr_ready;
      llr_held_value <= llr_outputs();
      if (llr_valid && !llr_ready) llr_stall_cycles <= llr_stall_cycles + 1;

      if (llr_valid && llr_ready) begin
        index = llr_accepted + llr_offset;
        llr_accepted <= llr_accepted + 1;
        if (llr_plan_step < llr_plan_steps && index + 1 == llr_plan_to[llr_plan_step]) begin
          llr_segment_last_cycle[llr_plan_step] <= core_cycle;
          if (llr_plan_step + 1 < llr_plan_steps)
            llr_offset <= llr_offset + llr_plan_from[llr_plan_step + 1] - index - 1;
          llr_plan_step <= llr_plan_step + 1;
        end
        data_mask = '0;
        for (int n = 0; n < 24; n++)
          if (n < int'(llr_count)) data_mask[6*n +: 6] = 6'h3F;

        // rules of every beat
        if (llr_count == 0 || llr_count > 24) error($sformatf("llr_count %0d", llr_count));
        if ((llr_data & ~data_mask) != 0) error("llr_data not 0 past llr_count");
        if (!llr_cw_end && llr_cw_pos != 0) error("llr_cw_pos not 0 without llr_cw_end");
        for (int n = 0; n < 24; n++)
          if (n < int'(llr_count) && llr_data[6*n +: 6] == 6'h20) error("LLR of -32");

        // beat against the model
        if (index >= llr_total) begin
          error($sformatf("LLR beat %0d not expected (%0d loaded)", index, llr_total));
        end else begin
          expected = llr_mem[index];
          llr_cycle[index] <= core_cycle;
          skipped = "";
          if (expected[162]) skipped = " (data not compared)";
          if (llr_count != expected[148:144] || llr_ru != expected[152:149] ||
              llr_cw_end != expected[153] || llr_cw_pos != expected[158:154] ||
              llr_first != expected[159] || llr_ru_last != expected[160] ||
              llr_sym_last != expected[161] ||
              (!expected[162] && llr_data != expected[143:0]))
            error({$sformatf("LLR beat %0d differs%s%s\n", index, skipped, llr_note),
                   $sformatf("  got      count %0d ru %0d cw_end %0d cw_pos %0d first %0d ru_last %0d sym_last %0d data %036h\n",
                             llr_count, llr_ru, llr_cw_end, llr_cw_pos, llr_first, llr_ru_last, llr_sym_last,
                             llr_data),
                   $sformatf("  expected count %0d ru %0d cw_end %0d cw_pos %0d first %0d ru_last %0d sym_last %0d data %036h",
                             expected[148:144], expected[152:149], expected[153], expected[158:154], expected[159],
                             expected[160], expected[161], expected[143:0])});
        end
      end
    end
  end

  // AHB-Lite system around the block

  always @(posedge clk_fab) begin
    if (!rst_fab_n) data_select <= '0;
    else if (ahb_hready) data_select <= {ahbn_hsel, ahb_hsel};
    sampled_hready <= ahb_hready;
    sampled_hresp <= bus_hresp;
    sampled_hrdata <= bus_hrdata;
  end

  // Slots 0 and 1 of the instance below answer with two wait states, and
  // slot 2 drives noise that the block must not pass on.
  always @(posedge clk_fab) begin
    logic [2:0]  ready_next;
    logic [95:0] rdata_next;
    ready_next = 3'($urandom);
    rdata_next = {$urandom, $urandom, $urandom};
    for (int k = 0; k < 2; k++) begin
      if (!rst_fab_n) begin
        below_pending[k] = 1'b0;
      end else begin
        if (below_pending[k] && below_remaining[k] == 0) below_pending[k] = 1'b0;
        else if (below_pending[k]) below_remaining[k] = below_remaining[k] - 1;
        if (!below_pending[k] && ahbs_hsel[k] && ahbs_hready && ahbs_htrans[1]) begin
          below_pending[k] = 1'b1;
          below_remaining[k] = 2;
          below_write[k] = ahbs_hwrite;
          below_address[k] = ahbs_haddr;
        end
      end
      ready_next[k] = !(below_pending[k] && below_remaining[k] != 0);
      if (below_pending[k] && below_remaining[k] == 0 && !below_write[k])
        rdata_next[32*k +: 32] = {8'hB0, 4'(k), 8'h00, below_address[k]};
    end
    ahbs_hreadyout <= ready_next;
    ahbs_hresp <= {1'($urandom), 2'b00};
    ahbs_hrdata <= rdata_next;
  end

  // pass-through wires
  always @(posedge clk_fab) begin
    if (ahbs_haddr !== ahb_haddr || ahbs_htrans !== ahb_htrans || ahbs_hwrite !== ahb_hwrite ||
        ahbs_hsize !== ahb_hsize || ahbs_hwdata !== ahb_hwdata || ahbs_hready !== ahb_hready)
      error("ahbs_* request differs from ahb_*");
    if (ahbs_hsel !== {1'b0, ahbn_hsel}) error($sformatf("ahbs_hsel %b with ahbn_hsel %b", ahbs_hsel, ahbn_hsel));
    if (ahbn_hrdata !== ahbs_hrdata[63:0] || ahbn_hreadyout !== ahbs_hreadyout[1:0] ||
        ahbn_hresp !== ahbs_hresp[1:0])
      error("ahbn_* response differs from ahbs_* slots 0 and 1");
  end

  // Drive a random IDLE or BUSY transfer whenever the master has nothing to
  // do. It runs after the engine's drive so that it never overrides it.
  initial begin : idle_driver
    forever begin
      @(posedge clk_fab);
      #(FAB_SKEW + 0.05);
      if (!ahb_engine_active) begin
        ahb_htrans = {1'b0, 1'($urandom)};
        ahb_hsel = 1'($urandom);
        ahbn_hsel = ahb_hsel ? 2'b00 : 2'($urandom_range(2));
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'($urandom);
        ahb_hwdata = $urandom;
      end
    end
  end

  task automatic op_clear();
    ops = 0;
  endtask

  task automatic op_push(input transfer_t transfer);
    if (ops < OPS) op_list[ops] = transfer;
    ops = ops + 1;
  endtask

  function automatic transfer_t make_transfer(input logic [1:0] trans, input int slot, input logic write,
                                              input logic [11:0] address, input logic [2:0] size,
                                              input logic [31:0] wdata, input int expect_response,
                                              input logic [31:0] expect_rdata, input logic [31:0] rdata_mask);
    transfer_t transfer;
    transfer.trans = trans;
    transfer.slot = slot < 0 ? 2'd3 : 2'(slot);
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.expect_response = 2'(expect_response);
    transfer.expect_rdata = expect_rdata;
    transfer.rdata_mask = rdata_mask;
    return transfer;
  endfunction

  function automatic transfer_t write_word(input logic [11:0] address, input logic [31:0] data,
                                           input int expect_response);
    return make_transfer(2'b10, 0, 1'b1, address, 3'd2, data, expect_response, '0, '0);
  endfunction

  function automatic transfer_t read_word(input logic [11:0] address, input logic [31:0] expect_rdata,
                                          input logic [31:0] rdata_mask);
    return make_transfer(2'b10, 0, 1'b0, address, 3'd2, '0, RESPONSE_OKAY, expect_rdata, rdata_mask);
  endfunction

  task automatic drive_address(input int index);
    ahb_htrans = op_list[index].trans;
    ahb_hsel = op_list[index].slot == 0;
    ahbn_hsel = {op_list[index].slot == 2, op_list[index].slot == 1};
    ahb_haddr = op_list[index].address;
    ahb_hwrite = op_list[index].write;
    ahb_hsize = op_list[index].size;
  endtask

  // Run the queued transfers back to back, with each address phase
  // overlapping the data phase of the one before, as the protocol allows.
  // The engine is one process that the runs call through a request count,
  // so that its body is compiled once.
  initial begin : ahb_engine
    forever begin
      wait (ahb_requests != ahb_completions);
      run_engine();
      ahb_completions = ahb_completions + 1;
    end
  end

  task automatic ahb_execute();
    ahb_requests = ahb_requests + 1;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic run_engine();
    int address_index;
    int data_index;
    int stalled;
    if (ops > OPS) fatal("too many AHB transfers queued");
    address_index = 0;
    data_index = -1;
    stalled = 0;
    @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_engine_active = 1'b1;
    while (address_index < ops || data_index >= 0) begin
      if (address_index < ops) begin
        drive_address(address_index);
      end else begin
        ahb_htrans = 2'b00;
        ahb_hsel = 1'b0;
        ahbn_hsel = 2'b00;
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'($urandom);
      end
      if (data_index >= 0 && op_list[data_index].write) ahb_hwdata = op_list[data_index].wdata;
      else ahb_hwdata = $urandom;
      if (ahb_release_fab_reset) begin
        rst_fab_n = 1'b1;
        ahb_release_fab_reset = 1'b0;
      end

      @(posedge clk_fab);
      #(FAB_SKEW);
      if (sampled_hready) begin
        stalled = 0;
        if (data_index >= 0) begin
          op_resp[data_index] = sampled_hresp;
          op_rdata[data_index] = sampled_hrdata;
          check_op(data_index);
        end
        data_index = -1;
        if (address_index < ops) begin
          op_address_time[address_index] = $realtime - FAB_SKEW;
          if (op_list[address_index].trans[1] && op_list[address_index].slot != 3) data_index = address_index;
          address_index = address_index + 1;
        end
      end else begin
        stalled = stalled + 1;
        if (stalled > 20) fatal("AHB transfer never completes");
      end
    end
    ahb_engine_active = 1'b0;
  endtask

  task automatic check_op(input int index);
    transfer_t transfer;
    transfer = op_list[index];
    if (int'(transfer.expect_response) != RESPONSE_ANY && int'(op_resp[index]) != int'(transfer.expect_response))
      error($sformatf("AHB %s of 0x%03h in slot %0d: %s response, expected %s",
                      transfer.write ? "write" : "read", transfer.address, transfer.slot,
                      op_resp[index] ? "ERROR" : "OKAY",
                      int'(transfer.expect_response) == RESPONSE_ERROR ? "ERROR" : "OKAY"));
    if (!transfer.write && ((op_rdata[index] ^ transfer.expect_rdata) & transfer.rdata_mask) != 0)
      error($sformatf("AHB read of 0x%03h in slot %0d: 0x%08h, expected 0x%08h under mask 0x%08h",
                      transfer.address, transfer.slot, op_rdata[index], transfer.expect_rdata,
                      transfer.rdata_mask));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int expect_response);
    op_clear();
    op_push(write_word(address, data, expect_response));
    ahb_execute();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    op_clear();
    op_push(read_word(address, '0, '0));
    ahb_execute();
    data = op_rdata[0];
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    op_clear();
    op_push(read_word(address, expected, mask));
    ahb_execute();
  endtask

  // steps shared by the runs

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(CORE_SKEW + 0.05);
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) @(posedge clk_fab);
    #(FAB_SKEW + 0.1);
  endtask

  task automatic power_up();
    logic [31:0] value;
    ready_mode = READY_HIGH;
    repeat (8) @(posedge clk_fab);
    #(FAB_SKEW);
    rst_fab_n = 1'b1;
    fab_wait(2);
    core_reset_release();
    core_wait(4);
    $display("resets released at %0t", $realtime);

    // check that both resets together cleared the commit request
    ahb_read(ADDRESS_STATUS, value);
    if (value[COMMIT_PENDING] !== 1'b0)
      error("power-up commit: STATUS.COMMIT_PENDING set after both resets, which must clear the commit request");
  endtask

  // Assert rst_core_n between clock edges, RESET_SKEW after one or
  // RESET_LEAD before the next.
  task automatic core_reset_assert(input bit before_edge = 1'b0);
    if (before_edge) begin
      // pick a cycle in which every port can move at the next edge
      for (int cycle = 0; cycle < 100; cycle++) begin
        @(negedge clk_core);
        if (det_valid && det_ready && pil_ready && llr_valid && llr_ready) break;
      end
      #(period_ns - period_ns / 2.0 - RESET_LEAD);
    end else begin
      @(posedge clk_core);
      #(RESET_SKEW);
    end
    $display("core reset at %0t with det_valid %b det_ready %b pil_ready %b llr_valid %b",
             $realtime, det_valid, det_ready, pil_ready, llr_valid);
    outputs_at_reset = {det_valid && det_ready, pil_ready, llr_valid};
    reset_beats = 0;
    reset_pilots = 0;
    reset_llr_beats = 0;
    reset_pin_time = $realtime;
    rst_core_n = 1'b0;
  endtask

  // Beats and pilots taken after the pin fell are dropped with the rest in
  // flight. LLR beats taken then were compared like any other.
  task automatic core_reset_release();
    @(posedge clk_core);
    #(RESET_SKEW);
    $display("core reset released at %0t with det_valid %b pil_valid %b llr_ready %b", $realtime, det_valid,
             pil_valid, llr_ready);
    if (reset_pin_time > 0.0)
      $display("after rst_core_n fell: %0d beats and %0d pilots taken and dropped, %0d LLR beats taken and compared",
               reset_beats, reset_pilots, reset_llr_beats);
    reset_pin_time = $realtime;
    rst_core_n = 1'b1;
  endtask

  // Restart every stream at the start of a case after a core reset.
  task automatic restart_streams(input int id, input bit open);
    det_offset = case_det_start[id] - det_accepted;
    pil_offset = case_pil_start[id] - pil_accepted;
    llr_offset = case_llr_start[id] - llr_accepted;
    det_limit = open ? case_det_end[id] : case_det_start[id];
    pil_limit = open ? case_pil_end[id] : case_pil_start[id];
  endtask

  task automatic write_table(input int id);
    op_clear();
    for (int line = case_config_start[id]; line < case_config_end[id]; line++) begin
      op_push(write_word({config_mem[line][43:34], 2'b00}, config_mem[line][31:0], RESPONSE_OKAY));
      if (ops == OPS) begin
        ahb_execute();
        op_clear();
      end
    end
    if (ops > 0) ahb_execute();
  endtask

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == ADDRESS_NRU) return 32'h0000_001F;
    if (address >= ADDRESS_TABLE && address < 12'h200) begin
      case (address[3:2])
        2'd0: return 32'h01FF_FFFF;
        2'd1: return 32'h0FFF_FFFF;
        2'd2: return 32'hFFFF_FFFF;
        default: return 32'h0000_FFFF;
      endcase
    end
    return 32'h0;
  endfunction

  // Read back every register that a case writes.
  task automatic check_table(input int id);
    logic [11:0] address;
    op_clear();
    for (int line = case_config_start[id]; line < case_config_end[id]; line++) begin
      address = {config_mem[line][43:34], 2'b00};
      op_push(read_word(address, config_mem[line][31:0], register_mask(address)));
      if (ops == OPS) begin
        ahb_execute();
        op_clear();
      end
    end
    if (ops > 0) ahb_execute();
  endtask

  // Queue a transfer and run the queue whenever it is full.
  task automatic op_queue(input transfer_t transfer);
    op_push(transfer);
    if (ops == OPS) begin
      ahb_execute();
      op_clear();
    end
  endtask

  task automatic op_flush();
    if (ops > 0) ahb_execute();
    op_clear();
  endtask

  function automatic bit register_mapped(input logic [11:0] address);
    return address[11:2] <= 10'h004 || address[11:8] == 4'h1;
  endfunction

  // Give every writable register its own value, so that a word written to
  // the wrong field or entry reads back wrong.
  function automatic logic [31:0] register_pattern(input logic [11:0] address);
    return ((32'(address) * 32'h9E37_79B1) ^ 32'hC3A5_5A3C) & register_mask(address);
  endfunction

  // Read back the whole register map after register_pattern was written.
  task automatic check_registers(input string what);
    logic [11:0] address;
    op_clear();
    op_queue(read_word(ADDRESS_ID, 32'h444D_4150, 32'hFFFF_FFFF));
    op_queue(read_word(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF));
    op_queue(read_word(ADDRESS_NRU, register_pattern(ADDRESS_NRU), 32'hFFFF_FFFF));
    op_queue(read_word(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF));
    op_queue(read_word(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF));
    for (int word = 0; word < 64; word++) begin
      address = ADDRESS_TABLE + 12'(4 * word);
      op_queue(read_word(address, register_pattern(address), 32'hFFFF_FFFF));
    end
    op_flush();
    $display("register map read back %s", what);
  endtask

  task automatic commit();
    ahb_write(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY);
    op_clear();
    op_push(read_word(ADDRESS_STATUS, 32'h1, 32'h3));
    op_push(read_word(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF));
    ahb_execute();
  endtask

  task automatic configure(input int id);
    write_table(id);
    commit();
    $display("case %s: table written and commit raised at %0t", case_name[id], $realtime);
  endtask

  task automatic open_case(input int id);
    det_limit = case_det_end[id];
    pil_limit = case_pil_end[id];
  endtask

  task automatic wait_llr(input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (llr_accepted + llr_offset < target) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("%s: %0d of %0d LLR beats after %0d cycles (det %0d, pilots %0d)", what,
                        llr_accepted + llr_offset, target, waited, det_accepted + det_offset,
                        pil_accepted + pil_offset));
    end
  endtask

  task automatic wait_det(input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (det_accepted + det_offset < target) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, det_accepted + det_offset,
                        target, waited));
    end
  endtask

  function automatic int case_limit(input int id);
    return 4 * (case_det_end[id] - case_det_start[id] + case_llr_end[id] - case_llr_start[id]) + 20000;
  endfunction

  // Wait for every beat of a case, then for a quiet output.
  task automatic finish_case(input int id, input bit all_pilots);
    wait_llr(case_llr_end[id], case_limit(id), case_name[id]);
    if (det_accepted + det_offset != case_det_end[id])
      error($sformatf("case %s: %0d of its beats accepted when its LLRs were out", case_name[id],
                      det_accepted + det_offset - case_det_start[id]));
    core_wait(64);
    if (llr_accepted + llr_offset != case_llr_end[id])
      error($sformatf("case %s: %0d LLR beats past its end", case_name[id],
                      llr_accepted + llr_offset - case_llr_end[id]));
    if (all_pilots && pil_accepted + pil_offset != case_pil_end[id])
      error($sformatf("case %s: %0d of %0d pilots accepted", case_name[id],
                      pil_accepted + pil_offset - case_pil_start[id], case_pil_end[id] - case_pil_start[id]));
    $display("case %s: %0d LLR beats compared at %0t", case_name[id],
             case_llr_end[id] - case_llr_start[id], $realtime);
  endtask

  // Poll a register until its masked value is reached.
  task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                      input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_read(address, value);
      if ((value & mask) == (expected & mask)) return;
    end
    error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                    value, expected, mask));
  endtask

  // Meta line 4 holds STATUS bits 11:8 shifted down to bit 0.
  function automatic logic [31:0] sticky_bits(input int id);
    return {20'd0, case_meta[id][4][3:0], 8'd0};
  endfunction

  task automatic check_status(input int id);
    logic [31:0] expected;
    expected = sticky_bits(id) | (1 << COMMIT_DONE) | (1 << TABLE_VALID);
    poll(ADDRESS_STATUS, expected, 32'h0000_0F0F, {"status after ", case_name[id]});
  endtask

  task automatic check_count(input int symbols, input int splits, input string what);
    poll(ADDRESS_COUNT, {16'(splits), 16'(symbols)}, 32'hFFFF_FFFF, what);
  endtask

  // Commit a case's table, send it and compare it.
  task automatic play_case(input int id);
    configure(id);
    open_case(id);
    finish_case(id, 1'b1);
    check_status(id);
  endtask

  // Send only the first symbol of a case. The cases sent this way end their
  // last codeword in the second symbol, so the packet stays open.
  task automatic send_first_symbol(input int id);
    find_symbols(id);
    restart_streams(id, 1'b0);
    det_limit = symbol_det_last[0] + 1;
    pil_limit = case_pil_start[id] + 1;
    wait_llr(symbol_llr_last[0] + 1, case_limit(id), {case_name[id], " first symbol"});
    core_wait(64);
    if (llr_accepted + llr_offset != symbol_llr_last[0] + 1)
      error($sformatf("case %s: %0d LLR beats past its first symbol", case_name[id],
                      llr_accepted + llr_offset - symbol_llr_last[0] - 1));
    $display("case %s: first symbol sent, packet left open at %0t", case_name[id], $realtime);
  endtask

  // Commit with the block idle and no packet open. The NRU write whose
  // address phase falls in the data phase of the COMMIT write must get ERROR.
  // One or two IDLEs then place the reads of STATUS so that the last one has
  // its address phase IDLE_COMMIT_FAB_CYCLES edges after that data phase.
  task automatic idle_commit(input string what, input logic [4:0] nru);
    int first_done;
    int idles;
    int reads;
    int last;
    idles = IDLE_COMMIT_FAB_CYCLES % 2 == 1 ? 1 : 2;
    reads = (IDLE_COMMIT_FAB_CYCLES - idles) / 2;
    last = 1 + idles + reads;
    op_clear();
    op_push(write_word(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY));
    op_push(write_word(ADDRESS_NRU, 32'(nru ^ 5'h3), RESPONSE_ERROR));
    repeat (idles) op_push(make_transfer(2'b00, 0, 1'b0, ADDRESS_ID, 3'd2, '0, RESPONSE_ANY, '0, '0));
    for (int read = 0; read < reads; read++) op_push(read_word(ADDRESS_STATUS, 32'h0, 32'h0));
    op_push(read_word(ADDRESS_NRU, 32'(nru), 32'h1F));
    ahb_execute();
    if (op_address_time[last] - op_address_time[0] != 2.5 * (IDLE_COMMIT_FAB_CYCLES + 1))
      fatal($sformatf("%s: last STATUS read placed %0.1f ns after the COMMIT write", what,
                      op_address_time[last] - op_address_time[0]));
    first_done = -1;
    for (int read = reads - 1; read >= 0; read--)
      if (op_rdata[2 + idles + read][1:0] == 2'b10) first_done = 2 + idles + 2 * read;
    if (op_rdata[last][1:0] != 2'b10)
      error($sformatf("%s: STATUS 0x%08h %0d clk_fab cycles after the data phase of the COMMIT write, but the idle core must have taken the table",
                      what, op_rdata[last], IDLE_COMMIT_FAB_CYCLES));
    else
      $display("%s: commit done at the read %0d clk_fab cycles after the data phase of the COMMIT write", what,
               first_done);
  endtask

  // The LLR beat at the given time ended the packet and left the block
  // empty, so the core takes the pending table at once, or the beat with
  // det_sop at that time was accepted after a take. Allow the commit the
  // given clk_fab cycles from that edge.
  task automatic commit_after_packet(input realtime handshake, input int cycles, input string what);
    realtime due;
    int      first_done;
    int      reads;
    due = handshake + cycles * 2.5;
    reads = cycles / 2 + 4;
    op_clear();
    for (int read = 0; read < reads; read++) op_push(read_word(ADDRESS_STATUS, 32'h0, 32'h0));
    ahb_execute();
    if (op_address_time[reads - 1] < due) fatal($sformatf("%s: the reads of STATUS end too early", what));
    first_done = -1;
    for (int read = reads - 1; read >= 0; read--) begin
      if (op_rdata[read][1:0] == 2'b10) first_done = read;
      if (op_address_time[read] >= due && op_rdata[read][1:0] != 2'b10)
        error($sformatf("%s: STATUS 0x%08h %0.1f ns after the handshake, but the commit must be done",
                        what, op_rdata[read], op_address_time[read] - handshake));
    end
    if (first_done >= 0)
      $display("%s: commit done at the read %0.1f clk_fab cycles after the handshake", what,
               (op_address_time[first_done] - handshake) / 2.5);
  endtask

  // Fill in one segment of a stream's plan.
  task automatic plan_detector(input int step, input int from, input int to, input int sop_at, input int pause);
    det_plan_from[step] = from;
    det_plan_to[step] = to;
    det_plan_sop[step] = sop_at;
    det_plan_pause[step] = pause;
  endtask

  task automatic plan_pilots(input int step, input int from, input int to);
    pil_plan_from[step] = from;
    pil_plan_to[step] = to;
  endtask

  task automatic plan_llr(input int step, input int from, input int to);
    llr_plan_from[step] = from;
    llr_plan_to[step] = to;
  endtask

  // Start each stream at the first segment of its plan.
  task automatic plans_start(input int det_steps, input int pil_steps, input int llr_steps);
    for (int step = 0; step < PLAN_STEPS; step++) begin
      segment_first_cycle[step] = -1;
      segment_first_offer[step] = -1;
      segment_last_cycle[step] = -1;
      llr_segment_last_cycle[step] = -1;
    end
    det_plan_step = 0;
    det_plan_steps = det_steps;
    if (det_steps > 0) begin
      det_offset = det_plan_from[0] - det_accepted;
      det_limit = det_plan_to[0];
      det_sop_at = det_plan_sop[0];
      det_pause = det_plan_pause[0];
    end
    pil_plan_step = 0;
    pil_plan_steps = pil_steps;
    if (pil_steps > 0) begin
      pil_offset = pil_plan_from[0] - pil_accepted;
      pil_limit = pil_plan_to[0];
    end
    llr_plan_step = 0;
    llr_plan_steps = llr_steps;
    if (llr_steps > 0) llr_offset = llr_plan_from[0] - llr_accepted;
  endtask

  task automatic plans_stop();
    det_plan_steps = 0;
    pil_plan_steps = 0;
    llr_plan_steps = 0;
    det_sop_at = -1;
  endtask

  // Wait for the first beat of a detector segment, or for the whole plan
  // when the step is past its end.
  task automatic wait_segment(input int step, input int limit, input string what);
    int waited;
    waited = 0;
    while (step < det_plan_steps ? segment_first_cycle[step] < 0 : det_plan_step < det_plan_steps) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > limit) fatal($sformatf("%s: not reached after %0d cycles", what, waited));
    end
  endtask

  // Cases are loaded by one process, so that the loader is compiled once.
  initial begin : loader
    forever begin
      wait (load_requests != load_completions);
      load_case(load_name, load_id);
      load_completions = load_completions + 1;
    end
  end

  task automatic load(input string name, output int id);
    load_name = name;
    load_requests = load_requests + 1;
    wait (load_completions == load_requests);
    id = load_id;
  endtask

  // runs

  // Back-to-back symbols at full rate, for throughput, drain latency and power.
  task automatic run_workload();
    int id;
    int interval;
    int latency;
    int symbol_cycles;
    int drain_latency;
    int full_symbols;
    int beats;
    load("workload", id);
    find_symbols(id);
    if (symbol_count < 2) fatal("workload needs two symbols or more to measure symbol_cycles");
    configure(id);
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    open_case(id);
    finish_case(id, 1'b1);
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    check_status(id);
    check_count(int'(case_meta[id][5]), int'(case_meta[id][6]), "count after workload");

    // measure against each symbol's last beats
    symbol_cycles = 0;
    drain_latency = 0;
    full_symbols = 0;
    for (int k = 0; k < symbol_count; k++) begin
      beats = symbol_det_last[k] - symbol_det_first[k] + 1;
      latency = llr_cycle[symbol_llr_last[k]] - det_cycle[symbol_det_last[k]];
      if (k > 0) begin
        interval = llr_cycle[symbol_llr_last[k]] - llr_cycle[symbol_llr_last[k - 1]];
        if (interval > symbol_cycles) symbol_cycles = interval;
      end
      if (beats == 3920) begin
        full_symbols = full_symbols + 1;
        if (latency > drain_latency) drain_latency = latency;
      end
      $display("symbol %0d: %0d beats, last beat in at cycle %0d, last LLR beat out at cycle %0d",
               k, beats, det_cycle[symbol_det_last[k]], llr_cycle[symbol_llr_last[k]]);
    end
    if (full_symbols == 0) error("workload holds no full symbol of 7,840 tones");
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE drain_latency %0d", drain_latency);
    if (symbol_cycles > 3920) error($sformatf("symbol_cycles %0d over 3,920", symbol_cycles));
    if (drain_latency > 3950) error($sformatf("drain_latency %0d over 3,950", drain_latency));
  endtask

  // Every modulation and the overdriven grid, with a new table committed
  // between packets.
  task automatic run_modulations();
    string names [8] = '{"mod_b1", "mod_b2", "mod_b4", "mod_b6", "mod_b8", "mod_b10", "mod_b12", "overdrive"};
    int    id [8];
    int    symbols;
    int    splits;
    int    latency;
    int    case_latency;
    int    case_splits;
    int    measured_splits;
    logic [15:0] split_field;
    symbols = 0;
    splits = 0;
    measured_splits = 0;
    split_field = '0;
    latency = 0;
    for (int n = 0; n < 8; n++) load(names[n], id[n]);
    for (int n = 0; n < 8; n++) begin
      play_case(id[n]);
      measure_multiru(id[n], symbols, split_field, case_latency, case_splits);
      symbols = symbols + int'(case_meta[id[n]][5]);
      splits = splits + int'(case_meta[id[n]][6]);
      measured_splits = measured_splits + case_splits;
      if (case_latency > latency) latency = case_latency;
    end
    $display("FIGURE modulations_drain_latency %0d", latency);
    $display("FIGURE modulations_split_pairs %0d", measured_splits);
    check_count(symbols, splits, "count after the modulations");
  endtask

  // Commit a case's table with the block idle, offer its pilots, then send
  // its packet with a beat on offer in every cycle.
  task automatic send_full_rate(input int id);
    write_table(id);
    commit();
    poll(ADDRESS_STATUS, (1 << COMMIT_DONE) | (1 << TABLE_VALID), 32'h0000_000F, {"commit of ", case_name[id]});
    pil_limit = case_pil_end[id];
    core_wait(8);
    det_limit = case_det_end[id];
    finish_case(id, 1'b1);
    check_status(id);
  endtask

  // Judge a packet sent at full rate with llr_ready high. Its beats must be
  // taken on consecutive cycles and every symbol must drain in the cycles of
  // the first. The first symbol's reads start at once, so it drains within
  // its read cycles, one a beat, and DRAIN_MARGIN.
  task automatic check_full_rate(input int id);
    int beats;
    int span;
    int read_cycles;
    int first_drain;
    int drain;
    int low;
    int high;
    find_symbols(id);
    if (case_meta[id][6] != 0)
      fatal($sformatf("case %s expects %0d split pairs, so it cannot run at full rate", case_name[id], case_meta[id][6]));
    beats = case_det_end[id] - case_det_start[id];
    span = det_cycle[case_det_end[id] - 1] - det_cycle[case_det_start[id]] + 1;
    read_cycles = symbol_det_last[0] - symbol_det_first[0] + 1;
    first_drain = llr_cycle[symbol_llr_last[0]] - det_cycle[symbol_det_last[0]];
    low = first_drain;
    high = first_drain;
    for (int k = 1; k < symbol_count; k++) begin
      drain = llr_cycle[symbol_llr_last[k]] - det_cycle[symbol_det_last[k]];
      if (drain < low) low = drain;
      if (drain > high) high = drain;
    end
    $display("full rate %s: %0d symbols of %0d tones, %0d read cycles, drain %0d cycles first and %0d last, det_ready low in %0d cycles",
             case_name[id], symbol_count, 2 * read_cycles, read_cycles, first_drain,
             llr_cycle[symbol_llr_last[symbol_count - 1]] - det_cycle[symbol_det_last[symbol_count - 1]], span - beats);
    if (span != beats)
      error($sformatf("full rate %s: %0d beats taken over %0d cycles, so det_ready was low in %0d cycles with a beat on offer",
                      case_name[id], beats, span, span - beats));
    if (low != first_drain || high != first_drain)
      error($sformatf("full rate %s: drain of %0d to %0d cycles in later symbols, but %0d in the first",
                      case_name[id], low, high, first_drain));
    if (first_drain > read_cycles + DRAIN_MARGIN)
      error($sformatf("full rate %s: first symbol drains in %0d cycles, over its %0d read cycles and %0d",
                      case_name[id], first_drain, read_cycles, DRAIN_MARGIN));
  endtask

  // One-stream 80 and 160 MHz symbols at two tones a cycle, then one packet
  // of each single-user shape at full rate.
  task automatic run_su_two_tones();
    string names [2] = '{"su80_1ss", "su160_1ss"};
    string shapes [14] = '{"ru26_1ss", "ru26_2ss", "ru52_1ss", "ru52_2ss", "ru106_1ss", "ru106_2ss", "ru242_1ss",
                           "ru242_1ss_b10", "ru242_2ss", "ru484_1ss", "ru484_2ss", "ru996_2ss", "ru2x996_1ss",
                           "ru2x996_2ss"};
    int    id;
    int    symbols;
    int    beats;
    int    input_span;
    int    drain_span;
    int    latency;
    symbols = 0;
    for (int n = 0; n < 2; n++) begin
      load(names[n], id);
      find_symbols(id);
      play_case(id);
      symbols = symbols + int'(case_meta[id][5]);
      if (case_meta[id][6] != 0) error($sformatf("case %s expects %0d split pairs", names[n], case_meta[id][6]));
      for (int k = 0; k < symbol_count; k++) begin
        beats = symbol_det_last[k] - symbol_det_first[k] + 1;
        input_span = det_cycle[symbol_det_last[k]] - det_cycle[symbol_det_first[k]];
        drain_span = llr_cycle[symbol_llr_last[k]] - llr_cycle[symbol_llr_first[k]];
        latency = llr_cycle[symbol_llr_last[k]] - det_cycle[symbol_det_last[k]];
        $display("%s symbol %0d: %0d beats, input span %0d, drain span %0d, latency %0d cycles",
                 names[n], k, beats, input_span, drain_span, latency);
        if (input_span != beats - 1)
          error($sformatf("%s symbol %0d: %0d beats accepted over %0d cycles", names[n], k, beats, input_span + 1));
        if (drain_span > beats + 8)
          error($sformatf("%s symbol %0d: LLR beats span %0d cycles, over %0d", names[n], k, drain_span, beats + 8));
        if (latency > beats + 30)
          error($sformatf("%s symbol %0d: drain latency %0d cycles, over %0d", names[n], k, latency, beats + 30));
      end
      check_full_rate(id);
    end

    // every shape at full rate
    for (int n = 0; n < 14; n++) begin
      load(shapes[n], id);
      send_full_rate(id);
      symbols = symbols + int'(case_meta[id][5]);
      check_full_rate(id);
    end
    check_count(symbols, 0, "count after the single-user symbols");
  endtask

  // Drain latency of each symbol of a case with several RUs, measured as in
  // the workload, and the read pairs that its bank conflicts split, from
  // COUNT. The block must be idle. The symbols of the cases before are given,
  // and split_field holds COUNT bits 31:16 as they were read after them.
  task automatic measure_multiru(input int id, input int symbols_before, inout logic [15:0] split_field,
                                 output int latency, output int splits);
    logic [31:0] count;
    logic [15:0] symbols_after;
    int          beats;
    int          symbol_latency;
    int          span;
    int          attempt;
    find_symbols(id);
    latency = 0;
    for (int k = 0; k < symbol_count; k++) begin
      beats = symbol_det_last[k] - symbol_det_first[k] + 1;
      symbol_latency = llr_cycle[symbol_llr_last[k]] - det_cycle[symbol_det_last[k]];
      span = llr_cycle[symbol_llr_last[k]] - llr_cycle[symbol_llr_first[k]] + 1;
      $display("%s symbol %0d: %0d tones, last beat in at cycle %0d, drain latency %0d cycles, LLR beats over %0d cycles",
               case_name[id], k, 2 * beats, det_cycle[symbol_det_last[k]], symbol_latency, span);
      if (symbol_latency > latency) latency = symbol_latency;
    end

    // read COUNT once it holds every symbol of the case
    symbols_after = 16'(symbols_before + int'(case_meta[id][5]));
    count = '0;
    for (attempt = 0; attempt < 100; attempt++) begin
      ahb_read(ADDRESS_COUNT, count);
      if (count[15:0] == symbols_after) break;
    end
    if (attempt == 100)
      error($sformatf("%s: COUNT reads 0x%08h, expected %0d symbols", case_name[id], count, symbols_after));
    splits = int'(16'(count[31:16] - split_field));
    split_field = count[31:16];
    if (splits != int'(case_meta[id][6]))
      error($sformatf("%s: %0d split pairs in COUNT, the model gives %0d", case_name[id], splits, case_meta[id][6]));
    $display("multi-RU case %s: %0d RUs, %0d tones a symbol, %0d symbols, drain latency %0d cycles, %0d split pairs",
             case_name[id], config_mem[case_config_start[id]][4:0], 2 * (symbol_det_last[0] - symbol_det_first[0] + 1),
             symbol_count, latency, splits);
  endtask

  // Several RUs with bank conflicts and shared tone ranges.
  task automatic run_multiru();
    string names [10] = '{"multiru", "table16", "shared996", "shared4x242", "shared2x996", "shared4x996",
                          "shared_short", "spill", "table16_nsd102", "table16_nsd2"};
    int    id;
    int    symbols;
    int    splits;
    int    latency;
    int    case_latency;
    int    case_splits;
    int    measured_splits;
    logic [15:0] split_field;
    symbols = 0;
    splits = 0;
    measured_splits = 0;
    split_field = '0;
    latency = 0;
    for (int n = 0; n < 10; n++) begin
      load(names[n], id);

      // The last three have no shared range and run at full rate.
      if (n < 7) play_case(id);
      else send_full_rate(id);
      measure_multiru(id, symbols, split_field, case_latency, case_splits);
      if (n >= 7) check_full_rate(id);
      symbols = symbols + int'(case_meta[id][5]);
      splits = splits + int'(case_meta[id][6]);
      measured_splits = measured_splits + case_splits;
      if (case_latency > latency) latency = case_latency;
    end
    $display("FIGURE multiru_drain_latency %0d", latency);
    $display("FIGURE multiru_split_pairs %0d", measured_splits);
    check_count(symbols, splits, "count after the multi-RU cases");
  endtask

  // Random and long stalls on llr_ready, with gaps on both inputs.
  task automatic run_backpressure();
    int id;
    int stalls_before;
    int symbols;
    symbols = 0;
    load("mod_b12", id);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    det_gap_percent = 20;
    pil_gap_percent = 50;
    stalls_before = llr_stall_cycles;
    play_case(id);
    symbols = symbols + int'(case_meta[id][5]);
    $display("mod_b12: %0d stalled cycles with random llr_ready", llr_stall_cycles - stalls_before);
    if (llr_stall_cycles - stalls_before < 100) error("random llr_ready stalled too few beats to count");

    load("multiru", id);
    ready_mode = READY_STALLS;
    det_gap_percent = 0;
    pil_gap_percent = 0;
    stalls_before = llr_stall_cycles;
    play_case(id);
    symbols = symbols + int'(case_meta[id][5]);
    $display("multiru: %0d stalled cycles with long stalls", llr_stall_cycles - stalls_before);
    if (llr_stall_cycles - stalls_before < 500) error("long stalls stalled too few beats to count");
    ready_mode = READY_HIGH;
    check_count(symbols, int'(case_meta[id][6]), "count after the stalls");
  endtask

  // Hold back the pilot of one symbol while its first beat waits, then
  // release the pilots up to a limit.
  task automatic hold_pilot(input int id, input int symbol, input int release_limit);
    int waited;
    int accepted;
    pil_limit = case_pil_start[id] + symbol;
    waited = 0;
    while (det_accepted + det_offset < symbol_det_first[symbol]) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > case_limit(id)) fatal($sformatf("symbol %0d never reached", symbol));
    end
    accepted = det_accepted;
    for (int cycle = 0; cycle < 300; cycle++) begin
      core_wait(1);
      if (det_valid !== 1'b1) error("detector beat not offered while the pilot is held");
    end
    if (det_accepted != accepted)
      error($sformatf("symbol %0d: %0d beats accepted without its pilot", symbol, det_accepted - accepted));
    $display("symbol %0d waited 300 cycles for its pilot", symbol);
    pil_limit = release_limit;
  endtask

  task automatic isolate(input int id);
    core_reset_assert();
    core_wait(2);
    restart_streams(id, 1'b0);
    core_reset_release();
    core_wait(4);
  endtask

  // Late, repeated and missing pilots.
  task automatic run_pilots();
    int id;
    load("mod_b4", id);
    find_symbols(id);
    if (case_pil_end[id] - case_pil_start[id] != symbol_count) fatal("mod_b4 needs one pilot a symbol");
    configure(id);
    det_limit = case_det_end[id];
    if (symbol_count < 2) fatal("mod_b4 needs two symbols to hold a pilot in mid-packet");
    hold_pilot(id, 0, case_pil_start[id] + symbol_count - 1);
    hold_pilot(id, symbol_count - 1, case_pil_end[id]);
    finish_case(id, 1'b1);
    check_status(id);

    load("pilot_twice", id);
    isolate(id);
    play_case(id);

    load("pilot_missing", id);
    isolate(id);
    play_case(id);
  endtask

  // Tone and stream sequence errors.
  task automatic run_sequence();
    int id;
    int next;
    int accepted;
    int cut;
    int first;
    load("seq_tone", id);
    play_case(id);

    // End a symbol early inside a word of bank 3 while llr_ready is low, so
    // that its buffer still holds the first symbol, unread. The tones that
    // came before det_eos must still be stored and read back.
    load("eos_held", id);
    ready_mode = READY_LOW;
    configure(id);
    open_case(id);
    wait_det(case_det_end[id], case_limit(id), "eos_held under llr_ready low");
    core_wait(64);
    if (llr_accepted + llr_offset != case_llr_start[id]) error("eos_held: an LLR beat taken while llr_ready was low");
    $display("eos_held: every beat taken with llr_ready low, releasing it at %0t", $realtime);
    ready_mode = READY_HIGH;
    finish_case(id, 1'b1);
    check_status(id);

    load("seq_stream", id);
    isolate(id);
    play_case(id);

    // Offer beats without det_sop right after a core reset and follow them
    // at once with a packet start. The beats belong to no packet, so they are
    // taken and dropped, and the packet start still waits for a table.
    load("small", id);
    isolate(id);
    det_stray = 3;
    open_case(id);
    core_wait(12);
    if (det_stray != 0) error($sformatf("%0d beats without a packet start not taken after the core reset", det_stray));
    accepted = det_accepted;
    for (int cycle = 0; cycle < 100; cycle++) begin
      core_wait(1);
      if (det_valid !== 1'b1 || det_sop !== 1'b1) error("packet start not offered while no table is held");
    end
    if (det_accepted != accepted) error("packet start taken after stray beats with no table");
    $display("packet start held for 100 cycles after three stray beats");
    configure(id);
    finish_case(id, 1'b1);
    check_status(id);

    // Cut the workload's second symbol off with packet starts. Sent as a
    // packet start, it is cut after SHORT_CUT_BEATS beats by itself, which is
    // presented PRESENT_DELAY cycles late, and then after CUT_BEATS beats by
    // the workload's first symbol. The second symbol of that packet is cut
    // while the first still drains, by the whole workload packet. Each of
    // these packet starts is taken at the latest of three edges, and here a
    // different one is the latest each time.
    load("workload", id);
    load("small", next);
    find_symbols(id);
    if (symbol_det_last[1] - symbol_det_first[1] + 1 <= CUT_BEATS) fatal("workload symbol too short to cut");
    configure(id);
    cut = symbol_det_first[1];
    first = case_det_start[id];
    plan_detector(0, cut, cut + SHORT_CUT_BEATS, cut, 0);
    plan_detector(1, cut, cut + CUT_BEATS, cut, PRESENT_DELAY);
    plan_detector(2, first, cut + CUT_BEATS, -1, 0);
    plan_detector(3, first, case_det_end[id], -1, 0);
    plan_detector(4, first, first + CUT_BEATS, -1, 0);
    plan_pilots(0, case_pil_start[id], case_pil_start[id] + 1);
    plan_pilots(1, case_pil_start[id], case_pil_start[id] + 1);
    plan_pilots(2, case_pil_start[id], case_pil_start[id] + 2);
    plan_pilots(3, case_pil_start[id], case_pil_end[id]);
    plan_pilots(4, case_pil_start[id], case_pil_start[id] + 1);
    plan_pilots(5, case_pil_start[next], case_pil_end[next]);
    plan_llr(0, case_llr_start[id], symbol_llr_last[0] + 1);
    plan_llr(1, case_llr_start[id], case_llr_end[id]);
    plan_llr(2, case_llr_start[next], case_llr_end[next]);
    plans_start(5, 6, 3);
    llr_note = " after a packet start cut a symbol off";

    // check the outputs once the cut while draining has been taken
    wait_segment(3, case_limit(id), "cut-off symbol: packet start after a drain");
    core_wait(2);
    if (llr_valid !== 1'b0 || llr_outputs() >> 144 !== '0)
      error("cut-off symbol: an llr_* output other than llr_data not 0 after the symbol was dropped");

    // time each packet start
    wait_llr(case_llr_end[id], case_limit(id), "cut-off symbol: workload after the cuts");
    cut_start_edge("presented late", 1, segment_first_offer[1] + 2, segment_last_cycle[0] + 10, 0);
    cut_start_edge("cut with nothing draining", 2, segment_last_cycle[1] + 10, segment_first_offer[2] + 2, 0);
    cut_start_edge("cut while the first symbol drains", 3, llr_segment_last_cycle[0] + 3, segment_last_cycle[2] + 10,
                   segment_first_offer[3] + 2);
    poll(ADDRESS_STATUS, sticky_bits(id) | 32'h0000_0400 | (1 << COMMIT_DONE) | (1 << TABLE_VALID), 32'h0000_0F0F,
         "cut-off symbol: status with TONE_ERR");

    // Cut the first symbol of a workload packet with a packet of small whose
    // commit is pending. The take follows the drop, and TONE_ERR, set when
    // the packet start is taken, must survive it.
    wait_segment(5, case_limit(id), "cut-off symbol: first symbol of the last workload packet");
    write_table(next);
    commit();
    fab_wait(20);
    ahb_check(ADDRESS_STATUS, 32'h1, 32'h3);
    det_plan_steps = 0;
    det_sop_at = -1;
    det_offset = case_det_start[next] - det_accepted;
    det_limit = case_det_end[next];
    finish_case(next, 1'b1);
    llr_note = "";
    plans_stop();
    poll(ADDRESS_STATUS, sticky_bits(next) | 32'h0000_0400 | (1 << COMMIT_DONE) | (1 << TABLE_VALID), 32'h0000_0F0F,
         "cut-off symbol: status with TONE_ERR after a take");
  endtask

  // Check the edge at which a packet start after a cut-off symbol was taken,
  // against the latest of the edges that the rule gives.
  task automatic cut_start_edge(input string what, input int step, input int latest, input int other,
                                input int another);
    int taken;
    taken = segment_first_cycle[step];
    $display("cut-off symbol, %s: packet start taken at core cycle %0d, due at %0d (other bounds %0d and %0d)",
             what, taken, latest, other, another);
    if (other >= latest || another >= latest)
      error($sformatf("cut-off symbol, %s: the case does not make the bound at %0d the latest", what, latest));
    if (taken != latest)
      error($sformatf("cut-off symbol, %s: packet start taken %0d clk_core edges from the edge that the rule gives",
                      what, taken - latest));
  endtask

  // Core reset in mid-packet, and during a pending commit.
  task automatic run_core_reset();
    int id;
    int next;
    int waited;
    int beats;
    load("mod_b6", id);
    configure(id);

    // A long reset half way through the packet, a short one later on with the
    // pin falling just before an edge, and a short one with every buffer full
    // behind a stalled output.
    for (int attempt = 0; attempt < 3; attempt++) begin
      open_case(id);
      beats = case_det_start[id] + (case_det_end[id] - case_det_start[id]) * (attempt + 2) / 4;
      if (attempt == 2) beats = case_det_start[id] + (case_det_end[id] - case_det_start[id]) * 3 / 4;
      waited = 0;
      while (det_accepted + det_offset < beats || llr_accepted + llr_offset < case_llr_start[id] + 2) begin
        core_wait(1);
        waited = waited + 1;
        if (waited > case_limit(id)) fatal("mod_b6 never reached the point of its reset");
      end
      if (attempt == 2) begin
        ready_mode = READY_LOW;
        core_wait(200);
      end
      if (llr_accepted + llr_offset >= case_llr_end[id]) fatal("mod_b6 drained before the reset");
      $display("core reset after %0d beats and %0d LLR beats of mod_b6",
               det_accepted + det_offset - case_det_start[id], llr_accepted + llr_offset - case_llr_start[id]);
      core_reset_assert(attempt == 1);
      if (outputs_at_reset[0] != 1'b1 || attempt < 2 && outputs_at_reset != 3'b111)
        error("the core reset met no transfer, so it tests nothing");
      ready_mode = READY_HIGH;
      if (attempt == 0) begin
        fork
          core_wait(40);
          begin
            poll(ADDRESS_STATUS, 32'h0, 32'h0000_0F0C, "status in core reset");
            check_table(id);
          end
        join
      end else begin
        core_wait(2);
      end
      if (attempt == 1 && (reset_beats == 0 || reset_llr_beats == 0))
        error("reset pin: no beat or LLR beat taken at the first clk_core edge after rst_core_n fell, where the ports are still open");
      restart_streams(id, 1'b0);
      core_reset_release();
      core_wait(4);
      commit();
    end
    open_case(id);
    finish_case(id, 1'b1);
    check_status(id);

    // raise a commit while the first symbol of mod_b6 holds its packet open
    load("mod_b2", next);
    send_first_symbol(id);
    write_table(next);
    commit();
    core_reset_assert();
    core_wait(10);
    poll(ADDRESS_STATUS, 32'h1, 32'h0000_0007, "status with a commit pending in core reset");
    restart_streams(next, 1'b0);
    core_reset_release();
    core_wait(4);
    open_case(next);
    finish_case(next, 1'b1);
    check_status(next);
  endtask

  // Assert rst_fab_n in the data phase of a read, so that the read is
  // abandoned, offer a write during the reset, and release it with a write
  // and a read back. The write in reset is left out with a commit pending,
  // where a table write gets ERROR anyway.
  task automatic fab_reset_pulse(input logic [11:0] address, input logic [31:0] value, input int expect_response,
                                 input logic [31:0] readback);
    logic [31:0] mask;
    bit          write_in_reset;
    mask = register_mask(address);
    write_in_reset = expect_response == RESPONSE_OKAY;
    if (write_in_reset) ahb_write(ADDRESS_TABLE + 12'h0F4, 32'h0F0F_5AA5, RESPONSE_OKAY);
    @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_engine_active = 1'b1;
    ahb_hsel = 1'b1;
    ahbn_hsel = 2'b00;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #(FAB_SKEW);
    rst_fab_n = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    @(posedge clk_fab);
    #(FAB_SKEW);
    if (write_in_reset) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ADDRESS_TABLE + 12'h0F4;
      ahb_hwrite = 1'b1;
      ahb_hwdata = 32'hDEAD_BEEF;
    end
    repeat (2) @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    repeat (2) @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_engine_active = 1'b0;
    op_clear();
    op_push(write_word(address, value, expect_response));
    op_push(read_word(address, readback, mask));
    if (write_in_reset) op_push(read_word(ADDRESS_TABLE + 12'h0F4, 32'h0F0F_5AA5, 32'hFFFF_FFFF));
    ahb_release_fab_reset = 1'b1;
    ahb_execute();
    if (rst_fab_n !== 1'b1) fatal("rst_fab_n not released");
    $display("fab reset released at %0t with a write and read back of 0x%03h", $realtime, address);
  endtask

  // Fab reset in mid-traffic, and during a pending commit.
  task automatic run_fab_reset();
    int          id;
    int          previous;
    int          other;
    int          waited;
    int          beats_before;
    logic [31:0] expected;
    load("mod_b8", id);
    configure(id);
    open_case(id);
    waited = 0;
    while (llr_accepted + llr_offset < case_llr_start[id] + (case_llr_end[id] - case_llr_start[id]) / 4) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > case_limit(id)) fatal("mod_b8 never reached its LLR traffic");
    end
    beats_before = llr_accepted;
    fab_reset_pulse(ADDRESS_TABLE + 12'h0FC, 32'hA5C3_5A3C, RESPONSE_OKAY, 32'hA5C3_5A3C);
    if (llr_accepted == beats_before) error("no LLR beat moved during the fab reset");
    poll(ADDRESS_STATUS, 32'h4, 32'h0000_0007, "status after the fab reset");
    check_table(id);
    finish_case(id, 1'b1);
    expected = sticky_bits(id) | (1 << TABLE_VALID);
    poll(ADDRESS_STATUS, expected, 32'h0000_0F0F, "status after mod_b8");

    // Raise a commit while the first symbol of mod_b8 holds its packet open,
    // so that the commit is still pending when the fab reset comes.
    previous = id;
    load("mod_b1", id);
    send_first_symbol(previous);
    write_table(id);
    commit();
    fab_reset_pulse(ADDRESS_NRU, case_nru(id) ^ 32'h3, RESPONSE_ERROR, case_nru(id));
    ahb_write(ADDRESS_TABLE, ru_config(2, 1, 0, 0, 0, 1), RESPONSE_ERROR);
    poll(ADDRESS_STATUS, 32'h1, 32'h0000_0003, "status with a commit pending after the fab reset");
    check_table(id);
    restart_streams(id, 1'b1);
    finish_case(id, 1'b1);
    check_status(id);
    check_table(id);

    // Hold a fab reset across the whole commit handshake. The core takes the
    // table while the reset is asserted, and COMMIT_DONE must survive the rest
    // of the reset.
    previous = id;
    load("mod_b2", id);
    send_first_symbol(previous);
    write_table(id);
    commit();
    fab_reset_hold();
    restart_streams(id, 1'b1);
    wait_det(case_det_start[id] + 1, case_limit(id), "packet start during the fab reset");
    fab_wait(40);
    op_clear();
    op_push(read_word(ADDRESS_STATUS, 32'h2, 32'h0000_0003));
    ahb_release_fab_reset = 1'b1;
    ahb_execute();
    $display("fab reset released at %0t after a commit taken inside it", $realtime);
    finish_case(id, 1'b1);
    check_status(id);
    check_table(id);

    // A fab reset with no commit pending raises none, so the next packet
    // still uses the active table although another one is written.
    fab_reset_hold();
    fab_wait(20);
    op_clear();
    op_push(read_word(ADDRESS_STATUS, 32'h0, 32'h0000_0003));
    ahb_release_fab_reset = 1'b1;
    ahb_execute();
    load("mod_b1", other);
    write_table(other);
    fab_wait(20);
    poll(ADDRESS_STATUS, 32'h4, 32'h0000_0007, "status after a fab reset with no commit");
    restart_streams(id, 1'b1);
    finish_case(id, 1'b1);
    expected = sticky_bits(id) | (1 << TABLE_VALID);
    poll(ADDRESS_STATUS, expected, 32'h0000_0F0F, "status after mod_b2 sent again");
  endtask

  // Assert rst_fab_n between transfers, with the bus left to the idle driver.
  task automatic fab_reset_hold();
    @(posedge clk_fab);
    #(FAB_SKEW);
    rst_fab_n = 1'b0;
    $display("fab reset at %0t", $realtime);
  endtask

  // Assert rst_fab_n in the given cycle of a transfer's data phase (0 for an
  // idle bus), delay after a clk_fab edge. A delay other than FAB_SKEW is off
  // the drive time on purpose, to show that the response waits for the next
  // edge.
  task automatic fab_reset_cut(input string what, input int cycle, input logic write, input logic [11:0] address,
                               input logic [2:0] size, input logic [31:0] wdata, input logic [1:0] response,
                               input realtime delay, input logic [31:0] check_value);
    @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_engine_active = 1'b1;
    ahb_hsel = cycle > 0;
    ahbn_hsel = 2'b00;
    ahb_htrans = cycle > 0 ? 2'b10 : 2'b00;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // hold IDLE on the bus through the data phase
    repeat (cycle > 0 ? cycle : 1) begin
      @(posedge clk_fab);
      #(FAB_SKEW);
      ahb_htrans = 2'b00;
      ahb_hsel = 1'b0;
      ahb_hwdata = wdata;
    end
    #(delay - FAB_SKEW);
    rst_fab_n = 1'b0;
    fab_reset_pulses = fab_reset_pulses + 1;
    $display("fab reset %0.3f ns after a clk_fab edge, %s, at %0t with hreadyout %b hresp %b",
             delay, what, $realtime, ahb_hreadyout, ahb_hresp);
    if ({ahb_hreadyout, ahb_hresp} !== response)
      error($sformatf("fab reset meant for the %s met hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));

    // hold the reset for three edges, then release it with traffic
    repeat (3) @(posedge clk_fab);
    #(FAB_SKEW);
    ahb_engine_active = 1'b0;
    op_clear();
    op_push(read_word(ADDRESS_ID, 32'h444D_4150, 32'hFFFF_FFFF));
    op_push(write_word(ADDRESS_CW_15, check_value, RESPONSE_OKAY));
    op_push(read_word(ADDRESS_CW_15, check_value, register_mask(ADDRESS_CW_15)));
    ahb_release_fab_reset = 1'b1;
    ahb_execute();
    if (rst_fab_n !== 1'b1) fatal("rst_fab_n not released");
  endtask

  // The table write cut off by the reset may land or not, and nothing else
  // may reach the word.
  task automatic check_cut_write(input logic [31:0] previous, input logic [31:0] cut);
    logic [31:0] value;
    ahb_read(ADDRESS_ADJ_15, value);
    if (value !== previous && value !== cut)
      error($sformatf("table word 0x%03h reads 0x%08h after a fab reset cut its write of 0x%08h, expected that or 0x%08h",
                      ADDRESS_ADJ_15, value, cut, previous));
  endtask

  // Fab resets alone and in every data-phase cycle of reads, errors and
  // table writes, each asserted mid-cycle and on the usual timing, with the
  // core taking a packet throughout.
  task automatic run_bus_reset();
    int          id;
    int          beats_before;
    logic [31:0] expected;
    realtime     delays [2];
    delays[0] = FAB_RESET_MID;
    delays[1] = FAB_SKEW;
    load("seq_tone", id);
    isolate(id);
    play_case(id);

    // reset the bus side alone, with the core running and no traffic
    foreach (delays[k])
      fab_reset_cut("bus idle", 0, 1'b0, ADDRESS_ID, 3'd2, 32'h0, 2'b10, delays[k], 32'h0123_4567 + k);
    expected = sticky_bits(id) | (1 << TABLE_VALID);
    poll(ADDRESS_STATUS, expected, 32'h0000_0F0F, "status after fab resets alone");
    check_table(id);

    // send the packet again and cut transfers off under it
    restart_streams(id, 1'b1);
    wait_llr(case_llr_start[id] + 8, case_limit(id), "seq_tone sent again");
    beats_before = llr_accepted;
    foreach (delays[k]) begin
      fab_reset_cut("read wait state", 1, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 2'b00, delays[k], 32'h0456_789A + k);
      fab_reset_cut("first error cycle", 1, 1'b0, ADDRESS_NRU, 3'd1, 32'h0, 2'b01, delays[k], 32'h089A_BCDE + k);
      fab_reset_cut("second error cycle", 2, 1'b0, ADDRESS_NRU, 3'd1, 32'h0, 2'b11, delays[k], 32'h0CDE_F012 + k);
      ahb_write(ADDRESS_ADJ_15, 32'h3C5A_A5C3, RESPONSE_OKAY);
      fab_reset_cut("table write", 1, 1'b1, ADDRESS_ADJ_15, 3'd2, 32'hC3A5_5A3C, 2'b10, delays[k], 32'h0F01_2345 + k);
      check_cut_write(32'h3C5A_A5C3, 32'hC3A5_5A3C);
    end
    $display("%0d fab resets done, %0d LLR beats taken during them", fab_reset_pulses, llr_accepted - beats_before);
    if (llr_accepted == beats_before) error("no LLR beat moved during the fab resets");
    finish_case(id, 1'b1);
    poll(ADDRESS_STATUS, expected, 32'h0000_0F0F, "status after seq_tone sent across fab resets");
    check_table(id);
  endtask

  function automatic logic [31:0] ru_config(input int nsd, input int dtm, input int nseg, input bit two_stream,
                                            input bit shared, input int bits);
    return {7'd0, 4'(bits), shared, two_stream, 2'(nseg), 5'(dtm), 12'(nsd)};
  endfunction

  function automatic logic [31:0] case_nru(input int id);
    for (int line = case_config_start[id]; line < case_config_end[id]; line++)
      if ({config_mem[line][43:34], 2'b00} == ADDRESS_NRU) return config_mem[line][31:0];
    fatal($sformatf("case %s writes no NRU", case_name[id]));
    return 0;
  endfunction

  // The pilot on offer across the release is taken at the third clk_core
  // edge after rst_core_n rose, and not before.
  task automatic first_pilot_after_release(input int accepted);
    core_wait(2);
    if (pil_accepted != accepted) error("reset pin: pilot taken at the first or second clk_core edge after rst_core_n rose");
    core_wait(1);
    if (pil_accepted != accepted + 1) error("reset pin: pilot not taken at the third clk_core edge after rst_core_n rose");
    core_wait(1);
  endtask

  // A transfer on every port in the first cycle after each reset.
  task automatic run_first_access();
    int id;
    int accepted;
    load("small", id);

    // take the table in the first fab cycle while the core is still in reset
    repeat (8) @(posedge clk_fab);
    op_clear();
    op_push(write_word(ADDRESS_NRU, case_nru(id), RESPONSE_OKAY));
    op_push(read_word(ADDRESS_NRU, case_nru(id), 32'h1F));
    ahb_release_fab_reset = 1'b1;
    ahb_execute();
    $display("fab reset released at %0t with a write and read back of NRU", $realtime);
    write_table(id);
    commit();

    // offer a beat and a pilot across the core reset release
    open_case(id);
    core_wait(4);
    core_reset_release();
    if (!(det_valid && pil_valid)) error("no beat and pilot offered across the core reset release");
    first_pilot_after_release(0);
    finish_case(id, 1'b1);
    check_status(id);

    // fab reset alone, then a read first and a write first
    fab_reset_pulse(ADDRESS_TABLE + 12'h0F8, 32'h1234_5678, RESPONSE_OKAY, 32'h1234_5678);
    op_clear();
    op_push(read_word(ADDRESS_ID, 32'h444D_4150, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_TABLE + 12'h0F8, 32'h1234_5678, 32'hFFFF_FFFF));
    ahb_execute();
    check_table(id);

    // core reset alone with a commit raised in it and both inputs offered
    core_reset_assert();
    core_wait(6);
    commit();
    restart_streams(id, 1'b1);
    core_wait(6);
    accepted = pil_accepted;
    core_reset_release();
    if (!(det_valid && pil_valid)) error("no beat and pilot offered across the core reset release");
    first_pilot_after_release(accepted);
    finish_case(id, 1'b1);
    check_status(id);

    // The same in scan mode, where the pin resets the logic directly and the
    // second stage still closes the ports. scan_mode moves only while both
    // reset paths agree, so that it cannot pulse the reset. A fab reset alone
    // first meets a commit that the open packet holds, and must keep it.
    scan_mode = 1'b1;
    send_first_symbol(id);
    write_table(id);
    commit();
    fab_reset_pulse(ADDRESS_NRU, case_nru(id) ^ 32'h3, RESPONSE_ERROR, case_nru(id));
    ahb_check(ADDRESS_STATUS, 32'h1, 32'h3);
    core_reset_assert();
    core_wait(6);
    ahb_write(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY);
    restart_streams(id, 1'b1);
    core_wait(6);
    accepted = pil_accepted;
    core_reset_release();
    first_pilot_after_release(accepted);
    scan_mode = 1'b0;
    $display("scan mode core reset done at %0t", $realtime);
    finish_case(id, 1'b1);
    check_status(id);
  endtask

  // Place a clk_fab edge in one of CLOCK_PHASES bins of the clk_core period.
  // clk_fab is 14/5 clk_core periods, so its edges meet only five phases.
  function automatic int fab_phase(input realtime edge_time);
    real phase;
    phase = edge_time - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    return int'($floor(phase * CLOCK_PHASES / period_ns)) % CLOCK_PHASES;
  endfunction

  // Wait for the clk_fab edge from which a list of transfers that starts with
  // a read puts its second transfer at the given phase. The engine drives the
  // read after the next edge, and the read takes two cycles.
  task automatic align_fab_phase(input int phase);
    realtime edge_time;
    for (int cycle = 0; cycle < CLOCK_PHASES; cycle++) begin
      fab_wait(1);
      edge_time = $realtime - FAB_SKEW - 0.1;
      if (fab_phase(edge_time + 4 * 2.5) == phase) return;
    end
  endtask

  // Assert both resets together and hold them for four clk_fab cycles, the
  // shortest reset that the power-up sequence allows.
  task automatic both_resets();
    core_reset_assert();
    fab_reset_hold();
    repeat (4) @(posedge clk_fab);
    #(FAB_SKEW);
    rst_fab_n = 1'b1;
    core_reset_release();
    core_wait(4);
  endtask

  // Report each rule once a commit.
  task automatic commit_rule(inout logic [6:0] failed, input int rule, input string message);
    if (failed[rule]) return;
    failed[rule] = 1'b1;
    error(message);
  endtask

  // Commit with the block idle and read STATUS back to back from the data
  // phase of the COMMIT write on. Before COMMIT_DONE the verdict bits may
  // show the previous table's verdict, then 0 while the table is checked,
  // then the new one, but never go back.
  task automatic watch_commit(input string what, input int phase, input bit valid, output int measured);
    logic [1:0]  expected;
    logic [1:0]  previous;
    logic [1:0]  verdict;
    logic [31:0] value;
    logic [6:0]  failed;
    int          reads;
    int          offset;
    int          stage;
    int          first_done;
    string       trace;
    string       where;
    expected = valid ? 2'b01 : 2'b10;
    reads = (IDLE_COMMIT_FAB_CYCLES + 12) / 2 + 1;
    align_fab_phase(phase);
    op_clear();
    op_push(read_word(ADDRESS_STATUS, 32'h0, 32'h0000_0001));
    op_push(write_word(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY));
    for (int read = 0; read < reads; read++) op_push(read_word(ADDRESS_STATUS, 32'h0, 32'h0));
    ahb_execute();
    measured = fab_phase(op_address_time[1]);
    previous = op_rdata[0][TABLE_ERR:TABLE_VALID];

    // judge each read
    stage = 0;
    first_done = -1;
    failed = '0;
    trace = "";
    for (int read = 0; read < reads; read++) begin
      value = op_rdata[2 + read];
      verdict = value[TABLE_ERR:TABLE_VALID];
      offset = int'((op_address_time[2 + read] - op_address_time[1]) / 2.5) - 1;
      trace = {trace, $sformatf(" %0d:%03h", offset, value[11:0])};
      where = $sformatf("commit status, %s, phase %0d: STATUS 0x%03h %0d clk_fab cycles after the data phase of the COMMIT write",
                        what, measured, value[11:0], offset);
      if (value[COMMIT_DONE:COMMIT_PENDING] == 2'b00)
        commit_rule(failed, 0, {where, ", with neither COMMIT_PENDING nor COMMIT_DONE"});
      if (verdict == 2'b11) commit_rule(failed, 1, {where, ", with TABLE_VALID and TABLE_ERR both set"});
      if (offset >= IDLE_COMMIT_FAB_CYCLES && value[COMMIT_DONE:COMMIT_PENDING] != 2'b10)
        commit_rule(failed, 2, $sformatf("%s, but an idle commit is done within %0d", where, IDLE_COMMIT_FAB_CYCLES));

      // the verdict in order: previous, cleared, new, and the new one once done
      if (first_done < 0 && value[COMMIT_DONE]) begin
        first_done = offset;
        if (verdict != expected)
          commit_rule(failed, 3, {where, ", the first read with COMMIT_DONE, without the verdict of the ",
                                  valid ? "valid" : "invalid", " table taken"});
      end else if (first_done >= 0) begin
        if (!value[COMMIT_DONE] || verdict != expected)
          commit_rule(failed, 4, {where, ", changed after the commit was done"});
      end else if (verdict == 2'b00) begin
        if (stage == 2) commit_rule(failed, 5, {where, ", with the verdict cleared after the new one showed"});
        if (stage == 0) stage = 1;
      end else if (verdict == expected && (stage > 0 || previous != expected)) begin
        stage = 2;
      end else if (verdict == previous) begin
        if (stage > 0) commit_rule(failed, 6, {where, ", with the previous table's verdict after the take"});
      end else if (verdict != 2'b11) begin
        commit_rule(failed, 6, {where, ", with the verdict of neither table"});
      end
    end
    $display("commit status, %s, phase %0d: done at %0d, STATUS 0x%03h before and by clk_fab cycles after the data phase:%s",
             what, measured, first_done, op_rdata[0][11:0], trace);
  endtask

  // Commit status as a driver polls it after the power-up resets: an invalid
  // table, a valid one after it, the same valid one again, and an invalid one
  // after that, each COMMIT write placed on every phase of the clocks.
  task automatic commit_status_phases();
    string kinds [4] = '{"invalid table after both resets", "valid table after an invalid one",
                         "valid table after a valid one", "invalid table after a valid one"};
    bit    covered [4][CLOCK_PHASES];
    int    measured;
    int    phases;
    for (int kind = 0; kind < 4; kind++)
      for (int phase = 0; phase < CLOCK_PHASES; phase++) covered[kind][phase] = 1'b0;
    for (int phase = 0; phase < CLOCK_PHASES; phase++) begin
      both_resets();
      op_clear();
      op_push(write_word(ADDRESS_NRU, 32'd1, RESPONSE_OKAY));
      op_push(write_word(ADDRESS_TABLE, ru_config(48, 3, 0, 0, 0, 5), RESPONSE_OKAY));
      ahb_execute();
      for (int kind = 0; kind < 4; kind++) begin
        if (kind == 1) ahb_write(ADDRESS_TABLE, ru_config(48, 3, 0, 0, 0, 4), RESPONSE_OKAY);
        if (kind == 3) ahb_write(ADDRESS_TABLE, ru_config(48, 3, 0, 0, 0, 5), RESPONSE_OKAY);
        watch_commit(kinds[kind], phase, kind == 1 || kind == 2, measured);
        covered[kind][measured] = 1'b1;
      end
    end

    // each kind must have met four phases or more
    for (int kind = 0; kind < 4; kind++) begin
      phases = 0;
      for (int phase = 0; phase < CLOCK_PHASES; phase++) phases = phases + int'(covered[kind][phase]);
      $display("commit status, %s: %0d of %0d clock phases", kinds[kind], phases, CLOCK_PHASES);
      if (phases < 4) error($sformatf("commit status, %s: COMMIT writes met only %0d clock phases", kinds[kind], phases));
    end
  endtask

  // A commit raised while the previous packet drains under backpressure.
  task automatic run_commit();
    int          first;
    int          second;
    int          id;
    int          last;
    int          accepted;
    logic [31:0] value;
    load("mod_b10", first);
    load("mod_b2", second);
    configure(first);
    open_case(first);
    wait_det(case_det_end[first], case_limit(first), "mod_b10");
    ready_mode = READY_LOW;
    core_wait(2);
    if (llr_accepted + llr_offset >= case_llr_end[first]) fatal("mod_b10 drained before the commit");
    ahb_write(ADDRESS_TABLE + 12'h04C, 32'h0000_1357, RESPONSE_OKAY);
    write_table(second);
    commit();
    open_case(second);
    core_wait(400);
    if (llr_accepted + llr_offset >= case_llr_end[first]) fatal("mod_b10 drained with llr_ready low");
    if (det_accepted + det_offset != case_det_start[second]) error("packet start taken before the drain");
    poll(ADDRESS_STATUS, 32'h1, 32'h0000_0003, "status while the previous packet drains");

    // write while the open packet holds the commit
    op_clear();
    op_push(write_word(ADDRESS_TABLE, 32'h0000_0002, RESPONSE_ERROR));
    op_push(write_word(ADDRESS_NRU, 32'h0000_0010, RESPONSE_ERROR));
    op_push(write_word(ADDRESS_TABLE + 12'h04C, 32'h0000_0002, RESPONSE_ERROR));
    op_push(read_word(ADDRESS_TABLE + 12'h04C, 32'h0000_1357, 32'hFFFF_FFFF));
    op_push(write_word(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY));
    op_push(read_word(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF));
    op_push(make_transfer(2'b10, 0, 1'b1, ADDRESS_TABLE + 12'h0FC, 3'd1, 32'h0000_0002, RESPONSE_ERROR, '0, '0));
    op_push(make_transfer(2'b10, 0, 1'b0, ADDRESS_ID, 3'd0, '0, RESPONSE_ERROR, '0, '0));
    op_push(read_word(ADDRESS_STATUS, 32'h1, 32'h3));
    ahb_execute();
    check_table(second);
    $display("commit held for %0d LLR beats of mod_b10", case_llr_end[first] - llr_accepted - llr_offset);

    ready_mode = READY_HIGH;
    wait_det(case_det_start[second] + 1, case_limit(first), "packet start of mod_b2 after the drain");
    commit_after_packet($realtime - CORE_SKEW - 0.05, SOP_COMMIT_FAB_CYCLES,
                        "packet start: mod_b2 taken at its det_sop beat");
    wait_llr(case_llr_end[first], case_limit(first), "mod_b10");
    finish_case(second, 1'b1);
    if (det_cycle[case_det_start[second]] <= llr_cycle[case_llr_end[first] - 1])
      error("packet start taken before the last LLR beat of the previous packet");
    check_status(second);
    ahb_read(ADDRESS_CTRL, value);
    if (value != 0) error("commit pending after one commit was taken");

    // invalid tables hold the packet start until a valid one is taken
    load("small", id);
    accepted = det_accepted;
    for (int variant = 0; variant < 10; variant++) begin
      write_table(id);
      op_clear();
      case (variant)
        0: op_push(write_word(ADDRESS_NRU, 32'd0, RESPONSE_OKAY));
        1: op_push(write_word(ADDRESS_NRU, 32'd17, RESPONSE_OKAY));
        2: op_push(write_word(ADDRESS_TABLE, ru_config(234, 9, 0, 1, 0, 3), RESPONSE_OKAY));
        3: op_push(write_word(ADDRESS_TABLE, ru_config(0, 9, 0, 1, 0, 6), RESPONSE_OKAY));
        4: op_push(write_word(ADDRESS_TABLE, ru_config(225, 9, 0, 1, 0, 6), RESPONSE_OKAY));
        5: op_push(write_word(ADDRESS_TABLE, ru_config(3922, 1, 0, 0, 0, 6), RESPONSE_OKAY));
        6: op_push(write_word(ADDRESS_TABLE, ru_config(234, 9, 0, 0, 1, 6), RESPONSE_OKAY));
        7: begin
          op_push(write_word(ADDRESS_NRU, 32'd2, RESPONSE_OKAY));
          op_push(write_word(ADDRESS_TABLE + 12'h010, ru_config(234, 9, 0, 0, 1, 6), RESPONSE_OKAY));
        end
        8: begin
          op_push(write_word(ADDRESS_NRU, 32'd2, RESPONSE_OKAY));
          op_push(write_word(ADDRESS_TABLE, ru_config(3920, 20, 2, 1, 0, 12), RESPONSE_OKAY));
          op_push(write_word(ADDRESS_TABLE + 12'h010, ru_config(392, 1, 0, 0, 0, 2), RESPONSE_OKAY));
        end
        default: ;
      endcase
      if (ops > 0) ahb_execute();
      commit();
      if (variant == 0) open_case(id);
      if (variant < 9) begin
        poll(ADDRESS_STATUS, 32'hA, 32'h0000_000F, $sformatf("status with invalid variant %0d", variant));
        if (det_accepted != accepted) error($sformatf("packet start accepted with invalid variant %0d", variant));
      end
    end
    finish_case(id, 1'b1);
    check_status(id);

    // sixteen entries are a valid table, seen on one beat and dropped by a core reset
    write_sixteen_entries();
    commit();
    restart_streams(id, 1'b0);
    det_limit = case_det_start[id] + 1;
    pil_limit = case_pil_start[id] + 1;
    wait_det(case_det_start[id] + 1, 1000, "packet start with sixteen entries");
    poll(ADDRESS_STATUS, 32'h6, 32'h0000_000F, "status with sixteen entries");
    load("mod_b12", last);
    core_reset_assert();
    core_wait(10);
    restart_streams(last, 1'b0);
    core_reset_release();
    core_wait(4);
    play_case(last);

    // After a packet whose codewords have all ended, a commit is taken with no
    // packet following, and so is the next one after that take.
    write_sixteen_entries();
    idle_commit("idle commit: sixteen entries after mod_b12", 5'd16);
    write_table(id);
    idle_commit("idle commit: small after a take", 5'(case_nru(id)));

    // The take ended the packet, so beats without det_sop are taken and
    // dropped with no error: three random beats, then the second symbol of
    // small with pilots on offer, then small from its packet start.
    find_symbols(id);
    restart_streams(id, 1'b1);
    det_stray = 3;
    plan_detector(0, symbol_det_first[1], symbol_det_last[1] + 1, -1, 0);
    plan_detector(1, case_det_start[id], case_det_end[id], -1, 0);
    plans_start(2, 0, 0);
    finish_case(id, 1'b1);
    if (det_stray != 0) error($sformatf("%0d beats without a packet start not taken after a take", det_stray));
    plans_stop();
    check_status(id);

    // A commit raised while a packet is open waits for its last codeword, even
    // with the block empty.
    send_first_symbol(id);
    write_table(last);
    ahb_write(ADDRESS_CTRL, 32'h1, RESPONSE_OKAY);
    for (int check = 0; check < 10; check++) begin
      fab_wait(10);
      ahb_read(ADDRESS_STATUS, value);
      if (value[1:0] != 2'b01)
        error($sformatf("open packet: STATUS 0x%08h with the first symbol of small out, but the commit must wait for its last codeword",
                        value));
    end
    det_limit = case_det_end[id];
    pil_limit = case_pil_end[id];
    wait_llr(case_llr_end[id], case_limit(id), "small after its commit waited");
    commit_after_packet($realtime - CORE_SKEW - 0.05, IDLE_COMMIT_FAB_CYCLES,
                        "open packet: mod_b12 after the last codeword of small");
    finish_case(id, 1'b1);
    restart_streams(last, 1'b1);
    finish_case(last, 1'b1);
    check_status(last);

    commit_status_phases();
  endtask

  task automatic write_sixteen_entries();
    op_clear();
    op_push(write_word(ADDRESS_NRU, 32'd16, RESPONSE_OKAY));
    for (int entry = 0; entry < 16; entry++)
      op_push(write_word(ADDRESS_TABLE + 12'(16 * entry), ru_config(2, 1, 0, 0, 0, 1), RESPONSE_OKAY));
    ahb_execute();
  endtask

  // Register map and bus protocol.
  task automatic run_registers();
    int          id;
    int          aliases;
    logic [11:0] address;
    logic [11:0] alias_address;
    aliases = 0;
    op_clear();
    op_push(read_word(ADDRESS_ID, 32'h444D_4150, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF));
    op_push(write_word(ADDRESS_ID, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(write_word(ADDRESS_STATUS, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(write_word(ADDRESS_COUNT, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(write_word(ADDRESS_CTRL, 32'hFFFF_FFFE, RESPONSE_OKAY));
    op_push(read_word(ADDRESS_ID, 32'h444D_4150, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF));
    ahb_execute();

    // unmapped addresses
    op_clear();
    op_push(write_word(12'h014, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(write_word(12'h200, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(write_word(12'hFFC, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(read_word(12'h014, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(12'h0FC, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(12'h200, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(12'h804, 32'h0, 32'hFFFF_FFFF));
    op_push(read_word(12'hFFC, 32'h0, 32'hFFFF_FFFF));
    ahb_execute();

    // field widths, written and read back to back
    op_clear();
    op_push(write_word(ADDRESS_NRU, 32'hFFFF_FFFF, RESPONSE_OKAY));
    op_push(read_word(ADDRESS_NRU, 32'h0000_001F, 32'hFFFF_FFFF));
    for (int word = 0; word < 4; word++) begin
      op_push(write_word(ADDRESS_TABLE + 12'h0F0 + 12'(4 * word), 32'hFFFF_FFFF, RESPONSE_OKAY));
      op_push(read_word(ADDRESS_TABLE + 12'h0F0 + 12'(4 * word), register_mask(ADDRESS_TABLE + 12'(4 * word)), 32'hFFFF_FFFF));
    end
    op_push(write_word(ADDRESS_TABLE + 12'h0E8, 32'h1357_9BDF, RESPONSE_OKAY));
    op_push(write_word(ADDRESS_TABLE + 12'h0E8, 32'h2468_ACE0, RESPONSE_OKAY));
    op_push(read_word(ADDRESS_TABLE + 12'h0E8, 32'h2468_ACE0, 32'hFFFF_FFFF));
    op_push(read_word(ADDRESS_TABLE + 12'h0E8, 32'h2468_ACE0, 32'hFFFF_FFFF));
    op_push(make_transfer(2'b11, 0, 1'b0, ADDRESS_TABLE + 12'h0E8, 3'd2, '0, RESPONSE_OKAY, 32'h2468_ACE0, 32'hFFFF_FFFF));
    ahb_execute();

    // IDLE and BUSY in the middle of traffic, selected or not
    op_clear();
    op_push(write_word(ADDRESS_TABLE + 12'h0E4, 32'h0BAD_CAFE, RESPONSE_OKAY));
    op_push(make_transfer(2'b00, 0, 1'b1, ADDRESS_TABLE + 12'h0E4, 3'd2, '0, RESPONSE_ANY, '0, '0));
    op_push(make_transfer(2'b01, 0, 1'b1, ADDRESS_TABLE + 12'h0E4, 3'd2, '0, RESPONSE_ANY, '0, '0));
    op_push(read_word(ADDRESS_TABLE + 12'h0E4, 32'h0BAD_CAFE, 32'hFFFF_FFFF));
    op_push(make_transfer(2'b01, 0, 1'b0, ADDRESS_ID, 3'd2, '0, RESPONSE_ANY, '0, '0));
    op_push(make_transfer(2'b00, -1, 1'b1, ADDRESS_TABLE + 12'h0E4, 3'd2, '0, RESPONSE_ANY, '0, '0));
    op_push(read_word(ADDRESS_TABLE + 12'h0E4, 32'h0BAD_CAFE, 32'hFFFF_FFFF));
    ahb_execute();

    // slots below, with the own slot's next transfer held by their wait states
    op_clear();
    op_push(write_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_1111, RESPONSE_OKAY));
    op_push(make_transfer(2'b10, 1, 1'b0, 12'h123, 3'd2, '0, RESPONSE_OKAY, 32'hB000_0123, 32'hFFFF_FFFF));
    op_push(write_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_2222, RESPONSE_OKAY));
    op_push(make_transfer(2'b10, 2, 1'b1, 12'h456, 3'd2, 32'hFFFF_FFFF, RESPONSE_OKAY, '0, '0));
    op_push(read_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_2222, 32'hFFFF_FFFF));
    op_push(make_transfer(2'b10, 2, 1'b0, 12'h789, 3'd2, '0, RESPONSE_OKAY, 32'hB010_0789, 32'hFFFF_FFFF));
    op_push(write_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_3333, RESPONSE_OKAY));
    op_push(make_transfer(2'b10, 1, 1'b1, 12'hABC, 3'd2, 32'h0, RESPONSE_OKAY, '0, '0));
    op_push(read_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_3333, 32'hFFFF_FFFF));
    ahb_execute();

    // sizes other than a word
    op_clear();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      op_push(make_transfer(2'b10, 0, 1'b1, ADDRESS_TABLE + 12'h0E0, 3'(size), 32'h0000_4444, RESPONSE_ERROR, '0, '0));
      op_push(make_transfer(2'b10, 0, 1'b0, ADDRESS_ID, 3'(size), '0, RESPONSE_ERROR, '0, '0));
    end
    op_push(read_word(ADDRESS_TABLE + 12'h0E0, 32'h0000_3333, 32'hFFFF_FFFF));
    op_push(make_transfer(2'b10, 0, 1'b1, ADDRESS_CTRL, 3'd0, 32'h1, RESPONSE_ERROR, '0, '0));
    op_push(read_word(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF));
    ahb_execute();

    // every table word and NRU with a value of its own
    op_clear();
    op_queue(write_word(ADDRESS_NRU, register_pattern(ADDRESS_NRU), RESPONSE_OKAY));
    for (int word = 0; word < 64; word++)
      op_queue(write_word(ADDRESS_TABLE + 12'(4 * word), register_pattern(ADDRESS_TABLE + 12'(4 * word)),
                          RESPONSE_OKAY));
    op_flush();
    check_registers("after the table was filled");

    // Write the inverse to every unmapped address one bit away from a
    // register, and read it back as 0. A partial address decode would land
    // the write on the register.
    op_clear();
    for (int word = 0; word < 69; word++) begin
      address = word < 5 ? 12'(4 * word) : ADDRESS_TABLE + 12'(4 * (word - 5));
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        alias_address = address ^ (12'd1 << bit_index);
        if (!register_mapped(alias_address)) begin
          op_queue(write_word(alias_address, ~register_pattern(address), RESPONSE_OKAY));
          aliases = aliases + 1;
        end
      end
    end
    op_flush();
    check_registers("after writes to unmapped aliases");
    op_clear();
    for (int word = 0; word < 69; word++) begin
      address = word < 5 ? 12'(4 * word) : ADDRESS_TABLE + 12'(4 * (word - 5));
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        alias_address = address ^ (12'd1 << bit_index);
        if (!register_mapped(alias_address)) op_queue(read_word(alias_address, 32'h0, 32'hFFFF_FFFF));
      end
    end
    op_flush();
    $display("%0d unmapped aliases written and read back", aliases);

    // a short packet with the registers in use
    load("small", id);
    play_case(id);
    check_count(int'(case_meta[id][5]), int'(case_meta[id][6]), "count after small");
  endtask

  initial begin : main
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      $display("no +test, running %s", test_name);
    #(0.001);
    $display("run %s with clk_core at %0.6f ns", test_name, period_ns);
    if (test_name != "first_access") power_up();
    run_started = 1'b1;
    #(0.001);
    if (!run_known) fatal({"unknown run ", test_name});
    wait (run_done);
    finish_run();
  end

  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_known = 1'b1;
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : modulations_run
    wait (run_started);
    if (test_name == "modulations") begin
      run_known = 1'b1;
      run_modulations();
      run_done = 1'b1;
    end
  end

  initial begin : su_two_tones_run
    wait (run_started);
    if (test_name == "su_two_tones") begin
      run_known = 1'b1;
      run_su_two_tones();
      run_done = 1'b1;
    end
  end

  initial begin : multiru_run
    wait (run_started);
    if (test_name == "multiru") begin
      run_known = 1'b1;
      run_multiru();
      run_done = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (run_started);
    if (test_name == "backpressure") begin
      run_known = 1'b1;
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin : pilots_run
    wait (run_started);
    if (test_name == "pilots") begin
      run_known = 1'b1;
      run_pilots();
      run_done = 1'b1;
    end
  end

  initial begin : sequence_run
    wait (run_started);
    if (test_name == "sequence") begin
      run_known = 1'b1;
      run_sequence();
      run_done = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (run_started);
    if (test_name == "core_reset") begin
      run_known = 1'b1;
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : fab_reset_run
    wait (run_started);
    if (test_name == "fab_reset") begin
      run_known = 1'b1;
      run_fab_reset();
      run_bus_reset();
      run_done = 1'b1;
    end
  end

  initial begin : bus_reset_run
    wait (run_started);
    if (test_name == "bus_reset") begin
      run_known = 1'b1;
      run_bus_reset();
      run_done = 1'b1;
    end
  end

  initial begin : first_access_run
    wait (run_started);
    if (test_name == "first_access") begin
      run_known = 1'b1;
      run_first_access();
      run_done = 1'b1;
    end
  end

  initial begin : commit_run
    wait (run_started);
    if (test_name == "commit") begin
      run_known = 1'b1;
      run_commit();
      run_done = 1'b1;
    end
  end

  initial begin : registers_run
    wait (run_started);
    if (test_name == "registers") begin
      run_known = 1'b1;
      run_registers();
      run_done = 1'b1;
    end
  end

endmodule
