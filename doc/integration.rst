Chip integration
================

``dmap`` is the receive soft demapper and stream deparser of one radio of the access
point, hardened as an ASAP7 macro of 134.568 x 439.040 um with eight
``fakeram7_256x256`` macros. It takes two tones a cycle from the MIMO detector on its
west edge and sends 24 six-bit LLRs a cycle to the LDPC decoders on its east edge, both
on clk_core at 1.12 GHz, and it is configured over 32-bit AHB-Lite on clk_fab at
400 MHz. Three instances, one per radio, abut north to south with no channel in one
column (``dmap_stack``) between the detector and the decoders. The AHB-Lite bus enters
at the column's north edge and passes through each block to the one below it.

The block is signed off: the sign-off run of its current layout, the seventh of the block
(``runs/route_seventh.rst``), which the flow makes from a clean checkout and whose files
``make handoff`` writes, passes every check. The column is not: its run stays open on the
stack-level items that the tool cannot judge on hardened blocks (seam nets without wires,
timing through view-referenced ports, block pins read as logic), for which the flat timing
of the column stands in. The summary of estimates below gives the seventh layout's
figures. Unless the text names another run, every other measured figure in this guide
comes from the sixth layout of the block (``runs/route_sixth.rst``, a netlist synthesized
from commit 4c0a8ae, which ``signoff``'s rtl check proved equal to the current RTL, its
final database after the seam and input-hold stages of ``runs/marker_route.rst``), and from
the column that ``make stack`` built on its views; those figures were not measured again on
the seventh layout. Where no figure of the sixth layout exists, the text gives an earlier
layout's figure and names its layout and run.

Hand-off files
--------------

``make handoff`` builds the block to GDS and its views, and copies them into
``build/handoff``.

.. table:: Files in ``build/handoff``

   ======================  =============================================================
   File                    Contents
   ======================  =============================================================
   ``dmap.gds``            Layout of the block, filled. The eight ``fakeram7_256x256``
                           cells are empty, as the platform allows, since the kit has no
                           layout for them.
   ``dmap.lef``            Abstract: size, 623 signal pins, VDD and VSS on M9,
                           obstructions on M1 to M9. Each pin carries its own wire, and
                           the metal near a pin is drawn exactly, so that a router can
                           reach the pin (``runs/abstract_pins.rst``).
   ``dmap_ss.lib``         Timing model at SS (0.63 V, 100 C)
   ``dmap_tt.lib``         Timing model at TT
   ``dmap_ff.lib``         Timing model at FF
   ``dmap.v``              Final netlist, with the scan chains stitched
   ``dmap.spef``           Parasitics of the block, one set for every corner, since the
                           kit has one RC corner
   ``dmap_func.sdc``       Constraints of mode ``func`` for the routed block, in one
                           file that reads no other
   ``dmap_shift.sdc``      Constraints of mode ``shift``, likewise
   ``dmap_pin_order.cfg``  Pin order (``flow/pin_order.cfg``)
   ``dmap_pins.txt``       Every signal pin with its edge, layer, track index and
                           position along the edge, and what it faces: the pin of the
                           block above or below that it abuts, or the interface on
                           the west and east edges (``flow/pin_table.py``)
   ``dmap_stack.gds``      Layout of the column, the three blocks under the top cell
                           ``dmap_stack`` (``make stack``)
   ``constraints/*.sdc``   The sources of the constraints: ``dmap_func.sdc`` and
                           ``dmap_shift.sdc`` for the two modes, the files that both
                           read, and ``dmap_views.sdc``, from which the models were
                           written
   ======================  =============================================================

The column is built by ``make stack`` and ``make stack-synth`` into
``build/stack/results``, and ``make handoff`` copies its GDS (the three blocks under the
top cell ``dmap_stack``) as ``dmap_stack.gds``. Take its DEF and netlist from there, and its constraints from ``constraints/dmap_stack_func.sdc`` and
``constraints/dmap_stack_shift.sdc``.

Time the block with ``dmap_func.sdc`` and ``dmap_shift.sdc`` from the top of
``build/handoff``. The sources in ``constraints/`` count every port budget from the mean
arrival of the clock at the block's registers, through a procedure of the sign-off tool
that they read by its absolute path. The views stage reads them on the routed block at
SS with propagated clocks and writes them out with OpenSTA's ``write_sdc``. Each port
delay then names the clock pin of the register nearest that mean as its reference pin,
so your timer adds that register's clock latency at every corner, and the files need
neither the procedure nor any other file. Read them with ``dmap.v`` and ``dmap.spef``.
On the sixth layout each file gives the worst setup and hold slack of every path group
at SS within 0.1 ps of its sources (5 groups in ``func``, 7 in ``shift``), and neither
file names another file or the procedure (``scripts/check_sdc.sh``, which the views stage
runs). Note that the register is chosen at SS, and at TT and FF the sources may choose
another register near the mean. On the second layout, at TT the written ``func`` file
gave every clock group the slack of its sources, and the paths under ``set_max_delay``
2.1 ps more.

The timing models hold no derate and no clock uncertainty, so you apply both. Each clock
to output and combinational arc has a late table, from the latest path, and early tables,
from the earliest, so the models serve setup and hold at the receivers of the block's
outputs alike. Each table point is the block's arrival timed on its extraction at that
index less the output pin's capacitance, since the pass-through's last nets carry enough
resistance (up to 2.5 ps/fF) that the outside load matters. On the third layout both sides
of every arc lie within 0.5 ps (SS), 0.3 ps (TT) and 0.2 ps (FF) of the block's own timing
at 5 fF (``runs/views_load.rst``); a check at 5 fF compares one point of each table. On
the sixth layout the views stage wrote the abstract, the extraction and the models of all
three corners. Flat timing with ``dmap.v`` and ``dmap.spef``
(``scripts/stack_flat_timing.sh`` for the column) remains the reference for paths inside
the block.

Placement and pins
------------------

In the column, ``u_dmap_0`` is placed at the north (y = 878.464 um), ``u_dmap_1`` in
the middle (y = 439.424 um) and ``u_dmap_2`` at the south (y = 0.384 um), all at
x = 0.384 um in orientation R0 (``N`` in the DEF). The blocks lie inside a routing margin
of 0.384 um on every side, which holds the column's ports, so the column measures
135.336 x 1317.888 um. Place the column as one piece. The AHB-Lite nets cross the seams
by abutment and the supply straps join there, so no instance may be moved or turned
against the others.

The floorplan rounds the block's height up to a whole number of 64 nm M6 track pitches
(439.040 um is 6,860 pitches). When instance 2 is placed on your M6 tracks, the west and
east pins of every instance lie on track. The second layout's height of 439.020 um was not
such a multiple and left the pins of instances 1 and 0 44 and 24 nm off track.

Pin order
^^^^^^^^^

``flow/pin_order.py`` writes the pin order. Each line gives a port's edge, layer, anchor
(the south or west end, the middle or the north or east end of the edge) and offset, and
the floorplan places the pin on the nearest track. Within a group, bits count up away
from ``clk_core`` on the west edge, from south to north on the east edge and from west
to east on the north and south edges. The positions below are those of the sixth
layout's pin table (``dmap_pins.txt``), rounded to 0.1 um.

.. table:: Pins of the block

   =====  =====  ====  ========  ========================================================  ================
   Edge   Layer  Pins  Pitch     Groups, from south to north or from west to east          Position (um)
   =====  =====  ====  ========  ========================================================  ================
   west   M6     18    0.192 um  ``scan_out``, ``scan_in``, ``scan_mode``, ``scan_en``     y 202.3 to 205.5
   west   M6     1     --        ``rst_core_n``                                            y 207.6
   west   M6     49    0.192 um  detector lane 0 (``det_stream[0]``, ``det_tone``,         y 209.7 to 219.0
                                 ``det_weight``, ``det_q``, ``det_i``), ``det_eos``,
                                 ``det_sop``, ``det_ready``, ``det_valid``
   west   M6     1     --        ``clk_core``, at the middle of the edge                   y 219.5
   west   M6     76    0.192 um  detector lane 1 (``det_i``, ``det_q``, ``det_weight``,    y 220.1 to 234.5
                                 ``det_tone``, ``det_stream[1]``), ``pil_phase``,
                                 ``pil_slope``, ``pil_first``, ``pil_valid``,
                                 ``pil_ready``
   west   M6     2     0.576 um  ``rst_fab_n``, ``clk_fab`` (12 um below the north         y 426.4, 427.0
                                 edge)
   east   M6     164   0.192 um  ``llr_data`` bits 0 to 71 (LLRs 0 to 11), ``llr_valid``,  y 203.9 to 235.2
                                 ``llr_ready``, ``llr_count``, ``llr_ru``,
                                 ``llr_cw_end``, ``llr_cw_pos``, ``llr_first``,
                                 ``llr_ru_last``, ``llr_sym_last``, ``llr_data`` bits 72
                                 to 143 (LLRs 12 to 23)
   north  M7     51    0.512 um  request: ``ahb_hready``, ``ahb_htrans``,                  x 4.0 to 29.6
                                 ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``,
                                 ``ahb_hwdata``
   north  M5     35    0.48 um   slot 0: ``ahb_hsel``, ``ahb_hreadyout``,                  x 59.1 to 75.5
                                 ``ahb_hresp``, ``ahb_hrdata``
   north  M7     70    0.448 um  slot 1 (``ahbn_hsel[0]``, ``ahbn_hreadyout[0]``,          x 100.7 to 131.6
                                 ``ahbn_hresp[0]``, ``ahbn_hrdata`` bits 0 to 31), then
                                 slot 2 (bit 1 of each control, ``ahbn_hrdata`` bits
                                 32 to 63)
   south  M7     51    0.512 um  ``ahbs_*`` request, under the north request               x 4.0 to 29.6
   south  M5     35    0.48 um   ``ahbs_*`` slot 0, under north slot 0                     x 59.1 to 75.5
   south  M7     70    0.448 um  ``ahbs_*`` slots 1 and 2, under north slots 1 and 2       x 100.7 to 131.6
   =====  =====  ====  ========  ========================================================  ================

The pitch is three M6 tracks on the long edges, eight and seven M7 tracks and ten M5
tracks on the short ones. Each north pin lies at the x of the south pin that it meets
in the block above, so the pins of two abutted blocks touch.

The requirements ask for the west and east orders to be written from the detector's and
the decoders' pitch, but they give no figure for either, and no document of the project
holds one. The orders therefore follow the block's data path. The detector's two lanes
sit on either side of ``clk_core``, each lane one group of I, Q, weight, tone index and
stream, with the pilot tracker's ports above lane 1. The LLR bus is one group in LLR
order, with LLRs 0 to 11 (``llr_data[71:0]``) below the handshake and flags and LLRs 12
to 23 above them. If the detector's or the decoders' pins come at another pitch or in
another order, the wires between them and the column fan in or out, and the port budgets
below must still hold over those wires.

AHB-Lite slots
^^^^^^^^^^^^^^

Each block takes the request and its own slot 0 at its north edge and passes the request
straight down. North slot ``k + 1`` leaves the south edge as slot ``k`` (``k`` = 0 and
1), and the response of south slot ``k`` returns to the north edge as slot ``k + 1``.
The block ties its south slot 2 select low and does not read the response of south
slot 2. Each instance is therefore slot 0 of its own north edge, and you find the three
slots side by side at the column's north edge.

.. table:: Slots at the column's north edge

   ====  ========  ================  ================================================
   Slot  Instance  Select            Response
   ====  ========  ================  ================================================
   0     u_dmap_0  ``ahb_hsel``      ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
   1     u_dmap_1  ``ahbn_hsel[0]``  ``ahbn_hrdata[31:0]``, ``ahbn_hreadyout[0]``,
                                     ``ahbn_hresp[0]``
   2     u_dmap_2  ``ahbn_hsel[1]``  ``ahbn_hrdata[63:32]``, ``ahbn_hreadyout[1]``,
                                     ``ahbn_hresp[1]``
   ====  ========  ================  ================================================

Your interconnect drives the request, the three selects and the bus's HREADY
(``ahb_hready``) at the column's north edge and multiplexes the three responses. Every
instance decodes ``ahb_haddr[11:0]`` alone, so give each slot its own 4 KB region. The
registers are listed in the interface description (Montargis-DMAP interface, Registers).

At the column's south end you must tie the 102 response inputs of ``u_dmap_2`` low:
``ahbs_hrdata[95:0]``, ``ahbs_hreadyout[2:0]`` and ``ahbs_hresp[2:0]``. None of them
reaches the column's north edge, but slots 0 and 1 drive buffers inside the block, and
the column's constraints hold all of them at 0. Leave the 54 south outputs open
(``ahbs_haddr``, ``ahbs_htrans``, ``ahbs_hwrite``, ``ahbs_hsize``, ``ahbs_hwdata``,
``ahbs_hready`` and ``ahbs_hsel``). In a column of three every south select is constant
0. The seams between the blocks need nothing from you.

Clocks
------

.. table:: Clocks of each instance

   ========  ==============================  =========  ===========  ===========================
   Clock     Period in ``func``              In         Uncertainty  Pin
                                             ``shift``  setup, hold
   ========  ==============================  =========  ===========  ===========================
   clk_core  892.857 ps (1.12 GHz)           10 ns      27 ps, 8 ps  west edge, middle (y 219.5)
   clk_fab   2.5 ns (400 MHz), asynchronous  10 ns      75 ps, 8 ps  west edge, 12 um below the
             to clk_core                                             north edge (y 427.0)
   ========  ==============================  =========  ===========  ===========================

Each instance has its own clock pins (``clk_core_0`` to ``clk_core_2`` and
``clk_fab_0`` to ``clk_fab_2`` in the column). The column's constraints define one
clk_core on the three clk_core pins and one clk_fab on the three clk_fab pins, so each
clock must reach all three instances from one source. Every path between the two clocks
passes a synchronizer or a held handshake, so they need no phase relation.

The constraints of both levels put a ``BUFx8_ASAP7_75t_L`` at each clock pin as the
leaf of your clock tree, and a ``BUFx2_ASAP7_75t_L`` with a 5 fF load at every other
port. Drive each clock pin from a leaf of that size. The sixth layout was built and
measured with these constraints. The second layout, whose clk_fab figures are quoted
below, was built with earlier ones that put the ``BUFx2`` at the clock pins too.

Clock insertion
^^^^^^^^^^^^^^^

The block builds its clk_core tree from the pin as a trunk running north and south from
mid-height, with the eight macro clock pins balanced as ordinary sinks. Because the port
budgets count from the mean arrival at the block's registers, your tree must treat each
clk_core pin as a sink whose registers lie the insertion below behind it, and balance
the arrival at those registers against the registers of the detector and the decoders.

The table gives the clk_core insertion from the pin to every sink as
``scripts/check_clock_tree.tcl`` measured it on the sixth layout (``make check-targets``)
with the extraction that the views stage wrote (``dmap.spef``, the same for both
corners). The tree reaches 14,829 sinks with a propagated arrival, the eight macros among
them. Insertion is the latest arrival at any sink, with the 5% late derate. Each sink's
mean is that of its early and late arrival, and skew is the greatest mean less the least.
The macro clock pins take their load from the typical-only macro view, so both figures
are estimates.

.. table:: clk_core insertion of the sixth layout, ps (estimate)

   ======  ================  ===========
   Corner  Insertion (late)  Skew (mean)
   ======  ================  ===========
   SS      260.4             35.1
   FF      183.0             27.3
   ======  ================  ===========

The specification's targets are 350 ps of insertion and 80 ps of skew, and the sixth
layout meets both at both corners. The check measured the slow and fast corners only, so
no TT figure exists. The timing models carry the insertion of each corner as their
minimum and maximum clock tree path, without derate.

clk_fab has no target, and its tree was not measured on the sixth layout. On the second
layout it reached its 1,722 sinks at a mean of 220.7 to 249.1 ps at SS and 131.4 to
153.3 ps at FF (own checks of ``runs/route_second.rst``).

Port budgets
------------

A budget is the part of the clock period that lies outside the block. An input may
arrive that long after the clock edge, and an output must be at its pin that long before
the next edge. Budgets count from the mean arrival of the clock at the block's
registers. Every minimum is 0, so hold is checked with no delay outside. The limits
stand in ``signoff/dmap.limits.toml`` and ``signoff/dmap_stack.limits.toml``, and the
constraint files in the last column carry them into the timing.

.. table:: Port budgets in mode ``func``

   ==============  ========  =============  ==========  ============  =====================
   Ports           Clock     Block, in      Block, out  Column, each  Constraints
                                                        way
   ==============  ========  =============  ==========  ============  =====================
   ``det_*``       clk_core  360 ps         360 ps      360 ps        ``dmap_detector.sdc``
   ``pil_*``       clk_core  490 ps         490 ps      490 ps        ``dmap_pilot.sdc``
   ``llr_*``       clk_core  400 ps         400 ps      400 ps        ``dmap_llr.sdc``
   ``ahb_*``       clk_fab   1,600 ps       1,600 ps    1,100 ps      ``dmap_ahb.sdc``
   ``ahbn_*``      clk_fab   1,600 ps       1,075 ps    1,100 ps      ``dmap_ahb.sdc``
   ``ahbs_*``      clk_fab   1,100 ps       575 ps      575 ps        ``dmap_ahb.sdc``
   ``rst_fab_n``   clk_fab   1,100 ps       --          1,100 ps      ``dmap_ahb.sdc``
   ``rst_core_n``  async     892.857 ps     --          892.857 ps    ``dmap_resets.sdc``
                             from the pin,              from the pin
                             no hold
   ``scan_*``      chain's   40% of the     40% of the  as the block  ``dmap_scan.sdc``
                   clock     period         period
   ==============  ========  =============  ==========  ============  =====================

``det_ready`` follows ``det_sop`` within the cycle through one multiplexer, so the two
detector budgets together time the path from ``det_sop`` to ``det_ready``. The detector
must not form ``det_sop`` from ``det_ready``.

In mode ``shift`` every port has 40% of the 10 ns period each way. Each pass-through
takes at most 250 ps pin to pin at the slow corner, a requirement that
``scripts/check_passthrough.tcl`` measures (``doc/checks.rst``).

The slave's pins (``ahb_*``) have 1.6 ns each way because one block serves every
position of the column. The third instance sees the request and its select after the
pass-throughs of the two instances above it, 1.1 ns plus 2 x 250 ps after the clk_fab
edge at the column's north edge, and its response crosses the same two pass-throughs
back. The response outputs come from clk_fab registers alone. ``rst_fab_n`` keeps
1.1 ns, since each instance has a pin of its own on the west edge.

The pass-through pins are budgeted in pairs, so that every path through a block keeps
250 ps after the 75 ps setup uncertainty of clk_fab. The request and the lower slots'
selects enter the north edge at 1.6 ns and leave the south edge at 575 ps
(1.6 + 0.25 + 0.575 + 0.075 = 2.5 ns), and the lower slots' responses enter the south
edge at 1.1 ns and leave the north edge at 1.075 ns. At the column, 2.5 ns less 1.1 ns
at the north edge, three pass-throughs of 250 ps and the uncertainty leave 575 ps each
way at the south edge, which carries no function in a column of three.

The sixth layout was timed against this table, and its sign-off run passes all 45 slack
items and all 13 electrical items. Its slowest of the 121 pass-through arcs takes
215.2 ps pin to pin at SS against the 250 ps limit (``scripts/check_passthrough.tcl``,
``make check-targets``). Flat timing of the column on the sixth layout meets setup at
both corners (+12.1 ps at SS, inside a block) and hold at both corners (+25.6 ps at SS,
+2.8 ps at FF on the detector inputs; ``scripts/stack_flat_timing.sh``,
``runs/marker_route.rst``).

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps of its
grid, six for each net, 1.6 um wide and running the full height of the block. They
alternate at a pitch of 10.8 um, so each 21.6 um holds one VDD and one VSS strap
(``flow/pdn.tcl``, and the grid below M9 in ``doc/floorplan.rst``). In the column the
straps of the three blocks meet at the seams, and the stack draws one strap of the same
width over each, so the column has six VDD and six VSS pins, 1,317.888 um long. M8 and M9
carry only supplies, and the abstract obstructs M1 to M9 over the whole block, so route
no signal over the column.

.. table:: M9 supply pins of the sixth layout (x of the left edge, um, y 0 to 439.04)

   =  ==============================================
      Net Straps
   =  ==============================================
      VSS 4.28, 25.88, 47.48, 69.08, 90.68, 112.28
      VDD 15.08, 36.68, 58.28, 79.88, 101.48, 123.08
   =  ==============================================

Connect your grid to every strap. The block's drop was analysed with ideal supplies on
these pins, so everything between your supply and the pins, the column's own straps
included, falls in the share left to the stack and the chip.

.. table:: Static IR drop, per rail

   =================  ======  ====================  ================================
   Part               Budget  Measured              Run
   =================  ======  ====================  ================================
   Block, M9 pins to  2.0%    1.10% VDD, 1.00% VSS  ``signoff`` ``ir`` of the
   cells                      (estimate)            second layout,
                                                    ``runs/route_second.rst``
   Stack and chip,    1.0%    not measured          the column's ``ir`` check stops,
   supply to M9 pins                                since it finds no routed net
   Total              3%      --                    --
   =================  ======  ====================  ================================

The block's drop and power were not measured on the sixth layout. On the second layout
the block drew 87.4 mW at TT (``signoff`` ``power``, the same run). The power of the
column has not been measured.

Scan
----

Each block has eight scan chains, each between its own ``scan_in`` and ``scan_out`` bit.
Chains 0 to 6 shift on clk_core and chain 7 on clk_fab. Every flop is on a chain except
the four flops of the two reset synchronizers. The flops of each clock are cut into
bands of equal count, numbered from north to south, and each chain runs east and west
along strips of its band and ends on the west side. The kit's scan flop has an inverting
output, so a chain of odd length inverts the bit it shifts (``doc/scan.rst``).

.. table:: Scan chains of the second layout

   =====  ===============================  ========  ======  =============
   Chain  Ports                            Clock     Length  Polarity
   =====  ===============================  ========  ======  =============
   0      ``scan_in[0]``, ``scan_out[0]``  clk_core  2,049   inverting
   1      ``scan_in[1]``, ``scan_out[1]``  clk_core  2,049   inverting
   2      ``scan_in[2]``, ``scan_out[2]``  clk_core  2,049   inverting
   3      ``scan_in[3]``, ``scan_out[3]``  clk_core  2,048   non-inverting
   4      ``scan_in[4]``, ``scan_out[4]``  clk_core  2,048   non-inverting
   5      ``scan_in[5]``, ``scan_out[5]``  clk_core  2,048   non-inverting
   6      ``scan_in[6]``, ``scan_out[6]``  clk_core  2,048   non-inverting
   7      ``scan_in[7]``, ``scan_out[7]``  clk_fab   1,720   non-inverting
   =====  ===============================  ========  ======  =============

The sixth layout's chains were not measured. The lengths come from the chain report of
the second layout's scan stage (``4_1_scan``, 16,059 flops), and the shift simulation
(``tests/scan/run_scan_shift.sh``) passed all eight chains on its routed netlist. The
RTL drives ``scan_out`` with 0, since the chains are stitched in the layout, so simulate
scan on ``dmap.v``.

.. table:: Modes

   =========  =============  ===========  ==========  =======  ==================
   Mode       ``scan_mode``  ``scan_en``  clk_core    clk_fab  Constraints
   =========  =============  ===========  ==========  =======  ==================
   ``func``   0              0            892.857 ps  2.5 ns   ``dmap_func.sdc``
   ``shift``  1              1            10 ns       10 ns    ``dmap_shift.sdc``
   =========  =============  ===========  ==========  =======  ==================

In functional operation you hold ``scan_mode`` and ``scan_en`` at 0, tied or from your
test controller, and leave them still while the block runs. The constraints time mode
``func`` with both held at 0. ``scan_mode`` makes both reset pins drive the logic
directly, bypassing the synchronizers, and ``scan_en`` opens every clock gate and
selects the scan input of every flop. Tie ``scan_in`` or drive it, since it goes to the
flops' scan inputs, and leave ``scan_out`` open if you do not use it.

In the column each instance has its own scan ports (``scan_in_k``, ``scan_out_k``,
``scan_en_k``, ``scan_mode_k``), and the chains of the three instances are not joined.
Your test controller therefore sees 24 chains. On the second layout the longest holds
2,049 flops, which take 2,049 shift cycles (20.5 us at 100 MHz). Capture cycles
(``scan_mode`` at 1 with ``scan_en`` at 0) have no mode in the constraints and have not
been timed. Mode ``shift`` is timed in the sign-off run, whose slack and electrical items
all pass on the sixth layout, the slew of the scan-enable tree included.

Resets and power-up
-------------------

Each clock domain has its own active-low reset, and each instance its own pair of reset
pins.

.. table:: Resets

   ==============  ========================  ===========================  =================================
   Reset           Assertion and release     Timing at the pin            What it returns to reset
   ==============  ========================  ===========================  =================================
   ``rst_core_n``  asserted asynchronously,  892.857 ps from the pin, no  both buffers, every pipeline and
                   released through a        hold                         the output FIFO. The active table
                   two-stage synchronizer                                 is marked invalid, and the core's
                   to clk_core                                            sticky errors and counters clear.
   ``rst_fab_n``   asserted and released     clk_fab input at 1.1 ns      COUNT, COMMIT_DONE and the bus
                   synchronously to clk_fab                               state. The RU table, NRU, a
                                                                          raised commit request and the
                                                                          core's status bits are kept.
   ==============  ========================  ===========================  =================================

A reset of one domain alone leaves the registers of the other domain as they are. The
specification gives every case in full (Montargis-DMAP specification, Resets, and
Configuration and commit).

Core reset
^^^^^^^^^^

Hold ``rst_core_n`` low for at least three clk_core cycles with clk_core running,
because the ports close and the logic enters reset only at clk_core edges. After the pin
falls, a transfer can still be taken at the first and second edges and is dropped with
the rest of the block's contents. ``det_ready``, ``pil_ready`` and ``llr_valid`` are low
from the second edge, and the logic is in reset from the third. After the pin rises, the
logic leaves reset at the second edge, and the first transfer can be taken at the third.
From the second edge on ``pil_ready`` is high, ``det_ready`` is high except on a beat with
``det_sop`` before a table is taken, and ``llr_valid`` stays low until there is data.

Fab reset
^^^^^^^^^

Drive ``rst_fab_n`` from a clk_fab register, so that it asserts and releases
synchronously to clk_fab within its 1.1 ns budget. It drives the fab logic without a
synchronizer. The slave's response outputs (``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata``) come straight from clk_fab flops. From the first clk_fab edge at which
``rst_fab_n`` is sampled low until the first edge after its release, they show the idle
response: ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0. Between the
assertion and that first edge they keep their values. A transfer cut by the reset is
abandoned without an ERROR response. The pass-throughs have no register, so the other
instances stay reachable through a block whose fab reset is asserted.

Power-up
^^^^^^^^

#. Run clk_core and clk_fab at their functional periods, with ``scan_mode`` and
   ``scan_en`` at 0.
#. Assert ``rst_core_n`` and ``rst_fab_n`` together and hold both low for at least four
   clk_fab cycles. The core needs five clk_core edges to reset every flop, and the fab
   side then two clk_fab edges to see the core's cleared acknowledge and status, so no
   commit is pending afterwards.
#. Release ``rst_fab_n`` at a clk_fab edge and ``rst_core_n`` at any time, in either
   order.
#. Write ``NRU`` and, for every entry below it, ``RU_CFG``, ``RU_CW``, ``RU_ADJ`` and
   ``RU_REP``. These registers have no reset, so they hold unknown values after power-up.
   A transfer in the first clk_fab cycle after ``rst_fab_n`` rises is taken like any
   other.
#. Write 1 to ``CTRL.COMMIT``.
#. Read ``STATUS`` until ``COMMIT_PENDING`` is clear and ``COMMIT_DONE`` set, then check
   that ``TABLE_VALID`` is set and ``TABLE_ERR`` clear. With the block idle and out of
   core reset the commit completes at most 16 clk_fab cycles after the data phase of
   the COMMIT write.
#. Start the pilot tracker and the detector. The first pilot entry of a packet carries
   ``pil_first``, and the packet's first beat carries ``det_sop``.

The table must be written and committed before the first symbol. If the detector
presents a beat with ``det_sop`` before a valid table is taken, ``det_ready`` stays low
on that beat until then, so the detector waits and nothing is lost.

First access after a reset of one domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a core reset alone, the fab registers still hold the table that you offered. If a
commit was pending at the reset, the core takes it as soon as it leaves reset. Otherwise
write ``CTRL.COMMIT`` again and wait for ``COMMIT_DONE``. Check ``TABLE_VALID`` in
either case, because a commit whose table the core took just before the reset completes
with ``TABLE_VALID`` clear, and you then commit again. The detector must start again
with a beat with ``det_sop``. Beats without it are taken and dropped until then, and a
symbol that was partly sent before the reset is lost.

After a fab reset alone, the core runs on with its active table. The RU table, ``NRU``
and a raised commit request are kept, and a raised commit completes and sets
``COMMIT_DONE``. The first transfer can come in the first clk_fab cycle after release.
The stack's testbench reads ``ID`` through all three slots from that cycle on, one
instance at a time (``doc/stack_bench.rst``).

Estimates
---------

The kit's ``fakeram7_256x256`` has a typical timing view alone (218 ps clock to output,
50 ps setup and hold), and every corner uses it. The constraints derate the macro's
cells by 10% early and late, twice the 5% of the other cells, to stand for the missing
corners. The figures below depend on the macro's timing, power or pin loads and are
therefore estimates.

.. table:: Figures that rest on the typical-only macro view

   =================================  ==============================  =================================
   Figure                             Value                           Run
   =================================  ==============================  =================================
   Slack of paths that start or end   not reported separately         ``signoff`` ``slack``,
   at a macro, at every corner                                        ``runs/route_seventh.rst``
   Timing models at SS, TT and FF     written with the typical        views of the seventh layout
                                      macro view at every corner
   clk_core insertion and skew over   250.6 ps and 30.1 ps at SS,     own checks,
   every sink, the macro clock pins   175.0 ps and 22.3 ps at FF      ``make check-targets``,
   included, whose load comes from                                    ``runs/route_seventh.rst``
   the view
   Static IR drop of the block        1.28% VDD, 1.03% VSS            ``signoff`` ``ir`` of the seventh
                                                                      layout, ``runs/route_seventh.rst``
   Power of the block                 90.2 mW at TT on the workload   ``signoff`` ``power`` of the
                                                                      seventh layout,
                                                                      ``runs/route_seventh.rst``
   Flat timing of the column          setup +8.5 ps at SS, hold       ``scripts/stack_flat_timing.sh``
                                      +24.0 ps at SS and +2.6 ps at   on the seventh layout,
                                      FF                              ``runs/route_seventh.rst``
   =================================  ==============================  =================================
