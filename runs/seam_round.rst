Sixth layout: rtl check, seam markers and input hold mended on the routed block
=============================================================================

The sixth layout (``runs/route_sixth.rst``) failed ``signoff`` at the block level on three
checks: rtl (20 sequencer registers behind nine RTL registers that the netlist does not
have), routing (ten M3 corner-spacing markers at the lane stage's seams) and DRC (one of
them). The flat column also missed hold at FF by 0.15 ps on ``det_i[6]`` into each
instance. This record mends all three on the routed block, without a new synthesis or
route: the RTL writes its constant bits as constants, and a scripted stage after the lane
stage's region route adds delay cells at the column's inputs and routes the marked nets
again. Every run below was made on this machine on 8 threads unless named.

rtl: constant bits
------------------

``signoff``'s rtl check reads the RTL with little optimisation, so a register that only
ever loads a constant stays a register there, while synthesis makes it the constant. The
check accepted such registers where their next state is the constant itself
(``pair2_read``'s valid bit, ``advance ? 1 : Q``), or a register of that kind one step
behind (``pair2_read``'s position bit behind ``pair1_position``), and registers that hold
0. It did not accept nine that hold 1 and copy it from another register or an adder:

.. table:: The nine registers

   =================================================  ==============================================
   Register bits                                      What each holds
   =================================================  ==============================================
   ``first_half[16]``, ``[33]``                       valid of each lane of a window's first half
   ``first_half[17]``                                 position bit 0 of lane 1
   ``pending_item[16]``, ``[84]``, ``[118]``          valid of lane 0 of window items 0, 2 and 3
   ``slot_config[14]``, ``[177]``, ``current[14]``    bit 0 of the double tone test, 0 + 1 + 0
   =================================================  ==============================================

The RTL (9aa91de) now loads those bits as constants where they are taken, and writes bit 0
of ``prepared.double_test2`` as 1. No output changes. On the sixth layout's final database
as it stood, ``signoff run signoff/dmap.toml --only rtl`` then passed::

   PASS  rtl          7 of 7 items passed, 293 s
           16627 of 16646 registers' next states proved equal to the RTL
           0 differences from the RTL in 64 random runs of 20000 cycles

and ``--only bench,coverage,mutants,design`` passed on the new RTL (coverage 99.76% of lines
and 99.73% of branches, mutants 28 of 30 and 20 of 20 in control logic, the same two
survivors as before). The bench's figures are unchanged (3,920-cycle symbols, 3,947-cycle
drain). The layout's netlist was synthesized from the RTL before this change (4c0a8ae);
``signoff``'s rtl check proves it against the current RTL.

Seam markers and input hold
---------------------------

The lane stage's region route holds every other net as special wiring in its scratch
layouts, and the router reports no corner spacing against special wiring, so the ten seam
markers came only from ``signoff``'s routing check of the whole block. Its list is
committed as ``flow/markers/sixth_final_routing.txt`` and read by a new stage after
``5_5_eco_region``:

- ``5_6_input_hold_list``: on an extraction of ``5_5_eco_region`` made in a session of its
  own, the detector and pilot inputs timed 21 ps early with no block margin, and hold
  repaired. The block alone held at least 15.9 ps from those inputs at FF
  (``u_input/rot_i[13]``); the first try, 14 ps early, found nothing to repair. At 21 ps,
  43 endpoints missed and 38 buffers (``BUFx2_ASAP7_75t_R``) were added; after them the
  inputs held at least 21.0 ps.
- ``5_6_seam_prep``: the edits replayed without Liberty, and the wires removed from the 19
  nets at the markers and every net with an M1 to M3 shape within 1 um of a marker or over
  a new cell: 789 nets.
- ``5_6_seam_region``: the region route's rounds. The first try crashed the global router
  of a scratch layout (signal 11 in ``initBlockedIntervals``), because a macro collected
  into a window reached past the scratch die; the cut now grows the die over every
  instance it holds. Then four rounds left 19, 1, 1 and 0 markers: the first round's 18
  open pins were scan-enable leaves of ``tree0_0_221_net``, which the second round
  reached; the one marker of rounds two and three was an M6 short of ``ahbs_hwdata[16]``
  with a tone buffer net, which the fourth round cleared.

``make gds`` then finished ``6_final`` from ``5_6_seam_region`` (255,585 patches, no bare
V1/V2 stack, no path end rewritten for the stream), 09:46 to 09:47.

The full ``signoff`` run on that database (09:47 to 10:25) made the seams worse::

   PASS  rtl          7 of 7 items passed, 1342 s
   PASS  slack        45 of 45 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 16 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (77.71, 293.70) in dmap, ...
           fail rule/M3.S.6: 67 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.91, 294.38) in dmap, ...
   FAIL  routing      4 of 7 items passed
           fail rules/Corner_Spacing/M2: 54, M3: 180, M4: 3 in .../routing/violations.txt
   SIGNOFF FAIL dmap (not signed off): 26 passed; failed: routing, drc

237 corner-spacing markers where there were ten, at the seams of the 789 nets that the
marker round routed again. Every other check passed: setup +12.1 ps at SS, ``det_ready``
+26.9 ps, hold +5.0 ps at FF (``open_beat[90]`` to the scan input of ``flush_beat[123]``,
a net of the round; +7.2 ps before), slew worst 225.6 ps of 227, IR, power, LVS, equiv,
gatesim, crossings, clocks, mutants. The region route's rounds cannot mend corner spacing,
since their router never sees it; the figures of this run were not recorded in
``runs/signoff.csv``, which keeps the run of 06:05 on ``5_5_eco_region``.

The views of this database (all three corners, their SDC check passing), the scan shift
(eight chains, every bit compared, PASS) and ``make check-targets`` (PASS; SLVT 24.62% of
143,594 cells) were made on it too, and the views' check passed (every arc within 3% or
10 ps of the block).

Whole-block route of the same nets
----------------------------------

``flow/seam_route.tcl`` (stage ``5_6_seam_route``) routes the prepared block
(``5_6_seam_prep``) with the detailed router over the whole block, where every neighbour is
an ordinary net, keeping guides only on the nets without wires.

- First try, 789 nets: the router stopped 40% into its first iteration with DRT-1231, a pin
  without an access point (``u_readout/u_deparser/elastic[3][34]`` SE, net
  ``tree0_0_31_net``), peak about 40 GB.
- Second try, with that net (``SEAM_NETS``) and every net with a pin on an instance within
  1 um of an added cell unwired too: 1,519 nets. Its iterations left::

     iteration 0  3,985 violations
     iteration 1    168
     iteration 2    119
     iteration 3     45
     iteration 4     43  (guides tiles)
     iteration 5     43  (guides tiles)
     iteration 6     killed by the kernel at 46.1 GB, 5 min into the stubborn tiles

  The machine has 47 GB, and nothing else ran beside it. No database was written.

Result and what is left
-----------------------

The final database stays that of ``5_5_eco_region`` (``FINAL_SOURCE``), signed off at 06:05
with ten routing markers and one DRC marker, and its rtl check now passes on the current
RTL. The marker round's stages stay in the flow off the default path
(``FINAL_SOURCE=5_6_seam_region`` or ``5_6_seam_route``). Open:

- The ten seam markers. Three ways were tried: the scratch region route of the fifth layout
  (20 markers), this marker round in scratch layouts (237), and the whole-block router (out
  of memory with 43 violations left). A route of the whole block on fewer threads, or in
  halves of the die, is the next to try.
- Hold at FF of the flat column on ``det_i[6]`` (-0.15 ps): the delay cells of
  ``5_6_input_hold_list`` brought the block's own input hold to 21.0 ps, but they are on the
  marker round's databases only.
- The build folder's ``6_final`` is the marker round's; ``make gds`` with the default
  ``FINAL_SOURCE`` makes the signed-off database again.
- The stack was built on the marker round's views and not signed off again.

Commands::

   signoff run signoff/dmap.toml --only rtl --out build/so-rtl2 -j 4
   signoff run signoff/dmap.toml --only bench,coverage,mutants,design --out build/so-func4 -j 6
   scripts/extract_routed.sh .../5_5_eco_region.odb ...    # copied to results/5_5_eco_region.spef
   make $R/5_6_seam_region.odb -o $R/5_5_eco_region.odb
   make $R/6_final.gds -o $R/5_6_seam_prep.odb
   signoff run signoff/dmap.toml --record -j 8             # 09:47 to 10:25
   make -j3 views NUM_CORES=2 -o $R/5_6_seam_prep.odb
   tests/scan/run_scan_shift.sh $R/6_final.v build/flow/dmap/reports/scan_chains.rpt
   scripts/check_views.sh $R/6_final.odb build/views/dmap.spef
   make check-targets CHECK_SPEF_SLOW=$S CHECK_SPEF_FAST=$S  # S: the views' extraction
   make stack NUM_CORES=4 -o $R/5_6_seam_prep.odb
   make $R/5_6_seam_route.odb -o $R/5_6_seam_prep.odb -o $R/5_6_input_hold_list.tcl   # twice
