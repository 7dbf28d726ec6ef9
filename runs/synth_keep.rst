Registers kept in synthesis (eighth netlist)
============================================

``signoff``'s check ``rtl`` compares the final netlist with the RTL register by register.
On the seventh netlist (the second layout, globally routed) it failed with 3,658 of
16,730 registers unmatched (``route_second.rst``). This record is the synthesis change
and the RTL change that answer it, each tried on a synthesized netlist alone. No layout of
the eighth netlist exists yet.

What was changed
----------------

1. ``flow/synth_keep.tcl``, the flow's ``SYNTH_CANONICALIZE_TCL`` hook, runs ``proc`` and
   marks every register ``keep`` before the flow's first clean-up. Without it the flow
   removed unread register bits (``tag`` and configuration bits of the input unit and the
   sequencer), removed bits that only ever load a constant, and merged the ``slot_select``
   copies that the RTL makes to split the readout's fanout. The RTL registers that had
   lost their partner left every register that they feed unmatched.
2. ``rtl/dmap_deparser.sv``: the emission schedule's three-bit ``slot_dims``, which only
   ever loads 2 or 4 and has no reset, is now the one-bit ``slot_two``. Its bit 0 loaded a
   constant 0 and held its start value until the first load, so the netlist, which tied
   it to 0, differed from the RTL in the states before that load. No output changes: the
   lanes read the count only while the slot is valid, which follows a load.

Results
-------

Each row is ``signoff run --only rtl`` on a copy of ``signoff/dmap.toml`` whose layout
is a database made from the synthesized netlist alone (``read_verilog`` and
``link_design``, no placement, no scan), on 3 and 2 cores.

.. table:: The rtl check on three netlists

   =============================================  ========  ==========================================
   Netlist                                        Cells     rtl
                                                  (synth.)
   =============================================  ========  ==========================================
   seventh, globally routed (``route_second``)    129,691   3,658 of 16,730 registers unmatched;
                                                            128 RTL and 41 netlist registers
                                                            without a partner
   keep by a wrapper around ``synth`` (tried,     133,099   20 of 16,902 unmatched; 8 RTL registers
   replaced by the hook)                                    without a partner, removed by the
                                                            clean-up before the wrapper ran
   hook and ``slot_two`` (this change)            133,329   every register matched, 18 compare points
                                                            left to random runs; 4 differences in
                                                            64 random runs, all at
                                                            ``u_sequencer.pair1_tone[12]`` to ``[15]``
                                                            in cycle 0 (fails)
   =============================================  ========  ==========================================

The check still fails, on the random runs. ``pair1_tone[12]`` to ``[15]`` (bits 0 to 3
of the second lane's tone) were not among the points left unproved, and the cause of
the four differences has not been found.

Cost: 16,240 flip-flops against 16,059 (181 more), and 133,329 synthesized cells against
129,691 (2.8% more), with a standard-cell area of 15,782.7 um2 against 15,377.1 (2.6% more).
At the frozen outline that moves the starting utilization from 52.0% to about 53.4%
(estimate from the synthesized area), inside the floorplan check's two points.
