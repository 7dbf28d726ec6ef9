Block views and stack layout
============================

Three ``dmap`` blocks abut north to south in ``dmap_stack``, with instance 0 at the north
and no channel between them. The stack has no cells of its own. Each block enters it as
a hard macro through the views that the block hands off: an abstract LEF, a Liberty
timing model at each corner and its GDS. The stack's ports sit on the pins of the
instances, the AHB-Lite nets cross the seams by abutment, and the supplies join where the
blocks' M9 straps meet. This guide says how you build the views and the stack, how you
check them, and what has been run so far.

Block views
-----------

``flow/views.tcl`` writes the views from the block's routed database, in one OpenROAD
session for each step. The step ``abstract`` writes the LEF and the SPEF. The steps
``slow``, ``typical`` and ``fast`` each load that corner's libraries alone and write one
Liberty model. With several corners loaded, ``write_timing_model`` gives every view the
slow corner's clock to output, so never merge these sessions.

.. table:: Views in ``build/views``

   ====================  =========================================================  ========
   File                  Contents                                                   Step
   ====================  =========================================================  ========
   dmap.lef              size, 623 signal pins, VDD and VSS on M9, obstructions     abstract
   dmap_raw.lef          the abstract as ``write_abstract_lef`` writes it           abstract
   dmap.spef             parasitics of the block, one set for all corners           abstract
   dmap_ss.lib           Liberty model from ``SLOW_LIB_FILES`` (SS, 0.63 V, 100 C)  slow
   dmap_tt.lib           Liberty model from ``TC_NLDM_LIB_FILES`` (TT)              typical
   dmap_ff.lib           Liberty model from ``FAST_LIB_FILES`` (FF)                 fast
   dmap_ss_arrivals.txt  latest and earliest arrival of each delay arc at SS        slow
   dmap_tt_arrivals.txt  the same at TT                                             typical
   dmap_ff_arrivals.txt  the same at FF                                             fast
   ====================  =========================================================  ========

The SPEF is extracted with the platform's ``rcx_patterns.rules`` when the database has a
detailed route. The kit has one RC corner, so the three models share it. A database with
only a global route gets parasitics estimated from its guides, and the session says so.
The ``fakeram7_256x256`` macros have a typical view alone, so they enter all three models
with that view.

The models are written from ``constraints/dmap_views.sdc``, which reads the functional
constraints without their ``set_driving_cell``. The timing model would otherwise count
the BUFx2 driver into every arc, the clock pins included. Without it the slow model's
least ``clk_core`` insertion fell from 339 to 279 ps. The stack puts its own driver at
each of its ports. While a model is written, port delays, loads and derates are set
aside, so the arcs hold no derate and no clock uncertainty, and the user of the view
applies both.

Each model has these arcs:

- setup and hold at every timed input, against the clock that captures it
- clock to output at every registered output, as late and early tables over the output
  load
- a combinational arc, late and early, for every pass-through, and for the outputs that an
  input gates directly (``det_sop`` to ``det_ready``, ``rst_fab_n`` to ``ahb_hreadyout``
  and ``ahb_hresp``)
- the minimum and maximum insertion of ``clk_core`` and ``clk_fab``

``write_timing_model`` gives each delay arc a single table, taken from the latest path,
which would leave hold optimistic at every output whose earliest path is faster. The step
therefore writes the model to ``dmap_CORNER_late.lib`` and then times both sides of each
clock to output and each combinational arc in the same session, under the model's own
conditions (no derate, no port delay, no load at the outputs). It writes the arrivals to
``dmap_CORNER_arrivals.txt``, and ``flow/early_arcs.py`` follows each delay group of the
model with early groups, one for each output edge, whose delay tables are the late ones
moved by the earliest minus the latest arrival. The transition tables are copied. The
merged file is the view, and the late model is deleted.

The early groups hold one output edge each because OpenSTA's Liberty reader keeps only one
of two timing groups with the same pins, type and edges (the late one, when tried). Between parallel arcs the
timer takes the latest for setup and the earliest for hold, so the view gives the block's
own timing on both sides. The step stops if an arc of the model has no measured arrival
or is a ``falling_edge`` arc, or if a measured arc has a path on one side alone or an
earliest arrival later than its latest. The setup and hold arcs at the inputs need no change, because the model already
takes setup from the latest and hold from the earliest path.

Abstract
^^^^^^^^

The ``abstract`` step stops before it writes the LEF if a signal pin does not reach the
die edge, if a signal pin is on M8 or M9, or if VDD or VSS has no M9 strap from the
south edge to the north edge.

.. table:: Signal pins of ``dmap.lef``

   ======  =====  ====
   Edge    Layer  Pins
   ======  =====  ====
   west    M6     147
   east    M6     164
   north   M7     121
   north   M5     35
   south   M7     121
   south   M5     35
   ======  =====  ====

Every north and south pin is a 32 by 70 nm box that ends exactly on the edge, and each
north pin lies at the x of the south pin that it meets in the block above, so the pins of
two abutted blocks touch. VDD and VSS each have six M9 straps, 1.6 um wide, across the
full height. The obstructions cover the grid and wires on M1 to M9 and the cells' implant
layers, and none reaches past the outline. The M9 straps appear both as pins and as
obstructions.

``write_abstract_lef`` grows every shape by ten pitches, merges the result and shrinks it
back, so its obstructions also fill every gap narrower than 20 pitches. Near the edge they
cover most of each signal pin and join the pin's own wire to its neighbours. On the routed
block they overlapped 589 of the 623 signal pins and left 16 nm of the 70 nm ``clk_fab``
pin free. The step therefore writes that output to ``dmap_raw.lef``, and
``flow/abstract.tcl`` turns it into ``dmap.lef`` with the routed database at hand:

- Each signal pin takes the metal of its own net that it touches on its layer, directly
  or through other such metal. These are the pin's own wire and via landings, and on 133
  pins they run more than 2 um into the block (46 um at most).
- Within ten pitches of that metal (0.48 um on M5, 0.64 um on M6 and M7), on the pin's
  layer and the routing layers above and below, the obstructions are replaced by the exact
  shapes of every other net, special wire, cell and macro.
- Everywhere else the obstructions stay as ``write_abstract_lef`` wrote them.

The generator stops on any line of ``dmap_raw.lef`` that it cannot read, on a pin that
differs from its port in the database, and on metal of another net that overlaps a pin.

``scripts/check_abstract.tcl`` then reads ``dmap.lef`` as the router does and fails if an
obstruction overlaps a signal pin on its layer, or comes closer to it than the layer's
minimum spacing. If it fails, the step stops and renames the LEF ``dmap_rejected.lef``. You
can run the check on any abstract with ``make check-abstract CHECK_ABSTRACT=file``.

The block's height (439.040 um) is 6,860 pitches of the M6 tracks (64 nm), so every
instance of the stack lies on one track pattern. Up to the second layout the height was
439.02 um, which left the west and east pins of instances 1 and 0 44 and 24 nm off
instance 2's M6 tracks; the exact shapes extend to the layers above and below each pin,
so that a router can also reach such a pin with a via from M5 or M7.

Checking the views
^^^^^^^^^^^^^^^^^^

``scripts/check_views.sh DATABASE SPEF`` compares every interface arc of each model
with the block's own timing at that corner, on the same database and SPEF. It times the
block in one session and the model, inside a top of its own, in another, under the same
conditions: propagated clocks, no derate, no uncertainty, 5 fF on each output and zero
delay at each pin.

.. table:: Arcs that the check compares

   ==============  ==============================================  ======
   Kind            Value                                           Side
   ==============  ==============================================  ======
   setup           setup time at an input, per input edge          late
   hold            hold time at an input, per input edge           early
   output_late     latest clock to output, per output edge         late
   output_early    earliest clock to output, per output edge       early
   through_late    longest input to output delay                   late
   through_early   shortest input to output delay                  early
   ==============  ==============================================  ======

An arc passes when the model is within 3% or 10 ps of the block, whichever is larger, and
fails when only one side has it. Paths from ``rst_core_n`` are skipped, because the block
bounds them by ``set_max_delay`` and the stack's constraints repeat that bound. Each
corner prints one verdict for the late side and one for the early side, and the script
fails if any verdict fails. Every arc is listed in
``build/checks/views/compare_CORNER.txt``. ``CHECK_CORNERS`` limits the corners, and
``CHECK_VIEW`` names a single Liberty file to check in place of the built one.

Stack layout
------------

``flow/stack_floorplan.tcl`` reads the abstract and the netlist that
``flow/stack_synth.tcl`` writes, and derives the outline, the ports and the supply straps
from the abstract. The three blocks abut north to south, with instance 0 at the north,
inside a routing margin of 0.384 um on every side.

.. table:: Stack outline on the sixth layout's abstract (block 134.568 x 439.040 um)

   =========  =============================  ===========
   Item       Position                       Orientation
   =========  =============================  ===========
   die        135.336 x 1317.888 um          --
   u_dmap_0   x = 0.384, y = 878.464 um      R0
   u_dmap_1   x = 0.384, y = 439.424 um      R0
   u_dmap_2   x = 0.384, y = 0.384 um        R0
   =========  =============================  ===========

The core is the die, snapped to the rows, and its rows stay empty.

Routing margin
^^^^^^^^^^^^^^

The margin holds each stack port and the wire from it to the block's pin, both on the
pin's own layer and track. Its width is the largest sum, over the pin layers, of three
lengths:

.. table:: Margin from the pin layers' rules

   =====  ==========  ===============  ================  =======
   Layer  Port depth  Shortest wire    End-of-line       Sum
                      (minimum area)   keepout
   =====  ==========  ===============  ================  =======
   M5     84 nm       84 nm            25 nm             193 nm
   M6     70 nm       68 nm            50 nm             188 nm
   M7     70 nm       68 nm            50 nm             188 nm
   =====  ==========  ===============  ================  =======

The port is as deep as the block's pin, and the wire between them is at least a
minimum-area piece of its layer, so that extraction sees a real wire on every port net. The
keepout keeps the end of a port clear of other metal before the router joins it to its
pin. The blocks must also keep their pins on the stack's tracks, so the margin is a whole
number of the pin layers' common pitch (0.192 um, from 48 nm on M5 and 64 nm on M6 and
M7). M5 needs 193 nm, one nanometre over a single pitch, hence two pitches (0.384 um).
Nothing else lies in the margin. Every wire continues a pin's track, and the pins of one
edge are already spaced by the block (0.192 um on M6, at least 0.448 um on M5 and M7), so
the layers' spacing rules add nothing. The stage stops if the margin in the script is not
a multiple of the common pitch. A chip that needs a wider margin can set it there.

Ports
^^^^^

Each of the 1,245 stack ports is placed on the die edge that faces the pin of the
instance that its net reaches, with that pin's layer, width and depth and on that pin's
track. ``ahb_*`` and ``ahbn_*`` are on the north edge across from instance 0's north pins,
and ``ahbs_*`` on the south edge across from instance 2's south pins.

.. table:: Stack ports

   ======  =====  =====  ===============================
   Edge    Layer  Ports  Instances
   ======  =====  =====  ===============================
   west    M6     441    every instance, 147 each
   east    M6     492    every instance, 164 each
   north   M7     121    instance 0
   north   M5     35     instance 0
   south   M7     121    instance 2
   south   M5     35     instance 2
   ======  =====  =====  ===============================

Where a pin lies off the stack's tracks of its layer, the stage adds that instance's track
pattern to the layer and prints it. With the current abstract it adds two M6 patterns, for
instances 1 and 0 (44 and 24 nm above instance 2's). Every port then lies on its pin's own
track, and the router joins the two with one straight wire. With a block height that is
a whole number of M6 pitches, it adds none.

The stage stops if a port's pin is on a block edge inside the column, or if one of the
312 nets between two blocks does not join two pins of one layer and one x that meet at a
seam.

Supplies
^^^^^^^^

VDD and VSS are special nets on every block's supply pins. Over each full-height M9
strap of the block the stage draws one strap of the same width through all three blocks
and the margin, with a stack pin of the same box, so each supply has six pins from the
south edge of the die to the north edge.

Route
^^^^^

``flow/stack_route.tcl`` routes the port nets alone, globally and in detail, on the
blocks' pin layers (M5 to M7). The seam nets are held out of both routers as special nets
and need no wire, since their pins abut. After the route the stage stops if the router left
a marker, if a port net has no wire, or if the two pins of a seam net do not touch.

On the current abstract the router drew 476 um of wire (23 um on M5, 358 um on M6 and 94
um on M7) with no via and no marker, one straight 0.384 um wire for each of the 1,245
port nets, in 7 minutes on 4 threads (2.5 minutes of it in pin access).

A first version put each port on the stack's nearest M6 track instead of adding the upper
instances' patterns. Pin access then warned that the 622 west and east pins of instances 0
and 1 had no pin on the routing grid (``DRT-0418``), and the router drew 2,984 vias and
about 1,000 um of wire in jogs through M5 and M7. It still had 45 markers after 46
iterations and was stopped.

The stage then checks that every VDD and VSS shape is connected and that every supply pin
of the blocks is on its net, and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``.
No fill is inserted, because the stack has no cells.

The GDS is ORFS's ``do-gds`` merge with the stack's results folder, the abstract as the
only added LEF and the block's ``6_final.gds`` as the only stream file. The block's
stream already holds the standard cells, and the ``fakeram7_256x256`` cells stay empty,
as the platform allows.

Flat timing
-----------

``scripts/stack_flat_timing.sh NETLIST SPEF`` times the stack in OpenSTA twice at each
of the slow and fast corners. The flat run reads the block's final netlist once for all
three instances and its SPEF into each instance by ``-path``. The views run reads the
Liberty models. Both read ``constraints/dmap_stack_func.sdc`` with propagated clocks,
and the flat run adds each block's own crossing bounds (``dmap_crossings.sdc``, read in
each instance). The script reports the worst setup and hold slack at each group of
ports, through the seam nets, through the seam nets into a block, and over all paths. It
fails on a negative flat slack or on a run that stops.

Commands
--------

Type these from the repository root once the block's ``6_final`` files exist::

   make views
   make check-views
   make check-abstract
   make stack
   make check-stack-flat

On the global-route database ``make views`` took about a minute for the abstract and
SPEF and 3 minutes for each model, and ``make check-views`` about 8 minutes a corner.
The stack took about 8 minutes to the GDS on 4 threads, most of it in the router's pin
access and one pass of detailed routing, and flat timing about 7 minutes and 3.4 GB a
corner.

Results
-------

Seventh netlist
^^^^^^^^^^^^^^^

The views, the stack and flat timing were built again from the globally routed database
of the second layout (the frozen RTL, with the pass-through rule, ``runs/route_second.rst``),
with parasitics estimated from the global route. These figures are estimates and rest on
the typical-only SRAM view. The outline above is that of the frozen block.

.. table:: Worst slack of the stack in ps, seventh netlist, flat netlist against Liberty views

   ======  ==================  =======  =======  =======  =======
   Check   Paths               SS flat  SS view  FF flat  FF view
   ======  ==================  =======  =======  =======  =======
   setup   detector ports      8.6      -169.9   64.4     49.9
   setup   pilot ports         30.8     -279.9   180.3    -15.1
   setup   LLR ports           46.8     -191.3   238.3    93.0
   setup   north to south      -565.4   -559.5   -338.0   -333.6
   setup   bus resets          -375.7   -386.9   -133.7   -140.9
   hold    detector ports      9.3      -273.0   0.3      -177.3
   hold    pilot ports         19.0     -257.0   0.5      -173.8
   hold    LLR ports           31.9     -246.3   8.6      -166.8
   hold    north ports         41.2     -133.0   15.3     -90.7
   hold    through the seams   511.6    69.7     335.7    60.0
   hold    all paths           9.3      -273.0   0.3      -177.3
   ======  ==================  =======  =======  =======  =======

Against the sixth netlist the pass-through rule took 304 ps off the request's path from
north to south and 272 ps off ``rst_fab_n`` to ``ahbn_hresp``, but both still miss: the
stack's constraints leave 250 ps between the 1.1 ns input and 1.075 ns output budgets
for a path through three blocks. Flat hold at the stack's ports is positive at both
corners, and the views still miss it by about the blocks' clock insertion, for the
reason given below.

``scripts/check_views.sh`` on the same database at SS and TT (the FF corner was stopped
unfinished at the end of the session)::

   PASS views ss late: 1026 arcs within 3% or 10 ps, worst -2.6 ps at output_late {llr_data[124]} clk_core fall
   FAIL views ss early: 407 of 1026 arcs outside 3% or 10 ps, worst +178.5 ps at output_early det_ready clk_core fall
   PASS views tt late: 1026 arcs within 3% or 10 ps, worst -2.9 ps at output_late {llr_data[124]} clk_core fall
   FAIL views tt early: 325 of 1026 arcs outside 3% or 10 ps, worst +126.1 ps at output_early det_ready clk_core fall

``signoff run signoff/dmap_stack.toml --only routing,slack`` was run again on the new
stack with ``signoff`` 1.6d. Both checks still stop on a stack that has no routed net, so
the two 'tool:' rows stay in ``signoff/pending``.

Sixth netlist
^^^^^^^^^^^^^

The figures below come from the sixth netlist (RTL of commit 37de37a), whose die was
134.298 x 438.210 um.

.. note::

   The block's detailed route had not finished when these figures were taken. They come
   from the globally routed database ``5_1_grt.odb`` with parasitics estimated from the
   global route, and from a block GDS streamed from that database, which has no signal
   wires. All of them are estimates and rest on the typical-only SRAM view.

.. table:: Views against the block

   ======  ===============  =================  ================  ================
   Corner  Setup and hold,  Late delays,       Early delays,     Early delays,
           worst            worst              arcs outside      worst
   ======  ===============  =================  ================  ================
   SS      0.0 ps           2.5 ps             404 of 994        111.7 ps
   TT      0.0 ps           2.1 ps             329 of 994        78.9 ps
   FF      0.0 ps           2.2 ps             19 of 994         61.3 ps
   ======  ===============  =================  ================  ================

Every setup and hold time of the models equals the block's to 0.1 ps, and the latest
clock to output and the longest pass-through are within 2.5 ps, so the late side passes
at every corner. The early side fails. On every output the model gives the earliest path
the latest path's delay, which at SS puts it 18 ps late on average. The largest misses
are ``det_ready`` and ``pil_ready`` (about 100 ps at SS), where a short path from
``det_sop`` or the reset synchronizer meets a long one, and ``rst_fab_n`` to
``ahb_hreadyout`` and ``ahb_hresp`` (up to 24 ps). At FF the smaller delays bring all but
19 arcs inside 10 ps. Hold at the receivers of these outputs must therefore be judged by
flat timing.

The check was seen to fail on a bad input. In a copy of ``dmap_ss.lib`` whose setup time
of ``det_valid`` (rise) was raised by hand from -35.1 to 4.9 ps, the late side failed on
exactly that arc, by +40.0 ps.

The stack was built from the views of the same database. The floorplan checks passed,
the router added nothing, ``check_power_grid`` found every VDD and VSS shape connected,
and the merged GDS has the three blocks under the top cell ``dmap_stack`` with no
orphan or missing cell. On the views of the global route, the sign-off's layout checks were
run on it:

.. table:: Sign-off layout checks of the stack

   =========  ======  ===========================================================
   Check      Result  Items
   =========  ======  ===========================================================
   placement  pass    3 instances placed inside the die, no standard cell
   macros     pass    inside, on grid, no overlap, supplies, LEF, Liberty, RTL
   grid       pass    VDD and VSS fed and in one piece
   routing    error   0 of 1,557 signal nets open, 0 shorts, nothing outside the
                      die or above M7, but ``rules`` stops on a layout with no
                      routed net
   antenna    n/a     the kit has no antenna rules
   =========  ======  ===========================================================

The sign-off's timing stops for the same reason, since its extraction finds no routed
net. Until it can time a stack that is joined by abutment alone, the views run of the
flat timing script gives the stack's Liberty-based timing. The kit's DRC deck was not
run on the stack. On a flattened 10 um window around one seam it had not finished after
30 minutes on two threads, and it was stopped.

Flat timing was run on three copies of the global-route netlist with its estimated
SPEF, in mode ``func``. The flat run at FF was made before the blocks' crossing bounds
were added to the script, so its figure over all paths holds crossing paths and is left
out. A later run with ``seams_inside`` was stopped to spare memory for the block's
route, so that figure is missing too.

.. table:: Worst slack of the stack in ps, flat netlist against Liberty views

   ======  ==================  =======  =======  =======  =======
   Check   Paths               SS flat  SS view  FF flat  FF view
   ======  ==================  =======  =======  =======  =======
   setup   detector ports      -8.0     -144.7   51.8     37.4
   setup   pilot ports         13.9     -274.4   178.5    -12.9
   setup   LLR ports           -35.8    -152.6   192.4    105.7
   setup   north to south      -869.2   -858.7   -650.3   -644.8
   setup   bus resets          -647.6   -655.9   -364.6   -371.4
   hold    detector ports      3.5      -281.3   -3.8     -185.2
   hold    pilot ports         4.7      -275.3   -9.2     -187.9
   hold    LLR ports           8.7      -271.9   -4.3     -185.1
   hold    north ports         24.2     -124.1   10.2     -87.6
   hold    through the seams   523.0    105.9    413.7    91.1
   hold    all paths           3.5      -281.3   --       -187.9
   ======  ==================  =======  =======  =======  =======

Three findings follow from the table.

- With the views, every west and east port misses by about the blocks' clock insertion
  (SS hold -281 ps at the detector ports, where the flat netlist has +3.5 ps). The
  constraints count the port budgets from the mean arrival at the registers. A netlist
  of views has no registers, so the budgets count from the stack's clock pins, while
  the views' hold and clock to output include the ``clk_core`` insertion of 279 to
  391 ps at SS.
- The request crosses all three blocks from the north pins to the south pins, at about
  250 to 340 ps a block, between a 1.1 ns input budget and a 1.075 ns output budget. That
  misses by 869 ps at SS in both runs, and it is the whole worst setup path through the
  seams.
- ``rst_fab_n`` of instance 2 reaches ``ahbn_hresp[1]`` through its own ``ahb_hresp``
  gate and two pass-throughs. Between the 1.1 ns budgets at both ends that misses by
  656 ps at SS (views run).

The script fails on this database, as the flat slack is negative.

What was not run
^^^^^^^^^^^^^^^^

- Nothing here has run on the routed block. The views, the stack and both checks must be
  rebuilt from ``6_final.odb`` with extracted parasitics.
- The nets ``scan_en_leaf_*`` and ``scan_en_branch_*`` of the global-route database share
  their names with buffers, so the SPEF reader could not annotate them. The final
  database renames them.
- DRC and LVS of the stack GDS are left to the sign-off.

The stack on the routed block
-----------------------------

The views were written again from the routed block (``runs/route_second.rst``), and the
stack rebuilt from them, with the terminal check in place of the router. Flat timing
(``scripts/stack_flat_timing.sh``) ran on three copies of the routed netlist with the
SPEF that the views step extracted, in mode ``func``. Paths through the macros rest on
their typical view, so every figure here is an estimate.

.. table:: Worst slack of the stack in ps on the routed block, flat netlist against Liberty views

   ======  ==================  =======  =======  =======  =======
   Check   Paths               SS flat  SS view  FF flat  FF view
   ======  ==================  =======  =======  =======  =======
   setup   detector ports      -51.7    -205.6   64.2     52.6
   setup   pilot ports         12.9     -311.4   171.0    -33.0
   setup   LLR ports           31.3     -214.0   227.9    81.7
   setup   north to south      -767.5   -759.6   -550.9   -544.4
   setup   bus resets          -470.5   -483.0   -249.2   -258.4
   hold    detector ports      32.0     -259.7   7.5      -173.0
   hold    pilot ports         14.3     -265.9   0.4      -176.4
   hold    LLR ports           36.7     -237.9   12.8     -161.0
   hold    north ports         42.2     -131.6   16.8     -90.2
   hold    through the seams   538.1    102.2    370.0    81.5
   hold    all paths           8.0      -274.3   -11.2    -176.4
   ======  ==================  =======  =======  =======  =======

The request from the north to the south edge now misses by 767.5 ps at SS (565.4 ps on the
seventh netlist's global route), since each block's pass-through takes about 340 ps once
routed at default width. The flat hold over all paths at FF (-11.2 ps) is the block's
own hold miss at FF, which ``signoff`` reports on the block alone (-19.1 ps). The view
check on the routed block holds every late arc within 2.3 ps (SS), 2.6 ps (TT) and
3.1 ps (FF), and leaves 405 (SS), 323 (TT) and 98 (FF) early arcs outside 3% or 10 ps,
the worst ``det_ready`` at +195.0 ps (SS).

A full run of ``signoff run signoff/dmap_stack.toml --record`` on this stack (``signoff``
1.6d, 8 cores, 1 h 20 min, the block's layout of ``runs/route_second.rst``) ended SIGNOFF
FAIL and wrote the stack's rows of ``runs/signoff.csv``. ``drc`` passes on 370 windows of
the stack's GDS, the seams included (3,818 s), as do ``lvs``, ``lock``, ``placement``,
``grid``, ``structure``, ``equiv``, ``macros``, ``crossings``, ``design``, ``bench``,
``gatesim`` and ``coverage``. ``levels`` fails because the block's own run fails.
``mutants`` stopped with an error in this run: the check's RTL read of the stack crashed
inside Yosys (``Yosys cannot read the RTL``). The same read script, run by hand four
times, ended once cleanly, once with "double free or corruption" (exit 134), once with a
segmentation fault (exit 139) and once cleanly again, while the script split in two
after ``read_slang`` (through an RTLIL file) passed three times out of three. The check
run again alone (``--only mutants``, 17 min) got through and fails as before: the stack's
bench runs caught 25 of 30 mutants drawn over all modules (85% needed) and 14 of 20 in
control logic. The survivors lie in the blocks' sequencer (the reset value of
``issue_valid``, a carry bit of the wrap-tone adder, ``advance``), ``readout_idle``, the
RU table's step, the input unit's range select and the deparser's control
(``held_valid``, ``packet_begins``, ``run_beat``, the dimension reset). The stack's testbench has since gained four runs aimed at these
(``doc/stack_bench.rst``), and the check run alone on them catches 29 of 30 and 20 of 20.

With the routing margin and routed ports (``runs/stack_routed.rst``), ``signoff`` extracts
the 1,245 port nets, and its ``routing``, ``clocks``, ``sdc``, ``constrained``, ``corners`` and
``exceptions`` checks pass. ``parasitics`` fails on the 312 seam nets, which have no wire of
the stack's own. ``slack`` fails by -483.2 ps (setup, SS) and -283.9 ps (hold, SS),
``electrical`` on ``port_buffers`` alone, and ``power`` reads 0 mW, because the blocks'
views carry no power, so ``ir`` cannot run. The ``rtl`` read passes once the kit's clock gate
is a macro of the stack with its model and Liberty. Each open item stands in
``signoff/pending``.
