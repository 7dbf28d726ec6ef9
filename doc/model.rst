Montargis-DMAP reference model
==============================

The reference model computes, bit for bit, what the block must drive on its LLR port
and in its status for a given RU table, detector stream and pilot stream. It follows
the rules of the Montargis-DMAP specification and is written in Python 3.11 with numpy.
The model has no notion of time: it needs the order of the beats and pilots but never
their timing, because the specification makes the outcome independent of it. The same
code sizes the datapath widths against a double-precision reference and proves by
enumeration that single-user frames never meet a bank conflict.

Running the model
-----------------

Run every command from the repository root.

.. table::

   ==============================================  ==============================================
   Command                                         Result
   ==============================================  ==============================================
   ``python3 model/gen_cases.py``                  Writes every case into ``tests/cases/`` and
                                                   prints a line per case
   ``python3 -m unittest discover model/tests``    Runs the model's own tests (about 15 s), which
                                                   also regenerate every case and compare it
                                                   with the committed files
   ``python3 model/sizing.py``                     Prints the sizing tables below and fails if a
                                                   stage misses its budget
   ``python3 model/enumerate_banks.py``            Prints the bank tables below and fails if any
                                                   single-user frame has a conflict
   ==============================================  ==============================================

The model is in ``model/dmap_model.py``. ``model/ldpc.py`` derives the codeword fields
of an entry from a PSDU length with the LDPC encoding process of IEEE Std 802.11-2020,
clause 19.3.11.7.5, and ``model/vectors.py`` holds the file formats.

What the model covers
---------------------

The model implements these sections of the specification: Derotation, LLRs, Tone
ranges, Writes, Ping-pong, Codeword order, Read pairing, Beats, Codewords, Packets,
symbols and pilots, and the table check of Configuration and commit. It keeps the
contents of both symbol buffers tone by tone, with the symbol that last wrote each
tone, so it knows which tones a drained symbol reads without having written them.

It does not model the AHB-Lite slave, the commit handshake, resets or any cycle
timing. A case therefore assumes that it starts at a packet start, with its table
committed and the pilot FIFO empty, and every case leaves the FIFO empty. Because a
beat that reads a stale tone is not compared (see below), the expected output does not
depend on what earlier cases left in the buffers, so you can run cases back to back
without a core reset.

The model refuses a table that passes the specified check but whose behaviour the
specification leaves open: ``DTM`` that does not divide ``NSD / 2^NSEG``, a shared
entry with two streams or with an ``NSD`` other than that of the entry before it, and a
codeword shorter than 24 LLRs.

Test vectors
------------

Each case is a folder of ``tests/cases/`` in the formats of the verification
description (Montargis-DMAP verification, Test vectors). The cases use fixed seeds.
Tones are drawn near the constellation points of the LLR grid with Gaussian noise of
0.2 to 0.25 ``d``, rotated by the symbol's pilot phase and rounded to 12 bits. Weights are uniform from
8 to 255. Subcarrier indices follow a 320 MHz tone plan with approximate pilot
positions, rising within each range.

.. table:: Cases

   ===============  ====================================================  ======  ======  =======
   Case             Contents                                              Beats   STATUS  Splits
                                                                          out     11:8
   ===============  ====================================================  ======  ======  =======
   workload         4x996, two streams, BITS 12, one packet of 4          15,680  0       0
                    symbols, 194 codewords of 1,939 to 1,941 LLRs
                    (SHRT 98, PUNC 136), slope about -7,300
   mod_b1 to        242-tone one-stream, 106-tone two-stream and 52-tone  42 to   0       0
   mod_b12          one-stream entries, one packet of 2 symbols           486
   su80_1ss         996-tone, one stream, BITS 8, 2 symbols               654     0       0
   su160_1ss        2x996, one stream, BITS 10, 2 symbols                 1,634   0       0
   ru26_1ss to      one entry of each single-user shape (26, 52, 106,     144 to  0       0
   ru2x996_2ss      242 and 484 with one and two streams, 996 with two,   11,760
                    2x996 with one and two), BITS 12, one packet of 12
                    symbols (6 for 2x996)
   ru242_1ss_b10    242-tone, one stream, BITS 10, 12 symbols             1,176   0       0
   multiru          9 entries: 26 (one and two streams), 52 (one and      1,054   0       24
                    two), 106 (one and two), 242 at BITS 1, and a 484
                    range shared by two one-stream users
   table16          16 entries with NSD 2 to 234, the first a one-stream  1,050   0       12
                    range of one beat, three shared ranges, every BITS
                    value, one packet of 3 symbols
   shared996        996-tone range shared by two one-stream users,        1,960   0       40
                    both at BITS 12, 2 symbols
   shared4x242      four 242-tone ranges, each shared by two one-stream   1,076   0       208
                    users, BITS 1 to 12, 2 symbols
   shared2x996      2x996 range shared by two one-stream users, both at   3,920   0       1,968
                    BITS 12, 2 symbols
   shared4x996      4x996 range shared by two one-stream users, both at   7,840   0       3,936
                    BITS 12, 2 symbols
   table16_nsd102   16 one-stream entries of NSD 102 (DTM 6), BITS 12,    816     0       0
                    one symbol
   table16_nsd2     16 one-stream entries of NSD 2, BITS 12, one packet   192     0       0
                    of 12 symbols
   shared_short     a 106-tone range shared by two one-stream users at    300     0       148
                    DTM 17, then a 52-tone two-stream entry, 2 symbols
   spill            106-tone one-stream entries at BITS 10, 12 and 10,    1,656   0       0
                    then a two-tone entry at BITS 4, one packet of 12
                    symbols
   pilot_twice      242-tone two-stream, packets of 3 and 2 symbols,      780     0x2     0
                    second pilot sent twice
   pilot_missing    as above, third pilot not sent                        780     0x1     0
   seq_tone         two entries, 4 symbols: falling ``det_tone`` in the   360     0x4     0
                    first, ``det_eos`` at beat 160 of 219 in the second,
                    one extra beat after the third
   eos_held         106-tone one-stream entry, BITS 12, 3 symbols,        153     0x4     0
                    ``det_eos`` at beat 15 of 51 in the third
   seq_stream       two entries, 2 symbols, three wrong ``det_stream``    180     0x8     0
                    lanes
   small            242-tone two-stream, BITS 6, 2 symbols                234     0       0
   overdrive        242-tone two-stream BITS 12 and 106-tone two-stream   502     0       0
                    BITS 2 entries, 2 symbols, tones at 2.5 times the
                    grid scale
   ===============  ====================================================  ======  ======  =======

In ``workload`` every symbol gives exactly 3,920 beats of 24 LLRs. At the grid scale no
tone of a case clips at the 12-bit input or saturates the derotator, and the grid clamp
acts only in the pilot cases, on the few samples that a wrong pilot turns past the grid
(17 in ``pilot_twice`` and 60 in ``pilot_missing``). The ``overdrive`` case exists to
reach these paths. Of its 2,688 derotated samples, 164 saturate the derotator (88 at
2,047 and 76 at -2,048) and 1,721 are clamped by the LLR units (863 above and 858 below
the grid). In ``pilot_twice``
the third symbol is derotated with the second pilot and the fourth pilot is discarded
at the second packet start. In ``pilot_missing`` the third symbol reuses the second
pilot. The codewords of the pilot cases fill two symbols, so the third symbol of the
first packet carries LLRs that belong to no codeword. In ``seq_tone`` 32 beats of the
second symbol hold stale tones and are marked as not compared, and in ``eos_held`` 39
beats of the third.

The verification description leaves a few fields to the model. They mean this:

.. table:: Field meanings

   ==============================  ==========================================================
   Field                           Meaning
   ==============================  ==========================================================
   config.hex order                ``NRU`` first, then ``RU_CFG``, ``RU_CW``, ``RU_ADJ`` and
                                   ``RU_REP`` of entries 0 to NRU-1. Entries past NRU are not
                                   written.
   Hexadecimal words               Lower case, zero-padded to the full width (12, 24, 8, 42
                                   and 8 digits), one per line, no comments
   llr.hex bit 162                 Set when the beat holds an LLR of a tone that its own
                                   symbol did not write. Only ``[143:0]`` is then left
                                   uncompared, and every other field is still exact. This
                                   covers tones never written since reset and also tones
                                   written by an earlier symbol, because the content of an
                                   unwritten place in a partly gathered word is not defined
                                   (see below).
   llr_first                       Set on the first beat of each entry in the first symbol
                                   of a packet
   meta.hex line 4                 STATUS bits 11:8 shifted down, so bit 0 is PILOT_MISSING
                                   and bit 3 is STREAM_ERR
   meta.hex line 5                 Symbols that the case drains, which is what it adds to
                                   COUNT bits 15:0
   meta.hex line 6                 Split pairs that the case adds to COUNT bits 31:16
   ==============================  ==========================================================

The model also fixes these points of the input rules. The subcarrier check is strict
(an equal ``det_tone`` is an error), compares 12-bit signed values, and restarts for
each range and stream position in each symbol. A beat dropped after a symbol's last
tone is not checked further. A beat with ``det_sop`` inside a symbol, a first symbol
without ``det_sop``, and detector beats that end inside a symbol are refused as
invalid stimulus.

Datapath sizing
---------------

Every width was sized against a double-precision reference on 200,000 random
4096-QAM tones on the LLR grid (outer level 1,008), with common phases over the full
turn, slopes over the full range and subcarriers from -2,036 to +2,036. No rotated tone
leaves 12 bits at this scale. The derotator's own budget is -50 dB EVM, 12 dB below the
-38 dB that 4096-QAM needs.

.. table:: Derotator error budget

   ==================================  ===================  ==========  ============
   Stage                               Width                EVM alone   Budget
   ==================================  ===================  ==========  ============
   Common phase (fixed by the port)    12 bits, 2^-12 turn  -67.1 dB    none
   Slope                               16 bits, 2^-24 turn  -66.7 dB    -60 dB
                                       per subcarrier       (with the
                                                            phase)
   Table phase                         10 bits, 257 words   -54.8 dB    -52 dB
                                       per quarter
   Sine table values                   13-bit magnitude     -80.2 dB    -65 dB
                                       (4,096 full scale)
   Output rounding                     12 bits, half to     -66.3 dB    -65 dB
                                       even, bias -0.001
   Whole derotator                                          -54.4 dB    -50 dB
   ==================================  ===================  ==========  ============

The table phase dominates, and 10 bits is the smallest width that meets the budget
(9 bits gives -48.9 dB). The output rounding has only 1.3 dB of margin, because its
error is fixed in LSB and the constellation now spans only half of the 12-bit range. Truncating the output instead of rounding would raise that stage's error to
-60.2 dB with a bias of half an LSB. The sizing script checks every budget in the table
and fails if one is missed.

.. table:: Alternatives to the specified widths

   ======================================  ===============  =========================
   Widths                                  Whole derotator  Note
   ======================================  ===============  =========================
   Specified                               -54.4 dB
   Slope 14 bits (2^-22 turn)              -54.2 dB         0.087 deg at the band edge
   Slope 12 bits (2^-20 turn)              -53.7 dB         -49.2 dB at the band edge
   Table phase 9 bits                      -48.9 dB         misses the budget
   Sine magnitude 11 bits (1,024)          -54.3 dB         multiplier 12 x 12
   Slope 14 bits and magnitude 11 bits     -54.0 dB
   ======================================  ===============  =========================

.. table:: Derotator product widths (exact bounds)

   =========================  ===================  ===========
   Signal                     Range                Signed bits
   =========================  ===================  ===========
   Table value c, s           -4,096 to 4,096      14
   Product I x c              +-8,388,608          25
   Sum I x c + Q x s          +-11,864,064         25
   Rounded sum >> 12          +-2,897              13
   Output after saturation    -2,048 to 2,047      12
   =========================  ===================  ===========

The phase sum ``P x 4096 + S x n`` needs only 24 bits, because it is taken modulo
2^24, so the slope product keeps its 24 low bits of 28.

.. table:: LLR widths (exact over every 12-bit sample)

   ===  ============  ===========  =============  ==========================  ==============
   s    largest       metric bits  lambda x w     largest LLR before          metric bits
        lambda                     bits           saturation                  after clamping
   ===  ============  ===========  =============  ==========================  ==============
   1    1,024         12           19             64                          12
   2    1,536         12           20             191                         12
   3    2,560         13           21             638                         13
   4    4,608         14           22             2,295                       14
   5    8,704         15           23             8,670                       14
   6    16,896        16           24             33,660                      13
   ===  ============  ===========  =============  ==========================  ==============

The metric is taken on the clamped sample, so its range is set by the grid and not by
the 12-bit input. A unit that works on the doubled sample ``{y_c[10:0], 0}`` carries one
more bit in the metric and the product than the table shows. The integer metric equals
the double max-log metric of the clamped sample (search over every level) on every
12-bit sample and every ``s``, so the LLR unit adds no error before scaling. After
scaling by ``w / 2^(13-s)`` and rounding half away from zero, the error is at most 0.5
LSB below saturation and no sign differs from the metric. Over every grid sample and
weight, 1.0 % (s = 6) to 4.3 % (s = 1) of the LLRs round to 0, and 16 % to 66 %
saturate.

.. table:: Whole tone path against double derotation and double max-log

   ====  ================  ===============  ===============
   BITS  Sign agreement    RMS error (LSB)  Max error (LSB)
   ====  ================  ===============  ===============
   1     99.998 %          0.29             2.38
   2     99.996 %          0.29             2.73
   4     99.998 %          0.30             1.44
   6     99.996 %          0.32             1.25
   8     99.988 %          0.40             2.15
   10    99.986 %          0.63             3.84
   12    99.965 %          1.14             7.35
   ====  ================  ===============  ===============

These figures use noise of 0.3 ``d``, phases up to 1.4 degrees and slopes up to 2^-14
turn per subcarrier. The double chain has no clamp. A sign counts as agreeing when the
double LLR is below 0.5 in magnitude. The larger errors at BITS 10 and 12 come from the
derotator's phase error, which the metric amplifies by up to ``2^s - 1`` for the first
bit. The largest errors at BITS 1 and 2 come from the few samples (about 0.05 %) that
noise pushes past the grid and the clamp holds at its edge. Without the clamp they
would be 0.64 and 0.63 LSB.

Input headroom
^^^^^^^^^^^^^^

The grid ``d = 2^(10-s)`` puts the outer 4096-QAM level at 1,008, half the 2,016 of the
former grid ``d = 2^(11-s)``. With the former grid, a corner point rotated by more than
0.91 degrees clipped at the 12-bit detector output, and 7 degrees of rotation cost
-37.7 dB, which breaks what 4096-QAM needs. With the grid, a corner point reaches only
1,426 at any angle, so no tone clips before the derotator and the only loss is the
detector's own rounding to 12 bits.

.. table:: Input headroom at 4096-QAM (rotated, rounded, clipped to 12 bits, derotated exactly)

   ====================  =========================  =========================
   Residual phase (deg)  ``d = 2^(11-s)``           ``d = 2^(10-s)``
                         clipped tones, EVM         clipped tones, EVM
   ====================  =========================  =========================
   0.5                   0.00 %, -72.1 dB           0.00 %, -66.2 dB
   1                     0.34 %, -71.9 dB           0.00 %, -66.1 dB
   2                     1.65 %, -55.1 dB           0.00 %, -66.2 dB
   3                     2.34 %, -48.7 dB           0.00 %, -66.2 dB
   5                     3.97 %, -41.9 dB           0.00 %, -66.2 dB
   7                     5.43 %, -37.7 dB           0.00 %, -66.2 dB
   10                    7.35 %, -33.4 dB           0.00 %, -66.2 dB
   45                    16.74 %, -21.3 dB          0.00 %, -66.2 dB
   ====================  =========================  =========================

The detector's rounding costs 5.9 dB more with the grid, because the constellation is
half as large against the same LSB. At -66.2 dB it still lies 28 dB below the -38 dB
that 4096-QAM needs.

A rotation that the derotator does not remove (a tracker error) still reaches the grid
clamp at 1,023 beyond 0.89 degrees, almost where the former grid saturated at 2,047
(0.91 degrees). The clamp only holds a sample that lies past the outer level, so it
never changes the sign of an LLR. It lowers the magnitude of the LLRs of such a sample,
and an LLR of small weight can round to 0. The table compares the tone path with and
without the clamp against the double chain without clamp, with the same noise and
tracker phases as above.

.. table:: Effect of the grid clamp under a rotation left after derotation

   ========  ====  =========  ==============  ============  ============
   Rotation  BITS  Clamped    Sign agreement  RMS / max     RMS / max
   (deg)           samples    (with clamp)    with clamp    without clamp
   ========  ====  =========  ==============  ============  ============
   3         8     0.36 %     99.821 %        0.40 / 5.2    0.39 / 2.2
   3         10    1.17 %     99.698 %        0.63 / 9.8    0.61 / 4.3
   3         12    1.16 %     99.452 %        1.14 / 16.9   1.10 / 8.1
   7         8     2.64 %     99.832 %        0.50 / 11.7   0.40 / 2.2
   7         10    2.58 %     99.757 %        0.75 / 16.4   0.62 / 4.4
   7         12    2.66 %     99.558 %        1.24 / 21.5   1.12 / 7.5
   ========  ====  =========  ==============  ============  ============

Errors are in LSB of the output LLR. The sign agreement without the clamp differs by at
most 0.003 %, which comes from LLRs that the clamp rounds to 0. At BITS 1 to 6 the clamp
changes the RMS error by at most 0.012 LSB.

Findings on the specified widths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

You should know three things about the widths that the specification fixes. None of
them is changed here.

* The sine table's 13-bit magnitude is wider than needed. An 11-bit magnitude (full
  scale 1,024) costs 0.1 dB of derotator EVM and shortens the table input of each of the
  four multipliers from 14 to 12 bits.
* The 16-bit slope is two bits finer than the budget needs (14 bits at 2^-22 turn
  costs 0.2 dB). Its range of +-2^-9 turn per subcarrier corresponds to a timing
  offset of +-8 samples at 320 MHz (+-25 ns), which the pilot tracker must keep to.
* The LLR metric can be clamped to +-31.5 x 2^(13-s) before the weight multiplier with
  no change to any output, which shortens the multiplier input from 16 to 14 bits (17
  to 15 bits on the doubled sample).

Bank enumeration
----------------

``model/enumerate_banks.py`` walks every single-user configuration: the eight RU sizes,
one or two streams and all seven ``BITS`` values (bank use does not depend on
``BITS``, and the script checks that it does not). On the write side it checks every
detector beat: its two tones must lie in one word or in words of different banks, and
the words it completes must lie in different banks. On the read side it applies the
pairing of the specification and counts the pairs that must be split.

.. table:: Single-user frames, bank = word mod 4

   =====  =====  =======  ===============  ===========  ==================  ===========
   RU     NSD    Streams  Write conflicts  Read cycles  Conflicts without   Split pairs
                                                        look-ahead
   =====  =====  =======  ===============  ===========  ==================  ===========
   26     24     1        0                12           0                   0
   26     24     2        0                24           0                   0
   52     48     1        0                24           0                   0
   52     48     2        0                48           0                   0
   106    102    1        0                51           3                   0
   106    102    2        0                102          0                   0
   242    234    1        0                117          0                   0
   242    234    2        0                234          0                   0
   484    468    1        0                234          0                   0
   484    468    2        0                468          0                   0
   996    980    1        0                490          10                  0
   996    980    2        0                980          0                   0
   2x996  1960   1        0                980          0                   0
   2x996  1960   2        0                1,960        0                   0
   4x996  3920   1        0                1,960        0                   0
   4x996  3920   2        0                3,920        0                   0
   =====  =====  =======  ===============  ===========  ==================  ===========

No single-user frame needs a split, so every one drains at two tones per cycle. Without
the look-ahead, in-order pairs would conflict 3 times a symbol for the 106-tone RU and
10 times for the 996-tone RU. The script exits with an error if any single-user frame
conflicts. Its options ``--pairing in-order`` and ``--bank half`` make it fail, and the
model's tests check that they do.

.. table:: Multi-RU frames, split pairs per symbol

   ==============================  =======  ===========  ===========
   Frame                           Entries  Read cycles  Split pairs
   ==============================  =======  ===========  ===========
   multiru test case               9        858          12
   9 x 26, one stream              9        108          0
   4 x 242, one stream             4        468          0
   4 x 242, two streams            4        936          0
   484, 484 and 996, mixed         3        1,192        0
   9 x 106 and 7 x 52, one stream  16       627          0
   26 shared by two users          2        24           0
   52 shared by two users          2        48           0
   106 shared by two users         2        106          4
   242 shared by two users         2        260          26
   484 shared by two users         2        480          12
   996 shared by two users         2        1,000        20
   2x996 shared by two users       2        2,944        984
   4x996 shared by two users       2        5,888        1,968
   4 x 242, each shared            8        1,040        104
   ==============================  =======  ===========  ===========

No multi-RU frame has a write conflict, and splits come only from shared ranges. A
shared range of two or four subblocks is the costly case. Its two tones of a cycle lie
244 or 246 words apart, and 244 is a multiple of four, so half its pairs split. A
4x996 range shared by two users takes 5,888 read cycles a symbol against 3,920, which
is still well inside the 15,232-cycle symbol period but far beyond the 3,950-cycle
latency bound that holds for single-user frames.

Points the specification leaves open
------------------------------------

* Writes says that the unwritten tones of a partly gathered word keep what the macro
  held, while the macro has no write mask, so a partial write must overwrite them. The
  model flags every tone that its own symbol did not write and does not predict it.
* The table check does not cover ``DTM`` against ``NSD``, ``NSEG`` = 3, or a shared
  entry that has two streams or an ``NSD`` other than its range's. The model refuses
  such tables as stimulus.
