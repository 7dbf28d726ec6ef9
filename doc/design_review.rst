Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each fault below was shown with a failing
case. The design follows the fix, and the last column names the test or run that
covers it. Bench runs are named by their plusargs (``+test=NAME``). R13 was found later,
when the testbench measured the drain of shared ranges.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The only asynchronous-reset flop of the kit has no scan version, and a synchronous reset 0.3 ns before an edge still lets ``det_ready`` hand over a tone that is then lost
     - high
     - Only the reset synchronizers are asynchronous and off the chains. Every other flop is a scan flop with a synchronous reset. ``rst_core_n`` is synchronized on assertion as well as release, and the second synchronizer stage closes ``det_ready``, ``pil_ready`` and ``llr_valid`` one clk_core edge before the logic enters reset. The fix first gated the three outputs with the pin itself. That was dropped because the pin is asynchronous, so the outputs could fall inside a neighbour's setup and hold window.
     - Bench ``core_reset``: the ports close at the second clk_core edge after the pin falls and no transfer is taken after it. Flow: the placement check counts every flop but the synchronizers as a scan flop. Scan shift simulation through all eight chains (``tests/scan/run_scan_shift.sh``) on the stitched netlist.
   * - R2
     - ``rst_fab_n`` through a synchronizer loses a write in the first cycle after release, which HREADYOUT completes with OKAY
     - high
     - ``rst_fab_n`` is the bus reset, released synchronously and timed; it drives the fab logic directly.
     - Bench ``first_access``: write and read back in the first clk_fab cycle after release. Sign-off: recovery and removal on ``rst_fab_n``.
   * - R3
     - With no pilot ready, a pilot that is late, doubled or missed shifts every later symbol's phase silently
     - high
     - ``pil_ready``, a two-entry FIFO, ``pil_first`` and realignment at each packet start, with sticky errors.
     - Bench ``pilots``: late, twice and missing pilots against the model and the status bits.
   * - R4
     - A commit rewrites the table while the last symbol drains, and a fab reset clears the table under a raised request
     - high
     - A table is taken at a packet start after the previous packet has drained, or at once when no packet is open and the block is empty. The offered table and a raised request survive a fab reset.
     - Bench ``commit``: commit while the last symbol drains under backpressure, fab reset and core reset during a pending commit.
   * - R5
     - Two one-stream users that share a tone range get word regions a multiple of four apart, so half their tones collide
     - high
     - Entries that share a range share one stream-interleaved word region.
     - Model: enumeration of write and read banks. Bench ``multiru``: a shared-range two-user frame.
   * - R6
     - A codeword that ends inside a beat stretches a full symbol to up to 3,994 cycles
     - high
     - A beat carries the end of one codeword and the start of the next, with the boundary position in the flags.
     - Bench ``workload``: shortened and punctured rate-5/6 codewords, with ``symbol_cycles`` and ``drain_latency``.
   * - R7
     - The data-tone index and the subcarrier index drift apart by up to 153, which ruins the phase slope at the band edge
     - high
     - ``det_tone`` is the subcarrier index for the derotator; the input unit counts the data-tone index.
     - Model: derotation against a double-precision reference. Bench ``workload``: full-band symbols with a large slope.
   * - R8
     - Word mod 4 banking makes one-stream RUs read two tones of one bank in a cycle, ten times a symbol for a 996-tone RU
     - medium
     - Look-ahead windows of four single-tone groups, paired so that no two reads share a bank; the deparser restores the order.
     - Model: enumeration over every single-user configuration. Bench ``su_two_tones``: one-stream 80 and 160 MHz symbols at two tones per cycle with no split.
   * - R9
     - Clocking the macros early for their hold breaks the skew, and a macro clock pin on a register leaf breaks the slew
     - high
     - Macro clock pins are balanced as ordinary sinks on leaf buffers of their own; hold at the macro inputs is met by delay cells.
     - Own script: insertion delay and skew over all clk_core sinks. Sign-off: hold at the fast corner and clock-pin slew. Both come with the clock tree, after placement.
   * - R10
     - Reads against credits with a small skid buffer reach only 2/17 of full rate
     - high
     - A credited elastic buffer at tone level, at least as deep as the round trip (nine entries, which the unit test measured as the round trip), behind which the later stages stall.
     - Bench ``workload`` (3,920 cycles a symbol) and ``backpressure`` (no loss, no reorder).
   * - R11
     - With every AHB port registered, HREADYOUT cannot tell an IDLE from a read, and the two-cycle error response fails
     - high
     - HREADYOUT and HRESP come from the address-phase registers through a gate or two. HRDATA is registered with one wait state.
     - Bench: protocol assertions in every run. Stack sign-off: AHB budgets at the stack's edge.
   * - R12
     - The pass-through pins were given the 1.1 ns budget both ways, which leaves 225 ps rather than 250 ps pin to pin
     - low
     - Not changed. Pass-through pins are budgeted at 1.1 ns in and 1.075 ns out, and the AHB budget applies to the slave's own pins.
     - Own script: pass-through delay pin to pin at the slow corner with OCV. Sign-off: port budgets.
   * - R13
     - A range of two or four subblocks shared by two users (2x996 or 4x996) interleaves the users' words, so the two tones of a group pair lie 244 or 246 words apart, not 122 or 123. The sequencer issued group pairs without a bank check, and the tone buffer gave both reads of one bank the address of lane 0, so one tone of every pair 244 words apart came from the wrong word. The testbench saw 1,968 of 3,920 LLR beats differ for 2x996 and 3,936 of 7,840 for 4x996, with no split pair in COUNT
     - high
     - The sequencer compares the word offsets of a group pair in the stage before the word adders, and issues a pair of two words in one bank over two cycles, lane 0 first. The split is counted in COUNT bits 31:16, and the pairs and splits are those of the model.
     - Bench ``multiru``: shared 2x996 and 4x996 cases

The reviewers also worked through the buffer capacity (980 of 1,024 words for a full
symbol), the two-stream read pairs, the buffer swap, the macro read stage, the port
budgets, the pin counts, the outline and the slot shift of a stack of three, and found
them sound.

Second review
-------------

A second reading of the plan and the requirements found five more cases. Each has a
directed test, which was run on the design as it stood before any change.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Test or run
   * - S1
     - A commit that no packet follows cannot be replaced, because table writes get ERROR while it is pending, and the next packet then takes the stale table
     - held; fixed
     - The core takes a pending table at once when no packet is open and the block is empty, so a commit made between packets completes and can be replaced.
     - Bench ``commit``: two commits with no packet, each done within 40 clk_fab cycles, then a packet compared with the second table; a commit during an open packet stays pending until it ends.
   * - S2
     - Control fields that cross with the commit are not held while it is pending, so a fab reset or a late write changes what the core takes
     - did not hold
     - None needed. The RU table and ``NRU`` are the whole configuration, CTRL holds only COMMIT, writes to both get ERROR while a commit is pending (the COMMIT write's own data phase included) and neither has a reset.
     - Bench ``commit`` and ``fab_reset``: ERROR on ``NRU`` and table writes while pending, read back unchanged; a fab reset during a pending commit, then the packet compared.
   * - S3
     - The asynchronous reset pin gates ``det_ready``, ``pil_ready`` and ``llr_valid`` directly, so they can fall inside a neighbour's setup and hold window
     - held; fixed
     - See R1. Assertion is synchronized too, and the ports close one clk_core edge before the logic enters reset.
     - Bench, every run: the three outputs change only at clk_core edges, except that ``det_ready`` follows ``det_sop`` within the cycle. ``core_reset`` drops the pin 5 ps before an edge.
   * - S4
     - A packet cut off in mid-symbol leaves an incomplete symbol that never drains. The plan blocks the next packet start on it, and the design before the fix took the new packet's beats into the cut symbol instead
     - held; fixed
     - A packet start during a partly received symbol is held until the earlier symbols have left. The partial symbol is then dropped, TONE_ERR is set and the beat starts the new packet.
     - Bench ``sequence``: a symbol cut after 2,000 of 7,840 tones, then a whole packet compared with the model.
   * - S5
     - No reset clears the commit request at power-up, so a random 1 looks like a pending commit
     - did not hold
     - None needed. Both resets together clear the request, its acknowledge and COMMIT_DONE through the core reset synchronized to clk_fab.
     - Four-state check: STATUS reads 0 after both resets and a table write gets OKAY; it fails with the clear removed.

Stack timing
------------

Flat timing of the three-block stack on the routed block found one more case after the
RTL freeze (Block views and stack layout, The stack on the routed block). The fix changes
the slave's response during a fab reset, as Montargis-DMAP specification, Resets gives it.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - ``rst_fab_n`` of instance 2 reaches ``ahbn_hresp`` at the column's north edge through its own combinational response gate (``ahb_hresp``) and the pass-throughs of the two instances above, a miss of 470.5 ps at SS. The block's 1.6 ns output budget on its own ``ahb_*`` outputs fails on the same path inside one block
     - high
     - ``ahb_hreadyout`` and ``ahb_hresp`` are clk_fab flops like ``ahb_hrdata``, loaded from the same next-state terms as the address-phase registers, so no input reaches the slave's response pins without a register. Outside a fab reset the response is the same cycle by cycle. In a fab reset it turns idle at the first clk_fab edge rather than at once. This replaces the response gate of R11. The pass-throughs are unchanged.
     - The AHB-Lite monitor's fab-reset response checks in every bench run, and bench ``fab_reset`` (with the steps of ``bus_reset``): fab resets alone and in mid-traffic, asserted between clk_fab edges. Unit test ``regs``: the wait state holds until the first edge in reset. Flat timing of the stack (``scripts/stack_flat_timing.sh``), bus resets.
