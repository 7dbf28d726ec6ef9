Output load in the views
========================

On the routed third layout, ``scripts/check_views.sh`` put 2, 6 and 10 of 1,022 arcs at SS,
TT and FF just outside 3% or 10 ps of the block, all of them pass-through arcs, up to
11.1 ps off (``runs/route_third.rst``). The view was fast on every pass-through arc, by a
median of 6.0 ps at SS (1.3 to 10.6 ps), and within 2.2 ps on the clocked outputs. This
run found the cause, changed how the views write their delay tables, and passes the check
at all three corners on the same layout. The views were written in a checkout of their own
on a copy of the third layout's build folder (its ``6_final.odb`` and the views' SPEF),
with ``make -o`` on the database and the SPEF, so no stage of the block ran again.

Cause
-----

One arc, ``ahbs_hrdata[9]`` to ``ahbn_hrdata[9]`` rising at SS, timed in one OpenROAD
session on the block with its extraction and the views' constraints, no derate:

.. table:: The arc against the outside load on ``ahbn_hrdata[9]``

   ====================================================  ==========  ==========  ==========
   Session                                               0 fF        5 fF        20 fF
   ====================================================  ==========  ==========  ==========
   ``set_load`` changed after the first timing           158.0 ps    158.0 ps    141.2 ps
   ``set_load`` before the first timing                  --          170.7 ps    --
   the output nets' SPEF read again after ``set_load``   158.0 ps    170.7 ps    208.8 ps
   ====================================================  ==========  ==========  ==========

A ``set_load`` on an output port after the delays have been calculated on the extracted
nets does not reach the port net's delay (``sta::find_delays`` does not help either), and
once read it gave an arrival earlier at 20 fF than at 0. Reading the SPEF again, or only
the sections of the output nets (329 nets, about 1 s), gives the load its effect.
``write_timing_model`` sweeps the output load inside one session, so its tables carry only
the driving cell's slope (0.48 ps/fF on this arc, against 2.54 ps/fF measured) and lump the
port net into the pin's capacitance (17.8 fF here). The last net of this path leaves its
repeater on M4 with M3 jogs for 35 um and then runs 120 um north on M5 to the M7 pin, which
is where the resistance lies. The clocked outputs leave their last cell near the pin, so
their tables were right.

Change
------

``flow/views.tcl`` now times both sides of every delay arc on the block at nine outside
loads (0 fF and the model's table indices from 2.88 to 368.64 fF), with ``set_load`` and then
the output nets' SPEF sections read again at each (``flow/spef_without.py --only`` cuts
them out of the views' SPEF). ``flow/early_arcs.py`` takes the model's structure and writes
each delay table from those arrivals: the point at index *C* takes the arrival at an outside
load of *C* less the pin's capacitance, linear between the measured loads, and each arc's
early groups take the early arrivals the same way. The transition tables stay the model's.
At SS the new tables lie up to 772.9 ps off the model's, at the 368.64 fF index.

Both scripts stop on a bad input, seen once each: ``spef_without.py --only`` on a name that
the SPEF lacks (``FAIL, 1 nets are not in ...``), ``early_arcs.py`` on an arrivals file with
one early arrival raised over its late one (``clk_core to det_ready rise is later on the
early side at 0.0 fF``) and on one with an arc's rows taken out (``no arrival measured for
ahbs_hrdata[9] to ahbn_hrdata[9] rise``).

Result
------

``CHECK_CORNERS=slow scripts/check_views.sh`` and the same at the typical and fast corners,
on the third layout's ``6_final.odb`` and the views' SPEF::

   PASS views ss late: 1022 arcs within 3% or 10 ps, worst -0.5 ps at output_late {llr_data[88]} clk_core fall
   PASS views ss early: 1022 arcs within 3% or 10 ps, worst -0.5 ps at output_early {llr_data[88]} clk_core fall
   PASS views tt late: 1022 arcs within 3% or 10 ps, worst -0.3 ps at output_late {llr_data[123]} clk_core fall
   PASS views tt early: 1022 arcs within 3% or 10 ps, worst -0.3 ps at output_early {llr_data[123]} clk_core fall
   PASS views ff late: 1022 arcs within 3% or 10 ps, worst -0.2 ps at output_late {llr_data[37]} clk_core fall
   PASS views ff early: 1022 arcs within 3% or 10 ps, worst -0.2 ps at output_early {llr_data[37]} clk_core fall

.. table:: Views against the block, third layout

   ======  =========================================  =========================================
   Corner  Before (tables from the model's sweep)     After (tables from measured arrivals)
   ======  =========================================  =========================================
   SS      2 of 1,022 arcs over, worst -10.6 ps       every arc within, worst -0.5 ps
   TT      6 of 1,022 arcs over, worst -10.8 ps       every arc within, worst -0.3 ps
   FF      10 of 1,022 arcs over, worst -11.1 ps      every arc within, worst -0.2 ps
   ======  =========================================  =========================================

The slow view took 5.0 min to write (it was 2.8 min), and each corner's check 13 min.

What this does not cover
------------------------

- The check times each arc at 5 fF outside load, so it compares one point of each table;
  the other points rest on the same measurement, not on a check of their own.
- A resistive port net makes the pass-through's delay depend on its neighbour's input
  (2.54 ps/fF on ``ahbn_hrdata[9]``). The flat stack timing (``scripts/stack_flat_timing.sh``)
  times that with both netlists; the views now give it as well.
- The third layout's other views (abstract, SDC) were not written again, and the stack was
  not rebuilt on the new Liberty views.
