Fourth layout
=============

The fourth layout is the first from the current RTL (``det_ready`` formed with the
``det_sop`` choice last, commit 50c8bb6) and the first with the pass-through in its lane
bands (``runs/lanes_grt.rst``), the scan inputs buffered at their ports by the scan stage,
the scan stage's move of tree-driven loads on an output's worst path up their tree
(``flow/tree_taps.tcl``), and electrical and setup margins at global route. It was built
from an empty stage chain (the RTL, ``flow/load.tcl`` and ``flow/scan_stitch.tcl`` had
changed) with::

   make global-route NUM_CORES=10
   make build/flow/dmap/results/5_3_route_eco.odb NUM_CORES=8

The third layout's build folder was copied aside first, so that its databases stay for
comparison.

Changes at global route
-----------------------

On the routed third layout ``signoff`` found 722 pins over the slew limit at SS, up to
286.3 ps against 227 ps (26% over), where the global-route stage's own repair had left none,
because the estimate reads lighter than the extraction. The stage now repairs slew and
capacitance 25% under the limits (``DMAP_GRT_ELECTRICAL_MARGIN``) and setup to 30 ps
(``DMAP_GRT_SETUP_MARGIN``), the margin that covers 90% of register-to-register endpoints
with the fitted layer RC (``runs/grt_calibration.rst``). The pass-through is not repaired.

At the scan stage, ``pil_ready`` waited for the core reset's fan-out tree (24.0 ps short on
the routed third layout). The stage now moves a tree-driven load on an output's worst path
up its tree while the port has less than 40 ps of setup slack, as the post-route repair
did. On the third layout's scan database that took ``pil_ready`` from -78.9 to +95.8 ps on
placement estimates. On this layout::

   scan: 8 scan inputs buffered at their ports
   fanout tap: wire3807/A moved from tree11_1_0_net to core_reset, det_ready at -19.8 ps
   fanout tap: tree11_0_0/A moved from net3807 to core_reset, pil_ready at -75.2 ps
   fanout tap: u_input/_2957_/B moved from tree11_0_0_net to core_reset, pil_ready at 13.0 ps
   fanout tap: 3 loads moved up their trees
   fanout: every tree within its fanout and slew target, no pin over a limit at any corner

Global route
------------

Synthesis to the saved global route took 76 min on 10 threads, the global-route stage
43 min of it. The first route::

   global route: west lane band 39.248 to 51.920 um, 63 open M7 tracks, 125 blocked
   global route: east lane band 77.136 to 95.120 um, 87 open M7 tracks, 173 blocked
   Total          6144731       2021686           32.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1410949 um
   worst slack max -98.2
   tns max -62254.8
   [INFO RSZ-0034] Found 820 slew violations.
   [INFO RSZ-0038] Inserted 1035 buffers in 545 nets.
   [INFO RSZ-0094] Found 2248 endpoints with setup violations.
   [INFO RSZ-0046] Found 200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 205 hold buffers.

The setup repair counts every endpoint under its 30 ps margin as a violation; it resized
510 cells and inserted 8 buffers. The first route's TNS is ten times that of the lane-band
trial on the third netlist (-6,022 ps), which was not traced path by path; the trial started
from the third layout's clock-tree database, this build from synthesis.

.. table:: Global route, SS, mode func

   ================================  ==========================  ==========================
   Figure                            Lane-band trial, third      Fourth layout
                                     netlist (4 threads)         (10 threads)
   ================================  ==========================  ==========================
   Overflow                          0                           0
   First route, wirelength           1,396,906 um                1,410,949 um
   Repair for slew                   271 buffers on 164 nets     1,035 buffers on 545 nets
   Stage's closing report            -11.4 ps, hold -16.5 ps     -11.4 ps, hold -19.9 ps
   Fresh session, setup              -27.4 ps, 9 endpoints       -13.7 ps, 5 endpoints
   Fresh session, TNS and hold       -82.7 ps, +9.1 ps           -56.3 ps, +7.6 ps
   Fresh session, pins over slew     9                           0
   Pass-through on the guides        202.5 to 249.8 ps           up to 249.8 ps, none over
   clk_core at SS, insertion, skew   281.2, 35.5 ps              283.2, 41.1 ps
   clk_core at FF, insertion, skew   --                          198.6, 28.8 ps
   SLVT share                        25.27%                      25.68% of 143,246 cells
   ================================  ==========================  ==========================

The fresh session is ``load_stage``, ``set ::clock_tree_built 1``, ``read_constraints func``,
``estimate_parasitics -global_routing`` and ``flow/timing_report.tcl`` on the saved database,
on one thread; the own checks are ``CHECK_ESTIMATE=guides make check-targets`` on it. Its
only failing class is ``det_sop`` to ``det_ready`` (5 endpoints)::

   -13.7  det_sop -> det_ready
    -7.7  u_readout/u_deparser/frame[299]$_DFFE_PP_/QN -> u_readout/u_deparser/g_dimension[0].u_llr/sample_1[0]$_DFF_P_/D

``det_ready`` still runs from ``det_sop`` through four cells between the port buffers
(input buffer 25.0 ps, inverter 29.8 ps at a fanout of 6, AOI21 14.1 ps, AND2x4 29.4 ps,
output buffer 32.2 ps). Synthesis moves the common terms of both outcomes after the choice.
A trial synthesis with both outcomes kept as nets (``(* keep *)``) gave four cells as well
(buffer, NAND2, OAI21, NOR2), 68.5 ps unplaced against 65.6 ps without, so it was not kept.

Detailed route
--------------

``make build/flow/dmap/results/5_3_route_eco.odb NUM_CORES=8`` routed the global route in
2 h 43 min inside the router (2 h 58 min for both stages), at a peak of 42.7 GB, with no
marker after six passes; the marker repair of ``5_3_route_eco`` had nothing to do, and
``check_antennas`` found no net or pin violation. ``make build/flow/dmap/results/6_final.gds
FINAL_SOURCE=5_3_route_eco`` then filled the block and wrote its GDS in 1 min 20 s, without
a post-route repair.

.. table:: Detailed route passes, 8 threads

   ======  ==========  ==========  ==========  ===========================
   Pass    Wall time   Markers     Peak GB     Third layout (time, markers)
   ======  ==========  ==========  ==========  ===========================
   0       45 min      35,596      40.0        55 min, 36,673
   1       59 min      5,983       42.7        67 min, 5,655
   2       40 min      4,547       42.7        39 min, 4,466
   3       16 min      127         42.7        17 min, 112
   4       1.6 min     10          42.7        1.7 min, 6
   5       47 s        0           42.7        3 s, 0
   ======  ==========  ==========  ==========  ===========================

Pin access took 11.5 min. The route holds 1,567,909 vias and, by layer, M2 170,568 um, M3
421,530 um, M4 206,754 um, M5 183,216 um, M6 77,382 um and M7 114,272 um of wire.

``runs/route_fourth.png`` is ``make picture FINAL_SOURCE=5_3_route_eco`` on the final
database.

Own checks on the routed block
------------------------------

``scripts/extract_routed.sh`` extracted ``5_3_route_eco.odb`` with the kit's rules in
2.7 min; ``scripts/routed_timing.sh`` and ``make check-targets`` read that SPEF::

   FAIL passthrough_delay: 3 problems, first: ahb_hsize[2] to ahbs_hsize[2] takes 259.6 ps; ahb_hwdata[29] to ahbs_hwdata[29] takes 259.2 ps; ahb_hwdata[31] to ahbs_hwdata[31] takes 257.8 ps
   passthrough: 121 arcs from 162.7 to 259.6 ps, 3 over 250 ps
   PASS clk_core_insertion_slow (late 254.8 ps, limit 350 ps)
   PASS clk_core_skew_slow (39.8 ps, limit 80 ps)
   PASS clk_core_insertion_fast (late 174.6 ps, limit 350 ps)
   PASS clk_core_skew_fast (27.9 ps, limit 80 ps)
   PASS slvt_share (25.68% of 143246 cells, limit 32%; 22.62% of their area)

.. table:: Mode func on the extraction, no post-route repair

   ========  ==========  ==========  =============  ==================================================
   Corner    Setup ps    Hold ps     Pins over      Worst setup paths
                                     slew
   ========  ==========  ==========  =============  ==================================================
   SS        -15.3       +22.1       5              ``det_ready`` -15.3; pass-through
                                                    ``ahbs_hsize[2]`` -9.6, ``ahbs_hwdata[29]``
                                                    -9.2; tone buffer ``beat[83]`` -3.7, deparser
                                                    ``chunk[65]`` -3.7, sequencer
                                                    ``ahead_entry[98]`` -2.2; TNS -56.1 ps
   TT        +16.4       +11.8       1
   FF        +32.0       +6.2        1
   ========  ==========  ==========  =============  ==================================================

Mode ``shift`` meets both checks at every corner (setup +567.1, +674.1, +733.6 ps; hold
+25.6, +14.2, +6.4 ps at SS, TT and FF). The pin over the slew limit at every corner is the
input of a pass-through repeater, ``ahbs_hwdata_14_repeater2/A`` (262.5 ps against 227 ps at
SS); the other four at SS are tone-buffer pins up to 233.0 ps.

.. table:: Third and fourth layouts, routed, before any post-route repair

   ====================================  ============================  ============================
   Figure                                Third layout                  Fourth layout
   ====================================  ============================  ============================
   Setup at SS, worst and TNS            -29.1 ps, -462.1 ps           -15.3 ps, -56.1 ps
   Setup inside the block at SS          -24.6 ps                      -3.7 ps
   Hold, worst corner                    -9.8 ps (SS, ``scan_in[5]``)  +6.2 ps (FF)
   Pins over slew at SS, TT, FF          722, 10, 7                    5, 1, 1
   Pass-through, SS pin to pin           157.9 to 272.6 ps, 18 over    162.7 to 259.6 ps, 3 over
   clk_core insertion, skew at SS        254.4, 33.2 ps                254.8, 39.8 ps
   ====================================  ============================  ============================

Pass-through coupling
---------------------

``scripts/passthrough_coupling.py`` on the same SPEF::

   passthrough_coupling: ground                             5216.3 fF   65.1%
   passthrough_coupling: coupling to pass-through nets      1700.2 fF   21.2%
   passthrough_coupling: coupling to other nets             1097.4 fF   13.7%
   passthrough_coupling: total                              8013.9 fF, median net 17.3 fF
   net                                       total_fF   ground  through    other    R_ohm
   ahbs_hwdata_31_stage2                        37.55     9.91     0.01    27.62   2197.2
   ahbn_hrdata[14]                              37.03     9.24    11.12    16.66   2099.8
   ahbs_hwdata_16_stage1                        36.80     9.62    10.80    16.39   2201.8
   ahbs_hwdata_29_stage2                        36.67     8.18     1.11    27.38   2209.6
   ahbs_hwdata_14_stage2                        36.21     8.00     0.11    28.10   3243.5

The share of coupling fell from 50.2% to 34.9% of the through nets' capacitance (third
layout: 22.7% to through nets, 27.5% to other nets), and the total from the third layout's
by about a sixth. ``scripts/passthrough_lanes.py`` on the final DEF finds most through M7
three pitches from the next through wire (27,481 um), as the bands intend, but 3,246.5 um
still at one pitch and 3,039.4 um at two, and 5,478 um of through wire on M5 (M7 47,508 um,
M6 5,833 um). The three paths over 250 ps run north to south (``ahb_*`` to ``ahbs_*``); the
worst, ``ahb_hsize[2]``, spends 86.6 and 79.9 ps on its second and third stages, where the
lane-band trial's stages took 57.2 ps on average, and its two worst second stages couple
mostly to other nets (27.6 fF of 37.6 fF on ``ahbs_hwdata_31_stage2``). Which part of
those nets leaves the bands was not traced.

Views and flat stack timing
---------------------------

``make -j3 -o build/flow/dmap/results/6_final.odb views FINAL_SOURCE=5_3_route_eco`` wrote
the abstract, the SPEF, the three Liberty views (tables from arrivals at nine loads,
``runs/views_load.rst``) and both modes' constraints, whose own check passed. The view
check, one corner a run::

   PASS views ss late: 1022 arcs within 3% or 10 ps, worst -0.5 ps at output_late {llr_data[9]} clk_core fall
   PASS views tt late: 1022 arcs within 3% or 10 ps, worst -0.3 ps at output_late llr_ru_last clk_core fall
   PASS views ff early: 1022 arcs within 3% or 10 ps, worst -0.2 ps at output_early {llr_data[42]} clk_core rise

and both sides pass at each corner. ``scripts/stack_flat_timing.sh`` on the final netlist
and the views' SPEF (the stack's netlist of the last stack build, the same three
instances)::

   flat: flat slow setup all -3.679834 ps
   flat: flat slow setup north 41.122883 ps
   flat: flat slow hold all 6.422224 ps
   flat: flat fast hold detector -2.041686 ps
   flat: flat fast hold pilot -2.944201 ps
   flat: flat fast hold scan -2.498182 ps
   flat: flat fast hold all -2.944201 ps
   FAIL flat: negative slack in the flat stack, or a run that stopped

.. table:: Flat stack timing, third and fourth layouts

   ===============================  ===================  ===================
   Figure                           Third layout         Fourth layout
   ===============================  ===================  ===================
   Setup at SS, all                 -24.6 ps             -3.7 ps
   Pass-through, north and south    +21.0 ps             +41.1 ps
   Hold at SS, scan inputs          -47.3 ps             +6.4 ps
   Hold at FF, scan inputs          -31.3 ps             -2.5 ps
   Hold at FF, detector, pilot      -3.9, -3.6 ps        -2.0, -2.9 ps
   ===============================  ===================  ===================

Setup at SS misses flat only inside the blocks (the block's own -3.7 ps). Hold misses at FF
by up to 2.9 ps at the stack's inputs, where the block alone meets FF hold by 6.2 ps at its
worst endpoint: the flat column reads its inputs' hold up to about 9 ps worse than the
block alone, so the inputs need more hold margin in the block than the 10 ps that the
repair takes. The stack was not built again and its own ``signoff`` was not run.

Full sign-off run
-----------------

After the own checks, the pending rows for hold and the port buffers were removed (hold met
at every corner in both modes on the extraction, every scan input buffered), and
``signoff run signoff/dmap.toml --record -j 8`` ran on the final database at commit a3932ed
in 53 min. It wrote ``runs/signoff.csv``::

   OPEN  electrical   7 of 13 items passed, 1041 s
           fail slew/func/SS: 5 pins over; worst ahbs_hwdata_14_repeater2/A 0.2625 ns (at most 0.227), u_readout/u_tone_buffer/_22697_/A 0.233 ns (at most 0.227)
           fail slew/func/TT: 1 pins over; worst ahbs_hwdata_14_repeater2/A 0.2576 ns (at most 0.227)
           fail slew/func/FF: 1 pins over; worst ahbs_hwdata_14_repeater2/A 0.2563 ns (at most 0.227)
   OPEN  slack        43 of 45 items passed, 1052 s
           fail setup/func/SS: -0.00368 ns (at least 0), u_readout/u_tone_buffer/beat[21]$_DFFE_PP_/QN to u_readout/u_tone_buffer/beat[83]$_DFFE_PP_/D; 6 of 34933 endpoints miss, by 0.01414 ns in all
           fail output_setup/func/SS: -0.015349 ns (at least 0), det_sop to det_ready; 4 of 328 endpoints miss, by 0.04197 ns in all
   PASS  drc          3 of 3 items passed, 3051 s
   PASS  routing      5 of 5 items passed, 3177 s
   SIGNOFF OPEN dmap (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode's slew items fail with the same pins. Hold passes at every corner (worst
+6.2 ps at FF, a tone-buffer flop's SI), output hold by 47.8 ps. Among the passing checks:
clock slew 38.3 ps at TT, port skew 12.9 ps on clk_core at SS, IR drop 1.26% VDD and
1.08% VSS, power 89.8 mW on the workload at TT (both estimates, with the macros' power
from their Liberty view), DRC on all 258 rules of the deck with no marker, LVS, 28 of 30
mutants (20 of 20 in control logic), lines 99.6% and branches 99.5% covered, and the
``rtl`` check with 18 of 50,989 compare points resting on random cycles.

What was not run
----------------

- The post-route repair and its route of changed nets, so every figure above is of the
  unrepaired layout.
- The stack's layout and its own ``signoff`` on this layout's views.
- A trace of where the three slow pass-through paths leave their bands.
