Stack testbench
===============

``dmap_stack_tb`` (``tb/dmap_stack_tb.sv``) tests the three-high stack ``dmap_stack``
from its ports. It acts as the chip around the column: the AHB-Lite interconnect at the
north edge, the tie-off at the south edge, and the detector, pilot tracker and LDPC
decoders of each instance on the west and east edges. It is written from the ports and
the slot shift in Montargis-DMAP interface, section AHB-Lite (north and south edges,
clk_fab), and does not look inside the stack. Every LLR beat is compared with the
reference model's vectors in ``tests/cases/``, as in the block testbench, and each of
the three instances plays every case, because a fault in one instance is seen only
through that instance's own ports.

To build the bench with Verilator and run it as the sign-off does, type this from the
repository root::

   scripts/stack_bench.sh

The script reads the RTL files and the bench's runs from the stack's design file, builds
into ``build/stacktb/obj`` with two threads, and starts each run as its plusargs followed
by ``+period_ns=0.892857``. It writes one log a run into ``build/stacktb/`` and fails
when a run's last line is not ``BENCH PASS``. There are six runs, listed under Runs
below. The script prints each run's result and time as it goes.

Clocks and drive
----------------

The three instances share clk_core, at ``+period_ns``, and clk_fab, at 2.5 ns started
0.37 ns late so that the edges of the two clocks drift across each other. Each instance
has its own reset signals. All six resets are asserted at time 0 and released one
instance at a time. The scan inputs are held at 0.

Inputs change 0.1 ns after a clk_core edge and 0.2 ns after a clk_fab edge. While an
instance is idle its detector and pilot data carry random values with the valid signals
low. Between transfers the bus carries random IDLE and BUSY transfers with a random
select, address, size and write data.

Each instance plays a playlist of up to four cases, one packet each, in file order. A
case either has its table committed before it starts or runs on the table that is
already active. A run can stop the detector after any beat (for example after the first
symbol of a packet) and restart it from the first beat of any case. While a beat waits
for ``det_ready`` it is held, and between beats a run can leave random gaps with
``det_valid`` low. Pilots are offered as early as ``pil_ready`` allows. ``llr_ready`` of
each instance follows one of these modes:

.. table::

   ======  ================================================================
   Mode    ``llr_ready``
   ======  ================================================================
   mostly  high three cycles in four at random (the mode of the first two runs)
   always  high in every cycle
   half    high one cycle in two at random
   bursts  high for 1 to 160 cycles, then low for 10 to 120, so that every
           buffer fills and the read side stops
   low     held low, to keep a packet in the block
   ======  ================================================================

Bus around the stack
^^^^^^^^^^^^^^^^^^^^

The bench is the chip's interconnect for three slots. It drives ``ahb_hready`` from the
slot that owns the data phase, and 1 when no slot does.

.. table::

   ====  ================  =====================================================  ========
   Slot  Select            Response                                               Instance
   ====  ================  =====================================================  ========
   0     ``ahb_hsel``      ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``        0
   1     ``ahbn_hsel[0]``  ``ahbn_hrdata[31:0]``, ``ahbn_hreadyout[0]``,           1
                           ``ahbn_hresp[0]``
   2     ``ahbn_hsel[1]``  ``ahbn_hrdata[63:32]``, ``ahbn_hreadyout[1]``,          2
                           ``ahbn_hresp[1]``
   ====  ================  =====================================================  ========

The response inputs at the south edge are tied to values that no north slot may show:
``ahbs_hreadyout`` is 0, ``ahbs_hresp`` is all ones, and ``ahbs_hrdata`` carries the
marker ``C0DE000k`` in slot ``k``. In a correct stack these pins reach no north output,
so a leak shows as a wait state that never ends, an ERROR or the marker.

Checks
------

.. table::

   ===================  ==================================================================
   Check                Rule
   ===================  ==================================================================
   Slot protocol        At every clk_fab edge, for each slot: only a slot that owns a
                        transfer in its data phase may wait or answer ERROR. A write has no
                        wait state, a read has exactly one, ERROR takes two cycles (low then
                        high ready), and read data is 0 outside the last cycle of a read.
                        IDLE, BUSY and unselected cycles get a zero-wait OKAY.
   Transfers            Every response and every read value equals what the bench expects
                        for that slot.
   Bus reset            While ``rst_fab_n_k`` is low, slot ``k`` has ready high, OKAY and
                        read data 0, judged from the second clk_fab edge of the reset.
   Core reset           The bench passes each ``rst_core_n_k`` through a model of the
                        three-stage synchronizer, judged from its fourth clk_core edge.
                        ``det_ready_k``, ``pil_ready_k`` and ``llr_valid_k`` are low at
                        every edge at which the second stage is low. Once the second and
                        third stages have both been low, ``pil_ready_k`` is high at the
                        first edge with the second stage high, the third after the pin
                        rose.
   Pass-through         At every edge of both clocks after the resets have acted, the
                        ``ahbs_*`` request pins equal the ``ahb_*`` request and
                        ``ahbs_hsel`` is 0.
   LLR beats            Every field of every beat of each active instance equals
                        ``llr.hex`` of its playlist, with data skipped where bit 162 is set,
                        and data past ``llr_count`` is 0. No beat arrives past the
                        playlist's last one.
   Stalled beat         While ``llr_valid`` is high and ``llr_ready`` low, every ``llr_*``
                        output of an active instance holds to the next edge.
   Idle instances       ``llr_valid`` stays low on every instance that is not sending a case.
   Status and counters  After each playlist, STATUS has COMMIT_DONE and TABLE_VALID set,
                        TABLE_ERR and COMMIT_PENDING clear, and the sticky bits of the
                        cases since the last commit. COUNT holds the symbols and split
                        pairs of every case so far, unless the instance has had a core
                        reset alone.
   Packet start         A packet start offered while a commit is pending is accepted only
                        at an edge after the handshake of the last LLR beat of the packet
                        before it.
   Open packet          A commit raised while a packet is open, between its symbols or
                        while it drains, reads COMMIT_PENDING until the packet has ended.
   Core reset hold      While ``rst_core_n_k`` is held low, slot ``k`` reads TABLE_VALID
                        and the sticky bits clear and the table as written.
   Throughput           With ``llr_ready`` always high, at most 3,920 cycles pass between
                        the last LLR beats of two back-to-back full symbols, and at most
                        3,950 from a full symbol's last beat in to its last LLR beat
                        (Montargis-DMAP specification, Latency and throughput).
   Watchdog             Every wait has a limit in cycles. The runs ``stack`` and
                        ``traffic`` stop after 60 us of simulated time, the others after
                        250 us. Either prints ``BENCH FAIL``.
   ===================  ==================================================================

Runs
----

Every run starts the same way (steps 1 and 2 below). The run ``stack`` then goes on with
steps 3 to 8:

1. The fab resets are released for instances 0, 1 and 2 in turn. With each release the
   bench reads ID through all three slots, starting in the first cycle after the
   release. Released slots return ``0x444D4150`` after one wait state, and slots still
   in reset return 0 at once.
2. The core resets are released for instances 0, 1 and 2 in turn, four clk_core cycles
   apart.
3. ID is read through the three slots back to back. NRU and RU_ADJ of entry 15 get a
   different value in each slot (NRU 3, 12 and 21) and are read back through their own
   slots, then RU_ADJ is written with every bit inverted and read back again.
4. IDLE and BUSY transfers go to each slot between reads.
5. A halfword read and a byte write of NRU through slot 2 get ERROR. The monitor counts
   two error responses on slot 2 and none on the others, and NRU reads back unchanged
   in every slot.
6. While slots 0 and 1 carry reads of ID and NRU and writes of NRU back to back,
   ``rst_fab_n_2`` falls 1.6 ns after a clk_fab edge. Both slots must keep answering
   correctly, slot 2 answers a read of ID with 0 at once during the reset, and the
   reset is released with a read of ID through slot 2 in its first cycle. NRU of
   instance 2 then reads back unchanged.
7. The table of ``tests/cases/small`` is written and read back through slot 1 and
   committed there. The case's beats and pilots are sent on ``det_*_1`` and ``pil_*_1``,
   and its LLR beats are compared on ``llr_*_1`` with ``llr_ready_1`` high three cycles
   in four. STATUS then has COMMIT_DONE and TABLE_VALID set with the case's sticky bits,
   and COUNT holds its symbols and splits. Slots 0 and 2 still read their own NRU, a
   COUNT of 0 and a STATUS of 0.
8. Step 7 is repeated for instance 2 through slot 2, and slot 0 is checked again.

Steps 7 and 8 tie slots 1 and 2 to the west and east ports of instances 1 and 2, so
slot 0 is tied to instance 0 as well.

The other runs send traffic through all three instances at once. In every round each
instance gets its own table through its own slot and a commit, and STATUS and COUNT of
every instance are read at the end of the round.

.. table::

   ==========  ==========================================================================
   Run         What it does
   ==========  ==========================================================================
   traffic     Six rounds of the cases in the table below, ``llr_ready`` in mode mostly.
   rotation    Seventeen rounds over every case of two or more symbols except workload,
               so that each instance plays each case once (instance ``k`` plays case
               ``(round + 6k) mod 17``). The ready mode of instance ``k`` in a round is
               mostly, always, half and bursts in turn, and one instance in three leaves
               gaps before 20% of its beats.
   workload    The workload case (four back-to-back full symbols at 4096-QAM) on all three
               instances at once with ``llr_ready`` always high, judged against the
               throughput bounds. Then the same packet again on the same table without a
               commit, with ``llr_ready`` half on instance 0 and bursts on instances 1
               and 2, and gaps before 10% of the beats of instance 2.
   core_reset  For each instance in turn, while the other two play their own cases, three
               core resets of six or more cycles: in mid-symbol with LLR beats flowing
               (after five eighths of the beats of a case), after 300 cycles of
               ``llr_ready`` low with every buffer full, and with the next table committed
               while the packet is open after its first symbol. During each reset the slot
               shows TABLE_VALID clear and the table unchanged. After the first two the
               table is committed again and the case is sent again from its first beat and
               compared in full. After the third, STATUS shows the pending commit taken
               with no new COMMIT write, and the next case is sent on it.
   packets     On all three instances at once, a case is sent twice back to back on one
               table. While the second packet drains behind ``llr_ready`` held low, the
               next table is committed and its packet start is offered, and it must wait
               for the last LLR beat. That case is then sent again on the same table. Once
               its first symbol has left, the next table is committed, and COMMIT_PENDING
               must read 1 for about 100 clk_fab cycles while no beat moves. The rest of
               the packet and the next case follow with gaps and stalls.
   ==========  ==========================================================================

.. table:: Cases of the run ``traffic``

   =====  ===========  =============  ==========
   Round  Instance 0   Instance 1     Instance 2
   =====  ===========  =============  ==========
   0      mod_b1       mod_b2         mod_b4
   1      mod_b6       mod_b8         mod_b10
   2      mod_b12      multiru        su80_1ss
   3      multiru      mod_b12        mod_b1
   4      seq_tone     pilot_missing  seq_stream
   5      pilot_twice  seq_stream     seq_tone
   =====  ===========  =============  ==========

.. table:: Cases of the runs ``core_reset`` and ``packets``

   ==========  ========  ================================================  ===========================
   Run         Instance  Cases of the instance                             Meanwhile on the others
   ==========  ========  ================================================  ===========================
   core_reset  0         table16, then mod_b6                              multiru (1), table16 (2)
   core_reset  1         mod_b12, then table16                             multiru (0), su160_1ss (2)
   core_reset  2         multiru, then small                               table16 (0), su160_1ss (1)
   packets     0         mod_b8 twice, multiru twice, small
   packets     1         small twice, mod_b4 twice, mod_b12
   packets     2         table16 twice, mod_b10 twice, mod_b2
   ==========  ========  ================================================  ===========================

The case ``table16`` fills all sixteen entries of the RU table. Its first entry is a
one-stream range of two tones, which is a whole range in one beat, and its codewords run
over three symbols, so every entry's codeword state is kept across symbol boundaries.

.. table:: Figures of the runs (Verilator 5.046, build 4 to 5 min with two threads)

   ==========  ========  =========  ===============  ===============  ==================
   Run         Run time  Simulated  clk_core cycles  clk_fab cycles   Transfers per slot
   ==========  ========  =========  ===============  ===============  ==================
   stack       0.2 s     2.1 us     2,373            847              37, 44, 35
   traffic     1.5 s     12 us      13,239           4,724            207, 206, 149
   rotation    3.4 s     46 us      51,518           18,382           561, 560, 559
   workload    7.4 s     50 us      55,658           19,859           19, 18, 17
   core_reset  2.3 s     19 us      21,779           7,771            775, 343, 471
   packets     0.8 s     12 us      13,679           4,881            94, 61, 180
   ==========  ========  =========  ===============  ===============  ==================

The six runs take 16 to 19 s together, depending on the load of the machine. In the
full-rate round of ``workload`` each instance measures 3,920 cycles between symbols and
a drain latency of 3,947 cycles.

Check on a broken stack
-----------------------

The bench was run against five broken stacks to show that it fails on each. The table
gives the first failure of the run ``stack``. Every one
is a copy of the stack with its module renamed ``dmap_stack_intact``, inside a wrapper
named ``dmap_stack`` that has the stack's own port list and changes one connection. You
pass the file to the script in ``STACK_RTL``, for example::

   STACK_BENCH_OUT=build/stacktb/broken/selects \
   STACK_RTL=build/stacktb/broken/stack_selects.sv scripts/stack_bench.sh

.. table::

   ============  ==============================================  ==============================================
   Stack         Change                                          First failing check
   ============  ==============================================  ==============================================
   selects       ``ahbn_hsel[0]`` and ``ahbn_hsel[1]`` swapped   Slot protocol: slot 1 has no wait state on its
                                                                 first ID read, because its select reaches
                                                                 instance 2
   slots         Selects and responses of slots 1 and 2          Slot protocol: slot 1 answers its first ID read
                 swapped together                                at once, because instance 2 is still in reset.
                                                                 The packet of instance 1 later stops at the
                                                                 watchdog.
   south         ``ahbs_hsel[2]`` driven from ``ahbn_hsel[1]``   Pass-through: ``ahbs_hsel`` is 100
   fab_resets    ``rst_fab_n_1`` and ``rst_fab_n_2`` swapped     Slot protocol: slot 1 answers its first ID read
                                                                 at once, because instance 1 is still in reset
   core_resets   ``rst_core_n_1`` and ``rst_core_n_2`` swapped   Core reset: ``pil_ready_1`` low at the third
                                                                 edge after ``rst_core_n_1`` rose, and
                                                                 ``pil_ready_2`` high with the second stage of
                                                                 ``rst_core_n_2`` still low
   ============  ==============================================  ==============================================

The unchanged stack passes the same build.

Step 6 was checked on a copy of ``rtl/`` passed in ``STACK_RTL_DIR`` (see below), in
which ``rst_fab_n`` of instance 1 is also held low by ``rst_fab_n_2`` once
``rst_core_n_2`` is high. Only the run ``stack`` fails, in step 6: slot 1 answers a read
of ID with no wait state and 0.

Check on planted faults
^^^^^^^^^^^^^^^^^^^^^^^

The checks of the last four runs were each seen to fail on a fault planted in a copy of
the block's RTL. You copy ``rtl/`` to a folder under ``build/``, change the copy, and pass
the folder to the script in ``STACK_RTL_DIR``, for example::

   STACK_BENCH_OUT=build/stacktb_planted \
   STACK_RTL_DIR=build/planted/rtl scripts/stack_bench.sh

In the copy that was used, each fault is switched on by a plusarg of its own, so one build
serves every fault. A fault sits in all three instances. The table gives the first
failure in each run that failed. Without a fault the copy passes every run.

.. table::

   ==========================================  ========================================================
   Fault                                       First failing checks
   ==========================================  ========================================================
   ``readout_idle`` held at 1                  packets: Packet start, instance 0 takes the packet start
                                               with 468 of the 648 LLR beats before it sent
   ``packet_begins`` held at 0 in the          packets: Open packet, slot 0 reads COMMIT_PENDING clear
   deparser                                    between the symbols of the second packet on a table
   Reset of the deparser's frame buffer        core_reset: LLR beats, beat 253 of table16 on instance 0
   state (``collecting``) left out             after the first reset
   Entry 12 of the RU table never written      rotation, core_reset and packets: LLR beats, beat 0 of
   when the table is taken                     table16
   First range of a symbol always taken as     rotation, core_reset and packets: LLR beats, beat 1 of
   two-stream in the input's range select      table16
   A carry through bit 7 lost in the wrap      traffic, rotation, workload and core_reset: LLR beats of
   adder of the sequencer                      su80_1ss, su160_1ss and workload
   Codeword state of entry 12 never saved      rotation, core_reset and packets: LLR beats, beat 911 of
                                               table16
   ``pair2_frame_last`` loaded while the       workload: LLR beats, beat 24 of the second packet, under
   sequencer stalls                            stalls
   Lane 1 of slot 2 never writes tone 2 of     traffic, rotation, core_reset and packets: LLR beats of
   its gather register                         multiru and table16
   ``preload_boundary`` loaded only when the   traffic, rotation, core_reset and packets: LLR beats
   packer stalls
   ``issue_valid`` of the sequencer reset to   none (see Mutants)
   1
   ==========================================  ========================================================

Mutants
-------

The sign-off draws the stack's mutants from all three instances, so a mutant in an
instance that never carries the traffic that shows it cannot be caught. That is why
every instance plays every case. ``signoff run signoff/dmap_stack.toml --only mutants
--out build/so-stack-mut -j 4`` gave these figures on the current RTL, in 10 minutes:

.. table::

   =============  =====================  ==========  ==========  =====
   Draw           Runs                   Caught      Needed      Bar
   =============  =====================  ==========  ==========  =====
   All modules    all six                29 of 30    26          85%
   Control logic  all six                17 of 20    14          70%
   =============  =====================  ==========  ==========  =====

Four mutants survive:

- The reset value of ``issue_valid`` in the sequencer of instance 2. It keeps the readout
  busy for one cycle after a core reset, so a commit that is pending when the reset ends
  is taken one cycle later. The specification gives no edge for that take, so no run can
  tell.
- ``word_end`` of slot 3 in the tone buffer of instance 2 without its lane 0 term. A word
  of stream 0 that ends in slot 3 is then written from the waiting state, a cycle later.
  The next beat never uses that slot, so no cycle is lost, and the drain of such a symbol
  grows by one cycle, which the drain bounds allow. The block's bench does not catch it
  either (a copy of the RTL with this mutation made by hand passed its twelve runs).
- ``pending_single`` of the sequencer of instance 1 stuck at 1, which lets a group pair or
  a window of two queue behind a pending window with more than one item left. No case of
  the stack reaches that state. The block's bench catches it in the ``shared_short`` case
  of its multiru run (a copy of the RTL with this mutation made by hand failed there on 30
  LLR beats).
- The load condition of ``flush_cwlen`` in the deparser of instance 0, inverted. It shows
  only when a chunk that closes a beat follows an entry's spilled last beat and the two
  entries have different codeword lengths. No case of the stack does that, and the
  block's bench catches it in the ``spill`` case of its multiru run (a copy of the RTL
  with this mutation made by hand failed there on LLR beats).

The check's RTL read of the stack used to stop inside Yosys at random, with a double free
or a segmentation fault after ``read_slang``. With ``signoff`` 1.6d it stopped once in its
``opt_clean`` pass on an earlier machine, and then passed in two runs of two on the
current one (11 and 9 minutes), each catching 29 of 30 and 20 of 20 on the RTL before
the repair of its commit status and full-rate throughput. On the current RTL it stopped
once more in ``opt_clean`` (in a run with the bench and coverage, which passed), and the
next run of the mutants alone passed. A crash fails the check, and no pending row stands
for it any more.

Not covered
-----------

The three instances share both clocks, so the bench cannot see clk_core or clk_fab
pins swapped between instances. The scan ports are held at 0, and ``scan_out`` is not
read. No pilot is held back, no packet start cuts a symbol off, and the only fab reset in
mid-traffic is that of instance 2 in step 6, with no transfer of its own cut off. Those
parts of the block are tested by the block's own testbench. The pass-through is checked
as wiring only, and its 250 ps pin-to-pin delay is a timing check.
