import numpy as np
import pytest

import gen_cases
import rxfe_model as model

RNG_SEED = 7


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def output_samples(outputs):
    samples = []
    for _, word, _ in outputs:
        samples.append(signed16(word & 0xFFFF))
        samples.append(signed16(word >> 16))
    return np.array(samples, dtype=np.int64)


# CHECKS
def check_decimator(decimate):
    x = np.random.default_rng(RNG_SEED).integers(-2048, 2048, size=4000)
    acc = np.convolve(x, model.half_band_taps())
    expected = [model.sat16(model.rnd(int(acc[2 * m + 1]), 12)) for m in range(len(x) // 2)]
    assert list(decimate(x)) == expected


def check_dc_gain(decimate):
    assert int(model.half_band_taps().sum()) == 1 << 16
    for level in (1, -1, 1000, 2047, -2048):
        y = decimate(np.full(400, level))
        assert np.all(y[16:] == 16 * level), level


def check_odd_zero(x):
    y = model.decimate(x)
    centre = np.array([x[2 * m - 14] if 2 * m - 14 >= 0 else 0 for m in range(len(y))])
    assert np.array_equal(y, 8 * centre)


def check_cancellation(case, offset):
    result = gen_cases.run_case(case, offset)
    signal = case.targets["signal"]
    for index, (start, ext_len, _, _) in enumerate(result.symbols):
        # every received sample moves two samples later per cycle of offset
        body = 2 * (start + ext_len // 2) - 2 * (offset - gen_cases.NOMINAL_OFFSET)
        samples = output_samples(result.outputs[2048 * index:2048 * (index + 1)])
        cancelled = np.array_equal(samples, 8 * signal[body:body + 4096])
        assert cancelled == (start != case.targets.get("uncancelled_symbol")), start


def check_lms(case, offset=gen_cases.NOMINAL_OFFSET):
    result = gen_cases.run_case(case, offset)
    for c, target in case.targets["coef"].items():
        for k in range(3):
            assert abs(result.coefficient(c, k) - target[k]) <= 16, (c, k, result.coefficient(c, k))


def check_rank(insert):
    entries = []
    for delay, acc in [(1, 50), (2, -80), (3, 50), (4, 0), (5, -50), (6, 90)]:
        insert(entries, delay, acc)
    assert entries == [(6, 90), (2, -80), (1, 50), (3, 50), (5, -50), (4, 0)]

    full = [(d, 1000 - d) for d in range(model.RANK_SIZE)]
    last = full[-1]
    insert(full, 100, -abs(last[1]))
    assert full[-1] == last
    insert(full, 101, abs(last[1]) - 1)
    assert full[-1] == last
    insert(full, 102, abs(last[1]) + 1)
    assert len(full) == model.RANK_SIZE and full[-1] == (102, abs(last[1]) + 1)
    insert(full, 103, -5000)
    assert full[0] == (103, -5000) and full[-1] == (model.RANK_SIZE - 2, 1000 - model.RANK_SIZE + 2)


def check_fold_repeat(shift):
    rng = np.random.default_rng(RNG_SEED)
    for win_log2 in (1, 5, 8, 10):
        width = 1 << win_log2
        body = [int(v) for v in rng.integers(-32768, 32768, size=width)]
        head = body[shift:] + body[:shift]
        assert model.fold_tail(body, head, win_log2) == body, win_log2


# MODEL TESTS
def test_decimator_against_convolution():
    check_decimator(model.decimate)


def test_dc_gain_is_one():
    check_dc_gain(model.decimate)


def test_odd_zero_gives_eight_x():
    x = np.random.default_rng(RNG_SEED).integers(-2048, 2048, size=4000)
    x[1::2] = 0
    check_odd_zero(x)


def test_echo_cancelled_exactly():
    check_cancellation(gen_cases.case_echo(), gen_cases.NOMINAL_OFFSET)
    check_cancellation(gen_cases.case_echo_far(), gen_cases.NOMINAL_OFFSET)


@pytest.mark.parametrize("offset", gen_cases.OFFSETS)
def test_echo_cancelled_at_every_start_latency(offset):
    check_cancellation(gen_cases.case_echo_start(), offset)


@pytest.mark.parametrize("offset", gen_cases.OFFSETS)
def test_lms_converges(offset):
    check_lms(gen_cases.case_lms(), offset)


def test_rank_insertion_rules():
    check_rank(model.rank_insert)


def test_fold_of_repeating_signal_unchanged():
    check_fold_repeat(0)


def test_window_case_repeating_symbol_unchanged():
    case = gen_cases.case_window()
    result = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET)
    index = case.targets["cyclic_symbol"]
    start, ext_len, _, _ = result.symbols[index]
    errors = result.errors[start + ext_len // 2 - 1:start + ext_len // 2 + 2047].reshape(-1)
    assert np.array_equal(output_samples(result.outputs[2048 * index:2048 * (index + 1)]), errors)
    assert result.ignored == [case.targets["stray"]]
    assert [width for _, _, _, width in result.symbols] == [32, 32, 32, 32, 0]


def test_fold_weights():
    # constant head over a zero body rises by (2i + 1) / 2W
    assert model.fold_tail([0] * 4, [400] * 4, 2) == [50, 150, 250, 350]
    assert model.fold_tail([0] * 2, [-32768] * 2, 1) == [-8192, -24576]


def test_settings_change_rule():
    core = model.Core(gen_cases.CLUSTERS, [(model.ADDR_CTRL, 0x300), (0x10, 30)], np.zeros(100), [1000, 3000])
    assert core.cluster_state(1008)[0] == (False, 24)
    assert core.cluster_state(1009)[0] == (False, 30)
    assert core.cluster_state(1010)[1] == (False, 24)
    assert core.cluster_state(1011)[:2] == [(True, 30), (True, 24)]
    assert core.cluster_state(3009)[:2] == [(True, 30), (True, 24)]
    assert core.lms_state(1000) == (0, 12) and core.lms_state(1001) == (0, 12)


def test_cluster_reenable():
    case = gen_cases.case_workload()
    core = model.Core(gen_cases.CLUSTERS, case.writes, case.ref, case.ref_sym, case.timed_writes)
    off, back = case.ref_sym[3], case.ref_sym[4]
    assert core.cluster_state(off + 8) == [(True, 24), (True, 701), (True, 2045)]
    assert core.cluster_state(off + 9) == [(True, 24), (False, 701), (True, 2045)]
    assert core.cluster_state(back + 10)[1] == (False, 1001)
    assert core.cluster_state(back + 11)[1] == (True, 1001)
    assert core.cluster_state(back + 11)[0] == (True, 24)


def test_echo_covers_lowest_delays():
    case = gen_cases.case_echo()
    core = model.Core(gen_cases.CLUSTERS, case.writes, case.ref, case.ref_sym, case.timed_writes)
    delays = {delay for settings in core.snapshots for delay in settings["cl_delay"]}
    assert {22, 23, 24, 25} <= delays
    assert core.registers.cl_delay[2] == 24 and core.registers.status & model.STATUS_CFG_REFUSED


def check_absent_cluster(registers):
    base = gen_cases.ABSENT_CLUSTER
    registers.write(model.ADDR_CTRL, 0xFFF)
    registers.write(base, 21)
    registers.write(base + 1, 0x800)
    assert registers.read(model.ADDR_CTRL) == 1 | gen_cases.ALL_CLUSTERS << 8
    assert [registers.read(addr) for addr in range(base, base + 4)] == [0, 0, 0, 0]
    assert registers.status == 0


def test_absent_cluster_unmapped():
    check_absent_cluster(model.Registers(gen_cases.CLUSTERS))
    case = gen_cases.case_echo_far()
    result = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET)
    reads = dict(result.final_reads())
    assert reads[model.ADDR_STATUS] == model.STATUS_FIFO_STARTED
    assert reads[gen_cases.ABSENT_CLUSTER] == 0 and reads[model.ADDR_CTRL] == 0x500


def check_frozen(case):
    result = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET)
    last = case.ref_sym[-1]
    trace = result.coef_trace
    assert all(values == result.coef for values in trace[last + model.LMS_WRITE_LAG + 1:]), case.name


def test_coefficients_frozen_for_last_symbol():
    for case in (gen_cases.case_lms(), gen_cases.case_workload()):
        check_frozen(case)


def test_coefficient_timing():
    # the update from error C is written at the end of C + 3, so the error of C + 7 is the first to use it
    case = gen_cases.case_lms()
    result = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET)
    trace = result.coef_trace
    first_update = next(c for c in range(case.ref_sym[0] + model.CLUSTER_NEW, len(trace)) if c % (3 * gen_cases.CLUSTERS) < 6)
    first_change = next(c for c in range(1, len(trace)) if trace[c] != trace[c - 1])
    assert first_change == first_update + model.LMS_WRITE_LAG + 1
    assert first_change + model.COEF_READ_LAG == first_update + 7


def first_lms_write(trace):
    """Edge and coefficient index of the first LMS write in a run without register writes."""
    edge = next(c for c in range(1, len(trace)) if trace[c] != trace[c - 1]) - 1
    index = next(i for i in range(len(trace[edge])) if trace[edge + 1][i] != trace[edge][i])
    return edge, index


def trace_with_write(case, edge, index, value):
    c, k = divmod(index, 3)
    write = (edge, model.ADDR_CLUSTER_BASE + 4 * c + 1 + k, value)
    offset = gen_cases.NOMINAL_OFFSET
    core = model.Core(gen_cases.CLUSTERS, case.writes_for(offset), case.ref, case.ref_sym, case.timed_writes, [write])
    rx, valid = model.received_pairs(case.afe, offset, case.core_cycles)
    return core.run(rx, valid).coef_trace


def check_write_wins(case, edge_shift):
    trace = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET).coef_trace
    edge, index = first_lms_write(trace)
    written = trace_with_write(case, edge + edge_shift, index, 1000)
    assert written[edge + 1][index] == 1000, written[edge + 1][index]


def test_coefficient_write_meets_lms_update():
    # at the edge of an LMS write the register write wins
    case = gen_cases.case_lms()
    check_write_wins(case, 0)

    # one edge earlier the LMS step lands on the written value
    trace = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET).coef_trace
    edge, index = first_lms_write(trace)
    step = trace[edge + 1][index] - trace[edge][index]
    assert trace_with_write(case, edge - 1, index, 1000)[edge + 1][index] == 1000 + step


def test_search_finds_reflections():
    case = gen_cases.case_search_high()
    result = gen_cases.run_case(case, gen_cases.NOMINAL_OFFSET)
    top = result.search.entries[:2]
    assert [(delay, acc < 0) for delay, acc in top] == [(2047, True), (2044, False)]
    assert len(result.search.candidates) == 16 and len(result.search.entries) == 16


def test_received_mapping():
    case = gen_cases.Case("mapping", 400, RNG_SEED)
    values = np.arange(1, 201)
    case.add_received(300, values)
    rx, _ = model.received_pairs(case.afe, gen_cases.NOMINAL_OFFSET, 400)
    assert np.array_equal(rx[149:249].reshape(-1), 8 * values)


# EACH CHECK MUST CATCH A BAD INPUT
def broken_decimate(x):
    y = model.decimate(x).copy()
    y[1000] += 1
    return y


def broken_rank_insert(entries, delay, acc):
    for index, (_, held) in enumerate(entries):
        if abs(held) <= abs(acc):
            entries.insert(index, (delay, acc))
            del entries[model.RANK_SIZE:]
            return
    if len(entries) < model.RANK_SIZE:
        entries.append((delay, acc))


def test_checks_fail_on_bad_input():
    with pytest.raises(AssertionError):
        check_decimator(broken_decimate)
    with pytest.raises(AssertionError):
        check_dc_gain(lambda x: model.decimate(x) + (x[: len(x) // 2] > 1000))
    x = np.random.default_rng(RNG_SEED).integers(-2048, 2048, size=4000)
    with pytest.raises(AssertionError):
        check_odd_zero(x)
    with pytest.raises(AssertionError):
        check_cancellation(gen_cases.case_echo(), gen_cases.NOMINAL_OFFSET + 1)
    case = gen_cases.case_lms()
    case.writes = [(addr, data & ~1 if addr == model.ADDR_CTRL else data) for addr, data in case.writes]
    with pytest.raises(AssertionError):
        check_lms(case)
    with pytest.raises(AssertionError):
        check_rank(broken_rank_insert)
    with pytest.raises(AssertionError):
        check_fold_repeat(1)
    case = gen_cases.case_workload()
    case.timed_writes.pop()
    with pytest.raises(AssertionError):
        check_frozen(case)
    with pytest.raises(AssertionError):
        check_absent_cluster(model.Registers(gen_cases.CLUSTERS + 1))
    with pytest.raises(AssertionError):
        check_write_wins(gen_cases.case_lms(), -1)
