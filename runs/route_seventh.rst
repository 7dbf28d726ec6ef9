Seventh layout: the current RTL from an empty build folder to sign-off
======================================================================

The seventh layout is the one that a clean checkout makes: the current RTL (the
sequencer's constant bits of 9aa91de and the lint comment of f724d23 on top of 4c0a8ae)
and the flow of this commit, from an empty build folder. Its synthesis gives 134,052
cells, where the sixth layout's netlist, synthesized from 4c0a8ae, had 134,136, so every
stage after it differs from the sixth layout's, and the seam markers listed for the sixth
layout do not lie on this one. Every run below was made on this machine (15 cores,
47 GB) on 8 threads unless named.

From a clean checkout, ``make signoff`` had stopped in ``5_6_marker_route``: the detailed
router stopped in its first pass with ``[ERROR DRT-1231] Pin u_regs/address\[5\]$_DFFE_PP_/SE
does not have access point``. The same stop came here on the same pin, so the seventh
layout is the one that failed there.

Changes to the flow
-------------------

- ``5_6_marker_route`` runs its stage again when the router stops on DRT-1231, with the net
  of each pin that the log names unwired as well (``MARKER_ROUTE_TRIES``, 6; the pins go
  to ``5_6_marker_pins.txt``). A stop without DRT-1231, a pin named a second time or the
  tries running out end the rule. ``SEAM_NETS`` is empty by default; it had named
  ``tree0_0_31_net``, the sixth layout's net of that stop.
  ``tests/marker_route/run.sh`` (in CI) runs the rule with a stub router in four cases.
- The stage finds a net that signoff names as a bus bit inside the hierarchy
  (``u_readout/u_tone_buffer/bank_read_data[287]``) by its name with the brackets escaped,
  as the database keeps it. Without that it stopped at once with ``no net``.
- ``SEAM_MARKERS`` is now ``flow/markers/seventh_final_routing.txt``, ``signoff``'s routing
  check's list on this layout's ``5_5_eco_region`` (below).

Commands::

   make NUM_CORES=8 $R/5_5_eco_region.odb                       # 17:31 to 19:51, empty build folder
   make NUM_CORES=8 FINAL_SOURCE=5_5_eco_region $R/6_final.gds  # 19:59 to 20:00
   signoff run signoff/dmap.toml --only routing --out .../routing_region -j 8   # 20:00 to 20:17
   make NUM_CORES=8 handoff stack-synth                         # 20:28 to 21:52: marker route to the views and stack
   make picture
   signoff run signoff/dmap.toml --record -j 8                  # 21:32 to 22:00, beside the views and stack
   signoff run signoff/dmap_stack.toml --record -j 6            # from 21:53
   make -o $R/6_final.odb check-targets CHECK_SPEF_SLOW=$S CHECK_SPEF_FAST=$S   # S: the views' extraction
   make check-views; make scan-shift; make check-stack-flat

These are the steps of ``make signoff``, with its two ``signoff`` runs side by side and
with ``--record`` so that ``runs/signoff.csv`` holds their figures; ``make signoff`` itself
was not run as one command here.

Stages to the region route
--------------------------

Synthesis to global route took 46 minutes. The global route closed with the five
pass-through arcs that the lane stage is for (-10.2 ps, ``ahb_haddr[9]`` to
``ahbs_haddr[9]``) and -20.2 ps of hold at a macro pin, as on the sixth layout (-10.2 and
-17.1 ps). The detailed route ended with no marker after six passes in 1 h 00 min
(34,642, 5,282, 3,892, 135, 1 and 0 violations; 1,139,090 um, 1,558,998 vias, peak
42.8 GB), and its marker repair had none to repair.

The threshold-voltage stage moved 225 cells to SLVT; the routed block then had -21.6 ps
setup on the pass-through's port paths, and two pass-through nets over the slew limit,
which the lane stage leaves to the lanes (``ahbn_hrdata_37_stage2``,
``ahbs_hwdata_24_stage2``). The pass-through's worst arc on the routed block was 271.6 ps
(``ahbs_hrdata[16]`` to ``ahbn_hrdata[16]``); the lane stage sent all 121 paths back onto
their lanes (409 nets), and the region route routed them in two scratch layouts in one
round with no marker; the splice found the other 145,767 nets' wiring unchanged.

Seam markers
------------

``signoff``'s routing check on ``5_5_eco_region`` finished as ``6_final``
(``FINAL_SOURCE=5_5_eco_region``) failed on 18 corner-spacing markers, each between a
pass-through net and a logic net at the seams of the region route::

   FAIL  routing      4 of 7 items passed, 1047 s
           fail rules/Corner_Spacing/M2: 2
           fail rules/Corner_Spacing/M3: 14
           fail rules/Corner_Spacing/M4: 2

The list is ``flow/markers/seventh_final_routing.txt``. One marker's logic net is a clock
leaf net (``clk_core_leaf_23_net``, beside ``ahbn_hrdata_8_stage1``), which the marker
route unwires and routes again from its guides like the others.

Marker route
------------

The stage unwired the 17 logic nets of the 18 markers. Its first try stopped 9 min into
the router's first pass (20:29 to 20:47) on the pin of the issue above; the second try
unwired that pin's net, ``tree0_0_530_net``, as well, and routed (20:47 to 21:21)::

   marker route: try 1 stopped with DRT-1231 on u_regs/address\[5\]$_DFFE_PP_/SE; its net is unwired in the next try
   [INFO DRT-0199]   Number of violations = 113.   pass 0
   [INFO DRT-0199]   Number of violations = 46.    pass 1
   [INFO DRT-0199]   Number of violations = 46.    pass 2
   [INFO DRT-0199]   Number of violations = 46.    pass 3 (guides tiles)
   [INFO DRT-0267] cpu time = 03:15:32, elapsed time = 00:27:51, memory = 40240.94 (MB), peak = 42646.21 (MB)
   marker route: routed on try 2, 1 nets unwired after DRT-1231

Each of the 46 markers left is metal spacing between a clock net with the non-default rule
of double spacing (``clk_core_root_net``, the ``clk_core_trunk_*`` nets,
``clknet_0_clk_fab``) and a supply rail or another net, as on the sixth layout; none
involves a net that the stage unwired. ``signoff``'s routing check holds such nets to the
LEF's spacing and reads none of them (below).

The input-hold stage then moved 35 cells to RVT (31 input buffers ``BUFx4``, 4
``OA21x2``)::

   eco input vt: budgets as given, worst hold from the detector and pilot inputs 13.9 ps at u_input/pilot_slope[16]$_DFFE_PP_/D
   eco input vt: round 1, 34 hold paths under 21 ps early, 94 cells on them, 35 to RVT
   eco input vt: round 2, 17 hold paths under 21 ps early, 48 cells on them, 0 to RVT
   eco input vt: budgets as given, after the swaps, worst hold from the detector and pilot inputs 16.0 ps at u_input/pilot_slope[16]$_DFFE_PP_/D
   eco input vt: worst setup 4.3 ps before, 4.3 ps after; inputs 21 ps early hold -8.5 ps before, -5.0 ps after

Block sign-off
--------------

The full ``signoff run signoff/dmap.toml --record -j 8`` on the final database from
``5_7_input_vt`` (21:32 to 22:00)::

   PASS  lvs          7 of 7 items passed, 310 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  slack        45 of 45 items passed, 399 s
   PASS  rtl          7 of 7 items passed, 1180 s
   PASS  routing      5 of 5 items passed, 1201 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1390 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Block sign-off of the seventh layout, final database from ``5_7_input_vt``

   ===========================  ============================================================
   Item                         Result
   ===========================  ============================================================
   Setup, func                  +6.1 ps SS (``llr_ready`` to ``llr_data[84]``), +117.1 TT, +167.2 FF
   Port outputs, func           +22.6 ps SS (``det_sop`` to ``det_ready``), +57.3 TT, +74.4 FF
   Hold, func                   +22.7 ps SS, +11.0 TT, +6.2 FF (``ahb_haddr[11]`` to ``u_regs``)
   Hold, shift                  +3.2 ps FF (``rst_core_n`` to the core reset synchronizer)
   Clock slew, TT               36.1 ps of 60
   Slew, capacitance            no pin over; worst slew 224.1 ps of 227 at SS (``output340/A``)
   Routing                      0 violations, opens and shorts over 146,174 signal nets
   rtl                          7 of 7; 19 of 52,213 compare points rest on 20,000 random cycles
   Static IR drop               1.28% VDD, 1.03% VSS (estimate)
   Power, workload, TT          90.2 mW (estimate)
   Cells                        134,052 synthesized, 143,790 placed; 18,344 um2 of cells
   ===========================  ============================================================

The rtl check now compares the current RTL with a netlist synthesized from that same RTL.
Paths through the ``fakeram7_256x256`` macros rest on their typical-only timing view and
are estimates.

Own checks on the views' extraction of the same database (``make check-targets``): the
pass-through's 121 arcs at most 212.0 ps at SS (limit 250), clk_core insertion 250.6 ps at
SS and 175.0 at FF, skew 30.1 and 22.3 ps, SLVT 24.63% of 143,790 cells.

``make check-floorplan`` on the placed database: utilization 53.8% (target 52%), scan flops
16,542 of 16,544, every floorplan rule passing.

Column
------

The views were written one corner a session by ``make handoff``, and the column was built
on them (``make stack``). The views' check (``scripts/check_views.sh``) passes: every arc of
the SS, TT and FF views within 3% or 10 ps of the block (worst -0.6, -0.3 and -0.2 ps, at
``llr_data[136]`` and ``[137]``). The scan shift (``make scan-shift``) passes through all
eight chains, every bit compared. The flat timing of the three netlists on the views'
extraction (``scripts/stack_flat_timing.sh``)::

   corner  check  group          flat_ps     views_ps    diff_ps
   slow    setup  detector          51.7       -161.0     +212.7
   slow    setup  all                8.5       -161.0     +169.5
   slow    hold   detector          35.8       -133.2     +169.1
   slow    hold   all               24.0       -145.0     +169.0
   fast    setup  all               92.7         69.9      +22.8
   fast    hold   detector           4.1       -113.4     +117.4
   fast    hold   all                2.6       -115.0     +117.6
   PASS flat: the flat stack meets setup and hold at both corners

The worst flat hold at FF is a pilot input (+2.6 ps).

Stack sign-off
--------------

The first ``signoff run signoff/dmap_stack.toml --record -j 6`` started at 21:53, while
the block's run was still writing its folder, and failed ``levels`` (``no run of its own
has judged this GDS``), with every other item as below. Run again once the block's run had
passed (22:23 to 22:50, ``-j 8``)::

   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        16 of 24 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dmap_stack (not signed off): 25 passed; open: parasitics, slack, electrical

Each item left open fails under its 'tool:' row of ``signoff/pending``, with the same causes
as on the sixth layout:

- parasitics: the 312 seam nets join abutting block pins with no wire.
- slack, hold: the views carry the block's clock insertion against budgets that the stack
  counts from its clock pins: -150.1 ps at SS, -125.5 ps at TT and -117.7 ps at FF on 447 to
  448 of 546 endpoints in both modes, where the flat timing above meets hold everywhere.
- slack, output_setup: -166.8 ps at SS on 204 of 672 endpoints (``det_ready_0``) and
  -4.6 ps at TT on 3 (``pil_ready_0``); flat, every endpoint meets.
- electrical, port_buffers: a block pin is read as logic, so 1,128 stack ports read as
  unbuffered.

The rows' figures now name this layout's views; the smallest case of the hold row
(``det_i_0[0]``) was not measured again and names the sixth layout's.

Record
------

``runs/signoff.csv`` holds the figures of a second full block run on the same database
(``--out`` apart, so that the stack's ``levels`` kept reading the first; 22:23 to
22:52, SIGNOFF PASS dmap with the same figures), because the first run's rows were
reverted by mistake together with those of the stack's failed first run; and those of the
stack's second run.

Not run
-------

``make signoff`` as one command, and DRC on windows other than the deck's default draw.
The 46 clock-net markers of the marker route's own report are not mended.
