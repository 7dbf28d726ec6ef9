Stack testbench
===============

``dmap_stack_tb`` (``tb/dmap_stack_tb.sv``) tests the three-high stack ``dmap_stack``
from its ports. It acts as the chip around the column: the AHB-Lite interconnect at the
north edge, the tie-off at the south edge, and the detector, pilot tracker and LDPC
decoders of each instance on the west and east edges. It is written from the ports and
the slot shift in Montargis-DMAP interface, section AHB-Lite (north and south edges,
clk_fab), and does not look inside the stack.

To build the bench with Verilator and run it as the sign-off does, type this from the
repository root::

   scripts/stack_bench.sh

The script reads the RTL files and the bench's runs from the stack's design file, builds
into ``build/stacktb/obj`` with two threads, and starts each run as its plusargs followed
by ``+period_ns=0.892857``. It writes one log a run into ``build/stacktb/`` and fails
when a run's last line is not ``BENCH PASS``. There are two runs, ``+test=stack`` and
``+test=traffic``.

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
   LLR beats            Every field of every beat of the active instance equals
                        ``llr.hex``, with data skipped where bit 162 is set, and data past
                        ``llr_count`` is 0. No beat arrives past the case's last one.
   Stalled beat         While ``llr_valid`` is high and ``llr_ready`` low, every ``llr_*``
                        output of the active instance holds to the next edge.
   Idle instances       ``llr_valid`` stays low on every instance that is not sending a case.
   Watchdog             Every wait has a limit in cycles, and the run stops after 60 us of
                        simulated time. Either prints ``BENCH FAIL``.
   ===================  ==================================================================

Runs
----

Both runs start the same way (steps 1 and 2 below). The run ``stack`` then goes on with
steps 3 to 7:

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
6. The table of ``tests/cases/small`` is written and read back through slot 1 and
   committed there. The case's beats and pilots are sent on ``det_*_1`` and ``pil_*_1``,
   and its LLR beats are compared on ``llr_*_1`` with ``llr_ready_1`` high three cycles
   in four. STATUS then has COMMIT_DONE and TABLE_VALID set with the case's sticky bits,
   and COUNT holds its symbols and splits. Slots 0 and 2 still read their own NRU, a
   COUNT of 0 and a STATUS of 0.
7. Step 6 is repeated for instance 2 through slot 2, and slot 0 is checked again.

Steps 6 and 7 tie slots 1 and 2 to the west and east ports of instances 1 and 2, so
slot 0 is tied to instance 0 as well.

The run ``traffic`` sends cases through all three instances at once, in six rounds. In
each round every instance gets its own table through its own slot and a commit, then
the three cases run together, each with ``llr_ready`` high three cycles in four. STATUS
and COUNT of every instance are read after each round, and COUNT adds up over the
rounds.

.. table::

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

.. table:: Figures of the runs (Verilator 5.046, build 167 s)

   ====================  ==========  ===========
   Item                  stack       traffic
   ====================  ==========  ===========
   Run time              0.09 s      1.20 s
   Simulated time        2.0 us      12.0 us
   clk_core cycles       2,205       13,239
   clk_fab cycles        787         4,724
   Transfers per slot    22, 29, 33  207, 206, 149
   Pass-through checks   3,743       22,651
   ====================  ==========  ===========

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

Mutants
-------

The sign-off draws the stack's mutants from all three instances, so a mutant in an
instance that never carries traffic cannot be caught. With the run ``stack`` alone, 16
of 30 mutants over all modules and 7 of 20 in control logic were caught. With the run
``traffic`` as it stands, ``signoff run signoff/dmap_stack.toml --only bench,mutants``
gives these figures:

.. table::

   =============  ==========  =====
   Draw           Caught      Bar
   =============  ==========  =====
   All modules    26 of 30    85%
   Control logic  18 of 20    70%
   =============  ==========  =====

Among the survivors are a commit taken while the previous packet still drains
(``readout_idle`` of instance 1) and table shapes that no case in the run has on
instance 0. The margin on all modules is one mutant, so a new survivor after an RTL
change will fail the check.

Not covered
-----------

The three instances share both clocks, so the bench cannot see clk_core or clk_fab
pins swapped between instances. The scan ports are held at 0, and ``scan_out`` is not
read. No reset is applied in mid-traffic, no pilot is late, sent twice or missing, and no
commit meets a packet that is still draining. Those parts of the block are tested by the
block's own testbench. The pass-through is checked as wiring only, and its 250 ps pin-to-pin
delay is a timing check.
