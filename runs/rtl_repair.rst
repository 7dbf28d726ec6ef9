RTL repair: commit status and full-rate throughput
==================================================

Two faults of the RTL at commit 83e070c were repaired in one change of the RTL (commit
2761955, with three of its signals taken off late paths in 4c0a8ae, and the document
change between them). Both were found by reading the RTL against the
specification and then shown in the bench. The fifth layout is of the RTL before the
repair.

Commit status
-------------

After a COMMIT write, STATUS could read 0x008 (neither COMMIT_PENDING nor COMMIT_DONE)
and then 0x00A, so the first read with COMMIT_DONE showed the previous table's verdict,
or none after a valid table. The acknowledge rose at the take, while the table check
writes ``table_valid`` and ``table_err`` 18 clk_core cycles later; ``commit_pending``
fell in the clk_fab cycle in which the synchronized acknowledge fell, one edge before
``commit_done`` rose; and an invalid-to-valid change moved both verdict bits on one
clk_core edge, each through its own synchronizer, so a clk_fab edge between the two
arrivals could show both set.

The acknowledge now rises in the cycle after the check ends, ``commit_pending`` also
holds while the acknowledge's fall is seen and COMMIT_DONE not yet set, and a take
clears both verdict bits. The bounds follow from the synchronizers, each taken as three
cycles of its destination clock plus the one-clk_core-period crossing budget: 16 clk_fab
cycles from the COMMIT data phase for an idle commit (nine before the repair), and eight
from the acceptance of the det_sop beat at which a table is taken.

.. table:: STATUS after a COMMIT write, commit run (reads two clk_fab cycles apart)

   ====================================  ================================  ================================
   Check                                 Before (83e070c)                  After
   ====================================  ================================  ================================
   Read with neither pending nor done    at 6 cycles, most phases          none at five phases
   First read with COMMIT_DONE           0x00A after a valid table         the taken table's verdict
   Idle commit done                      8 cycles                          14 to 16 cycles (bound 16)
   Commit at a det_sop beat              --                                5.1 cycles (bound 8)
   ====================================  ================================  ================================

Lost cycles at full rate
------------------------

With ``det_valid`` high in every cycle and ``llr_ready`` high, the drain of some shapes
grew by one cycle a symbol until the write FIFO was full and ``det_ready`` fell. A cycle
trace of the units gave three causes:

- Tone buffer: a completed word became ``waiting`` and was written in the next cycle, and
  a beat that hit a waiting slot was held. The next symbol restarts at word 0 of the other
  buffer, so a symbol whose last word lies in the slot of the next symbol's first word
  cost a cycle (RU106 with two streams, and one stream whose last word lies in bank 0).
  The word is now written from the beat that completes it.
- Sequencer: a window of four single-tone groups issues in two cycles only while the load
  of its first half overlaps the previous window's pending item. An entry with
  ``Nsub mod 4 = 2`` ended in a short window with nothing pending, so the next entry's or
  symbol's first half cost a cycle (RU242 with one stream). A group pair or short window
  now queues behind the last pending item, and the next two entries are prepared in a
  ring of two slots, so an entry of one read pair can follow another.
- Deparser: an entry whose last LLRs spill past a 24-LLR beat (BITS 8 and 10) forced an
  idle slot so that the packer could send the second beat. This loss was not among the
  faults first listed; the full-rate checks found it at BITS 10 (RU242 with one stream,
  2x996 with one stream at BITS 8 and 10). The spill now goes out from a flush register
  while the packer takes the next chunk. A chunk that closes a beat in that cycle (BITS
  12, or an entry that ends in its first slot) becomes the next flush, so the packer runs
  one beat late until a chunk closes no beat. One beat of skid is enough: every entry that
  spills has a first chunk that closes no beat, which takes the lag back before its own
  spill.

.. table:: Drain at full rate in cycles, first and last symbol, bench

   ============================  ==================  ==================
   Case                          Before (83e070c)    After
   ============================  ==================  ==================
   RU26, two streams             48, 55              48, 48
   RU106, one stream             76, 83              76, 76
   RU106, two streams            126, 133            126, 126
   RU242, one stream             142, 153            142, 142
   RU242, one stream, BITS 10    143, 154            143, 143
   RU484, two streams            492, 499            492, 492
   RU996, two streams            1,004, 1,011        1,004, 1,004
   2x996, one stream             1,004, 1,009        1,004, 1,004
   2x996, two streams            1,985, 1,990        1,985, 1,985
   16 entries of NSD 102         856 (816 reads)     841
   16 entries of NSD 2           54, 97              40, 40
   spill (BITS 10 and 12 mixed)  181, 203            180, 180
   ============================  ==================  ==================

The "before" column is the bench's failure lines on the RTL of 83e070c, except for spill,
which was measured on an intermediate RTL whose deparser still held the idle slot when
the next chunk closed a beat. Every other full-rate case
of the bench keeps a constant drain with ``det_ready`` high in both columns. The workload
keeps its 3,920-cycle symbols and 3,947-cycle drain; the multi-RU drains of the
specification were measured again (specification, Multi-RU frames).

Tests, coverage and mutants
---------------------------

Each new check was run on the RTL of 83e070c and ended ``BENCH FAIL``: the commit run's
status step (30 errors), su_two_tones and multiru on the full-rate cases. The det_sop
bound was seen to fail with the bench's bound set to 3. ``signoff run signoff/dmap.toml
--only lock,design,bench,mutants,coverage`` on the RTL of 4c0a8ae (that of 2761955 gave
the same bench figures and mutants)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.755 %, 2036 of 2041; branches 99.733 %, 1120 of 1123
   PASS  mutants      all 28 of 30 caught (2 proved equivalent, 1 set aside); control 20 of 20

The first draw on the repaired RTL left four survivors. Two are caught by new cases:
``spill`` (the deparser's held idle slot, since removed with it) and ``eos_held``, a
symbol cut by an early ``det_eos`` in the slot of word 3 while the other buffer is still
unread (tone buffer, ``complete`` of slot 3). The two that still survive were argued to
have no effect at the ports, with a trace of the bench and an exhaustive replay, not with
a proof that ``signoff`` accepts:

- Tone buffer, ``hit != 2'b00`` stuck at 0 in ``gathered`` of slot 3: a word is filled by
  consecutive beats, and ``word_last`` closes every word and every range, so a slot that is
  gathered, not waiting and not hit does not exist when a symbol ends. An instrumented
  copy never saw that state in the twelve runs, nor over an early ``det_eos`` at each of
  162 beat positions of a mixed table.
- Sequencer, a carry into bit 9 of ``double_wrap2_tone``: the value is used only when two
  tone map steps both wrap, which needs ``NSD/DTM = 1`` (an addend of exactly 2), and is
  otherwise discarded at the entry's end. A replay of the generator over all 11,136 legal
  one-subblock entries matched the tone map everywhere.

The stack's own draw (``doc/stack_bench.rst``) caught 29 of 30 and 17 of 20. Of its four
survivors, ``pending_single`` stuck at 1 in the sequencer, a flag of 4c0a8ae, first passed
the block's twelve runs too. A shared 102-tone range at DTM 17 whose last full windows
split, followed by a 52-tone two-stream entry, leaves three items pending when that
entry's short window arrives; that case (``shared_short``, in the multiru run) now fails
on a copy of the RTL with the mutation made by hand (30 LLR beats differ) and passes on
the RTL.

Not checked
-----------

- The skid's flush beat that starts its entry uses a codeword preload captured a cycle
  before it is sent. That holds while no beat of the same entry is in flight, which needs
  a table of one or two entries that all close a beat in their first slot, and such a
  table never spills. This was seen in an instrumented bench, not proved.
- Every layout check: the RTL has been synthesized, placed and globally routed
  (``runs/grt_sixth.rst``), not routed in detail or signed off.
