Post-route repair of the third layout
=====================================

The routed third layout (``5_3_route_eco.odb``, ``runs/route_third.rst``) misses setup by
24.6 ps inside the block, its outputs by up to 29.1 ps, hold by 9.8 ps on one scan input,
and the slew limit on 722 pins at SS. This run applied ``make eco-region`` to it: the edits
are chosen on the extraction, replayed on the routed database, and only the changed nets
are routed again in scratch windows (``runs/eco_incremental.rst``). The edits were chosen
and the database prepared, but the region route did not converge, so the block has no
repaired layout yet and its sign-off figures are still those of the unrepaired block.

Every session ran on 8 threads, with ``DMAP_ECO_SPEF`` naming the extraction that the first
attempt wrote (``5_4_eco_before.spef``, the kit's rules, one file for both corners)::

   DMAP_ECO_SPEF=$PWD/build/flow/dmap/results/5_4_eco_before.spef \
     make -o build/flow/dmap/results/5_3_route_eco.odb eco-region NUM_CORES=8

``-o`` keeps make from rebuilding the layout, since ``flow/scan_stitch.tcl`` changed after
this layout was built (below).

Edits
-----

``flow/eco_repair_edits.tcl`` gained two steps ahead of the electrical repair.

*Port buffers.* ``buffer_ports`` runs at placement, before the scan chains exist, so the
scan inputs have no load then and get no buffer. Five of the eight scan inputs met their
first flop's SI directly after stitching, and four of them later got a hold buffer that
``signoff`` accepts as a port buffer. ``scan_in[5]`` did not, which is the electrical
``port_buffers`` failure and the block's only hold miss. The repair now puts a
``BUFx4_ASAP7_75t_L`` after every input that meets anything but a buffer, and the scan stage
buffers every scan input at its port from the next layout on (a trial of the scan stage on
the third layout's tree database gave ``scan: 8 scan inputs buffered at their ports``).

*Outputs behind a buffer tree.* ``pil_ready`` comes from the core reset synchronizer through
the reset's fan-out tree (``tree9_1_0``, a repair buffer ``wire3554``, ``tree9_0_0``, 18
loads), which the repair does not restructure. Every level of a buffer tree carries the same
value, so the edit moves the first tree-driven load on a failing output's path up to the
level that gives the port the most slack, and repeats that up to three times a port::

   eco tap: round 1, pil_ready with wire3554/A on core_reset: 1.4 ps
   eco tap: wire3554/A moved from tree9_1_0_net to core_reset, pil_ready at 1.4 ps

The moves are timed with the moved nets estimated from placement and the rest extracted.
The resizer then stops with ``EST-0104 inconsistent parasitics state`` on a net estimated
alone after the extraction was read, so the script reads the extraction again without the
changed nets' sections (``flow/spef_without.py``, which stops on a name that it cannot find,
as it did once on the name that ``insert_buffer`` gives the new net). ``det_ready`` (-18.7 ps)
has no tree-driven load on its worst path and is not changed by this step.

.. table:: The repair's estimates, worst over SS and FF, mode func

   ==========================  ==========  ==========  ========  ============
   State                       Setup ps    Hold ps     TNS ps    Slew misses
   ==========================  ==========  ==========  ========  ============
   extraction, before          -24.6       -2.2        -457.0    722 pins
   after the two edits         -24.6       -18.0       -433.0    722 pins
   after the repair            -22.6       +10.0       -142.9    1 pin
   ==========================  ==========  ==========  ========  ============

The electrical repair inserted 450 buffers on 313 nets and resized 89 cells. No clock pin
read over 55 ps at SS, so no clock driver was upsized. Setup repair resized 9 cells and
inserted 2 buffers; what remains is the pass-through (20 endpoints, worst ``ahbs_hwdata[6]``
-22.6 ps, which the repair leaves alone) and ``det_ready``. Hold repair inserted 104 delay
cells. The list holds 98 resized cells, 557 new cells and nets, and 2,714 pins connected
again. The list stage took 22 minutes, and preparing the database (``5_4_eco_incremental``)
1 minute at 2.5 GB::

   eco: 655 new or resized instances
   eco: 0 further instances moved in legalization, 1145 nets touched, 588 wires removed
   eco: guides dropped on 143989 wired nets, kept on 1153 nets to route

Region route
------------

The cut put 1,120 of the 1,153 nets into one cluster, and 13 small clusters took the rest::

   eco region: 1153 nets to route in 14 clusters, 1 um margin
   eco region: cluster 1, 1120 nets in 21798 windows of 253559 um2 together, frame 116.3 x 429.2 um
   eco scratch: 78792 instances, 86418 nets, 85298 of them special

The slew buffers lie all over the block, and their windows chain into one frame that covers
most of it (the block is 134.6 by 439.0 um). The cut itself took 13 minutes, 9 of them for
the clusters and the block DEF. A first version, which searched the list of windows for each
overlap, had not finished its clustering after 12 minutes and was stopped; the windows are
now indexed by number.

.. table:: Scratch route of cluster 1, 8 threads

   ======  ============  ==========  ============
   Pass    Time          Markers     Memory GB
   ======  ============  ==========  ============
   0       7 min 48 s    3,604       12.2
   1       7 min 57 s    643         12.6
   2       1 min 37 s    440         12.6
   3       1 min 3 s     126         12.6
   4       38 s          101         12.6
   5       33 s          90          12.6
   6       25 s          83          12.6
   7       over 10 min   --          39.7
   ======  ============  ==========  ============

Pin access took 1 minute for 215,194 pins. The markers left after pass 6 were mostly shorts
on M2 (61) and M3 (7), with 9 end-of-line keep-outs on M2. Pass 7 grew to 39.7 GB with 1 GB
left on the machine, and the run was stopped before it reached the memory limit, so the
router wrote no marker report.

The likely cause is in the preparation, not in the router. Legalization places the new
cells on rows over which other nets' routed wires pass, and only the nets of new, resized
or moved cells lose their wires. In the scratch layout those other wires are held shapes,
so a new cell's pin under one of them cannot be reached without a short that the router is
not allowed to remove. This was not checked marker by marker. The fix is to remove the
wires of every net that has an M1 to M3 shape over a new or moved cell, which adds those
nets to the route, as ``signoff help closing`` describes for nets at a pin without access.

Second preparation
~~~~~~~~~~~~~~~~~~

``flow/eco_incremental.tcl`` now also removes the wires of every net with an M1, M2 or M3
wire or via over a new or moved cell (its box grown by 50 nm), nets with a non-default rule
aside. On the same edit list it ran in 2 min 36 s at 2.5 GB::

   eco: 4868 more nets pass over new or moved cells on M1, M2, M3
   eco: 0 further instances moved in legalization, 6013 nets touched, 5456 wires removed
   eco: guides dropped on 139121 wired nets, kept on 6021 nets to route

The cut then had not finished its clusters after 39 minutes for the 6,021 nets, and was
stopped to keep the machine's memory for the ``signoff`` runs beside it. Its clustering is
written in Tcl and grows with the number of guides, so at this size it has to move into the
DEF script or be replaced by a plain detailed route of the block with those wires removed.
No region was routed after this preparation.

What was not run
----------------

- The splice, the repaired block's final stage and GDS, and any timing or ``signoff`` check
  on a repaired database. The figures above are the repair's own estimates.
- A region route after the removal of the wires over new cells.
- A fix for ``det_ready``, whose path was not read in full.
