Montargis-DMAP microarchitecture
================================

This note fixes the module hierarchy and the signals between units, so that each unit
can be built and tested on its own. Types are in ``rtl/dmap_pkg.sv``.

Hierarchy
---------

.. table::

   ===================  ==========================================================
   Module               Contents
   ===================  ==========================================================
   dmap                 Top: core reset synchronizer and port gate, scan ports
   dmap_reset_sync      Two-stage reset synchronizer with scan bypass, for the fab
                        side's view of the core reset
   dmap_sync            Two-stage synchronizer of one bit
   dmap_clock_gate      Integrated clock gate with test enable
   dmap_sram            Wrapper of ``fakeram7_256x256``
   dmap_regs            AHB-Lite slave, registers, RU table, pass-through (clk_fab)
   dmap_crossing        Commit handshake, status synchronizers, counter handshake
   dmap_table           Active RU table in the core: copy, check, range bases
   dmap_input           Detector and pilot ports, pilot FIFO, checks, tone count
   dmap_derotator       One lane's derotation
   dmap_readout         Tone buffer, sequencer and deparser
   dmap_tone_buffer     Write FIFO, gather, ping-pong, eight macros, read select
   dmap_sequencer       RU walk, tone map, look-ahead pairing, credits
   dmap_deparser        Elastic tone buffer, dimension crossbar, packer, flags,
                        output FIFO
   dmap_llr             Max-log LLRs of one PAM dimension
   dmap_stack           Three ``dmap`` instances abutted north to south
   ===================  ==========================================================

Every flip-flop is reset synchronously, or not at all where its value is never read
before it is written, except in ``dmap_reset_sync``.

Core reset
----------

``dmap`` samples ``rst_core_n`` in a ``dmap_sync`` (stages 1 and 2) followed by one more
flop (stage 3). Stage 2 is ``ports_open``: it gates ``det_ready``, ``pil_ready`` and
``llr_valid`` at the ports, and ``det_valid``, ``pil_valid`` and ``llr_ready`` on their
way in, so the units count exactly the transfers seen at the ports. ``core_reset`` is
high while stages 2 and 3 are both low, or follows the pin in scan mode. The readout gets
its own registered copy, one cycle later, which ``symbol_drop`` also raises for one
cycle.

Active table
------------

``dmap_table`` copies the offered table from the fab registers when the input unit
asks for it (``take``), which it does only while the commit request is seen high. It
then checks the table and computes the bases in at most 20 cycles, with ``table_busy``
high, and drives ``ru_active_t table[16]``, ``nru`` and ``table_valid``. ``base`` is the
word base of the entry's range (a shared entry has its predecessor's), ``range_two`` is
set for a two-stream or shared range, and ``position`` is 1 for a shared entry. A core
reset clears ``table_valid``.

Write interface (dmap_input to dmap_readout)
--------------------------------------------

One beat a cycle at most, with ``wr_valid``. ``dmap_readout`` holds a write FIFO of
``WRITE_FIFO_DEPTH`` beats and returns ``wr_credit`` for each beat it pops. The input
unit starts with that many credits after a core reset and accepts a detector beat only
with a credit, so the derotators never stall.

.. table::

   ==================  =====  ======================================================
   Signal              Width  Meaning
   ==================  =====  ======================================================
   wr_valid            1      Beat valid
   wr_tone             2x32   Derotated tones (``tone_t``), lane 0 first
   wr_word             2x10   Buffer word of each tone
   wr_slot             2x3    Place of each tone in its word (``t mod 8``)
   wr_word_last        2      The tone is the last one of its word in this symbol
   wr_symbol_end       1      Last beat of the symbol: write every gathered word and
                              hand the buffer over
   wr_packet_first     1      The beat belongs to the first symbol of a packet
   wr_credit           1      One beat popped (from dmap_readout)
   ==================  =====  ======================================================

Both lanes of a beat are always valid. A beat with ``wr_symbol_end`` and no tones is
never sent: the input unit marks the symbol's last real beat.

Status between units
--------------------

.. table::

   ==================  ===============  ===============================================
   Signal              From             Meaning
   ==================  ===============  ===============================================
   readout_idle        dmap_readout     No tone, word, read or beat of any symbol is
                                        left, the write FIFO and gathers are empty
   codewords_ended     dmap_readout     Every entry below ``nru`` has sent the beat
                                        with the last LLR of its last codeword since
                                        the packet's first beat or the last take (see
                                        below)
   symbol_done         dmap_readout     Pulse: the last beat of a symbol left; the
                                        input unit counts the symbols it holds
   symbol_drop         dmap_input       Pulse: reset the readout for one cycle to drop
                                        a symbol cut off by a packet start
   pair_split          dmap_readout     Pulse: a read pair was split by a bank conflict
   error_*             dmap_input       Pulses: PILOT_MISSING, PILOT_EXTRA, TONE_ERR,
                                        STREAM_ERR
   ==================  ===============  ===============================================

The input unit takes a pending commit only when its own pipeline is empty, no symbol
is partly received and ``readout_idle`` is high, and then either on a waiting beat with
``det_sop`` or when no packet is open. It reads ``codewords_ended`` only then, because
the deparser has seen every packet start by the time the block is empty.

``codewords_ended`` comes from the deparser through the readout (see Codewords ended).
The input unit also keeps its own ``packet_started`` flag, set by an accepted beat with
``det_sop`` and cleared by a take, a dropped symbol or a core reset, and counts a packet
as ended when that flag is low or ``codewords_ended`` is high.

A beat with ``det_sop`` in mid-symbol is held while the input unit counts the symbols
it has sent to the readout against ``symbol_done``. When none is left and its own
pipeline is empty, it raises ``symbol_drop``. The readout's reset then clears the
partial symbol from the tone buffer, the sequencer and the deparser, and the beat is
taken as a packet start.

Output interface (dmap_readout to the llr ports)
------------------------------------------------

The output FIFO in the deparser drives ``llr_*`` from registers. ``dmap`` only ANDs
``llr_valid`` and ``llr_ready`` with ``ports_open``.

Read side
---------

The sequencer walks the entries of the active table for the buffer being drained, and
for each entry its groups in codeword order. It prepares the next two entries in a ring
of two configuration slots, one entry a cycle in table order across symbols, and reads
each table row a cycle before it derives that entry's tone map steps, so the read and
the arithmetic fall in separate cycles. Each load starts the preparation of the entry
after the next, so an entry of one read pair can follow another and no cycle is lost
between entries or symbols. A window of four single-tone groups issues in two cycles
because the first half of the next window loads while the last item of the previous one
issues, and a group pair or a window of two that meets that last item is queued behind
it for the same reason. It issues at most two tone reads a cycle, each a word address and
a place in the word, with a tag that the deparser needs: entry, frame place, frame size,
last tone of the entry in the symbol, first symbol of packet. A group pair whose two
words lie in one bank is held in the word stage and issued over two cycles. The bank
test compares the word offsets in the stage before, so it stays off the issue path. The
sequencer issues only while the deparser's elastic buffer has room for everything in
flight. When the last read of a buffer is issued, the buffer is free for writing.

The read pipeline after the macros never stalls. The word select takes the tone (or the
two tones) of the word next to the macro in the slot, and a lane select brings each
read's tone to its lane.

The deparser's elastic buffer holds tones and tags. After it, one registered enable
advances the whole pipeline; it is kept in several copies, one for each LLR unit and
register group, to hold its fanout down. Frames (a group of two, four or eight tones, or
a look-ahead window of four single-tone groups) are collected in a double buffer and sent
out as four PAM dimensions a cycle, in codeword order, through a 16-to-1 crossbar of
19-bit samples (the value clamped to the 11-bit LLR grid, and the weight). Four
``dmap_llr`` units turn each dimension into ``s`` LLRs. Each unit registers its sample
as it arrives and clamps it in its second stage, so the crossbar has the cycle in front
of the unit to itself. The packer appends the ``4s`` LLRs of each cycle to a 24-LLR
beat, closes a beat when it is full or at the entry's last LLR in the symbol, and sets
the codeword flags from a per-entry codeword state (index and LLRs left) that is saved
between symbols. The output FIFO takes a beat every cycle and drives the ports from its
port register.

The enable for the next cycle is computed from the FIFO's occupancy in this cycle,
counting the beat that the packer may add but not the beat that the port may send, so
``llr_ready`` reaches only the FIFO's pointers, count and port register. The FIFO
holds three beats behind the port register, one more than an exact count would need.
The bound therefore never stops the pipeline where an exact count would let a two-beat
FIFO run, and with ``llr_ready`` held high the pipeline never stops.

Codewords ended
---------------

``codewords_ended`` tells another unit that a packet has delivered all of its
codewords. It comes from a register in the deparser. The deparser keeps a flag for each
entry, which is set when the port sends the beat in which the entry's last codeword
(index ``NCW-1``) ends. An entry with ``NCW`` = 0, and an entry at or above ``nru``,
counts as ended.

The deparser learns of a packet start from the read tags. Their ``packet_first`` bit
marks every read of a packet's first symbol and travels with the tones to the packer,
which then sets ``llr_first`` on each entry's first beat and restarts the entry's
codeword state from the table. The flags are cleared when the port sends the packet's
first beat (``llr_first`` with ``llr_ru`` = 0), so every beat of the previous packet
has been counted by then. The deparser is not told of a take as such. A take clears
``table_valid`` until the new table has been checked, and the flags are held clear
while it is low.

.. table::

   ================================================================  ==========================
   Event in cycle *t*                                                ``codewords_ended``
   ================================================================  ==========================
   Core reset, or ``table_valid`` low                                Low from *t* + 1
   Port sends the packet's first beat                                Low from *t* + 2
   Port sends the beat that completes the last entry still open      High from *t* + 2
   ``table_valid`` rises and every entry has ``NCW`` = 0             High from *t* + 1
   ================================================================  ==========================
