// Unknown-output check of dmap after reset
`timescale 1ns/1ps
module dmap_xcheck_tb;

  localparam integer IDLE_CYCLES = 400;
  localparam integer PACKET_CYCLES = 4000;

  reg          clk_core;
  reg          clk_fab;
  reg          rst_core_n;
  reg          rst_fab_n;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  reg          det_valid;
  wire         det_ready;
  reg  [23:0]  det_i;
  reg  [23:0]  det_q;
  reg  [15:0]  det_weight;
  reg  [1:0]   det_stream;
  reg  [23:0]  det_tone;
  reg          det_sop;
  reg          det_eos;
  reg          pil_valid;
  wire         pil_ready;
  reg          pil_first;
  reg  [11:0]  pil_phase;
  reg  [15:0]  pil_slope;
  wire         llr_valid;
  reg          llr_ready;
  wire [143:0] llr_data;
  wire [4:0]   llr_count;
  wire [3:0]   llr_ru;
  wire         llr_cw_end;
  wire [4:0]   llr_cw_pos;
  wire         llr_first;
  wire         llr_ru_last;
  wire         llr_sym_last;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [31:0]  ahb_hwdata;
  reg          ahb_hsel;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  reg  [1:0]   ahbn_hsel;
  wire [63:0]  ahbn_hrdata;
  wire [1:0]   ahbn_hreadyout;
  wire [1:0]   ahbn_hresp;
  wire [11:0]  ahbs_haddr;
  wire [1:0]   ahbs_htrans;
  wire         ahbs_hwrite;
  wire [2:0]   ahbs_hsize;
  wire [31:0]  ahbs_hwdata;
  wire         ahbs_hready;
  wire [2:0]   ahbs_hsel;
  reg  [95:0]  ahbs_hrdata;
  reg  [2:0]   ahbs_hreadyout;
  reg  [2:0]   ahbs_hresp;

  // single slave on the bus
  wire         ahb_hready = ahb_hreadyout;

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

  reg  [47:0]  config_mem [0:63];
  reg  [95:0]  det_mem [0:4095];
  reg  [31:0]  pil_mem [0:63];
  reg  [31:0]  meta [0:6];
  integer      det_accepted;
  integer      pil_accepted;
  integer      llr_accepted;
  integer      unknown_control;
  integer      unknown_data;
  integer      checked_edges;
  integer      bad_responses;
  reg          commit_fail;
  reg  [31:0]  status;
  reg  [31:0]  discard;
  reg          response;
  reg          checking;
  reg          undriven_reset;
  reg          det_enable;
  reg  [20:0]  unknown_seen;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.446 clk_core = 1'b1;
      #0.447 clk_core = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #0.37;
    forever begin
      #1.25 clk_fab = 1'b1;
      #1.25 clk_fab = 1'b0;
    end
  end

  // One bit for each control output that is unknown now: the one-bit ports,
  // ahb_hrdata, which reads 0 outside a read, and the sideband of a valid beat.
  function [20:0] unknown_now;
    input dummy;
    begin
      unknown_now = {^det_ready === 1'bx, ^pil_ready === 1'bx, ^llr_valid === 1'bx, ^ahb_hreadyout === 1'bx,
                     ^ahb_hresp === 1'bx, ^llr_cw_end === 1'bx, ^llr_first === 1'bx, ^llr_ru_last === 1'bx,
                     ^llr_sym_last === 1'bx, ^ahbn_hreadyout === 1'bx, ^ahbn_hresp === 1'bx,
                     ^ahbs_hsel === 1'bx, ^ahbs_hwrite === 1'bx, ^ahbs_hready === 1'bx, ^ahbs_htrans === 1'bx,
                     ^scan_out === 1'bx, ^ahb_hrdata === 1'bx,
                     llr_valid === 1'b1 && ^llr_count === 1'bx, llr_valid === 1'b1 && ^llr_ru === 1'bx,
                     llr_valid === 1'b1 && ^llr_cw_pos === 1'bx, 1'b0};
    end
  endfunction

  task note_unknown;
    input [20:0] unknown;
    begin
      unknown_seen = unknown_seen | unknown;
      if (unknown != 0) begin
        unknown_control = unknown_control + 1;
        if (unknown_control <= 3)
          $display("unknown output at %0t: %0s", $realtime, output_names(unknown));
      end
    end
  endtask

  function string output_names(input [20:0] unknown);
    integer n;
    begin
      output_names = "";
      for (n = 20; n >= 1; n = n - 1)
        if (unknown[n]) output_names = {output_names, " ", name_of(n)};
    end
  endfunction

  function string name_of;
    input integer n;
    begin
      case (n)
        20: name_of = "det_ready";
        19: name_of = "pil_ready";
        18: name_of = "llr_valid";
        17: name_of = "ahb_hreadyout";
        16: name_of = "ahb_hresp";
        15: name_of = "llr_cw_end";
        14: name_of = "llr_first";
        13: name_of = "llr_ru_last";
        12: name_of = "llr_sym_last";
        11: name_of = "ahbn_hreadyout";
        10: name_of = "ahbn_hresp";
        9:  name_of = "ahbs_hsel";
        8:  name_of = "ahbs_hwrite";
        7:  name_of = "ahbs_hready";
        6:  name_of = "ahbs_htrans";
        5:  name_of = "scan_out";
        4:  name_of = "ahb_hrdata";
        3:  name_of = "llr_count";
        2:  name_of = "llr_ru";
        1:  name_of = "llr_cw_pos";
        default: name_of = "?";
      endcase
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      checked_edges = checked_edges + 1;
      note_unknown(unknown_now(1'b0));
      if (llr_valid === 1'b1 && ^llr_data === 1'bx) unknown_data = unknown_data + 1;
    end
    if (det_valid === 1'b1 && det_ready === 1'b1) det_accepted = det_accepted + 1;
    if (pil_valid === 1'b1 && pil_ready === 1'b1) pil_accepted = pil_accepted + 1;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) llr_accepted = llr_accepted + 1;
  end

  always @(posedge clk_fab) begin
    if (checking) note_unknown(unknown_now(1'b0));
  end

  // detector and pilot streams
  always @(posedge clk_core) begin
    #0.1;
    if (det_accepted < meta[1] && checking && det_enable) begin
      det_valid = 1'b1;
      det_i = {det_mem[det_accepted][23:12], det_mem[det_accepted][11:0]};
      det_q = {det_mem[det_accepted][47:36], det_mem[det_accepted][35:24]};
      det_weight = {det_mem[det_accepted][63:56], det_mem[det_accepted][55:48]};
      det_tone = {det_mem[det_accepted][87:76], det_mem[det_accepted][75:64]};
      det_stream = {det_mem[det_accepted][89], det_mem[det_accepted][88]};
      det_sop = det_mem[det_accepted][90];
      det_eos = det_mem[det_accepted][91];
    end else begin
      det_valid = 1'b0;
    end
    if (pil_accepted < meta[2] && checking && det_enable) begin
      pil_valid = 1'b1;
      pil_phase = pil_mem[pil_accepted][11:0];
      pil_slope = pil_mem[pil_accepted][27:12];
      pil_first = pil_mem[pil_accepted][28];
    end else begin
      pil_valid = 1'b0;
    end
  end

  // One AHB-Lite transfer. The response is that of the last data-phase
  // cycle, and a data phase that never ends gives up after 20 cycles.
  task ahb_transfer;
    input         write;
    input  [11:0] address;
    input  [31:0] wdata;
    output [31:0] rdata;
    output        response;
    integer       waited;
    begin
      @(posedge clk_fab);
      #0.2;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      ahb_hsize = 3'd2;
      @(posedge clk_fab);
      #0.2;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = wdata;
      waited = 0;
      while (ahb_hreadyout !== 1'b1 && waited < 20) begin
        @(posedge clk_fab);
        #0.2;
        waited = waited + 1;
      end
      rdata = ahb_hrdata;
      response = ahb_hreadyout === 1'b1 ? ahb_hresp : 1'bx;
    end
  endtask

  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    reg   [31:0] rdata;
    reg          response;
    begin
      ahb_transfer(1'b1, address, data, rdata, response);
      if (response !== 1'b0) begin
        $display("write of 0x%03h got response %b, expected OKAY", address, response);
        bad_responses = bad_responses + 1;
      end
    end
  endtask

  integer line;
  integer cycles;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    undriven_reset = $test$plusargs("undriven_reset");
    unknown_seen = 21'h0;
    checking = 1'b0;
    det_enable = 1'b0;
    det_accepted = 0;
    pil_accepted = 0;
    llr_accepted = 0;
    unknown_control = 0;
    unknown_data = 0;
    checked_edges = 0;
    bad_responses = 0;
    commit_fail = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    det_valid = 1'b0;
    det_i = 24'h0;
    det_q = 24'h0;
    det_weight = 16'h0;
    det_stream = 2'b00;
    det_tone = 24'h0;
    det_sop = 1'b0;
    det_eos = 1'b0;
    pil_valid = 1'b0;
    pil_first = 1'b0;
    pil_phase = 12'h0;
    pil_slope = 16'h0;
    llr_ready = 1'b1;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_hsel = 1'b0;
    ahbn_hsel = 2'b00;
    ahbs_hrdata = 96'h0;
    ahbs_hreadyout = 3'b111;
    ahbs_hresp = 3'b000;
    $readmemh("tests/cases/small/meta.hex", meta);
    $readmemh("tests/cases/small/config.hex", config_mem, 0, meta[0] - 1);
    $readmemh("tests/cases/small/det.hex", det_mem, 0, meta[1] - 1);
    $readmemh("tests/cases/small/pil.hex", pil_mem, 0, meta[2] - 1);

    // apply both resets, or leave them floating to show that the check fails
    if (undriven_reset) begin
      rst_core_n = 1'bz;
      rst_fab_n = 1'bz;
      $display("resets left undriven");
    end else begin
      rst_core_n = 1'b0;
      rst_fab_n = 1'b0;
    end
    repeat (8) @(posedge clk_fab);
    #0.2;
    checking = 1'b1;
    $display("checking outputs from %0t", $realtime);
    repeat (4) @(posedge clk_fab);
    #0.2;
    if (!undriven_reset) rst_fab_n = 1'b1;
    @(posedge clk_core);
    #0.3;
    if (!undriven_reset) rst_core_n = 1'b1;

    // check that both resets together left no commit pending
    ahb_transfer(1'b0, 12'h00C, 32'h0, status, response);
    $display("STATUS after both resets: %b", status);
    if (status[0] !== 1'b0) begin
      $display("power-up commit: STATUS.COMMIT_PENDING reads %b after both resets, which must clear the commit request",
               status[0]);
      commit_fail = 1'b1;
    end
    ahb_transfer(1'b1, 12'h1FC, 32'h0, discard, response);
    if (response !== 1'b0) begin
      $display("power-up commit: a table write after both resets got response %b, expected OKAY", response);
      commit_fail = 1'b1;
    end

    // idle with traffic off
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("%0d edges idle, %0d with an unknown output", checked_edges, unknown_control);

    // a short packet
    for (line = 0; line < meta[0]; line = line + 1)
      ahb_write({config_mem[line][43:34], 2'b00}, config_mem[line][31:0]);
    ahb_write(12'h004, 32'h1);
    det_enable = 1'b1;
    cycles = 0;
    while (llr_accepted < meta[3] && cycles < PACKET_CYCLES) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    repeat (50) @(posedge clk_core);
    $display("packet: %0d of %0d beats in, %0d of %0d LLR beats out", det_accepted, meta[1], llr_accepted, meta[3]);
    $display("%0d edges checked, %0d with an unknown control output, %0d LLR beats with unknown data",
             checked_edges, unknown_control, unknown_data);
    if (unknown_seen != 0) $display("outputs found unknown:%0s", output_names(unknown_seen));
    if (unknown_control != 0 || llr_accepted != meta[3] || commit_fail || bad_responses != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
