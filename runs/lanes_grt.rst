Lane bands through global route
===============================

The pass-through's long M7 runs in the centre column now lie in two lane bands, one along
each edge of the column. In a band every third M7 track is open, and each of the two tracks
between is covered by an M7 routing blockage one wire wide (32 nm) over the height of the
core, so any two M7 wires in a band stand at least three pitches (192 nm) apart. Every path
has an open track of its own, and its repeaters in the column stand with that track between
their input and output pins. The layout was built with the structure from floorplan to
global route on the ninth netlist, on 4 threads, and is compared here with the third layout
at the same stage (``route_third.rst``).

Cause
-----

On the routed third layout 18 of 121 paths took more than 250 ps. Most of a long stage's
capacitance was coupling to wires on the adjacent M7 tracks of the column, because the
detailed router took any track above the repeaters' pins (Pass-through structure, section
"Where the through wires couple"). The lane blockage trial of the same record kept every
third M7 track open on a small case, which routed in one pass and cut the mean SS stage
delay from 82.6 to 57.2 ps.

Change
------

``flow/passthrough.tcl`` lays out the bands before it places the repeaters:

- A lane can take an M7 track of the block's grid (16 nm offset, 64 nm pitch) whose
  repeater fits between the tap cells along the column's edges and which keeps the
  wide-metal spacing of 72 nm from every M7 supply stripe. A lane never lies under a stripe,
  and no blocked track comes within that spacing of one.
- The usable tracks fall into runs between the stripes. In each run every third track,
  counted from the column's edge, is open. The west band fills from the left edge inward
  and the east band from the right edge, and one open track in five is left as a spare.
- The pin farthest from the column still takes the nearest lane. A path whose input pin
  stands over the column (34 response paths, pins at 59.6 to 75.5 um on the south edge) takes
  the band on the side of its output pin, where the lane lies between its pins and adds no
  length. Put in the west band by the side of their input pin, the 16 of them west of the
  column's middle grew by about 15 um and took a fourth repeater each.
- The lane's track passes midway between the repeater's input pin (right edge 0.074 um) and
  its output pin (left edge 0.310 um). Both ends of a stage then reach their own track first,
  and the next lanes' tracks, 0.192 um to either side, lie beyond the pins. A repeater in the
  column keeps the site that puts its track there and moves between rows alone.
- The bands are recorded on the block as the string property ``dmap_lane_bands``: for each
  band its side, bottom, top, and the x of its open and blocked tracks in database units.

.. table:: Lane bands

   ======  ==================  =====  ===========  ======  ==============
   Band    x um                Lanes  Open tracks  Spares  Blocked tracks
   ======  ==================  =====  ===========  ======  ==============
   west    39.248 to 51.920    51     63           12      125
   east    77.136 to 95.120    70     87           17      173
   ======  ==================  =====  ===========  ======  ==============

The west band crosses the VSS stripe at 49.408 um, and the east band the stripes at 81.808
and 92.608 um. Between the bands 25.2 um of the column keeps every M7 track for the other
nets. The stage still builds 409 repeaters, as many as before on every path, with the
largest offset from the plan at 1.2 um::

   passthrough: west lane band 39.248 to 51.920 um, 51 lanes on 63 open M7 tracks, 125 tracks blocked
   passthrough: east lane band 77.136 to 95.120 um, 70 lanes on 87 open M7 tracks, 173 tracks blocked
   passthrough: lane track 0.168 to 0.218 um right of each lane repeater's origin, between its pins at 0.074 and 0.310 um

``flow/global_route.tcl`` reads the bands and creates the 298 blockages before pin access.
For the route of the block and its repair, ``reserve_lanes`` (``flow/load.tcl``) covers each
band on M7 with one more obstruction, so that the other nets leave the open tracks to the
lanes, and the stage removes those two obstructions before the pass-through's own route on
M6 and M7. That route (``lift_passthrough``) keeps the adjustment of 0.5 on M6, and on M7
outside the bands alone, because the lanes fill four fifths of the bands' open tracks and a
band at half its capacity cannot hold them. Routed again on the saved database with the
adjustment of 0.5 on all of M7, the pass-through kept 10,838.0 um of its M7 guides in the
bands against 23,528.5 um, and its middle stages ran 4,921.4 um outside them against
639.0 um. The adjustment outside the bands is a region adjustment, which lasts for the
session, so that route stays the last global route of a session. ``flow/eco_route.tcl``
takes the same steps for the route after the post-route repair, on a database that already
holds the blockages.

The double-width rule no longer applies at global route. A 64 nm wire centred on an open
track stands 16 nm from the blockage beside it, and the global router counts it as two
tracks, where a band gives a lane one open track and a spare for every four. This was tried
on the repeater stage's placement with the blockages: the pass-through's route on M6 and M7
with the rule (20 congestion iterations, congestion allowed) was still running when its
50-minute time-out stopped it, and it had taken the rule off 179 nets by itself, each with ``[WARNING GRT-0273]
Disabled NDR (to reduce congestion)``. The same route without the rule ended without
overflow. The clock-tree repair still gives the nets the rule, and the global-route stage
takes it off before its first route.

No M6 blockage was added. The global route puts most of the M6 turns at the y of a lane's
first or last repeater, over the macro columns and in the column, and a pattern over the
column's ends would not reach them. At the ends, 166 GCells carry four to six through nets
on M6, against 286 over the macros and 284 in the column, and on the third layout the M6
in the end bands carried 89.5 of the 4,748.6 fF of the through nets' coupling.

Commands
--------

Run from the worktree, with the build folder of the third layout::

   make NUM_CORES=4 global-route
   CHECK_ESTIMATE=guides make check-targets CHECK_DB=$PWD/build/flow/dmap/results/5_1_grt.odb
   CHECK_DB=build/flow/dmap/results/5_1_grt.odb openroad -no_init -no_splash -exit -threads 1 scripts/lane_guides.tcl
   make picture PICTURE_DB=$PWD/build/flow/dmap/results/5_1_grt.odb PICTURE_WINDOW="36 140 98 152"

Because ``flow/load.tcl`` changed, make ran floorplan, power grid and global placement again,
and global placement gave the main build's figures to the last digit. The run from floorplan
to the saved global route took 1 h 45 min, of which the global-route stage took 49 min
(29.5 min of it pin access, at 2.2 GB). The fresh session on the saved database, as for the
third layout, is ``load_stage``, ``set ::clock_tree_built 1``, ``read_constraints func``,
``estimate_parasitics -global_routing`` and ``flow/timing_report.tcl``.

``scripts/lane_guides.tcl`` sums the pass-through's M6 and M7 guides by place: in a band on
the GCell of the path's own track, in the next GCell or farther, and outside the bands. It
stops with ``FAIL`` when the database records no band, when a recorded blocked track lacks
its blockage, or when no through net has guides on M6 or M7. On the repeater stage's
database, which holds the bands but not yet the blockages, it gave ``FAIL lane_guides: 298
of 298 blocked tracks have no full-height M7 blockage, first at x = 39.312 ...``, and on the
third layout's global route ``FAIL lane_guides: 5_1_grt.odb records no lane band``.

Results
-------

Every global route of the stage ended with no overflow, since the stage stops on
``GRT-0116`` otherwise. The block's first route::

   global route: west lane band 39.248 to 51.920 um, 63 open M7 tracks, 125 blocked
   global route: east lane band 77.136 to 95.120 um, 87 open M7 tracks, 173 blocked
   global route: 530 pass-through nets at the default width
   passthrough: 2 lane bands reserved on M7
   M7              796210        126643           15.91%             0 /  0 /  0
   Total          6144703       2000230           32.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1396906 um
   passthrough: 530 nets routed again on M6 and M7, 2309 guides there and 14771 below for pin access

.. table:: Global route, SS, mode func

   ================================  =======================  =======================
   Figure                            Third layout             Lane bands
   ================================  =======================  =======================
   Overflow                          0                        0
   First route, wirelength           1,387,650 um             1,396,906 um
   First route, setup, TNS, hold     -74.7, -3,782, -2.6 ps   -97.8, -6,022, +5.2 ps
   Repair                            287 buffers on 165 nets  271 buffers on 164 nets
                                     for slew, 222 resized,   for slew, 248 resized,
                                     4 for setup, 199 hold    2 for setup, 216 hold
                                     buffers                  buffers
   Stage's closing report            -9.1 ps, hold -42.0 ps   -11.4 ps, hold -16.5 ps
   Fresh session, setup              -24.2 ps, 22 endpoints   -27.4 ps, 9 endpoints
   Fresh session, TNS and hold       -198 ps, +6.7 ps         -82.7 ps, +9.1 ps
   Fresh session, pins over slew     70, up to 255.2 ps       9, up to 249.2 ps
   Pass-through on the guides        203.3 to 252.2 ps,       202.5 to 249.8 ps,
                                     1 of 121 over            none over
   clk_core at SS, insertion, skew   281.2, 35.5 ps           281.2, 35.5 ps
   SLVT share                        25.31%                   25.27%
   ================================  =======================  =======================

The third layout's figures are those of its rebuild, except the fresh session, which was
read on its first build (the rebuild's own checks gave the same pass-through and clock
figures). The worst path of the fresh session is the one the third layout had (``det_sop``
to ``det_ready``, 5 endpoints at -27.4 ps), then ``pil_ready`` at -15.6 ps and three deparser
endpoints at -2.7 ps and above. The first route reads 23.1 ps worse before repair. The bands
close 30.7 um of the column's M7 to the other nets, which may account for part of that, but
the two first routes were not compared path by path. After the repair the worst path is
3.2 ps below the third layout's. The stage's closing report again differs from the fresh
session, as on the third layout.

The pass-through as ``check_passthrough`` times it on the database's own guides::

   passthrough: 121 arcs from 202.5 to 249.8 ps, 0 over 250 ps
        249.8  ahb_hsize[2]           ahbs_hsize[2]
        249.6  ahbs_hrdata[47]        ahbn_hrdata[47]
        246.3  ahb_hwdata[28]         ahbs_hwdata[28]

The global-route estimate gives each layer one capacitance per micron, whatever stands
beside a wire, so it does not see the spacing that the bands were made for, and its
pass-through figures move only with the length of the route. The third layout read 20.4 ps
more at its worst path once routed and extracted.

Where the guides lie
~~~~~~~~~~~~~~~~~~~~

::

   lane_guides: 2 bands, 150 open tracks, 298 blocked tracks each under its M7 blockage
   lane_guides: M7 in a band, on its lane         10790.7 um
   lane_guides: M7 in a band, next gcell          12318.3 um
   lane_guides: M7 in a band, farther               419.5 um
   lane_guides: M7 outside the bands              24592.0 um
   lane_guides: M7 outside the bands by net, um: input 232.6, first 11766.5, middle 639.0, output 11954.0
   lane_guides: other nets' M7 guides in the bands 172.1 um
   lane_guides: M6 in the end bands, gcells by the pass-through nets in them: 1 x982, 2 x154, 3 x86, 4 x123, 5 x37, 6 x6

The other nets keep out of the bands but for 172.1 um in the GCells at their edges. The
pass-through's M7 in the bands lies on the GCell of the path's own track or on the next one,
which holds the repeater's output pin, and 1.8% lies farther. The middle stages run in the
bands. The first stage and the output net of most paths do not: the global router takes
them on M7 at the pin's x over the macro column and turns them on M6 at the y of the lane's
repeater, as on the third layout. Over the macros these wires stand at the pin pitch, seven
to eight M7 pitches apart with few other nets near, where the third layout showed about
0.01 fF/um of coupling.

``runs/lanes_grt.png`` shows the column from 36 to 98 um between y = 140 and 152 um: the
supply stripes, the blockages of both bands with the open tracks between them, the repeaters
of neighbouring lanes stepped over adjacent rows, and the pass-through's guides.
``runs/lanes_grt_close.png`` shows 78 to 84 um between y = 143 and 147 um track by track
(``$PYTHON_EXE flow/block_picture.py build/flow/dmap/reports/block_boxes.txt
runs/lanes_grt_close.png 1200 "78 143 84 147"`` after ``make picture``).

Weaknesses
----------

- The first stage and the output net of most paths (11,766.5 and 11,954.0 um of M7) run
  outside the bands, so the bands hold about half of the pass-through's M7. Their M6 turns
  stand side by side at the y of the lane repeaters. A repeater at the point where a path
  enters the column would fix the turn in the end band, at the cost of a repeater's delay.
- The 34 paths with input pins over the column run most of their first stage on M7 at the
  pin's x in the open part of the column, beside other nets. A query of the same guides put
  about 3,000 um of first-stage M7 in the column outside the bands.
- About half of the lanes' M7 guide lies on the GCell next to the lane's track. Whether the
  detailed router keeps each stage on its own track, or only on some open track, is known
  only after a detailed route.
- The bands take 30.7 um of the column's M7 from the other nets over the core height.

What was not run
----------------

- No detailed route, extraction or ``signoff`` of this layout, so the coupling that the bands
  should remove was not measured, and the pass-through's routed delay is not known.
- The route after the post-route repair (``flow/eco_route.tcl``) with the new steps.
- An M6 blockage pattern over the turns or the column's ends.
