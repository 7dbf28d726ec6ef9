# Test vector file tests

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import dmap_model as dm  # noqa: E402
import enumerate_banks as eb  # noqa: E402
import gen_cases as gc  # noqa: E402
import vectors as vx  # noqa: E402

CASES = ["workload", "mod_b1", "mod_b2", "mod_b4", "mod_b6", "mod_b8", "mod_b10", "mod_b12",
         "su80_1ss", "su160_1ss", "multiru", "pilot_twice", "pilot_missing", "seq_tone",
         "seq_stream", "small", "overdrive", "table16", "shared996", "shared4x242", "shared2x996",
         "shared4x996", "table16_nsd102", "table16_nsd2", "shared_short", "spill", "eos_held"]
CASES += [name for name in gc.BUILDERS if name.startswith("ru")]
FILES = ["config", "det", "pil", "llr", "meta"]


def load(folder):
    return {kind: vx.read_hex(folder / f"{kind}.hex", kind) for kind in FILES}


def entries_from(config):
    registers = {vx.field(word, vx.CONFIG_FIELDS, "address"): vx.field(word, vx.CONFIG_FIELDS, "data")
                 for word in config}
    count = registers[dm.ADDR_NRU]
    entries = []
    for index in range(count):
        base = dm.ADDR_RU + 16 * index
        entries.append(dm.Entry.from_registers(*(registers[base + offset] for offset in (0, 4, 8, 12))))
    return entries


def signed(word, fields, name):
    return dm.to_signed(vx.field(word, fields, name), fields[name][1])


def det_from(words):
    beats = []
    for word in words:
        pair = [[signed(word, vx.DET_FIELDS, f"{name}{lane}") for lane in (0, 1)]
                for name in ("i", "q", "tone")]
        weight = tuple(vx.field(word, vx.DET_FIELDS, f"w{lane}") for lane in (0, 1))
        stream = tuple(vx.field(word, vx.DET_FIELDS, f"stream{lane}") for lane in (0, 1))
        beats.append(dm.DetBeat(i=tuple(pair[0]), q=tuple(pair[1]), weight=weight,
                                tone=tuple(pair[2]), stream=stream,
                                sop=bool(vx.field(word, vx.DET_FIELDS, "sop")),
                                eos=bool(vx.field(word, vx.DET_FIELDS, "eos"))))
    return beats


def pilots_from(words):
    return [dm.Pilot(vx.field(word, vx.PIL_FIELDS, "phase"), vx.field(word, vx.PIL_FIELDS, "slope"),
                     bool(vx.field(word, vx.PIL_FIELDS, "first"))) for word in words]


class CaseFilesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.root = gc.CASES_DIR
        cls.temporary = tempfile.TemporaryDirectory()
        print("\nregenerating every case to compare with the committed files", flush=True)
        gc.main(["--out", cls.temporary.name])

    @classmethod
    def tearDownClass(cls):
        cls.temporary.cleanup()

    def test_committed_files_match_the_model(self):
        for name in CASES:
            for kind in FILES:
                committed = (self.root / name / f"{kind}.hex").read_bytes()
                fresh = (Path(self.temporary.name) / name / f"{kind}.hex").read_bytes()
                self.assertEqual(committed, fresh, f"{name}/{kind}.hex is out of date")

    def test_meta_counts_match_the_files(self):
        for name in CASES:
            files = load(self.root / name)
            meta = files["meta"]
            self.assertEqual(len(meta), 7, name)
            self.assertEqual(meta[:4], [len(files[kind]) for kind in FILES[:4]], name)
            self.assertEqual(meta[5], sum(vx.field(w, vx.LLR_FIELDS, "sym_last") for w in files["llr"]), name)

    def test_llr_fields_are_well_formed(self):
        for name in CASES:
            files = load(self.root / name)
            count = len(entries_from(files["config"]))
            for word in files["llr"]:
                used = vx.field(word, vx.LLR_FIELDS, "count")
                self.assertTrue(1 <= used <= 24, name)
                self.assertEqual(word >> (6 * used) & ((1 << (144 - 6 * used)) - 1), 0, name)
                self.assertLess(vx.field(word, vx.LLR_FIELDS, "ru"), count, name)
                if not vx.field(word, vx.LLR_FIELDS, "cw_end"):
                    self.assertEqual(vx.field(word, vx.LLR_FIELDS, "cw_pos"), 0, name)
                self.assertLess(vx.field(word, vx.LLR_FIELDS, "cw_pos"), used, name)
                self.assertEqual(word >> 163, 0, name)
                for n in range(used):
                    self.assertNotEqual(word >> (6 * n) & 0x3F, 0x20, name)

    def test_expected_outcomes(self):
        status = {"pilot_twice": 2, "pilot_missing": 1, "seq_tone": 4, "seq_stream": 8, "eos_held": 4}
        for name in CASES:
            meta = load(self.root / name)["meta"]
            self.assertEqual(meta[4], status.get(name, 0), name)
            if name.startswith(("su", "ru", "table16_")) or name in ("workload", "spill", "eos_held"):
                self.assertEqual(meta[6], 0, name)
        self.assertGreater(load(self.root / "multiru")["meta"][6], 0)
        workload = load(self.root / "workload")
        self.assertEqual(workload["meta"][3], 4 * 3920)
        self.assertTrue(all(vx.field(w, vx.LLR_FIELDS, "count") == 24 for w in workload["llr"]))

    def test_shared_subblock_splits_match_the_enumeration(self):
        frames = {row[0]: row for row in eb.multi_ru(eb.BANK_FUNCTIONS["word"], True)}
        for name, frame in (("shared996", "996 shared by two users"),
                            ("shared2x996", "2x996 shared by two users"),
                            ("shared4x996", "4x996 shared by two users")):
            meta = load(self.root / name)["meta"]
            self.assertGreater(meta[6], 0, name)
            self.assertEqual(meta[6], meta[5] * frames[frame][4], name)

    def test_files_decode_back_to_the_same_outputs(self):
        for name in CASES:
            files = load(self.root / name)
            entries = entries_from(files["config"])
            result = dm.Model(entries).run(det_from(files["det"]), pilots_from(files["pil"]))
            self.assertEqual([beat.pack() for beat in result.beats], files["llr"], name)
            self.assertEqual(result.status >> 8, files["meta"][4], name)
            self.assertEqual(result.splits, files["meta"][6], name)

    def test_workload_codewords_are_shortened_and_punctured(self):
        entry = entries_from(load(self.root / "workload")["config"])[0]
        self.assertEqual((entry.nsd, entry.nseg, entry.dtm, entry.two_stream, entry.bits), (3920, 2, 20, True, 12))
        self.assertGreater(entry.shrt, 0)
        self.assertGreater(entry.punc, 0)


if __name__ == "__main__":
    unittest.main()
