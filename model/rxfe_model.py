import numpy as np

# HALF-BAND DECIMATOR
CENTRE_TAP = 32768
SIDE_TAPS = {1: 20671, 3: -6400, 5: 3303, 7: -1865, 9: 1041, 11: -541, 13: 245, 15: -70}
FIFO_WORD_DELAY = 4  # word j holds decimated pair j - 4

# REGISTER ADDRESSES
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_IRQ_EN = 0x03
ADDR_LMS_CFG = 0x05
ADDR_WIN_CFG = 0x06
ADDR_SEARCH_CFG = 0x07
ADDR_SEARCH_CMD = 0x08
ADDR_RANK_COUNT = 0x09
ADDR_CLUSTER_BASE = 0x10
ADDR_RANK_BASE = 0x80

ID_VALUE = 0x52584645
DELAY_MIN = 22
DELAY_MAX = 2045
RANK_SIZE = 64
MAX_CLUSTERS = 5        # cluster addresses 0x10 to 0x23, unmapped beyond NUM_CLUSTERS

STATUS_SWEEP_DONE = 1 << 2
STATUS_CFG_REFUSED = 1 << 3
STATUS_SYM_ERROR = 1 << 4
STATUS_RX_GAP = 1 << 5
STATUS_FIFO_STARTED = 1 << 8

# cycles from ref_sym (A) to the settings rules
SETTINGS_COPY = 1       # pending copied at the end of A + 1, LMS_EN and LMS_MU for errors from A + 1
CLUSTER_BLANK_FIRST = 9
CLUSTER_NEW = 11
SEARCH_FIRST_ERROR = 16
OUTPUT_LATENCY = 3      # body pair b on the pins during A + E/2 + b + 3
COEF_READ_LAG = 3       # echo of error C uses the coefficients of cycle C - 3
LMS_WRITE_LAG = 3       # update from error C written at the end of C + 3


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def half_band_taps():
    taps = np.zeros(31, dtype=np.int64)
    taps[15] = CENTRE_TAP
    for offset, value in SIDE_TAPS.items():
        taps[15 - offset] = value
        taps[15 + offset] = value
    return taps


def decimate(afe_samples):
    """Decimated samples y[m] for m = 0 .. len(x)/2 - 1 (samples before x[0] are zero)."""
    x = np.asarray(afe_samples, dtype=np.int64)
    count = len(x) // 2
    padded = np.concatenate([np.zeros(29, dtype=np.int64), x, np.zeros(2, dtype=np.int64)])
    taps = half_band_taps()
    acc = np.zeros(count, dtype=np.int64)
    for t in range(31):
        acc += taps[t] * padded[t:t + 2 * count:2]
    return np.clip((acc + 2048) >> 12, -32768, 32767)


def fifo_words(afe_samples):
    """FIFO word j as (lane 0, lane 1); words 0 to 3 are zero."""
    y = decimate(afe_samples)
    pairs = y[: len(y) // 2 * 2].reshape(-1, 2)
    return np.concatenate([np.zeros((FIFO_WORD_DELAY, 2), dtype=np.int64), pairs])


def received_pairs(afe_samples, offset, core_cycles, first_valid=None):
    """Received pair captured in the error register at the end of each core cycle, and its validity.

    Word j is captured at the end of cycle C = j + offset. Errors before the FIFO start are invalid,
    and first_valid stands for that start (default: the first cycle that captures word 0).
    """
    words = fifo_words(afe_samples)
    rx = np.zeros((core_cycles, 2), dtype=np.int64)
    for cycle in range(core_cycles):
        j = cycle - offset
        if 0 <= j < len(words):
            rx[cycle] = words[j]
    if first_valid is None:
        first_valid = offset
    valid = np.arange(core_cycles) >= first_valid
    return rx, valid


def afe_index(sample, offset):
    """Even AFE sample that becomes received sample `sample` as 8 x when odd AFE samples are zero."""
    return 2 * sample - 4 * offset - 34


# REGISTER FILE
class Registers:
    def __init__(self, clusters):
        self.clusters = clusters
        self.lms_en = 0
        self.cl_en = [0] * clusters
        self.lms_mu = 12
        self.ext_len = 0
        self.win_log2 = 0
        self.first_win = 0
        self.last_win = 511
        self.len_log2 = 10
        self.irq_en = 0
        self.cl_delay = [24] * clusters
        self.coef = [[0, 0, 0] for _ in range(clusters)]
        self.status = 0
        self.search_start = False

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.lms_en = data & 1
            self.cl_en = [(data >> (8 + c)) & 1 for c in range(self.clusters)]
        elif addr == ADDR_STATUS:
            self.status &= ~(data & 0x3F)
        elif addr == ADDR_IRQ_EN:
            self.irq_en = data & 0x3F
        elif addr == ADDR_LMS_CFG:
            self.lms_mu = data & 0x1F
        elif addr == ADDR_WIN_CFG:
            ext_len = data & 0x7FE
            win_log2 = (data >> 16) & 0xF
            refused = win_log2 > 10 or ext_len > 1024 or (win_log2 != 0 and (1 << win_log2) > ext_len)
            if refused:
                self.status |= STATUS_CFG_REFUSED
            else:
                self.ext_len = ext_len
                self.win_log2 = win_log2
        elif addr == ADDR_SEARCH_CFG:
            first_win = data & 0x1FF
            last_win = (data >> 16) & 0x1FF
            len_log2 = (data >> 28) & 0xF
            if first_win > last_win or not 10 <= len_log2 <= 15:
                self.status |= STATUS_CFG_REFUSED
            else:
                self.first_win, self.last_win, self.len_log2 = first_win, last_win, len_log2
        elif addr == ADDR_SEARCH_CMD:
            # STOP wins over START
            if data & 3:
                self.search_start = not data & 2
        elif self.mapped_cluster(addr):
            c, k = divmod(addr - ADDR_CLUSTER_BASE, 4)
            if k == 0:
                delay = data & 0x7FF
                if DELAY_MIN <= delay <= DELAY_MAX:
                    self.cl_delay[c] = delay
                else:
                    self.status |= STATUS_CFG_REFUSED
            else:
                value = data & 0xFFFF
                self.coef[c][k - 1] = value - 0x10000 if value & 0x8000 else value

    def mapped_cluster(self, addr):
        return ADDR_CLUSTER_BASE <= addr < ADDR_CLUSTER_BASE + 4 * self.clusters

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.lms_en | sum(en << (8 + c) for c, en in enumerate(self.cl_en))
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_IRQ_EN:
            return self.irq_en
        if addr == ADDR_LMS_CFG:
            return self.lms_mu
        if addr == ADDR_WIN_CFG:
            return self.ext_len | (self.win_log2 << 16)
        if addr == ADDR_SEARCH_CFG:
            return self.first_win | (self.last_win << 16) | (self.len_log2 << 28)
        if self.mapped_cluster(addr):
            c, k = divmod(addr - ADDR_CLUSTER_BASE, 4)
            if k == 0:
                return self.cl_delay[c]
            return self.coef[c][k - 1] & 0xFFFFFFFF
        return 0

    def settings(self):
        return {
            "lms_en": self.lms_en,
            "lms_mu": self.lms_mu,
            "cl_en": list(self.cl_en),
            "cl_delay": list(self.cl_delay),
            "ext_len": self.ext_len,
            "win_log2": self.win_log2,
        }


# RANK LIST
def rank_insert(entries, delay, acc):
    """Insert one candidate into a list of (delay, acc) sorted by |acc|, largest first."""
    magnitude = abs(acc)
    for index, (_, held) in enumerate(entries):
        if abs(held) < magnitude:
            entries.insert(index, (delay, acc))
            del entries[RANK_SIZE:]
            return
    if len(entries) < RANK_SIZE:
        entries.append((delay, acc))


def rank_words(delay, acc):
    low = (delay & 0x7FF) | ((1 << 31) if acc < 0 else 0)
    return low, abs(acc) & 0x3FFFFFF


# RECEIVE WINDOW
def fold_tail(body, head, win_log2):
    """Tail of one symbol's body: body and head are the last W samples of body and extension."""
    out = []
    for i, (e, h) in enumerate(zip(body, head)):
        out.append(sat16(e + rnd((h - e) * (2 * i + 1), win_log2 + 1)))
    return out


PENDING_ADDRESSES = {ADDR_CTRL, ADDR_LMS_CFG, ADDR_WIN_CFG}


class Core:
    """Core domain from core cycle 0, one error per cycle.

    `writes` land before the first ref_sym. Each of `timed_writes` (low, high, addr, data) lands at
    some cycle in low..high, so only pending registers may be written there and no ref_sym may fall
    inside the window. Each of `coef_writes` (edge, addr, data) writes a coefficient register at the
    end of core cycle `edge`.
    """

    def __init__(self, clusters, writes, ref_samples, ref_sym_cycles, timed_writes=(), coef_writes=()):
        self.clusters = clusters
        self.registers = Registers(clusters)
        for addr, data in writes:
            self.registers.write(addr, data)
        self.search_start = self.registers.search_start
        self.reset_settings = Registers(clusters).settings()
        self.ref_pad = 4096
        self.ref = [0] * self.ref_pad + [int(v) for v in ref_samples]
        self.ref_sym_cycles = sorted(ref_sym_cycles)
        assert not self.ref_sym_cycles or self.ref_sym_cycles[0] >= 64

        # settings copied at each ref_sym
        cluster_delays = {ADDR_CLUSTER_BASE + 4 * c for c in range(clusters)}
        timed = sorted(timed_writes)
        for low, high, addr, _ in timed:
            assert addr in PENDING_ADDRESSES | cluster_delays, hex(addr)
            assert not any(low <= sym + SETTINGS_COPY + 1 and sym <= high for sym in self.ref_sym_cycles)
        self.snapshots = []
        for sym in self.ref_sym_cycles:
            while timed and timed[0][1] < sym:
                self.registers.write(*timed.pop(0)[2:])
            self.snapshots.append(self.registers.settings())
        for write in timed:
            self.registers.write(*write[2:])

        # coefficient writes by register edge
        self.coef_writes = {}
        for edge, addr, data in coef_writes:
            c, k = divmod(addr - ADDR_CLUSTER_BASE, 4)
            assert edge >= 0 and self.registers.mapped_cluster(addr) and k > 0, (edge, hex(addr))
            value = data & 0xFFFF
            self.coef_writes.setdefault(edge, []).append((3 * c + k - 1, value - 0x10000 if value & 0x8000 else value))

    def r(self, sample):
        index = sample + self.ref_pad
        if index < 0 or index >= len(self.ref):
            return 0
        return self.ref[index]

    def cluster_state(self, cycle):
        """Per cluster (enabled, delay) for the error captured at the end of `cycle`."""
        latest = None
        for index, sym in enumerate(self.ref_sym_cycles):
            if cycle < sym + CLUSTER_BLANK_FIRST:
                break
            latest = index
        if latest is None:
            settings = self.reset_settings
            return [(bool(settings["cl_en"][c]), settings["cl_delay"][c]) for c in range(self.clusters)]
        before = self.snapshots[latest - 1] if latest else self.reset_settings
        after = self.snapshots[latest]
        in_change = cycle < self.ref_sym_cycles[latest] + CLUSTER_NEW
        state = []
        for c in range(self.clusters):
            changed = before["cl_en"][c] != after["cl_en"][c] or before["cl_delay"][c] != after["cl_delay"][c]
            enabled = bool(after["cl_en"][c]) and not (changed and in_change)
            state.append((enabled, after["cl_delay"][c]))
        return state

    def lms_state(self, cycle):
        settings = self.reset_settings
        for index, sym in enumerate(self.ref_sym_cycles):
            if cycle >= sym + SETTINGS_COPY:
                settings = self.snapshots[index]
        return settings["lms_en"], settings["lms_mu"]

    def coefficient_edge(self, coef, scheduled, edge):
        """Coefficient registers after the clock edge at the end of cycle `edge`."""
        if edge in scheduled:
            index, delta = scheduled.pop(edge)
            coef[index] = sat16(coef[index] + delta)

        # a register write at the same edge wins, and the LMS result is dropped
        for index, value in self.coef_writes.get(edge, ()):
            coef[index] = value

    def run(self, rx, valid):
        cycles = len(rx)
        coef_count = 3 * self.clusters
        coef = [self.registers.coef[c][k] for c in range(self.clusters) for k in range(3)]
        coef_during = []
        scheduled = {}
        errors = np.zeros((cycles, 2), dtype=np.int64)

        # settings are constant between the rule boundaries, so precompute them per cycle
        cluster_states = [None] * cycles
        lms_states = [None] * cycles
        for cycle in range(cycles):
            cluster_states[cycle] = self.cluster_state(cycle)
            lms_states[cycle] = self.lms_state(cycle)

        search = Search(self)
        for cycle in range(cycles):
            # coefficient register during this cycle
            self.coefficient_edge(coef, scheduled, cycle - 1)
            coef_during.append(list(coef))
            used = coef_during[max(0, cycle - COEF_READ_LAG)]

            pair = cycle + 1
            state = cluster_states[cycle]
            echo = [0, 0]
            for c, (enabled, delay) in enumerate(state):
                if not enabled:
                    continue
                for k in range(3):
                    value = used[3 * c + k]
                    if value:
                        echo[0] += value * self.r(2 * pair - delay - k)
                        echo[1] += value * self.r(2 * pair + 1 - delay - k)
            if valid[cycle]:
                e0 = sat16(int(rx[cycle][0]) - rnd(echo[0], 8))
                e1 = sat16(int(rx[cycle][1]) - rnd(echo[1], 8))
            else:
                e0 = e1 = 0
            errors[cycle] = (e0, e1)

            # LMS round robin
            lms_en, lms_mu = lms_states[cycle]
            index = cycle % coef_count
            c, k = divmod(index, 3)
            enabled, delay = state[c]
            if lms_en and valid[cycle] and enabled:
                gradient = e0 * self.r(2 * pair - delay - k) + e1 * self.r(2 * pair + 1 - delay - k)
                scheduled[cycle + LMS_WRITE_LAG] = (index, rnd(gradient, lms_mu))

            if valid[cycle]:
                search.error(cycle, e0, e1)

        for edge in sorted(set(scheduled) | {edge for edge in self.coef_writes if edge >= cycles - 1}):
            self.coefficient_edge(coef, scheduled, edge)
        return CoreResult(self, errors, valid, coef, search, coef_during)


class Search:
    def __init__(self, core):
        self.core = core
        registers = core.registers
        self.entries = []
        self.done = False
        self.start = None
        if core.search_start and core.ref_sym_cycles:
            self.start = core.ref_sym_cycles[0]
            self.window = registers.first_win
            self.last = registers.last_win
            self.length = 1 << registers.len_log2
            self.count = 0
            self.acc = [0, 0, 0, 0]
            self.candidates = []

    def error(self, cycle, e0, e1):
        if self.start is None or self.done or cycle < self.start + SEARCH_FIRST_ERROR:
            return
        pair = cycle + 1
        sign0 = (e0 > 0) - (e0 < 0)
        sign1 = (e1 > 0) - (e1 < 0)
        base = 4 * self.window
        r = self.core.r
        for j in range(4):
            self.acc[j] += sign0 * r(2 * pair - base - j) + sign1 * r(2 * pair + 1 - base - j)
        self.count += 1
        if self.count == self.length:
            for j in range(4):
                self.candidates.append((base + j, self.acc[j]))
                rank_insert(self.entries, base + j, self.acc[j])
            self.count = 0
            self.acc = [0, 0, 0, 0]
            if self.window == self.last:
                self.done = True
                self.end_cycle = cycle
            else:
                self.window += 1


class CoreResult:
    def __init__(self, core, errors, valid, coef, search, coef_trace):
        self.core = core
        self.errors = errors
        self.valid = valid
        self.coef = coef
        self.search = search
        self.coef_trace = coef_trace
        self.symbols, self.ignored = self.accept_symbols()
        self.outputs, self.rx_gap = self.window_outputs()

    def accept_symbols(self):
        symbols = []
        ignored = []
        for sym, settings in zip(self.core.ref_sym_cycles, self.core.snapshots):
            if symbols:
                start, ext_len, _, _ = symbols[-1]
                if sym < start + ext_len // 2 + 2048:
                    ignored.append(sym)
                    continue
            # WIN_CFG as pending at the symbol's own ref_sym
            win_log2 = settings["win_log2"]
            symbols.append((sym, settings["ext_len"], win_log2, 1 << win_log2 if win_log2 else 0))
        return symbols, ignored

    def error_sample(self, pair, lane):
        cycle = pair - 1
        if cycle < 0 or cycle >= len(self.errors):
            return 0, False
        return int(self.errors[cycle][lane]), bool(self.valid[cycle])

    def window_outputs(self):
        outputs = []
        gap = False
        for start, ext_len, win_log2, width in self.symbols:
            body_pair = start + ext_len // 2
            body = []
            body_valid = []
            for n in range(4096):
                value, ok = self.error_sample(body_pair + n // 2, n % 2)
                body.append(value if ok else 0)
                body_valid.append(ok)
            extension_valid = [self.error_sample(start + k, 0)[1] for k in range(ext_len // 2)]
            gap = gap or not all(body_valid) or not all(extension_valid)
            if width:
                head = []
                head_ok = True
                for i in range(width):
                    k = ext_len - width + i
                    value, ok = self.error_sample(start + k // 2, k % 2)
                    head.append(value)
                    head_ok = head_ok and ok
                if head_ok:
                    tail_start = 4096 - width
                    tail = fold_tail(body[tail_start:], head, win_log2)
                    # an invalid body sample stays zero
                    for i, value in enumerate(tail):
                        if body_valid[tail_start + i]:
                            body[tail_start + i] = value
            for b in range(2048):
                word = (body[2 * b] & 0xFFFF) | ((body[2 * b + 1] & 0xFFFF) << 16)
                outputs.append((1 if b == 0 else 0, word, body_pair + b + OUTPUT_LATENCY))
        return outputs, gap

    def coefficient(self, c, k):
        return self.coef[3 * c + k]

    def status(self):
        registers = self.core.registers
        status = registers.status | STATUS_FIFO_STARTED
        if self.ignored:
            status |= STATUS_SYM_ERROR
        if self.rx_gap:
            status |= STATUS_RX_GAP
        if self.search.start is not None and self.search.done:
            status |= STATUS_SWEEP_DONE
        return status

    def final_reads(self):
        """Register reads after the last output and their expected values, in order."""
        registers = self.core.registers
        reads = [(ADDR_ID, ID_VALUE)]
        for addr in (ADDR_CTRL, ADDR_LMS_CFG, ADDR_WIN_CFG, ADDR_SEARCH_CFG):
            reads.append((addr, registers.read(addr)))
        for c in range(self.core.clusters):
            base = ADDR_CLUSTER_BASE + 4 * c
            reads.append((base, registers.read(base)))
            for k in range(3):
                reads.append((base + 1 + k, self.coefficient(c, k) & 0xFFFFFFFF))

        # first absent cluster reads as zero
        if self.core.clusters < MAX_CLUSTERS:
            base = ADDR_CLUSTER_BASE + 4 * self.core.clusters
            reads += [(addr, registers.read(addr)) for addr in range(base, base + 4)]
        reads.append((ADDR_STATUS, self.status()))
        if self.search.start is not None:
            entries = self.search.entries
            reads.append((ADDR_RANK_COUNT, len(entries)))
            # two entries beyond the count must read as zero
            for e in range(min(RANK_SIZE, len(entries) + 2)):
                low, high = rank_words(*entries[e]) if e < len(entries) else (0, 0)
                reads.append((ADDR_RANK_BASE + 2 * e, low))
                reads.append((ADDR_RANK_BASE + 2 * e + 1, high))
        return reads
