Montargis-DMAP target checks
============================

Three dmap blocks abut in one column, and the AHB-Lite bus passes through each of them
from the north edge to the south edge. The stack works only if every block meets four
targets that the ``signoff`` command does not measure: the pass-through delay, the
clk_core insertion delay and skew, the share of SLVT cells and a pin order that lines up
across the seams. The project's own scripts measure them on a database of the flow. The
starting utilization, also outside ``signoff``, is held by ``scripts/check_floorplan.tcl``.

Each script prints one ``PASS`` or ``FAIL`` line for each rule and exits with a non-zero
status on any ``FAIL``. A script that cannot run (a missing file, a SPEF that leaves
nets out, a report that it cannot read) stops with an error and a non-zero status, so it
never passes by default.

Running the checks
------------------

You run every check on one database from the project's root::

   scripts/run_checks.sh build/flow/dmap/results/4_1_cts.odb

The script starts five sessions of one thread each, writes their logs to
``build/checks`` and prints every verdict at the end. It takes about two minutes. The
timing checks run inside the ORFS ``run`` target, so the platform's variables are set as
in the flow stages, and ``flow/load.tcl`` reads the libraries. The variables below are
optional.

.. table:: Inputs

   ====================  =================================================================
   Variable              Meaning
   ====================  =================================================================
   ``CHECK_SPEF_SLOW``   SPEF of the database at the slow corner
   ``CHECK_SPEF_FAST``   SPEF of the database at the fast corner
   ``CHECK_ESTIMATE``    ``global_route`` makes the pass-through check estimate its
                         wires from a global route (about five minutes) when no SPEF
                         is given
   ``CHECK_FLOORPLAN``   floorplan database for ``check_floorplan.tcl``, by default
                         ``build/flow/dmap/results/2_1_floorplan.odb``
   ``CHECK_SETTINGS``    flow settings for ``check_floorplan.tcl``, by default
                         ``flow/config.mk``
   ``CHECK_PIN_ORDER``   pin order file, by default ``flow/pin_order.cfg``
   ====================  =================================================================

Without a SPEF the timing checks estimate the parasitics from the placement with the
platform's average wire resistance and capacitance, and say so in their output. Such
figures are estimates. The sign-off figures need the SPEF that ``signoff`` extracts from
the routed block.

You can also run one script alone. The two timing scripts need the ORFS variables, so
they go through the ``run`` target in the same way as the flow stages::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/checks/orfs \
     DMAP_ROOT=$PWD DMAP_RESULTS=$PWD/build/checks/results DMAP_REPORTS=$PWD/build/checks/reports \
     NUM_CORES=1 run RUN_SCRIPT=$PWD/scripts/check_clock_tree.tcl \
     CHECK_DB=$PWD/build/flow/dmap/results/4_1_cts.odb CHECK_CORNER=fast

The other two read the database alone::

   CHECK_DB=build/flow/dmap/results/3_4_place_dp.odb openroad -no_init -exit scripts/check_vt.tcl
   CHECK_DB=build/flow/dmap/results/3_4_place_dp.odb CHECK_FLOORPLAN=build/flow/dmap/results/2_1_floorplan.odb \
     CHECK_SETTINGS=flow/config.mk openroad -no_init -exit scripts/check_pins.tcl

Pass-through delay
------------------

``scripts/check_passthrough.tcl`` loads the slow corner alone and reads
``dmap_clocks.sdc`` and ``dmap_modes.sdc`` in the functional mode. That gives the 5%
derates on cells and nets, the ``BUFx2_ASAP7_75t_L`` driver on every input and the 5 fF
load on every output. The pass-through inputs and outputs then get an input and output
delay of zero, so the arrival at each output is its delay pin to pin. The driver's own
delay into the input pin is counted, as in the port budgets.

The script first finds the arcs in the timing graph and checks that each pass-through
output is reached from its own input and from nothing else.

.. table:: Pass-through arcs

   ==============================================  ==============================  =====
   Output                                          Input                           Arcs
   ==============================================  ==============================  =====
   ``ahbs_haddr``, ``htrans``, ``hwrite``,         ``ahb_*`` of the same name      51
   ``hsize``, ``hwdata``, ``hready``
   ``ahbs_hsel[k]``, k = 0 and 1                   ``ahbn_hsel[k]``                2
   ``ahbn_hrdata[j]``, ``ahbn_hreadyout[k]``,      ``ahbs_*`` of the same index    68
   ``ahbn_hresp[k]``
   ``ahbs_hsel[2]``                                none, tied low                  0
   ==============================================  ==============================  =====

Every arc must take at most 250 ps. The script lists the five slowest arcs and reports
the slowest path in full.

Clock tree
----------

``scripts/check_clock_tree.tcl`` takes one corner (``CHECK_CORNER`` is ``slow`` or
``fast``) and loads that corner alone, because with both corners in one session the
timer mixes their clock latencies. It reads ``dmap_func.sdc`` and propagates the clocks.
The sinks of clk_core are the clock pins of every register that it clocks, behind the
clock gates too, and the clock pins of the eight ``fakeram7_256x256`` macros. The clock
gates themselves are not sinks.

For each sink the script takes the early and late arrival of the active clock edge,
counted from the ``clk_core`` port pin, and their mean. The late arrival includes the 5%
derate.

.. table:: Clock tree rules

   =========================  ========================================================
   Rule                       Limit
   =========================  ========================================================
   ``clk_core_sinks_CORNER``  every sink has an arrival, and the eight macro clock
                              pins are among the sinks
   ``clk_core_insertion_*``   greatest late insertion at most 350 ps
   ``clk_core_skew_*``        greatest mean insertion less the least, at most 80 ps
   =========================  ========================================================

Skew is taken on the mean insertion, because the derate on a branch that two sinks
share is removed by path pessimism removal in timing and is no imbalance of the tree.
The macro clock pins are listed with their own arrivals and their offset from the
registers' mean. clk_fab is reported for information only.

Threshold voltage
-----------------

``scripts/check_vt.tcl`` counts the standard cells of the netlist by the suffix of their
master (``_L``, ``_R`` and ``_SL`` for LVT, RVT and SLVT). Logic, buffers, clock-tree
and hold cells and tie cells are counted. Taps, fill and decap cells (LEF class
``CORE WELLTAP`` and ``CORE SPACER``) and the macros are not, so the share does not drop
when filler is added. SLVT must be at most 32% of the count. The share by area is
printed for information. A counted cell without one of the three suffixes fails the
check.

Pin order
---------

``scripts/check_pins.tcl`` runs ``scripts/check_floorplan.tcl`` and takes its
``pin_sides`` verdict, which holds every pin to its edge and layer class and every
north and south pair to exactly the same x. The other verdicts of that script are not
judged here. It then adds the rules below.

.. table:: Pin order rules

   =======================  ===============================================================
   Rule                     Requirement
   =======================  ===============================================================
   ``pin_order_ports``      every signal port of the database is in ``flow/pin_order.cfg``
                            exactly once, and every line names a port
   ``pin_order_sides``      every pin is on the edge and layer that its line names
   ``pin_order_places``     every pin centre is within one track pitch of the anchor and
                            offset of its line
   ``slot_shift``           every pass-through output is joined to its input through
                            buffers alone with no net inversion. The request goes straight
                            down, south slot k is joined to north slot k + 1, slot 2 drives
                            ``ahbs_hsel[2]`` from a tie-low cell and leaves its response
                            inputs unread
   =======================  ===============================================================

Slot 0 of the north edge is the block's own (``ahb_hsel``, ``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp``) and slots 1 and 2 are ``ahbn_*``. South slot k is
``ahbs_*[k]``. With ``pin_sides`` placing south slot k under north slot k, the
``slot_shift`` rule proves that each response climbs one slot on its way through, so
three blocks abut without a channel.

Starting utilization
--------------------

The ``utilization`` rule of ``scripts/check_floorplan.tcl`` divides the cell area of the
floorplan database by the core area outside the macro columns and their keep-outs of the
placed database, and fails when the result is more than 2 points from the
``DMAP_UTILIZATION`` of the settings file. Run it with ``make check-floorplan``.

Results
-------

The databases are those of the flow at placement (``3_4_place_dp.odb``) and after the
clock tree (``4_1_cts.odb``). Parasitics are estimated from the placement, so every
timing figure is an estimate.

.. table:: Results

   =======================  ==================  ===================================  ==========
   Check                    Database            Figure                               Verdict
   =======================  ==================  ===================================  ==========
   Pass-through, slow       3_4_place_dp        121 arcs, 364.2 to 478.9 ps          FAIL
   Pass-through, slow       4_1_cts             121 arcs, 364.6 to 481.6 ps          FAIL
   Insertion, slow          4_1_cts             late 371.3 to 475.8 ps               FAIL
   Skew, slow               4_1_cts             100.5 ps                             FAIL
   Insertion, fast          4_1_cts             late 217.8 to 294.6 ps               PASS
   Skew, fast               4_1_cts             73.1 ps                              PASS
   SLVT share               3_4_place_dp        27.40% of 133,138 cells              PASS
   SLVT share               4_1_cts             27.22% of 134,039 cells              PASS
   Pin order, all rules     3_4_place_dp        623 ports, 121 pass-throughs         PASS
   Utilization              3_4_place_dp        51.9% against 52%                    PASS
   =======================  ==================  ===================================  ==========

The five slowest pass-through arcs at placement are the request bits below. Each runs
from a pin over buffer A at the north edge to the same x at the south edge, about
440 um, through four SLVT buffers. A global-route estimate
(``CHECK_ESTIMATE=global_route``) puts the slowest arc at 421.0 ps.

.. table:: Slowest pass-through arcs at placement

   ================  =================  ========
   From              To                 Delay
   ================  =================  ========
   ahb_haddr[3]      ahbs_haddr[3]      478.9 ps
   ahb_hwdata[19]    ahbs_hwdata[19]    454.3 ps
   ahb_htrans[0]     ahbs_htrans[0]     451.3 ps
   ahb_hwdata[18]    ahbs_hwdata[18]    437.5 ps
   ahb_hwdata[26]    ahbs_hwdata[26]    435.9 ps
   ================  =================  ========

The macro clock pins arrive 19.1 ps before to 7.5 ps after the registers' mean of
403.6 ps at the slow corner, and 30.5 to 15.0 ps before the mean of 241.4 ps at the fast
corner. clk_fab has 1,722 sinks with 22.2 ps of skew at the slow corner.

Failing inputs
--------------

Every rule was seen to fail once on the input named below. The changed databases are
copies of the flow's own, made with odb commands in a scratch session.

.. table:: Inputs that fail

   ======================  ===================================================================
   Script                  Input
   ======================  ===================================================================
   check_passthrough.tcl   ``3_4_place_dp.odb`` as built, and a copy with the nets of the
                           ports ``ahbs_hsel[0]`` and ``ahbs_hsel[1]`` exchanged
                           (``dbBTerm disconnect`` and ``connect``)
   check_clock_tree.tcl    ``3_4_place_dp.odb``, which has no clock tree, and a copy of
                           ``4_1_cts.odb`` with the clock pin of ``u_bank_a0`` disconnected
   check_vt.tcl            a copy with every RVT cell swapped for its SLVT twin
                           (``dbInst swapMaster``)
   check_pins.tcl          the copy with the exchanged select nets, with a pin order that
                           lacks ``ahb_hsel``, names M5 for ``llr_valid`` and moves
                           ``llr_ready`` by 1 um
   check_floorplan.tcl     ``flow/config.mk`` with ``DMAP_UTILIZATION = 60``
   ======================  ===================================================================

The pass-through check on the copy with the exchanged select nets::

   FAIL passthrough_arcs: 2 problems, first: ahbs_hsel[0] is reached from {ahbn_hsel[1]}, not from ahbn_hsel[0] alone; ahbs_hsel[1] is reached from {ahbn_hsel[0]}, not from ahbn_hsel[1] alone
   FAIL passthrough_delay: 119 problems, first: ahbs_hrdata[0] to ahbn_hrdata[0] takes 399.3 ps; ...

The clock tree check on the placed database, whose clock nets are still unbuffered, and
on the tree with one macro clock pin disconnected::

   PASS clk_core_sinks_slow (14071 sinks with a propagated arrival, the eight macros among them)
   FAIL clk_core_insertion_slow: 1 problems, first: late insertion 30951.1 ps at u_readout/u_tone_buffer/u_bank_b0/u_ram/clk
   FAIL clk_core_skew_slow: 1 problems, first: skew 16001.8 ps between u_input/rot_q[16]$_DFF_P_/CLK (10985.6 ps) and u_readout/u_tone_buffer/u_bank_b0/u_ram/clk (26987.4 ps)

   FAIL clk_core_sinks_slow: 1 problems, first: clk_core reaches 7 fakeram7_256x256 clock pins, not 8

The threshold voltage check on the copy with SLVT in place of RVT::

   SLVT      110332   82.87%      10502.7   62.04%
   FAIL slvt_share: 1 problems, first: SLVT is 82.87% of 133138 cells

The pin order check on the copy with the exchanged select nets and the changed pin
order. Note that ``pin_sides`` passes, because the pins themselves did not move::

   PASS pin_sides (623 ports, 156 matched north-south pairs) (from check_floorplan.tcl)
   FAIL pin_order_ports: 1 problems, first: port ahb_hsel is missing from the pin order
   FAIL pin_order_sides: 1 problems, first: llr_valid is on M6, not M5
   FAIL pin_order_places: 1 problems, first: llr_ready at 217.488 um, 0.985 um from its place in the pin order
   FAIL slot_shift: 2 problems, first: ahbs_hsel[0] (slot 0) is joined to ahbn_hsel[1], not to slot 1; ahbs_hsel[1] (slot 1) is joined to ahbn_hsel[0], not to slot 2

The floorplan check with a utilization setting of 60%::

   FAIL utilization: 1 problems, first: starting utilization 51.9% is more than 2 points from 60%

A SPEF that leaves nets out stops the timing scripts before they measure anything. A
SPEF written by ``estimate_parasitics -spef_file`` for ``4_1_cts.odb`` gave::

   Error: check_passthrough.tcl, 67 passthrough: build/scratch/estimate_slow.spef leaves 141 drivers unannotated and 510 partly annotated

The SPEF that ``signoff`` extracts from the routed block leaves 142 drivers without
parasitics: the 34 unread pass-through inputs and the outputs of the tree's dummy clock
loads, none of which reaches a load. ``scripts/annotation.tcl`` leaves such drivers out
of the count and stops on any other. With the 32 nets of ``ahb_hwdata`` cut out of that
SPEF::

   passthrough: 142 unannotated drivers reach no load and are not counted
   Error: check_passthrough.tcl, 63 passthrough: build/scratch/SS_cut.spef leaves 32 drivers unannotated and 0 partly annotated

Routed block before its final stage
-----------------------------------

Four scripts read a routed database without waiting for the final stage or ``signoff``.
``scripts/extract_routed.sh DATABASE SPEF`` extracts it with the kit's rules.
``scripts/routed_timing.sh DATABASE SPEF`` times it on that SPEF in modes ``func`` and
``shift`` at SS, TT and FF, one session each, because a session keeps every constraint that
it has read, and prints each session's worst setup, worst hold and TNS. It stops on a
driver that the SPEF leaves out, as the timing scripts above do. ``python3
scripts/passthrough_coupling.py SPEF`` splits the capacitance of the pass-through nets
(those with a ``*_repeater*`` cell) into ground, coupling to other through nets and
coupling to the rest, and lists the worst nets with their resistance. It fails when no
net matches, when the SPEF lacks its units, or when a coupling line has neither or both
ends on the net. ``python3 scripts/passthrough_lanes.py DEF --spef SPEF`` finds where the
through wires of a routed DEF run beside other wires, by layer, neighbour, distance in
pitches and region, sorts each through net's length into its lane, the other column
tracks, the runs over the macros and the lower layers, and fits the extracted coupling to
the facing run. It fails on a line of the NETS section that it cannot parse and when no
net joins a repeater. These print figures and have no limit of their own.

What is not checked
-------------------

The timing scripts have read the SPEF that ``signoff`` extracted from the routed second
and third layouts (``runs/route_second.rst``, ``runs/route_third.rst``); figures from
earlier databases rest on placement or global-route estimates. No database meets the
pass-through limit, so ``passthrough_delay`` has been seen to fail but not to pass. The
slow corner's insertion and skew failed on the second layout and passed on the third. The
``utilization`` rule compares the database with the settings file, so a floorplan sized
for another ``DMAP_UTILIZATION`` with the setting changed to match would pass it.
