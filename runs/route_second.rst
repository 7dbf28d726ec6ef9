Second route
============

The second layout takes the seventh netlist (RTL of commit e8166cf, the frozen RTL) from
synthesis through detailed route with two changes to the stages after the clock tree:
repeaters every 150 um instead of 100 um, and a non-default rule of double width and
spacing on every net between a pass-through input and its output
(``widen_passthrough`` in ``flow/load.tcl``). Synthesis and placement repeated
``place_fourth`` exactly (129,691 cells, -208.0 ps, TNS -25.4 ns), so the placement
figures and picture (``place_fourth.png``) are not repeated here. Every stage ran on 8
threads.

Why the pass-through changed
----------------------------

A global route of the 429 pass-through nets alone, on this netlist's global placement
after repair at 100 um, showed where the 321 ps of ``route_first`` came from and what
the rule does. Both runs below are the same database and the same resistance-aware
router. Only the rule differs. The figures are the router's demand per layer and the
delay from ``ahbs_hrdata[8]`` to ``ahbn_hrdata[8]``::

   without the rule   M3 4,100  M5 23,878  M7 25,807    325.0 ps
   with the rule      M3 60     M5 192     M7 107,430   261.2 ps

With the rule the router took the nets to M7 almost alone (a wide net counts double),
and the repeater stages fell from 52 to 68 ps to 45 to 49 ps each. The estimate takes
the layer's resistance per micron, so it does not yet count the halved resistance of the
wider wire. The resizer warns that segments under 151 um increase wire delay
(``RSZ-0065``), so the repair after the tree now cuts long wires at 150 um.

Stages
------

.. table:: Stages of the second layout, slow corner, propagated clocks

   =====================  ========  ========  ==========  =======  ======================================
   Stage                  Time      WNS ps    TNS ns      Hold ps  Notes
   =====================  ========  ========  ==========  =======  ======================================
   4_1_cts                2 min     -268.2    -84.3       -57.3    before any repair
   4_1_scan               4 min     --        --          --       eight chains, 16,059 flops
   4_2_cts_repair         11 min    -126.4    -15.3       -10.5    93 repeaters, 4,409 hold buffers,
                                                                   464 nets on the pass-through rule
   4_3_shift_hold         4 min     --        --          10.0     103 hold buffers on shift paths
   5_1_grt                44 min    -35.7     -0.9        1.6      no overflow, M3 at 59%; before its
                                                                   repair -118.8 ps and -7.7 ns
   =====================  ========  ========  ==========  =======  ======================================

The hold slack of -10.5 ps after ``4_2_cts_repair`` is on scan-in pins in mode ``func``
(``u_table/ru_table[1051]`` to ``[1054]``), which ``4_3_shift_hold`` repairs in mode
``shift``. At global route the paths left are these::

   port -> port (pass-through)                           47  -35.7  ahb_hwdata[11] -> ahbs_hwdata[11]
   u_tone_buffer -> u_tone_buffer                         23  -24.9  beat[10] -> beat[2]
   LLR unit 0 -> u_deparser                                2  -12.8  shape_6[5] -> chunk[4]
   port -> u_input                                         3  -11.4  det_valid -> rot_slope[1]
   u_tone_buffer -> slot 0 data gate                       1  -11.4  beat[11] -> u_data_gate/u_icg/ENA

Against ``route_first`` (the sixth netlist, -181.7 ps and -23.4 ns at the same stage) the
pass-through went from 431 ps to within 36 ps of its budget, and the paths inside the
block from about -160 ps to -24.9 ps. The RTL changes of ``place_fourth`` and the
pass-through rule both count in that, and the two were not separated.

Clock tree
----------

The tree is that of ``route_first`` (clusters of 24 in 40 um, BUFx4 to BUFx12, a BUFx16f
root, balanced levels). ``scripts/check_clock_tree.tcl`` on ``4_2_cts_repair`` with
placement parasitics read::

   FAIL clk_core_insertion_slow: late insertion 497.3 ps at u_readout/u_tone_buffer/bank_write_data[675]$_DFFE_PP_/CLK
   FAIL clk_core_skew_slow: skew 107.5 ps between g_lane[1].u_derotator/q_high_sine[3]$_DFF_P_/CLK (356.3 ps) and u_readout/u_tone_buffer/bank_write_data[675]$_DFFE_PP_/CLK (463.8 ps)
   PASS clk_core_insertion_fast (late 298.6 ps, limit 350 ps)
   PASS clk_core_skew_fast (71.8 ps, limit 80 ps)

Both slow-corner targets are still missed, as in ``cts_first``. The SLVT share was 24.16%
of 139,654 cells and every pin-order rule passed on the same database.

Detailed route, stopped
-----------------------

Detailed route started at 11:38 on 8 threads and was stopped at 13:36, after its first
pass, because it could not finish within the session. The first pass alone took 116
minutes (46 in ``route_first``) and left 64,984 violations, twice as many as
``route_first``'s 31,983. No routed database was written. The markers of that pass by
layer::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      409      0    509      0   1556      0    888      0   2227      0   1665      0   2561
   Rect Only            0      0    640      0    167      0   1315      0  13636      0   4021      0   2224
   Short                0      2   1242     59    433     18    445     52    584     45    603     42   1507
   eolKeepOut           0      0   8274      0    924      0   1094      0   3208      0    306      0     55
   [INFO DRT-0267] cpu time = 15:01:41, elapsed time = 01:56:20, memory = 39650.65 (MB), peak = 40825.41 (MB)

The ``Rect Only`` markers on M5 to M7 (19,881) and the shorts on M7 point at the wide
pass-through wires, since M2 to M7 carry the kit's ``RECTONLY`` rule and
a via on a wire of double width leaves a shape that is not a rectangle. To confirm it,
the globally routed database was reduced to its 464 pass-through nets (every other
signal net deleted) and routed on 3 threads with and without the rule:

.. table:: Detailed route of the pass-through nets alone, first pass

   =====================================  ==========================================
   Rule                                   Violations
   =====================================  ==========================================
   double width and spacing (as routed)   5,638 at 40% of the first pass, stopped
   double width and spacing on M6 and M7  2,431 at 40% of the first pass, stopped
   double spacing only                    373 at 30% of the first pass, stopped
   none, on the same guides               14 after the first pass, 0 after the second
   =====================================  ==========================================

Every variant of the rule left markers and slowed the router, and the nets without it
routed clean in two passes. ``flow/route.tcl`` now takes the rule off before detailed
route. The rule still takes the nets to M7 at global route, and the router draws wires of
default width along the same guides. The global-route estimate of 285.7 ps, which
takes the resistance of a default wire, then stands for the pass-through until an
extracted route gives its figure. At the time neither the router nor the extraction had run on
the layout with that change.

Detailed route without the rule
-------------------------------

The globally routed database (``5_1_grt.odb``, unchanged) was routed again with the rule
taken off, on 8 threads, in 3 hours 0 minutes (12 minutes of pin access), with a peak of
43.9 GB. The router's passes:

.. table:: Detailed route of the second layout, violations after each pass

   =======  ==========  =======
   Pass     Violations  Minutes
   =======  ==========  =======
   0        28,521      48
   1        3,682       60
   2        2,421       38
   3        31          16
   4 to 11  7 to 6      2 to 3
   =======  ==========  =======

The first pass left 28,521 markers against 64,984 with the rule. The six markers left are
``Metal Spacing`` on M4, one at each of six macros (``u_bank_a1`` to ``a3`` and ``b1`` to
``b3``), between the macro's first read-data pin and the wire on it
(``bank_read_data[0]``, ``[256]``, ``[512]``, ``[768]``, ``[1024]`` and ``[1280]``), each
24 nm wide at the macro's edge. ``check_antennas`` found no violation.

The route repair stage (``5_3_route_eco``) was started with the six markers and stopped:
its script took every net of each instance that a marker names, so it would have rerouted
3,138 nets, all pins of the six macros. It was run again with ``DMAP_ROUTE_REPAIR=0``,
which passes the routed database on with its markers. The script now splits the marker
report on blanks (a Tcl list dropped the escapes that the database keeps in bus names,
so no net was found) and takes an instance's nets only for a marker that names no net.
Read on ``5_2_route.odb`` it now collects the six nets. The repair has not been run
since. Fill and the GDS (``6_final``) took 3 minutes.

.. image:: route_second_layout.png
   :alt: routed dmap block, metal M2 to M7 of the GDS, the two macro columns dark at the sides

The picture is the GDS with M2 to M7 drawn (``flow/layout_image.py`` with the layer list
``20,30,40,50,60,70``), 400 pixels wide.

Sign-off checks on the global-route netlist
-------------------------------------------

Detailed route does not change the netlist, so the checks that read only the final
netlist were run early with ``--only`` on a copy of ``signoff/dmap.toml`` that names
``5_1_grt.odb`` as the layout (not committed). The first run showed that the
configuration lacked every crossing entry and the slot shift's tied and unread pins::

   FAIL  structure    4 of 6 items passed, 118 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahbs_hsel[2]
           fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": ahbs_hrdata[64], ...
   FAIL  crossings    2 of 3 items passed, 245 s
           fail unlisted/func: 1663 crossings with no [[crossing]] entry: u_crossing.commit_ack (clk_core) to ...

With the entries added to ``signoff/dmap.toml``::

   PASS  structure    7 of 7 items passed, 92 s
   PASS  crossings    6 of 6 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 432 s
   FAIL  rtl          5 of 6 items passed, 704 s
           fail registers: 3658 of 16730 registers' next states differ from the RTL: u_readout.u_deparser.slot_dims[0], ...

The ``rtl`` check pairs the final netlist's registers with the RTL's by name. 128
registers of the RTL have no partner in the netlist (unused ``tag`` and configuration
bits of the input unit and the sequencer, the ``slot_select`` copies that split the
fanout, the LLR units' ``stage_valid``), and 41 of the netlist have none in the RTL, 15
of them named by number (``u_deparser._59272_``). The 3,657 registers fed by one of them
are then unmatched, and ``slot_dims[0]`` differs: it only ever loads 2 or 4, so the
netlist holds it at 0 where the RTL keeps its unknown start value. ``equiv`` (the final against the
synthesized netlist) passes. Keeping register names and duplicates in synthesis
(a ``keep`` attribute on every register ahead of the optimizations) is the next step, not yet tried, and it
needs a new netlist and layout. The merged ``slot_select`` copies also undo a fanout
split that the RTL made for timing.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/dmap.toml --record`` ran on ``6_final`` on 8 cores, in full. The
checks that fail, from its log::

   FAIL  rtl          5 of 6 items passed, 1686 s
           fail registers: 3658 of 16730 registers' next states differ from the RTL: u_readout.u_deparser.slot_dims[0], ...
   FAIL  electrical   1 of 13 items passed, 1758 s
           fail slew/func/SS: 8489 pins over; worst u_readout/u_deparser/flush_cwlen[9]$_DFFE_PP_/SE 1.611 ns (at most 0.227)
           fail capacitance/func/SS: 1 pins over; worst u_readout/u_deparser/_58945_/Y 29.78 fF (at most 23.04)
   FAIL  slack        35 of 45 items passed, 1763 s
           fail setup/func/SS: -0.13021 ns (at least 0), u_readout/u_tone_buffer/beat[6]$_DFFE_PP_/QN to u_readout/u_tone_buffer/bank_write_data[909]$_DFFE_PP_/D; 1009 of 34242 endpoints miss, by 16.89 ns in all
           fail output_setup/func/SS: -0.0929 ns (at least 0), ahb_haddr[2] to ahbs_haddr[2]; 115 of 328 endpoints miss, by 4.673 ns in all
           fail hold/func/FF: -0.01907 ns (at least 0), u_input/rot_phase[7]$_DFFE_PP_/QN to g_lane[1].u_derotator/phase_1[7]$_DFF_P_/D; 39 of 34229 endpoints miss, by 0.1566 ns in all
   FAIL  clocks       14 of 16 items passed, 2978 s
           fail slew/func/TT: 96.93 ps (at most 60), g_lane[1].u_derotator/q_low_sine[3]$_DFF_P_/CLK; 43 of 16061 pins over

The other slack items that fail are output setup at TT (-45.8 ps) and FF (-19.1 ps),
and hold at SS (-0.7 ps, 1 endpoint), TT (-10.4 ps, 3) and FF in both modes. The ``rtl``
figures are those of the global-route netlist above, since detailed route does not change
the netlist. LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS
deck), and DRC ran on 124 of the die's 616 windows. Static IR drop with the supplies on the
M9 pins was 1.10% on VDD and 1.00% on VSS.

The worst setup path launches from the tone buffer's ``beat[6]`` through ten cells
(0.91 ns) to a write-data register of slot 3. The launch clock arrives at 447 ps through
the register tree, the capture clock at 387 ps through slot 3's clock gate, so 60 ps of
the miss is skew between the two branches. The worst slew is on the scan-enable tree:
the worst pin's leaf buffer (a BUFx4) drives 32 scan-enable pins, and its branch buffer
(also a BUFx4) drives 32 such leaf buffers. The other leaves were not inspected. No
repair has run on the routed database.

Own checks on the routed block, with the SPEF that ``signoff`` extracted
(``make check-targets``)::

   FAIL passthrough_delay: 114 problems, first: ahb_haddr[2] to ahbs_haddr[2] takes 342.9 ps; ahb_haddr[10] to ahbs_haddr[10] takes 342.2 ps; ...
   FAIL clk_core_insertion_slow: 1 problems, first: late insertion 495.1 ps at u_readout/u_tone_buffer/bank_write_data[675]$_DFFE_PP_/CLK
   FAIL clk_core_skew_slow: 1 problems, first: skew 94.6 ps between g_lane[1].u_derotator/q_high_sine[1]$_DFF_P_/CLK (367.5 ps) and u_readout/u_tone_buffer/bank_write_data[675]$_DFFE_PP_/CLK (462.0 ps)
   PASS clk_core_insertion_fast (late 298.0 ps, limit 350 ps)
   PASS clk_core_skew_fast (63.3 ps, limit 80 ps)
   PASS slvt_share (24.47% of 140147 cells, limit 32%; 20.80% of their area)
   PASS pin_sides (623 ports, 156 matched north-south pairs) (from check_floorplan.tcl)
   PASS pin_order_ports, pin_order_sides, pin_order_places, slot_shift, passthrough_arcs

The pass-through is slower than the 285.7 ps that global route estimated, because
detailed route draws the nets at default width on the guides that the wide rule won.
The scan shift simulation of the routed netlist passed on all eight chains
(``tests/scan/run_scan_shift.sh``).
