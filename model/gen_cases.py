#!/usr/bin/env python3
import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rxfe_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
OFFSETS = range(3, 10)
NOMINAL_OFFSET = 4
CLUSTERS = 3
ALL_CLUSTERS = (1 << CLUSTERS) - 1
ABSENT_CLUSTER = model.ADDR_CLUSTER_BASE + 4 * CLUSTERS
FIRST_SYMBOL = 3000
AFE_MARGIN = 16


class Case:
    def __init__(self, name, core_cycles, seed):
        self.name = name
        self.core_cycles = core_cycles
        self.adc_cycles = core_cycles + AFE_MARGIN
        self.rng = np.random.default_rng(seed)
        self.ref = np.zeros(2 * core_cycles, dtype=np.int64)
        self.afe = np.zeros(4 * self.adc_cycles, dtype=np.int64)
        self.ref_sym = []
        self.writes = []
        self.timed_writes = []
        self.offset_writes = None
        self.targets = {}

    def write(self, addr, data):
        self.writes.append((addr, data))

    def cluster(self, c, delay, coef=(0, 0, 0)):
        self.write(model.ADDR_CLUSTER_BASE + 4 * c, delay)
        for k, value in enumerate(coef):
            self.write(model.ADDR_CLUSTER_BASE + 4 * c + 1 + k, value & 0xFFFF)

    def write_between(self, symbol, addr, data):
        """Pending write that lands between ref_sym `symbol` and the next one, clear of both."""
        low = self.ref_sym[symbol] + 100
        high = self.ref_sym[symbol + 1] - 100
        self.timed_writes.append((low, high, addr, data))

    def writes_for(self, offset):
        if self.offset_writes is None:
            return self.writes
        return self.writes + self.offset_writes(offset - NOMINAL_OFFSET)

    def random_reference(self, amplitude, first_cycle=0):
        values = self.rng.integers(-amplitude, amplitude + 1, size=len(self.ref))
        values[: 2 * first_cycle] = 0
        self.ref[:] = values

    def symbols(self, first, count, ext_len, gap=0):
        start = first
        for _ in range(count):
            self.ref_sym.append(start)
            start += ext_len // 2 + 2048 + gap
        return start

    def received_index(self, samples):
        """AFE sample index and in-range mask for received samples (nominal offset)."""
        index = model.afe_index(np.asarray(samples), NOMINAL_OFFSET)
        return index, (index >= 0) & (index < len(self.afe))

    def add_received(self, first_sample, values):
        """Add values on even AFE samples so that received sample s gains 8 values[s - first]."""
        samples = np.arange(first_sample, first_sample + len(values))
        index, ok = self.received_index(samples)
        self.afe[index[ok]] += np.asarray(values)[ok]

    def reflection(self, delay, gains, scale_log2=0, first_sample=0, last_sample=None):
        """Echo of the reference in AFE LSB: sum of gains[k] r[s - delay - k] >> scale_log2, rounded."""
        last_sample = 2 * self.core_cycles if last_sample is None else last_sample
        samples = np.arange(first_sample, last_sample)
        echo = np.zeros(len(samples), dtype=np.int64)
        for k, gain in enumerate(gains):
            source = samples - delay - k
            ok = source >= 0
            echo[ok] += gain * self.ref[source[ok]]
        if scale_log2:
            echo = (echo + (1 << (scale_log2 - 1))) >> scale_log2
        self.add_received(first_sample, echo)

    def check_afe(self):
        assert self.afe.min() >= -2048 and self.afe.max() <= 2047, self.name
        assert self.ref.min() >= -512 and self.ref.max() <= 511, self.name


# CASES
def case_workload():
    symbols = 8
    ext_len = 1024
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case("workload", cycles, 101)
    case.random_reference(511)
    case.afe[:] = case.rng.integers(-250, 251, size=len(case.afe))

    # reflection gains in 1/256 AFE LSB per reference LSB, coefficient 8 x gain when exact
    reflections = [(24, (180, -90, 40)), (701, (-120, 60, 0)), (2045, (100, 40, -20))]
    for c, (delay, gains) in enumerate(reflections):
        case.reflection(delay, gains, scale_log2=8)
        case.cluster(c, delay, [6 * g for g in gains])
    case.reflection(1001, (0, 60, -30), scale_log2=8)
    case.write(model.ADDR_WIN_CFG, ext_len | (8 << 16))
    case.write(model.ADDR_LMS_CFG, 15)
    case.write(model.ADDR_CTRL, 1 | (ALL_CLUSTERS << 8))
    case.symbols(FIRST_SYMBOL, symbols, ext_len)

    # cluster 1 off for symbol 3, back at 1001 from symbol 4
    case.write_between(2, model.ADDR_CTRL, 1 | ((ALL_CLUSTERS & ~2) << 8))
    case.write_between(3, model.ADDR_CLUSTER_BASE + 4, 1001)
    case.write_between(3, model.ADDR_CTRL, 1 | (ALL_CLUSTERS << 8))

    # LMS off for the last symbol, so the final reads see frozen coefficients
    case.write_between(symbols - 2, model.ADDR_CTRL, ALL_CLUSTERS << 8)
    return case


def case_latency():
    cycles = FIRST_SYMBOL + 2 * 2048 + 16
    case = Case("latency", cycles, 102)
    case.symbols(FIRST_SYMBOL, 2, 0)

    # impulses on even AFE samples, both lanes, both symbols
    impulses = [(2 * (FIRST_SYMBOL + 100), 1000), (2 * (FIRST_SYMBOL + 1001) + 1, -2048),
                (2 * (FIRST_SYMBOL + 2048 + 8), 2047), (2 * (FIRST_SYMBOL + 2048 + 1500) + 1, 1)]
    for sample, value in impulses:
        case.add_received(sample, [value])
    case.targets["impulses"] = impulses
    return case


def case_echo():
    symbols = 3
    ext_len = 64
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case("echo", cycles, 103)
    case.random_reference(255)

    # clusters at the lowest delays, gains in units of 2048 so that rnd(echo, 8) is 8 x exactly
    last = case.symbols(FIRST_SYMBOL, symbols, ext_len) - (ext_len // 2 + 2048)
    reflections = [(22, (1, 0, 1)), (23, (-1, 1, 0)), (24, (1, 0, 0))]
    for c, (delay, gains) in enumerate(reflections):
        case.cluster(c, delay, [2048 * g for g in gains])
    case.write(model.ADDR_CLUSTER_BASE + 8, 21)  # refused, below the delay range
    case.write(model.ADDR_WIN_CFG, ext_len)
    case.write(model.ADDR_CTRL, ALL_CLUSTERS << 8)

    # cluster 0 moves from 22 to 25 for symbol 1, and its reflection moves in the extension
    moved = 25
    case.write_between(0, model.ADDR_CLUSTER_BASE, moved)
    switch = 2 * (case.ref_sym[1] + ext_len // 4)
    case.reflection(22, reflections[0][1], last_sample=switch)
    case.reflection(moved, reflections[0][1], first_sample=switch)
    for delay, gains in reflections[1:]:
        case.reflection(delay, gains)
    signal = case.rng.integers(-200, 201, size=2 * cycles)
    case.add_received(0, signal)

    # a reflection below 22 in the last symbol only
    case.reflection(20, (1,), first_sample=2 * last, last_sample=2 * (last + ext_len // 2 + 2048))
    case.targets["signal"] = signal
    case.targets["uncancelled_symbol"] = last
    return case


def case_echo_far():
    symbols = 3
    ext_len = 64
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case("echo_far", cycles, 104)
    case.random_reference(255)
    reflections = {0: (2045, (1, 0, -1)), 2: (1024, (1, 2, -1))}
    for c, (delay, gains) in reflections.items():
        case.reflection(delay, gains)
        case.cluster(c, delay, [2048 * g for g in gains])
    signal = case.rng.integers(-200, 201, size=2 * cycles)
    case.add_received(0, signal)

    # cluster 1 disabled with coefficients that would show, cluster 3 absent
    case.cluster(1, 700, [2048, -2048, 2048])
    case.write(ABSENT_CLUSTER, 21)
    case.write(ABSENT_CLUSTER + 1, 2048)
    case.write(model.ADDR_WIN_CFG, ext_len)
    case.write(model.ADDR_CTRL, (ALL_CLUSTERS & ~2) << 8 | 1 << (8 + CLUSTERS))
    case.symbols(FIRST_SYMBOL, symbols, ext_len)
    case.targets["signal"] = signal
    return case


def case_echo_start():
    symbols = 3
    ext_len = 64
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case("echo_start", cycles, 109)
    case.random_reference(255)
    reflections = [(24, (2, 0, 0)), (25, (-1, 1, 0))]
    for delay, gains in reflections:
        case.reflection(delay, gains)
    signal = case.rng.integers(-200, 201, size=2 * cycles)
    case.add_received(0, signal)
    case.write(model.ADDR_WIN_CFG, ext_len)
    case.write(model.ADDR_CTRL, 0x3 << 8)
    case.symbols(FIRST_SYMBOL, symbols, ext_len)

    # firmware places the clusters for the offset that it reads, two samples per cycle of offset
    def placement(shift):
        writes = []
        for c, (delay, gains) in enumerate(reflections):
            writes.append((model.ADDR_CLUSTER_BASE + 4 * c, delay + 2 * shift))
            for k, gain in enumerate(gains):
                writes.append((model.ADDR_CLUSTER_BASE + 4 * c + 1 + k, (2048 * gain) & 0xFFFF))
        return writes

    case.offset_writes = placement
    case.targets["signal"] = signal
    return case


def case_lms():
    symbols = 4
    ext_len = 64
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case("lms", cycles, 105)
    case.random_reference(255)
    reflections = {0: (24, (2, -1, 0)), 1: (1500, (0, 1, 1))}
    for delay, gains in reflections.values():
        case.reflection(delay, gains)
    case.write(model.ADDR_WIN_CFG, ext_len)
    case.write(model.ADDR_LMS_CFG, 11)
    case.write(model.ADDR_CTRL, 1 | (1 << 8) | (1 << 9))
    case.symbols(FIRST_SYMBOL, symbols, ext_len)

    # The LMS is switched off for the last symbol, so the coefficients are frozen when the testbench
    # reads them, whatever it drives after the last line of the vectors.
    case.write_between(symbols - 2, model.ADDR_CTRL, (1 << 8) | (1 << 9))

    def placement(shift):
        return [(model.ADDR_CLUSTER_BASE + 4 * c, delay + 2 * shift) for c, (delay, _) in reflections.items()]

    case.offset_writes = placement
    case.targets["coef"] = {c: [2048 * g for g in gains] for c, (_, gains) in reflections.items()}
    return case


def search_case(name, seed, first_win, last_win, reflections):
    windows = last_win - first_win + 1
    ext_len = 64
    sweep_end = FIRST_SYMBOL + model.SEARCH_FIRST_ERROR + windows * 1024 + 1000
    symbols = -(-(sweep_end - FIRST_SYMBOL) // (ext_len // 2 + 2048))
    cycles = FIRST_SYMBOL + symbols * (ext_len // 2 + 2048) + 16
    case = Case(name, cycles, seed)
    case.random_reference(255)
    case.add_received(0, case.rng.integers(-300, 301, size=2 * cycles))
    for delay, gain in reflections:
        case.reflection(delay, (gain,))
    case.write(model.ADDR_WIN_CFG, ext_len)
    case.write(model.ADDR_SEARCH_CFG, first_win | (last_win << 16) | (10 << 28))
    case.write(model.ADDR_SEARCH_CMD, 1)
    case.symbols(FIRST_SYMBOL, symbols, ext_len)
    case.targets["reflections"] = reflections
    return case


def case_search_low():
    case = search_case("search_low", 106, 0, 25, [(1, 2), (3, -1), (37, 1), (100, 1), (103, -1)])
    return case


def case_search_high():
    case = search_case("search_high", 107, 508, 511, [(2044, 1), (2047, -2)])
    return case


def case_window():
    ext_len = 64
    period = ext_len // 2 + 2048
    gap = 100
    cycles = FIRST_SYMBOL + 5 * period + gap + 16
    case = Case("window", cycles, 108)
    starts = [FIRST_SYMBOL, FIRST_SYMBOL + period + gap]
    starts += [starts[1] + period, starts[1] + 2 * period, starts[1] + 3 * period]
    case.ref_sym = list(starts)
    stray = starts[2] + 1000
    case.ref_sym.append(stray)

    # symbol 0 full-band random
    first, last = starts[0], starts[0] + period
    afe_first = model.afe_index(2 * first, NOMINAL_OFFSET) - 16
    afe_last = model.afe_index(2 * last, NOMINAL_OFFSET) + 16
    case.afe[afe_first:afe_last] = case.rng.integers(-1000, 1001, size=afe_last - afe_first)

    # symbol 1 repeats exactly (cyclic extension), odd AFE samples zero
    body = case.rng.integers(-1500, 1501, size=4096)
    cyclic = np.concatenate([body[4096 - ext_len:], body])
    case.add_received(2 * starts[1], cyclic)

    # symbol 2 full scale with a step that saturates the decimator
    # keep 16 AFE samples clear at both ends, so the filter span leaves symbols 1 and 3 alone
    first, last = starts[2], starts[2] + period
    afe_first = model.afe_index(2 * first, NOMINAL_OFFSET) + 16
    afe_last = model.afe_index(2 * last, NOMINAL_OFFSET) - 16
    case.afe[afe_first:afe_last] = case.rng.integers(-2048, 2048, size=afe_last - afe_first)
    step = model.afe_index(2 * (starts[2] + 500), NOMINAL_OFFSET)
    case.afe[step:step + 256] = 2047
    case.afe[step + 256:step + 512] = -2048

    # symbol 3 with head and tail of opposite sign
    body = case.rng.integers(-1500, 1501, size=4096)
    extension = -body[4096 - ext_len:]
    case.add_received(2 * starts[3], np.concatenate([extension, body]))

    # symbol 4 without fold
    body = case.rng.integers(-1500, 1501, size=4096)
    case.add_received(2 * starts[4], np.concatenate([case.rng.integers(-1500, 1501, size=ext_len), body]))

    case.write(model.ADDR_WIN_CFG, ext_len | (5 << 16))
    case.ref_sym.sort()
    case.write_between(4, model.ADDR_WIN_CFG, ext_len)
    case.targets["cyclic_symbol"] = 1
    case.targets["stray"] = stray
    return case


BUILDERS = [case_workload, case_latency, case_echo, case_echo_far, case_echo_start, case_lms,
            case_search_low, case_search_high, case_window]


# RUN AND WRITE
def run_case(case, offset):
    rx, valid = model.received_pairs(case.afe, offset, case.core_cycles)
    core = model.Core(CLUSTERS, case.writes_for(offset), case.ref, case.ref_sym, case.timed_writes)
    return core.run(rx, valid)


def run_job(job):
    builder, offset = job
    case = builder()
    result = run_case(case, offset)
    assert result.search.start is None or result.search.done, case.name
    last_output = result.outputs[-1][2]
    assert last_output < case.core_cycles, case.name
    if result.search.start is not None:
        assert result.search.end_cycle + 1000 < last_output, case.name
    return case.name, offset, result.outputs, result.final_reads(), result.symbols, result.ignored


def hex_lines(rows):
    return "".join(row + "\n" for row in rows)


def write_case(case, runs, out_dir):
    folder = out_dir / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()

    afe_words = case.afe.reshape(-1, 4) & 0xFFF
    afe_rows = []
    for word in afe_words:
        value = int(word[0]) | int(word[1]) << 12 | int(word[2]) << 24 | int(word[3]) << 36
        afe_rows.append(f"{value:012x}")
    (folder / "afe.hex").write_text(hex_lines(afe_rows))

    ref_words = case.ref.reshape(-1, 2) & 0x3FF
    sym = set(case.ref_sym)
    ref_rows = []
    for cycle, word in enumerate(ref_words):
        value = int(word[0]) | int(word[1]) << 10 | (1 << 20 if cycle in sym else 0)
        ref_rows.append(f"{value:06x}")
    (folder / "ref.hex").write_text(hex_lines(ref_rows))

    if case.offset_writes is None:
        cfg_rows = [f"{addr:02x} {data:08x}" for addr, data in case.writes] + ["ff ffffffff"]
        (folder / "cfg.hex").write_text(hex_lines(cfg_rows))
    else:
        for offset in OFFSETS:
            cfg_rows = [f"{addr:02x} {data:08x}" for addr, data in case.writes_for(offset)] + ["ff ffffffff"]
            (folder / f"cfg_o{offset:02d}.hex").write_text(hex_lines(cfg_rows))
    if case.timed_writes:
        rows = [f"{low:06x} {high:06x} {addr:02x} {data:08x}" for low, high, addr, data in case.timed_writes]
        (folder / "cfg_run.hex").write_text(hex_lines(rows + ["ffffff ffffff ff ffffffff"]))

    finals = {}
    for offset, (outputs, reads, symbols, ignored) in sorted(runs.items()):
        rows = [f"{flag:x} {word:08x}" for flag, word, _ in outputs] + ["f ffffffff"]
        (folder / f"fft_o{offset:02d}.hex").write_text(hex_lines(rows))
        finals[offset] = [f"{addr:02x} {data:08x}" for addr, data in reads] + ["ff ffffffff"]
    if all(rows == finals[NOMINAL_OFFSET] for rows in finals.values()):
        (folder / "final.hex").write_text(hex_lines(finals[NOMINAL_OFFSET]))
    else:
        for offset, rows in finals.items():
            (folder / f"final_o{offset:02d}.hex").write_text(hex_lines(rows))

    _, _, symbols, ignored = runs[NOMINAL_OFFSET]
    settings = model.Registers(CLUSTERS)
    for addr, data in case.writes_for(NOMINAL_OFFSET):
        settings.write(addr, data)
    meta = [
        f"case {case.name}",
        f"adc_cycles {case.adc_cycles}",
        f"core_cycles {case.core_cycles}",
        f"clusters {CLUSTERS}",
        f"nominal_offset {NOMINAL_OFFSET}",
        f"offsets {' '.join(str(o) for o in OFFSETS)}",
        f"symbols {len(symbols)}",
    ]
    for start, ext_len, win_log2, _ in symbols:
        meta.append(f"symbol {start} {ext_len} {win_log2} {start + ext_len // 2 + model.OUTPUT_LATENCY}")
    for cycle in ignored:
        meta.append(f"ignored_ref_sym {cycle}")
    for low, high, addr, data in case.timed_writes:
        meta.append(f"write_window {low} {high} {addr} {data}")
    for addr, data in case.writes:
        if ABSENT_CLUSTER <= addr < model.ADDR_CLUSTER_BASE + 4 * model.MAX_CLUSTERS:
            meta.append(f"absent_cluster_write {addr} {data}")
    meta += [
        f"lms_en {settings.lms_en}",
        f"lms_mu {settings.lms_mu}",
        f"cl_en {' '.join(str(v) for v in settings.cl_en)}",
        f"cl_delay {' '.join(str(v) for v in settings.cl_delay)}",
        f"ext_len {settings.ext_len}",
        f"win_log2 {settings.win_log2}",
        f"search {settings.search_start:d} {settings.first_win} {settings.last_win} {settings.len_log2}",
    ]
    if case.name == "latency":
        for sample, value in case.targets["impulses"]:
            index = model.afe_index(sample, NOMINAL_OFFSET)
            meta.append(f"impulse {index} {index // 4} {value}")
    (folder / "meta.txt").write_text(hex_lines(meta))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    builders = [b for b in BUILDERS if not args.cases or b.__name__[5:] in args.cases]
    jobs = [(builder, offset) for builder in builders for offset in OFFSETS]
    with Pool(args.jobs) as pool:
        results = pool.map(run_job, jobs, chunksize=1)

    runs = {}
    for name, offset, outputs, reads, symbols, ignored in results:
        runs.setdefault(name, {})[offset] = (outputs, reads, symbols, ignored)
    for builder in builders:
        case = builder()
        case.check_afe()
        write_case(case, runs[case.name], args.out)
        print(f"{case.name}: {case.core_cycles} core cycles, {len(case.ref_sym)} ref_sym, "
              f"{len(runs[case.name][NOMINAL_OFFSET][0])} output pairs")


if __name__ == "__main__":
    main()
