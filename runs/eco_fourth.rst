Post-route repair of the fourth layout
======================================

The routed fourth layout (``runs/route_fourth.rst``) signed off to SIGNOFF OPEN with setup
-3.7 ps inside the block (6 endpoints), ``det_ready`` -15.3 ps against its output budget,
three pass-through paths over 250 ps, five pins over the slew limit at SS, and hold met at
every corner (+6.2 ps at FF); the flat column missed hold at FF by 2.0 to 2.9 ps at its
detector, pilot and scan inputs. This run is the scripted post-route repair of that database
with the region route of ``runs/eco_incremental.rst``: the edits are chosen on the
extraction, replayed on the routed database, and only the changed nets, the nets over new
cells and the nets at any marker that a region route leaves are routed again.

Every session ran on 8 threads. The edit list read the own checks' extraction of the same
routed database (``build/checks/5_3_route.spef``, the kit's rules) instead of extracting
again, and ``-o`` kept make from rebuilding the routed layout::

   R=$PWD/build/flow/dmap/results
   DMAP_ECO_SPEF=$PWD/build/checks/5_3_route.spef make -o $R/5_3_route_eco.odb $R/5_4_eco_list.tcl NUM_CORES=8
   make -o $R/5_3_route_eco.odb -o $R/5_4_eco_list.tcl $R/5_4_eco_incremental.odb NUM_CORES=8
   make -o $R/5_3_route_eco.odb -o $R/5_4_eco_list.tcl -o $R/5_4_eco_incremental.odb eco-region NUM_CORES=8

Edits
-----

``flow/eco_repair_edits.tcl`` gained two steps.

*det_ready.* The detector's budgets leave 145.9 ps at SS from ``det_sop`` to ``det_ready``
(892.9 ps less 360 ps at each side and 27 ps of uncertainty). On the extraction the path took
161.2 ps: the port and its 39 um M6 wire to the input buffer 25.9 ps, the input buffer
(``BUFx12f``, four loads 20 um away) 26.6 ps, the inverter of ``det_sop`` at a fanout of six
30.1 ps, the AOI21 14.0 ps, the AND2x4 with the common gate term 29.3 ps, the output buffer
30.5 ps and the port wire 4.7 ps. The cone sits 20 um from the port buffers, beside the
``sop_ready`` and ``other_ready`` registers. The step finds the cone by its structure and
stops if it differs::

   AOI21  Y = !((!det_sop & p) | (det_sop & q))     p = other_ready QN, q = sop_ready QN
   AND2   det_ready = common & Y

and drives the output buffer from a copy next to the port buffers, in which ``det_sop`` meets
only an inverter and one AOI22::

   det_ready = AOI22(det_sop, q | !common, !det_sop, p | !common)

The terms ``q | !common`` and ``p | !common`` (an inverter and two OR2 cells) are formed
beside the registers, from register outputs only. The old cone keeps the block's own use of
the handshake (``accept``). Five cells are added, all SLVT::

   eco ready: output331 now driven by eco_ready_choice (AOI22) beside the port buffers; the cone
   of u_input/_3185_, u_input/_2948_ and u_input/_2947_ keeps the block's own use

The edit changes no function; ``signoff``'s equivalence check of the final netlist against
the RTL judges that (below).

*Hold margin at the column's inputs.* Flat timing of the column read 10.4 ps less hold at
FF than the block alone at the same endpoint (``pil_phase[5]`` to ``u_input/pilot_phase[5]``:
+7.5 ps in the block, -2.9 ps flat), since the stack counts its budgets from an earlier mean
clock arrival. During the hold repair the 130 detector, pilot and scan inputs are timed
6 ps early, so that they keep 16 ps of hold in the block (the repair's margin of 10 ps, plus
6), and their budgets are set back afterwards.

The edit list (``5_4_eco_list``, 17 min)::

   5_4_eco_before: worst slack max -9.6, worst slack min 2.1, tns max -40.8, 5 electrical violations
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   eco hold: 130 + 1 inputs timed 6 ps early for hold
   [INFO RSZ-0046] Found 151 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 146 hold buffers.
   5_4_eco_repaired: worst slack max -9.6, worst slack min 10.0, tns max -26.6, 1 electrical violations
   eco list: 5 resized, 157 added instances, 157 new nets, 498 pins connected again

The worst setup slack left (-9.6 ps, TNS -26.6 ps) is the three pass-through paths, which the
repair leaves alone; inside the block the worst estimate is +7.1 ps (``beat[91]``), and the
electrical violation left is the pass-through repeater input ``ahbs_hwdata_14_repeater2/A``.
Shift-mode hold needed no buffer. The 146 hold buffers are spread over the block.

Region route
------------

``5_4_eco_incremental`` replayed the list in 77 s at 2.5 GB::

   eco: 162 new or resized instances
   eco: 1037 more nets pass over new or moved cells on M1, M2, M3
   eco: 0 further instances moved in legalization, 1369 nets touched, 1212 wires removed
   eco: guides dropped on 144331 wired nets, kept on 1374 nets to route

The cut (5 min) gave five clusters; the first holds most of the block (76,925 instances,
82,713 held nets, 1,136 nets to route), the second largest 217 nets.

The first scratch route of cluster 1 went from 3,210 markers after pass 0 (6 min, 11.6 GB)
to 16 after pass 6 and stayed there to its last pass (12). All 16 lay at five places on M2,
each between a routed net and a held one (shorts, spacing and end-of-line keep-outs), where
the held wire could not move.

Three fresh preparations of the same edit list, each with more nets routed again, did not
converge:

.. table:: Region routes of cluster 1 from a fresh preparation, 8 threads

   ==========================================  =========  ==========  =======================
   Nets routed again besides the edits' own    Nets in    Markers     Markers after pass 12
                                               cluster 1  after       (time, peak)
                                                          pass 0
   ==========================================  =========  ==========  =======================
   nets over new cells (M1 to M3)              1,136      3,210       16 (about 20 min)
   and the 10 nets at those 16 markers         1,141      --          18 after pass 5, stopped
   and every net within 1 um of them (16       1,473      4,279       5 (23.5 min, 12.0 GB)
   boxes)
   and within 1 um of the 21 markers of both   --         5,442       42 (24 min, 11.9 GB)
   ==========================================  =========  ==========  =======================

Routing the nets at a marker alone moved each conflict to the next held neighbour, and the
larger sets changed the whole cluster's route, so each preparation met new markers
elsewhere. The region rule therefore no longer starts again: a scratch route keeps its
wiring with its markers (``DMAP_ECO_KEEP_MARKERS``), the splice writes the block with them,
and each next round removes the wires of the nets at the markers and of every net with an
M1 to M3 shape within 1 um of one, on the spliced block, and routes only those again
(``flow/eco_incremental.tcl`` with no edit), for up to four rounds. A marker round needs the
guides of nets that keep their wires, so the preparation no longer drops them; the region
route reads the guides of the nets that it routes alone. A trial preparation on a database
whose guides had been dropped stopped as it should (``eco: 850 nets have no wire and no
guide``), and the same trial on the database that keeps them removed 1,332 wires and left
every net with wires or guides.

Rounds on the spliced block
---------------------------

The first round's scratch routes were spliced by hand through the rule's own stage command
(``5_5_eco_region_splice_r1``), and ``make eco-region ECO_START=2`` then ran rounds 2 to 4.
The splice's own checks found every unchanged net's wiring identical (144,415 nets) and no
antenna violation on the routed nets, but pins that the spliced wiring does not reach, all
of them scan-enable pins (``SE``) of flip-flops on the scan-enable tree's leaf nets. The
splice now writes such a pin as a marker of its round (``region_opens.rpt``) rather than
stopping, so that the next round routes its net again.

.. table:: Region rounds on the spliced block, 8 threads

   =====  ===================================  =====================  =====================
   Round  Nets routed                          Router markers left    Pins not reached
   =====  ===================================  =====================  =====================
   1      1,374 (the edits and the nets over   16 (M2, five places)   4 (``tree0_0_516_net``
          new cells), five clusters                                   and ``tree0_0_78_net``)
   2      622, two clusters                    4                      27
   3      641, one cluster                     4                      1 (``tree0_0_506_net``)
   4      195, one cluster                     --                     --
   =====  ===================================  =====================  =====================

Round 4's scratch route stopped with a segmentation fault of the router (signal 11) on its
one cluster of 195 nets, after the cut had written it. The block therefore has no repaired,
routed database yet: ``5_5_eco_region_r3.odb`` carries 5 markers, and the final stage, the
repaired layout's ``signoff`` run, its views, the own checks and the flat stack timing were
not run. Every figure in the README and ``signoff/pending`` is still that of the unrepaired
fourth layout.

What the run showed
-------------------

- The edit list meets every class that the repair addresses on the extraction, on its own
  estimates: setup inside the block +7.1 ps at worst, ``det_ready`` outside the five worst
  ``clk_core`` endpoints (so at +8.9 ps or better), hold +10.0 ps at every corner with the
  column's inputs at +16 ps, and one pin over the slew limit, the pass-through repeater
  input. These are estimates with placement parasitics on the changed nets; no routed figure
  exists.
- The router markers fall from round to round (16, 4, 4), but the splice's pin check finds
  scan-enable pins unreached in every round (4, 27, 1). Whether the scratch router leaves
  those pins open or the check misreads their access was not found: the wiring at one such
  pin was not drawn.
- The pass-through misses are a routing cause, not a sizing one. On the routed fourth
  layout 26 pass-through stage nets run 3,664 um below M6 (on M5), off the M6 and M7 guides
  that the global-route stage gave them; ``ahb_hsize[2]``'s second and third stages, 86.6
  and 79.9 ps, run 126.6 and 127.1 um on M5, and ``ahbs_hwdata_14_stage2`` (the pin over
  the slew limit) 163.2 um. The repair does not touch the pass-through.

What was not run
----------------

- A round that ends clean, the final stage of the repaired block, its GDS, and any
  ``signoff`` run, view, own check or flat stack timing of it.
- A trace of the unreached ``SE`` pins and of the router's crash in round 4.
- A reroute of the pass-through stage nets that left their guides.

The stack's ``signoff`` on the fourth layout's views
----------------------------------------------------

With the stack rebuilt on the fourth layout's abstract, ``signoff run
signoff/dmap_stack.toml -j 4 --out build/so-stack-fourth`` (its DRC took 76 min) ended
``SIGNOFF FAIL``: 24 checks pass, DRC, LVS, routing and gatesim among them; open are
parasitics and electrical (the two 'tool:' rows, whose checks fail as recorded, retried with
``signoff`` 1.6d), slack, and levels (the block is not signed off); ``record`` fails because
the stack's figures in ``runs/signoff.csv`` predate its routed ports (wire length 477.61 um
against a recorded 0). The slack misses are those of the views' clock reference::

   fail output_setup/func/SS: -0.2017 ns, u_dmap_0/pil_ready to pil_ready_0; 54 of 672 endpoints
   fail hold/func/SS: -0.16986 ns, scan_in_0[2] to u_dmap_0/scan_in[2]; 445 of 546 endpoints

That hold path is the smallest case. Through the view, the input arrives at 12.1 ps and the
view's hold time at ``u_dmap_0/scan_in[2]`` is 168.1 ps, since the view counts from the
block's clock pin and the capturing flip-flop's clock comes 228.0 ps later; the stack's
budget counts from its own clock pin, with no insertion. Flat, the same input reaches
``u_dmap_0/g_lane[1].u_derotator/weight_3[1]`` through the port buffer with its budget at
the column's mean clock arrival (197.1 ps) and meets hold by 6.4 ps at SS
(``scripts/stack_flat_timing.sh``, fourth layout). The flat column still misses hold at FF
by up to 2.9 ps at its detector, pilot and scan inputs, which the repair's input margin
addresses, so these rows are not yet shown to fail by the reference alone and stay as they
are.
