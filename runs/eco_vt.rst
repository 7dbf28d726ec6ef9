Post-route repair without new wires: threshold-voltage swaps on the fifth layout
==================================================================================

The routed fifth layout (``runs/route_fifth.rst``) signed off to SIGNOFF OPEN with setup at
SS -30.1 ps on 66 endpoints inside the block, the seven pass-through arcs over 250 ps, and
4 pins over the slew limit at SS. The post-route repair with new wires had not ended clean
on the fourth layout (``runs/eco_fourth.rst``: 5 markers after three region rounds, then a
router crash). The worst path of the fifth layout held R and L cells (``NAND2x2_R``,
``BUFx3_L``, ``OR3x1_R``, ``AO22x2_R``), so part of the miss could be taken without any
new wire.

The kit's LVT, RVT and SLVT cells of one function and size have the same size and pin
shapes (``SDFHx1``: 1.35 x 0.27 um in all three LEFs), so a cell can take another flavour
in place on the routed database. The new stage ``5_4_vt_swap`` (``flow/eco_vt.tcl``,
``make vt-swap``) does that on the extraction of the routed block; ``finish`` now takes its
database (``FINAL_SOURCE`` defaults to ``5_4_vt_swap``). It moves to SLVT the driver of
each pin over the slew limit, then, in rounds, the combinational cells after the launching
register of every setup path under 5 ps, and the launching registers once a path has no
other cell to give. It leaves alone the clock network, clock gates, the pass-through
(repeaters SLVT already), cells the flow does not use, any pair whose sizes differ, and any
cell with less than 10 ps of hold at one of its pins; it reads the extraction again after
each round, and stops if hold ends worse than it began and under 5 ps.

Commands
--------

Flow of 47b3e6d, 8 threads; the extraction is the one of ``runs/route_fifth.rst`` (the
same wires)::

   R=$PWD/build/flow/dmap/results
   DMAP_ECO_SPEF=$PWD/build/checks/5_3_route.spef make -o $R/5_1_grt.odb $R/5_4_vt_swap.odb NUM_CORES=8   # 00:17 to 00:41
   make -o $R/5_1_grt.odb $R/6_final.gds NUM_CORES=8                                                     # 00:41 to 00:46
   signoff run signoff/dmap.toml --record -j 8                                                           # 00:49 to 01:39

``-o .../5_1_grt.odb`` keeps make from running the global-route stage again, as in
``runs/route_fifth.rst``.

The stage
---------

::

   5_4_vt_before: worst slack max -30.1, worst slack min 6.3, tns max -311.0, 4 electrical violations
   eco vt: slew at _31_/A, driver g_lane[1].u_derotator/weight_1[0]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SLVT
   eco vt: slew at ahbn_hrdata_25_repeater2/A, driver ahbn_hrdata_25_repeater1 BUFx12f_ASAP7_75t_SL keeps its cell: clock or pass-through net
   eco vt: setup round 1, 186 paths under 5.0 ps (12 from or to a port), 130 cells to SLVT, worst -18.9 ps
   eco vt: setup round 2, 15 paths under 5.0 ps (10 from or to a port), 2 cells to SLVT, worst -18.9 ps
   eco vt: setup round 3, 11 paths under 5.0 ps (10 from or to a port), 3 cells to SLVT, worst -18.9 ps
   eco vt: setup round 4, 10 paths under 5.0 ps (10 from or to a port), 0 cells to SLVT, worst -18.9 ps
   eco vt: 136 instances moved to SLVT
   5_4_vt_after: worst slack max -18.9, worst slack min 6.3, tns max -55.6, 4 electrical violations
   eco vt: worst hold slack 6.26725063241513 ps before, 6.26725063241513 ps after

The 136 cells: 110 RVT and 26 LVT, 93 in the tone buffer, 40 in the deparser, 2 at the top
and the derotator register. The -18.9 ps left is the pass-through. The stage took 24 min and
read the 258 MB extraction six times.

Two faults of the first tries are built into the stage. Swapping cells while walking the
paths found before the swaps crashed the timer (signal 6 in ``Properties::getProperty``),
so a round collects its cells first. Without the extraction read again, the timer read a
worst setup slack of -1039.1 ps after the first round, where a new session on the saved
database and the same extraction read -18.9 ps (and +21.6 ps on the path through
``tree7_0_1`` that it had shown); that was not traced further, and each round now reads
the extraction again. The committed stage also reads every candidate's hold slack before
a round's first swap, and takes ``DMAP_VT_ONLY`` (instance patterns to move instead of
the two steps). These two changes came after the make run above; the committed stage, run
again on the same database and extraction in a scratch folder, wrote the same list of 136
swaps, byte for byte.

The hold stop seen failing
--------------------------

With ``DMAP_VT_ONLY='hold*'`` and ``DMAP_VT_HOLD_GUARD=-1000`` (every hold buffer of the
block to SLVT, the guard off), on the same database and extraction, 4 threads::

   eco vt: 1145 listed instances, 1145 moved to SLVT
   eco vt: worst hold slack 6.26725063241513 ps before, 1.3737483427969728 ps after
   Error: eco_vt_run.tcl, 268 eco vt: hold fell from 6.26725063241513 to 1.3737483427969728 ps

A run with the guard off and a setup margin of 150 ps moved 3,835 cells in ten rounds and
left the worst hold at 6.27 ps: the cells on setup paths do not lie on the paths that bound
hold here, so the guard kept nothing in the real run.

Sign-off
--------

``signoff run signoff/dmap.toml --record -j 8`` on the new final database, 50 min (the
stage's files were committed as 47b3e6d while it ran; no file that it reads changed)::

   SIGNOFF FAIL dmap (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/setup/func/SS: nothing fails under the pending row dmap:slack:setup/func/SS: remove the row
   fail output_setup/func/SS: -0.018872 ns (at least 0), ahbs_hrdata[0] to ahbn_hrdata[0]; 7 of 328 endpoints miss, by 0.05559 ns in all
   fail slew/func/SS: 4 pins over; worst ahbn_hrdata_25_repeater2/A 0.2466 ns (at most 0.227), _31_/A 0.2359 ns (at most 0.227)
   fail slew/func/TT: 1 pins over; worst ahbn_hrdata_25_repeater2/A 0.2396 ns (at most 0.227)
   fail slew/func/FF: 1 pins over; worst ahbn_hrdata_25_repeater2/A 0.237 ns (at most 0.227)

The FAIL is the pending row of setup at SS, which no longer had a miss under it. With the
row removed, ``signoff run signoff/dmap.toml --only slack,electrical --out ... -j 8`` (14
min) gave::

   OPEN  electrical   7 of 13 items passed, 856 s
   OPEN  slack        44 of 45 items passed, 858 s
   SIGNOFF PARTIAL dmap (not signed off): 0 passed; open: slack, electrical; not run: ...

so every check of the block now passes but the two with pending rows: the pass-through
arcs (``output_setup``) and slew. The full run, repeated at commit cdce662 with the same
database (``--record -j 8``, 60 min), ended::

   SIGNOFF OPEN dmap (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures, which ``runs/signoff.csv`` holds.

``make check-targets`` on the final database with the same extraction::

   FAIL passthrough_delay: 7 problems, first: ahbs_hrdata[0] to ahbn_hrdata[0] takes 268.9 ps; ...
   PASS clk_core_insertion_slow (late 257.1 ps, limit 350 ps)
   PASS clk_core_skew_slow (41.4 ps, limit 80 ps)
   PASS slvt_share (25.70% of 143297 cells, limit 32%; 22.61% of their area)

and the pin checks pass as before.

.. table:: Fifth layout before and after the stage, ``signoff`` on the routed block

   ========================  ====================================  ==============================
   Figure                    Routed (``runs/route_fifth.rst``)     After ``5_4_vt_swap``
   ========================  ====================================  ==============================
   Setup, func, SS           -30.1 ps, 66 endpoints                +5.1 ps (``sample_1[2]``)
   Setup, func, TT and FF    met (own timing, outputs              +124.7, +175.4 ps
                             included: +6.2, +21.7 ps)
   Port outputs, SS          -18.9 ps, 7 pass-through arcs         -18.9 ps, the same 7
   Hold, SS, TT, FF          +22.8, +12.0, +6.3 ps                 +22.8, +12.0, +6.3 ps
   Slew at SS                4 pins, worst 271.9 ps                4 pins, worst 246.6 ps
                                                                   (repeater), register net
                                                                   235.9 ps
   Slew at TT and FF         1 pin (repeater)                      1 pin (the same)
   Capacitance               no miss                               no miss
   Power, TT workload        89.9 mW (estimate)                    89.9 mW (estimate)
   ========================  ====================================  ==============================

What is left
------------

- The pass-through: seven arcs over 250 ps, worst 268.9 ps, and the slew at the input of
  ``ahbn_hrdata_25_repeater2`` (246.6 ps), on a stage net that runs 306 um beside another
  through wire. Its repeaters are SLVT already and its delay is the wire; three routed
  attempts have missed it (``signoff/pending``).
- The register ``g_lane[1].u_derotator/weight_1[0]`` drives ``_31_/A`` at 235.9 ps and its
  own net at 231.0 ps against 227 ps, SLVT now. Its next size (``SDFHx2``, one site wider)
  or a buffer needs new wires at its pins, and so the post-route repair with new wires,
  which has not ended clean on any layout.

Views, stack and flat stack timing of the repaired layout
---------------------------------------------------------

From the final database, with the same ``-o`` for the stages before it::

   make -j3 views NUM_CORES=4                                    # one corner a session
   scripts/check_views.sh .../6_final.odb build/views/dmap.spef
   make stack NUM_CORES=4
   scripts/stack_flat_timing.sh .../6_final.v build/views/dmap.spef
   signoff run signoff/dmap_stack.toml --record -j 8

Every interface arc of the views lies within 0.5 ps of the block at SS, 0.3 ps at TT and
0.2 ps at FF, on both sides::

   PASS views ss early: 1022 arcs within 3% or 10 ps, worst -0.5 ps at output_early {llr_data[130]} clk_core fall
   PASS views tt early: 1022 arcs within 3% or 10 ps, worst -0.3 ps at output_early llr_ru_last clk_core fall
   PASS views ff early: 1022 arcs within 3% or 10 ps, worst -0.2 ps at output_early {llr_data[42]} clk_core rise
   PASS views: every arc of every view within 3% or 10 ps of the block

The flat timing of the three netlists on the block's extraction meets setup and hold at
both corners, for the first time::

   flat: flat slow setup all 5.063949 ps
   flat: flat slow hold all 12.083918 ps
   flat: flat fast hold detector 2.60128 ps
   flat: flat fast hold pilot 5.076203 ps
   flat: flat fast hold scan 8.125237 ps
   flat: flat fast hold all 2.601280 ps
   PASS flat: the flat stack meets setup and hold at both corners

On the fourth layout the same script read hold at FF -2.9 ps at the pilot inputs; the 6 ps
input hold margin that the global-route stage now gives the column's inputs
(``runs/grt_ready_choice.rst``) is what changed at those endpoints. The setup figure at SS
is the block's own worst path.

Through the views the port items miss, since the stack's budgets count from its clock pins
while a view carries its block's insertion. The smallest case, one detector input::

   flat: flat slow hold one_port det_i_0[0] 58.956619 ps
   flat: views slow hold one_port det_i_0[0] -99.994972 ps
   flat: flat fast hold one_port det_i_0[0] 17.108315 ps
   flat: views fast hold one_port det_i_0[0] -97.433792 ps

The stack's ``signoff`` run reads the same through the views::

   fail output_setup/func/SS: -0.18574 ns (at least 0), u_dmap_0/det_ready to det_ready_0; 54 of 672 endpoints miss
   fail hold/func/SS: -0.15742 ns (at least 0), scan_in_0[5] to u_dmap_0/scan_in[5]; 444 of 546 endpoints miss
   fail output_setup/func/TT: -0.030184 ns (at least 0), u_dmap_0/pil_ready to pil_ready_0; 6 of 672 endpoints miss
   fail hold/func/TT: -0.13239 ns (at least 0), pil_phase_0[2] to u_dmap_0/pil_phase[2]; 443 of 546 endpoints miss
   fail hold/func/FF: -0.12109 ns (at least 0), pil_phase_0[2] to u_dmap_0/pil_phase[2]; 444 of 546 endpoints miss

(and the same hold items in mode shift). The stack's full run (``--record -j 8``, about 56
min, DRC on 370 of the die's 1,848 windows) ended::

   SIGNOFF FAIL dmap_stack (not signed off): 24 passed; failed: levels; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

``levels`` failed because the block's report then said FAIL; after the block's repeated
run, ``--only levels`` reads::

   OPEN  levels       0 of 1 items passed, 3 s
           fail dmap: build/signoff/dmap/report.json says OPEN [open: listed at the block's level]

so the stack stands OPEN, on its 'tool:' rows and on the block's open items. With the flat column meeting every endpoint at SS
and FF, these now fail by the reference alone, so their ``signoff/pending`` rows are
'tool:' rows with that smallest case, and the flat stack timing stands in; TT is not timed
flat. The two earlier 'tool:' rows were tried again with ``signoff`` 1.6d and fail as
recorded: parasitics (312 of 1,557 nets, the seam nets between abutting pins) and
``port_buffers`` (1,128 ports that end on a block pin).
