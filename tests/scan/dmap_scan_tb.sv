// Scan shift testbench

`timescale 1ns / 1ps

module dmap_scan_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 16384;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // chain lengths and clocks from the stitching report
  int length [Chains];
  int on_fab [Chains];
  int cycles;

  bit sent [Chains][MaxCycles];
  logic [30:0] lfsr [Chains];
  int compared [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int count [2];
  bit done [2];

  dmap dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // 100 MHz shift clocks, clk_fab at its own phase
  always #5.0 clk_core = !clk_core;
  initial begin
    #3.0;
    forever #5.0 clk_fab = !clk_fab;
  end

  function automatic string clock_name(input bit fab);
    return fab ? "clk_fab" : "clk_core";
  endfunction

  // Compare each scan output with the bit sent one chain length earlier, then send the next bit.
  // Every SDFH flop passes its input on inverted, so a chain of odd length inverts.
  task automatic shift(input bit fab);
    int cycle;
    bit expected;
    cycle = count[fab];
    for (int chain = 0; chain < Chains; chain++) begin
      if (on_fab[chain] == fab) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end
    count[fab] = cycle + 1;
    if (count[fab] % 1000 == 0) begin
      $display("scan: %0d of %0d cycles shifted on %s", count[fab], cycles, clock_name(fab));
    end
    if (count[fab] == cycles) begin
      done[fab] = 1'b1;
    end
  endtask

  always @(negedge clk_core) begin
    if (!done[0]) begin
      shift(1'b0);
    end
  end

  always @(negedge clk_fab) begin
    if (!done[1]) begin
      shift(1'b1);
    end
  end

  // read the chains and shift a sequence of twice the longest chain
  initial begin
    int longest;
    int failed;
    int value;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +length%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("fab%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +fab%0d", chain);
      end
      on_fab[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
    end
    cycles = 2 * longest + 64;
    if (cycles > MaxCycles) begin
      $fatal(1, "scan: %0d cycles exceed the testbench's %0d", cycles, MaxCycles);
    end
    $display("scan: shifting %0d cycles into %0d chains, longest %0d", cycles, Chains, longest);

    wait (done[0] && done[1]);
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > length[chain]) begin
        $display("scan: chain %0d on %s, length %0d, %0d bits compared, PASS",
          chain, clock_name(on_fab[chain]), length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d on %s, length %0d, %0d bits compared, %0d wrong from cycle %0d, FAIL",
          chain, clock_name(on_fab[chain]), length[chain], compared[chain],
          mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    end
    $finish;
  end

endmodule
