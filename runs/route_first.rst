First route
===========

The first layout takes the placed sixth netlist (RTL of commit 37de37a, ``place_third``)
through the new stages: the first clock tree of ``runs/cts_first.rst``, repair with
propagated clocks, the scan chains, the hold of the shift paths, global route and
detailed route. It is there to find the misses of every later stage while the RTL
changes go on, so it was taken on although setup was far from met. Each stage ran on
8 threads.

.. table:: Stages of the first layout, slow corner, propagated clocks

   =====================  =========  ========  ==========  =======  =====================================
   Stage                  Time       WNS ps    TNS ns      Hold ps  Notes
   =====================  =========  ========  ==========  =======  =====================================
   4_1_cts                4.5 min    -232.3    -86.7       -58.9    before any repair
   4_2_cts_repair         20 min     -162.9    -33.8       8.2      569 repeaters on 516 long wires,
                                                                    2,159 hold buffers
   4_2_scan, 4_3          8 min      --        --          10.0     eight chains, 914 hold buffers on
                                                                    the shift paths (mode shift)
   5_1_grt                45 min     -181.7    -23.4       2.6      no overflow, M3 at 60%
   =====================  =========  ========  ==========  =======  =====================================

The clock tree misses both of its targets. The own check (``scripts/check_clock_tree.tcl``,
placement parasitics) read at the slow corner a late insertion of 371.3 to 475.8 ps
against 350 and a skew of 100.5 ps against 80, with the macros' clock pins 19 ps early
to 8 ps late of the registers' mean; at the fast corner, 294.6 ps and 73.1 ps, which
pass.

The scan chains hold 2,008 or 2,009 flops each on clk_core (chains 0 to 6) and 1,720 on
clk_fab (chain 7), 32 mm of chain wire in all (``doc/scan.rst``).

Pass-through
------------

The worst path at global route is again the pass-through, now ``ahbs_hrdata[8]`` to
``ahbn_hrdata[8]`` at 431 ps::

   1 47.2 21.6  35.7 1428.8 v u_regs/_17377_/Y (BUFx16f_ASAP7_75t_SL)
   1 30.7 40.8 236.0 1664.9 v wire4414/Y (BUFx12f_ASAP7_75t_SL)
   1  5.5 24.3 127.6 1792.5 v output257/Y (BUFx12f_ASAP7_75t_SL)

Repair after the tree had cut the wire into segments of at most 100 um, but the timing
repair at global route removed most of those repeaters again, which left one segment of
236 ps. The same database (``4_3_shift_hold``) routed again with ``-resistance_aware``,
and without that repair, kept its repeaters and gave 321.5 ps for the same kind of path,
eight BUFx6f at about 31 ps each. Buffer delay now dominates: fewer and stronger
repeaters are next. The layer assignment did not move long nets to M7 (of the 153 nets
over 150 um, 4.5 mm of wire on M7 against 11 mm on M5 and 12 mm on M3). Both changes
(no buffer removal in repair, the resistance-aware route) are in the flow from this run
on; the two effects were not separated.

Detailed route
--------------

Detailed route took 40 GB of memory on 8 threads. The violations after each pass:

.. table:: Detailed route of the first layout

   =========================  ===========  ==========
   Pass                       Violations   Time
   =========================  ===========  ==========
   0 (first)                  31,983       46 min
   1                          4,643        51 min
   2                          3,441        30 min
   3                          78           about 15 min
   4 and 5                    10           a few minutes each
   6 to 22                    6            about a minute each
   =========================  ===========  ==========

Six violations were left from the sixth pass on, and the 17 passes after it changed
nothing. At the end of the session the router was on its 23rd of 64 passes with no
database written, so it was stopped: the first layout has no routed database, GDS or
sign-off run. The flow now stops the router after 12 passes (``DMAP_ROUTE_ITERATIONS``),
so that the last few violations are fixed by an ECO on the written database instead.
The memory it needs means that nothing else large can run beside it.
