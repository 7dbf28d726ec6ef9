Fifth layout: det_ready's choice at global route and the pass-through on M6 and M7 alone
=======================================================================================

The fifth layout is the first routed layout of the flow with the global-route stage of
``runs/grt_ready_choice.rst`` (det_ready from one AOI22 beside the port buffers, the
column's inputs repaired for hold 6 ps early) and the pass-through route of
``runs/passthrough_lift.rst`` (both layer ranges at M6 and M7, its own stage). The RTL is
the fourth layout's. No post-route repair has run on it.

Commands
--------

::

   make global-route NUM_CORES=10     # 16:31 to 18:03, flow of f9db9bc, repeats runs/grt_ready_choice.rst
   make -o .../5_1_grt.odb .../5_1_grt_lift.odb NUM_CORES=8          # 3 min, flow of f1f4b11
   make -o .../5_1_grt.odb .../5_3_route_eco.odb NUM_CORES=8         # 18:48 to 21:25
   make -o .../5_1_grt.odb .../6_final.gds FINAL_SOURCE=5_3_route_eco NUM_CORES=8
   make -o .../5_1_grt.odb picture FINAL_SOURCE=5_3_route_eco
   scripts/extract_routed.sh .../5_3_route_eco.odb build/checks/5_3_route.spef
   scripts/routed_timing.sh .../5_3_route_eco.odb build/checks/5_3_route.spef
   make -o .../5_1_grt.odb check-targets CHECK_SPEF_SLOW=... CHECK_SPEF_FAST=...   # the same SPEF

``-o .../5_1_grt.odb`` keeps make from running the global-route stage again after its
script lost the pass-through route; the new stage ran on the database that the old stage
wrote, and ``runs/passthrough_lift.rst`` shows that its route does not depend on the
through nets' earlier guides. A detailed route of the first try, from the old stage's
guides, was stopped after about half an hour, when those guides were found to put 25 stage nets on
M5.

Detailed route
--------------

2 h 15 min 41 s inside the router on 8 threads (pin access 14.5 min), at a peak of 42.8 GB,
with no marker after six passes; ``5_3_route_eco`` had nothing to repair, and
``check_antennas`` passed.

.. table:: Detailed route passes, 8 threads

   ======  ==========  ==========  ==========  ===========================
   Pass    Wall time   Markers     Peak GB     Fourth layout (time, markers)
   ======  ==========  ==========  ==========  ===========================
   0       36.4 min    34,833      39.8        45 min, 35,596
   1       50.4 min    5,807       42.8        59 min, 5,983
   2       32.7 min    4,301       42.8        40 min, 4,547
   3       14.0 min    112         42.8        16 min, 127
   4       1.9 min     1           42.8        1.6 min, 10
   5       7 s         0           42.8        47 s, 0
   ======  ==========  ==========  ==========  ===========================

The route holds 1,571,317 vias and 1,176,514 um of wire: M2 170,749 um, M3 421,778 um, M4
204,266 um, M5 177,906 um, M6 82,281 um and M7 119,531 um. ``runs/route_fifth.png`` is
``make picture`` on the final database.

Own checks on the extraction
----------------------------

``scripts/extract_routed.sh`` and then ``make check-targets``::

   passthrough: 121 arcs from 156.6 to 268.9 ps, 7 over 250 ps
   FAIL passthrough_delay: 7 problems, first: ahbs_hrdata[0] to ahbn_hrdata[0] takes 268.9 ps; ahbs_hrdata[17] to ahbn_hrdata[17] takes 259.7 ps; ahb_hwdata[2] to ahbs_hwdata[2] takes 257.2 ps; ahb_htrans[1] to ahbs_htrans[1] takes 256.3 ps; ahbs_hrdata[21] to ahbn_hrdata[21] takes 256.0 ps
   PASS clk_core_insertion_slow (late 257.1 ps, limit 350 ps)
   PASS clk_core_skew_slow (41.4 ps, limit 80 ps)
   PASS clk_core_insertion_fast (late 177.5 ps, limit 350 ps)
   PASS clk_core_skew_fast (29.9 ps, limit 80 ps)
   PASS slvt_share (25.60% of 143297 cells, limit 32%; 22.54% of their area)
   PASS pin_sides (623 ports, 156 matched north-south pairs) (from check_floorplan.tcl)

``scripts/routed_timing.sh`` on the same SPEF, one corner and mode a session:

.. table:: Routed timing on the extraction, no post-route repair

   ========  ==============  ==============  ==============  ==============
   Corner    func setup ps   func hold ps    shift setup ps  shift hold ps
   ========  ==============  ==============  ==============  ==============
   SS        -30.1           +22.8           +563.0          +26.9
   TT        +6.2            +12.0           +665.1          +14.2
   FF        +21.7           +6.3            +720.1          +6.8
   ========  ==============  ==============  ==============  ==============

At SS, TNS is -322.0 ps. The worst setup path ends at the tone buffer's ``beat[80]``: an
OR3x1 (93.8 ps) drives an AO22x2 that takes 148.2 ps into 24.2 fF with a 201.3 ps slew. The
worst port path is the pass-through ``ahbs_hrdata[0]`` to ``ahbn_hrdata[0]`` (-18.9 ps),
whose two middle repeaters take 94.4 and 97.9 ps into 37.1 and 37.4 fF. The slew report at
SS starts with ``_31_/A`` at 271.9 ps, two derotator lane pins at 267.8 ps and a repeater
input, ``ahbn_hrdata_25_repeater2/A``, at 246.6 ps, against 227 ps.

The pass-through left its lanes
-------------------------------

``scripts/passthrough_lanes.py`` on ``6_final.def``::

   passthrough_lanes: through wire by place, um: lane 13449.7, column off lane 9854.2, M7 over macros 29627.5, M6 8744.3, M1-M5 403.8, other 0.0
   passthrough_lanes: 75 through nets run more than 20 um of column M7 off their path's lane

and ``scripts/passthrough_coupling.py`` on the SPEF::

   passthrough_coupling: ground                             5390.9 fF   58.5%
   passthrough_coupling: coupling to pass-through nets      1338.5 fF   14.5%
   passthrough_coupling: coupling to other nets             2491.0 fF   27.0%
   passthrough_coupling: total                              9220.5 fF, median net 18.3 fF
   ahbn_hrdata_25_stage2                        46.47     7.71    37.73     1.04   2555.4

M5 carries 404 um of through wire (M1 to M5 together), against 5,478 um of M5 in the fourth
layout, so the change did what it was for. But the route held to M6 and M7 spread the
through wires over the macros (29.6 mm of M7 there, against 16.9 mm in the lane trial of
``runs/passthrough.rst``) and off their lanes, where they run beside each other at one
pitch (``ahbn_hrdata_25_stage2``: 306 um facing another through wire, 37.7 fF of its 46.5
fF to through nets). The through nets' capacitance rose by 15% over the fourth layout's
(8,013.9 fF), the coupling share from 34.9% to 41.5%, and the arcs over 250 ps from 3
(worst 259.6 ps) to 7 (worst 268.9 ps).

The lift holds M7 outside the lane bands at the pass-through adjustment (0.5) and leaves the
bands whole; with M4 and M5 open, nets that did not fit took M5 inside the column; with
them closed, they took M7 over the macros. Keeping them in the lanes needs the M7 over the
macros closed to the through nets for that route (or guides written from the lanes
themselves), so that a net that does not fit shows as overflow rather than leaving its
lane. That has not been tried.

Against the fourth layout
-------------------------

.. table:: Fourth and fifth layouts, routed, before any post-route repair

   ====================================  ============================  ============================
   Figure                                Fourth layout                 Fifth layout
   ====================================  ============================  ============================
   Setup at SS, worst and TNS            -15.3 ps, -56.1 ps            -30.1 ps, -322.0 ps
   Hold, worst corner                    +6.2 ps (FF)                  +6.3 ps (FF)
   Pass-through, SS pin to pin           162.7 to 259.6 ps, 3 over     156.6 to 268.9 ps, 7 over
   Through wire on M5                    5,478 um                      404 um on M1 to M5
   clk_core insertion, skew at SS        254.8, 39.8 ps                257.1, 41.4 ps
   SLVT share                            25.68%                        25.60%
   Detailed route                        2 h 43 min, 0 markers         2 h 16 min, 0 markers
   ====================================  ============================  ============================

Sign-off
--------

``signoff run signoff/dmap.toml --record -j 8`` at commit ac36500 on the final database, in
52 min 20 s::

   SIGNOFF OPEN dmap (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.030077 ns (at least 0), u_readout/u_tone_buffer/beat[11]$_DFFE_PP_/QN to u_readout/u_tone_buffer/beat[80]$_DFFE_PP_/D; 66 of 34933 endpoints miss, by 0.2664 ns in all
   fail output_setup/func/SS: -0.018872 ns (at least 0), ahbs_hrdata[0] to ahbn_hrdata[0]; 7 of 328 endpoints miss, by 0.05559 ns in all
   fail slew/func/SS: 4 pins over; worst _31_/A 0.2719 ns (at most 0.227), g_lane[1].u_derotator/_19547_/A 0.2678 ns (at most 0.227)
   fail slew/func/TT: 1 pins over; worst ahbn_hrdata_25_repeater2/A 0.2396 ns (at most 0.227)
   fail slew/func/FF: 1 pins over; worst ahbn_hrdata_25_repeater2/A 0.237 ns (at most 0.227)

(the same slew items in mode shift). DRC, LVS, routing, clocks, IR (1.26% VDD, 1.08% VSS),
power (89.9 mW), rtl, equiv, gatesim, mutants, bench and coverage pass. ``det_ready``
meets output setup at SS by 34.8 ps (``timing/func/SS/sta.tsv`` of the run), where the
fourth layout missed by 15.3 ps. The seven failing outputs are the seven pass-through arcs
over 250 ps. The views, the stack and the flat stack timing were not built on this layout.
