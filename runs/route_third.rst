Third layout through global route
=================================

This is the first layout of the ninth netlist, from the current RTL (commit 8a5acfc: the AHB-Lite response from
flip-flops, the sequencer's double step from its step and the split of same-bank read pairs
in shared ranges), synthesized with every register kept (``flow/synth_keep.tcl``), and the
first with the structures that the second layout lacked. It was built from synthesis to
global route on 10 threads with ``make global-route`` at commit e5785c9, and built again
from an empty build folder at commit a7468d4 (see Rebuild), whose global route starts
from the shift-hold stage.

What is new against the second layout
-------------------------------------

.. table:: Structures of the third layout

   ===============================  =========================================================  ==========================
   Item                             Third layout                                               Record
   ===============================  =========================================================  ==========================
   Die                              134.568 x 439.040 um, height on the M6 track pitch         ``doc/floorplan.rst``
   Macro columns                    0.048 um between stacked macros                            ``macro_access.rst``
   Pass-through                     409 BUFx12f repeaters 140 um apart in a centre-column      ``passthrough.rst``
                                    lane, 48 branch buffers for the slave's loads, routed on
                                    M6 and M7 alone
   clk_core tree                    scripted: root, repeater, trunk, taps, branches, leaves    ``clock_tree.rst``
                                    and 340 gate copies, seven cells to every sink
   Scan enable, scan mode, resets   trees by location, 24 loads a leaf, 150 ps at SS           ``fanout_trees.rst``
   Global-route estimate            layer RC fitted to the second layout's extraction          ``grt_calibration.rst``
   ===============================  =========================================================  ==========================

Stages
------

Worst setup slack and TNS in mode ``func`` at the slow corner, and the worst hold slack,
as each stage's report gives them. The stages up to detailed placement have ideal clocks
and placement parasitics, the tree stages propagated clocks and placement parasitics, and
global route its own estimate with the fitted layer RC.

.. table:: Third layout by stage, SS

   =================================  ========  ==========  =======  ============================================
   Stage                              WNS ps    TNS ps      Hold ps  Notes
   =================================  ========  ==========  =======  ============================================
   ``3_4_place_dp``                   -91.7     -10,053     -10.1    the worst paths are the pass-through, read
                                                                     with the average layer resistance
   ``4_1_cts``                        -508.9    -65,598     -28.0    gate enables fan out to 340 gate copies
                                                                     before any repair
   ``4_1_scan`` with the trees        -217.4    -21,219     -28.4    no pin over a limit outside the
                                                                     pass-through (74 there, estimate)
   ``4_2_cts_repair``                 -60.3     -1,811      8.1      3,413 hold buffers
   ``4_3_shift_hold``                 --        --          10.0     19 hold buffers in mode shift
   ``5_1_grt``, first route           -68.8     -2,753      -4.5     no overflow, 1,368,595 um
   ``5_1_grt``, after its repair      -26.5     -53         10.0     309 buffers for slew, 210 resized, 191
                                                                     hold buffers; 2 endpoints left
   ``5_1_grt``, fresh session         -24.2     -198        6.7      the saved database, 22 endpoints
   =================================  ========  ==========  =======  ============================================

The last row is the one to read. The stage's own closing report, in the same session
after the pass-through's second route, read -9.1 ps of setup and -42.0 ps of hold (a scan
input into a flop's SI at SS). A fresh session on the saved database reads neither: no
hold miss at SS or FF, and the figures above. The stage's report therefore does not
describe the database after ``lift_passthrough`` in its own session, most likely because
the held nets' routes are not back in the global router's state when it estimates. That was
not traced further.

Worst paths at global route, fresh session::

   port -> port                         3   -24.2  det_sop -> det_ready
   u_core_reset_sync -> port            1   -24.0  u_core_reset_sync/q -> pil_ready
   g_dimension[0].u_llr -> u_deparser  11   -14.6  shape_6[5] -> chunk[23]
   u_sequencer -> u_tone_buffer         4   -10.7  read_word[10] -> bank_address[11]
   u_deparser -> u_deparser             2    -8.0  open_fill[2] -> boundary_count[1]
   g_lane[0].u_derotator                1    -3.4  imag_5[7] -> out_tone[20]

Targets at global route
-----------------------

.. table:: Own checks on ``5_1_grt.odb``

   ============================  ============  =========================================  ======================
   Target                        Limit         Measured                                   Parasitics
   ============================  ============  =========================================  ======================
   clk_core insertion, SS        350 ps        281.2 ps late                              placement estimate
   clk_core skew, SS             80 ps         35.6 ps                                    placement estimate
   clk_core insertion, FF        350 ps        197.6 ps late, skew 25.5 ps                placement estimate
   Pass-through, SS              250 ps        203.3 to 252.2 ps, 1 of 121 over           the saved global route
                                                                                          (``CHECK_ESTIMATE=guides``)
   SLVT share                    32%           25.30% of 142,280 cells                    --
   Pin order and slot shift      --            pass                                       --
   ============================  ============  =========================================  ======================

The pass-through reads 252.2 ps at its worst (``ahbs_hrdata[24]`` to ``ahbn_hrdata[24]``),
against 196.7 ps on the copy that held only the through nets (``passthrough.rst``). With
the calibrated residual on the pass-through (median -21 ps, p10 -54 ps,
``grt_calibration.rst``) the extraction can be expected near 275 to 305 ps, so the
pass-through is not yet closed. Run with the placement estimate, the same check reads
321.5 ps, as the record of the structure found.

In the fresh session 70 pins stand over the slew limit, up to 255.2 ps at the ``B2`` pins
of a wide select net in the sequencer, although the stage's repair reported none left. The
same stale state as above is the likely cause, and the route after this stage must be
checked for them.

Reading the figures
-------------------

With the calibrated margins (``grt_calibration.rst``: about 30 ps inside the block and 20 ps
at ports with the fitted layer RC), the -24.2 ps at global route points to a routed block
some 30 to 55 ps short at SS, against -130.2 ps for the second layout. The clock tree meets
insertion and skew with 69 and 44 ps to spare on its estimate. No figure here is a
``signoff`` figure.

Rebuild
-------

The build folder was lost with its machine, so the layout was built again from an empty
folder at commit a7468d4 with ``make global-route NUM_CORES=10``, in 84 minutes from
synthesis to the saved global route. Every stage up to the shift-hold repair gave the
figures of the table above again, to the last digit (``3_4_place_dp`` -91.7 ps, TNS
-10,053 ps, hold -10.1 ps; ``4_2_cts_repair`` -60.3 ps and +8.1 ps; 19 hold buffers in mode
``shift``).

The global-route stage used to read the clock-tree repair's database, so the first
build's ``5_1_grt`` lacked the 19 hold buffers of mode ``shift``. It now reads the
shift-hold stage's database.

.. table:: Global route, first build and rebuild, SS

   ===============================  =====================  =====================
   Figure                           From ``4_2`` (first)   From ``4_3`` (rebuild)
   ===============================  =====================  =====================
   First route, setup and TNS       -68.8 ps, -2,753 ps    -74.7 ps, -3,782 ps
   First route, hold                -4.5 ps                -2.6 ps
   Repair                           309 buffers for slew,  287 buffers on 165
                                    210 resized, 191       nets for slew, 222
                                    hold buffers           resized (188 to
                                                           another VT), 4 for
                                                           setup, 199 hold
                                                           buffers
   Stage's closing report           -9.1 ps, hold -42.0    -9.1 ps, hold -42.0
   ===============================  =====================  =====================

The closing report names the same two paths as before (the pass-through
``ahbs_hrdata[24]`` and a scan input into a flop's SI), and ``make check-targets`` with
``CHECK_ESTIMATE=guides`` on the new ``5_1_grt.odb`` reads what the first build read:
pass-through 252.2 ps at worst with 1 of 121 over, clk_core insertion 281.2 ps and skew
35.5 ps at SS, 197.6 and 25.5 ps at FF, SLVT 25.31% of 142,285 cells, pin order and slot
shift passed.

The worst pass-through in the stage's report shows where its delay goes::

   Fanout    Cap   Slew  Delay   Time   Description
        1    2.8   17.8    7.7 1216.7 v ahbs_hrdata[24] (in)
        1   35.3   14.8   20.4 1237.2 v ahbn_hrdata_24_repeater0/Y (BUFx12f_ASAP7_75t_SL)
        1   35.2   25.4   95.4 1332.5 v ahbn_hrdata_24_repeater1/Y (BUFx12f_ASAP7_75t_SL)
        1   34.7   28.4   96.5 1429.1 v ahbn_hrdata_24_repeater2/Y (BUFx12f_ASAP7_75t_SL)
                  122.2   39.0 1468.1 v ahbn_hrdata[24] (out)

The two long stages take 95 ps each with 35 fF, where the structure's Elmore model gives
46.7 ps for a 139 um stage on the platform's M7 (``passthrough.rst``), and the last wire
reaches the pin with a 122 ps slew. The fitted layer RC raises M7 by 32% in capacitance
and 13% in resistance, which does not account for a factor of two. How much of each
stage is wire on M7, on M6 and in the via stacks to the pins was not traced.

Detailed route
--------------

``DMAP_ROUTE_REPAIR=0 make .../5_3_route_eco.odb NUM_CORES=8`` routed the rebuilt global
route in 3 h 0 min, at a peak of 42.4 GB. The router reached no marker in six passes, so
the marker repair of ``5_3_route_eco`` had nothing to do, and ``check_antennas`` found no
net or pin violation.

.. table:: Detailed route passes, 8 threads

   ======  ==========  ==========  ==========
   Pass    Wall time   Markers     Peak GB
   ======  ==========  ==========  ==========
   0       55 min      36,673      39.5
   1       67 min      5,655       42.4
   2       39 min      4,466       42.4
   3       17 min      112         42.4
   4       1.7 min     6           42.4
   5       3 s         0           42.4
   ======  ==========  ==========  ==========

The route holds 1,152,329 um of wire (M7 123,148 um, M6 53,704 um) and 1,544,044 vias.
``make gds FINAL_SOURCE=5_3_route_eco`` then filled the block and wrote its GDS without the
post-route repair.

Own checks on the routed block
------------------------------

``scripts/extract_routed.sh`` extracted ``5_2_route.odb`` with the kit's rules in 3.5 min,
and the own checks read that SPEF (``make check-targets`` with it at both corners,
``scripts/routed_timing.sh``)::

   FAIL passthrough_delay: 18 problems, first: ahb_hwdata[6] to ahbs_hwdata[6] takes 272.6 ps; ahb_hwrite to ahbs_hwrite takes 264.2 ps; ahbs_hrdata[61] to ahbn_hrdata[61] takes 261.5 ps; ...
   passthrough: 121 arcs from 157.9 to 272.6 ps, 18 over 250 ps
   PASS clk_core_insertion_slow (late 254.4 ps, limit 350 ps)
   PASS clk_core_skew_slow (33.2 ps, limit 80 ps)
   PASS clk_core_insertion_fast (late 175.6 ps, limit 350 ps)
   PASS clk_core_skew_fast (22.3 ps, limit 80 ps)
   PASS slvt_share (25.31% of 142285 cells, limit 32%; 22.27% of their area)

.. table:: Mode func on the extraction, before any post-route repair

   ========  ==========  ==========  ==========================================================
   Corner    Setup ps    Hold ps     Worst paths
   ========  ==========  ==========  ==========================================================
   SS        -29.1       -9.8        ``pil_ready`` -29.1, sequencer ``ahead_entry`` -24.6, tone
                                     buffer ``beat`` -22.8, ``det_ready`` -19.2, pass-through
                                     ``ahbs_hwdata[6]`` -22.6; TNS -462.1 ps
   TT        +8.7        -5.1        hold: ``scan_in[5]`` into a write-data flop's SI
   FF        +27.1       -4.9        the same scan input
   ========  ==========  ==========  ==========================================================

At SS 722 pins stand over the slew limit (up to 286.3 ps against 227 ps, on tone-buffer
and sequencer nets), and no pin over its capacitance limit.

In mode ``shift`` every corner meets both checks: setup +578.4 ps at SS, hold +19.9,
+12.9 and +6.0 ps at SS, TT and FF. The first run of ``scripts/routed_timing.sh`` read
both modes in one session and gave shift mode setup misses of 7.5 to 7.8 ns, because the
session kept the constraints of mode ``func`` under those of ``shift``. The script now runs
one mode a session, and its figures for ``func`` did not change.

The worst setup slack at SS is 4.9 ps below the -24.2 ps that a fresh session read on
the first build's global route with the fitted layer RC, well inside the 30 ps margin that
``grt_calibration.rst`` set. The worst pass-through is 20.4 ps above its global-route
figure (margin 55 ps), and the clock insertion 26.8 ps below its estimate at SS.

Pass-through coupling
---------------------

``scripts/passthrough_coupling.py`` on the same SPEF splits the capacitance of the 530
through nets (with the script as corrected to take a coupling line's partner from
whichever end is not on the net)::

   passthrough_coupling: ground                             4713.1 fF   49.8%
   passthrough_coupling: coupling to pass-through nets      2148.0 fF   22.7%
   passthrough_coupling: coupling to other nets             2600.6 fF   27.5%
   net                                       total_fF   ground  through    other    R_ohm
   ahbs_hwdata_18_stage2                        42.20     7.21    20.15    14.84   2204.5
   ahbn_hrdata_39_stage2                        39.78     6.43    20.22    13.13   2237.3
   ahbn_hrdata_46_stage2                        38.94     6.05     2.21    30.68   2206.8

On the long stages most of the capacitance is coupling, to other through nets and to other
nets in about equal parts, although the lanes stand three M7 pitches apart. Two thirds of
the coupling between through nets and four fifths of that to other nets lie on adjacent M7
tracks in the centre column, because the router takes any track over the repeaters' pins
and so does not keep the lanes apart (Pass-through structure, section "Where the through
wires couple"). Spacing the through wires is the largest gain left on the pass-through: at
the ground capacitance alone the long stages would carry under a third of their load.

Sign-off of the routed block
----------------------------

``signoff run signoff/dmap.toml --only parasitics,routing,slack,electrical -j 6`` and
``--only rtl -j 3`` ran on ``6_final`` (``FINAL_SOURCE=5_3_route_eco``)::

   FAIL  electrical   6 of 14 items passed, 910 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
           fail pending/capacitance/*: nothing fails under the pending row dmap:electrical:capacitance/*: remove the row
           fail slew/func/SS: 722 pins over; worst u_readout/u_tone_buffer/_22440_/A 0.2863 ns (at most 0.227), ...
           fail slew/func/TT: 10 pins over; worst u_regs/_14413_/B1 0.2554 ns (at most 0.227), ...
           fail slew/func/FF: 7 pins over; worst u_regs/_14413_/B1 0.2571 ns (at most 0.227), ...
   PASS  parasitics   3 of 3 items passed, 921 s
   OPEN  slack        37 of 45 items passed, 923 s
           fail setup/func/SS: -0.024559 ns (at least 0), u_readout/u_sequencer/following_index[0]$_SDFFE_PP0P_/QN to u_readout/u_sequencer/ahead_entry[102]$_DFF_P_/D; 32 of 34930 endpoints miss, by 0.2896 ns in all
           fail output_setup/func/SS: -0.02913 ns (at least 0), u_core_reset_sync/q$_DFF_P_/QN to pil_ready; 20 of 328 endpoints miss, by 0.1725 ns in all
           fail hold/func/SS: -0.009824 ns (at least 0), scan_in[5] to u_readout/u_tone_buffer/bank_write_data[919]$_DFFE_PP_/SI; 1 of 34917 endpoints miss
   FAIL  rtl          7 of 8 items passed, 597 s
           fail pending/registers: nothing fails under the pending row dmap:rtl:registers: remove the row

Hold also misses on that one endpoint at TT (-5.1 ps) and FF (-4.9 ps), in both modes.
The ``rtl`` check now matches every register of the ninth netlist, and the electrical
check finds no capacitance miss, so both pending rows went. The port ``scan_in[5]`` drives
the SI pin of a tone-buffer flop with no buffer between, the only such port of 623; the
global-route stage's own report already named the same path as its worst hold (-42.0 ps),
and the stage at which the port buffer was lost was not traced. The own checks read the
same figures on this run's SS and FF SPEF of ``6_final`` as on the extraction of
``5_2_route`` above.

The ``routing`` check of the same run re-checks the routed block tile by tile. It had
written reports for two tiles and their parts (about 17 minutes each) and was still
running when the session ended, so it gave no verdict.

Full sign-off run
-----------------

``signoff run signoff/dmap.toml --record -j 8`` then ran on the same final database in
1 h 6 min (3,955 s), at commit f48da7b. It wrote ``runs/signoff.csv`` and ended ``SIGNOFF FAIL`` for two
pending rows that nothing failed under any more::

   FAIL  clocks       16 of 17 items passed, 3063 s
           fail pending/slew/*: nothing fails under the pending row dmap:clocks:slew/*: remove the row
   FAIL  routing      5 of 6 items passed, 3910 s
           fail pending/rules/*: nothing fails under the pending row dmap:routing:rules/*: remove the row
   SIGNOFF FAIL dmap (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical

Both rows are removed. Every other check passed, and ``slack`` and ``electrical`` failed
exactly as in the partial run above. The scripted clock tree meets the clock slew limit
(the second layout read 96.9 ps on 43 pins), and routing, DRC and LVS are clean:

.. table:: Checks of the full run that the partial run did not make

   ===========  ==========================================================================
   Check        Result
   ===========  ==========================================================================
   clocks       slew at TT 39.0 ps at most (limit 60 ps), port skew within limits at SS,
                TT and FF for both clocks
   routing      0 rule violations, 0 of 144,667 signal nets open, 0 shorts, nothing above M7
   drc          0 violations on 124 of the die's 616 windows (the deck's default draw)
   lvs          0 shorts, 0 opens, every port labelled on its pin (traced metal, since the
                kit has no LVS deck)
   ir           1.14% on VDD and 1.04% on VSS (limit 2%), an estimate, since the macros'
                power comes from their typical-only view
   power        89.0 mW on the workload at TT, 30.8 mW of it in the macros (estimate)
   function     design, bench, coverage, mutants, gatesim, equiv, rtl, structure and
                crossings pass on the RTL of 8a5acfc
   ===========  ==========================================================================

Views, stack and flat timing
----------------------------

``make views`` wrote the abstract, the SPEF and one Liberty view a corner, each in its own
session, and the written SDC of each mode matched its sources within 0.1 ps
(``scripts/check_sdc.sh``). ``scripts/check_views.sh`` then timed the views against the
block at each corner. Every interface arc but a few pass-through arcs lies within 3% or
10 ps on both sides::

   FAIL views ss late: 2 of 1022 arcs outside 3% or 10 ps, worst -10.6 ps at through_late {ahbs_hrdata[9]>ahbn_hrdata[9]} - rise
   FAIL views tt late: 6 of 1022 arcs outside 3% or 10 ps, worst -10.8 ps at through_late {ahbs_hrdata[9]>ahbn_hrdata[9]} - rise
   FAIL views ff late: 10 of 1022 arcs outside 3% or 10 ps, worst -11.1 ps at through_late {ahbs_hrdata[9]>ahbn_hrdata[9]} - rise

The early side gives the same arcs and figures. Why these through arcs differ by just over
10 ps was not traced. ``make stack`` built the column from them: 1,245 port nets
routed with no router marker, and no pin of the 312 seam nets apart. ``signoff`` on the
stack, every layout and timing check without ``drc`` (``-j 4``, 19 min 22 s, most of it LVS)::

   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   OPEN  slack        15 of 24 items passed
           fail output_setup/func/SS: -0.26313 ns (at least 0), u_dmap_0/pil_ready to pil_ready_0; 55 of 672 endpoints miss
           fail hold/func/SS: -0.19679 ns (at least 0), scan_in_0[5] to u_dmap_0/scan_in[5]; 438 of 546 endpoints miss
   SIGNOFF PARTIAL dmap_stack (not signed off): 14 passed; open: parasitics, slack, electrical

Routing, clocks, sdc, constrained, exceptions, corners, structure, crossings, macros,
power, ir, grid, placement and LVS pass. The two 'tool:' rows were tried again with this
``signoff`` (1.6d) and fail as before: the 312 seam nets have no parasitics, and 1,128
ports read as unbuffered. The stack's slack items count from its clock pins against views
that hold each block's insertion, so they read far worse than flat timing.

``scripts/stack_flat_timing.sh`` times the three netlists flat with the block's SPEF and
compares the views. Flat, at SS (ps)::

   corner  check  group          flat_ps     views_ps    diff_ps
   slow    setup  pilot            -17.1       -257.3     +240.1
   slow    setup  north             21.0        -17.3      +38.4
   slow    setup  all              -24.6       -257.3     +232.7
   slow    hold   scan             -47.3       -191.7     +144.4
   fast    hold   detector          -3.9       -126.6     +122.6
   fast    hold   pilot             -3.6       -127.9     +124.4
   fast    hold   scan             -31.3       -134.6     +103.3

The column's pass-through (north to south and back, and the seams) meets setup flat with
21.0 ps to spare, although the block's own pin-to-pin check fails 18 paths. Setup misses
flat are the block's own (-24.6 ps inside, ``pil_ready`` -17.1 ps). Hold misses at the
stack's scan inputs (-47.3 ps at SS) and, at FF, at its detector and pilot inputs (-3.9 and
-3.6 ps); the views read these 100 to 170 ps worse, which is the reference difference
above.

What was not run
----------------

- A repaired layout. The repair's edits were chosen, but their route did not converge
  (``runs/eco_third.rst``).
- ``signoff``'s ``drc`` on the stack, and a full ``signoff`` run of the stack, so its rows
  in ``runs/signoff.csv`` still come from the second layout.
