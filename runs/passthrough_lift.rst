Pass-through guides on M5: the router's lowest layer came from the clock range
==============================================================================

The routed fourth layout had 26 pass-through stage nets with 3,664 um of M5
(``runs/route_fourth.rst``), among them the two slow stages of ``ahb_hsize[2]`` (86.6 and
79.9 ps) and the 163.2 um stage ``ahbs_hwdata_14_stage2``, whose repeater input was the worst
slew pin at SS. The fourth layout's records took those wires for detailed route leaving the
M6 and M7 guides. That was wrong: the guides were on M5.

Build
-----

The build folder was lost again, and the stage chain was rebuilt from the committed files
(flow of f9db9bc) with ``make global-route NUM_CORES=10`` (16:31 to 18:03; synthesis took 5
minutes). The global-route stage repeated ``runs/grt_ready_choice.rst`` line for line: first
route 1,411,028 um, 464 resized and 1,032 buffers on 540 nets in the electrical repair, 421
resized and 9 buffers in the setup repair, 253 hold buffers.

What the guides show
--------------------

``route.guide`` of that stage, read per net (guide boxes summed, so each length counts the
gcells' overlap twice)::

   ahbn_hrdata_40_stage2 {'M1': 1.14, 'M2': 1.14, 'M3': 1.14, 'M4': 1.14, 'M5': 329.46, 'M6': 1.14}
   ahbs_hwdata_14_stage2 {'M1': 1.14, 'M2': 1.14, 'M3': 1.14, 'M4': 1.14, 'M5': 327.18}
   ahbs_hsize_2_stage3 {'M1': 1.14, 'M2': 1.14, 'M3': 1.14, 'M4': 1.14, 'M5': 254.22, 'M6': 2.85, 'M7': 1.14}
   ahbs_hsize_2_stage2 {'M1': 1.14, 'M2': 1.14, 'M3': 1.14, 'M4': 1.14, 'M5': 253.08, 'M6': 1.71}

25 of the 300 stage nets had more than 20 um of M5 guide; the M7 segment of a good net, such
as ``ahbs_hwdata_15_stage2``, is one box from pin to pin. The stage's own line counted them
as pin access (``passthrough: 530 nets routed again on M6 and M7, 2309 guides there and
14771 below for pin access``): that count could not fail.

Cause
-----

The pass-through route (``lift_passthrough``) held every other net as special and set
``set_routing_layers -signal M6-M7``, but left the clock range at M4 to M7. A session on the
saved database that routed ``ahbs_hwdata_14_stage2`` alone in that state printed::

   [INFO GRT-0020] Min routing layer: M4
   [INFO GRT-0021] Max routing layer: M7

so the router's grid reached down to M4. Alone and uncongested, that net went to M7; with
all 530 through nets and the M7 adjustments outside the lane bands, 39 nets took M5 for
most of their length (the same count when the lift was run again on the saved database).
With ``-clock M6-M7`` as well, 0 of 530 nets had more than 20 um of M5 guide.

Changes
-------

- ``flow/passthrough_lift.tcl`` holds the pass-through route: it sets both ranges to M6 and
  M7 for it, and ``check_passthrough_guides`` stops the stage if a through net has a guide
  below M6 that touches none of its pins (a route rather than a pin's via stack).
- The route moved out of the global-route stage into a stage of its own,
  ``5_1_grt_lift`` (``flow/grt_lift.tcl``), which loads ``5_1_grt.odb``, routes and checks
  the pass-through, writes ``route.guide`` and ``5_1_grt_lift.odb`` and reports timing on
  the guides' estimate. Detailed route starts from ``5_1_grt_lift.odb``. The post-route
  flow's full reroute (``flow/eco_route.tcl``) uses the same procedure.
- ``flow/load.tcl`` still holds the old ``lift_passthrough``, which the new file replaces
  wherever it is sourced. Removing it changes an input of every stage, so it goes with the
  next change that rebuilds the chain.

The check, on a bad input and after the fix
-------------------------------------------

On the saved guides (the old route) and then after the new route, in one session::

   saved: 530 nets, 2309 guides on M6 and M7, 4329 below at their pins, 55 nets with guides below M6 away from their pins
   saved:   ahbs_hwdata_28_stage1: 241 guides on M5
   saved:   ahbn_hrdata_45_stage1: 255 guides on M5
   lifttest check on the saved guides: failed=1 saved: 55 pass-through nets are routed below M6
   passthrough: 530 nets, 4185 guides on M6 and M7, 4295 below at their pins, 0 nets with guides below M6 away from their pins

(55 nets rather than 39, since the check also takes short M4 and M5 jogs away from a pin.)
Every other net kept its guides: 1,444,111 guides before and 1,435,511 after, the
difference being the through nets' own (17,080 to 8,480). That session read no
constraints; the stage reads them, and its route gave 3,867 guides on M6 and M7.

The new stage ran on the ``5_1_grt.odb`` that the old stage wrote, after its own pass-through
route, not on the database that the changed global-route stage writes (the same but for
the through nets' guides): ``make -o .../5_1_grt.odb .../5_1_grt_lift.odb``. The route
holds every other net and routes the through nets from nothing, so their earlier guides do
not enter it. Run again on ``5_1_grt_lift.odb`` itself, whose through-net guides differ
from the old stage's, it wrote a ``route.guide`` with the same MD5 sum
(``eacf47cf39b8e001d9ec7be696f061c3``) as the stage's.

Timing on the estimate
----------------------

``scripts/check_passthrough.tcl`` with ``CHECK_ESTIMATE=guides`` (slow corner, parasitics
from each database's own guides)::

   5_1_grt.odb       passthrough: 121 arcs from 202.5 to 249.8 ps, 0 over 250 ps
   5_1_grt_lift.odb  passthrough: 121 arcs from 206.3 to 252.4 ps, 1 over 250 ps
                     FAIL passthrough_delay: 1 problems, first: ahb_haddr[9] to ahbs_haddr[9] takes 252.4 ps

and the stage's report: worst setup -10.2 ps (``ahb_haddr[9]`` to ``ahbs_haddr[9]``, 5 port
endpoints; the old stage -11.4 ps), hold -19.9 ps. The estimate gives each layer one
average RC, fitted on the second layout (``runs/grt_calibration.rst``), and so does not see
the coupling that set the M5 stages apart in the fourth layout's extraction, where
``ahb_hsize[2]``'s two M5 stages took 86.6 and 79.9 ps against 57.2 ps on average for the
lane-band trial's stages (``runs/route_fourth.rst``); the lane bands keep M7 through wires
apart. ``ahbs_haddr_9_stage3``, on the worst arc here, was one of the nets on M5 before.
Whether the pass-through meets 250 ps pin to pin is for the extraction of the routed layout
to show; on this estimate it does not, by 2.4 ps on one arc.

On the worst arc, the new guides' vertical and horizontal spans per stage are 94.1 and
30.8 um (``ahbs_haddr_9_stage1``), 123.7 and 15.4 um (stage 2), 127.7 and 20.5 um (stage 3)
and 98.0 and 31.9 um from the last repeater to the south pin, where the stage's report gives
53.9, 68.3 and 75.5 ps for the three repeaters and 28.9 ps with a 91.7 ps slew at the pin.
The arc's length is thus set by the lane's offset from the pins as well as by the repeater
pitch; the floorplan's note keeps 60 ps between this estimate and 250 ps, and the worst arc
here has none of it.

Trial: M7 outside the lane bands closed to the through nets
-----------------------------------------------------------

On the fifth layout the through wires left their lanes for M7 over the macros
(``runs/route_fifth.rst``). ``scripts/passthrough_closed_trial.tcl`` repeats the
pass-through route on the same global-route database with a region adjustment of 1.0 on
M7 outside the two lane bands (west 39.2 to 51.9 um, east 77.1 to 95.1 um), so that a net
that does not fit in a lane shows as overflow; M6 keeps 0.5. On 4 threads it ran 28 min,
against about 3 for the stage, and ended::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   passthrough: 530 nets, 9250 guides on M6 and M7, 4295 below at their pins, 0 nets with guides below M6 away from their pins

Its congestion report lists 1,912 congested gcells with a total overflow of 2,088: 1,856
vertical (M7) and 56 horizontal. 1,223 of them lie within 20 um of the north or south
edge, where the through nets' pins spread over the whole width while the lanes take only
30.6 um of it; of the 689 in the middle rows, 198 lie in the west lane, 118 in the east
lane and 373 outside both, where M7 was closed. The lanes have 150 open M7 tracks (63
west, 87 east). So, as drawn, the lanes do not take every through net, and a closed M7
would need open rows near the edges for the fan-in to the pins. Neither change has been
made; the trial was not routed in detail.
