Montargis-DMAP specification
============================

Montargis-DMAP is the receive soft demapper and stream deparser of one radio of a
tri-band Wi-Fi 7 access point. It takes equalized tones from the MIMO detector,
removes the residual phase that the pilot tracker measures, holds one OFDM symbol
while the next one arrives, and sends 6-bit LLRs to the LDPC decoders in codeword
order. It is hardened as an arrayable ASAP7 macro that closes at 1.12 GHz, and three
instances abut north to south in one column of the chip.

The ports and registers are specified in the interface description (Montargis-DMAP
interface). The reference model in ``model/`` implements every rule of this document
bit for bit, and the testbench compares the RTL with it.

Data flow
---------

Two tone lanes run side by side (``LANES`` = 2). One tone per lane per cycle is
accepted from the detector, and one tone per lane per cycle is read back from the
tone buffer, so a full 320 MHz symbol of 7,840 tones (two streams of 3,920 data
tones) takes 3,920 cycles of clk_core. A symbol period is 15,232 cycles.

.. table:: Units

   ===============  =========  ==========================================================
   Unit             Clock      Function
   ===============  =========  ==========================================================
   Input            clk_core   Detector and pilot handshakes, pilot FIFO, sequence checks,
                               data-tone index
   Derotator (x2)   clk_core   Phase from common phase and slope, quarter-wave sine table,
                               complex multiply
   Tone buffer      clk_core   Two symbol buffers of four SRAM banks, write gather and read
                               word select in four slots
   Sequencer        clk_core   RU sequencing, inverse tone map, segment and stream deparse
                               order, look-ahead read pairing, read credits
   Deparser         clk_core   Elastic tone buffer, dimension crossbar, LLR units, beat
                               packing, codeword flags, output FIFO
   LLR (x4)         clk_core   Max-log LLRs of one PAM dimension
   Registers        clk_fab    AHB-Lite slave, RU table, status, pass-through
   Crossing         both       Commit and status handshakes, synchronizers, reset
                               synchronizers
   ===============  =========  ==========================================================

A tone travels as follows. The input unit registers the detector beat, assigns each
tone its data-tone index and stream position, and passes it to the derotator of its
lane. The derotated tone is gathered with seven others into a 256-bit word and written
into the buffer that is filling. When the symbol's last word is written, that buffer
is handed to the read side, and the input goes on into the other buffer. The sequencer
walks the active RU table, computes the tones of each RU in codeword order, and issues
two tone reads per cycle against credits of the elastic buffer. The deparser reorders
the I and Q samples of each group of tones into codeword order, computes the LLRs, and
packs them into beats of 24.

Formats and arithmetic
----------------------

Tone samples
^^^^^^^^^^^^

I and Q are 12-bit two's complement. The weight is an 8-bit unsigned SINR weight
(0 to 255) that is carried unchanged to the LLR units. ``det_tone`` is the signed
subcarrier index (12 bits), used only by the derotator and the sequence check.

Derotation
^^^^^^^^^^

The pilot tracker gives each symbol a common phase ``P`` (``pil_phase``, 12 bits,
unsigned, in units of 2^-12 turn) and a phase slope ``S`` (``pil_slope``, 16 bits, two's
complement, in units of 2^-24 turn per subcarrier). For a tone with subcarrier index
``n`` the phase is, in units of 2^-24 turn,

.. code-block:: text

   phi = (P * 4096 + S * n) mod 2^24
   idx = ((phi + 8192) >> 14) mod 1024          (10-bit table phase)

The quarter-wave table holds ``T[i] = floor(4096 * sin(2*pi*i/1024) + 0.5)`` for
``i`` = 0 to 256, so ``T[256]`` = 4096. With ``q = idx >> 8`` and ``r = idx mod 256``:

.. table:: Cosine and sine by quadrant

   ===  ============  ============
   q    c             s
   ===  ============  ============
   0    T[256 - r]    T[r]
   1    -T[r]         T[256 - r]
   2    -T[256 - r]   -T[r]
   3    T[r]          -T[256 - r]
   ===  ============  ============

The tone is multiplied by ``exp(-j*2*pi*phi)``:

.. code-block:: text

   I' = sat12(rne((I*c + Q*s) / 4096))
   Q' = sat12(rne((Q*c - I*s) / 4096))

``rne`` rounds half to even and ``sat12`` saturates to -2048 to 2047. The widths were
sized against a double-precision reference in the model (see the sizing report in
``model/``).

LLRs
^^^^

A tone of ``b`` coded bits (``b`` = 1, 2, 4, 6, 8, 10 or 12) carries ``s = max(1, b/2)``
bits in each PAM dimension: I holds the first ``s`` bits and Q the last ``s``. For
BPSK (``b`` = 1) only I is used.

For one dimension with sample ``y``, ``M = 2^s`` levels are spaced ``2d`` apart with
``d = 2^(10 - s)``. Level ``j`` (0 to M-1) lies at ``A_j = (2j - M + 1) * d`` and carries
the Gray label ``g_j = j xor (j >> 1)``. The outer 4096-QAM level lies at 1,008 and the
BPSK and QPSK levels at -512 and +512, which leaves one bit of headroom in 12 bits for
the rotation that the derotator removes. Bit ``k`` of the dimension (``k`` = 0 first,
the label's most significant bit) is bit ``s-1-k`` of the label.

The sample is first clamped to the grid, ``y_c = min(max(y, -1024), 1023)``. With ``a0``
and ``a1`` the nearest levels to ``y_c`` whose bit ``k`` is 0 and 1, the max-log metric is

.. code-block:: text

   lambda_k = ((y_c - a1)^2 - (y_c - a0)^2) / (4d)
            = (j0 - j1) * (y_c - d * (j0 + j1 - M + 1))       (exact integer)

where ``j0`` and ``j1`` are the level indices of ``a0`` and ``a1``. A positive value
favours a 0. The output LLR is

.. code-block:: text

   LLR_k = sat31(rna(lambda_k * w / 2^(13 - s)))

``rna`` rounds half away from zero, ``sat31`` saturates to -31 to +31, and ``w`` is
the tone's weight. LLRs are 6-bit two's complement on the output bus; -32 never
occurs.

Note that the result equals the same rule with ``d = 2^(11 - s)`` and a shift of
``14 - s`` applied to ``2 * y_c``, so a unit built for that grid gives exactly these LLRs
when it is fed ``{y_c[10:0], 0}``.

Tone buffer
-----------

Eight ``fakeram7_256x256`` macros form two symbol buffers of four banks. Buffer A is
the west column (A0 to A3, north to south), buffer B the east column (B0 to B3). Slot
``i`` is the pair Ai and Bi at the same height. A buffer holds 1,024 words of eight
tones. Tone ``u`` (0 to 7) of a word lies in bits ``32u`` to ``32u+31``: I in the low
12 bits, Q in the next 12 and the weight in the top 8. Word ``w`` of a buffer lies in
bank ``w mod 4`` at macro address ``w >> 2``.

Tone ranges
^^^^^^^^^^^

An RU entry of one or two streams owns a tone range. Two one-stream entries may share
a tone range (two users of UL MU-MIMO); the second entry is marked ``SHARED`` and
takes the range of the entry before it. A range carries two streams if its entry has
two streams or is shared, else one.

Ranges get word bases in table order: the first range starts at word 0 and each range
takes ``streams * ceil(NSD / 8)`` words. Tone ``t`` (the data-tone index, 0 to NSD-1)
of stream position ``p`` lies in word ``base + 2*floor(t/8) + p`` of a two-stream range
and in word ``base + floor(t/8)`` of a one-stream range, as tone ``t mod 8`` of the word.
The table is valid only if all ranges fit in 1,024 words.

Writes
^^^^^^

The eight tones of a word are collected in the gather register of the word's slot
and written in one access, because the macro has no write mask. A word is written when
its eighth tone arrives, or at the end of its range's stream in the symbol, whichever is
first. Unwritten tones of a word keep whatever the macro held. The two tones of a beat
always go to the same word or to adjacent words, which lie in different banks, so two
writes never collide.

Ping-pong
^^^^^^^^^

Symbols alternate between the buffers, starting with A after a core reset or a dropped
symbol. A buffer is handed to the read side in the cycle after its last word is written.
The input may accept the next symbol's tones at once, but a word is written into a buffer
only once the read side has issued every read of that buffer's previous symbol. Because a
word needs at least four cycles of tones, this costs no cycle when the read side keeps
up. Reads and writes therefore never meet in one macro.

Codeword order
--------------

Each RU entry has ``NSD`` data tones per stream, a tone-map distance ``DTM``, ``NSEG``
80 MHz subblocks (1, 2 or 4), one or two streams and ``b`` bits per tone. The order in
which the transmitter spread one symbol's coded bits over tones is inverted as follows.

The stream parser gives the streams ``s`` bits in turn, the segment parser gives the
subblocks ``s`` bits in turn, and the LDPC tone mapper moves constellation point
``k`` of a subblock of ``Nsub = NSD / NSEG`` tones to data tone

.. code-block:: text

   TM(k) = DTM * (k mod (Nsub / DTM)) + floor(k / (Nsub / DTM))

so that point ``k`` of subblock ``l`` is data tone ``t = l * Nsub + TM(k)``. With
``s`` bits per PAM dimension, every block of ``s`` bits of the parsers is one dimension
of one tone. The entry's LLRs of one symbol are therefore, in codeword order:

.. code-block:: text

   for k in 0 .. Nsub-1:                       (a group of G = streams * NSEG tones)
       for dim in I, Q:                        (I only for BPSK)
           for l in 0 .. NSEG-1:
               for p in the entry's stream positions:
                   the s LLRs of dimension dim of tone (p, l*Nsub + TM(k)), bit 0 first

``DTM`` must divide ``Nsub``. The standard values are 1 (26-tone RU), 3 (52), 6 (106),
9 (242), 12 (484) and 20 (996, and each 996-tone subblock of 2x996 and 4x996). A shared
entry has one stream position, its own (0 for the first entry of the range, 1 for the
second).

Read pairing
^^^^^^^^^^^^

The sequencer issues the tones of each entry in the order above, two per cycle. When a
group has two or more tones, the two tones of a cycle are consecutive tones of one
group. In a two-stream group they lie in adjacent words, and in a one-stream range with
two or four subblocks they lie 122 or 123 words apart, so they are in different banks.
In a shared range the words of the two users interleave, so the same two tones lie 244
or 246 words apart, and a pair 244 words apart falls in one bank. The sequencer splits
every group pair whose tones lie in different words of one bank, reading the first tone
in one cycle and the second in the next.

When a group has one tone (one stream, one subblock), tones are taken in windows of four
(the last window of an entry holds two if ``Nsub mod 4 = 2``). The sequencer reads the
window as pairs (0,1)(2,3) if neither pair shares a bank, else (0,2)(1,3), else
(0,3)(1,2); two tones of one word never conflict. If no pairing is free, it reads
(0,1)(2,3) and splits each conflicting pair over two cycles. The deparser puts the
window back in order. The model shows by enumeration that no single-user configuration
ever needs the split (zero conflicts over every RU size, stream count and MCS), and counts
the splits of multi-RU frames with shared ranges, which are the only ones that occur.

Beats
^^^^^

The LLRs of each entry in each symbol are cut into beats of 24, in order. Only the
last beat of an entry in a symbol can hold fewer than 24 (``llr_count``). Entries follow
each other in table order, and each starts a new beat.

Codewords
^^^^^^^^^

Each entry has its own codewords, which run on across the symbols of a packet.
Codeword ``c`` (0 to NCW-1) of an entry is

.. code-block:: text

   L(c) = CWLEN - [c < SHRT] - [c < PUNC] + [c < REP]

LLRs long, where ``[x]`` is 1 when ``x`` holds. You compute the fields from the totals of
the LDPC encoding process: ``CWLEN = L_LDPC - floor(N_shrt/N_CW) - floor(N_punc/N_CW) +
floor(N_rep/N_CW)``, ``SHRT = N_shrt mod N_CW``, ``PUNC = N_punc mod N_CW`` and
``REP = N_rep mod N_CW``. The codeword count restarts at the first symbol of each packet.
A beat that holds the last LLR of a codeword has ``llr_cw_end`` set and that LLR's
position in ``llr_cw_pos``; the next LLR, in the same beat or the next, starts the next
codeword. Every codeword must be at least 24 LLRs long, so a beat holds at most one
boundary. LLRs after the last codeword of an entry belong to no codeword and never set
``llr_cw_end``.

Packets, symbols and pilots
---------------------------

The detector sends a packet as a run of symbols. A symbol holds, for each range in table
order, for each data-tone index ``t`` in ascending order, the tone of each stream position
of the range (0 then 1), two tones per beat in lane order. ``det_sop`` marks the first
beat of a packet and ``det_eos`` the last beat of each symbol.

A beat without ``det_sop`` belongs to the packet that the last ``det_sop`` started. No
packet is started after a core reset, after a take of a table (see Configuration and
commit) or after a dropped symbol (below). Beats without ``det_sop`` are then taken and
dropped, with no error, until a beat with ``det_sop`` arrives. They take no pilot entry,
and the pilot FIFO may be empty. The codeword counts and ``llr_first`` therefore always
start at a beat with ``det_sop``.

The input unit counts the tones, so the tone's place in the buffer never depends on
``det_tone``. It checks that ``det_stream`` equals the expected stream position and that
``det_tone`` rises within each range and stream position, and flags errors in the status:

.. table:: Sequence errors

   ===================  ====================================================  ==========================================
   Error                Case                                                  Effect on the data
   ===================  ====================================================  ==========================================
   STREAM_ERR           ``det_stream`` differs from the expected position     None, the tone is stored where counted
   TONE_ERR             ``det_tone`` does not rise within a range and stream  None
   TONE_ERR             ``det_eos`` before the symbol's last tone             The symbol ends there. Its missing tones
                                                                              are stale and it is drained in full.
   TONE_ERR             a beat after the symbol's last tone without eos       The beat is dropped and the symbol ends
                                                                              at the next ``det_eos``
   TONE_ERR             a beat with ``det_sop`` after the first beat of a     The symbol is cut off and dropped, and the
                        symbol and before its ``det_eos`` beat                beat starts a packet (see below)
   ===================  ====================================================  ==========================================

Each symbol takes one pilot entry from a two-entry FIFO. An entry holds the common phase,
the slope and ``pil_first``, which the tracker sets on the first pilot of a packet.

- A symbol's first beat is accepted only when the FIFO holds an entry, so a late pilot
  stalls the detector.
- On a beat with ``det_sop``, entries without ``pil_first`` are discarded, each setting
  PILOT_EXTRA, until an entry with ``pil_first`` is at the head. That entry is used.
  Entries are discarded only while no commit is pending and a valid table is held, so on
  a beat that waits for a take they are discarded after it, and the take does not clear
  PILOT_EXTRA.
- On the first beat of a later symbol of the packet, an entry with ``pil_first`` at the
  head belongs to the next packet. The symbol is derotated with the previous symbol's
  pilot and PILOT_MISSING is set. The entry stays. Otherwise the head is used.
- The entry used is removed from the FIFO.

A pilot sent twice is therefore found at the next packet start, and the symbols
between use pilots one symbol late.

Symbols cut off by a packet start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat with ``det_sop`` that is presented after the first beat of a symbol and before its
``det_eos`` beat cuts that symbol off. ``det_ready`` is low on the beat while the block
does the following:

#. It waits until every symbol before the cut one has left the block, which is one
   cycle after the handshake of its last LLR beat, and until every beat accepted so far
   has reached the tone buffer.
#. It drops the cut symbol in one cycle. Its gathered tones are discarded, it is never
   read, it gives no LLR beat and COUNT does not count it. If every tone of the symbol
   had arrived and only ``det_eos`` was missing, the symbol was complete and has been
   drained as usual, so nothing is lost.
#. From the next cycle the beat is a packet start under the usual rules. It waits for a
   valid table and for a pending commit to be taken, and then pilot entries without
   ``pil_first`` are discarded, each setting PILOT_EXTRA.

The pilot entry that the cut symbol took is not returned to the FIFO. The drop ends the
cut packet, so a pending commit is taken right after it, before the beat with ``det_sop``
is accepted. TONE_ERR is set when that beat is accepted and PILOT_EXTRA after the take,
so the take clears neither.

With a valid table, no commit pending, an entry with ``pil_first`` at the head of the pilot
FIFO and a write credit, the beat is accepted at the latest of these clk_core edges:

- the second edge after the first edge at which it was presented
- the third edge after the handshake of the last LLR beat of the symbols before the cut
  one
- the tenth edge after the last beat of the cut symbol was accepted, or later while the
  tone buffer holds that beat back because the buffer it goes to is still being read.

Configuration and commit
------------------------

You write the RU table and ``NRU`` over AHB-Lite and then set ``CTRL.COMMIT``. The table
and ``NRU`` are the only configuration that crosses to clk_core. They cross by a
four-phase request and acknowledge handshake and are held stable while the commit is
pending, from the data phase of the COMMIT write until ``COMMIT_PENDING`` falls. A write
to the table or ``NRU`` in that time gets an error response and changes nothing. This
includes a write whose address phase falls in the data phase of the COMMIT write. A fab
reset keeps the table, ``NRU`` and a raised request.

A packet is open from its ``det_sop`` beat until every entry below ``NRU`` of the active
table has sent the last LLR of its last codeword (``NCW`` codewords). An entry with
``NCW`` = 0 counts as ended. No packet is open after a core reset, a take or a dropped
symbol. The core takes a pending table in one of two ways:

- at once, when no packet is open and the block holds nothing: no tone of a partly
  received symbol, no symbol waiting or being read, no read in flight and no LLR beat in
  the deparser or the output FIFO
- on a beat with ``det_sop``, once every symbol of the previous packet has left the
  block. ``det_ready`` is low on that beat until then.

A commit that you make while the block is idle between packets therefore completes at
once, and you can then write and commit another table. With the block idle,
``COMMIT_PENDING`` is clear and ``COMMIT_DONE`` set at most 16 clk_fab cycles after the
data phase of the COMMIT write. A commit made while a packet is open stays pending until
the packet has ended and the block is empty, or until the next beat with ``det_sop``.
When it waited for the packet's end, it completes at most 16 clk_fab cycles after the
packet's last LLR beat leaves the port. When it is taken at a beat with ``det_sop``, it
completes at most eight clk_fab cycles after the clk_core edge that accepts that beat. If
no commit is pending, a packet uses the active table.

The acknowledge of a commit rises only when the table check has ended, so the first read
of STATUS that shows ``COMMIT_DONE`` also shows the taken table's ``TABLE_VALID`` and
``TABLE_ERR``, and ``COMMIT_PENDING`` stays set until ``COMMIT_DONE`` is. The take clears
both verdict bits, and the end of the check, 18 clk_core cycles later, sets one of them,
so no read shows both set.

A take ends the packet, so symbols without ``det_sop`` that arrive after it are dropped
(see Packets, symbols and pilots). The codeword count of every entry therefore restarts
only at a beat with ``det_sop``, together with ``llr_first``. Symbols of a packet whose
codewords have all ended still belong to it until a take, and their LLRs belong to no
codeword.

When it takes a table the core checks it and computes the range bases. A table is
invalid if ``NRU`` is 0 or over 16, an entry's ``BITS`` is not one of the seven values,
an entry's ``NSD`` is 0, odd or over 3,920, a shared entry is the first or follows a
two-stream or shared entry, or the ranges need more than 1,024 words. Taking a table
clears the core's sticky errors and sets or clears TABLE_ERR. With an invalid table, or
no table since the core reset, ``det_ready`` stays low on a beat with ``det_sop`` until
a valid table is taken.

Resets
------

Each clock domain has its own active-low reset. A reset of one domain alone does this:

.. table:: Resets

   ===============  ==================================================================  =================================
   Reset            Core side                                                           Fab side
   ===============  ==================================================================  =================================
   ``rst_core_n``   Empties both buffers, every pipeline and the output FIFO. Marks     Keeps every register. The status
                    the active table invalid and clears sticky errors and counters.     shows the core's cleared errors
                    Closes ``det_ready``, ``pil_ready`` and ``llr_valid`` one           once they have crossed.
                    clk_core edge before the logic enters reset.
   ``rst_fab_n``    Nothing                                                             Clears COUNT, COMMIT_DONE and the
                                                                                        bus state. Keeps the RU table,
                                                                                        NRU, a raised commit request and
                                                                                        the core's status bits.
   ===============  ==================================================================  =================================

``rst_core_n`` is synchronized to clk_core on assertion as well as on release. The pin
drives only the first stage of a two-stage synchronizer, which a third stage follows,
and the fab side's own view of it (below). The second stage closes ``det_ready``,
``pil_ready`` and ``llr_valid``. ``pil_ready`` and ``llr_valid`` pass a gate fed only from
flops, so in mode func they change only at clk_core edges. ``det_ready`` follows
``det_sop`` within the cycle, and is otherwise driven from clk_core flops. The logic is
in reset while the second and third stages are both low. Counting clk_core edges from
the first one after the pin changes:

- After the pin falls, a transfer can still be taken at the first and second edges.
  ``det_ready``, ``pil_ready`` and ``llr_valid`` are low from the second edge on, and the
  logic enters reset at the third. Transfers taken at the first two edges are dropped
  with the rest of the block's contents.
- After the pin rises, the logic leaves reset at the second edge, and the first transfer
  can be taken at the third. From the second edge on ``pil_ready`` is high, ``det_ready``
  is high except on a beat with ``det_sop`` before a table is taken, and ``llr_valid``
  stays low until there is data.

Hold ``rst_core_n`` low for at least three clk_core cycles. A shorter pulse may close the
ports for a cycle or two without resetting the logic, and no transfer is lost then.
clk_core must run while ``rst_core_n`` is low, because the ports close and the logic
enters reset only at its edges. After release no packet is open, so a commit request that
was raised during or before the core reset is taken as soon as the logic leaves reset.

``rst_fab_n`` is the AHB-Lite bus reset, asserted and released synchronously to clk_fab.
It drives the fab logic directly, so a transfer in the first clk_fab cycle after release
is taken like any other. It returns COUNT, COMMIT_DONE and the bus state to their reset
values. STATUS bits 2, 3 and 8 to 11 have no fab reset and go on showing the core's state. After a fab reset alone COUNT reads 0 until the next copy from the
core, which arrives at most seven clk_fab cycles plus eight clk_core cycles after the
first clk_fab edge at which ``rst_fab_n`` is sampled high (nine clk_fab cycles at the
functional periods). The RU table and ``NRU`` have no reset. A raised commit request is
kept through a fab reset until the core acknowledges it, so a raised commit always
completes and ``STATUS.COMMIT_DONE`` says so.

The slave's response outputs ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come
straight from clk_fab flip-flops. At every rising clk_fab edge at which ``rst_fab_n`` is
sampled low they load the idle response (``ahb_hreadyout`` high, ``ahb_hresp`` low for
OKAY, ``ahb_hrdata`` 0). From the first clk_fab edge of a fab reset until the first edge
at which ``rst_fab_n`` is sampled high, the slave therefore shows the idle response, and a
transfer whose data phase is cut by the reset is abandoned without an ERROR response.
A write whose data phase ends at that first edge still loads the RU table or ``NRU`` with
the ``ahb_hwdata`` of that edge, because neither has a reset. A COMMIT write that ends
there raises a commit request, which is kept and completes like any other.
Between the assertion of ``rst_fab_n`` and that first edge the outputs keep their values,
because no input reaches them without a register. The pass-through outputs (``ahbn_*``
and ``ahbs_*``) have no register and follow their inputs during a fab reset as at any
other time.

The fab side sees ``rst_core_n`` through a reset synchronizer of its own, which asserts
at once. While both resets are asserted it clears the commit request, the acknowledge it
has seen and ``COMMIT_DONE``, so no commit is pending after power-up. At power-up, assert
both resets together and hold them for at least four clk_fab cycles with both clocks
running at their functional periods. The core needs five clk_core edges to reset every
flop, and the fab side then needs two clk_fab edges to see the core's cleared
acknowledge and status through its synchronizers. Four clk_fab cycles cover both.

In scan mode (``scan_mode`` = 1) both reset pins drive the logic directly, bypassing the
synchronizers. The handshake ports are still closed by the second synchronizer stage.

Clocks and modes
----------------

.. table:: Clocks

   ========  ===========================  ===============  ===================
   Clock     Period                       Uncertainty      Domain
   ========  ===========================  ===============  ===================
   clk_core  0.892857 ns (1.12 GHz)       27 ps setup,     datapath, buffers
                                          8 ps hold
   clk_fab   2.5 ns (400 MHz),            75 ps setup,     AHB-Lite slave and
             asynchronous to clk_core     8 ps hold        registers
   ========  ===========================  ===============  ===================

In mode ``func`` both clocks run at these periods with ``scan_mode`` and ``scan_en`` at
0. In mode ``shift`` both run at 10 ns with both at 1. Every flip-flop except the
reset synchronizers is a scan flop with a synchronous reset, on a chain of one clock.
Clock gates (``dmap_clock_gate``) have their test enable on ``scan_en`` and are open
while their domain is in reset.

Latency and throughput
----------------------

The drain of a symbol starts in the cycle after its last word is written. The budget
from the last tone of a full symbol to its last LLR beat is 3,950 cycles: 3,920 for the
drain, 10 from the detector pins to the SRAM write, 16 from the first read to the last
beat, and 4 of margin. Back-to-back full symbols leave a beat every cycle at 4096-QAM.

Multi-RU frames
^^^^^^^^^^^^^^^

The 3,950-cycle bound is the signed-off one, and it holds for single-user frames. A
frame of several RUs can meet bank conflicts, and the figures below are measurements
of such frames, not bounds. A bank conflict is a cycle in which the read side wants two
tones from one bank of the buffer that it drains. Writes never conflict (see Writes and
Ping-pong), so every conflict is a read pair that the sequencer splits over two cycles
(see Read pairing). Each split costs exactly one read cycle and is counted in COUNT bits
31:16.

The testbench measures the drain as for the workload, from the accepted ``det_eos``
beat of a symbol to its last LLR beat with ``llr_ready`` held high, and reads the split
pairs from COUNT after each case. Each case is committed and sent after the previous
one has drained, and its symbols follow each other at once. You can repeat the runs
with ``tests/bench/run_bench.sh modulations multiru``, which print a line
``multi-RU case`` for each case.

.. table:: Multi-RU drain, measured

   ==============  ===  ========  =======  =============  ===========  ===========
   Case            RUs  Tones a   Symbols  Drain latency  Split pairs  Run
                        symbol             (cycles)       (cycles)
   ==============  ===  ========  =======  =============  ===========  ===========
   mod_b1          3    486       2        267            0            modulations
   mod_b2 to       3    486       2        268            0            modulations
   mod_b12
   overdrive       2    672       2        360            0            modulations
   multiru         9    1,692     2        895            24           multiru
   table16         16   1,124     3        600            12           multiru
   shared996       2    1,960     2        1,045          40           multiru
   shared4x242     8    1,872     2        1,169          208          multiru
   shared2x996     2    3,920     2        3,952          1,968        multiru
   shared4x996     2    7,840     2        7,881          3,936        multiru
   shared_short    3    300       2        322            148          multiru
   table16_nsd102  16   1,632     1        841            0            multiru
   table16_nsd2    16   32        12       40             0            multiru
   ==============  ===  ========  =======  =============  ===========  ===========

The drain latency is the largest over the symbols of the case, and the split pairs are
the case's total. A symbol whose reads start at once drains in its read cycles (half its
tones plus its split pairs) and 24 to 32 cycles more, as a single-user symbol does
(3,947 = 3,920 + 27 in the workload). Where a symbol needs splits, its reads outlast its
input, so the next symbol waits for them. That wait is part of the largest figure, for example
1,065 cycles for the first symbol of shared4x242 and 1,169 for the second.

Ranges of two or four subblocks shared by two users (shared2x996 and shared4x996) split
half of their group pairs, 984 and 1,968 a symbol, so a symbol takes 2,944 and 5,888
read cycles. Their first symbols drain in 2,968 and 5,913 cycles, and their second
symbols wait for the first, so both cases exceed the 3,950-cycle bound.

Size and lanes
--------------

The first synthesis at two lanes gave 132,651 cells (15,477 um2) against the 50,000 of
the plan (see the run record of the first synthesis for the count per unit). The lanes
set the number of derotators, LLR units and crossbar ports, so one lane would come
nearest to the plan, at roughly 100,000 cells, and three lanes would give roughly
165,000. One lane would halve the throughput: a full symbol would take 7,840 cycles,
which breaks the 3,920-cycle symbol time and the 3,950-cycle drain bound, and it would
fill only half of the 24-LLR bus at 4096-QAM. The block therefore keeps two lanes. The
count stays under the 150,000 cells that a synthesized netlist may hold.
