Montargis-DMAP interface
========================

This is what you see at the block's ports and registers. Every port is sampled or
driven on the rising edge of its clock, except that ``det_ready`` also follows
``det_sop`` within the cycle. Widths are for two tone lanes; lane ``n`` of a
lane bus is bits ``[W*n+W-1 : W*n]``.

Ports
-----

Clocks, resets and scan (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table::

   ===============  ===  =====  ========  ===================================================
   Port             Dir  Width  Clock     Description
   ===============  ===  =====  ========  ===================================================
   clk_core         in   1      --        Datapath clock, 1.12 GHz
   clk_fab          in   1      --        AHB-Lite clock, 400 MHz, asynchronous to clk_core
   rst_core_n       in   1      async     Core reset, synchronized on assertion and release
   rst_fab_n        in   1      clk_fab   AHB-Lite bus reset, asserted and released
                                          synchronously
   scan_en          in   1      --        Scan shift enable
   scan_mode        in   1      --        Scan mode: reset pins drive the logic directly
   scan_in          in   8      --        Chain inputs; chains 0 to 6 on clk_core, 7 on clk_fab
   scan_out         out  8      --        Chain outputs
   ===============  ===  =====  ========  ===================================================

Detector (west edge, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat moves when ``det_valid`` and ``det_ready`` are both high. Both lanes of a beat
carry a tone.

.. table::

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ===================================================
   det_valid        in   1      Beat valid
   det_ready        out  1      Beat accepted; low in core reset. Follows ``det_sop``
                                within the cycle and is otherwise driven from clk_core
                                flops
   det_i            in   24     I per lane, 12-bit two's complement
   det_q            in   24     Q per lane
   det_weight       in   16     SINR weight per lane, 8-bit unsigned
   det_stream       in   2      Stream position within the tone range, per lane
   det_tone         in   24     Subcarrier index per lane, 12-bit two's complement
   det_sop          in   1      First beat of a packet
   det_eos          in   1      Last beat of a symbol
   ===============  ===  =====  ===================================================

Pilot tracker (west edge, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table::

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ===================================================
   pil_valid        in   1      Pilot entry valid
   pil_ready        out  1      Entry accepted; low when the FIFO is full and in core
                                reset
   pil_first        in   1      First pilot of a packet
   pil_phase        in   12     Common phase, unsigned, 2^-12 turn
   pil_slope        in   16     Phase slope, two's complement, 2^-24 turn per subcarrier
   ===============  ===  =====  ===================================================

LDPC decoders (east edge, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat moves when ``llr_valid`` and ``llr_ready`` are both high. Every output comes from
a register, and ``llr_valid`` passes one gate with the core reset synchronizer's second
stage. While ``llr_valid`` is low the other outputs hold the last beat. They are 0
(``llr_data`` aside) after a core reset, and after a dropped symbol from the second
clk_core edge after the drop (Montargis-DMAP specification, Symbols cut off by a packet
start). That is at the latest the edge after the one that accepts the beat with
``det_sop``.

.. table::

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ===================================================
   llr_valid        out  1      Beat valid; low in core reset
   llr_ready        in   1      Decoder accepts the beat
   llr_data         out  144    LLR ``n`` (0 first in codeword order) in bits
                                ``[6n+5:6n]``, two's complement, -31 to +31; bits past
                                ``llr_count`` are 0
   llr_count        out  5      Valid LLRs in the beat, 1 to 24
   llr_ru           out  4      RU entry of the beat
   llr_cw_end       out  1      The beat holds the last LLR of a codeword
   llr_cw_pos       out  5      Position of that LLR (0 to 23); 0 when ``llr_cw_end``
                                is low
   llr_first        out  1      First beat of the entry in a packet
   llr_ru_last      out  1      Last beat of the entry in the symbol
   llr_sym_last     out  1      Last beat of the symbol
   ===============  ===  =====  ===================================================

AHB-Lite (north and south edges, clk_fab)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The north edge carries the bus request, this instance's own select and response
(slot 0), and the selects and responses of the two instances below (slots 1 and 2).
The request and slots pass through to the south edge, shifted by one slot, so that
instances abut with no channel. South slot ``k`` is north slot ``k+1`` for ``k`` = 0 and
1. South slot 2 drives its select low and its response inputs are not read.

.. table::

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ===================================================
   ahb_haddr        in   12     Address (bits 1:0 are ignored)
   ahb_htrans       in   2      IDLE, BUSY, NONSEQ, SEQ
   ahb_hwrite       in   1      Write
   ahb_hsize        in   3      Only 2 (word) is accepted
   ahb_hwdata       in   32     Write data
   ahb_hready       in   1      Bus ready
   ahb_hsel         in   1      Slot 0 select
   ahb_hrdata       out  32     Slot 0 read data
   ahb_hreadyout    out  1      Slot 0 ready
   ahb_hresp        out  1      Slot 0 response (1 is ERROR)
   ahbn_hsel        in   2      Slots 1 and 2 selects
   ahbn_hrdata      out  64     Slots 1 and 2 read data
   ahbn_hreadyout   out  2      Slots 1 and 2 ready
   ahbn_hresp       out  2      Slots 1 and 2 response
   ahbs_haddr       out  12     Copy of ``ahb_haddr``
   ahbs_htrans      out  2      Copy of ``ahb_htrans``
   ahbs_hwrite      out  1      Copy of ``ahb_hwrite``
   ahbs_hsize       out  3      Copy of ``ahb_hsize``
   ahbs_hwdata      out  32     Copy of ``ahb_hwdata``
   ahbs_hready      out  1      Copy of ``ahb_hready``
   ahbs_hsel        out  3      ``{0, ahbn_hsel}``
   ahbs_hrdata      in   96     Slots 0 to 2 read data from below (slot 2 not read)
   ahbs_hreadyout   in   3      Slots 0 to 2 ready from below (slot 2 not read)
   ahbs_hresp       in   3      Slots 0 to 2 response from below (slot 2 not read)
   ===============  ===  =====  ===================================================

``ahbn_hrdata[32k+31:32k]``, ``ahbn_hreadyout[k]`` and ``ahbn_hresp[k]`` equal
``ahbs_hrdata[32k+31:32k]``, ``ahbs_hreadyout[k]`` and ``ahbs_hresp[k]`` for ``k`` = 0
and 1. Every pass-through is buffered wire with no register, at most 250 ps pin to pin.

Bus protocol
^^^^^^^^^^^^

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY get a zero-wait OKAY.

.. table::

   =========================  ===========  ===================================================
   Transfer                   Wait states  Data phase
   =========================  ===========  ===================================================
   Write                      0            ``ahb_hwdata`` is written at the end of the cycle
   Read                       1            ``ahb_hreadyout`` low for one cycle, then high with
                                           ``ahb_hrdata``
   Error                      1            ``ahb_hresp`` high with ``ahb_hreadyout`` low, then
                                           high with ``ahb_hreadyout`` high; no register changes
                                           and ``ahb_hrdata`` is 0 in both cycles
   =========================  ===========  ===================================================

A transfer gets ERROR when ``ahb_hsize`` is not 2, or when it writes ``NRU`` or the RU
table while a commit is pending, from the data phase of the COMMIT write until
``COMMIT_PENDING`` falls. ``ahb_hrdata`` is 0 outside a read's last data-phase cycle.

Registers
---------

.. table::

   ==============  ======  ====  =========================================================
   Address         Name    Type  Description
   ==============  ======  ====  =========================================================
   0x000           ID      RO    0x444D4150
   0x004           CTRL    RW    Bit 0 COMMIT: writing 1 raises a commit request unless one
                                 is pending; reads as STATUS.COMMIT_PENDING. Other bits 0.
   0x008           NRU     RW    Bits 4:0, number of RU entries (1 to 16); no reset
   0x00C           STATUS  RO    See below
   0x010           COUNT   RO    Bits 15:0 symbols drained, bits 31:16 split read pairs,
                                 each wrapping; copied from the core by handshake. Reads 0
                                 after a fab reset until the next copy (Montargis-DMAP
                                 specification, Resets)
   0x100 + 16e     RU_CFG  RW    Entry e (0 to 15): see below; no reset
   0x104 + 16e     RU_CW   RW    Bits 15:0 NCW, bits 27:16 CWLEN
   0x108 + 16e     RU_ADJ  RW    Bits 15:0 SHRT, bits 31:16 PUNC
   0x10C + 16e     RU_REP  RW    Bits 15:0 REP
   ==============  ======  ====  =========================================================

Unmapped addresses read 0. Writes to unmapped and read-only addresses are ignored. Bits
that a register does not define read 0.

.. table:: RU_CFG

   ======  ==========  ===========================================================
   Bits    Field       Description
   ======  ==========  ===========================================================
   11:0    NSD         Data tones per stream, even, 2 to 3,920
   16:12   DTM         Tone-map distance, 1 to 31
   18:17   NSEG        log2 of the 80 MHz subblocks (0, 1 or 2)
   19      TWO_STREAM  The entry has two streams
   20      SHARED      The entry shares the previous entry's range as stream 1
   24:21   BITS        Coded bits per tone: 1, 2, 4, 6, 8, 10 or 12
   ======  ==========  ===========================================================

.. table:: STATUS

   ====  ==============  =============================================================
   Bit   Name            Description
   ====  ==============  =============================================================
   0     COMMIT_PENDING  A commit request or its acknowledge is up
   1     COMMIT_DONE     A commit completed since the last fab reset or the last write
                         of 1 to COMMIT that raised a request. A write of 0, or of 1
                         while a commit is pending, leaves it.
   2     TABLE_VALID     The core holds a valid table. Reads 0 from the take of a table
                         until its check ends
   3     TABLE_ERR       The last table taken was invalid. Reads 0 from the take of a
                         table until its check ends
   8     PILOT_MISSING   Sticky: a symbol found the next packet's first pilot
   9     PILOT_EXTRA     Sticky: a pilot was discarded at a packet start
   10    TONE_ERR        Sticky: tone order or count error, or a cut-off symbol
   11    STREAM_ERR      Sticky: stream position error
   ====  ==============  =============================================================

Bits 2, 3 and 8 to 11 live in the core and reach STATUS through two-stage
synchronizers, so a change shows within three clk_fab cycles plus two clk_core cycles.
For a sticky error these cycles count from the clk_core edge that accepts the beat
causing it, or for PILOT_EXTRA from the edge that discards the pilot.
The sticky bits are cleared when the core takes a table and by a core reset.

Outcomes where requests meet
----------------------------

The rules behind these outcomes, with their cycle counts, are in the specification
(Montargis-DMAP specification, sections Packets, symbols and pilots, Configuration and
commit, and Resets).

.. table::

   =========================================  =============================================================
   Case                                       Outcome
   =========================================  =============================================================
   Table or NRU write while a commit is       ERROR response, and the register keeps its value. This
   pending                                    includes a write in the data phase of the COMMIT write.
   COMMIT write while a commit is pending     Ignored, OKAY.
   Commit raised with no packet open and      The core takes the table at once. ``COMMIT_DONE`` is set and
   the block empty                            ``COMMIT_PENDING`` clear at most 16 clk_fab cycles after
                                              the data phase of the COMMIT write, and you can write and
                                              commit another table.
   Commit raised while a packet is open       Pending until the packet's last codeword has been sent and
                                              the block is empty, or until the next beat with det_sop.
   Commit raised and a beat with det_sop      The core takes the table on that beat once the previous packet
                                              has drained. ``det_ready`` is low on the beat until then, and
                                              the commit completes at most eight clk_fab cycles after the
                                              clk_core edge that accepts the beat. A commit raised after the
                                              beat was accepted waits for that packet to end or for the next
                                              packet start.
   Beats without det_sop after a core         Taken and dropped with no error until a beat with det_sop.
   reset, a take or a dropped symbol
   Beat with det_sop while a symbol is        ``det_ready`` is low on the beat until the symbols before have
   partly received                            left and the partial symbol is dropped (no LLR beat, not in
                                              COUNT). The beat then starts a packet, and TONE_ERR is set
                                              when it is accepted. It is accepted at the second edge after
                                              it was first presented at the earliest.
   Write then read of one register,           The read returns the written value.
   back to back
   Two reads of one bank in a cycle           Never issued: the sequencer pairs or splits them. The output is
                                              the same, and COUNT shows the splits.
   Read and write of one macro                Never: a buffer is written only after all its reads are issued.
   rst_core_n falls                           A transfer can still be taken at the first and second
                                              clk_core edges after the pin falls. ``det_ready``,
                                              ``pil_ready`` and ``llr_valid`` are low from the second edge,
                                              and the logic enters reset at the third. Transfers taken at
                                              the first two edges are dropped with the block's contents.
   rst_fab_n during a transfer                The transfer is abandoned without an ERROR response. The
                                              response is idle from the first clk_fab edge of the reset
                                              (Montargis-DMAP specification, Resets).
   First cycle after rst_fab_n rises          A transfer is taken like any other.
   First cycles after rst_core_n rises        The logic leaves reset at the second clk_core edge after the
                                              pin rises, and the first transfer can be taken at the third.
                                              From the second edge on ``pil_ready`` is high, ``det_ready``
                                              is high except on a beat with det_sop before a table is
                                              taken, and ``llr_valid`` stays low until data.
   rst_fab_n during a pending commit          The request and the table are kept. The commit completes and
                                              sets COMMIT_DONE.
   rst_core_n during a pending commit         The request stays up, and the core takes the table as soon as
                                              it leaves reset. If the table check had ended just before the
                                              reset and the acknowledge had already crossed, the commit
                                              completes with TABLE_VALID clear, and you commit it again.
   Both resets together                       Everything returns to reset and no commit is pending. Hold
                                              both for at least four clk_fab cycles with both clocks
                                              running.
   Core reset in mid-packet                   Tones, reads and beats in flight are dropped. The detector
                                              must start again with a packet start, and a symbol that was
                                              only partly sent is lost.
   =========================================  =============================================================
