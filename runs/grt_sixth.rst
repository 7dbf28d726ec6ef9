Sixth layout: the repaired RTL through global route
====================================================

The sixth layout is the RTL of the commit-status and full-rate repair (4c0a8ae,
``runs/rtl_repair.rst``) with the flow of the fifth layout and the scan stage of 92135b8. The build folder of the fifth
layout was lost with its machine, so the whole chain ran from an empty build folder. It
stopped at global route, because a detailed route (about 2 h 20 min on 8 threads) would
not have ended inside the session.

Commands, all on 10 threads::

   make place NUM_CORES=10          # 22:20 to 22:35, intermediate RTL (trial)
   make global-route NUM_CORES=10   # 22:41 to 23:18, intermediate RTL (trial)
   make global-route NUM_CORES=10   # 23:26, RTL of 2761955: stopped in the scan stage
   make global-route NUM_CORES=10   # 23:55, the lift with its slew check: stopped again
   make global-route NUM_CORES=10   # 00:09, RTL of the timing change, from synthesis

Trial on the intermediate RTL
-----------------------------

The first chain ran while the deparser still held an idle slot after a spilled entry (the
repair's intermediate state). It reached global route with 0 overflow and met setup
inside the block at the stage's estimate; only five pass-through arcs missed, by up to
10.2 ps (``ahb_haddr[9]`` to ``ahbs_haddr[9]``), which the lane stage after detailed route
is for. Hold read -21.7 ps at a macro's write enable, as on the fifth layout's global route
(-19.9 ps at a macro pin), which the hold repair after it has met before.

Scan stage
----------

On the RTL of 2761955 the scan stage stopped on its own check with 39 pins over the slew limit
(27 at SS), all on the nets from the deparser's ``port`` register to the ``llr_ru`` and
``llr_count`` outputs. The stage's tap lift (``flow/tree_taps.tcl``), which moves a load
of an output's worst path up a chain of buffers when the port has less than 40 ps, had
moved repair buffers onto the register's ``INVx1`` outputs::

   fanout tap: wire2346/A moved ... llr_ru[1]
   u_readout/u_deparser/_34420_/Y        227.00  611.03 -384.03 (VIOLATED)

The lift now leaves a level whose loads would pass the slew limit. The next run moved
three loads where six had moved, but still stopped, with 57 pins over the limit, on the
same inverters' nets (590 ps at SS on ``_34420_/Y``), none of which the report before the
stage lists, so the lift was not their only cause. The stage therefore also reports the
misses after the lift, after the buffer sizing and after its last legalization, and
repairs the design once more when the last of these finds a miss.

The third run was on a new synthesis: the RTL had changed meanwhile (the sequencer's and
tone buffer's timing change below), so make ran every stage again. Its scan stage found no
pin over a limit at any of the four points, moved five loads and left two levels for
their slew, so the added repair did not run. Which step made the 590 ps nets of the
second run was not found.

Global route
------------

The third run reached global route with 0 overflow (``runs/grt_sixth.png``, the stage's
database with nets drawn from driver to loads). Inside the block every path meets at the
stage's estimate; what is left are five pass-through arcs, which the lane stage after
detailed route is for, and the macros' data-pin hold, which the fifth layout's flow also
left here and met after routing::

   5_1_grt       port -> port   47 endpoints   -28.3 ps   ahb_hwdata[12] -> ahbs_hwdata[12]
   5_1_grt_lift  port -> port    5 endpoints   -10.2 ps   ahb_haddr[9] -> ahbs_haddr[9]
   5_1_grt_lift  hold -17.1 ps   bank_write_data[255] -> u_bank_a0/u_ram

.. table:: Global route against the fifth layout's (flow reports, worst over SS and FF)

   ====================================  ============================  ============================
   Figure                                Fifth layout (RTL 83e070c)    Sixth layout (RTL 4c0a8ae)
   ====================================  ============================  ============================
   Cells, synthesis (flow's count)       --                            134,136
   Cells at global route                 143,298 at GDS                143,549
   Utilization at placement              53.3%                         53.8%
   First route, setup / TNS              -95.0 ps / -49,515.8 ps       -104.1 ps / -4,258.8 ps
   Closing report, setup                 -11.4 ps (pass-through)       -10.2 ps (pass-through)
   Closing report, hold                  -19.9 ps (macro pin)          -17.1 ps (macro pin)
   Overflow                              0                             0
   Wire at global route                  --                            1,365,700 um
   ====================================  ============================  ============================

The fifth layout's column is from ``runs/grt_ready_choice.rst`` and ``runs/route_fifth.rst``.
The trial on the intermediate RTL closed at -10.2 ps and -21.7 ps hold with 1,354,298 um.

Not run
-------

Detailed route, the post-route stages, the final database and GDS, the own checks,
``signoff`` on either level, the views, the stack and the flat stack timing. The global
route's database (``5_1_grt_lift.odb``) is where the next run starts.
