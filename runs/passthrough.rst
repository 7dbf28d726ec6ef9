Pass-through structure
======================

The routed second layout took 342.9 ps pin to pin at SS on its extraction, with 114 of
121 paths over the 250 ps budget. Three causes were found on the seventh netlist's
databases:

- The repeaters were left to the resizer, which cut the wires at 150 um from wherever
  the placer had put the synthesized buffer, and the pins stand over the macro
  columns, where no repeater can. At placement the worst path (``ahb_haddr[4]``) read
  457.4 ps.
- Every request input also feeds the slave's own logic, so the through path carried the
  local loads, and the post-route repair resized gates on them and made the path 33 ps
  worse (``runs/eco_first.rst``).
- ``widen_passthrough`` matched only ports named ``ahb?_*``. The request inputs are
  named ``ahb_*``, so the 51 request paths never got the double-width rule, and the
  worst routed path was a request (``ahb_haddr[2]``).

Design
------

``flow/passthrough.tcl`` now builds the path in the electrical repair stage, after the
port buffers. It finds each output port that buffers alone join to an input port (121
pairs), removes those buffers and hangs the slave's loads on a ``BUFx4f_ASAP7_75t_SL``
branch buffer at the input pin (48 request inputs have such loads). The first repeater
stands at the input pin. The path jogs on M6 in the end band into the centre column
(38.650 to 95.918 um), runs on M7 in a lane of its own, and jogs back at the far end.
Repeaters are spaced evenly along it. The cells are placed ``FIRM`` on free sites and
the path is dont-touch.

The repeater and its spacing come from the M7 resistance and capacitance of the
platform's ``setRC.tcl`` (12.53 ohm/um, 0.147 fF/um; the extraction rules give 12.51
ohm/um) and the SLVT buffers' SS Liberty at a 20 ps input slew. The drive resistance
``R`` is the slope of the delay between 11.5 and 46 fF, and ``t`` the delay at no load.
For a stage of length ``L`` driving the next repeater (input ``C``), in ps with kohm and
fF::

   d(L) = t + R (c L + C) + r L (c L / 2 + C)
   L_opt = sqrt(2 (t + R C) / (r c))

For ``BUFx12f_ASAP7_75t_SL`` (R = 0.343 kohm, t = 17.0 ps, C = 2.34 fF)::

   r c = 0.01253 x 0.147 = 1.842e-3 ps/um2
   L_opt = sqrt(2 x (17.0 + 0.343 x 2.34) / 1.842e-3) = sqrt(19,330) = 139 um
   d(139) = 17.0 + 0.343 x 22.8 + 0.01253 x 139 x (10.2 + 2.34) = 46.7 ps, or 33.6 ps per 100 um

.. table:: Repeaters on M7 at SS, Elmore

   ===========  ========  ========  =======  ==========  ================
   Buffer       R kohm    t ps      C fF     L_opt um    ps per 100 um
   ===========  ========  ========  =======  ==========  ================
   BUFx4f       0.966     17.4      1.00     141         41.5
   BUFx6f       0.657     16.7      1.20     138         36.6
   BUFx12f      0.343     17.0      2.34     139         33.6
   BUFx16f      0.267     20.3      2.34     151         34.6
   BUFx24       0.204     25.3      2.35     168         36.8
   ===========  ========  ========  =======  ==========  ================

``BUFx12f`` at 140 um (``DMAP_PASSTHROUGH_SPACING``) is the fastest. With the port's
``BUFx2`` driver and the 5 fF output load, a 440 um path in three equal segments comes to
160 ps and a 500 um path in four to 180 ps. A straight path over a macro column can hold
repeaters only in the two end bands, which leaves one segment of at least 345 um (120 ps
of wire alone) and 210 ps for the path. The jog adds 2 x 21 to 37 um on the request and
up to 45 um at one end of a response, which costs less than that segment. Each path
gets ``round(length / 140)`` repeaters, at least two. The placed structure has 409
repeaters and segments of 163 um at most.

Keeping the nets on M6 and M7
-----------------------------

This OpenROAD has no layer range for a single net (``dbNet`` has none, and
``set_routing_layers`` sets only the signal and the clock range). On a copy of the
block with only the 530 through nets and their 5,833 cells, the global router took them
to M3 with the double-width rule and also with a rule of eight times the spacing on M2 to
M5. Only the layer range moved them. Routed on M6 and M7 alone, the detailed router
kept to those guides. The other nets must then stay out of that route: a net marked
special is skipped by the global router and keeps its guides (checked on 265 held and
265 routed nets, none lost or changed).

``lift_passthrough`` in ``flow/load.tcl`` does this before detailed route in
``flow/route.tcl`` and ``flow/eco_route.tcl``. Every other net is held as special, the
pass-through nets are routed again on M6 and M7 with an adjustment of 0.5 on both
layers (``DMAP_PASSTHROUGH_ADJUSTMENT``, standing in for the held nets' wires there), and
the hold is released. The full block still routes with the double-width rule first,
now on the request as well.

Results
-------

The electrical repair stage ran with the hook on ``3_1_place_gp.odb`` of the seventh
netlist (``make -o .../3_1_place_gp.odb .../3_2_place_resized.odb``, 4 threads, 4
minutes)::

   passthrough: 121 pairs of ports joined by buffers alone
   passthrough: centre column 38.650 to 95.918 um, bands below 46.992 and above 391.632 um
   passthrough: 409 repeaters (BUFx12f_ASAP7_75t_SL), 48 branch buffers (BUFx4f_ASAP7_75t_SL), longest segment 163.3 um, largest offset from the plan 1.2 um (ahbs_hwdata_24_repeater0)

``check_placement`` passed on its database, with the 457 cells of the structure
``FIRM``. The same steps in a session of their own, followed by 200 iterations of ``repair_timing``, showed that neither repair touches
the path, although ``repair_design`` repaired 1,969 other nets and ``repair_timing``
resized 341 cells::

   repair_design: structure unchanged
   repair_timing: structure unchanged

.. table:: Pass-through at SS, worst pin to pin and paths over 250 ps

   ============================================  ====================  ====================
   Parasitics                                    Before                This structure
   ============================================  ====================  ====================
   Placement estimate, ``3_2_place_resized``     492.8 ps, 121         321.5 ps, 121
   Global route, block (``5_1``)                 285.7 ps              not run
   Global route, through nets alone, M6 and M7   --                    196.7 ps, 0
   Extraction, through nets alone, two passes    --                    231.5 ps, 0
   of detailed route (59 markers left)
   Extraction, routed block                      342.9 ps, 114         not run
   ============================================  ====================  ====================

The placement estimate takes the average of all signal layers (32.3 ohm/um), 2.6 times
M7's resistance, so it reads each 150 um stage at about 85 ps where M7 gives about
48 ps. Judge the pass-through at global route. On the copy's global route the median
path takes 179.5 ps and the worst five are requests from the pins nearest the west
edge. The copy's detailed route put 50,141 um of the through wire on M7 and 5,967 um
on M6, out of 59,381 um, the rest at pin access and on the M5 pins of the centre slot.

The stage's worst slack stays at -577.2 ps (the slave's own ``ahb_hreadyout``, which the
next netlist registers), and its TNS goes from -32,860 to -19,750 ps. The branch buffer
adds one ``BUFx4f`` to the slave's input paths, whose slack was not inspected.

Margin
------

The copy's global route reads 196.7 ps at the worst path, 53.3 ps under the budget.
The last layout's global-route estimate was 73 ps optimistic at its worst path and
57 ps at the pass-through. The copy read 34.8 ps more on its own extraction (231.5 ps at
``ahb_hwdata[9]``), without the other nets' coupling. Keep 60 ps between the
global-route estimate of the pass-through and 250 ps, so a block global route must read 190 ps or less. The copy misses that by
6.7 ps. The gains still open are the jogs (pins over the centre column would save 20 to
90 um a path, about 7 to 30 ps) and wider spacing between the through wires on M7.

Pins
----

The pins over the macro columns cost the jog. If the 121 pass-through pins stood over
the centre column, each path would be 439 um straight (three repeaters, 160 ps on the
model). The north edge then needs the 35 own-slot pins, 51 request pins and 70 response
pins in 57 um, which does not fit at the present pitches (0.512 and 0.448 um). M5 and
M7 pins alternating 0.256 um apart would fit 156 pins in 40 um, and south pin
``k`` stays under north pin ``k`` for the slot shift. That change moves the slave's own
pins and the stack's top-level routing, and it was not tried.

Spacing rule trial
------------------

The calibration of the global-route estimate puts two thirds of the extracted
capacitance of long M7 wires in coupling to their neighbours (``grt_calibration.rst``),
so a through wire with an empty track on each side should be faster. This OpenROAD gives
a net a spacing of its own only through a non-default rule, and such a rule must survive
detailed route, which the double-width rule did not. A small case tried the rule in the
detailed router before any use in the block.

The case (``runs/passthrough_spacing``: ``make_netlist.py`` writes the netlist and
``spacing_trial.tcl`` builds and routes it, run from a scratch folder on 4 threads) holds
40 through nets between ``BUFx12f`` pairs and 80 other nets between ``BUFx4f`` pairs, all
about 200 um long in a 14 um wide core. M2 to M6 are blocked over the middle 180 um, so
every long wire runs on M7 (218 tracks for 120 nets). One run has no rule, the other gives
the through nets three times the M7 and M6 spacing (``create_ndr -spacing {M6:M7 *3}``),
which leaves one track free on each side.

.. table:: Spacing trial, detailed route on 4 threads

   ==============  ==============================  =================================================
   Run             First pass                      Result
   ==============  ==============================  =================================================
   no rule         1 min 31 s, no violation        routed, through nets 45.3 fF mean, 87.5% of it
                                                   coupling (24.4% of the total to other through
                                                   nets, 63.1% to the other nets)
   spacing rule    9 min 58 s, 28 violations       second pass 10 min 4 s, 2 violations; the third
                                                   pass stood at 90% for over 10 minutes and the
                                                   run was stopped, so no extraction
   ==============  ==============================  =================================================

The split of the first run comes from ``scripts/passthrough_coupling.py``, which sums each
through net's ground capacitance, its coupling to other through nets and to the rest, and
its resistance from a SPEF. The rule makes the router more than six times slower on
120 nets, and it did not finish, so the block's route (about three hours without any
rule) cannot take it. The coupling of the block's own routed through nets is the next
thing to measure, and the spacing has to come from the structure instead, for example
lanes with free tracks between them that no other net may take.

Where the through wires couple
------------------------------

The routed third layout was read for the places where a through wire runs beside other
wires. ``scripts/passthrough_lanes.py`` reads the NETS section of the DEF and, for every
wire of a through net (a net that joins a ``*_repeater*`` cell, as in
``passthrough_coupling.py``), finds the wires of other nets on the same layer up to four
pitches to either side (64 nm on M6 and M7, from the DEF's tracks). It sums their parallel
run, and for each side the run of the nearest wire alone (the facing run), by layer, by
neighbour (through net, other net, supply stripe), by distance and by region (end bands,
centre column, macro columns, from the placement blockages). A path's lane is the M7 track
in the column that carries most of its vertical wire. With ``--spef`` the script fits every
through net's extracted coupling to its facing run at each distance. Run it on the routed
DEF, and give it the extraction of the same layout if you want the fit::

   python3 scripts/passthrough_lanes.py build/flow/dmap/results/6_final.def \
       --spef build/checks/5_2_route.spef --table passthrough_lanes.csv

It ran in 1 min 27 s on one thread, under 1 GB. It stops with ``FAIL`` and exit status 1
on a NETS line that it cannot parse, on a file that ends inside NETS, and when no net joins
a repeater. A copy of the DEF cut at line 1,500,000 gave
``FAIL passthrough_lanes: truncated.def: NETS section ends early (file cut short?)``, a
wire made diagonal on line 2,000,000 gave ``FAIL passthrough_lanes: NETS line 2000000:
diagonal wire``, and ``--through '_relay\d+$'`` gave ``FAIL passthrough_lanes: no net of
6_final.def joins an instance matching '_relay\d+$'``. On a small DEF of three nets the
parallel, facing and shielded runs came out as worked by hand.

Note that every through wire is at the default width, because the global-route stage takes
the double-width rule off before detailed route, so two through wires one M7 pitch apart
stand 32 nm apart.

The split of the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first comparison did not agree, and the fault was in ``passthrough_coupling.py``. It
took the second node of every coupling line as the partner, but the SPEF names the net's
own node second on about half of the coupling lines (1,863,895 of 3,730,000), so that half
was counted as coupling of the net to itself, which is a through net. The 32.7 fF that
``ahbn_hrdata_46_stage2`` appeared to couple to through nets included 30.5 fF to itself,
most of it really 13.6 and 13.1 fF to ``u_readout/u_deparser/unit_llr[10]`` and
``unit_llr[29]``. The script now takes the end that is not on the net, names an instance
pin or a port by the net that joins it, and fails on a line with neither or both ends on
the net (seen on a small SPEF, ``coupling line '3 *2:2 *3:1 0.5' of *1 has no ends on
it``). On the same SPEF::

   passthrough_coupling: ground                             4713.1 fF   49.8%
   passthrough_coupling: coupling to pass-through nets      2148.0 fF   22.7%
   passthrough_coupling: coupling to other nets             2600.6 fF   27.5%
   ahbs_hwdata_18_stage2                        42.20     7.21    20.15    14.84   2204.5
   ahbn_hrdata_46_stage2                        38.94     6.05     2.21    30.68   2206.8

.. table:: Capacitance of the 530 through nets on the third layout's extraction

   ===============================  ==================  ==================
   Part                             Before the fix      After the fix
   ===============================  ==================  ==================
   Ground                           4,713.1 fF, 49.8%   4,713.1 fF, 49.8%
   Coupling to through nets         3,352.4 fF, 35.4%   2,148.0 fF, 22.7%
   Coupling to other nets           1,396.3 fF, 14.8%   2,600.6 fF, 27.5%
   ===============================  ==================  ==================

With the fix the geometry and the extraction agree. Per net, the coupling is the facing run
times a fixed capacitance per micron at each distance, within 2.1 fF::

   passthrough_lanes: coupling to through nets 2148.0 fF extracted, 30175.2 um facing; fit 0.118, 0.045, 0.029, 0.021 fF/um at 1 to 4 pitches, R2 0.999
   passthrough_lanes: coupling to other nets 2600.6 fF extracted, 31732.3 um facing; fit 0.117, 0.043, 0.025, 0.019 fF/um at 1 to 4 pitches, R2 0.998

The two fits give the same capacitance per micron, as they should, and the worst pairs
match the fit too (``ahbs_haddr_0_stage2`` couples 14.7 fF to ``ahbs_hsize_0_stage2``
over 124 um at one pitch, 0.119 fF/um).

Where the coupling lies
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Coupling of the through nets by place, from the fitted capacitance per micron

   =========================  ==========  ===============  ===============  ================
   Place                      Through     To through       To other         Facing a through
                              wire um     nets fF          nets fF          wire at 1 pitch
   =========================  ==========  ===============  ===============  ================
   M7, centre column          33,018.9    1,399.9 (65%)    2,068.3 (80%)    8,866.8 um
   M7, over the macros        16,929.8    162.6            29.6             708.0 um
   M7, end bands              (above)     178.0            117.9            848.2 um
   M6, over the macros        6,034.8     239.0            29.4             1,539.9 um
   M6, centre column          (above)     75.2             71.9             508.9 um
   M6, end bands              (above)     81.6             7.9              637.3 um
   M5 and below               3,509.3     17.2             268.0            90.7 um
   =========================  ==========  ===============  ===============  ================

The wire lengths sort M7 by x alone, so the column and macro rows include their parts in
the end bands, while the coupling columns put those parts in the end-band row. Two thirds
of the coupling between through nets, and four fifths of their coupling to other nets, lie
on M7 in the centre column, which carries about 0.1 fF/um of coupling against about
0.01 fF/um on the M7 runs over the macros. The runs over the macros stand at the pins' x,
7 to 8 M7 pitches apart, with few other wires near them.

The lanes in the column do not keep their three pitches::

   passthrough_lanes: neighbouring lanes apart, M7 pitches: 0 x4, 1 x18, 2 x20, 3 x19, 4 x10, 5 x4, 6 x8, 7 x9, 8 x7, more than 8 x20
   passthrough_lanes: tracks of a path's column runs over 20 um apart, M7 pitches: 0 x33, 1 x12, 2 x22, 3 x4, 4 x6, 5 x7, 6 x2, 7 x4, 8 x1, more than 8 x29
   passthrough_lanes: column run's track right of its driving repeater's origin, M7 pitches: -12 x1, -7 x1, -6 x1, -5 x1, -4 x1, -3 x2, -2 x9, -1 x4, 0 x25, 1 x15, 2 x9, 3 x9, 4 x18, 5 x11, 6 x10, 7 x4, 8 x2, 9 x1, 10 x2, 11 x2, 12 x6, 13 x6, 14 x10, 15 x14, 16 x2, 20 x1, 36 x2
   passthrough_lanes: through wire by place, um: lane 19366.6, column off lane 13652.3, M7 over macros 16929.8, M6 6034.8, M1-M5 3509.3, other 0.0

The detailed router drops each stage onto any M7 track above its repeaters' pins. On
``BUFx12f_ASAP7_75t_SL`` the input pin lies at the cell's left edge and the output pin's
bars run from 0.31 to 0.954 um of its 0.972 um width, so the track falls anywhere within
15 pitches of the cell's origin. The repeaters of neighbouring lanes stand in adjacent rows
within a few hundred nanometres of each other in x (those of ``ahbn_hrdata_42`` to ``_44``
between 89.586 and 89.640 um), so about five lanes draw their tracks from the same window.
42 of 119 neighbouring lanes are two pitches apart or less, only 33 paths keep one track
through the column, and the two tracks between lanes are open to other nets. The worst
stages run their full length beside a through wire on each side (``ahbs_haddr_0_stage2``
faces 248.6 um at one pitch, and 29.5 of its 34.5 fF are coupling to through nets).

The M6 coupling comes from the turns. A path whose pin stands over a macro column does not
jog in the end band as planned. Its first stage, or its output net, runs on M7 at the pin's
x over the macro to the y of the nearest repeater in the column and turns there on M6. The
repeaters of paths of similar length stand at nearly the same y, so their turns run side by
side on adjacent M6 tracks (the output nets ``ahbn_hrdata[53]``, ``[54]`` and ``[56]`` at
y = 350.8 to 350.9 um, 34.2 um side by side).

Twenty through nets run 100 um or more below M6, almost all of it on M5 (2,745.6 um in
all, for example 163.1 um of ``ahbs_hwdata_15_stage2`` at x = 47.052 um, which is the whole
stage), although their global route was made on M6 and M7 alone. They face other nets on
M5 in the column, which is most of the 268.0 fF below M6. Why the detailed router left
the guides there was not traced.

Structure for the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wider lane pitch alone does not help, because the track is chosen within the repeater's
pin window, and lanes wider than that window (about 1 um) need twice the column for 121
paths. The track has to be set by the structure, and the tracks beside it kept empty:

- Over the lane band of the column, leave every third M7 track open and cover each of the
  two between with an M7 routing blockage of the wire's width (32 nm), for the column's full
  height. One blockage 96 nm wide over both closes the open tracks as well (see "Lane
  blockage trial"). Any two wires on M7 there then stand three pitches apart (a 160 nm
  gap), whichever track each stage takes, and no other net can come closer. At three
  pitches the fit gives 0.029 fF/um a side against 0.118 fF/um at one pitch, and at two
  pitches (lanes on alternate tracks) 0.045 fF/um. For ``ahbs_haddr_0_stage2`` the
  coupling would be about 248.6 x 0.029 = 7.2 fF instead of 29.5 fF.
- Put the lanes on the open tracks and the repeaters so that their pins reach them. The
  121 lanes take 23.2 um of the 57.3 um column at three pitches, and other nets keep one
  M7 track in three there.
- Keep the turns in the end bands with a repeater at the point where the path enters the
  column, and apply the same every-third-track blockage to M6 where the turns run.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No layout of the block has been routed with these blockages (only the small case of the
  lane blockage trial was), so whether the block still routes with
  two thirds of the column's M7 taken, and whether the router then keeps to the open
  tracks at the repeaters' pins, is not known.
- The fit holds for this layout's spacings. When a wire's neighbours move away its ground
  capacitance rises, which the fit does not show. The lane blockage trial measured about
  0.009 fF/um more ground capacitance between neighbours at three pitches than between
  neighbours at one, so such a stage would carry about 2 fF more than its present ground
  capacitance and 7.2 fF.
- Coupling beyond four pitches, and between layers where wires cross, is not in the
  geometry. The fit's R2 of 0.999 leaves little room for it.
- The DEF is ``6_final`` (written from ``5_3_route_eco``, which no repair changed) and the
  SPEF is the extraction of ``5_2_route``. They were not compared wire by wire.
- The spacing trial's split first came from the script before the fix. The no-rule run was
  repeated with the same script and gave the same SPEF (1,813.1 fF over the 40 nets), and
  the fixed script splits it as shown in the trial's table.

Lane blockage trial
-------------------

The structure proposed above was tried on the small case of the spacing trial before any
use in the block. The case keeps its 40 through nets between ``BUFx12f`` pairs, its
80 other nets between ``BUFx4f`` pairs, its placement and its M2 to M6 blockage over the
middle 180 um, and it has no non-default rule. ``spacing_trial.tcl`` now takes three more
settings from the environment besides ``NDR``:

.. table:: Settings of the trial script

   ==============  ================  =======================================================
   Variable        Default           Effect
   ==============  ================  =======================================================
   ``LANES``       0                 1 blocks two M7 tracks in three over the core height
   ``WIDTH``       14.04             core width in um (the die is 2 um wider)
   ``TRIAL_DIR``   ``/tmp/ndrtest``  folder of the netlist and of every output
   ==============  ================  =======================================================

The script reads the M7 track grid from the database (``findTrackGrid``, 16 nm offset,
64 nm pitch), keeps every track whose index is a multiple of three open and puts a routing
blockage on each of the others, one wire wide (32 nm) and as tall as the core. The gap from
an open track's wire to a blockage is then 32 nm, the M7 spacing of the technology LEF. The
blockages cover the die margin too, so every M7 wire in the case stands on an open track,
and the other nets are held to the open tracks as well. That is what the block needs,
because four fifths of the through nets' coupling to other nets lies in the column, and a
net on an open track sits three pitches from every lane.

One blockage 96 nm wide over the two blocked tracks was tried first and failed. The
technology LEF says ``USEMINSPACING OBS OFF``, and its spacing table asks 72 nm beside any
shape wider than 33 nm, so the router treated every open track beside such a blockage as
too close. ``setEffectiveWidth 32`` on the blockage (the DEF ``DESIGNRULEWIDTH``) changed
nothing. On the full case at 28.08 um the first pass took 7 min 43 s and ended with
113,514 markers (17,180 of them M7 spacing, 7,455 M7 shorts), and the run was stopped. A
short copy of the case (60 um tall, one pass) gave 11,919 markers with and without the
design-rule width, and its report puts the M7 spacing markers in the 32 nm gaps between
wires and blockages. Blockages one wire wide over the core height gave none on the same
copy (over the middle band alone, 240 recheck markers after its one pass).

On the trial's 14.04 um core only 73 of the 219 M7 tracks over the core stay open, which
cannot carry 120 long nets, and global route stopped after its 100 congestion iterations
with 14,175 of overflow on M3::

   lanes: 251 M7 tracks, 167 blocked, 84 open; over the core 219 tracks, 73 open
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The core was therefore widened to 28.08 um (520 sites, twice the trial's), which leaves
146 open tracks over the core for the 120 nets. The no-rule case was routed again at the
same width, so that the two runs differ only by the blockages.

Run it from a folder of your own in the build folder, on 4 threads::

   mkdir -p build/lanes/w28 && cd build/lanes/w28
   python3 ../../../runs/passthrough_spacing/make_netlist.py
   NDR=none LANES=1 WIDTH=28.08 TRIAL_DIR=$PWD openroad -exit -no_init -threads 4 \
       ../../../runs/passthrough_spacing/spacing_trial.tcl > run_lanes.log
   NDR=none LANES=0 WIDTH=28.08 TRIAL_DIR=$PWD openroad -exit -no_init -threads 4 \
       ../../../runs/passthrough_spacing/spacing_trial.tcl > run_none.log
   python3 ../../../scripts/passthrough_coupling.py --through '^ut\d+_' obs_out_none_lanes.spef
   LABEL=none_lanes TRIAL_DIR=$PWD sta -no_init -exit ../../../runs/passthrough_spacing/stage_delay.tcl
   python3 ../../../runs/passthrough_spacing/lane_tracks.py obs_none_lanes.def

The router settings are those of the spacing trial (``detailed_route -droute_end_iter 12``).
The extraction is the flow's (``define_process_corner -ext_model_index 0`` and the kit's
``rcx_patterns.rules``, as ``extract_corners`` in ``flow/load.tcl`` does). Each run took
under 2 minutes and 1.1 GB. ``stage_delay.tcl`` times each through stage in OpenSTA from
the driver's input to the load's input, at SS on the SLVT Liberty
(``asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122``), with a 20 ps input slew as in the repeater
model and the extraction's coupling taken as capacitance to ground. The case is built of R
cells, whose LEF differs from the SL cells' only in the implant layers, so the script
times the same nets on ``BUFx12f_ASAP7_75t_SL`` and ``BUFx4f_ASAP7_75t_SL``. It stops on a
through net without parasitics (a SPEF without ``t5`` gave ``stage_delay: net t5 has no
parasitics``).
``lane_tracks.py`` reads the routed DEF and reports the M7 wire in the band by track and
what each through wire faces on either side. It stops with ``FAIL`` on a DEF cut short, on
an M7 wire off the track grid (one wire moved by 8 nm gave ``FAIL lane_tracks: net f0 has
an M7 wire off the track grid at x = 792``), on a via that does not join the current layer
and when no net or no wire matches.

.. table:: Lane blockage trial, detailed route on 4 threads, 40 through nets of about 215 um

   ======================  ==========  ============  ===========  ================  ==============
   Run                     First pass  Passes,       Through net  Coupling, to      Stage delay at
                                       markers       mean         through and to    SS, mean
                                                                  other nets        (slowest)
   ======================  ==========  ============  ===========  ================  ==============
   no rule, 14.04 um       44 s        1, 0          45.3 fF      24.4% and 63.1%   107.3 ps
                                                                                    (131.5 ps)
   lanes, 14.04 um         no route    --            --           --                --
   no rule, 28.08 um       1 min 23 s  1, 0          33.9 fF      17.2% and 55.3%   82.6 ps
                                                                                    (133.5 ps)
   lanes, 28.08 um         1 min 31 s  1, 0          21.3 fF      12.4% and 43.8%   57.2 ps
                                                                                    (62.4 ps)
   ======================  ==========  ============  ===========  ================  ==============

The no-rule run at 14.04 um wrote the trial's SPEF again (the same apart from its date) in
44 s, where the trial's first pass had taken 1 min 31 s, so first-pass times move with the
load of the machine. Over three runs of each at 28.08 um the first pass took 1 min 17 s to
1 min 30 s without the blockages and 1 min 31 s to 1 min 44 s with them, so the blockages
cost the router about a fifth where the spacing rule cost it more than six times. Both routed in one pass. The through
nets are equally long in both (215.1 and 215.2 um mean), and the global router needed
11 of its congestion iterations with the blockages and none without. The extraction and the
timing of the blocked run::

   lanes: 470 M7 tracks, 313 blocked, 157 open; over the core 438 tracks, 146 open
   [INFO DRT-0199]   Number of violations = 0.
   passthrough_coupling: ground                              372.6 fF   43.8%
   passthrough_coupling: coupling to pass-through nets       105.4 fF   12.4%
   passthrough_coupling: coupling to other nets              372.3 fF   43.8%
   passthrough_coupling: total                               850.4 fF, median net 22.0 fF
   stage_delay: t10    61.99 ps  slew 140.76 ps  net load 24.76 fF
   stage_delay: none_lanes, 40 through stages, mean 57.19 ps, fastest 43.84 ps (t20), slowest 62.39 ps (t3)
   lane_tracks: M7 wire in the band by track index mod 3: 0 21600.0 um, 1 0.0 um, 2 0.0 um
   lane_tracks: through wire facing its nearest neighbour, by M7 pitches: 3 11160.0 um, 6 2880.0 um, more than 8 360.0 um

and of the no-rule run at the same width::

   passthrough_coupling: total                              1354.1 fF, median net 37.5 fF
   stage_delay: t10   133.48 ps  slew 373.68 ps  net load 59.61 fF
   stage_delay: none, 40 through stages, mean 82.62 ps, fastest 50.15 ps (t19), slowest 133.48 ps (t10)
   lane_tracks: through wire facing its nearest neighbour, by M7 pitches: 1 5040.0 um, 2 2700.0 um, 3 1080.0 um, 4 900.0 um, 5 1440.0 um, 6 1800.0 um, 7 720.0 um, 8 540.0 um, more than 8 180.0 um

Every M7 wire of the blocked run lies on an open track, and no through wire faces anything
closer than three pitches. The slowest stage of the no-rule run (``t10``, which faces a wire
at one pitch on both sides for its whole length) goes from 133.5 to 62.0 ps, and the mean
stage from 82.6 to 57.2 ps. The stages of the blocked run lie within 18.6 ps of each other,
against 83.3 ps without it. The coupling is about 0.028 fF/um a side, as the fit on the
third layout gives at three pitches (0.029 fF/um). The ground capacitance of a wire between
neighbours at three pitches is about 6.5 fF, against 4.5 fF at one pitch, or 0.009 fF/um
more.

For the block
~~~~~~~~~~~~~

The column (38.650 to 95.918 um) holds 895 M7 tracks. The 121 lanes need 121 open tracks,
363 tracks or 23.2 um in all. The case routed with 1.22 open tracks a net and failed with
0.61, so allow about a fifth more, which makes 435 tracks (27.8 um). The M7 supply stripes
of ``flow/pdn.tcl`` (0.544 um wide, one every 10.8 um) cross such a band two or three times,
and a lane must not fall on a stripe or within its 72 nm spacing, which adds about 2 um. The
lane bands then take about 30 um of the 57.3 um column. On the third layout the other nets
had 65,536.8 um of M7 in the column (counted on its routed DEF by x, as the through wire's
33,018.9 um above), about 150 tracks over the core height, which the remaining 27 um
(about 420 tracks less the stripes) holds on average. Where in x those wires
ran was not looked at. ``passthrough.tcl`` lays the lanes from each edge of the column
inward and leaves a path whose pin stands over the column at the pin's x, so the blockages
would cover two bands, one at each edge, and such a path would need its lane moved into a
band or its own blocked tracks on either side.

The blockages belong in ``flow/global_route.tcl`` ahead of the first ``global_route``, so
that global route, the M6 and M7 route of ``lift_passthrough`` and, through
``5_1_grt.odb``, detailed route all see them. ``passthrough.tcl`` must then put each lane on
an open track, record the bands (for example as a property of the block) and place each
repeater so that its pins reach the lane's track. A sketch, with the recorded bands as
lists of left, right, bottom and top in database units and the index of the open tracks
modulo three::

   # keep one M7 track in three open over the lane bands
   set block [ord::get_db_block]
   set layer [[ord::get_db_tech] findLayer M7]
   set tracks [[$block findTrackGrid $layer] getGridX]
   set half [expr {[$layer getWidth] / 2}]
   foreach band $lane_bands {
     lassign $band left right bottom top open
     for {set i 0} {$i < [llength $tracks]} {incr i} {
       set x [lindex $tracks $i]
       if {$x >= $left && $x <= $right && $i % 3 != $open} {
         odb::dbObstruction_create $block $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
       }
     }
   }

The same loop over ``getGridY`` of M6 and the end bands would cover the turns.

What the trial does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The case has no repeaters in the middle and its drivers stand 1.35 um apart, so it does
  not show what the block's repeaters do, whose pins in adjacent rows share a window of
  about five open tracks. Whether the router then keeps each stage on its own open track, or
  jogs on M6 at the pins, is not known.
- The case's stages are about 215 um long against 140 um in the block, so its 25.4 ps
  gain in the mean stage is larger than a block stage would see. No block path was timed
  with the blockages.
- ``widen_passthrough`` gives the through nets a double-width rule for the first global
  route, which asks two tracks a net where a lane band offers one. Whether that global route
  then stops on congestion was not tried.
- M6 blockages in the end bands, supply stripes under the lanes, and the fill and final DEF
  of a layout with blockages were not tried.
- A core between 14.04 and 28.08 um, where the open tracks would be fewer than 1.22 a net,
  was not routed, and the spacing rule was not tried at 28.08 um.

What was not run
----------------

- The placement stages after ``3_2_place_resized`` on the new structure, the tree, the
  block's global route (``5_1``), its detailed route and ``signoff``. Every figure above
  on the new structure comes from the electrical repair stage's database or from the
  copy with only the through nets.
- ``lift_passthrough`` within the full block. It ran only on a copy (on the 294 nets
  that the old port match put on the rule), not ahead of a detailed route of the block,
  so its effect on the other nets' routing is not known.
- The two-pass detailed route of the copy stopped at 59 markers. The first try, with
  every cell of the block kept, grew past 12 GB and was stopped.
- A like-for-like copy of the old structure: the old path's nets did not all carry the
  rule, so its copy timed 70 of the 121 arcs, and its figures are left out.
- An earlier placement of the structure, whose site search put the first repeater up to
  21.8 um from its pin, read 213.3 ps on the copy's global route and 233.0 ps extracted
  after two passes (58 markers). The search now weighs rows and sites together.
