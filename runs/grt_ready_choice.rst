Global route again, with det_ready's choice and the input hold margin before the route
=======================================================================================

The build folder of the fourth layout was lost with its machine. This run rebuilt the stage
chain from the committed files up to global route, checked that it repeats the fourth
layout's figures, and then moved two edits of the post-route repair (``runs/eco_fourth.rst``)
into the global-route stage, so that the next detailed route carries them and the repair
after it has less to route.

Commands, all on 10 threads::

   make cts NUM_CORES=10            # 20 min, 11:28 to 11:48
   make global-route NUM_CORES=10   # the committed stage, as a repeat check
   make global-route NUM_CORES=10   # the changed stage, in a copy of the build folder

Repeat of the fourth layout
---------------------------

The committed global-route stage gave the fourth layout's figures line for line
(``runs/route_fourth.rst``): first route 1,410,949 um with worst setup -98.2 ps and TNS
-62,254.8 ps, 820 slew violations repaired with 1,035 buffers on 545 nets, 2,248 setup
endpoints under the 30 ps margin, 205 hold buffers, and the closing report's -11.4 ps
(the pass-through, not repaired here) and hold -19.9 ps (a macro address pin, as before).
The run then stopped in its last line, because the stage's script was edited on disk while
the run read it (``invalid command name "Open"`` at line 79, after the database and the
reports were written); make therefore kept no result of it. The synthesis netlist and the
det_ready cone have the same instance names as in the fourth layout
(``u_input/_3185_``, ``_2948_``, ``_2947_``).

Changes
-------

- ``flow/ready_choice.tcl`` holds the det_ready step of the post-route repair as
  ``rebuild_ready_choice``: det_ready's output buffer is driven from one AOI22 beside the
  port buffers, in which ``det_sop`` meets only an inverter and that gate, and the old
  cone keeps the block's own use. The global-route stage now calls it before its first
  route and legalises the five new cells; the repair finds the choice in place and
  leaves it.
- ``flow/input_hold.tcl`` holds the repair's hold step with the detector, pilot and scan
  inputs timed 6 ps early (the flat column read 10.4 ps less hold at FF at those inputs
  than the block alone). The global-route stage's hold repair now uses it in functional
  mode; the post-route repair uses it in both modes.

Result at global route
----------------------

.. table:: Global-route stage, 10 threads, placement and tree of the fourth layout

   ================================  ==========================  ==========================
   Item                              Committed stage (repeat)    det_ready choice, margin
   ================================  ==========================  ==========================
   First route, wirelength           1,410,949 um                1,411,028 um
   First route, setup / TNS          -98.2 ps / -62,254.8 ps     -95.0 ps / -49,515.8 ps
   Slew repair                       1,035 buffers on 545 nets   1,032 buffers on 540 nets
   Setup repair                      510 resized, 8 buffers      421 resized, 9 buffers
   Hold repair                       200 endpoints, 205 buffers  256 endpoints, 253 buffers
   det_sop to det_ready in block     86.5 ps (514.8 to 601.3)    62.7 ps (518.7 to 581.4)
   Closing report                    -11.4 ps, hold -19.9 ps     -11.4 ps, hold -19.9 ps
   ================================  ==========================  ==========================

The figures are global-route estimates, which read lighter than the extraction
(``runs/grt_calibration.rst``). On the fourth layout's extraction det_ready missed by
15.3 ps; the 23.8 ps that the choice takes off its path in the block on estimates leaves
about 8 ps if the extraction adds the same as before. The 48 further hold buffers are the
6 ps at the column's inputs; the line ``global route hold: 130 + 1 inputs timed 6 ps early
for hold`` is in the stage's log.

What was not run
----------------

- The detailed route of this global route (about 3 h on 8 threads, ``runs/route_fourth.rst``),
  and so no extraction, ``signoff`` run, view or flat stack timing of it: the fifth layout
  starts there.
- The post-route repair after the move of its two steps into the shared files; on a layout
  from this stage its det_ready step finds the choice in place and does nothing.
- Flat stack timing of the 6 ps input margin.
