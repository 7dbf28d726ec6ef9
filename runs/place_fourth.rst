Fourth placement
================

The seventh netlist comes from the RTL of commit e8166cf (the constraints of dcc47cd), after the second review's changes (the idle
commit, the synchronized core reset, the dropped cut-off symbol) and the four RTL fixes
that ``place_third`` called for: the deparser's enable copies from the registered FIFO
count, the boundary compare ahead of the flush select, the sequencer's table read one
entry ahead, and the LLR unit's clamp in its second stage. The bench stayed bit-exact
with symbol_cycles 3920 and drain_latency 3947.

``make place NUM_CORES=4`` took 28 minutes after synthesis, and ``make check-floorplan``
passed all seven rules::

   PASS outline (core 132.408 x 436.860 um, aspect 3.30)
   PASS utilization (52.0%, target 52%)
   PASS scan_flops (16059 of 16061 flops, 99.99%)

.. table:: Netlist and placement, sixth and seventh netlists

   ===============================  =====================  =====================
   Figure                           Sixth (37de37a)        Seventh
   ===============================  =====================  =====================
   Synthesized cells                128,879 (15,266 um2)   129,691 (15,377 um2)
   Placed cells, without taps       133,138                134,196
   SLVT share of placed cells       27.4%                  24.9%
   Worst setup slack                -229.4 ps              -208.0 ps
   Setup TNS                        -54.3 ns               -25.4 ns
   Worst hold slack (ideal clocks)  -10.3 ps               -9.6 ps
   ===============================  =====================  =====================

.. table:: Failing endpoints by unit, seventh netlist

   ========================================  =========  =========  ================================
   Start unit to end unit                    Endpoints  Worst ps   Cause
   ========================================  =========  =========  ================================
   ports to ports (pass-through)             124        -208.0     average wire RC over 437 um
   LLR unit 0 to the deparser's chunk        14         -134.5     six repeaters of wire, 270 ps
   deparser to ``preload_boundary``          85         -132.2     two wire chains, 300 ps
   slot_select to the LLR units              11         -87.1      wire
   tone buffer to tone buffer                103        -73.1      wire
   readout reset copy to the tone buffer     6          -70.2      fanout over the height
   bank gate enables                         4          -62.1      gates clocked early
   ``llr_ready`` to the deparser             81         -47.8      (was 484 at -145.0)
   ========================================  =========  =========  ================================

The four RTL fixes worked where they aimed: ``llr_ready`` no longer reaches the enable
copies, the sequencer's table read and the LLR clamp left the list, and the TNS halved.
The paths that are left are wire, not logic. The worst of them cross 200 to 300 um: LLR
unit 0 sits far from the deparser's packer, and the boundary compare's inputs and output
travel over much of the deparser. The bench has three cycles of drain latency to spare,
so a register at each LLR unit's output, placed next to the packer, is the next RTL
change. The boundary path needs its compare moved next to its inputs as well.

The 5% bar (-45 ps) is still missed, so the trial netlist is not closed. The pass-through
cannot show its routed delay at placement, where every net takes the average RC; at global
route with the resistance-aware layer assignment the same placement gave 321 ps
(``runs/route_first.rst``).

A trial of the next round
-------------------------

Five more changes were tried on a copy of this RTL and placed once (12 threads), but not
landed: a register for each LLR unit's result inside the deparser (one more cycle, drain
latency 3,948), the saved-state read for ``preload_boundary`` one stage earlier, kept
copies of ``slot_select`` for each dimension (synthesis had merged them into one flop),
a reset copy for each tone-buffer slot, and a one-hot bank decode in the tone buffer.
The bench passed bit-exact. The five targeted paths left the list, and the TNS went from
-25.4 to -23.8 ns, but two other paths got worse: the frame registers to LLR unit 3's
sample register (-162.9 ps, about 320 ps of wire) and the packer's fill count to its
boundary count (-117.5 ps, 220 endpoints). The worst slack outside the pass-through
went from -134.5 to -162.9 ps, so the round was not taken. Each fix moved a long wire
rather than removing it: the units of the readout are spread over most of the core's
437 um height, and the next step is to bound where they are placed.
