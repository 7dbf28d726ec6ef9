#!/usr/bin/env python3
# Test vector generator

import argparse
import sys
import zlib
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmap_model as dm  # noqa: E402
import ldpc  # noqa: E402
import vectors  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

RATES = {1: "1/2", 2: "1/2", 4: "3/4", 6: "2/3", 8: "3/4", 10: "5/6", 12: "5/6"}
DTM = {2: 1, 24: 1, 48: 3, 102: 6, 234: 9, 468: 12, 980: 20, 1960: 20, 3920: 20}
NSEG = {980: 0, 1960: 1, 3920: 2}
PILOTS = {24: 2, 48: 4, 102: 4, 234: 8, 468: 16}
PILOT_OFFSETS_996 = (24, 92, 158, 226, 292, 360, 426, 492)


# RU entries

def ru_entry(nsd, bits, two_stream=False, shared=False, symbols=2, rate=None):
    entry = dm.Entry(nsd=nsd, dtm=DTM[nsd], nseg=NSEG.get(nsd, 0), two_stream=two_stream,
                     shared=shared, bits=bits)
    code = ldpc.find_length(entry.llrs_per_symbol(), rate or RATES[bits], symbols)
    return replace(entry, **code.fields())


# subcarrier plan

def segment_996(center):
    return [center + k for k in range(-500, 501)
            if abs(k) >= 3 and abs(k) not in PILOT_OFFSETS_996]


def small_ru(nsd, start):
    count = PILOTS.get(nsd, 0)
    span = nsd + count
    pilots = {int((n + 0.5) * span / count) for n in range(count)}
    return [start + k for k in range(span) if k not in pilots]


def layout(table, start=-2048):
    """Rising subcarrier indices of the data tones of every range, ranges side by side."""
    plan = []
    cursor = start
    for tone_range in table.ranges:
        if tone_range.nsd in NSEG:
            tones = []
            for _ in range(tone_range.nsd // 980):
                cursor = -(-cursor // 1024) * 1024
                tones += segment_996(cursor + 512)
                cursor += 1024
        else:
            tones = small_ru(tone_range.nsd, cursor)
            cursor += tone_range.nsd + PILOTS.get(tone_range.nsd, 0) + 2
        if len(tones) != tone_range.nsd or max(tones) > 2047 or min(tones) < -2048:
            raise ValueError(f"no room for a {tone_range.nsd}-tone range")
        plan.append(np.array(tones, dtype=np.int64))
    return plan


# detector tones

def phase_turns(pilot, subcarrier):
    slope = dm.to_signed(pilot.slope, 16)
    return ((pilot.phase * 4096 + slope * subcarrier) % (1 << 24)) / float(1 << 24)


def constellation(bits, count, rng):
    s = max(1, bits // 2)
    levels, _ = dm.pam_levels(s)
    i = levels[rng.integers(0, 1 << s, count)]
    q = levels[rng.integers(0, 1 << s, count)] if bits > 1 else np.zeros(count, dtype=np.int64)
    return i.astype(float), q.astype(float), 1 << (10 - s)


def symbol_tones(table, plan, pilot, rng, noise, gain=1.0):
    """Tones of one symbol in detector order as a list of (i, q, weight, tone, stream)."""
    tones = []
    for range_index, tone_range in enumerate(table.ranges):
        subcarrier = plan[range_index]
        columns = []
        for position in tone_range.positions:
            owner = next(item for item in table.entries
                         if item.range_index == range_index and position in item.positions)
            i, q, d = constellation(owner.entry.bits, tone_range.nsd, rng)
            i += rng.normal(0.0, noise * d, tone_range.nsd)
            q += rng.normal(0.0, noise * d, tone_range.nsd)
            turn = np.exp(2j * np.pi * phase_turns(pilot, subcarrier))
            rotated = gain * (i + 1j * q) * turn
            out_i = np.clip(np.round(rotated.real), -2048, 2047).astype(np.int64)
            out_q = np.clip(np.round(rotated.imag), -2048, 2047).astype(np.int64)
            weight = rng.integers(8, 256, tone_range.nsd)
            columns.append((out_i, out_q, weight, position))
        for t in range(tone_range.nsd):
            for out_i, out_q, weight, position in columns:
                tones.append((int(out_i[t]), int(out_q[t]), int(weight[t]),
                              int(subcarrier[t]), position))
    return tones


def pair_beats(tones, sop):
    beats = []
    for first in range(0, len(tones), 2):
        lane0, lane1 = tones[first], tones[first + 1]
        beats.append(dm.DetBeat(i=(lane0[0], lane1[0]), q=(lane0[1], lane1[1]),
                                weight=(lane0[2], lane1[2]), tone=(lane0[3], lane1[3]),
                                stream=(lane0[4], lane1[4])))
    beats[0].sop = sop
    beats[-1].eos = True
    return beats


def random_pilot(rng, first, slope_span=4000):
    return dm.Pilot(phase=int(rng.integers(1, 4096)),
                    slope=int(rng.integers(-slope_span, slope_span + 1)) & 0xFFFF, first=first)


@dataclass
class Case:
    name: str
    entries: list
    det: list
    pilots: list
    expect_status: int = 0
    expect_splits: int = None


def packets(entries, symbol_counts, rng, noise=0.25, start=-2048, pilots=None, gain=1.0):
    """Detector beats of whole packets and the pilots that generated them, per symbol."""
    table = dm.check_table(entries)
    plan = layout(table, start)
    symbols = []
    for count in symbol_counts:
        for number in range(count):
            pilot = pilots.pop(0) if pilots else random_pilot(rng, number == 0)
            beats = pair_beats(symbol_tones(table, plan, pilot, rng, noise, gain), number == 0)
            symbols.append((pilot, beats))
    return symbols


def flatten(symbols):
    return [beat for _, beats in symbols for beat in beats]


# cases

def case_workload(rng):
    entry = ru_entry(3920, 12, two_stream=True, symbols=4)
    pilots = []
    phase = 0x2B7
    for number in range(4):
        pilots.append(dm.Pilot(phase=phase + 5 * number, slope=(-7311 + 13 * number) & 0xFFFF,
                               first=number == 0))
    symbols = packets([entry], [4], rng, noise=0.2, pilots=list(pilots))
    return Case("workload", [entry], flatten(symbols), pilots)


def case_modulation(bits, rng):
    entries = [ru_entry(234, bits), ru_entry(102, bits, two_stream=True), ru_entry(48, bits)]
    symbols = packets(entries, [2], rng, start=-700)
    return Case(f"mod_b{bits}", entries, flatten(symbols), [p for p, _ in symbols])


def case_single_user(name, nsd, bits, start):
    def build(rng):
        entry = ru_entry(nsd, bits)
        symbols = packets([entry], [2], rng, start=start)
        return Case(name, [entry], flatten(symbols), [p for p, _ in symbols], expect_splits=0)
    return build


def case_full_rate(name, nsd, two_stream, symbols, bits=12):
    # One entry, at BITS 12 a read cycle of two tones to a beat, over a packet long enough
    # to show a drain that grows from symbol to symbol.
    def build(rng):
        entry = ru_entry(nsd, bits, two_stream=two_stream, symbols=symbols)
        found = packets([entry], [symbols], rng)
        return Case(name, [entry], flatten(found), [p for p, _ in found], expect_splits=0)
    return build


def case_sixteen(name, nsd, symbols):
    def build(rng):
        entries = [ru_entry(nsd, 12, symbols=symbols) for _ in range(16)]
        found = packets(entries, [symbols], rng)
        return Case(name, entries, flatten(found), [p for p, _ in found], expect_splits=0)
    return build


def case_spill(rng):
    # Entries at BITS 10 whose last LLRs spill into a second beat, each followed in the
    # symbol by an entry whose first slot closes a beat, by its BITS or by its end.
    entries = [ru_entry(102, 10, symbols=12), ru_entry(102, 12, symbols=12),
               ru_entry(102, 10, symbols=12), ru_entry(2, 4, symbols=12)]
    found = packets(entries, [12], rng)
    return Case("spill", entries, flatten(found), [p for p, _ in found], expect_splits=0)


def case_shared_short(rng):
    # A 102-tone range shared at DTM 17, whose last full windows split, so that items are
    # still pending when the short window of the next two-stream entry arrives.
    entries = [replace(ru_entry(102, 12), dtm=17), replace(ru_entry(102, 12, shared=True), dtm=17),
               ru_entry(48, 8, two_stream=True)]
    found = packets(entries, [2], rng, start=-2048)
    return Case("shared_short", entries, flatten(found), [p for p, _ in found])


def case_multiru(rng):
    entries = [ru_entry(24, 2), ru_entry(24, 4, two_stream=True), ru_entry(48, 6, two_stream=True),
               ru_entry(48, 8), ru_entry(102, 10), ru_entry(102, 4, two_stream=True),
               ru_entry(234, 1), ru_entry(468, 12), ru_entry(468, 8, shared=True)]
    symbols = packets(entries, [2], rng)
    return Case("multiru", entries, flatten(symbols), [p for p, _ in symbols])


def case_shared996(rng):
    # Both users at BITS 12, so that a read cycle of two tones fills one beat and every
    # split pair shows at the port as a cycle without a beat.
    entries = [ru_entry(980, 12), ru_entry(980, 12, shared=True)]
    symbols = packets(entries, [2], rng)
    return Case("shared996", entries, flatten(symbols), [p for p, _ in symbols])


def case_shared_subblocks(name, nsd, symbols):
    # Two users at BITS 12 share a range of two or four subblocks, where the tones of a
    # read cycle lie 244 or 246 words apart and half of the pairs split.
    def build(rng):
        entries = [ru_entry(nsd, 12, symbols=symbols), ru_entry(nsd, 12, shared=True, symbols=symbols)]
        found = packets(entries, [symbols], rng)
        return Case(name, entries, flatten(found), [p for p, _ in found])
    return build


def case_shared4x242(rng):
    entries = [ru_entry(234, 12), ru_entry(234, 8, shared=True), ru_entry(234, 10),
               ru_entry(234, 6, shared=True), ru_entry(234, 4), ru_entry(234, 2, shared=True),
               ru_entry(234, 1), ru_entry(234, 12, shared=True)]
    symbols = packets(entries, [2], rng)
    return Case("shared4x242", entries, flatten(symbols), [p for p, _ in symbols])


def case_pilot_twice(rng):
    entries = [ru_entry(234, 8, two_stream=True)]
    symbols = packets(entries, [3, 2], rng)
    pilots = [p for p, _ in symbols]
    pilots.insert(2, pilots[1])
    return Case("pilot_twice", entries, flatten(symbols), pilots, expect_status=dm.PILOT_EXTRA)


def case_pilot_missing(rng):
    entries = [ru_entry(234, 8, two_stream=True)]
    symbols = packets(entries, [3, 2], rng)
    pilots = [p for p, _ in symbols]
    del pilots[2]
    return Case("pilot_missing", entries, flatten(symbols), pilots, expect_status=dm.PILOT_MISSING)


def case_seq_tone(rng):
    entries = [ru_entry(234, 4, symbols=4), ru_entry(102, 6, two_stream=True, symbols=4)]
    symbols = packets(entries, [4], rng)

    # swap two subcarrier indices of stream 0 in the first symbol
    beats = symbols[0][1]
    tone = beats[5].tone
    beats[5].tone = (tone[1], tone[0])

    # end the second symbol early, inside a word of the two-stream range
    pilot, beats = symbols[1]
    beats = beats[:160]
    beats[-1].eos = True
    symbols[1] = (pilot, beats)

    # send one beat past the last tone of the third symbol
    pilot, beats = symbols[2]
    beats[-1].eos = False
    extra = replace(beats[-1], eos=True)
    symbols[2] = (pilot, beats + [extra])

    # end the fourth symbol early too, inside words of banks 2 and 3
    pilot, beats = symbols[3]
    beats = beats[:167]
    beats[-1].eos = True
    symbols[3] = (pilot, beats)
    return Case("seq_tone", entries, flatten(symbols), [p for p, _ in symbols],
                expect_status=dm.TONE_ERR)


def case_eos_held(rng):
    # Three symbols of one 106-tone one-stream entry. The third ends early on the beat
    # of tones 28 and 29, inside word 3 of its buffer, while the first symbol of that
    # buffer is still to be read.
    entries = [ru_entry(102, 12, symbols=3)]
    symbols = packets(entries, [3], rng)
    pilot, beats = symbols[2]
    beats = beats[:15]
    beats[-1].eos = True
    symbols[2] = (pilot, beats)
    return Case("eos_held", entries, flatten(symbols), [p for p, _ in symbols],
                expect_status=dm.TONE_ERR, expect_splits=0)


def case_seq_stream(rng):
    entries = [ru_entry(234, 4), ru_entry(102, 6, two_stream=True)]
    symbols = packets(entries, [2], rng)
    first = symbols[0][1]
    first[20].stream = (1, 0)
    second = symbols[1][1]
    second[130].stream = (1, 0)
    second[131].stream = (0, 0)
    return Case("seq_stream", entries, flatten(symbols), [p for p, _ in symbols],
                expect_status=dm.STREAM_ERR)


def case_table16(rng):
    # Fill all sixteen entries, with a two-tone range first so that its one beat
    # is the whole range, and run the codewords over three symbols.
    def entry(nsd, bits, **options):
        return ru_entry(nsd, bits, symbols=3, **options)
    entries = [entry(2, 12), entry(24, 2), entry(24, 4, two_stream=True), entry(48, 6),
               entry(48, 8, shared=True), entry(24, 10), entry(102, 1), entry(102, 6, shared=True),
               entry(48, 12, two_stream=True), entry(24, 6), entry(24, 2, shared=True),
               entry(102, 8, two_stream=True), entry(48, 4), entry(234, 10),
               entry(24, 8, two_stream=True), entry(48, 12)]
    symbols = packets(entries, [3], rng)
    return Case("table16", entries, flatten(symbols), [p for p, _ in symbols])


def case_small(rng):
    entries = [ru_entry(234, 6, two_stream=True)]
    symbols = packets(entries, [2], rng, start=-122)
    return Case("small", entries, flatten(symbols), [p for p, _ in symbols])


def case_overdrive(rng):
    # Drive the tones at 2.5 times the grid scale so that the input clips, the derotator
    # saturates and the LLR units clamp. At the grid scale no case saturates, and the
    # clamp acts only on the few samples that a wrong pilot turns past the grid.
    entries = [ru_entry(234, 12, two_stream=True), ru_entry(102, 2, two_stream=True)]
    symbols = packets(entries, [2], rng, start=-700, gain=2.5)
    return Case("overdrive", entries, flatten(symbols), [p for p, _ in symbols])


# single-user shapes at full rate: RU size, NSD, streams, symbols
FULL_RATE = [(26, 24, 1, 12), (26, 24, 2, 12), (52, 48, 1, 12), (52, 48, 2, 12), (106, 102, 1, 12),
             (106, 102, 2, 12), (242, 234, 1, 12), (242, 234, 2, 12), (484, 468, 1, 12),
             (484, 468, 2, 12), (996, 980, 2, 12), ("2x996", 1960, 1, 6), ("2x996", 1960, 2, 6)]

BUILDERS = {
    "small": case_small,
    "workload": case_workload,
    **{f"mod_b{bits}": (lambda rng, bits=bits: case_modulation(bits, rng)) for bits in dm.BITS_VALUES},
    "su80_1ss": case_single_user("su80_1ss", 980, 8, -512),
    "su160_1ss": case_single_user("su160_1ss", 1960, 10, -1024),
    **{f"ru{size}_{streams}ss": case_full_rate(f"ru{size}_{streams}ss", nsd, streams == 2, symbols)
       for size, nsd, streams, symbols in FULL_RATE},
    "ru242_1ss_b10": case_full_rate("ru242_1ss_b10", 234, False, 12, bits=10),
    "multiru": case_multiru,
    "table16": case_table16,
    "shared996": case_shared996,
    "shared4x242": case_shared4x242,
    "shared2x996": case_shared_subblocks("shared2x996", 1960, 2),
    "shared4x996": case_shared_subblocks("shared4x996", 3920, 2),
    "table16_nsd102": case_sixteen("table16_nsd102", 102, 1),
    "table16_nsd2": case_sixteen("table16_nsd2", 2, 12),
    "shared_short": case_shared_short,
    "spill": case_spill,
    "pilot_twice": case_pilot_twice,
    "pilot_missing": case_pilot_missing,
    "seq_tone": case_seq_tone,
    "eos_held": case_eos_held,
    "seq_stream": case_seq_stream,
    "overdrive": case_overdrive,
}


def write_case(case, folder):
    model = dm.Model(case.entries)
    result = model.run(case.det, case.pilots)
    if result.status != case.expect_status:
        raise SystemExit(f"{case.name}: status {result.status:#x}, expected {case.expect_status:#x}")
    if case.expect_splits is not None and result.splits != case.expect_splits:
        raise SystemExit(f"{case.name}: {result.splits} split pairs, expected {case.expect_splits}")

    # leave the pilot FIFO empty for the next case
    if result.pilots_left:
        raise SystemExit(f"{case.name}: {result.pilots_left} pilots left over")

    # every codeword must end inside its packet
    packets = sum(beat.sop for beat in case.det)
    for index, entry in enumerate(case.entries):
        ends = sum(beat.cw_end for beat in result.beats if beat.ru == index)
        if ends != entry.ncw * packets:
            raise SystemExit(f"{case.name}: entry {index} ends {ends} codewords, expected {entry.ncw * packets}")

    folder.mkdir(parents=True, exist_ok=True)
    config = [address << 32 | data for address, data in dm.table_registers(case.entries)]
    vectors.write_hex(folder / "config.hex", config, "config")
    vectors.write_hex(folder / "det.hex", [beat.pack() for beat in case.det], "det")
    vectors.write_hex(folder / "pil.hex", [pilot.pack() for pilot in case.pilots], "pil")
    vectors.write_hex(folder / "llr.hex", [beat.pack() for beat in result.beats], "llr")
    meta = [len(config), len(case.det), len(case.pilots), len(result.beats),
            result.status >> 8, result.symbols, result.splits]
    vectors.write_hex(folder / "meta.hex", meta, "meta")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the cases")
    args = parser.parse_args(argv)

    names = args.names or list(BUILDERS)
    for name in BUILDERS:
        if name not in names:
            continue
        case = BUILDERS[name](np.random.default_rng(zlib.crc32(name.encode())))
        result = write_case(case, args.out / name)
        stale = sum(beat.stale for beat in result.beats)
        print(f"{name:14s} entries {len(case.entries):2d}  det {len(case.det):6d}  "
              f"pil {len(case.pilots):2d}  llr {len(result.beats):6d}  symbols {result.symbols}  "
              f"status {result.status >> 8:#x}  splits {result.splits}  not compared {stale}")
        if name == "workload":
            print(f"{'':14s} LLR beats per symbol: {', '.join(map(str, result.symbol_beats))}")
            if any(count != 3920 for count in result.symbol_beats):
                raise SystemExit("workload: expected 3920 LLR beats per symbol")
    unknown = set(names) - set(BUILDERS)
    if unknown:
        raise SystemExit(f"unknown cases: {', '.join(sorted(unknown))}")


if __name__ == "__main__":
    main()
