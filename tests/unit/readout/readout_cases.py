#!/usr/bin/env python3
"""Write readout test cases: the active table, write beats and the expected LLR beats."""

import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import dmap_model as dm  # noqa: E402
import ldpc  # noqa: E402

RATES = {1: "1/2", 2: "1/2", 4: "3/4", 6: "2/3", 8: "3/4", 10: "5/6", 12: "5/6"}


# codeword order

def tone_map(dtm, nsub):
    """Data tone of each constellation point k, by the incremental rule."""
    order = []
    t = 0
    for _ in range(nsub):
        order.append(t)
        t += dtm
        if t >= nsub:
            t = t - nsub + 1
    return order


def codeword_order(item):
    """(tone, position, dimension) of every PAM dimension of an entry, in codeword order."""
    entry = item.entry
    nsub = entry.nsd // entry.subblocks
    dimensions = [0] if entry.bits == 1 else [0, 1]
    order = []
    for t in tone_map(entry.dtm, nsub):
        for dim in dimensions:
            for segment in range(entry.subblocks):
                for position in item.positions:
                    order.append((segment * nsub + t, position, dim))
    return order


def window_repairs(item):
    """Look-ahead windows of one symbol read in another pairing than (0,1)(2,3)."""
    entry = item.entry
    if entry.two_stream or entry.subblocks > 1:
        return 0
    words = [dm.tone_word(item.base, item.range_two, item.position, t)
             for t in tone_map(entry.dtm, entry.nsd)]

    def clash(a, b):
        return words[a] != words[b] and words[a] % 4 == words[b] % 4

    repairs = 0
    for start in range(0, len(words) - 3, 4):
        if clash(start, start + 1) or clash(start + 2, start + 3):
            if not (clash(start, start + 2) or clash(start + 1, start + 3)):
                repairs += 1
            elif not (clash(start, start + 3) or clash(start + 1, start + 2)):
                repairs += 1
    return repairs


# table and beats

def entry(nsd, dtm, nseg, bits, two_stream=False, shared=False, symbols=3, codewords=None):
    base = dm.Entry(nsd=nsd, dtm=dtm, nseg=nseg, two_stream=two_stream, shared=shared, bits=bits)
    if codewords is not None:
        return replace(base, **codewords)
    try:
        code = ldpc.find_length(base.llrs_per_symbol(), RATES[bits], symbols)
    except ValueError:
        # too few LLRs for a real packet: two codewords of one length
        length = max(24, base.llrs_per_symbol() * symbols // 2 - 5)
        return replace(base, ncw=2, cwlen=length)
    return replace(base, **code.fields())


def active_word(item):
    e = item.entry
    cfg = (e.nsd << 89 | e.dtm << 84 | e.nseg << 82 | int(e.two_stream) << 81 | int(e.shared) << 80
           | e.bits << 76 | e.ncw << 60 | e.cwlen << 48 | e.shrt << 32 | e.punc << 16 | e.rep)
    return cfg << 12 | item.base << 2 | int(item.range_two) << 1 | item.position


def write_beats(table, tones, packet_first):
    """Beats of one symbol in detector order, with word, slot and word-last marks."""
    order = []
    for range_index, tone_range in enumerate(table.ranges):
        for t in range(tone_range.nsd):
            for p in tone_range.positions:
                word = dm.tone_word(tone_range.base, tone_range.two, p, t)
                order.append((word, t & 7, tones[(range_index, t, p)]))
    last_seen = {word: n for n, (word, _, _) in enumerate(order)}
    beats = []
    for n in range(0, len(order), 2):
        value = 0
        for lane in range(2):
            word, slot, tone = order[n + lane]
            value |= tone << (32 * lane)
            value |= word << (64 + 10 * lane)
            value |= slot << (84 + 3 * lane)
            value |= int(last_seen[word] == n + lane) << (90 + lane)
        value |= int(n + 2 == len(order)) << 92
        value |= int(packet_first) << 93
        beats.append(value)
    return beats


def expected_beats(table, tones, states, packet_first):
    beats = []
    for item, state in zip(table.entries, states):
        e = item.entry
        order = codeword_order(item)
        model_tone, model_position, model_dim = dm.sample_order(item)
        assert [tuple(map(int, x)) for x in zip(model_tone, model_position, model_dim)] == order
        if packet_first:
            state.index = 0
            state.left = e.codeword_length(0) if e.ncw else 0
        values = [tones[(item.range_index, t, p)] for t, p, _ in order]
        samples = np.array([(v >> (12 * dim)) & 0xFFF for v, (_, _, dim) in zip(values, order)])
        samples = np.where(samples >= 2048, samples - 4096, samples)
        weights = np.array([v >> 24 & 0xFF for v in values])
        llrs = dm.llr_values(samples, weights, e.per_dimension).reshape(-1)
        beats += dm.pack_entry(item, llrs, np.zeros(len(llrs), dtype=bool), state, packet_first)
    beats[-1].sym_last = True
    return beats


def random_tones(table, rng, strong):
    tones = {}
    for range_index, tone_range in enumerate(table.ranges):
        for t in range(tone_range.nsd):
            for p in tone_range.positions:
                if strong:
                    i, q = rng.integers(-2048, 2048, 2)
                else:
                    i, q = rng.normal(0, 500, 2).clip(-2048, 2047).astype(int)
                w = int(rng.integers(0, 256))
                tones[(range_index, t, p)] = (int(i) & 0xFFF) | (int(q) & 0xFFF) << 12 | w << 24
    return tones


def write_case(name, entries, packets, seed, out):
    table = dm.check_table(entries)
    if not table.valid:
        raise ValueError(f"{name}: invalid table")
    dm.check_well_formed(entries)
    rng = np.random.default_rng(seed)
    states = [dm.CodewordState() for _ in table.entries]
    writes = []
    beats = []
    symbols = 0
    for packet in packets:
        for number in range(packet):
            tones = random_tones(table, rng, strong=(symbols % 2 == 1))
            writes += write_beats(table, tones, number == 0)
            beats += expected_beats(table, tones, states, number == 0)
            symbols += 1
    splits = dm.table_splits(table) * symbols
    repairs = sum(window_repairs(item) for item in table.entries) * symbols

    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    words = [active_word(item) for item in table.entries]
    words += [0] * (16 - len(words))
    (folder / "table.hex").write_text("".join(f"{w:029x}\n" for w in words))
    (folder / "write.hex").write_text("".join(f"{w:024x}\n" for w in writes))
    (folder / "expect.hex").write_text("".join(f"{b.pack():041x}\n" for b in beats))
    meta = [len(writes), len(beats), symbols, splits, repairs, len(entries)]
    (folder / "meta.hex").write_text("".join(f"{m:08x}\n" for m in meta))
    print(f"readout_cases: {name}: {len(entries)} entries, {symbols} symbols, {len(writes)} write beats, "
          f"{len(beats)} LLR beats, {splits} split pairs, {repairs} re-paired windows")


CASES = {
    # one stream on a 996-tone RU, ten re-paired windows a symbol
    "su80_1ss": (lambda: [entry(980, 20, 0, 8, symbols=2)], [2]),
    # two streams on 4x996 at 4096-QAM, three symbols back to back
    "su320_2ss": (lambda: [entry(3920, 20, 2, 12, two_stream=True, symbols=3)], [3]),
    # codewords ending inside beats: 1024-QAM, shortened and punctured, two packets
    "boundaries": (lambda: [entry(1960, 20, 1, 10, two_stream=True, symbols=2),
                            entry(234, 9, 0, 10, symbols=2)], [2, 2]),
    # many small entries, a shared range with split pairs, every constellation
    "multi": (lambda: [entry(24, 1, 0, 1, symbols=2),
                       entry(48, 3, 0, 2, two_stream=True, symbols=2),
                       entry(102, 6, 0, 4, symbols=2),
                       entry(234, 9, 0, 6, symbols=2),
                       entry(234, 9, 0, 8, shared=True, symbols=2),
                       entry(468, 12, 0, 10, symbols=2),
                       entry(1960, 20, 1, 12, symbols=2),
                       entry(24, 1, 0, 12, two_stream=True, symbols=2),
                       entry(48, 3, 0, 1, two_stream=True, symbols=2)], [2, 1]),
    # one-beat entries back to back, codewords running across symbols
    "tiny": (lambda: [entry(24, 1, 0, 1, codewords={"ncw": 3, "cwlen": 30, "shrt": 1, "punc": 1, "rep": 2}),
                      entry(24, 1, 0, 1, codewords={"ncw": 4, "cwlen": 25}),
                      entry(24, 1, 0, 2, codewords={"ncw": 5, "cwlen": 40, "rep": 3})], [4, 3]),
    # entries that spill past a beat (BITS 10 and 8), each followed by entries that
    # close a beat in their first slot: one-slot entries in a row, then BITS 12
    "skid": (lambda: [entry(22, 11, 0, 10, symbols=5),
                      entry(2, 1, 0, 4, codewords={"ncw": 2, "cwlen": 25, "punc": 1}),
                      entry(2, 1, 0, 12, codewords={"ncw": 3, "cwlen": 30, "shrt": 1, "rep": 1}),
                      entry(2, 1, 0, 1, codewords={"ncw": 1, "cwlen": 24}),
                      entry(10, 5, 0, 12, symbols=5),
                      entry(16, 4, 0, 8, symbols=5),
                      entry(2, 1, 0, 12, codewords={"ncw": 4, "cwlen": 29}),
                      entry(6, 3, 0, 12, symbols=5),
                      entry(22, 11, 0, 10, two_stream=True, symbols=5),
                      entry(2, 1, 0, 6, codewords={"ncw": 2, "cwlen": 27, "rep": 2})], [3, 2]),
    # a spilling entry and a one-slot entry, symbol after symbol
    "skid_pair": (lambda: [entry(22, 11, 0, 10, symbols=6),
                           entry(2, 1, 0, 12, codewords={"ncw": 4, "cwlen": 35, "punc": 2})], [6]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for seed, (name, (entries, packets)) in enumerate(CASES.items()):
        if args.names and name not in args.names:
            continue
        write_case(name, entries(), packets, seed + 1, args.out)


if __name__ == "__main__":
    main()
