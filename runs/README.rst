Runs
====

Each row is one run of the flow on this machine, on 8 threads, at the slow corner with
placement parasitics, ideal clocks, scan flops, clock gates, 5% derates and the clock
uncertainty. WNS and TNS are setup in mode ``func``. Hold is the worst hold slack with
ideal clocks, before any hold repair. Overflow is that of global placement. The
``route_first`` and ``route_second`` rows are the exception: their figures are at global
route, with propagated clocks and global-route parasitics, and hold after repair. ``place_fourth`` and
``place_fence`` ran on 4 threads. The row ``route_second, routed`` gives ``signoff``'s figures at SS on the routed block (extracted parasitics; hold at SS) and the router's markers as DRC. The row ``eco_first, repair`` gives the repair stage's figures on the routed block, worst over SS, TT and FF, with the extraction for unchanged nets and placement estimates for the nets it changed, before the block is routed again. The row ``fanout_trees, netlist 7`` has propagated clocks, worst over SS, TT and FF, and hold after repair. The rows ``passthrough`` and ``clock_tree`` are the stage reports of those records, the latter worst over SS and FF after hold repair, on 4 threads. The row ``route_third, netlist 9`` is a fresh session on the saved global route with the fitted layer RC, on 10 threads, and its overflow is that of the global route. The row ``lanes_grt, netlist 9`` is read the same way as ``route_third, netlist 9``, on 4 threads. The row ``route_third, routed`` gives ``signoff``'s setup and hold at SS on the routed third layout before any post-route repair, and the router's markers as DRC. The row ``eco_third, repair`` gives the repair's estimates on the routed third layout (worst over SS and FF, extraction for unchanged nets), whose changed nets were not routed. The row ``macro_access, test case`` gives the router's markers of the two-slot test case with the macros apart (two with the columns closed). The rows ``route_fourth`` are read as the rows ``route_third`` (the global route on 10 threads), the routed row's hold being the worst over SS, TT and FF and its area ``signoff``'s cell area. The rows ``route_fifth, routed`` and ``eco_vt, repaired`` are read as ``route_fourth, routed``; their WNS and TNS are ``signoff``'s setup inside the block at SS (the pass-through's port outputs, -18.9 ps on both, are apart). The rows ``passthrough_lanes`` (26 and all 121 paths on their lanes) are read the same way; their port outputs meet (+0.04 and +10.8 ps), and their DRC column is ``signoff``'s routing markers, all corner spacing. The row ``grt_sixth, netlist 11`` is the global-route stage's closing report on the RTL of the commit-status and full-rate repair, worst over SS and FF after its repairs, on 10 threads; its WNS and TNS are the pass-through's, which the lane stage after detailed route is for, its hold a macro data pin's, and its overflow the global route's. The row ``route_sixth, routed`` is ``signoff``'s full run on the sixth layout's final database made again with the threshold-voltage stage's fix, read as ``passthrough_lanes``; its DRC column is the 10 corner-spacing markers of ``signoff``'s routing check (the run before the fix read 38,023). The row ``seam_round, region`` is read the same way, on the marker round's final database, and so is the row ``marker_route, routed``, on the final database after the whole-block route of the seam markers' nets and the input hold swaps (``signoff`` passes). The row ``route_seventh, routed`` is read the same way, on the seventh layout, which the current RTL and flow made from an empty build folder (``signoff`` passes; its hold is the worst over both modes, +3.2 ps at FF in ``shift``). Area is the standard-cell area at the stage
reached, without taps and macros. The netlists are listed in ``synth_first.rst``.

.. table:: Runs

   ========================  ==================  ========  ==========  =======  ========  ===  ========
   Run                       Stage reached       WNS ps    TNS ps      Hold ps  Overflow  DRC  Area um2
   ========================  ==================  ========  ==========  =======  ========  ===  ========
   stub_bringup              detailed placement  -216.3    -13,017     -9.1     0.098     --   2,430
   synth_first               synthesis           --        --          --       --        --   15,477
   place_first, netlist 2    electrical repair   -1,320.5  -481,373    -10.0    0.099     --   --
   place_first, netlist 3    detailed placement  -295.2    -264,968    -5.3     0.099     --   --
   place_second, netlist 4   detailed placement  -187.1    -19,755     -6.2     0.099     --   17,150
   place_second, netlist 5   detailed placement  -211.4    -26,385     -7.9     0.098     --   16,939
   place_third, netlist 6    detailed placement  -229.4    -54,344     -10.3    0.100     --   16,928
   route_first, netlist 6    global route        -181.7    -23,410     2.6      0.100     --   --
   place_fourth, netlist 7   detailed placement  -208.0    -25,423     -9.6     0.099     --   --
   place_fence C, netlist 7  detailed placement  -274.6    -38,548     -10.4    0.099     --   --
   route_second, netlist 7   global route        -35.7     -924        1.6      0.099     --   --
   route_second, routed      GDS                 -130.2    -16,890     -0.7     --        6    --
   eco_first, repair         routed, repaired    -126.0    -7,956      10.0     --        --   --
   fanout_trees, netlist 7   shift hold repair   -437.1    -16,077     10.0     --        --   17,586
   passthrough, netlist 7    electrical repair   -577.2    -19,750     --       --        --   --
   clock_tree, netlist 7     clock tree, repair  -436.1    -11,698     8.0      --        --   --
   macro_access, test case   detailed route      --        --          --       --        0    --
   route_third, netlist 9    global route        -24.2     -198        6.7      0         --   --
   route_third, routed       GDS                 -24.6     -290        -9.8     --        0    --
   eco_third, repair         edits chosen        -22.6     -143        10.0     --        --   --
   lanes_grt, netlist 9      global route        -27.4     -83         9.1      0         --   --
   route_fourth, netlist 10  global route        -13.7     -56         7.6      0         --   --
   route_fourth, routed      GDS                 -3.7      -14         6.2      --        0    18,255
   route_fifth, routed       GDS                 -30.1     -266        6.3      --        0    18,259
   eco_vt, repaired          GDS                 5.1       0           6.3      --        0    18,259
   passthrough_lanes, 26     GDS                 6.2       0           6.5      --        6    18,259
   passthrough_lanes, 121    GDS                 3.7       0           6.5      --        20   18,259
   grt_sixth, netlist 11     global route        -10.2     -20         -17.1    0         --   --
   route_sixth, routed       GDS                 12.1      0           7.2      --        10   18,313
   seam_round, region        GDS                 12.1      0           5.0      --        237  18,316
   marker_route, routed      GDS                 12.1      0           7.2      --        0    18,313
   route_seventh, routed     GDS                 6.1       0           3.2      --        0    18,344
   ========================  ==================  ========  ==========  =======  ========  ===  ========

The records:

- ``stub_bringup.rst``: the scripts on a stub of the ports with eight macros, and the
  four fixes that it forced.
- ``synth_first.rst``: cells per unit at the first synthesis, against the plan, and the
  later netlists.
- ``place_first.rst``: the first placements of the RTL, the scan-enable tree and the
  bound on timing repair.
- ``place_second.rst``: the placement of the fifth netlist, its worst paths by module and the RTL
  changes they need, with its picture ``place_second.png``.
- ``place_third.rst``: the placement after two rounds of RTL changes, with its picture
  ``place_third.png``.
- ``place_fourth.rst``: the placement of the seventh netlist, after the second review's
  changes and four RTL fixes, with its picture ``place_fourth.png``.
- ``place_fence.rst``: three fences for the readout during global placement on the seventh
  netlist, none taken, with the picture ``place_fence.png``.
- ``route_second.rst``: the second layout, of the seventh netlist, with the pass-through
  on a double-width rule through global route, its detailed route without the rule, the
  GDS, the full ``signoff`` run and the own checks, with its picture
  ``route_second_layout.png``.
- ``cts_first.rst``: seven clock tree variants on the sixth netlist's placement.
- ``route_first.rst``: the first layout of the sixth netlist through clock trees, scan
  chains, repair and global route into detailed route.
- ``check_faults.rst``: the floorplan check and the flow's stops on planted faults.
- ``abstract_pins.rst``: the abstract LEF's obstructions over the signal pins, the new
  abstract and pin access in the stack before and after.
- ``eco_first.rst``: the first repair of the routed block (slew, scan enable, clock
  drivers, setup and hold), the tries that failed, and why the route after it is a stage
  of its own.
- ``fanout_trees.rst``: scan-enable and reset trees built by location at the scan stage, the
  electrical check at three corners, and the slack of both modes before and after.
- ``passthrough.rst``: the pass-through as fixed repeaters in the centre column with branch
  buffers, the repeater arithmetic, and the route of its nets on M6 and M7 alone.
- ``clock_tree.rst``: the scripted clk_core tree (root, trunk, taps, branches, leaf buffers and
  gate copies) against the stock tree on the same placement, and the repair stage after it.
- ``stack_routed.rst``: the stack with a routing margin and its ports routed to the block pins,
  the upper instances' M6 track patterns, and ``signoff`` on it without drc, before and after.
- ``views_early.rst``: early delay tables in the Liberty views, written as parallel timing groups
  from the block's earliest arrivals, with the view check at SS, TT and FF before and after.
- ``macro_access.rst``: the six M4 markers where two macros abut, their cause in the wide-metal
  spacing of the macro obstruction, the 0.048 um gap and its test case.
- ``grt_calibration.rst``: the second layout's global-route estimate against its extraction at
  SS, per endpoint class, clock sink and net, the per-layer RC fit and the margins to carry at
  global route.
- ``pair1_tone.rst``: the four random differences of the rtl check at the sequencer's second
  lane, their cause in a duplicated step register, and the check before and after.
- ``route_third.rst``: the third layout (current RTL, all new structures) stage by stage,
  rebuilt from an empty build folder, routed in detail with no marker and streamed to GDS,
  with the own checks, its full ``signoff`` run, the views, the stack and its flat timing,
  and the pass-through's coupling, with its picture ``route_third.png``.
- ``eco_third.rst``: the post-route repair of the third layout, whose edits were chosen on
  the extraction and whose region route did not converge.
- ``eco_incremental.rst``: a trial of a small ECO on the routed second layout with only the
  changed nets left to route; the incremental global route works, the detailed route does not.
- ``views_load.rst``: the pass-through arcs of the views, fast by up to 11.1 ps because the
  model's load sweep never reached the extracted port nets; the tables now come from arrivals
  measured at nine loads, and the third layout's views pass at SS, TT and FF.
- ``lanes_grt.rst``: the pass-through in two lane bands of the column, every third M7 track
  open between one-wire blockages, on the third layout's netlist through global route, with the
  pictures ``lanes_grt.png`` and ``lanes_grt_close.png``.
- ``route_fourth.rst``: the fourth layout (current RTL, lane bands, scan port buffers, tree
  taps at the scan stage, margins at global route) from synthesis to GDS, its full
  ``signoff`` run (SIGNOFF OPEN), own checks, views and flat stack timing, with its picture
  ``route_fourth.png``.
- ``eco_fourth.rst``: the post-route repair of the fourth layout (``det_ready`` from an
  AOI22 copy beside the port buffers, hold margin at the column's inputs, slew and setup
  repair), its region route from fresh preparations and then in rounds on the spliced
  block, which had not ended clean when round 4's router crashed; and the stack's
  ``signoff`` run on the fourth layout's views with the smallest case of its hold misses.
- ``grt_ready_choice.rst``: the stage chain rebuilt to global route after the build was
  lost, repeating the fourth layout's figures, and the global-route stage given
  det_ready's choice beside the port buffers and the 6 ps input hold margin (estimates).
- ``passthrough_lift.rst``: the pass-through stage nets on M5 in the fourth layout were on
  M5 in their global-route guides, because the pass-through route took the clock range's
  M4 as its lowest layer; the route now sets both ranges to M6 and M7, runs in a stage of
  its own (``5_1_grt_lift``) and stops on a through-net guide below M6 away from a pin,
  with the check seen failing on the old guides (estimates only).
- ``route_fifth.rst``: the fifth layout (det_ready's choice and input hold margin at global
  route, the pass-through held to M6 and M7) routed with no marker and signed off to
  SIGNOFF OPEN: det_ready met, setup and the pass-through worse than the fourth layout's,
  the through wires having left their lanes for M7 over the macros; picture
  ``route_fifth.png``.
- ``eco_vt.rst``: the post-route repair without new wires (stage ``5_4_vt_swap``): 136
  cells of the fifth layout moved to SLVT in place; clk_core setup met at every corner,
  hold unchanged, the pass-through and four slew pins left; its hold stop seen failing;
  the views, stack and flat stack timing of the repaired layout.
- ``rtl_repair.rst``: the repair of the commit status and of the read cycles lost at full
  rate, with the drains before and after and the mutants that survive it.
- ``grt_sixth.rst``: the repaired RTL from an empty build folder through global route, the
  scan stage's slew misses and its two changes, with its picture ``grt_sixth.png``.
- ``route_sixth.rst``: the sixth layout from global route to GDS, the stream correction
  for LVS, both ``signoff`` runs and what they found (the router's check of the whole
  block, stacked vias in the deck, constant registers in synthesis), with its picture
  ``route_sixth.png``.
- ``seam_round.rst``: the sixth layout's rtl check mended in the RTL (it passes on the
  routed block), delay cells at the column's inputs, and a marker round on ``signoff``'s
  seam markers: 237 markers through the scratch region route, and the whole-block route
  killed for memory with 43 violations left; the final database stays ``5_5_eco_region``.
- ``route_seventh.rst``: the current RTL from an empty build folder to sign-off, the layout
  that a clean checkout makes: the marker route run again with the net of its DRT-1231 pin
  unwired, on ``signoff``'s 18 seam markers of this layout; the block's full ``signoff``
  run passes; the stack's run on its views; picture ``route_seventh.png``.
- ``marker_route.rst``: the nets at the ten seam markers routed again by the detailed
  router in the whole block, and 51 cells at the column's inputs moved to RVT in place:
  the block's full ``signoff`` run passes, and the flat column meets hold at FF; the
  stack's run on its views; picture ``marker_route.png``.
- ``passthrough_lanes.rst``: the fifth layout's through wires found off their lanes (13% of
  their M7 on the open tracks); a post-route stage gives the pass-through paths guides along
  their lanes and a buffer to the one register net over the slew limit, and routes only those
  nets in place; 26 paths, then all 121; the spacing rule that sent the lanes to M5; the
  corner-spacing markers that the scratch routes did not see; picture
  ``passthrough_lanes.png``.
