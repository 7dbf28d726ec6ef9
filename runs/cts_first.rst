First clock trees
=================

The clock trees were first built on the placed sixth netlist (RTL of commit 37de37a,
``place_third``), with the tree builder's own clustering and latency balancing. Seven
variants were built from the same placed database, each in about five minutes on two
threads, and each was read with a probe of the register clock arrivals at the slow
corner (late arrival with the 5% derate, placement parasitics). The targets are 350 ps of
insertion and 80 ps of skew over every clk_core sink, macros included.

.. table:: clk_core register arrivals at the slow corner, ps

   ==========  ==============================================  =====  ======  =====  ===========
   Variant     Settings                                        Min    Median  Max    Macros
   ==========  ==============================================  =====  ======  =====  ===========
   first       clusters of 24 in 40 um, BUFx4 to x12, root     371    436     476    408 to 436
               BUFx16f, balanced (kept for the first layout)
   a           tree BUFx16f, clusters 30 in 50 um, buffers     380    449     501
               every 100 um
   c           tree BUFx12, clusters 40 in 60 um, buffers      386    426     466
               every 60 um
   e           first, without insertion-delay balancing        310    352     597
   f           first, gates split to 40 registers (ICGx2)      393    446     489    398 to 410
   h           f, without insertion-delay balancing            346    370     491    444
   j           gates split to 20 (ICGx3), without balancing,   260    321     442    352
               buffers every 150 um
   ==========  ==============================================  =====  ======  =====  ===========

What the paths showed:

- Every variant spends 45 to 60 ps at the clock port itself, where the SDC's BUFx2 driver
  meets the wire to the tree's root at the sink centroid.
- The register tree is an H-tree of five to seven levels of BUFx12 at about 36 ps each.
  With balancing, the builder also adds two or three delay buffers (60 to 90 ps) at its
  root to match the tree of the clock gates, which is why the first variant's registers
  sit at 436 ps.
- The 18 clock gates (ten with 330 to 630 registers) hang on a separate, early tree and
  get subtrees of their own, two or three levels deep over up to 170 um of sinks. Without
  balancing (e), ungated registers reach 310 to 350 ps and gated ones up to 600.
- Splitting each gate into copies placed at their registers' centre (f, h, j) makes the
  gates ordinary sinks of the register tree. The builder still puts one or two buffers
  under each copy, so gated registers arrive 70 to 120 ps after the others. Passing the
  copies' nets to ``set_cts_config -skip_nets`` did not stop that in j.
- Wider buffer spacing (j) removes one level of the H-tree and brings ungated registers to
  260 to 320 ps.
- Removing the builder's buffers under the copies afterwards with ``remove_buffers``
  (variant m, j's settings) left the tree broken, with a worst setup slack of -93 ns, so
  that step was dropped from the flow.

The first variant went on to the first layout, so that the rest of the flow could be
judged; it misses both targets (``runs/route_first.rst``). The next tree takes j's
spacing and the split gates, and must keep the builder's buffers off the copies' own
nets (with a clock net list of its own, as the tree builder allows), or drive them from
a trunk of its own.
